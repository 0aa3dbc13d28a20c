..
   ==========================================================================
   spec.rst : Marlin-IWB design specification and floorplan
   ==========================================================================

================================
Marlin-IWB design specification
================================

1 Design
========

Marlin-IWB is the ingress coalescing write buffer of one slice of a 64-port
shared-memory switch. It takes the receive streams of eight 100GbE MACs, each
on its own clock, and crosses each stream to the core clock. It packs the
bytes into 64-byte cells with a 28-bit header, so that the tail of a short
packet shares a cell with the head of the next. The cells are staged in SRAM
and written onto two 512-bit write buses toward the shared buffer, at rows that
the buffer manager offers. Ports, protocols, header and registers are given in
the Marlin-IWB interface specification, which is binding for everything seen at
the pins. This document gives the design behind those pins, its budgets and its
floorplan.

The block is built in ASAP7 as two levels, as the following table shows. The
cell counts are measured, and section 10.4 names their runs.

==========  ===============  =========  ==========================  ======================
level       module           instances  cells                       macros
==========  ===============  =========  ==========================  ======================
partition   ``iwb_port``     8          16,948 each at synthesis,   none
                                        17,542 placed and routed
top         ``marlin_iwb``   1          19,140 own at synthesis     24 SRAMs, 8 partitions
==========  ===============  =========  ==========================  ======================

The plan's estimates were 20,000 cells a partition and 17,000 of the top's
own. By the sizing rule of section 5.2 the partition's planned size is
corrected to its measured count of 16,948. The top's own logic came out 13%
over its estimate. The eight partitions are one layout. The requirements
estimated about 177,000 placed cells for the block. The measured counts give
140,336 placed cells in the eight partitions and 19,140 of the top's own at
synthesis, about 159,500 in all before the top's scan, clock tree and repair.

1.1 Data flow
-------------

The path of a byte through the block is given in the following table, in the
order in which a byte meets the units.

======  ======================  ==========  ==================================
step    unit                    clock       function
======  ======================  ==========  ==================================
1       ``iwb_fifo_write``      ``rx_clk``  registers each MAC beat (16 bytes
                                            and its controls) and writes it
                                            into one of 16 FIFO entries
2       ``iwb_fifo_read``       core        reads the beat once the write
                                            pointer has crossed
3       ``iwb_beat_decode``     core        counts valid bytes, finds the end
                                            and aligns the next head to
                                            ``MERGE_ALIGN``
4       ``iwb_rotator``         core        turns the beat by the write offset
                                            within its 16 bytes and masks each
                                            byte into its 16-byte lane of the
                                            open or the next cell
5       ``iwb_cell_asm``        core        merges the masked bytes into the
                                            open cell and builds the header
6       ``iwb_cell_out``        core        queues two cells and sends each as
                                            two 256-bit beats under credit
7       ``iwb_stage``           core        writes the beats and the header
                                            into the port's staging SRAMs
8       ``iwb_sched``           core        picks two ports a cycle from the
                                            slot table when an offer is held
9       ``iwb_bus``             core        selects the SRAM outputs and
                                            carries the cell to the east edge
======  ======================  ==========  ==================================

Steps 1 to 6 are in the partition, where ``iwb_rx_fifo`` holds the two sides
of the FIFO, and steps 7 to 9 are at the top. A port gets one staging read
every four core cycles. That is 292.97 Mcells/s, or 150 Gb/s for a 100 Gb/s
line.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has ten clocks in ``func`` mode, listed in the following table. In
the ``func`` constraints each clock has the name of its port, and ``clk_fab``
is declared as a clock generated from ``clk_core`` divided by 4. The ``shift``
constraints instead define one test clock waveform on every clock port
(section 2.2).
The setup uncertainty is 3% of the period, and the hold uncertainty is 10 ps
for every clock.

===================  ===========  ==============  ===========================
clock                period       setup margin    source and relation
===================  ===========  ==============  ===========================
``clk_core``         853.33 ps    25.6 ps         chip PLL, 1.171875 GHz
``clk_fab``          3413.33 ps   102.4 ps        chip PLL, ``clk_core`` / 4,
                                                  rising edges aligned
``rx0_clk`` to       1279.87 ps   38.4 ps         each MAC, 781.25 MHz +100
``rx7_clk``                                       ppm, asynchronous
===================  ===========  ==============  ===========================

The core clock is 1.5 times the MAC clock, so a FIFO drains one beat per core
cycle while the MAC fills it at two beats per three core cycles. With the MAC
100 ppm fast the ratio is still 1.4998.

The partition sees only ``clk_core`` and ``rx_clk``, and its ``func``
constraints name its two clocks after these ports. Every ``clk_fab`` register
is at the top, at the north end of the west leg. Paths between ``clk_core``
and ``clk_fab`` are timed in both directions. Because the rising edges are
aligned, each such path is a single core cycle without an exception.

2.2 Modes
---------

The block is timed in two modes, given in the following table.

==========  =============  ===========  ====================================
mode        ``scan_mode``  ``scan_en``  clocks and timed paths
==========  =============  ===========  ====================================
``func``    0              0            as in section 2.1, all paths
``shift``   1              1            one 10 ns test clock on
                                        every clock port, shift paths
                                        only
==========  =============  ===========  ====================================

The tester drives the same clock into every clock port while the chains shift.
The partition's ``shift`` constraints declare it once, as ``clk_test``, on
``clk_core`` and ``rx_clk``. The top's declare ``clk_test`` on ``clk_core``
and ``clk_fab`` and one clock of the same waveform on each MAC clock port
(``rx{p}_test``), so that a MAC port's inputs and ``rx{p}_pause``, and the
scan ports of its partition's ``rx_clk`` chains (``scan_in`` and
``scan_out`` 16p to 16p + 8), count from that port's own clock, as in
``func``. No top register takes a MAC clock, so
under one clock these ports counted from the ``clk_core`` tree's mean, about
200 ps after the partitions' ``rx_clk`` flops at FF, and ``rx{p}_pause``
needed more hold delay than its ``func`` budget leaves (record ``top_eco``).
The clocks share one edge and are timed against each other as one clock. In
``shift`` the reset synchronizers are bypassed (``iwb_reset_sync`` holds its
output inactive while ``scan_mode`` is 1), so no reset acts while the chains
shift.

2.3 Resets
----------

Each clock domain has its own reset port. The assertion is asynchronous and
the release passes a two-stage ``iwb_reset_sync`` in its domain. No ASAP7
scan flop has an asynchronous clear, so these two flops are the only ones with
one, and every other flop is reset synchronously. The following table shows
where each reset is synchronized and how it is carried.

================  ===========================  ==============================
reset             synchronized in              carried to
================  ===========================  ==============================
``rst_core_n``    top, once                    every core unit and the
                                               partitions' ``core_rst``,
                                               through pipelines of equal
                                               length
``rst_fab_n``     top                          AHB-Lite slave and the
                                               configuration registers
``rx{p}_rst_n``   partition p                  the write side of its FIFO
                                               and its pause logic
================  ===========================  ==============================

Because the core reset reaches every core register through pipelines of one
length, every core register leaves reset in the same cycle, in the partitions
and at the top alike. The synchronizer's two stages and a pipeline of three
stages (``iwb_reset_pipe``) put that cycle 4 core edges after the first edge
that samples ``rst_core_n`` high, which is cycle R of the interface
specification, section 2.2.

