Scheduler specification
=======================

The scheduler is the select-free issue scheduler of one core. It takes up to six renamed
operations a cycle from dispatch, steers each one to one of eight scheduler tiles, and issues at
most one operation per tile per cycle on that tile's issue port. Tiles 0-3 serve the integer and
load/store ports, tiles 4-7 the vector and FP ports. A tile is a window of ``ENTRIES`` entries with
a wakeup CAM and an age-ordered picker.

An entry that becomes ready requests and broadcasts its destination tag in the same cycle, before
it is picked, so that a dependent in the same half of the block can request in the very next
cycle. The picker runs one cycle later. When more than one entry requested, the tile cancels the
broadcast, the requesters become pending, and they are granted one a cycle with a final broadcast.

The block is built in ASAP7 at 850 MHz (period 1.176 ns) at the SS corner (0.63 V, 100 C), as two
levels that are each hardened and signed off on their own.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - top routing layer
   * - tile
     - ``sched_tile``
     - 8 (``u_tile_0`` to ``u_tile_7``)
     - 26,000 (26,418 routed at 32 entries)
     - M6
   * - top
     - ``sched_top``
     - 1
     - 16,000 of its own (45,107 routed)
     - M7 (M8 and M9 carry power only)

The ports, the operation format, credits, configuration and resets as they are seen from outside
are in the interface specification. This document describes how the block produces that
behaviour, cycle by cycle, and it is what the reference model in ``model/`` follows.

The RTL was frozen at commit a20af83. The top's sign-off run 1 then found the dispatch stage
249.8 ps short at SS (records "Top sign-off" and "Dispatch stage"), so the write lane was added,
and the RTL is frozen again at commit 8a79814. From there on an RTL change needs a reason from a
report, a review or a failing test, and names it in its commit.

Parameters
----------

The package ``sched_pkg`` holds every size. ``ENTRIES`` is the tile's default and is never
overridden at an instance.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ENTRIES``
     - 32
     - entries per tile (16 to 32 accepted, 24 planned)
   * - ``TAG_W``
     - 8
     - physical register tag, 256 registers
   * - ``PAYLOAD_W``
     - 48
     - payload carried to the issue port
   * - ``TILE_CHAINS``, ``TOP_CHAINS``
     - 2, 4
     - scan chains of each tile and of the top

Size and window
---------------

The window size was set from the first synthesis of the tile at SS, with every register kept.
The tile's cell count grows almost linearly with ``ENTRIES``, because every entry adds its payload,
its two sources' compares against twelve buses and a row of the age matrix.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - cells
     - flip-flops
     - logic without buffers
   * - 16
     - 10,653
     - 1,875
     - 8,759
   * - 20
     - 13,163
     - 2,340
     - 10,800
   * - 24
     - 16,005
     - 2,822
     - 13,156
   * - 28
     - 18,342
     - 3,320
     - 14,991
   * - 32
     - 21,441
     - 3,834
     - 17,572

At the planned 24 entries the tile came to 16,000 cells against the estimate of 26,000, so the
window was set to 32 entries, the largest accepted and the nearest to the estimate. The window of
eight tiles is then 256 entries, one for each physical register. Port buffers, the clock tree, hold
buffers and repair take the routed tile to 26,418 cells, about 1,240 of them hold buffers.

