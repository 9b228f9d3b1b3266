# ----------------------------------------------------------------------------
# eco_timing.tcl
# Setup and hold repair on extracted parasitics, routed database
# ----------------------------------------------------------------------------

# The repairs before routing see estimated wires, and sign-off read the
# routed tile 0.9 ps short at setup and 1.3 ps at hold (tile-route-5), the
# cluster 0.3 ps and 2.4 ps (cluster-route-5), all inside the flow's
# margins. This stage extracts the routed database, reads the SDC again so
# that the port budgets count from the extracted clock arrivals, repairs
# with the flow's margins, and routes again only the nets whose pins were
# added, moved or resized.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_LAYER_RC_TCL)]} {
  source $::env(ECO_LAYER_RC_TCL)
}
set block [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================

# The extraction runs in a session of its own (ECO_STEP extract). In the
# session that then routed again, the router found the wires of 1,200 nets
# broken after it and stopped with a crash (tile-route-6).
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

# Flat timing of the cluster with its tiles read hold on tile outputs into
# spine registers 3.8 ps short at SS, where the cluster's own timing on
# the tile's views passed (cluster-route-5). The registers that capture
# tile outputs get ECO_TILE_HOLD_EXTRA ps more hold uncertainty here, so
# that the repair leaves that much more on those paths.
if {[info exists ::env(ECO_TILE_HOLD_EXTRA)]} {
  set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == vmc_tile"] -filter "direction == output"]
  set captures {}
  foreach path_end [find_timing_paths -from $tile_outputs -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "vmc_tile"} { lappend captures $cell }
  }
  set clock_pins [get_pins -of_objects [lsort -unique $captures] -filter "is_register_clock"]
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_TILE_HOLD_EXTRA)}] $clock_pins
  utl::info FLW 942 "[llength $clock_pins] registers on tile outputs repaired with $::env(ECO_TILE_HOLD_EXTRA) ps more hold uncertainty"
}

proc eco_report {label} {
  utl::info FLW 940 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
eco_report "Extracted, before repair"

# ============================================================================
# Hold mend
# ============================================================================

# The repair can leave an endpoint short (RSZ-0064): the cluster's stopped
# 1.7 ps under on lane_rsp_ready[0] into gen_tile[0] with 45 ps of setup
# slack on that path, and sign-off read -2.7 ps at FF (cluster-route-7).
# After the repair (ECO_MEND_BUFFER), each endpoint still under zero gets
# delay buffers beside its driver, as many as bring it to the hold margin
# while its setup slack stays above the setup margin. Beside a port buffer
# they join its strip's group; at the tile pin itself the legalizer found
# no site (DPL-0036). The count is found by trial outside the incremental
# global route, since a buffer taken out again inside it left its
# neighbour's new net without a global route (cluster-route-8, where the
# mend was a round of its own, with a routing of its own).
proc mend_trial {{short {}} {limit ""} {target ""} {setup_floor ""}} {
  set mend_cell [lindex [get_lib_cells $::env(ECO_MEND_BUFFER)] 0]
  if {$setup_floor eq ""} { set setup_floor $::env(SETUP_SLACK_MARGIN) }
  if {$limit eq ""} { set limit $::env(ECO_MEND_LIMIT) }
  if {$target eq ""} { set target $::env(HOLD_SLACK_MARGIN) }
  set mend_plan {}
  if {![llength $short]} {
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend short [get_full_name [$path_end pin]]
    }
    utl::info FLW 946 "[llength $short] endpoints under zero hold slack"
  }
  set trial 0
  foreach pin_name [lsort -unique $short] {
    set pin [get_pins $pin_name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set box [[[sta::sta_to_db_pin $driver] getInst] getBBox]
    } else {
      set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set first [get_property $pin slack_min]
    set trials {}
    while {[llength $trials] < $limit && [get_property $pin slack_min] < $target} {
      set hold [get_property $pin slack_min]
      # insert_buffer appends a number to the names that it is given.
      insert_buffer -buffer_cell $mend_cell -load_pins $pin -location $location \
        -buffer_name hold_trial_${trial}_ -net_name hold_trial_${trial}_net
      set buffer [get_cells hold_trial_${trial}_*]
      if {[llength $buffer] != 1} {
        utl::error FLW 950 "trial buffer hold_trial_${trial}_ not found"
      }
      lappend trials $buffer
      incr trial
      set setup [get_property $pin slack_max]
      if {$setup < $setup_floor} {
        remove_buffers [lindex $trials end]
        set trials [lrange $trials 0 end-1]
        utl::warn FLW 947 [format "%s: setup %.1f ps with one more buffer, left at hold %.1f ps" \
          $pin_name $setup $hold]
        break
      }
    }
    set planned [get_property $pin slack_min]
    foreach buffer [lreverse $trials] {
      remove_buffers $buffer
    }
    dict set mend_plan $pin_name [list $location [llength $trials] $first $planned]
  }
  return $mend_plan
}

proc mend_insert {mend_plan {prefix hold_mend}} {
  set mend_cell [lindex [get_lib_cells $::env(ECO_MEND_BUFFER)] 0]
  set mended 0
  dict for {pin_name entry} $mend_plan {
    lassign $entry location count first planned
    set pin [get_pins $pin_name]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $mend_cell -load_pins $pin -location $location \
        -buffer_name ${prefix}_${mended}_ -net_name ${prefix}_${mended}_net
      incr mended
    }
    utl::info FLW 948 [format "%s: hold %.1f ps to %.1f ps with %d buffers (%.1f ps by trial)" \
      $pin_name $first [get_property $pin slack_min] $count $planned]
  }
  eco_report "Mended, new nets estimated"
}

