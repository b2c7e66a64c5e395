Strakonice PFU integration notes
================================

The PFU is one flat hard block, ``pfu``, of 193.968 x 120.960 um with 16 SRAM macros inside. On each compute die it is placed with its west edge facing the translation hub, its east edge facing the fabric egress station and the invalidation ring stop, and its north edge towards the APB, clock, reset and scan sources. Both revisions (``base`` and ``range``) have identical pins, outline and macro positions, so the chip does not change when the range revision is delivered. The outline was fixed from the measured base netlist at RTL freeze, as the specification's section Floorplan derives it.

Pins
----

=============== ============================================== ====== ========== ===================================
edge            interfaces                                     pins   layers     neighbour
=============== ============================================== ====== ========== ===================================
west            ``miss0_`` to ``miss3_``, ``relay_``,          485    M4, M6     translation hub
                ``resolution_``, ``ack_``
east            ``fault_``, ``forward_``, ``replay_``,         313    M4, M6     egress station, invalidation ring
                ``invalidate_``
north           APB, ``clk``, ``rst_n``, ``pclk``,             103    M5, M7     APB bridge, clock and reset sources,
                ``presetn``, scan and test                                       scan controller
=============== ============================================== ====== ========== ===================================

Each interface is contiguous and in bit order, and ``clk`` is near the middle of the north edge. The block routes its signals on M1 to M7 and uses M8 and M9 for its power mesh over the whole outline, so chip signals must be routed around it and not across it.

Clocks and resets
-----------------

============ ============= ================================================================================
pin          frequency     notes
============ ============= ================================================================================
``clk``      1.0 GHz       core clock of every unit but the APB slave
``pclk``     100 MHz       APB clock, asynchronous to ``clk``
``rst_n``    asynchronous  core reset, active low, with its own two-flop synchronizer on ``clk``
``presetn``  asynchronous  APB reset, active low, with its own two-flop synchronizer on ``pclk``
============ ============= ================================================================================

Each reset takes effect in its domain as soon as its pin falls and ends two edges of its clock after the pin rises, so a pulse of any width resets the domain. The clock must run while the reset ends, because every other flop is reset synchronously. The two resets are independent and may be asserted alone or together in any order. After a core reset the block sweeps its tables for 256 cycles, and its west ports stay not ready until software has written ``DIE``, ``WINDOW`` and ``EPOCH`` and then set ``CONTROL.enable``. After a core reset software must write an epoch different from the one in use before it, so that acknowledgements still in flight are dropped. With ``test_mode`` high both synchronizers are bypassed and the reset pins drive the domains directly.

Every signal between ``clk`` and ``pclk`` crosses inside the block through its own synchronizers. The chip needs no synchronizer at any port, provided that each interface is driven and received on the clock named for it.

Port budgets
------------

A budget is the part of the 1 ns period (or of the 10 ns ``pclk`` period) that the logic outside the block may use, counted from the mean clock arrival at the block's registers. The chip clock tree must therefore deliver ``clk`` to the neighbours' port registers at about the same time as to the block's own, whose arrivals are held within 30 ps of each other.

=============================================== ================== ==============================
interface                                       budget (``func``)  returned handshake
=============================================== ================== ==============================
``miss0_`` to ``miss3_``, ``ack_``              400 ps             ``ready`` out, 400 ps
``relay_``, ``resolution_``                     450 ps             ``ready`` out, 450 ps
``fault_``, ``forward_``                        400 ps             ``credit``, ``ready`` in, 400 ps
``replay_``                                     450 ps             ``ready`` in, 450 ps
``invalidate_``                                 550 ps             ``ready`` in, 550 ps
APB                                             45% of ``pclk``    45% of ``pclk``
scan and test in ``shift``                      45% of 10 ns
=============================================== ================== ==============================

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded with 5 fF, so the chip must drive each input at least as strongly as that buffer and load each output with no more than 5 fF, or time the block again with its own figures. The minimum external delay is zero for hold. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, with chain 7 in the ``pclk`` domain.

Fault credits with the egress station
-------------------------------------

