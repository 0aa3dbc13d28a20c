..
   ==========================================================================
   closing_run.rst : make signoff from an empty build folder
   ==========================================================================

===================================
Closing run
===================================

1 Run
=====

The closing run is one ``make signoff`` on a new checkout of commit
``c031239``, with ``build/`` linked to an empty folder on the cache disk.
It builds the partition from synthesis to GDS and its views, runs the
partition's sign-off, builds the top from synthesis to GDS on those views,
runs the top's sign-off and then every project script. Partition stages
run at 8 threads, top stages and the top's sign-off at 12.

It was started at 08:03:52 UTC. A first start at 07:53 with ``make -j2
signoff`` stopped in the partition's synthesis, where make ran two of the
flow's synthesis steps side by side and one read the other's half-written
memory list::

    File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
      json_data = json.load(file)
    json.decoder.JSONDecodeError: Expecting value: line 1 column 1 (char 0)

The recipe's comment now says that ``make signoff`` runs without ``-j``.
The build folder was emptied before the second start.

The run is longer than one working session (section 4), so it goes on in
the next session from the same build folder. The stage stamps hold the
content of each stage's inputs, so a stage that has ended is not run again
while its inputs are unchanged.

2 Partition
===========

The partition was built in 61 minutes, views included:

==================  ========  ==========================================
stage               ended     note
==================  ========  ==========================================
synthesis           08:04:43  16,948 cells
floorplan to CTS    08:07:31  scan, grid, placement
repair, shift hold  08:11:04
global route        08:13:40
detailed route      08:36:16  23 minutes
extraction          08:36:36
area ECO            08:38:53  216 swaps, record ``port_area``
ECO and its route   09:00:23  shift hold repair, swap list in shift mode
fill, final, GDS    09:02:57
views, SS TT FF     09:04:27  one session a corner
==================  ========  ==========================================

The area stage made the same 216 swaps as its trial (record
``port_area``): 123 hold buffers and 93 data buffers one size smaller,
7.45 um2 less, 52.043% to 51.913% of the core before the ECO. The ECO
session kept all 216 in shift mode (``FLW-0106``). Its log::

    [INFO FLW-0105] Area ECO: 216 swaps, 7.45 um2 less, 51.913%.
    [INFO FLW-0106] Area ECO in shift mode: 216 swaps kept, 0 taken back.
    ECO, rerouted shift hold WNS at FF: 5.5 ps

The final stage, on its own extraction, against the partition of commit
``b72c231`` (record ``port_eco``):

=============================  ======================  ======================
figure                         ``b72c231``             closing run
=============================  ======================  ======================
setup WNS at SS                +54.2 ps                +46.0 ps
hold WNS SS / TT / FF, func    +32.2 / +17.9 / +10.2   +32.5 / +17.8 / +10.1
cell area                      2,949.0 um2             2,941.6 um2
utilization, project script    52.07%                  51.94%
hold buffers                   5.36%                   5.19%
SLVT share                     12.1%                   12.1%
=============================  ======================  ======================

The final stage reads the ``clk_core`` tree at 163.7 ps of insertion and
16.3 ps of skew at SS, and ``rx_clk`` at 229.2 ps and 56.9 ps.

The partition's utilization (51.94%, ``scripts/own/floorplan_figures.py``
run on the partition alone, which fails the whole script while the top is
missing) now meets the requirements' 52%. The ECO's shift hold at FF reads
5.5 ps after its route, against 7.4 ps at sign-off on ``b72c231``.

3 Partition sign-off
====================

The run's own partition sign-off (``make signoff-port``, 8 threads, 19
minutes) failed on one item::

    FAIL  rebuilt      1 of 6 items passed, 1 s
    SIGNOFF FAIL iwb_port (not signed off): 27 passed; failed: rebuilt

The committed timing views and constraints were those of commit
``b72c231``'s layout, and the rebuilt ones differ in their timing values
and in the new ``max_transition`` of each input (924 to 937 entries per
corner). The views were copied from ``build/handoff`` and committed
(commit ``e078a55``), and ``make signoff-port NUM_CORES=4`` was run again
on the same layout, beside the top's build (37 minutes)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        36 of 36 items passed, 455 s
    SIGNOFF PASS iwb_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The following table gives its figures, recorded in ``runs/signoff.csv``.

=======================  ==========================================
figure                   value
=======================  ==========================================
setup WNS at SS          +46.0 ps
hold SS / TT / FF        +32.5 / +17.8 / +10.1 ps ``func``,
                         +32.5 / +17.8 / +6.8 ps ``shift``
