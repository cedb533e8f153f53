#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
RESULTS = ROOT / "build/flow/results/asap7/lancetfish_ppp/base"

RUNS = ("workload", "idle", "inner")
IDLE_MAX = 0.15                # idle over workload, standard cells
INNER_MAX = 0.70               # inner over workload, standard cells
MIN_ANNOTATED = 0.95           # pins with activity from the dump
GATED_MIN = 0.85               # flops behind a clock gate
SLVT_MAX = 0.25                # SLVT cells over all cells with signal pins
SRAM_COUNT = 4
SRAM_MW = 2.0                  # the specification's figure for each SRAM
SCOPE = "lancetfish_ppp_tb/dut"

# Sign-off's [power] corner is the typical one when none is named, and the specification names none.
CORNER = "TT"

# det_valid duty in each run's window, which tells the runs apart
VALID_DUTY = {"workload": (0.999, 1.0), "inner": (0.55, 0.65), "idle": (0.0, 0.001)}

VT_FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")  # of report_power

# cell groups of power.tcl, standard cells first
CELL_ROWS = {
    "clock_tree": "Clock tree (buffers, inverters)",
    "registers": "Registers (flops, latches)",
    "combinational": "Combinational logic",
    "clock_gates": "Clock gates (ICG)",
    "clock_other": "Other cells on clock nets",
    "physical": "Cells without signal pins",
}
MACRO_ROW = "macros"

STAGES = {
    "final": dict(odb="6_final.odb", sdc="6_final.sdc", spef="6_final.spef", netlist="6_final.v"),
    "cts": dict(odb="4_cts.odb", sdc="4_cts.sdc", spef=None, netlist=None),
}


class PowerError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise PowerError(message)


def log(message):
    print(message, flush=True)


def run(command, log_file, cwd=ROOT, env=None, timeout=3600):
    with open(log_file, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            raise PowerError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise PowerError(f"{command[0]} timed out after {timeout} s, see {log_file}")
    need(result.returncode == 0, f"{command[0]} exited with {result.returncode}, see {log_file}")


# INPUTS
def inputs(args):
    stage = STAGES[args.stage]
    results = Path(args.results)
    files = {"odb": results / stage["odb"], "sdc": results / stage["sdc"]}
    if args.spef:
        files["spef"] = Path(args.spef)
    elif stage["spef"]:
        files["spef"] = results / stage["spef"]
    if stage["netlist"]:
        files["netlist"] = results / stage["netlist"]
    missing = [f"{kind} {path}" for kind, path in files.items() if not path.is_file()]
    need(not missing, "missing input: " + ", ".join(missing))
    return files


def openroad_env(**values):
    env = dict(os.environ)
    env.update({f"POWER_{key.upper()}": str(value) for key, value in values.items()})
    return env


def write_netlist(files, out):
    netlist = out / "netlist.v"
    env = openroad_env(step="netlist", odb=files["odb"], netlist=netlist, out=out)
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/power.tcl")],
        out / "netlist.log", env=env)
    need(netlist.is_file(), f"openroad wrote no netlist to {netlist}")
    return netlist


def flavours(netlist):
    text = netlist.read_text()
    used = set(re.findall(r"^\s*\S+_ASAP7_75t_([A-Z]+)\s", text, re.M))
    unknown = used - VT_FLAVOURS.keys()
    need(used and not unknown, f"netlist cells of unknown flavour: {sorted(unknown) or 'no ASAP7 cells'}")
    return sorted(used)


def liberty_files(used):
    lib = PLATFORM / "lib/NLDM"
    files = []
    for suffix in used:
        for group in CELL_GROUPS:
            files += sorted(lib.glob(f"asap7sc7p5t_{group}_{VT_FLAVOURS[suffix]}_{CORNER}_nldm_*.lib*"))
    # the ports' driving cell in the SDC is an RVT buffer
    files += sorted(lib.glob(f"asap7sc7p5t_INVBUF_RVT_{CORNER}_nldm_*.lib*"))
    files.append(lib / "fakeregfile_64x64.lib")
    files = list(dict.fromkeys(files))
    need(len(files) >= len(used) * len(CELL_GROUPS) + 1 and all(f.is_file() for f in files),
         f"{CORNER} Liberty files missing from the platform")
    return files


