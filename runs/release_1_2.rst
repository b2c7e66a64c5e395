Release 1.2
===========

Release 1.2 clocks each SRAM macro through a clock gate of its own and recovers the threshold voltages, hold buffers and clock arrival that release 1.1's layouts gave away, in both revisions. The RTL changes after freeze because of the power report of run ``record_1_1`` (sign-off's power check of release 1.1, broken down in the record Release 1.0 review, section Power): 75.2 mW of 81.3 mW (base) and 82.3 mW (range) was macro power, of which about 43 mW was charged on the macro clock pins at every edge whatever the chip enable. The figures were recorded by run ``record_1_2`` (commit ``18ff20a``, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder), and release run ``release_1_2`` rebuilt the release commit and held its figures to that record (see Release run).

RTL
---

Each of the five SRAM wrappers puts a clock gate (``pfu_clock_gate``) between ``clk`` and its macro's clock pin, with ``scan_en`` as its test enable, and keeps the exact ``ce`` on the macro pin. ``pfu_table``, ``pfu_residency``, ``pfu_waiter_queue`` and ``pfu_fault_queue`` connect ``scan_en`` (commit ``bbb5985``). The tag, sharer, residency and fault-queue macros use their ``ce`` as the gate enable. The waiter banks' ``ce`` waits for ``replay_ready`` in the same cycle, so their gate opens on a superset from the queue's own registers and the decided answer. The first superset (``hold_valid``, ``new_valid`` or a stored record) opened both banks' clocks on 19.7% of the edges of sign-off's power run for writes that never came, since with the queue empty a new record passes the macros. The enable now opens for a new record only while a read is in flight or both output registers are full (commit ``e1ffdc7``), and opened no edge for nothing in the record run. ``pfu.sv`` is unchanged, and ``eco/range.patch`` applies with no offset.

Both revisions passed sign-off's lock, design, bench, coverage and mutant checks (26 of 30 and 19 of 20 in the base, 27 of 30 and 18 of 20 in the range, as in release 1.1), and the project's bench runs. ``make equivalence``, ``make equivalence-routed`` and ``make range-equivalence-routed`` proved the placed and routed netlists equal to their RTL. The bad case of the quiet-macro check (``make -f mk/bench.mk bench-bad-macro``) now ties the bank's gate enable high with its ``ce``, and the gate check's message comes first. One mutant that the checkers inside the design caught before is no longer caught there: with the bank's ``ce`` read term stuck at 1, the gate stays closed on a quiet block, so the macro sees no edge (``tb/README.rst``, section Mutants). The waiter banks' enable is a superset of their ``ce`` by the derivation in the specification's section Memories, and the bench exercises it. It was not proved formally: a first attempt with the equivalence tools stopped on the latch of the gate model and was not carried further.

Clock tree
----------

