# Strakonice PFU

The PFU is the page-fault sharer and residency unit of one compute die of a four-die GPU. It takes translation misses from the die's four translation-cache ports and from the other dies, forwards misses homed elsewhere, and keeps a 1,024-entry shared fault table for its own quarter of the tile pages, so that the driver gets one fault record for a page however many of the 64 clients miss on it. A residency map drops misses to pages that are already mapped, and a shootdown tracker invalidates a resolved page in the die's 16 translation clients and replays every waiting client once all acknowledgements are back. It is one flat ASAP7 block, `pfu`, at 1.0 GHz, with 16 SRAM macros, built in two revisions with identical pins and macro places: `base`, and `range`, the final RTL drop, in which one resolution can release an aligned 2 MB range of 32 tile pages. Release 1.3 is metal revision 1 of both: `CONTROL.resident_off` (bit 1) turns the resident answer off, so that software can move the residency window without a core reset, and `REVISION` bits 23:16 read 1. It changes the masks of V1 to V6 and M2 to M7 alone. Release 1.4 adds a 1.05 GHz grade of release 1.3's logic for the chip's faster part, in both revisions (levels `pfu-fast` and `pfu-range-fast`): new full-layer layouts at a core clock of 952 ps in release 1.2's outline and with its pins, beside the 1.0 GHz levels, which are unchanged. Release 1.5 repairs three faults of release 1.3's logic, in both revisions and at both clocks, and lays the repaired logic out anew (levels `pfu-repair`, `pfu-range-repair`, `pfu-fast-repair` and `pfu-range-fast-repair`); it is not signed off, since the resolution rate at the specification's round-trip bound and two other items stand open.

<img src="doc/images/pfu_repair_floorplan.svg" width="600" alt="floorplan of release 1.5's routed base revision at 1.0 GHz">

The picture is drawn from release 1.5's routed base revision at 1.0 GHz by `make repair-pictures`, on release 1.2's floorplan: residency macros along the south edge on the left, the tag, state and sharer macros in two rows around the decision band, the waiter and fault queue macros closing the rows on the east, cells shaded by density, inputs on the west edge, outputs on the east and APB, clocks and scan on the north, and the M8 and M9 supply mesh. The range revision has the same outline, pins and macros. The routed pictures of all four levels are in `doc/images/` (`pfu_repair_layout.png` and the `range_`, `fast_` and `range_fast_` forms).

## Targets and results

Release 1.5 repairs three faults of release 1.3's logic (a fault record presented after `fault_active` fell, APB answers that disagreed with the core across a core reset, and `pready` high under the APB reset) in both revisions and at both clocks, and lays the repaired logic out anew at four levels: `pfu-repair` and `pfu-range-repair` at 1.0 GHz on release 1.2's floorplan, and `pfu-fast-repair` and `pfu-range-fast-repair` at 1.05 GHz on release 1.4's. Release 1.5.1 lays out the grade's range again, synthesized at high effort and with a delay cell ahead of its clock tree's root, so that it keeps the specification's cell count and its mean clock arrival at the port registers lies within 5 ps of its base's; the three other levels are release 1.5's. The figures below come from run `record_1_5_1`: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit `7b202ab` with an empty build folder rebuilt release 1.2's base and the four layouts (the three unchanged ones byte-identical to run `record_1_5`) and signed them off, exiting 0 after 107 minutes, with SIGNOFF OPEN at all four levels (28 checks passed each, only the resolution rate's goal open at each). Every own check of the four levels and `make views` passed, and the grade range's failing cases failed as they must. [runs/release_1_5_1.rst](runs/release_1_5_1.rst) has the grade range's synthesis, clock trials and before-and-after, and [runs/release_1_5.rst](runs/release_1_5.rst) the faults, the tests and the before-and-after against releases 1.3 and 1.4.

| target | specification | `pfu-repair` | `pfu-range-repair` | `pfu-fast-repair` (952 ps) | `pfu-range-fast-repair` (952 ps) | source |
|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 1,000 ps (952 ps in the grade) | +31.3 ps | +19.3 ps | +28.5 ps | +19.3 ps | sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.9 ps | +12.3 ps | +11.0 ps | +8.1 ps | sign-off |
| shift mode at 10 ns, port budgets | slack >= 0, as stated | pass | pass | pass | pass | sign-off |
| skew at port registers | within 30 ps at SS, TT and FF | 18.9 ps at SS (19.1 TT, 19.0 FF) | 24.0 ps at SS (19.5 TT, 17.3 FF) | 22.5 ps at SS (23.6 TT, 24.0 FF) | 17.1 ps at SS (14.1 TT, 14.1 FF) | own checks |
| range's mean clock arrival at the port registers against its base's | within 5 ps at SS, TT and FF | | +3.2, +0.6 and -0.8 ps | | +1.1, -1.5 and -2.5 ps | own checks |
| SLVT share, spares included | at most 25% of cells | 3.2% of 42,005 cells | 4.2% of 46,510 cells | 7.0% of 42,589 cells | 5.1% of 45,013 cells | own checks |
| lookup rate | one every 2 cycles | 2.000 cycles | 2.000 cycles | 2.000 cycles | 2.000 cycles | bench workload run |
| resolution rate, workload run (a hub offering one resolution every four cycles, one kept in hand), every invalidation round trip held at 82 cycles | one every 4 cycles | 4.066 cycles: **missed** | 4.150 cycles: **missed** | 4.045 cycles: **missed** | 4.150 cycles: **missed** | bench workload run |
| fault record and forward latency | at most 7 cycles | 6 and 2 cycles | 6 and 2 cycles | 6 and 2 cycles | 6 and 2 cycles | bench workload run |
| static IR drop | at most 3% per rail | 1.52% | 1.33% | 1.51% | 1.60% | sign-off |
| power on the workload | | 45.7 mW, of which 39.9 mW macros | 46.8 mW, of which 40.7 mW macros | 48.0 mW, of which 41.8 mW macros | 48.8 mW, of which 42.5 mW macros | sign-off |
| DRC, LVS, routing, equivalence | clean, routed netlist equal to the RTL | pass | pass | pass | pass | sign-off, own checks |
| coverage, mutants | sign-off's bars | lines 99.8%, branches 98.7%; mutants 27 of 30 (19 of 20 control) | lines 99.8%, branches 98.8%; mutants 27 of 30 (18 of 20 control) | lines 99.8%, branches 98.7%; mutants 27 of 30 (19 of 20 control) | lines 99.8%, branches 98.8%; mutants 27 of 30 (18 of 20 control) | sign-off |
| utilization | 50% base, near 54% range | 50.0% with the spares | 53.9% | 50.1% | 53.2% | own checks |
| cells | 46,000 and 50,000 estimated, 92,000 ceiling | 32,433 synthesized, 42,005 placed with 448 spares | 36,239, 46,510 | 32,450, 42,589 | 34,443, 45,013 | sign-off |
| outline, pins, pin order | release 1.2's | held (frozen check from release 1.2's final DEF) | its base's | held | its base's | sign-off |
| abstract | release 1.2's | the same outline, pins and obstructions in all four | | | | `make views` |
| global-route overflow at the first global route | plan of release 1.2: at most 160 (base) and 256 (range) tracks | 262 tracks: missed | 1,055 tracks: missed | 222 tracks: missed | 176 tracks | router log |

