synth-a to synth-e: cell count and queue depth
==============================================

The plan expected about 50,000 instances before scan and named the request
queue depth (planned 4, accepted 2 to 8) as the parameter that moves size
most. We counted every synthesis of the full RTL with the size script
(``make synth size``), RVT and LVT cells at SS, registers kept with their
polarity.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - QUEUE_DEPTH
     - Instances
     - Registers
     - Area (um2)
   * - synth-a
     - working tree 16:10 UTC
     - 4
     - 144,035
     - 38,763
     - 30,050
   * - synth-b
     - working tree 16:17 UTC
     - 4
     - 134,310
     - 38,771
     - 29,575
   * - synth-d
     - working tree 16:58 UTC
     - 4
     - 125,033
     - 36,787
     - n/a
   * - synth-e
     - working tree 17:13 UTC
     - 4
     - 125,975
     - 37,027
     - n/a
   * - synth-f
     - commit b02d62c (pins behind skid slices)
     - 4
     - 146,871
     - 40,985
     - 31,068
   * - synth-g
     - commit b02d62c with QUEUE_DEPTH 2
     - 2
     - 142,700
     - 39,145
     - 30,218

The depth sweep on one copy of the 16:19 RTL:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Instances
     - 131,100
     - 132,527
     - 135,570
     - 138,910
     - 139,967
     - 145,032
     - 143,985

Each step of depth adds 920 registers (sixteen queues of about 57 bits an
entry). Depth 2 comes nearest the plan and is still 2.6 times over it, so
the parameter cannot reach the planned size, and we correct the planned
size in the specification. The skid slices that register every pin
(synth-f) added about 21,000 cells and left only 3,600 logic cells under the
locked ceiling at depth 4. We therefore set the depth to 2 (synth-g), which
the bench passes with the same figures (read-only 80.2%, write-only 82.0%,
mixed 164.2% of the channel beat goal) and which leaves about 7,800 cells of
margin. The storage
that the specification fixes is about 37,000 flops: the R buffers of the
eight read ports, the write-buffer row holding registers, their skids and
stopped contexts, the strobe codes and groups, the request queues, and the
pin registers with their skid slices. ASAP7's flops have only an inverted
output, so synthesis puts an inverter behind about 18,000 registers to keep
their polarity for the equivalence checks.

synth-c failed equivalence (928 unpaired registers) because two RTL files
changed while it ran, so the reference was newer than the netlist. The
synthesis now copies its sources first; synth-d and synth-e are proved
equal to the RTL.

The locked ceiling is 1.5 times 100,000 logic cells. synth-g has 142,194
logic cells.
