Bench, coverage and mutants
===========================

The sign-off command's function checks ran on the RTL after the bench was
strengthened (``--only mutants,coverage``, seed as drawn by the command).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the new checks
   * - lines covered
     - pass
     - 98.4% (822 of 835)
   * - branches covered
     - pass
     - 98.2% (269 of 274)
   * - mutants caught, all modules
     - 26 of 30 (bar 85%)
     - 28 of 30
   * - mutants caught, control logic
     - 16 of 20 (bar 70%)
     - 18 of 20
   * - ``hit_lookups_per_kcycle``
     - 1000
     - 1000
   * - ``hit_latency_max_cycles``
     - 8
     - 8
   * - ``walk_interval_cycles``
     - 14
     - 14

The first run left eight survivors. Four were reachable from the ports and
now fail the bench:

* ``NODE_ADDR`` written by any completing access: the bench reads it back
  after accesses to other registers, with noise on ``apb_pwdata`` during
  reads (run ``rules``).
* A fresh hit wrongly taken as stale at a generation distance of 13: fresh
  hits are now taken at all 16 stored generations while ``G`` wraps (run
  ``rules``).
* A scrub slot lost when it falls due in the cycle of a walker grant: the
  gap between empty slots is timed under frequent grants (run ``slots``).
* The idle bank's macro enabled every cycle with the host's address: walks
  of the old generation run across a commit with ``NODE_ADDR`` pointing
  into the macro they read (run ``rules``).

Four survivors are not reachable by any legal input, and stay:

* The reset value of the scrub set counter, which is reloaded by every
  ``ctl_scrub_start`` before it is used and otherwise reaches only idle
  macro address pins.
* The install-drop pulse and the two drop-counter mutants. A drop needs an
  install against a way that is no longer pending with its generation,
  which only a fault can cause. The bench checks at the end of every run
  that ``DROP_COUNT`` and ``INSTALL_DROPPED`` read 0, but cannot make them
  count.

The lines and branches not covered are:

* a node read refused because the idle bank is not drained (reachable; the
  bench tests the refused node write and commit, not the refused read);
* the default arms of the core's operation decode and state machine, which
  the APB side never reaches;
* a held commit performed when the scrub pass ends (reachable; the only
  held commit in the bench is cancelled by an APB reset);
* the drop counter's increment, which needs an install drop.
