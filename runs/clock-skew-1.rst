clock-skew-1: memory clock pins off the register leaves
=======================================================

The clock report (``make clock-report``) on freeze-3 found 116.2 ps of skew
in group 1 and 99.5 ps in group 2 at SS, over registers and memories,
against the 35 ps setup uncertainty. Groups 0 and 3, which hold no memory,
had 24.0 and 28.9 ps. The latest register of group 1 sat on
``clkbuf_leaf_165``, a BUFx4 leaf that the tree had sized for eight
registers and that also carried two memory clock pins::

     10   56.4  229.8  110.4 1672.9 ^ clkbuf_leaf_165__040699_/Y (BUFx4_ASAP7_75t_R)
               230.4    6.7 1679.5 ^ u_be1.u_read_tracker.entry_halves[22]$_DFFE_PP_/CLK

A memory clock pin loads about 25 fF, as much as forty register clock pins.
The flow takes the memories' pins off before the tree and hangs them on the
nearest leaf afterwards, so the tree never sized for them. We tried three
ways to drive them, each a full layout from the netlist of synth-i with the
port buffers of freeze-3, on 8 threads. Only the tree stage changed.

.. list-table:: Skew at SS over registers and memories, ps (registers alone in brackets)
   :header-rows: 1

   * - Run
     - g0
     - g1
     - g2
     - g3
     - all
     - ECO setup / hold
   * - freeze-3, pins on the leaf
     - 24.0
     - 116.2 (98.9)
     - 99.5 (68.9)
     - 28.9
     - 123.1 (105.8)
     - +8.1 / +11.4
   * - 1, a copy of the leaf buffer for the leaf's pins
     - 23.7
     - 111.0 (30.3)
     - 82.0 (37.8)
     - 31.1
     - 114.2 (59.0)
     - +2.7 / +12.2
   * - 2, as 1 with a BUFx12f
     - 23.8
     - 43.3 (30.3)
     - 82.6 (43.2)
     - 30.7
     - 102.3 (62.9)
     - +1.2 / +8.4
   * - 3, a BUFx12f beside each pin
     - 24.3
     - 31.3
     - 38.9
     - 30.7
     - 60.0
     - +7.5 / +11.8

The first attempt freed the registers but left the memories on weak
buffers far from their pins (up to 159 ps of slew at SS). The second had
the strength but still one buffer for up to four pins, placed at the leaf
driver up to 30 um away, and those wires added 28 to 46 ps. The third gives
each pin its own BUFx12f next to it, fed from the net that feeds the
nearest leaf buffer. The memories then arrive within their group's
registers (459 to 469 ps in group 1, mean of the registers 458), and
group 1 meets the limit. Commit 0e5e2f2 makes the third attempt the flow's.

What stays open:

- Group 2 at 38.9 ps. Its latest registers sit behind clock gates whose
  own subtrees are three buffers deep, for example
  ``u_be2.u_read_tracker.u_r_buffer.out_data[58]`` behind
  ``u_out_gate``, 499.8 ps against a group mean of 476.4.
- The four groups are not balanced with each other in function mode: the
  mean of group 2 lies 18 to 23 ps after the others, which makes 60.0 ps
  over all registers at SS and 35.7 ps at FF. The tree builder balances each
  group's tree from its own clock mux, and nothing yet pads the muxes'
  functional inputs to a common latency.

The layout of the third attempt was not judged by the sign-off command; the
next sign-off run is to use it. The figures are from ``make clock-report``
on each run's final DEF and SPEF.
