CI's mutants on one core, and a bar for the boundary hold report
===============================================================

Two changes after release run ``2026-12-21-release``, neither of which
touches the RTL, the constraints or a layout stage.

CI stopped by the sign-off command's mutants check
--------------------------------------------------

CI on commit ``74bef74`` failed after 74 s. The top's mutants check did
not finish its first step, the runs of the bench with no mutant on::

   ERROR mutants      0 of 1 items passed, 67 s
           error run: the bench did not start: prlimit: failed to execute
           .../top_bench/mutants/bench0/test=apb_reset.sh: Text file busy

The same sources had passed that check in the earlier CI runs on record
and in the whole sign-offs. The script named is one that the sign-off command writes for each
bench run (it sets the run's processor-time limit) and then runs. Reading
the command's mutants step shows that it writes these scripts while other
threads of the same check start processes; a process started while a script
is open for writing inherits it, and exec of the script fails with "Text
file busy" if such a process has not yet dropped it. On one core the check
runs one process at a time, and a script runs only after the process that
may hold it has ended, so the failure can't happen there. The command is
not changed; the project chooses its core count.

Both levels' mutants check was run at ``-j 1`` on the sources of
``74bef74`` (both at once, on this machine):

.. list-table::
   :header-rows: 1

   * - level
     - time at -j 8 (CI of ``31e3725``)
     - time at -j 1
     - mutants and verdicts at -j 1
   * - ``sgc_slice``
     - 133 s
     - 533 s
     - ``mutants.csv`` identical to the -j 8 run: 44 caught, 6 survived,
       1 equivalent
   * - ``sgc_top``
     - 272 s
     - 1,458 s
     - the same 52 mutants and verdicts (46 caught, 4 survived, 1 set
       aside, 1 equivalent); one mutant was caught by run ``workload``
       instead of ``trees``

``make ci`` (``mk/ci.mk``) now runs the bench and coverage of each level at
eight cores and the mutants check of each level on one core, as its own
sign-off run, beside the other steps. On a clean clone of commit
``190e636``, with an empty HOME, ``.ci/run`` gave::

   PASS  mutants      2 of 2 items passed, 549 s      (sgc_slice, -j 1)
   PASS  mutants      2 of 2 items passed, 1505 s     (sgc_top, -j 1)
   ci: 11 passed, 0 failed
   EXIT 0 after 1513 s

CI now takes about 25 minutes instead of 12; the top's mutants bound it.
A whole ``make signoff`` still runs every check at ``SIGNOFF_JOBS`` cores;
there the same stop would be a failed run, to be run again, never a pass.
The README says so.

The same commit makes make stop at once, with the reason, where
``FLOW_HOME`` names no ASAP7 platform (before, synthesis stopped later
with a missing file).

A bar for the boundary hold report
----------------------------------

The boundary hold report (``make top-boundary-hold``) compared hold
across the slices' edges read through the slices' views and flat, but
failed only where a figure was missing. It now has a bar
(``checks/boundary_hold.py``): it fails where flat timing misses hold, or
where the views read hold better than flat timing by more than the top's
post-route hold guard (``drt_hold_guard``, 10 ps, read from the top's
route settings), since that guard is what covers the views' optimism
inside the block. The same report now runs on revision 1.1
(``make eco-boundary-hold``, in ``make signoff``).

Run with the scripts of commit ``3308bf0`` on the databases of the second
release run (commit ``d554b5c``), in that run's build:

.. code-block:: text

   revision 1.0                       revision 1.1
   block      into   views  flat      views  flat
   u_slice0   slice   33.9  25.2       33.9  25.2
   u_slice0   top     87.3  86.7       87.3  86.7
   u_slice1   slice   22.5  13.3       22.5  14.1
   u_slice1   top     77.4  76.8       77.3  76.7
   u_slice2   slice   34.4  26.6       34.4  26.5
   u_slice2   top     49.6  49.0       49.6  49.0
   u_slice3   slice   27.4  18.0       27.4  18.0
   u_slice3   top     27.9  27.1       27.9  27.1

   boundary hold at FF: pass, 8 directions; flat timing meets hold and the
   views read it at most 9.4 ps better, against a guard of 10 ps   (both revisions)

The margin against the bar is 0.6 ps. It is the same finding as before
(views 7.8 to 9.4 ps optimistic into a slice), now judged.

Two self-tests were added to ``make checks-selftest`` and ran in the same
build (14 s together). Each fails with the message that names its fault:

.. code-block:: text

   boundary_views: the views read hold 19.0 ps better than flat timing into the top at u_slice0,
                   more than the guard of 10 ps       (slice FF view, clock-to-output +20 ps)
   boundary_flat:  flat timing at FF: hold misses by 4.8 ps into the slice at u_slice1
                                                        (hold uncertainty 30 ps)

The self-tests read the flow's parasitics, not sign-off's, so their
figures differ slightly from the report's.

The whole sign-off again, at the new scripts
--------------------------------------------

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran once more on
a fresh clone of commit ``8569a3b`` (which holds both changes above) with
an empty ``build/``, and ended with exit code 0 after 5,109 s::

   07:20:21 SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   07:45:19 SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   07:46:57 boundary hold at FF: pass, 8 directions; flat timing meets hold and the views read it at most 9.4 ps better, against a guard of 10 ps
   07:48:05 boundary_views: fails as expected: boundary hold: the views read hold 19.0 ps better than flat timing into the top at u_slice0, more than the guard of 10 ps
   07:48:13 boundary_flat: fails as expected: boundary hold: flat timing at FF: hold misses by 4.8 ps into the slice at u_slice1
   08:05:00 SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   08:29:46 SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   08:31:15 boundary hold at FF: pass, 8 directions; flat timing meets hold and the views read it at most 9.4 ps better, against a guard of 10 ps
   EXIT 0 after 5109 s

Every ``figures:`` line of the four sign-off runs, and every line of the
own scripts' output, equals that of the release run at ``d554b5c``; only
the boundary hold tables (now printed by the new script, and for revision
1.1 too) and the two new self-tests are new. Each configuration's
``record`` check found all its figures already in ``runs/signoff.csv``.
The other self-tests failed with the same messages as before. The DRC
check took longer than in the earlier runs (597 s slice, 1,334 s top,
676 s and 1,429 s for revision 1.1), which makes the run 11 minutes
longer. ``make handoff`` then ran in the same build in 27 s.
