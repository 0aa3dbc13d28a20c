..
   ==========================================================================
   top_second_pass.rst : marlin_iwb second pass from synthesis to GDS
   ==========================================================================

=======================================
marlin_iwb second pass
=======================================

The first routed top (record ``top_route``) missed setup by 169.8 ps, hold by
60.8 ps at FF and the skew limit by 126 ps, and its hold buffers took 10.56%
of its area. The second pass fixed the causes that its reports showed and
was run from synthesis to GDS on the committed flow, with the partition
rebuilt on the MAC budget of record ``port_mac_budget``.

Causes and fixes
================

The following table gives each cause, the report that showed it and its fix.

=================================  ==============================  ==================================
cause                              seen in                         fix
=================================  ==============================  ==================================
one register in ``iwb_stage``      final setup report: every       each write bus registers the read
drove all 540 select gates of      path of the worst 13 started    issue in nine kept copies
its bus                            at ``u_stage*/credit_ret``      (``iwb_select_reg``), RTL change
MAC inputs delayed at the top for  2,906 of 5,503 hold buffers     the partition counts them from
the partition's own tree           traced to MAC inputs            the clock edge (``port_mac_budget``)
clock wires estimated as M5        extracted mean 475 ps against   estimated as M6 (480 ps against
                                   505 ps estimated                the same extraction)
lockup latches open on the         48 of the 56 latches arrived    latches left out of the leaf
falling edge, 35 ps after their    over 25 ps after the mean, the  balance and moved up one level
leaf's registers                   latest sinks of the tree
delay stages rounded down          early leaves up to 26 ps below  rounded to the nearest stage,
                                   the window                      leaves balanced a second time
``clk_fab`` tree spread 70 ps      tree stage report               its leaves balanced before the
                                                                   root delay
shift paths had no hold repair     sign-off, shift hold -69.8 ps   hold stage in shift, on copies
at the top                         at ``rx6_pause``                of the sequential views
bus selects' long wires missed     global route setup -185.0 ps    slew and setup repair on the
setup on the routes                                                global routes
=================================  ==============================  ==================================

The flow's figures at each stage are given in the following table. Setup is
at SS. Hold is the worst of SS, TT and FF. Skew is through the hierarchy at
SS, with the SRAM clock pins and the partitions' flops (clock pin plus the
partition's own insertion), on placement estimates up to the repair, global
routes at global route and extraction at the end.

=========================  =========  =========  =========  =========  ============
stage                      setup WNS  setup TNS  hold WNS   skew       hold buffers
=========================  =========  =========  =========  =========  ============
after the tree's repair    0.0 ps     0          +4.6 ps    87.2 ps    5.68%
global route, before       -185.0 ps  -5,851 ps  -37.2 ps   151.7 ps   5.68%
global route, repaired     -67.5 ps   -562 ps    -38.6 ps   151.7 ps   5.68%
final, extracted           -10.2 ps   -23 ps     -26.3 ps   111.3 ps   5.65%
=========================  =========  =========  =========  =========  ============

Against the first routed top, the final figures are given in the following
table.

===================================  ====================  ====================
figure (final, extracted)            first routed top      second pass
===================================  ====================  ====================
setup WNS at SS                      -169.8 ps             -10.2 ps
setup TNS at SS                      -11,773 ps            -23 ps
hold WNS at SS, TT, FF               -55.1, -57.4,         -19.7, -13.1,
                                     -60.8 ps              -26.3 ps
``clk_core`` registers at SS         368.7 to 594.3 ps     486.3 to 596.2 ps
through the hierarchy, SS, TT, FF    225.6, 187.2,         111.3, 94.8,
                                     169.3 ps              91.2 ps
SRAM clock lead at SS and FF         29.8 and 40.7 ps      34.9 and 37.8 ps
``clk_fab`` registers, skew at SS    87.9 ps               37.0 ps
hold-buffer area                     10.56%                5.65%
SLVT share                           8.4%                  10.6%
cells                                36,538                36,249
router violations                    1                     1
===================================  ====================  ====================

What is still missed
====================

The registers spread over 110 ps at SS once routed, against 67 ps on the
tree stage's estimates. The early end is bus 1's bus registers (486 ps),
behind their clock gate, and the late end is a lockup latch (596.2 ps, 1.2 ps
over the 595 ps insertion limit, on its falling edge). Without the latches
the registers end at 586 ps. The SRAM lead fell from 48.7 to 34.9 ps at SS
between the repair's estimates and extraction.

The three setup misses run from bus 1's last select copy to its bus
register. The hold misses at FF are SRAM inputs (``u_stage3/cell_ready`` to
``beat0``, -26.3 ps) and bus-register to pipeline-register hops of bus 0
(about -21 ps), where the two clock gates' trees arrive apart.

A timing ECO on the routed database was tried and dropped. It global-routed
the design again, resized 2,825 cells and inserted 18 hold buffers on
extracted wires, but its detailed route began with 569,000 violations at 20%
of the first pass and 24 GB, because the existing wires stood against the
new guides, and it was stopped. The router left one metal-spacing violation
on M2 at an SRAM pin (``u_stage6/u_ram.beat1``, net ``read_beat1[1668]``).

The flow's final report lists slew over the kit's 320 ps limit on 142 pins.
The worst, 1.3 ns, is the ``scan_mode`` buffer, whose net is held constant
in ``func`` and was left out of repair. Sign-off also finds clock-pin slew
over 60 ps at TT on 79 ``clk_fab`` registers: the builder's leaf
``clkbuf_3_7_0_clk_fab`` drives 17 registers spread over 57 x 90 um, and
repair put a wire buffer (``wire26869``) on another ``clk_fab`` tree net.

The stages ran one at a time with the committed scripts and the environment
of ``flow/marlin_iwb/top.mk``: placement, tree, detailed route, fill and
final on 8 threads, and repair, shift hold and global route on 7. ``make``
now pins 8 threads for every top stage.
