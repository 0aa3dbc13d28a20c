..
   ==========================================================================
   repair_run.rst : both levels of the end-count RTL laid out and signed off
   ==========================================================================

======================================
Layout and sign-off of the repaired RTL
======================================

1 Run
=====

This run lays out and signs off both levels of the end-count RTL (commits
``5e9496f`` and ``8054b39``) with the flow of commit ``c75f581``. It is not
a clean run: the partition's databases are the sixth trial's of record
``port_train`` (section 6), whose content stamps matched every input of this
checkout, so ``make`` rebuilt none of its stages. The top was built from
synthesis in the same build folder at 15 threads, on 2026-12-30 from 02:34
UTC.

2 Partition
===========

``make handoff-port`` wrote the partition's views from the sixth trial's
final database. The abstract and the shift constraints equal the committed
ones; the three models and the function constraints differ, and were
committed (commit ``31fac26``). ``make signoff-port`` on that commit (02:38
to 03:37 UTC, three jobs beside the top's first stages, recorded in
``runs/signoff.csv``, commit ``1afcc5b``)::

    SIGNOFF PASS iwb_port: 28 passed; not applicable: frozen, macros,
      antenna, levels, faults, record

``lock`` compared the locked limits and ``rebuilt`` the committed views.
Its figures:

=============================  ===========================================
figure                         value
=============================  ===========================================
setup, func, SS / TT / FF      +33.4 / +149.4 / +209.6 ps
hold, func and shift           +28.3 / +18.1 / +10.1 ps at SS / TT / FF
slew, worst                    283.1 ps at SS (320), no pin over
capacitance, worst             14.97 fF at FF (23.04)
port-register skew, SS         8.8 ps ``clk_core`` (42.7), 34.7 ps
                               ``rx_clk`` (64.0)
static IR drop                 0.142% VDD, 0.117% VSS (1%)
power, TT, workload            8.612 mW
mutants                        29 of 30 and 20 of 20; the survivor is the
                               listed FIFO clock-gate mutant 8
cells                          16,822 synthesized, 18,720 routed
cell area                      2,940.9 um2 on 5,715.4 um2 of core
=============================  ===========================================

The flow's final report reads ``clk_core`` at 164.4 ps of insertion at SS
(mean 155.6 ps, skew 17.2 ps) and ``rx_clk`` at 232.2 ps (mean 210.7 ps,
skew 61.5 ps), hold buffers 4.76% of cell area, and SLVT 8.5% of cells.

3 Top
=====

``make gds-top`` on the new partition views (flow's own reports, SS unless
named):

==================  ========  =============================================
stage               ended     figures
==================  ========  =============================================
synthesis           02:35
tree                02:45
repair              02:48     cell area 5,069.4 um2, hold buffers 4.78%
global route        03:02     setup -25.6 ps (TNS -118.8 ps), hold -70.7
                              ps at FF, 188.2 ps through the hierarchy
detailed route      03:40     38 minutes
ECO round 1         03:50     routed: setup -60.0 ps, hold -36.9 ps at FF,
                              149.5 ps through the hierarchy; after: setup
                              0.0 ps, hold -24.1 ps at FF
                              (``scan_lockup_105/D``, RSZ-0064), +10.0 ps
                              in shift
reroute             04:27     3 violations left
split, round 2      04:37     routed: setup -130.1 ps, hold -16.4 ps at FF;
                              313 nets split; after: setup 0.0 ps, hold
                              +4.0 ps at FF, 138.9 ps through the hierarchy
reroute             05:12     4 violations left
threshold ECO       05:18     routed: setup -30.8 ps, hold -2.4 ps at FF;
                              clock trim of 4 buffers; after: setup 0.0
                              ps, hold +5.8 ps at FF
fill, final         05:19     setup 0.0 ps, hold +17.0 / +12.9 / +5.8 ps
                              at SS / TT / FF, cell area 5,403.0 um2, hold
                              buffers 6.68%, SLVT 10.9%
GDS                 05:24
==================  ========  =============================================

Skew through the hierarchy
--------------------------

The flow's final report reads ``clk_core`` through the hierarchy at 132.2
ps at SS, 129.8 ps at TT and 145.7 ps at FF, against the 100 ps of the
design specification (section 6.7); insertion is 557.4 ps at most (595).
The threshold stage's clock trim read 117.0 ps at SS and 121.0 ps at FF on
its own measure, changed four buffers, and stopped with no buffer on the
paths of ``u_counters.counts[4][147]`` (late at FF) and
``u_stage1/u_ram.beat0`` (early) that lowers the skew.

