..
   ==========================================================================
   port_area.rst : iwb_port cell area under the planned utilization
   ==========================================================================

===================================
iwb_port area ECO
===================================

1 Cause
=======

The project's floorplan script reads the partition of commit ``b72c231``
at 52.07% utilization against the requirements' 52%: 2,976.0 um2 of cells
and taps on the 75.6 um square core (5,715.4 um2). The shift hold ECO's 21
buffers (about 2.1 um2) and the BUFx4f_R output buffers toward the top
(record ``top_fourth``) brought it there. Both stay: the first holds the
shift hold margin, the second the slew at the top's far pins. To reach
52.00%, 4.05 um2 must go.

Census of the final partition (cells other than fill and decap): 4,353
SDFHx1 (1,586.7 um2), 667 HB4xp67 hold buffers (68.1 um2), 148 BUFx5,
79 BUFx3 and 13 BUFx10 from placement's repair (25.0 um2), 291 BUFx4f
output buffers (33.9 um2), 160 BUFx6f MAC input buffers (23.3 um2).

2 First trial: the resizer's power recovery
===========================================

``repair_timing -recover_power 100 -setup_margin 30 -skip_vt_swap`` in a
scratch session:

* on the final database it stopped with signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` from ``swapMaster`` (the routed
  database has no incremental global route);
* on the global-routed database with the routed extraction (as the ECO
  stage reads them) it resized 1,312 cells for 21.8 um2 (-0.7%), but 265
  of them were the BUFx4f_R output buffers (to BUFx2) and 96 the BUFx6f
  MAC input buffers, whose sizes the top's slew and the MAC budget set;
  worst hold at FF fell from 9.0 to 5.7 ps and setup to 29.5 ps. The
  session then stopped with signal 11 in
  ``sta::ArrivalVisitor::enqueueRefPinInputDelays`` on reading the shift
  SDC.

Not taken: it changes the cells that shape the partition's timing view and
takes hold under the partition's 10 ps margin.

3 Second trial: an area stage of the project's own
==================================================

``flow/iwb_port/eco_area.tcl`` (commit ``1a92640``), a session of its own
between the ECO's extraction and the ECO: on the global-routed database with
the routed extraction, in the functional mode,

* each HB4xp67 hold buffer, the most hold slack first, takes the smallest
  hold buffer (HB1xp67 to HB3xp67) that keeps 15 ps of hold through its
  output;
* then each data buffer (BUFx3 to BUFx10, clock nets left out), the most
  setup slack first, takes the smallest buffer that keeps 30 ps of setup,
  15 ps of hold and 200 ps of slew at its loads;
* only cells with no port in their fan-in start points or fan-out end
  points change, so that the paths of the timing view keep their cells;
* it stops at 51.85%, which leaves room for the shift ECO's buffers.

The ECO session applies the list after its shift hold repair and takes a
swap back where shift hold through its output would fall below 10 ps.
Two sessions, since a second SDC read into one session stopped OpenROAD
(signal 11, above, with either mode read first).

On the partition of commit ``b72c231`` (4 threads):

================================  ====================================================
figure                            value
================================  ====================================================
hold buffers made smaller         123 of 667 (544 on port paths)
data buffers made smaller         93 of 691
area                              2,974.45 to 2,967.00 um2 (-7.45)
utilization before the shift ECO  52.043% to 51.913%
setup WNS at SS, fresh session    57.6 to 36.7 ps
hold WNS SS / TT / FF, func       +32.3 / +17.6 / +9.0 ps, unchanged
shift mode, ECO session           216 swaps kept, none taken back; hold +10.1 ps at FF
================================  ====================================================

With the shift ECO's 2.1 um2 the partition would stand at about 51.95%.
In the area session, OpenROAD's worst setup slack read -300.6 ps after the
swaps, where a fresh session with the same swaps read +36.7 ps: the same
in-session misreading after ``swapMaster`` as in the top's threshold stage
(record ``top_sixth``, section 3). The stage therefore reports no setup
figure after its swaps. The trial's detailed route was stopped in its first
pass (5,016 violations at 50%),
since the same stage runs in the closing build (record ``closing_run``).

4 Why it is not in the signed-off layout
========================================

The partition's timing views change with any partition layout change, and
the top's make takes them as inputs of every top stage, synthesis included.
Adopting the area stage therefore rebuilds the top from synthesis, which
with both sign-off runs takes longer than the rest of a session. It is
built in the closing run instead.
