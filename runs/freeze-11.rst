freeze-11: shared strobe groups, urgent ports moved off a real-time lane
========================================================================

freeze-11 is a new layout of the RTL of commit cc6d322 with the flow of
commit 8ca84b0, built on 2026-12-24 at the freeze outline (die 519.858 x
133.110 um) on 8 threads, 11 minutes from the sources to GDS. The RTL of
freeze-10 broke two rules of Madeleine-ARB ports and registers; each change
below mends one at its cause, and the bench parts of commit 4f749e4 failed on
the RTL of freeze-10:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing case on the RTL of freeze-10
     - Bench part
   * - Each channel has two shared strobe groups in place of the third
       group of each fill lane. The arbiter lets a camera write compete only
       while one is free (``channel_arbiter.sv``), and the write buffer
       hands it one with the slot (``write_buffer.sv``); it comes back when
       the burst fills without a partial half, or when its last W beat has
       left. The lane groups serve best-effort bursts only
       (``fill_lane.sv``). A camera that stops a best-effort burst brings its
       own group and never waits for a burst to drain (section Figures the
       testbench checks, Preemption)
     - be1 and be2 each with one memory burst filled and one stopped in a
       lane, cam0 urgent and filled in lane 0 with partial strobes, then
       cam1 urgent in the same lane with the fabric holding ``awready`` and
       ``wready`` low until s + 40: ``urgent cam1 saw no wready on channel 0
       within 12 cycles of the position sampled at 19039, first at 19090``
       (s + 51; s + 52 on mem1)
     - ``latency_preempt``, ``second_urgent_camera`` on mem0 and mem1
   * - An urgent real-time port queued behind another real-time port's
       burst moves to the channel's other lane and stops it if it serves a
       best-effort port (``queued_behind`` in ``reorder_buffer.sv`` and
       ``write_buffer.sv``; ``queued_movable`` in ``response_lane.sv`` says
       that none of the queued tag's entries has been read), where only a
       lane that ran a best-effort burst requeued its queued urgent port
       (section Where requests meet, rows "A read port that holds rready
       low" and "Several read ports with data waiting in one channel")
     - disp0 holding ``rready`` low on mem0 with be2 streaming, disp2's data
       returned before it turns urgent: ``urgent disp2 first R beat at cycle
       -1 on channel 0`` for delays of 0, 20, 40 and 60 cycles and for the
       other pairs of displays; cam2 stopped after five W beats, be3 slow,
       cam3 urgent behind cam2: ``urgent cam3 saw no wready on channel 0
       within 12 cycles ..., first at -1`` on mem0 and mem1
     - ``latency_preempt``: ``read_preemption`` with a line step, now in the
       default run, and ``camera_behind_camera``

With the mends every new part passes, cam1 and cam3 see ``wready`` 8 cycles
after the edge, and ``latency_preempt`` passes from Verilator's random start
states 2 to 7 (``+verilator+rand+reset+2``). The design's assertions are
turned on at the bench's first core reset, since from a random start state
the new ones fired at the first edge, before any reset. Synthesis gives
147,720 cells, 40,767 of them registers, and 31,178.1 um2 (freeze-10:
147,777, 40,709 and 31,101.9). ``write_full`` reads 89.4 against 84.5 on
freeze-10's RTL and ``read_full`` 79.8 against 80.2 (Verilator, default
seed), because the lane groups no longer hold camera bursts.

A third camera write with partial strobes on a channel whose two shared
groups wait for a stalled fabric is not granted until one drains. The rule is
stated in Madeleine-ARB ports and registers, section Where requests meet.

Layouts
-------

The first layout with the flow of freeze-10 (f11a) ended at 58.31%
utilization against the 58.00% that ``make utilization`` allows. Two flow
changes were first tried on freeze-10's netlist (flow-a, flow-b) and taken
into f11b: the nets that feed the memory clock buffers get a root-size
driver, since in freeze-10 the four register files of the first reorder
buffer hung on one leaf buffer that also fed a clock gate and two leaves and
came last in g1 (commit 7f4d538), and the hold repair pads no end beyond its
margin (commit 7fdc6ed). f11b still ended at 58.26%: its tree stage had put
about 650 um2 of hold buffers in on placement estimates. In f11c the tree
stage repairs setup only and hold is repaired from global route on, which
ended at 57.73%, but the sign-off timer read func hold at FF at -2.7, -1.6
and -0.4 ps on three media-port input ends (``cam0_wdata[7]``,
``mem1_rdata[100]``, ``cam0_wdata[1]``) where the ECO stage's own extraction
gave +5.1 ps. f11c2 holds the ECO stage's hold ends to 12 ps
(commit 8ca84b0), from f11c's routed database, and was then rebuilt from the
sources with ``make gds`` to the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - ECO setup, hold (ps)
     - Utilization
     - Clock report
   * - f11a
     - of freeze-10
     - +3.8, +5.9
     - 58.31%
     - pass
   * - f11b
     - memory clock drivers, hold only on missed ends
     - +1.3, +10.3
     - 58.26%
     - not run (stopped for memory)
   * - f11c
     - and no hold repair at the tree stage
     - +0.6, +5.1
     - 57.73%
     - not run
   * - f11c2
     - and ECO hold ends held to 12 ps
     - +2.1, +12.0
     - 57.80%
     - not run
   * - freeze-11 (commit cc6d322)
     - the same
     - +8.9, +12.3
     - 58.40%
     - not run

The runs above used the netlist of commit 465443d, in which the
queued-behind rule indexed the other lane as ``[~l]`` with an integer ``l``.
The simulator masked the index to one bit, but synthesis and the sign-off
command's mutation check read it as out of range, so that netlist had no
queued-behind rule, and the command's mutation check failed its clean run
of ``latency_preempt`` (disp2 never served). Commit cc6d322 indexes it as
``[l ^ 1]``; synthesis then gives 150,082 cells, 40,771 registers and
31,236.1 um2, and the command's mutation check passes (survivors 3, 26, 104,
105 and 108). freeze-11 is that netlist through the flow of commit 8ca84b0:
ECO setup +8.9 ps and hold +12.3 ps at the flow's timer, 8,486 gcell edges
over adjusted capacity with free tracks, 0 router markers, but 58.40%
utilization, 0.40 points over the budget, and 53 density bins over the cap,
worst 71.1% at (232, 72) um. The clock report and the sign-off command's
other checks have not been run on it. The layout of 57.80% in the table is
f11c2, the same flow on the netlist of commit 465443d.

Region density is not mended. The placed design of freeze-11 has 49 bins of
10 um over the 60% cap, worst 72.6% at (102, 122) um, against 42 bins and
74.7% in freeze-10 and 27 bins and 68.8% in freeze-8: 22 bins along the north
port band at up to 65%, the columns at x 102 and 402 um beside the
boundaries of scan groups g0 and g1 and of g2 and g3, and bins by the south
edge. On freeze-10's netlist the column at x 402 um held 338 of the 560
``slot_addr`` registers of the first write buffer and about 59 clock gates.
The flops that the second global placement pushes over a group boundary are
put back at its edge, but the first pass already placed them there; putting
them back as deep as they had strayed (flow-a) gave a worst bin of 79.9%,
and where the first pass had them (flow-b) 80.5%, and neither change was
kept. What draws the first pass to the boundaries was not traced. The
listed miss in ``tests/cases/floorplan_misses.txt`` now carries the figures
of freeze-11.
