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
