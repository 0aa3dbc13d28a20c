..
   ==========================================================================
   top_fourth.rst : marlin_iwb fourth build, from synthesis on a new partition
   ==========================================================================

===================================
marlin_iwb fourth build
===================================

1 Cause
=======

The third build (record ``top_closing``) left the sign-off misses listed
there and the project's clock tree check at 664.8 ps of insertion and
142.0 ps of skew. The partition's flow of record ``port_rx_tree3`` had been
merged without a top built on it. This build takes both levels through
their whole flows on one set of changes, each from a cause found in the
third build's reports.

2 What was built
================

Partition, ``make views-port`` at 8 threads from its floorplan stage
(synthesis unchanged), commit ``a01d444``:

* The flow of record ``port_rx_tree3``.
* The output buffers toward the top's stage (``cell_*``, ``evt_*``) are
  BUFx4f_R, where BUFx2_R drove the top's 31 to 38 fF wires with about
  260 ps of transition at SS and sign-off read up to 360 ps at the far
  pins. The view's transition at 23 fF fell from 168.1 to 87.8 ps.

Top, ``make gds-top image-top`` at 12 threads from synthesis, commit
``6112bdd``:

* The tree stage gives each late lockup latch a buffer of its own on a tap
  nearby, in place of lifting it onto the net above its leaf (record
  ``top_tree3``).
* The post-tree slew repair leaves leaf clock nets alone; a wire buffer
  there had given ``u_reset_fab.stage1_n`` 63.4 ps of clock-pin slew at TT.
* ``scan_in[128]`` to ``[131]`` get a port buffer where their net reaches a
  flop directly (``scan_in[131]`` on this layout).
* The ECO's slew repair aims 20% below the limit.
* Every stage that repairs on routes or extraction reads the SDC again
  once the wires are estimated or extracted. The SDC chooses the reference
  register of each port budget from the arrivals at the time it is read.
  On the third build's final database, read before the extraction, it put
  the budget of ``wb0_data[482]`` 38.8 ps later than sign-off; read after
  it, a session with SS alone gave -2.50 ps, sign-off's figure::

      AMA before_spef u_bus1.bus_cell_n[247]$_DFF_P_/CLK   slack +169.33
      AMA after_spef  u_bus1.out_cell_n[353]$_DFF_P_/CLK   slack  -13.87
      AMA reread      u_bus1.out_cell_n[353]$_DFF_P_/CLK   slack   -2.50

  (a three-corner session read +24.94 ps with the SDC read before the
  extraction and -3.74 ps read after it.)

3 Results
=========

Partition, final stage on extracted wires: setup +57.6 ps at SS, hold
+32.3 / +17.6 / +9.0 ps at SS / TT / FF, ``clk_core`` insertion 156.8 ps
mean at SS (skew 16.2 ps), ``rx_clk`` insertion 215.4 ps mean (skew
57.2 ps), hold buffers 5.31%. MAC inputs counted from the edge: hold
+16.1 ps at FF; counted from the mean: setup +18.2 ps at SS.

Top, the flow's figures at each step, setup at SS, hold in ``func`` at
SS / TT / FF, skew and latest arrival of ``clk_core`` through the hierarchy
at SS (SRAM pins, partition flops and lockup latches counted), and the
hold-buffer share of cell area:

==========================  =========  =====================  ===============  ============
step                        setup WNS  hold WNS SS / TT / FF  skew, latest     hold buffers
==========================  =========  =====================  ===============  ============
tree stage, estimates                                         latest 561.5 ps
post-tree repair            0.0 ps     +14.1 / +10.6 / +6.1   95.1, 559.9 ps   5.70%
global route, repaired      -13.8 ps   -27.8 / -32.6 / -44.3  173.9, 662.6 ps  5.69%
detailed route, extracted   -42.9 ps   -27.2 / -27.7 / -33.9  134.7, 596.9 ps  5.69%
round 1, ECO view           0.0 ps     +17.0 / +13.9 / +10.0  126.5, 596.9 ps  6.76%
round 1, rerouted           -113.6 ps  +5.5 / -5.3 / -16.2    123.2, 592.8 ps  6.84%
round 2, ECO view           0.0 ps     +20.2 / +15.1 / +10.1  123.2, 592.8 ps  6.88%
final, extracted            -10.2 ps   +19.9 / +12.3 / +3.5   122.1, 591.3 ps  6.89%
==========================  =========  =====================  ===============  ============

