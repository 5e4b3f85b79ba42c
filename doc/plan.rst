Madeleine-ARB specification
===========================

Madeleine-ARB places the memory traffic of twelve media requestors onto two
256-bit memory-fabric channels, and orders it by how close each real-time pipe
is to missing its frame deadline. Four display read ports (disp0 to disp3) and
four camera write ports (cam0 to cam3) are real-time. Four best-effort ports
(be0 to be3) carry reads and writes, and be0 also carries the configuration
accesses. All media ports are AXI4 with 128-bit data, and the two memory ports
(mem0, mem1) are AXI4 masters with 256-bit data.

The block is one flat level, ``madeleine_arb``, in ASAP7 at 850 MHz at the SS
corner (0.63 V, 100 C). It has full scan in four staggered shift-clock groups
and a memory BIST over its twelve SRAM macros. We keep one level because the
paths that matter most, the two slack compare trees and the response paths,
cross the whole block, and a partition boundary would only cut their budgets.
With one level the IR-drop limit is not shared out between levels, and flat
timing is the normal timing.

What the testbench sees at the ports and registers is specified in
Madeleine-ARB ports and registers. Pin order, test pins and the hand-off views
are in the Madeleine-ARB integration notes.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Copies
     - Contents
   * - ``port_read``
     - 4
     - disp ports: AR input register, burst splitter, request queue, slack
       unit, response FIFO and R buffer
   * - ``port_write``
     - 4
     - cam ports: AW input register, burst splitter, request queue, slack
       unit, W skid register, write FIFO and B
   * - ``port_best_effort``
     - 4
     - both of the above without slack, and in be0 the configuration
       window decode
   * - ``request_queue``
     - 16
     - QUEUE_DEPTH entries of memory bursts, head and next registered
   * - ``slack_unit``
     - 8
     - requested-line counter and the slack of the oldest queued request
   * - ``channel_arbiter``
     - 2
     - eligibility, 66 pairwise key compares, grant register
   * - ``channel_issue``
     - 2
     - winner select, tag and slot allocation, AR and AW queues
   * - ``reorder_buffer``
     - 2
     - 16 tags of 8 entries in four register files, two response lanes
   * - ``write_buffer``
     - 2
     - 16 slots in two RAMs used as 512-bit rows, two fill lanes, strobe
       codes and groups, W drain
   * - ``response_crossbar``
     - 1
     - four response lanes to eight read ports, B of two channels to eight
       write ports
   * - ``reset_control``
     - 1
     - reset and BIST mode synchronizers, drain, one core reset register per
       die quarter
   * - ``config_regs``
     - 1
     - registers behind the configuration window
   * - ``memory_bist``
     - 1
     - March sequencer and twelve comparators
   * - ``test_clocks``
     - 1
     - shift-phase generator and the four group clock muxes

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers of their
own (``sram_regfile_128x64``, ``sram_64x256``, ``clock_gate``, ``clock_mux``,
``sync_cell``, ``reset_sync``). QUEUE_DEPTH is the top-level sizing parameter,
2 by default and legal from 2 to 8. It moves the size and never the grant
rate, which stays one memory burst per channel per cycle.

Port index p numbers the media ports as disp0 to disp3 (0 to 3), cam0 to cam3
(4 to 7) and be0 to be3 (8 to 11). The eight read ports are disp0 to disp3 and
be0 to be3, the eight write ports cam0 to cam3 and be0 to be3.


Requests
--------

A media request is an INCR burst of 16-byte beats (AxSIZE 4) with AxLEN from 0
to 255, which never crosses a 4 KB boundary. Addresses are 40 bits and port IDs
4 bits. Every port input and output is registered at the pin, which the 530 ps
and 590 ps port budgets require. Every channel of a media or memory port has a
slice of two registers, an output register and a skid register. A ready or
valid input pin drives only its own slice registers and the load enable of its
output register, and every output pin comes straight from a register.

Burst split
~~~~~~~~~~~

Each port burst is split at its port into memory bursts of at most eight
256-bit beats that never cross a 256-byte boundary. A memory burst therefore
fits one reorder tag or one write slot, and stays in one channel. Each memory
burst is described by:

- ``addr[39:5]``, the address of its first 32-byte beat
- ``beats_m1``, its number of memory beats less one (0 to 7)
- ``start_half``, bit 4 of the address of its first port beat
- ``halves``, its number of 16-byte port beats (1 to 16)
- ``last``, set on the last memory burst of the port burst
- ``id``, the port burst's AxID

For example, AWLEN 127 at offset 0x10 of a 256-byte block gives nine memory
bursts of 15, 16 (seven times) and 1 halves. Each memory burst is granted and
issued on its own. The port returns RLAST only on the last beat of the port
burst, and one B per port burst after the fabric's B of its last memory burst,
carrying the worst response of its memory bursts.

Slack
~~~~~

