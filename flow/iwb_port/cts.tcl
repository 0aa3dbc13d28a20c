# ============================================================================
# cts.tcl : iwb_port clock trees for clk_core and rx_clk
# ============================================================================

source flow/iwb_port/corners.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/iwb_port/settings.tcl
source flow/iwb_port/figures.tcl

read_db $stage_dir/3_place_dp.odb
set_flow_options
read_constraints $sdc_file
free_scan_enable scan_en
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port buffers
# Placement leaves the ports on their logic, and sign-off wants a buffer at
# every port that switches. scan_mode is held by case analysis, which
# buffer_ports skips, so it gets its buffer by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net [[[$block findBTerm scan_mode] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# MAC input buffers
# Each MAC input buffer drives the wire to its register, which the placer
# puts about 60 um in, toward the FIFO entries. A BUFx2_R took 62 ps at SS
# and 18 ps at FF on that wire, 3.5 times, where the cells of the hold
# chain ahead of it take about 2.3 times. A stronger LVT buffer drives the
# wire in about half the time at SS.
foreach port [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  }
}

# Output buffers toward the top's stage
# The cell and event outputs drive the top's wires to its stage buffers,
# 31 to 38 fF on the routed third top build, where the SDC's 4 fF stands for
# the load inside a partition's own checks. A BUFx2_R there gave the view a
# transition of about 260 ps at 36 fF at SS, and sign-off read up to 360 ps
# at the far pin against 320 ps (record top_closing). A BUFx4f_R drives the
# same load in about half that transition.
foreach port [get_ports {cell_valid cell_last cell_data* cell_hdr* evt_*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    }
  }
}

# clk_core tree
# Clock wires are estimated on M5 (set_wire_rc -clock), where they will be
# routed, so the builder doesn't pad the tree for the platform's much
# higher clock resistance. The dummy loads that the builder adds to balance
# branches break it with several corners loaded (CTS-0118), so it goes
# without them. Leaves of 20 flops take a BUFx6f_L: with BUFx12_L leaves
# the tree held 13 um2 more and read 4 ps more insertion at SS.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -clk_nets                     clk_core \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer       BUFx6f_ASAP7_75t_L \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# rx_clk tree
# The MAC inputs need a hold delay of about their registers' insertion at
# FF, and in a chain of cells that delay takes about three times as long
# at SS, where flat timing gives the same inputs the specification's
# 576 ps from the mean arrival of every rx_clk register. Each picosecond
# of the input registers' insertion at FF therefore costs about three of
# setup at SS. The input registers get a branch of their own that reaches
# them ahead of the mean, and the rest of the tree is kept shallow to pull
# the mean in.
#
# The root at the pin feeds three branches. The gate driver sits at the
# centre of the 16 FIFO clock gates, which move to the centres of their
# entries. Under each gate are one middle buffer and leaves of at most 24
# sinks within 30 um. The MAC input registers and the other plain
# registers each get leaves, leaf drivers for groups of three leaves
# within 20 um, and a short column above them, all placed at the centres
# of what they drive, so that each net of the two branches stays short.
# On global route wires, one net from a single driver to all the MAC
# leaves, which lie along 35 um of the west edge, had taken 19 ps at FF
# against 8 ps estimated.
#
# A gated entry's leaf drives at most 24 flops within 30 um, about 20 fF,
# which a BUFx6f_L drives with 31 ps of clock-pin slew at TT on placement
# estimates. BUFx12_L leaves there held 23 um2 more, 0.4 points of the
# partition's utilization, for 3 to 5 ps less insertion.
#
# The MAC column is a single BUFx4_L, which puts the input registers 22 to
# 36 ps ahead of the mean at SS on placement estimates, and 19 to 38 ps
# routed. The lead must stay inside sign-off's 64 ps for port registers
# and the domain's skew limit of 80 ps.
set root_cell    BUFx24_ASAP7_75t_L
set driver_cell  BUFx24_ASAP7_75t_L
set middle_cell  BUFx16f_ASAP7_75t_L
set branch_cell  BUFx12_ASAP7_75t_L
set mac_column   {BUFx4_ASAP7_75t_L}
set plain_column {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_cell    BUFx12_ASAP7_75t_L
set gated_leaf   BUFx6f_ASAP7_75t_L
set leaf_sinks   24
set leaf_span    30.0
set dbu          [$block getDbUnitsPerMicron]

# Timing pin of an odb pin, whose name escapes the brackets of bus bits
proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} [$iterm getName]]]
}

