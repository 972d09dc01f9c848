# The trunk input of an sg13g2_inv_4 on the transmit clock, with the Via1 of the cell's own output beside it, as
# the detailed router drew them in run s21 (its trunk step kept the input's access narrow, 0.195 um from that
# Via1): a Metal2 access at the default width from a Via1 near the right end of the input pin up 0.42 um, and a
# Via1 of the output net on the output pin's right bar. Sourced on a routed database before the trunk step
# (flow/test_trunk_notch.tcl), it adds both to their nets as paths of their own. Coordinates are in database
# units in the cell's own frame (origin at its lower left corner, unrotated), placed with its transform.
set landing_cell _44660__11524
set input_access {1920 1680 1920 2100}
set output_via {2400 1260}
set block [ord::get_db_block]
set inst [$block findInst $landing_cell]
if {$inst eq "NULL"} { error "NEAR_LANDING cell $landing_cell not found" }
if {[[$inst getMaster] getName] ne "sg13g2_inv_4"} { error "NEAR_LANDING $landing_cell is not an sg13g2_inv_4" }
set input_net [[$inst findITerm A] getNet]
set output_net [[$inst findITerm Y] getNet]
if {[$input_net getNonDefaultRule] eq "NULL"} { error "NEAR_LANDING the input of $landing_cell is not on the trunk" }
if {[$output_net getNonDefaultRule] ne "NULL"} { error "NEAR_LANDING the output of $landing_cell is on the trunk" }
set transform [$inst getTransform]
proc placed {transform x y} {
    set point [odb::Point]
    $point setX $x
    $point setY $y
    $transform apply $point
    return [list [$point getX] [$point getY]]
}
set tech [ord::get_db_tech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set via1 [$tech findVia Via1_YY]
if {$via1 eq "NULL"} { error "NEAR_LANDING via Via1_YY not in the technology" }
lassign $input_access x1 y1 x2 y2
lassign [placed $transform $x1 $y1] ax1 ay1
lassign [placed $transform $x2 $y2] ax2 ay2
# As the router writes them: a Via1 on Metal1's path of its own, and the Metal2 access as another path.
set paths [decode_wire [$input_net getWire]]
set type [lindex $paths 0 0 2]
lappend paths [list [list PATH $metal1 $type] NULL [list [list POINT access_1 $ax1 $ay1 {}] [list TECH_VIA access_2 $via1 $metal2]]]
lappend paths [list [list PATH $metal2 $type] NULL [list [list POINT access_3 $ax1 $ay1 {}] [list POINT access_4 $ax2 $ay2 {}]]]
encode_wire [$input_net getWire] $paths {}
lassign [placed $transform {*}$output_via] vx vy
set paths [decode_wire [$output_net getWire]]
lappend paths [list [list PATH $metal1 [lindex $paths 0 0 2]] NULL [list [list POINT landing_1 $vx $vy {}] [list TECH_VIA landing_2 $via1 $metal2]]]
encode_wire [$output_net getWire] $paths {}
puts "NEAR_LANDING access of [$input_net getName] from ([expr {$ax1 / 1000.0}] [expr {$ay1 / 1000.0}]) to ([expr {$ax2 / 1000.0}] [expr {$ay2 / 1000.0}]), Via1 of [$output_net getName] at ([expr {$vx / 1000.0}] [expr {$vy / 1000.0}])"
