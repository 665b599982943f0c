Release 3.1: three faults of the core handshake and the ingress mended
======================================================================

Three faults of the RTL were found against the interface specification,
in every configuration. The RTL was mended, the bench got a test for each
that fails before its mend, and all six configurations were laid out
again by a new run from synthesis on release 3.0's footprint. The lock,
every limit, uncertainty, derate, port budget, hold guard, Vt budget and
flow setting are unchanged.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - cause and mend
     - test, before and after the mend
   * - After a short core reset the core reloaded the held APB response
       (``response_error``, ``response_data``) while the ``pclk`` side
       was taking it, so the 33 capture flops could see their inputs
       change inside their setup and hold window.
     - Out of reset the core found the open request still high and
       answered it again. The request synchronizer now resets to 1 and the
       access sequence to ``STATE_RESTART``, which waits for the request
       to be seen low, so no request open across a core reset is answered
       again (``fdd062f``).
     - ``core_response`` with the assertion ``response_held`` in
       ``sgc_apb``: ten accesses, a short reset ending while each answer
       crosses back. Before: the assertion fails in all six
       configurations. After: passes.
   * - A slice took 19 waiting walk requests before ``desc_ready`` fell,
       not ``REQ_DEPTH`` = 12.
     - The ingress bounded a slice only by its pool of 19 lookup credits,
       which waiting requests and lookups in flight share. It now counts
       the waiting requests as the held credits less the lookups of the
       last 5 edges and stops the input at 12 (``fdd062f``). The
       reference model applies the same rule.
     - ``queue_bound``: new flows of one slice every 4 cycles, 12-level
       rules, walks outstanding at the first 4-cycle stall, bound 20.
       Before: 23 in all six configurations. After: 17.
   * - A core access refused after a core reset could still be performed.
     - An access whose setup phase met the edge at which the ``pclk`` side
       first saw the core's reset flag was refused from its access phase,
       but its request still rose for one cycle, and the core could have
       cleared its flag when it arrived. ``start`` now also needs
       ``CORE_RESET_SEEN`` clear (``f213bd8``).
     - ``refused``: a 4-cycle core reset swept over the five ``pclk``
       cycles before a ``NODE_CMD`` write. Before: 8 of 40 tries (10 of 50
       at 1 GHz), from 23.9 to 32.7 ns ahead, were refused and performed.
       After: passes.

The two new runs of every configuration are ``core_reset,core_response,refused``
and ``queue,queue_bound`` (revision 1.1 and the grade: ``slots,queue,queue_bound``).
Before the mends the other runs passed, so the new assertion fires on no
existing test. All runs of a configuration take 2.3 to 3.8 s.

Timing closure after the mends
------------------------------

The first layout of the mended RTL missed setup at SS on the 1 GHz top by
34.0 ps::

    slices              82      -33.7  u_slice3/ctl_scrub_done -> u_core_regs.state[1]$_DFF_P_/D

``u_slice3``'s ``ctl_scrub_done`` leaves the slice 318 ps after its clock
pin, and the AND of the four slices' flags then crossed the band through
20 repeaters to ``u_core_regs.state``, a register that the APB logic in
the west and the node memory in the east also pull. Release 3.0's
1 GHz top met setup with +24.3 ps on the same outline and tree, so the
mend's seventh state, which changes that register's cone, is the likely
cause. The AND of the flags is now a register
(``4cfd5e2``), which only delays a held commit by a cycle. The 1 GHz top
then met setup at +46.2 ps and the base top at +144.7 ps.

Before and after
----------------

Release 3.0 (run ``2026-12-22-release-3.0``) against this record run.
The slice's RTL is unchanged, so its layout is equal to release 3.0's.
Power and IR drop rest on the SRAMs' stated power and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 3.0
     - slice 3.1
     - top 3.0
     - top 3.1
   * - worst setup slack, SS
     - +55.2 ps
     - +55.2 ps
     - +156.6 ps
     - +144.4 ps
   * - worst hold slack, FF
     - +5.07 ps
     - +5.09 ps
     - +4.2 ps
     - +4.1 ps
   * - placed cells
     - 20,490
     - 20,490
     - 14,715
     - 14,622
   * - hold buffers
     - 433
     - 433
     - 680
     - 463
   * - static IR drop (estimate)
     - 0.68%
     - 0.68%
     - 1.12%
     - 1.12%
   * - clock insertion and skew, level's own, SS
     - 188.4 / 26.1 ps
     - 188.4 / 26.1 ps
     - 428.1 / 65.0 ps
     - 407.6 / 65.4 ps
   * - power at the workload, TT (estimate)
     - 37.51 mW
     - 37.52 mW
     - 190.70 mW
     - 190.62 mW