Macro timing and power rest on typical-only Liberty views, derated by 10%, so every figure that involves a macro is an estimate, and so are the macros' power and the IR drop. Power is measured on the workload with the round trip held at 82 cycles; releases 1.3 and 1.4 measured it with the round trip drawn from 8 to 40 cycles, so their figures are not alike.

The resolution rate is measured by the workload run, whose driver offers one resolution every four cycles and keeps at most one in hand, with every invalidation's last acknowledgement beat 82 cycles after the invalidation, up to four beats, and lookups at one every two cycles. The specification's 82 cycles at depth 24 hold while a resolution is waiting whenever the block can take one, which such a hub does not give: at 82 cycles the run misses the rate in every level, and it gets one every four cycles up to a round trip of 78 cycles in the base and 70 in the range (run `round_trip_sweep`, [runs/round_trip_sweep.rst](runs/round_trip_sweep.rst)). The miss is listed in `signoff/pending`, so no level is signed off with the release bars.

### Earlier releases

The tables below are those of releases 1.2 to 1.4, whose layouts are built and signed off by `make signoff` at their commits (see the release table).

Release 1.2 clocks each SRAM macro through a clock gate of its own, which opens only on edges on which the macro can be accessed, and recovers threshold voltages, hold buffers and clock arrival in both revisions. The figures below come from run `record_1_2`, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit `18ff20a`, which wrote them to [runs/signoff.csv](runs/signoff.csv): SIGNOFF PASS for `pfu` (28 checks passed) and `pfu-range` (29 passed), and every own check of both passed. Release 1.2 is commit `725bde5`: its release run `release_1_2`, a clean `make signoff` of that commit, gave SIGNOFF PASS for `pfu` (29 passed) and `pfu-range` (30 passed) with the release bars, every own check of both passed and `make views` passed, on layouts identical to those of `record_1_2`, so the figures below are those of the release. [runs/release_1_2.rst](runs/release_1_2.rst) has the before-and-after table against release 1.1. The figures of release 1.1 (run `release_1_1`) and 1.0 (run `release_1_0`) are in their own records.