The top's own logic synthesizes to 24,066 cells, of which 3,671 are flip-flops and 344 are clamp
gates, against the estimate of 16,000. The scoreboard, read through decoded tag halves and a flat
AND-OR, came out smaller than the 13,000 cells that a 256-to-1 multiplexer per read port would need.
Its held confirmations (section Scoreboard) added 72 flip-flops and 1,164 cells. The write lanes
(section Write lane) take 1,344 flip-flops and the beat's matches for them 96, the scoreboard's
selects decoded in C0 take 384, and the second copies of the buses and the completion
register 160. The tree, the repairs and the buffers of long wires take the routed top to 37,707
cells, 17,235 of them buffers, inverters and delay cells (release 1.2, run R80 of the record "Top
power and area"), after a recovery stage has taken out the buffers and drive that the slack does
not need.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - C0
     - top
     - ``disp_`` and ``cpl_`` inputs are registered
   * - C1
     - top
     - scoreboard read with bypass, same-beat check, destination clear, steering, configuration
       decode; the result is registered in the write lane above the target tile
   * - C2
     - top
     - the write lane matches the sources against this cycle's confirmations, the completion
       register and the buses of the target's half; the result is registered at the tile's
       write-port flops
   * - C3
     - tile
     - allocation and write; the new entry takes this cycle's wakeups and cancels
   * - C4
     - tile
     - earliest request and speculative broadcast
   * - C5
     - tile, top
     - pick; the issue word goes to the top's issue output register; the entry is freed
   * - C6
     - port
     - ``iss_valid``

Dispatch to issue takes six cycles for an operation whose sources are ready (the limit is seven).
The write lane (C2) was added because the steering of C1 and the matches against the live buses
could not both reach the write ports of the tiles at the die's ends in one cycle (the record
"Dispatch stage"). The lane sits above its tile, so C1 ends at a top flop after a whole cycle of
wire, and in C2 each lane matches its half's live buses beside its tile.
The wakeup loop is one cycle between tiles of one half and two cycles between halves. Both loops
are architectural, so no pipeline stage may be added inside them.

Wakeup buses
------------

Each tile drives one bus. In every cycle a bus carries ``valid``, ``tag`` and ``final`` for this
cycle's broadcast, and ``cancel`` for the previous cycle's broadcast. ``cancel`` comes straight
from a flop. Fields are 0 when nothing is broadcast.

A tile compares each source against twelve wakeup inputs, which it numbers locally.

.. list-table::
   :header-rows: 1

   * - local index
     - source
     - timing
   * - 0
     - the tile's own bus
     - this cycle
   * - 1 to 3
     - the other three tiles of the same half, in increasing tile number
     - this cycle (raw, through the clamps for tiles 4-7)
   * - 4 to 7
     - the four tiles of the other half, in increasing tile number
     - registered once in the top, so one cycle late in every field
   * - completion 0 to 3
     - the top's completion register
     - final, never cancelled

Tiles 0-3 form the east half and tiles 4-7 the west half.

Tile
----

