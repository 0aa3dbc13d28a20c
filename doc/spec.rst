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
cell counts are the planned figures, and section 5.2 gives the partition's
count at its first synthesis.

==========  ===============  =========  =============  =======================
level       module           instances  planned cells  macros
==========  ===============  =========  =============  =======================
partition   ``iwb_port``     8          20,000 each    none
top         ``marlin_iwb``   1          17,000 own     24 SRAMs, 8 partitions
==========  ===============  =========  =============  =======================

The eight partitions are one layout. With the top's own cells the block holds
about 177,000 placed cells.

1.1 Data flow
-------------

The path of a byte through the block is given in the following table, in the
order in which a byte meets the units.

======  ======================  ==========  ==================================
step    unit                    clock       function
======  ======================  ==========  ==================================
1       ``iwb_rx_fifo``         ``rx_clk``  writes each MAC beat (16 bytes and
                                            its controls) into a 16-entry FIFO
2       ``iwb_rx_fifo``         core        reads the beat after the pointers
                                            have crossed
3       ``iwb_beat_decode``     core        counts valid bytes and aligns the
                                            next head to ``MERGE_ALIGN``
4       ``iwb_rotator``         core        rotates the beat to the write
                                            offset of the open cell
5       ``iwb_cell_asm``        core        merges the bytes into the current
                                            and next cell and builds the header
6       ``iwb_cell_out``        core        queues two cells and sends each as
                                            two 256-bit beats under credit
7       ``iwb_stage``           core        writes the beats and the header
                                            into the port's staging SRAMs
8       ``iwb_sched``           core        picks two ports a cycle from the
                                            slot table when an offer is held
9       ``iwb_bus``             core        selects the SRAM outputs and
                                            carries the cell to the east edge
======  ======================  ==========  ==================================

Steps 1 to 6 are in the partition, steps 7 to 9 at the top. A port gets one
staging read every four core cycles. That is 292.97 Mcells/s, or 150 Gb/s for
a 100 Gb/s line.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has ten clocks, listed in the following table. Clock names in the
constraints equal the port names. The setup uncertainty is 3% of the period,
and the hold uncertainty is 10 ps for every clock.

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

The partition sees only ``clk_core`` and ``rx_clk``. Every ``clk_fab``
register is at the top, at the north end of the west leg. Paths between
``clk_core`` and ``clk_fab`` are timed in both directions. Because the rising
edges are aligned, each such path is a single core cycle without an exception.

2.2 Modes
---------

The block is timed in two modes, given in the following table.

==========  =============  ===========  ====================================
mode        ``scan_mode``  ``scan_en``  clocks and timed paths
==========  =============  ===========  ====================================
``func``    0              0            as in section 2.1, all paths
``shift``   1              1            10 ns on every clock port, shift
                                        paths only
==========  =============  ===========  ====================================

