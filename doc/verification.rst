Verification
============

The scheduler is verified at the ports of ``sched_top`` by a self-checking testbench
(``tb/sched_tb.sv``, top module ``sched_tb``) that replays vectors written by a reference model.
The model and the testbench were written from the specification and the interface specification
alone, so a departure of the RTL from either shows up as a mismatch.

Reference model
---------------

The model in ``model/`` is the specification made executable in Python 3.11 with the standard
library only. ``model/sched_model.py`` follows the section Top of the specification and the
tile's ordered steps cycle by cycle, and ``model/traffic.py`` plays the sender around it. The
sender starts every port at 0 credits, spends one credit an operation, sends at most two
operations to a port in a beat and clears its own count when it disables a port. A renamer hands
out the 256 tags under the tag reuse rule of the interface specification, and completion units
return the tag of every multi-cycle operation between 1 and 40 cycles after its ``iss_valid``.
Payloads spread the operation's number over every bit, and the tag fields of unused sources and
destinations carry random tags, which the block must ignore. The model checks its own
bookkeeping as it runs. An operation with a credit that the model
discards, an operation accepted without one, an entry granted while a lone requester issues, or
an occupancy outside 0 to ``ENTRIES`` stops the generator. The generator compares ``ENTRIES``
and the other sizes with ``rtl/sched_pkg.sv`` and stops when they differ.

``model/runs.py`` holds the runs below, and each directed case also asserts the issue cycles that
the specification gives, so a vector file cannot be written for a case that did not happen.

Where the text leaves a choice open, the model takes the reading below. Each is marked in the
model's code or in the run that depends on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - question
     - reading
   * - bit 79 of an operation in slots 0 to 4
     - ignored, and the operation is handled like any other
   * - a configuration packet and the scoreboard
     - the packet carries no operation, so it clears no tag and takes no credit
   * - the earlier-slot check of the dispatch stage
     - every valid operation of an earlier slot counts, accepted or discarded
   * - a confirmation of this cycle in the dispatch stage and the write lane
     - the registered copy of any of the eight buses, final or not cancelled now
   * - an entry killed at its pick while other requesters become pending
     - it is a valid entry that is not pending, so it joins the pending set in that cycle when
       both its sources are settled
   * - a collision of entries that do not broadcast
     - ``cancel`` is still raised in the next cycle, as step 9 reads
   * - the top's registers while ``rst`` is set
     - every control register of the top takes its reset value, so an operation presented in the
       last cycle of reset is lost and clears no tag
   * - the credit count and ``crd_return``
     - ``balance`` rises at the same edge as ``crd_return``, so the top would accept an operation
       sent one cycle before the credit is visible. The sender never does that.
   * - the sender's count when it disables a port
     - cleared three cycles after the packet, once the last credit that the port could still
       return has arrived

The interface specification says that no operation is accepted before cycle X+5 after a core
reset. By the credit formulas an operation sent in X+3, before the first credit appears on
``crd_return`` in X+4, would already be accepted. Only a sender that breaks the credit rule can
see this, and no run sends in X+3 or X+4.

Vectors
-------

``make vectors`` runs ``python3 model/generate.py --out tests/cases`` and writes one file for
each run, then ``python3 model/plant.py``, which writes the copies with a planted error from them. The format is described in the folder's ``README.rst``. A file lists the inputs of
every cycle and the outputs the model expects, in a sparse text form. All runs together take
about 1.3 MB, and 2.0 MB with the copies that carry planted errors. Regenerate and commit the
vectors, planted copies included, with any change to the model or a run.

Testbench
---------

The testbench reads ``tests/cases/TEST.vec`` (or ``TEST_SEED.vec`` with ``+seed``) from the
project root, drives the inputs at the falling edge of ``clk`` and runs ``clk`` at
``+period_ns`` (1.176 ns by default). It holds ``scan_en``, ``scan_mode``, ``scan_in`` and
``scan_clk`` at 0. From cycle 4, once the reset has acted, it compares ``crd_return``,
``iss_valid`` and ``iss_op`` with the model in every cycle. ``scan_out`` is not compared, because
it carries chain data once the chains are stitched.

The testbench also checks the ports on its own, without the model's outputs:

* ``iss_op`` is 0 on every port whose ``iss_valid`` is 0.
* Every operation sent with a credit issues exactly once, on its own port, with its own word, and
  no earlier than six cycles after it was sent. An operation without a credit never issues.
* No operation issues before its sources allow it. A consumer in the producer's half issues at
  least one cycle after the producer's ``iss_valid``, a consumer in the other half at least two
  cycles after it, and a consumer of a multi-cycle result at least four cycles after the
  completion tag was presented. The producer of a tag is the latest operation sent with it as
  destination, whether accepted or not.
* The testbench keeps the sender's credit count for each port. A credit is never spent before it
  was returned, a port never holds more than ``ENTRIES``, and every enabled port holds all of them
  at the end.
* A core reset discards every operation in flight. Such an operation must never issue later.
* A watchdog ends the run when an accepted operation has waited 1500 cycles
  (``+wait_limit=N`` changes it), and another when simulated time passes the run's length.

The last line is ``BENCH PASS`` or ``BENCH FAIL`` with the first error. Up to 20 errors are
printed before it.

Runs
----

The findings named below are those of the table in the Design review.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - plusargs
     - content
     - review findings
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic on all eight ports in phases of different rate, chain depth and share of
       multi-cycle operations, with forced collisions and policy changes
     -
   * - ``+test=workload``
     - six operations offered in every cycle for 1200 cycles, spread over all ports, with
       dependent chains, forced collisions and a long multi-cycle producer every 150 cycles on
       which five ports wait
     -
   * - ``+test=latency``
     - dispatch to issue on an idle port, and wakeup gaps within and between the halves with the
       consumer already waiting
     -
   * - ``+test=collide``
     - the directed collision cases below, then six floods and the age pairs
     - O1, O2, O3, O5, B3, R1, R2, R4
   * - ``+test=dispatch``
     - the directed dispatch-stage and write-lane cases below, then the sweep of write-lane masks
     - O4, R3, R5
   * - ``+test=core_reset``
     - traffic on all ports, a core reset in mid-traffic, accesses in the two cycles before the
       top leaves reset and in the first after it, the first credits in X+4 and the first
       operation in X+5, then traffic again, then a two-cycle and a one-cycle core reset, each
       with operations in every stage from C0 to C5
     - L2
   * - ``+test=vector_reset``
     - isolation and vector-domain reset requested with vector operations in flight, parking
       after the vector credits are home, disabling with operations still in the vector tiles,
       the vector-domain reset alone while ports 0-3 carry traffic, and the first operation with
       the first credit after it; then both requests and the reset alone with operations in the
       write lane
     - L1, L2
   * - ``+test=config``
     - enables sent while isolation holds, a port disabled and enabled in mid-traffic, a packet
       beside an operation of the port it disables, a policy switch among pending grants,
       parking and waking in mid-traffic, and two ports disabled with operations in the write lane
     - L4
   * - ``+test=stress``
     - random traffic with core resets of 2 to 6 cycles, parking with and without the
       vector-domain reset, waking, policy flips, completions from 1 to 40 cycles, and stray
       operations to parked ports
     -

