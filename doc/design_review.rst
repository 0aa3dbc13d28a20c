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
when the test or run in the last column passes, and the column says plainly
what is not yet covered. The testbench runs named there pass on the RTL, and
in the partition's sign-off run they also passed with the partition's
synthesized and final netlists. Runs named by record are those of the table of
runs, and every top figure so far is from placement with ideal clocks.

=====  ==============================  ========  ==============================  ==============================
ref    failing case                    severity  fix                             covered by
=====  ==============================  ========  ==============================  ==============================
R1     An rx reset alone clears the    high      The FIFO is one reset unit.     Bench rx_reset, core_reset,
       FIFO's write pointer while the            Both pointers are cleared by    and all_resets
       read side runs, so three Gray             request and acknowledge, the    pass. They reset each domain
       bits change at once and stale             write side drops beats and      alone in mid-traffic and at
       entries are read. A core reset            holds pause until then, and     minimum length, and all
       alone re-reads old entries and            the core closes an open packet  together, and the scoreboard
       forwards a packet twice.                  with an error.                  fails on a stale, duplicated
                                                                                 or spliced packet.
R2     The slot-table check needs      high      Checked writes take one wait    Bench registers passes. A
       ``ahb_hwdata`` in the cycle               state, and OKAY or the error    non-permutation slot table in
       that must already give the                comes from the registered       mid-traffic gets the error,
       error, which leaves -89 ps                check.                          the old table stays and
       before any logic.                                                         traffic is unchanged. In
                                                                                 top_first_placement
                                                                                 ``clk_fab`` setup at SS is
                                                                                 +290.8 ps. Setup on the routed
                                                                                 top is not yet covered.
R3     A transfer in the first cycles  high      The slave holds                 Bench rx_reset, core_reset and
       after a reset is lost or                  ``ahb_hreadyout`` low until     fab_reset pass, with an access
       answered from registers still             its reset has released. Core    in the first accepted cycle
       in reset (AHB write, start of             registers answer with an error  after each reset (AHB, MAC
       packet, counter read during a             while the core is in reset.     beat, counter read) and
       core reset).                              The first accepted beat after   counter reads during a core
                                                 each reset is specified, with   reset.
                                                 pause high until then.
R4     With pause ignored and no       high      The last free entry is kept     Bench overflow passes. Packet
       offers the full FIFO drops                for an abort word, written at   A ends in error, no packet is
       packet A's end and B's start,             the first drop. Beats are       spliced, and the drop count
       so part of B is forwarded                 dropped up to the next start    matches the model.
       inside A without an error.                of packet and counted.
R5     7-bit watermarks allow values   medium    A watermark write without       Bench registers passes. Such
       that a credit of at most 64               xoff < xon <= 64 is refused     pairs get the error and pause
       never reaches, so pause never             with the error and keeps the    behaves as before.
       releases or an idle port is               old values.
       paused.
R6     The pause-cycle counter at the  medium    ``evt_pause`` (the core-domain  Bench pause passes, with the
       top had no source, since pause            credit-low flag) joins the      counter equal to the model on
       and the credit counter live in            partition's events, and the     every port.
       the partition.                            counter counts core cycles
                                                 with it set.
R7     The south row filled 438 of     medium    S is about 5P + 72 um, with a   top_first_placement places the
       440 um. Port 3 was 2 um from              margin at each end and a        L with S = 5P + 72 um from the
       the block edge and port 4 had             channel east of port 3. P is    measured P = 77.76 um, port 3
       no room for its buffers, with             measured with growth included.  20.7 um from the east edge,
       8 to 24% growth still to come.                                            and gives the layout picture.
                                                                                 own_checks measured channels
                                                                                 of 11.66 and 10.8 um. The
                                                                                 floorplan check in CI holds
                                                                                 only the partition, so the top
                                                                                 is not yet covered there.
R8     SRAM groups of ports 0 and 5    high      Explicit slots. Ports 0 to 3    top_first_placement places the
       overlapped by 55 x 27.6 um at             take a row north of the south   slots with its overlap check.
       the corner of the L, port 4's             row, and the west leg's slots   Placed at SS with ideal
       group had no room, and no                 start north of it. Each group   clocks, partition to SRAM has
       south-row SRAM could face its             has a pin channel that the      +157.5 ps and SRAM to bus
       partition or the inner band.              partition and the bus select    +274.5 ps (estimates). The
                                                 both reach.                     same paths with the top's
                                                                                 clock tree and routing are not
                                                                                 yet covered.
