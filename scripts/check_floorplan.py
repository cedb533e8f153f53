import fnmatch
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
PLACED = ROOT / "build/flow/results/asap7/lancetfish_ppp/base/3_place.odb"
SRAM_MASTER = "fakeregfile_64x64"
UTILIZATION = (45.0, 51.0)     # percent, at the floorplan
SLVT_SHARE = 25.0              # percent of the cells at most
CHANNEL = 10.0                 # um in front of each pin edge
HALO = 1.9                     # um of cut rows around each SRAM, with a little slack
FLUSH = 0.1                    # um
CORE_CHAINS = 8
CHAIN_SPREAD = 4               # longest minus shortest clk_core chain, in flops
# The outline fixed at RTL freeze (48% starting utilization, 2:1), in um
FROZEN_DIE = (0.0, 0.0, 182.142, 93.420)
FROZEN_CORE = (2.160, 2.160, 179.982, 91.260)
SIDES = {"west": ["det_*", "clk_core"], "east": ["out_*"],
         "south": ["ring_*", "scan_*", "clk_ring", "rst_*"]}

failures = []


def check(ok, what, detail=""):
    print(f"{'pass' if ok else 'FAIL'}  {what}" + (f": {detail}" if detail else ""))
    if not ok:
        failures.append(what)