State of an entry
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``valid``
     - the entry holds an operation
   * - ``payload``, ``dst``, ``src[0..1]``
     - the operation's payload and tags
   * - ``bcast``
     - single-cycle with a valid destination, so the entry broadcasts its tag
   * - ``ready[s]``
     - source ``s`` is ready, settled or speculative
   * - ``mask[s]``
     - eight bits, the buses whose non-final broadcast set ``ready[s]`` in the previous cycle;
       0 means settled (or not ready)
   * - ``req``
     - the entry requests in this cycle
   * - ``pick``
     - the entry requested in the previous cycle (the picker's input)
   * - ``poison``
     - that previous request was poisoned
   * - ``pend``
     - the entry is pending
   * - ``grant``
     - the entry is this cycle's pending grant (at most one)

The tile also holds the age matrix, the ``cancel`` flop of its bus and two write-stage registers.
A source that the operation does not use arrives ready and settled.

Each cycle, in order
~~~~~~~~~~~~~~~~~~~~

Every value below is computed from the registers at the start of cycle N and the inputs of cycle
N, and the primed values are loaded at the end of N.

1. **Bus.** ``valid`` is set if any entry with ``bcast`` has ``req`` or ``grant``. ``tag`` is the OR
   of the destination tags of those entries, ``final`` is set when the broadcaster is the grant,
   and ``cancel`` is the flop.
2. **Sources.** Every source of a valid entry, and every source in a valid write-stage register
   (whose ready bit and four-bit mask from the top are its previous state), is updated by the table
   below. ``F`` is a match on a completion tag or on a bus with ``final`` set. ``S`` is the set of
   buses whose non-final broadcast matches. ``all`` means that the mask is not empty and every bus
   in it cancels in this cycle.

   .. list-table::
      :header-rows: 1

      * - previous state
        - condition
        - next ``ready``, ``mask``
      * - any
        - ``F``
        - 1, 0 (settled)
      * - settled (ready, mask 0)
        - otherwise
        - 1, 0
      * - not ready
        - ``S`` not empty
        - 1, ``S``
      * - not ready
        - ``S`` empty
        - 0, 0
      * - speculative (mask not 0)
        - not ``all``
        - 1, 0 (a setter was confirmed)
      * - speculative
        - ``all`` and ``S`` not empty
        - 1, ``S``
      * - speculative
        - ``all`` and ``S`` empty
        - 0, 0

3. **Poison.** A request of this cycle is poisoned if any bus in the mask of either source cancels
   in this cycle, whatever else sets that source.
4. **Pick,** on ``pick`` and ``poison``. With exactly one requester, that entry issues if it is not
   poisoned and is killed if it is. With more than one, the unpoisoned requesters become pending
   and the poisoned ones are killed. A killed entry stays valid, does not issue and waits for its
   sources again.
5. **Issue.** The grant, if any, issues. Otherwise a lone unpoisoned requester issues. The two
   never meet in one cycle. The issue word is ``{src1, src0, dst, payload}``, 0 when nothing
   issues. The issuing entry is freed at the end of the cycle, and ``issue_valid`` also tells the
   top that an entry was freed.
6. **Pending set.** The base set is the pending entries less the grant, plus the new pending
   entries of step 4. While the base set is not empty, every valid, non-pending entry whose
   sources are all settled after step 2 joins the pending set, the write-stage entries included.
7. **Next grant.** The next grant is the oldest entry of the base set (policy 0) or the one with
   the lowest index (policy 1). Joiners of this cycle are not candidates until the next cycle, and
   the entry granted in this cycle never is.
8. **Requests.** ``collide`` is set when more than one entry has ``req`` in this cycle. An entry
   requests in the next cycle if it is valid after this cycle, both sources are ready after step 2,
   it did not request in this cycle, ``collide`` is clear and the base set is empty. So while entries
   are pending, and in the pick cycle that follows a collision, the tile makes no speculative
   request.
9. **Registers.** ``pick'`` takes ``req``, ``poison'`` takes the poison of step 3, and ``cancel'`` is
   set by ``collide`` or by any poisoned request.
10. **Write.** Write port 0 takes the lowest-numbered entry that is free at the start of the cycle,
    and port 1 the next. The new entry takes the source state of step 2 and is younger than every
    valid entry, and port 1's entry is younger than port 0's. The tile never lacks a free entry,
    because the top accepts an operation only against a credit.

A broadcast that is not final is confirmed in the next cycle unless its bus cancels. Because a
tile requests only when the base set is empty and no collision is being picked, a lone requester
never meets a grant, and a pending entry always has settled sources, so every final broadcast is
true.

Reset and policy
~~~~~~~~~~~~~~~~

The tile uses its ``policy`` input directly, so a new policy steers the grant chosen in the first
cycle that the top's configuration register holds it. The tile registers ``rst`` at its pin. While that register is set, every control register (``valid``,
``req``, ``pick``, ``poison``, ``pend``, ``grant``, ``cancel``, the write-stage valids) is cleared. Payload
and tag registers have no reset; no output depends on them unless a valid entry selects them.

Top
---

Dispatch stage (C1)
~~~~~~~~~~~~~~~~~~~

The dispatch register holds the beat that arrived in the previous cycle. For each valid slot that
is not a configuration packet, the stage finds the target port from the operation's port field,
and for each used source it reads the scoreboard with its bypass.

