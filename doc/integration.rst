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

The block sustains one resolution every four cycles while the round trip from an invalidation leaving to its last acknowledgement beat stays within 64 cycles (at ``TRACKER_DEPTH`` 16), with up to four beats a resolution. A longer round trip lowers the resolution rate but loses nothing. The hub's replay timer relies on a fault record or forwarded miss leaving within 7 cycles of an uncontended miss.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that connects to the chip's bumps. The bumps are 50 um apart for each rail, and each feeds the mesh at points along the M9 straps under its 16 um pad. The block's static drop limit of 3% on each rail covers the block's own grid from the bump down. The drop of the package, the bumps and any chip grid above the block adds to it and must be budgeted separately at the chip level. The block's analysis takes 2 mW for each 256-word macro and 1 mW for each 128-word macro, and the cells' power from the activity of the workload run.

Views
-----

``make views`` writes the hand-off views of the routed ``base`` revision into ``build/views``, from the flow's own results or from those of another build given as ``VIEWS_FROM``. They are build outputs and are not kept in the repository. The state below is that of ``make views`` at commit 6cef483, on the routed layout of the current RTL, which took about a minute on four threads.

=================== ======================== ============ ======================================================
view                file under build/views   size         state
=================== ======================== ============ ======================================================
GDS                 ``pfu.gds``              71.1 MB      built by ``make views`` (6cef483), the flow's merged layout with the macros
LEF                 ``pfu.lef``              144 kB       built by ``make views`` (6cef483), every port checked
Liberty, SS         ``pfu_SS.lib``           2.2 MB       built by ``make views`` (6cef483), every port checked
Liberty, TT         ``pfu_TT.lib``           2.2 MB       built by ``make views`` (6cef483), every port checked
Liberty, FF         ``pfu_FF.lib``           2.2 MB       built by ``make views`` (6cef483), every port checked
SPEF, SS, TT, FF    ``pfu_<corner>.spef``    71.2 MB each built by ``make views`` (6cef483), one file a corner
netlist             ``pfu.v``                5.5 MB       built by ``make views`` (6cef483), the routed Verilog netlist
SDC, ``func``       ``pfu_func.sdc``         3.2 kB       built by ``make views`` (6cef483), clocks, port budgets, drivers and loads
SDC, ``shift``      ``pfu_shift.sdc``        2.9 kB       built by ``make views`` (6cef483), scan shift at 10 ns on every clock
=================== ======================== ============ ======================================================

The LEF abstract has the 901 signal pins on M4 to M7, ``VDD`` and ``VSS`` on the M9 straps, and an obstruction over the whole outline on every layer from M1 to M9.

Each Liberty view is written in a session with only its corner's cell libraries loaded, after the routed layout has been extracted in that session, and with clocks propagated and their source latency set to zero, so the chip's tree adds its own. The session reads the ``func`` constraints without their ``set_driving_cell`` line, because the model would otherwise count the driver of the clock port into every arc. The chip must therefore time the block's inputs with its own drivers. The views model the ``func`` mode only. No Liberty view of the ``shift`` mode is built, so scan shift must be timed at the chip on the netlist and SPEF with ``pfu_shift.sdc``. The router leaves exceptions with ``-through`` or ``-to`` out of the models. In the ``func`` constraints these are the bounds between ``clk`` and ``pclk``, so a port path that crosses between the two clocks can read tighter in the model than in the block. The SRAM macros have a typical view only, so their paths are estimates at the SS and FF corners.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics, extracted once in each corner's session, and differ only in rounding (29 values). Both SDC files source the sign-off command's helper for the mean clock arrival, so they can only be read where that helper is installed.

``make views`` ends with a check that reads the LEF and each Liberty view back with the timer and fails unless every port of the block is a pin of each. ``make check-views-bad`` removes ``fault_active`` from a copy of the LEF and ``pslverr`` from a copy of the SS view, and passes only when the check fails on both, which it does. A single bit of a bus is not caught this way, because the Liberty reader takes every bit from the bus's declared width.
