Runs
====

Each row is one stage of a run of a level's flow, or a sign-off run, with the
figures that its log prints. Setup slack is the worst at the slow corner and
hold slack the worst at the fast corner. Rows of the flow give its own timing,
rows of sign-off give sign-off's. Overflow is that of global routing after
repair, the DRC count that of the router's own check or, on sign-off rows, the
markers of the kit's deck that sign-off judges. The area is that of the cells
without taps and fillers. The record of each run tells what it decided.

Tile
----

===================  ===================  ========  ===  ============  ========  =========  =========
Run                  Stage reached        WNS       TNS  Hold          Overflow  DRC count  Area
===================  ===================  ========  ===  ============  ========  =========  =========
``tile_placed_32``   placed               +44.0 ps  0    not repaired                       3,660 um2
``tile_routed_32``   clock                +17.0 ps  0    +6.5 ps                            3,829 um2
``tile_routed_32``   global_route         +12.8 ps  0    +6.9 ps       2 edges              3,859 um2
``tile_routed_32``   final                +9.1 ps   0    +6.0 ps                 0          3,859 um2
``tile_signoff_32``  sign-off, run 1      +33.7 ps  0    +5.6 ps                 31         3,859 um2
``tile_signoff_32``  placed, run 2        +29.4 ps  0    not repaired                       3,686 um2
``tile_signoff_32``  clock, run 2         +2.0 ps   0    +8.1 ps                            3,847 um2
``tile_signoff_32``  global_route, run 2  +10.2 ps  0    +8.7 ps       2 edges              3,884 um2
``tile_signoff_32``  final, run 2         +12.2 ps  0    +7.3 ps                 0          3,884 um2
``tile_signoff_32``  sign-off, run 2      +42.5 ps  0    +6.4 ps                 0          3,884 um2
``tile_eco_32``      eco and sign-off     +42.5 ps  0    +6.4 ps                 0          3,884 um2
``tile_signoff_32``  timing, own run      +42.5 ps  0    +6.4 ps                            3,884 um2
``tile_signoff_32``  sign-off, run 3      +42.5 ps  0    +6.4 ps                 0          3,884 um2
``tile_signoff_32``  sign-off, run 4      +42.5 ps  0    +6.4 ps                 0          3,884 um2
``tile_signoff_32``  sign-off, run 5      +42.5 ps  0    +6.4 ps                 0          3,884 um2
``release_1_0``      sign-off, release    +42.5 ps  0    +6.4 ps                 0          3,884 um2
``release_1_1``      sign-off, release    +42.5 ps  0    +6.4 ps                 0          3,884 um2
``release_1_2``      sign-off, release    +42.5 ps  0    +6.4 ps                 0          3,884 um2
===================  ===================  ========  ===  ============  ========  =========  =========

Sign-off run 1 was stopped in its timing audit, the timing row is a sign-off run
of the six timing and electrical checks with a longer time-out, and the eco row
comes from a sign-off run of six checks only (placement, lvs, routing, electrical, slack and
drc). The records say which checks each run left out.

Top
---

The top's rows follow the same rules. Its area is that of its own cells, the
tiles aside, and its overflow the share of the die that global routing leaves
over capacity.

