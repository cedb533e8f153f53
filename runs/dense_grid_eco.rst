Dense grid, slew margin and swap ECO
====================================

The run of *First full pass to GDS* again from synthesis, with the two fixes
that its sign-off called for and an ECO stage on the routed database:

- the dense supply grid as ``flow/pdn.tcl`` (M5 and M6 straps at 2.7 um,
  M7 and M8 at 7.2 um, M9 at 10.8 um, M5 at 1.08 um over each SRAM), for the
  IR drop;
- ``SLEW_MARGIN = 20`` in ``flow/config.mk``, so that repair aims 20% under
  each slew limit, for the ``scan_en`` tree;
- ``flow/eco.tcl`` at the start of ``make final``.

Flow at commit 415622e, ECO stage at commit 099f4cf, 8 threads. The RTL and
the outline are those of the first full pass.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree and repair
     - 2,225 hold buffers for 2,731 endpoints (4,193 in the first pass)
   * - global route
     - no overflow (M2 47%, M3 30%, M4 36%, M5 6%, M6 25%, M7 0.3% used);
       repair with the 20% margin found 9 slew misses and added 12 buffers;
       447 hold buffers; ``func`` setup +1.2 ps at SS with global-route
       parasitics
   * - detailed route
     - 23,803 violations after the first pass, 6,114, 5,799, 479, 31, then
       0; 2 h 29 min (85 min in the first pass)
   * - ECO (``reports/.../6_eco.txt``)
     - with the flow's extraction: no slew or capacitance miss, ``func``
       setup -32.9 ps at SS on two endpoints, hold +6.3 ps; 2 clock drivers
       and 37 cells of the failing paths swapped to SLVT; setup then
       +54.5 ps, hold +6.3 ps

The detailed router was slow on M2 to M4: in its third pass 2,772 of the
5,799 markers were M2 end-of-line keep-outs and 658 were M3 spacing. The
dense grid drops a via stack from the M2 rails to M5 every 2.7 um along
every row, twice as many as the first grid, and these stacks take M3 and M4
tracks beside the cells' pins. It converged unchanged.

The ECO took three tries in this run, each written down here:

1. Repair with buffers, then incremental global and detailed routing of the
   touched nets: after 7 resized cells and 10 nets, the detailed router
   reopened every net of the block (229,523 vertical wires to track-assign,
   734,722 markers at 30% of its first pass). It was stopped.
2. SLVT swaps only (same outline and pins, so no new routing), written from
   the session that had run the extraction: sign-off found the router's
   patches gone (routing: 7,128 corner-spacing markers; drc: M2.S.6, M3.S.6
   and V1.M2.EN.2; lvs: 8 M2 shapes of the database missing from the GDS),
   since ``extract_parasitics`` drops them from the database it reads.
3. The same swaps applied to a fresh copy of ``5_route.odb``: the run below.

Sign-off
--------

``signoff run signoff/lancetfish_ppp.toml -j 8 --record`` on the third
try's layout took 21 minutes and gave ``SIGNOFF FAIL``, with 27 checks
passing and one failing by 0.012 ps::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 60.012 ps (at most 60), u_front.u_residual.mid_samples[0]$_DFF_P_/CLK; 1 of 5825 pins over
          fail slew/shift/TT: 60.012 ps (at most 60), u_front.u_residual.mid_samples[0]$_DFF_P_/CLK; 1 of 5825 pins over

The clock slew item was then listed in ``signoff/pending``, and the same
command on the same layout ended in ``SIGNOFF OPEN lancetfish_ppp (not
signed off): 27 passed; open: clocks``, with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - SS
     - TT
     - FF
   * - ``func`` setup slack
     - +47.9 ps
     - +200.3 ps
     - +285.4 ps
   * - ``func`` hold slack
     - +24.7 ps
     - +14.4 ps
     - +6.3 ps
   * - ``shift`` setup slack
     - +225.9 ps
     - +455.8 ps
     - +582.6 ps
   * - ``shift`` hold slack
     - +24.7 ps
     - +14.4 ps
     - +6.3 ps

Static IR drop 0.77% on VDD (5.36 mV) and 0.61% on VSS (4.26 mV), against
6.26% and 2.99% in the first pass and the block's 1%. Clock skew 70.8 ps, port skew 26.3 ps, clock slew 60.012 ps
at TT, 55,326 cells as placed, utilization 53.2%, wire 342,569 um, workload
power 55.0 mW (28.8 mW of it the SRAMs' Liberty power and the 2 mW each that
the specification adds), 0 router violations, 0 judged DRC markers.

Causes
------

- IR drop: met by the dense grid, as the estimate on the first pass's
  placement (0.77%) said.
- ``scan_en`` slew: met; repair with the 20% margin left no pin over the
  limit after extraction.
- Setup: the flow's extraction read the worst ``func`` path 34 ps slower
  than global routing had (-32.9 ps against +1.2 ps), on the crossbar's
  ``slot_metric`` registers. The ECO's swaps met it; sign-off reads
  +47.9 ps, 6.6 ps under the flow's +54.5 ps.
- Clock slew: one leaf net of the residual's gated clock runs 60 um, from
  a ``BUFx24`` at x = 37 um to flops out at x = 96 um. Its far pins read
  60.49 ps at TT before the ECO (4 pins) and 60.012 ps after the driver's
  swap to SLVT (1 pin). Wire, not drive, sets the rest. A trial of the ECO on
  the global-route database, with the threshold lowered to 55 ps so that
  it acted, that also swapped each such driver's own driver took level-1
  clock buffers with it and broke hold by 17 ps, so the ECO does not do
  that; the leaf needs the
  clock tree rebuilt with those flops nearer its driver.

Own checks on this layout
-------------------------

Shift timing with ``scan_en`` free: worst hold into a scan input +24.7 ps at
SS and +8.7 ps at FF, no unclocked flop. Utilization 53.2% (cells
7,496.1 um2, SRAMs 936.3 um2), SLVT 16.4% of 55,326 cells, flops behind
clock gates 98.4% (5,729 of 5,825), ``clk_core`` insertion 324.4 to
399.4 ps at SS (spread 74.9 ps) and 202.9 to 252.0 ps at FF. Scan flush of
all nine chains and the four-state reset check pass. Standard-cell power
(``scripts/power.py``, TT, extracted): 37.31 mW at full load, idle 2.27 mW
(6.1%), inner zone 23.54 mW (63.1%).

.. image:: images/dense_grid_eco.png
   :width: 600

The routed block (signal wires, supplies hidden). SRAMs at the east edge.

Hand-off views
--------------

``make views`` ran on this layout. ``flow/write_views.tcl`` wrote the slow
and fast Liberty views in sessions of their own, without the ports' driving
cell: the first timing value under ``det_start`` reads 179.0 ps in the slow
view and 134.1 ps in the fast one, against 211.4 ps in the slow view that
the stock ``generate_abstract`` wrote with the driver in place.

``make signoff``
----------------

On the same checkout, ``make signoff`` found every flow stage's inputs
unchanged, ran the whole sign-off run (``SIGNOFF OPEN lancetfish_ppp (not
signed off): 28 passed; open: clocks``, the record check passing against
``runs/signoff.csv``) and then the own checks: shift timing, layout figures,
scan flush, four-state reset and power all printed PASS, and the own
checks' tests passed (9 of 9). The target itself
fails, as it must until sign-off reads ``SIGNOFF PASS``.
