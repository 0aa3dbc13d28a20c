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

6 What remains
==============

The next ``make signoff`` in the same build folder builds the top again
from global placement (about 3.5 hours at 12 threads, from the times
above), then runs the top's sign-off (about 2.25 hours) and the project's
scripts. The partition and its recorded sign-off stand. If the build
folder is lost, the partition is built again first (about 1.3 hours with
its sign-off).