worst shift hold         ``scan_in[0]`` to ``fifo.write_side.in_data[84]``
static IR drop           0.155% VDD, 0.122% VSS
power at TT              8.754 mW on the workload
cell area                2,941.6 um2
=======================  ==========================================

Shift hold at FF is 0.6 ps below the partition of commit ``b72c231``
(+7.4 ps). Flat hold inside a block reads 4 to 6 ps worse than the block
alone, so the flat timing script on this layout is the reading to watch.

4 Top, first build
==================

The run went on to the top at 09:24, on the renewed partition views (the
top's make reads the views as built, so it did not wait for the commit).
Its stages:

==================  ========  =============================================
stage               ended     figures at SS (flow's own reports)
==================  ========  =============================================
synthesis           09:26:14
floorplan to grid   09:31:52
placement           09:35:32
tree                09:40:03  register mean 558.2 ps, latest 585.1 ps
repair              09:43:55  setup 0.0 ps, hold +6.0 ps at FF, 90.0 ps
                              through the hierarchy
shift hold          09:45:16
global route        10:02:53  setup -52.3 ps, hold -46.1 ps at FF,
                              overflow 0, latest 688.2 ps, 174.1 ps
detailed route      10:58     56 minutes
ECO round 1         11:08:35  routed: latest 612.9 ps, 132.1 ps through
                              the hierarchy; ECO view: setup 0.0 ps, hold
                              +10.0 ps at FF, 108.9 ps
==================  ========  =============================================

The tree came out about 40 ps later than the fifth build's from the same
flow, and the routed insertion passed the 595 ps limit. Record
``top_tree4`` traces it to the configuration registers at the closed south
ends of the channels beside the south partitions. The run was stopped at
11:20 during the first round's reroute.

5 Top, second build
===================

With the channel ends held free in the top's global placement (commit
``9d040ed``), ``make signoff-top`` followed by ``make own-checks`` was
started at 11:20. The content stamps kept synthesis, floorplan, macros and
grid, and the top was built again from global placement at 12 threads.
The partition and its sign-off stand as in sections 2 and 3. Its stages
so far are given in the following table.

==================  ========  =============================================
stage               ended     figures at SS (flow's own reports)
==================  ========  =============================================
placement           11:24     five channel ends held free (``FLW-0041``)
tree                11:28     register mean 512.4 ps, latest 547.0 ps
repair              11:31     setup -3.5 ps (TNS -5.5 ps), hold +6.3 ps at
                              FF, 99.9 ps through the hierarchy, latest
                              546.9 ps
shift hold          11:33
global route        11:50     setup -35.1 ps, hold -66.1 ps at FF,
                              overflow 0, cell area 5,074.4 um2, hold
                              buffers 3.85%
==================  ========  =============================================

The global-route stage's clock figures (latest sink 692.1 ps, 223.2 ps
through the hierarchy) rest on the global router's wires for the clock
nets. On the first build the same figures read 688.2 ps and 174.1 ps, and
the routed extraction then read 612.9 ps and 132.1 ps, so they are not
taken as a forecast of the routed tree.

The detailed route ended at 12:45 (56 minutes, 2 violations left for the
ECO's reroute). The ECO's first round read the routed extraction::

    routed setup WNS at SS: -22.5 ps
    routed hold WNS at FF: -80.7 ps
    clk_core through the hierarchy at SS  max 618.6, mean 496.4, min 426.2, skew 192.4 ps

and its own view after the clock edits and repair read setup 0.0 ps, hold
+10.0 ps at FF, and 618.3 ps latest with 168.0 ps through the hierarchy.
The register mean fell by 49 ps against the first build, but the latest
sinks are ``scan_lockup_75`` (618.6 ps) and ``u_stage2``'s configuration
registers (580.4 ps), which the placer had moved from the held channel end
into the margin strip south of ``u_port2`` (x 347 to 351 um, y 3 to
4 um). Their leaf is reached through two wire buffers from
``clkbuf_4_10_0_clk_core_regs``, as before. The run was stopped at 13:27
during the first round's reroute, and the global placement stage now
moves the configuration registers to the channel mouths (record
``top_tree4``, section 5; 89.3 ps through the hierarchy and 543.0 ps
latest on estimates).

6 Top, third build
==================

With the configuration registers moved to the channel mouths (commit
``3fc70d2``), ``make signoff-top`` followed by ``make own-checks`` was
started at 13:47 in a new working session, in the same build folder. The
content stamps kept synthesis, floorplan, macros and grid, and the top was
built again from global placement at 12 threads:

==================  ========  =============================================
stage               ended     figures at SS (flow's own reports)
==================  ========  =============================================
placement           13:50     five stages' registers moved (``FLW-0042``)
tree                13:55     registers 474.4 / 517.1 / 543.0 ps, as in
                              the trial of record ``top_tree4``
repair              13:58     setup -3.6 ps (TNS -7.9 ps), hold +7.0 ps at
                              FF, 95.5 ps through the hierarchy
shift hold          14:00
global route        14:18     setup -15.3 ps, hold -43.0 ps at FF,
                              overflow 0, cell area 5,144.9 um2, hold
                              buffers 4.21%
detailed route      15:00     42 minutes, no violation
ECO round 1         15:07     routed: setup -81.0 ps (TNS -350.8 ps),
                              hold -39.6 ps at FF; after: setup 0.0 ps,
                              hold +10.0 ps at FF, hold buffers 5.65%
reroute             15:45     36 minutes, no violation
split, round 2      15:52     238 nets split; setup 0.0 ps, hold +10.0 ps
                              at FF
reroute             16:33     38 minutes, one M2 spacing violation at an
                              obstruction left for sign-off to judge
threshold ECO       16:36     feeds of stages 0 and 1 one flavour slower
fill, final         16:39     setup 0.0 ps, hold +17.8 / +15.1 / +6.1 ps
                              at SS / TT / FF
==================  ========  =============================================

The clock tree through the hierarchy at SS, as each stage read it:

=====================================  ========  ========  ========
stage                                  latest    earliest  skew
=====================================  ========  ========  ========
tree (estimates)                       543.0     453.7     89.3
first round, routed extraction         570.6     428.2     142.4
first round, its own view              570.6     447.6     123.0
second round, routed extraction        563.9     445.0     118.9
threshold ECO, routed extraction       573.9     448.5     125.3
final                                  573.9     458.1     115.8
=====================================  ========  ========  ========

The final stage reads 121.0 ps at TT and 123.9 ps at FF. Insertion is
573.9 ps at most, within 595 ps. The registers moved to the channel mouths
no longer arrive late behind wire buffers, as the tree stage showed; the
latest sinks are now leaves behind delay stages that the tree stage put
ahead of them on placement estimates, whose routed branch is slower than
estimated (``u_bus0``'s valid copies, ``u_stage2``'s configuration
registers, 558 to 566 ps), and lockup latches on taps or at the far end of
their leaf's net (``scan_lockup_75`` at 573.9 ps). The earliest are the
SRAM pins of stages 0 and 1. Each ECO round routes every net again from
its guides (``flow/marlin_iwb/eco_route.tcl``), clock nets included, so
the tree moved by 5 to 7 ps with each reroute. Record ``top_tree4``,
section 6, has the cause and the pass that the first ECO round now has
for it, tried on this build's routed database (101.9 ps at SS in the
round's view, against 123.0 ps); this build was finished without it.

The threshold stage's own report read a setup WNS of -401.9 ps at SS after
its swaps, with no violated path in its setup report
(``5_eco_vt_setup.rpt``) from the same session and 0.0 ps in the final
stage on the same database. The stage's first two trials had read -406.2
and -334.9 ps in the same way (its comment in
``flow/marlin_iwb/eco_vt.tcl``), which reading the extraction from a file
had removed until now; this time the SDC was read again after the two feed
swaps. The figure line was not traced further, and the sign-off run below
judges setup.

Views and sign-off
------------------

``make signoff-top`` then wrote the top's views (16:40 to 16:47, one
session a corner); the abstract equals the committed one, so ``rebuilt``
passed, and the pin order written from this layout equals
``doc/pin_order.rst``. The top's sign-off ran from 16:47 to 18:07 (80
minutes at 12 threads, recorded in ``runs/signoff.csv``)::

    SIGNOFF FAIL marlin_iwb (not signed off): 28 passed; failed: routing, clocks;
      not applicable: frozen, antenna, faults, record
    fail slew/func/TT: 61.991 ps (at most 60), u_reset_fab.stage1_n$_DFF_PN0_/CLK; 2 of 5897 pins over
    fail slew/shift/TT: 61.991 ps (at most 60), u_reset_fab.stage1_n$_DFF_PN0_/CLK; 2 of 5897 pins over
    fail rules/Metal_Spacing/M2: 1 ... _02875_ and obstruction ... at 231.113 270.387 um

Every other check passed: setup 0.0 ps at SS with no negative slack
(+45.7 ps at TT), hold +17.8 / +15.1 / +6.1 ps at SS / TT / FF in both
modes, output setup and hold, slew and capacitance at every corner, port
skew (31.6 ps against 42.7 ps for ``clk_core`` at SS), DRC, LVS, IR drop
(1.01% on VDD, 0.96% on VSS, against 2%) and power (126.3 mW at TT on the
workload, the partitions and SRAMs included).

The two failures:

- ``u_reset_fab``'s two flops, beside the inner corner of the L, are
  driven by ``wire25228`` (BUFx12f, SLVT) 93 um away. They read 64.8 ps
  at SS and 62.0 ps at TT: on that wire the resistance sets the slew, and
  SS reads little over TT. The first ECO round moves a clock buffer beside
  its registers only from 70 ps at SS, and the buffer read 64.4 ps at SS
  on the routed extraction, so it stayed. The round now moves from 60 ps
  at SS (``flow/marlin_iwb/eco.tcl``); on this layout that takes this one
  buffer more, and the next one, a latch's tap, read 58.0 ps at SS. Not
  yet built.
- The second ECO round's reroute left one M2 spacing violation
  (``5_eco2_route_drc.rpt``) on net ``_02875_``, from an inverter whose
  output pin lies 0.7 um west of the notch's edge at x 231.12 um to a
  buffer south of the notch, against the full-layer obstruction of the
  notch. Earlier routes of this build and the sixth build's were clean.
  The cause was not analysed further; no later stage routes again.

Both stand in ``signoff/pending`` with these reasons.

The project's scripts
---------------------

``make own-checks`` then ran every script on the closing run's partition
and this top, with the parasitics of their sign-off runs (18:07 to 18:20):

=====================  ======  =============================================
script                 result  figures
=====================  ======  =============================================
flat timing            PASS    func setup 0.0 ps, hold +4.9 ps flat (the
                               top at FF), shift hold +7.1 ps; partition
                               paths +10.1 ps flat at FF
scan shift             PASS    16 of 16 partition chains, 132 of 132 top
                               chains
four-state reset       PASS    8 of 8 and 14 of 14 control outputs
clock tree             FAIL    top skew 110.4 ps at SS and 115.0 ps at FF
                               against 100 ps; insertion 576.6 ps within
                               595 ps; partition 238.5 / 63.6 ps pass
hold table             PASS    hold-buffer share 5.19% and 5.98%; worst
                               hold +6.1 ps alone, +4.9 ps flat
SLVT share             PASS    12.13% partition, 10.85% top, 11.88% block
floorplan figures      PASS    utilization 51.94%, channels 10.80 to
                               11.66 um
=====================  ======  =============================================

The clock-tree script names ``u_stage5/u_ram.beat0`` to
``u_bus0.bus_valid`` at SS and ``u_stage1/u_ram.beat0`` to
``u_stage2/credit_ret`` at FF: the late leaves behind delay stages and the
early SRAM pins of section 6 above.

7 Top, fourth build
===================

The first ECO round now moves clock buffers beside their registers from 60
ps of slew at SS (commit ``fe1f92d``), and the threshold stage trims the
clock tree by flavour on the last route's extraction (commit ``8d084c7``,
record ``top_tree4``, section 8). In a new working session, in the same
build folder, ``make build/marlin_iwb/5_eco2.odb`` was started at 19:46 on
commit ``6831940`` with the threshold stage changed while it ran, and
``make signoff-top`` and ``make own-checks`` followed on commit
``8d084c7``. The content stamps kept the partition, its recorded sign-off
and the top up to its detailed route (the third build's, section 6), and
the top was built again from its first ECO round at 12 threads:

==================  ========  =============================================
stage               ended     figures at SS (flow's own reports)
==================  ========  =============================================
ECO round 1         19:51     routed: setup -81.0 ps (TNS -350.8 ps), hold
                              -39.6 ps at FF, as in section 6; nine clock
                              buffers moved (``FLW-0071``), ``wire25228``
                              93.5 um to ``u_reset_fab``; after: setup 0.0
                              ps, hold +10.0 ps at FF, 123.0 ps through the
                              hierarchy, hold buffers 5.65%
reroute             20:28     35 minutes, no violation
split, round 2      20:36     245 nets split; routed: setup -41.4 ps, hold
                              -8.9 ps at FF; after: setup 0.0 ps, hold
                              +10.0 ps at FF, hold buffers 5.82%
reroute             21:17     39 minutes, no violation
threshold ECO       21:22     routed: setup -23.3 ps, hold -1.7 ps at FF,
                              118.5 ps through the hierarchy; feeds of
                              stages 0 and 1 one flavour slower, then the
                              clock trim (14 buffers, ``FLW-0122``), 104
                              cells faster and 6 slower
fill, final         21:26     setup 0.0 ps, hold +16.9 / +13.9 / +4.1 ps at
                              SS / TT / FF
==================  ========  =============================================

The clock trim read the spread through the hierarchy at 104.6 ps at SS and
108.1 ps at FF when it started (after the feeds' swaps) and 89.5 and 87.9
ps when it ended. It took ``clkbuf_4_8_0_clk_core_regs`` and
``clkbuf_2_2_0_clk_core_regs``, the delay stages and leaf buffers of leaves
138, 156 and 157 and ``u_stage2/credit_ret``'s three stages to SL, and two
stages of ``u_stage1``'s SRAM feed to R. The flow's final report, which
reads each register on its active edge (a lockup latch on its falling
edge) and the partitions' flops at their mean insertion, reads 98.1 ps at
SS, 98.9 ps at TT and 102.3 ps at FF through the hierarchy, insertion
554.5 ps, and an SRAM lead of 35.9 ps at SS and 38.7 ps at FF.

Sign-off
--------

``make signoff-top`` ran the handoff views and the top's sign-off (about
21:35 to 23:10): SIGNOFF FAIL with 28 checks passed, failed on ``clocks``
and ``routing`` with one line each::

    fail pending/slew/*/TT: nothing fails under the pending row marlin_iwb:clocks:slew/*/TT: remove the row
    fail pending/rules/Metal_Spacing/M2: nothing fails under the pending row marlin_iwb:routing:rules/Metal_Spacing/M2: remove the row

Every check that judges the layout passed: the clock-pin slew at TT
(``u_reset_fab``'s flops now beside their buffer) and routing (no
violation left by either reroute), with setup 0.0 ps at SS, hold +4.1 ps
worst and 126.3 mW. Both rows and the project's clock-tree row were taken
out of ``signoff/pending`` (commit ``d1a1230``) and the top's sign-off was
run again on the same layout with ``--record`` (section 8).

The M2 spacing of the third build (net ``_02875_`` at (231.11, 270.39) um)
lay in the 0.43 um between the rows' end caps, which end at x = 230.688
um, and the notch's inner edge at x = 231.12 um, which the router reads as
an obstruction; a wire there passes within the M2 spacing of the edge. No
rule keeps the router out of that strip, so the violation can come back
with any reroute; a routing blockage on M2 over the strip along the notch's
edges would keep it out. That is not built.

The project's scripts
---------------------

``make own-checks`` then ran every script on the closing run's partition
and this top, with the parasitics of that sign-off run (23:10 to 23:27):

=====================  ======  =============================================
script                 result  figures
=====================  ======  =============================================
flat timing            PASS    func and shift setup met, hold +4.1 ps flat
                               (the top at FF) in both modes
scan shift             PASS    16 of 16 partition chains, 132 of 132 top
                               chains
four-state reset       PASS    8 of 8 and 14 of 14 control outputs
clock tree             PASS    top skew through the hierarchy 93.1 ps at SS
                               and 89.4 ps at FF (100 ps); insertion 557.4
                               ps (595 ps); partition 238.5 / 63.6 ps
hold table             PASS    hold-buffer share 5.19% and 5.95%; worst
                               hold +4.1 ps alone and flat
SLVT share             PASS    12.13% partition, 11.04% top, 11.91% block
floorplan figures      PASS    utilization 51.94%, channels 10.80 to
                               11.66 um
=====================  ======  =============================================

The clock-tree script reads every sink on its rising edge, a lockup latch
too, and the partitions' flops flat. The latest sinks are now
``u_bus0``'s bus registers at SS (557.4 ps) and ``u_stage4``'s
configuration registers at FF; ``clk_fab`` spreads over 46.4 ps at SS,
with ``u_reset_fab``'s flops latest behind their moved buffer.

8 Release runs
==============

With ``signoff/pending`` empty (commit ``d1a1230``), a second recorded run
of the top was started and stopped after four minutes: ``signoff run
--release --record`` is refused (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), and the record
of this layout had already been written by the first run. ``signoff run
--release`` then ran on both configurations from the same checkout, with
the build folder as built: the partition at 3 threads from 23:30, the top
at 12 threads from 23:34.

===========  ================  ==========================================
level        time (UTC)        verdict
===========  ================  ==========================================
iwb_port     23:30 to 00:09    SIGNOFF PASS: 29 passed; not applicable:
                               frozen, macros, antenna, levels, faults;
                               ``record`` 16 of 16 figures within 2%
marlin_iwb   23:34 to 01:13    SIGNOFF PASS: 31 passed; not applicable:
                               frozen, antenna, faults; ``record`` 16 of
                               16; setup 0.0 ps at SS and +37.6 ps at
                               TT, hold +4.1 ps at FF, clock-pin slew
                               46.7 ps at TT, port-register skew 42.1
                               ps at SS (42.7), IR drop 1.02% and 0.97%
===========  ================  ==========================================

The top's port-register skew has 0.6 ps to spare: ``u_free_ptr0``'s
``offer_row[3]`` arrives 42.1 ps before the register mean at SS.

9 What remains
==============

Both levels of the closing run's pair give SIGNOFF PASS under the release
bars, and every project script passes on that pair. What the closure
asked and this run did not give is one ``make signoff`` from a clean
checkout: the run spans three working sessions on one build folder, its
top was built four times, and its top's figures come from a recorded run
and a release run on one layout. A clean run takes about 1.3 hours for the
partition with its sign-off, about 3.5 hours for the top to GDS, 1.5 hours
for its sign-off and 15 minutes for the scripts, at the thread counts of
the makefiles.

The clean run (record ``clean_run``) has since given that: one ``make
signoff`` from a new checkout and an empty build folder rebuilt this pair
database for database and gave SIGNOFF PASS at both levels, with every
project script passing.

10 Threshold stage's worst-slack figure
=======================================

The threshold stage (``flow/marlin_iwb/eco_vt.tcl``) read a setup WNS of
-642.6 ps at SS (TNS -23,685.4 ps) after its swaps on the fourth top,
where the final stage and sign-off read 0.0 ps. A probe, a copy of the
stage in a scratch folder on the fourth top's ``5_eco2.odb`` and its
extraction (3 threads), printed the timer's worst slack, the vertex that
``sta::worst_slack_vertex`` names for it and ``find_timing_paths``'s worst
path before the clock trim, after it, and after the setup swaps::

    PROBE before_trim worst_slack SS -23.301 ... u_bus0.bus_cell_n[188]$_DFF_P_/D -23.301
    PROBE after_trim worst_slack SS -23.334 ... u_bus0.bus_cell_n[188]$_DFF_P_/D -23.334
    PROBE after_setup worst_slack SS -507.745 vertex u_stage0/cfg_xon[5]$_DFF_P_/SE
          ref SDFHx1_ASAP7_75t_L slack_max INF direction input
    PROBE after_setup find_timing_paths scan_lockup_11/D 0.000000
    PROBE after_arrivals_invalid worst_slack SS 0.0 vertex scan_lockup_75/D
          ref DLLx1_ASAP7_75t_L slack_max 0.000000

The figure comes in with the setup swaps (104 cells one flavour faster),
not with the trim or with the SDC read again after it. It names a scan
flop's SE pin whose own setup slack reads INF: ``report_checks`` through
that pin finds no path, and with ``-unconstrained`` it shows only the
path from ``scan_en``, which this stage leaves free. Once the arrivals are invalidated
(``sta::arrivals_invalid``), the same session reads 0.0 ps at the
borrowing lockup latch ``scan_lockup_75/D``, as a fresh session does. The
timer's incremental worst-slack list therefore keeps a stale entry after
the swaps; the arrivals and path reports, from which the stage takes its
paths and pin slacks, are not affected.

The stage now invalidates the arrivals before each worst-slack figure that
it reads: in the clock trim's timing check, in the setup and hold rounds'
messages, and before its figures report. Run on the same database and
extraction in a scratch folder (3 threads, 01:48 to 02:01 UTC on
2026-12-28), the stage gave the same 14 trims and the same 104 and 6 swaps,
wrote a ``5_eco_vt.odb`` byte for byte equal to the fourth top's (``cmp``),
and its figures report read setup WNS 0.0 ps and TNS 0.0 ps at SS, with
hold +16.9 / +13.9 / +4.1 ps at SS / TT / FF as before. The stale figure
had refused no trim on this layout; it could have refused one on another,
since the trim checks setup with that figure after each swap.
