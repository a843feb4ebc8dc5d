#!/bin/bash
# simulate.sh LOG TOP FILE_LIST [PLUSARGS]: a four-state run in the simulator, from X
set -u
log=$1
top=$2
files=$3
shift 3

# Cell models run without their specify blocks: their delays are all zero and
# their timing checks would only report the bench's own zero-delay edges.
exec poppy sim -nospecify --threads "${SIMULATION_THREADS:-3}" -f "$files" --top "$top" "$@" > "$log" 2>&1
