Range share of the workload run
===============================

The range bench's workload run must hold one resolution every four cycles with ranges among the resolutions of its mixed phase. It sent one range in every 64 answers, twice the share that the specification derives as sustainable with the throughput targets (one in 128), because at one in 64 the release engine needs about 253 of every 256 odd edges for page starts and steps. The sign-off run passed at that share, but other draws did not. The bench now takes one in 128 by default, and ``+range_every`` sets another share.

Both shares were swept in the simulator on the range sources with the bench of the commit that records this run (``+range_every=64`` gives the former traffic exactly):

::

    sharers.workload_range_every_64 FAIL  BENCH FAIL resolution interval 4.069 cycles in the mixed phase, the limit is 4 (1 errors)
    sharers.workload_pclk_ns_10.12:+range_every=64 FAIL  BENCH FAIL 2399 lookups in 4800 cycles while ranges ran back to back, fewer than one every two cycles (1 errors)
    workload_seed_41:+range_every=64 FAIL  BENCH FAIL resolution interval 4.086 cycles in the mixed phase, the limit is 4 (1 errors)

==============================================  =================  =================
runs                                            one range in 64    one range in 128
==============================================  =================  =================
``workload``, seeds 1 to 52                     51 pass            52 pass
``sharers.workload``                            fails (4.069)      passes
``sharers.workload +pclk_ns=10.12``             fails (2399)       passes
the twelve entries of the sign-off list                            12 pass
``sharers.merge``, ``merge.workload``,                             3 pass
``workload.sharers``
==============================================  =================  =================

A trace of the failing rate draws (``+trace``, not kept) shows the cause. The engine falls behind, range slots stay busy several hundred cycles after their acknowledgements, and a page answer whose 2 MB block a busy range slot covers is held at the resolution port, which the specification requires. The bench's driver sends no other answer meanwhile, so one long gap among gaps of four cycles costs the phase its rate.

The third failure is a check of the bench that is stricter than the specification. In the phase of ranges alone it wants exactly one lookup every two cycles, but the release scheduler skips lookup slots once a step's write has waited four odd edges.

At the default share the workload run of the sign-off list measures 2.000 and 4.000 cycles, 6 and 2 cycles of latency, 8 ranges in its mixed phase, and 77.4 cycles a range in the phase of ranges alone (77.1 at one in 64). The three draws at one in 64 stay listed as misses in the bench description and the README. The design is unchanged.
