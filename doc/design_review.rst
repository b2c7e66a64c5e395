Design review
=============

The plan of the PFU was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the hazards of the lookup pipeline, the tracker and the resets. Each row below is one finding with the case that fails, its severity, the fix or the reason why nothing was changed, and the test or run that covers it. Rows R1 to R29 are the findings on the architecture, and rows S1 to S6 those of a second review of the corrected plan.

A run named in the table is a run of the top-level testbench, selected with ``+test=NAME``. The pipeline model is the cycle-by-cycle model of the lookup pipeline that is checked before the RTL. A status names the run and the commit that gave it. Rows whose run has not been made yet say so. Rows C1 to C5 and T1 to T9 cover the range revision and are listed in their own section.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 28 18 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - serious
     - With releases taking lookup slots, one lookup every two cycles and one resolution every four need 0.75 table operations a cycle against the 0.5 available, so lookups fall to one every four cycles.
     - Fixed. A fault record carries its entry number and the resolution returns it. Releases use odd edges only, beside the lookup writes, and the scheduler passes over the way that the lookup writes.
     - workload run (``lookup_interval_cycles`` and ``resolution_interval_cycles`` from the mixed phase), pipeline model
     - pass: 2.000 and 4.000 cycles (workload run on ``e43a786``), pipeline model passes
   * - R2
     - serious
     - Two new pages of one set arrive back to back with every way invalid. The second reads before the first writes, picks the same way and overwrites the first entry, so the first page's resolution replays nobody and a second fault record follows.
     - Fixed. The decision compares the set index with the operations in flight and takes their written way, tag, state and sharers.
     - merge run, pipeline model
     - pass (bench runs on the frozen RTL ``e43a786``), pipeline model passes
   * - R3
     - serious
     - A miss of a page decides just before the page's release writes the table and merges into a word that the release has already read, so its client is never replayed. A parked miss just after the release allocates an entry that no slot or fault record covers, and every later miss of the page waits.
     - Fixed. The slot keeps matching until its release has written the table. A lookup that decides during the release joins the released set, and a later one sees the free entry and the new residency bit through the bypass.
     - release run, pipeline model
     - pass (bench runs on the frozen RTL ``e43a786``), pipeline model passes
   * - R4
     - serious
     - A tracker compare made only at arbitration misses a slot installed on the next three edges, so a miss of the page allocates and sends a fault record during its shootdown.
     - Fixed. A newly installed slot compares itself with every lookup between arbitration and decision and sets their match bits.
     - release run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R5
     - serious
     - With no credits the 129th new page finds the fault queue full at its decision and its record is lost. With ``replay_ready`` low the waiter queue fills and a drop, retry or release has nowhere to go.
     - Fixed. A lookup is admitted only while its queues have room for it and for every older undecided lookup (narrowed by S1).
     - backpressure run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R6
     - serious
     - Acknowledgements and credits had no flow control. After a core reset alone, acknowledgements of a lost shootdown complete a new resolution in the same slot early, and credits returned for old records double the count.
     - Fixed. ``ack_ready`` was added, the id carries a software-written epoch, stale beats are dropped and counted, the credit count restarts at zero, and ``fault_active`` tells the egress station when to return its credits.
     - core_reset and tracker runs
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R7
     - serious
     - With a toggle handshake across the APB crossing, a reset of one side alone leaves request and acknowledge out of phase, so the last write is repeated or a spurious access runs.
     - Fixed. The crossing is a four-phase handshake whose idle state is the reset state of both sides, and the ``pclk`` side answers with ``pslverr`` while the core is in reset.
     - apb_reset and core_reset runs
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R8
     - serious
     - A core reset alone returns the die number to zero while the ports reopen after the sweep, so the reset PFU takes die 0's pages as its own and the driver receives two fault records for one page.
     - Fixed. The west ports stay not ready until software sets the enable bit after writing the die number, the window and the epoch.
     - core_reset run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R9
     - serious
     - A map of a page is in one slot and an unmap of it in a later one. When the later acknowledgements finish first, the residency bit is cleared and then set, and misses of the page are answered resident for ever.
     - Fixed. A resolution of a page that a slot holds waits in the input register until that slot is free.
     - release run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R10
     - serious
     - One replay record a cycle for each sharer holds resolutions below one every four cycles once a page has more than four sharers.
     - Fixed. One record for each group of eight sharers on one die, at most eight a release, each sent as one 64-bit replay.
     - sharers and workload runs
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R11
     - serious
     - A 2 MB range of eight home pages needs eight release operations, 16 cycles or more, and two back-to-back read-modify-writes of one residency word lose the first bit.
     - Fixed. A range probes each home page in a lookup slot and writes its residency bits as one word, read-modify-writes of one word are forwarded, and the rate of one resolution every four cycles is stated for page resolutions. Indexing sets by 2 MB group was not taken, because a burst of misses in one 2 MB region would fill one set after four pages.
     - release run (two releases of one residency word), range_tracker run (a range, a page and a second range of one word back to back)
     - pass (bench runs on the frozen RTL ``e43a786``) for the page case; range part superseded by C4 and T4, pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - R12
     - serious (estimate)
     - One feed point for each bump, 50 um apart, gives about 3.4% static drop under the table's 2 W/mm2, above the 3% limit.
     - Fixed. Each bump feeds the grid at points along the M9 straps under its pad, and the M8 and M9 straps are widest over the table rows.
     - sign-off IR drop run
     - pass: 2.51% (17.6 mV) of static drop, sign-off run ``signoff_skew`` of ``736125e``
   * - R13
     - minor
     - A miss accepted one edge off the lookup slot waits a cycle for arbitration, so its record appears after six cycles rather than five, and a figure taken under load includes queueing.
     - Fixed. The specification defines how latency is counted, and the figure comes from uncontended misses on an idle block.
     - workload run, latency phase
     - pass: 6 and 2 cycles (workload run on ``e43a786``)
   * - R14
     - minor
     - A miss of a tracked page whose set has no free way cannot park.
     - Fixed. It is answered with a retry replay.
     - merge run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R15
     - none
     - The locked size of 92,000 cells is twice the estimate of 46,000.
     - Not changed. The locked figure is a ceiling on the synthesized netlist, because synthesis settings alone move the count by half. The measured count is reported against 46,000.
     - cell count at every synthesis, in the runs table
     - 32,596 cells at the frozen RTL against the estimate of 46,000 (runs table)
   * - R16
     - none
     - Setting ``TRACKER_DEPTH`` to reach a cell count looks like logic added to reach a size.
     - Not changed. The requirements name tracker depth as the size parameter with 8 to 24 accepted, and every slot is a working outstanding shootdown. The chosen value and its reason are recorded with the cell count.
     - first synthesis record
     - recorded: depth 24 (tracker depth record in runs/)
   * - R17
     - none
     - The port driver and load are figures of the plan, not of the requirements.
     - Not changed. They are the specification's port environment, fixed with the pins.
     - sign-off sdc check
     - pass: sign-off ``sdc`` check, run ``signoff_skew`` of ``736125e``
   * - R18
     - serious
     - In ``range``, a client replayed after the first probe of its range misses again, still matches the masked compare, parks, and allocates an entry that no probe will reach.
     - Fixed. A range page leaves the compare when the last of its four release steps has written, and the match is cleared in every lookup of that page in flight, so a client replayed by the range sees the freed entry and the new residency bit.
     - range_race run (misses of each home page at every edge around its steps)
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - R19
     - serious
     - A miss arbitrated at the edge at which its slot is freed carries a match bit, parks after the release, and allocates an entry with no slot or fault record.
     - Fixed. A release clears its slot's match bit in every lookup in flight when it writes the table.
     - release run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R20
     - medium
     - A release that never wins against lookups at full rate never runs, and range probes in lookup slots can starve misses.
     - Fixed. Releases use odd edges with a scheduler that starts the oldest release that fits, and range probes take at most one lookup slot in two.
     - workload run (mixed phase with ranges), range_latency run
     - pass (bench runs on the frozen RTL ``e43a786``) for the page case; in ``range`` the probes were replaced by release steps on odd edges (C4), pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - R21
     - medium
     - Resident and retry answers leave the decision while the waiter queue is expanding a large release, and both drive the replay port.
     - Fixed. Resident and retry answers enter the waiter queue as records, so the replay port has one producer.
     - sharers run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R22
     - medium
     - A page outside the window aliases the residency bit of a mapped page, so it is answered resident and never reaches the driver.
     - Fixed. The residency check and write apply only to home pages inside the window.
     - tracker run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R23
     - medium
     - The resolution rate also depends on the tracker depth against the invalidation round trip, the acknowledgement beats and the waiters per resolution, and none of these was stated.
     - Fixed. Depth 16 holds the rate for a round trip of up to 64 cycles, and the specification states the round trip and the beats that the workload uses.
     - workload run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R24
     - low
     - With one credit back, a record read from the fault queue and a new record through the empty bypass both reach the output register, so one is lost or two go out on one credit.
     - Fixed. A read in flight counts as occupancy and reserves its credit when it is issued.
     - backpressure run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R25
     - low
     - A counter read while it carries across a half-word boundary returns a torn value.
     - Fixed. Read data is loaded into a holding register in the core before the acknowledge.
     - registers run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R26
     - medium
     - A gated bank gets no clock edge while its enable is low in reset, so a tracker slot keeps a random state, and a ready still high at the first reset edge takes a transfer that the reset then clears.
     - Fixed. Every clock-gate enable includes the synchronized reset, and every west ready is masked by it.
     - four-state simulation after reset, core_reset run
     - pass (bench runs on the frozen RTL ``e43a786``), four-state reset check passes
   * - R27
     - medium
     - The sharer macros are not swept, so an allocation that merged into the old word would replay clients with no miss outstanding, or carry X in four-state simulation.
     - Fixed. An allocation writes the whole sharer word.
     - sharers run, four-state simulation
     - pass (bench runs on the frozen RTL ``e43a786``), four-state reset check passes
   * - R28
     - medium
     - A ``base`` die that receives a 2 MB resolution shoots down one page and leaves 31 stale, with nothing on the pins to tell the revisions apart.
     - Fixed. ``base`` resolves only the named page and counts the range request, the invalidation carries the size field in both revisions, and a revision register tells software which revision is present.
     - tracker run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - R29
     - medium
     - A relayed miss whose hash names another die is forwarded east again and circulates between dies.
     - Fixed. A relayed miss that is not home here is counted and answered with a retry.
     - tracker run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - S1
     - serious
     - Admission that waits for room in the forward queue deadlocks two dies whose forward outputs feed each other. Each die stops looking up the other's relayed misses while its own forward queue is full, so neither queue drains.
     - Fixed. Admission depends on room in the fault queue and the waiter queue only, and the arbiter passes over a port whose oldest miss waits to be forwarded.
     - backpressure run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - S2
     - medium
     - When lookups keep writing the way that a queued release needs, the release never starts and resolutions stall.
     - Fixed in part. Allocation starts from a rotating way, so pending entries spread over the ways, and a release held back on eight odd edges in a row makes the arbiter skip every other lookup slot. When every pending entry sits in one way and every lookup writes a new sharer bit there, that way's single-port sharer macro cannot serve both rates, and one lookup and one release every four cycles is the bound that the specification states.
     - workload run (mixed phase), release run
     - pass (bench runs on the frozen RTL ``e43a786``); the one-way bound is stated in the specification
   * - S3
     - serious
     - When the block is enabled again, the egress station returns a credit for each free buffer on top of the credits still counted, so credits are duplicated and records can overrun the station.
     - Fixed. The credit count is cleared, and ``fault_credit`` ignored, while ``fault_active`` is low.
     - reenable run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - S4
     - serious
     - A core reset too short for the ``pclk`` side to see leaves an old APB request high, and the reset core executes that write.
     - Fixed. After a reset the core takes no request until it has seen the request low, and answers a stale request with an error.
     - core_reset run
     - pass (bench runs on the frozen RTL ``e43a786``)
   * - S5
     - serious
     - In ``range``, the pages of a range leave the masked compare when their probes are arbitrated, before the range's residency bits are written, so a client that misses again in that window is neither parked nor answered resident and faults again.
     - Fixed. The range's residency word is written by its first release step, before any page leaves the compare, and a page leaves only when its last step has written.
     - range_race and range_entries runs
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - S6
     - serious
     - A 32-bit waiter record cannot hold a page outside the residency window, so a replay for such a page names the wrong page.
     - Fixed. Records are 64 bits, stored across both waiter macros at one address.
     - tracker run
     - pass (bench runs on the frozen RTL ``e43a786``)

