Inula-SGC integration notes
===========================

The chip carries two instances of ``sgc_top``, one for each 400 Gb/s port.
Each is a hard block of 564.84 x 219.78 um, routed on M1 to M7 with its
supply grid on M8 and M9. It holds four copies of the hardened slice
``sgc_slice`` (120.636 x 180.90 um, routed on M1 to M5). These notes give
what chip integration needs beyond the Inula-SGC interface specification.

Two revisions are delivered. Revision 1.0 is the block as frozen.
Revision 1.1 adds the pending fast path (see Revision 1.1 below) as a
functional ECO on the routed layouts of revision 1.0, with the same
outline, pins, pin order, macros and clock tree. Release 2.0 adds a 1 GHz
speed grade of revision 1.1 in the same footprint (see Speed grade 2.0).

Footprint
---------

Release 3.0 gives both levels a new, smaller footprint, which replaces
release 2.1's (and 1.0's, which 2.1 kept): the outlines were sized again
for the block as it places since release 2.1 (implementation plan, section
Floorplan). The pins keep their sides, order, layers and shapes; only their
positions along the edges move with the outline. Figures are from the
routed DEFs of release 3.0 (run record ``2026-12-22-release-3.0``); the
LEFs from ``make handoff`` carry them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - ``sgc_top``
     - ``sgc_slice``
   * - die
     - 564.84 x 219.78 um (2.57:1), was 570.024 x 228.69 um
     - 120.636 x 180.90 um (1.50:1), was 122.148 x 183.33 um
   * - signal pins
     - west edge: 239 pins on M4 (``clk``, ``pclk``, ``presetn``,
       ``rst_n``, ``desc_*``, ``apb_*``) from 2.652 to 33.42 um above the
       south-west corner; east edge: 42 ``vrd_*`` pins on M4 from 2.508 to
       33.132 um; south edge: 41 ``scan_*`` pins on M5 from 15.372 to
       269.244 um, in the west half
     - south edge: 457 pins on M5 from 21.852 to 98.748 um
   * - clock pin
     - ``clk`` on M4, 2.64 um from the south-west corner
     - ``clk`` on M5, 61.308 um along the south edge, among the 457
   * - supply pins
     - ``VDD`` and ``VSS`` on M9: vertical straps 1.6 um wide in pairs
       2.6 um apart, every 21.6 um across the die (26 pairs, the first
       ``VDD`` 6.16 um from the west edge)
     - ``VDD`` and ``VSS`` on M8: horizontal straps 1.6 um wide in pairs
       2.6 um apart, every 21.6 um from 1.6 um above the core's south
       edge (nine pairs), which the top's M9 straps land on

Views
-----

``make handoff`` builds both revisions from a clean checkout and collects
their views in ``build/handoff/1.0`` and ``build/handoff/1.1``, one folder
for the top and one for the slice in each:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - the layout; the top's holds the slice as one structure placed four
       times, and every structure is defined once
   * - ``NAME.lef``
     - abstract: the top's signal pins on M4 and M5 and supply pins on M9,
       the slice's signal pins on the south edge
   * - ``NAME_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session with only its own corner,
       with the level's derates and without the ports' driving cells, each
       check compared with the level's own timing (see Timing across the
       boundary)
   * - ``NAME.v``
     - final netlist with scan stitched
   * - ``NAME.spef``
     - parasitics of that level for every corner, since ASAP7 has one set of
       extraction rules and one extraction of the final layout serves SS, TT
       and FF
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - constraints of both modes in plain SDC, which source no file and
       read no variable, with each port delay given against a named clock pin

The top's netlist instantiates ``sgc_slice``. For flat timing, link it
with the slice's netlist of the same revision and read the slice's
parasitics once for each of ``u_slice0`` to ``u_slice3``.

