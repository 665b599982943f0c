Release 3.2: the slices' timing views corrected, both 800 MHz tops laid out again
================================================================================

Release 3.1 was recorded with one own check missing its bar: the top's
boundary timing report read setup 3.18 ps better through the slices'
views than in flat timing, into ``u_slice1`` at ``rq_credit``, and 1.19 ps
better into the top at ``u_slice3``. This release traces the first to the
timing views and corrects them, lays both 800 MHz tops out again on the
corrected views, renames the cells in revision 1.1's frozen list, and is
released by one clean run from a fresh clone. The RTL, the testbench, the
lock, every limit, uncertainty, derate, port budget, hold guard, Vt budget
and floorplan are unchanged.

The cause
---------

The slice alone, read in the session that writes its slow view, gives
each input's setup and hold constraint from its own timing; set beside
the view's tables at the same slews, every other check of the 932 read at
most 0.31 ps worse in the view and none more than 0.05 ps better (SS, from
an ideal transition). The one that read better was the setup check of
``rq_credit`` for a rising input: 7.57 ps in the view against 12.60 ps in
the slice's own timing, and 5.0 ps apart at each of the three input slews
compared (0, 12.7 and 174 ps). Its worst path runs::

    rq_credit -> input5685 (BUFx3) -> _29262_/A -> CON -> SN (FAx1) -> _29263_ (NOR2) -> hold6970 -> u_reqq.credits[0]/D

through the full adder's carry output into its sum output. The view's
value equals the next path, from ``A`` straight to ``SN`` (to
``credits[1]``, 10.51 ps against the view's 10.52 ps in the session with
the ports' driving cells), so the model writer leaves out the arc from
``CON`` to ``SN``. At the top the view's rising check read 420.09 ps of
slack against 414.98 ps flat; the report's 3.18 ps is measured from the
view's worst edge, the falling one (418.16 ps), which the view models
correctly.

The view was written with the inputs' driving cells in place. Removed in
a scratch copy of the constraints, the view's tables of ``rq_credit``
came out the same, so the driving cells were not the cause; they are now left out of the view
sessions all the same, since the comparison below starts from an ideal
transition, as the model does (with them, 416 of the 932 checks,
nearly all of them hold, read 0.05 to 0.4 ps better in the view, which
is the driven transition's doing and not the model's).

The second difference, 1.19 ps into the top on the path from
``u_slice3/wb_credit[0]`` to ``u_ingress.desc_ready``, arose at the first
gate after the slice's pin, whose net carried 25.4 fF. It was not traced
further; on the tops laid out again it is gone (largest difference
0.45 ps).

The correction
--------------

The session that writes each view now also times every data input's worst
setup and hold path to a register of the same clock, from an ideal
transition and with the clock uncertainty at 0, and
``flow/common/view_checks.py`` moves each check table of the view that
reads better than that timing by the difference (``5208879``). It fails on
a line it can't read, a missing pin or check, a slew outside a table, and
a difference over 25 ps; the new self-test ``selftest-view-checks`` gives
it one input's slack 100 ps off, which must fail. What it moved:

.. list-table::
   :header-rows: 1

   * - view
     - checks compared
     - moved
     - largest pessimism left
   * - slice, revision 1.0, SS / TT / FF
     - 932
     - ``rq_credit`` rise setup, by 5.03 / 1.23 / 0.11 ps
     - 0.31 / 0.33 / 0.28 ps
   * - slice, revision 1.1, SS / TT / FF
     - 936
     - ``rq_credit`` rise setup, by 5.02 / 1.23 / 0.13 ps
     - 0.31 / 0.29 / 0.28 ps
   * - slice, grade
     - 936
     - none
     - 0.47 ps (SS)
   * - top, both revisions
     - 876
     - none
     - 0.64 ps (SS)

The grade's slice views moved no check (why its logic on ``rq_credit``
escapes the fault was not looked into), so its views, and its top, came
out equal to release 3.1's.

A whole ``make signoff`` also no longer stops at an own check's miss: each
part's own checks run with ``make -k``, a part with a miss is listed, the
later configurations are still signed off, and the run fails at its end
(``af57eab``).

Before and after
----------------

Release 3.1's record run (``2026-12-23-release-3.1``) against this
release run. The slice is equal to release 3.1's. Power and IR drop rest
on the SRAMs' stated power and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - top 3.1
     - top 3.2
   * - worst setup slack, SS
     - +144.4 ps
     - +163.2 ps
   * - worst hold slack, FF
     - +4.1 ps
     - +4.1 ps
   * - placed cells
     - 14,622
     - 14,497
   * - hold buffers
     - 463
     - 514
   * - global route overflow
     - 3
     - 4 (detailed routing clean)
   * - static IR drop (estimate)
     - 1.12%
     - 1.12%
   * - clock insertion and skew, level's own, SS
     - 407.6 / 65.4 ps
     - 409.6 / 65.9 ps
   * - power at the workload, TT (estimate)
     - 190.62 mW
     - 190.64 mW
   * - SLVT share
     - 7.8% (release 3.0)
     - 5.3%