def operating_point(libs):
    # Every standard-cell library must be characterized at one process, voltage and temperature.
    points = {}
    for path in libs:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            head = "".join(line for _, line in zip(range(200), stream))
        values = {}
        for key in ("nom_process", "nom_voltage", "nom_temperature"):
            found = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", head, re.M)
            need(found, f"no {key} in the header of {path}")
            values[key] = float(found.group(1))
        library = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", head, re.M)
        need(library, f"no library name in {path}")
        points[path] = dict(values, library=library.group(1))
    cells = {path: point for path, point in points.items() if path.name.startswith("asap7sc7p5t_")}
    need(cells, "no standard-cell Liberty files")
    distinct = {(point["nom_process"], point["nom_voltage"], point["nom_temperature"]) for point in cells.values()}
    need(len(distinct) == 1, f"the standard-cell Liberty files disagree on the operating point: {sorted(distinct)}")
    need(all(f"_{CORNER}_" in point["library"] for point in cells.values()),
         f"a standard-cell library is not of the {CORNER} corner")
    process, volts, celsius = distinct.pop()
    return dict(corner=CORNER, process=process, volts=volts, celsius=celsius, libraries=points)


# SIMULATION
def cell_models(used, out):
    # The kit's models carry only the RVT names, so each flavour gets a renamed copy.
    # Its scan flip-flops are replaced by those of power_cells.v.
    stdcell = PLATFORM / "verilog/stdcell"
    parts = []
    for suffix in used:
        for group in CELL_GROUPS:
            source = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
            need(len(source) == 1, f"no {group} cell models in {stdcell}")
            text = re.sub(r"^module SDF\w+ .*?^endmodule", "", source[0].read_text(), flags=re.M | re.S)
            # OpenSTA takes activity from cell pins, so a cell's ports are dumped and its inner wires are not.
            text = text.replace("// Function", "/*verilator tracing_off*/")
            text = text.replace("endmodule", "endmodule\n/*verilator tracing_on*/")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        parts.append(re.sub(r"_ASAP7_75t_L\b", f"_ASAP7_75t_{suffix}",
                            (ROOT / "scripts/power_cells.v").read_text()))
    models = out / "cells.v"
    models.write_text("".join(parts))
    return models


def build_bench(netlist, models, out, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / "tb/models/fakeregfile_64x64.sv", models, netlist]
    sources += [ROOT / name for name in design["bench"]["files"]]
    sources.append(ROOT / "scripts/power_window.sv")
    binary = out / "sim/Vlancetfish_ppp_tb"
    digest = hashlib.sha256()
    for source in sources:
        digest.update(source.read_bytes())
    stamp = out / "sim/stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log("bench: netlist and sources unchanged, build kept")
        return binary
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "--trace-vcd", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", design["bench"]["top"], "--Mdir", str(out / "sim"), "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    run(command + [str(source) for source in sources], out / "build.log")
    stamp.write_text(digest.hexdigest())
    return binary


def simulate(binary, name, out):
    vcd = out / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    command = [str(binary), f"+test={name}", "+period_ns=1", "+verilator+seed+1",
               "+verilator+rand+reset+2", f"+power_vcd={vcd}"]
    run(command, out / f"{name}.log", timeout=7200)
    return vcd