# Load pins of a net as {pin x y}, in microns
proc sink_points {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list [sta_pin $iterm] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $points
}

# Halves a group across its longer side until it is small and compact
proc split_sinks {points count span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [split_sinks [lrange $sorted $half end] $count $span]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A buffer for some loads of a net, returned as {input x y}
proc clock_buffer {net points cell location name} {
  set buffer [insert_buffer -net [$net getName] -load_pins [lmap point $points {lindex $point 0}] \
    -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_clock]
  [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]] setSigType CLOCK
  return [list [sta::find_pin [get_full_name $buffer]/A] {*}$location]
}

proc leaf_buffers {net points cell count span name} {
  set leaves {}
  foreach group [split_sinks $points $count $span] {
    lappend leaves [clock_buffer $net $group $cell [centre $group] ${name}_[llength $leaves]]
  }
  return $leaves
}

# Leaves, their drivers and a column of buffers above them
proc register_branch {net points column name} {
  set leaves  [leaf_buffers $net $points $::leaf_cell $::leaf_sinks $::leaf_span ${name}_leaf]
  set loads   [leaf_buffers $net $leaves $::branch_cell 3 20.0 ${name}_driver]
  set place   [centre $loads]
  set level   0
  foreach cell $column {
    set loads [list [clock_buffer $net $loads $cell $place ${name}_[incr level]]]
  }
  return [lindex $loads 0]
}

# Registers that take the MAC inputs
set mac_registers [dict create]
foreach path [find_timing_paths -path_delay max -from [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty* rx_data*}] \
                -group_path_count 1000 -endpoint_path_count 1] {
  dict set mac_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}

set rx_net    [[$block findBTerm rx_clk] getNet]
set gates     {}
set macs      {}
set registers {}
foreach point [sink_points $rx_net] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $point 0]]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[dict exists $mac_registers [get_full_name [get_cells -of_objects [lindex $point 0]]]]} {
    lappend macs $point
  } else {
    lappend registers $point
  }
}

# Gated entries
set gate_clocks {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set sinks [sink_points $gated_net]
  set place [centre $sinks]
  $gate setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
  set name rx_gate[llength $gate_clocks]
  set leaves [leaf_buffers $gated_net $sinks $gated_leaf $leaf_sinks $leaf_span ${name}_leaf]
  clock_buffer $gated_net $leaves $middle_cell $place ${name}_middle
  lappend gate_clocks [list [sta_pin [$gate findITerm CLK]] {*}$place]
}
set driver [clock_buffer $rx_net $gate_clocks $driver_cell [centre $gate_clocks] rx_gates]

# MAC input registers and the other plain registers
set mac_branch   [register_branch $rx_net $macs $mac_column rx_mac]
set plain_branch [register_branch $rx_net $registers $plain_column rx_plain]

# Root at the pin
set pin [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
clock_buffer $rx_net [list $driver $mac_branch $plain_branch] $root_cell \
  [list [expr {double([$pin xMax]) / $dbu + 1.0}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]] rx_root
$rx_net setSigType CLOCK
puts [format "rx tree: %d gates, %d MAC input registers, %d other registers" [llength $gates] [llength $macs] [llength $registers]]

# Legal placement around the new buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Figures with the tree's latency
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable scan_en
estimate_parasitics -placement
file mkdir $stage_dir/reports
report_stage_figures "clock tree" $stage_dir/reports/cts_figures.rpt
report_clock_skew -digits 1

write_db $stage_dir/4_cts.odb