Fault records leave on ``fault_`` without a ready. The egress station grants buffer space with credits, and ``fault_active`` tells it when credits count.

=================================== ===================================================================
event                               what the egress station does
=================================== ===================================================================
``fault_active`` rises              returns one credit (``fault_credit`` high for one cycle) for each free buffer
an occupied buffer drains           returns one credit, if ``fault_active`` is high
``fault_valid`` high                takes the record into a free buffer (it cannot refuse it)
``fault_active`` falls              treats every credit it has returned as void, and counts each buffer that drains from then on as free at the next rise
=================================== ===================================================================

The block holds its count at zero while ``fault_active`` is low and ignores ``fault_credit`` then, so credits are never duplicated by a reset or by clearing the enable. The count saturates at 255, so the station may have at most 255 buffers. ``fault_active`` is low during a core reset and the sweep, and whenever ``CONTROL.enable`` is clear.

Acknowledgements with the hub
-----------------------------

Each invalidation carries an id of seven bits (``invalidate_data[47:41]``), the epoch and the slot. The hub delivers the invalidation to the die's 16 translation clients and returns their acknowledgements on ``ack_`` with the same id in ``ack_id`` and a mask of the clients that acknowledge in ``ack_clients``. It may return any number of beats for one invalidation, and a client may appear in more than one. ``ack_ready`` is high whenever the block is enabled, and beats with another epoch or for a slot that is not waiting are dropped and counted in ``STALE_ACKS``.

The block sustains one resolution every four cycles while a resolution is waiting whenever the block can take one and the round trip from an invalidation leaving to its last acknowledgement beat stays within 82 cycles at depth 24 (``TRACKER_DEPTH``), with up to four beats a resolution. A hub that offers one resolution every four cycles and keeps at most one in hand gets one every four cycles up to a round trip of 78 cycles in the base and 70 in the range (run ``round_trip_sweep``). A longer round trip lowers the resolution rate but loses nothing. The hub's replay timer relies on a fault record or forwarded miss leaving within 7 cycles of an uncontended miss.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that connects to the chip's bumps. The bumps are 50 um apart for each rail, and each feeds the mesh at points along the M9 straps under its 16 um pad. The block's static drop limit of 3% on each rail covers the block's own grid from the bump down. The drop of the package, the bumps and any chip grid above the block adds to it and must be budgeted separately at the chip level. The block's analysis takes the macros' Liberty power, adds 2 mW for each 256-word macro and 1 mW for each 128-word macro, and takes the cells' power from the activity of the workload run.

The block's power on the workload at TT is 47.0 mW in ``base`` and 47.9 mW in ``range`` (run ``record_1_2``). Each macro's clock passes a clock gate that opens only on the edges on which the macro can be accessed, so the macros' power follows their accesses: the views give 11.1 mW (``base``) and 11.6 mW (``range``) for the 16 macros, against 45.2 mW in releases 1.0 and 1.1, when each macro drew 2.82 mW whatever the access. The other 30 mW of macro power is the per-macro figure above, added in, which does not follow activity. The logic takes 6.0 mW in ``base`` and 6.3 mW in ``range``. In release 1.1 (run ``record_1_1``) the totals were 81.3 and 82.3 mW, of which 75.2 mW macros. The chip's power budget should take the logic's share from these figures and the macros' from the SRAM supplier's views with the gated duty of each macro, since the kit's macro views are placeholders. On the workload the tag macros are clocked on 36 to 39% of the edges, the sharer macros on 32 to 37%, the residency banks on 12 to 16%, and the waiter and fault queue macros almost never (the record Release 1.2, section Power). The static drop above was met with these figures, and with the release 1.1 figures before them.

Revisions
---------

The ``range`` revision is the final RTL drop, laid out as an ECO of the signed-off ``base`` revision. Both behave alike at the ports except for a resolution with the size bit set, and the chip, its software and its checks must be written for the revision that is placed.

