Madeleine-ARB ports and registers
=================================

The media and memory ports of ``madeleine_arb`` are synchronous to ``clk``.
Each of their inputs and outputs is registered at the pin, so no path runs
combinationally from an input to an output, and an output changes only after
a rising edge of ``clk``. Every channel of these ports has a slice of an output
register and a skid register. A ready or valid input drives only its own slice
registers and the load enable of its output register, and every output comes
straight from a register. The media ports (disp, cam, be) and the memory ports
(mem) follow AXI4. The AXI signals not listed here (cache, prot, qos, lock,
user, region) are not ports, and the block issues no exclusive access. The
slack formula, the key and the arbitration rules that decide the order of
service are given in the Madeleine-ARB specification, section Requests.


Clock, reset and test pins
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``por_n``
     - in
     - 1
     - power-on reset, active low, synchronized to ``clk`` inside
   * - ``rst_n``
     - in
     - 1
     - core reset with drain, active low, synchronized to ``clk`` inside
   * - ``test_clk``
     - in
     - 1
     - test clock, 400 MHz, asynchronous to ``clk``
   * - ``test_rst_n``
     - in
     - 1
     - reset of the shift-phase generator, active low, synchronized to
       ``test_clk`` inside
   * - ``test_mode``
     - in
     - 1
     - 1 in shift and capture, static otherwise
   * - ``scan_en``
     - in
     - 1
     - 1 in shift, 0 in capture, func and bist
   * - ``scan_in[127:0]``
     - in
     - 128
     - scan input of chain k
   * - ``scan_out[127:0]``
     - out
     - 128
     - scan output of chain k, held at 0 in the RTL because the chains are
       stitched in layout
   * - ``bist_mode``
     - in
     - 1
     - 1 runs the memory BIST, synchronized to ``clk`` inside
   * - ``bist_done``
     - out
     - 1
     - BIST run complete
   * - ``bist_fail``
     - out
     - 1
     - BIST found a fault in at least one macro

``test_mode`` and ``scan_en`` are mode inputs and change only as section Test
protocol of the Madeleine-ARB integration notes allows. ``bist_mode`` may
change at any point of the ``clk`` cycle, under the rules of section Memory
BIST.


Media ports
-----------

A media port's pins are its prefix (``disp0_`` to ``disp3_``, ``cam0_`` to
``cam3_``, ``be0_`` to ``be3_``) followed by the signal name, for example
``disp2_araddr`` or ``be1_wstrb``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 8 56

   * - Channel
     - Signal
     - Dir
     - Width
     - Ports
   * - AR
     - ``arvalid``, ``arready``
     - in, out
     - 1
     - disp, be
   * -
     - ``araddr``
     - in
     - 40
     - disp, be
   * -
     - ``arid``
     - in
     - 4
     - disp, be
   * -
     - ``arlen``
     - in
     - 8
     - disp, be
   * -
     - ``arsize``
     - in
     - 3
     - disp, be
   * -
     - ``arburst``
     - in
     - 2
     - disp, be
   * - R
     - ``rvalid``, ``rready``
     - out, in
     - 1
     - disp, be
   * -
     - ``rdata``
     - out
     - 128
     - disp, be
   * -
     - ``rid``
     - out
     - 4
     - disp, be
   * -
     - ``rresp``
     - out
     - 2
     - disp, be
   * -
     - ``rlast``
     - out
     - 1
     - disp, be
   * - AW
     - ``awvalid``, ``awready``
     - in, out
     - 1
     - cam, be
   * -
     - ``awaddr``, ``awid``, ``awlen``, ``awsize``, ``awburst``
     - in
     - 40, 4, 8, 3, 2
     - cam, be
   * - W
     - ``wvalid``, ``wready``
     - in, out
     - 1
     - cam, be
   * -
     - ``wdata``
     - in
     - 128
     - cam, be
   * -
     - ``wstrb``
     - in
     - 16
     - cam, be
   * -
     - ``wlast``
     - in
     - 1
     - cam, be
   * - B
     - ``bvalid``, ``bready``
     - out, in
     - 1
     - cam, be
   * -
     - ``bid``
     - out
     - 4
     - cam, be
   * -
     - ``bresp``
     - out
     - 2
     - cam, be
   * - position
     - ``line``
     - in
     - 12
     - disp, cam
   * -
     - ``pixel``
     - in
     - 16
     - disp, cam

Requests
~~~~~~~~

