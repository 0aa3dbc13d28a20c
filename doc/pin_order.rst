..
   ==========================================================================
   pin_order.rst : pin order of both levels, from the final layouts
   ==========================================================================

====================
Marlin-IWB pin order
====================

This file is written by ``scripts/pin_order.py`` through ``make pin-order``,
from the final DEF of each level, and is not edited by hand. The clock domain
of each pin is the clock of its external delays in the ``func`` constraints of
the hand-off views. A pin with no such delay is a clock, a constant scan
control, a scan pin timed only in ``shift``, or an asynchronous reset.

Each row of the tables is one pin, or a run of bits of one bus that lie next
to each other in bit order. Positions are the pin centres along the edge, in
um from the block's origin, and every pin of the layout is counted once.

1 Top ``marlin_iwb``
====================

The layout of ``marlin_iwb`` has 2623 pins, 2621 signal pins on 6 edges and 2
supply pins. Its outline runs through (0.000, 0.000), (462.240, 0.000),
(462.240, 231.120), (231.120, 231.120), (231.120, 462.240), (0.000, 462.240)
um, counterclockwise from the south-west corner. The edges hold the interfaces
in the following table, each with its pin count, in order along the edge.

==========================  ====  ================================================================
edge                        pins  interfaces, in order
==========================  ====  ================================================================
South edge                  556   ``rx0`` (139), ``rx1`` (139), ``rx2`` (139), ``rx3`` (139)
East edge of the south leg  1114  ``wb0`` (557), ``wb1`` (557)
Notch, south side           33    ``clk`` (1), ``rst`` (1), ``fp0`` (15), ``fp1`` (15), ``fp`` (1)
Notch, west side            268   ``clk`` (1), ``rst`` (1), ``scan`` (266)
North edge of the west leg  94    ``ahb`` (94)
West edge                   556   ``rx4`` (139), ``rx5`` (139), ``rx6`` (139), ``rx7`` (139)
==========================  ====  ================================================================

1.1 South edge, y = 0.000
-------------------------

The pins on the south edge are listed from west to east in the following
table.

===================  =====  =========  ================  =====  =========  =======  ==============
pins                 count  direction  clock domain      layer  from (um)  to (um)  pitch (um)
===================  =====  =========  ================  =====  =========  =======  ==============
``rx0_data[127:0]``  128    input      rx0_clk           M5     82.956     95.244   0.096 to 0.144
``rx0_empty[3:0]``   4      input      rx0_clk           M5     95.340     95.628   0.096
``rx0_err``          1      input      rx0_clk           M5     95.724
``rx0_eop``          1      input      rx0_clk           M5     95.820
``rx0_sop``          1      input      rx0_clk           M5     95.916
``rx0_valid``        1      input      rx0_clk           M5     96.012
``rx0_pause``        1      output     rx0_clk           M5     96.108
``rx0_rst_n``        1      input      asynchronous      M5     96.204
``rx0_clk``          1      input      clock of rx0_clk  M5     96.300
``rx1_data[127:0]``  128    input      rx1_clk           M5     172.380    184.668  0.096 to 0.144
``rx1_empty[3:0]``   4      input      rx1_clk           M5     184.764    185.052  0.096
``rx1_err``          1      input      rx1_clk           M5     185.148
``rx1_eop``          1      input      rx1_clk           M5     185.244
``rx1_sop``          1      input      rx1_clk           M5     185.340
``rx1_valid``        1      input      rx1_clk           M5     185.436
``rx1_pause``        1      output     rx1_clk           M5     185.532
``rx1_rst_n``        1      input      asynchronous      M5     185.628
``rx1_clk``          1      input      clock of rx1_clk  M5     185.724
``rx2_data[127:0]``  128    input      rx2_clk           M5     261.804    274.092  0.096 to 0.144
``rx2_empty[3:0]``   4      input      rx2_clk           M5     274.188    274.476  0.096
``rx2_err``          1      input      rx2_clk           M5     274.572
``rx2_eop``          1      input      rx2_clk           M5     274.668
``rx2_sop``          1      input      rx2_clk           M5     274.764
``rx2_valid``        1      input      rx2_clk           M5     274.860
``rx2_pause``        1      output     rx2_clk           M5     274.956
``rx2_rst_n``        1      input      asynchronous      M5     275.052
``rx2_clk``          1      input      clock of rx2_clk  M5     275.148
``rx3_data[127:0]``  128    input      rx3_clk           M5     351.228    363.516  0.096 to 0.144
``rx3_empty[3:0]``   4      input      rx3_clk           M5     363.612    363.900  0.096
``rx3_err``          1      input      rx3_clk           M5     363.996
``rx3_eop``          1      input      rx3_clk           M5     364.092
``rx3_sop``          1      input      rx3_clk           M5     364.188
``rx3_valid``        1      input      rx3_clk           M5     364.284
``rx3_pause``        1      output     rx3_clk           M5     364.380
``rx3_rst_n``        1      input      asynchronous      M5     364.476
``rx3_clk``          1      input      clock of rx3_clk  M5     364.572
===================  =====  =========  ================  =====  =========  =======  ==============

