Release 1.1
===========

Release 1.1 is commit ``34f720b``. It holds release 1.0 with 448 spare cells for metal-only changes in both revisions: 14 groups of one mix, placed by ``flow/spares.tcl`` after the base's global placement and copied by name, cell, place and orientation into the range. The base RTL, the range patch, the testbench, the constraints, the pins and their order, the outline and the macro places are those of release 1.0. The flow also moves each macro's clock buffer beside the leaf buffer that feeds it (``runs/spare_cells.rst``). The figures were recorded by run ``record_1_1`` (commit ``6b30fa7``, the whole sign-off of each revision with ``--record`` on the same layouts), and the release bars hold them to that record.

First release run
-----------------

Run ``release_1_1_first``: ``make signoff`` from a clean checkout of commit ``ecb3082`` with an empty build folder. It exited 2 after 101 minutes. The layouts came out byte-identical to those of run ``record_1_1``, both sign-off runs passed with the release bars, and every own check of both revisions passed. ``make views`` built the views of both revisions and then failed its port-slack comparison on the range at SS, where 738 of 1,798 port slacks under the hand-off constraints differed from sign-off's by 3.66 ps against a fixed tolerance of 3 ps (``ack_clients[0]`` hold, and every other such port by the same amount).

::

    SIGNOFF PASS pfu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfu-range: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    FAIL  func SS: 738 of 1798 port slacks off sign-off's by more than 3 ps (ack_clients[0] hold -3.66 ps, ...)
    FAIL  shift SS: 738 of 1798 port slacks off sign-off's by more than 3 ps (ack_clients[0] hold -3.67 ps, ...)

The hand-off constraints count the port budgets from the mean arrival at the port registers, and sign-off's constraints from one reference register near the mean arrival of all registers. The slacks differ by the distance between the two, which was about 2 ps in release 1.0 and is 3.66 ps in the range's new clock tree at SS. The comparison now measures that distance at each corner, from the reference register that the sign-off constraints name, and allows it and 1 ps more (commit ``34f720b``). Run again with ``make views`` on the layouts of this run, every slack difference equals the measured distance, all twelve comparisons pass, and the failing case (an input budget 10 ps longer, 7.52 ps off against 4.66 ps allowed) still fails.

``lock`` was not applicable because the clean checkout stood in a folder without the locked limits beside it. ``signoff run --only lock`` on both configurations at the same commit in the project's own folder passed.

Release run
-----------

Run ``release_1_1``: ``make signoff`` from a clean checkout of commit ``34f720b`` with an empty build folder, in a folder beside the locked limits, exited 0 after 87 minutes. The layouts came out byte-identical to those of runs ``record_1_1`` and ``release_1_1_first``, ``record`` held 19 figures of the base and 20 of the range to the record, every own check of both revisions passed with the lines below, and ``make views`` passed every check with the figures given under Hand-off views.

::

    SIGNOFF PASS pfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfu-range: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

::

    base (make own-checks)                                range (make range-own-checks)
    PASS  scan shift: 8 chains, 6590 flops                PASS  scan shift: 8 chains, 6831 flops
    PASS  reset: no control output unknown                PASS  SLVT share 22.6% of 50914 cells, limit 25%
    PASS  SLVT share 7.0% of 45413 cells, limit 25%       PASS  utilization 53.8% with the spares, target 54 +- 2%
    PASS  utilization 50.0% with the spares, target 50    PASS  port register skew within 30 ps at SS, TT, FF
    PASS  port register skew within 30 ps at SS, TT, FF   PASS  macros: all 16 keep the base's instance name,
    PASS  spare names, spare mix, spares fixed, group           location and orientation
          numbers, tile groups, spare keep-outs, spare    PASS  spares: all 448 keep the base's instance name,
          ties, spare outputs                                   master, location and orientation
    PASS  spare reach 21.53 um from a cell outside the    PASS  spare checks as for the base; reach 21.63 um
          channels to the nearest group (at most 25 um)

These are the lines of both release runs, which were the same. The floorplan check of the base (11 items) passed as well.

Before and after
----------------

The layouts against release 1.0 (run ``release_1_0``, commit ``96ea16c``). Placed cells are the final DEF's cells without fill, decap cells, taps, macros and spares.

========================================  ==============  ==============  ==============  ==============
figure                                    base, 1.0       base, 1.1       range, 1.0      range, 1.1
========================================  ==============  ==============  ==============  ==============
placed cells                              43,502          44,965          50,029          50,466
spare cells                               0               448             0               448
cell area (sign-off, spares included)     6,202.5 um2     6,337.9 um2     6,832.2 um2     6,893.1 um2
utilization (own check)                   49.5%           50.0%           53.4%           53.8%
setup at SS                               +25.3 ps        +47.4 ps        +30.2 ps        +46.7 ps
hold at FF                                +9.8 ps         +11.6 ps        +11.5 ps        +11.3 ps
global-route overflow, tracks on edges    160 on 147      223 on 197      290 on 274      256 on 243
die above what detailed routing can fill  1.1%            1.1%            0.4%            0.3%
wire length (sign-off)                    454,775 um      466,433 um      515,996 um      512,544 um
power on the workload at TT               81.31 mW        81.31 mW        82.05 mW        82.29 mW
static IR drop, worst rail                2.51%           2.51%           2.52%           2.53%
port-register skew at SS (own check)      23.6 ps         24.5 ps         24.2 ps         25.4 ps
SLVT share (own check)                    3.6%            7.0%            10.9%           22.6%
========================================  ==============  ==============  ==============  ==============

