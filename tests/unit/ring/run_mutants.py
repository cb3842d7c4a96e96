#!/usr/bin/env python3
"""Ring node mutants: each one must make the ring testbench fail."""

import argparse
import pathlib
import shutil
import subprocess
import sys

# Name, file, original text, replacement, and optionally the number of places and a reason why no test
# can tell the mutant from the design
MUTANTS = [
    ("toggle cleared in the first reset cycle", "rsu_ring_clear_crossing.sv",
     "if (ring_reset_flag) begin", "if (1'b1) begin"),
    ("clear not masked by the ring reset", "rsu_ring_clear_crossing.sv",
     "if (core_rst || core_ring_reset) begin", "if (core_rst) begin"),
    ("clear not masked by the core reset", "rsu_ring_clear_crossing.sv",
     "if (core_rst || core_ring_reset) begin", "if (core_ring_reset) begin"),
    ("clear on every STATUS write", "rsu_ring_node.sv",
     "frame_address == ADDRESS_STATUS && write_data[0];", "frame_address == ADDRESS_STATUS;"),
    ("holding register loaded every cycle", "rsu_ring_handshake.sv",
     "if (load) begin\n      hold <= core_value;", "if (!core_rst) begin\n      hold <= core_value;"),
    ("acknowledge without the core reset mask", "rsu_ring_handshake.sv",
     "acknowledge <= request_sync && !ring_core_in_reset;", "acknowledge <= request_sync;", 1,
     "equivalent: the capture keeps its own mask, so the mutant only acknowledges the request raised at "
     "the end of a core reset one ring_clk cycle earlier without taking its snapshot, which holds the "
     "reset values that the cleared snapshot already shows"),
    ("snapshot kept through a core reset", "rsu_ring_handshake.sv",
     "ring_value <= '0;", "ring_value <= ring_value;"),
    ("busy not forced off in core reset", "rsu_ring_node.sv",
     "ring_snapshot[SNAPSHOT_BUSY] && !ring_core_in_reset;", "ring_snapshot[SNAPSHOT_BUSY];"),
    ("hop count not decremented", "rsu_ring_node.sv",
     "next_out_data = ring_in_data - 8'd1;", "next_out_data = ring_in_data;"),
    ("acknowledge bit not set", "rsu_ring_node.sv",
     "next_out_data[COMMAND_ACK] = 1'b1;", "next_out_data[COMMAND_ACK] = 1'b0;"),
    ("error on STATUS", "rsu_ring_node.sv",
     "(command_address > ADDRESS_WARP_COUNT)", "(command_address > ADDRESS_STATUS)"),
    ("high byte read live", "rsu_ring_node.sv",
     "next_out_data = read_data[15:8];",
     "next_out_data = frame_address == ADDRESS_WARP_COUNT ? status_warp_count[15:8] : read_data[15:8];"),
    ("MODE kept through a ring reset", "rsu_ring_node.sv",
     "mode <= 2'b00;", "mode <= mode;"),
    ("output valid in ring reset", "rsu_ring_node.sv",
     "ring_out_valid <= 1'b0;", "ring_out_valid <= ring_in_valid;"),
    ("symbol counter wraps", "rsu_ring_node.sv",
     "end else if (symbol_index != SYMBOL_PAST_END) begin", "end else begin"),
    ("target flag kept between frames", "rsu_ring_node.sv",
     "frame_target <= ring_in_data == 8'd0;", "frame_target <= frame_target || ring_in_data == 8'd0;"),
    ("write at the third symbol", "rsu_ring_node.sv",
     "symbol_index == SYMBOL_DATA_HIGH && frame_target && frame_write;",
     "symbol_index == SYMBOL_DATA_LOW && frame_target && frame_write;"),
    ("synchronizer with one stage", "rsu_sync.sv",
     "sync_stage2 <= sync_stage1;", "sync_stage2 <= async_in;", 2),
    ("reset not held off by scan_en", "rsu_reset_sync.sv",
     "assign rst = !rst_n_sync && !scan_en;", "assign rst = !rst_n_sync;"),
    ("request dropped without acknowledge", "rsu_ring_handshake.sv",
     "end else if (request && acknowledge_sync) begin", "end else if (request) begin"),
    ("clear pulse held", "rsu_ring_clear_crossing.sv",
     "clear_toggle_seen <= clear_toggle_sync;", "clear_toggle_seen <= clear_toggle_seen;"),
    ("ring reset flag for one cycle", "rsu_ring_clear_crossing.sv",
     "ring_reset_flag <= ring_rst;", "ring_reset_flag <= ring_rst && !ring_reset_flag;"),
    ("output valid held off after a burst", "rsu_ring_node.sv",
     "ring_out_valid <= ring_in_valid;", "ring_out_valid <= ring_in_valid && symbol_index != SYMBOL_PAST_END;"),
    ("core reset status never set", "rsu_ring_node.sv",
     "core_reset_status <= core_rst;", "core_reset_status <= 1'b0;"),
]

