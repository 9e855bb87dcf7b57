Design review
=============

The plan was checked before any design work, against the requirements and the plan alone.
Concrete cases were worked through it in ordinary operation, at limits and mode changes, and
against the timing budgets, and only faults that a case could show were kept. A second reading of
the plan found five more cases in the tile's match record and the dispatch stage. Every case below
held for the plan, and the specification now carries each fix.

The last column names the bench run (``+test=NAME``) or the layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - O1
     - serious
     - A lone requester in cycle N stays ready and requests again in N+1 while its pick is under
       way, so it issues twice and returns two credits, and a second requester in N+1 sees a false
       collision.
     - An entry that requested in cycle N does not request in N+1. The next grant never takes the
       entry granted in the current cycle.
     - ``collide``
   * - O2
     - serious
     - Two collided tags OR to a live tag. The live producer requests alone in the cancel cycle, the
       consumer keeps its ready bit and issues in the same cycle as its producer. A completion in
       the cancel cycle fails the same way.
     - A request made in a cycle in which any bus of its sources' masks cancels is poisoned. A new
       setter keeps the bit and replaces the mask.
     - ``collide``
   * - O3
     - serious
     - A source is set in one cycle by a real broadcast and by an OR alias on another bus. Recording
       one bus clears the bit when the alias cancels, and the consumer waits forever.
     - Each source records the mask of every cancellable bus that set it, and is cleared only if
       every bus in the mask cancels.
     - ``collide``
   * - O4
     - serious
     - A consumer is at the dispatch pins in its producer's request cycle. No bus carries the tag in
       its C1, and a bypass of the picker's result cannot reach the write-port flops in time, so the
       consumer is written unready and deadlocks.
     - Confirmation of a broadcast is formed in the next cycle from the top's registered copy and
       the live cancel flop, never from the picker. C1 compares against the confirmations.
     - ``dispatch``; timing of the dispatch stage, which the routed top misses by 250 ps at SS
       (open, ``signoff/pending``)
   * - O5
     - moderate
     - A killed dependent in the other half wakes a further dependent, so the kills travel as fast
       as the wakeup loop and no bound covers every transitive dependent.
     - The bound of four cycles holds per victim. A killed operation is a victim in turn.
     - ``collide``; cancel-bound probe (``make probe``, worst 4 cycles)
   * - L1
     - serious
     - Isolation or vector-domain reset arrives while tile 4 holds a ready single-cycle entry. Its
       broadcast reaches the east half and is never cancelled, and the tile's operations vanish
       with their credits.
     - Both take effect only once ports 4-7 are disabled and tiles 4-7 are empty. Isolation is
       released no earlier than the end of the reset.
     - ``vector_reset``
   * - L2
     - serious
     - The sender starts ports 4-7 at 24 credits while they are disabled and in reset, so every
       operation sent is refused and its credit lost. An operation in the first cycle after
       ``rst_n`` is dropped by the resetting top.
     - The sender starts at 0, and the top returns the credits once the port can accept.
     - ``core_reset``, ``vector_reset``
   * - L3
     - serious
     - The loop budget's rows add to exactly one period with no line for the 35 ps uncertainty. With
       5% OCV and 100 ps of skew the loop needs 1246 ps.
     - Data rows cut to 0.86 T, uncertainty listed, the loop cone in SLVT. Skew between tiles of
       one half first limited to 50 ps, then set to the 79 ps that the derated data rows and the
       uncertainty leave, counted with the clock derates beyond the tiles' common driver, once the
       routed trees showed that the derates inside the tiles take most of it.
     - flat timing and skew report of the routed levels (``make flat-timing``), which times the
       loop across both levels and fails on negative slack
   * - L4
     - moderate
     - Firmware enables port 4 and releases its reset before isolation. The operation is written,
       but its bus, issue and credit are clamped and lost.
     - A port accepts only while enabled, out of reset and not isolated. The decoder forces the
       enables of ports 4-7 off while isolation is in effect.
     - ``config``
   * - L5
     - moderate
     - Keeping the configuration register out of the chains breaks full scan and leaves the clamps
       and the vector reset uncontrolled in capture.
     - The register is in the top's chain. ``scan_mode`` forces the clamp enable and the vector
       reset term off.
     - scan shift simulation (``make scan-shift``); four-state power-down simulation
       (``make power-down``)
   * - B1
     - serious
     - As O4, from the budget side: the picker's result, the compares and the crossbar cannot reach
       the write-port flops by 0.70 T.
     - As O4.
     - As O4
   * - B2
     - serious
     - As L3, from the budget side: an all-RVT loop cannot close with 100 ps of skew.
     - As L3.
     - As L3
   * - B3
     - serious
     - The winner's second broadcast after a collision comes out of the age picker and the tag mux
       in the same cycle, which puts the picker inside the one-cycle loop.
     - The picker runs on registered requests, and the winner is broadcast again, final, in the
       cycle after the pick. ``cancel`` comes from a flop.
     - ``collide``; placed timing shows no path from the age matrix to another tile
   * - B4
     - moderate
     - With the tiles' insertion delay as the top flops' latency, the credit and issue outputs miss
       their budgets by up to 160 ps.
     - No change. Port budgets count from the mean clock arrival at the port registers.
     - sign-off timing of the routed top; flat timing puts the port registers within 22 ps of
       their mean
   * - B5
     - minor
     - The scoreboard alone is about 13,000 cells, so the top may be about 22,500 cells. The outline
       text gave 345 um for four tiles and three channels. The drop must be reported at 1.25 times
       the peak power.
     - Counted at the first synthesis. Outline corrected. The project's own IR report scales the
       power by 1.25.
     - first synthesis counts; IR report (``make ir-report``)
   * - R1
     - serious
     - A completion of tag 3 and a collided OR alias equal to 3 arrive in one cycle. The source is
       set with a mask of the collided bus alone, and cleared when that bus cancels. The
       completion is never repeated and the entry hangs.
     - A final or completion match settles the source with an empty mask, whatever non-final
       buses match in that cycle. In C1, a scoreboard, confirmation or completion hit does the
       same.
     - ``collide``
   * - R2
     - serious
     - A good speculative wakeup is followed one cycle later by a collided alias of the same tag.
       The new setter replaces the mask, the alias cancels, and the source is cleared after its
       producer has issued.
     - The mask is replaced only if every bus in the old mask cancels in that cycle. Otherwise the
       source is settled and the new match records nothing.
     - ``collide``
   * - R3
     - serious
     - Slot 1 reads the destination of slot 0 of the same beat. Its scoreboard bit still reads
       ready, because the clear lands only at the end of C1, so slot 1 can issue before its
       producer.
     - Each source is compared with the valid destinations of earlier slots of the beat. A match
       overrides the scoreboard and marks the source not ready.
     - ``dispatch``
   * - R4
     - serious
     - An entry woken during a collision requests in the pick cycle, and in the next cycle both the
       first pending grant and that lone request issue on one port.
     - The tile makes no speculative request in the pick cycle that follows a collision, so no
       request meets a grant.
     - ``collide``
   * - R5
     - moderate
     - The scoreboard's reset value was not given. With bits reset to 0, the first operation that
       reads an initial architectural mapping waits forever.
     - Every scoreboard bit resets to ready, and the interface specification says so.
     - ``dispatch``

