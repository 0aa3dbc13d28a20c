..
   ==========================================================================
   top_sixth.rst : marlin_iwb sixth build, ECO split and threshold stages
   ==========================================================================

===================================
marlin_iwb sixth build
===================================

1 Cause
=======

The fifth build (record ``top_fifth``) failed its sign-off on setup
(-46.2 ps at three of bus 0's bus registers), hold (-1.4 ps at FF on one of
bus 1's scan hops) and slew (329.8 ps at ``_26870_/C``). Each miss was made
by the second ECO round's reroute, which routes every signal wire again from
the guides. The worst setup path and the slew pin share one net, whose
history on the fifth build's databases reads as follows.

* ``wire28844`` (BUFx12f) was inserted by the first round's slew repair.
  After that round's reroute the net carried 37.4 fF in the extraction
  (``5_eco.spef``): 87 um of pin distance, routed 180 um long, 166 um of
  it on M2 and M3 (``6_final.def``).
* The second round upsized its load ``_26870_`` from AO221x1 (SL) to
  AO221x2 (L). The changed pin released the net to the placement estimate,
  18.8 ps of wire delay, on which the round met setup.
* The reroute gave the net 38.0 fF and 109.6 ps of wire delay again: the
  load saw 324.1 ps of slew, and the path missed by 46.2 ps.

On the fifth build's final layout, the flow's wire estimate and the
extraction agree on average for long nets (mean worst-pin wire delay of
nets of 80 to 120 um pin distance: 30.4 ps estimated, 29.7 ps extracted,
4,537 nets), but 85 nets read more than twice their estimate plus 20 ps,
all of them detoured on the lower layers. An estimate cannot see a detour,
and a stronger driver does not mend a resistive wire.

Two attempts at keeping the wires of untouched nets in the detailed route
failed on this database (``5_eco2_shift.odb``, 7 threads), as the earlier
one had (record ``top_eco``, attempt 2):

* only the changed nets without wires: the router's first pass stood at
  360,554 violations at 10% (3 min 41 s, 19.7 GB), and was stopped;
* the guides of every wired net cleared as well (``dbNet clearGuides``),
  so that track assignment saw only the 501 changed nets (6,807 wires
  against 357,625): 360,586 violations at 10%, stopped.

The router reads the kept wires as violations of its own, whatever the
guides say; the full reroute from the guides therefore stays.

2 What was built
================

Two stages around the second round, with the flow of this commit; the
first round's result (``5_eco.odb`` of the fifth build) is kept, since
nothing before it changed.

* ``eco_split.tcl``, between the rounds: each signal net whose extracted
  slew at any load exceeds 230 ps at SS (80% of the limit, less a tenth for
  the load that the second round's sizing may add) gets a BUFx4f_R halfway
  between its driver and its loads, before the second round judges it.
* ``eco_vt.tcl``, after the second round's reroute: the routed layout is
  extracted and judged at SS, TT and FF, and only threshold flavours
  change. ASAP7's L, R and SL cells share one layout, so no wire changes
  and the extraction stays valid. Each cell on a path under 3 ps of setup
  slack at SS goes one flavour faster unless hold through its output, the
  worst of every corner, falls below 5 ps (or below its value before);
  then each path under 3 ps of hold slack at any corner gets its cell with
  the most setup slack one flavour slower, unless setup through that
  output falls below 5 ps. Paths ending at a lockup latch that borrows
  time read exactly zero slack and are skipped.

Trials of ``eco_vt.tcl`` on the fifth build's final route
(``5_eco2.odb``, 3 to 6 threads). The third, with the stage as committed,
read its extraction from the file that a session of its own had written,
and its figures after the swaps equal those of a fresh session on the
written database (SDC read, extraction read for SS, TT and FF, SDC read
again, as the final stage does):

==================  ==============  ==============
figure              before          after
==================  ==============  ==============
setup WNS, SS       -46.2 ps        0.0 ps (TNS 0)
hold WNS, SS        +16.1 ps        +24.3 ps
hold WNS, TT        +7.9 ps         +17.3 ps
hold WNS, FF        -1.4 ps         +3.8 ps
swaps               --              23 faster, 2 slower
==================  ==============  ==============

The worst path of the fifth build (``u_bus0.g_copy[5].u_copy/read_valid[0]``
to ``u_bus0.bus_cell_n[424]``) read +68.5 ps after the swaps. The first two
trials extracted in their own session. After their swaps that session read
setup -406.2 and -334.9 ps at SS, where report_checks in the same session
and a fresh session found no path that misses; a session that read the
extraction from its file and made the same swaps read 0.0 ps. The stage
therefore reads an extraction made by ``eco_vt_extract.tcl`` in a session
of its own, which also keeps the router's patches in the database that it
writes (extraction drops them from its session's block, record
``port_eco``). A fresh session that read the SDC only before the
extraction read hold +10.0 ps at TT and +1.9 ps at FF on the same layout:
the SDC places its port budgets from the arrivals when it is read, so
every reading here reads it again after the extraction.
