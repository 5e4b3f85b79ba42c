freeze-5: the routed clock trees balanced
=========================================

freeze-5 is the layout that signoff-5 judged (``runs/signoff-5.rst``). It
is the flow of commit 932d02e on the RTL of commit 9185d31 (synthesis gives
142,380 cells, as synth-i), at the freeze outline (die 519.858 x 133.110
um), on 8 threads. Its databases up to the route are freeze-4's: the stage
hashes of synthesis, floorplan, placement, clock tree and global route are
equal to freeze-4's, and the route script differs from cf421c2's only in
lines after it writes its database (ff3cfd2). The ECO stage and everything
after it were made anew by ``make final gds ir-estimate``.

It differs from freeze-4 in one flow change, with its reason:

- 932d02e, ECO stage: the routed clock trees are balanced by sizing their
  own buffers and clock gates, on extracted parasitics, before the repair
  rounds (``runs/clock-skew-3.rst``, attempt 9). The clock report had
  failed on freeze-4 with 60.0 ps over all four groups at SS in function
  mode, against the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - place, cts, groute, route
     - as freeze-4
     - as freeze-4
     - as freeze-4
     - the same databases (``runs/freeze-4.rst``): route -81.8 ps on its
       extracted wires, 6 router markers between register files 8 nm apart
   * - eco
     - +4.7
     - 0.00
     - +11.8
     - twelve rounds of clock sizing, the best (round 10) kept: 64 tree
       buffers and 10 clock gates end with another size; then the repair:
       59 buffers and 62 resized cells for slew, 19 cells resized for setup,
       1,545 hold buffers; no marker in the wiring, the same 6
       macro-to-macro markers; 285 s

Timing in this table is the flow's own (SS for setup, FF for hold); the
sign-off figures are in ``runs/signoff-5.rst``.

The project's own checks
------------------------

Run on freeze-5's final DEF, SPEF and netlist by ``make -k layout-reports
netlist-sims power-corner check-floorplan``, each first on a bad input,
where it failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``make cell-count``
     - pass
     - 141,099 logic cells against the ceiling of 150,000; 191,738
       instances
   * - ``make utilization``
     - pass
     - 57.42% (cells and macros over the core)
   * - ``make slvt-share``
     - pass
     - 0.00% SLVT of 191,738 instances
   * - ``make chain-check``
     - pass
     - 128 chains of 305 to 306 flops, each inside its group
   * - ``make clock-report``
     - pass
     - function mode at SS: g0 29.6, g1 34.2, g2 31.1, g3 27.3 ps, all
       34.9 ps (memory clock pins included); at FF all 31.9 ps; shift mode
       the same per group
   * - ``make shift-ir``
     - pass
     - 0.516% on VSS (0.438% on VDD) at 1.25 times the shift power of 31.3
       mW, SS; the layout with cut rails failed as it must (167.9%)
   * - ``make scan-sim``, ``bist-sim``, ``reset-x``
     - pass
     - every one of the 128 chains shifts in all four groups (370 shifts);
       the BIST passes and finds an injected fault; 0 of 78 control outputs
       unknown after reset
   * - ``make power-corner``
     - pass
     - SS 182.5, TT 190.0, FF 205.2 mA (the timer gives power to three
       digits, so these equal freeze-4's); FF is the power corner
   * - ``make check-floorplan``
     - the listed misses only
     - 19 bins over 60% (worst 62.7%) and six macro back edges, as in
       freeze-4 (the placement is freeze-4's); no other rule fails

The IR estimate of the flow (``make ir-estimate``) read 2.32% on VDD and
2.23% on VSS against its own bound of 2.4%.

Clean rebuild
-------------

freeze-5 reused freeze-4's databases up to the route, so it was built again
from an empty build folder on 2026-12-22, by ``make gds`` at commit d4cab63
(whose flow and RTL are those of 932d02e) on 8 threads, beside a sign-off
run. It took 18.5 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
   * - synthesis
     - 32
     - n/a
   * - floorplan
     - 10
     - n/a
   * - place
     - 141
     - -24.2
   * - cts
     - 152
     - +20.3
   * - groute
     - 152
     - -117.7
   * - route
     - 306
     - -81.8
   * - eco
     - 251
     - +4.7
   * - final, GDS merge
     - 26, about 40
     - n/a

The synthesized netlist, the routed and ECO databases, the final DEF and
the final netlist are byte for byte those of freeze-5, and the GDS differs
only in the dates of its library and structure records (1,728 bytes, 8 in
each of 216 records). The stage hashes are equal. Every figure that
signoff-5 and the project's checks read from freeze-5 therefore holds for a
clean build.
