Status of the whole sign-off target
===================================

``make signoff`` ran the sign-off command through a pipe into ``tee`` under
``/bin/sh`` and set its failure flag from the pipe's status, which is the status
of ``tee``. A sign-off run that ended in SIGNOFF FAIL (exit 1) or SIGNOFF ERROR
(exit 2) therefore left the target passing whenever the own checks passed.

The recipe now writes the command's exit status into
``build/potomac/signoff.status`` inside the pipe and reads the last verdict line
of the log. The target passes only on exit 0 with SIGNOFF PASS or SIGNOFF OPEN.
A missing status file or verdict line fails it, and the own checks still run
first, so one run reports both. The own checks are listed in ``OWN_CHECKS``,
which a quick test can narrow.

The bad input was an option that the sign-off command refuses, on the build of
commit e433b60 in this tree (``make signoff SIGNOFF_FLAGS=--no-such-flag
OWN_CHECKS=vt-share``, commit a23d9be)::

    vt_share_check: PASS, SLVT share 0.00% of 65884 cells, limit 28%
    signoff: the sign-off run failed or could not be read (exit 2, verdict '')
    make: *** [Makefile:159: signoff] Error 1

.. list-table::
   :header-rows: 1

   * - Recipe
     - Sign-off run
     - Own checks
     - ``make signoff``
   * - Before (commit 2002666)
     - exit 2, no verdict
     - pass
     - exit 0, from the status of ``tee``, read from the recipe and not run
   * - After (commit a23d9be)
     - exit 2, no verdict
     - pass
     - exit 2 (make's failure), as run above

The old recipe was not run on the bad input, because it would have run every own
check (about ten minutes) to show what the recipe's text already states.

The README's size row gave the sign-off bar as "1.5 x the planned 100,000".
The 100,000 is the limits file's ``cells`` setting, twice the plan's estimate,
not the plan. The row now gives the plan (about 50,000 cells, restated at the
first synthesis as 57,500 at B = 1), the bar (150,000, which is 1.5 times the
setting) and the measured count, each for what it is.