.. list-table::
   :header-rows: 1

   * - priority
     - the source tag matches
     - ready, blocked
   * - 1
     - the valid destination of an earlier slot of the same beat
     - 0, 1
   * - 2
     - the scoreboard, a confirmation of this cycle or the completion register
     - 1, 0
   * - 3
     - nothing
     - 0, 0

An unused source is ready and not blocked. A confirmation of this cycle is the registered copy of
a bus (its broadcast of the previous cycle) that was final or whose bus does not cancel now. The
first row covers an operation that reads the destination of an older operation in the same beat,
whose scoreboard bit is cleared only at the end of the cycle. A blocked source takes no match in
C2 either, so it waits in the tile for its producer's broadcast.

An operation is accepted when its port can accept and the top's count of the sender's credits for
that port covers it, at most two a port in slot order. Accepted operations are steered in slot
order to write port 0 and then 1 of the target tile. Others are discarded.

Write lane (C2)
~~~~~~~~~~~~~~~

Each write port of each tile has a write lane in the top, placed above the tile. The lane
registers the operation that C1 steered to it, with its ready and blocked bits, and in the next
cycle forms the source state that the tile's write stage takes. From the end of C3 on, that state
equals the one an existing entry of the tile holds for the same tag. In C2 itself it can differ,
because a broadcast of the other half in C1 reaches the lane only as a confirmation, where an
existing entry holds it as a far-bus bit until the far cancel of C3. The lane's valid bit is
cleared by reset.

The twelve source tags of the beat in C1 are registered a second time beside the confirmations, in
the north strip, and matched in C2 against the confirmations and the completion register. Each lane
registers which slot it took, selects that slot's two match bits, and matches only its half's buses
itself.

.. list-table::
   :header-rows: 1

   * - priority
     - the source
     - ready, mask
   * - 1
     - is blocked
     - 0, 0
   * - 2
     - was ready in C1, or matches a confirmation of this cycle, the completion register, or a
       final broadcast on a bus of the target's half in this cycle
     - 1, 0
   * - 3
     - matches non-final broadcasts on buses of the target's half in this cycle
     - 1, the mask of those buses in the target's local order (0 to 3)
   * - 4
     - nothing
     - 0, 0

A broadcast of C1 is seen in C2 as a confirmation only, so a broadcast that its bus cancels in C2
never reaches the lane. The lane's operation is written at the tile's write-port flops at the end
of C2, and the tile's write stage takes the buses and cancels of C3 like any entry. The lanes hold
accepted operations, so they count in the port's occupancy, and isolation or the vector-domain
reset waits for them to drain.

Scoreboard
~~~~~~~~~~

The 256 ready bits reset to 1, because after reset the renamer maps the architectural registers to
physical registers that no operation in flight will write. At the end of each cycle a bit is set by
a confirmation or a completion-register tag of this cycle and cleared by the valid destination of
any slot of the beat in C1, accepted or not. Where both happen to one tag, the clear wins.

The confirmations reach the bits through a register of their own. A confirmation of cycle N is
held in cycle N+1 unless a slot of N clears its tag, and it sets its bit at the end of N+1, where a
clear of N+1 still wins. Reads in N+1 take the held confirmations as a bypass, so every read sees
the state that the rule above gives. The register keeps the tiles' live cancels, which arrive late
in the cycle, off the set logic of the 256 bits, which can then be placed beside them.

Each read decodes the two halves of its tag into one-hot selects of 16 groups of 16 bits. The
selects are registered in C0 from the beat as it arrives, beside the dispatch register, which takes
their fan-out off the read path of C1.

Broadcast unit
~~~~~~~~~~~~~~

