#!/usr/bin/env bash
# Installed tools check

# The continuous-integration steps synthesize, place, check equivalence and run the testbench's simulator
status=0
for command in gatesyn laypnr eqcheck verilator; do
    if command -v "$command" > /dev/null; then
        echo "Tools: $command found"
    else
        echo "Tools: FAIL, $command is not installed"
        status=1
    fi
done
exit $status