1.2 East edge of the south leg, x = 462.240
-------------------------------------------

The pins on the east edge of the south leg are listed from south to north in
the following table.

===================  =====  =========  ============  =====  =========  =======  ==============
pins                 count  direction  clock domain  layer  from (um)  to (um)  pitch (um)
===================  =====  =========  ============  =====  =========  =======  ==============
``wb0_valid``        1      output     clk_core      M4     6.588
``wb0_bank[0:2]``    3      output     clk_core      M4     6.780      7.164    0.192
``wb0_row[0:12]``    13     output     clk_core      M4     7.356      9.708    0.192 to 0.240
``wb0_hdr[0:27]``    28     output     clk_core      M4     9.900      15.180   0.192 to 0.240
``wb0_data[0:511]``  512    output     clk_core      M4     15.372     115.452  0.192 to 0.240
``wb1_valid``        1      output     clk_core      M4     115.644
``wb1_bank[0:2]``    3      output     clk_core      M4     115.836    116.268  0.192 to 0.240
``wb1_row[0:12]``    13     output     clk_core      M4     116.460    118.812  0.192 to 0.240
``wb1_hdr[0:27]``    28     output     clk_core      M4     119.004    124.284  0.192 to 0.240
``wb1_data[0:511]``  512    output     clk_core      M4     124.476    224.556  0.192 to 0.240
===================  =====  =========  ============  =====  =========  =======  ==============

1.3 Notch, south side, y = 231.120
----------------------------------

The pins on the notch's south side are listed from west to east in the
following table.

=================  =====  =========  =================  =====  =========  =======  ==============
pins               count  direction  clock domain       layer  from (um)  to (um)  pitch (um)
=================  =====  =========  =================  =====  =========  =======  ==============
``clk_core``       1      input      clock of clk_core  M5     233.100
``rst_core_n``     1      input      asynchronous       M5     235.116
``fp0_valid``      1      input      clk_core           M5     408.972
``fp0_row[0:12]``  13     input      clk_core           M5     410.508    429.084  1.536 to 1.584
``fp0_used``       1      output     clk_core           M5     430.620
``fp1_valid``      1      input      clk_core           M5     432.204
``fp1_row[0:12]``  13     input      clk_core           M5     433.740    452.316  1.536 to 1.584
``fp1_used``       1      output     clk_core           M5     453.852
``fp_phase``       1      input      clk_core           M5     455.436
=================  =====  =========  =================  =====  =========  =======  ==============

1.4 Notch, west side, x = 231.120
---------------------------------

The pins on the notch's west side are listed from south to north in the
following table.

====================  =====  =========  ====================  =====  =========  =======  ==============
pins                  count  direction  clock domain          layer  from (um)  to (um)  pitch (um)
====================  =====  =========  ====================  =====  =========  =======  ==============
``clk_fab``           1      input      clock of clk_fab      M4     233.100
``rst_fab_n``         1      input      asynchronous          M4     235.116
``scan_en``           1      input      constant              M4     255.516
``scan_mode``         1      input      constant              M4     256.236
``scan_in[0:8]``      9      input      rx0_test, shift only  M4     257.004    263.052  0.720 to 0.768
``scan_in[9:15]``     7      input      clk_test, shift only  M4     263.772    268.332  0.720 to 0.768
``scan_in[16:24]``    9      input      rx1_test, shift only  M4     269.052    275.100  0.720 to 0.768
``scan_in[25:31]``    7      input      clk_test, shift only  M4     275.868    280.380  0.720 to 0.768
``scan_in[32:40]``    9      input      rx2_test, shift only  M4     281.148    287.196  0.720 to 0.768
``scan_in[41:47]``    7      input      clk_test, shift only  M4     287.916    292.476  0.720 to 0.768
``scan_in[48:56]``    9      input      rx3_test, shift only  M4     293.196    299.244  0.720 to 0.768
``scan_in[57:63]``    7      input      clk_test, shift only  M4     300.012    304.524  0.720 to 0.768
``scan_in[64:72]``    9      input      rx4_test, shift only  M4     305.292    311.292  0.720 to 0.768
``scan_in[73:79]``    7      input      clk_test, shift only  M4     312.060    316.572  0.720 to 0.768
``scan_in[80:88]``    9      input      rx5_test, shift only  M4     317.340    323.388  0.720 to 0.768
``scan_in[89:95]``    7      input      clk_test, shift only  M4     324.156    328.668  0.720 to 0.768
``scan_in[96:104]``   9      input      rx6_test, shift only  M4     329.436    335.436  0.720 to 0.768
``scan_in[105:111]``  7      input      clk_test, shift only  M4     336.204    340.716  0.720 to 0.768
``scan_in[112:120]``  9      input      rx7_test, shift only  M4     341.484    347.532  0.720 to 0.768
``scan_in[121:131]``  11     input      clk_test, shift only  M4     348.252    355.836  0.720 to 0.768
``scan_out[0:131]``   132    output     clk_core              M4     356.556    455.388  0.720 to 0.768
====================  =====  =========  ====================  =====  =========  =======  ==============