The minimum lengths and the effect of each reset on the other domains are
specified in the Marlin-IWB interface specification, sections 2 and 2.1. Each
minimum length is several times the two cycles of its synchronizer. With the
two synchronizer cycles after the release, every synchronous flop behind it
sees about ten active edges in reset (six in the fabric domain), and a reset
pipeline carries that pulse whole to its end. The work that a reset starts in
another domain continues after the release and is bounded there, as the
following table shows.

================  =================  ========================================
reset             minimum low time   work after the release, and its bound
================  =================  ========================================
``rst_core_n``    8 core cycles      FIFO clear on every port, with pause
                                     low within 40 rx cycles. Cells wait for
                                     the next ``fp_phase``, at most 8 cycles.
``rst_fab_n``     4 fabric cycles    core copies of the reset values reach
                                     the partitions and the scheduler 4 core
                                     edges after the reset is taken.
                                     ``ahb_hreadyout`` stays low for the two
                                     synchronizer cycles.
``rx{p}_rst_n``   8 rx cycles        FIFO clear of port p, pause low within
                                     24 rx cycles
================  =================  ========================================

The FIFO is the one unit that spans two domains, and it is one reset unit. A
reset of either side starts a clear, in which the write side requests, the
core side acknowledges, and both pointers are zeroed (interface
specification, section 4.4). Until the clear ends the write side discards
beats without counting them and holds pause high. The core side closes a
packet that it had open with an error end. Port p then accepts beats only from
the next start of packet (interface specification, section 4.4). The fabric
reset stops no traffic, and the core reset leaves the configuration registers
and the AHB-Lite slave running. Enabling a port does not start a clear
(section 3.3).

3 Partition ``iwb_port``
========================

3.1 Units
---------

The partition's data flows from its west edge to its east edge. Its units are
listed in the following table.

=====================  ======================================================
unit                   function
=====================  ======================================================
``iwb_rx_fifo``        asynchronous FIFO of 16 entries of 135 bits, in flops
                       behind one clock gate each. Its write side
                       (``iwb_fifo_write``) and read side (``iwb_fifo_read``)
                       hold the Gray pointers, which cross through
                       ``iwb_sync``, and the clear handshake. The last free
                       entry is kept for an abort word.
``iwb_pause``          ``rx_pause`` in the ``rx_clk`` domain from the
                       synchronized credit-low flag and the FIFO level. High
                       from any reset of the port until the port accepts
                       beats, and while the port is disabled. Registered.
``iwb_beat_decode``    valid byte count from ``empty``, start and end, and the
                       alignment of the next head to ``MERGE_ALIGN``
``iwb_rotator``        turns a 16-byte beat by the write offset within the
                       beat, at ``MERGE_ALIGN`` granularity, and registers it
                       with byte masks for the four 16-byte lanes of the open
                       cell and lane 0 of the next
``iwb_cell_asm``       open cell buffer, byte merge under the masks, header,
                       and padding after ``cfg_merge_wait`` cycles without a
                       head
``iwb_cell_out``       two-cell output queue, credit counter of 64, credit-low
                       flag (also ``evt_pause``) and its copy toward
                       ``rx_clk``
=====================  ======================================================

Byte b of a turned beat lands on byte b of some 16-byte lane, so one 16-byte
rotation serves every lane, and there is no 512-bit rotate. The rotator is
therefore one of the small units. A hierarchical trial synthesis, in which
every unit kept its boundary, split the partition as given in the following
table. It counted 17,482 cells in all, against 16,948 in the flat synthesis
that the flow uses. The FIFO's entries and its 16-way read multiplexer of 135
bits take about half of the partition, and the cell registers of the output
queue about a quarter.

=========================================  ======
unit                                       cells
=========================================  ======
``iwb_rx_fifo``, entries                   4,322
``iwb_fifo_read``                          3,621
``iwb_fifo_write``                         426
``iwb_cell_out``                           4,641
``iwb_cell_asm``                           2,496
``iwb_rotator``                            1,827
decoder, pause, synchronizers and gates    149
=========================================  ======

The partition is planned at 52% utilization. The routed partition of the
closing run reaches 51.94% (section 10.4).

3.2 Normal operation
--------------------

A MAC beat is written into the FIFO in its own clock. The core side takes at
most one beat per cycle. The beat decoder gives the count of valid bytes and
the end position. The rotator turns the beat to the write offset and marks
where each byte lands, in a lane of the open cell or, past byte 63, in lane 0
of the next cell. In the next cycle the masked bytes are merged into the open
cell. When the cell closes, the bytes that ran past byte 63 start the next
cell and every other byte of it is zero. When a packet ends, the next head
starts at the end offset rounded up to ``MERGE_ALIGN`` bytes. The cell then
waits for that head for up to ``cfg_merge_wait`` core cycles, and is padded
with zero bytes only if the head comes later.

A finished cell enters the two-cell output queue and leaves as two 256-bit
beats. The head of the queue refills in the cycle of a cell's second beat,
so cells leave back to back. Only a packer step that may close a cell waits
for a free place in the queue. It is told from registered state alone, since
a cell closes only at a timeout, at a write offset of 48 or more, or at a
second end. The first beat takes a credit. The top returns the credit with
``credit_ret`` when it reads the cell from staging. The credit-low flag
follows the counter with the hysteresis of ``cfg_xoff`` and ``cfg_xon``, and
crosses to ``rx_clk`` as pause. It crosses through a copy that holds a
setting of one core cycle for a second cycle, so every setting lasts at
least two core cycles toward ``rx_clk``, longer than an ``rx_clk`` period,
and raises pause. Longer settings are copied as they are. ``evt_pause`` and
the pause-cycle counter show the flag itself.

Pause is also high while the write side counts 12 or more FIFO entries or
4 or more packet ends in them. At a merge wait of 0 or 1, one-beat packets
behind a backlog each take a cell of their own, and the output carries 0.375
cells a core cycle, 0.56 an ``rx_clk`` cycle, while a packet that the MAC
may still finish after pause rises brings a beat in every ``rx_clk`` cycle.
After the first cycle that counts 4 ends, a MAC that honours pause sends at
most two more one-beat packets, one already in the input register and one at
the pins before the pause register rises. At most five cells thus stand
ahead of a packet that starts before pause, and they drain in about nine
``rx_clk`` cycles, in which that packet brings about nine beats. Beats of
packets of two or more beats leave faster than they arrive (at least two
beats a cell, 1.125 an ``rx_clk`` cycle), and the level of 12 entries stops
new packets when the FIFO fills with them. Entries 13 and 14 then hold the
two beats that can still come, within the 15 that the write rule allows
beside the abort word. The write side sees the read pointer through a
synchronizer, so neither count is ever below the true one. An end level of 3
would leave more room but holds back one-byte packets at a merge wait of 32,
whose cells the output carries, so that the port used 82% of its read slots.
In 448 seeds of the bench's ``train_rate`` trains at merge waits 0 and 1
(record ``port_train``), the write side counted at most 14 entries, one
short of refusing a beat.

3.3 Special cases
-----------------

Runts, packets in error, a start of packet inside a packet, FIFO overflow and a
MAC that ignores pause are defined in the interface specification, sections
4.1, 4.3, 5.4 and 9. The design handles them without a separate path. An
error end is a packet end with its error bit, an abort word is an error end of
zero bytes, and a runt is packed like any packet, with at most two ends a
cell.

