#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(basic fullwidth conflict farfill workload apb_reset abort reset_midjob yaw180 awstall
        status_readback reset_edges)
fi

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Sources in the order the sign-off reads them
files=(rtl/eis_pkg.sv rtl/common/*.sv rtl/sim/*.sv)
for dir in rtl/tile rtl/top; do
  if compgen -G "$dir/*.sv" > /dev/null; then
    files+=("$dir"/*.sv)
  fi
done
files+=(tb/eis_axi_mem.sv tb/eis_top_tb.sv)

# Add a behavioural clock gate when the RTL brings no model of the kit cell
if ! grep -qs "module ICGx1_ASAP7_75t_R" "${files[@]}"; then
  cat > "$build/kit_cells.sv" <<'EOF'
// Behavioural model of the kit's clock-gate cell, for this bench only
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF
  files=("$build/kit_cells.sv" "${files[@]}")
fi

echo "run_bench: building with Verilator (${#files[@]} files)"
start=$(date +%s)
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
     --top-module eis_top_tb -Mdir "$build/obj" -o Veis_top_tb "${files[@]}" \
     > "$build/build.log" 2>&1; then
  grep -m 20 -E "%Error" "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  run_start=$(date +%s.%N)
  "$build/obj/Veis_top_tb" "+test=$run" ${BENCH_ARGS:-} +period_ns=0.888 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -E "^- " "$log" | grep -v -E "^\s*$" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  grep -E "^FIGURE" "$log"
  printf "%-14s %-4s %6.1f s  %s\n" "$run" "$verdict" "$seconds" "$last"
done
printf "run_bench: %.1f s for all runs\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
