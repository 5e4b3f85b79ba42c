clock-skew-2: balancing the routed group trees
==============================================

freeze-4 (``runs/freeze-4.rst``) has the clock trees of clock-skew-1's third
attempt: at SS the groups hold 24.3, 31.3, 38.9 and 30.7 ps of skew each,
and in function mode, where the four trees share the core clock, 60.0 ps
over all registers, against the 35 ps setup uncertainty (``make
clock-report``). Three more attempts started from freeze-4's routed database
(``build/pnr/route.odb``, flow of commit cf421c2) and changed only the ECO
stage, each on 8 threads; the figures are from ``make clock-report``'s
script on each run's final DEF and SPEF, in function mode.

Where the offset comes from
---------------------------

On freeze-4's extracted parasitics, the latest arrival of the core clock at
each group clock mux and the mean at its registers, at SS, were (ps)::

    group  mux B1  mux Y  registers  mux to registers
    0      168.7   203.5  509.9      306
    1      156.9   199.9  513.9      314
    2      160.1   200.2  532.6      332
    3      211.8   243.9  509.9      266

The tree builder balanced the four trees on estimated wires: after the tree
the same means were 532.8, 532.7, 533.5 and 535.6 ps, within 3 ps. The
offset of group 2 appears only on the routed wires, so it has to be mended
after routing. Inside group 2 the spread is a tail: 1% of its registers lie
below 518.9 and 1% above 548.3 ps, against a whole range of 515.1 to 556.6.

Attempts
--------

.. list-table:: Skew at SS in function mode, ps
   :header-rows: 1

   * - Run
     - g0
     - g1
     - g2
     - g3
     - all
     - ECO setup / hold
   * - freeze-4
     - 24.3
     - 31.3
     - 38.9
     - 30.7
     - 60.0
     - +7.5 / +11.8
   * - 4, the router's clock tree repair on the routed trees, -max_skew 30
     - 38.7
     - 46.7
     - 40.1
     - 36.7
     - 47.6
     - +1.4 / +9.7
   * - 5, late clock gates one tree level earlier, then buffers on B1
     - 96.5
     - 73.4
     - 91.6
     - 89.3
     - 110.7
     - +1.9 / +11.5
   * - 6, buffers on B1 only
     - 24.3
     - 31.3
     - 40.2
     - 30.7
     - 44.3
     - +3.8 / +11.8

4. The router's own clock tree repair, run before the ECO rounds, brought
   the group means within 5 ps of each other (478.2 to 483.0) but rebuilt
   2,488 clock cells and connections inside the groups, whose own skew
   then rose in all four.
5. Each of 186 clock gates whose registers arrived on average more than
   12 ps after their group's mean took its clock from the net one tree
   level up. One level is 40 to 60 ps at SS here, far more than the lateness
   it was to cure, and the extra loads slowed the parent nets: skew rose to
   110.7 ps. The buffers on B1 (as in 6) then overshot as well.
6. On extracted wires, each group's mean register arrival at SS is measured
   and the mux of each group more than half a buffer earlier than the latest
   gets a BUFx2 on its functional clock input (B1), placed and routed at
   once; the shift and capture clocks enter at A1 and keep their timing. A
   buffer there adds 26 to 35 ps, more than the 19 to 23 ps that the groups
   lacked, so groups 0, 1 and 3 now lie 2 to 13 ps after group 2. Over all
   registers the skew fell from 60.0 to 44.3 ps; inside group 2 it rose from
   38.9 to 40.2 ps. The trial is commit a52ca27 on the branch ``skew4``; it
   is not in the main flow, since it meets no limit and freeze-4 was
   already being signed.

What stays open: the tail of group 2 and a finer delay step at the muxes
(a weaker cell, or the buffer placed part-way along the B1 wire). The
target stays missed after six attempts over clock-skew-1 and clock-skew-2;
it is listed in ``signoff/pending`` with freeze-4's figures.
