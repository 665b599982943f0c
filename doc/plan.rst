Inula-SGC implementation plan
=============================

Inula-SGC is the connection-level security-group classifier of a DPU port,
implemented in ASAP7 at 800 MHz. The top level ``sgc_top`` holds the
ingress, hash, dispatch, tree walker, node memory, merge and APB logic, and
four copies ``u_slice0`` to ``u_slice3`` (west to east) of one hardened
partition, the flow-cache slice ``sgc_slice``. What is seen at the ports
and registers is in the Inula-SGC interface specification. This document
gives the microarchitecture cycle by cycle, the sizes and margins and how
they were derived, and the floorplan and clocking.

Pipeline
--------

Edges are counted from the descriptor handshake (edge 0). A fresh hit
takes this path, and every other operation follows the same stages up to
the slice's W stage.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - ingress register I, generation stamp, drain count increment
     - top, west end of the band
   * - 1
     - hash register H (slice, set); credits charged
     - top, west
   * - 2
     - dispatch register D of the chosen slice, drives ``lk_*``
     - top, band, below that slice
   * - 3
     - slice stage R (input register); drives the SRAM address
     - slice
   * - 4
     - SRAM read; stage C register; preselect register P
     - slice
   * - 5
     - stage W, verdict register (``hv_*``), credit return registers
     - slice
   * - 6
     - merge input register M; drain count decrement
     - top, band, east end
   * - 7
     - output register O (``vrd_valid``)
     - top, east edge
   * - 8
     - verdict handshake
     -

A hit therefore takes 8 cycles against the limit of 9. The spare cycle is
kept for a repeater stage, which would have to be added to every slice
path alike.

Nothing stalls after the ingress. All arbitration is at the ingress, which
in each cycle accepts a descriptor, passes a walker operation, or leaves
the slot empty for scrub steps.

Ingress and credits
~~~~~~~~~~~~~~~~~~~

The ingress holds one count for each credit pool: ``lk[s]`` and ``wb[s]``
for each slice and ``out`` for the output queue. At reset ``lk`` and
``wb`` are 0 and ``out`` is ``OUT_DEPTH``. At every edge each count
becomes its old value, less the charge at that edge, plus the return
presented by its source in the cycle before the edge:

* An operation is charged at the edge after it enters I or W1 (edge 1 for
  a descriptor). A descriptor takes one ``lk[s]``, one ``wb[s]`` and one
  ``out``. A walker operation takes one ``wb[s]`` and one ``out``.
* A slice presents its returns on ``lk_credit[1:0]`` and
  ``wb_credit[1:0]``, each a count of 0 to 2 from a register, and the
  merge presents the ``out`` returns the same way.

``desc_ready``, the walker grant and the scrub slot are registers, loaded
at each edge from the state after that edge. Let ``u`` be 1 if I or W1
holds an operation after the edge (it is charged at the next edge) and 0
otherwise, and let ``room(c)`` be ``c - u >= 1`` for a count ``c`` after the
edge. Then, in order of priority:

1. Walker grant: when the walker presents a finished operation for slice
   ``s``, no grant was given at the previous edge, and ``room(wb[s])`` and
   ``room(out)`` hold, the grant is set and ``desc_ready`` is cleared.
2. Scrub slot: when a scrub slot is owed, the slot is left empty,
   ``desc_ready`` is cleared, and the debt is cleared.
3. Otherwise ``desc_ready`` is set when ``room`` holds for ``lk[s]`` and
   ``wb[s]`` of every slice and for ``out``, and no slice has
   ``REQ_DEPTH`` requests waiting. The extra credit beyond ``u`` is needed
   because the slice of the next descriptor is not known until its hash.

A lookup that queues nothing returns its credit exactly 5 edges after its
charge, so a lookup credit still held after that belongs to a request in
the slice's queue. The ingress keeps the lookup charges of the last 5
edges for each slice, ``f[s]``, and counts ``LK_CREDITS - lk[s] - f[s]``
requests waiting, using ``lk[s]`` and ``f[s]`` before the edge. The count
equals the queue's own, or leads it by one in the cycle of a dequeue,
whose credit is counted at the next edge. With ``REQ_DEPTH`` requests
waiting, the pool still holds ``RQ_SKID`` = 7 credits for the lookups in
flight, so hits to a slice run at full rate until its queue holds
``REQ_DEPTH``.

``desc_ready`` is also low while the core is in reset. A pulse on any
slice's ``ctl_slot_req`` makes a scrub slot owed.

The ingress register I takes the key, tag, metadata and the current
generation ``G``. The hash is computed from I and loaded into H with the
rest of the descriptor. At edge 2 the descriptor moves into the dispatch
register of its slice.

A commit performed at an edge changes ``G`` for descriptors accepted at
later edges.

Walker operations
~~~~~~~~~~~~~~~~~

A walker operation takes a parallel path W1 (edge ``g``, the edge after the
grant was set), W2 (``g+1``) and W3 (``g+2``, drives the ``wk_*`` ports of
its slice) to stage R of its slice at ``g+3``, aligned with the empty
descriptor slot. Its verdict leaves the slice on ``hv_*`` at ``g+5``, like a
hit's, so the merge never sees two verdicts in one cycle.

Slice
~~~~~

The slice is two-way set-associative over 512 sets, interleaved by the
lowest set bit over two banks. Bank ``b`` holds, at row ``set[8:1]``, the
way-0 key (``fakeram_256x128``), the way-1 key (``fakeram_256x128``) and the
64-bit metadata word of both ways (``fakeram_256x64``, way 0 in bits
``[31:0]``). A set is 320 bits. Writes always write all three macros of
the bank.

At most one operation enters stage R at an edge: the lookup on ``lk_*``, or
the walker operation on ``wk_*`` (never both), or otherwise a scrub step
when the scrub pass has work and its write-buffer entry is free.

* Stage R drives the address of the three macros of the operation's bank,
  which read at the next edge. It also compares the set with stage W and
  with the write buffer, and loads P at the next edge with the newest
  copy: stage W if it holds the same set, else the buffer's entry for the
  set, else nothing.
* Stage C takes the set from, newest first, stage W (the operation one
  ahead), P, or the SRAM outputs. It compares both ways with the request
  and computes the next contents of the set, the verdict, the request and
  the credit returns, which load at the next edge. This is the one-cycle
  loop: W register, set compare, 320-bit three-way multiplexer, key
  compare, next state, W register.
* Stage W holds the new contents of the set whether or not they changed.
  An operation that writes, which is one that changes its set, passes
  them to the write buffer at the next edge. A fresh hit whose state does
  not change writes nothing.

Stage R's comparison with stage W closes the case of two operations on one
set two cycles apart, where the first is in W while the second is in R,
and neither the buffer nor the SRAM yet holds its write.

Write buffer. The buffer holds ``WB_CREDITS + 1`` entries of one set each.
A write from W merges into the entry of the same set if there is one,
otherwise it takes a free entry. At each edge the oldest entry whose bank
is not read by stage R in that cycle (any entry if stage R is empty) is
written to its bank and leaves the buffer. A write from W never merges into
the entry that leaves at the same edge. Every lookup and walker operation
holds a write credit. It is returned on ``wb_credit`` at edge 5 when the
operation writes nothing, at the edge its write merges into an existing
entry, or at the edge its own entry is written to the SRAM. Scrub steps
hold no credit and own the one extra entry, and a scrub step enters stage
R only when no entry taken by a scrub write is left in the buffer and no
scrub step is in stages R, C or W. So the buffer cannot overflow. Three
write credits can fall due in one cycle (an operation that writes nothing,
a merge and a drain). A return beyond the two that ``wb_credit`` carries is
owed and sent in the next cycle with room, which the pool's spare credit
covers.

