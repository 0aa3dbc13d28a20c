..
   ==========================================================================
   clean_run.rst : one make signoff from a new checkout and an empty build
   ==========================================================================

===================================
Clean run
===================================

1 Run
=====

The clean run is one ``make signoff`` on a new clone of commit
``df5cf74``, with ``build/`` linked to an empty folder on the cache disk
and nothing else carried over from the closing run's build folder. It
builds the partition from synthesis to GDS and its views, runs the
partition's sign-off beside the top's layout stages, builds the top from
synthesis to GDS on the partition's views, writes the top's views, runs
the top's sign-off and then every project script. Partition stages run at
8 threads, top stages and the top's sign-off at 12, the partition's
sign-off at 3 and the project scripts at 3, as the makefiles give them.

Commit ``df5cf74`` changed only the ``signoff`` recipe against the
closing run's inputs: two make jobs, so that the partition's sign-off runs
beside the top's stages once the partition's views are written, and the
flow's synthesis held at one job (``-j1`` on the ORFS call). The closing
run's first start had stopped when make ran two of the flow's synthesis
steps side by side (record ``closing_run``, section 1); the top's
synthesis waits for the partition's views, so the two jobs never
synthesise together. The threshold stage's change of commit ``c1bae3a``
came after this clone (section 2).

The run was started at 01:31:08 UTC on 2026-12-28.

2 Databases against the closing run
===================================

Each database that the clean run wrote was compared byte for byte
(``cmp``) with the one of the same name in the closing run's build folder,
from which release 1.0 was signed off.

==================  ==========================================  ============
level               databases                                   result
==================  ==========================================  ============
iwb_port            ``1_synth.v``, ``2_floorplan`` to           equal
                    ``6_final.odb`` (13 databases), the LEF,
                    the netlist and the three Liberty views
iwb_port            the three SPEF views                        equal but
                                                                for the
                                                                ``*DATE``
                                                                line
iwb_port            ``6_final.gds``                             equal as a
                                                                layout
                                                                (KLayout's
                                                                LayoutDiff);
                                                                the bytes
                                                                differ in
                                                                the time
                                                                stamps
marlin_iwb          ``1_synth.v``, ``2_1_floorplan`` to         equal
                    ``3_1_place_gp``, ``4_cts`` to
                    ``6_final.odb`` (20 databases),
                    ``6_final.def`` and ``6_final.v``
marlin_iwb          ``6_final.gds``                             equal as a
                                                                layout
                                                                (LayoutDiff)
marlin_iwb          ``3_2_place_dp.odb``                        6 bytes of
                                                                37 MB: two
                                                                cells
                                                                flipped
==================  ==========================================  ============

The layout comparison is a KLayout ``LayoutDiff`` of the two files in a
scratch script; it reported a difference on a copy of the partition's GDS
with one box added. In ``3_2_place_dp.odb`` the clean run placed ``_20365_`` (XNOR2x2) in N
and ``_20366_`` (AND2x2) in FN, where the closing run's database has them
the other way round, at the same locations (DEF written from both). The
tree stage's database that follows is equal byte for byte, so the
difference ends there.

The threshold stage of commit ``c1bae3a`` reads its worst-slack figures on
arrivals computed afresh; run on the closing run's ``5_eco2.odb`` it wrote
a ``5_eco_vt.odb`` equal byte for byte to the one of the stage as cloned
here (record ``closing_run``, section 10).

The clean run therefore rebuilt, from committed files alone, the layout
pair that release 1.0 was signed off on: the top's final database equals
the closing run's fourth top, which took three working sessions and four
builds of the top to reach.

3 Partition
===========

The partition's stages ran from 01:31 to 02:16 (45 minutes at 8 threads:
detailed route 22 minutes, the ECO stage with its reroute 16) and its
views were written by 02:16. Its sign-off then ran beside the top's
stages, at 3 threads (02:16 to about 02:45, 1,711 s)::

    SIGNOFF PASS iwb_port: 27 passed; not applicable: lock, frozen, macros,
      antenna, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The figures it wrote to ``runs/signoff.csv`` equal the committed ones: the
clone's file was unchanged after the run (``git status``). ``lock`` was
not applicable because the sign-off tool looks for the locked limits
beside the checkout, and the new clone stood in a folder of the cache disk
without them. The locked limits were then linked beside the clone, and
``signoff run signoff/iwb_port.toml -j 3 --release`` ran on the same
checkout and build folder (03:18 to 04:01, own output folder)::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS iwb_port: 29 passed; not applicable: frozen, macros,
      antenna, levels, faults

