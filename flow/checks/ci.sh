#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/../.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
start=$SECONDS

# Run one step, keep its log, show its stage and verdict lines, and count it
step() {
  local name=$1
  shift
  local began=$SECONDS
  echo "[ci] $name: $*"
  "$@" 2>&1 | tee "$out/$name.log" | grep --line-buffered -E '^\[[a-z_]+/|^(PASS|FAIL|ERROR|OPEN|SIGNOFF) ' | sed -u 's/^/    /'
  if ((PIPESTATUS[0] == 0)); then
    passed=$((passed + 1))
    echo "[ci] $name: PASS in $((SECONDS - began)) s"
  else
    failed=$((failed + 1))
    echo "[ci] $name: FAIL in $((SECONDS - began)) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
}

# Sources, lock, testbench, mutants and coverage of both levels
step signoff_tile signoff run signoff/eis_tile.toml --only lock,design,bench,mutants,coverage --out "$out/signoff_eis_tile" -j 4
step signoff_top signoff run signoff/eis_top.toml --only lock,design,bench,mutants,coverage --out "$out/signoff_eis_top" -j 4

# The tile's flow through placement; each stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply
step tile_flow make tile-place
step tile_early signoff run signoff/eis_tile.toml --early build/eis_tile/3_place.odb --out "$out/early_eis_tile" -j 4
step tile_checks make tile-checks

# The top's synthesis against the placed tile's abstract
step top_synth make build/eis_top/1_synth.v
step top_early signoff run signoff/eis_top.toml --early build/eis_top/1_synth.v --out "$out/early_eis_top" -j 4

echo "[ci] done in $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
((failed == 0))
