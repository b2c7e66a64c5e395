Strakonice PFU interface
========================

Every data interface of the PFU runs on ``clk`` and transfers on a rising edge. Misses, relayed misses, resolutions and acknowledgements enter on the west edge, and fault records, forwarded misses, replays and invalidations leave on the east edge. Configuration and counters are reached through an APB slave on ``pclk``. The field layouts, register addresses and counter names are those of the specification (sections Field layouts and Registers), and the latencies and rates are those of its section Latency and throughput. This document states what a testbench sees at the pins for every request, including the cases in which two requests meet on one page, entry, slot, register or resource.

In functional operation ``scan_en`` and ``test_mode`` are held low. ``scan_out`` carries no functional data.

Transfers
---------

A valid/ready interface transfers at every edge at which valid and ready are both high. The sender holds valid and data steady from the cycle in which it raises valid until the transfer. The receiver may lower ready at any time. The PFU keeps this rule as a sender on the east edge, with one exception: a core reset withdraws a valid that has not yet transferred (see Core reset alone).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - interface
     - handshake
     - the PFU's side of the handshake
   * - ``miss0_`` to ``miss3_``, ``relay_``
     - valid/ready, PFU receives
     - ``ready`` is high while the port's skid buffer has room, the sweep has ended, ``CONTROL.enable`` is set and the core is out of reset. It is a register output, masked by the synchronized core reset.
   * - ``resolution_``
     - valid/ready, PFU receives
     - ``ready`` is high under the same conditions. ``ready`` rises only when the offered resolution can be installed, so a resolution that finds no free slot, or a slot holding its page, is not taken, and nothing is held behind it. ``resolution_ready`` is low while ``resolution_valid`` is low and rises two cycles after valid at the earliest, so the hub raises valid without waiting for ready.
   * - ``ack_``
     - valid/ready, PFU receives
     - ``ready`` is high under the same conditions, and is never lowered for any other reason.
   * - ``fault_``
     - push with credits
     - ``fault_valid`` is high for exactly one cycle for each record, and only while the credit count is above zero. There is no ready. ``fault_credit`` high in a cycle returns one credit. ``fault_active`` tells the egress station when credits are counted.
   * - ``forward_``, ``replay_``, ``invalidate_``
     - valid/ready, PFU sends
     - ``valid`` is high while the output register holds an item, and the item stays until it transfers.
   * - APB
     - APB3 on ``pclk``
     - ``pready`` is low until the access completes, and ``pslverr`` is valid with ``pready``. The number of wait states is not fixed, because every access crosses to the core and back.

Misses
------

Every miss accepted on any of the five ports increments ``MISSES``. Its outcome depends on its port, its page and the state of the page when its lookup decides. The decision order is the specification's (section Decision), and the first row that holds applies.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - condition
     - outcome at the pins
     - counter
   * - local port, page not home
     - ``forward_data`` carries the miss word unchanged
     - ``FORWARDS``
   * - relay port, page not home
     - one replay of kind retry
     - ``RELAY_MISROUTED``
   * - page held by a tracker slot whose release is in progress
     - no output now. The client is replayed by that release.
     - ``PARKED``
   * - page held by a slot, and an entry holds the page
     - no output now. The client is replayed by the release that frees the entry.
     - ``PARKED``
   * - page held by a slot, no entry, a way of the set invalid
     - no output now and no fault record. A parked entry is allocated, and the client is replayed by the slot's release.
     - ``PARKED``
   * - page held by a slot, no entry, no invalid way
     - one replay of kind retry
     - ``RETRIES``
   * - home page in the window with its residency bit set, ``CONTROL.resident_off`` clear
     - one replay of kind resident
     - ``RESIDENT``
   * - an entry holds the page
     - no output now. The client is replayed by the release that frees the entry.
     - ``MERGES``
   * - new page, a way of the set invalid
     - one fault record with the miss word, the entry number, the source port and the next sequence number
     - ``FAULTS``
   * - new page, no invalid way
     - one replay of kind retry
     - ``RETRIES``

While ``CONTROL.resident_off`` is set, a home page in the window whose residency bit is set takes the rows below the resident row, as a page whose bit is clear, and releases still write its bit.