def plain(name):
    return name.replace("\\", "")


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_logic(master):
    return master.isCore() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") \
        and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def main():
    placed = Path(sys.argv[1]) if len(sys.argv) > 1 else PLACED
    results = placed.parent
    for needed in (placed, results / "2_floorplan.odb", results / "scan_chains.txt", ROOT / "flow/config.mk"):
        if not needed.exists():
            sys.exit(f"check_floorplan: cannot run, {needed} is missing")

    tech = Tech()
    design = Design(tech)
    design.readDb(str(placed))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    core, die = um(block.getCoreArea()), um(block.getDieArea())
    core_width = core[2] - core[0]

    # OUTLINE
    for what, box, frozen in (("die", die, FROZEN_DIE), ("core", core, FROZEN_CORE)):
        check(all(abs(a - b) < 0.0005 for a, b in zip(box, frozen)), f"{what} outline as frozen",
              f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um at ({box[0]:.3f}, {box[1]:.3f}),"
              f" frozen {frozen[2] - frozen[0]:.3f} x {frozen[3] - frozen[1]:.3f} um")

    # SETTINGS
    config = (ROOT / "flow/config.mk").read_text()
    layer = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", config, re.M)
    check(layer is not None and layer[1] == "M7", "signals end on M7",
          f"MAX_ROUTING_LAYER = {layer[1] if layer else 'unset'}")

    # UTILIZATION
    floorplan_db = odb.dbDatabase.create()
    odb.read_db(floorplan_db, str(results / "2_floorplan.odb"))
    floorplan = floorplan_db.getChip().getBlock()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
               if inst.getMaster().isBlock() or is_logic(inst.getMaster()))
    area = floorplan.getCoreArea()
    utilization = 100.0 * used / (area.dx() * area.dy())
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1], "utilization at the floorplan",
          f"{utilization:.1f}% of the core (cells and SRAMs), planned 48%")

    cells = [inst for inst in block.getInsts() if is_logic(inst.getMaster())]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    check(100.0 * slvt <= SLVT_SHARE * len(cells), "SLVT share",
          f"{slvt} of {len(cells)} cells, {100.0 * slvt / max(1, len(cells)):.1f}%")

    # SRAMS
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER),
                   key=lambda inst: inst.getName())
    check(len(srams) == 4, f"four {SRAM_MASTER}", f"found {len(srams)}")
    rows = [um(row.getBBox()) for row in block.getRows()]
    blockages = [(um(blockage.getBBox()), blockage.isSoft()) for blockage in block.getBlockages()]
    north = south = 0
    for sram in srams:
        name = plain(sram.getName())
        box = um(sram.getBBox())
        check(sram.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed", sram.getPlacementStatus())
        check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
              f"{name} inside the core", f"{box}")
        check(box[0] >= core[0] + 0.75 * core_width, f"{name} in the east quarter",
              f"west edge at {box[0]:.2f} um, quarter starts at {core[0] + 0.75 * core_width:.2f} um")
        north += abs(box[3] - core[3]) <= FLUSH
        south += abs(box[1] - core[1]) <= FLUSH

        pins = [um(iterm.getBBox()) for iterm in sram.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        west_pins = all(pin[2] <= box[0] + 0.1 for pin in pins)
        check(bool(pins) and west_pins, f"{name} pins face west", f"orientation {sram.getOrient()}")

        channel = (box[0] - CHANNEL, box[1], box[0], box[3])
        others = [plain(other.getName()) for other in srams if other is not sram
                  and boxes_overlap(um(other.getBBox()), channel)]
        check(channel[0] >= core[0] and not others, f"{name} has a {CHANNEL:g} um channel at its pins",
              ", ".join(others))
        covered = any(blocked[0] <= channel[0] + 0.01 and blocked[2] >= channel[2] - 0.01
                      and blocked[1] <= channel[1] + 0.01 and blocked[3] >= channel[3] - 0.01
                      for blocked, _ in blockages)
        check(covered, f"{name} keeps its pin channel clear of placement")
        keepout = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        crowding = [row for row in rows if boxes_overlap(row, keepout)]
        check(not crowding, f"{name} has a {HALO:g} um keep-out without rows", f"{len(crowding)} rows inside")
    check(north == 2 and south == 2, "two SRAMs flush north, two flush south", f"{north} north, {south} south")

    # PINS
    side_of = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {bpin_box.getTechLayer().getName() for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()}
            check(layers == {"M9"}, f"supply pin {name} on M9", ", ".join(sorted(layers)) or "no shapes")
            continue
        shapes = [um(bpin_box) for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()]
        if not shapes:
            side_of[name] = "unplaced"
            continue
        shape = shapes[0]
        side_of[name] = ("west" if shape[0] <= die[0] + 0.01 else "east" if shape[2] >= die[2] - 0.01
                         else "south" if shape[1] <= die[1] + 0.01 else "north")
    for side, patterns in SIDES.items():
        ports = [name for name in side_of if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [f"{name} ({side_of[name]})" for name in ports if side_of[name] != side]
        check(ports and not wrong, f"{', '.join(patterns)} on the {side} edge", ", ".join(wrong[:6]))

    # SUPPLIES AND LEGALITY
    unpowered = [plain(inst.getName()) for inst in block.getInsts()
                 for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")
                 and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
    check(not unpowered, "every supply pin is connected", ", ".join(unpowered[:6]))
    for net in ("VDD", "VSS"):
        try:
            design.evalTclString(f"set_layer_rc -layer M8 -resistance 8.4e-3; set_layer_rc -layer M9 -resistance 8.9e-3;"
                                 f" check_power_grid -net {net}")
            check(True, f"{net} grid reaches every cell")
        except Exception as error:
            check(False, f"{net} grid reaches every cell", str(error).splitlines()[0])
    try:
        violations = int(design.evalTclString("check_placement -verbose") or 0)
        check(violations == 0, "placement is legal", f"{violations} violations")
    except Exception as error:
        check(False, "placement is legal", str(error).splitlines()[0])

    check_chains(block, results / "scan_chains.txt")

    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failed: {'; '.join(failures)}")
    print("check_floorplan: all passed")


# SCAN CHAINS
def clock_root(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = source.getNet() if source else None
    return None


def scan_sinks(net):
    """SI pins and scan outputs behind a net, through buffers and inverters."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        found += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SI":
                found.append(inst)
            elif pin == "A" and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y")
                if output and output.getNet():
                    pending.append(output.getNet())
    return found


def check_chains(block, listing):
    chains, current = [], None
    for line in listing.read_text().split("\n"):
        header = re.match(r"chain (\d+) (\S+) (\d+)$", line)
        if header:
            current = [int(header[1]), header[2], []]
            chains.append(current)
        elif line.strip():
            current[2].append(line.strip())
    check(len(chains) == CORE_CHAINS + 1, "nine scan chains", f"{len(chains)} listed")

    flops = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [plain(inst.getName()) for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain_flops, "every flop is a scan flop", ", ".join(plain_flops[:4]))
    seen = set()
    lengths = []
    for index, clock, names in chains:
        wanted = "clk_ring" if index == CORE_CHAINS else "clk_core"
        lengths += [len(names)] if wanted == "clk_core" else []
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        traced, broken = [], ""
        while net is not None:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                broken = f"after {traced[-1] if traced else f'scan_in[{index}]'}: {len(sinks)} scan sinks"
                break
            if isinstance(sinks[0], str):
                broken = "" if sinks[0] == f"scan_out[{index}]" else f"ends at {sinks[0]}"
                break
            flop = sinks[0]
            traced.append(plain(flop.getName()))
            if len(traced) > len(flops):
                broken = "loops"
                break
            output = flop.findITerm("QN")
            net = output.getNet() if output else None
        else:
            broken = "open"
        check(not broken and traced == names, f"chain {index} stitched as listed",
              broken or f"traced {len(traced)} flops, listed {len(names)}")
        clocks = {clock_root(flops[name].findITerm("CLK").getNet()) for name in names if name in flops}
        check(clock == wanted and clocks == {wanted}, f"chain {index} on {wanted} alone", ", ".join(map(str, clocks)))
        last = names[-1] if names else ""
        check(not re.search(r"sync[^.]*\.stage\[0\]", last), f"chain {index} ends past any synchronizer's first stage",
              last)
        seen.update(names)
    missing = sorted(set(flops) - seen)
    check(not missing, "every scan flop is on a chain", ", ".join(missing[:4]))
    spread = max(lengths) - min(lengths) if lengths else 0
    check(lengths and spread <= CHAIN_SPREAD, "clk_core chains balanced",
          f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")


if __name__ == "__main__":
    main()
