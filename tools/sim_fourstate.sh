#!/bin/sh
# Four-state simulation

# Check the arguments: file list, top module and seed, then plusargs
if [ $# -lt 3 ]; then
    echo "usage: $0 FILE_LIST TOP SEED [+PLUSARG ...]" >&2
    exit 2
fi
list=$1
top=$2
seed=$3
shift 3

# Start from unknown registers. The cell models' specify blocks are left out, so gate-level
# runs have no delays.
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 1 -nospecify "$@"
