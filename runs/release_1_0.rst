Release 1.0
===========

The release run: one ``make signoff RECORD=--record`` at 8 threads, started
from an empty build folder in a clean clone of commit 66bac56, then
``signoff run signoff/lancetfish_ppp.toml --release`` on the same build, then
``make views`` at commit eb4a975, which changes only the view scripts, the
README and a test, so that its stage inputs are those of 66bac56: ``make views``
found every stage from synthesis to the ECO unchanged. The tag ``v1.0`` is on
the commit that adds this record and the documents' figures to eb4a975, with
no change to a script. The RTL, the outline and every flow script are those of the run
*Designed clock tree, fitted wire estimates and on-track via stacks*; the
release run differs from it in being one uninterrupted ``make signoff``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (wall clock)
     - Result
   * - synthesis to global route
     - 31 min
     - the same databases as the earlier run, byte for byte (floorplan,
       placement and global route compared by checksum)
   * - detailed route
     - 3 h 03 min
     - markers after each pass 19,675, 4,139, 3,492, 173, 20, 0, as in the
       earlier run; the routed database is byte for byte the earlier one
   * - ECO, final report, GDS
     - 5 min
     - ``6_eco.txt``: before, 11 slew misses, setup +41.4 ps, hold +11.0 ps;
       2 drivers swapped to SLVT; 9 slew misses (at most 2.45 ps over the
       fast corner's 320 ps with the flow's one-corner extraction) listed for
       sign-off's electrical check
   * - sign-off
     - 24 min
     - see below
   * - own checks
     - 29 min
     - see below

The final netlist is byte for byte the earlier run's; the GDS differs only in
its header's date, so the layout picture is the earlier run's
(``images/designed_clock_tree.png``) and is not stored twice.

Sign-off
--------

The sign-off run took 24 minutes (the longest check, mutants, 1,442 s).
Its groups, with the seconds left out::

    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lancetfish_ppp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(Size, structure, grid, macros, parasitics, coverage, exceptions,
constrained, sdc, rtl and goals passed too.) ``lock`` is not applicable in
the clone, which has no lock folder beside it. ``runs/signoff.csv`` came out
unchanged. Every one of the 95 figures in ``report.json`` equals the earlier
run's but the RTL simulation's time (13.0 s against 11.0 s): setup +41.4,
+198.3 and +285.6 ps at SS, TT and FF, hold +28.6, +17.7 and +11.0 ps,
``shift`` setup +245.5 ps at SS, clock slew 43.5 ps at TT, skew 35.3 ps,
port skew 16.2 ps, IR drop 0.77% (5.36 mV) on VDD and 0.61% on VSS, 54,246
cells at 53.2%, power 55.8 mW.

``signoff run signoff/lancetfish_ppp.toml --release`` on the same build,
beside the own checks, took 29 minutes and ended::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS lancetfish_ppp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

After the sign-off run the target ran the own checks on the same layout,
in 29 minutes, and exited 0:

- shift timing with ``scan_en`` free (``scripts/shift_timing.tcl``): every
  flop clocked and every endpoint constrained; hold into a scan input
  +29.3 ps at SS and +11.0 ps at FF;
- layout figures: utilization 53.2%, SLVT 16.8% of 54,246 cells, flops
  behind clock gates 98.4%; ``clk_core`` insertion 267.6 to 356.7 ps at SS
  and 163.3 to 218.7 ps at FF over 5,752 register clock pins (SRAMs
  included), ``clk_ring`` 186.3 to 197.8 ps and 108.0 to 116.3 ps;
- scan flush: nine chains, 8 of 718 flops and 1 of 81, each returned its
  pattern (chain 8 inverted);
- four-state reset on the final netlist: every control output known in
  every cycle after the releases;
- power: ``POWER PASS`` (figures below);
- the own checks' tests, each on a broken copy: 9 passed.

Power
-----