Disabling a port (``CTRL``) closes an open packet with an abort word, and the
port then discards beats without counting them while pause is high. The FIFO
is not cleared, so the beats already written are still packed. Enabling the
port starts no clear either. After the enable bit rises the port accepts beats
from the next start of packet, and beats without ``sop`` before it are dropped
and counted (interface specification, section 4.4).

4 Top ``marlin_iwb``
====================

4.1 Units
---------

The top holds the eight partitions and the units in the following table.

========================  ===================================================
unit                      function
========================  ===================================================
``iwb_stage`` (8)         one port's staging: ``iwb_stage_ram`` (two
                          ``fakeram7_64x256`` and one ``fakeram7_64x28``),
                          write and read pointers, occupancy, beat steering,
                          ``credit_ret``
``iwb_sched``             slot counter and the core copy of the slot table
``iwb_bus`` (2)           four-way select of the SRAM outputs, bus register,
                          pipeline to the east edge, output registers, bank
                          and row. Each stage of the cell pipeline is clocked
                          through its own clock gate, only for a valid cell.
``iwb_free_ptr`` (2)      free-pointer registers at the notch, and their
                          alignment with the bus
``iwb_ahb``               AHB-Lite slave in ``clk_fab``
``iwb_regs``              slot table, watermarks, merge wait, port enables,
                          and their core copies
``iwb_counters``          six 32-bit counters a port in ``clk_core``, read
                          from ``clk_fab``
``iwb_reset_pipe`` (10)   three-stage pipelines of the synchronized core
                          reset, one for each port's partition and staging,
                          one for the schedule, free pointers and buses, and
                          one for the counters and register file
========================  ===================================================

Synthesis keeps the ten reset pipelines and the eight ``iwb_stage`` units as
modules. Flat synthesis would merge their equal registers into one flop, whose
output would then drive all eight partitions across the die.

Every cell-specific part stands behind a wrapper in ``rtl/lib``. These are
``iwb_stage_ram`` for the SRAMs, ``iwb_clock_gate`` for the ICG,
``iwb_sync`` for the two-flop synchronizer and ``iwb_reset_sync``.

4.2 Staging and schedule
------------------------

The staging SRAMs are single-ported. A port's two beats are written in the
three cycles of every four that are not its read slot, beat 0 into the first
64x256 and beat 1 into the second, with the header into the 64x28. In its read
slot ``cell_ready`` is low, and all three SRAMs are read at one address.

The slot counter steps through slots 0 to 3. In slot s bus 0 serves one of
ports 0 to 3 and bus 1 one of ports 4 to 7, as the slot table gives. A port is
read when its staging holds a cell and its bus holds an offer for that cycle.
Bus b writes bank (t + 4b) mod 8 in bus cycle t, counted from ``fp_phase``, so
the two buses never meet in one bank. The pipeline from an offer to the write
bus is given in the interface specification, section 7.3.

Configuration is written in ``clk_fab`` into registers that have
``clk_core`` copies beside them, and the copies are pipelined to their users.
Writes to the slot table and the watermarks take one wait state, so that the
check works on registered write data (section 6.6).

5 Merge alignment and sizing
============================

5.1 Cell rate
-------------

``MERGE_ALIGN`` is the granularity of the rotator and of the next head's start
offset. It may be 1, 2 or 4 bytes and is planned at 1. A coarser alignment
removes rotator stages and costs cell rate, because up to ``MERGE_ALIGN`` - 1
bytes a packet are left empty.

The worst case is 65-byte packets at line rate, since each one just overflows
a cell. With 20 bytes of preamble and inter-packet gap, a 100 Gb/s line
carries 100e9 / (85 x 8) = 147.06 Mpackets/s. The cell rate that they need at
each alignment is given in the following table, against 292.97 Mcells/s of
read slots for each port.

=================  ==============  ============  ==============
alignment          bytes a packet  cells/s       share of slots
=================  ==============  ============  ==============
1 byte (chosen)    65              149.4 M       51.0%
2 bytes            66              151.7 M       51.8%
4 bytes            68              156.3 M       53.3%
no merging         128             294.1 M       100.4%
=================  ==============  ============  ==============

Every alignment fits with margin. Without merging each packet would take two
cells, which is more than the slots give, so line rate depends on merging.
Minimum 64-byte packets take one cell each (148.8 Mcells/s at line rate).

The packer takes one beat a core cycle but can close cells faster than the
slots read them. Two ends can close a cell after two beats, and with a merge
wait of 0 each 65-byte packet closes two cells, the 294.1 Mcells/s of the
last row at line rate. The partition can send cells back to back, three
beats in every four cycles, which is 1.5 cells a read slot. Cells closed
faster than the slots read them therefore fill staging, credit falls to xoff
and pause rises (interface specification, section 4.2).

5.2 Sizing rule
---------------

The partition's cells are counted at the first synthesis. ``MERGE_ALIGN``
stays at 1 unless that partition runs over 20,000 cells. In that case it takes
whichever of 2 and 4 gives the count nearest 20,000. The planned size in
section 1 is then corrected to the count measured, and the count of every
value tried is kept in the run records.

The rule never keeps an alignment that runs over. With 21,000 cells at 1 byte
and 18,500 at 2 bytes, for example, it moves to 2 bytes, although 21,000 lies
nearer 20,000.

The first synthesis of the partition gave the counts in the following table,
before scan insertion. The count at 1 byte is under 20,000, so
``MERGE_ALIGN`` stays at 1, and the partition's planned size becomes 16,948
cells.

===========  ======  ===========
alignment    cells   area (um2)
===========  ======  ===========
1 byte       16,948  2,370
2 bytes      16,560  2,330
4 bytes      16,158  2,300
===========  ======  ===========

A coarser alignment would save little, 790 cells at 4 bytes, because the
rotator is a small unit at any alignment. After scan, clock tree, repair and
routing the partition holds 17,542 cells (section 10.4).

5.3 Merge wait
--------------

``cfg_merge_wait`` must be longer than the largest gap between two packets at
line rate, plus the FIFO's crossing latency, so that line-rate traffic is
never padded. At line rate the gap is at most the 20 bytes of preamble and
inter-packet gap, under two MAC beats (2.6 ns, or 3 core cycles). The reset
value of 32 core cycles (27.3 ns) covers that gap and the crossing with
margin, and still pads a cell within 30 ns when the next packet is late.

6 Timing budgets
================

6.1 Conditions
--------------

Setup is checked at SS, 0.63 V and 100 C, with 5% OCV on cells and nets. Hold
is checked at SS, TT and FF in both modes, flat across the hierarchy. The
SRAMs have only a typical view, so their delays carry a 10% derate. The
budgets below are at SS unless a corner is named. Cell figures are the kit's
(``SDFHx1`` clock to output 71 ps at SS and 35 ps at FF with a light load,
and data setup about 35 ps at SS). Every slack on a path through an SRAM rests
on the SRAM's typical view and is an estimate, measured or not.

The top's figures below come from its first placement, with ideal clocks and
the SRAM clock pins modelled 60 ps early (run ``top_first_placement``), and
each is a placed figure. The routed top's sign-off figures are given in
section 10. The worst setup slack of the top at SS was +27.4 ps, on the path
from a configuration register to port 3's ``cfg_xon`` pin, and no SRAM path
was the worst. The worst path of each budget below is given with its budget.

