Speed grade 2.0: revision 1.1 at 1 GHz, first run
==================================================

The grade runs revision 1.1's RTL through the whole flow at a 1.0 ns core
clock, with the release's floorplan, settings and scripts and only the
constraints and the macros' power changed (``make grade-TARGET``, see
``mk/grade.mk``). This record gives the one attempt that was run. It met
timing at both levels at global route, so no floorplan, clock, Vt or RTL
change was tried, and it went on to routing and sign-off unchanged.

Commands, in the working build at commit ``87857f6``::

   make grade-slice-grt
   make grade-slice-final grade-slice-abstract grade-slice-gds
   make grade-top-grt
   make grade-top-final grade-top-gds grade-causes
   signoff run signoff/sgc_slice_1ghz.toml -j 10
   signoff run signoff/sgc_top_1ghz.toml -j 10
   make grade-top-flat-timing grade-top-flat-clock grade-top-boundary-timing \
        grade-top-view-ports grade-own-checks grade-vt-budget grade-footprint \
        grade-placed-cells grade-handoff-grade

The slice took about 2 minutes from synthesis to global route and the top
about 3. The layouts repeat exactly: the later runs of this session, after
edits to make files that changed no stage input, rebuilt byte-identical
databases.

Where it started
----------------

An estimate from the release's figures (a slice about 27 ps short and the top's core about
87 ps short) scaled the release's slack to the shorter period. Synthesis
and repair at 1.0 ns map and size for the shorter period, and the first
placement already had slack. Worst setup endpoints at SS by cause, at
placement with ideal clocks (``reports/3_place.causes.rpt``, endpoints
within 250 ps):

.. list-table::
   :header-rows: 1

   * - level, cause
     - endpoints
     - slack
     - worst path
   * - top, ingress
     - 23
     - +100.1 ps
     - ``u_ingress.ingress_key[77]`` to ``u_ingress.lk_count[19]``
   * - top, walker
     - 275
     - +106.7 ps
     - node macro ``u_bank1_macro1`` read data to ``u_walker.context_outcome[0]``
   * - top, ports in
     - 35
     - +114.5 ps
     - ``desc_valid`` to ``u_ingress.slot_owed``
   * - top, ports out
     - 55
     - +118.1 ps
     - ``u_slice3/scan_out[0]`` to ``scan_out[12]``
   * - top, crossings
     - 5
     - +180.9 ps
     - ``u_apb.request_op[2]`` to ``u_core_regs.acknowledge``
   * - top, merge
     - 0
     -
     - every merge endpoint within 250 ps starts at ``vrd_ready`` or a slice (ports)
   * - slice, loop
     - 19
     - +235.0 ps
     - ``u_pipe.r_set[0]`` to ``u_pipe.p_data[38]``
   * - slice, SRAM read
     - 96
     - +167.7 ps
     - ``u_key_way1_bank1`` read data to ``lk_owed[4]``
   * - slice, ports in and out
     - 108 and 190
     - +170.6 and +173.6 ps
     - ``rq_credit`` to ``u_reqq.credits[1]``; ``lk_credit[1]`` to its port

After the tree and repair at global route the stage reports read:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
     - overflow
   * - slice
     - +127.5 ps
     - +6.1 ps
     - +2.2 ps
     - 0
   * - top
     - +12.9 ps (``rst_n`` to its synchronizer); +66.6 ps core
       (``u_walker.context_outcome[1]``)
     - +15.5 ps
     - +4.2 ps
     - 0

Timing was met with margin on every register path, and the one tight
path, the bound of ``rst_n``, met too, so the plan's fixes (a Vt plan
change, macro positions, useful skew, RTL) were held back and routing went
ahead.

Final layout and sign-off
-------------------------

Worst setup endpoints at SS by cause in the final layouts, on the final
extraction (``reports/6_final.causes.rpt``):

.. list-table::
   :header-rows: 1

   * - level, cause
     - slack
     - worst path
   * - top, reset bound
     - +21.0 ps
     - ``rst_n`` to ``u_core_reset.first_stage``
   * - top, walker
     - +59.7 ps
     - node macro ``u_bank1_macro0`` read data to ``u_walker.context_outcome[1]``
   * - top, slices into the top
     - +72.9 ps
     - ``u_slice0/ctl_scrub_done`` to ``u_core_regs.acknowledge``
   * - top, ports in
     - +76.4 ps
     - ``desc_valid`` to ``u_ingress.desc_ready``
   * - top, ports out
     - +107.8 ps
     - ``u_merge.vrd_result[6]`` to ``vrd_result[6]``
   * - top, ingress
     - +164.8 ps
     - ``u_ingress.ingress_key[77]`` to ``u_ingress.lk_count[19]``
   * - slice, ports in
     - +127.0 ps
     - ``ctl_gen[3]`` to ``u_pipe.c_expire_by_gen[15]``
   * - slice, loop
     - +168.9 ps
     - ``u_pipe.c_key[53]`` to ``u_pipe.w_meta[56]``