The flow's own constraints count each port budget from the mean clock
arrival of the routed tree, which a procedure of the sign-off installation
measures while the SDC is read, at each corner on its own: it names the
register clock pin nearest the mean arrival (``-reference_pin``), which
can be a different pin at SS and at FF. The hand-off constraints hold that
result. We read the final netlist, its SPEF and the flow's constraints in
OpenSTA, one corner a session, and write the constraints out with its SDC
writer. A timer keeps one reference pin for each port and clock, so each
port names the pin chosen at FF for both of its delays; its minimum delay
is the flow's, and its maximum delay is moved by the difference of the two
pins' late clock arrivals at SS. Setup at SS and hold at FF then read as in
the flow, and at any other corner the budgets follow the clock tree. The
writer ties every driving cell to the slow corner's library, so that name
is taken out and the cell is found by its name alone. Derates, case
analysis, driving cells, loads, clock uncertainty, maximum delays and
false paths are kept as written.

``make check-handoff-sdc`` reads each file in a plain OpenSTA session with
the netlist, the SPEF, the kit's libraries of one corner and, for the top,
the slice's view of that corner. A file fails on any message while it is
read, on an unconstrained endpoint, or where the worst setup slack at SS or
hold slack at FF lies more than 1 ps from the flow's. The flow's figures
are the final timing reports of each mode (``6_final.corners.rpt`` and
``6_final.shift.corners.rpt``), which OpenSTA writes from the same netlist
and SPEF, one corner a session, as sign-off times the layout.
``make handoff`` runs the check first.

Note that the kit's clock gates give the enabled fall from ``CLK`` to
``GCLK`` a condition and the rise none. A plain OpenSTA session drops the
rise once the condition holds, which ``scan_en`` held high makes true, so
in shift mode no rising clock passes a gate and several thousand endpoints
of each level go unconstrained. In shift mode the flow's final timing and
the check read copies of the gates with that condition removed, and chip
timing of shift mode needs the same; functional mode reads the kit's
libraries as they are.

Timing across the boundary
--------------------------

Each timing model is written from the final SPEF with its own level's
derates in effect, in a session with only its corner loaded and without
the ports' driving cells. The model's setup and hold checks at the
inputs then hold the level's derated clock tree and data paths, as flat
timing does, while its delay arcs (clock to output) come out underated.
Read a model the way the top reads the slices:

* derate its delay arcs with the chip's own cell derate, as
  ``set_timing_derate -cell_delay`` does, and
* leave its checks underated. A ``-cell_check`` derate would count the
  block's derate twice.

Two constraints of ``sgc_top`` are bounds that ignore clock latency: the
raw resets ``rst_n`` and ``presetn`` must reach the first stage of their
synchronizers within 1.25 ns. A Liberty model cannot hold such an
exception, so the setup checks of those two pins are moved by the capture
clock's latency and by the bound's difference from the clock period. Read
through the model, each then meets its bound with margin to spare, which
makes the model pessimistic on these two pins only (at SS, 32 ps at
``rst_n`` and 16 ps at ``presetn``, against no more than 0.7 ps at any
other port, in run ``2026-12-22-release-2.1``).