A replay that answers one miss (kind resident or retry) carries the miss's page, ``group`` equal to client bits 5:3 and a single ``sharers`` bit for client bits 2:0. A miss that is answered at once or forwarded is never included in a later released replay. The request field of a miss is returned only in a forwarded miss and in a fault record. A client that misses twice on one page while its entry is pending has one sharer bit, so it receives one released replay.

Forwarded misses leave in the order in which their port accepted them. The order between ports is free. A local port whose oldest miss waits for room in the forward queue holds its later misses behind it, and its ready falls when its skid buffer is full. The other ports go on.

Ways are tried from one rotating start for the whole table, which is way 0 after a core reset and advances by one at every allocation, parked allocations included. A new page takes the first invalid way from the start in increasing way order, modulo four.

Resolutions and acknowledgements
--------------------------------

Every accepted resolution increments ``RESOLUTIONS`` and installs a slot. For each slot one invalidation leaves with the resolution's page and size and the id {``EPOCH.epoch``, slot}, in the order in which the slots were installed, and ``INVALIDATIONS`` is incremented. A slot waits for acknowledgements from the transfer of its invalidation until its 16 bits are set.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - acknowledgement beat
     - outcome
   * - epoch equal to ``EPOCH.epoch`` and slot waiting for acknowledgements, including a beat taken at the edge at which the invalidation transfers
     - the client mask is ORed into the slot's vector, with no output. A client may acknowledge more than once, and an empty mask changes nothing.
   * - any other beat (another epoch, an idle slot, a slot whose invalidation has not transferred, or a slot whose 16 bits are already set)
     - dropped, and ``STALE_ACKS`` is incremented

When the 16 bits are set the slot queues its release. The release has these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - resolution
     - outcome of its release
   * - home page in the window
     - the residency bit is set for a map and cleared for an unmap
   * - page not home, or outside the window
     - the residency map is unchanged
   * - the named entry, or the parked entry that the slot recorded, holds the page (same set, same tag, page home here)
     - the entry is freed, ``RELEASES`` is incremented, and every client of its sharer word and every client added during the release is replayed with kind released
   * - no valid entry in the slot, or the named entry holds another page
     - no entry is freed, and only clients added during the release are replayed
   * - size bit set (``base``)
     - resolved as the named page alone, and ``RANGE_UNSUPPORTED`` is incremented. The invalidation carries the size bit as received.
   * - size bit set (``range``), range in the window
     - the eight residency bits of this die's home pages of the range are set for a map and cleared for an unmap, whether or not the named page is home here
   * - size bit set (``range``), range outside the window
     - the residency map is unchanged
   * - size bit set (``range``), for each home page of the range
     - every entry that holds the page when its way's step reads it is freed and ``RELEASES`` is incremented for it. Every client of its sharer word, and every client added while the page was in progress, is replayed with kind released and the home page's number. A page with no entry and no added client produces no replay.

A released replay is one record for each group of eight clients that has a bit set, with kind released. The order of the records of one release is free. Records of two releases do not interleave, but resident and retry answers may fall between the records of one release. After its release has written the table the slot is free, and its page no longer stalls lookups.

A lookup that parks on an entry which the slot did not record (an entry allocated before the slot was installed, whose fault record has already left) merges into it. That entry is freed only by a resolution that names it.

Output order
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - order
   * - ``fault_``
     - decision order. ``sequence`` is 0 for the first record after a core reset and increases by one for every record.
   * - ``forward_``
     - acceptance order for each port, free between ports
   * - ``replay_``
     - the order in which records were made, free within one release
   * - ``invalidate_``
     - slot installation order, which is resolution acceptance order

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - outcome
   * - read of a register in the table
     - ``prdata`` carries the value that the core loaded into its holding register at one core cycle, with no torn counter
   * - write of a read-write register
     - the register loads ``pwdata``. Bits outside its fields are ignored and read as zero.
   * - write of ``CONTROL``
     - ``enable`` and ``resident_off`` load together from ``pwdata[1:0]``, so every write sets both fields
   * - read of ``REVISION``
     - the revision in bits 7:0, ``TRACKER_DEPTH`` in 15:8, the metal revision (1) in 23:16 and zero in 31:24
   * - write of ``REVISION`` or ``STATUS``
     - ``pslverr``, nothing changes
   * - address not in the table, including any with ``paddr[1:0]`` not zero
     - ``pslverr``, nothing changes
   * - any access while the ``pclk`` side sees the core in reset
     - ``pslverr`` with no wait state, nothing changes
   * - a request still high from before a core reset
     - ``pslverr``, and the access is not executed