The placed cells rose by 1,463 in the base and 437 in the range, most of them hold buffers (the hold repair placed 6,531 in the base against 5,504 in release 1.0, and 6,587 in the range against 6,338). The base's overflow rose in the 5 um gap between the residency macros and the table rows, where no spare stands, and ``runs/spare_cells.rst`` gives it by region with its cause. The power of the logic is 6.1 mW in the base and 7.1 mW in the range (6.9 mW in release 1.0), the rest being the macros' 75.2 mW.

Worst paths
-----------

Both moved. Setup at SS in ``func``: the worst path of each revision is now ``invalidate_ready`` to ``u_tracker.order_count[5]``, an input with the largest outside budget (550 ps) through the tracker's install order count, at +47.4 ps (base) and +46.7 ps (range). The event counters' carries, which were the base's worst in release 1.0 at +25.3 ps, no longer lead. Hold at FF: ``ack_clients[14]`` to ``u_tracker.ack_held_clients[14]`` at +11.6 ps (base) and ``ack_clients[11]`` to ``u_tracker.ack_held_clients[11]`` at +11.3 ps (range), an input port through its buffer with a minimum external delay of zero, as in release 1.0.

Hand-off views
--------------

``make views`` with the measured comparison, on the layouts of the first release run, wrote the views of both revisions and passed every check: all 903 ports in each LEF, all 901 signal ports in each of the six Liberty views of each revision, the port slacks of the hand-off constraints within the measured distance and 1 ps of sign-off's, and identical abstracts (outline, 903 pins with their layers and shapes, 13 obstructions).

======  ========  ==========================================  ==========================================
mode    corner    base: largest difference, of it distance    range: largest difference, of it distance
======  ========  ==========================================  ==========================================
func    SS        2.18 ps, 2.18 ps                            3.66 ps, 3.66 ps
func    TT        1.86 ps, 1.85 ps                            2.45 ps, 2.45 ps
func    FF        0.59 ps, 0.59 ps                            0.72 ps, 0.72 ps
shift   SS        2.19 ps, 2.18 ps                            3.67 ps, 3.66 ps
shift   TT        1.86 ps, 1.86 ps                            2.45 ps, 2.46 ps
shift   FF        0.59 ps, 0.59 ps                            0.73 ps, 0.73 ps
======  ========  ==========================================  ==========================================

Run again on a replacement machine
----------------------------------

Run ``release_1_1_repro``: ``make signoff`` from a clean checkout of commit ``1315534`` (which differs from ``34f720b`` in records and documents only) with an empty build folder, on a replacement machine of the same kind with Debian 13 and the tool versions that ``tools/README.rst`` gives, exited 0 after 95 minutes with the same lines as run ``release_1_1``:

::

    SIGNOFF PASS pfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfu-range: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` held 19 figures of the base and 20 of the range to run ``record_1_1`` within the release bars, and every figure of this record's tables that the sign-off reports give (setup +47.4 and +46.7 ps, hold +11.6 and +11.3 ps, 81.31 and 82.29 mW, 2.51% and 2.53%, cell areas and wire lengths) came out the same. Every own check of both revisions passed with the lines above (skew 24.5 ps at SS, spare reach 21.53 um, SLVT 7.0% and 22.6%, utilization 50.0% and 53.8%), and ``make views`` passed every check with the differences of the table above. The earlier runs kept no checksums of their layouts, so byte identity with them was not checked. The layouts of this run, for later runs to compare with:

::

    a4b3ab0183aecb8beaf44427f03c442f30c5923fcba4d2c790d57d0481c10188  base 6_final.def
    1c6a40c56b9e1c05095bb6556cc018b71cbe45dd53edbaf85aae8dc8a9805e8e  base 6_final.gds
    ec4f9f6eff36ac527b9f0b2d92a0144c9cf69c9226db4088223bb252052ad4d9  range 6_final.def
    d4d4d658182b88f5c920db9e8ad16a8e4e6f3fe59b4a2d8e17aba525ab36f524  range 6_final.gds

On the same machine, CI (``.ci/run`` on a fresh clone of ``1315534`` with an empty home folder) passed 12 checks and failed none in 725 s.

Not run or not met
------------------

The base's global-route overflow is higher than release 1.0's. The cells in the pin channels and the gap lie up to 62 um from a spare group. The range's SLVT share rose to 22.6% under the limit of 25%, and the cause in the timing repair was not traced. No metal-only change was made on the release layouts; the procedure in the integration notes and its base-layer check were tried on copies of the base's final GDS only (``make check-base-layers-bad``).
