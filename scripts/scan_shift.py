import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from gate_sim import FINAL_NETLIST, RESULTS, ROOT, Netlist, Report, Stop, compile_bench, need_file, simulate

BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
SCAN_PORTS = 9
MARGIN = 64                    # shifts beyond the longest chain
RUN_MAX = 12                   # longest run of equal bits in a pattern


@dataclass
class Chain:
    index: int
    clock: str
    count: int
    flops: list = field(default_factory=list)


def read_chains(path):
    chains = []
    for number, line in enumerate(need_file(path, "chain listing").read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain" and len(fields) == 4 and fields[1].isdigit() and fields[3].isdigit():
            chains.append(Chain(int(fields[1]), fields[2], int(fields[3])))
        elif len(fields) == 1 and chains:
            chains[-1].flops.append(fields[0])
        else:
            raise Stop(f"{path}:{number}: unparsed line '{line.strip()}'")
    return chains


def check_listing(report, chains, netlist):
    indexes = [chain.index for chain in chains]
    report.check(indexes == list(range(SCAN_PORTS)), "chain listing",
                 f"{len(chains)} chains, indexes {indexes}, lengths {[chain.count for chain in chains]}")
    bad = [chain.index for chain in chains if chain.count != len(chain.flops) or chain.count == 0]
    report.check(not bad, "chain counts", "every header matches its flop list" if not bad
                 else f"chains {bad} list a different number of flops than their header")

    scan_flops = {name for name, master in netlist.cells.items() if master.startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain.flops]
    unknown = [flop for flop in listed if flop not in scan_flops]
    twice = len(listed) - len(set(listed))
    unlisted = scan_flops - set(listed)
    report.check(not unknown and not twice and not unlisted, "chain listing against netlist",
                 f"{len(scan_flops)} scan flops, {len(unknown)} listed but not in the netlist, "
                 f"{twice} listed twice, {len(unlisted)} not on a chain")


def check_stitching(report, chain, netlist):
    expected = ("port", f"scan_in[{chain.index}]", None)
    problems = []
    for position, flop in enumerate(chain.flops):
        net = netlist.pins.get(flop, {}).get("SI")
        found = netlist.source(net) if net else None
        if found is None:
            problems.append(f"SI of flop {position} ({flop}) is open")
        elif found != expected:
            problems.append(f"SI of flop {position} ({flop}) comes from {found[1]}, not {expected[1]}")
        expected = ("cell", flop, "QN")
    found = netlist.source(f"scan_out[{chain.index}]")
    if found != expected:
        problems.append(f"scan_out[{chain.index}] comes from {found[1]}, not {expected[1]}")
    report.check(not problems, f"chain {chain.index} stitching",
                 f"{chain.count} flops in listed order on {chain.clock}" if not problems
                 else "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else ""))


# Runs of up to RUN_MAX equal bits keep the toggle rate, and with it the run time, low.
# Every edge between runs still fixes the latency to one shift.
def make_pattern(shifts, seed):
    draw = random.Random(seed)
    bits = []
    value = draw.randrange(2)
    while len(bits) < shifts:
        bits += [value] * draw.randint(1, RUN_MAX)
        value ^= 1
    return bits[:shifts]


def find_latency(sent, received, shifts):
    for latency in range(1, shifts - MARGIN + 1):
        for invert in (0, 1):
            if all(received[shift - 1] == f"{sent[shift - latency] ^ invert}" for shift in range(latency, shifts + 1)):
                return latency, invert
    return None


def check_shift(report, chain, sent, received, shifts):
    invert = chain.count % 2
    unknown = [shift for shift in range(chain.count, shifts + 1) if received[shift - 1] not in "01"]
    wrong = [shift for shift in range(chain.count, shifts + 1)
             if received[shift - 1] != f"{sent[shift - chain.count] ^ invert}"]
    polarity = "inverted" if invert else "not inverted"
    what = f"chain {chain.index} shift"
    if chain.count < 1:
        return report.check(False, what, "the chain is empty")
    if unknown:
        return report.check(False, what, f"X on scan_out[{chain.index}] from shift {unknown[0]} "
                                         f"on, in {len(unknown)} shifts")
    if wrong:
        found = find_latency(sent, received, shifts)
        seen = (f"the pattern returns after {found[0]} shifts, {'inverted' if found[1] else 'not inverted'}" if found
                else "the pattern is not found at any latency")
        return report.check(False, what, f"{len(wrong)} mismatches from shift {wrong[0]}, expected "
                                         f"{chain.count} shifts, {polarity}; {seen}")
    return report.check(True, what, f"{shifts - chain.count + 1} bits returned after {chain.count} shifts, {polarity}")


def run(args, report):
    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    scan_flops = sum(master.startswith("SDFH") for master in netlist.cells.values())
    report.check(True, "netlist", f"{netlist.path}, {len(netlist.cells)} instances, {scan_flops} scan flops")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    image = compile_bench(BENCH, netlist, work, "scan_shift_tb")

    # STRUCTURE
    check_listing(report, chains, netlist)
    ports = sum(port.startswith("scan_in[") for port in netlist.ports)
    if ports != SCAN_PORTS or len(chains) != SCAN_PORTS:
        raise Stop(f"{SCAN_PORTS} chains expected, the netlist has {ports} scan inputs "
                   f"and the listing {len(chains)} chains")
    for chain in chains:
        check_stitching(report, chain, netlist)

    # FLUSH
    longest = max(chain.count for chain in chains)
    shifts = longest + MARGIN + longest
    patterns = [make_pattern(shifts, f"chain {chain.index}") for chain in chains]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join(
        "".join(str(patterns[index][shift]) for index in reversed(range(SCAN_PORTS))) + "\n"
        for shift in range(shifts)))
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)

    simulate(image, [f"+pattern={pattern_file}", f"+trace={trace_file}", f"+shifts={shifts}"],
             work, args.timeout, "shifts done")
    lines = need_file(trace_file, "shift trace").read_text().split()
    if len(lines) != shifts or any(len(line) != SCAN_PORTS for line in lines):
        raise Stop(f"{trace_file} has {len(lines)} lines, expected {shifts} of {SCAN_PORTS} bits")

    for chain in chains:
        received = [line[SCAN_PORTS - 1 - chain.index] for line in lines]
        check_shift(report, chain, patterns[chain.index], received, shifts)


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST))
    parser.add_argument("--chains", default=str(RESULTS / "scan_chains.txt"))
    parser.add_argument("--work", default=str(ROOT / "build/gate_sim/scan_shift"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    report = Report("scan_shift")
    try:
        run(args, report)
    except Stop as error:
        report.check(False, "run", str(error))
    except Exception as error:
        report.check(False, "run", f"{type(error).__name__}: {error}")
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
