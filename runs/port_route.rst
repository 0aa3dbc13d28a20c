..
   ==========================================================================
   port_route.rst : iwb_port clock tree, repair, routing and views
   ==========================================================================

=======================================
iwb_port clock tree to GDS
=======================================

The partition was taken from its placed database (``3_place_dp.odb``) to GDS
through the project's own stages: clock tree, post-tree repair, hold repair
in scan shift, global route, detailed route, fill and the final database
(``make route-port final-port gds-port views-port``). Setup is read at SS and
hold at SS, TT and FF, all in one session with the functional SDC, 5% OCV and
the SDC's uncertainty. The final figures are read on parasitics extracted
with the kit's rules, each corner reading the SPEF on its own. Every stage ran
on 8 threads.

Clock tree
==========

The trees were built with M5 wire estimates for clock nets, a BUFx12 root,
BUFx4 to BUFx12 in the tree, sink clusters of 20 within 30 um, balanced
levels and no dummy loads, which the growth trial had needed against
``CTS-0118`` with several corners loaded. The builder split ``rx_clk`` into a tree
for the 16 FIFO clock gates and one for the 181 ungated registers, and
balanced the two with three delay buffers::

    [INFO CTS-0011]  Clock net "rx_clk" for macros has 16 sinks.
    [INFO CTS-0011]  Clock net "rx_clk_regs" for registers has 181 sinks.
    [INFO CTS-0033] Balancing latency for clock rx_clk
    [INFO CTS-0036]  inserted 3 delay buffers

``report_clock_skew`` gave 177.5 ps for ``rx_clk``, as the growth trial had
seen. It takes the clock pin of a clock gate as its target::

    246.2 source latency fifo.write_side.in_sop$_DFF_P_/CLK ^
   -107.1 target latency fifo.entry[2].gate.gate/CLK ^

That pin heads its branch and is no register, so the figure is the gate's
own enable check and not a skew between registers. Measured at the register
clock pins, each gated entry's 135 flops lie within 239 to 256 ps at SS and
the ungated registers within 227 to 234 ps, a spread of 28 ps. The gated
branches therefore needed no further balancing.

Port buffers and pins
=====================

The first routed run was checked by the whole sign-off (below). Two of its
faults came from the placed database. Placement leaves every data port on
its logic, and sign-off wants a buffer at each port that switches::

    fail port_buffers: 34 ports meet logic with no buffer or pad between: cell_ready, cfg_xoff[0], ...

The tree stage now puts a BUFx2 on every input and output except the clocks
(179 inputs and 308 outputs), and on ``scan_mode`` by name, since
``buffer_ports`` skips a port under case analysis. This took 36 ps of setup
slack at SS (from +98.6 to +62.5 ps after repair).

Three scan pins on the north edge had landed on the M5 supply straps, which
run to the die edge::

    fail shorts: 3 shorts: VDD to scan_in[7] on M5 at 37.779 77.724 um, ...
    fail rule/M5.S.1: 2 of 'Min. horizontal spacing between M5 : 24nm' at (70.06, 77.66)

The tree stage moves each signal pin that overlaps a strap, or comes within
twice the M5 spacing of one, to the nearest free M5 track. Five pins moved,
by 0.05 to 0.24 um::

    pins: scan_in[12] moved from x 59.292 to 59.484 um, off a supply strap
    pins: scan_in[7] moved from x 37.788 to 37.884 um, off a supply strap
    pins: scan_out[14] moved from x 70.044 to 69.804 um, off a supply strap
    pins: scan_out[4] moved from x 27.036 to 27.084 um, off a supply strap
    pins: scan_out[9] moved from x 48.540 to 48.684 um, off a supply strap

The pin plan itself should keep the north pins off the strap pitch, so that
the floorplan is right from the start.

Hold
====

Hold repair runs on the built trees with the SDC read again after
``set ::clock_tree_built 1``, first setup and then hold, with the HB delay
cells freed. The first routed run repaired to 5 ps and ended at -1.4 ps at FF
after extraction, on ``rx_valid`` into ``fifo.write_side.in_valid``:
legalization took 2.5 ps and routing 4 ps. Repair now aims at 8 ps.

In scan shift one test clock drives both trees, and the ``rx_clk`` tree ends
about 65 ps after the ``clk_core`` tree at SS. Sign-off of the first routed
run found 18 shift hold misses, on ``scan_in`` into the heads of the
``rx_clk`` chains and on the synchronizers' first stages, whose functional
crossings carry no hold check::

    fail hold/shift/SS: -0.056711 ns (at least 0), scan_in[5] to fifo.entry[3].stored[99]$_DFF_P_/SI; 18 of 4406 endpoints miss

A second hold repair now runs with the shift SDC after the functional one.
In the second routed run it inserted 17 buffers and read +5.3 ps at FF, yet
sign-off still found 7 to 8 misses, all on registers behind the FIFO clock
gates::

    fail hold/shift/SS: -0.030183 ns (at least 0), scan_in[5] to fifo.entry[3].stored[99]$_DFF_P_/SI; 7 of 4406 endpoints miss

