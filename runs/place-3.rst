place-2 and place-3: padding in legalization, queue depth 2
===========================================================

place-2 placed synth-f (commit b02d62c, QUEUE_DEPTH 4, 146,871 cells) with
the flow SDC's exceptions for the static test pins and for paths between
shift clocks of two groups, 128 chains and the macro channel caps. One 10 um
region came out at 60.0% and another, in a second placement of the same
netlist, at 60.2%, against the plan's cap of 60% for standard cells. Global
placement aims at 50% in its own bins; legalization and repair then pack
cells tighter in the port band and beside the register files. One site of
padding on the right of each cell in legalization brought the worst region
to 59.4% at WNS -55.5 ps.

place-3 placed synth-g (QUEUE_DEPTH 2, 142,700 cells). With one site of
padding two regions were over the cap again (61.5% at (92, 52) um). We
tried two changes side by side on the same netlist:

.. list-table::
   :header-rows: 1

   * - Setting
     - Worst region
     - WNS (ps)
     - TNS (ps)
   * - padding 1 site, density 0.47
     - 65.7%, 2 regions over
     - -90.0
     - -266.8
   * - padding 2 sites, density 0.50
     - 59.6%, none over
     - -47.0
     - -153.0

A lower global density spread the cells less evenly and packed the bottom
row harder, so we kept 0.50 and took two sites of padding. place-3 is on a
520.2 x 133.1 um die (core 515.9 x 128.8 um) at 52.8% utilization, with 128
chains of 305 to 306 flops, and every rule of the floorplan check passes.

The four failing endpoints at SS are one path in the reorder buffer of
channel 1::

    Startpoint: u_reorder_buffer_1.tag_port[1]$_DFFE_PP_
    Endpoint: u_reorder_buffer_1.claim_tag[1]$_DFFE_PP_
                          -47.0   slack (VIOLATED)

It is the early claim of a tag whose predecessor is on the other channel,
added for throughput, and is within the -59 ps allowed at placement. The
router's estimate says the design will route, with 11% of the die asking
for more than 100% of the tracks.

The placed netlist is proved equal to synth-g register by register, and
synth-g to the RTL.
