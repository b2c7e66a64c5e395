Own checks
==========

These checks cover what sign-off does not measure. ``make own-checks`` runs
them all on the routed layout and fails when any of them fails, and
``make own-checks-bad`` runs each failing case, which must fail for the fault
that it carries. Reports are written under ``build/checks``. Latency and
throughput are judged by sign-off's goals from the testbench figures, so no
check here repeats them.

Results
-------

The results are those of release 1.2 (run ``record_1_2``, flow at commit ``18ff20a``), 41,828 placed cells and 448 spares, with the parasitics of that run's sign-off.

================  ============================  =============================  ==========================================
Check             Reads                         Limit                          Result
================  ============================  =============================  ==========================================
Scan shift        netlist written from the      each scan output repeats its   pass: 8 chains, 6,590 flops (929 or 930
                  final DEF, cells from the     input after the chain length,  on chains 0 to 6, 84 on chain 7), no bit
                  slow Liberty                  inverted once for each         wrong; 42 spare flops left out
                                                inversion; chains 0 to 6 on
                                                ``clk``, chain 7 on ``pclk``
Reset             RTL, four states              no control output unknown      pass
SLVT share        routed netlist                at most 25% of cells           pass: 2.7% of 42,276 cells, 448 spares
                                                                               among them
Utilization       floorplan DEF of the base     50%, within 2 for rows and     pass: 50.0% with the spares
                  netlist, spares from the      tracks
                  final DEF
Clock arrivals    final DEF with parasitics,    port registers within 30 ps    pass: 22.3 ps at SS (19.4 at TT, 18.3 at
                  one corner a session          of each other                  FF); macro pins -10.7 to +11.8 ps from
                                                                               their registers' mean
Spare cells       final DEF, LEFs, flow         see Spare cells below          pass: 14 groups, 448 cells, reach 21.83
                  settings                                                     um outside the channels
Macro duty        activity and power report of  each macro within 10% of its   pass: every macro within 0.9%, no edge
                  sign-off's power run, macro   gated duty x per-edge energy   opened for nothing, 11.05 mW from the
                  views                         + leakage                      views
Enable paths      tree on placed wires and      report                         least gate-enable slack 85.5 ps placed,
                  routed layout, SS                                            52.4 ps routed
Hold buffers      final DEF with extraction,    report                         3,521: 1,279 input ports, 1,040 macro
                  FF                                                           inputs, 903 scan paths, 299 other
================  ============================  =============================  ==========================================

Scan shift
----------

The chains are traced from each ``scan_in`` through buffers, inverters and
scan flops to its ``scan_out``. Every SDFH flop inverts, since it has only
QN, and so do the inverters on the chains, so each chain's parity is
counted from the netlist. Both clocks run at 10 ns with
``scan_en`` and ``test_mode`` high, and random bits are shifted for the
longest chain and 256 cycles more. The clock gates come from the bench's
model, since Liberty gives them no function. Every scan flop of the netlist
must lie on exactly one chain.

The spare flip-flops are the exception. A scan flop whose name starts with the
spare prefix (``PFU_SPARE_PREFIX`` of the flow configuration) is left out of
that rule, and the trace reports how many it left out. Each of them must lie on
no chain and have every input on a net driven by a low tie. Their clocks are
tied low, so they never load during the shift and the bench needs no change.

SLVT share
----------

The share is counted over every standard cell of the netlist written from the
final DEF, so it includes the spare cells, which are all LVT. The report gives
the number of spares in the count, and the check fails when it finds none.

Reset
-----

Both resets are held for four APB cycles with every input low, and
released. From the third APB cycle, when both synchronizers have passed the
reset on, until 60 core cycles after the release, every valid and ready,
``fault_active``, ``pready``, ``pslverr`` and ``scan_out`` must be known. A
data output may be unknown while its valid is low, and fails when it is
unknown under a high valid; ``prdata`` counts as valid during an APB read
only. The failing case is a copy of the RTL under ``build/checks``, made at
run time by a patch that removes the reset of ``fault_valid``.

Utilization
-----------

Utilization follows the specification's Floorplan section: standard cells
with taps and without fill or decaps, over the core less the macros. The
core is the extent of the rows. The target holds the base netlist, which fixes the
outline, so the check reads the floorplan DEF: the scan netlist with its taps, before
port buffers, repair and the clock tree. The routed layout holds more cell area (6,224
um2 in run ``signoff_base``), which is not judged against the 50%.

The spare cells are placed after global placement, so the floorplan DEF lacks
them although they are part of the netlist that fixes the outline. Their area is
read from the final DEF and added to the cell area. The report gives the spare
cells, their area and the utilization without them, and the target holds the
figure with them. The check fails when the final DEF holds no spare.