======================  ============  =========  ===========  ========  ===========  =========  =========
Run                     Stage         WNS        TNS          Hold      Overflow     DRC count  Area
======================  ============  =========  ===========  ========  ===========  =========  =========
``top_placed``          clock         -0.7 ps    -0.7 ps      +5.0 ps                           3,515 um2
``top_global_route``    global_route  -244.4 ps  -123,199 ps  -16.7 ps  9% of die               3,515 um2
``top_global_route``    repaired      -405.3 ps  -164,053 ps  +5.2 ps   9% of die               3,549 um2
``top_pin_experiment``  repaired      -840.0 ps  -297,752 ps  +9.3 ps   12% of die              3,585 um2
``top_floorplan``       clock, u4     -63.8 ps   -3,976 ps    +6.2 ps
``top_floorplan``       global_route  -389.3 ps  -107,978 ps  +6.3 ps   7% of die
``top_routed``          repaired      -458.9 ps  -162,494 ps  +8.0 ps   7% of die
``top_routed``          route                                                        4,276
``top_routed``          eco           -538.8 ps  -123,630 ps  +5.7 ps                3,676
``top_routed``          clock         -77.6 ps   -3,593 ps    +3.3 ps
``top_routed``          repaired      -386.1 ps  -136,645 ps  +2.6 ps   5.9% of die
``top_routed``          route                                                        0
``top_routed``          final         -260.3 ps  -66,519 ps   +3.1 ps                0          3,639 um2
``top_signoff``         sign-off 1    -249.8 ps  -49,940 ps   +0.6 ps                0          3,639 um2
``dispatch_stage``      GR, run A     -617.6 ps  -196,776 ps  -92.5 ps  95,265 trk
``dispatch_stage``      GR, run B     -381.2 ps  -65,112 ps   -30.7 ps  25,745 trk
``dispatch_stage``      GR, run C     -572.6 ps  -227,331 ps  -38.9 ps  62,291 trk
``dispatch_stage``      repaired, D   -452.4 ps  -129,732 ps  +11.8 ps  5,855 trk
``dispatch_stage``      repaired, E   -12.9 ps   -17.5 ps     +16.7 ps  5,855 trk
``dispatch_stage``      route, E                                                     41
``dispatch_stage``      final, E      -61.4 ps   -357 ps      +16.6 ps               0
``dispatch_stage``      repaired, F   +23.9 ps   0            +12.4 ps  7,125 trk
``dispatch_stage``      route, F                                                     3,087
``dispatch_stage``      repaired, G   +47.4 ps   0                      8,770 trk
``dispatch_stage``      route, G                                                     2,007
``dispatch_stage``      repaired, H   +8.2 ps    0                      7,044 trk
``dispatch_stage``      route, H                                                     729
``top_outline``         repaired, O1  -332.9 ps  -69,290 ps             22,223 trk
``top_outline``         repaired, O2  -186.3 ps  -248 ps                8,379 trk
``top_outline``         route, O2                                                    2,544
``top_outline``         repaired, O3  -254.0 ps  -23,924 ps             9,035 trk
``dispatch_stage``      route, H                                                     729
``dispatch_stage``      eco, H                                                       222
``dispatch_stage``      final, H      +15.9 ps   0            +15.1 ps               222        5,901 um2
``top_signoff``         sign-off 2    +13.3 ps   0            +14.6 ps               4          5,901 um2
``top_closure``         repaired, J   -206.8 ps  -28,466 ps   +5.6 ps   6,303 trk
``top_closure``         repaired, K   +5.7 ps    0            +14.6 ps  5,062 trk
``top_closure``         route, K                                                     0
``top_closure``         eco 1, K      -35.7 ps   -59.9 ps     +15.4 ps               0
``top_closure``         final, K      +29.2 ps   0            +15.4 ps               0
``top_closure``         pre-sign-off  +20.4 ps   0            +14.9 ps               0
``top_closure``         repaired, O4  -28.4 ps   -195.7 ps    +16.9 ps  9,959 trk
``top_closure``         route, O4                                                    3,368
``top_closure``         repaired, O5  -309.5 ps  -66,456 ps   +7.2 ps   15,816 trk
``top_signoff``         sign-off 3    +20.4 ps   0            +14.9 ps               0          6,206 um2
``release_1_0``         sign-off      +20.4 ps   0            +14.9 ps               0          6,206 um2
``top_closure``         repaired, O6  -0.7 ps    -0.7 ps      +14.0 ps  5,511 trk
``top_closure``         route, O6                                                    1,592
``top_grid``            repaired, O7  +18.3 ps   0            +22.0 ps  6,594 trk
``top_grid``            route, O7                                                    47
``top_grid``            repaired, O8  +23.5 ps   0            +20.6 ps  5,479 trk
``top_grid``            route, O8                                                    0
``top_grid``            final, O8     +17.8 ps   0            +20.4 ps               0
``release_1_1``         sign-off      +14.4 ps   0            +19.8 ps               0          6,273 um2
``top_buffers``         repaired, T1  -30.1 ps   -129.4 ps    +10.7 ps  5,230 trk
``top_buffers``         final, T1     +40.5 ps   0            +11.1 ps               0          5,841 um2
``top_buffers``         repaired, T2  +61.6 ps   0            +5.9 ps   5,275 trk
``top_buffers``         final, T2     +55.1 ps   0            +5.5 ps                0          5,830 um2
``top_buffers``         repaired, T3  -269.2 ps  -29,854 ps   +10.8 ps  5,338 trk
``top_buffers``         final, T3     -204.1 ps  -8,835 ps    +10.4 ps               0          4,756 um2
``top_buffers``         repaired, T4  -266.8 ps  -28,107 ps   +10.8 ps  5,338 trk
``top_buffers``         final, T4     -175.6 ps  -8,733 ps    +9.9 ps                0          4,765 um2
``top_buffers``         repaired, T5  -284.7 ps  -29,146 ps   +5.9 ps   5,128 trk
``top_buffers``         final, T5     -197.9 ps  -8,765 ps    +3.8 ps                0          4,759 um2
``top_buffers``         repaired, T6  +31.0 ps   0            +5.7 ps   6,157 trk
``top_buffers``         repaired, T7  -29.8 ps   -166.2 ps    +6.0 ps   5,602 trk
``top_buffers``         repaired, T8  -141.7 ps  -17,239 ps   +2.4 ps   7,243 trk
``top_buffers``         final, T8     -130.5 ps  -6,753 ps    +7.9 ps                0          4,804 um2
``top_buffers``         repaired, T9  +12.3 ps   0            -0.6 ps   6,819 trk
``top_buffers``         repaired T10  -156.6 ps  -14,821 ps   +4.4 ps   6,906 trk
``top_buffers``         repaired, T6  -18.1 ps   -24.3 ps     +6.0 ps   5,382 trk
``top_buffers``         final, T6     +6.0 ps    0            -8.1 ps                0          5,854 um2
``top_buffers``         final, T9     -27.9 ps   -27.9 ps     -4.3 ps                0          5,523 um2
``top_power``           repaired c1   -690.3 ps  -292,575 ps  -359.5    25,149 trk
``top_power``           repaired c2   -490.7 ps  -224,216 ps  -158.4    30,715 trk
``top_power``           repaired p1   -243.1 ps  -24,700 ps   +6.1 ps   6,806 trk
``top_power``           repaired L20  +53.3 ps   0            +6.0 ps   6,287 trk
``top_power``           repaired L40  -253.3 ps  -36,338 ps   +5.0 ps   5,891 trk
``top_power``           repaired L10  -282.1 ps  -51,787 ps   +5.0 ps   6,076 trk
``top_power``           final, R25    +57.8 ps   0            +4.4 ps                0          5,706 um2
``top_power``           final, R60    +17.8 ps   0            +3.2 ps                0          5,299 um2
``top_power``           final, R80    +40.5 ps   0            +3.7 ps                0          5,064 um2
``top_power``           final, R120   -2.2 ps    -2.2 ps      +4.7 ps                0          4,957 um2
``top_power``           final, R0     +63.7 ps   0            +4.2 ps                0          5,409 um2
``release_1_2``         sign-off      +58.9 ps   0            +4.7 ps                0          5,064 um2
======================  ============  =========  ===========  ========  ===========  =========  =========

