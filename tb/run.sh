#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
seed=${BENCH_SEED:-1}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload latency port_backpressure merge_order reservation completion_error timeout posted_pass window_update
         core_reset ref_reset config)
fi
mkdir -p "$build/logs"

# sources: the design's list, the macro models, then the bench
python3 -c 'import json; print("\n".join(json.load(open("designs/top.json"))["files"]))' > "$build/files.f" || exit 1
ls rtl/macros/*.sv >> "$build/files.f"

# The clock-gate wrapper instantiates a kit cell; this behavioural stand-in serves simulation only.
cat > "$build/icg_cell.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
echo "$build/icg_cell.sv" >> "$build/files.f"
for file in ref_model scoreboard bench_pkg fabric_model port_model cfg_driver mattoon_tb; do
  echo "tb/$file.sv" >> "$build/files.f"
done

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module mattoon_tb -f "$build/files.f" -Mdir "$build/obj" > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

run_one() {
  "$build/obj/Vmattoon_tb" +test="$1" +seed="$seed" +period_ns=1 +verilator+quiet > "$build/logs/$1.log" 2>&1
}

running=0
for test in "${tests[@]}"; do
  run_one "$test" &
  running=$((running + 1))
  if [ $running -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/logs/$test.log"
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $test"
  else
    failed=$((failed + 1))
    echo "FAIL  $test: $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
