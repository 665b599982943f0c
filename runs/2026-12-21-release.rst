Release 1.0: one clean make signoff that passes all four configurations
======================================================================

The previous release run (run record ``2026-12-21-closure-release``)
stopped at the top's ECO and its ECO part was run again in the same build,
so release 1.0 did not yet come from one command. This run is that one
command. A fresh clone of commit ``b5e36ff`` was built and signed off with
``build/`` linked to an empty folder, by one command that make started and
nothing else touched::

   make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

It built both levels of revision 1.0 to GDS, ran the sign-off command on
each (slice first), ran the project's own scripts, then made revision 1.1
by the ECO stage on the routed databases and did the same for it. The
command ended with exit code 0 after 4,441 s (74 minutes). Every
configuration ran with ``--release``. A release run cannot record; its
``record`` check compared every figure with ``runs/signoff.csv`` and found
each one recorded, so the recorded figures are this run's.

The command was then run once more in the same way, on a fresh clone of
commit ``d554b5c``, which adds the self-tests of the own scripts to
``make signoff`` and pins the thread count against make's command line. It
ended with exit code 0 after 4,458 s, with the same four verdicts and the
same figures, and its routed DEFs of all four databases are byte-identical
to the first run's::

   04:57:06 SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   05:18:17 SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   05:34:44 SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   05:56:29 SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   EXIT 0 after 4458 s

Everything below comes from the first run (commit ``b5e36ff``) unless it
says otherwise; the second run gave the same lines.

Verdict lines of the first run, in the order the run gave them::

   03:32:17 SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   03:53:34 SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   04:10:04 SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   04:32:02 SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   EXIT 0 after 4441 s

The reasons the reports give for the checks that did not apply: ``frozen``,
the base's configuration freezes nothing; ``antenna``, the kit has no
antenna rules; ``rebuilt``, no rebuilt view is listed; ``levels`` (slice
only), no macro is a hardened block; ``faults``, no fault is listed in the
configurations (the project's own checks are seen to fail on the broken
inputs that ``checks/faults.py`` writes, by ``make checks-selftest``,
below).

Excerpts of the reports (``build/signoff/NAME/report.json``)::

   sgc_slice      slack  setup/func/SS   0.22303 ns, wk_result[23] to u_pipe.r_result[23]$_DFF_P_/D
                  equiv  registers       7791 of 7791 registers' next states proved equal to the synthesised netlist
                  goals  die_area_um2    22393 (at most 22400)
                  clocks port_skew/func/SS/clk 0.012882 ns (at most 0.0625); 0 of 450 port registers over
   sgc_top        slack  setup/func/SS   0.061406 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
                  equiv  registers       4152 of 4152 registers' next states proved equal to the synthesised netlist
                  goals  die_area_um2    1.3036e+05 (at most 1.304e+05)
                  clocks port_skew/func/SS/clk 0.018111 ns (at most 0.0625); 0 of 216 port registers over
   sgc_slice_eco  slack  setup/func/SS   0.16936 ns, u_pipe.c_key[75]$_DFF_P_/QN to lk_credit[0]$_DFF_P_/D
                  goals  eco_cells_changed 58 (at most 200)
                  frozen ports, pins, pin_order, outline: 0 changes each
   sgc_top_eco    slack  setup/func/SS   0.061512 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
                  goals  eco_cells_changed 35 (at most 50)
                  frozen placement, clock_tree: 0 changes each
                  clocks port_skew/func/SS/clk 0.01805 ns (at most 0.0625); 0 of 217 port registers over

Figures of the run (``report.json``; worst hold over the corners, at FF):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold
     - cells changed by the ECO
     - die area (um2)
     - power at TT (estimate)
   * - ``sgc_slice``
     - +223.0 ps
     - +5.6 ps
     -
     - 22,393
     - 37.53 mW
   * - ``sgc_top``
     - +61.4 ps
     - +10.4 ps
     -
     - 130,359
     - 190.81 mW
   * - ``sgc_slice_eco``
     - +169.4 ps
     - +5.5 ps
     - 58 added, 0 moved (6 removed, 1 resized)
     - 22,393
     - 37.53 mW
   * - ``sgc_top_eco``
     - +61.5 ps
     - +10.5 ps
     - 35 added, 0 moved (8 removed, 2 resized)
     - 130,359
     - 190.83 mW

