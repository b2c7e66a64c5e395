Release 1.5.1
=============

Release 1.5.1 lays out the 1.05 GHz grade's range of release 1.5 (level ``pfu-range-fast-repair``) anew, because run ``record_1_5`` found it over the specification's cell count (36,484 synthesized cells against 36,400) and its mean clock arrival at the port registers -4.9, -8.1 and -9.7 ps from its base's at SS, TT and FF against 5 ps, two figures that release 1.4's grade range met. The RTL, the constraints, the floorplan and the three other levels of release 1.5 are unchanged: their final DEFs and release 1.2's base rebuild byte-identical.

Synthesis
---------

The repair's few lines of RTL draw the synthesized cells anew, and at 952 ps the grade range's draw at the default effort came out 258 cells above release 1.4's (36,226), while the grade's base, from the same repair, came out 3 cells above. Three syntheses of the repaired range sources with the grade's constraints, run beside the flow at commit ``67ecf4f`` (cells as sign-off counts them, without the 16 macros):

================================  ==========  ==========  ==================================================
synthesis                         cells       area um2    synthesis estimate of the layout at 952 ps
================================  ==========  ==========  ==================================================
default effort (release 1.5)      36,484      16,216      met with 4 ps to spare
four draws, the best kept         36,252      16,193      met with 2 ps to spare
high effort                       34,443      16,110      met with 1 ps to spare
================================  ==========  ==========  ==================================================

The range level is now synthesized at high effort (``RANGE_SYNTH_EFFORT`` in ``mk/repair.mk``, read by the synthesis script), which leaves the widest margin under the bound; the other levels keep the default, whose netlists are byte-identical to release 1.5's. The high-effort netlist was proved equal to the RTL before layout, and the routed netlist after it.

Clock tree
----------