MODULES = ["rsu_sync", "rsu_reset_sync", "rsu_ring_handshake", "rsu_ring_clear_crossing", "rsu_ring_node"]


def run_case(binary, case, log):
    seed, core_period, ring_period, ring_phase = case.split(":")
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}",
               f"+core_period={core_period}", f"+ring_period={ring_period}", f"+ring_phase={ring_phase}"]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    text = pathlib.Path(log).read_text()
    clean = result.returncode == 0 and any(
        line.startswith("ring: ") and line.endswith(" 0 failed") for line in text.splitlines())
    return clean, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--flags", required=True)
    parser.add_argument("--select", nargs="*", type=int, help="run only these mutant numbers")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root)
    build = pathlib.Path(arguments.build)
    testbench = root / "tests/unit/ring/tb_ring.sv"
    caught = 0
    survived = []
    equivalents = []

    for index, (name, file_name, original, replacement, *extra) in enumerate(MUTANTS):
        occurrences = extra[0] if extra else 1
        equivalent = extra[1] if len(extra) > 1 else None
        if arguments.select and index not in arguments.select:
            continue
        folder = build / f"mutant_{index:02d}"
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        for module in MODULES:
            shutil.copy(root / "rtl" / f"{module}.sv", folder / "rtl")

        # Apply the mutation
        target = folder / "rtl" / file_name
        text = target.read_text()
        if text.count(original) != occurrences:
            print(f"mutant {index:02d} ({name}): original text found {text.count(original)} times, "
                  f"expected {occurrences}")
            return 2
        target.write_text(text.replace(original, replacement))

        # Build the testbench on the mutated copy
        sources = [str(folder / "rtl" / f"{module}.sv") for module in MODULES] + [str(testbench)]
        command = ["verilator"] + arguments.flags.split() + ["-j", arguments.jobs, "--Mdir", str(folder / "obj"),
                                                              "--top-module", "tb_ring", "-o", "Vtb_ring"] + sources
        with open(folder / "build.log", "w") as output:
            built = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            print(f"mutant {index:02d} ({name}): build failed, see {folder / 'build.log'}")
            return 2

        # Run the cases until one fails
        failing_case = None
        for case in arguments.cases:
            clean, _ = run_case(folder / "obj" / "Vtb_ring", case, folder / f"case_{case.split(':')[0]}.log")
            if not clean:
                failing_case = case
                break
        if failing_case:
            caught += 1
            print(f"mutant {index:02d} ({name}): caught by case {failing_case.split(':')[0]}")
        elif equivalent:
            equivalents.append((name, equivalent))
            print(f"mutant {index:02d} ({name}): survived, listed as {equivalent}")
        else:
            survived.append(name)
            print(f"mutant {index:02d} ({name}): SURVIVED")

    print(f"ring mutants: {caught} caught, {len(survived)} survived, {len(equivalents)} equivalent")
    for name in survived:
        print(f"  survivor: {name}")
    for name, reason in equivalents:
        print(f"  equivalent: {name}")
    return 1 if survived else 0


if __name__ == "__main__":
    sys.exit(main())