The whole of revision 1.0 places 96,457 cells (4 x 20,490 + 14,497), 2,246
of them hold buffers (was 96,582 and 2,195). Flat timing across the
hierarchy: setup +54.1 ps at SS (unchanged), hold +0.8 ps at FF (was
+4.1), with no unannotated net. The worst flat hold end is the top's input
``scan_in[17]`` into the scan input of a walker flop, whose input delay
counts from the mean clock arrival, which the flat session takes over
every register of the hierarchy; the top's own timing and sign-off read
+4.1 ps. Flat clock at SS: insertion 462.0 ps and skew 70.7 ps (was 470.5
and 76.6). The boundary report reads setup at most 0.45 ps and hold at
most 0.01 ps better through the views than flat.

Revision 1.1 and the grade
--------------------------

The ECO stage made revision 1.1 again on the new base top. The slice's
base is unchanged, so the slice ECO is release 3.1's: 49 cells added and 1
moved, setup +11.0 ps at SS, hold +5.1 ps at FF, 20,533 cells. At the top
the ECO removes 9 cells and adds 23 (was 24; budget 50), moves none, and
gives setup +163.2 ps and hold +4.2 ps, 14,511 cells. The 9 removed cells
have new names in the base top, which ``signoff/sgc_top_eco.toml`` now
lists (``2cab15a``). Flat across revision 1.1's hierarchy: setup +6.4 ps
at SS (unchanged) and hold +0.8 ps at FF (was +4.1), at the same scan
input port as revision 1.0; clock at SS 462.1 ps insertion and 70.7 ps
skew (was 470.7 and 76.8). The whole of revision 1.1 places 96,643 cells
(4 x 20,533 + 14,511), 2,263 of them hold buffers. The boundary report
reads setup at most 0.44 ps better through the views, and hold none.

The record of ``sgc_top_eco`` was renewed by one whole run with
``--record`` on the layouts of ``2cab15a`` (SIGNOFF PASS, 30 passed;
committed as ``9087385``), after a first release run from a fresh clone of
``2cab15a`` had failed only that check, on the ECO's count (23 against
24), and stopped there. (A run with ``--release`` and ``--record``
together is refused by the sign-off command.) ``sgc_top``'s record still holds release 3.1's
figures, which this release's figures lie within 2% of (setup: 2% of
the period).

The grade's slice views move no check, so its top was laid out from the
same inputs as in release 3.1 and came out equal: slice setup +33.4 ps,
hold +5.0 ps, 20,672 cells, IR drop 0.84%; top setup +44.9 ps, hold
+4.1 ps, 15,763 cells, IR drop 1.38%; flat setup +41.0 ps at SS, hold
+4.1 ps at FF, clock at SS 461.9 ps insertion and 69.0 ps skew; 98,451
cells. Its footprint equals the released layout, its Vt budgets pass, and
its boundary report reads setup at most 0.05 ps and hold at most 0.15 ps
better through the views.

Verdicts
--------

The release run was ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release``
from a fresh clone of ``9087385`` with an empty ``build/``, then ``make
handoff`` in the same build::

    SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sgc_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sgc_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every sign-off run passed, and every own check of each part

Every own script and self-test of each part passed, among them the
boundary reports of all three tops and the new ``selftest-view-checks``::

    view_checks: fails as expected: view checks: error: ctl_gen[0] rise setup: the view reads 8.21 and the block -91.89, more than 25 apart

Mutants: top 28 of 30 and 18 of 20 on every top; slice 27 of 30 and 17 of
20 (revision 1.0), 27 and 18 (revision 1.1), 26 and 18 (grade), as in
release 3.1. ``make handoff`` passed: each hand-off SDC of the three
revisions and both levels read without messages.

Not run
-------

* ``make model`` (the protocol models) was not run. The pipeline model's
  ``desc_ready`` does not include the stop at ``REQ_DEPTH`` that release
  3.1 added; the stop only lowers ``desc_ready`` further, but the model is
  not exact there.
* ``sgc_top``'s record was not renewed (see above).

CI
--

CI on a clean clone of ``2cab15a`` with an empty ``HOME`` passed in
25 min 9 s (18 passed, 0 failed), at low priority beside the first release
attempt, and on a clean clone of ``ee78fc9`` (this record's first commit)
in 20 min 38 s (18 passed, 0 failed).

Layouts
-------

.. image:: img/rel32_top_final.png
   :width: 600
   :alt: routed top of release 3.2

The picture is the top's final layout picture from the release build,
scaled to 900 pixels by ``flow/reports/scale_picture.py``. The grade's
top is equal to release 3.1's picture (``img/rel31_g1ghz_top_final.png``).
