..
   ==========================================================================
   port_first_placement.rst : iwb_port floorplan, scan and placement
   ==========================================================================

================================
iwb_port first placement
================================

The partition was taken from its synthesized netlist through the project's
own stages (``make place-port report-port views-port``): floorplan with the
pin plan and taps, scan flop swap, power grid, timing-driven global placement
with chain stitching, design repair and detailed placement. Timing was read
at SS with the functional SDC, 5% OCV, the SDC's uncertainty and ideal
clocks, on placement parasitics.

Floorplan
=========

The floorplan stage sized the core from the synthesized area (2,365.8 um2),
the growth of the scan swap (317.3 um2 for 4,353 flops), 12% for the tree and
repair, and 52% utilization. That is a core of 5,779 um2, or a side of
76.0 um, and with the 1.08 um margins P comes to 78.2 um. P is rounded to
the nearest multiple of the top's 2.16 um grid::

    floorplan: cells 2365.8 um2, scan growth 317.3 um2, core 5779.05 um2
    floorplan: partition side P = 77.760 um, core side 75.600 um

The placed cells fill 46.7% of the core, or 52.3% with the growth. A first
run rounded up instead, to P = 79.92 um. That left 44.3% placed,
49.6% with the growth, so the rounding was changed to the nearest grid step.

Scan
====

The swap found 4,353 registers and left out 36 synchronizer flops (both
stages of every ``iwb_sync``), besides the two asynchronous flops of the reset
synchronizer. 2,321 scan flops are on ``rx_clk`` and 2,032 on ``clk_core``,
so ``rx_clk`` took 9 of the 16 chains (257 or 258 flops) and ``clk_core`` 7
(290 or 291). All 16 clock gates already had ``scan_en`` on their test pin.
The order of the flops in each chain is given under the growth trial.

Results
=======

The placed figures are given in the following table.

==========================  ==============
figure                      value
==========================  ==============
worst setup slack           +119.5 ps
total negative slack        0 ps
worst register to register  +171.2 ps
worst hold slack (ideal)    -8.4 ps
cells                       17,184
cell area                   2,670.5 um2
utilization                 46.7%
SLVT share                  7.7% of cells
global route overflow       0
==========================  ==============

The worst path runs from ``cell_ready`` (341 ps of external delay) through
the output queue's load enable, which a buffer tree fans out to the 256
``cell_data`` registers. The worst internal path is the FIFO read pointer to
``beat_data`` through the 16-entry read multiplexer. Neither needs a change.
The trial global route used 33% of M2, 27% of M3, 9% of M4 and under 1% of
M5, with no overflow. Global placement ran at a target density of 0.65, just
above the minimum feasible 0.62 with one site of padding on each side.

Growth trial
============

A trial session on the placed database, outside the flow, built the clock
tree (BUFx4 to BUFx12, M5 wire estimates) and ran setup and hold repair with
the SS and FF views loaded and the HB cells freed. Its figures check the 12%
growth that sized the core, and they decided the order of the scan chains.

In the first placement each chain ran down and up a vertical strip in pure
location order. Hold repair with a 5 ps margin, the margin that flat timing
at the top asks of a block, then found 2,420 endpoints. 1,911 of them were
scan inputs between flops of two different FIFO entries, whose clock gates
head separate branches of the ``rx_clk`` tree (178 ps of setup skew in the
trial tree). The stitcher now keeps the registers behind one clock gate
together, walks each branch in columns and cuts the walk into chains. The
two orders are compared in the following table, as growth over the placed
cell area of 2,670 um2.

==============================  ===============  ===============
figure                          strips           branches
==============================  ===============  ===============
clock tree growth               5.6%             5.6%
setup repair growth             0                0
hold endpoints, 5 ps margin     2,420            447
hold buffers, 5 ps margin       2,557            582
hold buffer area                278 um2, 9.0%    77 um2, 2.7%
growth after hold repair        16.0%            8.5%
global route wire length        110.6 mm         121.4 mm
worst setup slack, placed       +119.5 ps        +119.5 ps
==============================  ===============  ===============

The hold buffer share is taken of the repaired area, against the 8% limit.
With the old order and no margin, repair inserted 1,133 buffers (4.5%). The
new order costs 10% more wire, on layers that stay under a third full.

Power grid
==========

A trial drop analysis at TT, with 0.2 activity on every net and inputs
(10.8 mW) and every M5 strap fed as a block pin, sized the M5 straps. The
results are given in the following table, against the partition's 1% limit.

================  ==========  ==========
M5 strap pitch    VDD drop    VSS drop
================  ==========  ==========
5.4 um            0.68%       0.51%
2.7 um            0.28%       0.27%
================  ==========  ==========

At 5.4 um the worst drop lay on the M2 rails under the cluster of the 16 FIFO
clock gates, midway between two straps. The grid now uses 2.7 um. Signal
wires use under 1% of M5, so the extra straps cost no routing, and the
placed timing was unchanged.

Failures
========

The first ``make ci-place`` failed at its endpoint check::

    Warning: There are 16 unconstrained endpoints.
    Error: check_place.tcl, 16 constraints: unconstrained endpoints or unclocked registers

The 16 endpoints are the SI pins of the first flop of each chain, which only
``scan_in`` drives. The functional SDC holds ``scan_en`` at 0, so these pins
take no data in that mode, and sign-off's early run on the same database
passed ``endpoints/func`` with 0 unconstrained endpoints. The flow's check
now leaves out a scan input whose flop has its enable held at 0, and still
fails on any other. With the output delays of the cell and event ports taken
out of a copy of the SDC, it stopped on 307 endpoints.

In earlier runs the row-end caps, and at P = 77.76 um a tap column, lay
inside the pin keep-outs, and detailed placement stopped with ``DPL-0033``
(``Placed in rows check failed``). The bands now start inside the caps, and
taps inside a band are removed.

Continuous integration
======================

From an empty build folder, ``make ci-place`` (synthesis through detailed
placement and the stage checks) took 2 min 6 s at 8 threads, and
``make check-floorplan`` 1 s.

Sign-off, early
===============

``signoff run signoff/iwb_port.toml --early`` on ``3_place_gp.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing. An earlier run on ``3_place_dp.odb``, made before the partition's
design file existed with one written under ``build/``, gave the same.