Request queue. A lookup that needs a walk writes its request into the
queue at edge 6, from stage W. The queue has ``LK_CREDITS`` entries. The
slice sends its oldest request on ``rq_*`` (a one-cycle ``rq_valid`` from a
register) when it holds a walker credit, and returns the lookup credit on
``lk_credit`` at the same edge. A lookup that queues nothing returns its
lookup credit at edge 5. The slice starts with 2 walker credits, one for
each entry of its request buffer in the walker, and gets one back on each
``rq_credit`` pulse, which comes from a register and counts from the edge
after it. A miss with both ways pending sends ``rq_way`` = 0 with no install
rights. A miss allocates its way in state new, whatever its event.

Scrub. A pulse on ``ctl_scrub_start`` starts a pass over sets 0 to 511 in
order. A step takes ``ctl_gen`` as it stands when the step enters stage R,
which is the same value as in stage C because the next commit waits for
``ctl_scrub_done``. A lookup's staleness uses its own stamp ``lk_gen``.
``ctl_scrub_done`` is high while no pass runs and the reset clearing has
finished. A slice whose pass has entered no step for 256 consecutive
cycles pulses ``ctl_slot_req`` and counts again.

Reset. The slice registers its reset input once more. After its reset it
writes zeros to all 256 rows of both banks, one row of both in each cycle,
then returns its credits
on ``lk_credit`` and ``wb_credit``, 2 in each cycle, until it has returned
``LK_CREDITS`` and ``WB_CREDITS``.

``cfg_spare`` is reserved for a later feature and is not read in revision
1.0 (see Revision 1.1).

Walker
~~~~~~

The walker keeps a two-entry request buffer for each slice and two walk
contexts. At each edge the lower-numbered idle context, if any, takes the
oldest request of the next slice in round-robin order that has one,
starting after the slice last served (slice 0 first after reset), and
pulses that slice's ``rq_credit``. A request sent on ``rq_*`` enters the
walker's buffer at the edge after ``rq_valid`` and can be taken one edge
later at the earliest. A context reads one node at an edge and evaluates it at the
next: from its load at edge ``t`` it reads node 0 at ``t+1`` and evaluates it
at ``t+2``, then reads and evaluates the next node at ``t+3`` and ``t+4``, and
so on. When both contexts want to read at one edge, context 0 reads and
context 1 waits a cycle. They then interleave, so the node memory reads
at every edge. A walk that ends at level ``L`` is done at edge ``t+2L``.

A done context offers its operation to the ingress from the cycle after
its last evaluation, and the ingress sets the grant at the next edge. When
both are done, the one that finished first is offered. On a grant, the
operation moves into W1 and the context becomes idle at that edge. A first
packet's verdict therefore leaves ``19 + 2L`` cycles after its descriptor
for a walk of ``L`` levels, when nothing else waits.

A 12-level walk keeps a context for 27 cycles from load to load (24 to
walk, one to be offered, one to be granted, one to load again), so two
contexts complete one classification every 13.5 cycles against the
required 16.

Merge and output queue
~~~~~~~~~~~~~~~~~~~~~~

At edge 6 M takes the one valid verdict of the four slices, with its tag,
result and bank. A bit that travels beside each operation from I or W1 to
M tells whether the slot took an ``out`` credit. A slot that took one and
reaches M without a verdict loads its return at edge 7, which the ingress
counts at edge 8. The output queue holds ``OUT_DEPTH`` verdicts, the output
register O being its head and 11 entries behind it. A verdict in M goes
straight to O when nothing is queued behind O and O is empty or leaving at
that edge, and is queued otherwise, so fresh hits keep their order. Each verdict transferred on the port
returns its ``out`` credit at that edge. So the returns in one cycle
number 0 to 2.

Drain counts. Each bank's count is incremented at edge 0 by a descriptor
stamped with that bank's parity and decremented when a verdict of that
bank (``hv_bank``) loads into M. It is 8 bits wide, since at most about 100
descriptors can be in flight.

APB and crossings
~~~~~~~~~~~~~~~~~

The APB registers ``CTRL``, ``STATUS``, ``NODE_ADDR``, ``NODE_DATA_LO`` and
``NODE_DATA_HI`` live in the ``pclk`` domain. A core access raises a
request level in the ``pclk`` domain with its operation, address and data
held in registers. The core synchronizes the level with two flip-flops,
performs the access, loads the response (error bit and 64-bit read data)
into held registers, and raises an acknowledge level, which the ``pclk``
side synchronizes with two flip-flops. The transfer then completes, the
request falls, and the acknowledge falls after it. A new core access
starts only when the synchronized acknowledge is low. Its synchronizer
resets to 1, so after an APB reset the ``pclk`` side waits until the core
has dropped any acknowledge. The core performs nothing for a request that
has fallen, which cancels a commit still held by a scrub pass. The
response registers change only when the core answers, and the core
answers a request once, so they hold still from before the acknowledge
rises until the request has fallen. This is what lets the response
crossing be constrained by a maximum delay alone.

The core reset sets a flag in the ``clk`` domain (its reset value is 1). The
``pclk`` side synchronizes it, sets ``CORE_RESET_SEEN`` and raises an
acknowledge, and the core clears the flag when that acknowledge arrives.
A reset too short for ``pclk`` to sample is therefore still seen. While
the flag is set, the core answers every access with an error. The
synchronized core reset itself gives ``CORE_IN_RESET``.

An access can be open across a core reset. The ``pclk`` side answers it
with an error as soon as it sees the flag (``abandon``), unless the
acknowledge of an answer given before the reset arrives first. The core
therefore never answers a request that was open across its reset: the
request synchronizer resets to 1 and the core's sequence to a state that
waits for the request to be seen low before it goes idle. Answering such a
request again would load the response registers while the ``pclk`` side
may be taking the earlier answer. While ``CORE_RESET_SEEN`` is set the
``pclk`` side refuses core accesses itself and starts no request, because
the core may already have cleared its flag when such a request arrives.

Both resets enter through two-flop synchronizers. The top feeds its
synchronized core reset to each slice through one more register, placed
in the band beside the slice.

Sizes
-----

Credit pools. A descriptor is charged at edge 1. A slice's return for a
fresh hit is presented from edge 5 and counted at edge 6, so each
descriptor holds a lookup credit and a write credit for 5 edges. With one
descriptor accepted in every cycle to one slice, 5 credits are held, one
descriptor is uncharged, and ``room`` needs one more, so a pool needs 7
to sustain hits. ``WB_CREDITS`` is 8, one more than that. ``LK_CREDITS`` is
``REQ_DEPTH + 7``, so that ``REQ_DEPTH`` waiting requests leave 7 for hits.
The input stops while a slice has ``REQ_DEPTH`` requests waiting (section
Ingress and credits). The lookups accepted before ``desc_ready`` falls
still enter the queue, which the 7 spare entries hold: with new flows
offered to one slice at one every 4 cycles and 12-level walks, the input
first stops for 4 cycles in a row with at most 20 walks outstanding, that
is 12 waiting, two walk contexts, the walker's two-entry buffer for the
slice, two results on their way to the port and the two lookups accepted
in the 10 cycles before the stop. The bench's ``queue_bound`` test
measures 17 in both revisions and at 1 GHz.
The output pool is held from edge 1 to the handshake at edge 8, counted at
edge 9: 8 held, 1 uncharged and 1 more give 10, and ``OUT_DEPTH`` is 12.

