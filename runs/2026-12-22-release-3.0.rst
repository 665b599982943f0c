Release 3.0: both outlines sized again for the recovered design
================================================================

Release 2.1 cut revision 1.0 to 96,278 placed cells but kept the outlines
of release 1.0, which were sized for 119,456. This release derives both
outlines again from release 2.1's routed layouts (implementation plan,
section Floorplan), lays all six configurations out on them and records
their figures. The RTL, the testbench, ``eco/tb.patch``, the lock, every
limit, uncertainty, derate, port budget, hold guard and Vt budget are
unchanged. The structure of both floorplans, the pin sides and order, the
clock pin's corner and the power grid's layers and pitch rules are kept.

Result: the slice's die is 120.636 x 180.90 um (was 122.148 x 183.33) at
54.0% utilization (specification: 54%), and the top's die
564.84 x 219.78 um (was 570.024 x 228.69), 4.8% less area for each of the
chip's two instances.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - cause
     - gain
   * - slice core 118.476 x 177.66 um; top band 34.56 um (was 41.04) at
       a density of 14%
     - the derivation (implementation plan, section Floorplan)
     - 2.5% less slice die and 4.8% less top die
   * - the slice's M8 pairs start 1.6 um above the core's south edge
       (was 4.0 um)
     - review finding F1: the ninth pair no longer fitted the shorter die
     - all nine pairs (18 straps); slice IR drop 0.68%
   * - the metadata pair keeps its pin edges 0.5 um from the M5 straps
     - the first layout on the new outline left the odd macro's pin edge
       0.112 um from a strap; the strap's via stack onto the macro's M4
       rail came 36 nm from eight pins' access wires, which sign-off's
       DRC found at both tops (16 markers of rule M4.S.2 each, at the same
       place in slices 2 and 3; the slices' own runs had not drawn those
       windows)
     - the pair steps 12 sites west; its pin edges clear the straps by
       1.650 and 0.536 um, and the DRC of every configuration passes
       (record run below)
   * - each node macro's clock hangs on the leaf of the earliest register
       that captures its read data, and the macros form no leaf group of
       their own in the clock balancing
     - the 1 GHz top missed setup at SS by 13.7 ps on the read path from
       the node memory to the walker, with the macro clocked 71 ps after
       the capture register; the route's rebalancing had delayed each
       macro, as a group of its own, to its tap's latest registers
     - the macros keep the lead they are aimed with; base top unchanged
       in kind (+156.0 ps setup at SS in the last development build)
   * - the 1 GHz top's macros lead by 40 ps (base 10 ps) from up to seven
       levels above the leaf
     - the read path spends about 240 ps of access time and 700 ps of
       logic and wire across the band, and still missed by 20 ps
     - the top's worst setup at SS went from -20.4 to +26.8 ps
   * - the 1 GHz top's repair at the tree's and the route's stages
       rebuffers with LVT masters (``repair_barred``)
     - its SLVT share reached 16.4% to 18.3% against a budget of 15%:
       1,439 of its SLVT cells were the repair's rebuffering buffers and
       inverters
     - 6.5% SLVT (1,037 of 15,918 cells) at +24.5 ps setup
   * - the project's outline check is back to 1 point below and 8 above
       the target, and reports the utilization of every configuration and
       the top's band density
     - release 2.1 had widened it to 2 points below for the old outline
     - the slice passes at 54.0% within the original band

Derivation against the layout
-----------------------------

The implementation plan's expected figures (section Floorplan) beside
those of the record run:

.. list-table::
   :header-rows: 1

   * - figure
     - expected
     - measured
   * - slice utilization
     - 54.0%
     - 54.0%
   * - slice IR drop
     - about 0.7%
     - 0.68%
   * - slice ports on the south edge
     - 457 on 77.0 um of M5, 3.5 tracks a pin
     - 457 from 21.852 to 98.748 um (76.9 um)
   * - top utilization (slices and macros included)
     - about 79%
     - 79.1%
   * - band density (rows below the slices, cells and taps)
     - 13.8%
     - 13.4% of 17,735 um2 (``make check-outline``)
   * - top IR drop
     - up to about 1.2%
     - 1.12%
   * - west edge pins besides ``clk``
     - 238, 2.57 tracks a pin
     - 238 (outline check: 237 by its patterns, and ``rst_n``)
   * - slice channels
     - at most 12 um
     - 6.804 um
   * - top aspect
     - about 2.5:1
     - 2.570:1
   * - global route overflow at the first pass
     - none that detailed routing keeps
     - slice 5 tracks on 5 gcell edges, top 2 on 2 (release 2.1: 5 and
       24); 0 routing violations after detailed routing at both levels

