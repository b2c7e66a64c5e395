Range share of the workload run
===============================

The range bench's workload run sends one range in every 64 answers of its mixed phase, and must hold one resolution every four cycles. The specification states the throughput targets for traffic in which one resolution in 128 may be a range, because at one in 64 the release engine needs about 253 of every 256 odd edges for page starts and steps. The run was swept in the simulator on the range sources of commit ``74ed513`` with the bench of the commit that records this run, which adds ``+range_every`` to set the share (64 by default, so the sign-off list's traffic is unchanged).

::

    workload_seed_41 FAIL  BENCH FAIL resolution interval 4.086 cycles in the mixed phase, the limit is 4 (1 errors)
    workload_seed_41:+range_every=128 pass
    sharers.workload FAIL  BENCH FAIL resolution interval 4.069 cycles in the mixed phase, the limit is 4 (1 errors)
    sharers.workload_range_every_128 pass

========================================  =================  =================
runs                                      one range in 64    one range in 128
========================================  =================  =================
``workload``, seeds 1 to 52               51 pass            52 pass
``sharers.workload``                      fails (4.069)      passes (4.000)
========================================  =================  =================

A trace of the two failing draws (``+trace``, not kept) shows the cause. The engine falls behind, range slots stay busy several hundred cycles after their acknowledgements, and a page answer whose 2 MB block a busy range slot covers is held at the resolution port, which the specification requires. The bench's driver sends no other answer meanwhile, so one long gap among gaps of four cycles costs the phase its rate.

A second check of the bench is stricter than the specification. In the phase of ranges alone it wants exactly one lookup every two cycles, but the release scheduler skips lookup slots once a step's write has waited four odd edges. ``sharers.workload`` with ``+pclk_ns=10.12`` fails it by one lookup:

::

    range phase: 62 ranges from edge 11389 to 16157, 2399 lookups in 4800 cycles
    BENCH FAIL 2399 lookups in 4800 cycles while ranges ran back to back, fewer than one every two cycles (1 errors)

Neither draw is in the sign-off list, whose twelve runs pass. The sign-off list keeps the share of one in 64, and both failures stay listed in the bench description and the README. The design is unchanged.
