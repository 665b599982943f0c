Inula-SGC interface specification
=================================

Inula-SGC classifies the parsed descriptors of one DPU port against a
decision tree of security-group rules and returns one 40-bit verdict for
each descriptor. Established flows are answered from a four-slice flow
cache at one descriptor per cycle. First packets, and packets whose cached
verdict comes from an older rule generation, are classified by a tree
walker, which installs the result in the cache. This document gives what
is seen at the ports and registers, fully enough to verify the block from.
The microarchitecture and the derivations of the sizes below are in the
Inula-SGC implementation plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 800 MHz (1.25 ns)
   * - ``rst_n``
     - core reset, active low, synchronized to ``clk`` inside the block
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - APB reset, active low, synchronized to ``pclk`` inside the block

Each reset must be held low for at least three cycles of its own clock
with that clock running. Both are applied synchronously inside the block.

Descriptor port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``desc_valid``
     - 1
     - in
     - a descriptor is offered
   * - ``desc_ready``
     - 1
     - out
     - the block accepts a descriptor at this edge
   * - ``desc_key``
     - 128
     - in
     - flow key
   * - ``desc_tag``
     - 16
     - in
     - returned unchanged with the verdict
   * - ``desc_meta``
     - 8
     - in
     - packet event and class

A descriptor is accepted at a rising edge of ``clk`` where ``desc_valid``
and ``desc_ready`` are both high. ``desc_ready`` comes straight from a
register and does not depend on ``desc_valid`` in the same cycle. While
``desc_valid`` is high and the descriptor has not been accepted, the
source must hold it unchanged. Tags need not be unique, but a verdict can
only be matched to its descriptor by its tag.

Key layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - IPv4 source address
   * - ``[63:32]``
     - IPv4 destination address
   * - ``[79:64]``
     - source port
   * - ``[95:80]``
     - destination port
   * - ``[103:96]``
     - IP protocol
   * - ``[127:104]``
     - VNI (24 bits)

The whole 128-bit key identifies a flow. The block does not interpret the
fields except through the rules that software loads.

Metadata layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``[1:0]``
     - event
     - 0 data, 1 open (SYN), 2 confirm (handshake completed), 3 close (FIN or RST)
   * - ``[7:2]``
     - class
     - free for the rules (direction, interface class), read only by the walker

Verdict port
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``vrd_valid``
     - 1
     - out
     - a verdict is offered
   * - ``vrd_ready``
     - 1
     - in
     - the receiver takes it at this edge
   * - ``vrd_tag``
     - 16
     - out
     - the descriptor's tag
   * - ``vrd_result``
     - 24
     - out
     - the verdict

A verdict is transferred at a rising edge where ``vrd_valid`` and
``vrd_ready`` are both high, and ``vrd_valid``, ``vrd_tag`` and
``vrd_result`` stay unchanged until then. ``vrd_ready`` may be held low for
any time. The block then fills its output queue and lowers ``desc_ready``,
and no verdict is lost.

Result layout, as written by software into leaf nodes:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - allow (1) or deny (0)
   * - ``[1]``
     - log
   * - ``[2]``
     - mirror
   * - ``[7:3]``
     - QoS class
   * - ``[23:8]``
     - rule identifier

The default verdict is ``24'h000000`` (deny, rule 0). It is returned by a
walk that finds no leaf within 12 levels and by a walk in a bank that
holds no committed rules, and it is the result of a newly allocated cache
entry until the walker installs the real one.

Exactly one verdict leaves for every accepted descriptor.

Hit timing and ordering
-----------------------

A descriptor whose flow is cached with a fresh verdict (a fresh hit) is
answered on a fixed path. With ``vrd_ready`` high at every edge since
``vrd_valid`` was last low, its verdict is transferred exactly 8 cycles
after its descriptor, which is within the limit of 9. With ``desc_valid``
and ``vrd_ready`` held high and only fresh hits offered that leave their
entry unchanged, ``desc_ready`` stays high and one descriptor is accepted
in every cycle. The exceptions are one cycle for each walk result, which
takes an empty ingress slot, and a scrub pass, during which ``desc_ready``
falls for one cycle whenever a slice has found no free cycle for a scrub
step in 256 cycles, which under full traffic is one cycle in every 262.

