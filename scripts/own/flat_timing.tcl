# ============================================================================
# flat_timing.tcl : one flat sta session, one mode and corner
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Libraries and netlists
# The partition is read as its netlist, never as its Liberty view, so that
# its paths are timed through the hierarchy.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design marlin_iwb

set instances [get_cells u_port*]
if {[llength $instances] != 8} {
  error "flat_timing: [llength $instances] partition instances, 8 expected"
}

# Parasitics, each partition's file under its instance
if {$::env(FLAT_PORT_SPEF) ne ""} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(FLAT_PORT_SPEF)
  }
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}

# Constraints
# The functional SDC adds the partitions' own crossing bounds when it is read
# flat.
set ::flat_hierarchy 1
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

report_parasitic_annotation

# ============================================================================
# Worst slack per level
# ============================================================================

array set worst {}
array set where {}
array set failing {}
foreach level {iwb_port marlin_iwb} {
  foreach check {setup hold} {
    set worst($level,$check) INF
    set where($level,$check) none
    set failing($level,$check) 0
  }
}

foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^u_port[0-7]/} $name] ? "iwb_port" : "marlin_iwb"}]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq "-INF" || $slack eq ""} {
      continue
    }
    if {$slack < 0} {
      incr failing($level,$check)
    }
    if {$worst($level,$check) eq "INF" || $slack < $worst($level,$check)} {
      set worst($level,$check) $slack
      set where($level,$check) $name
    }
  }
}

foreach level {iwb_port marlin_iwb} {
  foreach check {setup hold} {
    puts [format "RESULT %s %s %s %s %s %d %s" $mode $corner $level $check $worst($level,$check) \
      $failing($level,$check) $where($level,$check)]
  }
}

# Worst paths for the record
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
puts "END"