A request is an INCR burst of 16-byte beats (AxSIZE 4, AxBURST 1) with AxLEN
from 0 to 255 that does not cross a 4 KB boundary. Address bits 3 to 0 are
ignored, so every beat is a whole 16-byte beat, and a write changes only the
bytes whose ``wstrb`` bit is set. An AR or AW is accepted at a rising edge at
which its valid and ready are both high. ``arready`` and ``awready`` go low
once the request queue is full and two more port bursts wait in the port's
address registers, or once one more waits behind a long burst that the port is
still splitting. They are also low in the cases listed under Resets and Memory
BIST.

A W beat is accepted only after the AW it belongs to has been accepted. For an
AW handshake at edge t, its first W beat can be accepted at edge t + 2 at the
earliest, and ``wready`` stays low for W that runs ahead of its AW. W beats
follow AW order, and each AW takes exactly AWLEN + 1 beats.

Responses
~~~~~~~~~

Each read burst returns ARLEN + 1 beats with ``rid`` equal to its ARID and
``rlast`` on the last beat only. ``rresp`` of a beat is that of the memory beat
it came from, so both halves of one memory beat carry the same response.
Outside the drain an R beat carries its memory beat's data, whatever its
response. R bursts of one port leave strictly in the order in which their ARs
were accepted, over all IDs and both channels, and the beats of one burst are
never interleaved with another burst. ``rvalid`` may drop between beats of a burst.

Each write burst returns one B, with ``bid`` equal to its AWID, after the
fabric's B of its last memory burst. ``bresp`` is the worst response of its
memory bursts, taken as the largest code (DECERR over SLVERR over OKAY). B
responses of one port leave in the order in which their AWs were accepted,
over all IDs.

For a be port, reads and writes are independent streams. The order between a
read and a write is given in the table of meeting cases below.

Line and pixel
~~~~~~~~~~~~~~

``line`` and ``pixel`` are sampled at every rising edge and need no handshake.
``line`` counts lines modulo 4096 and does not restart at the frame start.
``pixel`` counts ``clk`` cycles since the start of the current line, up to
65,535 (77 us), in the unit of the line time register. The key that a
channel compares comes from values sampled at the pins at most 6 cycles
earlier.


Memory ports
------------

The memory ports ``mem0_`` and ``mem1_`` are AXI4 masters with all five
channels.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Channel
     - Signals
     - Dir
     - Widths
   * - AR
     - ``arvalid``, ``araddr``, ``arid``, ``arlen``, ``arsize``, ``arburst``
     - out
     - 1, 40, 8, 8, 3, 2
   * -
     - ``arready``
     - in
     - 1
   * - R
     - ``rvalid``, ``rdata``, ``rid``, ``rresp``, ``rlast``
     - in
     - 1, 256, 8, 2, 1
   * -
     - ``rready``
     - out
     - 1
   * - AW
     - ``awvalid``, ``awaddr``, ``awid``, ``awlen``, ``awsize``,
       ``awburst``
     - out
     - 1, 40, 8, 8, 3, 2
   * -
     - ``awready``
     - in
     - 1
   * - W
     - ``wvalid``, ``wdata``, ``wstrb``, ``wlast``
     - out
     - 1, 256, 32, 1
   * -
     - ``wready``
     - in
     - 1
   * - B
     - ``bvalid``, ``bid``, ``bresp``
     - in
     - 1, 8, 2
   * -
     - ``bready``
     - out
     - 1

Every memory burst is INCR with AxSIZE 5 (32 bytes), 1 to 8 beats, and never
crosses a 256-byte boundary. Address bits 4 to 0 are 0. A memory burst is
issued on ``memM`` only if ``^addr[19:12]`` equals M.

