..
   ==========================================================================
   top_tree4.rst : marlin_iwb tree stage on the closing run's placement
   ==========================================================================

==========================================
marlin_iwb tree stage, late channel leaves
==========================================

1 Cause
=======

On the closing run's placement (record ``closing_run``) the top's tree
stage built a ``clk_core`` tree about 40 ps later than the fifth build's
from the same flow: register mean 558.2 ps and latest sink 585.1 ps at SS
on estimates, against a latest of 543.5 ps on the fifth build. Its first
leaf balance aimed high::

    [INFO FLW-0056] clk_core round 0: 351 leaves, target 534.2 ps, 1666 delay stages.

The target is the latest leaf less 30 ps. A probe on the stage's input
(``3_2_place_dp.odb``, the builder's tree before any balance, 3 threads)
listed the 366 leaves by the mean arrival of their registers:

=================================  ==============  =====  ==========
leaf                               location (um)   sinks  mean (ps)
=================================  ==============  =====  ==========
``clkbuf_leaf_169_clk_core_regs``  89.2, 12.8      19     564.2
``clkbuf_leaf_168_clk_core_regs``  89.6, 33.4      3      553.0
``clkbuf_leaf_167_clk_core_regs``  89.9, 76.9      3      541.6
``clkbuf_leaf_0_clk_core_regs``    83.4, 92.3      12     540.7
``clkbuf_leaf_166_clk_core_regs``  117.8, 89.1     2      538.8
mean of all 5,786 sinks                                   410.9
=================================  ==============  =====  ==========

All five hang behind two wire buffers that the builder's own net repair
added (``wire25458`` at 314 ps, ``load_slew25457`` at 403 ps). The first
three lie in the channel between ``u_port4`` and ``u_port0`` (x 83.8 to
95.5 um), at its closed south end. Their registers are ``u_stage4``'s
configuration registers (``cfg_xoff``, ``cfg_xon``, ``cfg_merge_wait``),
which the placer puts beside the partition pins that they drive: each
partition has its configuration pins at the south end of its east edge
(y 9.4 to 27.8 um), and every such channel holds the same registers.

The fifth build had the same pins and flow; what placed it differently is
not known, since its databases were not kept. The inputs that changed are
the partition's timing views (new layout, and the 320 ps ``max_transition``
on every input), which the top's placement and repair read.

2 Trials
========

Each trial ran the tree stage on the same placed database in a scratch
folder, 3 threads. The figures are the stage's own, at SS on placement
estimates: registers (lockup latches included) and the earliest SRAM clock
pin, whose difference to the latest sink is the skew through the
hierarchy as the stage sees it.

==========================================  =============================  ==========  ==============
tree stage                                  registers min / mean / max     first SRAM  through hier.
==========================================  =============================  ==========  ==============
as built                                    525.1 / 558.2 / 585.1          494.7       90.4
leaves 100 ps after the mean fed from root  463.2 / 498.0 / 547.1          434.6       112.5
the same, late latches tapped again         457.9 / 498.2 / 547.1          434.6       112.5
the same, one more balance to the latches   460.0 / 512.8 / 563.7          449.6       114.1
==========================================  =============================  ==========  ==============

Feeding the six late leaves from the root along the partitions' feed paths
(5 or 6 BUFx12 each) lowered the first balance's target to 469.9 ps (666
delay stages) and the whole tree by 60 ps. The lockup latches, which the
as-built tree had lain inside its raised register window, then stood 35 to
50 ps above the register mean: ``scan_lockup_75`` on a channel leaf
between ``u_port2`` and ``u_port3`` found no tap, and the taps of
``scan_lockup_125``, ``94`` and ``110`` north of ``u_port7`` drive 30 to
60 um of wire. Tapping the latches again put 17 of 18 on new taps but
loaded ``u_counters``' tree nets (541.9 ps). A last balance that counted
the latches raised the latches with the leaves (``scan_lockup_126`` from
535.1 to 563.7 ps).

3 Placement trial
=================

The same stages from global placement, with the closed south ends of the
five south channels held free of cells during global placement (below
their last 24 um, ``FLW-0041``), moved the configuration registers to the
channel mouths. The tree stage then gave:

