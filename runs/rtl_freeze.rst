RTL freeze
==========

The base RTL was frozen at commit ``e43a786``, once every bench run passed on it and placed timing at the slow corner was met. One change followed, with the crossing report of the first whole sign-off run as its reason (``signoff_first.rst``): commit ``5c36cb0`` keeps the scan bypass of each reset synchronizer as one cell. The frozen RTL is therefore that of ``5c36cb0``. Any later change needs a reason from a report, a review or a failing test, and is recorded here.

The outline was set from the frozen netlist (commit ``9953159``): its scan netlist takes 5,208 um2 of cells, and a core of 189.648 x 116.640 um (22,121 um2) puts it, with taps, at 49.5% to 49.8% of the 10,769 um2 left free by the macros. The die, with a margin of 2.16 um on each side, is 193.968 x 120.960 um, or 23,462 um2.

=====================  =====================
figure                 value
=====================  =====================
synthesized cells      32,596
registers              6,594
tracker depth          24
core                   189.648 x 116.640 um
die                    193.968 x 120.960 um
die area               23,462 um2
utilization            49.5% (floorplan check of run ``signoff_base``)
=====================  =====================