6.2 Staging read
----------------

The staging read is the one path in which an SRAM access, a four-way select
and a long wire share one core cycle. It runs from the SRAM clock to the bus
register in the inner band, over about 250 um. Its budget is derived in the
following table.

=========================================  ==========
item                                       ps
=========================================  ==========
core period                                853.3
setup uncertainty, 3%                      -25.6
SRAM clock to output, 218 ps + 10%         -239.8
bus register setup                         -35
skew and OCV of the two clock branches     -15
left for one select level and the wire     about 540
SRAM clock lead at SS (section 6.3)        +60 planned, +35.9 built
left with the lead                         about 600 planned, 576 built
=========================================  ==========

In ``top_first_placement`` the worst staging read ran from port 4's beat 0
SRAM to bus 1's bus register in 530 ps, through two select levels, an
inverter and a buffer, and had +274.5 ps of slack. That figure is an estimate.

The select of each bus is set by its port's read issue, registered in the
cycle in which the SRAMs are read. The first routed top registered it once,
in ``iwb_stage``, and that one register drove all 540 select gates across the
band; its path was the worst of the top, at -169.8 ps at SS
(``top_route``). Each bus therefore registers the read issue itself, in nine
equal copies (``iwb_select_reg``): eight each select 32 bits of each beat, and
seven of them four header bits, and the ninth feeds the valid pipeline, the
bus register's clock gate and the port number. Synthesis keeps each copy as
a module, so that it does not merge them. The cycle in which the cell reaches
the bus register is unchanged.

6.3 SRAM clock lead
-------------------

The SRAM inputs need 50 ps of hold at every corner, and the hold uncertainty
adds 10 ps. A scan flop's clock to output is only 35 to 45 ps at FF. The SRAM
clock pins therefore lead the mean register arrival. They are tapped earlier
from the core tree. A lead made of tree delay shrinks with the cell delays,
to about half from SS to FF (the kit's flop delay above falls from 71 to
35 ps), so it is stated at both corners in the following table. The slack is
the lead plus the clock to output, less the SRAM hold, the uncertainty and
5% OCV on an insertion of about 600 ps at SS and 340 ps at FF.

======  ======  =========================================================
corner  lead    hold slack at an SRAM input, launching register at the mean
======  ======  =========================================================
SS      60 ps   60 + 71 - 50 - 10 - 30 = +41 ps
FF      30 ps   30 + 35 - 50 - 10 - 17 = -12 ps
======  ======  =========================================================

The registers that launch SRAM inputs are placed late in the skew window, so
that they gain the missing 12 ps at FF. What hold is then left on SRAM inputs
is fixed with the kit's HB hold buffers, inside the top's 10% limit. SRAM clock
pins count in the skew figures like any register, so the lead stays inside the
100 ps window of section 6.7.

The built lead differs from the plan. The lead is the mean of the
``clk_core`` registers' arrivals less the mean of the SRAM clock pins',
from the flow's final report on extracted wires:

==============================  ============  ============
build (record)                  SS            FF
==============================  ============  ============
plan (this section)             60 ps         30 ps
fourth build (``top_fourth``)   47.9 ps       44.5 ps
third build (``top_closing``)   40.3 ps       40.9 ps
closing run, third top          40.5 ps       41.8 ps
closing run, fourth top         35.9 ps       38.7 ps
==============================  ============  ============

The SRAM feeds are buffer chains tapped from the core tree, and from SS to
FF their delay shrinks in about the same ratio as the register tree's, so
the lead stays near 36 to 48 ps at both corners instead of halving. On the
closing run's fourth top the threshold stage also slowed the feeds of the
earliest SRAMs by one flavour to bring the skew through the hierarchy
within 100 ps (record ``top_tree4``, section 8), which took about 5 ps
from the lead at SS. With the built lead the derivation reads:

======  ========  ===========================================================
corner  lead      hold slack at an SRAM input, launching register at the mean
======  ========  ===========================================================
SS      35.9 ps   35.9 + 71 - 50 - 10 - 30 = +16.9 ps
FF      38.7 ps   38.7 + 35 - 50 - 10 - 17 = -3.3 ps
======  ========  ===========================================================

The FF slack before hold repair is 9 ps better than planned, and hold
repair closes it with HB cells: on that top the worst hold of the top is
an SRAM input, ``u_stage6/u_ram.beat1``, at +4.1 ps at FF in sign-off,
with the hold buffers at 5.95% of the top's cells (record ``closing_run``, section 7). The SS
lead, 24 ps under the plan, gives the staging read of section 6.2 about
576 ps instead of about 600 ps, and the partition-to-SRAM write path below
about 24 ps more; both met setup at sign-off.

The lead costs the partition-to-SRAM write path what it gives the staging
read. That path has one cycle from the partition's output register to the
SRAM pins, as derived in the following table.

=========================================  ==========
item                                       ps
=========================================  ==========
core period                                853.3
setup uncertainty, 3%                      -25.6
SRAM setup                                 -50
SRAM clock lead at SS                      -60 planned, -35.9 built
left from the launching clock to the pins  about 718 planned, 742 built
=========================================  ==========

In ``top_first_placement`` the worst such path ran from port 6's ``cell_last``
to the write enable of its header SRAM and had +157.5 ps of slack, an
estimate.

6.4 Write-bus path of 4 cycles
------------------------------

A slot must reach the block edge within 4 core cycles of its staging read, the
same for both buses. The read is in cycle c+2 of interface section 7.3 and the
cell is at the ``wb{b}`` pins in cycle c+6. The three register stages after the
SRAM are given in the following table.

=========  ======================  =======================================
capture    register                place
=========  ======================  =======================================
end c+3    bus register            inner band, beside its four SRAM groups
end c+4    pipeline stage          inner band, on the way to the east edge
end c+5    output register         east edge of the south leg
=========  ======================  =======================================

Each stage has one core cycle for about 200 um of buffered wire. That leaves
about 690 ps for the wire after 90 ps of loaded clock to output, the setup,
the OCV and the uncertainty. Bus 1, whose groups are in the west leg, has the
longer run, and bus 0 keeps the same stages so that both buses have the same
latency. The output registers drive the pins directly, which leaves
853.3 - 427 - 25.6 = 400 ps for the clock to output and the pin buffer. In
``top_first_placement`` the worst output path took 205 ps, with +195.9 ps of
slack.

6.5 Credit path of 5 cycles
---------------------------

A freed staging entry must reach the partition's credit counter within 5 core
cycles of its read. ``credit_ret`` is driven in cycle c+3 by a register in
``iwb_stage`` beside the group, and the counter rises in the cycle after the
pulse, so the path takes 2 cycles. The 3 cycles to spare are a margin for the
placement and are not used. In steady state at line rate about 3 of the 64
credits are in use.

6.6 Fabric crossings and AHB-Lite
---------------------------------

Every path between ``clk_core`` and ``clk_fab`` is a single core cycle in each
direction. Both ends are placed together at the north end of the west leg,
and the ``clk_fab`` tree is balanced against the ``clk_core`` tree at the
register file. AHB-Lite ports have 1.7 ns outside the block, so a path from
``ahb_hwdata`` to ``ahb_hresp`` in one fabric cycle would have
3413.3 - 1700 - 1700 - 102.4 = -89 ps. Checked writes therefore take one wait
state, and the error response comes from the registered check. In
``top_first_placement`` the worst ``clk_fab`` path, into a read data register
of the slave, had +290.8 ps of slack.