Before and after
----------------

Revision 1.0, release 2.1 (run ``2026-12-22-release-2.1``) against
release 3.0 (the record run below). Clock insertion and skew are
sign-off's, of the level's own tree; power is at the bench's workload at
TT and, with IR drop, rests on the SRAMs' stated power, so both are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 2.1
     - slice 3.0
     - top 2.1
     - top 3.0
   * - die
     - 122.148 x 183.33 um
     - 120.636 x 180.90 um
     - 570.024 x 228.69 um
     - 564.84 x 219.78 um
   * - core
     - 119.988 x 180.09 um
     - 118.476 x 177.66 um
     - 565.704 x 224.37 um
     - 560.52 x 215.46 um
   * - utilization (top: slices and macros included)
     - 52.6%
     - 54.0%
     - 77.1%
     - 79.1%
   * - global route overflow, first pass
     - 5 tracks
     - 5 tracks
     - 24 tracks
     - 2 tracks
   * - worst setup slack, SS
     - +120.1 ps
     - +55.2 ps
     - +140.8 ps
     - +156.6 ps
   * - worst hold slack, every corner (FF)
     - +5.05 ps
     - +5.07 ps
     - +4.08 ps
     - +4.2 ps
   * - placed cells
     - 20,449
     - 20,490
     - 14,482
     - 14,715
   * - hold buffers
     - 432
     - 433
     - 496
     - 680
   * - static IR drop (estimate)
     - 0.65%
     - 0.68%
     - 1.11%
     - 1.12%
   * - clock insertion, level's own
     - 182.6 ps
     - 188.4 ps
     - 413.8 ps
     - 428.1 ps
   * - clock skew, level's own
     - 25.6 ps
     - 26.1 ps
     - 67.9 ps
     - 65.0 ps
   * - SLVT share
     - 5.9%
     - 6.0%
     - 6.0%
     - 7.8%
   * - power at the workload, TT (estimate)
     - 37.50 mW
     - 37.51 mW
     - 190.59 mW
     - 190.70 mW

The whole of revision 1.0 places 96,675 cells (4 x 20,490 + 14,715),
against 96,278: 2,412 hold buffers (2,224), 9,336 repair and port buffers
(9,005) and 2,166 clock tree cells (``make placed-cells``). The slice's
worst setup path is now from the input ``lk_valid`` to ``u_pipe.r_set``:
its cells spread over less width, and setup slack may be spent. The top's
hold buffers rose by 184, nearly all of them at the route's stage on
register-to-register ends across leaves (216 such buffers, 163 of them
inserted at global route, against 77 and none in release 2.1; skew 21 to
50 ps at FF); one new buffer serves a path from a slice's output, a class
that the hold-class report gained in this release. The top's
power figure includes the four slices as blocks with their stated power;
the rest of the top is 2.38 mW (2.32 mW in release 2.1).

Cause of the top's rise in hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-skew`` was run at commit ``777fb9f`` in a development build.
Its top's route-stage database is byte for byte that of the release run
below: the SHA-256 of ``5_1_grt.odb`` is the same in both builds. The
report times at FF the ends that the route stage's hold repair served.
Figures are in ps, mean (least to most):

.. list-table::
   :header-rows: 1

   * - ends from ``u_ingress`` to ``u_hash`` (141 ends, 165 buffers)
     - skew
     - hold slack
   * - placement estimates, route's buffers taken out
     - 22.8 (22.1 to 23.6)
     - +25.1 (+17.6 to +31.2)
   * - the stage's global route, route's buffers taken out
     - 46.4 (45.0 to 47.8)
     - +0.6 (-7.1 to +5.8)
   * - the stage's global route, with the buffers
     - 45.7 (44.3 to 47.2)
     - +24.1 (+18.1 to +32.2)
   * - release 2.1's top on its global route, the same 141 ends
     - 34.8 (33.9 to 35.9)
     - +16.8 (+7.4 to +26.8)

