# Strakonice PFU

The PFU is the page-fault sharer and residency unit of one compute die of a four-die GPU. It takes translation misses from the die's four translation-cache ports and from the other dies, forwards misses homed elsewhere, and keeps a 1,024-entry shared fault table for its own quarter of the tile pages, so that the driver gets one fault record for a page however many of the 64 clients miss on it. A residency map drops misses to pages that are already mapped, and a shootdown tracker invalidates a resolved page in the die's 16 translation clients and replays every waiting client once all acknowledgements are back. It is one flat ASAP7 block, `pfu`, at 1.0 GHz, with 16 SRAM macros, built in two revisions with identical pins and macro places: `base`, and `range`, the final RTL drop, in which one resolution can release an aligned 2 MB range of 32 tile pages.

<img src="doc/images/pfu_floorplan.svg" width="600" alt="floorplan of the routed base revision">

The picture is drawn from the routed base revision by `make floorplan-picture`: residency macros along the south edge on the left, the tag, state and sharer macros in two rows around the decision band, the waiter and fault queue macros closing the rows on the east, cells shaded by density, inputs on the west edge, outputs on the east and APB, clocks and scan on the north, and the M8 and M9 supply mesh. The range revision has the same outline, pins and macros. The routed pictures of both are in `doc/images/`.

## Targets and results

Release 1.0 is commit `96ea16c`. The figures come from its release run `release_1_0`: `make signoff` from a clean checkout of that commit (base RTL frozen at `5c36cb0`) built both revisions to GDS, ran the whole sign-off of each with the release bars, the own checks of each and `make views`, and gave SIGNOFF PASS for `pfu` (29 checks passed) and for `pfu-range` (30 passed). [runs/release_1_0.rst](runs/release_1_0.rst) has the verdicts, the own checks, the views' checks, the comparison with the earlier records and the two runs before it (one stopped on the sign-off command's arguments, and a passing candidate at `1a5c9c8` whose range bench sent twice the specification's share of ranges), [runs/signoff_both.rst](runs/signoff_both.rst) the worst paths of each revision on the same layouts, and [runs/runs.csv](runs/runs.csv) the runs table.

