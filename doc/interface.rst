..
   ==========================================================================
   interface.rst : Marlin-IWB ports, protocols and registers
   ==========================================================================

=====================================
Marlin-IWB interface specification
=====================================

1 Overview
==========

Marlin-IWB takes eight 100GbE receive streams, each on its own MAC clock,
packs their bytes into 64-byte cells with a 28-bit header, stages the cells in
SRAM and writes them onto two 512-bit write buses toward the shared buffer.
Everything seen at the ports of the top (``marlin_iwb``) and of the port
partition (``iwb_port``) is specified here. Unit names are those of the Marlin-IWB design
specification.

Times are given in cycles of the named clock. Cycle ``n`` of a clock is the
interval between its rising edges ``n`` and ``n+1``. A signal "in cycle n" is
driven after edge ``n`` and sampled at edge ``n+1``.

2 Clocks and resets
===================

The clocks are listed in the following table.

==============  ============  ===============================================
clock           period        relation
==============  ============  ===============================================
``clk_core``    853.33 ps     main clock, 1.171875 GHz
``clk_fab``     3413.33 ps    ``clk_core`` divided by 4, rising edges aligned
``rx{p}_clk``   1279.87 ps    781.25 MHz +100 ppm, asynchronous to all others
==============  ============  ===============================================

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously and released through a two-stage synchronizer in its domain.
The core reset is then carried to every core-domain unit through a pipeline of
equal length, so every core register leaves reset in the same cycle.

The minimum length of each reset is given in the following table. A shorter
pulse is not supported.

================  ==========================  ================================
reset             minimum low time            clears
================  ==========================  ================================
``rst_core_n``    8 ``clk_core`` cycles       all core-domain state, the
                                              partitions' core side, staging,
                                              buses, counters, bank alignment
``rst_fab_n``     4 ``clk_fab`` cycles        the AHB-Lite slave and the
                                              configuration registers
``rx{p}_rst_n``   8 ``rx{p}_clk`` cycles      the write side of port p
================  ==========================  ================================

2.1 Effect of one reset on the other domains
---------------------------------------------

``rx{p}_rst_n`` alone
   The write side of port p's FIFO is cleared and ``rx{p}_pause`` is high.
   After the release the write side and the core side clear both FIFO
   pointers by a request and acknowledge (section 4.4). The core side closes a
   packet that it had open with an error end of zero bytes. Other ports, the
   staging, the buses and the registers keep running. Pause falls when the
   port can accept beats again.

``rst_core_n`` alone
   All staged cells, the bus pipelines, the free-pointer alignment, the credit
   counters and the counters are cleared. Every port's write side is asked to
   clear its pointers through the same request and acknowledge, drops the
   beats that arrive meanwhile without counting them, and holds pause high
   until the acknowledge. The AHB-Lite slave keeps running. Configuration
   registers keep their values. Counter accesses get the ERROR response while
   the core is in reset.
   A reset cancels every cell still in the bus pipelines. Let X be the
   core cycle that starts at the fourth core edge after ``rst_core_n``
   falls. An offer whose ``fp{b}_used`` is high in cycle X-5 or earlier
   brings its cell. An offer whose ``fp{b}_used`` is high in cycle X-4 or
   later brings no cell, and the buffer manager takes that row back. Offers
   from cycle X-2 on are not used.

``rst_fab_n`` alone
   The configuration registers take their reset values at the first
   ``clk_fab`` edge after ``rst_fab_n`` falls (edge F). Their core copies
   reach the partitions and the scheduler at core edge F+4, and a changed
   slot table applies from the first slot-0 read cycle at or after core
   cycle F+8. Traffic is not stopped. The slave holds ``ahb_hreadyout`` low
   from edge F up to ``clk_fab`` edge k+2 of section 2.2, which covers the
   reset and the two cycles of its synchronizer, so that it takes no
   transfer while it is in reset. This departs from the AMBA 3 AHB-Lite
   specification, which requires every slave to keep HREADYOUT high during
   reset. The fabric must not address the slave before ``clk_fab`` cycle
   k+2, because a transfer addressed to it earlier can complete after the
   reset with OKAY and no effect.