The last row was made as follows: release 2.1's top was rebuilt from
commit ``61efed8`` in a clean worktree, and ``hold_skew.tcl`` was run on
it, read with release 3.0's end list.

Both clock gates hang on tap 0's first buffer. Below ``u_hash``'s gate the
tree builder clocks 161 registers at x = 50 to 66 um through one
branch buffer at x = 154 um. Six far registers (``hash_gen`` and
``hash_slice``, at x = 218 to 289 um beside the slices) pull that buffer
east. In release 2.1 the far registers stood at about 200 um, the buffer
at x = 111 um, and the branch net spanned 148 um instead of 215.6 um.

On the global route that net carries 58.5 fF against an estimate of
34.7 fF (+69%, against +32% in release 2.1). The route stage balances the
two gates at SS, where their leaves then lie 9 ps apart, using a delay
buffer ahead of ``u_ingress``'s gate. ``u_hash``'s branch is mostly wire,
whose delay falls less from SS to FF than the cells' delay does. At FF
its leaves therefore come 11 ps after ``u_ingress``'s, and with the FF
derates below the common buffer the hold check sees 46 ps.

The route's other 19 buffers serve 19 ends:

* 11 inside ``u_walker``;
* 5 from the core registers;
* 1 each from ``u_merge``, a slice and the reset's synchronizer.

No setting was changed for this in release 3.0. The implementation plan
(section Hold and repair buffers) names two remedies, and neither has
been tried:

* a clock gate of its own for the six far registers;
* balancing the leaves at FF as well.

Flat timing and clock across the hierarchy (``make top-flat-timing
top-flat-clock``): setup +54.1 ps at SS and hold +4.2 ps at
FF (release 2.1: +122.1 and +4.1), with no unannotated net. Clock at SS:
484.5 ps insertion at the latest sink and 76.6 ps skew (release 2.1: 485.4
and 57.3; limits 600 and 100 ps); the slices' pins see the clock at 266.6
to 277.7 ps and the node macros at 407.9 to 441.0 ps, ahead of the top's
registers (421.2 to 484.5 ps) as the macros' lead intends, which widens
the skew. The boundary and view-port reports pass (views no more than
1 ps better than flat or own timing).

Revision 1.1 and the grade
--------------------------

The ECO stage made revision 1.1 again on the new base: it adds 49 cells and moves 1 in the slice
(budget 200) and adds 20 at the top (budget 50), with its ``[frozen]``
exceptions renamed for the new base, and its flops on existing clock
leaves and chains. Setup at SS: slice +11.0 ps, top +156.6 ps, flat
+6.4 ps; hold at FF +5.1, +4.2 and +4.2 ps. It places 96,859 cells
(4 x 20,533 + 14,727).

The 1 GHz grade was laid out again on the new footprint; its footprint
check compares it with release 3.0's top. Sign-off: setup +33.4 ps in
the slice and +24.3 ps at the top at SS, hold +5.0 and +4.1 ps at FF;
flat timing across the hierarchy +22.2 ps of setup and +4.1 ps of hold
(release 2.1: +2.7 and +4.1 ps); flat clock at SS 469.3 ps insertion and
83.4 ps skew. It places 98,606 cells (4 x 20,672 + 15,918), 2,775 of them
hold buffers. The new outline first moved the grade the other way: with
release 2.1's flow its top held 18.3% SLVT and missed setup by 13.7 ps
(development builds below). With the macros' clocks fixed and the repair
rebuffering in LVT, the top holds 1,037 SLVT cells of 15,918 (6.5%, was
14.9% in release 2.1 against its budget of 15%), the slice 569 of 20,672
(2.8%, budget 10%), and the whole block 3.4%. Its footprint check finds
the die and all 324 pins equal to release 3.0's top. IR drop, with the
macros' power at 1 GHz: top 1.38%, slice 0.84% (estimates).

Development builds
------------------

Each idea was judged in the development build before the record run. The
1 GHz top, in order:

