Balanced clock tree
===================

Release 1.1 met every sign-off target, but its clock tree missed the
specification's own skew target. The spread of ``clk_core`` insertion at SS
over the register and SRAM clock pins was 141.5 ps after extraction,
against 80 ps, and sign-off's clock skew rose from 35.3 to 87.4 ps. This
record finds the cause on release 1.1's layout, adds a balancing step to the
tree stage (``flow/balance_clock_tree.tcl``), and judges it at the tree and
at global route on release 1.1's placement. The RTL, function, clocks,
outline, pins and limits are unchanged.

Cause
-----

``scripts/layout_figures.tcl`` now judges the spread, and on release 1.1's
final layout it reads::

    FAIL  clk_core at slow: insertion 230.7 to 372.2 ps, mean 325.3 ps, spread 141.5 ps over 5752 register and SRAM clock pins (at most 80 ps)
    pass  clk_core at slow: worst spread within a gated branch 18.9 ps (u_front.u_whitening.u_mid_gate.u_icg_clone4, 259 branches) (at most 20 ps)
          earliest 230.7 ps at u_back.u_buffer.g_sram[3].u_sram.u_mem/rclk
          latest 372.2 ps at u_back.u_delay.g_group[0].start_q[5]$_DFF_P_/CLK

We traced every clock pin back to the port on that layout, with its SPEF at
SS. Two causes add up.

- The SRAMs were clocked ahead of the registers by design, 230.7 to 282.2
  ps against a register mean of 325.3 ps. Without them the registers
  spread 92.6 ps (279.6 to 372.2 ps).
- Sizing each buffer below a gate for slew alone gave each gated branch a
  delay of its own. The buffers below a gate took 42.8 to 113.5 ps. The
  builder had balanced the branches for a BUFx12 everywhere, partly with
  delay buffers on the trunk, so the gates' clock inputs already spread
  over 65 ps (199.9 to 265.1 ps). The earliest register sits behind a gate
  with four trunk levels, a 28 ps BUFx2 head and a 29 ps BUFx6f leaf. The
  latest sits behind a gate that follows one of the builder's delay
  buffers, with a BUFx2 head that drives three leaves in 48 ps and leaves
  of 46 to 51 ps.

The specification and ``flow/size_clock_tree.tcl`` said that the sized
buffers moved together and that the builder's balance largely held. The
measurement shows otherwise, and both texts now say so.

Fix
---

After sizing, every branch is brought into a window of 50 ps about the
median insertion at SS on the placement estimate. A branch is the registers
behind one gate, one SRAM, or the free registers of one leaf. An early
branch gets a BUFx2 in front of its gate, and a late branch, or one whose
own pins spread over 12 ps, gets the slowest buffer below its gate upsized.
A larger size is kept only when the latest pin comes earlier with it. The
SRAMs now join the balance, and the specification derives that choice
from the SRAM paths (*Clock tree*). The step was reviewed before the trial
t3 (design review, *Clock tree review*), and the review's findings on free
leaves and on upsizing went into t3.

Trials
------

Both trials start from release 1.1's placement (``3_place.odb`` of the
release build) and run the flow's tree stage and global route. Trial t1
balanced gated branches and SRAMs and upsized the slowest buffer on the
way to the latest pin. Trial t3 is the step as committed. The tree figures
come from a fresh placement estimate of the stage's database with every
clock pin traced to the port. They are the minimum to maximum over every
register clock pin and SRAM read clock, and the worst branch is the widest
set of registers behind one gate.

.. list-table::
   :header-rows: 1

   * - At the tree, placement estimate
     - Release 1.1
     - t1
     - t3
   * - insertion at SS, minimum, mean, maximum
     - 293.2, 380.6, 440.6 ps
     - 356.5, 381.4, 404.6 ps
     - 356.5, 381.3, 404.6 ps
   * - spread at SS (registers alone)
     - 147.4 ps (97.4)
     - 48.1 ps (48.1)
     - 48.1 ps (48.1)
   * - earliest pin at SS
     - SRAM 3 read clock
     - ``u_front.u_residual.res_samples[2]``
     - ``u_front.u_residual.res_samples[2]``
   * - latest pin at SS
     - ``u_back.u_delay.g_group[0].start_q[4]``
     - ``u_front.u_correlators.g_event[1]``
       ``.u_correlator.stage12_match[3]``
     - ``u_front.u_correlators.g_event[1]``
       ``.u_correlator.stage12_match[3]``
   * - worst gated branch at SS
     - 18.7 ps
     - 16.1 ps
     - 12.1 ps
   * - insertion at FF, minimum, mean, maximum, spread
     - 188.1, 230.4, 260.2, 72.1 ps
     - 213.7, 230.8, 249.0, 35.3 ps
     - 213.7, 230.8, 249.0, 35.3 ps
   * - worst gated branch at FF
     - 10.6 ps
     - 9.9 ps
     - 8.6 ps
   * - delay buffers added, buffers upsized
     - none
     - 24, 26
     - 24, 44 (one more tried and left)
   * - clock buffers
     - 1,150
     - 1,174
     - 1,174
   * - hold buffers, tree stage
     - 1,872
     - 1,856
     - 1,843
   * - workload standard-cell power at the tree (``scripts/power.py``,
       ``cts``), clock tree part
     - 28.565 mW, 5.968 mW
     - 28.617 mW, 6.018 mW
     - 28.625 mW, 6.026 mW
   * - idle, inner zone at the tree
     - 1.923, 18.142 mW
     - 1.956, 18.187 mW
     - 1.956, 18.191 mW

