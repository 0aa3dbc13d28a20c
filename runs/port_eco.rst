..
   ==========================================================================
   port_eco.rst : iwb_port shift hold repaired from the routed extraction
   ==========================================================================

===============================================
iwb_port shift hold from the routed extraction
===============================================

1 Cause
=======

The partition of commit ``a01d444`` failed its sign-off on shift hold
alone, -9.3 ps at FF on 5 endpoints behind the gated ``rx_clk`` branches
of the FIFO entries (record ``top_fourth``, section 4). The shift-hold stage
repairs on global routes with a 12 ps margin, and those branches came out
about 21 ps later once routed. A 30 ps margin on the global routes made
repair give up (record ``port_shift4``).

2 What was built
================

A stage after the detailed route, ``make views-port`` at 8 threads from the
detailed route's database (commit ``b72c231``):

* ``eco_extract.tcl`` extracts the routed partition in a session of its
  own, since ``extract_parasitics`` drops the router's patches from the
  session's block.
* ``eco.tcl`` reads that SPEF into the global-routed database (the nets
  that the repair leaves alone have the same names and pins), reads the
  shift SDC, repairs hold to a 10 ps margin with the SLVT delay cells,
  legalizes the new cells alone, gives them guides, and routes the
  partition again from the guides, as the detailed route stage does.

Two earlier forms of the stage, edited on the routed database, failed and
were not kept:

* With an 8 ps margin (14 buffers), the router, started on the routed
  database, stopped with::

      [ERROR DRT-1231] Pin fifo.entry\[1\].stored\[43\]$_DFF_P_/SI does not have access point

  on a flop that the repair had not touched. Every signal wire was then
  routed again from the guides, which left 10 violations (clock nets
  against the rails on M1 and M2, two shorts) after 64 iterations.
* With a 10 ps margin (21 buffers) and the named pin's net released before
  each new start, the router stopped on the same pin again; the run was
  stopped.

3 Results
=========

The stage's own reading, shift hold WNS on the routed extraction:

==========================  =========  =========  =========
                            SS         TT         FF
==========================  =========  =========  =========
routed, before the ECO      +9.8 ps    +0.9 ps    -6.4 ps
ECO view, 21 buffers        +32.3 ps   +17.7 ps   +10.1 ps
routed again, extracted     +32.2 ps   +17.9 ps   +10.2 ps
==========================  =========  =========  =========

Sign-off had read -9.3 ps at FF on the partition before the stage, where
this session read -6.4 ps; the margin of 10 ps allows for that difference.
The route from the guides ended with 0 violations (6,925 at the first
iteration, as the detailed route stage's 6,827). The final stage reads
setup +54.2 ps at SS (was +57.6 ps), functional hold +32.2 / +17.9 /
+10.2 ps at SS / TT / FF, cell area 2,949.0 um2 (was 2,947.6 um2) and
hold buffers 5.36% of it.

4 Sign-off
==========

``signoff run signoff/iwb_port.toml -j 3 --record`` (the command of
``make signoff-port``; the target itself would have rebuilt the ECO stage,
whose stamp the top's ECO change to ``flow/marlin_iwb/eco_procs.tcl`` had
renewed, on a layout that the change does not touch) ran twice on this
layout. The first run failed on slack only, with the two pending rows of
shift hold that no longer failed::

    fail pending/hold/shift/TT: nothing fails under the pending row iwb_port:slack:hold/shift/TT: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row iwb_port:slack:hold/shift/FF: remove the row

With the rows removed and the renewed views committed (commit ``b696920``),
the second gave::

    PASS  slack        36 of 36 items passed
    SIGNOFF PASS iwb_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Hold at sign-off: +32.2 / +17.9 / +10.2 ps in ``func`` and +32.2 / +17.9 /
+7.4 ps in ``shift`` at SS / TT / FF; setup +54.3 ps at SS; power 8.76 mW;
IR drop 0.15%.
