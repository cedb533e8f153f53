import argparse
import sys
from pathlib import Path

from gate_sim import FINAL_NETLIST, ROOT, Netlist, Report, Stop, compile_bench, need_file, simulate

BENCH = ROOT / "tests/xcheck/reset_xcheck_tb.sv"
CORE_RESET_CYCLES = 32         # minimum rst_core_n low, clk_core cycles
RING_RESET_CYCLES = 8          # minimum rst_ring_n low, clk_ring cycles
RUN_CYCLES = 40                # clk_ring cycles after both releases

# Trace columns after the domain, time and reset pin
FIELDS = {
    "core": ["out_valid", "out_start", "out_status", "out_bits", "out_samples", "out_residuals"],
    "ring": ["ring_out_valid", "ring_out_data"],
}
CONTROL = {"core": ["out_valid", "out_start", "out_status"], "ring": ["ring_out_valid", "ring_out_data"]}
QUALIFIED = ["out_bits", "out_samples", "out_residuals"]      # undefined until the first out_valid


def read_trace(path):
    samples = {"core": [], "ring": []}
    for number, line in enumerate(need_file(path, "reset trace").read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] not in FIELDS or len(fields) != 3 + len(FIELDS[fields[0]]):
            raise Stop(f"{path}:{number}: unparsed line '{line}'")
        domain = fields[0]
        sample = dict(zip(["time", "reset_n"] + FIELDS[domain], fields[1:]))
        sample["time"] = float(sample["time"])
        samples[domain].append(sample)
    return samples


def known(value):
    return set(value) <= {"0", "1"}


def check_trace(report, samples, args):
    core, ring = samples["core"], samples["ring"]
    if not core or not ring:
        raise Stop("the trace has no samples of one of the clocks")

    # START AND RELEASE
    report.check(not known(core[0]["out_valid"]) and not known(ring[0]["ring_out_valid"]), "start state",
                 f"out_valid {core[0]['out_valid']} and ring_out_valid {ring[0]['ring_out_valid']} "
                 "at the first edges, from uninitialised flops")
    after = {}
    for domain, cycles in (("core", args.core_reset_cycles), ("ring", args.ring_reset_cycles)):
        held = [sample for sample in samples[domain] if sample["reset_n"] != "1"]
        after[domain] = samples[domain][len(held):]
        report.check(len(held) == cycles and all(sample["reset_n"] == "1" for sample in after[domain]),
                     f"{domain} reset", f"low for {len(held)} clk_{domain} cycles, then high for "
                     f"{len(after[domain])} cycles")
    if len(after["ring"]) < args.run_cycles or not after["core"]:
        raise Stop(f"only {len(after['ring'])} clk_ring cycles after the releases, {args.run_cycles} expected")

    # CONTROL OUTPUTS
    for domain, ports in CONTROL.items():
        for port in ports:
            unknown = [sample for sample in after[domain] if not known(sample[port])]
            busy = [sample for sample in after[domain] if known(sample[port]) and "1" in sample[port]]
            if unknown:
                detail = (f"X in {len(unknown)} of {len(after[domain])} cycles after release, first at "
                          f"{unknown[0]['time']:.1f} ns ({unknown[0][port]})")
            elif busy:
                detail = (f"not 0 in {len(busy)} cycles after release with idle inputs, "
                          f"first at {busy[0]['time']:.1f} ns")
            else:
                detail = f"0 in all {len(after[domain])} clk_{domain} cycles after release"
            report.check(not unknown and not busy, port, detail)

    # QUALIFIED DATA
    valid = [sample for sample in after["core"] if sample["out_valid"] == "1"]
    unknown = [sample for sample in valid if not all(known(sample[port]) for port in QUALIFIED)]
    idle_x = sum(not all(known(sample[port]) for port in QUALIFIED)
                 for sample in after["core"] if sample["out_valid"] != "1")
    report.check(not unknown, ", ".join(QUALIFIED),
                 f"X in {len(unknown)} cycles with out_valid high; X in {idle_x} cycles with out_valid low, "
                 "which is allowed")


def run(args, report):
    netlist = Netlist(args.netlist)
    flops = sum(master.startswith("SDF") for master in netlist.cells.values())
    srams = sum(master == "fakeregfile_64x64" for master in netlist.cells.values())
    report.check(True, "netlist", f"{netlist.path}, {len(netlist.cells)} instances, {flops} flops, {srams} SRAMs")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)

    image = compile_bench(BENCH, netlist, work, "reset_xcheck_tb")
    simulate(image, [f"+trace={trace_file}", f"+core_cycles={args.core_reset_cycles}",
                     f"+ring_cycles={args.ring_reset_cycles}", f"+run_cycles={args.run_cycles}"],
             work, args.timeout, "reset_xcheck_tb: done")
    check_trace(report, read_trace(trace_file), args)


def main():
    parser = argparse.ArgumentParser(description="Reset a gate-level netlist from an all-X state and look for X "
                                                 "on its control outputs.")
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST))
    parser.add_argument("--core-reset-cycles", type=int, default=CORE_RESET_CYCLES)
    parser.add_argument("--ring-reset-cycles", type=int, default=RING_RESET_CYCLES)
    parser.add_argument("--run-cycles", type=int, default=RUN_CYCLES)
    parser.add_argument("--work", default=str(ROOT / "build/gate_sim/reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    report = Report("reset_xcheck")
    try:
        run(args, report)
    except Stop as error:
        report.check(False, "run", str(error))
    except Exception as error:
        report.check(False, "run", f"{type(error).__name__}: {error}")
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
