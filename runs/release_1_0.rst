Release 1.0
===========

Release 1.0 is commit ``96ea16c``. It holds both revisions of ``pfu``: the base, whose RTL was frozen at ``5c36cb0``, and the range, the final RTL drop, as ``eco/range.patch`` on a copy of the base RTL and bench. Each comes with its constraints, layout scripts and settings, sign-off configuration and own checks, and ``make views`` builds its hand-off views from them.

``make signoff`` ran from a clean checkout of ``96ea16c`` with an empty build folder and exited 0 after 91 minutes. It built the base from its RTL to GDS (3 minutes) and the range as an ECO on the base's final database (3 minutes), then ran the whole sign-off of the base with ``--release`` (35 minutes), the base's own checks (8 minutes), the whole sign-off of the range with ``--release`` (32 minutes), and the range's own checks and ``make views`` (9 minutes together). The pending list is empty, so the release bars leave nothing open.

::

    SIGNOFF PASS pfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfu-range: 30 passed; not applicable: antenna, rebuilt, levels, faults

The range's extra check is ``frozen`` (outline, pins, macro places and grid held to the base's). ``record`` held 19 figures of the base and 20 of the range within 2% of ``runs/signoff.csv``.

Two runs came before it. The first (from commit ``176a479``) built both layouts and stopped at the first sign-off run with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, since ``make signoff`` gave ``--record`` together with ``--release``. ``make signoff`` now gives ``--release`` alone (commit ``5928c41``), and a power run alone with ``--record`` on the byte-identical base layout wrote the base's power figure (81.3 mW), which the record of run ``signoff_both`` lacked. The second, run ``release_candidate`` from commit ``1a5c9c8``, gave SIGNOFF PASS for both revisions (29 and 30 checks), every own check passed and ``make views`` passed. Its range bench then still sent one range in 64 answers in the workload's mixed phase, twice the share that the specification derives as sustainable, and passed there by the draw (run ``bench_range_share``). With the share at one in 128 (commit ``f553cfa``) the whole release was run again, and this record is of that run. The layouts of the two runs are byte-identical, and only the range's bench figures and power moved.

Own checks
----------

::

    base (make own-checks)
    PASS  scan shift: 8 chains, 6590 flops
    PASS  reset: no control output unknown
    PASS  SLVT share 3.6% of 43502 cells, limit 25%
    PASS  utilization 49.5%, target 50 +- 2%
    PASS  port register skew within 30 ps at SS, TT, FF

    range (make range-own-checks)
    PASS  scan shift: 8 chains, 6831 flops
    PASS  SLVT share 10.9% of 50029 cells, limit 25%
    PASS  utilization 53.4%, target 54 +- 2%
    PASS  port register skew within 30 ps at SS, TT, FF
    PASS  macros: all 16 keep the base's instance name, location and orientation

The floorplan check of the base (11 items) passed as well.

Hand-off views
--------------

``make views`` wrote, for each revision under ``build/views/base`` and ``build/views/range``, the GDS, the routed and the scan-inserted placed netlists, the abstract LEF, SPEF at SS, TT and FF (one extraction, since one set of RC rules serves every corner), Liberty and stand-alone SDC of ``func`` and ``shift`` at SS, TT and FF (each in a session of its own), and the runs table. Its checks passed for both revisions:

::

    PASS  pfu.lef: all 903 ports
    PASS  pfu_func_SS.lib: all 901 ports                (and the five other views)
    PASS  func SS: setup and hold of 899 ports within 3 ps of sign-off's (largest 2.03 ps, scan_in[0] hold)
    PASS  shift SS: setup and hold of 899 ports within 3 ps of sign-off's (largest 2.04 ps, relay_data[23] hold)
                                                        (base; range largest 1.48 ps, invalidate_data[45] setup)
    PASS  outline: FOREIGN pfu 0 0, CLASS BLOCK, SIZE 193.968 BY 120.96
    PASS  pin names: the same 903
    PASS  pin shapes and layers: all 903 pins alike
    PASS  obstructions: 13 shapes

