# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of record `runs/notch_slew_run.rst` (its
final database, drawn by `flow/marlin_iwb/image.tcl`)
with its cells coloured by unit: eight partitions along the south and west
edges, their SRAM groups on the inner side, the AHB-Lite slave and counters
at the north end of the west leg, and bus pipelines running to the
write-bus pins on the east edge of the south leg. The routed top and
partition of the head's RTL are in `runs/repair_run_top.png` and
`runs/iwb_port_routed.png` (record `runs/repair_run.rst`).

**Status: the head of main is signed off at the partition, not at the
top.** Release 1.0 (section Release 1.0) stands for the RTL before commit
`35e2cde`. Since then the partition's RTL has been repaired twice and both
levels' flows changed. Record `runs/repair_run.rst` lays out both levels
of the head's RTL and flow (commit `c75f581`) and signs them off:

- Partition: SIGNOFF PASS on 28 checks (`make signoff-port` on commit
  `31fac26`, recorded at `1afcc5b`), with its views committed: setup
  +33.4 ps at SS, hold +10.1 ps at FF, no slew miss, IR drop 0.142%, 8.612
  mW.
- Top: built to GDS on those views (02:34 to 05:24 UTC on 2026-12-30),
  setup 0.0 ps and hold +5.8 ps at FF in the flow's final report. Its
  sign-off (28 checks passed, mutants 30 of 30 and 20 of 20) FAILS on
  routing and electrical. Routing: four markers of two nets on M4 and V3
  against the notch's obstruction at x 231.1 um. Electrical: 15 to 17
  clock pins on the net of `clkbuf_4_1_0_clk_core_regs` (42 loads) read up
  to 352.8 ps of slew at SS and 370.9 ps at FF against 320 ps. The flow's
  final report also reads `clk_core` through the hierarchy at 132.2 ps at
  SS and 145.7 ps at FF against 100 ps. The slew and the skew come from the
  top's clock tree, and the flavour trim of the threshold stage cannot
  reach either (record, sections 3 and 4).
- Project scripts on that pair (`make own-checks`): 6 of 7 pass; the
  clock-tree script fails on the top's `clk_core` skew through the
  hierarchy, 121.1 ps at SS and 126.5 ps at FF against 100 ps. Flat hold is
  +4.5 ps, partition utilization 51.93%.
- Flow of commit `d204e80` for those two failures (record
  `runs/notch_slew_run.rst`): keep-out bands of M3 to M7 along the notch's
  edges, at most two lockup taps a tree net, tree nets above the leaves
  split where their loads read over 290 ps on the first global routes, and
  a clock-net slew figure at each stage. Both levels were rebuilt with it
  from an empty build folder on 2026-12-31. The partition came out equal
  to the committed views and signed off again (SIGNOFF PASS, 28 checks,
  same figures). The top reached GDS (flow's final report: setup 0.0 ps,
  hold +4.6 ps at FF, clock-net slew 166.0 ps worst). Its sign-off
  (`make signoff-top`, record section 5) passes routing and electrical and
  28 other checks, and FAILS on clocks: clock slew at TT reads 69.924 ps
  against 60 ps at `u_ahb.hrdata[31]$_SDFFCE_PN0P_/CLK`, 10 of 5,897
  clock pins over, in both modes. That item passed on commit `23618eb`;
  its cause on the new tree is not yet read.
- No `make signoff` from a clean checkout of the head has run (it takes
  about six hours; on the machine of 2026-12-31 the top's first detailed
  route alone took 75 minutes, against 38 before).

The head's changes since release 1.0:

- RTL (record `runs/port_rate.rst`): the output queue's head refills in the
  cycle of a cell's second beat, so cells leave back to back; only a packer
  step that may close a cell waits for room in the queue; a credit-low
  setting of one core cycle reaches pause. Before, a MAC that honours pause
  could lose packets to FIFO overflow with pause low, and a one-cycle
  setting of the flag could leave pause low.
