Release 1.2: balanced clock tree
================================

Release 1.1 met every sign-off target, but its clock tree missed the
specification's own skew targets (*Clock tree*): the spread of ``clk_core``
insertion at SS over the register and SRAM clock pins was 141.5 ps after
extraction, against 80 ps. Release 1.2 keeps the RTL (frozen at 3acea7a),
the function, the clocks, the outline, the pins and the limits, and adds
the balancing step of the run *Balanced clock tree*
(``flow/balance_clock_tree.tcl``) to the tree stage. The release is one
``make signoff`` from an empty build folder in a clean clone.

Release run
-----------

``make signoff RECORD=--record NUM_CORES=8`` under ``taskset -c 0-7``, from
an empty build folder in a clean clone of commit 58559a3, started at 13:50
and exited 0 at 17:35 (3 h 45 min). The placement came out byte for byte
as release 1.1's, and the tree stage's database byte for byte as the one of trial t3 in the
run *Balanced clock tree* (same MD5 sums), so the release repeats that
trial from the tree on. What ran beside it on the other seven cores is
given with each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Beside it
     - Result
   * - synthesis to placement
     - 13 min
     - single-thread analysis of release 1.1's and trial t3's final
       databases (core 14)
     - ``3_place.odb`` identical to release 1.1's
   * - tree and its repair
     - 6 min 23 s
     - nothing
     - ``Clock balance: 24 delay buffers, 44 buffers upsized, 1 left as
       they were``; 1,843 hold buffers; ``4_cts.odb`` identical to trial
       t3's
   * - global route and repair
     - 6 min 24 s
     - ``make hold-by-corner`` at FF and SS and a trace of every clock pin
       on the tree stage's database (cores 12 to 14, one thread each)
     - no overflow (M2 51.4%), 90 hold buffers (release 1.1: 118)
   * - detailed route
     - 2 h 32 min (pin access and six passes; release 1.1 2 h 57 min,
       trial t3 3 h 06 min)
     - ``make ci`` in a clean clone of 09463d6 (4 threads, cores 8 to 11,
       passed) until 14:44, then single-thread analysis on core 14
     - markers after each pass 19,048, 4,110, 3,365, 251, 19, 0, as in
       trial t3; passes of 32, 51, 35, 24, 4 and 1 min
   * - ECO, final report, GDS
     - 4 min
     - nothing
     - ``before  slew misses 0, capacitance misses 0, worst func setup 42.6
       ps, worst hold 11.6 ps``; no swap
   * - sign-off
     - 19 min
     - nothing
     - ``SIGNOFF PASS``, 27 passed
   * - own checks
     - 23 min
     - ``signoff run ... --release`` (cores 8 to 13), the layout picture
       and ``make hold-paths`` (core 14, one thread)
     - every one passed (below); ``make signoff`` exited 0 at 17:35

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 444 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  routing      6 of 6 items passed, 780 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1163 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=49.293 ... setup_slack_ns=0.043694 hold_slack_ns=0.011639 ... standard_cell_power_mw=20.503
    SIGNOFF PASS lancetfish_ppp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every sign-off figure equals trial t3's, as the databases from the tree
