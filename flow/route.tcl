source flow/common.tcl
load_design $flow_dir/7_cts.odb $slow_corner
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_estimate_rc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
source flow/trunk_wire.tcl

# TRUNK CELLS
# Trunk cells clear of the grid's via stacks, and the cells beside them legalized with a site of padding, while
# the trunk cells stay locked (place_trunk_cells in flow/trunk_wire.tcl). Narrow trunk pins of the clock pads are
# reached on Metal3 (pad_pin_obstructions).
place_trunk_cells $report_dir/trunk_cells.txt
set locked_trunk [lmap inst [dict keys [trunk_cells]] { expr {[$inst getPlacementStatus] eq "LOCKED" ? $inst : [continue]} }]
check_placement -verbose
set pad_obstructions [pad_pin_obstructions]

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps a third of its tracks for pin access. The layers
# above are open except over the SRAMs, which block Metal1 to Metal4.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# ROUTE_SEED, when set, makes the global router take the nets in an order shuffled with that seed, so that one
# commit can be built into another routed layout, to show that the rest of the flow closes on it. The thread
# count does not do that: runs s15 and s16 routed the same at 8 and 6 threads. The router's perturbation of edge
# capacities is not used: it stopped on an assertion in this OpenROAD (run s19). A release leaves the seed unset.
if {[info exists ::env(ROUTE_SEED)] && $::env(ROUTE_SEED) ne ""} {
    set_global_routing_random -seed $::env(ROUTE_SEED)
    puts "ROUTE global routing with nets in an order shuffled with seed $::env(ROUTE_SEED)"
}
set congested [catch {
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
} message]
if {$congested} {
    write_db $flow_dir/8_groute_congested.odb
    error "global route: $message"
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set scene [sta::find_scene $slow_corner]
set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
puts [format "ROUTE global route setup WNS %.3f ns, TNS %.3f ns" $wns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
if {$wns < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_last_gasp
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    estimate_parasitics -global_routing
    puts [format "ROUTE after repair setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
}

# ANTENNAS
# Diodes go in at global route, so that their wires are planned with the rest.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
write_db $flow_dir/8_groute.odb

# FILL
# Plain fill only, since the decap cells break Metal1 spacing (M1.b) beside their neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# DETAILED ROUTE
set_thread_count $threads
detailed_route \
    -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS AFTER ROUTING
# The diodes placed at global route do not foresee every detailed wire. Each round puts a diode beside each
# gate still over the ratio and routes again; each round reruns the router's first passes.
for {set round 1} {[set antenna_nets [check_antennas -report_file $report_dir/antenna_$round.rpt]] > 0 && $round <= 3} {incr round} {
    puts "ROUTE antenna round $round: $antenna_nets nets over the ratio"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
set violations [drt::detailed_route_num_drvs]
puts "ROUTE $violations violations after detailed route, $antenna_nets nets over the antenna ratio"

foreach inst $locked_trunk { $inst setPlacementStatus PLACED }
foreach obstruction $pad_obstructions { odb::dbObstruction_destroy $obstruction }
write_db $flow_dir/9_route.odb
