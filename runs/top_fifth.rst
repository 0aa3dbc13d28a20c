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
final, extracted            -46.2 ps   +16.1 / +7.9 / -1.4    115.8, 568.1 ps  6.19%
==========================  =========  =====================  ===============  ============

The first round gave 87 delay stages to early latches and leaves (31 on
the fourth build), ``clkbuf_leaf_142_clk_core_regs`` among them at
30.3 ps early. Its reroute lost 69.3 ps of setup (113.6 ps on the fourth
build), worst at ``u_counters.counts[7][131]``. The second round's setup
repair, sizing and threshold swaps only, met zero and left 20 endpoints
inside its 25 ps margin (RSZ-0062).

The second round's reroute, which routes every signal wire again from
the guides, lost what the round had repaired. The final stage reads
setup -46.2 ps at SS on three endpoints (TNS -72.5 ps), all of bus 0's
select copies to its bus registers (class 5), worst::

    Startpoint: u_bus0.g_copy[5].u_copy/read_valid[0]$_DFF_P_
    Endpoint:   u_bus0.bus_cell_n[424]$_DFF_P_
    clock network delay, launch 571.2 ps, capture 481.6 ps
    wire28844/Y (BUFx12f_ASAP7_75t_R)   38.0 fF   slew 19.0 ps
    _26870_/C (AO221x2)                           slew 324.1 ps, wire 107.8 ps
    slack -46.2 ps

Two causes stand in that path: the capture register's gated bus tree
arrives 89.6 ps before the select copy's, and one net of 38 fF, driven by
a BUFx12f, reaches its load with 324.1 ps of slew and 107.8 ps of wire
delay, the long-wire effect that the partition output buffers address,
here on a net inside the top that the ECO's slew repair, which judges the
nets that it buffers on placement estimates, did not see. Hold at FF is
-1.4 ps on one of bus 1's bus-register hops
(``u_bus1.bus_cell_n[180]`` to ``[204]``), repaired in the second round
to +10.0 ps. The tree is tighter than on the fourth build (115.8 ps of
skew and 568.1 ps latest, against 122.1 and 591.3 ps); the SRAM clock
pins lead the register mean by 47.0 ps at SS and 45.6 ps at FF. The final
database has 36,751 cells and 5,350.9 um2 of cell area, 10.8% of the cells
SLVT. Every route ended with no violation.

4 Sign-off
==========

``make handoff-top`` and ``make signoff-top`` (recorded, 12 threads, 21:25
to 23:00 UTC; both with ``-o build/iwb_port/5_eco.odb``, so that the
partition's ECO stage, whose stamp a change to the file that it shares
with the top had renewed, was not built again under the running top) gave::

    FAIL  slack        39 of 42 items passed
        fail hold/func/FF: -0.001378 ns (at least 0), u_bus1.bus_cell_n[180]$_DFF_P_/QN to u_bus1.bus_cell_n[204]$_DFF_P_/SI; 1 of 17542 endpoints miss
        fail hold/shift/FF: -0.001378 ns (at least 0), as above; 1 of 11709 endpoints miss
        fail setup/func/SS: -0.046215 ns (at least 0), u_bus0.g_copy[5].u_copy/read_valid[0]$_DFF_P_/QN to u_bus0.bus_cell_n[424]$_DFF_P_/D; 3 of 17682 endpoints miss
    FAIL  clocks       13 of 14 items passed
        fail pending/port_skew/*: nothing fails under the pending row marlin_iwb:clocks:port_skew/*: remove the row
    (electrical, open under its pending row)
        fail slew/func/SS: 1 pins over; worst _26870_/C 0.3298 ns (at most 0.32)
    SIGNOFF FAIL marlin_iwb (not signed off): 27 passed; failed: slack, clocks; open: electrical

The slew item, open under its pending row, now names one pin where the
fourth build had eight: the partition output nets pass. The port-register
skew passes, and its pending row was removed after the run; so was the
partition's verdict (``levels`` passes). Hold and setup now miss on the
paths that the second round's reroute moved, and stand in
``signoff/pending`` with the slew pin. IR drop is 0.89% on VDD and 1.26%
on VSS, power 126.4 mW on the workload at TT.

The project's scripts on these layouts (``make own-*``, one at a time,
3 threads): scan shift, four-state reset and SLVT share pass; the clock
tree reads 569.1 ps of insertion (met) and 108.3 ps of skew (fail; 126.7 ps
on the fourth build); flat timing meets setup inside the partitions
(+9.9 ps, was -12.9 ps) and the MAC inputs, and fails on the top's
-46.2 ps and -1.4 ps; the hold table fails on the top's -1.4 ps, with
hold-buffer shares of 5.36% and 6.33%; utilization reads 52.07%.

==============================  ======================  ======================
sign-off item                   fourth build            fifth build
==============================  ======================  ======================
setup at registers, SS          -10.2 ps, 3 endpoints   -46.2 ps, 3 endpoints
hold, func and shift            met, +3.5 ps at FF      -1.4 ps, 1 endpoint
slew at SS                      8 pins, 349.6 ps        1 pin, 329.8 ps
port-register skew, clk_core    43.9 ps, 4 registers    met
partition's verdict             FAIL                    PASS
IR drop VDD / VSS               0.62% / 1.55%           0.89% / 1.26%
own clock tree, SS              126.7 ps, 604.3 ps      108.3 ps, 569.1 ps
own flat setup                  -12.9 ps (partitions)   -46.2 ps (top only)
own hold buffers, top           7.09%                   6.33%
==============================  ======================  ======================

5 What the next build should take
=================================

Each of the three misses was made by the second round's reroute, which
routes every signal wire again from the guides: the round met setup and
hold on its own view. A reroute that keeps the wires of untouched nets
(as the partition's ECO stage now does at global route, record
``port_eco``) would keep the repaired paths as repaired. For bus 0's
select, the launch copy's clock arrives at 571.2 ps in the setup path
(late derate included) against a register mean of 517.5 ps in the final
figures, and the capturing bus registers sit on an early gated branch; a leaf late by more
than a stage could give up a delay stage, as early leaves gain one.