| target | specification | base (run `record_1_2`, commit `18ff20a`) | range (run `record_1_2`, commit `18ff20a`) | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 1,000 ps | +28.9 ps | +17.8 ps | sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.3 ps | +7.5 ps | sign-off |
| shift mode at 10 ns | slack >= 0 | passes | passes | sign-off |
| port budgets (west 400 and 450 ps, east 400, 450 and 550 ps, APB 45%) | as stated | sdc check passes | sdc check passes | sign-off |
| skew at port registers | within 30 ps | 22.3 ps at SS (19.4 TT, 18.3 FF) | 24.7 ps at SS (21.4 TT, 23.0 FF) | own checks |
| mean clock arrival at the port registers, range against base | within 5 ps at SS, TT and FF (release 1.2 plan) | 276.3, 206.3 and 167.1 ps | +1.5, -1.5 and -3.1 ps from the base's | own checks |
| SLVT share | at most 25% of cells (release 1.2 plan: no more than release 1.0's 3.6% and 10.9%) | 2.7% of 42,276 cells, spares included | 3.5% of 46,711 cells, spares included | own checks |
| lookup rate | one every 2 cycles | 2.000 cycles | 2.000 cycles, one resolution in 128 a range | bench workload run |
| resolution rate | one every 4 cycles | 4.000 cycles | 4.000 cycles | bench workload run |
| fault record latency | at most 7 cycles | 6 cycles | 6 cycles | bench workload run |
| forward latency | at most 7 cycles | 2 cycles | 2 cycles | bench workload run |
| range resolutions alone | one every 96 cycles (derived in the specification) | | one every 77.4 cycles | bench workload run |
| utilization | 50% base, near 54% range | 50.0% with the spares | 54.0% with the spares | own checks |
| spare cells | about 1% of the placed cells, every cell within about 25 um of a group | 448 in 14 groups; every cell outside the pin channels and the gap within 21.8 um | the base's 448 at the same places | own checks |
| static IR drop | at most 3% per rail | 1.34% (9.4 mV) | 1.38% (9.7 mV) | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off |
| cells | 46,000 and 50,000 estimated, 92,000 ceiling | 32,423 synthesized; 41,828 placed and 448 spares | 36,223 synthesized; 46,263 placed and 448 spares | sign-off, final DEF |
| hold buffers | fewer than release 1.1's 6,531 and 6,587 (release 1.2 plan) | 3,521 | 3,303 | own checks |
| outline | about 1.6:1, west to east, frozen at RTL freeze | die 193.968 x 120.960 um (23,462 um2) | the base's, with its pins and macros (frozen check) | sign-off |
| global route overflow, against the capacity after the 25% adjustment | none before detailed routing (the team's rule); release 1.2 plan: base at most release 1.0's 160 tracks, range at most release 1.1's 256 | 218 tracks on 208 gcell edges at the first global route, 142 after the repairs: missed | 317 tracks on 291 edges, 261 after the repairs: missed | router log |
| power on the workload | | 47.0 mW, of which 41.1 mW macros and 6.0 mW logic (see below) | 47.9 mW, of which 41.6 mW macros and 6.3 mW logic | sign-off |

Release 1.3 is metal revision 1 of release 1.2 in both revisions, signed off at the levels `pfu-metal1` and `pfu-range-metal1`. Its figures come from run `record_1_3` (`make signoff SIGNOFF_ARGS=--record` at commit `ab1ac39`, SIGNOFF PASS for all four levels and every own check passing). Release 1.3 is commit `5ff4c92`: its release run `release_1_3`, a clean `make signoff` of that commit, gave SIGNOFF PASS for all four levels with the release bars, every own check and `make views` passed, on layouts identical to those of `record_1_3`. The layouts of release 1.2, on which the table above stands, are rebuilt byte-identical in that run.

| target | specification or plan | base, metal revision 1 | range, metal revision 1 | source |
|---|---|---|---|---|
| setup at SS, hold at FF | slack >= 0 | +29.0 ps, +12.3 ps | +17.3 ps, +7.5 ps | sign-off |
| base layers, pins, pin order, outline, M1 and the M8 and M9 supply layers with V7 and V8 | unchanged from release 1.2 | unchanged (frozen check, the rewired nets' V1 pads on M1 excepted and held by the own check) | unchanged | sign-off, own checks |
| cells added, removed, moved, resized | 0 | 0 | 0 | sign-off |
| nets rerouted | the nets on the change's list | 23 of 23 | 22 of 22 | sign-off |
| spares used | | 10 of group `g11` | 8 of group `g11` | `make metal1-report` |
| skew at port registers, and the range's mean arrival against the base's | within 30 ps; within 5 ps | 22.3 ps at SS (19.4 TT, 18.3 FF) | 24.7 ps at SS; +1.5, -1.5 and -3.1 ps | own checks |
| worst path through the new logic | slack >= 0 | +30.3 ps setup at SS, +26.1 ps hold at FF | +19.2 ps, +27.4 ps | sign-off's tables |
| power, IR drop, wire length | | 47.02 mW, 1.34%, 471,929 um (+260) | 47.91 mW, 1.38%, 513,107 um (+406) | sign-off |
| abstract | release 1.2's | the same outline, pins and obstructions | the same | `make views` | the hand-off views of release 1.5's four levels under `build/views/repair`, `range-repair`, `fast-repair` and `range-fast-repair` (GDS, routed and placed netlists, LEF, SPEF, and Liberty and stand-alone SDC of both modes at SS, TT and FF), checked on every port and on port slacks against sign-off, and the four abstracts held to one another; `make views-NAME` writes the views of any revision whose layout stands, release 1.2 to 1.4's included |

Release 1.4 is the 1.05 GHz grade of release 1.3's logic in both revisions, signed off at the levels `pfu-fast` and `pfu-range-fast` against the grade's limits (`signoff/pfu_fast.limits.toml`: the core clock at 952 ps, the port budgets in picoseconds as at 1.0 GHz, macro powers for the drop of 2.1 and 1.05 mW). The trial, the floorplans tried and the RTL decision (no RTL change) are in [runs/fast_trial.rst](runs/fast_trial.rst). Its figures come from run `record_1_4` (the sign-off runs of both grade levels with `--record` on the layouts of commit `15b9469`, with every own check of both passing), and the 1.0 GHz columns from release 1.3 (run `record_1_3`). Release 1.4 is commit `a083040`: its release run `release_1_4`, a clean `make signoff` of that commit, gave SIGNOFF PASS for all six levels with the release bars, every own check and `make views` passed, on layouts identical to those of `record_1_4`, so the figures below are those of the release.

| target | specification or plan | base, 1.05 GHz grade | range, 1.05 GHz grade | release 1.3 at 1.0 GHz, base and range | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 952 ps | +23.6 ps | +25.6 ps | +29.0 and +17.3 ps at 1,000 ps | sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +13.9 ps (FF) | +11.9 ps (FF) | +12.3 and +7.5 ps | sign-off |
| SLVT share | at most 25% of cells | 2.0% of 42,493 cells, spares included | 5.1% of 47,835 cells, spares included | 2.7% and 3.5% | own checks |
| skew at port registers | within 30 ps at SS, TT and FF | 14.6 ps at SS (10.8 TT, 12.3 FF) | 29.4 ps at SS (24.3 TT, 24.0 FF) | 22.3 and 24.7 ps at SS | own checks |
| range's mean arrival at the port registers against the base's | within 5 ps at SS, TT and FF | 272.3, 200.3 and 159.5 ps | -2.6, -2.1 and -1.1 ps | +1.5, -1.5 and -3.1 ps | own checks |
| lookup and resolution intervals, fault and forward latency | 2 and 4 cycles, at most 7 cycles | 2, 4, 6 and 2 | 2, 4, 6 and 2 (a range every 77 cycles) | the same | bench workload run at 952 ps |
| static IR drop | at most 3% per rail, macros at 2.1 and 1.05 mW | 1.43% (10.0 mV) | 1.46% (10.2 mV) | 1.34% and 1.38% | sign-off |
| power on the workload | reported at 1.05 GHz | 49.2 mW, of which 42.9 mW macros | 50.2 mW, of which 43.5 mW macros | 47.0 and 47.9 mW at 1.0 GHz | sign-off |
| DRC, LVS, routing, equivalence | clean, routed netlist equal to the RTL | pass | pass | pass | sign-off, own checks |
| mutants | sign-off's bar, which 26 of 30 meets exactly (review row G4) | 26 of 30 (19 of 20 control) | 27 of 30 (18 of 20) | the same | sign-off |
| global route overflow at the first global route | plan: at most 160 tracks (base) and 256 (range) | 213 tracks: missed | 600 tracks: missed | 218 and 317 | router log |
| wire length, placed cells with the spares, hold buffers, utilization | | 470,754 um; 42,493 cells; 2,915; 50.1% | 528,754 um; 47,835 cells; 3,065; 54.0% | 471,929 and 513,107 um; 42,276 and 46,711 cells; 3,521 and 3,303; 50.0% and 54.0% | sign-off, own checks |
| outline, pins, pin order | release 1.2's | held (frozen check from release 1.2's final DEF) | the grade's base's | | sign-off |
| abstract | release 1.2's | the same outline, pins and obstructions | the same | | `make views` |

Macro timing rests on typical-only Liberty views, derated by 10%, so every figure that involves a macro is an estimate, and so are the macros' power and the IR drop.

The macros' power now follows their accesses. In release 1.1 each of the 16 macros drew 2.82 mW from its Liberty view whatever the access, 2.69 mW of it charged on the clock pin at every edge, and the macros took 75.2 mW of each revision's 81.3 and 82.3 mW. Each macro's clock now passes a gate that opens on the edges on which the macro's chip enable can be high. On the workload the tag macros open on 36 to 39% of the edges, the sharer macros on 32 to 37%, the residency banks on 12 to 16%, and the waiter and fault queue macros almost never, so the views give 11.1 mW (base) and 11.6 mW (range) in place of 45.2 mW. `make check-macro-duty` holds each macro's power to its gated duty from sign-off's own power run, and every gated clock net had simulated activity there. The 30 mW that the sign-off configuration states for the IR analysis (2 mW for each 256-word macro and 1 mW for each 128-word one) is still in each total. The logic takes 6.0 mW in the base and 6.3 mW in the range. These figures rest on typical-only macro views and are estimates.

The overflow is counted on each gcell edge against the capacity left after the platform's 25% cut, at the first global route as in releases 1.0 and 1.1, and every overflowing edge has free tracks. In the base it lies in and beside the 5 um channel between the residency and table macros and in the residency channels. Holding the channel to a quarter density during global placement took the base from 331 to 218 tracks, above release 1.0's 160. The range's 317 tracks are above release 1.1's 256. [runs/release_1_2.rst](runs/release_1_2.rst) has the region table and the layouts tried. The detailed router routes both revisions with no violation.

## Status

Closed:

- Release 1.5.1, the grade's range of release 1.5 laid out again (level `pfu-range-fast-repair`): synthesized at high effort (34,443 cells against the specification's 36,400), and a delay cell (`HB1xp67`) between the clock port and its tree's root, which brings its mean clock arrival at the port registers to +1.1, -1.5 and -2.5 ps from its base's at SS, TT and FF (run `record_1_5_1`). The step after the tree now counts a delay cell as a clock buffer, so the range's trunk keeps its double rule. The other levels are unchanged and rebuild byte-identical. Sign-off gives SIGNOFF OPEN at all four levels, with only the resolution rate's goal open.
- Release 1.5, the repair of release 1.3's logic in both revisions and at both clocks (`eco/repair.patch`): no fault record is presented while `fault_active` is low, an APB access whose request is up when `rst_n` falls ends with `pslverr` through a reset synchronizer of the `pclk` side's own (one whose `pready` is already high completes, and one whose request is not yet up waits and is then refused or executed after the reset), the core's holding register is kept through a core reset, and `pready` is masked by the APB reset. Five new bench runs (`eco/repair_bench.patch`, `eco/repair_bench_range.patch`) fail on release 1.3's RTL (`make repair-unrepaired`, `make range-repair-unrepaired`) and pass on the repaired RTL at both clocks. The repaired logic is laid out anew at four levels (`mk/repair.mk`), each abstract holding release 1.2's outline, pins and obstructions, every routed netlist proved equal to its RTL, coverage and mutants passing, and the specification, interface description, integration notes and review rows F1 to F5 stating the repaired design. The workload run holds the round trip at the specification's bound (`+round_trip=82`). The metal-only stage of release 1.3 and the metal levels' own checks are outside `make signoff` and CI, since the new layouts do not need them, and run in the build of commit `a083040` (release 1.4).
- Release 1.4's 1.05 GHz grade in both revisions (levels `pfu-fast` and `pfu-range-fast`, `make fast-gds`, `make range-fast-gds`): release 1.3's patched RTL with no change of its own, since no report after the clock tree and its repair showed a path that layout could not close ([runs/fast_trial.rst](runs/fast_trial.rst)); the constraints at 952 ps; a floorplan with the residency-to-table gap widened from 5 to 8 um out of the table rows' pin channels; the spares placed anew; the range as an ECO on the grade's base with its tree's root sized to hold its clock arrival to the base's; the own checks of both (`make fast-own-checks`, `make range-fast-own-checks` and their `-bad` forms) and the views (`make views`, LEF held to release 1.2's); the four-state reset check and its failing case on the RTL of every level (`mk/reset_checks.mk`); the specification's section 1.05 GHz grade and review rows G1 to G4.
- Release 1.3, metal revision 1 of both revisions: `CONTROL.resident_off` and `REVISION` bits 23:16 as patches on release 1.2's sources (`eco/metal1.patch` for RTL and model, with the bench's own hunks for each revision), made in metal alone on release 1.2's final databases by `make metal1-layout` and `make range-metal1-layout` (10 and 8 spares of group `g11`, rewired by the change's lists in `eco/`, the changed nets routed with every other net held and spliced in), signed off at two new levels, `pfu-metal1` and `pfu-range-metal1`, with a frozen table on release 1.2, and checked by the own checks of both with the spares held to the lists. Every run of both patched benches, the eight hand-made faults of the new logic and the patched model's cases pass, and the routed netlists are proved equal to the patched RTL. [runs/release_1_3.rst](runs/release_1_3.rst) has the change, the spares and the before-and-after tables.
- The proof that each waiter bank's gate enable covers its chip enable (`make prove-waiter-enable`, with its failing case), which release 1.2 left as a derivation.
- The specification, interface description, design review table (R1 to R29, S1 to S6, for the range C1 to C5 and T1 to T9, for release 1.2 P1 to P5, and for release 1.3 M1 to M6), the reference model with its pytest cases, and the Murphi models of both revisions.
- The base RTL at tracker depth 24, frozen at commit `5c36cb0` and changed once after freeze for release 1.2 (a clock gate in each SRAM wrapper, commits `bbb5985` and `e1ffdc7`, because of release 1.1's power report), and the range revision as the patch `eco/range.patch` on a copy of it, which adds range resolution by 32 release steps over the eight home pages and four ways of a range, behind page releases, with masked compares off the decision path.
- The self-checking testbench of both revisions: the base's twelve runs, and the range's twelve sign-off entries, which chain the base's runs with seven range runs, pass in Verilator, which the sign-off command uses. The simulator ran every run of both lists on the benches that release 1.0 holds (the base's at commit `74ed513`, the range's in run `bench_range_share`), and all passed. Coverage passes in both, and the mutant check catches 26 of 30 (19 of 20 in control logic) in the base and 27 of 30 (18 of 20) in the range, with the macro clock gates as in release 1.1.
- The flow from synthesis to GDS on the designed floorplan, and the range's layout as an ECO that reads the base's outline, rows, pins, macro places, supply grid and spare cells from its final database and redoes scan, placement, the clock tree and routing.
- Release 1.2 in both revisions: a clock gate before each macro's clock pin, sized and placed beside the pin by the clock-tree preparation and balanced by the tree builder; a threshold recovery step after the last repair (`flow/vt_recovery.tcl`); scan chains ordered by clock leaf after the tree (`flow/scan_reorder.tcl`); the base's table channel held to a quarter density during global placement; the range's tree built without a skew bound so that its clock arrival matches the base's. New own checks: each macro clock pin against its registers and the range's arrival against the base's (`make check-clocks`, `make range-check-clocks`), macro power against gated duty (`make check-macro-duty`), and the reports of enable paths and hold buffers by class (`make report-enable-paths`, `make report-hold-buffers`). All placed and routed netlists are proved equal to their RTL.
- Spare cells for metal-only changes in both revisions: 14 groups of one mix (25 gates, three scan flip-flops, a clock gate and three ties), placed by `flow/spares.tcl` after global placement and copied into the range, checked by `make check-spares` and the range's macro check, with the scan, SLVT and utilization checks counting them as the specification says. The sign-off command needed no entry for them. The metal-only procedure and its base-layer check (`make check-base-layers`) are in [doc/integration.rst](doc/integration.rst). Both routed netlists with the spares are proved equal to their RTL (`make equivalence-routed`, `make range-equivalence-routed`).

Each release is named by its commit:

| release | commit | what it holds | release run |
|---|---|---|---|
| 1.0 | `96ea16c` | both revisions (the base RTL frozen at `5c36cb0` and the range patch) with their constraints, layout scripts and settings, sign-off configurations and own checks, from which `make views` builds the hand-off views; SIGNOFF PASS for `pfu` and `pfu-range` with the release bars, and every own check and view check passing, in one clean `make signoff` | `release_1_0` ([runs/release_1_0.rst](runs/release_1_0.rst)) |
| 1.1 | `34f720b` | release 1.0 with 448 spare cells in both revisions, their checks, the metal-only procedure and its base-layer check, and the macro clock buffers moved beside their leaf buffers; SIGNOFF PASS for `pfu` (29 passed) and `pfu-range` (30 passed) with the release bars, every own check and view check passing, in one clean `make signoff` (the first release run at `ecb3082` failed only its views' fixed port-slack tolerance) | `release_1_1` ([runs/release_1_1.rst](runs/release_1_1.rst)) |
| 1.2 | `725bde5` | a clock gate before each macro's clock pin in both revisions (the one RTL change after freeze), gates sized and placed beside their pins, threshold recovery after the last repair, scan chains ordered by clock leaf, the range's clock arrival held within 5 ps of the base's, and the checks of gated duty, enable paths, hold buffers and arrivals; a new set of base layers, with pins, outline, macro places and spare cells as in 1.1; SIGNOFF PASS for `pfu` (29 passed) and `pfu-range` (30 passed) with the release bars, every own check and view check passing, in one clean `make signoff` of 45 minutes; the overflow targets of its plan missed | `release_1_2` ([runs/release_1_2.rst](runs/release_1_2.rst)) |
| 1.3 | `5ff4c92` | metal revision 1 of release 1.2 in both revisions: `CONTROL.resident_off` and `REVISION` bits 23:16 as patches on release 1.2's sources, made on 10 and 8 spares of group `g11` by a metal-only stage on release 1.2's final databases (masks V1 to V6 and M2 to M7 alone), with its own sign-off levels `pfu-metal1` and `pfu-range-metal1`, the own checks holding the spares to the change's lists, and the waiter enable proof; SIGNOFF PASS for `pfu` (29 passed), `pfu-range`, `pfu-metal1` and `pfu-range-metal1` (30 passed each) with the release bars, every own check and view check passing, in one clean `make signoff` of 83 minutes; release 1.2's layouts rebuilt byte-identical | `release_1_3` ([runs/release_1_3.rst](runs/release_1_3.rst)) |
| 1.4 | `a083040` | a 1.05 GHz grade of release 1.3's logic in both revisions, at the levels `pfu-fast` and `pfu-range-fast`: release 1.3's patched RTL with no change of its own, constraints at 952 ps, the residency-to-table gap widened to 8 um out of the table rows' pin channels, spares placed anew, the range as an ECO on the grade's base with its clock root sized to hold its arrival to the base's, the grade's own checks and views, and the reset check on every level's RTL; SIGNOFF PASS for all six levels with the release bars (`pfu` 29 passed, the others 30), every own check and view check passing, in one clean `make signoff` of 134 minutes; the 1.0 GHz layouts rebuilt byte-identical; the overflow aims of its plan missed | `release_1_4` ([runs/release_1_4.rst](runs/release_1_4.rst)) |
| 1.5 | `b486f5a` | the repair of release 1.3's logic in both revisions and at both clocks (`eco/repair.patch`), with five bench runs that fail without it, laid out anew at the levels `pfu-repair`, `pfu-range-repair` (1.0 GHz, release 1.2's floorplan) and `pfu-fast-repair`, `pfu-range-fast-repair` (952 ps, release 1.4's), each in release 1.2's outline and with its pins, and the workload's round trip held at 82 cycles; **not signed off**: SIGNOFF OPEN for the first three and FAIL for the fourth in run `record_1_5`, with the resolution rate at 82 cycles, the grade range's synthesized cells and its clock arrival at TT and FF open in the pending list; every other own check, failing case and view check passing. The layouts come from a clean `make signoff` of `5ab72d6`, and the commits after `647dd21` change documents and records alone | `record_1_5` ([runs/release_1_5.rst](runs/release_1_5.rst)); no separate release run |
| 1.5.1 | `63a6a53` | release 1.5 with the grade's range laid out again, synthesized at high effort and with a delay cell ahead of its clock tree's root; **not signed off with the release bars**: SIGNOFF OPEN for all four levels in run `record_1_5_1`, with only the resolution rate at 82 cycles open in the pending list; every own check, the grade range's failing cases and the view checks passing. The layouts and sign-off runs come from one clean `make signoff` of `7b202ab`, and the commits after it change documents, records and log excerpts alone | `record_1_5_1` ([runs/release_1_5_1.rst](runs/release_1_5_1.rst)); no separate release run |

- The hand-off views of both revisions by `make views` (GDS, routed and placed netlists, LEF, SPEF, and Liberty and stand-alone SDC of both modes at SS, TT and FF), checked on every port, on port slacks against the sign-off constraints, and on identical abstracts. [doc/integration.rst](doc/integration.rst) tells how one revision is swapped for the other.

Open:

- Release 1.5.1 is not signed off with the release bars. Its one open item, in `signoff/pending` at each of the four levels: the resolution rate of the workload run, whose hub offers one resolution every four cycles and keeps one in hand, with the round trip held at 82 cycles, 4.066 cycles (base) and 4.150 (range) at 1.0 GHz and 4.045 and 4.150 at 952 ps against one every 4 cycles. The overflow aims of release 1.2's plan are missed at three levels: 262, 1,055 and 222 tracks at the first global route, the 1.0 GHz range's the largest of any release, while the grade range's 176 tracks meet its aim of 256; every layout routes with no violation.
- Release 1.4 is made (see the release table). The overflow aims of its plan are missed after three floorplans of the grade and listed with the best figures: 213 tracks in the base (aim 160) and 600 in the range (aim 256) at the first global route, most of them in the residency channels ([runs/fast_trial.rst](runs/fast_trial.rst)). Every target of the specification is met on both grade levels.
- Release 1.3 is made (see the release table). Two deviations are listed with their reasons: sign-off's frozen comparison of M1 excepts the rewired nets, whose V1 pads the own base-layer check holds instead, and the metal revisions' abstracts match release 1.2's in content but list the pins in another order.
- Release 1.2 missed two targets of its plan after the layouts tried, and the release went on with them listed: the base's global-route overflow (218 tracks at the first global route against release 1.0's 160) and the range's (317 against release 1.1's 256). No metal-only change can move a cell, so release 1.3 keeps them. [runs/release_1_2.rst](runs/release_1_2.rst) gives the layouts tried and the causes. Every target of the specification is met.

