# The detailed router draws a trunk net's Metal2 pin access, from a cell pin's Via1 to the Via2 up to Metal3, at
# the default width (auto-taper near pins), and this OpenROAD has no command to turn that off. Those pieces are
# widened here after routing, onto the net's non-default rule, wherever the wider shape keeps the rule's spacing
# from the shapes that stay: supply, pins, obstructions, the trunk's own wires and other nets' Via1 landings. The
# other nets' wires within that spacing are routed again afterwards (flow/trunk_clear.tcl).
source flow/trunk_wire.tcl
set block [ord::get_db_block]
set tech [$block getTech]

# TRUNK NETS
# As checks/clock_trunk.tcl selects them: every net on a non-default rule, and every net of the clock tree from
# the clk pad that drives no register.
proc trunk_cell_output {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern pin} {sg13g2_buf_* X sg13g2_inv_* Y sg13g2_slgcp_* GCLK sg13g2_lgcp_* GCLK sg13g2_mux2_* X} {
        if {[string match $pattern $master]} { return $pin }
    }
    return ""
}
set structural [dict create]
set pending [list [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set output [trunk_cell_output [$iterm getInst]]
        set next [expr {$output eq "" ? "NULL" : [[[$iterm getInst] findITerm $output] getNet]}]
        if {$next eq "NULL"} { set leaf 1 } else { lappend pending $next }
    }
    if {!$leaf} { dict set structural $net 1 }
}
set trunk {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" && ![dict exists $structural $net]} continue
    if {[$net getNonDefaultRule] eq "NULL"} { error "TRUNK [$net getName] is on the clock trunk without a non-default rule" }
    lappend trunk $net
}

# LAYERS
lassign [split $signal_layers -] bottom_layer top_layer
set widen_layers [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $bottom_layer] getRoutingLevel] && $level <= [[$tech findLayer $top_layer] getRoutingLevel]} {
        dict set widen_layers [$layer getName] $layer
    }
}

# NARROW PIECES
# A path off the rule whose segments on Metal2 to Metal5 are narrower than the rule is one piece, widened whole.
# Each narrow patch (a RECT the router adds for minimum area) on those layers is a piece of its own, grown about
# its centre to the rule's width on every side that is narrower, rounded out to the manufacturing grid.
# Colours are not kept by the decoder, so a coloured wire stops the run.
set wires [dict create]
set pieces {}
set narrow 0
set narrow_patches 0
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x1F}]
        if {($opcode == 16 || $opcode == 17) && [$wire getData $index] != 0} { error "TRUNK [$net getName] has coloured shapes" }
    }
    set paths [decode_wire $wire]
    dict set wires $net $paths
    set ndr [$net getNonDefaultRule]
    set path_index -1
    foreach path $paths {
        incr path_index
        set thin {}
        set widenable 1
        foreach shape [path_shapes $path] {
            lassign $shape layer x1 y1 x2 y2 kind item_index
            if {$kind eq "RECT" && [dict exists $widen_layers [$layer getName]]} {
                set layer_rule [$ndr getLayerRule $layer]
                set width [expr {$layer_rule eq "NULL" ? 2 * [$layer getWidth] : [$layer_rule getWidth]}]
                if {min($x2 - $x1, $y2 - $y1) >= $width} continue
                incr narrow_patches
                if {$layer_rule eq "NULL"} {
                    lappend pieces [list $net $path_index [list $shape] {} {} layer patch {}]
                    continue
                }
                lassign [lindex $path 2 $item_index] - offset_x1 offset_y1 offset_x2 offset_y2
                if {$offset_x1 > $offset_x2 || $offset_y1 > $offset_y2} { error "TRUNK [$net getName] has a reversed patch" }
                set grow_x [expr {max(0, $grid * int(ceil(($width - ($x2 - $x1)) / 2.0 / $grid)))}]
                set grow_y [expr {max(0, $grid * int(ceil(($width - ($y2 - $y1)) / 2.0 / $grid)))}]
                set offsets [list [expr {$offset_x1 - $grow_x}] [expr {$offset_y1 - $grow_y}] [expr {$offset_x2 + $grow_x}] [expr {$offset_y2 + $grow_y}]]
                lappend pieces [list $net $path_index [list $shape] $layer_rule {} {} patch [dict create $item_index $offsets]]
                continue
            }
            if {$kind ne "SEGMENT"} continue
            set layer_rule [$ndr getLayerRule $layer]
            if {![dict exists $widen_layers [$layer getName]] || $layer_rule eq "NULL"} {
                set widenable 0
                continue
            }
            if {min($x2 - $x1, $y2 - $y1) < [$layer_rule getWidth]} { lappend thin $shape }
        }
        if {![llength $thin]} continue
        incr narrow [llength $thin]
        set start_layer [lindex $path 0 1]
        set rule [$ndr getLayerRule $start_layer]
        if {!$widenable || $rule eq "NULL"} {
            lappend pieces [list $net $path_index $thin {} {} layer segment {}]
            continue
        }
        lappend pieces [list $net $path_index $thin $rule {} {} segment {}]
    }
}

