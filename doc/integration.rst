Strakonice PFU integration notes
================================

The PFU is one flat hard block, ``pfu``, of about 194 x 121 um with 16 SRAM macros inside. On each compute die it is placed with its west edge facing the translation hub, its east edge facing the fabric egress station and the invalidation ring stop, and its north edge towards the APB, clock, reset and scan sources. Both revisions (``base`` and ``range``) have identical pins, outline and macro positions, so the chip does not change when the range revision is delivered. The outline is fixed from the measured base netlist at RTL freeze, and the figures here follow the specification's section Floorplan until then.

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

The flow currently reaches placement, so none of the hand-off views exists yet. Each is built by ``make`` for each revision once the flow reaches its stage.

============================= ======================================================= ===============
view                          content                                                 state
============================= ======================================================= ===============
GDS                           merged layout of the block with the macros              not built yet
LEF                           abstract with pins, blockages and power pins            not built yet
Liberty                       timing views at the slow and fast corners               not built yet
netlist                       routed Verilog netlist                                  not built yet
SPEF                          extracted parasitics                                    not built yet
SDC, ``func``                 clocks, port budgets, drivers and loads                 not built yet
SDC, ``shift``                scan shift at 10 ns on every clock                      not built yet
============================= ======================================================= ===============
