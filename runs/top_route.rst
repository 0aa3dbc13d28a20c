..
   ==========================================================================
   top_route.rst : marlin_iwb clock tree, repair, routing and GDS
   ==========================================================================

=======================================
marlin_iwb clock tree to GDS
=======================================

The top was taken from its placed database (run 3 of the placement record)
to GDS through the stages of ``flow/marlin_iwb`` (``make cts-top route-top
final-top gds-top``). Two sets of partition views were used, as the
partition was being routed at the same time.

==========================  ==========================================================
stages                      partition views (``build/iwb_port/views``)
==========================  ==========================================================
synthesis to the tree       written at 07:14 from the placed partition: the
                            ``clk_core`` pin carries the flops' lumped clock
                            capacitance (947 fF) and no insertion
repair                      read while the routed views were written (SS 09:23, TT
                            09:24, FF 09:25), so FF may be the earlier view
global route to the end     routed views of 09:23 to 09:25: ``clk_core`` pin 7.2 fF,
                            clock tree path 121 to 144 ps at SS
==========================  ==========================================================

The partition's abstract stays the one of 07:14 inside the top's database.
The routed partition moved five scan pins on its north edge off its M5
straps (``scan_in[7]``, ``scan_in[12]``, ``scan_out[4]``, ``scan_out[9]``,
``scan_out[14]``) by 0.05 to 0.24 um, so the top's wires end where those pins
were. The partition feeds were sized against the 947 fF pin and arrive early
on the routed views. The figures script adds the partition's own routed
insertion (156 ps for ``clk_core`` and 227 ps for ``rx_clk`` at SS) to each
clock pin. The SRAMs have a typical view only. Every figure that involves
the partitions is therefore an estimate until the top is rebuilt on the
routed views.

Clock tree
==========

The SRAM clock pins and the partitions' ``clk_core`` pins are taken off the
net before the tree is built, and the builder makes the register trees with
a BUFx12 root, BUFx4 to BUFx12, sink clusters of 20 within 30 um, clock wires
estimated on M5 and repaired long clock nets. It split ``clk_core`` into a
tree for the six bus clock gates and one for the 2,351 ungated registers.

Each partition and each port's three SRAMs then get their own feed from the
clock port, a chain of BUFx12 every 45 um (now 80 um) along the inner band and down the
gaps between the SRAM groups, with BUFx4 delay stages added at its end until
it reaches its target: the mean register arrival less the partition's own
insertion (156 ps), or less the 60 ps SRAM lead. A tap on the register tree
was tried first for the SRAMs and failed: the leaves beside the SRAMs already
arrive near the mean, and a higher level drives a long wire (the first try
put the SRAMs 68 to 440 ps late). The ``clk_fab`` tree is delayed at its
root to the mean ``clk_core`` arrival. The MAC clocks get one BUFx12 beside
their pin.

The following table gives the figures of the tree as routed, after the
post-tree repair, read on placement parasitics. Skew spans the register
clock pins, and the partitions' flops are their clock pin's arrival plus the
partition's own insertion.

==================================  ==========  ==========  ==========
figure                              SS          TT          FF
==================================  ==========  ==========  ==========
``clk_core`` registers, max         609.4 ps    478.5 ps    408.2 ps
``clk_core`` registers, mean        506.7 ps    387.8 ps    321.4 ps
``clk_core`` registers, skew        208.4 ps    177.3 ps    162.9 ps
SRAM lead on the mean               61.5 ps     60.5 ps     61.7 ps
partition flops, span               488-535 ps  361-398 ps  288-320 ps
``clk_fab`` registers, skew         93.5 ps     79.1 ps     76.2 ps
==================================  ==========  ==========  ==========

The SRAM lead and the partitions' place in the window came out as planned,
but the builder's own trees spread the top's registers over 208 ps, twice
the limit, and their latest register is 14 ps over the 595 ps insertion
limit. Each of its seven branches (the ungated registers and the six bus
clock gates) spreads over 100 to 170 ps by itself, so balancing the
branches' means against each other, which was tried first, gained nothing.