Write buffer: ``WB_CREDITS + 1`` = 9 entries of 329 bits.

Request queue: ``LK_CREDITS`` = 19 entries of 167 bits at ``REQ_DEPTH`` = 12.

``REQ_DEPTH`` is 12, the top of the accepted range of 8 to 12. The first
synthesis of the slice gave 16,979 cells at ``REQ_DEPTH`` = 10 (run
``2026-12-20-slice-first-place`` in ``runs/``) against a planned 20,000,
and each step of ``REQ_DEPTH`` adds about 170 cells, so 12 comes nearest.
The slice stays below the planned size, and the plan's cell estimate is
corrected here to about 17,500 cells per slice at synthesis and 9,200 at
the top, instead of 20,000 and 16,000. Nothing is added to reach a size.

Size as placed. The layout adds buffers to every level, so the placed
count is well above the synthesized one. We count placed cells as sign-off
does, without fill, decap, taps and macros, and split them by the step of
the flow that made each cell (``make placed-cells`` and
``make eco-placed-cells`` write ``reports/placed_cells.rpt`` for each level).
A cell that keeps its name from synthesis is synthesis logic, or a scan flop
or clock gate by its master. Every other cell is named by the step that
inserted it: the clock tree (``clkbuf_*``, the top's trunk, taps and
``clock_delay*`` cells, the macros' clock feeds), repair and port buffers
(``rebuffer*``, ``load_slew*``, ``remap*``, ``input*``, ``output*``,
``buf*``, and tie cells split per load), and hold buffers (``hold*``). In
revision 1.1 the cells that the ECO took from the patched netlist form their
own row, and the ECO's own port and hold buffers are counted in their
categories. A cell that fits no rule stops the report. Taps and the
physical cells (fill and decap) are listed below the placed count, and the
32 macros are not counted. Release 2.0.1's figures come from run
``2026-12-21-release-1.0.1``, whose layouts it kept, and release 2.1's
from run ``2026-12-22-release-2.1``:

.. list-table::
   :header-rows: 1

   * - cells
     - slice 1.0, release 2.0.1
     - slice 1.0, release 2.1
     - top 1.0, release 2.0.1
     - top 1.0, release 2.1
     - whole 1.0, release 2.0.1
     - whole 1.0, release 2.1
     - whole 1.1, release 2.1
   * - synthesis logic
     - 10,474
     - 10,548
     - 4,987
     - 5,067
     - 46,883
     - 47,259
     - 47,240
   * - scan flops and clock gates
     - 7,820
     - 7,820
     - 4,190
     - 4,190
     - 35,470
     - 35,470
     - 35,470
   * - clock tree
     - 394
     - 453
     - 565
     - 508
     - 2,141
     - 2,320
     - 2,320
   * - repair and port buffers
     - 2,083
     - 1,196
     - 5,108
     - 4,221
     - 13,440
     - 9,005
     - 9,022
   * - hold buffers
     - 4,882
     - 432
     - 1,994
     - 496
     - 21,522
     - 2,224
     - 2,230
   * - ECO patch
     -
     -
     -
     -
     -
     -
     - 185
   * - placed (sign-off's count)
     - 25,653
     - 20,449
     - 16,844
     - 14,482
     - 119,456
     - 96,278
     - 96,467
   * - taps, not counted
     - 2,460
     - 2,460
     - 3,265
     - 3,265
     - 13,105
     - 13,105
     - 13,105
   * - fill and decap, not counted
     - 281,767
     - 293,443
     - 753,709
     - 757,333
     - 1,880,777
     - 1,931,105
     - 1,930,471

The whole design is four slices and the top. Synthesis gave 18,373 cells
for the slice and, in release 2.1, 9,341 for the top (9,335 before; the
top is synthesized against the slice's timing view, which changed); the
layout removed 5 and 84 of them again. The placed count is 1.11 times the
synthesized count in the slice and 1.55 times at the top, where repair and port buffers are
still nearly as many as the synthesized logic (section Hold and repair
buffers). Hold buffers are 2.3% of the placed cells, against 18% in
release 2.0.1. The estimate as placed is therefore corrected to about
20,450 cells per slice and 14,500 at the top, about 96,300 for the design,
within 0.3% of the specification's 96,000, instead of the 119,500 of
releases 1.0.1 to 2.0.1.

Hold and repair buffers
~~~~~~~~~~~~~~~~~~~~~~~

``make hold-classes`` classes every hold buffer of each level by the end
that it was inserted for, from the three stages that repair hold
(``flow/reports/hold_classes.tcl`` and ``hold_classes.py``): each stage's
database is timed at FF alone, the stage's buffers are followed through
repeaters to the end pins they feed, then taken out, and each end is timed
again for its slack before the repair, its worst start, and the clock
arrivals at both registers. A buffer that fits no class stops the report,
as ``make selftest-hold-classes`` shows. The same target lists the repair
and port buffers by the step that put them in and the signals that carry
most of them (``flow/reports/repair_buffers.py``). The run record
``2026-12-22-release-2.1`` gives both tables before and after. Release
2.1 keeps four changes, each made at its cause:

* Scan chains in leaf order (section Scan chains). Cause: 4,535 of the
  slice's 4,882 hold buffers and 1,365 of the top's 1,994 served scan
  inputs whose capture leaf was 10 to 80 ps later than the launch leaf.
  Gain: in run ``2026-12-22-release-2.1`` the slice's tree stage
  inserted 184 hold buffers, against 1,318 that the hook below alone
  inserts on release 2.0.1's database, and the scan inputs hold 304
  buffers in each slice and 53 at the top.
* Hold repair that pads no end meeting its margin (``pnr_repair_hold``,
  tools notes, section Hooks). Cause: the repair kept a few ps in hand at
  every end near the margin whatever the margin, so release 2.0.1's slice
  tree stage found 1,297 ends missing and inserted 3,164 buffers, one each
  at 3,166 ends, 1,813 of which met hold by 0 to 4 ps before the repair;
  its global-route stage found 3 ends missing and inserted 1,126. Gain:
  on release 2.0.1's tree-stage database with its hold buffers taken out,
  1,318 buffers instead of 3,183.
* No buffers kept from timing-driven placement (``flow/common/place.tcl``
  and ``flow/top/place.tcl``). Cause: the placer's timing passes buffered
  nets on the way to the final placement and kept those buffers. In
  release 2.0.1 the placement stage ended with 1,624 setup-repair cells in
  the slice and 3,755 at the top, of which the stage's own repair had
  inserted 4 and 403, and the worst setup paths then met by over 100 ps.
  Gain in run ``2026-12-22-release-2.1``: repair and port buffers 1,196
  in each slice instead of 2,083 and 4,221 at the top instead of 5,108.
  Setup slack is spent for it: the slice's worst setup at SS is +120 ps
  instead of +223 ps, revision 1.1's slice +28 ps instead of +169 ps, and
  the grade's slice +46 ps instead of +127 ps (sign-off).
* Post-route repair on the final extraction, in rounds that are judged
  again (section Hold margins). Cause: with no padding, the router's own
  extraction passed ends that missed hold in the final timing. Gain: the
  top's worst hold at FF in the final timing of a development build went
  from -8.6 ps to +4.2 ps; in run ``2026-12-22-release-2.1`` each level
  needed one round of repair, which the next extraction found clean.

The largest class left at the top is from input ports, 362 buffers at 189
ends: the port budgets give each input a minimum delay of 0 from the
registers' mean clock arrival, so an input that reaches a register clocked
later than the mean through little logic missed hold at FF by up to 34 ps
before the repair. No budget or guard was changed to remove them. Clock
tree settings (skew target, clustering, the macros' clock lead) and the
hold repair's choice of delay cell were not changed: with the four
changes above the target of at most half of release 2.0.1's hold buffers
(10,761) was met by a factor of about five, and the classes that those
settings would act on (register to register across leaves and into the
macros) now hold 77 and 4 buffers at the top and none in the slice.

Release 3.0's top holds 680 hold buffers against 496. 184 of them come
from the global route's stage (4 in release 2.1). 165 of those serve 141
register-to-register ends from ``u_ingress`` to ``u_hash``
(``ingress_key``, ``ingress_tag`` and ``ingress_meta`` into the hash
stage's registers), which have no logic between them. ``make hold-skew``
(``flow/reports/hold_skew.tcl`` and ``hold_skew.py``) times those ends at
FF on the route stage's database. It gives their clock skew, the capture
clock's late arrival less the launch clock's early one, and their slack.
Run ``2026-12-22-release-3.0``:

* On placement estimates, with the route's buffers taken out, the skew is
  22.8 ps (22.1 to 23.6) and the slack is +25.1 ps. The tree stage
  therefore had nothing to mend.
* On the stage's global route the skew is 46.4 ps (45.0 to 47.8). The
  slack without the route's buffers is +0.6 ps (-7.1 to +5.8), under the
  repair's margin at most ends.
* Release 2.1's top, rebuilt from its commit and timed by the same script
  on the same 141 ends, has 34.8 ps of skew (33.9 to 35.9) on its global
  route.

Both clock gates hang on the same first buffer of tap 0. The cause is in
the tree that the tree builder makes below ``u_hash``'s gate, together
with the route's balancing:

* Placement. ``u_hash`` has 161 registers near its gate, at x = 50
  to 66 um. Six more (``hash_gen`` and ``hash_slice``)
  sit at x = 218 to 289 um, beside the slices. The tree
  builder joins both groups at one branch buffer at x = 154 um. The near
  registers' clock therefore runs out to that buffer and back, about
  190 um of wire.
* Release 2.1. There the far registers stood at about 200 um and the
  branch buffer at x = 111 um. The branch net was 148 um across (215.6 um
  in 3.0).
* Global route. On the route, that net carries 58.5 fF against the
  placement estimate's 34.7 fF (+69%; release 2.1: +32%).
  ``u_ingress``'s corresponding net grows by 25%.
* Balancing. The route stage balances the two gates' leaves at SS
  (section Clocking) to within 9 ps there, with a delay buffer ahead of
  ``u_ingress``'s gate. ``u_hash``'s branch is mostly wire, whose delay
  falls less from SS to FF than the cells' delay does. At FF its leaves
  therefore come 11 ps after ``u_ingress``'s. With the FF derates on
  everything below that first buffer, the checks see 46 ps.

No setting was changed for this in release 3.0. Two remedies act on the
cause, and neither has been tried:

* a clock gate of its own for the six far registers, or a bound that
  keeps ``u_hash``'s registers together;
* balancing the leaves at FF as well as at SS.

The route's other 19 buffers serve 19 ends. Eleven are inside
``u_walker``, five start at the core registers, and one each starts at
``u_merge``, a slice and the reset's synchronizer.

Latency: 8 cycles for a hit, from the table above.

Memories: each slice has 4 x ``fakeram_256x128`` and 2 x ``fakeram_256x64``;
the top has 8 x ``fakeram_256x64`` of node memory, four to a bank, node
``n`` at macro ``n[9:8]``, row ``n[7:0]``. Every macro sits behind a wrapper,
and the project simulates with models of its own that keep the macros' pin
names, because the platform's models OR their writes.

Floorplan
---------

Both outlines were sized for release 1.0 and kept through release 2.1,
which places about 5,200 fewer cells in each slice and about 2,400 fewer at
the top (section Sizes). Release 3.0 sizes them again from release 2.1's
routed layouts (run ``2026-12-22-release-2.1``), before any new layout.
``make floorplan-figures`` reads the routed DEFs with
``flow/reports/floorplan_figures.py`` and prints every area, density and
wire count used below. The routing layers' pitches are 0.036 um on M2 and
M3, 0.048 um on M4 and M5 and 0.064 um on M6 and M7, with M2, M4 and M6
horizontal. Rows are 0.27 um high on sites of 0.054 um.

Slice
~~~~~

The core is the area that gives the specification's 54% at 1.5:1 with
release 2.1's routed cells, taps and macros, rounded to whole sites
(2,194) and rows (658). The die adds 1.08 um on the west, east and north
sides and 2.16 um on the south side, as before.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1, routed
     - release 3.0, derived
   * - placed cells
     - 20,449 cells, 4,271.8 um2
     - the same
   * - taps
     - 2,460, 71.7 um2
     - the same
   * - macros
     - 7,022.4 um2
     - the same
   * - core
     - 119.988 x 180.09 um (21,608.6 um2), 1.501:1
     - 118.476 x 177.66 um (21,048.4 um2), 1.500:1
   * - die
     - 122.148 x 183.33 um (22,393.4 um2)
     - 120.636 x 180.90 um (21,823.1 um2)
   * - utilization
     - 52.6%
     - 54.0%

The macros still fit the smaller core:

* The key columns need 84.24 um for the odd bank (its 84 um rounded up to
  the 2.16 um grid) and 84 um for the even bank above it, 168.24 um from
  the core's south edge, 9.4 um under the core's height. The columns leave 85.02 um between
  them.
* The metadata pair stands at the middle of the north edge, 33.51 um wide
  with its gap and 42 um high, its origin on the 2.16 um grid below the
  edge, so it lies between the columns and clear of them.
* The 457 ports on the south edge stand between the key columns' row
  halos, on 77.0 um of M5 (1,604 tracks): about 3.5 tracks a pin, against
  3.6 in release 2.1.

The slice's grid keeps its layers and pitches: M5 and M6 straps every
5.4 um, M7 every 10.8 um and the M8 pins every 21.6 um. From 4 um above the
core's south edge, as before, the nine M8 pairs would no longer fit the
shorter die, and the northmost VSS strap would be dropped, leaving the
north rows 20 um from a VSS strap on one side only. The pairs therefore
start 1.6 um above the core's south edge, so that all nine fit and every
row has a strap of each rail within 10.8 um, as in release 2.1. The slice
then draws the same power from 2.6% less core through the same straps,
and its drop was 0.65% of its 1.0% share in release 2.1, so we expect
about 0.7%.

* The way-0 key macros form a column on the west edge, mirrored so their
  pins face east, and the way-1 key macros a column on the east edge with
  their pins facing west. The odd bank is at the south edge and the even
  bank above it.
* The two metadata macros stand back to back at the middle of the north
  edge with their pins facing the key columns, one M4 spacing apart. Each
  pin edge keeps 0.5 um from the centre of every M5 strap, and the pair
  steps west one site at a time until both do. The first layout on the
  new outline left the odd macro's pin edge 0.112 um from a strap, whose
  via stack onto the macro's M4 supply rail came 36 nm from the access
  wires of eight pins, which sign-off's DRC found at both tops; the pair
  now stands 12 sites (0.648 um) west of the middle, its pin edges 1.650
  and 0.536 um from the straps.
* The loop logic is placed between the columns, at the centroid of the
  six pin edges.
* All 457 ports are on the south edge on M5, from west to east: lookup,
  walker, control and scan, verdict, request. This follows the band below.
* Macro origins sit on a 2.16 um grid so that rows and the macros' M4 pins
  land on their tracks. Rows stop 4 um short of the macros' sides.

Top
~~~

The top's die follows from the slice, the band below the slices, the
read-path strip and the node memory. Slice origins sit on 0.432 um steps,
the least that keeps the rows and the slices' M3 and M5 pins on their
grids, and node macro origins on 2.16 um steps in y.

The band holds the top's logic, and its cells are few for its area: in
release 2.1 it held 13,253 cells and taps of 2,429 um2 in 21,562 um2 of
rows, a density of 11.3%. (The band's rows here are every row below the
slices' south edge, so they include the rows east of slice 3 up to that
edge.) Its height is set by the buses along it rather
than by its cells, because the dispatch registers stand below their slices
and carry the lookups from the hash at the west end and the verdicts and
requests to the merge at the east end. The worst vertical cut of release
2.1's band (x = 360 um, under slice 2's east end) is crossed by 1,080
nets: 464 wires on 900 M4 tracks (52%), 379 on 675 M6 tracks (56%) and 256
on M2, which the cells' pins crowd. That cut also held the top's only
global-route overflow. We set the band's density to 14%, at which the same
cut keeps a third of its M4 and M6 tracks free for the router's detours
and pin access:

* 2,429 um2 at 14% need 17,350 um2 of rows, 31.0 um of rows across the
  core's 560.52 um width.
* The rows stop 3.24 um under the slices, and the band's height is a
  multiple of 2.16 um, which keeps the slices on their grid. The least such
  height that stays at 14% or under is 34.56 um (31.32 um of rows, 13.8%),
  against 41.04 um. The next step down, 32.40 um, gives 14.9%.
* The worst cut then has 765 M4 and 574 M6 tracks: 61% and 66% used by
  release 2.1's wires. At 16% the band would be 30.24 um, and M6 would
  reach 75% at that cut.

The strip between slice 3 and the node memory is 19.44 um wide (19.55 um
between the macros in release 2.1) and held 216 um2 of cells and taps in
2,808 um2 of rows (7.7%). Its worst horizontal cut (y = 48 um, just above
the band) carried 352 nets: 161 wires on 543 M3 tracks, 136 on 407 M5
tracks and 66 on 305 M7 tracks. At the band's density its cells would need
8.6 um of row width, a strip of 12.96 um, and its wiring would still fit
(44%, 49% and 32% of the tracks). We laid the top out that way first, in a
development build, and the strip is kept at 19.44 um because of what that
showed. The strip holds the walker's registers in front of the node
memory, and in the narrower strip they spread further up beside the
slices. The leaves of the east register tap then centred 18 ps later at
SS in the 1 GHz grade (487.8 ps against 469.3 ps with the strip at 19.44
um), and since every tap is balanced to the latest one, the whole tree
arrived 18 ps later. The reset's bound to its synchronizer ignores the
capture clock's latency while its hold check does not, so its window
shrinks by that lateness, and at 1 GHz it missed hold at SS by 2.4 ps.
Keeping the strip gives back 6.48 um of width, 1.1% of the die.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0, derived
   * - slices, x (um)
     - 2.16, 130.90, 259.63, 388.37
     - 2.16, 129.60, 257.04, 384.48
   * - slices, y (um)
     - 43.20
     - 36.72
   * - channels
     - 6.588 um
     - 6.804 um (at most 12 um)
   * - band
     - 41.04 um, 11.3% density
     - 34.56 um, 14.0%
   * - read-path strip
     - 19.44 um
     - 19.44 um
   * - node columns, x (um)
     - 530.06 and 551.12
     - 524.88 and 545.94
   * - lowest node macro, y (um)
     - 54.00
     - 45.36
   * - core
     - 565.704 x 224.37 um
     - 560.52 x 215.46 um
   * - die
     - 570.024 x 228.69 um (130,359 um2), 2.493:1
     - 564.84 x 219.78 um (124,141 um2), 2.570:1
   * - utilization, slices and macros included
     - 77.1%
     - about 79%

The die is 4.8% smaller, and every edge still holds its pins:

* The west edge carries 238 pins on M4 (the descriptor and APB ports,
  ``pclk``, ``presetn`` and ``rst_n``) between 4.16 um, above ``clk``, and
  the band's rows' top at 33.48 um: 611 tracks, 2.6 tracks a pin (3.1 in
  release 2.1). The east edge carries the 42 verdict
  pins in the band, and the south edge the 41 scan pins in its west half.
* The trunk runs along the band's south edge. Slice 3's clock pin moves
  from (450.4, 43.2) to (445.8, 36.7) um, so the path from ``clk`` at the
  south-west corner to the far slice is 480 um long in x and y, 11 um
  shorter than before.
* The top's grid keeps its layers and pitches: M5 and M6 every 5.4 um, M7
  and M8 every 10.8 um and M9 every 21.6 um, on which the slices' M8 pins
  land (five or six M9 pairs over each slice). The top draws the same
  power on 4.8% less area, and its drop was 1.11% of its 2.0% share in
  release 2.1. We expect up to about 1.2%, so the two levels stay well
  inside the specification's 3% together.

* The four slices stand in a row along the north edge, west to east.
* The band along the south edge holds the ingress and hash at its west end,
  the dispatch units below their slices, the walker and the merge at its
  east end.
* The eight node macros stand in two columns of four at the east edge,
  bank 0 west and bank 1 east, with the strip of rows between slice 3 and
  the node memory for the read path.
* Descriptor, APB, reset and ``pclk`` pins are on the west edge, verdict
  pins on the east edge, ``clk`` at the south end of the west edge, and the
  scan pins on the south edge in its west half.

Clocking
--------

``clk`` enters at the south-west corner. A trunk on M6 and M7, at twice
the width and spacing, runs east along the south edge of the band with a
stop below each slice's clock pin and one at the foot of the node-memory
strip, and four repeaters between them. Each stop feeds a delay chain to its
slice pin and a register tap with a tree of its own. The nearer slice taps
are delayed to match the far ones, the clock gates are moved to the middle
of their registers, and the leaf groups are balanced again on the global
routes. The node macros' clock pins hang on the register tree: each on a
level above the leaf of the earliest register that captures its read data,
chosen to lead that register by 10 ps (40 ps in the 1 GHz grade, whose
read path from the node memory to the walker needs it). The macros form no
leaf group of their own, so the balancing on the routes moves each with its
tap and leaves its lead in place. Before release 3.0 a macro hung on the
leaf nearest its pin and was balanced as a group of its own, which put it
behind the registers that capture its data (by up to 60 ps at 1 GHz).
``pclk`` has a small tree of its own at the west end.

Across the hierarchy the insertion delay must be at most 600 ps and the
skew at most 100 ps. We give the trunk up to 330 ps to the farthest slice
pin, each slice up to 220 ps inside, and any top sink at most 580 ps, so
that 20 ps remain for the late derate. The routed design measures, at
SS, on the first floorplan (run ``2026-12-20-top-route-signoff``) and on
release 3.0's (run ``2026-12-22-release-3.0``, ``make top-flat-clock`` and
the slice's sign-off):

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - first floorplan
     - release 3.0
   * - trunk stops, west to east
     -
     - 59, 112, 165, 219, 263 ps
     - 59.5, 114.6, 171.8, 230.1, 274.4 ps (``make top-trunk-arrivals``)
   * - slice clock pins
     - 330 ps
     - 289 to 300 ps
     - 266.6 to 277.7 ps
   * - inside a slice (its own run)
     - 220 ps
     - 186 ps
     - 188.4 ps
   * - all sinks, flat
     - 600 ps
     - 440 to 504 ps
     - 407.9 to 484.5 ps (the node macros from 407.9 ps, the top's
       registers from 421.2 ps, the slices' registers from 431.7 ps)
   * - skew, flat
     - 100 ps
     - 64 ps
     - 76.6 ps, of which the node macros' lead is part

Scan chains
-----------

Each slice has four chains and the top four more (16 to 18 on ``clk``,
19 on ``pclk``). They are stitched by location after a placement for
wirelength only, and every repair of the placement stage runs after that.
A flop's ``QN`` net that feeds the next scan input can also carry
functional loads, so repair can put buffers and inverters between a flop
and the next one in its chain. The placement stage then follows every
chain from its scan input port to its scan output port, through repeaters
of any depth, and stops on a chain that ends short.

At placement seed 2 the first timing repair of the top hung the scan input
of ``u_core_regs.host_data_held[5]`` at the far end of a tree of 34
repeaters (8 buffers, 26 inverters) that runs about 500 um east and back
from its flop and ``u_core_regs.host_node_held[1]``, both near x = 44 um.
The chain was whole, with an even count of inverters, and the shift check
passed it. The stage's check walked only 32 repeaters deep and stopped the
stage, so it now walks each tree with no depth limit, visiting every net
once, as does the record of chains that the ECO stage writes. The check
only reads the database, so the layouts of the release's seed are
unchanged. The detour itself is left as repair makes it: it meets setup
and hold in both modes, and keeping a scan input off a functional tree
would change the released layouts. ``make selftest-scan-check`` hangs a
scan input 40 buffers down its net, which the check must follow, and takes
one off its net, which it must report.

Leaf order. Stitched by location before the tree exists, a chain crossed
from one clock leaf to another at most hops: in release 2.0.1, 6,073 of
the slice's 7,787 hops and 2,436 of the top's 4,148. Two leaves' arrivals
differ by up to the tree's skew target, and a scan input fed straight from
the flop before it meets hold at FF only where the capture leaf is no more
than a few ps later than the launch leaf, so release 2.0.1 gave 4,535 of
the slice's 4,882 hold buffers to scan inputs, with the capture 9.7 to
40.8 ps (mean 20.4 ps) after the launch. Since release 2.1 the tree's
stage orders each chain again once the tree stands, before any repair of
that stage (``scan_order_by_leaf`` in ``flow/common/scan.tcl``): the chain
keeps its flops, its first and last flop and, at the top, every
synchronizer's first stage just ahead of its second, and visits its flops
leaf by leaf, within a leaf by nearest neighbour, and from a leaf to the
nearest unvisited one unless another, at most 20 um further, is clocked no
more than 10 ps later than the present one. In run
``2026-12-22-release-2.1`` the slice's chains cross between leaves 621
times and the top's 270 times, and the scan inputs take 304 hold buffers
in each slice and 53 at the top (run record, class tables). In a
development build that changed only the order and the hold repair, the
slice's wire at global route grew from 309,450 to 320,882 um (3.7%).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup at SS 0.63 V 100 C
     - 1.25 ns period, 40 ps uncertainty, 5% OCV, 10% on the SRAM macros
       (typical view only)
   * - hold at FF and every corner
     - 10 ps uncertainty, 5% OCV
   * - slice ports
     - inputs arrive by 60% of the period (750 ps), outputs get 40%
       (output delay 750 ps)
   * - crossings
     - ``set_max_delay`` of at most 1.25 ns with no hold check
   * - static IR drop per rail
     - top 2.0%, slice 1.0%, which add to the 3% of the specification
   * - macro power for IR
     - 4 mW per 256x128, 2.5 mW per 256x64
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted

Hold margins
~~~~~~~~~~~~

After detailed routing each level repairs every hold end that lies within
a guard of missing at FF, in rounds: each round reads the final extraction
of the routes as they stand (the one that the final timing and sign-off
read) with the router's timer, repairs, and has the router finish the
nets it touched, and the next round judges the result again; the stage
stops if three rounds leave an end unmended. The guard is set by what
those rounds cannot see:

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - the router's timer against the final one, on the final extraction,
       worst end
     - 0.8 ps
     - 0.1 ps
   * - timing views against flat timing
     - 1 ps inside a slice
     - 1 ps, the bar of the boundary report
   * - room for the ECO's rerouting of neighbours
     - 3 ps
     - 2.9 ps
   * - guard
     - 5 ps
     - 4 ps

Until release 2.0.1 the round read the router's own extraction, and the
first item was that extraction and timer against the final ones (0.6 ps
in the slice, 2.8 ps at the top). Release 2.1 stops padding ends that
meet hold (section Hold and repair buffers), so the ends sit nearer the
guard, and a development build then showed what the router's extraction
hides: it gave the top's clock net ``clknet_1_0_0__05557_``, under the
hash unit's clock gate, 42.2 fF where the final extraction gives 45.0 fF,
and the leaf below it 11 ps less delay, so the round passed ends of
``u_hash.hash_key`` that missed hold by 6 to 8.5 ps in the final timing.
The final extraction of the same routes gives the same parasitics as
the final one, net for net. On the layouts of run
``2026-12-22-release-2.1`` the router's timer on that extraction reads
hold at most 0.77 ps better than OpenSTA in the slice (0.70 ps over the
208 ends within 10 ps of missing) and 0.11 ps at the top (0.08 ps over
243 ends). The slice's sum is 4.8 ps and its guard stays 5 ps. The top's
sum without room for the ECO is 1.1 ps; its guard stays 4 ps, and the
2.9 ps above the sum is kept as room for the ECO's rerouting, which the
top's table had set at 0.

The top's guard was 10 ps in release 1.0, when hold into a slice read 7.8
to 9.4 ps better through the slice's views than in flat timing. The views
were then written with the derates at 1.0, so the 5% late derate never
reached the slice's own clock tree behind each input's hold check. They
are now written with the level's derates, so that every check carries the
derated tree and data of the slice, and with the delay arcs underated,
since the top derates those itself. A bound that ignores clock latency,
such as the reset's to its synchronizer, has its check shifted by the
capture clock's latency inside the slice. The boundary report (``make
top-boundary-timing`` and ``make eco-boundary-timing``) compares every
path across each slice's edge, both directions and all four instances,
setup at SS and hold at FF, through the views and flat, and fails where
the views read better by more than 1 ps. In run
``2026-12-21-release-1.0.1`` the views read setup at most 0.06 ps and hold at most 0.14 ps better than flat timing, on
either revision; the pessimism that this costs is at most 1.12 ps of setup
(into the top from ``u_slice0``, revision 1.1) and 0.08 ps of hold. In run
``2026-12-22-release-2.1`` they read setup at most 0.06 ps and hold at
most 0.01 ps better than flat timing.

On the top laid out for release 3.1 the report read setup into
``u_slice1`` 3.18 ps better through the views, at ``rq_credit``: the model
writer leaves out the path through the carry output of a full adder into
its sum output (``FAx1``, ``CON`` to ``SN``), so the view's setup check
for a rising ``rq_credit`` was 5.0 ps below the slice's own timing, at
every input slew. Since release 3.2 each view's checks are compared with
the level's own timing in the session that writes it, and a check that
reads better is moved up to it (integration notes, section Timing across
the boundary). The same report read setup into the top 1.19 ps better
through the views at ``u_slice3``, on the path from ``wb_credit[0]`` to
``desc_ready``; it arose at the first gate after the slice's pin, whose
net carried 25.4 fF, and was not traced further. On the top laid out again
the largest difference is 0.45 ps (development build of release 3.2).

With the optimism gone the top's guard falls from 10 ps to 4 ps: the 2.8
ps gap between the router's extraction and timer and the final ones (the
largest over the top's hold ends, measured in a development build while
the guard was set, not in a recorded run) and the 1 ps bar, rounded up.
Post-route hold repair at the top now inserts 3 hold buffers instead of
456, and the top holds 1,994 hold buffers in all instead of 2,642. The
post-route repair no longer puts a delay cell on the bound of ``rst_n`` to
its synchronizer (two hold buffers of earlier stages remain on it). That
bound is still the top's worst setup path at SS, at +140.6 ps against
+61.4 ps before (sign-off), and the core's register paths have +163.4 ps
against +143 ps (final timing). The top's worst hold at FF is +1.5 ps at
sign-off (+10.4 ps before), on a scan input. Flat timing reads hold across
a slice's edge at +16.3 ps at worst. The slice's layout did not change.

When it was set, in release 1.0.1, the slice's guard cost 592 hold
buffers in each slice (34 um2, utilization 54.1% to 54.3%) and no setup
slack.

Protocol models
---------------

Two Murphi models in ``model/murphi`` were checked with ``make model`` at
the smallest sizes where requests collide.

* ``sgc_protocol.m`` holds one slice, one set of two ways, three flows, two
  walk contexts and short queues, with generations modulo 6 and a stale
  window of 2. It checks one installer per pending way, that a fresh hit
  returns the verdict walked for its generation, fresh-hit order, that no
  node write lands in a bank a walk still reads, that generations never
  alias, conserved credits and freedom from deadlock. It leaves out the
  other slices and sets, connection state, tree contents, too-deep walks,
  cycle timing, APB and resets.
* ``sgc_slice_pipe.m`` runs the slice pipeline cycle by cycle with the
  ingress counts, stages R, C and W, P, the write buffer over two
  single-ported banks, the request queue, walker credits and the scrub. It
  checks that every operation in stage C sees the newest copy of its set,
  the buffer and queue bounds, conserved credits and that the pipeline
  drains. It uses 3 or 4 sets, pools of 1 to 3 credits and a scrub wait of
  2 cycles, and leaves out the other slices, the output pool, reset, keys,
  ways and the stop at ``REQ_DEPTH`` waiting requests.

What the models found:

* Without stage R's comparison with stage W, a lookup two cycles behind a
  write to the same set reads the old row and allocates over the first
  flow's pending way. The comparison is in the plan; the bench's
  ``collisions`` run and the trace case ``same_set_distance`` cover it.
* A commit accepted while the idle bank still had a walk in flight, held
  behind ``vrd_ready``, let that walk install after further commits with a
  generation that then read as fresh. A commit now requires the idle bank
  to be drained.
* Three write-credit returns can fall due at one edge. The third is owed
  to the next edge.

Decisions taken while writing them: a scrub pass is taken as longer than
any operation's flight from acceptance to stage C, since it covers 512
sets; and the grant is never set at two consecutive edges.

RTL freeze
----------

The RTL is frozen at commit ``b45eb57`` (the commit refusal into an
undrained bank was its last change). It was frozen after both levels had
reached GDS and a whole sign-off run of each had been made. From here on an
RTL change needs a reason from a report, a review finding or a failing
test, and the planned functional change is made as an ECO on the routed
databases.

The runs supported these outlines, which were frozen with the RTL and
kept until release 2.1. Release 3.0 sizes both again for the smaller
layouts that release 2.1 places (section Floorplan) and keeps the RTL as
frozen:

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die area (um2)
     - aspect
     - utilization
   * - ``sgc_slice``, releases 1.0 to 2.1
     - 119.988 x 180.09
     - 122.148 x 183.33
     - 22,393
     - 1.50:1
     - 54.1% routed (release 1.0)
   * - ``sgc_top``, releases 1.0 to 2.1
     - 565.704 x 224.37
     - 570.024 x 228.69
     - 130,359
     - 2.49:1
     - with the slices as macros
   * - ``sgc_slice``, release 3.0
     - 118.476 x 177.66
     - 120.636 x 180.90
     - 21,823
     - 1.50:1
     - 54.0% routed
   * - ``sgc_top``, release 3.0
     - 560.52 x 215.46
     - 564.84 x 219.78
     - 124,141
     - 2.57:1
     - with the slices as macros

Revision 1.1
------------

Revision 1.1 adds the pending fast path of the interface specification as
a functional ECO on the routed databases of revision 1.0. The RTL change is
``eco/rtl.patch`` and the top's constraints gain the new crossing in
``eco/constraints.patch``. Make applies both to copies under
``build/eco/src``, so the frozen sources still rebuild revision 1.0.

Logic. At the top, ``CTRL`` bit 0 is the register ``u_apb.ctrl_fast_path``
in the ``pclk`` domain. The two-flop synchronizer ``u_fast_path_sync`` on
``clk`` is cleared by the synchronized core reset and drives ``cfg_spare``
of all four slices. In each slice ``fast_path_enable`` registers
``cfg_spare`` at the input, so the top's wire across the band ends on a
flop, not in stage C. In stage C a pending way takes the fast path when
``fast_path_enable`` is set, its stored verdict allows, its stored state is
established and its generation equals the descriptor's stamp. The
condition is formed per way beside the key compare and joins the match
one gate before ``verdict_valid``, the request enable and
``lookup_return``, so the set loop through stage W is unchanged. A stale
hit at a generation distance other than 1 stores the default verdict.

Crossing. The enable is a level that software writes. Like the other
``pclk`` to ``clk`` levels it gets ``set_max_delay`` of one core period with
no hold check, on the first stage of its synchronizer.

Cells. Synthesis of the patched RTL adds about 45 cells to a slice and 55
to the top, most of the top's from an unrelated walker path that synthesis
restructures. The ECO stage keeps every cell whose function still serves,
so only the changed cones come into the layout.

ECO stage. ``flow/eco/eco.tcl`` works on each level's routed
``6_final.odb``:

* The scan chains of the base are read from the database, and the
  resynthesized netlist is given the same scan flops and chain order. New
  flops enter at the head of a chain of their own clock: the slice's at
  chain 0, the top's ``clk`` flops at chain 16 and the ``pclk`` flop at
  chain 19, with the first stage of the synchronizer just ahead of its
  second.
* The router takes the database onto that netlist. Registers, block pins
  and ports that keep their function keep their cells and wires.
* Each new flop is clocked from an existing leaf net of its own clock
  that passes the same clock gates (none for these flops): of the leaves
  within 60 um, the one whose registers' arrival lies nearest the mean of
  that clock, so that the flop is no early port register. No clock buffer
  is added or moved.
* Every cell of the base is locked while the new cells are legalized, and
  the changed nets are routed incrementally.
* One round of repair on extracted parasitics buffers the new nets for
  slew and load (the enable crosses the band to four slices), mends hold
  with the level's guard, and routes again, with the base held.
* Fill, the database, netlist, parasitics and GDS are written as for the
  base. The ECO slice's timing views, one corner to a session, are what the
  top's ECO reads.

The limits are 200 cells added or moved per slice and 50 at the top. The
figures of each run are in its run record.

Speed grade 2.0
---------------

Release 2.0 is a second speed grade of revision 1.1 with a 1.0 ns core
clock, beside the 800 MHz block of release 1.0.1, which stays as it is.
The grade takes revision 1.1's function (the frozen RTL with the patches
in ``eco/``) through the whole flow from synthesis. It is the same
design: four slices, 32 macros, ``REQ_DEPTH`` = 12, full scan and clock
gating, in the same outline and footprint as the base, which release 3.0
sized again (section Floorplan), so that the grade is laid out on release
3.0's outlines and its footprint is compared with release 3.0's top.
``mk/grade.mk`` runs the base's
rules in a second make on the patched RTL, with the grade's constraints
(``constraints/*_1ghz.*.sdc``) and settings (``flow/slice_1ghz`` and
``flow/top_1ghz``, which read the base's settings and change only the
macros' power), into ``build/1ghz``. Every stage, check and report is the
base's own; ``make grade-TARGET`` runs any base target on the grade.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz
     - 1 GHz
   * - core clock at SS 0.63 V 100 C
     - 1.25 ns
     - 1.0 ns, with the same 40 ps setup and 10 ps hold uncertainty and 5%
       OCV (10% on the SRAMs)
   * - slice ports, 60/40 split
     - 750 ps input and output delay
     - 600 ps input and output delay
   * - descriptor port
     - 500 ps
     - 400 ps (40% of the period)
   * - verdict port
     - 560 ps
     - 448 ps (44.8%)
   * - other core ports, resets, core scan
     - 500 ps in, 560 ps out
     - 400 ps in, 448 ps out
   * - APB and shift
     - 4.0 ns, 10 ns clocks
     - unchanged
   * - crossings, reset bounds
     - 1.25 ns
     - 1.0 ns, one core period
   * - macro power for IR
     - 4.0 and 2.5 mW
     - 5.0 and 3.125 mW (256x128 and 256x64)
   * - insertion, skew, IR drop per rail
     - 600 ps, 100 ps, top 2.0% and slice 1.0%
     - unchanged

Each port keeps the same share of the period as at 800 MHz, so the
chip's side of every path scales with the clock.

Vt plan
~~~~~~~

LVT is the main flavour. The flops, the clock gates and the hold buffers
are LVT only. SLVT may be used by the clock tree (its buffers, the top's
trunk, taps and delay cells, and the macros' clock feeds), where it keeps
the insertion delay near 200 ps in a slice, and by synthesis and the setup
repair for cells on paths that miss in LVT. Every level is held to a budget
of SLVT cells, checked on the placed and on the final netlist of each
grade build (``make grade-vt-budget``), where a level over its budget
stops the build:

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - first run at 1 GHz
     - of which clock tree
     - release 2.1
     - of which clock tree
   * - slice
     - 10%
     - 599 of 25,264 cells (2.4%)
     - 430
     - 587 of 20,590 cells (2.9%)
     - 402
   * - top
     - 15%
     - 1,868 of 16,537 cells (11.3%)
     - 546
     - 2,333 of 15,607 cells (14.9%)
     - 549
   * - whole block, 4 slices and the top
     - 25% (specification)
     - 4,264 of 117,593 cells (3.6%)
     -
     - 4,681 of 97,967 cells (4.8%)
     -

The slice's budget leaves four times its share for closure work. The
top's share is set by its clock trunk and the repair buffers of its port
and slice-pin paths (1,031 SLVT repair and port buffers), so its budget
is its share plus a third. With both budgets used up the whole block would
stand at 10.7%, well inside the specification's 25%.

In release 2.1 (run ``2026-12-22-release-2.1``) the top stands at 14.9%,
0.1 point inside its budget: it places 930 fewer cells than in the first
run, and its repair and port buffers in SLVT rose from 1,031 to 1,262, so
its share rose from 11.3% to 14.9%. The budget was not changed. A top that needs more SLVT at 1 GHz now meets the budget
first, and its closure would have to move repair to LVT or take the logic
of its port paths in hand.

Release 3.0 lays the grade out on the new outlines. Its first top there
(development build, the released flow of release 2.1 with the new
outline) held 2,808 SLVT cells of 15,354 (18.3%) and missed setup at SS by
13.7 ps on the read path from the node memory to the walker. Two causes
were found and fixed, the budget unchanged. The macros' clocks ended up
behind the registers that capture their read data (section Clocking), so
the setup repair spent SLVT on that path; and the repair of the tree's and
the route's stages rebuffered long nets with SLVT buffers and inverters
(1,439 such cells in the final netlist of a development build at 16.4%).
The grade's top now rebuffers in LVT at those stages, and may still swap
a gate to SLVT where a path needs it. It holds 1,043 SLVT cells of 15,926
(6.5%), about 490 of them in the clock tree, and its slice 551 of 20,820
(2.6%), in the development build before the release 3.0 record; the run
record gives the figures of the record and release runs.

What the grade changed
~~~~~~~~~~~~~~~~~~~~~~

Nothing in the floorplan, the clock or the RTL. The first run of the
flow at 1.0 ns (run ``2026-12-21-grade-1ghz``) met setup and hold at both
levels at global route, and through sign-off, on the outlines of releases
1.0 to 2.1. The estimate from the release's figures (a slice about 27 ps
short and the top's core about 87 ps short) took the release's path
delays as fixed. At 1.25 ns synthesis and repair stop once a path meets;
at 1.0 ns they map and size the same logic for the shorter period. The fixes that
the plan held in reserve (macro positions, useful skew, RTL) were not
needed and were not tried.

Placed size by step, from the grade's own layouts (``make
grade-placed-cells``):

.. list-table::
   :header-rows: 1

   * - cells
     - slice
     - top
     - whole
   * - synthesis logic
     - 10,393
     - 5,075
     - 46,647
   * - scan flops and clock gates
     - 7,821
     - 4,193
     - 35,477
   * - clock tree
     - 442
     - 562
     - 2,330
   * - repair and port buffers
     - 2,100
     - 5,186
     - 13,586
   * - hold buffers
     - 4,508
     - 1,521
     - 19,553
   * - placed (sign-off's count)
     - 25,264
     - 16,537
     - 117,593

Synthesis gave 18,480 cells for the slice and 9,682 for the top. The grade
places 441 cells fewer per slice and 329 fewer at the top than revision
1.1 at 800 MHz, mainly fewer hold buffers.

Release 2.1 lays the grade out again with the base's new settings (section
Hold and repair buffers): run ``2026-12-22-release-2.1`` places 97,967
cells (4 x 20,590 + 15,607), of which 2,495 are hold buffers and 10,213
repair and port buffers, against 19,553 and 13,586 above. Its margins are
smaller: setup at SS +46.1 ps in the slice, +16.8 ps at the top on the
bound of ``rst_n`` and +2.7 ps in flat timing on the same bound (+126.9,
+15.3 and +5.8 ps in release 2.0.1).
