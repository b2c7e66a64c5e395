Sign-off of the base revision
=============================

``make signoff`` rebuilt the base revision from a clean checkout of commit ``936b799`` (RTL frozen at ``5c36cb0``, core 189.648 x 116.640 um) and ran the whole sign-off command on it, with ``--record``, and then the project's own checks. The flow took 5 minutes and the sign-off run 41 minutes on 8 cores.

::

    SIGNOFF PASS pfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because ``runs/signoff.csv`` did not exist before this run, which wrote it. The fixes after the first run (``signoff_first.rst``) cleared ``structure`` and ``crossings``, and the bench's new steps brought the mutants to 26 of 30 over all modules and 19 of 20 in control logic.

=====================================  ====================  ====================
figure                                 ``signoff_first``     ``signoff_base``
=====================================  ====================  ====================
core                                   182.736 x 112.320 um  189.648 x 116.640 um
setup slack, worst of modes, corners   +23.3 ps              +22.5 ps
hold slack, worst of modes, corners    +5.1 ps               +9.2 ps
endpoints under an exception           31,870                17,224
placed cells (with buffers)            not recorded          43,904
cell area                              6,237 um2             6,224 um2
wire length                            490,750 um            456,000 um
router violations, DRC                 0, 0                  0, 0
static IR drop                         within 3%             2.50% (17.5 mV)
power on the workload                  81.3 mW               81.1 mW
mutants                                23 of 30              26 of 30
lines and branches covered             not recorded          99.8% and 99.7%
=====================================  ====================  ====================

Setup is worst at SS in ``func`` (+22.5 ps) and hold at FF (+9.2 ps). The port registers lie within 37 ps of the mean clock arrival at SS, which sign-off's clock check allows (50 ps for this kit at 1 ns). Every timing figure that involves a macro rests on its typical-only view with a 10% derate and is an estimate, as is the power of the macros.

Own checks
----------

::

    PASS  scan shift: 8 chains, 6590 flops
    PASS  reset: no control output unknown
    PASS  SLVT share 3.7% of 43904 cells, limit 25%
    PASS  utilization 49.5%, target 50 +- 2%
    FAIL  SS clk: port register skew 41.3 ps over 30 ps, earliest u_forward_queue.forward_valid$_SDFFE_PP0P_/CLK,
          latest u_tracker.slot_state[18][1]$_SDFFE_PP0P_/CLK

The own clock check holds the registers that a port reaches or drives to 30 ps from earliest to latest, the specification's target, and these spread 41.3 ps at SS (27.5 ps at TT and 22.5 ps at FF). The earliest sits in the egress column and the latest among the tracker slots in the decision band, since ``invalidate_ready`` reaches the slots' state. The miss is listed in ``signoff/pending``, and the block is not signed off until it passes.

Equivalence
-----------

``make equivalence-routed`` proved the routed netlist of this layout, without its taps and fill and with the scan outputs taken off, equal to the frozen RTL, with ``scan_en`` held at 0 and both starting from reset. The checker found no difference, and its verdict is kept with the tool files.

Functional mode alone is compared. Scan shift is covered by the own scan check above.