==================================== ============================================ ==============================================================
item                                 ``base``                                     ``range``
==================================== ============================================ ==============================================================
resolution with the size bit set     resolves the named page alone                covers the aligned 2 MB range of the 32 tile pages whose bits 39:5 equal the resolution's, with eight home pages on each die
``REVISION.revision``                0                                            1
``RANGE_UNSUPPORTED``                counts each resolution with the size bit     never incremented (reads zero)
``RESOLUTIONS``, ``INVALIDATIONS``   count each resolution                        count a range once
``RELEASES``                         counts releases that freed an entry          also counts each entry freed by a step of a range
``PARKED``                           counts misses parked by the first rule       also counts misses parked on a range slot, added ones included
``STATUS`` busy slots                counts the slots in use                      a range slot stays busy until its last step has written
==================================== ============================================ ==============================================================

A page resolution behaves exactly as in ``base``. A range takes 32 release steps in the block, so a stream of ranges alone is sustained at one every 96 cycles while lookups run at one every two cycles, and in the throughput targets' traffic one resolution in 128 may be a range. The lookup rate and the 7-cycle latency of an uncontended miss are those of ``base``.

The two revisions have the same outline, pins, pin layers and shapes, obstructions and macro positions, so one revision is swapped for the other without touching the chip's floorplan, power connection or routing to the block. Everything inside the outline differs: the GDS, the netlists, the parasitics and the Liberty views must be taken together from the same revision's folder, and the chip timed again with them. The constraints differ only in the resolved clock arrivals, because both revisions are signed off with the same constraints. In release 1.2 the mean arrival of ``clk`` at the port registers of the two revisions lies within 5 ps at SS, TT and FF (see Constraints below), so one revision replaces the other without the chip's clock tree being balanced again. Release 1.1 had the range's about 40 ps later at SS.

Spare cells and metal-only changes
----------------------------------

Release 1.1 adds spare cells to both revisions so that a fault found late can be mended by a change of the metal layers alone. For the chip nothing else changes from release 1.0: the pins and their order, layers and shapes, the outline, the obstructions, the macro positions and the supply grid and bump points are the same, and so are the RTL of both revisions and their constraints. The layouts inside the outline were built again with the spares, so the netlists, parasitics, Liberty views and GDS of release 1.1 replace those of release 1.0 as a set.

