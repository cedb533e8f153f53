import math
import re
import sys
from pathlib import Path

from openroad import Design, Tech

UTILIZATION = 0.48
ASPECT = 2.0            # width over height
MARGIN = 2.16           # die edge to core edge, a whole number of rows and sites
ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048        # the SRAM pins sit on every other M4 track when the origin is on this pitch
SRAM_MASTER = "fakeregfile_64x64"
CHANNEL = 12.0          # between an SRAM's pin edge and the SRAM west of it
PIN_CHANNEL = 10.0      # soft placement blockage in front of each pin edge
HALO = 2.0              # rows are cut this far around each SRAM (MACRO_ROWS_HALO_X/Y)


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def main():
    netlist, out_dir = sys.argv[1], Path(sys.argv[2])
    tech = Tech()
    design = Design(tech)
    design.readDb(netlist)
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()

    def area(master):
        return master.getWidth() * master.getHeight() / dbu**2

    # AREA
    cell_area = macro_area = scan_area = 0.0
    flops = 0
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master)
            srams += [inst] if master.getName() == SRAM_MASTER else []
            continue
        cell_area += area(master)
        flop = re.match(r"DFFHQN(x\d+)_(ASAP7_75t_\w+)$", master.getName())
        if flop:
            scan_flop = db.findMaster(f"SDFH{flop[1]}_{flop[2]}")
            scan_area += area(scan_flop) - area(master)
            flops += 1
    if len(srams) != 4:
        sys.exit(f"floorplan: expected four {SRAM_MASTER}, found {len(srams)}")
    sram = srams[0].getMaster()
    sram_width, sram_height = sram.getWidth() / dbu, sram.getHeight() / dbu

    # CORE
    # The scan flops replace the plain ones after the floorplan, so their area is counted here.
    needed = (cell_area + scan_area + macro_area) / UTILIZATION
    height = round(math.sqrt(needed / ASPECT) / (2 * ROW)) * 2 * ROW
    width = round(needed / height / SITE) * SITE
    east_column = PIN_CHANNEL + 2 * sram_width + CHANNEL
    short = height < 2 * sram_height + 14 or width / 4 < east_column
    if short:
        height = math.ceil((2 * sram_height + 14) / (2 * ROW)) * 2 * ROW
        width = max(width, math.ceil(max(ASPECT * height, 4 * east_column) / SITE) * SITE)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die = (0.0, 0.0, core[2] + MARGIN, core[3] + MARGIN)
    utilization = (cell_area + scan_area + macro_area) / (width * height)

    # SRAM SLOTS
    # Pins are on the west edge in R0, which faces the logic. The outer column stands at the east
    # core edge, the inner one a channel further west; one of each is flush north and south.
    outer_x = snap_down(core[2] - sram_width, SITE, core[0])
    inner_x = snap_down(outer_x - CHANNEL - sram_width, SITE, core[0])
    south_y = snap_down(core[1], M4_PITCH)
    if south_y < core[1]:
        south_y += M4_PITCH
    north_y = snap_down(core[3] - sram_height, M4_PITCH)
    slots = [(inner_x, north_y), (outer_x, north_y), (inner_x, south_y), (outer_x, south_y)]

    # PIN REGIONS
    # out_ stays between the SRAMs, whose M4 obstruction covers the east edge above and below.
    east_low = core[1] + sram_height + HALO + 1
    east_high = core[3] - sram_height - HALO - 1
    south_end = inner_x - PIN_CHANNEL - HALO

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
        f"export MACRO_PLACEMENT_TCL = {out_dir.resolve()}/srams.tcl\n"
        f"export IO_CONSTRAINTS = {out_dir.resolve()}/pins.tcl\n")

    slot_lines = "\n".join(f"  {{{x:.3f} {y:.3f}}}" for x, y in slots)
    (out_dir / "srams.tcl").write_text(f"""set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS
# Slots: north inner, north outer, south inner, south outer
set slots {{
{slot_lines}
}}
set srams {{}}
foreach inst [$block getInsts] {{
  if {{ [[$inst getMaster] getName] eq "{SRAM_MASTER}" }} {{
    dict set srams [$inst getName] $inst
  }}
}}
if {{ [dict size $srams] != [llength $slots] }} {{
  error "found [dict size $srams] {SRAM_MASTER}, expected [llength $slots]"
}}

foreach name [lsort [dict keys $srams]] slot $slots {{
  set sram [dict get $srams $name]
  lassign $slot x y
  $sram setOrient R0
  $sram setLocation [expr {{round($x * $dbu)}}] [expr {{round($y * $dbu)}}]
  $sram setPlacementStatus FIRM

  # PIN CHANNEL
  # A soft blockage keeps global placement off the pin edge but lets repair buffers in.
  set box [$sram getBBox]
  set channel [odb::dbBlockage_create $block [expr {{[$box xMin] - round({PIN_CHANNEL} * $dbu)}}] [$box yMin] \\
    [$box xMin] [$box yMax]]
  $channel setSoft
  puts "$name: [format %.3f $x] [format %.3f $y] R0"
}}
""")

    (out_dir / "pins.tcl").write_text(f"""proc ports_like {{patterns}} {{
  set names {{}}
  foreach bterm [[ord::get_db_block] getBTerms] {{
    foreach pattern $patterns {{
      if {{ [string match $pattern [$bterm getName]] }} {{
        lappend names [$bterm getName]
        break
      }}
    }}
  }}
  if {{ ![llength $names] }} {{
    error "no port matches $patterns"
  }}
  return $names
}}

# WEST EDGE
set_io_pin_constraint -pin_names [ports_like {{det_* clk_core}}] -region left:{core[1] + 2:.3f}-{core[3] - 2:.3f}

# EAST EDGE
set_io_pin_constraint -pin_names [ports_like {{out_*}}] -region right:{east_low:.3f}-{east_high:.3f}

# SOUTH EDGE
set_io_pin_constraint -pin_names [ports_like {{ring_* scan_* clk_ring rst_*}}] \\
  -region bottom:{core[0] + 2:.3f}-{south_end:.3f}
""")

    print(f"cells {cell_area:.1f} um2, scan swap +{scan_area:.1f} um2 ({flops} flops), "
          f"SRAMs {macro_area:.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%"
          + (" (raised to fit the SRAM column)" if short else ""))
    print(f"die {die[2]:.3f} x {die[3]:.3f} um")


if __name__ == "__main__":
    main()
