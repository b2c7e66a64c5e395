Resolution rate against the held round trip
===========================================

Run ``round_trip_sweep`` took the workload run of the repaired benches of both revisions (``make repair-bench range-repair-bench`` at commit ``5ab72d6``, Verilator) with ``+round_trip=N`` for round trips from 70 to 86 cycles, at both core periods, seed 1. The driver offers one resolution every four cycles and keeps at most one in hand, lookups run at one every two cycles on every port, and every invalidation's last beat transfers exactly N cycles after the invalidation (up to four beats). The figure is the mean interval between accepted resolutions in the mixed phase, ``FIGURE resolution_interval_cycles``.

=============  ============  ============  ============  ============
round trip     base, 1 ns    base, 952 ps  range, 1 ns   range, 952 ps
=============  ============  ============  ============  ============
70             4.000         4.000         4.000         4.000
74             4.000         4.000         4.004         4.000
76             4.000         4.000         4.025         4.024
78             4.000         4.000         4.049         4.049
79             4.000         4.020         4.057         4.111
80             4.012         4.020         4.103         4.111
81             4.012         4.045         4.103         4.150
82             4.066         4.045         4.150         4.150
84             4.158         4.128         4.180         4.242
86             4.201         4.184         4.255         4.274
=============  ============  ============  ============  ============

At 82 cycles, the bound that the specification states for depth 24, both revisions miss the rate of one resolution every four cycles, and the sign-off goal on the figure stands open for the four levels of release 1.5. The base holds the rate up to 78 cycles at both periods and the range up to 70. The range's workload also carries range resolutions (one answer in 128), whose release steps take odd edges that page releases would otherwise use, which is the likely reason that its slots stay busy longer at the same round trip. That was not traced. Nothing was changed in the logic for this, since the rate near the bound is not part of the repair.
