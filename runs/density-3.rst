density-3: capped edge bands in global placement
=================================================

The plan allows standard cells at most 60% of any region at placement, and
``make check-floorplan`` measures that on the placed design in 10 um bins.
From freeze-3 to freeze-5, 19 bins are over the cap, worst 62.7%, 16 of
them in the top row along the north edge and three in the bottom row along
the south edge, where the port pins are. Two attempts had not cleared them
(``runs/freeze-3.rst``, ``runs/freeze-4.rst``). This third attempt caps
the two edge bands in global placement, in the same way as the flow caps the
pin channels between the macros, which pass.

Change
------

Branch ``edge-caps`` (commit 3a04756, on top of d4cab63): during both global
placement passes a partial placement blockage at 45% covers the bottom row
of bins (y 2.16 to 12.16 um) and the top row (y 122.16 to 130.95 um) across
the core. The caps are removed before legalization, as the channel caps
are. Everything else is freeze-5's flow, from the same netlist and
floorplan, on 8 threads.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-5
     - edge-caps
   * - Bins over 60%
     - 19
     - 67
   * - Worst bin
     - 62.7% at (102, 122) um
     - 63.6% at (402, 92) um
   * - Where
     - top row (16), bottom row (3)
     - spread over the rows between the edges and the macros
   * - Setup WNS at placement (SS)
     - -24.2 ps
     - +15.2 ps

The edge bands came under the cap, and the cells that left them raised bins
elsewhere over it. The standard cells fill 47.0% of the core's free area
(26,887 um2 of 57,202 um2 once the macros and their halos are taken out, on
freeze-5's placement), and global placement spreads them to its target
density of 50%. Legalization with two sites of padding, the repairs and the
port buffers then add up to 13 points in single bins. Wherever the edges'
cells go, bins near 50% at global placement end near 60% after
legalization, so the cap moves the misses rather than removing them.

The branch is not merged. The floorplan miss stays listed in
``signoff/pending`` and ``tests/cases/floorplan_misses.txt`` with freeze-5's
figure. The flops that legalization pushes over a scan group's boundary
were counted as a possible cause of the dense bins at x 402 um, near the
boundary between groups g2 and g3; only 8 to 39 a round are put back, too
few to fill a bin, and no other cause was traced.
