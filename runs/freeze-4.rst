freeze-4: the memory clock buffers, routed and judged
=====================================================

freeze-4 is the layout that the sign-off runs of signoff-4 judged
(``runs/signoff-4.rst``). It is a clean build of commit cf421c2: synthesis
of the RTL of commit 9185d31 (142,380 cells, as synth-i) and the flow of
cf421c2 from synthesis to GDS at the freeze outline (die 519.858 x 133.110
um), on 8 threads, in 37 minutes from the sources to GDS, then ``make
ir-estimate``. It reproduces clock-skew-1's third attempt at every stage, as
the flow is deterministic.

It differs from freeze-3 in one flow change, with its reason:

- 0e5e2f2, clock tree: each of the 20 memory clock pins gets its own BUFx12f
  beside the pin, fed from the net that feeds the nearest leaf buffer of its
  group's register tree (``runs/clock-skew-1.rst``). Skew at SS over
  registers and memories fell from 116.2 to 31.3 ps in group 1 and from 99.5
  to 38.9 ps in group 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - place
     - -24.2
     - -0.06
     - n/a
     - 53% utilization
   * - cts
     - +20.3
     - 0.00
     - +10.0
     - 14,978 hold cells after the tree
   * - groute
     - -117.7
     - -2.47
     - n/a
     - 11,552 gcell edges over the adjusted capacity, all with free tracks
   * - route
     - -81.8
     - -0.15
     - +3.2
     - one round routed 50 nets again; no marker left in the wiring, and
       the router's check keeps the 6 markers between the obstructions of
       register files 8 nm apart, as in freeze-2 and freeze-3. The flow's
       log printed +66.3 ps here, timed without the routed wires (see
       below); the figure in this row is from the same database with its
       extraction handed to the timer
   * - eco
     - +7.5
     - 0.00
     - +11.8
     - one repair round kept, 1,154 hold cells; no marker in the wiring,
       the same 6 macro-to-macro markers

Timing in this table is the flow's own (SS for setup, FF for hold); the
sign-off figures are in ``runs/signoff-4.rst``.

The route stage's timing
------------------------

The route stage extracted its parasitics and then reported timing, but the
extraction hands its result to the timer only with ``-for_timing``: the
report of every run up to freeze-4 at the route stage was timed without the
routed wires, as the same database read +66.3 ps with the plain extraction
and -81.8 ps with ``-for_timing``. The ECO stage's figure was right, since
its repair rounds leave their own extraction with the timer. Commit ff3cfd2
times both stages with ``-for_timing``; the route-stage figures of earlier
runs in ``runs/runs.rst`` are not corrected.

The project's own checks
------------------------

Run on freeze-4's final DEF, SPEF and netlist, each first on a bad input,
where it failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``make cell-count``
     - pass
     - 141,099 logic cells against the ceiling of 150,000; 191,347
       instances
   * - ``make utilization``
     - pass
     - 57.37% (cells and macros over the core); the densest 10 um bin of the
       final layout holds 82.1% at (412, 122) um, where hold and repair
       cells sit: a figure of the final layout, apart from the 60% cap that
       the floorplan check holds the placed design to
   * - ``make slvt-share``
     - pass
     - 0.00% SLVT, 10.16% LVT
   * - ``make chain-check``
     - pass
     - 128 chains of 305 to 306 flops, each inside its group
   * - ``make clock-report``
     - fail
     - function mode at SS: g0 24.3, g1 31.3, g2 38.9, g3 30.7 ps, all 60.0
       ps; at FF all 35.7 ps; shift mode the same per group
       (``runs/clock-skew-2.rst``)
   * - ``make shift-ir``
     - pass
     - 0.515% on VSS (0.438% on VDD) at 1.25 times the shift power of 31.3
       mW, SS; the run on the layout itself was made again by its command
       line after the first was stopped, once the layout with cut rails had
       failed as it must (167.9%)
   * - ``make scan-sim``, ``bist-sim``, ``reset-x``
     - pass
     - every chain shifts in all four groups; the BIST passes and finds an
       injected fault; 0 of 78 control outputs unknown after reset
   * - ``make power-corner``
     - pass
     - SS 182.5, TT 190.0, FF 205.2 mA; FF is the power corner
   * - ``make check-floorplan``
     - the listed misses only
     - 19 bins over 60% (worst 62.7%) and six macro back edges, as in
       freeze-3; no other rule fails

The IR estimate of the flow (``make ir-estimate``) read 2.32% on VDD and
2.23% on VSS against its own bound of 2.4%.

Placement density trial
-----------------------

The 19 bins of 10 um along the north edge over the 60% cap stay as in
freeze-3. A placement trial from freeze-4's floorplan gave each of the
4,544 port buffers four sites of padding on either side before they were
legalized (branch ``density-trial``, not committed to the flow): the
placement's timing was unchanged (-24.2 ps) and ``make check-floorplan``
still found 19 bins over the cap, the worst at 62.5% at (112, 122) um, so
the buffers are not what fills those bins. Sorted by kind, the cells whose
centres lie in the trial's 10 um square at x 107 to 117 um and y 118.8 to
128.8 um covered 41.9% of it with flip-flops, 13.3% with logic and 6.6%
with buffers and inverters, and no port buffer lay there: the bins are full
of the port registers that placement keeps near their pins. The earlier
reading in ``runs/freeze-3.rst``, which put them down to the port buffers,
does not hold.