The routed DEFs of all four databases are byte-identical to those of the
earlier run's working build, so the layout pictures of run record
``2026-12-21-closure-release`` show these databases; the change pictures of
the ECO below are this run's.

.. image:: img/eco_slice_changes.png
   :width: 300

.. image:: img/eco_top_changes.png
   :width: 700

The project's own scripts
-------------------------

From the same command's output, on the final databases::

   revision 1.0                                            revision 1.1
   scan shift of sgc_slice: 4 chains pass                  scan shift of sgc_slice: 4 chains pass
   scan shift of sgc_top: 20 chains pass                   scan shift of sgc_top: 20 chains pass
   xprop: pass, 32 of 32 verdicts returned                 xprop: pass, 32 of 32 verdicts returned
   SLVT 1.8% slice, 5.9% top: pass                         SLVT 1.7% slice, 5.8% top: pass
   slice 122.148 x 183.330 um, 54.3%, pins south: pass     the same: pass
   top 570.024 x 228.690 um, channels 6.588 um,            the same: pass
     pin sides, clk 2.640 um from its corner: pass
   GDS structures, each defined once: pass at both levels  the same: pass
   flat timing SS setup +39.5 ps, FF hold +5.5 ps          SS setup +40.1 ps, FF hold +5.5 ps
   flat clock SS 518.9 ps, skew 64.6 ps (35,152 sinks)     SS 518.9 ps, skew 64.6 ps (35,158 sinks)
   boundary hold into a slice, views against flat: -7.8 to -9.4 ps

Self-tests of the own scripts
-----------------------------

Each own script was then run once on a broken copy of its input, in the
first run's build, by ``make checks-selftest`` at commit ``9edefff``
(57 s). The four flat self-tests are new in that commit, and ``make
signoff`` now runs the self-tests after the own scripts: the second run
(commit ``d554b5c``) ran them so, with the same results. Every one failed
with the message that names its fault::

   scan_cut:        chain 1 is cut after 1670 flops
   scan_enable:     chain 1 does not return its pattern
   xprop:           unknown: vrd_valid = x at 85.000 ns
   vt:              SLVT cells exceed 25% of the cells
   outline:         east pins: vrd_valid is not on the east edge
   gds_structures:  INVx1_ASAP7_75t_L is defined 2 times over
   flat_timing:     flat timing at SS: setup misses by 128.8 ps        (clk at 1,000 ps)
   flat_hold:       flat timing at FF: hold misses by 13.7 ps          (hold uncertainty 30 ps)
   flat_parasitics: flat timing at FF: 4 nets without parasitics       (one net of the slice's SPEF dropped)
   flat_clock:      flat clock at SS: insertion 719.9 ps over 600      (200 ps of source latency)

The boundary hold report had no bar of its own in these runs; it failed
only where a figure was missing, and no broken input was tried for it.
Commit ``3308bf0`` gives it a bar and two self-tests (run record
``2026-12-21-ci-mutants-boundary``).

Hand-off
--------

``make handoff`` then ran in the same build and took 39 s (26 s after the
second run). It wrote, for
each revision (``build/handoff/1.0`` and ``1.1``) and for both ``sgc_top``
and ``sgc_slice``: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF at
SS, TT and FF, and the SDC of modes func and shift (22 files and about
520 MB a revision).

Wall time of each stage
-----------------------

From the time stamps of the make output:

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 3 s
     - 2 s
   * - floorplan and power grid
     - 1 s
     - 1 s
   * - placement, scan stitching, repair
     - 10 s
     - 14 s
   * - clock tree
     - 17 s
     - 18 s
   * - global route
     - 8 s
     - 14 s
   * - detailed route and post-route repair
     - 11 s
     - 20 s
   * - fill and final database
     - 4 s
     - 7 s
   * - GDS with its structure check, views and pictures
     - 35 s
     - 60 s
   * - sign-off, revision 1.0
     - 695 s (DRC 548 s)
     - 1,137 s (DRC 1,137 s)
   * - own scripts, revision 1.0
     - 70 s for both levels
     -
   * - ECO synthesis, ECO stage, GDS, views and pictures
     - 49 s
     - 57 s (with the change pictures of both levels)
   * - sign-off, revision 1.1
     - 809 s (DRC 557 s)
     - 1,274 s, after 44 s for the top's GDS (DRC 1,272 s)
   * - own scripts, revision 1.1
     - 66 s for both levels
     -
