signoff-3: the sign-off command on freeze-3
===========================================

signoff-3 is the whole run ``signoff run signoff/madeleine_arb.toml -j 6
--record`` on the GDS, DEF and netlists of freeze-3 (RTL of commit 9185d31,
flow of commit 5aaae5f, ``runs/freeze-3.rst``), started at 10:27 UTC on
2026-12-21 from commit 0056323, whose pending list named only throughput,
the size and the clock skew of the own report. When this record was
written, at about 14:50 UTC, the run had judged 25 of its 34 checks, all of them
passing, and was still running the constraint audit behind the other nine.
The run's folder is the build folder of that layout, so its report is not
kept; the figures below were read from the run's console and from its
working files.

Checks with a verdict
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - lock, rebuilt, design, size
     - pass
     - design 14 of 14 items, size 2 of 2
   * - frozen, antenna
     - N/A
     - nothing frozen; ASAP7 has no antenna rules
   * - structure, placement, grid
     - pass
     - 7 of 7, 4 of 4, 7 of 7 items; 68 constant outputs and 154 unread
       inputs, each listed with its reason
   * - bench, coverage
     - pass
     - bench 16 of 16 items, coverage 3 of 3
   * - equiv, rtl
     - pass
     - final netlist equal to the synthesized one and to the RTL, with
       ``scan_en`` at 0 and the 128 ``scan_out`` ports not compared
   * - crossings
     - pass
     - 9 of 9; ``rst_n`` is listed with its reason
   * - lvs, macros
     - pass
     - 7 of 7, 11 of 11; the macros are black boxes taken as their LEF pins
   * - gatesim
     - pass
     - 24 of 24 items: ``test_reset`` passes on the final netlist with the
       bench of dc4359c
   * - drc
     - pass
     - 3 of 3 items in 146 of the die's 728 windows; 119,027 markers in 15
       rules that stock blocks break too, which the command does not judge
   * - parasitics, corners
     - pass
     - 3 of 3, 17 of 17
   * - electrical
     - pass
     - 25 of 25 items: every switching port now meets a buffer (883 ports
       failed in signoff-2); the worst slew margin is 15 ps on a repair buffer
   * - slack
     - pass, 72 of 72 items
     - func and bist: setup +25.3 ps at SS, hold +24.6 ps at SS and +11.0 ps
       at FF. shift: setup +282.8 ps at SS, hold +24.6 and +11.0 ps. capture:
       setup +1,503 ps at SS, hold +16.6 and +11.0 ps. Worst figures read
       from the run's own setup and hold reports
   * - mutants
     - pass
     - 26 of 30 over all modules (18 caught, 8 hung the bench) and 16 of 20
       in control logic (10 and 6), one equivalent mutant in each draw;
       four survivors in each
   * - power, ir
     - pass
     - power corner FF; static drop 1.99% on VDD and 2.21% on VSS, from the
       bump sites of the plan

Not finished when this was written: clocks, sdc, constrained, exceptions,
routing, levels, goals, faults and record. ``goals`` is expected to fail on
throughput, which is listed in ``signoff/pending``. In its working files the
``routing`` check had found 108 markers in one strip of the die, 61 of them
end-of-line keep-outs and 25 metal spacing on M1 to M3, most near x 15 and
52 um, where the router's own final check counted only the 6 between
register files; they were not traced before this record was written.

The constraint audit reads the paths from and to every port, first without
and then with the exceptions. On the placed design of CI it covered 4,683
ports in each mode twice in about 25 minutes a mode. On the routed design,
with parasitics, its functional and BIST sessions had passed 1,576 ports of
the first reading after 2 hours 20 minutes, which puts one mode at about
seven hours.

What this run decided
---------------------

- The mended constraints (a89dd28), bench check (dc4359c) and port buffers
  (5aaae5f) cleared all three failures of signoff-2: shift setup went from
  -2.134 ns to +282.8 ps, capture hold from -94 ps to +16.6 ps, and
  ``gatesim`` and ``electrical`` pass.
- The surviving mutants need better tests, even though the check passes
  (``tb/README.rst``).
- The constraint audit behind ``sdc``, ``constrained`` and ``exceptions``
  reads the paths of every port in each mode, one session per mode; at this
  size and about 4,700 ports it runs for hours, so a whole sign-off run needs
  more than the six hours that a working session allows to land.
