..
   ==========================================================================
   port_shift4.rst : iwb_port shift hold margin, a failed attempt
   ==========================================================================

=====================================
iwb_port shift hold on a wider margin
=====================================

1 Cause
=======

The partition rebuilt on commit ``a01d444`` (output buffers toward the top
of BUFx4f_R) failed its sign-off (``make signoff-port``, recorded) on shift
hold alone::

    fail hold/shift/TT: -0.002088 ns (at least 0), scan_in[8] to fifo.entry[4].stored[60]$_DFF_P_/SI; 1 of 4406 endpoints miss
    fail hold/shift/FF: -0.009294 ns (at least 0), scan_in[8] to fifo.entry[4].stored[60]$_DFF_P_/SI; 5 of 4406 endpoints miss

In the sign-off report the capturing flop hangs behind the gated branch of
FIFO entry 4 (``rx_gates1608``, ``entry[4].gate``, ``rx_gate5_middle``,
``rx_gate5_leaf_8``) at 139.4 ps at FF, and the input's reference register,
``fifo.write_side.write_pointer[0]``, on the plain branch at 106.5 ps. The
second endpoint is a synchronizer's first stage on ``rx_clk`` fed from
``fifo.enable_core`` on ``clk_core``. The shift-hold stage repairs on global
routes with a 12 ps margin, so these paths lost about 21 ps between the
global routes and the extraction of the routed partition.

2 Attempt
=========

Branch ``port-shift4``: the shift-hold stage's margin raised from 12 to
30 ps (the 21 ps lost and the 5 ps that a partition keeps for flat timing),
built from synthesis in its own folder at 3 threads. The repair gave up::

    [INFO RSZ-0046] Found 4123 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    shift hold WNS at SS: 16.1 ps
    shift hold WNS at TT: 11.1 ps
    shift hold WNS at FF: 3.3 ps

With 4,123 of the scan chain's links inside the margin, the repair
inserted 5 buffers and left the worst path at +3.3 ps at FF on the global
routes, below what the 12 ps margin gave. The build was stopped after this
stage and the branch is not merged.

3 What stands
=============

The miss stays in ``signoff/pending``. A fix belongs either in the tree,
so that the gated rx_clk branches come out as estimated, or in a repair
on the routed partition's extraction, limited to the paths that miss, as
the top's ECO stage does. Neither is built.
