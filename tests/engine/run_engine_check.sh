#!/bin/bash
# Engine unit check: model cases on one engine, both shadow counts
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=$ROOT/build/engine_check
mkdir -p "$WORK"
cd "$WORK" || exit 1

echo "engine check: writing cases"
python3 "$ROOT/tests/engine/make_engine_cases.py" cases || { echo "ENGINE CHECK FAIL: case generation"; exit 1; }

# compare the committed case of the signoff bench with a fresh one, past the command line
for committed in "$ROOT"/tests/engine/cases/*.hex; do
  if ! cmp -s <(tail -n +2 "$committed") <(tail -n +2 "cases/$(basename "$committed")"); then
    echo "ENGINE CHECK FAIL: $committed differs from a fresh run of make_engine_cases.py"
    exit 1
  fi
  echo "engine check: $(basename "$committed") matches the generator"
done

failures=0
runs=0
for shadows in 1 2; do
  echo "engine check: building the bench with MTF_SHADOWS=$shadows"
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --x-assign unique --x-initial unique -DMTF_SHADOWS=$shadows --top-module bsd_engine_tb \
      -Mdir obj_$shadows -o bsd_engine_tb "$ROOT"/sim/macros/*.v "$ROOT"/rtl/common/*.sv "$ROOT"/rtl/engine/*.sv \
      "$ROOT/tests/engine/bsd_engine_tb.sv" > build_$shadows.log 2>&1; then
    echo "ENGINE CHECK FAIL: build, see $WORK/build_$shadows.log"
    exit 1
  fi
  for entry in basic body_ends bad_headers big_header switches runs workload starve abort endings \
               "leaving +min_switch_aborts=4" "picks +min_pick_aborts=4" \
               "bursts +burst +seed=1" "bursts +burst +seed=2" \
               "returns +burst +chase +min_shadow_restores=20 +seed=1" \
               "returns +burst +chase +min_shadow_restores=20 +seed=2"; do
    set -- $entry
    name=$1
    shift
    log=run_${shadows}_${name}_$runs.log
    timeout 1200 obj_$shadows/bsd_engine_tb +case=cases/$name.hex "$@" +verilator+seed+$((runs + 1)) > "$log" 2>&1
    runs=$((runs + 1))
    if grep -q "^BENCH PASS" "$log"; then
      echo "engine check: MTF_SHADOWS=$shadows $entry: pass, $(grep FIGURE "$log")"
      grep "^bench: .* list restores\|^bench: .* more restores\|^bench: .* aborts placed" "$log"
    else
      failures=$((failures + 1))
      echo "engine check: MTF_SHADOWS=$shadows $entry: FAIL"
      grep -m 5 "BENCH FAIL" "$log"
    fi
  done
done

# run the committed cases on the ports alone, as the engine sign-off does
echo "engine check: building the bench with PORTS_ONLY"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -DPORTS_ONLY --top-module bsd_engine_tb -Mdir obj_ports -o bsd_engine_tb "$ROOT"/sim/macros/*.v \
    "$ROOT"/rtl/common/*.sv "$ROOT"/rtl/engine/*.sv "$ROOT/tests/engine/bsd_engine_tb.sv" > build_ports.log 2>&1; then
  echo "ENGINE CHECK FAIL: build, see $WORK/build_ports.log"
  exit 1
fi
for committed in "$ROOT"/tests/engine/cases/*.hex; do
  log=run_ports_$(basename "$committed" .hex).log
  timeout 1200 obj_ports/bsd_engine_tb +case="$committed" > "$log" 2>&1
  runs=$((runs + 1))
  if grep -q "^BENCH PASS" "$log"; then
    echo "engine check: PORTS_ONLY $(basename "$committed"): pass"
  else
    failures=$((failures + 1))
    echo "engine check: PORTS_ONLY $(basename "$committed"): FAIL"
    grep -m 5 "BENCH FAIL" "$log"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "ENGINE CHECK FAIL: $failures of $runs runs"
  exit 1
fi
echo "ENGINE CHECK PASS: $runs runs"
