..
   ==========================================================================
   clean_run_85ef7f9.rst : make signoff of commit 85ef7f9, stopped at top repair
   ==========================================================================

===================================
Clean run of commit 85ef7f9
===================================

1 Run
=====

One ``make signoff`` ran on a new clone of commit ``85ef7f9`` beside the
locked limits, with ``build/`` linked to an empty folder, from 16:51 UTC on
2026-12-29. It built the partition from synthesis to GDS, wrote its views,
and ran the partition's sign-off beside the top's first stages.

2 Partition
===========

The partition came out equal in every sign-off figure to the layout of
commit ``c669daf`` (runs ``port_rate``): 16,775 synthesized cells,
2,928.7 um2 of cells on 5,715.4 um2 of core (51.71%), IR drop 0.156%,
power 8.616 mW, mutants 29 of 30 and 20 of 20. Its sign-off gave::

    SIGNOFF PASS iwb_port: 28 passed; not applicable: frozen, macros,
    antenna, levels, faults, record

``lock`` compared the locked limits and passed (2 of 2), and ``rebuilt``
passed on the views committed at ``4fde47e``.

3 Top
=====

The top stopped in its repair stage, two minutes in, during hold repair::

    [INFO RSZ-0046] Found 2396 endpoints with hold violations.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_port0/evt_packet'.

The only load of ``u_port0/evt_packet`` is one of the stage's halfway
buffers (``output_buffer_*``), which are held during timing repair. On the
new partition's models that net's path to ``u_stage0/events[1]`` missed hold
by 3.1 ps at FF, the repair picked the partition pin as the driver to
buffer, and every load was held. The repair stage now holds the nets from
the partition pins into the halfway buffers as well (commit ``389578e``).
Run again on this run's tree database with that change, hold repair
finished at +8.0 ps with 2,195 buffers, 4.35% of cell area.

With no top, ``signoff-top`` and the project's scripts failed. The run
ended at 18:27 UTC with ``make signoff`` returning 2. No sign-off of the top
and no script result of this run stands.
