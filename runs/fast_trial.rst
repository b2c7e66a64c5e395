Trial of the 1.05 GHz grade
===========================

The grade's base (release 1.2's RTL with ``eco/metal1.patch``) was synthesized against the grade's constraints at 952 ps (``constraints/pfu_fast_func.sdc``) and taken through the floorplan, scan, placement, the clock tree and its repair, global route with its repair and the threshold recovery, with release 1.2's settings, clock gates, 5% OCV derate and 30 ps of uncertainty. It ran on release 1.2's floorplan first and then on three floorplans of the grade, which differ only in where the residency-to-table gap takes its width from. The range was run as an ECO on each base. Every run used 7 threads.

``flow/report_ends.tcl`` writes the setup ends by class at SS from the flow's own estimates: the placed wires after the tree and its repair (stage ``4_cts``), and the global routes after their repair and the recovery (stage ``5_1_grt``). A class is the kind of start (input port, register or macro) and the unit or port group of the end. Synthesis gave 32,463 cells and 6,595 registers (release 1.2's base: 32,439 and 6,594; the one more register is ``CONTROL.resident_off``).

The floorplans, each rebuilt by ``make fast-NAME-global-route fast-NAME-ends`` from its settings file ``eco/fast/config_NAME.mk``, and the grade's own by ``make fast-global-route fast-ends``:

=============  =====================================================================================  =====================
name           floorplan                                                                              settings
=============  =====================================================================================  =====================
``r12``        release 1.2's: gap 5 um, residency channels 6 um, table pin channels 5 um, columns      ``config_r12.mk``
               12.5 and 10.2 um
``columns``    gap 9 um, the 4 um out of the ingress and egress columns (10.3 and 8.4 um)             ``config_columns.mk``
``channels``   gap 8 um, the 3 um out of the table rows' tag, sharer and waiter channels (5 to 4 um)  ``config.mk`` (the grade's)
``residency``  as ``channels``, with the residency channels widened to 7 um out of the gap (6 um)     ``config_residency.mk``
=============  =====================================================================================  =====================

The ``columns`` layouts were made at commit ``b26db44``, before the grade's step after the clock tree put back input buffers that its repair had removed (``eco/fast/cts_finish.tcl``), and rebuilding them today adds that step. The range on ``r12`` took the base's floorplan and the spares of its placement (``make range-fast-trial`` with ``RF_FROM`` and ``RF_SPARES``), the others the base's final DEF.

Results
-------

Worst setup at SS is the flow's own figure after the tree and its repair and at global route, and sign-off's ``slack`` check where a sign-off run was made on the routed layout (setup at SS, hold at SS and FF).

===============================================  ===============  =================  ==================  ================
figure                                           ``r12``          ``columns``        ``channels``        ``residency``
===============================================  ===============  =================  ==================  ================
base: worst setup after the tree and its repair  +1.6 ps          +5.5 ps            +21.5 ps            +17.2 ps
base: worst setup at global route                +11.7 ps         +16.9 ps           +12.8 ps            +20.3 ps
base: failing ends at either stage               none             none               none                none
base: SLVT cells before and after the recovery   3,312 and 905    2,262 and 571      5,574 and 854       3,035 and 618
base: overflow of the first global route         456 tracks       86 tracks          213 tracks          294 tracks
base: global route wire length                   576,255 um       555,313 um         565,091 um          577,911 um
base: spare groups                               14               13 (see below)     14                  14
base: sign-off setup and hold (routed)           not routed       +27.0 and +8.6 ps  +23.6 and +13.9 ps  not routed
range: worst setup at global route               +11.4 ps         +14.3 ps           +22.9 ps            +14.8 ps
range: SLVT cells before and after the recovery  7,930 and 2,877  10,921 and 2,898   9,395 and 2,542     12,744 and 3,397
range: overflow of the first global route        517 tracks       911 tracks         540 tracks          1,154 tracks
range: sign-off setup and hold (routed)          not routed       see below          +23.6 and +10.5 ps  not routed
===============================================  ===============  =================  ==================  ================

The ``columns`` range passed sign-off's setup check, and its electrical check failed on ``rst_n``, whose buffer the repair after the tree had removed; the run was stopped before its hold figures, since the floorplan was left.

No end failed in any trial, at either stage, so there is no failing class to report. The tightest classes of the grade's floorplan at global route (``build/fast/flow/ends_5_1_grt.txt``; ends below the 48 ps of the history, worst slack):

=====================================  =========  ===========  ============================================================================
class                                  ends       worst        worst path
=====================================  =========  ===========  ============================================================================
register to ``u_registers``            38         +12.8 ps     ``u_tracker.count_invalidation`` to ``u_registers.g_counter[12].value[31]``
register to ``u_tracker``              669        +13.5 ps     ``u_tracker.ack_held_id[2]`` to ``u_tracker.slot_state[7][1]``
input to ``u_waiter_queue``            8          +13.6 ps     ``replay_ready`` to ``u_waiter_queue.read_pointer[7]``
register to ``u_fault_queue``          2          +17.2 ps     ``u_lookup.decided_fault`` to ``u_fault_queue.credit_ready``
register to the residency macros       34         +22.2 ps     ``u_lookup.decided_slots[11]`` to ``u_residency.u_bank0.u_ram/addr_in[0]``
register to ``u_ingress``              51         +24.8 ps     ``u_tracker.slot_state[6][2]`` to a tail gate enable of ``u_ingress``
input to ``u_tracker``                 23         +25.3 ps     ``invalidate_ready`` to ``u_tracker.order_count[5]``
=====================================  =========  ===========  ============================================================================

