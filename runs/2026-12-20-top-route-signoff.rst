Top, routed and signed off in full
==================================

The top went through a designed clock trunk, routing, fill and GDS with
the four routed slices as hard macros (views written from the routed slice,
one corner to a session), and a whole run of the sign-off command judged it
(``signoff run signoff/sgc_top.toml --record``, 1,524 s on 14 cores, most of
it DRC on 258 windows).

.. image:: img/top_final.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold SS
     - hold FF
     - cells
     - cell area (um2)
   * - placement
     - +202.5
     - +24.5
     - +6.5
     - 16,727
     - 2,481
   * - clock tree
     - +36.8
     - +22.4
     - -3.5 (placement estimate)
     - 18,332
     - 2,654
   * - global route
     - +113.9
     - +21.5
     - +3.7
     - 19,060
     - 2,746
   * - final
     - +128.6
     - +19.3
     - +2.8
     - 19,060
     - 2,746

Global routing used 16% of the tracks with no overflow, and detailed
routing left no violation.

Clock. The trunk runs on M6 and M7 at twice the width and spacing along
the south edge of the band, with stops below each slice pin and at the foot
of the node strip. Without keeping it to those layers the router moved
stretches of it to M2 to M4 and the eastern stops arrived about 110 ps late.
Without leaving out the repairs against crosstalk, repair at global route
added about 5,000 buffers over the slices and SLVT reached 24.8%. Both are
settings of the place-and-route tool and sit in ``tools/pnr_hooks.tcl``.

Flat checks of the hierarchy (``make top-flat-clock`` and
``make top-flat-timing``, the top's and each slice's parasitics on their
instances)::

   corner sinks              count       pin  earliest    latest
   SS     u_slice3            7797     299.9     451.7     504.4
   SS     top_registers       3956         -     444.5     476.8
   SS     top_macros             8         -     453.9     472.3
   SS     all                35152                         504.4  skew 63.9
   FF     all                35152                         339.3  skew 60.0

   corner   setup WS  setup TNS    hold WS   hold TNS  unannotated
   SS          108.0        0.0       19.0        0.0            0
   FF          352.4        0.0        2.1        0.0            0

Sign-off::

   PASS  gatesim      24 of 24 items passed, 183 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sgc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +129 / +280 / +363 ps
   * - hold slack, SS / TT / FF
     - +19.8 / +8.9 / +2.1 ps
   * - clock latency, skew, slew
     - 429 ps, 67 ps, 35 ps (the top's own registers)
   * - static drop, power
     - 1.12%, 190.8 mW (188.4 mW of it the macros and slices)
   * - crossings, timed exceptions
     - 389 crossings, 20 exceptions, each with its reason
   * - die, placed cells
     - 570.024 x 228.69 um, 15,795 cells

The first whole run, on the same layout, failed gate-level simulation:
the slices are simulated as their RTL there, from random and all-ones
states, and the slice's assertions fired before the reset reached them. They
now start after a reset held for eight cycles.

What stays thin: hold at FF has about 2 ps of margin at both levels. The
IR and power figures rest on the SRAMs' typical-only views and the
specification's stated macro power, so they are estimates.