- RTL (record `runs/port_train.rst`): pause is high while the FIFO holds 12
  or more entries or 4 or more packet ends. Before, a long packet that the
  MAC finished behind a train of one-beat packets at merge wait 0 or 1 was
  cut, also at the 100GbE line spacing. The bench's `train_rate` run fails
  on the old RTL and passes on the new.
- Constraints: `cell_ready` keeps 256 ps outside the partition instead of
  341 ps (design specification, section 6).
- Partition flow: the pin plan clear of the M5 straps in the floorplan
  stage, a planned scan-enable tree, BUFx6f clock leaves, 40 ps of setup in
  hand at repair, threshold swaps for setup in the area stage, a slew and
  load repair at the end of the global-route stage, and a slew repair on the
  routed extraction in the ECO stage. Top flow: routing blockages along the
  notch (M2 over the strip, M3 to M7 in bands by direction), the nets into
  the halfway buffers held during timing repair (hold repair stopped there
  with RSZ-3009), a bound on lockup taps a tree net, slow tree nets split
  at global route, and that stage's repair without the router's
  incremental mode. All stages run at 15
  threads.

The figures below, and the documents' figures of the top, come from the
release 1.0 pair unless they name another run. The design specification's
partition clock-tree table (section 6.7) is the head's partition.

## Targets and results

The table below gives the closing run's pair of layouts: the partition of
commit `c031239` (views of commit `e078a55`) and the top's fourth build
(commit `8d084c7`). The figures come from their sign-off runs (the
partition's recorded run; the top's recorded run and its release run on
the same layout, `runs/signoff.csv`), from one `make own-checks` on both
layouts with the parasitics of those runs, and from the flow's final
reports where named. The clean run of commit `df5cf74` rebuilt the same
pair from an empty build folder, wrote the same sign-off figures and gave
the same script results (`runs/clean_run.rst`). Figures that include SRAM paths rest on a
typical-only SRAM model with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition sign-off (recorded) |
| partition setup at SS, func | 0 ps | +46.0 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +32.5 / +17.8 / +10.1 ps func, +32.5 / +17.8 / +6.8 ps shift | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 167.8 / 238.5 ps at SS | own clock tree |
| partition skew | 80 ps | 63.6 ps at SS | own clock tree |
| partition hold-buffer area | 8% | 5.19% | own hold table |
| partition static IR drop | 1% | 0.155% VDD, 0.122% VSS | partition sign-off |
| partition power at TT, workload | none | 8.754 mW | partition sign-off |
| partition utilization | 52% | 51.94% | own floorplan figures |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release run; the recorded run on the same layout failed only on two pending rows that no longer failed | top sign-off runs |
| top setup at SS, routed | 0 ps | 0.0 ps, no negative slack (+37.6 ps at TT); output setup met | top sign-off |
| top hold SS / TT / FF, func and shift | 0 ps | +16.9 / +13.9 / +4.1 ps, both modes | top sign-off |
| top clock-pin slew at TT | 60 ps | met, 46.7 ps worst (`scan_lockup_95`) | top sign-off |
| top port-register skew, clk_core | 42.7 ps | 42.1 ps at SS, 0.6 ps under the limit (`u_free_ptr0.offer_row[3]` early) | top sign-off |
| top static IR drop, VDD / VSS | 2% | 1.02% / 0.97% | top sign-off |
| top slew at SS | 320 ps | met, 301.3 ps worst | top sign-off |
| top routing | no violation | none | top sign-off |
| top skew through the hierarchy | 100 ps | 93.1 ps at SS, 89.4 ps at FF | own clock tree |
| top insertion from the pin | 595 ps | 557.4 ps | own clock tree |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 35.9 / 38.7 ps; the specification's derivation takes the built lead (section 6.3) | top final report |
| top hold-buffer area | 10% | 5.95% | own hold table |
| flat hold, SS / TT / FF | 0 ps | +4.1 ps worst (the top at FF, func and shift); the partitions +10.1 ps | own flat timing |
| flat setup | 0 ps | met: 0.0 ps, no negative slack; MAC inputs met | own flat timing |
| SLVT share | 32% | 12.13% partition, 11.04% top, 11.91% block | own SLVT share |
| top power at TT, workload | none | 126.3 mW, the eight partitions and the 24 SRAMs included | top sign-off |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | both sign-off runs, runs/bench_mutants.rst |
| partition cells | about 20,000 | 16,948 synthesized, 19,023 routed | partition final report |
| top own cells | about 17,000 | 19,560 synthesized, 36,899 routed with hold, clock and wire buffers | top final report |
| channels | 12 um | 10.80 to 11.66 um | own floorplan figures |

