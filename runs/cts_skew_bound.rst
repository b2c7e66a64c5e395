Skew bound on the clock tree
============================

The own clock check of run ``signoff_base`` found the registers that ports reach or drive spread over 41.3 ps at SS, against the specification's 30 ps. The earliest, ``u_forward_queue.forward_valid``, stands in the egress column, and the latest, ``u_tracker.slot_state[18][1]``, in the decision band. The tree was built with no skew limit of its own, so the tree builder could spend up to a tenth of the period on skew for timing, and it did so on the tracker's state registers.

The tree is now built with ``-max_skew 20 -may_skew 0`` (commit ``736125e``). The same RTL and floorplan, built to GDS in a scratch folder and checked with the own clock check on parasitics it extracted itself, gave:

==========================  ======================  ======================
figure (SS unless named)    ``signoff_base``        skew bound of 20 ps
==========================  ======================  ======================
port registers, spread      41.3 ps                 22.2 ps
port registers at TT, FF    27.5 ps, 22.5 ps        18.3 ps, 17.2 ps
all registers, spread       63.7 ps                 26.4 ps
mean insertion delay        260.0 ps                286.2 ps
setup, flow's final report  +17.1 ps                +20.1 ps
router violations           0                       0
==========================  ======================  ======================

The balanced tree is about 26 ps later on average, and setup in the flow's own report did not suffer (+20.1 ps against +17.1 ps). It went into the next whole sign-off run, ``signoff_skew``.