def window(name, out):
    bench_log = out / f"{name}.log"
    need(bench_log.is_file(), f"{name}: no bench log {bench_log}")
    text = bench_log.read_text()
    need(re.search(r"^BENCH PASS$", text, re.M), f"{name}: the bench did not pass, see {out / name}.log")
    found = re.search(rf"^POWER WINDOW {name} (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    need(found, f"{name}: no steady-state window in {out / name}.log")
    start, end, cycles, valid = map(int, found.groups())
    need(end > start and cycles > 0, f"{name}: empty window")
    return dict(start_ps=start, end_ps=end, cycles=cycles, valid_cycles=valid)


def trim(vcd, end_ps, cut):
    # The bench checks its run to the end, after the window closes, and Verilator
    # has no $dumpoff, so the dump is cut at the window's end instead.
    # A dump handed in from an earlier run is only checked.
    with open(vcd, "r+b" if cut else "rb") as dump:
        offset = 0
        last = -1
        for line in dump:
            if line.startswith(b"#"):
                last = int(line[1:])
                if last > end_ps and cut:
                    dump.seek(offset)
                    dump.truncate()
                    dump.write(b"#%d\n" % end_ps)
                    return
            offset += len(line)
    need(last == end_ps, f"{vcd} ends at {last} ps, not at the window's end {end_ps} ps")


# POWER
def analyse(name, files, libs, vcd, out):
    reports = out / name
    reports.mkdir(exist_ok=True)
    env = openroad_env(step="power", odb=files["odb"], sdc=files["sdc"], spef=files.get("spef", ""),
                       rc=PLATFORM / "setRC.tcl", libs=" ".join(map(str, libs)), vcd=vcd,
                       scope=SCOPE, out=reports)
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/power.tcl")],
        reports / "openroad.log", env=env)
    return reports


def annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        if line.startswith("Annotated") or not line.strip():
            continue
        found = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        need(found, f"unparsed line in {path}: {line!r}")
        counts[found.group(1)] = int(found.group(2))
    need("vcd" in counts and "unannotated" in counts, f"{path} has no vcd or unannotated count")
    return counts


def probes(path):
    activity = {}
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"(\w+) (\S+) (\S+) (\w+)", line.strip())
        need(found, f"unparsed line in {path}: {line!r}")
        activity[found.group(1)] = dict(density=float(found.group(2)), duty=float(found.group(3)),
                                        origin=found.group(4))
    return activity


def agree(first, second):
    # report_power's own group sums drift from the sum over instances (by 0.02% in the idle run),
    # so the two are matched within 0.5 uW, the report's rounding, or 0.05%.
    return abs(first - second) <= max(5e-7, 5e-4 * max(abs(first), abs(second)))


def cell_groups(name, path):
    need(path.is_file(), f"{name}: no cell groups {path}")
    groups = {}
    layout = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "group" and len(fields) == 7 and fields[2].isdigit():
            try:
                internal, switching, leakage, total = map(float, fields[3:])
            except ValueError:
                raise PowerError(f"{name}: unparsed line in {path}: {line!r}")
            need(agree(internal + switching + leakage, total),
                 f"{name}: group {fields[1]} components do not add up to its total in {path}")
            groups[fields[1]] = dict(cells=int(fields[2]), internal_mw=internal * 1e3, switching_mw=switching * 1e3,
                                     leakage_mw=leakage * 1e3, total_mw=total * 1e3)
            continue
        found = (re.fullmatch(r"(unmodelled) (\d+)(.*)", line)
                 or re.fullmatch(r"(flops) (\d+) gated (\d+) ungated (\d+) latches (\d+) untraced (\d+)(.*)", line)
                 or re.fullmatch(r"(cells) (\d+) LVT (\d+) SLVT (\d+) RVT (\d+) SRAM (\d+) unknown (\d+)(.*)", line))
        need(found, f"{name}: unparsed line in {path}: {line!r}")
        kind, *numbers, rest = found.groups()
        layout[kind] = dict(numbers=list(map(int, numbers)), examples=rest.strip())

    missing = [group for group in (*CELL_ROWS, MACRO_ROW) if group not in groups]
    missing += [kind for kind in ("unmodelled", "flops", "cells") if kind not in layout]
    need(not missing, f"{name}: {path} has no {', '.join(missing)}")
    unmodelled = layout["unmodelled"]
    need(unmodelled["numbers"][0] == 0,
         f"{name}: {unmodelled['numbers'][0]} cells have no Liberty model: {unmodelled['examples']}")
    flops, gated, ungated, latches, untraced = layout["flops"]["numbers"]
    need(untraced == 0, f"{name}: {untraced} flops have a clock that traces to neither a port nor a clock gate: "
                        f"{layout['flops']['examples']}")
    need(flops > 0 and gated + ungated == flops, f"{name}: {flops} flops, {gated} gated and {ungated} not")
    cells, lvt, slvt, rvt, sram, unknown = layout["cells"]["numbers"]
    need(unknown == 0, f"{name}: cells from a library of no known flavour: {layout['cells']['examples']}")
    need(cells > 0 and lvt + slvt + rvt + sram == cells, f"{name}: the flavours do not add up to {cells} cells")
    need(groups[MACRO_ROW]["cells"] == SRAM_COUNT,
         f"{name}: {groups[MACRO_ROW]['cells']} macros in the cell groups, expected {SRAM_COUNT} SRAMs")
    return groups, dict(flops=flops, gated=gated, ungated=ungated, latches=latches, cells=cells,
                        flavours=dict(LVT=lvt, SLVT=slvt, RVT=rvt, SRAM=sram))


