Revision 1.1 bench
==================

The bench of revision 1.1 is the base bench with ``eco/tb.patch`` applied,
and it runs on the patched RTL at both levels. Its scoreboard now models the
pending fast path of the Inula-SGC interface specification, section
Revision 1.1: pending fast path:

* Each descriptor gets the value of ``CTRL[0]`` that applies to it from the
  ``pclk`` edge of the last write or APB reset, by the table in Changing the
  bit. Inside the one-cycle window both values are allowed, and the path the
  verdict took (8 cycles or a walk) decides which one was used, so each
  descriptor must have exactly one consistent outcome.
* A pending hit on a way of the stamp's generation whose stored verdict
  allows and whose stored state is established is a fast-path hit: the
  stored verdict, 8 cycles after acceptance, no walk, in hit order with the
  fresh hits, and the state advances as on any pending hit (Lookup
  outcomes).
* A stale hit more than one generation behind stores the default verdict.
* ``CTRL`` reads back bit 0, and its reserved bits read as 0.

A walk request from a fast-path hit shows as a second verdict for its tag. A
credit it keeps shows as ``desc_ready`` low in a cycle without a walker
operation, and a drain count it keeps shows as a bank that never drains.

Runs
----

Two runs were added. To stay within twelve, four base runs now run in pairs,
each test from its own power-on, so every base check is still made. In the
base runs the bit is clear whenever a pending hit can occur, apart from a
fourth segment of ``random`` that runs with it set.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - specification sections
   * - ``fast_path``
     - Revision probe (1 written, read back, 0 written; reserved bits).
       Then, with the bit set and again with it clear: pending hits on ways
       that are established and allowed, denied, new, closed, confirmed by
       their own stale hit, and allocated by a miss with confirm events,
       each while its stale hit's 12-level walk is outstanding, and a second
       look one commit later at the states they left (close on the fast
       path, open from closed, confirm on a pending way). A hit of the same
       way 1, 2 and 3 cycles before and after its install, timed from a
       measured walk. A walk outstanding across a commit, a stale hit two
       generations back that reaches its set before the scrub pass does, a
       hit judged stale by its stamp after an install that follows a
       commit, and two revoking commits whose allows must stop at the
       install of the first new-generation walk with install rights. A
       connection closed by its first stale packet and reopened under
       denying rules, which must never allow. The software sequence that
       clears the bit across a commit. A long run of fast-path hits in every
       slice (about 500) with every empty ingress slot matched to a walker
       operation, then two commits that need that bank drained. The bit
       written 1 to 0 to 1 and 0 to 1 to 0 in mid-traffic. A lookup-credit
       check in every slice.
     - Revision 1.1: Enable bit, Lookup outcomes, Changing the bit,
       Software; Flow cache behaviour; Hit timing and ordering; APB port
       and registers
   * - ``fast_path_resets``
     - An APB reset alone with the bit set, in the middle of fast-path
       hits: the bit clears at the third ``pclk`` edge, within the window.
       A core reset alone with the bit set: ``CTRL`` read and written with
       no wait state during the reset and unchanged after it,
       ``CORE_STATUS`` shows the reset clearing while ``desc_ready`` is
       low, pending hits after the first commit walk (the stored verdict is
       the default), and fast-path hits return after the second.
     - Revision 1.1: Changing the bit; Resets
   * - ``collisions,wbuf``, ``slots,queue``
     - the base runs, two to a run
     - as in the base revision

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all (bar 26)
     - mutants, control (bar 17)
     - run
   * - top
     - 99.2% (864 of 871)
     - 99.0% (285 of 288)
     - 28 of 30
     - 18 of 20
     - ``build/so_c2_top_full``
   * - slice
     - 100% (332 of 332)
     - 100% (112 of 112)
     - 27 of 30
     - 18 of 20
     - ``build/so_c2_slice_full``

Both were ``signoff run signoff/sgc_LEVEL_eco.toml --only
lock,design,bench,coverage,mutants -j 4``, which took 441 s for the top and
274 s for the slice. ``build/so_c2_top`` (lock, design and bench) passed all
twelve runs on the ECO sources, and ``build/so_c2_base`` passed the base
bench on the base RTL, whose ``tb/`` the patch leaves unchanged.

The first slice run left the flag of the reset clearing uncaught
(``!clearing_next`` stuck at 1 in ``ctl_scrub_done``, 17 of 20 in control).
The base bench never read ``CORE_STATUS`` between a core reset and the rise
of ``desc_ready``. ``fast_path_resets`` now does, and the mutant fails:

::

   BENCH FAIL fast_path_resets cycle 18547: CORE_STATUS 00000030 shows no reset clearing while desc_ready is low after a core reset

Survivors
---------

Top, all four the same as in the base revision:

* the reset value of the scrub set counter, which every scrub start reloads
  before use;
* ``install_ok`` stuck at 1 in the drop pulse, and two mutants of the drop
  counter. A drop needs an install against a way that is no longer pending
  with its generation, which only a fault makes.

Slice:

