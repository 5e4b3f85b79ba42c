freeze-8: repairs after the freeze, test clock leaf, macro straps
================================================================

freeze-8 is a new layout of the repaired RTL (commit f57d144) with the flow
of commit 24e90e4, built on 2026-12-23 at the freeze outline (die 519.858 x
133.110 um) on 8 threads, 20 minutes from the sources to GDS. The design
was frozen at freeze-7; the changes below each mend a rule that the frozen
design broke, and each has a bench part that failed on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing case on the frozen RTL
     - Bench part
   * - A best-effort port shows its reads and writes to the arbiters
       independently; a kind that cannot compete is hidden for a cycle and
       the other kind takes the head (``port_best_effort.sv``)
     - be1's reads never reached mem0 behind a write that waited for a slot
       or for its own W data: ``6 of 6 reads not served within 3000 cycles``
     - ``ordering``, second part
   * - ``b_outstanding`` counts up to 64 writes waiting for their B, 7 bits
       in place of 5 (``write_buffer.sv``); no other count of outstanding
       bursts can wrap
     - with 32 writes held at mem0, ``rready`` and ``bready`` fell 15 cycles
       after ``rst_n`` with the writes still outstanding
     - ``reset_core``, second part
   * - Each stored memory beat keeps its own rresp, 2 bits in a flop array
       per channel (``reorder_buffer.sv``, ``response_lane.sv``)
     - every beat of a burst carried the worst response of the burst so far:
       ``R resp 3, expected 0, on beat 0``
     - ``bursts``, second part
   * - Every preemptable lane that an urgent port needs stops in the cycle
       after its compare, on the read and the write side
     - the second display's first beat came 13 or 14 cycles after the edge
       that made it urgent, against 12
     - ``latency_preempt``, second and third parts; the write side is
       caught by the two-camera case of ``tests/unit/write_path_tb.sv``
       (``lane stop 01 ... not 11``), since the cameras still met the bound
       at the pins
   * - ``bist_mode`` passes a two-flop synchronizer, and is bounded like
       ``rst_n`` in func, bist and capture in place of the case analysis
     - no mode timed the pin: OpenSTA found no path from ``bist_mode`` in
       func or bist on the synthesized netlist
     - ``bist``, second part (protocol and bounds; no simulation shows
       metastability)

The bench keeps its twelve runs, the most that the sign-off command takes:
the six new cases are later parts of existing runs.

Flow changes
------------

The flow changes came from the layouts' own reports:

- Test clock leaf (``flow/cts.tcl``). The new clock report found the test
  reset synchronizer, which ``test_rst_n`` reaches, 192.3 ps at SS from the
  test clock's mean arrival, against a window of 125 ps. The tree builder had
  put 20 buffers in front of the phase generator's own registers, to meet
  the latency of the shift trees behind the phase registers, though no path
  joins the two (``CTS-0927: test_clk reaches a clock gate or divider 699.0
  ps before its last register``). The twelve registers now share the first
  phase register's leaf, and 29 buffers go.
- Macro straps (``flow/settings.tcl``). The sign-off drop of freeze-7 peaked
  at the register files of the reorder buffers (17.05 mV on VSS at
  ``u_reorder_buffer_1`` register file 2, against 3.8 mV on average). The M5
  straps over the macros are twice as dense (pitch 1.44 um); ``make
  ir-estimate`` went from 14.03 to 13.52 mV at the same file.
- Area price (``tools/pnr.mk``). On the trial layout fix-a the routed repair
  stopped at -186 ps on the enable of a camera tracker's clock gate with
  27,454 um2 of the rows free, because one percent of the period was priced
  at 1.2% of area. The stages from the clock tree on now pay up to 15%.

fix-a was the first layout of the repaired RTL, before the write side's
preemption repair, with the first two flow changes. Its netlist differs from
freeze-8's in that repair, so the gain between the two is not the area
price's alone:

.. list-table::
   :header-rows: 1

   * - Stage
     - freeze-7
     - fix-a
     - freeze-8
   * - place (WNS, ps)
     - +19.4
     - -9.8
     - +24.3
   * - cts (WNS, hold, ps)
     - +7.7, +10.0
     - -61.5, n/r
     - +17.6, +10.0
   * - groute (WNS, ps; gcell edges over capacity)
     - -58.4; 10,334
     - -424.9; n/r
     - -114.5; 15,723
   * - route (WNS, ps; router markers)
     - +3.7; 0
     - -196.9; 0
     - -4.5; 0
   * - eco (WNS, hold at FF, ps; markers)
     - +0.9, +11.6; 0
     - -138.2, +5.4; 0
     - +1.6, +11.5; 0
   * - ``make utilization``
     - 56.65%
     - 57.29%
     - 57.24%
   * - clock balance, all groups at SS
     - 32.7 ps
     - 37.5 ps
     - 33.0 ps

