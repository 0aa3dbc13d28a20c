..
   ==========================================================================
   integration.rst : Marlin-IWB notes for chip integration
   ==========================================================================

==============================
Marlin-IWB integration notes
==============================

1 The block on the die
======================

Marlin-IWB is the ingress side of one switch slice. It takes the eight MAC
receive streams of the slice and writes their cells onto two 512-bit write
buses into the slice's shared buffer, at rows that the slice's buffer manager
offers. The die carries eight slices, so the block is placed eight times,
each copy with its own MACs, buffer manager and shared buffer. The ports,
protocols and registers are given in the Marlin-IWB interface specification,
and the design and floorplan in the Marlin-IWB design specification.

The outline is a square of side S = 462.24 um without its north-east quarter,
and the buffer manager sits in that notch, whose inner corner is at (231.12,
231.12) um. S is derived from the side of the routed partition, P = 77.76 um
(design specification, section 7.3). The block uses M1 to M7, so the chip may
route over it on M8 and above.

The block is characterized in R0. Any placement that keeps the cell rows
horizontal (R0, MX, MY or R180) is legal, and the pin sides and the notch move
with it. A 90 degree rotation is not legal, because it would turn the rows and
the layer directions of the kit.

Because the block repeats eight times on a fixed die, its hold buffers are
held to 8% of the cell area in a partition and 10% at the top, and every copy
draws the same power. Each copy's supply is fed where the chip's M8 straps,
at a planned pitch of 40 um, cross the block's M7 straps. The block's own
share of the static drop is 3% of VDD, 1% in the partition and 2% at the top.

2 Hand-off views
================

Each level is handed off with the views in the following table. The partition
views describe one ``iwb_port``, which the top instantiates eight times. The
views of both levels are written from the routed databases of the signed-off
pair, the closing run's partition and fourth top (release 1.0, record
``closing_run``, sections 3 and 7).

===========  ===============================  ===============================
view         ``iwb_port``                     ``marlin_iwb``
===========  ===============================  ===============================
GDS          routed layout                    routed layout, partitions and
                                              SRAMs merged
LEF          abstract, 77.76 x 77.76 um,      abstract, 462.24 um square with
             signal pins on M4 and M5,        the L outline in its
             supply pins on M5,               obstructions, signal pins on M4
             obstructions on M1 to M5         and M5, supply pins on M7,
                                              obstructions on M1 to M9 and
                                              the pad layer
Liberty      SS, TT and FF                    SS, TT and FF
netlist      final Verilog with scan and      final Verilog of the top's own
             hold buffers                     cells, partitions as instances
SPEF         one a corner, all three from     one a corner, top level only
             the kit's single set of
             extraction rules
SDC          ``func`` and ``shift``           ``func`` and ``shift``
===========  ===============================  ===============================

The top's layout uses M1 to M7 only, but its abstract obstructs every layer
above M7 as well, so a chip router that reads the abstract keeps off the
block on M8 and M9.

Each Liberty view is written in a session that holds its corner alone. With
several corners loaded, the fast view would get the slow clock to output and
would hide hold misses at the next level. The SRAMs are described by the kit's
typical views only, so every figure that passes through an SRAM is an estimate
and carries the 10% derate of the sign-off timing.

3 Pins
======

3.1 Edges
---------