``prdata`` is not defined with ``pslverr``. Writes of ``DIE``, ``WINDOW`` and ``EPOCH`` are taken at any time, but software changes them only while ``CONTROL.enable`` is clear, and changes ``EPOCH`` only while ``STATUS`` shows no busy slot. A slot that is waiting when ``EPOCH`` changes would otherwise see every acknowledgement dropped. Software that moves ``WINDOW`` sets ``CONTROL.resident_off`` and keeps it set until the next core reset, as the specification's section Registers, subsection Moving the window, states.

Requests that meet
------------------

Lookups
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - order
   * - two ports offer one home page at the same edge, page new
     - the lookup arbitrated first allocates and sends one fault record, and the other merges through the bypass. One release later replays both clients (one record if they share a group).
     - which port opens the entry is free
   * - the same, page pending, resident or held by a slot
     - both merge, both are answered resident, or both park, as for one miss
     - answers in arbitration order
   * - the same, page not home (local ports)
     - both are forwarded
     - free
   * - two new pages of one set, back to back, two or more ways invalid
     - each allocates a different way and sends a fault record
     - first arbitrated first
   * - the same, one way invalid
     - the first allocates, the second is answered retry
     - first arbitrated first
   * - a miss of page P decides before the release of P reads the table
     - it parks as the Misses table states, and the release replays it
     -
   * - a miss of P decides while the release of P is in progress
     - it is added to the released set and replayed by that release. The table is not written.
     -
   * - a miss of P decides after the release of P has written the table
     - it sees the free entry and the new residency bit. A mapped home page in the window is answered resident, and otherwise the miss allocates and sends a fault record (or retry when the set is full).
     -
   * - a write of ``CONTROL`` changes ``resident_off`` while lookups of mapped home pages in the window are in flight
     - a lookup whose read edge follows the write decides by the new value. A lookup already past its read edge decides by the old one, so after the bit is set it may still be answered resident, and after it is cleared it may still merge, send a fault record or be answered retry.
     - lookups arbitrated after the write see the new value

A release never starts on the odd edge at which a lookup of its own page writes, and its table write waits while the lookup write of its edge allocates into the same way. Neither rule is visible at the pins except as latency.

Resolutions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - order
   * - resolution of P installed before a lookup of P is arbitrated, or between that arbitration and its decision
     - the lookup parks
     -
   * - resolution of P installed after a lookup of P has decided
     - the lookup's outcome stands (merge, resident answer or fault record). Later lookups of P park.
     -
   * - two resolutions of one page
     - the second waits with ``resolution_ready`` low until the first slot is free, and blocks every resolution behind it. The final residency bit is the second's.
     - invalidations and releases in port order
   * - releases of two pages of one residency word, back to back
     - both bits are written
     -
   * - resolution offered while every slot is busy
     - it waits with ``resolution_ready`` low
     -