on were the same. ``lock`` is not applicable in the clone, which has no
lock folder beside it. The pins of the clock skew are the earliest and
latest ``clk_core`` register clock pins of sign-off's timing at SS in
``func`` (``timing/func/SS/sta.tsv``, 5,744 pins).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Release 1.2
     - Release 1.1
   * - ``func`` setup at SS, TT, FF
     - +43.7, +226.8, +310.9 ps
     - +54.3, +231.1, +315.0 ps
   * - hold at SS, TT, FF
     - +33.2, +20.5, +11.6 ps
     - +30.3, +20.4, +11.8 ps
   * - ``shift`` setup at SS
     - +239.8 ps
     - +241.8 ps
   * - clock-pin slew at TT (limit 60, specification 50)
     - 37.0 ps
     - 36.5 ps
   * - clock skew (sign-off's ``clock_skew_ns``, registers at SS) and the
       pins that span it
     - 49.8 ps, ``u_front.u_framing.in_samples[19]`` at 287.9 ps to
       ``u_rank.u_crossbar.slot_metric[300]`` at 337.7 ps
     - 87.4 ps, ``u_back.u_delay.g_group[9].g_skip.skip_q[72]`` to
       ``u_back.u_delay.g_group[0].start_q[5]``
   * - port skew, worst (window 50 ps for ``clk_core`` in ``func``)
     - 25.2 ps (``u_front.u_framing.in_samples[19]``)
     - 26.4 ps
   * - static IR drop, VDD and VSS
     - 0.77%, 0.61%
     - 0.77%, 0.61%
   * - cells as placed, utilization
     - 52,995, 50.8%
     - 53,033, 50.8%
   * - power, whole ``workload`` run, TT: all, SRAMs, standard cells
       (sign-off's goal ``standard_cell_power_mw`` at most 24.286 mW)
     - 49.29, 28.79, 20.50 mW
     - 49.25, 28.79, 20.46 mW

Clock tree
----------

The figures that the specification's *Clock tree* section sets, read by
``scripts/layout_figures.tcl`` in the release run on the final layout,
in a session of each corner with the flow's extraction of the final
layout (``6_final.spef``)::

    pass  clk_core at slow: insertion 309.1 to 362.5 ps, mean 335.8 ps, spread 53.4 ps over 5752 register and SRAM clock pins (at most 80 ps)
    pass  clk_core at slow: worst spread within a gated branch 13.5 ps (u_front.u_whitening.u_mid_gate.u_icg_clone4, 259 branches) (at most 20 ps)
          earliest 309.1 ps at u_back.u_delay.g_group[0].valid_q[4]$_DFF_P_/CLK
          latest 362.5 ps at u_rank.u_crossbar.slot_metric[300]$_DFF_P_/CLK
    info  clk_ring at slow: insertion 159.5 to 200.9 ps, mean 167.7 ps, spread 41.3 ps over 81 register and SRAM clock pins
    layout_figures: PASS
    info  clk_core at fast: insertion 180.7 to 208.4 ps, mean 194.7 ps, spread 27.7 ps over 5752 register and SRAM clock pins
    info  clk_core at fast: worst spread within a gated branch 9.5 ps (u_back.u_residual.u_gate_87.u_icg, 259 branches)
          earliest 180.7 ps at u_back.u_buffer.g_sram[0].u_sram.u_mem/wclk
          latest 208.4 ps at u_rank.u_crossbar.slot_metric[888]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Clock tree, final layout
     - Release 1.2
     - Release 1.1
   * - ``clk_core`` insertion at SS over 5,752 register and SRAM clock
       pins: minimum, mean, maximum
     - 309.1, 335.8, 362.5 ps
     - 230.7, 325.3, 372.2 ps
   * - spread at SS (at most 80 ps), earliest and latest pin
     - 53.4 ps, ``u_back.u_delay.g_group[0].valid_q[4]`` and
       ``u_rank.u_crossbar.slot_metric[300]``
     - 141.5 ps, SRAM 3's read clock and
       ``u_back.u_delay.g_group[0].start_q[5]``
   * - worst gated branch at SS (at most 20 ps)
     - 13.5 ps (``u_front.u_whitening.u_mid_gate.u_icg_clone4``)
     - 18.9 ps (``u_front.u_whitening.u_mid_gate.u_icg_clone4``)
   * - insertion at FF: minimum, mean, maximum, spread
     - 180.7, 194.7, 208.4 ps, 27.7 ps
     - 138.8, 188.8, 210.6 ps, 71.8 ps
   * - worst gated branch at FF
     - 9.5 ps (``u_back.u_residual.u_gate_87.u_icg``)
     - not read
   * - SRAM read clocks at SS
     - 310.4 to 319.5 ps, inside the registers' range (the same trace,
       on trial t3's final database, the same as the release's)
     - 230.7 to 282.2 ps, ahead of every register
   * - clock buffers
     - 1,174: 142 BUFx12 on the trunk and at the SRAMs; below the gates
       403 BUFx2 (24 of them delay buffers of the balancing step),
       338 BUFx3, 119 BUFx4, 122 BUFx5, 44 BUFx6f, 4 BUFx8, 1 BUFx16f,
       1 BUFx24
     - 1,150: 142 BUFx12; below the gates 383 BUFx2, 335 BUFx3,
       141 BUFx4, 113 BUFx5, 30 BUFx6f, 4 BUFx8, 1 BUFx10, 1 BUFx24

The tree stage's own lines in the release run::

    Clock buffer sizing pass 2: 1008 buffers, 0 above 35 ps
    Clock balance before: register and SRAM clock pins 291.6 to 440.9 ps, median 380.9, spread 149.2, worst branch 18.7 ps
    Clock balance: 275 branches, window 355.9 to 405.9 ps
    Clock balance round 1 (37 changes): register and SRAM clock pins 310.4 to 434.0 ps, median 381.0, spread 123.6, worst branch 15.9 ps
    ...
    Clock balance round 9 (1 changes): register and SRAM clock pins 356.0 to 404.6 ps, median 381.0, spread 48.5, worst branch 12.2 ps
    Clock balance: 24 delay buffers, 44 buffers upsized, 1 left as they were

These are the step's own estimates on the tree stage's placement
parasitics. A trace of every clock pin to the port on the same database
(the analysis script of the run *Balanced clock tree*, which is not in
the repository) reads 356.5 to 404.6 ps at SS (48.1 ps) and 213.7 to
249.0 ps at FF (35.3 ps), as in trial t3.

Hold repair
-----------

``make hold-by-corner`` on the release run's tree-stage database, with the
HB cells, beside the run's global route:

.. list-table::
   :header-rows: 1

   * - Tree
     - Endpoints under 0 ps without hold buffers, FF and SS
     - FF alone
     - SS alone
     - Flow, both corners
     - Global route's repair
   * - release 1.2
     - 444 and 163
     - 1,833
     - 459
     - 1,843
     - 90
   * - release 1.1
     - 506 and 216
     - 1,856
     - 531
     - 1,872
     - 118

The balanced tree takes 62 endpoints off the FF list and 53 off the SS
list, but the hold buffers fall by only 57 (1,990 to 1,933, 2.9%).
``make hold-paths`` (``scripts/hold_paths.tcl``, added with this record)
shows where they sit. It classes every hold buffer by the pins that it
reaches through hold buffers, buffers and inverters, each buffer once, and
pairs every scan flop of ``clk_core`` with the flop that drives its scan
input. It ran on the final database at FF with sign-off's SPEF of FF, one
thread, from the main checkout on the trial t3 databases, whose tree,
routed and final databases have the same MD5 sums as the release run's,
and on a copy of release 1.1's final database with its own SPEF:

.. list-table::
   :header-rows: 1

   * - Hold buffers of the final layout, by the pins that they reach
     - Release 1.2
     - Release 1.1
   * - scan inputs (SI) only
     - 1,451
     - 1,440
   * - a scan input and other pins
     - 212
     - 225
   * - flop data inputs, no scan input
     - 158
     - 171
   * - SRAM inputs, no scan input
     - 20
     - 0
   * - other logic only
     - 92
     - 154
   * - all
     - 1,933 (1,843 HB4xp67 from the tree stage, 90 BUFx2 from global
       route)
     - 1,990 (1,872 and 118)

.. list-table::
   :header-rows: 1

   * - ``clk_core`` scan pairs, capture clock after the launch clock at FF
     - Release 1.2: pairs, with a hold buffer
     - Release 1.1: pairs, with a hold buffer
   * - under -5 ps
     - 664, 189 (28%)
     - 736, 196 (27%)
   * - -5 to 0 ps
     - 2,325, 369 (16%)
     - 2,222, 337 (15%)
   * - 0 to 5 ps
     - 2,132, 564 (26%)
     - 2,065, 499 (24%)
   * - 5 to 10 ps
     - 385, 310 (81%)
     - 396, 308 (78%)
   * - 10 ps and more
     - 230, 210 (91%)
     - 317, 293 (92%)

Six in seven hold buffers sit on the scan stitch, from one flop's QN to its
neighbour's scan input, a path that the flow times with ``scan_en`` free
and that has no logic to lend it delay. Where the capture flop is clocked
5 ps or more after the launch flop, more than four pairs in five have a
buffer, and otherwise about one in five. The balanced tree left 98 fewer
late pairs, 81 fewer of them with a buffer, but 90 more of the other
pairs took one, so as many pairs have a buffer as before (1,642 against
1,633); why those pairs took more was not read. Off the stitch, the balanced tree cut the
buffers on data paths and logic by 75 (325 to 250) and put 20 on the SRAM
inputs, which are now clocked with the registers rather than ahead of
them (hold slack at the SRAM inputs at FF after the tree stage's repair:
13.8 ps, against 18.6 ps in release 1.1). Ordering each chain by clock
arrival after the tree, so that fewer neighbours capture late, was not
tried.

Own checks
----------

After the sign-off run the target ran the own checks on the same layout,
from 17:12 to 17:35:

- shift timing with ``scan_en`` free: every flop clocked and every endpoint
  constrained; hold into a scan input +33.1 ps at SS and +11.6 ps at FF
  (release 1.1: +30.2, +11.8 ps);
- layout figures: utilization 50.8%, SLVT 17.1% of 52,995 cells, flops
  behind clock gates 98.4%, the clock figures above (``layout_figures:
  PASS`` at SS and FF);
- scan flush: nine chains, 8 of 718 flops and 1 of 81, each returned its
  pattern (chain 8 inverted);
- four-state reset on the final netlist: every control output known in
  every cycle after the releases;
- power: ``POWER PASS`` (below);
- the own checks' tests, each on a broken copy, among them the late leaf
  that fails the clock figures: 10 passed.

``signoff run signoff/lancetfish_ppp.toml --release --out
build/signoff_release`` on the same build, from 17:12 to 17:39 on cores 8
to 13, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lancetfish_ppp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` was renewed by the run's ``--record`` and is committed
with this record.

Hand-off views
--------------

``make views NUM_CORES=8`` in the same clone (commit 58559a3) under
``taskset -c 0-7``, from 17:35 to 17:44, found every stage unchanged, wrote
the abstract and the two timing views, each in a session of its own
corner, copied sign-off's SPEF and the constraints, made the power reports
again, and ended ``VIEWS PASS`` (its tests: 8 passed). Its port and clock
lines::

    setup at det_ (slow, SS), ps                          38   165.1     214.1   -43.6   -49.0 to +154.7  det_start
    hold at det_ (fast, FF), ps                           38   124.7     168.5   -43.6    -45.4 to -37.6  det_samples[3]
    clock to output, latest, at out_ (slow, SS), ps       74   436.2     475.7   -38.8    -40.2 to -37.3  out_samples[23]
    clock to output, earliest, at out_ (fast, FF), ps     74   228.6     233.2    -4.6      -5.7 to -3.3  out_samples[23]
    rising clock insertion of clk_core, view against sign-off's registers, ps: slow 244.5 to 307.8 against SS 287.9 to 337.7 (mean 313.1, 5744 registers), fast 153.3 to 185.4 against FF 169.4 to 195.0 (mean 182.0, 5744 registers)

The views are nominal, as in releases 1.0 and 1.1 (no derates,
uncertainty or port driver). The ``ring_in`` and ``ring_out`` arcs, not
read in release 1.1, were read from both views of release 1.2 and of
release 1.0 with ``scripts/liberty_arcs.py`` (added with this record; it
gives release 1.0's published figures to the tenth of a picosecond):

.. list-table::
   :header-rows: 1

   * - Arc, Liberty view
     - Release 1.2
     - Release 1.0
   * - ``ring_out`` clock-to-output at 10 fF, largest (slow view)
     - 291.1 ps
     - 316.3 ps
   * - ``ring_out`` clock-to-output at 10 fF, least (fast view)
     - 147.6 ps
     - 168.9 ps
   * - ``ring_in`` setup, largest (slow view)
     - 74.8 ps (``ring_in_valid``)
     - -23.2 ps
   * - ``ring_in`` hold, largest (slow view, fast view)
     - 30.6 ps, 27.8 ps (``ring_in_data``)
     - 81.0 ps, 59.8 ps (``ring_in_valid``)

A ring hop between two instances therefore holds at FF as long as the
second instance's ``clk_ring`` pin sees the edge no more than 147.6 - 27.8
= 119.8 ps after the first's (release 1.0: 109.1 ps), before the top's
uncertainty and derates; the integration notes carry these figures.

Power
-----

``scripts/power.py`` on the final layout at TT (the ``workload`` window,
``idle`` and ``inner`` as in release 1.1). Standard cells in mW, SRAMs
apart:

.. list-table::
   :header-rows: 1

   * - Load
     - Clock tree
     - Registers
     - Logic
     - Clock gates
     - Standard cells
     - Against full load
   * - ``workload``, release 1.2
     - 5.694
     - 9.716
     - 13.333
     - 0.329
     - 29.072
     - 100% (at most 29.9 mW)
   * - ``workload``, release 1.1
     - 5.639
     - 9.720
     - 13.340
     - 0.328
     - 29.026
     - 100%
   * - ``idle``, release 1.2
     - 1.599
     - 0.093
     - 0.177
     - 0.098
     - 1.968
     - 6.8% (at most 15%)
   * - ``idle``, release 1.1
     - 1.566
     - 0.093
     - 0.178
     - 0.098
     - 1.935
     - 6.7%
   * - ``inner``, release 1.2
     - 4.065
     - 6.002
     - 8.117
     - 0.281
     - 18.464
     - 63.5% (at most 70%)
   * - ``inner``, release 1.1
     - 4.018
     - 6.004
     - 8.122
     - 0.281
     - 18.424
     - 63.5%

``scripts/power.py`` printed::

    run         cells mW      seq     comb    clock  SRAM lib  cycles  valid   annot
    workload      29.072    9.716   13.333    6.023    22.036   10151  1.000  100.0%
    idle           1.968    0.093    0.177    1.697    22.036   10240  0.000  100.0%
    inner         18.464    6.002    8.117    4.346    22.036   10151  0.599  100.0%
    idle / workload  0.068 (at most 0.15)
    inner / workload 0.635 (at most 0.7)
    flops behind clock gates 5729 of 5825 = 0.984 (at least 85%)
    SLVT cells 9075 of 52995 = 0.171 (at most 25%)
    POWER PASS

Full load rose 0.046 mW (0.16%) against release 1.1, against the 3%
allowed (at most 29.9 mW). The clock tree, whose only change is the
balancing step's 24 delay buffers and 44 larger buffers, rose 0.055 mW,
and the logic, with 57 fewer hold buffers, fell 0.007 mW. The clock tree group counts 1,589
cells: the 1,174 clock buffers and the builder's 415 dummy loads.

Detailed routing
----------------

The router's first pass on the release layout, from its log::

    [INFO DRT-0199]   Number of violations = 19048.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    220      0    146      0     56      0      7      0
    EOL                  0      0   1193      0    134      0    177      0     16      0      4      0      0
    Metal Spacing       98      0    417      0    325      0    340      0     77      0     50      0      0
    Recheck             16      0   2713      0   1663      0    599      0    121      0     60      0      7
    Short                0      1   1195     25    136     15    379     35    100     16    161     11      2
    eolKeepOut           0      0   7212      0    449      0    767      0     87      0     18      0      0

The M2 end-of-line keep-outs lead, as in releases 1.0 and 1.1 (7,212
against 7,293 in release 1.0). The passes took 32, 51, 35, 24, 4 and 1
min, 2 h 27 min in the router and 2 h 32 min for the step, against
3 h 06 min for the same layout in trial t3, which had two 2-thread window
trials and a ``make ci`` beside it; release 1.1 took 2 h 57 min with a
4-thread rerun and window trials beside it for its first hour. Here the
only work beside the router was a 4-thread ``make ci`` for its first
23 minutes and single-thread scripts. The databases and the markers after
each pass were the same as in the trial, so the 34 minutes come from the
machine (its load, or the host under it), not from the layout.

Still open
----------

- Detailed routing took 2 h 32 min at 8 threads; the M2 keep-outs between
  access-via pads of neighbouring M1 pins were not attacked in this
  release (runs *Via-in-pin on M2 against the end-of-line keep-outs* and
  *Release 1.1: power recovery*).
- Six in seven hold buffers sit on the scan stitch, and the balanced tree
  did not reduce them (*Hold repair*); ordering the chains by clock
  arrival after the tree was not tried.
- The Liberty views are nominal (no derates, uncertainty or port driver),
  as in releases 1.0 and 1.1.

.. figure:: images/release_1_2.png

   Release 1.2 after the ECO stage, from ``flow/save_image.tcl``.
