#!/usr/bin/env bash
# Scan shift hook: netlist DATABASE NETLIST POSITIONS LOG, or sim FILELIST LOG DEFINE... -- PLUSARG...
set -uo pipefail
step="$1"
shift
case "$step" in
netlist)
    SCAN_DATABASE="$1" SCAN_NETLIST="$2" SCAN_POSITIONS="$3" \
        laypnr -threads 1 -no_splash -exit -log "$4" scripts/scan_netlist.tcl > /dev/null 2>&1
    ;;
sim)
    list="$1"
    log="$2"
    shift 2
    defines=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        defines+=("+define+$1")
        shift
    done
    shift
    # The cell models run without their specify blocks, so every cell
    # switches in zero time.
    timeout -k 10 600 poppy sim -f "$list" --top scan_shift_tb -nospecify --seed 1 --threads 2 --build-threads 2 \
        "${defines[@]}" "$@" > "$log" 2>&1
    ;;
*)
    echo "scan_sim.sh: unknown step $step" >&2
    exit 2
    ;;
esac
