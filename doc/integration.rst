Lancetfish-PPP integration notes
================================

The drive SoC carries two instances of ``lancetfish_ppp``, one for each
actuator's read channel. Each is a flat ASAP7 macro with its own clocks,
resets, detector input and LDPC output, and the two share one register ring.
These notes are for the SoC's top level. Ports, registers and the ring
protocol are in the *Lancetfish-PPP interface*, the function in the
*Lancetfish-PPP specification*.

``make views`` writes the hand-off views into ``build/handoff``, after
``make signoff`` on the same build:

- ``lancetfish_ppp.lef``, the abstract (pins and obstructions),
- ``lancetfish_ppp_slow.lib`` and ``lancetfish_ppp_fast.lib``, timing views at
  SS and FF under the ``func`` constraints,
- ``6_final.gds`` and ``6_final.v``, the layout and the final netlist,
- ``lancetfish_ppp_SS.spef``, ``lancetfish_ppp_TT.spef`` and
  ``lancetfish_ppp_FF.spef``, sign-off's extraction of the same layout for
  each corner, for flat timing,
- ``func.sdc``, ``shift.sdc`` and ``common.tcl``, the block's constraints,
- ``power/lancetfish_ppp_power_workload.txt``, ``..._idle.txt`` and
  ``..._inner.txt``, the power of the three loads.

``scripts/check_views.py`` loads each of them in the tool that reads it
(OpenROAD for the LEF, the Liberty, the netlist and the SPEF, KLayout for the
GDS) and compares the Liberty port arcs with sign-off's timing.

The constraints take ``at_mean_arrival`` from the sign-off command's
``sdc.tcl``. It counts each port budget from the mean clock arrival at the
block's registers, through a reference register chosen at each corner, and a
tool that reads the constraints without that command must supply the same
reference.

Figures from a layout come from the run *Release 1.2: balanced clock tree*, its
sign-off run and its hand-off views, and are collected under *Run figures* at the end. That
run is signed off.

Outline
-------

The outline is fixed with the RTL (*Lancetfish-PPP specification*, *RTL
freeze*).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 182.142 x 93.420 um (17,015.7 um2), origin at the lower-left corner
   * - Core
     - 177.822 x 89.100 um, from (2.160, 2.160) um
   * - Rows and sites
     - 346 rows of 0.270 um, 3,373 sites of 0.054 um across the die
   * - SRAMs
     - four ``fakeregfile_64x64`` of 8.36 x 28.00 um, R0, at (151.200,
       63.216), (171.612, 63.216), (151.200, 2.160) and (171.612, 2.160) um,
       pin edges facing west

Orientation and placement grid
------------------------------

The block was routed on the ASAP7 platform's tracks, whose pitches are the
kit's technology LEF's (M4 and M5 0.048 um, M9 0.080 um) and whose offsets
from the origin are 0.012 um on M4 and M5 and 0.116 um on M9. We assume the
SoC uses the same tracks from its own origin. The block's pins and straps lie
on three layers:

- west and east pins on M4 (horizontal), centred on y = 0.012 + 0.048 k um,
- south pins on M5 (vertical), centred on x = 0.012 + 0.048 k um,
- supply straps on M9 (vertical), 1.6 um wide, centred on x = 4.160 + 5.4 k um
  (VSS for even k), from y = 2.151 to 91.269 um, which is symmetric about
  the middle of the die.

A mirror about the X axis (MX, DEF ``FS``) keeps every x, so the M5 pins and
the M9 straps stay where they were. It maps y to 93.420 - y, and since
93.420 um is 1,946 M4 pitches plus 0.012 um, the mirrored M4 pins land
0.012 um off their tracks unless the origin moves by that much.

A mirror about the Y axis (MY, DEF ``FN``) maps x to 182.142 - x, and
182.142 um is 3,794 M5 pitches plus 0.030 um. Its M5 pins need an origin
at 0.042 um modulo 0.048 um, and its straps land 1.022 um off those of an R0
instance (the last strap, at 176.960 um, comes to 5.182 um). Since 10.8 um
is a whole number of M5 pitches, no origin puts both on the grid. MY would
also put the ``det_`` pins on the east edge. R180 has the same x problem.