Each real-time port presents its current line ``L`` (12 bits, counting modulo
4096 without restarting at the frame start) and pixel position ``X`` (16 bits,
core clock cycles since the start of the line). Its configuration gives the
line time ``T`` in core cycles, the buffer depth ``D`` in lines, an urgency
threshold and the bytes per line.

A requested-line counter ``RL`` (12 bits) tracks which line the port's
requests have reached. It is loaded with the current ``L`` when software writes
the port's rearm bit, and with 0 at core reset. A byte count beside it adds the
bytes of every memory burst as it enters the queue (16 per half), and ``RL``
advances by one when the count reaches the configured bytes per line, which is
then subtracted. ``RL`` advances at most once per memory burst. Each memory
burst stores ``L0 = RL`` as it stands before its own bytes are counted.

The slack of the port is

::

    slack = ((L0 + D - L) mod 4096) * T - X

where ``(L0 + D - L) mod 4096`` is read as a signed 12-bit number, the product
is signed, and the result saturates to a signed 16-bit count of cycles. ``L0``
is that of the oldest queued request, or ``RL`` itself when the queue is empty.
A request with ``L0`` must be served before the pipe reaches line ``L0 + D``,
by which time a display has used up, or a camera has overrun, the D lines its
buffer holds. Every queued request of a port competes with this one slack,
because none of them can be served before the oldest.

``L0`` comes from the data requested so far and not from the line in which the
request was accepted. A request held back at the port keeps the deadline of
its data, so a starved display turns urgent in time instead of restarting its
slack when its request is finally accepted.

The product is pipelined over two or three stages. The registered slack may
lag a change of the oldest request by that many cycles, which errs on the safe
side because a newer request never has a smaller ``L0``. A port is urgent when
it is enabled and its registered slack is below its registered threshold,
compared as signed numbers.

Key and arbitration
~~~~~~~~~~~~~~~~~~~

Each port presents two requests to both channels, its head (oldest) and the
one behind it (next). For a best-effort port these come from its read and
write queues, taking turns after each grant while both kinds can compete. A
kind that cannot, because its tracker is full or its channel has too few tags
or slots for a best-effort request, gives both places to the other kind. The
port sees each channel's best-effort flags a cycle late, and its head changes
kind without a grant only in a cycle in which it is not shown, so that a
granted head is still the head in the issue cycle. Both requests carry an
18-bit key, ``{class[1:0], value[15:0]}``, and the least key wins.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Class
     - Port state
     - Value
   * - 0
     - real-time, urgent
     - ``slack ^ 16'h8000`` (offset binary, so a negative slack sorts first)
   * - 1
     - best-effort
     - ``~age``, so the oldest wins
   * - 2
     - real-time, not urgent
     - ``slack ^ 16'h8000``
   * - 2
     - real-time with its enable bit clear
     - ``16'hFFFF``

The age of a best-effort request counts the cycles since the port first
presented it, as head or as next, saturating at 65,535. It keeps counting when
the request moves between next and head. Equal keys are resolved round-robin. Each channel keeps a
pointer, reset to 0 and set to the winner's index plus one (modulo 12) after
every grant, and among equal least keys the first port at or after the pointer
wins.

Each channel compares the twelve keys in one level of 66 pairwise comparators
and registers a one-hot grant. For a port that either channel granted in the
previous cycle (``won_last``), the channel takes its next request, and
otherwise its head. The key path is therefore one wire and one compare, and a
port can win in consecutive cycles, so a channel grants one memory burst every
cycle at any queue depth. A port sees at most one grant per cycle, because
both channels select the same request of the port and that request maps to one
channel.

The issue stage always takes the granted port's head. A port pops its head at
the end of the cycle in which it sees a grant, so by the issue cycle the
granted request has become the head even when the arbiter chose it as next.
The issue stage must not choose head or next by ``won_last`` again, because
that choice sends the burst behind the granted one whenever the port also won
in the cycle before.

A request competes on channel c only when it maps to c and its resources are
free, counting grants still in flight:

- a real-time read needs one free reorder tag of channel c
- a best-effort read needs three free tags, so that it leaves two tags (16
  entries, room for two real-time bursts) for the real-time ports
- a real-time write needs one free write slot of channel c
- a best-effort write needs three free slots, which keeps two for the
  real-time ports
- a read also needs room in the AR path toward the memory port, which holds
  six reads (a queue of four and the two registers of the pin slice). A read
  competes only while at most four are in it, not counting the grant of the
  cycle before.

The free tags and slots are counted exactly, grants in flight included. The
AW queue has a place for every slot and needs no check. Without the write
reserve, best-effort masters that send AW and hold back W can take every slot
of a channel and block the cameras.

A port presents a read only while its response FIFO has room and a write only
while its write FIFO has room, both counting grants in flight. A granted
request is never refused later, so no stage after the grant can hold up an
urgent request behind one that cannot proceed.

Ordering
~~~~~~~~

Read data is released to a port strictly in the order in which the port's
memory bursts were granted, over both channels and all IDs. This is stronger
than the AXI rule of order per ID. It lets each port keep a FIFO of (channel,
tag) in grant order and be drained by one channel at a time, so the two
channels never deliver to one port's 128-bit R path in the same cycle.

