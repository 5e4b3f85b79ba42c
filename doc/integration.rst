Madeleine-ARB integration notes
===============================

``madeleine_arb`` is one flat hard block with a 4:1 outline, 515.0 x 131.8 um
in the first placement, set at RTL freeze so that cells and macros fill 50% of
the core. Media ports are on the north edge in the pipes' order, memory ports
on the south edge, and test pins on the west edge. The east edge has no pins.
Signals use M1 to M7, and M8 and M9 carry power only, fed from bumps on a 50 um
grid over the block.


Pins
----

Every pin is placed by script from its interface and order. The table gives the
order of ports and channels on each edge. Within a channel the signals follow
the order of the tables in Madeleine-ARB ports and registers (sections Media
ports and Memory ports), and the bits of a bus run in index order.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Edge
     - Layer
     - Order
     - Positions in the first placement (x or y in um)
   * - north
     - M5
     - west to east: disp0, disp1, disp2, disp3, cam0, cam1, cam2, cam3,
       be0, be1, be2, be3. Within a port AR, R, AW, W, B, ``line``,
       ``pixel``, bit 0 to the west.
     - disp ports 32.4 wide from x = 4.0, cam ports 35.0 wide from 133.6,
       be ports 59.3 wide from 273.7 to 511.0, mean pitch 0.145
   * - south
     - M5
     - west to east: mem0, ``rst_n``, ``clk``, ``por_n``, mem1. mem0 runs
       AR, R, AW, W, B with bit 0 to the west, and mem1 runs in the same
       order.
     - mem0 from 4.0 to 253.5, ``rst_n`` at 255.5, ``clk`` at 257.5,
       ``por_n`` at 259.5, mem1 from 261.5 to 511.0, mean pitch 0.357
   * - west
     - M4
     - south to north: ``test_clk``, ``test_rst_n``, ``test_mode``,
       ``scan_en``, ``bist_mode``, ``bist_done``, ``bist_fail``, then
       ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and
       so on to chain 127
     - 263 pins from y = 4.0 to 127.8, mean pitch 0.47, ``test_clk``
       nearest the clock root at the south centre

The memory-port order puts each channel's W pins near its RAMs and its R pins
below its reorder bank. The pin counts are 3,504 north, 1,399 south and 263
west, 5,166 in all.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pins
     - func and bist
     - shift
     - capture
   * - media ports
     - ``clk``, 530 ps input and output delay
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - memory ports
     - ``clk``, 590 ps
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - ``scan_in``, ``scan_out``
     - 40% of the period
     - group clock of the chain, 4 ns of 10 ns
     - 4 ns of 10 ns
   * - ``bist_done``, ``bist_fail``
     - ``clk``, 40% of the period
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - ``por_n``, ``rst_n``
     - ``clk``, 40% of the period, into a synchronizer
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - ``test_mode``, ``scan_en``
     - static, set by case analysis
     - static
     - static
   * - ``bist_mode``
     - asynchronous, into a synchronizer, at most 40% of the period plus
       one period
     - held at 0
     - 4 ns of 10 ns, into a synchronizer
   * - ``test_rst_n``
     - ``test_clk``, 40% of the period, no effect in these modes
     - ``test_clk``, into a synchronizer
     - ``test_clk``, into a synchronizer

``clk`` runs at 850 MHz (1.176 ns) and ``test_clk`` at 400 MHz (2.5 ns),
asynchronous to each other. In shift and capture, each pin is timed against
the group clock of the register behind it. The group is the slice of the die
that holds the register, from g0 in the west to g3 in the east. The layout cuts
the four slices where they hold equal numbers of scan flops.

Case analysis for the constraints of each mode:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Mode
     - test_mode
     - scan_en
     - bist_mode
     - Clocks
   * - ``func``
     - 0
     - 0
     - free
     - ``clk``, ``test_clk``
   * - ``bist``
     - 0
     - 0
     - free
     - ``clk``, ``test_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``clk``, ``test_clk``, ``shift_clk0`` to ``shift_clk3``
   * - ``capture``
     - 1
     - 0
     - free
     - ``clk``, ``test_clk``, ``capture_clk``

``bist_mode`` is raised and lowered while ``clk`` runs, so func and bist do not
hold it. The two modes differ only in their name, and both time the pin into
its synchronizer.

Scan pins
---------

The shift clocks run at 100 MHz (10 ns) and rise 2.5 ns apart in group order.
There are 128 chains, 32 in each group, and chain k lies in group
``floor(k / 32)``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Chains
     - Group
     - Shift clock
     - Rising edge in the 10 ns period
   * - 0 to 31
     - g0
     - ``shift_clk0``
     - 0 ns
   * - 32 to 63
     - g1
     - ``shift_clk1``
     - 2.5 ns
   * - 64 to 95
     - g2
     - ``shift_clk2``
     - 5 ns
   * - 96 to 127
     - g3
     - ``shift_clk3``
     - 7.5 ns

``scan_in[k]`` may change up to 4 ns after the rising edge of its chain's
group clock and is taken at the next one. ``scan_out[k]`` comes from the last
flop of chain k and is valid from 6 ns after the rising edge of its group
clock until the next rising edge. Every chain stays inside its group, so no
chain crosses groups and the netlist has no lockup latch. The chains invert
at every flop, because ASAP7's scan flops have only an inverted output. The
stitched chain list gives each chain's group and length (see Hand-off views).
In capture every group is clocked by ``capture_clk``
(phase 0), which rises at 0 ns.


