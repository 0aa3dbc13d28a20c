# ============================================================================
# views.tcl : hand-off views of one level, one session
# ============================================================================

set design    $::env(HANDOFF_DESIGN)
set views     $::env(HANDOFF_VIEWS)
set out_dir   $::env(HANDOFF_DIR)
set work_dir  $::env(HANDOFF_WORK)
set stamp     "Written by make $::env(HANDOFF_TARGET) (flow/common/handoff/views.tcl) from $::env(HANDOFF_DB)"

# Clock gates that pass the clock in shift
# The kit gives the clock gate's CLK to GCLK arc a condition on ENA and SE,
# and with SE held at 1 OpenSTA passes no edge, which moves the mean clock
# arrival that the budgets count from. Constraints are written on run-time
# copies of the sequential views without that condition, as sign-off reads
# them.
if { "sdc" in $views } {
  set seq_lib_dir $work_dir/liberty/${design}_$::env(HANDOFF_MODE)
  file mkdir $seq_lib_dir
  foreach source [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib] {
    set input [open $source r]
    set view  [read $input]
    close $input
    set output [open $seq_lib_dir/[file tail $source] w]
    puts -nonewline $output [string map {{when : "(ENA) + (!ENA * SE)";} {}} $view]
    close $output
  }
  set ::env(SEQ_LIB_DIR) $seq_lib_dir
}

source $::env(HANDOFF_LIBRARIES)
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
file mkdir $out_dir $work_dir

proc prepend_line { path line } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}

# Ports as the database holds them, for the read-back checks
if { "ports" in $views } {
  set channel [open $work_dir/$design.ports w]
  foreach term [$block getBTerms] {
    if { [$term getSigType] in {POWER GROUND} } {
      puts $channel "[$term getName] supply"
    } else {
      puts $channel "[$term getName] [string tolower [$term getIoType]]"
    }
  }
  close $channel
}

# Netlist without fill, decap and tap cells
if { "netlist" in $views } {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out_dir/$design.v
}

# Abstract
# The kit's technology LEF has no overlap layer, so a rectilinear outline is
# given by the obstructions. Each layer's cover is the outline polygon
# instead of its bounding box, which leaves the notch free for the chip.
if { "lef" in $views } {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  set dbu    [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set box    [$block getDieArea]
  if { [$points size] > 5 } {
    set outline {}
    for { set i 0 } { $i < [$points size] } { incr i } {
      set point [$points get $i]
      lappend outline [expr { [$point getX] / double($dbu) }] [expr { [$point getY] / double($dbu) }]
    }
    if { [lindex $outline 0] == [lindex $outline end-1] && [lindex $outline 1] == [lindex $outline end] } {
      set outline [lrange $outline 0 end-2]
    }
    set cover [format "RECT  %g %g %g %g ;" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
                 [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    set channel [open $out_dir/$design.lef r]
    set text [read $channel]
    close $channel
    set count [regsub -all [string map {. \\. " " "\\s+"} $cover] $text "POLYGON  [join [lmap value $outline { format %g $value }]] ;" text]
    if { $count == 0 } {
      utl::error FLW 71 "No obstruction of $design.lef covers the outline's bounding box."
    }
    set channel [open $out_dir/$design.lef w]
    puts -nonewline $channel $text
    close $channel
    utl::info FLW 72 "$count layer obstructions of $design.lef follow the outline."
  }
  prepend_line $out_dir/$design.lef "# $stamp"
}

# Parasitics from the router's wires
# ASAP7 has one set of extraction rules, so every corner reads the same
# extraction, as sign-off does.
if { "spef" in $views } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${design}_$corner.spef
  read_spef  $out_dir/${design}_$corner.spef
} elseif { [info exists ::env(HANDOFF_SPEF)] } {
  read_spef $::env(HANDOFF_SPEF)
}

# Constraints of one mode as sign-off reads them
# The helper that places each budget at the mean clock arrival keeps its own
# record of the ports, so a session reads one SDC only.
if { "sdc" in $views } {
  set mode $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set sdc_path $out_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc_path

  # Library cells by any library, so that the file serves every corner
  set channel [open $sdc_path r]
  set text [read $channel]
  close $channel
  regsub -all {(get_lib_(?:cells|pins) .)[^/ ]+/} $text {\1*/} text
  set channel [open $sdc_path w]
  puts -nonewline $channel $text
  close $channel
  prepend_line $sdc_path "set_units -time ps -capacitance fF"
  prepend_line $sdc_path "# $stamp, $mode mode at $corner"
}

# Timing model of one corner
# write_timing_model counts a clock port's driving cell into every arc, so
# the SDC leaves it out while views are written. The level above applies its
# own OCV to the model's arcs.
if { "liberty" in $views } {
  set ::writing_views    1
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  unset_timing_derate
  set lib_path $out_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $lib_path
  prepend_line $lib_path "/* $stamp */"
}
