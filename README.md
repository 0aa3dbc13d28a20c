# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of its seventh build (record
`runs/top_seventh.rst`, drawn by `flow/marlin_iwb/image.tcl`; the sixth
build has the same wires) with its cells
coloured by unit: eight partitions along the south and west edges, their
SRAM groups on the inner side, the AHB-Lite slave and counters at the north
end of the west leg, and bus pipelines running to the write-bus pins on the
east edge of the south leg. The routed partition is in
`runs/iwb_port_routed.png`.

**Status: not signed off.** The closing run, one `make signoff` from an
empty build folder on commit `c031239` (record `runs/closing_run.rst`), is
under way and has not ended. Its partition, built with the new area stage
(record `runs/port_area.rst`), gives SIGNOFF PASS once its committed views
were renewed from it (commit `e078a55`), and its utilization of 51.94% now
meets the 52% target. Two top builds on that partition were stopped in
their first ECO round, with 612.9 and 618.6 ps of routed insertion against
595 ps. The cause is the configuration registers beside each south
partition's configuration pins, at the closed end of its channel and then
in the margin strip below it, which the clock tree reached through wire
buffers (record `runs/top_tree4.rst`). The top's global placement now
holds the channel ends free and moves those registers to the channel
mouths, which gives 543.0 ps latest and 89.3 ps through the hierarchy on
estimates; no route has been built with it. The top's sign-off and the
project's scripts have not run on the closing run. It goes on from the
top's global placement in the next working session.

The last top with a sign-off verdict is the sixth build (record
`runs/top_sixth.rst`, on the partition of commit `b72c231`): SIGNOFF PASS
with 30 checks in its second run (recorded, commit `37b4629`), setup 0.0 ps
at SS with no negative slack, hold +3.6 ps at FF, no slew miss. On it the
project's clock-tree script fails (101.0 ps of skew at SS and 102.0 ps at
FF, against 100 ps). The seventh build (record `runs/top_seventh.rst`)
slowed the two earliest SRAM clock feeds by one threshold flavour, and its
final stage read 100.5 ps at SS and 95.3 ps at FF; its sign-off run was
cut short when the machine was shut down, and its build was lost. The
closing run's top carries that change as a general rule. The RTL is
frozen.

## Targets and results

