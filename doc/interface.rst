Lancetfish-PPP interface
========================

This is what the ports and registers of ``lancetfish_ppp`` show, in enough
detail to verify the block from. The function behind them is in the
*Lancetfish-PPP specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - core clock, 1.0 ns
   * - ``rst_core_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``det_valid``
     - in
     - 1
     - west
     - ``clk_core``
     - a beat is present
   * - ``det_start``
     - in
     - 1
     - west
     - ``clk_core``
     - first beat of a codeword (only with ``det_valid``)
   * - ``det_bits``
     - in
     - 4
     - west
     - ``clk_core``
     - detected bits, lane ``j`` on bit ``j``, lane 0 first in time
   * - ``det_samples``
     - in
     - 32
     - west
     - ``clk_core``
     - equalized samples, two's complement, lane ``j`` on bits ``8j+7:8j``
   * - ``out_valid``
     - out
     - 1
     - east
     - ``clk_core``
     - an output beat is present, 88 cycles after its input beat
   * - ``out_start``
     - out
     - 1
     - east
     - ``clk_core``
     - first beat of a codeword, short ones included
   * - ``out_bits``
     - out
     - 4
     - east
     - ``clk_core``
     - corrected bits
   * - ``out_samples``
     - out
     - 32
     - east
     - ``clk_core``
     - samples, unchanged
   * - ``out_residuals``
     - out
     - 28
     - east
     - ``clk_core``
     - 7-bit residuals of the corrected stream, lane ``j`` on bits ``7j+6:7j``
   * - ``out_status``
     - out
     - 8
     - east
     - ``clk_core``
     - codeword status with ``out_start``, else 0
   * - ``clk_ring``
     - in
     - 1
     - south
     -
     - ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - south
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - ``clk_ring``
     - frame byte present
   * - ``ring_in_data``
     - in
     - 8
     - south
     - ``clk_ring``
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - ``clk_ring``
     - forwarded byte present, two cycles after it arrived
   * - ``ring_out_data``
     - out
     - 8
     - south
     - ``clk_ring``
     - forwarded byte, 0 while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - south
     - ``shift``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     - south
     - ``shift``
     - chain inputs, bits 7:0 on ``clk_core``, bit 8 on ``clk_ring``
   * - ``scan_out``
     - out
     - 9
     - south
     - ``shift``
     - chain outputs, tied low in the RTL

Output timing
-------------

An accepted beat on the ``det_`` ports in cycle ``t`` appears on the ``out_``
ports in cycle ``t + 88``. A dropped beat, or a beat ignored during reset,
gives no output beat. While ``out_valid`` is low, ``out_start`` and
``out_status`` are 0 and ``out_bits``, ``out_samples`` and ``out_residuals``
keep the values of the last output beat. After reset, before the first output
beat, those three are undefined. ``out_valid``, ``out_start``, ``out_status``,
``ring_out_valid`` and ``ring_out_data`` are 0 during and right after reset.

Register map
------------