| target | specification | base (run `release_1_0`, commit `96ea16c`) | range (run `release_1_0`, commit `96ea16c`) | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 1,000 ps | +25.3 ps | +30.2 ps | sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.8 ps at FF | +11.5 ps at FF | sign-off |
| shift mode at 10 ns | slack >= 0 | passes | passes | sign-off |
| port budgets (west 400 and 450 ps, east 400, 450 and 550 ps, APB 45%) | as stated | sdc check passes | sdc check passes | sign-off |
| skew at port registers | within 30 ps | 23.6 ps at SS (20.6 TT, 19.4 FF) | 24.2 ps at SS (21.4 TT, 19.4 FF) | own checks |
| SLVT share | at most 25% of cells | 3.6% of 43,502 cells | 10.9% of 50,029 cells | own checks |
| lookup rate | one every 2 cycles | 2.000 cycles | 2.000 cycles, one resolution in 128 a range | bench workload run |
| resolution rate | one every 4 cycles | 4.000 cycles | 4.000 cycles | bench workload run |
| fault record latency | at most 7 cycles | 6 cycles | 6 cycles | bench workload run |
| forward latency | at most 7 cycles | 2 cycles | 2 cycles | bench workload run |
| range resolutions alone | one every 96 cycles (derived in the specification) | | one every 77.4 cycles | bench workload run |
| utilization | 50% base, near 54% range | 49.5% | 53.4% | own checks |
| static IR drop | at most 3% per rail | 2.51% (17.5 mV) | 2.52% (17.7 mV) | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off |
| cells | 46,000 and 50,000 estimated, 92,000 ceiling | 32,312 synthesized (32,328 in synthesis's own report) | 36,173 synthesized (36,189 in synthesis's own report; goal 36,400) | sign-off |
| outline | about 1.6:1, west to east, frozen at RTL freeze | die 193.968 x 120.960 um (23,462 um2) | the base's, with its pins and macros (frozen check) | sign-off |
| global route overflow, against the capacity after the 25% adjustment | none before detailed routing (the team's rule) | 160 tracks on 147 gcell edges (at most 2 on one), 146 edges at the 5 um gap between residency and table macros; 1.1% of the die above what detailed routing can place | 290 tracks on 274 edges (at most 2 on one), 216 tracks at the gap; 0.4% of the die | router log, run `release_1_0` |
| power on the workload | | 81.3 mW, of which 75.2 mW macros and 6.1 mW logic (see below) | 82.1 mW, of which 75.2 mW macros and 6.9 mW logic | sign-off |

Macro timing rests on typical-only Liberty views, derated by 10%, so every figure that involves a macro is an estimate, and so are the macros' power and the IR drop.

Most of the power does not follow activity. Of each revision's figure, 75.2 mW is macro power: 45.2 mW that the macros' Liberty views give the 16 macros whatever the access (2.82 mW each, the nearly idle fault queue halves included, of which 2.69 mW is charged at every clock edge and the rest is leakage), and 30 mW that the sign-off adds from its configuration, which states it for the IR analysis (2 mW for each 256-word macro and 1 mW for each 128-word one). The logic itself takes 6.1 mW in the base and 6.9 mW in the range: 2.1 and 2.3 mW in the clock network, 2.5 and 2.7 mW in the registers, and 1.5 and 1.9 mW in the other logic, including under 0.15 mW of cell leakage. These are read from the power report of run `release_1_0`.

The overflow is counted on each gcell edge against the capacity left after the platform's 25% cut, and every overflowing edge still has free tracks. Nearly all the base's overflowing edges, and most of the range's, lie at the gap between the residency and table macros. The router's tightest areas lie elsewhere, at (181.3, 41.0) um in the egress column (base) and at (57.0, 99.2) um north of the residency macros (range), because they rate a 2.3 um square on all layers against what detailed routing can place, not a single edge against the reduced capacity. [runs/release_1_0_review.rst](runs/release_1_0_review.rst) has both breakdowns.

## Status

Closed:

- The specification, interface description, design review table (R1 to R29, S1 to S6, and for the range C1 to C5 and T1 to T9), the reference model with its pytest cases, and the Murphi models of both revisions.
- The base RTL at tracker depth 24, frozen at commit `5c36cb0`, and the range revision as the patch `eco/range.patch` on a copy of it, which adds range resolution by 32 release steps over the eight home pages and four ways of a range, behind page releases, with masked compares off the decision path.
- The self-checking testbench of both revisions: the base's twelve runs, and the range's twelve sign-off entries, which chain the base's runs with seven range runs, pass in Verilator, which the sign-off command uses. The simulator ran every run of both lists on the benches that release 1.0 holds (the base's at commit `74ed513`, the range's in run `bench_range_share`), and all passed. Coverage passes in both, and the mutant check catches 26 of 30 (19 of 20 in control logic) in the base and 27 of 30 (18 of 20) in the range.
- The flow from synthesis to GDS on the designed floorplan, and the range's layout as an ECO that reads the base's outline, rows, pins, macro places and supply grid from its final database and redoes scan, placement, the clock tree and routing.

Each release is named by its commit:

| release | commit | what it holds | release run |
|---|---|---|---|
| 1.0 | `96ea16c` | both revisions (the base RTL frozen at `5c36cb0` and the range patch) with their constraints, layout scripts and settings, sign-off configurations and own checks, from which `make views` builds the hand-off views; SIGNOFF PASS for `pfu` and `pfu-range` with the release bars, and every own check and view check passing, in one clean `make signoff` | `release_1_0` ([runs/release_1_0.rst](runs/release_1_0.rst)) |

- The hand-off views of both revisions by `make views` (GDS, routed and placed netlists, LEF, SPEF, and Liberty and stand-alone SDC of both modes at SS, TT and FF), checked on every port, on port slacks against the sign-off constraints, and on identical abstracts. [doc/integration.rst](doc/integration.rst) tells how one revision is swapped for the other.

Open:

- Nothing of either revision is open. The commits after `96ea16c` add records and documents only, and are not part of release 1.0.

The pending list is empty.

## Known weaknesses

- Where the pins cannot show exact timing, the bench accepts any consistent outcome: a resolution that lands just after a miss of its page is checked against a cycle bound, a resident answer is allowed while a map of the page is in flight, `MERGES` and `PARKED` are checked as a sum, and the way choice only in the merge run. In the range runs, a miss deciding exactly while its page's steps run cannot be confirmed at the pins, so every edge around the steps is swept instead, and `RELEASES` is held to bounds in the scoreboard and checked exactly only in the directed cases.
- Mutants that change nothing the pins show: in the base five of the sign-off draw (two macro read enables, a counter's clock-gate enable, the reset of one install-order entry, the reset value of the request synchronizer), and in the range also the lost reset of one slot's size bit. The bench's assertions inside the design catch four of the base's five on the RTL, but the sign-off command refuses a bench that binds inside the design, so its own bench, gate-level and mutant runs judge the pins only. [tb/README.rst](tb/README.rst) gives the reason for each.
- When every pending entry sits in one way and every lookup writes a new sharer bit there, one lookup and one release every four cycles is the bound, because that way's sharer macro has one port. The same traffic holds back range steps of that way, and the skip rule then takes lookup slots. The specification states both.
- The tracker indexes its 24-entry slot arrays with 5-bit slot numbers, and the waiter queue holds one answer that arrives while its macros read, which relies on answers arriving at most every other cycle. Assertions of the bench check both in every run, which is simulated and not proved.
- At twice the range share that the specification derives as sustainable (one range in 64 answers instead of 128, `+range_every=64`), the release engine can fall behind, and two draws of the range bench miss the resolution rate: `workload +seed=41` (4.086 cycles) and the chain `sharers.workload` (4.069). In the phase of ranges alone the bench wants exactly one lookup every two cycles, which is stricter than the release scheduler's skip rule, and `sharers.workload +pclk_ns=10.12` at that share fails it by one lookup (2399 in 4800 cycles). All pass at the default share of one in 128. These stay listed misses (run `bench_range_share`, [runs/bench_range_share.rst](runs/bench_range_share.rst)).
- The range's sign-off bench chains the smaller runs into twelve entries, and a chain takes its `pclk` draw from the whole list, so its traffic differs from that of its tests alone. (`sharers.merge`, which failed before, failed on a bench fault: the sharers run could draw its round's own page or a mapped page as another page of the set. The bench now draws only pages that no miss or resolution names.)
- Global routing overflows 160 tracks on 147 gcell edges in the base and 290 tracks on 274 edges in the range (run `release_1_0`), against the capacity left after the platform's 25% cut. That is one or two routes over on each edge, every edge with free tracks, and 1.1% and 0.4% of the die above what detailed routing can place. In the base all but one edge lie in the 5 um gap between the residency and table macros, which the frozen macros and outline fix, and over the macro edges beside it. In the range 216 of the 290 tracks lie there, and the rest in the residency channels (48), the decision band (17) and the north strip (9). See [runs/range_congestion.rst](runs/range_congestion.rst) and [runs/release_1_0_review.rst](runs/release_1_0_review.rst). The detailed router routes both revisions with no violation.
- The routed-netlist equivalence proofs run on the base layout of run `signoff_base` (`make equivalence-routed`) and on the range layout of runs `release_candidate` and `release_1_0`, which are byte-identical (`make range-equivalence-routed`, equivalent), each with scan held off. Sign-off's own `equiv` and `rtl` checks passed on both revisions, and rest 5 compare points of the APB read data on random cycles rather than a proof.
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
| `make own-checks`, `make own-checks-bad` | scan shift, four-state reset, SLVT share, utilization and clock arrivals, and their failing cases |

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
