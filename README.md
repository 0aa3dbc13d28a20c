# Marlin-IWB

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes eight 100GbE receive streams, crosses each to a
1.171875 GHz core clock, packs the bytes into 64-byte cells with a 28-bit
header so that a short packet's tail shares a cell with the next packet's
head, stages the cells in 24 SRAMs and writes them onto two 512-bit write
buses toward the shared buffer. It is built in ASAP7 as eight hardened port
partitions (`iwb_port`) and a top (`marlin_iwb`).

![Top routed on its L-shaped floorplan](runs/marlin_iwb_routed.png)

The picture is the routed top (record `runs/top_route.rst`, drawn by
`flow/marlin_iwb/image.tcl`) with its cells coloured by unit: eight
partitions along the south and west edges, their SRAM groups on the inner
side, the AHB-Lite slave and counters at the north end of the west leg, and
bus pipelines running to the write-bus pins on the east edge of the south
leg. The routed partition is in `runs/iwb_port_routed.png`.

**Status: not signed off.** The partition `iwb_port` gives SIGNOFF PASS.
The top `marlin_iwb` is routed to GDS with one router violation, but it
misses setup, hold and skew and has not finished a whole sign-off run, so
the block as a whole is not signed off.

## Targets and results

The figures below come from commits `a3cb196` to the last commit of this
landing, from the runs named in the last column. Figures that include SRAM
paths rest on a typical-only SRAM model with a 10% derate and are estimates.
Top figures before routing rest on estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/iwb_port.toml`, runs/signoff.csv |
| partition setup at SS, func | 0 ps | +63.3 ps | partition sign-off |
| partition hold SS / TT / FF | 0 ps | +25.8 / +13.6 / +5.9 ps | partition sign-off |
| partition insertion, clk_core / rx_clk | 350 ps | 163 / 240 ps at SS | runs/port_route.rst |
| partition skew, clk_core / rx_clk | 80 ps | 15 / 30 ps at SS | runs/port_route.rst |
| partition hold-buffer area | 8% | 0.91% | own hold_table |
| partition static IR drop | 1% | 0.15% | partition sign-off |
| partition utilization | 52% | 50.05% | own floorplan_figures |
| channels between partitions | 12 um | 10.80 and 11.66 um | own floorplan_figures |
| SLVT share | 32% | 7.50% partition, 8.42% top, 7.69% block | own slvt_share |
| line rate, 65-byte packets on 8 ports | 100% | 100% | bench `workload` |
| coverage, lines and branches | 90% | 100% at both levels | partition sign-off |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | runs/bench_mutants.rst |
| partition cells | about 20,000 | 16,948 synthesized, 17,554 placed | runs/port_first_synthesis.rst |
| top own cells | about 17,000 | 19,140 synthesized | runs/top_placement.rst |
| top setup at SS, placed | about -43 ps | +27.4 ps first placement, -61.8 ps after the congestion fixes | runs/top_placement.rst |
| top setup at SS, routed | 0 ps | -169.8 ps, TNS -11,773 ps | runs/top_route.rst |
| top hold SS / TT / FF, routed | 0 ps | -55.1 / -57.4 / -60.8 ps | runs/top_route.rst |
| top skew through the hierarchy | 100 ps | 225.6 ps at SS, routed | runs/top_route.rst |
| top insertion from the pin | 595 ps | 594.3 ps at SS, routed | runs/top_route.rst |
| top router violations | 0 | 1 (metal spacing) | runs/top_route.rst |
| top hold-buffer area | 10% | 10.65% | own hold_table |

## Closed and open

Closed:

- Specification, interface specification, integration notes and review table (`doc/`).
- Reference model (`model/iwb_model.py`) and the self-checking testbench (`tb/`), whose eleven runs pass on the RTL and on the partition's netlists.
- Full-size RTL of both levels. MERGE_ALIGN stays at 1 byte (16,948 cells).
- The partition from synthesis to GDS and views, with SIGNOFF PASS.
- CI: function checks and mutants of both levels, the partition through placement with its floorplan check, and early constraint checks of both levels.

Open, each standing in `signoff/pending` with its figure where a check has
run:

- The top's whole sign-off run was stopped unfinished. Of the checks it had judged, only structure failed, on the 56 scan lockup latches, which are now listed.
- The recorded top GDS was built by an earlier tree stage. The committed tree stage cuts the top's register skew to 102 ps at the tree, but it has not been routed, so `make` does not yet rebuild the recorded GDS.
- The MAC inputs' minimum delay of 0 at the top pins needs about 230 ps of hold delay at the top, because the partition's flops capture behind its own tree. The two levels' budgets must be reconciled.
- The routed partition moved five north scan pins after the top's database was made, so the top's LVS is expected to show opens on them.
- The top's clock tree spreads `clk_core` registers over 225.6 ps against 100 ps, and setup (-169.8 ps) and hold (-60.8 ps at FF) follow from that spread. The SRAM lead fell to 30 ps at SS on the routed partition views.
- The top's hold-buffer area is 10.56% against 10%, and one metal-spacing violation is left after routing.
- Flat timing fails on the routed top, and the clock tree, hold table, SLVT and floorplan scripts were last run before the top was routed (rows in `signoff/pending`). Scan shift passes through all 16 partition chains and 132 top chains, and the four-state reset simulation passes.
- In shift mode one test clock spans both partition trees, and sign-off reads a skew of 93 ps across them. Each functional domain stays within 80 ps.
- A mutant that inverts one FIFO entry's clock gate survives, because the entry then takes the same word half a cycle early. The reasoning is in `runs/bench_mutants.rst`.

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
