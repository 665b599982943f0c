Design review
=============

The plan was reviewed before any design work by reviewers who had only
the requirements and the plan, and a second set of cases was raised
later from the same documents. Each row gives the failing case, its
severity, the fix now in the Inula-SGC implementation plan or the
Inula-SGC interface specification, and the test or run that covers it.
Bench runs are named by their ``+test`` argument, trace cases by their
file in ``tests/cases``, and the protocol models by their file in
``model/murphi``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hit stream to slice 0 meets a walker install at stage R. One of
       them is lost, so a drain count never reaches zero or a way stays
       pending.
     - serious
     - Nothing stalls after the ingress. A walker operation and a scrub
       step take an empty ingress slot, and the slice asserts that stage
       R never gets two operations.
     - bench ``slots``; slice assertion on ``lk_valid`` and ``wk_valid``
   * - R2
     - Three misses to even sets, then more even-set lookups. The
       two-entry write buffer fills and cannot drain, so a write is lost.
     - serious
     - Write credits at the ingress cover every operation in flight. The
       buffer merges by set and has one entry per credit plus one for the
       scrub. Stage R preselects the newest copy.
     - bench ``wbuf``; slice assertion on buffer occupancy;
       ``sgc_slice_pipe.m``
   * - R3
     - With 6 new flows queued and the walker busy, hits to that slice run
       at about 400 per 1,000 cycles.
     - serious
     - The queue holds ``REQ_DEPTH`` requests plus 7 skid entries, derived
       from the credit round trip in the plan's section Sizes. The input
       stops once ``REQ_DEPTH`` requests wait, so the 7 stay with hits.
     - bench ``queue``; bench ``queue_bound`` (walks outstanding at the
       first stop)
   * - R4
     - The output register and the handshake were counted as one edge, and
       walk verdicts meeting hits at the merge pushed hits to 10 cycles.
     - serious
     - 8 cycles nominal with one spare. Walker operations ride an empty
       slot through their slice, so the merge sees one verdict a cycle.
     - bench ``workload`` (``hit_latency_max_cycles``), ``slots``
   * - R5
     - Under steady hits the active bank's count never reaches zero, so a
       node read of that bank never completes.
     - serious
     - Node reads and writes address the idle bank only.
     - bench ``rules``
   * - R6
     - A short core reset during a rule load makes the other bank idle, so
       the rest of the load lands in the running bank.
     - serious
     - A core reset sets ``CORE_RESET_SEEN``, and node writes and commits
       fail until software clears it and reloads.
     - bench ``core_reset``; bench ``refused`` (a node write refused after
       a core reset has no effect)
   * - R7
     - An evicted allowed, established flow leaves its result and state to
       the denied flow that takes its way.
     - serious
     - Allocation writes the whole metadata word, with state new and the
       default verdict.
     - bench ``pending`` and ``collisions``; trace cases
   * - R8
     - At 117 x 175 um the realistic cell area gives 47 to 50%
       utilization, not 54%.
     - serious
     - The outline is sized from the first synthesis, and the macro
       arrangement changes if the cells fall short.
     - floorplan check on the placed slice; first-synthesis record in
       ``runs/``
   * - R9
     - The clock budget gave the trunk 380 ps and aimed at the slice pins,
       not the farther node macros.
     - minor
     - Trunk at most 330 ps to the far slice pin, any top sink at most
       580 ps, 20 ps kept for the late derate.
     - ``make top-flat-clock``: at SS at most 504 ps and 64 ps of skew over
       every ``clk`` sink (run ``2026-12-20-top-route-signoff``)
   * - R10
     - A packet hitting an entry that is both pending and older also got
       install rights, and its install landed on another flow.
     - serious
     - Pending takes precedence and never gets install rights. An install
       must find its way pending with its own generation, or it is
       dropped and counted.
     - bench ``pending``; ``sgc_protocol.m``
   * - R11
     - After a commit with ``vrd_ready`` low, verdicts held in the output
       queue kept the old bank's count up and held node writes.
     - minor
     - A descriptor leaves its bank's count when its verdict reaches the
       merge register. Node accesses to a busy bank now fail at once (see
       S4).
     - bench ``backpressure``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Flow A writes set S, another set follows, and flow B reads S two
       cycles after A. B is in stage R while A is in stage W, so neither
       the buffer nor the SRAM has A's entry, and B allocates over A.
     - serious
     - Stage R compares with stage W as well as the buffer, and takes W
       first.
     - bench ``collisions`` (distances 1 to 4); ``sgc_slice_pipe.m``;
       trace cases
   * - S2
     - An APB reset during a commit held by a scrub pass left the request
       in the core, which later performed it on a half-loaded bank.
     - serious
     - The core performs nothing for a request that has fallen. The
       acknowledge synchronizer resets to 1, so the APB side waits for the
       core to drop it before a new access.
     - bench ``apb_reset``
   * - S3
     - A core reset shorter than a ``pclk`` period was missed on the APB
       side, so the sticky bit stayed clear and the load split.
     - serious
     - A flag whose reset value is 1 holds the event in the core until the
       APB side acknowledges it. Open accesses fail while it is set.
     - bench ``core_reset`` (3-cycle reset)
   * - S4
     - With ``vrd_ready`` low and the output queue full, a waiting walk can
       never finish, so a node write held on the drain count locks the bus.
     - serious
     - A node access to a bank that is not drained completes at once with
       ``apb_pslverr``, and ``CORE_STATUS`` gives a drained bit per bank.
     - bench ``backpressure``
   * - S5
     - A stale hit carrying a close event kept the established state, so
       with the later feature an allow could outlive the connection.
     - serious
     - The state advances on stale and pending hits too, but a pending
       entry never moves from new to established.
     - bench ``pending`` checks the verdicts; the state itself reaches no
       port before the planned functional change, so the state rule is
       exercised but not observed (a listed weakness, and the reason for one
       surviving mutant)

