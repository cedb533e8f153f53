Design review
=============

The block plan was reviewed against the requirements before design work, and
a second set of cases was found later by reading the plan against the
requirements. The revised *Clock tree* section of the specification was
reviewed on its own for release 1.2. Each row is a failing case that
held for the plan, with the fix now in the specification and the bench run
(``+test=NAME`` of the testbench) or layout run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Residuals near a codeword start ignored the previous codeword's bits:
       with g = (8, 14, 10, 4, 1) and a preceding 0000, error-free bits 0 to 3
       gave residuals of -29, -15, -5, -1, and an error at bit 0 was missed.
     - high
     - History and look-ahead come from the accepted beats in adjacent cycles,
       zeros only across a gap. The output side recomputes a correction
       window into the next codeword.
     - ``edges``, ``workload``
   * - An apply followed by a quick shadow rewrite split one codeword between
       two coefficient sets.
     - high
     - Shadow set copied into a pending set at the codeword start and tagged
       to that codeword. Each stage loads from the pending set when the tag
       reaches it, and writes are refused until the last stage has loaded.
     - ``apply``
   * - A core reset between acknowledge and capture tore a ring read, and a
       core leaving reset first performed a stale request.
     - high
     - The responder holds acknowledge and response while the request is
       high, and answers a request not seen low since its reset with an error
       and no access.
     - ``reset_core``
   * - Registers behind clock gates kept random values through reset.
     - high
     - Only control and configuration state resets, and the synchronized reset
       is ORed into those gates' enables.
     - ``reset_both``, gate-level runs from random and all-ones starts, the
       the four-state reset check ``scripts/reset_xcheck.py`` on the final
       netlist
   * - The look-ahead windows stopped at a codeword followed by idle, so its
       last positions were ranked only with the next codeword.
     - medium
     - Both windows shift for two cycles after every accepted beat.
     - ``inner``
   * - The one-cycle residual did not fit 800 ps.
     - medium
     - Residual and output residual update take two cycles each, paid from
       the latency reserve.
     - placed timing at SS, run *Trial placement and the choice of
       NUM_EVENTS*
   * - The next codeword's descriptor reached the previous codeword's last
       beats.
     - medium
     - The correction stage takes each descriptor with its own beat 0 and
       holds it for the codeword.
     - ``edges``
   * - The block used the whole 2% IR-drop budget.
     - medium
     - The block takes 1% of each rail, the SoC grid the other 1%.
     - sign-off's static IR check: failed in run *First full pass to GDS*
       (6.26% on VDD) and passes with the dense grid in run *Dense grid,
       slew margin and swap ECO* (0.77% on VDD)
   * - Shift paths through clock gates were untimed in the flow.
     - medium
     - The flow's SDC leaves ``scan_en`` free, only sign-off's modes hold it.
     - sign-off timing in ``shift`` (+225.9 ps setup at SS, +6.3 ps hold at
       FF, run *Dense grid, slew margin and swap ECO*)
   * - Bins gated by their write enable put the 16-bit compare into a gate
       enable.
     - low
     - Bins are gated by the stage valid and keep through a mux.
     - placed timing at SS
   * - A 12-bit saturation of ``z`` is dead logic.
     - low
     - ``z`` has no saturation, and the specification proves its range.
     - sign-off coverage (99.9% of lines, 99.1% of branches)
   * - Events 6 and 7 share a syndrome at every position.
     - low
     - The event table states it.
     - ``tests/test_model.py``
   * - After one short codeword every later codeword was split across two
       SRAMs.
     - low
     - The write pointer skips to the next SRAM at a codeword start (see the
       second review for the corrected rule).
     - ``framing``
   * - A node leaving ring reset in mid-frame read a data byte as a hop
       count.
     - low
     - Frames are separated by an idle cycle, and a node waits for one.
     - ``reset_ring``
   * - The SRAM write mask needed 64 hold-buffered inputs per SRAM.
     - low
     - The mask is tied high.
     - synthesis netlist
   * - Flat SoC timing reads hold 4 to 6 ps worse than the block alone.
     - low
     - The block keeps 5 ps of hold in hand.
     - hold repair margin of 15 ps in the flow; sign-off's hold bar, slack
       at least 5 ps at FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One-beat codewords in cycles 0 to 3 spread over entry 0 of every SRAM,
       and a full codeword from cycle 4 wrapped onto the unread entry 0 of
       SRAM 0. A full codeword, two one-beat codewords and a skip could also
       overwrite an unread entry.
     - high
     - A skip is taken only when the landing entry is at most 176 entries
       ahead of the read pointer, counted with a lap bit, so the writer stays
       within 255 entries of the reader. A rule of "at least 80 entries" on
       8-bit pointers still overwrote, because a landing entry that had lapped
       the read pointer looked far ahead.
     - ``framing`` (both patterns)
   * - An apply without traffic made shadow writes busy until a codeword
       came, so firmware could not load another set.
     - medium
     - While the apply waits, shadow writes are accepted and cancel it. Busy
       lasts only from the copy to the last stage's load.
     - ``apply``
   * - Sign-off's ``shift`` mode holds ``scan_en`` at 1, so OpenSTA passes no
       clock through the gates, and shift hold between gated flip-flops is
       never checked on the final layout.
     - medium
     - A script of ``make signoff`` times shift with ``scan_en`` free on the
       final netlist and parasitics at both corners, failing on any violation
       or unclocked flip-flop.
     - ``scripts/shift_timing.tcl`` in ``make signoff``, run *First full
       pass to GDS* (hold +23.0 ps at SS and +8.5 ps at FF into the scan
       inputs, no unclocked flop)
   * - A queue of decisions sized for complete codewords overflowed with many
       one-beat codewords, and a lost entry shifted every later decision.
     - high
     - Decisions are made only for complete codewords and delivered in the
       exact cycle in which their beat 0 leaves the SRAM. A beat 0 without
       one belongs to a short codeword.
     - ``framing``, ``random``
   * - A node's late answer and a frame it had to forward needed the same
       output cycles.
     - high
     - A node answers only inside the frame addressed to it. A read's data is
       returned by the next frame addressed to the node, and a frame that
       arrives while an access crosses is answered busy.
     - ``ring``
   * - The look-ahead of a complete codeword used the next codeword's values,
       which the plan took as 0 once that codeword proved short, too late for
       the decision.
     - medium
     - Neighbouring values come from the accepted beats in adjacent cycles,
       whatever the length of their codeword.
     - ``edges``

