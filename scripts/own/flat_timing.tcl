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

# ============================================================================
# Parasitics
# ============================================================================

# The top's file goes first. A partition's file read under its instance
# joins each port net to the top's network of that net where one exists, and
# read the other way round the top's file replaces those networks, leaving
# every net across a partition pin without its wire inside the partition.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_PORT_SPEF) ne ""} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(FLAT_PORT_SPEF)
  }
}

# Drivers without loads
# An unused input port or SRAM output bit has no wire, so extraction writes
# no net for it. Such a driver gets a zero model, which is exact, and any
# other driver that the files leave out stays unannotated and fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads == 0} {
    sta::set_pi_model $name 0 0 0
    puts "FLOATING $name"
  }
}

report_parasitic_annotation -report_unannotated

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC adds the partitions' own crossing bounds when it is read
# flat. Files of flat-only exceptions follow the mode's SDC.
set ::flat_hierarchy 1
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

# ============================================================================
# MAC input budgets
# ============================================================================

# Each port's MAC inputs, the register that takes each of them, the time at
# the pin of its latest and earliest path, and the mean arrival over the
# clock's registers and over those that take the inputs
proc register_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  return [expr {$value eq "" ? "INF" : $value}]
}

if {$mode eq "func"} {
  foreach instance $instances {
    set p [string index [get_full_name $instance] end]
    set inputs [get_ports "rx${p}_valid rx${p}_sop rx${p}_eop rx${p}_err rx${p}_empty* rx${p}_data*"]
    set launch {}
    set registers {}
    set outside 0
    foreach side {max min} {
      foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [sta::time_sta_ui [[[$end path] start_path] arrival]]
        lappend launch [format "%s/%.2f" $side $start]
        set register [get_cells -of_objects [$end pin]]
        if {$side eq "max"} {
          lappend registers [get_pins -of_objects $register -filter "name == CLK"]
          if {![string match "u_port$p/*" [get_full_name $register]]} {
            incr outside
          }
        }
      }
    }
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + ([register_arrival $pin min] + [register_arrival $pin max]) / 2.0}]
    }
    set taking [expr {[llength $registers] ? $total / [llength $registers] : 0.0}]
    puts [format "BUDGET rx%s %d %d %.2f %.2f %s" $p [llength $inputs] [llength $registers] \
      [mean_clock_arrival rx${p}_clk] $taking [join [lsort -unique $launch] " "]]
    puts "BUDGET_OUTSIDE rx$p $outside"
  }
}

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
