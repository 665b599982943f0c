Bench, directed checks for the refused node read and the held commit
=====================================================================

The top-level testbench now checks the two reachable behaviours that the
record ``2026-12-20-bench-mutants`` left uncovered, and one more that a
slice mutant showed to be unchecked. Each check was folded into an
existing run, so the run list and its names stay as they were, and the
checks that those runs already made are kept.

* ``backpressure``: with ``vrd_ready`` held low and the old bank unable to
  drain, a node read (``NODE_CMD`` = 2) must complete within 8 wait states
  with ``apb_pslverr``. "No effect" is checked as ``NODE_DATA_LO``,
  ``NODE_DATA_HI`` and ``NODE_ADDR`` reading back what software last
  wrote, and the next core access (``CORE_STATUS``) completing without
  error with ``G`` unchanged and the bank still not drained. Once the bank
  has drained, the same read is repeated and must complete without error
  and return the node as it was loaded.
* ``rules``: a commit is issued while the scrub pass of the commit before
  it runs. Twelve flows of slice 1 take a data packet in every cycle, all
  fresh hits, which starves that slice's pass. ``CORE_STATUS`` must show
  the pass running when the second commit is issued, the commit must stay
  open (``apb_pready`` low) through 3,000 cycles of the stream, and it must
  then complete without ``apb_pslverr`` once the stream stops. After it,
  ``G`` must be exactly one past the first commit, the hits accepted while
  it was held must all be fresh hits of the old generation, and new flows
  and stale hits accepted afterwards must return the verdicts of the newly
  committed rules, not those of the bank before.
* ``wbuf``: closed flows in both ways of 32 even sets of slice 0 take
  alternating data and close events at full rate with ``desc_ready``
  required high. Neither event changes a closed state, so nothing is
  written. This catches slice mutant 25, which reopened the state on every
  event and so wrote on every packet.

We read the specification's promise that fresh hits at full rate keep
``desc_ready`` high as holding for fresh hits that change no state. A
burst of close events on established flows in one bank fills the write
buffer and lowers ``desc_ready``, which the section on request queues and
stalls allows. The ``wbuf`` check relies on that reading.

Results
-------

The base figures come from the record and from runs of the unchanged
bench on the current RTL, whose assertion arming added lines since the
record. All runs used ``--only`` with the sign-off command's default
mutant draw.

.. list-table::
   :header-rows: 1

   * - figure
     - record
     - base, top (``build/tb7/so_base_top``)
     - base, slice (``build/tb7/so_base_slice``)
     - now, top (``build/so_tb7_top``)
     - now, slice (``build/so_tb7_slice``)
   * - lines covered
     - 822 of 835
     - 849 of 862 (98.5%)
     - 325 of 325
     - 855 of 862 (99.2%)
     - 325 of 325
   * - branches covered
     - 269 of 274
     - 278 of 283 (98.2%)
     - 108 of 108
     - 280 of 283 (98.9%)
     - 108 of 108
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
     - 26 of 30
     - 28 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - 17 of 20
     - 18 of 20
     - 17 of 20

The twelve runs took 4.4 s together in the top's run and 4.9 s in the
slice's (``rtl_simulation_s``), against the 40 s allowed. Timed one by one
on the built bench, ``rules`` grew from 0.58 s to 0.72 s and the others
stayed between 0.1 and 0.8 s.

Still not covered at the top: the default arms of the core's operation
decode and state machine, which the APB side never reaches, and the drop
counter's increment, which needs an install drop.

Survivors
---------

None of the survivors is reached by a legal input.

* Top 0, the reset value of the scrub set counter (``u_slice3``). Every
  ``ctl_scrub_start`` reloads it before a step uses it, and otherwise it
  reaches only the address pins of idle macros.
* Top 22, 90 and 93, and slice 95 and 107, the install check, the drop
  pulse and the drop counter. An install finds its way valid, pending and
  of its generation unless a fault intervened, so the check never fails
  and the counter never counts. The bench requires ``DROP_COUNT`` and
  ``INSTALL_DROPPED`` to read 0 at the end of every run.
* Slice 9, the age bit of entry 7 written when entry 3 is taken, and slice
  14 and 26, the age lookup and the forwarded key bit 86 of entry 8. Entry
  7 is taken only when eight writes hold all the slice's write credits
  (the ``slots`` run reaches it). Each credit comes back only when its
  entry is written to the SRAM, and the next write reaches the buffer
  about eight cycles later, after the older entries, entry 7 among them,
  have left at one per cycle. Entry 8 would need those eight entries and a
  scrub entry at once, but the last of the eight lands after stage R has
  gone idle and the oldest entry has left.
* Slice 108, ``ctl_scrub_done`` high during the reset clearing. The mutant
  sits in slice 0 only, the four slices clear in the same cycles, and a
  commit waits for every slice, so the other three hold it.

Failing inputs
--------------

Each new check was run once against a broken copy of the RTL in the
scratch area. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - copy
     - run
     - first failure
     - bench before
   * - node read performed although the idle bank is not drained
     - ``backpressure``
     - ``NODE_CMD read of a bank that was not drained completed without apb_pslverr``
     - passes
   * - refused node read still loads ``NODE_DATA``
     - ``backpressure``
     - ``NODE_DATA_LO read 00000000, expected 0badf00d``
     - passes
   * - held commit answered but not performed
     - ``rules``
     - ``CORE_STATUS generation 5, expected 6``
     - passes
   * - commit performed during a scrub pass
     - ``rules``
     - ``COMMIT completed 64 cycles after it was issued, during the scrub pass of the commit before``
     - fails in ``apb_reset``
   * - slice mutant 25 (way 1 of slice 0)
     - ``wbuf``
     - ``desc_ready fell during a stream of fresh hits``
     - passes
