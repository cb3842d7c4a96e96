#!/usr/bin/env bash
# Run the ring testbench once per case
set -u

binary=$1
logs=$2
shift 2
mkdir -p "$logs"

passed=0
failed=0
for case in "$@"; do
  IFS=: read -r seed core_period ring_period ring_phase <<< "$case"
  log=$logs/case_$seed.log
  echo "case $seed ($(basename "$logs")): clk $core_period ps, ring_clk $ring_period ps, phase $ring_phase ps"
  "$binary" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
    +core_period=$core_period +ring_period=$ring_period +ring_phase=$ring_phase > "$log" 2>&1
  status=$?
  result=$(grep -E '^ring: [0-9]+ passed, [0-9]+ failed$' "$log")
  if [ $status -eq 0 ] && [ -n "$result" ] && echo "$result" | grep -q ' 0 failed$'; then
    passed=$((passed + 1))
    echo "  pass ($result)"
  else
    failed=$((failed + 1))
    echo "  FAIL (exit $status, ${result:-no result line}), see $log"
    grep -m 5 -E 'ERROR|Assertion failed' "$log" | sed 's/^/    /'
  fi
done

echo "ring cases with $(basename "$logs") synchronizers"
echo "cases: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
