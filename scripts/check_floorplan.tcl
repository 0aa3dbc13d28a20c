# ============================================================================
# check_floorplan.tcl : iwb_port placement against floorplan and scan targets
# ============================================================================

source flow/common/scan.tcl
source flow/iwb_port/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$stage_dir/3_place_dp.odb"}]
if {![file exists $database]} {
  error "check_floorplan: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set side  [expr {double([$die dx]) / $dbu}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

# ============================================================================
# Targets
# ============================================================================

set target_utilization 0.52
set target_chain_limit 600

# Pin sides of the partition port table, as an edge and a band along it
set target_sides {
  rx_*       west   0.00 0.50
  cell_*     east   0.50 1.00
  credit_ret east   0.50 1.00
  clk_core   east   0.90 1.00
  core_rst   east   0.90 1.00
  cfg_*      east   0.00 0.50
  evt_*      east   0.00 0.50
  scan_*     north  0.00 1.00
}

# Top routing layer of the locked limits
regexp {top_layer\s*=\s*"(\w+)"} [exec cat signoff/iwb_port.limits.toml] -> target_top_layer

# ============================================================================
# Utilization
# ============================================================================

# Placed area at the first placement must leave the growth of the tree and
# repair, and the planned growth must bring it to the target.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed    [expr {$area / $core_area}]
set planned   [expr {$placed * (1.0 + $growth)}]
if {abs($utilization - $target_utilization) > 0.005} {
  fail "flow utilization $utilization differs from the target $target_utilization"
}
if {$placed > $target_utilization} {
  fail [format "placed utilization %.1f%% is over the target already" [expr {100 * $placed}]]
} elseif {$planned < $target_utilization - 0.04 || $planned > $target_utilization + 0.02} {
  fail [format "placed utilization %.1f%% with %.0f%% growth gives %.1f%%, off the target %.0f%%" \
    [expr {100 * $placed}] [expr {100 * $growth}] [expr {100 * $planned}] [expr {100 * $target_utilization}]]
} else {
  pass [format "utilization %.1f%% placed, %.1f%% with growth, side %.3f um" [expr {100 * $placed}] [expr {100 * $planned}] $side]
}

# ============================================================================
# Keep-outs and placement
# ============================================================================

set blockages [$block getBlockages]
if {[llength $blockages] != 2} {
  fail "[llength $blockages] placement keep-outs, the floorplan has 2"
}
set outside 0
set inside_keepout 0
foreach inst [$block getInsts] {
  lassign [inst_center $inst] x y
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
  foreach blockage $blockages {
    set keepout [$blockage getBBox]
    if {$x > [$keepout xMin] && $x < [$keepout xMax] && $y > [$keepout yMin] && $y < [$keepout yMax]} {
      incr inside_keepout
    }
  }
}
if {$outside || $inside_keepout} {
  fail "$outside cells outside the core, $inside_keepout inside keep-outs"
} else {
  pass "every cell inside the core and outside the [llength $blockages] keep-outs"
}

# ============================================================================
# Macros
# ============================================================================

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro [$inst getName] is turned to [$inst getOrient]"
    }
  }
}
pass "$macros macros"

# ============================================================================
# Pin sides
# ============================================================================

set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set target ""
  foreach {pattern edge low high} $target_sides {
    if {[string match $pattern $name]} {
      set target [list $edge $low $high]
    }
  }
  if {$target eq ""} {
    fail "port $name has no side in the port table"
    incr misplaced
    continue
  }
  lassign $target edge low high
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  switch $edge {
    west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low * $side && $y <= $high * $side}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low * $side && $y <= $high * $side}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && $x >= $low * $side && $x <= $high * $side}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low * $side && $x <= $high * $side}] }
  }
  if {!$ok} {
    fail [format "port %s at (%.2f, %.2f) is off its %s edge band %.2f to %.2f" $name $x $y $edge $low $high]
    incr misplaced
  }
}
if {!$misplaced} {
  pass "every port on its side"
}

# ============================================================================
# Routing layers
# ============================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
if {$top_layer ne $target_top_layer} {
  fail "flow top layer $top_layer differs from the limit $target_top_layer"
}
foreach range [list $signal_layers $clock_layers] {
  if {[[$tech findLayer [lindex [split $range -] end]] getRoutingLevel] > $top_level} {
    fail "flow layer range $range goes above $target_top_layer"
  }
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes pin or grid shapes above $target_top_layer"
} else {
  pass "pins, grid and flow layers within M1 to $target_top_layer"
}

# ============================================================================
# Scan chains
# ============================================================================

set domains [register_domains $block $scan_clocks]
set first_stages {}
foreach name [synchronizer_flops $block $domains] {
  set source [net_source [[[$block findInst $name] findITerm D] getNet]]
  if {[dict get $domains [$source getName]] ne [dict get $domains $name]} {
    lappend first_stages $name
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
# Scan flop whose SI a net reaches, through buffers
proc next_scan_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_buffer [[$inst getMaster] getName]]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return ""
}

set chained {}
set chain_index 0
while {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  set flops {}
  set clocks {}
  while {[set next [next_scan_flop $net]] ne "" && [llength $flops] <= $target_chain_limit} {
    lappend flops [$next getName]
    lappend clocks [dict get $domains [$next getName]]
    set net [[$next findITerm QN] getNet]
  }
  set source [net_source $out_net]
  set ends_at_port [expr {$source ne "" && [$source getName] eq [lindex $flops end]}]
  set clocks [lsort -unique $clocks]
  set last [lindex $flops end]
  if {![llength $flops]} {
    fail "chain $chain_index is empty"
  } elseif {!$ends_at_port} {
    fail "chain $chain_index does not reach scan_out\[$chain_index\]"
  } elseif {[llength $flops] > $target_chain_limit} {
    fail "chain $chain_index has [llength $flops] flops, over $target_chain_limit"
  } elseif {[llength $clocks] != 1} {
    fail "chain $chain_index mixes clocks $clocks"
  } elseif {$last in $first_stages} {
    fail "chain $chain_index ends on synchronizer first stage $last"
  } else {
    pass [format "chain %2d  %-8s %4d flops" $chain_index $clocks [llength $flops]]
  }
  lappend chained {*}$flops
  incr chain_index
}
if {$chain_index != $chain_count} {
  fail "$chain_index chains, the flow plans $chain_count"
}
set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
if {$unchained || [llength $chained] != [llength [lsort -unique $chained]]} {
  fail "$unchained scan flops on no chain, or a flop on two"
} else {
  pass "all [llength $scan_flops] scan flops on one chain each"
}
set enable_net [[$block findBTerm scan_en] getNet]
set gates_off 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set source [[$inst findITerm SE] getNet]
    if {$source ne $enable_net && [net_source $source] ne "" } {
      incr gates_off
    }
  }
}
if {$gates_off} {
  fail "$gates_off clock gates without scan_en on their test pin"
} else {
  pass "clock gate test pins on scan_en"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures in $database"
}
puts "check_floorplan: passed, $database"
