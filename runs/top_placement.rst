..
   ==========================================================================
   top_placement.rst : marlin_iwb placement, congestion and scan
   ==========================================================================

=======================================
marlin_iwb placement and congestion
=======================================

The first placed top (``3_2_place_dp.odb``) had a worst setup slack of
+27.4 ps at SS with ideal clocks, but its global route overflowed by 3,004
and its port configuration was one flop for all eight partitions. Both were
fixed at placement before the clock tree. Overflow was judged with the
congestion stage (``make congestion-top``), a global route on M2 to M7 with
five rip-up rounds, which takes about four minutes.

Port configuration
==================

The worst placed path ran from ``u_stage7.cfg_xon`` to ``u_port3/cfg_xon[1]``.
Each ``iwb_stage`` holds its port's copy of the watermarks, merge wait and
enable, but flat synthesis merged the eight equal copies into one flop that
drove every partition across the die. The eight ``iwb_stage`` instances are
now kept as modules in synthesis, as the reset pipelines already were. The
top then maps 5,765 flops, 154 more than before (seven copies of 22 bits),
and each copy is placed beside its own group.

Congestion
==========

The congestion map of the first placement put the overflow at x 320 to
400 um and y 40 to 160 um::

    M2    2375198   547658   23.06%   8 / 0 / 788
    M4    2272932   307347   13.52%   7 / 0 / 903
    M6    2094462   331786   15.84%   3 / 0 / 1195
    Total                                  18 / 9 / 3004

The placer had filled the gap row between the south partitions and their
SRAM groups, and the channel west of port 3, with bus 0's select and
registers. That row carries the partitions' beats into the pin channels,
and that channel the MAC wires of port 3 and the beats of port 2. Partial
blockages that hold placement to 10% were added in steps, each judged at
global route, and removed once placement is done. The following table gives
the overflow after each step.

====  ===================================================  ========  ============
run   held to 10%                                          overflow  worst place
====  ===================================================  ========  ============
0     nothing                                              3,004     x 320-400, y 40-160
1     gap row, channels between the south partitions       1,114     over port 2's beat 1 SRAM, M6
2     as 1, and the eight pin channels and the gaps        814       west pin channels of ports 5
      between the south groups                                       and 6
3     as 2, and the west channel and the gaps between      416       same, and port 2's east edge
      the west groups
====  ===================================================  ========  ============

In run 1, bus 0's select moved into port 3's pin channel and between the
south groups, and the read wires leaving them overflowed over port 2's beat 1
on M6, the only free horizontal layer above an SRAM. In run 2 the counters,
over 1,500 flops, settled between the groups of ports 5 and 6. In run 3 they
moved to the north end of the west leg beside the AHB-Lite slave, as the
plan has them, and bus 1 moved into the open band east of the west groups.

Two other ideas were dropped. A fence (an inclusive region) for bus 0's bus
and pipeline registers in the inner band stopped the placer at its first
step::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Routability-driven placement was stopped unfinished after eight minutes of
global placement on three threads, which the time for this run did not
allow. Run 3 was taken, and the remaining 416 were left
to the 50 rip-up rounds of the global route stage.

Scan
====

All 5,765 top flops became scan flops at global placement, 5,656 on
``clk_core`` and 109 on ``clk_fab``. Each partition's ``clk_core`` chains 9
to 15 continue at the top through a ``DLLx1`` lockup latch and 101 top flops,
392 flops a chain with the partition's 291. The top flops are cut into eight
groups in their order around the notch's inner corner, port 3's group at the
east end of the south leg and port 7's at the north end of the west leg. The
lockup latch first sat beside the partition pin, and its half cycle then
carried the long wire to the first top flop (-297 ps on
``u_free_ptr0.offer_bank[0]/SI`` with the enable free). It now sits beside the
first top flop. The ``clk_fab`` flops make chains 128 to 131, with 27 or 28
flops each.