6.7 Clock insertion and skew
----------------------------

The limits and their split between the levels are given in the following
table. Insertion counts from the block's clock pin, skew covers every register
and SRAM clock pin of a domain.

=======================  =============  ========================================
figure                   limit          split
=======================  =============  ========================================
insertion, partition     350 ps         from the partition's clock pin
insertion, block         595 ps         245 ps from the block pin to the
                                        partition pin, then the partition's 350
skew, partition          80 ps          per domain
skew, block              100 ps         per domain, SRAM pins included
=======================  =============  ========================================

The 100 ps window at the top holds the SRAM pins at about 60 ps before the
mean register arrival at SS. The registers must then lie within 40 ps of the
mean on either side. A partition's own skew plus the spread of the top's
delivery to the eight partition clock pins must therefore stay within 80 ps.
The planned split is 60 ps for the partition's tree and 20 ps for the
delivery. The 595 ps matches the shared buffer's insertion, so the top's own
registers and SRAMs are balanced to the partitions and not to the shortest
path.

The routed partition's trees are measured at its register clock pins, as given
in the following table for SS. The figures are the flow's final report of the
head's partition (record ``repair_run``), whose sign-off run passed.

============  ===================  ==========  ==========
clock         insertion, max       mean        skew
============  ===================  ==========  ==========
``clk_core``  164.4 ps             155.6 ps    17.2 ps
``rx_clk``    232.2 ps             210.7 ps    61.5 ps
============  ===================  ==========  ==========

The block's ``clk_core`` tree on the signed-off layout, the closing run's
fourth top, is given in the following table, with SRAM pins, lockup latches
and the partitions' flops counted (record ``closing_run``, section 7). The
clock tree script reads every sink on its rising edge and the partitions'
flops flat, on the parasitics of the sign-off run, and its figures are the
ones judged. The flow's final report takes a lockup latch on its falling
edge and the partitions' flops at their mean insertion. The tree stage gives
late lockup latches taps of their own (record ``top_tree3``), and the
threshold stage trims the tree by flavour (record ``top_tree4``, section 8).

====================  ==============  ========  ========  ========
reading               insertion, max  skew SS   skew TT   skew FF
====================  ==============  ========  ========  ========
clock tree script     557.4 ps        93.1 ps   not read  89.4 ps
flow's final report   554.5 ps        98.1 ps   98.9 ps   102.3 ps
====================  ==============  ========  ========  ========

6.8 Partition port budgets
--------------------------