The rule:

- Each instance is placed R0 (DEF ``N``) or MX (DEF ``FS``). MY and R180 are
  not allowed.
- R0: the origin's x is a multiple of 0.432 um and its y a multiple of
  2.160 um.
- MX: the origin's x is a multiple of 0.432 um and its y is 0.540 um above a
  multiple of 2.160 um.
- The two instances' x origins differ by a multiple of 10.8 um, so that both
  sets of straps fall on one SoC strap pattern.

0.432 um is the least common multiple of the M5 pitch and the site width,
and 2.160 um that of the M4 pitch and the row height. The placement location
is the lower-left corner of the placed outline in both orientations. In the
MX copy the west and east pins keep their edges in reverse order (``clk_core``
comes to y = 4.224 um), and the south pins face north. With the R0 instance
placed above the MX one, the ring, reset and scan pins of both face the
channel between them.

Supplies and IR drop
--------------------

VDD has 16 straps and VSS 17, all pins on M9 in the abstract. Every strap
must be connected, because sign-off computed the block's drop with each
strap held at the supply over its whole length.

The requirements allow 2% of static drop per rail. The block takes 1% from
the M9 straps down to the cells, and its measured drop and power are under
*Run figures*. The SoC grid takes the other 1% (7.0 mV of the 0.70 V supply
on each rail) from its supply to every strap of both instances, at that power
for each instance. The worst point in the block is at the outer north SRAM
(175.8, 77.1 um), so the straps over the east end carry the most current.

Routing over the block
----------------------

Signals inside the block use M1 to M7. The supply grid uses M1, M2 and M5 to
M9, and M8 and M9 carry nothing else. The abstract obstructs M1 to M9 over
the whole width from y = 0 to 91.811 um, so the top may route nothing over
the block on any metal below the Pad layer. Top-level signals that cross it
go around.

The obstruction stops 1.609 um short of the north edge (the south edge in
the MX copy), where the block has no metal. A top-level routing blockage
must cover that band too, because the block's extraction and timing assume
no foreign wire inside its outline.

Pins and port budgets
---------------------

Every signal pin is a 0.024 x 0.084 um shape at the die edge. The flow keeps
each side's pins within a fixed range (west y = 4.160 to 89.260 um, east
y = 33.160 to 60.260 um, south x = 4.160 to 139.200 um), but the placer
chooses each pin's place in it. The positions below (pin centres in the
block's R0 coordinates) are therefore the run's, and the LEF of the release
run is the one to place against.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Position (um)
     - Clock
     - Budget (max, min)
   * - ``clk_core``
     - west, M4
     - y = 89.196
     -
     - clock
   * - ``det_valid``, ``det_start``, ``det_bits``, ``det_samples``
     - west, M4
     - y = 23.436 to 34.860
     - ``clk_core``
     - input arrives 400 ps after the clock, 0 ps
   * - ``out_*``
     - east, M4
     - y = 38.988 to 56.364
     - ``clk_core``
     - output stable 500 ps before the clock, 0 ps
   * - ``clk_ring``
     - south, M5
     - x = 119.532
     -
     - clock
   * - ``ring_in_valid``, ``ring_in_data``
     - south, M5
     - x = 117.228 to 131.724
     - ``clk_ring``
     - input 4.5 ns of 10 ns, 0 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - south, M5
     - x = 124.812 to 130.860
     - ``clk_ring``
     - output 4.5 ns of 10 ns, 0 ns
   * - ``rst_ring_n``, ``rst_core_n``
     - south, M5
     - x = 138.636, 138.732
     - none
     - 1.0 ns to their synchronizers (``set_max_delay``), no edge
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, M5
     - x = 4.236 to 139.116
     - ``clk_core`` at 10 ns
     - 4.5 ns each way, in ``shift``
   * - ``scan_in[8]``, ``scan_out[8]``
     - south, M5
     - x = 94.380, 132.588
     - ``clk_ring``
     - 4.5 ns each way, in ``shift``
   * - ``scan_en``
     - south, M5
     - x = 4.332
     - ``clk_core`` at 10 ns
     - 400 ps when it switches, constant in the sign-off modes

