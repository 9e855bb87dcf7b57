Runs
====

Each row is one stage of a run of a level's flow, with the figures that its log
prints. Setup slack is the worst at the slow corner, hold slack the worst at
the fast corner, both from the flow's own timing unless the row says sign-off.
Overflow is that of global routing, the DRC count that of the router's own
check, and the area that of the level's own cells without taps and fillers.
The record of each run tells what it decided.

=========================  =============  ==========  ========  ==========  ==========  =========  =========
Run                        Stage reached  WNS         TNS       Hold        Overflow    DRC count  Area
=========================  =============  ==========  ========  ==========  ==========  =========  =========
``tile_placed_32``         placed         +44.0 ps    0         not repaired                         3,660 um2
``tile_routed_32``         clock          +17.0 ps    0         +6.5 ps                              3,829 um2
``tile_routed_32``         global_route   +12.8 ps    0         +6.9 ps     2 edges                  3,859 um2
``tile_routed_32``         final          +9.1 ps     0         +6.0 ps     2 edges     0          3,859 um2
=========================  =============  ==========  ========  ==========  ==========  =========  =========

Top
---

The top's rows follow the same rules. Its area is that of its own cells, the
tiles aside, and its overflow the share of the die that global routing leaves
over capacity.

======================  ============  =========  ===========  ========  =========  =========  =========
Run                     Stage         WNS        TNS          Hold      Overflow   DRC count  Area
======================  ============  =========  ===========  ========  =========  =========  =========
``top_placed``          clock         -0.7 ps    -0.7 ps      +5.0 ps                         3,515 um2
``top_global_route``    global_route  -244.4 ps  -123,199 ps  -16.7 ps  9% of die             3,515 um2
``top_global_route``    repaired      -405.3 ps  -164,053 ps  +5.2 ps   9% of die             3,549 um2
======================  ============  =========  ===========  ========  =========  =========  =========
