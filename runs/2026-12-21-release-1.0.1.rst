Release 1.0.1: hand-off corrections, one clean make signoff
===========================================================

Release 1.0 (run record ``2026-12-21-release``) was signed off, but its
hand-off had faults that chip integration would send back: the slices'
timing views read hold into a slice 7.8 to 9.4 ps better than flat
timing, the hand-off SDCs sourced a file of the sign-off installation and
read a flow variable, the same SPEF was delivered under three corner
names, the placed size had no breakdown, and the records named no worst
flat path. Release 1.0.1 corrects them with no change to the RTL of either
revision. This record gives what each fix changed, the run that recorded
the new figures, and the release run.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - what it changed
   * - timing views with the level's derates (``flow/common/timing_view.tcl``)
     - Each model's setup and hold checks now carry the derated clock tree
       and data paths inside the block, as flat timing does; the delay arcs
       stay underated for the reader to derate. The two raw resets, whose
       bounds ignore clock latency, have their setup checks moved by the
       capture clock's latency (``flow/common/view_bounds.py``). Boundary
       hold into a slice went from 7.8 to 9.4 ps optimistic to at most
       0.14 ps (table below).
   * - final extraction and timing as sign-off does them (``extract.tcl``,
       ``final_timing.tcl``)
     - One SPEF a level, from the DEF with the kit's rules, which the
       views, the final reports and the hand-off all read; final timing one
       corner a session. The router's own extraction had left the views up
       to 1.6 ps optimistic against flat timing on sign-off's extraction.
   * - top hold guard 10 to 4 ps (``flow/top/route_settings.tcl``)
     - 3 hold buffers at the top's post-route repair instead of 456, 1,994
       at the top in all instead of 2,642. The guard's derivation is in the
       implementation plan, section Hold margins. With this change and the
       next, the post-route repair no longer put a delay cell on the bound
       of ``rst_n``, the top's worst setup path at SS, which went from +61.4
       to +140.6 ps (sign-off); the two changes were not run apart.
   * - port buffers held beside their pins (``flow/common/pins.tcl``)
     - The top's port nets stay short wires to a buffer within 10 um of the
       pin, so the top's own view, which shows a port net only as pin
       capacitance, reads every port within 1 ps of the top's own timing.
   * - slew repair with the scan enable free (``with_scan_enable_free``)
     - Found on the way: with the 4 ps guard the top failed sign-off's
       electrical check, three loads of the scan enable's buffer tree at
       0.329 ns against 0.32 at SS. Under the functional mode's case
       analysis the router's timer gave that tree's BUFx2 driver no slew
       (0 ps against 256 ps in sign-off's timer), so no repair saw the net.
       The post-route and ECO repairs now lift that case analysis; the top's
       post-route repair then mended 9 nets, and the electrical check passes.
   * - hand-off SDC written out (``flow/handoff/merge_sdc.py``)
     - Plain SDC from the final timing sessions. A timer keeps one
       reference pin a port and clock, and the SS and FF sessions chose
       different pins for 236 port delays of the top and 456 of the slice:
       a first merge that kept both pins made hold at FF read -3.05 ps
       against +1.2 ps. Each port now names the FF session's pin, with the
       maximum delay moved by the two pins' late clock arrivals at SS.
   * - ECO frozen exceptions (``signoff/sgc_top_eco.toml``)
     - They follow the new base: they name the eight cells that the ECO's
       changes report gives as removed, the one it moved and its three new
       flops, and the frozen check passes.

Recording run
-------------

The figures moved, so they were recorded first, by a whole run in the
working build at commit ``4e28088`` with the documents of this record not
yet written::

   make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

It ended with exit code 0 after 4,255 s, with ``SIGNOFF PASS`` for all four
configurations, and wrote ``runs/signoff.csv`` (commit ``0bbc613``). A run
with ``--release`` refuses ``--record`` ("CI and releases compare figures
with the record; write it in a run of your own"), which is why the record
comes from a run of its own.

Release run
-----------

A fresh clone of commit ``0bbc613`` was built and signed off with
``build/`` linked to an empty folder, by one command and nothing else::

   make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

It built both levels of revision 1.0 to GDS, ran the sign-off command on
each (slice first), ran the project's own scripts and their self-tests,
then made revision 1.1 by the ECO stage on the routed databases and did
the same for it. It ended with exit code 0 after 4,697 s (78 minutes).
Every configuration ran with ``--release``; its ``record`` check found
every figure recorded. The routed DEFs of all four databases are
byte-identical to the recording run's. Verdict lines, in the order the run
gave them::

   SIGNOFF PASS sgc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The checks that did not apply, as in release 1.0: ``frozen``, the base
freezes nothing; ``antenna``, the kit has no antenna rules; ``rebuilt``, no
rebuilt view is listed; ``levels`` (slice), no macro is a hardened block;
``faults``, no fault is listed (the own checks' broken inputs are in the
self-tests below).

Excerpts of the reports (``build/signoff/NAME/report.json``)::

   sgc_slice      setup/func/SS 0.22303 ns, wk_result[23] to u_pipe.r_result[23]$_DFF_P_/D
                  hold/func/FF  0.005555 ns, u_wbuf.g_entry[5].data_q[283]$_DFF_P_/QN to u_wbuf.g_entry[2].data_q[317]$_DFF_P_/SI
   sgc_top        setup/func/SS 0.14062 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
                  hold/func/FF  0.001535 ns, scan_in[16] to u_ingress.ingress_key[24]$_DFF_P_/SI
   sgc_slice_eco  setup/func/SS 0.16936 ns, u_pipe.c_key[75]$_DFF_P_/QN to lk_credit[0]$_DFF_P_/D
                  hold/func/FF  0.005524 ns, u_wbuf.g_entry[5].data_q[283]$_DFF_P_/QN to u_wbuf.g_entry[2].data_q[317]$_DFF_P_/SI
   sgc_top_eco    setup/func/SS 0.14074 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
                  hold/func/FF  0.00518 ns, u_walker.g_slice[3].g_entry[0].entry[131]$_DFF_P_/QN to u_walker.buffer_read[1]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - placed cells
     - cells changed by the ECO
     - power at TT (estimate)
   * - ``sgc_slice``
     - +223.0 ps
     - +5.6 ps
     - 25,653
     -
     - 37.53 mW
   * - ``sgc_top``
     - +140.6 ps (+61.4 in 1.0)
     - +1.5 ps (+10.4 in 1.0)
     - 16,844 (17,374 in 1.0)
     -
     - 190.87 mW
   * - ``sgc_slice_eco``
     - +169.4 ps
     - +5.5 ps
     - 25,705
     - 58 added, 0 moved (6 removed, 1 resized)
     - 37.53 mW
   * - ``sgc_top_eco``
     - +140.7 ps (+61.5 in 1.0)
     - +5.2 ps (+10.5 in 1.0)
     - 16,866
     - 29 added, 2 moved (7 removed, 9 resized)
     - 190.89 mW

The slice's layout is the one of release 1.0: its figures are unchanged.

.. image:: img/rel101_top_final.png
   :width: 700

.. image:: img/rel101_top_place.png
   :width: 700

.. image:: img/rel101_eco_top_changes.png
   :width: 700

The routed top (the same layout as the recording run's), the top after
placement, and the cells that the ECO changed at the top.

Boundary timing, before and after
---------------------------------

Setup at SS and hold at FF across each slice's edge, worst slack in ps,
read through the slices' views and flat (``make top-boundary-timing`` and
``make eco-boundary-timing`` in the release run). Release 1.0 reported
hold only (run record ``2026-12-21-ci-mutants-boundary``, revision 1.0)::

                        release 1.0, hold      release 1.0.1, revision 1.0        revision 1.1
   block      into      views   flat  diff     views    flat  flat-views          flat-views
   setup at SS
   u_slice0   slice         -      -     -    313.05  313.08      0.03            0.02
   u_slice0   top           -      -     -    299.73  300.41      0.68            1.12
   u_slice1   slice         -      -     -    416.27  416.22     -0.05           -0.05
   u_slice1   top           -      -     -    374.26  374.61      0.35            0.34
   u_slice2   slice         -      -     -    590.15  590.09     -0.06           -0.06
   u_slice2   top           -      -     -    482.19  482.46      0.27            0.27
   u_slice3   slice         -      -     -    786.32  786.30     -0.02           -0.03
   u_slice3   top           -      -     -    379.55  379.99      0.44            0.44
   hold at FF
   u_slice0   slice      33.9   25.2  -8.7     23.11   23.13      0.02            0.01
   u_slice0   top        87.3   86.7  -0.6     96.46   96.33     -0.13           -0.14
   u_slice1   slice      22.5   13.3  -9.2     16.27   16.28      0.01            0.01
   u_slice1   top        77.4   76.8  -0.6     81.02   81.10      0.08            0.08
   u_slice2   slice      34.4   26.6  -7.8     24.78   24.79      0.01           -0.01
   u_slice2   top        49.6   49.0  -0.6     52.17   52.21      0.04            0.05
   u_slice3   slice      27.4   18.0  -9.4     23.08   23.08      0.00            0.00
   u_slice3   top        27.9   27.1  -0.8     29.18   29.19      0.01            0.01

   boundary setup at SS: pass; flat timing meets setup, and the views read it at most 0.06 ps better (both revisions)
   boundary hold at FF: pass; flat timing meets hold, and the views read it at most 0.13 ps better (0.14 in 1.1)

A positive difference is pessimism of the views, which costs at most 1.12
ps of setup and 0.08 ps of hold at any boundary. Against release 1.0, the
views' hold figures into a slice came down by 4 to 11 ps to meet the flat
ones, while the flat figures themselves moved by -2 to +5 ps with the top's
new layout.

The top's own views against the top's own timing, every data port, setup
at SS and hold at FF (``make top-view-ports``), 634 figures, both
revisions::

   setup at SS, 221 inputs: view-own from -34.04 ps (rst_n) to 0.21 ps (scan_in[19])
   setup at SS, 96 outputs: view-own from -0.89 ps (scan_out[19]) to -0.21 ps (vrd_result[19])
   hold at FF, 221 inputs: view-own from -0.52 ps (presetn) to -0.03 ps (desc_valid)
   hold at FF, 96 outputs: view-own from -0.44 ps (vrd_result[19]) to 0.44 ps (apb_pready)
   view ports: pass, 634 port figures; the view reads no port more than 1 ps better than own timing

``rst_n`` and ``presetn`` read 34 and 16 ps worse through the view, since
their bounds ignore clock latency and a model can't hold that exception.
``apb_paddr[0]``, ``apb_paddr[1]`` and ``scan_en`` are untimed in both
sessions (the low address bits are not read, and ``scan_en`` is held by
case analysis).

Worst flat paths
----------------

Flat timing of the whole design, both netlists and SPEFs, one corner a
session (``make top-flat-timing`` and ``make eco-flat-timing``). The part
inside a slice is given for each slice that the path enters::

   revision 1.0
   worst setup at SS      rst_n to u_core_reset.first_stage$_DFF_P_, +117.8 ps, no part in a slice
   worst setup at SS through a slice pin
                          scan_in[13] to u_slice3/u_scrub.step_set[5]$_DFFE_PP_, +218.6 ps
                          u_slice2 launch clock 188.2 ps (clock_slice2_tap/Y to the reference register's CLK)
                          u_slice3 data 123.4 ps (rebuffer7095/Y to u_slice3/u_scrub.step_set[5]$_DFFE_PP_/SI)
                          u_slice3 capture clock 154.4 ps
   worst hold at FF       u_walker.g_slice[3].g_entry[0].entry[131]$_DFF_P_ to u_walker.buffer_read[1]$_DFFE_PP_, +5.2 ps,
                          no part in a slice
   worst hold at FF through a slice pin
                          u_dispatch1.lk_key[43]$_DFF_P_ to u_slice1/u_pipe.r_key[43]$_DFF_P_, +16.3 ps
                          u_slice1 data 37.8 ps (_11559_/Y to D), u_slice1 capture clock 120.7 ps
   revision 1.1
   worst setup at SS      rst_n to u_core_reset.first_stage$_DFF_P_, +116.9 ps, no part in a slice
   worst setup at SS through a slice pin
                          scan_in[13] to u_slice3/u_scrub.step_set[5]$_DFFE_PP_, +218.2 ps
                          u_slice3 launch clock 182.7 ps, data 123.0 ps, capture clock 154.5 ps
   worst hold at FF       the same path as revision 1.0, +5.2 ps, no part in a slice
   worst hold at FF through a slice pin
                          the same path as revision 1.0, +16.3 ps, the same parts

The scan input's budget counts from the register nearest the mean clock
arrival, which flat timing finds inside a slice, so a slice's clock tree
launches that path. Flat setup on ``rst_n`` is 23 ps below the top's own
figure for the same reason: the mean arrival over all 35,152 sinks is
later than over the top's own.

Flat clock tree (``make top-flat-clock``), both revisions: insertion 500.4
ps at SS (518.9 in release 1.0), skew 58.4 ps (64.6), 35,152 sinks in 1.0
and 35,158 in 1.1.

The project's own scripts
-------------------------

From the release run's output, on the final databases::

   revision 1.0                                            revision 1.1
   scan shift of sgc_slice: 4 chains pass                  the same: pass
   scan shift of sgc_top: 20 chains pass                   the same: pass
   xprop: pass, 32 of 32 verdicts returned                 the same: pass
   SLVT 1.8% slice, 9.3% top: pass                         SLVT 1.7% slice, 9.3% top: pass
   slice 122.148 x 183.330 um, 54.3%, pins south: pass     the same: pass
   top 570.024 x 228.690 um, channels 6.588 um,            the same: pass
     pin sides, clk 2.640 um from its corner: pass
   GDS structures, each defined once: pass at both levels  the same: pass
   flat timing SS setup +117.8 ps, FF hold +5.2 ps         SS setup +116.9 ps, FF hold +5.2 ps
   flat clock SS 500.4 ps, skew 58.4 ps                    the same
   boundary timing and view ports: pass (above)            the same: pass
   placed cells by step (implementation plan, section Sizes)

The top's SLVT share rose from 5.9% to 9.3%. Its SLVT cells are mostly
clock-tree cells (about 520) and setup-repair buffers and inverters
(``rebuffer*``, about 510); the top was synthesized and repaired again
against the slices' new views, and how much of the rise each step accounts
for was not traced. It stays under the limit of 25%.

Self-tests, in the same run (``make checks-selftest``, inside ``make
signoff``); each failed with the message that names its fault::

   scan_cut:        chain 1 is cut after 1670 flops
   scan_enable:     chain 1 does not return its pattern
   xprop:           unknown: vrd_valid = x at 85.000 ns
   vt:              SLVT cells exceed 25% of the cells
   outline:         east pins: vrd_valid is not on the east edge
   gds_structures:  INVx1_ASAP7_75t_L is defined 2 times over
   flat_timing:     flat timing at SS: setup misses by 87.3 ps        (clk at 1,000 ps)
   flat_hold:       flat timing at FF: hold misses by 14.8 ps         (hold uncertainty 30 ps)
   flat_parasitics: flat timing at FF: 4 nets without parasitics
   flat_clock:      flat clock at SS: insertion 700.4 ps over 600     (200 ps of source latency)
   boundary_views:  the views read hold 19.13 ps better than flat timing into the top at u_slice0
                                                                      (slice FF view, clock-to-output +20 ps)
   boundary_setup:  the views read setup 4.57 ps better than flat timing into the top at u_slice0
                                                                      (slice SS view, clock-to-output -5 ps)
   boundary_flat:   flat timing at FF: hold misses by 3.7 ps into the slice at u_slice1
                                                                      (hold uncertainty 30 ps)
   view_ports:      the view reads setup 4.74 ps better than own timing at desc_ready
                                                                      (top SS view, desc_ready 5 ps faster)
   handoff_sdc:     the timing setup at SS is incomplete: 1 unconstrained endpoint, ctl_drop
                                                                      (hand-off SDC without ctl_drop's output delays)

Hand-off
--------

``make handoff`` then ran in the same build (331 s). Its eight checks of the
hand-off constraints passed first::

   hand-off SDC 1.0 sgc_top func: pass, setup at SS 140.92 ps (final report 140.9), hold at FF 1.21 ps (final report 1.2)
   hand-off SDC 1.0 sgc_top shift: pass, setup at SS 378.40 ps (final report 378.4), hold at FF 1.21 ps (final report 1.2)
   hand-off SDC 1.0 sgc_slice func: pass, setup at SS 223.97 ps (final report 224.0), hold at FF 5.55 ps (final report 5.6)
   hand-off SDC 1.0 sgc_slice shift: pass, setup at SS 5723.97 ps (final report 5724.0), hold at FF 5.55 ps (final report 5.6)
   hand-off SDC 1.1 sgc_top func: pass, setup at SS 140.30 ps (final report 140.3), hold at FF 5.18 ps (final report 5.2)
   hand-off SDC 1.1 sgc_top shift: pass, setup at SS 378.41 ps (final report 378.4), hold at FF 5.18 ps (final report 5.2)
   hand-off SDC 1.1 sgc_slice func: pass, setup at SS 169.36 ps (final report 169.4), hold at FF 5.52 ps (final report 5.5)
   hand-off SDC 1.1 sgc_slice shift: pass, setup at SS 5723.70 ps (final report 5723.7), hold at FF 5.52 ps (final report 5.5)
   (each: read without messages, every endpoint constrained)

For each revision and level it wrote GDS, LEF, Liberty at SS, TT and FF,
the netlist, one SPEF and the SDC of modes func and shift (18 files and
315 MB a revision). No hand-off SDC sources a file or reads a variable.

The flow's final timing of the top reads hold at FF 0.3 ps worse than
sign-off (+1.21 against +1.535 ps, on the same path); the cause was not
found. It lies inside the 1 ps to which the hand-off check holds.

One probe, not part of ``make``: the base top's hand-off SDC and the flow's
own SDC were read in the same OpenSTA session setup at SS, and each of the
317 timed ports had the same worst setup slack in both, to 0.01 ps. A first
version of the moved maximum delays used the early clock arrival for the
outputs and read them 1.43 ps better than the flow; the late arrival is
right for both directions.

CI
--

CI ran on a fresh clone of commit ``0bbc613`` with a copy of the
specification's files beside it, as ``HOME=/nonexistent CI=true bash
.ci/run``, after the release run and alone on the machine. It ended with
exit code 0 after 1,415 s (``ci: 11 passed, 0 failed``). The top's mutants
check, on one core, took 1,408 s of that, and the slice's 494 s beside it;
every other step ended within about 8 minutes. The aim of 20 minutes is not
met, for the reason the README gives.