R9     An 80 ps SRAM clock lead made   high      The lead is stated at SS and    Fourth build (top_fourth):
       of tree delay is about 43 ps              FF (about 60 and 30 ps), SRAM   lead 47.9 ps at SS and 44.5 ps
       at FF, so hold on SRAM inputs             pins count in skew, launching   at FF. Closing run's fourth
       is about 0 ps for a register              registers sit late in the       top (closing_run, section 7):
       at the mean and -28 ps for an             window, and what is left is     35.9 and 38.7 ps, SRAM pins in
       early one.                                fixed with HB cells inside the  the skew script (93.1 and 89.4
                                                 10% limit.                      ps), hold met at every corner
                                                                                 in its sign-off, hold buffers
                                                                                 5.95%. The specification's
                                                                                 derivation (section 6.3) now
                                                                                 takes the built lead: +16.9 ps
                                                                                 at SS and -3.3 ps at FF before
                                                                                 hold repair.
R10    "Nearest 20,000" kept 1 byte    medium    1 byte unless the partition     port_first_synthesis counted
       at 21,000 cells against 18,500            runs over 20,000 cells, then    16,948, 16,560 and 16,158
       at 2 bytes, though the                    whichever of 2 and 4 comes      cells at 1, 2 and 4 bytes, so
       partition ran over.                       nearest 20,000. The planned     1 byte stays and the planned
                                                 size is corrected to the        size becomes 16,948. Covered.
                                                 count.
R11    The kit gives both SRAM sizes   medium    The flow and sign-off read      The top's closing sign-off run:
       1.345 pJ a clock edge and                 run-time copies of the SRAM     no internal or leakage power on
       128.9 uW, about 1.7 mW each,              views without power groups, so  any SRAM, and the IR run takes
       and ``power.macro_mw`` only               each SRAM counts exactly 1.6    each 64x256 at 1.6 mW and each
       adds to Liberty. The 64x28                or 0.4 mW.                      64x28 at 0.4 mW, plus the
       would count four times its                                                switching of its output nets
       0.4 mW.                                                                   (at most 0.09 mW). Drop 0.62%
                                                                                 on VDD and 1.55% on VSS on the
                                                                                 fourth build.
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
S1     The bank counter had no phase   high      The new input ``fp_phase``      Bench core_reset withholds the
       reference shared with the                 marks the cycle whose bus 0     phase after a reset, and every
       buffer manager, so a reset                offer is for bank 0. No offer   bench run checks the bank and
       could shift the bank by any               is used after a core reset      row of each cell against its
       amount.                                   until it has been seen          offer. All pass.
                                                 (interface specification,
                                                 section 7.4).
S2     After a reset a port could      high      A port accepts beats only from  Bench rx_reset and core_reset
       accept the headless tail of a             the next start of packet after  reset ports in mid-packet, and
       packet in mid-packet.                     any FIFO clear or enable.       bench registers disables and
                                                 Enabling does not clear the     enables port 3 in traffic. All
                                                 FIFO, and disabling closes an   pass.
                                                 open packet with an abort word
                                                 (interface specification,
                                                 section 4.4).
S3     The line-rate goal could pass   medium    The workload run fails on any   Bench workload passes with
       on a design that never merges,            pad or pause in its measured    ``line_rate_pct`` = 100.00 and
       since pause held the MAC back             window and counts the offered   no pad or pause in its
       and the bytes it did send were            bytes at full line rate.        measured window, also in the
       all accepted.                                                             partition's sign-off run.
=====  ==============================  ========  ==============================  ==============================

3 Review of the second pass
===========================

The first routed top moved the MAC inputs' hold budget into the partition
and gave each write bus its own copies of the read issue. Both changes were
reviewed by working cases through the budgets and the RTL, and the cases
found are given in the following table. The select copies held in every
case worked (reset, reads in consecutive slots, scan enable, every select bit
taken exactly once).

=====  ==============================  ========  ==============================  ==============================
ref    failing case                    severity  fix                             covered by
=====  ==============================  ========  ==============================  ==============================
T1     At the top the MAC inputs       high      The partition's MAC inputs      The top's hold-buffer area and
       count from the clock edge at              count from the ``rx_clk`` edge  hold slack in its sign-off run
       the port, since no top                    at its pin (-20 ps to 640 ps),  and the hold table.
       register takes a MAC clock,               so the partition carries the
       while the partition's flops               hold delay (design
       capture 260 ps later at SS.               specification, section 6.8).
       The first routed top needed
       2,900 hold buffers on them,
       and its hold buffers took
       10.56% of its area.