``scripts/power.py`` on the final layout at TT, with the activity of the
testbench's ``workload``, ``idle`` (``det_valid`` low, clocks running) and
``inner`` (``det_valid`` on 60% of beats) runs, 10,240 ``clk_core`` cycles
each. Standard cells in mW; the SRAMs are apart, and their figures are
estimates (typical-only view; the specification's figure is 2 mW each).

.. list-table::
   :header-rows: 1

   * - Load
     - Clock tree
     - Registers
     - Logic
     - Clock gates
     - Standard cells
     - Against full load
   * - ``workload``
     - 14.477
     - 9.697
     - 13.740
     - 0.542
     - 38.456
     - 100%
   * - ``idle``
     - 1.804
     - 0.093
     - 0.182
     - 0.098
     - 2.178
     - 5.7% (at most 15%)
   * - ``inner``
     - 9.425
     - 5.990
     - 8.392
     - 0.409
     - 24.217
     - 63.0% (at most 70%)

With the SRAMs at the specification's 2 mW each in every load, the ratios
would be 21.9% idle and 69.4% inner: the requirement's idle target is on
standard cells, and the SRAMs' real idle power is not known from their
view. Flops behind clock gates 98.4% (5,729 of 5,825), SLVT cells 16.8%
(9,105 of 54,246). Sign-off's own power figure for ``workload`` is
55.8 mW, 28.8 mW of it in the SRAMs' Liberty view.

Hand-off views
--------------

``make views`` at commit eb4a975 (8 threads, 11 minutes): every
stage reported its inputs unchanged, the abstract and the two timing views
were written, sign-off's SPEF of each corner and the constraints were
copied, the power reports were made again, and
``scripts/check_views.py`` ended ``VIEWS PASS`` (its tests: 8 passed).
Its lines::

    pass  LEF lancetfish_ppp.lef: lancetfish_ppp 182.142 x 93.420 um, 153 signal pins and 2 supply pins
    pass  Liberty lancetfish_ppp_slow.lib: lancetfish_ppp with 165 ports and buses
    pass  Liberty lancetfish_ppp_fast.lib: lancetfish_ppp with 165 ports and buses
    pass  netlist 6_final.v linked: 54250 cells, 153 ports
    pass  SPEF lancetfish_ppp_SS.spef read on it: every driver of a net annotated (415 drivers of no net, the clock tree's dummy loads, have none)
    (the same for TT and FF)
    pass  GDS 6_final.gds: lancetfish_ppp among 1 top cells, 182.142 x 93.420 um, 144 cells
    pass  power reports: standard cells workload 38.456 mW, idle 2.178 mW, inner 24.217 mW; idle 5.7% and inner zone 63.0% of full load
    pass  ports: the timing views' 153 signal ports match the LEF and the netlist

The Liberty views' port arcs against sign-off's timing at the same ports
(view minus sign-off, in ps; sign-off's figure is derived from its slack,
the port delay and the reference register's arrival)::

    arc                                        ports   view  sign-off  median   difference
    setup at det_ (slow, SS)                      38  194.9     246.5   -45.3  -51.5 to +218.1
    hold at det_ (fast, FF)                       38  111.9     159.0   -46.8  -48.0 to -45.7
    clock to output, latest, at out_ (SS)         74  446.4     488.6   -41.1  -43.1 to -39.9
    clock to output, earliest, at out_ (FF)       74  245.4     249.8    -4.2   -5.7 to -3.6

The +218.1 ps at ``det_valid`` setup is the comparison's bound for an input
that fans out widely: sign-off lists only each endpoint's worst path, so
its figure at ``det_valid`` comes from the endpoints whose worst path starts
there, which need not be those that bind the view's arc. Which endpoints
bind it was not read. Clock insertion (rising), view against
sign-off's 5,744 ``clk_core`` and 81 ``clk_ring`` registers: ``clk_core``
207.3 to 299.2 ps against 296.2 to 331.5 ps at SS and 136.5 to 193.3 ps
against 176.0 to 204.9 ps at FF; ``clk_ring`` 134.9 to 152.6 ps against
172.2 to 185.3 ps, and 85.5 to 97.6 ps against 100.3 to 109.1 ps; sign-off's
include the port driver (52.8 ps on ``clk_core`` at SS). ``ring_out``
clock-to-output at 10 fF is 290.5 to 316.3 ps in the slow view and 168.9 to
180.4 ps in the fast one; ``ring_in`` needs at most -23.2 ps of setup and
81.0 ps (slow) or 59.8 ps (fast) of hold. Every view was loaded by OpenROAD
(LEF, Liberty, netlist, SPEF) or KLayout (GDS), the tools of the top level's
flow; none was read by another vendor's tool.

The Liberty views are nominal. ``write_timing_model`` takes neither the 5%
early and late derates nor the clock uncertainty of the block's constraints,
and the views are written without the port driver; sign-off's figures at the
ports include all three. The differences above ("view" minus "sign-off") are
that. At ``det_valid``, hold at FF, a session on this layout with the fast
libraries and the FF SPEF gave 111.0 ps after the edge at the clock pin
without derates, uncertainty or driver, against the fast view's 110.9 ps;
with the derates the slack fell by 22.0 ps (58.2 to 36.2 ps), the
uncertainty is 8 ps, and the driver moved it by under 2 ps. The remaining
17 ps of the 48 ps are the comparison's own: it derives sign-off's figure
from the reference register's mean arrival (187.8 ps), while sign-off's
hold analysis launches from that register's early, derated arrival. The
session was a one-off script, not part of the flow. Writing the views from
the flow's extraction instead of sign-off's SPEF moved no arc by more than
0.3 ps.

The GDS holds no layout for ``fakeregfile_64x64``: the kit gives none, and
the flow's GDS merge allows the cell empty. The top-level owner must merge a
layout of that name, matching its LEF, before top-level DRC, LVS and
tape-out (integration notes, *GDS merge*).

Not done or not checked
-----------------------

- Flat timing of two instances inside the SoC was not run: there is no SoC
  netlist. The ring hop between the instances is given from the views'
  arcs only.
- The 9 slew pins that the flow's extraction puts over the fast corner's
  limit pass sign-off's electrical check.
- Hold buffers were not split into those for SS and for FF; two of them sit
  on ``det_start`` in the worst setup path at SS.
