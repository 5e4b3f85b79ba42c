signoff-2: the sign-off command on freeze-2
===========================================

signoff-2 was the whole run ``signoff run signoff/madeleine_arb.toml -j 4
--record`` on the GDS, DEF and netlists of freeze-2 (RTL and flow of commit
7322291, ``runs/freeze-2.rst``), started at 03:47 UTC on 2026-12-21. The
machine was stopped at about 07:15 UTC, when the run's DRC had judged 132 of
its 146 windows. The run's folder went with the machine, so this record is
what was read from its console and its report while it ran: checks that had
a verdict by then are listed with it, the rest as not finished. It wrote no
``runs/signoff.csv``.

Checks with a verdict
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - lock, rebuilt, design, size
     - pass
     - design 14 of 14 items; 141,153 logic cells against the ceiling of
       150,000
   * - frozen, antenna
     - N/A
     - nothing frozen; ASAP7 has no antenna rules
   * - structure, placement, grid
     - pass
     - structure 7 of 7 items
   * - coverage, equiv, rtl
     - pass
     - coverage 3 of 3, equiv 6 of 6, rtl 6 of 6
   * - bench, crossings
     - pass
     - bench 16 of 16, crossings 9 of 9
   * - lvs, macros
     - pass
     - lvs 7 of 7, macros 11 of 11: the 11 shorts of freeze-1 are gone
   * - power, ir, parasitics, corners
     - pass
     - 4 of 4, 2 of 2, 3 of 3, 17 of 17
   * - electrical
     - fail
     - ``port_buffers``: 883 ports meet logic with no buffer; the flow had no
       port buffering step
   * - slack
     - fail, 66 of 72 items
     - func and bist: setup +16.0 ps at SS, hold +8.0 ps at SS and +11.0 ps at
       FF. shift: hold +34.5 ps at SS and +11.0 ps at FF, but setup -2.134,
       -1.953 and -1.856 ns at SS, TT and FF on 277 endpoints, the worst from
       ``cam0_wvalid`` to the enable of a group 3 clock gate in the camera 0
       tracker. capture: hold -94, -69 and -53 ps at SS, TT and FF at the
       first stages of the two reset synchronizers
   * - gatesim
     - fail, 23 of 24 items
     - ``final/test_reset``: the bench's check "scan_out not 0 in the RTL",
       which held ``scan_out`` low in shift; on the final netlist the chains
       drive it there

Not finished when the machine stopped: clocks, sdc, constrained, exceptions,
mutants, routing, levels, goals, faults, record and drc. ``goals`` was
expected to fail on throughput, which is listed in ``signoff/pending``.

The pending list that the run read was the one of freeze-1, so its verdict
would have been SIGNOFF FAIL in any case.

Causes and what followed
------------------------

- Shift setup: the constraints timed each input in shift on one group found
  within eight levels of the port. ``cam0_wvalid`` reaches registers of all
  four groups and clock gates whose ``CLK`` pins the search did not count, so
  it was timed on group 0 and reached group 3 three steps later. Commit
  a89dd28 searches the whole fan-out, counts the clock gates, and picks the
  latest group from which every other lies at most two steps back. Read in
  OpenSTA on freeze-2's final netlist and parasitics, shift then has +536 ps
  of setup and +41 ps of hold at SS with no violating endpoint.
- Capture hold: ``rst_n`` and ``por_n`` are asynchronous inputs and reach the
  synchronizers' first stages, which the constraints checked for hold at the
  test clock. Commit a89dd28 takes the hold check off those pins in capture,
  as it already was in the functional modes; the setup bound stays. No
  violating endpoint at FF in OpenSTA on freeze-2.
- ``test_reset`` on the final netlist: the bench now checks that ``scan_out``
  is 0 whenever ``test_mode`` is low, which both the RTL and the netlist do
  (the layout's gates at the chain ends), and no longer checks it in shift
  (commit dc4359c). The four-state simulator passes ``test_reset`` on the
  RTL and on freeze-2's final netlist (7,513 cycles), and fails it on the RTL
  with ``scan_out`` tied high, from cycle 31.
- Port buffers: the flow gained a buffering step after the last stitch of
  the chains, in the next layout (``runs/freeze-3.rst``).

DRC trial
---------

Before signoff-2, ``signoff run ... --only drc -j 4`` ran alone on the same
GDS. It passed in 3,928 s: 146 of 728 windows, as the command draws them,
and no violation that it judges. It listed 119,097 markers in 15 rules that
it counts as broken by stock blocks too, most of them via enclosure rules of
the AUX kind (V7.M8, V5.M6, V4.M5, V6.M7, V2.M3), LIG.S.4-5 and M1.S.2. So
the deck runs on this design within the time the command allows, and
freeze-1's open item on DRC feasibility is closed.