In ``shift`` the reset synchronizers are bypassed (``iwb_reset_sync`` holds its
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
beats without counting them and holds pause high. The core side
closes a packet that it had open with an error end. Port p then accepts beats
only from the next start of packet (interface specification, section 4.4). The
fabric reset stops no traffic, and the core reset leaves the configuration
registers and the AHB-Lite slave running.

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
                       behind clock gates, with Gray pointers through
                       ``iwb_sync``. The last free entry is kept for an abort
                       word.
``iwb_pause``          ``rx_pause`` in the ``rx_clk`` domain from the
                       synchronized credit-low flag. High from any reset of
                       the port until the port accepts beats. Registered.
``iwb_beat_decode``    valid byte count from ``empty``, start and end, and the
                       alignment of the next head to ``MERGE_ALIGN``
``iwb_rotator``        rotates a 16-byte beat to the cell's write offset at
                       ``MERGE_ALIGN`` granularity
``iwb_cell_asm``       current and next cell buffers, byte merge, header, and
                       padding after ``cfg_merge_wait`` cycles without a head
``iwb_cell_out``       two-cell output queue, credit counter of 64, credit-low
                       flag (also ``evt_pause``)
=====================  ======================================================

The rotator is the largest unit and sets the partition's area. The partition
is wire-bound for the same reason, and is placed at 52% utilization.

3.2 Normal operation
--------------------

A MAC beat is written into the FIFO in its own clock. The core side takes at
most one beat per cycle. The beat decoder gives the count of valid bytes, and
the rotator moves them to the write offset of the open cell. Bytes that pass
byte 63 run on into the next cell buffer. When a packet ends, the next head
starts at the end offset rounded up to ``MERGE_ALIGN`` bytes. The cell then
waits for that head for up to ``cfg_merge_wait`` core cycles, and is padded
with zero bytes only if the head comes later.

A finished cell enters the two-cell output queue and leaves as two 256-bit
beats. The first beat takes a credit. The top returns the credit with
``credit_ret`` when it reads the cell from staging. The credit-low flag
follows the counter with the hysteresis of ``cfg_xoff`` and ``cfg_xon``, and
crosses to ``rx_clk`` as pause.

3.3 Special cases
-----------------

Runts, packets in error, a start of packet inside a packet, FIFO overflow and a
MAC that ignores pause are defined in the interface specification, sections
4.1, 4.3, 5.4 and 9. The design handles them without a separate path. An
error end is a packet end with its error bit, an abort word is an error end of
zero bytes, and a runt is packed like any packet, with at most two ends a
cell.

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
========================  ===================================================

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
makes the rotator smaller and costs cell rate, because up to
``MERGE_ALIGN`` - 1 bytes a packet are left empty.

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
Minimum 64-byte packets take one cell each (148.8 Mcells/s at line rate). The
packer takes one beat a core cycle and so closes at most one cell every four
cycles, the same as the slot rate.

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
and data setup about 35 ps at SS).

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
SRAM clock lead at SS (section 6.3)        +60
left with the lead                         about 600
=========================================  ==========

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

The lead costs the partition-to-SRAM write path what it gives the staging
read. That path has one cycle from the partition's output register to the
SRAM pins, as derived in the following table.

=========================================  ==========
item                                       ps
=========================================  ==========
core period                                853.3
setup uncertainty, 3%                      -25.6
SRAM setup                                 -50
SRAM clock lead at SS                      -60
left from the launching clock to the pins  about 718
=========================================  ==========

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
latency. The output registers drive the pins
directly, which leaves 853.3 - 427 - 25.6 = 400 ps for the clock to output and
the pin buffer.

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
state, and the error response comes from the registered check.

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
delivery. The 595 ps
matches the shared buffer's insertion, so the top's own registers and SRAMs
are balanced to the partitions and not to the shortest path.

6.8 Partition port budgets
--------------------------

The partition's port budgets follow from the top's, as given in the following
table. All count from the mean clock arrival at the registers. A MAC port's
budget is the top's plus 64 ps (5% of the MAC period) for the top's pin buffer
and the channel wire. A core port's budget is set by the top's path at the
other end, which is a top register or a staging SRAM within about one
partition side.

==================================  ======  =======  ==================================
ports                               dir     budget   derived from
==================================  ======  =======  ==================================
``rx_valid``, ``rx_sop``,           in      640 ps   576 ps at the top pin, plus 64 ps
``rx_eop``, ``rx_err``,                              of top buffer and wire
``rx_empty``, ``rx_data``
``rx_pause``                        out     640 ps   576 ps at the top pin, plus 64 ps
``cell_*``, ``evt_*``               out     427 ps   50% of the core period, for the
                                                     top wire and beat steering, the
                                                     SRAM setup and the lead
``cell_ready``, ``credit_ret``,     in      341 ps   40% of the core period, for a top
``cfg_*``, ``core_rst``                              register's clock to output and
                                                     wire
``scan_in``, ``scan_out``           in/out  30%      shift mode, as at the top pins
==================================  ======  =======  ==================================

