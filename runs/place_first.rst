First placement
===============

The first netlist was placed in the estimate's outline, a core of
193.5 x 121.0 um (23,410 um2), with the macros as the floorplan script derives
them and 8 scan chains stitched after a first global placement. Chains 0 to 6
hold 729 or 730 core flops each, and chain 7 holds the 84 flops of the APB
clock. Timing is read at the slow corner with wires estimated from the
placement and ideal clocks.

Congestion
----------

With the APB bus on the north edge east of ``clk``, the bus pins stood above
the north table row, whose macros are flush with the core edge. Their wires ran
along the 2.16 um margin between core and die to reach the logic, and the
router's estimate put 775 tile edges over its adjusted capacity, most of them
in that margin and in the strip between the residency and table macros (x 80 to
100 um). None was over the raw capacity.

The APB bus and its clock and reset were moved west of ``clk``, above the cells
north of the residency macros, and the test pins and core reset east of it.
The edges over the adjusted capacity fell to 164, all in the strip between the
residency and the table macros, and the placed wire length fell by 2.8%.

Timing
------

After the move the worst path is 105 ps late::

    u_tracker.g_slot[4].page[9]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
     49.1  944.1 v _36476_/Y (AND2x2_ASAP7_75t_SL)
     85.5 1029.6 v _36477_/Y (AO32x1_ASAP7_75t_SL)
     12.7 1042.3 v u_residency.release_bank_last[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
          937.7   data required time
         -104.6   slack (VIOLATED)

It is the tracker's page compare feeding the residency release bank select, 25
cells deep, whose last gate drives a long wire west to the residency channel.
In the first placement the same endpoint met with 2 ps, so this path moves with
the placement. The flow does not yet repair setup before the clock tree.

Crossing gap
------------

The residency and table macros stood back to back, so all wires between the
strip north of the residency and the band between the table rows passed one
corner at x 98.6 um. A gap of 5 um between the two blocks, taken from the
ingress and egress columns (now 10.8 and 8.8 um wide), gives them a way through.
The placed wire length fell by another 4.2%, and the tracker path above now
meets. The edges over the adjusted capacity stay near the same count (183),
still around the mouth of the band at x 80 to 120 um, y 40 to 100 um.

==============================  ==========  ==========  ===========
Figure                          APB east    APB west    Gap of 5 um
==============================  ==========  ==========  ===========
Setup WNS (ps)                  +2.2        -104.6      +36.6
Setup TNS (ps)                  0.0         -143.8      0.0
Hold WNS, ideal clocks (ps)     +7.3        +20.7       +28.9
Edges over adjusted capacity    775         164         183
Placed wire length (mm)         301.8       293.4       281.1
Cells (without taps)            25,399      25,287      25,061
Standard-cell area (um2)        4,032       4,038       4,020
Bins beside macros over 80%     0 of 142    0 of 142    0 of 126
Fullest bin beside a macro      64.7%       65.9%       64.5%
Mean density beside macros      30.5%       29.8%       33.0%
==============================  ==========  ==========  ===========

Checks
------

The CI flow passes its checks on the global placement: no unconstrained
endpoint, no constraint that matches nothing, all 16 macros fixed, N or MY, on
the site and track grids and apart, and every supply pin on its net. The
layout netlist after global placement is proved equal to the RTL with
``scan_en`` held low, both resets named and an unknown of the RTL free to take
any value. The early sign-off run on the placed DEF passes its lock, placement
(taps), sdc, constrained and exceptions checks.

Not met or not checked
----------------------

* Utilization, as the architecture defines it, is 33.3% against the 50% that
  sets the outline, because the netlist is half the estimate. The floorplan
  check fails on it until the outline is set from the frozen netlist.
* Setup at placement swung by 140 ps on one path between placements that
  differ only in pins or a gap, so the slack of +36.6 ps is not yet a margin.
* The reference of the RTL for the equivalence proof reports the APB clock
  gate's test enable as undriven (the ``scan_en`` port of ``u_apb`` is not
  connected in the top level), which is why an unknown of the RTL is left free.
* Hold is read with ideal clocks only, at the slow corner. The clock tree,
  routing, DRC and the fast corner are not built yet.
