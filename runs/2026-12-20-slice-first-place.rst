Slice, first synthesis and placement
====================================

This run took the first full slice RTL (``REQ_DEPTH`` = 10) through
synthesis, the designed floorplan, the power grid and placement, with scan
flops swapped in and four chains stitched by location. It sized the slice
outline and set ``REQ_DEPTH``.

.. image:: img/slice_place.png
   :width: 300

Synthesis gave 16,979 standard cells and 3,245.1 um2 at SS, with 7,434
flops and 27 clock gates, 99.6% LVT. A first try that also allowed RVT gave
17,195 cells, mostly RVT, so the flow now maps to LVT and SLVT only.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis
     - 3,245.1 um2
   * - growth from scan flops
     - 541.9 um2
   * - taps (estimate)
     - 70 um2
   * - macros
     - 7,022.4 um2
   * - core at 54% and 1.5:1
     - 115.884 x 173.88 um (20,149.9 um2)
   * - die
     - 118.044 x 177.12 um
   * - utilization
     - 54.0% at floorplan, 54.7% after placement

Placed timing at SS met setup (WNS 0, TNS 0). The worst register path was
+203 ps, from ``u_meta_bank0.u_macro/rd_out[56]`` (240 ps access with the
10% macro derate) to ``wb_owed[2]``. Hold showed -11.4 ps over 8
endpoints, all scan inputs fed straight by the previous flop and
``u_pipe.r_meta`` from inputs with zero minimum delay. Hold is repaired
after the clock tree. The trial global route used 16.8% of the tracks with
no overflow.

Each of the flow's failing checks was seen to fail once on a bad input: a
constraint naming ``lk_keys*`` (matches nothing), an SDC without output
delays (221 unconstrained endpoints), a metadata macro moved 0.1 um (off
the site grid and the M4 tracks), a grid connecting VSS on some instances
only (19,091 unconnected supply pins), and a wrong macro orientation in the
floorplan settings.

Decisions that followed:

* The outline above is kept. The key columns fit the 173.9 um core height
  (168.2 um needed), so the arrangement did not change.
* ``REQ_DEPTH`` was raised to 12, the largest accepted depth, because the
  slice is below the planned 20,000 cells.

Not run here: clock tree, routing, hold at FF.