# VIA LANDINGS
# The ends of a piece get their extension written out, as the router writes it on the rule's own segments, since
# a DEF reader may take the layer's wire extension for a wide wire. A landing at either end that the wider segment
# covers but for its length is covered by a longer extension, so that no short jog of it is left beside the wire.
set landings [dict create]
dict for {net paths} $wires {
    foreach path $paths {
        foreach shape [path_shapes $path] {
            if {[lindex $shape 5] eq "VIA"} { dict lappend landings $net $shape }
        }
    }
}
set covered 0
set piece_index -1
foreach piece $pieces {
    incr piece_index
    lassign $piece net path_index thin rule extensions reason kind
    if {$reason ne "" || $kind eq "patch"} continue
    set path [lindex [dict get $wires $net] $path_index]
    set items [lindex $path 2]
    set points [lsearch -all -index 0 $items POINT]
    foreach item_index [list [lindex $points 0] [lindex $points end]] neighbour_index [list [lindex $points 1] [lindex $points end-1]] {
        lassign [lindex $items $item_index] - - x y extension
        lassign [lindex $items $neighbour_index] - - neighbour_x neighbour_y
        if {$extension ne "" || ($x == $neighbour_x && $y == $neighbour_y)} continue
        set half [expr {[$rule getWidth] / 2}]
        set needed $half
        foreach landing [dict get $landings $net] {
            lassign $landing layer x1 y1 x2 y2
            if {$layer ne [lindex $thin 0 0] || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
            if {$x == $neighbour_x} {
                if {$x1 < $x - $half || $x2 > $x + $half} continue
                set reach [expr {$y > $neighbour_y ? $y2 - $y : $y - $y1}]
            } else {
                if {$y1 < $y - $half || $y2 > $y + $half} continue
                set reach [expr {$x > $neighbour_x ? $x2 - $x : $x - $x1}]
            }
            set needed [expr {max($needed, $reach)}]
        }
        dict set extensions $item_index $needed
        if {$needed > $half} { incr covered }
    }
    lset pieces $piece_index 4 $extensions
}

# WIDENED SHAPES
set widened_shapes [dict create]
set bin_size 5000
set bins [dict create]
set piece_index -1
foreach piece $pieces {
    incr piece_index
    lassign $piece net path_index thin rule extensions reason kind rects
    if {$reason ne ""} continue
    set boxes {}
    set path [lindex [dict get $wires $net] $path_index]
    set shapes [expr {$kind eq "patch" ? [path_shapes $path NULL {} $rects] : [path_shapes $path $rule $extensions]}]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2 shape_kind item_index
        if {$kind eq "patch" ? $item_index != [lindex $thin 0 6] : $shape_kind ne "SEGMENT"} continue
        lappend boxes [list $layer $x1 $y1 $x2 $y2]
        # The rule's spacing, and room for a patch grown on one side only (PATCHES ON ONE SIDE below).
        set margin [expr {[[[$net getNonDefaultRule] getLayerRule $layer] getSpacing] + 1000}]
        for {set bin_x [expr {($x1 - $margin) / $bin_size}]} {$bin_x <= ($x2 + $margin) / $bin_size} {incr bin_x} {
            for {set bin_y [expr {($y1 - $margin) / $bin_size}]} {$bin_y <= ($y2 + $margin) / $bin_size} {incr bin_y} {
                dict lappend bins "[$layer getName] $bin_x $bin_y" $piece_index
            }
        }
    }
    dict set widened_shapes $piece_index $boxes
}