1.5 North edge of the west leg, y = 462.240
-------------------------------------------

The pins on the north edge of the west leg are listed from west to east in the
following table.

====================  =====  =========  ============  =====  =========  =======  ==============
pins                  count  direction  clock domain  layer  from (um)  to (um)  pitch (um)
====================  =====  =========  ============  =====  =========  =======  ==============
``ahb_haddr[0:11]``   12     input      clk_fab       M5     6.540      17.004   0.912 to 0.960
``ahb_hburst[0:2]``   3      input      clk_fab       M5     17.916     19.836   0.960
``ahb_hmastlock``     1      input      clk_fab       M5     20.796
``ahb_hprot[0:3]``    4      input      clk_fab       M5     21.756     24.588   0.912 to 0.960
``ahb_hrdata[0:31]``  32     output     clk_fab       M5     25.548     55.020   0.912 to 0.960
``ahb_hready``        1      input      clk_fab       M5     55.980
``ahb_hreadyout``     1      output     clk_fab       M5     56.940
``ahb_hresp``         1      output     clk_fab       M5     57.900
``ahb_hsel``          1      input      clk_fab       M5     58.860
``ahb_hsize[0:2]``    3      input      clk_fab       M5     59.820     61.692   0.912 to 0.960
``ahb_htrans[0:1]``   2      input      clk_fab       M5     62.652     63.612   0.960
``ahb_hwdata[0:31]``  32     input      clk_fab       M5     64.572     94.044   0.912 to 0.960
``ahb_hwrite``        1      input      clk_fab       M5     95.004
====================  =====  =========  ============  =====  =========  =======  ==============

1.6 West edge, x = 0.000
------------------------

The pins on the west edge are listed from south to north in the following
table.

===================  =====  =========  ================  =====  =========  =======  ==============
pins                 count  direction  clock domain      layer  from (um)  to (um)  pitch (um)
===================  =====  =========  ================  =====  =========  =======  ==============
``rx4_clk``          1      input      clock of rx4_clk  M4     8.940
``rx4_rst_n``        1      input      asynchronous      M4     9.180
``rx4_pause``        1      output     rx4_clk           M4     9.420
``rx4_valid``        1      input      rx4_clk           M4     9.660
``rx4_sop``          1      input      rx4_clk           M4     9.900
``rx4_eop``          1      input      rx4_clk           M4     10.188
``rx4_err``          1      input      rx4_clk           M4     10.428
``rx4_empty[0:3]``   4      input      rx4_clk           M4     10.668     11.388   0.240
``rx4_data[0:127]``  128    input      rx4_clk           M4     11.628     42.924   0.240 to 0.288
``rx5_clk``          1      input      clock of rx5_clk  M4     97.500
``rx5_rst_n``        1      input      asynchronous      M4     97.740
``rx5_pause``        1      output     rx5_clk           M4     97.980
``rx5_valid``        1      input      rx5_clk           M4     98.220
``rx5_sop``          1      input      rx5_clk           M4     98.460
``rx5_eop``          1      input      rx5_clk           M4     98.748
``rx5_err``          1      input      rx5_clk           M4     98.988
``rx5_empty[0:3]``   4      input      rx5_clk           M4     99.228     99.948   0.240
``rx5_data[0:127]``  128    input      rx5_clk           M4     100.188    131.484  0.240 to 0.288
``rx6_clk``          1      input      clock of rx6_clk  M4     186.060
``rx6_rst_n``        1      input      asynchronous      M4     186.300
``rx6_pause``        1      output     rx6_clk           M4     186.540
``rx6_valid``        1      input      rx6_clk           M4     186.780
``rx6_sop``          1      input      rx6_clk           M4     187.020
``rx6_eop``          1      input      rx6_clk           M4     187.308
``rx6_err``          1      input      rx6_clk           M4     187.548
``rx6_empty[0:3]``   4      input      rx6_clk           M4     187.788    188.508  0.240
``rx6_data[0:127]``  128    input      rx6_clk           M4     188.748    220.044  0.240 to 0.288
``rx7_clk``          1      input      clock of rx7_clk  M4     274.620
``rx7_rst_n``        1      input      asynchronous      M4     274.860
``rx7_pause``        1      output     rx7_clk           M4     275.100
``rx7_valid``        1      input      rx7_clk           M4     275.340
``rx7_sop``          1      input      rx7_clk           M4     275.580
``rx7_eop``          1      input      rx7_clk           M4     275.868
``rx7_err``          1      input      rx7_clk           M4     276.108
``rx7_empty[0:3]``   4      input      rx7_clk           M4     276.348    277.068  0.240
``rx7_data[0:127]``  128    input      rx7_clk           M4     277.308    308.604  0.240 to 0.288
===================  =====  =========  ================  =====  =========  =======  ==============

