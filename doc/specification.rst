Strakonice PFU specification
============================

The page-fault unit (PFU) is the page-fault sharer and residency unit of one compute die of a four-die GPU. Each die has one PFU, and each PFU is home for a quarter of the virtual tile pages. It takes translation misses from the die's translation caches and from the other dies, forwards misses whose page is homed elsewhere, and for its own pages keeps a shared fault table so that the driver sees one fault record for each page, however many clients miss on it. When the driver resolves a fault, the PFU shoots the page down in the die's 16 translation clients, waits for every acknowledgement, and then replays every client that waited on the page.

The block is one flat level, ``pfu``, with the top module ``pfu``. It is built in two revisions from one floorplan: ``base``, and ``range``, which adds range resolution as a patch on the base RTL. Both have identical pins. This document describes ``base`` and marks what ``range`` adds. It describes metal revision 1 (release 1.3), which adds ``CONTROL.resident_off`` and the metal revision field of ``REVISION`` to both revisions of release 1.2 by a change of the metal layers alone.

Terms
-----

Tile page
   A 64 KB page of the virtual address space. A page number is 40 bits (virtual address bits 55 to 16).

Client
   One of the 64 requesters across the four dies, numbered 0 to 63. Client ``c`` is translation client ``c[3:0]`` of die ``c[5:4]``.

Entry
   One of the 1,024 fault table entries, numbered by set (8 bits) and way (2 bits).

Slot
   One of the ``TRACKER_DEPTH`` shootdown tracker slots.

Edge
   A rising edge of ``clk``. Edges are counted from the end of the core reset sweep, and an edge is even or odd by that count. Edge 0, at which the sweep ends, is the 258th rising edge of ``clk`` after ``rst_n`` rises.

Clocks and resets
-----------------

=========== ======== ===================================================
clock       period   domain
=========== ======== ===================================================
``clk``     1.0 ns   everything but the APB slave
``pclk``    10 ns    APB slave, asynchronous to ``clk``
=========== ======== ===================================================

