throughput-3: release in order per ID
=====================================

This was the third attempt at the throughput goal (``channel_beats_pct`` of at
least 100 in read-only and write-only full load). It is on the branch
``throughput-per-id`` (commits fc263e8 to d57684f on 3507d2a) and is not part
of the frozen RTL.

Traces of the frozen RTL in ``+test=read_full`` showed each channel's lanes
busy in about 83% of cycles: about 12% went to tags claimed early that waited
for the other channel, and 15 of 16 tags were taken, 10 of them holding data
that had fully returned but could not leave. In ``+test=write_full`` a port's
writes were granted up to eight memory bursts ahead of its W stream, which
follows AW order, so about 10 of the 16 slots waited for W beats that the port
was still sending for older writes.

The branch releases read data in order per ID instead of per port (the AXI
rule, and what the requirements ask for), lets a channel claim a port only
while no lane of the other channel holds it, never splits a memory burst, and
limits how far a port runs ahead: a read port starts a new port burst only
while fewer than four of its memory bursts are live, and a write port
presents a write only while fewer than two of its granted writes wait for W
beats.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - throughput-per-id
   * - read_full
     - 80.2
     - 89.7
   * - write_full
     - 82.0
     - 93.1
   * - workload
     - 164.2
     - 174.9
   * - read_full, write_full with ``+fixed_channels``
     - 99.2, 100.0
     - 98.5, 100.0

On the branch all twelve bench runs and the fourteen unit benches pass, the
mutants are 26 of 30 over all modules and 17 of 20 in control logic, and
synthesis gives 144,678 logic cells. What remains is structural: each port has
one 128-bit R path and one W stream, while each channel needs two ports at
full rate in every cycle.

It was not merged, for these reasons. It still misses the goal. It came after
the RTL freeze and the layout run that the freeze is signed off with. Its new
wires (an 8-bit held mask about 170 um across to the other channel, straight
into its claim and stop logic) have no layout timing yet, and synthesis's own
estimate without the layout model fell from -78 to -156 ps. The ordering
models still check the old per-port rule, the new design decisions have had
no review, and its new check that bursts split only at 256-byte boundaries
has not been seen to fail. A single port streaming single-beat reads also
drops from about 500 to about 300 grants per 1,000 cycles.