CI passed 22 of 22 in 821 s on a fresh clone of `7b202ab`, beside run `record_1_5_1`.

The pending list (`signoff/pending`) holds the four rows named above: the resolution-rate goal of each of the four levels.

## Known weaknesses

- Release 1.5: the workload run, whose hub offers one resolution every four cycles and keeps at most one in hand, misses one every four cycles with the round trip held at 82 cycles in every level (4.045 to 4.150 cycles), and gets it only up to 78 cycles in the base and 70 in the range (run `round_trip_sweep`). The specification's 82 cycles at depth 24 hold while a resolution is waiting whenever the block can take one; no run of the project's own has such a hub. With the round trip held, the workload run leaves the limit to sign-off's goal instead of failing itself, so that a miss there does not stop the gate-level, coverage and mutant checks.
- Release 1.5's APB side: an access whose deciding `pclk` edge falls within a register's setup window of the fall of `rst_n` may end either way, as the specification states; that race cannot be simulated and rests on the logic's construction. An access that arrives while only the `pclk` side's own view of the core reset is asserted waits one to three `pclk` cycles and then ends with `pslverr` or is executed. The core's holding register is no longer reset, so it is unknown from power-up until the first access (the four-state reset check passes, since `prdata` is loaded only with an acknowledge). `prdata` is not defined with `pslverr`, but two checks of the locked bench (in `apb_bookkeeping` and `core_reset`) still expect zero there; no run trips on them, and an aborted checked read would fail falsely.
- Release 1.5.1's grade range: its mean arrival at the port registers is held to its base's by one delay cell, chosen from three tried on one layout each, and lies 2.5 ps inside the 5 ps bound at FF; a new layout of the range can move it. The delay cell (`HB1xp67`) is one of the kit's cells that the kit's flow bars from its repair; it is placed by name beside the root, and sign-off's DRC, electrical and clock checks pass with it. The grade range alone is synthesized at high effort, so its cells come from another search than its base's. The global-route overflow of the 1.0 GHz range is 1,055 tracks at the first global route, against 317 in release 1.2, with no violation after detailed routing; no layout aimed at it was tried.
- Release 1.5.1's record: no separate release run was made after run `record_1_5_1`. In that run the range's bench list took 73 s (1.0 GHz) and 64 s (the grade) in sign-off's bench, over the 40 s that its design file gives, beside CI on the same machine; the bench check passed, with a note that gate-level simulation and mutants run slowly. CI runs no coverage or mutants on the grade's levels, whose RTL is the 1.0 GHz levels'.
- Where the pins cannot show exact timing, the bench accepts any consistent outcome: a resolution that lands just after a miss of its page is checked against a cycle bound, a resident answer is allowed while a map of the page is in flight, `MERGES` and `PARKED` are checked as a sum, and the way choice only in the merge run. In the range runs, a miss deciding exactly while its page's steps run cannot be confirmed at the pins, so every edge around the steps is swept instead, and `RELEASES` is held to bounds in the scoreboard and checked exactly only in the directed cases.
- Mutants that change nothing the pins show: in the base five of the sign-off draw (two macro read enables, a counter's clock-gate enable, the reset of one install-order entry, the reset value of the request synchronizer), and in the range also the lost reset of one slot's size bit. The bench's assertions inside the design catch three of the base's five on the RTL. Since release 1.2 the waiter bank's clock gate closes on a quiet block, so its chip enable stuck at 1 no longer shows to the quiet-macro rule. The sign-off command refuses a bench that binds inside the design, so its own bench, gate-level and mutant runs judge the pins only. [tb/README.rst](tb/README.rst) gives the reason for each.
- The waiter banks' gate enable is proved a superset of their chip enable (`make prove-waiter-enable`), but with the bank wrapper's clock gate and macro left out, so the wrapper's wiring and the enable's setup at the gate rest on the equivalence checks and sign-off's timing. In the workload run the waiter and fault queue macros are almost never accessed, so their gates are barely exercised there.
- When three ways of every set hold pending entries that stay, every new page allocates the fourth way and every release frees an entry of that way. The allocations and the releases then share that way's single-port tag macro on odd edges, so at most one release every six cycles is made. Traffic that keeps every lookup writing one way also holds back range steps of that way, and the skip rule then takes lookup slots. The specification states both.
- The tracker indexes its 24-entry slot arrays with 5-bit slot numbers, and the waiter queue holds one answer that arrives while its macros read, which relies on answers arriving at most every other cycle. Assertions of the bench check both in every run, which is simulated and not proved.
- At twice the range share that the specification derives as sustainable (one range in 64 answers instead of 128, `+range_every=64`), the release engine can fall behind, and two draws of the range bench miss the resolution rate: `workload +seed=41` (4.086 cycles) and the chain `sharers.workload` (4.069). In the phase of ranges alone the bench wants exactly one lookup every two cycles, which is stricter than the release scheduler's skip rule, and `sharers.workload +pclk_ns=10.12` at that share fails it by one lookup (2399 in 4800 cycles). All pass at the default share of one in 128. These stay listed misses (run `bench_range_share`, [runs/bench_range_share.rst](runs/bench_range_share.rst)).
- The range's sign-off bench chains the smaller runs into twelve entries, and a chain takes its `pclk` draw from the whole list, so its traffic differs from that of its tests alone. (`sharers.merge`, which failed before, failed on a bench fault: the sharers run could draw its round's own page or a mapped page as another page of the set. The bench now draws only pages that no miss or resolution names.)
- Global routing overflows 218 tracks on 208 gcell edges in the base and 317 tracks on 291 edges in the range at the first global route, and 142 and 261 after the repairs (run `record_1_2`), against the capacity left after the platform's 25% cut, every edge with free tracks. Both are above release 1.2's targets (160 and 256) and the team's no-overflow rule. The base's lies in and beside the 5 um channel between the residency and table macros, which the frozen macros and outline fix, and in the residency channels, and the range's also in the decision band. See [runs/release_1_2.rst](runs/release_1_2.rst). The detailed router routes both revisions with no violation.
- Hold buffers of two classes rose against release 1.1: those at input ports (1,279 and 1,316 against 1,189 and 1,034), whose cause is the constraints' minimum input delay of zero, and those of other register paths (299 and 627 against 244 and 201), which come from the repair's 15 ps margin and were not changed.
- The range's macro clock pins come 4 to 17 ps before the mean of their registers, because its tree is built without a skew bound. `pclk` reaches the range's APB registers about 16 ps before the base's (15 ps after them in release 1.1), and only `clk` is held to the base's.
- The cells in the pin channels and the 5 um gap (4,616 in the base) lie up to 62 um from a spare group, because no group may stand there. A fix there takes a spare with a longer wire. Release 1.2 is a new set of base layers, and 8 of the 14 spare groups stand up to 3.0 um from their places in release 1.1.
- Release 1.3's metal revisions: sign-off's frozen comparison of M1 excepts the rewired nets, because each new V1 via brings an M1 pad on the cell's pin and the command counts it per net; the own base-layer check holds the M1 mask under every changed via instead. The new register is on no scan chain, so it and its next-state logic are not tested by scan. Equivalence of the metal netlists in the project's own check needs the new register renamed in the compared copy, since the checker paired no registers under the spare's name. The patched bench accepts either outcome for a miss whose lookup overlaps a write of `CONTROL.resident_off`, about 50 core cycles (about 150 of 600 resident answers in the traffic run), because the pins cannot show the edge on which the write lands. The project's own path report through the new logic (`make metal1-report`) uses its own extraction and reads 14 to 20 ps below sign-off's tables on the same paths (base and range, worst path into `rdata_core[16]`), so the record quotes sign-off's.
- The routed-netlist equivalence proofs (`make equivalence-routed`, `make range-equivalence-routed`, both equivalent with the spares in) hold scan off. Sign-off's own `equiv` and `rtl` checks passed on both revisions, and rest 5 compare points of the APB read data on random cycles rather than a proof.
- In release 1.3 the worst clock slew rose from 23.8 to 28.5 ps (base) and from 30.2 to 41.5 ps (range) on the configuration gate's tree, which gained the new flip-flop and was routed again, within its limit. The range's sign-off bench list, with the seven new runs chained into one entry, took 41.8 s in run `record_1_3` (35.8 s on a quieter machine), against the 40 s its design file gives; the bench check passed.
- The 1.05 GHz grade: the range's port registers spread over 29.4 ps at SS, 0.6 ps inside the 30 ps limit, and its mean arrival is held to the base's by the size of its tree's root (`BUFx8`), chosen on one layout; a new layout of the range can move both. The overflow at the first global route (213 and 600 tracks) misses the plan's aims and lies mostly at the ends of the residency channels, where three floorplans did not move it; the detailed router routes both with no violation. The four 1.0 GHz levels' rows of runs/signoff.csv are run `record_1_3`'s, and run `record_1_4` recorded the two grade levels alone, since the four older layouts are byte-identical to release 1.3's. Sign-off read 10.8 ps (base) and 5.6 ps (range) more setup slack than the global route, but only 0.7 ps on an earlier range layout, so the recovery's 25 ps margin is not always left at sign-off (worst setup +23.6 and +25.6 ps). CI runs no coverage or mutants on the grade levels, which have no RTL of their own; the release runs do.
- The macros have typical-only timing views, so every figure through a macro is an estimate.

