import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

MODES = ("func", "shift")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
CHECKS = {"max": "setup", "min": "hold"}
SCALE = {"ps": 1.0, "ns": 1000.0}

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)*(?:[v^]\s+)?(\S.*?)\s*$")
NODE = re.compile(r"^(\S+) \(([^()\s]+)\)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
DESCRIPTION = re.compile(r"^\s+\((.*)\)\s*$")
COLUMNS = re.compile(r"^\s*((Fanout|Cap|Slew|Delay|Time|Incr|Path)\s+)+Description\s*$")
RULE = re.compile(r"^\s*-{10,}\s*$")
UNCONSTRAINED = re.compile(r"^\s*\(Path is unconstrained\)\s*$")

# Every label OpenSTA puts in the description column of a path, apart from pins, ports and nets
LABELS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock network delay( \((ideal|propagated)\))?|clock source latency"
    r"|clock uncertainty|clock reconvergence pessimism|(input|output) external delay|max_delay|min_delay"
    r"|library [a-z ]+ time|clock gating (setup|hold)( time)?|data check (setup|hold)( time)?"
    r"|time borrowed from endpoint|time given to startpoint|internal clock latency"
    r"|data (arrival|required) time)$")


class TriageError(Exception):
    pass


@dataclass
class Ending:
    check: str
    mode: str
    corner: str
    clocks: str
    start_unit: str
    end_unit: str
    endpoint: str
    slack_ps: float
    path_group: str


@dataclass
class Source:
    path: Path
    mode: str
    corner: str
    unit: str


def unit_of(name, description, depth):
    if "port" in (description or ""):
        return "(port)"
    hierarchy = name.split(".")[:-1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(hierarchy[:depth])) if hierarchy else "(top)"


def clock_of(description):
    found = re.search(r"clocked by (\S+?)\)?$", description or "")
    return found.group(1) if found else "unclocked"


def label_source(argument, mode, corner, unit):
    text, _, label = argument.partition("=")
    path = Path(text)
    parts = path.parts
    # Sign-off's timing check writes MODE/CORNER/setup.rpt and hold.rpt, with times in ns.
    if len(parts) >= 3 and parts[-3] in MODES and parts[-2] in SIGNOFF_CORNERS:
        mode, corner, unit = parts[-3], parts[-2], "ns"
    if label:
        fields = label.split(",")
        if len(fields) > 3 or not all(fields):
            raise TriageError(f"label '{label}' of {text}: give MODE, MODE,CORNER or MODE,CORNER,UNIT")
        mode, corner, unit = fields + [corner, unit][len(fields) - 1:]
    if unit not in SCALE:
        raise TriageError(f"{text}: unit '{unit}' is neither ps nor ns")
    return Source(path, mode, corner, unit)


def read_report(source, depth):
    if not source.path.is_file():
        raise TriageError(f"{source.path}: no such report")
    lines = source.path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise TriageError(f"{source.path}: empty report")

    paths = []
    unconstrained = 0
    path = None
    for number, line in enumerate(lines, 1):
        where = f"{source.path}:{number}"
        point = POINT.match(line)

        # OUTSIDE A PATH
        if path is None:
            if point and point.group(1) == "Startpoint":
                path = dict(start=point.group(2), start_text=point.group(3), line=number, body=False)
            elif point:
                raise TriageError(f"{where}: endpoint without a startpoint")
            continue

        # HEADER
        if not path["body"]:
            pending = "end_text" if "end" in path else "start_text"
            if point and point.group(1) == "Endpoint" and "end" not in path:
                path.update(end=point.group(2), end_text=point.group(3))
            elif point:
                raise TriageError(f"{where}: path from line {path['line']} has no slack line")
            elif DESCRIPTION.match(line) and path[pending] is None:
                path[pending] = DESCRIPTION.match(line).group(1)
            elif line.startswith("Path Type: ") and line.split()[-1] in CHECKS:
                path["check"] = CHECKS[line.split()[-1]]
            elif line.startswith("Corner: ") or line.startswith("Path Group: "):
                path[line.split(":")[0]] = line.split(":", 1)[1].strip()
            elif COLUMNS.match(line):
                path["body"] = True
            elif line.strip() and not RULE.match(line):
                raise TriageError(f"{where}: unparsed line in a path header: '{line.strip()}'")
            continue

        # PATH BODY
        if point:
            raise TriageError(f"{where}: path from line {path['line']} has no slack line")
        slack = SLACK.match(line)
        if slack:
            paths.append(finish(path, float(slack.group(1)) * SCALE[source.unit], source, depth, where))
            path = None
            continue
        if UNCONSTRAINED.match(line):
            unconstrained += 1
            path = None
            continue
        if not line.strip() or RULE.match(line):
            continue
        label = ROW.match(line).group(1)
        node = NODE.match(label)
        if label == "data arrival time":
            path.setdefault("pin", path.get("last"))
        elif node and node.group(2) != "net":
            path["last"] = node.group(1)
        elif not node and not LABELS.match(label):
            raise TriageError(f"{where}: unparsed line in a path: '{line.strip()}'")

    if path is not None:
        raise TriageError(f"{source.path}: path from line {path['line']} has no slack line")
    if not paths:
        raise TriageError(f"{source.path}: no timing path with a slack found")
    return paths, unconstrained


