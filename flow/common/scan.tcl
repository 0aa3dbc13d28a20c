# ============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ============================================================================

# Scan twin of a plain flop, or empty
# Flops with an asynchronous clear or set have no twin in the kit.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Cell driving a net, looking through buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![is_buffer [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock port of every register, traced through buffers and clock gates
proc register_domains {block scan_clocks} {
  set domains [dict create]
  foreach port $scan_clocks {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match ICG* $master]} {
          if {$pin eq "CLK"} {
            lappend queue [[$inst findITerm GCLK] getNet]
          }
        } elseif {[is_buffer $master]} {
          lappend queue [output_net $inst]
        } elseif {$pin eq "CLK"} {
          dict set domains [$inst getName] $port
        }
      }
    }
  }
  return $domains
}

# Both stages of every two-flop synchronizer
# A first stage samples a register of another clock, and a second stage
# samples a first. Both stay out of the chains so that no scan path fans out
# of a metastable flop.
proc synchronizer_flops {block domains} {
  set first {}
  dict for {name port} $domains {
    set d [[$block findInst $name] findITerm D]
    if {$d eq "NULL"} {
      continue
    }
    set source [net_source [$d getNet]]
    if {$source eq ""} {
      continue
    }
    set source_name [$source getName]
    if {[dict exists $domains $source_name] && [dict get $domains $source_name] ne $port} {
      lappend first $name
    }
  }
  set stages $first
  dict for {name port} $domains {
    set d [[$block findInst $name] findITerm D]
    if {$d eq "NULL"} {
      continue
    }
    set source [net_source [$d getNet]]
    if {$source ne "" && [$source getName] in $first} {
      lappend stages $name
    }
  }
  return [lsort -unique $stages]
}

# Registers that become scan flops
proc scan_candidates {block scan_clocks} {
  set domains [register_domains $block $scan_clocks]
  set excluded [synchronizer_flops $block $domains]
  set candidates [dict create]
  set skipped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_twin $master] eq "" && ![is_scan_flop $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $domains $name]} {
      error "scan: register $name has no clock among $scan_clocks"
    }
    if {$name in $excluded} {
      incr skipped
      continue
    }
    dict set candidates $name [dict get $domains $name]
  }
  puts "scan: [dict size $candidates] registers, $skipped synchronizer stages left out"
  return $candidates
}

# Area the swap adds, in square microns
proc scan_area_growth {block candidates} {
  set db  [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set growth 0.0
  dict for {name port} $candidates {
    set old [[$block findInst $name] getMaster]
    set twin [scan_twin [$old getName]]
    if {$twin eq ""} {
      continue
    }
    set new [$db findMaster $twin]
    set growth [expr {$growth + double([$new getWidth] * [$new getHeight] - [$old getWidth] * [$old getHeight]) / $dbu / $dbu}]
  }
  return $growth
}

# Swaps each candidate for its scan twin
# dbInst::swapMaster refuses masters with more pins and scan_replace crashes
# on this kit, so each flop is rebuilt under its own name with its nets.
proc swap_scan_flops {block candidates scan_enable} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  dict for {name port} $candidates {
    set inst [$block findInst $name]
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count registers swapped for scan flops"
}

# Clock gates take the scan enable on their test pin
proc connect_gate_test_pins {block scan_enable} {
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    if {[$se getNet] ne $enable_net} {
      $se disconnect
      $se connect $enable_net
      incr moved
    }
  }
  puts "scan: $moved clock gate test pins moved to $scan_enable"
}

