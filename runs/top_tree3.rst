..
   ==========================================================================
   top_tree3.rst : marlin_iwb clock tree stage, third attempt (class 2)
   ==========================================================================

=========================================
marlin_iwb tree stage, lockup latch taps
=========================================

1 Cause
=======

On the third build the ``clk_core`` tree missed both limits of the
requirements on the routed layout: 664.8 ps of insertion against 595 ps,
and 142.0 ps of skew through the hierarchy against 100 ps at SS (own clock
tree check, record ``top_closing``). The tree stage's own figures already
put the register mean at 593.0 ps and the latest register at 628.0 ps on
estimates, while the builder's raw tree reached its registers between
324.3 and 514.3 ps.

2 How it was measured
=====================

The tree stage (``flow/marlin_iwb/cts.tcl``) was run in a scratch folder on
the third build's placed database (``3_2_place_dp.odb``, flow of commit
``fd1fa6e``, the partition views of that build), 4 threads, with a probe
after each step that reads the ``clk_core`` arrivals at SS on placement
estimates: registers (min, mean, max) and lockup latches (min, max). The
scratch copies of the scripts are not part of the repository; what was
kept is the last variant below.

3 Results
=========

Flow of ``fd1fa6e``, as built::

    PROBE raw     regs 5730 min 324.3 mean 405.4 max 514.3 | latches 56 min 391.0 max 525.7
    PROBE bal1    regs 5730 min 449.8 mean 478.3 max 512.1 | latches 56 min 470.0 max 539.9
    PROBE rehome  regs 5730 min 449.8 mean 478.3 max 494.9 | latches 56 min 470.0 max 539.9
    PROBE lift    regs 5730 min 449.8 mean 479.3 max 588.4 | latches 56 min 470.0 max 545.3
    PROBE bal2    regs 5730 min 529.6 mean 556.7 max 588.4 | latches 56 min 470.0 max 609.2

The step that lifts late latches onto the net above their leaf
(``lift_latches``) made ``u_counters``' registers 94 ps later (494.9 to
588.4 ps). A latch pin on a wide upper net changes the shape of that net's
estimated wire, and the leaves below it move. The second leaf balance then
raised every other leaf into the window below them, with 1,607 delay
stages, and the register mean rose by 78 ps. The insertion of the built
tree comes from this step.

Three variants of the latch step were run on the same database.

=====================================  ==========================  ================
latch step                             registers min / mean / max  latches max
=====================================  ==========================  ================
lift, as built                         529.6 / 556.7 / 588.4       609.2
lift only within 20 um of a pin        483.8 / 512.8 / 543.7       569.4
move onto the earliest leaf nearby     451.5 / 478.5 / 494.9       532.7
move onto leaf or delay-chain nets     466.4 / 499.2 / 528.7       537.2
buffer of its own on a tap nearby      451.7 / 478.5 / 495.1       498.3
=====================================  ==========================  ================

(figures after the second leaf balance). Any latch pin added to a shared
tree net moved that net's registers: 49 ps with the distance limit, and
34 ps on a delay chain, whose two-pin nets gained a 40 um branch. The last
variant (``tap_latches``) leaves every tree net as it was but for one
buffer input placed on an input pin that the net already reaches. Each
late latch gets a BUFx4 on the input of a tree or delay buffer of its own
tree within 60 um, chosen so that the tap's arrival plus the latch's
present offset from its leaf's input comes nearest the register mean. All
52 late latches found a tap. With it the whole stage ends at::

    PROBE final   regs 5730 min 464.1 mean 514.4 max 533.4 | latches 56 min 485.9 max 533.6

    u_port0/clk_core   373.1 ps  (target 358.4 ps, register mean less 156.0 ps)
    u_stage*/clk       441.4 to 467.6 ps (target 454.4 ps, a 60 ps lead)

against a register mean of 593.0 ps and a maximum of 628.0 ps for the stage
as built. The partitions' clock feeds reach their pins 1 to 11 ps after
their targets without delay stages, so the partitions' flops arrive
within 15 ps of the register mean. On these estimates the latest sink
arrives 94 ps earlier than before, and the spread from the earliest SRAM
pin to the latest latch is 92.2 ps.

4 What was kept
===============

``tap_latches`` replaces ``lift_latches`` in the tree stage (commit
``710cd40``). The full build on it is recorded in ``top_fourth.rst``.
