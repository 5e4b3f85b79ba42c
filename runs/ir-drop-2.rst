ir-drop-2: denser M7 straps, and the widest M8 and M9 straps
=============================================================

The specification limits the functional static drop to 15.1 mV (2.4% of
0.63 V). On freeze-8 the sign-off command's ir check reads 16.38 mV on VSS at
register file 2 of ``u_reorder_buffer_1`` and 14.49 mV on VDD at register
file 0 (signoff-10, repeated on 2026-12-23 on the rebuilt freeze-8 with the
same figures). The first attempt, M5 straps over the macros at twice the
density, is in ``runs/freeze-8.rst``. These are the second and third
attempts. Each is a grid change in ``flow/settings.tcl`` on freeze-8's RTL
and flow (commit 8e43080), laid out from the sources to GDS on 8 threads.

Where the drop comes from
-------------------------

``make ir-estimate`` (uniform load, 250 mW) gives 13.52 mV on VSS at the same
register file, against 6.65 mV on average. The register files of a reorder
buffer sit in abutting pairs 16.7 um wide, and the nearest VSS bump is 33 um
away. The estimate was run with one layer of the grid changed at a time:

.. list-table::
   :header-rows: 1

   * - Grid change
     - VSS (mV)
     - VDD (mV)
   * - none (freeze-8)
     - 13.52
     - 14.60
   * - M5 straps over the macros 0.216 um wide in place of 0.12
     - 12.98
     - 14.60
   * - M6 straps at a pitch of 2.7 um in place of 5.4
     - 10.95
     - 13.31
   * - M7 straps at a pitch of 5.4 um in place of 10.8
     - 11.05
     - 13.32
   * - M8 and M9 straps 2.0 um wide at a pitch of 6.0 um in place of 1.4 at 5.0
     - 11.66
     - 12.40

The M6 change was not laid out, because M6 runs east to west and the global
route's congestion on freeze-8 is all in that direction. M7 runs north to
south.

Attempt 2: M7 at twice the density
----------------------------------

``m7_strap`` pitch 5.4 um, and the wider M5 straps over the macros. The
drop is met with room:

.. code-block:: text

   drop/VDD  1.3955 % (at most 2.4), 10.7 mV at u_reorder_buffer_1.gen_register_file[1]...
   drop/VSS  1.613 % (at most 2.4), 12.4 mV at memory_clock_buffer_12 (414.936, 51.3)

The layout misses setup. The grid changes the placement, and the ECO stage
ends at -48.3 ps at SS (three endpoints, -72 ps in all), on paths from a
port to a clock gate's enable: ``cam0_wvalid`` to
``u_cam0.u_tracker.u_first_gate.u_cell_g1/ENA`` (-48.3 ps) and
``be2_rready`` to the read buffer's output gate (-15.0 ps). The camera path
runs from the port at x 143 um to the write buffers' lane selects at x 352
to 373 um and back to the clock gate at x 218 um, and the gate's clock pin
comes 172 ps before the mean arrival, because its own subtree follows it.
The routed clock balance ended at 36.4 ps, over the 35 ps skew limit.

The ECO stage's log pointed at its own option for such a miss
(``RCX-0970 The rounds end short of the target (setup), since round 2 was
undone for too little gain. -all_gains makes rounds for any gain.``). With
``-all_gains`` on the same routed database, eight late nets that went round
were routed again (``RCX-0972``) and the ECO stage ended at -1.7 ps, still on
``cam0_wvalid`` into its tracker's clock gate, with hold at +12.0 ps;
``-more_rounds`` on top changed nothing. The command's timing of that
layout (``--only slack,electrical``, stopped once the function mode's
reports were written) reads -4.0 ps at SS from ``be1_rready`` into
``u_be1.u_read_tracker.u_r_buffer.u_out_gate.u_cell`` and +3.7 ps on the
camera path. ``make clock-report`` on that layout fails on skew: 35.6 ps over all groups at SS in func (group 2), and
35.6 ps in shift group 2, against 35 ps; slew and port windows pass.

Attempt 3: the widest M8 and M9 straps
--------------------------------------

``top_strap_width`` 2.0 um and ``top_strap_pitch`` 6.0 um, the widest
straps and the least spacing that the two layers allow, with the feed
points taken again under each pad (96 for VDD and 109 for VSS). No signal
layer changes, but the placement is again a different one, and the ECO
stage ends at -53.7 ps (24 endpoints after the first round), the worst on
``cam1_wvalid`` into its tracker's clock gate, then ``mem1_wready`` and two
best-effort read buffers at -20 to -22 ps. The routed clock balance ended at
34.9 ps. The ir check, with the feed points taken again under each pad,
reads 15.0 mV (1.95%) on VSS at the same register file and 13.4 mV on VDD,
so the widest top straps meet the limit by 0.1 mV.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup after the ECO (ps)
     - Hold (ps)
     - Sign-off drop VSS / VDD (mV)
   * - freeze-8
     - +1.6
     - +11.5
     - 16.38 / 14.49
   * - attempt 2 (M7 at 5.4 um)
     - -48.3 (-1.7 with ``-all_gains``)
     - +12.0
     - 12.4 / 10.7
   * - attempt 3 (M8 and M9 at 2.0 um)
     - -53.7
     - +12.8
     - 15.0 / 13.4

Outcome
-------

Both grids bring the drop under the limit, but neither layout meets setup
and the second misses the clock skew budget as well, so freeze-8 stays the
design's layout and the drop stays listed
(``signoff/pending``, row ``ir_drop_mv``). The misses are on the same paths
as freeze-8's thinnest margin (+8.9 ps at sign-off on ``cam2_wvalid``): a
port's valid or ready combined with the lane selects of both write buffers
into a clock gate's enable. Every change to the grid draws a new placement,
and only freeze-8's closes those paths. The fourth attempt adds the M7 straps
to freeze-8's routed database in a stage of its own, so that the placement
stays (``runs/freeze-9.rst``).