The first class is an event counter's carry into its 32-bit count, the third ``replay_ready`` through the waiter queue's pop. On release 1.2's floorplan the same two led (+11.7 ps into ``u_registers.g_counter[9].value[31]``; ``replay_ready`` into ``u_tracker``'s gate enable after the tree, +1.6 ps). The strip-to-band paths (registers of the north strip and the ingress column to the tracker and the lookup in the decision band) cross the gap; their class to ``u_tracker`` is the largest in every trial and passes everywhere.

RTL decisions
-------------

No RTL change is needed. Every floorplan closed setup at SS after the tree and its repair and at global route with no failing end, and the routed layouts that sign-off timed met setup and hold, so no report shows a path that placement, sizing, threshold and the clock tree cannot close, which the specification requires of an RTL change (section 1.05 GHz grade, Registers between the ports). The grade's design is release 1.3's patched RTL, in both revisions, and there is no ``eco/fast.patch``, no multicycle path and no bench patch of the grade. The event counters' carry and ``replay_ready`` through the waiter queue's pop, which the plan named as candidates for a change off the lookup pipeline, stay as they are.

The measured history predicted -19.0 ps for release 1.3's routed layout timed at 952 ps. That layout was repaired against 1,000 ps: its repairs stopped once every end met the longer period, and the recovery gave slack above 25 ps back as LVT cells. Repaired against 952 ps from synthesis on, the same RTL and settings met the shorter period with 2% of the base's cells and 5% of the range's in SLVT, far below the 25% limit.

Floorplan decision
------------------

The grade takes ``channels``: the gap widened to 8 um, with the 3 um out of the table rows' pin channels, which overflowed by 0 to 13 tracks in every trial. Each floorplan was chosen from the congestion map of the one before:

* On ``r12`` the grade's base overflowed 456 tracks, more than twice release 1.2's 218 at 1.0 GHz, 224 of them in and beside the 5 um gap and 178 in the residency channels, where the repair's buffers and larger cells of the shorter period landed.
* ``columns`` took the gap's width from the port columns and brought the base to 86 tracks, but the range to 911, in the residency channels (276), over the residency bank beside the gap (146), in the north strip (139) and in the decision band (214). The egress column, 8.4 um wide, had no room for the spare group of its north tile, so the spare check failed (13 of 14 groups), and the rebuilt range lost the buffer on ``rst_n`` in the repair after the tree (since then put back by ``eco/fast/cts_finish.tcl``).
* ``channels`` keeps release 1.2's columns and took the base to 213 tracks and the range to 540, most of both in the residency channels (145 and 242), with the gap itself at 34 and 87.
* ``residency`` widened the residency channels to 7 um out of the gap, to give that overflow more room. It made it worse: the base overflowed 294 tracks, 253 of them in the residency channels, and the range 1,154.

The overflow in the residency channels is horizontal and lies at the channels' north and south ends, where the nets of the residency pins leave the channel. Its cell density was 35 to 47% in every trial, about as in release 1.2, including ``columns``' base, which had none there, so it is not the cells in the channel. Neither aim of the plan (160 tracks in the base, 256 in the range) was met by any of the three floorplans of the grade, and the release goes on from ``channels``, which had the least overflow in the range and room for every spare group. The detailed router routes both revisions with no violation. No macro changed its order, orientation or row: the table rows and queues stand 3 um further east than in release 1.2, and the residency macros where they were.

The range of the release differs from the ``channels`` range above in one step. Its tree, built without a skew bound as at 1.0 GHz, reached the port registers 9.7, 6.7 and 4.5 ps before the grade's base at SS, TT and FF, beyond the 5 ps of the plan, so the step after the tree sizes the tree's root (``clkbuf_0_clk``, the one cell that the clock port drives) from the tree builder's ``BUFx12f`` to ``BUFx8`` (``PFU_CLOCK_ROOT_CELL`` in ``eco/range-fast/config.mk``). A ``BUFx2`` put between the port and the root first delayed every sink by 20.6 ps at SS, too much. Timed on that layout with sign-off's extraction and the added buffer taken out again, the root as ``BUFx12f``, ``BUFx10``, ``BUFx8``, ``BUFx6f``, ``BUFx4f`` and ``BUFx3`` put the range's mean 7.8, 5.7, 1.9 and 5.6 ps before the base's and 1.6 and 7.8 ps after it at SS; ``BUFx8`` was the nearest at every corner. The rebuilt range then came out at -2.6, -2.1 and -1.1 ps, with 600 tracks of overflow at the first global route, +20.0 ps of setup at global route and +25.6 ps of setup and +11.9 ps of hold at sign-off.

The rest of release 1.2's settings stay, their margins chosen again for 952 ps and kept: the hold repair's margin of 15 ps left +13.9 and +10.5 ps of hold at sign-off; the recovery's margin of 25 ps, since sign-off read 0.7 to 10.8 ps more setup slack than the global route on the grade's layouts (``channels``: base +12.8 to +23.6 ps, range +22.9 to +23.6 ps; ``columns``' base +16.9 to +27.0 ps), so routing does not use it up; the tree's skew bound of 20 ps in the base and none in the range, and the channel densities. The grade builds no skew on purpose.
