signoff-5: the sign-off command on freeze-5
===========================================

signoff-5 judged the GDS, DEF and netlists of freeze-5 (``runs/freeze-5.rst``)
with the sign-off command (version 1.6d), from commit 932d02e, on
2026-12-21 and 2026-12-22. A whole run still cannot end on this machine (see
`The constraint audit`_), so signoff-5 is four runs of the command, each in
its own folder under the layout's build folder:

- ``signoff run signoff/madeleine_arb.toml -j 6 --only`` with every check
  but ``clocks``, ``sdc``, ``constrained`` and ``exceptions``, started at
  22:52 UTC (folder ``freeze-5``);
- ``signoff run signoff/madeleine_arb.toml -j 3 --early build/pnr/final.def``
  on freeze-5's final DEF, which judges ``sdc``, ``constrained`` and
  ``exceptions`` with ideal clocks and no parasitics, started at 22:52 UTC
  once the GDS and the IR estimate were written (folder
  ``freeze-5-early``);
- ``signoff run signoff/madeleine_arb.toml -j 3 --only
  bench,size,placement,routing,power,slack --record``, started at 23:38 UTC
  from a second checkout of the same commit on the same build folder
  (folder ``freeze-5-record``), so that ``runs/signoff.csv`` holds
  freeze-5's figures;
- ``signoff run signoff/madeleine_arb.toml -j 6 --only`` with the checks
  that the first run had not reached (``gatesim``, ``macros``, ``drc``,
  ``lvs``, ``parasitics``, ``electrical``, ``corners``, ``power``, ``ir``,
  ``goals`` and the project checks), started at 01:04 UTC (folder
  ``freeze-5-rest``), because the system stopped the first run (see
  below).

Each of these is a partial run (SIGNOFF PARTIAL), not a sign-off.

Results
-------

The first run was stopped by the system's out-of-memory killer at 23:38
UTC, 46 minutes in, when the record run started beside it and the early
run: the three runs and the project's own checks together took the
machine's 47 GB. Its console up to then, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  structure    7 of 7 items passed, 227 s
    PASS  bench        16 of 16 items passed, 234 s
    PASS  placement    4 of 4 items passed, 342 s
    PASS  coverage     3 of 3 items passed, 462 s
    PASS  equiv        6 of 6 items passed, 670 s
    PASS  crossings    9 of 9 items passed, 818 s
    PASS  grid         7 of 7 items passed, 1958 s
    PASS  rtl          6 of 6 items passed, 2545 s

``mutants`` was not run again: it judges the bench against mutants of the
RTL, and neither has changed since signoff-4, whose verdict (28 of 30 and 17
of 20) stands.

The fourth run ended at 02:34 UTC with SIGNOFF PARTIAL::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 3011 s
    PASS  gatesim      24 of 24 items passed, 3400 s
    PASS  macros       11 of 11 items passed, 4528 s
    PASS  drc          3 of 3 items passed, 4873 s
    PASS  power        4 of 4 items passed, 4876 s
    PASS  electrical   25 of 25 items passed, 5310 s
    PASS  parasitics   3 of 3 items passed, 5314 s
    PASS  corners      17 of 17 items passed, 5318 s
    PASS  ir           2 of 2 items passed, 5385 s
    OPEN  goals        0 of 1 items passed, 0 s

``goals`` found no throughput figure in that run, which had no bench; the
bench runs on the RTL, unchanged since signoff-4, where the goal's figure
was 80.2%, and the goal stays open (listed). ``frozen``, ``antenna``, ``levels`` and
``faults`` had nothing to judge, as before.

Over the four runs every check but ``mutants`` and the four that read the
constraint audit has a verdict on freeze-5, and each passed, with
``goals`` open as listed.

The early run on the final DEF ended at 00:37 UTC with SIGNOFF
PARTIAL::

    PASS  placement    2 of 2 items passed, 122 s
    PASS  exceptions   3 of 3 items passed, 6253 s
    PASS  constrained  33 of 33 items passed, 6257 s
    PASS  sdc          39 of 39 items passed, 6270 s

The record run ended at 01:33 UTC with SIGNOFF PARTIAL and wrote freeze-5's
14 figures to ``runs/signoff.csv``, which is committed as the command wrote
it::

    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  bench        16 of 16 items passed, 213 s
    PASS  power        4 of 4 items passed, 3149 s
    PASS  slack        72 of 72 items passed, 5055 s
    PASS  routing      6 of 6 items passed, 6845 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared

Against freeze-4's record, setup slack fell from 11.5 to 3.8 ps, cell area
rose from 29,406 to 29,439 um2 and power from 182.32 to 182.37 mW; wire
length (2.165 m), hold slack (10.9 ps) and the rest are unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures and findings
   * - slack
     - func and bist: setup +3.8 ps at SS, hold +36.7 ps at SS and +10.9 ps
       at FF. shift: setup +327.0 ps at SS, hold +36.7 and +10.9 ps.
       capture: setup +1,501 ps at SS, hold +26.6 and +10.9 ps. Worst
       figures read from the record run's setup and hold reports. Setup at
       SS is 7.7 ps below freeze-4's; the worst path runs from the input
       port ``cam2_wvalid`` to the enable of the clock gate
       ``u_cam2.u_tracker.u_first_gate.u_cell``, which the balance did not
       size itself; how its clock arrival moved was not traced
   * - routing
     - 6 of 6 items, 2.165 m of wire
   * - power (record run)
     - 182.4 mW on the workload's window (2,389 to 11,797 ns) at FF
   * - gatesim
     - 24 of 24 items; the final netlist has ICGx2 and ICGx3 clock gates
       from the clock balance, which the command models from Liberty
   * - electrical
     - 25 of 25 items; worst slew 305.2 ps against 320 ps and worst
       capacitance 14.3 fF against 23.0 fF at SS
   * - power, ir
     - 182.4 mW at FF; static drop 1.99% on VDD and 2.21% on VSS against
       2.4%, from the bump sites of the plan
   * - drc
     - 3 of 3 items in 146 of the die's 728 windows; 119,579 markers in 15
       rules that stock blocks break too, which the command does not judge
   * - lvs
     - 7 of 7 items; the kit has no LVS deck, so the GDS's metal and vias
       were traced to the cells' pins
   * - goals
     - open: throughput 80.2% against 100% (listed)
   * - sdc, constrained, exceptions (early run)
     - 39 of 39, 33 of 33 and 3 of 3 items, with ideal clocks and no
       parasitics

The constraint audit
--------------------

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` read the command's
constraint audit of each mode, which in a whole run searches the paths from
or to each of the 5,164 ports on its own, twice, in one thread a mode; at
4.1 to 5.2 s a search on this design that is about 12 to 15 hours a mode
(``runs/signoff-4.rst``), and every run here ends with its working session.
The version is still 1.6d. The four checks were tried again alone on
freeze-4 (``signoff run ... --only clocks,sdc,constrained,exceptions -j 8``,
folder ``freeze-4-audit``) from 21:37 UTC: timing the four modes at SS, TT
and FF took until 22:43, when the audits of the function, shift and bist
modes began; they had written nothing (their output is buffered) when the
run was stopped at 22:51 to give the machine to freeze-5's runs. No new
figure came of it, and nothing in the command or the design has changed
what the estimate rests on, so the four checks stay in
``signoff/pending`` with reasons that start with ``tool:``. The stand-ins
are the early run above and ``make clock-report``, which now passes
(``runs/freeze-5.rst``). Neither times the constraints on extracted
parasitics with propagated clocks, as the whole run would.
