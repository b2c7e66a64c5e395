Trial of the 1.05 GHz grade
===========================

The grade's base (release 1.2's RTL with ``eco/metal1.patch``) was synthesized against the grade's constraints at 952 ps (``constraints/pfu_fast_func.sdc``) and taken through the floorplan, scan, placement, the clock tree and its repair, global route with its repair and the threshold recovery, with release 1.2's settings, clock gates, 5% OCV derate and 30 ps of uncertainty. It ran on release 1.2's floorplan first and then on the grade's own, which differs only in the gap between the residency and table macros. Both ran with 7 threads, side by side.

``make fast-r12-global-route fast-r12-ends`` (settings ``eco/fast/config_r12.mk``) and ``make fast-global-route fast-ends`` (``eco/fast/config.mk``) rebuild them. ``flow/report_ends.tcl`` writes the setup ends by class at SS from the flow's own estimates: the placed wires after the tree and its repair (stage ``4_cts``), and the global routes after their repair and the recovery (stage ``5_1_grt``). A class is the kind of start (input port, register or macro) and the unit or port group of the end. Synthesis gave 32,463 cells and 6,595 registers (release 1.2's base: 32,439 and 6,594; the one more register is ``CONTROL.resident_off``).

Results
-------

=================================================  ==============================  ==============================
figure                                             release 1.2's floorplan         the grade's floorplan
=================================================  ==============================  ==============================
gap between residency and table macros             5 um                            9 um
ingress and egress columns                         12.5 and 10.2 um                10.3 and 8.4 um
worst setup after the tree and its repair (SS)     +1.6 ps, no failing end         +5.5 ps, no failing end
worst setup at global route (SS)                   +11.8 ps, no failing end        +18.1 ps, no failing end
SLVT cells before and after the recovery           3,312 and 905                   2,262 and 571
overflow of the first global route                 456 tracks on 391 edges         86 tracks on 84 edges
of it in and beside the gap                        224 tracks                      37 tracks
global route wire length                           576,255 um                      555,313 um
=================================================  ==============================  ==============================

No end failed in either trial, at either stage, so there is no failing class to report. The tightest classes at global route (ends below the grade's 48 ps of the history, worst slack, worst path) were:

=====================================  ===========================  ===========================
class                                  release 1.2's floorplan      the grade's floorplan
=====================================  ===========================  ===========================
register to ``u_registers``            22 ends, +11.7 ps            39 ends, +16.9 ps
register to ``u_tracker``              248 ends, +18.7 ps           173 ends, +19.1 ps
input to ``u_tracker``                 63 ends, +18.4 ps            142 ends, +20.8 ps
register to ``u_lookup``               under 48 ps at 6 ends        10 ends, +21.0 ps
register to ``u_ingress``              42 ends, +24.7 ps            15 ends, +21.1 ps
input to ``u_waiter_queue``            10 ends, +23.3 ps            8 ends, +24.5 ps
register to the residency macros       12 ends, +26.8 ps            16 ends, +25.8 ps
register to the tag macros             11 ends, +23.1 ps            2 ends, +26.1 ps
=====================================  ===========================  ===========================

The worst path of the first class is an event counter's carry into its 32-bit count (``u_tracker.count_release`` to ``u_registers.g_counter[9].value[31]`` on release 1.2's floorplan, ``u_lookup.decided`` to ``u_registers.g_counter[4].value[27]`` on the grade's), and the input to ``u_tracker`` is ``invalidate_ready`` into the slot states, with a 550 ps outside budget. After the tree and its repair the worst end on both floorplans is ``replay_ready`` into the waiter queue's banks (+1.6 ps into ``u_tracker``'s clock gate enable on release 1.2's, +5.5 ps into a waiter bank's address on the grade's), which the repair at global route lifts above +23 ps.

The strip-to-band paths (registers of the north strip and the ingress column to the tracker and the lookup in the decision band) cross the gap: on release 1.2's floorplan their class to ``u_tracker`` held 248 ends below 48 ps, on the grade's 173.

RTL decisions
-------------

No RTL change is needed. Both floorplans closed setup at SS after the tree and its repair and at global route with no failing end, so no report shows a path that placement, sizing, threshold and the clock tree cannot close, which the specification requires of an RTL change (section 1.05 GHz grade, Registers between the ports). The grade's design is release 1.3's patched RTL, in both revisions, and there is no ``eco/fast.patch``, no multicycle path and no bench patch of the grade. The event counters' carry and ``replay_ready`` through the waiter queue's pop, which the plan named as candidates for a change off the lookup pipeline, stay as they are.

The measured history predicted -19.0 ps for release 1.3's routed layout timed at 952 ps. That layout was repaired against 1,000 ps: its repairs stopped once every end met the longer period and the recovery gave slack above 25 ps back as LVT cells. Repaired against 952 ps from synthesis on, the same RTL and settings met the shorter period with about 1.3% SLVT cells, far below the 25% limit.

Floorplan decision
------------------

The grade keeps the 9 um gap. On release 1.2's floorplan the grade's overflow rose to 456 tracks, more than twice release 1.2's 218 at 1.0 GHz, nearly all of it in the 5 um gap, over the residency bank and the tag ways beside it, and in the residency channels, where the repair's buffers and larger cells of the shorter period landed. The 4 um of the wider gap come out of the two port columns, which keep 55% and 45% of what is left (10.3 and 8.4 um against the floorplan's least column of 6 um); the table rows move 1.8 um east and the residency macros 2.2 um west. No macro changed its order, orientation or row. The wider gap took the first global route's overflow to 86 tracks, below both aims (160 in the base and 256 in the range), and the worst slack at global route from +11.8 to +18.1 ps.

The rest of release 1.2's settings stay: the hold margin of 15 ps, the recovery margin of 25 ps (sign-off measured 6 to 8 ps more than the global route on release 1.2's layouts), the tree's skew bound of 20 ps in the base and none in the range, and the channel densities. The grade builds no skew on purpose.