1.7 Supply pins
---------------

The supply pins are the straps of the top grid layer, as in the following
table.

=======  ======  =====  ======  ================  ================
pin      use     layer  shapes  x (um)            y (um)
=======  ======  =====  ======  ================  ================
``VDD``  power   M7     43      1.824 to 453.952  0.531 to 461.709
``VSS``  ground  M7     43      1.184 to 453.312  0.531 to 461.709
=======  ======  =====  ======  ================  ================

2 Partition ``iwb_port``
========================

The layout of ``iwb_port`` has 493 pins, 491 signal pins on 4 edges and 2
supply pins. Its outline runs through (0.000, 0.000), (77.760, 0.000),
(77.760, 77.760), (0.000, 77.760) um, counterclockwise from the south-west
corner. The edges hold the interfaces in the following table, each with its
pin count, in order along the edge.

==========  ====  ====================================================================================
edge        pins  interfaces, in order
==========  ====  ====================================================================================
South edge  0     none
East edge   318   ``cfg`` (23), ``evt`` (5), ``credit`` (1), ``cell`` (287), ``core`` (1), ``clk`` (1)
North edge  34    ``scan`` (34)
West edge   139   ``rx`` (139)
==========  ====  ====================================================================================

2.1 South edge, y = 0.000
-------------------------

No pin lies on the south edge.

2.2 East edge, x = 77.760
-------------------------

The pins on the east edge are listed from south to north in the following
table.

=======================  =====  =========  =================  =====  =========  =======  ==============
pins                     count  direction  clock domain       layer  from (um)  to (um)  pitch (um)
=======================  =====  =========  =================  =====  =========  =======  ==============
``cfg_enable``           1      input      clk_core           M4     2.940
``cfg_xoff[0:6]``        7      input      clk_core           M4     4.188      11.484   1.200 to 1.248
``cfg_xon[0:6]``         7      input      clk_core           M4     12.732     20.028   1.200 to 1.248
``cfg_merge_wait[0:7]``  8      input      clk_core           M4     21.276     29.820   1.200 to 1.248
``evt_packet``           1      output     clk_core           M4     31.068
``evt_error``            1      output     clk_core           M4     32.268
``evt_pad``              1      output     clk_core           M4     33.468
``evt_drop``             1      output     clk_core           M4     34.716
``evt_pause``            1      output     clk_core           M4     35.916
``credit_ret``           1      input      clk_core           M4     40.476
``cell_ready``           1      input      clk_core           M4     40.620
``cell_valid``           1      output     clk_core           M4     40.716
``cell_last``            1      output     clk_core           M4     40.812
``cell_hdr[0:27]``       28     output     clk_core           M4     40.956     43.932   0.096 to 0.144
``cell_data[0:255]``     256    output     clk_core           M4     44.028     72.252   0.096 to 0.144
``core_rst``             1      input      clk_core           M4     74.460
``clk_core``             1      input      clock of clk_core  M4     75.612
=======================  =====  =========  =================  =====  =========  =======  ==============

