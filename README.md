# Strakonice PFU

The PFU is the page-fault sharer and residency unit of one compute die of a four-die GPU. It takes translation misses from the die's four translation-cache ports and from the other dies, forwards misses homed elsewhere, and keeps a 1,024-entry shared fault table for its own quarter of the tile pages, so that the driver gets one fault record for a page however many of the 64 clients miss on it. A residency map drops misses to pages that are already mapped, and a shootdown tracker invalidates a resolved page in the die's 16 translation clients and replays every waiting client once all acknowledgements are back. It is one flat ASAP7 block, `pfu`, at 1.0 GHz, with 16 SRAM macros, built in two revisions with identical pins and macro places: `base`, and `range`, the final RTL drop, in which one resolution can release an aligned 2 MB range of 32 tile pages.

<img src="doc/images/pfu_floorplan.svg" width="600" alt="floorplan of the routed base revision">

The picture is drawn from the routed base revision by `make floorplan-picture`: residency macros along the south edge on the left, the tag, state and sharer macros in two rows around the decision band, the waiter and fault queue macros closing the rows on the east, cells shaded by density, inputs on the west edge, outputs on the east and APB, clocks and scan on the north, and the M8 and M9 supply mesh. The range revision has the same outline, pins and macros. The routed pictures of both are in `doc/images/`.

## Targets and results

Release 1.1 adds 448 spare cells in 14 groups to both revisions, so that a fault found late can be mended in metal only, and changes nothing else that the chip sees. The figures below come from run `record_1_1`, the whole sign-off of each revision with `--record` on the layouts that the flow at commit `6b30fa7` builds, which wrote them to [runs/signoff.csv](runs/signoff.csv): SIGNOFF PASS for `pfu` (28 checks passed) and for `pfu-range` (29 passed). Release 1.1 is commit `34f720b`: its release run `release_1_1`, a clean `make signoff` of that commit, gave SIGNOFF PASS for `pfu` (29 passed) and `pfu-range` (30 passed) with the release bars, every own check of both passed and `make views` passed, on layouts byte-identical to those of `record_1_1`, so the figures below are those of the release. Run `release_1_1_repro`, the same clean `make signoff` on a replacement machine at commit `1315534`, passed again with every figure the same (its layout checksums are in [runs/release_1_1.rst](runs/release_1_1.rst)), and CI passed there in 725 s. Release 1.0's figures, from its run `release_1_0`, are in [runs/release_1_0.rst](runs/release_1_0.rst), and [runs/spare_cells.rst](runs/spare_cells.rst) tells what the spares moved and why.