Review of revision 1.1
----------------------

Before the patch was written, the specification of revision 1.1 was
reviewed by a reviewer who had no part in it and had only the
requirements, the interface specification and the implementation plan.
Each finding was fixed in the specification before the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An established allowed flow idle through two commits, then hit
       while the scrub pass had not reached it: the stale hit kept the
       allow of rules two commits old, and later hits took it on the fast
       path although both newer rule sets denied the flow.
     - serious
     - A stale hit keeps its verdict only at a generation distance of 1,
       and stores the default verdict otherwise. The fast path also needs
       the way's generation to equal the descriptor's stamp.
     - trace cases ``eco_two_commits_on`` and ``_off``; revision 1.1
       bench ``fast_path`` (a stale hit two generations back ahead of the
       scrub pass, a walk outstanding across a commit)
   * - E2
     - A revoking commit while an older walk of the flow was outstanding
       left the flow allowed for the rest of that walk and one more walk,
       not one walk as written.
     - moderate
     - The bound is restated: the rest of the older walk plus one whole
       walk.
     - revision 1.1 bench ``fast_path`` (two revoking commits)
   * - E3
     - Software told to keep the bit clear "as long as needed" after a
       revoking commit could not tell when that was.
     - moderate
     - With E1, the bit stays clear until the next commit has been
       performed, which software can observe.
     - integration notes, section Revision 1.1
   * - E4
     - After a walk of generation 6 installed behind a commit to 7, a hit
       stamped 7 was called fresh, but it is stale.
     - moderate
     - After an install a hit is judged by its stamp as in section Flow
       cache behaviour.
     - revision 1.1 bench ``fast_path`` (install after a commit)
   * - E5
     - A stale hit with a confirm event on a new way: the exception "except
       on a pending way" could read the pending bit before or after the
       update, and revision 1.1 makes the difference visible.
     - moderate
     - The exception reads the pending bit as stored before the
       operation, which the RTL and the model already did.
     - trace case ``eco_pending_kinds_on``; revision 1.1 bench
       ``fast_path`` (every state transition seen through the fast path)
   * - E6
     - Hits that change state to distinct sets of one bank use a write
       credit each, so ``desc_ready`` falls after about eight of them,
       against the text that only hits were offered.
     - moderate
     - The claim holds for hits that leave the entry unchanged; the rate
       for hits that write is given.
     - trace case ``eco_hit_order_on`` (stalls); bench ``wbuf``
   * - E7
     - The plan still called ``cfg_spare`` unread and gave no cell budget,
       placement, clock leaves, scan chains or crossing constraint for the
       change.
     - moderate
     - The plan has a section on revision 1.1.
     - run record ``2026-12-21-eco-rev11``
   * - E8
     - Read directly, ``cfg_spare`` brought a wire from the west end of the
       top into stage C of the far slice.
     - minor
     - Each slice registers ``cfg_spare`` at its input, and the window is
       narrowed by that register.
     - revision 1.1 bench ``fast_path`` (the bit changed in mid-traffic)
   * - E9
     - The revision probe (write 1, read back) left the fast path on under
       traffic.
     - minor
     - The probe writes 0 again.
     - integration notes; revision 1.1 bench ``fast_path`` (the probe)
   * - E10
     - After a core reset the text said one commit was needed before the
       fast path could apply; two are, since the first walks install the
       deny default.
     - minor
     - The text says two commits.
     - revision 1.1 bench ``fast_path_resets`` (core reset with the bit
       set, then two commits)