The rows of ``top_floorplan`` and the first three of ``top_routed`` have a placement density of
0.55 and were built on 5 threads; the others have 0.45 and 4 threads, the flow's own setting, but
run H and run O3 have 0.40. From ``dispatch_stage`` on, the overflow is given in tracks over the
routable share (trk), and the rows of that record carry the RTL of the write lane. The route of
run K ran on 8 threads and gave the same layout on 4. The rows of ``release_1_0`` come from one
``make signoff`` in a fresh clone, which built both levels again from the RTL and gave the
figures of the tile's run 5 and the top's run K; the row of ``release_1_1`` comes the same way
and gave the figures of the tile's run 5 and the top's run O8. The rows of ``top_buffers`` are
runs of main's flow with the settings that the table Commands of each record gives, each in a folder of its
own, on release 1.1's tile; the second rows of T6 come from its setting run again, whose first flow
is not kept. The recovery runs share T2's global route (``repaired, T2``), so only their final rows
are given; c1 and c2 are copy1 and copy2, p1 is plan1, L20, L40 and L10 the runs of the input
registers' lead. The row of ``release_1_2`` comes from one ``make signoff`` in a fresh clone, which
built both levels again and gave the tile's run 5 and the top's run R80 byte for byte.

950 MHz grade
-------------