Clock buffers by size in t3, with release 1.1 in brackets: 142 BUFx12 (142)
on the trunk and the SRAMs, and below the gates 403 BUFx2 (383), 338 BUFx3
(335), 119 BUFx4 (141), 122 BUFx5 (113), 44 BUFx6f (30), 4 BUFx8 (4), no
BUFx10 (1), 1 BUFx16f (0) and 1 BUFx24 (1). The 24 delay buffers are among
the BUFx2. The latest branch of release 1.1 (``u_back.u_delay.g_group[0]``)
took nine rounds, one size a round, and a branch of
``u_front.u_whitening`` stayed 0.1 ps above the 12 ps branch limit because
its last candidate was slower when larger.

The step costs 0.06 mW at the tree, 0.2% of the workload figure, against
the 3% allowed. The 56 free registers, on twelve leaf nets of their own, were already
inside the window and needed nothing. Trial t3 had 275 branches: 259 gates,
four SRAMs and the twelve free leaves.

Hold repair
-----------

``make hold-by-corner`` on each tree stage, with the HB cells:

.. list-table::
   :header-rows: 1

   * - Tree
     - Endpoints under 0 ps without hold buffers, FF and SS
     - FF alone
     - SS alone
     - Flow, both corners
   * - release 1.1
     - 506 and 216
     - 1,856
     - 531
     - 1,872
   * - t3
     - 444 and 163
     - 1,833
     - 459
     - 1,843

Balance takes 62 endpoints off the FF list and 53 off the SS list, but the
buffers fall by only 2%, so most of the hold repair serves paths whose
misses do not come from skew. Which paths take the buffers was not broken
down. The SRAM inputs had 13.8 ps of hold slack at FF after the tree
stage's repair in t1 and t3 alike (release 1.1: 18.6 ps).

Global route
------------

Global route and its repair ran on t3's tree with 8 threads (7 min 42 s),
with nothing else on those cores. Timing is ``flow/report_stage.tcl`` on
``5_1_grt`` with global-route parasitics, and the insertion comes from the
same trace as above.

.. list-table::
   :header-rows: 1

   * - At global route
     - Release 1.1 tree
     - t3
   * - overflow, usage of M2 to M4
     - 0; 51.3%, 35.9%, 44.5%
     - 0; 51.4%, 35.7%, 44.4%
   * - ``func`` setup at SS, hold
     - +66.1 ps, +13.3 ps
     - +52.5 ps, +11.4 ps
   * - hold buffers added by global route's repair
     - 118
     - 90
   * - insertion at SS, minimum to maximum, spread
     - 282.9 to 445.4 ps, 162.5 ps (registers 108.1 ps)
     - 349.5 to 406.6 ps, 57.1 ps
   * - worst gated branch at SS
     - 18.6 ps
     - 13.6 ps (``u_back.u_correct.u_gate_86.u_icg``)
   * - insertion at FF, spread
     - not traced
     - 200.9 to 228.6 ps, 27.7 ps
   * - utilization, cells
     - 50.4%, 53,033
     - 50.4%, 52,995

Setup is 13.6 ps lower than on release 1.1's tree, which drew some of its
margin from skew that happened to help the critical paths. The worst path
ends at the ``u_regfile.u_pending_gate`` clone's enable, as it did before.

Trial t3 to sign-off
--------------------

Trial t3 was then routed, taken through the flow's ECO stage, final report
and GDS, and given to the whole sign-off run, all at 8 threads on cores 0
to 7. Beside it ran two 2-thread window trials of detailed routing until
10:15 (cores 8 to 11), then a ``make ci`` in a clean clone (4 threads,
cores 8 to 11, passed), and single-thread analysis on cores 12 to 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - detailed route
     - 3 h 06 min (pin access and six passes; release 1.1 2 h 57 min)
     - markers after each pass 19,048, 4,110, 3,365, 251, 19, 0 (release
       1.1: 18,525, 4,077, 3,478, 195, 7, 0); passes of 41, 70, 44, 20, 4
       and 1 min
   * - ECO, final report, GDS
     - 5 min
     - ``before slew misses 0, capacitance misses 0, worst func setup 42.6
       ps, worst hold 11.6 ps``; no swap
   * - sign-off (``signoff run signoff/lancetfish_ppp.toml -D variant=t3``)
     - 22 min
     - ``SIGNOFF PASS lancetfish_ppp: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``

