signoff-11: the bist_mode bound in capture, the new bench parts, and the audit again
====================================================================================

signoff-11 is the set of partial runs of the sign-off command (version 1.6d)
made on 2026-12-23 on freeze-8, rebuilt from an empty folder with ``make
gds`` at commit 8e43080. The rebuilt layout is freeze-8's: the ECO stage
ended at +1.6 ps setup and +11.5 ps hold, as before.

Constraint fix
--------------

CI failed at commit 8e43080 in the early run on the placed design:

.. code-block:: text

   FAIL  constrained  32 of 33 items passed, 2443 s
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut
           (give an asynchronous one a set_max_delay): bist_mode

In capture, ``bist_mode`` meets only its synchronizer's first stage, whose
hold check is cut, and it had no ``set_max_delay`` there as it has in func
and bist. ``constraints/ports_test.sdc`` now bounds it in capture to the
capture period less its 4 ns budget (commit bbe4677). The early run on the
placed design then passes ``sdc``, ``constrained`` and ``exceptions``, and
CI passed on a clean clone at bbe4677 (1,616 s) and at 086568f (1,662 s),
both beside other runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``--only lock,design,bench,coverage,mutants`` (CI, clean clone)
     - 086568f
     - design 14 of 14, bench 16 of 16, coverage lines 99.1% and branches
       98.6%, mutants 28 of 30 and 17 of 20; survivors 3, 26, 104, 105 and
       108 (``tb/README.rst``)
   * - ``--only gatesim,goals`` on freeze-8
     - 086568f
     - gatesim 24 of 24 with the new bench parts; goals has no figure
       without the bench in the same run
   * - ``--only ir`` on freeze-8
     - bbe4677
     - VDD 14.5 mV (1.88%), VSS 16.4 mV (2.13%), as in signoff-10
   * - ``--early`` on the placed DEF
     - bbe4677
     - sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3
   * - ``--early`` on freeze-8's final DEF
     - 086568f
     - sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3, taps 2 of 2
       (1,816 s on 4 workers)
   * - ``--only clocks,sdc,constrained,exceptions`` on freeze-8
     - 086568f
     - stopped at 22:36 UTC, 32 minutes into the port census (below)

The bench changes (commits a4b3556 and ad6d4e3) add cases to
``latency_preempt``, so signoff-10's bench, coverage, mutants and gatesim
figures were taken again; the RTL and the layout did not change.

The constraint audit
--------------------

The four checks were run alone on freeze-8 with four workers, from 21:21
UTC. The export, extraction and timing of the modes took about 43 minutes;
the audits of ``func`` and ``bist`` then began, and ``shift`` and
``capture`` waited for their workers. Progress of the first census, read
from each mode's ``audit.tsv`` as the count of ``before-port`` lines:

.. list-table::
   :header-rows: 1

   * - UTC
     - func
     - bist
   * - 22:17:06
     - 298
     - 298
   * - 22:27:08
     - 679
     - 679
   * - 22:36:08
     - 1,018
     - 1,018

That is 1.6 s a port, as in signoff-9 on freeze-7 (1.3 to 1.6 s). Each
census searches the 5,168 pins twice, so ``func`` and ``bist`` need about
4.5 hours after the timing, and ``shift``, at the 3.9 to 4.6 s a port of
signoff-9, 11 to 13 hours. The run was stopped to free the machine for the
sign-off of freeze-9. The four checks stay listed with ``tool:`` reasons;
the early run on the final DEF and ``make clock-report`` stand in.
