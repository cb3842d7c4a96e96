#!/usr/bin/env python3
# Idle and full-load power report of both levels

import argparse
import csv
import gzip
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import CheckError, fix_saif, read_figures, run, write_extra_models  # noqa: E402

WINDOWS = ("load", "idle")
WINDOW_NAMES = {"load": "full load", "idle": "idle", "forced": "forced idle"}
FORCE_FIGURES = ("force_set_edge_w_ns", "force_start_ns", "force_end_ns", "force_cycles")
GROUPS = ("clock", "register", "combinational", "macro")
GROUP_NAMES = {"clock": "clock network", "register": "registers", "combinational": "combinational",
               "macro": "SRAM macros"}
TILES = tuple(f"u_tile{index}" for index in range(8))
LEVELS = ("top",) + TILES + ("srams",)
LEVEL_NAMES = dict({"top": "top's own cells", "srams": "SRAMs"}, **{tile: tile for tile in TILES})


def say(message):
    sys.stdout.write(f"power report: {message}\n")
    sys.stdout.flush()


def liberty_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    lines = []
    with opener(path, "rt") as handle:
        for line in handle:
            lines.append(line)
            if len(lines) > 200:
                break
    return "".join(lines)


def supply_voltage(libs, corner):
    """The corner's VDD, which every standard-cell library of it must give alike."""
    voltages = set()
    for lib in libs:
        header = liberty_header(lib)
        match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", header)
        if not match:
            raise CheckError(f"{lib} has no voltage_map for VDD")
        voltages.add(float(match.group(1)))
    if len(voltages) != 1:
        raise CheckError(f"the {corner} libraries disagree on VDD: {sorted(voltages)}")
    return voltages.pop()


