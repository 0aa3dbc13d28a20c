..
   ==========================================================================
   design_review.rst : findings of the plan reviews and their cover
   ==========================================================================

==========================
Marlin-IWB design review
==========================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and recomputed its budgets. The cases that held included both clock
periods, 65-byte packets at line rate on one and on all eight ports, 64-byte
and 1518-byte packets, a packet that ends on a cell boundary, steady-state
credit, the bank stepping, and the MAC, write-bus and free-pointer budgets.
The faults found, and their fixes, are given in the following table. Every fix
is carried in the design and interface specifications. A finding is closed
when the test or run in the last column passes.

=====  ==============================  ========  ==============================  ==============================
ref    failing case                    severity  fix                             covered by
=====  ==============================  ========  ==============================  ==============================
R1     An rx reset alone clears the    high      The FIFO is one reset unit.     rx_reset and core_reset runs:
       FIFO's write pointer while the            Both pointers are cleared by    each reset alone in
       read side runs, so three Gray             request and acknowledge, the    mid-traffic and at minimum
       bits change at once and stale             write side drops beats and      length, with the scoreboard
       entries are read. A core reset            holds pause until then, and     failing on a stale,
       alone re-reads old entries and            the core closes an open         duplicated or spliced packet
       forwards a packet twice.                  packet with an error.
R2     The slot-table check needs      high      Checked writes take one wait    registers run: a
       ``ahb_hwdata`` in the cycle               state, and OKAY or the error    non-permutation slot table in
       that must already give the                comes from the registered       mid-traffic gets the error,
       error, which leaves -89 ps                check.                          the old table stays and
       before any logic.                                                         traffic is unchanged. Setup
                                                                                 in ``func`` at SS on the AHB
                                                                                 ports.
R3     A transfer in the first cycles  high      The slave holds                 rx_reset, core_reset and
       after a reset is lost or                  ``ahb_hreadyout`` low until     fab_reset runs: an access in
       answered from registers still             its reset has released.         the first accepted cycle
       in reset (AHB write, start of             Core registers answer with an   after each reset (AHB, MAC
       packet, counter read during a             error while the core is in      beat, counter read) and
       core reset).                              reset. The first accepted       counter reads during a core
                                                 beat after each reset is        reset
                                                 specified, with pause high
                                                 until then.
R4     With pause ignored and no       high      The last free entry is kept     overflow run: packet A ends
       offers the full FIFO drops                for an abort word, written at   in error, no packet is
       packet A's end and B's start,             the first drop. Beats are       spliced, and the drop count
       so part of B is forwarded                 dropped up to the next start    matches the model
       inside A without an error.                of packet and counted.
R5     7-bit watermarks allow values   medium    A watermark write without       registers run: such pairs get
       that a credit of at most 64               xoff < xon <= 64 is refused     the error and pause behaves
       never reaches, so pause never             with the error and keeps the    as before
       releases or an idle port is               old values.
       paused.
R6     The pause-cycle counter at the  medium    ``evt_pause`` (the core-domain  pause run: the counter
       top had no source, since                  credit-low flag) joins the      against the model
       pause and the credit counter              partition's events, and the
       live in the partition.                    counter counts core cycles
                                                 with it set.
R7     The south row filled 438 of     medium    S is about 5P + 72 um, with a   placement runs of the top,
       440 um. Port 3 was 2 um from              margin at each end and a        the floorplan check in CI
       the block edge and port 4 had             channel east of port 3. P is    (channels at most 12 um,
       no room for its buffers, with             measured with growth            margins, no overlap) and the
       8 to 24% growth still to come.            included.                       layout picture
R8     SRAM groups of ports 0 and 5    high      Explicit slots. Ports 0 to 3    top macro placement run with
       overlapped by 55 x 27.6 um at             take a row north of the south   the floorplan check, and
       the corner of the L, port 4's             row, and the west leg's slots   placed timing of the
       group had no room, and no                 start north of it. Each group   partition-to-SRAM and
       south-row SRAM could face its             has a pin channel that the      SRAM-to-bus paths
       partition or the inner band.              partition and the bus select
                                                 both reach.
R9     An 80 ps SRAM clock lead made   high      The lead is stated at SS and    flat timing at FF (hold on
       of tree delay is about 43 ps              FF (about 60 and 30 ps), SRAM   SRAM inputs), the skew script
       at FF, so hold on SRAM inputs             pins count in skew, launching   with SRAM pins, and the
       is about 0 ps for a register              registers sit late in the       hold-buffer table
       at the mean and -28 ps for an             window, and what is left is
       early one.                                fixed with HB cells inside
                                                 the 10% limit.
R10    "Nearest 20,000" kept 1 byte    medium    1 byte unless the partition     the first synthesis record,
       at 21,000 cells against                   runs over 20,000 cells, then    with the count for each value
       18,500 at 2 bytes, though the             whichever of 2 and 4 comes      tried
       partition ran over.                       nearest 20,000. The planned
                                                 size is corrected to the
                                                 count.
R11    The kit gives both SRAM sizes   medium    The flow and sign-off read      the top's power and IR runs,
       1.345 pJ a clock edge and                 run-time copies of the SRAM     whose per-instance power
       128.9 uW, about 1.7 mW each,              views without power groups,     shows 1.6 and 0.4 mW for the
       and ``power.macro_mw`` only               so each SRAM counts exactly     SRAMs
       adds to Liberty. The 64x28                1.6 or 0.4 mW.
       would count four times its
       0.4 mW.
=====  ==============================  ========  ==============================  ==============================

2 Review of the interface changes
=================================

The work that followed the plan review changed the architecture in the bank
phase, the acceptance of beats after a reset and the throughput measure. These
changes were reviewed in the same way, and the cases found are given in the
following table.

=====  ==============================  ========  ==============================  ==============================
ref    failing case                    severity  fix                             covered by
=====  ==============================  ========  ==============================  ==============================
S1     The bank counter had no phase   high      The new input ``fp_phase``      core_reset run: the phase
       reference shared with the                 marks the cycle whose bus 0     withheld after a reset. Every
       buffer manager, so a reset                offer is for bank 0. No offer   run: the bank and row of each
       could shift the bank by any               is used after a core reset      cell against its offer.
       amount.                                   until it has been seen
                                                 (interface specification,
                                                 section 7.4).
S2     After a reset a port could      high      A port accepts beats only       rx_reset and core_reset runs:
       accept the headless tail of a             from the next start of packet   resets in mid-packet.
       packet in mid-packet.                     after any FIFO clear or         registers run: a port
                                                 enable (interface               disabled and enabled in
                                                 specification, section 4.4).    mid-packet.
S3     The line-rate goal could pass   medium    The workload run fails on any   workload run
       on a design that never                    pad or pause in its measured
       merges, since pause held the              window and counts the offered
       MAC back and the bytes it did             bytes at full line rate.
       send were all accepted.
=====  ==============================  ========  ==============================  ==============================
