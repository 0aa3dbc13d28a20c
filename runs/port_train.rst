..
   ==========================================================================
   port_train.rst : iwb_port pause on packet ends held in the FIFO
   ==========================================================================

===================================
iwb_port pause on packet ends
===================================

1 Fault
=======

At a merge wait of 0 or 1, one-beat packets behind a backlog each take a
cell of their own, and the partition's output carries 0.375 cells a core
cycle. Trains of one-beat packets faster than that filled the receive FIFO
until the write side counted 12 entries and raised pause. A MAC that
honours pause may finish the packet that it is sending, and a long packet
started just before pause brought a beat in every ``rx_clk`` cycle while
the one-beat packets ahead of it drained at 0.56 entries an ``rx_clk``
cycle. The FIFO reached 15 entries about 15 to 18 core cycles after the
long packet started, and the write side wrote an abort word and dropped the
rest of the packet, with rows offered in every cycle and credit never
short.

A bound of the MAC's rate to the line time of a 100GbE line, (n + 20) / 16
``rx_clk`` cycles for a packet of n bytes, does not close it. A scratch bench
task on the RTL of commit ``85ef7f9`` (port 0, rows offered in every cycle,
reset watermarks, one seed each) gave:

==============================  ====  ========  =====  =======  ============
one-beat packets                wait  sent      cut    drops    most entries
                                                       counter  counted
==============================  ====  ========  =====  =======  ============
1 to 16 bytes, every rx cycle   0     3,395     50     1,863    15
1 to 16 bytes, every rx cycle   1     4,443     14     469      15
1 byte, line spaced (21 bytes)  0     3,252     36     1,238    15
1 byte, line spaced             1     3,970     0      0        5
1 to 16 bytes, line spaced      0     2,972     0      0        7
1 to 16 bytes, line spaced      1     3,217     0      0        4
1 byte, 29 bytes of line time   0     2,986     0      0        3
1 byte, 29 bytes of line time   1     3,169     0      0        4
==============================  ====  ========  =====  =======  ============

One-byte packets at the line's own spacing lose packets at merge wait 0,
because 595 Mcells/s exceed the output's 439. The repair is therefore in the
RTL.

2 Repair
========

The write side also raises pause while it counts 4 or more packet ends
(entries written from a beat with ``eop`` or as an abort word) among the
entries that it holds. After the first cycle that counts 4, at most two more
one-beat packets come, so at most five cells stand ahead of a packet that
the MAC starts before pause. They drain in about nine ``rx_clk`` cycles
(design specification, section 3.2). The end bits are the entries' own
stored bits, and the held range is the difference of two thermometer codes
of the pointers, with no new register.

A first form kept 16 end flags of its own and compared each entry's
distance from the read pointer with the count. It synthesized 31 um2
larger (2,427.0 against 2,396.0 um2), which moved the partition's side to
the next step of the macro grid (79.92 um, die area 6,387 um2 against the
6,050 um2 goal), and its layout left 72 pins over the 320 ps slew limit on
one select net of 108 loads. The thermometer form synthesized to 2,403.3
um2 and keeps the 77.76 um side. The partition's global-route stage now
repairs slew and load on the global route's wires before hold.

An end level of 3 was tried in a scratch build: the peak count fell to 8,
but one-byte packets at merge wait 32 at 595 Mpackets/s, whose cells the
output carries, were held back by pause until the port used 82.4% of its
read slots, and ``cell_rate`` failed. With the level at 4, 448 seeds of
trains of 1 to 16 bytes in every ``rx_clk`` cycle at merge waits 0 and 1
(the scratch task, first form of the repair, which computes the same
count) lost no packet, and the write side counted at most 14 entries (2 of
448 seeds), one short of refusing a beat.

3 Test
======

The bench's ``train_rate`` run sends trains of 4 to 80 one-beat packets on
port 0, each followed by one packet of 65 to 1,500 bytes, from a MAC that
honours pause: 1 to 16 bytes in every ``rx_clk`` cycle at merge waits 0 and
1, and 1-byte packets at the 100GbE line spacing at merge wait 0. It fails
on any packet not delivered whole, any packet cut, and any drop counted. The
scoreboard now counts a packet closed early by an error end outside a loss
window as cut, so that the ``cut`` checks of ``train_rate`` and
``cell_rate`` can fire (seen to fire in a scratch ``cell_rate`` with pause
ignored and rows withheld: 18 packets cut). The sign-off bench takes twelve
runs, so ``all_resets`` is now one run of four rounds at seed 1 in place of
two runs of two rounds at seeds 1 and 2. The bench's lines::

    85ef7f9:    train_rate back to back, merge wait 0: 3338 packets sent,
                1376 skipped at pause, 3281 delivered, 57 cut, drops
                counter 2105; first failure 166 core cycles in
    85ef7f9:    train_rate back to back, merge wait 1: 4344 sent, 4333
                delivered, 11 cut, drops counter 590
    85ef7f9:    train_rate line spaced, merge wait 0: 3315 sent, 3276
                delivered, 39 cut, drops counter 1715
    repaired:   train_rate back to back, merge wait 0: 2819 sent, 1895
                skipped at pause, 2819 delivered, 0 cut, 0 dropped
    repaired:   train_rate back to back, merge wait 1: 4404 sent, 4404
                delivered
    repaired:   train_rate line spaced, merge wait 0: 2952 sent, 1328
                skipped at pause, 2952 delivered

The run was built from the interface specification by an engineer who did
not write the RTL. It was not run on the gate-level netlists outside
sign-off's own gate simulation.

