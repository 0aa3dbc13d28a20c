..
   ==========================================================================
   top_fifth.rst : marlin_iwb fifth build, on the signed-off partition
   ==========================================================================

===================================
marlin_iwb fifth build
===================================

1 Cause
=======

The fourth build's top (record ``top_fourth``) failed its sign-off on
setup at three of bus 0's bus registers (-10.2 ps), on the skew of four
``clk_core`` port registers (43.9 ps against 42.7 ps), on slew at 8 pins
(349.6 ps against 320 ps) and on the partition's verdict. The partition
has since been signed off with its shift hold ECO stage (record
``port_eco``), whose timing views differ from the fourth build's, so the
top was built again from synthesis with a fix for each of its own misses.

2 What was built
================

``make gds-top image-top`` at 12 threads from synthesis, on the partition
of record ``port_eco``, with the top's flow of commit ``f859064``:

* Slew: the repair stage puts a BUFx4f_R halfway on each net that a
  partition output drives to loads more than 80 um from its pin, along the
  path that leaves the pin outward and runs first along the partition's
  edge (775 buffers). The nets that missed on the fourth build carried
  5.4 kOhm and 38 fF in the extraction (cell_data[585]: 72 segments,
  5,369.5 Ohm, 38.4 fF over 89.3 um of pin distance), about 205 ps of RC,
  where the wire estimate reads 32 Ohm and 0.17 fF a micron; a BUFx12f on a
  like net read 356 ps at its far pin. The buffers are kept out of the
  setup and hold repairs of the repair and global route stages, which
  would take them out on paths that the estimate reads as short.
* Setup: the ECO's setup repair aims 25 ps above zero (was 12 ps). The
  fourth build's second round met setup with its 12 ps margin, and its
  reroute left bus 0's select path at -10.2 ps, a loss of 22 ps.
* Port-register skew: the ECO gives delay stages to a leaf whose registers
  arrive one whole stage (26 ps) before the register mean, where it took
  one and a half. In sign-off's reading of the fourth build,
  ``u_bus1.wb_valid`` (leaf ``clkbuf_leaf_142_clk_core_regs``) was 43.9 ps
  before the port registers' mean; the ECO had measured that leaf less
  than 39 ps early and left it.

3 Results
=========

The flow's figures at each step: setup at SS, hold in ``func`` at SS / TT
/ FF, skew and latest arrival of ``clk_core`` through the hierarchy at SS
(SRAM pins, partition flops and lockup latches counted), and the
hold-buffer share of cell area:

==========================  =========  =====================  ===============  ============
step                        setup WNS  hold WNS SS / TT / FF  skew, latest     hold buffers
==========================  =========  =====================  ===============  ============
post-tree repair            0.0 ps     +12.0 / +11.6 / +5.7   97.9, 543.5 ps   4.55%
global route, repaired      -51.0 ps   -24.2 / -31.0 / -44.0  148.3, 615.2 ps  4.57%
detailed route, extracted   -47.5 ps   -24.4 / -27.9 / -35.8  122.5, 565.8 ps  4.57%
round 1, ECO view           0.0 ps     +22.6 / +16.7 / +10.0  114.4, 565.8 ps  6.00%
round 1, rerouted           -69.3 ps   +16.6 / +5.7 / -18.0   112.3, 568.3 ps  6.08%
round 2, ECO view           0.0 ps     +26.8 / +17.4 / +10.0  112.3, 568.3 ps  6.19%
==========================  =========  =====================  ===============  ============

The first round gave 87 delay stages to early latches and leaves (31 on
the fourth build), ``clkbuf_leaf_142_clk_core_regs`` among them at
30.3 ps early. Its reroute lost 69.3 ps of setup (113.6 ps on the fourth
build), worst at ``u_counters.counts[7][131]``. The second round's setup
repair, sizing and threshold swaps only, met zero and left 20 endpoints
inside its 25 ps margin (RSZ-0062).
