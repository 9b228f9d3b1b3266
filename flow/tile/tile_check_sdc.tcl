# -----------------------------------------------------------------------------
# tile_check_sdc.tcl
# Read one SDC on the placed tile and judge it
# -----------------------------------------------------------------------------

# Runs in a session of its own, from the project's root, so that each mode's
# constraints start clean. Any message while reading, or any finding of
# check_setup, fails it.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TILE_CHECK_ODB)
cd $::env(TILE_ROOT)

set sdc $::env(TILE_CHECK_SDC)
set status [catch {tee -quiet -variable messages "read_sdc $sdc"} error]
if {$status} {
  puts "FAIL $sdc: $error"
  exit 1
}
set read_messages [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR|Warning|Error}]
if {[llength $read_messages]} {
  puts "FAIL $sdc: [llength $read_messages] messages while reading"
  puts [join $read_messages "\n"]
  exit 1
}

# OpenSTA passes no clock through a gate whose SE is held at 1, as in scan
# shift, and leaves its registers unclocked. Such a gate gets SE held at 0
# here instead, so that its registers keep their clock and are judged.
tee -quiet -variable disabled { report_disabled_edges }
foreach line [split $disabled "\n"] {
  if {[regexp {^(\S+) CLK GCLK constant} $line -> gate]} {
    set_case_analysis 0 [get_pins [string map {[ \\[ ] \\]} $gate]/SE]
  }
}

tee -quiet -variable findings { check_setup -verbose }
set findings [lsearch -all -inline -not -regexp [split $findings "\n"] {STA-1521|^\s*$}]
if {[llength $findings]} {
  puts "FAIL $sdc: check_setup"
  puts [join [lrange $findings 0 40] "\n"]
  exit 1
}
puts "PASS $sdc"
