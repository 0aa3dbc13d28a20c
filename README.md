# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top of its fifth build (record
`runs/top_fifth.rst`, drawn by `flow/marlin_iwb/image.tcl`) with its cells
coloured by unit: eight partitions along the south and west edges, their
SRAM groups on the inner side, the AHB-Lite slave and counters at the north
end of the west leg, and bus pipelines running to the write-bus pins on the
east edge of the south leg. The routed partition is in
`runs/iwb_port_routed.png`.

**Status: not signed off.** The partition is signed off: its sign-off run
(recorded) gives SIGNOFF PASS with 28 checks on the layout of commit
`b72c231`, whose ECO stage repairs shift hold from the routed extraction
(record `runs/port_eco.rst`; shift hold +7.4 ps at FF, was -9.3 ps). The
top is not. Its fifth build (record `runs/top_fifth.rst`), from synthesis
on that partition with the flow of commit `f859064`, gives SIGNOFF FAIL with
27 checks passing: the partition output nets' slew, the port-register skew
and the partition's verdict now pass, as do DRC, LVS, routing, IR drop,
power and output timing; setup misses by 46.2 ps at three of bus 0's bus
registers (the ECO's full reroute lost what its second round repaired),
hold by 1.4 ps at FF on one of bus 1's scan hops, and slew by 9.8 ps on
one net inside the top. The clock tree script reads 569.1 ps of insertion
(595 ps, met) and 108.3 ps of skew (100 ps). Flat timing meets setup inside
the partitions (+9.9 ps, was -12.9 ps) and the MAC inputs, and misses on
the top's own two paths above. The RTL is frozen.

## Targets and results

The figures come from the partition of its ECO build (commit `b72c231`,
`make views-port`; sign-off recorded with its views on commit `b696920`)
and the top's fifth build on it (`make gds-top` on commit `f859064`), from
their sign-off runs (both recorded in `runs/signoff.csv`) and from the
project's scripts on the same layouts (`make own-checks`, one script at a
time). Figures that include SRAM paths rest on a typical-only SRAM model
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
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; slack and electrical miss (in `signoff/pending`), clocks failed only on a pending row that no longer failed (removed) | top sign-off (recorded), runs/top_fifth.rst |
| top setup at SS, routed | 0 ps | -46.2 ps at 3 of bus 0's bus registers; output setup met | top sign-off |
| top hold SS / TT / FF, func and shift | 0 ps | +16.1 / +7.9 / -1.4 ps func, +19.4 / +7.9 / -1.4 ps shift (1 endpoint), output hold met | top sign-off |
| top clock-pin slew at TT | 60 ps | met | top sign-off |
| top port-register skew, clk_core | 42.7 ps | met | top sign-off |
| top static IR drop, VDD / VSS | 2% | 0.89% / 1.26% | top sign-off |
| top slew at SS | 320 ps | 329.8 ps at 1 pin on a net inside the top; the partition output nets pass | top sign-off |
| top skew through the hierarchy | 100 ps | 108.3 ps | own clock tree |
| top insertion from the pin | 595 ps | 569.1 ps | own clock tree |
| SRAM clock lead, SS / FF | 60 / 30 ps planned | 47.0 / 45.6 ps | runs/top_fifth.rst |
| top hold-buffer area | 10% | 6.33% | own hold table |
| flat hold, SS / TT / FF | 0 ps | -1.4 ps worst in func (the top's bus 1 scan hop at FF), +8.3 ps in shift | own flat timing |
| flat setup | 0 ps | -46.2 ps at the top's bus 0 select; inside the partitions +9.9 ps; MAC inputs met | own flat timing |
| SLVT share | 32% | 12.13% partition, 10.79% top, 11.87% block | own SLVT share |
| top power at TT, workload | none | 126.4 mW, 8.76 mW a partition | both sign-off runs |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, CI |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | runs/bench_mutants.rst, both sign-off runs |
| partition cells | about 20,000 | 16,948 synthesized, 19,023 routed | partition final report |
| top own cells | about 17,000 | 19,560 synthesized, 36,751 routed with hold, clock and wire buffers | top final report |
| channels | 12 um | 10.80 to 11.66 um | own floorplan figures |

The project's own scripts ran one at a time on both levels' final layouts,
with the parasitics of their sign-off runs, in the order that
`make own-checks` gives, the hold table after the top's sign-off run had
ended. Their results are given below.

| script | result |
|---|---|
| scan shift | PASS: 16 of 16 partition chains and 132 of 132 top chains shift, with X forced on every non-scan flop |
| four-state reset | PASS: 8 of 8 partition and 14 of 14 top control outputs known after reset |
| SLVT share | PASS: 12.13% partition, 10.79% top, 11.87% block (32%) |
| utilization and channels | FAIL: partition 52.07% (52%), from its stronger output buffers and the shift hold ECO's 21 buffers; channels 10.80 to 11.66 um (12 um) pass |
| hold table | FAIL: hold-buffer share 5.36% and 6.33% pass; the partition passes alone and flat (+7.4 ps worst); the top misses by 1.4 ps at FF alone and flat (`doc/integration.rst`, section 7) |
| flat timing | FAIL: setup -46.2 ps and hold -1.4 ps at the top's own registers, as in its sign-off; inside the partitions setup +9.9 ps and hold +10.2 ps; MAC inputs met; shift hold +8.3 ps; every driver annotated |
| clock tree | FAIL: top skew 108.3 ps (100); top insertion 569.1 ps (595) passes; partition 238.1 and 63.5 ps pass |

## Closed and open

Closed:

- The partition's sign-off: SIGNOFF PASS (recorded), after its shift hold ECO stage on the routed extraction (`runs/port_eco.rst`).
- Specification, interface specification, integration notes and review tables (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the netlists of both levels.
- Full-size RTL of both levels, frozen at commit `66beb0b` (declared in the specification, section 10.5). MERGE_ALIGN stays at 1 byte (16,948 cells). Later RTL changes need a reason from a report, a review or a failing test.
- Both levels from synthesis to GDS, the top with an ECO stage on the routed database in two rounds; every route ends with no violation, and DRC, LVS, routing, IR drop, power, equivalence and the bench on the netlists pass at both levels.
- Output hold, output setup, clock-pin slew, port buffers and port-register skew at the top; the top's clock insertion (569.1 ps against 595 ps).
- The MAC inputs' budget between the levels (review table, C1), and flat setup inside the partitions (+9.9 ps on the fifth build).
- Hand-off views of both levels (`make handoff`), their committed text views and the pin order (`doc/pin_order.rst`).
- The hold table per level, mode and corner, each level alone and flat (`doc/integration.rst`, section 7).
- CI: function checks, coverage and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels.

Open, each standing in `signoff/pending` with its figure and cause:

- Top setup -46.2 ps at three of bus 0's bus registers (review table, C5): the select copy is clocked 89.6 ps after the capturing register and drives a 38 fF net that ends with 324 ps of slew; the ECO's second round met setup on its view with a 25 ps margin, and its reroute of every wire from the guides lost it. Placement from the data flow and a reroute that keeps untouched wires are not built.
- Top hold -1.4 ps at FF on one of bus 1's scan hops, lost in the same reroute (repaired to +10.0 ps on the ECO's view).
- Top slew at 1 pin (329.8 ps), the load of that bus 0 net. The partition output nets that missed on the fourth build pass with the new buffers halfway.
- The block tree's skew, 108.3 ps against 100 ps (review table, C2; insertion 569.1 ps now passes). Four attempts, the fifth build's tree being the tightest.
- Partition utilization 52.07% against 52%, from the BUFx4f_R output buffers toward the top and the shift hold ECO's buffers.
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.
- The partition's pin plan off the supply straps in its floorplan stage is not built (review table, C6).
- No single `make signoff` from a clean checkout has been run. The partition restarted at its ECO stage, the top at synthesis; both sign-off runs were recorded on those layouts, the partition's through `signoff run` itself, since `make signoff-port` would have rebuilt the partition's ECO stage after a change to a file that it shares with the top (`runs/port_eco.rst`, section 4). The release has not been made.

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
