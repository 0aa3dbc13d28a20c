..
   ==========================================================================
   top_closing.rst : marlin_iwb third build with the ECO stage
   ==========================================================================

=======================================
marlin_iwb third build
=======================================

1 Cause
=======

The sign-off run of the second ECO round (record ``top_eco``) left three
misses in ``signoff`` and two in the project's scripts. Slew was over 320 ps
on 38 pins, worst 716.6 ps on the constant ``wb0_hdr[27]``, whose BUFx2
stood beside its tie cell 450 um from the port. The other 37 pins were
nets that the ECO's slew repair had left at exactly 320 ps on placement
estimates. A scratch session on that layout read the same pins up to
390 ps on the extraction, and ``repair_design`` there left them at 320.0 ps
again. Two lockup latches behind ``wire26526``, a wire buffer that the
global-route repair had put on a ``clk_core`` leaf net, saw 245.6 ps of
clock-pin slew at TT. The shift constraints had since been corrected
(commit ``baf6e8a``), so shift hold had to be repaired again from the
stage that reads them.

The ``clk_core`` registers spread over 178.5 ps through the hierarchy at
SS. The lockup latches set both ends. The tree stage lifts each latch that
its estimate puts late by one tree level, to the input of its leaf, and
on the routed wires that left 44 latches 80 to 140 ps before the register
mean.

2 What was built
================

``make gds-top`` rebuilt the top from the shift-hold stage on commit
``fd1fa6e``, 12 threads a stage, with these changes.

* The global-route stage places the buffer of each constant output port at
  its port with a tie cell of its own, before the first route
  (``wb0_hdr[27]`` and ``wb1_hdr[27]``), and keeps its slew and setup
  repair off clock nets.
* The ECO's slew repair aims 10% below the limit
  (``repair_design -slew_margin 10``).
* The ECO's first round, after it centres the gated trees and SRAM feeds,
  measures again and adds delay stages beside each lockup latch that is
  more than half a stage early or sees more than 75 ps of clock-pin slew at
  SS, and ahead of each leaf more than 1.5 stages early.

The first attempt of this build stopped at once in the global-route stage,
which moved the constant ports' buffers after the first global route::

    [ERROR EST-0104] inconsistent parasitics state

The cells now move and are legalized before the first route.

3 Results
=========

The first round raised 48 latches and 5 leaves with 140 delay stages. The
two latches that had hung behind the wire buffer now sat on a long leaf
net with 300 ps of clock-pin slew at SS, which their own stages take off::

    [INFO FLW-0075] u_bus1.u_gate_bus.gate: registers -56.7 ps against the ungated mean 586.8 ps.
    [INFO FLW-0081] scan_lockup_126: 77.6 ps before the mean, 299.8 ps of clock-pin slew, 3 stages.
    [INFO FLW-0082] clkbuf_leaf_36_u_bus1.bus_clk: 19 registers 39.5 ps before the mean, 2 stages.
    [INFO FLW-0083] ECO: 140 delay stages ahead of early latches and leaves, wires of 52 nets released.

The early side moved up by 64 ps, from 449.1 to 512.9 ps. The late side
moved out by 26 ps, to 677.6 ps at ``scan_lockup_78``. That latch hangs on
a leaf of bus 1's bus tree, which got two stages at its gate and two more
at the leaf. The second measure read the edited clock nets on placement
estimates, which put that leaf 40 ps early where the extraction of the
routed result put it on time. Latches that took four or five stages ended
up to 60 ps after the mean, since a BUFx4 stage on routed wires takes
more than the 26 ps of the tree stage's estimate. The earliest sinks are
now ``u_stage7``'s pointers on ``clkbuf_leaf_105_clk_core_regs`` (513 ps),
a leaf that the second measure put within 1.5 stages of the mean.

The flow's figures at each step are given in the following table, setup at
SS and hold at SS, TT and FF in ``func``, with the skew through the
hierarchy at SS (SRAM pins, partition flops and lockup latches counted).

