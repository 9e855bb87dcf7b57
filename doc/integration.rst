Scheduler integration
=====================

``sched_top`` is the issue scheduler of one core, hardened in ASAP7 for 850 MHz. It holds eight
hardened tiles of 32 entries (``u_tile_0`` to ``u_tile_7``) under an always-on top. Tiles 0-3 and
the top run on ``VDD``. Tiles 4-7, which serve the vector and FP ports, run on the switched rail
``VDD_V``, and the top clamps their outputs while that rail is off. You place the block as one
hard macro over its own bumps and drive it through the ports below. Their cycle behaviour is given
in the interface specification, and the design in the specification.

Both levels are signed off: sign-off gives SIGNOFF PASS for the tile and for the top. What is
still open or estimated is listed in section Open items and estimates. Every figure here comes
from the release run of release 1.2 (commit 4ac15fe), one ``make signoff`` from a fresh clone,
unless another run is named.

Outline and floorplan
---------------------

The die is 373.9 um wide and 213.6 um tall (79,853 um2, 1.75:1), and the core lies 1.08 um inside
each edge. The tiles sit in two rows of four, with 12 um channels between the columns and a 9.2 um
channel between the rows. A north strip of 29.7 um holds most of the top's own logic and a south
strip of 5.7 um holds the issue output registers. Tiles 4-7 form the west half and tiles 0-3 the
east half. Columns 1 and 3 are mirrored about the vertical axis, so that the bus pins of every
tile face its half's inner channel.

.. list-table::
   :header-rows: 1

   * - column
     - x from the west edge
     - north row (y 99.4 to 182.8 um)
     - south row (y 6.8 to 90.2 um)
     - orientation
   * - 0
     - 2.1 to 85.5 um
     - ``u_tile_7``
     - ``u_tile_6``
     - R0
   * - 1
     - 97.6 to 181.0 um
     - ``u_tile_5``
     - ``u_tile_4``
     - MY
   * - 2
     - 193.0 to 276.4 um
     - ``u_tile_3``
     - ``u_tile_2``
     - R0
   * - 3
     - 288.5 to 371.9 um
     - ``u_tile_1``
     - ``u_tile_0``
     - MY

The top routes signals on M2 to M7, with M7 running north-south over the tiles, and uses M8 and
M9 for power alone. The tiles route on M2 to M6. The top's abstract obstructs every layer from M1
to M9 over the whole outline, so you route no chip wire across the block.

Pins
----

The signal pins lie on M5 on the north and south edges and on M4 on the east edge. The west edge
has no pin. The supply pins are the top's M9 straps (section Power).

.. list-table::
   :header-rows: 1

   * - ports
     - width
     - dir
     - edge, layer
     - place along the edge
   * - ``disp_valid``, ``disp_op``
     - 6, 6 x 80
     - in
     - north, M5
     - over the cells that they feed, at least eight tracks apart
   * - ``crd_return``
     - 8
     - out
     - north, M5
     - bit p over the column of tile p
   * - ``iss_valid``, ``iss_op``
     - 8, 8 x 72
     - out
     - south, M5
     - ``iss_valid[p]`` and ``iss_op[72p+71:72p]`` under the column of tile p
   * - ``cpl_valid``, ``cpl_tag``
     - 4, 4 x 8
     - in
     - south, M5
     - within 20 um of the middle of the channel between the halves (x about 167 to 207 um)
   * - ``clk``, ``scan_clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - east, M4
     - level with the channel between the rows (y about 91.2 to 98.3 um)
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - in, out
     - east, M4
     - as above

The dispatch pins are placed twice. The floorplan places them with the other pins, and after the
first global placement the flow places them again over the cells that they feed, at least eight
tracks apart, with every other pin fixed. Their spread along the north edge therefore follows the
placement of each build, so take their positions from the hand-off abstract.

Tile abstract
~~~~~~~~~~~~~

