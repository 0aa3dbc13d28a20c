..
   ==========================================================================
   port_rx_tree.rst : iwb_port with a shallow rx_clk tree
   ==========================================================================

=======================================
iwb_port shallow ``rx_clk`` tree
=======================================

1 Cause
=======

The MAC inputs are read two ways. The top's sign-off counts them from the
``rx_clk`` edge at the partition's pin, and flat timing counts them from the
mean arrival at the registers. On the partition of record
``port_mac_budget`` the ``rx_clk`` tree took 231 ps at SS and 133 ps at FF
for 2,341 sinks. Hold from the edge needs about the FF insertion as delay on
every input, and that delay takes about three times as long at SS, so flat
timing of the whole block read -211.3 ps of setup on the MAC inputs
(``own_flat_timing``). A shorter ``rx_clk`` insertion shrinks both terms.

2 What was built
================

The partition was rebuilt with ``make NUM_CORES=4 final-port`` on these
changes:

* ``constraints/iwb_port_func.sdc`` counts the MAC inputs and ``rx_pause``
  from the ``rx_clk`` edge by default, and from ``::mac_reference`` (the
  register nearest the mean arrival of the 136 registers that take the
  inputs, 656 ps for inputs and 640 ps for pause) when the flow sets it.
* ``flow/iwb_port/cts.tcl`` builds ``clk_core`` alone with the builder and
  ``rx_clk`` by hand. A root at the pin drives one gate driver. Under each of
  the 16 FIFO clock gates, moved to the centre of its entry, are one BUFx24
  and BUFx12 leaves of at most 24 sinks within 30 um. The 181 plain
  registers hang one level higher.
* ``flow/iwb_port/repair.tcl`` gives each MAC input its own hold chain
  between the pin and the input buffer, and ``repair.tcl`` and ``final.tcl``
  print both readings through two procedures in ``figures.tcl``.

Run 1 (21:01 to 21:10 UTC, from synthesis) stopped in global routing::

    MAC input hold, pass 1: 136 inputs short, 1628 cells added
    MAC input hold, pass 2: 136 inputs short, 384 cells added
    [ERROR GRT-0116] Global routing finished with congestion.
    Total  635540  258327  40.65%  15 / 11 / 2083

Every overflow lay within 30 um of the south-west corner. The chains, 15
BUFx2_SL an input, put 2,015 cells beside the MAC pins and raised the cell
density there from about 55% to 70-75%. The first pass of the chain now lays
whole HB4xp67_SL cells short of the goal (33 ps each at FF in a chain, and
1.83 times that at SS against 1.77 for BUFx2_SL, from the Liberty views),
and the later passes finish in BUFx2_SL. Run 2 (21:23 to 21:50 UTC) went on
from the repair stage with 811 chain cells::

    MAC input hold, pass 1: 136 inputs short, 542 cells added
    MAC input hold, pass 2: 133 inputs short, 231 cells added
    Total  635540  191146  30.08%  0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.

3 Readings
==========

The repair stage of run 2 read both ways on placement wires and passed.
The final stage read the same on extracted wires and failed::

    edge      FF  inputs setup   434.2  inputs hold   -13.7  pause setup   396.7  pause hold   166.3
    registers taking the MAC inputs: 136, mean arrival 196.8 ps at SS, 155.0 ps at TT, 131.0 ps at FF
    registers SS  inputs setup    20.7  inputs hold   231.7  pause setup   447.0  pause hold   128.4
    MAC readings: FAIL, 2 figures short

The tree lost on routing what the estimate had shown. At the repair stage
the input registers' mean arrival was 102.7 ps at FF, and at the final
stage it was 131.0 ps. The 225 leaf nets were routed mostly on M2 and M3
(2,457 and 3,943 um, against 1,073 um on M4 and 109 um on M5), while the
estimate takes clock wires as M5. A FIFO entry's 135 flops are spread over
most of the partition, so each leaf covers a sparse area, and its wire adds
about 35 ps at every corner. A leaf that the estimate put at 38 to 44 ps at
SS took 58.9 ps at SS and 53.1 ps at FF after extraction. Hold from the edge
then missed on 32 MAC inputs at FF, and the skew inside the gated entries
broke hold on the scan paths of entries 4, 6 and 8.