A hit that changes its connection state writes its set, and keeps its
write credit until the slice's write buffer has written the set to memory,
at least two cycles longer than a hit that writes nothing. The buffer
writes a bank only in a cycle in which that bank is not being read. One
slice therefore accepts hits that write different sets at no more than 6
in every 7 cycles, and at one in every 2 cycles when they all fall in one
bank. Beyond that rate ``desc_ready`` falls. Hits that write and are spread
over the slices can keep the full rate.

Only one order is kept. Verdicts of fresh hits leave in the order in which
their descriptors were accepted. Every other verdict comes from a walk and
may leave before or after any verdict of a later or earlier descriptor,
including another descriptor of the same flow. The only bound on a walk's
verdict is the walker's throughput of one classification per 16 cycles
for first packets, and the queue sizes below.

Flow cache behaviour
--------------------

Each flow is cached in one of four slices and one of 512 sets, chosen by a
hash of the whole key. With ``k[i]`` the 16 bits ``desc_key[16i+15:16i]``
and ``rotl(x, n)`` the 16-bit rotation of ``x`` left by ``n`` bits,

::

   f     = rotl(k[0], 0) ^ rotl(k[1], 1) ^ ... ^ rotl(k[7], 7)
   slice = f[1:0]
   set   = f[10:2] ^ {4'b0, f[15:11]}

A set holds two ways. Each way holds a key and a metadata word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31]``
     - valid
   * - ``[30]``
     - pending (a walk that may install here is outstanding)
   * - ``[29:28]``
     - connection state: 0 new, 1 established, 2 closed (3 is never written, and reads as closed)
   * - ``[27:24]``
     - generation of the verdict, or of the walk that will install it
   * - ``[23:0]``
     - verdict

Every descriptor is stamped at acceptance with the current generation ``G``
(see the register map). A way matches when it is valid and its key equals
the descriptor's key. At most one way of a set can match. A matching way
is stale when ``(G - gen) mod 16`` lies in 1 to 7, and fresh otherwise.
The outcomes are, in order of precedence:

.. list-table::
   :header-rows: 1

   * - case
     - verdict
     - entry update
     - walk request
   * - hit on a pending way
     - from the walk
     - state advances, but never from new to established
     - without install rights
   * - stale hit (not pending)
     - from the walk
     - pending set, generation set to ``G``, verdict kept, state advances
     - with install rights for that way
   * - fresh hit
     - the entry's verdict
     - state advances; nothing else changes
     - none
   * - miss, some way invalid
     - from the walk
     - lowest invalid way: key, valid, pending, state new, generation ``G``, default verdict
     - with install rights for that way
   * - miss, all ways valid, some not pending
     - from the walk
     - a non-pending way is replaced as above; with both ways non-pending, the slice's victim bit picks the way and then toggles
     - with install rights for that way
   * - miss, both ways pending
     - from the walk
     - none
     - without install rights

The state advances on the descriptor's event as follows. A close event
gives closed from any state. An open event gives new from closed. A
confirm event gives established from new, except on a way that is pending
before the operation. A stale hit sets pending only in the same operation,
so its own confirm still gives established. Every other combination keeps
the state. The victim bit of each slice is 0 after reset.

A walk's verdict is always returned for its descriptor's tag. A walk with
install rights then writes its verdict into its way and clears pending,
but only if the way is still valid, pending and of the walk's generation.
Otherwise the install is dropped, and the slice's drop counter is
incremented (saturating at 255). A drop can only come from a fault,
because a pending way is never replaced or scrubbed.

After every commit each slice scrubs all 512 sets. A way that is valid,
not pending, and whose generation is neither ``G`` nor ``G - 1`` is
invalidated. The next commit is held until every slice has finished the
pass, so stored 4-bit generations never alias.

Two operations on one set are always performed in their order of arrival
at the slice, and each sees the result of every earlier one, whatever the
distance between them in cycles. Two descriptors of one flow in
consecutive cycles therefore behave as if the first had completed before
the second arrived: a first packet followed by its second packet gives one
miss with install rights and one pending hit.

Request queues and stalls
-------------------------

