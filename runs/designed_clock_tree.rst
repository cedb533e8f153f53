Designed clock tree, fitted wire estimates and on-track via stacks
==================================================================

The run of *Dense grid, slew margin and swap ECO* left one sign-off item
open, clock slew 0.012 ps over on one pin, and showed where the margins went:
a stock clock tree, a wire estimate 34 ps optimistic on the crossbar, and a
detailed route of 2 h 29 min. This run fixes each at its cause, from an
empty build folder in a clean clone of commit 54be09e, with
``make signoff`` at 8 threads. The RTL and the outline are unchanged.

Trials before the run
---------------------

Each change was judged at the stage that it affects, on the dense-grid
run's databases or on trial placements of the new flow.

- Wire estimate. The flow's ``write_net_rc`` utility on the dense-grid
  layout gave each net's extracted R and C with its routed length on each
  layer, and ``scripts/fit_layer_rc.py`` fitted them. On the 259
  crossbar nets over 30 um, mostly on M4 and M6, extraction read 19% more
  capacitance than the platform's layer values (M6 0.230 against
  0.176 fF/um, M4 0.216 against 0.189), which is the 34 ps that the
  dense-grid run lost between global route and extraction. The fitted values
  (``flow/layer_rc.tcl``) replace the platform's. Clock nets over 30 um
  read 37 ohm/um with their vias, not M5's 19, because the leaves reach
  their pins on M2 and M3; the platform's 51 ohm/um had put the stock
  tree's insertion 50 ps above its extracted figure.
- Grid pitch. M5 straps at 5.4 um, half the via stacks, read 5.00% and
  5.64% of drop on VDD and VSS against 3.17% and 3.42% at 2.7 um, with the
  flow's own analysis (sources on the M9 straps, default activity, 186 mW
  at SS) on the same placement. Scaled to sign-off's 0.77% that is about
  1.2%, over the block's 1%, so the pitch stays and the stacks changed
  instead: ``-ongrid {M3 M4}`` puts their M3 and M4 pads on routing tracks.
- Clock tree at CTS (trial placement, estimated, SS). Cloning the gates and
  building with BUFx12 took the worst clock-pin slew from 72.5 ps to
  167.1 ps, on SRAM pins hung on register leaves 21 to 38 um from their
  drivers. An own BUFx12 for each SRAM left 104.0 ps, on the ungated
  tree's leaves, which ran up to 100 um (the reset synchronizers). Splitting
  the wide leaves then gave 53.0 ps.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - clock tree
     - stock settings: BUFx24 everywhere, gated registers spread up to
       138 um behind one gate, the builder's sparse trees stopping at 15
       sinks whatever their spread, SRAMs on a macro tree
     - gates cloned among their flops, BUFx12 tree with 16-sink 20 um
       clusters and balanced levels, wide leaves split, SRAMs on the
       register tree (specification, *Clock tree*)
   * - setup correlation
     - platform layer capacitance 19% under extraction on M4 and M6
     - fitted layer and wire values, 20 ps setup margin in repair
   * - routability
     - via stack pads off the M3 and M4 tracks, M2 and M3 crowded in global
       routing
     - ``-ongrid {M3 M4}`` on the M2-to-M5 stacks; global-route adjustment
       0.50, 0.40, 0.30 and 0.15 on M2, M3, M4 and M5 to M7
   * - flow reports
     - the flow's drop analysis has neither the M9 sources nor the SRAMs'
       2 mW
     - left out of the flow's reports; sign-off's is the figure of record
   * - stage stamps
     - recipes not hashed
     - each stage's commands and every script it reads are hashed

Flow
----

