signoff-1: the sign-off command on freeze-1
===========================================

signoff-1 ran ``signoff run signoff/madeleine_arb.toml -D layout=build/pnr3``
on the GDS, DEF and netlists of freeze-1 (RTL b97e6ff), in two parts. The
first part was the whole run on 2 cores. After 1 h 36 min it had judged the
checks in the first table, and its DRC had finished one of 146 windows: that
window took 45 minutes, so the deck alone would have needed about two days
on the cores the run had. We stopped it there and ran every remaining check
but ``drc`` as a second part on 4 cores (``--only``, second table). Nothing
was rebuilt between the parts; the configuration gained the structure
allowances of the first part's findings.

First part
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and findings
   * - lock, rebuilt, design, size
     - pass
     - 141,936 logic cells against the ceiling of 150,000
   * - frozen, antenna
     - N/A
     - nothing frozen; ASAP7 has no antenna rules
   * - structure
     - fail
     - 154 unread inputs and 68 constant outputs, all required by the port
       specification; listed under ``[[allow]]`` and judged again in the
       second part
   * - placement, grid
     - pass
     -
   * - equiv, rtl
     - pass
     - final netlist equal to the synthesized one and to the RTL, with
       ``scan_en`` at 0 and ``scan_out`` not compared
   * - lvs
     - fail
     - 11 shorts, among them VDD and VSS to signal nets at the register
       files' pin edges (the router's markers, ``runs/freeze-1.rst``)
   * - crossings
     - pass
     - 9 of 9
   * - drc
     - not finished
     - one window of 146 in 45 minutes, with 1,128 markers: 1,044 are via
       enclosure rules of the AUX kind (V7.M8, V5.M6, V4.M5, V6.M7, V2.M3),
       52 M4.S.5 and 12 M5.S.5 spacing, 15 GATE.S.1; all of them in rules
       that the command counts as broken by stock blocks too and does not
       judge

The first part's timing sessions had finished func at SS, TT and FF and bist
at SS and TT before it was stopped: setup -0.6 ps at SS in func and bist,
hold +8.0 ps at FF.

Second part
-----------

The second part ran ``--only`` every check but ``drc`` and those of the
first part, on 4 cores. It had judged ``structure`` (pass, 7 of 7 items,
with the allowances) when the machine stopped; its other checks have no
verdict, and the layout of freeze-1 was lost with the build folder. The
layout was rebuilt from commit a9f843f on the next day and reached the same
figures at each stage (``runs/freeze-1.rst``), but the sign-off command was
not run on it again: the RTL change and floorplan fix of freeze-2 came
first, and signoff-2 is the whole run on that layout
(``runs/signoff-2.rst``).

What this run decided
---------------------

- The drop, power and structure sections needed the allowances and the
  power corner that commit 2c4e385 added.
- The 11 shorts of ``lvs`` lay at the register files' pin edges, which led to
  the pin phase of freeze-2.
- Its one DRC window took 45 minutes on 2 cores beside the other checks.
  The deck was tried again on freeze-2 with 4 cores of its own, where a
  window took about two minutes (``runs/signoff-2.rst``).
