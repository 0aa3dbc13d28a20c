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
``d204e80``, which answers both (section 3). The session that made it
stopped before the top reached its final database; what follows is what
had run by then.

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
==================  ========  =============================================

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

5 Open
======

- The top of this run has no final database: its ECO rounds (two routing
  rounds of the whole design) were running when the session stopped. The
  first round's reroute ended at 10:40 UTC with 0 violations; the split
  stage, the second round, its reroute, the threshold stage and the final
  stage had not run. Its
  sign-off, and so the routing and electrical checks that failed on commit
  ``23618eb``, have not run. The evidence so far is the flow's: no router
  violation after the first detailed route, and no clock-net load over 320
  ps on the first routed extraction; both detailed routes so far ended with
  0 violations.
- ``clk_core`` through the hierarchy reads 151.7 ps at SS on the routed
  tree before the ECO rounds (100 ps); nothing here aims at it, and the
  clock-tree script's miss stays listed.
- The global-route stage's second full route costs about 15 minutes and
  its setup after the stage (-84.4 ps) is worse than with the incremental
  mode on the previous top (-25.6 ps); the ECO rounds start further from
  closure.
- The ECO stages still use the router's incremental mode, which may stop
  with GRT-0228 as the global-route stage did.
