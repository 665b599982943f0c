Slice, routed and signed off in full
====================================

The slice went through clock tree, routing, fill and GDS, its outline was
resized to 54% utilization of the routed block, and a whole run of the
sign-off command judged it (``signoff run signoff/sgc_slice.toml``, 1,115 s
on 6 cores).

.. image:: img/slice_final.png
   :width: 300

Back end, before the resize (core 115.884 x 173.88 um):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold SS
     - hold FF
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - placement
     - +296.5
     - +6.7
     - not run
     - 0
     - not run
     - 4,292
     - 56.2%
   * - clock tree
     - +213.9
     - +9.2
     - +1.2
     - not run
     - not run
     - 4,486
     - 57.1%
   * - global route
     - +239.1
     - +13.3
     - +1.7
     - 0
     - not run
     - 4,511
     - 57.2%
   * - final
     - +232.2
     - +13.6
     - +2.8
     - 0
     - 0
     - 4,517
     - 57.3%

The tree, port and hold buffers added 1.1 points of utilization to what
the first synthesis predicted, and the RTL grew by about 1,400 cells since
(``REQ_DEPTH`` 12 and the owed-credit logic). We resized the core to
119.988 x 180.09 um (1.50:1), which gives 54.1% on the routed slice.

Fixes made on the way:

* The two metadata macros stood 20 nm apart and broke M4 spacing. They now
  keep one M4 spacing between them.
* 66 ports had no buffer. Placement now buffers every port.
* Hold at FF failed by up to 1.6 ps on ``lk_key`` to ``r_key`` paths,
  because the port budgets were read before extraction and counted from the
  wrong reference register. The routed stages now read them after
  extraction.

Sign-off of the resized slice:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +223 / +302 / +334 ps
   * - hold slack, SS / TT / FF
     - +18.0 / +8.5 / +2.4 ps
   * - clock latency, skew, slew (SS)
     - 186 ps, 26 ps, 31 ps
   * - port skew
     - 12.9 ps
   * - utilization, placed cells
     - 54.1%, 25,072
   * - power (workload, TT), static drop
     - 37.5 mW (34.7 mW of it the macros' stated power), 0.65%
   * - router violations, DRC, LVS
     - 0, 0 beyond the stock classes, pass

::

   FAIL  structure    5 of 6 items passed, 30 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_spare
   FAIL  mutants      1 of 2 items passed, 1115 s
           fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sgc_slice: run once with --record, and commit it
   SIGNOFF FAIL sgc_slice (not signed off): 25 passed; failed: mutants, structure, record

Every other check passed. What followed:

* ``cfg_spare`` is the reserved input for the planned functional change and
  is listed under ``[[allow]]`` with that reason.
* The slice's own mutant draw left six survivors in the general draw. The
  bench is being strengthened against them (data bits of the metadata and
  the buffer's preselected copy, a request key bit, the buffer's drain
  order, the clearing after reset). Until then the miss stands in
  ``signoff/pending``.
* The figures are recorded with ``--record`` on the next whole run.

The IR and power figures rest on the SRAMs' typical-only views and the
specification's stated macro power, so they are estimates.

Second and third whole runs
---------------------------

With the bench extended (26 of 30 slice mutants caught, 17 of 20 in
control logic), ``cfg_spare`` allowed, and the slice's assertions starting
only after a reset held for eight cycles, the next whole run failed only on
a pending row that no longer covered a failure. The row was removed and the
run repeated with ``--record``::

   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 533 s
   PASS  ir           2 of 2 items passed, 573 s
   SIGNOFF PASS sgc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures stand in ``runs/signoff.csv``.
