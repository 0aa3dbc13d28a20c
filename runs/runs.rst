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
with a 5 ps margin. From the built tree on, hold is the worst of SS, TT and
FF in the functional mode, on estimated wires up to global route and on
extracted parasitics at the final stage.

=================  ===================  =========  =======  =========  ========  =====  ===========  ==============================
level              stage                WNS (ps)   TNS      hold (ps)  overflow  DRC    area (um2)   record
=================  ===================  =========  =======  =========  ========  =====  ===========  ==============================
iwb_port           synthesis                                                            2,370        port_first_synthesis.rst
iwb_port           detailed placement   +119.5     0        -8.4       0                2,671        port_first_placement.rst
iwb_port           tree, repair trial                       +5.0                        2,897        port_first_placement.rst
marlin_iwb         detailed placement   +27.4      0                   3,004                             top_placement.rst
marlin_iwb         placement, run 3     -61.8      -141                416                               top_placement.rst
marlin_iwb         post-tree repair     -22.6      -149     +6.1                        5,321        top_route.rst
marlin_iwb         global route         -159.1     -19,721  -40.9      0                5,321        top_route.rst
marlin_iwb         final, extracted     -169.8     -11,773  -60.8      0         1      5,321        top_route.rst
iwb_port           first route, final   +97.2      0        -1.4       0         0      2,790        port_route.rst
iwb_port           second route, final  +58.6      0        +3.7       0         0      2,833        port_route.rst
iwb_port           clock tree           +61.9      0        -16.2                       2,808        port_route.rst
iwb_port           post-tree repair     +63.9      0        +4.4                        2,831        port_route.rst
iwb_port           global route         +48.3      0        +6.0       0                2,834        port_route.rst
iwb_port           final                +63.3      0        +5.9       0         0      2,834        port_route.rst
marlin_iwb         final                -169.8     -11,773  -60.8      0         1      5,321        top_route.rst
iwb_port           MAC budget, final    +14.2      0        +4.3       0         0      2,889        port_mac_budget.rst
marlin_iwb         second pass, repair  0.0        0        +4.6                        5,167        top_second_pass.rst
marlin_iwb         second pass, GR      -67.5      -562     -38.6      0                5,252        top_second_pass.rst
marlin_iwb         second pass, final   -10.2      -23      -26.3      0         1      5,252        top_second_pass.rst
iwb_port           shallow rx tree      +55.0      0        -14.7      0         0                   port_rx_tree.rst
iwb_port           clean rebuild        +14.2      0        +4.3       0         0      2,889        top_eco.rst
marlin_iwb         ECO round 1, final   -59.9      -777     -14.7      0         1      5,442        top_eco.rst
marlin_iwb         ECO round 2, final   0.0        0        +6.2       0         0      5,453        top_eco.rst
iwb_port           early MAC branch     +44.8      0        +7.6       0         0      2,919        port_rx_tree3.rst
marlin_iwb         third, global rt     -40.4      -156     -41.7      0                5,359        top_closing.rst
marlin_iwb         third, routed        -61.1      -366     -72.1      0         0      5,359        top_closing.rst
marlin_iwb         third, round 1       -41.3      -725     -15.2      0         0      5,648        top_closing.rst
marlin_iwb         third, final         0.0        0        +5.9       0         0      5,665        top_closing.rst
iwb_port           output buffers       +57.6      0        +9.0       0         0      2,948        top_fourth.rst
iwb_port           shift margin 30                            +3.3                                   port_shift4.rst
iwb_port           shift hold ECO       +54.2      0        +10.2      0         0      2,949        port_eco.rst
marlin_iwb         tree stage, latches                                                               top_tree3.rst
marlin_iwb         fourth, repair       0.0        0        +6.1                        5,040        top_fourth.rst
marlin_iwb         fourth, global rt    -13.8      -21      -44.3      0                5,109        top_fourth.rst
marlin_iwb         fourth, routed       -42.9      -228     -33.9      0         0      5,109        top_fourth.rst
marlin_iwb         fourth, round 1      -113.6     -4,667   -16.2      0         0      5,287        top_fourth.rst
marlin_iwb         fourth, final        -10.2      -20      +3.5       0         0      5,304        top_fourth.rst
marlin_iwb         fifth, repair        0.0        0        +5.7                        5,063        top_fifth.rst
marlin_iwb         fifth, global rt     -51.0      -323     -44.0      0                5,132        top_fifth.rst
marlin_iwb         fifth, routed        -47.5      -246     -35.8      0         0      5,132        top_fifth.rst
marlin_iwb         fifth, round 1       -69.3      -500     -18.0      0         0      5,331        top_fifth.rst
marlin_iwb         fifth, final         -46.2      -73      -1.4       0         0      5,351        top_fifth.rst
marlin_iwb         DR keeping wires                                                                  top_sixth.rst
marlin_iwb         threshold trial      0.0        0        +3.8       0                5,351        top_sixth.rst
marlin_iwb         sixth, split         -67.6      -364     -19.6      0                5,367        top_sixth.rst
marlin_iwb         sixth, round 2       -18.8      -86      -1.1       0         0      5,374        top_sixth.rst
marlin_iwb         sixth, final         0.0        0        +3.6       0         0      5,374        top_sixth.rst
iwb_port           area trial           +36.7      0        +9.0                        2,967        port_area.rst
marlin_iwb         seventh, final       0.0        0        +3.6       0         0      5,374        top_seventh.rst
iwb_port           closing, final       +46.0      0        +10.1      0         0      2,942        closing_run.rst
marlin_iwb         tree trials                                                                       top_tree4.rst
marlin_iwb         closing 1, repair    0.0        0        +6.0                        5,212        closing_run.rst
marlin_iwb         closing 1, GR        -52.3      -202     -46.1      0                5,272        closing_run.rst
marlin_iwb         closing 1, ECO 1     0.0        0        +10.0                       5,468        closing_run.rst
marlin_iwb         closing 2, repair    -3.5       -6       +6.3                        5,014        closing_run.rst
marlin_iwb         closing 2, GR        -35.1      -169     -66.1      0                5,074        closing_run.rst
marlin_iwb         closing 2, routed    -22.5               -80.7                2                   closing_run.rst
marlin_iwb         closing 2, ECO 1     0.0        0        +10.0                                    closing_run.rst
marlin_iwb         closing 3, repair    -3.6       -8       +7.0                        5,075        closing_run.rst
marlin_iwb         closing 3, GR        -15.3      -32      -43.0      0                5,145        closing_run.rst
marlin_iwb         closing 3, routed    -81.0      -351     -39.6                0      5,145        closing_run.rst
marlin_iwb         closing 3, ECO 1     0.0        0        +10.0                       5,350        closing_run.rst
marlin_iwb         ECO late-sink trial  0.0        0        +10.0                       5,351        top_tree4.rst
marlin_iwb         closing 3, ECO 2     0.0        0        +10.0                0                   closing_run.rst
marlin_iwb         closing 3, final     0.0        0        +6.1       0         1      5,392        closing_run.rst
marlin_iwb         clock trim trials    0.0        0        +6.1                        5,392        top_tree4.rst
marlin_iwb         closing 4, ECO 1     0.0        0        +10.0                0      5,350        closing_run.rst
marlin_iwb         closing 4, ECO 2     0.0        0        +10.0                0      5,392        closing_run.rst
marlin_iwb         closing 4, final     0.0        0        +4.1       0         0      5,392        closing_run.rst
iwb_port           clean run, final     +46.0      0        +10.1      0         0      2,942        clean_run.rst
marlin_iwb         clean run, final     0.0        0        +4.1       0         0      5,392        clean_run.rst
iwb_port           step at leave, GR    -46.9      -2,572   +8.1       0                2,976        port_rate.rst
iwb_port           early upper, GR      +12.0      0                   0                             port_rate.rst
iwb_port           trial, margin 0, GR  -18.9      -293     +8.5       0                2,935        port_rate.rst
iwb_port           trial, margin 40     +13.0      0        +8.5       0                2,935        port_rate.rst
iwb_port           9531091, GR          -20.0      -471                0                2,944        port_rate.rst
iwb_port           cell_ready 256, GR   +19.7      0        +7.7       0                2,935        port_rate.rst
iwb_port           first final          -6.5       -12      +8.9       0         0      2,929        port_rate.rst
iwb_port           repaired, final      +25.9      0        +8.8       0         0      2,929        port_rate.rst
iwb_port           85ef7f9 clean        +25.8      0        +8.8       0         0      2,929        clean_run_85ef7f9.rst
iwb_port           end flags, GR        -6.0                +8.1       0                2,961        port_train.rst
iwb_port           end flags, final     +14.1      0        +3.8       0         0      2,962        port_train.rst
iwb_port           end range, GR        -17.3      -107     +7.0       0                2,949        port_train.rst
iwb_port           end range, final     +40.1      0        +7.4       0         0      2,940        port_train.rst
iwb_port           late slew, final     +40.9      0        +9.8       0         0      2,940        port_train.rst
iwb_port           slew 10%, final      +28.8      0        +10.4      0         0      2,940        port_train.rst
marlin_iwb         head trial, GR       -52.0      -82      -36.9      0                5,342        port_train.rst
marlin_iwb         head trial, ECO 1    0.0        0        +10.0                                    port_train.rst
iwb_port           slew 10%, sixth      +33.4      0        +10.1      0         0      2,941        repair_run.rst
marlin_iwb         repair run, GR       -25.6      -119     -70.7      0                5,132        repair_run.rst
marlin_iwb         repair run, routed   -60.0               -36.9                                    repair_run.rst
marlin_iwb         repair run, ECO 1    0.0        0        -24.1                       5,352        repair_run.rst
marlin_iwb         repair run, ECO 2    0.0        0        +4.0                        5,403        repair_run.rst
marlin_iwb         repair run, final    0.0        0        +5.8       0         4      5,403        repair_run.rst
iwb_port           notch run, rebuilt   +33.4      0        +10.1      0         0      2,941        notch_slew_run.rst
marlin_iwb         notch run, GR        -84.4      -1,343   -63.8      0                5,133        notch_slew_run.rst
marlin_iwb         notch run, routed    -45.2               -58.0                0                    notch_slew_run.rst
marlin_iwb         notch run, ECO 1     0.0        0        +10.0                       5,342        notch_slew_run.rst
marlin_iwb         notch run, reroute                                            0                    notch_slew_run.rst
marlin_iwb         notch run, final     0.0        0        +4.6       0         0      5,390        notch_slew_run.rst
=================  ===================  =========  =======  =========  ========  =====  ===========  ==============================
