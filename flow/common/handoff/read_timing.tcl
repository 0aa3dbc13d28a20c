# ============================================================================
# read_timing.tcl : hand-off Liberty, netlist, SPEF and SDC in OpenSTA
# ============================================================================

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

# Ports as the database holds them
# write_timing_model gives each supply an input pin without load, and the
# netlist has none.
set expected [dict create]
set supplies {}
set channel [open $::env(HANDOFF_PORTS) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name direction
  if { $direction eq "supply" } {
    lappend supplies $name
  } else {
    dict set expected $name $direction
  }
}
close $channel

# Kit cells, SRAMs and the partition's model, for the link
# The kit's timing groups from output ports are left quiet, as in the flow.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach lib $::env(HANDOFF_LINK_LIBS) {
  read_liberty $lib
}

# Warnings and errors from here on fail the read-back
puts "read-back start"

# Timing model: one cell whose pins are the ports
set lib_path $::env(HANDOFF_LIB)
if { [catch { read_liberty $lib_path } message] } {
  fail "liberty $lib_path: $message"
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if { [llength $cell] != 1 } {
  fail "liberty $lib_path: no cell $design in library ${design}_$corner"
}
set found [dict create]
foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
  if { ![$pin is_bus] && [get_name $pin] ni $supplies } {
    dict set found [get_name $pin] [get_property $pin direction]
  }
}
foreach port [dict keys $expected] {
  if { ![dict exists $found $port] } {
    fail "liberty $lib_path: port $port missing"
  }
  if { [dict get $found $port] ne [dict get $expected $port] } {
    fail "liberty $lib_path: port $port is [dict get $found $port], the layout has [dict get $expected $port]"
  }
}
if { [dict size $found] != [dict size $expected] } {
  fail "liberty $lib_path: [dict size $found] pins against [dict size $expected] ports"
}
puts "PASS liberty $lib_path: cell $design, [dict size $found] pins"

# Netlist: links, and its ports are the layout's
set netlist $::env(HANDOFF_NETLIST)
if { [catch { read_verilog $netlist; link_design $design } message] } {
  fail "netlist $netlist: $message"
}
set ports [dict create]
foreach port [get_ports *] {
  if { ![$port is_bus] } {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
}
dict for {port direction} $expected {
  if { ![dict exists $ports $port] || [dict get $ports $port] ne $direction } {
    fail "netlist $netlist: port $port missing or not an $direction"
  }
}
if { [dict size $ports] != [dict size $expected] } {
  fail "netlist $netlist: [dict size $ports] ports against [dict size $expected] in the layout"
}
puts "PASS netlist $netlist: [dict size $ports] ports, [llength [get_cells *]] instances"

# Parasitics: every net of the SPEF is found
set spef $::env(HANDOFF_SPEF)
if { [catch { read_spef $spef } message] } {
  fail "spef $spef: $message"
}
puts "PASS spef $spef: read"

# Constraints: every clock is defined and every object found
if { [info exists ::env(HANDOFF_SDC)] } {
  set sdc $::env(HANDOFF_SDC)
  set channel [open $sdc r]
  set defined [regexp -all -line {^create_(generated_)?clock } [read $channel]]
  close $channel
  if { [catch { read_sdc $sdc } message] } {
    fail "sdc $sdc: $message"
  }
  set clocks [llength [all_clocks]]
  if { $clocks == 0 || $clocks != $defined } {
    fail "sdc $sdc: $clocks clocks against $defined defined"
  }
  puts "PASS sdc $sdc: $clocks clocks"
}
