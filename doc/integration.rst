Inula-SGC integration notes
===========================

The chip carries two instances of ``sgc_top``, one for each 400 Gb/s port.
Each is a hard block of 570.024 x 228.69 um, routed on M1 to M7 with its
supply grid on M8 and M9. These notes give what chip integration needs
beyond the Inula-SGC interface specification.

Views
-----

``make handoff`` builds the block from a clean checkout and collects its
views in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sgc_top.gds``
     - the layout, with the four slices and the SRAM abstracts merged in
   * - ``sgc_top.lef``
     - abstract: signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M9
   * - ``sgc_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session with only its own corner
   * - ``sgc_top.v``
     - final netlist with scan stitched
   * - ``sgc_top.spef``
     - parasitics of the top level (the slices' own are in their build)
   * - ``sgc_top.func.sdc``, ``sgc_top.shift.sdc``
     - constraints of both modes

The timing models are written from the functional SDC, which gives every
input, the clock included, a ``BUFx2_ASAP7_75t_R`` driver. The model then
counts that driver (about 25 ps) into each arc, which makes hold at the
block's boundary look better than it is. Chip-level hold across the
boundary should be checked flat, with the block's netlist and parasitics,
until the views are written from an SDC without the clock's driver.

Clocks and resets
-----------------

* ``clk`` enters at the south-west corner of the block. Its insertion
  delay inside the block is at most 504 ps at SS and 339 ps at FF, with
  64 ps of skew over all sinks. The chip's tree must balance to that
  latency, which the Liberty views carry.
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
(chain ``4s+c`` is chain ``c`` of slice ``s``, 1,948 flops each), chains 16
to 18 through the top's ``clk`` registers (1,318, 1,319 and 1,319 flops)
and chain 19 through its ``pclk`` registers (196 flops). The scan flops
have only an inverted output, so a chain returns its pattern inverted when
it holds an odd number of inversions (``make check-scan-top`` reports
which). ``scan_en`` must be low in functional operation.

Power
-----

The block's supplies are reached on its M9 straps. At the bench's
sustained workload at TT the block draws about 191 mW, almost all of it the
SRAMs' stated power (4 mW for each 256x128 and 2.5 mW for each 256x64
macro). Its static drop is 1.12% at the top and 0.65% inside a slice, 1.77%
together, against a budget of 3% per rail for the block. These figures rest
on the SRAMs' typical-only views and stated power, so they are estimates.

Software
--------

Rules are loaded as the interface specification describes: poll
``CORE_STATUS`` until the idle bank is drained, write every node, then
write ``COMMIT``. After any core reset, ``CORE_RESET_SEEN`` is set, node
writes and commits fail until software clears it, and the whole rule set
must be loaded again. Until the first commit after a core reset every
descriptor gets the default verdict (deny).
