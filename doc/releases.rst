Release notes
=============

Every release is one ``make signoff`` from a fresh clone with an empty
``build/`` and ``SIGNOFF_FLAGS=--release``, then ``make handoff`` in the
same build. Its figures come from the commit named below, and its run
record in ``runs/`` holds the verdict lines and what failed or went
unchecked.

.. list-table::
   :header-rows: 1

   * - release
     - figures from
     - run record
     - configurations signed off
   * - 3.2
     - ``9087385``
     - ``2026-12-23-release-3.2``
     - all six (release run from ``9087385``)
   * - 3.1
     - ``67ebe2e``
     - ``2026-12-23-release-3.1``
     - five; ``sgc_top_eco`` open (frozen list, see the run record) (record run only, not yet released from a fresh clone)
   * - 3.0
     - ``a491bdb``
     - ``2026-12-22-release-3.0``
     - all six (release run from ``0ba21f2``)
   * - 2.1
     - ``61efed8``
     - ``2026-12-22-release-2.1``
     - all six
   * - 2.0.1
     - ``7e4718d``
     - ``2026-12-22-release-2.0.1``
     - all six
   * - 2.0
     - ``ec05dd5``
     - ``2026-12-21-release-2.0``
     - the four of 1.0.1; the grade open
   * - 1.0.1
     - ``0bbc613``
     - ``2026-12-21-release-1.0.1``
     - ``sgc_slice``, ``sgc_top``, ``sgc_slice_eco``, ``sgc_top_eco``
   * - 1.0
     - ``b5e36ff``
     - ``2026-12-21-release``
     - the same four

