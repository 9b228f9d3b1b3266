# ----------------------------------------------------------------------------
# vmc_cluster_common.sdc
# Cluster constraints shared by every mode
# ----------------------------------------------------------------------------

# The mode file sets clk_period, scan_budget, scan_enable and test_enable
# before this file is sourced, and hold_mode_pins to 0 where the mode pins
# stay free. Times are in ps, capacitances in fF.
if {![info exists hold_mode_pins]} {
  set hold_mode_pins 1
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 5000        [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Drivers, loads and slew
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The tile's views carry no slew limit on their pins, and spine wires into
# them went unrepaired, up to 1.7 ns of slew at a tile's scan input. The
# whole design takes the cells' own 320 ps limit, which the repair reads
# only from the design or the libraries.
set_max_transition 320 [current_design]

# ============================================================================
# Mode pins
# ============================================================================

if {$hold_mode_pins} {
  # scan_en is the shift enable and the test enable of every clock gate.
  set_case_analysis $scan_enable [get_ports scan_en]
  # test_mode makes the reset synchronizers transparent, during scan only.
  set_case_analysis $test_enable [get_ports test_mode]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# No instance at this level has only a typical view. The SRAMs sit behind
# the registered ports of the hardened tile, so no arc of the tile's views
# passes through one, and their 10% derate belongs to the tile's own runs.

# ============================================================================
# Port budgets, core clock
# ============================================================================

# Budgets count from the mean clock arrival at the registers. The helper is
# sign-off's own and stands beside the signoff command on the path.
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# The register is the cluster's own, nearest the mean of its own registers;
# the tiles' registers lie inside their views and are not counted. Flat
# timing, where they are leaf cells too, defines cluster_port_reference
# itself so as to leave them out in the same way (checks/flat_design.tcl).
if {[info commands cluster_port_reference] eq ""} {
  proc cluster_port_reference {clock} {
    return [at_mean_arrival $clock]
  }
}
set core_clock [cluster_port_reference clk]
set ring_clock [cluster_port_reference ring_clk]

# lane ports, buffered only, each core adjacent
set lane_inputs  [get_ports -filter "direction == input"  lane_*]
set lane_outputs [get_ports -filter "direction == output" lane_*]
set_input_delay  {*}$core_clock -max 360 $lane_inputs
set_input_delay  {*}$core_clock -min 0   $lane_inputs
set_output_delay {*}$core_clock -max 360 $lane_outputs
set_output_delay {*}$core_clock -min 0   $lane_outputs

# ingress stream, source far across the die
set ingress_inputs  [get_ports -filter "direction == input"  ing_*]
set ingress_outputs [get_ports -filter "direction == output" ing_*]
set_input_delay  {*}$core_clock -max 490 $ingress_inputs
set_input_delay  {*}$core_clock -min 0   $ingress_inputs
set_output_delay {*}$core_clock -max 490 $ingress_outputs
set_output_delay {*}$core_clock -min 0   $ingress_outputs

# egress stream, sink far across the die
set egress_inputs  [get_ports -filter "direction == input"  egr_*]
set egress_outputs [get_ports -filter "direction == output" egr_*]
set_input_delay  {*}$core_clock -max 450 $egress_inputs
set_input_delay  {*}$core_clock -min 0   $egress_inputs
set_output_delay {*}$core_clock -max 450 $egress_outputs
set_output_delay {*}$core_clock -min 0   $egress_outputs

# ============================================================================
# Port budgets, ring clock
# ============================================================================

set_input_delay  {*}$ring_clock -max 2250 [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2250 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out_*]

# ============================================================================
# Port budgets, scan chains
# ============================================================================

# Scan ports have no budget in the specification, and the mode file gives
# theirs. A chain holds registers of one clock only. Both stitch scripts put
# the ring clock's flops in the last chains, one in the spine and one in
# each tile, so those ports take ring_clk and every other chain port clk.
set tiles        [llength [get_ports lane_rsp_valid*]]
set spine_chains [expr {[llength [get_ports scan_in*]] - 32 * $tiles}]
set ring_chains  [list [expr {$spine_chains - 1}]]
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend ring_chains [expr {$spine_chains + 32 * $tile + 31}]
}
set core_chain_ports {}
set ring_chain_ports {}
for {set chain 0} {$chain < $spine_chains + 32 * $tiles} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend core_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

foreach {clock_words names} [list $core_clock $core_chain_ports $ring_clock $ring_chain_ports] {
  set inputs  [get_ports -filter "direction == input"  $names]
  set outputs [get_ports -filter "direction == output" $names]
  set_input_delay  {*}$clock_words -max $scan_budget $inputs
  set_input_delay  {*}$clock_words -min 0            $inputs
  set_output_delay {*}$clock_words -max $scan_budget $outputs
  set_output_delay {*}$clock_words -min 0            $outputs
}

# Mode pins left free take the budget of a chain port, so that the flow
# builds their trees and repairs hold on them.
if {!$hold_mode_pins} {
  set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -min 0            [get_ports {scan_en test_mode}]
  # The mode pins change only between shift and capture, with whole shift
  # periods to settle, so their setup is not held to the core clock.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Outside shift the chain ports carry no data. scan_en is held low in func
# and mbist (Cotillion-VMC interface specification, sections 3.1 and 4), so
# every scan flop of the spine and of the tiles selects D and no value from
# scan_in is ever captured, and scan_out is a chain output that nothing
# samples outside shift. Setup is therefore not checked on them. Hold stays
# checked, since a clocked port keeps its hold check.
if {!$scan_enable} {
  # scan_in reaches only SI pins, which scan_en low leaves unselected
  set_false_path -setup -from [get_ports scan_in*]
  # scan_out is not sampled outside shift
  set_false_path -setup -to [get_ports scan_out*]
}

# ============================================================================
# Clock crossings
# ============================================================================

# clk and ring_clk are asynchronous. Every crossing is a held bus behind a
# two-flop synchronizer, so its data is bounded to one core period, which
# lets it settle before the synchronized control is seen. Hold has no
# meaning between asynchronous clocks.
# Core to ring: held bus, bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
# Ring to core: held bus, bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
# Ring to core: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ============================================================================
# Resets
# ============================================================================

# rst_n and ring_rst_n are asynchronous inputs into the two-flop synchronizers
# at the west end of the spine. Each is bounded to one period of its own
# clock, and has no hold check, since its edges bear no relation to the
# clock. A bound alone leaves the synchronizer unconstrained in check_setup,
# so each reset also gets a zero input delay on its own clock.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000        -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
