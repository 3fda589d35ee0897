#!/bin/sh
# Job file of one equivalence run, written into the folder given. The golden
# and candidate netlists are paths below that folder (EQUIV_GOLDEN, the RTL as
# inputs/ref.v by default, and EQUIV_CANDIDATE, inputs/netlist.v by default);
# EQUIV_HINTS names a hints folder, and EQUIV_FINDINGS the reference's
# findings, whose x decides golden_x. Ports are read from the golden.
set -eu

folder=$1
template=$(dirname "$0")/job.yaml.in
golden=${EQUIV_GOLDEN:-inputs/ref.v}
candidate=${EQUIV_CANDIDATE:-inputs/netlist.v}
hints=${EQUIV_HINTS-inputs/stages}
findings=${EQUIV_FINDINGS-inputs/ref.findings}
reference=$folder/$golden
for file in "$reference" "$folder/$candidate" ${hints:+"$folder/$hints"} ${findings:+"$folder/$findings"}; do
    if [ ! -e "$file" ]; then
        echo "job.sh: $file is missing" >&2
        exit 1
    fi
done

quoted_list() {
    for item in "$@"; do
        printf "'%s'\n" "$item"
    done | paste -sd, - | sed 's/,/, /g'
}

# held inputs, a bus bit by bit
held=""
for port in $EQUIV_HELD; do
    msb=$(sed -n "s/^ *input \[\([0-9]*\):0\] $port;.*/\1/p" "$reference" | head -1)
    if [ -n "$msb" ]; then
        bit=0
        while [ "$bit" -le "$msb" ]; do
            held="$held${held:+, }'$port[$bit]': 0"
            bit=$((bit + 1))
        done
    elif grep -q "^ *input $port;" "$reference"; then
        held="$held${held:+, }$port: 0"
    else
        echo "job.sh: $port is no input of the reference" >&2
        exit 1
    fi
done

# resets, each held low; none for a level without one
reset=""
for port in $EQUIV_RESET; do
    if ! grep -q "^ *input $port;" "$reference"; then
        echo "job.sh: reset $port is no input of the reference" >&2
        exit 1
    fi
    reset="$reset${reset:+, }$port: 0"
done

# An x of the RTL (a read past the end of an array, say) may take any value
# in the netlist, so where the reference holds one it is a don't-care.
golden_x=free
if [ -n "$findings" ] && grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$folder/$findings"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, so golden_x is dont_care:"
    grep -E '^(x|z|undriven|full_case|parallel_case) ' "$folder/$findings" | sed 's/^/    /'
fi

# With two clocks the control rule is off, so glitches and crossings are not
# judged here. Sign-off checks the crossings.
set -- $EQUIV_CLOCKS
control_rule=on
if [ $# -gt 1 ]; then
    control_rule=off
fi

sed -e "s|@TOP@|$EQUIV_TOP|" \
    -e "s|@GOLDEN@|$golden|" \
    -e "s|@CANDIDATE@|$candidate|" \
    -e "s|@LIBERTY@|$(quoted_list $EQUIV_LIBS)|" \
    -e "s|@CLOCKS@|$(quoted_list "$@")|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@HELD@|$held|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@WALL@|$EQUIV_WALL|" \
    -e "s|@MEMORY@|$EQUIV_MEMORY|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    "$template" > "$folder/job.yaml"
if [ -n "$hints" ]; then
    echo "hints: [$hints]" >> "$folder/job.yaml"
fi
if [ -n "$reset" ]; then
    echo "reset: {$reset}" >> "$folder/job.yaml"
    echo "reset_cycles: $EQUIV_RESET_CYCLES" >> "$folder/job.yaml"
fi