The tile is a square of 83.43 um. Its abstract is drawn as the tile stands in columns 0 and 2,
and in columns 1 and 3 the top mirrors it, which moves its east pins to the west edge. Every
signal pin of a tile is driven or loaded inside the top, so you connect none of them. The tile's
abstract obstructs M1 to M6 over its outline.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
   * - write ports
     - ``wr_valid``, ``wr_payload``, ``wr_dst``, ``wr_src0``, ``wr_src1``, ``wr_bcast``,
       ``wr_ready``, ``wr_mask``
     - north
     - M5
   * - clock, reset, policy, scan
     - ``clk``, ``rst``, ``policy``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - north, middle third
     - M5
   * - issue
     - ``issue_valid``, ``issue_word[71:0]``
     - south
     - M5
   * - buses and completions
     - ``bus_*``, ``peer_*``, ``far_*``, ``cpl_*``
     - east
     - M4
   * - supplies
     - ``VDD``, ``VSS``
     - straps across the tile
     - M6

Power
-----

.. list-table::
   :header-rows: 1

   * - supply
     - domain
     - contents
     - states in the power intent
   * - ``VDD``
     - ``PD_AON``
     - the top with its clamps, and tiles 0-3
     - on at 0.70 V
   * - ``VDD_V``
     - ``PD_VEC``
     - tiles 4-7
     - on at 0.70 V, or off
   * - ``VSS``
     - both
     - shared ground
     - 0 V

The power intent has two power states, ``vector_on`` and ``vector_off``. It asks for no isolation
cells, because the top's own AND gates clamp every output of ``PD_VEC`` from an always-on
register, and for no level shifters, because both rails run at the same voltage. The block holds
no power switch, since the package regulator switches ``VDD_V`` off when firmware parks the
vector cluster (section Vector cluster power-down and power-up). The tile's ``VDD`` pin is joined
to ``VDD`` in tiles 0-3 and to ``VDD_V`` in tiles 4-7.

The block draws 86.1 mW on the peak workload (top sign-off of the release 1.2 run). A tile alone
draws 7.86 mW on the same workload (tile sign-off of the same run, measured on ``u_tile_0``), and
the top's own cells the remaining 23.2 mW. By rail:

.. list-table::
   :header-rows: 1

   * - rail
     - feeds
     - power on the workload
   * - ``VDD``
     - the top's own cells and tiles 0-3
     - 54.6 mW
   * - ``VDD_V``
     - tiles 4-7
     - 31.4 mW

The tiles' share is taken from the one tile's run at the workload's activity, so the split by rail
is an estimate that assumes the eight tiles switch alike. Sign-off's power is at TT from a run
without cell delays, so glitch power is left out.

Straps
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - nets
     - width
     - pitch
   * - top
     - M1, M2
     - rails under every row
     - 0.018 um
     - row
   * - top
     - M7
     - ``VDD``, ``VSS``, ``VDD_V`` in turn, 2.5 um apart
     - 0.288 um
     - 7.5 um
   * - top
     - M8, M9
     - ``VDD``, ``VSS``, ``VDD_V`` in turn, 2.8 um apart
     - 1.6 um
     - 8.4 um
   * - tile
     - M1, M2
     - rails under every row
     - 0.018 um
     - row
   * - tile
     - M5
     - ``VDD`` and ``VSS`` pair
     - 0.12 um
     - 5.4 um
   * - tile
     - M6
     - ``VDD`` and ``VSS`` pair, the tile's supply pins
     - 0.288 um
     - 5.4 um

The top's M7 straps cross the tiles' M6 supply pins and join them, and meet the top's own M2 rails
through stacks of one cut a layer. Two M9
straps of its net lie under every bump pad of 16 um, but one under each ``VDD`` pad at x = 78 um.

Bumps
~~~~~

The bumps stand in an array of 50 um pitch. The power sites lie on a 50 um grid, and the ``VSS``
sites on the same grid shifted by 25 um in both directions. A power site whose whole pad lies over
a west tile takes ``VDD_V``, and every other power site takes ``VDD``, so ``VDD_V`` bumps stand
over the west tiles only. Among the phases of the array that give each west tile at least two
``VDD_V`` bumps, the flow takes the one whose farthest point of any rail lies nearest to a bump of
its own net. That phase puts the first power site 28 um from the west edge and 24 um from the
south edge, which gives the array below: four rows of pads fit on the die's height. Sign-off feeds each bump into its net's M9 straps under
the pad, at three points 6 um apart.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - x of the centres
     - y of the centres
   * - ``VDD``
     - 8
     - 78, 178 um
     - 24, 74, 124, 174 um
   * - ``VDD``
     - 12
     - 228, 278, 328 um
     - 24, 74, 124, 174 um
   * - ``VDD_V``
     - 8
     - 28, 128 um
     - 24, 74, 124, 174 um
   * - ``VSS``
     - 28
     - 53, 103, 153, 203, 253, 303, 353 um
     - 49, 99, 149, 199 um

