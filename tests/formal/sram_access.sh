#!/usr/bin/env bash
# SRAM access proof
#
#   sram_access.sh OUT MODE DESIGN_JSON [RTL_DIR]
#
# MODE is prove (the proof must end proved), miss (a search must find a miss: for a bad input), or reach
# (a search must find an access after the reset, so that the proof is not empty). SRAM_ACCESS_PROPERTY picks
# what prove and miss judge: gate (every ce_in comes with its clock gate's enable), ce (ce_in is the bank's
# access terms alone) or both, the default. RTL_DIR, when given, takes the place of the design's RTL folder
# (a doctored copy). Any other end, such as a time-out or an undecided proof, fails.
set -euo pipefail

out=$1
mode=$2
design=$3
rtl_dir=${4:-}
here=$(dirname "$0")
defines=${SRAM_ACCESS_DEFINES:-}
property=${SRAM_ACCESS_PROPERTY:-both}
start=$SECONDS
mkdir -p "$out"

files=$(python3 -c '
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
if sys.argv[2]:
    files = [os.path.join(sys.argv[2], os.path.basename(f)) for f in files]
print(" ".join(files))' "$design" "$rtl_dir")
incdir=$(dirname "${files%% *}")

gate_claim="no SRAM access without its clock gate's enable"
ce_claim="every ce_in is a read, a write or a held write of its bank, whatever the force"
case $property in
    gate)
        checks="-DCHECK_GATE"
        claim=$gate_claim
        ;;
    ce)
        checks="-DCHECK_CE"
        claim=$ce_claim
        ;;
    both)
        checks="-DCHECK_GATE -DCHECK_CE"
        claim="$gate_claim, and $ce_claim"
        ;;
    *)
        echo "sram-access: property $property is not gate, ce or both"
        exit 2
        ;;
esac
case $mode in
    prove | miss)
        output="miss of $property"
        defines="$defines $checks"
        ;;
    reach)
        output=access
        defines="$defines -DREACH"
        ;;
    *)
        echo "sram-access: mode $mode is not prove, miss or reach"
        exit 2
        ;;
esac
echo "sram-access: $mode, property $property, ${rtl_dir:-$design}"

# Bring out each bank's ce_in, gate enable and the ports that its accesses come from
bank_signals="sram_enable:ce sram_gate_enable:enable read_valid:read_valid reset:bank_reset stall:stall
    out_valid:out_valid out_last:out_last out_spill:out_spill"
: >"$out/bank_ports.vh"
expose_lines=""
for bank in 0 1 2 3 4 5 6 7; do
    for pair in $bank_signals; do
        expose_lines+="expose colugo_rsu/w:u_bank$bank.${pair%%:*}"$'\n'
        echo "    , .\\u_bank$bank.${pair%%:*} (${pair##*:}[$bank])" >>"$out/bank_ports.vh"
    done
done
expected=$(wc -l <"$out/bank_ports.vh")

# Flatten the unit with the SRAM as a black box and the clock gates as latches, free the force, bring the
# bank signals out, put it under the harness, and turn every clock into logic of the solver's step
cat >"$out/model.ys" <<YS
read_verilog -sv $here/fakeram_box.v
read_slang --top colugo_rsu -j 1 --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 -I$incdir $files sim/asap7_icg.sv
proc
flatten
cutpoint colugo_rsu/w:clock_gate_force
$expose_lines
rename colugo_rsu dut
read_verilog -formal -I$out $defines $here/sram_access_top.v
hierarchy -top sram_access_top
proc
flatten
memory
opt -fast
clk2fflogic
setundef -undriven -anyseq
dffunmap
techmap
opt -fast
opt_clean
aigmap
opt_clean
stat
write_aiger -zinit $out/model.aig
YS
if ! yosys -q -l "$out/model.log" "$out/model.ys" >/dev/null 2>&1; then
    echo "sram-access: the model did not build, see $out/model.log"
    grep -m3 ERROR "$out/model.log" || true
    exit 1
fi
if ! grep -q '^Making wire colugo_rsu.clock_gate_force a cutpoint' "$out/model.log"; then
    echo "sram-access: the force was not cut free, see $out/model.log"
    exit 1
fi
exposed=$(grep -c '^New module port: colugo_rsu/u_bank' "$out/model.log" || true)
if [ "$exposed" -ne "$expected" ]; then
    echo "sram-access: $exposed of $expected bank signals brought out, see $out/model.log"
    exit 1
fi

if [ "$mode" = prove ]; then
    abc_script="read $out/model.aig; print_stats; strash; scleanup; &get; &lcorr; &scl; &put; pdr -T 1200"
else
    abc_script="read $out/model.aig; print_stats; bmc3 -F 200 -T 1200"
fi
if ! timeout 1500 yosys-abc -c "$abc_script" >"$out/solver.log" 2>&1; then
    echo "sram-access: the solver stopped, see $out/solver.log"
    exit 1
fi
grep -E 'i/o =' "$out/solver.log" | sed 's/\x1b\[[0-9;]*m//g' | sed 's/^/sram-access: model /'

proved=$(grep -c '^Property proved' "$out/solver.log" || true)
found=$(grep -E '^Output 0 of miter .* was asserted in frame [0-9]+' "$out/solver.log" || true)
case $mode in
    prove)
        if [ "$proved" -eq 1 ] && [ -z "$found" ]; then
            echo "sram-access: PASS, proved in every state after a reset, in $((SECONDS - start)) s: $claim"
            exit 0
        fi
        ;;
    miss | reach)
        if [ -n "$found" ] && [ "$proved" -eq 0 ]; then
            frame=$(echo "$found" | sed -E 's/.*frame ([0-9]+).*/\1/')
            echo "sram-access: found: $output at step $frame (cycle $((frame / 2))), in $((SECONDS - start)) s"
            exit 0
        fi
        ;;
esac
echo "sram-access: FAIL, mode $mode ended undecided or the wrong way in $((SECONDS - start)) s, see $out/solver.log"
tail -3 "$out/solver.log"
exit 1
