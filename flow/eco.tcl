source flow/common.tcl
source flow/trunk_wire.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
# What this round repairs: any of design (slew, capacitance, fanout), setup and hold.
set repairs $::env(REPAIRS)
load_design $::env(INPUT_DB) $corner
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_estimate_rc
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 0.0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set scene [sta::find_scene $corner]
set tag "$mode $corner"
# Cells and nets that a round adds are named by the round and a count from zero, so that a rerun of one database
# at one thread count names them alike.
set round $::env(ROUND)

# VIOLATIONS
# A round reads the parasitics extracted from its input database. Extraction rewrites every net's wire in its
# session: it drops the router's patches, and it ends paths at pins with an extended point after a turn, which
# the router reads back as one diagonal segment (DRT-1010, non-orthogonal wire). The SPEF therefore comes from a
# session of its own (extract.tcl).
read_spef $::env(SPEF)
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
puts [format "ECO %s setup WNS %.3f ns, hold WNS %.3f ns before" $tag $setup_wns $hold_wns]

# Electrical misses as sign-off counts them: Liberty's and the SDC's slew and capacitance limits, and Liberty's
# fanout limit of 8, antenna diodes aside. The output pads' outside pins drive the 10 pF board load, which sign-off
# holds to their tables' range instead, so they are left out here.
proc electrical_misses {} {
    set misses {}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack] && ![string match u_pad_*/pad $pin]} {
            dict set misses $pin $slack
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
        }
        if {$loads > 8} { dict set misses "[$net getName] (fanout $loads)" 0 }
    }
    return $misses
}
set misses [electrical_misses]
puts "ECO $tag [dict size $misses] electrical misses: [lrange [dict keys $misses] 0 9]"
set antenna_nets [check_antennas]
if {$repairs eq "check"} {
    puts [format "ECO %s check: setup WNS %.3f ns, hold WNS %.3f ns, %d electrical misses, %d nets over the antenna ratio" \
        $tag $setup_wns $hold_wns [dict size $misses] $antenna_nets]
    foreach pin [lrange [dict keys $misses] 0 19] { puts "ECO $tag miss $pin [dict get $misses $pin]" }
    exit
}
set hold_margin [expr {$mode eq "shift" ? 0.1 : 0.05}]
set need_design [expr {"design" in $repairs && [dict size $misses] > 0}]
set need_setup [expr {"setup" in $repairs && $setup_wns < 0}]
set need_hold [expr {"hold" in $repairs && $hold_wns < 0}]
if {!$need_design && !$need_setup && !$need_hold && $antenna_nets == 0} {
    puts "ECO $tag nothing to repair"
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
trunk_obstructions
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set moved_nets {}
if {$need_design} {
    # A leaf of the tree whose SRAM clock pin found every DOUT leaf full holds nine sinks (s04: the cnt macro's
    # A_BIST_CLK on clknet_leaf_103_clk_core_regs), and the resizer leaves clock nets alone. Such a macro pin moves
    # to the leaf of the same tree with room whose buffer is nearest to it. The move comes before the estimate
    # below, since the resizer stops on nets changed after it (EST-0104); the SPEF's entries for the pin on its old
    # net are then skipped with a warning (STA-1651).
    proc sink_count {net} {
        set count 0
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
        return $count
    }
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree] || [sink_count $net] <= 8} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] ni $sram_masters} continue
            if {[sink_count $net] <= 8} break
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set best ""
            foreach other [$block getNets] {
                if {$other eq $net || ![string match clknet_leaf_*_$tree [$other getName]] || [sink_count $other] >= 8} continue
                set driver [$other getFirstOutput]
                if {$driver eq "NULL"} continue
                lassign [[$driver getInst] getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
            }
            if {$best eq ""} continue
            set target [lindex $best 0]
            $iterm disconnect
            $iterm connect $target
            lappend moved_nets $net $target
            puts "ECO $tag [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$target getName]"
        }
    }
}