Commit 54be09e, 8 threads, build folder empty. ``make signoff`` first
stopped in the ECO stage on 11 slew misses (below); the ECO was changed at
commits c64e727 and ca8467d, and ``make signoff RECORD=--record`` then found
synthesis to routing unchanged and ran on from the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - *Dense grid, slew margin and swap ECO*
   * - clock gates after cloning
     - 262 (126 clones)
     - 136
   * - clock tree (SS, estimated)
     - 1,146 buffers (50 leaf splits), insertion 325.9 to 409.7 ps, slew
       max 53.6 ps, 99th percentile 21.3 ps
     - 882 buffers, insertion 379.5 to 449.2 ps, slew max 72.5 ps, 99th
       percentile 36.4 ps
   * - clock tree (TT, estimated)
     - slew max 47.8 ps, 99th percentile 16.9 ps
     - slew max 70.1 ps, 99th percentile 30.3 ps
   * - hold buffers in the database after the tree
     - 2,995
     - 4,513
   * - ``func`` at the tree (SS, placement parasitics)
     - setup +6.7 ps, hold +6.6 ps, 54,051 cells, 52.8%
     - setup +43.3 ps (first pass)
   * - global route
     - no overflow (M2 51%, M3 36%, M4 45%, M5 10%, M6 33%, M7 0.8% of
       the adjusted resources); 187 hold buffers; setup +8.5 ps, hold
       +13.1 ps
     - no overflow (M2 47%, M3 30%, M4 36%, M5 6%, M6 25%, M7 0.3%); 447
       hold buffers; setup +1.2 ps
   * - detailed route, markers after each pass
     - 19,675, 4,139, 3,492, 173, 20, 0 in 2 h 54 min
     - 23,803, 6,114, 5,799, 479, 31, 0 in 2 h 29 min
   * - ECO, flow extraction
     - setup +41.4 ps, hold +11.0 ps before any swap; no setup swap;
       11 slew misses
     - setup -32.9 ps; 37 cells and 2 clock drivers swapped

Sign-off
--------

``make signoff RECORD=--record`` in the clean clone, at commit ca8467d for
the ECO and 54be09e for every earlier stage, ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lancetfish_ppp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock folder beside it;
in the working checkout it passes. Every own check printed PASS and the own
checks' tests passed (9 of 9).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - This run
     - *Dense grid, slew margin and swap ECO*
   * - ``func`` setup at SS, TT, FF
     - +41.4, +198.3, +285.6 ps
     - +47.9, +200.3, +285.4 ps
   * - hold at SS, TT, FF
     - +28.6, +17.7, +11.0 ps
     - +24.7, +14.4, +6.3 ps
   * - ``shift`` setup at SS
     - +245.5 ps
     - +225.9 ps
   * - clock slew at TT, worst pin
     - 43.5 ps
     - 60.012 ps (failed)
   * - clock skew, port skew
     - 35.3 ps, 16.2 ps
     - 70.8 ps, 26.3 ps
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 312.2, 231.8, 187.8 ps
     - 344.3, 261.3, 215.9 ps
   * - static IR drop, VDD
     - 0.77% (5.36 mV)
     - 0.77% (5.36 mV)
   * - cells as placed, utilization, SLVT
     - 54,246, 53.2%, 16.8%
     - 55,326, 53.2%, 16.4%
   * - power (workload, TT), of it clock
     - 55.8 mW, 10.8 mW
     - 55.0 mW, 9.7 mW

Own checks on this layout: shift timing with ``scan_en`` free, hold into a
scan input +29.3 ps at SS and +11.0 ps at FF; ``clk_core`` insertion 267.6
to 356.7 ps at SS (spread 89.1 ps, the SRAMs included) and 163.3 to
218.7 ps at FF; nine chains (8 of 718 flops, 1 of 81) flushed; standard-cell
power 38.46 mW at full load, idle 2.18 mW (5.7%), inner zone 24.22 mW
(63.0%), flops behind gates 98.4%.

Per class
---------

- Clock tree. Met: worst clock-pin slew 43.5 ps at TT, under the 50 ps
  that the specification aims at, and skew halved. The ECO found no clock
  net over 60 ps at SS (worst 49.9 ps) and swapped no clock driver.
- Setup correlation. Met without a setup swap: the flow's extraction read
  +41.4 ps against +8.5 ps at global route, so the fitted estimate now reads
  the worst path 33 ps pessimistic, where the platform's read it 34 ps
  optimistic. The ECO touched two cells, both for slew.
- Hold. 2,995 hold buffers after the tree against 4,513, and 187 at global
  route against 447. Hold at FF is +11.0 ps, above the 5 ps kept for the
  SoC. Whether any buffer went in for SS alone was not read.
