Design review
=============

The specification was reviewed against the requirements alone, before design
work, by working concrete cases through it. Each finding below has the case
that fails, its severity, the fix now in the specification, and the test or
run that covers it. Testbench runs are named by their ``+test=`` argument.

Review of the first specification
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - cam0 writes AWLEN 255 at 0x1000, 128 buffer entries, into a bank of
       64. AW waits for the whole burst, so the bank never drains and the
       channel's writes hang. AWLEN 127 at offset 0x10 needs 65 entries, and
       ARLEN 255 a whole reorder bank.
     - high
     - Port bursts are split into memory bursts of at most 8 beats within
       256 bytes, with one B per port burst carrying the worst response and
       RLAST only on the port burst's last beat.
     - ``+test=bursts`` with AxLEN 255 and 127, aligned and at offset 0x10,
       on cam0 and be1 under load
   * - R2
     - be2 writes X, then Y, with ID 2 to one address. Sent as tags 9 and 10
       the fabric may commit Y first while B still returns in order, and
       memory keeps X.
     - high
     - A write's memory ID is ``{port index, AWID}``. Reads keep the tag.
     - ``+test=ordering`` with a fabric that completes across IDs newest
       first, and the message model
   * - R3
     - One 128-bit fill bus per channel fills a 256-bit entry every two
       cycles, so write-only load reaches half the beat rate.
     - high
     - Two fill lanes per channel write alternately (now in 512-bit rows,
       A3).
     - ``+test=write_full``, ``+test=read_full``, ``+test=workload``, each
       with ``channel_beats_pct`` of at least 100 (read-only and write-only
       load still short, R22)
   * - R4
     - be1 holds all 128 entries of bank 0. disp0 turns urgent and stops
       be1's drain, wins, but cannot allocate, and nothing drains. The same
       happens when be1 holds ``rready`` low.
     - high
     - Best-effort reads leave two tags (16 entries) to real-time reads, and
       a drain is preempted only for an urgent port with data returned in
       that bank.
     - ``+test=latency_preempt`` for both cases, and the pipeline model
   * - R5
     - At 1080p60 the line time is 12,593 cycles. A 13-bit pixel count wraps
       at 8,192, the slack jumps by 8,192, and the port turns urgent only at
       its deadline.
     - high
     - ``pixel`` is a 16-bit count of core cycles since the line start, in
       the unit of the 16-bit line time.
     - ``+test=slack`` over whole 1080p60, 720p60 and 480p lines
   * - R6
     - A slack of -40 is 0xFFD8 and loses to +500 inside class 0.
     - high
     - Slack enters the key in offset binary, and the best-effort age
       saturates.
     - ``+test=slack`` with -40 against +500 and random keys against a
       reference sort, extremes included
   * - R7
     - One channel's macros are 99.9 um wide and need three 15 um pin
       channels, 144.9 um against the 100 um middle half. Two tiers leave
       21.5 um for 42 um of logic.
     - high
     - One macro row about 300 um long, with RAMs and register files as
       mirrored pairs sharing pin channels.
     - CI floorplan check, and global placement with no bin over 60%
   * - R8
     - A four-level 12-way tournament plus the grant's round trip to the
       port takes about 1.36 ns in LVT against 1.176 ns.
     - high
     - Head and next keys are registered at the port and compared in one
       level of 66 comparators, and the channel's own grant register picks
       head or next.
     - placed timing at SS on every path into the grant registers, and
       ``+test=latency_preempt`` with eight memory ARs of one port on
       consecutive cycles
   * - R9
     - A core reset after W beat 20 of a 64-beat burst leaves 44 beats
       owed. The next burst's beats are taken as the old one's, and a reused
       read tag gets stale data.
     - high
     - ``rst_n`` closes the media ports and drains before the core reset,
       with a time-out.
     - ``+test=reset_core`` with a fabric that is not reset, mid-burst with
       reads outstanding, an access in the first cycle after reset, and a
       second case with the fabric reset too
   * - R10
     - Ready registers reset from the quarter register one edge late, so a
       handshake at that edge is lost.
     - high
     - Ports close as soon as the reset leaves the synchronizer, before any
       register is reset, and open only after the last stage releases.
     - ``+test=reset_core`` and ``+test=reset_power``, reset at several
       offsets within a cycle with every port valid
   * - R11
     - The expected 3 to 4 W/mm2 gives an estimated static drop of 2.4 to
       3.3% against a limit of 2.4%.
     - medium
     - The grid is sized before placement for 1.25 times 160 mW, with the
       bumps as the only sources.
     - drop analysis on the floorplan grid (``make ir-estimate``), signoff
       ir on the routed design of freeze-1 at the FF corner, and the shift
       drop script (``make shift-ir``)
   * - R12
     - The locked value of 100,000 cells allows up to 150,000 logic cells,
       three times the estimate, and the flop estimate was short (pin
       registers, strobes and queues alone reach 16,700).
     - medium
     - The ceiling stays at 150,000 logic cells, and our own size script
       compares each synthesis with the planned size, corrected to about
       143,000 instances at QUEUE_DEPTH 2 (synth-g). Strobes are kept as codes,
       and the chain count is 128 (R19).
     - size script at every synthesis in CI, chain script in CI

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A display (D = 4, T = 12,000, threshold 2,000, thirty 256-byte
       requests a line) loses to best-effort traffic. Four requests are
       taken in line 0 and served at cycle 46,000, and its buffer runs dry
       near 49,600. The fifth is accepted in line 3, so with L0 = 3 its
       slack is 38,000 and it is urgent only at 82,000. The display
       underruns, and a camera overruns the same way.
     - high
     - L0 comes from the requested-line counter, which follows the bytes
       requested (A6).
     - ``+test=slack`` with the starved display
   * - R14
     - An eight-beat memory burst has 16 halves whose strobes are unknown
       until W arrives, so it needs all 16 places of a shared strobe table.
       be1 is stopped after three entries and keeps places for ten halves.
       Urgent cam0 needs 16 and cannot start, and the channel's writes hang.
       A second lane can never start a full burst beside the first, which
       halves the write rate.
     - high
     - No strobe table. Each half of a slot keeps an 8-bit strobe code,
       and a half with two or more bytes off carries its 16 strobes in the
       two lowest of those bytes, so every slot holds its own strobes and
       no burst waits for another to drain (A4).
     - ``+test=latency_preempt`` with partial strobes, with the fabric
       taking no W, with three cameras turning urgent in turn on a channel
       while the fabric takes no W (``urgent_cameras_in_turn``), and with a
       camera whose W pauses in its second memory burst beside an urgent
       camera's write (``camera_behind_paused_camera``);
       ``+test=write_full``, also with the cameras alone at full load with
       whole and with random strobes
   * - R15
     - be1's 16-beat AW is accepted and three W beats are taken when
       ``rst_n`` falls. With every ready low the master cannot finish, an
       SLVERR before WLAST breaks AXI, and after the time-out the 13 old
       beats are paired with the next AW. W accepted ahead of its AW is lost
       the same way.
     - high
     - The drain closes only AR and AW and takes W through WLAST of every
       accepted AW before responding. W is never accepted ahead of its AW.
     - ``+test=reset_core``
   * - R16
     - A request competed before its reorder space was checked. be2's read
       wins while be1 holds ``rready`` low, and stalls in the issue stage,
       and urgent disp0 waits behind it. With 17 entries free an eight-beat
       best-effort read also leaves only 9.
     - high
     - A request competes only when its resources are free, counting grants
       in flight, and a best-effort read needs three free tags.
     - ``+test=latency_preempt``
   * - R17
     - At power-up a counter shows three AWs outstanding and ``awvalid`` is
       high. The drain sends W for writes that never existed and a random AW
       reaches the fabric. A two-state simulation from zero passes.
     - high
     - ``por_n`` resets the core at once without a drain and holds the
       memory valids low (A5).
     - ``+test=reset_power``, and a four-state simulation from a random
       start state
   * - R18
     - ``test_rst_n`` falls just after group 0 fires. Sampled at 2.5 ns no
       other group fires, sampled at 5 ns group 1 does, and group 0 has
       shifted once more than group 3, so the chains of g0 hold their pattern
       one bit further on than those of g3.
     - high
     - ``test_rst_n`` is synchronized to ``test_clk``, and the generator
       starts with phase 0 and stops only after whole sets of phases.
     - unit bench ``test_clocks_tb`` (``test_rst_n`` falling at forty offsets
       across the shift period, equal edge counts in every group), and
       ``make scan-sim`` on the final netlist of freeze-1: a random pattern
       through all 128 chains, each ``scan_out`` changing only in its group's
       quarter of the shift period.
   * - R19
     - In place-1, 64 chains came to 605 flops each against the limit of
       400. Chains that visit the groups in firing order step between
       groups that fire 2.5 ns apart, and each step needs a lockup latch and
       a hold fix at FF.
     - high
     - 128 chains, 32 in each group. The layout cuts the groups where they
       hold equal numbers of flops, and each chain stays inside its group,
       so no chain crosses groups and no lockup latch is needed.
     - chain script in CI, signoff slack in mode shift at SS and FF, and the
       scan shift simulation through every chain
   * - R20
     - Found by the message model. Best-effort masters send AWs and hold
       back their W beats. Their writes take every write slot of a channel,
       and the cameras' writes can no longer be granted.
     - high
     - A best-effort write needs three free slots and a real-time write one,
       counted exactly with grants in flight, as for reorder tags.
     - ``+test=latency_preempt``, message model
   * - R21
     - Found by the pipeline model. disp0 wins channel 0 for bursts A and B
       in consecutive cycles. The port pops A at the end of the first grant
       cycle, so B is its head in the issue cycle. An issue stage that picks
       next because disp0 won last sends the burst behind B in its place.
     - high
     - The issue stage always takes the granted port's head.
     - pipeline model, ``+test=latency_preempt`` with eight memory ARs of
       one port on consecutive cycles
   * - R22
     - In read-only and write-only full load, with every port alternating
       channels burst by burst, ``channel_beats_pct`` is 80.2 and 82.0
       (signoff-4) against the goal of 100. With each port on one channel
       it is 99.2 and 100.0 (``runs/throughput-3.rst``). Release in grant order per port over both channels, with
       the best-effort reserves, lets one channel's lanes wait for data of
       the other channel.
     - high
     - Open. Linking and early claims are in place and do not close the
       gap. The next attempt is release in order per ID, as AXI requires,
       instead of per port.
     - ``+test=read_full``, ``+test=write_full``

