# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of the closing build (record
`runs/top_eco.rst`, drawn by `flow/marlin_iwb/image.tcl`) with its cells
coloured by unit: eight partitions along the south and west edges, their
SRAM groups on the inner side, the AHB-Lite slave and counters at the north
end of the west leg, and bus pipelines running to the write-bus pins on the
east edge of the south leg. The routed partition is in
`runs/iwb_port_routed.png`.

**Status: not signed off.** The partition `iwb_port` gives SIGNOFF PASS,
rebuilt from an empty build folder with every recorded figure unchanged.
The top `marlin_iwb` was rebuilt from synthesis to GDS with the two-round
ECO stage on the routed database (record `runs/top_eco.rst`). Its whole
sign-off run meets setup and hold at its registers in both modes at every
corner and passes DRC, LVS, IR drop, power, equivalence, the bench on its
netlists, crossings and levels, but fails on shift output hold at scan
outputs, slew, clock-pin slew and stale pending rows (SIGNOFF FAIL, 26 checks
pass). Flat timing
meets hold in both modes and misses setup on the MAC inputs, and the
`clk_core` tree misses the skew and insertion limits. The RTL is frozen.

## Targets and results

The partition's figures come from its rebuild on commit `5143120`, whose
partition flow and RTL are those of the figures recorded before it. The
top's come from the layout that `make gds-top` built on commit `5143120`,
with the second ECO round on the scripts of commit `c9bf104`, and from its
sign-off run (`make signoff-top`, recorded in `runs/signoff.csv`) and the
project's scripts on the same layout. Figures that include SRAM paths rest
on a typical-only SRAM model with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make signoff-port`, runs/signoff.csv |
| partition setup at SS, func | 0 ps | +14.2 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +24.2 / +12.0 / +4.3 ps func, +25.8 / +12.0 / +4.3 ps shift | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 167.7 / 247.5 ps at SS | own clock tree |
| partition skew, clk_core / rx_clk | 80 ps | 17.8 / 32.3 ps at SS | own clock tree |
| partition hold-buffer area | 8% | 2.82% | own hold table |
| partition static IR drop | 1% | 0.15% | partition sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; slack and routing fail only on pending rows that no longer fail (setup, func hold, M2 spacing) and on shift output hold; clocks and electrical are open | `make signoff-top`, runs/signoff.csv |
| top setup at SS, routed | 0 ps | met at every register (0.0 ps is a lockup latch borrowing) | top sign-off |
| top hold SS / TT / FF, func | 0 ps | met; the flow's extraction reads +8.0 / +13.9 / +6.2 ps | top sign-off, runs/top_eco.rst |
| top hold, shift | 0 ps | registers met; scan outputs -21.1 ps at FF (11 ports) in the recorded run, all met (+6.2 ps worst hold) with the rx chains' scan ports counted from their MAC test clock | top sign-off; `signoff run --only slack` on the same layout |
| top slew at SS | 320 ps | 716.6 ps, 38 pins over (a constant write-bus bit driven from 450 um away) | top sign-off |
| top clock-pin slew at TT | 60 ps | 245.6 ps on 2 lockup latches behind a wire buffer on a clock net; every other clock pin passes | top sign-off |
| top skew through the hierarchy | 100 ps | 178.5 ps at SS, 126.5 ps at FF | own clock tree |
| top insertion from the pin | 595 ps | 634.9 ps at SS | own clock tree |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 27.1 / 30.9 ps | runs/top_eco.rst |
| top hold-buffer area | 10% | 7.06% | own hold table |
| flat hold, SS / TT / FF, both modes | 0 ps | +4.3 ps worst (partition, FF, func) | own flat timing |
| flat setup, MAC inputs | 0 ps | -192.3 ps, 1,153 endpoints | own flat timing |
| top DRC and LVS | clean | both pass | top sign-off |
| top router violations | 0 | 0 | top sign-off |
| SLVT share | 32% | 7.28% partition, 12.90% top, 8.44% block | own SLVT share |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, CI |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | runs/bench_mutants.rst, both sign-off runs |
| partition cells | about 20,000 | 16,948 synthesized, 18,096 routed | runs/port_mac_budget.rst |
| top own cells | about 17,000 | 19,560 synthesized, 37,795 routed with hold and clock buffers | runs/top_eco.rst |
| utilization and channels | 52%, 12 um | 51.02%, channels 10.80 to 11.66 um | own floorplan figures |

The project's own scripts ran one at a time on both levels' final layouts,
with the parasitics of their sign-off runs, in the order that
`make own-checks` gives. Their results are given below.

| script | result |
|---|---|
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift, with X forced on every non-scan flop |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| SLVT share | PASS: 7.28% partition, 12.90% top, 8.44% block (32%) |
| utilization and channels | PASS: 51.02% (52%), channels 10.80 to 11.66 um (12 um) |
| hold table | PASS: hold-buffer share 2.82% and 7.06%, worst flat hold +4.3 ps |
| flat timing | FAIL: MAC inputs -192.3 ps setup inside the partitions; hold +4.3 ps func and +5.1 ps shift, every driver annotated |
| clock tree | FAIL: top insertion 634.9 ps (595) and skew 178.5 ps (100) at SS; partition 247.5 and 32.3 ps pass |

## Closed and open

Closed:

- Specification, interface specification, integration notes and review tables (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte (16,948 cells). Later RTL changes need a reason from a report, a review or a failing test.
- The partition from synthesis to GDS and views, with SIGNOFF PASS.
- The top from synthesis to GDS with an ECO stage on the routed database in two rounds, which closes setup and hold at the top's registers in both modes and routes with no violation.
- Hand-off views of both levels (`make handoff`), their committed text views and the pin order (`doc/pin_order.rst`).
- Flat timing with every net annotated, meeting hold in both modes.
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels.

Open, each standing in `signoff/pending` with its figure and cause:

- The `clk_core` tree misses skew (178.5 ps at SS against 100 ps) and insertion (634.9 ps against 595 ps). The tree stage of this build already put the registers between 489.5 and 628.0 ps, and the ECO centres gated trees by whole stages only. The SRAM lead is 27.1 ps at SS and 30.9 ps at FF against the planned 60 and 30 ps.
- In the recorded run, eleven scan outputs of the partitions' `rx_clk` chains missed shift output hold by up to 21.1 ps at FF, since they counted from the `clk_core` tree's mean. The shift constraints now count each rx chain's scan ports from its MAC port's test clock, and `signoff run --only slack` on the same layout then passes every slack item (worst hold +6.2 ps). The layout was built with the earlier constraints, so the next build's shift repair will read the new ones, and no whole sign-off run has been made with them.
- Clock-pin slew at TT is 245.6 ps on two lockup latches behind `wire26526`, a wire buffer that the global-route repair put on a `clk_core` leaf net. The `clk_fab` pins that missed before now pass.
- Slew over 320 ps on 38 pins at SS, worst 716.6 ps on the constant `wb0_hdr[27]`, whose tie cell and buffer sit 450 um from its pin.
- The MAC inputs' budget differs between the levels (review table, C1 and T5). Flat timing counts the 576 ps from the partitions' flops and misses setup by 192.3 ps. A shallow `rx_clk` tree met that reading but lost hold from the edge at FF once routed (`runs/port_rx_tree.rst`), so it was not taken into the flow.
- Placement bounds from the data flow for bus 1's select copies, the partition's pin plan off the supply straps in its floorplan stage, and wire buffers kept off clock nets before routing are not yet built (review table, C5 and C6).
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- The partition's `rx_pause` output still counts from its mean clock arrival (review table, T3), and its sign-off bound on the MAC inputs is looser than the SDC (T4).
- The hold table gives the worst of both modes at each corner, and the figures of each level alone are read from the sign-off runs, not from the script.
- The closing run was made as its parts (`make signoff-port`, `make gds-top`, the second ECO round, `make signoff-top` and each own script) rather than as one `make signoff` from a clean checkout, and the release has not been made.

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