- Routability. Partly met. The first pass left 17% fewer markers (M3
  spacing 334 against 1,759, the via pads now on track), but the run took
  2 h 54 min against 2 h 29 min: its second pass took 57 minutes against
  41, while mutant simulations shared the machine on other cores, and M2
  end-of-line keep-outs beside the rails (7,293 of the first pass's 19,675)
  remain the main class. IR drop is unchanged at 0.77%. A full run from an
  empty folder took 4 h 30 min to sign-off with the ECO restart, which fits
  a session with sign-off but with little room.
- ECO. The stage first stopped on 11 slew misses at the fast corner with
  the flow's one-corner extraction (up to 4.1 ps over 320 ps). Swapping
  the two drivers to SLVT mended two; the other nine, at most 2.5 ps over,
  are now listed in ``6_eco.txt`` and left to sign-off's electrical check,
  which passed them with its own corners.

Triage
------

``scripts/timing_triage.py --near 30`` on this sign-off run's path reports:
no setup endpoint is within 30 ps in either mode; the hold endpoints are::

    =====  =====  ======  ========  ========================  =====================  =========  =======  ================  ============================================================================
    Check  Mode   Corner  Clocks    Start unit                End unit               Endpoints  Failing  Worst slack (ps)  Worst endpoint
    =====  =====  ======  ========  ========================  =====================  =========  =======  ================  ============================================================================
    hold   func   SS      clk_core  u_front.u_residual        u_back.u_buffer        1          0        +28.6             ``u_back.u_buffer.write_data[23]$_DFF_P_/D``
    hold   func   SS      clk_core  u_front.u_matched_filter  u_regfile              1          0        +29.3             ``u_regfile.shadow_set[213]$_SDFFE_PP0P_/SI``
    hold   func   SS      clk_core  u_front.u_correlators     u_front.u_correlators  1          0        +29.6             ``u_front.u_correlators.g_event[5].u_correlator.stage12_sum[49]$_DFF_P_/SI``
    hold   func   TT      clk_core  u_front.u_matched_filter  u_regfile              2          0        +17.7             ``u_regfile.shadow_set[213]$_SDFFE_PP0P_/SI``
    hold   func   TT      clk_core  u_front.u_correlators     u_front.u_correlators  3          0        +18.3             ``u_front.u_correlators.g_event[1].u_correlator.stage12_sum[1]$_DFF_P_/SI``
    hold   func   TT      clk_ring  (port)                    u_ring_node            3          0        +23.1             ``u_ring_node.in_valid$_SDFF_PP0_/D``
    hold   func   TT      clk_ring  u_ring_node               u_ring_node            1          0        +23.1             ``u_ring_node.ring_out_data[3]$_SDFF_PP0_/SI``
    hold   func   TT      clk_ring  u_ring_reset.u_sync       u_ring_reset.u_sync    1          0        +23.4             ``u_ring_reset.u_sync.stage[1]$_DFF_P_/SI``
    hold   func   FF      clk_core  u_front.u_correlators     u_front.u_correlators  3          0        +11.0             ``u_front.u_correlators.g_event[1].u_correlator.stage12_sum[1]$_DFF_P_/SI``
    hold   func   FF      clk_ring  (port)                    u_ring_node            4          0        +11.7             ``u_ring_node.in_valid$_SDFF_PP0_/D``
    hold   func   FF      clk_core  u_rank.u_crossbar         u_rank.u_crossbar      1          0        +11.8             ``u_rank.u_crossbar.slot_metric[642]$_DFF_P_/SI``
    hold   func   FF      clk_core  u_front.u_matched_filter  u_regfile              1          0        +12.0             ``u_regfile.shadow_set[213]$_SDFFE_PP0P_/SI``
    hold   func   FF      clk_ring  u_ring_node               u_ring_node            1          0        +14.0             ``u_ring_node.ring_out_data[3]$_SDFF_PP0_/SI``
    =====  =====  ======  ========  ========================  =====================  =========  =======  ================  ============================================================================

``shift`` gives the same hold rows.

.. image:: images/designed_clock_tree.png
   :width: 600

The routed block (signal wires, supplies hidden).

Not done or not checked
-----------------------

- The 9 slew pins that the flow's extraction puts over the fast corner's
  limit pass sign-off, whose fast corner uses minimum RC.
- The gate clones change the netlist after synthesis; sign-off's
  equivalence check passed on it.
- Hold buffers were not split into those for SS and for FF.
