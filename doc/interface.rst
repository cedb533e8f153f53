Lancetfish-PPP interface
========================

This is what the ports and registers of ``lancetfish_ppp`` show, in enough
detail to verify the block from. The function behind them is in the
*Lancetfish-PPP specification*. Cycle numbers below count ``clk_core``
cycles, with the beat in question on the ports in cycle 0 and taken at the
rising edge that ends it.

Ports
-----

Reset gives the value that an output takes while its reset acts. Inputs have
none.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Reset
     - Description
   * - ``clk_core``
     - in
     - 1
     - west
     -
     -
     - core clock, 1.0 ns
   * - ``rst_core_n``
     - in
     - 1
     - south
     - async
     -
     - core reset, active low
   * - ``det_valid``
     - in
     - 1
     - west
     - ``clk_core``
     -
     - a beat is present
   * - ``det_start``
     - in
     - 1
     - west
     - ``clk_core``
     -
     - first beat of a codeword (only with ``det_valid``)
   * - ``det_bits``
     - in
     - 4
     - west
     - ``clk_core``
     -
     - detected bits, lane ``j`` on bit ``j``, lane 0 first in time
   * - ``det_samples``
     - in
     - 32
     - west
     - ``clk_core``
     -
     - equalized samples, two's complement, lane ``j`` on bits ``8j+7:8j``
   * - ``out_valid``
     - out
     - 1
     - east
     - ``clk_core``
     - 0
     - an output beat is present, 88 cycles after its input beat
   * - ``out_start``
     - out
     - 1
     - east
     - ``clk_core``
     - 0
     - first beat of a codeword, short ones included
   * - ``out_bits``
     - out
     - 4
     - east
     - ``clk_core``
     - not reset
     - corrected bits
   * - ``out_samples``
     - out
     - 32
     - east
     - ``clk_core``
     - not reset
     - samples, unchanged
   * - ``out_residuals``
     - out
     - 28
     - east
     - ``clk_core``
     - not reset
     - 7-bit residuals of the corrected stream, lane ``j`` on bits ``7j+6:7j``
   * - ``out_status``
     - out
     - 8
     - east
     - ``clk_core``
     - 0
     - codeword status with ``out_start``, else 0
   * - ``clk_ring``
     - in
     - 1
     - south
     -
     -
     - ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - south
     - async
     -
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - ``clk_ring``
     -
     - frame byte present
   * - ``ring_in_data``
     - in
     - 8
     - south
     - ``clk_ring``
     -
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - ``clk_ring``
     - 0
     - forwarded byte present, two cycles after it arrived
   * - ``ring_out_data``
     - out
     - 8
     - south
     - ``clk_ring``
     - 0
     - forwarded byte, 0 while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - south
     - ``shift``
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     - south
     - ``shift``
     -
     - chain inputs, bits 7:0 on ``clk_core``, bit 8 on ``clk_ring``
   * - ``scan_out``
     - out
     - 9
     - south
     - ``shift``
     - follows its chain
     - chain outputs, tied low in the RTL. In the netlist each is the
       inverted output of its chain's last flop and toggles in functional
       operation

Output timing
-------------

An accepted beat on the ``det_`` ports in cycle ``t`` appears on the ``out_``
ports in cycle ``t + 88``. A dropped beat, or a beat ignored during reset,
gives no output beat. While ``out_valid`` is low, ``out_start`` and
``out_status`` are 0, and ``out_bits``, ``out_samples`` and ``out_residuals``
keep the values of the last output beat. After reset, before the first output
beat, those three are undefined.

Resets
------

Both reset pins are asynchronous and pass a two-flop synchronizer and two
register levels in their own clock domain, so their clock must run. Edges
below are counted from the first rising edge after the pin changes, as edge
1. A pin change that meets the synchronizer's setup window can move every
count by one edge.

``rst_core_n`` must stay low for at least 32 ``clk_core`` cycles. The core
runs on normally at edges 1 to 4 after the pin falls, and from edge 5 on
``out_valid``, ``out_start`` and ``out_status`` are 0 and nothing is accepted.
Beats still in the pipeline at edge 5 are lost. The reset returns all
registers to their reset values, the shadow set, the pending set and every
active copy included, and sets ``APPLY`` to idle, so the coefficients must be
written and applied again after every core reset. After the pin rises, the
``det_`` ports sampled at edges 1 to 4 are ignored and the beat sampled at
edge 5 is the first that can be accepted. A codeword start among the ignored
beats starts nothing and is not counted. A read or write frame that is not
busy is answered "core in reset" when ``rst_core_n`` was low at the
``clk_ring`` edge before the one that samples its byte 3.