Tree settings were then tried on the same placement, one thread each, with
the results at SS in the following table. Every row but the first is without
the partition and SRAM feeds, which load the port and move every register
alike. The routed tree had long clock nets repaired and no trunk buffers.

=======================================================  ===========  =====  ======
builder settings                                         registers    mean   skew
=======================================================  ===========  =====  ======
as routed, with the feeds                                401-609 ps   507    208
no trunk buffers and no repair of long clock nets        417-736 ps   542    319
buffers every 40 um on the trunks                        369-582 ps   473    213
buffers every 60 um                                      367-560 ps   464    193
buffers every 100 um                                     339-515 ps   440    176
buffers every 150 um                                     328-542 ps   449    214
every 100 um, clusters of 30 within 50 um                314-528 ps   431    214
every 100 um, early leaves delayed into a 40 ps window   435-515 ps   461    80
=======================================================  ===========  =====  ======

The last row is now the flow's tree stage: each leaf buffer whose registers
arrive, on their mean, more than 40 ps below the latest leaf gets BUFx4 delay
stages ahead of it (443 stages), and the registers still early, mostly on
buffers that also drive the tree below, get their own (168 stages). Then
5,377 of the 5,714 registers lie within 440 to 480 ps. The feeds were also
given a buffer every 80 um instead of 45, which brought the eight partition
pins, undelayed, from 317 to 377 ps down to 322 to 336 ps, 5 to 18 ps under
their target. The whole tree stage, run on the routed partition views, gave
the following figures at SS on placement parasitics.

=======================================  ====================
figure                                   value at SS
=======================================  ====================
``clk_core`` registers                   451 to 553 ps, mean 495
partition clock pins                     325 to 336 ps
partition flops, with 156 ps inside      481 to 492 ps
SRAM clock pins                          416 to 444 ps
``clk_fab`` registers                    463 to 542 ps, mean 506
=======================================  ====================

The registers span 102 ps and the SRAM pins lead their mean by about 65 ps,
so the window through the hierarchy is 137 ps (416 to 553 ps), over the
100 ps limit by the registers that arrive late in their own leaf and by the
spread of the SRAM feeds. This tree has not been
routed: the database below was built with the tree of the first row.

Repair
======

Setup repair after the tree took the worst setup slack from -317 ps to
-27 ps at SS, on placement parasitics. The worst path at the start was the
enable of bus 1's bus clock gate, whose clock pin the builder's gate tree
reaches about 250 ps ahead of the registers that launch the enable. Hold
repair with the HB cells freed found 3,807 endpoints and inserted 5,503
``HB4xp67`` buffers, 561.6 um2 or 10.56% of the cell area, over the 10%
limit. Traced forward to their first load, they sit on three kinds of path.

=====================================================  =======
first load after the hold buffers                      buffers
=====================================================  =======
an input port's buffer, mostly on MAC data             1,850
a partition's MAC input (``rx_data``, ``rx_empty``)    1,056
scan input of a top flop (``SI``)                      1,220
data input of a top flop (``D``)                       954
other gates                                            423
=====================================================  =======

The MAC inputs carry no hold budget: their minimum input delay is 0 from
the MAC clock's edge at the block pin, since no top register is on that
clock, while the partition's flops capture about 230 ps later behind the
partition's own tree. Every MAC bit then needs that much delay at the top.
The scan and data inputs follow the register skew. The first repair stopped
in legalization on one repair buffer that fell over a partition, 40 um from
a free site::

    [ERROR DPL-0036] Detailed placement failed.

and legalization now allows a displacement of 2,000 sites by 400 rows.

Routing
=======