Range resolutions (``range``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this table R is a range resolution, P one of its home pages with index ``k``, and the steps of P are steps ``4k`` to ``4k + 3`` of R's release.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - order
   * - R installed before a lookup of P is arbitrated, or between that arbitration and its decision
     - the lookup parks. It merges into an entry that holds P, or allocates a parked entry (no fault record), or is answered retry when the set is full.
     -
   * - R installed after a lookup of P has decided
     - the lookup's outcome stands. A pending entry that it opened or merged into is freed by P's steps.
     -
   * - a miss of P decides before P's first step starts
     - it parks as above, and P's steps replay it
     -
   * - a miss of P decides while P is in progress
     - it is added to P's released set and replayed by step ``4k + 3``. The table is not written.
     -
   * - a miss of P decides after step ``4k + 3`` has written
     - it sees the freed entry and the range's residency bit. A mapped range in the window answers it resident, and otherwise it allocates and sends a fault record (or retry when the set is full).
     -
   * - a miss of a home page of R with a higher index than the page in progress
     - it parks, and that page's own steps replay it
     -
   * - a relayed miss of a page of R that is not home here
     - answered retry and counted in ``RELAY_MISROUTED``
     -
   * - entries of P in any way, pending or parked, including one allocated by a parked miss after R was installed
     - freed by the step of their way, each counted in ``RELEASES``
     -
   * - R offered while a slot holds one of its pages, or a page resolution of P offered while a range slot covers P
     - it waits with ``resolution_ready`` low until that slot is free, and blocks every resolution behind it. The final residency bits are those of the resolution taken second.
     - invalidations and releases in port order
   * - two ranges of one residency word, or a range and a page of one word, released back to back
     - both writes take effect
     -
   * - R's residency write and lookups of other pages of the same word
     - a lookup that read the word before the write sees its own bit unchanged, because only the range's eight bits change
     -
   * - a fault record of P made before R freed P's entry
     - the driver may still hold it when a later miss of P, after step ``4k + 3``, makes a second fault record for P. A resolution that answers the first names its entry, and frees the entry that then holds P there, which may be the newer one, replaying its clients.
     -
   * - a client that misses P again while P is in progress, after its first miss merged into P's entry
     - one released replay, because the steps of P collect the entry's sharers and the added clients for step ``4k + 3``
     -

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - APB write of a counter in the core cycle of an increment
     - the written value is kept and the increment is lost. Because the crossing hides the core cycle, a read after the write returns the written value plus any increments made after it.
   * - APB read of a counter during increments
     - the value at one core cycle, which includes every earlier increment and none of the later ones
   * - write of ``CONTROL.enable`` during the sweep
     - taken, and effective when the sweep ends

Acknowledgements and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - acknowledgement offered at the edge at which the core reset is asserted
     - not taken, because ``ack_ready`` is masked by the reset
   * - acknowledgement taken before a core reset
     - its effect is lost with the tracker
   * - acknowledgement offered during the reset, the sweep or before ``CONTROL.enable`` is set
     - not taken. The hub holds it until ``ack_ready`` rises, and it is then dropped and counted in ``STALE_ACKS``, provided that software has written an ``EPOCH`` different from the one in use before the reset.
   * - ``fault_credit`` while ``fault_active`` is low, including the edge at which it rises
     - ignored
   * - ``fault_credit`` at the edge at which ``fault_active`` falls
     - lost with the rest of the count, which is cleared
   * - ``CONTROL.enable`` cleared
     - ``fault_active`` falls, the credit count is cleared and ``fault_valid`` stays low. Queued fault records stay in the queue. The west readies fall.
   * - ``CONTROL.enable`` set again
     - ``fault_active`` rises, the count starts from zero, and queued records leave as the egress station returns credits. No record is presented without a credit counted after the rise.
   * - credit count at 255
     - further credits are ignored

While ``CONTROL.enable`` is clear, misses already in a skid buffer are looked up or forwarded, lookups already admitted decide and their records enter the queues, the tracker sends invalidations for its installed slots, and releases whose acknowledgements are complete run. Only the west ports and the fault credits stop.

Backpressure
------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - condition
     - what stops
     - what goes on
   * - ``forward_ready`` low
     - the forward queue fills, then every local port whose oldest miss is not home
     - lookups on every other port, and the relay port in every case, because admission never depends on the forward queue. Two dies whose forward outputs are both blocked still look up each other's relayed misses.
   * - ``replay_ready`` low
     - the waiter queue fills, then admission stops every lookup, releases stop, tracker slots fill and ``resolution_ready`` falls
     - forwarding from ports whose oldest miss is not home, acknowledgements and invalidations
   * - no fault credits
     - the fault queue fills, then admission stops every lookup
     - forwarding, releases, replays, acknowledgements and invalidations
   * - ``invalidate_ready`` low
     - invalidations wait in slot order, slots fill and ``resolution_ready`` falls
     - lookups, which park on tracked pages

When the output is released, everything that stopped resumes. No record is lost, duplicated or reordered, and no decision ever finds its output full.

Core reset alone
----------------

The core reset is asserted as soon as ``rst_n`` falls and ends two ``clk`` edges after it rises. The sweep follows. ``clk`` must run for the reset to take effect.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - port
     - during the reset and the sweep
     - after the sweep
   * - ``missN_``, ``relay_``, ``resolution_``, ``ack_``
     - ``ready`` low from the edge at which the reset is asserted, so no transfer is taken at that edge
     - ``ready`` low until ``CONTROL.enable`` is set
   * - ``fault_``
     - ``fault_valid`` and ``fault_active`` low, credit count zero, ``fault_credit`` ignored, queued records discarded. A record presented at the first ``clk`` edge after ``rst_n`` falls may still transfer at that edge, and ``fault_valid`` is low from the next.
     - as during the sweep until ``CONTROL.enable`` is set. ``sequence`` restarts at zero.
   * - ``forward_``, ``replay_``, ``invalidate_``
     - ``valid`` low, queued items discarded, an item presented but not taken is withdrawn, ``ready`` ignored. An item presented at the first ``clk`` edge after ``rst_n`` falls may still transfer at that edge, and ``valid`` is low from the next.
     - ``valid`` low until new work arrives
   * - APB
     - accesses are answered at once with ``pslverr`` while the ``pclk`` side sees the reset, and executed during the sweep. When the reset is asserted, an access whose request is up ends with ``pslverr`` at the next ``pclk`` edge, one whose ``pready`` is already high completes with the word or write that the core executed before the reset, and one whose request is not yet up (in its setup phase, or waiting for the acknowledge of the access before it to fall) waits and is then refused with ``pslverr`` or executed after the reset. One whose request is up and whose deciding ``pclk`` edge comes within a register's setup window of the fall of ``rst_n`` may instead complete normally, with the word or write that the core executed before the reset.
     - accesses are executed. A request still high from before the reset is answered with ``pslverr`` and not executed.
   * - registers
     - every register reads zero except ``REVISION`` and one written during the sweep
     - ``STATUS`` shows the sweep done

Tables, residency map, tracker, queues, configuration and counters are cleared. Work in flight before the reset produces nothing after it.

APB reset alone
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - outcome
   * - APB
     - ``pready`` is low while ``presetn`` is asserted. The access in flight is aborted on the ``pclk`` side. A write that it carried has taken effect in the core either in full or not at all, and is never executed twice.
   * - every core port
     - unaffected. Transfers, outputs, credits, configuration and counters go on as if no reset had occurred.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - access
     - outcome
   * - miss, resolution or acknowledgement offered in the first cycle after the core reset ends
     - not taken. It is taken at the first edge after the sweep has ended and ``CONTROL.enable`` is set, and is then handled as on an idle block.
   * - APB access that starts in the first ``pclk`` cycle after the core reset ends
     - answered with ``pslverr`` and no effect while the ``pclk`` side still sees the reset, which lasts at most three ``pclk`` cycles after ``rst_n`` rises, and executed normally after that
   * - APB access that starts in the first ``pclk`` cycle after the APB reset ends
     - executed exactly once. ``pready`` may be delayed until the crossing has returned to idle.
   * - any core port in the first cycle after the APB reset ends
     - unaffected

End-to-end rules
----------------

These rules hold in every run and are the ones that a scoreboard checks.

* Every accepted miss has exactly one outcome: a forwarded miss, an answer of kind resident or retry, or its client bit in exactly one released replay of its page. A miss that opens an entry also makes one fault record.
* At most one entry holds a page, so the driver receives at most one fault record for a page until a release frees its entry.
* The number of records presented on ``fault_`` since ``fault_active`` last rose never exceeds the credits counted since then.
* No record, replay, forward or invalidation is lost or duplicated under backpressure.
* Each counter equals its count of events since the core reset or since its last write, modulo 2^32, except an increment lost to a write in the same core cycle.