# Only new and resized cells move in legalization. Buffers beside a port
# buffer join its strip's group first, without which the legalizer found
# no site for one of them (DPL-0036, cluster-route-9).
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[info exists ::env(CLUSTER_SCRIPTS)]} {
    source $::env(CLUSTER_SCRIPTS)/cluster_port_groups.tcl
    join_port_groups
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# ============================================================================
# Repair
# ============================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Branch hold
# ============================================================================

# A port whose net feeds both a long path and short ones (ECO_BRANCH_HOLD_PORTS)
# gets ECO_BRANCH_HOLD_EXTRA ps of hold slack beyond the margin at each short
# endpoint, ahead of the repair. The tile's lane_rsp_ready drives the head
# gates' enables, its longest path from a lane pin, and through three gates
# the lane_rd_ready, credit and head-select registers. With the views' hold
# arcs carrying the tile's derate, the cluster's repair left all eight
# lane_rsp_ready pins 5 to 13 ps short at FF, since one more strip buffer
# broke setup on the gate path (cluster-route-10); and with the pin's hold
# budget lowered in the tile's constraints, the repair buffered the whole
# net behind the input buffer, the gate path too, and the head-select
# registers read -31.8 ps of setup once extracted (tile-route-12). Here the
# delay goes in at each short endpoint's D pin by the mend's trial, up to
# ECO_BRANCH_HOLD_LIMIT buffers each, while its setup slack stays above the
# setup margin and above the port's own worst setup slack, so that the
# views' setup arc of the pin stays as it was, its hold arc falls by about
# the extra, and the cluster needs no strip hold buffer on it.
set branch_plan {}
if {$::env(ECO_STEP) eq "repair" && [info exists ::env(ECO_BRANCH_HOLD_PORTS)]} {
  set branch_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_BRANCH_HOLD_EXTRA)}]
  # Port by port, each with its own setup floor; an endpoint behind two of
  # them is planned with the first.
  foreach port_name $::env(ECO_BRANCH_HOLD_PORTS) {
    set port [get_ports -quiet $port_name]
    if {$port eq ""} {
      utl::error FLW 1011 "branch hold: no port $port_name"
    }
    set branch_floor [expr {max($::env(SETUP_SLACK_MARGIN), [get_property $port slack_max])}]
    set branch_ends {}
    foreach path_end [find_timing_paths -from $port -path_delay min -slack_max $branch_target \
                        -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end_name [get_full_name [$path_end pin]]
      if {![dict exists $branch_plan $end_name]} { lappend branch_ends $end_name }
    }
    set port_plan [mend_trial [lsort -unique $branch_ends] $::env(ECO_BRANCH_HOLD_LIMIT) $branch_target $branch_floor]
    set branch_plan [dict merge $branch_plan $port_plan]
    utl::info FLW 1012 [format "branch hold: %d endpoints behind %s under %.1f ps of hold slack, setup kept above %.1f ps" \
      [dict size $port_plan] $port_name $branch_target $branch_floor]
  }
}

