..
   ==========================================================================
   port_rate.rst : iwb_port cell rate, pause level and credit-low copy
   ==========================================================================

===================================
iwb_port cell rate and pause
===================================

1 Faults
========

With a merge wait of 0 and 65-byte packets at line rate on one port, or
with one-byte packets at 595 Mpackets/s, the partition sent one cell every
four core cycles, the read-slot rate itself. Staging emptied as fast as it
filled, credit stayed at 63 or 64, the credit-low flag never set and pause
stayed low, while the FIFO grew until it overflowed and packets were cut
or dropped. Two causes held the rate there. A closed cell entered the head
of the two-cell output queue only while the head was empty, so a cycle
without ``cell_valid`` followed every second beat, and every packer step
waited for a free place in the queue, also steps that close no cell.

Separately, a credit-low setting of one core cycle (watermarks one apart
near full credit) is shorter than an ``rx_clk`` period, and the two-flop
synchronizer missed it at about one rx phase in three: ``evt_pause`` and
the pause counter showed the flag, and ``rx_pause`` stayed low.

2 Repairs
=========

The RTL repairs are in ``iwb_cell_out``, ``iwb_cell_asm``,
``iwb_fifo_write`` and ``iwb_pause`` (design specification, section 3.2):

* the head of the output queue refills with both halves and the header in
  the cycle of its cell's second beat, so the partition can send three
  beats in every four cycles, 1.5 cells a read slot;
* only a packer step that may close a cell waits for a free place in the
  queue, told from registered state (a timeout, a write offset of 48 or
  more, or a second end);
* pause is also high while the write side counts 12 or more FIFO entries,
  for one-beat packets whose cells come faster than the output can carry
  (a merge wait of 0 gives one cell a packet, 595 Mcells/s against the
  output's 439);
* the credit-low flag crosses through a copy that holds a one-cycle
  setting for a second core cycle.

3 Layout trials
===============

Each trial below is a partition build from synthesis with the flow of its
commit, 15 threads. The first two forms of the repair failed in layout:

==================================  ===========  ==========  ============  ===================================================
form                                synthesis    repair      global route  worst path at global route
==================================  ===========  ==========  ============  ===================================================
a step also in the cycle a cell     not read     +0.9 ps,    -46.9 ps,     ``cell_ready`` through the packer's step to
leaves (commit ``35e2cde``)                      2,932.2     TNS -2,572    ``fifo.read_side.beat_data[38]``
                                                 um2
upper half loaded as soon as free,  17,688       +44.1 ps,   +12.0 ps      ``cell_ready`` to ``cell_data[152]``
step only where it may close        cells,       2,931.7
(commit ``3a1dee7``)                2,432.8 um2  um2
==================================  ===========  ==========  ============  ===================================================

The second form met timing but synthesized 740 cells (63 um2) larger than
the RTL before the repair (16,948 cells, 2,370 um2), which the 52%
utilization cannot take. One-minute trial syntheses, each from the second
form with one change, placed the growth in the output queue: without the
step test 17,710 cells, without the FIFO level 17,682, with the old queue
16,905, with both halves loaded at the head's refill 16,963 (2,380.6 um2),
and the same with the tail loading on every close 16,749 (2,392.2 um2).

Both halves at the refill put ``cell_ready`` on the whole head cell:

==================================  ==========  ============  ==========================================
build                               repair      global route  worst path at global route
==================================  ==========  ============  ==========================================
tail on its own load, margin 0      +11.8 ps    -30.1 ps      ``cell_ready`` to ``tail_data[415]``
tail on every close, margin 0       +2.5 ps     -18.9 ps      ``cell_ready`` to the header
tail on its own load, margin 40     +57.9 ps    -15.2 ps      ``cell_ready`` to ``tail_data``
tail on every close, margin 40      +55.4 ps    +13.0 ps      (trial, comments differ from the commit)
commit ``9531091``, margin 40       +58.2 ps    -20.0 ps      ``cell_ready`` to ``cell_data[218]``
cell_ready at 256 ps (``eb5e28d``)  +39.2 ps    +19.7 ps      ``read_pointer[0]`` to ``beat_data[45]``
==================================  ==========  ============  ==========================================

The trial of the committed form and the committed build differ only in
comment lines and two unused declarations, yet synthesized to 16,749 and
16,775 cells (the source line numbers reach the netlist's attributes), and
their global routes read +13.0 and -20.0 ps. The path of commit
``9531091``::

    341.0  535.7 ^ input external delay
     2.4   538.2 ^ cell_ready (in)
    23.9   562.1 ^ input518/Y (BUFx2_ASAP7_75t_SL)
    43.0   605.0 ^ _20536_/Y (AND3x1_ASAP7_75t_SL)
    ...
    43.5   721.6 v place288/Y (BUFx10_ASAP7_75t_SL)     82 loads
    89.9   811.5 v place285/Y (BUFx10_ASAP7_75t_SL)     73 loads
   154.3   965.8 v _21671_/Y (OA22x2_ASAP7_75t_R)
                -20.0 slack (VIOLATED)

The repair stage keeps 40 ps of setup in hand (threshold swaps, no cell
area), and ``cell_ready`` keeps 30% of the period outside instead of 40%,
since it comes from the staging unit's register beside the cell pins
(design specification, section 6). The top's own timing, on the
partition's timing view, judges the whole path; the top has not been built
on this partition.

After detailed routing the FIFO's read multiplexer read -6.5 ps (TNS
-12.4 ps) at the final stage, 26 ps below global route. The area stage now
first takes cells on paths under +5 ps one flavour faster on the routed
extraction: 15 cells in one round, +27.6 ps in its own view. Its swap list
then failed twice in the ECO session, on a register name with escaped
brackets and on a register's QN output; both are mended (commits
``cdc6092`` and ``c669daf``).

