# The route stage's placement of the trunk cells alone (place_trunk_cells, from TRUNK_WIRE, flow/trunk_wire.tcl
# unless another version is named), on the clock-tree stage's database, then a count of what it leaves: pairs
# of trunk cells in adjacent rows whose pins on different trunk nets come within the access margin of each other
# in x, and trunk cells whose Metal1 pin shapes with that margin, over the cell's height, reach a supply via's
# Metal2. The count is made here, not by the script under test. Its report and the pairs go to TEST_OUT. The
# database is not written. Called by make test-trunk-cells.
source flow/common.tcl
load_design $::env(INPUT_DB) $slow_corner
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_estimate_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(TRUNK_WIRE)
place_trunk_cells $::env(TEST_OUT)/trunk_cells.txt

set tech [$block getTech]
set metal2 [$tech findLayer Metal2]
set rule [[$block findNonDefaultRule clock_trunk] getLayerRule $metal2]
set margin [expr {[$rule getSpacing] + [$metal2 getWidth] + ([$rule getWidth] - [$metal2 getWidth]) / 2}]
# Trunk cells by the y of their lower edge, each with the x extent of its pins on each trunk net.
set rows [dict create]
set cells [dict create]
set pin_boxes [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        if {![dict exists $cells $inst]} { dict lappend rows [[$inst getBBox] yMin] $inst }
        dict lappend cells $inst [list [$box xMin] [$box xMax] [$net getName]]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[$pin_box getTechLayer] eq "NULL" || [[$pin_box getTechLayer] getName] ne "Metal1"} continue
                set xs {}
                foreach x [list [$pin_box xMin] [$pin_box xMax]] {
                    set point [odb::Point]
                    $point setX $x
                    $point setY [$pin_box yMin]
                    $transform apply $point
                    lappend xs [$point getX]
                }
                dict lappend pin_boxes $inst [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
            }
        }
    }
}
set report [open $::env(TEST_OUT)/trunk_cell_pairs.txt w]
puts $report [format "%-60s %-60s %10s" cell "cell in the row above" "gap um"]
set pairs 0
dict for {y insts} $rows {
    foreach inst $insts {
        set top [[$inst getBBox] yMax]
        if {![dict exists $rows $top]} continue
        foreach other [dict get $rows $top] {
            set gap Inf
            foreach span [dict get $cells $inst] {
                foreach other_span [dict get $cells $other] {
                    if {[lindex $span 2] eq [lindex $other_span 2]} continue
                    set gap [expr {min($gap, max([lindex $other_span 0] - [lindex $span 1], [lindex $span 0] - [lindex $other_span 1]))}]
                }
            }
            if {$gap >= $margin} continue
            incr pairs
            puts $report [format "%-60s %-60s %10.3f" [$inst getName] [$other getName] [expr {$gap / 1000.0}]]
        }
    }
}
close $report
# Supply vias' Metal2 within the margin of a trunk pin's Metal1 shape in x, over its cell's height.
set vias {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            lassign [$box getViaXY] x y
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getName] ne "Metal2"} continue
                lappend vias [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
            }
        }
    }
}
set bin_size 10000
set via_bins [dict create]
foreach via $vias { dict lappend via_bins "[expr {[lindex $via 0] / $bin_size}] [expr {[lindex $via 1] / $bin_size}]" $via }
set beside 0
dict for {inst spans} $pin_boxes {
    set cell [$inst getBBox]
    set near 0
    foreach span $spans {
        lassign $span x1 x2
        set region [list [expr {$x1 - $margin}] [$cell yMin] [expr {$x2 + $margin}] [$cell yMax]]
        for {set bin_x [expr {[lindex $region 0] / $bin_size - 1}]} {$bin_x <= [lindex $region 2] / $bin_size} {incr bin_x} {
            for {set bin_y [expr {[lindex $region 1] / $bin_size - 1}]} {$bin_y <= [lindex $region 3] / $bin_size} {incr bin_y} {
                if {![dict exists $via_bins "$bin_x $bin_y"]} continue
                foreach via [dict get $via_bins "$bin_x $bin_y"] {
                    lassign $via vx1 vy1 vx2 vy2
                    if {$vx1 < [lindex $region 2] && $vx2 > [lindex $region 0] && $vy1 < [lindex $region 3] && $vy2 > [lindex $region 1]} { set near 1 }
                }
            }
        }
    }
    if {$near} { incr beside }
}
puts "TRUNK_CELLS [dict size $cells] trunk cells, margin [expr {$margin / 1000.0}] um: $pairs pairs in adjacent rows with pins of different nets within it, $beside cells with a supply via's Metal2 within it"