``rst_ring_n`` must stay low for at least 8 ``clk_ring`` cycles. The node
forwards normally at edges 1 to 4 after the pin falls, and from edge 5 on
``ring_out_valid`` and ``ring_out_data`` are 0. The node's request rises at
the edge after a frame's byte 4 is sampled, so a frame whose byte 4 is
sampled at edge 4 or later starts nothing, and an accepted one whose byte 4
is sampled at edge 3 or earlier is performed and its result lost. After the pin rises the node
ignores ``ring_in`` until it samples ``ring_in_valid`` low at an edge after
its own reset has ended, which is edge 5 (or 6). The ring master must
therefore keep ``ring_in_valid`` low for 6 ``clk_ring`` cycles after the
release. A frame begun earlier is either ignored whole or served whole, and
is never taken up in its middle. A ring reset leaves the register file, the
coefficient sets and the counters as they are.

Either pin may be released first, and each may be pulsed alone while the
other clock domain runs.

Register map
------------

Registers are 16 bits wide, addressed by an 8-bit address. Bits outside a
register's field read 0 and are ignored on write, and signed fields read back
without sign extension (``G0`` written with 0xFFFF reads 0x003F). Addresses
not listed read 0, and writes to them are performed without effect. With
``NUM_EVENTS`` = 7 this includes 0x27 to 0x29 (``E7`` to ``E9``).
Coefficient registers read back their shadow value, never the active one,
and their reset value is also the reset value of the pending set and of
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
     - read only, write without effect
     - 15:8 = 0x50, 3:0 = ``NUM_EVENTS``
     - 0x5007 (constant)
     - block identity
   * - 0x01
     - ``CONTROL``
     - read, write, shadow
     - 0 ``correct_en``
     - 0x0000
     - correction enable
   * - 0x02
     - ``APPLY``
     - write: request; read: state
     - 1:0 state, 0 idle, 1 waiting, 2 busy
     - 0x0000
     - write data is ignored
   * - 0x03
     - ``EVENT_EN``
     - read, write, shadow
     - ``NUM_EVENTS``-1:0 (6:0)
     - 0x007F
     - event enables
   * - 0x04
     - ``THRESHOLD``
     - read, write, shadow
     - 15:0, signed
     - 0x0000
     - ``T``
   * - 0x08 to 0x0C
     - ``G0`` to ``G4``
     - read, write, shadow
     - 5:0, signed
     - 0x0000
     - target taps ``g``
   * - 0x10 to 0x12
     - ``F0`` to ``F2``
     - read, write, shadow
     - 5:0, signed
     - ``F0`` 0x0010, others 0x0000
     - whitening taps ``f``
   * - 0x18 to 0x1E
     - ``H0`` to ``H6``
     - read, write, shadow
     - 7:0, signed
     - 0x0000
     - matched-filter taps ``h``
   * - 0x20 to 0x26
     - ``E0`` to ``E6``
     - read, write, shadow
     - 14:0
     - 0x0000
     - energy offsets, one for each event (``E0`` to ``E(NUM_EVENTS-1)``)
   * - 0x30
     - ``CNT_CODEWORDS``
     - read, and any write clears
     - 15:0
     - 0x0000
     - complete codewords decided
   * - 0x31
     - ``CNT_CORRECTED``
     - read, and any write clears
     - 15:0
     - 0x0000
     - codewords corrected
   * - 0x32
     - ``CNT_UNCORRECTABLE``
     - read, and any write clears
     - 15:0
     - 0x0000
     - complete codewords with ``S`` not 0, not corrected
   * - 0x33
     - ``CNT_SHORT``
     - read, and any write clears
     - 15:0
     - 0x0000
     - short codewords closed
   * - 0x34
     - ``CNT_DROPPED``
     - read, and any write clears
     - 15:0
     - 0x0000
     - dropped beats

Only a write to a shadow register or to ``APPLY`` can be refused (see below).
Reads, counter clears and writes to ``INFO`` or to unused addresses are
always performed and answer "done".

Apply and counter timing
~~~~~~~~~~~~~~~~~~~~~~~~

An ``APPLY`` write in the idle state sets the state to waiting. The next
codeword start (a beat with ``det_valid`` and ``det_start``, in cycle 0)
copies the shadow set into the pending set and tags that codeword. ``APPLY``
then reads busy from cycle 1 to cycle 85, while the tagged beat 0 passes the
stages that load their copies, and idle again from cycle 86. In the idle and
busy states a codeword start changes nothing.

Counters wrap at 65,536. ``CNT_CODEWORDS``, ``CNT_CORRECTED`` and
``CNT_UNCORRECTABLE`` hold their new value from cycle 83 after the
codeword's first beat. ``CNT_SHORT`` and ``CNT_DROPPED`` hold theirs three
cycles after the slot that closed the codeword (the next start, or the first
cycle with ``det_valid`` low) or after the dropped beat.