Inside the partition this leaves 601 ps for a MAC input to reach its first
register, 401 ps from a core output register to its pin, and 487 ps from a
core input pin to its registers. Of the 427 ps outside, the SRAM setup and the
lead at SS take 110 ps, which leaves 317 ps for the top's wire to the SRAM
pins. The scan ports keep the top's 30% of the 10 ns shift period, since the
top's wire from its scan pins to a partition takes well under 1 ns of the 4 ns
left inside. ``rx_rst_n`` goes only to the partition's reset synchronizer and
is bounded to one MAC period. ``scan_en`` and ``scan_mode`` are constant in
each mode.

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
1.08 um on each side then gives P, rounded up to the 2.16 um grid. Cell area
grows by 8 to 24% from the scan netlist to routing in this kit, so P is
measured on a routed partition and not taken from synthesis. The first
estimate P = 78 um corresponds to 3,160 um2 of cells, or 0.158 um2 a cell at
20,000 cells. The first synthesis (2,370 um2, 4,391 flops) gives a core of
about 5,800 um2 once its flops become scan flops, and so P = 79.92 um. That
figure is still an estimate until a routed partition is measured.

The partition's pins are placed on its edges by group, as in the following
table. Pins on the east and west edges are on M4, pins on the north edge on
M5. The fractions count from the south or west end of the edge.

==============  ===========================  =====  =================  =========
group           ports                        count  edge               span
==============  ===========================  =====  =================  =========
MAC             ``rx_*``, ``rx_pause``       139    west               3 to 47%
configuration   ``cfg_*``, ``evt_*``         28     east               3 to 47%
cells           ``cell_*``, ``cell_ready``,  288    east               52 to 93%
                ``credit_ret``
core clock      ``clk_core``, ``core_rst``   2      east               95 to 98%
scan            ``scan_*``                   34     north              3 to 97%
==============  ===========================  =====  =================  =========

The cell group takes 41% of the east edge, 32 um at P = 78 um, so each of its
288 pins has about 0.11 um, or 2.3 M4 tracks. Bands of 2.16 um in front of the
MAC and cell groups are held to half density, so that the router can reach
the pins.

7.3 Block side S
----------------

The south edge holds, from west to east, a margin for the port buffers, five
partitions (port 4 at the corner, then ports 0 to 3), five channels of 12 um
and a margin. Four channels separate the partitions and the fifth lies east of
port 3. With 6 um for each margin this gives S = 5P + 72 um, rounded up to
the 4.32 um grid, and S = 462.24 um at P = 78 um (475.2 um at the first
synthesis's P = 79.92 um). Port 3's east edge is then about 19 um from the
block edge, which leaves room for its buffers and for the write-bus output
registers. S is derived again from the measured P before RTL freeze.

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
therefore mirrored (MY) to face beat 1's across a pin channel of 12 um, and
the 64x28 sits above beat 1's macro with its pins on the same channel. The
write data pins of the two 64x256 lie opposite each other, and the read data
leaves the channel on M5 over the macros. A group is 78.6 x 53.5 um on the
grid.

The south row's slots lie 12 um north of their partitions, each ending at the
east edge of the channel east of its partition. The west leg's slots start
12 um north of the south row, with port 4 first, and share what is left of
the leg up to its north margin, at most one partition pitch apart. The planned
slots at P = 78 um are given in the following table. They move with P by the
same rules.

=====  ==================  ==================  ==============================
port   x (um)              y (um)              place
=====  ==================  ==================  ==============================
0      107.1 to 185.7      97.2 to 150.7       above port 0 and its channel
1      197.0 to 275.6      97.2 to 150.7       above port 1 and its channel
2      286.8 to 365.5      97.2 to 150.7       above port 2 and its channel
3      376.7 to 455.3      97.2 to 150.7       above port 3 and its channel
4      95.9 to 174.5       164.2 to 217.7      first slot of the west leg
5      95.9 to 174.5       241.9 to 295.4      next slot north
6      95.9 to 174.5       319.7 to 373.2      next slot north
7      95.9 to 174.5       397.4 to 451.0      next slot north
=====  ==================  ==================  ==============================

The south row's slots never meet the west leg's, because the west leg's slots
start north of the south row. Between the slots and the notch the inner band
is 80 um deep in the south leg and 57 um wide in the west leg.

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
partition  M5     0.120       5.4         VDD and VSS pairs, the block pins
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

Each 64x256 draws 1.6 mW and each 64x28 0.4 mW, 28.8 mW for the 24 SRAMs.
The kit's fakeram Liberty gives both sizes the same power (1.345 pJ a clock
edge and 128.9 uW of leakage, about 1.7 mW at 1.17 GHz), which would put the
64x28 at four times its figure. The flow and sign-off therefore read run-time
copies of the two SRAM views without their power groups
(``scripts/sram_views.tcl`` writes them under ``build/``), and the locked
``power.macro_mw`` adds exactly 1.6 or 0.4 mW to each instance. The logic's
power comes from the activity of the workload run (section 10.1).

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

