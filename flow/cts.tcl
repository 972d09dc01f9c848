source flow/common.tcl
load_design $flow_dir/6_place.odb $slow_corner
read_constraints constraints/func.sdc
set_estimate_rc

# Scan enable stays free in the flow, as in placement.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, balanced only coarsely against the registers.
# Their clock pins are taken off the clock net here and hung on the leaf nets of their own DOUT registers after the tree.
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set core_clock [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq $core_clock} {
            $iterm disconnect
            lappend detached $iterm
        }
    }
}
puts "CTS [llength $detached] SRAM clock pins detached"

# CLOCK INVERTERS
# Synthesis gives the transmit side's falling-edge registers an sg13g2_inv_1 on the clock, which the tree builder
# copies onto each of their leaves (repair_clock_inverters). Its output pin stands 0.23 um beside its input, so no
# access to the input at the trunk rule's width keeps the rule's spacing from the output's landing (run s11: 0.195
# um at one copy). Every inverter on the clock network is made an sg13g2_inv_4 before the tree is built, so that
# the tree is balanced with it: its input is a bar 1.52 um long and its output has landings on both sides of it,
# so one of them stays 0.42 um clear of any access to the input. Its leaf holds registers only, which it drives
# with a faster edge than the inv_1.
set clock_inverter sg13g2_inv_4
set pending [list $core_clock [[[$block findInst u_pad_rx_clk] findITerm p2c] getNet] \
    [[[$block findInst u_core.u_txasm.u_txclk_gate] findITerm X] getNet]]
set seen [dict create]
set resized 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach {pattern pin} {sg13g2_buf_* X sg13g2_inv_* Y sg13g2_slgcp_* GCLK} {
            if {[string match $pattern $master]} { set output $pin }
        }
        if {$output eq ""} continue
        if {[string match sg13g2_inv_* $master] && $master ne $clock_inverter} {
            puts "CTS clock inverter [$inst getName] from $master to $clock_inverter"
            $inst swapMaster [[ord::get_db] findMaster $clock_inverter]
            incr resized
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend pending $next }
    }
}
puts "CTS $resized clock inverters resized to $clock_inverter"
detailed_placement

# TREE
# Liberty's fanout limit of 8 binds the clock too, so leaf clusters hold 8 sinks at most. The root from the south
# pad runs 2 mm to the far corners, buffered every 150 um. Non-default rules are assigned below, on the trunk only.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# LONG CLOCK NETS
# The tree builder hangs a few registers and leaf buffers straight on an upper-level buffer far away: in r08
# clkbuf_7_118_0 drove three registers 530 um off, with 0.27 ns of slew at their clock pins at the typical corner,
# where sign-off allows 150 ps. A clock net with a register or macro clock pin more than 200 um from its driver
# gets a buffer at the centre of those pins, which then drives them alone. Centred on all the loads, it stayed
# beside the leaf buffers of its net (s28: two registers 250 and 480 um from it, 154 ps at typical).
proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return X }
    if {[string match sg13g2_inv_* $master]} { return Y }
    if {[string match sg13g2_slgcp_* $master]} { return GCLK }
    return ""
}
proc location_um {inst} { return [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] }
set clock_roots [list $core_clock [[[$block findInst u_pad_rx_clk] findITerm p2c] getNet]]
set pending $clock_roots
set long_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        set output [clock_output [$iterm getInst]]
        if {$output ne ""} {
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} { lappend pending $next }
        }
    }
    if {$driver eq "NULL" || $net in $clock_roots || [clock_output [$driver getInst]] eq ""} continue
    lassign [location_um [$driver getInst]] driver_x driver_y
    # Only register and macro clock pins count: a trunk buffer drives its children from afar by design.
    set reach 0.0
    foreach iterm $loads {
        if {[clock_output [$iterm getInst]] ne ""} continue
        lassign [location_um [$iterm getInst]] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$reach > 200.0} { lappend long_nets [list $net $loads $reach] }
}
set serial 0
foreach entry $long_nets {
    lassign $entry net loads reach
    set loads [lmap iterm $loads { if {[clock_output [$iterm getInst]] ne ""} continue; set iterm }]
    set xs [lmap iterm $loads { lindex [location_um [$iterm getInst]] 0 }]
    set ys [lmap iterm $loads { lindex [location_um [$iterm getInst]] 1 }]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set names [lmap iterm $loads { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
    puts [format "CTS %s reaches %.0f um to %d loads: buffer at %.0f %.0f" [$net getName] $reach [llength $loads] {*}$centre]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $names -location $centre \
        -buffer_name clock_reach_$serial -net_name clock_reach_net_$serial
    incr serial
}
puts "CTS [llength $long_nets] long clock nets split"
detailed_placement

# SRAMS ON THEIR LEAF BUFFERS
# Each wrapper's DOUT registers are found from the macro's DOUT pins, through repair buffers. The macro's clock
# pins join the least loaded leaf nets of those registers, one pin a net, while a net stays within the fanout limit.
proc clock_net_of {inst} { return [[$inst findITerm CLK] getNet] }
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}
proc registers_behind {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend registers {*}[registers_behind [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend registers $inst
        }
    }
    return $registers
}
set report [open $report_dir/cts_sram_clocks.txt w]
set fanout_limit 8
# The macros are taken in the order of their names. Two macros can share a leaf net, so the order decides which
# pin gets it; an order of the instances' handles, as the run before release 1.3.1 took them, followed their memory
# addresses, and a rebuild on another machine hung four pins of two banks on other leaf nets.
foreach name [lsort -unique [lmap iterm $detached { [$iterm getInst] getName }]] {
    set inst [$block findInst $name]
    set leaf_nets {}
    foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach register [registers_behind [$iterm getNet]] {
            set net [clock_net_of $register]
            if {$net ne "NULL"} { dict incr leaf_nets $net }
        }
    }
    foreach iterm $detached {
        if {[$iterm getInst] ne $inst} continue
        set best ""
        foreach net [dict keys $leaf_nets] {
            if {[sink_count $net] >= $fanout_limit} continue
            if {$best eq "" || [sink_count $net] < [sink_count $best]} { set best $net }
        }
        if {$best eq ""} {
            # Every DOUT leaf is full: the pin goes on the least loaded of them, and repair splits it.
            foreach net [dict keys $leaf_nets] {
                if {$best eq "" || [sink_count $net] < [sink_count $best]} { set best $net }
            }
        }
        $iterm connect $best
        puts $report "[$inst getName]/[[$iterm getMTerm] getName] on [$best getName], [sink_count $best] sinks"
    }
}
close $report