The rows of the record "950 MHz grade" and of the release runs of 1.3 follow the same rules, at a
period of 1,052 ps. Blank cells are figures that the run's record does not give.

=====================  ===================  =========  ===========  ========  ===========  =========
Run                    Stage                WNS        TNS          Hold      Overflow     DRC count
=====================  ===================  =========  ===========  ========  ===========  =========
``grade_950`` tile     G0, timing only      -23.5 ps                met
``grade_950`` tile     final, A             -14.6 ps
``grade_950`` tile     final, L1            -6.2 ps
``grade_950`` tile     sign-off, L1         +23.3 ps   0            +3.5 ps
``grade_950`` tile     final, L2            -8.8 ps
``grade_950`` tile     sign-off, L2         +21.8 ps   0            +6.9 ps
``grade_950`` tile     sign-off, T0         +14.5 ps   0            +5.5 ps
``grade_950`` tile     final, S1            -20.3 ps   -95.4 ps     +5.6 ps                0
``grade_950`` tile     sign-off, S1         +10.8 ps   0            +5.1 ps
``grade_950`` top      G0, timing only      -65.1 ps                met
``grade_950`` top      repaired, A          -186.6 ps  -21,100 ps
``grade_950`` top      repaired, P1         -12.8 ps   -38.5 ps               6,211 trk
``grade_950`` top      repaired, P2         -32.6 ps   -166.2 ps              6,191 trk
``grade_950`` top      repaired, P3         -4.2 ps                           7,631 trk
``grade_950`` top      final, P3            +16.1 ps   0            -2.6 ps
``grade_950`` top      sign-off, P3         +16.9 ps   0            -2.6 ps
``grade_950`` top      sign-off, M          +18.2 ps   0            +6.5 ps
``release_1_3`` first  sign-off, tile       +14.5 ps   0            +5.5 ps                0
``release_1_3`` first  sign-off, top        +18.2 ps   0            +6.5 ps                0
``grade_950`` top      repaired, S2         -79.7 ps   -1,356 ps    +5.7 ps
``grade_950`` top      final, S2            -13.4 ps   -29.5 ps     +8.4 ps                0
``grade_950`` top      sign-off, S2         -19.1 ps   -47.4 ps     +6.2 ps
``grade_950`` top      clock, E             +0.7 ps    0            +5.9 ps
``grade_950`` top      repaired, E          -51.1 ps   -552.9 ps    +5.5 ps   8,495 trk
``grade_950`` top      final, E             +1.8 ps    0            +8.8 ps                0
``grade_950`` top      sign-off, E          +6.7 ps    0            +7.4 ps
``grade_950`` top      final, E15           +0.6 ps    0            +8.8 ps                0
``grade_950`` top      sign-off, E15        +17.0 ps   0            +7.4 ps
=====================  ===================  =========  ===========  ========  ===========  =========

The rows of ``release_1_3`` first come from the release run of commit f635c05, whose top failed
its die-area goal. The tile's row S1 and the top's rows S2, E and E15 are the runs that followed it,
each in a build folder of its own.

