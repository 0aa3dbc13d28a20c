..
   ==========================================================================
   check_floorplan_bad_input.rst : floorplan check on a broken placement
   ==========================================================================

===================================
Floorplan check on a bad input
===================================

``scripts/check_floorplan.tcl`` holds the placed partition and the flow's
settings to the floorplan and scan targets. It was run once on a database
that is known to be wrong (``make check-floorplan-bad``). The case,
``tests/cases/check_floorplan_bad.tcl``, takes the placed database, moves
``rx_data[0]`` to the north edge and splices a ``clk_core`` flop into the
first ``rx_clk`` chain.

The check failed, as it must, with these lines::

    FAIL port rx_data[0] at (38.89, 77.66) is off its west edge band 0.00 to 0.50
    FAIL chain 0 mixes clocks clk_core rx_clk
    FAIL chain 11 does not reach scan_out[11]
    FAIL 241 scan flops on no chain, or a flop on two
    Error: check_floorplan.tcl, 303 check_floorplan: 4 failures in build/iwb_port/check_floorplan_bad.odb

The chain that lost the spliced flop ends early, and its remaining flops
count as on no chain. On the real placement the same script passes every
item. The target fails unless the check fails and names both faults.

The flow's own stage checks were tried the same way in a scratch session: an
SDC line naming ``cell_dat[0]`` stopped ``read_constraints``
(``1 objects ... match nothing``), and one cell's VDD pin taken off its net
stopped ``check_supplies`` (``1 supply pins are not connected``). The macro
check was not tried on a bad input, since the partition has no macros.