Architecture changes
--------------------

These changes were made after the review. Each row gives the case that the
earlier rule failed.

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 8 26

   * - ID
     - Change
     - Failing case
     - Severity
     - Covered by
   * - A1
     - Read data is released per port in grant order over both channels,
       instead of per port and ID.
     - disp1 has ID 0 data ready on channel 0 and ID 1 data on channel 1.
       Released per ID, both channels deliver in one cycle into one 128-bit
       R path.
     - high
     - ``+test=ordering``, message model
   * - A2
     - Each reorder bank has 16 tags of 8 entries, instead of runs of
       entries sized per burst.
     - After a mix of 1-beat and 8-beat bursts the 16 free entries of the
       reserve are scattered, and an urgent 8-beat read cannot allocate.
     - high
     - ``+test=read_full``, ``+test=latency_preempt``, pipeline model
   * - A3
     - The two RAMs of a channel work in lockstep as 64 rows of 512 bits,
       read on even and written on odd cycles, instead of ping-pong banks.
     - Lane 0 has written three of eight beats into bank A when bank B has
       drained. The banks cannot swap until that burst is complete, so B
       idles, and with two lanes a half-written burst is nearly always
       present.
     - high
     - ``+test=write_full``, ``+test=workload``
   * - A4
     - An 8-bit strobe code per 128-bit half of each slot, 2,048 bits
       per channel, and no strobe table.
     - R14.
     - high
     - ``+test=latency_preempt``, ``+test=write_full``
   * - A5
     - A power-on reset input ``por_n`` beside ``rst_n``.
     - R17.
     - high
     - ``+test=reset_power``
   * - A6
     - L0 is taken from the requested-line counter.
     - R13.
     - high
     - ``+test=slack``
