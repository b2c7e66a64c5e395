First whole sign-off
====================

The first whole run of the sign-off command judged the routed base revision built by ``make signoff`` from a clean checkout of commit ``d93726a`` (RTL ``e43a786``, tracker depth 24, the core of 20,525 um2 sized for the depth-24 netlist before the tracker rework). It took 41 minutes on 8 cores.

::

    SIGNOFF FAIL pfu (not signed off): 25 passed; failed: mutants, structure, crossings, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Timing, layout and decks passed whole: setup +23.3 ps and hold +5.1 ps over both modes and all three corners, router violations 0, DRC and LVS clean (DRC on 46 of the 228 windows, LVS by tracing metal to the cells' pins, as the command does for this kit), the static drop within its limit, and the bench, its gate simulation from random starts and the equivalence proofs.

What failed, and what followed
------------------------------

``structure``
    ::

        fail unread_input: 75 unread inputs not listed under [[allow]] what = "unread_input":
        resolution_data[100], resolution_data[101], ...

    Bits 127 to 53 of the resolution word are reserved and ignored by the specification. They are now listed under ``[[allow]]`` with that reason.

``crossings``
    ::

        fail reset/rst_n: rst_n reaches u_fault_queue.u_out_gate.u_icg.ENA, which is no flip-flop ...
        and 7147 more

    Synthesis had merged the scan bypass of the core reset synchronizer (``test_mode ? ~rst_n : ~stage2``) into the logic of ``resolution_ready`` as an ``OA222`` with the redundant term ``(~rst_n | ~stage2)``. With ``test_mode`` held at 0 that term changes no value, but the raw reset still reaches every register through it structurally, and the timing exception on ``rst_n`` covered 31,870 endpoints. The bypass is now one kept ``AO22`` cell inside ``pfu_reset_sync`` (commit ``5c36cb0``), whose ``rst_n`` input is blocked by ``test_mode`` alone. This is the one RTL change after the freeze, and its reason is this report.

``mutants``
    23 of 30 caught, against 26. The survivors were mostly in tracker slots 16 to 23, which no run filled at depth 24. The bench gained directed steps for them (see the runs table).

``record``
    ``runs/signoff.csv`` did not exist yet. ``make signoff`` now runs the command with ``--record``.

Outline
-------

The floorplan check failed on utilization: the reworked tracker had grown the scan netlist to 5,208 um2, 58.5% of the free core. The outline was set again at RTL freeze from this netlist, to a core of 22,100 um2 (commit ``9953159``), which gives 49.8%.

Not judged in this run: antennas (the kit has none), the range revision, and fill beyond filler cells.