2.2 First accepted transfer after a reset
------------------------------------------

Let k be the first edge of the reset's clock that samples the reset port
high. Every core register of both levels is reset up to core edge k+4 and
runs from core cycle R = k+4. The first transfer that each interface accepts
is given in the following table.

================  ===========================================================
after             first transfer accepted
================  ===========================================================
``rx{p}_rst_n``   a start-of-packet beat at the pins in an ``rx{p}_clk``
                  cycle in which ``rx{p}_pause`` is low (section 4.4 gives
                  the bound on the fall of pause)
``rst_core_n``    the same on every port. Offers are used from the cycle
                  after the first ``fp_phase`` seen in a cycle at or after R.
``rst_fab_n``     the address phase in ``clk_fab`` cycle k+2, the first with
                  ``ahb_hreadyout`` high
================  ===========================================================

A counter access whose address phase closes at a core edge from the start
of cycle X (section 2.1) to edge R inclusive gets the ERROR response. One
whose address phase closes at the third core edge after ``rst_core_n`` falls
gets OKAY. A ``STATUS`` read whose address phase closes at an edge from X to
R returns bit 0 set.

3 Top ports
=============================

The top ports are listed in the following table. Here p is 0 to 7 and b is 0
or 1.

=============================  =====  ===========  ============================
port                           dir    clock        function
=============================  =====  ===========  ============================
``rx{p}_clk``                  in                  MAC receive clock
``rx{p}_rst_n``                in                  MAC side reset, active low
``rx{p}_valid``                in     rx{p}_clk    beat valid
``rx{p}_sop``                  in     rx{p}_clk    first beat of a packet
``rx{p}_eop``                  in     rx{p}_clk    last beat of a packet
``rx{p}_err``                  in     rx{p}_clk    packet in error, read with eop
``rx{p}_empty[3:0]``           in     rx{p}_clk    empty bytes, read with eop
``rx{p}_data[127:0]``          in     rx{p}_clk    16 bytes, byte 0 in [7:0]
``rx{p}_pause``                out    rx{p}_clk    stop starting packets
``wb{b}_valid``                out    clk_core     write bus cell valid
``wb{b}_bank[2:0]``            out    clk_core     bank of the cell
``wb{b}_row[12:0]``            out    clk_core     row from the free pointer
``wb{b}_hdr[27:0]``            out    clk_core     cell header (section 6)
``wb{b}_data[511:0]``          out    clk_core     cell, byte i in [8i+7:8i]
``fp{b}_valid``                in     clk_core     free-pointer offer valid
``fp{b}_row[12:0]``            in     clk_core     offered row
``fp{b}_used``                 out    clk_core     offer taken (section 7)
``fp_phase``                   in     clk_core     bank phase reference
``ahb_*``                      both   clk_fab      AHB-Lite slave (section 8)
``clk_core``, ``rst_core_n``   in                  core clock and reset
``clk_fab``, ``rst_fab_n``     in                  fabric clock and HRESETn
``scan_en``, ``scan_mode``     in                  scan controls
``scan_in[131:0]``             in                  scan chain inputs
``scan_out[131:0]``            out                 scan chain outputs
=============================  =====  ===========  ============================

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. ``scan_out`` is driven
low until the chains are stitched.

4 MAC receive and pause
=============================

4.1 Beats
---------

A beat is transferred in every ``rx{p}_clk`` cycle with ``rx{p}_valid`` high.
A packet is one or more beats from a beat with ``sop`` to a beat with
``eop``. A beat with both carries a whole packet. Every beat but the last
carries 16 bytes. The last carries ``16 - empty`` bytes, in bytes 0 upward.
``err`` and ``empty`` are read only on a beat with ``eop``.

