Release 2.0.1: the 1 GHz grade signed off, with the reset test timed from its clocks
====================================================================================

Release 2.0 left the grade open because the test ``fast_path_resets`` of
revision 1.1's bench (``eco/tb.patch``) failed two of its own stimulus
checks at a 1.0 ns core clock. This release times that test, and the one
other schedule of the same kind, from the two clocks, signs the grade off
with ``--release``, and mends the top's scan chain check, which stopped
the placement stage at seed 2 on a whole chain. Nothing in the RTL, the
constraints or the layouts changes.

Release run
-----------

A fresh clone of commit ``7e4718d`` was built and signed off with
``build/`` linked to an empty folder, then handed off in the same build::

   make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` ended with exit code 0 after 4,997 s (83 minutes). It
built and signed off revision 1.0, revision 1.1 by the ECO stage and the
grade from synthesis, each followed by the project's own scripts and their
self-tests. All six runs took ``--release``, and each ``record`` check
found every figure as recorded in ``runs/signoff.csv``. ``make handoff``
ended with exit code 0 after 384 s, and all twelve hand-off SDC checks
passed.

Verdict lines::

   SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sgc_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

All six routed DEFs are byte-identical to those of release 2.0's run, so
the layout pictures of that release stand (``runs/img/rel101_top_final.png``
for revision 1.0's top, ``g1ghz_top_final.png`` and
``g1ghz_slice_final.png`` for the grade). The grade's top now passes
``levels`` as well, since its slice's run passes.

What the bench did wrong
------------------------

The test counted core cycles against events on the 10 ns ``pclk``. At
1.25 ns its schedule happened to work; at 1.0 ns two of its stimulus
checks failed:

* The core reset was a pulse of 200 core cycles (250 ns at 1.25 ns,
  200 ns at 1.0 ns) around five APB accesses that start three ``pclk``
  edges in and take about 30 ns each, so at 1.0 ns it ended before the
  last access.
* The stale hits that set the stream's ways pending went out 30 core
  cycles before the APB reset was requested, and the bit clears 35 ns
  after the request. The window in which either value of the bit applies
  is one core cycle wide, and the result of every walk takes the ingress
  slot of one cycle, in which no descriptor is accepted. At 1.0 ns the
  window fell on the install slot of a stale hit's walk (cycle 12587), and
  the neighbouring descriptors hit ways already installed, so no
  qualified descriptor fell inside it.

The bench, read for the same kind of schedule
---------------------------------------------

We read every test that ``eco/tb.patch`` adds or changes, and ran each at
1.25 and 1.0 ns with the margins printed:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - test or step
     - found
   * - ``workload``, its fourth segment with the bit set
     - the ``CTRL`` write completes before the rules are loaded; no schedule
       across the clocks
   * - ``fast_path``: kinds, installs, revoke, long run, credit check
     - each step starts when the last APB access or commit has completed,
       and every distance it measures is in core cycles from an install
   * - ``fast_path``: generations
     - a backlog of walks (core cycles) must outlast a commit (``pclk``);
       the older walk ended 528 cycles after the commit at 1.25 ns and 520
       at 1.0 ns, so the margin hardly moves with the period. Left as is
   * - ``fast_path``: the bit changed in mid-traffic
     - the same fault: the bit was written twice, 20 core cycles into a
       stream of 90 core cycles, so at 1.0 ns the stream ended 5 ns after
       the second change (17 ns at 1.25 ns), and each one-cycle window
       could fall on a walk's install slot. Fixed as below
   * - ``fast_path_resets``: APB reset, core reset
     - the two faults above. Fixed as below
   * - ``fast_path_resets``: ``CORE_STATUS`` during the reset clearing
     - the clearing lasts about 260 core cycles and software's
       acknowledgement and the read take about 200 ns, a bound the design
       sets. It holds from a core period of 0.8 ns up (fails at 0.75 ns).
       Left as is, with a comment in the test
   * - watchdog, multi-test runs
     - limits in ns that both periods meet with wide margin

Each changed wait, from what to what:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - wait
     - before
     - after
   * - the APB reset's request
     - 30 core cycles after the stale hits
     - posted at the first ``pclk`` negedge that puts the change at
       least 23 core cycles after the edge at which the schedule starts
       (the bit clears half a ``pclk`` period and three periods after the
       request)
   * - the stale hits before a change
     - at the start of the stream
     - 22 core cycles (``CHANGE_LEAD``) before the ``pclk`` edge of the
       change, less than the 35 cycles from a stale hit of the
       twelve-level chain to its install
   * - the stream around a change
     - 160 core cycles (APB reset) or 90 (the bit written)
     - from the stale hits until 100 core cycles (``CHANGE_TAIL``) after
       the change
   * - the two writes of the bit in mid-traffic
     - 20 core cycles into one stream, the second after the first
     - one stream each, with its own group of twelve pending ways, each
       write posted as the APB reset is (25 ns from request to change)
   * - the core reset
     - 200 core cycles
     - held from a core edge until its five accesses to ``CTRL`` have
       ended, which start from the third core edge after ``rst_n`` falls
       (the reset's synchronizer), in place of three ``pclk`` edges

No check on the design was removed, loosened or made to depend on the
period. The window check gained two stimulus checks: each change needs a
qualified descriptor before its window and one after it, so a stream that
starts late or ends early fails. A new stimulus check compares the time at
which the bit changed with the one the schedule computed.

With the new schedule both tests give the same counts of qualified
descriptors around every change at each core period tried, in runs of the
patched bench in Verilator with sign-off's options, outside make (0.8, 0.9, 1.0,
1.1, 1.25, 1.5, 2, 3 and 5 ns; before the window, inside, after):

.. list-table::
   :header-rows: 1

   * - test
     - changes
     - qualified descriptors
   * - ``fast_path_resets``
     - the APB reset
     - 7, 1, 64
   * - ``fast_path``
     - 1 to 0, 0 to 1, 0 to 1, 1 to 0
     - 7, 1, 71; 71, 1, 64; 7, 1, 71; 71, 1, 64

Before the fix, the APB reset's window held 1 qualified descriptor at
1.25 ns and none at 1.0 ns. Bench seeds 2, 3 and 4 pass at both periods.

Stimulus checks seen to fail
----------------------------

``tests/cases/gen_stimulus_cases.py`` writes ten broken cases of the
patched bench, each breaking one part of the stimulus of
``fast_path_resets``, and ``make selftest-bench-stimulus`` builds each with
the simulator and runs it at 1.25 and 1.0 ns. Each must fail with its own
stimulus check, the unchanged bench must pass, and a case that breaks
nothing must fail the runner. From the release run (one line of each
pair shown; the 1.0 ns line is alike)::

   unchanged: passes at 1.25 ns
   unchanged: passes at 1.0 ns
   stimulus_change_misplaced: fails as expected at 1.25 ns: ... stimulus: APB reset: CTRL bit 0 from 13468.300 ns, the schedule put the change to 0 at 13458.300 ns
   stimulus_no_flow: fails as expected at 1.25 ns: ... stimulus found no flow with the verdicts asked for
   stimulus_reset_released_early: fails as expected at 1.25 ns: ... stimulus: the core reset ended before CTRL was accessed
   stimulus_reset_released_first: fails as expected at 1.25 ns: ... stimulus: the core reset ended before CTRL was accessed
   stimulus_sequence_gap: fails as expected at 1.25 ns: ... stimulus: tag 01cd (after the first commit, slice 0 set 502, accepted at 23659) arrived after the install of tag 01cb (...)
   stimulus_stale_hits_early: fails as expected at 1.25 ns: ... stimulus: no qualified descriptor inside the window of the change at 13688.300 ns
   stimulus_status_late: fails as expected at 1.25 ns: ... stimulus: desc_ready rose before CORE_STATUS was read after the core reset
   stimulus_stream_late: fails as expected at 1.25 ns: ... stimulus: no qualified descriptor before the window of the change at 13468.300 ns
   stimulus_stream_short: fails as expected at 1.25 ns: ... stimulus: no qualified descriptor after the change at 13468.300 ns
   stimulus_write_cut: fails as expected at 1.25 ns: ... stimulus: CTRL write of 1 did not complete
   stimulus checks: 10 broken cases fail as expected at 1.25 and 1.0 ns
   bench_stimulus: fails as expected: error: harmless_comment: the broken stimulus passed at 1.25 ns

Two checks share the core reset's message. The case that releases the
reset before the first access fails the one before the accesses (cycle
18497 at 1.25 ns), and the case that releases it after one access fails
the one after them (cycle 18651).

Faults put into the patched RTL by hand, as in the revision 1.1 bench
record, against the new schedule (first failure, both periods alike):

.. list-table::
   :header-rows: 1

   * - fault
     - result at 1.25 and 1.0 ns
   * - slices fed without the synchronizer
     - ``fast_path``: tag 0f4c (bit changed): expected a fast-path hit
       answered 8 cycles after acceptance; ``fast_path_resets``: tag 002a
       (APB reset), the same
   * - ``CTRL`` kept by an APB reset
     - ``fast_path_resets``: tag 002d (APB reset): expected a pending hit
       answered by a walk, got a 8-cycle hit
   * - the enable registered twice more in the slice
     - ``fast_path``: tag 0f4f (bit changed), and ``fast_path_resets``:
       tag 002d, both: expected a pending hit answered by a walk
   * - the enable registered once more (allowed by the window)
     - both tests pass

Revision 1.1 at 800 MHz and the grade
-------------------------------------

``sgc_slice_eco`` and ``sgc_top_eco`` ran bench, coverage and mutants
again on the new patch (``--only``, one core for mutants). No figure moved,
so nothing was recorded again:

.. list-table::
   :header-rows: 1

   * - figure
     - ``sgc_top_eco`` before, after
     - ``sgc_slice_eco`` before, after
     - grade, top / slice
   * - line and branch coverage
     - 99.2% and 99.0%, the same
     - 100% and 100%, the same
     - 99.2% and 99.0% / 100% and 100%
   * - mutants caught, all and control
     - 28 of 30 and 18 of 20, the same
     - 27 of 30 and 18 of 20, the same
     - the same as revision 1.1
   * - hit lookups per 1,000 cycles, hit latency, walk interval
     - 1,000, 8, 14, the same
     - the same
     - the same

The survivors are the same nine as in the revision 1.1 bench record, and
no new one appears. The grade's rows in the testbench's pending list are
gone, and ``mk/grade.mk`` passes ``SIGNOFF_FLAGS`` to the grade.

Scan chain 16 at placement seed 2
---------------------------------

At seed 2 the top stopped at placement with "the chain of scan_in[16]
stops after 313 flops short of scan_out[16]". Chain traces after every
step of a copy of ``flow/top/place.tcl`` showed all four chains whole
after stitching, synchronizer pairing, the timing-driven placement, the
port buffers and the first ``repair_design``. After the first
``repair_timing`` (1,119 buffers removed, 414 inserted) the scan input of
``u_core_regs.host_data_held[5]``, the 314th flop, hangs at the end of a
tree of 34 repeaters (8 buffers and 26 inverters) on the ``QN`` net of
``u_core_regs.host_node_held[1]``, whose inverter also drives eight gates
about 500 um east. The tree runs east and back to the two flops near
x = 44 um. The inverter count is even, so the chain was whole. The check
followed 32 repeaters and stopped. At seed 1 the deepest hop is 3
repeaters.

The fix is in the check, which only reads the database: it now walks each
tree with no depth limit and visits every net once, and the ECO's chain
record, which had the same limit of 32, walks the same way. At seed 2 the
whole top flow then ran (``make top-final``, exit 0) with chains of 1,318,
1,319, 1,319 and 196 flops, ``make check-scan-top`` passed its 20 chains,
and the final timing met (setup +122.5 ps at SS, hold +4.0 ps at FF, both
modes met). At seed 1 ``make top-final`` and ``make eco-top`` gave
byte-identical DEFs of all four layouts. The detour is left as repair
makes it (implementation plan, section Scan chains).
``make selftest-scan-check`` hangs a scan input 40 buffers down its net
on the placed top, which the new check follows and the old one does not,
and takes one off its net::

   scan_check: follows a scan input 40 buffers down its net
   scan_check: fails as expected: the chain of scan_in[16] stops after 2 flops short of scan_out[16]

CI
--

On a clean clone of commit ``7e4718d`` with ``HOME=/nonexistent``,
``.ci/run`` passed in 947 s on an otherwise idle machine (``ci: 16 passed,
0 failed``), against 949 s for release 2.0's landing. It now runs the
grade's bench at 1.0 ns and the stimulus self-test as well. Every step but
the mutants ended within 7.5 minutes, and the top's mutants check on one
core set the length. A first run beside the release run took 1,030 s.

Not checked
-----------

* Placement seeds other than 1 and 2 were not tried, and at seed 2 no
  sign-off run was made.
* The grade's bench was not run below a core period of 0.8 ns, where the
  core reset's clearing ends before software can read ``CORE_STATUS``.