The pins are grouped by edge, as in the following table. Each group other
than the MAC ports is spread evenly over its span, and a bus runs from bit 0
upward in the direction given. Pins on horizontal edges (south, north and the
notch's south side) are on M5, and pins on vertical edges on M4.

===========================  ====================================  ==========================
group                        edge and span                         order
===========================  ====================================  ==========================
MAC ports 0 to 3             south edge, each port centred in the  by port, then by the
                             channel west of its partition         height of the partition
                                                                   pin, highest to the west
MAC ports 4 to 7             west edge, each pin level with the    by port, then as the
                             partition pin that it feeds           partition's pins
AHB-Lite                     north edge of the west leg, west to   by name
                             east, above port 7
write buses                  east edge of the south leg, south to  bus 0, then bus 1
                             north
free pointers, ``fp_phase``  notch, south side, the last 48 um     ``fp0``, ``fp1``, then
                             before the east margin                ``fp_phase``
``clk_core``,                notch, south side, at the inner       as listed
``rst_core_n``               corner
``clk_fab``, ``rst_fab_n``   notch, west side, at the inner        as listed
                             corner
scan                         notch, west side, from 24 um north    ``scan_en``,
                             of the corner                         ``scan_mode``, then the
                                                                   chains
===========================  ====================================  ==========================

Each MAC port's pins follow the partition's west edge, which holds from south
to north ``rx_clk``, ``rx_rst_n``, ``rx_pause``, ``rx_valid``, ``rx_sop``,
``rx_eop``, ``rx_err``, ``rx_empty`` and ``rx_data``, so that no two MAC wires
cross in the channel. On the south edge a port's pins lie two M5 tracks apart,
with ``rx{p}_data[127]`` furthest west and ``rx{p}_clk`` furthest east. On the
west edge they run in the partition's order from south to north. Each write
bus runs ``wb{b}_valid``, ``wb{b}_bank``, ``wb{b}_row``, ``wb{b}_hdr``,
``wb{b}_data``, and each free-pointer group ``fp{b}_valid``, ``fp{b}_row``,
``fp{b}_used``. The pin coordinates of the hand-off LEF are binding.

3.2 Timing at the pins
----------------------

The external delays that the block allows are given in the following table.
They count from the mean clock arrival at the block's registers. No register
of the block's top level takes a MAC clock, so the MAC ports count from the
``rx{p}_clk`` edge at the block's pin. The partition's flops take that clock
about 260 ps later at SS, and the block carries the hold delay that this
needs. Every input is taken as driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF.

=================================  ==========  =========  ===================
ports                              clock       direction  external delay
=================================  ==========  =========  ===================
``rx{p}_valid`` to ``rx{p}_data``  rx{p}_clk   in         576 ps
``rx{p}_pause``                    rx{p}_clk   out        576 ps
``wb{b}_*``                        clk_core    out        427 ps
``fp{b}_valid``, ``fp{b}_row``,    clk_core    in         341 ps
``fp_phase``
``fp{b}_used``                     clk_core    out        341 ps
``ahb_*``                          clk_fab     in, out    1.7 ns
``scan_in``, ``scan_out``          rx{p}_test  in, out    30% of 10 ns, in
16p to 16p + 8                                            ``shift`` only
other ``scan_in``, ``scan_out``    clk_test    in, out    30% of 10 ns, in
                                                          ``shift`` only
=================================  ==========  =========  ===================

4 Clocks and resets
===================

The clocks are connected as in the following table. In the ``func``
constraints each clock is named after its port, and ``clk_fab`` is declared as
generated from ``clk_core`` divided by 4.

================  ==============================================================
clock             connection
================  ==============================================================
``clk_core``      chip PLL, 1.171875 GHz. Insertion inside the block is at most
                  595 ps from the pin, equal to the shared buffer's, so the chip
                  delivers the edge to both pins at one time.
``clk_fab``       the same PLL divided by 4, with its rising edges aligned to
                  ``clk_core`` at the block's pins. Paths between the two are
                  timed inside the block as single core cycles.
``rx{p}_clk``     MAC p's receive clock, 781.25 MHz within 100 ppm,
                  asynchronous to every other clock. It may stop, and it must
                  then run through a full ``rx{p}_rst_n`` pulse before the port
                  is used again.
================  ==============================================================

The clock arrivals that the layout gives, counted from each block pin, are
given in the following table. They come from the final stage of the
closing run's fourth top (record ``closing_run``, section 7) on its
extracted wires, with each partition's flops counted as the arrival at its
pin plus the partition's own mean insertion. The latest ``clk_core`` sink
is at 554.5 ps at SS in this reading; the clock tree script, on the
parasitics of the sign-off run, reads 557.4 ps, within the 595 ps limit.
The spread through the hierarchy, SRAM pins, partition flops and lockup
latches included, is 93.1 ps at SS and 89.4 ps at FF in the clock tree
script, which reads every sink on its rising edge, within the 100 ps
target; this reading, which takes a lockup latch on its falling edge,
gives 98.1 ps at SS and 102.3 ps at FF. ``clk_fab`` registers arrive 17
ps before the ``clk_core`` mean at SS, and the paths between the two are
timed with that offset. The SRAM lead is the mean of the ``clk_core``
registers less the mean of the SRAM clock pins.

==============================  ==================  ==================  ==================
arrival (min, mean, max)        SS                  TT                  FF
==============================  ==================  ==================  ==================
``clk_core`` registers          466, 508, 555 ps    344, 383, 431 ps    270, 312, 363 ps
``clk_core`` partition flops    498, 510, 530 ps    363, 375, 396 ps    288, 300, 321 ps
``clk_core`` SRAM clock pins    456, 473, 491 ps    332, 346, 367 ps    261, 274, 296 ps
SRAM lead                       35.9 ps             37.0 ps             38.7 ps
``clk_fab`` registers           482, 491, 530 ps    362, 376, 406 ps    292, 308, 335 ps
``rx{p}_clk`` partition flops   258, 259, 260 ps    188, 188, 189 ps    149, 150, 150 ps
==============================  ==================  ==================  ==================

The ``rx{p}_clk`` row is the MAC contract's reference. The MAC inputs and
``rx{p}_pause`` keep the specification's 576 ps, counted from the
``rx{p}_clk`` edge at the block pin, and the partition's flops take that
edge 259 ps later at SS, 188 ps at TT and 150 ps at FF. The partition's
own figures (record ``top_fourth``, partition final stage) put its MAC
input hold at +16.1 ps at FF counted from the edge, and its setup at
+18.2 ps at SS counted from the mean register arrival, the reading of flat
timing. The eight partitions' ``clk_core`` flops spread over 31.5 ps at SS
on the closing run's fourth top (66.8 ps on the fourth build of record
``top_fourth``).

