..
   ==========================================================================
   top_eco.rst : marlin_iwb ECO stage on the routed database
   ==========================================================================

==============================
marlin_iwb ECO stage
==============================

The second pass (record ``top_second_pass``) repaired hold and setup on
estimated wires only. Once routed and extracted it missed setup by 10.2 ps,
func hold by 26.3 ps at FF, shift output hold by 49.4 ps at ``rx6_pause``,
the slew limit on 142 pins and the clock-pin slew on 79 ``clk_fab`` pins,
and its ``clk_core`` registers spread to 111.3 ps through the hierarchy.
The ECO stage reads the routed database and repairs these on the extracted
wires. It runs in three sessions after ``5_route.odb``.

==================  =========================================================
session             work
==================  =========================================================
``eco.tcl``         incremental global route from the saved guides, func
                    SDC, extraction at SS, TT and FF, ``clk_fab`` leaf
                    buffers moved to the centre of their registers, gated
                    trees and SRAM feeds centred on the ungated registers,
                    slew repair with ``scan_mode`` released, setup repair by
                    sizing and Vt swap, hold repair with HB cells, legal
                    placement of the changed cells only, new guides for the
                    changed nets
``eco_shift.tcl``   shift SDC on the same wires, hold repair, legal
                    placement, new guides
``eco_route.tcl``   every signal wire removed and routed again from the
                    guides, which writes ``5_eco.odb`` for fill and the
                    final stage
==================  =========================================================

Failed and changed attempts
===========================

Each attempt below was stopped or changed on what its log showed.

1. Global routing the whole design again and routing it in detail. The
   router stood at 569,000 violations at 20% of its first pass, and the run
   was stopped (record ``top_second_pass``).

2. Incremental detailed route, with only the changed nets' wires removed.
   The router's first pass worked every net again over the old wires and
   stood at 353,665 violations at 10% of the pass, in 23 GB. It was
   stopped. ``eco_route.tcl`` now removes every signal wire and keeps the
   guides, so the untouched nets follow their old global routes. The log of
   that attempt was not kept.

3. Setup repair with rebuffering, with the new nets estimated from their
   global routes, stopped with RSZ-0074 at nets whose restored routes did
   not reach every pin. New and changed nets are now estimated from
   placement (``estimate_parasitics -placement``) before the extracted SPEF
   is read for the rest, and setup is repaired by sizing and Vt swap only.

4. Repair after the clock edits read the extraction of nets that no longer
   matched the database (EST-0104). The edited clock nets now lose their
   wires and are extracted again before repair.

5. First whole ECO (clock leaves moved, no tree centring, shift SDC with one
   test clock). The ECO's own view met setup (0.0 ps) and hold (+11.6,
   +10.2 and +5.0 ps at SS, TT and FF), and the full detailed route ended
   with no violation. On the final extraction, setup missed by 181.7 ps at
   SS on the ``rx{p}_pause`` outputs and by 5.9 ps at
   ``u_bus1.bus_cell_n[308]``, and hold by 37.2, 35.5 and 39.4 ps. The
   causes were these.

   - The shift hold repair put HB4 cells on ``rx{p}_pause``. Under one test
     clock the pause outputs counted from the top's ``clk_core`` mean, about
     200 ps after the partition's own ``rx_clk`` flops at FF, and needed
     about 55 ps of hold delay, where their func setup room at SS was about
     50 ps. The shift SDC now gives each MAC clock port its own test clock,
     so that its inputs and pause count from that port's clock, as in func.
   - The ``clk_fab`` leaf moves made the fabric tree earlier, but the moved
     nets still carried their old extraction, so hold repair did not see the
     ``u_regs`` to ``config_copy`` paths. Hence attempt 4's re-extraction.
   - The slack moved by up to 11 ps in the full reroute, so the ECO now
     repairs with 12 ps of setup margin and 10 ps of hold margin.

   The ``clk_fab`` clock pins all came under 60 ps at TT, the hold buffers
   took 6.60% of the cell area and skew through the hierarchy was 112.8 ps
   at SS.

