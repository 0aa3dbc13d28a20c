..
   ==========================================================================
   top_seventh.rst : marlin_iwb seventh build, slower SRAM clock feeds
   ==========================================================================

===================================
marlin_iwb seventh build
===================================

1 Cause
=======

The sixth build (record ``top_sixth``) passed the top's sign-off, and the
project's clock-tree script read the ``clk_core`` skew through the
hierarchy at 101.0 ps at SS and 102.0 ps at FF against 100 ps. The sinks of
that reading, dumped in order on the sign-off run's parasitics (``sta``, one
corner a session, as the script reads them, derates off):

======  ======================================  ==========================================
corner  earliest sinks                          latest sink
======  ======================================  ==========================================
SS      ``u_stage4/u_ram.beat0`` 468.2 ps,      ``u_port2/assembly.open_cell[365]`` 569.2 ps
        ``u_stage2/u_ram.beat0`` 468.9 ps,
        ``u_stage4/u_ram.beat1`` 469.6 ps,
        ``u_stage2/u_ram.beat1`` 472.0 ps
FF      ``u_stage4/u_ram.beat0`` 269.0 ps,      ``u_stage4/cfg_merge_wait[5]`` 371.0 ps
        ``u_stage4/u_ram.beat1`` 270.4 ps,
        ``u_stage2/u_ram.beat0`` 275.3 ps
======  ======================================  ==========================================

The earliest sinks are the SRAM clock pins of stages 4 and 2. Each stage's
three SRAMs hang on the last buffer of its clock feed, a BUFx12_L
(``clock_feed_stage4_2`` and ``clock_feed_stage2_3``).

2 Trial
=======

The same reading with those two cells replaced by BUFx12_R
(``replace_cell`` in the reading's session; ASAP7's flavours share one
layout, so the wires and their parasitics stand):

======  ===========  ===========================================  ============
corner  skew         earliest sink                                latest sink
======  ===========  ===========================================  ============
SS      93.2 ps      ``u_stage0/u_ram.beat0`` 476.0 ps            569.2 ps
FF      97.9 ps      ``u_stage4/u_ram.beat0`` 273.2 ps            371.0 ps
======  ===========  ===========================================  ============

A second step on the feed before each (``clock_feed_stage4_1``,
``clock_feed_stage2_2``) read 95.0 ps at FF; it was not taken, since one
step meets the limit and each step spends the SRAMs' hold and read-path
slack. In the threshold stage's own view on the sixth build's last route,
the two swaps took the SRAM paths of stages 4 and 2 from 20.7 to 16.3 ps
of hold and from 31.5 to 15.5 ps of setup (worst through any SRAM pin of
those stages), and left the block's worst setup (0.0 ps) and hold
(+3.6 ps at FF) as they were.

3 What was built
================

``eco_vt.tcl`` (commit ``20d360a``) swaps the two feed buffers one flavour
slower at its start, before any timing, so that its setup and hold swaps
see them. ``make eco-top`` and ``make gds-top image-top`` at 12 threads
then ran the threshold stage, fill, the final stage and the GDS from the
sixth build's last route (``5_eco2.odb``); nothing before it changed.

The threshold stage made 67 cells one flavour faster and 2 slower, as on
the sixth build. The final stage's figures, on its own extraction:

===============================  =====================  =====================
figure                           sixth build            seventh build
===============================  =====================  =====================
setup WNS at SS                  0.0 ps                 0.0 ps (TNS 0)
hold WNS SS / TT / FF            +21.9 / +15.7 / +3.6   +21.9 / +15.7 / +3.6
skew through the hierarchy, SS   108.3 ps               100.5 ps
skew through the hierarchy, FF   --                     95.3 ps
SRAM clock lead SS / FF          46.3 / 45.1 ps         42.5 / 44.0 ps
cells, cell area                 37,005, 5,373.8 um2    37,005, 5,373.8 um2
hold buffers                     6.15%                  6.15%
SLVT share                       10.8%                  10.8%
===============================  =====================  =====================

The stage's own skew figure places each partition's flops at the
partition's mean insertion, so it reads about 7 ps above the project's
script, which reads every flop of the partitions.

The threshold stage's session read a worst setup slack of -991.3 ps after
its setup swaps and -1,041.3 ps at its end, as on the sixth build (record
``top_sixth``, section 3); the final stage, which reads the written
database afresh, reads 0.0 ps.

4 Sign-off
==========

``make signoff-top`` (12 threads) was started on this build and stopped
when its machine was shut down, after ``handoff``, ``lock``, ``rebuilt``,
``bench`` and ``coverage`` had passed and before the timing, DRC and LVS
items ran. The build folder went with the machine, so this build has no
sign-off verdict, no sign-off parasitics and no reading by the project's
scripts. The skew figures above are the final stage's, and the project's
clock-tree script was not run on this layout.

The flow that built it stands in the repository (commit ``20d360a`` for
the threshold stage) and is part of the closing run (record
``closing_run``), where the feed rule is written in general form: the
threshold stage slows the feeds of the SRAM clock pins that lie within
5 ps of the earliest, whenever its own reading of the skew through the
hierarchy exceeds 95 ps at SS or FF. On the sixth build's last route that
rule picked the same two feeds. The picture ``runs/marlin_iwb_routed.png``
is of this build.