In the flow's session these registers had no clock in shift. The kit's
clock gate carries a condition on ENA and SE on its CLK to GCLK arc, and
with SE held at 1 OpenSTA passes no edge through it, so the repair never saw
them, and the shift mean arrival was taken over the ``clk_core`` registers
alone (161 ps at SS, against sign-off's 195 ps). The shift repair now reads
run-time copies of the sequential views without that condition, as sign-off
does, and found 29 endpoints in place of 21. A trial with a 15 ps margin on
every shift path inserted 1,354 buffers, on the chains' own scan paths, and
was dropped.

Results
=======

The figures of the third routed run are given in the following table, by
stage. Hold is the worst of the functional mode at the corner named, and the
final column is read on extracted parasitics. Insertion and skew are taken
over the register clock pins at SS, as the mean of early and late arrival.

==============================  ==========  ==========  ============  ==========
figure                          tree        repair      global route  final
==============================  ==========  ==========  ============  ==========
setup WNS at SS                 +61.9 ps    +63.9 ps    +48.3 ps      +63.3 ps
setup TNS at SS                 0           0           0             0
hold WNS at SS                  -12.3 ps    +26.3 ps    +27.5 ps      +25.8 ps
hold WNS at TT                  -15.0 ps    +12.4 ps    +14.5 ps      +13.6 ps
hold WNS at FF                  -16.2 ps    +4.4 ps     +6.0 ps       +5.9 ps
``clk_core`` insertion          185.1 ps    184.4 ps    192.2 ps      162.8 ps
``clk_core`` skew               14.9 ps     15.3 ps     16.3 ps       15.4 ps
``rx_clk`` insertion            255.6 ps    251.9 ps    262.3 ps      240.4 ps
``rx_clk`` skew                 28.2 ps     26.4 ps     28.8 ps       29.9 ps
clock pin slew at TT            19.9 ps     19.9 ps     23.5 ps       22.7 ps
hold buffer area                0           0.81%       0.91%         0.91%
SLVT share of cells             7.6%        7.5%        7.5%          7.5%
cell area                       2,808 um2   2,831 um2   2,834 um2     2,834 um2
utilization                     49.1%       49.5%       49.6%         49.6%
global route overflow                                   0
router violations                                                     0
==============================  ==========  ==========  ============  ==========

Global routing used 47% of M2, 39% of M3, 17% of M4 and 4% of M5. Setup at
SS read about 15 ps worse at global route than on placement parasitics, and
came back after extraction. The tree's insertion fell by about 25 ps from the
estimate once the clock nets were extracted on M5. Detailed routing took
17 to 24 minutes on 8 threads, and ended with no violation in every run.

The three routed runs are compared in the following table, each as read by
its final stage.

==============================  ==============  ==============  ==============
figure                          first run       second run      third run
==============================  ==============  ==============  ==============
setup WNS at SS                 +97.2 ps        +58.6 ps        +63.3 ps
hold WNS at FF, functional      -1.4 ps         +3.7 ps         +5.9 ps
hold buffer area                0.65%           0.87%           0.91%
port buffers                    none            488             488
pins on a strap                 5 (3 short)     none            none
shift hold buffers              none            17              29
==============================  ==============  ==============  ==============

Sign-off
========

The whole sign-off (``signoff run signoff/iwb_port.toml -j 8 --record``)
ran on each routed run, in about 15 minutes. The first run failed
``electrical`` (port buffers), ``slack`` (18 shift hold misses), ``routing``
and ``lvs`` (3 pin shorts) and ``drc`` (M5.S.1 at two pins). The second
failed only ``slack``, on the 7 to 8 gated shift paths. The third gave::

    SIGNOFF PASS iwb_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its main figures are given in the following table. They agree with the
flow's final stage within 1 ps.

==============================  ===================================
figure                          sign-off, third run
==============================  ===================================
setup slack, func at SS         +63.3 ps
hold slack, func and shift      +25.8 ps SS, +13.6 ps TT, +5.9 ps FF
clock pin slew at TT            22.7 ps
port registers from the mean    47.3 ps at most
clock skew                      93.0 ps
static drop                     0.15%
power at TT                     8.32 mW
utilization                     50.1%
router violations               0
==============================  ===================================

The skew figure is that of the shift mode, where one test clock spans both
trees and the ``rx_clk`` registers end about 73 ps after the ``clk_core``
registers. In the functional mode each domain stays within 16 ps
(``clk_core``) and 30 ps (``rx_clk``) at SS. Balancing the two trees, with
about 70 ps of delay at the ``clk_core`` root, would bring the shift figure
under 80 ps and make the shift hold buffers unnecessary, at the cost of that
much more ``clk_core`` insertion. It was not tried.

Hold at FF is +5.9 ps, inside the 4 to 6 ps that flat timing of the whole
block takes from a partition. Flat timing with the top was not run here.
