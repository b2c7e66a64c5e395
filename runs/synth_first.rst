First synthesis of the full RTL
===============================

The first synthesis of all units at full size, with ``TRACKER_DEPTH`` at its
planned 16, gives 22,252 cells, of which 5,195 are registers, in 3,254 um2 of
standard cells beside the 16 macros. That is 48% of the 46,000 cells that the
architecture estimates, and a quarter of the locked ceiling of 92,000. SLVT
cells are 1,299 (5.8%), under the limit of 25%.

Synthesis estimates the layout to meet the 1,000 ps clock at the slow corner
with 11 ps to spare. Its latest path runs from a tracker slot's busy flag to
the address of residency bank 1. Timed with ideal clocks and wires by fanout
alone, before any repair, the same netlist reads -122 ps. The notes of the run
are kept with the tool files.

========================  ==========
Figure                    Value
========================  ==========
Cells                     22,252
Registers                 5,195
Standard-cell area        3,254 um2
SLVT cells                1,299
Estimated setup slack     +11 ps
========================  ==========

The first constraints timed a path from ``test_mode`` through the scan bypass
of the reset synchronizer to the west ready outputs, and missed it by 113 ps.
``test_mode`` is tied low outside scan, so the functional constraints now hold
it at 0 by case analysis, and the miss went with it.

Not done here: ``TRACKER_DEPTH`` was left at 16. The architecture sets it
within 8 to 24 from this count to come nearest 46,000 cells, and the outline
follows the measured netlist at RTL freeze. Until then the floorplan keeps the
estimate's outline (see the placement record), and the floorplan check fails
on utilization.
