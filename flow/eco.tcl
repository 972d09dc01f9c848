source flow/common.tcl
set corner $::env(CORNER)
load_design $::env(INPUT_DB) $corner
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# VIOLATIONS
# A round repairs setup and hold in the slow corner's session and hold in the fast one's, on extracted
# parasitics. Extraction rewrites every net's wire in its session: it drops the router's patches, and it ends
# paths at pins with an extended point after a turn, which the router reads back as one diagonal segment
# (DRT-1010, non-orthogonal wire). The SPEF therefore comes from a session of its own (extract.tcl).
read_spef $::env(SPEF)
set scene [sta::find_scene $corner]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
puts [format "ECO %s setup WNS %.3f ns, hold WNS %.3f ns before" $corner $setup_wns $hold_wns]

# Liberty's fanout limit of 8 holds on every net, antenna diodes aside. The slow session repairs it too.
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    if {$loads > 8} { lappend wide_nets [$net getName] }
}
puts "ECO [llength $wide_nets] nets over the fanout limit: [lrange $wide_nets 0 9]"
set antenna_nets [check_antennas]
set slow [expr {$corner eq $slow_corner}]
if {$hold_wns >= 0 && $antenna_nets == 0 && (!$slow || ($setup_wns >= 0 && [llength $wide_nets] == 0))} {
    write_db $::env(OUTPUT_DB)
    exit
}

# REPAIR
# Unchanged cells are locked, so that only new and resized cells move. Every net whose pins changed or moved
# loses its wires and is routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
if {$slow} {
    # The SRAMs' input slew limit tightens from 0.595 ns at the slow corner to 0.476 ns at the typical one and
    # 0.38 ns at the fast one, while repair runs only at the slow corner (s01 read 0.84 ns at typical and 0.64 ns
    # at fast on one B_DIN pin). A slew margin of 25% holds them to 0.45 ns here, and the cells' own 2.5 ns limit
    # to 1.9 ns. OpenSTA takes no set_max_transition on pins.
    set slew_margin 25
    # Test mode is held at 0 by the SDC, so the resizer skips its net unless the case is lifted.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $slew_margin -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_last_gasp
}
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
    lappend changed $inst
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}

# A database that an ECO round has routed keeps its clock trunks' wires where the router moved them, while their
# guides stay those of global routing. Routing such a database again left trunk nets open: in s02 and s03 the
# second round stopped with DRT-0206 on 135 nets, every one of them on the clock_trunk rule (run s02). From the
# second round on, the trunk nets are therefore routed again from their guides.
if {[odb::dbBoolProperty_find $block eco_routed] ne "NULL"} {
    set trunk_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set touched $net 1
            incr trunk_nets
        }
    }
    puts "ECO $trunk_nets clock trunk nets routed again, since an earlier round routed this database"
}
puts "ECO [llength $changed] cells changed, [dict size $touched] nets rerouted"
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_thread_count $threads
detailed_route \
    -output_drc $report_dir/eco_drc_$corner.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Rerouted nets can break the antenna rules again. Diodes go in beside the gates, and the router runs again.
for {set round 1} {[set antenna_nets [check_antennas]] > 0 && $round <= 3} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $report_dir/eco_drc_$corner.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose
if {[odb::dbBoolProperty_find $block eco_routed] eq "NULL"} { odb::dbBoolProperty_create $block eco_routed 1 }
puts "ECO [drt::detailed_route_num_drvs] violations after detailed route, $antenna_nets nets over the antenna ratio"

write_db $::env(OUTPUT_DB)
