signoff-9: the constraint audit tried again on freeze-7
=======================================================

The four checks that read the sign-off command's constraint audit
(``clocks``, ``sdc``, ``constrained`` and ``exceptions``) were run again
alone on freeze-7's layout, with the command still at version 1.6d and
``patience = 24``, to see whether the audit now fits in a working session.
Runs of this session (2026-12-23, from commit beda02a):

- ``signoff run signoff/madeleine_arb.toml -j 6 --only
  clocks,sdc,constrained,exceptions`` (folder ``audit-8``), 00:06 to 01:00
  UTC. With six workers only the audits of ``func`` and ``bist`` ran; they
  began at 00:39 and reached the port census at about 00:48. The run was
  stopped so that all four modes could be measured.
- The same with ``-j 12`` (folder ``audit-9``), 01:00 to 02:09 UTC. The
  export, extraction and timing of the four modes took 33 minutes; the
  audits of ``func``, ``bist`` and ``shift`` began at 01:33, each in one
  thread, and ``capture``'s waited for their workers. A CI run on a clean
  clone shared the machine until 01:25, before any census began. The run
  was stopped at 02:09 to land the session's work.

Progress of the first census, read from each mode's ``audit.tsv`` as the
count of ``before-port`` lines, one for each port searched:

.. list-table::
   :header-rows: 1

   * - UTC
     - func
     - bist
     - shift
   * - 00:50:03 (audit-8)
     - 45
     - 45
     - not started
   * - 01:00:14 (audit-8)
     - 426
     - 426
     - not started
   * - 01:45:11 (audit-9)
     - 45
     - 45
     - 0
   * - 02:00:18 (audit-9)
     - 722
     - 722
     - 320
   * - 02:07:52 (audit-9)
     - 1,103
     - 1,103
     - 419
   * - 02:08:55 (audit-9)
     - 1,146
     - 1,103
     - 452

That is 1.3 to 1.6 s a port in ``func`` and ``bist`` (3.1 and 3.3 s in
signoff-6 on a busier machine) and 3.9 to 4.6 s in ``shift`` (5.9 s). Each
census searches the 5,168 pins twice, before and after the exceptions, so
after the 33 minutes of timing ``func`` and ``bist`` need about 4 hours,
``shift`` 11 to 13 hours, and ``capture`` starts only when another mode
frees its workers. A whole run on this layout therefore still needs about
12 to 14 hours, and no session here lasts longer than eight.

The four checks stay in ``signoff/pending`` with ``tool:`` reasons, now
with these rates. The stand-ins pass on freeze-7: the command's early run on
its final DEF (folder ``f8-early``, ``runs/freeze-7.rst``) passes ``sdc``,
``constrained`` and ``exceptions``, and ``make clock-report`` passes.
