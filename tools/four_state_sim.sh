#!/usr/bin/env bash
# Four-state simulation in Poppy

if [ $# -lt 2 ]; then
    echo "usage: four_state_sim.sh FILE_LIST TOP [PLUSARG...]"
    exit 2
fi
file_list=$1
top=$2
shift 2

# Run from X, without the cell models' timing, on four threads
exec poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify --threads 4 "$@"
