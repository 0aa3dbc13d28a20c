..
   ==========================================================================
   notch_slew_run.rst : the top rebuilt for its routing and slew failures
   ==========================================================================

=====================================================
Top rebuilt for the notch markers and clock-net slew
=====================================================

1 Run
=====

Sign-off of commit ``23618eb`` failed at the top on two checks: routing
(four markers of two nets against the notch's obstruction at x 231.1 um)
and electrical (15 to 17 loads of ``clknet_4_1_0_clk_core_regs`` at 322 to
371 ps of slew against 320 ps). This run rebuilds both levels from an empty
build folder on 2026-12-31, at 15 threads a stage, with the flow of commit
``d204e80``, which answers both (section 3). The top's stages up to the
split stage ran on 2026-12-31 from 05:15 to 10:45 UTC; the second ECO
round, its reroute, the threshold, fill and final stages and the GDS ran
from the same build folder from 13:14 to 15:00 UTC, and the top's sign-off
from 15:34 to about 18:45 UTC (section 5).

2 Partition
===========

``make views-port gds-port`` (05:15 to 06:22 UTC) rebuilt the partition
from synthesis. Its four views (abstract and the SS, TT and FF models)
equal the committed ones byte for byte, after the first line that
``make handoff`` adds. ``make signoff-port SIGNOFF_PORT_JOBS=3`` (06:27 to
08:07 UTC, beside the top's stages, recorded)::

    SIGNOFF PASS iwb_port: 28 passed; not applicable: frozen, macros,
      antenna, levels, faults, record

with ``lock`` and ``rebuilt`` compared. Its figures equal those of record
``repair_run`` (section 2): setup +33.4 ps at SS, hold +10.1 ps at FF, cell
area 2,940.9 um2, 8.612 mW; ``runs/signoff.csv`` did not change.

3 Flow changes
==============

- Floorplan: a 0.12 um band next to each notch edge is blocked on the
  layers that run along that edge (M3, M5, M7 at the west edge; M4, M6 at
  the south edge), beside the M2 strip that was already blocked. The layer
  of the edge's own pins stays free.
- Tree stage: ``tap_latches`` puts at most two lockup-latch taps on one
  net, and none on a net of 24 loads or more. Here it tapped 54 of 55 late
  latches, on 38 nets; ``clknet_4_1_0_clk_core_regs`` took none and kept its
  27 tree loads.
- A clock-net slew figure (FLW-0061: worst input slew of any clock net's
  load, pins over 320 ps, the clock net with most loads) at the tree
  stage, global route, both reports of the first ECO round and the final
  stage.
- Global route: tree nets above the leaves whose loads read over 290 ps on
  the first routes are split after the repair (a second driver of the same
  cell on the same input net takes the farther half of the loads), and the
  design is routed again in full. The router's incremental mode is no
  longer used in this stage (section 4).

4 Top stages
============

``make gds-top`` on the rebuilt partition views (flow's own reports, SS
unless named; the first global route stage of the build stopped, see
below):

==================  ========  =============================================
stage               ended     figures
==================  ========  =============================================
synthesis           05:23
floorplan, grid     05:30
placement           05:37
tree                05:42     registers 438.4 to 532.4 ps (mean 478.0);
                              clock-net input slew 239.8 ps worst on
                              placement estimates, widest clock net 27
                              loads
repair              05:47     setup 0.0 ps, hold +5.8 ps at FF, 111.5 ps
                              through the hierarchy, cell area 5,065.5
                              um2, hold buffers 4.72%
global route        07:57     first routes, before repair: setup -190.4
                              ps, clock-net slew 346.9 ps at
                              ``clkbuf_leaf_26_clk_core_regs/A`` with 18
                              pins over 320 ps, all loads of the 27-load
                              net; one net split (13 of 27 loads moved);
                              after the second route: setup -84.4 ps (TNS
                              -1,343.4 ps), hold -60.2 ps at FF, 185.5 ps
                              through the hierarchy, clock-net slew 322.6
                              ps worst at ``u_ahb.hrdata[13]`` (a leaf
                              net's register pin) with 5 pins over,
                              overflow 0, cell area 5,133.4 um2
detailed route      09:05     75 minutes, 0 violations; routed and
                              extracted (first ECO round's report before
                              its edits): setup -45.2 ps, hold -58.0 ps at
                              SS and -54.9 ps at FF, 151.7 ps through the
                              hierarchy, clock-net slew 250.7 ps worst,
                              no pin over 320 ps
ECO round 1         09:25     after: setup 0.0 ps, hold +14.1 / +13.6 /
                              +10.0 ps at SS / TT / FF, +10.0 ps at FF in
                              shift (13 hold buffers), 147.9 ps through
                              the hierarchy, clock-net slew 169.8 ps worst
                              on the edited nets' estimates, cell area
                              5,342.4 um2, hold buffers 6.06%
reroute, round 1    10:40     74 minutes, 0 violations (empty router
                              report ``5_eco_route_drc.rpt``)
split               10:45     259 nets over 230 ps of extracted slew split
                              by a buffer halfway
ECO round 2         13:26     routed, before: setup -75.3 ps (TNS
                              -2,127.3 ps), hold +11.3 ps at SS and -27.5
                              ps at FF, clock-net slew 175.6 ps worst, no
                              pin over 320 ps; after: setup 0.0 ps, hold
                              +18.0 / +17.3 / +10.0 ps at SS / TT / FF
                              (40 hold buffers), +10.1 ps at FF in shift,
                              cell area 5,389.2 um2
reroute, round 2    14:42     75 minutes, 0 violations (empty router
                              report ``5_eco2_route_drc.rpt``)
threshold stage     14:52     18 clock buffers changed flavour, 15 cells
                              one flavour faster; setup 0.0 ps, hold
                              +11.9 / +8.2 / +4.6 ps at SS / TT / FF
fill, final, GDS    15:00     final report: setup 0.0 ps, hold +4.6 ps at
                              FF, clock-net slew 166.0 ps worst, no pin
                              over 320 ps; ``clk_core`` through the
                              hierarchy 115.3 ps at SS and 124.4 ps at
                              FF; 36,849 cells, cell area 5,389.6 um2,
                              hold buffers 6.23%, SLVT 10.9%
==================  ========  =============================================

``runs/marlin_iwb_routed.png`` is this run's final database
(``6_final.odb``) drawn the same way (``make image-top``).
``runs/notch_slew_run_route.png`` is the first detailed route's database
(``5_route.odb``) drawn by ``flow/marlin_iwb/image.tcl``, cells coloured by
unit, in 64 colours.

The first run of the global-route stage, with the router's incremental
mode as before, stopped at 06:18 UTC with GRT-0228 (horizontal edge usage
65535 at gcell (161, 222), an edge's usage read below zero) at the first
incremental update after slew repair. A scratch run of the stage from
``4_shift_hold.odb`` with a legalization between the slew repair and the
setup repair stopped the same way; one without the incremental mode, whose
repair reads the first routes' estimates and whose design is routed again
in full, ran through and read -84.4 ps of setup at SS. The stage now runs
that way. The second routing of the whole design takes about 15 minutes
more.

The first try of the split, which changed the nets before the repair,
stopped with EST-0104 (inconsistent parasitics state) in ``repair_design``;
the split now follows the repair, before the second route.

The 27 tree loads alone read 346.9 ps on the first routes, where the
placement estimate read under 240 ps. Record ``repair_run`` (section 4) put
the routed 352.8 ps on the net's 15 lockup taps; without any tap the net
reads nearly as much, so the taps were not the main cause: the net's wire
across the west leg is.

5 Top sign-off
==============

``make signoff-top`` on the final database and GDS of section 4, all
checks, 15 jobs (recorded; ``runs/signoff.csv`` restored, since it holds
signed-off figures only)::

    SIGNOFF FAIL marlin_iwb (not signed off): 29 passed; failed: clocks;
      not applicable: frozen, antenna, faults, record

- routing: PASS, 5 of 5. The four markers at the notch of commit
  ``23618eb`` are gone.
- electrical: PASS, 13 of 13; no clock pin over 320 ps (352.8 ps at SS and
  370.9 ps at FF on commit ``23618eb``).
- clocks: FAIL, 11 of 13: ``slew/func/TT`` and ``slew/shift/TT`` read
  69.924 ps against 60 ps at ``u_ahb.hrdata[31]$_SDFFCE_PN0P_/CLK``, 10 of
  5,897 clock pins over. This check passed on commit ``23618eb``; the
  pins are AHB-Lite slave registers at the north end of the west leg, on
  a tree that the flow of commit ``d204e80`` builds differently (fewer
  lockup taps a net, the split tree net). Its cause is not yet read.
- Figures: setup 0.0 ps, hold +4.59 ps, cell area 5,389.7 um2, 124.4 mW,
  IR drop check passed; lock and rebuilt compared and passed; the
  hand-off views built for it equal the committed ones.

6 Open
======

- The top is not signed off: the clock-slew item at TT (section 5) fails
  on 10 pins.
- ``clk_core`` through the hierarchy reads 115.3 ps at SS and 124.4 ps at
  FF in the final report (100 ps); nothing here aims at it, and the
  clock-tree script's miss stays listed. The project scripts have not run
  on this top.
- The global-route stage's second full route costs about 15 minutes and
  its setup after the stage (-84.4 ps) is worse than with the incremental
  mode on the previous top (-25.6 ps); the ECO rounds start further from
  closure.
- The ECO stages still use the router's incremental mode, which may stop
  with GRT-0228 as the global-route stage did; in this run both rounds ran
  through.