``scripts/layout_figures.tcl`` on the final layout::

    pass  clk_core at slow: insertion 309.1 to 362.5 ps, mean 335.8 ps, spread 53.4 ps over 5752 register and SRAM clock pins (at most 80 ps)
    pass  clk_core at slow: worst spread within a gated branch 13.5 ps (u_front.u_whitening.u_mid_gate.u_icg_clone4, 259 branches) (at most 20 ps)
          earliest 309.1 ps at u_back.u_delay.g_group[0].valid_q[4]$_DFF_P_/CLK
          latest 362.5 ps at u_rank.u_crossbar.slot_metric[300]$_DFF_P_/CLK
    info  clk_core at fast: insertion 180.7 to 208.4 ps, mean 194.7 ps, spread 27.7 ps over 5752 register and SRAM clock pins
    info  clk_core at fast: worst spread within a gated branch 9.5 ps (u_back.u_residual.u_gate_87.u_icg, 259 branches)

The spread after extraction is 53.4 ps, 5.3 ps above the tree's estimate
and 3.7 ps below the global route's, so the window's 30 ps of reserve held
with room. The earliest register sits behind a clone of the gate whose
branch was the latest in release 1.1. The SRAM clock pins arrive at 310.4
to 319.5 ps, inside the registers' range.

The check's test (``tests/test_layout_figures.py``, late leaf) turns one
leaf buffer of a gated branch into the kit's HB4xp67 delay cell. On trial
t3's layout the check then fails both judged lines::

    FAIL  clk_core at slow: insertion 309.1 to 452.7 ps, mean 336.0 ps, spread 143.6 ps over 5752 register and SRAM clock pins (at most 80 ps)
    FAIL  clk_core at slow: worst spread within a gated branch 120.4 ps (u_front.u_correlators.u_window_gate.u_icg_clone2, 259 branches) (at most 20 ps)

Sign-off and power of trial t3 against release 1.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial t3
   * - ``func`` setup at SS, hold at FF (sign-off)
     - +54.3 ps, +11.8 ps
     - +43.7 ps, +11.6 ps
   * - ``shift`` setup at SS
     - +241.8 ps
     - +239.8 ps
   * - clock skew (sign-off's ``clock_skew_ns``, registers at SS)
     - 87.4 ps, ``u_back.u_delay.g_group[9].g_skip.skip_q[72]`` to
       ``u_back.u_delay.g_group[0].start_q[5]``
     - 49.8 ps, ``u_front.u_framing.in_samples[19]`` to
       ``u_rank.u_crossbar.slot_metric[300]``
   * - port skew, clock slew at TT
     - 26.4 ps, 36.5 ps
     - 25.2 ps, 37.0 ps
   * - static IR drop, VDD and VSS
     - 0.77%, 0.61%
     - 0.77%, 0.61%
   * - standard-cell power over the whole run (sign-off's goal, at most
       24.286 mW)
     - 20.463 mW
     - 20.503 mW
   * - workload standard cells (``scripts/power.py``, TT): sequential,
       logic, clock tree
     - 29.026 mW: 9.720, 13.340, 5.966
     - 29.072 mW: 9.716, 13.333, 6.023
   * - idle, inner zone
     - 1.935 mW (6.7%), 18.424 mW (63.5%)
     - 1.968 mW (6.8%), 18.464 mW (63.5%)
   * - cells, utilization, SLVT, gated flops
     - 53,033, 50.8%, 17.1%, 98.4%
     - 52,995, 50.8%, 17.1%, 98.4%
   * - hold buffers (tree and global route)
     - 1,990
     - 1,933

Sign-off's clock skew is taken over the register clock pins at SS with its
own extraction, and its earliest pin is now a port register, which sits
25.2 ps ahead of the mean inside the port window. Setup lost 10.6 ps, about
what global route showed: release 1.1's skew had happened to favour the
worst paths into the ``u_regfile.u_pending_gate`` clones' enables. Power
rose 0.05 mW (0.2%), against the 3% allowed.

The run was a trial on release 1.1's placement and not the release: it ran
stage by stage from copied databases, not as one ``make signoff`` from an
empty build folder, and the own checks other than
``scripts/layout_figures.tcl``, the power script and the check's test
(shift timing, scan flush, four-state reset) were not run on it.

.. figure:: images/balanced_clock_tree_t3.png

   Trial t3 after the ECO stage, from ``flow/save_image.tcl``.
