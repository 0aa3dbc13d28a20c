# ============================================================================
# eco_split.tcl : buffers halfway on routed nets whose extracted slew is high
# ============================================================================

# Runs between the first ECO round's route and the second round. On the
# fifth build, the first round's wire buffer wire28844 (BUFx12f) drove a net
# of 87 um pin distance that the router had laid 180 um long, 166 um of it
# on M2 and M3: 37.4 fF in the extraction after that round. The second
# round upsized the net's load (AO221x1 to AO221x2), which released the net
# to the placement estimate, 18.8 ps of wire delay; routed again it read
# 109.6 ps and 329.8 ps of slew at the load, sign-off's one slew miss, on the
# path of its worst setup miss, -46.2 ps (record top_fifth). The placement
# estimate cannot see a detour, and a stronger driver does not mend a
# resistive wire. Each net whose extracted slew at any load exceeds
# split_slew at SS therefore gets a buffer halfway between its driver and its
# loads before the second round's repair judges it, which quarters the RC of
# each part.

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source flow/common/scan.tcl

set eco_in  [expr { [info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_eco" }]
set eco_out [expr { [info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco_split" }]
set report_dir $::env(BUILD_DIR)/reports

# 80% of the 320 ps limit, the aim of the ECO's own slew repair, less a
# tenth for the load that the second round's sizing may add
set split_slew 230.0

read_db $::env(BUILD_DIR)/$eco_in.odb
set_flow_options
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

set ::clock_tree_built 1
set ::eco_sdc $::env(TOP_SDC)
read_sdc $::eco_sdc
free_scan_enable scan_en
eco_parasitics $::env(BUILD_DIR)/${eco_in}_split.spef $corners
eco_hold_figures "routed"
lassign [eco_snapshot $block] cells_before nets_before

# Nets to split: signal nets with wires, driven by a cell or a partition
# pin, whose worst load pin sees more than split_slew. Slews are read first,
# since each insertion renews the timing graph.
set chosen {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver $iterm
    } elseif { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    continue
  }
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  if { $worst > $split_slew } {
    lappend chosen [list [$net getName] $driver $loads $worst]
  }
}

set split 0
foreach entry $chosen {
  lassign $entry name driver loads worst
  lassign [$driver getAvgXY] - x0 y0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $loads]
  set location [list [expr { ($x0 + $sum_x / $count) / 2.0 / $dbu }] [expr { ($y0 + $sum_y / $count) / 2.0 / $dbu }]]
  set buffer "eco_split_$split"
  insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name $buffer \
    -net_name "${buffer}_net" -location $location
  puts [format "split %s: %.1f ps at SS, %d loads, buffer %s at (%.1f, %.1f)" $name $worst $count $buffer {*}$location]
  incr split
}
utl::info FLW 94 "ECO: $split nets over $split_slew ps of extracted slew split by a buffer halfway."

eco_legalize $block $cells_before
set released [eco_release_wires $block $cells_before $nets_before {}]
utl::info FLW 95 "ECO: wires of $released nets released after the splits."
global_route -end_incremental -allow_congestion

write_db $::env(BUILD_DIR)/$eco_out.odb