Directed cases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - finding
     - case
     - checked by
   * - O1
     - a lone request, then a second requester on the same port one cycle later
     - issue cycles, exactly one issue each, credits
   * - O2
     - two colliding tags whose OR is a live tag, with the live producer requesting alone in the
       cancel cycle, and again with the tag's completion in the cancel cycle
     - the consumer is killed and issues two cycles after the producer, or five cycles after the
       completion
   * - O3
     - an OR alias equal to a live tag in the same cycle as the real broadcast, with consumers in
       both halves and one that waits on a second source
     - no consumer hangs
   * - O4
     - consumers sent one to five cycles after their producer, so that one arrives in the
       producer's request cycle, in the same half and in the other half
     - each issues as soon as both the six cycles of the pipeline and the wakeup loop allow, so
       the consumer of the request cycle six cycles after dispatch
   * - O5
     - two collided tags in tile 0 wake a chain of single-cycle consumers in tiles 4, 1, 5 and 2
     - kills in tiles 4, 1 and 5, and every consumer issues after its producer
   * - B3
     - two ready operations collide on one port
     - the winner issues seven cycles after dispatch and the other one cycle later
   * - R1
     - a completion, and then a final broadcast, in the same cycle as a colliding alias
     - the source stays ready and the consumer issues four cycles after its second source completes
   * - R2
     - a good speculative wakeup followed one cycle later by a colliding alias
     - as R1
   * - R3
     - a source names the destination of an earlier slot while the scoreboard reads the tag ready
     - the readers wait and issue one and two cycles after the producer
   * - R4
     - an entry woken in the collision cycle would request in the pick cycle
     - it joins the pending set, and all three issue one a cycle by age
   * - R5
     - the first operation after reset reads two tags that were never written
     - it issues six cycles after dispatch
   * - interface
     - two slots name one destination, a scoreboard set and clear of one tag in one cycle (by a
       confirmation and by a completion), three operations to one port in a beat, bit 79 in
       slots 0 to 4, and an operation without a credit whose destination a later slot reads
     - the clear wins, the third operation is discarded, the reader of a discarded destination
       waits for the next writer
   * - policy
     - three-way collisions with age and entry order crossed, under policy 0 and policy 1, and a
       policy switch that lands between two grants
     - the grant order
   * - floods
     - entry k of every tile is filled with an operation that waits on two gate tags, the gates
       of one entry are completed every six cycles in a shuffled order, and each freed entry is
       refilled before the next is freed with an operation that waits on two common tags.
       Completing those makes all 32 entries of all eight tiles request in one cycle, with ages
       shuffled against entry numbers. Four floods run under policy 0 and two under policy 1,
       each shuffled order is followed by its reverse, and the completion lanes rotate from
       flood to flood.
     - every pair of entries meets in the age order, and both sources of every entry are woken
       on every completion lane
   * - mask sweep
     - both colliders of every tile of a half are released in one cycle, each pair with an OR
       equal to a live tag, while six consumers of those tags sit in the write lane (C2). Over
       about 45 rounds a half the consumers cover every slot, port, source and near bus.
     - the consumers wait for the real producers in the other half
   * - age pairs
     - entries 0 to 26 of every tile hold waiting operations, and entries 27 and 28 collide
       alone, with 27 older and with 28 older, under policy 0 and policy 1 (``collide``)
     - the grant order and cycles; with 27 older the two are the two oldest of the base set,
       where a grant that ignores one age bit grants both
   * - lane: completions
     - a completion tag presented from one cycle before the consumer's C0 to its C3, so that the
       completion register holds it in C0 to C4, on both write ports, both sources, both halves
       and every completion lane (``dispatch``)
     - the consumer issues in max(T+6, X+4), and an entry already waiting in X+4
   * - lane: broadcasts
     - a single-cycle producer in either half broadcasts in C0, C1, C2 or C3 of consumers in
       both halves: alone and not cancelled, collided so that its bus cancels in the next cycle
       (then granted four cycles later, after two older colliders), or that final grant
       (``dispatch``)
     - consumers issue in max(T+6, W+3) in the producer's half and max(T+6, W+4) in the other,
       where W is the wakeup (the lone request, or the final grant), and never before a
       reference entry already waiting in a tile of each half
   * - lane: same beat
     - a consumer in a higher slot of its producer's beat (blocked source), with a completion, a
       confirmation or a live broadcast of the same tag from an older producer in its C2
       (``dispatch``)
     - the consumers issue one (same half) and two (other half) cycles after their own
       producer, not on the older one's wakeup
   * - lane: disable
     - ports 2 and 3 disabled by a packet in whose C1 operations sit in the write lane, others
       beside the packet passing the lane while the ports are disabled, one held in its tile until
       after the ports are enabled again (``config``)
     - every operation issues six cycles after dispatch (the held one four cycles after its gate),
       no credit while disabled, the first four cycles after the enabling packet, and 32 in all
   * - lane: vector reset
     - isolation with the reset, and the reset alone, requested with vector operations in the
       write lane only, and with operations one beat earlier in the lane plus one held in tile 4
       (``vector_reset``)
     - every operation issues, the effective bits rise one cycle after the last iss_valid and
       not before, the first credits five cycles after the release and its operations six
       cycles later
   * - lane: core reset
     - rst_n low for two cycles while operations sit in every stage from C0 to C5, operations
       without a credit up to the first cycle after the reset, and one with the first credit
       (``core_reset``)
     - those whose iss_valid falls in or before the cycle the block enters reset issue six
       cycles after dispatch and all others never; outputs 0 until the first credits in X+4;
       the first operation issues six cycles after dispatch
   * - one-cycle core reset
     - rst_n low for the single cycle L, so that it is first sampled high in X = L+1 and the top
       is in reset in E = L+2 alone, while six operations a beat sit at the ports, in the
       dispatch register, in the write lanes and in the tiles; operations without a credit up
       to X+2, and one with the first credit in X+5 that reads the destinations of two lost
       operations (``core_reset``)
     - tiles 0-3 still issue the beat of E-4 in E+1; those whose iss_valid falls in E or earlier
       issue six cycles after dispatch and all others never; no issue until the first
       operation, which issues in X+11; ``crd_return`` 0 until X+4 and then 0x0F for 32 cycles,
       so 32 credits on each of ports 0-3, one more for the first operation, none on ports 4-7

Figures
-------

The figures are printed by the testbench as it measures them at the ports.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
     - measured
   * - ``dispatched_per_cycle``
     - ``workload``
     - at least 6.0
     - 6.00
   * - ``peak_issued_per_cycle``
     - ``workload``
     - 8
     - 8
   * - ``dispatch_to_issue_cycles``
     - ``latency``
     - at most 7
     - 6
   * - ``wakeup_gap_same_half``
     - ``latency``
     - at most 1
     - 1
   * - ``wakeup_gap_cross_half``
     - ``latency``
     - at most 2
     - 2

``dispatched_per_cycle`` counts the operations sent with a credit over the 1200 steady cycles of
the workload, every one of which the testbench sees issue. The workload runs at 1.176 ns and is
the activity for power.

Running
-------

The testbench builds with Verilator (``--binary --timing``) as sign-off builds it. The commands
live in ``tools/sim.mk``, and ``tb/bench.mk`` holds the targets.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``make vectors``
     - regenerates ``tests/cases`` from the model
   * - ``make bench``
     - builds the testbench in ``build/bench`` and runs every run, with logs in
       ``build/bench/logs``
   * - ``make bench-one RUN=collide``
     - runs one run (``random_1`` for the first random seed)
   * - ``make bench-planted``
     - runs every ``tests/cases/bad_*.vec`` and fails unless each one fails
   * - ``make bench-mutants``
     - builds the testbench on scratch copies of the RTL under ``build/mutants``, each with one
       mutant of ``tb/mutants.py`` (``MUTANTS="..."`` picks them, ``none`` the unmutated copy),
       without the checkers as sign-off runs it, and says which runs kill each one
   * - ``make bench-faults``
     - builds the top inside a wrapper that plants one port fault at a time and fails unless each
       fault is caught
   * - ``make bench-four-state``
     - runs every run in the four-state simulator

All ten runs together take about 5 seconds in Verilator, well inside the 40 seconds of sign-off.

Checks seen to fail
-------------------

Every check of the testbench has been seen to fail. ``model/plant.py`` writes the copies with a
planted error from the good vectors, and ``make bench-planted`` shows each one failing. Checks
that only a faulty top can trip are shown by ``make bench-faults``, which renames the top in a
copy under ``build/bench/faults`` and wraps it in ``tb/sched_faults.sv``.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - input
     - planted error
     - check that fails
   * - ``bad_crd.vec``
     - one expected ``crd_return`` bit flipped
     - comparison of ``crd_return``
   * - ``bad_issue_valid.vec``
     - one expected issue removed
     - comparison of ``iss_valid`` and ``iss_op``
   * - ``bad_issue_word.vec``
     - one expected issue points at another operation
     - comparison of ``iss_op``
   * - ``bad_credit_flag.vec``
     - a discarded operation marked as sent with a credit, and the run cut short
     - issue of every accepted operation, credits home at the end
   * - ``bad_unflagged.vec``
     - an accepted operation marked as sent without a credit
     - no issue without a credit, at most ``ENTRIES`` credits
   * - ``bad_spend.vec``
     - a credit spent right after the core reset
     - no credit spent before it is returned
   * - ``bad_dependency.vec``
     - a later operation made to write a waiting consumer's source tag
     - no issue before the producer allows
   * - ``bad_alias.vec``
     - two operations given one payload
     - six cycles from dispatch, exactly one issue
   * - ``bad_completion.vec``
     - the completions withheld and the run made longer
     - watchdog
   * - ``bad_format.vec``
     - a record the testbench cannot read
     - reading the vectors
   * - fault ``idle_word``
     - a bit of ``iss_op`` set on an idle port
     - ``iss_op`` is 0 while ``iss_valid`` is 0
   * - fault ``port_swap``
     - an issue moved to the neighbouring port
     - issue on the operation's own port
   * - fault ``word``
     - a source tag bit of an issue word flipped
     - issue word equals the operation sent
   * - fault ``repeat``
     - an issue repeated in the next cycle
     - exactly one issue
   * - fault ``after_reset``
     - an operation lost in a core reset issued afterwards
     - nothing issues after a core reset discarded it

Results
-------

Against the RTL, all ten runs pass in Verilator and in the four-state simulator, with the figures
above, last on the RTL of commit 8a79814 and the runs with the one-cycle core reset. Ten more
random seeds and four more stress seeds, generated in the build folder and not kept, passed on
the RTL with the write lane (commit 9fac98a) and were not run again since. No departure of the
RTL from the specification has been found.

Sign-off's function checks were last run in the top's whole sign-off run 2, at commit a744840,
on the RTL frozen at commit 8a79814: the bench's 14 items, coverage of 100% of lines and 98.9% of
branches, 29 of 30 mutants and 19 of 20 control mutants caught, and the gate-level runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - pass, every run and every figure
   * - mutants over all modules
     - 28 of 30 caught (at least 85% needed)
   * - mutants in control logic
     - 19 of 20 caught (at least 70% needed)
   * - line coverage
     - 100% (214 of 214)
   * - branch coverage
     - 98.9% (92 of 93), missing only the scan side of the clock mux

