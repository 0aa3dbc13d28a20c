..
   ==========================================================================
   own_flat_shift.rst : flat timing parasitics and the shift exception
   ==========================================================================

5 Flat timing, parasitics and the shift exception
=================================================

The second-pass run of flat timing failed on its inputs and on two groups of
paths inside the partitions. Its log gave::

    Found 49 unannotated drivers.
    Found 3920 partially unannotated drivers.
    FAIL shift SS iwb_port: hold slack -356.5 ps on 80 endpoints, worst u_port2/fifo.read_side.pointer_sync.stage1[0]$_DFF_P_/D
    own_flat_timing: FAIL func_hold=-26.3ps func_setup=-195.3ps shift_hold=-356.5ps shift_setup=4278.6ps

5.1 Parasitics
--------------

The 49 unannotated drivers are the 25 AHB-Lite inputs that the slave does not
use (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]`` and
``ahb_hwdata[31:16]``) and bits 25 to 27 of ``rd_out`` on each of the eight
``fakeram7_64x28``. None of them has a load or a wire, so extraction writes
no net for them. The 3,920 partly annotated drivers, 490 per partition, are
every net that crosses a partition pin, and the check did not count them as
a fault. It read each partition's SPEF under its instance and the top's SPEF
after it. Sta keeps one network for a partition's port net and the top net
outside it, so the top's file replaced the partition's part, and the wire
inside the partition and the pin loads on it were left out. Read in the
other order, sta joins each partition's port net to the network that the
top's file made, and no driver is left partly annotated.

The check now reads the top's SPEF first. A driver that no file annotates
and that has no load gets a zero model, which is exact, and is listed in
the session's log as ``FLOATING``. Every other driver without parasitics,
and every partly annotated driver, fails the check. The bad input of
``tests/cases/own_flat_timing`` removes one loaded top net from the SPEF,
and the check fails with ``Found 1 unannotated drivers`` and ``FAIL input
incomplete: 1 drivers without parasitics in the worst session``.

With the partitions' inner wire counted, the MAC inputs lost 16 ps at SS
(setup -195.3 to -211.3 ps) and the partition's func hold at FF went from
-1.7 to +4.3 ps.

5.2 Shift hold at the synchronizers
-----------------------------------

In shift the test clock drives ``clk_core`` and every ``rx`` clock. The 72
failing endpoints are the first stages of ``request_sync`` and
``pointer_sync`` in each partition's FIFO read side (``iwb_fifo_read``), nine
per partition. They are ``DFFHQNx1`` flops without scan, because the scan
step leaves both stages of every synchronizer out of the chains, and they
take ``clk_core``. Their paths start at the scan flops ``write_gray[4:0]``,
``drop_gray[1:0]``, ``drop_count[2]`` and ``request`` of the FIFO write side
(``iwb_fifo_write``), which take ``rx_clk``, and the worst passes one
inverter. Read flat, the ``rx_clk`` tree reaches the write side at 207 ps at
SS while the top's and the partition's ``clk_core`` trees reach the read
side at 605 ps, both with the derates of hold.
In the partition's own shift timing both trees start at its pins
(``rx_clk`` 241 ps, ``clk_core`` 163 ps), and these paths pass. The
opposite crossings into ``control_sync``, ``read_sync`` and ``credit_sync``
pass flat with +379.7 ps at SS.

A first stage's value reaches a chain in shift only through logic that no
scan flop takes while ``scan_en`` is high, so its hold check is a false
path inside one clock. ``constraints/marlin_iwb_flat_shift.sdc``, which only
flat timing reads, after ``marlin_iwb_shift.sdc``, cuts the hold check to
exactly these 72 inputs and fails to read if the count changes. Setup stays
timed, and the file carries the reason.

The scan shift check proves it. It forces X onto the outputs of every
non-scan flop and onto every input that the flat shift file names, for the
whole shift, and still expects every chain to shift exactly. The bad input
of ``tests/cases/own_scan_shift`` makes ``pointer_sync.stage1[0]`` a scan
flop at the head of chain 1 with its scan enable low, and the chain fails
with ``259 flops, 100 bits compared, 0 wrong and 100 unknown``.

