#!/usr/bin/env bash
# Node and carry unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/node
build=${BUILD_DIR:-$root/build/node/unit}
cases=${CASES:-300000}
seed=${SEED:-1}
stall=${STALL_PERCENT:-10}
threads=${THREADS:-4}
python=${PYTHON:-python3}

sources=(
  "$root/rtl/rsu_pkg.sv"
  "$root/sim/asap7_icg.sv"
  "$root/rtl/rsu_clock_gate.sv"
  "$root/rtl/rsu_fp_order.sv"
  "$root/rtl/rsu_fp_align.sv"
  "$root/rtl/rsu_fp_sum.sv"
  "$root/rtl/rsu_fp_round.sv"
  "$root/rtl/rsu_int_alu.sv"
)

mkdir -p "$build"
status=0

for unit in node carry; do
  if [ "$unit" = node ]; then
    top=rsu_node
  else
    top=rsu_carry_unit
  fi

  # Build the harness
  echo "run_node_tests: building $top"
  verilator --cc --exe --build -j "$threads" -Wno-fatal --top-module "$top" \
    --Mdir "$build/obj_$unit" -o "${unit}_harness" \
    "${sources[@]}" "$root/rtl/$top.sv" "$here/${unit}_harness.cpp" > "$build/build_$unit.log" 2>&1 || {
    echo "run_node_tests: build of $top failed, see $build/build_$unit.log"
    exit 1
  }

  # Write the vectors and run them
  "$python" "$here/node_reference.py" --unit "$unit" --cases "$cases" --seed "$seed" --output "$build/$unit.vectors"
  echo "run_node_tests: running $top"
  if ! "$build/obj_$unit/${unit}_harness" "$build/$unit.vectors" "$seed" "$stall" | tee "$build/run_$unit.log"; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "run_node_tests: FAIL"
else
  echo "run_node_tests: PASS"
fi
exit "$status"
