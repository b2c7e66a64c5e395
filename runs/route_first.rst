First routed layout
===================

The first layout taken to GDS holds the RTL of commit ``3d00779`` synthesized
with ``TRACKER_DEPTH`` at 24, given to synthesis as a parameter. It uses the
outline and variant B of ``place_half_core.rst`` and the macro clock buffers
of ``cts_macro_clocks.rst``. Synthesis gives 27,723 cells, and the scan
netlist takes 4,451 um2 with 154 um2 of taps, or 50.2% of the core left by
the macros.

Stages
------

Each stage writes its database and a DEF. On 8 threads the stages took:

======================  ========
Stage                   Time (s)
======================  ========
Floorplan and grid      20
Placement               55
Clock tree and repair   65
Global route and repair 38
Detailed route          19
Filler cells            1
Final report            8
GDS merge               16
======================  ========

The clock tree of ``clk`` has 617 buffers in up to 9 levels for 6,091 sinks,
with a latency of 231.3 to 251.9 ps at the slow corner. Global routing left
no edge over its raw capacity (203 over the adjusted capacity), and the
router closed in its sixth pass::

    [INFO DRT-0199]   Number of violations = 117.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 400102 um.

Port buffers
------------

The timing and electrical checks of sign-off on the first route found
``forward_ready`` driving an OR gate with no buffer between. The port
buffering after global placement had left it bare, and ``scan_in[0]`` to
``scan_in[3]`` too. The clock-tree stage now buffers every input that has no
buffer before its repair, which added 5 buffers, and the checks were run
again on the second route.

Results
-------

Sign-off's timing and electrical checks, with extracted parasitics, one
corner a session:

=========  =======  ==========  =========
Mode       Corner   Setup (ps)  Hold (ps)
=========  =======  ==========  =========
func       SS       +23.6       +29.0
func       TT       +152.8      +16.0
func       FF       +209.1      +10.0
shift      SS       +4,973.6    +29.0
shift      TT       +5,113.8    +16.0
shift      FF       +5,185.3    +10.0
=========  =======  ==========  =========

No endpoint fails, so TNS is 0 in every mode and corner. Slew, capacitance
and port buffers pass at every corner.

The worst setup path at the slow corner starts at ``replay_ready``, whose
budget leaves 495 ps inside the block, and ends at the waiter queue's record
count::

    Startpoint: replay_ready (input port clocked by clk)
    Endpoint: u_waiter_queue.stored[6]$_SDFFE_PP0P_
                                  0.4500    0.7108 ^ input external delay
                        0.0163    0.0000    1.1642 v u_waiter_queue.stored[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                            0.0236   slack (MET)

The worst hold, 10.0 ps at the fast corner, is a scan path from
``u_tracker.write_data[64]`` to the scan input of ``u_tracker.offer[5]``.

==============================  ============  ============
Figure                          First route   Second route
==============================  ============  ============
Setup WNS, global route (ps)    -3.0          +8.5
Setup TNS, global route (ps)    -38.8         0
Hold WNS, global route (ps)     +15.0         +15.0
Setup WNS, sign-off SS (ps)     +15.2         +23.6
Hold WNS, sign-off FF (ps)      +9.4          +10.0
Unbuffered ports                1             0
Router violations               0             0
Cells (without taps and fill)   39,195        38,929
Cell area with taps (um2)       5,551         5,553
==============================  ============  ============

Every register of ``clk`` is clocked within 15.1 ps of the mean arrival at
every corner (at the slow corner 227.6 to 256.8 ps about a mean of 241.7 ps),
so the port registers stay inside the 30 ps that the port budgets allow. This
was read from the arrivals that the timing check wrote, since sign-off's clock
check did not finish within 20 minutes and was stopped. The whole die is
187.056 x 116.640 um (21,818 um2) with a core of 182.736 x 112.320 um.

Not met or not checked
----------------------

* The netlist is a scratch synthesis at depth 24 of RTL that has since
  changed in the tracker. The outline and this layout must be rebuilt from
  the RTL once the depth is set there.
* Only the timing and electrical checks of sign-off were run on this layout.
  DRC, LVS, power, drop, the grid and the rest were not run. Sign-off's clock
  check (tree, clock slew and port register skew) was started on the first
  route and stopped unfinished after 20 minutes, so it has not passed.
* The GDS has no layout of the SRAM macros, which the platform ships as
  abstracts only, so they are black boxes in it.
* Metal density fill was not inserted; the rows are filled with filler cells.
* The timing of the macros rests on their typical-only views and is an
  estimate.
