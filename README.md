# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of its fourth build (record
`runs/top_fourth.rst`, drawn by `flow/marlin_iwb/image.tcl`) with its cells
coloured by unit: eight partitions along the south and west edges, their
SRAM groups on the inner side, the AHB-Lite slave and counters at the north
end of the west leg, and bus pipelines running to the write-bus pins on the
east edge of the south leg. The routed partition is in
`runs/iwb_port_routed.png`.

**Status: not signed off.** The partition is signed off: its sign-off run
(recorded) gives SIGNOFF PASS with 28 checks, on the layout of commit
`b72c231`, whose new ECO stage repairs shift hold from the routed
extraction (record `runs/port_eco.rst`; shift hold +7.4 ps at FF, was
-9.3 ps). The top is not: the figures of the top below are those of its
fourth build (commit `6112bdd`, record `runs/top_fourth.rst`), built on the
earlier partition, whose sign-off run passes hold and output hold in both
modes at SS, TT and FF, output setup, clock-pin slew, port buffers, DRC,
LVS, routing, IR drop and power, and fails on setup at three of bus 0's
bus registers (-10.2 ps), on the skew of four `clk_core` port registers
(43.9 ps against 42.7 ps), on slew at 8 pins on partition output nets
(349.6 ps against 320 ps) and on the partition's verdict of that time. A
fifth top build on the signed-off partition, with a fix for each of those
misses, is recorded in `runs/top_fifth.rst` as far as it has run. Flat
timing on the fourth build passes the MAC inputs and misses setup by
12.9 ps inside the partitions; the `clk_core` tree reaches 604.3 ps (595 ps)
with 126.7 ps of skew (100 ps). The RTL is frozen.

## Targets and results

The partition's sign-off figures come from its ECO build (commit `b72c231`,
sign-off recorded on commit `b696920`); every other figure comes from the
fourth build of both levels: the partition that `make views-port` built on
commit `a01d444` and the top that `make gds-top` built on it on commit
`6112bdd`, from their sign-off runs (`make
signoff-port` and `make signoff-top`, both recorded in `runs/signoff.csv`)
and from the project's scripts on the same layouts (`make own-checks`, one
script at a time). Figures that include SRAM paths rest on a typical-only
SRAM model with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition sign-off (recorded), runs/port_eco.rst |
| partition setup at SS, func | 0 ps | +54.3 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +32.2 / +17.9 / +10.2 ps func, +32.2 / +17.9 / +7.4 ps shift | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 164.0 / 237.9 ps at SS | partition final report, own clock tree |
| partition skew | 80 ps | 63.9 ps at SS | own clock tree |
| partition hold-buffer area | 8% | 5.31% | own hold table |
| partition static IR drop | 1% | 0.15% VDD, 0.12% VSS | partition sign-off |
| partition utilization | 52% | 52.04% | own floorplan figures |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass; slack, clocks, electrical and levels fail, each item in `signoff/pending` | `make signoff-top`, runs/signoff.csv |
| top setup at SS, routed | 0 ps | -10.2 ps at 3 of bus 0's bus registers; output setup met | top sign-off |
| top hold SS / TT / FF, func and shift | 0 ps | +19.9 / +12.3 / +3.5 ps func, +20.1 / +12.3 / +3.5 ps shift, output hold met | top sign-off |
| top clock-pin slew at TT | 60 ps | met | top sign-off |
| top port-register skew, clk_core | 42.7 ps | 43.9 ps at SS, 4 of 1,149 registers over | top sign-off |
| top static IR drop, VDD / VSS | 2% | 0.62% / 1.55% | top sign-off |
| top slew at SS | 320 ps | 349.6 ps, 8 pins over, on partition `cell_data` outputs' nets | top sign-off |
| top skew through the hierarchy | 100 ps | 126.7 ps at SS, 121.7 ps at FF | own clock tree |
| top insertion from the pin | 595 ps | 604.3 ps at SS | own clock tree |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 47.9 / 44.5 ps | runs/top_fourth.rst |
| top hold-buffer area | 10% | 7.09% | own hold table |
| flat hold, SS / TT / FF | 0 ps | +3.5 ps worst in func, +9.0 ps in shift | own flat timing |
| flat setup | 0 ps | -12.9 ps inside the partitions; MAC inputs met | own flat timing |
| SLVT share | 32% | 12.14% partition, 10.63% top, 11.85% block | own SLVT share |
| top power at TT, workload | none | 126.4 mW, 8.76 mW a partition | both sign-off runs |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, CI |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | runs/bench_mutants.rst, both sign-off runs |
| partition cells | about 20,000 | 16,948 synthesized, 19,003 routed | partition sign-off |
| top own cells | about 17,000 | 19,560 synthesized, 36,448 routed with hold and clock buffers | top sign-off |
| channels | 12 um | 10.80 to 11.66 um | own floorplan figures |