def figures(name, reports, window_info):
    try:
        groups = json.loads((reports / "power.json").read_text())
        # Instance names keep their Verilog escapes (g_sram\[0\]), which JSON does not allow.
        srams = json.loads((reports / "srams.json").read_text().replace("\\", "\\\\"))
    except (OSError, ValueError) as error:
        raise PowerError(f"{name}: unreadable power report in {reports}: {error}")
    for group in GROUPS:
        need(group in groups and isinstance(groups[group].get("total"), (int, float)),
             f"{name}: no {group} total in the power report")
    need(len(srams) == SRAM_COUNT and all(isinstance(sram.get("total"), (int, float)) for sram in srams),
         f"{name}: {len(srams)} SRAM instances reported, expected {SRAM_COUNT} with their totals")

    watts = {group: groups[group]["total"] for group in GROUPS}
    sram_w = sum(instance["total"] for instance in srams)
    need(abs(watts["Macro"] - sram_w) <= 0.01 * max(watts["Macro"], 1e-9),
         f"{name}: the Macro group ({watts['Macro']:.3e} W) is not the four SRAMs ({sram_w:.3e} W)")
    cells_w = watts["Sequential"] + watts["Combinational"] + watts["Clock"]
    need(cells_w > 0, f"{name}: no standard-cell power")

    parasitics = (reports / "parasitics.txt").read_text().split()
    need(len(parasitics) == 2 and parasitics[0] == "unextracted_drivers" and parasitics[1].isdigit(),
         f"{name}: unparsed {reports / 'parasitics.txt'}")
    need(parasitics[1] == "0", f"{name}: {parasitics[1]} connected drivers have no parasitics, "
                               f"see {reports / 'unextracted.txt'}")

    counts = annotation(reports / "annotation.txt")
    pins = sum(counts.values())
    annotated = (pins - counts["unannotated"]) / pins if pins else 0.0
    need(annotated >= MIN_ANNOTATED,
         f"{name}: the dump annotates {annotated:.1%} of {pins} pins, below {MIN_ANNOTATED:.0%}")

    activity = probes(reports / "probes.txt")
    need("clk_core" in activity and "clk_ring" in activity, f"{name}: no clock activity in {reports / 'probes.txt'}")
    need("det_valid" in activity and activity["det_valid"]["origin"] == "vcd",
         f"{name}: det_valid has no activity from the dump")
    duty = activity["det_valid"]["duty"]
    low, high = VALID_DUTY[name]
    need(low <= duty <= high,
         f"{name}: det_valid duty {duty:.3f} is outside {low}..{high}, so the dump is not from this run")

    # The cell groups must add up to report_power's own groups.
    cell_power, layout = cell_groups(name, reports / "groups.txt")
    for component in ("internal", "switching", "leakage", "total"):
        for group in ("Sequential", "Combinational", "Clock"):
            need(isinstance(groups[group].get(component), (int, float)),
                 f"{name}: no {component} power of {group} in the power report")
        ours = sum(cell_power[group][f"{component}_mw"] for group in CELL_ROWS)
        theirs = sum(groups[group][component] for group in ("Sequential", "Combinational", "Clock")) * 1e3
        need(agree(ours, theirs), f"{name}: the cell groups' {component} power adds up to {ours:.6f} mW, "
                                  f"report_power's standard cells to {theirs:.6f} mW")
    need(agree(cell_power[MACRO_ROW]["total_mw"], watts["Macro"] * 1e3),
         f"{name}: the macro group is {cell_power[MACRO_ROW]['total_mw']:.6f} mW, report_power's "
         f"{watts['Macro'] * 1e3:.6f} mW")

    return dict(cells_mw=cells_w * 1e3, sequential_mw=watts["Sequential"] * 1e3,
                combinational_mw=watts["Combinational"] * 1e3, clock_mw=watts["Clock"] * 1e3,
                sram_liberty_mw=sram_w * 1e3, annotated=annotated, pins=pins, valid_duty=duty,
                groups=cell_power, layout=layout, srams=srams, probes=activity, annotation=counts,
                **window_info)