# GATED BRANCHES
# The tree builder puts the clock gates and the sensor on a macro tree of its own and balances it before the
# gated branches are built, so gated registers come about 1 ns ahead of the others. Buffers go in at that tree's
# root, where it leaves the register tree, until the gated registers' mean arrival reaches the free ones'.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc driver_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return "" }
    return [[$inst findITerm A] getNet]
}
proc nets_up {net} {
    set nets [list $net]
    while {[set net [driver_input $net]] ne ""} { lappend nets $net }
    return $nets
}
proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        set total [expr {$total + [$path arrival]}]
    }
    return [expr {1e9 * $total / [llength $pins]}]
}
set gated {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set pending [lmap gate $gates { [$gate findITerm GCLK] getNet }]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend gated [get_pins [$inst getName]/CLK]
        }
    }
}
set free {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    lappend free $pin
}
set gated_names [lmap pin $gated { get_full_name $pin }]
set free [lmap pin $free { expr {[get_full_name $pin] in $gated_names ? [continue] : $pin} }]

set gate_nets [nets_up [[[lindex $gates 0] findITerm CLK] getNet]]
set free_nets [nets_up [[[$block findInst [get_full_name [get_cells -of_objects [lindex $free 0]]]] findITerm CLK] getNet]]
set split ""
foreach net $gate_nets {
    if {$net in $free_nets} { set split $net; break }
}
set root_input [lindex $gate_nets [expr {[lsearch $gate_nets $split] - 1}]]
set root [[$root_input getFirstOutput] getInst]
puts [format "CTS gated branches from %s: %d gated and %d free registers" [$root getName] [llength $gated] [llength $free]]
proc delay_until_balanced {load_pin pins reference prefix} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $load_pin]]]]
    set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    set added 0
    while {[set lag [expr {[mean_arrival $reference] - [mean_arrival $pins]}]] > 0.05 && $added < 24} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $load_pin] -location $location \
            -buffer_name ${prefix}_$added -net_name ${prefix}_net
        incr added
        estimate_parasitics -placement
    }
    puts [format "CTS %d buffers ahead of %s, its sinks %.3f ns behind the free registers" $added $load_pin [expr {-$lag}]]
}
delay_until_balanced [$root getName]/A $gated $free clock_gate_delay

# The sensor's clock pin hangs on the same macro tree without a gate, so it gets a few buffers of its own.
set sensor_clock [get_pins -of_objects [get_cells -filter "ref_name == $sensor_master" *] -filter "direction == input && name == clk"]
delay_until_balanced [get_full_name $sensor_clock] [list $sensor_clock] $free sensor_clock_delay
detailed_placement

# TRUNK
# The trunk runs from the pad to the leaf-buffer level: every clock net that drives no register or macro clock
# pin. It gets twice the minimum width and spacing on every routing layer.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [$tech findLayer $layer]
    lappend widths $layer [expr {2 * [ord::dbu_to_microns [$tech_layer getWidth]]}]
    lappend spacings $layer [expr {2 * [ord::dbu_to_microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# The tree is walked from each clock source through buffers, inverters and clock gates (clock_output above).
set pending [list $core_clock [[[$block findInst u_pad_rx_clk] findITerm p2c] getNet] \
    [[[$block findInst u_core.u_txasm.u_txclk_gate] findITerm X] getNet]]
set trunk {}
set leaves 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set output [clock_output [$iterm getInst]]
        if {$output eq ""} {
            set leaf 1
        } else {
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} { lappend pending $next }
        }
    }
    if {$leaf} { incr leaves } else { lappend trunk $net }
}
set report [open $report_dir/clock_trunk.txt w]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    # The global router keeps its clock layer range for nets of this type that reach no clock pin.
    $net setSigType CLOCK
    puts $report [$net getName]
}
close $report
puts "CTS [llength $trunk] trunk nets on clock_trunk, $leaves leaf nets"

# TIMING
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3

repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
detailed_placement
check_placement -verbose
report_design_area

write_db $flow_dir/7_1_cts_setup.odb
