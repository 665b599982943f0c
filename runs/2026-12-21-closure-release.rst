Closure and release 1.0: one clean make signoff of both revisions
==================================================================

This run did not reach the end in one command (below); the release comes
from a later clean run of commit ``b5e36ff`` that passed all four
configurations, run record ``2026-12-21-release``. The fixes and the
figures before and after in this record stand for both runs.

The design was built and signed off from a fresh clone of commit
``2250772`` with ``build/`` linked to an empty folder, by one command that
make started and nothing else touched::

   make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

It built both levels of revision 1.0 to GDS, ran the sign-off command on
each (slice first), ran the project's own scripts, then made revision 1.1
by the ECO stage on the routed databases and did the same for it. Every
configuration ran with ``--release``, which compares the figures with
``runs/signoff.csv``. A release run cannot record, so the figures were
recorded beforehand from the same layouts built in the working tree (the
top's layout was built twice from the same inputs and came out
byte-identical). The command took 4,664 s and stopped at the top's ECO:

* ``sgc_top_eco`` failed ``clocks``: the enable's synchronizer was
  clocked from a net high in the register tree, 66 ps ahead of the mean
  arrival of the port registers (the limit is 62.5 ps). The ECO stage now
  takes the leaf whose arrival lies nearest its clock's mean (commit
  ``cc03a30``); the two flops then arrive within 2 ps of it.
* It also failed ``record``, because the ECO goal's figure had not been
  recorded for the top.

The ECO part was then run again in the same clean build, at commit
``cc03a30``: the ECO stage of both levels and the release run of
``sgc_slice_eco``. The top's ECO figures were then recorded by a partial
run with ``--record`` in that build (commit ``c23e5c6``), and the release
run of ``sgc_top_eco`` and the own scripts of revision 1.1 followed.
The base's runs and scripts were not repeated; nothing they read changed.

.. image:: img/rel_top_final.png
   :width: 700

.. image:: img/rel_slice_final.png
   :width: 300