Each west tile has two ``VDD_V`` bumps, and the west half's ``VDD`` bumps stand over the east
edges of its tiles and the channels beside them. Every point of a rail lies within 79.3 um of a
bump of its net. The block's IR figures hold for bumps at these places.

IR drop
~~~~~~~

The block's static drop must stay within 3% of the supply at 1.25 times the power of the peak
workload, on ``VDD`` and on ``VDD_V``, with the tile's drop and the top's drop added. At the
workload's own power this is 2.4%, shared as 0.4% in a tile and 2.0% in the top. The two shares
take the whole 3% (2.4% times 1.25), so none of it is left to the chip. The analysis holds the
bumps ideal, so the drop in the bumps, the package and any chip supply network above the block
comes on top of the block's 3%, and you must budget it at chip level. The drop is static, and
dynamic drop is not analysed.

.. list-table::
   :header-rows: 1

   * - net
     - tile, at the workload's power
     - top, at the workload's power
     - both, at 1.25 times that power
     - limit of the sum
   * - ``VDD``
     - 0.30%
     - 1.28%
     - 1.97%
     - 3%
   * - ``VDD_V``
     - 0.30%
     - 0.58%
     - 1.10%
     - 3%

The tile's figures come from the release 1.2 run's tile sign-off, the top's from its top sign-off
with the bump array above, and the sums from ``make ir-report`` on both. ``VSS`` drops 1.07% in the
top and its sum has no limit. The top's worst ``VDD`` point lies in the north strip over the west
half (x = 97 um, y = 209 um), which no ``VDD`` bump covers, since four rows of pads fit on the
die's height (release 1.0's taller die had a fifth row and a drop of 0.95%).

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - used in
     - while it runs
   * - ``clk``
     - 1.176 ns (850 MHz)
     - ``func``, ``func_voff``
     - ``scan_clk`` is held low
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - ``scan_shift``
     - ``clk`` is held low

The two clocks are never active together. A clock mux at the east edge passes ``scan_clk`` while
``scan_mode`` is 1, and the tiles receive the muxed clock on their one ``clk`` pin. The top's tree
reaches the four tiles of each half through one buffer at the middle of their clock pins and
balances its own registers against the tiles' insertion delay. Flat timing of both levels found
62.3 ps of skew across the block against a limit of 100 ps (``make flat-timing``, release run). The timing takes a setup uncertainty of 35 ps, a hold uncertainty of 10 ps and a 5%
derate on every cell and net, and it is met at SS (0.63 V, 100 C), TT and FF.

``rst_n`` is asynchronous and active low. It enters a two-flop synchronizer beside its pin, and
every flop has a synchronous reset or none, so ``clk`` must run while ``rst_n`` is low. ``rst_n``
may be low for a single cycle, from power-up too, while ``clk`` runs. The wire from the pin to the
synchronizer is held to 500 ps. A core reset resets the top and all eight tiles, loses every
operation in flight and makes every tag ready. Your sender must then clear its own credit counts,
because the block's counts start at 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - L
     - ``rst_n`` is first sampled low
   * - L+2
     - the block enters reset
   * - L+3 on
     - ``iss_valid``, ``iss_op`` and ``crd_return`` are 0
   * - X
     - ``rst_n`` is first sampled high
   * - X+2
     - the block leaves reset, and an operation presented in this cycle is discarded (one presented
       earlier is lost with the reset)
   * - X+4
     - the first credits of ports 0-3 appear on ``crd_return``, one a cycle, 32 for each port
   * - X+5
     - an operation sent with such a credit is accepted

After a core reset the configuration holds its reset values (port enables 0x0F, policy 0,
isolation and vector-domain reset set), so ports 4-7 stay disabled, isolated and in reset until
you wake the vector cluster.

In the verified order both rails are on at the core reset, and the vector cluster is woken after
it (the verification plan, section Power-down simulation). A core reset or ``scan_mode`` while
``VDD_V`` is off was not simulated.

Vector cluster power-down and power-up
--------------------------------------