The budgets count from the mean arrival of the clock at the block's
registers, not from its pin, and assume a ``BUFx4_ASAP7_75t_R`` driving
every input and 10 fF on every output. The top times the ports with the
Liberty views, which carry each port's own arcs. The block's worst ``func``
setup path at SS starts at ``det_start``, because ``det_valid`` and
``det_start`` decide the apply copy in the cycle they arrive. These two
inputs must meet their 400 ps exactly.

The Liberty views are written under the ``func`` constraints, so the scan
ports carry hold arcs only. ``shift`` (both clocks at 10 ns, ``scan_en`` held
at 1) is timed at the top from ``shift.sdc`` or flat.

Clock insertion and hold margin
-------------------------------

The top balances its ``clk_core`` and ``clk_ring`` trees to each instance
with the Liberty views' clock tree path arcs, which count from the block's
clock pin with no driver in front. The sign-off arrivals under *Run figures*
include the driver that the budgets assume at the pin. Both are given at SS
and FF, and the spread between an instance's first and last register is the
block's own skew.

Hold is timed with 8 ps of uncertainty, and the block keeps at least 5 ps of
hold slack at FF beyond it for the SoC's flat timing. The SoC may spend those
5 ps (its own slew at the clock pins, its extraction at the boundary) without
touching the block. A hold path inside the block that flat timing takes below
zero needs a fix in the flat netlist. In the release run the worst hold path
at FF has 11.6 ps, on the scan input of a ranking beat flop driven by its
neighbour in the chain, a crossbar slot-metric flop.

The Liberty views are nominal. ``write_timing_model`` leaves out the 5%
early and late derates and the clock uncertainty of the block's constraints,
and the views carry no port driver, while sign-off's port figures include all
three. At ``det_valid``, hold at FF, a session on release 1.0's layout without
derates, uncertainty or driver gave a requirement of 111.0 ps after the edge
at the clock pin, against the fast view's 110.9 ps; the uncertainty added
8 ps and the derates 22 ps. The top must therefore apply its own uncertainty
and derates to the paths through the block's ports, and keep the port
budgets, which sign-off checked with all three: a top timed on the views
alone reads the ports about 39 to 44 ps better than sign-off at SS setup
and FF hold (see *Run figures*).

Resets
------

Both reset pins are asynchronous at the pin and pass a synchronizer in their
own domain. Reset is synchronous behind it, so both clocks must run through
reset.

- ``rst_core_n`` stays low for at least 32 ``clk_core`` cycles, so that the
  ring side of the block sees the core in reset. ``rst_ring_n`` stays low for
  at least 8 ``clk_ring`` cycles.
- At power-up both clocks start, both resets are held low for at least their
  minimums, and they may be released in either order. The RTL testbench
  releases ``rst_ring_n`` first and ``rst_core_n`` two ``clk_core`` cycles
  later. The four-state reset check on the final netlist releases
  ``rst_core_n`` after 32 cycles and ``rst_ring_n`` after 8 ring cycles, and
  every control output is known after both releases.
- After the release of ``rst_core_n``, the first beat that can be accepted is
  the one sampled at the fifth ``clk_core`` edge. After the release of
  ``rst_ring_n``, the ring master keeps ``ring_in_valid`` low for 6
  ``clk_ring`` cycles before its first frame.
- A core reset returns every coefficient to its reset value and ``APPLY`` to
  idle. The ring master must program and apply the coefficients again after
  every core reset of an instance.
- Each instance takes its own ``rst_core_n``. One ``rst_ring_n`` may serve
  both instances and the ring master. A core reset of one instance leaves the
  ring running: that instance forwards every frame and answers "core in
  reset", and the other is not disturbed.

Register ring
-------------

The ring master, the first instance and the second instance form one loop on
``clk_ring``:

.. list-table::
   :header-rows: 1

   * - From
     - To
   * - master's output byte and valid
     - ``ring_in_data``, ``ring_in_valid`` of the first instance
   * - ``ring_out_data``, ``ring_out_valid`` of the first instance
     - ``ring_in_data``, ``ring_in_valid`` of the second instance
   * - ``ring_out_data``, ``ring_out_valid`` of the second instance
     - master's input byte and valid

