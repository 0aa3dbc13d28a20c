# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of the second pass (record
`runs/top_second_pass.rst`, drawn by `flow/marlin_iwb/image.tcl`) with its
cells coloured by unit: eight partitions along the south and west edges,
their SRAM groups on the inner side, the AHB-Lite slave and counters at the
north end of the west leg, and bus pipelines running to the write-bus pins
on the east edge of the south leg. The routed partition is in
`runs/iwb_port_routed.png`.

**Status: not signed off.** The partition `iwb_port` gives SIGNOFF PASS,
rebuilt from an empty build folder with every recorded figure unchanged.
The top `marlin_iwb` was rebuilt from synthesis to GDS with the ECO stage
on the routed database (record `runs/top_eco.rst`). Its whole sign-off run
on the first ECO round failed on slack, clock-pin slew, slew, one port
buffer and one M2 spacing, while DRC, LVS, IR drop, power, equivalence, the
bench on its netlists, crossings and levels passed. The second ECO round
closed setup and hold in the flow's own extracted figures and routed with
no violation; its whole sign-off run is given under the results below when
it has finished. The clock tree misses the skew and insertion limits by
about 70 and 50 ps. The RTL is frozen.

## Targets and results

The figures below come from the layouts that the flow of commit `e660059`
built with the RTL of commit `d4645fb`, from the runs named in the last
column. Commit `66beb0b` wrote one select of that RTL again without a change
of function, and the top's sign-off equivalence check found it equal to the
routed netlist. Figures that include SRAM paths rest on a typical-only SRAM
model with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/iwb_port.toml`, runs/signoff.csv |
| partition setup at SS, func | 0 ps | +14.2 ps | partition sign-off |
| partition hold SS / TT / FF, func and shift | 0 ps | +24.2 / +12.0 / +4.3 ps func, +25.8 / +12.0 / +4.3 ps shift | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 163.5 / 241.0 ps at SS | runs/port_mac_budget.rst |
| partition skew, clk_core / rx_clk | 80 ps | 16.5 / 28.9 ps at SS | runs/port_mac_budget.rst |
| partition hold-buffer area | 8% | 2.82% | runs/port_mac_budget.rst |
| partition static IR drop | 1% | 0.15% | partition sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, DRC and LVS among them; routing (1), slack, clocks and electrical fail, and levels failed on a stale partition run (passes after its rerun) | `signoff run signoff/marlin_iwb.toml --record`, runs/signoff.csv |
| top setup at SS, routed | 0 ps | -10.2 ps, 5 endpoints | top sign-off |
| top hold SS / TT / FF, func | 0 ps | -19.7 / -13.1 / -26.3 ps | top sign-off |
| top hold, shift | 0 ps | -49.4 ps at FF, `rx6_pause` output | top sign-off |
| top slew at SS | 320 ps | 1,308 ps, 142 pins over | top sign-off |
| top skew through the hierarchy | 100 ps | 111.3 ps at SS, 94.8 TT, 91.2 FF | runs/top_second_pass.rst |
| top insertion from the pin | 595 ps | 596.2 ps at SS (a lockup latch's falling edge; registers 586 ps) | runs/top_second_pass.rst |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 34.9 / 37.8 ps | runs/top_second_pass.rst |
| top hold-buffer area | 10% | 5.65% | runs/top_second_pass.rst |
| top DRC and LVS | clean | both pass | top sign-off |
| top router violations | 0 | 1 (M2 spacing at an SRAM pin) | runs/top_second_pass.rst |
| SLVT share | 32% | 7.3% partition, 10.6% top | flow final reports |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, CI |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | runs/bench_mutants.rst, both sign-off runs |
| partition cells | about 20,000 | 16,948 synthesized, 18,096 routed | runs/port_mac_budget.rst |
| top own cells | about 17,000 | 19,592 synthesized, 36,249 routed with hold and clock buffers | runs/top_second_pass.rst |
| channels between partitions | 12 um | 10.80 and 11.66 um | own floorplan_figures |

The project's own scripts (`make own-checks`) ran on both routed levels,
with the top's extracted parasitics from its sign-off run. Their results
are given below.

| script | result |
|---|---|
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| SLVT share | PASS: 7.28% partition, 10.64% top, 7.95% block (32%) |
| utilization and channels | PASS: 51.02% (52%), channels 10.80 to 11.66 um (12 um) |
| clock tree | FAIL: top insertion 599.4 ps (595) and skew 106.2 ps (100) at SS; partition 247.5 and 32.3 ps pass |
| hold table | FAIL: hold-buffer area passes (2.82% and 5.76%), worst flat hold -356.5 ps |
| flat timing | FAIL: MAC inputs -195.3 ps setup inside the partitions, hold -26.3 ps in func and -356.5 ps in shift, 49 drivers without parasitics |

## Closed and open

Closed:

- Specification, interface specification, integration notes and review tables (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose eleven runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte (16,948 cells). Later RTL changes need a reason from a report, a review or a failing test.
- The partition from synthesis to GDS and views, with SIGNOFF PASS on its MAC budget counted from the clock edge (`runs/port_mac_budget.rst`).
- The top from synthesis to GDS on the committed flow, with DRC and LVS clean in its whole sign-off run.
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels.

Open, each standing in `signoff/pending` with its figure:

- Top setup misses by 10.2 ps at five bus 1 register inputs, from the last select copy across the band.
- Top hold misses in func by up to 26.3 ps at FF (117 endpoints), on SRAM inputs and on the hops from bus 0's bus registers to its pipeline registers, whose clock gates' trees arrive apart once routed. In shift, the `rx{p}_pause` outputs miss output hold by up to 49.4 ps at FF. The flow repairs hold on estimated wires only: the timing ECO on the routed database that was tried began its detailed route with 569,000 violations and was dropped, and a blanket 30 ps hold margin took the hold buffers to 11.29%, over the limit.
- Slew over 320 ps on 142 pins at SS. The worst is the `scan_mode` buffer (1.3 ns), whose net is held constant in func and so was left out of repair.
- The routed `clk_core` registers spread over 110 ps at SS against 67 ps on the tree stage's estimates, so skew through the hierarchy is 111.3 ps at SS against 100 ps, and a lockup latch ends 1.2 ps over the 595 ps insertion limit. The SRAM lead is 34.9 ps at SS, under the planned 60 ps.
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- The MAC inputs' budget differs between the levels. Sign-off at the top sees no register of a MAC clock (the partitions are macros), so it counts the MAC inputs from the clock edge at the port, and the partition now carries their hold delay (review table, T1). Flat timing counts the same 576 ps from the partitions' flops, about 260 ps later, and then the partition's hold delay (about 700 ps of HB cells at SS) misses setup by 195.3 ps on every MAC input. Both budgets hold only with a hold delay whose SS delay is at most about 3.2 times its FF delay, which the HB cells barely reach; a shorter `rx_clk` tree in the partition would widen that room.
- In shift, flat timing finds the partitions' synchronizer first stages 356.5 ps short of hold, where one test clock reaches the partition's `rx_clk` tree about 300 ps before its `clk_core` tree through the top.
- The top's recorded run failed its levels check, because the partition's passing run predated the rewrite of `iwb_bus.sv`, one of the partition bench's files. The partition was run again whole (SIGNOFF PASS, 27 checks) and the top's levels check then passed alone (`--only levels`); the top has not had another whole run since.
- The partition's `rx_pause` output still counts from its mean clock arrival (review table, T3), and its sign-off bound on the MAC inputs is looser than the SDC (T4).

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
