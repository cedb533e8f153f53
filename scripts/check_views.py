#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from bisect import bisect_left
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
TOP = "lancetfish_ppp"

VIEWS = {
    "gds": "6_final.gds",
    "lef": f"{TOP}.lef",
    "slow": f"{TOP}_slow.lib",
    "fast": f"{TOP}_fast.lib",
    "netlist": "6_final.v",
    "spef_SS": f"{TOP}_SS.spef",
    "spef_TT": f"{TOP}_TT.spef",
    "spef_FF": f"{TOP}_FF.spef",
    "func_sdc": "func.sdc",
    "shift_sdc": "shift.sdc",
    "common": "common.tcl",
    "power_workload": f"power/{TOP}_power_workload.txt",
    "power_idle": f"power/{TOP}_power_idle.txt",
    "power_inner": f"power/{TOP}_power_inner.txt",
}
SPEF_CORNERS = ("SS", "TT", "FF")
POWER_LOADS = ("workload", "idle", "inner")
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
CHECKS = ("lef", "liberty", "netlist", "gds", "power", "timing")

TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
SRAM_LEF = PLATFORM / "lef/fakeregfile_64x64.lef"
SRAM_LIB = PLATFORM / "lib/NLDM/fakeregfile_64x64.lib"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class ViewError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise ViewError(message)


def log(message):
    print(message, flush=True)


def openroad(script, work, name, timeout):
    path = work / f"{name}.tcl"
    path.write_text(script)
    log_file = work / f"{name}.log"
    try:
        with open(log_file, "w") as out:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(path)],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise ViewError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise ViewError(f"{name}: openroad timed out after {timeout} s, see {log_file}")
    text = log_file.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("VIEW ERROR", "[ERROR", "Error"))]
    message = " | ".join(line[:200] for line in errors[:3]) or "no message"
    need(result.returncode == 0 and not errors,
         f"{name}: openroad exited with {result.returncode}: {message}, see {log_file}")
    loaded = [line for line in text.splitlines() if line.startswith("VIEW LOADED ")]
    need(loaded, f"{name}: openroad did not finish loading, see {log_file}")
    return [line[len("VIEW LOADED "):] for line in loaded]


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


# FILES
def view_files(folder):
    files = {kind: folder / name for kind, name in VIEWS.items()}
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    need(not missing, "missing or empty view: " + ", ".join(missing))
    return files