Review of the release 3.0 floorplan
-----------------------------------

Release 3.0 sizes both outlines again from release 2.1's routed layouts
(implementation plan, section Floorplan). The derivation was reviewed by a
reviewer who had no part in it and had only the interface specification
and the implementation plan. It worked the pins per edge, the band's rows
against its cells and the dispatch units, the channels and the strip, the
slice's core, the straps and the drop split, and the clock's path to the
far slice through the derivation as first written, and found the figures
listed under "checked" in the run record consistent. These are the faults
that it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The slice's M8 pairs start 4 um above the core's south edge every
       21.6 um. In the 177.66 um core the ninth pair no longer fits, so
       one VSS strap is dropped and the north rows are fed from one side
       over 21.6 um, which drops about four times as much as a span fed
       from both ends. The expected 0.7% was scaled from release 2.1 by
       area alone.
     - moderate
     - The M8 pairs start 1.6 um up, so all nine pairs (18 straps) fit
       and every row has a strap of each rail within 10.8 um.
     - run record ``2026-12-22-release-3.0`` (18 M8 straps, the slice's
       IR drop at sign-off)
   * - F2
     - Section RTL freeze still gave the outlines of releases 1.0 to 2.1
       as frozen with the RTL, beside the new ones in section Floorplan,
       and the slice's 54.1% there is release 1.0's.
     - moderate
     - The table names the releases of each outline and has rows for
       release 3.0. The RTL stays frozen.
     - implementation plan, section RTL freeze
   * - F3
     - Section Clocking gave the trunk stops' and slice pins' arrivals of
       the old floorplan as current. The new one moves the stops 0.8 to
       8.5 um west and shortens each slice's delay chain by 6.48 um.
     - minor
     - The table gives release 3.0's figures beside the first
       floorplan's: slice pins, sinks and skew from the routed top, and
       the trunk stops measured on the release build (59.5 to 274.4 ps at
       SS).
     - run record ``2026-12-22-release-3.0``; ``make top-flat-clock``
       and ``make top-trunk-arrivals``
   * - F4
     - The west edge was said to carry 237 pins, which leaves out
       ``pclk``. With it the edge carries 238 pins besides ``clk``, 2.57
       tracks a pin.
     - minor
     - The plan counts 238 pins and names them.
     - the project's outline check (``make check-outline``, west pins)
   * - F5
     - Release 2.1's band rows (21,562 um2) are 178 um2 more than the
       core's width times the band's row height, so the two releases'
       densities seemed measured differently.
     - minor
     - The plan says that the band's rows are every row below the slices,
       those east of slice 3 included, as ``make floorplan-figures`` and
       the outline check measure them for both releases.
     - ``make floorplan-figures``; the outline check's band density
   * - F6
     - Section Hold margins gave the slice guard's cost of release 1.0.1
       (592 hold buffers, 54.1% to 54.3%) in the present tense.
     - minor
     - The sentence names release 1.0.1.
     - implementation plan, section Hold margins
   * - F7
     - Section Speed grade 2.0 called the old outline the present
       floorplan and did not say whether the grade moves to the new one.
     - minor
     - The grade is laid out on release 3.0's outlines, and its footprint
       is compared with release 3.0's top.
     - ``make grade-footprint`` (the grade's footprint check against
       release 3.0's top); run record ``2026-12-22-release-3.0``
   * - F8
     - The odd key bank's 84 um and the metadata pair's 42 um were said
       to be on the 2.16 um grid, which they are not (38.89 and 19.44
       steps).
     - minor
     - The text gives 84.24 um as the odd bank's height rounded up to the
       grid, and puts the macros' origins on it.
     - implementation plan, section Floorplan
