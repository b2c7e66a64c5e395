First range layout
==================

The range revision was synthesized from the patched copy of the frozen base RTL (patch of commit ``0256b3f``) and placed and routed as an ECO on the base's final database (commits ``89a8f1a`` to ``b527f8f``). The floorplan stage reads the outline, rows, tracks, pins, macro places and the supply grid from the base's final DEF and checks them against it, and scan, placement, the clock tree and routing are redone for the range netlist with the base's hook scripts and settings.

=====================================  ====================
figure                                 first range layout
=====================================  ====================
synthesized cells                      36,189 (base 32,328)
synthesized area                       16,182 um2 (base 15,784 um2)
placed cells with taps and buffers     50,483
utilization of the free core           53.4%
global route overflow (adjusted)       455 edges (base 147 to 160)
router violations                      0
setup, sign-off ``slack`` (SS)         +46.5 ps
hold, sign-off ``slack`` (FF)          +8.4 ps
port registers, spread at SS           40.2 ps
=====================================  ====================

The own clock check failed. With the base's skew bound of 20 ps the port registers spread over 40.2 ps at SS against the specification's 30 ps, the earliest in the waiter queue's replay register at the east edge and the latest among the tracker's slot state registers in the decision band, which the ``invalidate_ready`` input reaches. A bound of 10 ps brought the spread to 33.1 ps and cost setup (+20.9 ps) and hold (+4.0 ps).

Global routing overflowed 455 edges against the adjusted capacity, three times the base's. The detailed router still routed with no violation. The overflow and its cause are in ``range_congestion.rst``. Nothing else of sign-off was run on this layout.