Each slice holds up to ``REQ_DEPTH`` waiting walk requests (12 in this
revision) with enough left for hits to continue at full rate. Beyond that,
or when a slice's write buffer or the output queue has no room,
``desc_ready`` falls for every slice's traffic, because the slice of a
descriptor is only known after the hash. No accepted descriptor is ever
dropped. The walker serves the slices' queues in round-robin order and
completes one classification every 16 cycles or better when the trees are
12 levels deep.

Rule memory and node format
---------------------------

The rules are two banks of 1,024 nodes of 64 bits. Bank ``G[0]`` is the
active bank and the other is the idle bank. A walk starts at node 0 of the
bank of its descriptor's generation and reads one node per level.

Walk vector: ``V[135:0] = {desc_meta, desc_key}``.

Internal node (bit 63 = 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[62]``
     - compare: 0 for ``(F & mask) == value``, 1 for ``(F & mask) <= value`` (unsigned)
   * - ``[61:58]``
     - byte offset ``b``; the field ``F`` is ``V[8b+15:8b]``
   * - ``[57:48]``
     - next node when the compare is false
   * - ``[47:38]``
     - next node when the compare is true
   * - ``[37:32]``
     - reserved, written as 0 and ignored
   * - ``[31:16]``
     - mask
   * - ``[15:0]``
     - value

Leaf node (bit 63 = 1): ``[23:0]`` is the verdict, and the other bits are
ignored.

A walk reads at most 12 nodes. When the twelfth node is not a leaf, the
walk ends with the default verdict and sets the sticky bit ``TOO_DEEP``. A
tree with a loop is ended the same way. A walk in a bank that has not been
committed since the last core reset ends after its first level with the
default verdict and sets ``EMPTY_BANK``.

APB port and registers
----------------------

The port follows AMBA APB with ``pready`` and ``pslverr``, 32-bit data and
a 12-bit byte address. Byte strobes are not supported, and ``paddr[1:0]``
is ignored. An access to an address not listed below completes at once
with ``apb_pslverr`` and has no effect. A register marked *local* is held
in the ``pclk`` domain and completes with no wait state. A register marked
*core* needs the core domain. Its access waits with ``apb_pready`` low
while the request crosses to ``clk``, is performed there, and the response
crosses back (a few ``pclk`` cycles). A core access to ``COMMIT`` also waits
while a scrub pass runs, which can take up to about 170 us under full
traffic.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - contents
   * - 0x000
     - ``CTRL``
     - read, write
     - local
     - revision 1.0: all bits reserved, read as 0, writes have no effect. Revision 1.1: ``[0]`` ``PENDING_FAST_PATH``, other bits reserved (see Revision 1.1).
   * - 0x004
     - ``STATUS``
     - read, write 1 to clear
     - local
     - ``[0]`` ``CORE_RESET_SEEN`` (sticky), ``[1]`` ``CORE_IN_RESET`` (live, read only). Other bits read as 0.
   * - 0x008
     - ``CORE_STATUS``
     - read, write 1 to clear
     - core
     - ``[3:0]`` generation ``G``; ``[4]`` bank 0 drained; ``[5]`` bank 1 drained; ``[6]`` scrub pass or reset clearing running;
       ``[7]`` bank 0 committed; ``[8]`` bank 1 committed; ``[16]`` ``TOO_DEEP``; ``[17]`` ``EMPTY_BANK``;
       ``[18]`` ``INSTALL_DROPPED``. Bits 16 to 18 are sticky and cleared by writing 1. Other bits read as 0.
   * - 0x00C
     - ``COMMIT``
     - write
     - core
     - any write commits the idle bank; while the idle bank is not drained it is refused with ``apb_pslverr``
       after the crossing, without waiting for a scrub pass, and has no effect. Reads return 0 locally.
   * - 0x010
     - ``NODE_ADDR``
     - read, write
     - local
     - ``[9:0]`` node index. ``[31:10]`` read as 0, writes to them are ignored.
   * - 0x014
     - ``NODE_DATA_LO``
     - read, write
     - local
     - node bits ``[31:0]``
   * - 0x018
     - ``NODE_DATA_HI``
     - read, write
     - local
     - node bits ``[63:32]``
   * - 0x01C
     - ``NODE_CMD``
     - write
     - core
     - 1: write ``{NODE_DATA_HI, NODE_DATA_LO}`` to node ``NODE_ADDR`` of the idle bank; 2: read that node into
       ``NODE_DATA_HI`` and ``NODE_DATA_LO``. Other values complete with ``apb_pslverr`` and no effect. Reads return 0 locally.
   * - 0x020
     - ``DROP_COUNT``
     - read
     - core
     - ``[8s+7:8s]`` install drops of slice ``s``, saturating at 255, cleared by a core reset. Writes
       complete at once and have no effect.

Node reads and writes address the idle bank only, which is ``!G[0]``. The
block counts, for each bank, the accepted descriptors of that bank's
generation parity whose verdict has not yet reached the merge stage. A
bank is drained when its count is zero. A ``NODE_CMD`` access finding the
idle bank not drained is refused with ``apb_pslverr`` after the crossing
and has no effect.
Software polls the drained bit of ``CORE_STATUS`` and repeats the access.
The access is never held, because the count of a bank can stay above zero
for as long as ``vrd_ready`` is low.

A commit increments ``G`` modulo 16, which makes the idle bank active and
marks it committed, and starts a scrub pass in every slice. Descriptors
accepted from the next cycle on are stamped with the new generation.
Descriptors already accepted keep their stamp and are walked in the bank
that was active when they arrived. A commit waits, with ``apb_pready``
low, until the previous scrub pass, or the clearing after a core reset,
has finished in every slice. A commit that finds the idle bank not
drained is refused with ``apb_pslverr`` after the crossing, without waiting
for a scrub pass, and has no effect. Without this rule, a walk of an old
generation held behind ``vrd_ready`` could install its verdict after
several further commits, and its 4-bit generation would then read as
current. Software that loads rules as below never meets the refusal,
because no descriptor of the idle bank's parity is accepted after the bank
was seen drained.

Software loads a rule set this way: poll ``CORE_STATUS`` until the idle
bank is drained, write every node of the new tree with ``NODE_ADDR``,
``NODE_DATA_LO``, ``NODE_DATA_HI`` and ``NODE_CMD`` = 1, then write
``COMMIT``. On any ``apb_pslverr`` during the load it reads ``STATUS``,
clears ``CORE_RESET_SEEN`` if set, and loads the whole rule set again.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two operations on one set, at any distance in cycles
     - performed in arrival order at the slice, each seeing all earlier ones
   * - a walk's install and a lookup of the same set
     - performed in arrival order. The walk's operation takes the ingress slot
       of an edge at which ``desc_ready`` is low and follows a hit's path from
       there. Its verdict is transferred 8 cycles later with ``vrd_ready``
       high. Descriptors accepted after that edge see the install, and earlier
       ones do not.
   * - two walk requests for one entry (pending hit after a miss or stale hit)
     - only the first carries install rights; both verdicts are returned
   * - an install against an entry that is no longer pending with its generation
     - dropped and counted
   * - ``NODE_CMD`` against a bank that is not drained
     - ``apb_pslverr`` after the crossing, no effect
   * - ``COMMIT`` during a scrub pass
     - held until the pass ends in every slice, then performed
   * - ``COMMIT`` against an idle bank that is not drained
     - ``apb_pslverr`` after the crossing, also during a scrub pass, no effect
   * - a commit and a descriptor in the same cycle
     - the descriptor accepted at the commit's edge has the old generation
   * - verdicts of fresh hits
     - leave in acceptance order; all other verdict orders are free

Resets
------

No port accepts a transfer while the logic behind it is in reset.

A core reset alone (``rst_n`` low, ``presetn`` high) returns every core
register to its reset value. The reset reaches the core through a
two-flop synchronizer, so ``desc_ready`` and ``vrd_valid`` are low from the
third ``clk`` edge after ``rst_n`` falls until the end of the reset, and the
descriptors and verdicts in flight are discarded. A descriptor accepted
in the two cycles before that is discarded with them. ``G`` returns to 0 and both banks are marked not
committed. Node memory keeps its contents but is unused until the next
commit. Each slice then clears its metadata memories, which takes 256
cycles, before ``desc_ready`` rises again, 266 cycles after
``rst_n`` rises. On the APB side the reset sets ``CORE_RESET_SEEN``, however
short it is, and ``CORE_IN_RESET`` reads 1 while it lasts. A core access
that is open during the reset, or started before ``CORE_RESET_SEEN`` is
cleared, completes with ``apb_pslverr`` and no effect. This keeps a rule
load that a core reset cut from landing half in each bank. Such an access
does not wait for the reset to end, and one already open when ``rst_n``
falls completes within five ``pclk`` cycles after the fall. An access
that completes within four ``pclk`` cycles after ``rst_n`` falls may have
been performed before the reset reached the core. It then completes
without ``apb_pslverr``, or with it when the reset cut the core's
acknowledge before that crossed. A ``COMMIT`` performed so is undone by
the reset, which ``CORE_RESET_SEEN`` reports. Local registers are not
affected.

An APB reset alone (``presetn`` low, ``rst_n`` high) returns the local
registers to 0. It also enters through a two-flop synchronizer, and no
transfer completes from the third ``pclk`` edge after ``presetn`` falls
until the second ``pclk`` edge after it rises (``apb_pready`` is low). An
access started in that time waits. A core access that has not been performed is cancelled. Once the
reset ends, the first core access waits until the core has confirmed the
cancellation. Classification goes on without a break.

``CORE_RESET_SEEN`` is a local register, so an APB reset clears it, and
node writes and commits are accepted again unless a core reset sets it
again. This also clears the report of a core reset that began four or
more ``pclk`` cycles before the APB reset took hold (its third ``pclk``
edge) and ended at least one ``pclk`` cycle before that edge. A core reset
that begins three ``pclk`` cycles before that edge or later, or is still
in force at that edge, is reported once the APB reset ends. In between,
the bit may read either value. After power-up the bit may read either
value. Software that resets the APB side therefore learns of lost rules
from ``CORE_STATUS`` bits 7 and 8, which a core reset clears, and loads the
rules again when neither bank is committed.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_en``
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - 20
     - chain inputs: ``4s+c`` is chain ``c`` of slice ``s``; 16 to 18 are the top's ``clk`` chains, 19 its ``pclk`` chain
   * - ``scan_out``
     - 20
     - chain outputs, numbered as ``scan_in``

``scan_en`` must be low in functional operation. The chains are stitched
after placement. In the RTL the scan outputs are driven low.

Revision 1.1: pending fast path
-------------------------------

Revision 1.1 adds one enable bit to revision 1.0, which is the block
described in the sections above. With the bit set, a hit on a pending way
whose stored verdict allows and whose stored state is established returns
that verdict on the fixed hit path, without a walk. Such a way is one that
a stale hit has set pending after a commit, so an established flow that the
previous rules allowed keeps its hit latency while its walk in the new
generation is outstanding. With the bit clear, revision 1.1 behaves at
the ports exactly as revision 1.0. Ports, formats, sizes and every other
register are unchanged.

Enable bit
~~~~~~~~~~

In revision 1.1 ``CTRL`` holds one bit:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - access
     - reset value
     - description
   * - ``[0]``
     - ``PENDING_FAST_PATH``
     - read, write
     - 0 after an APB reset
     - 1 enables the fast path on pending ways
   * - ``[31:1]``
     - reserved
     - read as 0
     - 0
     - writes have no effect

``CTRL`` stays a local register in the ``pclk`` domain, so an access to it
completes with no wait state, also while the core is in reset. A core
reset does not change it. Software can tell the revisions apart by writing
1 to ``CTRL`` and reading it back, because revision 1.0 returns 0. On
revision 1.1 that write has enabled the fast path, so after the probe
software writes 0, or the value it wants, to ``CTRL``.

The bit reaches the core through a two-flop synchronizer on ``clk`` at the
top level, whose reset value is 0 and which is reset by the core reset.
Its output drives the ``cfg_spare`` input of every slice, which revision
1.0 leaves unread. Each slice registers ``cfg_spare`` once at its input,
under the slice's own reset, and stage C, where the outcome of a lookup is
decided, reads that register.

Lookup outcomes
~~~~~~~~~~~~~~~

A lookup takes the fast path when the enable bit applies to it (see
Changing the bit) and the matching way, as it stands when the lookup is
performed, meets all of these conditions:

* The way is pending.
* Its generation equals the descriptor's stamp.
* Its stored verdict has allow (bit 0) set.
* Its stored connection state is established (1). This is the state held
  in the way before the descriptor's own event is applied.

The outcomes of section Flow cache behaviour then become:

.. list-table::
   :header-rows: 1

   * - case
     - ``PENDING_FAST_PATH`` = 0
     - ``PENDING_FAST_PATH`` = 1
   * - hit on a pending way of the stamp's generation, stored verdict allows,
       stored state established
     - as revision 1.0: verdict from the walk, state advances, walk request
       without install rights
     - the stored verdict on the fixed hit path, state advances, no walk
       request
   * - hit on a pending way of another generation, or whose stored verdict
       denies, or whose stored state is new or closed
     - as revision 1.0
     - as revision 1.0
   * - stale hit (not pending)
     - as revision 1.0, except that the verdict is kept only when
       ``(G - gen) mod 16`` is 1, and is otherwise replaced by the default
       verdict
     - as for ``PENDING_FAST_PATH`` = 0
   * - fresh hit
     - as revision 1.0
     - as revision 1.0
   * - miss, some way invalid
     - as revision 1.0
     - as revision 1.0
   * - miss, all ways valid, some not pending
     - as revision 1.0
     - as revision 1.0
   * - miss, both ways pending
     - as revision 1.0
     - as revision 1.0

"As revision 1.0" includes the verdict, the entry update, the walk request,
the latency and the ordering of that row.

A way that is not pending and two or more generations behind is
invalidated by the scrub pass after a commit, but a lookup can reach it
before the pass does. A stale hit on such a way stores the default
verdict, which denies, instead of keeping the old one, so that the fast
path never returns a verdict from rules two or more commits old. This is
done with the bit set or clear, so the stored contents never depend on the
bit. It cannot be seen at the ports with the bit clear, because the
verdict of a pending way is only read by the fast path and only replaced
by its install.

A fast-path hit behaves as follows:

* Its verdict is the whole 24-bit verdict stored in the way, after every
  earlier operation on the set. It was walked in the generation just before
  the descriptor's stamp, because the way was made pending by a stale hit
  of that stamp on a way one generation behind.
* The entry is updated exactly as on any pending hit. The state advances
  on the descriptor's event by the rule for a pending way. Pending,
  generation, verdict and key are unchanged, and so is the slice's victim
  bit.
* No walk request is made, and the hit takes no place in the request
  queue.
* With ``vrd_ready`` high its verdict is transferred exactly 8 cycles after
  its descriptor, as for a fresh hit. Verdicts of fresh hits and fast-path
  hits leave together in the order in which their descriptors were
  accepted, and a walk's verdict may still leave before or after any of
  them. The acceptance rate of section Hit timing and ordering holds for
  fresh and fast-path hits together. A fast-path hit writes its set only
  when its event changes the state, which on an established way is a close
  event.

Because the decision uses the stored state, a close event on a pending,
established way that allows takes the fast path and gets the stored
verdict, and the way becomes closed. Later hits on that way are then
ordinary pending hits and go to the walker until the install. An open,
confirm or data event leaves an established way established.

The walk that made the way pending is not affected. Its verdict is
returned for its own descriptor, and its install is performed or dropped
by the rule of revision 1.0. A fast-path hit never changes the pending bit
or the generation, so it never causes a dropped install. After the install
the way holds the walked verdict, which may deny, and a hit on it is judged
as in section Flow cache behaviour. It is fresh only when its stamp equals
the installed generation.

A way allocated by a miss is pending in state new and cannot become
established while pending, so it never takes the fast path, whatever
verdict it holds, and a first packet always walks. Only a stale hit one
generation behind leaves a way that qualifies, and only for descriptors of
the same stamp: on an established way that allows, or on a new way that
allows when its own event is a confirm.

With the bit set, a commit that stops allowing an established flow takes
effect for that flow when the flow's first walk with install rights that
is stamped with the new generation has installed. That walk starts at the
flow's first stale hit in the new generation, and from then until its
install the flow's later packets can get the allow verdict of the previous
rules.
While an older walk of the flow is still outstanding, its way stays
pending with the older generation, so the flow's packets walk in the new
generation and no stale hit can come. Measured from the commit, the delay
is therefore the rest of that older walk and one whole walk, each with its
wait in the request queue.

A fast-path hit is a hit verdict for every count that this specification
defines, and counts exactly as a fresh hit does:

* The drain count of its bank is incremented at acceptance and decremented
  when its verdict reaches the merge stage, so the refusals of
  ``NODE_CMD`` and ``COMMIT`` are unchanged.
* Its lookup credit and write credit are returned as for a fresh hit whose
  state changes in the same way.
* It sets no bit of ``CORE_STATUS`` and changes no ``DROP_COUNT``.
  ``TOO_DEEP``, ``EMPTY_BANK``, ``INSTALL_DROPPED`` and the drop counts come
  from walks and installs only, and ``CORE_STATUS`` has no new bit.

Changing the bit
~~~~~~~~~~~~~~~~

A write to ``CTRL`` takes effect at the ``pclk`` edge at which it completes.
Which value applies to a descriptor depends on the ``clk`` edge at which it
was accepted, measured from that ``pclk`` edge:

.. list-table::
   :header-rows: 1

   * - descriptor accepted at a ``clk`` edge
     - value that applies
   * - more than 2 cycles (2.5 ns) before the ``pclk`` edge
     - the old value
   * - from 2 cycles to 1 cycle (1.25 ns) before the ``pclk`` edge
     - either value
   * - less than 1 cycle before the ``pclk`` edge, or after it
     - the new value

The window follows from the synchronizer and the pipeline. The crossing
into the first synchronizer flop takes at most one ``clk`` cycle (the
crossing budget in the Inula-SGC implementation plan, section Budgets), so the
synchronizer output still holds the old value after a ``clk`` edge less than
one cycle after the write, and holds the new value after every edge more
than two cycles after it. A descriptor accepted at edge 0 is decided in
stage C, between edges 4 and 5, from the slice's register of ``cfg_spare``,
which after edge 4 holds the synchronizer output as it stood after edge 3.
Each descriptor is decided once, so it gets exactly one consistent outcome
even inside the window. Every descriptor accepted after the write has
completed gets the new value.

An APB reset alone clears the bit at the third ``pclk`` edge after
``presetn`` falls, and that edge takes the place of the write's completion
in the table above. Classification goes on without a break, and the fast
path stops within the window.

A core reset alone leaves ``CTRL`` unchanged. The synchronizer and the
slices' registers of ``cfg_spare`` are held at 0 during the reset. The
synchronizer takes the bit again within two cycles after the core's
synchronized reset ends, about 4 cycles after ``rst_n`` rises, and the
slices' registers one cycle later. This is long before ``desc_ready``
rises again, so every descriptor accepted after a core reset sees the
value held in ``CTRL``. A core reset leaves every way invalid, and walks
before the first commit return the default verdict, which denies. The fast
path can therefore be seen again only after two commits: ways installed
after the first can allow, and a stale hit after the second makes them
qualify.

Nothing else changes on either reset.

Software
~~~~~~~~

The bit can be written at any time, with traffic running, and needs no
drain, no commit and no core access.

* To enable the fast path, write 1 to ``CTRL``. Every descriptor accepted
  after the write completes is handled with the bit set.
* To disable it, write 0 to ``CTRL``. Every descriptor accepted after the
  write completes sends a pending hit to the walker. Verdicts decided
  before may still wait in the output queue while ``vrd_ready`` is low.
* When a commit must apply to every established flow at once, software
  clears the bit, performs the commit, and keeps the bit clear until the
  next commit has been performed. From then on a fast-path hit returns a
  verdict walked under the committed rules or later ones.

Concurrent requests in revision 1.1:

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a ``CTRL`` write and descriptors in flight
     - as the table in Changing the bit
   * - a fast-path hit and the install of the same way
     - performed in arrival order at the slice; after the install a hit is
       judged as in section Flow cache behaviour, fresh only when its stamp
       equals the installed generation
   * - a fast-path hit with a close event and a later hit on the same way
     - the later hit finds the way closed and goes to the walker
   * - verdicts of fresh hits and fast-path hits
     - leave in acceptance order; all other verdict orders are free
