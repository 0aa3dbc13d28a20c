..
   ==========================================================================
   runs.rst : table of runs
   ==========================================================================

==============
Runs
==============

Each run that decided something is listed in the following table, with its
record. Setup figures are at SS with 5% OCV. Hold before the clock tree is
read at SS with ideal clocks, and after the trial tree at FF after repair
with a 5 ps margin.

=================  ===================  =========  =======  =========  ========  =====  ===========  ==============================
level              stage                WNS (ps)   TNS      hold (ps)  overflow  DRC    area (um2)   record
=================  ===================  =========  =======  =========  ========  =====  ===========  ==============================
iwb_port           synthesis                                                            2,370        port_first_synthesis.rst
iwb_port           detailed placement   +119.5     0        -8.4       0                2,671        port_first_placement.rst
iwb_port           tree, repair trial                       +5.0                        2,897        port_first_placement.rst
=================  ===================  =========  =======  =========  ========  =====  ===========  ==============================