def same_layout(files, signoff):
    # The views must be of the layout that sign-off judged.
    report = signoff / "report.json"
    need(report.is_file(), f"no sign-off report {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    judged = [digest for path, digest in inputs.items() if path.endswith("6_final.gds")]
    need(len(judged) == 1, f"{report} names no final GDS among its inputs")
    digest = hashlib.sha256()
    with open(files["gds"], "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    need(digest.hexdigest() == judged[0],
         f"the GDS view {files['gds']} is not the GDS of sign-off's run in {signoff}, so one of them is stale")
    return f"GDS view is the layout judged in {report}"


# LOADING
def check_lef(files, work, timeout):
    script = f"""
read_lef {{{TECH_LEF}}}
read_lef {{{files['lef']}}}
set master [[ord::get_db] findMaster {TOP}]
if {{ $master eq "NULL" }} {{
  puts "VIEW ERROR no macro {TOP} in the LEF"
  exit 1
}}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signal {{}}
set supply {{}}
foreach mterm [$master getMTerms] {{
  if {{ [$mterm getSigType] in {{POWER GROUND}} }} {{
    lappend supply [$mterm getName]
  }} else {{
    lappend signal [$mterm getName]
  }}
}}
puts "VIEW LOADED [$master getType] [expr {{[$master getWidth] / double($dbu)}}] [expr {{[$master getHeight] / double($dbu)}}]"
puts "VIEW LOADED [join $signal]"
puts "VIEW LOADED [join $supply]"
"""
    lines = openroad(script, work, "lef", timeout)
    need(len(lines) == 3, f"lef: unexpected session output {lines}")
    kind, width, height = lines[0].split()
    need(kind.startswith("BLOCK"), f"lef: {TOP} is of class {kind}, not a block")
    return dict(width=float(width), height=float(height), signal=set(lines[1].split()), supply=set(lines[2].split()))


def check_liberty(corner, files, work, timeout):
    script = f"""
if {{ [catch {{ read_liberty {{{files[corner]}}} }} message] }} {{
  puts "VIEW ERROR $message"
  exit 1
}}
set cells [get_lib_cells -quiet */{TOP}]
if {{ [llength $cells] != 1 }} {{
  puts "VIEW ERROR [llength $cells] cells named {TOP}"
  exit 1
}}
puts "VIEW LOADED [llength [get_lib_pins -quiet */{TOP}/*]]"
"""
    return int(openroad(script, work, f"liberty_{corner}", timeout)[-1])


def platform_libraries(netlist):
    # the flavours in the netlist, at the slow corner, with the ports' driver and the SRAM
    used = set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist.read_text()))
    need(used, f"no ASAP7 cells in {netlist}")
    need(used <= FLAVOURS.keys(), f"netlist cells of unknown flavour: {sorted(used - FLAVOURS.keys())}")
    lib = PLATFORM / "lib/NLDM"
    libs = []
    for suffix in sorted(used):
        for group in CELL_GROUPS:
            found = sorted(lib.glob(f"asap7sc7p5t_{group}_{FLAVOURS[suffix]}_SS_nldm_*.lib*"))
            need(len(found) == 1, f"{len(found)} SS Liberty files for {group} {FLAVOURS[suffix]} in {lib}")
            libs += found
    libs += sorted(lib.glob("asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*"))
    libs.append(SRAM_LIB)
    lefs = [PLATFORM / f"lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in sorted(used)]
    lefs.append(SRAM_LEF)
    missing = [str(path) for path in libs + lefs if not path.is_file()]
    need(not missing, "platform files missing: " + ", ".join(missing))
    return list(dict.fromkeys(libs)), lefs


def check_netlist(files, work, timeout):
    libs, lefs = platform_libraries(files["netlist"])
    spefs = " ".join(f"{corner} {{{files['spef_' + corner]}}}" for corner in SPEF_CORNERS)
    script = f"""
read_lef {{{TECH_LEF}}}
foreach lef [list {tcl_list(lefs)}] {{
  read_lef $lef
}}
foreach lib [list {tcl_list(libs)}] {{
  read_liberty $lib
}}
read_verilog {{{files['netlist']}}}
link_design {TOP}
puts "VIEW LOADED [llength [get_cells *]]"
puts "VIEW LOADED [join [lmap port [get_ports *] {{ get_full_name $port }}]]"

foreach {{corner spef}} [list {spefs}] {{
  read_spef $spef
  set report [file join {{{work}}} unannotated_$corner.txt]
  report_parasitic_annotation -report_unannotated > $report

  # Clock tree dummy loads drive no net and have nothing to extract, so only drivers of a net count.
  set stream [open $report]
  set total 0
  set connected {{}}
  foreach line [split [read $stream] "\n"] {{
    set name [string trim $line]
    if {{ $name eq "" || [string match "Found *" $name] }} {{
      continue
    }}
    incr total
    set iterm [[ord::get_db_block] findITerm $name]
    if {{ $iterm eq "NULL" || [$iterm getNet] ne "NULL" }} {{
      lappend connected $name
    }}
  }}
  close $stream
  puts "VIEW LOADED $corner $total [llength $connected] [lrange $connected 0 4]"
}}
"""
    lines = openroad(script, work, "netlist", timeout)
    need(len(lines) == 2 + len(SPEF_CORNERS),
         f"netlist: expected the netlist and {len(SPEF_CORNERS)} SPEF files to load, got {len(lines)} lines")
    unconnected = {}
    for line in lines[2:]:
        corner, total, connected, *examples = line.split()
        name = files["spef_" + corner].name
        need(connected == "0", f"spef: {connected} drivers of a net have no parasitics in {name}, "
                               f"such as {' '.join(examples)}")
        unconnected[corner] = int(total)
    return dict(cells=int(lines[0]), ports=set(lines[1].split()), unconnected=unconnected)


def check_gds(files, work, timeout):
    python = os.environ.get("PYTHON_EXE") or sys.executable
    script = f"""
import klayout.db as kdb
layout = kdb.Layout()
layout.read({str(files['gds'])!r})
tops = [cell.name for cell in layout.top_cells()]
if {TOP!r} not in tops:
    raise SystemExit("VIEW ERROR top cells " + " ".join(tops) + " without {TOP}")
box = layout.cell({TOP!r}).dbbox()
if box.empty():
    raise SystemExit("VIEW ERROR {TOP} is empty")
print("VIEW LOADED", len(tops), box.width(), box.height(), layout.cells())
"""
    path = work / "gds.py"
    path.write_text(script)
    try:
        result = subprocess.run([python, str(path)], capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise ViewError(f"gds: no Python at {python} for klayout")
    except subprocess.TimeoutExpired:
        raise ViewError(f"gds: klayout timed out after {timeout} s")
    (work / "gds.log").write_text(result.stdout + result.stderr)
    loaded = [line for line in result.stdout.splitlines() if line.startswith("VIEW LOADED ")]
    need(result.returncode == 0 and loaded,
         f"gds: klayout could not read {files['gds']}: {(result.stderr or result.stdout).strip()[-300:]}")
    tops, width, height, cells = loaded[-1].split()[2:]
    return dict(tops=int(tops), width=float(width), height=float(height), cells=int(cells))


# POWER REPORTS
def check_power(files):
    # Each report is scripts/power.py's for one load, with its standard-cell total and the SRAMs apart.
    totals = {}
    for load in POWER_LOADS:
        path = files["power_" + load]
        text = path.read_text(errors="replace")
        need(text.startswith(f"Lancetfish-PPP power report, load {load}\n"), f"{path} is not the report of load {load}")
        need("6_final.odb" in text, f"{path} names no final database among its inputs")
        total = re.search(r"^Standard cells\s+\d+(?:\s+[\d.]+){3}\s+([\d.]+)\s+100\.0%$", text, flags=re.M)
        need(total, f"{path} has no standard-cell total")
        need("SRAMs, estimates" in text, f"{path} has no SRAM section")
        totals[load] = float(total.group(1))
    return totals


# LIBERTY ARCS
def liberty_groups(path):
    # A small reader for the writer's layout: groups, simple and complex attributes.
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};:(),]|[^\s{};:(),"]+', text)
    root = dict(kind="root", args=[], attrs={}, groups=[])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            need(len(stack) > 1, f"{path}: unbalanced braces near token {index}")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        need(index + 1 < len(tokens), f"{path}: ends inside a statement")
        follow = tokens[index + 1]
        if follow == ":":
            need(index + 2 < len(tokens), f"{path}: ends inside an attribute")
            stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
            index += 3
        elif follow == "(":
            close = index + 2
            args = []
            while close < len(tokens) and tokens[close] != ")":
                if tokens[close] != ",":
                    args.append(tokens[close].strip('"'))
                close += 1
            need(close < len(tokens), f"{path}: ends inside the arguments of {token}")
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = dict(kind=token, args=args, attrs={}, groups=[])
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, args)
                index = close + 1
        else:
            raise ViewError(f"{path}: unexpected {token!r} {follow!r}")
    need(len(stack) == 1, f"{path}: {len(stack) - 1} groups left open at the end, so the file is cut short")
    return root


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


