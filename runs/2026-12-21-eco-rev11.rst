Revision 1.1, the functional ECO on the routed databases
=========================================================

Revision 1.1 (the pending fast path) was made by ``make eco-slice`` and
``make eco-top`` on the routed ``6_final.odb`` of revision 1.0 at both
levels, and signed off with ``signoff/sgc_slice_eco.toml`` and
``signoff/sgc_top_eco.toml`` in the release run
``2026-12-21-closure-release`` (its ECO part, run again after the clock
leaf fix below), from which every figure below comes. The later clean run
of commit ``b5e36ff`` (run record ``2026-12-21-release``) built the same
ECO databases (their DEFs byte-identical to the working build's), and passed both ECO
configurations in one command; the pictures are from that run.

The pictures mark each added or resized cell (``flow/eco/picture_changes.py``):
the slice's gather around stage C in the middle of the die, and the top's lie
in the band below the slices, where the enable and its buffers run to each
slice's pin.

.. image:: img/eco_slice_changes.png
   :width: 300

.. image:: img/eco_top_changes.png
   :width: 700

The patched RTL was synthesized with the base's script and given the
base's scan flops and chains from the chain record of the routed database.
The router's netlist update then changed only the logic of the registers,
block pins and ports whose function changed::

   slice: Of 32182 inputs of registers, blocks and output ports 6 get another
   signal. 26 gates of the new netlist come, ... 41 inputs of gates move.
   The solver proved 770 nets equal and gave up on 0.
   top:   Of 18374 inputs of registers, blocks and output ports 18 get another
   signal. 8 gates of the new netlist come, ... 1 inputs of gates move.

What changed, as the stage's report and sign-off's ``frozen`` check count it:

.. list-table::
   :header-rows: 1

   * - level
     - added
     - of which
     - moved
     - removed
     - resized
     - nets rerouted
     - limit (added + moved)
   * - slice
     - 58
     - 1 flop, 41 logic cells, 15 hold buffers, 1 port buffer
     - 0
     - 6
     - 1
     - 132
     - 200
   * - top
     - 35
     - 3 flops, 13 logic cells, 5 buffers on the enable's net, 14 hold
       buffers
     - 0
     - 8
     - 2
     - 98
     - 50

The new flops joined existing clock leaves, each the leaf within 60 um
whose registers' estimated arrival lies nearest the mean of their clock:
the slice's ``fast_path_enable`` ``clknet_leaf_56_clk`` (213.6 ps against a
mean of 214.5 ps at SS), the top's ``CTRL`` bit a ``pclk`` leaf (86.8 ps
against 86.8 ps) and the two synchronizer flops a leaf of the register tree
(492.0 ps against 493.5 ps). They entered the heads
of chains 0 (slice), 16 and 19 (top). The removed cells are the replaced
cones' gates, one hold buffer and the idle buffer of ``cfg_spare`` in the
slice, and the tie cells that held ``cfg_spare`` low and two inverters of
the ``CTRL`` read data at the top. Both are listed, with their reason, as
the ``[frozen]`` exceptions of the ECO configurations.

Timing before and after, in ps, from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - slice, revision 1.0
     - +223.0
     - +302.1
     - +334.8
     - +21.1
     - +11.6
     - +5.6
   * - slice, revision 1.1
     - +169.4
     - +301.6
     - +334.3
     - +21.1
     - +11.5
     - +5.5
   * - top, revision 1.0
     - +61.4
     - +230.3
     - +321.4
     - +32.1
     - +18.2
     - +10.4
   * - top, revision 1.1
     - +61.5
     - +230.3
     - +321.4
     - +32.1
     - +18.2
     - +10.5

The slice lost 54 ps at SS because the fast-path term joins the key match
on the way to ``lookup_return`` and the lookup credit register, as the
plan expected; the set loop through stage W did not change. The top's
worst setup path at SS is the same in both revisions: the bound of
``rst_n`` to the first stage of its synchronizer.

Four faults of the stage were found on the way and fixed in it:

* The first trial clocked the new flop from the nearest leaf of ``clk``,
  which lay behind a clock gate, and equivalence failed on that register.
  A leaf must now pass the same clock gates as the flop's own clock.
* The top's enable net crossed the band unbuffered (1.49 ns of slew against
  0.32). The stage now repairs slew and load on extracted parasitics
  before it mends hold.
* The netlist update dropped the idle buffer of ``cfg_spare``, and a first
  fix buffered every port whose hold repair had turned its buffer into a
  delay cell (103 cells). A delay cell now counts as a port's buffer.
* In the release run the top's synchronizer flops hung on the nearest net
  of the register tree that fed registers, which lay high in the tree, and
  sign-off failed port skew::

     fail port_skew/func/SS/clk: 0.065589 ns (at most 0.0625),
     u_fast_path_sync.first_stage$_DFF_P_/CLK at 0.3762, mean 0.4418

  The leaf is now chosen by arrival, as above. This moved the synchronizer
  later, and hold repair added 14 buffers, so the top's count rose from 21
  to 35 cells.

Sign-off lines of the release run (``--release``), and the project's own
scripts on revision 1.1::

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  frozen       7 of 7 items passed, 195 s
   SIGNOFF PASS sgc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  clocks       16 of 16 items passed, 430 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sgc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

   scan shift of sgc_slice: 4 chains pass
   scan shift of sgc_top: 20 chains pass
   xprop: pass, 55998 samples known, 32 of 32 verdicts returned
   sgc_slice      25705   25257     448       0        1.7%  pass
   sgc_top        17401   16384    1017       0        5.8%  pass
   outline, utilization, pins, channels, pin sides and clock pin: pass at both levels
   flat timing:  SS setup +40.1 ps, FF hold +5.5 ps
   flat clock:   SS all 35158 sinks, latest 518.9 ps, skew 64.6 ps
