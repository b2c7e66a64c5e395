Release 1.5
===========

Release 1.5 repairs three faults of release 1.3's logic, which releases 1.3 and 1.4 delivered in both revisions and at both clocks, and lays the repaired logic out anew: ``pfu-repair`` and ``pfu-range-repair`` at 1.0 GHz with release 1.2's floorplan and settings, and ``pfu-fast-repair`` and ``pfu-range-fast-repair`` at 1.05 GHz with release 1.4's. The repair is a patch on release 1.3's sources (``eco/repair.patch``), and its tests are patches on release 1.3's bench (``eco/repair_bench.patch`` for the base, ``eco/repair_bench_range.patch`` for the range). Rows F1 to F5 of the design review give each fault with its case, and the workload run now holds the invalidation round trip at the specification's bound of 82 cycles.

Faults and fixes
----------------

``fault_valid`` with ``fault_active`` low. With records made on every port, a write that cleared ``CONTROL.enable`` landed while the fault queue sent: the bypass loaded a record on the edge at which ``fault_active`` fell, and a macro read presented one an edge later still. A send now starts only when the next value of ``fault_active`` is high, and a read whose data comes out as it falls keeps its record in the output register, which goes out first after the next rise, against a credit counted after it.

APB answers across a core reset. The ``pclk`` side saw the core reset only through a two-flop synchronizer, up to two ``pclk`` cycles late, while the core reset cleared the holding register at once. A read whose acknowledge was crossing completed without ``pslverr`` with zero or a torn word, a write was reported done although the reset cleared it, and after a 0.6 ns reset a write was aborted with ``pslverr`` while the core executed it. The ``pclk`` side now has a reset synchronizer of its own on ``rst_n`` (``u_apb.u_core_reset_early``), asserted at once and released two ``pclk`` edges after ``rst_n`` rises. It blocks new requests and ends an access in flight with ``pslverr`` at the next edge, only ``done`` decides an access without an acknowledge, the holding register is not cleared by the reset, and ``prdata`` loads only with the acknowledge.

``pready`` under the APB reset. ``pready`` came from registers that the APB reset clears at the next ``pclk`` edge, so it was high at the first edge with ``presetn`` low. It is now masked by the APB reset synchronizer's own output. The scan-bypassed output was tried first and gave synthesis a timed path from ``presetn`` through the bypass cell (missed by 49 ps).

The flow comment on the base's table channel density now gives its value (25%) and why.

Tests
-----

Each new run fails on release 1.3's RTL in both revisions (``make repair-unrepaired``, ``make range-repair-unrepaired``, in CI) and passes on the repaired RTL at 1 ns and 952 ps:

=====================  ===================================================================================================
run                    ``BENCH FAIL`` on release 1.3's RTL (base)
=====================  ===================================================================================================
``fault_disable``      ``fault_valid while fault_active is low (40 errors)``
``core_reset_read``    ``read of 000 ended without pslverr (prdata 00000000) after rst_n fell 1.0 ns past edge 2 of the access (15 errors)``
``core_reset_write``   ``write of CONTROL ended without pslverr after rst_n fell 1.0 ns past edge 2 of the access (10 errors)``
``short_reset_write``  ``write of WINDOW 0.9 ns after a core reset of 0.6 ns ended with pslverr, yet WINDOW reads 0011e11a (6 errors)``
``apb_reset_ready``    ``pready high while presetn is asserted (27 errors)``
=====================  ===================================================================================================

The core reset run also makes an APB access with ``test_mode`` high, which catches a mutant that survived a first sign-off draw on the repaired RTL: the raw reset of the new synchronizer inverted, under which the access never completes. No existing bench line was removed. One changed: with the round trip held, the workload run prints its resolution interval and leaves the limit of 4 cycles to sign-off's goal, because a failed run stops sign-off's gate-level, coverage and mutant checks of every run (a probe with the run failing errored both coverage and mutants). Without ``+round_trip`` the run still fails above 4 cycles.

Round trip at the bound
-----------------------

The design files of the four levels run the workload as ``+test=workload +round_trip=82``. Every invalidation's last beat then transfers 82 cycles after it, with up to four beats, lookups at one every two cycles and a driver that offers one resolution every four cycles. The mean resolution interval is 4.066 cycles in the base and 4.150 in the range at 1.0 GHz, and 4.045 and 4.150 at 952 ps, so the goal of 4.0 is missed at every level and stands open in ``signoff/pending``. Run ``round_trip_sweep`` (Resolution rate against the held round trip) shows the base holding 4.000 up to 78 cycles and the range up to 70. The power runs use the same workload, while releases 1.3 and 1.4 measured power with the round trip drawn from 8 to 40 cycles, so the power figures of the two are not alike.


Sign-off
--------

Run ``record_1_5``. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``5ab72d6`` with an empty build folder rebuilt release 1.2's base (final DEF byte-identical to the release 1.2 record) and the four layouts in about 13 minutes, in two lanes. Its first sign-off run, of ``pfu-repair``, failed the power and IR checks::

    ERROR power        0 of 1 items passed, 140 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,round_trip=82, ...