A beat is dropped, and counted as a drop (section 8.3), when it arrives with no
packet open and without ``sop``. A beat with ``sop`` while a packet is open
ends the open packet with an error end of zero bytes and then starts the new
packet.

4.2 Pause
---------

``rx{p}_pause`` is a registered output. A MAC that honours pause starts no
packet while pause is high and may finish the packet that it is sending. Pause
is high:

* while the port's credit-low flag (section 5.3) is set, with a delay of at
  most 4 ``rx{p}_clk`` cycles for the crossing. A setting of one core cycle
  raises pause as a setting of two would, so every setting raises pause for
  at least one ``rx{p}_clk`` cycle;
* in the ``rx{p}_clk`` cycle after each cycle in which the write side counts
  12 or more entries, or 4 or more packet ends, in the port's FIFO. An end is
  an entry written from a beat with ``eop`` or as an abort word. The write
  side sees the read pointer through a synchronizer, so its counts are never
  below the true ones;
* from the first ``rx{p}_clk`` edge after ``rx{p}_rst_n`` falls, and from at
  most four ``rx{p}_clk`` cycles after the start of core cycle X of a core
  reset (section 2.1), until the port accepts beats again (section 4.4);
* while the port is disabled (``CTRL``).

4.3 Overflow and drops
----------------------

Each port's FIFO holds 16 beats. A beat is written only while at least two
entries are free. The last free entry is kept for an abort word, an error end
of zero bytes. At the first beat that cannot be written, the abort word is
written if a packet is open, and the port drops every beat up to the next
start of packet. Each dropped beat is counted. A start of packet is accepted
again only when two entries are free, else it is dropped as well.

The packet that the abort word closes leaves with an error end. No part of a
dropped packet is passed on, and no packet is spliced to another.

A packet from a MAC that honours pause can still be cut by overflow when
offers stop and it is longer than the room left at xoff (64 bytes a credit)
and the FIFO.

4.4 Acceptance after a reset or enable
--------------------------------------

The write side accepts beats only after the FIFO pointers have been cleared
on both sides by the request and acknowledge of section 2.1, and only from
the next beat with ``sop``. For pause raised by a reset, a clear or a
disable, a beat is accepted exactly when ``rx{p}_pause`` was low in the cycle
in which the beat is at the pins. Pause raised by the credit-low flag or by
the FIFO level discards no beat. Beats that arrive while the port is in
reset or clearing are discarded without a count. Beats at the pins from the
assertion of a reset until pause rises are discarded as well. Beats without
``sop`` that arrive after the clear and before the first start of packet are
dropped and counted.

``rx{p}_pause`` falls at most 24 ``rx{p}_clk`` cycles after ``rx{p}_rst_n``
rises, and at most 40 ``rx{p}_clk`` cycles after ``rst_core_n`` rises (at the
partition, after the last cycle with ``core_rst`` high). Its fall is the
signal that the port accepts.

The clear runs as follows. Either reset puts the write side into a wait
state in which pause is high and beats are discarded. A core reset also
raises a hold request toward the write side. Once the write side sees the
acknowledge low, it raises its request. The core side then zeroes its read
pointer, closes a packet left open with an error end of zero bytes, and
raises the acknowledge. The write side zeroes its pointer and drops the
request. The core side drops the acknowledge only when the request is low
and both synchronized pointers read zero, so a reset in the middle of the
handshake cannot leave a stale pointer. The write side then lowers pause.

Disabling a port (``CTRL``) closes an open packet with an abort word, and
the port then discards beats without counting them. The FIFO is not
cleared. After the enable bit rises the port accepts from the next start of
packet, and beats without ``sop`` before it are dropped and counted. Pause
follows a change of ``cfg_enable`` at the partition pin within one core
cycle and four ``rx{p}_clk`` cycles. The partition pins follow a ``CTRL``,
``WATER`` or ``MERGE`` write at core edge E+4, with E the ``clk_fab`` edge that
closes the data phase.