Clock arrivals
--------------

Arrivals are the late rising arrivals at the clock pins, with the clocks
propagated, read in one session for each corner from sign-off's extraction
of the same layout. Where no extraction newer than the DEF exists, the
layout is extracted in the session with the kit's rules, and every loaded
net must carry parasitics. The port registers are the flops that a data
port reaches or drives in the functional mode; clocks, resets, scan and
test pins are left out, and the macros are listed on their own. The skew is
the spread from the earliest to the latest arrival, as the specification's
Clock tree section holds the port registers within 30 ps of each other.

======  =====  ====================  =====  ==========  =========  =========
Corner  Clock  Pins                  Count  Least (ps)  Most (ps)  Skew (ps)
======  =====  ====================  =====  ==========  =========  =========
SS      clk    registers             6,508  265.6       292.8      27.2
SS      clk    port registers        1,202  269.1       291.5      22.3
SS      clk    macro clock pins      16     275.8       291.1      15.3
SS      pclk   registers             86     163.7       166.1      2.4
SS      pclk   port registers        81     163.7       165.9      2.2
TT      clk    registers             6,508  192.5       218.8      26.3
TT      clk    port registers        1,202  199.4       218.8      19.4
TT      clk    macro clock pins      16     200.8       217.1      16.3
TT      pclk   registers             86     118.9       122.2      3.3
TT      pclk   port registers        81     118.9       121.3      2.4
FF      clk    registers             6,508  150.8       179.2      28.3
FF      clk    port registers        1,202  159.8       178.1      18.3
FF      clk    macro clock pins      16     158.5       175.6      17.1
FF      pclk   registers             86     93.6        96.5       2.9
FF      pclk   port registers        81     93.6        96.2       2.6
======  =====  ====================  =====  ==========  =========  =========

The figures are those of run ``record_1_2``. At SS the earliest port register is ``u_ingress.g_port[4].tail_data[31]`` and the latest ``u_tracker.slot_state[18][2]``. Each macro clock pin is also reported against the mean arrival of the registers that launch into it and capture from it, without a limit. The range's check holds the mean arrival of its port registers within 5 ps of the base's at SS, TT and FF, from the base's tables of the same run.

Spare cells
-----------

``make check-spares`` holds the spare cells of the final DEF to the rules of the
specification's Spare cells section. It reads the DEF's rows, components,
placement blockages and net connections, the cell and macro LEFs, and the
``PFU_SPARE_*`` settings of the flow configuration. A missing setting, file or
section fails the check, and so does a DEF statement that it cannot parse or a
section whose count differs from the entries read. The report is written to
``build/checks/spares.txt``.

