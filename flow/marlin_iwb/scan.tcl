# ============================================================================
# scan.tcl : top scan flops and chains through the partitions
# ============================================================================

source flow/common/scan.tcl

set scan_clocks        {clk_core clk_fab}
set partition_chains   16
set core_chain_first   9
set own_chain_first    128
set own_chain_count    4
set chain_limit        600
set lockup_latch       DLLx1_ASAP7_75t_L

# The partition's longest clk_core chain, from its own stitching, counts
# into the limit of each chain that continues at the top.
set partition_flops    291

# Top registers that become scan flops
# The top has no two-flop synchronizer: clk_fab and clk_core are timed both
# ways, so the common rule that drops a flop sampling another clock would
# only leave the configuration copies out. The reset synchronizers have no
# scan twin and stay out.
proc top_scan_candidates {block} {
  set domains [register_domains $block $::scan_clocks]
  set candidates [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_twin $master] eq "" && ![is_scan_flop $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $domains $name]} {
      error "scan: register $name has no clock among $::scan_clocks"
    }
    dict set candidates $name [dict get $domains $name]
  }
  return $candidates
}

# Partitions in their order around the notch corner
# Seen from the notch's inner corner, the ports follow each other clockwise
# from port 3 at the east end of the south leg to port 7 at the north end of
# the west leg. Top flops are cut in that order into eight equal groups.
proc angle_from_notch {block inst} {
  set die [$block getDieArea]
  set centre [expr {[$die xMax] / 2.0}]
  lassign [inst_center $inst] x y
  set angle [expr {atan2($y - $centre, $x - $centre)}]
  if {$angle > 0} {
    set angle [expr {$angle - 2 * acos(-1)}]
  }
  return $angle
}

# Replaces the driver of a chain's end net with a buffer from the last flop
proc drive_chain_end {block sink_net last name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect [[$last findITerm QN] getNet]
  [$buffer findITerm Y] connect $sink_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# Links a list of scan flops from a head net, and returns the last flop
proc link_chain {block head names} {
  set previous $head
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return [$block findInst [lindex $names end]]
}

# Stitches every top scan flop
# A clk_core chain that leaves partition p on scan_out[k], k from 9, passes a
# lockup latch and continues through top flops to block port
# scan_out[16p+k]. The latch is open while its clock is low, so it holds the
# partition's last bit for half a shift cycle against any skew between the
# partition's tree and the top's. It sits beside the first top flop: the
# long wire from the partition then has a whole cycle, and the latch's
# half cycle a short one. The clk_fab flops make the
# top's own chains scan_in[128] to [131].
proc stitch_top_chains {block} {
  set db [ord::get_db]
  set candidates [dict create]
  set domains [register_domains $block $::scan_clocks]
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      dict set candidates [$inst getName] [dict get $domains [$inst getName]]
    }
  }
  set core_flops [dict keys [dict filter $candidates value clk_core]]
  set fab_flops  [dict keys [dict filter $candidates value clk_fab]]
  set report {}

  # clk_core flops in eight groups around the notch
  set keyed [lmap name $core_flops { list $name [angle_from_notch $block [$block findInst $name]] }]
  set ordered [lmap item [lsort -real -decreasing -index 1 $keyed] { lindex $item 0 }]
  set ports {3 2 1 0 4 5 6 7}
  set core_count [expr {$::partition_chains - $::core_chain_first}]
  set total [llength $ordered]
  for {set g 0} {$g < 8} {incr g} {
    set p [lindex $ports $g]
    set group [lrange $ordered [expr {$g * $total / 8}] [expr {($g + 1) * $total / 8 - 1}]]
    set partition [$block findInst u_port$p]
    set k $::core_chain_first
    foreach chain [chain_order $block $group $core_count] {
      set index [expr {$::partition_chains * $p + $k}]
      set pin [$partition findITerm "scan_out\[$k\]"]
      set sink_net [$pin getNet]
      $pin disconnect
      set link [odb::dbNet_create $block "scan_link_net_$index"]
      $pin connect $link

      set latch [odb::dbInst_create $block [$db findMaster $::lockup_latch] "scan_lockup_$index"]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[[$block findInst [lindex $chain 0]] findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_net_$index"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[[$block findInst [lindex $chain 0]] getLocation]
      $latch setPlacementStatus PLACED

      set last [link_chain $block $latch_net $chain]
      drive_chain_end $block $sink_net $last "scan_out_buffer_$index"
      lappend report [list $index clk_core "u_port$p scan_out\[$k\]" [llength $chain]]
      incr k
    }
  }

  # clk_fab flops on the top's own chains
  set index $::own_chain_first
  foreach chain [chain_order $block $fab_flops $::own_chain_count] {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set last [link_chain $block $head $chain]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    $out_port connect $out_net
    drive_chain_end $block $out_net $last "scan_out_buffer_$index"
    lappend report [list $index clk_fab "top only" [llength $chain]]
    incr index
  }
  remove_dangling_drivers $block

  foreach item $report {
    lassign $item index clock head flops
    if {$clock eq "clk_core"} {
      incr flops $::partition_flops
    }
    if {$flops > $::chain_limit} {
      error "scan: chain $index has $flops flops, over $::chain_limit"
    }
    puts [format "scan: chain %3d  %-8s after %-22s %4d flops" $index $clock $head $flops]
  }
  return $report
}