The model writer leaves out paths that run through a full adder's carry
output into its sum output (the arc from ``CON`` to ``SN`` of ``FAx1``),
so a check whose worst path takes that arc reads better in the model than
in the level's own timing. The session that writes each model therefore
also times every data input's worst setup and hold path to a register of
the same clock, from an ideal transition and with the clock uncertainty at
0 as the model has it, and moves each check table of the model that reads
better than that timing by the difference (``flow/common/view_checks.py``;
the figures are in each model's log). In the slices of both revisions at
800 MHz this moves one table per corner: the setup check of ``rq_credit``
for a rising input, by 5.03 ps at SS, 1.23 ps at TT and 0.11 ps at FF
(revision 1.1: 5.02, 1.23 and 0.13 ps), in the development build of
release 3.2.
Every other check of either level reads at most 0.64 ps worse in its model
than in the level's own timing, and none better by more than 0.05 ps,
which is left as it is. The grade's slice and the top of either
revision move none.

A model shows the wire between a port and its first cell only as pin
capacitance. The top's port buffers are therefore held beside their pins
through every repair, so that each port net is a short wire.

Two reports compare the models with the layout they stand for, on both
revisions, and fail where a model reads better by more than 1 ps:

* ``make top-boundary-timing`` (``make eco-boundary-timing`` for 1.1)
  times setup at SS and hold at FF across the edge of each of the four
  slices, in both directions, once through the slices' models and once
  flat through their netlists. It also fails where flat timing misses.
* ``make top-view-ports`` (``make eco-top-view-ports``) times every data
  port of ``sgc_top`` through the top's own models, in a plain OpenSTA
  session around one instance of the model, against the top's own timing
  of the same port.

The figures of release 2.1 are in run record ``2026-12-22-release-2.1``:
the views read the boundary at most 0.06 ps (setup) and 0.01 ps (hold)
better than flat timing on revision 1.0, and 0.05 and 0.01 ps on 1.1.
Boundary hold at the chip level can therefore be read through the models;
flat timing with the netlists and SPEF above remains available.

Crosstalk
---------

Crosstalk is not analysed. No sign-off figure of either revision includes
coupling delay or noise, and the repairs in the flow leave out their noise
cures. What the routing does that bears on it:

* The clock trunk runs on M6 and M7 at twice the width and spacing, and
  clock nets route on M3 and above.
* Signal layers are derated by 10 to 30% in global routing, which spreads
  the wires, but no net is shielded.
* Long nets are buffered for slew and load; the longest new net of
  revision 1.1, the fast path enable, is buffered to each slice.
* The hold guards (5 ps in the slice, 4 ps at the top) and the setup
  slack of the final runs are margins for other causes, not a crosstalk
  allowance.

Clocks and resets
-----------------

* ``clk`` enters at the south-west corner of the block. The chip's tree
  must balance to the insertion delay that the Liberty views carry.
* ``pclk`` and ``presetn`` enter on the west edge. ``pclk`` may have any
  phase relation to ``clk``.
* ``rst_n`` and ``presetn`` are asynchronous and are synchronized inside.
  Each must stay low for at least three cycles of its own clock with that
  clock running. They are independent: either may be applied alone.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay, both ways
   * - ``desc_*``
     - ``clk``
     - 500 ps
   * - ``vrd_*``
     - ``clk``
     - 560 ps
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
   * - scan ports in shift mode
     - every clock at 100 MHz
     - 4.0 ns

Delays count from the mean clock arrival at the block's port registers.
Every output comes straight from a register.

Scan
----

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, shifted
at 100 MHz with ``scan_en`` high. Chains 0 to 15 run through the slices
(chain ``4s+c`` is chain ``c`` of slice ``s``), chains 16 to 18 through the
top's ``clk`` registers and chain 19 through its ``pclk`` registers. The
scan flops have only an inverted output, so a chain returns its pattern
inverted when it holds an odd number of inversions (``make check-scan-top``
reports which). ``scan_en`` must be low in functional operation.

.. list-table::
   :header-rows: 1

   * - chains
     - flops, revision 1.0
     - flops, revision 1.1
   * - slice chain 0 (chains 0, 4, 8, 12)
     - 1,947
     - 1,948 (the enable's register first)
   * - slice chains 1 to 3
     - 1,948
     - 1,948
   * - 16
     - 1,318
     - 1,320 (the enable's synchronizer first)
   * - 17, 18
     - 1,319
     - 1,319
   * - 19
     - 196
     - 197 (the ``CTRL`` bit first)

Power
-----

The block's supplies are reached on its M9 straps. At the bench's
sustained workload at TT the block draws about 191 mW, almost all of it the
SRAMs' stated power (4 mW for each 256x128 and 2.5 mW for each 256x64
macro). Its static drop is about 1.1% at the top and 0.65% inside a slice,
against a budget of 3% per rail for the block. These figures rest on the
SRAMs' typical-only views and stated power, so they are estimates.

Software
--------

Rules are loaded as the interface specification describes: poll
``CORE_STATUS`` until the idle bank is drained, write every node, then
write ``COMMIT``. A core reset sets ``CORE_RESET_SEEN``, and node writes
and commits then fail until software clears it. The whole rule set must be
loaded again after a core reset, and until the first commit every
descriptor gets the default verdict (deny).

An APB reset clears ``CORE_RESET_SEEN`` too, since it is a local register,
and after power-up the bit may read either value. Software that resets the
APB side therefore checks the committed bits of ``CORE_STATUS`` (bits 7 and
8) and loads the rules again when neither bank is committed
(interface specification, section Resets).

Revision 1.1
------------

Revision 1.1 adds ``PENDING_FAST_PATH``, bit 0 of ``CTRL``. With it set, an
established flow that the previous rules allowed keeps its hit latency
while its walk under newly committed rules is outstanding, instead of
waiting for the walk. With it clear, revision 1.1 behaves at the ports
exactly as revision 1.0. ``CTRL`` is a local register, reset to 0 by the
APB reset and kept through a core reset.

Enabling it:

#. Load and commit the rules as above.
#. Write 1 to ``CTRL``. Every descriptor accepted after the write
   completes takes the fast path where it applies, and so may one accepted
   up to two core cycles before it.

A commit that must take effect at once, such as one that withdraws an
allow, is made with the bit clear:

#. Write 0 to ``CTRL``.
#. Load the rules and write ``COMMIT``.
#. Keep the bit clear until the next commit has been performed, then
   write 1 again.

To tell the revisions apart, write 1 to ``CTRL`` while no traffic depends
on it, read it back (revision 1.0 returns 0) and write 0 again.

The enable is synchronized to ``clk`` at the top and registered again at
each slice's input. The new crossing is constrained like the other
``pclk`` to ``clk`` levels, in revision 1.1's ``sgc_top.func.sdc``.

Speed grade 2.0
---------------

Release 2.0 delivers revision 1.1 at a 1.0 ns core clock as a second
speed grade, laid out anew from synthesis. ``make handoff`` collects its
views in ``build/handoff/2.0``, in the same files as the other revisions.
The grade drops into the chip floorplan of the 800 MHz block:

* The top's die (564.84 x 219.78 um), its 324 pins with their names,
  directions, layers (M4 and M5, supplies on M9), shapes and positions, and
  the clock pin (M4, 2.64 um from the south-west corner) equal release
  3.0's top. ``make grade-footprint`` compares the grade's DEF with the
  released top's, and sign-off's ``frozen`` check compares ports, pins, pin
  order and outline.
* The routing layers, the supply straps on M8 and M9 and the four slices
  with the node memory inside the top are placed as in release 3.0's top.
  The slice has release 3.0's outline and pins.
* The functions and registers are revision 1.1's, so software is as in
  Revision 1.1 above.

Constraints. ``clk`` is 1.0 ns. The core port budgets scale with the
period: 400 ps for the descriptor port, the resets and the core scan
inputs, 448 ps for the verdict port and the core scan outputs. The APB
port, ``pclk`` and shift keep their budgets, and every ``pclk`` to
``clk`` crossing and each reset's bound to its synchronizer is bounded by
one core period, 1.0 ns. The hand-off SDCs hold these values.

Timing (release 2.1, run ``2026-12-22-release-2.1``). The top meets setup
at SS with +16.8 ps at sign-off, on the bound of ``rst_n`` to its
synchronizer, and hold at FF with +4.1 ps. Flat timing across the
hierarchy reads +2.7 ps of setup on that same bound, since the port budget
counts from the mean clock arrival of every register, the slices'
included, and +4.1 ps of hold. The slice meets setup with +46.1 ps and hold
with +4.7 ps. The slices' views read the boundary at most 0.04 ps (setup)
and 0.12 ps (hold) better than flat timing.

Power. At the bench's workload at TT the grade draws about 237 mW (the
SRAMs' stated power is 5 mW for each 256x128 and 3.125 mW for each 256x64
macro at 1 GHz), against 191 mW at 800 MHz. Its static drop is about 1.38%
at the top and 0.80% inside a slice. These figures rest on the SRAMs'
typical-only views and stated power, so they are estimates.

Verification. The grade runs revision 1.1's testbench at 1.0 ns, with
every test as at 800 MHz. Its bench, coverage, gate-level simulation and
mutants pass, and the grade is signed off from release 2.0.1.