# New and resized nets get placement estimates, the others keep the extracted parasitics: the estimate sets the
# resizer's source and the SPEF read after it replaces every extracted net's parasitics. Without the estimate the
# resizer timed its own new nets by a wire-load model (EST-0027) and saw none of their wire: s03's ECO left 72
# pins over the slew limit at slow, on buffers it had placed beside their drivers, 800 um from their loads. The
# estimate comes after the locking above, since a status change marks the nets as changed.
estimate_parasitics -placement
read_spef $::env(SPEF)
if {$need_design} {
    # The SRAMs' input slew limit tightens from 0.595 ns at the slow corner to 0.476 ns at the typical one and
    # 0.38 ns at the fast one. Each corner's round repairs at its own limits; the slow one keeps a margin of 25%
    # for the corners after it. OpenSTA takes no set_max_transition on pins.
    set slew_margin [expr {$corner eq $slow_corner ? 25 : 10}]

    # Macro pins that miss on the extracted parasitics. The resizer times the nets it touches by their estimate,
    # which can clear such a pin that misses again once routed (s07: bank6 A_ADDR[5] behind an o21ai_1 fed by a
    # slow fanout chain, cleared by a resize and missing after routing in three rounds running). Each of them is
    # treated below whatever the estimate says.
    set macro_misses [dict create]
    dict for {name slack} $misses {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} { dict set macro_misses $name $slack }
    }

    # Test mode is held at 0 by the SDC, so the resizer skips its net unless the case is lifted.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $slew_margin -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]

    # FANOUT
    # The resizer leaves a net over Liberty's fanout limit when the ECO has locked its cells (s28: an inv_1 on the
    # nine select inputs of the wctx port B address mux). The loads beyond the seven nearest to the driver move to
    # a buffer at their centre.
    set serial 0
    foreach key [dict keys [electrical_misses]] {
        if {![regexp {^(\S+) \(fanout [0-9]+\)$} $key -> net_name]} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] \
                "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
        set far [lrange [lsort -integer -index 0 [lsort -index 1 $loads]] 7 end]
        if {![llength $far]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 3 }]] / [llength $far]}]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap load $far { lindex $load 1 }] \
            -buffer_name eco${round}_fanout_buffer_$serial -net_name eco${round}_fanout_net_$serial \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr serial
    }
    if {$serial} {
        estimate_parasitics -placement
        read_spef $::env(SPEF)
        puts "ECO $tag $serial nets over the fanout limit split"
    }

    # Slew that a wire's resistance builds up before a far load is left by the resizer where the driver itself
    # is within its limits (s04: 35 SRAM inputs at slow, up to 0.84 ns behind a buf_8 560 um away). Each such
    # load gets a buffer of its own beside it, shared by the loads of one net within 50 um of each other.
    # A cell output over the slew limit is left by the resizer where no larger cell of its kind exists (s28: o21ai_1
    # driving SRAM address nets 280 um long). A buffer beside it drives the net's loads, so its far loads need no
    # buffer of their own.
    set serial 0
    set groups [dict create]
    set drivers {}
    set driven_nets {}
    set misses_now [dict merge $macro_misses [electrical_misses]]
    dict for {name slack} $misses_now {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "output"} {
            lappend drivers $name
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [[$iterm getNet] getSigType] ne "CLOCK"} {
                lappend driven_nets [[$iterm getNet] getName]
            }
        }
    }
    dict for {name slack} $misses_now {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[[$iterm getNet] getName] in $driven_nets} continue
        if {[catch {lassign [$iterm getAvgXY] found x y}] || !$found} { lassign [[$iterm getInst] getLocation] x y }
        set net [[$iterm getNet] getName]
        set key "$net [expr {$x / 100000}] [expr {$y / 100000}]"
        dict lappend groups $key [list $name $x $y]
    }
    dict for {key members} $groups {
        set names [lmap member $members { lindex $member 0 }]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $names \
            -buffer_name eco${round}_load_buffer_$serial -net_name eco${round}_load_net_$serial \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr serial
    }
    # An SRAM output over its 64 fF limit is one whose register was placed away from the macro's pin edge (s06:
    # bank1 B_DOUT[30], 200 um), and the resizer does not buffer a macro's output. A buffer beside the pin drives
    # the net's loads instead, and so it does for a cell's output.
    set buffered 0
    foreach name $drivers {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set loads [lmap load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
            get_full_name $load
        }]
        if {![llength $loads]} continue
        if {[catch {lassign [$iterm getAvgXY] found x y}] || !$found} { lassign [[$iterm getInst] getLocation] x y }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -buffer_name eco${round}_output_buffer_$serial -net_name eco${round}_output_net_$serial \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr serial
        incr buffered
    }
    if {$serial} {
        estimate_parasitics -placement
        read_spef $::env(SPEF)
        puts "ECO $tag [expr {$serial - $buffered}] load buffers at far loads over the slew limit, $buffered at outputs"
    }
}
if {"setup" in $repairs && [sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0.05} {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_last_gasp
}
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $hold_margin
    # The resizer adds nothing where a scan input's gate drives the first flop of a chain (RSZ-0064), so each
    # endpoint still short of the margin gets delay cells in front of its pin, one at a time, as at the tree stage.
    set short_ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 64 -endpoint_path_count 1]
    set short_pins [lmap path_end $short_ends { get_full_name [get_property $path_end endpoint] }]
    set serial 0
    foreach name $short_pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set origin [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
        set slack [get_property $pin slack_min]
        for {set added 0} {$slack < $hold_margin && $added < 8} {incr added} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $name] \
                -buffer_name eco${round}_hold_$serial -net_name eco${round}_hold_net_$serial \
                -location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]]
            incr serial
            estimate_parasitics -placement
            read_spef $::env(SPEF)
            set slack [get_property $pin slack_min]
        }
        puts [format "ECO %s %s: %d delay cells, hold slack %.3f ns" $tag $name $added $slack]
    }
}
set misses [electrical_misses]
puts [format "ECO %s setup WNS %.3f ns, hold WNS %.3f ns, %d electrical misses as repaired, before routing: %s" $tag \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [dict size $misses] [lrange [dict keys $misses] 0 9]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
        $inst setPlacementStatus PLACED
    }
}
# New and resized cells keep the padding and the placement blockages around the trunk that the start of the ECO
# gave it (flow/trunk_clear.tcl).
place_beside_trunk
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
    lappend changed $inst
}
set touched {}
foreach net $moved_nets { dict set touched $net 1 }
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}

puts "ECO [llength $changed] cells changed, [dict size $touched] nets rerouted"
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The trunk is held as the start of the ECO left it, widened and clear of other nets (flow/trunk_clear.tcl). The
# router then never moves it, which also ends the DRT-0206 stops of s02 and s03, where trunk wires that an earlier
# round had moved lay outside their guides.
set held [hold_trunk]
global_route -end_incremental
lassign [route_held $report_dir/eco_drc_$corner.rpt] violations antenna_nets
release_trunk $held
check_placement -verbose
puts "ECO $tag $violations violations after detailed route, $antenna_nets nets over the antenna ratio"

write_db $::env(OUTPUT_DB)