4 Partition layout trials
=========================

Each trial is a partition build at 15 threads with the flow of its commit,
from synthesis or from the stage that changed. Figures are the flow's own
reports, and sign-off's where a run was made.

=============================  =========  ============  ==========  ===========  ==========================
trial                          synthesis  global route  final       cell area    result
=============================  =========  ============  ==========  ===========  ==========================
own end flags (``5e9496f``)    17,061     -6.0 ps       +14.1 ps,   2,961.9 um2  sign-off FAIL: electrical
                               cells,                   hold +3.8                (72 pins up to 387.5 ps of
                               2,427.0                  ps at FF                 slew), goals (die 6,387.2
                               um2                                               um2 against 6,050)
thermometer range              16,822     -17.3 ps,     +40.0 ps,   2,940.3 um2  sign-off FAIL on
(``8054b39``, ``32839c7``)     cells,     TNS -107.4    hold +7.4                electrical alone (19 pins,
                               2,403.3                  ps at FF                 520.8 ps at SS on FIFO
                               um2                                               data bit 38), 27 checks
                                                                                 passed
slew repair after the last     same       -17.3 ps      +40.9 ps,   2,940.0 um2  flow's final report: 12
legalization (``e346734``)                              hold +9.8                pins up to 324.4 ps of
                                                        ps at FF                 slew; not signed off
the same repair keeping 10%    same       -17.3 ps      +28.8 ps,   2,940 um2    flow's final report: 11
(``951d376``)                                           hold +10.4               pins up to 390.6 ps of
                                                        ps at FF                 slew; not signed off
=============================  =========  ============  ==========  ===========  ==========================

The second trial's sign-off read setup +40.1 ps at SS, hold +7.4 ps at FF,
utilization 51.92%, IR drop 0.144%, power 8.619 mW and mutants 29 of 30
(the listed FIFO clock-gate survivor) and 20 of 20. Its 19 slew misses sat
on one inverter that drives bit 38 of all 16 FIFO entries. It stood beside
its loads after placement (170 ps of slew on placement estimates), and the
global-route stage's legalization with a one-site padding, beside the MAC
hold chains on the west edge, moved it 15 um. The slew and load repair
moved from ahead of hold repair to the end of that stage; in the third
trial it fixed that net, and a select net of about 100 loads behind one
buffer then came out 4.4 ps over the limit, so the repair now keeps 10%
of the limit. In the fourth trial that net still read 321.9 ps after
routing, and an INVx1 into the abort-bit logic of the FIFO entry word
(``_28180_``, one load) read 390.6 ps at its load. Slew estimated on the
global route's wires thus misses by up to 70 ps once the partition is
routed. Slew and load must be repaired on the routed extraction, in the
ECO stage, and that change has not been made or tried.

5 Function checks and the top
=============================

``signoff run --only design,bench,coverage,mutants`` on the thermometer RTL
with the ``train_rate`` bench (merge commit ``d78d6fc``)::

    PASS  bench        16 of 16 items passed   (iwb_port)
    PASS  mutants      2 of 2 items passed
          note: survivor 8 (all): rtl/lib/iwb_clock_gate.sv:12: ...
    PASS  bench        24 of 24 items passed   (marlin_iwb)
    PASS  mutants      2 of 2 items passed
          note: survivor 15 (all): rtl/port/iwb_rx_fifo.sv:93:
          u_port4.fifo.entry[12].stored[133] stuck at 1 in
          'stored[133] || stored[134]'

Coverage is 100% of lines and branches at both levels; mutants 29 of 30
and 20 of 20 at both. The partition's survivor is the listed clock-gate
mutant. The top's survivor counts entry 12 of port 4 as an end whenever it
is held, so that pause rises with three ends held; no packet is lost, and
no bench run yet tells three ends from four at the pins. It stays listed
until a run does.

The clean run of commit ``85ef7f9`` stopped in the top's repair stage
(record ``clean_run_85ef7f9``). A top trial on the second partition trial's
views, with the repair stage's fix, reached the ECO stage: setup -52.0 ps
and hold -36.9 ps at FF at global route, then setup 0.0 ps and hold +10.0
ps at FF in the first ECO round's own view, with ``clk_core`` through the
hierarchy at 145.6 ps at SS against the 100 ps target. The run was stopped
by hand at 21:33 UTC during the first ECO round's detailed route, to free
the cores for the partition's trials and CI, so no routed top of the head
exists and none of its figures is final.

The ``pause`` run now also holds three ends among eleven FIFO entries on
every port, 16 times so that the pointers pass every entry, and fails on
any ``rx_clk`` cycle with pause high; a last train with a fourth one-beat
packet must raise pause on every port. Entries stay in the FIFO because a
start of packet inside an open packet costs the packer three core cycles
at merge wait 0 and is no end. With ``entry_end`` of one entry forced to 1
by a scratch bench, the run failed for each of the 8 ports and 16 entries
(in 4 or 5 of the 16 trials each); on the RTL as it is, all twelve runs
pass in the engineer's own Verilator build. The sign-off mutant check has
not been run again with this phase.

6 Slew repair on the routed extraction
======================================

With slew and load repaired in the ECO stage on the routed extraction, the
fifth trial (commit ``488c086``) left one pin at 327.4 ps at SS. Keeping
10% of the limit there (the ECO stage of the head), the sixth
trial's final report read setup +33.4 ps at SS, hold +10.1 ps at FF and no
pin over the slew limit (4 nets repaired in the ECO). It has not been
through sign-off, and its views are not committed.