def nominal_conditions(lib):
    header = liberty_header(lib)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", header)
    if not voltage or not temperature:
        raise CheckError(f"{lib} gives no nominal voltage or temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def read_table(path):
    """Rows of the session's table: level, group and four figures in W."""
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "at_sram" and len(words) == 6:
                table[("at_sram", "count")] = int(words[1])
                table[("at_sram", "all")] = [float(value) for value in words[2:]]
                continue
            if len(words) != 6:
                raise CheckError(f"{path}: line not understood: {line.strip()}")
            level = words[0].split("/")[-1]
            table[(level, words[1])] = [float(value) for value in words[2:]]
    for key in [("design", "total"), ("at_sram", "all")] + [(level, "combinational") for level in ("top",) + TILES]:
        if key not in table:
            raise CheckError(f"{path} has no row for {' '.join(key)}")
    return table


def annotation(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    if counts.get("saif", 0) <= 0:
        raise CheckError(f"{path} shows no pin annotated from the activity file")
    return counts


def parasitics(path):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    for name, pattern in (("unannotated", r"^Found (\d+) unannotated drivers"),
                          ("partial", r"^Found (\d+) partially unannotated drivers")):
        match = re.search(pattern, text, flags=re.M)
        if not match:
            raise CheckError(f"{path} has no count of {name} drivers")
        counts[name] = int(match.group(1))
    return counts


def read_force_figures(log, need_pass, names=FORCE_FIGURES):
    with open(log) as handle:
        text = handle.read()
    if need_pass and "BENCH PASS" not in text:
        raise CheckError(f"the forced workload run did not pass (no BENCH PASS in {log})")
    if "power: ERROR" in text:
        raise CheckError(f"the forced workload run reported an error (see {log})")
    figures = {}
    for name in names:
        match = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, flags=re.M)
        if not match:
            raise CheckError(f"{log} has no FIGURE {name}")
        figures[name] = float(match.group(1))
    match = re.search(r"^power force: window starts (\d+) clk edges after edge W$", text, flags=re.M)
    if not match:
        raise CheckError(f"{log} does not give the clk edges between edge W and the window")
    figures["edges_after_w"] = int(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load power of both levels at several corners")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="script that builds and runs the activity simulation")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--layout-session", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--sim-source", action="append", required=True, help="file for the simulation, in order")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-db", required=True, help="routed top database to extract")
    parser.add_argument("--tile-spef", required=True, help="tile parasitics, with {corner} for the corner")
    parser.add_argument("--tile-lib", required=True, help="tile timing model, with {corner} for the corner")
    parser.add_argument("--rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "RULES_MODEL", "LIBS"), required=True,
                        help="corner name, model of the extraction rules and its standard-cell libraries")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--force-check", default="",
                        help="check script of an idle window with MODE.clock_gate_force set; adds that window")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    corners = [name for name, _, _ in options.corner]
    corner_libs = {name: libs.split() for name, _, libs in options.corner}
    rules_model = {name: model for name, model, _ in options.corner}
    active = WINDOWS + (("forced",) if options.force_check else ())
    name_width = max(len(WINDOW_NAMES[window]) for window in active) + 2

    try:
        # Check the inputs and each corner's libraries
        needed = [options.tile_netlist, options.top_netlist, options.top_db, options.rules, options.sram_lib,
                  options.sdc, options.clock_gate_model] + options.sim_source
        if options.force_check:
            needed.append(options.force_check)
        for corner in corners:
            if not corner_libs[corner]:
                raise CheckError(f"no standard-cell libraries for {corner}")
            needed += corner_libs[corner]
            needed += [options.tile_spef.format(corner=corner), options.tile_lib.format(corner=corner)]
        missing = [path for path in needed if not path.startswith("-") and not os.path.isfile(path)]
        if missing:
            raise CheckError("missing input: " + ", ".join(missing))
        voltages = {corner: supply_voltage(corner_libs[corner], corner) for corner in corners}
        sram_voltage, sram_temperature = nominal_conditions(options.sram_lib)
        say("supply " + ", ".join(f"{corner} {voltages[corner]:g} V" for corner in corners)
            + f"; SRAM model characterized at {sram_voltage:g} V, {sram_temperature:g} C only")

        # Extract the top for each corner, since the top's flow writes one set of parasitics
        top_spef = {}
        for corner in corners:
            spef = os.path.join(options.work, f"colugo_rsu.{corner}.spef")
            log = os.path.join(options.work, f"extract_{corner}.log")
            environment = dict(os.environ, POWER_CORNER=corner, POWER_SPEF=spef, POWER_RULES=options.rules,
                               POWER_RULES_MODEL=rules_model[corner], POWER_DB=options.top_db,
                               POWER_THREADS=str(options.threads), POWER_LIBS=" ".join(corner_libs[corner]),
                               POWER_MACRO_LIBS=f"{options.sram_lib} {options.tile_lib.format(corner=corner)}")
            if os.path.exists(spef):
                os.remove(spef)
            say(f"extracting the top for {corner}, log {log}")
            result = subprocess.run(shlex.split(options.layout_session) + ["scripts/power_report_extract.tcl"],
                                    env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(log, "w") as handle:
                handle.write(result.stdout)
            if result.returncode != 0 or not os.path.isfile(spef):
                raise CheckError(f"the {corner} extraction ended with status {result.returncode} (see {log})")
            top_spef[corner] = spef

        # Build the simulation and run the whole workload once for its windows
        models = os.path.join(options.work, "extra_cells.sv")
        write_extra_models(models, [options.top_netlist, options.tile_netlist], options.clock_gate_model)
        simulation = os.path.join(options.work, "sim")
        status, _ = run([options.simulator, "build", simulation] + options.sim_source + [models])
        if status != 0:
            raise CheckError("the simulation did not build")
        figures_log = os.path.join(options.work, "figures.log")
        status, _ = run([options.simulator, "run", simulation, figures_log, "+test=workload"])
        if status != 0:
            raise CheckError(f"the workload run ended with status {status} (see {figures_log})")
        figures = read_figures(figures_log)
        windows = {"load": (figures["load_start_ns"], figures["load_end_ns"]),
                   "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
        for window, (start, end) in windows.items():
            if end <= start:
                raise CheckError(f"the {window} window ends at {end} ns, not after its start at {start} ns")

        # Set MODE.clock_gate_force in the idle window of a second workload run, which places the forced window
        plusargs = {window: ["+test=workload"] for window in active}
        if options.force_check:
            plusargs["forced"] += [f"+power_force_from_ns={figures['idle_start_ns']}",
                                   f"+power_force_until_ns={figures['idle_end_ns']}"]
            forced_log = os.path.join(options.work, "forced_figures.log")
            status, _ = run([options.simulator, "run", simulation, forced_log] + plusargs["forced"])
            if status != 0:
                raise CheckError(f"the forced workload run ended with status {status} (see {forced_log})")
            force = read_force_figures(forced_log, True)
            windows["forced"] = (force["force_start_ns"], force["force_end_ns"])
            if not figures["idle_start_ns"] < force["force_set_edge_w_ns"] < force["force_start_ns"] \
                    < force["force_end_ns"] <= figures["idle_end_ns"]:
                raise CheckError(f"the forced window {windows['forced']} with edge W at "
                                 f"{force['force_set_edge_w_ns']} ns is not inside the idle window")
            if force["edges_after_w"] < 5:
                raise CheckError(f"the forced window starts {force['edges_after_w']} clk edges after edge W, "
                                 "before the SRAM gates take the force")
        say("windows " + ", ".join(f"{window} {start} to {end} ns" for window, (start, end) in windows.items()))

        # Dump each window in a run of its own
        def dump(window):
            start, end = windows[window]
            saif = os.path.join(options.work, f"{window}.saif")
            log = os.path.join(options.work, f"{window}.log")
            if os.path.exists(saif):
                os.remove(saif)
            status, _ = run([options.simulator, "run", simulation, log] + plusargs[window]
                            + [f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_dump={saif}"])
            with open(log) as handle:
                text = handle.read()
            if status != 0 or "power: window ends" not in text or "power: ERROR" in text:
                raise CheckError(f"the {window} window run failed (status {status}, see {log})")
            if not os.path.isfile(saif):
                raise CheckError(f"the {window} window run left no activity file {saif}")
            fix_saif(saif, round((end - start) * 1000))
            return saif

        with ThreadPoolExecutor(max_workers=len(active)) as pool:
            saifs = dict(zip(active, pool.map(dump, active)))

        # The forced dump must repeat the placing run, and every SRAM clock must toggle in each of its cycles
        if options.force_check:
            again = read_force_figures(os.path.join(options.work, "forced.log"), False,
                                       ("force_set_edge_w_ns", "force_start_ns"))
            for name in ("force_set_edge_w_ns", "force_start_ns"):
                if again[name] != force[name]:
                    raise CheckError(f"the forced dump has {name} {again[name]}, the placing run {force[name]}")
            activity_log = os.path.join(options.work, "forced_activity.log")
            status, activity_text = run([sys.executable, options.force_check, "activity", "--saif", saifs["forced"],
                                         "--cycles", str(int(force["force_cycles"]))], activity_log)
            for line in activity_text.splitlines():
                print("  " + line, flush=True)
            if status != 0:
                raise CheckError(f"the SRAM clocks do not toggle in every forced cycle (see {activity_log})")

        # Read each window at each corner into the timer, two sessions at a time
        session_threads = max(1, options.threads // 2)

        def analyse(job):
            corner, window = job
            report = os.path.join(options.work, f"{corner}_{window}.power")
            log = report + ".log"
            for stale in (report, report + ".groups", report + ".annotation", report + ".parasitics"):
                if os.path.exists(stale):
                    os.remove(stale)
            environment = dict(os.environ, POWER_CORNER=corner, POWER_WINDOW=window, POWER_SAIF=saifs[window],
                               POWER_REPORT=report, POWER_THREADS=str(session_threads),
                               POWER_LIBS=" ".join(corner_libs[corner]), POWER_MACRO_LIBS=options.sram_lib,
                               POWER_TOP_NETLIST=options.top_netlist, POWER_TILE_NETLIST=options.tile_netlist,
                               POWER_TOP_SPEF=top_spef[corner], POWER_TILE_SPEF=options.tile_spef.format(corner=corner),
                               POWER_SDC=options.sdc, POWER_SCOPE="power_tb/bench/dut",
                               POWER_TILE_MODULE="rsu_tile", POWER_SRAM_MODULE="fakeram_256x128")
            say(f"reading the {window} activity at {corner} into the timer, log {log}")
            result = subprocess.run(shlex.split(options.timer) + ["scripts/power_report.tcl"], env=environment,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(log, "w") as handle:
                handle.write(result.stdout)
            for line in result.stdout.splitlines():
                if line.startswith("power report"):
                    print("  " + line, flush=True)
            if result.returncode != 0 or not os.path.isfile(report):
                raise CheckError(f"the {corner} {window} power session ended with status {result.returncode} "
                                 f"(see {log})")
            return read_table(report), annotation(report + ".annotation"), parasitics(report + ".parasitics")

        jobs = [(corner, window) for corner in corners for window in active]
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(zip(jobs, pool.map(analyse, jobs)))
    except (CheckError, OSError) as error:
        say(f"ERROR {error}")
        return 2

    # Sum the tables into levels, groups and totals, in mW
    def figure(corner, window, level, group, index=3):
        return 1e3 * results[(corner, window)][0].get((level, group), [0.0] * 4)[index]

    def level_total(corner, window, level):
        return sum(figure(corner, window, level, group) for group in GROUPS)

    def group_total(corner, window, group):
        return sum(figure(corner, window, level, group) for level in LEVELS)

    def cells(corner, window):
        return sum(level_total(corner, window, level) for level in ("top",) + TILES)

    def total(corner, window):
        return cells(corner, window) + level_total(corner, window, "srams")

    rows = []
    estimated = "estimate"
    exact = "liberty"

    def row(corner, window, section, item, group, quantity, value, unit, basis):
        rows.append({"corner": corner, "window": window, "section": section, "item": item, "group": group,
                     "quantity": quantity, "value": f"{value:.6g}", "unit": unit, "basis": basis})

    for window, (start, end) in windows.items():
        row("", window, "window", "start", "", "time", start, "ns", "bench")
        row("", window, "window", "end", "", "time", end, "ns", "bench")
    for corner in corners:
        for window in active:
            table, counts, drivers = results[(corner, window)]
            for name, count in drivers.items():
                row(corner, window, "parasitics", name, "", "drivers", count, "", "spef")
            for name, count in counts.items():
                row(corner, window, "activity", name, "", "pins", count, "", "bench")
            for level in LEVELS:
                basis = estimated if level == "srams" else exact
                for group in GROUPS:
                    if (level, group) not in table:
                        continue
                    for index, quantity in enumerate(("internal", "switching", "leakage", "total")):
                        row(corner, window, "level_group", level, group, quantity,
                            figure(corner, window, level, group, index), "mW", basis)
                row(corner, window, "level", level, "", "total", level_total(corner, window, level), "mW", basis)
            for group in GROUPS:
                row(corner, window, "group", "design", group, "total", group_total(corner, window, group), "mW",
                    estimated if group == "macro" else exact)
            row(corner, window, "total", "standard_cells", "", "total", cells(corner, window), "mW", exact)
            row(corner, window, "total", "design", "", "total", total(corner, window), "mW", estimated)
            row(corner, window, "total", "cells_at_sram", "", "total", figure(corner, window, "at_sram", "all"), "mW",
                estimated)
            current = total(corner, window) / voltages[corner]
            for rail, voltage in (("VDD", voltages[corner]), ("VSS", 0.0)):
                row(corner, window, "rail", rail, "", "voltage", voltage, "V", exact)
                row(corner, window, "rail", rail, "", "current", current, "mA", estimated)
                row(corner, window, "rail", rail, "", "power", total(corner, window), "mW", estimated)

    # Compare idle with full load at each corner
    ratios = {}
    for corner in corners:
        load = cells(corner, "load")
        if load <= 0.0:
            say(f"ERROR no full-load standard-cell power at {corner}")
            return 2
        ratios[corner] = 100.0 * cells(corner, "idle") / load
        tiles_load = sum(level_total(corner, "load", tile) for tile in TILES)
        tiles_ratio = 100.0 * sum(level_total(corner, "idle", tile) for tile in TILES) / tiles_load
        row(corner, "", "ratio", "standard_cells", "", "idle_over_load", ratios[corner], "%", exact)
        row(corner, "", "ratio", "tiles", "", "idle_over_load", tiles_ratio, "%", exact)
        row(corner, "", "ratio", "standard_cells", "", "limit", options.limit_pct, "%", "specification")
        if options.force_check:
            row(corner, "", "ratio", "standard_cells", "", "forced_over_load",
                100.0 * cells(corner, "forced") / load, "%", exact)

    # Write the table, then hold the forced window's standard cells against plain idle in it
    table_path = os.path.join(options.work, "power.csv")
    with open(table_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    forced_failed = False
    if options.force_check:
        power_log = os.path.join(options.work, "forced_power.log")
        status, power_text = run([sys.executable, options.force_check, "power", "--table", table_path], power_log)
        forced_failed = status != 0

    # Write the text report
    lines = ["Colugo-RSU power", "",
             f"Netlists: top {options.top_netlist}, tile {options.tile_netlist}, both routed.",
             f"Parasitics: tile {options.tile_spef.format(corner='<corner>')}; top extracted here from "
             f"{options.top_db} with {options.rules} (model "
             + ", ".join(f"{rules_model[corner]} at {corner}" for corner in corners) + "), because the top's flow "
             "writes one set of parasitics for all corners.",
             "Libraries: " + "; ".join(f"{corner} {len(corner_libs[corner])} standard-cell files at "
                                        f"{voltages[corner]:g} V" for corner in corners)
             + f"; SRAM {options.sram_lib} at every corner.",
             "Activity: the testbench's workload run, simulated on the routed netlists, one SAIF file per window."]
    if options.force_check:
        lines += ["The forced idle window comes from a second workload run, which sets MODE.clock_gate_force by a "
                  "ring write in the idle window and clears it after the forced window."]
    lines += ["", "Windows (ns, from the bench's FIGURE lines)", ""]
    for window, (start, end) in windows.items():
        lines.append(f"  {WINDOW_NAMES[window]:<{name_width - 1}} {start:>8.1f} to {end:>8.1f}  ({end - start:.1f} ns)")
    for corner in corners:
        annotated = ", ".join(f"{window} {results[(corner, window)][1].get('saif', 0)} pins "
                              f"({results[(corner, window)][1].get('unannotated', 0)} unannotated)"
                              for window in active)
        lines.append(f"  annotated at {corner}: {annotated}")
    for corner in corners:
        drivers = results[(corner, "load")][2]
        lines.append(f"  drivers without parasitics at {corner}: {drivers['unannotated']}, "
                     f"with some loads left out: {drivers['partial']}")

    lines += ["", "Totals (mW; * rests on the SRAM model)", "",
              f"  {'corner':<7}{'window':<{name_width}}{'std cells':>10}{'SRAMs*':>10}{'total*':>10}"]
    for corner in corners:
        for window in active:
            lines.append(f"  {corner:<7}{WINDOW_NAMES[window]:<{name_width}}{cells(corner, window):>10.3f}"
                         f"{level_total(corner, window, 'srams'):>10.3f}{total(corner, window):>10.3f}")

    lines += ["", "By group (mW)", "",
              f"  {'corner':<7}{'window':<{name_width}}" + "".join(f"{GROUP_NAMES[group] + ('*' if group == 'macro' else ''):>15}"
                                                       for group in GROUPS)]
    for corner in corners:
        for window in active:
            lines.append(f"  {corner:<7}{WINDOW_NAMES[window]:<{name_width}}"
                         + "".join(f"{group_total(corner, window, group):>15.3f}" for group in GROUPS))

    lines += ["", "By level (mW)", "",
              f"  {'corner':<7}{'window':<{name_width}}{'top':>8}" + "".join(f"{tile[2:]:>8}" for tile in TILES)
              + f"{'SRAMs*':>8}"]
    for corner in corners:
        for window in active:
            lines.append(f"  {corner:<7}{WINDOW_NAMES[window]:<{name_width}}"
                         + "".join(f"{level_total(corner, window, level):>8.3f}" for level in LEVELS))
    lines.append("  Each level's split by group is in the table.")

    lines += ["", "Idle against full load (standard cells, clock running, no valid warp)", ""]
    failed = [corner for corner in corners if ratios[corner] > options.limit_pct]
    for corner in corners:
        verdict = "over" if ratios[corner] > options.limit_pct else "within"
        lines.append(f"  {corner}: idle is {ratios[corner]:.2f}% of full load, {verdict} the target of "
                     f"{options.limit_pct:g}%")

    if options.force_check:
        lines += ["", "Idle with MODE.clock_gate_force set", "",
                  f"  The bit is written with edge W at {force['force_set_edge_w_ns']:.3f} ns. The forced window starts "
                  f"{force['edges_after_w']} clk edges",
                  f"  after edge W, the SRAM gates taking the force from the fourth, and lasts "
                  f"{int(force['force_cycles'])} cycles.", ""]
        lines += ["  " + line.split(": ", 1)[-1] for line in activity_text.splitlines()
                  if line.startswith("force window:")]
        lines += ["  " + line.split(": ", 1)[-1] for line in power_text.splitlines()
                  if line.startswith("force window:")]
        lines.append("")
        for corner in corners:
            share = 100.0 * cells(corner, "forced") / cells(corner, "load")
            cells_rise = cells(corner, "forced") - cells(corner, "idle")
            sram_rise = level_total(corner, "forced", "srams") - level_total(corner, "idle", "srams")
            lines.append(f"  {corner}: forced idle is {share:.2f}% of full load in the standard cells. The force adds "
                         f"{cells_rise:.3f} mW in them and {sram_rise:.3f} mW* in the SRAMs.")

    lines += ["", "Supply rails (whole unit, SRAMs included, so estimates)", "",
              f"  {'corner':<7}{'window':<{name_width}}{'rail':<6}{'volts':>7}{'current mA':>12}{'power mW':>10}"]
    for corner in corners:
        for window in active:
            current = total(corner, window) / voltages[corner]
            for rail, voltage in (("VDD", voltages[corner]), ("VSS", 0.0)):
                lines.append(f"  {corner:<7}{WINDOW_NAMES[window]:<{name_width}}{rail:<6}{voltage:>7.2f}{current:>12.2f}"
                             f"{total(corner, window):>10.3f}")
    lines += ["  The current is the unit's power over the corner's VDD. VSS returns the same current, so its power",
              "  is that of the same cells and adds nothing to VDD's. The drop along the grid is not included."]

    at_sram = {(corner, window): figure(corner, window, "at_sram", "all") for corner in corners for window in active}
    count = results[(corners[0], "load")][0][("at_sram", "count")]
    lines += ["", "Estimates", "",
              "  The SRAM (fakeram_256x128) has an abstract Liberty, characterized at "
              f"{sram_voltage:g} V and {sram_temperature:g} C only.",
              "  Its power is therefore an estimate at every corner, and so are the totals and the rail figures.",
              "  At " + ", ".join(corner for corner in corners if abs(voltages[corner] - sram_voltage) > 1e-6)
              + " the SRAM's power is taken unchanged from that typical Liberty, without scaling for the",
              "  supply or the temperature.",
              f"  The standard-cell figures use the kit's Liberty of each corner. The {count} cells on the SRAMs' nets",
              "  also rest partly on the SRAM's pin loads and output slews. Their power (mW):"]
    for corner in corners:
        lines.append(f"  {corner}: " + ", ".join(f"{WINDOW_NAMES[window]} {at_sram[(corner, window)]:.3f}"
                                                for window in active))
    text = "\n".join(lines) + "\n"
    report_path = os.path.join(options.work, "power.txt")
    with open(report_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    say(f"report in {report_path}, table in {table_path}")
    if forced_failed:
        say("FAIL the forced idle window's standard cells take less power than plain idle (see the report)")
        return 1
    if failed:
        say(f"FAIL idle over {options.limit_pct:g}% of full load at {', '.join(failed)}")
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