The closing run has not reached the top's sign-off, so the table below
gives the last pair of layouts that both had sign-off runs and the
project's scripts: the partition of its ECO build (commit `b72c231`; sign-off
recorded on commit `2e28c00` with `make signoff-port`) and the top's sixth
build on it (`make gds-top` on commit `2e28c00`). The figures come from
their sign-off runs (the top's second run of this build, whose line stands
in `runs/signoff.csv`; the partition's line there is now the closing
run's) and from the project's scripts on the same layouts
(`make own-<script>`, one script at a time, on the parasitics of those
runs). Figures that include SRAM paths rest on a typical-only SRAM model
with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition sign-off (recorded), runs/port_eco.rst |
| partition setup at SS, func | 0 ps | +54.3 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +32.2 / +17.9 / +10.2 ps func, +32.2 / +17.9 / +7.4 ps shift | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 164.6 / 238.1 ps at SS | partition final report, own clock tree |
| partition skew | 80 ps | 63.5 ps at SS | own clock tree |
| partition hold-buffer area | 8% | 5.36% | own hold table |
| partition static IR drop | 1% | 0.15% VDD, 0.12% VSS | partition sign-off |
| partition utilization | 52% | 52.07% | own floorplan figures |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (second run; the first failed only on removed pending rows and `levels`) | top sign-off (recorded), runs/top_sixth.rst |
| top setup at SS, routed | 0 ps | 0.0 ps, no negative slack (+33.6 ps at TT); output setup met | top sign-off |
| top hold SS / TT / FF, func and shift | 0 ps | +21.9 / +15.7 / +3.6 ps func, +26.6 / +15.7 / +7.4 ps shift | top sign-off |
| top clock-pin slew at TT | 60 ps | met | top sign-off |
| top port-register skew, clk_core | 42.7 ps | met | top sign-off |
| top static IR drop, VDD / VSS | 2% | 0.74% / 1.56% | top sign-off |
| top slew at SS | 320 ps | met | top sign-off |
| top skew through the hierarchy | 100 ps | 101.0 ps at SS, 102.0 ps at FF | own clock tree |
| top insertion from the pin | 595 ps | 569.2 ps | own clock tree |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 46.3 / 45.1 ps | runs/top_sixth.rst |
| top hold-buffer area | 10% | 6.29% | own hold table |
| flat hold, SS / TT / FF | 0 ps | +3.4 ps worst, func and shift (the top at FF); the partitions +10.2 ps | own flat timing |
| flat setup | 0 ps | met: 0.0 ps, no negative slack; MAC inputs met | own flat timing |
| SLVT share | 32% | 12.13% partition, 10.83% top, 11.87% block | own SLVT share |
| top power at TT, workload | none | 126.5 mW, the eight partitions (8.76 mW each, from their sign-off) and the 24 SRAMs included (99.6 mW in macros); the first run, whose partition verdict failed, read 56.4 mW without the partitions | top sign-off |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, CI |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | runs/bench_mutants.rst, both sign-off runs |
| partition cells | about 20,000 | 16,948 synthesized, 19,023 routed | partition final report |
| top own cells | about 17,000 | 19,560 synthesized, 37,005 routed with hold, clock and wire buffers | top final report |
| channels | 12 um | 10.80 to 11.66 um | own floorplan figures |

The closing run's partition (commit `c031239`, views of commit `e078a55`,
record `runs/closing_run.rst`) gives the following figures from its sign-off
run (`make signoff-port`, recorded) and its final stage.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | closing run, partition sign-off (recorded) |
| partition setup at SS, func | 0 ps | +46.0 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +32.5 / +17.8 / +10.1 ps func, +32.5 / +17.8 / +6.8 ps shift | partition sign-off |
| partition static IR drop | 1% | 0.155% VDD, 0.122% VSS | partition sign-off |
| partition power at TT, workload | none | 8.754 mW | partition sign-off |
| partition utilization | 52% | 51.94% | own floorplan figures, run on the partition alone (the script fails while the top is missing) |
| partition hold-buffer area | 8% | 5.19% | partition final report |
| partition insertion and skew at SS, clk_core / rx_clk | 350 ps, 80 ps | 163.7 ps and 16.3 ps / 229.2 ps and 56.9 ps | partition final report |

The project's own scripts ran one at a time (`make own-<script>`) on both
levels' final layouts, with the parasitics of their sign-off runs, the hold
table after flat timing and after both sign-off runs had ended. Scan shift
first failed on its input: the partition's sign-off netlist was older than
its final database, which the partition's make had written again
unchanged; it passed once the partition's sign-off had run again. Their
results are given below.

| script | result |
|---|---|
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift, with X forced on every non-scan flop |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| SLVT share | PASS: 12.13% partition, 10.83% top, 11.87% block (32%) |
| utilization and channels | FAIL: partition 52.07% (52%), from its stronger output buffers and the shift hold ECO's 21 buffers; channels 10.80 to 11.66 um (12 um) pass |
| hold table | PASS: hold-buffer share 5.36% and 6.29%; worst hold +3.6 ps alone and +3.4 ps flat, at the top at FF (`doc/integration.rst`, section 7) |
| flat timing | PASS: func and shift setup met, hold +3.4 ps worst; every driver annotated |
| clock tree | FAIL: top skew 101.0 ps at SS and 102.0 ps at FF (100); top insertion 569.2 ps (595) passes; partition 238.1 and 63.5 ps pass |

## Closed and open

Closed:

- The partition's sign-off: SIGNOFF PASS on the layout of commit `b72c231` (`runs/port_eco.rst`), and again on the closing run's partition, which adds the area stage (`runs/closing_run.rst`, recorded).
- The top's sign-off: SIGNOFF PASS with 30 checks (recorded, second run on the sixth build, `runs/top_sixth.rst`).
- Top setup, hold and slew (review table, C3, C5, C6): the sixth build's sign-off passes all three (`runs/top_sixth.rst`), through a buffer halfway on each routed net over 230 ps of extracted slew between the ECO rounds and a last ECO stage that changes only threshold flavours on the last route's own extraction.
- Flat timing and the hold table on the sixth build (setup met, hold +3.4 ps worst flat; hold-buffer shares 5.36% and 6.29%).
- Specification, interface specification, integration notes and review tables (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte (16,948 cells). Later RTL changes need a reason from a report, a review or a failing test.
- Both levels from synthesis to GDS, the top with an ECO stage on the routed database in two rounds, a split stage between them and a threshold stage after them; every route ends with no violation, and DRC, LVS, routing, IR drop, power, equivalence and the bench on the netlists pass at both levels.
- Output hold, output setup, clock-pin slew, port buffers and port-register skew at the top; the top's clock insertion (569.2 ps against 595 ps).
- The MAC inputs' budget between the levels (review table, C1).
- Hand-off views of both levels (`make handoff`), their committed text views and the pin order (`doc/pin_order.rst`).
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels. `.ci/run` with an empty HOME on fresh clones of commits `1393cdb` and `27bf47e` passed, 8 of 8 steps each.

Open:

- The block tree's skew, 101.0 ps at SS and 102.0 ps at FF against 100 ps on the sixth build (review table, C2; `signoff/pending`), from the earliest SRAM clock pins to the latest partition flops and top registers. The threshold stage now slows the earliest SRAM feeds by one flavour; on the seventh build its final stage read 100.5 ps at SS and 95.3 ps at FF, but that build's sign-off was cut short and the project's script never read it (`runs/top_seventh.rst`).
- The closing run's first top built the `clk_core` tree about 40 ps later than the fifth build's, because `u_stage4`'s configuration registers sat at the closed south end of the channel beside `u_port4` and the builder reached them through its own wire buffers; its routed insertion read 612.9 ps. Three trials in the tree stage lowered the insertion but spread the sinks to 112 to 114 ps through the hierarchy. The second top held the channel ends free, and `u_stage2`'s registers moved into the margin strip below `u_port2` instead (routed: 618.6 ps latest, 192.4 ps through the hierarchy). The global placement stage now also moves each stage's configuration registers to the mouth of its channel (tree stage on estimates: 543.0 ps latest, 89.3 ps through the hierarchy, `runs/top_tree4.rst`). No route has been built with it.
- Partition utilization: 52.07% against 52% on the partition of commit `b72c231` (`signoff/pending`). The closing run's partition, with the area stage, reads 51.94%; the script's verdict waits for the top of that run.
- The partition's shift hold at FF is +6.8 ps alone on the closing run's partition. Flat hold inside a block reads 4 to 6 ps worse, so the flat timing script on that run may read under the 5 ps margin that the design keeps.
- The threshold stage's own session reads a worst setup slack near -1,000 ps after its swaps, which its path search, a fresh session with the same swaps, the final stage and sign-off do not find; the cause is not found, and the stage's figures after its swaps are not used (`runs/top_sixth.rst`, section 3).
- Sign-off's slew item did not cover the partitions' input pins, whose timing model carried no slew limit: on the fifth build four scan input nets reached `u_port4`'s pins with 507 to 724 ps at SS. The partition's timing views now carry a 320 ps `max_transition` on every input (from the closing run on), so the top's repair and sign-off see those pins; no top sign-off has run on such views yet.
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- The partition's pin plan off the supply straps in its floorplan stage is not built (review table, C6).
- No `make signoff` from a clean checkout has ended. The closing run (`runs/closing_run.rst`) built and signed off the partition; its own partition sign-off failed on `rebuilt` until the views of the new layout were committed, and passed when run again. Its top was built twice to the first ECO round and stopped on the clock tree; the top's sign-off and the project's scripts have not run. The whole run takes about eight hours at the pinned thread counts, longer than a working session, so it goes on from the same build folder, and from the start if that folder is lost. The release has not been made.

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
