Macro clock pins on the register tree
=====================================

The clock tree is built with the 16 macro clock pins taken off ``clk``, so
that the tree builder does not give the macros a branch of their own, and the
pins are joined to the register tree once it is built. The tree is estimated
with M5's wire values and routed on M5 to M7. Both runs below start from the
placement of variant B of ``place_half_core.rst``, with the repair after the
tree at the slow and fast corners and a hold margin of 15 ps.

The tree itself has 492 buffers for 6,091 sinks, 8 levels at most, and a
latency of 229.8 to 251.4 ps at the slow corner (21.6 ps of skew)::

    [INFO CTS-0901]  Latency 229.8 - 251.4 ps, skew 21.6 ps, largest slew at a register 39.5 ps, wire 19359 um

Macros on the leaves
--------------------

In the first run each macro clock pin joined the leaf net whose buffer stood
nearest it. That version of the finishing script was replaced and is not in
the history. The repair after the tree read -2.4 ps, but at global route the
worst path missed by 51.8 ps::

     33.0  142.4  104.0  335.3 ^ clkbuf_leaf_44_clk/Y (BUFx3_ASAP7_75t_L)
           142.5    2.4  337.7 ^ u_tracker.write_busy$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_SL)
    ...
            22.5    0.4 1188.1 v u_residency.u_bank0.u_ram/addr_in[7] (fakeram_256x128)
    ...
            56.4   12.3 1201.9 ^ u_residency.u_bank0.u_ram/clk (fakeram_256x128)
          -51.8   slack (VIOLATED)

A macro clock pin loads 25 fF, about fifty register clock pins. The leaf that
took the clock pin of ``u_sharer_way2`` also clocks the tracker's
``write_busy``, and its BUFx3 then drove 33 fF with a slew of 142 ps, so that
register was clocked 136 ps after the residency macro that its path feeds.

Macros on buffers of their own
------------------------------

In the second run each macro gets a BUFx6f of its own in its pin channel, fed
from the net that feeds the nearest leaf buffer. The macro is then one buffer
below the same branch point as the registers around it, and no leaf carries a
macro's load.

==============================  ==============  ==============
Figure                          On the leaves   Own buffers
==============================  ==============  ==============
Setup WNS after the tree (ps)   -2.4            +9.3
Hold WNS after the tree (ps)    +15.0           +15.0
Hold buffers after the tree     7,398           4,444
Setup WNS, global route (ps)    -51.8           -6.2
Setup TNS, global route (ps)    -1,151          -44.6
Hold buffers at global route    1,957           1,251
Edges over adjusted capacity    166             113
==============================  ==============  ==============

No edge was over its raw capacity in either run. Most hold buffers sit on the
macro inputs, which need about 50 ps of hold, and on the scan paths, which
the functional constraints time at 1 GHz with ``scan_en`` left free.

Not met or not checked
----------------------

* The trunk rule of double width and spacing could not be kept within reach
  of pins: the router wrote about 1,000 um of the trunk as taper at the
  layers' least width.
* The macros of the north table row and the waiter queue are fed from leaves
  up to 52 um away, since few registers stand beside them. Their arrival is
  not reported apart from the registers.