T2     The hand-off notes still gave   medium    Integration notes, section      Read against the SDC of both
       the MAC budgets from the mean             3.2, give the MAC ports from    levels.
       arrival, which at the block's             the clock edge at the pin.
       registers is 835 ps after the
       pin edge, 242 ps past what the
       partition is timed for.
T3     ``rx_pause`` still counts from  low       None yet. The real path (clock  The top's sign-off times
       the partition's mean arrival,             to output about 71 ps and a     ``rx{p}_pause`` at the top's
       so a partition that meets its             buffer) meets the top's         576 ps from the clock edge.
       640 ps could miss the top's               budget.
       576 ps from the edge by up to
       274 ps.
T4     The partition's sign-off bound  low       None yet. It is 0.380 ns        Partition sign-off.
       for the MAC inputs binds at SS            against the mean at SS, 30 ps
       against the mean arrival, so              inside the 410 ps that the
       it accepts an SDC maximum down            SDC gives today.
       to 610 ps from the pin.
T5     Flat timing counts the MAC      high      None yet. Both hold only with   Flat timing of the second pass:
       inputs' 576 ps from the                   a hold delay whose SS delay is  setup -195.3 ps on the 1,080
       partitions' mean arrival,                 at most about 3.2 times its FF  MAC inputs. Listed as open.
       260 ps after the edge, so the             delay, or with a shorter
       partition's hold delay for                ``rx_clk`` tree in the
       the edge-based budget (about              partition.
       700 ps of HB cells at SS)
       misses setup there.
=====  ==============================  ========  ==============================  ==============================

4 Closure classes
=================

After the second pass the remaining misses were sorted into classes, each
worked at its cause. The classes, the work done and the runs that cover them
are given in the following table. The figures are from the fourth build
of both levels (record ``top_fourth``) and their sign-off runs, except
where a row names the partition's ECO build (record ``port_eco``) or the
top's fifth or sixth build (records ``top_fifth`` and ``top_sixth``).

=====  ==============================  ========  ==============================  ==============================
ref    failing case                    severity  fix                             covered by
=====  ==============================  ========  ==============================  ==============================
C1     The MAC inputs meet the top's   high      Three attempts. The edge-based  port_mac_budget, port_rx_tree
       sign-off from the clock edge              budget (port_mac_budget), a     and port_rx_tree3. The third
       at the port, but flat timing              shallow ``rx_clk`` tree         passes both readings on the
       counts the same 576 ps from               (port_rx_tree) that lost edge   routed partition (edge hold
       the partitions' mean arrival              hold at FF once routed, and an  +14.6 ps at FF, mean setup
       and misses setup by 211.3 ps.             early MAC branch with short     +84.2 ps at SS). Covered on
                                                 nets above the leaves and MAC   the fourth build: flat timing
                                                 hold chains on global-route     meets the MAC inputs, and the
                                                 wires (port_rx_tree3).          top's sign-off passes them.
C2     The routed ``clk_core`` tree    high      Two attempts on the routed      top_eco, top_closing,
       spreads past 100 ps through               layout. The ECO centres gated   top_tree3, top_fourth,
       the hierarchy and past 595 ps             trees and SRAM feeds            top_fifth, top_sixth,
       of insertion.                             (top_eco), then raises early    top_tree4 and closing_run.
                                                 latches and leaves by delay     Covered on the closing run's
                                                 stages (top_closing). Third:    fourth top: the clock-tree
                                                 the tree stage gives late       script reads 93.1 ps at SS and
                                                 latches taps of their own       89.4 ps at FF through the
                                                 (top_tree3). Fourth: leaves     hierarchy and 557.4 ps of
                                                 raised from one stage early     insertion (110.4, 115.0 and
                                                 (top_fifth). Fifth: the         576.6 ps on the third top).
                                                 earliest SRAM feeds one         The flow's final report, which
                                                 threshold flavour slower        reads lockup latches on their
                                                 (top_seventh). Sixth:           falling edge and the
                                                 configuration registers at the  partitions at their mean,
                                                 channel mouths (top_tree4).     reads 98.1 and 102.3 ps.
                                                 Seventh: the first ECO round
                                                 took out delay stages ahead of
                                                 late leaves; routed, it failed
                                                 and was taken out (top_tree4,
                                                 sections 6 and 7). Eighth: the
                                                 threshold stage trims the tree
                                                 on the last route, one flavour
                                                 faster on the latest sink's
                                                 path and one slower on the
                                                 earliest (top_tree4, section
                                                 8).
