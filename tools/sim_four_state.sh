#!/usr/bin/env bash
# Four-state simulation hook: FILELIST TOP [PLUSARGS...]
set -euo pipefail
list="$1"
top="$2"
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 "$@"