Against the third build (final: skew 164.7 ps, latest 677.6 ps, hold
buffers 8.66%), the tree ends 42.6 ps tighter and 86.3 ps shorter, with
1.77 points less hold-buffer area. The SRAM clock pins lead the register
mean by 47.9 ps at SS and 44.5 ps at FF. The partitions' flops spread over
66.8 ps at SS among the eight partitions, the feeds of the partitions far
from the root reaching their pins later once routed than the tree stage
estimated. Three endpoints miss setup at the flow's final figures, worst
-10.2 ps from ``u_bus0.g_copy[2].u_copy/read_valid[1]`` to
``u_bus0.bus_cell_n[340]``: bus 0's select copy to its bus register, which
the second round repaired by sizing with a 12 ps margin and the reroute
then lost. Every route ended with no violation. The final database has
36,445 cells and 5,304.4 um2 of cell area, 10.6% of the cells SLVT.

The first ECO round's reroute lost 113.6 ps of setup where the third
build's lost 41.3 ps; why was not traced.

4 Sign-off
==========

``make signoff-port`` (recorded, 3 threads) on the partition gave::

    FAIL  rebuilt      1 of 6 items passed
    FAIL  slack        34 of 36 items passed
        fail hold/shift/TT: -0.002088 ns (at least 0), scan_in[8] to fifo.entry[4].stored[60]$_DFF_P_/SI; 1 of 4406 endpoints miss
        fail hold/shift/FF: -0.009294 ns (at least 0), scan_in[8] to fifo.entry[4].stored[60]$_DFF_P_/SI; 5 of 4406 endpoints miss
    SIGNOFF FAIL iwb_port (not signed off): 26 passed; failed: slack, rebuilt

The committed views were those of the earlier partition; they were renewed
after the run (commit ``b931e54``). The shift hold miss and an attempt at
it are in record ``port_shift4``.

``make handoff-top`` and ``make signoff-top`` (recorded, 12 threads, 14:40
to 16:10 UTC) on the top gave::

    FAIL  electrical   11 of 14 items passed
        fail slew/func/SS: 8 pins over; worst u_stage2/place23362/A 0.3496 ns (at most 0.32)
    FAIL  slack        41 of 43 items passed
        fail setup/func/SS: -0.010182 ns (at least 0), u_bus0.g_copy[2].u_copy/read_valid[1]$_DFF_P_/QN to u_bus0.bus_cell_n[340]$_DFF_P_/D; 3 of 17682 endpoints miss
    FAIL  clocks       12 of 14 items passed
        fail port_skew/func/SS/clk_core: 0.043862 ns (at most 0.042667), u_bus1.wb_valid$_SDFF_PP0_/CLK at 0.489, mean 0.5329; 4 of 1149 port registers over
    FAIL  levels       0 of 1 items passed
        fail iwb_port: build/signoff/iwb_port/report.json says FAIL
    SIGNOFF FAIL marlin_iwb (not signed off): 26 passed; failed: slack, clocks, electrical, levels

The other failed items named the pending rows of the third build's misses
that no longer fail (output setup, clock-pin slew, the port buffer), which
were then removed. Hold and output hold pass in both modes, worst +3.5 ps
at FF; IR drop is 0.62% on VDD and 1.55% on VSS; power is 126.4 mW on the
workload at TT. The comparison with the third build is given in the
following table.

==============================  ======================  ======================
sign-off item                   third build             fourth build
==============================  ======================  ======================
setup at registers, SS          met                     -10.2 ps, 3 endpoints
output setup at SS              -2.5 ps, 2 ports        met
hold, func and shift            met, +5.9 ps at FF      met, +3.5 ps at FF
slew at SS                      8 pins, 360.0 ps        8 pins, 349.6 ps
clock-pin slew at TT            2 pins, 63.4 ps         met
port-register skew, clk_core    55.3 ps, 47 registers   43.9 ps, 4 registers
port buffers                    ``scan_in[131]``        met
IR drop VDD / VSS               0.76% / 1.08%           0.62% / 1.55%
own clock tree, SS              142.0 ps, 664.8 ps      126.7 ps, 604.3 ps
own flat setup                  -193.0 ps (MAC inputs)  -12.9 ps
own hold buffers, top           8.82%                   7.09%
==============================  ======================  ======================

The 8 slew pins are again nets from partition outputs, now driven by
BUFx4f_R, with 38 to 39 fF of wire over about 90 um to the top's stage
buffers; the far-end slew is mostly the wire's own. The setup miss is
class C5. The project's scripts on these layouts are in the README.