Range revision
--------------

The range revision was reviewed in the same way once its specification was written. Rows C1 to C5 are cases found by reading the specification, the interface description and the base RTL of the tracker, lookup and residency units against a first plan in which ranges were probed in lookup slots. Rows T1 to T9 are the findings of a review of the corrected range specification by a reviewer who had the requirements and the specification only. Every case uses ``DIE.die`` 1, ``WINDOW.base`` 0 and the range of pages 0x20 to 0x3F, whose home pages on die 1 are 0x23, 0x26, 0x29, 0x2C, 0x32, 0x37, 0x38 and 0x3D (sets 8 to 15, bits 8 to 15 of residency word 0), recomputed with the hash.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 28 18 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - C1
     - serious
     - While a range slot named by 0x23 waits for its acknowledgements, client 9 misses 0x29 with no entry. The parked entry is recorded in the slot as for a page slot, the release reads it, and the tag check passes because 0x29 and 0x23 share their tag, so client 9 is replayed for 0x23 and waits for ever. A miss of 0x37 added to a release in progress is lost when no release stage holds the slot.
     - Fixed. A range slot records no entry. Misses of pages whose steps have not started park in the table, each home page is released by its own four steps, which hand over its released set with its own page number, and misses of the page in progress wait in one released set for its last step.
     - range_race run (client 9 on 0x29, misses of 0x37 at every cycle from 28 to 60 after the last acknowledgement)
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - C2
     - serious
     - An unmap of the mapped range named by 0x20, which is home on die 2, reaches die 1. The residency write is taken from the named page being home, so it is skipped and bits 8 to 15 stay set, and a miss of 0x29 is answered resident for ever. Three dies in four skip the write of every range.
     - Fixed. A range slot takes its residency enable from the window alone and writes the eight bits of this die's home pages, and the release table has rows for ranges.
     - range_entries run (maps and unmaps named by 0x20)
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - C3
     - serious
     - A page slot that maps 0x29 is busy when an unmap of the range named by 0x23 is offered. The offer is compared under the mask only for range slots, so the range is taken, completes first and clears bits 8 to 15, and the page release then sets bit 10: 0x29 is resident though unmapped.
     - Fixed. An offer is compared with each busy slot on page bits 39:5 when either is a range, so neither is taken while the other covers one of its pages, and the two complete in port order.
     - range_order run (both orders with every map and unmap pairing)
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - C4
     - serious
     - With probes in lookup slots, one range every 64 cycles takes 8 of 32 lookup slots and lookups fall to one every 2.7 cycles, and a lone miss whose slot goes to a probe is presented after 8 cycles against the bound of 7.
     - Fixed. A range is released by 32 steps in the release engine on odd edges, behind page releases, and takes no lookup slot. The specification derives the range rates from the engine and the lookup writes (one range every 64 cycles at most, 96 with lookups at full rate, one resolution in 128 in the mixed traffic).
     - workload run (lookup and resolution intervals with one resolution in 128 a range, the share that the specification derives, ``FIGURE range_interval_cycles`` from a phase of ranges alone), range_latency run
     - pass: 2.000, 4.000, 6 and 2 cycles, ranges 75.9 cycles apart (workload run on the range patch of ``0256b3f``)
   * - C5
     - serious
     - Probes admitted as lookups need fault-queue room, so with ``CONTROL.enable`` clear and 128 records queued no probe is admitted and the range slot never frees. With 10 waiter records free, a probe and a page release may start on one odd edge, each needing 9, and 16 records arrive for 10 places.
     - Fixed. A release step is a release of the engine: it needs no fault-queue room, reserves eight waiter records as a page release does, and the engine starts one release or step at a time.
     - range_backpressure run (full fault queue with ``CONTROL.enable`` clear, ``replay_ready`` low with a page release and a range each with sharers in all eight groups)
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - T1
     - serious
     - Steps of one slot that start out of order let step 1 read way 1 before a parked entry of 0x23 is allocated there, and step 0, which starts later, never reads way 1 again, so the parked entry and its client are left for ever.
     - Fixed. The steps of one slot start strictly in step order, and a held step holds the later steps of its slot.
     - range_race run
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - T2
     - serious
     - A step's write overtaken by a later step of the same page lets the page leave the compare while an earlier step still has to write, so a client that merges in between is lost, or for a map a fault record is sent for a page being mapped.
     - Fixed. The release engine holds one release or step at a time, and the next starts on the edge at which the one before writes, so step writes complete in order, and the step count counts steps written.
     - range_race run (misses at every edge around each page's steps)
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - T3
     - medium
     - With releases oldest first, the page slots acknowledged during a range's steps wait about 64 cycles behind it, ``resolution_ready`` stays low and resolutions fall to about one every five cycles.
     - Fixed. Queued page releases go ahead of range steps, and the specification states that a depth of 24 covers the page slots and about one range in release.
     - workload run (mixed phase), range_order run (a page release acknowledged after a range goes ahead of its remaining steps)
     - pass: 4.000 cycles (workload run on the range patch of ``0256b3f``), range_order passes
   * - T4
     - medium
     - The stated range rates did not follow from the rules: the read-to-write distance of a step was not stated, a page boundary cost an idle edge, the hold-back figure differed between sections, and the mixed-traffic share left one odd edge of 128 spare.
     - Fixed in the specification. Step ``4k + 4`` may start on the edge at which step ``4k + 3`` writes, one odd edge in four is taken as held back throughout, and the mixed-traffic share is one resolution in 128.
     - workload run (``FIGURE range_interval_cycles``)
     - pass: 75.9 cycles against 96 (workload run on the range patch of ``0256b3f``)
   * - T5
     - medium
     - A write of ``DIE`` while a range slot is busy, which the interface allows with ``CONTROL.enable`` clear, makes its steps derive the low bits of each home page from the new die, so replays name the wrong page.
     - Fixed. A range slot latches the low page bits of its home pages and its window result at install.
     - range_backpressure run (a DIE write while a range waits for its steps, seen to fail on an RTL copy that reads the die at the step)
     - pass (bench runs on the range patch of ``2a3d9df``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - T6
     - medium
     - The text allowed a release to read a residency word of a macro while another release wrote another word of the same macro, two accesses of a single-port macro on one edge, and did not say how a write that waits is forwarded.
     - Fixed in the specification. Two releases may share an edge only on different residency macros or the same word, which is forwarded, and a read never passes a write that waits because the engine holds one release at a time. The RTL already worked this way.
     - release run (four releases of one residency word), range_tracker run
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - T7
     - low
     - A client in an entry of 0x23 replayed by step 0 that misses again before step 3 could be replayed twice for one page.
     - Fixed. The steps of a page collect its sharers and its released set, and step ``4k + 3`` hands them over as one release, so a client appears once.
     - range_race run
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - T8
     - low
     - The specification did not say when a step that hands over nothing returns its eight reserved waiter records, nor whether records of two releases do not interleave per step or per page.
     - Fixed in the specification. Steps ``4k`` to ``4k + 2`` hand over nothing and return their reservation when they write, and a range page is one release for the order of records.
     - range_backpressure run
     - pass (bench runs on the range patch of ``0256b3f``, and sign-off's bench check of run ``signoff_both`` on ``4cd16b3``)
   * - T9
     - low
     - The planned cell count (34,900) was not 8% over the measured base.
     - Fixed. The specification now gives the measured size of the range: 36,189 cells and 2.5% more area than the base, with the cell goal at the base's count plus the requirements' 4,000.
     - synthesis of the range patch
     - measured on the range patch of ``0256b3f``

Release 1.2, macro clock gating and recovery
--------------------------------------------

The plan for release 1.2 was reviewed against the requirements, the released wrappers and the modules that instantiate them, the clock-tree hooks, the constraints, the records of release 1.1 and the macro Liberty views. Nothing was run for the review. Rows P1 to P5 are its findings, each fixed before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 28 18 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - P1
     - serious
     - The RTL gate is an ``ICGx1``. Driving the 25 fF macro clock pin it gives about 134 ps of delay and 268 ps of slew at SS against the views' 227 ps limit, and the tree builder does not buffer a net of one sink, so all 16 macro pins fail slew and lag about 140 ps. Sizing in RTL needs a cell model that the locked bench lacks.
     - Fixed. The clock-tree preparation sizes each macro gate to ``ICGx4`` and places it fixed on the nearest free site beside its macro's clock pin. The gated nets are left out of the tree, and the tree builder balances the gate's input with the gate's delay behind it.
     - sign-off's electrical check (slew at every macro clock pin), the clock-arrival check (each macro pin against its launching and capturing registers at SS, TT and FF)
     - pass in run ``record_1_2``: electrical passes in both revisions; the macro pins lie from 10.7 ps before to 11.8 ps after their registers' mean in the base, and 3.8 to 17.3 ps before it in the range, at SS, TT and FF
   * - P2
     - medium
     - Counting each macro's enabled edges in the workload run would not describe the power figure: the bench is locked, ``ce`` is inside the wrappers, and the bench draws its ``pclk`` period while sign-off's power run uses 10 ns.
     - Fixed. ``scripts/macro_duty.py`` reads the activity of sign-off's own power run for each gate enable and ``ce``, and checks each macro's power against its gated duty.
     - ``make check-macro-duty`` (failing case: one gate enable's activity removed, ``make check-macro-duty-bad``)
     - pass in run ``record_1_2``, both revisions
   * - P3
     - medium
     - The gate needs ``scan_en``, which the wrappers lack, so the instantiating modules change too. ``flow/cts_prepare.tcl`` took every macro clock pin off its net, which is now the gate's output, and ``flow/cts_finish.tcl`` searched that net for a leaf, found only the gate, and stopped with FLW 931 in both revisions.
     - Fixed. ``pfu_table``, ``pfu_residency``, ``pfu_waiter_queue`` and ``pfu_fault_queue``, which carry ``scan_en``, connect it. Both hooks lost the take-off and the buffer hookup. ``pfu.sv`` and the range patch are unchanged.
     - both revisions through the clock tree and routing, the range patch applied with no offset
     - pass: the patch applies with no offset, both revisions routed in run ``record_1_2``
   * - P4
     - medium
     - The only repair allowed for a late ``ce`` was to compute it a stage earlier. The waiter banks' ``ce`` depends on ``replay_ready`` in the same cycle, and sampling it a cycle early breaks the rule that a receiver may drop ready at any time. The tracker's release write enable would put the release choice on the 684 ps macro read path.
     - Fixed. A gate enable may be a superset of ``ce`` from register outputs, without ports of the same cycle or read data, and low on a quiet block. The waiter banks use one, the other macros their ``ce``, which meets the gate's setup. The macro pin keeps the exact ``ce``.
     - worst ``ce`` and gate-enable paths of each macro at SS on placed and routed wires (``make report-enable-paths``), edges opened for nothing in the power record, the bench's quiet-block gate check
     - pass in run ``record_1_2``: every gate enable meets setup at SS with at least 42.7 ps after routing (52.4 ps in the base); the bench passes in both revisions
   * - P5
     - low
     - The bad case that ties a waiter bank's ``ce`` high also opens that bank's gate, so the bench's gate check can fire first on the same edge, and ``mk/bench.mk`` accepted only the macro check's message, so the case read as not caught.
     - Fixed. The bad case ties the bank's gate enable and ``ce`` high and accepts either message.
     - ``make -f mk/bench.mk bench-bad-macro``
     - pass: the gate check's message comes first

Release 1.3, a metal-only change of release 1.2
-----------------------------------------------

Release 1.3 adds ``CONTROL.resident_off`` and the metal revision field of ``REVISION`` to both revisions by rewiring spare cells on release 1.2's final databases. Rows M1 to M6 are the findings of one reviewer on its plan. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 28 18 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - M1
     - serious
     - The plan clocked the new flip-flop from the nearest clock leaf, most likely one of a counter gate. That gate is closed while the block is disabled, so a write of ``CONTROL`` = 0x3 is lost when software needs the bit. On a free-running clock with the plain select, the bit reloads the write data that the APB side still holds at the first edge after a core reset.
     - Fixed. The register loads only on a write of ``CONTROL`` and during the core reset, clocked by the configuration gate as ``enable`` is.
     - directed runs ``resident_off_idle`` and ``resident_off_reset_write``, the fault ``resident_off_counter_clock``, equivalence of the routed netlists (``make metal1-equivalence-routed``, ``range-metal1-equivalence-routed``)
     - pass in run ``record_1_3``: both directed runs pass in both revisions, the fault is caught in both, and both routed netlists are equivalent to their patched RTL
   * - M2
     - serious
     - Every run of release 1.2's bench checks ``REVISION[31:16]`` for zero in its boot step, and the register run expects ``CONTROL`` bit 1 to read 0. The plan's criterion that every run of release 1.2's bench passes therefore fails at the first check.
     - Fixed. The bench patches change those expectations and nothing else, with hunks of their own for the range, and the criterion is every run of the patched bench.
     - every run of the patched bench in both changed revisions: sign-off's bench, gate-level simulation, coverage and mutants of ``pfu-metal1`` and ``pfu-range-metal1``, and ``make metal1-bench``, ``range-metal1-bench``
     - pass in run ``record_1_3``: sign-off's bench, gate-level, coverage and mutant checks pass on both new levels (mutants 26 of 30 and 27 of 30, as in release 1.2), and every run of both patched benches passes (20 of 20 and 27 of 27)
   * - M3
     - serious
     - The spare flip-flop's scan enable stays tied low, so in ``shift`` it loads its functional input from ``u_apb.addr`` and ``u_apb.wdata`` at every edge. That is a path from ``pclk`` to ``clk`` that no listed crossing covers, and the crossings check fails.
     - Fixed. The register holds its value in ``shift``, with its output returned through its scan input and ``scan_en`` as its scan enable. The levels need no crossing entry for ``shift``.
     - sign-off's crossings check on both new levels, the scan-shift simulation (own ``check-scan`` on the metal layouts)
     - pass in run ``record_1_3``: crossings passes on both new levels with no entry for the register, and the scan-shift trace passes with the register off every chain
   * - M4
     - serious
     - The own spare check requires every spare input on its tie and every spare output open, and the scan-shift trace requires every input of a spare flip-flop tied, so both fail on any metal change.
     - Fixed. The lists in ``eco/`` name each spare used with its pins and nets. Both checks hold the listed spares to the list and every other spare to the rules of release 1.2.
     - ``make check-spares`` and the scan-shift trace on both new levels (in ``make metal1-own-checks`` and ``range-metal1-own-checks``), each with a failing case of a listed spare wired off its list
     - pass in run ``record_1_3``: both checks pass on both new levels, and each failing case fails for its listed pin
   * - M5
     - medium
     - The documented procedure reroutes the changed nets with the incremental router, which also moves neighbouring nets and clock trunks. The range keeps its clock arrival only 1.9 ps inside its 5 ps window at FF, and its hold slack at FF is 7.5 ps.
     - Fixed. The changed nets are routed in a scratch session with every other net held as special wiring, and their wiring is spliced into the DEF. The number of rerouted nets must equal the number of nets on the change's list, and the clock-arrival checks run on the new layouts.
     - the [frozen] figures of both new levels, the clock-arrival checks of both
     - pass in run ``record_1_3``: ``nets_rerouted`` is 23 and 22, the nets on each list, with no cell added, removed, moved or resized; port-register skew and the range's mean arrival are as in release 1.2 (22.3 and 24.7 ps at SS, +1.5, -1.5 and -3.1 ps)
   * - M6
     - low
     - A stop on the checksum of release 1.2's GDS would stop every run, because a rebuilt GDS differs in its record dates. The plan put ``read_window`` at arbitration, but it is loaded on the read edge. Clearing ``enable`` with ``CONTROL`` = 0 also clears the new bit, and a stale residency bit can then answer a miss still in a skid buffer.
     - Fixed. The stop rule names the DEF checksums and holds the GDS by a digest with the record dates set to zero (``scripts/gds_digest.py``). The recorded GDS itself is not kept, so the KLayout layout comparison of release 1.2's record cannot run in the stage. The plan places the qualifier two stages ahead of the decision, and the specification tells software to write 0x2 and keep bit 1 set until the next core reset.
     - the checks of both rebuilt starts against the release 1.2 record (``make metal1-release-1-2``, ``range-metal1-release-1-2``), the specification (section Registers, subsection Moving the window)
     - pass in run ``record_1_3``: both rebuilt starts matched the release 1.2 record, and the specification gives the rule

Release 1.4, a 1.05 GHz grade of release 1.3
--------------------------------------------

Release 1.4 adds a grade of release 1.3's logic at a core clock of 952 ps, in both revisions, as new full-layer implementations in release 1.2's outline and with its pins (levels ``pfu-fast`` and ``pfu-range-fast``). Rows G1 to G4 are the findings of one reviewer on its plan, read against the requirements, the plan, its limits, the locked bench and the records of releases 1.0 to 1.3. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 28 18 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - G1
     - serious
     - The plan allowed a register to be moved into the lookup pipeline, counting on the seventh cycle of the latency bound. The locked bench fails an idle miss's fault record outside 5 or 6 cycles and a forward outside 2 or 3, so one register between arbitration and the table read makes the late-aligned record 7 cycles and the workload run fails. It also moves the lookup's macro reads to the odd edges that releases use, and keeping the parity costs two cycles (7 or 8, beyond the requirement).
     - Fixed. No register is added or removed between the west port registers and the east output registers (the specification's section 1.05 GHz grade, Registers between the ports). Lookup paths are closed by placement, sizing, threshold, the clock tree or a duplicate of the driving register. The trial found no path that needed an RTL change, so the grade has none.
     - every run of the release 1.3 bench lists on both grade levels, the workload's latency figures among them: sign-off's bench and gate-level checks of ``pfu-fast`` and ``pfu-range-fast``
     - pass in run ``record_1_4``: every bench run of both grade levels passes at 952 ps in sign-off's bench and gate-level checks, with the fault latency at 6 cycles, the forward latency at 2, and the lookup and resolution intervals at 2 and 4 cycles; the grade has no RTL change, so no register moved
   * - G2
     - serious
     - The plan judged RTL changes at placement. The flow repairs setup only after the clock tree, and the tracker busy-count path placed at -38.2 ps at 1.0 GHz and closed in the repair with no RTL change, so at 952 ps it would place at -86 ps and be taken for a path that layout cannot close. One path's placed slack moved 140 ps between placements that differed only in pins or the gap.
     - Fixed. An RTL change needs a report after the clock tree and its repair (global route or routed) on the same floorplan and settings, and is shown with the path's slack before and after. The trial reports the ends by class after the tree and its repair and at global route (``flow/report_ends.tcl``).
     - the trial record of the grade (Trial of the 1.05 GHz grade, sections Results and RTL decisions)
     - pass in run ``record_1_4``: four floorplans were taken through the tree and its repair to global route, none had a failing end at either stage, and the routed layouts met setup at SS, so no RTL change was made
   * - G3
     - serious
     - The plan allowed the 5 um residency-to-table gap to be removed. The 116.6 um core cannot stack a residency macro (84 um) and a table row (42 um), so removing it puts them back to back, the layout of release 1.0's first placement, whose worst path was -104.6 ps against +36.6 ps with the gap.
     - Fixed. The gap is widened to 8 um, with the 3 um taken from the table rows' pin channels (5 to 4 um), where the congestion map of the trials showed almost no overflow. A first floorplan that took 4 um from the port columns was tried and left: the range then overflowed in the residency channels, the north strip and the decision band, and the egress column had no room for a spare group.
     - overflow at the first global route and the strip-to-band paths, against release 1.2's floorplan, in the trial record and the release record
     - pass in run ``record_1_4`` for the gap, which is 8 um; the overflow aims are missed and listed: 213 tracks in the base (aim 160) and 600 in the range (aim 256) at the first global route, against 456 and 517 on release 1.2's floorplan at 952 ps, most of it now in the residency channels; the strip-to-band class to the tracker passes in every trial
   * - G4
     - serious
     - The base catches 26 of 30 mutants, exactly the bar. A counter carry retimed in the patch adds cells that the locked bench reaches only through ``MISSES``, so a mutant drawn there survives and ``pfu-fast`` fails, first seen in ``make signoff`` because CI ran no mutants on the grade.
     - Fixed by the RTL decision: the grade has no RTL change of its own, so there is no ``eco/fast.patch`` and no retimed counter, and its RTL is release 1.3's patched RTL. A survivor would get a better test in a bench patch of the grade that only adds checks or runs. CI runs sign-off's lock, design and bench checks of both grade levels; coverage and mutants run at the release, since without a patch of the grade there is no new logic for CI to draw from.
     - sign-off's coverage and mutant checks on both grade levels at the record and release runs
     - pass in run ``record_1_4``: 26 of 30 mutants caught in the base (19 of 20 in control logic) and 27 of 30 in the range (18 of 20), as at the metal levels; CI ran the lock, design and bench checks of both grade levels (28 passed, 0 failed)

Release 1.5, repair of release 1.3's logic
------------------------------------------

Release 1.5 repairs three faults that were found at the pins of release 1.3's logic, in both revisions and in the 1.05 GHz grade, after release 1.4, and lays the repaired logic out anew at both clocks (levels ``pfu-repair``, ``pfu-range-repair``, ``pfu-fast-repair`` and ``pfu-range-fast-repair``). It also holds the workload run's invalidation round trip at the bound that the specification states. Rows F1 to F5 give each fault with its case. They are faults of the logic as built, not findings on a plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 28 18 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - F1
     - serious
     - With records made on every port and the station credited, a write that clears ``CONTROL.enable`` lands while the fault queue sends. The bypass loads a record on the edge at which ``fault_active`` falls, and a macro read presents its record one edge later still, so the station sees ``fault_valid`` with ``fault_active`` low. A station that has voided its credits loses the record, and every client merged into its entry waits without end.
     - Fixed. A send starts only when ``fault_active``'s next value is high, and a macro read whose data comes out as ``fault_active`` falls keeps its record in the output register, which goes out first after the next rise against a credit counted after it.
     - ``fault_disable`` (fails on release 1.3's RTL, ``make repair-unrepaired``)
     - pass in run ``record_1_5``: ``fault_disable`` passes in sign-off's bench and gate-level checks of all four levels and fails on release 1.3's RTL in both revisions
   * - F2
     - serious
     - A read or write whose acknowledge is crossing to ``pclk`` when ``rst_n`` falls completes without ``pslverr``: the read returns zero (or a torn word, since the core reset clears the holding register under the ``pclk`` side), and the write is reported done although the reset clears it.
     - Fixed. The ``pclk`` side has a reset synchronizer of its own on ``rst_n``, asserted at once, and ends an access in flight with ``pslverr`` at the next ``pclk`` edge. The core reset no longer clears the holding register, and ``prdata`` is loaded only with the acknowledge.
     - ``core_reset_read``, ``core_reset_write`` (each fails on release 1.3's RTL)
     - pass in run ``record_1_5``: both runs pass at all four levels and fail on release 1.3's RTL; the race at a fall within a register's setup window is not simulated
   * - F3
     - serious
     - After a 0.6 ns core reset, a write that starts 0.9 ns after ``rst_n`` rises raises its request before the ``pclk`` side sees the reset and is then aborted with ``pslverr``, while the core, out of reset and armed, executes it.
     - Fixed by F2's synchronizer, which holds the reset on the ``pclk`` side until two ``pclk`` edges after ``rst_n`` rises, so no request is raised before the core is armed and the access is answered with ``pslverr`` and no effect.
     - ``short_reset_write`` (fails on release 1.3's RTL)
     - pass in run ``record_1_5``: passes at all four levels and fails on release 1.3's RTL
   * - F4
     - medium
     - ``presetn`` falls while ``pready`` is high for a completing access: ``pready`` is still high at the first ``pclk`` edge at which ``presetn`` is low, and from power-up it is unknown until that edge.
     - Fixed. ``pready`` and ``pslverr`` are masked by the APB reset synchronizer's output, which falls as soon as ``presetn`` does.
     - ``apb_reset_ready`` (fails on release 1.3's RTL)
     - pass in run ``record_1_5``: passes at all four levels and fails on release 1.3's RTL
   * - F5
     - medium
     - The workload run drew the hub's round trip from 8 to 40 cycles, far below the bound of 82 cycles that the specification states for depth 24, so the sign-off goal on the resolution interval passed whatever the block did near the bound.
     - The workload run holds every round trip at the bound of the delivered depth (``+round_trip=82``), with up to four beats and lookups at one every two cycles. No logic change.
     - ``workload +round_trip=82`` and sign-off's goal on ``bench_resolution_interval_cycles``
     - open in run ``record_1_5``: at 82 cycles the interval is 4.066 cycles (base) and 4.150 (range) at 1.0 GHz and 4.045 and 4.150 at 952 ps, listed in the pending list (run ``round_trip_sweep``)