The rising arrivals of every ``clk_core`` sink of the final database, read
with the final extraction by a scratch script (the partitions' flops at
their pin's arrival plus 150.4 to 167.8 ps at SS), show both ends:

- Late: eight scan lockup latches at 536 to 557 ps at SS and the leaf of
  ``u_bus0.pipe_cell`` at 537 to 540 ps; 48 sinks lie above 530 ps,
  against a register mean of 482 ps. ``scan_lockup_74`` (557.4 ps) hangs on
  ``clkbuf_leaf_160_clk_core_regs`` at (180.5, 72.9) um, which is reached
  from ``clkbuf_4_2_0_clk_core_regs`` at (93.4, 243.5) um through two wire
  buffers at (107.4, 212.2) and (92.9, 130.1) um. ``scan_lockup_105``,
  ``_111`` and ``_122`` to ``_124`` each sit behind a tap of their own
  (BUFx4) under ``clkbuf_4_1_0_clk_core_regs``.
- Early: the SRAM pins of stages 6, 7 and 4, from 425.2 ps; 35 sinks lie
  under 450 ps, 24 of them SRAM pins. The SRAM lead is 42.6 ps at SS.

Without the lockup latches the spread at SS would be 115.1 ps, so both ends
must move. The flavour trim cannot: the latest sinks' buffers are already
at the fastest flavour or above the trim's fanout limit, and the earliest
feeds are at the slowest. Closing it needs edits that move wires (the
lockup latches' taps and the ``u_bus0.pipe_cell`` leaf earlier, or SRAM
feeds later within the SRAM paths' budgets), in an ECO round that reroutes,
and a new top from that stage. That has not been done.

4 Top sign-off
==============

``make signoff-top`` wrote the top's views from 05:24 UTC and ran
``signoff run`` at 15 threads, recorded, from 05:31 to 07:05 UTC::

    SIGNOFF FAIL marlin_iwb (not signed off): 28 passed; failed: routing,
      electrical; not applicable: frozen, antenna, faults, record

``lock`` compared the locked limits and ``rebuilt`` passed, so the top's
abstract written from this layout equals the committed one. The two
failures:

- ``electrical``: slew at every corner and mode, 15 pins over at SS and
  TT and 17 at FF, worst ``clkbuf_leaf_26_clk_core_regs/A`` at 352.8 ps at
  SS and 370.9 ps at FF (320). Every pin over is a load of
  ``clkbuf_4_1_0_clk_core_regs`` (BUFx12, 42 loads: leaf buffers and 15
  lockup-latch taps, among them those of latches 105, 108, 122 and 123
  over the limit). The flow's repairs
  leave clock nets out, and its final report judges no clock net's slew.
  A scratch session on the final database with the driver one flavour
  faster still read 347.1 ps at SS, and with the three leaves that the
  clock trim had made faster set back 346.1 ps, so no flavour change
  closes it.
- ``routing``: four markers on two nets against the notch's obstruction at
  x 231.1 um, the four violations that the last reroute left: ``net1230``
  at y 288.06 um (V3 cut spacing, M4 end-of-line and M4 spacing) and
  ``clock_feed_stage5_net_0`` at y 249.28 um (M4 spacing). The M2 blockage
  along the notch (commit ``ab888e1``) does not cover M4.

The 42 loads of ``clkbuf_4_1_0_clk_core_regs`` come from the tree stage.
A scratch count on the tree database (``4_cts.odb``) and on every later
one finds 42 loads on that net, 15 of them ``*_tap`` buffers: the tree
stage's ``tap_latches`` (``flow/marlin_iwb/clock.tcl``) gives each late
lockup latch a tap on the tree input whose arrival comes nearest its
target, and sets no bound on the taps that one net takes, so 15 of them
chose this net. Its neighbours at that level carry 19, 7 and 6 loads.

Every other check passed: setup 0.0 ps at SS with no negative slack (+22.4
ps at TT), hold +17.0 / +12.9 / +5.8 ps at SS / TT / FF in ``func`` and
+21.0 / +17.7 / +6.9 ps in ``shift``, output setup and hold, clocks
(port-register skew 31.5 ps at SS against 42.7 ps, clock-pin slew 55.5 ps
at TT against 60 ps), DRC, LVS, IR drop (0.678% on VDD and 1.283% on VSS,
against 2%), power 124.6 mW at TT on the workload, and mutants 30 of 30 and
20 of 20 (two drawn mutants set aside by the tool, one control mutant
proved equivalent). The earlier survivor, the end bit of ``u_port4``'s FIFO
entry 12 stuck at 1, was caught by the ``pause`` run. ``runs/signoff.csv``
keeps the partition's recorded figures; this failed run's top figures were
not committed.

5 Project scripts
=================

``make own-checks`` then ran on both layouts with the sign-off runs'
parasitics (07:06 to 07:31 UTC): 6 passed, 1 failed (verdict lines, the
scan-shift line shortened)::

    own_flat_timing: PASS func_hold=4.5ps func_setup=0.0ps shift_hold=6.9ps
    own_scan_shift: PASS iwb_port 16/16 chains, marlin_iwb 132/132 chains
    own_reset_xcheck: PASS iwb_port 8/8, marlin_iwb 14/14
    own_clock_tree: FAIL iwb_port_insertion=242.1ps iwb_port_skew=68.8ps
      marlin_iwb_insertion=552.6ps marlin_iwb_skew=126.5ps
    own_hold_table: PASS hold-buffer share iwb_port 4.76%, marlin_iwb 6.83%,
      worst hold level alone 5.8 ps, worst hold flat 4.5 ps
    own_slvt_share: PASS SLVT iwb_port=8.52% marlin_iwb=10.90% block=8.99%
    own_floorplan_figures: PASS utilization=51.93% channels 10.800 to 11.664 um

The clock-tree script reads ``clk_core`` through the hierarchy at 121.1 ps
at SS (latest ``u_bus0.pipe_cell[19]``) and 126.5 ps at FF (latest
``u_counters.counts[4][147]``), against 100 ps, with 552.6 ps of insertion
(595). The partition's trees pass: 242.1 ps of insertion (350) and 68.8 ps
of skew (80).

6 Open
======

The top of the head needs, before a clean ``make signoff``:

- a bound on the taps that ``tap_latches`` puts on one tree net (or a
  slew estimate of the tapped net), so that the net of
  ``clkbuf_4_1_0_clk_core_regs`` keeps within the slew limit on routed
  wires, and a slew check of clock nets in the flow's reports;
- the late lockup latches and the leaf of ``u_bus0.pipe_cell`` brought
  earlier, so that ``clk_core`` lies within 100 ps through the hierarchy;
- M4 kept off the notch's edge, as M2 is.

None of these is made or tried in this run.
