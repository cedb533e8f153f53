Lancetfish-PPP specification
============================

Lancetfish-PPP is the error-event parity post-processor of one actuator's read
channel. It takes four detected bits and their four equalized samples every
cycle of ``clk_core`` (1.0 GHz), finds the most likely dominant error event in
each 256-bit codeword whose 4-bit cyclic parity fails, flips that event's bits
and hands the corrected bits, samples and residuals to the LDPC front end,
exactly 88 cycles after they arrived. A byte-wide register ring on ``clk_ring``
(100 MHz) programs the coefficients and reads the counters. The drive SoC
carries two instances, one per actuator, on one ring.

This document fixes the function bit-exactly. The Python reference model
(``model/ppp_model.py``) follows it, and the testbench compares the RTL against
the model. Ports and registers are listed in the interface description
(*Lancetfish-PPP interface*). The block is hardened flat in ASAP7 with the
top module ``lancetfish_ppp``.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module, sign-off level
     - ``lancetfish_ppp``
   * - Core clock, period
     - ``clk_core``, 1.0 ns
   * - Ring clock, period
     - ``clk_ring``, 10 ns, asynchronous to ``clk_core``
   * - Resets
     - ``rst_core_n``, ``rst_ring_n``, active low, asynchronous at the pins
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` = 1)
   * - Event types
     - ``NUM_EVENTS`` = 7 (parameter, legal range 6 to 10; 7 comes nearest
       the planned 50,000 cells as placed, see *Floorplan and power grid*)
   * - Lanes per beat
     - 4
   * - Beats per codeword
     - 64 (256 bits)
   * - Latency
     - 88 ``clk_core`` cycles, fixed
   * - Buffer
     - four ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits)

Data path
---------

Beats and streams
~~~~~~~~~~~~~~~~~

A beat is the content of the ``det_`` ports in one cycle with ``det_valid``
high. It holds four bits ``a`` (``det_bits[j]``) and four samples ``y``
(``det_samples[8j+7:8j]``, two's complement) for lanes ``j`` = 0 to 3. Lane 0
is first in time. Within a codeword, beat ``b`` lane ``j`` is bit position
``k = 4b + j``.

A beat is *accepted* when it belongs to a codeword (see *Framing*). All
arithmetic below runs on the accepted stream, which has one slot per cycle.
A cycle without an accepted beat (``det_valid`` low, or a dropped beat) is a
gap, and every value taken from a gap slot is 0. Values that look back or
ahead therefore come from the accepted beats in the adjacent cycles, whatever
codeword they belong to and however long it turns out to be. This is what the
channel does, because intersymbol interference does not see framing. It also
makes the look-ahead decidable in time: a codeword's last positions need the
next two beats long before the length of the next codeword is known.

The detected bit enters the arithmetic as ``x = 2a - 1`` (+1 or -1), and as
``x = 0`` in a gap slot.

Residual
~~~~~~~~

::

   yhat[k] = g0 x[k] + g1 x[k-1] + g2 x[k-2] + g3 x[k-3] + g4 x[k-4]
   r[k]    = sat7(y[k] - yhat[k])

The target taps ``g0`` to ``g4`` are 6-bit signed (-32 to 31). ``y - yhat``
lies in -288 to 288, and ``sat7`` clamps it to -64 to 63. Both limits are
reached with full-scale samples.

Whitening
~~~~~~~~~

::

   w[k] = sat8(floor((f0 r[k] + f1 r[k-1] + f2 r[k-2]) / 16))

The taps ``f0`` to ``f2`` are 6-bit signed. The sum lies in -6,048 to 6,144,
so the quotient lies in -378 to 384, and ``sat8`` clamps it to -128 to 127.
Both limits are reachable. The floor is an arithmetic shift right by 4.

Matched filter
~~~~~~~~~~~~~~

::

   z[k] = floor((h0 w[k] + h1 w[k+1] + ... + h6 w[k+6]) / 64)

The taps ``h0`` to ``h6`` are 8-bit signed. Each product lies in -16,256 to
16,384, so the sum lies in -113,792 to 114,688 and ``z`` in -1,778 to 1,792.
``z`` is a 12-bit signed value with no saturation, because no input can leave
that range. The look-ahead reaches six positions, which is two beats.

Event table
~~~~~~~~~~~

An event is a pattern ``p`` of length ``L`` with entries +1, -1 and 0, the
first +1. ``NUM_EVENTS`` takes the first entries of this table.

.. list-table::
   :header-rows: 1

   * - Index
     - Pattern
     - L
     - Flipped offsets
     - Syndrome constant ``c``
   * - 0
     - ``+``
     - 1
     - 0
     - 0x1
   * - 1
     - ``+-``
     - 2
     - 0, 1
     - 0x8
   * - 2
     - ``+-+``
     - 3
     - 0, 1, 2
     - 0x5
   * - 3
     - ``+-+-``
     - 4
     - 0 to 3
     - 0xA
   * - 4
     - ``+-+-+``
     - 5
     - 0 to 4
     - 0x4
   * - 5
     - ``+-+-+-``
     - 6
     - 0 to 5
     - 0x3
   * - 6
     - ``+-0+-``
     - 5
     - 0, 1, 3, 4
     - 0x9
   * - 7
     - ``+-+-+-+``
     - 7
     - 0 to 6
     - 0x9
   * - 8
     - ``+0+``
     - 3
     - 0, 2
     - 0xC
   * - 9
     - ``+-+0+-+``
     - 7
     - 0, 1, 2, 4, 5, 6
     - 0x6

Events 6 and 7 have the same syndrome constant, so they have the same syndrome
at every position and always compete in one bin when both are built
(``NUM_EVENTS`` of 8 or more). The block as built has ``NUM_EVENTS`` = 7, so
event 7 is absent and the ranking crossbar's merge of the pair is not
generated; the RTL keeps it for the other legal sizes.

Correlators
~~~~~~~~~~~

For each enabled event ``e`` and each position ``k`` of a codeword:

::

   s     = -x[k]
   valid = (k + L - 1 <= 255) and x[k+i] = -s p[i] for every i with p[i] != 0
   c     = s (p0 z[k] + p1 z[k+1] + ... + p(L-1) z[k+L-1])
   m     = max(c - E[e], -32768)

``E[e]`` is a 15-bit unsigned energy offset. The sum of at most seven ``z``
values lies within plus or minus 12,544, so ``c - E`` lies in -45,311 to
12,544. The metric ``m`` is 16-bit signed. Its lower saturation is reached
(for example ``c`` = -2 with ``E`` = 32,767), and the upper one can never be,
so it is left out. A valid candidate only uses positions of its own codeword.
A disabled event gives no candidate.

Syndromes
~~~~~~~~~

The parity polynomial is ``g(x) = x^4 + x + 1``, and ``alpha`` is ``x`` modulo
``g``. Bit ``n`` of a 4-bit syndrome is the coefficient of ``x^n``. Codeword
bit ``k`` is the coefficient of ``x^(255-k)``, so the block syndrome is

::

   S = sum over k of a[k] alpha^(255-k)     (modulo g, over GF(2))

A candidate's syndrome is the syndrome of its flipped bits:

::

   syn(e, k) = sum over i with p[i] != 0 of alpha^(255-k-i) = alpha^u c[e],  u = (255 - k) mod 15

``alpha`` has order 15 and 255 is a multiple of 15, so ``u = (-k) mod 15``.
Every event has a nonzero syndrome at every position, and the four positions
of one beat give four different syndromes for each event.

Ranking
~~~~~~~

There is one bin for each nonzero syndrome value, 1 to 15. Bin ``sigma``
keeps the best valid candidate of the codeword whose syndrome is ``sigma``.
A higher ``m`` wins. Ties go to the lower position ``k``, then to the lower
event index.
Two candidates at one position meet in one bin only for events 6 and 7 (with
``NUM_EVENTS`` of 8 or more), and
those need opposite detected bits at offset 3, so the tie on the event index
never arises from the ports. The order is still fixed here for the hardware.

Decision and correction
~~~~~~~~~~~~~~~~~~~~~~~

Decisions are made only for complete codewords (64 beats). At the end of the
codeword the block syndrome ``S`` is known, and the codeword is corrected if
all of these hold:

* ``S`` is not 0,
* bin ``S`` holds a candidate,
* that candidate's ``m`` is greater than the threshold ``T`` (16-bit signed),
* correction is enabled (``CONTROL.correct_en``).

Correction flips bit ``k + i`` for every ``i`` with ``p[i] != 0`` of the
chosen candidate. All other bits pass unchanged, and so do all samples.

Output residuals
~~~~~~~~~~~~~~~~

The output residual of every position is the residual of the corrected
stream:

::

   r_out[k] = sat7(y[k] - (g0 xc[k] + g1 xc[k-1] + ... + g4 xc[k-4]))

where ``xc`` is the corrected stream with the same gap rule as above. Outside
a correction's window this equals the stored input-side residual, so the
hardware recomputes only positions ``k`` to ``k + L + 3`` of a corrected event
and takes the stored residual elsewhere. The window may run into the first
four positions of the next codeword when that codeword follows without a gap.

Coefficient sets
~~~~~~~~~~~~~~~~

A position is processed with the coefficient set of the codeword that it
belongs to, in every stage. So ``w`` of the next codeword's first positions,
used by the look-ahead of the current codeword, was made with the next
codeword's ``g`` and ``f``, while ``h`` is the current codeword's.

Framing and error cases
-----------------------

A codeword starts with an accepted beat that has ``det_start`` high. Beats
without ``det_start`` are appended while the codeword is open, and the 64th
beat completes it. ``det_start`` is ignored while ``det_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Case
     - Handling
   * - ``det_start`` while a codeword is open (before its 64th beat)
     - The open codeword is closed as short, and the beat starts a new codeword.
   * - ``det_valid`` low while a codeword is open
     - The open codeword is closed as short.
   * - Valid beat without ``det_start`` while no codeword is open
     - The beat is dropped. It produces no output beat and counts as a gap.
   * - ``det_start`` on consecutive beats
     - Each beat is a short codeword of one beat, except the last, which starts a new codeword.

A short codeword has 1 to 63 beats. Its beats pass at the same latency with
their bits unchanged, and it is never decided. Its residuals are the input-side
ones, except where the correction window of a codeword right before it runs
into its first positions.
Every dropped beat, short codeword, complete codeword, correction and
uncorrectable codeword is counted (see the register map).

Status
~~~~~~

``out_status`` is valid with ``out_start`` and 0 in every other cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 3:0
     - ``syndrome``
     - block syndrome ``S`` of a complete codeword, 0 for a short one
   * - 4
     - ``corrected``
     - an event was corrected
   * - 5
     - ``uncorrectable``
     - complete codeword with ``S`` not 0 that was not corrected
   * - 6
     - ``short``
     - the codeword has fewer than 64 beats
   * - 7
     - ``dropped``
     - at least one beat was dropped since the previous codeword started
       (for the first codeword after a core reset, since the reset)

Latency and pipeline
--------------------

Every accepted beat on the ``det_`` ports in cycle ``t`` is on the ``out_``
ports in cycle ``t + 88``. ``out_valid`` is therefore the accepted stream
delayed by 88 cycles, and ``out_start`` marks the first beat of each codeword,
short ones included. The latency does not depend on traffic, configuration or
corrections.

Stage numbers count the cycle in which a register holds beat ``b`` of a
codeword, with beat ``b`` on the ports in cycle ``b``. The decision of a
codeword depends on its last beat (``b`` = 63), so the last column gives the
cycle after the codeword's first beat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Cycles
     - Last beat done (cycle)
   * - 1
     - input register, apply tag
     - 1
     - 64
   * - 2 to 3
     - framing (stage 2), residual
     - 2
     - 66
   * - 4 to 5
     - whitening
     - 2
     - 68
   * - 6 to 9
     - matched filter, waiting 2 beats for look-ahead, then 2 cycles
     - 4
     - 72
   * - 10 to 13
     - correlators, waiting 2 beats for look-ahead, then 2 cycles
     - 4
     - 76
   * - 14
     - candidate syndrome and crossbar
     - 1
     - 77
   * - 15 to 16
     - per-bin selection tree
     - 2
     - 79
   * - 17
     - compare and keep (bins)
     - 1
     - 80
   * - 18 to 19
     - bin ``S`` select, threshold, descriptor
     - 2
     - 82
   * - 20 to 21
     - reserve (descriptor delay)
     - 2
     - 84
   * - 84 to 88
     - SRAM read data, read select, correction, residual update (2 cycles), output register
     - 5
     - beat 0 out in cycle 88

The descriptor of a codeword is delivered to the correction stage in exactly
the cycle in which that codeword's beat 0 leaves the SRAM (stage 84 of beat
0, cycle 84 after it arrived). A beat 0 that finds no descriptor in that cycle
belongs to a short codeword. The next descriptor can be made while the
previous codeword's last beats are still being corrected, because the
correction stage holds each descriptor from its beat 0 to its beat 63.

The matched filter's and the correlators' windows keep shifting for two
cycles after every accepted beat, with zeros entering, so that the last beats
before a gap are finished without waiting for the next codeword.

Buffer
------

The four SRAMs form one circular buffer of 256 entries. Entry ``e`` of SRAM
``n`` is buffer address ``64 n + e``. Each accepted beat is written at the
write pointer, which then advances by one, and read exactly the fixed latency
later, in the same order. An entry holds the four samples (bits 31:0), the
four detected bits (35:32) and the four input-side residuals (63:36, lane
``j`` at ``36 + 7j``). The write mask is tied high.

At a codeword start the write pointer skips to the next SRAM's entry 0,
unless it already stands on an entry 0, when the landing entry is at most 176
entries ahead of the read pointer (the oldest unread entry). Both pointers
carry a lap bit for this count, which is taken modulo 512, so a landing entry
that has lapped the read pointer is never mistaken for a near one. With
nothing unread the read pointer equals the write pointer, and the skip (at
most 63 entries) is always taken. Otherwise the pointer goes on to the next
entry.

The read pointer replays the write pointer 79 cycles later, and the writer
advances at most one entry a cycle, so after any skip the writer is at most
176 + 79 = 255 entries ahead of the reader and never reaches an unread entry,
whatever the pattern of short codewords. The skip is carried to the read side
with the codeword's first beat, and the read pointer takes the same step there.
In normal traffic every codeword fills one SRAM from entry 0. An SRAM never
reads and writes one entry in the same cycle.

Configuration
-------------

Registers
~~~~~~~~~

Every coefficient exists three times: in the shadow set that the ring writes,
in the pending set, and in one active copy per stage that uses it. The ring
reads the shadow set. The register map, access rules and reset values are in
the interface description.

Apply
~~~~~

A write to ``APPLY`` requests that the shadow set take effect. The request
waits for the next codeword start (a beat with ``det_valid`` and
``det_start``). In that cycle the shadow set is copied into the pending set
and the codeword is tagged. The tag travels with the codeword's first beat,
and each stage loads its active copy from the pending set when the tag reaches
it (the residual stage takes the shadow set directly, in the copy cycle). So a
codeword is processed with exactly one set, and every earlier codeword with
the previous one.

.. list-table::
   :header-rows: 1

   * - State
     - Shadow write
     - ``APPLY`` write
     - Codeword start
   * - idle
     - accepted
     - to waiting
     - no effect
   * - waiting
     - accepted, and cancels the request (to idle)
     - stays waiting
     - copy to pending, tag the codeword, to busy
   * - busy
     - refused
     - refused
     - no effect

The busy state ends when the tagged beat reaches the last stage that loads a
copy, the output-side residual update. A shadow write or ``APPLY`` in the same
cycle as a codeword start that leaves the waiting state is refused. An apply
without traffic therefore never locks the registers, and a codeword that
arrives during a rewrite takes either the whole old set or the whole new one.

Register ring
-------------

Framing
~~~~~~~

The ring is byte-wide on ``clk_ring`` and passes through both instances. A
frame is a burst of consecutive bytes with ``ring_in_valid`` high, and frames
are separated by at least one idle cycle. Every node forwards every byte two
cycles after it arrives (``ring_out_*`` in cycle ``t + 2`` for ``ring_in_*`` in
cycle ``t``). ``ring_out_data`` is 0 while ``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Inbound
     - Forwarded by the addressed node
   * - 0
     - hop count
     - hop count minus 1 (every node decrements it)
   * - 1
     - command: bits 1:0 = 0 nop, 1 read, 2 write, 3 reserved
     - unchanged
   * - 2
     - register address
     - unchanged
   * - 3
     - write data 7:0
     - result data 7:0
   * - 4
     - write data 15:8
     - result data 15:8
   * - 5
     - ignored
     - answer status
   * - 6 on
     - ignored
     - unchanged

A node is addressed when byte 0 arrives as 0. After that node the hop count
reads 255 and no later node matches. A node that has left ring reset ignores
everything until it has seen an idle cycle, so it never reads a data byte as a
hop count.

Accesses
~~~~~~~~

A read or write frame starts an access in the core domain. The access takes
longer than the frame, so its result is returned by the next frame addressed
to the node, in bytes 3 and 4, and a nop frame fetches it. One access crosses
at a time. The answer status byte is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - ``frame``
     - 0 accepted (or nop), 1 busy, the previous access is still crossing, 2
       the core is in reset, 3 reserved command. Only 0 starts an access.
   * - 3:2
     - ``result``
     - of the returned result: 0 done, 1 refused (shadow write or apply while
       busy), 2 error (the request met a core reset, no access), 3 no result
   * - 7:4
     - 0
     -

The node judges the frame and takes the result to return when byte 3
arrives, and starts the access when byte 4 arrives. The frame code is 3 for a
reserved command, else 1 while the previous access's handshake has not
finished (request high, or acknowledge not yet seen low), else 2 for a read or
write while the core is in reset, else 0. A nop is never answered "core in
reset". A result already captured is returned even in a busy frame. Every
addressed frame that reaches byte 3 takes the result, so a result is returned
once, then the node answers "no result" until the next access ends. Result
data is 0 for "no result", for writes, and for "refused" and "error". A frame
cut before byte 4 starts nothing.

Handshake
~~~~~~~~~

The ring node raises a request with a held word (write flag, address, data).
The request passes three flip-flops into ``clk_core``. The core's responder
performs the access, holds the response (result code and data) and raises the
acknowledge, which passes two flip-flops into ``clk_ring``. The node captures
the response, drops the request, and the responder drops the acknowledge once
it sees the request low. The node raises no request while the synchronized
acknowledge is high. These are the only data crossings. The resets are the
others: each reset pin has its own synchronizer, and ``rst_core_n`` also
passes a two-stage synchronizer into ``clk_ring``, so that the node can answer
"core in reset".

Resets
------

Both reset pins are asynchronous at the pin. Each passes a synchronizer of
two flip-flops in its own domain, and the synchronized reset is fanned out
through a registered tree (two levels). Reset is synchronous everywhere
behind it. Control and configuration state resets: valid bits, framing, beat
indices, bin valid bits, descriptor, pointers, counters, all coefficient
sets, the apply state, the ring node, the handshake and the output control
(``out_valid``, ``out_start``, ``out_status``, ``ring_out_valid``,
``ring_out_data``). Datapath registers have no reset, because a valid bit
qualifies them. The synchronized reset is ORed into the enable of every clock
gate in front of reset state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_core_n`` alone
     - empties the pipeline (no output beat comes from a beat accepted before
       the reset), clears registers and counters, and ignores ``det_`` inputs
       until released. The responder keeps a raised acknowledge and its
       response while the synchronized request is high, and answers a request
       that it has not seen low since the reset ended with result "error" and
       no access.
     - 32 ``clk_core`` cycles (the ring's monitor of the core reset must see it)
   * - ``rst_ring_n`` alone
     - drops the frame under way, forwards nothing until an idle cycle, drops
       the request (the responder then clears its half), loses a result not
       yet returned
     - 8 ``clk_ring`` cycles
   * - both
     - both effects; each pin must meet its own minimum
     - both minimums

The core's path is two synchronizer stages and two tree levels, and the
registers behind clock gates need one more cycle for the enable, so five
cycles clear it. The minimum of 32 cycles is set by the ring side, whose
two-stage monitor in ``clk_ring`` must sample the pin low at least once. The
ring side needs two synchronizer stages, two tree levels and one enable
cycle, so 8 cycles give margin.

Counting the first rising edge of ``clk_core`` after ``rst_core_n`` rises as
edge 1, the ``det_`` ports sampled at edges 1 to 4 are ignored, and the beat
sampled at edge 5 is the first that can be accepted. The ring node likewise
ignores ``ring_in`` until it samples ``ring_in_valid`` low at an edge after
its own reset has ended, and the first frame after that is served normally.

Clock gating and scan
---------------------

Every clock gate is an ``ICGx1_ASAP7_75t_L`` behind the wrapper
``ppp_clock_gate``, with its test enable on ``scan_en``. Each pipeline stage's
registers are gated by the stage's valid, the bins included, and the
configuration copies and counters by their load enables. The enables come
from registers, so no gate enable is on a long path. At least 85% of the
flip-flops are behind a gate.

Scan is full and uses the kit's scan flip-flop, swapped in after synthesis.
There are nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk_core``
and ``scan_in[8]`` to ``scan_out[8]`` on ``clk_ring``. No chain mixes clocks,
and no chain ends on a synchronizer's first stage. The RTL declares the scan
ports and ties ``scan_out`` low until stitching.

Sign-off's ``shift`` mode holds ``scan_en`` at 1, which stops every clock
gate in the timer, so the chains behind the gates are also timed on the
final layout with ``scan_en`` free, at SS and FF with the 5% derates
(``scripts/shift_timing.tcl``). Any violation or unclocked flip-flop fails
it.

Clock tree
----------

``clk_core`` enters at the west edge and reaches about 5,750 register and
SRAM clock pins spread over the 178 x 89 um core, behind some 260 clock
gates. ``clk_ring`` reaches 81 registers at the south edge and is not
critical. The targets below follow from the block's size and the stage
budget (see *Timing budgets*).

- Clock slew at every register clock pin at most 50 ps at TT after
  extraction, which sign-off judges. The flow sees only SS and FF and
  estimates before routing. The trunk keeps the tree builder's BUFx12 with
  no slew target of its own, and the buffers below the clock gates are
  sized for 35 ps at SS. A gated leaf holds 8 scan flip-flops on average
  and 16 at most, about 4 to 8 fF of clock pins
  (0.46 fF each at SS). Sixteen pins within 20 um take 30 to 60 um of wire.
  At SS, with a 30 ps edge at its input, a BUFx2 gives a 35 ps edge into
  about 5 fF, a BUFx3 into 8 fF, a BUFx5 into 12 fF and a BUFx6f into
  15 fF, so leaves take a BUFx2 to a BUFx12 with their wire. A BUFx24
  would drive a 10 fF leaf with a 17 ps edge, for six times the internal
  energy of a BUFx4 (5.9 against 1.0 fJ a cycle at TT), and its 2.3 fF of
  input loads the clock gate in front of it.
- Insertion at SS about 330 ps and at FF about 190 ps. From the west pin to
  the east SRAMs is about 180 um of trunk, four or five BUFx12 levels
  (40 to 45 ps each at SS with their wire), a clock gate (about 20 ps), a
  head buffer (30 to 50 ps) and a leaf. The port budgets count from the
  mean insertion measured once the tree is built, not from this figure.
- Skew within one gated branch (the registers behind one clock gate) at
  most 20 ps, and across all register and SRAM clock pins of ``clk_core``
  at most 80 ps at SS after extraction. Every picosecond between a launch
  and a capture register comes out of the 800 ps stage, and hold repair pays
  for the rest. ``scripts/layout_figures.tcl`` judges both on the final
  layout and names the pins that set the earliest and latest insertion.
- Port registers within sign-off's window of 30 ps about the mean.

The SRAMs are balanced with the registers rather than clocked ahead of
them, so that one bound covers every clock pin. The SRAM model has a single
typical corner, and its 50 ps setup and hold and 218 ps clock-to-output
apply at SS and FF alike, so the SRAM figures here are estimates. Setup
does not decide the choice. With the SRAMs 40 to 95 ps ahead of the
registers at SS (release 1.1), the worst write path into an SRAM had 480 ps
of setup slack at SS and the worst read path 636 ps, and clocking the SRAMs
with the registers moves about 65 ps from the read paths to the write
paths. Hold at the SRAM inputs costs buffers instead. A register that
drives an SRAM input directly (about 40 ps from clock to output at FF)
misses the 50 ps hold time at FF by 20 to 30 ps when both are clocked
together, and the tree stage's hold repair then puts delay on that input.
In the trial of this tree on release 1.1's placement (run record
*Balanced clock tree*), the SRAM inputs had 13.8 ps of hold slack at FF
after that repair (release 1.1: 18.6 ps), and the repair inserted 1,843
hold buffers in the whole block (release 1.1: 1,872).

The tree is built as follows (``flow/config.mk``, CTS):

- Clock gates are placed among their flip-flops. After global placement,
  a gate whose registers spread wider than 30 um is cloned, one gate for
  each group of registers (split at the median of the longer side until
  every group fits), and each gate stands at the centre of its group
  (``flow/clone_gates.tcl``). Below a gate there are then a head buffer
  and one leaf level, so a gated branch runs about 55 ps at SS (the gate and
  the head) behind a free leaf on the same trunk buffer. The builder adds
  trunk levels and delay buffers to even this out, and the balancing step
  below corrects what remains.
- The builder uses BUFx12 for the trunk and for the head of every gated
  net, with sink clusters of at most 16 flip-flops within 20 um. It stops
  dividing a sparse tree at 15 sinks whatever their spread, so a leaf wider
  than 20 um is split afterwards into sibling buffers driven from the same
  input (``flow/split_leaves.tcl``).
- The SRAM clock pins leave the net before the build, so that the builder
  does not give the SRAMs a macro tree of their own. Each SRAM then gets its
  own BUFx12 beside its pins, driven from the branch of the nearest ungated
  register leaf (``flow/sram_clock.tcl``).
- Every buffer below a clock gate then gets the smallest size from BUFx2 to
  BUFx24 whose slew at its loads stays within 35 ps at SS on the placement
  estimate (``flow/size_clock_tree.tcl``). The trunk above the gates keeps
  its BUFx12. Sizing for slew alone gives each branch a delay of its own. A
  BUFx2 head that drives two or three leaf buffers takes about 50 ps, and a
  BUFx6f leaf into 16 flip-flops about 30 ps. Release 1.1 stopped at this
  step, and its spread at SS after extraction grew to 92.6 ps over the
  register clock pins and to 141.5 ps with the SRAMs, against 89.1 ps in
  release 1.0.
- Every branch is then brought into a window of 50 ps about the median
  insertion at SS on the placement estimate (``flow/balance_clock_tree.tcl``).
  A branch is what one delay buffer can move: the registers behind one
  clock gate, one SRAM, or the free registers of one leaf. A branch is early
  when its earliest pin is below the window and late when its latest pin is
  above it. An early branch gets a BUFx2 in front of its gate (or of its SRAM
  buffer or free registers), 18 to 24 ps each, as long as its latest pin
  stays inside the window. A late branch has the slowest buffer below its
  gate on the path to its latest pin made larger. A branch whose own pins
  spread over more than 12 ps gets the same treatment towards its latest
  pin, among the buffers that do not also feed its earliest pin. Several
  steps of the kit's size ladder are slower at a light load (BUFx3 to BUFx4,
  BUFx6f to BUFx8), so up to three larger sizes are tried, and one is kept
  only if the latest pin comes earlier with it. This repeats for up to
  twelve rounds, with the estimate redone after each. The trunk is not
  resized. The estimate read release 1.1's register spread 5% above
  extraction (97.4 against 92.6 ps), so the window leaves about 30 ps of the
  80 ps target for that difference and for routing, and the 12 ps within a
  branch leaves 8 ps of its 20 ps target.
- The tree's wire estimate is the clock nets' own figure from extraction
  (37 ohm/um and 0.17 fF/um over clock nets longer than 30 um, vias
  included), not a single layer's. The router takes clock nets on M4 to M7,
  but the leaves reach their pins on M2 and M3.

The run records give the figures of each run against these targets.

Floorplan and power grid
------------------------

Sizes
~~~~~

We planned about 50,000 cells as placed. The first placements of the full
design gave 51,514 cells at ``NUM_EVENTS`` = 8 and 48,966 at 7 (run record
*Trial placement and the choice of NUM_EVENTS*), so the block is built with 7,
the nearer of the two. A scan flip-flop is 0.3645 um2 and
other cells average about 0.09 um2, so we expect 6,500 to 7,500 um2 of cells
plus 936 um2 of SRAM (four of 8.36 x 28 um). At 48% starting utilization this
gives a core of about 16,500 um2, near 182 x 91 um at 2:1. The floorplan
script computed the outline from the synthesized area, and it is now fixed
(see RTL freeze below).

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 3acea7a, the last change to ``rtl/``
(``NUM_EVENTS`` = 7). The first full pass to GDS and its sign-off run called
for no RTL change: the two checks that failed there, static IR drop and the
slew of the ``scan_en`` tree, have physical causes and physical fixes. The
outline at 48% starting utilization and 2:1 is fixed with the RTL:

- core 177.822 x 89.100 um (15,843.9 um2), from (2.160, 2.160) um;
- die 182.142 x 93.420 um (17,015.7 um2).

The floorplan check (``scripts/check_floorplan.py``, in ``make ci``) fails a
placement whose die or core differs from these. A later RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in
the run records with that reason.

Placement
~~~~~~~~~

Data flows west to east. From the west edge: input registers and framing,
residual, whitening and matched filter, the correlator array, the ranking bins
in the middle, then decision, buffer, correction and the output registers at
the east edge. The four SRAMs stand in the east quarter, two flush with the
north core edge and two with the south edge, with their pin edges facing west
to the logic and a channel of at least 10 um in front of each pin edge. The
ring node, register file and synchronizers sit at the south edge near the
middle. Pins: ``det_`` and ``clk_core`` on the west edge, ``out_`` on the east
edge, ``ring_``, ``scan_``, ``clk_ring`` and the resets on the south edge.

Power grid
~~~~~~~~~~

Signals are routed on M1 to M7. The grid has M1 and M2 rails, M5 and M6
straps over the logic and over the SRAMs' M4 rails, and an M8 and M9 mesh
whose M9 straps are the block's supply pins. Static IR drop must stay within
1% of the supply on each rail, fed at the M9 pins, with 2 mW for each SRAM.
The SoC grid above takes the other 1% of the 2% that the requirements allow.

The grid (``flow/pdn.tcl``) has M5 and M6 straps at a 2.7 um pitch, M7 and M8
at 7.2 um, M9 at 10.8 um over the whole core, and M5 at 1.08 um over each
SRAM, joined to its M4 rails. The first grid (M5 and M6 at 5.4 um, M7 and M9
at 21.6 um) dropped 6.26% at the SRAMs in run *First full pass to GDS*,
because no M9 strap reached the outer SRAM column and the thin M5 straps
carried each SRAM's current alone; the present grid read 0.77% on that
run's placement.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) a scan flip-flop's clock-to-output
(about 90 ps) and setup (25 ps), the 30 ps setup uncertainty and the 5%
derate leave about 800 ps of logic and wire per stage, and about 730 ps into
a clock gate's enable. Hold uses 8 ps of uncertainty, and the block keeps
5 ps in hand for the SoC's flat timing. Port budgets: inputs on the west edge
arrive 400 ps after the clock, outputs on the east edge must be stable 500 ps
before it, and the ring and scan ports have 4.5 ns each way of their 10 ns.
``clk_ring`` and ``clk_core`` are asynchronous, and the handshake and resets
are bounded to 1.0 ns by ``set_max_delay``.