| target | specification | base (run `record_1_1`, commit `6b30fa7`) | range (run `record_1_1`, commit `6b30fa7`) | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 1,000 ps | +47.4 ps | +46.7 ps | sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +11.6 ps | +11.3 ps | sign-off |
| shift mode at 10 ns | slack >= 0 | passes | passes | sign-off |
| port budgets (west 400 and 450 ps, east 400, 450 and 550 ps, APB 45%) | as stated | sdc check passes | sdc check passes | sign-off |
| skew at port registers | within 30 ps | 24.5 ps at SS (18.5 TT, 15.9 FF) | 25.4 ps at SS | own checks |
| SLVT share | at most 25% of cells | 7.0% of 45,413 cells, spares included | 22.6% of 50,914 cells, spares included | own checks |
| lookup rate | one every 2 cycles | 2.000 cycles | 2.000 cycles, one resolution in 128 a range | bench workload run |
| resolution rate | one every 4 cycles | 4.000 cycles | 4.000 cycles | bench workload run |
| fault record latency | at most 7 cycles | 6 cycles | 6 cycles | bench workload run |
| forward latency | at most 7 cycles | 2 cycles | 2 cycles | bench workload run |
| range resolutions alone | one every 96 cycles (derived in the specification) | | one every 77.4 cycles | bench workload run |
| utilization | 50% base, near 54% range | 50.0% with the spares (49.5% without) | 53.8% with the spares | own checks |
| spare cells | about 1% of the placed cells, every cell within about 25 um of a group | 448 in 14 groups; every cell outside the pin channels and the gap within 21.5 um | the base's 448 at the same places; 21.6 um | own checks |
| static IR drop | at most 3% per rail | 2.51% (17.5 mV) | 2.53% (17.7 mV) | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off |
| cells | 46,000 and 50,000 estimated, 92,000 ceiling | 32,312 synthesized; 44,965 placed and 448 spares | 36,173 synthesized; 50,466 placed and 448 spares | sign-off, final DEF |
| outline | about 1.6:1, west to east, frozen at RTL freeze | die 193.968 x 120.960 um (23,462 um2) | the base's, with its pins and macros (frozen check) | sign-off |
| global route overflow, against the capacity after the 25% adjustment | none before detailed routing (the team's rule) | 223 tracks on 197 gcell edges (at most 2 on one), 213 tracks in and beside the 5 um gap between residency and table macros; 1.1% of the die above what detailed routing can place | 256 tracks on 243 edges, 203 tracks in and beside the gap; 0.3% of the die | router log |
| power on the workload | | 81.3 mW, of which 75.2 mW macros and 6.1 mW logic (see below) | 82.3 mW, of which 75.2 mW macros and 7.1 mW logic | sign-off |

Macro timing rests on typical-only Liberty views, derated by 10%, so every figure that involves a macro is an estimate, and so are the macros' power and the IR drop.

Most of the power does not follow activity. Of each revision's figure, 75.2 mW is macro power: 45.2 mW that the macros' Liberty views give the 16 macros whatever the access (2.82 mW each, the nearly idle fault queue halves included, of which 2.69 mW is charged at every clock edge and the rest is leakage), and 30 mW that the sign-off adds from its configuration, which states it for the IR analysis (2 mW for each 256-word macro and 1 mW for each 128-word one). The logic itself takes 6.1 mW in the base and 7.1 mW in the range: 2.0 and 2.5 mW in the clock network, 2.5 and 2.7 mW in the registers, and 1.6 and 2.0 mW in the other logic, by the sign-off's own power figures of run `record_1_1`. In release 1.0 the range's logic took 6.9 mW, and the rise is mostly its clock network (0.16 mW more) and the leakage of its larger SLVT share (0.07 mW more). [runs/release_1_0_review.rst](runs/release_1_0_review.rst) has the breakdown and how it was read.

The overflow is counted on each gcell edge against the capacity left after the platform's 25% cut, and every overflowing edge still has free tracks. Nearly all of it lies in and beside the gap between the residency and table macros, where no spare group stands. The base's rose from release 1.0's 160 tracks on 147 edges with the timing repair's buffering, and the range's fell from 290 on 274. The router's tightest areas lie elsewhere, at (181.3, 42.2) um in the egress column (base) and at (57.0, 99.2) um north of the residency macros (range), because they rate a 2.3 um square on all layers against what detailed routing can place, not a single edge against the reduced capacity. [runs/spare_cells.rst](runs/spare_cells.rst) and [runs/release_1_0_review.rst](runs/release_1_0_review.rst) have the breakdowns by region.

## Status

Closed:

- The specification, interface description, design review table (R1 to R29, S1 to S6, and for the range C1 to C5 and T1 to T9), the reference model with its pytest cases, and the Murphi models of both revisions.
- The base RTL at tracker depth 24, frozen at commit `5c36cb0`, and the range revision as the patch `eco/range.patch` on a copy of it, which adds range resolution by 32 release steps over the eight home pages and four ways of a range, behind page releases, with masked compares off the decision path.
- The self-checking testbench of both revisions: the base's twelve runs, and the range's twelve sign-off entries, which chain the base's runs with seven range runs, pass in Verilator, which the sign-off command uses. The simulator ran every run of both lists on the benches that release 1.0 holds (the base's at commit `74ed513`, the range's in run `bench_range_share`), and all passed. Coverage passes in both, and the mutant check catches 26 of 30 (19 of 20 in control logic) in the base and 27 of 30 (18 of 20) in the range.
- The flow from synthesis to GDS on the designed floorplan, and the range's layout as an ECO that reads the base's outline, rows, pins, macro places, supply grid and spare cells from its final database and redoes scan, placement, the clock tree and routing.
- Spare cells for metal-only changes in both revisions: 14 groups of one mix (25 gates, three scan flip-flops, a clock gate and three ties), placed by `flow/spares.tcl` after global placement and copied into the range, checked by `make check-spares` and the range's macro check, with the scan, SLVT and utilization checks counting them as the specification says. The sign-off command needed no entry for them. The metal-only procedure and its base-layer check (`make check-base-layers`) are in [doc/integration.rst](doc/integration.rst). Both routed netlists with the spares are proved equal to their RTL (`make equivalence-routed`, `make range-equivalence-routed`).

Each release is named by its commit:

| release | commit | what it holds | release run |
|---|---|---|---|
| 1.0 | `96ea16c` | both revisions (the base RTL frozen at `5c36cb0` and the range patch) with their constraints, layout scripts and settings, sign-off configurations and own checks, from which `make views` builds the hand-off views; SIGNOFF PASS for `pfu` and `pfu-range` with the release bars, and every own check and view check passing, in one clean `make signoff` | `release_1_0` ([runs/release_1_0.rst](runs/release_1_0.rst)) |
| 1.1 | `34f720b` | release 1.0 with 448 spare cells in both revisions, their checks, the metal-only procedure and its base-layer check, and the macro clock buffers moved beside their leaf buffers; SIGNOFF PASS for `pfu` (29 passed) and `pfu-range` (30 passed) with the release bars, every own check and view check passing, in one clean `make signoff` (the first release run at `ecb3082` failed only its views' fixed port-slack tolerance) | `release_1_1` ([runs/release_1_1.rst](runs/release_1_1.rst)) |

- The hand-off views of both revisions by `make views` (GDS, routed and placed netlists, LEF, SPEF, and Liberty and stand-alone SDC of both modes at SS, TT and FF), checked on every port, on port slacks against the sign-off constraints, and on identical abstracts. [doc/integration.rst](doc/integration.rst) tells how one revision is swapped for the other.

Open:

- Nothing of either revision is open. Release 1.1 is made (see the release table).

The pending list is empty.

## Known weaknesses

- Where the pins cannot show exact timing, the bench accepts any consistent outcome: a resolution that lands just after a miss of its page is checked against a cycle bound, a resident answer is allowed while a map of the page is in flight, `MERGES` and `PARKED` are checked as a sum, and the way choice only in the merge run. In the range runs, a miss deciding exactly while its page's steps run cannot be confirmed at the pins, so every edge around the steps is swept instead, and `RELEASES` is held to bounds in the scoreboard and checked exactly only in the directed cases.
- Mutants that change nothing the pins show: in the base five of the sign-off draw (two macro read enables, a counter's clock-gate enable, the reset of one install-order entry, the reset value of the request synchronizer), and in the range also the lost reset of one slot's size bit. The bench's assertions inside the design catch four of the base's five on the RTL, but the sign-off command refuses a bench that binds inside the design, so its own bench, gate-level and mutant runs judge the pins only. [tb/README.rst](tb/README.rst) gives the reason for each.
- When every pending entry sits in one way and every lookup writes a new sharer bit there, one lookup and one release every four cycles is the bound, because that way's sharer macro has one port. The same traffic holds back range steps of that way, and the skip rule then takes lookup slots. The specification states both.
- The tracker indexes its 24-entry slot arrays with 5-bit slot numbers, and the waiter queue holds one answer that arrives while its macros read, which relies on answers arriving at most every other cycle. Assertions of the bench check both in every run, which is simulated and not proved.
- At twice the range share that the specification derives as sustainable (one range in 64 answers instead of 128, `+range_every=64`), the release engine can fall behind, and two draws of the range bench miss the resolution rate: `workload +seed=41` (4.086 cycles) and the chain `sharers.workload` (4.069). In the phase of ranges alone the bench wants exactly one lookup every two cycles, which is stricter than the release scheduler's skip rule, and `sharers.workload +pclk_ns=10.12` at that share fails it by one lookup (2399 in 4800 cycles). All pass at the default share of one in 128. These stay listed misses (run `bench_range_share`, [runs/bench_range_share.rst](runs/bench_range_share.rst)).
- The range's sign-off bench chains the smaller runs into twelve entries, and a chain takes its `pclk` draw from the whole list, so its traffic differs from that of its tests alone. (`sharers.merge`, which failed before, failed on a bench fault: the sharers run could draw its round's own page or a mapped page as another page of the set. The bench now draws only pages that no miss or resolution names.)
- Global routing overflows 223 tracks on 197 gcell edges in the base and 256 tracks on 243 edges in the range (run `record_1_1`), against the capacity left after the platform's 25% cut. That is one or two routes over on each edge, every edge with free tracks, and 1.1% and 0.3% of the die above what detailed routing can place. In the base all but 8 edges lie in the 5 um gap between the residency and table macros, which the frozen macros and outline fix, and over the macro edges beside it. In the range 203 of the 256 tracks lie there, and the rest in the residency channels (39), the decision band (11) and the north strip (3). The base's overflow is higher than release 1.0's (160 tracks on 147 edges), and it moves by up to 50 tracks in the gap with the timing repair's buffering between layouts of one placement. See [runs/spare_cells.rst](runs/spare_cells.rst), [runs/range_congestion.rst](runs/range_congestion.rst) and [runs/release_1_0_review.rst](runs/release_1_0_review.rst). The detailed router routes both revisions with no violation.
- The range's clock tree is about 40 ps later than the base's at SS in release 1.1 (313 against 273 ps mean arrival at the port registers; within 2.8 ps in release 1.0), so the chip's clock tree must be balanced again when one revision replaces the other ([doc/integration.rst](doc/integration.rst), Constraints).
- The cells in the pin channels and the 5 um gap (6,284 in the base) lie up to 62 um from a spare group, because no group may stand there. A fix there takes a spare with a longer wire.
- The range's SLVT share rose from 10.9% in release 1.0 to 22.6% with the spares (limit 25%), and the base's from 3.6% to 7.0%. The timing repair of the new layouts swapped more cells to SLVT, and setup came out at +47 ps in both, more than it needs. The cause in the repair was not traced.
- The routed-netlist equivalence proofs (`make equivalence-routed`, `make range-equivalence-routed`, both equivalent with the spares in) hold scan off. Sign-off's own `equiv` and `rtl` checks passed on both revisions, and rest 5 compare points of the APB read data on random cycles rather than a proof.
- The macros have typical-only timing views, so every figure through a macro is an estimate.

## Building

The make targets build each stage into `build/`, which may be a link to a cache folder, and redo a stage when the content of its inputs changes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stage by stage |
| `make bench-verilator`, `make bench-sim` | every bench run in Verilator and in the simulator |
| `make model` | the protocol models of both revisions (outside CI, needs the Debian package rumur) |
| `make ci` | the test command of CI: model tests, the function checks of sign-off for both revisions, the flow of both through global placement, equivalence of the base's netlist with the RTL, the early sign-off runs and the floorplan and macro checks |
| `make slack` | sign-off's timing and electrical checks on the routed layout |
| `make equivalence-routed` | equivalence of the routed netlist with the RTL, scan held off |
| `make views` | the hand-off views of both revisions under `build/views/base` and `build/views/range` (GDS, routed and placed netlists, LEF, SPEF, and Liberty and stand-alone SDC of both modes at SS, TT and FF), checked on every port, on port slacks against sign-off and on identical abstracts |
| `make signoff` | a clean rebuild of both revisions to GDS, the range as an ECO on the base's final database, the whole sign-off run of each with the release bars (`--release`, which holds the figures to runs/signoff.csv; `SIGNOFF_ARGS=--record` writes them there instead), the project's own checks of each, and then `make views` |
| `make range-gds`, `make range-slack`, `make range-own-checks`, `make range-equivalence-routed` | the range revision's flow, timing checks, own checks and routed-netlist equivalence |
| `make floorplan-picture` | the small floorplan picture of the README |
| `make own-checks`, `make own-checks-bad` | scan shift, four-state reset, SLVT share, utilization, clock arrivals and spare cells, and their failing cases |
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
- [eco/](eco/): the range revision's RTL and bench patch, and its layout settings and scripts
- [runs/](runs/): the runs table and a record of each run that decided something
