Release 1.1: power recovery
===========================

Release 1.0 met every target with margin, but 14.48 mW of its 38.46 mW of
full-load standard-cell power was the clock tree. This release keeps the RTL
(frozen at 3acea7a), the function, the clocks, the outline, the pins and the
limits, and changes the clock tree and the hold repair. The trials were run
at the tree and at global route on release 1.0's placement, and the release
is one ``make signoff`` from an empty build folder in a clean clone.

Release run
-----------

``make signoff RECORD=--record NUM_CORES=8`` under ``taskset -c 0-7``, from
an empty build folder in a clean clone of commit f40376f, started at
23:32 and exited 0 at 03:52. The placement came out byte for byte as release 1.0's. What ran
beside it on the other seven cores is given with each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Beside it
     - Result
   * - synthesis to placement
     - 13 min
     - nothing
     - 3_place.odb identical to release 1.0's
   * - tree and its repair
     - 5 min
     - nothing
     - 1,008 buffers below the gates sized (table below), 1,872 hold
       buffers, setup -11.2 ps on the flow's ``scan_en`` to ``clk_ring``
       paths (release 1.0: -25.5 ps)
   * - global route and repair
     - 9 min 29 s
     - nothing
     - no overflow (M2 51.3%, M3 35.9%, M4 44.5%, M5 9.8%, M6 32.7%,
       M7 0.8%), 118 hold buffers (release 1.0: 187); ``func`` setup
       +66.1 ps and hold +13.3 ps at global route in the trial of the
       same tree
   * - detailed route
     - 2 h 57 min (pin access and six passes; release 1.0 3 h 03 min)
     - a 4-thread rerun of release 1.0's first routing pass until 00:17,
       then two 2-thread window trials until 00:56 (cores 8 to 11), then
       nothing
     - markers after each pass 18,525, 4,077, 3,478, 195, 7, 0 (release
       1.0: 19,675, 4,139, 3,492, 173, 20, 0); passes of 43, 58 and 35 min
   * - ECO, final report, GDS
     - 5 min
     - nothing
     - ``before slew misses 0, capacitance misses 0, worst func setup 52.9
       ps, worst hold 11.8 ps``; no swap
   * - sign-off
     - 25 min
     - the layout picture (one thread, 2 min)
     - ``SIGNOFF PASS``, 27 passed
   * - own checks
     - 25 min
     - ``signoff run ... --release`` (cores 8 to 14)
     - every one passed (below); ``make signoff`` exited 0 at 03:52

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 294 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 776 s
    PASS  routing      6 of 6 items passed, 842 s
    PASS  power        4 of 4 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=49.253 ... setup_slack_ns=0.054334 hold_slack_ns=0.011837 ... standard_cell_power_mw=20.463
    SIGNOFF PASS lancetfish_ppp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other groups passed as in release 1.0. ``lock`` is not applicable in
