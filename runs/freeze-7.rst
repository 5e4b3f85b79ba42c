freeze-7: hold buffers for hold repair, longer clock balance
============================================================

freeze-7 is the flow of commit cb86c65 on the RTL of commit 9185d31, built
on 2026-12-22 at the freeze outline (die 519.858 x 133.110 um) on 8 threads:
7.5 minutes from the sources to GDS with the first change, and 3.4 minutes
for the ECO stage and the GDS again with the second. It differs from
freeze-6 in two flow changes; the placement up to the clock tree is
freeze-6's, unchanged.

Hold buffers (commit ba79597)
-----------------------------

freeze-6's final layout filled 58.03% of the core, just over the 50% within
8 points that ``make utilization`` allows, because the hold repair after the
clock tree inserted 18,681 buffers (14,978 in freeze-5). The platform bars
every ``*xp*`` cell, and with it its hold buffers HB1xp67 to HB4xp67, so the
repair padded each miss with BUFx2 cells of about 35 ps at SS each. An
HB1xp67 is 0.216 um wide against 0.270 for a BUFx2 and gives about three
times the delay.

``flow/setup.tcl`` now has ``repair_hold``, which frees the four HB cells
for the hold repair of the tree and global-route stages alone and bars them
again behind it, so that no setup repair or sizing picks them; the ECO
stage's own repair is unchanged.

A first run (hb-1) freed them without more: the tree stage inserted 9,102
hold buffers, but the ECO stage ended at -90.0 ps setup. Its worst paths
were a RAM input padded by an HB1xp67 of 108 ps at SS
(``u_memory_bist.odd_q`` to ``wd_in[141]`` of a write-buffer RAM, -44.3 ps)
and the ``wvalid`` inputs of cam0 and cam2 to the copies of their trackers'
first clock gate (-90.0 and -73.0 ps), which the new repair had left further
from the ports. The hold repair now also keeps 25 ps of setup slack on
every path it pads (``hold_setup_margin`` in ``flow/settings.tcl``, about 2%
of the period, for the wires that routing adds). That run, hb-2, ended the
ECO at +0.9 ps by the flow's timer, and the command's slack check passed it
with +7.9 ps setup at SS and +11.2 ps hold (``signoff run ... -j 8 --only
slack``, 2,027 s). ``make utilization`` read 56.65%.

Of the 9,262 hold cells in hb-2's database after the tree stage (3,473
HB3xp67, 2,377 HB1xp67, 1,816 HB4xp67, 1,454 HB2xp67, 93 BUFx2 and 49
BUFx4), counted by following each chain of them to the cell it pads, 5,821
pad a scan flop's D input, 1,366 its scan input, 1,028 a macro input and the
rest logic gates (a script read on ``cts.odb``, not committed).

Clock balance (commit cb86c65)
------------------------------

On hb-2's final layout ``make clock-report`` failed: 42.9 ps over all groups
at SS with the memories (39.9 ps over the registers alone), against the 35
ps setup uncertainty, and 36.8 to 39.4 ps in groups g1 to g3. The ECO
stage's balance of the routed trees (``runs/clock-skew-3.rst``) started at a
spread of 65.7 ps at SS and reached its best, 41.9 ps, in its last round of
twelve, still falling. With 24 rounds the spread went on to 39.4, 37.8 and
32.7 ps in rounds 13, 15 and 16, and from round 16 the rounds repeat a cycle
of 32.7 and 36.8 ps, in which five buffers change size back and forth. The
best round's sizes are kept, as before:

::

    CLOCK balance start: clk at SS 608.5 to 674.2 ps (65.7)
    CLOCK balance round 12: 29 buffers sized, clk at SS 625.4 to 667.3 ps (41.9)
    CLOCK balance round 16: 7 buffers sized, clk at SS 632.2 to 664.9 ps (32.7)
    CLOCK balance round 17: 5 buffers sized, clk at SS 633.9 to 670.6 ps (36.8)
    CLOCK balance round 24: 5 buffers sized, clk at SS 632.2 to 664.9 ps (32.7)
    CLOCK balance: 424 sizings kept