The partition's port budgets follow from the top's, as given in the following
table. All count from the mean clock arrival at the registers, except the MAC
inputs, which count from the ``rx_clk`` edge at the partition's pin. No top
register takes a MAC clock, so at the top the MAC inputs count from the clock
edge at the top's port, and they may change right at that edge while the
partition's flops capture only after its own ``rx_clk`` tree (231 ps at SS).
Counted from the partition's mean arrival, as in the first pass, the inputs
needed that delay at the top: about 2,900 of the first routed top's 5,503
hold buffers (``top_route``). The partition now carries it: its MAC inputs may
change 20 ps before the edge at its pin (the top's clock buffer) and arrive
at most 640 ps after it. A MAC port's budget is the top's plus 64 ps (5% of
the MAC period) for the top's pin buffer and the channel wire. A core port's budget is set by the top's path at the
other end, which is a top register or a staging SRAM within about one
partition side.

==================================  ======  =======  ==================================
ports                               dir     budget   derived from
==================================  ======  =======  ==================================
``rx_valid``, ``rx_sop``,           in      640 ps   576 ps at the top pin, plus 64 ps
``rx_eop``, ``rx_err``,                              of top buffer and wire, from the
``rx_empty``, ``rx_data``                            ``rx_clk`` edge; -20 ps minimum
``rx_pause``                        out     640 ps   576 ps at the top pin, plus 64 ps
``cell_*``, ``evt_*``               out     427 ps   50% of the core period, for the
                                                     top wire and beat steering, the
                                                     SRAM setup and the lead
``credit_ret``, ``cfg_*``,          in      341 ps   40% of the core period, for a top
``core_rst``                                         register's clock to output and
                                                     wire
``cell_ready``                      in      256 ps   30% of the core period, for the
                                                     staging unit's register beside
                                                     the cell pins
``scan_in``, ``scan_out``           in/out  30%      shift mode, as at the top pins
==================================  ======  =======  ==================================

Inside the partition a MAC input's path has about 763 ps at SS to reach its
first register, whose clock arrives after the tree. For hold, the same path
must be at least (20 + 1.05 x tree + 10 + hold time) / 0.95, about 193 ps at
FF and 310 ps at SS. A core output register has 401 ps to its pin, and a core
input pin 487 ps to its registers. ``cell_ready`` steers the whole head cell
of the output queue, 540 registers, and takes 572 ps inside. Of the 427 ps outside, the SRAM setup and the
lead at SS take 110 ps, which leaves 317 ps for the top's wire to the SRAM
pins. The scan ports keep the top's 30% of the 10 ns shift period, since the
top's wire from its scan pins to a partition takes well under 1 ns of the 4 ns
left inside. ``rx_rst_n`` goes only to the partition's reset synchronizer and
is bounded to one MAC period. ``scan_en`` and ``scan_mode`` are constant in
each mode.

The routed partition of commit ``c669daf`` meets every budget in its
sign-off run (record ``port_rate``). Its worst setup path at SS runs from
``cell_ready`` to the output queue's ``cell_data`` registers, with +25.8 ps
of slack, and its worst output path ends at ``cell_data[22]`` with
+162.8 ps.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a square of side S without its north-east quarter. The buffer
manager sits in the notch, because it must reach both this block and the
shared buffer. Ports 0 to 3 enter on the south edge and ports 4 to 7 on the
west edge, in the MACs' order. The write buses leave on the east end of the
south leg, the free pointers enter on the notch, and AHB-Lite sits at the
north end of the west leg. ``clk_core`` and ``clk_fab`` enter at the notch's
inner corner, the centre of the L.

Partition and SRAM origins sit on a grid of 0.432 x 2.16 um, a whole number of
sites, rows and M4 and M5 tracks, so that the partitions' pins land on the
top's tracks. P is therefore a multiple of 2.16 um and S a multiple of
4.32 um.

7.2 Partition side P
--------------------

A partition is a square of side P. The flow sizes its core from the
synthesized cell area and the growth of the scan flops, adds 12% for the clock
tree and repair, and divides by the planned utilization of 52%. A margin of
1.08 um on each side then gives P, rounded to the nearest step of the 2.16 um
grid. The plan's first estimate, P = 78 um, corresponded to 3,160 um2 of
cells, or 0.158 um2 a cell at 20,000 cells.

At the first placement (run ``port_first_placement``) the synthesized cells
took 2,365.8 um2 and the scan flops added 317.3 um2, which sized the core at
5,779 um2 and gave P = 77.76 um. A first run had rounded up, to 79.92 um, and
left the placement at 44.3%, so the rounding was changed to the nearest step.
The growth that the 12% was to cover came to less. The routed partition holds
2,832.6 um2 of cells, 5.6% over the synthesized and scan area, and fills 50.0%
of its core (section 10.4). P = 77.76 um is therefore kept.

The partition's pins are placed on its edges by group, as in the following
table. Pins on the east and west edges are on M4, pins on the north edge on
M5. The fractions count from the south or west end of the edge, and each
group runs in the order of its ports in the table. On the west edge the MAC
group starts with ``rx_clk``, ``rx_rst_n`` and ``rx_pause`` and ends with
``rx_data[127]``.

==============  ===========================  =====  =================  =========
group           ports                        count  edge               span
==============  ===========================  =====  =================  =========
MAC             ``rx_*``, ``rx_pause``       139    west               3 to 47%
configuration   ``cfg_*``, ``evt_*``         28     east               3 to 47%
cells           ``credit_ret``,              288    east               52 to 93%
                ``cell_ready``, ``cell_*``
core clock      ``core_rst``, ``clk_core``   2      east               95 to 98%
scan            ``scan_en``, ``scan_mode``,  34     north              3 to 97%
                then ``scan_in`` and
                ``scan_out`` alternating
==============  ===========================  =====  =================  =========

The cell group takes 41% of the east edge, 31.9 um at P = 77.76 um, so each of
its 288 pins has about 0.11 um, or 2.3 M4 tracks. Bands 2.16 um deep in front
of the MAC and cell groups are kept free of cells, so that the router can
reach the pins.

7.3 Block side S
----------------

The south edge holds, from west to east, a margin for the port buffers, five
partitions (port 4 at the corner, then ports 0 to 3), five channels of 12 um
and a margin. Four channels separate the partitions and the fifth lies east of
port 3. With 6 um for each margin this gives S = 5P + 72 um, rounded up to
the 4.32 um grid. At P = 77.76 um, S = 462.24 um, the plan's first estimate.

The partitions step along the south edge by P + 12 um rounded down to the
0.432 um grid, and up the west edge by the same rounded down to the 2.16 um
grid. The channels are therefore 11.66 um on the south edge and 10.8 um on the
west edge. Port 3's east edge lies 20.7 um from the block edge, which leaves
room for its buffers and for the write-bus output registers. The notch's inner
corner is at (231.12, 231.12) um.

7.4 Rings
---------

The floorplan has three L-shaped rings, from the outer edge inward.

1. Partitions along the outer edges, 12 um apart at most. Port 4 sits at the
   south-west corner, ports 0 to 3 along the south edge east of it, and ports
   5 to 7 up the west edge. All eight are placed R0, since a 90 degree turn
   would put the cell rows and the layer directions of a FinFET kit the wrong
   way. The MAC pins of ports 0 to 3 reach the partition's west edge through
   the channel to its west.
2. Staging SRAM groups in explicit slots on the inner side (section 7.5).
3. An inner band along the notch with the bus selects, bus registers and
   pipelines, which runs to the output registers at the east edge of the
   south leg. The free-pointer registers sit at the notch's south side near
   its east end. The AHB-Lite slave, register file and counters sit at the
   north end of the west leg, above port 7.

The top routes on M1 to M7 and the partitions on M1 to M5, so the top's own
wires cross the partitions on M6 and M7.

7.5 SRAM slots
--------------

A group is two ``fakeram7_64x256`` (33.25 x 46.8 um each) and one
``fakeram7_64x28`` (14.63 x 6.0 um). Every fakeram7 pin is on the macro's
west edge, on M4, and the macros block M1 to M4 only. Beat 0's 64x256 is
therefore mirrored (MY) to face beat 1's across the group's pin channel, and
the 64x28 sits above beat 1's macro with its pins on the same channel. Beat
1's origin is 45.36 um east of beat 0's, the first step of the 0.432 um grid
that leaves at least 12 um between them, so the channel is 12.11 um wide. The
64x28 sits 47.52 um above the group's origin, the first step of the 2.16 um
grid above the 64x256. The write data pins of the two 64x256 lie opposite each other, and the
read data leaves the channel on M5 over the macros. A group is therefore
78.61 x 53.52 um.

The south row's slots lie one channel north of their partitions, rounded up to
the 2.16 um grid, each ending at the east edge of the channel east of its
partition. The west leg's slots start one channel north of the south row,
with port 4 first, and share what is left of the leg up to its north margin,
at most one partition pitch apart. At P = 77.76 um that pitch is 77.76 um. The
partitions and slots are placed as given in the following table, each range
from the lower-left corner to the upper-right one.

=====  ==================  ==================  ==================  ==================
port   partition x (um)    partition y (um)    slot x (um)         slot y (um)
=====  ==================  ==================  ==================  ==================
0      95.47 to 173.23     6.48 to 84.24       106.27 to 184.88    97.20 to 150.72
1      184.90 to 262.66    6.48 to 84.24       195.70 to 274.31    97.20 to 150.72
2      274.32 to 352.08    6.48 to 84.24       285.12 to 363.73    97.20 to 150.72
3      363.74 to 441.50    6.48 to 84.24       374.54 to 453.15    97.20 to 150.72
4      6.05 to 83.81       6.48 to 84.24       95.47 to 174.08     164.16 to 217.68
5      6.05 to 83.81       95.04 to 172.80     95.47 to 174.08     241.92 to 295.44
6      6.05 to 83.81       183.60 to 261.36    95.47 to 174.08     319.68 to 373.20
7      6.05 to 83.81       272.16 to 349.92    95.47 to 174.08     397.44 to 450.96
=====  ==================  ==================  ==================  ==================

The south row's slots never meet the west leg's, because the west leg's slots
start north of the south row. The placement stage checks that no two macros
overlap and that each lies inside the L. Between the slots and the notch the
inner band is 80.4 um deep in the south leg and 57.0 um wide in the west leg.

8 Power
=======

Both levels use VDD and VSS. The partition's grid runs on M1 to M5, with its
pins on M5 straps. The top adds M6 and M7 straps and joins the partitions' M5
and the SRAMs' M4 rails through macro grids. The top is fed where the parent's
M8 straps, at a planned pitch of 40 um, cross its M7 straps. The straps are
given in the following table.

=========  =====  ==========  ==========  ====================================
level      layer  width (um)  pitch (um)  function
=========  =====  ==========  ==========  ====================================
both       M1     0.018       0.54        rails along the rows
both       M2     0.018       0.54        rails along the rows
partition  M5     0.120       2.7         VDD and VSS pairs, the block pins
top        M5     0.120       4.32        core grid
top        M5     0.120       2.16        over the SRAMs, across their M4
                                          rails
top        M6     0.288       4.352       across the partitions and SRAMs
top        M7     0.544       10.752      the block pins
=========  =====  ==========  ==========  ====================================

The static drop limit of 3% is shared out between the levels, since their
drops add. The split is given in the following table.

===========  ===========  =================================================
level        limit        fed at
===========  ===========  =================================================
partition    1% of VDD    its M5 pins
top          2% of VDD    the crossings of the parent's M8 with its M7
===========  ===========  =================================================

The partition's M5 straps were first planned at a pitch of 5.4 um. A trial drop
analysis at that pitch (run ``port_first_placement``) gave 0.68% on VDD, with
the worst drop on the M2 rails under the FIFO's 16 clock gates midway between
two straps. At 2.7 um it gave 0.28%, and the grid uses 2.7 um. Signal wires use
little of M5, so the extra straps cost no routing. In the partition's sign-off
run on the closing run's partition the static drop was 0.155% on VDD and
0.122% on VSS, against its 1% (record ``closing_run``, section 3). In the
top's release run on the closing run's fourth top it was 1.02% on VDD and
0.97% on VSS, against its 2% (record ``closing_run``, section 8).

Each 64x256 draws 1.6 mW and each 64x28 0.4 mW, 28.8 mW for the 24 SRAMs.
The kit's fakeram Liberty gives both sizes the same power (1.345 pJ a clock
edge and 128.9 uW of leakage, about 1.7 mW at 1.17 GHz), which would put the
64x28 at four times its figure. The flow and sign-off therefore read run-time
copies of the two SRAM views without their power groups
(``scripts/sram_views.tcl`` writes them under ``build/``), and the locked
``power.macro_mw`` adds exactly 1.6 or 0.4 mW to each instance. The logic's
power comes from the activity of the workload run (section 10.1). In the
partition's sign-off run on the closing run's partition one partition drew
8.754 mW at TT on that activity (record ``closing_run``, section 3). In the
top's sign-off runs on the closing run's fourth top the block drew 126.3 mW
at TT, the eight partitions and the 24 SRAMs included (record ``closing_run``,
section 7). The activity comes from a simulation without cell delays, so
glitch power is left out.