5 Partition ``iwb_port``
========================

5.1 Ports
---------

The partition has the MAC ports of one port without the number, and the
following ports toward the top.

=======================  =====  ==========  ================================
port                     dir    clock       function
=======================  =====  ==========  ================================
``clk_core``             in                 core clock
``core_rst``             in     clk_core    synchronous reset, active high
``cell_valid``           out    clk_core    a cell beat is offered
``cell_last``            out    clk_core    the beat is the cell's second
``cell_data[255:0]``     out    clk_core    32 bytes of the cell
``cell_hdr[27:0]``       out    clk_core    header, held for both beats
``cell_ready``           in     clk_core    the top takes the beat
``credit_ret``           in     clk_core    one staging entry freed
``cfg_enable``           in     clk_core    port enabled
``cfg_xoff[6:0]``        in     clk_core    credit-low set level
``cfg_xon[6:0]``         in     clk_core    credit-low clear level
``cfg_merge_wait[7:0]``  in     clk_core    merge wait in core cycles
``evt_packet``           out    clk_core    one packet end packed
``evt_error``            out    clk_core    that end is in error
``evt_pad``              out    clk_core    one cell closed with padding
``evt_drop``             out    clk_core    one beat dropped
``evt_pause``            out    clk_core    credit-low flag, a level
``scan_en``              in                 scan shift enable
``scan_mode``            in                 scan mode
``scan_in[15:0]``        in                 scan chain inputs
``scan_out[15:0]``       out                scan chain outputs
=======================  =====  ==========  ================================

All outputs toward the top are driven by registers. ``evt_*`` are one-cycle
pulses but ``evt_pause``. Each ``evt_packet``, ``evt_error`` or ``evt_pad``
pulse comes in the cycle after the packer takes the end or closes the padded
cell, before the cell's first beat.

5.2 Cell transfer
-----------------

A cell moves to the top as two 256-bit beats, bytes 0 to 31 and then bytes 32
to 63 with ``cell_last`` high. A beat moves in every cycle with both
``cell_valid`` and ``cell_ready`` high. ``cell_hdr`` is valid and constant for
both beats. The partition starts a cell only with a credit, and takes the
credit with the first beat. The second beat follows in the next cycle in which
``cell_ready`` is high. The next cell's first beat can follow the second beat
in the same way, so the partition can send three beats in every four cycles.

The top drives ``cell_ready`` low in every cycle of the port's read slot
(section 7.2), whether or not it reads, and high otherwise. In steady state
that is one cycle in four. It is high in the first three cycles after the
core reset. Across a slot-table change a port can see two low cycles in a
row, or a gap of up to seven cycles. The partition holds two finished cells.

5.3 Credit and pause
--------------------

The credit counter starts at 64 after the core reset. It falls by one with the
first beat of each cell and rises by one in the cycle after each
``credit_ret`` pulse. A return and a first beat in the same cycle leave it
unchanged. The credit-low flag is set in cycle n+1 when credit in cycle n is
at most ``cfg_xoff``, and cleared in cycle n+1 when credit in cycle n is at
least ``cfg_xon``, with the watermarks of cycle n. Between the two it holds.
A watermark change while the flag is set therefore takes effect at the next
comparison. ``evt_pause`` is the flag.

5.4 Packing
-----------

The packer takes at most one beat per core cycle. Bytes of a beat are written
into the open cell from its write offset upward and run on into the next cell
where they pass byte 63. After a packet's end at byte offset ``e`` (the count
of cell bytes up to and including its last byte), the next packet's head
starts at ``e`` rounded up to a multiple of ``MERGE_ALIGN`` bytes (1, 2 or 4).
If that is 64, the cell closes full.

Otherwise the cell waits for the next head. If the next start-of-packet beat
is taken by the packer within ``cfg_merge_wait`` core cycles of the end, the
head is merged into the cell. Else the cell closes with the rest padded with
zero bytes. The wait is loaded at each end, so a new ``cfg_merge_wait``
applies from the next end. A value of 0 closes the cell in the cycle after
the end.