Test protocol
-------------

The group clock muxes switch only between low inputs, and every group gets
the same number of shift edges. This holds when the test program keeps these
rules:

- ``test_mode`` and ``scan_en`` change only after ``test_rst_n`` has been low
  for at least 8 ``test_clk`` cycles, which stops every phase. They stay
  stable for at least 4 ``test_clk`` cycles before ``test_rst_n`` rises again.
- ``clk`` is held low while ``test_mode`` changes.
- ``test_rst_n`` changes at the same offset from ``test_clk`` for its rising
  and falling edges.

With ``test_rst_n`` high for 4m - 2 ``test_clk`` cycles, the generator gives
exactly m sets of four phase pulses, even when each edge of ``test_rst_n`` is
taken one ``test_clk`` cycle early or late. A set is one shift in shift mode
and one capture pulse in capture mode. A pattern is applied as follows:

#. With ``clk`` low and ``test_rst_n`` low, set ``test_mode`` to 1 and
   ``scan_en`` to 1.
#. Shift L bits in by holding ``test_rst_n`` high for 4L - 2 cycles, then
   low.
#. Set ``scan_en`` to 0 and capture once by holding ``test_rst_n`` high for 2
   cycles, then low.
#. Set ``scan_en`` to 1 and shift the result out while the next pattern
   shifts in, as in step 2.
#. To leave test mode, set ``test_mode`` and ``scan_en`` to 0 with ``clk``
   low and ``test_rst_n`` low, then apply ``por_n`` before functional use,
   because the core holds the last pattern.

In test mode the reset synchronizers and the drain are bypassed, so ``por_n``
and ``rst_n`` reach the core reset directly and are ordinary inputs of the
patterns. In functional use ``test_rst_n`` is held low, which keeps the shift
phases stopped.


Reset sequencing
----------------

- At power-up, ``clk`` runs and ``por_n`` is low for at least 8 ``clk`` cycles
  after the supplies are stable, with ``test_mode`` and ``bist_mode`` at 0.
  The fabric and the media masters must be reset with ``por_n``, because
  bursts in flight are abandoned. The ports open at most 8 cycles after
  ``por_n`` rises.
- To reset the core in a running system, ``rst_n`` is held low for at least
  8 cycles. The fabric and the media pipes may keep running. The block drains,
  for at most 4,096 cycles, then resets its core, and opens its ports at most
  8 cycles after ``rst_n`` is high and the core reset has been applied. A system that
  also resets the fabric uses ``por_n``, or ``rst_n`` and the time-out.
- For the memory BIST, with the block idle (no media burst accepted and no
  memory burst outstanding), raise ``bist_mode``, wait for ``bist_done`` (at
  most 4,000 cycles), read ``bist_fail``, and lower ``bist_mode``. ``clk``
  keeps running throughout, and ``bist_mode`` may come from another clock.
  The BIST register stays readable through be0 until the next run or core
  reset. The delays from each change of ``bist_mode`` are given in
  Madeleine-ARB ports and registers, section Memory BIST.
- ``test_rst_n`` has no effect in functional use.

The outcome of each reset at the ports is specified in Madeleine-ARB ports and
registers, section Resets.


Power
-----

Bump sites lie at x = 25 + 50i (i from 0 to 9) and y = 25 + 50j (j from 0 to 2)
on the die of the first placement. VDD sits where i + j is even and VSS where
it is odd, so each rail has 15 bumps. The static drop limit is 3% per rail at
1.25 times the worst power, which the block takes in full because it has one
level. IR reports are handed off for the functional workload (both channels at
full beat rate) and for shift (all chains shifting random data).


Hand-off views
--------------

The Makefile builds the GDS, the DEF, the netlist and one SPEF of the routed
block from a clean checkout, and ``make signoff`` writes the IR reports. The
views marked open are not written yet. The mode SDC files source ``/opt/signoff/sdc.tcl``, a helper that comes
with the sign-off command and not with the block, so they cannot be handed off
as they are.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - View
     - State
     - Contents
   * - GDS
     - built (``make gds``)
     - merged layout of the routed block with the RAM layouts. The register
       file has no layout in the kit and is left as a black box.
   * - DEF
     - built
     - routed block with placement, wiring and scan chains
   * - netlist
     - built
     - Verilog of the routed block with scan chains and macros, also with
       power and ground pins
   * - SPEF
     - one extraction
     - parasitics of the routed block from the kit's extraction rules, for
       the project's own clock and drop reports. None is written per corner.
   * - IR reports
     - built by ``make signoff``
     - static drop per rail for the functional workload (sign-off command)
       and the shift workload (``make shift-ir``)
   * - SDC
     - not handed off
     - one file per mode (``func``, ``bist``, ``shift``, ``capture``), which
       sources the sign-off command's helper
   * - LEF
     - open
     - abstract with outline, pins and layers, obstructions on M1 to M7,
       and power on M8 and M9
   * - Liberty
     - open
     - timing model of the block at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C)
   * - chain list
     - open
     - each chain with its group and length. The stitch step writes this
       table for the placed design (``reports/scan_chains.tsv`` in the layout
       folder), and nothing writes it for the final netlist.
   * - pin order
     - open
     - every pin with its edge, layer and position

Timing through the macros rests on typical-only Liberty views at 0.7 V, with
a 10% derate, so every figure that depends on them is an estimate.
