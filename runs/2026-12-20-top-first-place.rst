Top, first synthesis and placement
==================================

This run placed the top with the four slices as hard macros (views of the
placed slice, ideal clocks), the eight node macros in two columns at the
east edge, and the top's own four scan chains.

.. image:: img/top_place.png
   :width: 600

Synthesis gave 9,194 standard cells (4,078 flops, 37 clock gates). With
taps and repair the placed top has 15,770 cells and 2,401 um2 of cell
area, 3% SLVT. The die is 554.472 x 222.480 um (2.49:1), with 6.804 um
channels between the slices and a band of 41.04 um.

Placed setup at SS met with +161 ps worst slack:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - path
   * - ``u_ingress.slot_owed``
     - +161
     - ``ingress_key[107]`` through the hash and the credit room logic
   * - ``u_walker.context_outcome``
     - +168
     - node macro read through the 8-way read multiplexer and evaluation
   * - ``u_ingress.desc_ready``
     - +170
     -
   * - ``u_merge.queue_count[3]``
     - +171
     -

The worst crossing had 530 ps of slack against its 1,250 ps bound.

What this run showed:

* The APB logic could not sit at the west end of the band, because the
  node-memory host port was driven straight from the ``pclk``-domain held
  request, and the crossing bound then had to span the band (it missed by
  300 ps when guided west). The RTL now captures the node index and data
  into the core domain when an access starts.
* ``desc_ready`` and ``vrd_valid`` took the raw ``rst_n`` as well as the
  synchronized one. The RTL now uses only the synchronized resets.
* The two reset synchronizers' stages stood about 170 um apart after
  placement. Each first stage is now moved beside its second stage, and the
  chains keep each synchronizer pair together.

Not run here: clock tree, routing, hold repair, IR drop.
