#!/bin/sh
# Equivalence of a layout netlist with the RTL

# Arguments: work folder, top, netlist, stages folder of its synthesis, then the RTL sources. The libraries
# come in SLOW_LIBS. The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
set -e
work=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
shift 4

rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: scan outputs taken off a copy of $netlist"
python3 scripts/strip_ports.py "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

echo "equivalence: reference of the RTL"
lib_flags=""
lib_list=""
for lib in $SLOW_LIBS; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list'$lib', "
done
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail "$work/ref.log"; exit 1; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-900}
report_json: 'report.json'
JOB

echo "equivalence: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict' eqcheck.log || tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/eqcheck.log"
    exit 1
fi
echo "equivalence: PASS"
