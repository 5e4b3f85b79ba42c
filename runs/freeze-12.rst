freeze-12: strobe codes in place of strobe tables
===================================================

freeze-12 is a new layout of the RTL of commit 6085d3f with the flow of
commit c11e344, rebuilt with that of commit 971324f, built on 2026-12-25 at the freeze outline (die 519.858 x
133.110 um) on 8 threads. The RTL of freeze-11 broke two rules of
Madeleine-ARB ports and registers, both caused by the shared strobe groups
of commit 465443d, and the change below mends them at that cause. The bench
parts of commits c6506c3 and a7d53a2 fail on the RTL of freeze-11 and pass
on that of freeze-12:

.. list-table::
   :header-rows: 1

   * - Bench part
     - RTL of freeze-11 (cc6d322)
     - RTL of freeze-12 (6085d3f)
   * - ``latency_preempt``, ``camera_behind_paused_camera``: cam0 paused in
       the first of two memory bursts, be3 slow in the other lane, cam3
       urgent after 40 cycles, on mem0 and mem1
     - no ``wready`` at cam3 in 300 cycles
     - ``wready`` at s + 9
   * - ``latency_preempt``, ``urgent_cameras_in_turn``: cam0, cam1 and cam2
       urgent in turn beside two stopped best-effort writes, fabric stalled
       until s + 40 of cam2
     - cam2 at s + 77 (mem0), s + 78 (mem1)
     - s + 8 on both
   * - ``write_full``, cameras alone at full load, whole strobes
     - 64.0 on each channel
     - 98.5
   * - ``write_full``, cameras alone at full load, random strobes
     - 38.2 and 38.0
     - 98.5

Each 128-bit half of a write slot now keeps an 8-bit strobe code, and a half
with two or more bytes off carries its strobes in the two lowest of those
bytes, so every slot holds its own strobes, the strobe groups are gone, and a
camera write competes whenever its channel has a free slot (commit a8943c3,
``doc/plan.rst``, section Write path). The codes take 2,048 bits per
channel, as the codes and groups did. Three layouts of the first forms of
the change gave the place of the code logic:

.. list-table::
   :header-rows: 1

   * - RTL
     - Code made
     - Layout, flow
     - Worst setup
   * - a8943c3
     - at the port's pins, bytes written there
     - e5, flow28 branch
     - -212.2 ps at global route; 26,633 gcell edges over
   * - b68632d
     - at the pins, bytes written in the fill lane
     - e6, flow of commit 4a5ed73
     - -133.3 ps placed (``cam0_wstrb[1]``, 15 levels), -93.7 ps at ECO
   * - 35087cf
     - at the pins by a tree
     - main flow of freeze-11
     - -22.7 ps at ECO on ``cam3_wstrb[1]``, behind 130 ps of hold buffers
   * - 241a7c7
     - at the pins, on the ungated clock
     - main flow of freeze-11
     - -113.0 ps at ECO (``be3_rready`` into a clock gate, and the code bits
       behind 165 ps of hold buffers at the pin)
   * - 6085d3f
     - in the fill lane, written to the slot a cycle later
     - freeze-12
     - +1.9 ps at ECO

Every media input needs 130 to 165 ps of hold buffers at SS, because the
port budget counts from the clock's mean arrival with 5% derate on both
sides, and the router puts them where the code logic also passes. On the
routed design of 35087cf the fill lanes' holding registers had 151 ps of
slack, so the code and the byte writes moved there (commit 6085d3f).

Layout
------

The flow takes three placement changes (commits 13e0b7f, 4a5ed73, c11e344):
the placer's density raise for routes is capped at 0.55, since it had raised
the target to 0.57 away from the crowded middle; a flop that the second
global placement pushes over a scan group boundary takes the clock of the
group it lies in, through a copy of its clock gate, where about 700 flops
had been put back 2 um inside their own group and filled the boundary
columns; and the port buffers go in after the last stitch. The same RTL
through the flow of freeze-11 (run f12a) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - f12a, flow of freeze-11
     - freeze-12
   * - ECO setup, hold (ps)
     - +8.7, +12.1
     - +1.9, +13.3
   * - Utilization (``make utilization``)
     - 59.89%
     - 59.75%
   * - Density bins over 60%, worst (placed)
     - 70, 67.4%
     - 40, 66.0%
   * - Router markers
     - 0
     - 0

``make utilization`` on freeze-12::

    standard cells           196095      30980.0   46.66%
    tap cells                  7436        216.8    0.33%
    macros                       12       8471.6   12.76%
    total                    203543      39668.4   59.75%
    FAIL utilization 59.75%, more than 8 points from 50%