There are 14 groups of 32 cells, 448 in all, the same cells at the same places in both revisions. Each group holds four ``INVx1``, two ``INVx4``, three ``BUFx2``, two ``BUFx4``, three ``NAND2xp67``, three ``NOR2xp67``, two ``AO21x1``, one ``AO22x1``, two ``OA21x2``, one ``OA22x2``, one ``XNOR2x2``, one ``XOR2x2``, three ``SDFHx1``, one ``ICGx1``, two ``TIELOx1`` and one ``TIEHIx1``, all LVT. The groups stand in the ingress column, the strip north of the residency macros, the decision band and the egress column, and never in a pin channel, a macro halo or the gap between the residency macros and the table rows. The specification's section Floorplan, subsection Spare cells, gives the mix, the places and the rules. The spares are named ``eco_spare_g<group>_<cell>_<index>``, and each group's low ties drive the nets ``eco_spare_g<group>_lo0`` (the gates' inputs) and ``eco_spare_g<group>_lo1`` (the flip-flops' and the clock gate's inputs). Every spare output is open. The spares are in the netlists and the GDS of both revisions and draw only leakage.

The figures that moved, from release 1.0 (run ``release_1_0``) to the layouts with the spares (run ``record_1_1``):

==============================  ======================  ======================
figure                          ``base``                ``range``
==============================  ======================  ======================
setup at SS                     +25.3 to +47.4 ps       +30.2 to +46.7 ps
hold                            +9.8 to +11.6 ps        +11.5 to +11.3 ps
power on the workload at TT     81.31 to 81.31 mW       82.05 to 82.29 mW
static IR drop                  2.51% to 2.51%          2.52% to 2.53%
port-register skew at SS        23.6 to 24.5 ps         24.2 to 25.4 ps
placed cells, without spares    43,502 to 44,965        50,029 to 50,466
==============================  ======================  ======================

The clock arrivals at the port registers moved with the new clock trees, so the hand-off constraints, which carry them, are those of release 1.1.

A metal-only change may alter the vias V1 to V6 and the signal wiring on M2 to M7. Everything else stays as taped out: every layer up to and including M1, every cell instance with its place and orientation, the M1 and M2 rails, the straps on M3 to M7, and the M8 and M9 mesh with its vias. A change is made on the final database of the revision that was taped out, and starts only when the rebuilt final DEF matches its checksum in the release record and the rebuilt GDS matches its digest with the record dates set to zero (``scripts/gds_digest.py``). It proceeds as follows.

1. The group nearest the logic to be changed is chosen from the specification's table of groups. A fix larger than a group also takes cells of the nearest other group.
2. Each spare input that the fix uses is disconnected from its tie net and connected to its new net, and the spare's output is connected to the loads that it takes over from the old driver. Inputs that the fix does not use stay on the tie. The high tie ``TIEHIx1`` provides a constant one.
3. A spare flip-flop or clock gate takes its clock from a leaf of the clock gate that clocks the registers whose function it joins, so that it loads on the same edges. The nearest leaf is often the wrong one. A counter gate is closed while the block is disabled, and on a free-running leaf a register loaded by the plain select takes the write data that the APB side still holds at the first edge after a core reset. A register made from a spare is on no scan chain and is not tested by scan. In ``shift`` it holds its value, with its output returned through its scan input and ``scan_en`` on its scan enable, so that no data of the other clock reaches it while the block shifts.
4. No instance is added, removed, moved or resized, and every other cell keeps its place (placement status fixed). The changed nets are routed in a scratch session in which every other net is held as special wiring, so the router can neither move nor reroute it, and their wiring is then spliced into the final DEF (``flow/metal/``, ``mk/metal1.mk``). The number of nets rerouted must equal the number of nets on the change's list. The incremental router is not used, because it also moves neighbouring nets and clock trunks.
5. The changed layout is signed off again in full at a level of its own, whose frozen table starts from the taped-out final DEF, and the routed netlist is proved equal to the changed RTL. Each new V1 via brings its M1 pad, which lies on the cell's M1 pin, so the M1 mask does not change. The frozen table counts those pads for each net, so the level's configuration excepts the rewired nets on M1.

The base layers are held to the taped-out ones by ``make check-base-layers TAPED_OUT_GDS=... ECO_GDS=...``. It compares the changed GDS with the taped-out GDS and fails on any difference in the library cells, in the cell instances (name, cell, place and orientation), in the top-level shapes of every layer up to M1 and of M8 and M9 with their vias, in the M2 rails, in the straps of M3 to M7 and in the supply vias, and on any M1 change under a changed V1 via. ``make check-base-layers-bad`` shows it pass on a copy of the base's final GDS with signal wires and vias on M3, V2, V1 and M4 changed, and fail on copies with one cell moved by one site, one M1 rail shape removed and one M5 strap shortened. The M2 rails are drawn at the minimum M2 width, so the check tells them from signal wires by their overlap with the M1 rails. A change of release 1.2 is held by the reduced comparison of ``make metal1-check-base-layers`` and ``make range-metal1-check-base-layers`` (the M2 rails, the straps of M3 to M7, the supply vias and M1 under every changed via), because sign-off's frozen table compares the cells, their places and the layers M1, V7, M8, V8 and M9.

Release 1.2
-----------

Release 1.2 is a new set of base layers for both revisions, not a metal-only change of release 1.1: every layer inside the outline was laid out again, and the GDS, netlists, parasitics, Liberty views and constraints of release 1.2 replace those of release 1.1 as a set. For the chip the pins with their order, layers and shapes, the outline, the obstructions, the macro positions, the supply grid and bump points are those of release 1.1. The 448 spare cells keep their names, mix and tiles, and stand at the same places in both revisions. Since each group goes to the free spot nearest its tile's placed cells, 8 of the 14 groups stand up to 3.0 um (in x and y together) from their places in release 1.1. The function and the register map do not change.

Inside, each SRAM macro is now clocked through a clock gate of its own, which opens only on the edges on which the macro can be accessed, and the clock pins of the macros are balanced with the registers around them. The logic's threshold voltages, hold buffers and scan chain order were recovered from what release 1.1's repair had spent. What the chip sees:

* Power. The macros' power on the workload follows the edges on which each macro is accessed, so the block's power on the workload at TT falls from 81.3 mW (``base``) and 82.3 mW (``range``) to the figures under Power above. The macro views are typical only, so these are estimates.
* Clock arrival. Both revisions give the chip the same mean clock arrival at the port registers within 5 ps at SS, TT and FF, so one revision replaces the other without the chip's clock tree being balanced again (see Constraints).
* Spare cells. A metal-only change of release 1.2 follows the procedure above on release 1.2's final database. A spare flip-flop or clock gate takes its clock from a leaf of the register tree as step 3 gives it, never from a macro gate.

Release 1.3
-----------

Release 1.3 is metal revision 1 of release 1.2 (commit ``725bde5``) in both revisions, made by the procedure above on release 1.2's final databases. The chip keeps release 1.2's base layers and takes from release 1.3 the masks of V1 to V6 and M2 to M7 alone. The LEF is that of release 1.2, and the pins, the outline, the macros and the cells keep their places. The netlists, parasitics, Liberty views and constraints are new, and are taken with the GDS of the same revision as a set.

Each revision is signed off at a level of its own, ``pfu-metal1`` and ``pfu-range-metal1``, with the locked limits of ``pfu`` and a frozen table that starts from that revision's final DEF of release 1.2 and keeps its base layers, pins, pin order, outline and the layers M1, V7, M8, V8 and M9. ``pfu`` and ``pfu-range`` still sign off release 1.2 unchanged. The change uses 10 spares of group ``g11`` in the base and 8 in the range (the specification's section Floorplan, subsection Spare cells). The new register is on no scan chain, so scan does not test it or its next-state logic.