6. Second ECO, with the gated trees and SRAM feeds centred. Its own view
   held hold at +10.6, +10.0 and +5.0 ps with 6.67% of hold buffers. The
   detailed route did not finish, because the session that ran it ended.

Closing build
=============

The partition was rebuilt from an empty build folder and gave SIGNOFF PASS
with every recorded figure equal to the committed ones. The top was then
built from synthesis to GDS with ``make gds-top`` on commit ``5143120``,
so this layout comes from the synthesized netlist of the frozen RTL and
the flow with eight threads at every stage. Its tree stage already put the
``clk_core`` registers between 489.5 and 628.0 ps at SS, against 486.3 to
596.2 ps in the second pass, so the routed tree starts about 35 ps later.

Round 1 (the clock edits) moved seven clock leaves, five of them wire
buffers that the global-route repair had put on ``clk_fab`` leaf nets::

    clock leaf wire26550 (net26550, 23 sinks, 193.7 ps at SS) moved 80.0 um
    [INFO FLW-0075] u_bus1.u_gate_bus.gate: registers -61.0 ps against the ungated mean 589.3 ps.
    [INFO FLW-0077] clock_feed_stage1_2: SRAM pins 23.4 ps before the SRAMs' mean, 1 stages.

After its full reroute the ``clk_fab`` registers arrived 36 ps later than
the ECO had estimated (mean 522.4 ps on placement estimates of the moved
nets, 557.9 ps extracted). The hold buffers that the ECO had put on
``clk_fab`` to ``clk_core`` paths then broke setup by 59.9 ps at SS, from
``u_ahb.clear_index[3]`` to ``u_counters.counts[6][116]`` through three
HB4 cells (164, 176 and 83 ps).

Round 2 starts from round 1's routed database, edits no clock and so reads
every clock net from its extraction. Before repair it removes, on each
failing setup path, the slowest HB cell whose output keeps its delay plus
10 ps of hold slack. repair_timing's own buffer removal had stopped there::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The removal took one buffer (hold26817), sizing closed setup, and hold
repair added 19 HB cells. The full reroute ended with no violation, and the
M2 spacing of round 1 (``net18303`` against a cell obstruction at 231.1,
249.8 um) was gone.

The flow's figures at each step are given in the following table, setup
at SS and hold at SS, TT and FF in ``func``, with the skew through the
hierarchy at SS (SRAM pins, partition flops and lockup latches counted).

==========================  =========  ===========================  =========  ============
step                        setup WNS  hold WNS SS / TT / FF        skew       hold buffers
==========================  =========  ===========================  =========  ============
repair, estimates           -18.4 ps   +12.3 / +12.2 / +4.8 ps      134.4 ps   5.94%
global route, repaired      -60.2 ps   -33.6 / -20.4 / -54.8 ps     165.8 ps   5.88%
detailed route, extracted   -50.7 ps   -75.7 / -47.4 / -30.0 ps     178.1 ps   5.88%
round 1, ECO view           0.0 ps     +12.4 / +13.1 / +10.0 ps     164.9 ps   6.77%
round 1, rerouted           -59.9 ps   -13.3 / -5.7 / -14.7 ps      166.7 ps   6.78%
round 2, ECO view           0.0 ps     +11.0 / +17.1 / +10.0 ps     166.7 ps   6.88%
round 2, final extracted    0.0 ps     +8.0 / +13.9 / +6.2 ps       168.0 ps   6.89%
==========================  =========  ===========================  =========  ============

A setup WNS of 0.0 ps is a lockup latch that borrows time, and no
flip-flop misses (setup TNS 0.0 ps). Shift hold after round 2's shift
repair read +11.2, +17.3 and +10.0 ps.

Sign-off of round 1
-------------------

``signoff run signoff/marlin_iwb.toml --record`` on round 1's GDS gave::

    SIGNOFF FAIL marlin_iwb (not signed off): 26 passed; failed: electrical; open: routing, slack, clocks

DRC, LVS, IR drop, power, equivalence, the bench on the netlists,
crossings, levels and the goals passed. The shift output hold at
``rx{p}_pause`` no longer appears. What failed is given in the following
table.

