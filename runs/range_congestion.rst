Range congestion at the table channel
=====================================

The first range layout (``range_first.rst``) overflowed 455 gcell edges in global routing, 375 of them on M6, against 147 to 160 for the base. The congestion report was binned by 10 um squares and set against the macro places and the cells that each overflowing net connects.

::

    y\x   30  60  70  90     overflowing edges per 10 um bin, first range layout
    110    0   0   0   3
     90    0   0   5  24
     80    0   0   7  72
     70    0   0   9  43
     60    0   0   3  38
     50    0   0   0  26
     10   28  18  10   0
      0   57  23  10   0

Most of it lies in the column at x = 90 to 100 um, from the top of the table's south row to the north edge. That is the 5 um channel between the east edge of the residency macros (93.8 um) and the west edge of the tag macros of ways 0 and 2 (98.9 um). Every net between the 37 um strip north of the residency macros and the decision band between the table rows passes there, and over the macros on either side M6 is the only layer that runs east to west, since the macros block M1 to M4. The base has the same hot spot (146 of its 147 edges lie in that column). The rest lies in the channels between the residency macros near the south edge.

Of the 484 nets that cross x = 92 to 100 um in the range's placement, 255 join tracker cells alone and 67 the tracker and the lookup unit (the base: 162 and 90 of 442). The tracker, about 3,800 registers in the range, does not fit in the decision band and is spread over the band, the north strip and both port columns, so its own nets fill the channel. Placement density is not the cause: the bins on either side hold 55 to 70% of their area in cells, and the placer raises any target below 0.66 to that figure for this netlist.

Attempts
--------

Each attempt re-ran placement, the clock tree and global routing of the same netlist and floorplan (scratch builds outside the repository, 4 threads).

======================================================================  ================  ===========
attempt                                                                 overflow (edges)  M6 (edges)
======================================================================  ================  ===========
first range layout                                                      455               375
channel from 3 um west of the residency macros held to 25% density      936               795
target density 0.56 (raised to 0.66 by the placer, same placement)      455               375
placer's routability inflation sooner and further (see below)           396               376
channel between residency and table macros held to 50% density          407               253
both of the last two                                                    308               278
both, with the channel's density limit dropped after global placement   274               239
======================================================================  ================  ===========

Holding cells out of a wider strip pushed them into the residency channels, which then overflowed. The kept settings, in the ECO's own configuration, are a soft blockage over the channel between the residency and table macros with a density limit of 50% during global placement (``eco/range/blockages.tcl``, removed again by ``eco/range/blockages_remove.tcl`` before detailed placement, since a soft blockage with a density limit cannot be written in a DEF that the sign-off tools read), and the placer's routability options ``-routability_target_rc_metric 0.95 -routability_inflation_ratio_coef 4 -routability_max_inflation_ratio 4``. The overflow fell from 455 to 274 edges, the detailed router again left no violation, and the flow's final setup report read +14.6 ps.

What remains is the channel itself. The macros, pins and outline are frozen, so the channel cannot be widened, and no setting of the ECO removes the traffic of a tracker that is larger than the band. The overflow is measured against the capacity after the platform's 25% adjustment on every layer, and the detailed router has met every layout so far with no violation.