Sign-off (``build/signoff/NAME/report.json``) and the project's flat
timing (``reports/flat_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - ``sgc_slice_1ghz``
     - +126.9 ps
     - +4.3 ps
   * - ``sgc_top_1ghz``
     - +15.3 ps, ``rst_n`` to ``u_core_reset.first_stage``
     - +4.3 ps, ``u_ingress.ingress_key[113]`` to ``u_hash.hash_key[113]``
   * - flat, top and four slices
     - +5.8 ps, the same bound
     - +4.3 ps, the same path

Flat timing reads the ``rst_n`` bound 9.5 ps tighter than the top alone:
its port budget counts from the mean clock arrival of the registers, which
flat timing takes over the slices' flops as well (465 ps at SS). The path
inside the top is the port buffer, two SLVT inverters and one hold buffer,
106 ps; the rest of the period goes to the 400 ps port budget and the
clock arrival that it counts from, so the logic is not what limits it.

The other figures of the grade:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - boundary, views minus flat
     - at most 0.13 ps better (setup), 0.19 ps better (hold), bar 1 ps
   * - top's ports, view minus own
     - from -31.6 ps (``rst_n``, pessimistic) to +0.37 ps (setup), -0.80 to
       +0.69 ps (hold), bar 1 ps
   * - clock, flat, SS
     - insertion 488 ps, skew 50 ps
   * - SLVT
     - slice 2.4%, top 11.3%, whole 3.6%
   * - placed cells
     - 25,264 per slice, 16,537 top, 117,593 in all
   * - power at TT (estimate)
     - slice 46.6 mW, top 237.0 mW
   * - static IR drop (estimate)
     - slice 0.80%, top 1.39%
   * - footprint against release 1.0.1's top
     - die and all 324 pins equal, clock pin ``clk`` on M4 at 2.64 um

.. image:: img/g1ghz_top_final.png
   :width: 900
   :alt: routed top of the 1 GHz grade

.. image:: img/g1ghz_top_place.png
   :width: 900
   :alt: placed top of the 1 GHz grade

.. image:: img/g1ghz_slice_final.png
   :width: 400
   :alt: routed slice of the 1 GHz grade

.. image:: img/g1ghz_slice_place.png
   :width: 400
   :alt: placed slice of the 1 GHz grade

SLVT share of release 1.0.1's top
---------------------------------

The top's SLVT share rose from 5.9% in release 1.0 to 9.3% in release
1.0.1. Release 1.0's top was rebuilt in a scratch clone, where it gave the
recorded 1,017 SLVT of 17,374 cells, and each commit between the releases
was built on its own. The extra cells all appear at global route, in the
setup repair, which resizes cells across the design:

.. list-table::
   :header-rows: 1

   * - setup repair at global route
     - 1.0
     - 1.0.1
   * - worst slack before it
     - -120.4 ps
     - -55.3 ps
   * - cells resized
     - 746
     - 1,392
   * - existing cells turned SLVT
     - 372
     - 810
   * - SLVT repair buffers (``rebuffer*``) in the final top
     - 289
     - 699

No one commit or setting causes the rise. The views with derates
(``0cf0fb4``) added 320 SLVT cells, the held port buffers with the 4 ps
hold guard (``4599da8``) removed 44, and the new extraction that resynthesized
the top (``833bc02``) added 280. The top's placement at other seeds gave
4.8%, 6.4% and 6.4% for release 1.0.1 and 4.9% to 7.0% for release 1.0, so
the repair's SLVT count moves by about two points from one placement to
the next, and 9.3% is a high draw. About 0.3 points come from the 530
fewer LVT hold buffers alone. One seed of 1.0.1 (2) stopped at placement
with scan chain 16 broken after 313 flops; that was not traced. The
grade's Vt plan (implementation plan, section Speed grade 2.0) gives the
top a budget of 15% to hold this spread.

The testbench at 1.0 ns
-----------------------

The locked bench fails one test at 1.0 ns, in its own stimulus checks::

   BENCH FAIL fast_path_resets cycle 13248: stimulus: no qualified descriptor inside the window of the change at 12588.300 ns
   BENCH FAIL fast_path_resets cycle 21153: stimulus: the core reset ended before CTRL was accessed

The test holds the core reset for 200 core cycles while it makes five APB
accesses (200 ns at 1.0 ns, 250 ns at 1.25 ns), and it asks for at least
one descriptor accepted in the one-period window before the APB reset's
change of ``CTRL``. Both hold at 1.25 ns. No check of the design fails,
and every other test passes, with the bench's figures at 1,000 hit
lookups per 1,000 cycles, a hit latency of 8 cycles and a walk interval
of 14 cycles. The same failure stops coverage, gate-level simulation of
that test, and mutants, whose run without a mutant must pass first. These
items stand in ``tb/pending`` and the grade's verdict is open in them.
Revision 1.1's RTL is mutated and its coverage measured at 1.25 ns in
``sgc_slice_eco`` and ``sgc_top_eco``.

Not done
--------

* No floorplan, clock (useful skew), Vt or RTL change was tried, since none
  was needed.
* The runs of this record wrote no ``runs/signoff.csv`` rows, so their
  ``record`` check failed; the grade's figures were then recorded by a run
  of each level with ``--record`` (commit ``ec05dd5``), which gave
  ``SIGNOFF OPEN`` at both levels, open only in the bench's rows.
* The top's ``levels`` check follows the slice's verdict: it failed in the
  first top run, while the slice's report said FAIL on its record, and is
  open once the slice is open ("listed at the block's level").
