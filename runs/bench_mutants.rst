..
   ==========================================================================
   bench_mutants.rst : mutant survivors and the checks that answer them
   ==========================================================================

====================================
Testbench mutant survivors
====================================

The mutants check was run on both sign-off configurations with the testbench
as committed before this record. It passed its bars at both levels but left
four survivors. Each survivor was traced to the stimulus that it needs, a
directed check was added to an existing run, and the check was run again.
One survivor of the partition cannot change an output, and it stays listed
below with the reason.

At the top, a mutant sits in one instance of ``iwb_port`` (``u_port5`` or
``u_port7`` here). In the partition's configuration it sits in the module, so
every port carries it. The new checks therefore run on all eight ports.

1 Survivors before
==================

The first runs reported the following survivors (``signoff run CONFIG
--only mutants -j 3``). At the top::

    note: survivor 0 (all): rtl/port/iwb_rotator.sv:61: u_port5.assembly.offset_slot[4] stuck at 1
          in 'lane == 2'd3', in the logic of u_port5.rotator.next_mask_next (Yosys's $eq, pin A, bit 0 of 2)
    note: survivor 8 (all): rtl/port/iwb_cell_out.sv:124: u_port7.cell_output.credit_low inverted
          in 'credit_low <= 1'b0;', in the logic of u_port7.cell_output.credit_low
    note: survivor 95 (control): rtl/port/iwb_fifo_write.sv:177: u_port5.fifo.write_side.take_beat
          stuck at 1 in 'take_beat || abort', in the logic of u_port5.fifo.write_side.entry_write

In the partition::

    note: survivor 8 (all): rtl/lib/iwb_clock_gate.sv:12: fifo.entry[0].gate.clk inverted at pin CLK
          of fifo.entry[12].gate.gate

The netlist of the mutated design shows that the first survivor changes the
lane compare of byte 8 alone, and the third the enable of entry 4 alone, since
the loops are unrolled before the draw.

Each survivor, its cause and its answer are given in the following table.

=====  ==============================  ==========================================  ==========================
level  mutant                          what it needs to show                       answer
=====  ==============================  ==========================================  ==========================
top    rotator ``next_mask`` term of   a second end written from lane 2 with a     ``runts``: directed cases
       byte 8 also taken in lane 2     shift above 8, closing the cell, and a      in lanes 0 to 2 at the
                                       runt shorter than the wrap behind it,       widest shift, each with a
                                       padded                                      padded one-byte runt
top    ``credit_low`` toggles instead  credit between xoff and xon on port 7       ``pause``: the credit
       of holding between the                                                      steps run on all eight
       watermarks                                                                  ports
top    entry 4 of port 5 written in    a full FIFO (abort word included) whose     ``overflow``: every port
       every rx cycle that its         write pointer names entry 4                 is filled once at each of
       pointer names it                                                            its sixteen entries
port   entry 12's clock gate on the    nothing (section 3)                         none, stays a survivor
       inverted clock
=====  ==============================  ==========================================  ==========================

2 Directed checks
=================

2.1 Wrapped second end
----------------------

The mutated term sets ``next_mask`` bit 8 also for a beat written in lane 2,
so that byte of the rotated beat is copied into byte 8 of the next cell when
the cell closes on that beat. Only a beat that ends a second packet closes a
cell from lane 2. The next packet then starts at byte 0 and overwrites the
copied bytes unless it is shorter than them, so the copy shows only in the
zero padding of a short packet's cell. The runts case now holds, for lanes 0
to 2, a packet ending one aligned step before the lane's end, a 16-byte packet
behind it whose beat wraps all but one byte, and a one-byte runt padded by a
long gap. The generator asserts that the model packs each of these as
intended. The bench's zero-padding check fails on every port with the mutant.

The same term for byte 0 and for byte 15 cannot be seen. Byte 15 never wraps,
since the shift is at most 15. A copied byte 0 is always overwritten, because
a cell closed by a second end is followed by a packet head at byte 0, which
carries at least one byte.

2.2 Credit-low flag in the band
-------------------------------

The pause run applied its credit steps to ports 2 and 6 only. It now applies
them to all eight ports. Released offers come every seventh cycle, so any four
consecutive ones meet the four slots of a bus once each, and a release of four
offers per step takes one cell from every port of the bus. The steps hold
credit between the watermarks several times, where the mutant toggles the flag
and the pause counter and pin disagree with the model.

2.3 Full FIFO at every entry
----------------------------

The mutant writes entry 4 in every rx cycle in which the write pointer names
it. That entry is free except when the FIFO holds sixteen words, which
happens only after the abort word fills its last entry. The write pointer
then names the oldest unread entry, and the mutant overwrites it with
whatever the pins carry. The overflow run fills the FIFO only twice per port,
on ports 1 and 5, at entries that the traffic decides.