C3     Timing was repaired on          high      ECO stage on the routed         top_eco, whose attempts and
       estimated wires only, and a               database, in two rounds, with   failures are recorded there,
       full global route again gave              every signal wire routed again  and top_sixth. A detailed
       569,000 router violations.                from the kept guides; since     route that keeps untouched
                                                 top_sixth, a threshold stage    wires failed three times
                                                 on the last route's own         (353,665 and 360,554
                                                 extraction, which changes no    violations at 10% of the
                                                 wire.                           first pass).
C4     Hold misses at FF on SRAM       high      Hold repaired on extracted      top_eco, shift hold in the
       inputs and bus hops, shift                wires. Each MAC clock port      top's sign-off run.
       output hold at                            gets its own test clock in
       ``rx{p}_pause``, and flat                 ``shift``, so pause needs no
       shift hold at the partitions'             hold delay against the core
       synchronizer first stages.                tree. The first stages' hold
                                                 is cut in flat shift only,
                                                 with the scan shift proof.
C5     Setup at the top's bus 1        medium    Sizing on extracted wires in    top_eco, top_fourth,
       select copies across the                  the ECO, with a 25 ps margin    top_fifth, top_sixth. Covered
       band.                                     (top_fifth); then a threshold   on the sixth build: the top's
                                                 stage after the last reroute,   sign-off reads setup met
                                                 which swaps flavours on the     (0.0 ps at SS, +33.6 ps at
                                                 extraction and routes nothing   TT). Placement bounds from
                                                 (top_sixth).                    the data flow are not built.
C6     Slew on ``scan_mode`` and long  medium    Constant output ports driven    top_closing, top_fourth,
       nets, an M2 spacing at an SRAM            from a buffer and tie cell at   top_fifth, top_sixth,
       pin, and partition pins moved             the port, ``scan_mode``         closing_run, port_rate. Slew
       off straps only after the                 released for slew repair in     passes from the sixth build;
       floorplan.                                the ECO, which aims 20% below   routing is clean on the
                                                 the limit, repair kept off      closing run's fourth top. The
                                                 clock nets, BUFx4f_R on the     third top's M2 spacing lay in
                                                 partition's outputs, a top      the 0.43 um strip between the
                                                 buffer halfway on each          rows' end caps and the notch's
                                                 partition output net over 80    edge (closing_run, section 7).
                                                 um (top_fifth), and a buffer    The top's floorplan stage
                                                 halfway on each routed net      blocks M2 over that strip, and
                                                 over 230 ps of extracted slew   the partition's floorplan
                                                 between the ECO rounds          stage places its pins clear of
                                                 (top_sixth).                    the straps. Open: no top is
                                                                                 built with either.
C7     Flat timing left 49 drivers     medium    The top's SPEF is read before   own_flat_shift. Flat timing
       unannotated and dropped the               each partition's, and unloaded  now annotates every driver.
       wire inside partition pins.               nets count as exact zeros.
C8     No single clean run gave every  high      The fourth build ran the        runs/signoff.csv and the
       level's figures.                          partition from its floorplan    README. The closing run
                                                 stage and the top from          (closing_run) built and signed
                                                 synthesis, then both sign-off   off both levels and ran every
                                                 runs and every project script.  script, over three working
                                                 The closing run is one ``make   sessions on one build folder,
                                                 signoff`` from an empty build   with its top built four times;
                                                 folder.                         on its fourth top every script
                                                                                 passes and sign-off reads
                                                                                 every layout check met. Covered
                                                                                 by clean_run: one ``make
                                                                                 signoff`` from a new checkout
                                                                                 and an empty build folder
                                                                                 rebuilt that pair and gave
                                                                                 SIGNOFF PASS at both levels,
                                                                                 every script passing.
C9     The flow read the SDC before    high      Every top stage that repairs    top_fourth: output setup met
       the wires' parasitics, so its             on routes or extraction reads   in sign-off.
       port budgets counted from                 the SDC again once the wires
       another reference register:               are there.
       38.8 ps late at
       ``wb0_data[482]``.
C10    Partition shift hold misses     high      A 30 ps shift-hold margin       port_shift4 (failed), port_eco.
       by 9.3 ps at FF behind gated              (repair gave up, RSZ-0064).     Covered: the partition's
       ``rx_clk`` branches that route            Then an ECO stage: the routed   sign-off reads shift hold
       later than estimated.                     partition's extraction read     +7.4 ps at FF.
                                                 into the global-routed
                                                 database, hold repaired in
                                                 shift to 10 ps (21 buffers),
                                                 and the partition routed
                                                 again from its guides.
=====  ==============================  ========  ==============================  ==============================
