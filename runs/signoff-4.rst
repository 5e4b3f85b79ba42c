signoff-4: the sign-off command on freeze-4
===========================================

signoff-4 judged the GDS, DEF and netlists of freeze-4 (``runs/freeze-4.rst``)
with the sign-off command (version 1.6d), from commit cf421c2, on
2026-12-21. A whole run cannot end on this machine (see `The constraint
audit`_), so signoff-4 is four runs of the command, each in its own
folder under the layout's build folder (the fourth is in `The record`_):

- ``signoff run signoff/madeleine_arb.toml -j 6 --only`` with every check
  but ``clocks``, ``sdc``, ``constrained`` and ``exceptions``, started at
  16:37 UTC (folder ``freeze-4``);
- ``signoff run signoff/madeleine_arb.toml -j 3 --early build/pnr/final.def``
  on freeze-4's final DEF, which judges ``sdc``, ``constrained`` and
  ``exceptions`` with ideal clocks and no parasitics, started at 16:38 UTC
  (folder ``freeze-4-early``);
- ``signoff run signoff/madeleine_arb.toml -j 4 --only routing``, started at
  18:28 UTC because the first run had not yet begun its ``routing`` check
  (folder ``freeze-4-routing``).

Each of these is a partial run (SIGNOFF PARTIAL), not a sign-off.

Results
-------

The first run ended at 19:04 UTC with SIGNOFF FAIL: 24 checks passed,
``goals`` is open (listed), ``record`` failed because ``runs/signoff.csv``
had no row yet (the fourth run wrote it), ``frozen``, ``antenna``, ``levels`` and ``faults`` had
nothing to judge, and the four audit checks were left out. Its console,
shortened::

    PASS  design       14 of 14 items passed, 91 s
    PASS  size         2 of 2 items passed, 120 s
    PASS  structure    7 of 7 items passed, 327 s
    PASS  bench        16 of 16 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  placement    4 of 4 items passed, 497 s
    PASS  grid         7 of 7 items passed, 578 s
    PASS  equiv        6 of 6 items passed, 1004 s
    PASS  rtl          6 of 6 items passed, 1793 s
    PASS  lvs          7 of 7 items passed, 1972 s
    PASS  gatesim      24 of 24 items passed, 5163 s
    PASS  crossings    9 of 9 items passed, 5668 s
    PASS  macros       11 of 11 items passed, 6327 s
    PASS  power        4 of 4 items passed, 6896 s
    PASS  drc          3 of 3 items passed, 7251 s
    PASS  parasitics   3 of 3 items passed, 7295 s
    PASS  electrical   25 of 25 items passed, 7304 s
    PASS  slack        72 of 72 items passed, 7338 s
    PASS  corners      17 of 17 items passed, 7338 s
    PASS  mutants      2 of 2 items passed, 7564 s
    PASS  ir           2 of 2 items passed, 7587 s
    PASS  routing      6 of 6 items passed, 8805 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_min_channel_beats_pct: 80.2 (at least 100) [open: ...]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for madeleine_arb: run once with --record, and commit it
    SIGNOFF FAIL madeleine_arb (not signed off): 24 passed; failed: record; open: goals;
      not applicable: frozen, antenna, levels, faults; not run: clocks, sdc, constrained, exceptions

The early run on the final DEF ended at 18:42 UTC with SIGNOFF PARTIAL::

    PASS  placement    2 of 2 items passed, 159 s
    PASS  exceptions   3 of 3 items passed, 7468 s
    PASS  constrained  33 of 33 items passed, 7471 s
    PASS  sdc          39 of 39 items passed, 7481 s