Flat timing names the register nearest the mean of every ``rx_clk``
register (215.0 ps at SS), which is 18 ps later than the mean of the input
registers. Read that way in a separate session on the final database, with
the same 656 ps, the MAC inputs had +0.7 ps of setup at SS.

4 Sign-off
==========

``signoff run signoff/iwb_port.toml --only timing -j 4`` gave::

    FAIL  slack        32 of 36 items passed, 79 s
        fail hold/func/TT: -0.006875 ns (at least 0), fifo.entry[8].stored[33]$_DFF_P_/QN to fifo.entry[8].stored[35]$_DFF_P_/SI; 4 of 8725 endpoints miss, by 0.01446 ns in all
        fail hold/func/FF: -0.014696 ns (at least 0), fifo.entry[8].stored[33]$_DFF_P_/QN to fifo.entry[8].stored[35]$_DFF_P_/SI; 38 of 8725 endpoints miss, by 0.2325 ns in all
        fail hold/shift/TT: -0.006875 ns (at least 0), ...; 10 of 4406 endpoints miss, by 0.03785 ns in all
        fail hold/shift/FF: -0.014696 ns (at least 0), ...; 13 of 4406 endpoints miss, by 0.1315 ns in all
    PASS  clocks       13 of 13 items passed, 147 s
    FAIL  sdc          20 of 21 items passed, 147 s
        fail output_delay/func: rx_pause: [0.215, 0.855] ns against the mean clock arrival at SS (min at most 0, max at least 0.64)
    SIGNOFF FAIL iwb_port (not signed off): 6 passed; failed: slack, sdc; not run: lock, design, bench, ...

Setup passed in both modes at every corner (+54.9 ps at SS in ``func``).
The ``rx_clk`` port registers were within 47.1 ps of the mean at SS
(limit 64.0 ps), and the clock pin slew at TT was 38.6 ps (limit 60 ps).
The ``rx_pause`` miss comes from the SDC. A minimum of 0 ps from the edge
is 215 ps after the mean arrival, where sign-off asks for at most 0.

5 Results
=========

The following table compares the final stage of run 2 with record
``port_mac_budget``. Insertion is the mean over the register clock pins,
and the MAC setup before is flat timing of the whole block.

=================================  ==================  ==========================
figure                             before              run 2, final
=================================  ==================  ==========================
``rx_clk`` insertion at SS         231 ps              215.0 ps (238.3 max)
``rx_clk`` insertion at FF         133 ps              129.8 ps (149.8 max)
``rx_clk`` skew at SS              29.9 ps             70.5 ps
``clk_core`` insertion at SS       163.5 ps            156.1 ps (163.0 max)
setup WNS at SS                    +14.2 ps            +55.0 ps
hold WNS at FF                     +4.3 ps             -14.7 ps
MAC input hold at FF, from edge    +4.3 ps or more     -13.7 ps
MAC input setup at SS, from mean   -211.3 ps (flat)    +20.7 ps (input registers),
                                                       +0.7 ps (all registers)
hold-buffer area                   2.82%               3.17%
SLVT share of cells                7.5%                11.8%
cells                              18,096              18,070
utilization                        50.6%               50.0%
router violations                  0                   0
=================================  ==================  ==========================

The partition is better on the mean-referenced reading and worse on the
edge-referenced one, so it does not pass both on one layout. The ``clk_core``
tree was not changed and read the same as before.

6 Not checked
=============

Flat timing with the top was not run, so the two mean-referenced figures
rest on the SDC's 80 ps for the top's buffer and channel. GDS, views and the
rest of sign-off were not built or run. No hold repair runs after routing,
and a third build was not made. The placement estimate of the hand-built
``rx_clk`` nets was not matched to their routed layers. The congestion
report in ``build/iwb_port/reports`` is from run 1, because run 2 had no
overflow.

7 Outcome
=========

The changed scripts were not taken into the flow, so the partition of the
closing build is still that of record ``port_mac_budget``. A next attempt
would route the hand-built leaves on M4 and M5 under a non-default rule,
estimate them on those layers, and repair hold on the routed partition.
