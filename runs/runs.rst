Runs
====

One line for each run that reached a stage. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 35 ps setup uncertainty, from the flow's own timer at the
stage reached, unless the record says otherwise. Hold is not judged before
the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - synth-a
     - working tree 16:10 UTC
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 144,035 cells, 30,050 um2
   * - synth-b
     - working tree 16:17 UTC
     - synthesis
     - -348 (fan-out wires)
     - -223
     - n/a
     - n/a
     - n/a
     - 134,310 cells, 29,575 um2
   * - place-1
     - synth-b netlist
     - detailed placement
     - -2,219 (-280 register to register)
     - -3,553
     - n/a
     - 9% of the die over 100% demand (estimate)
     - n/a
     - die 515.0 x 131.8 um, 53.5% utilization
   * - synth-c to synth-e
     - working tree 16:49 to 17:13 UTC
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 125,033 to 127,096 cells
   * - synth-f
     - b02d62c, QUEUE_DEPTH 4
     - synthesis
     - +4 (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 146,871 cells, 31,068 um2
   * - place-2
     - synth-f netlist
     - detailed placement
     - -55.5
     - -0.08
     - n/a
     - routes by the estimate
     - n/a
     - die 527.8 x 135.0 um, 52.8% utilization
   * - synth-g
     - b02d62c, QUEUE_DEPTH 2
     - synthesis
     - +5 (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 142,700 cells, 30,218 um2
   * - place-3
     - synth-g netlist, commit of this record
     - detailed placement
     - -47.0
     - -0.15
     - n/a
     - 11% of the die over 100% demand (estimate)
     - n/a
     - die 520.2 x 133.1 um, 52.8% utilization
   * - route-1
     - synth-g netlist, flow of commit 2de001d
     - ECO on the routed design
     - -214.6
     - -3.78
     - -2.3 (FF)
     - 8% of the die over 100% demand at global route
     - 395 router markers
     - die 520.2 x 133.1 um, 57% utilization after the tree
   * - synth-h
     - b97e6ff (RTL freeze), QUEUE_DEPTH 2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 142,406 instances, 141,936 logic cells
   * - freeze-1
     - synth-h netlist, flow of commit 556306e (rebuilt from a9f843f)
     - ECO on the routed design, GDS
     - -6.1
     - -0.01
     - +9.2 (FF)
     - 8,529 gcell edges over the adjusted capacity at global route, none short of tracks
     - 821 router markers; sign-off LVS 11 shorts
     - die 519.9 x 133.1 um, 57.9% utilization
   * - synth-i
     - 9185d31 (WLAST from a valid beat)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 142,380 instances
   * - freeze-2
     - synth-i netlist, flow of commit 7322291
     - ECO on the routed design, GDS
     - +1.4
     - 0.00
     - +11.9 (FF)
     - 11,995 gcell edges over the adjusted capacity at global route, none short of tracks
     - 6 router markers (macro to macro, 8 nm gaps); sign-off DRC and LVS pass
     - die 519.9 x 133.1 um, 57.5% utilization
   * - freeze-2b
     - synth-i netlist, 7322291 with gaps between macros of 40 nm or more (not committed)
     - ECO on the routed design
     - -219.7 at global route
     - -9.04 at global route
     - -0.1 (FF) at global route
     - incremental route after the hold repair left twice the overflow of freeze-2 (18,223 against 9,454)
     - 241 router markers with shorts, no extraction
     - die 519.9 x 133.1 um
   * - freeze-3
     - synth-i netlist, flow of commit 5aaae5f (port buffers)
     - ECO on the routed design, GDS
     - +8.1
     - 0.00
     - +11.4 (FF)
     - 11,720 gcell edges over the adjusted capacity at global route, none short of tracks
     - 6 router markers (macro to macro, 8 nm gaps); sign-off DRC and LVS pass
     - die 519.9 x 133.1 um, 57.6% utilization
   * - clock-skew-1, attempt 1
     - synth-i netlist, 5aaae5f with a copy of the leaf buffer for the memory clock pins (not committed)
     - ECO on the routed design, GDS
     - +2.7
     - 0.00
     - +12.2 (FF)
     - -75.0 ps at global route
     - 6 router markers (macro to macro)
     - die 519.9 x 133.1 um
   * - clock-skew-1, attempt 2
     - synth-i netlist, as attempt 1 with a BUFx12f (not committed)
     - ECO on the routed design, GDS
     - +1.2
     - 0.00
     - +8.4 (FF)
     - -105.2 ps at global route
     - 6 router markers (macro to macro)
     - die 519.9 x 133.1 um
   * - clock-skew-1, attempt 3
     - synth-i netlist, flow of commit 0e5e2f2 (a BUFx12f beside each memory clock pin)
     - ECO on the routed design, GDS
     - +7.5
     - 0.00
     - +11.8 (FF)
     - -117.7 ps at global route
     - 6 router markers (macro to macro)
     - die 519.9 x 133.1 um
   * - freeze-4
     - synthesis at cf421c2 (142,380 cells, as synth-i), flow of commit cf421c2
     - ECO on the routed design, GDS
     - +7.5
     - 0.00
     - +11.8 (FF)
     - 11,552 gcell edges over the adjusted capacity at global route, all with free tracks
     - 6 router markers (macro to macro, 8 nm gaps)
     - die 519.9 x 133.1 um, 57.4% utilization, 191,347 instances
   * - clock-skew-2, attempt 4
     - freeze-4's routed database, the router's clock tree repair before the ECO rounds (not committed)
     - ECO on the routed design, GDS
     - +1.4
     - 0.00
     - +9.7 (FF)
     - n/a (from freeze-4's route)
     - 6 router markers (macro to macro)
     - as freeze-4
   * - clock-skew-2, attempt 5
     - freeze-4's routed database, late clock gates one level earlier and buffers on B1 (not committed)
     - ECO on the routed design, GDS
     - +1.9
     - 0.00
     - +11.5 (FF)
     - n/a (from freeze-4's route)
     - 6 router markers (macro to macro)
     - as freeze-4
   * - clock-skew-2, attempt 6
     - freeze-4's routed database, buffers on B1 (commit a52ca27, branch skew4)
     - ECO on the routed design, GDS
     - +3.8
     - 0.00
     - +11.8 (FF)
     - n/a (from freeze-4's route)
     - 6 router markers (macro to macro)
     - as freeze-4
   * - clock-skew-3, attempt 7
     - freeze-4's routed database, the router's clock tree repair by skew alone (not committed; its round was taken back)
     - ECO on the routed design
     - +7.3
     - 0.00
     - +11.8 (FF)
     - n/a (from freeze-4's route)
     - 6 router markers (macro to macro)
     - as freeze-4
   * - clock-skew-3, attempt 8
     - freeze-4's routed database, first sizing of the tree buffers (not committed)
     - ECO on the routed design, final DEF
     - +12.2
     - 0.00
     - +8.6 (FF)
     - n/a (from freeze-4's route)
     - 6 router markers (macro to macro)
     - as freeze-4
   * - clock-skew-3, attempt 9
     - freeze-4's routed database, the sizing of commit 932d02e
     - ECO on the routed design, GDS (this is freeze-5)
     - +4.7
     - 0.00
     - +11.8 (FF)
     - n/a (from freeze-4's route)
     - 6 router markers (macro to macro)
     - see freeze-5
   * - freeze-5
     - synthesis at 932d02e (142,380 cells, as synth-i), flow of commit 932d02e; its databases up to the route are freeze-4's (equal content hashes up to global route; the route script differs only after it writes its database)
     - ECO on the routed design, GDS
     - +4.7
     - 0.00
     - +11.8 (FF)
     - 11,552 gcell edges over the adjusted capacity at global route, all with free tracks (as freeze-4)
     - 6 router markers (macro to macro, 8 nm gaps)
     - die 519.9 x 133.1 um, 57.4% utilization, 191,738 instances
   * - freeze-5 rebuilt
     - d4cab63 (RTL and flow of 932d02e), from an empty build folder
     - ECO on the routed design, GDS
     - +4.7
     - 0.00
     - +11.8 (FF)
     - as freeze-5
     - as freeze-5
     - byte for byte freeze-5's DEF and netlists (``runs/freeze-5.rst``)
   * - density-3
     - freeze-5's netlist and floorplan, branch edge-caps (3a04756)
     - detailed placement
     - +15.2
     - 0.00
     - n/a
     - n/a
     - n/a
     - 67 bins over the 60% region cap, worst 63.6% (``runs/density-3.rst``)
   * - freeze-6
     - synthesis as freeze-5 (RTL of 9185d31), flow of commit 71e52c9: every macro back edge flush (``runs/freeze-6.rst``)
     - ECO on the routed design, GDS
     - +3.8
     - 0.00
     - +11.1 (FF)
     - 6,227 gcell edges over the adjusted capacity at global route, all with free tracks (11,552 in freeze-5)
     - 0 router markers
     - die 519.9 x 133.1 um, 58.0% utilization, 196,358 instances
   * - hb-1
     - synthesis as freeze-5 (RTL of 9185d31), freeze-6's placement; hold repair with the HB hold buffers and no setup margin (``runs/freeze-7.rst``)
     - ECO on the routed design, GDS
     - -90.0
     - -0.52
     - +11.8 (FF)
     - 7,022 gcell edges over the adjusted capacity at global route, all with free tracks
     - 0 router markers
     - 56.7% utilization; not kept
   * - hb-2
     - as hb-1, flow of commit ba79597: 25 ps of setup slack kept by hold repair (``runs/freeze-7.rst``)
     - ECO on the routed design, GDS
     - +0.9
     - 0.00
     - +11.6 (FF)
     - 10,334 gcell edges over the adjusted capacity at global route, all with free tracks
     - 0 router markers
     - 56.65% utilization; the command's slack +7.9 ps; clock report 42.9 ps, fails
   * - freeze-7
     - as hb-2, flow of commit cb86c65: 24 rounds of routed clock balance (``runs/freeze-7.rst``)
     - ECO on the routed design, GDS
     - +0.9
     - 0.00
     - +11.6 (FF)
     - as hb-2
     - 0 router markers
     - die 519.9 x 133.1 um, 56.65% utilization, 185,576 instances; clock report 34.5 ps
   * - fix-a
     - repaired RTL without the write side's two-lane stop; flow with the test clock leaf and denser macro straps (``runs/freeze-8.rst``)
     - ECO on the routed design, GDS
     - -138.2
     - -0.99
     - +5.4 (FF)
     - n/r
     - 0 router markers
     - 57.29% utilization; clock balance 37.5 ps at SS
   * - freeze-8
     - RTL of commit f57d144, flow of commit 24e90e4: as fix-a with the area price of 15% for the stages from the tree on (``runs/freeze-8.rst``)
     - ECO on the routed design, GDS
     - +1.6
     - 0.00
     - +11.5 (FF)
     - 15,723 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - die 519.9 x 133.1 um, 57.24% utilization, 188,754 instances; clock report 30.9 ps
   * - ir-2
     - as freeze-8; M7 straps at a pitch of 5.4 um and M5 straps over the macros 0.216 um wide (``runs/ir-drop-2.rst``)
     - ECO on the routed design, GDS
     - -48.3
     - -0.07
     - +12.0 (FF)
     - 12,067 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 57.6% utilization; clock balance 36.4 ps at SS
   * - ir-3
     - as freeze-8; M8 and M9 straps 2.0 um wide at a pitch of 6.0 um (``runs/ir-drop-2.rst``)
     - ECO on the routed design, GDS
     - -53.7
     - -0.26
     - +12.8 (FF)
     - 14,656 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 57.6% utilization; clock balance 34.9 ps at SS
   * - freeze-9
     - RTL of commit f57d144, flow of commit cbaaff8: freeze-8 with 40 dense M7 straps over the register files and 387 nets routed again (``runs/freeze-9.rst``)
     - straps stage on the routed design, GDS
     - +1.6
     - 0.00
     - +11.4 (FF)
     - 236 gcell edges over adjusted capacity by 244 tracks in the straps stage's incremental route
     - 0 router markers
     - die 519.9 x 133.1 um, 57.34% utilization, 189,526 instances; clock report 31.0 ps
   * - fix-b
     - working tree of 2026-12-24 02:40 UTC: the two RTL repairs of freeze-10, with two strobe groups a lane and a best-effort burst taking one only while both are free; flow of commit 878dd63 (``runs/freeze-10.rst``)
     - detailed route; stopped in the ECO stage
     - -164.9
     - -1.42
     - n/r
     - n/r
     - 0 router markers
     - n/r
   * - fix-c
     - RTL of commit 84ca6ca (three strobe groups a lane), flow of commit 878dd63, then the ECO stage again with every gain (commit bd6f49b) (``runs/freeze-10.rst``)
     - ECO on the routed design, GDS
     - -6.1, then +12.9
     - -0.01, then 0.00
     - +6.9, then +6.8 (FF)
     - 6,524 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 58.27% utilization, 194,106 instances
   * - freeze-10
     - RTL of commit b689233, flow of commit bd6f49b (``runs/freeze-10.rst``)
     - ECO on the routed design, GDS
     - +20.9
     - 0.00
     - +11.8 (FF)
     - 8,319 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - die 519.9 x 133.1 um, 58.25% utilization, 192,446 instances; clock report 33.4 ps
   * - flow-a
     - netlist of freeze-10, flow of commit c8e9893 with the memory clock drivers, hold only on missed ends and flops put back as deep as they strayed (``runs/freeze-11.rst``)
     - ECO on the routed design, GDS
     - +4.8
     - 0.00
     - +8.2 (FF)
     - n/r
     - n/r
     - 58.09% utilization; 42 bins over the density cap, worst 79.9%; clock report 35.4 ps over all groups
   * - flow-b
     - as flow-a, flops put back where the first placement had them (``runs/freeze-11.rst``)
     - detailed route; stopped
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - worst density bin 80.5% at placement
   * - f11a
     - RTL of commit 465443d, flow of commit 4f749e4 (``runs/freeze-11.rst``)
     - ECO on the routed design, GDS
     - +3.8
     - 0.00
     - +5.9 (FF)
     - 6,130 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 58.31% utilization, 198,181 instances; clock report passes
   * - f11b
     - RTL of commit 465443d, flow of commit 7fdc6ed (``runs/freeze-11.rst``)
     - ECO on the routed design, GDS
     - +1.3
     - 0.00
     - +10.3 (FF)
     - 6,191 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 58.26% utilization, 196,440 instances
   * - f11c
     - RTL of commit 465443d, flow of commit 7fdc6ed without hold repair at the tree stage (``runs/freeze-11.rst``)
     - ECO on the routed design, GDS
     - +0.6
     - 0.00
     - +5.1 (FF); the sign-off timer -2.7 on three port ends
     - 6,472 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 57.73% utilization
   * - f11c2
     - RTL of commit 465443d, flow of commit 8ca84b0 (``runs/freeze-11.rst``)
     - ECO on the routed design, GDS
     - +2.1
     - 0.00
     - +12.0 (FF)
     - 6,472 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 57.80% utilization, 193,818 instances
   * - freeze-11
     - RTL of commit cc6d322, flow of commit 8ca84b0 (``runs/freeze-11.rst``)
     - ECO on the routed design, GDS
     - +8.9
     - 0.00
     - +12.3 (FF)
     - 8,486 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - die 519.9 x 133.1 um, 58.40% utilization, 200,107 instances
   * - f12a
     - RTL of commit 6085d3f, flow of freeze-11 (``runs/freeze-12.rst``)
     - ECO on the routed design, GDS
     - +8.7
     - 0.00
     - +12.1
     - 13,471 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 59.89% utilization, 205,725 instances; 70 density bins over the cap, worst 67.4%
   * - freeze-12
     - RTL of commit 6085d3f, flow of commit c11e344 (``runs/freeze-12.rst``)
     - ECO on the routed design, GDS
     - +1.9
     - 0.00
     - +13.3
     - 12,581 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - die 519.9 x 133.1 um, 59.75% utilization, 203,543 instances; 40 density bins over the cap, worst 66.0%; clock report 38.3 ps over all groups, g2 35.2 ps

Up to freeze-4, the route stage's own timing line was read without the
routed wires (``runs/freeze-4.rst``); no route-stage figure in this table
comes from that line, and the ECO-stage figures, which the table gives, come
from the ECO's own extraction.