5.3 MAC input budget
--------------------

The flat check reads ``marlin_iwb_func.sdc``, in which each MAC port's
inputs take 576 ps and 0 ps from ``at_mean_arrival rx{p}_clk``. Read flat
with the tree built, that names the ``rx{p}_clk`` register of ``u_port{p}``
nearest the mean arrival of all that clock's registers, which are inside
``u_port{p}``, since no top register takes a MAC clock. The check now times every MAC input from its pin and fails
unless all inputs of a port leave the pin at one time for setup and one for
hold, whose midpoint less 576 ps and 0 ps is within 1 ps of that mean. The
following table gives the figures at SS for port 0, in ps. The late and
early times are the reference register's clock arrival with the 5% derates.

======================================================  ========
figure                                                  rx0, SS
======================================================  ========
mean arrival, all ``rx0_clk`` registers                 241.6
mean arrival, the 136 registers that take the inputs    227.6
latest launch at the pin (late arrival 260.4 + 576)     836.4
earliest launch at the pin (early arrival + 0)          222.8
======================================================  ========

The registers that take the MAC inputs sit 14.0 ps (SS) to 5.0 ps (FF)
before the mean of their clock, so the inputs are timed 14 ps later than
their own registers' mean at SS. The budget of 576 ps was not changed, and
the setup miss of -211.3 ps on the 1,080 MAC inputs stays open.

5.4 Results
-----------

The checks were run with ``make own-flat_timing``, ``make own-scan_shift``,
``make own-hold_table``, ``make own-test-flat_timing`` and ``make
own-test-scan_shift``. Their verdict lines were::

    own_flat_timing: FAIL func_hold=-26.3ps func_setup=-211.3ps shift_hold=-34.8ps shift_setup=4228.5ps
    own_scan_shift: PASS iwb_port 16/16 chains shift, longest 291 flops, X on 38 non-scan flop outputs and 9 excepted inputs, marlin_iwb 132/132 chains shift, longest 394 flops, X on 308 non-scan flop outputs and 72 excepted inputs
    own_hold_table: FAIL hold-buffer share iwb_port 2.82%, marlin_iwb 5.76%, worst hold -34.8 ps
    own_test_flat_timing: PASS the check failed on the bad input as expected
    own_test_scan_shift: PASS the check failed on the bad input as expected

The figures before and after are given in the following table. The middle
column is a session with the SPEF read in the new order and without the
flat shift file.

=====================================  ===================  ===================  ===================
figure                                 before               parasitics fixed     after
=====================================  ===================  ===================  ===================
unannotated drivers                    49                   0 (49 zero models)   0 (49 zero models)
partly annotated drivers               3,920                0                    0
partition shift hold, SS / TT / FF     -356.5 / -272.3 /    -358.3 / -272.5 /    +25.8 / +12.0 /
                                       -225.8 ps            -226.1 ps            +5.1 ps
partition func hold, SS / TT / FF      +25.8 / +12.0 /      not run              +23.4 / +12.0 /
                                       -1.7 ps                                   +4.3 ps
partition func setup at SS             -195.3 ps            -211.3 ps            -211.3 ps
top func setup at SS                   -10.2 ps             -10.2 ps             -10.2 ps
top func hold, SS / TT / FF            -19.7 / -13.1 /      not run              -19.7 / -13.1 /
                                       -26.3 ps                                  -26.3 ps
top shift hold, SS / TT / FF           -19.7 / -30.1 /      not run              -19.7 / -24.3 /
                                       -37.8 ps                                  -34.8 ps
=====================================  ===================  ===================  ===================

The top's own misses (SRAM inputs and ``u_regs`` scan inputs at FF, the
``rx{p}_pause`` outputs in shift) and the MAC input setup are not changed
here and keep flat timing and the hold table failing. The clock tree check
still reads the partitions' SPEF before the top's, so its partition figures
through the hierarchy leave out the wire inside each partition from its
clock pin. The scan shift check proves the chain function at zero delay
only, and capture is not timed in either mode.
