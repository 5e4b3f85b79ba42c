freeze-6: flush macro back edges
================================

freeze-6 is the flow of commit 71e52c9 on the RTL of commit 9185d31, built
from synthesis to GDS on 2026-12-22 at the freeze outline (die 519.858 x
133.110 um) on 8 threads, in about 9 minutes for the stages after
synthesis. It differs from freeze-5 in one flow change.

Cause and fix
-------------

Every register file sits so that its pins' west ends lie 18 nm east of an
M5 track (freeze-2). A file is 8.360 um wide, so a file that abuts another
one's back edge lands 40 nm further along the 48 nm pitch, and the flow
moved it on to the next 18 nm position. That left three back edges 8 to 40
nm apart (six macros against the floorplan rule of flush or 14 um), and the
router kept 6 spacing markers between the obstructions of the files 8 nm
apart. A real register file whose metal reaches its edge would break the
spacing rules there.

The 40 nm step puts the abutting file's pins 10 nm east of a track, where
no track crosses them either (a track 2 nm inside a pin's end gave 800
markers in freeze-1). ``flow/macros.tcl`` now accepts 10 nm for a file that
abuts another, keeps 18 nm for a file with a free west side, and moves a
RAM ahead of an abutting file by up to one pitch into the RAM's own pin
channel (27.032 um instead of 27.000). Every back edge is flush::

    MACRO u_reorder_buffer_0.gen_register_file\[2\]... MY at x 114.614, 0.000 um from the macro before
    MACRO u_write_buffer_0.gen_ram\[0\]... MY at x 158.342, 0.000 um from the macro before
    MACRO u_reorder_buffer_1.gen_register_file\[0\]... MY at x 361.574, 0.000 um from the macro before
    MACRO u_reorder_buffer_1.gen_register_file\[2\]... MY at x 405.302, 0.000 um from the macro before

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - freeze-5
     - freeze-6
   * - place (WNS, ps)
     - -24.2
     - -73.2, then +19.4 after repair
   * - cts (WNS, hold, ps; hold buffers)
     - +20.3; 14,978
     - +5.5, +10.0; 18,681
   * - groute (WNS, ps; gcell edges over capacity)
     - -117.7; 11,552
     - -117.4; 6,227
   * - route (WNS, ps; router markers)
     - -81.8; 6
     - +13.7; 0
   * - eco (WNS, hold at FF, ps; markers)
     - +4.7, +11.8; 0 new, 6 macro to macro
     - +3.8, +11.1; 0
   * - instances
     - 191,738
     - 196,358

The figures are the flow's own timer (SS for setup, FF for hold).

Sign-off command (signoff-7)
----------------------------

Run from commit 71e52c9,
on 2026-12-22, beside each other:

- ``signoff run signoff/madeleine_arb.toml -j 10 --only`` with every check
  but ``design``, ``coverage``, ``mutants`` (the RTL and bench are those of
  signoff-4 and signoff-5) and the four that read the constraint audit,
  with ``--record`` (folder ``flush``), 16:36 to 17:44 UTC;
- ``signoff run signoff/madeleine_arb.toml -j 3 --early build/pnr/final.def``
  (folder ``flush-early``);
- ``signoff run signoff/madeleine_arb.toml -j 2 --only rebuilt`` after ``make
  ir-estimate`` (folder ``flush-rebuilt``), since the first run had no IR
  source file to compare and stopped that check with an error.

Console lines, shortened::

    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   25 of 25 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  goals        0 of 1 items passed
    PASS  rebuilt      1 of 1 items passed       (flush-rebuilt)
    PASS  exceptions   3 of 3 items passed       (flush-early)
    PASS  constrained  33 of 33 items passed     (flush-early)
    PASS  sdc          39 of 39 items passed     (flush-early)

Slack in ``func`` is +1.6 ps setup at SS (``cam2_wdata[87]`` to a register
of its tracker, against +3.8 ps in signoff-5), hold +39.1 ps at SS and +10.5
ps at FF; shift setup +252.9 ps, capture setup +1,432 ps. The drop is 2.00%
on VDD and 2.22% on VSS at FF, 183.3 mW. ``goals`` stays open with the
RTL's 80.2%.

The project's own checks
------------------------

``make -k layout-reports netlist-sims power-corner check-floorplan`` on
freeze-6's final layout and netlist, each first on a bad input, where it
failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``make cell-count``
     - pass
     - 141,077 logic cells against 150,000; 196,358 instances
   * - ``make utilization``
     - **fail**
     - 58.03% against 50% within 8 points (freeze-5 57.42%); listed
   * - ``make slvt-share``
     - pass
     - 0.00% of 196,358 instances
   * - ``make chain-check``
     - pass
     - 128 chains of 305 to 306 flops, each inside its group
   * - ``make clock-report``
     - pass
     - function mode at SS: g0 31.9, g1 34.9, g2 28.8, g3 30.6 ps, all
       34.9 ps (memory clock pins included); at FF all 28.8 ps
   * - ``make shift-ir``
     - pass
     - 0.517% at 1.25 times the shift power, SS
   * - ``make scan-sim``, ``bist-sim``, ``reset-x``
     - pass
     - 128 chains shift in all four groups; the BIST passes and finds an
       injected fault; 0 of 78 control outputs unknown after reset
   * - ``make power-corner``
     - pass
     - SS 182.5, TT 191.4, FF 206.5 mA; FF is the power corner
   * - ``make check-floorplan``
     - the listed miss only
     - every macro back edge flush; 20 bins over 60%, worst 69.8%
   * - ``make ir-estimate``
     - pass
     - 2.32% against its own bound of 2.4%

What got worse
--------------

The macros moved by 8 to 40 nm, and the placement and repairs after them
came out differently. The hold repair after the clock tree inserted 3,700
more buffers than in freeze-5, so the final layout holds 4,620 more
instances and utilization rose from 57.42% to 58.03%, just over the
script's 8 points. Two 10 um bins of write-buffer registers by the south
edge at x 402 um reach 69.8% and 67.9%, against 62.7% at worst in freeze-5,
and setup at SS has 1.6 ps left rather than 3.8. The routed layout is clean
in the router's check and the command's, so freeze-6 is kept and both
figures are listed in ``signoff/pending``.
