..
   ==========================================================================
   own_checks.rst : first runs of the project's own checks
   ==========================================================================

================================
Own checks, first runs
================================

The project's own checks under ``scripts/own/`` measure what the ``signoff``
command does not: flat timing across the hierarchy, scan shift through every
chain, a four-state reset simulation, clock insertion and skew, the
hold-buffer table, the SLVT share and the floorplan figures. ``make
own-checks`` runs all seven and ends with a count of passes and failures.
Each check reads the final views of both levels (``6_final.odb`` and the
netlist and SPEF that the last ``signoff`` run wrote). Until they exist it
runs on the latest stage database and fails with an ``input missing`` or
``input incomplete`` line, so that no figure on a provisional input passes.

1 First run on the available inputs
===================================

The first full run (``make own-checks``, 6 minutes at 3 threads) found the
partition at ``5_global_route.odb``, with its tree and hold repair, and the
top at ``2_3_pdn.odb``, with its macros placed and its cells not yet placed.
Its verdict lines were::

    own_flat_timing: FAIL func_hold=-17.6ps func_setup=170.9ps shift_hold=-17.6ps shift_setup=6336.2ps
    own_scan_shift: FAIL iwb_port 16/16 chains shift, longest 291 flops, marlin_iwb 128/132 chains shift, longest 291 flops
    own_reset_xcheck: PASS control outputs known after reset: iwb_port 8/8, marlin_iwb 14/14
    own_clock_tree: FAIL iwb_port_insertion=258.2ps iwb_port_skew=29.5ps
    own_hold_table: FAIL hold-buffer share iwb_port 0.65%, marlin_iwb 0.00%, worst hold -17.6 ps
    own_slvt_share: FAIL SLVT iwb_port=7.75% marlin_iwb=15.19% block=8.67%
    own_floorplan_figures: FAIL utilization=49.30% channels 10.800 to 11.664 um
    1 passed, 6 failed

The figures of that run are given in the following table.

==================  ==================================  =======================================
check               figure                              input and cause of the fail
==================  ==================================  =======================================
flat timing         setup +170.9 ps (func, SS),         parasitics estimated from placement,
                    hold -17.6 ps (top, FF, 4,258       clocks ideal, top not placed and
                    endpoints), partition hold -0.1 ps  without hold repair
                    (shift, FF)
scan shift          16 of 16 partition chains and 128   chains 128 to 131 of the top are not
                    of 132 top chains shift, longest    stitched yet, netlists not final
                    291 flops
reset X check       8 of 8 partition and 14 of 14 top   passes on the RTL
                    control outputs known
clock tree          partition insertion 258.2 ps and    estimated parasitics, no top tree yet
                    skew 29.5 ps (``rx_clk``, SS)
hold table          0.65% of partition cell area (178   flat timing incomplete, top not yet
                    ``HB4xp67`` cells named ``hold*``)  repaired
SLVT share          7.75% partition, 15.19% top,        databases not final
                    8.67% block
floorplan figures   utilization 49.30%, channels 10.8   databases not final
                    (west leg) and 11.66 um (south)
==================  ==================================  =======================================

No SDC sets a clock-path maximum transition yet, so the clock-tree check
notes that tree slew is not judged. The top's ``clk_fab``, ``rx*_clk`` and
``clk_core`` figures, with the SRAM clock pins, wait for the top's tree.

2 Bad inputs
============

Each check was run once on a bad input that a script in
``tests/cases/own_<check>/`` derives at run time (``make own-tests``). Every
check failed, as it must, with the lines below.

==================  ===================================  ==========================================
check               bad input                            failure seen
==================  ===================================  ==========================================
flat timing         top SDC copy with ``clk_core`` at    ``func SS iwb_port: setup slack -382.4
                    300 ps                               ps on 16168 endpoints``
scan shift          partition netlist with chain 0's     ``chain 0: 257 flops, 100 bits compared,
                    first flop's ``SE`` tied low and     52 wrong``, ``chain 15: broken after 0
                    chain 15's first ``SI`` cut          flops``
reset X check       RTL copy in which ``cell_last`` is   ``iwb_port cell_last is unknown in 299 of
                    not reset                            299 samples after the resets``
clock tree          placement without a tree, named as   ``clk_core SS: insertion 2511.3 ps over
                    the tree stage, and a 60 ps          350``, ``skew 547.7 ps over 80``, slew
                    clock-path slew limit                over the clock-path limit 60
hold table          6,000 extra ``HB1xp67`` cells and a  ``hold buffers 11.72% of cell area, over
                    TT hold of -4.2 ps                   8%``, ``TT: worst hold slack -4.2 ps``
SLVT share          partition swapped to SLVT            ``SLVT 100.00% of cells``, block 89.54%
floorplan figures   4,000 extra buffers, ``u_port1``     ``utilization 54.40% over 52%``,
                    moved 5 um east                      ``channel u_port0 to u_port1 is 16.664 um``
==================  ===================================  ==========================================

A first reset case left the credit counter unreset. The simulation passed,
because an unknown comparison in an RTL ``if`` takes the else branch, which
keeps the credit-low flag at its reset value. The RTL simulation therefore
shows an unknown output only where the unknown reaches it through
assignments, and the case was changed to ``cell_last``, whose next value
depends on itself.

3 What was not checked
======================

The top-level scan chains, the top's clock tree and every figure on
extracted parasitics wait for the routed databases. The scan shift runs
with zero cell delays and 50 ps on register outputs, so it proves the chain
order and the shift function, not shift timing, which flat timing covers.

4 Second pass
=============

``make own-checks`` ran on both routed levels of the second pass, with the
top's extracted parasitics from its sign-off run. The four-state reset check
could not compile the top at first: Icarus refused a loop variable as index
inside a replication in ``iwb_bus.sv`` (``30 error(s) during elaboration``).
The select was written again with generate loops (commit ``66beb0b``) and the
check then passed. The results are given in the following table.

==================  ======  ====================================================
script              result  figures
==================  ======  ====================================================
flat timing         FAIL    ``func_hold=-26.3ps func_setup=-195.3ps
                            shift_hold=-356.5ps``, 49 drivers without parasitics
scan shift          PASS    16 of 16 partition chains (longest 291 flops) and
                            132 of 132 top chains (longest 394 flops)
four-state reset    PASS    8 of 8 partition and 14 of 14 top control outputs
                            known after reset
clock tree          FAIL    top ``clk_core`` insertion 599.4 ps and skew
                            106.2 ps at SS; partition 247.5 and 32.3 ps
hold table          FAIL    hold cells 2.82% and 5.76%; worst hold -356.5 ps
SLVT share          PASS    7.28% partition, 10.64% top, 7.95% block
floorplan figures   PASS    utilization 51.02%, channels 10.800 to 11.664 um
==================  ======  ====================================================

Flat timing's setup miss lies on all 1,080 MAC inputs inside the partitions.
It counts the top's 576 ps from the partitions' mean ``rx_clk`` arrival,
where sign-off at the top, seeing the partitions only as macros, counts it
from the clock edge, for which the partition now carries about 700 ps of HB
cells at SS (record ``port_mac_budget``). The shift hold miss lies at the
partitions' synchronizer first stages, whose two clocks come from one test
clock through trees about 300 ps apart. The clock tree script's insertion
(599.4 ps) and the flow's final report (596.2 ps) differ by their
parasitics: the script reads the sign-off run's extraction.