9 Scan and test
===============

Flops become scan flops (``SDFHx1`` and its drives) after synthesis, and
chains are stitched by location. Chains never mix clock domains, and each
holds 600 flops at most. ``SDFHx1`` has only an inverted output, so each chain
inverts at every flop. Clock gates take ``scan_en`` on their test pin. Both
flops of every two-flop synchronizer stay out of the chains, so that no scan
path starts at a flop that may be metastable. The reset synchronizers' flops,
the only ones with an asynchronous clear, have no scan twin and stay out as
well.

A partition has K = 16 chains, shared between ``rx_clk`` and ``clk_core`` in
proportion to each clock's scan flops. The stitcher keeps the registers behind
one clock gate together, walks each branch of the tree in columns and cuts the
walk into chains, which start and end at the scan pins on the north edge. A
first order in plain vertical strips mixed FIFO entries of different clock
gates along each chain and needed 2,420 hold endpoints in a trial repair,
against 447 in this order (run ``port_first_placement``). At the first
placement 2,321 scan flops were on ``rx_clk``, in 9 chains of 257 or 258, and
2,032 on ``clk_core``, in 7 chains of 290 or 291. Chains 0 to 8 are therefore
the ``rx_clk`` chains and chains 9 to 15 the ``clk_core`` chains. A buffer
drives each ``scan_out``.

The top has N = 132 chains (``scan_in[131:0]`` in the interface specification,
section 3). Chains 16p to 16p + 15 are port p's partition chains, and chains
128 to 131 are the top's own. A partition's ``rx_clk`` chains run straight to
the block's scan pins. Partition chains join top chains only within
``clk_core``. Every top ``clk_core`` flop extends one of the partitions'
``clk_core`` chains, in eight groups taken in order around the notch, so that
each group lies near its partition. Where a chain leaves a partition it passes
a lockup latch (``DLLx1``) beside its first top flop, which holds its data for
half a shift cycle, so that a skew between the partition's tree and the top's
cannot break shift hold. The placement stage fails if a chain exceeds 600 flops
with the partition's 291 included. The four own chains take the ``clk_fab``
flops. The scan ports have 30% of the 10 ns shift period outside the block.

The first run of the scan shift simulation (run ``own_checks``) shifted all
16 partition chains, and 128 of the 132 top chains, since the top's own chains
were not yet stitched then.

10 Verification and sign-off
============================

10.1 Testbench
--------------

One self-checking top-level testbench, written from this specification and the
interface specification by an engineer other than the RTL's author, tests the
partitions where they stand. It checks the cells against the Python reference
model in ``model/iwb_model.py``. Its scoreboard fails on any lost, stale,
duplicated or spliced packet, and on any cell that does not match the model's
bytes and header. Its runs are given in the following table.

==============  ============================================================
run             what it covers
==============  ============================================================
workload        65-byte packets at line rate on all eight ports. Prints
                ``FIGURE line_rate_pct``, the lowest port's accepted bytes
                over the bytes offered at full line rate, held to 100 by the
                goal. Fails on any pad or pause in its measured window. Gives
                the activity for power.
mixed           mixed sizes, merge and pad, from cases written by the model
runts           packets in error, runts and a start of packet inside a
                packet, from cases written by the model
overflow        two MACs that ignore pause while offers are withheld, the
                abort word and the drop count
pause           credit, watermarks and pause on every port, the
                pause-cycle counter, and the FIFO's end level at every
                entry of every port, where three ends among eleven entries
                must leave pause low
registers       the register map and reset values, transfer sizes, checked
                writes with their wait state, refused watermarks and slot
                tables, a slot table changed in traffic, a port disabled and
                enabled in traffic, counter clears
rx_reset        each port's rx reset alone in mid-traffic at its minimum
                length with a start of packet in the first accepted cycle, a
                reset in each cycle of a clear, two ports at once
core_reset      core resets alone at the minimum length and longer, the bank
                phase withheld after a reset, counter reads that get the
                error during a reset, resets in each cycle of a clear and of
                a slot-table copy
fab_reset       fabric resets alone, the first access after one, resets in
                each cycle of a checked write and of a slot-table copy
cell_rate       port 0 offered more cells than its read slots take (65-byte
                and 1-byte packets at line rate, merge waits 0 to 32), by a
                MAC that honours pause. Fails on any packet lost, cut or
                counted as dropped.
train_rate      port 0 with trains of 4 to 80 one-beat packets, each closed
                by a packet of 65 to 1500 bytes, at merge waits 0 and 1 with
                a packet in every rx cycle, and at merge wait 0 with 1-byte
                trains spaced as on a 100GbE line, by a MAC that honours
                pause. Fails on any packet lost, cut or counted as dropped.
all_resets      every reset at once from a random state, four times, each
                released after its own length
==============  ============================================================

The buffer-manager model in the testbench checks the bank and row of every
cell against its offer in every run. All twelve runs pass on the RTL. The
train_rate run has not yet been run on the netlists. In the partition's
sign-off run the earlier runs also passed with the partition's synthesized
and final netlists in place of its RTL, and the workload run gave
``line_rate_pct`` = 100.00. Line and branch coverage of the partition was
100%, and its mutants were caught at 96.7% (29 of 30).

10.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured for the partition
and for the top. It checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in every mode at
the slow and fast corners, port budgets, slew, capacitance and fanout,
placement, routing, the power grid and static drop, DRC and LVS. The design is
signed off when one full run gives SIGNOFF PASS at every level and the
project's own scripts below pass in that run.

The state of each level is given in the following table. Both levels give SIGNOFF PASS under the release bars on the closing run's pair
(record ``closing_run``, section 8), and every project script passes on
that pair. One ``make signoff`` from a new checkout of commit
``df5cf74`` and an empty build folder (record ``clean_run``) rebuilt the
same pair, database for database, gave SIGNOFF PASS at both levels, and
every project script passed in that run.

