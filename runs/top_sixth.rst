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

Two stages around the second round, with the flow of commit ``2e28c00``; the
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

3 Results
=========

``make gds-top image-top`` at 12 threads on commit ``2e28c00``, from the
fifth build's first ECO round (``5_eco.odb``; every stage before it is
unchanged). The split stage buffered 313 nets, among them four scan input
nets that reached ``u_port4``'s pins with 507 to 724 ps of slew at SS. The
flow's figures at each step, as in record ``top_fifth``:

=============================  =========  =====================  ===============  ============
step                           setup WNS  hold WNS SS / TT / FF  skew, latest     hold buffers
=============================  =========  =====================  ===============  ============
round 1, rerouted (fifth)      -69.3 ps   +16.6 / +5.7 / -18.0   112.3, 568.3 ps  6.08%
split, round 2 before repair   -67.6 ps   +16.8 / -2.9 / -19.6   111.8, 567.6 ps  6.04%
round 2, ECO view              0.0 ps     +20.8 / +15.5 / +10.0  111.8, 567.6 ps  6.15%
round 2, rerouted              -18.8 ps   +19.8 / +8.2 / -1.1    108.3, 568.2 ps  6.15%
threshold ECO, final           0.0 ps     +21.9 / +15.7 / +3.6   108.3, 568.2 ps  6.15%
=============================  =========  =====================  ===============  ============

The second round's slew repair found 1 violation (67 on the fifth build).
Its reroute lost 18.8 ps of setup (46.2 ps on the fifth build), again on
bus 0's select copies to its bus registers, and 11.1 ps of hold at FF. The
threshold stage made 67 cells one flavour faster and 2 slower (SLVT share
10.7% to 10.8%); the final stage, which extracts and reads the layout
afresh, reads setup met with no negative slack, hold +3.6 ps at FF and no
slew, load or fanout violation (``final_drv.rpt`` empty). The final
database has 37,005 cells and 5,373.8 um2 of cell area; the SRAM clock
pins lead the register mean by 46.3 ps at SS and 45.1 ps at FF. Every route
ended with no violation.

The first make run of this build read the fifth build's extraction in the
threshold stage: the change that adds its extraction session had been made
to ``top.mk`` after make had read it. Its swaps were made on the wrong
wires, and its final stage read setup -18.8 ps. The stage was run again by
make with its extraction (the result above).

Open weakness: in the threshold stage's own session, the worst setup slack
at SS read -991.3 ps after its setup swaps and -1,041.3 ps at its end,
where its own path search found no path under 3 ps, report_checks in the
session found none, and a fresh session that read the same extraction and
made the same 69 swaps read 0.0 ps, as the final stage does. The cause was
not found. The stage's figures after its swaps are therefore not used;
the final stage's and sign-off's are.

4 Sign-off
==========

``make signoff-top`` (handoff, then ``signoff run`` recorded, 12 threads,
01:40 to 04:02 UTC)::

    FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row marlin_iwb:electrical:slew/*: remove the row
    FAIL  slack        42 of 45 items passed
        fail pending/setup/func/SS: nothing fails under the pending row marlin_iwb:slack:setup/func/SS: remove the row
        fail pending/hold/func/FF: nothing fails under the pending row marlin_iwb:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row marlin_iwb:slack:hold/shift/FF: remove the row
    PASS  clocks       13 of 13 items passed
    FAIL  levels       0 of 1 items passed
        fail iwb_port: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL marlin_iwb (not signed off): 27 passed; failed: slack, electrical, levels

Setup is 0.0 ps at SS (+33.6 ps at TT, +97.5 ps at FF), hold +21.9,
+15.7 and +3.6 ps in ``func`` and +26.6, +15.7 and +7.4 ps in ``shift``, and
no pin is over the slew limit. IR drop is 0.74% on VDD and 1.56% on VSS;
power 56.4 mW on the workload at TT (see the integration notes, section 8,
on its difference from the fifth build's 126.4 mW). The three pending rows
were removed. ``levels`` failed because the top's make had streamed the
partition's GDS again (same layout, new file) after the partition's last
recorded run; ``make signoff-port NUM_CORES=3`` (recorded, 02:27 to 03:23
UTC) then gave SIGNOFF PASS iwb_port with 28 checks on that file, and a
second top run (``signoff run signoff/marlin_iwb.toml -j 12 --record --out
build/signoff/marlin_iwb_rerun``, from 03:44 UTC) was started.

The project's scripts on these layouts (``make own-<script>``, 3 threads,
on the first top run's parasitics): scan shift, four-state reset, SLVT
share (10.83% at the top), flat timing (setup met, hold +3.4 ps worst, at
the top at FF) and the hold table (shares 5.36% and 6.29%) pass; the clock
tree reads 569.2 ps of insertion (met) and 101.0 ps of skew at SS, 102.0 ps
at FF (fail; 108.3 ps on the fifth build), from ``u_stage4/u_ram.beat0``'s
clock pin to ``u_port2``'s latest flop at SS and to
``u_stage4/cfg_merge_wait[5]`` at FF; utilization reads 52.07% (fail).
Scan shift first failed on its input (``iwb_port: final netlist missing``):
the partition's sign-off netlist was older than its final database, which
the partition's make had written again, unchanged, at the start of this
session; it passed after the partition's sign-off ran again.

==============================  ======================  ======================
sign-off item                   fifth build             sixth build
==============================  ======================  ======================
setup at registers, SS          -46.2 ps, 3 endpoints   0.0 ps, none negative
hold, func and shift            -1.4 ps at FF           +3.6 ps at FF
slew at SS                      1 pin, 329.8 ps         met
IR drop VDD / VSS               0.89% / 1.26%           0.74% / 1.56%
own clock tree, SS              108.3 ps, 569.1 ps      101.0 ps, 569.2 ps
own flat setup / hold           -46.2 / -1.4 ps         met / +3.4 ps
own hold buffers, top           6.33%                   6.29%
==============================  ======================  ======================

5 What the next build should take
=================================

The block skew misses by 1.0 ps at SS and 2.0 ps at FF, at the earliest
SRAM clock pins. The threshold stage can slow the earliest SRAM feed
buffers (BUFx12, one per three SRAMs) by one flavour without moving a wire,
which raises those pins by a few picoseconds; their hold and the read
paths' setup are then judged by the same stage.

6 Second sign-off run
=====================

With the three pending rows removed (commit ``37b4629``) and the
partition's sign-off recorded on its current GDS, ``signoff run
signoff/marlin_iwb.toml -j 12 --record --out
build/signoff/marlin_iwb_rerun`` (recorded, 03:44 to 05:59 UTC) on the same
layout gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS marlin_iwb: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal the first run's, except power: 126.5 mW on the
workload at TT, 99.6 mW of it in macros, which is the first run's 29.6 mW
of SRAMs plus eight times the partition's 8.76 mW; with ``levels`` failed,
the first run had counted no partition power. The project's scripts were
run on the first run's parasitics of the same layout (section 4).