Firmware sends every configuration change as a packet in dispatch slot 5, the configuration slot.
A packet is a beat with ``disp_valid[5]`` at 1 and bit 79 of slot 5 (``disp_op[479]``) at 1. It
carries no operation and needs no credit. Bits [10:0] of its payload (``disp_op[410:400]``) write
the whole configuration register, so every packet repeats the port enables and the policy in use.
The packet takes effect from the next beat. Operations in slots 0-4 of its own beat are accepted
or discarded by the old setting, and a new picker policy orders the issues of colliding operations
from the cycle that the interface specification gives (section Configuration).

.. list-table::
   :header-rows: 1

   * - payload bits
     - ``disp_op`` bits
     - field
     - after ``rst_n``
   * - [7:0]
     - [407:400]
     - port enables
     - 0x0F
   * - [8]
     - [408]
     - picker policy, 0 oldest first, 1 lowest entry first
     - 0
   * - [9]
     - [409]
     - isolation of tiles 4-7, which clamps their outputs
     - 1
   * - [10]
     - [410]
     - vector-domain reset of tiles 4-7
     - 1

Isolation and the vector-domain reset take effect only once ports 4-7 are disabled and tiles 4-7
hold none of their operations. With every credit of ports 4-7 back with you, a packet presented in
cycle T that disables those ports and sets both takes effect in cycle T+3. While they are in effect,
344 AND gates in the top's always-on rows hold every output of tiles 4-7 at 0: the wakeup buses
(valid, tag, final and cancel), the issue valid and word, and the scan outputs. The steps below
give the payload for ports 0-3 enabled and policy 0, with the packet presented in cycle T.

.. list-table::
   :header-rows: 1
   :widths: 8 36 18 12 26

   * - step
     - you do
     - clamps
     - ports 0-3
     - ports 4-7
   * - park 1
     - Stop sending to ports 4-7, and wait until you hold all 32 credits of each.
     - open
     - accept and issue
     - issue what they hold and return its credits
   * - park 2
     - Send the packet with enables [7:4] at 0 and isolation and reset at 1 (payload 0x60F), and
       set your counts of ports 4-7 to 0.
     - open until T+3
     - accept and issue
     - disabled from the next beat, and an operation sent to them is discarded
   * - park 3
     - Switch ``VDD_V`` off, no earlier than cycle T+3.
     - hold every output at 0
     - accept and issue
     - ``iss_valid``, ``iss_op``, ``crd_return`` and ``scan_out[15:8]`` at 0
   * - wake 1
     - Switch ``VDD_V`` on with isolation and reset still set, and keep them for at least four
       more cycles with ``clk`` running, so that every flop of tiles 4-7 is reset.
     - hold every output at 0
     - accept and issue
     - as in park 3
   * - wake 2
     - Send the packet with enables [7:4] at 1 and isolation and reset at 0 (payload 0x0FF).
     - released together with the reset
     - accept and issue
     - first credits on ``crd_return`` in T+5, one a cycle, 32 for each port
   * - wake 3
     - Send to ports 4-7 with those credits.
     - open
     - accept and issue
     - accept from T+6

Never send an operation to a parked port. It is discarded, but its destination still clears the
tag's ready bit, and later readers of that tag wait until another operation writes it. An enable of
ports 4-7 sent while isolation holds has no effect, because the top forces those enables off
while isolated. In the power-down simulation the rail went off three cycles after the parking
packet, and a run with the rail off after two cycles showed unknowns on ``scan_out`` in that cycle
(the verification plan, section Power-down simulation).

The vector-domain reset can also be set alone (bit 10 at 1, bit 9 at 0), with both rails on. It
then resets tiles 4-7 once they are empty, without clamping them, while ports 0-3 keep working.

Scan and test modes
-------------------

The block has 20 scan chains. ``scan_mode`` at 1 selects ``scan_clk``, forces the clamps open and
forces the vector-domain reset off, so shifting through the configuration register is harmless.
``scan_en`` selects shift and enables every clock gate. Scan test runs with both rails on. Each
tile has two chains of its own that stay inside it, so no chain leaves its power domain. The scan
flops have an inverted output alone, so a chain of odd length inverts the shifted data. The flow
lists each chain in shift order in ``build/sched_tile/stitch.chains`` and
``build/sched_top/stitch.chains``.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - domain
     - flops
   * - [0] to [7]
     - chain k of tile t on bit 2t+k, tiles 0-3
     - ``PD_AON``
     - 1,918 each
   * - [8] to [15]
     - chain k of tile t on bit 2t+k, tiles 4-7, out through the clamps
     - ``PD_VEC``
     - 1,918 each
   * - [16] to [19]
     - the top's own four chains
     - ``PD_AON``
     - 918, 918, 918 and 917