``rst_n`` and ``presetn`` are active-low asynchronous inputs. Each passes through its own two-flop reset synchronizer, whose output resets the rest of its domain synchronously, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` also has a synchronizer on ``pclk``, through which the APB slave sees the core reset at once (see Registers). With ``test_mode`` high every reset synchronizer is bypassed and the pin drives the domain reset directly.

Core reset
   A core reset alone clears the fault table state, the residency map, every queue, the tracker, the configuration registers and the counters. When it ends the PFU runs a sweep of 256 cycles that writes every tag word to invalid and every residency word to zero. The sharer macros are not swept. During the reset and the sweep no port is ready, ``fault_active`` is low and the credit count is zero. After the sweep the west ports stay not ready until software sets ``CONTROL.enable``. Software must write ``DIE``, ``WINDOW`` and ``EPOCH`` before it sets the enable bit.

APB reset
   An APB reset alone aborts the access in flight and leaves the core, its configuration and its counters untouched. ``pready`` and ``pslverr`` are masked by the APB reset synchronizer's output, which falls as soon as ``presetn`` does, so ``pready`` is low at every ``pclk`` edge at which ``presetn`` is low.

Clock gating
   Every register bank with an enable is clocked through an integrated clock gate (``pfu_clock_gate``). Every clock-gate enable includes the synchronized reset of its domain, so that gated banks are reset, except the gate of the core's APB holding register, which a core reset must not change (see Registers). Every west ready is masked by the synchronized core reset, so that no transfer is taken at the first edge of a reset.

Ports
-----

Every interface keeps all its pins on one edge of the block. West ports are inputs from the translation hub, east ports are outputs to the fabric egress station and the invalidation ring. All valid/ready interfaces transfer on an edge at which valid and ready are both high. A sender must hold valid and data steady until the transfer, and a receiver may take its ready low at any time.

=========== ===================================================== =========== ==============
edge        pins                                                  direction   budget (func)
=========== ===================================================== =========== ==============
west        ``miss0_`` to ``miss3_``: ``valid``, ``ready``,        in          400 ps
            ``data[63:0]``
west        ``relay_``: ``valid``, ``ready``, ``data[63:0]``       in          450 ps
west        ``resolution_``: ``valid``, ``ready``,                 in          450 ps
            ``data[127:0]``
west        ``ack_``: ``valid``, ``ready``, ``id[6:0]``,           in          400 ps
            ``clients[15:0]``
east        ``fault_``: ``valid``, ``data[127:0]``, ``credit``,    out         400 ps
            ``active``
east        ``forward_``: ``valid``, ``ready``, ``data[63:0]``     out         400 ps
east        ``replay_``: ``valid``, ``ready``, ``data[63:0]``      out         450 ps
east        ``invalidate_``: ``valid``, ``ready``, ``data[47:0]``  out         550 ps
north       ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,    APB         45% of pclk
            ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
            ``pslverr``
north       ``clk``, ``rst_n``, ``pclk``, ``presetn``              in
north       ``scan_en``, ``test_mode``, ``scan_in[7:0]``,          test        45% of the
            ``scan_out[7:0]``                                                  shift clock
=========== ===================================================== =========== ==============

The returned handshake of an interface (a ready output on the west, a ready or credit input on the east) has the budget of its interface. Each port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. A budget is the part of the period that the outside uses, counted from the mean clock arrival at the block's registers.

Field layouts
-------------

Miss word
~~~~~~~~~

The miss word is carried by ``missN_data``, ``relay_data`` and ``forward_data``, and as the low half of a fault record.

========= ========= =====================================================
bits      field     meaning
========= ========= =====================================================
39:0      page      tile page number
45:40     client    requesting client (die in 45:44, client on that die in 43:40)
63:46     request   requester's own information, carried unchanged
========= ========= =====================================================

Resolution
~~~~~~~~~~

========= =============== ===============================================
bits      field           meaning
========= =============== ===============================================
39:0      page            tile page number (any page of the range for a range)
40        size            0 for a tile page, 1 for an aligned 2 MB range of 32 tile pages
41        unmap           0 maps the page (residency bit set), 1 unmaps it (bit cleared)
42        entry_valid     1 when the resolution answers a fault record
50:43     entry_set       set of the entry named by the fault record
52:51     entry_way       way of that entry
127:53    reserved        ignored
========= =============== ===============================================

Acknowledgement
~~~~~~~~~~~~~~~

``ack_id[6:5]`` is the epoch and ``ack_id[4:0]`` the slot that the invalidation carried. ``ack_clients[15:0]`` has a bit for each of the die's translation clients that acknowledges with this beat. One invalidation may be answered by any number of beats, and a client's bit may appear in more than one of them. Every beat that answers an invalidation reaches the PFU before the beat that sets its last bit, so no beat of a completed invalidation is counted in a later use of its slot. The PFU cannot tell two uses of one slot apart, so this rule binds the hub.

Fault record
~~~~~~~~~~~~

========== ============ ==================================================
bits       field        meaning
========== ============ ==================================================
63:0       miss         the miss word of the miss that opened the entry
71:64      entry_set    set of the allocated entry
73:72      entry_way    way of the allocated entry
76:74      source       0 to 3 for ``miss0`` to ``miss3``, 4 for ``relay``
79:77      reserved     zero
95:80      sequence     fault record count since the core reset, modulo 2^16
127:96     reserved     zero
========== ============ ==================================================

Replay
~~~~~~

========== ============ ==================================================
bits       field        meaning
========== ============ ==================================================
39:0       page         tile page number
47:40      sharers      one bit for each client of the group (bit i is client 8 x group + i)
50:48      group        client group (client bits 5:3)
52:51      kind         0 released, 1 resident, 2 retry
63:53      reserved     zero
========== ============ ==================================================

Invalidation
~~~~~~~~~~~~

========== ============ ==================================================
bits       field        meaning
========== ============ ==================================================
39:0       page         tile page number, as the resolution carried it
40         size         the resolution's size field
47:41      id           epoch in 47:46, slot in 45:41
========== ============ ==================================================

``invalidate_data[47:41]`` is the 7-bit id {epoch, slot} that the acknowledgements return.

Home die, table index and window
--------------------------------

The home die of a page is the exclusive OR of its twenty 2-bit groups.

.. code-block:: text

   home(page) = page[1:0] ^ page[3:2] ^ ... ^ page[39:38]

A page is home here when ``home(page)`` equals ``DIE.die``. For a home page the two low bits follow from the rest, so the fault table indexes a page by ``set = page[9:2]`` and keeps ``tag = page[39:10]``.

The residency window is an aligned block of 2^19 tile pages whose page bits 39:19 are ``WINDOW.base``. A page is in the window when ``page[39:19] == WINDOW.base``. Exactly a quarter of the window's pages are home on each die, and the residency map holds one bit for each home page of the window, at index ``page[18:2]`` (17 bits). Macro ``page[18:17]`` holds the bit, at word ``page[16:9]`` and bit ``page[8:2]``. The eight home pages of an aligned 2 MB range share one residency word and occupy eight neighbouring bits of it. The residency check and update apply only to home pages inside the window. A page outside it is never resident.

Operation
---------

Ingress
~~~~~~~

Each west port has a two-entry skid buffer, so its ready is a register output. A miss is sampled at edge 0 when it is accepted. The home hash is computed on the buffered miss.

A local miss whose page is not home is forwarded. It leaves through the forward queue and ``forward_data`` carries the miss word unchanged, in order for each port. A local port whose head miss waits for room in the forward queue is passed over by the lookup arbiter, and other ports go on. A forwarded miss is first presented at the east pins two or three cycles after it was accepted on an idle block.

A relayed miss is never forwarded again. A relayed miss whose page is not home here is counted in ``RELAY_MISROUTED`` and answered with a retry replay.

Every other miss takes a lookup. The arbiter takes one lookup every two cycles, round robin over the five ports, on odd edges.

Admission
~~~~~~~~~

A lookup is admitted only while the fault queue and the waiter queue both have room for one more record for it, for every older lookup in flight (each reserves one record in each queue, whatever its outcome), and, in the waiter queue, for eight records of every release that has started and not yet handed over its records, including one that starts on the same edge. A decision therefore never finds its output full. Forward-queue room is never a condition of a lookup, because a lookup never forwards, so two dies whose forward queues are both blocked still look up each other's relayed misses.

Lookup pipeline
~~~~~~~~~~~~~~~

A lookup reads all four tag macros, all four sharer macros and one residency macro on an even edge, and writes at most one way three edges later, on an odd edge.

======= ================= =====================================================================
edge    register          work before it
======= ================= =====================================================================
0       port input        miss accepted
1       arbitration       round robin over the ports, home hash, set and residency index, admission, tracker match
2       macro read        the nine macros sample their addresses
3       read capture      read data registered beside the macros, tag compare for each way
4       decision          way select with the bypass, residency, tracker match, merge, allocate or retry, write data
5       write             table write, fault record in the east output register
======= ================= =====================================================================

The read at edge 2k+2 does not see the write at edge 2k+3 of the lookup one slot ahead, nor a release write on that edge. The decision compares its set index with those operations in flight and takes their written tag, state and sharer word in place of what it read, and compares its residency word with a release's write of that word and takes the written word. Back-to-back misses to one page therefore merge, and two new pages of one set take different ways.

Decision
~~~~~~~~

The decision applies the first rule that holds.

1. A page that a tracker slot holds is parked. If an entry holds the page, the client's sharer bit is merged into it. If none does and a way of the set is invalid, an entry is allocated in state parked, with the client's bit alone as its sharers and no fault record, and the slot records its way. If the slot's release is already in progress, the client is added to the released set instead and the table is not written. A parked miss that finds no entry and no free way is answered with a retry replay.
2. A resident page (home, in the window, residency bit set) is answered at once with a replay of kind resident, unless ``CONTROL.resident_off`` is set. With the bit set, the page is decided by rules 3 to 5 as if its residency bit were clear, and ``RESIDENT`` does not count it.
3. A page that an entry holds is merged: the client's sharer bit is set in the entry's sharer word.
4. A new page allocates an invalid way and emits one fault record. Ways are tried from a rotating start, which advances by one at every allocation, so that entries spread over the four ways. The allocation writes the tag, state pending and the whole sharer word (the requester's bit alone), because the sharer macros are not swept.
5. A new page whose set has no invalid way is answered with a replay of kind retry.

Nothing pending is ever evicted.

``CONTROL.resident_off`` qualifies the window compare, which a lookup registers on its read edge (``read_window``), two edges ahead of its decision. The bit therefore takes effect for lookups arbitrated after the write, as the hash and the window do. A lookup that has passed its read edge when the write lands decides by the old value, and may still be answered resident. Releases write the residency map whatever the bit.

Tracker
~~~~~~~

A resolution is accepted into a free slot. The slot holds the page, the size bit, the unmap bit, the entry number and its valid bit, a 16-bit acknowledgement vector and its state. The resolution input register samples the offered resolution and compares it with the slots, so ``resolution_ready`` is a register output that rises only when the resolution can be installed. A resolution for a page that a slot already holds is not taken until that slot is free, so two resolutions of one page complete in order. A resolution that finds every slot busy is not taken either, and nothing is held behind it. The slot is installed on the edge after the transfer, which allows one resolution every three cycles at the port. A slot's entry counts as valid only when ``entry_valid`` is set, the named set equals ``page[9:2]`` and the page is home here, and its residency write applies only when the page is home and in the window, both as ``DIE`` and ``WINDOW`` stand when the slot is installed.

For each new slot the tracker sends one invalidation east, in the order the slots were filled. Each acknowledgement beat whose epoch equals ``EPOCH.epoch`` and whose slot is waiting for acknowledgements ORs its client mask into the slot's vector. Other beats are dropped and counted in ``STALE_ACKS``. ``ack_ready`` is high whenever the west ports are enabled.

A lookup carries a match bit for each slot. The bits are computed from the arbitration register and registered at the read edge, and a slot installed on the read or capture edge compares itself with every lookup between arbitration and decision and sets their bits. A slot installed on a lookup's decision edge counts as installed after that lookup, whose outcome stands. The slot keeps matching its page until its release has written the table. When it does, it clears its match bit in every lookup in flight, so a lookup that decides afterwards sees the free entry and the new residency bit through the bypass instead of parking.

Release
~~~~~~~

When all 16 acknowledgement bits are set, the slot queues a release. A release uses odd edges only. On one it reads the entry's tag and sharer word and the residency word. On a later one it writes the tag to invalid if the tag still holds the page, and writes the residency word with the page's bit set for a map or cleared for an unmap (home pages in the window only). The lookup write of an odd edge touches one way, and never the residency map. The release scheduler therefore starts, on each odd edge, the oldest queued release whose way the lookup write of that edge does not touch, and it never starts a release on the odd edge at which a lookup of the release's own page writes the table. A release write waits while the lookup write of its edge allocates into the same way. Releases are taken oldest first by the order in which their acknowledgements completed, and the oldest release that may start on the edge goes first, ahead of older ones that may not. A new release may read on the edge at which another writes when they touch different tag macros, and different residency macros or the same residency word, which is then forwarded. The engine holds one release at a time, so a read never passes a write that waits. A queued release that the lookup write has held back on eight odd edges in a row makes the arbiter skip every other lookup slot until no release of its way is queued. A skipped slot frees the odd edge four cycles later for a release read, and the release write shares the next odd edge with a lookup, so neither lookups nor releases can starve the other. Eight edges rather than fewer keep spread traffic from ever skipping a slot, since a release is held back on an odd edge about one time in four. A release write that has waited four odd edges makes the arbiter skip every slot until it writes. Back-to-back read-modify-writes of one residency word are forwarded. A release whose slot has no valid entry only writes the residency word.

The release hands its sharer word, with any clients added while it was in progress, and the page to the waiter queue. A release starts only while the waiter queue has room for eight records on top of those reserved by admission and by releases in progress. A started release keeps its eight records reserved until it hands them over. When the release has written the table, its slot is free.

Waiter queue and replay
~~~~~~~~~~~~~~~~~~~~~~~

The waiter queue makes one record for each group of eight clients that has a sharer bit set in a release (at most eight for a release), and one record for each resident or retry answer, so the replay port has one producer. A record is the 64-bit replay word. Records are stored across both 256x32 macros at one address, 32 bits in each, with writes and reads on alternate cycles, so 256 records fit. When the queue is empty and the replay output register is free, a record passes straight to the output register. Replays leave in the order their records were made.

Fault queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

Fault records are stored in the two 128x64 macros, one half of each record in each, 128 records in all. When the queue is empty and the output can send, a record passes straight to the output register. ``fault_valid`` is high for one cycle for each record, and only while the credit count is above zero. Each cycle with ``fault_credit`` high adds one credit, and each record sent takes one. A read from the macros in flight counts as occupancy and reserves its credit when it is issued.

No record is presented while ``fault_active`` is low. A send starts only when the value that ``fault_active`` takes at the next edge is high, since the output register presents a bypassed record one edge later. A macro read presents its record two edges after it is issued, so a read whose data comes out in a cycle in which ``fault_active`` falls keeps its record in the output register without presenting it. That record goes out first after the next rise of ``fault_active``, against a credit counted after the rise, and nothing passes it.

``fault_active`` is high while the core is out of reset, the sweep has ended and ``CONTROL.enable`` is set. While it is low the credit count is held at zero and ``fault_credit`` is ignored. The egress station returns one credit for each of its free buffers when ``fault_active`` rises, and one for each occupied buffer when that buffer drains. The count saturates at 255, which bounds the station's buffers.

Forward queue
~~~~~~~~~~~~~

The forward queue is a four-entry flop FIFO in front of the ``forward_`` output register. When it is empty and the output register is free or sending, a miss passes straight to the output register.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the edge at which a miss is sampled at the west pins to the edge after which its record is first presented at the east pins, on an idle block with credits available and all east readies high. A new page's fault record is presented after 5 cycles, or 6 when the miss is accepted on an odd edge, against the specification's bound of 7. A forwarded miss is presented after 2 or 3 cycles.

The PFU sustains one lookup every two cycles and one page resolution every four cycles together, while a resolution is waiting whenever the block can take one and the round trip from an invalidation leaving to its last acknowledgement beat stays within 82 cycles at depth 24 (see Sizing), with up to four beats a resolution, and while the pending entries are spread over the four ways, as the rotating allocation start leaves them. A hub that offers one resolution every four cycles and keeps at most one in hand gets one every four cycles up to a round trip of 78 cycles in the base and 70 in the range (run ``round_trip_sweep``). Traffic that keeps every pending entry in one way and writes a new sharer bit into that way with every lookup needs 1.25 accesses a cycle of that way's sharer macro, more than its single port gives, and the skip rule then shares the port. Traffic whose lookups allocate into the way that the releases free is bounded by that way's tag macro. When three ways of every set hold pending entries that stay, every new page allocates the fourth way and every resolution releases an entry of that way. Each allocation writes that way's tag macro and each release reads and writes it, all on odd edges, so the macro allows at most one release every six cycles.

Range resolution (``range`` only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``base`` a resolution with the size bit set resolves only its named page, is counted in ``RANGE_UNSUPPORTED``, and its invalidation carries the size bit as received. The rest of this section describes ``range``, in which such a resolution covers the aligned 2 MB range of the 32 tile pages whose bits 39:5 equal the resolution's. Its bits 4:0 and its entry fields are ignored.

Home pages of a range
   Page bit 4 enters the home hash through the group ``page[5:4]``, so for each value ``k`` of ``page[4:2]`` exactly one value of ``page[1:0]`` makes the page home here. A range therefore has eight home pages on every die. Home page ``k`` lies in set ``{page[9:5], k}``, all eight share the tag ``page[39:10]``, and in the window they occupy bits ``8 x page[8:5] + k`` of one residency word. For example, with ``DIE.die`` 1 and ``WINDOW.base`` 0, the range of pages 0x20 to 0x3F has its home pages at 0x23, 0x26, 0x29, 0x2C, 0x32, 0x37, 0x38 and 0x3D (sets 8 to 15, bits 8 to 15 of residency word 0), and page 0x20 is home on die 2.

Offer
   A resolution is not taken while a slot covers any page that it covers. The offered page is compared with each busy slot on bits 39:5 when either of the two is a range, and on all 40 bits otherwise. A range offered over a page slot of one of its pages, or a page resolution offered over a range slot that covers it, therefore waits until that slot is free, so the two complete in port order.

Slot
   A range slot holds the page, the unmap bit, a 5-bit count of the steps that have written, and records no entry. At install it also latches the low page bits that make each home page home on ``DIE.die`` and whether the range is in the window (``page[39:19] == WINDOW.base``), so a later write of ``DIE`` or ``WINDOW`` does not change the range. Its residency write applies when the range is in the window, whether or not the named page is home here.

Compare
   A range slot matches a lookup when the lookup's page has the slot's bits 39:5 and its index ``page[4:2]`` is not below the step count divided by four, that is, when the page's own release steps have not all been made. The match bits are computed from the arbitration register and registered at the read edge, and a range installed on the read or capture edge sets the bits of the lookups in flight under the same mask, exactly as for a page slot. No masked compare reaches the decision. A relayed miss of a page of the range that is not home here is answered retry as misrouted, before any match is looked at.

Decision
   A home page matched by a range slot is parked by the first rule of the decision. The slot records no way, so a parked miss that finds no entry allocates a parked entry without telling the slot, and the range's step for that set and way later finds it. A miss of the page whose steps are in progress is added to that page's released set instead, and the table is not written.

Release steps
   When its 16 acknowledgement bits are set, a range slot queues 32 release steps, one for each home page ``k`` in increasing order and, for each page, one for each way ``w`` from 0 to 3 (step ``4k + w``). A step is a release of entry ``({page[9:5], k}, w)``. The steps of one slot start strictly in step order, and a step that is held back holds the later steps of its slot. A step goes through the release scheduler as a page release does, in the class of way ``w``, with the same rules on odd edges, the same starvation rule and the same reservation of eight waiter records. Queued page releases go ahead of range steps, and a step starts only on an odd edge on which no page release can start. The step reads the way's tag and sharer word. When the tag holds page ``k`` (tag equal and state pending or parked), the step writes the tag to invalid and increments ``RELEASES``, and its sharer word joins the page's released set. Otherwise it writes nothing to the table. Step 0 also writes the residency word with the eight bits of the range set for a map or cleared for an unmap, so the word is written before any page leaves the compare. After step 31 has written, the slot is free.

Pages in progress
   Page ``k`` of a range is in progress from the start of step ``4k`` until step ``4k + 3`` has written. At most one range page is in progress in the whole tracker, so a step ``4k`` of one slot starts only while no page of another slot is in progress. Misses of the page that decide while it is in progress are added to the page's released set. Step ``4k + 3`` hands the released set to the waiter queue with page ``k`` as one release (a client appears in it once however many times it missed), and steps ``4k`` to ``4k + 2`` hand over nothing. When step ``4k + 3`` writes, page ``k`` leaves the compare, and the match bit of the range slot is cleared in every lookup in flight whose page index is ``k``. A lookup of the page that decides afterwards sees the freed entry and the range's residency bit, as after a page release. Pages of the range with a higher index still park, and their entries, including parked entries allocated after the range was installed, are freed by their own steps.

Rate
   The release engine holds one release or step at a time, and the next one starts on the odd edge at which the one before writes, so it starts at most one on each odd edge. A page resolution takes one start and a range takes 32. Step ``4k + 4`` may start on the edge at which step ``4k + 3`` of the same slot writes, so a stream of ranges alone is limited to one every 64 cycles by the engine. A step is held back on an odd edge at which the lookup write uses its way, which is one odd edge in four when every lookup writes and lookups spread over the four ways. A range then takes about 32 x 4/3 = 43 odd edges, and a stream of ranges alone is sustained at one every 96 cycles while lookups run at one every two cycles. In the mixed traffic of the throughput targets, with one lookup every two cycles and one resolution every four cycles, one resolution in 128 may be a range. Those 128 resolutions span 256 odd edges and need 127 page starts and 32 steps, which with one odd edge in four lost to lookup writes take about 212 odd edges. A range costs no lookup slot, so the lookup rate and the 7-cycle latency of an uncontended miss are those of ``base``. Under traffic that keeps every lookup writing one way, a step of that way can be held back on eight odd edges in a row, and the skip rule of the release scheduler then takes lookup slots as it does for page releases. A range slot stays busy for at least 64 cycles after its acknowledgements, so at one resolution every four cycles with a 64-cycle round trip a depth of 24 leaves room for the page slots and about one range in release.

Counters and registers
   ``REVISION.revision`` reads 1. ``RESOLUTIONS`` and ``INVALIDATIONS`` count a range once, ``RELEASES`` counts each entry that a step frees, ``PARKED`` counts misses parked on a range slot, added ones included, and ``RANGE_UNSUPPORTED`` is never incremented. ``STATUS`` counts a range slot as busy until its last step has written. A page resolution behaves exactly as in ``base``.

Size
   The range adds the step count and home bits of each slot, the masked compares, the released set of the page in progress and the priority of page releases. It synthesizes to 36,189 cells of 16,182 um2, 3,861 cells (11.9%) and 2.5% of area more than the base's 32,328 cells and 15,784 um2. The cell count is held to 36,400, the base's measured count plus the 4,000 cells by which the requirements' estimate grows with the drop. The area, which sets utilization, grew less than the 8% planned.

Registers
---------

The APB slave runs on ``pclk``. Configuration and counters live in the core domain. An access crosses by a four-phase request and acknowledge handshake through two-flop synchronizers, with address and write data held steady by the ``pclk`` side and read data loaded into a holding register in the core before the acknowledge, so a counter is never read mid-increment. ``pready`` is low until the access completes. An access to an address not in the table, or a write to a read-only register, completes with ``pslverr`` and changes nothing.

The ``pclk`` side sees the core reset in two ways: through a two-flop synchronizer of the core's synchronized reset, and through a reset synchronizer of its own on ``pclk``, which ``rst_n`` asserts at once and which releases two ``pclk`` edges after ``rst_n`` rises. While the first is asserted, the ``pclk`` side answers every access that has not raised its request at once with ``pslverr``. While either is asserted no request is raised, and a request in flight ends at the next ``pclk`` edge with ``pslverr``, whether or not its acknowledge has been seen. The core's holding register is not cleared by the core reset, so the word that the ``pclk`` side takes with the acknowledge never changes under it, and ``prdata`` is loaded only then. An access whose deciding ``pclk`` edge falls within a register's setup window of the fall of ``rst_n`` may end either way: completed with the word or write that the core executed before the reset, which the reset then clears, or with ``pslverr`` and no effect. Either answer agrees with what the core did. A core reset latches a reset event in the core side, and until the ``pclk`` side has lowered its request the core takes no request: a request still high from before the reset is answered with an error acknowledge and is not executed, so a short core reset that the ``pclk`` side never saw cannot let an old write run after the reset.

========= =================== ====== ========================================================
address   name                access fields
========= =================== ====== ========================================================
0x000     REVISION            RO     7:0 revision (0 base, 1 range), 15:8 ``TRACKER_DEPTH``,
                                     23:16 metal revision (1, and 0 in release 1.2)
0x004     CONTROL             RW     0 enable, 1 ``resident_off``
0x008     DIE                 RW     1:0 die number
0x00C     WINDOW              RW     20:0 base, page bits 39:19 of the residency window
0x010     EPOCH               RW     1:0 epoch
0x014     STATUS              RO     0 sweep done, 1 ``fault_active``, 15:8 credit count, 20:16 busy slots
0x100     MISSES              RW     misses accepted on all five ports
0x104     FORWARDS            RW     misses forwarded
0x108     FAULTS              RW     fault records made
0x10C     MERGES              RW     misses merged into a pending entry
0x110     RESIDENT            RW     misses answered resident
0x114     RETRIES             RW     misses answered retry (full set, parked with no free way)
0x118     RELAY_MISROUTED     RW     relayed misses not home here
0x11C     RESOLUTIONS         RW     resolutions accepted
0x120     RANGE_UNSUPPORTED   RW     range resolutions resolved as one page (``base``, zero in ``range``)
0x124     RELEASES            RW     releases that wrote the table
0x128     REPLAYS             RW     replay records sent, each counted when it transfers
0x12C     STALE_ACKS          RW     acknowledgement beats dropped
0x130     INVALIDATIONS       RW     invalidations sent, each counted when it transfers
0x134     PARKED              RW     misses parked
========= =================== ====== ========================================================

Each miss is counted once. ``PARKED`` counts misses parked by the first rule of the decision, including those added to a release in progress. A parked miss that finds no free way counts only in ``RETRIES``, and a relayed miss that is not home counts only in ``RELAY_MISROUTED``. ``RELEASES`` counts releases that freed an entry. Clearing ``CONTROL.enable`` closes the west ports and stops the credits, while lookups, invalidations and releases already under way go on, and misses already in a skid buffer are looked up or forwarded.

Every register resets to zero with the core. Counters are 32 bits and wrap. A write loads the written value. A counter increment in the same core cycle as a write of that counter is lost, so software that clears a counter under traffic reads either the written value or a later count. The configuration registers may be written at any time, but the hash and window take effect for lookups arbitrated after the write, and software changes ``DIE``, ``WINDOW`` and ``EPOCH`` only while ``CONTROL.enable`` is clear.

Moving the window
~~~~~~~~~~~~~~~~~

The residency map is cleared only by the sweep of a core reset. A ``WINDOW`` moved while ``CONTROL.enable`` is clear therefore keeps the old window's bits, and each of them answers resident the page of the new window at the same index, however often its clients miss. Clearing them by resolutions would take an unmap, with its shootdown of the 16 clients, for every page that the old window mapped, which is up to 131,072 home pages (16,384 range resolutions in ``range``).

Software that moves the window sets ``CONTROL.resident_off`` instead. It clears the enable by writing 0x2 to ``CONTROL``, writes ``WINDOW``, and sets the enable again with 0x3. Bit 1 must stay set in every later write of ``CONTROL`` until the next core reset, whose sweep clears the stale bits and whose reset clears bit 1. ``CONTROL`` is written as a whole word, so a write of 0 to clear the enable would clear bit 1 as well, and a stale bit could then answer a miss still in a skid buffer.

``resident_off`` is a configuration register like ``enable``. It loads only on a write of ``CONTROL`` and during the core reset, which clears it, and the APB reset alone leaves it. It is clocked by the configuration clock gate (``u_registers.u_config_gate``), whose enable is a store to a configuration register or the reset.

Memories
--------

All macros are single-port (one read or one write an edge, no write mask, read data after the edge).

============================ ======= ====================================================
macro                        count   use
============================ ======= ====================================================
``fakeram7_256x34``          4       tag and state of one way: tag in 29:0, state in 31:30 (0 invalid, 1 pending, 2 parked), 33:32 zero
``fakeram_256x64``           4       sharer word of one way, one bit for each client
``fakeram_256x128``          4       residency map, 32,768 bits each
``fakeram7_256x32``          2       waiter queue, replay word bits 31:0 and 63:32
``fakeram7_128x64``          2       fault queue, record bits 63:0 and 127:64
============================ ======= ====================================================

Each macro sits behind a wrapper (``pfu_sram_256x34`` and so on) that holds the macro instance ``u_ram``. The Liberty views of the macros are typical only, so timing that rests on them is an estimate and is derated by 10%.

Macro clock gates
~~~~~~~~~~~~~~~~~

The macro views charge 1.345 pJ on the clock pin at every edge of either polarity, whatever the chip enable, which is 2.69 mW a macro at 1 GHz, and most macros are idle on most edges. Each wrapper therefore clocks its macro through a clock gate ``u_clock_gate`` (``pfu_clock_gate``) whose enable is the wrapper's ``clock_enable`` and whose test enable is ``scan_en``. The macro's ``ce_in`` keeps its exact term, so a macro does nothing new on an edge on which its gate opens for nothing. The gate enable is low whenever the block is quiet.

================================= =========================================================== =======================================
macros                            gate enable                                                 edges opened with ``ce`` low
================================= =========================================================== =======================================
tag and sharer macros of a way    the macro's ``ce``: sweep, lookup read, lookup write of     none
                                  the way, release read or release write of the way
residency banks                   the bank's ``ce``: sweep, lookup read, release read or      none
                                  release write of the bank
fault queue halves                ``ce`` (a write or a read of the queue)                     none
waiter banks                      ``hold_valid``, or a stored record, or a new record while   a new record that the output registers
                                  a read is in flight or both output registers are full       take after all, because ``replay`` moved
================================= =========================================================== =======================================

The waiter banks' ``ce`` depends on ``replay_ready`` in the same cycle, through the pop of the output register. A receiver may drop ready at any time, so that term cannot be taken a cycle earlier, and it reaches the gate too late. Their enable is a superset of ``ce`` built from the queue's own registers and the decided answer, with no port of the same cycle and no macro read data. With the queue empty and nothing held, a new record is written only while a read is in flight or both output registers are full, since otherwise it passes the macros, and a pop can only make room. Every other ``ce`` comes from registers and meets the gate's setup (see Timing budgets). That the waiter banks' gate enable is high on every edge on which their ``ce`` is high is proved by k-induction on the waiter queue, with the bank wrapper's gate and macro stubbed and the read data free (``make prove-waiter-enable``). With ``hold_valid`` taken out of the enable the proof fails with a counterexample at step 8 (``make prove-waiter-enable-bad``).

The gates do not take the synchronized reset in their enable. The reset sweep of the tag and residency macros drives ``ce`` itself, and no macro holds state that a reset must reach. In the ``shift`` mode ``scan_en`` opens every gate.

Test
----

Full scan uses 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location after the first global placement. Once the clock tree stands, each chain keeps its flops, its first link and its last flop and is ordered again leaf by leaf, so that most links join flops of one clock leaf and need no hold padding for skew between leaves. Chain 7 holds the ``pclk`` domain and chains 0 to 6 hold the ``clk`` domain, balanced within 10%. The reset synchronizers stay off the chains. In RTL ``scan_out`` is tied low. ``scan_en`` is the test enable of every clock gate. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high, and every port is held to 45% of the shift period.

In metal revision 1 the ``resident_off`` register is a spare flip-flop on no chain. In ``shift`` it holds its value, because its output returns through its scan input with ``scan_en`` as its scan enable, so no ``pclk`` data from the APB slave reaches a ``clk`` register while the block shifts. The flip-flop, its next-state logic (an ``AO22x1`` and an ``OA21x2``) and the inverter on its output are not tested by scan. This is a loss of scan coverage of metal revision 1.

Floorplan
---------

The outline follows from the size estimate. The base revision is estimated at 46,000 cells of about 0.13 um2 each, or about 6,000 um2 of standard cells with taps and without fill. Utilization is that area over the core area left free by the macros, and it is held at 50%, so the cells need about 12,000 um2. The macros add 11,352 um2.

========================= ======= ============== ===========
macro                     count   size (um)      area (um2)
========================= ======= ============== ===========
``fakeram7_256x34``       4       8.93 x 42.0    1,500
``fakeram_256x64``        4       16.72 x 42.0   2,809
``fakeram_256x128``       4       16.72 x 84.0   5,618
``fakeram7_256x32``       2       8.36 x 42.0    702
``fakeram7_128x64``       2       16.72 x 21.6   722
total                     16                     11,352
========================= ======= ============== ===========

The core is therefore about 23,400 um2. At 1.6:1 with the long side running west to east, that is about 194 x 121 um, or 448 rows of 0.27 um. The outline was fixed from the measured base netlist at RTL freeze. The frozen RTL synthesizes to about 32,600 cells, and its scan netlist takes 5,208 um2 of cells. With taps (about 0.75% of the core) at 50% of the free core, the core is 22,100 um2, rounded to whole rows and tracks as 189.648 x 116.640 um (22,121 um2, aspect 1.63). A margin of 2.16 um on each side gives a die of 193.968 x 120.960 um. The macros keep the arrangement below with channels of 5 to 6 um. The range revision was planned at about 8% more logic than the measured base, about 5,620 um2 of scan netlist, which with the taps is 53.8% of the free core in the same outline. Its synthesized area came out 2.5% above the base's (see Range resolution), so its utilization is nearer 51%.

The macros are arranged along the data flow, from west to east.

================== ========================================= ============================================================
group              macros                                    placement
================== ========================================= ============================================================
ingress            none                                      column along the west edge with the port registers and the arbiter
residency          four ``fakeram_256x128``                  side by side against the south edge, in two mirrored pairs whose pins face a shared channel, with the bit select and read-modify-write register in the channels
table, north row   tag and sharer macros of ways 0 and 1     against the north edge, each tag macro facing its twin across a channel and each sharer macro likewise
table, south row   tag and sharer macros of ways 2 and 3     against the south edge, arranged as the north row
waiter queue       two ``fakeram7_256x32``                   closing the north row, facing each other across a channel
fault queue        two ``fakeram7_128x64``                   stacked, closing the south row, with pins facing the egress column
egress             none                                      column along the east edge with the output registers
================== ========================================= ============================================================

Every macro has its pins on one vertical edge in M4, so macros are oriented N or mirrored about the Y axis (MY) only. The decision logic and the tracker sit in the 37 um band between the table rows, where all eight table channels open, so every way has the same distance to the way select. The 37 um strip north of the residency macros carries the traffic from the ingress column to the table. The residency macros span 66.9 um and each table row 68.0 um, which leaves about 59 um of the width for the two port columns, the channels and the halos. Halos and channel widths are set at the first placement from the congestion estimate and the density of the bins around the macros.

====== =============================================== ====== =========
edge   interfaces                                      pins   layers
====== =============================================== ====== =========
west   ``miss0_`` to ``miss3_``, ``relay_``,           485    M4, M6
       ``resolution_``, ``ack_``
east   ``fault_``, ``forward_``, ``replay_``,          313    M4, M6
       ``invalidate_``
north  APB, clocks, resets, scan and test              103    M5, M7
====== =============================================== ====== =========

The 5 um channel between the residency macros and the table rows carries every net between the north strip and the decision band, and over the macros on either side only M6 runs west to east. Global placement holds it to 25% cell density in the base and 50% in the range, and swells cells sooner in congested bins.

Each interface is contiguous and in bit order, and ``clk`` sits near the middle of the north edge. The 485 west pins over 121 um need a pin every 0.5 um on each of the two layers, about ten M4 or eight M6 tracks. Signals are routed on M1 to M7. M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

A fault found late is mended in metal only, on spare cells placed with the design, so that the base layers of a taped-out block stay as they are. The spares are sized for the fix that a late change of this design is expected to be: one unit's decision term added, inverted or qualified, a pulse delayed or held by a register or two with their clock gate, and a net buffered again. That is a few tens of gates and a few flip-flops in one place. A group therefore holds one fixed mix of the cells that the base netlist itself uses most for such logic, with its own ties.

=========================== ======= ================================================
cell                        count   use in the base netlist
=========================== ======= ================================================
``INVx1``, ``INVx4``        4, 2    3,459 and 251 instances
``BUFx2``, ``BUFx4``        3, 2    4,555 and 2,262
``NAND2xp67``, ``NOR2xp67`` 3, 3    400 and 501
``AO21x1``, ``AO22x1``      2, 1    415 and 75
``OA21x2``, ``OA22x2``      2, 1    245 and 195
``XNOR2x2``, ``XOR2x2``     1, 1    122 and 92
``SDFHx1``                  3       every register (scan flop)
``ICGx1``                   1       every clock gate
``TIELOx1``, ``TIEHIx1``    2, 1    ties of the group
=========================== ======= ================================================

All are LVT (``_ASAP7_75t_L``), the flavour of the registers and most of the logic. A group is 29 cells and 3 ties, 3.76 um2 of cell area, packed into about five rows of a 5.4 um wide footprint with a free site between cells for pin access. A fix larger than one group draws on the nearest other group as well.

The groups are spread so that every cell of the design lies within about 25 um of one, so a fix adds at most about 35 um of Manhattan wire to the net it joins. The core is cut into tiles of at most 32 um on a side, six columns of 31.6 um by four tiers of 29.2 um, and a tile's farthest point is then 21.6 um from its centre. Each tile with free room gets one group, placed at the free spot nearest to the centre of the tile's placed cells. Free room excludes each macro with a halo of 2 um (the rows' halo of 1 um and a micron for the buffers at the macro pins), the channel between any two macros that face each other across less than 10 um, and the soft blockages. The excluded channels are the residency pin channels, the table and queue pin channels, and the 5 um gap between the residency macros and the table rows, which already carries the most global-route overflow. A tile whose free room is under a tenth of its area holds only a sliver along a macro edge, and gets no group.

Fourteen tiles qualify, so there are 14 groups, 448 cells in all, of which 406 are logic cells. That is 0.9% of the 45,000 placed cells of the base (1.0% with the ties), and the same set stands in both revisions. The spare area of 52.7 um2 adds 0.5 points to utilization.

========================== ================================ ===========================
region                     groups                           notes
========================== ================================ ===========================
ingress column             ``g00``, ``g02``, ``g06``        one for each tier
north strip                ``g10``, ``g11``, ``g12``        beside the register block
decision band              ``g03``, ``g04``, ``g07``,       beside the tracker, two
                           ``g08``                          tiers of two
band, east end             ``g05``, ``g09``                 between the band and the
                                                            egress column
egress column              ``g01``, ``g13``                 south and north of the
                                                            fault and waiter queues
========================== ================================ ===========================

Outside the excluded channels every cell of the base lies within 21.5 um of a group (21.6 um in the range). The cells inside them cannot be reached so, because no group may stand in a pin channel or the gap. They are 6,284 of the 44,965 cells of the base, most of them the residency bit select and read-modify-write registers in the residency channels and the logic in the gap, and the farthest is 62 um from a group. A fix there takes a spare from the ingress column, the north strip or the decision band, with a longer wire.

Every spare input is tied to a tie cell of its own group. The gates' inputs share one low tie, and the flip-flops' and the clock gate's inputs (clock, data, scan input, scan enable and clock enable) share the other, so a fix that frees one set leaves the other tied. The high tie's output is open, as a constant for a fix. Every spare output is open. The spares are placed fixed after global placement, so the legalizer, the timing repairs, the clock tree and fill all work around them. The gates and ties are marked so that no repair may remove or resize them. The flip-flops are left unmarked, because the clock-tree builder stops at a register that it may not touch. Their clock is tied, so no tree reaches them.

The spares are named ``eco_spare_g<group>_<cell>_<index>`` (for example ``eco_spare_g03_NAND2xp67_1``), and their tie nets ``eco_spare_g<group>_lo0`` and ``_lo1``. The prefix matches no instance, net or register of the design, whose waiter queue already has registers named ``spare_*``. The range revision copies every spare from the base's final layout by name, cell, location and orientation, as it copies the macros, and wires them by the same rule.

Metal revision 1 takes its spares from group ``g11`` in the north strip. The base uses ten (an ``SDFHx1``, two ``INVx1``, an ``AO22x1``, two ``OA21x2``, an ``AO21x1`` and three ``NOR2xp67``) and the range eight (an ``SDFHx1``, an ``INVx1``, an ``AO22x1``, an ``OA21x2``, two ``AO21x1`` and two ``NOR2xp67``). The flip-flop is the ``resident_off`` register, clocked by a leaf of the configuration gate's tree. An ``SDFHx1`` has no reset, so the reset reaches it through its data input. The qualifier of the window compare drives the reset input of the compare's last gate, into which synthesis folded the synchronous reset, so the compare's own path is not lengthened. ``REVISION`` bit 16 is read data bit 12 on a read of address 0, ORed into read data bit 16, which works because the ``TRACKER_DEPTH`` of 24 sets bit 12. ``CONTROL`` bit 1 is the register's output on a read of ``CONTROL``, ORed into read data bit 1. ``eco/metal1_base.list`` and ``eco/metal1_range.list`` give every pin of every spare used, with its net before and after the change.

Power grid
----------

VDD and VSS run as rails on M1 and M2 along every row. Straps on M5 (vertical) and M6 (horizontal) tie the rails together, and M5 straps cross every macro to reach its M4 power rails. M7 straps carry the grid up to a mesh on M8 and M9, which carries power only. The chip's bumps are 50 um apart for each rail, so two or three rows of three or four bumps of each rail fall over the 194 x 121 um outline. Each bump sits under a 16 um pad and feeds the grid at points along every M9 strap of its net under the pad, not at a single point.

The static drop limit is 3% on each rail, or 21 mV of the nominal 0.70 V. The analysis takes 2 mW for each 256-word macro and 1 mW for each 128-word macro, and the power of the cells from the activity of the workload run.

=========================================== ======= ============== ===============
part of the core                            power   area (um2)     density
=========================================== ======= ============== ===============
table rows with the waiter and fault queues 22 mW   about 9,700    about 2 W/mm2
residency macros                            8 mW    5,618          about 1.4 W/mm2
all macros over the whole core              30 mW   about 23,400   about 1.3 W/mm2
=========================================== ======= ============== ===============

The table part is taken as the east 80 um of the core over its full height. Because its density is the highest, the M8 and M9 straps are widest over the table rows.

Clock tree
----------

``clk`` enters near the middle of the north edge. Its tree is built on M5 to M7, with a non-default rule of double width and double spacing on the trunk. The port registers stand in the ingress and egress columns, 194 um apart, and their clock arrivals are held within 30 ps of each other, since every port budget is counted from the mean arrival. The tree passes through the integrated clock gates of the register banks.

The macro clock pins are balanced with the registers that launch into the macros and capture their read data. Hold at the macro inputs (50 ps in the views, derated) is the cost of a late macro clock, and the macro read path has the shortest budget of any internal path (see Timing budgets). Each macro's gate is an ``ICGx1`` in RTL, which would drive the 25 fF pin with about 270 ps of slew at SS against the views' 227 ps, and a one-sink net gets no buffer from the tree builder. Before the tree is built, each gate is therefore sized to ``ICGx4`` and placed fixed on the nearest free site beside its macro's clock pin, within the soft blockages of the north channels where the pin lies there. The gated nets are left out of the tree, and the tree builder balances each gate's clock input with the gate's delay behind it. The arrival at each macro pin is reported against the mean arrival of its launching and capturing registers at SS, TT and FF.

The chip balances its own tree once against the mean arrival at the port registers, so both revisions give it alike: the range's mean lies within 5 ps of the base's at SS, TT and FF, and the clock-arrival check holds it there. The base's tree is built with a skew bound of 20 ps, which the tree builder's reserve for routing uses up. The range's is built without a bound, so that the repair keeps the tree as built. Its larger tree otherwise came out 12.5 ps later at SS, with 30.0 ps of skew at the port registers.

``pclk`` enters on the north edge beside the APB pins and has its own small tree for the APB slave and its synchronizers. It is not balanced with ``clk``, because the two clocks are asynchronous.

Timing budgets
--------------

Setup is signed off at SS with a period of 1,000 ps, 30 ps of uncertainty and a 5% derate on every path, so a register-to-register path (clock to output, logic, wire and setup) has about 970 / 1.05 = 924 ps. The macros' Liberty views are typical only, so their clock-to-output of about 218 ps is derated by 10% to 240 ps, or 252 ps with the 5% derate. That leaves about 684 ps for the wire and logic between a macro's outputs and the capturing register, which is why read data is captured beside the macros and compared there. Paths into the macros see a setup of 55 ps (50 ps derated by 10%) and keep about 871 ps. The macro figures rest on typical-only views and are estimates.

A macro clock gate latches its enable before the edge at the gate, which comes one gate delay before the edge at the macro pin. A gate enable that equals ``ce`` therefore has 50 to 60 ps less than the ``ce`` path at SS, the gate's delay and the difference between the latch's setup and the macro's. Every ``ce`` of release 1.1 had at least 102 ps at SS after routing, and every gate enable of release 1.2 has at least 42 ps (run ``record_1_2``).

A port budget is the part of the period that the outside uses. What remains inside is the period less the budget and the uncertainty, and then the 5% derate.

============================================== ========= ========= ============ ======================================================
interface                                      outside   inside    after derate what sits there
============================================== ========= ========= ============ ======================================================
``miss0_`` to ``miss3_``, ``ack_`` (in)        400 ps    570 ps    543 ps       pin to skid buffer register, no logic
``relay_``, ``resolution_`` (in)               450 ps    520 ps    495 ps       pin to skid buffer register, no logic
west readies (out)                             as above  as above  as above     ready register and its reset mask
``fault_``, ``forward_`` (out)                 400 ps    570 ps    543 ps       output register to pin
``fault_credit``, ``forward_ready`` (in)       400 ps    570 ps    543 ps       credit count, output register load and bypass select
``replay_`` (out), ``replay_ready`` (in)       450 ps    520 ps    495 ps       as for ``forward_``
``invalidate_`` (out), ``invalidate_ready``    550 ps    420 ps    400 ps       output register to pin, and its load enable
APB (in and out)                               4,500 ps  5,470 ps  5,210 ps     APB slave in the ``pclk`` domain
============================================== ========= ========= ============ ======================================================

The skew at the port registers comes out of the inside figures, so up to 30 ps of each is spent on the clock. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. Hold is signed off at SS and FF with 8 ps of uncertainty and a minimum external delay of zero, so the input wire and buffer must cover the hold time of each port register. In the ``shift`` mode every port uses 4,500 ps of the 10 ns period.

Threshold voltage
-----------------

Cells are LVT, with SLVT where timing needs it, at most 25% of the cells. The repairs before routing swap cells to SLVT along the paths that fail at that moment, and as soon as one end fails they size every cell of the design together, which also swaps cells of paths that meet. After the last repair, a recovery step returns each SLVT cell to LVT, the cell with the most slack first, and keeps the swap only where every path through the cell still has 25 ps of setup slack on the global routes. Clock-tree cells keep their threshold. Sign-off measured 6 to 8 ps more than the global-route figure on the layouts of release 1.2, so the 25 ps are not used up by routing, and they stay as room for later changes of metal only. The share counts the spare cells.

Sizing
------

``TRACKER_DEPTH`` is the sizing parameter. It is planned at 16, and any value from 8 to 24 is accepted. The cells are counted at the first synthesis of the full design, and the depth is then set within that range to come nearest 46,000 cells for ``base``. The chosen depth, the cell count and the reason are recorded in the runs table, and ``REVISION`` reports the depth. A slot stays busy about 14 cycles beyond its invalidation round trip (from the transfer of the invalidation to its last acknowledgement beat), for its installation, the sending of the invalidation, the release and the port's ready. One resolution every four cycles is therefore sustained while a resolution is waiting whenever the block can take one and the round trip stays within about four cycles per slot less 14, that is 18 cycles at depth 8, 50 at 16 and 82 at 24. The delivered depth of 24 covers a 64-cycle round trip, and depth 16 does not. A hub that offers one resolution every four cycles and keeps at most one in hand gets one every four cycles up to a round trip of 78 cycles in the base and 70 in the range (run ``round_trip_sweep``). The testbench's workload run is such a hub: with every round trip at 82 cycles it measures a mean interval of 4.066 cycles in the base and 4.150 in the range at 1.0 GHz, and the sign-off goal that holds that run to four cycles is listed as open.

The 5-bit slot number and the 5-bit busy count hold every accepted depth. The locked ceiling of 92,000 cells bounds the synthesized netlist at any depth.

1.05 GHz grade (release 1.4)
----------------------------

The chip's faster part runs the core clock at 1.05 GHz. The grade is a second implementation of release 1.3's logic in both revisions, full-layer and beside the 1.0 GHz ones, in the same outline and with the same pins, so that the chip takes either grade in one place. Its levels are ``pfu-fast`` and ``pfu-range-fast``, and their limits are the grade's limits file (``signoff/pfu_fast.limits.toml``). The 1.0 GHz levels, their sources, layouts and records are unchanged by it.

Clock
   ``clk`` has a period of 952 ps, 0.4 ps shorter than 1/1.05 GHz. Setup is signed off at SS with 30 ps of uncertainty and a 5% derate, hold at SS and FF with 8 ps, as at 1.0 GHz. ``pclk`` and scan shift keep their 10 ns. The grade's functional constraints (``constraints/pfu_fast_func.sdc``) differ from release 1.2's only in the core period. The shift constraints are shared.

Port paths
   The port budgets keep their values in picoseconds, because the outside part of each port path is the neighbour's output stage and wire, which this block's grade does not shorten. The block's own share of every port path therefore loses the whole 48 ps:

   ============================================== ========= ========= ============ =====================
   interface                                      outside   inside    after derate at 1.0 GHz (derated)
   ============================================== ========= ========= ============ =====================
   ``miss0_`` to ``miss3_``, ``ack_`` (in)        400 ps    522 ps    497 ps       543 ps
   ``relay_``, ``resolution_`` (in)               450 ps    472 ps    450 ps       495 ps
   west readies (out)                             as above  as above  as above     as above
   ``fault_``, ``forward_`` (out)                 400 ps    522 ps    497 ps       543 ps
   ``fault_credit``, ``forward_ready`` (in)       400 ps    522 ps    497 ps       543 ps
   ``replay_`` (out), ``replay_ready`` (in)       450 ps    472 ps    450 ps       495 ps
   ``invalidate_`` (out), ``invalidate_ready``    550 ps    372 ps    354 ps       400 ps
   APB (in and out)                               4,500 ps  5,470 ps  5,210 ps     5,210 ps
   ============================================== ========= ========= ============ =====================

   Inside is the period less the budget and the 30 ps of uncertainty; the port-register skew comes out of it as at 1.0 GHz.

Supply drop
   The macro powers of the drop analysis scale with the clock: 2.1 mW for each 256-word macro and 1.05 mW for each 128-word macro (31.5 mW for the sixteen). The limit stays 3% on each rail.

Targets
   Both levels sign off with the release bars: setup at SS and hold at SS and FF at 952 ps, drop at most 3%, DRC, LVS, every bench run with its latency and interval figures, coverage and mutants. SLVT is at most 25% of the cells, the port registers' clock arrivals lie within 30 ps of each other at SS, TT and FF, and the range's mean arrival at the port registers lies within 5 ps of the grade's base at each corner, so that one revision still replaces the other. The routed netlists are proved equal to their RTL, and every own check passes on both. Power on the workload is reported at 1.05 GHz beside release 1.3's at 1.0 GHz.

What stays from release 1.3
   The grade implements release 1.3's logic: its base is release 1.2's RTL with the metal revision's patch, and its range applies the range patch first, as the metal levels' sources are built. ``REVISION`` reads as in release 1.3, because software keys the ``resident_off`` rule on it and the registers are the same; the part, not a register, tells the grades apart. ``CONTROL.resident_off`` is an ordinary register here, synthesized and on a scan chain, so release 1.3's loss of scan coverage does not apply to the grade. The bench, the bench hunks of the range and metal patches and the release 1.3 patches are locked for the grade, and every run of the release 1.3 bench lists passes unchanged on it. The macro clock gates, the tree on M5 to M7, the threshold recovery after the last repair, the scan order by clock leaf, the hold repair and the spare cells (14 groups of release 1.1's mix, placed anew) keep release 1.2's structure.

Floorplan of the grade
   The outline, the pin shapes and the pin order are release 1.2's, and so is the order, orientation and row of every macro. The gap between the residency macros and the table rows is 8 um in place of 5, and the tag, sharer and waiter pin channels of the table rows are 4 um in place of 5, which moves the table rows and queues 3 um east and keeps the port columns at 12.5 and 10.2 um. The trial of the grade gives the floorplans tried and the reasons (the trial record of the grade, section Floorplan decision). The spare cells follow the plan of section Spare cells and are placed anew.

Clock tree of the grade
   The tree, its gates, its skew bounds (20 ps in the base, none in the range) and the threshold recovery are release 1.2's. No skew is built on purpose. One latency is: the range's tree, built without a bound, reached the port registers 9.7 ps (SS), 6.7 ps (TT) and 4.5 ps (FF) before the grade's base, so the range sizes the tree's root (the one cell that the clock port drives) from the tree builder's ``BUFx12f_ASAP7_75t_L`` to ``BUFx8_ASAP7_75t_L``, which delays every ``clk`` sink alike and brings the range to 2.6, 2.1 and 1.1 ps before the base. It serves no register path; it holds the range's mean arrival to the base's, which the chip balances against once. Release 1.5's grade range, synthesized at high effort, has a tree one level shallower than its base's, and a delay cell (``HB1xp67_ASAP7_75t_L``) between the clock port and the root holds it to +1.1, -1.5 and -2.5 ps from its base at SS, TT and FF (run ``record_1_5_1``).

Registers between the ports
   No register is added to or removed from the paths between the west port registers and the east output registers. The locked bench holds an idle miss's fault record and resident answer to 5 or 6 cycles and a forwarded miss to 2 or 3, so one more register between arbitration and the table read makes the late-aligned record 7 cycles and the workload run fails; it would also move the lookup's macro reads to the odd edges that releases use, and keeping the parity would cost two cycles (7 or 8, beyond the latency limit). A path of the lookup pipeline, the residency address among them, is closed by placement, sizing, threshold, the clock tree or a duplicate of the register that already drives it. An RTL change for speed is made only where a timing report taken after the clock tree and its repair shows a path that layout cannot close, may retime logic only off the lookup pipeline where the pins see the same transfers on the same edges, keeps every register of the map, and forms one patch of the grade applied after the metal revision's.