# NEIGHBOURS
# Every shape on the widened layers near a piece: the trunk's wires with their via landings and patches, other
# nets' Via1 landings, supply wires and vias, block pins, and the pins and obstructions of cells and macros. Another piece counts at its widened
# size. Shapes of the same net are kept for the notch test below, each with the piece it stands for, if any, and
# other nets' shapes within 2 um for the patches and fills below.
set nearest [dict create]
set same_net [dict create]
set neighbours [dict create]
proc near_shape {net layer box {source {}}} {
    global bins bin_size piece_nets widened_shapes nearest same_net neighbours pieces
    lassign $box x1 y1 x2 y2
    set seen {}
    for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
        for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
            if {![dict exists $bins "$layer $bin_x $bin_y"]} continue
            foreach piece_index [dict get $bins "$layer $bin_x $bin_y"] {
                if {$piece_index == [lindex $source 0] || [dict exists $seen $piece_index]} continue
                dict set seen $piece_index 1
                if {[lindex $piece_nets $piece_index] eq $net} {
                    dict lappend same_net $piece_index [list $layer $box $source]
                    continue
                }
                foreach widened [dict get $widened_shapes $piece_index] {
                    if {[[lindex $widened 0] getName] ne $layer} continue
                    set distance [box_distance [lrange $widened 1 4] $box]
                    if {![dict exists $nearest $piece_index] || $distance < [lindex [dict get $nearest $piece_index] 0]} {
                        dict set nearest $piece_index [list $distance $net]
                    }
                    if {$distance < 2000} { dict lappend neighbours $piece_index [list $box $net $layer $source] }
                }
            }
        }
    }
}
set piece_nets [lmap piece $pieces { [lindex $piece 0] getName }]
set piece_paths [dict create]
set piece_patches [dict create]
dict for {piece_index boxes} $widened_shapes {
    lassign [lindex $pieces $piece_index] net path_index thin - - - kind
    if {$kind eq "patch"} {
        dict set piece_patches "$net $path_index [lindex $thin 0 6]" $piece_index
    } else {
        dict set piece_paths "$net $path_index" $piece_index
    }
    foreach box $boxes {
        near_shape [$net getName] [[lindex $box 0] getName] [lrange $box 1 4] [list $piece_index widened]
    }
    foreach shape $thin {
        near_shape [$net getName] [[lindex $shape 0] getName] [lrange $shape 1 4] [list $piece_index narrow]
    }
}
# A Via1 stands on its pin, so of another net's wire only its Via1 landings can stop a piece (MOVABLE LANDINGS
# below).
set other_landings {}
set trunk_set [dict create]
foreach net $trunk { dict set trunk_set $net 1 }
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set landings_only [expr {![dict exists $trunk_set $net]}]
    if {$wire ne "NULL"} {
        set paths [expr {[dict exists $wires $net] ? [dict get $wires $net] : [decode_wire $wire]}]
        set path_index -1
        foreach path $paths {
            incr path_index
            set piece_path [dict exists $piece_paths "$net $path_index"]
            foreach shape [path_shapes $path] {
                if {$landings_only && ([lindex $shape 5] ne "VIA" || \
                        [[[lindex $path 2 [lindex $shape 6] 2] getBottomLayer] getName] ne "Metal1")} continue
                if {$piece_path && [lindex $shape 5] eq "SEGMENT"} continue
                if {[lindex $shape 5] eq "RECT" && [dict exists $piece_patches "$net $path_index [lindex $shape 6]"]} continue
                set layer [[lindex $shape 0] getName]
                if {![dict exists $widen_layers $layer]} continue
                if {$landings_only} {
                    lappend other_landings [list $net $layer [lrange $shape 1 4]]
                } else {
                    near_shape $name $layer [lrange $shape 1 4]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set x 0
            set y 0
            set parts [list $box]
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set parts [$via getBoxes]
            }
            foreach part $parts {
                set layer [[$part getTechLayer] getName]
                if {[dict exists $widen_layers $layer]} {
                    near_shape $name $layer [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[dict exists $widen_layers $layer]} { near_shape $name $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}

# CELL SHAPES
# Pins and obstructions of each master on the widened layers, placed with each instance's transform.
set master_shapes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_shapes $master]} {
        set shapes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [dict exists $widen_layers [[$box getTechLayer] getName]]} {
                        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [dict exists $widen_layers [[$box getTechLayer] getName]]} {
                lappend shapes [list "" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set master_shapes $master $shapes
    }
    set shapes [dict get $master_shapes $master]
    if {![llength $shapes]} continue
    set transform [$inst getTransform]
    foreach shape $shapes {
        lassign $shape pin layer x1 y1 x2 y2
        set name ""
        if {$pin ne "" && [set iterm [$inst findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
            set name [[$iterm getNet] getName]
        }
        set corners {}
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            set point [odb::Point]
            $point setX $x
            $point setY $y
            $transform apply $point
            lappend corners [$point getX] [$point getY]
        }
        lassign $corners ax ay bx by
        near_shape $name $layer [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
}

# MOVABLE LANDINGS
# Another net's Via1 landing within the rule's spacing of a widened piece stops it only where the Via1's pin has no
# room for the landing at that spacing from the trunk. Where it has, the net is routed again with the other
# neighbours (flow/trunk_clear.tcl) and the router takes the pin's access farther away, since the trunk's
# obstructions cover the old one (run s21: an inv_4's input access on the trunk kept narrow 0.195 um from the
# Via1 of the cell's own output, which the router had put at the near end of its pin; the pin runs round the
# input and reaches 1.4 um from it). Room is a place on the centre line of one of the pin's Metal1 shapes where
# the landing, as large as it is now, would keep the rule's spacing from every Metal2 shape of the trunk, as
# routed and widened.
set trunk_metal2 [dict create]
dict for {net paths} $wires {
    foreach path $paths {
        foreach shape [path_shapes $path] {
            lassign $shape layer x1 y1 x2 y2
            if {[$layer getName] ne "Metal2"} continue
            for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
                for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
                    dict lappend trunk_metal2 "$bin_x $bin_y" [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}
dict for {piece_index boxes} $widened_shapes {
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {[$layer getName] ne "Metal2"} continue
        for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
            for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
                dict lappend trunk_metal2 "$bin_x $bin_y" [list $x1 $y1 $x2 $y2]
            }
        }
    }
}
proc subtract_boxes {boxes cuts} {
    foreach cut $cuts {
        set boxes [concat {*}[lmap box $boxes { subtract_box $box $cut }]]
    }
    return $boxes
}
# The smallest gap from a box to a widened piece of another net on its layer, with that piece's rule spacing.
proc widened_gap {net_name layer box} {
    global bins bin_size piece_nets widened_shapes pieces
    lassign $box x1 y1 x2 y2
    set gap {Inf 0}
    for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
        for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
            if {![dict exists $bins "$layer $bin_x $bin_y"]} continue
            foreach piece_index [dict get $bins "$layer $bin_x $bin_y"] {
                if {[lindex $piece_nets $piece_index] eq $net_name} continue
                foreach widened [dict get $widened_shapes $piece_index] {
                    if {[[lindex $widened 0] getName] ne $layer} continue
                    set distance [box_distance [lrange $widened 1 4] $box]
                    if {$distance < [lindex $gap 0]} {
                        set spacing [[lindex $pieces $piece_index 3] getSpacing]
                        set gap [list $distance $spacing]
                    }
                }
            }
        }
    }
    return $gap
}
# Returns 1 if the landing could stand at the rule's spacing from the trunk elsewhere on the pin under it.
proc landing_room {net box spacing} {
    global trunk_metal2 bin_size
    lassign $box x1 y1 x2 y2
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    set reach_x [expr {$spacing + ($x2 - $x1) / 2}]
    set reach_y [expr {$spacing + ($y2 - $y1) / 2}]
    foreach iterm [$net getITerms] {
        set shapes {}
        set under 0
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[$pin_box getTechLayer] eq "NULL" || [[$pin_box getTechLayer] getName] ne "Metal1"} continue
                set corners {}
                foreach {x y} [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] {
                    set point [odb::Point]
                    $point setX $x
                    $point setY $y
                    $transform apply $point
                    lappend corners [$point getX] [$point getY]
                }
                lassign $corners ax ay bx by
                set shape [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
                lassign $shape sx1 sy1 sx2 sy2
                if {$centre_x >= $sx1 && $centre_x <= $sx2 && $centre_y >= $sy1 && $centre_y <= $sy2} { set under 1 }
                lappend shapes $shape
            }
        }
        if {!$under} continue
        foreach shape $shapes {
            lassign $shape sx1 sy1 sx2 sy2
            # The centre line, two units thick.
            if {$sx2 - $sx1 >= $sy2 - $sy1} {
                set middle [expr {($sy1 + $sy2) / 2}]
                set line [list $sx1 [expr {$middle - 1}] $sx2 [expr {$middle + 1}]]
            } else {
                set middle [expr {($sx1 + $sx2) / 2}]
                set line [list [expr {$middle - 1}] $sy1 [expr {$middle + 1}] $sy2]
            }
            set cuts {}
            lassign $line lx1 ly1 lx2 ly2
            for {set bin_x [expr {($lx1 - $reach_x) / $bin_size}]} {$bin_x <= ($lx2 + $reach_x) / $bin_size} {incr bin_x} {
                for {set bin_y [expr {($ly1 - $reach_y) / $bin_size}]} {$bin_y <= ($ly2 + $reach_y) / $bin_size} {incr bin_y} {
                    if {![dict exists $trunk_metal2 "$bin_x $bin_y"]} continue
                    foreach trunk_box [dict get $trunk_metal2 "$bin_x $bin_y"] {
                        lassign $trunk_box tx1 ty1 tx2 ty2
                        lappend cuts [list [expr {$tx1 - $reach_x}] [expr {$ty1 - $reach_y}] [expr {$tx2 + $reach_x}] [expr {$ty2 + $reach_y}]]
                    }
                }
            }
            if {[llength [subtract_boxes [list $line] $cuts]]} { return 1 }
        }
        return 0
    }
    return 0
}
set moved_landings {}
foreach landing $other_landings {
    lassign $landing net layer box
    lassign [widened_gap [$net getName] $layer $box] gap spacing
    if {$gap < $spacing && $layer eq "Metal2" && [landing_room $net $box $spacing]} {
        lappend moved_landings [$net getName]
        continue
    }
    near_shape [$net getName] $layer $box
}
puts "TRUNK [llength $moved_landings] Via1 landings of other nets within the rule's spacing of a widened piece, on pins with room farther away, routed again: [lsort -unique $moved_landings]"

# SPACING
set piece_index -1
foreach piece $pieces {
    incr piece_index
    lassign $piece net path_index thin rule extensions reason
    lassign [expr {[dict exists $nearest $piece_index] ? [dict get $nearest $piece_index] : {Inf -}}] distance other
    if {$reason eq "" && $distance < [$rule getSpacing]} { set reason spacing }
    lset pieces $piece_index 5 $reason
    dict set nearest $piece_index [list $distance $other]
}

# PATCHES ON ONE SIDE
# A patch grown about its centre may come too near another net on one side while the far side has room (trial
# t07: a Metal4 patch 0.337 um from a VSS via stack). Such a patch is grown on one side alone instead, in each
# direction that it needs, low side first, and is widened if that keeps the rule's spacing from every shape of
# another net near it, other pieces at their widened size.
proc patch_spacing {piece_index box} {
    global neighbours
    set distance Inf
    if {[dict exists $neighbours $piece_index]} {
        foreach neighbour [dict get $neighbours $piece_index] {
            set distance [expr {min($distance, [box_distance $box [lindex $neighbour 0]])}]
        }
    }
    return $distance
}
# Moves a patch piece onto a new box, with its RECT's offsets moved by as much.
proc move_patch {piece_index box} {
    global pieces widened_shapes
    lassign [lindex $pieces $piece_index] - - thin - - - - rects
    set item_index [lindex $thin 0 6]
    lassign [lindex [dict get $widened_shapes $piece_index] 0] layer old_x1 old_y1 old_x2 old_y2
    lassign [dict get $rects $item_index] x1 y1 x2 y2
    lassign $box new_x1 new_y1 new_x2 new_y2
    dict set rects $item_index [list [expr {$x1 + $new_x1 - $old_x1}] [expr {$y1 + $new_y1 - $old_y1}] \
        [expr {$x2 + $new_x2 - $old_x2}] [expr {$y2 + $new_y2 - $old_y2}]]
    lset pieces $piece_index 7 $rects
    dict set widened_shapes $piece_index [list [list $layer {*}$box]]
}
set one_sided 0
set piece_index -1
foreach piece $pieces {
    incr piece_index
    lassign $piece net path_index thin rule extensions reason kind
    if {$kind ne "patch" || $reason ne "spacing" || $rule eq ""} continue
    lassign [lindex $thin 0] - tx1 ty1 tx2 ty2
    lassign [lindex [dict get $widened_shapes $piece_index] 0] - wx1 wy1 wx2 wy2
    set grow_x [expr {($wx2 - $wx1) - ($tx2 - $tx1)}]
    set grow_y [expr {($wy2 - $wy1) - ($ty2 - $ty1)}]
    set xs [list [list $wx1 $wx2]]
    if {$grow_x > 0} { lappend xs [list [expr {$tx1 - $grow_x}] $tx2] [list $tx1 [expr {$tx2 + $grow_x}]] }
    set ys [list [list $wy1 $wy2]]
    if {$grow_y > 0} { lappend ys [list [expr {$ty1 - $grow_y}] $ty2] [list $ty1 [expr {$ty2 + $grow_y}]] }
    foreach x $xs {
        foreach y $ys {
            set box [list [lindex $x 0] [lindex $y 0] [lindex $x 1] [lindex $y 1]]
            if {$box eq [list $wx1 $wy1 $wx2 $wy2]} continue
            set distance [patch_spacing $piece_index $box]
            if {$distance < [$rule getSpacing]} continue
            move_patch $piece_index $box
            lset pieces $piece_index 5 ""
            dict set nearest $piece_index [list $distance -]
            incr one_sided
            break
        }
        if {[lindex $pieces $piece_index 5] eq ""} break
    }
}

# SPACING AGAIN
# The spacing above took every other piece at its widened size, a patch grown about its centre. A piece kept for
# spacing is measured again once patches have been grown on one side, against the shapes that do not move and the
# other pieces as they now stand, widened and narrow, and widened if it now keeps the rule's spacing (run s23: two
# Metal2 pieces of clk_core kept 0.33 um from a patch of the next delay buffer's output as grown about its
# centre, while that patch was grown on its far side alone).
set respaced 0
set piece_index -1
foreach piece $pieces {
    incr piece_index
    lassign $piece net path_index thin rule extensions reason kind
    if {!$one_sided || $reason ne "spacing" || $rule eq "" || ![dict exists $neighbours $piece_index]} continue
    if {$kind eq "patch"} continue
    set distance Inf
    set other_pieces [dict create]
    set own [dict get $widened_shapes $piece_index]
    foreach neighbour [dict get $neighbours $piece_index] {
        lassign $neighbour box other layer source
        if {[llength $source]} {
            dict set other_pieces [lindex $source 0] 1
            continue
        }
        foreach widened $own {
            if {[[lindex $widened 0] getName] eq $layer} { set distance [expr {min($distance, [box_distance [lrange $widened 1 4] $box])}] }
        }
    }
    foreach other [dict keys $other_pieces] {
        set shapes [dict get $widened_shapes $other]
        foreach shape [lindex $pieces $other 2] { lappend shapes [lrange $shape 0 4] }
        foreach shape $shapes {
            foreach widened $own {
                if {[lindex $widened 0] eq [lindex $shape 0]} {
                    set distance [expr {min($distance, [box_distance [lrange $widened 1 4] [lrange $shape 1 4]])}]
                }
            }
        }
    }
    if {$distance < [$rule getSpacing]} continue
    lset pieces $piece_index 5 ""
    dict set nearest $piece_index [list $distance -]
    incr respaced
}
puts "TRUNK $respaced pieces kept for spacing widened once patches had been grown on one side"

# NOTCHES
# Widening adds metal only where the widened shape reaches past the shapes of its own net that stay. Each added
# part closer than the layer's spacing to another shape of the net leaves a notch, unless the shapes that stay and
# the widened shape cover the gap between them together. Such a piece stays narrow, and the others are tried again
# without it. (Run s11 kept three pieces that this finds clean: two lay wholly inside, or flush with, wider shapes
# of their own net, and one met them at an existing corner; shapes were compared in pairs then.)
proc present {source} {
    global pieces
    if {![llength $source]} { return 1 }
    lassign $source piece_index state
    return [expr {([lindex $pieces $piece_index 5] eq "") == ($state eq "widened")}]
}
# Returns {distance gap layer} for the first notch of a piece, or nothing. The piece's shapes are its widened
# shapes and its fills (FILLS below). The metal that each adds is what reaches past the net's shapes that stay
# as routed (not past other widened pieces or fills, so that a region that two widened pieces cover is tested
# too), and it is tested against all of the net's metal near it: shapes that stay, other pieces as they now
# stand, the piece's other shapes, and the fills of the net's other widened pieces.
proc notch_of {piece_index} {
    global widened_shapes same_net pieces fills piece_nets
    set own_boxes [dict get $widened_shapes $piece_index]
    if {[dict exists $fills $piece_index]} { lappend own_boxes {*}[dict get $fills $piece_index] }
    set near [expr {[dict exists $same_net $piece_index] ? [dict get $same_net $piece_index] : {}}]
    set own_index -1
    foreach widened $own_boxes {
        incr own_index
        set layer [[lindex $widened 0] getName]
        set minimum [[lindex $widened 0] getSpacing]
        set own [lrange $widened 1 4]
        set shapes {}
        set staying {}
        foreach shape $near {
            lassign $shape shape_layer box source
            if {$shape_layer ne $layer || ![present $source]} continue
            # A patch grown on one side or joined to its neighbour counts where it is now.
            lassign $source other state
            if {$state eq "widened" && [lindex $pieces $other 6] eq "patch"} {
                set box [lrange [lindex [dict get $widened_shapes $other] 0] 1 4]
            }
            lappend shapes $box
            if {$state ne "widened"} { lappend staying $box }
        }
        set other_index -1
        foreach other $own_boxes {
            incr other_index
            if {$other_index != $own_index && [[lindex $other 0] getName] eq $layer} { lappend shapes [lrange $other 1 4] }
        }
        dict for {owner boxes} $fills {
            if {$owner == $piece_index || [lindex $piece_nets $owner] ne [lindex $piece_nets $piece_index] || \
                    [lindex $pieces $owner 5] ne ""} continue
            foreach box $boxes {
                if {[[lindex $box 0] getName] eq $layer && [box_distance [lrange $box 1 4] $own] < 2000} {
                    lappend shapes [lrange $box 1 4]
                }
            }
        }
        # A shape wholly inside another (a via landing inside a wide segment) has no edge of its own.
        set candidates [concat $shapes [list $own]]
        set outer {}
        set shape_index -1
        foreach box $shapes {
            incr shape_index
            lassign $box x1 y1 x2 y2
            set inside 0
            set cover_index -1
            foreach cover $candidates {
                incr cover_index
                if {$cover_index == $shape_index} continue
                lassign $cover cx1 cy1 cx2 cy2
                if {$cx1 <= $x1 && $cy1 <= $y1 && $cx2 >= $x2 && $cy2 >= $y2 && ($cover ne $box || $cover_index < $shape_index)} {
                    set inside 1
                    break
                }
            }
            if {!$inside} { lappend outer $box }
        }
        foreach added [subtract_boxes [list $own] $staying] {
            lassign $added ax1 ay1 ax2 ay2
            foreach box $outer {
                set distance [box_distance $added $box]
                if {$distance == 0 || $distance >= $minimum} continue
                lassign $box bx1 by1 bx2 by2
                set gap [list [expr {min(max($ax1, $bx1), min($ax2, $bx2))}] [expr {min(max($ay1, $by1), min($ay2, $by2))}] \
                    [expr {max(max($ax1, $bx1), min($ax2, $bx2))}] [expr {max(max($ay1, $by1), min($ay2, $by2))}]]
                lassign $gap gx1 gy1 gx2 gy2
                if {$gx1 < $gx2 && $gy1 < $gy2} {
                    if {[llength [subtract_boxes [list $gap] [concat $shapes [list $own]]]]} {
                        return [list $distance $gap [lindex $widened 0]]
                    }
                    continue
                }
                # A gap of no width (corners level in one direction) is filled only by one shape over it.
                set filled 0
                foreach cover [concat $shapes [list $own]] {
                    lassign $cover cx1 cy1 cx2 cy2
                    if {$cx1 <= $gx1 && $cy1 <= $gy1 && $cx2 >= $gx2 && $cy2 >= $gy2} { set filled 1; break }
                }
                if {!$filled} { return [list $distance $gap [lindex $widened 0]] }
            }
        }
    }
    return ""
}
# FILLS
# Where widened pieces of one net leave a notch between them (the rebuild of release 1.3 on another machine: a
# staircase of four short Metal2 jogs of one gated clock, each widened piece 0.08 to 0.18 um from the next), the
# gap is filled with the net's own metal: one box over the gap, at least the rule's width each way, so that the
# pieces and the fill form one shape. A fill must keep the rule's spacing from every shape of another net near the
# piece (other pieces at their widened size) and from other nets' fills, and leave no notch of its own; up to four
# fills a piece are tried, one a notch, before the piece is kept narrow. A fill is written as a patch of its own
# (a RECT at a point, as the router writes its patches), so the clock-trunk check judges it as a patch. It belongs
# to its piece and goes if the piece is kept.
set fills [dict create]
proc fill_spacing {piece_index layer box} {
    global neighbours fills piece_nets
    set distance Inf
    if {[dict exists $neighbours $piece_index]} {
        foreach neighbour [dict get $neighbours $piece_index] {
            lassign $neighbour other_box - other_layer
            if {$other_layer eq $layer} { set distance [expr {min($distance, [box_distance $box $other_box])}] }
        }
    }
    dict for {owner boxes} $fills {
        if {[lindex $piece_nets $owner] eq [lindex $piece_nets $piece_index]} continue
        foreach fill $boxes {
            if {[[lindex $fill 0] getName] eq $layer} { set distance [expr {min($distance, [box_distance $box [lrange $fill 1 4]])}] }
        }
    }
    return $distance
}
# Fills the notches of a piece; returns the number of fills added, or -1 (with none added) if it cannot.
proc fill_notches {piece_index} {
    global fills pieces grid
    set net [lindex $pieces $piece_index 0]
    set before [expr {[dict exists $fills $piece_index] ? [dict get $fills $piece_index] : {}}]
    set added 0
    while {[set notch [notch_of $piece_index]] ne "" && $added < 4} {
        lassign $notch distance gap layer
        set layer_rule [[$net getNonDefaultRule] getLayerRule $layer]
        if {$layer_rule eq "NULL"} break
        set width [$layer_rule getWidth]
        lassign $gap x1 y1 x2 y2
        set grow_x [expr {max(0, $grid * int(ceil(($width - ($x2 - $x1)) / 2.0 / $grid)))}]
        set grow_y [expr {max(0, $grid * int(ceil(($width - ($y2 - $y1)) / 2.0 / $grid)))}]
        set box [list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]]
        if {[fill_spacing $piece_index [$layer getName] $box] < [$layer_rule getSpacing]} break
        dict lappend fills $piece_index [list $layer {*}$box]
        incr added
    }
    if {$added && [notch_of $piece_index] eq ""} { return $added }
    if {[llength $before]} { dict set fills $piece_index $before } else { dict unset fills $piece_index }
    return -1
}

# A patch with a notch is first grown over the gap, so that it and the shape across the gap form one, if that
# keeps the rule's spacing from other nets and leaves no notch of its own (trial t07: a patch 0.08 um beside the
# widened segment of its own net, both joined by a third shape above). Patches are tried before segments, so that
# a segment beside such a patch meets it joined. A piece whose notch neither that nor a fill closes stays narrow,
# and every piece is tested again, until a pass changes nothing.
set joined 0
set order [concat [lmap index [dict keys $same_net] { expr {[lindex $pieces $index 6] eq "patch" ? $index : [continue]} }] \
    [lmap index [dict keys $same_net] { expr {[lindex $pieces $index 6] eq "patch" ? [continue] : $index} }]]
set changed 1
set passes 0
while {$changed} {
    set changed 0
    if {[incr passes] > 100} { error "TRUNK the notch tests did not settle in 100 passes" }
    foreach piece_index $order {
        if {[lindex $pieces $piece_index 5] ne ""} continue
        set notch [notch_of $piece_index]
        if {$notch eq ""} continue
        lassign $notch distance gap
        lassign [lindex $pieces $piece_index] - - - rule - - kind
        if {$kind eq "patch"} {
            set before [lrange [lindex [dict get $widened_shapes $piece_index] 0] 1 4]
            lassign $before x1 y1 x2 y2
            lassign $gap gx1 gy1 gx2 gy2
            set box [list [expr {min($x1, $gx1)}] [expr {min($y1, $gy1)}] [expr {max($x2, $gx2)}] [expr {max($y2, $gy2)}]]
            if {[patch_spacing $piece_index $box] >= [$rule getSpacing]} {
                move_patch $piece_index $box
                if {[notch_of $piece_index] eq ""} {
                    incr joined
                    set changed 1
                    continue
                }
                move_patch $piece_index $before
            }
        }
        if {[fill_notches $piece_index] > 0} {
            set changed 1
            continue
        }
        lset pieces $piece_index 5 notch
        dict unset fills $piece_index
        dict set nearest $piece_index [list $distance [lindex $piece_nets $piece_index]]
        set changed 1
    }
}

# DECISIONS
# A path's change is {rule extensions rects}: the rule and extensions of a widened piece of its segments, and the
# offsets of its widened patches.
set changes [dict create]
set net_fills [dict create]
set widened 0
set widened_patches 0
set kept {}
set piece_index -1
foreach piece $pieces {
    incr piece_index
    lassign $piece net path_index thin rule extensions reason kind rects
    lassign [dict get $nearest $piece_index] distance other
    if {$reason eq ""} {
        set change [expr {[dict exists $changes $net $path_index] ? [dict get $changes $net $path_index] : {NULL {} {}}}]
        if {$kind eq "patch"} {
            lset change 2 [dict merge [lindex $change 2] $rects]
            incr widened_patches
        } else {
            lset change 0 $rule
            lset change 1 $extensions
            incr widened [llength $thin]
        }
        dict set changes $net $path_index $change
        if {[dict exists $fills $piece_index]} { dict lappend net_fills $net {*}[dict get $fills $piece_index] }
        continue
    }
    foreach shape $thin {
        lappend kept [list [$net getName] $kind [[lindex $shape 0] getName] {*}[lrange $shape 1 4] $distance $other $reason]
    }
}

# REWRITE
# Each changed wire is decoded again and must show the same shapes, but for the widened segments and patches.
# A net's fills are new paths after its own, each a point at the fill's centre with the fill as a RECT around it.
dict for {net net_changes} $changes {
    set wire [$net getWire]
    set paths [dict get $wires $net]
    if {[dict exists $net_fills $net]} {
        set type [lindex $paths 0 0 2]
        set serial 0
        foreach fill [dict get $net_fills $net] {
            lassign $fill layer x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            lappend paths [list [list PATH $layer $type] NULL [list [list POINT fill_[incr serial] $x $y {}] \
                [list RECT [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]]]
        }
    }
    set expected {}
    set path_index -1
    foreach path $paths {
        incr path_index
        if {[dict exists $net_changes $path_index]} {
            lappend expected {*}[path_shapes $path {*}[dict get $net_changes $path_index]]
        } else {
            lappend expected {*}[path_shapes $path]
        }
    }
    encode_wire $wire $paths $net_changes
    set result {}
    foreach path [decode_wire $wire] { lappend result {*}[path_shapes $path] }
    if {$result ne $expected} { error "TRUNK [$net getName] does not decode to the widened shapes" }
}

# REPORT
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/trunk_kept.txt w]
# Each piece as routed, with the gap that its widened shape would leave to the nearest shape in the way.
puts $report [format "%-40s %-7s %-7s %-40s %9s %-8s %s" net kind layer "box um" "gap um" reason "nearest net"]
foreach piece $kept {
    lassign $piece name kind layer x1 y1 x2 y2 distance other reason
    set box [format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {$value / double($dbu)} }]]
    set space [expr {$distance eq "Inf" ? "-" : [format %.3f [expr {$distance / double($dbu)}]]}]
    puts $report [format "%-40s %-7s %-7s %-40s %9s %-8s %s" $name $kind $layer $box $space $reason $other]
}
close $report
set counts [dict create]
foreach kind {segment patch} {
    foreach reason {spacing notch layer} { dict set counts "$kind $reason" 0 }
}
foreach piece $kept { dict incr counts "[lindex $piece 1] [lindex $piece end]" }
set fill_count [tcl::mathop::+ 0 {*}[lmap {net boxes} $net_fills { llength $boxes }]]
set filled [llength [lmap piece_index [dict keys $fills] { expr {[lindex $pieces $piece_index 5] eq "" ? $piece_index : [continue]} }]]
puts "TRUNK $one_sided patches grown on one side, $joined patches joined across a notch, $fill_count fills closing the notches of $filled pieces"
puts [format "TRUNK %d nets, %d narrow pieces, %d widened, %d kept (spacing), %d kept (notch), %d kept (layer), %d landings covered, %d narrow patches, %d widened, %d kept (spacing), %d kept (notch), %d kept (layer), %d nets rewritten" \
    [llength $trunk] $narrow $widened {*}[lmap reason {spacing notch layer} { dict get $counts "segment $reason" }] $covered \
    $narrow_patches $widened_patches {*}[lmap reason {spacing notch layer} { dict get $counts "patch $reason" }] [dict size $changes]]