4 Testbench
===========

The bench gained one run, ``cell_rate``, and a check in the ``pause``
run, both written from the specifications by a helper that did not write
the RTL. ``cell_rate`` drives port 0 at line rate with a MAC that honours
pause (a packet whose start finds pause high is held back), offers a row on
both buses in every core cycle, and fails on any packet not delivered, any
packet cut by an abort word, any drop counted, or under 99% of the read
slots used. The ``pause`` check sets watermarks one apart near full credit
(``WATER`` = 0x3F3E) so that each credit-low setting lasts one core cycle,
at every eighth of the rx cycle, and fails on a setting without a pause
pulse. The lines below are the bench's own, from Verilator builds of the
RTL before the repair (commit ``e045c93``) and of the repaired RTL::

    before: cell_rate 65-byte packets, merge wait 0: 2510 packets sent in
            20000 core cycles, 2494 delivered, 0 held back by pause, first
            failure 4134 core cycles in; drops counter 64
    before: cell_rate 1-byte packets, merge wait 32: 5080 packets sent in
            10000 core cycles, 5013 delivered, first failure 1718 core cycles
            in; pause rose 0 times
    before: pause: 24 credit-low settings of one core cycle over 8 of 8
            eighths of the rx cycle, 8 raised no pause
    after:  cell_rate 65-byte packets, merge wait 0: 2510 packets sent in
            20000 core cycles, 2510 delivered; 99.9% of read slots used
    after:  cell_rate 1-byte packets, merge wait 0: 1026 packets sent in
            4000 core cycles, 1026 delivered, 1006 held back by pause;
            pause rose 149 times
    after:  cell_rate 1-byte packets, merge wait 32: 5043 packets sent in
            10000 core cycles, 5043 delivered, 37 held back by pause
    after:  pause: 24 credit-low settings of one core cycle over 8 of 8
            eighths of the rx cycle, 0 raised no pause

With merge wait 0 and 65-byte packets the repaired port carried what the
slots give without pause: 22 cells stood in staging when the MAC stopped,
and credit never fell to xoff. Built with the bench's ``IWB_MERGE_ALIGN``
define at 2 or 4 alone, ``cell_rate`` fails its MERGE 1 and MERGE 32
inputs, because the RTL keeps ``iwb_port``'s parameter default of 1 and the
bench expects aligned heads. With the RTL parameter set to the same value
in scratch copies, both new runs pass at 2 and at 4 (the helper's own
Verilator builds, not a committed check).
A build with the flag's copy held for one cycle only failed the pause
check as the old RTL did (8 of 24).

``signoff run signoff/marlin_iwb.toml --only design,bench,coverage,mutants``
on the repaired RTL (commit ``9531091``) and this bench passed all four
checks: bench 24 of 24 items with 18.0 s of simulation for the 12 runs,
lines and branches 100%, mutants 30 of 30 and 20 of 20 caught (two drawn
mutants set aside by the tool's rule and redrawn). The partition's
configuration was not run this way here; it runs in CI on landing.

5 Repaired partition
====================

The partition of commit ``c669daf`` was built from synthesis in one
``make views-port`` at 15 threads (the ECO stage and the stages after it
again after the two swap-list fixes, on the same earlier databases), and
signed off with ``make signoff-port SIGNOFF_PORT_JOBS=15`` on the tree of
commit ``7a61d0b``, whose views and bench it reads (00:30 to 00:54 UTC)::

    SIGNOFF PASS iwb_port: 28 passed; not applicable: frozen, macros,
      antenna, levels, faults, record
    slack setup/func/SS 0.02577 ns, cell_ready to cell_output.cell_data[206]
    slack hold/func/FF 0.00883 ns, assembly.open_cell[367] to open_cell[193]
    mutants all 29 of 30 caught (the FIFO clock-gate survivor of
      record bench_mutants); control 20 of 20

=================================  ===============  ==================
figure                             release 1.0      commit ``c669daf``
=================================  ===============  ==================
synthesized cells                  16,948           16,775
setup at SS                        +46.0 ps         +25.8 ps
hold at FF, func and shift         +10.1 / +6.8 ps  +8.8 / +8.8 ps
cell area                          2,941.6 um2      2,928.7 um2
utilization (project script)       51.94%           51.71%
hold buffers (final report)                         4.69%
static IR drop, VDD / VSS          0.155 / 0.122%   0.147 / 0.156%
power at TT, workload              8.754 mW         8.616 mW
=================================  ===============  ==================

The utilization is the project's floorplan script run on this partition
alone; its top half failed, as no top database exists. No top has been
built on this partition, so neither the top-level path to ``cell_ready``
under its 256 ps budget nor the top's sign-off, scripts and views have been
run. One ``make signoff`` from a clean checkout of the head is the next run.