An earlier release is built again from its commit: ``git checkout`` the
commit named above in a fresh clone, link or empty ``build/``, and run
``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` there. Each
commit carries its own flow, constraints and recorded figures
(``runs/signoff.csv``), so the sign-off command's record check holds that
release's run to that release's figures; the testbench and the lock are
the same for every release from 2.0.1 on.

Release 3.2
-----------

Release 3.2 was recorded at ``9087385`` (``sgc_top_eco`` renewed there;
the other five records stand from release 3.1, and this release's
figures lie within 2% of them) and released from the same commit: one
clean ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone gave
``SIGNOFF PASS`` for all six configurations, with every own script and
self-test passing, and ``make handoff`` in the same build passed.
It completes release 3.1 (run record ``2026-12-23-release-3.2``):

* The slices' timing views are compared, in the session that writes them,
  with the slice's own timing, and a check that reads better in the view
  is moved up to it. The view writer leaves out the path through a full
  adder's carry output into its sum output, so the setup check of
  ``rq_credit`` read 5.0 ps better in the view than in the slice (at SS).
  The views are now written without the ports' driving cells.
* Both 800 MHz tops were laid out again on the corrected views: setup
  +163.2 ps (was +144.4), hold +4.1 ps, 14,497 cells (was 14,622). The
  top's own boundary timing check, which release 3.1 missed by 2.2 ps,
  passes on every top, and ``signoff/pending`` is gone.
* Revision 1.1's frozen list names the cells that its ECO removes from
  the new base top; its ECO adds 23 cells (was 24).
* A whole ``make signoff`` runs every configuration even when an own check
  misses, and then fails.

The slices, revision 1.1's slice ECO and the whole grade are equal to
release 3.1's.

Release 3.1
-----------

Release 3.1 was recorded at ``67ebe2e`` with ``SIGNOFF_FLAGS=--record`` in
a development build and has not yet been released from a fresh clone. It
mends three faults of the RTL in every configuration and lays all six out
again by a new run on release 3.0's footprint (run record
``2026-12-23-release-3.1``):

* The core no longer answers a request that was open across its reset,
  so the held APB response cannot change while the ``pclk`` side takes it.
* The ingress stops the input while a slice has ``REQ_DEPTH`` = 12 walk
  requests waiting, as the interface specification states (was 19).
* The ``pclk`` side starts no core access while ``CORE_RESET_SEEN`` is
  set, so a refused access is never performed.
* The slices' scrub flags are registered before the core's access
  sequence, which a held commit sees one cycle later.

The bench has three new tests (``core_response``, ``queue_bound`` and
``refused``) and the assertion ``response_held``. The interface
specification states twelve points that were open or wrong (resets,
refusals, slot use), among them that ``desc_ready`` rises 266 cycles after
a core reset (was about 260, now 4 cycles later because of the new stop).
The top's own boundary timing check misses its 1 ps bar by 2.2 ps and is
listed in ``signoff/pending``. Hand-off views were not built again.

Release 3.0
-----------

Release 3.0 was recorded at ``a491bdb`` and released from ``0ba21f2``,
whose commits after the record change documents only. One clean ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone gave ``SIGNOFF PASS`` for all
six configurations, with every own script and self-test passing, and
``make handoff`` in the same build passed. The release gives both levels a new, smaller footprint, sized again for
the block as it places since release 2.1 (implementation plan, section
Floorplan; run record ``2026-12-22-release-3.0``). It replaces release
2.1's footprint in the integration notes (section Footprint). The RTL, the
testbench, the constraints and every limit, guard and budget are
unchanged.

* The slice's die is 120.636 x 180.90 um (was 122.148 x 183.33) at 54.0%
  utilization; the top's die is 564.84 x 219.78 um (was 570.024 x 228.69),
  with its band 34.56 um high instead of 41.04 um.
* The slice's M8 supply pairs start 1.6 um above its core's south edge,
  so that all nine fit the shorter die.
* The slice's metadata macros keep their pin edges 0.5 um from the M5
  straps, 12 sites west of the middle of the north edge.
* Each node macro's clock hangs on the leaf of the earliest register that
  captures its read data, and keeps its lead through the clock balancing
  on the routes (section Clocking).
* The 1 GHz top's node macros lead by 40 ps, and its repair after
  placement rebuffers in LVT, which brings its SLVT share from over its
  15% budget to 6.5%.
* The project's outline check is back to its band of 1 point below and 8
  above the target and reports the utilization of every configuration.
* Setup slack is spent: the slice's worst setup at SS is +55.2 ps instead
  of +120.1 ps, revision 1.1's slice keeps +11.0 ps, and flat timing of
  revision 1.1 +6.4 ps.

Release 2.1 is built again from its commit, ``61efed8`` (its record run
was made from that commit; ``06529ae`` adds the run record), as described
above: its flow, outlines and recorded figures are all in that commit.

Release 2.1
-----------

Release 2.1 lays every configuration out again with a flow that cuts the
hold and repair buffers at their causes. The RTL, the testbench, the
constraints, every limit, guard and budget, the outlines, the macro
placement, the pins and the power grid are unchanged, and the footprint
handed to integration is the same (the grade's footprint comparison
passes against the new top). Revision 1.0 places 96,278 cells instead of
119,456, with 2,224 hold buffers instead of 21,522 (implementation plan,
section Hold and repair buffers; run record ``2026-12-22-release-2.1``).

* Once the clock tree stands each scan chain visits its flops leaf by
  leaf, so that few hops span two leaves (section Scan chains).
* Every hold repair mends only the ends that miss its margin and pads
  none that meet it (tools notes, section Hooks).
* Timing-driven placement keeps none of its own buffers; the repairs after
  it buffer from the final places.
* The rounds of repair after detailed routing read the final extraction
  and are judged again, at most three times (section Hold margins).
* New reports: ``make hold-classes`` gives every hold buffer by the end it
  serves and the repair and port buffers by step, with a self-test.
* The slice's utilization falls to 52.6% of its unchanged core; the
  project's own outline check now allows 2 points below the
  specification's 54% instead of 1.
* Setup slack is spent: the slice's worst setup at SS is +120 ps instead
  of +223 ps; revision 1.1's slice and the grade's slice keep less margin
  too (run record). Power less the macros falls by 1% in the slice and 7%
  at the top.

Release 2.0.1
-------------

Release 2.0.1 signs off the 1 GHz grade. Nothing in the RTL, the
constraints or the layouts changes, and the six routed DEFs are
byte-identical to release 2.0's.

* The test ``fast_path_resets`` of revision 1.1's testbench
  (``eco/tb.patch``) counted core cycles against APB accesses, so at a
  1.0 ns core clock its core reset ended before its accesses to ``CTRL``
  and no qualified descriptor fell in the window of the APB reset's
  change. A change of ``CTRL`` is now scheduled from the ``pclk`` edge that
  it falls on, with the stale hits that make the stream's ways pending sent
  22 core cycles ahead of it and the stream run until 100 cycles after it,
  and the core reset is held until its accesses have ended. The test
  ``fast_path``'s change of the bit in mid-traffic had the same kind of
  schedule and is timed the same way. The window check also needs
  qualified descriptors before and after each change.
* With that, the grade's bench, coverage, gate-level simulation and
  mutants pass at 1.0 ns, its rows in the testbench's pending list are
  gone, and the grade runs with ``SIGNOFF_FLAGS`` like the release.
* Each stimulus check of ``fast_path_resets`` fails on a broken case in
  ``tests/cases`` (``make selftest-bench-stimulus``).
* The top's placement check and the ECO's chain record follow a scan
  chain through repeater trees of any depth. At placement seed 2 the first
  timing repair hangs one scan input 34 repeaters down a functional net,
  and the old walk of 32 stopped the stage on a whole chain
  (implementation plan, section Scan chains).
* Revision 1.1 at 800 MHz runs the new bench with its figures unchanged:
  coverage, mutants and the bench's throughput and latency figures are the
  same at both levels.

Release 2.0
-----------

Release 2.0 adds the 1 GHz speed grade of revision 1.1 (``sgc_slice_1ghz``
and ``sgc_top_1ghz``), laid out anew from synthesis in the footprint of
release 1.0.1's top. The present flow met timing at 1.0 ns on the present
floorplan, so the grade changes only the constraints, the macros' power
figures and the Vt budgets (implementation plan, section Speed grade 2.0).
The locked testbench failed its own stimulus checks in one test at 1.0 ns,
so the grade ran without ``--release`` and was open in its bench,
coverage, gate-level simulation and mutants items. Release 1.0.1 was
unchanged.

Release 1.0.1
-------------

Release 1.0.1 corrects the hand-off of release 1.0, with no change to the
RTL of either revision:

* The timing views keep each level's derates, so that no view reads setup
  or hold across a slice's edge, or at a port of the top, more than 1 ps
  better than flat timing or the top's own timing. Hold into a slice read
  7.8 to 9.4 ps better before. The top's post-route hold guard falls from
  10 to 4 ps (implementation plan, section Hold margins).
* Each hand-off SDC reads alone in a plain timing session.
* One SPEF a level serves SS, TT and FF.
* The placed size is broken down by the step that made each cell
  (implementation plan, section Sizes).
* The top's port buffers stay beside their pins, and slew repair sees the
  scan enable's tree.

Release 1.0
-----------

Release 1.0 is revision 1.0 (``sgc_slice`` and ``sgc_top``) with its RTL
frozen at commit ``b45eb57`` (implementation plan, section RTL freeze), and
revision 1.1, the pending fast path of the interface specification, made
as a functional ECO on the routed databases (``sgc_slice_eco`` and
``sgc_top_eco``).