Review of the write lane
------------------------

The write lane (C2) changed the architecture after the first full layout, so the changed
specification was reviewed again against the requirements alone. Concrete cases were worked cycle
by cycle through the specification and the reference model: completions, confirmations and
broadcasts (final, confirmed, cancelled and OR aliases) in each cycle from the consumer's C0 to C3
in both halves, the scoreboard's held confirmations, the same-beat case, ports disabled and the
vector domain parked or reset while operations are in the lane, core reset, and the figures. No
fault of the lane's logic was found. The cases below were.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - W1
     - moderate
     - The interface specification still gave dispatch to issue as five cycles, and the directed
       runs checked five. An operation sent in cycle T now issues in T+6, and a consumer sent fewer
       than three cycles before its producer's request sees a gap of two within a half.
     - The interface gives six cycles and the condition for the wakeup gaps. The directed runs
       check six and were re-timed so that each case still meets the cycle it tests.
     - ``latency``, ``dispatch``
   * - W2
     - moderate
     - A confirmation needs the live cancel of all eight buses, so matching it in each lane ran
       the cancel from a tile at one end of the die to the lanes at the other, and took every
       confirmation and completion tag to all four columns.
     - The beat's twelve source tags are kept beside the confirmations for C2 and matched there.
       Each lane takes the bit of its slot, and matches only its half's buses itself.
     - the record "Dispatch stage"
   * - W3
     - minor
     - The lane was said to form the state that an existing entry holds at the end of C2. For a
       broadcast of the other half in C1 an existing entry holds a far-bus mask bit until C3,
       where the lane has the confirmation. Both agree from the end of C3.
     - The specification says that the states agree from the end of C3 on.
     - ``dispatch``
   * - W4
     - moderate
     - With ``rst_n`` low for one cycle, a tile still frees an entry in the cycle after the top's
       reset. The RTL keeps the occupancy and the issue registers clear for that cycle, but the
       specification and the model counted the entry, and the model stopped on an occupancy of -1.
       The case was there before the lane.
     - The specification and the model keep the occupancy 0 in that cycle and the issue registers
       clear for one cycle after ``rst``.
     - ``core_reset``