The flop counts come from ``make scan-shift`` on the release run's top, which
flushed all 20 chains through the routed netlists.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``scan_mode``, ``scan_en``
     - other inputs
     - rails
   * - ``func``
     - ``clk``
     - 0, 0
     - ``scan_clk`` low
     - both on
   * - ``func_voff``
     - ``clk``
     - 0, 0
     - ``scan_clk`` low, tiles 4-7 isolated, and no path out of them timed
     - ``VDD_V`` off
   * - ``scan_shift``
     - ``scan_clk``
     - 1, 1
     - ``clk`` low, ``rst_n`` high
     - both on

No mode times scan capture (``scan_mode`` at 1 with ``scan_en`` at 0), and the scan simulation
covers shift alone.

Timing
------

Every port budget counts from the mean clock arrival at the block's port registers, which stay
within 30 ps of that mean (17.9 ps at SS in ``make flat-timing``, release run). An
input's figure is the time after that clock edge that your logic may take to reach the pin, and
an output's figure is the time that your logic needs after the pin. The minimum is 0 ps on every
port.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget
     - modes
   * - ``disp_valid``, ``disp_op``
     - in
     - 530 ps
     - ``func``, ``func_voff``
   * - ``cpl_valid``, ``cpl_tag``
     - in
     - 590 ps
     - ``func``, ``func_voff``
   * - ``crd_return``
     - out
     - 530 ps
     - ``func``, ``func_voff``
   * - ``iss_valid``, ``iss_op``
     - out
     - 470 ps
     - ``func``, ``func_voff``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 118 ps
     - ``func``, ``func_voff``
   * - every port but ``rst_n``
     - in, out
     - 2,000 ps of ``scan_clk``
     - ``scan_shift``
   * - ``rst_n``
     - in
     - 500 ps of wire, no hold check
     - all

The constraints drive every input from a ``BUFx4_ASAP7_75t_R``, load every output with 4 fF and
hold the outputs to a slew of 320 ps.

The timing views of each level are Liberty models at the slow, typical and fast corner. The flow
writes them from the final layout with its wires extracted, one corner in a session of its own,
and reads the level's functional constraints without their ``set_driving_cell`` lines, because
the model would otherwise count the clock port's driver into every arc. Your timing therefore
applies its own drivers at the block's inputs. The views hold the functional mode alone, with
``scan_clk``, ``scan_mode`` and ``scan_en`` at 0, so you time scan shift against the budgets of
``scan_shift`` above. The views carry the block's clock insertion delay as clock tree paths of
``clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - setup at SS and hold at FF, every mode, the top with the tiles' views
     - 0 ps
     - +58.9 ps, +4.7 ps
     - top sign-off, release run
   * - setup at SS and hold at FF, every mode, both levels flat
     - 0 ps
     - +51.7 ps, +4.8 ps
     - ``make flat-timing``, release run
   * - skew between tiles of one half, with clock derates
     - 79 ps
     - 70.2 ps east, 70.4 ps west
     - ``make flat-timing``, release run
   * - port registers from their mean arrival
     - 30 ps
     - 17.9 ps
     - ``make flat-timing``, release run
   * - clock skew across the block
     - 100 ps
     - 62.3 ps
     - ``make flat-timing``, release run

Hand-off views
--------------