What software sees:

* ``REVISION`` bits 23:16 read 1, against 0 in release 1.2, so software can tell whether ``CONTROL.resident_off`` is present.
* ``CONTROL.resident_off`` (bit 1) turns the resident answer off. While it is set, a miss of a mapped home page in the window is decided as if the page were not mapped, so it merges into an open entry, sends a fault record, is answered retry or parks, and ``RESIDENT`` does not count it. Releases still write the residency map. The bit takes effect for lookups arbitrated after the write, and is cleared by a core reset but not by the APB reset.

Software that moves ``WINDOW`` must set the bit, because only a core reset clears the residency map, and the old window's bits would otherwise answer pages of the new window as resident. It clears the enable with ``CONTROL`` = 0x2, writes ``WINDOW``, sets the enable with 0x3, and keeps bit 1 set in every write of ``CONTROL`` until the next core reset. A write of 0 to clear the enable would clear bit 1 as well, and a stale bit could then answer a miss still in the block's skid buffers. Until that reset no miss is answered resident, so every miss of a home page in the window that finds no entry and no slot sends a fault record, which the driver resolves as any other. Software written for release 1.2, which writes only 0 and 1 to ``CONTROL``, runs as before with the bit clear.

Release 1.4: the 1.05 GHz grade
-------------------------------

Release 1.4 adds a second grade of release 1.3's logic, for the chip's faster part, whose core clock runs at 1.05 GHz (a period of 952 ps). It is a set of full-layer implementations of both revisions, ``fast`` and ``range-fast``, beside the 1.0 GHz ones, which are unchanged. The grade drops into the chip in the same place: its abstract (``pfu.lef``) has release 1.2's outline, the same 903 pins with the same layers, shapes and order, and the same obstructions, so the chip's floorplan, pin assignment and top-level routing to the block do not change. The supply grid, its M8 and M9 straps and the bump feed points are release 1.2's. The register map and ``REVISION`` read as in release 1.3, so software cannot tell the grades apart by a register; the part tells them apart.