Every gcell edge over the adjusted capacity at global route still had free
tracks. fix-a's -424.9 ps at global route was a port buffer on
``cam2_wdata[102]`` sized down to an HB1xp67 by hold repair (443.8 ps);
its routed misses were the clock gate enables of the camera trackers and a
be1 ``rdata`` output.

Sign-off command (signoff-10)
-----------------------------

Run on freeze-8 on 2026-12-23, at commits 952ca90 to the landing (the
bench's twelve runs; RTL and layout as above), beside each other:

- ``signoff run signoff/madeleine_arb.toml -j 3 --only
  lock,design,bench,coverage,mutants`` (folder ``f8-bench``), 16:11 to
  16:57 UTC;
- ``signoff run signoff/madeleine_arb.toml -j 8 --record --only`` with every
  check but ``lock``, ``coverage``, ``mutants``, ``rebuilt`` and the four that
  read the constraint audit (folder ``f9``), from 16:13 UTC;
- ``signoff run signoff/madeleine_arb.toml -j 3 --early build/pnr/final.def``
  (folder ``f9-early``), from 16:57 UTC.

An earlier ``f8-bench`` with eighteen bench runs failed ``design``
(``bench/runs: 18 runs (at most 12)``), so the six new cases became parts of
existing runs. Console lines, shortened::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed      (27 of 30, 16 of 20)
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  electrical   25 of 25 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        72 of 72 items passed
    PASS  routing      6 of 6 items passed
    OPEN  goals        0 of 1 items passed
    SIGNOFF PARTIAL madeleine_arb (not signed off): 20 passed; open: goals

``f9`` ended at 18:02 UTC (6,564 s) with ``SIGNOFF PARTIAL ... 20 passed;
open: goals``, and wrote ``runs/signoff.csv``; ``goals`` stays open with the
bench's 80.2% (``read_full``) and 82.0% (``write_full``). The early run had
not ended at the landing, so no early verdict on freeze-8 is recorded.

Slack in ``func`` is +8.9 ps setup at SS (``cam2_wvalid`` to its tracker's
first clock gate), hold +20.9 ps at SS and +10.5 ps at FF; shift setup
+14.3 ps at TT, capture setup +2,278 ps. The worst slew is 0.296 ns against
0.32 ns. The drop at FF is 16.38 mV (2.13%) on VSS and 14.49 mV (1.88%) on
VDD, both at register files of reorder buffer 1; the command passes them
against the locked 2.4% of FF's 0.77 V, and VSS misses the specification's
15.1 mV (``signoff/pending``, row ``ir_drop_mv``). The DRC deck ran on 146 of
the die's 728 windows. The surviving mutants are 3, 26 and 27 over all
modules and 104, 105, 108 and 110 in control logic; none has a better test
yet.

The project's own checks
------------------------

``make -k layout-reports netlist-sims power-corner`` and ``make
check-floorplan`` on freeze-8's final layout and netlist; each check first
ran on a bad input, where it failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``make cell-count``
     - pass
     - 144,191 logic cells against 150,000; 188,754 instances
   * - ``make utilization``
     - pass
     - 57.24% against 50% within 8 points
   * - ``make slvt-share``
     - pass
     - 0.00% of 188,754 instances
   * - ``make chain-check``
     - pass
     - 128 chains of 309 to 310 flops
   * - ``make clock-report``
     - pass
     - func: 30.9 ps over all groups at SS and 32.7 ps at FF, memories
       included; clock-pin slew at TT 35.6 ps; port registers at most 18.5 ps
       from the mean of clk and 1.0 ps of test_clk (192.3 ps on freeze-7's
       tree); shift and capture pass
   * - ``make shift-ir``
     - pass
     - 0.494% at 1.25 times the shift power
   * - ``make netlist-sims``
     - pass
     - 128 chains shift; BIST passes and finds a stuck-at-1; 0 of 78
       control outputs unknown after reset
   * - ``make power-corner``
     - pass
     - FF 206.5 mA, TT 190.0 mA, SS 182.5 mA; the ir check's corner is FF
   * - ``make check-floorplan``
     - listed miss
     - region density 27 bins over 60%, worst 68.8%; the crowded copy fails
       the listed bounds
