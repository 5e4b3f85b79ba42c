freeze-10: a configuration access beside the other kind, a third strobe group
=============================================================================

freeze-10 is a new layout of the RTL of commit b689233 with the flow of
commit bd6f49b, built on 2026-12-24 at the freeze outline (die 519.858 x
133.110 um) on 8 threads, 11 minutes from the sources to GDS. The RTL of
freeze-8 broke two rules of Madeleine-ARB ports and registers; each change
below mends one at its cause and has a bench part that failed on the RTL of
freeze-8:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing case on the RTL of freeze-8
     - Bench part
   * - A best-effort head counts as ready only with room in its tracker,
       in the configuration window too (``port_best_effort.sv``), so a
       configuration access that waits for its tracker no longer holds the
       other kind (section Where requests meet, row "A be port with both
       reads and writes queued")
     - be0 with eight writes waiting for their data and a configuration
       write behind them: ``be0 read behind a configuration write waiting
       for its write tracker: 4 of 4 accesses not served within 3000
       cycles``; the reverse, a configuration read behind eight reads held
       by ``rready``: ``be0 write behind a configuration read waiting for
       its read tracker: 4 of 4 accesses not served``
     - ``ordering``, cases C and D of the second part
   * - Each fill lane has three strobe groups; best-effort bursts take only
       the first two, and a real-time burst the third when both are busy
       (``fill_lane.sv``, ``write_buffer.sv``), so a port that stops a
       best-effort burst never waits for a best-effort burst to drain
       (section Figures the testbench checks, Preemption)
     - be1's first memory burst filled and waiting to drain, its second
       started, both groups of the lane held: the urgent camera's
       ``wready`` 14 cycles after the edge on mem0 and mem1, and 52 and 51
       with the fabric holding ``awready`` and ``wready`` low until 40
       cycles after it, against 12
     - ``latency_preempt``, last four cases of the third part

With the fix, the camera sees ``wready`` 8 cycles after the edge in all four
cases, and ``write_full`` reads 86.2 against 85.6 on the RTL of freeze-8
(Verilator with ``--assert``, default seed). The bench keeps its twelve
runs. The third group adds 1,024 flops: synthesis gives 147,777 cells,
40,709 of them registers, and 31,101.9 um2, against 145,509, 39,637 and
30,527.0 for freeze-8.

Two more bench changes followed the mutation check of CI on the first
layout's RTL (commit bd6f49b), where mutants 13 and 107 of the draw survived:
the camera's full-strobe writes beside a held best-effort write are now four,
one more than a lane has groups (mutant 13, full strobes coded as partial in
lane 1 of mem0), and ``reset_core`` has a part in which disp2 waits with two
memory bursts queued for a tag when ``rst_n`` falls (mutant 107,
``next_shown`` of disp2 shown while the port is closed, which the random
part of the run had caught only by chance). The mutation check on the bench
of commit b689233 catches both (survivors 3, 26, 104, 105 and 108, as on
freeze-8).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - freeze-8
     - fix-b
     - fix-c
     - freeze-10
   * - place (WNS, ps)
     - +24.3
     - +4.1
     - +28.2
     - -64.7
   * - cts (WNS, hold, ps)
     - +17.6, +10.0
     - +3.6, n/r
     - +2.0, +10.0
     - +7.3, +10.0
   * - groute (WNS, ps; gcell edges over capacity)
     - -114.5; 15,723
     - -144.4; n/r
     - -88.8; 6,524
     - -182.7; 8,319
   * - route (WNS, ps; router markers)
     - -4.5; 0
     - -164.9; 0
     - +4.8; 0
     - -56.9; 0
   * - eco (WNS, hold, ps; markers)
     - +1.6, +11.5; 0
     - stopped
     - -6.1, +6.9; 0, then +12.9, +6.8; 0 with every gain
     - +20.9, +11.8; 0
   * - ``make utilization`` (final)
     - 57.24%
     - n/r
     - 58.27%
     - 58.25%

fix-b was a first mend of the groups that kept two groups and let a
best-effort burst take one only while both were free. It passed the new
cases, but ``write_full`` fell from 85.6 to 81.5, since every partial
best-effort burst then waited for the one before it to drain; the run was
stopped in the ECO stage when the RTL changed to three groups. fix-c is the
RTL of commit 84ca6ca, whose W drain could read a group 3 that a lane does
not have (see below). Its ECO stage took the priced repair back at -6.1 ps
on two endpoints (``cam0_wvalid`` into its tracker's clock gate and
``mem1_awready`` into the AW pin register) with 26,945 um2 of the rows free
(``RSZ-9933``), which led to taking every gain in the ECO stage (commit
bd6f49b): +12.9 ps. freeze-10's routed misses were again the camera trackers'
clock gate enables (-59.7 ps on the ECO stage's extraction, 1,233 ps of
TNS); the second round took them to +20.9 ps.

The equivalence check of CI on fix-c's netlist ended INCONCLUSIVE after
1,934 s: with register states free, the W skid register's strobe bits
differed where the slot's group number is 3, which the reference leaves
unknown. Group 3 now reads group 2 (commit b689233), and the check proves
freeze-10's synthesized netlist equal to the RTL in 31 s.

Own checks on freeze-10
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - freeze-10
   * - ``make cell-count``
     - 146,468 logic cells of 192,446 instances, within 150,000
   * - ``make utilization``
     - 58.25%, 8.25 points from 50%: **fails** the script's 8 points
       (54.92% placed, against 53.89% for freeze-8)
   * - ``make check-floorplan``
     - the listed region-density miss at 42 bins over 60%, worst 74.7%;
       every other rule passes
   * - ``make slvt-share``
     - 0.00%
   * - ``make chain-check``
     - 128 chains of 317 to 318 flops, each inside its group
   * - ``make clock-report``
     - see below
   * - ``make shift-ir``
     - 0.496% at 1.25 times the shift power (31.89 mW at SS)
   * - ``make netlist-sims``
     - scan shift through all 128 chains, the BIST (3,848 cycles) and the
       control outputs after reset (0 of 78 unknown) pass on the final
       netlist
   * - ``make power-corner``
     - FF 210.4 mA, TT 194.3 mA, SS 185.7 mA: FF is the power corner

Each check first failed on its faulty copy. ``make clock-report`` fails
in the function and shift modes:

.. code-block:: text

   clock       group corner registers     min    mean     max   skew | memories     min    mean     max |   skew
   clk         all   slow     40697   475.5   492.1   512.6   37.1 |     20     499     506     514 |   38.1
   clk         g1    slow     10179   475.5   492.4   512.6   37.1 |     10     502     508     514 |   38.1
   clk         all   fast     40697   247.5   262.0   274.8   27.3 |     20     263     268     275 |   27.4
   fault: clk g1 at slow: skew 38.1 ps
   FAIL 2 faults in 18 clock scopes

g0, g2 and g3 stay within 35 ps (23.8, 32.5 and 27.1 ps at SS), port
registers lie within 21.5 ps of their clock's mean against 58.8, and the
clock-pin slew is 27.2 ps at TT. The ECO stage's balance starts at 56.1 ps
of latest-arrival spread and ends at 40.9 ps, alternating between two states
from round 9 on; group g1 stays at 533.9 to 574.8 ps from round 6. Its
latest pins are the register files of the first reorder buffer, behind
memory clock buffers that the balance has already taken to BUFx16f, the top
of its ladder, and its earliest are lane registers of the same reorder
buffer. freeze-8's balance ended at 33.0 ps. The miss is listed as
``clock_skew`` in ``signoff/pending``; why the balance leaves the early
nodes of g1 as they are was not traced.

The utilization miss comes from the RTL: the third strobe groups took the
placed share from 53.89% to 54.92%, and the tree and repair added 3.3 points
as in freeze-8. The outline stays as fixed at RTL freeze.

Sign-off command (signoff-13)
-----------------------------

``signoff run signoff/madeleine_arb.toml -j 8 --record --only`` with every
check but ``rebuilt`` and the four that read the constraint audit, on
2026-12-24 from 04:01 UTC at commit b689233, alone on the machine but for the
own checks; it took 72 minutes. A first start at 03:48 UTC, beside the own
checks and a run of the constraint audit, was killed for want of memory
(``Out of memory: Killed process 7841 (python3)``, 11.7 GB) after PASS for
``lock``, ``size``, ``design``, ``structure``, ``placement``, ``bench``,
``grid``, ``coverage`` and ``equiv``.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2041 s
           fail synth/test=latency_preempt: fails from seed2, seed3: BENCH FAIL with 2 errors, after:
           [cycle 4528] ERROR urgent disp2 first R beat at cycle -1 on channel 0, position sampled at 4515
   PASS  slack        72 of 72 items passed, 3380 s
   PASS  ir           2 of 2 items passed, 3660 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL madeleine_arb (not signed off): 22 passed; failed: gatesim; open: goals; not applicable:
   frozen, antenna, levels, faults, record; not run: clocks, sdc, constrained, exceptions, rebuilt

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-8 (signoff-10)
     - freeze-10 (signoff-13)
   * - Func setup at SS, hold at FF
     - +8.9 ps, +10.5 ps
     - +13.8 ps (``cam0_wvalid`` to its tracker's clock gate), +11.4 ps
   * - Capture hold at FF
     - +10.5 ps
     - +8.4 ps (``be3_wdata[102]``)
   * - Functional drop, VSS and VDD at FF
     - 16.38 mV, 14.49 mV
     - 16.3 mV (2.12%), 14.6 mV
   * - Workload power at FF
     - 184.4 mW
     - 186.5 mW
   * - ``channel_beats_pct``: read_full, write_full, workload
     - 80.2, 82.0, 170.9
     - 80.2, 84.5, 168.7
   * - Coverage, lines and branches
     - 99.1%, 98.6% (signoff-11)
     - 99.5%, 99.4%
   * - Mutants caught
     - 28 of 30, 17 of 20 (signoff-11)
     - 28 of 30, 17 of 20
   * - Worst slew
     - 0.296 ns
     - 0.309 ns against 0.32 ns

Every other check that ran passes: bench 16 of 16, lock, size, design,
structure, placement, grid, equiv, rtl, crossings 10 of 10, macros 11 of 11,
DRC 3 of 3 in 146 of the die's 728 windows, LVS 7 of 7, power, parasitics,
electrical 25 of 25, corners 17 of 17 and routing 6 of 6.

The miss is a fault of the RTL's claim rules, which the netlist's start
states uncovered. A monitor of the synthesized netlist's lane registers
(seed2) shows it: in ``read_preemption`` with disp0 holding ``rready`` low
on lane 1 of mem0 and be2 streaming on lane 0, disp2's data became waiting
at cycle 4516, one cycle before its urgent compare, and the ordinary claim
queued it on lane 1 behind disp0 (context 1, port 2), since both best-effort
reads sat on lane 0 and lane 1 had room. From then on it counts as served,
so it is no candidate for the best-effort lane, and only a preemptable lane
requeues its queued urgent port. Its beats came once the bench let disp0
go. On the RTL with Verilator's own start states (``+verilator+rand+reset+2
+verilator+seed+N``), seeds 4 and 5 fail the same way (disp0 on mem1 behind
disp3, and disp2 on mem0), and seeds 6 to 11 pass; from zeros the second
best-effort read is queued on disp0's lane, which leaves no room, and disp2
takes lane 0 once urgent. A bench part run only with ``+known_misses`` (one
best-effort read, disp2's data waiting 40 cycles before it turns urgent)
fails from each start state tried (zeros, ones and seed 6). The mend changes the claim rules and needs a
new layout; it was not made in this run.

.. code-block:: text

   4516 rb0.waiting[2]:0->1
   4517 rb0.claim_lane:0->1 rb0.claim_pending:0->1 rb0.claim_port:5->2
   4518 rb0.L[1].context_valid[1]:0->1 rb0.L[1].context_port[1]:6->2 rb0.L[1].context_best_effort[1]:1->0
        rb0.urgent_seen[2]:0->1

The command's early run on freeze-10's final DEF (``--early
build/pnr/final.def``, folder ``early13``, ideal clocks and no parasitics)
passes ``sdc`` 39 of 39, ``constrained`` 33 of 33 and ``exceptions`` 3 of 3.
CI passed on a clean clone of commit b689233 in 1,973 s, beside this run.

Constraint audit
----------------

The four checks that read the constraint audit were tried again on
freeze-10 (``signoff run signoff/madeleine_arb.toml -j 4 --only
clocks,sdc,constrained,exceptions``, folder ``audit13``, from 05:19 UTC,
beside CI, the early run and simulator builds). The census of ``func`` and
``bist``, counted as ``before-port`` lines of each mode's ``audit.tsv``, had
reached 234 ports at 06:23:01, 404 at 06:29:46 and 657 at 06:33:59: 2.4 s a
port while two simulator builds ran, then 1.6 s, as in signoff-9. Each
census passes the 5,168 pins twice, so a whole run still needs far longer
than a working session; the run was stopped at 06:34 and the four checks
stay listed with ``tool:`` reasons.
