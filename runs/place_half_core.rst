Outline at 50%
==============

The outline is set from the scan netlist at ``TRACKER_DEPTH`` 24, the depth
that comes nearest the 46,000-cell estimate. Synthesis gives 27,596 cells
(6,177 registers), and after the scan swap at the floorplan the standard cells
take 4,449 um2. The taps of the new outline add 154 um2. At 50% of the core
left free by the 11,352 um2 of macros, the core is 20,540 um2. The height is
rounded to 8 rows and the width keeps the area, which gives a core of
182.736 x 112.320 um (1.63:1, 20,525 um2) in a die of 187.056 x 116.640 um.
Utilization as the specification defines it is 50.2%.

These figures were measured on a scratch synthesis with the depth passed as a
parameter, since ``rtl/pfu.sv`` still sets 16.

Macro arrangement
-----------------

The planned arrangement does not fit at its old channel widths. The residency
macros (84 um high) and the north table row (42 um high) cannot share any
width in a core 112 um high, so the two blocks stand side by side. With
residency channels of 8 um, table channels of 6 um and the 5 um crossing gap,
they span 173.9 um and leave 8.8 um for both port columns, against the 16 um
that the columns need at the floorplan's least width of 8 um each.

The arrangement is kept, and the channels are narrowed instead: channels are
now sized by macro pair, and the least column width is 6 um. Two variants that
leave the same 15.8 um for the columns (ingress 8.7 um, egress 7.1 um) were
placed:

* A: residency channels 7 um, sharer channels 6 um, tag and waiter channels
  4 um, crossing gap 4 um.
* B: residency channels 6 um, all table and waiter channels 5 um, crossing
  gap 5 um.

==============================  ==========  ==========
Figure                          A           B
==============================  ==========  ==========
Setup WNS (ps)                  -28.8       -38.2
Setup TNS (ps)                  -289.5      -126.4
Hold WNS, ideal clocks (ps)     +26.5       +28.4
Edges over adjusted capacity    162         134
Legalized HPWL (mm)             351.4       349.6
Bins beside macros over 80%     0 of 133    0 of 117
Fullest bin beside a macro      71.4%       71.2%
Mean density beside macros      44.5%       46.1%
Cells (without taps)            31,968      31,972
Cell area with taps (um2)       4,921       4,922
==============================  ==========  ==========

Both place. B is kept: its TNS is less than half of A's, it has fewer edges
over the adjusted capacity, and its wires are shorter. The WNS of the two
differs by less than the swing of about 140 ps seen between placements of one
floorplan. The worst path of B runs from a tracker slot's state through the
busy-slot count into the APB read holding register::

    u_tracker.slot_state[6][1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
     67.9  857.1 v _35133_/CON (FAx1_ASAP7_75t_L)
     32.5  889.7 ^ _35133_/SN (FAx1_ASAP7_75t_L)
     66.9  956.6 ^ _35142_/Y (AO21x1_ASAP7_75t_L)
      7.5  964.1 ^ u_registers.rdata_core[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
        -38.2   slack (VIOLATED)

It is a chain of seven full adders that grew with the depth. The repair after
the clock tree closes it.

Routing of B showed 7 M4 spacing markers, six of them between macros placed
back to back, whose obstructions stood 20 to 34 nm apart after rounding to the
site grid, and one at the corner where the two fault queue macros meet. Macros
back to back now keep 0.1 um apart and the fault halves 1 um, and the route is
clean (see ``route_first.rst``).

Not met or not checked
----------------------

* The outline rests on the scratch netlist at depth 24. It must be measured
  again once the depth is set in the RTL.
* The ingress and egress columns are 8.7 and 7.1 um wide, against 10.8 and
  8.8 um before, so more of the port logic sits in the strip north of the
  residency macros.