def share_checks(result):
    layout = result["layout"]
    gated = layout["gated"] / layout["flops"]
    slvt = layout["flavours"]["SLVT"] / layout["cells"]
    return [
        ("flops behind clock gates", f"{layout['gated']} of {layout['flops']}", gated, f"at least {GATED_MIN:.0%}",
         gated >= GATED_MIN),
        ("SLVT cells", f"{layout['flavours']['SLVT']} of {layout['cells']}", slvt, f"at most {SLVT_MAX:.0%}",
         slvt <= SLVT_MAX),
    ]


def ratio_check(name, results):
    limit = dict(idle=IDLE_MAX, inner=INNER_MAX).get(name)
    if limit is None:
        return None
    ratio = results[name]["cells_mw"] / results["workload"]["cells_mw"]
    return ratio, limit, ratio <= limit


def describe(path):
    stat = path.stat()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(stat.st_mtime))
    return f"{path}  ({stat.st_size} bytes, modified {stamp})"


def load_report(name, results, context):
    result = results[name]
    point = context["point"]
    groups = result["groups"]
    title = f"Lancetfish-PPP power report, load {name}"
    lines = [title, "=" * len(title), "",
             "Generated by scripts/power.py from the final layout and the testbench's "
             f"{name} run. Do not edit.", ""]

    lines += ["Corner", "------",
              f"{point['corner']}, {point['volts']:.2f} V, {point['celsius']:.0f} C (Liberty nom_process "
              f"{point['process']:g}). Sign-off takes the typical corner for power when none is named,",
              "and the specification names no power corner.", "Liberty files:"]
    lines += [f"  {path}" for path in context["point"]["libraries"]]
    lines.append("")

    probes_seen = result["probes"]
    annotation_counts = result["annotation"]
    lines += ["Inputs", "------",
              f"database     {describe(context['inputs']['odb'])}",
              f"netlist      {describe(context['netlist'])}, simulated for the activity",
              f"parasitics   {context['parasitics']}",
              f"constraints  {describe(context['inputs']['sdc'])}",
              f"activity     {describe(context['dumps'][name])}",
              f"             scope {SCOPE}, window {result['start_ps']} to {result['end_ps']} ps, "
              f"{result['cycles']} clk_core cycles, det_valid high in {result['valid_cycles']} "
              f"(duty {result['valid_duty']:.3f})",
              f"             {result['pins'] - annotation_counts['unannotated']} of {result['pins']} pins annotated "
              f"from the dump ({result['annotated']:.1%}); clocks from the constraints: "
              + ", ".join(f"{port} {probes_seen[port]['density'] / 1e9:.2f} transitions/ns"
                          for port in ("clk_core", "clk_ring") if port in probes_seen),
              ""]

    header = f"{'Group':<34}{'Cells':>7}{'Internal':>11}{'Switching':>11}{'Leakage':>11}{'Total':>11}{'Share':>8}"
    lines += ["Standard-cell power (mW)", "------------------------", header]
    sums = dict(cells=0, internal_mw=0.0, switching_mw=0.0, leakage_mw=0.0, total_mw=0.0)
    for group, label in CELL_ROWS.items():
        row = groups[group]
        for key in sums:
            sums[key] += row[key]
        lines.append(f"{label:<34}{row['cells']:>7}{row['internal_mw']:>11.3f}{row['switching_mw']:>11.3f}"
                     f"{row['leakage_mw']:>11.3f}{row['total_mw']:>11.3f}"
                     f"{row['total_mw'] / result['cells_mw']:>8.1%}")
    lines.append(f"{'Standard cells':<34}{sums['cells']:>7}{sums['internal_mw']:>11.3f}{sums['switching_mw']:>11.3f}"
                 f"{sums['leakage_mw']:>11.3f}{sums['total_mw']:>11.3f}{sums['total_mw'] / result['cells_mw']:>8.1%}")
    lines += ["",
              f"report_power gives {result['cells_mw']:.3f} mW for the standard cells (sequential "
              f"{result['sequential_mw']:.3f}, combinational {result['combinational_mw']:.3f}, clock "
              f"{result['clock_mw']:.3f}).",
              "Clock tree cells are buffers and inverters whose output the timer finds on a clock net. Registers are",
              f"the timer's registers without the SRAMs ({result['layout']['latches']} latches among them). Clock gates are the",
              "cells that Liberty marks as integrated clock gates.", ""]

    lines += ["SRAMs, estimates (not in the figures above)", "-------------------------------------------",
              "The fakeregfile_64x64 view is typical-only, so its Liberty figures are estimates. The",
              f"specification's figure is {SRAM_MW:.1f} mW for each SRAM.",
              f"{'Instance':<44}{'Liberty mW':>12}{'Specification mW':>18}"]
    for sram in sorted(result["srams"], key=lambda item: item["name"]):
        lines.append(f"{sram['name'].replace(chr(92), ''):<44}{sram['total'] * 1e3:>12.3f}{SRAM_MW:>18.3f}")
    lines.append(f"{'Four SRAMs':<44}{result['sram_liberty_mw']:>12.3f}{SRAM_COUNT * SRAM_MW:>18.3f}")
    lines += [f"Standard cells and SRAMs at the specification's figure: {result['cells_mw']:.3f} + "
              f"{SRAM_COUNT * SRAM_MW:.3f} = {result['cells_mw'] + SRAM_COUNT * SRAM_MW:.3f} mW (estimate)", ""]

    lines += ["Against full load", "-----------------"]
    ratio = ratio_check(name, results)
    if ratio is None:
        lines.append(f"This is the full load ({result['cells_mw']:.3f} mW of standard cells), the reference of the "
                     "idle and inner runs.")
    else:
        value, limit, met = ratio
        lines.append(f"{name} / workload, standard cells: {result['cells_mw']:.3f} / "
                     f"{results['workload']['cells_mw']:.3f} mW = {value:.1%}, at most {limit:.0%}: "
                     f"{'met' if met else 'NOT MET'}")
    lines.append("")

    lines += ["Layout shares (the same database for every load)", "------------------------------------------------"]
    for label, count, value, limit, met in share_checks(result):
        lines.append(f"{label:<26}{count:>16} = {value:6.1%}, {limit}: {'met' if met else 'NOT MET'}")
    layout = result["layout"]
    lines.append(f"The other {layout['ungated']} flops take their clock from a port through buffers and inverters. "
                 f"Cells with signal pins by flavour:")
    lines.append("  " + ", ".join(f"{flavour} {count}" for flavour, count in layout["flavours"].items()))
    return "\n".join(lines) + "\n"


