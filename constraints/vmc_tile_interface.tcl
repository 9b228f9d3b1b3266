# -----------------------------------------------------------------------------
# vmc_tile_interface.tcl
# Tile port budgets and clock-domain crossings
# -----------------------------------------------------------------------------

# Drivers and loads
# Every tile pin is driven by, or drives, a buffer of the cluster beside it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets count from the registers' mean clock arrival. The helper is
# sign-off's own and stands beside the signoff command on the path.
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# clk: lane port
# -----------------------------------------------------------------------------

# The cluster buffers the lane port in a strip outside the tile, so the tile
# gets the cluster's 360 ps plus up to 40 ps of buffer and wire.
set lane_inputs  [get_ports lane_* -filter "direction == input"]
set lane_outputs [get_ports lane_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 400 $lane_inputs
set_input_delay  {*}$core_clock -min 0   $lane_inputs
set_output_delay {*}$core_clock -max 400 $lane_outputs
set_output_delay {*}$core_clock -min 0   $lane_outputs

# -----------------------------------------------------------------------------
# clk: streams, MBIST command and reset from the spine
# -----------------------------------------------------------------------------

# One spine register hop away: clock-to-output, up to about 100 um of
# buffered wire and the uncommon clock latency fit in 300 ps.
set spine_inputs  [get_ports {ing_* egr_* bist_* rst_n} -filter "direction == input"]
set spine_outputs [get_ports {ing_* egr_*} -filter "direction == output"]
set_input_delay  {*}$core_clock -max 300 $spine_inputs
set_input_delay  {*}$core_clock -min 0   $spine_inputs
set_output_delay {*}$core_clock -max 300 $spine_outputs
set_output_delay {*}$core_clock -min 0   $spine_outputs

# -----------------------------------------------------------------------------
# ring_clk: register ring
# -----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$ring_clock -max 2250 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 2250 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# A chain holds registers of one clock only, and which clock a chain port
# serves is known only after stitching, so both clocks take the chain ports.
# The budget is the spine's in the core clock's modes and the ring's at the
# 200 MHz shift clock.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach clock_words [list $core_clock $ring_clock] {
  set_input_delay  {*}$clock_words -add_delay -max $scan_budget $scan_inputs
  set_input_delay  {*}$clock_words -add_delay -min 0            $scan_inputs
  set_output_delay {*}$clock_words -add_delay -max $scan_budget $scan_outputs
  set_output_delay {*}$clock_words -add_delay -min 0            $scan_outputs
}

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing goes through a synchronizer
# or is held stable by a synchronized handshake, so it keeps a bound of one
# core period on its data path and takes no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
