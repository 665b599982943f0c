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
   ``wb[s]`` of every slice and for ``out``. The extra credit beyond ``u``
   is needed because the slice of the next descriptor is not known until
   its hash.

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
  An operation that writes passes them to the write buffer at the next
  edge.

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
R only when no entry taken by a scrub write is left in the buffer. So the
buffer cannot overflow.

Request queue. A lookup that needs a walk writes its request into the
queue at edge 6, from stage W. The queue has ``LK_CREDITS`` entries. The
slice sends its oldest request on ``rq_*`` (a one-cycle ``rq_valid`` from a
register) when it holds a walker credit, and returns the lookup credit on
``lk_credit`` at the same edge. A lookup that queues nothing returns its
lookup credit at edge 5. The slice starts with 2 walker credits, one for
each entry of its request buffer in the walker, and gets one back on each
``rq_credit`` pulse.

Scrub. A pulse on ``ctl_scrub_start`` starts a pass over sets 0 to 511 in
order, using the ``ctl_gen`` value of each step's own cycle in stage C.
``ctl_scrub_done`` is high while no pass runs and the reset clearing has
finished. A slice whose pass has entered no step for 256 consecutive
cycles pulses ``ctl_slot_req`` and counts again.

Reset. After its reset the slice writes zeros to all 256 rows of both
metadata macros, one row of both in each cycle, then returns its credits
on ``lk_credit`` and ``wb_credit``, 2 in each cycle, until it has returned
``LK_CREDITS`` and ``WB_CREDITS``.

``cfg_spare`` is reserved for a later feature and is not read.

Walker
~~~~~~

The walker keeps a two-entry request buffer for each slice and two walk
contexts. At each edge the lower-numbered idle context, if any, takes the
oldest request of the next slice in round-robin order that has one,
starting after the slice last served, and pulses that slice's
``rq_credit``. A context reads one node at an edge and evaluates it at the
next: from its load at edge ``t`` it reads node 0 at ``t+1`` and evaluates it
at ``t+2``, then reads and evaluates the next node at ``t+3`` and ``t+4``, and
so on. When both contexts want to read at one edge, context 0 reads and
context 1 waits a cycle. They then interleave, so the node memory reads
at every edge. A walk that ends at level ``L`` is done at edge ``t+2L``.

A done context offers its operation to the ingress. When both are done,
the one that finished first is offered. On a grant, the operation moves
into W1 and the context becomes idle at that edge.

A 12-level walk keeps a context for 27 cycles from load to load (24 to
walk, one to be offered, one to be granted, one to load again), so two
contexts complete one classification every 13.5 cycles against the
required 16.

Merge and output queue
~~~~~~~~~~~~~~~~~~~~~~

At edge 6 M takes the one valid verdict of the four slices, with its tag,
result and bank. A bit that travels beside each operation from I or W1 to
M tells whether the slot took an ``out`` credit. A slot that took one and
reaches M without a verdict returns it at the next edge. The output queue
holds ``OUT_DEPTH`` verdicts, the output register O being its head. A
verdict in M goes straight to O when the queue is empty or O is leaving at
that edge, and is queued otherwise. Each verdict transferred on the port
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
has fallen, which cancels a commit still held by a scrub pass.

The core reset sets a flag in the ``clk`` domain (its reset value is 1). The
``pclk`` side synchronizes it, sets ``CORE_RESET_SEEN`` and raises an
acknowledge, and the core clears the flag when that acknowledge arrives.
A reset too short for ``pclk`` to sample is therefore still seen. While
the flag is set, the core answers every access with an error. The
synchronized core reset itself gives ``CORE_IN_RESET``.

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
The output pool is held from edge 1 to the handshake at edge 8, counted at
edge 9: 8 held, 1 uncharged and 1 more give 10, and ``OUT_DEPTH`` is 12.

Write buffer: ``WB_CREDITS + 1`` = 9 entries of 329 bits.

Request queue: ``LK_CREDITS`` = 17 entries of 167 bits at ``REQ_DEPTH`` = 10.

Latency: 8 cycles for a hit, from the table above.

Memories: each slice has 4 x ``fakeram_256x128`` and 2 x ``fakeram_256x64``;
the top has 8 x ``fakeram_256x64`` of node memory, four to a bank, node
``n`` at macro ``n[9:8]``, row ``n[7:0]``. Every macro sits behind a wrapper,
and the project simulates with models of its own that keep the macros' pin
names, because the platform's models OR their writes.
