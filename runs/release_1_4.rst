Release 1.4
===========

Release 1.4 is a 1.05 GHz grade of release 1.3's logic in both revisions, for the chip's faster part: new full-layer layouts at a core clock of 952 ps, in release 1.2's outline and with its pins, signed off at the levels ``pfu-fast`` and ``pfu-range-fast`` against the grade's limits (``signoff/pfu_fast.limits.toml``). The 1.0 GHz levels ``pfu``, ``pfu-range``, ``pfu-metal1`` and ``pfu-range-metal1``, their sources, settings and layouts are unchanged. The specification's section 1.05 GHz grade gives the targets, and the design review's rows G1 to G4 the findings on the plan.

Run ``record_1_4`` signed off the two grade levels with ``--record`` on the layouts of commit ``15b9469`` (built by ``make fast-gds range-fast-gds``), which wrote their rows of ``runs/signoff.csv``, and ran both levels' own checks and failing cases. The four 1.0 GHz levels were not signed off again in that run: their rows stay those of run ``record_1_3``, and their layouts are byte-identical to release 1.3's (the checksums in the release 1.3 record).

Trial and RTL decisions
-----------------------

The trial record (Trial of the 1.05 GHz grade) holds the trial. The grade's base was synthesized at 952 ps and taken through the tree and its repair to global route on release 1.2's floorplan and on three floorplans of the grade, and the range as an ECO on each. No end failed after the tree and its repair or at global route on any of them, and every routed layout timed by sign-off met setup at SS, so no report shows a path that layout cannot close. The grade has no RTL change: there is no ``eco/fast.patch``, no multicycle path and no bench patch of the grade (``eco/fast_bench.patch``), its RTL is release 1.3's patched RTL in both revisions, and no register was added or removed between the west port registers and the east output registers. The history's -19.0 ps for release 1.3's layout timed at 952 ps came from a layout repaired against 1,000 ps; repaired against 952 ps from synthesis on, the same RTL closed with 2.0% of the base's cells in SLVT.

Floorplan and layout changes
----------------------------

Each change with its cause and its figures, from the trial record:

=====================================================  ==============================================================  =====================================================================
change                                                 cause                                                           before and after
=====================================================  ==============================================================  =====================================================================
gap between residency and table macros 5 to 8 um,      the overflow of release 1.2's floorplan at 952 ps (456 tracks   base: 456 to 213 tracks at the first global route, worst setup at
tag, sharer and waiter pin channels 5 to 4 um          in the base), 224 of them in and beside the gap; the table      global route +11.7 to +12.8 ps; range: 517 to 600 tracks (540 before
                                                       channels overflowed by 0 to 13 tracks                           the root was sized)
the gap's width not out of the port columns            with it the egress column (8.4 um) had no room for one spare    spare groups 13 to 14; range overflow 911 to 540 tracks
                                                       group, and the range overflowed 911 tracks
residency channels kept at 6 um                        at 7 um (out of the gap) both overflowed more                   base 294 and range 1,154 tracks at 7 um, against 213 and 540
range: clock tree root ``BUFx12f`` to ``BUFx8``        the range reached the port registers 9.7, 6.7 and 4.5 ps        -2.6, -2.1 and -1.1 ps; port skew 29.4 ps at SS
                                                       before the base at SS, TT and FF
input buffers put back after the tree's repair         the repair removed the buffer of ``rst_n`` in the first         sign-off's electrical check fails without it and passes with it
                                                       range layout
=====================================================  ==============================================================  =====================================================================

The macros keep their order, orientation and row; the table rows and queues stand 3 um further east than in release 1.2. The spare cells are release 1.1's 14 groups of the same mix, placed anew by the same rules. The range is an ECO on the grade's base final database, as at 1.0 GHz. The clock gates, the tree with its bounds, the threshold recovery, the scan order by clock leaf and the hold repair are release 1.2's, with the hold margin of 15 ps and the recovery margin of 25 ps kept after the trial; the only latency built on purpose is the range's root size, which serves no register path.

Sign-off
--------

