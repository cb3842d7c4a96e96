#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE_PATTERN = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def say(message):
    sys.stdout.write(f"power: {message}\n")
    sys.stdout.flush()


def cells_used(netlists):
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
                if match:
                    used.add(match.group(1))
    return used


def write_extra_models(path, netlists, clock_gate_model):
    """Clock gates of every size take the model of the one in sim/, and physical cells get empty modules."""
    with open(clock_gate_model) as handle:
        gate = handle.read()
    defined = re.search(r"\bmodule\s+(\w+)", gate).group(1)
    used = cells_used(netlists)
    lines = ["// Written by scripts/power_ratio.py from " + clock_gate_model, ""]
    for cell in sorted(used):
        if CLOCK_GATE_PATTERN.match(cell) and cell != defined:
            lines.append(re.sub(rf"\bmodule\s+{defined}\b", f"module {cell}", gate))
        elif PHYSICAL_PATTERN.match(cell):
            lines.append(f"module {cell}();\nendmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {len(lines) - 2} extra cell models into {path}")


def run(command, log=None):
    say("running " + " ".join(shlex.quote(word) for word in command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(("power", "flat")):
            print("  " + line, flush=True)
    return result.returncode, result.stdout


def read_figures(log):
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        raise CheckError(f"the workload run did not pass (no BENCH PASS in {log})")
    figures = {}
    for name in FIGURES:
        match = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, flags=re.M)
        if not match:
            raise CheckError(f"{log} has no FIGURE {name}")
        figures[name] = float(match.group(1))
    return figures


def fix_saif(path, window_ps):
    """The dump counts the time before $dumpvars as low time: take it off, so the file spans the window."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not match or "(TIMESCALE 1ps)" not in text:
        raise CheckError(f"{path} has no DURATION in ps")
    whole = int(match.group(1))
    before = whole - window_ps
    if before < 0:
        raise CheckError(f"{path} lasts {whole} ps, shorter than its window of {window_ps} ps")
    short = []

    def trimmed(found):
        low = int(found.group(1)) - before
        if low < 0:
            short.append(found.group(0))
        return f"(T0 {max(low, 0)})"

    text = text.replace(match.group(0), f"(DURATION {window_ps})", 1)
    text = re.sub(r"\(T0\s+(\d+)\)", trimmed, text)

    # Keep the bench's own instance alone at the top: the timer reads one, and the dump adds the package
    kept = []
    skipping = False
    for line in text.splitlines():
        if line.startswith(" (INSTANCE "):
            skipping = line.split()[1] != "power_tb"
        if not skipping:
            kept.append(line)
        if skipping and line == " )":
            skipping = False
    text = "\n".join(kept) + "\n"
    if " (INSTANCE power_tb" not in text:
        raise CheckError(f"{path} has no power_tb instance")
    if short:
        raise CheckError(f"{path}: {len(short)} nets have less low time than the time before the window")
    with open(path, "w") as handle:
        handle.write(text)
    say(f"{path}: {before} ps before the window taken off, {window_ps} ps left")


def read_power(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0].endswith("_w"):
                values[words[0]] = float(words[1])
    for key in ("standard_cells_w", "tiles_w", "top_own_w", "macro_w"):
        if key not in values:
            raise CheckError(f"{path} has no {key}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load standard-cell power from the workload")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="script that builds and runs the activity simulation")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenROAD")
    parser.add_argument("--sim-source", action="append", required=True, help="file for the simulation, in order")
    parser.add_argument("--sim-netlist", action="append", default=[], help="netlist among the simulation sources")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--tile-netlist", required=True, help="tile netlist for the power analysis")
    parser.add_argument("--top-netlist", required=True, help="top netlist for the power analysis")
    parser.add_argument("--top-simulated", required=True, choices=("rtl", "netlist"))
    parser.add_argument("--tile-spef", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    try:
        # Build the simulation
        models = os.path.join(options.work, "extra_cells.sv")
        write_extra_models(models, options.sim_netlist, options.clock_gate_model)
        simulation = os.path.join(options.work, "sim")
        status, _ = run([options.simulator, "build", simulation] + options.sim_source + [models])
        if status != 0:
            raise CheckError("the simulation did not build")

        # Run the whole workload once for its windows
        figures_log = os.path.join(options.work, "figures.log")
        status, _ = run([options.simulator, "run", simulation, figures_log, "+test=workload"])
        if status != 0:
            raise CheckError(f"the workload run ended with status {status} (see {figures_log})")
        figures = read_figures(figures_log)
        say("windows " + ", ".join(f"{name} {value}" for name, value in figures.items()))

        # Dump each window in a run of its own
        windows = {"load": (figures["load_start_ns"], figures["load_end_ns"]),
                   "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}

        def dump(window):
            start, end = windows[window]
            saif = os.path.join(options.work, f"{window}.saif")
            log = os.path.join(options.work, f"{window}.log")
            status, _ = run([options.simulator, "run", simulation, log, "+test=workload",
                             f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_dump={saif}"])
            with open(log) as handle:
                text = handle.read()
            if status != 0 or "power: window ends" not in text or "power: ERROR" in text:
                raise CheckError(f"the {window} window run failed (status {status}, see {log})")
            fix_saif(saif, round((end - start) * 1000))
            return saif

        with ThreadPoolExecutor(max_workers=2) as pool:
            saifs = dict(zip(windows, pool.map(dump, windows)))

        # Read each window's activity into the timer, both windows at once on half the threads each
        session_threads = max(1, int(os.environ.get("POWER_THREADS", "4")) // 2)
        def analyse(window):
            report = os.path.join(options.work, f"{window}.power")
            environment = dict(os.environ, POWER_THREADS=str(session_threads), POWER_WINDOW=window, POWER_SAIF=saifs[window], POWER_REPORT=report,
                               POWER_TILE_NETLIST=options.tile_netlist, POWER_TOP_NETLIST=options.top_netlist,
                               POWER_TILE_SPEF=options.tile_spef, POWER_TOP_SPEF=options.top_spef,
                               POWER_SCOPE="power_tb/bench/dut")
            log = os.path.join(options.work, f"{window}.power.log")
            say(f"reading the {window} activity into the timer, log {log}")
            result = subprocess.run(shlex.split(options.timer) + ["scripts/power_ratio.tcl"], env=environment,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(log, "w") as handle:
                handle.write(result.stdout)
            if result.returncode != 0:
                print(result.stdout[-2000:])
                raise CheckError(f"the {window} power session ended with status {result.returncode} (see {log})")
            return read_power(report)

        with ThreadPoolExecutor(max_workers=2) as pool:
            power = dict(zip(windows, pool.map(analyse, windows)))
    except (CheckError, OSError) as error:
        say(f"ERROR {error}")
        return 2

    # Compare the windows
    load = power["load"]
    idle = power["idle"]
    if load["standard_cells_w"] <= 0.0:
        say("ERROR no full-load power")
        return 2
    ratio = 100.0 * idle["standard_cells_w"] / load["standard_cells_w"]
    lines = [f"top simulated as {options.top_simulated}, tiles as {', '.join(options.sim_netlist) or 'rtl'}",
             f"power read on {options.top_netlist} with {options.tile_netlist}",
             f"windows: load {windows['load'][0]} to {windows['load'][1]} ns, "
             f"idle {windows['idle'][0]} to {windows['idle'][1]} ns",
             "", f"{'window':<8} {'std cells mW':>13} {'tiles mW':>10} {'top own mW':>11} {'macros mW':>10}"]
    for window in windows:
        values = power[window]
        lines.append(f"{window:<8} {1e3 * values['standard_cells_w']:>13.3f} {1e3 * values['tiles_w']:>10.3f} "
                     f"{1e3 * values['top_own_w']:>11.3f} {1e3 * values['macro_w']:>10.3f}")
    tiles_ratio = 100.0 * idle["tiles_w"] / load["tiles_w"] if load["tiles_w"] > 0 else float("nan")
    lines.append(f"tiles alone: idle is {tiles_ratio:.2f}% of full load")
    if ratio > options.limit_pct:
        lines.append(f"power: FAIL idle standard-cell power is {ratio:.2f}% of full load, over the limit of "
                     f"{options.limit_pct:g}%")
        status = 1
    else:
        lines.append(f"power: PASS idle standard-cell power is {ratio:.2f}% of full load, limit {options.limit_pct:g}%")
        status = 0
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(options.work, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
