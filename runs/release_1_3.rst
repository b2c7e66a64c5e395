Release 1.3
===========

Release 1.3 is the first metal-only change of release 1.2 (commit ``725bde5``), in both revisions. It adds ``CONTROL.resident_off`` and the metal revision field of ``REVISION`` on spare cells placed since release 1.1, and changes no cell, pin or supply shape. The figures were recorded by run ``record_1_3`` (commit ``ab1ac39``, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder), and release run ``release_1_3`` (commit ``5ff4c92``) rebuilt the release commit and held its figures to that record (see Release run).

Why
---

The residency map is cleared only by a core reset. A ``WINDOW`` moved while ``CONTROL.enable`` is clear kept the old window's bits, and each of them answered the new window's page at the same index as resident, however often its clients missed. The only way out was an unmap resolution, with its shootdown of the 16 clients, for every page that the old window mapped: up to 131,072 home pages, or 16,384 range resolutions in the range revision. Software also had no way to tell a metal revision from its release.

The change
----------

``CONTROL`` bit 1, ``resident_off``, is read-write and cleared by the core reset. While it is set, rule 2 of the decision does not apply, so a mapped home page in the window is decided by rules 3 to 5 and ``RESIDENT`` does not count it. The bit qualifies the window compare that the lookup registers on its read edge (``read_window``), so it takes effect for lookups arbitrated after the write. ``REVISION`` bits 23:16 read 1. The specification (sections Decision, Registers and Test) tells software to write 0x2 when it clears the enable to move the window, and to keep bit 1 set until the next core reset.

The RTL, model and bench change is one patch for both revisions (``eco/metal1.patch``), with the bench's own hunks for each (``eco/metal1_bench.patch``, ``eco/metal1_range.patch``). Make applies it to a copy of release 1.2's sources, after ``eco/range.patch`` for the range. The committed RTL, ``eco/range.patch``, the flow and the configurations of ``pfu`` and ``pfu-range`` are those of release 1.2, and both levels still sign off release 1.2 as it is.

The metal-only stage
--------------------