The project's own scripts, one `make own-checks` after the top's first
sign-off run (record `runs/closing_run.rst`, section 7):

| script | result |
|---|---|
| flat timing | PASS: func and shift setup met, hold +4.1 ps worst flat (the top at FF) in both modes, the partitions' paths +10.1 ps |
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift, with X forced on every non-scan flop |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| clock tree | PASS: top skew 93.1 ps at SS and 89.4 ps at FF (100); top insertion 557.4 ps (595); partition 238.5 and 63.6 ps |
| hold table | PASS: hold-buffer share 5.19% and 5.95%; worst hold +4.1 ps alone and flat (`doc/integration.rst`, section 7) |
| SLVT share | PASS: 12.13% partition, 11.04% top, 11.91% block (32%) |
| utilization and channels | PASS: partition 51.94% (52%); channels 10.80 to 11.66 um (12 um) |

## Closed and open

Closed:

- The partition's sign-off: SIGNOFF PASS on the closing run's partition, which adds the area stage (`runs/closing_run.rst`, recorded), as before on the layout of commit `b72c231`.
- The top's layout checks at sign-off on the closing run's fourth top: setup, hold, slew, clock-pin slew at TT, routing, IR drop, DRC and LVS (review table, C3, C5, C6), through a buffer halfway on each routed net over 230 ps of extracted slew between the ECO rounds and a last ECO stage that changes only threshold flavours on the last route's own extraction.
- The top's clock tree (review table, C2): 93.1 ps at SS and 89.4 ps at FF through the hierarchy and 557.4 ps of insertion on the fourth top, with the clock trim of the threshold stage and the fabric clock buffers moved beside their registers from 60 ps of slew at SS.
- Partition utilization: 51.94% against 52% on the closing run (review table, C8).
- Flat timing, scan shift, four-state reset, hold table, SLVT share and floorplan figures on the closing run's pair.
- Specification, interface specification, integration notes and review tables (`doc/`); the specification's SRAM lead derivation now takes the built lead (section 6.3, review R9).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte. Later RTL changes need a reason from a report, a review or a failing test; the partition's repairs of commits `35e2cde` to `9531091` answer the failing `cell_rate` and `pause` tests (`runs/port_rate.rst`), and the end-count pause of commits `5e9496f` and `8054b39` answers the failing `train_rate` run (`runs/port_train.rst`).
- The repaired partition's sign-off: SIGNOFF PASS on commit `c669daf`'s layout (`runs/port_rate.rst`, section 5), rebuilt equal by the clean run of commit `85ef7f9`. That layout predates the end-count pause.
- One `make signoff` from a new checkout and an empty build folder: SIGNOFF PASS at both levels and all seven project scripts passing in the same run, with every database equal to the closing run's (`runs/clean_run.rst`, commit `df5cf74`).
- Both levels from synthesis to GDS, the top with an ECO stage on the routed database in two rounds, a split stage between them and a threshold stage after them.
- The threshold stage's worst-slack figure: it read -401.9 to -642.6 ps after its setup swaps from a stale entry of the timer's incremental worst-slack list (a scan-enable pin with INF slack). The stage now reads every worst-slack figure on arrivals computed afresh; run again on the fourth top's database it wrote the same database byte for byte and read 0.0 ps (`runs/closing_run.rst`, section 10, commit `c1bae3a`).
- Output hold, output setup, port buffers and port-register skew at the top.
- The MAC inputs' budget between the levels (review table, C1).
- The head's partition: SIGNOFF PASS on 28 checks, with `lock` and `rebuilt` compared, on the sixth trial's layout of the end-count RTL (`runs/repair_run.rst`, section 2; `runs/signoff.csv` at commit `1afcc5b`).
- Hand-off views of both levels (`make handoff`). The committed partition views are those of the head's signed-off partition (commit `31fac26`); the committed top abstract and the pin order (`doc/pin_order.rst`) are release 1.0's, and the pin order does not yet show the partition's moved scan pin (`scan_out[14]` at 70.284 um). The head's top abstract, written in `repair_run`, passed `rebuilt` against the committed one.
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels. `.ci/run` with an empty HOME on a fresh clone of commit `340b110` passed, 8 of 8 steps (2026-12-29, 21:16 to 21:54 UTC). CI at the landing of commit `c75f581` passed (1,241 s). The commits after it change the partition's committed views, the records and the documents.