* ``meta_in[30]`` (the pending bit of way 0) stuck at 1 in ``installable``.
  A non-pending way of the stamp's generation is a fresh hit, which gives
  the same verdict, path and credits as the fast path, and an install
  against a non-pending way needs a fault.
* Three mutants of the write buffer's age order (``ahead`` on allocation,
  bit 7 of its update, and an address bit of its read for the oldest entry)
  and bit 86 of the forwarded copy of entry 8. They need the eighth and
  ninth buffer entries. A probe in a scratch copy of the RTL found at most
  seven entries held in any run. The ninth is only taken when eight
  credit-holding writes wait behind reads of their bank while a scrub
  write arrives, and the order of writes to different sets shows at the
  ports only in the cycle of a credit's return. We have not built a test
  for that state.

Faults put in by hand
---------------------

Each fault was put into a copy of the patched RTL under ``build/eco_tb/mut``,
built with the RTL's own assertions off, as the sign-off command's mutant
runs are. Every one fails a new run. The first message is shown.

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - fast path without the state condition
     - ``fast_path``: tag 002b (established, allowed): expected a pending hit answered by a walk, got a 8-cycle hit
   * - without the allow condition
     - ``fast_path``: tag 0032 (established, denied): expected a pending hit answered by a walk, got a 8-cycle hit
   * - without the generation condition
     - ``fast_path``: tag 038c (older walk outstanding): expected a pending hit answered by a walk, got a 8-cycle hit
   * - decided on the state after the event
     - ``fast_path``: tag 002a (established, allowed): expected a fast-path hit answered 8 cycles after acceptance
   * - walk request still sent
     - ``fast_path``: verdict 51198b for tag 0026, which has no accepted descriptor waiting (duplicate or unknown)
   * - lookup credit not returned
     - ``fast_path``: desc_ready was low at cycle 25039, which carried no walker operation
   * - verdict kept by a stale hit two generations back
     - ``fast_path``: tag 038b (after a distant stale hit): expected a pending hit answered by a walk, got a 8-cycle hit
   * - confirm establishes a pending way
     - ``fast_path``: tag 002e (established, allowed): expected a pending hit answered by a walk, got a 8-cycle hit
   * - open leaves a closed way closed
     - ``fast_path``: tag 00ce (reopened and confirmed): expected a fast-path hit answered 8 cycles after acceptance
   * - close leaves the state unchanged
     - ``fast_path``: tag 002b (established, allowed): expected a pending hit answered by a walk, got a 8-cycle hit
   * - log bit inverted on the fast path
     - ``fast_path``: fast-path hit verdict c3065b, cached verdict is c30659
   * - slices fed without the synchronizer
     - ``fast_path``: tag 0f58 (bit changed): expected a fast-path hit answered 8 cycles after acceptance
   * - ``CTRL`` kept by an APB reset
     - ``fast_path_resets``: tag 0051 (APB reset): expected a pending hit answered by a walk, got a 8-cycle hit
   * - ``CTRL`` cleared by a core reset
     - ``fast_path_resets``: CTRL read 00000000, expected 00000001
   * - reset clearing not flagged
     - ``fast_path_resets``: CORE_STATUS 00000030 shows no reset clearing while desc_ready is low after a core reset

With the assertions on, the walk-request fault also stops the run in the
ingress credit assertion. A fault that registers the enable once more in
the slice passes, and is allowed: the descriptor accepted one to two cycles
before the ``pclk`` edge then gets the old value, which the window permits.
In this RTL the new value applies from that descriptor on.

Run times
---------

Wall time of each run in the top's full run (Verilator, one thread):

.. list-table::
   :header-rows: 1

   * - run
     - s
   * - ``workload``
     - 0.16
   * - ``collisions,wbuf``
     - 0.17
   * - ``rules``
     - 1.07
   * - ``backpressure``
     - 0.14
   * - ``core_reset``
     - 0.39
   * - ``apb_reset``
     - 0.23
   * - ``trees``
     - 0.25
   * - ``slots,queue``
     - 0.25
   * - ``pending``
     - 0.20
   * - ``random``
     - 0.88
   * - ``fast_path``
     - 1.49
   * - ``fast_path_resets``
     - 0.21

The command reports 5.4 s of RTL simulation at the top and 6.2 s at the
slice, against 40 s. ``fast_path`` and ``fast_path_resets`` also passed with
seeds 2 to 7.

Readings
--------

* The only way to see the rule for stale hits more than one generation
  behind is to reach such a way before the scrub pass after the second
  commit does. The bench relies on the pass visiting sets 0 to 511 in order,
  which the Inula-SGC implementation plan gives in section Slice and the
  interface specification does not. It puts that flow in the last quarter of the sets
  and fails the stimulus if the lookup may have come after the pass.
  Distances of 3 to 7 cannot occur, because such a way would have to
  survive a scrub pass.
* The stale-hit row of Lookup outcomes writes ``(G - gen)``. The bench
  takes ``G`` as the descriptor's stamp, as staleness does.