``make handoff`` copies these files from a clean build, after ``make signoff``, to ``build/handoff/<level>/``, for both levels (``sched_tile``
and ``sched_top``), and then times the handed-off top at SS with ``make handoff-check``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - source
   * - layout
     - ``<level>.gds``
     - all
     - ``build/<level>/final.gds``, streamed from the final DEF (the top's holds the tile's layout)
   * - abstract
     - ``<level>.lef``
     - all
     - ``build/<level>/abstract/<level>.lef`` from ``make <level>-abstract``
   * - timing model
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - SS, TT, FF
     - ``build/<level>/abstract/<level>_slow.lib``, ``_typical.lib`` and ``_fast.lib``, each written
       in a session with its corner alone
   * - netlist
     - ``<level>.v``
     - all
     - ``build/signoff/<level>/layout/final.v``, exported by the level's sign-off run
   * - parasitics
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - SS, TT, FF
     - ``build/signoff/<level>/parasitics/<corner>.spef`` from the same run
   * - constraints
     - ``<level>_func.sdc``, ``<level>_func_voff.sdc``, ``<level>_scan_shift.sdc``
     - SS
     - ``constraints/<level>_<mode>.sdc``, with the reference register of the port budgets resolved
       at SS on the sign-off netlist and parasitics by ``scripts/handoff_sdc.tcl``
   * - power intent
     - ``sched_top.upf`` (top only)
     - all
     - ``constraints/sched_top.upf``

The three SPEF files of a level are the same, because ASAP7 has one set of extraction rules. Each
constraints file reads without the sign-off installation and names in its header the netlist,
parasitics and Liberty that resolved its reference.

``make handoff-check`` timed the top from the handed-off files alone (its netlist, SS parasitics
and standalone ``func`` constraints, with the tile's SS Liberty) and found setup +58.9 ps and
hold +20.4 ps at SS, with no unlinked cell, no driver without parasitics and no unconstrained
endpoint, on the outputs of tile sign-off, release run and top sign-off, release run. The setup figure equals
that of the top's sign-off. The check times the ``func`` mode at SS only.

The 950 MHz grade
-----------------

The 950 MHz grade (specification, section Speed grade of 950 MHz) has the same outline, pins,
bumps, power intent and tile abstract geometry as the 850 MHz grade, so everything above holds for
it but the timing and power figures. ``make GRADE=950 signoff`` builds it in ``build/grade_950/``
and writes its hand-off views, as listed in section Hand-off views, to ``build/grade_950/handoff/``.
Its release run did not reach that step cleanly (README, section What is closed and what is open),
so no hand-off view of the grade has been checked yet.
Its constraints, the standalone ones among them, take the period of 1,052 ps only when
``CLOCK_GRADE`` is 950 in the environment of the tool that reads them, and 1,176 ps otherwise, so
you must set it for this grade. Use the grade's own Liberty views, since its tile is a different
netlist with its own timing arcs.

The block draws 98.37 mW on the peak workload at 950 MHz (top sign-off of the release 1.3 run).
A tile alone draws 8.81 mW, and the top's own cells the remaining 27.87 mW. By rail:

.. list-table::
   :header-rows: 1

   * - rail
     - feeds
     - power on the workload
   * - ``VDD``
     - the top's own cells and tiles 0-3
     - 63.1 mW
   * - ``VDD_V``
     - tiles 4-7
     - 35.2 mW

.. list-table::
   :header-rows: 1

   * - net
     - tile, at the workload's power
     - top, at the workload's power
     - both, at 1.25 times that power
     - limit of the sum
   * - ``VDD``
     - 0.27%
     - 1.46%
     - 2.16%
     - 3%
   * - ``VDD_V``
     - 0.27%
     - 0.65%
     - 1.15%
     - 3%

The figures are those of the grade's release run of commit ba4f9f1, and the split by rail is the
same estimate as above, eight tiles switching alike.

Open items and estimates
------------------------

The release run gave SIGNOFF PASS for the tile, with 26 checks passed, and for the top, with 29
passed, the die-area goal among them (79,853 um2 against 80,000). The layouts are those of the
tile's run 5 and the top's run R80 (record "Top power and area"), built again from the RTL with the
same figures. The sign-off pending list (``signoff/pending``) is empty; the items below are those of
the README.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - item
     - figure
     - limit
     - run
   * - mutants
     - 29 of 30 caught, and 19 of 20 of the control mutants. The two survivors are the
       vector-domain reset term of tile 4 at its gate and at ``scan_mode``'s term, and the
       four-state power-down run kills both.
     - at least 85% and 70%
     - top sign-off, release run
   * - static IR drop
     - 1.28% on ``VDD`` in the top, at the north strip over the west half, and 1.97% for both
       levels at 1.25 times the power; dynamic drop, the package and the bumps are not analysed
     - 2.0% and 3%
     - top sign-off and ``make ir-report``, release run
