Top outline
===========

The specification's goal for the top's die is at most 80,000 um2, about 1.8:1
around the four 83.4 um tiles. The top of the write lane (run G of the record
"Dispatch stage") has a die of 373.9 x 219.0 um, 81,872 um2 and 1.71:1: a core
of 4 x 83.4 + 3 x 12 + 2 x 1 = 371.7 um by 8.1 + 2 x 83.4 + 12.2 + 29.7 =
216.8 um. The goal needs about 5 um less height at that width, or less of both.
Three floorplans were tried on the RTL and settings of run G, each judged at
global route on 4 threads:

====  ==============================================  ===========  ===============  ==========  ==========
Run   Change from run G                                Die          Overflow         GR WNS      Repaired
====  ==============================================  ===========  ===============  ==========  ==========
G     none                                             81,872 um2   8,770, 697       -297.5 ps   +47.4 ps
O1    north strip 27.0 um, south strip 5.67 um         79,954 um2   22,223, 3,691    -301.3 ps   -332.9 ps
O2    channels between columns 10 um, south strip      79,663 um2   8,379, 369       -338.6 ps   -186.3 ps
      5.67 um
O3    O2 with a placement density of 0.40              79,663 um2   9,035, 1,396     -245.3 ps   -254.0 ps
====  ==============================================  ===========  ===============  ==========  ==========

Overflow counts the tracks over the routable share and the gcell edges short of
their free tracks.

O1 takes the height out of the north strip, which carries every east-west wire
of the dispatch stage past the tiles: its overflow went up by a factor of 2.5
and the repair could not recover setup. O2 keeps the strip and narrows the three
channels between the columns to 10 um, which still holds the clamps, the far
copies and the completion copies. Its global route was the least congested of
all, and its only failing paths after repair were the scan outputs of tile 7
at the west end to ``scan_out[15]`` at the east edge (-186.3 ps, TNS -247.8 ps),
which the ECO stage buffers. Its detailed route, however, stopped with 2,544
violations in the north strip. O3 spread the strip's cells at a density of
0.40, which gave more overflow and worse setup.

None of the three gave a routable top within the goal, so the goal stands open
in ``signoff/pending`` with the figure of the kept floorplan, 81,872 um2, and
the best tried, 79,663 um2 (run O2), which global routing passed and detailed
routing did not. The north strip's detailed routing limits all of them: run G
itself needed a lower density to route (record "Dispatch stage").