2.3 North edge, y = 77.760
--------------------------

The pins on the north edge are listed from west to east in the following
table.

================  =====  =========  ====================  =====  =========  =======  ==========
pins              count  direction  clock domain          layer  from (um)  to (um)  pitch (um)
================  =====  =========  ====================  =====  =========  =======  ==========
``scan_en``       1      input      constant              M5     3.420
``scan_mode``     1      input      constant              M5     5.580
``scan_in[0]``    1      input      clk_test, shift only  M5     7.692
``scan_out[0]``   1      output     clk_core, rx_clk      M5     9.852
``scan_in[1]``    1      input      clk_test, shift only  M5     12.012
``scan_out[1]``   1      output     clk_core, rx_clk      M5     14.172
``scan_in[2]``    1      input      clk_test, shift only  M5     16.284
``scan_out[2]``   1      output     clk_core, rx_clk      M5     18.444
``scan_in[3]``    1      input      clk_test, shift only  M5     20.604
``scan_out[3]``   1      output     clk_core, rx_clk      M5     22.764
``scan_in[4]``    1      input      clk_test, shift only  M5     24.924
``scan_out[4]``   1      output     clk_core, rx_clk      M5     27.084
``scan_in[5]``    1      input      clk_test, shift only  M5     29.196
``scan_out[5]``   1      output     clk_core, rx_clk      M5     31.356
``scan_in[6]``    1      input      clk_test, shift only  M5     33.516
``scan_out[6]``   1      output     clk_core, rx_clk      M5     35.676
``scan_in[7]``    1      input      clk_test, shift only  M5     37.884
``scan_out[7]``   1      output     clk_core, rx_clk      M5     39.948
``scan_in[8]``    1      input      clk_test, shift only  M5     42.108
``scan_out[8]``   1      output     clk_core, rx_clk      M5     44.268
``scan_in[9]``    1      input      clk_test, shift only  M5     46.380
``scan_out[9]``   1      output     clk_core, rx_clk      M5     48.684
``scan_in[10]``   1      input      clk_test, shift only  M5     50.700
``scan_out[10]``  1      output     clk_core, rx_clk      M5     52.860
``scan_in[11]``   1      input      clk_test, shift only  M5     55.020
``scan_out[11]``  1      output     clk_core, rx_clk      M5     57.132
``scan_in[12]``   1      input      clk_test, shift only  M5     59.484
``scan_out[12]``  1      output     clk_core, rx_clk      M5     61.452
``scan_in[13]``   1      input      clk_test, shift only  M5     63.612
``scan_out[13]``  1      output     clk_core, rx_clk      M5     65.772
``scan_in[14]``   1      input      clk_test, shift only  M5     67.884
``scan_out[14]``  1      output     clk_core, rx_clk      M5     69.804
``scan_in[15]``   1      input      clk_test, shift only  M5     72.204
``scan_out[15]``  1      output     clk_core, rx_clk      M5     74.364
================  =====  =========  ====================  =====  =========  =======  ==========

2.4 West edge, x = 0.000
------------------------

The pins on the west edge are listed from south to north in the following
table.

==================  =====  =========  ===============  =====  =========  =======  ==============
pins                count  direction  clock domain     layer  from (um)  to (um)  pitch (um)
==================  =====  =========  ===============  =====  =========  =======  ==============
``rx_clk``          1      input      clock of rx_clk  M4     2.460
``rx_rst_n``        1      input      asynchronous     M4     2.700
``rx_pause``        1      output     rx_clk           M4     2.940
``rx_valid``        1      input      rx_clk           M4     3.180
``rx_sop``          1      input      rx_clk           M4     3.420
``rx_eop``          1      input      rx_clk           M4     3.708
``rx_err``          1      input      rx_clk           M4     3.948
``rx_empty[0:3]``   4      input      rx_clk           M4     4.188      4.908    0.240
``rx_data[0:127]``  128    input      rx_clk           M4     5.148      36.444   0.240 to 0.288
==================  =====  =========  ===============  =====  =========  =======  ==============

2.5 Supply pins
---------------

The supply pins are the straps of the top grid layer, as in the following
table.

=======  ======  =====  ======  ===============  ===============
pin      use     layer  shapes  x (um)           y (um)
=======  ======  =====  ======  ===============  ===============
``VDD``  power   M5     84      2.562 to 75.582  0.000 to 77.760
``VSS``  ground  M5     84      2.370 to 75.390  0.000 to 77.760
=======  ======  =====  ======  ===============  ===============
