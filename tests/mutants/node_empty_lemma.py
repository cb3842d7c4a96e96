#!/usr/bin/env python3
"""Empty operand lemma of the combining node

Proves that two rsu_node instances whose operands differ only in the value bits of empty operands stay in
related states, and so give the same out_result and out_valid at every edge from equal states. Exit 0 when
proved, 1 on a counterexample and 2 when there is no answer.
"""

import argparse
import pathlib
import subprocess
import sys
import time

# Node registers and their widths, as rsu_node declares them
REGISTERS = {
    "stage1_valid": 1, "stage1_format": 2, "stage1_function": 3, "stage1_segment": 1, "stage1_empty": 1,
    "stage1_pass": 1, "stage1_pass_left": 1, "stage1_left_nan": 1, "stage1_right_nan": 1, "stage1_swapped": 1,
    "stage1_big": 32, "stage1_small": 32, "stage1_difference": 8,
    "stage2_valid": 1, "stage2_format": 2, "stage2_function": 3, "stage2_segment": 1, "stage2_empty": 1,
    "stage2_float_sum": 1, "stage2_value": 32, "stage2_sum": 28, "stage2_exponent": 8, "stage2_sign": 1,
    "stage2_subtract": 1, "stage2_nan": 1, "stage2_infinite": 1,
    "out_valid": 1, "out_result": 34,
}

NODE_SOURCES = ["rsu_pkg.sv", "rsu_clock_gate.sv", "rsu_int_alu.sv", "rsu_fp_align.sv", "rsu_fp_order.sv",
                "rsu_fp_round.sv", "rsu_fp_sum.sv", "rsu_node.sv"]


def same(names, a, b):
    return " && ".join(f"{a}_{name} == {b}_{name}" for name in names)


def related(a, b):
    """Relation between two node states that only empty operands tell apart"""
    chosen_a = f"(({a}_stage1_pass_left == {a}_stage1_swapped) ? {a}_stage1_small : {a}_stage1_big)"
    chosen_b = f"(({b}_stage1_pass_left == {b}_stage1_swapped) ? {b}_stage1_small : {b}_stage1_big)"
    valid = same(["stage1_valid", "stage2_valid", "out_valid"], a, b)
    stage1 = (f"({same(['stage1_format', 'stage1_function', 'stage1_segment', 'stage1_empty', 'stage1_pass', 'stage1_pass_left'], a, b)})"
              f" && ({a}_stage1_empty || ({a}_stage1_pass ? {chosen_a} == {chosen_b} : "
              f"({same(['stage1_left_nan', 'stage1_right_nan', 'stage1_swapped', 'stage1_big', 'stage1_small', 'stage1_difference'], a, b)})))")
    stage2 = (f"({same(['stage2_format', 'stage2_function', 'stage2_segment', 'stage2_empty', 'stage2_float_sum'], a, b)})"
              f" && ({a}_stage2_empty || ({a}_stage2_value == {b}_stage2_value && (!{a}_stage2_float_sum || "
              f"({same(['stage2_sum', 'stage2_exponent', 'stage2_sign', 'stage2_subtract', 'stage2_nan', 'stage2_infinite'], a, b)}))))")
    stage3 = same(["out_result"], a, b)
    return f"({valid}) && ({stage1}) && ({stage2}) && ({stage3})"


def wrapper(bad):
    lines = ["// Empty operand lemma wrapper", "", "module node_empty_lemma ("]
    ports = ["input logic rst", "input logic stall", "input logic clock_gate_force", "input logic in_valid",
             "input logic [1:0] in_format", "input logic [2:0] in_function", "input logic [33:0] in_left",
             "input logic [33:0] in_right", "input logic [31:0] other_left_value", "input logic [31:0] other_right_value",
             "input logic in_override", "input logic [31:0] in_override_value"]
    for copy in ("a", "b"):
        ports += [f"input logic [{width - 1}:0] {copy}_{name}" for name, width in REGISTERS.items()]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines += [");", ""]

    # The second node sees other value bits wherever an operand is empty
    condition_left = "1'b1" if bad else "in_left[32]"
    condition_right = "1'b1" if bad else "in_right[32]"
    lines += ["  logic [33:0] other_left;", "  logic [33:0] other_right;"]
    lines += [f"  assign other_left = {{in_left[33:32], {condition_left} ? other_left_value : in_left[31:0]}};",
              f"  assign other_right = {{in_right[33:32], {condition_right} ? other_right_value : in_right[31:0]}};", ""]
    for copy in ("a", "b"):
        lines += [f"  logic [{width - 1}:0] {copy}_next_{name};" for name, width in REGISTERS.items()]
    lines.append("")

    for copy, left, right in (("a", "in_left", "in_right"), ("b", "other_left", "other_right")):
        connections = [".clk(1'b0)", ".rst(rst)", ".stall(stall)", ".clock_gate_force(clock_gate_force)",
                       ".scan_en(1'b0)", ".in_valid(in_valid)", ".in_format(in_format)", ".in_function(in_function)",
                       f".in_left({left})", f".in_right({right})", ".in_override(in_override)",
                       ".in_override_value(in_override_value)", ".out_valid()", ".out_result()"]
        for name in REGISTERS:
            connections += [f".\\{name}.q ({copy}_{name})", f".\\{name}.d ({copy}_next_{name})", f".\\{name}.c ()"]
        lines.append(f"  rsu_node u_{copy} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines += ["  );", ""]

    lines += ["  always_comb begin",
              f"    assume ({related('a', 'b')});",
              f"    assert ({related('a_next', 'b_next')});",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the node's RTL")
    parser.add_argument("--out", default="build/mutants_b/lemma", help="build folder")
    parser.add_argument("--bad", action="store_true", help="let the value bits of non-empty operands differ too")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    name = "bad" if arguments.bad else "lemma"
    (out / f"{name}.sv").write_text(wrapper(arguments.bad))

    # Keep the gate cell a box, so that every register becomes a pair of ports
    (out / "gate_box.v").write_text("(* blackbox *)\nmodule ICGx2_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE);\nendmodule\n")
    sources = " ".join(str(pathlib.Path(arguments.rtl) / source) for source in NODE_SOURCES)
    script = "\n".join([
        f"read_verilog -sv {out / 'gate_box.v'}",
        f"read_slang --top rsu_node --ignore-assertions {sources}",
        "proc", "flatten", "opt_clean -purge",
        "expose -evert-dff t:$dff %co:+[Q]",
        "opt_clean -purge",
        f"read_verilog -sv -formal {out / (name + '.sv')}",
        "hierarchy -top node_empty_lemma",
        "proc", "flatten", "chformal -lower", "opt_clean",
        "select -assert-count 0 t:$dff",
        "sat -prove-asserts -set-assumes -verify",
        ""])
    (out / f"{name}.ys").write_text(script)

    print(f"lemma: proving the {'bad ' if arguments.bad else ''}empty operand lemma of rsu_node from {arguments.rtl}")
    start = time.time()
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-s", str(out / f"{name}.ys")], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    proved = status == 0 and "SAT proof finished - no model found: SUCCESS!" in text
    failed = "SAT proof finished - model found: FAIL!" in text
    print(f"lemma: yosys exit {status}, {time.time() - start:.1f} s, log {log}")
    if proved:
        print("lemma: PROVED")
        return 0
    if failed:
        print("lemma: counterexample found")
        return 1
    print("lemma: no answer")
    return 2


if __name__ == "__main__":
    sys.exit(main())
