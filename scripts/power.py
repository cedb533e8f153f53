#!/usr/bin/env python3
import argparse
import concurrent.futures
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
SRAM_COUNT = 4
SRAM_MW = 2.0                  # the specification's figure for each SRAM
SCOPE = "lancetfish_ppp_tb/dut"

# det_valid duty in each run's window, which tells the runs apart
VALID_DUTY = {"workload": (0.999, 1.0), "inner": (0.55, 0.65), "idle": (0.0, 0.001)}

VT_FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")  # of report_power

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
            files += sorted(lib.glob(f"asap7sc7p5t_{group}_{VT_FLAVOURS[suffix]}_TT_nldm_*.lib*"))
    # the ports' driving cell in the SDC is an RVT buffer
    files += sorted(lib.glob("asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*"))
    files.append(lib / "fakeregfile_64x64.lib")
    files = list(dict.fromkeys(files))
    need(len(files) >= len(used) * len(CELL_GROUPS) + 1 and all(f.is_file() for f in files),
         "TT Liberty files missing from the platform")
    return files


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
    need("det_valid" in activity and activity["det_valid"]["origin"] == "vcd",
         f"{name}: det_valid has no activity from the dump")
    duty = activity["det_valid"]["duty"]
    low, high = VALID_DUTY[name]
    need(low <= duty <= high,
         f"{name}: det_valid duty {duty:.3f} is outside {low}..{high}, so the dump is not from this run")

    return dict(cells_mw=cells_w * 1e3, sequential_mw=watts["Sequential"] * 1e3,
                combinational_mw=watts["Combinational"] * 1e3, clock_mw=watts["Clock"] * 1e3,
                sram_liberty_mw=sram_w * 1e3, annotated=annotated, pins=pins, valid_duty=duty,
                **window_info)


def report(results, parasitics, out):
    lines = [f"{'run':<10}{'cells mW':>10}{'seq':>9}{'comb':>9}{'clock':>9}{'SRAM lib':>10}"
             f"{'cycles':>8}{'valid':>7}{'annot':>8}"]
    for name in RUNS:
        r = results[name]
        lines.append(f"{name:<10}{r['cells_mw']:>10.3f}{r['sequential_mw']:>9.3f}{r['combinational_mw']:>9.3f}"
                     f"{r['clock_mw']:>9.3f}{r['sram_liberty_mw']:>10.3f}{r['cycles']:>8}"
                     f"{r['valid_duty']:>7.3f}{r['annotated']:>8.1%}")
    lines.append(f"SRAMs: {SRAM_COUNT} x {SRAM_MW} mW = {SRAM_COUNT * SRAM_MW} mW in every run "
                 "(specification), not in the cell figures")
    lines.append(f"parasitics: {parasitics}")
    idle = results["idle"]["cells_mw"] / results["workload"]["cells_mw"]
    inner = results["inner"]["cells_mw"] / results["workload"]["cells_mw"]
    lines.append(f"idle / workload  {idle:.3f} (at most {IDLE_MAX})")
    lines.append(f"inner / workload {inner:.3f} (at most {INNER_MAX})")
    text = "\n".join(lines)
    log(text)
    (out / "summary.txt").write_text(text + "\n")
    (out / "summary.json").write_text(json.dumps(dict(runs=results, idle_ratio=idle, inner_ratio=inner,
                                                      parasitics=parasitics), indent=1) + "\n")
    failures = []
    if idle > IDLE_MAX:
        failures.append(f"idle power is {idle:.3f} of the workload's, above {IDLE_MAX}")
    if inner > INNER_MAX:
        failures.append(f"inner-zone power is {inner:.3f} of the workload's, above {INNER_MAX}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the layout for the bench's power runs")
    parser.add_argument("--stage", choices=STAGES, default="final")
    parser.add_argument("--results", default=str(RESULTS))
    parser.add_argument("--spef", help="parasitics in place of the stage's own")
    parser.add_argument("--activity",
                        help="folder with RUN.vcd and RUN.log from an earlier run, to skip simulation")
    parser.add_argument("--out", default=str(ROOT / "build/power"))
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
        failures = report(results, parasitics, out)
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