The ECO's repair that follows ended at the same figures as hb-2 (+0.9 ps
setup, +11.6 ps hold, by the flow's timer), and ``make clock-report``
passes with 34.5 ps over all groups at SS and 29.4 ps at FF. This run is
freeze-7.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - freeze-6
     - hb-1
     - hb-2
     - freeze-7
   * - place (WNS, ps)
     - +19.4
     - +19.4
     - +19.4
     - as hb-2
   * - cts (WNS, hold, ps; hold buffers)
     - +5.5, +10.0; 18,681
     - +4.2, +10.0; 9,199
     - +7.7, +10.0; 9,262
     - as hb-2
   * - groute (WNS, ps; gcell edges over capacity)
     - -117.4; 6,227
     - -75.9; 7,022
     - -58.4; 10,334
     - as hb-2
   * - route (WNS, ps; router markers)
     - +13.7; 0
     - -132.1; 0
     - +3.7; 0
     - as hb-2
   * - eco (WNS, hold at FF, ps; markers)
     - +3.8, +11.1; 0
     - -90.0, +11.8; 0
     - +0.9, +11.6; 0
     - +0.9, +11.6; 0
   * - ``make utilization``
     - 58.03%
     - 56.70%
     - 56.65%
     - 56.65%
   * - ``make clock-report``, all groups at SS
     - 34.9 ps
     - n/r
     - 42.9 ps (fail)
     - 34.5 ps

The figures are the flow's own timer (SS for setup, FF for hold), the hold
buffers of the tree stage are the count of both its hold repairs, and n/r
is not read. Every gcell edge over the adjusted capacity at global route
still had free tracks, and the router left no marker.

Sign-off command (signoff-8)
----------------------------

Run from commit cb86c65 on 2026-12-22 and 23, beside each other:

- ``signoff run signoff/madeleine_arb.toml -j 10 --record --only`` with
  every check but ``design``, ``coverage``, ``mutants`` (the RTL and bench
  are those of signoff-4 and signoff-5) and the four that read the
  constraint audit (folder ``f8``), 23:12 to 00:13 UTC, after ``make
  ir-estimate``; it wrote ``runs/signoff.csv``;
- ``signoff run signoff/madeleine_arb.toml -j 3 --early build/pnr/final.def``
  (folder ``f8-early``), 23:12 to 00:01 UTC.

Console lines, shortened::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      17 of 17 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  goals        0 of 1 items passed
    SIGNOFF PARTIAL madeleine_arb (not signed off): 21 passed; open: goals
    PASS  exceptions   3 of 3 items passed       (f8-early)
    PASS  constrained  33 of 33 items passed     (f8-early)
    PASS  sdc          39 of 39 items passed     (f8-early)

``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` were not
applicable. Slack in ``func`` is +5.4 ps setup at SS (``cam0_wdata[73]`` to
a register of its tracker; +1.6 ps in signoff-7), hold +37.3 ps at SS and
+11.2 ps at FF; shift setup +289.1 ps, capture setup +1,430 ps. The worst
slew is 0.305 ns at the output of a hold buffer, against 0.32 ns. The drop
is 1.98% on VDD and 2.21% on VSS at FF, 180.8 mW. The DRC deck ran on 146 of
the die's 728 windows, as the command draws them. ``goals`` stays open with
the RTL's 80.2%.

The project's own checks
------------------------

``make -k layout-reports netlist-sims power-corner check-floorplan
layout-picture`` on freeze-7's final layout and netlist, 23:14 to 00:01 UTC;
each check first ran on a bad input, where it failed as it must, and the
make call ended with exit 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``make cell-count``
     - pass
     - 141,151 logic cells against 150,000; 185,576 instances (196,358 in
       freeze-6)
   * - ``make utilization``
     - pass
     - 56.65% against 50% within 8 points (58.03% in freeze-6)
   * - ``make slvt-share``
     - pass
     - 0.00% of 185,576 instances
   * - ``make chain-check``
     - pass
     - 128 chains of 305 to 306 flops, each inside its group
   * - ``make clock-report``
     - pass
     - function mode at SS, memories included: g0 30.0, g1 27.1, g2 28.6,
       g3 29.4 ps, all groups 34.5 ps; at FF all groups 29.4 ps
   * - ``make shift-ir``
     - pass
     - 0.516% at 1.25 times the shift power, SS
   * - ``make scan-sim``, ``bist-sim``, ``reset-x``
     - pass
     - 128 chains shift in all four groups; the BIST passes and finds an
       injected fault; 0 of 78 control outputs unknown after reset
   * - ``make power-corner``
     - pass
     - SS 181.0, TT 190.0, FF 205.2 mA; FF is the power corner
   * - ``make check-floorplan``
     - the listed miss only
     - 20 bins over 60%, worst 69.8% (the placement is freeze-6's)

What is left
------------

Utilization and the clock report pass, and the command's layout checks all
pass, with setup at SS 5.4 ps and the clock report 0.5 ps inside their
limits. The region density of the placed design is unchanged and stays
listed. The ECO's clock balance settles into a cycle rather than a minimum,
so the spread that a later layout reaches is not assured.
