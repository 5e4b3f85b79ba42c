freeze-2: WLAST from a valid beat, register file pins on the track grid
=======================================================================

freeze-2 is the layout that the sign-off run signoff-2 judged. It took the
RTL and flow of commit 7322291 from synthesis to GDS at the freeze outline
(die 519.858 x 133.110 um), on 8 threads, in about 17 minutes from the
netlist to GDS. The layout is ``build/pnr`` of that commit (``make gds``).

It differs from freeze-1 in two commits, each with its reason:

- 9185d31, RTL: ``mem0_wlast`` and ``mem1_wlast`` were unknown on the final
  netlist of freeze-1 from six cycles after ``por_n`` (``make reset-x``),
  because the W pin register took the last flag of the unwritten beat
  counters whenever it was free to load. It now takes the flag only with a
  beat. Synthesis gave 142,380 instances (synth-i), the netlist is proved
  equal to the RTL, and the reset check finds no unknown control output on
  the synthesized netlist and on the final one.
- 7322291, floorplan: every register file sits so that its pins' west ends
  lie 18 nm east of an M5 track. In freeze-1, 800 of the 821 router markers
  lay at the pin edges of three of the four files at 26 nm, where a track
  crosses the pin 2 nm from its end; the four files already at 18 nm had
  none. Each file moves by less than one 48 nm pitch.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - place
     - -23.9
     - -0.05
     - n/a
     - 53% utilization
   * - cts
     - +19.7
     - 0.00
     - +10.0
     - latency 587 to 610 ps at SS, tree skew 23 ps; 21,339 hold cells
   * - groute
     - -96.3
     - -0.82
     - +6.4
     - worst path from ``cam0_wvalid`` to a clock gate's enable; 11,995 gcell
       edges over the adjusted capacity, none short of free tracks; 57%
   * - route
     - n/a
     - n/a
     - n/a
     - 6 router markers, none at a pin edge (below)
   * - eco
     - +1.4
     - 0.00
     - +11.9
     - from the ECO's own extraction; the closing route counts no marker left

Timing in this table is the flow's own. The sign-off figures are in
``runs/signoff-2.rst``.

Router markers
--------------

The pin phase took the markers from 851 after routing (freeze-1) to 6. All
six are the router's spacing between the M1, M2 and M3 obstructions of two
register files that the phase moved 8 nm apart: files 1 and 2 of reorder
buffer 0 (x 114.614 um) and of reorder buffer 1 (x 405.302 um). The GDS
holds no shape there, since the files are black boxes drawn as their pins,
so the sign-off decks see nothing; but a real register file whose metal
reaches its edge would break the spacing rules there. This is listed as a
weakness in the README.

The attempt that mends it
-------------------------

A second run (freeze-2b, not committed) kept every gap between macros at 0
or at least 40 nm, moving files 2 and 3 of each reorder buffer and the RAMs
between them by one more pitch. Its placement and tree were close to
freeze-2 (-32.5 and +0.4 ps), but the hold repair at global route found
1,048 endpoints and inserted 4,053 cells, the incremental route then
left twice the overflow (18,223 against 9,454), and global route ended at -219.7 ps, TNS
-9.04 ns. Routing left 281 markers, most over the RAM of write buffer 1 and
the register files east of it, and the ECO 241 with shorts, so that no
parasitics could be extracted. The layouts of the two runs differ only by
these shifts of 48 nm; the difference in outcome lies in the hold repair
after global route, which places thousands of cells at once. freeze-2 was
kept, and its 8 nm gaps are listed as open.