==========================================  =============================  ==========  ==============
tree stage                                  registers min / mean / max     first SRAM  through hier.
==========================================  =============================  ==========  ==============
channel ends held free                      469.4 / 512.4 / 547.0          448.4       98.6
the same and the west channel beside        384.8 / 520.1 / 554.7          453.9       169.9
ports 5 to 7 held free as well
==========================================  =============================  ==========  ==============

The first balance aimed at 482.6 ps with 667 delay stages, and every late
latch found a tap (54 of 54). The latest sinks are ``scan_lockup_75``
(547.0 ps, in the margin strip south of ``u_port2``), ``u_counters``
registers (542.9 ps) and ``u_stage6``'s configuration registers in the west
channel (535.2 ps). These are the fifth build's figures again (97.9 ps and
543.5 ps after its repair stage). Holding the west channel as well spread
the tree and was not taken.

4 Outcome
=========

None of the tree-stage variants is taken: each lowers the insertion by 20
to 40 ps but spreads the sinks through the hierarchy to 112 to 114 ps on
estimates. The closing run's top, built with the tree as it was, read
612.9 ps of insertion and 108.9 ps through the hierarchy at SS in its first
ECO round's view (after 132.1 ps on the routed extraction), so it was
stopped during that round's reroute.

The channel ends were then held free in the top's global placement stage
(``flow/marlin_iwb/global_place.tcl``, commit ``9d040ed``), and the top was
started again from that stage (section 5).

5 Second build and the moved registers
======================================

On the second build (record ``closing_run``, section 5) the routed
extraction read 618.6 ps latest and 192.4 ps through the hierarchy at SS.
Held out of the channel end, ``u_stage2``'s configuration registers had
settled in the 6.5 um margin strip south of ``u_port2`` (x 347 to 351 um),
with ``scan_lockup_75``, and their leaf was again reached through two wire
buffers (``max_length25162`` at 443, 47 um). The tree stage had shown that
latch at 547.0 ps on estimates, and the routed wire added 72 ps.

A placement region for each stage's configuration registers stopped global
placement (``GPL-0304``, divergence at the first iteration, with 2 x 2 bins
in an 11.7 x 24 um region). The stage now moves each stage's 23
configuration registers to the middle of the open last 24 um of the
channel beside its partition after global placement, before the chains are
stitched (``FLW-0042``), and the detailed placement legalizes them. On the
same database the tree stage then gave:

==========================================  =============================  ==========  ==============
tree stage                                  registers min / mean / max     first SRAM  through hier.
==========================================  =============================  ==========  ==============
channel ends held free, registers moved     474.4 / 517.1 / 543.0          453.7       89.3
==========================================  =============================  ==========  ==============

The latest sinks are ``u_stage7``'s pointers at the north end of the west
leg (543.0 ps), and no sink lies in the margin strip. This is the best of
the trials on both figures, and it is in the flow; no route has been built
with it yet. The scratch copies of the scripts are not part of the
repository.

6 Late leaves and latches in the ECO's first round
==================================================

The third closing top (record ``closing_run``, section 6), built with the
registers moved, read 570.6 ps latest and 142.4 ps through the hierarchy at
SS on its routed extraction, and 123.0 ps after its first ECO round. The
latest sinks in that round's view (a probe of the round's database, its
routed nets extracted and the edited ones estimated; mean 502.5 ps over
5,730 registers at SS) were:

======================================  =====  ==========  ===================================
sink                                    count  mean ps     ahead of it
======================================  =====  ==========  ===================================
``scan_lockup_75``                      1      565.0       its tap, beside it
``u_bus0`` valid copies, leaf 138       8      558.3       three delay stages of the tree stage
``u_stage2`` configuration, leaf 156    19     556.9       two delay stages
``u_stage2/credit_ret``                 1      556.3       three delay stages
``scan_lockup_74``                      1      555.3       leaf 169, 2.6 um away
``scan_lockup_73``                      1      546.8       its tap, 35 um away
``u_bus0`` bus registers, leaves 0, 1   12     538 to 541  a wire buffer of the gated tree
======================================  =====  ==========  ===================================

The delay stages are those that the tree stage's leaf balance put ahead of
leaves that its placement estimates read early. The branch above them,
``clkbuf_4_8_0_clk_core_regs`` (BUFx12, five loads), took 100 to 120 ps
from its input to theirs on the routed wires. ``scan_lockup_74`` arrived
80 ps after the input of its leaf buffer, at the far end of that leaf's
routed net.