def liberty_arcs(path):
    root = liberty_groups(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    need(len(libraries) == 1, f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    unit = library["attrs"].get("time_unit", "")
    scale = {"1ps": 1e-3, "1ns": 1.0}.get(unit)
    need(scale, f"{path}: unknown time_unit {unit!r}")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [TOP]]
    need(len(cells) == 1, f"{path}: no cell {TOP}")

    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                pins[child["args"][0]] = child
            elif child["kind"] == "bus":
                collect(child)

    collect(cells[0])
    arcs = {}
    for name, pin in pins.items():
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            related = timing["attrs"].get("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                related = related or name
            need(kind and related, f"{path}: a timing group of {name} has no timing_type or related_pin")
            tables = {}
            for table in timing["groups"]:
                values = numbers(table["attrs"].get("values", []))
                index = numbers(table["attrs"].get("index_1", []))
                need(values, f"{path}: {name} {kind} {table['kind']} has no values")
                tables[table["kind"]] = (index, [value * scale for value in values])
            arcs[(name, related, kind)] = tables
    return dict(pins=set(pins), arcs=arcs, attrs=library["attrs"])


def at_load(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    need(len(index) == len(values), "a table whose index and values differ in length")
    place = min(max(bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


# SIGN-OFF TIMING
def signoff_timing(signoff, corner):
    path = signoff / "timing/func" / corner / "sta.tsv"
    need(path.is_file(), f"no sign-off timing {path}")
    data = dict(period={}, uncertainty={}, reference={}, input={}, output={}, load={}, sinks={},
                setup={}, hold={}, output_setup={}, output_hold={})
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sdc" and fields[1] == "create_clock":
            data["period"][fields[3]] = float(fields[5])
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
            data["uncertainty"][(fields[4], fields[2].lstrip("-"))] = float(fields[3])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            bound = "max" if "-max" in fields else "min"
            port = fields[-1].removeprefix("ports:")
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            data["input" if fields[1] == "set_input_delay" else "output"][(port, bound)] = (clock, float(fields[2]))
        elif kind == "sdc" and fields[1] == "set_load":
            data["load"][fields[-1].removeprefix("ports:")] = float(fields[-2])
        elif kind == "reference":
            data["reference"][fields[1]] = float(fields[3])
        elif kind == "sink":
            data["sinks"].setdefault(fields[1], []).append(float(fields[3]))
        elif kind == "slack":
            check = {"setup": "setup", "hold": "hold", "output setup": "output_setup",
                     "output hold": "output_hold"}.get(fields[2])
            if check is None:
                continue
            slack = float(fields[4])
            # ports are the start of input paths and the end of output paths
            port = fields[6] if check in ("setup", "hold") else fields[5]
            worst = data[check].get(port)
            data[check][port] = slack if worst is None else min(worst, slack)
    for key in ("period", "uncertainty", "reference", "input", "output", "sinks", "setup", "hold"):
        need(data[key], f"{path}: no {key} rows")
    return data


def compare(files, signoff):
    lines = []
    views = {corner: liberty_arcs(files[corner]) for corner in SIGNOFF_CORNER}
    timing = {corner: signoff_timing(signoff, name) for corner, name in SIGNOFF_CORNER.items()}
    need(views["slow"]["pins"] == views["fast"]["pins"], "the slow and fast views have different pins")

    rows = []
    for corner, check, prefix, arc_type in (("slow", "setup", "det_", "setup_rising"),
                                            ("fast", "hold", "det_", "hold_rising"),
                                            ("slow", "output_setup", "out_", "rising_edge"),
                                            ("fast", "output_hold", "out_", "rising_edge")):
        view = views[corner]
        data = timing[corner]
        differences = []
        ports = sorted(port for port in data[check] if port.startswith(prefix))
        need(ports, f"sign-off's {SIGNOFF_CORNER[corner]} timing has no {check} at {prefix} ports")
        for port in ports:
            bound = "max" if check in ("setup", "output_setup") else "min"
            delays = data["input" if check in ("setup", "hold") else "output"]
            need((port, bound) in delays, f"sign-off's constraints have no {bound} delay at {port}")
            clock, delay = delays[(port, bound)]
            period = data["period"][clock]
            reference = data["reference"][clock]
            slack = data[check][port]
            tables = view["arcs"].get((port, clock, arc_type))
            need(tables, f"{files[corner].name} has no {arc_type} arc from {clock} at {port}")
            if check == "setup":
                ours = max(tables["rise_constraint"][1][0], tables["fall_constraint"][1][0])
                theirs = period - (delay + reference + slack)
            elif check == "hold":
                ours = max(tables["rise_constraint"][1][0], tables["fall_constraint"][1][0])
                theirs = delay + reference - slack
            else:
                load = data["load"].get(port)
                need(load is not None, f"sign-off's constraints have no load at {port}")
                edges = [at_load(tables[name], load) for name in ("cell_rise", "cell_fall")]
                if check == "output_setup":
                    ours = max(edges)
                    theirs = period + reference - data["uncertainty"][(clock, "setup")] - delay - slack
                else:
                    ours = min(edges)
                    theirs = reference + data["uncertainty"][(clock, "hold")] - delay + slack
            differences.append((ours - theirs, port, ours, theirs))
        differences.sort()
        rows.append((corner, check, prefix, len(ports), differences))

    label = {"setup": "setup at", "hold": "hold at", "output_setup": "clock to output, latest, at",
             "output_hold": "clock to output, earliest, at"}
    lines.append(f"{'arc':<50}{'ports':>6}{'view':>8}{'sign-off':>10}{'median':>8}{'difference':>18}  largest at")
    table = ["arc\tport\tview_ps\tsignoff_ps\tdifference_ps"]
    for corner, check, prefix, count, differences in rows:
        pick = min if check == "output_hold" else max
        worst_view = pick(item[2] for item in differences)
        worst_signoff = pick(item[3] for item in differences)
        median = differences[len(differences) // 2][0]
        largest = max(differences, key=lambda item: abs(item[0]))
        spread = f"{differences[0][0] * 1e3:+.1f} to {differences[-1][0] * 1e3:+.1f}"
        name = f"{label[check]} {prefix} ({corner}, {SIGNOFF_CORNER[corner]}), ps"
        lines.append(f"{name:<50}{count:>6}{worst_view * 1e3:>8.1f}{worst_signoff * 1e3:>10.1f}"
                     f"{median * 1e3:>+8.1f}{spread:>18}  {largest[1]}")
        table += [f"{check}\t{port}\t{ours * 1e3:.1f}\t{theirs * 1e3:.1f}\t{difference * 1e3:+.1f}"
                  for difference, port, ours, theirs in differences]

    for clock in sorted(timing["slow"]["sinks"]):
        pieces = []
        for corner in SIGNOFF_CORNER:
            arcs = views[corner]["arcs"]
            early = arcs.get((clock, clock, "min_clock_tree_path"))
            late = arcs.get((clock, clock, "max_clock_tree_path"))
            need(early and late, f"{files[corner].name} has no clock tree paths at {clock}")
            sinks = timing[corner]["sinks"].get(clock)
            need(sinks, f"sign-off's {SIGNOFF_CORNER[corner]} timing has no registers on {clock}")
            pieces.append(f"{corner} {early['cell_rise'][1][0] * 1e3:.1f} to {late['cell_rise'][1][0] * 1e3:.1f} "
                          f"against {SIGNOFF_CORNER[corner]} {min(sinks) * 1e3:.1f} to {max(sinks) * 1e3:.1f} "
                          f"(mean {sum(sinks) / len(sinks) * 1e3:.1f}, {len(sinks)} registers)")
        lines.append(f"rising clock insertion of {clock}, view against sign-off's registers, ps: " + ", ".join(pieces))
    return lines, views, table


def main():
    parser = argparse.ArgumentParser(description="Load each hand-off view in the tool that reads it, "
                                                 "and compare the timing views' port arcs with sign-off's")
    parser.add_argument("--views", default=str(ROOT / "build/handoff"))
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff/lancetfish_ppp"))
    parser.add_argument("--only", help="comma-separated checks out of " + ",".join(CHECKS))
    parser.add_argument("--work", help="folder for the sessions' scripts and logs (default: a temporary one)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    began = time.monotonic()
    checks = CHECKS if not args.only else tuple(args.only.split(","))
    unknown = set(checks) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks {sorted(unknown)}")
    work = Path(args.work or tempfile.mkdtemp(prefix="check_views_")).resolve()
    work.mkdir(parents=True, exist_ok=True)
    views = Path(args.views).resolve()
    signoff = Path(args.signoff).resolve()
    failures = []
    try:
        files = view_files(views)
        log(f"views {views}\nsign-off {signoff}\nsessions and logs {work}")
        if "timing" in checks:
            log(same_layout(files, signoff))
    except (ViewError, OSError, ValueError) as error:
        log(f"VIEWS FAIL {error}")
        return 1

    tasks = {}
    if "lef" in checks:
        tasks["lef"] = lambda: check_lef(files, work, args.timeout)
    if "liberty" in checks:
        for corner in SIGNOFF_CORNER:
            tasks[f"liberty {corner}"] = lambda corner=corner: check_liberty(corner, files, work, args.timeout)
    if "netlist" in checks:
        tasks["netlist"] = lambda: check_netlist(files, work, args.timeout)
    if "gds" in checks:
        tasks["gds"] = lambda: check_gds(files, work, args.timeout)
    if "power" in checks:
        tasks["power"] = lambda: check_power(files)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {name: pool.submit(task) for name, task in tasks.items()}
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except (ViewError, OSError, ValueError) as error:
                failures.append(str(error))
                log(f"FAIL  {error}")

    if "lef" in results:
        lef = results["lef"]
        log(f"pass  LEF {files['lef'].name}: {TOP} {lef['width']:.3f} x {lef['height']:.3f} um, "
            f"{len(lef['signal'])} signal pins and {len(lef['supply'])} supply pins")
    for corner in SIGNOFF_CORNER:
        if f"liberty {corner}" in results:
            log(f"pass  Liberty {files[corner].name}: {TOP} with {results['liberty ' + corner]} ports and buses")
    if "netlist" in results:
        netlist = results["netlist"]
        log(f"pass  netlist {files['netlist'].name} linked: {netlist['cells']} cells, {len(netlist['ports'])} ports")
        for corner, count in netlist["unconnected"].items():
            log(f"pass  SPEF {files['spef_' + corner].name} read on it: every driver of a net annotated "
                f"({count} drivers of no net, the clock tree's dummy loads, have none)")
    if "gds" in results:
        gds = results["gds"]
        log(f"pass  GDS {files['gds'].name}: {TOP} among {gds['tops']} top cells, "
            f"{gds['width']:.3f} x {gds['height']:.3f} um, {gds['cells']} cells")
        if "lef" in results and (abs(gds["width"] - results["lef"]["width"]) > 0.001
                                 or abs(gds["height"] - results["lef"]["height"]) > 0.001):
            failures.append(f"the GDS top cell is {gds['width']:.3f} x {gds['height']:.3f} um, the LEF macro "
                            f"{results['lef']['width']:.3f} x {results['lef']['height']:.3f} um")

    if "power" in results:
        totals = results["power"]
        log("pass  power reports: standard cells " + ", ".join(f"{load} {totals[load]:.3f} mW" for load in POWER_LOADS)
            + f"; idle {100 * totals['idle'] / totals['workload']:.1f}% and inner zone "
            f"{100 * totals['inner'] / totals['workload']:.1f}% of full load")

    if "timing" in checks:
        try:
            lines, arcs, table = compare(files, signoff)
            for line in lines:
                log(line)
            (work / "ports.tsv").write_text("\n".join(table) + "\n")
            # Sign-off lists the worst path of each endpoint, so an input that fans out widely can be
            # missing from the endpoints where its own worst path ends.
            log("Sign-off's figure at a port is derived from its slack, the port delay and its reference "
                "register's clock arrival, and keeps its uncertainty. At an input it comes from the endpoints "
                f"whose worst path starts there, so it is a bound for inputs that fan out widely. "
                f"Each port: {work / 'ports.tsv'}")
            # The LEF tells the supply pins apart, so the ports are compared only with its check.
            if "lef" not in results:
                log("note: ports not compared, since the LEF check did not run")
            else:
                pins = arcs["slow"]["pins"]
                supply = results["lef"]["supply"] & pins
                if supply:
                    log(f"note: the timing views carry the supply pins {' '.join(sorted(supply))} as signal "
                        "inputs, which the LEF has as supply pins")
                signal = pins - supply
                compared = [("LEF", results["lef"]["signal"])]
                if "netlist" in results:
                    compared.append(("netlist", results["netlist"]["ports"]))
                differ = [f"the {name}'s signal ports differ from the timing views': only in the {name} "
                          f"{sorted(ports - signal)[:5]}, only in the timing views {sorted(signal - ports)[:5]}"
                          for name, ports in compared if ports != signal]
                failures += differ
                if not differ:
                    log(f"pass  ports: the timing views' {len(signal)} signal ports match the "
                        + " and the ".join(name for name, _ in compared))
        except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"timing: {error}")
            log(f"FAIL  timing: {error}")

    log(f"run time {time.monotonic() - began:.0f} s")
    for failure in failures:
        log(f"VIEWS FAIL {failure}")
    if failures:
        return 1
    log("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