The top registers every tile's bus (after the clamps) in every cycle, twice. One copy, in the
channel between the halves, forms the confirmations. The other feeds the other half's tiles and is
placed in the inner channel of that half, beside the tiles' far-bus pins. The completion register
takes ``cpl_valid`` and ``cpl_tag`` every cycle and drives the scoreboard and the lanes' matches
from the channel between the halves. Each half's tiles take a second copy of it, registered from
the same pins and placed in the half's inner channel.

Credits
~~~~~~~

For each port the credit unit keeps three counters, ``owed`` (credits still to return),
``balance`` (credits the sender holds, as the top counts them) and ``occupancy`` (operations in the
tile). Their sum is ``ENTRIES`` while the port can accept.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - the port cannot accept
     - ``owed`` and ``balance`` are held at 0
   * - the port starts to accept
     - ``owed`` is loaded with ``ENTRIES`` less the occupancy
   * - a cycle with ``owed`` above 0
     - one credit is returned on ``crd_return`` in the next cycle, ``owed`` falls and ``balance`` rises
   * - an accepted operation
     - ``balance`` falls, occupancy rises
   * - the tile frees an entry
     - occupancy falls, and ``owed`` rises while the port can accept

Per port, from the registers at the start of the cycle, with ``accepted`` (0 to 2) the operations
accepted and ``freed`` the tile's ``issue_valid`` after the clamp:

::

    can          = enable_eff[p] && !tile_reset[p]
    rise         = can && !can_q
    returned     = can && (owed != 0)
    occupancy'   = (tile_reset[p] || tile_reset_q[p]) ? 0 : occupancy + accepted - freed
    owed'        = !can ? 0 : rise ? ENTRIES - occupancy' : owed - returned + freed
    balance'     = !can ? 0 : balance + returned - accepted
    crd_return'  = returned
    can_q'       = can
    tile_reset_q' = tile_reset

``tile_reset[p]`` is ``rst`` for ports 0-3 and ``rst`` or the effective vector-domain reset for ports
4-7. A tile registers its reset pin, so in the cycle after ``tile_reset`` it still works on its old
state and may free an entry. The occupancy stays 0 in that cycle, and the issue output registers
stay clear for one cycle after ``rst``, so that an operation lost to a reset of a single cycle
neither issues nor returns a credit. An operation to port p is accepted when ``can`` is set and fewer than ``min(2, balance)``
operations of the same beat to that port were accepted in lower slots.

A port can accept while it is enabled, its tile is out of reset and, for ports 4-7, the vector
tiles are not isolated. The decoder forces the enables of ports 4-7 to 0 while isolation is in
effect.

Configuration
~~~~~~~~~~~~~

A packet in slot 5 writes the requested enables, policy, isolation and vector-domain reset at the
end of its C1, so operations of the packet's own beat are accepted or discarded by the old setting.
The effective bits follow the requests, computed from the registers at the start of the cycle.

::

    drained       = (enable_eff[7:4] == 0) && (occupancy[4..7] == 0)
    vreset_eff'   = vreset_req  ? (vreset_eff  || drained) : 0
    isolate_eff'  = isolate_req ? (isolate_eff || drained) : (isolate_eff && vreset_eff')
    enable_eff[p] = enable[p] && !(p >= 4 && isolate_eff)

So isolation and the vector-domain reset take effect only once ports 4-7 are disabled and tiles
4-7 hold none of their operations, and isolation is released no earlier than the end of the reset.
After ``rst_n`` the enables are 0x0F, the policy is 0, and both requests and both
effective bits are set.

Clamps
~~~~~~

Every output of tiles 4-7 (bus, issue word and valid, scan out) passes through one AND gate in the
top, placed beside the tile's pins in always-on rows, and driven by the effective isolation bit
with ``scan_mode`` forcing it off. Clamped values are 0.

Clocks, reset and scan
----------------------