Verdict lines::

   commit 2250772, one make signoff:
   SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  clocks       15 of 16 items passed, 531 s
           fail port_skew/func/SS/clk: 0.065589 ns (at most 0.0625), u_fast_path_sync.first_stage$_DFF_P_/CLK at 0.3762, mean 0.4418; 1 of 217 port registers over
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_changed
   SIGNOFF FAIL sgc_top_eco (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, faults

   ECO part again, same build, commits cc03a30 (slice) and c23e5c6 (top, adding the top ECO's record):
   SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own scripts on both revisions::

   revision 1.0                                            revision 1.1
   scan shift of sgc_slice: 4 chains pass                  scan shift of sgc_slice: 4 chains pass
   scan shift of sgc_top: 20 chains pass                   scan shift of sgc_top: 20 chains pass
   xprop: pass, 32 of 32 verdicts returned                 xprop: pass, 32 of 32 verdicts returned
   SLVT 1.8% slice, 5.9% top: pass                         SLVT 1.7% slice, 5.8% top: pass
   slice 122.148 x 183.330 um, 1.501:1, 54.3%: pass        the same: pass
   top 570.024 x 228.690 um, 2.493:1, channels 6.588 um,   the same: pass
     pin sides, clk 2.640 um from its corner: pass
   flat timing SS setup +39.5 ps, FF hold +5.5 ps          SS setup +40.1 ps, FF hold +5.5 ps
   flat clock SS 518.9 ps, skew 64.6 ps (35,152 sinks)     SS 518.9 ps, skew 64.6 ps (35,158 sinks)
   boundary hold into a slice, views against flat: -7.8 to -9.4 ps

Fixes that this run closes
--------------------------

* GDS merge. The top's merge read the slice's GDS into the same layout, so
  every standard cell and via that both used got its shapes twice (110
  structures). The slice is now read apart and copied in as one structure;
  cells of the same name and shapes are referenced, others are renamed. A
  check in the GDS stage fails on a repeated structure name or a structure
  whose elements all repeat. On the previous top GDS it failed::

     error: AND2x2_ASAP7_75t_L is defined 2 times over (each of its 160 elements appears 2 times or a multiple)
     ... 110 structures in all

  and it passes on both levels and both revisions here, where DRC and LVS
  pass on the new merge. The top's GDS went from 145,540,854 bytes to
  139,471,004 bytes; most of it is real content (1.08 million via and cell
  references at the top, 0.64 million in the slice), not duplicates.
* Timing views. The top's constraints give the clock ports their driving
  cell only outside a view session, as the slice's already did, so neither
  level's views count the driver into every arc. Boundary hold at FF read
  through the slices' views against flat timing (``make top-boundary-hold``)::

     block      into      views     flat flat-views
     u_slice0   slice      33.9     25.2     -8.7
     u_slice0   top        87.3     86.7     -0.6
     u_slice1   slice      22.5     13.3     -9.2
     u_slice1   top        77.4     76.8     -0.6
     u_slice2   slice      34.4     26.6     -7.8
     u_slice2   top        49.6     49.0     -0.6
     u_slice3   slice      27.4     18.0     -9.4
     u_slice3   top        27.9     27.1     -0.8

  Into a slice the views stay 7.8 to 9.4 ps optimistic, because the top's
  late derate cannot reach the clock tree behind a timing check inside a
  view. The top's hold guard covers it (below), and the integration notes
  say so.
* Run reports. ``report_corner_timing`` took the first path group at each
  corner. It now takes the worst over every group and names it. Rerun on
  the previous final databases of both levels it gave the same figures as
  before, since ``clk`` was the worst group at every corner there, so no
  figure in ``runs/`` or in the README changed because of it; the older
  records' figures of intermediate stages were not recomputed, as those
  databases no longer exist.
* Hold margin. The post-route round repairs every end within a guard of
  missing hold at FF: 5 ps in the slice and 10 ps at the top, derived in
  the implementation plan (section Hold margins). It cost 592 hold buffers
  in the slice (11 before; cell area 4,604 to 4,638 um2, utilization 54.1%
  to 54.3%, setup at SS unchanged at +223 ps) and 456 at the top. The top's
  worst setup at SS is now the bound of ``rst_n`` to its synchronizer's
  first stage, +61 ps (it was +129 ps on a core path), because its input
  got a delay cell for hold.
* Two faults that a first clean run found. That run (commit ``55307e5``,
  with the thread count forced to 6 at both levels) passed the slice and
  failed the top on ``electrical`` (two routed nets at 0.352 and 0.323 ns
  against 0.32, and ``desc_valid`` without a port buffer, which the
  placement's setup repair had removed) and on ``record``. Ports are now
  buffered again after the last repair of placement, and the post-route
  round repairs slew and load with a 5% margin beside hold.
* CI now runs coverage at both levels, mutants at both levels, the
  revision 1.1 bench at both levels and its trace cases. A clean clone took
  657 s (11 minutes) with ``.ci/run``, all nine steps passing.
* The refused node read and the held commit are tested (run record
  ``2026-12-21-bench-directed``), and crosstalk is addressed in the
  integration notes (section Crosstalk).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``2026-12-20-*-route-signoff``)
     - after, revision 1.0
     - after, revision 1.1
   * - setup slack at SS, slice / top
     - +223 / +129 ps
     - +223.0 / +61.4 ps (+143 ps on core register paths)
     - +169.4 / +61.5 ps
   * - hold slack at FF, slice / top
     - +2.4 / +2.1 ps
     - +5.6 / +10.4 ps
     - +5.5 / +10.5 ps
   * - flat setup at SS, flat hold at FF
     - +108 / +2.1 ps
     - +39.5 / +5.5 ps
     - +40.1 / +5.5 ps
   * - flat insertion and skew at SS
     - 504 / 64 ps
     - 519 / 65 ps
     - 519 / 65 ps
   * - placed cells, slice / top
     - 25,072 / 15,795
     - 25,653 / 17,374
     - 25,705 / 17,401
   * - slice utilization
     - 54.1%
     - 54.3%
     - 54.3%
   * - static drop, top / slice (estimate)
     - 1.12% / 0.65%
     - 1.12% / 0.65%
     - 1.12% / 0.65%
   * - power at TT (estimate)
     - 190.8 mW
     - 190.8 mW
     - 190.8 mW
   * - top GDS
     - 145,540,854 bytes, 110 structures defined twice
     - 139,471,004 bytes
     - 139,595,576 bytes
   * - mutants, top / slice (all and control)
     - 28/30, 18/20 / 26/30, 17/20
     - 28/30, 18/20 / 27/30, 17/20
     - 28/30, 18/20 / 27/30, 18/20
   * - top coverage, lines and branches
     - 98.5% / 98.2%
     - 99.2% / 98.9%
     - 99.2% / 99.0%

Wall time of each stage
-----------------------

From the time stamps of the make output:

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 5 s
     - 2 s
   * - floorplan and power grid
     - 1 s
     - 2 s
   * - placement, scan stitching, repair
     - 11 s
     - 13 s
   * - clock tree
     - 21 s
     - 19 s
   * - global route
     - 9 s
     - 14 s
   * - detailed route and post-route repair
     - 10 s
     - 21 s
   * - fill and final database
     - 5 s
     - 7 s
   * - GDS, views and pictures
     - 32 s
     - 56 s
   * - sign-off, revision 1.0
     - 639 s
     - 1,302 s (DRC alone 1,296 s)
   * - own scripts, revision 1.0
     - 72 s for both levels
     -
   * - ECO synthesis and ECO stage, with GDS and views
     - 55 s
     - 41 s
   * - sign-off, revision 1.1
     - 793 s (the run again)
     - 1,282 s (the run again)
   * - own scripts, revision 1.1
     - 90 s for both levels
     -