Three mutants survived that run. Two hold the vector-domain reset term of tiles 4-7 off. That
reset only takes effect on empty tiles, so it changes nothing that a two-state simulation shows.
The third holds one bit of tile 5's age matrix (bit 486, read for candidate entry 28) at 0 in the
picker, where the oldest-first policy reads it. The floods put that pair in both age orders while
both are pending, so the bit looked redundant there.

Survivors since
~~~~~~~~~~~~~~~

``make bench-mutants`` and ``make power-down-mutants`` (``tb/mutants.py``) apply each survivor,
as sign-off's ``mutants.csv`` words it, to a scratch copy of the RTL under ``build/mutants``,
never to ``rtl/``, and run the bench without the checkers, as sign-off does, or the four-state
power-down run. The unmutated copy passes both.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - mutant
     - killed by
     - evidence
   * - ``u_tile_5.u_age.first_older[486]`` stuck at 0 in ``policy | first_older[...]`` of
       ``u_tile_5.u_picker.g_candidate[28].ahead``
     - the age pairs of ``collide``
     - tile 5's entries 27 (older) and 28 collide alone in cycle 2421 under policy 0; the
       mutant grants both at once, and ``collide`` fails in cycle 2424 (``iss_op`` of port 5 is
       the OR of both words, and port 5 issues nothing in 2425). ``collide`` without the age
       pairs passes the mutant. With the write lane's vectors ``config`` (cycle 361) and
       ``stress`` (cycle 1099) happen to catch it too.
   * - ``u_config.vector_reset`` stuck at 0 in ``rst || vector_reset`` of ``u_tile_4.rst``
     - ``make power-down`` only
     - ``u_tile_4.u_picker.grant`` still unknown four cycles after the rail comes on, then
       ``iss_valid`` and ``iss_op`` of port 4 unknown from cycle 602, where the model has 0
   * - ``!scan_mode`` stuck at 0 in ``vreset_eff && !scan_mode`` of ``u_config.vector_reset``
     - ``make power-down`` only
     - the same, with ports 4 to 7 unknown from cycle 602

The age bit sits behind ``policy |``, so under the lowest-entry policy it is never read; it shows
under policy 0 alone, and only where entries 27 and 28 are the two oldest of the base set with
27 older, which the age pairs make in every tile.

No two-state run can show the two reset terms, from a reset or from a start of zeros. A tile of
4-7 holds nothing but what its write ports bring, and an operation reaches them only once the
dispatch stage accepts it, which needs ``can``, and ``can`` is 0 while ``vreset_eff`` is 1 (the
credit unit reads ``vreset_eff``, not the term that ``scan_mode`` masks). ``vreset_eff`` rises
only one cycle after its tiles' occupancy, which counts the operations in the write lanes, is 0
with ports 4-7 disabled, so every entry has been freed and no request, pick, pending bit, grant
or cancel is left (each needs a valid entry). After the release the first operation is accepted
two cycles later and reaches a tile's write stage two cycles after that, when the tile's
registered reset has been low for three cycles. With ``scan_mode`` at 1 the RTL drops the term
as the mutants do. The term matters only after the rail of tiles 4-7 comes back, when their flops
hold whatever the power-down left, and the power-down run is the test that shows it. The new
cases of ``vector_reset`` hold an operation in tile 4 while the reset is requested and send one
with the first credit after the release: the reset waits for it and the tile takes the next one
as if new, with or without the term. Sign-off counts benches alone, which may not reach inside
the block to model a lost rail, so its mutant check will keep listing both until its proof of
equivalence takes the argument above, for example as the invariant that tiles 4-7 are idle
whenever ``vreset_eff`` is set.

Faults of the write lane and its occupancy, on the same scratch copies:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - killed by
   * - ``lane_no_completion``: the lane ignores the completion register
     - ``dispatch`` in the lane completions (cycle 602; ``dispatch`` passed it before), and
       ``random_1``, ``random_2``, ``workload``, ``vector_reset``, ``config``, ``stress``
   * - ``lane_no_confirmation``: the lane ignores the confirmations
     - every run but ``latency`` and ``collide``
   * - ``lane_final_any``: the lane settles on a non-final broadcast
     - every run but ``latency`` and ``collide``; in ``dispatch`` first in the cancelled broadcast
       in C2 (cycle 1209)
   * - ``lane_blocked_matches``: a blocked source takes a confirmation or completion in the lane
     - ``dispatch`` alone, in the same-beat completion (cycle 1609)
   * - ``occupancy_after_lane``: an accepted operation counts in the occupancy only once it has
       left the lane
     - ``vector_reset`` alone, with operations only in the lane (cycle 1166)

A lane whose valid bits ignore the core reset cannot be told apart: the dispatch stage accepts
nothing while ``rst`` is set, so the lanes are empty after its first cycle in any case.

