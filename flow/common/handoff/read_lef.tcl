# ============================================================================
# read_lef.tcl : hand-off abstract read back by OpenROAD
# ============================================================================

set design $::env(HANDOFF_DESIGN)
set lef    $::env(HANDOFF_LEF)

proc fail { message } {
  puts "FAIL lef $::lef: $message"
  exit 1
}

# Ports as the database holds them
set expected [dict create]
set channel [open $::env(HANDOFF_PORTS) r]
foreach line [split [string trim [read $channel]] \n] {
  if { [lindex $line 1] ne "supply" } {
    dict set expected [lindex $line 0] [string toupper [lindex $line 1]]
  }
}
close $channel

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Warnings and errors from here on fail the read-back
puts "read-back start"
if { [catch { read_lef $lef } message] } {
  fail $message
}
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  fail "no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if { [$master getWidth] <= 0 || [$master getHeight] <= 0 || [llength [$master getObstructions]] == 0 } {
  fail "$design has no size or no obstructions"
}

# Every port with a shape on a routing layer, and both supplies
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if { [$term getSigType] in {POWER GROUND} } {
    lappend supplies [$term getSigType]
    continue
  }
  if { ![dict exists $expected $name] } {
    fail "pin $name is not a port of the layout"
  }
  if { [$term getIoType] ne [dict get $expected $name] } {
    fail "pin $name is [$term getIoType], the layout has [dict get $expected $name]"
  }
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if { [[$box getTechLayer] getType] eq "ROUTING" } {
        incr shapes
      }
    }
  }
  if { $shapes == 0 } {
    fail "pin $name has no shape on a routing layer"
  }
  dict unset expected $name
}
if { [dict size $expected] > 0 } {
  fail "[dict size $expected] ports have no pin, such as [lindex [dict keys $expected] 0]"
}
if { "POWER" ni $supplies || "GROUND" ni $supplies } {
  fail "supply pins missing"
}
puts [format "PASS lef %s: macro %s, %.3f x %.3f um, %d pins" $lef $design \
  [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }] [llength [$master getMTerms]]]