Clock tree review
-----------------

The *Clock tree* section was read against the requirements alone, and three
cases were worked through it with the kit's Liberty tables and the
section's own wire estimate: a leaf of 16 flip-flops over 20 um, the longest
trunk branch from the west pin to the east SRAMs, and an SRAM write path at
SS and FF. The gated leaf met its 20 ps with 0.9 ps to spare, and one BUFx2
in front of a gate was confirmed at 18 to 24 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A gated branch has a head buffer as well as its gate, so in the
       model of the longest branch a free leaf came 45 to 72 ps earlier than
       the gated branches. The balancing step moved only gated branches and
       SRAMs, which left the spread at 73 to 82 ps on the estimate.
     - high
     - The free registers of each leaf are a branch of the balancing step,
       and the window is taken over every clock pin, registers and SRAMs.
     - balancing log and tree figures of trial t3, run *Balanced clock
       tree*; ``scripts/layout_figures.tcl`` on trial t3's final layout
       (53.4 ps over every register and SRAM clock pin at SS)
   * - Upsizing the slowest buffer on the way to a late pin could pick a
       trunk BUFx12, which moves its neighbours as much, and five of nine
       steps of the kit's size ladder are slower at a light load (BUFx3 to
       BUFx4 adds 6.4 ps at SS).
     - medium
     - Only buffers below a gate, or a free leaf's own buffer, are upsized.
       Up to three larger sizes are tried and one is kept only if the
       branch's latest pin comes earlier. Early and late are defined by the
       branch's earliest and latest pins.
     - balancing log of trial t3 (buffers left as they were), run
       *Balanced clock tree*
   * - A register driving an SRAM input directly misses the SRAM's 50 ps
       hold time at FF by 19 to 30 ps when the SRAM is clocked with the
       registers, not the 30 ps of slack that the section gave.
     - medium
     - The section states the miss and that the tree stage's hold repair
       covers those inputs. The SRAMs stay balanced so that one bound covers
       every clock pin.
     - SRAM input hold at FF after the tree's repair in trials t1 and t3
       (13.8 ps), and sign-off hold at FF on trial t3's routed layout
       (+11.6 ps over the block), run *Balanced clock tree*
   * - The SRAM slack figures rest on a model with one typical corner but
       were not marked as estimates.
     - low
     - The section marks them as estimates.
     - specification, *Clock tree*
   * - The kit gives 253 to 301 ps of insertion at SS and 149 to 174 ps at
       FF for the longest branch, against the section's 400 and 250 ps.
     - low
     - The section gives about 330 and 190 ps, the means of release 1.1
       after extraction, and says that the port budgets count from the
       mean measured after the tree.
     - insertion lines of ``scripts/layout_figures.tcl``
   * - Sixteen flip-flops are 7.4 fF of clock pins and need 33 to 62 um of
       wire within 20 um, so leaves need up to a BUFx12, not a BUFx6f.
     - low
     - The section gives 4 to 8 fF of pins, 30 to 60 um of wire and a BUFx2
       to a BUFx12.
     - buffer sizes of the tree stage (``flow/size_clock_tree.tcl``), run
       *Balanced clock tree*
