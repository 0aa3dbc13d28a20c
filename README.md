# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of its third build (record
`runs/top_closing.rst`, drawn by `flow/marlin_iwb/image.tcl`) with its cells
coloured by unit: eight partitions along the south and west edges, their
SRAM groups on the inner side, the AHB-Lite slave and counters at the north
end of the west leg, and bus pipelines running to the write-bus pins on the
east edge of the south leg. The routed partition is in
`runs/iwb_port_routed.png`.

**Status: not signed off.** The partition `iwb_port` gives SIGNOFF PASS.
The top `marlin_iwb` was built a third time, from its shift-hold stage to
GDS with the two-round ECO stage (record `runs/top_closing.rst`). Its whole
sign-off run on that layout (`make signoff-top`, recorded) meets setup and hold at every register in both modes at SS, TT and FF and passes DRC, LVS, routing, IR drop, power, equivalence, the bench on its netlists, crossings, levels and the views check (SIGNOFF FAIL, 27 checks pass). It fails on output setup at two write-bus ports (-2.5 ps), the skew of the `clk_core` port registers (55.3 ps against 42.7 ps), clock-pin slew on two pins (63.4 ps against 60 ps), slew on 8 pins and one scan input without a port buffer. Flat timing meets hold in both
modes and misses setup on the MAC inputs, and the `clk_core` tree misses
the skew and insertion limits. A partition whose MAC inputs pass both
readings has been built (record `runs/port_rx_tree3.rst`), and its flow
is merged (commit `aba6f7c`), but the top has not yet been built on it. The
RTL is frozen.

## Targets and results