A partition has K = 16 chains. They are shared between ``rx_clk`` and
``clk_core`` in proportion to each clock's scan flops, and each chain runs down
one vertical strip of the partition and back, so that it starts and ends at
the scan pins on the north edge. The FIFO storage alone is 2,160 ``rx_clk``
flops, which needs at least 4 chains. A buffer drives each ``scan_out``.

The top has N = 132 chains (``scan_in[131:0]`` in the interface specification,
section 3). Chains 16p to 16p + 15 are port p's partition chains, and chains
128 to 131 are the top's own. Partition chains join top chains only within
``clk_core``. Where a ``clk_core`` chain leaves a partition and continues
through top flops, a lockup latch (``DLLx1``) holds its data for half a shift
cycle, so that a skew between the partition's tree and the top's cannot break
shift hold. The top's own flops include 3,336 in the two bus pipelines and
1,536 in the counters, more than four chains of 600 can hold, so most of them
extend the partitions' ``clk_core`` chains. The four own chains take every
``clk_fab`` flop and the rest. The scan ports have 30% of the 10 ns shift
period outside the block.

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
pause           credit, watermarks and pause on two ports, and the
                pause-cycle counter
registers       the register map and reset values, transfer sizes, checked
                writes with their wait state, refused watermarks and slot
                tables, a slot table changed in traffic, a port disabled and
                enabled, counter clears
rx_reset        each port's rx reset alone in mid-traffic at its minimum
                length with a start of packet in the first accepted cycle, a
                reset in each cycle of a clear, two ports at once
core_reset      core resets alone at the minimum length and longer, the bank
                phase withheld after a reset, counter reads that get the
                error during a reset, resets in each cycle of a clear and of
                a slot-table copy
fab_reset       fabric resets alone, the first access after one, resets in
                each cycle of a checked write and of a slot-table copy
all_resets      every reset at once from a random state, each released after
                its own length
==============  ============================================================

The buffer-manager model in the testbench checks the bank and row of every
cell against its offer in every run.

10.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured for the partition
and for the top. It checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in every mode at
the slow and fast corners, port budgets, slew, capacitance and fanout,
placement, routing, the power grid and static drop, DRC and LVS. The design is
signed off when one full run gives SIGNOFF PASS at every level and the
project's own scripts below pass in that run.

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
floorplan, in CI       the placed design against utilization, keep-outs, pin
                       sides, macro orientation, chains and routing layers
=====================  ======================================================

10.4 Planned and measured figures
---------------------------------

The figures that runs will replace are given in the following table, with the
planned value and the measured one. A figure not yet measured is marked so,
and the planned value stands until it is.

============================  ===========================  ==================
figure                        planned                      measured
============================  ===========================  ==================
partition cells               20,000                       16,948 at synthesis
top's own cells               17,000                       not yet measured
``MERGE_ALIGN``               1 byte                       1 byte
P                             78 um (estimate)             79.92 um estimate
                                                           from synthesis
S                             462.24 um (estimate)         475.2 um estimate
                                                           from synthesis
SRAM clock lead, SS and FF    60 and 30 ps                 not yet measured
clock skew, partition, block  60 and 100 ps                not yet measured
clock insertion, block        595 ps at most               not yet measured
``line_rate_pct``             100 at least (goal)          not yet measured
hold-buffer area              8% and 10% at most           not yet measured
SLVT share                    32% at most                  not yet measured
============================  ===========================  ==================

Figures that rest on the typical-only SRAM views, the staging read and every
SRAM path among them, remain estimates after they are measured.