===========  ===========================================================
level        sign-off so far
===========  ===========================================================
iwb_port     SIGNOFF PASS, recorded, on the layout of its shift hold
             ECO stage (record ``port_eco``, commit ``b72c231``):
             28 checks pass, shift hold +7.4 ps at FF (-9.3 ps on
             the fourth build). SIGNOFF PASS again, recorded, on the
             closing run's layout with the area stage (record
             ``closing_run``): setup +46.0 ps, shift hold +6.8 ps at
             FF. SIGNOFF PASS under the release bars on
             the same layout (29 checks, figures compared with the
             record).
marlin_iwb   On the closing run's fourth top (record ``closing_run``,
             section 7): the recorded run passed every check that
             judges the layout, among them setup (0.0 ps at SS), hold
             (+4.1 ps at FF), clock-pin slew, routing, DRC, LVS, IR
             drop and power, and failed only on two pending rows under
             which nothing failed any more; they were removed.
             SIGNOFF PASS under the release bars on
             the same layout (31 checks, figures compared with the
             record): port-register skew 42.1 ps against 42.7 ps,
             clock-pin slew 46.7 ps at TT.
marlin_iwb   SIGNOFF FAIL, recorded, on the closing run's third top
             (commit ``3fc70d2``): two clock pins read 61.991 ps of
             slew at TT against 60 ps, and one M2 spacing violation
             stood at the notch's edge.
marlin_iwb   SIGNOFF PASS, recorded, on its sixth build (record
             ``top_sixth``, second run): 30 checks pass; the clock
             tree script failed there at 101.0 and 102.0 ps.
===========  ===========================================================

10.3 Project scripts
--------------------

The project's own scripts cover what ``signoff`` does not measure. They are
listed in the following table.

=====================  ======================================================
check                  what it measures and its limit
=====================  ======================================================
flat timing            setup and hold across the hierarchy in ``sta``, each
                       level's final netlist with its parasitics, every mode
                       and corner, hold on SRAM inputs at FF included
scan shift             a shift simulation through every chain of the final
                       netlist, both levels
four-state reset       an Icarus simulation in which no control output is
                       unknown after reset
skew and insertion     per domain and level, SRAM clock pins included. Skew
                       at most 80 ps in a partition and 100 ps in the block,
                       insertion at most 350 and 595 ps.
hold buffers           hold-buffer area and worst hold slack per level and
                       corner. Area at most 8% of cells in the partition and
                       10% at the top.
SLVT share             at most 32% of cells at each level
utilization, channels  52% in the partition, channels between partitions at
                       most 12 um
floorplan, in CI       the placed partition against utilization, keep-outs,
                       pin sides, chains and routing layers
=====================  ======================================================

Each script reads the final views of both levels and fails while one is
missing. On the closing run's pair (record ``closing_run``, section 7)
every script passes: the clock tree reads 93.1 ps of skew through the
hierarchy at SS and 89.4 ps at FF against 100 ps, with the insertion at
557.4 ps, and utilization reads 51.94%. On the closing run's third top the
clock tree read 110.4 and 115.0 ps, and on the sixth build 101.0 and 102.0
ps. The floorplan check in CI holds the partition only, and the top's
floorplan is checked by its own placement stage (section 7.5).

10.4 Planned and measured figures
---------------------------------

The figures of the plan and of the targets are given in the following table
with the measured ones, each with its run. A run is a record in the table of
runs, a testbench run, or a sign-off run (``iwb_port sign-off`` on the
layout of record ``port_eco``, ``marlin_iwb sign-off`` on the sixth
build, ``closing_run`` for the closing run's partition with the top's
fourth build, and their sign-off runs). Rows that name ``top_fourth`` keep that build's figures. The
insertion, skew, hold-buffer and SLVT figures are the project's scripts on
the layouts of the record that each row names, with the parasitics of their
sign-off runs. Figures marked as estimates rest on the typical-only SRAM
views.

=============================  ===============  ==================================  ========================
figure                         plan or limit    measured                            run
=============================  ===============  ==================================  ========================
partition cells                20,000 planned   16,948 synthesized, 18,096 routed   ``port_mac_budget``
top's own cells                17,000 planned   19,560 synthesized, 37,005 routed   ``top_sixth``
``MERGE_ALIGN``                1 byte           1 byte                              ``port_first_synthesis``
P                              78 um planned    77.76 um                            ``port_first_placement``
S                              462.24 um        462.24 um from the measured P       ``top_first_placement``
channels                       12 um at most    11.66 um south, 10.8 um west        ``own_checks``
partition utilization          52%              52.07% routed                       ``port_eco``
partition utilization          52%              51.94% routed, with the area stage  ``closing_run``
partition setup, SS            0 at least       +54.3 ps                            ``iwb_port sign-off``
partition hold, ``func``       0 at least       +32.2, +17.9 and +10.2 ps at SS,    ``iwb_port sign-off``
                                                TT and FF
partition hold, ``shift``      0 at least       +32.2, +17.9 and +7.4 ps            ``iwb_port sign-off``
partition insertion, SS        350 ps           164.0 ps ``clk_core``, 228.5 ps     ``top_fourth``
                                                ``rx_clk``
partition skew, SS             80 ps            16.2 ps ``clk_core``, 57.2 ps       ``top_fourth``
                                                ``rx_clk``
partition IR drop              1% of VDD        0.154%                              ``iwb_port sign-off``
partition power, TT            none             8.76 mW on the workload             ``iwb_port sign-off``
hold-buffer area, partition    8% of cells      5.36%                               ``port_eco``
SLVT share, partition          32% of cells     12.1%                               ``top_fourth``
``line_rate_pct``              100 (goal)       100.00                              ``workload``
top setup, SS                  0 at least       0.0 ps, no negative slack,          ``marlin_iwb sign-off``
                                                outputs met
top hold, ``func`` and         0 at least       +3.6 ps func and +7.4 ps shift      ``marlin_iwb sign-off``
``shift``                                       at FF
SRAM clock lead, SS and FF     60 and 30 ps     46.3 and 45.1 ps                    ``top_sixth``
SRAM clock lead, SS and FF     60 and 30 ps     35.9 and 38.7 ps                    ``closing_run``
block insertion                595 ps           569.2 ps at SS                      ``top_sixth``
block insertion                595 ps           557.4 ps                            ``closing_run``
block skew                     100 ps           101.0 ps at SS, 102.0 ps at FF      ``top_sixth``
block skew                     100 ps           93.1 ps at SS, 89.4 ps at FF        ``closing_run``
hold-buffer area, top          10% of cells     6.33%                               ``top_fifth``
hold-buffer area, top          10% of cells     5.95%                               ``closing_run``
SLVT share, top                32% of cells     10.83%                              ``top_sixth``
SLVT share, top                32% of cells     11.04%                              ``closing_run``
=============================  ===============  ==================================  ========================

10.5 RTL freeze
---------------

The RTL of both levels is frozen at commit ``66beb0b``. The last change of
function came with commit ``d4645fb``, which gave each write bus its own
copies of the read issue (section 6.2). Commit ``66beb0b`` wrote that select
again in a form that Icarus elaborates, for the four-state reset check, and
the sign-off run's equivalence check found it equal to the routed netlist.
A later RTL change needs a reason from a report, a review or a failing test,
and is recorded with it in the table of runs.