The run now adds sixteen fills on all eight ports. Each starts with a core
reset, which zeroes both pointers, then e one-beat packets (e from 0 to 15)
move the pointers on by e, and four 1518-byte packets follow with offers
withheld. The fills are otherwise alike, so the full FIFO lands on a different
entry each time. The run checks that every fill ends in exactly one abort
word, so a fill that missed the full state would fail. A probe in a scratch
copy of the RTL printed the entry at each full state and showed all sixteen
entries on every port. For the drop count to match after a core reset, the
scoreboard now clears its delivered-beat tally with the rest of the port's
score at the reset.

3 Survivor without a visible effect
===================================

In the partition, the mutant inverts the clock at the ICG of FIFO entry 12.
The entry's flops are then clocked at the falling edge of ``rx_clk`` and the
gate's latch takes the enable while ``rx_clk`` is high. The enable
(``entry_write``) and the word (``entry_word``) come only from ``rx_clk``
registers, so both are stable for the whole cycle. The entry therefore takes
the same word as before, half a cycle earlier. The entry written is free, so
the earlier write removes nothing that the read side still needs. The read
side loads the entry only after the write pointer, which changes at the next
rising edge, has crossed its synchronizer. No output can differ in a
simulation without delays. The equivalence proof cannot show this, since the
mutant moves a clock edge, so the mutant stays a survivor. All eleven runs
pass with it in a scratch copy of the RTL.

4 Bank-phase check
==================

The interface specification (section 2.2) uses offers only from the cycle
after the first ``fp_phase`` seen at or after R. The buffer-manager model
already failed an offer used in the ``fp_phase`` cycle or before it, once
that phase had been seen. Until the reset was released, it still held the
phase of the previous run, so an offer used in the first cycles of a reset
escaped both this check and the check of ``fp_used`` during reset. The model
now forgets the phase when it sees the reset asserted.

The check was shown to act in two scratch builds. With the RTL changed to use
the offer of the ``fp_phase`` cycle, the core reset run fails::

    BENCH FAIL at 2625.696 ns: bus 0: offer of cycle 3075 used, the first
        fp_phase after the core reset is in cycle 3075

With the bench changed to expect use only from the second cycle after the
phase, on the unchanged RTL, the same run fails on the first offer that the
design rightly uses, and the ten other runs pass::

    BENCH FAIL at 2626.550 ns: bus 0: offer of cycle 3076 used, the first
        fp_phase after the core reset is in cycle 3075

5 Results
=========

The mutants check before and after is given in the following table, as
caught out of drawn in each group. Equivalent and set-aside mutants are
replaced by the check and are not counted as drawn.

==========  =======  =============  ============  ===========
level       group    bar            before        after
==========  =======  =============  ============  ===========
marlin_iwb  all      26 of 30       28 of 30      30 of 30
marlin_iwb  control  14 of 20       19 of 20      20 of 20
iwb_port    all      26 of 30       29 of 30      29 of 30
iwb_port    control  14 of 20       20 of 20      20 of 20
==========  =======  =============  ============  ===========

Coverage stays at 100% of lines (490 of 490) and branches (189 of 189) at
both levels. The run times in the following table were measured back to back
on one Verilator build of each bench, two times each, on a shared machine,
and are the mean of the two. The overflow run grew from 14 to 38 us of
simulated time and the pause run from 14 to 16 us. In the final sign-off runs
the check reported ``rtl_simulation_s`` = 8.2 s at the top and 8.4 s in the
partition, well under the 40 s limit.

============  ==========  ===========
run           before (s)  after (s)
============  ==========  ===========
workload      0.26        0.25
mixed         0.66        0.67
runts         0.44        0.37
overflow      0.57        1.39
pause         0.60        0.49
registers     0.53        0.52
rx_reset      0.26        0.28
core_reset    0.70        0.80
fab_reset     0.37        0.46
all_resets_1  0.31        0.36
all_resets_2  0.23        0.34
total         4.93        5.93
============  ==========  ===========

6 Wall time of the mutants check
================================

The wall time of ``signoff run CONFIG --only mutants`` is given in the
following table, for each run made. At the top, about 2.5 min is the build of
the mutated design, and most of the rest runs the mutants three at a time.
The check was not run at ``-j 6``, since these runs were held to three
threads. The figures for ``-j 6`` are estimates that halve the build and the
parallel part, and they assume six free cores.

==========  ==================  ====================  ==================
level       before, -j 3 (min)  after, -j 3 (min)     -j 6 (min, est.)
==========  ==================  ====================  ==================
marlin_iwb  11.3                9.6, 10.0, 10.2       5
iwb_port    3.7                 4.2, 4.5              2.5
==========  ==================  ====================  ==================

The design, bench and coverage checks took 6.4 min at the top and 6.1 min in
the partition at ``-j 3``, mostly the two Verilator builds. With both levels'
mutants added, the function checks alone take about 27 min at ``-j 3``, so the
mutants do not fit a 20-minute CI at that width. At ``-j 6`` the two mutants
checks would take about 7.5 min, and the function checks together about
15 min, which leaves about 5 min for the flow through global placement.
