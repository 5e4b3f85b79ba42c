signoff-6: the constraint audit tried again on freeze-5
========================================================

The four checks that read the sign-off command's constraint audit
(``clocks``, ``sdc``, ``constrained`` and ``exceptions``) have never had a
whole-run verdict, because the audit needs longer than a working session
(``runs/signoff-4.rst``, ``runs/signoff-5.rst``). The command is still
version 1.6d, unchanged since signoff-5. signoff-6 ran the four checks alone
on freeze-5's layout, on an otherwise quiet machine, to measure the audit
on this layout rather than estimate it:

    signoff run signoff/madeleine_arb.toml -j 8 --only clocks,sdc,constrained,exceptions

from commit d4cab63 on 2026-12-22, started at 03:34 UTC, with
``patience = 3`` as committed then.

What happened
-------------

- 03:34 to 04:33: the export, the extraction and the timing of the four
  modes at SS, TT and FF.
- 04:33:43: the audits of ``func``, ``shift`` and ``bist`` began, one
  session and one thread a mode, at the SS corner. ``capture`` did not
  begin: its sessions waited while the sessions of the other three modes
  held the run's eight workers.
- About 04:54: the three audits reached the port census, which searches the
  paths from or to each of the 5,164 ports on its own, once before the path
  exceptions and once after them.
- 07:33:43: the three sessions ended when they reached the command's
  time-out of 180 minutes (60 minutes times ``patience = 3``). Their last
  writes are at 07:31 and 07:32, and ``capture``'s audit began right after.
  The command had not yet printed a verdict for the four checks, which wait
  for every mode.
- 08:13: the run was stopped, with ``capture``'s audit 40 minutes in, to
  land the work within the session.

Progress of the first census, read from each mode's ``audit.tsv`` as the
position of the last port searched in the DEF's port order (5,168 pins with
the two supplies):

.. list-table::
   :header-rows: 1

   * - UTC
     - func
     - bist
     - shift
   * - 05:07
     - 376
     - 376
     - 24
   * - 05:27
     - 818
     - 818
     - 334
   * - 05:56
     - 1,313
     - 1,313
     - 495
   * - 06:21
     - 1,794
     - 1,753
     - 817
   * - 07:02
     - 2,315
     - 2,273
     - 1,220
   * - 07:32 (time-out)
     - 3,042
     - 2,875
     - 1,593

From 04:54 to 07:32 that is 3.1 s a port in ``func``, 3.3 s in ``bist`` and
5.9 s in ``shift``. Other work shared the machine for part of the time
(a layout build, bench builds and a ``gatesim`` run), and ``func`` sped up
to about 2 s a port in its last quiet twenty minutes. At these rates the two
passes of the census need about 9 hours in ``func`` and ``bist`` and about
17 hours in ``shift``, after an hour of timing, and ``capture`` starts only
when a mode ends at eight workers. A whole run on this layout therefore
needs about a day, and no session here lasts longer than eight hours.

Findings and changes
--------------------

- With ``patience = 3`` every audit session of this design stops at 180
  minutes, so even a run given unlimited time would have failed the four
  checks. ``signoff/madeleine_arb.toml`` now sets ``patience = 24``, above
  the 17 hours that the ``shift`` audit needs, with the rates above as its
  reason. Nothing else in the configuration changed.
- The four checks stay in ``signoff/pending`` with reasons that start with
  ``tool:``, now with the measured rates. The stand-ins are unchanged: the
  command's early run on freeze-5's final DEF passes ``sdc``,
  ``constrained`` and ``exceptions`` with ideal clocks and no parasitics,
  and ``make clock-report`` passes.

Bench trial in the same session
-------------------------------

A test aimed at the surviving mutants 26 and 107 was tried on the bench
(commit 2f0fbd7) and taken out again (``tb/README.rst``, section Mutants).
Runs of the command on it, with their own output folders:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``--only design,bench,coverage,mutants``, test at the start of the
       preemption sections
     - design, bench, coverage pass; mutants pass with 26 and 107 caught,
       but 1 and 5 survived
   * - the same, test at the end of ``latency_preempt`` (2f0fbd7)
     - all pass; mutants 29 of 30 and 18 of 20
   * - ``--only gatesim`` on freeze-5's netlists
     - FAIL, 23 of 24 items: ``final/test=latency_preempt`` from the second
       random start gave a gap of 4 cycles against the test's 2

The RTL also gave 4 cycles with another bench seed, so the test's bound was
wrong rather than the netlist, and the commit was reverted. The bench that
CI runs is the one that signoff-5 judged.