since the configurations named the power run ``test=workload``, which the new design files no longer hold. The run was stopped, the configurations were mended in ``647dd21`` (the power run is ``test=workload,round_trip=82 +pclk_ns=10``; nothing else that the layouts or sign-off read changed), and ``scripts/signoff_all.sh --record`` signed off the same layouts with the own checks and views beside them, exiting 1 after 80 minutes::

    SIGNOFF OPEN pfu-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pfu-range-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pfu-fast-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pfu-range-fast-repair (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
            fail synth_cells: 36484 (at most 36400)

The frozen checks hold the bases' pins, pin order and outline to release 1.2's final DEF and each range's to its base. Every own check passed (``make repair-own-checks`` and the three other forms, the routed equivalence with it, ``tools/logs/equivalence_repair.txt``) but the grade range's clock check::

    FAIL  TT clk: port registers' mean arrival -8.1 ps from the other revision's, over 5 ps
    FAIL  FF clk: port registers' mean arrival -9.7 ps from the other revision's, over 5 ps

and every failing case of the four levels failed as it must (the ``-bad`` forms, run after the sign-off runs). ``make views`` wrote and checked the views of the four levels, and their four abstracts have release 1.2's outline, 903 pins and 13 obstructions. The four final DEFs are byte-identical to those built beside the run in the working tree, from which the pictures were drawn.

CI (``.ci/run`` on a fresh clone with an empty home folder) passed 22 checks and failed none in 664 s on ``b486f5a``. On ``1f763fc`` it had passed 21 and failed only the floorplan check's failing case, whose report folder a fresh clone lacked (mended in ``5ab72d6``).

Before and after
----------------

Release 1.3 at 1.0 GHz (run ``record_1_3``; its layouts are release 1.2's) and release 1.4's grade (run ``record_1_4``) against release 1.5 (run ``record_1_5``). Skew, arrivals, SLVT and hold buffers are the own checks'; the rest is sign-off's, but overflow, which is the router log's (``tools/logs/repair.txt``).

==========================  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
figure                      1.3 base         1.5 base         1.3 range        1.5 range        1.4 grade        1.5 grade        1.4 g. range     1.5 g. range
==========================  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
setup at SS                 +29.0 ps         +31.3 ps         +17.3 ps         +19.3 ps         +23.6 ps         +28.5 ps         +25.6 ps         +26.0 ps
hold at FF                  +12.3 ps         +9.9 ps          +7.5 ps          +12.3 ps         +13.9 ps         +11.0 ps         +11.9 ps         +9.3 ps
SLVT share                  2.7%             3.2%             3.5%             4.2%             2.0%             7.0%             5.1%             6.4%
port-register skew at SS    22.3 ps          18.9 ps          24.7 ps          24.0 ps          14.6 ps          22.5 ps          29.4 ps          28.8 ps
range arrival, SS TT FF                                       +1.5 -1.5 -3.1   +3.2 +0.6 -0.8                                     -2.6 -2.1 -1.1   -4.9 -8.1 -9.7
power (see text)            47.0 mW          45.7 mW          47.9 mW          46.8 mW          49.2 mW          48.0 mW          50.2 mW          49.1 mW
static IR drop              1.34%            1.52%            1.38%            1.33%            1.43%            1.51%            1.46%            1.48%
overflow, first GRT         218              262              317              1,055            213              222              600              565
wire length (um)            471,929          494,482          513,107          537,221          470,754          482,482          528,754          525,643
hold buffers                3,521            2,708            3,303            2,956            2,915            3,542            3,065            3,002
placed cells                42,276           42,005           46,711           46,510           42,493           42,589           47,835           47,638
synthesized cells           32,306           32,433           36,272           36,239           32,447           32,450           36,226           36,484
mutants (control)           26/30 (19/20)    27/30 (19/20)    27/30 (18/20)    27/30 (18/20)    26/30 (19/20)    27/30 (19/20)    27/30 (18/20)    27/30 (18/20)
==========================  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============

The bases' worst setup moved by +2.3 and +4.9 ps, within the spread of a new layout; the 1.0 GHz range's hold and setup slack rose. The 1.0 GHz range's overflow at the first global route tripled against release 1.2's and was left, since detailed routing is clean and no layout aimed at it was tried. The grade's base is 17 ps later at its port registers than release 1.4's at SS (289.4 against 272.3 ps), and its range, whose tree root keeps release 1.4's size, did not follow it.

What failed or went unchecked
-----------------------------

* The resolution rate at the specification's round-trip bound, in all four levels (listed; run ``round_trip_sweep``). No logic change was made for it.
* The grade range's mean clock arrival at TT and FF, and its synthesized cells against the project's own bound (both listed). One more layout of the grade's range, with the tree's root at ``BUFx4f`` (release 1.4's trial had it 3.5 ps later than ``BUFx8`` at SS), gave -1.0, -6.5 and -9.6 ps against the base at SS, TT and FF and a port-register skew of 37.0 ps at SS (over 30 ps): the smaller root moves the slow corner alone, so it was left and ``BUFx8`` kept. Holding the arrival at every corner needs a change in the tree's leaves, not its root, which was not tried. Release 1.5.1 lays the grade range out again for both (``runs/release_1_5_1.rst``).
* No release run was made after ``record_1_5``, and that run's sign-off runs were made at a later commit than its layouts (see Sign-off). The commits after ``647dd21`` change documents, records and the pending list alone.
* The APB race at a fall of ``rst_n`` within a register's setup window of the deciding ``pclk`` edge cannot be simulated; the consistency of its two outcomes rests on the logic's construction.
* The overflow aims of release 1.2's plan are missed at all four levels.
* Macro timing and power rest on typical-only views, derated by 10%, and are estimates.

Pictures
--------

``doc/images/pfu_repair_floorplan.svg`` and ``doc/images/pfu_repair_layout.png``, ``pfu_range_repair_layout.png``, ``pfu_fast_repair_layout.png`` and ``pfu_range_fast_repair_layout.png``, drawn by ``make repair-pictures`` from the four layouts.