The first round now has a pass between its clock edits and its early-sink
pass (``flow/marlin_iwb/eco.tcl``). A leaf, a single register or a lockup
latch more than one delay stage (26 ps) after the register mean loses the
delay stages beside it (a tree buffer that drives it alone, within 10 um),
as many as bring it nearest the mean. A late latch with no such stage gets
a tap of its own on the input pin of a nearby tree buffer (within 20 um,
not a partition or SRAM feed), chosen so that the latch lands within 30 ps
of the mean plus 10 ps, taking 60 ps from the tapped pin to the latch.
That figure came from the trials: a latch behind a new tap read 60 to 67
ps after the tapped pin.

The pass was tried on the third top's routed database (``5_route.odb``),
in a scratch build folder at 3 threads while the build went on. Each
trial ran the whole first round, and its figures are from the round's own
report. A first form with the stages alone read 111.7 ps at SS. A first
tap rule, which took the latch's present offset from its driver's input,
hung two latches on partition feeds 100 ps early and was stopped; the
feeds are now barred and the tap must land within a window.

==========================================  ==============  ==============  ==============
through the hierarchy, ps                   SS              TT              FF
==========================================  ==============  ==============  ==============
as built (commit ``3fc70d2``)               123.0           127.3           126.8
stages out, 3 latches by present offset     111.7           114.1           115.2
stages out, taps one stage after the pin    113.9           102.3           99.8
stages out, taps 60 ps after pin (taken)    101.9           97.4            97.4
==========================================  ==============  ==============  ==============

The pass taken took out 13 stages (``FLW-0109``) and tapped five latches
(``FLW-0111``); the round's early-sink pass then added 89 stages, against
86 as built. The registers alone read 73.4 ps at SS, against 92.6 ps. The
round's setup (0.0 ps at SS) and hold (+24.9, +17.3, +10.0 ps at SS, TT
and FF) are as built. The latest sinks left are ``u_bus0``'s bus registers
behind the gated tree's wire buffer (538 to 541 ps), and the earliest is
still the SRAM pins of ``u_stage1`` (444 to 451 ps on the probe; 447.6 ps
in the round's report). The later stages were not run on the trial, so no
routed figure comes with it: the reroute moved the as-built figure from
123.0 to 118.9 ps. The build being signed off in this session has the first
round as built. Section 7 has the pass routed, where it failed; it is no
longer in the flow.

The first round was run once more on the same routed database with the
committed script, which also moves clock buffers beside their registers
from 60 ps of slew at SS instead of 70 (record ``closing_run``, section 6).
It moved ``wire25228`` (64.4 ps at SS on the routed extraction) 93.5 um to
``u_reset_fab``'s two flops, with the eight fabric leaves as before
(``FLW-0071``: 9 leaves). The ``clk_core`` figures came out as in the
taken row above (101.9, 97.4 and 97.4 ps), and the ``clk_fab`` registers
read 14.6 ps of skew at SS, against 34.8 ps. The round's view does not
report clock-pin slew.

7 The late-sink pass routed, and taken out again
================================================

The build started at 18:32 from the first ECO round with the pass (record
``closing_run``, section 6) read, after that round's reroute, 634.0 ps
latest and 189.8 ps through the hierarchy at SS (against 563.9 ps and
118.9 ps as built). A probe of its split database found the leaves whose
stages the pass had taken out behind new ones: the round's early-sink pass,
which runs after it, read them 72 to 103 ps before the mean and added 3 to
4 stages to each (``FLW-0082``: leaves 138, 156 and 157 and
``u_stage2/credit_ret``; ``FLW-0081``: ``scan_lockup_75``, 3 stages), and
routed they arrive 594 to 634 ps. The trials of section 6 showed the same
lines, and the round's own view, which reads the edited nets on placement
estimates, hid them. The routed reading of those leaves before the pass put
them 50 to 66 ps late; after the pass the estimate put them 72 to 103 ps
early, a swing of about 130 ps where two stages were worth about 52 ps, so
the estimate of the nets that the pass touched is far off. The cause was not
traced further. The pass is taken out of the flow again; the figures of
section 6 stand as a trial that the route did not confirm. The build was
stopped after that reading. A pass of this kind needs the early-sink pass
to leave the leaves that it lowered alone, or both to measure the edited
nets on routed wires.


8 A clock trim by threshold flavour, on the last route
======================================================

The threshold stage (``flow/marlin_iwb/eco_vt.tcl``) changes flavours only
and routes nothing, so its figures are read on the extraction of the last
route and stay valid for the layout that is signed off. A probe of the
closing run's third top (its final database, the flow's own extraction,
one session at SS; the probe script is a scratch copy and not part of the
repository) listed the latest top sinks of ``clk_core``, against SRAM
clock pins from 458.1 ps (``u_stage5``) to 491.5 ps:

