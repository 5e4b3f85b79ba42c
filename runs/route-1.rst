route-1: first pass through the clock tree, routing and ECO
===========================================================

route-1 took the trial netlist (synth-g, commit 3507d2a's RTL) from placement
through the clock tree, global and detailed routing and one ECO stage, in
``build/pnr``. It decided the clock tree stage, the scan fixes and the
channel widths of the freeze run. The flow read SS and FF as two corners
from here on.

Clock tree
----------

We ran the clock tree stage five times on the same placement, one change at
a time. Timing is the flow's own at SS after the stage's repair, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latency (ps)
     - WNS (ps)
     - Hold cells
   * - cts-1
     - SRAM clock pins on the register tree
     - 746 to 769
     - -530 (por_n)
     - 30,788
   * - cts-2
     - reset pins bounded at the capture clock in the flow constraints; chains ordered by clock leaf
     - 768 to 796
     - -3.9
     - 24,085
   * - cts-3
     - the same with and without ``-useful_skew 60``: identical results
     - 768 to 796
     - -8.3
     - 27,234
   * - cts-4
     - group clock muxes moved to the middle of their sinks
     - 533 to 560
     - +8.1
     - 21,369
   * - cts-5
     - scan enable on every clock gate, test_mode gates at the scan pins
     - 533 to 560
     - +3.7
     - 20,354

In cts-1 the flow constraints held rst_n and por_n to one core period into
every register, through the test-mode bypass of reset_control, which only
capture uses (at 10 ns). Placement had met that with ideal clocks; with
the tree it failed by 530 ps on 39,000 endpoints. The flow now bounds those
paths at the capture clock and keeps the core bound on the synchronizers.

Placement left the four group clock muxes in the south-west corner beside
the test clock pins, so the tree of group 3 began with a trunk across the
die (15 to 20 levels). Its registers were 85 ps later than group 1's at FF
though the tree was balanced at SS, and hold repair paid for that. Moved to
the middle of their sinks, the trees have 11 to 13 levels.

Ordering each chain by clock leaf cut the leaf changes along the 128 chains
from 25,000 to 6,400. Of the hold cells left in cts-5, 3,657 end at a D pin
and 1,134 at an SI pin; the worst functional hold misses before repair were
input ports (0 ps minimum delay) whose registers sit on a later branch than
the reference register (-70 ps at FF).

The netlist simulation of the scan chains found that the 1,130 clock gates
that synthesis inferred kept SE tied low, so 5,922 flops would not shift.
The scan enable tree now drives every clock gate, and the floorplan check
fails a gate off the tree: on the earlier placement it reported 172 of 1,302.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Router markers
     - Note
   * - groute-1
     - -354.3
     - -14.2
     - -0.2
     - n/a
     - 8% of the die over 100% demand, up to 132% at (321.5, 61.6) um
   * - route-1
     - -214.5
     - -3.47
     - -14.9
     - 414 (395 after a second pass)
     - 219 s on 8 threads
   * - eco-1
     - -214.6
     - -3.78
     - -2.3
     - 424 to 617 a round
     - three rounds, one undone

The router's markers were at the pin edges of the macros: 178 at x 420 um,
115 at 320, 52 at 350 and 61 at 230, 206 of them on M4 and 134 on M6. Each
channel of 20 um took the pins of two macros (up to 420 pins). The freeze
run widens every channel to 27 um.

The worst setup paths at route were ports whose registers lay far from their
pins, for example be0_rdata[29], whose output register was placed at
x = 72.8 um under a pin at 289.7 um (-210.5 ps), and be3_rready into the
clock gate of its output register, 138 um from the pin (-214.5 ps). The
first global placement put such registers where their other side pulled
them, and the scan groups then held them in that quarter. The freeze run
moves every register that meets a port, and its clock gate, under the pin
before the groups are drawn. The ECO's rounds could not move them and
gained nothing on setup.

Not checked
-----------

route-1 reached no GDS or sign-off: its RTL was changed (reset of WLAST and
the tag ports) before the run ended, so its figures are for the flow only.
