Runs
====

One row for each run that decided something. Slack is in ps at SS with 5%
OCV and the specification's uncertainty; hold is the worst hold slack at
the corner the run timed. Placement runs use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - ``2026-12-20-slice-first-place``
     - slice
     - placement
     - 0
     - 0
     - -11 (SS)
     - 0
     - not run
     - 3,245 (synthesis)
   * - ``2026-12-20-top-first-place``
     - top
     - placement
     - 0 (+161 worst)
     - 0
     - -1 (SS)
     - 0
     - not run
     - 2,401
   * - ``2026-12-20-slice-route-signoff``
     - slice
     - GDS, whole sign-off (PASS)
     - +223
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 4,604
   * - ``2026-12-20-top-route-signoff``
     - top
     - GDS, whole sign-off
     - +129
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 2,746
   * - ``2026-12-20-bench-mutants``
     - both
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - ``2026-12-21-bench-directed``
     - both
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - ``2026-12-21-closure-release``
     - slice, top
     - GDS, whole sign-off of both levels (PASS, release)
     - +223 slice, +61 top
     - 0
     - +5.6 slice, +10.4 top (FF)
     - 0
     - 0
     - 4,638 slice, 2,714 top
   * - ``2026-12-21-eco-rev11``
     - slice, top
     - ECO to GDS, whole sign-off of both levels (PASS, release)
     - +169 slice, +62 top
     - 0
     - +5.5 slice, +10.5 top (FF)
     - 0
     - 0
     - 4,643 slice, 2,717 top
   * - ``2026-12-21-eco-bench``
     - both, revision 1.1
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - ``2026-12-21-release``
     - slice, top, both revisions
     - one clean ``make signoff``: GDS and whole sign-off of all four
       configurations (PASS, release), own scripts and their self-tests
     - +223 slice, +61 top; +169 slice, +62 top (revision 1.1)
     - 0
     - +5.6 slice, +10.4 top; +5.5 slice, +10.5 top (FF)
     - 0
     - 0
     - 4,638 slice, 2,714 top; 4,643 slice, 2,717 top
   * - ``2026-12-21-ci-mutants-boundary``
     - both, both revisions
     - CI with the mutants on one core; boundary hold report with a bar,
       on the release databases
     -
     -
     - boundary into a slice, flat: +13.3 (1.0), +14.1 (1.1) (FF)
     -
     -
     -
   * - ``2026-12-21-release-1.0.1``
     - slice, top, both revisions
     - a recording run, then one clean ``make signoff`` (PASS, release) and
       ``make handoff``: views with the level's derates, 4 ps top hold
       guard, stand-alone hand-off SDC
     - +223 slice, +141 top; +169 slice, +141 top (revision 1.1)
     - 0
     - +5.6 slice, +1.5 top; +5.5 slice, +5.2 top (FF)
     - 0
     - 0
     - 4,638 slice, 2,676 top; 4,643 slice, 2,678 top
   * - ``2026-12-21-grade-1ghz``
     - slice, top, 1 GHz grade
     - the present flow at 1.0 ns: placement and global route met, so
       routed unchanged; GDS and whole sign-off of both levels (open in the
       bench's rows)
     - +127 slice, +15 top (at 1.0 ns)
     - 0
     - +4.3 slice, +4.3 top (FF)
     - 0
     - 0
     - 4,606 slice, 2,677 top
   * - ``2026-12-21-release-2.0``
     - slice, top, three revisions
     - recording runs of the grade, then one clean ``make signoff`` (PASS
       with ``--release`` for the four of release 1.0.1, OPEN in the
       bench's rows for the grade) and ``make handoff``
     - as recorded; grade +127 slice, +15 top
     - 0
     - as recorded; grade +4.3 slice, +4.3 top (FF)
     - 0
     - 0
     - as recorded; grade 4,606 slice, 2,677 top
   * - ``2026-12-22-release-2.0.1``
     - slice, top, three revisions
     - the revision 1.1 bench timed from its clocks, the top's chain check
       without a depth limit, then one clean ``make signoff`` (PASS with
       ``--release`` for all six) and ``make handoff``
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - as recorded
   * - ``2026-12-22-release-2.1``
     - slice, top, three revisions
     - hold and repair buffers by class, the flow changed at their causes,
       every configuration laid out again and recorded, then one clean
       ``make signoff`` (PASS with ``--release`` for all six) and ``make
       handoff``
     - +120 slice, +141 top; revision 1.1 +28 slice; grade +46 slice, +17
       top
     - 0
     - +5.1 slice, +4.1 top (FF); grade +4.7 slice, +4.1 top
     - 0
     - 0
     - 4,272 slice, 2,560 top
   * - ``2026-12-22-release-3.0``
     - slice, top, three revisions
     - both outlines sized again from release 2.1's routed layouts, every
       configuration laid out again and recorded (PASS with ``--record``
       for all six); one ``make signoff`` with ``--release`` from a fresh
       clone (PASS for all six) and ``make handoff``
     - +55 slice, +157 top; revision 1.1 +11 slice; grade +33 slice, +24
       top
     - 0
     - +5.1 slice, +4.2 top (FF); grade +5.0 slice, +4.1 top
     - 2 (top, first pass)
     - 0
     - 4,275 slice, 2,588 top
   * - ``2026-12-23-release-3.1``
     - slice, top, three revisions
     - three RTL faults mended, every configuration laid out again by a new
       run and recorded (PASS with ``--record`` for five; ``sgc_top_eco``
       failed only its frozen list, corrected and passing alone)
     - +55 slice, +144 top; revision 1.1 +11 slice, +145 top; grade +33
       slice, +45 top (first layout of the grade top -34, mended)
     - 0
     - +5.1 slice, +4.1 top (FF); grade +5.0 slice, +4.1 top
     - 3 (top, first pass)
     - 0
     - 4,275 slice, 2,550 top
   * - ``2026-12-23-release-3.2``
     - slice, top, three revisions
     - slices' timing views corrected against the slice's own timing, both
       800 MHz tops laid out again, released from a fresh clone
       (SIGNOFF PASS for all six with ``--release``)
     - +55 slice, +163 top; revision 1.1 +11 slice, +163 top; grade +33
       slice, +45 top
     - 0
     - +5.1 slice, +4.1 top (FF); grade +5.0 slice, +4.1 top
     - 4 (top, first pass)
     - 0
     - 4,275 slice, 2,576 top
