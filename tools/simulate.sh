#!/usr/bin/env bash
# Four-state simulation in Poppy

if [ $# -lt 2 ]; then
    echo "usage: simulate.sh FILE_LIST TOP [PLUSARG...]"
    exit 2
fi
file_list=$1
top=$2
shift 2

# Check the simulator
if ! command -v poppy > /dev/null; then
    echo "simulate.sh: poppy is not installed"
    exit 1
fi

# Run from X, without the cell models' timing
exec poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify --threads "${THREADS:-4}" "$@"