A port's writes are granted in AW order, because their W beats arrive in that
order, and their B responses return in port-burst order. A write's memory ID is
``{port index, AWID}``, so the fabric keeps a port's same-ID writes in order
as AXI requires. A read's memory ID is its reorder tag, so the fabric may
return reads in any order. The outcome of every case in which requests meet on
one address or resource is listed in Madeleine-ARB ports and registers,
section Where requests meet.

Read path
~~~~~~~~~

Each channel's reorder bank holds 128 entries of 256 bits in four register
files (entry bits 64i+63 to 64i in register file i). It is divided into 16
tags of 8 entries, and tag t owns entries 8t to 8t+7. A tag is allocated from
a free bitmap when the channel issues the memory AR and freed when its last
beat has left toward the port. Fixed tags of eight entries allow no
fragmentation, find a beat's entry from its tag alone, and let the real-time
reserve be counted in whole bursts. Beat k of tag t is written at entry 8t+k,
so the fabric may interleave beats of different tags, and ``rready`` is always
high because room was reserved at issue. The register files have no spare
bits, so each entry's ``rresp`` (2 bits) is kept in a flop array of 128 x 2
bits beside the bank. It is written with the entry and read one cycle after
the lane's read address, like the data, so both port beats of a memory beat
carry that memory beat's own response.

Each read port exposes the head of its response FIFO (channel, tag), and a
channel starts tag t for port p when that head is (this channel, t). A channel
also links the port's consecutive grants on it. When the port's next read on
this channel directly follows the current one in the port's grant order, the
tag table points from the current tag to the next, and the lane queues the
next tag behind the current one without waiting for the port's response head
to move. A tag whose predecessor in the port's order is on the other channel
may be claimed early into an idle lane once the port has no older tag left in
this channel. Its data is read ahead and held in the lane until the other
channel has finished the predecessor. Each port's grant order is still kept
exactly. be0 is left out of linking, because its configuration accesses take
places in its order that no channel grants.

The bank is read once per cycle, and two response lanes take alternate reads.
A lane is bound to one (port, tag) until the tag is done or the lane is preempted, and
sends the entry's halves selected by ``start_half`` and ``halves`` as 128-bit
beats. It sends only while the port's R buffer (8 entries) has at least 4 free
places. Both lanes together drain one entry per cycle, so two ports can take a
channel's full read rate. A port that holds ``rready`` low keeps its lane, and
the other ports of that channel then share the remaining lane.

The response lanes are registered at the bank and again at the port, which
gives the longest of these wires one cycle (see Key wires).

Write path
~~~~~~~~~~

Each channel's write buffer uses its two 64 x 256 single-port RAMs in lockstep
as one memory of 64 rows of 512 bits. The memory is read on even cycles (the
drain) and written on odd cycles (the fill), so each RAM makes one access per
cycle. A row holds two memory beats, the even beat of a slot in RAM 0 and the
odd beat in RAM 1. We use rows rather than two ping-pong banks because a bank
swap must wait while a lane's burst is half written into the filling bank, and
with two lanes there is nearly always such a burst.

The buffer has 16 slots of 8 memory beats, and slot s owns rows 4s to 4s+3. A
slot is allocated at the grant and freed when its last beat has drained.

Each channel has two fill lanes. A lane is bound to one (port, slot), takes
that port's W beats over an AND-OR fill bus along the port band, and assembles
a row (four 128-bit beats, fewer at the ends of a burst) in a 512-bit holding
register that it writes on an odd cycle. The two lanes write on alternate odd
cycles, so the channel fills one row every two cycles, which is 256 bits per
cycle. Each write port exposes its oldest granted write whose data is not yet
all taken, and a registered W beat that it pops when a lane selects it. A port
accepts a W beat only for an AW it has already accepted. For an AW handshake at
edge t, its first W beat can be accepted at edge t + 2 at the earliest. A
channel links a port's consecutive write slots on it in the same way as read
tags, so a fill lane queues the port's next slot behind the current one without
waiting for the port's write head to move. be0 is again left out.

The memory AW is issued once all of a slot's beats are in the buffer. AWs
leave in completion order and W follows AW order, one 256-bit beat per cycle
from the even-cycle reads. A burst's first row is not read until its AW is in
the pin register, so ``wvalid`` for its first beat never rises before that
burst's ``awvalid``. A fabric that holds ``awready`` low may still take the W
beats first, as AXI4 allows.

Strobes are kept as codes, 8 bits for each 128-bit half of a slot, which the
write port makes from the W beat's 16 strobes as it takes the beat. Write a
code as two 4-bit byte numbers, first and second.

