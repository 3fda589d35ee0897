#!/bin/sh
# Runs every bench run from a random start on a copy of the RTL with the given patches
# applied, outside the repository, and sums up the probes' lines. Run from the repository
# root: tests/probes/run.sh tests/probes/probes.patch [tests/probes/collector_count.patch]
set -e
root=$(pwd)
work=${PROBE_WORK:-/tmp/fec-probes}
threads=${THREADS:-3}

rm -rf "$work"
mkdir -p "$work"
cp -r rtl sim tb tests "$work"
for patch in "$@"; do
  patch -s -d "$work" -p1 < "$root/$patch"
done

cd "$work"
make -s -f tests/bench.mk bench-random BENCH_THREADS=$threads
logs=$(ls build/bench/random/*.log | grep -v build.log)

# a probe that printed nothing gives no figure, so the run fails
for probe in kernel_data collector_depth collector_start bank_gap drain; do
  if ! grep -q "^PROBE $probe" $logs; then
    echo "no PROBE $probe lines: the patches did not put this probe in"
    exit 1
  fi
done

# kernel store: cycles in which a data register loaded every cycle would differ, and the
# coefficients taken four cycles after a read
grep -h "^PROBE kernel_data" $logs | awk '{ d += $5; s += $7; x += $9 } END {
  printf "kernel data: differs in %d cycles; coefficients used %d, same %d, different %d\n", d, s + x, s, x }'

grep -h "^PROBE collector_depth" $logs | awk '{ if ($5 > m) m = $5; depth = $7 } END {
  printf "collectors: deepest queue %d of %d\n", m, depth }'

# cycles in which a collector's next group waits for local queue space or a remote credit,
# by collector, over every run
grep -h "^PROBE collector_start" $logs | awk '{ local[$3] += $5; credit[$3] += $7 } END {
  for (name in local) printf "%s: waits %d cycles for queue space, %d for a credit\n", name, local[name], credit[name] }' | sort

grep -h "^PROBE bank_gap" $logs | awk '{
  side = ($3 ~ /g_side\[1\]/) ? "east" : "west"; reads[side] += $5
  if (!(side in least) || $7 < least[side]) least[side] = $7 }
  END { for (side in reads) printf "%s banks: %d dose reads after a write, least gap %d cycles\n", side, reads[side], least[side] }'

grep -h "^PROBE drain" $logs | awk '{
  if ($4 > early) early = $4
  for (n = 1; n <= 4; n++) if (!(n in check) || $(5 + n) < check[n]) check[n] = $(5 + n) }
  END { printf "drain: west idle ahead of the east by at most %d cycles\n", early
        for (n = 1; n <= 4; n++) if (check[n] < 1000000) printf "drain: n = %d tiles a side, first idle check %d cycles after the last beat\n", n, check[n] }'

# with queue_margin.patch: queue depth at each group start, by collector over every run
grep -h "^PROBE queue_margin" $logs | awk '{ for (k = 0; k < 4; k++) { l[$3, k] += $(5 + k); c[$3, k] += $(10 + k) }; names[$3] = 1 }
  END { for (name in names) printf "%s: groups start with %d %d %d %d in the local queue, remote ones with %d %d %d %d credits\n",
        name, l[name, 0], l[name, 1], l[name, 2], l[name, 3], c[name, 0], c[name, 1], c[name, 2], c[name, 3] }' | sort