``rst_n`` passes a two-flop synchronizer, so the top's reset ``rst`` in cycle N is the inverse of
``rst_n`` in cycle N-2. Every flop has a synchronous reset or none, because ASAP7's scan flops have
no asynchronous reset. The reset of tiles 0-3 is ``rst``, and that of tiles 4-7 is ``rst`` or the
effective vector-domain reset with ``scan_mode`` forcing the second term off.

``scan_mode`` selects ``scan_clk`` in the clock mux at the east edge. The tiles receive the muxed
clock on their one ``clk`` pin, so a tile's scan-shift constraints call that clock ``scan_clk``. The
clock gates have their test enable tied to ``scan_en``. Each tile has its own two chains, so a
chain never leaves its power domain, and the top has four. Scan test runs with both rails on.

The top's clock tree reaches the four tiles of each half through one buffer placed at the middle
of their clock pins, so that those tiles share their clock path down to it and differ only by the
last wires and their own trees. The tree balances that buffer against the top's own registers by
the tiles' insertion, which their timing views give, so that the tiles' registers and the top's
are clocked together within the block's 100 ps.

Power domains
-------------

.. list-table::
   :header-rows: 1

   * - domain
     - supply
     - contents
   * - ``PD_AON``
     - ``VDD``
     - the top, tiles 0-3
   * - ``PD_VEC``
     - ``VDD_V``
     - tiles 4-7

``VSS`` is shared. The package regulator switches ``VDD_V`` off when firmware parks the vector
cluster. There are no isolation cells and no level shifters, because the clamps are the RTL's own
gates and both rails have the same voltage.

Timing of a victim's effects
----------------------------

For a victim that requests in cycle N, same-half dependents are cleared at the end of N+1,
other-half dependents at the end of N+2, and a dependent that requested on it is killed at its
pick, at N+3 at the latest. The bound of four cycles holds per victim. A killed dependent is a
victim in turn, and its own dependents are undone within four cycles of its own request.

Floorplan
---------

The block is two rows of four square tiles. Tiles 4-7 form the west half and tiles 0-3 the east
half, and the port number rises from the east edge, where the clock, reset and scan pins enter,
towards the west. The even port of each pair sits in the south row. Within a half the two columns
are mirrored about the vertical axis, so the bus pins of all four tiles face the half's inner
channel, where the same-half buses and the clamps run.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - north row
     - south row
     - orientation
   * - 0
     - ``u_tile_7``
     - ``u_tile_6``
     - R0
   * - 1
     - ``u_tile_5``
     - ``u_tile_4``
     - MY
   * - 2
     - ``u_tile_3``
     - ``u_tile_2``
     - R0
   * - 3
     - ``u_tile_1``
     - ``u_tile_0``
     - MY

The 52% utilization target is taken on the synthesized cells at the floorplan, with the scan flops
that replace the plain ones counted at their own size. A tile's synthesized cells at 32 entries take
3,149.7 um2, and 3,429.3 um2 with the scan flops, so the core is 81.3 um square (6,604.8 um2), and
the die with its halo is 83.4 um. Placement, with its repairs, brings the cells to 3,660 um2
(55.4% of the core), and the clock tree, hold buffers and routing repairs to 3,884 um2 (58.8%). The tile's write-port pins lie
on its north edge, its issue pins on its south edge, and its bus, far-bus and completion pins on
the edge that faces its half's inner channel.