Figures against the earlier records
-----------------------------------

Both final DEFs are byte-identical to those of run ``signoff_both`` (commit ``4cd16b3``), since nothing that the layouts read has changed since. The layout figures are therefore equal to that run's, and to those of run ``release_candidate``. The base's timing, cell and wiring figures also equal those of run ``signoff_skew`` (commit ``736125e``), the last base sign-off before the range. Its power is 0.1 mW lower than there, on a workload whose bench has changed since (``pclk`` pinned at 10 ns for the power run, assertions, chained range runs). The base bench's figures did not move. In the range, the workload's share of one range in 128 moved the rate of ranges alone from 77.1 to 77.4 cycles a range and the power from 82.0 to 82.1 mW, and the intervals and latencies stayed at 2, 4, 6 and 2 cycles.

===================================  ==============  ==============  ==============  ==============  ==============
figure                               signoff_skew    signoff_both    release_1_0     signoff_both    release_1_0
                                     base            base            base            range           range
===================================  ==============  ==============  ==============  ==============  ==============
verdict                              PASS            FAIL (power,    PASS            PASS (working   PASS
                                                     ir)                             checkout)
setup slack (SS, ``func``)           +25.3 ps        +25.3 ps        +25.3 ps        +30.2 ps        +30.2 ps
hold slack (FF)                      +9.8 ps         +9.8 ps         +9.8 ps         +11.5 ps        +11.5 ps
power on the workload                81.4 mW         81.3 mW         81.3 mW         82.0 mW         82.1 mW
                                                     (rerun)
static IR drop, worst rail           2.51%           2.51% (rerun)   2.51%           2.52%           2.52%
placed cells                         43,502          43,502          43,502          50,029          50,029
wire length                          454,775 um      454,775 um      454,775 um      515,996 um      515,996 um
router violations                    0               0               0               0               0
mutants caught (all, control)        26/30, 19/20    26/30, 19/20    26/30, 19/20    27/30, 18/20    27/30, 18/20
lines and branches covered           99.8%, 99.7%    99.8%, 99.7%    99.8%, 99.7%    99.8%, 99.8%    99.8%, 99.8%
bench intervals and latencies        2, 4, 6, 2      2, 4, 6, 2      2, 4, 6, 2      2, 4, 6, 2      2, 4, 6, 2
ranges alone (cycles a range)                                                        77.1            77.4
===================================  ==============  ==============  ==============  ==============  ==============

The worst paths of each revision, which did not change, are in ``signoff_both.rst``.

Of the power on the workload, 75.2 mW in each revision is macro power that does not follow activity: 45.2 mW that the macros' Liberty views charge whatever the access, and the 30 mW of the configuration's per-macro figure. The logic takes 6.1 mW (base) and 6.9 mW (range). The record Release 1.0 review, section Power, breaks both figures down from this run's power report.

What was not checked
--------------------

These come from the notes of the two sign-off runs and hold for both revisions. The macros have typical-only timing views and no layout, so every path through a macro is an estimate, DRC and LVS take them as their LEF pins, and their power is what Liberty and the configuration state. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The DRC deck ran on 52 of the die's 260 windows, and 41,971 markers in the base (44,721 in the range) lie in rules that stock blocks break too and were not judged. Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the scan outputs out, and 5 compare points of each (``u_registers.rdata_core[16]`` to ``[18]`` and two more bits of the APB read data) rest on 20,000 random cycles rather than a proof. Power leaves glitches out. The reset synchronizer's input ``rst_n`` is listed as a crossing with its reason and not verified. The survivors of the mutant check are those of ``signoff_both``, with the reasons in the bench description.

The commits after ``1a5c9c8`` change the bench and the documents, not the RTL or the layout, and are not part of release 1.0.