Open:

- The clean run's partition sign-off in `make signoff` left `lock` not applicable, since the sign-off tool finds the locked limits beside the checkout and none stood beside the new clone; its release run on the same checkout and the top's run compared them and passed (`runs/clean_run.rst`, sections 3 and 5). A clean run takes about 6 hours 10 minutes (the partition 45 minutes, the top 3 hours 15 minutes to GDS, its sign-off 1 hour 40 minutes, the scripts 15 minutes).
- Sign-off of commit `23618eb`'s top failed on routing: four markers of two nets against the notch's obstruction at x 231.1 um (`runs/repair_run.rst`, section 4). The floorplan stage blocks M2 over the strip between the rows' end and the notch's edges, and a 0.12 um band next to each notch edge on the layers that run along it (M3, M5, M7 at the west edge; M4, M6 at the south edge), leaving the layer of that edge's pins free (commit `d204e80`). The top built with it passes the routing check (`runs/notch_slew_run.rst`, section 5); the top as a whole is not signed off (next items).
- The flow's final report reads the skew through the hierarchy at 98.1 ps at SS and 102.3 ps at FF, since it takes a lockup latch on its falling edge and the partitions' flops at their mean insertion; the project's clock-tree script, which reads every sink on its rising edge and the partitions flat, gives the 93.1 and 89.4 ps that are judged.
- The SRAM clock lead is 35.9 ps at SS and 38.7 ps at FF against the planned 60 and 30 ps; the specification now derives hold and the two SRAM paths from the built lead (section 6.3).
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- At the top, the earlier mutant draw on the end-count RTL left one survivor: the end bit of `u_port4`'s FIFO entry 12 stuck at 1. The `pause` run now holds three ends among eleven entries at every entry of every port, and the top's sign-off run of `repair_run` caught that mutant with it: 30 of 30 and 20 of 20 (two drawn mutants set aside by the tool, one control mutant proved equivalent).
- The end level leaves one entry to spare: in 448 seeds of `train_rate` trains the write side counted at most 14 entries, and a beat is refused at 15 (`runs/port_train.rst`, section 2).
- The partition's pin plan now keeps every pin clear of the M5 straps in the floorplan stage, and the grid stage fails on a pin within two M5 spacings of a strap (seen to fail on the old plan's five scan pins). The clean run of commit `85ef7f9` signed off a partition built with it.
- The head's top is not signed off. Its sign-off (`runs/notch_slew_run.rst`, section 5) fails on clocks: clock slew at TT reads 69.924 ps against 60 ps at `u_ahb.hrdata[31]$_SDFFCE_PN0P_/CLK`, 10 of 5,897 clock pins over, in the functional and the shift mode. The item passed on commit `23618eb`; the AHB-Lite slave's registers at the north end of the west leg sit on a tree that the flow of commit `d204e80` builds differently, and the cause is not yet read.
- Sign-off of commit `23618eb`'s top failed on electrical: 15 to 17 loads of `clknet_4_1_0_clk_core_regs` at 322 to 371 ps of slew against 320 ps (`runs/repair_run.rst`, section 4). That net's 27 tree loads alone read 346.9 ps on the global routes; the flow (commit `d204e80`) now puts at most two taps on a tree net and none on a net of 24 loads or more, splits each tree net above the leaves whose loads read over 290 ps on the first global routes, and writes a clock-net slew figure at each stage that reads the trees. The top built with it passes the electrical check (`runs/notch_slew_run.rst`, section 5). `clk_core` through the hierarchy reads 115.3 ps at SS and 124.4 ps at FF in that top's final report, against 100 ps; no change here aims at that skew, which stays a listed miss of the clock-tree script, and the project scripts have not run on that top.
- The global-route stage of the top no longer uses the router's incremental mode: at the first incremental update after slew repair it stopped with GRT-0228 (an edge's usage read below zero) on the rebuilt top, with or without a legalization before it. The repair now reads the first routes' estimates and the whole design is routed again, about 15 minutes more, and setup after the stage read -84.4 ps at SS against -25.6 ps on the previous top, left to the ECO rounds. The ECO stages still use the incremental mode.
- No `make signoff` of the head from a clean checkout has run. It must follow the top's closure, and then renew the top's hand-off views, the pin order, the hold table, the specification's sections 6.7, 8 and 10 and the integration notes' figures.
- Synthesis of the partition is sensitive to text that does not change the logic: two builds of the same queue, differing only in comment lines and two unused declarations, synthesized to 16,749 and 16,775 cells and read +13.0 and -20.0 ps at global route (`runs/port_rate.rst`, section 3).
- The top's abstract obstructs M8 and M9 over the whole 462.24 um square, while the integration notes (section 1) let the chip route over the block on M8. The abstract is written by `flow/common/handoff/views.tcl`; the cause (likely the notch's full-layer obstruction) is not checked.
- The bench's `IWB_MERGE_ALIGN` define and the RTL's `MERGE_ALIGN` parameter are set apart and can disagree: built with the define alone at 2 or 4, `cell_rate` fails, since the RTL stays at 1. The case files of the workload, mixed and runts runs exist for alignment 1 only.
- The design specification's figures of the top (sections 6.7, 8 and 10) and the integration notes' views, power and IR drop are those of release 1.0's pair; the specification's partition clock-tree table (section 6.7) is the head's partition.
- The top's port-register skew on `clk_core` reads 42.1 ps at SS against 42.7 ps, with 0.6 ps to spare: `u_free_ptr0.offer_row[3]` arrives 42 ps before the register mean. Any later change to the tree can break it.

