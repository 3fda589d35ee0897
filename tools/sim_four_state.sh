#!/usr/bin/env bash
# Four-state simulation hook: FILELIST TOP [PLUSARGS...]
# With SIM_GATE_LEVEL=1 the cell models run without their specify blocks, so
# every cell switches in zero time.
set -euo pipefail
list="$1"
top="$2"
shift 2
options=()
if [ "${SIM_GATE_LEVEL:-0}" = 1 ]; then
    options+=(-nospecify)
fi
exec poppy sim -f "$list" --top "$top" --seed 1 "${options[@]}" "$@"
