Interface cycles
================

The interface specification gave several issue cycles as bounds ("at the earliest", "later,
never earlier") or not at all, and stated that an operation presented up to two cycles after the
end of a core reset is discarded, which the block does not do for the first of those cycles. A
reader who verifies the block from its ports could not derive the cycles below from the text.
Probes on commit 36465fd measured each case, and the sections Dispatch and issue, Configuration
and Core reset of the interface specification, and the section Clocks and reset and the paragraph
on packets of the integration notes, now give the cycles that the probes show. The RTL, the
constraints, the flow settings and the layouts did not change.

How the probes ran
------------------

Each probe is a short scenario written against the model's harness (``model/traffic.py``),
played on the reference model, and written as vectors in the format of ``tests/cases``. The RTL
testbench then ran each file with ``+vectors``, so that every output of every cycle was compared
with the model and the testbench's own checks ran as well. All ten files passed but one, which
is the weakness below. The probe scripts are not part of the repository, so no make target
repeats them. Several of the cases are also held by the committed directed runs: O4 (consumers
one to five cycles behind their producer), B3 (two ready operations that collide), O2 and O3
(aliases of a live tag), and the one-cycle core reset of the run ``core_reset``, whose first
operation reads two lost destinations and issues in its own cycle T+6.

The single-cycle reset from power-up ran in the four-state simulator on the power testbench in
its ``reset_x`` mode, with the traffic of the run ``reset_x`` (ports 0-3, then the wake of ports
4-7 and traffic on all ports, 361 cycles) and ``rst_n`` low in cycle 0 alone. A copy of the
testbench started its check of the always-on control flops at X+5 instead of at the release of
``rst_n``, because the committed check starts in X, before a reset of one cycle has reached the
tiles.

Results
-------

T is the cycle in which the operation named is presented, and X the cycle in which ``rst_n`` is
first sampled high, or a completion tag is presented.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - result
   * - single-cycle producer on port 0, consumer on port 1 or 5 sent 0 to 7 cycles later
     - the consumer issues one cycle (port 1) or two cycles (port 5) after the producer while the
       producer's ``iss_valid`` falls in the consumer's T+5 or later, and in its own T+6 from
       T+4 or earlier, in both halves
   * - completion tag in X, from X = T-4 to X = T+6, consumer on port 2
     - the consumer issues in exactly max(T+6, X+4) in all eleven cases
   * - two ready single-cycle producers to port 0 in T, consumers in both halves in T or T+1
     - producers issue in T+7 and T+8; each consumer issues two cycles after its producer in the
       same half and three cycles after it in the other half
   * - a third operation to port 0 sent one to three cycles after the pair, with policy 0 and 1
     - it issues in T+9 of the pair in every case, after both colliders, and a fourth sent beside
       it in T+10
   * - consumer in tile 0 of tag 0x43, producer in tile 2, collision of 0x41 and 0x42 in tile 1
     - the consumer issues three cycles after its producer when the collision falls in the
       producer's broadcast cycle, two when it falls one cycle earlier, and one when it falls two
       cycles earlier or one cycle later
   * - ready operation to port 0 that requests beside the falsely woken consumer
     - it issues in T+7 when it requests in the cycle after the collision, and in T+6 when it
       requests one or two cycles earlier or later than that
   * - packet to policy 1 in T, from two cycles before to six cycles after the completion that
       wakes four operations of port 1 together
     - every grant in which the two policies differ follows policy 0 when it issues in T+3 or
       earlier and policy 1 when it issues in T+4 or later
   * - operation with destination tag 0x6E presented in X+1, reader sent in X+7 with a credit
     - the reader issues in X+13, its own T+6, with ``rst_n`` low for one cycle and for six
   * - the same with the destination presented in X+2
     - the reader waits for the next writer of 0x6E and issues in X+21
   * - wake packet presented in X+1, X+2 or X+3
     - in X+1 it is lost and ports 4-7 get no credit; in X+2 their first credits appear in X+7,
       and in X+3 in X+8
   * - single-cycle reset from power-up, four states
     - ``POWER PASS``: every output is known and equal to the model from cycle 4 (X+3), and every
       always-on control flop is known from X+5. The committed check, started in X, fails in
       cycle 1 on ``lane[0].u_lane.bcast``, which the reset reaches only in X+1
   * - the same with an operation with destination 0x6E presented in X+2, reader in X+7
     - ``POWER PASS``: the tag stays known and not ready, and the reader issues in X+21

The last control flops to become known after a one-cycle reset from power-up are
``u_broadcast.copy_final`` (unknown in X+3) and ``u_scoreboard.held_valid`` (unknown in X+4).
Both are reset in X+1 and then load the tiles' buses, which stay unknown until the tiles' own
registered reset has acted at the end of X+2.

False match of a completion and across the halves
-------------------------------------------------

The paragraph on the OR of colliding tags said that a completion is not delayed by a false match,
and counted the delay of a broadcast from the cycle of the collision. Probes on commit d74d0b0,
run the same way as those above, showed both to be wrong, and the paragraph in the interface
specification (section Dispatch and issue) now counts from the cycle in which the OR and the
wakeup reach the waiting operation's tile. The consumer reads 0x43 on port 0, and the colliding
pair carries 0x41 and 0x42, presented together. Both vector files passed the RTL testbench
(``BENCH PASS``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - consumer's ``iss_valid``
   * - ``cpl_tag`` 0x43 in X, pair on port 1 in X-3, X-4, X-5
     - X+4, X+5, X+4
   * - ``cpl_tag`` 0x43 in X, pair on port 5 in X-4, X-5, X-6
     - X+4, X+5, X+4
   * - producer on port 2 requests in R, pair on port 5 colliding in R, R-1, R-2
     - R+3, R+5, R+4
   * - producer on port 2 requests in R, pair on port 1 colliding in R, R-1
     - R+5, R+4

The pair on port 1 reaches tile 0 in its collision cycle and the pair on port 5 one cycle later,
and a completion presented in X acts in X+1, so the two-cycle delay falls where the OR and the
wakeup reach tile 0 together and the one-cycle delay where the wakeup follows the OR by a cycle.
In each delayed case the model recorded one kill in tile 0.

Weakness of the testbench
-------------------------

The file with the destination in X+1 failed the testbench with ``rst_n`` low for six cycles::

   ERROR cycle 110 operation 50 issued before its source 0 (tag 6e) allows it

The model, and the RTL in its cycle-by-cycle comparison, issue the reader in its own cycle T+6.
The testbench's own dependency check forgets the tags three cycles after ``rst_n`` is first
sampled low, so with a reset longer than one cycle it still counts an operation presented up to
X+1 as the producer of its destination. With ``rst_n`` low for one cycle the same file passes.
No committed run presents such an operation. The weakness is listed in the verification plan,
section Not covered here, and the testbench was not changed.

Not run
-------

No two-state run from random flop values was made with a single-cycle reset, and no gate-level
run of these cases. Policy 1 was probed with one set of entries. The two flow comments changed
with this record (the top's placement density and the south strip's height) are comments only,
and no layout or sign-off run followed them.