- first above second: no byte on when second is even (``8'h10``), every byte
  on when it is odd (``8'h21``)
- first equal to second: only byte first is off
- first below second: bytes first and second are the half's two lowest bytes
  that are off, and they carry the half's strobes, bits 7 to 0 in byte first
  and bits 15 to 8 in byte second

Bytes that are off carry no data, so the strobes need no room beside the
buffer. Every slot keeps its own strobes from the grant to the drain, and a
burst never waits for another to drain before it may fill, whatever its
strobes are. The codes take 2,048 bits per channel. The drain reads a row's
four codes with the row, takes the strobes of a half outside the burst as
zero, and rebuilds the strobes of each beat from its codes and the bytes that
they name. A camera write competes for the grant whenever its channel has a
free slot.

B from the fabric (``bid = {port, awid}``) goes to the port named by
``bid[7:4]``. The port's write FIFO (8 entries, in grant order) marks its
oldest matching (channel, id) entry done with the worse of the responses, and
the port returns one B per port burst, in port-burst order, once its last
memory burst is done. A master that waits for B therefore sees its write in
memory.

Preemption
~~~~~~~~~~

A write burst runs on its channel's data path while its beats fill the
buffer, and a read burst while its returned beats drain to the port, one beat
per cycle. When
a real-time port is urgent and has work waiting on a channel, and no lane of
that channel serves it, a lane serving a best-effort port stops at the next
beat boundary and takes the urgent port. The port waits as follows:

- for reads, the urgent port's response FIFO head is in this channel and at
  least one of its beats has returned
- for writes, the urgent port's oldest granted write is in this channel

Every lane that the urgent ports need stops in the same cycle, so with two
urgent displays, or two urgent cameras, both best-effort lanes of the channel
stop together.
The stopped read keeps its count of beats sent and resumes later. The stopped
write keeps its holding register and position, and resumes after
the urgent burst. An urgent port never takes a lane from another real-time
port. A real-time port that was queued behind another real-time port's burst
before it turned urgent moves to the channel's other lane once urgent, and
stops that lane if it serves a best-effort port. The port side sees only ``rvalid`` or ``wready`` low between beats,
which AXI allows.

Each channel registers its own copy of the real-time ports' slack, threshold
and enable, which keeps the long wires from the port band off the stop path.
The urgent test compares the copied slack with the copied threshold, and it
clears the best-effort lane's beat enable in the same cycle. Preemption
therefore takes one cycle from the copies to the stopped burst, which an
assertion in the RTL checks. The pin-level bounds that the testbench checks
are given in Madeleine-ARB ports and registers, section Figures the testbench
checks. In ``+test=latency_preempt`` the testbench measures 8 cycles from the
compare to an urgent display's first beat and 6 for a camera.

Read latency
~~~~~~~~~~~~

Without contention a read reaches its memory port in four cycles, against a
limit of eight. Edge t is the rising edge at which the AR handshake happens at
the media port.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded
   * - t
     - burst register of the splitter at the port, straight from the pins
   * - t+1
     - request queue entry after the split, and the port's register that
       presents it as head
   * - t+2
     - grant register, after the key wire and the pairwise compare
   * - t+3
     - AR register at the memory pin, with the winner's request from the
       AND-OR request bus and the tag allocated, so ``memM_arvalid`` is high
       at edge t+4

This leaves four cycles of the limit for wire stages if placement asks for
them. The slack of a request that arrives at an idle port is computed ahead
from ``RL``, so the new request competes in the cycle after it enters the
queue.

Configuration window
~~~~~~~~~~~~~~~~~~~~

be0 accesses to the top 64 KB of the address space (0xFF_FFFF_0000 upwards)
go to ``config_regs`` and never to a channel. They take their place in be0's
response order like memory accesses. Each real-time port has registers for its
enable and rearm bits, line time, depth, threshold and bytes per line, and
status registers for its slack, its count of deadline misses and its queue
occupancy. A best-effort port has only the occupancy of its two queues. Global
registers hold an identification word and the BIST result.
Offsets, fields and reset values are listed in Madeleine-ARB ports and registers,
section Configuration registers.

Interleave
~~~~~~~~~~

The channel of a memory burst is the parity of address bits 19 to 12
(``^addr[19:12]``). Port bursts never cross 4 KB, so a port burst stays in one
channel, and buffers with a power-of-two stride still spread over both.

Ordering model
~~~~~~~~~~~~~~

Release order over two channels, tag allocation with the real-time reserve,
the burst split, write IDs with B order, and the drain are checked in two
Murphi models (``make model``) at the smallest size at which requests collide.
One models the messages, with a fabric that reorders across IDs. The other
models the issue and reorder pipeline cycle by cycle, with its tables and only
the stalls and bypasses stated here. Both check ownership, data, order and
deadlock. Both pass: 2.1 million states for the messages and 151,000 for the
pipeline with two lanes, in about five minutes together.

They found two faults in the first form of this specification, and both
rules above come from them. Best-effort writes had no slot reserve, so two
best-effort masters that send AW and hold W could take every slot and block
the cameras. The issue stage chose head or next by the last grant, which
sends the wrong burst, because the port has already popped by then. The
models leave out keys and slack, the configuration window, several IDs per
port, bursts longer than one entry in the pipeline, and writes and the second
channel in the pipeline model. Their sizes and the cases they leave out are
in the models' own notes (Ordering models, sections Message model and
Pipeline model).


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 16 36

   * - Use
     - Macro
     - Count
     - Size (um)
     - Arrangement
   * - reorder buffer
     - ``fakeregfile_128x64``, 1R1W
     - 8
     - 8.36 x 33.6
     - four per channel, 128 entries of 256 bits
   * - write buffer
     - ``fakeram7_64x256``, 1RW
     - 4
     - 33.25 x 46.8
     - two per channel in lockstep, 64 rows of 512 bits

The kit ships no usable simulation model for either macro (a stub for the
RAM, wrong ports for the register file), so the project has its own models,
with fault injection for the BIST testbench. Both read with one cycle of
latency. Their Liberty is a typical view at 0.7 V, so timing through them
carries the 10% derate for typical-only instances, and every figure that rests
on them is an estimate. The register file has no GDS and is a black box to DRC
and LVS.

Both macros have all signal pins on their west edge on M4, power on M4 stripes
across the macro, and obstructions on M1 to M4. Only R0 and its mirror about
the y axis (MY) are used, so every pin edge faces east or west into a pin
channel.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.176 ns
     - pin, core clock, defined in every mode
   * - ``test_clk``
     - 2.5 ns
     - pin, asynchronous to ``clk``, defined in every mode
   * - ``shift_clk0`` to ``shift_clk3``
     - 10 ns
     - generated from ``test_clk`` on the buffer after each phase flop,
       rising at 0, 2.5, 5 and 7.5 ns, 50% duty, shift mode only
   * - ``capture_clk``
     - 10 ns
     - generated from ``test_clk`` on the buffer after phase flop 0,
       capture mode only

``clk`` and ``test_clk`` are asynchronous clock groups. Setup uncertainty is
35 ps and hold uncertainty 8 ps on every clock, and timing carries 5% OCV
derates on cells and nets.

Every flop but the synchronizers and the phase generator sits on one of four
group clocks, one per slice of the die from west to east (see Scan). Each group
clock comes from its own mux at the clock root, built from two ``clock_mux``
cells. The first selects phase g when ``scan_en`` is 1 and phase 0 otherwise,
and the second selects that phase when ``test_mode`` is 1 and ``clk``
otherwise. The modes are set by case analysis of ``test_mode`` and
``scan_en``. ``bist_mode`` changes while ``clk`` runs and passes a synchronizer,
so only shift holds it at 0. The table gives its level in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 12 54

   * - Mode
     - test_mode
     - scan_en
     - bist_mode
     - Group clock g
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``shift_clk<g>`` (phase g)
   * - ``capture``
     - 1
     - 0
     - 0
     - ``capture_clk`` (phase 0) on every group

Shift-phase generator
~~~~~~~~~~~~~~~~~~~~~

``test_clocks`` makes four 100 MHz phases from ``test_clk`` with four flops.
Phase g is high in quarters g and g+1 (modulo 4) of the 10 ns period, so the groups fire
2.5 ns apart in the order 0, 1, 2, 3. Phases 1 to 3 each copy the phase before
them one ``test_clk`` cycle later. Phase 0 rises only while the synchronized
test reset is released and phase 1 is low, and falls after phase 1 has risen,
so every phase, once risen, stays high for exactly two quarters. Seven low
samples of the synchronized reset clear all phases, which brings the generator
out of an unknown power-up state without changing any edge.

``test_rst_n`` is synchronized to ``test_clk`` by a ``sync_cell``. The
generator starts with phase 0 after the release. It stops by not raising
phase 0 again, and the phases already high complete their pulses, phase 3
last. Every group therefore gets the same number of edges, every pulse has its
full width, and no flop sees a short clock. All phases are low at most 8
``test_clk`` cycles after ``test_rst_n`` falls.

Test protocol
~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` change only while ``test_rst_n`` is low and all
phases are low, and ``test_mode`` changes only while ``clk`` is held low. The
group muxes then switch between low inputs and never glitch. Each release of
``test_rst_n`` gives whole sets of four phase pulses, one shift or one capture
per set. The exact sequence and its timing are given in the Madeleine-ARB
integration notes, section Test protocol.


Resets
------

The block has three resets, and each acts alone. No ASAP7 scan flop has an
asynchronous reset, so every core register resets synchronously from the core
reset. ``reset_control`` makes the core reset from the synchronized reset
inputs and registers it once in each quarter of the die. Its own state resets
from ``por_n`` alone.

**por_n** is the power-on reset. After its synchronizer it applies the core
reset at once, without a drain. From power-on and through every core reset,
a hold from ``reset_control`` clears the memory-port valid registers and drives
``rready`` and ``bready`` low. At
power-up every core flop holds a random value, including the counters of
outstanding bursts and the memory-port valids, so the core must be reset
before it can drive the fabric.

**rst_n** resets the core in a running system, where the fabric and the media
pipes may keep running. As soon as its assertion leaves the synchronizer, and
before any register is reset, AR and AW close at every media port and a drain
starts:

- W beats owed to every AW already accepted at a media port are still
  accepted, through WLAST, and discarded if their memory burst was not issued
- every accepted media burst is completed, with R beats and B responses that
  are either their normal response or SLVERR
- the memory side sends the W beats of every AW already issued (their data is
  in the buffer, because AW waits for it), keeps ``rready`` and ``bready``
  high, and discards R and B
- ARs and AWs of bursts granted before the drain started may still be issued,
  and no other AR or AW is issued

The core reset is applied when nothing is outstanding on either side, or
after a time-out of 4,096 cycles, which covers a fabric or media master that
was reset too. The ports open again only after the last reset stage releases.
Closing only AR and AW keeps the W stream of every accepted AW whole, so no W
beat is left over to be paired with a later AW.

**test_rst_n** resets only the shift-phase generator, with the rules above. It
has no effect in func and bist modes.

In test mode the synchronizers and the drain are bypassed, so that the reset
inputs reach the core reset directly. The outcome of each reset at the pins is
specified in Madeleine-ARB ports and registers, section Resets.


DFT
---

Scan
~~~~

Every register but the synchronizers and the phase generator is a scan flop.
The four scan groups g0 to g3 are four slices of the die from west to east.
The layout cuts the slices where they hold equal numbers of scan flops, not at
geometric quarters, so each group's clock tree is compact and each group holds
a quarter of the flops. In the first placement (place-1) the slices of the
515 um die ran from x = 2.2 to 98.7, 98.7 to 250.0, 250.0 to 398.2 and 398.2
to 512.8 um. In RTL each unit is clocked by the group it is planned in, and
the layout moves every flop to the clock of the group in which it is placed.

We use 128 chains, 32 in each group, and chain i lies in group
``floor(i / 32)``. Each chain stays inside its group, so no chain crosses
groups and no lockup latch is needed. The requirement asks for lockup latches
only where a chain crosses groups, and none does. This also avoids the hold
race at FF between groups that fire 2.5 ns apart. No chain may be longer than
400 flops, and all must be within 10% of each other. With about 37,000 flops
(synth-e) a chain holds about 290, and stitching by location keeps the chains
of a group within one flop of each other. The 64 chains first planned came to
605 flops each in place-1.

ASAP7's scan flops have only an inverted output (QN), so the data inverts at
every flop of a chain, and a chain's length gives its polarity. Flops are
swapped to scan flops after the floorplan and stitched by location after the
first global placement. Clock gates take ``scan_en`` on their test enable, and
``scan_en`` has its own buffer tree.

Memory BIST
~~~~~~~~~~~

``memory_bist`` runs in bist mode at 850 MHz on all twelve macros at once,
through the BIST ports of the wrappers. We chose the test from the comparison
of coupling-fault tests in "C3 Testability Strategy", section 4.9, Table 4-5.
We take the row with linear complexity and full coverage of both stuck-at and
coupling faults, the NTA algorithm at 30n. The reference gives only that row's
complexity and coverage, not its elements, so the elements below are our
choice.

We run March C- (10n) over three data backgrounds, which makes 30n. More than
one background is needed because the macros are word-oriented (64 and 256
bits a word), and one background does not exercise coupling between the bits
of a word.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Element
     - Address order
     - Operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

Here 0 is the background word and 1 its complement. Elements M0 and M5 may run
in either address order, and we run them up.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Background
     - Word at address a (bit i)
   * - solid
     - all bits 0
   * - checkerboard
     - bit i is (i + a) mod 2, so 0xAAAA... at even and 0x5555... at odd
       addresses
   * - alternating columns
     - bit i is i mod 2 at every address (0xAAAA...)

The backgrounds run in that order. Each operation takes one cycle, and every
read is compared with the expected word in the cycle after it. The register
files (128 words) set the length of a run, 30 x 128 = 3,840 cycles plus a few
of pipeline, about 4.5 us. The RAMs (64 words) take part only at addresses
below 64 and idle for the rest of each element. Each macro has its own sticky fail bit, and ``bist_fail`` is their OR.
The testbench shows the run passing on clean models and failing on stuck-at,
transition and coupling faults injected into them.


Size and floorplan
------------------

Size
~~~~

The requirements estimate about 50,000 instances before scan, and our first
estimate counted about 24,000 flops among them. Synthesis gives about 2.5
times that. At QUEUE_DEPTH 4, synth-d has 125,033 instances with 36,787
registers and synth-e 125,975 with 37,027. The skid slices that register
every pin then brought synth-f to 146,871 instances with 40,985 registers.
The queue depth cannot bring the design to 50,000. In a sweep of QUEUE_DEPTH
from 2 to 8 on one copy of the RTL (16:19 UTC), each step of depth moved 920
registers and 1,000 to 5,000 cells, and depth 2 gave 131,100 instances
against 135,570 at depth 4. We therefore set the depth to 2, which comes
nearest the plan (synth-g, 142,700 instances) and keeps the grant rate and
the bench's figures, and plan about 143,000 instances before scan. That is
within the ceiling of 150,000 logic cells by about 7,800, which leaves
little room for growth.

Two things set the size. The storage that this specification fixes comes to
about 37,000 flops in synth-e: the R buffers of 8 places in eight read ports,
the write buffer's row holding registers and skid registers, the strobe codes
and groups, the pin registers and skid slices on every port, and the request
queues. ASAP7's flops have only an inverted output, and synthesis adds an
inverter behind most registers (18,448 of 27,992 inverters in synth-b) to keep
each register's polarity for the equivalence checks. Counting the registers
that this specification fixes:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Registers
     - Flops
   * - pin registers (5,166 pins less 264 clock, reset, mode and scan pins)
     - 4,900
   * - request queues, 16 x 4 entries of 49 to 61 bits
     - 3,500
   * - burst splitters, head and next requests to both channels
     - 2,600
   * - slack units and configuration registers
     - 1,600
   * - R buffers, 8 ports x 8 entries x 135 bits
     - 8,640
   * - W skid registers, 8 ports x 2 x 137 bits, 8 more at be0
     - 2,200
   * - response and write FIFOs
     - 1,200
   * - reorder tag tables, entry responses and response lanes
     - 2,000
   * - write lanes (4 x 1,024), strobe codes (4,096), slot tables (1,600),
       row codes (64)
     - 9,800
   * - issue queues, arbiters, BIST and reset control
     - 1,000
   * - total
     - about 37,500

The outline is set at RTL freeze so that cells and macros fill 50% of the
core, and the bands and positions below scale with it. In synth-b the cells
take 24,130 um2 after the swap to scan flops, and the macros 8,472 um2 (8 x
280.9 plus 4 x 1,556.1). At 50% the core is 65,100 um2, which at 4:1 is 510.7
x 127.4 um. With the core inset by 2.16 um, the die of the first placement
(place-1) is 515.0 x 131.8 um.

Outline and bands
~~~~~~~~~~~~~~~~~

From north to south in the first placement (y from the south die edge):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Band
     - y (um)
     - Contents
   * - port band
     - 74 to 131.8
     - input and output registers, queues, slack units, R buffers and W skid
       registers, each port below its own pins
   * - channel band
     - 66.8 to 74
     - arbiters, issue logic and the bank-side lane registers, with the key
       wires, AND-OR buses and response lanes running east and west above
   * - macro row
     - 19.4 to 66.2
     - the twelve macros in mirrored pairs, 0.54 um halo around each
   * - memory band
     - 0 to 18.9
     - memory-port registers below their channel, clock root and group muxes
       at x = 257.5

Standard cells take at most 60% of any region at placement. The port band
holds about two thirds of the cell area, about 16,100 um2 in 28,400 um2
(57%) in synth-b. That is close to the cap, so the port band is the
first band to grow if synthesis comes out larger.

Macro row
~~~~~~~~~

Channel 0 sits west of the centre line and channel 1 is its mirror image east
of it, with 16.2 um between them for the clock root and the north-south
wiring. Each macro's pin edge faces a pin channel, 15.12 um wide between
register files and 19.98 um between RAMs, both wider than the 14 um below
which ASAP7 rows beside a macro get no tap cells. The backs of adjacent pairs
abut. The row is centred on the die, and in place-1 channel 0 runs west to
east as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pair
     - x (um)
     - Orientation
   * - register files 0 and 1
     - 99.3 to 131.1
     - MY (pins east), R0 (pins west)
   * - register files 2 and 3
     - 131.1 to 162.9
     - MY, R0
   * - RAM 0, pin channel, RAM 1
     - 162.9 to 249.4
     - MY, R0

Each pair is 2 x width plus its pin channel, so the channel's RAM pair is
86.5 um and each register-file pair 31.8 um. Six pairs and the centre gap make
316.5 um, from x = 99.3 to 415.8, and channel 1's RAM pair starts at 265.6.
The RAMs fill the row height (46.8 um). The register files (33.6 um) are
aligned to the row's south edge, which leaves 13.2 um above them for logic.

The RAM pairs sit next to the centre line, and the register-file pairs lie
outside them, toward the display ports in the west and the be ports in the
east. Each RAM pin channel holds the select that puts a lane's row on the RAM
inputs and the register that takes the read row, so the 512-bit
buses end inside it. At about 250 um2 of cells in 935 um2 (27%) it stays under
the cap, and placement fills no pin channel beyond 50%.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 32 10 14 32

   * - Edge
     - Ports
     - Pins
     - Length (um)
     - Mean pitch
   * - north
     - disp0 to disp3, cam0 to cam3, be0 to be3, west to east
     - 3,504
     - 515.0
     - 0.145 um, 3 M5 tracks
   * - south
     - mem0, ``rst_n``, ``clk``, ``por_n``, mem1
     - 1,399
     - 515.0
     - 0.357 um within each memory port
   * - west
     - test pins
     - 263
     - 131.8
     - 0.47 um, about 10 M4 tracks
   * - east
     - none
     - 0
     - 131.8
     -

Each media port takes a span of the north edge in proportion to its pins:
32.4 um for a disp port (224 pins), 35.0 um for a cam port (242) and 59.3 um
for a be port (410), between corner keepouts of 4 um. The north pins use 66%
of the 5,281 sites that M5 offers there at a spacing of two tracks. North and
south pins are on M5 and west pins on M4.

Key wires
~~~~~~~~~

Each channel's arbiter sits in the channel band at the middle of its macros
(x = 174.3 and 340.7). The longest key wire runs from disp0 (x = 20.2) to
channel 1, 321 um across and about 30 um down, about 350 um. Our estimate of
the key path at SS, which must fit one cycle:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - ps (estimate)
   * - key register clock to output
     - 50
   * - 350 um buffered wire
     - 360
   * - 18-bit compare
     - 250
   * - combine 11 results into the grant
     - 60
   * - setup and uncertainty
     - 60
   * - 5% OCV
     - 40
   * - total, against 1,176
     - 820

The longest response lane runs from channel 1's outer register files (x =
399.9) to disp0, about 380 um across and 60 um down, 440 um. The longest fill
lane runs from be3 (x = 481.3) to channel 0's RAM pair (x = 206.2), about 275
um across and 55 um down, 330 um. Both are registered at each end, so each
wire has a cycle.


Power
-----

VDD and VSS bumps alternate on a 50 um grid over the block, at x = 25 + 50i (i
from 0 to 9) and y = 25, 75 and 125 on the die of the first placement, which
gives 15 bumps per rail. M8 (horizontal) and M9 (vertical) carry power only, as
interleaved VDD and VSS straps aligned to the bump rows and columns. Below them
come M7, M6 and M5 straps and the M1 and M2 cell rails, with via arrays at every
crossing. M5 straps run over every macro to reach its M4 power stripes. Signals
use M1 to M7.

The limit is 3% static drop per rail at 1.25 times the worst power, which is
2.4% (15.1 mV at 0.63 V) at the power computed for each workload. The
functional case is the sustained workload with both channels at full beat
rate, at the corner with the highest supply current. The shift case is all
chains shifting random data. Each SRAM counts 4 mW at full access on top of the
clock-pin power of its Liberty, 48 mW for the twelve.

Our first estimate was 120 to 160 mW. Synthesis gives 2.5 times the cells that
it assumed, so we size the grid for 200 mW in 0.068 mm2. At 200 mW times 1.25
the supply carries 397 mA, about 26 mA per bump of each rail. The grid is sized
before placement for that current, checked by a drop analysis on the
floorplan with a uniform load, and not taken from the stock strategy.


Targets and checks
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Target
     - Limit
     - Judged by
   * - core clock
     - 1.176 ns at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty
     - signoff slack
   * - media ports
     - 530 ps input and output delay in func and bist
     - signoff sdc
   * - memory ports
     - 590 ps in func and bist
     - signoff sdc
   * - scan pins in shift
     - 4 ns of the 10 ns period
     - signoff sdc
   * - other pins in shift and capture, test pins in func and bist
     - 4 ns of 10 ns, and 40% of the period
     - signoff sdc
   * - read latency
     - at most 8 cycles, 4 planned
     - testbench
   * - preemption
     - one cycle
     - testbench
   * - throughput
     - each channel carries one 256-bit beat per cycle, R and W together, in
       read-only, write-only and mixed full load
     - testbench figure ``channel_beats_pct``, goal at least 100, not met
       in read-only and write-only load (see Known limits)
   * - size
     - about 143,000 instances before scan, at most 150,000 logic cells
     - own script at synthesis
   * - utilization
     - 50% at RTL freeze
     - own script on the placed design
   * - SLVT
     - at most 28% of instances
     - own script
   * - static IR drop
     - 3% at 1.25 times, functional and shift
     - signoff ir at 2.4%, own script for shift
   * - chains
     - at most 400 flops, within 10%
     - own script in CI
   * - shift hold
     - met at SS and FF in all four groups
     - signoff slack, mode shift

Synthesis uses RVT and LVT cells. SLVT cells enter only through timing repair,
and the flow caps them below 28% of instances.

Known limits
~~~~~~~~~~~~

The throughput goal is not met in read-only and write-only full load. With the
testbench's traffic, in which every port alternates channels burst by burst,
``+test=read_full`` reaches a ``channel_beats_pct`` of 80.2 and
``+test=write_full`` 82.0 on the frozen RTL (signoff-4). When each port stays
on one channel, the same loads reach 99.2 and 100.0 (throughput-3).

The cause is structural. A port's data is released in grant order over both
channels, and the best-effort reserves hold tags and slots back, so one
channel's lanes can wait for data that the other channel has not yet
delivered while their own tags and slots stay taken. Linking and early claims
shorten these waits but cannot remove them. The next attempt is release in
order per ID, which is the AXI rule, instead of per port. This reverses A1 in
the design review, so a port's R path must then choose between the channels.