A cell holds at most two packet ends. A second end closes the cell, padded
unless that end, rounded up, is 64.

An abort word, or a start of packet while a packet is open, ends the open
packet with an error at the current write offset. If that offset is 0 (the
packet's bytes ended exactly at a cell boundary), the end is recorded in the
next cell at position 0. The packer takes a start of packet that ends an
open packet in a cycle after the error end, so with a merge wait of 0 the
cell that holds the error end is padded.

6 Cell header
=============

The 28-bit header is given in the following table. Positions count bytes from
byte 0 of the cell.

==========  =============  ==================================================
bits        field          meaning
==========  =============  ==================================================
[27:20]     ``seq``        the port's cell number, from 0 after the core
                           reset, modulo 256. On the write bus [27:25]
                           carry the port number instead, and [24:20] the
                           low bits of seq.
[19]        ``head``       byte 0 is the first byte of a packet
[18]        ``end0``       the packet in bytes 0 upward ends in this cell
[17:11]     ``end0_pos``   count of that packet's bytes in this cell, 0 to 64
[10]        ``end0_err``   that packet ends in error
[9]         ``end1``       a second packet ends in this cell
[8:2]       ``end1_pos``   byte position just past that packet's last byte
[1]         ``end1_err``   that packet ends in error
[0]         ``pad``        bytes from the last end, rounded up, to 63 are
                           zero. Clear when the last end, rounded up, is 64.
==========  =============  ==================================================

With ``end0`` set and ``end1`` and ``pad`` clear, the next packet starts at
``end0_pos`` rounded up to ``MERGE_ALIGN`` and runs into the next cell. With
no end, every byte belongs to one packet. A packet that starts behind
``end0`` and ends in the same cell is ``end1``. Bytes between an end and the
next head are zero.

7 Staging, schedule and write buses
===================================

7.1 Staging
-----------

Each port has 64 staging entries in one ``fakeram7_64x256`` for beat 0, one
for beat 1 and one ``fakeram7_64x28`` for the header. Beats are written in the
cycle they are taken. An offer in cycle c can take a cell whose second beat
was taken in cycle c or earlier.

7.2 Schedule
------------

The slot counter steps every core cycle through slots 0 to 3. The offer of
core cycle c serves slot (c - R - 1) mod 4, with R from section 2.2. In slot
s, bus 0 serves the port that ``SLOT`` gives for (s, 0), one of ports 0 to
3, and bus 1 the port for (s, 1), one of ports 4 to 7. A port is read in
its slot when its staging holds a cell and the bus holds an offer for that
cycle. A new table applies from the first slot-0 read cycle at or after
core cycle E+8, where E is the ``clk_fab`` edge that closes the data phase.

7.3 Pipeline from offer to bus
------------------------------

The following table gives the pipeline for an offer on bus b in core cycle c.

=========  ================================================================
cycle      step
=========  ================================================================
c          ``fp{b}_valid`` and ``fp{b}_row`` at the pins
c+1        offer registered, slot decision
c+2        staging read (SRAM clock edge at the end of c+2), ``fp{b}_used``
           at the pin, ``cell_ready`` low at the served port
c+3        SRAM data, four-way select, bus register; ``credit_ret`` to the
           port
c+4, c+5   pipeline stages along the inner band
c+6        ``wb{b}_*`` at the pins
=========  ================================================================

``fp{b}_used`` in cycle c+2 is high exactly when the offer of cycle c is
taken, and then the cell appears on ``wb{b}`` in cycle c+6 with
``wb{b}_row`` equal to the offered row. A cell never appears without an
offer. An offer with ``fp{b}_valid`` low, an offer in a slot whose port has no
cell, and any offer before the bank phase is known are not used.

7.4 Banks and phase
-------------------

Bus b writes bank (t + 4b) mod 8 in bus cycle t, counted from the bank phase.
``fp_phase`` is high in each core cycle c whose offer on bus 0 is for bank 0,
so the cell of such an offer shows ``wb0_bank`` = 0 and ``wb1_bank`` = 4. The
buffer manager drives it every 8 cycles. After the core reset no offer is used
until ``fp_phase`` has been seen once. Each later ``fp_phase`` reloads the
bank counter. ``wb{b}_bank`` always gives the bank of the offer that the cell
uses.

8 AHB-Lite slave
================

8.1 Transfers
-------------

The slave is an AHB-Lite slave on ``clk_fab`` with 12 address bits. A
transfer is taken in a cycle with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. Only aligned word transfers (``ahb_hsize`` = 2,
``ahb_haddr[1:0]`` = 0) are supported. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored.
Reads and unchecked writes have no wait state. Writes to ``SLOT`` and
``WATER`` take one wait state, after which the slave gives OKAY, or the
two-cycle ERROR response and keeps the old value.

The ERROR response is given to a transfer to an unmapped or unaligned
address or of another size, a write to a read-only register, a refused
checked write, and any access to a counter while the core is in reset
(section 2.2).
Unmapped addresses are 0x014 to 0x0FF, counters 6 and 7 of each port's
block, and 0x200 upward. A checked write is an aligned word write to
``SLOT`` or ``WATER``. Every other ERROR response has no wait state.

8.2 Registers
-------------

The registers are given in the following table. Unused bits read 0.

==============  ======  ========  ============  ==============================
address         name    access    reset         function
==============  ======  ========  ============  ==============================
0x000           CTRL    RW        0x000000FF    [7:0] port enable
0x004           SLOT    RW, chk   0x0000E4E4    [2s+1:2s] bus 0 port of slot
                                                s, [2s+9:2s+8] bus 1 port
                                                4+value
0x008           WATER   RW, chk   0x00003020    [6:0] xoff, [14:8] xon
0x00C           MERGE   RW        0x00000020    [7:0] merge wait in core
                                                cycles
0x010           STATUS  RO        0x00000001    [0] core in reset, [1] bank
                                                phase known, one core cycle
                                                late
0x100+32p+4k    COUNT   RW, clr   0x00000000    port p counter k
==============  ======  ========  ============  ==============================

``SLOT`` is refused unless the four bus 0 fields, and the four bus 1 fields,
are each a permutation of 0 to 3. ``WATER`` is refused unless xoff < xon and
xon <= 64.

8.3 Counters
------------

Each port has six 32-bit counters in ``clk_core``, which wrap. They are
listed in the following table.

=====  ===========  =======================================================
k      counter      counts
=====  ===========  =======================================================
0      cells        cells taken from the port into staging
1      packets      packet ends packed, errors included
2      errors       packet ends in error, aborts included
3      pads         cells closed with padding
4      drops        beats dropped
5      pause        core cycles with the credit-low flag set
=====  ===========  =======================================================

A partition event in core cycle x is counted from cycle x+3. A write of any
value clears the counter in every core cycle of the data phase, keeping that
cycle's increment, so after the edge D that closes the data phase the
counter holds only the increment of cycle D-1. A read whose address phase
closes at edge A returns the events up to cycle A-4.

9 Requests that meet
====================

The outcome is given for every case in which two requests meet on one
resource.

=======================================  ====================================
case                                     outcome
=======================================  ====================================
AHB write to a counter as it increments  the increment is kept (section 8.3)
read in the data phase of a write to     the old value
the same register
``SLOT`` write mid-round                 old table to the end of the round,
                                         new table from a later slot 0
watermark change while paused            applies at the next comparison
credit return and first beat together    credit unchanged
write beat in the port's read slot       cannot happen: ``cell_ready`` low
runt (under 64 bytes)                    packed like any packet, at most two
                                         ends a cell
packet in error                          passed on with its error end
drops                                    counted per beat, no splicing
MAC that ignores pause                   overflow of section 4.3
=======================================  ====================================