# Chains per clock, in proportion to its registers
proc chain_shares {candidates scan_clocks chain_count} {
  set total [dict size $candidates]
  set shares [dict create]
  set given 0
  foreach port $scan_clocks {
    set flops [dict size [dict filter $candidates value $port]]
    set share [expr {max(1, int(round(double($chain_count) * $flops / $total)))}]
    dict set shares $port $share
    incr given $share
  }
  set last [lindex $scan_clocks end]
  dict set shares $last [expr {[dict get $shares $last] + $chain_count - $given}]
  return $shares
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one clock's registers into chains by location
# Registers behind one clock gate follow each other, since the tree reaches
# the branches of different gates at different times, and a scan link
# between two branches needs hold buffers. Each branch is walked in columns,
# down one and up the next, the branches from west to east, and the walk is
# cut into chains of equal count.
proc chain_order {block names chains} {
  set dbu [$block getDbUnitsPerMicron]
  set branches [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list $name {*}[inst_center $inst]]
  }
  set order {}
  dict for {net points} $branches {
    set sum 0.0
    foreach point $points {
      set sum [expr {$sum + [lindex $point 1]}]
    }
    lappend order [list $net [expr {$sum / [llength $points]}]]
  }

  # Walk through the branches
  set walk {}
  set downward 1
  foreach item [lsort -real -index 1 $order] {
    set points [dict get $branches [lindex $item 0]]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_low + $dbu) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
    set width [expr {max(2.0 * $dbu, 2.0 * sqrt($area / [llength $points]))}]
    set columns [dict create]
    foreach point $points {
      dict lappend columns [expr {int(([lindex $point 1] - $x_low) / $width)}] $point
    }
    foreach column [lsort -integer [dict keys $columns]] {
      set direction [expr {$downward ? "-decreasing" : "-increasing"}]
      foreach point [lsort -integer $direction -index 2 [dict get $columns $column]] {
        lappend walk [lindex $point 0]
      }
      set downward [expr {!$downward}]
    }
  }

  # Chains of equal count
  set count [llength $walk]
  set result {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend result [lrange $walk [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
  }
  return $result
}

# Stitches the chains from scan_in[k] to scan_out[k]
# Chains never mix clocks. Chain numbers rise from west to east, clock by
# clock, to match the order of the scan pins. A buffer drives each scan
# output, in place of the constant that synthesis left on it.
proc stitch_scan_chains {block scan_clocks chain_count chain_limit} {
  set db [ord::get_db]
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      dict set candidates [$inst getName] {}
    }
  }
  set domains [register_domains $block $scan_clocks]
  dict for {name port} $candidates {
    dict set candidates $name [dict get $domains $name]
  }
  set shares [chain_shares $candidates $scan_clocks $chain_count]

  # Clocks in order of their registers' mean x
  set order {}
  foreach port $scan_clocks {
    set sum 0.0
    set names [dict keys [dict filter $candidates value $port]]
    foreach name $names {
      set sum [expr {$sum + [lindex [inst_center [$block findInst $name]] 0]}]
    }
    lappend order [list $port [expr {$sum / max(1, [llength $names])}]]
  }

  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set index 0
  set report {}
  foreach item [lsort -real -index 1 $order] {
    set port  [lindex $item 0]
    set names [dict keys [dict filter $candidates value $port]]
    foreach chain [chain_order $block $names [dict get $shares $port]] {
      if {[llength $chain] > $chain_limit} {
        error "scan: chain $index on $port has [llength $chain] flops, over $chain_limit"
      }
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach name $chain {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # Scan output buffer on a net of its own
      set out_port [$block findBTerm "scan_out\[$index\]"]
      $out_port disconnect
      set out_net [odb::dbNet_create $block "scan_out_net_$index"]
      $out_port connect $out_net
      set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
      [$out_buffer findITerm A] connect $previous
      [$out_buffer findITerm Y] connect $out_net
      $out_buffer setLocation {*}[[$block findInst [lindex $chain end]] getLocation]
      $out_buffer setPlacementStatus PLACED
      lappend report [list $index $port [llength $chain]]
      incr index
    }
  }
  remove_dangling_drivers $block

  foreach item $report {
    puts [format "scan: chain %2d  %-8s %4d flops" {*}$item]
  }
  return $report
}

# Constants and buffers left without loads
proc remove_dangling_drivers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIEHI|TIELO|BUF)} $master]} {
        continue
      }
      set net [output_net $inst]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
      }
    }
  }
}

# Scan enable free in the flow
# The functional SDC holds the enable at 0, and the resizer leaves a constant
# net unbuffered. Freed here, the enable gets its buffer tree and the shift
# paths get hold repair.
proc free_scan_enable {port} {
  unset_case_analysis [get_ports $port]
}

# Buffer tree for the scan enable, by location
# The loads are cut into rows of equal count by height, and each row into
# leaves of equal count by x, so that a leaf serves the same number of pins
# however dense its region is. A leaf buffer sits at the centre of its pins,
# and a row buffer at the centre of its leaf buffers drives them.
proc build_enable_tree {block port leaf_loads buffer_master} {
  set master [[ord::get_db] findMaster $buffer_master]
  set root   [[$block findBTerm $port] getNet]
  set loads  {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [llength $loads]
  set side  [expr {int(ceil(sqrt(double($count) / $leaf_loads)))}]
  set rows  [lsort -integer -index 2 $loads]
  set per_row [expr {int(ceil(double($count) / $side))}]
  for {set row 0} {$row < $side} {incr row} {
    set members [lsort -integer -index 1 [lrange $rows [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
    if {![llength $members]} {
      continue
    }
    set row_net    [odb::dbNet_create $block "${port}_row_net_$row"]
    set row_buffer [odb::dbInst_create $block $master "${port}_row_$row"]
    [$row_buffer findITerm A] connect $root
    [$row_buffer findITerm Y] connect $row_net
    set per_leaf [expr {int(ceil(double([llength $members]) / $side))}]
    set row_x 0
    set row_y 0
    set leaves 0
    for {set column 0} {$column < $side} {incr column} {
      set pins [lrange $members [expr {$column * $per_leaf}] [expr {($column + 1) * $per_leaf - 1}]]
      if {![llength $pins]} {
        continue
      }
      set leaf_net    [odb::dbNet_create $block "${port}_leaf_net_${row}_$column"]
      set leaf_buffer [odb::dbInst_create $block $master "${port}_leaf_${row}_$column"]
      [$leaf_buffer findITerm A] connect $row_net
      [$leaf_buffer findITerm Y] connect $leaf_net
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign $pin iterm x y
        $iterm disconnect
        $iterm connect $leaf_net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $pins]}]
      set y [expr {$sum_y / [llength $pins]}]
      $leaf_buffer setLocation $x $y
      $leaf_buffer setPlacementStatus PLACED
      incr row_x $x
      incr row_y $y
      incr leaves
    }
    $row_buffer setLocation [expr {$row_x / $leaves}] [expr {$row_y / $leaves}]
    $row_buffer setPlacementStatus PLACED
  }
  puts [format "scan: %s tree of %d rows, %d loads, at most %d a leaf" $port $side $count [expr {int(ceil(double($per_row) / $side))}]]
}