Every reset is active low and may be asserted at any time, without regard to
its clock. The block synchronizes the release in each domain itself. Each
reset must stay low for at least its minimum length, given in the interface
specification, section 2, and a reset of one domain alone has the effects given
in its section 2.1. Port p signals that it accepts beats again by lowering
``rx{p}_pause``.

In functional use ``scan_mode`` and ``scan_en`` are tied to 0. In ``shift``
both are 1 and every clock port carries the same 100 MHz test clock. The
``shift`` constraints declare it as ``clk_test`` on ``clk_core`` and
``clk_fab`` and as ``rx{p}_test`` on each MAC clock port, all with one
waveform, so that each MAC port's inputs and ``rx{p}_pause``, and the scan
ports of its partition's ``rx_clk`` chains, count from their own clock port,
as in ``func``. The block has 132 chains on ``scan_in[131:0]`` and ``scan_out[131:0]``.
Chains 16p to 16p + 8 are port p's ``rx{p}_clk`` chains, chains 16p + 9 to
16p + 15 its ``clk_core`` chains, which continue through the top's ``clk_core``
flops, and chains 128 to 131 hold the ``clk_fab`` flops. No chain holds more
than 600 flops. Each scan flop has only an inverted output, so a chain inverts
at every flop, and the test program must allow for the number of flops in each
chain.

5 Buffer manager
================

The buffer manager must meet the obligations in the following table for the
cells to land in the right bank and row. The interface specification,
sections 7.3 and 7.4, gives the full protocol.

=================  ==========================================================
obligation         rule
=================  ==========================================================
offer lead         An offer on ``fp{b}`` in core cycle c is answered by
                   ``fp{b}_used`` in cycle c+2. If it is used, the cell is on
                   ``wb{b}`` in cycle c+6 with ``wb{b}_row`` equal to the
                   offered row, so offers lead the write by 6 cycles. A row
                   whose offer is not used stays with the buffer manager.
bank rule          The row offered on bus b in cycle c must belong to bank
                   (c - c0 + 4b) mod 8, where c0 is the last cycle with
                   ``fp_phase`` high. Bus 0 and bus 1 are then 4 banks apart
                   and never meet in one bank.
