Scheduler interface
===================

The scheduler sits between dispatch and eight issue ports. Dispatch sends up to six renamed
operations a cycle, each addressed to one port, and spends one credit of that port on each. The
scheduler issues at most one operation a cycle on each port, once its sources are ready, and
returns the credit when the entry is freed. Multi-cycle execution units report their results on
the completion inputs. Everything here is stated at the ports of ``sched_top`` and is enough to
verify the block from.

All ports are synchronous to ``clk`` except ``rst_n`` (asynchronous, synchronized inside) and the
scan ports. A cycle's input value is the one sampled at the rising edge that ends the cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
     - meaning
   * - ``disp_valid``
     - 6
     - in
     - north
     - one bit a slot
   * - ``disp_op``
     - 6 x 80
     - in
     - north
     - slot k in bits [80k+79:80k]; slot 5 is also the configuration slot
   * - ``crd_return``
     - 8
     - out
     - north
     - one credit of that port returned in this cycle
   * - ``iss_valid``
     - 8
     - out
     - south
     - an operation issues on that port
   * - ``iss_op``
     - 8 x 72
     - out
     - south
     - issue word of port p in bits [72p+71:72p]; 0 when ``iss_valid`` is 0
   * - ``cpl_valid``
     - 4
     - in
     - south
     - completion lane valid
   * - ``cpl_tag``
     - 4 x 8
     - in
     - south
     - tag of a completed multi-cycle result
   * - ``clk``
     - 1
     - in
     - east
     - core clock, 1.176 ns
   * - ``scan_clk``
     - 1
     - in
     - east
     - scan shift clock, 10 ns, never active with ``clk``
   * - ``rst_n``
     - 1
     - in
     - east
     - core reset, active low
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - east
     - shift enable, test mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - in, out
     - east
     - chains: [2t+k] is chain k of tile t, [16] to [19] the top's own

Operation format
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:0]
     - payload
   * - [55:48]
     - destination tag
   * - [63:56]
     - source 0 tag
   * - [71:64]
     - source 1 tag
   * - [74:72]
     - port
   * - [75]
     - destination valid
   * - [76], [77]
     - source 0 valid, source 1 valid
   * - [78]
     - single-cycle: the operation wakes its dependents when it requests, and needs no completion
   * - [79]
     - configuration packet (slot 5 only; ignored in slots 0-4)

The issue word is bits [71:0] of the operation: payload, destination and the two source tags.

Configuration register
~~~~~~~~~~~~~~~~~~~~~~

A packet is slot 5 with bit 79 set. It carries no operation. Its payload writes the register.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - after ``rst_n``
   * - [7:0]
     - port enables
     - 0x0F
   * - [8]
     - picker policy: 0 oldest first, 1 lowest entry first
     - 0
   * - [9]
     - isolation of the vector tiles (clamps their outputs)
     - 1
   * - [10]
     - vector-domain reset (tiles 4-7)
     - 1

Normal operation
----------------

Dispatch and issue
~~~~~~~~~~~~~~~~~~

An operation presented in cycle T, to an idle port (one whose tile holds no other operation),
with its sources ready, issues with ``iss_valid`` in cycle T+6. A source is ready once its producer
has broadcast or completed. A single-cycle producer wakes a waiting consumer in the same half of the
block (ports 0-3 or ports 4-7) so that the consumer's ``iss_valid`` follows the producer's by one
cycle, and a consumer in the other half by two cycles. A consumer waits in its tile from its cycle
T+3 on, so these gaps hold when the producer's ``iss_valid`` comes in the consumer's cycle T+5 or
later. A consumer sent closer behind its producer (the producer's ``iss_valid`` in the consumer's
cycle T+4 or earlier) issues in its cycle T+6. A multi-cycle producer wakes its consumers through
``cpl_tag``: a tag presented in cycle X lets a waiting consumer issue with ``iss_valid`` in cycle
X+4, or in its cycle T+6 if that is later, when its port is idle.

An operation waits for every valid source. A source that is not valid is ready. Among ready
operations of one port, the picker issues them one a cycle. Operations of different ports are
independent, so the order between ports is free.

When two or more operations of one port become ready in the same cycle, nothing issues in the
cycle in which one of them would have issued alone, and from the next cycle they issue one a cycle,
oldest first with policy 0 or lowest entry first with policy 1 (two operations presented together
in T with ready sources issue in T+7 and T+8). While colliding operations drain, every operation of
the port that becomes ready joins them one cycle later and is ordered with them by the same policy,
and no other operation of the port issues until all of them have issued. A consumer that was woken
by a collided broadcast is undone and waits for the repeated, final broadcast, so it issues two
cycles after its producer in the same half and three cycles after it in the other half, or in its
own cycle T+6 if that is later. Nothing of this is visible except in the issue cycles.

Colliding operations drive the OR of their tags, which can match a tag that another operation waits
for. That operation then requests and is killed. A broadcast, and that OR, reach the tiles of their
own half two cycles before the cycle in which their operation would issue alone, and the other half
one cycle later, and a completion presented in X counts as reaching every tile in X+1. A broadcast
that reaches the waiting operation's tile in the same cycle as the OR can take effect up to two
cycles late, and a broadcast or completion that reaches it one cycle after the OR up to one cycle
late (two ready operations of port 1 presented together in X-4 delay the consumer on port 0 of a
completion presented in X to X+5). An operation of the same tile that requests together with the
falsely woken one issues one cycle late.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - detail
   * - start
     - the sender starts every port at 0 credits after ``rst_n``
   * - first credits
     - once a port can accept, the top returns ``ENTRIES`` (32) credits on ``crd_return``, one a cycle
   * - spending
     - one credit an operation; a credit seen on ``crd_return`` in cycle X may be spent from cycle
       X+1 on
   * - per cycle
     - at most two operations to one port in one beat
   * - return
     - one credit for every entry that the port's tile frees, at most one a cycle; an operation
       that issues in cycle Y (``iss_valid``) returns its credit in Y+1 at the earliest
   * - disable
     - the sender disables a port only while it holds all of that port's credits, and then sets
       its own count to 0