.. list-table::
   :header-rows: 1

   * - build
     - setup at SS
     - SLVT share of the top
     - what it showed
   * - release 2.1's flow on the new outlines
     - -13.7 ps
     - 18.3% (2,808 of 15,354)
     - macro ``u_bank1_macro0`` clocked at 478 ps, its capture register
       ``u_walker.context_outcome`` at 407 ps; at the tree's stage the
       macros stood at 508 to 567 ps against their 161 capture registers'
       492 to 560 ps
   * - the macro on a capture register's leaf (nearest of them)
     - -13.7 ps
     - 18.3%
     - the nearest capture leaf was the leaf already used
   * - the macro on the earliest capture register's leaf
     - -19.4 ps
     - 14.8%
     - aimed at 464 ps at the tree's stage, yet at 480 ps at the end
   * - the same, lead 70 ps
     - -67.9 ps (``rst_n`` bound)
     - 12.7%
     - the macro still ended at 478 ps whatever its aim: the route's
       rebalancing delayed it as a leaf group of its own
   * - macros out of the leaf groups
     - -20.4 ps
     - 17.4%
     - the macro now at 455 ps; the read path's logic longer in this
       placement
   * - lead 40 ps, seven levels
     - +26.8 ps
     - 16.4%
     - timing met; SLVT over budget, 1,439 SLVT rebuffer cells
   * - repair in LVT at the tree's and route's stages
     - +24.6 ps
     - 6.5%
     - both met; the base top's layout unchanged (+126.4 ps)
   * - metadata pair clear of the M5 straps (all six relaid)
     - +24.5 ps
     - 6.5%
     - the layouts of the record run

Review of the floorplan
-----------------------

The derivation was reviewed before layout by a reviewer with only the
interface specification and the implementation plan. It worked through
pins per edge against tracks, the band's rows against its cells and the
dispatch units below their slices, the channels and the trunk, the straps
and the IR split, and the clock's path to the far slice, and found these
consistent: the slice core's sites and rows, the macro columns' fit, the
top's die from its parts, the channels, the band's rows against 14%, the
east and south pins, the M9 straps over the new die, and the trunk's
stretches. It showed eight faults, all fixed in the plan
(``doc/design_review.rst``, section Review of the release 3.0 floorplan):

.. list-table::
   :header-rows: 1

   * - id
     - fault
     - covered by
   * - F1
     - the ninth M8 pair no longer fitted the slice
     - 18 M8 straps in this run's slice; slice IR drop 0.68%
   * - F2
     - section RTL freeze gave the old outlines as frozen
     - the plan's RTL freeze table with release 3.0's rows
   * - F3
     - section Clocking gave the old floorplan's arrivals
     - this run's flat clock figures above
   * - F4
     - the west edge's count left out ``pclk``
     - the outline check's west-pin count in this run
   * - F5
     - the band's rows measured differently in two places
     - ``make floorplan-figures`` and the outline check
   * - F6
     - a hold-guard cost of release 1.0.1 given as current
     - the plan's section Hold margins
   * - F7
     - the grade's outline not stated
     - the grade's footprint check against release 3.0's top
   * - F8
     - macro heights said to be on the 2.16 um grid
     - the plan's section Floorplan

Recording
---------

