# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of the closing run's third build (record
`runs/closing_run.rst`, section 6, drawn by `flow/marlin_iwb/image.tcl`)
with its cells coloured by unit: eight partitions along the south and west
edges, their SRAM groups on the inner side, the AHB-Lite slave and counters
at the north end of the west leg, and bus pipelines running to the
write-bus pins on the east edge of the south leg. The routed partition is
in `runs/iwb_port_routed.png`.

**Status: not signed off.** The closing run (record `runs/closing_run.rst`)
has built both levels to GDS, run both sign-off runs and every project
script. The partition (commit `c031239`, views of commit `e078a55`) gives
SIGNOFF PASS. The top (third build, commit `3fc70d2`) gives SIGNOFF FAIL
with 28 checks passed: two clock pins of the fabric reset synchronizer
read 61.991 ps of slew at TT against 60 ps, and one M2 spacing violation
stands at the notch's edge. Its setup, hold, IR drop, DRC, LVS and power
pass. Of the project's scripts six pass, utilization now among them
(51.94% against 52%); the clock-tree script fails on the top's skew through
the hierarchy, 110.4 ps at SS and 115.0 ps at FF against 100 ps, with the
insertion at 576.6 ps within 595 ps. The run was not one `make signoff`
from a clean checkout: it spans two working sessions on one build
folder, and its top was built three times (sections 4 to 6).

The first ECO round of the top now moves clock buffers beside their
registers from 60 ps of slew at SS, which takes the reset synchronizer's
buffer; not yet routed. A pass that took out the delay stages ahead of the
late leaves read 101.9 ps at SS in that round's own view, but routed it
gave 189.8 ps, since the round's early-sink pass, on estimated wires, put
new stages ahead of the same leaves (record `runs/top_tree4.rst`, sections
6 and 7); it is out of the flow. The last top with
SIGNOFF PASS is the sixth build (record `runs/top_sixth.rst`), whose clock
tree read 101.0 ps at SS and 102.0 ps at FF. The RTL is frozen.

## Targets and results

The table below gives the closing run's pair of layouts: the partition of
commit `c031239` (views of commit `e078a55`) and the top's third build on
commit `3fc70d2`. The figures come from their sign-off runs (`make
signoff-port` and `make signoff-top`, both recorded in `runs/signoff.csv`),
from one `make own-checks` on both layouts with the parasitics of those
runs, and from the flow's final reports where named. Figures that include
SRAM paths rest on a typical-only SRAM model with a 10% derate and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition sign-off (recorded) |
| partition setup at SS, func | 0 ps | +46.0 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +32.5 / +17.8 / +10.1 ps func, +32.5 / +17.8 / +6.8 ps shift | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 163.7 / 238.5 ps at SS | partition final report, own clock tree |
| partition skew | 80 ps | 63.6 ps at SS | own clock tree |
| partition hold-buffer area | 8% | 5.19% | own hold table |
| partition static IR drop | 1% | 0.155% VDD, 0.122% VSS | partition sign-off |
| partition power at TT, workload | none | 8.754 mW | partition sign-off |
| partition utilization | 52% | 51.94% | own floorplan figures |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 passed; failed: clocks (clock-pin slew at TT), routing (one M2 spacing) | top sign-off (recorded) |
| top setup at SS, routed | 0 ps | 0.0 ps, no negative slack (+45.7 ps at TT); output setup met | top sign-off |
| top hold SS / TT / FF, func and shift | 0 ps | +17.8 / +15.1 / +6.1 ps, both modes | top sign-off |
| top clock-pin slew at TT | 60 ps | 61.991 ps at 2 of 5,897 pins (`u_reset_fab`), missed | top sign-off |
| top port-register skew, clk_core | 42.7 ps | 31.6 ps at SS | top sign-off |
| top static IR drop, VDD / VSS | 2% | 1.01% / 0.96% | top sign-off |
| top slew at SS | 320 ps | met, 266.6 ps worst | top sign-off |
| top routing | no violation | one M2 spacing at (231.11, 270.39) um, missed | top sign-off |
| top skew through the hierarchy | 100 ps | 110.4 ps at SS, 115.0 ps at FF, missed | own clock tree |
| top insertion from the pin | 595 ps | 576.6 ps | own clock tree |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 40.5 / 41.8 ps | top final report |
| top hold-buffer area | 10% | 5.98% | own hold table |
| flat hold, SS / TT / FF | 0 ps | +4.9 ps worst (the top at FF, func); the partitions +10.1 ps | own flat timing |
| flat setup | 0 ps | met: 0.0 ps, no negative slack; MAC inputs met | own flat timing |
| SLVT share | 32% | 12.13% partition, 10.85% top, 11.88% block | own SLVT share |
| top power at TT, workload | none | 126.3 mW, the eight partitions and the 24 SRAMs included | top sign-off |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | both sign-off runs, runs/bench_mutants.rst |
| partition cells | about 20,000 | 16,948 synthesized, 19,023 routed | partition final report |
| top own cells | about 17,000 | 19,560 synthesized, 36,902 routed with hold, clock and wire buffers | top final report |
| channels | 12 um | 10.80 to 11.66 um | own floorplan figures |