A port can accept while it is enabled, its tile is out of reset and, for ports 4-7, the vector
tiles are not isolated. The top forces the enables of ports 4-7 off while isolation is in effect.

The top counts the credits it has returned and the operations it has accepted. An operation sent
to a port that cannot accept, or without a credit by that count, or as the third or later
operation to one port in a beat, is discarded. It is not written, never issues and returns no
credit. Its destination still clears the scoreboard bit, and later slots of its beat that read its
destination still wait for it.

Completions
~~~~~~~~~~~

Each multi-cycle operation with a valid destination is completed once on ``cpl_valid`` and
``cpl_tag`` after it has issued. Up to four lanes complete in one cycle. A completion sets the
destination's ready bit and wakes every source that waits for it. Single-cycle operations need no
completion.

Destination tags
~~~~~~~~~~~~~~~~

The 256 tags are physical registers. After ``rst_n`` every tag is ready, because the renamer maps
the architectural registers to registers that no operation in flight writes. Dispatching an
operation with a valid destination marks its tag not ready. A tag may be dispatched as a
destination again only after its previous producer has issued (a single-cycle one) or completed
(a multi-cycle one), and after every operation that reads it has issued.

Configuration
~~~~~~~~~~~~~

A packet changes the configuration from the next beat on. Operations in the packet's own beat are
accepted or discarded by the old setting. The port enables take effect at once, and a new picker
policy orders every issue of colliding operations from cycle T+4 on, for a packet presented in T.

Setting isolation or the vector-domain reset takes effect only once ports 4-7 are disabled and
tiles 4-7 hold none of their operations. Until then the request is held in the register. With the
ports disabled and the tiles empty, a request presented in cycle T takes effect in cycle T+3.
Isolation is released no earlier than the end of the vector-domain reset, and a packet that clears
both releases them together.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer. The block enters reset in the second cycle after
``rst_n`` is first sampled low, and leaves it in the second cycle after ``rst_n`` is first sampled
high. It resets the top and all eight tiles. ``rst_n`` may be low for a single cycle, from
power-up too, while ``clk`` runs. Every operation in flight is lost, every tag becomes ready, the
configuration takes its after-reset values, and all credit counts are 0, so the sender must also
clear its own counts. ``iss_valid``, ``iss_op`` and ``crd_return`` are 0 from the cycle after the
block enters reset.

If ``rst_n`` is first sampled high in cycle X, the first credits of ports 0-3 appear on
``crd_return`` in cycle X+4, and an operation sent with such a credit in cycle X+5 is accepted.
An operation or packet presented in cycle X+1 or earlier is lost with the reset, and every tag is
ready after it. An operation presented in X+2 is discarded. The top counts a credit one cycle
before it shows on ``crd_return``, so an operation presented in X+3 or X+4 would be accepted, but a
sender that keeps the credit rule never sends one there. The vector ports stay disabled, isolated
and in reset.

Vector-domain reset
~~~~~~~~~~~~~~~~~~~

The vector-domain reset (bit 10) resets tiles 4-7 alone. It takes effect only when those tiles are
empty, so no operation is lost. Ports 0-3 keep accepting and issuing in every cycle. Ports 4-7
cannot accept while it is in effect, and their credit counts are held at 0.

If a packet that clears the reset and the isolation and enables ports 4-7 is presented in cycle T,
their first credits appear on ``crd_return`` in cycle T+5, and an operation sent with such a credit
in cycle T+6 is accepted.

Parking and waking the vector cluster
-------------------------------------

To park the vector cluster, stop sending to ports 4-7 and wait until you hold all of their
credits. Send a packet with enables [7:4] at 0 and isolation and reset at 1. Three cycles later
the outputs of tiles 4-7 are clamped and ``VDD_V`` may be switched off.

To wake it, switch ``VDD_V`` on while isolation and reset are still set, and keep them for at least
four more cycles, so that every flop of tiles 4-7 has been reset. Then send a packet with
isolation and reset at 0 and enables [7:4] at 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a scoreboard set (broadcast or completion) and a clear (dispatch) of one tag in one cycle
     - the clear wins, and the tag is not ready
   * - two slots of one beat name one destination
     - both are treated alone; the tag is not ready, later slots that read it wait, and its readers
       wake on whichever broadcast or completion comes first
   * - a source names the destination of an earlier slot of the same beat
     - the source waits for that operation, whatever the scoreboard says
   * - a configuration packet beside operations
     - the operations are accepted or discarded by the old configuration
   * - two or more operations of one port request in one cycle
     - as in Dispatch and issue; one issues a cycle, by the picker policy
   * - a completion and a broadcast of one tag in one cycle
     - both wake the tag; nothing else happens
   * - more than two operations to one port in a beat
     - the first two that have credits are accepted, the rest discarded
   * - operations of different ports in one cycle
     - independent; the order between ports is free

Scan
----

With ``scan_mode`` at 1, the scan clock drives every flop, the clamps are forced open and the
vector-domain reset is forced off, so shifting through the configuration register is harmless.
Scan test runs with both rails on. A tile's chains stay inside the tile.
