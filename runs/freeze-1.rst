freeze-1: the frozen RTL to GDS
===============================

freeze-1 took the RTL of commit b97e6ff (synth-h, 142,406 instances) from
synthesis to GDS at the freeze outline, a die of 519.858 x 133.110 um with a
core of 515.538 x 128.790 um, in which cells after the scan swap and macros
fill 50% of the core. The flow is that of commit 556306e: two corners (SS for
setup, FF for hold), 27 um macro channels, core straps 0.54 um clear of the
macros' sides, group clock muxes at the middle of their sinks, chains ordered
by clock leaf, and the scan enable on every clock gate. The layout is in
``build/pnr3``.

Before it we tried, on the same netlist, moving every register that meets a
port under its pin before the scan groups are drawn. That placement was
worse at global route (WNS -206 ps, 11% of the die over capacity) and left
1,643 router markers, because 231 flops that legalization pushed over a group
boundary lined up on it. freeze-1 is the same flow without that step.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - place
     - -22.6
     - -0.07
     - n/a
     - 53% utilization
   * - cts
     - -1.3
     - 0.00
     - +9.7
     - latency 590 to 617 ps at SS, tree skew 27 ps; 19,883 hold cells; 57%
   * - groute
     - -32.1
     - -0.24
     - +8.2
     - 8,529 gcell edges over the adjusted capacity, none short of free tracks; 58%
   * - route
     - n/a
     - n/a
     - n/a
     - 851 router markers after two reroutes; the router's extraction refuses the shorts among them
   * - eco
     - -6.1
     - -0.01
     - +9.2
     - from the ECO's own extraction; each of its three rounds reached +4.9 ps and was undone because it added markers; 821 markers left

Timing in this table is the flow's own. The sign-off figures are in the
README with the run that made them.

Router markers
--------------

Of the 851 markers left after routing, 823 lie within 1 um of the pin edges
of three register files: reorder buffer 0's file 0 (x 79.3 um) and reorder
buffer 1's files 0 and 1 (x 369.9 and 396.9 um). 758 are on M4: corner and
end-of-line spacings between the wire that enters a signal pin and the end
of the macro's own M4 supply bar beside it. 40 are shorts (28 after the
ECO, where 800 of the 821 markers lie at the same three edges). The pins are
24 nm squares at the macro's edge, the supply bars start 24 nm inside, and
the router finds no legal way in for some of them. Which files fail moved
with the strap plan: at 0.2 um halo it was file 1 of reorder buffer 1, under
a core strap; with the straps cleared it is the files whose pin edge sits at
the same fraction of the 48 nm M5 track pitch (0.79). Aligning every pin edge
to the track grid, or rows of 14 um between the pairs, are the next steps;
neither fits the flush pairs of the floorplan as they stand.

Not checked
-----------

The ECO could not trade its timing gains against the markers: every round
that met timing added markers and was undone.

Rebuilt
-------

The build folder of freeze-1 was lost when the machine stopped. The layout
was rebuilt from commit a9f843f on 8 threads: synthesis gave the same
142,406 instances, and placement (-22.6 ps), the tree (-1.3 ps), global
route (-32.1 ps), routing (851 markers) and the ECO (821 markers) came out
as in the table above, so the flow repeats. The rebuild took about 21
minutes from the netlist to GDS.