==========================  =========  ===========================  =========  ============
step                        setup WNS  hold WNS SS / TT / FF        skew       hold buffers
==========================  =========  ===========================  =========  ============
global route, repaired      -40.4 ps   -19.1 / -23.6 / -41.7 ps     175.8 ps   5.87%
detailed route, extracted   -61.1 ps   -72.1 / -42.9 / -56.1 ps     202.9 ps   5.87%
round 1, ECO view           0.0 ps     +11.8 / +12.8 / +10.0 ps     240.3 ps   6.80%
round 1, rerouted           -41.3 ps   +8.3 / -0.9 / -15.2 ps       163.9 ps   8.62%
round 2, ECO view           0.0 ps     +18.4 / +14.6 / +10.1 ps     163.9 ps   8.66%
final, extracted            0.0 ps     +18.7 / +14.7 / +5.9 ps      164.7 ps   8.66%
==========================  =========  ===========================  =========  ============

The ECO view's skew after round 1 (240.3 ps) reads the edited clock nets
on placement estimates. Shift hold after each round's shift repair read
+10.6, +11.8 and +10.1 ps, then +18.5, +14.7 and +10.1 ps. Every route
ended with no violation. The final database has 39,377 cells, 12.3% of
them SLVT. The SRAM clock pins lead the register mean by 40.3 ps at SS
and 40.9 ps at FF.

4 Sign-off
==========

``make signoff-top`` (``signoff run ... --record``, 12 threads, 08:53 to
10:28 UTC) on this build gave::

    FAIL  electrical   6 of 13 items passed, 3113 s
        fail slew/func/SS: 8 pins over; worst u_stage0/place25520/A 0.36 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[131]
    FAIL  slack        41 of 42 items passed, 3113 s
        fail output_setup/func/SS: -0.002504 ns (at least 0), u_bus0.out_cell_n[482]$_DFF_P_/QN to wb0_data[482]; 2 of 1156 endpoints miss
    FAIL  clocks       8 of 13 items passed, 4587 s
        fail port_skew/func/SS/clk_core: 0.055307 ns (at most 0.042667), u_free_ptr1.offer_ok$_SDFF_PP0_/CLK at 0.5408, mean 0.5961; 47 of 1149 port registers over
        fail slew/func/TT: 63.408 ps (at most 60), u_reset_fab.stage1_n$_DFF_PN0_/CLK; 2 of 5897 pins over
    SIGNOFF FAIL marlin_iwb (not signed off): 27 passed; failed: slack, clocks, electrical

Hold, output hold and setup at the registers pass in both modes at every
corner, so the corrected shift constraints hold on a layout built with
them. Routing, DRC, LVS, IR drop (0.76% on VDD, 1.08% on VSS) and power
(127.3 mW) pass. The comparison with the previous build is given in the
following table.

==============================  ======================  ======================
sign-off item                   second ECO round        third build
==============================  ======================  ======================
slew at SS                      38 pins, 716.6 ps       8 pins, 360.0 ps
clock-pin slew at TT            2 pins, 245.6 ps        2 pins, 63.4 ps
output hold in ``shift``        -21.1 ps at FF          met
output setup at SS              met                     -2.5 ps, 2 ports
port-register skew, clk_core    42.2 ps                 55.3 ps
port buffers                    pass                    ``scan_in[131]``
own clock tree, SS              178.5 ps, 634.9 ps      142.0 ps, 664.8 ps
==============================  ======================  ======================

The 8 slew pins are nets from the partitions' ``cell_data`` outputs to the
top's stage buffers, whose drivers the partition sizes for its own output
load. ``scan_in[131]`` has no port buffer because the top's own chains are
stitched after the port buffers are placed, and why the item passed on the
earlier layout was not traced. Why the ECO reads the two write-bus
outputs better than sign-off, and the cause of the reset synchronizer's
clock-pin slew, were not traced.

5 Not done
==========

The skew and insertion limits of the ``clk_core`` tree still miss. Edits on
the routed database move whole stages, and a leaf or latch measured on
estimates after other edits is moved by the wrong amount. The early
latches come from the tree stage's ``lift_latches``, which is where they
should be balanced, and the insertion needs a shorter tree, since the
register mean already stands at 596 ps against a 595 ps limit on the
latest sink.