The top's core is 4 x 83.4 + 3 x 12 + 2 x 1 = 371.7 um wide, with 12 um channels and a 1 um
halo at the tiles, and 5.7 + 2 x 83.4 + 9.2 + 29.7 = 211.4 um tall, so the die is 373.9 x
213.6 um (79,853 um2, within the goal of 80,000 um2) and the outline is 1.75:1 against the 1.8:1
planned. The south strip is the least height that holds the issue output registers in 21 rows, and
the channel between the rows, 34 rows, holds the south row's write lanes, the reset synchronizer
and the wires that cross it (the record "Top strip grid"). The north strip holds most of the top's own logic: the dispatch
register, the scoreboard, the crossbar, the lanes' matches, the configuration, the credits and the
lanes of the north row. It is sized by the wires that run along it,
since M7 runs north-south over the tiles and only the strips and the channels carry the top's
east-west wires. At 24.3 um its global route was a third over what the router can fill, and at
29.7 um no gcell edge was short of its free tracks (the record "Top floorplan for routing").
The write lanes of the north row's tiles lie in a band at the foot of the north strip, over their
tile, and those of the south row's tiles in the channel between the rows, beside their write pins,
each with the logic that only its flops drive. The south strip holds the issue output registers.
The channel between the halves holds the confirmation copies of the buses and the completion
register, which is there because it feeds the scoreboard and the lanes' matches at once. Each inner
channel holds the far copies of the other half's buses, the half's completion copy, the clamps
beside the pins of tiles 4-7 (fixed, in always-on rows) and the repeaters of the wires along it.
These regions guide global placement. Legalization then drops them, so that the repairs' buffers,
which belong to no region, stay where they were put.

Dispatch and credits are on the north edge, issue ports and completions on the south edge, and
the clock, reset and scan pins on the east edge. The tiles route on M2 to M6 and have their
supply pins on M6. The top routes on M2 to M7, with M7 running vertically over the tiles, and
M8 and M9 carry power. VDD and VDD_V each have a grid fed from bumps at a 50 um pitch, with the
VDD_V bumps over the west tiles only. The top's M2 rails meet its M7 straps every 7.5 um through
stacks of one cut a layer, which leave the north strip's M2 to M5 tracks beside each stack free for
signals.

Timing budgets
--------------

The period is 1,176 ps at SS. Setup uncertainty is 35 ps, hold uncertainty 10 ps, and every cell
and net carries a 5% derate, early and late. Hold is met at SS and FF.

The one-cycle wakeup loop leaves a tile's request flops, crosses the top and ends at the request
flops of another tile of the same half. Its budget is split between the levels.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - ps
   * - request flop to bus pin, in the driving tile
     - 0.26 T
     - 306
   * - tile pin to tile pin in the top, through a clamp in the west
     - 0.18 T
     - 212
   * - bus pin to request flop with library setup, in the receiving tile
     - 0.42 T
     - 494
   * - data rows together
     - 0.86 T
     - 1,011

With the 5% derate the data rows take 1,062 ps, and the 35 ps of setup uncertainty leaves 79 ps
for the clock skew between tiles of one half. That skew is counted with the clock derates beyond
the tiles' last common clock driver, because a setup check from one tile to another sees the
launch clock late and the capture clock early on exactly that part of the tree, while the 5% row
above covers only the data. It is the latest late arrival at any register of the launching tile
less the earliest early arrival at any register of the capturing tile, less the gap between late
and early arrival at their common driver. The first plan held it to 50 ps and kept 29 ps in
reserve, but nearly all of that measure is the derate beyond the half's common driver and the
spread inside the tiles' own trees, since the tiles of one half receive the clock within a few
picoseconds of each other, so the top's tree cannot reduce it. The reserve therefore stays in the data rows, which are each
level's budgets, and flat timing across both levels times the loop itself with every derate and
fails on negative slack. Skew across the whole block is held within 100 ps, and the top's clock
tree matches its flops to the tiles' internal insertion delay. The
loop's cone (bus driver, compares, ready and request logic) is planned in SLVT, about 3,000 cells
a tile, inside the 32% share.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
   * - ``disp_`` input delay
     - 530 ps
   * - ``cpl_`` input delay
     - 590 ps
   * - ``crd_`` output delay
     - 530 ps
   * - ``iss_`` output delay
     - 470 ps
   * - write-port inputs of a tile
     - arrive by 0.70 T, registered at the pin
   * - issue word out of a tile
     - leaves by 0.45 T
   * - far buses, completions, ``policy`` and ``rst`` into a tile
     - from top flops, arrive by 0.30 T

