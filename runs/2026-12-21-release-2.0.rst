Release 2.0: the 1 GHz grade beside release 1.0.1, one clean make signoff
==========================================================================

Release 2.0 adds the 1 GHz speed grade of revision 1.1 (run record
``2026-12-21-grade-1ghz``) to the four configurations of release 1.0.1.
Its figures were recorded first, by a run of each of its two levels with
``--record`` in the working build (commit ``ec05dd5``), since the grade's
configurations had no rows in ``runs/signoff.csv``. The release's own
figures did not move.

Release run
-----------

A fresh clone of commit ``ec05dd5`` was built and signed off with
``build/`` linked to an empty folder, by one command, followed by the
hand-off in the same build::

   make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` ended with exit code 0 after 4,890 s (82 minutes). It
built both levels of revision 1.0 to GDS, signed them off and ran the own
scripts and self-tests, did the same for revision 1.1 by the ECO stage,
and then built the grade from synthesis, signed off both its levels and
ran the own scripts on it. The release's four runs took ``--release``,
and their ``record`` check found every figure as recorded. The grade's
two runs took ``GRADE_SIGNOFF_FLAGS``, which is ``SIGNOFF_FLAGS`` without
``--release``, because the locked testbench's rows in ``tb/pending`` are
open and a run with ``--release`` allows nothing open; their ``record``
check found every figure as recorded. All six routed DEFs are
byte-identical to those of the working build (release 1.0.1's four from
its record run, the grade's from its recording runs). Verdict lines::

   SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN sgc_slice_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sgc_top_1ghz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults

The grade's open items are the rows of ``tb/pending``: the test
``fast_path_resets`` fails its own stimulus checks at a 1.0 ns core clock
(see the grade's record), and with it the bench item, the coverage runs,
the gate-level runs of that test and the mutants check, which needs a
passing run without a mutant. The top's ``levels`` check is open because
the slice's run is open. Every other check passed at both levels,
``frozen`` (ports, pins, pin order and outline against release 1.0.1's top)
among them.

Worst paths of the grade (``build/signoff/NAME/report.json`` and the own
flat timing)::

   sgc_slice_1ghz  setup/func/SS 0.12695 ns, ctl_gen[3] to u_pipe.c_expire_by_gen[15]$_DFF_P_/D
                   hold/func/FF  0.004347 ns, u_wbuf.g_entry[5].data_q[195]$_DFF_P_/QN to u_key_way1_bank1.u_macro/wd_in[67]
   sgc_top_1ghz    setup/func/SS 0.01533 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
                   hold/func/FF  0.004328 ns, u_ingress.ingress_key[113]$_DFF_P_/QN to u_hash.hash_key[113]$_DFF_P_/D
   flat            setup at SS   5.8 ps, rst_n to u_core_reset.first_stage$_DFF_P_/D
                   hold at FF    4.3 ps, u_ingress.ingress_key[113]$_DFF_P_/QN to u_hash.hash_key[113]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - placed cells
     - SLVT
     - power at TT (estimate)
     - static drop (estimate)
   * - ``sgc_slice``
     - +223.0 ps
     - +5.6 ps
     - 25,653
     - 1.8%
     - 37.53 mW
     - 0.65%
   * - ``sgc_top``
     - +140.6 ps
     - +1.5 ps
     - 16,844
     - 9.3%
     - 190.9 mW
     - 1.12%
   * - ``sgc_slice_eco``
     - +169.4 ps
     - +5.5 ps
     - 25,705
     - 1.7%
     -
     -
   * - ``sgc_top_eco``
     - +140.7 ps
     - +5.2 ps
     - 16,866
     - 9.3%
     -
     -
   * - ``sgc_slice_1ghz``
     - +126.9 ps
     - +4.3 ps
     - 25,264
     - 2.4% (budget 10%)
     - 46.64 mW
     - 0.80%
   * - ``sgc_top_1ghz``
     - +15.3 ps
     - +4.3 ps
     - 16,537
     - 11.3% (budget 15%)
     - 237.0 mW
     - 1.39%

The grade's whole block, four slices and the top, holds 117,593 placed
cells, 3.6% of them SLVT.

Own scripts
-----------

Every own script passed on all three, and each self-test failed as it
should on its broken input. On the grade, in the order of the run:

.. code-block:: text

   scan shift of sgc_slice: 4 chains pass
   scan shift of sgc_top: 20 chains pass
   xprop: pass, 55998 samples known, 32 of 32 verdicts returned
   outline           pass  die 122.148 x 183.330 um, 1.501:1
   utilization       pass  54.1% of a 119.988 x 180.090 um core
   pins              pass  457 pins (*) on the south edge
   outline           pass  die 570.024 x 228.690 um, 2.493:1
   channels          pass  4 slices, channels 6.588 6.588 6.588 um
   west pins         pass  237 pins (desc_* apb_* pclk presetn) on the west edge
   east pins         pass  42 pins (vrd_*) on the east edge
   scan pins         pass  41 pins (scan_*) on the south edge, west half
   clock pin         pass  clk 2.640 um from the south-west corner
   sgc_slice      25264   24665     599       0        2.4%  pass    build/1ghz/sgc_slice/6_final.v
   sgc_top        16537   14669    1868       0       11.3%  pass    build/1ghz/sgc_top/6_final.v
   whole         117593  113329    4264       0        3.6%  pass    1 x sgc_top + 4 x sgc_slice
   die: 570.024 x 228.690 um (130358.8 um2), released 570.024 x 228.690 um
   pins: 324 against 324 released, on M4, M5, M9; 324 in place
   clock pin clk: M4 (0.000, 2.640) to (0.084, 2.664) um
   footprint: equal to the released layout
   SS            5.8        0.0       21.3        0.0            0   (flat timing)
   FF          222.6        0.0        4.3        0.0            0
   SS     all                35158                         487.7  skew 50.3   (flat clock)
   boundary setup at SS: pass; ... at most 0.13 ps better than flat timing, against a bar of 1 ps
   boundary hold at FF: pass; ... at most 0.19 ps better than flat timing, against a bar of 1 ps
   setup at SS, 221 inputs: view-own from -31.59 ps (rst_n) to 0.37 ps (scan_in[19])
   hold at FF, 221 inputs: view-own from -0.80 ps (apb_paddr[10]) to 0.09 ps (desc_valid)
   footprint: fails as expected: error: pin vrd_valid moved: M4 at (0.000, 3.504) um, released M4 at (569.940, 3.504) um
   vt_budget: fails as expected: error: SLVT cells exceed 15% of the cells

On the release, the 15 self-tests of release 1.0.1 failed as expected, with
the same messages as in its record.

Hand-off
--------

``make handoff`` ended with exit code 0 after 414 s. It read each of the
twelve hand-off SDCs (three revisions, two levels, two modes) alone in a
plain OpenSTA session, and all passed within 0.05 ps of the final reports;
the grade's lines::

   hand-off SDC 2.0 sgc_slice func: pass, setup at SS 126.97 ps (final report 127.0), hold at FF 4.35 ps (final report 4.3), read without messages, every endpoint constrained
   hand-off SDC 2.0 sgc_slice shift: pass, setup at SS 5726.97 ps (final report 5727.0), hold at FF 4.35 ps (final report 4.3), read without messages, every endpoint constrained
   hand-off SDC 2.0 sgc_top func: pass, setup at SS 15.87 ps (final report 15.9), hold at FF 4.33 ps (final report 4.3), read without messages, every endpoint constrained
   hand-off SDC 2.0 sgc_top shift: pass, setup at SS 201.31 ps (final report 201.3), hold at FF 4.33 ps (final report 4.3), read without messages, every endpoint constrained

It then wrote ``build/handoff/1.0``, ``1.1`` and ``2.0``, nine files for
each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both
modes' SDCs.

CI
--

``.ci/run`` on clean clones with ``HOME=/nonexistent``: 960 s at
``7796d03`` on an otherwise idle machine (``ci: 14 passed, 0 failed``),
and 1,021 s at ``ec05dd5`` and 1,318 s at ``948f08c`` beside layout runs on
the same machine. The top's mutants check on one core took 957 s, 1,016 s
and 1,312 s of that; the other steps, the grade's slice through placement
and the grade's early sign-off of both levels among them, ended within
about 7 to 9 minutes.

Not done
--------

* The grade is not signed off: its bench, coverage, gate-level and mutants
  items stay open while the locked testbench fails its own stimulus at
  1.0 ns.
* No floorplan, clock, Vt or RTL change was made for the grade, since the
  present flow met its timing.