The routing run ended at 18:58 UTC: ``routing`` 6 of 6 items, 1,814 s, the
same verdict as in the first run.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures and findings
   * - slack
     - func and bist: setup +11.5 ps at SS, hold +35.6 ps at SS and +10.9 ps
       at FF. shift: setup +307.7 ps at SS, hold +36.7 and +10.9 ps.
       capture: setup +1,501 ps at SS, hold +21.3 and +10.9 ps. Worst
       figures read from the run's setup and hold reports. Setup at SS is
       13.8 ps below freeze-3's +25.3 ps
   * - mutants
     - 28 of 30 over all modules (24 caught, 4 hung the bench) and 17 of 20
       in control logic (14 and 3), one equivalent mutant in each draw;
       survivors 3 and 26, and 106, 107 and 110 (``tb/README.rst``)
   * - power, ir
     - 182.3 mW on the workload's window (2,389 to 11,797 ns) at FF; static drop 1.99%
       on VDD and 2.21% on VSS at FF, from the bump sites of the plan
   * - drc
     - 3 of 3 items in 146 of the die's 728 windows; 119,436 markers in 15
       rules that stock blocks break too, which the command does not judge
   * - routing
     - 6 of 6 items, 2.165 m of wire. The check works in strips of the die,
       and its working files list markers in its 14 strips (457 in all,
       most of them end-of-line keep-out, spacing and minimum width on M2 to
       M5, along a few lines such as M3 at x 14.99 and 52.99 um and M5
       across y 116.96 um, on wires that the router's own check passes);
       the check's items passed, and how it weighs those files was not
       traced
   * - goals
     - open: throughput 80.2% against 100% (listed)
   * - record
     - failed: no ``runs/signoff.csv`` yet (see below)
   * - sdc, constrained, exceptions (early run)
     - 39 of 39, 33 of 33 and 3 of 3 items, with ideal clocks and no
       parasitics; ``test_rst_n`` is bounded by a maximum delay alone

The record
----------

``record`` compares a run's main figures with ``runs/signoff.csv``, which
only a run with ``--record`` writes. A fourth partial run, ``signoff run
signoff/madeleine_arb.toml -j 8 --only
bench,size,placement,routing,power,slack --record`` on freeze-4 (the checks
that give the recorded figures), ran from 19:07 to 20:45 UTC: the six checks
passed again with the same figures (slack 72 of 72, routing 6 of 6) and the
command wrote its 14 figures to ``runs/signoff.csv``, which is committed as
the command wrote it (synthesized cells 142,368, die 69,198 um2, cell area
29,406 um2, wire 2.165 m, power 182.32 mW, setup slack 11.5 ps and hold slack 10.9 ps at a period
of 1.176 ns). Later runs' ``record`` checks compare against it.

The constraint audit
--------------------

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` read the command's
constraint audit of each mode. In a whole run the audit searches the paths
from or to each of the 5,164 ports on its own (an early run groups the bits
of a bus), once with the path exceptions held back and once with them, in
one thread a mode. In signoff-3 the function mode's audit searched 1,998
ports in 137 minutes, 4.1 s a port, with the bist mode's audit beside it.
Outside the command, an OpenSTA session set up as the audit sets up its own
(the same libraries, freeze-3's final database, its SS parasitics and
``constraints/func.sdc``) took 403 s to read the constraints, 186 s to time
the design, and 4.9 to 5.2 s for each ``find_timing_paths -path_delay
min_max -from`` one port. A sampled profile put most of that time in
visiting every path end of the design, and with the timer's clock
reconvergence pessimism removal turned off, which sign-off does not do, the
same search took 1.1 s. At 4.1 to 5.2 s a search, two passes over 5,164
ports take about 12 to 15 hours a mode, and every run on this machine ends
when its working session ends, after at most eight hours. The four checks
are therefore listed in ``signoff/pending`` with a reason that starts with
``tool:``, and two stand-ins are used: the command's own early run on the
final DEF for ``sdc``, ``constrained`` and ``exceptions``, and ``make
clock-report`` for the clock tree (which fails on skew, listed as
``clock_skew``). Neither stand-in times the constraints on extracted
parasitics with propagated clocks, as the whole run would.