Hop count 0 addresses the first instance and 1 the second. Every node
decrements the hop count, so a frame comes back with it 2 lower (0xFE for a
frame to the first instance, 0xFF for one to the second), which checks the
length of the loop. Each instance forwards each byte two ``clk_ring`` cycles
after it arrives, so a byte comes back four cycles after it left, plus any
register the top adds.

Each instance has its own register map and its own access in flight, and
frames to the two may alternate freely. A read result is returned by the next
frame addressed to the same instance. For example, a read of ``H0`` in the
second instance is:

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes sent
     - Bytes 3 to 5 as they come back
   * - read
     - 01 01 18 00 00 00
     - the previous result of that instance and the status (frame 0)
   * - nop
     - 01 00 00 00 00 00
     - ``H0`` low and high byte, status with frame 0 and result 0 (done)

A frame needs one idle cycle after it. The direct ``ring_out`` to
``ring_in`` connection between the instances is a ``clk_ring`` path whose
clock-to-output and hold figures from the views are under *Run figures*.
Setup has almost all of the 10 ns period to spare. Hold is met as long as the
second instance's ``clk_ring`` pin sees the edge no later than the
difference between the first instance's least clock-to-output and the second
instance's hold requirement, at FF: 147.6 - 27.8 = 119.8 ps after the first
instance's pin in release 1.2's views, before the top's uncertainty and
derates (release 1.0's views gave 168.9 - 59.8 = 109.1 ps).

Scan
----

Scan is full. The kit's scan flip-flop replaces every flip-flop after
synthesis, and the flops are stitched by location into nine chains after a
first global placement. Each chain runs from ``scan_in[n]`` to
``scan_out[n]`` on one clock and keeps every synchronizer's stages together
and in order. The
SDFHx1 has only an inverted output, so the data inverts at each flop, and a
chain of odd length returns the pattern inverted. The lengths below are those
that the run wrote into ``scan_chains.txt``. The ``clk_core`` flops are split
evenly over chains 0 to 7, and the order of the flops in each chain changes
with every placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Pattern at ``scan_out`` after that many shifts
   * - 0 to 7
     - ``clk_core``
     - 718
     - as sent
   * - 8
     - ``clk_ring``
     - 81
     - inverted

Test-mode settings:

- ``scan_en`` = 1 shifts. It is also the test enable of every clock gate, so
  every register's clock runs while it is high.
- Both clocks run at 10 ns (or slower) in shift.
- ``scan_en`` is timed as a ``clk_core`` input arriving 400 ps after the
  clock, at the 10 ns shift period, in both directions. A launch or capture
  at 1 GHz with ``scan_en`` switching in between is not timed.
- The reset pins feed only synchronizer flops, which sit in the chains. They
  are held high during test.
- The four SRAMs are outside the chains and have no bypass, and the RTL has no
  memory test logic. ATPG must treat them as black boxes.
- In the netlist each ``scan_out`` follows its chain's last flop and toggles
  in functional operation, although the RTL ties it low. Sign-off's
  equivalence checks compare with ``scan_en`` = 0 and leave ``scan_out``
  out, and the scan flush check covers all nine chains.

The two instances give 18 chains at the top. How they are joined or muxed to
the tester is the SoC's choice.

Estimates
---------

These figures of the block rest on the SRAMs' abstract or on typical-only
views, or on checks that the kit cannot make:

- Every timing path that touches a ``fakeregfile_64x64`` uses its typical
  Liberty view with a 10% derate at SS and FF, so those slacks are estimates.
  The block's worst hold at FF is one of them.
- SRAM power is the Liberty view's plus 2 mW for each SRAM, so the block's
  power and its IR drop are estimates.
- The IR drop is static, with the supply ideal at the M9 straps.
- The SRAMs have no layout in the kit. DRC and LVS took them as black boxes
  at their LEF pins, and since ASAP7 has no LVS deck, sign-off traced the
  GDS's metal to the cells' pins and extracted no devices. DRC ran on part
  of the die's windows (see *Run figures*).
- The kit has no antenna rules, so no antenna check was made and the
  abstract carries no antenna data.
- The block's grid reaches each SRAM through M5 straps at 1.08 um joined to
  the M4 rails of the SRAM's LEF. A real macro must have its rails where
  that LEF has them.

GDS merge
---------

The block's GDS holds the layout of every standard cell it uses and four
references to an empty cell named ``fakeregfile_64x64``. The kit gives no
layout for it. Before top-level DRC, LVS and tape-out, the top-level owner
must merge a layout under that cell name that matches its LEF (8.36 x
28.00 um, signal pins on M4 at the west edge, supply rails on M4). Both
instances share the one cell. The MX copy places it mirrored, which the LEF
allows (``SYMMETRY X Y R90``). The block's GDS has a database unit of
0.25 nm.

Open items
----------

The block is signed off: the release run ends ``SIGNOFF PASS`` and its
``--release`` run passes. What stays open for the top level:

- The SRAMs' layout, timing and power are the kit's stand-ins (see
  *Estimates* and *GDS merge*).
- The Liberty views are nominal (see *Clock insertion and hold margin*).
- Flat timing of the two instances with the SoC was not run; it needs the
  SoC's netlist.

Run figures
-----------

From the run *Release 1.2: balanced clock tree*, its sign-off run and its
hand-off views. Clock
insertion is for the rising edge. The Liberty arcs count from the block's
clock pin, with no driver. The sign-off
arrivals count from the driving cell's input and cover every flip-flop clock
pin of the clock (5,744 on ``clk_core``, 81 on ``clk_ring``), read from the
sign-off timing reports by ``scripts/check_views.py``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Liberty min, max clock tree path (ps)
     - Sign-off arrival min, mean, max (ps)
   * - ``clk_core``
     - SS
     - 244.5, 307.8
     - 287.9, 313.1, 337.7
   * - ``clk_core``
     - FF
     - 153.3, 185.4
     - 169.4, 182.0, 195.0
   * - ``clk_ring``
     - SS
     - 118.3, 162.2
     - 149.8, 156.7, 187.5
   * - ``clk_ring``
     - FF
     - 72.1, 93.8
     - 84.3, 87.8, 102.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``clk_core`` driver delay at the pin, SS
     - 47.5 ps
     - sign-off worst setup path's launch clock path
   * - ``func`` setup, worst at SS
     - +43.7 ps, a correlator's rank beat to a crossbar bin's valid flag
     - sign-off
   * - hold, worst at FF, SS
     - +11.6 ps (a ranking beat flop's scan input), +33.2 ps
     - sign-off
   * - static IR drop, block's share
     - VDD 0.77% (5.36 mV), VSS 0.61% (4.26 mV), both worst at the outer
       north SRAM (175.8, 77.1 um)
     - sign-off
   * - power of one instance, workload, TT
     - 49.3 mW over the whole ``workload`` run, of which 28.8 mW in the
       SRAMs (20.8 mW from their Liberty view and the limits' 2.0 mW added
       for each), 20.5 mW in the standard cells
     - sign-off
   * - standard-cell power, workload, idle, inner zone, TT
     - 29.07, 1.97, 18.46 mW (the full-load window of each run, which is
       why full load reads more than sign-off's whole-run average)
     - ``scripts/power.py``, reports in the hand-off
   * - Liberty against sign-off at the ports (median)
     - ``det_`` setup at SS -43.6 ps, ``det_`` hold at FF -43.6 ps,
       ``out_`` latest at SS -38.8 ps, ``out_`` earliest at FF -4.6 ps
     - ``scripts/check_views.py``
   * - ``ring_out`` clock-to-output at 10 fF
     - at most 291.1 ps (slow view), at least 147.6 ps (fast view);
       release 1.0: 316.3 and 168.9 ps
     - Liberty views, ``scripts/liberty_arcs.py``
   * - ``ring_in`` setup, hold
     - setup at most 74.8 ps (slow view), hold at most 30.6 ps (slow view)
       and 27.8 ps (fast view); release 1.0: -23.2, 81.0 and 59.8 ps
     - Liberty views, ``scripts/liberty_arcs.py``
   * - DRC windows checked
     - 38 of 190
     - sign-off
