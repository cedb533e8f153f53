First full pass to GDS
======================

The 7-event design of *Trial placement and the choice of NUM_EVENTS* was
taken through the clock tree, global and detailed routing, fill and GDS on
the base flow at 8 threads (commit 6f3cbca with the GDS step of
``make final``), and the whole sign-off run was made on the result.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree and repair
     - 2,650 hold endpoints repaired with 4,193 buffers at both corners;
       setup +43.3 ps, hold +9.2 ps (``flow/report_stage.tcl``)
   * - global route
     - no overflow (M2 46%, M3 29%, M4 36%, M5 5%, M6 21%, M7 0.4% used);
       457 more hold buffers
   * - detailed route
     - 17,590 violations after the first pass, 4,408 after the third, 0
       after the last; 85 minutes
   * - after routing
     - 55,178 cells, setup +28.5 ps and hold +14.7 ps with global-route
       parasitics

The detailed router took most of the time on M2 end-of-line keep-outs
(8,502 of 22,406 markers in the first pass), in the dense west half, and
converged without a change.

Sign-off
--------

``signoff run signoff/lancetfish_ppp.toml`` took 12 minutes and gave
``SIGNOFF FAIL`` with 26 checks passing and two failing::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 41 pins over; worst u_front.u_whitening.mid_partial[94]$_DFF_P_/SE 0.3976 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 6.2639 % (at most 1), 43.8 mV at u_back.u_buffer.g_sram[1].u_sram.u_mem (175.792, 77.136)
          fail drop/VSS: 2.9903 % (at most 1), 20.9 mV at u_back.u_buffer.g_sram[1].u_sram.u_mem (175.792, 77.136)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - SS
     - TT
     - FF
   * - ``func`` setup slack
     - +2.3 ps
     - +201.5 ps
     - +287.5 ps
   * - ``func`` hold slack
     - +23.0 ps
     - +13.6 ps
     - +8.5 ps
   * - ``shift`` setup slack
     - +217.9 ps
     - +454.9 ps
     - +587.7 ps
   * - ``clk_core`` mean arrival at the registers
     - 338 ps
     - 257 ps
     - 212 ps

Clock skew 89 ps, port skew 28 ps, clock slew 58.6 ps. Workload power
54.8 mW, of which 28.8 mW are the SRAMs' Liberty power and the 2 mW each
that the specification adds.

Causes
------

- IR drop: the worst nodes are the two SRAMs of the outer column, then the
  inner column at 20 mV. The M9 straps at a 21.6 um pitch end at x = 163 um,
  so nothing feeds the outer column from above, and the M7 straps at
  21.6 um and the 0.12 um M5 straps at 5.4 um carry each SRAM's current down
  to its M4 rails. Standard cells reach 19.4 mV (2.8%) beside the outer
  column.
- Slew: one ``BUFx5`` drives 70 ``SE`` pins of the whitening unit's
  partial-sum registers. Repair saw the estimated wire and left it, and the
  extracted wire gives 398 ps against the 320 ps limit.

Fix in hand
-----------

The grid was rebuilt on a copy of this routed database with denser straps
(M5 and M6 at 2.7 um, M7 and M8 at 7.2 um, M9 at 10.8 um, M5 at 1.08 um over
each SRAM) and analysed with sign-off's own instance powers and M9 pins as
sources:

.. list-table::
   :header-rows: 1

   * - Grid
     - worst VDD drop
   * - as routed (the first grid)
     - 6.26% (the same as sign-off's)
   * - denser M5, M7, M8 and M9
     - 1.29%
   * - and M5 over the SRAMs
     - 1.13%
   * - and M6 at 2.7 um (the dense grid)
     - 0.77%

The dense grid (then ``flow/pdn_dense.tcl``, since made ``flow/pdn.tcl``)
and a 20% slew margin for repair were
then given to a second run from the floorplan (flow variant ``pdn2``). On
that run's global-route database, with the instance powers of this run's
sign-off, the same analysis read 0.76% on VDD and 0.61% on VSS. The run's
detailed routing had not ended when these records were written, so neither
figure is a sign-off figure.

Own checks on this layout
-------------------------

All passed: shift timing with ``scan_en`` free (worst hold into a scan input
+23.0 ps at SS and +8.5 ps at FF, no unclocked flop), utilization 53.2%,
SLVT 16.5%, flops behind clock gates 98.4% (5,729 of 5,825), the scan flush
of all nine chains, the four-state reset check, and power for the three
loads (idle 6.2% and inner zone 63.2% of full load).

.. image:: images/first_full_pass.png
   :width: 600

The routed block (signal wires, supplies hidden). SRAMs at the east edge.