==========================  ====================================================
check                       miss
==========================  ====================================================
setup, func, SS             -59.9 ps, 54 endpoints (the HB chain above)
hold, func, SS / TT / FF    -13.3 / -5.7 / -14.7 ps, bus 1's bus registers
output hold, shift, FF      -28.1 ps, ``u_port7/scan_out[5]`` to
                            ``scan_out[117]`` (13 ports)
clock-pin slew, TT          245.6 ps at ``scan_lockup_124/CLK`` (2 pins),
                            behind the wire buffer ``wire26526`` that the
                            global-route repair put on a ``clk_core`` net
slew, SS                    48 pins over 320 ps, worst 715.1 ps at
                            ``_28953_/Y``, a BUFx2 at (230.2, 451.7) um that
                            drives ``wb0_hdr[27]`` at the east edge 450 um away
port buffers                ``scan_in[131]`` meets its first flop with no
                            buffer, since the top's own chains are stitched
                            to the scan inputs after ``buffer_ports``
M2 spacing                  1, ``net18303`` (gone after round 2)
==========================  ====================================================

Sign-off of round 2
-------------------

``make signoff-top`` (``signoff run ... --record``) on round 2's GDS gave::

    FAIL  slack        40 of 44 items passed, 2609 s
        fail pending/setup/func/SS: nothing fails under the pending row marlin_iwb:slack:setup/func/SS: remove the row
        fail pending/hold/*: nothing fails under the pending row marlin_iwb:slack:hold/*: remove the row
        fail output_hold/shift/FF: -0.021115 ns (at least 0), u_port7/scan_out[8] to scan_out[120]; 11 of 1288 endpoints miss, by 0.118 ns in all
    OPEN  clocks       11 of 13 items passed, 5344 s
        fail slew/func/TT: 245.64 ps (at most 60), scan_lockup_124/CLK; 2 of 5897 pins over
    FAIL  routing      5 of 6 items passed, 5953 s
        fail pending/rules/Metal_Spacing/M2: nothing fails under the pending row marlin_iwb:routing:rules/Metal_Spacing/M2: remove the row
    SIGNOFF FAIL marlin_iwb (not signed off): 26 passed; failed: routing, slack; open: clocks, electrical

Setup and hold at the registers now pass in both modes at every corner, the
port-buffer item passes on this layout (why ``scan_in[131]`` now passes
was not traced), and the router's result is clean. The run failed on three pending
rows that no longer fail, which have since been removed, and on the scan
outputs' shift hold, whose row named the older ``rx{p}_pause`` figure. The
open items are the scan outputs of the partitions' ``rx_clk`` chains, which
count from the ``clk_core`` tree's mean in ``shift``, 38 pins over the slew
limit (worst the constant ``wb0_hdr[27]``, whose tie cell and buffer sit
450 um from the pin), and two lockup latches behind a wire buffer on a
``clk_core`` leaf net. The project's scripts on the same layout gave flat
hold +4.3 ps in ``func`` and +5.1 ps in ``shift`` with every driver
annotated, and flat setup -192.3 ps on the MAC inputs (class C1). The clock
tree script gave 634.9 ps of insertion and 178.5 ps of skew at SS.

After the recorded run the shift constraints counted each partition's
``rx_clk`` chains' scan ports (``scan_in`` and ``scan_out`` 16p to
16p + 8) from that MAC port's test clock, as ``rx{p}_pause`` already was.
``signoff run --only slack`` on the same layout then gave::

    FAIL  slack        42 of 43 items passed, 1304 s
        fail pending/output_hold/shift/*: nothing fails under the pending row marlin_iwb:slack:output_hold/shift/*: remove the row
    figures: period_ns=0.85333 setup_slack_ns=0 hold_slack_ns=0.006225

and the row was removed. The layout itself was built with the earlier
constraints.

Not done
========

The clock tree's spread and insertion come from the tree stage, which the
ECO cannot move by whole branches, and the wire buffers on clock nets, the
missing port buffer and the long write-bus port net come from stages before
routing. Each is fixed where it arises only in the next top build. Round 1
ran before the ECO scripts took their round parameters, with the same
commands, and was not run again.