Inside, the macros of the table rows and the queues stand 3 um further east than in release 1.2 (the residency-to-table gap is 8 um in place of 5, with the table rows' pin channels 1 um narrower), the spare cells are placed anew with release 1.1's mix and names, and every cell, the clock tree and the wiring are the grade's own. A metal-only change of the grade follows the procedure above on the grade's final database, with its own spare places. ``CONTROL.resident_off`` is an ordinary scan register in the grade, not a rewired spare.

What the chip takes from the grade as a set, in place of release 1.3's: the GDS, the routed and placed netlists, the SPEF, the Liberty views and the hand-off constraints, all written at 952 ps (``make views`` writes them into ``build/views/fast`` and ``build/views/range-fast``). The grade's clock arrivals at the port registers are its own (see Constraints for how they are written), and its range's mean arrival lies within 5 ps of its base's at SS, TT and FF, so that one revision of the grade replaces the other without the chip's tree being balanced again. The chip's tree is balanced to the grade's arrivals, not to release 1.3's. The port budgets keep their picosecond values at 952 ps, so the neighbours' output stages and wires keep theirs.

Release 1.5: the repair
-----------------------

Release 1.5 repairs three faults of release 1.3's logic in both revisions and at both clocks, and lays the repaired logic out anew: ``repair`` and ``range-repair`` at 1.0 GHz on release 1.2's floorplan, settings and macro places, and ``fast-repair`` and ``range-fast-repair`` at 1.05 GHz on the grade's floorplan and settings of release 1.4, except that the grade's range is synthesized at high effort and its ``clk`` pin drives a delay cell (``HB1xp67``) ahead of its tree's root, whose input the pin's capacitance in the range's Liberty views includes in place of the root's. Each drops into the chip in the place of the level it replaces (``pfu-metal1``, ``pfu-range-metal1``, ``pfu-fast``, ``pfu-range-fast``). The four abstracts have release 1.2's outline, pins with their layers, shapes and order, and obstructions, so the chip's floorplan, pin assignment and top-level routing do not change, and the supply grid and bump feed points are release 1.2's. The register map and ``REVISION`` are release 1.3's.

What changes at the pins, as the interface description gives it: no fault record is presented while ``fault_active`` is low (a record held across the fall goes out after the next rise, against a credit counted after it), so an egress station that voids its credits while ``fault_active`` is low loses no record; when ``rst_n`` falls, an APB access whose request is up ends with ``pslverr`` at the next ``pclk`` edge (or, with its deciding ``pclk`` edge within a register's setup window of the fall, completes normally), one whose ``pready`` is already high completes with what the core did before the reset, and one whose request is not yet up waits and is then refused with ``pslverr`` or executed after the reset, and ``prdata`` is not defined with ``pslverr``; ``pready`` is low at every ``pclk`` edge at which ``presetn`` is low. Software and the hub need no change.

The layouts are new at every layer, so release 1.3's metal-only change and its spare places do not apply to them. Release 1.5's spares are release 1.1's 14 groups of the same mix, placed anew by the same rules, and a later metal-only change of release 1.5 follows the procedure above on its final databases. The chip takes each level's views as a set (``make views`` writes them into ``build/views/repair``, ``range-repair``, ``fast-repair`` and ``range-fast-repair``), and balances its tree to their clock arrivals. At each clock the range's mean arrival at the port registers lies within 5 ps of its base's, so one revision replaces the other without the tree being balanced again.

Views
-----

``make views`` writes the hand-off views of both revisions into ``build/views/base`` and ``build/views/range`` from their routed databases (the flow's results and those of ``make range-gds``), checks each revision's views and then compares the two abstracts. ``make views-base`` and ``make views-range`` build one revision with its own check. It also writes the views of release 1.3's metal revisions into ``build/views/metal1`` and ``build/views/range-metal1`` from the databases of the metal-only stage. A metal revision has no placed netlist of its own, and its abstract must hold the same outline, pins with their shapes and obstructions as its release's (``scripts/same_abstract.py``). The abstracts list the pins in another order, since the stage writes its database from the DEF. The routed databases are taken as they stand and are never rebuilt by ``make views``, so a missing database stops it. The views are build outputs and are not kept in the repository. The state below is that of ``make views`` on the release 1.1 layouts (run ``release_1_1_first``, commit ``ecb3082``, with the views made again at ``34f720b`` after the port-slack comparison was corrected), where it took about 5 minutes for both revisions.

=================== =========================== =========== =========== ====================================================================
view                file                        ``base``    ``range``   contents
=================== =========================== =========== =========== ====================================================================
GDS                 ``pfu.gds``                 72.3 MB     81.0 MB     the flow's merged layout with the macros
LEF                 ``pfu.lef``                 144 kB      144 kB      abstract, the same in both revisions
routed netlist      ``pfu.v``                   5.5 MB      6.1 MB      the final netlist, without taps and fill
scan netlist        ``pfu_placed.v``            4.9 MB      5.3 MB      the placed netlist before the clock tree, with the scan flops, the stitched chains and the placement repair, without taps
SPEF                ``pfu_<corner>.spef``       70.6 MB     80.7 MB     one file for each of SS, TT and FF
Liberty             ``pfu_<mode>_<corner>.lib`` 2.2 MB      2.2 MB      one view for each mode (``func``, ``shift``) and corner
SDC                 ``pfu_<mode>_<corner>.sdc`` 5.0, 4.3 kB 5.0, 4.3 kB the constraints of each mode, with that corner's clock arrivals
runs table          ``runs.csv``                1 kB        1 kB        a copy of ``runs/runs.csv``
=================== =========================== =========== =========== ====================================================================

The LEF abstract has the 901 signal pins on M4 to M7, ``VDD`` and ``VSS`` on the M9 straps, and an obstruction over the whole outline on every layer from M1 to M9. The scan netlist is the earliest with complete chains, since the scan flops are swapped in at the floorplan but stitched only after the first global placement.

ASAP7 has one set of extraction rules, so the three SPEF files of a revision are copies of one extraction with the kit's rules. Sign-off extracts with the same rules and its own via resistances, so its parasitics are not those handed over.

Constraints
~~~~~~~~~~~

The hand-off constraints stand alone. They are written from ``constraints/pfu_func.sdc`` and ``constraints/pfu_shift.sdc`` with every command as the sign-off reads it, and the port delays of the sign-off constraints, which count from the mean clock arrival that the sign-off command finds at run time, are written as plain figures against ``clk`` and ``pclk``. The arrival is measured in a session of its own for each mode and corner on the routed block, as the mean over the port registers (the flops that a data port reaches or drives) with clocks propagated. An input delay adds the arrival to the budget and an output delay takes it off, the late arrival going with the maximum input and minimum output delays and the early one with the other two.

============ ============ ========================== ==========================
revision     corner       ``clk``, late and early    ``pclk``, late and early
============ ============ ========================== ==========================
``base``     SS           278.1 and 236.7 ps         163.9 and 139.1 ps
``base``     TT           207.0 and 177.1 ps         119.4 and 101.9 ps
``base``     FF           167.2 and 143.7 ps         94.2 and 80.8 ps
``range``    SS           279.2 and 236.6 ps         147.6 and 123.1 ps
``range``    TT           205.4 and 175.1 ps         103.3 and 86.7 ps
``range``    FF           164.1 and 140.6 ps         78.4 and 66.1 ps
============ ============ ========================== ==========================

These are the arrivals of release 1.2 (the layouts of run ``record_1_2``). The ``clk`` arrivals of the two revisions lie within 3.1 ps of each other at every corner, so one revision replaces the other without the chip's tree being balanced again for ``clk``. ``pclk`` reaches the range's APB registers about 16 ps before the base's at every corner (in release 1.1 it reached them 15 ps after the base's at SS). The APB budgets are 45% of a 10 ns period, so the chip may leave its ``pclk`` tree as it is, but a chip that balances ``pclk`` to the block must take the placed revision's figure. In release 1.1 the range's ``clk`` tree was about 40 ps later than the base's at SS.

The figures are those of the ``func`` mode. In ``shift`` they differ by less than 0.02 ps, because with ``scan_en`` and ``test_mode`` held high one register fewer is reached from a data port. Each corner has its own file because the arrival at FF is about 40% below that at SS, so the SS figures would misread port slacks at FF by up to 117 ps. The first two lines of each file name the revision, the corner, the commit and the arrivals.

The sign-off credits the common part of the clock tree between a launching register and the reference register of an output delay. A plain figure cannot hold that credit, so output ports read up to 27.0 ps (``base``) and 24.4 ps (``range``) less setup and hold slack at SS with the hand-off constraints than at sign-off. Inputs get no such credit at sign-off.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, with only its corner's cell libraries loaded, because with several corners loaded the fast view gets the slow clock-to-output delays. The session reads the parasitics and its mode's constraints at that corner without their ``set_driving_cell`` line, because the model would otherwise count the driver of the clock port into every arc. Clocks are propagated and their source latency is set to zero, so the chip's tree adds its own. The chip must time the block's inputs with its own drivers. The models do not depend on the port delays: the ``func`` view at SS written from the sign-off constraints is identical to the one written from the hand-off constraints.

One view per corner does not serve both modes. The ``shift`` views have combinational arcs from ``rst_n`` to the west readies and a setup arc from ``rst_n`` to ``pclk``, because ``test_mode`` passes the reset pins straight to the domains, and no arc on ``scan_en``, which is held high. The ``func`` views have setup and hold arcs on ``scan_en`` and none of the reset arcs. The timer leaves exceptions with ``-through`` or ``-to`` out of the models. In the constraints these are the bounds between ``clk`` and ``pclk``, so a port path that crosses between the two clocks can read tighter in the model than in the block.

Checks
~~~~~~

``make views`` fails unless every check below passes on both revisions.

====================================== ===============================================================================================
check                                  result on the release 1.1 layouts (run ``release_1_1_first``, views made again at ``34f720b``)
====================================== ===============================================================================================
every port in the LEF                  903 of 903 in each revision
every signal port in each Liberty view 901 of 901 in each of the six views of each revision
port slacks, hand-off against sign-off setup and hold of 899 ports within the measured distance and 1 ps at every mode and corner, largest 2.19 ps (``base``) and 3.67 ps (``range``), each equal to the distance
abstracts of the two revisions         same outline (193.968 x 120.96 um), the same 903 pins with the same layers and shapes, the same 13 obstructions
====================================== ===============================================================================================

The slack check times the routed block at each corner twice in sessions of its own, once with the sign-off constraints and once with the hand-off constraints of that corner, and compares the worst setup and hold slack through every port with the common clock path credit turned off on both sides. The difference that remains is the distance between the mean arrival at the port registers and the sign-off's reference register, which is a register near the mean of all the block's registers. The check reads that register from the sign-off constraints, measures the distance at each corner, and allows it and 1 ps more. The reset pins are not compared, because they carry no budget. In ``shift`` a reset pin's worst path runs to an output under the reset bound, which ignores clock latency, so there the hand-off constraints read the output's arrival as slack (243.5 ps at SS in ``base``).

``make check-views-bad`` passes only when each check fails on a bad input, and it does:

* a copy of the LEF without ``fault_active`` and of the ``func`` SS view without ``pslverr`` (1 of 903 and 1 of 901 ports missing),
* the ``func`` SS constraints with the maximum input delay of ``invalidate_ready`` 10 ps longer (1 of 1,798 slacks off, by 8.56 ps),
* the ``range`` abstract with ``fault_active`` moved by one M4 track (0.288 um), which fails on that pin alone.

A single bit of a bus is not caught by the port check, because the Liberty reader takes every bit from the bus's declared width.

Estimates and gaps
~~~~~~~~~~~~~~~~~~

The SRAM macros have typical-only timing views, derated by 10%, so every Liberty arc and every slack that runs through a macro is an estimate at SS and FF. The clock arrivals in the constraints leave the macros out and are not estimates.

The views were not checked in the following ways. No chip-level timing was run with the Liberty views against flat timing of the netlist and SPEF. The scan netlist was not proved equal to the RTL. The routed netlists of both revisions were proved equal to their RTL with scan held off (``make equivalence-routed`` and ``make range-equivalence-routed``), outside ``make views``. The GDS and the netlists are copied from the layouts as they stand, so their DRC, LVS and sign-off state is that recorded for each revision's layout. The hand-off constraints were compared with the sign-off constraints in the project's own sessions with the kit's extraction, and not with the sign-off command's own reports.