The tiles are computed from the DEF and the LEFs, apart from the placement
script. The core is the extent of the rows, cut into equal tiles in as many
columns and tiers as the pitch needs to cover it. A tile has free room when at
least a tenth of the centres of a 1 um grid laid from its lower-left corner lie
in the core and outside every keep-out. The keep-outs are every macro (LEF class
``BLOCK``) grown by the halo on every side, the channel between any two macros
that face each other across less than the channel width (between the facing
edges, over both macros' spans), and every placement blockage of the DEF.

===============  ==========================================================
Line             Passes when
===============  ==========================================================
spare names      every instance and net whose name starts with the prefix
                 belongs to a group
spare mix        every group holds the mix and ties of the settings,
                 indexed from 0, each cell of its kind's master, and no
                 other kind
spares fixed     every spare is ``FIXED``
group numbers    the groups are numbered from 0 up to the number of tiles
                 with free room
tile groups      every tile with free room overlaps exactly one group's
                 bounding box
spare keep-outs  no spare overlaps a keep-out or leaves the core
spare ties       every input of a spare gate is on its group's ``lo0`` and
                 every input of a spare flip-flop or clock gate on its
                 ``lo1``, each net driven by its own low tie (``TIELOx1_0``
                 and ``TIELOx1_1``) and holding nothing else
spare outputs    every other output of a spare, the high tie's included, is
                 on no net or alone on its net
spare reach      every standard cell outside the channel keep-outs lies
                 within 25 um of a group
===============  ==========================================================

The reach is measured from the centre of every standard cell of the design (a
component that is not a spare, macro, tap, filler or decap) to the nearest
group's bounding box. Cells whose centre lies in a channel keep-out are counted
apart, with their largest distance, and are not held to the limit, because no
group may stand in a pin channel. The report also lists the five farthest cells
outside the channels, the largest distance of the cells named ``u_tracker*``
and ``u_registers*`` (in the flat netlist mostly registers), and a table of the
groups with their tile (column and tier from the lower-left corner), bounding
box, cell count and number of kinds. The waiter queue's registers named
``spare_*`` do not carry the prefix and are counted in the report as namesakes,
never as spares.

Macro duty
----------

``scripts/macro_duty.py`` reads the activity that sign-off's power run simulated (the workload at ``pclk`` 10 ns, TT) for each macro's gate enable and ``ce_in``, and the power report of that run. The gated duty is the share of ``clk`` edges with the enable high, the access duty that with ``ce_in`` high, and an edge opened for nothing one with the enable high and ``ce_in`` low. Each macro's power must lie within 10% of its gated duty times the per-edge clock-pin energy of its Liberty view plus the view's leakage, both read from the view that the power run read. The check fails on a missing file, an unparsed line, a missing macro, an enable, ``ce_in`` or gated clock net without activity, or a gated clock net that the power run took without simulated activity.

Enable paths and hold buffers
-----------------------------

``make report-enable-paths`` reports the worst setup path into each macro's ``ce_in`` and into the enable of its clock gate at SS, on the layout with the clock tree and placed wires and on the routed layout. ``make report-hold-buffers`` classes each of the hold repair's buffers (named ``hold<N>``) by the worst hold path through it at FF: input port, macro input, scan input, other register. It reconciles the count with the repair's log lines stage by stage, and gives for each class the clock data that tells its cause. Both are reports without a limit, and fail only when they cannot run.

Failing cases
-------------

===================  ================================================  ==============================================
Check                Case in ``tests/cases``                           Seen to fail
===================  ================================================  ==============================================
Scan shift           ``scan_chain_cut.json``: the scan input of flop   the trace stops at flop 400, 529 flops lie on
                     400 of chain 3 tied low                           no chain, and 408 of 785 bits of chain 3 are
                                                                       wrong (run ``record_1_1``)
Reset                ``reset_fault_valid_removed.patch``               ``fault_valid`` unknown in 22 samples
SLVT share           ``slvt_over.v``, two of four cells SLVT           50.0%
Utilization          ``utilization_over.def``                          62.5%
Clock arrivals       ``clock_port_register_late.tcl``: 60 ps on the    76.5 ps at SS, with that register the latest
                     clock wire of a register that ``miss0_valid``
                     reaches
Clock arrivals       ``clock_source_late.tcl``: the core clock 10 ps   mean arrival +10.0 ps from the other table's
                     late at its source, against the same layout
                     timed as it stands
Macro duty           ``macro_duty_enable_lost.sh``: the power run's    the enable of waiter bank 0's gate named as
                     activity without one gate enable                  without activity
Spare cells          ``spares_faults.py`` on the final DEF: input B    the tie line names that pin, on no net, and
                     of ``eco_spare_g05_NAND2xp67_1`` taken off its    nothing else fails
                     tie net
Spare cells          ``spares_faults.py`` on the final DEF: group 6    group numbers, with ``eco_spare_g06``
                     removed with its cells and tie nets               missing, and a tile with free room but no
                                                                       group
===================  ================================================  ==============================================

The spare cases are written under ``build/checks/bad`` at run time and are not
kept in the repository.

Range revision
--------------

``make range-own-checks`` runs the scan shift, reset, SLVT share, utilization, clock arrival, spare and macro duty checks and the two reports on the range's routed layout with the same scripts, and one more check of its own. Since release 1.4 the reset check runs on the range's patched RTL too (``make range-check-reset``, the files of ``eco/range/design.json``), with its failing case on a copy of that RTL (``make range-check-reset-bad``), although the range changes no reset and no control output. Utilization is held to 54% within 2, the figure at which the requirements expect the drop in the base's outline, with the spares of the range's final DEF counted as in the base. The spare check reads the base's settings, since the range copies the base's spares.

The macro check (``scripts/compare_macros.py``) compares every macro's instance name, location and orientation in the base's and the range's final DEFs and fails on any difference. When the base's DEF holds spares, it compares every spare's instance name, cell, location and orientation the same way, and a DEF without any spare fails once against such a base. A base without spares (a floorplan DEF) leaves them out.

``make range-own-checks-bad`` runs two cases. The first is ``tests/cases/macro_moved.def``, the base's macros with the tag macro of way 1 moved one site east and 2.16 um north. It holds no spares, so it is compared on the macros alone and must fail exactly once. The second moves ``eco_spare_g07_BUFx2_1`` one site east in a copy of the base's DEF written under ``build/range/checks/bad`` by ``tests/cases/spares_faults.py``, and must fail exactly once, on that spare. It starts from the base's final DEF, or in CI from the base's global-placement DEF, which holds the same fixed spares.

The results on the range layout of release 1.2 (run ``record_1_2``):

================  ==============================================
Check             Result
================  ==============================================
Scan shift        pass: 8 chains, 6,831 flops, 42 spare flops left out
SLVT share        pass: 3.5% of 46,711 cells, 448 spares among them (22.6% in release 1.1)
Utilization       pass: 54.0% with the spares, target 54 +- 2%
Clock arrivals    pass: 24.7 ps at SS, with sign-off's extraction; mean arrival +1.5, -1.5 and -3.1 ps from the base's at SS, TT and FF
Macros            pass: all 16 macros and all 448 spares as in the base
Spare cells       pass: 14 groups, reach 21.85 um outside the channels
Macro duty        pass: every macro within 0.9%, no edge opened for nothing, 11.60 mW from the views
Enable paths      least gate-enable slack 60.3 ps placed, 42.7 ps routed
Hold buffers      3,303: 1,316 input ports, 570 macro inputs, 790 scan paths, 627 other
================  ==============================================

Metal revisions
---------------

Release 1.3 rewires spare cells on release 1.2's final databases, in ``pfu-metal1`` (base) and ``pfu-range-metal1`` (range). ``make metal1-own-checks`` and ``make range-metal1-own-checks`` run the checks of the base and of the range on the metal layouts with the same scripts, and one more check each on the supply wiring. Reports are written under ``build/metal1/checks`` and ``build/range-metal1/checks``. The reset check reads the changed RTL of ``eco/metal1/design.json``, and the range metal's that of ``eco/range-metal1/design.json`` (``make range-metal1-check-reset``, since release 1.4); each has its failing case on a copy of its patched RTL (``make metal1-check-reset-bad``, ``range-metal1-check-reset-bad``). The metal layouts keep release 1.2's cells, clock tree and hold buffers, so the enable paths on placed wires are timed on the release's own clock-tree DEF, and the hold buffers are reconciled with the release's own repair logs.

The clock arrivals are read from the metal revision's own sign-off extraction, that of the whole run (``build/signoff/pfu-metal1``) or of the slack run (``build/signoff_metal1_slack``), and likewise for the range. Where neither holds an extraction of a corner newer than the layout, the check fails and extracts nothing itself, since a session's own extraction would not be the one signed off. The range metal's mean arrival at the port registers is held within 5 ps of the base metal's at SS, TT and FF. The macro check compares the range metal's macros and spares with those of the base metal's DEF. The macro duty check reads the power results of a whole sign-off run and fails until that run exists.

Spares on the change list
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is listed in ``eco/metal1_base.list`` and ``eco/metal1_range.list``, one row for each changed pin with its net before and after the change. Every pin of a spare that the change uses is listed, and a pin that keeps its tie has the same net before and after. Given the list (``SPARE_LIST`` in make, ``--list`` of ``scripts/check_spares.py`` and ``scripts/scan_chains.py``), the two checks hold the listed spares to the list and every other spare to the rules above. Without it they run as for release 1.2.

===============  ==========================================================
Line             Passes when
===============  ==========================================================
spare list       every listed pin, of a spare or of another cell, is on
                 its listed net (on none for ``-``), every pin of a listed
                 spare is on the list, the net before of each spare pin is
                 the one that the tie rules give, and every listed output
                 with a net is the only output on it and has a load
spare ties       every input of a spare off the list is on its group's
                 tie net, and a tie net holds nothing but its tie, those
                 inputs and the listed pins that the list leaves on it
spare outputs    every output of a spare off the list is open, but the two
                 low ties of each group
scan trace       a listed spare flip-flop lies on no chain and has every
                 pin on its listed net, and every other spare flip-flop has
                 every input on a low tie
===============  ==========================================================

Supply wiring
~~~~~~~~~~~~~

Sign-off's frozen table compares the cells, their places, the fill, the pins and the layers M1, V7, M8, V8 and M9 with release 1.2. ``make metal1-check-base-layers`` and ``make range-metal1-check-base-layers`` compare the rest of the supply wiring of the metal revision's GDS with release 1.2's GDS, after checking that the latter is the one recorded at the release. They run ``scripts/compare_base_layers.py --supply-only``, which compares the M2 rails (the top-level M2 shapes on the M1 rails), the top-level shapes of M2 to M7 wider than a signal wire (the straps and the M3 pads of the supply stacks) and the placements of the supply vias of V1 to V6 (multi-cut, or with a wide metal shape). A via cell of V1 to V6 that keeps its name must be identical, and a new one must be a single-cut signal via. ``make check-base-layers`` keeps the full comparison for a change of release 1.2.

Failing cases of the metal revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal1-own-checks-bad`` and ``make range-metal1-own-checks-bad`` run the cases below, written under each revision's ``checks/bad`` at run time. The base metal also runs the base's spare, scan, clock and macro duty cases on its layout and list, so that the spares off the list are still seen to fail. Each supply case must give exactly one FAIL line.

==============  ================================================  ==============================================
Check           Case                                              Seen to fail
==============  ================================================  ==============================================
Spare cells     ``tests/cases/spare_pin_moved.py`` on the metal   the spare list line names that pin on the
                DEF: input A1 of ``eco_spare_g11_AO22x1_0``       other net, and nothing else fails
                moved to the net of its A2
Scan shift      ``spare_pin_moved.py`` on the routed netlist:     the trace names that pin, and every chain
                SI of ``eco_spare_g11_SDFHx1_0`` moved to         shifts without a wrong bit
                ``eco_metal1_resident_off_n``
Clock arrivals  a sign-off folder that does not exist             the SS session stops on the missing
                                                                  extraction, and no report is written
Supply wiring   ``tests/cases/eco_gds_cases.py`` on release       passes
                1.2's GDS: M3, M4, V1 and V2 signal wiring
                changed
Supply wiring   1 um cut out of the M2 rail nearest the centre    M2 rails, at the cut
Supply wiring   an M5 strap shortened by 1 um                     rails and straps, on M5
Supply wiring   a supply via ``VIA_VIA34_1_2_58_52`` (V3 of the   supply vias, naming that via and its place
                stack from M2 to M5) removed
==============  ================================================  ==============================================

1.05 GHz grade
--------------

Release 1.4's grade is signed off at the levels ``pfu-fast`` and ``pfu-range-fast``. ``make fast-own-checks`` and ``make range-fast-own-checks`` run the base's and the range's checks with the same scripts and rules (``mk/fast_checks.mk``), in the grade's folders, on its layouts and with its constraints at 952 ps, and write their reports under ``build/fast/checks`` and ``build/range-fast/checks``. The reset check reads the grade's RTL (``eco/fast/design.json``, ``eco/range-fast/design.json``). The clock arrivals are read from the grade's own sign-off extractions (``build/signoff/pfu-fast`` or ``build/signoff_fast_slack``, and the range's), with the check stopping where none is newer than the layout, and the range's mean arrival is held within 5 ps of the grade's base at SS, TT and FF. The clock check also holds the core period that the constraints give (952 ps), so that a level's checks never run on another level's constraints. The macro check compares the range's macros and spares with the grade's base. The base's own checks also run the floorplan check and the routed-netlist equivalence with the grade's RTL, and the range's the routed equivalence.

``make fast-own-checks-bad`` runs the base's failing cases of scan, reset, clock arrivals (both), spares and macro duty on the grade's layout, and ``make range-fast-own-checks-bad`` the range's: the spare moved, the reset removed, and a macro moved, which for the grade moves the tag macro of way 1 one site east in a copy of the grade's base final DEF, since ``tests/cases/macro_moved.def`` holds release 1.2's macro places.

Release 1.5
-----------

Release 1.5's four levels, ``pfu-repair``, ``pfu-range-repair``, ``pfu-fast-repair`` and ``pfu-range-fast-repair``, run the checks of release 1.2's levels by the same scripts and rules (``mk/repair_checks.mk``), each in its own folder under ``build/repair``, ``build/range-repair``, ``build/fast-repair`` and ``build/range-fast-repair``, on its own layout, constraints and sign-off extraction. The reset check reads the repaired RTL, which both clocks of a revision share. Each range holds its mean clock arrival at the port registers within 5 ps of its own base at SS, TT and FF, and its macros and spares to its base's. ``make repair-own-checks``, ``range-repair-own-checks``, ``fast-repair-own-checks`` and ``range-fast-repair-own-checks`` run them, with the floorplan check and the routed-netlist equivalence in the bases' and the routed equivalence in the ranges'. The ``-bad`` forms run the failing cases of the grade's levels, with release 1.2's moved-macro case for the 1.0 GHz range, whose macros stand at release 1.2's places.

The five new runs of the repair's bench are held to fail on release 1.3's RTL: ``make repair-unrepaired`` and ``range-repair-unrepaired`` build each revision's bench from release 1.3's sources with the repair's bench patch alone and pass only when every new run ends in ``BENCH FAIL``.