The edits of ``lane_no_completion``, ``lane_no_confirmation`` and ``lane_blocked_matches`` were
written against the lane of commit 9fac98a, which matched the confirmations and completions in
each lane. Commit b6be851 moved those matches to ``sched_lane_match`` and commit 530aa1e rewrote
the ready bit, so the edits matched nothing from the merge at commit 7e39e06 on. The edit of ``occupancy_after_lane`` stopped matching at commit
8a79814, which split the credits' sum out as ``sum``. The new edits plant the same faults where
that logic is now, and each reaches every lane or port as before. The confirmations and the
completions are told apart only in ``sched_lane_match``, so both lane faults drop one term of
every slot's match there. ``sum`` feeds the occupancy and the owed credits loaded at a rise, as
``occupancy_next`` did.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mutant
     - old edit
     - new edit
   * - ``lane_no_completion``
     - ``sched_lane``: ``|confirm_hit || |completion_hit ||`` in ``settled`` becomes
       ``|confirm_hit ||``
     - ``sched_lane_match``: ``assign slot_hit[r] = |confirm_hit || |completion_hit;`` becomes
       ``assign slot_hit[r] = |confirm_hit;``
   * - ``lane_no_confirmation``
     - ``sched_lane``: ``ready[w][j] || |confirm_hit ||`` in ``settled`` becomes
       ``ready[w][j] ||``
     - ``sched_lane_match``: the same line becomes ``assign slot_hit[r] = |completion_hit;``
   * - ``lane_blocked_matches``
     - ``sched_lane``: ``!blocked[w][j] && (settled || (speculative != '0))`` becomes
       ``(!blocked[w][j] || |confirm_hit || |completion_hit) && (settled || (speculative !=
       '0))``
     - ``sched_lane``: ``!blocked[w][j] && (ready[w][j] || wakeup_hit || |hit)`` becomes
       ``(!blocked[w][j] || wakeup_hit) && (ready[w][j] || wakeup_hit || |hit)``
   * - ``occupancy_after_lane``
     - ``sched_credits``: ``occupancy[p] + taken - back`` in ``occupancy_next`` becomes
       ``occupancy[p] + taken_q - back``, with ``taken_q`` a register of ``taken``
     - ``sched_credits``: ``assign sum = occupancy[p] + taken - back;`` becomes
       ``assign sum = occupancy[p] + taken_q - back;``, with the same register

The late reset terms, on the same scratch copies, show only in a core reset of one cycle. Both
mutants pass the ``core_reset`` vectors from before the one-cycle case. The case's own checks in
``model/runs.py`` were also seen to fail on scratch copies of the model without either term.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - killed by
   * - ``issue_out_no_late``: ``reset_late`` removed from ``sched_issue_out``, so the issue
       outputs clear only while ``rst`` is set
     - ``core_reset`` alone, in the one-cycle reset: ``iss_valid`` is 0x0F in cycle 693 (E+2)
       with the beat of E-4, where the model has 0, and the testbench reports those four
       operations as issued after a core reset
   * - ``credits_no_core_late``: the late term of ports 0-3 in ``sched_credits`` tied to 0, so
       their occupancy clears only while ``rst`` is set
     - ``core_reset`` alone: ports 0, 1 and 3 return a 33rd credit in cycle 726

The bench results in the tables of this section, with their cycles, were given again by ``make
bench-mutants`` at commit 61e14c3, on the RTL of commit 8a79814, with ``build/mutants`` emptied
first. It built and ran all ten mutants in 5 min 15 s with four build threads and killed 8 of
them. ``make power-down-mutants`` was not run again on that commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - result
   * - ``age_tile5_bit486``
     - killed by ``collide``, ``config``, ``stress``
   * - ``vreset_tile4_gate``
     - survived, because tiles 4-7 are empty whenever the vector-domain reset takes effect, so no
       two-state run can tell the term from the design (the power-down run kills it, as given
       above)
   * - ``vreset_scan_term``
     - survived, for the same reason
   * - ``issue_out_no_late``
     - killed by ``core_reset``
   * - ``credits_no_core_late``
     - killed by ``core_reset``
   * - ``lane_no_completion``
     - killed by ``random_1``, ``random_2``, ``workload``, ``dispatch``, ``vector_reset``,
       ``config``, ``stress``
   * - ``lane_no_confirmation``
     - killed by every run but ``latency`` and ``collide``
   * - ``lane_final_any``
     - killed by every run but ``latency`` and ``collide``
   * - ``lane_blocked_matches``
     - killed by ``dispatch``
   * - ``occupancy_after_lane``
     - killed by ``vector_reset``

Every edit is applied before the first build, and one whose text does not occur exactly once
stops the run before anything is built. A mutant that does not build or gives no verdict is
listed as without one, never as killed, and the run then fails. Both were seen once,
with an edit text changed by one character (``lane_no_completion: ... occurs 0 times in
sched_lane_match.sv``) and with a mutant that names an undeclared signal.

The invariants of the tiles, the dispatch stage and the credit unit are not in the RTL. They sit
in checkers under ``tests/checkers/`` that the project's own runs bind to those modules, and each
waits for a first reset, because the state is arbitrary before it. Sign-off's gate-level runs
start every register at random, and the same assertions inside the RTL had failed there in the
first cycles. With the checkers bound, ``make bench`` and ``make bench-four-state`` pass every run
with no failed assertion, and a checker inverted on purpose stopped the latency run.

Not covered here
----------------

The testbench does not exercise scan shift or ``scan_mode``, the power-down of the vector domain,
or the bound of four cycles on a victim's effects, which no port shows. Gate-level runs belong to
sign-off.

The testbench's own dependency check has a known weakness around a core reset. It forgets every
tag three cycles after ``rst_n`` is first sampled low, not when the block leaves reset, so with
``rst_n`` low for more than one cycle it still takes an operation presented from that cycle up to
the cycle after ``rst_n`` is first sampled high as the producer of its destination. The block loses
such an operation with the reset and leaves its tag ready, so a reader of that tag that issues in
its own cycle T+6, as the interface specification gives, fails the check. No run presents such an
operation, and the comparison with the model is not affected.

Power intent checks
-------------------

Three checks cover the clamps and the power-down of the vector domain (tiles 4-7 on ``VDD_V``).
Sign-off makes none of them. Their targets are in ``tests/power/power.mk``, and every run writes
to ``build/power``.

Clamp check
~~~~~~~~~~~

``scripts/check_clamps.py`` reads a structural netlist of ``sched_top``, flat or hierarchical, in
which the tiles are black-box instances of ``sched_tile``. Pin directions come from the kit's LEF
and the tile's abstract, or from a port declaration of ``sched_tile`` in the netlist itself. The
script flattens the netlist, joins the nets of every ``assign`` and port connection, and follows
each output pin of ``u_tile_4`` to ``u_tile_7``. Each such net must load exactly one kit AND2 cell
under ``u_clamp_<n>`` of the same tile and nothing else, so a port, a tile or any other cell on
that net fails the check. The other input of every clamp, traced back through buffers and pairs
of inverters, must be one common enable. Synthesis may share out the enable's load through
inverter pairs, as at 950 MHz, and a clamp behind an odd number of inverters takes the enable's
inverse, which the case ``clamps_inverted_bad.v`` shows failing. The enable's logic is then
followed back to flops and ports, and it must reach no output of a vector tile and pass through no
clamp. A statement that the script cannot read, a
cell without a LEF or a missing tile fails the check as well.

``make check-clamps-placed`` writes a netlist from the placed top's DEF with OpenROAD
(``tests/power/write_netlist.tcl``) and runs the same check on it, and ``make
check-clamps-final`` does so on the final top. ``make check-clamps-final-fault`` then bypasses
the clamp of ``issue_valid`` of ``u_tile_6`` in that final netlist, and passes only if the check
fails on it. On run K's top the check found 344 clamps for 344 outputs and one enable, and failed
on the bypassed copy with ``u_tile_6 issue_valid reaches a cell BUFx6f_ASAP7_75t_SL
load_slew19483 pin A unclamped``.

Power-down simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/power/power_tb.sv`` runs the RTL of ``sched_top`` in the four-state simulator.
``tests/power/power_runs.py`` plays the run on the reference model with its traffic generator
and writes the vectors, adding a record for each switch of the rail. The testbench compares
every output with the model in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cycles
     - stimulus
   * - 0 to 393
     - core reset, ports 4-7 woken, traffic on all ports, then ports 4-7 drained while ports 0-3
       keep going, and the parking packet (enables 0x0F, isolation and reset set) in cycle 391
   * - 394 to 593
     - rail off three cycles after the packet, as the interface specification allows. Every flop
       and latch of tiles 4-7 and every output of those tiles is forced unknown, while ports 0-3
       carry traffic
   * - 594 to 597
     - rail on. The forces are released, so each flop stays unknown until the vector-domain
       reset or a write sets it. Isolation and reset are held four more cycles
   * - 598 to 1038
     - packet that clears isolation and reset and enables ports 4-7 in cycle 598, first credits of
       ports 4-7 in cycle 603, traffic on ports 0-3 until every credit of ports 4-7 is home, then
       traffic on all ports from cycle 635, and drain

With ``--early-use`` the generator sends the first operations to ports 4-7 in cycle 604, the first
cycle that they accept after the wake (packet + 6), and the run ends in cycle 946.

``tests/power/flops.py`` elaborates the RTL flat with the Yosys SystemVerilog reader and names
every flop and latch by the variable that it writes, so no list is typed by hand. It writes
``build/power/power_flops.sv`` with the forces, the releases and the unknown checks.

The run passes only if, from the release of the core reset, no always-on flop (every flop of the
top and of tiles 0-3) is unknown in any cycle, and no output of ``sched_top`` is unknown or
differs from the model from cycle 4 on. It also fails if the forced unknowns do not reach the
tiles' outputs while the rail is off, if a control flop of tiles 4-7 is still unknown four cycles
after the rail comes on, or if nothing issues on ports 4-7 afterwards. The log gives the cycles
of the wake packet and of the first credit, operation and issue of ports 4-7.

Flops without a reset (payload, tags, age matrix) start unknown in the simulator and stay so
until written. When the core reset is released, the testbench sets every always-on bit that is
still unknown to 0, as silicon starts from some value, so that an unknown seen later can only
have come from the vector tiles. The power-down runs load no checker, and
the testbench's own hold on assertions until that cycle now finds none in the RTL.

Power-down simulation of the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-down-netlist`` runs the same testbench on the gate-level netlists of both levels,
once with the power vectors and once with those of ``--early-use``. For each level it takes
sign-off's netlist (``build/signoff/<level>/layout/final.v``) where that is not older than the
level's ``build/<level>/final.odb``, and otherwise writes one from that database with the router,
as the scan shift run does. ``POWER_TILE_GATES`` and ``POWER_TOP_GATES``
name another netlist, and ``POWER_TILE_DB`` and ``POWER_TOP_DB`` another database. The cell models
are written from the kit's Liberty at the slow corner by ``tests/scan/cells.py``. Every tile
instance of the top gets the tile's netlist, and every file goes to ``build/power/netlist``.

``tests/power/netlist_flops.py`` reads both netlists and the cell models and writes the flop lists
with the same tasks as the RTL's. A state element is an instance of a cell model with a register,
and its state is the register that reaches the cell's output. The script lists every flop and
clock gate latch of ``u_tile_4`` to ``u_tile_7`` for the forces, and every one of the top and of
tiles 0-3 for the always-on checks. A state element is on a reset when its data input, traced back
through logic, reaches ``rst_n`` of the top, ``rst`` of the tile, or a register of either (a flop
fed from them through buffers and inverters alone). Scan and clock pins are left out of the trace,
because ``scan_en`` is 0. The script also finds the clamp on each output bit of tiles 4-7 with its
enable pin, and the last flop of each tile chain.

The testbench is built with the define ``POWER_NETLIST`` and makes the checks of the RTL run, with
two differences. The fault of open clamps forces the enable pin of every clamp to 1, because the
netlist has no ``clamp_enable``. Each bit of ``scan_out`` shows the last flop of its chain, which
in the tile is a flop without a reset (a payload bit and an age bit), so that bit is unknown from
power-up until the flop is written. A ``scan_out`` bit is therefore not checked while its flop is
unknown, except for the chains of tiles 4-7 while the rail is off, whose clamps must hold them at
0.

Reset from unknown flops
~~~~~~~~~~~~~~~~~~~~~~~~

The run ``reset_x`` starts with every flop unknown, holds ``rst_n`` low for six cycles, sends
traffic to ports 0-3, wakes ports 4-7 and sends traffic to all ports (366 cycles). It passes if
no output is unknown or differs from the model from cycle 4 on, and no always-on control flop is
unknown from the release of ``rst_n``. A control flop is one whose next value depends through
logic alone on a reset (``rst_n``, the top's ``rst``, a tile's ``rst`` pin or its registered
``reset``), as ``tests/power/flops.py`` finds it.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``make check-clamps``
     - the clamp check on the synthesized top (``build/sched_top/synth.v``)
   * - ``make check-clamps-placed``
     - the clamp check on a netlist written from ``build/sched_top/placed.def``
   * - ``make check-clamps-fault``
     - the clamp check on its cases in ``tests/cases`` and on the synthesized top with one clamp
       bypassed, failing unless the good case passes and every bad one fails
   * - ``make power-down``
     - the power-down run
   * - ``make power-down-early-use``
     - the power-down run with the vectors of ``--early-use``
   * - ``make power-down-fault``
     - the power-down run with the clamps forced open, and with the rail off a cycle early,
       failing unless both runs fail
   * - ``make reset-x``
     - the reset from unknown flops
   * - ``make power-down-netlist``
     - the power-down run and the one with ``--early-use`` on the gate-level netlists of both
       levels
   * - ``make power-down-netlist-fault``
     - the netlist run with the clamps forced open, with
       ``u_clamp_6.u_tile_6_clamp.gate[11].u_and`` bypassed in the top's netlist by
       ``tests/power/remove_clamp.py``, and with the rail off a cycle early, failing unless all
       three runs fail

Results
~~~~~~~

The runs below were made at commit e072cc0, on the RTL with the scoreboard's held confirmations.
The synthesized top was the flow's ``synth.v`` from that RTL, and the routed top the flow's
``final.def``, routed and filled. The clamps are fixed at the power grid's step and kept from the
repairs, which had merged some of them into other cells in an earlier placed top.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - command
     - result
     - figures
   * - ``make check-clamps``
     - pass
     - 4 tiles, 344 outputs, 344 clamps, one enable from ``u_config.isolate_eff`` and
       ``scan_mode``
   * - ``make check-clamps-placed POWER_PLACED=build/sched_top/final.def``
     - pass
     - the same on the routed top
   * - ``make power-down``
     - pass
     - 3,344 variables of tiles 4-7 and 28 tile outputs unknown for 200 cycles, unknown at the
       tiles' outputs in all 200, 52 control variables of tiles 4-7 known four cycles after the
       rail came on, 237 issues on ports 4-7 afterwards as the model has them, 11,584 always-on
       bits without a reset set to 0 at the release of the core reset (RTL of commit 8a79814)
   * - ``make reset-x``
     - pass
     - all 3,429 always-on variables unknown in cycle 0, none unknown after the release of
       ``rst_n`` (RTL of commit 8a79814)

The netlist runs were made at commit 95cefb2 on the routed and filled top
(``build/sched_top/final.odb``, as there was no sign-off netlist of the top yet) and on sign-off's
netlist of the tile, whose layout is that of ``build/sched_tile/final.odb``. All passed, and the
RTL runs at the same commit are beside them. ``make power-down-netlist`` takes about a minute, of
which the netlists, models and lists take 20 seconds and each simulation about 16, or 30 when the
testbench is built anew. The figures are those of the power vectors, and the vectors of
``--early-use`` differ only where the last rows say so.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - RTL
     - netlists
   * - state forced unknown in tiles 4-7 for 200 cycles
     - 3,344 variables
     - 15,344 flops and 128 clock gate latches
   * - always-on state checked from the release of the core reset
     - 3,429 variables
     - 19,143 flops (3,671 of the top, 3,868 a tile in tiles 0-3)
   * - always-on bits without a reset set to 0 at that release
     - 11,584
     - 11,584
   * - cycles with the tiles' outputs unknown while the rail is off
     - 200 of 200
     - 200 of 200
   * - state on a reset in tiles 4-7, all known four cycles after the rail is on (cycle 598)
     - 52 variables
     - 1,044 flops
   * - wake packet, first credit, first operation and first issue of ports 4-7
     - cycles 598, 603, 635 and 643
     - the same
   * - issues on ports 4-7 after the power-up, as the model has them
     - 237
     - 237
   * - state of tiles 4-7 still unknown at the end
     - 0
     - 0
   * - with ``--early-use``: first operation and first issue of ports 4-7
     - cycles 604 and 614
     - the same
   * - with ``--early-use``: issues on ports 4-7 after the power-up
     - 283
     - 283

Each check has been seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - input
     - fault
     - failure
   * - ``tests/cases/clamps_missing_bad.v`` (twin of ``clamps_good.v``)
     - one clamp of tile 6 replaced by an ``assign``
     - ``u_tile_6 bus_tag[0]`` reaches ``u_tag_6`` unclamped
   * - ``tests/cases/clamps_parse_bad.v``
     - a gate primitive connected by order
     - the netlist cannot be read completely
   * - synthesized top, copied by ``tests/power/remove_clamp.py``
     - ``u_clamp_6.u_tile_6_clamp.gate[11].u_and`` replaced by an ``assign``
     - ``u_tile_6 issue_valid`` reaches two cells unclamped
   * - power-down run, ``+fault=open_clamps``
     - ``clamp_enable`` forced to 1 while the rail is off
     - ``scan_out`` unknown in cycle 344, then ``iss_valid``, ``iss_op`` and
       ``u_broadcast.copy_cancel``
   * - power-down run, ``--off-after 2``
     - rail off two cycles after the parking packet
     - ``scan_out`` unknown in cycle 343
   * - netlist run, ``+fault=open_clamps``
     - the enable pins of all 344 clamps forced to 1 while the rail is off
     - ``scan_out`` unknown in cycle 394, then ``iss_valid``, ``iss_op`` and always-on flops
   * - netlist run, top copied by ``tests/power/remove_clamp.py``
     - ``u_clamp_6.u_tile_6_clamp.gate[11].u_and`` replaced by an ``assign``
     - ``iss_valid[6]`` unknown in cycle 395
   * - netlist run, ``--off-after 2``
     - rail off two cycles after the parking packet
     - ``scan_out`` unknown in cycle 393

The second power-down fault shows that the three cycles of the interface specification are also
the least that is safe.

Not covered by these checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clamp check reads connections only. It does not check that the clamps sit in always-on
  rows beside the tiles' pins. On the enable it follows buffers and pairs of inverters.
- The routed top was checked by connections alone, with no parasitics or timing.
- Unknowns stand for an unpowered tile, and the rail's ramp, leakage and a floating input's
  current are not modelled. Outputs and flops are sampled once a cycle, a quarter period after
  the falling clock edge.
- The netlists are simulated without delays or parasitics, with one tile netlist for all eight
  tiles and the project's own model of the clock gate. Only the state and the outputs of tiles
  4-7 are forced, so a net inside them is unknown only through those.
- Setting the always-on bits without a reset to 0 means that the power-down run cannot see a
  dependence on those bits. The reset run covers that for the outputs and the control flops.
- One seed and one power cycle are run, with no core reset or ``scan_mode`` while the rail is off.
- The reset run holds ``rst_n`` low for six cycles. A reset of a single cycle from unknown flops
  ran only as a probe outside these targets (record "Interface cycles"), and its always-on control
  flops were all known from the fifth cycle after ``rst_n`` was first sampled high.

Cancel-bound probe
------------------

The section Timing of a victim's effects of the specification bounds what a victim leaves behind,
but the ports do not show it. The probe watches the tiles of the RTL from inside while the
testbench replays its vectors, and measures that bound for every victim. Sign-off makes no such
check. The targets are in ``tests/probe/probe.mk``, and every run writes to ``build/probe``.

How it measures
~~~~~~~~~~~~~~~

``tests/probe/cancel_probe.sv`` is bound into ``sched_top``, so it runs beside the testbench of the
section Testbench, which still judges the ports. ``tests/probe/taps.py`` finds the tile instances
in ``rtl/sched_top.sv`` and writes the bind, which packs each tile's signals into arrays that the
probe indexes by tile, entry and source. At every falling clock edge the probe reads, for each
tile, the ready bit and mask of every source, the write-stage registers, ``req``, ``pick``,
``poison``, the issued entry and the tile's twelve wakeup inputs in its local order.

A victim is an entry with ``bcast`` that requests in cycle N while its bus carries a broadcast
that is not final, when that bus cancels in N+1. Every tile sees the cancel on one of its wakeup
inputs (its own bus, a peer or a far bus). The probe links each cancel that a tile sees to the
oldest victim of the driving tile that this tile has not seen yet, and checks that the tags agree,
so it assumes no latency between the tiles.

When a tile sees the cancel, every valid source and every valid write-stage source whose mask
holds that bus carries a ready bit that the victim set. The probe follows each such bit, into the
entry that a write-stage source is written to, until the bit is cleared or is set again by a
completion, another match or another bus of its mask that does not cancel. An entry that
requests while one of its sources carries such a bit must be killed at its pick in the next cycle,
with ``pick`` and ``poison`` both set.

A victim's figure counts the cycles from its request to the last cycle whose end undoes one of
its effects, both included. A same-half bit cleared at the end of N+1 counts 2, an other-half bit
cleared at the end of N+2 counts 3, and a kill at N+3 counts 4. The probe prints
``FIGURE cancel_bound_cycles`` with the worst victim of the run. It fails when that figure exceeds
the bound (4, or ``+bound=N``), when no victim was seen, when an entry issues or a request escapes
its kill while a victim's bit stands, when a tile has not seen a victim's cancel within the bound,
or when such a bit still stands at the end of the run.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``make probe``
     - builds the testbench with the probe in ``build/probe/verilated`` and replays ``collide``,
       ``dispatch``, ``workload``, ``stress``, ``random_1`` and ``random_2``. It fails unless the
       probe and the testbench pass every run, and prints the worst figure over all of them.
   * - ``make probe-fault``
     - replays ``collide`` with a bound of 3, and again on a top whose far buses are late, and
       fails unless both runs fail
   * - ``make probe-seeds``
     - writes random runs of seeds 3 to 22 with the model into ``build/probe/seeds`` and replays
       them in the same way (``PROBE_SEEDS`` sets other seeds)

The build takes about two minutes and the six runs about four seconds.

Results
~~~~~~~

``make probe`` was run at commit ``07ac652``, on the RTL as it stands since commit ``eeb5cbd``.
Every run passed, and the testbench passed in every run.

.. list-table::
   :header-rows: 1

   * - run
     - victims (requests)
     - bits in the same half
     - bits in the other half
     - bits in write stages
     - kills
     - figure
   * - ``collide``
     - 20 (34)
     - 3
     - 6
     - 0
     - 8
     - 4
   * - ``dispatch``
     - 373 (746)
     - 2,904
     - 0
     - 558
     - 0
     - 2
   * - ``workload``
     - 643 (1,156)
     - 174
     - 144
     - 9
     - 71
     - 4
   * - ``stress``
     - 600 (913)
     - 331
     - 230
     - 22
     - 216
     - 4
   * - ``random_1``
     - 396 (539)
     - 227
     - 213
     - 7
     - 217
     - 4
   * - ``random_2``
     - 509 (736)
     - 175
     - 226
     - 15
     - 212
     - 4

The worst figure is 4 in five runs, from kills at N+3. Every same-half bit was undone at the end of
N+1 and every other-half bit at the end of N+2. Of the 5,244 bits, 16 were set again by another
broadcast or a completion in the cycle of the cancel, and the others were cleared.

On the RTL with the write lane and the runs with the write-lane cases, ``make probe`` passed
every run again with ``FIGURE cancel_bound_cycles 4``. ``dispatch`` now has 417 victims of 818
requests, 3,222 bits set in the same half, 20 in the other half, 602 in write stages and 38 kills,
from the lane's cancelled broadcasts.

``make probe-seeds`` at commit ``42eb9bc`` also passed on all twenty seeds, with 8,598 victims of
12,814 requests, 3,306 bits set in the same half, 3,490 in the other half, 172 in write stages and
3,350 kills. Its worst figure is 4 as well.

Each failure below is made by ``make probe-fault``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - input
     - fault
     - failure
   * - ``collide`` with ``+bound=3``
     - a bound below the kills at N+3
     - ``FIGURE cancel_bound_cycles 4``, 5 victims over the bound
   * - ``collide`` on a copy of the RTL with ``sched_broadcast`` renamed and wrapped by
       ``tests/probe/late_broadcast.sv``
     - a second register on the far buses, a stage inside the wakeup loop between the halves
     - ``FIGURE cancel_bound_cycles 5``, 5 victims over the bound of 4

Not covered by the probe
~~~~~~~~~~~~~~~~~~~~~~~~

- The probe reads the RTL in the two-state simulator of the testbench. No netlist is probed.
- Only the six runs with collisions are replayed.
- The scoreboard and the confirmations of the dispatch stage are not watched. That a victim never
  sets a scoreboard bit is covered only by the comparison with the model at the ports.
- A victim whose cancel does not reach the other half because a core reset clears the top's far
  copies is dropped, as the reset clears every entry as well.
- The probe names signals inside the tile (``u_wakeup.ready_q`` and others), so a renamed signal
  stops the build rather than passing.

Scan shift
----------

Sign-off does not trace the scan chains, so this simulation flushes every chain of both stitched
levels and checks that each flop sits where the flow's chain list puts it. The targets are in
``tests/scan/scan.mk``, and every run writes to ``build/scan``.

How it runs
~~~~~~~~~~~

For each level the target takes the latest database in ``build/<block>`` that was written after
the level's stitch (the final one, then the routed one and so on back to the stitch itself). It
copies the flow's chain list ``stitch.chains`` and writes a netlist from the database with the
router (``tests/scan/write_netlist.tcl``), leaving out the cells without signal pins.

``tests/scan/chains.py`` checks that every flop of the chain list is a scan flop of the netlist
and is listed once. It writes each chain's length and whether the chain inverts. Every scan flop
drives the next one from its inverted output, so a chain of odd length inverts. For the top,
chain k of tile t is chain 2t+k and takes the length from the tile's list. The script also writes
a module that taps the output of every flop in chain order.

``tests/scan/cells.py`` converts the cells that both netlists use from the kit's Liberty files at
the slow corner, read where they lie, into ``build/scan/cells.v`` with Yosys. Yosys leaves out the
integrated clock gate, whose function is a state table, so the script writes its own latch model
for each clock gate cell in use.

Both testbenches run in the four-state simulator with every flop unknown at the start.
``tests/scan/scan_tile_tb.sv`` clocks the tile with ``scan_en`` at 1 and every functional input
at 0. ``tests/scan/scan_top_tb.sv`` holds ``clk`` at 0, sets ``scan_mode`` and ``scan_en`` to 1,
runs ``scan_clk`` at 10 ns through the clock mux and holds ``rst_n`` at 1. It puts the tile's
netlist in each of the eight tiles, so chains 0 to 15 run through the tiles and, for tiles 4 to 7,
through the clamps.

A chain of L flops receives L bits of ``0011``, then L bits from a shift register seeded with the
chain number, then zeros. From shift L on, ``scan_out`` must return the stream delayed by exactly
L shifts and inverted where the chain inverts, over 2L bits. At shifts L, L+1 and 2L each flop
must hold its own bit of the stream at its place in the list. Two neighbours that changed places
hold the right values whenever their two bits differ, because each flop inverts, so the places are
checked in two neighbouring shifts of the flush. A flop stuck at a value or left unknown, a chain
that is shorter or longer, and a flop out of its listed place all fail the run, as does a chain
list that lacks a chain.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``make scan-shift``
     - writes both netlists, chain lists and cell models, then flushes the tile's 2 chains and the
       top's 20, and fails unless every chain passes
   * - ``make scan-shift-fault``
     - the same on three broken copies, failing unless each run fails on its broken chain alone
   * - ``SCAN_TILE_DB=FILE``, ``SCAN_TOP_DB=FILE``
     - take another database of the tile or the top

``make scan-shift`` takes about a minute, of which the two simulations take 2 and 5 seconds.

Results
~~~~~~~

``make scan-shift`` was run at commit cbde047, on the top of run K of the record "Top closure",
and passed with ``FIGURE scan_chains_flushed 20`` at the top.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - level
     - database
     - kit cells
     - chains
   * - tile
     - ``build/sched_tile/final.odb``, routed and filled
     - 26,417
     - 2 chains of 1,918 flops, both passed, every flop in its place
   * - top
     - ``build/sched_top/final.odb``, routed and filled
     - 45,107 and 8 tiles
     - 16 tile chains of 1,918 flops, chains 16 to 19 of 918, 918, 918 and 917 flops, all passed,
       all 34,359 flops in their place

The broken copies are written by ``tests/scan/break_chain.py`` into ``build/scan/fault``, because
netlists are never kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - input
     - fault
     - failure
   * - tile, chain 1
     - scan input of flop 960 of 1,918 left open
     - ``scan_out`` unknown from shift 1,918, all 3,836 bits wrong
   * - top, chain 17
     - scan inputs of flops 136 and 271 of 406 swapped, which leaves a chain of 271 flops and a
       loop
     - 395 of 812 bits wrong from shift 407
   * - tile, chain 0
     - flops 960 and 961 change places, with the chain's length kept
     - ``scan_out`` right, the two flops out of place at shifts 1,919 and 3,836

Not covered by the simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Only shift is simulated. Capture, test patterns and the scan enable's tree are not, and the
  cells have no delays, so hold on the shift paths is left to the timing sign-off.
- The top was simulated without its clock tree and routing. One tile netlist stands for all
  eight tiles.
- The clock gate is the project's own model of the kit's cell.
- The functional inputs are held at 0 and ``rst_n`` at 1, so the reset synchronizer and the
  clamps are seen only passing shift data.
- The chain list and the database are read one after the other. If the flow rewrites a level in
  between, the name check can pass with the list of another run.

Flat timing and skew
--------------------

Sign-off times the top with the tile's Liberty views, so it leaves out the paths inside the tiles,
and each tile is timed against its port budgets alone. ``make flat-timing`` times the block as one
netlist instead. It reads the tile's netlist once and links it under each of the eight
instances, reads the tile's extracted parasitics once for each instance, reads the top's netlist
and parasitics, and times every mode (``func``, ``func_voff``, ``scan_shift``) with the top's
constraints, at SS and at FF in a session of its own for each corner and mode. The scripts are
``scripts/flat_netlist.tcl`` and ``scripts/flat_timing.tcl``, the make rules are in
``scripts/checks.mk``, and every run writes to ``build/flat``.

Inputs
~~~~~~

Each level is taken from its sign-off output where that holds a netlist and both corners'
parasitics. Otherwise the latest stage of the level's flow from the clock tree on is written as a
netlist, and its wires are extracted if the stage is routed, or estimated from the global routes
or the placement with the flow's own wire values. One set of extraction rules serves both
corners, so a netlist written from the flow has one parasitics file for both. The make rule
prints which files it took, and every session prints them again.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - level
     - netlist
     - parasitics
   * - tile
     - ``build/signoff/sched_tile/layout/final.v``, else the flow's latest database
     - ``build/signoff/sched_tile/parasitics/SS.spef`` and ``FF.spef``, read with ``-path u_tile_N``
   * - top
     - ``build/signoff/sched_top/layout/final.v``, else the flow's latest database
     - the sign-off's ``SS.spef`` and ``FF.spef``, else extracted or estimated by the run

The top's constraints take the port budgets from the register nearest the mean clock arrival.
Flat, that mean would also count the tiles' registers, which need not sit where the top's
registers do. The run therefore takes the reference from the top's own registers, as the top's
sign-off does, and prints the register and the mean that it chose.

Checks
~~~~~~

A session fails when any item below fails, and when it cannot read an input, when a driver other
than a tie cell has no parasitics while its net has a load, or when the functional mode finds no
path for a group. An output on a net without loads, such as the unused sum of a full adder, has no
wire to extract. In the
other modes a group without a path is printed as untimed.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - paths or registers
     - limit
   * - worst setup and hold
     - the whole block
     - 0 ps
   * - inside the tiles
     - from a tile's registers to registers of the same tile without leaving it, worst of the
       eight. This group is timed last, once the paths that leave a tile and come back to it are
       cut
     - 0 ps
   * - wakeup loop of each half
     - from ``u_request.request`` of one tile, through the ``peer_*`` pins of another tile of the
       same half, to its ``u_request.request`` and ``ready_reg`` flops
     - 0 ps
   * - through peer pins
     - any path through the ``peer_*`` pins of a half
     - 0 ps
   * - other-half path, first cycle
     - from ``u_request.request`` through the ``bus_*`` pins to ``u_broadcast.copy_*``
     - 0 ps
   * - other-half path, second cycle
     - through the ``far_*`` pins of the other half to ``u_request.request`` and ``ready_reg``
     - 0 ps
   * - dispatch stage
     - from the top's registers through the ``wr_*`` pins of each tile
     - 0 ps
   * - skew across the block
     - spread of the clock arrival over every register, early and late arrival averaged
     - 100 ps
   * - skew between tiles of one half
     - latest late arrival in one tile less the earliest early arrival in another of the same
       half, less the gap between late and early arrival at their last common clock driver
     - 79 ps
   * - port registers
     - registers fed by ``disp_*`` or ``cpl_*`` or feeding ``crd_return`` or ``iss_*``, each
       against their mean arrival
     - 30 ps

For the wakeup loop and the dispatch stage the run also prints where the worst path crosses a
level, counted from the launching register's clock, so that you can hold each level to its
share of the loop (0.26 T out of the driving tile and 0.44 T into the receiving one, before the
5% derate) and the write ports to their arrival by 0.70 T. The skew between tiles takes the clock
derates, so it is the skew that a setup check between two tiles of one half can see. The clock
arrival at every register is written to ``build/flat/arrivals_MODE_CORNER.txt``. Skew is held to
its limits in the modes on ``clk``, not in ``scan_shift``.

``make flat-timing-bad`` runs the functional mode at SS with a copy of the tile's SS parasitics
from which ``tests/cases/flat_spef_bad.awk`` has dropped the net of ``bus_valid``. It passes only
if that run fails on the eight drivers left without parasitics.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``make flat-inputs``
     - chooses both levels' netlists and parasitics, and writes a level's netlist from its database
       where it has no sign-off output
   * - ``make flat-timing``
     - every mode at SS and FF, with the summary of each session in ``build/flat/MODE_CORNER.txt``
       and its log in ``build/flat/logs``
   * - ``make flat-timing-bad``
     - the functional mode at SS on the tile's parasitics without one net, failing unless that
       run fails on it

A session takes under a minute on four threads for the 241,195 cells of the block.

Results
~~~~~~~

The last run, D, was made at commit cbde047 on the sign-off outputs of the tile's whole run 5
and the top's whole run 3, the top routed as run K of the record "Top closure". Every group of
paths passed in all three modes at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 10 10

   * - figure
     - SS
     - FF
     - limit
     - result
   * - worst setup / hold, all modes
     - +12.6 / +11.6 ps
     - +262.4 / +6.4 ps
     - 0
     - pass
   * - wakeup loop, east / west half
     - +219.0 / +187.0 ps
     - +621.4 / +598.4 ps
     - 0
     - pass
   * - other half's copies into the west / east half
     - +160.2 / +161.2 ps
     - +617.5 / +599.3 ps
     - 0
     - pass
   * - skew across the block
     - 50.4 ps
     - 43.7 ps
     - 100 ps
     - pass
   * - skew between tiles of the east / west half, with derates
     - 70.2 / 71.6 ps
     - 42.1 / 43.3 ps
     - 79 ps
     - pass
   * - port registers from their mean
     - 27.2 ps
     - 22.4 ps
     - 30 ps
     - pass

The worst hold, 6.4 ps at FF, lies inside the tiles (``u_tile_7``, an age-matrix scan input), as
in the tile's own sign-off.

The release run of release 1.1 (commit 04713a4) ran ``make flat-timing`` on the sign-off outputs
of the same tile and of the top routed as run O8 of the record "Top strip grid". Every group of
paths passed in all three modes at SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 10 10

   * - figure
     - SS
     - FF
     - limit
     - result
   * - worst setup / hold, all modes
     - +16.2 / +11.6 ps
     - +287.4 / +6.4 ps
     - 0
     - pass
   * - wakeup loop, east / west half
     - +232.7 / +209.2 ps
     - +628.9 / +600.4 ps
     - 0
     - pass
   * - other half's copies into the west / east half
     - +141.6 / +166.4 ps
     - +554.6 / +608.8 ps
     - 0
     - pass
   * - skew across the block
     - 56.2 ps
     - 40.9 ps
     - 100 ps
     - pass
   * - skew between tiles of the east / west half, with derates
     - 69.6 / 68.7 ps
     - 41.6 / 41.0 ps
     - 79 ps
     - pass
   * - port registers from their mean
     - 11.5 ps
     - 10.2 ps
     - 30 ps
     - pass

The runs below are kept for their diagnosis.

Run C took both levels from their sign-off outputs (``build/signoff/sched_tile`` of the
tile's whole run 3 and ``build/signoff/sched_top`` of the top's whole run 1), so both levels' wires
are extracted. It was run at commit 042dca5 on the top routed at commit e072cc0.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 10 10

   * - figure
     - SS
     - FF
     - limit
     - result
   * - worst setup, functional modes
     - -252.5 ps
     - met
     - 0
     - fail
   * - worst hold, shift mode
     - met
     - -0.9 ps
     - 0
     - fail
   * - wakeup loop, west / east half
     - +160.3 / +254.9 ps
     - met
     - 0
     - pass
   * - other half's copies into tiles 4 / 0
     - -55.4 / -83.2 ps
     - met
     - 0
     - fail
   * - skew across the block
     - 60.7 ps
     - 69.1 ps
     - 100 ps
     - pass
   * - skew between tiles of the east / west half, with derates
     - 73.9 / 70.3 ps
     - 45.2 / 42.2 ps
     - 50 ps
     - fail at SS
   * - port registers from their mean
     - 21.9 ps
     - 24.6 ps
     - 30 ps
     - pass

Every setup miss of run C is in the dispatch stage or the other half's copies, paths of the top
that end in a tile. The worst pair of one half is ``u_tile_3`` to ``u_tile_0`` in the east and
``u_tile_5`` to ``u_tile_4`` in the west, whose clocks part at the half's buffer.

The runs A and B below came before the top was routed. The tile came from its sign-off output in
both, but the top's netlist was written from its flow and its wires were estimated, so every
figure that involves the top's wires is an estimate, and their skew came from the top's first
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - run
     - commit
     - top
   * - A
     - ``f1c166f``
     - clock tree stage (``clock.odb``), wires estimated from the placement
   * - B
     - ``44af885``
     - global route kept with its overflow (``global_route.odb``), wires estimated from the global
       routes

Run A counted, as inside a tile, paths that leave the tile and come back to it through the top.
Run B cuts those, so the figures inside the tiles below are run B's alone.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 13 13

   * - mode
     - corner
     - setup A (ps)
     - hold A (ps)
     - setup B (ps)
     - hold B (ps)
     - setup inside tiles B (ps)
     - hold inside tiles B (ps)
   * - ``func``
     - SS
     - 0.1
     - 11.7
     - -476.2
     - 11.7
     - 146.7
     - 11.7
   * - ``func``
     - FF
     - 320.4
     - 5.0
     - 162.3
     - 0.4
     - 570.9
     - 6.4
   * - ``func_voff``
     - SS
     - 0.1
     - 11.7
     - -437.0
     - 11.7
     - 146.7
     - 11.7
   * - ``func_voff``
     - FF
     - 320.4
     - 5.0
     - 210.6
     - 0.4
     - 570.9
     - 6.4
   * - ``scan_shift``
     - SS
     - 428.1
     - 11.7
     - 428.0
     - 11.7
     - 8,970.7
     - 11.7
   * - ``scan_shift``
     - FF
     - 464.4
     - 5.0
     - 464.3
     - -0.9
     - 9,394.9
     - 6.4

Every session on ``clk`` failed on skew in both runs. The ``scan_shift`` sessions passed in run A,
and in run B the one at FF failed on 0.9 ps of hold. The top's own flow, which times the same databases
with the tile's views and both corners in one session, reported -0.7 ps of setup at the slow
corner and 5.0 ps of hold at the fast one after its clock tree, and -405.3 ps and 5.2 ps after
its global route, so the flat runs follow it within 71 ps at SS and 5 ps at FF. The tile's own
sign-off reported 11.7 ps of hold at SS and 6.4 ps at FF in ``func``, both to a scan input inside
the tile, and the flat runs find the same. Its setup figures are of port paths, so the 146.7 ps
inside the tiles has no figure of the tile's own to compare with.

The paths between tiles of run B in ``func`` are below, as slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - east wakeup loop
     - 223.1
     - 246.9
     - 596.7
     - 128.6
   * - west wakeup loop
     - -1.2
     - 253.1
     - 413.4
     - 125.3
   * - east, through peer pins
     - 160.3
     - 168.1
     - 562.0
     - 83.5
   * - west, through peer pins
     - -85.4
     - 193.6
     - 371.0
     - 86.3
   * - east to west, bus to copy
     - 535.5
     - 254.8
     - 725.8
     - 159.2
   * - east to west, copy to tile
     - -96.3
     - 394.2
     - 444.6
     - 186.6
   * - west to east, bus to copy
     - 358.4
     - 221.2
     - 618.5
     - 121.6
   * - west to east, copy to tile
     - -108.3
     - 401.3
     - 430.5
     - 182.2
   * - dispatch stage, worst tile (``u_tile_6``)
     - -394.2
     - 411.2
     - 194.3
     - 191.1

On the worst wakeup loop at SS, the bus leaves the driving tile 221.5 ps (east) and 212.8 ps
(west) after the launching clock, within 0.26 T with its derate (321 ps). It enters the
receiving tile at 394.8 ps and 496.2 ps, within 0.44 T with its derate (543 ps). The west loop
thus spends 283.4 ps in the top, over the top's 0.18 T with its derate (223 ps), which together
with the skew between the west tiles makes its miss of 1.2 ps. The dispatch stage
reaches the tiles' write ports 1,038.9 ps (``u_tile_7``) to 1,259.7 ps (``u_tile_4``) after its
launching clock at SS, far later than 0.70 T with its derate (864 ps). In run A it reached them
at 829.5 ps to 954.6 ps and every tile still captured with positive slack, so most of run B's
misses come from the global route's detours.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 12 10 10

   * - skew
     - SS A (ps)
     - FF A (ps)
     - SS B (ps)
     - FF B (ps)
     - limit (ps)
     - verdict
   * - across the block
     - 180.6
     - 124.8
     - 187.0
     - 125.0
     - 100
     - fail
   * - between tiles of the east half
     - 90.4
     - 74.5
     - 116.2
     - 94.6
     - 50
     - fail
   * - between tiles of the west half
     - 221.7
     - 144.7
     - 200.1
     - 128.4
     - 50
     - fail
   * - port registers from their mean
     - 53.6
     - 46.8
     - 65.3
     - 57.7
     - 30
     - fail

In run A the clock reached ``u_tile_5`` and ``u_tile_7`` about 135 ps before ``u_tile_4`` and
``u_tile_6`` at SS (mean register arrival 542 and 537 ps against 680 and 673 ps), which makes most
of the block's spread and of the west half's skew, and the top's own registers spread from 627
to 707 ps. These are figures of an unrouted top with estimated clock wires, so the check must be
run again on the routed top before its skew is judged.

``make flat-timing-bad`` failed as it must, on the drivers of ``bus_valid`` in all eight tiles
(``u_tile_N/output3762/Y``).

Not covered by the flat run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In runs A and B the top's wires were estimated. Coupling capacitance counts as capacitance to
  ground at both levels, so crosstalk is not analysed.
- The tile's parasitics were extracted with the tile alone, so the top's wires over the tiles on
  M7 do not load them.
- Skew is judged in the modes on ``clk`` only, and the bound between tiles takes one common
  driver for a pair, so it is pessimistic for pairs whose clocks part deeper in the tile.
- The crossing times are printed for the worst path of each group and are not held to a limit.

IR drop at 1.25 times the peak power
------------------------------------

The supplies must drop at most 3% at 1.25 times the power of the peak workload, on ``VDD`` and
on ``VDD_V``, with the tile's drop and the top's drop added. Sign-off's ir check gives the static
drop of each level at the workload's power alone, with the level's own supply pins or bumps
held ideal. ``scripts/ir_report.py`` reads both levels' sign-off reports
(``build/signoff/sched_tile/report.json`` and ``build/signoff/sched_top/report.json``) and takes
the drop of each supply net from the items ``drop/NET`` of their ir sections. A static drop is
the grid's resistance times its current, and at a fixed supply the current grows with the
power, so every drop is scaled by 1.25. The tile's worst drop on its ``VDD`` is added to the top's
drop on the net that feeds the tile.

.. list-table::
   :header-rows: 1

   * - net
     - tiles fed
     - sum held to 3% at 1.25 times the power
     - shares at the workload's power
   * - ``VDD``
     - 0-3
     - top ``VDD`` plus tile ``VDD``
     - tile 0.4%, top 2.0%
   * - ``VDD_V``
     - 4-7
     - top ``VDD_V`` plus tile ``VDD``
     - tile 0.4%, top 2.0%

The shares are printed with the table and marked when exceeded. Sign-off holds each level to
its share already, so the report's verdict rests on the 3% alone. The sum of the ground rises on
``VSS`` is printed as well, with no limit. A missing report, ir section or net, or an item
without a drop stops the report with exit 2, and a sum over 3% fails it with exit 1.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``make ir-report``
     - the table from both levels' sign-off reports
   * - ``make ir-report-bad``
     - the report on the cases in ``tests/cases``, failing unless the good case passes and the
       raised one fails

``tests/cases/make_ir_cases.py`` writes ``ir_tile_good.json`` from the tile's sign-off report,
keeping its figures and its ir section, and ``ir_tile_bad.json`` as the same copy with the drop
on ``VDD`` raised to 1.5%. No sign-off report of the top had an ir section yet, so the top's case
``ir_top_case.json`` is written by hand in the same form, with drops of 1.2% on ``VDD``, 1.0% on
``VDD_V`` and 1.1% on ``VSS``. Its figures are a test input and no result.

Results
~~~~~~~

On the tile's whole sign-off run 5 and the top's whole run 3 (run K of the record "Top closure",
bump phase 14.0 and 10.0 um), ``make ir-report`` passes:

.. list-table::
   :header-rows: 1

   * - net
     - top
     - tile
     - sum
     - at 1.25 times
     - limit
   * - ``VDD``
     - 0.951%
     - 0.300%
     - 1.250%
     - 1.563%
     - 3%
   * - ``VDD_V``
     - 0.994%
     - 0.300%
     - 1.294%
     - 1.618%
     - 3%
   * - ``VSS``
     - 0.881%
     - 0.295%
     - 1.176%
     - 1.471%
     - none

The top's run 2, with the former bump phase, had 3.75% on ``VDD`` at the north edge over the
west half and gave 5.06% at 1.25 times. The figures below are those of the first run.

The tile's sign-off report, from the same run whose netlist and parasitics the flat run read,
gave a workload power of 7.85 mW and drops of 0.295%
on ``VDD`` and 0.292% on ``VSS``, within its 0.4% share. At 1.25 times the power, the tile's
``VDD`` alone takes 0.369% of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``make ir-report``
     - cannot run (exit 2), because the top's sign-off report holds no ir section yet
   * - ``make ir-report-bad``, ``ir_tile_good.json``
     - pass, 1.869% on ``VDD`` and 1.619% on ``VDD_V`` at 1.25 times the power
   * - ``make ir-report-bad``, ``ir_tile_bad.json``
     - fail, 3.375% on ``VDD`` and 3.125% on ``VDD_V``

The release run of release 1.1 (commit 04713a4), with the top routed as run O8 of the record "Top
strip grid" and its bump array of four rows, gave 1.424% on ``VDD``, 0.583% on ``VDD_V`` and
1.081% on ``VSS`` in the top, with the tile's 0.300% and 0.295%, so ``make ir-report`` passes at
2.155% on ``VDD`` and 1.103% on ``VDD_V`` at 1.25 times the power (1.720% on ``VSS``, no limit).
The top's worst ``VDD`` point lies in the north strip over the west half, which no ``VDD`` bump
covers on the lower die.

Not covered by the IR report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The drop is static. Dynamic drop, the package and the bumps' own resistance are not counted.
- Scaling by 1.25 assumes that the extra power spreads over the grid as the workload's does.
- The tile's drop comes from its own sign-off, whose power is that of ``u_tile_0`` on the
  workload. The tiles of the other half, or a tile with more activity, can draw more.
- Adding the worst drop of each level assumes that the tile's worst point lies where the top's
  grid drops most, which overstates the sum.