With the smaller netlist, the tree builder gave the range a tree one level shallower than the base's (seven or eight cells, buffers and a clock gate, from the port to a port register, against eight or nine), and with release 1.4's root (``BUFx8``) alone the range reached its port registers 24.4, 18.9 and 15.5 ps before its base at SS, TT and FF (sign-off's extraction, port skew 13 to 15 ps). The gap follows the corners as cell delay does, so a cell ahead of the root closes it at all three, where the root's size moves the slow corner alone (release 1.5's trial of ``BUFx4f``). The step after the tree (``eco/fast/cts_finish.tcl``) can now put cells between the clock port and the root, beside the root (``PFU_CLOCK_ROOT_DELAY``). Three choices, sized from the kit's timing views, were each laid out once from the same placement and timed with the kit's extraction rules, which on the layout without a delay read within 1.6 ps of sign-off's:

==================================  ==========================================
cells ahead of the root             mean arrival against the base, SS TT FF
==================================  ==========================================
``HB1xp67``                         +1.6  -1.1  -2.2 ps
``BUFx4f_SL``, ``BUFx4f_SL``         +5.4  +2.9  +2.1 ps
``BUFx6f_SL``, ``BUFx3_SL``          +7.0  +5.0  +4.4 ps
==================================  ==========================================

``HB1xp67`` came nearest at every corner and was kept. It is one of the kit's delay cells, which the kit's flow bars from its repair; here it is placed by name beside the root, and nowhere else.

Those three layouts showed a fault of the step after the tree: its walk of the core clock's tree counted only ``BUF`` and ``INV`` cells as buffers, stopped at the delay cell, and gave no trunk net the double rule (none, against 106 in release 1.5's first layout of the grade range). HB cells now count as buffers, as in the scan scripts (``7b202ab``); no other level has one on its tree, so their layouts are unchanged. With the trunk's 96 nets on the double rule, the range lies +1.1, -1.5 and -2.5 ps from its base by sign-off's extraction.

Sign-off
--------

Run ``record_1_5_1``. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``7b202ab`` with an empty build folder rebuilt release 1.2's base and the four layouts in about 14 minutes, in two lanes, and ``scripts/signoff_all.sh --record`` signed them off with the own checks and views beside them; the whole exited 0 after 107 minutes::

    SIGNOFF OPEN pfu-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pfu-range-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pfu-fast-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pfu-range-fast-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The one open item at each level is the resolution rate's goal (``signoff/pending``). At the grade range the goal ``synth_cells`` passed with 34,443 cells, and every own check passed (``make range-fast-repair-own-checks``, with the routed netlist proved equal to the RTL)::

    PASS  port register skew within 30 ps at SS, TT, FF, mean arrival within 5 ps of the other revision's

    corner ports mean ps  other ps difference
    SS             290.5     289.4       +1.1
    TT             213.1     214.6       -1.5
    FF             169.7     172.2       -2.5

The own checks of the three other levels and ``make views`` passed as well. ``make range-fast-repair-own-checks-bad``, run in the same build after it, saw each of the grade range's three failing cases fail as it must. Final DEFs (SHA-256)::

    52435a73f18037ee3c8bac3279d9b33c7506510abb4f51a9443266701ccef9c3  repair 6_final.def
    135729b7893fcd9639170dcdccdadc389ca2f3447db6d6df0d905cc33aa2531c  range-repair 6_final.def
    8ab322b51efb19e056c7095d3fdede55b8b2508e81b96571080e7b2998bf4369  fast-repair 6_final.def
    5b08471caa416ed9d9f187302855024aefbee9f035e545aa34728e95bace2033  range-fast-repair 6_final.def

The first three are byte-identical to run ``record_1_5``'s, and so are their sign-off figures in ``runs/signoff.csv``; release 1.2's base DEF matches its recorded checksum. CI (``.ci/run`` on a fresh clone with an empty home folder) passed 22 checks and failed none in 821 s on ``7b202ab``, beside the run's layouts; it had passed 22 of 22 in 806 s on ``0838da1``, before the trunk's rule was mended.

A first ``make signoff SIGNOFF_ARGS=--record`` of ``0838da1`` was stopped during its first sign-off run, when its grade range's log showed no trunk net on the double rule (see Clock tree); its layouts of the three other levels were byte-identical to these.

Before and after
----------------

Release 1.5's grade range (run ``record_1_5``) against release 1.5.1's (run ``record_1_5_1``). Skew, arrivals, SLVT and hold buffers are the own checks'; overflow is the router log's (``tools/logs/repair.txt``); the rest is sign-off's.

==============================  =====================  =====================
figure                          1.5 grade range        1.5.1 grade range
==============================  =====================  =====================
synthesized cells               36,484                 34,443
placed cells                    47,638                 45,013
setup at SS                     +26.0 ps               +19.3 ps
hold at FF                      +9.3 ps                +8.1 ps
port-register skew at SS        28.8 ps                17.1 ps
range arrival, SS TT FF         -4.9 -8.1 -9.7 ps      +1.1 -1.5 -2.5 ps
trunk nets on the double rule   106                    96
SLVT share                      6.4%                   5.1%
utilization with the spares     54.2%                  53.2%
overflow, first global route    565                    176
wire length (um)                525,643                489,866
hold buffers                    3,002                  2,995
power                           49.1 mW                48.8 mW
static IR drop                  1.48%                  1.60%
mutants (control)               27/30 (18/20)          27/30 (18/20)
==============================  =====================  =====================

The smaller netlist places at 53.2% and routes with less overflow and wire. Its worst setup path at SS has 6.7 ps less slack than release 1.5's, and its hold 1.2 ps less,; the threshold recovery put 4,420 of its 6,699 SLVT cells back to LVT at global route.

What failed or went unchecked
-----------------------------

* The resolution rate of the workload run at a round trip of 82 cycles, in all four levels (listed; run ``round_trip_sweep``). Nothing was changed for it.
* The three delays were tried on one layout each, with the trunk at the default rule (the fault above), and timed with the kit's extraction rules; the kept one was timed again with sign-off's extraction only on the final layout, where it lies 2.5 ps inside the bound at FF.
* The grade range's own failing cases were run after the record run; the three other levels' own failing cases were not run again, since their layouts and checks are release 1.5's.
* No release run was made after ``record_1_5_1``.
* The overflow aims of release 1.2's plan stay missed at the three other levels.
* Macro timing and power rest on typical-only views, derated by 10%, and are estimates.

Pictures
--------

``doc/images/pfu_range_fast_repair_layout.png``, drawn by ``make repair-pictures`` from the new layout.