- ``arid`` is ``{4'h0, tag}`` with tag from 0 to 15, so one channel has at
  most 16 reads outstanding.
- ``awid`` is ``{port index, AWID}``, with port index 4 to 7 for cam0 to cam3
  and 8 to 11 for be0 to be3. A channel holds at most 16 writes whose W beats
  have not all left. Each write port has at most 8 writes outstanding, so up
  to 64 writes wait for their B on one channel.
- AWs leave in the order in which their bursts became complete in the write
  buffer. W beats follow AW order, and ``wvalid`` for the first beat of a
  burst never rises before that burst's ``awvalid``.
- ``wstrb`` gives, for each 16-byte half, all bytes, no bytes, or the strobes
  the media port sent for that half.
- ``rready`` and ``bready`` are high whenever the core is out of reset,
  including the drain. From power-on and through every core reset they are
  low, as are ``arvalid``, ``awvalid`` and ``wvalid``.

The fabric must answer every burst, keep same-ID bursts in order, and return
``rid`` and ``bid`` as issued. Its B must mean that the write is seen by every
later access to that address. It may return R of different IDs in any order
and interleave their beats.


Configuration registers
-----------------------

be0 accesses whose burst starts at or above 0xFF_FFFF_0000 go to the
configuration registers and never to a memory port. A register's offset is its
address less 0xFF_FFFF_0000, so address bits 15 to 4 select it. The same addresses on any
other port are ordinary memory accesses. Each beat of a configuration burst
accesses the register at its own beat address, so registers sit at a 16-byte
stride with their data in bits 31 to 0 of the beat. A write changes the
bytes of bits 31 to 0 whose ``wstrb`` bit (3 to 0) is set and leaves the
others. A read returns the
register in ``rdata[31:0]`` and 0 in the other bits. Bits beyond a register's
width read 0. Unmapped offsets read 0 and ignore writes, and every
configuration access answers OKAY.

A configuration write has taken effect when its B is returned. The slack and
urgency of the port use the new value at most 8 cycles later. Registers reset
to the values below at every core reset.

Per real-time port p (0 to 7), at offset ``p * 0x100`` plus:

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x1
     - Bit 0 is the enable (slack and urgency in use). Writing 1 to bit 1
       (rearm) loads the requested-line counter with the current line and
       clears its byte count. Bit 1 reads 0.
   * - 0x10
     - LINE_TIME
     - RW
     - 12593
     - [15:0] line time T in ``clk`` cycles
   * - 0x20
     - DEPTH
     - RW
     - 4
     - [3:0] buffer depth D in lines
   * - 0x30
     - THRESHOLD
     - RW
     - 2000
     - [15:0] urgency threshold in cycles, signed
   * - 0x40
     - LINE_BYTES
     - RW
     - 7680
     - [15:4] bytes per line in units of 16. Bits 3 to 0 read 0.
   * - 0x80
     - SLACK
     - RO
     - 0x7FFF
     - [15:0] registered slack, signed. It follows the formula whether or
       not the enable is set.
   * - 0x90
     - MISSES
     - RO
     - 0
     - [15:0] memory bursts granted while enabled with a negative registered
       slack, saturating at 65,535
   * - 0xA0
     - OCCUPANCY
     - RO
     - 0
     - [3:0] bursts in the request queue

Per best-effort port p (8 to 11), only OCCUPANCY is implemented, at
``p * 0x100 + 0xA0``. It gives the bursts in the read queue in [3:0] and those
in the write queue in [7:4], be0's configuration accesses included. The other
offsets of a best-effort port are unmapped, because such a port has no slack.

Global registers:

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 14 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0xC00
     - ID
     - RO
     - constant
     - [31:0] 0x4D41_5242 ("MARB")
   * - 0xC10
     - BIST
     - RO
     - 0
     - Bit 0 is done and bit 1 fail. Bit 4 + i is register file i of
       reorder bank 0 and bit 8 + i that of bank 1 (i from 0 to 3). Bit
       12 + j is RAM j of write buffer 0 and bit 14 + j that of write
       buffer 1 (j is 0 or 1).

LINE_BYTES must be at least 256. CTRL.rearm does not change the ``L0``
of requests already queued.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two writes of one port with the same AWID to one address
     - Memory ends with the later write. The Bs return in AW order.
   * - Two writes of one port with different AWIDs to one address
     - Free, unless the second AW is accepted after the first write's B has
       been returned, in which case the second write is the one kept. The Bs
       still return in AW order.
   * - Writes of two ports to one address
     - Free, unless the second AW is accepted after the first write's B has
       been returned, in which case the second write is the one kept.
   * - Write, then read of one address, by one be port or by two ports
     - The read returns the new data if its AR is accepted after the write's
       B has been returned at the writing port. Otherwise each byte is old or
       new, and which is free.
   * - Read, then write of one address, by one be port or by two ports
     - The read returns the old data if the AW is accepted after the read's
       last beat has been returned. Otherwise free, byte by byte.
   * - Reads of one port with different ARIDs, on one or both channels
     - R data in AR order, whatever the IDs and channels.
   * - Requests of several ports for one channel in one cycle
     - The least key among the eligible requests wins. Equal keys go to the
       first port at or after the channel's round-robin pointer, which
       starts at 0 and moves to the winner's index plus one after every
       grant.
   * - Urgent ports with equal slack on one channel
     - Equal keys, so the round-robin rule decides, and the other port is
       granted in a later cycle. On different channels both are granted in
       the same cycle.
   * - Two ports racing for the last reorder tag, the last write slot or the
       last place in the AR path toward a memory port
     - The winner of that cycle's arbitration takes it. The other request
       stops competing on that channel until a resource is free, and is
       then served in key order. No request is dropped or answered with an
       error.
   * - A best-effort read when two or fewer tags of its channel are free
     - It waits, even when no real-time port wants the tags.
   * - A best-effort write when two or fewer write slots of its channel are
       free
     - It waits, even when no real-time port wants the slots.
   * - Best-effort masters that send AW and hold back their W beats
     - Their writes hold at most 14 slots of a channel, so the two slots left
       keep a camera's writes from being blocked at the grant.
   * - Camera writes on a channel whose fabric takes no W, or whose
       masters pause their W beats
     - A camera write competes for its channel's grant whenever the
       channel has a free slot, whatever the strobes and W beats of other
       writes are.
   * - A read port with 8 memory bursts outstanding, or a write port with 8
     - It presents no further request of that kind until one completes, and
       its ready goes low once its queue fills.
   * - Several read ports with data waiting in one channel
     - The channel serves two ports at a time, and which ones is free, except
       that an urgent real-time port takes a lane from a best-effort port,
       never from another real-time port. The same holds for write ports and
       the fill lanes.
   * - A read port that holds ``rready`` low
     - Its lane stays bound to it, and the other ports of that channel share
       the remaining lane. An urgent real-time port takes the lane of a
       best-effort port, never that of another real-time port.
   * - A be port with both reads and writes queued
     - Its reads and writes are granted alternately while both can compete.
       A kind that waits for tags, slots or its own limit of 8 does not hold
       up the other, and on be0 this includes a configuration access. Between a read and a write the rows above apply.
   * - Configuration write, then configuration read of one register (be0)
     - The read returns the new value if its AR is accepted after the
       write's B has been returned. Otherwise old or new, and which is free.
   * - Two configuration writes to one register
     - Applied in AW order.
   * - Configuration and memory accesses on be0
     - Each takes its place in be0's R order or B order like a memory
       access.
   * - Read of SLACK, MISSES or OCCUPANCY
     - A value sampled between the AR acceptance and the R beat.
   * - Reset during traffic
     - See Resets.


Resets
------

Each reset acts alone. ``por_n`` and ``rst_n`` must be held low for at least 8
``clk`` cycles, with ``clk`` running. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What the pins show
   * - ``por_n``
     - Within 6 cycles after ``por_n`` is low at a rising edge, every media
       ready (``arready``, ``awready``, ``wready``) and every memory valid
       (``arvalid``, ``awvalid``, ``wvalid``) is low, as are ``rvalid`` and
       ``bvalid`` at the media ports and ``rready`` and ``bready`` at the
       memory ports. Bursts in flight are abandoned without a drain, so the
       fabric and the media masters must be reset with ``por_n``. Every
       register takes its reset value, ``bist_done`` and ``bist_fail``
       included. The ports open at most 8 cycles after ``por_n`` rises.
   * - ``rst_n``
     - Within 4 cycles after ``rst_n`` is low at a rising edge, ``arready``
       and ``awready`` are low at every media port. W beats owed to accepted
       AWs are still accepted through their WLAST. Every accepted media burst
       is completed (all R beats with ``rlast`` on the last, one B after the
       WLAST), and each R beat or B is either its normal response or SLVERR.
       A B with OKAY means the write is in memory, and the data of an R beat
       with SLVERR is not specified. ARs and AWs of bursts granted before the
       drain started, at most 4 cycles after ``rst_n`` is low at a rising
       edge, may still be issued, and no other AR or AW is issued. The memory
       ports send the W beats of AWs already issued and keep ``rready`` and
       ``bready`` high. The core reset is applied at most 16 cycles after
       nothing is outstanding on either side, or 4,096 cycles after the drain
       started. During it every ready and valid output is low, and every
       register takes its reset value. The ports open at most 8 cycles after
       ``rst_n`` is high and the core reset has been applied. A drain that has started
       always ends in a core reset, even if ``rst_n`` rises first.
   * - ``test_rst_n``
     - In func and bist modes, no effect at any port. In shift and capture
       it stops the phase generator after a whole set of phases and restarts
       it with phase 0, as section Test protocol of the Madeleine-ARB
       integration notes describes. No core register is reset.

After each reset, an AR or AW presented in the first cycle in which its ready
is high is accepted and served normally.

If the drain ends by the time-out, bursts that were not completed are
abandoned. A fabric that was not reset must then not return responses to them
afterwards, and a media master must not send W beats it still owed.


Memory BIST
-----------

``bist_mode`` rises only while the block is idle, with no media burst
accepted and no memory burst outstanding, and the block stays idle until
``bist_mode`` has fallen again. Traffic in bist mode is not supported, and its
outcome is not specified. The run starts when
``bist_mode`` is high and the core is out of reset, clears the result, and
tests all twelve macros with March C- over three backgrounds as the
specification describes. ``bist_done`` rises at most 4,000 cycles after the
start, and ``bist_fail`` is then valid. Both hold until the next run or core
reset, also after ``bist_mode`` falls, so the BIST register can be read through
be0. The contents of the buffers after a run are not specified, and traffic
resumes without a reset when ``bist_mode`` falls. The ports open at most 4
cycles after ``bist_mode`` is low at a rising edge. Lowering ``bist_mode``
before ``bist_done`` ends the run. ``bist_done`` and ``bist_fail`` are then not
specified, and traffic resumes as after a whole run.

``bist_mode`` passes a two-flop synchronizer. The delays of its changes count
from the first rising edge t at which the new level is sampled:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - At the pins
   * - ``bist_mode`` rises
     - ``arready`` and ``awready`` are low at every media port from edge
       t + 4 at the latest. The run starts by then, so ``bist_done`` and
       ``bist_fail`` of an earlier run are low from edge t + 4 at the latest.
   * - ``bist_mode`` falls
     - The media ports open at edge t + 4 at the latest: an AR or AW
       presented then is accepted.


Figures the testbench checks
----------------------------

**Read latency.** If the AR handshake at a media port happens at rising edge
t, ``memM_arvalid`` for its first memory burst is high at edge t + n, with n
at most 8 and 4 as designed. This holds without contention, which means that
the port's queue and the channel have no other requests, a tag and a response
FIFO place are free, and ``memM_arready`` is high.

**Grant rate.** A channel grants one memory burst per cycle, also to one port
in consecutive cycles. An AR of ARLEN 127 at a 4 KB boundary, at an idle
port and channel with ``memM_arready`` high, appears as eight memory ARs on
eight consecutive cycles.

**Preemption.** Inside the block, the urgent test and the stop of the running
best-effort burst take one cycle, from each channel's registered copies of the
real-time ports' slack, threshold and enable. At the pins, a real-time port
turns urgent when the line and pixel values at its pins make its slack fall
below its threshold. Let s be the edge that first samples those values. If the
port then has work waiting on a channel (returned read data at the head of its
response order, or a granted write whose W beats wait), and one lane of that
channel is free or serves a best-effort port, ``rvalid`` (for a camera,
``wready``) rises at edge s + 12 at the latest. For a display this is its next
beat with its data, given ``rready`` high. For a camera it is ``wready`` for
its next W beat, given ``wvalid`` high. The stopped best-effort burst
continues later with its remaining beats.

**Throughput.** ``channel_beats_pct`` is 100 times the R beats plus W beats
on a memory port, divided by the cycles of a steady-state window, and the
figure reported is the lower of the two channels. It must reach 100 in
read-only, write-only and mixed full load under these conditions:

- memory bursts of 8 beats (port bursts aligned to 256 bytes)
- at least two ports with work on each channel for each direction in use
- the fabric holds ``arready``, ``awready`` and ``wready`` high and returns
  the first R beat within 64 cycles of the AR, with beats on consecutive
  cycles
- the media masters hold ``rready`` and ``bready`` high and present W beats
  without gaps


Unsupported values
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Behaviour
   * - AxSIZE other than 4
     - Processed as AxSIZE 4 (16-byte beats), response OKAY.
   * - AxBURST FIXED (0), WRAP (2) or reserved (3)
     - Processed as INCR, response OKAY.
   * - Address bits 3 to 0 not zero
     - Ignored, as for any request.
   * - A port burst that crosses 4 KB
     - Not checked. The address wraps to the start of the same 4 KB page,
       and the burst is split at 256-byte boundaries as usual.
   * - WLAST on a beat other than AWLEN + 1
     - Not supported, outcome not specified.
   * - W before its AW
     - Held off by ``wready`` low, which is normal AXI behaviour.
   * - LINE_BYTES below 256
     - Not supported, outcome not specified.
   * - Fabric R or B with an ID that is not outstanding, or EXOKAY
     - Not supported, outcome not specified.