global_route -start_incremental

if {[dict size $branch_plan]} {
  mend_insert $branch_plan hold_branch
}

if {$::env(ECO_STEP) eq "repair"} {
# Extracted, three 150 um egress buses of the cluster reached 322 to 344 ps
# of slew against the 320 ps limit, where global routing had estimated
# them under the repair's 256 ps target: coupling to the neighbouring bits
# added 22 to 36% of wire capacitance (cluster-route-5).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
# Hold repair keeps the setup margin. Without it, the cluster's repair of
# release-1.0 spent setup down to +4.8 ps estimated with 636 hold buffers,
# and sign-off read -5.3 ps at SS on the routed result (ing_tdata[4] into
# ingress.skid_beat[4]). Setup is repaired once more after it.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
eco_report "Repaired, changed nets estimated"

# With ECO_MEND_BUFFER, the hold mend follows in the same round, on the
# endpoints that the repair left under zero (RSZ-0064), so that one
# detailed routing of about an hour serves both. The repair's nets get
# their global route first, the trial runs outside the incremental global
# route (see above), and a second incremental round takes the mend's
# buffers. The incremental global route legalizes what moved when it
# ends, so the repair's cells are legalized, with their groups, first.
if {[info exists ::env(ECO_MEND_BUFFER)]} {
  legalize_changed $before
  global_route -end_incremental
  set mend_plan [mend_trial]
  global_route -start_incremental
  mend_insert $mend_plan
}
}

legalize_changed $before

# ============================================================================
# Routing of the changed nets
# ============================================================================

set changed {}

# Routed V1 cuts that v1_corner_scan.py found too close to another cut get
# an obstruction on their spot, and their nets are routed again around it.
set v1_obstructions {}
if {[info exists ::env(ECO_V1_CUTS)] && [file exists $::env(ECO_V1_CUTS)]} {
  set v1 [[ord::get_db_tech] findLayer V1]
  set source [open $::env(ECO_V1_CUTS)]
  foreach line [split [string trim [read $source]] "\n"] {
    if {$line eq ""} continue
    lassign $line name x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 943 "V1 cut of net $name, which the database does not hold"
    }
    lappend v1_obstructions [odb::dbObstruction_create $block $v1 $x0 $y0 $x1 $y1]
    dict set changed $name $net
  }
  close $source
  utl::info FLW 944 "[llength $v1_obstructions] V1 cuts under the corner spacing kept clear"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
# A cell beside a new or moved one can lose the access point of a pin, and
# the cluster's router stopped on such a pin of an untouched net in its
# third pass (DRT-1231, cluster-route-6). The nets of every cell in the
# same row and within about 1 um of a changed cell are routed again too.
set bin_width [$block getDbUnitsPerMicron]
set bin_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin_width}] [expr {$y / $bin_height}]" $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lassign [$inst getLocation] x y
  set column [expr {$x / $bin_width}]
  set row    [expr {$y / $bin_height}]
  foreach dx {-1 0 1} {
    foreach dy {0} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          if {![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
utl::info FLW 945 "$neighbours nets of neighbouring cells routed again too"

# The router of an ECO computes access points only for the cells of the
# nets that it routes, and stops when a later pass rips up a net of another
# cell: the cluster's stage of cluster-route-6 stopped so twice, in its
# third pass, on pins of untouched nets beside the repair (DRT-1231), and
# the tile's stopped so in its first pass on the scan enable pin of an
# untouched flop. Both levels therefore route every routed net again on its
# global route (ECO_REROUTE_ALL), which computes the access of every pin
# first and takes about as long.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set changed [$net getName] $net
  }
  utl::info FLW 949 "every routed net routed again on its global route"
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
utl::info FLW 941 "$added cells added, [dict size $changed] nets to route again"

global_route -end_incremental

source [file join [file dirname [info script]] eco_guides.tcl]
check_global_routes

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_eco_timing_drc.rpt
detailed_route {*}$arguments
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$arguments
}
foreach obstruction $v1_obstructions {
  odb::dbObstruction_destroy $obstruction
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