Port budgets count from the mean clock arrival at the port registers, so the tiles' insertion
delay does not eat the ``crd_`` and ``iss_`` budgets, provided those registers stay within 30 ps of
the mean.


Speed grade of 950 MHz
----------------------

The block also has a 950 MHz grade for the core's faster parts. It is the same RTL, floorplan,
grid and clock structure, laid out again for a period of 1,052 ps at SS (0.63 V, 100 C). You select
it with ``make GRADE=950``, which builds in ``build/grade_950/`` and signs off with
``signoff/sched_tile-950.toml`` and ``signoff/sched_top-950.toml``. These include the same limits
of each level as the 850 MHz configurations. The 850 MHz grade stays the default build, and the
period of each grade is set once, in ``constraints/clock_grades.tcl``.

.. list-table::
   :header-rows: 1

   * - target
     - 850 MHz
     - 950 MHz
   * - ``clk`` period at SS in ``func`` and ``func_voff``
     - 1,176 ps
     - 1,052 ps
   * - setup and hold uncertainty, derates
     - 35 ps and 10 ps, 5% early and late
     - the same
   * - ``scan_clk`` in ``scan_shift``
     - 10 ns
     - 10 ns
   * - ``disp_``, ``crd_``, ``iss_``, ``cpl_`` budgets
     - 530, 530, 470, 590 ps
     - the same in ps
   * - scan ports in the functional modes
     - 118 ps
     - 105 ps
   * - wakeup loop, within a half and between halves
     - 1 and 2 cycles
     - 1 and 2 cycles
   * - dispatch to issue with ready sources
     - at most 7 cycles
     - at most 7 cycles
   * - a victim's dependents cancelled after its request
     - at most 4 cycles
     - at most 4 cycles
   * - clock skew across the block
     - 100 ps
     - 100 ps
   * - skew between tiles of one half, with derates
     - 79 ps
     - 89 ps
   * - SLVT share of each tile and of the top
     - 32%
     - 32%
   * - die area, outline and floorplan
     - 80,000 um2
     - the same layout plan
   * - static drop at 1.25 times the workload's power at the grade's clock
     - 3%, 0.4% tile and 2.0% top at the workload's power
     - the same

The port budgets stay the same in picoseconds, because the units outside the block do not get
faster with it. The top then has 124 ps less for each port path: a ``cpl_`` input has 462 ps to its
register, and a ``disp_`` input 522 ps. Hold is met at SS and FF, and the scan shift clock is
unchanged. The cycle counts are those of the RTL above, since no stage is added to the wakeup loop
or the cancel path. A later RTL change could give dispatch to issue its seventh cycle.

The wakeup loop was timed on release 1.2's layouts at 1,052 ps (run G0 of the record "950 MHz
grade"). The east loop leaves its tile 219.6 ps after the launching clock edge and enters the
receiving tile at 383.1 ps, with 102.9 ps of slack. The west loop, through its clamps, takes 209.6
ps and 417.9 ps, with 62.1 ps of slack. The split of the loop is derived again from these figures.

.. list-table::
   :header-rows: 1

   * - segment at 950 MHz
     - budget
     - ps
   * - request flop to bus pin, in the driving tile
     - 0.22 T
     - 231
   * - tile pin to tile pin in the top, through a clamp in the west
     - 0.20 T
     - 210
   * - bus pin to request flop with library setup, in the receiving tile
     - 0.42 T
     - 442
   * - data rows together
     - 0.84 T
     - 884

With the 5% derate the rows take 928 ps, and the 35 ps of setup uncertainty leaves 89 ps of the
period for the skew between tiles of one half, counted as in the 850 MHz grade. The tiles'
constraints keep their fractions of the period for both grades (write ports by 0.70 T, peer buses
by 0.44 T, the bus out by 0.26 T), and flat timing across both levels times the loop itself.
