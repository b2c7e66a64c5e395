Sign-off of both revisions
==========================

``make signoff`` rebuilt both revisions from a clean checkout of commit ``4cd16b3``: the base from its RTL, then the range as an ECO on the base's final database, both to GDS, and ran the whole sign-off of the base with ``--record`` and the base's own checks. The flows took about 12 minutes and the base's sign-off 66 minutes on a loaded machine. The range's whole sign-off was then run on the same range layout (its final DEF is byte-identical to the one that ``make signoff`` built) from the working checkout at commit ``0c639f3``, whose configuration carries the fix below.

::

    SIGNOFF FAIL pfu (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  power        3 of 4 items passed
            fail period/pclk: the workload test=workload runs pclk at 9.84 ns, and the mode func signs it off at 10 ns
    SIGNOFF PASS pfu-range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power and IR
------------

The bench draws the ``pclk`` period from the seed and the run's name, and the power run now takes the workload at the 10 ns that the func mode times (``+pclk_ns=10`` in ``power.workload``). ``make power-sources`` rewrites the feed-point block of ``[power]``, and the line stood inside it, so the configuration that the base's run read had lost it again. The line now stands after the block (commit ``edd041d``). Power and IR were run again with it on the byte-identical layouts of both revisions:

===============================  ================  ================
figure                           base              range
===============================  ================  ================
power on the workload            81.3 mW           82.0 mW
static IR drop, worst rail       2.51% (17.5 mV)   2.52% (17.7 mV)
===============================  ================  ================

Both pass, and the range's whole run, which read the restored line, passed its power and IR checks too. So the base passed every check of the sign-off command, but not in one run, and is not signed off by this run's verdict. The range passed every check in one whole run, but on a layout from the clean build read from the working checkout. The next clean ``make signoff`` gives the verdict of each revision in one run.

Figures
-------

=====================================  ====================  ====================
figure                                 base                  range
=====================================  ====================  ====================
setup slack, worst (SS, ``func``)      +25.3 ps              +30.2 ps
hold slack, worst (FF)                 +9.8 ps               +11.5 ps
synthesized cells                      32,328                36,189
placed cells (with buffers and taps)   43,502                50,029
global route overflow (adjusted)       147 edges             274 edges
router violations                      0                     0
=====================================  ====================  ====================

Own checks
----------

::

    base (make own-checks on the layout of make signoff)
    PASS  scan shift: 8 chains, 6590 flops
    PASS  reset: no control output unknown
    PASS  SLVT share 3.6% of 43502 cells, limit 25%
    PASS  utilization 49.5%, target 50 +- 2%
    PASS  port register skew within 30 ps at SS, TT, FF     (23.6 ps at SS, 20.6 TT, 19.4 FF, sign-off's extraction)

    range (make range-own-checks on the identical layout, with sign-off's extraction)
    PASS  scan shift: 8 chains, 6831 flops
    PASS  SLVT share 10.9% of 50029 cells, limit 25%
    PASS  utilization 53.4%, target 54 +- 2%
    PASS  port register skew within 30 ps at SS, TT, FF     (24.2 ps at SS, 21.4 TT, 19.4 FF)
    PASS  macros: all 16 keep the base's instance name, location and orientation

Worst paths
-----------

Base, setup at SS in ``func``. The three worst paths are the carries of the event counters, from the tracker's one-cycle count pulses in the decision band to the top bits of the 32-bit counters in the register block north of the residency macros. Each spends about 280 ps of clock insertion, 80 ps in the launching flop, and the rest in a chain of OR2 and OR3 cells of 33 to 36 ps each across the increment.

====================================================================================  ========
path (start to end)                                                                   slack
====================================================================================  ========
``u_tracker.count_resolution`` to ``u_registers.g_counter[7].value[31]`` (RESOLUTIONS)  +25.3 ps
``u_tracker.count_range`` to ``u_registers.g_counter[8].value[31]`` (RANGE_UNSUPPORTED)  +26.6 ps
``u_tracker.count_resolution`` to ``u_registers.g_counter[7].value[30]``                 +44.0 ps
====================================================================================  ========

To gain margin there, the count pulses would be registered once more beside the register block, or each counter split into two 16-bit halves with a registered carry, since a counter read over APB tolerates a cycle of delay.

Base, hold at FF: ``resolution_data[42]`` to ``u_tracker.offer[42]`` at +9.8 ps, an input port through its buffer and the offer register's clock gate, with the minimum external delay of zero. A hold buffer at that input, or a hold margin above the flow's 15 ps for the resolution port alone, would widen it.

Range, setup at SS in ``func``. The worst paths end in the release scheduler's registered candidates, which the range made longer: the compare of a slot's residency word with the pending release write, the size and step terms that keep a second range page from starting, and the choice of page releases over range steps, before the oldest member of each way class is found. The masked compares of the lookup match sit on the arbitration-to-read path and do not appear among the worst. The third path is the waiter queue's write pointer behind the ``replay_ready`` input.

====================================================================================  ========
path (start to end)                                                                   slack
====================================================================================  ========
``u_tracker.pending_word[2]`` to ``u_tracker.candidate_older[3][0]``                   +30.2 ps
``u_tracker.g_slot[7].size`` to ``u_tracker.candidate_older[4][3]``                    +30.4 ps
``replay_ready`` to ``u_waiter_queue.write_pointer[6]``                                 +30.4 ps
====================================================================================  ========

To gain margin on the scheduler paths, the page-or-step choice of each class would be registered a cycle ahead with the rest of the candidate, since it changes only when a slot is queued or a step writes.

Range, hold at FF: ``pwdata[29]`` to ``u_apb.wdata[29]`` in the ``pclk`` domain at +11.5 ps, an APB input through its buffer and the write register's clock gate, with a minimum external delay of zero. A hold buffer on the APB inputs would widen it.

What was not run
----------------

The range's whole sign-off did not run in the clean checkout: it was stopped at its start there to keep one whole sign-off on the machine at a time, and run on the identical layout in the working checkout. The routed-netlist equivalence proof of ``make equivalence-routed`` was not run on either layout, and sign-off's ``equiv`` and ``rtl`` checks stand in for it. Timing through a macro rests on its typical-only view and is an estimate, and so are the macros' power and the IR drop.