The partition's figures come from its rebuild on commit `5143120`, whose
partition flow and RTL are those of the figures recorded before it. The
top's come from the layout that `make gds-top` built on commit `fd1fa6e`,
from its sign-off run (`make signoff-top`, recorded in `runs/signoff.csv`)
and from the project's scripts on the same layout (`make own-checks`).
From commit `aba6f7c` on, the partition's flow is that of record
`runs/port_rx_tree3.rst`, so `make` builds a new partition and the top
again, and the partition's figures below are not yet from that flow.
Figures that include SRAM
paths rest on a typical-only SRAM model with a 10% derate and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make signoff-port`, runs/signoff.csv |
| partition setup at SS, func | 0 ps | +14.2 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +24.2 / +12.0 / +4.3 ps func, +25.8 / +12.0 / +4.3 ps shift | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 167.7 / 247.5 ps at SS | own clock tree |
| partition skew, clk_core / rx_clk | 80 ps | 17.8 / 32.3 ps at SS | own clock tree |
| partition hold-buffer area | 8% | 2.82% | own hold table |
| partition static IR drop | 1% | 0.15% | partition sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; slack, clocks and electrical fail, each item in `signoff/pending` | `make signoff-top`, runs/signoff.csv |
| top setup at SS, routed | 0 ps | met at every register; output setup -2.5 ps at `wb0_data[482]` (2 ports) | top sign-off |
| top hold SS / TT / FF, func and shift | 0 ps | +18.7 / +14.7 / +5.9 ps func, +9.0 / +13.8 / +5.9 ps shift, output hold included | top sign-off |
| top clock-pin slew at TT | 60 ps | 63.4 ps on 2 pins (`u_reset_fab.stage1_n`) | top sign-off |
| top port-register skew, clk_core | 42.7 ps | 55.3 ps at SS, 47 of 1,149 registers over | top sign-off |
| top static IR drop, VDD / VSS | 2% | 0.76% / 1.08% | top sign-off |
| top slew at SS | 320 ps | 360.0 ps, 8 pins over, on partition `cell_data` outputs' nets | top sign-off |
| top skew through the hierarchy | 100 ps | 142.0 ps at SS, 119.4 ps at FF | own clock tree |
| top insertion from the pin | 595 ps | 664.8 ps at SS | own clock tree |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 40.3 / 40.9 ps | runs/top_closing.rst |
| top hold-buffer area | 10% | 8.82% | own hold table |
| flat hold, SS / TT / FF | 0 ps | +4.3 ps worst in func, +2.6 ps in shift | own flat timing |
| flat setup, MAC inputs | 0 ps | -193.0 ps | own flat timing |
| SLVT share | 32% | 7.28% partition, 12.31% top, 8.35% block | own SLVT share |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, CI |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | runs/bench_mutants.rst, both sign-off runs |
| partition cells | about 20,000 | 16,948 synthesized, 18,096 routed | runs/port_mac_budget.rst |
| top own cells | about 17,000 | 19,560 synthesized, 39,377 routed with hold and clock buffers | runs/top_closing.rst |
| utilization and channels | 52%, 12 um | 51.02%, channels 10.80 to 11.66 um | own floorplan figures |

The project's own scripts ran one at a time on both levels' final layouts,
with the parasitics of their sign-off runs, in the order that
`make own-checks` gives. Their results are given below.

| script | result |
|---|---|
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift, with X forced on every non-scan flop |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| SLVT share | PASS: 7.28% partition, 12.31% top, 8.35% block (32%) |
| utilization and channels | PASS: 51.02% (52%), channels 10.80 to 11.66 um (12 um) |
| hold table | PASS: hold-buffer share 2.82% and 8.82%, worst hold +4.3 ps with each level alone and +2.6 ps flat (`doc/integration.rst`, section 7) |
| flat timing | FAIL: MAC inputs -193.0 ps setup inside the partitions; hold +4.3 ps func and +2.6 ps shift, every driver annotated |
| clock tree | FAIL: top insertion 664.8 ps (595) and skew 142.0 ps (100) at SS, 119.4 ps at FF; partition 247.5 and 32.3 ps pass |

## Closed and open

Closed:

- Specification, interface specification, integration notes and review tables (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte (16,948 cells). Later RTL changes need a reason from a report, a review or a failing test.
- The partition from synthesis to GDS and views, with SIGNOFF PASS.
- The top from synthesis to GDS with an ECO stage on the routed database in two rounds, which closes setup and hold at the top's registers in both modes and routes with no violation.
- Hand-off views of both levels (`make handoff`), their committed text views and the pin order (`doc/pin_order.rst`).
- The hold table per level, mode and corner, each level alone and flat (`doc/integration.rst`, section 7).
- Flat timing with every net annotated, meeting hold in both modes.
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels.

Open, each standing in `signoff/pending` with its figure and cause:

- The top's sign-off fails on output setup at `wb0_data[482]` and one more write-bus output (-2.5 ps at SS), on slew over 320 ps at 8 pins (the partitions' `cell_data` outputs into long top nets, worst 360.0 ps), on `scan_in[131]`, which meets its first flop with no port buffer, since the top's own chains are stitched after the port buffers are placed, on the skew of the `clk_core` port registers (55.3 ps against 42.7 ps, the free-pointer leaves early) and on clock-pin slew at two pins of the fabric reset synchronizer (63.4 ps against 60 ps).
- The `clk_core` tree misses skew (142.0 ps at SS against 100 ps) and insertion (664.8 ps against 595 ps). Two attempts on the routed layout narrowed the skew from 178.5 ps, but the latches belong balanced in the tree stage and the insertion needs a shorter tree (review table, C2).
- The MAC inputs' budget differs between the levels (review table, C1). Flat timing on the closing layout misses setup by 193.0 ps. The third attempt passes both readings on a routed partition (`runs/port_rx_tree3.rst`), and the top is yet to be built on it.
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- Placement bounds from the data flow for bus 1's select copies and the partition's pin plan off the supply straps in its floorplan stage are not yet built (review table, C5 and C6).
- No single `make signoff` from a clean checkout has been run. The closing figures come from a build that restarted at the top's shift-hold stage, on a partition rebuilt earlier from an empty build folder. From synthesis, both levels with both ECO rounds, sign-off and the project's scripts take about six hours on this machine at the pinned thread counts, and the release has not been made.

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
