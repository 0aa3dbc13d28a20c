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
