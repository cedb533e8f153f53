Release 1.2 under the clock-slew and hold bars
==============================================

The sign-off limits now hold two of the specification's targets that they
did not judge before: clock slew at every register clock pin at most 50 ps
at TT after extraction (*Clock tree*; the bar was 60 ps), and at least 5 ps
of hold slack at FF kept for the SoC's flat timing (*Timing budgets*; the
bar was 0 ps). This run rebuilds release 1.2's layout from the committed
files under those limits. Nothing in the RTL, constraints or flow changed;
the ECO script's clock-slew comment changed, which reruns that stage.

Run
---

``make signoff NUM_CORES=8`` under ``taskset -c 0-7``, from an empty build
folder in a clean clone of commit d5e3bf9 on a newly laid machine, started
at 04:56:53 and exited 0 at 07:44:52 (2 h 48 min). Release 1.2's build
folder was not on this machine, so its databases could not be compared by
MD5 sum; the comparison below is by the detailed router's markers, by every
figure of sign-off's record and by the layout picture.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Beside it
     - Result
   * - synthesis to placement
     - 9 min
     - ``make ci`` in a clean clone of 609d567, 4 threads on cores 8 to 11
       (passed, 67 tests in its last step)
     - 49,662 cells from synthesis, as release 1.2
   * - tree and its repair
     - 5 min
     - the same
     - not compared
   * - global route
     - 5 min 26 s
     - the same
     - not compared
   * - detailed route
     - 1 h 55 min 50 s
     - nothing after ``make ci`` ended
     - markers 19,048 / 4,110 / 3,365 / 251 / 19 / 0, as release 1.2
   * - ECO, final report, GDS
     - 3 min
     - nothing
     - ``clock slew: 0 drivers to SLVT, worst register clock pin 43.9 ps
       at SS``; no swap
   * - sign-off
     - 15 min
     - nothing
     - ``SIGNOFF PASS lancetfish_ppp: 28 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, faults``
   * - own checks and their tests
     - 14 min
     - nothing
     - all passed

Detailed routing took 1 h 56 min here against 2 h 32 min in the release
run, with the same markers at every iteration; the machine, not the
layout, differs.

Then ``signoff run signoff/lancetfish_ppp.toml --release --out
build/signoff_release`` on the same build: ``SIGNOFF PASS lancetfish_ppp:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``. ``make views`` was not run.

The two bars
------------

From sign-off's report (``build/signoff/lancetfish_ppp/report.json``):

.. list-table::
   :header-rows: 1

   * - Check item
     - Text
   * - ``clocks``, ``slew/func/TT``
     - ``36.987 ps (at most 50), u_front.u_matched_filter.stage6_valid$_SDFF_PP0_/CLK;
       0 of 5825 pins over``
   * - ``clocks``, ``slew/shift/TT``
     - the same
   * - ``goals``, ``hold_slack_ns``
     - ``0.011639 (at least 0.005)``

Sign-off's worst FF hold path runs from
``u_rank.u_crossbar.slot_metric[956]`` (QN) to the scan input of
``u_rank.beat_14[1]``, a ranking beat flop driven by a crossbar
slot-metric flop, the case that the integration notes give for release
1.2.

Same layout as release 1.2
--------------------------

- Every figure in ``runs/signoff.csv`` (release 1.2's record) equals this
  run's to the digits stored there, and sign-off's record check passed 19
  of 19.
- Setup +43.7 ps at SS, hold +11.6 ps at FF, clock skew 49.8 ps, port skew
  25.2 ps, IR 0.77% (5.36 mV), 52,995 cells, wire 339,436 um, standard-cell
  power 20.503 mW in sign-off; ``scripts/power.py`` 29.072 mW at full
  load, idle 6.8%, inner 63.5%.
- ``scripts/layout_figures.tcl``: ``clk_core`` insertion at SS 309.1 to
  362.5 ps, spread 53.4 ps; worst gated branch 13.5 ps
  (``u_front.u_whitening.u_mid_gate.u_icg_clone4``); at FF 27.7 ps and
  9.5 ps. Shift timing: hold into a scan input +33.1 ps (SS), +11.6 ps
  (FF).
- ``make image STAGE=6_final`` gives a picture byte for byte equal to
  ``images/release_1_2.png`` (same MD5 sum), so that picture stands for
  this run and is not stored twice.

The own checks' logs
--------------------

In ``make signoff`` the own checks' tests ran after the checks and wrote
their logs under the checks' names, so ``layout_figures_slow.log`` held the
late-leaf test's failing figures (spread 143.6 ps) and the real figures
were gone from the build. ``make layout-figures`` and ``make shift-timing``
were run again on the same build (4 threads) for the figures above. The
tests now log under names of their own (``layout_figures_slow_test.log``
and the like, commit 82fb89d); both tests were run again with that change
on this build (3 passed) and the checks' logs kept their passing figures.
