clock-skew-3: sizing the routed clock trees
===========================================

After clock-skew-2 (``runs/clock-skew-2.rst``) the clock report of freeze-4
still failed in function mode: 60.0 ps over all registers and memory clock
pins at SS against the 35 ps setup uncertainty, 38.9 ps inside group 2, and
35.7 ps over all at FF. Three more attempts started from freeze-4's routed
database (``build/pnr/route.odb`` of a clean build of cf421c2; the stages
up to the route are unchanged since, and their content hashes match) and
changed only the ECO stage, on 8 threads. The figures are from ``make
clock-report``'s script on each attempt's final DEF and SPEF; the ECO
stage's own lines give the latest arrival of the core clock at SS, with the
late derate, so their spreads are about 5% wider than the report's.

Where the spread lay
--------------------

On freeze-4's extracted wires, arrivals at each tree level were read per
group (an analysis session on the final DEF, not committed). Group 2's leaf
nets lay about 20 ps after the other groups', and its fifth level holds 101
BUFx4 among 164 buffers and gates, where the other groups have at most one
BUFx4 at their fifth level. Inside each group the extremes are single
leaf nets: the earliest registers sit below short gated branches (a clock
gate and one BUFx12f), the latest below gates with two or three buffers
under them, and the memory clock pins of group 2 lie about 12 ps after its
registers.

Attempts
--------

.. list-table:: Skew at SS in function mode, ps (``make clock-report``)
   :header-rows: 1

   * - Run
     - g0
     - g1
     - g2
     - g3
     - all (SS)
     - all (FF)
     - ECO setup / hold
   * - freeze-4
     - 24.3
     - 31.3
     - 38.9
     - 30.7
     - 60.0
     - 35.7
     - +7.5 / +11.8
   * - 7, the router's tree repair by skew alone
     - as freeze-4
     - as freeze-4
     - as freeze-4
     - as freeze-4
     - as freeze-4
     - as freeze-4
     - +7.3 / +11.8
   * - 8, sizing subtrees that lie wholly to one side
     - 27.0
     - 33.6
     - 31.6
     - 25.0
     - 44.6
     - 34.0
     - +12.2 / +8.6
   * - 9, sizing with a margin, learned direction, best round kept
     - 29.6
     - 34.2
     - 31.1
     - 27.3
     - 34.9
     - 31.9
     - +4.7 / +11.8

7. ``repair_clock_tree -max_skew 25 -useful_skew 0 -no_timing -judge_by
   skew``: its one round changed 2,489 clock cells and connections, brought
   the router's own skew figure for the core clock from 90.2 to 79.9 ps, and
   was taken back because hold went from +3.2 to -0.9 ps; the layout stayed
   as it was.
8. The first version of the sizing in ``flow/eco.tcl``. A node (a tree
   buffer or clock gate) is sized one step only where all its clock pins lie
   to one side of the window's middle. A first ladder in the order of drive
   strength moved about 20 of 70 nodes the wrong way: BUFx6f is faster than BUFx8
   at these loads, and a BUFx12 under a clock gate made its registers 13 ps
   earlier, not later, since the gate gained more from the lighter load than
   the buffer lost. The ladder was reordered by the cells' Liberty delays at
   10 to 40 fF, nodes under clock gates were left out, and clock gates
   themselves could become ICGx2 to ICGx4. The spread at SS fell from 61.4
   to 48.1 ps on the ECO's late arrivals, then stopped: the
   groups' extremes lay in subtrees that reach both sides of the middle.
9. The version in the flow (commit 932d02e). A node moves when its pins
   reach past one edge of the window and would all stay 6 ps inside the
   other after the step, so whole groups can move; a step that moved a node
   the wrong way is taken back and the node is stepped the other way from
   then on, and nodes under clock gates are sized too. The rounds do not
   converge smoothly, since each size also loads the node above (the late
   spread went 61.4, 55.1, 56.0, 60.9, 48.0, 61.4, 53.6, 43.2, 37.8, 37.5,
   35.1, 43.3, 37.9 ps over twelve rounds), so the sizes of the best round
   are kept. In the final layout 64 tree buffers and 10 clock gates have
   another size than in freeze-4 (24 BUFx12f to BUFx12, 21 BUFx12f to
   BUFx16f, 9 ICGx1 to ICGx2, one to ICGx3, the rest between BUFx4 and
   BUFx12f); the stage takes 285 s.

Attempt 9 passes the clock report: 34.9 ps over all four groups at SS and
31.9 ps at FF in function mode, every group under 35 ps. The margin is
0.1 ps at SS, so the next layout may fail it again; the rounds are
deterministic and the stage reruns them on every layout. The layout with
attempt 9 is freeze-5 (``runs/freeze-5.rst``).