Registers are 16 bits wide, addressed by an 8-bit address. Unused bits read 0
and are ignored on write. Addresses not listed read 0, and writes to them are
done without effect. Coefficient registers (shadow set) read back their shadow
value, and their reset value is also the reset value of the pending set and of
every active copy.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``INFO``
     - ro
     - 15:8 = 0x50, 3:0 = ``NUM_EVENTS``
     - 0x5007
     - block identity
   * - 0x01
     - ``CONTROL``
     - rw, shadow
     - 0 ``correct_en``
     - 0
     - correction enable
   * - 0x02
     - ``APPLY``
     - write: request; read: state
     - 1:0 state, 0 idle, 1 waiting, 2 busy
     - 0
     - write data is ignored
   * - 0x03
     - ``EVENT_EN``
     - rw, shadow
     - ``NUM_EVENTS``-1:0
     - all ones
     - event enables
   * - 0x04
     - ``THRESHOLD``
     - rw, shadow
     - 15:0, signed
     - 0
     - ``T``
   * - 0x08 to 0x0C
     - ``G0`` to ``G4``
     - rw, shadow
     - 5:0, signed
     - 0
     - target taps ``g``
   * - 0x10 to 0x12
     - ``F0`` to ``F2``
     - rw, shadow
     - 5:0, signed
     - ``F0`` 16, others 0
     - whitening taps ``f``
   * - 0x18 to 0x1E
     - ``H0`` to ``H6``
     - rw, shadow
     - 7:0, signed
     - 0
     - matched-filter taps ``h``
   * - 0x20 to 0x29
     - ``E0`` to ``E9``
     - rw, shadow
     - 14:0
     - 0
     - energy offsets; only ``E0`` to ``E(NUM_EVENTS-1)`` exist
   * - 0x30
     - ``CNT_CODEWORDS``
     - read; write clears
     - 15:0
     - 0
     - complete codewords decided
   * - 0x31
     - ``CNT_CORRECTED``
     - read; write clears
     - 15:0
     - 0
     - codewords corrected
   * - 0x32
     - ``CNT_UNCORRECTABLE``
     - read; write clears
     - 15:0
     - 0
     - complete codewords with ``S`` not 0, not corrected
   * - 0x33
     - ``CNT_SHORT``
     - read; write clears
     - 15:0
     - 0
     - short codewords closed
   * - 0x34
     - ``CNT_DROPPED``
     - read; write clears
     - 15:0
     - 0
     - dropped beats

Counters wrap at 65,536. ``CNT_CODEWORDS``, ``CNT_CORRECTED`` and
``CNT_UNCORRECTABLE`` count when the decision is made, 82 cycles after the
codeword's first beat. ``CNT_SHORT`` counts when the short codeword is
closed, and ``CNT_DROPPED`` when the beat is dropped, both two cycles after
the closing or dropped beat was on the ports.

Ring frames
-----------

A frame is at least six bytes: hop count, command, address, data low, data
high and a status slot. The node forwards every byte two ``clk_ring`` cycles
later and decrements byte 0. The node addressed by hop count 0 replaces bytes
3 to 5 with the result of its previous access and the answer status. The
field encoding is in the specification (*Register ring*). A register read
therefore takes two frames: a read frame starts it, and a later frame (a nop,
or the next access) returns the data.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Shadow write or ``APPLY`` while the apply state is busy
     - not performed, result "refused"
   * - Shadow write while an apply waits for a codeword
     - performed, and the waiting apply is cancelled (state idle)
   * - Shadow write or ``APPLY`` in the cycle of the codeword start that
       takes the waiting set
     - the start wins: the old shadow set is copied, state busy, the access is
       refused
   * - Ring frame addressed to the node while its previous access is still
       crossing
     - frame status busy, no access; the earlier result is returned later
   * - Counter read in a cycle in which it counts
     - returns the value before the increment
   * - Counter clear in a cycle in which it counts
     - the clear wins, the counter reads 0 afterwards
   * - Read or write access while the core is in reset (as the ring side sees
       it)
     - frame status "core in reset", no access
   * - Request raised before a core reset and still high after it
     - result "error", no access
   * - Core reset while an acknowledged response has not yet been captured
     - the responder holds acknowledge and response until the request drops,
       so the node captures the whole word
   * - Ring reset while an access crosses
     - the request drops, the responder clears its half, the result is lost
   * - SRAM read and write of one entry
     - cannot happen; the buffer's skip rule keeps the writer away from every
       unread entry
   * - ``det_start`` on consecutive beats
     - each beat but the last is a one-beat short codeword
   * - ``det_start`` with ``det_valid`` low
     - ignored
   * - Two frames back to back with one idle cycle, the second for the next
       node
     - the first node forwards both unchanged except its own answer bytes and
       the hop counts; answers never leave outside the addressed frame