The whole of revision 1.0 places 96,582 cells (4 x 20,490 + 14,622), 2,195
of them hold buffers (was 96,675 and 2,412). Flat timing across the
hierarchy: setup +54.1 ps at SS and hold +4.1 ps at FF (was +54.1 and
+4.2), with no unannotated net. Flat clock at SS: insertion 470.5 ps and
skew 76.6 ps (was 484.5 and 76.6).

The top's hold buffers fell from 680 to 463. Release 3.0 traced its rise
to the clock tree below ``u_hash``'s gate, which a placement change moves;
this run did not trace the fall.

Revision 1.1 and the grade
--------------------------

The ECO stage made revision 1.1 again on the new base. The slice's base
is unchanged, so the slice ECO is release 3.0's: 49 cells added and 1
moved (budget 200), setup +11.0 ps at SS, hold +5.1 ps at FF, 20,533
cells. At the top the ECO removes 9 cells and adds 24 (was 20; budget
50), moves none, and gives setup +144.7 ps and hold +4.1 ps, 14,637
cells. Flat across revision 1.1's hierarchy: setup +6.4 ps at SS and
hold +4.1 ps at FF (was +6.4 and +4.2); clock at SS 470.7 ps insertion
and 76.8 ps skew. The whole of revision 1.1 places 96,769 cells
(4 x 20,533 + 14,637).

The top's frozen check failed in the record run only because its list of
changed cells in ``signoff/sgc_top_eco.toml`` still named release 3.0's
base::

    FAIL  frozen       5 of 7 items passed, 103 s
            fail placement: 9 changes: _12272_ (removed), _12273_ (removed), _12298_ (removed), _16043_ (removed), rebuffer22802 (removed) and 4 more
            fail listed: 8 frozen.except names that match no change: _12282_, _12283_, _15908_, rebuffer20168, rebuffer20169 and 3 more

With the 9 new names the check passes (``signoff run --only frozen``,
7 of 7 items). Every other check of that run passed.

The 1 GHz grade was laid out anew from revision 1.1's mended RTL on the
same footprint (``make grade-footprint``: equal to the released layout).
Slice: setup +33.4 ps, hold +5.0 ps, 20,672 cells, IR drop 0.84%. Top:
setup +44.9 ps (was +24.3), hold +4.1 ps, 15,763 cells (was 15,918), IR
drop 1.38%. Flat: setup +41.0 ps at SS (was +22.2), hold +4.1 ps at FF;
clock at SS 461.9 ps insertion and 69.0 ps skew (was 83.4). SLVT shares:
slice 2.8% of 10%, top 6.8% of 15%, whole 3.4% of 25%. The whole grade
places 98,451 cells. The top's boundary timing check passes on the grade.

Verdicts
--------

The record run was ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in the development build at ``67ebe2e``; the
commits after it up to this record change documents only::

    SIGNOFF PASS sgc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sgc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sgc_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sgc_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgc_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

``sgc_top_eco`` failed only its frozen check, whose list is corrected
above; a whole run of it with the corrected list was not made in this
session, so revision 1.1's top is not yet signed off by one run.

Mutants: top 28 of 30 and 18 of 20, slice 27 of 30 and 17 of 20, as in
release 3.0; revision 1.1's slice 27 and 18, the grade's slice 26 and 18,
both tops 28 and 18. Scan shift simulation passed for every chain, and
revision 1.1's boundary timing check misses the same bar (3.17 and
1.19 ps).

The project's own scripts on revision 1.0 passed but for one: the top's
boundary timing check failed its own bar of 1 ps::

    boundary timing: the views read setup 3.18 ps better than flat timing into the slice at u_slice1, more than the bar of 1 ps
    boundary timing: the views read setup 1.19 ps better than flat timing into the top at u_slice3, more than the bar of 1 ps

The paths keep 418 and 319 ps of slack (``u_slice1/rq_credit`` and
``u_ingress.desc_ready``). The cause is not traced. The miss stands in
``signoff/pending`` with these figures, and make stopped ``make signoff``
there, so the later parts were run one by one in the same build, in the
same order and with the same flags.

Not run
-------

* No release run from a fresh clone: there was no time for a second
  whole run after the record run, so release 3.1 is recorded, not
  released (release notes).
* ``make handoff`` was not run on the new layouts.
* ``make model`` (the protocol models) was not run. The pipeline model's
  ``desc_ready`` does not include the new stop at ``REQ_DEPTH``. The stop
  only lowers ``desc_ready`` further and never blocks the walker's slot,
  so the model's checks still cover the RTL's behaviour, but the model is
  not yet exact.

CI
--

CI on a clean clone of ``d3dff4b`` with an empty ``HOME`` passed in
21 min 32 s (18 passed, 0 failed), beside the record run.

Layouts
-------

.. image:: img/rel31_top_final.png
   :width: 600
   :alt: routed top of release 3.1

.. image:: img/rel31_g1ghz_top_final.png
   :width: 600
   :alt: routed 1 GHz top of release 3.1