``make metal1-layout`` and ``make range-metal1-layout`` start only from release 1.2 as recorded: the rebuilt final DEF must match its checksum in the release 1.2 record, and the rebuilt GDS its digest with the record dates set to zero (``scripts/gds_digest.py``; the recorded GDS itself is not kept, so KLayout's layout comparison of the release 1.2 record cannot run in the stage). Three sessions follow. The first reads the final database and rewires it by the change's list (``eco/metal1_base.list``, ``eco/metal1_range.list``), finding every instance, pin and net by name and checking each pin's net before it moves. The second reads the patched DEF, turns every other net into special wiring with its shapes as they stand, and routes the changed nets alone on M2 to M7 (0 violations in both). The third splices their wiring into the patched DEF (``scripts/splice_nets.py``, which checks that only those nets change), writes the database and netlists, and the flow merges the GDS.

No buffer was needed. Sign-off's electrical check (slew, capacitance and fanout on every net) passes, and every path through the new logic meets setup and hold with the margins below.

Spares used, by group
~~~~~~~~~~~~~~~~~~~~~

Every spare comes from group ``g11`` (north strip, near the register block and the lookup's read stage), from ``make metal1-report`` and ``make range-metal1-report``:

========  ==========  ============  ===================================================================================
revision  used        left in g11   used by kind
========  ==========  ============  ===================================================================================
base      10 of 29    19            ``SDFHx1`` 1, ``INVx1`` 2, ``AO22x1`` 1, ``OA21x2`` 2, ``AO21x1`` 1, ``NOR2xp67`` 3
range     8 of 29     21            ``SDFHx1`` 1, ``INVx1`` 1, ``AO22x1`` 1, ``OA21x2`` 1, ``AO21x1`` 2, ``NOR2xp67`` 2
========  ==========  ============  ===================================================================================

The other 13 groups keep all 29 of their gates and flip-flops. The ties are not counted.

The new logic, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 40 22

   * - spare
     - function
     - inputs
     - output
   * - ``SDFHx1_0``
     - ``resident_off`` register
     - CLK a leaf of the configuration gate (``clknet_leaf_2__07707_``), D the next state, SE ``scan_en`` (``net4204``), SI its own value
     - ``QN``, not ``resident_off``
   * - ``INVx1_0``
     - ``resident_off``
     - ``QN``
     - SI, the hold term and the read-back
   * - ``AO22x1_0``
     - load on a ``CONTROL`` write, else hold
     - ``select_control`` (``_12185_``) and ``wdata[1]`` (``_14761_``), not ``select_control`` (``_14436_``) and ``resident_off``
     - hold term
   * - ``OA21x2_0``
     - cleared in reset
     - hold term, tie low, not ``reset`` (``net4799``)
     - next state
   * - ``OA21x2_1``
     - window qualifier
     - not ``reset``, tie low, ``QN``
     - the reset input of the window compare's last gate (``_58942_``, pin A)
   * - ``NOR2xp67_0``
     - read of ``REVISION``
     - not address 0 (``_12188_``), not read data bit 12 (``_14558_``)
     - revision read
   * - ``NOR2xp67_1``, ``INVx1_1``
     - read data bit 16
     - revision read, release 1.2's bit 16 (``_14620_``)
     - ``rdata_core[16]`` D
   * - ``NOR2xp67_2``
     - read of ``CONTROL``
     - not ``select_control`` (``_14436_``), not a read out of reset (``_14449_``)
     - control read
   * - ``AO21x1_0``
     - read data bit 1
     - ``resident_off`` and control read, release 1.2's bit 1 (``_14453_``)
     - ``rdata_core[1]`` D

The range revision uses the same logic on its own nets (``eco/metal1_range.list``), with two differences. Its register's clock is the root net of the configuration gate's tree (``clknet_0__07948_``). The qualifier is a ``NOR2xp67`` of ``reset`` and ``resident_off`` on the reset input of the compare's ``AND3x1`` (``_66264_``, pin C), and read data bit 16 is one ``AO21x1`` of address 0 (``_10885_``), read data bit 12 (``_14134_``) and release 1.2's bit 16.

Synthesis folded the synchronous reset into the window compare's last gate, so the qualifier takes that gate's reset input and leaves the compare's own path as it was. ``REVISION`` bit 16 is read data bit 12 on a read of address 0, since the tracker depth of 24 sets bit 12 of the depth field. The first mapping lacked the read-back of ``CONTROL`` bit 1. Sign-off's ``equiv`` check found ``rdata_core[1]`` different from the resynthesized RTL, and the list gained the read-back before any record was made.

Nets
~~~~

The change's nets, from ``make metal1-report`` on the layouts of run ``record_1_3``: 23 nets in the base and 22 in the range, each rerouted whole. They are the new nets between the spares, the existing nets that gained a spare input or lost a register pin, the two tie nets of group ``g11`` that lost the used inputs, the clock net of the configuration gate that gained the flip-flop and the ``scan_en`` and reset nets that gained a spare input. The new nets are 66.8 um long in the base and 100.5 um in the range, and the rerouted nets 442 um and 649 um in all. Sign-off's wire length grew by 260 um (base) and 406 um (range). The longest changed net is the APB write data bit 1 (72 um base, 81 um range), which the register block spreads over the configuration registers already.

Bench and model
---------------

Every run of both patched benches passes in Verilator, 20 of 20 in the base (the twelve runs of release 1.2, the seven new runs and sign-off's chain of them) and 27 of 27 in the range (``make metal1-bench``, ``make range-metal1-bench``), and the simulator ran the seven new runs of both revisions with the same results. The new runs are ``revision``, ``resident_off`` (a mapped page answered resident with the bit clear, then a merge, a new fault and a retry on a full set with it set, then resident again once it is cleared), ``resident_off_traffic`` (a write of the bit under traffic with lookups in flight), ``resident_off_idle`` (a write with the block disabled and the counters' gates closed), ``resident_off_core_reset`` (a core reset alone with the bit set, after which it reads 0 and a page mapped after the sweep is answered resident), ``resident_off_reset_write`` (a core reset right after a write of ``CONTROL``) and ``resident_off_apb_reset`` (an APB reset alone, which keeps the bit). Existing checks changed only where they read ``REVISION`` or write or read ``CONTROL``, and one more: the check that a mapped page never sends a fault record now holds only while the bench's record of ``CONTROL`` shows the bit clear, because with the bit set such a record is the intended answer. ``runs/metal1_bench_changes.rst`` lists every changed line. The patched model passed its 55 cases (``make metal1-model-test``).

Each hand-made fault of the new logic fails its run of the patched bench in both revisions (``make metal1-faults``, ``make range-metal1-faults``, 8 of 8 caught in each):

====================================  ============================  ==============================================================
fault (``tests/cases/``)              run                           first message in the base
====================================  ============================  ==============================================================
``resident_off_stuck_0``              ``resident_off``              register 004 reads 00000001, expected 00000003
``resident_off_stuck_1``              ``resident_off``              a mapped page's miss gets a fault record where resident is due
``resident_off_qualifier_inverted``   ``resident_off``              a mapped page's miss gets a fault record where resident is due
``resident_off_reset_lost``           ``resident_off_core_reset``   register 004 reads 00000002, expected 00000000
``resident_off_select_lost``          ``resident_off``              register 004 reads 00000003, expected 00000001
``resident_off_readback_lost``        ``resident_off``              register 004 reads 00000001, expected 00000003
``resident_off_counter_clock``        ``resident_off_idle``         register 004 reads 00000000, expected 00000002
``metal_revision_wrong``              ``revision``                  ``REVISION`` reads 01001800
====================================  ============================  ==============================================================

The routed netlists of both metal revisions are proved equal to their patched RTL: sign-off's ``equiv`` (against the resynthesized patched RTL) and ``rtl`` checks pass, and the project's own check (``make metal1-equivalence-routed``, ``make range-metal1-equivalence-routed``) reads EQUIVALENT once the compared copy carries the RTL register's name on the new flip-flop (tools/README.rst, section Files).

Sign-off
--------

Run ``record_1_3`` gave SIGNOFF PASS for all four levels: ``pfu`` (28 passed), ``pfu-range``, ``pfu-metal1`` and ``pfu-range-metal1`` (29 passed each), with every own check of all four passing and ``make views`` building and checking the views of all four. The new levels' frozen checks:

::

    PASS  frozen       10 of 10 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/M1: 0 changes
            pass layer/V7: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: layer/M1: frozen.except allows 23 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

(base; the range allows 22 changes and reroutes 22 nets). ``nets_rerouted`` equals the nets on each change's list. Sign-off's crossings check passes on both new levels with no entry for the new register, which holds in ``shift``, and its ``equiv`` and ``rtl`` checks prove the routed netlists equal to the resynthesized patched RTL and to the patched RTL (``rtl`` rests 5 compare points of the APB read data on random cycles, as in release 1.2). The bench, gate-level simulation, coverage and mutant checks pass on the patched bench: 26 of 30 mutants (19 of 20 in control logic) in the base and 27 of 30 (18 of 20) in the range, as in release 1.2.

The own checks of the metal levels (``make metal1-own-checks``, ``make range-metal1-own-checks``) passed: scan shift through all eight chains with the listed flip-flop off them, SLVT 2.7% and 3.5%, utilization 50.0% and 54.0%, the spare check (35 pins of 10 spares and 3 other pins on their listed nets in the base, 30 pins of 8 spares and 3 other pins in the range, every other spare on its ties with open outputs), the reduced base-layer check, the equivalence and the change's report. Their failing cases (``make metal1-own-checks-bad``, ``make range-metal1-own-checks-bad``) each failed as they must, among them a listed spare pin moved to another net in the DEF and in the netlist, a cut M2 rail, a shortened M5 strap, a removed supply via and a V1 pad off M1.

Before and after
----------------

Each metal revision against its release 1.2 layout, both from run ``record_1_3``:

============================================  ============  ============  ============  ============
figure                                        base 1.2      base metal 1  range 1.2     range metal 1
============================================  ============  ============  ============  ============
setup at SS                                   +28.9 ps      +29.0 ps      +17.8 ps      +17.3 ps
hold at FF                                    +12.3 ps      +12.3 ps      +7.5 ps       +7.5 ps
port-register skew, SS, TT, FF (own check)    22.3, 19.4,   22.3, 19.4,   24.7, 21.4,   24.7, 21.4,
                                              18.3 ps       18.3 ps       23.0 ps       23.0 ps
mean clock arrival at the port registers, SS  276.3 ps      276.3 ps      277.8 ps      277.8 ps
range against base, SS, TT, FF (own check)                                +1.5, -1.5,   +1.5, -1.5,
                                                                          -3.1 ps       -3.1 ps
clock slew, sign-off's worst                  23.8 ps       28.5 ps       30.2 ps       41.5 ps
power on the workload                         47.02 mW      47.02 mW      47.91 mW      47.91 mW
static IR drop                                1.34%         1.34%         1.38%         1.38%
wire length                                   471,669 um    471,929 um    512,701 um    513,107 um
vias                                          550,557       550,710       603,691       604,100
nets rerouted (frozen check)                                23                          22
cells added, removed, moved, resized                        0                           0
placed cells, spares included                 42,276        42,276        46,711        46,711
router violations, DRC, LVS                   0, pass       0, pass       0, pass       0, pass
============================================  ============  ============  ============  ============

The clock slew rose on the configuration gate's tree, which gained the flip-flop and was routed again, and stays within its limit. The workload never sets the new bit, so power moved by under 0.01 mW.

Worst paths through the new logic
---------------------------------

Sign-off's worst slack at each register pin that the change drives (``scripts/metal_endpoints.py`` on the tables of run ``record_1_3``), with release 1.2's at the same pins:

===================================  ===============================  ================  ================  ================  ================
pin                                  worst path from                  base 1.2          base metal 1      range 1.2         range metal 1
===================================  ===============================  ================  ================  ================  ================
setup at SS
``rdata_core[16]`` D                 the core reset synchronizer      144.0 ps (from    30.3 ps           91.9 ps           19.2 ps
                                     through read data bit 12         the address)
``rdata_core[1]`` D                  the core reset synchronizer      546.6 ps          455.2 ps          430.1 ps          292.6 ps
``read_window`` D                    the miss in issue (base), the    382.8 ps          383.2 ps          538.5 ps          560.9 ps
                                     reset synchronizer (range)
``resident_off`` D, SI, SE           reset, itself, ``scan_en``                         617.8, 854.3,                       555.5, 849.2,
                                                                                        209.7 ps                            160.3 ps
hold at FF
``resident_off`` SI                  itself                                             26.1 ps                             27.4 ps
``read_window`` D                    ``resident_off`` (base),         38.0 ps           28.2 ps           45.6 ps           49.5 ps
                                     ``cfg_window[20]`` (range)
``rdata_core[1]`` D                  ``resident_off``                 44.8 ps           36.4 ps           52.5 ps           43.2 ps
``resident_off`` D                   itself                                             50.8 ps                             53.2 ps
``rdata_core[16]`` D                 a counter or ``cfg_window[16]``  21.7 ps           56.9 ps           59.3 ps           83.8 ps
===================================  ===============================  ================  ================  ================  ================

The tightest new path runs from the core reset synchronizer through the decode of read data bit 12 into ``rdata_core[16]``, which the revision read joins: 30.3 ps (base) and 19.2 ps (range) at SS, above the worst of each layout. The window compare's own path into ``read_window`` is unchanged (382.8 and 383.2 ps in the base), since the qualifier takes the compare gate's reset input.

Pictures
--------

``make metal1-picture`` and ``make range-metal1-picture`` draw each metal revision with the change's nets and spares highlighted (``doc/images/pfu_metal1_layout.png``, ``pfu_range_metal1_layout.png``), and the change at a larger scale (``pfu_metal1_change.png``, ``pfu_range_metal1_change.png``), on the layouts of run ``record_1_3``. The change lies in the north-west of the block, between group ``g11`` and the register block.

Release run
-----------

Run ``release_1_3`` is ``make signoff`` from a clean checkout of the release commit ``5ff4c92`` with an empty build folder. It rebuilt release 1.2 in both revisions, then both metal revisions, and ran the four sign-off runs one after the other with the release bars, each level's own checks after its run and ``make views`` beside them (``scripts/signoff_all.sh``). It exited 0 after 83 minutes: SIGNOFF PASS for ``pfu`` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), ``pfu-range``, ``pfu-metal1`` and ``pfu-range-metal1`` (30 passed each; not applicable: antenna, rebuilt, levels, faults), with every figure held to run ``record_1_3``'s, every own check of all four levels passing, and ``make views`` building and checking the views of all four, each metal revision's abstract holding its release's outline, pins and obstructions.

Every final DEF is byte-identical to run ``record_1_3``'s, and the GDS files have the same digests with their record dates set to zero. The layouts, for later runs to compare with:

::

    85c00d165bb95ca699c98887599c2fbb6515a1ae00637924000a6d255dfd4d1f  base 6_final.def (release 1.2)
    5fb00bfad3f731ed22050082f50c2cfb0f86ef62040ffdb961961ec51ded640d  range 6_final.def (release 1.2)
    2da51fb014e06880a7d4a02f5be9e3022db5b3b4098bb41b2526214795fcf853  metal1 6_final.def
    22f80759da3e726d3a6425e49845fb1dc0f3f3d942cdf8fb99f4f9e2c2e15752  range-metal1 6_final.def
    39738b6f4f146986ce206c310dcd7cf11e0e0c457cdbc0a07f7f931dfe2f2853  metal1 6_final.gds without dates
    8e7ada67c4dfc652320e082f07983cb4c54978adc90ec682bee9dfa24f036990  range-metal1 6_final.gds without dates

CI (``.ci/run`` on a fresh clone with an empty home folder) passed 20 checks and failed none in 538 s on ``ab1ac39``, beside run ``record_1_3``, and in 667 s on ``f1d13c7`` beside this run.

What failed or went unchecked
-----------------------------

* The first mapping lacked the read-back of ``CONTROL`` bit 1. Sign-off's ``equiv`` check on ``pfu-metal1`` found ``u_registers.rdata_core[1]`` different from the resynthesized RTL, and the lists gained a ``NOR2xp67`` and an ``AO21x1`` before any record was made.
* Sign-off's frozen comparison of M1 counts every V1 via of a rewired net as an M1 change, since the via carries an M1 pad, although each pad lies on the cell's M1 pin and the M1 mask does not change. Both configurations list the rewired nets under ``except`` (23 and 22 nets, each matched by a change, as the command requires), and the own base-layer check holds the M1 mask under every changed via (107 pads in the base, all unchanged).
* The project's equivalence check found no pairing of the registers while the new flip-flop kept its spare's name (INCONCLUSIVE). It proves the netlists equal once the compared copy carries the RTL register's name.
* The abstracts of the metal revisions hold the same outline, pins, shapes and obstructions as release 1.2's, in another order, since the stage writes its database from the DEF. They are not byte-identical.
* The project's own path report reads 14 to 20 ps below sign-off's tables on the same paths, so the tables above are sign-off's.
* The bench accepts either outcome for a miss whose lookup overlaps a write of ``CONTROL``, about 50 core cycles, since the pins cannot show the edge on which the write lands. One check changed beyond the lines that read ``REVISION`` or write ``CONTROL``: the check that a mapped page never sends a fault record now holds only while the bench's record of ``CONTROL`` shows the bit clear.
* The shared RTL and model patch applies to the range tree with 4-line offsets, because ``eco/range.patch`` adds lines above its hunks. Make applies it there with no fuzz and checks that applying it before ``eco/range.patch`` gives the same RTL and model.
* The new register is on no scan chain, so scan tests neither it nor its next-state logic. The range revision has no four-state reset check of its own, as in release 1.2, and the reset check's failing case was not run again on the patched RTL.
* The stage holds the rebuilt GDS to release 1.2's by a digest with the record dates set to zero, not by KLayout's layout comparison, because the recorded GDS is not kept.
* The global-route overflow of release 1.2 stays as listed there, since no cell may move.