The global route with the derating of the congestion estimate (0.25 on every
layer) took about 50 s a rip-up round and had not converged after seven, so
it was stopped. With 0.25 on M2 to M4 and 0.10 on M5 to M7 it reached no
overflow after ten rounds, in 6 min 55 s on six threads::

    Total         16333725       2551886           15.62%             0 /  0 /  0

Detailed routing on M2 to M7 (five threads) took 1 h 14 min, 31 min of it
in the first pass, which left 17,516 violations, mostly M2 end-of-line
keep-outs and shorts. The second and third passes left 1,771 and 1. The
last is a spacing to an obstruction at the notch's west side, on the M4
scan pins of the block::

    violation type: Metal Spacing
      srcs: obstruction: ... net:net27645
      bbox = (231.0590, 279.3600) - (231.1200, 279.3840) on Layer M4

Results
=======

The final figures were read on parasitics extracted with the kit's rules,
each corner reading the one SPEF, with the routed partition views. The
following table gives them beside the figures after repair.

==================================  ===============  ===============
figure                              after repair     final
==================================  ===============  ===============
setup WNS at SS                     -22.6 ps         -169.8 ps
setup TNS at SS                     -149.2 ps        -11,772.6 ps
hold WNS at SS                      +7.7 ps          -55.1 ps
hold WNS at TT                      +11.5 ps         -57.4 ps
hold WNS at FF                      +6.1 ps          -60.8 ps
``clk_core`` registers at SS        401 to 609 ps    369 to 594 ps
``clk_core`` register skew, SS      208.4 ps         225.6 ps
SRAM lead at SS, TT, FF             62, 61, 62 ps    30, 36, 41 ps
partition flops at SS               489 to 535 ps    483 to 552 ps
``clk_fab`` register skew, SS       93.5 ps          87.9 ps
MAC clocks, partition flops at SS                    258 to 260 ps
hold buffer area                    10.56%           10.56%
cell area                           5,321 um2        5,321 um2
global route overflow                                0
router violations                                    1
==================================  ===============  ===============

The worst setup path is the read valid of a port's staging
(``u_stage5/credit_ret``), which masks every SRAM output bit in the bus
select, to bus 1's bus register: it is launched by a register at the late
end of the tree and captured at the early end. The worst hold path at FF is a
scan link from bus 1's bus register to bus 0's, 134 ps apart in the tree.
The lead on the SRAMs fell from 60 to 30 ps at SS because the routed
partition views made the port's load lighter and moved every register
earlier, while the SRAM feeds had been balanced with the old load. Both
timing and the hold-buffer share rest first on the register skew, which the
flow's new tree stage cuts from 208 to 102 ps, and on the MAC input budget.

The GDS was streamed by the flow's ``def2stream.py`` with the platform's
KLayout technology, whose LEF and DEF layer mapping it takes, and the cells
kept as instances of the kit's layouts and of the partition's GDS of 09:22. The
fakeram abstracts have no layout and stay empty cells.

Tree stage after this run
=========================

The routed database above was built by an earlier version of the tree
stage, with feed buffers every 45 um, no trunk buffers and no balancing of
early leaves. The committed ``cts.tcl`` and ``clock.tcl`` add trunk buffers
every 100 um, feed buffers every 80 um and delay stages on early leaves and
registers. On the routed partition views that tree spreads the top's
``clk_core`` registers over 451 to 553 ps (skew 102 ps) with the partition
pins within 11 ps of each other and an SRAM lead of about 65 ps, but the
window through the hierarchy is still 137 ps. It has not been routed, so a
rebuild with ``make`` does not give the GDS recorded here.

Two further causes remain. The MAC inputs carry a minimum input delay of 0
at the top pins while the partition's flops capture about 230 ps behind its
own tree, so every MAC bit needs that much hold delay at the top; 2,900 of
the 5,503 hold buffers sit there. The routed partition moved five of its
north scan pins by up to 0.24 um after the top's database was made, so LVS
of this GDS is expected to show opens on them.