``fp_phase``       High for one cycle in every 8, in each cycle whose bus 0
                   offer is for bank 0. After the block's core reset the
                   first offer that can be used is the one in the cycle after
                   the first ``fp_phase``, and every later pulse reloads the
                   block's bank counter.
timing             ``fp{b}_valid``, ``fp{b}_row`` and ``fp_phase`` arrive
                   at most 341 ps after the mean clock arrival at the block's
                   registers. ``fp{b}_used`` is valid at most 512 ps after
                   it, which leaves the buffer manager 341 ps (section 3.2).
=================  ==========================================================

6 Register map
==============

The AHB-Lite slave decodes 12 address bits, a window of 4 KB that the chip's
fabric selects with ``ahb_hsel``. Only word transfers are supported. Writes
to the slot table and the watermarks take one wait state and are refused with
an ERROR response when they break their rule. The registers and counters are
given in the interface specification, sections 8.2 and 8.3.

7 Hold buffers and worst hold slack
===================================

The figures below are the output of the hold table script
(``scripts/own/hold_table.py``, run by ``make own-checks``) on the closing
run's partition and the top's fourth build of that run (record
``closing_run``, section 7), after both sign-off runs.
The hold-buffer area of each level is given in the following table as a
share of the level's own cell area.

======================  ==========  ===============  =========  =====
level                   hold cells  hold area (um2)  share      limit
======================  ==========  ===============  =========  =====
partition ``iwb_port``  1,900       152.77           5.19%      8%
top ``marlin_iwb``      3,146       321.05           5.95%      10%
======================  ==========  ===============  =========  =====

The worst hold slack of each level, mode and corner is given in the
following table, with each level timed alone in its own sign-off run
(register and output hold) and flat across the hierarchy with each level's
final netlist and the parasitics of its sign-off run. The partition's flat
rows cover the paths that end inside the eight instances. Every row meets
hold; the least margin is the top's, +4.1 ps at FF, alone and flat, in
both modes.

======================  ===========  =========  ========  ========  ========
level                   timing       mode       SS        TT        FF
======================  ===========  =========  ========  ========  ========
partition ``iwb_port``  alone        ``func``   +32.5 ps  +17.8 ps  +10.1 ps
partition ``iwb_port``  alone        ``shift``  +32.5 ps  +17.8 ps  +6.8 ps
partition ``iwb_port``  flat         ``func``   +32.5 ps  +17.8 ps  +10.1 ps
partition ``iwb_port``  flat         ``shift``  +32.5 ps  +17.8 ps  +10.1 ps
top ``marlin_iwb``      alone        ``func``   +16.9 ps  +13.9 ps  +4.1 ps
top ``marlin_iwb``      alone        ``shift``  +16.9 ps  +13.9 ps  +4.1 ps
top ``marlin_iwb``      flat         ``func``   +16.9 ps  +13.9 ps  +4.1 ps
top ``marlin_iwb``      flat         ``shift``  +16.9 ps  +13.9 ps  +4.1 ps
======================  ===========  =========  ========  ========  ========

8 Power and IR drop
===================

Power at the sustained workload (65-byte packets at line rate on all eight
ports, the bench's ``workload`` run) and static IR drop are given in the
following table, at TT, from the sign-off runs of the closing run's
partition and fourth top (record ``closing_run``, sections 7 and 8). The partitions enter the
top's figure through their own runs, so the top's figure is the block's
total: 126.3 mW, of which the eight partitions take 70.0 mW. Earlier builds
read 126.4 mW (fourth and fifth) and 126.5 mW (sixth). Each SRAM counts at
the specification's 1.6 or 0.4 mW. The SRAM power rests on a typical-only
model and is an estimate. The drops add on each rail.

=========================  ===========  ===========  ===========  ===========
level                      power        drop VDD     drop VSS     limit
=========================  ===========  ===========  ===========  ===========
partition ``iwb_port``     8.75 mW      0.155%       0.122%       1%
top ``marlin_iwb``         126.3 mW     1.02%        0.97%        2%
block                      126.3 mW     1.18%        1.09%        3%
=========================  ===========  ===========  ===========  ===========

Each drop is taken with ideal supplies at the level's own pins, so
the sum on each rail is the block's drop below the chip's M8 straps.