The project's own scripts, one `make own-checks` after both sign-off runs
(record `runs/closing_run.rst`, section 6):

| script | result |
|---|---|
| flat timing | PASS: func and shift setup met, hold +4.9 ps worst flat (the top at FF), the partitions' paths +10.1 ps |
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift, with X forced on every non-scan flop |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| clock tree | FAIL: top skew 110.4 ps at SS and 115.0 ps at FF (100); top insertion 576.6 ps (595) passes; partition 238.5 and 63.6 ps pass |
| hold table | PASS: hold-buffer share 5.19% and 5.98%; worst hold +6.1 ps alone and +4.9 ps flat (`doc/integration.rst`, section 7) |
| SLVT share | PASS: 12.13% partition, 10.85% top, 11.88% block (32%) |
| utilization and channels | PASS: partition 51.94% (52%); channels 10.80 to 11.66 um (12 um) |

The last pair with SIGNOFF PASS at both levels is the partition of commit
`b72c231` with the sixth top (records `runs/port_eco.rst` and
`runs/top_sixth.rst`): top setup 0.0 ps, hold +3.6 ps at FF, 30 checks;
there the clock-tree script failed at 101.0 ps at SS and 102.0 ps at FF and
the utilization script at 52.07%.

## Closed and open

Closed:

- The partition's sign-off: SIGNOFF PASS on the closing run's partition, which adds the area stage (`runs/closing_run.rst`, recorded), as before on the layout of commit `b72c231`.
- Partition utilization: 51.94% against 52% on the closing run (review table, C8).
- Top setup, hold, slew, IR drop, DRC and LVS (review table, C3, C5, C6): the closing run's third top passes each at sign-off, through a buffer halfway on each routed net over 230 ps of extracted slew between the ECO rounds and a last ECO stage that changes only threshold flavours on the last route's own extraction.
- Flat timing, scan shift, four-state reset, hold table and SLVT share on the closing run's pair.
- The top's clock insertion: 576.6 ps against 595 ps on the closing run, with the configuration registers at the channel mouths.
- Specification, interface specification, integration notes and review tables (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte (16,948 cells). Later RTL changes need a reason from a report, a review or a failing test.
- Both levels from synthesis to GDS, the top with an ECO stage on the routed database in two rounds, a split stage between them and a threshold stage after them.
- Output hold, output setup, port buffers and port-register skew at the top.
- The MAC inputs' budget between the levels (review table, C1).
- Hand-off views of both levels (`make handoff`), their committed text views (the top's abstract of the closing run equals the committed one) and the pin order (`doc/pin_order.rst`, unchanged by the closing run).
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels. `.ci/run` with an empty HOME on fresh clones of commits `1393cdb` and `27bf47e` passed, 8 of 8 steps each.

Open:

- The top's skew through the hierarchy: 110.4 ps at SS and 115.0 ps at FF against 100 ps on the closing run (review table, C2; `signoff/pending`). The latest sinks are leaves behind delay stages that the tree stage put ahead of them on placement estimates, whose routed branch is slower, and lockup latches on taps; the earliest are SRAM pins of stages 1 and 5. A first-round pass that took those stages out read 101.9 ps in the round's view and 189.8 ps once routed, because the round's early-sink pass, reading the edited nets on estimates, added stages back (`runs/top_tree4.rst`, sections 6 and 7); it was taken out. The reroutes moved this build's tree by 5 to 7 ps each.
- The top's clock-pin slew at TT: `u_reset_fab`'s two flops read 61.991 ps against 60 ps, 93 um from their wire buffer (`signoff/pending`). The first ECO round now moves clock buffers beside their registers from 60 ps at SS instead of 70. Not yet built.
- One M2 spacing violation on the top, at the notch's edge, left by the second ECO round's reroute (`signoff/pending`); its cause was not analysed.
- The threshold stage's own session read a worst setup slack of -401.9 ps after its swaps on the closing run (and near -1,000 ps on the sixth build), which its own path report, the final stage and sign-off do not find; the cause is not found, and the stage's figures after its swaps are not used (`runs/closing_run.rst`, section 6; `runs/top_sixth.rst`, section 3).
- The SRAM clock lead is 40.5 ps at SS and 41.8 ps at FF against the planned 60 and 30 ps; the specification's derivation is not yet corrected to it (review R9).
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- The partition's pin plan off the supply straps in its floorplan stage is not built (review table, C6).
- No `make signoff` from a clean checkout has ended in one run. The closing run spans two working sessions on one build folder; its top was built three times. The release has not been made.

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
| `make signoff` | sign-off of every level and the own scripts |
| `make own-checks` | the own sign-off scripts alone |
| `python3 model/iwb_model.py` | the reference model's self-test |

`build/` holds every result and is not committed.