The project's own scripts ran one at a time on both levels' final layouts,
with the parasitics of their sign-off runs, in the order that
`make own-checks` gives, the hold table after the top's sign-off run had
ended. Their results are given below.

| script | result |
|---|---|
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift, with X forced on every non-scan flop |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| SLVT share | PASS: 12.14% partition, 10.63% top, 11.85% block (32%) |
| utilization and channels | FAIL: partition 52.04% (52%), from its stronger output buffers; channels 10.80 to 11.66 um (12 um) pass |
| hold table | FAIL: hold-buffer share 5.31% and 7.09% pass; the partition alone misses shift hold (-9.3 ps at FF); flat +3.5 ps (`doc/integration.rst`, section 7) |
| flat timing | FAIL: setup -12.9 ps inside the partitions (41 endpoints) and -10.2 ps on bus 0's select; MAC inputs met; hold +3.5 ps func and +9.0 ps shift, every driver annotated |
| clock tree | FAIL: top insertion 604.3 ps (595) and skew 126.7 ps (100) at SS, 121.7 ps at FF; partition 237.9 and 63.9 ps pass |

## Closed and open

Closed:

- The partition's sign-off: SIGNOFF PASS (recorded), after its shift hold ECO stage on the routed extraction (`runs/port_eco.rst`).
- Specification, interface specification, integration notes and review tables (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte (16,948 cells). Later RTL changes need a reason from a report, a review or a failing test.
- Both levels from synthesis to GDS, the top with an ECO stage on the routed database in two rounds; every route ends with no violation, and DRC, LVS, routing, IR drop, power, equivalence and the bench on the netlists pass at both levels.
- Hold and output hold at the top in both modes at every corner; output setup, clock-pin slew and port buffers at the top (were misses of the third build).
- The MAC inputs' budget between the levels (review table, C1): flat timing meets it on the fourth build.
- Hand-off views of both levels (`make handoff`), their committed text views and the pin order (`doc/pin_order.rst`).
- The hold table per level, mode and corner, each level alone and flat (`doc/integration.rst`, section 7).
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels.

Open, each standing in `signoff/pending` with its figure and cause:

- Partition utilization 52.04% against 52%, from the BUFx4f_R output buffers toward the top.
- Top setup -10.2 ps at three of bus 0's bus registers (review table, C5): placement of the select copies from the data flow is not built.
- Top slew at 8 pins (349.6 ps) on nets from partition outputs with about 39 fF of wire: the stronger partition buffers did not suffice, and the top does not yet buffer those nets at the partition pins.
- `clk_core` port-register skew 43.9 ps against 42.7 ps (4 registers of bus 1's gated trees), and the block tree's insertion (604.3 ps) and skew (126.7 ps) (review table, C2). Three attempts: two on the routed layout and the tree stage's latch taps, which took the latest sink from 677.6 to 591.3 ps in the flow's report.
- Flat setup -12.9 ps inside the partitions, where partition 2's flops arrive 47.8 ps before the top's register mean.
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- The partition's pin plan off the supply straps in its floorplan stage is not built (review table, C6).
- No single `make signoff` from a clean checkout has been run. The fourth build restarted the partition at its floorplan stage (synthesis unchanged) and ran the top from synthesis; both sign-off runs and the project's scripts ran on those layouts. The release has not been made.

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