def report(results, context, out, folder):
    lines = [f"{'run':<10}{'cells mW':>10}{'seq':>9}{'comb':>9}{'clock':>9}{'SRAM lib':>10}"
             f"{'cycles':>8}{'valid':>7}{'annot':>8}"]
    for name in RUNS:
        r = results[name]
        lines.append(f"{name:<10}{r['cells_mw']:>10.3f}{r['sequential_mw']:>9.3f}{r['combinational_mw']:>9.3f}"
                     f"{r['clock_mw']:>9.3f}{r['sram_liberty_mw']:>10.3f}{r['cycles']:>8}"
                     f"{r['valid_duty']:>7.3f}{r['annotated']:>8.1%}")
    lines.append(f"SRAMs: {SRAM_COUNT} x {SRAM_MW} mW = {SRAM_COUNT * SRAM_MW} mW in every run "
                 "(specification), not in the cell figures")
    lines.append(f"parasitics: {context['parasitics']}")
    idle = results["idle"]["cells_mw"] / results["workload"]["cells_mw"]
    inner = results["inner"]["cells_mw"] / results["workload"]["cells_mw"]
    lines.append(f"idle / workload  {idle:.3f} (at most {IDLE_MAX})")
    lines.append(f"inner / workload {inner:.3f} (at most {INNER_MAX})")
    for label, count, value, limit, met in share_checks(results["workload"]):
        lines.append(f"{label} {count} = {value:.3f} ({limit})")
    text = "\n".join(lines)
    log(text)
    (out / "summary.txt").write_text(text + "\n")
    (out / "summary.json").write_text(json.dumps(dict(runs=results, idle_ratio=idle, inner_ratio=inner,
                                                      parasitics=context["parasitics"]), indent=1) + "\n")

    folder.mkdir(parents=True, exist_ok=True)
    for name in RUNS:
        path = folder / f"lancetfish_ppp_power_{name}.txt"
        path.write_text(load_report(name, results, context))
        log(f"report {path}")

    failures = []
    if idle > IDLE_MAX:
        failures.append(f"idle power is {idle:.3f} of the workload's, above {IDLE_MAX}")
    if inner > INNER_MAX:
        failures.append(f"inner-zone power is {inner:.3f} of the workload's, above {INNER_MAX}")
    for label, count, value, limit, met in share_checks(results["workload"]):
        if not met:
            failures.append(f"{label} {count} = {value:.3f}, {limit}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the layout for the bench's power runs")
    parser.add_argument("--stage", choices=STAGES, default="final")
    parser.add_argument("--results", default=str(RESULTS))
    parser.add_argument("--spef", help="parasitics in place of the stage's own")
    parser.add_argument("--activity",
                        help="folder with RUN.vcd and RUN.log from an earlier run, to skip simulation")
    parser.add_argument("--out", default=str(ROOT / "build/power"))
    parser.add_argument("--reports", default=str(ROOT / "build/handoff/power"),
                        help="folder for the report of each load")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    began = time.monotonic()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        files = inputs(args)
        netlist = files.get("netlist") or write_netlist(files, out)
        used = flavours(netlist)
        libs = liberty_files(used)
        point = operating_point(libs)
        parasitics = f"SPEF {files['spef']}" if "spef" in files else \
            "estimated from placement (estimate_parasitics -placement), no SPEF"
        log(f"netlist {netlist}\nodb {files['odb']}\n{parasitics}")

        if args.activity:
            activity = Path(args.activity).resolve()
            dumps = {name: activity / f"{name}.vcd" for name in RUNS}
            missing = [str(path) for path in dumps.values() if not path.is_file()]
            need(not missing, "missing activity: " + ", ".join(missing))
        else:
            activity = out
            binary = build_bench(netlist, cell_models(used, out), out, args.jobs)
            with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, len(RUNS))) as pool:
                dumps = dict(zip(RUNS, pool.map(lambda name: simulate(binary, name, out), RUNS)))
        windows = {name: window(name, activity) for name in RUNS}
        for name in RUNS:
            trim(dumps[name], windows[name]["end_ps"], cut=not args.activity)

        with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, len(RUNS))) as pool:
            reports = dict(zip(RUNS, pool.map(lambda name: analyse(name, files, libs, dumps[name], out), RUNS)))
        results = {name: figures(name, reports[name], windows[name]) for name in RUNS}
        context = dict(inputs=files, netlist=netlist, point=point, parasitics=parasitics, dumps=dumps)
        failures = report(results, context, out, Path(args.reports).resolve())
    except (PowerError, OSError) as error:
        log(f"POWER FAIL {error}")
        return 1
    log(f"run time {time.monotonic() - began:.0f} s")
    for failure in failures:
        log(f"POWER FAIL {failure}")
    if failures:
        return 1
    log("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