Ring frames
-----------

A frame is a burst of consecutive bytes with ``ring_in_valid`` high: hop
count, command, address, data low, data high and a status slot. Frames are
separated by at least one idle cycle. The node forwards every byte two
``clk_ring`` cycles later and decrements byte 0. The node addressed by hop
count 0 replaces bytes 3 to 5 with the result of its previous access and the
answer status, and forwards all other bytes unchanged. Only bits 1:0 of the
command byte are read. The field encoding is in the specification
(*Register ring*).

A register read therefore takes two frames: a read frame starts it, and a
later frame addressed to the same node (a nop, or the next access) returns
the data. With two nodes on the ring, hop count 0 addresses the first node
after the ring master and 1 the second, and the frame comes back to the
master with its hop count decreased by 2.

At the rated clocks, and unless a core reset meets the access, a frame to
the same node whose byte 3 comes six or more ``clk_ring`` cycles after the
byte 4 of an access frame (a six-byte frame and one idle cycle) is never
busy, and one that comes five or fewer cycles after it (a five-byte frame
and one idle cycle) is always busy.

How much of a frame the addressed node acts on depends on its length:

.. list-table::
   :header-rows: 1

   * - Bytes in the frame
     - Outcome
   * - 1 to 3
     - nothing, and a captured result stays for the next frame
   * - 4
     - the frame takes the captured result, sends its low byte in byte 3 and
       starts nothing, so the rest of that result is lost
   * - 5
     - the frame takes and sends the captured result's data, and the access
       starts if the frame is accepted, but the master sees no answer status
   * - 6 or more
     - full answer, with bytes from 6 on forwarded unchanged

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write to a coefficient in the cycle in which a stage uses that
       coefficient
     - no effect on any codeword. The write changes only the shadow set, and
       every stage uses its active copy, which changes only when an applied
       codeword's tag reaches it
   * - Shadow write or ``APPLY`` while the apply state is busy, the last busy
       cycle included
     - not performed, result "refused"
   * - Shadow write while an apply waits for a codeword
     - performed, and the waiting apply is cancelled (state idle), so the set
       needs a new ``APPLY``
   * - ``APPLY`` while an apply waits
     - performed without effect (state stays waiting), result "done"
   * - Shadow write or ``APPLY`` in the cycle of the codeword start that
       takes the waiting set
     - the start wins: the old shadow set is copied, state busy, the access is
       refused
   * - Counter clear, or write to ``INFO`` or an unused address, while the
       apply waits or is busy
     - performed, result "done"
   * - Read of any register in any apply state
     - performed, result "done", and a coefficient reads its shadow value
   * - Ring frame addressed to the node while its previous access is still
       crossing
     - frame status busy and no access. The earlier result is returned later
   * - Counter read in a cycle in which it counts
     - returns the value before the increment
   * - Counter clear in a cycle in which it counts
     - the clear wins, the counter reads 0 afterwards and that cycle's event is
       not counted
   * - Read or write frame while the core is in reset (as the ring side sees
       it)
     - frame status "core in reset", no access
   * - Nop frame while the core is in reset
     - frame status accepted (busy while a request crosses), and a result
       captured before the reset is returned
   * - Request not yet performed when a core reset acts (or raised while the
       core is in reset but before the ring side sees it, and reaching the
       core before its reset ends), and still high when the reset ends
     - result "error", no access. A request that first reaches the core
       after the reset has ended is performed
   * - Core reset while an acknowledged response has not yet been captured
     - the responder holds acknowledge and response until the request drops,
       so the node captures the whole word and returns the result of the
       access made before the reset
   * - Ring reset while an access crosses
     - the request drops and the responder clears its half. An access whose
       request was raised before the reset acted is still performed in the
       core (a write takes effect), but its result is lost
   * - Frame under way when the ring reset acts
     - dropped. Nothing of it is forwarded after the reset acts, and it starts
       nothing that it had not started before
   * - Frame begun within 6 cycles of the ring reset's release
     - ignored whole or served whole, never taken up in its middle
   * - ``det_`` beats during a core reset and at edges 1 to 4 after its
       release
     - ignored, no output beat, not counted
   * - SRAM read and write of one entry
     - cannot happen, because the buffer's skip rule keeps the writer away
       from every unread entry
   * - ``det_start`` on consecutive beats
     - each beat but the last is a one-beat short codeword
   * - ``det_start`` with ``det_valid`` low
     - ignored
   * - Two frames back to back with one idle cycle, the second for the next
       node
     - the first node forwards both unchanged except its own answer bytes and
       the hop counts. Answers never leave outside the addressed frame
   * - Two frames with no idle cycle between
     - taken as one frame: the second frame's bytes are forwarded unchanged
       (its hop count is not decremented) and start nothing
