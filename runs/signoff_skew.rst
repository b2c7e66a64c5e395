Sign-off with the skew-bounded clock tree
=========================================

``make signoff`` rebuilt the base revision from a clean checkout of commit ``736125e``, which bounds the clock tree's skew at 20 ps (``cts_skew_bound.rst``), ran the whole sign-off command with ``--record``, and then the project's own checks. The flow took 5 minutes and the sign-off run 38 minutes on 8 cores.

::

    SIGNOFF PASS pfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

=====================================  ====================  ====================
figure                                 ``signoff_base``      ``signoff_skew``
=====================================  ====================  ====================
setup slack, worst (SS, ``func``)      +22.5 ps              +25.3 ps
hold slack, worst (FF)                 +9.2 ps               +9.8 ps
clock latency at SS                    239 ps                264 ps
port registers from their mean (SS)    37 ps                 15 ps
port registers, earliest to latest     41.3 ps               22.2 ps
placed cells (with buffers)            43,904                43,502
cell area                              6,224 um2             6,203 um2
wire length                            456,000 um            454,775 um
global route overflow (adjusted)       156 edges             147 edges
router violations, DRC                 0, 0                  0, 0
static IR drop                         2.50% (17.5 mV)       2.51% (17.6 mV)
power on the workload                  81.1 mW               81.4 mW
=====================================  ====================  ====================

Every other check and figure is as in ``signoff_base.rst``: coverage 99.8% of lines and 99.7% of branches, mutants 26 of 30 (19 of 20 in control logic), the bench's figures of 2.000, 4.000, 6 and 2 cycles. Timing that involves a macro rests on its typical-only view and is an estimate, and so is the macros' power.

Own checks
----------

::

    PASS  scan shift: 8 chains, 6590 flops
    PASS  reset: no control output unknown
    PASS  SLVT share 3.6% of 43502 cells, limit 25%
    PASS  utilization 49.5%, target 50 +- 2%
    PASS  port register skew within 30 ps at SS, TT, FF

The port registers now spread 22.2 ps at SS, 18.3 ps at TT and 17.2 ps at FF, and every check passes. With SIGNOFF PASS from the same run, the base revision is signed off, and the pending list is empty.