the clone, which has no lock folder beside it. The new goal,
``standard_cell_power_mw`` at most 24.286 mW (90% of release 1.0's
26.985 mW), reads 20.463 mW, 24.2% under release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Release 1.1
     - Release 1.0
   * - ``func`` setup at SS, TT, FF
     - +54.3, +231.1, +315.0 ps
     - +41.4, +198.3, +285.6 ps
   * - hold at SS, TT, FF
     - +30.3, +20.4, +11.8 ps
     - +28.6, +17.7, +11.0 ps
   * - ``shift`` setup at SS
     - +241.8 ps
     - +245.5 ps
   * - clock-pin slew at TT (limit 60, specification 50)
     - 36.5 ps
     - 43.5 ps
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 303.1, 221.6, 176.4 ps
     - 312.2 (SS)
   * - clock skew (sign-off's ``clock_skew_ns``)
     - 87.4 ps
     - 35.3 ps
   * - port skew, worst (window 50 ps for ``clk_core`` in ``func``)
     - 26.4 ps
     - 16.2 ps
   * - static IR drop, VDD
     - 0.77% (5.36 mV)
     - 0.77% (5.36 mV)
   * - cells as placed, cell area, utilization
     - 53,033, 7,056.6 um2, 50.8%
     - 54,246, 7,439.5 um2, 53.2%
   * - power, whole ``workload`` run, TT: all, SRAMs, standard cells
     - 49.25, 28.79, 20.46 mW
     - 55.77, 28.79, 26.98 mW
   * - of the standard cells: clock, sequential, combinational
     - 4.55, 6.77, 9.14 mW
     - 10.81, 6.75, 9.42 mW
   * - mutants caught, all and control
     - 90%, 90%
     - 90%, 90%

The skew figure grew with the sized leaves. Sign-off passes it and its
setup and hold slacks are better than release 1.0's, but it is above the
specification's 80 ps across all register pins if read as that figure;
which pins sign-off's figure spans was not read.

Own checks
----------

After the sign-off run the target ran the own checks on the same layout,
from 03:27 to 03:52, beside ``signoff run ... --release`` on cores 8 to 14:

- shift timing with ``scan_en`` free: every flop clocked and every endpoint
  constrained; hold into a scan input +30.2 ps at SS and +11.8 ps at FF;
- layout figures: utilization 50.8%, SLVT 17.1% of 53,033 cells, flops
  behind clock gates 98.4%; ``clk_core`` insertion 230.7 to 372.2 ps
  (mean 325.3) at SS and 138.8 to 210.6 ps (mean 188.8) at FF over 5,752
  register and SRAM clock pins, ``clk_ring`` 159.3 to 199.9 ps and 90.0 to
  109.1 ps;
- scan flush: nine chains, 8 of 718 flops and 1 of 81, each returned its
  pattern (chain 8 inverted);
- four-state reset on the final netlist: every control output known in
  every cycle after the releases;
- power: ``POWER PASS`` (below);
- the own checks' tests, each on a broken copy: 9 passed.

``signoff run signoff/lancetfish_ppp.toml --release`` on the same build,
from 03:28 to 03:55 on cores 8 to 14, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lancetfish_ppp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` was renewed by the run's ``--record`` and is committed
with this record.

Hand-off views
--------------

``make views NUM_CORES=8`` in the same clone (commit f40376f), from 03:52 to
04:04, found every stage unchanged, wrote the abstract and the two timing
views, copied sign-off's SPEF and the constraints, made the power reports
again, and ended ``VIEWS PASS`` (its tests: 8 passed). Its port lines::

    setup at det_ (slow, SS), ps                          38   163.4     215.2   -47.3   -51.7 to +141.9  det_start
    hold at det_ (fast, FF), ps                           38   114.6     154.5   -41.5    -43.4 to -31.7  det_samples[8]
    clock to output, latest, at out_ (slow, SS), ps       74   431.9     467.4   -34.5    -35.9 to -33.1  out_status[2]
    clock to output, earliest, at out_ (fast, FF), ps     74   225.2     227.7    -2.7      -3.5 to -1.4  out_status[2]

The views are nominal, as in release 1.0 (no derates, uncertainty or port
driver). The ``ring_in`` and ``ring_out`` arcs of the new views were not read.

Power
-----

``scripts/power.py`` on the final layout at TT (the ``workload`` window,
10,151 ``clk_core`` cycles; ``idle`` and ``inner`` as in release 1.0).
Standard cells in mW, SRAMs apart:

.. list-table::
   :header-rows: 1

   * - Load
     - Clock tree
     - Registers
     - Logic
     - Clock gates
     - Standard cells
     - Against full load
   * - ``workload``, release 1.1
     - 5.639
     - 9.720
     - 13.340
     - 0.328
     - 29.026
     - 100%
   * - ``workload``, release 1.0
     - 14.477
     - 9.697
     - 13.740
     - 0.542
     - 38.456
     - 100%
   * - ``idle``, release 1.1
     - 1.566
     - 0.093
     - 0.178
     - 0.098
     - 1.935
     - 6.7% (at most 15%)
   * - ``idle``, release 1.0
     - 1.804
     - 0.093
     - 0.182
     - 0.098
     - 2.178
     - 5.7%
   * - ``inner``, release 1.1
     - 4.018
     - 6.004
     - 8.122
     - 0.281
     - 18.424
     - 63.5% (at most 70%)
   * - ``inner``, release 1.0
     - 9.425
     - 5.990
     - 8.392
     - 0.409
     - 24.217
     - 63.0%

Full load fell 24.5%, against the 10% asked (at most 34.6 mW). The clock
tree's internal power went from 10.636 to 2.356 mW and its switching power
from 3.831 to 3.279 mW. The logic fell 0.40 mW with 1,192 fewer hold
buffers. Flops behind clock gates 98.4%, SLVT cells 17.1% (9,081 of
53,033). On the tree stage's placement estimate the same figure had read
28.565 mW, 1.6% under the extracted one. With each SRAM at the
specification's 2 mW in every load, inner would be 71.4% and idle 26.8%:
the standard cells fell and the SRAMs did not.

Clock and hold buffers in the final netlist, against release 1.0:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1
     - Release 1.0
   * - clock buffers (trunk, gated nets, SRAM buffers, leaf splits)
     - 1,150: BUFx12 142 above the gates and at the SRAMs, below the gates
       383 BUFx2, 335 BUFx3, 141 BUFx4, 113 BUFx5, 30 BUFx6f, 4 BUFx8,
       1 BUFx10, 1 BUFx24
     - 1,150: 991 BUFx24, 159 BUFx12
   * - latency-balancing delay buffers, dummy loads (in the above, and
       beside)
     - 33, 415
     - 35, 415
   * - hold buffers, tree stage and global route
     - 1,872 HB4xp67 and 118 BUFx2
     - 2,995 and 187 BUFx2

Clock tree
----------

The tree builder puts its root buffer at the head of every clock net,
and every clock gate's output is a net of its own, so release 1.0 had a
BUFx24 behind each of its 262 gates and their clones. Most of these drove a
leaf of eight flip-flops directly. Its 1,150 clock buffers, read from the
tree stage's database with a small OpenROAD script::

    BUFx24   991 drivers, 686 of them leaves, 7.7 registers a leaf on average
    BUFx12   159 drivers,  80 of them leaves, 6.6 registers a leaf on average

At TT a BUFx24 takes 5.9 fJ a cycle of internal energy, a BUFx4 1.0 and a
BUFx2 0.55 (the kit's Liberty, 30 ps input edge, 10 fF). The power report of
release 1.0 gave the tree 10.64 mW of internal power and 3.83 mW of
switching power, the latter including the 2.3 fF input of each BUFx24 on a
clock gate's output.

The fix has two parts (specification, *Clock tree*). The builder now uses
BUFx12 for the head of every net as well as for the trunk, and after the
build ``flow/size_clock_tree.tcl`` gives each of the 1,008 buffers below a
clock gate the smallest size whose slew at its loads stays within 35 ps at
SS on the placement estimate. The trunk above the gates keeps its BUFx12.
Trials on release 1.0's placement, each a tree build without timing repair,
read at SS with ``scripts/clock_report.tcl`` (placement parasitics, 5,748
``clk_core`` register and SRAM pins):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, 1st to 99th percentile (ps)
     - Mean (ps)
     - Slew max, 99th percentile (ps)
   * - release 1.0 (BUFx12 below BUFx24 heads)
     - 366.0 to 406.8 (40.8)
     - 382.4
     - 53.6, 21.3
   * - every buffer sized for 50 ps
     - 450.1 to 533.3 (83.2)
     - 483.8
     - 53.4, 50.6
   * - every buffer sized for 35 ps
     - 424.2 to 505.3 (81.1)
     - 454.6
     - 50.4, 36.2
   * - every buffer sized for 28 ps
     - 386.2 to 469.6 (83.4)
     - 423.7
     - 49.2, 29.0
   * - builder with BUFx4, BUFx8 heads, not sized
     - 403.4 to 468.5 (65.1)
     - 434.6
     - 75.0, 35.7
   * - builder with BUFx4 throughout, sized up to 40 ps
     - 404.3 to 509.9 (105.6)
     - 447.8
     - 42.4, 39.7
   * - builder with BUFx6f, BUFx12 heads, sized up to 40 ps
     - 339.6 to 395.2 (55.6)
     - 365.0
     - 48.6, 26.3
   * - BUFx24 heads, buffers below the gates sized for 40 ps
     - 352.7 to 424.0 (71.3)
     - 379.1
     - 53.6, 40.5
   * - BUFx12 heads, buffers below the gates sized for 35 ps (chosen)
     - 348.8 to 411.4 (62.6)
     - 380.6
     - 54.4, 35.6
   * - the same without the builder's dummy loads
     - 345.6 to 411.1 (65.5)
     - 376.8
     - 52.0, 35.7

Sizing the trunk as well moved the mean insertion up by 40 to 100 ps and
doubled the spread, because the builder had balanced the branches for its
own buffer. The flow's constraints then showed it first: ``scan_en``, free in
the flow and timed as a core input, reached the ``clk_ring`` registers 288 ps
late after the tree with every buffer sized for 50 ps, against 179 ps in
release 1.0. Sizing only below the gates keeps the mean and widens the 1st
to 99th percentile spread by 22 ps. The slew maximum of 54.4 ps is on the
ungated valid registers of the matched filter, on the trunk's own leaves,
as in release 1.0 (53.6 ps), and is within the flow's 55 ps at SS.

The builder balanced latency with 33 delay buffers (35 in release 1.0) and
added 415 dummy loads in both. Without the dummy loads the spread grew by
3 ps for 415 fewer cells of about 0.5 to 1.5 fF each, so they stay.

The chosen tree, sized by the flow's own stage from release 1.0's
placement::

    Clock buffer sizing pass 2: 1008 buffers, 0 above 35 ps
    Clock buffers by size, before and after
      BUFx2_ASAP7_75t_L          0   383
      BUFx3_ASAP7_75t_L          0   335
      BUFx4_ASAP7_75t_L          0   141
      BUFx5_ASAP7_75t_L          0   113
      BUFx6f_ASAP7_75t_L         0    30
      BUFx8_ASAP7_75t_L          0     4
      BUFx10_ASAP7_75t_L         0     1
      BUFx12_ASAP7_75t_L      1008     0
      BUFx24_ASAP7_75t_L         0     1

Hold repair
-----------

Release 1.0 repaired hold with both corners loaded and only BUFx2, since
the platform's ``*xp*`` pattern bars the kit's HB delay cells.
``scripts/hold_by_corner.tcl`` (``make hold-by-corner``) takes a tree
stage's database, removes its hold buffers and repairs again with one corner
loaded, at the flow's 15 ps hold margin and 20 ps setup margin. Each row is
the number that corner alone asked for:

.. list-table::
   :header-rows: 1

   * - Tree, cells allowed
     - Endpoints under 0 ps without hold buffers, FF and SS
     - FF alone
     - SS alone
     - Flow, both corners
   * - release 1.0, BUFx2
     - 532 and 120
     - 2,988
     - 617
     - 2,995
   * - release 1.0, HB1xp67 to HB4xp67
     - 532 and 120
     - 1,875
     - 459
     - not run
   * - chosen tree, HB1xp67 to HB4xp67
     - 506 and 216
     - 1,856
     - 531
     - 1,872

Nearly every buffer serves FF. With both corners the flow inserted 7 (release
1.0) and 16 (chosen tree) more than FF alone, which is the most that SS can
have added. SS has real misses of its own (120 and 216 endpoints under 0 ps
without any buffer, worst -51.3 and -61.1 ps), at inputs whose hold budget
counts from the mean clock arrival, which is latest at SS, so the repair
keeps both corners. The repair picks HB4xp67 for every insertion, the cell
with the most delay per buffer, and needs 37% fewer buffers than with BUFx2.
``post_cts.tcl`` frees the four HB cells with ``unset_dont_use`` for the
tree stage's repair only. Later repairs (global route, ECO) keep the
platform's list.

Threshold and size recovery
---------------------------

Leakage is 0.158 mW of release 1.0's 38.46 mW at TT, so turning every SLVT
cell to LVT could save at most that. ``repair_timing -recover_power 100``
was tried on release 1.0's tree-stage database with setup margins of 0 and
40 ps. It resized 42 cells in its first 5,700 iterations (about ten
minutes, one thread) and was stopped, so it was not used. The flow keeps its
20 ps setup margin in repair, the error that the fitted wire estimate still
left on the crossbar's nets between global route and extraction (run
*Designed clock tree, fitted wire estimates and on-track via stacks*). In
this release ``func`` setup at SS read +66.1 ps at global route on the
trial and +54.3 ps extracted at sign-off, so the estimate was 12 ps
optimistic on the worst path and the margin held.

Power figures
-------------

Sign-off and ``scripts/power.py`` compute power in the same way but over
different windows. Sign-off's ``power`` check averages the whole
``test=workload`` run, 0 to 15,000 ns: reset, 2.9 us of ring programming
with ``det_valid`` low, the 10.15 us of full load, a drain, and 885 ns with
the clocks stopped. ``scripts/power.py`` averages only the full-load window,
3,023.5 to 13,174.0 ns. Read on release 1.0's layout with both simulations:

.. list-table::
   :header-rows: 1

   * - Net
     - Sign-off, whole run (toggles/ns)
     - ``power.py``, window (toggles/ns)
   * - ``clk_core``
     - 1.882
     - 2.000
   * - ``u_rank.g_bin[3].u_tree.u_best_gate.u_icg/GCLK``
     - 1.365
     - 2.000
   * - ``u_front.u_correlators.g_event[0].u_correlator.u_coef_gate.u_icg/GCLK``
     - 0.0143 (214 toggles, all while programming)
     - 0
   * - ``u_rank.beat_16[0]`` (ranking data path)
     - 0.683
     - 1.000
   * - ``u_front.u_correlators.g_event[3].u_correlator.stage12_sum[55]``
     - 0.435
     - 0.637

Inside the window the toggle counts of both simulations are the same. Of
sign-off's 404.8 nJ of standard-cell energy, 390.3 nJ falls inside the
window, and the other 14.4 nJ comes at about 3 mW, near the idle load.
``scripts/power.py`` run on a dump of the whole run gave 27.089 mW of
standard cells against sign-off's 26.985 mW (+0.4%, the part of the
clocks that the SDC holds at 2 transitions a period while the bench stops
them for its last 885 ns). The SRAMs differ as well: sign-off adds the
limits' 2.0 mW for each SRAM to its Liberty figure (5.197 mW at the whole
run's clock rate), 28.789 mW in all, while ``scripts/power.py`` gives the
Liberty figure at the full clock rate (5.509 mW each) and quotes the
specification's 2.0 mW in its place.

Detailed routing
----------------

The router prints its markers by class after every pass. Release 1.0's
first pass, 19,675 markers, read from its route log (a rerun of that pass
on its global route at 4 threads gave the same table):

.. list-table::
   :header-rows: 1

   * - Class
     - Layer
     - Markers
     - Share
   * - end-of-line keep-out
     - M2
     - 7,293
     - 37.1%
   * - recheck (areas queued for another look, not violations)
     - M2
     - 2,743
     - 13.9%
   * - recheck
     - M3
     - 1,763
     - 9.0%
   * - end of line
     - M2
     - 1,187
     - 6.0%
   * - short
     - M2
     - 1,174
     - 6.0%
   * - end-of-line keep-out
     - M4
     - 962
     - 4.9%
   * - 33 further classes
     - M1 to M7, V2 to V6
     - 4,553
     - 23.1%

M2 holds 65% of them, and the keep-out class stays first in the next two
passes (2,094 of 4,139 and 1,971 of 3,492). The markers lie beside the
rails, but the rails are not one of the two shapes of any of them. A
30 x 30 um window of the same global route (3,875 cells) was routed for one
pass, saved, and checked with ``drt::check_drc``: of its M2 shorts 96% and
of its distinct M2 keep-out markers 61% sit on a scan flip-flop, which covers
25% of the window, none has VDD or VSS as a source, and they are no more
frequent near the M2-to-M5 via stacks than a random point. Every flip-flop
is an ``SDFHx1``, which unlike the ``DFFHQNx1`` it replaces draws its pins on
M2: SE as a 1,018 nm bar on the track next to the rail, D and SI as two
short bars on one track 31 nm apart (the keep-out distance), and three
tracks of obstruction, 49% of the M2 track length over the cell. Typical
pairs were a VIA23 pad 8 nm from an SE bar, a VIA23 pad at the end of a D
bar 30 nm from the SI bar, and a signal wire on the rail-side track run
into an SE bar.

So the cause is the scan cell's M2 pins, not the grid, and the grid stays
as it is, with its IR figures. A global-route adjustment of 0.9 on M2 over
every scan flip-flop was tried on the window only: markers after the first
pass 777 to 681, M2 shorts 230 to 170, but M2 keep-outs 177 to 174, and
the pass took 5 min 20 s against 5 min 59 s. It leaves the largest class
alone, was not tried on the whole block, and is not in this release. The
keep-out class needs a change to where the router lands its vias on the
pin bars, or to the spacing between flip-flops, and neither was tried.

Prerequisites and style
-----------------------

``make signoff`` and ``make views`` now run ``make prerequisites`` first,
which looks for every program that they use and for Python's pytest and
stops at once, naming what is missing (README, *Tools*). With only
``/usr/bin`` and ``/bin`` on the path it stopped with ``prerequisites: not
found: openroad yosys signoff python3-pytest``. Scripts, hooks,
constraints and tests no longer open with a header.

The layout picture of the final database (``make image STAGE=6_final``):

.. image:: images/release_1_1.png
   :width: 640

What stays open
---------------

- The spread of ``clk_core`` insertion at SS over every register and SRAM
  clock pin grew from 89.1 to 141.5 ps, against the specification's 80 ps,
  and sign-off's skew figure from 35.3 to 87.4 ps. The SRAM pins are early
  by design (their own BUFx12 on a trunk leaf), and the buffers below the
  gates, sized to their loads, no longer match the builder's balance. Timing
  is better than in release 1.0 and sign-off passes. A fix would size for a
  matched delay rather than a slew, or build the tree again after sizing,
  and was not tried.
- Detailed routing took 2 h 57 min, six minutes less than release 1.0. The
  scan flip-flop's M2 pins make its largest class of markers, and no fix for
  that class was found (section *Detailed routing*).
- Threshold and size recovery were not used: leakage is too small at TT to
  matter, and the resizer's recovery was too slow to finish.
