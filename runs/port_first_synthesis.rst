..
   ==========================================================================
   port_first_synthesis.rst : iwb_port cell counts for each merge alignment
   ==========================================================================

====================================
iwb_port first synthesis
====================================

The first synthesis of the partition decided ``MERGE_ALIGN``. It ran ORFS
synthesis (``make synth-trial``) on the committed partition RTL with the
shared settings of ``flow/synth/asap7.mk``: ``CORNER`` = WC, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS`` = ``-noabc``, ``ASAP7_USE_VT`` = LVT RVT
SLVT, flat, and DFFHQx4 and the HB delay cells among the cells kept out.
``MERGE_ALIGN`` was overridden for this trial only, through
``VERILOG_TOP_PARAMS``.

Results
=======

The counts from each run's ``synth_stat.txt`` are given in the following
table. They are taken before scan insertion.

===========  ======  ===========  =====
alignment    cells   area (um2)   flops
===========  ======  ===========  =====
1 byte       16,948  2,370        4,391
2 bytes      16,560  2,330
4 bytes      16,158  2,300
===========  ======  ===========  =====

Yosys reported::

    MERGE_ALIGN 1      16948 2.37E+03 cells
    MERGE_ALIGN 2      16560 2.33E+03 cells
    MERGE_ALIGN 4      16158  2.3E+03 cells

Decision
========

The count at 1 byte is under 20,000, so ``MERGE_ALIGN`` stays at 1 and the
RTL is unchanged. The planned partition size becomes 16,948 cells. The 4,391
flops include two with an asynchronous clear, which belong to the reset
synchronizer. Each run took about 20 s.
