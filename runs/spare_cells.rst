Spare cells
===========

Release 1.1 places 448 spare cells in 14 groups in both revisions (``flow/spares.tcl``, the specification's section Floorplan, subsection Spare cells). The base places them after global placement, one group in each tile of the core with free room, and the range copies them from the base's final DEF. Everything else in the flow, the RTL and the constraints is that of release 1.0.

First layout with the spares
----------------------------

The first layouts with the spares (commits ``784cbd0`` and ``bae2d1d``) routed with no violation and met timing in sign-off's ``slack`` check (``--only slack,electrical``), and the routed netlists of both revisions were proved equal to their RTL with the spares in. The own checks passed but one: the registers that the ports reach or drive spread over 37.1 ps (base) and 37.2 ps (range) at SS, against the specification's 30 ps, where release 1.0 had 23.6 and 24.2 ps.

=====================================  ================  ================  ================  ================
figure                                 base, 1.0         base, spares      range, 1.0        range, spares
=====================================  ================  ================  ================  ================
setup at SS (sign-off)                 +25.3 ps          +30.2 ps          +30.2 ps          +57.7 ps
hold (sign-off)                        +9.8 ps           +9.4 ps           +11.5 ps          +8.6 ps
port registers, spread at SS           23.6 ps           37.1 ps           24.2 ps           37.2 ps
global-route overflow (tracks, edges)  160, 147          158, 139          290, 274          280, 265
SLVT share                             3.6%              4.5%              10.9%             23.4%
=====================================  ================  ================  ================  ================

In the base the latest port registers were the waiter queue's pointers in the north-east corner (298.6 ps) and the earliest the ingress skid registers (261.5 ps). In the range the latest were the tracker's state registers under the north row's tag macros (343.8 ps). The trees themselves were balanced as before (19.0 and 12.6 ps at the tree stage against 12.0 and 14.8 ps in release 1.0). Their clock paths showed the cause. Each macro's clock buffer is fed from the net that feeds the nearest leaf buffer of the tree, and it stood beside the macro, up to 52 um away. The long wire loaded that feed net after the tree was built, and the tree builder had sized the net's driver for its registers alone. In the base the waiter macros hung on a net driven by a ``BUFx2`` (47.9 ps of slew at SS), and in the range the tag macros of ways 0 and 1 on one driven by a ``BUFx3``, and the registers behind those leaves came out 20 to 35 ps late. In release 1.0 the base's waiter macros hung on a net driven by a ``BUFx12f``. The range's tag macros hung on one driven by a ``BUFx2`` then too, and its port registers still spread over 24.2 ps, so how much the load costs depends on which registers the net's leaves clock.

The macro clock buffer now stands beside that leaf buffer and drives the long wire to the macro itself (``flow/cts_finish.tcl``, commit ``ad4ed8a``), so the feed net takes only the buffer's input. The tree comes out the same, and the port registers spread over 25.3 ps (base) and 25.5 ps (range) at SS on the check's own extraction.

Before the cause was found, two settings of the tree builder were tried in scratch builds and dropped. A skew bound below 20 ps changed nothing, because the builder reserves about 40 ps for routing and takes any bound under about 49 ps as fully spent (its message CTS-0911). Leaf clusters of at most 12 sinks within 12 um doubled the clock buffers (1,510 in the base) and gave 39.1 ps in the base and 21.2 ps in the range.

Global-route overflow
---------------------

With the macro clock buffers moved, the base's overflow rose to 223 tracks on 197 edges (release 1.0: 160 on 147), and the range's fell to 256 tracks on 243 edges (release 1.0: 290 on 274). By region, from the final global route's congestion report (``scripts/overflow_regions.py``):

========================================================  ==========  ===========  ===========  ============
region                                                    base edges  base tracks  range edges  range tracks
========================================================  ==========  ===========  ===========  ============
ingress column, x < 14.8 um                               0           0            0            0
residency channels, x 14.8 to 93.8 um, y < 86.2 um        2           2            39           39
over residency bank 3 beside the gap, x 90.3 to 93.8 um   50          52           69           71
5 um gap, x 93.8 to 98.9 um                               125         149          107          121
over tag ways 0 and 2 beside the gap, x 98.9 to 102.4 um  12          12           11           11
north strip, y > 86.2 um, x 14.8 to 93.8 um               0           0            3            3
decision band, y 44.2 to 76.8 um, x 98.9 to 182.2 um      4           4            11           11
table pin channels, x 98.9 to 182.2 um outside the band   1           1            0            0
egress column, x > 182.2 um (177.2 by the fault queue)    3           3            0            0
total                                                     197         223          240          256
========================================================  ==========  ===========  ===========  ============

The report lists 240 places for the range's 243 edges, because it sums an edge's layers into one entry.

All but 8 of the base's overflowing edges lie in the 5 um gap between the residency macros and the table rows and over the macro edges beside it, as in release 1.0 (146 of 147). No spare group stands there or within 10 um of it. The rise follows the timing repair rather than the spares. The first layout with the spares, whose only difference is where the 16 macro clock buffers stand, had 102 tracks over in the gap, and this one has 149. Between the two the hold repair placed 6,283 and 6,531 buffers, most of them at macro inputs and at the ports, and release 1.0 placed 5,504 and had 118 tracks over in the gap. The gap's overflow moves by up to 50 tracks with that buffering. A scratch build of the base with the range's settings for the gap (the channel held to half density during global placement and the placer's sooner swelling of cells) had 112 tracks over on 110 edges, but the flow's setup fell from +44.3 to +16.5 ps and the port registers spread over 30.2 ps at SS, so it was not kept. The detailed router routes both revisions with no violation.