Utilization is not mended. Synthesis gives 31,891.7 um2 for the RTL of
freeze-12 against 31,236.1 for that of freeze-11. The layout adds about
1,190 um2 of hold buffers, mostly on media inputs (above), 1,100 um2 of
clock tree and 1,420 um2 of repair buffers, about 1,180 of them from the
first placement's timing repair; leaving those repairs to the second pass
(run e4) moved them there. About 1,160 um2 would have to go to reach 58%.

Clock skew is not mended. ``make clock-report`` on freeze-12 (503 s) fails
two scopes of clk and one of shift_clk2 at SS, where freeze-11 passed every
scope at 32.6 ps at most::

    clk         all   slow     40657   492.7   507.1   524.6   31.9 |     20     509     522     531 |   38.3
    clk         g2    slow     10435   495.8   510.5   523.7   27.9 |     10     514     525     531 |   35.2
    shift_clk2  g2    slow     10435   649.6   664.3   677.5   27.9 |     10     668     679     685 |   35.2

The registers alone spread 31.9 ps; the memories, whose clock pins come
latest, take the figure over 35 ps. The other groups give 24.2 to 33.8 ps,
the port registers lie at most 27.8 ps from their clock's mean, and the
clock-pin slew at TT is 32.4 ps. No further attempt was made in this run.

Region density meets freeze-8's worst bin but not its count: 40 bins of
10 um over the 60% cap, worst 66.0% at (172, 122) um, all along the north
edge beside the media pins' port buffers. With the port buffers put in
before the second placement (run e6, flow of commit 4a5ed73) 2 bins were
over at 60.3%, but that placement cost 133 ps of setup on the port paths and
left three ports without a buffer, so commit c11e344 puts them back after
the last stitch.

Sign-off
--------

signoff-14 ran the command on freeze-12 with ``-j 8 --record --only`` every
check but ``rebuilt`` and the four that read the constraint audit, alone on
the machine from 21:42 UTC, in the files of commit fc1ad6a:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, placement, structure, grid, equiv, rtl, crossings, lvs,
       macros, power, drc, parasitics, corners, ir
     - pass
   * - bench
     - 16 of 16 items; read_full 80.2, write_full 85.4, workload 167.8, the
       cameras alone 98.5 with whole and with random strobes
   * - coverage, mutants
     - pass; 28 of 30 and 17 of 20 mutants caught, survivors 3, 26, 104, 105
       and 108 as before
   * - gatesim
     - 24 of 25 items: every run passes on the synthesized and final
       netlists from every start state, and the pending row of the claim
       fault found in signoff-13 must go, which it does
   * - slack
     - 72 of 72 items: func setup +11.8 ps at SS (``slack_copy`` to
       ``link_tag`` in the first reorder buffer), hold +32.2 ps at SS and
       +12.3 at FF; shift +290 and +8.7 ps; capture +920 and +4.6 ps
       (``be3_awaddr[31]``)
   * - ir
     - 16.2 mV (2.11%) on VSS and 14.4 mV (1.87%) on VDD at FF
   * - size
     - fails: 151,220 cells without buffers and ties against 150,000
   * - electrical
     - fails one item: ``rst_n`` meets logic with no buffer; the placed
       design has its port buffer, and the tree stage's setup repair took
       it out
   * - routing
     - 6 of 6 items
   * - goals
     - open: ``bench_min_channel_beats_pct`` 80.2 against 100
   * - levels, faults, record
     - not applicable; record wrote 16 figures to ``runs/signoff.csv``

The run ended at 23:02 UTC (4,573 s) with SIGNOFF FAIL: failed gatesim,
size and electrical, open goals.

Synthesis of this RTL gives 151,873 cells, of which the command counts
151,220 without buffers and ties. An untimed build of one write buffer gives
26,137 cells on this RTL against 26,980 on the RTL of freeze-11, so the
growth is not in the strobe logic but in the timed build of the whole
design, which gave 150,039 to 152,759 cells for the forms of the change
above (35087cf and 241a7c7). Nothing was tried against it in this run.

Not run on freeze-12: ``make scan-sim``, ``make bist-sim``, ``make
reset-x``, ``make shift-ir``, ``make power-corner`` and the command's early
run; their figures in the README are those of freeze-10.

Commit 971324f connects the supply pins of the 13 clock gates that the
stray regrouping copies, which ``make check-design`` found off their nets
(26 pins) on the first build. The rebuild repeats every stage's timing
(ECO +1.9 ps setup, +13.3 ps hold), 59.75% utilization and the 40 density
bins, and ``check-design`` passes; signoff-14 ran on the first build.
