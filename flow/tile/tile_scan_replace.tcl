# -----------------------------------------------------------------------------
# tile_scan_replace.tcl
# Replace every flop with its scan twin
# -----------------------------------------------------------------------------

# The flow's own scan replacement does not run on this kit. Each DFFHQN or
# DFFLQN becomes the SDFH or SDFL of the same size and flavor, with the same
# D, CLK and QN nets, SE on scan_en and SI open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 921 "the netlist has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master_name]} continue
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge size flavor]} {
    if {[regexp {^(DFF|DHL|DLL|DLH)} $master_name]} {
      utl::error FLW 922 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_${flavor}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 923 "no SDF${edge}x${size}_${flavor} for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# A gate whose test enable is not scan_en would stop its registers in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    utl::error FLW 924 "clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}

utl::info FLW 925 "$replaced flops replaced by scan flops, $gates clock gates on scan_en"
