#!/bin/bash
# Full sign-off of both levels, with independent work side by side

cd "$(dirname "$0")/../.."
out=build/checks/signoff
mkdir -p "$out"
rm -f "$out"/*.verdict
MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
THREADS=${THREADS:-4}
# The top's sign-off runs at the end beside the own checks of the final
# layouts, which take one core each, so it takes the rest of the machine: at
# 4 threads it took 2 hours 26 minutes in run top-6, and at 10 threads 58
# minutes in run top-8 and 70 minutes in run signoff-3u
TOP_SIGNOFF_THREADS=${TOP_SIGNOFF_THREADS:-12}
start=$SECONDS
began_at=$(date +%FT%T)
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
if [[ -n $(git status --porcelain --untracked-files=no 2> /dev/null) ]]; then
  commit="$commit with uncommitted changes"
fi
echo "[signoff] commit $commit, started at $began_at"

# Leave one step's verdict and time in a file, since steps run in
# background shells whose variables the summary cannot read
record() {
  echo "$2 $3 $(date +%T)" > "$out/$1.verdict"
  echo "[signoff] $1: $2 in $3 s"
}

# Run one step, keep its log, and record its verdict
step() {
  local name=$1
  shift
  local began=$SECONDS
  echo "[signoff] $name: $* (started at $(date +%T))"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -E '^\[[a-z_]+/[^]]*\] (done|FAILED)|^(PASS|FAIL|ERROR) ' "$out/$name.log" | sed "s/^/    $name: /"
  local verdict=PASS
  if ((status)); then
    verdict=FAIL
    tail -n 15 "$out/$name.log" | sed "s/^/    $name: /"
  fi
  record "$name" "$verdict" $((SECONDS - began))
  return $status
}

# A level signs off only with SIGNOFF PASS; OPEN exits 0 but is not signed off
level() {
  local name=$1
  local threads=$2
  local began=$SECONDS
  echo "[signoff] signoff_$name: $SIGNOFF run signoff/$name.toml -j $threads (started at $(date +%T))"
  "$SIGNOFF" run "signoff/$name.toml" -j "$threads" > "$out/signoff_$name.log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/signoff_$name.log" | tail -n 1 | awk '{print $2}')
  grep -E '^SIGNOFF [A-Z]+' "$out/signoff_$name.log" | tail -n 1 | sed "s/^/    signoff_$name: /"
  record "signoff_$name" "${verdict:-ERROR}" $((SECONDS - began))
}

# The four-state and latency simulations read only the RTL and the cell
# models, so they run beside the tile's flow
rtl_sims() {
  step sim-fourstate "$MAKE" sim-fourstate
  step check-latency "$MAKE" check-latency
}
rtl_sims &

# The tile through its clock stage and that stage's views, on which the
# top builds from its floorplan to its global route while the tile routes.
# The two levels' detailed routings run one after the other: a top route
# started beside the tile's was killed for lack of memory (run top-7), when
# each took 21 to 23 GB. The tile's now peaks at 10.5 GB and ends before the
# top's global route (run ndr-1).
step tile_clock_views "$MAKE" tile-clock-views
top_build() {
  step top_global "$MAKE" top-global
}
top_build &
top_pid=$!

# The tile to GDS: detailed routing, ECO round and final stage, then its
# views. In run signoff-3 the tile's views waited 8 minutes for the top's
# global route, which they do not need.
step tile_final "$MAKE" tile-final
step tile_views "$MAKE" tile-views

# The top's detailed routing, then its ECO round and final stage, which
# time it on the routed tile's views and so wait for them, beside the
# tile's views, sign-off and checks
wait $top_pid
top_finish() {
  step top_route "$MAKE" top-route
  while [[ ! -f $out/tile_views.verdict ]]; do
    sleep 30
  done
  step top_final "$MAKE" top-final
  step top_views "$MAKE" top-views
}
top_finish &
top_pid=$!

# The tile's sign-off and its slice and floorplan checks on the final
# layout read only the tile
level eis_tile "$THREADS"
step tile-final-checks "$MAKE" tile-final-checks CHECK_PARASITICS=spef
wait $top_pid

# The top's sign-off reads the tile's, so it follows that run. Beside it
# run the own checks that read only the final layouts, and a shift of every
# chain of the final netlists, since the clock tree stage restitches the
# chains after placement.
level eis_top "$TOP_SIGNOFF_THREADS" &
top_pid=$!
for target in check-utilization check-channels check-outline check-slvt; do
  step "$target" "$MAKE" "$target" CHECK_PARASITICS=spef
done
step sim-scan "$MAKE" sim-scan SCAN_TILE_NETLIST=build/eis_tile/6_final.v SCAN_TOP_NETLIST=build/eis_top/6_final.v
wait $top_pid

# The clock, flat timing and view checks read the sign-off's netlists and
# SPEF, which each sign-off run empties and writes again, so they follow it.
# In run signoff-4 they ran beside it.
for target in check-clocks flat-timing check-views; do
  step "$target" "$MAKE" "$target" CHECK_PARASITICS=spef &
done
wait

# Every step counts, and one that left no verdict failed
steps=(sim-fourstate check-latency tile_clock_views top_global tile_final top_route tile_views signoff_eis_tile tile-final-checks top_final top_views
  signoff_eis_top check-utilization check-channels check-outline check-slvt check-clocks flat-timing check-views sim-scan)
failed=0
{
  echo "commit $commit"
  echo "started $began_at, ended $(date +%FT%T), $((SECONDS - start)) s"
  for name in "${steps[@]}"; do
    if [[ -f $out/$name.verdict ]]; then
      read -r verdict seconds ended < "$out/$name.verdict"
    else
      verdict="NOT RUN"
      seconds=0
      ended=-
    fi
    printf '%-20s %-8s %6d s  ended %s\n' "$name" "$verdict" "$seconds" "$ended"
    if [[ $verdict != PASS ]]; then
      failed=$((failed + 1))
    fi
  done
} > "$out/summary.txt"
echo
echo "[signoff] summary, logs in $out"
sed 's/^/    /' "$out/summary.txt"
# Each stage's wall time, from the flow's own record
cat build/eis_tile/logs/times.txt build/eis_top/logs/times.txt > "$out/stage_times.txt" 2> /dev/null
if ((failed)); then
  echo "[signoff] FAIL: $failed of ${#steps[@]} steps did not pass"
  exit 1
fi
echo "[signoff] PASS: every step passed"