Run ``record_1_4``: ``signoff run signoff/pfu_fast.toml --record``, then ``signoff/pfu_range_fast.toml --record``, one after the other (about 20 and 25 minutes). SIGNOFF PASS for ``pfu-fast`` and ``pfu-range-fast``, 29 checks passed each (not applicable: antenna, rebuilt, levels, faults, record). ``pfu-fast``'s frozen check holds its pins, pin order and outline to release 1.2's base final DEF, and ``pfu-range-fast``'s to the grade's base. Every bench run of the release 1.3 lists passed at 952 ps in the bench and gate-level checks, with the fault latency at 6 cycles, the forward latency at 2, the lookup interval at 2 cycles, the resolution interval at 4 and, in the range, a range every 77.0 cycles. The mutant check caught 26 of 30 in the base (19 of 20 in control logic) and 27 of 30 in the range (18 of 20), the same counts as at the metal levels, and needed no bench patch of the grade. Every own check of both passed (``make fast-own-checks``, ``make range-fast-own-checks``), and so did every failing case (``make fast-own-checks-bad``, ``make range-fast-own-checks-bad``). Both routed netlists were proved equal to their RTL with the spares in (``tools/logs/equivalence_fast.txt``), besides sign-off's ``equiv`` and ``rtl`` checks.

Before and after
----------------

Each grade revision against its release 1.3 revision at 1.0 GHz, the grade from run ``record_1_4`` and release 1.3 from run ``record_1_3``. Overflow is that of the first global route; release 1.3 keeps release 1.2's.

==================================================  ==============  ==============  ==============  ==============
figure                                              base 1.3        base, grade     range 1.3       range, grade
==================================================  ==============  ==============  ==============  ==============
clock period                                        1,000 ps        952 ps          1,000 ps        952 ps
setup at SS                                         +29.0 ps        +23.6 ps        +17.3 ps        +25.6 ps
hold at FF (at SS)                                  +12.3 ps        +13.9 ps        +7.5 ps         +11.9 ps
                                                                    (+25.2 ps)                      (+25.4 ps)
SLVT share, spares included                         2.7%            2.0%            3.5%            5.1%
port-register skew at SS, TT, FF (own check)        22.3, 19.4,     14.6, 10.8,     24.7, 21.4,     29.4, 24.3,
                                                    18.3 ps         12.3 ps         23.0 ps         24.0 ps
mean clock arrival at the port registers, SS        276.3 ps        272.3 ps        277.8 ps        269.7 ps
range against base at SS, TT, FF (own check)                                        +1.5, -1.5,     -2.6, -2.1,
                                                                                    -3.1 ps         -1.1 ps
clock slew, sign-off's worst                        28.5 ps         31.2 ps         41.5 ps         30.1 ps
power on the workload                               47.02 mW at     49.23 mW at     47.91 mW at     50.18 mW at
                                                    1.0 GHz         1.05 GHz        1.0 GHz         1.05 GHz
of it the macros                                    41.1 mW         42.9 mW         41.6 mW         43.5 mW
static IR drop                                      1.34%           1.43%           1.38%           1.46%
overflow at the first global route                  218 tracks      213 tracks      317 tracks      600 tracks
wire length                                         471,929 um      470,754 um      513,107 um      528,754 um
vias                                                550,710         563,278         604,100         633,501
hold buffers (own report)                           3,521           2,915           3,303           3,065
placed cells, spares included                       42,276          42,493          46,711          47,835
synthesized cells (sign-off)                        32,306          32,447          36,272          36,226
utilization of the free core, spares included       50.0%           50.1%           54.0%           54.0%
router violations, DRC, LVS                         0, pass         0, pass         0, pass         0, pass
==================================================  ==============  ==============  ==============  ==============

The power rose by 2.2 and 2.3 mW, 1.8 and 1.9 mW of it in the macros, whose gated clocks see about 5% more edges a second; the IR drop follows, with the macro powers of the analysis raised by the same 5%. Synthesized cells of release 1.3 are those of its levels' own synthesis of the patched RTL, which the metal layouts do not hold (they keep release 1.2's cells). The range's port registers spread over 29.4 ps at SS, 0.6 ps inside the limit.

Worst paths
-----------

From sign-off's timing tables (``build/signoff/NAME/timing/func/CORNER/sta.tsv``) of run ``record_1_4``:

========  ========  ========  ===============================================  =================================================
level     check     slack     to                                               from
========  ========  ========  ===============================================  =================================================
base      setup SS  +23.6 ps  ``u_registers.g_counter[12].value[31]``          ``u_tracker.count_invalidation``
base      setup SS  +26.3 ps  ``u_waiter_queue.read_pointer[7]``               ``replay_ready``
base      setup SS  +29.4 ps  ``u_tracker.order_count[5]``                     ``invalidate_ready``
base      hold FF   +13.9 ps  ``u_lookup.decided_retry`` (scan input)          ``u_tracker.invalidate_data[33]``
base      hold SS   +25.2 ps  ``u_tracker.g_slot[7].acks[0]`` (scan input)     ``scan_in[5]``
range     setup SS  +25.6 ps  ``u_tracker.candidate_residency_address[1][8]``  ``u_tracker.g_slot[14].page[12]``
range     setup SS  +28.7 ps  ``u_registers.g_counter[13].value[31]``          ``u_lookup.decided``
range     hold FF   +11.9 ps  ``u_lookup.read_source[2]`` (scan input)         ``u_lookup.read_miss[63]``
range     hold SS   +25.4 ps  ``u_lookup.capture_miss[53]`` (scan input)       ``u_tracker.range_added[50]``
========  ========  ========  ===============================================  =================================================

The base's worst setup paths are the two that the plan named for a change off the lookup pipeline, an event counter's carry and ``replay_ready`` through the waiter queue's pop, and both meet with over 23 ps. The range's worst is the tracker's choice of a candidate's residency address, register to register inside the decision band. Every worst hold path ends on a scan input, which the functional mode times with ``scan_en`` free.

Pictures
--------

``doc/images/pfu_fast_floorplan.svg`` is the grade's base drawn from its final DEF (cell density, macros, pins and the M8 and M9 mesh), and ``doc/images/pfu_fast_layout.png`` and ``doc/images/pfu_range_fast_layout.png`` the routed layouts of both revisions, drawn by ``make fast-pictures`` from the layouts of run ``record_1_4``.

Release run
-----------

Run ``release_1_4`` is ``make signoff`` from a clean checkout of the release commit ``a083040`` with an empty build folder. It rebuilt release 1.2 in both revisions and both metal revisions of release 1.3 in one lane, and both revisions of the grade in another beside it, then ran the six sign-off runs one after the other with the release bars, each level's own checks after its run and ``make views`` beside them. It exited 0 after 134 minutes: SIGNOFF PASS for ``pfu`` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), ``pfu-range``, ``pfu-metal1``, ``pfu-range-metal1``, ``pfu-fast`` and ``pfu-range-fast`` (30 passed each; not applicable: antenna, rebuilt, levels, faults), with every figure held to runs/signoff.csv, every own check of all six levels passing, and ``make views`` building and checking the views of all six, the grade's abstract equal to release 1.2's.

The four 1.0 GHz final DEFs are byte-identical to the checksums in the release 1.3 record, and the grade's to the layouts of run ``record_1_4``:

::

    870d9f5a18c493d4082912ec75104b235d2fc27aaea840d9de8855ed6e14f20f  fast 6_final.def
    c149d92a2b82e5e14a3408b3a01bbf472cec4c42b020ec1031940eed451a929b  range-fast 6_final.def

CI (``.ci/run`` on a fresh clone with an empty home folder) passed 28 checks and failed none in 693 s on ``2556bc0``, beside the release run. On ``1e5fa5c`` it passed the same 28 in 1,221 s beside a sign-off run, the grade's lane the longest, and the grade's lock, design and bench checks then moved to the metal lane.

What failed or went unchecked
-----------------------------

* The overflow aims of the plan, 160 tracks at the first global route in the base and 256 in the range, are missed after three floorplans of the grade: 213 and 600 tracks, most of them at the ends of the residency channels, where neither a wider gap nor wider residency channels moved them. The detailed router routes both with no violation.
* Run ``record_1_4`` signed off the two grade levels alone, not all six levels as the plan's release step says, since the four 1.0 GHz levels' layouts and sign-off configurations did not change and their rows of run ``record_1_3`` stand; the release run signs off all six against those rows.
* The range's mean arrival is held to the base's by the size of its tree's root, chosen by timing five sizes on one layout. The range's port-register skew is 29.4 ps at SS, 0.6 ps inside the limit.
* The first range layout lost the buffer of ``rst_n`` in the repair after the tree, and the grade's step after the tree now puts back a buffer on every input left bare. ``test_mode``, under case analysis, is left bare as in release 1.2's flow, which sign-off's electrical check accepts.
* The trial's ``columns`` range was stopped in sign-off before its hold figures, and its floorplan was left; the ``r12`` and ``residency`` layouts were not routed.
* CI runs sign-off's lock, design and bench checks of both grade levels, not their coverage and mutants, since the grade has no RTL of its own; the sign-off runs above ran both.
* No RTL change was made, so there is no ``eco/fast.patch``, no multicycle path to prove and no bench patch of the grade.
* Macro timing and power rest on typical-only views, derated by 10%, and are estimates.