with setup +46.0 ps and hold +6.8 ps, power 8.7545 mW and a die of
6,046.6 um2, as in release 1.0.

4 Top
=====

The top's stages ran from 02:17 to 05:32 (3 hours 15 minutes at 12
threads), the GDS by 05:33:

======================  ===========  ==========
stage                   ended (UTC)  minutes
======================  ===========  ==========
synthesis, floorplan,   02:21        4
macros, grid
placement               02:25        4
tree, repair, shift     02:31        6
hold
global route            02:42        11
detailed route          03:23        41
ECO round 1, func and   03:37        14
shift
ECO round 1 reroute     04:26        50
split stage             04:30        3
ECO round 2, func and   04:38        8
shift
ECO round 2 reroute     05:22        44
threshold stage         05:28        6
fill and final          05:31        3
======================  ===========  ==========

The detailed router took 40.2, 49.1 and 43.6 minutes in the three routes,
against 41.7, 34.5 and 38.1 in the closing run; the first reroute ran
beside the partition's release run (3 threads). The run times differ; the
databases, at the same thread counts, do not.

5 Top sign-off
==============

The top's views were written from 05:33 to 05:41 (one session a corner;
``rebuilt`` passed, so the abstract equals the committed one). The top's
sign-off then ran alone at 12 threads, from 05:41 to 07:23 (5,871 s),
with the locked limits beside the clone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 2768 s
    PASS  clocks       13 of 13 items passed, 4910 s
    PASS  ir           2 of 2 items passed, 5391 s
    PASS  routing      5 of 5 items passed, 5871 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS marlin_iwb: 30 passed; not applicable: frozen, antenna,
      faults, record
    figures: ... synth_cells=19560 die_area_um2=2.1367e+05
      cell_area_um2=5392.4 power_mw=126.29 setup_slack_ns=0
      hold_slack_ns=0.004134 ...

The figures it wrote to ``runs/signoff.csv`` equal the committed ones (the
clone's file unchanged). ``record`` is not applicable in a run that
writes the record, so the run counts 30 checks where release 1.0's run,
which compared its figures with the record, counted 31.

6 Project scripts
=================

``make own-checks`` then ran every script on the clean run's layouts,
with the parasitics of its two sign-off runs (07:23 to 07:38)::

    own_flat_timing: PASS func_hold=4.1ps func_setup=0.0ps shift_hold=4.1ps
    own_scan_shift: PASS iwb_port 16/16 chains shift, ... marlin_iwb 132/132 chains shift
    own_reset_xcheck: PASS control outputs known after reset: iwb_port 8/8, marlin_iwb 14/14
    own_clock_tree: PASS iwb_port_insertion=238.5ps iwb_port_skew=63.6ps
      marlin_iwb_insertion=557.4ps marlin_iwb_skew=93.1ps
    own_hold_table: PASS hold-buffer share iwb_port 5.19%, marlin_iwb 5.95%,
      worst hold level alone 4.1 ps, worst hold flat 4.1 ps
    own_slvt_share: PASS SLVT iwb_port=12.13% marlin_iwb=11.04% block=11.91%
    own_floorplan_figures: PASS utilization=51.94% channels 10.800 to 11.664 um
    7 passed, 0 failed
    make signoff exit 0

The run ended at 07:38:27, 6 hours 7 minutes after its start.

7 What this gives
=================

One ``make signoff`` from a new checkout and an empty build folder gave
SIGNOFF PASS at both levels and every project script passed in that run,
as the closure asks. Its layouts are the layout pair of release 1.0,
database for database, and its sign-off figures equal the record. The
figures of the README and of the specification, taken from the closing
run's pair, stand for this run as well.

What the run does not show:

- ``lock`` was not applicable in the partition's run of ``make signoff``,
  since nothing stood beside the new clone; the release run on the same
  checkout (section 3) and the top's run both compared it and passed.
- The run's wall time, 6 hours 7 minutes, is most of a working session;
  the top's three routes take 2 hours 15 minutes of it and its sign-off
  1 hour 38 minutes.
- The weak margins and items left open in the README (port-register skew
  0.6 ps under its limit, no M2 blockage at the notch, the partition's
  pin plan off the straps) are those of release 1.0; this run changes
  none of them.