======================================  =====  ==========  =========================================
sink                                    count  latest ps   path above it
======================================  =====  ==========  =========================================
``scan_lockup_75``                      1      573.9       its tap, leaf 156's first delay stage
``u_bus0`` valid copies, leaf 138       8      566.7       three BUFx4_L delay stages
``u_stage2`` configuration, leaf 156    19     565.9       two delay stages
``u_stage2/credit_ret``                 1      565.0       three delay stages
``u_stage2`` configuration, leaf 157    4      558.2       two delay stages
``scan_lockup_74``                      1      556.5       leaf 169 behind two wire buffers
======================================  =====  ==========  =========================================

All of the first five hang below ``clkbuf_4_8_0_clk_core_regs`` (43 sinks).
The stage now trims the tree at both ends of the spread before its setup
and hold swaps: the buffers on the path of the latest sink go one flavour
faster (L to SL), those on the path of the earliest one flavour slower (L
to R), nearest the sink first, and a swap stays only where the skew through
the hierarchy falls (or stays and fewer sinks crowd its ends), hold stays
at or above the lower of its figure at the start and 5 ps, and setup at SS
stays at or above the lower of its figure at the start and zero, less
10 ps. The stage's setup and hold swaps then repair the paths that moved.
Buffers above more than 512 sinks keep their flavour. The sinks are read
as the project's clock-tree script reads them, on the rising edge, with
each partition's flops from its ``clk_core`` pin plus the partition's own
spread (150.4 to 167.8 ps at SS, 85.9 to 98.4 ps at FF).

Trials on the third top's last routed database (``5_eco2``, its own
extraction), in a scratch build folder at 3 threads:

==============================================  ============  ============
stage's reading through the hierarchy, ps       SS            FF
==============================================  ============  ============
before the trim (the script later read          108.6         113.7
110.4 and 115.0 ps on this layout)
trim, buffers above 64 sinks kept, no setup     89.0          98.8
allowance (12 swaps)
trim as committed (15 swaps)                    89.0          93.3
==============================================  ============  ============

A first form that read each latch on its active edge stopped at 98.4 and
111.8 ps: the project's script reads a lockup latch on its rising edge. In
the second row, the swaps that were refused moved setup at SS by 0.1 to
7 ps on paths that missed before the stage's own setup swaps, which the
allowance now admits. The committed form took 12 delay stages and leaf
buffers under ``clkbuf_4_8_0`` to SL, that buffer and
``clkbuf_2_2_0_clk_core_regs`` (238 sinks) to SL, and two buffers of
``u_stage1``'s SRAM feed and ``clock_feed_stage4_2`` to R. The stage's
setup swaps (100 cells faster) and hold swaps (4 slower) followed. A fresh
session on the written database, read on the same extraction, found setup
0.0 ps at SS (lockup latches that borrow), 45.7 ps at TT and 116.7 ps at
FF, and hold +17.8, +15.1 and +6.1 ps at SS, TT and FF, as before the trim.
These trials carry no sign-off figure. The closing run's fourth top
(record ``closing_run``, section 7) was built with the trim: on its own
last route the stage read 104.6 and 108.1 ps before the trim and 89.5 and
87.9 ps after 14 swaps, and on the parasitics of that top's sign-off run
the project's clock-tree script read 93.1 ps at SS and 89.4 ps at FF
through the hierarchy, insertion 557.4 ps, against 100 and 595 ps. Its
sign-off found setup 0.0 ps at SS and hold +4.1 ps at FF.