The clock-tree preparation (``flow/cts_prepare.tcl``) sizes each macro gate to ``ICGx4`` and places it fixed on the nearest free site within 6 um of its macro's clock pin, 1.6 to 1.8 um from it in both revisions. The gated nets are left out of the tree builder, which balances each gate's input with the gate's delay behind it. The macro clock buffers of release 1.1 and the steps that took the macro pins off the tree are gone. Sign-off's electrical check (slew and capacitance at every pin, the macro clock pins' 227 ps included) passed in both revisions.

The arrival at each macro clock pin against the mean arrival of the registers that launch into the macro and capture from it, from the clock-arrival check (``make check-clocks``, ``make range-check-clocks``), as the spread over the 16 macros:

========  ========================  ========================
corner    base, pin less mean       range, pin less mean
========  ========================  ========================
SS        -3.6 to +11.8 ps          -17.3 to -7.1 ps
TT        -8.2 to +8.2 ps           -16.1 to -5.4 ps
FF        -10.7 to +6.6 ps          -16.2 to -3.8 ps
========  ========================  ========================

The range's macro pins come early because its tree is built without a skew bound (see Clock arrival), which leaves the gates' branches as built. An early macro clock adds setup time on the macro read path and takes it from the paths into the macros, where every ``ce``, address and data path keeps at least 87 ps at SS.

Enable timing
-------------

The worst ``ce`` and gate-enable paths at SS, the least slack over the macros of each kind, from ``make report-enable-paths`` (with the tree on placed wires, then routed) and the same script on release 1.1's routed layouts. Slacks in ps, base and range.

============  ==================  ==================  ==================  ==================
macros        1.1 ce, routed      1.2 ce, routed      1.2 enable, placed  1.2 enable, routed
============  ==================  ==================  ==================  ==================
tag           154.4, 176.4        170.3, 141.5        130.8, 98.3         113.1, 78.1
sharer        166.1, 102.3        164.9, 146.8        120.5, 102.0        107.6, 83.0
residency     106.3, 111.3        101.7, 87.4         85.5, 60.3          52.4, 42.7
waiter        200.9, 209.2        213.6, 259.9        325.5, 379.7        280.8, 404.2
fault queue   380.0, 403.4        408.5, 413.0        377.5, 370.6        348.0, 351.3
============  ==================  ==================  ==================  ==================

A gate enable has 50 to 60 ps less than the ``ce`` of the same macro, the gate's delay and the difference between the latch's setup and the macro's. The tightest is residency bank 1's, from ``u_lookup.decided_slots[5]``, at +42.7 ps in the range. The waiter banks' enable comes from registers alone and has more than their ``ce``, which waits for ``replay_ready``.

Threshold voltage
-----------------

The SLVT share of release 1.1 by stage, counted on each stage's DEF without fill, taps and macros, spares included:

================================  ==========  ==========  ==========  ==========
stage                             base, 1.1   range, 1.1  base, 1.2   range, 1.2
================================  ==========  ==========  ==========  ==========
synthesis                         4.7%        9.6%        4.5%        10.3%
placement                         14.9%       18.7%       11.4%       18.9%
clock tree and repair             8.5%        17.5%       6.7%        10.0%
repair after global routing       7.0%        22.6%       9.5%        6.5%
recovery after the last repair                            2.7%        3.5%
================================  ==========  ==========  ==========  ==========

The repair before routing sizes every cell of the design together as soon as one end fails, and swaps cells of paths that meet along with the rest. In release 1.1's range, 40 ends failed after global routing, at -43.5 ps on ``u_residency.u_bank0.u_ram/addr_in[1]``, and the repair resized 7,959 cells, 3,267 of them to another threshold, which took the share from 17.5% to 22.6% while the layout ended at +46.7 ps. In release 1.2 one end failed after global routing in the base and seven in the range, and the repair still swapped 3,356 cells in the base and 7,126 in the range to another threshold. A setup margin of 20 ps in the repair after the tree, tried in the base, still left one end failing there. The cause is therefore met by a recovery step after the last repair (``flow/vt_recovery.tcl``, the hook after global routing): each SLVT cell outside the clock tree returns to LVT, most slack first, and keeps LVT where every path through it still has 25 ps on the global routes. It returned 2,870 of 4,014 SLVT cells in the base and 1,380 of 3,013 in the range. Sign-off measured +28.9 ps (base) and +17.8 ps (range) after it, against 22.6 and 10.4 ps on the global routes. Both shares lie below release 1.0's 3.6% and 10.9%.

Hold buffers
------------

The hold repair's buffers (named ``hold<N>``) by class, from ``make report-hold-buffers`` at FF, where every one of them binds. A buffer is counted in the first class that its worst hold path meets: input port, macro input, scan input, other register. Release 1.1's layouts were built again from commit ``c769e97`` for this count. Their logs give 6,531 and 6,587 insertions, of which 8 and 2 were taken out again by the setup repair after global routing.

=====================  ==========  ==========  ==========  ==========
class                  base, 1.1   range, 1.1  base, 1.2   range, 1.2
=====================  ==========  ==========  ==========  ==========
input ports            1,189       1,034       1,279       1,316
macro inputs           1,218       1,198       1,040       570
scan paths             3,872       4,152       903         790
other register paths   244         201         299         627
total                  6,523       6,585       3,521       3,303
=====================  ==========  ==========  ==========  ==========

* Scan paths. The chains were stitched by location before the tree existed, so 70% of the links that joined flops of two clock leaves needed padding, against 12% of those within a leaf. After the tree each chain is now ordered again leaf by leaf, keeping its flops, first link and last flop (``flow/scan_reorder.tcl``): links across leaves fell from 3,987 to 920 in the base and from 4,432 to 832 in the range.
* Macro inputs. In release 1.1 the macro clock pins came up to 20 ps after their launching registers at FF, and the macros' hold time of 50 ps (derated) took the rest. The balanced macro gates removed most of the skew. The buffers that remain pad the macros' own hold time against short paths.
* Input ports. The constraints give every data input a minimum delay of zero from the reference register's early arrival, with the full derate and no credit for the common clock path, so a port register needs its input buffer and wire to cover its hold time. This class's cause lies in the constraints, not the layout, and it was not changed.
* Other register paths. Their bare hold slack is positive on all but 3 paths in the base and 1 in the range, so they come from the repair's 15 ps margin and its overshoot. The margin was not changed in this release, and the class rose in the range.

Clock arrival
-------------

The range's tree was built with a skew bound of 10 ps and the base's with 20 ps. The tree builder's reserve for routing uses either bound up, so both gave the same trees, and the range's port registers spread over 30.0 ps at SS after routing and their mean arrival lay 12.5 ps after the base's. Smaller sink clusters (32) and a cluster diameter of 20 um each made it worse (30.1 and 44.9 ps of skew, 16 to 30 ps late). A buffer at the base's root brought the means within 1.4 ps but left the range's skew. Without a bound the repair keeps the range's tree as built: the mean arrival at the port registers from the clock-arrival check of the record run is

========  ==========  ==========  ==========  ===============  ===============
corner    base        range       range less  base skew        range skew
                                  base
========  ==========  ==========  ==========  ===============  ===============
SS        276.3 ps    277.8 ps    +1.5 ps     22.3 ps          24.7 ps
TT        206.3 ps    204.8 ps    -1.5 ps     19.4 ps          21.4 ps
FF        167.1 ps    164.1 ps    -3.1 ps     18.3 ps          23.0 ps
========  ==========  ==========  ==========  ===============  ===============

The range's check holds this within 5 ps (``make range-check-clocks``). Its failing case, the core clock 10 ps late at its source against the same layout timed as it stands, fails as it must (``make check-clocks-other-bad``).

Global-route overflow
---------------------

The overflow of the first global route, against the capacity after the platform's 25% cut, as release 1.0 and 1.1 counted it. Release 1.0 had 160 tracks (base) and release 1.1 256 tracks (range).

============================================================  ===================  ===================
base layout                                                   first global route   after the repairs
============================================================  ===================  ===================
gates, recovery and scan order, no change to placement        331 on 303 edges     233 on 232 edges
the table channel at half density during global placement     252 on 227 edges     142 on 141 edges
the table channel at a quarter density (the release)          218 on 208 edges     142 on 141 edges
============================================================  ===================  ===================

By region (``scripts/overflow_regions.py`` on each revision's ``congestion.rpt`` and final DEF):

::

   ========================================================  ==========  ===========  ===========  ============
   region                                                    base edges  base tracks  range edges  range tracks
   ========================================================  ==========  ===========  ===========  ============
   ingress column, x < 14.8 um                               0           0            0            0
   residency channels, x 14.8 to 93.8 um, y < 86.2 um        57          58           38           38
   over residency bank 3 beside the gap, x 90.3 to 93.8 um   40          42           53           54
   5 um gap, x 93.8 to 98.9 um                               79          86           128          147
   over tag ways 0 and 2 beside the gap, x 98.9 to 102.4 um  0           0            8            8
   north strip, y > 86.2 um, x 14.8 to 93.8 um               18          21           17           17
   decision band, y 44.2 to 76.8 um, x 98.9 to 182.2 um      8           8            45           51
   table pin channels, x 98.9 to 182.2 um outside the band   3           3            2            2
   egress column, x > 182.2 um (177.2 by the fault queue)    0           0            0            0
   total                                                     205         218          291          317
   ========================================================  ==========  ===========  ===========  ============

The base's overflow lies in and beside the 5 um channel between the residency and table macros and in the residency channels. Holding the channel to a quarter density moved cells out of it, and part of the overflow moved into the residency channels. The target of 160 tracks was not met after these three layouts. The range's 317 tracks are above release 1.1's 256: its tree without a bound and its 50% channel density were set for the clock arrival, and no layout aimed at the range's overflow was tried. The detailed router routes both revisions with no violation.

Power
-----

``make check-macro-duty`` reads the activity of sign-off's own power run (``test=workload +pclk_ns=10``, TT) for each gate enable and ``ce``, and holds each macro's power to its gated duty times the per-edge energy of its Liberty view plus the view's leakage, within 10%. Every gated clock net had simulated activity in the power run, so the figures are the power analysis's own, on typical-only macro views, and are estimates.

Power on the workload at TT by macro kind, in mW, with the gated duty (the share of ``clk`` edges on which the gates open) of run ``record_1_2``. In release 1.1 every macro drew 2.82 mW from its view whatever the access, in both revisions.

================================  =======  ==========  =====================  ==========  ==========
macros                            count    1.1         gated duty, 1.2        base, 1.2   range, 1.2
================================  =======  ==========  =====================  ==========  ==========
tag                               4        11.28       35.7 to 36.3%,         4.42        4.72
                                                       38.7 to 38.9%
sharer                            4        11.28       31.8 to 32.9%,         4.01        4.47
                                                       36.3 to 36.6%
residency                         4        11.28       13.6 to 15.6%,         2.10        1.90
                                                       12.2 to 13.3%
waiter queue                      2        5.64        0.01%, 0.00%           0.26        0.26
fault queue                       2        5.64        0%, 0%                 0.26        0.26
stated for the IR analysis        16       30.00                              30.00       30.00
all macros                        16       75.2                               41.05       41.60
logic                                      6.1, 7.1                           5.97        6.31
block                                      81.31,                             47.02       47.91
                                           82.29
================================  =======  ==========  =====================  ==========  ==========

Every macro's figure lies within 0.9% of its gated duty times 2.69 mW plus 0.129 mW of leakage, the difference being the views' small pin power, and no gate opened an edge for nothing. Clocked on every edge, the same views would give 45.10 mW.

The fault queue halves stayed closed through the workload, and the waiter banks opened on 0.01% of the edges, because in the workload every answer passes the waiter queue's macros and no fault record waits for credits. The 30 mW that the sign-off configuration states for the IR analysis (2 mW for each 256-word macro and 1 mW for each 128-word one) is still in each total and does not follow activity.

Spare cells
-----------

The 448 spares are the same in both revisions, by name, cell, place and orientation (``make range-check-macros``), and every own spare check passed in both. Each group goes to the free spot nearest its tile's placed cells, so 8 of the 14 groups stand up to 3.0 um (in x and y together) from their places in release 1.1.

Record run
----------

Run ``record_1_2``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``18ff20a`` with an empty build folder. Both sign-off runs passed and wrote their figures to ``runs/signoff.csv``, and every own check of both revisions passed. ``make views`` then failed on the base in the ``shift`` mode: the west readies' worst setup path now started at ``rst_n``, whose bound ignores clock latency, so the plain output figures of the hand-off constraints read those 7 ports 53.9 ps (SS), 33.1 ps (TT) and 22.0 ps (FF) looser than sign-off's. The resets were already left out of the comparison as inputs. Their paths to the outputs are now false in both slack sessions (commit ``7b53f69``), and ``make views`` on the same layouts then passed every check of both revisions, with the failing cases failing as they must.

::

    SIGNOFF PASS pfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfu-range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  shift SS: 7 of 1798 port slacks off sign-off's by more than 4.03 ps (ack_ready setup +53.90 ps, ...)

The layouts of this run are byte-identical to those that the working checkout built from the same commit, on which the figures of the sections above were measured.

Release run
-----------

Run ``release_1_2``: ``make signoff`` from a clean checkout of commit ``725bde5`` with an empty build folder, in a folder beside the locked limits, exited 0 after 45 minutes. ``record`` held 19 figures of the base and 20 of the range to run ``record_1_2``, every own check and report of both revisions passed, and ``make views`` passed every check of both revisions with the same port-slack differences as on the layouts of run ``record_1_2`` (largest 3.02 ps in the base and 2.72 ps in the range, each within its measured distance and 1 ps).

::

    SIGNOFF PASS pfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfu-range: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs of both revisions are byte-identical to those of run ``record_1_2``. The GDS files have the same size and differ only in the dates of their records; KLayout's layout comparison finds them identical. The layouts of this run, for later runs to compare with:

::

    85c00d165bb95ca699c98887599c2fbb6515a1ae00637924000a6d255dfd4d1f  base 6_final.def
    000dffe28c9850d2cc13763319a232a84649d944b82a7454e6298f7fb8b23e4e  base 6_final.gds
    5fb00bfad3f731ed22050082f50c2cfb0f86ef62040ffdb961961ec51ded640d  range 6_final.def
    776e057097342ca9d82ad8bea59f7bace29bd9dc3bdb2a8d147828b43c1feead  range 6_final.gds

The GDS checksums change with every rebuild, since a GDS stream carries the dates of its library and structures. The same files read with those dates set to zero (``scripts/gds_digest.py``, run on this run's files and on those of run ``record_1_2``, which gave the same digests):

::

    d9342147b280229a959145701607db35e852af9b5789d4ce6a927b90dc7b3f79  base 6_final.gds without dates
    454149a5f2dc1c470ec97c154761dad80db31d9ad5694c4148a87c537a93eb29  range 6_final.gds without dates

CI (``.ci/run`` on a fresh clone of commit ``7934715`` with an empty home folder) passed 12 checks and failed none in 460 s, and on ``18ff20a`` in 661 s while run ``record_1_2`` ran beside it.

Before and after
----------------

The layouts against release 1.1 (run ``record_1_1``; hold buffers counted on release 1.1's layouts built again, overflow at the first global route). Placed cells are the final DEF's cells without fill, decap cells, taps, macros and spares.

========================================  ==============  ==============  ==============  ==============
figure                                    base, 1.1       base, 1.2       range, 1.1      range, 1.2
========================================  ==============  ==============  ==============  ==============
power on the workload at TT               81.31 mW        47.02 mW        82.29 mW        47.91 mW
of it macros (views and stated)           75.2 mW         41.05 mW        75.2 mW         41.60 mW
of it logic                               6.1 mW          5.97 mW         7.1 mW          6.31 mW
SLVT share (own check)                    7.0%            2.7%            22.6%           3.5%
hold buffers                              6,523           3,521           6,585           3,303
mean clk arrival at port registers, SS    273 ps          276.3 ps        313 ps          277.8 ps
setup at SS                               +47.4 ps        +28.9 ps        +46.7 ps        +17.8 ps
hold                                      +11.6 ps        +12.3 ps        +11.3 ps        +7.5 ps
port-register skew at SS (own check)      24.5 ps         22.3 ps         25.4 ps         24.7 ps
global-route overflow, tracks on edges    223 on 197      218 on 208      256 on 243      317 on 291
wire length (sign-off)                    466,433 um      471,669 um      512,544 um      512,701 um
placed cells                              44,965          41,828          50,466          46,263
cell area (sign-off, spares included)     6,337.9 um2     6,084.6 um2     6,893.1 um2     6,569.8 um2
utilization (own check)                   50.0%           50.0%           53.8%           54.0%
static IR drop, worst rail                2.51%           1.34%           2.53%           1.38%
========================================  ==============  ==============  ==============  ==============

The release 1.1 arrivals are those of its hand-off views. The placed cells fell with the hold buffers, and the IR drop with the macros' power. Setup slack fell, partly because the recovery step gives slack above 25 ps back as LVT cells. The range's worst path at +17.8 ps lies below that margin, so the recovery did not touch it.

Worst paths
-----------

Setup at SS in ``func``: ``replay_ready`` to ``u_waiter_queue.release_ready`` at +28.9 ps in the base, an input with a 450 ps outside budget through the waiter queue's pop, and ``u_waiter_queue.count_replay`` to ``u_registers.g_counter[10].value[31]`` at +17.8 ps in the range, the carry of an event counter. Hold at FF: ``u_lookup.read_miss[43]`` to ``u_lookup.decided_miss[18]`` at +12.3 ps in the base and ``u_lookup.capture_miss[21]`` to ``u_lookup.decided_miss[21]`` at +7.5 ps in the range, register to register within the lookup pipeline, where the hold repair's 15 ps margin left the least. Release 1.1's worst setup path, ``invalidate_ready`` to the tracker's install order count, no longer leads.

Pictures
--------

``doc/images/pfu_layout.png`` and ``doc/images/pfu_range_layout.png`` show the routed layouts of the record run, and ``doc/images/pfu_floorplan.svg`` the routed base. They were drawn by ``make layout-picture range-picture floorplan-picture`` from layouts byte-identical to the record run's.

Not run or not met
------------------

* The base's global-route overflow is 218 tracks at the first global route, above release 1.0's 160, after three layouts of the table channel (open, half and quarter density). The range's is 317 tracks, above release 1.1's 256, and no layout aimed at it was tried. Both stay listed, with the region table above.
* Hold buffers at input ports and on other register paths rose in one or both revisions. The first class comes from the constraints, the second from the repair's 15 ps margin, which was not changed.
* The range's macro clock pins come 4 to 17 ps before their registers' mean, and ``pclk`` reaches its APB registers about 16 ps before the base's. Only ``clk`` is held to the base's arrival.
* The waiter banks' gate enable is not proved to be a superset of their ``ce``, and the workload barely exercises the waiter and fault queue macros, whose gates are exercised by the other bench runs.
* The mutant with the upper waiter bank's ``ce`` read term stuck at 1 is no longer caught by the checkers inside the design.
* A first layout with the RTL gate left as placed by synthesis got a buffer from the tree builder behind the gate. It passed sign-off's slack and electrical checks (+41.4 and +7.7 ps) but was not carried further, because the plan sizes the gate itself.
* Macro timing and power rest on typical-only views and are estimates. No metal-only change was made on the release layouts.
