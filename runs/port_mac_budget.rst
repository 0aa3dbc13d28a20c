..
   ==========================================================================
   port_mac_budget.rst : partition MAC inputs counted from the clock edge
   ==========================================================================

=======================================
iwb_port MAC input hold budget
=======================================

In the first routed top (record ``top_route``) 2,906 of the top's 5,503 hold
buffers sat on the MAC inputs, on their way into a partition, and the top's
hold buffers took 10.56% of its cell area against the specification's 10%.
No top register takes a MAC clock, so the top's SDC counts the MAC inputs
from the clock edge at the top's port, and they may change at that edge.
The partition's flops take the clock only after one top buffer and the
partition's own ``rx_clk`` tree (231 ps at SS, 133 ps at FF). The
partition's SDC counted the same inputs from its mean register arrival, so
the delay that hold needs was missing from the partition and fell to the
top.

Fix
===

The partition's SDC now counts its MAC inputs from the ``rx_clk`` edge at
its pin, at most 640 ps after it (the top's 576 ps plus 64 ps of port buffer
and channel) and at least 20 ps before it (the top's clock buffer). Hold
repair then puts the delay inside the partition. The sign-off
configuration's bound for these inputs, against the mean arrival at SS,
became 0.380 ns (640 ps less the 231 ps tree, with room for the tree to
move). The change and its cases are in the review table (T1 to T4).

Two tries in the repair session alone came first, with the SDC unchanged.
Each set the inputs' minimum from the edge before hold repair.

========================================  ==========================================
try                                       result at SS, flow's final report
========================================  ==========================================
minimum from the edge, maximum left at    OpenSTA keeps one reference for both
640 ps                                    bounds, so the maximum moved to the edge
                                          too. Hold repair put five ``HB4xp67``
                                          (700 ps) on each input and setup missed by
                                          242.1 ps.
maximum 640 ps plus the mean, plain       2,256 buffers, setup -208.1 ps after
buffers before HB cells                   repair. Stopped.
SDC from the edge (the fix)               setup +14.2 ps, hold +4.3 ps at FF
========================================  ==========================================

Result
======

The partition was rebuilt from synthesis (the SDC feeds every stage). Its
pins and LEF did not change. The figures of the flow's final report are
given in the following table, before and after.

===========================  ==============  ==============
figure                       before          after
===========================  ==============  ==============
setup WNS at SS              +63.3 ps        +14.2 ps
hold WNS at SS, TT, FF       +25.8, +13.6,   +24.1, +12.0,
                             +5.9 ps         +4.3 ps
hold-buffer area             0.91%           2.82%
cells                        17,554          18,096
utilization                  50.05%          50.6%
``rx_clk`` insertion, SS     240 ps          241.0 ps max, 231.0 mean
===========================  ==============  ==============

The worst setup path now runs from ``rx_data[20]`` through five HB cells,
about 700 ps at SS, to its FIFO input register. Hold repair sized the chain
for FF, where the same cells are about three times faster, so the MAC inputs
keep only 14 ps of the setup margin that they had. The partition's whole
sign-off run on this database is recorded in ``runs/signoff.csv``.
