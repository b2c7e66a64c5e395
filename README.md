# Strakonice PFU

The PFU is the page-fault sharer and residency unit of one compute die of a four-die GPU. It takes translation misses from the die's four translation-cache ports and from the other dies, forwards misses homed elsewhere, and keeps a 1,024-entry shared fault table for its own quarter of the tile pages, so that the driver gets one fault record for a page however many of the 64 clients miss on it. A residency map drops misses to pages that are already mapped, and a shootdown tracker invalidates a resolved page in the die's 16 translation clients and replays every waiting client once all acknowledgements are back. It is one flat ASAP7 block, `pfu`, at 1.0 GHz, with about 33,000 cells and 16 SRAM macros.

<img src="doc/images/pfu_layout.png" width="480" alt="routed layout of the base revision">

The picture shows the routed base revision: residency macros along the south edge on the left, the table rows north and south around the decision band, the queue macros closing the rows on the east, inputs on the west edge and outputs on the east.

## Targets and results

Figures come from the whole sign-off run `signoff_skew` of commit `736125e` (RTL frozen at `5c36cb0`), built by `make signoff` from a clean checkout, unless the run column names another. The supply feed points that `make signoff` writes from the final DEF are those committed in `0cd29d0`. The runs table is [runs/runs.csv](runs/runs.csv).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 1,000 ps | +25.3 ps (worst of both modes and three corners) | signoff_skew |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.8 ps at FF, +23.3 ps at SS | signoff_skew |
| shift mode at 10 ns | slack >= 0 | passes (slack check, both modes) | signoff_skew |
| port budgets (west 400 and 450 ps, east 400, 450 and 550 ps, APB 45%) | as stated | sdc check passes | signoff_skew |
| skew at port registers | within 30 ps | 22.2 ps at SS from earliest to latest (18.3 TT, 17.2 FF); sign-off's clock check puts them within 15 ps of the mean | own checks, signoff_skew |
| SLVT share | at most 25% of cells | 3.6% of 43,502 cells | own checks, signoff_skew |
| lookup rate | one every 2 cycles | 2.000 cycles | bench workload run |
| resolution rate | one every 4 cycles | 4.000 cycles | bench workload run |
| fault record latency | at most 7 cycles | 6 cycles | bench workload run |
| forward latency | at most 7 cycles | 2 cycles | bench workload run |
| utilization of the base netlist | 50% | 49.5% | floorplan check, signoff_skew |
| static IR drop | at most 3% per rail | 2.51% (17.6 mV) | signoff_skew |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | signoff_skew |
| cells, base revision | 46,000 estimated, 92,000 ceiling | 32,328 synthesized | signoff_skew |
| outline | about 1.6:1, west to east | core 189.648 x 116.640 um, die 193.968 x 120.960 um (23,462 um2) | signoff_skew |

Macro timing rests on typical-only Liberty views, derated by 10%, so every figure that involves a macro is an estimate.

## Status

Closed:

- The specification, interface description, design review table, reference model and the two protocol models.
- The full-size base RTL at tracker depth 24, frozen at commit `5c36cb0`. Later RTL changes need a reason from a report, a review or a failing test.
- The self-checking testbench: twelve runs pass in Verilator and in the simulator, with 99.8% of lines and 99.7% of branches covered, and 26 of 30 mutants caught (19 of 20 in control logic).
- The flow from synthesis to GDS on the designed floorplan, with scan, clock trees, routing and the GDS merge.
- Sign-off of the base revision: a whole sign-off run of the routed layout from a clean checkout gives SIGNOFF PASS in both modes at every corner, and every own check passes (scan shift, four-state reset, SLVT share, utilization, clock arrivals), in run `signoff_skew`. The routed netlist is proved equal to the RTL with scan held off.

Open:

- The `range` revision (the final RTL drop) is not built. Its rules are in the specification, and its tests are planned in the design review table.
- The hand-off views are built by `make views` for `base` (GDS, LEF, Liberty and SPEF at SS, TT and FF, the routed netlist and the SDC of each mode), with no Liberty view of the shift mode.

The base revision is signed off, and nothing stands in the pending list. The `range` revision is the next work.

## Known weaknesses

- Where the pins cannot show exact timing, the bench accepts any consistent outcome: a resolution that lands just after a miss of its page is checked against a cycle bound, a resident answer is allowed while a map of the page is in flight, `MERGES` and `PARKED` are checked as a sum, and the way choice only in the merge run.
- Five mutants of the sign-off draw change nothing that the pins show (two macro read enables, a counter's clock-gate enable, the reset of one install-order entry, the reset value of the request synchronizer). The bench's assertions inside the design catch all but the install-order entry on the RTL, but sign-off's design check refuses a bench that binds inside the design, so sign-off's own bench, gate-level and mutant runs do without them. [tb/README.rst](tb/README.rst) gives the reason for each.
- When every pending entry sits in one way and every lookup writes a new sharer bit there, one lookup and one release every four cycles is the bound, because that way's sharer macro has one port. The specification states it.
- The tracker indexes its 24-entry slot arrays with 5-bit slot numbers, so synthesis warns that a read past entry 23 is undefined. An assertion of the bench checks in every run that each slot number is below the depth where it selects an entry, which is simulated and not proved.
- The waiter queue holds one answer that arrives while its macros read, which relies on answers arriving at most every other cycle. An assertion of the bench checks in every run that no answer arrives while the hold register is full, which is simulated and not proved.
- The routed-netlist equivalence proof of `make equivalence-routed` was run on the layout of run `signoff_base`. The layout of `signoff_skew` differs only in its clock tree and repair, and sign-off's own `equiv` and `rtl` checks passed on it.
- The macros have typical-only timing views, so every figure through a macro is an estimate, and the hand-off views include no Liberty view of the shift mode.

## Building

The make targets build each stage into `build/`, which may be a link to a cache folder, and redo a stage when the content of its inputs changes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stage by stage |
| `make bench-verilator`, `make bench-sim` | every bench run in Verilator and in the simulator |
| `make model` | the two protocol models (outside CI, needs the Debian package rumur) |
| `make ci` | the test command of CI: model tests, the function checks of sign-off, the flow through global placement, equivalence of its netlist with the RTL, the early sign-off run and the floorplan checks |
| `make slack` | sign-off's timing and electrical checks on the routed layout |
| `make equivalence-routed` | equivalence of the routed netlist with the RTL, scan held off |
| `make views` | the hand-off views of the routed block under `build/views/` |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make own-checks`, `make own-checks-bad` | scan shift, four-state reset, SLVT share, utilization and clock arrivals, and their failing cases |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with pytest, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, power grid, clock tree, timing budgets and sizing
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/own_checks.rst](doc/own_checks.rst): the project's own sign-off checks
- [tb/README.rst](tb/README.rst), [model/README.rst](model/README.rst), [murphi/README.rst](murphi/README.rst): testbench and models
- [runs/](runs/): the runs table and a record of each run that decided something
