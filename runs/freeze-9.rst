freeze-9: dense M7 straps added to freeze-8's routed design
===========================================================

freeze-9 is freeze-8 (RTL of commit f57d144) with one more flow stage,
``straps``, between the ECO stage and fill (commit cbaaff8). Until the
sign-off command has judged it, ``make gds`` builds freeze-8 and ``make
straps`` builds the stage. The grid change of attempt 2 in
``runs/ir-drop-2.rst`` met the drop limit but drew a new placement, which
missed setup on the port paths into the camera trackers' clock gates. This
stage keeps freeze-8's placement, tree and routing and adds the straps to
the routed database instead.

The stage
---------

``flow/straps_grid.tcl`` builds the grid again with M7 at half the pitch
(5.4 um, ``dense_m7_strap`` in ``flow/settings.tcl``); every other layer
comes out as before. The new M7 straps stay only over the reorder buffers'
register files (x 60 to 170 um and 350 to 460 um), clipped to the macro row
(y 13 to 58 um), with their vias to M6 and M8 there: 40 straps.
``scripts/strap_conflicts.py`` lists the signal nets with an M7 wire or via
within 0.2 um of a new strap (387 nets, 24 of them clock nets), and
``flow/straps.tcl`` takes their wires off, routes them again, and repairs
timing with the ECO stage's rounds and ``-all_gains``.

.. code-block:: text

   STRAPS 40 M7 straps added of 96, 4032 vias taken off with the rest
   strap_conflicts: 387 nets touch the 40 added straps
   STRAPS routed again: overflow 244.0 edges 236 violations 0 setup 1.618 hold 3.086 tns 0.0
   [INFO RCX-0911] Round 1 kept: setup slack 1.626, total 0.000, hold slack 11.441
   ROUTE markers left: 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-8
     - freeze-9
   * - Functional drop, VSS (sign-off ir at FF)
     - 16.38 mV at ``u_reorder_buffer_1`` register file 2
     - not judged yet (estimate for M7 at half the pitch everywhere: 13.52 to 11.05 mV)
   * - Functional drop, VDD
     - 14.49 mV at ``u_reorder_buffer_1`` register file 0
     - not judged yet
   * - Func setup at SS, hold at FF (sign-off)
     - +8.9 ps, +10.5 ps
     - +6.7 ps (``cam2_wvalid`` to its tracker's clock gate), +10.5 ps; capture hold -5.8 ps at FF (``s12b``)
   * - Setup and hold after the last stage (flow's timer)
     - +1.6 ps, +11.5 ps
     - +1.6 ps, +11.4 ps
   * - Clock report, clk over all groups at SS and FF
     - 30.9 ps, 32.7 ps
     - 31.0 ps, 33.7 ps
   * - Shift drop (``make shift-ir``)
     - 0.494%
     - 0.387%
   * - Instances, utilization
     - 188,754, 57.24%
     - 189,526, 57.34%

The project's own checks (``make layout-reports netlist-sims
power-corner`` with ``PNR_DIR`` at the layout) pass on freeze-9; each first
failed on its faulty copy. The supply currents are as on freeze-8 (FF 206.5,
TT 190.0, SS 182.5 mA). The sign-off command's runs on freeze-9 are
signoff-12 (below).

The stage took 106 s on 8 threads. It was first run by hand on freeze-8's
rebuilt database; ``make gds`` from the sources at commit cbaaff8, where fill
followed the straps stage, in a folder of its own, then gave the same final
DEF and netlist (equal checksums).

Sign-off command (signoff-12)
-----------------------------

Run on freeze-9 on 2026-12-23 at commit cbaaff8, with ``-D
layout=FOLDER`` pointing at the layout:

- ``signoff run signoff/madeleine_arb.toml -j 8 --only`` with every check
  but ``lock``, ``coverage``, ``mutants``, ``rebuilt`` and the four that
  read the constraint audit (folder ``s12``), from 22:40 UTC, beside the
  project's own checks and a rebuild of the flow. It printed PASS for
  ``design`` (14 of 14), ``size`` (2 of 2), ``structure`` (7 of 7),
  ``placement`` (4 of 4), ``bench`` (16 of 16), ``grid`` (7 of 7),
  ``equiv`` (6 of 6) and ``rtl`` (6 of 6), and then stopped without a
  verdict or report file; the kernel log shows a python3 process of 8.6 GB
  killed for want of memory at 22:54 (``Out of memory: Killed process
  26151 (python3)``).
- ``signoff run signoff/madeleine_arb.toml -j 12 --only
  bench,gatesim,power,ir,slack,electrical,corners,parasitics,routing,macros,crossings,goals``
  (folder ``s12b``), alone, from 23:50 UTC.

``s12b`` printed PASS for ``bench`` (16 of 16), ``gatesim`` (24 of 24),
``crossings`` (10 of 10), ``parasitics`` (3 of 3), ``electrical`` (25 of
25) and ``corners`` (17 of 17), and FAIL for ``slack``:

.. code-block:: text

   FAIL  slack        71 of 72 items passed, 2326 s
           fail hold/capture/FF: -0.005751 ns (at least 0), be3_awaddr[18] to
           u_be3.u_write_splitter.burst_addr[18]$_DFFE_PP_/D; 35 of 82072 endpoints miss

Function setup is +6.7 ps at SS and hold +10.5 ps at FF; the miss is a
port's hold in capture, which the flow's repair does not time (it repairs
the function mode), and which the nets routed again made shorter. The run
was stopped at 00:31 UTC to land the session's work, before ``ir``,
``power``, ``routing``, ``macros`` and ``goals``; ``drc`` and ``lvs`` were
not in it. freeze-9's drop is therefore not judged, and it does not replace
freeze-8: the stage stays off the way to ``make gds`` until the capture
hold is repaired in it and the command has judged the drop, DRC and LVS.