def finish(path, slack_ps, source, depth, where):
    for key, what in (("end", "endpoint"), ("check", "path type"), ("pin", "arrival pin")):
        if path.get(key) is None:
            raise TriageError(f"{where}: path from line {path['line']} has no {what}")
    corner = source.corner
    if path.get("Corner") and corner and path["Corner"] != corner:
        raise TriageError(f"{where}: report names corner {path['Corner']}, label says {corner}")
    corner = corner or path.get("Corner")
    if not source.mode or not corner:
        raise TriageError(f"{source.path}: report names no {'mode' if not source.mode else 'corner'}; "
                          "label it as FILE=MODE,CORNER")
    start_clock, end_clock = clock_of(path["start_text"]), clock_of(path["end_text"])
    clocks = start_clock if start_clock == end_clock else f"{start_clock} to {end_clock}"
    return Ending(path["check"], source.mode, corner, clocks, unit_of(path["start"], path["start_text"], depth),
                  unit_of(path["end"], path["end_text"], depth), path["pin"], slack_ps, path.get("Path Group"))


# An endpoint reported in two path groups (a max delay and its capture clock's) counts once, with its
# worst slack.
def group(paths, near_ps):
    views = list(dict.fromkeys((path.mode, path.corner) for path in paths))
    worst = {}
    for path in paths:
        key = (path.check, path.mode, path.corner, path.endpoint)
        if path.slack_ps < near_ps and (key not in worst or path.slack_ps < worst[key].slack_ps):
            worst[key] = path
    groups = {}
    for path in worst.values():
        groups.setdefault((path.check, path.mode, path.corner, path.clocks, path.start_unit, path.end_unit),
                          []).append(path)
    rows = []
    for key, members in groups.items():
        members.sort(key=lambda path: path.slack_ps)
        failing = sum(path.slack_ps < 0 for path in members)
        rows.append([*key, str(len(members)), str(failing), f"{members[0].slack_ps:+.1f}",
                     f"``{members[0].endpoint}``"])
    rows.sort(key=lambda row: (row[0] != "setup", views.index(tuple(row[1:3])), float(row[8])))
    return rows


HEADINGS = ["Check", "Mode", "Corner", "Clocks", "Start unit", "End unit", "Endpoints", "Failing",
            "Worst slack (ps)", "Worst endpoint"]


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [HEADINGS] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines


def simple_table(rows):
    widths = [max(len(row[column]) for row in [HEADINGS] + rows) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, "  ".join(h.ljust(w) for h, w in zip(HEADINGS, widths)).rstrip(), rule, *text, rule]


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Group failing and near-critical endpoints of OpenSTA "
                                                 "path reports by check, mode, corner, clocks and unit.")
    parser.add_argument("reports", nargs="+", metavar="FILE[=MODE,CORNER[,UNIT]]")
    parser.add_argument("--near", type=float, default=20.0, help="near-critical below this slack, ps")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--mode", help="mode of reports that carry no label")
    parser.add_argument("--corner", help="corner of reports that carry no label or Corner line")
    parser.add_argument("--unit", choices=SCALE, default="ps", help="time unit of unlabelled reports")
    parser.add_argument("--format", choices=("list-table", "simple"), default="list-table")
    options = parser.parse_args(arguments)
    if options.depth < 1:
        parser.error("--depth must be at least 1")

    try:
        paths = []
        units = set()
        short = []
        for argument in options.reports:
            source = label_source(argument, options.mode, options.corner, options.unit)
            found, unconstrained = read_report(source, options.depth)
            paths += found
            units.add(source.unit)
            corners = " ".join(sorted({path.corner for path in found}))
            print(f"read {source.path}: {len(found)} paths, {source.mode} {corners}, in {source.unit}, "
                  f"worst {min(path.slack_ps for path in found):+.1f} ps, {unconstrained} unconstrained "
                  "paths left out", file=sys.stderr)

            # A report lists a set number of paths a group, so a group whose every path is near-critical
            # may have more beyond its end.
            tops = {}
            for path in found:
                key = (path.mode, path.corner, path.check, path.path_group)
                tops[key] = max(tops.get(key, path.slack_ps), path.slack_ps)
            short += [" ".join(map(str, key)) for key, top in tops.items() if top < options.near]
    except (TriageError, OSError, UnicodeDecodeError) as error:
        print(f"timing_triage: {error}", file=sys.stderr)
        return 1

    rows = group(paths, options.near)
    if rows:
        print("\n".join(list_table(rows) if options.format == "list-table" else simple_table(rows)))
    else:
        print(f"No endpoint under {options.near:+.1f} ps.")
    scaled = " (reports in ns scaled by 1000)" if "ns" in units else ""
    print(f"\nSlack in ps{scaled}. Endpoints under {options.near:+.1f} ps from {len(paths)} reported paths "
          f"in {len(options.reports)} report files, each endpoint once per check, mode and corner.")
    if short:
        print(f"Every reported path is under {options.near:+.1f} ps in these path groups, so their reports may "
              f"leave out more: {', '.join(short)}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