## Building

The make targets build each stage into `build/`, which may be a link to a cache folder, and redo a stage when the content of its inputs changes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stage by stage |
| `make bench-verilator`, `make bench-sim` | every bench run in Verilator and in the simulator |
| `make model` | the protocol models of both revisions (outside CI, needs the Debian package rumur) |
| `make ci` | the test command of CI, for release 1.5's four levels: the patched sources and model tests, sign-off's lock, design, bench, coverage and mutant checks of `pfu-repair` and `pfu-range-repair` and the lock, design and bench checks of the grade's two, the flows of both clocks' bases through global placement with the CI checks and equivalence, the ranges' global placement, the early sign-off runs of all four, the floorplan checks and their failing cases, the reset checks, the repair's new bench runs on release 1.3's RTL (each must fail), and the waiter enable proof |
| `make slack` | sign-off's timing and electrical checks on the routed layout |
| `make equivalence-routed` | equivalence of the routed netlist with the RTL, scan held off |
| `make views` | the hand-off views of both revisions, of their metal revisions and of the 1.05 GHz grade under `build/views/base`, `range`, `metal1`, `range-metal1`, `fast` and `range-fast` (GDS, routed and placed netlists, LEF, SPEF, and Liberty and stand-alone SDC of both modes at SS, TT and FF; a metal revision has no placed netlist of its own), checked on every port, on port slacks against sign-off, on identical abstracts of the two revisions and on each metal revision's abstract against its release's |
| `make signoff` | a clean rebuild of release 1.2's base (the outline and pins that every level keeps) and of release 1.5's four levels to GDS, the 1.0 GHz levels in one lane and the grade's in another, each range as an ECO on its base's final database, then the four sign-off runs with the release bars (`--release`, which holds the figures to runs/signoff.csv; `SIGNOFF_ARGS=--record` writes them there instead), the own checks of each level, and `make views`. Releases 1.2 to 1.4 are built and signed off by `make signoff` at their commits |
| `make range-gds`, `make range-slack`, `make range-own-checks`, `make range-equivalence-routed` | the range revision's flow, timing checks, own checks and routed-netlist equivalence |
| `make floorplan-picture` | the small floorplan picture of the README |
| `make own-checks`, `make own-checks-bad` | scan shift, four-state reset, SLVT share, utilization, clock arrivals (each macro clock pin against its registers, and for the range its mean arrival against the base's), spare cells, macro power against gated duty from sign-off's power run, and the reports of enable paths and hold buffers by class; and their failing cases |
| `make metal1-layout`, `make range-metal1-layout` | release 1.3: the metal-only stage on release 1.2's final database of each revision (rewiring by the change's list, routing of the changed nets with every other net held, splice, GDS), started only from release 1.2 as recorded. Release 1.5's new layouts do not need it, so it is outside `make signoff` and CI, with the metal levels' own checks; it runs in the build of commit `a083040` (release 1.4) |
| `make metal1-src`, `metal1-bench`, `metal1-faults`, `metal1-model-test` and the `range-` forms | the patched sources, every run of the patched bench, the hand-made faults of the new logic, and the patched model's cases |
| `make metal1-own-checks`, `make range-metal1-own-checks` and their `-bad` forms | the own checks on the metal layouts, with the spares held to the change's list, the reduced base-layer check, the routed equivalence with the patched RTL and the change's report |
| `make fast-gds`, `make range-fast-gds`, `make fast-slack`, `make range-fast-slack` | release 1.4: the 1.05 GHz grade's layouts (the Makefile's and the range's stages in `build/fast` and `build/range-fast` with the settings of `eco/fast/` and `eco/range-fast/`) and sign-off's timing and electrical checks on them |
| `make fast-own-checks`, `make range-fast-own-checks` and their `-bad` forms | the own checks of both grade levels and their failing cases |
| `make fast-NAME-global-route fast-NAME-ends` (NAME `r12`, `columns`, `residency`), `make fast-ends`, `make range-fast-trial` | the trial of the grade: a floorplan to global route and its setup ends by class after the tree and at global route |
| `make fast-pictures` | the grade's floorplan picture and both routed pictures in `doc/images/` |
| `make range-check-reset`, `make range-metal1-check-reset`, `make fast-check-reset`, `make range-fast-check-reset` and their `-bad` forms | the four-state reset check on each level's patched RTL, and its failing case on a copy of that RTL |
| `make repair-gds`, `range-repair-gds`, `fast-repair-gds`, `range-fast-repair-gds` and the `-slack` forms | release 1.5: the four layouts of the repaired logic (`mk/repair.mk`, settings in `eco/repair/`, `eco/range-repair/`, `eco/fast-repair/`, `eco/range-fast-repair/`) and sign-off's timing and electrical checks on them |
| `make repair-src`, `repair-bench`, `range-repair-bench`, `repair-model-test`, `repair-unrepaired`, `range-repair-unrepaired` | the repaired sources, every run of the four levels' design files, the model's cases, and the new runs on release 1.3's RTL, where each must fail |
| `make repair-own-checks`, `range-repair-own-checks`, `fast-repair-own-checks`, `range-fast-repair-own-checks` and their `-bad` forms | the own checks of the four levels and their failing cases |
| `make prove-waiter-enable`, `make prove-waiter-enable-bad` | the proof that each waiter bank's gate enable covers its chip enable, and its failing case |
| `make check-base-layers TAPED_OUT_GDS=... ECO_GDS=...`, `make check-base-layers-bad` | after a metal-only change, the base layers, cells and supply shapes held to the taped-out GDS, and the check's passing and failing cases |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with pytest, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, power grid, clock tree, timing budgets and sizing
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/own_checks.rst](doc/own_checks.rst): the project's own sign-off checks
- [tools/README.rst](tools/README.rst): the design tools, their versions and the step each runs
- [tb/README.rst](tb/README.rst), [model/README.rst](model/README.rst), [murphi/README.rst](murphi/README.rst): testbench and models
- [eco/](eco/): the range revision's RTL and bench patch with its layout settings and scripts, and release 1.3's patches (`eco/metal1*.patch`) and the change's lists (`eco/metal1_base.list`, `eco/metal1_range.list`); the 1.05 GHz grade's settings and scripts (`eco/fast/`, `eco/range-fast/`); release 1.5's repair and bench patches (`eco/repair.patch`, `eco/repair_bench.patch`, `eco/repair_bench_range.patch`) with the four levels' settings and design files (`eco/repair/`, `eco/range-repair/`, `eco/fast-repair/`, `eco/range-fast-repair/`)
- [runs/release_1_5.rst](runs/release_1_5.rst) and [runs/round_trip_sweep.rst](runs/round_trip_sweep.rst): release 1.5, its faults, tests, layouts and sign-off, and the resolution rate against the held round trip
- [runs/fast_trial.rst](runs/fast_trial.rst): the trial of the 1.05 GHz grade and its floorplan and RTL decisions
- [runs/](runs/): the runs table and a record of each run that decided something