The figures moved, so they were recorded in the development build, with
every layout made from the committed flow: ``make -k signoff
SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` signed off both levels of
revision 1.0 and of the grade, and ran the project's own scripts. The
top's hold-class report then stopped on a hold buffer whose path starts
at a slice's output, a start that it had no class for; the report gained
that class (one buffer), and the base's scripts and the two ECO
configurations were run again in the same build (``make -k -o
signoff-scripts -o signoff-top -o signoff-slice signoff-eco-scripts
SIGNOFF_FLAGS=--record``). Verdict lines, ``record`` not applicable while
recording::

   SIGNOFF PASS sgc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sgc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sgc_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sgc_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sgc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sgc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own scripts of the record run: the outline, scan (shift simulation of the
slice's 4 chains and the top's 20, and the chain checks), X-propagation
and Vt checks, flat timing and clock, the boundary and view-port reports,
placed cells and hold classes passed on every configuration, and each
self-test failed as expected on its broken input. The outline check
reports the slice at 54.0% (revision 1.1 54.0%, grade 54.2%) and the top
at 79.1% of its core with a band density of 13.4%.

Release run
-----------

One clean ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran in
a fresh clone of ``0ba21f2``, with an empty ``build/`` and the lock beside
it. That commit carries the figures recorded from ``a491bdb``; the
commits between them change documents only. The run took 2 h 51 min,
part of it with development builds running beside it. Verdicts:

.. code-block:: text

   SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sgc_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Against the record run, each configuration has one item more that passed
and one fewer not applicable: ``record``. That check held each
configuration to the figures recorded in ``runs/signoff.csv`` and passed
for all six. The run ended with exit status 0.

The top's checks in the release run (excerpt of the sign-off's summary):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  bench        16 of 16 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  rtl          6 of 6 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 191 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  corners      11 of 11 items passed, 196 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  gatesim      24 of 24 items passed, 319 s
   PASS  constrained  19 of 19 items passed, 433 s
   PASS  clocks       16 of 16 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  sdc          23 of 23 items passed, 452 s
   PASS  macros       11 of 11 items passed, 454 s
   PASS  power        4 of 4 items passed, 461 s
   PASS  routing      6 of 6 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 699 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

* Own scripts and self-tests: every one passed. The log holds 39
  self-test failures, each expected on its broken input, across the script
  sets of revision 1.0, revision 1.1 and the grade.
* Scan: the shift simulation passed for the slice's 4 chains and the
  top's 20.
* Outline check: the slice at 54.0% (revision 1.1 54.0%, grade 54.2%) and
  the top at 79.1% (grade 79.2%).
* Flat timing: setup +54.1 ps at SS, hold +4.2 ps at FF.
* Flat clock at SS: 484.5 ps, skew 76.6 ps.
* Placed cells: 96,675 for revision 1.0, with 2,412 hold buffers.

These are the figures of the record run.

``make handoff`` then ran in the same build (11 min 32 s) and passed its
constraint checks. Its LEFs carry the new outlines in all three
revisions of the hand-off (1.0, 1.1 and 2.0):

* ``sgc_top.lef``: ``SIZE 564.84 BY 219.78``;
* ``sgc_slice.lef``: ``SIZE 120.636 BY 180.9``.

Clock along the trunk
~~~~~~~~~~~~~~~~~~~~~

``make top-trunk-arrivals`` (commit ``78bd903``) ran in the release build
on the sign-off's SS extraction. It gives the late arrival at SS, in ps,
with the first floorplan's figures from the implementation plan:

.. list-table::
   :header-rows: 1

   * - trunk stop
     - 0
     - 1
     - 2
     - 3
     - 4
   * - release 3.0
     - 59.5
     - 114.6
     - 171.8
     - 230.1
     - 274.4
   * - first floorplan
     - 59
     - 112
     - 165
     - 219
     - 263

The root's output arrives at 31.2 ps and the repeaters' at 86.6, 141.6,
200.9 and 253.7 ps. The slices' clock pins see the clock at 266.6 to
277.7 ps, as the flat clock report gives.

CI
~~

``.ci/run`` passed in 16 min 48 s on a clean clone of ``e39f092`` with an
empty ``HOME`` and the lock beside it (17 passed, 0 failed). It passed
again in 16 min 31 s on ``f9c46e4`` (17 passed, 0 failed).

The release run was made on a later machine, where both timings were
taken again, one CI at a time with nothing running beside them:

* ``dc72b3e`` (the release's documents, ``make hold-skew`` and its
  self-test, ``make top-trunk-arrivals``): 28 min 20 s, 18 passed and
  0 failed;
* ``f9c46e4``: 27 min 28 s, 17 passed and 0 failed.

CI's length therefore rose with the machine, not with the commits: the
step that was added is the self-test of ``make hold-skew``.

Layouts
-------

Revision 1.0's routed slice and top on the new outlines, the slice as
placed, the 1 GHz top, and the ECO's changes at both levels.

.. image:: img/rel30_slice_final.png
   :width: 300
   :alt: routed slice of release 3.0

.. image:: img/rel30_slice_place.png
   :width: 300
   :alt: placed slice of release 3.0

.. image:: img/rel30_top_final.png
   :width: 600
   :alt: routed top of release 3.0

.. image:: img/rel30_top_place.png
   :width: 600
   :alt: placed top of release 3.0

.. image:: img/rel30_g1ghz_top_final.png
   :width: 600
   :alt: routed 1 GHz top of release 3.0

.. image:: img/rel30_eco_slice_changes.png
   :alt: cells that revision 1.1's ECO changed in the slice

.. image:: img/rel30_eco_top_changes.png
   :alt: cells that revision 1.1's ECO changed at the top
