Tracker depth
=============

``TRACKER_DEPTH`` is the one sizing parameter of the design, planned at 16 with any value from 8 to 24 accepted. The first synthesis of the full RTL at depth 16 gave 22,252 cells (see ``synth_first.rst``), 48% of the estimated 46,000 for the base revision. A trial synthesis at depth 24 of the same RTL gave 27,723 cells. Both fall short of the estimate, and depth 24 comes nearest it, so the depth was set to 24 (commit ``cb60285``). Every slot added is a working outstanding shootdown, which lets the invalidation round trip grow to 96 cycles at one resolution every four cycles.

The tracker's release scheduler was reworked after that decision, and the frozen RTL (commit ``e43a786``) synthesizes to 32,596 cells at depth 24, of which 6,594 are registers. That is 71% of the estimate and 35% of the specification's ceiling of 92,000 cells. No logic was added to reach a size.

======================  ========  =========  ===========================
RTL                     depth     cells      registers
======================  ========  =========  ===========================
``3e6bc43``             16        22,252     5,195
``3d00779``             24        27,723     not recorded
``e43a786`` (frozen)    24        32,596     6,594
======================  ========  =========  ===========================

The counts come from synthesis with the flow's settings (slow corner, LVT and SLVT cells, registers kept), as the runs table records them.