## Release 1.0

| level | configuration | verdict | run |
|---|---|---|---|
| `iwb_port` | `signoff/iwb_port.toml` | SIGNOFF PASS, 29 checks, release bars | `signoff run --release`, 2026-12-27 23:30 to 00:09 UTC, commit `d1a1230` |
| `marlin_iwb` | `signoff/marlin_iwb.toml` | SIGNOFF PASS, 31 checks, release bars | `signoff run --release`, 2026-12-27 23:34 to 2026-12-28 01:13 UTC, commit `d1a1230` |

Version 1.0 is the layout pair of the closing run: the partition of commit
`c031239` and the top's fourth build, judged on commit `d1a1230` with
`signoff/pending` empty. Both release runs read the build folder of the
closing run. The clean run of commit `df5cf74` rebuilt the same layout
pair from an empty build folder and gave SIGNOFF PASS at both levels in
one `make signoff` (`runs/clean_run.rst`); its partition release run
on that checkout gave SIGNOFF PASS on 29 checks. The figures above and the documents in `doc/` come
from this pair and these runs.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU Make.

## Use

| command | does |
|---|---|
| `bash scripts/ci.sh` | the landing checks (the test command of CI) |
| `make` | both levels from synthesis to GDS and the partition's views |
| `make signoff` | both levels to GDS, sign-off of every level and the own scripts (about 6 hours from an empty build folder) |
| `make own-checks` | the own sign-off scripts alone |
| `python3 model/iwb_model.py` | the reference model's self-test |

`build/` holds every result and is not committed.
