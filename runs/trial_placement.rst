Trial placement and the choice of NUM_EVENTS
============================================

The full RTL was synthesized for the slow corner (LVT and SLVT, ``-noabc``
with the area script, an empty adder map) and placed on the generated
floorplan at 48% and 2:1, with scan flip-flops swapped in, nine chains
stitched and the 136 to 139 clock gates of the RTL in place. Placement was run
at 8 threads on the base flow. We placed the design at ``NUM_EVENTS`` = 8
first, then at 7 in a second variant, because the first count came out over
the planned 50,000 cells.

Figures
-------

Cells as placed count every instance of ``3_place.odb`` except tap, fill and
decap cells and the four SRAMs (``flow/report_stage.tcl``). Timing is
``func`` (``scan_en`` held at 0) with ideal clocks and placement parasitics,
both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``NUM_EVENTS`` = 8
     - ``NUM_EVENTS`` = 7
   * - cells after synthesis (SRAMs included)
     - 52,193
     - 49,666
   * - flip-flops, clock gates
     - 6,132, 139
     - 5,825, 136
   * - cells as placed
     - 51,514
     - 48,966
   * - SLVT share
     - 16.1%
     - 18.0%
   * - core, utilization as placed
     - 181.764 x 90.720 um, 47.8%
     - 177.822 x 89.100 um, 47.7%
   * - worst setup slack
     - +193.9 ps
     - +121.5 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack (before any hold repair)
     - -5.2 ps
     - -4.1 ps

Both counts lie about 1,000 to 1,500 cells from the plan. Seven events come
nearer (1,034 under against 1,514 over), so the RTL default became
``NUM_EVENTS`` = 7 at commit 3acea7a. Throughput and latency do not depend on
it, and the bench gave ``bits_per_cycle`` 4 and ``latency_cycles`` 88 at both
sizes.

Worst paths
-----------

At 7 events the ten worst ``clk_core`` endpoints are all in the ranking
crossbar (``u_rank.u_crossbar.slot_metric``). The path starts at the beat
phase register of the correlator array and fans out to every lane's slot
select::

    u_front.u_correlators.rank_beat[0]$_SDFF_PP0_/QN   85.8
    _53871_/Y (NOR2x1_ASAP7_75t_L)      fanout 7   347.1
    place2093/Y (BUFx5_ASAP7_75t_L)     fanout 54  508.7
    place2091/Y (BUFx2_ASAP7_75t_L)     fanout 29  645.6
    ...
    u_rank.u_crossbar.slot_metric[486]$_DFF_P_/D       818.8
    slack (MET)                                        121.5

At 8 events the worst paths were in the matched filter's last partial sums
(``stage8_partial``, +193.9 ps) and the same crossbar (+200.5 ps). Neither
needs an RTL change at placement. The crossbar's phase select is the path
to watch after the clock tree.

The handshake's bounded paths (``set_max_delay`` 1.0 ns) into
``u_regfile.resp_word`` have 260 ps or more in hand.

Checks
------

- ``scripts/check_floorplan.py`` passed every item on the 7-event placement
  (utilization 48.1% at the floorplan, SRAMs flush north and south in the
  east quarter with pins facing west, 10 um pin channels, pins by edge,
  supplies on M9, legal placement, eight ``clk_core`` chains of 718 flops and
  one ``clk_ring`` chain).
- ``signoff run --early`` on the placed database: PARTIAL, with lock,
  placement (taps), exceptions, constrained and sdc passing.

.. image:: images/trial_placement_n7.png
   :width: 600

The placement at 7 events (cells grey, SRAM outlines at the east edge).
