# WIRE CODEC
# A wire as a list of paths {start rule items}. The start is {PATH layer type}, {JUNCTION layer type junction},
# {SHORT layer type junction} or {VWIRE layer type junction}; a junction is the index of an earlier point or via.
# Items are {POINT index x y extension}, with an empty extension for the default, {TECH_VIA index via layer},
# {VIA index via layer}, {RECT x1 y1 x2 y2}, {ITERM iterm} and {BTERM bterm}.
proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode [list \
            $odb::dbWireDecoder_PATH {
                if {[llength $path]} { lappend paths $path }
                set path [list [list PATH [$decoder getLayer] [$decoder getWireType]] NULL {}]
            } \
            $odb::dbWireDecoder_JUNCTION {
                if {[llength $path]} { lappend paths $path }
                set path [list [list JUNCTION [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] NULL {}]
            } \
            $odb::dbWireDecoder_SHORT {
                if {[llength $path]} { lappend paths $path }
                set path [list [list SHORT [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] NULL {}]
            } \
            $odb::dbWireDecoder_VWIRE {
                if {[llength $path]} { lappend paths $path }
                set path [list [list VWIRE [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] NULL {}]
            } \
            $odb::dbWireDecoder_RULE {
                if {[llength [lindex $path 2]]} { error "a rule inside a path of [[$wire getNet] getName]" }
                lset path 1 [$decoder getRule]
            } \
            $odb::dbWireDecoder_POINT {
                lset path 2 end+1 [list POINT [$decoder getJunctionId] {*}[$decoder getPoint] {}]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lset path 2 end+1 [list POINT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lset path 2 end+1 [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia] [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_VIA {
                lset path 2 end+1 [list VIA [$decoder getJunctionId] [$decoder getVia] [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lset path 2 end+1 [list RECT {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
            } \
            $odb::dbWireDecoder_ITERM {
                lset path 2 end+1 [list ITERM [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lset path 2 end+1 [list BTERM [$decoder getBTerm]]
            } \
            default {
                error "opcode $opcode in the wire of [[$wire getNet] getName]"
            }]
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

# The shapes of one path as {layer x1 y1 x2 y2 kind item}, drawn as dbWirePathItr draws them: a segment is half its
# rule's width (or the layer's) wide on either side and extends by its points' extensions, by default as much.
# Extensions maps an item to the extension that replaces its own, rects a RECT item to the offsets that replace its own.
proc path_shapes {path {rule NULL} {extensions {}} {rects {}}} {
    lassign $path start own_rule items
    if {$rule eq "NULL"} { set rule $own_rule }
    set layer [lindex $start 1]
    set half [expr {($rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]) / 2}]
    set shapes {}
    set previous {}
    set item_index -1
    foreach item $items {
        incr item_index
        switch [lindex $item 0] {
            POINT {
                lassign $item - - x y extension
                if {[dict exists $extensions $item_index]} { set extension [dict get $extensions $item_index] }
                if {![llength $previous]} {
                    set previous [list $x $y $extension]
                    continue
                }
                lassign $previous previous_x previous_y previous_extension
                if {$x == $previous_x && $y == $previous_y && $extension ne ""} {
                    lset previous 2 $extension
                    continue
                }
                set start_extension [expr {$previous_extension eq "" ? $half : $previous_extension}]
                set end_extension [expr {$extension eq "" ? $half : $extension}]
                if {$x == $previous_x && $y != $previous_y} {
                    if {$y > $previous_y} {
                        set box [list [expr {$x - $half}] [expr {$previous_y - $start_extension}] [expr {$x + $half}] [expr {$y + $end_extension}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {$y - $end_extension}] [expr {$x + $half}] [expr {$previous_y + $start_extension}]]
                    }
                } elseif {$x == $previous_x} {
                    set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
                } elseif {$x > $previous_x} {
                    set box [list [expr {$previous_x - $start_extension}] [expr {$y - $half}] [expr {$x + $end_extension}] [expr {$y + $half}]]
                } else {
                    set box [list [expr {$x - $end_extension}] [expr {$y - $half}] [expr {$previous_x + $start_extension}] [expr {$y + $half}]]
                }
                lappend shapes [list $layer {*}$box SEGMENT $item_index]
                set previous [list $x $y $extension]
            }
            TECH_VIA - VIA {
                lassign $item - - via next_layer
                lassign $previous x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                    lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] VIA $item_index]
                }
                set layer $next_layer
                set half [expr {[$layer getWidth] / 2}]
                if {$rule ne "NULL" && [set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]] ne "NULL"} {
                    set half [expr {[$layer_rule getWidth] / 2}]
                }
                lset previous 2 {}
            }
            RECT {
                lassign $item - x1 y1 x2 y2
                if {[dict exists $rects $item_index]} { lassign [dict get $rects $item_index] x1 y1 x2 y2 }
                lassign $previous x y
                lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] RECT $item_index]
            }
        }
    }
    return $shapes
}

# Writes the paths back into the wire, with changes mapping a path to {rule extensions rects}, a NULL rule keeping
# the path's own. The junctions of the new wire are counted here as dbWireEncoder lays out its opcodes, checked
# against every index that it returns.
proc encode_wire {wire paths changes} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set position 0
    set junctions [dict create]
    set path_index -1
    foreach path $paths {
        incr path_index
        lassign $path start rule items
        set extensions {}
        set rects {}
        if {[dict exists $changes $path_index]} {
            lassign [dict get $changes $path_index] new_rule extensions rects
            if {$new_rule ne "NULL"} { set rule $new_rule }
        }
        set rule_arguments [expr {$rule eq "NULL" ? {} : [list $rule]}]
        set rule_ops [llength $rule_arguments]
        lassign $start kind layer type junction
        set point_count 0
        set first 0
        switch $kind {
            PATH {
                $encoder newPath $layer $type {*}$rule_arguments
                incr position [expr {1 + $rule_ops}]
            }
            JUNCTION {
                if {![dict exists $junctions $junction]} { error "junction $junction unknown in [[$wire getNet] getName]" }
                lassign [lindex $items 0] item_kind index x y extension
                if {$item_kind ne "POINT"} { error "a junction without its point in [[$wire getNet] getName]" }
                if {[dict exists $extensions 0]} { set extension [dict get $extensions 0] }
                if {$extension eq ""} {
                    $encoder newPath [dict get $junctions $junction] $type {*}$rule_arguments
                } else {
                    $encoder newPathExt [dict get $junctions $junction] $extension $type {*}$rule_arguments
                }
                dict set junctions $index [expr {$position + 1 + $rule_ops}]
                incr position [expr {2 + $rule_ops}]
                set point_count 1
                set previous [list $x $y]
                set first 1
            }
            SHORT - VWIRE {
                if {![dict exists $junctions $junction]} { error "junction $junction unknown in [[$wire getNet] getName]" }
                set command [expr {$kind eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
                $encoder $command [dict get $junctions $junction] $layer $type {*}$rule_arguments
                incr position [expr {2 + $rule_ops}]
            }
        }
        set item_index -1
        foreach item $items {
            incr item_index
            if {$item_index < $first} continue
            switch [lindex $item 0] {
                POINT {
                    lassign $item - index x y extension
                    if {[dict exists $extensions $item_index]} { set extension [dict get $extensions $item_index] }
                    set returned [$encoder addPoint $x $y {*}$extension]
                    set operand [expr {$extension eq "" ? 0 : 1}]
                    if {$point_count == 0} {
                        set expected [expr {$position + 1}]
                        set ops [expr {2 + $operand}]
                        set point_count 1
                    } elseif {[list $x $y] eq $previous} {
                        set expected $position
                        set ops 1
                    } else {
                        set expected $position
                        set ops [expr {1 + $operand}]
                        incr point_count
                    }
                    if {$rule_ops && $point_count % 16 == 0} { incr ops }
                    if {$point_count != 1} { incr ops }
                    if {$returned != $expected} { error "point index $returned, not $expected, in [[$wire getNet] getName]" }
                    dict set junctions $index $returned
                    incr position $ops
                    set previous [list $x $y]
                }
                TECH_VIA - VIA {
                    lassign $item via_kind index via
                    set returned [$encoder [expr {$via_kind eq "VIA" ? "addVia" : "addTechVia"}] $via]
                    if {$returned != $position} { error "via index $returned, not $position, in [[$wire getNet] getName]" }
                    dict set junctions $index $returned
                    incr position [expr {$via_kind eq "VIA" ? 1 : 2}]
                }
                RECT {
                    set offsets [lrange $item 1 4]
                    if {[dict exists $rects $item_index]} { set offsets [dict get $rects $item_index] }
                    $encoder addRect {*}$offsets
                    incr position 4
                }
                ITERM {
                    $encoder addITerm [lindex $item 1]
                    incr position
                }
                BTERM {
                    $encoder addBTerm [lindex $item 1]
                    incr position
                }
            }
        }
    }
    $encoder end
    if {[$wire length] != $position} { error "[[$wire getNet] getName] encoded to [$wire length] opcodes, not $position" }
}

proc box_distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
    return [expr {hypot($dx, $dy)}]
}

# Every shape of a wire on the routing layers, as {layer x1 y1 x2 y2 kind item}.
proc wire_shapes {wire} {
    set shapes {}
    foreach path [decode_wire $wire] { lappend shapes {*}[path_shapes $path] }
    return $shapes
}

# Every cell with a pin on the trunk, with its instance in the timer.
proc trunk_cells {} {
    set timer_cells [dict create]
    foreach cell [get_cells *] { dict set timer_cells [get_full_name $cell] $cell }
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set cells $inst [dict get $timer_cells [string map {\\ {}} [$inst getName]]]
        }
    }
    return $cells
}

# PLACEMENT BLOCKAGES
# The router runs a trunk net's pin access on Metal2 from its Via1 to its Via2, over the cells beside the pin and
# in the rows above and below. A cell whose pin lies under such a piece has no access to it at the trunk rule's
# spacing, so each Metal2 shape of the trunk, with a margin for a Via1 landing at that spacing, is a placement
# blockage while cells are legalized. The trunk's own cells are cut out of it, since they stay locked.
proc subtract_box {box cut} {
    lassign $box x1 y1 x2 y2
    lassign $cut cx1 cy1 cx2 cy2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} { return [list $box] }
    set parts {}
    if {$cy2 < $y2} { lappend parts [list $x1 $cy2 $x2 $y2] }
    if {$cy1 > $y1} { lappend parts [list $x1 $y1 $x2 $cy1] }
    set middle_y1 [expr {max($y1, $cy1)}]
    set middle_y2 [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} { lappend parts [list $x1 $middle_y1 $cx1 $middle_y2] }
    if {$cx2 < $x2} { lappend parts [list $cx2 $middle_y1 $x2 $middle_y2] }
    return $parts
}
# The rule's spacing and a Via1 landing beyond the edge of a widened Metal2 piece, from its centre line's default
# width.
proc trunk_blockage_margin {} {
    set block [ord::get_db_block]
    set metal2 [[$block getTech] findLayer Metal2]
    set rule [[$block findNonDefaultRule clock_trunk] getLayerRule $metal2]
    return [expr {[$rule getSpacing] + [$metal2 getWidth] + ([$rule getWidth] - [$metal2 getWidth]) / 2}]
}
proc trunk_blockages {trunk_cells margin} {
    set block [ord::get_db_block]
    set outlines {}
    dict for {inst -} $trunk_cells {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set blockages {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layer x1 y1 x2 y2
            if {[$layer getName] ne "Metal2"} continue
            set parts [list [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]]
            foreach outline $outlines {
                set parts [concat {*}[lmap part $parts { subtract_box $part $outline }]]
            }
            foreach part $parts { lappend blockages [odb::dbBlockage_create $block {*}$part] }
        }
    }
    return $blockages
}

# HOLD
# The detailed router reroutes any net that it finds in a marker, FIXED wires too, and tapers a rule's wire to the
# default width near pins. While other nets are routed, each trunk net is therefore made special, with its wire
# copied to special wires that the router reads as fixed shapes. An obstruction around each segment and patch, as
# wide as the rule's spacing beyond the layer's, keeps every other net at the rule's spacing from it. The net's own
# wire stays as it is and counts again once released. The obstructions come before global routing starts, so that
# its guides leave room for them (s09: a net routed through a band that its guide crossed kept 4 markers, one a
# spacing miss against the trunk itself).
proc trunk_obstructions {} {
    global held_obstructions
    set block [ord::get_db_block]
    set held_obstructions {}
    foreach net [$block getNets] {
        set ndr [$net getNonDefaultRule]
        if {$ndr eq "NULL" || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layer x1 y1 x2 y2 kind
            set rule [$ndr getLayerRule $layer]
            if {$kind eq "VIA" || $rule eq "NULL"} continue
            set band [expr {[$rule getSpacing] - [$layer getSpacing]}]
            set bounds [list [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] [expr {$y2 + $band}]]
            if {[near_free_zone [$layer getName] $bounds]} continue
            lappend held_obstructions [odb::dbObstruction_create $block $layer {*}$bounds]
        }
    }
}
proc hold_trunk {} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        set ndr [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$ndr eq "NULL" || $wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach path [decode_wire $wire] {
            foreach shape [path_shapes $path] {
                lassign $shape layer x1 y1 x2 y2 kind
                if {$kind eq "VIA"} continue
                # The router reads a special box as a centre line and a width, which must be even.
                if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} { incr x2 }
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
            }
            lassign {0 0} x y
            foreach item [lindex $path 2] {
                switch [lindex $item 0] {
                    POINT { lassign $item - - x y }
                    TECH_VIA - VIA { odb::dbSBox_create $swire [lindex $item 2] $x $y STRIPE }
                }
            }
        }
        # The router reads the guides of a special net too, and stops on those of a net it cannot see routed
        # (DRT-0218). A held net is never routed again, so its guides go. Its pins are disconnected while it is
        # held, since the router crashed writing back the pin access of a special net's pins (run t03).
        $net clearGuides
        set pins [$net getITerms]
        foreach iterm $pins { $iterm disconnect }
        $net setSpecial
        lappend nets [list $net $pins [decode_wire $wire]]
    }
    return $nets
}

# PLACEMENT
# Legalizes the cells that are not locked with a site of padding beside every trunk cell and the trunk's Metal2
# blocked. Two trunk cells may abut, and both stay locked, so the padding goes before the placement is checked.
proc place_beside_trunk {} {
    set trunk_cells [trunk_cells]
    set blockages [trunk_blockages $trunk_cells [trunk_blockage_margin]]
    set_placement_padding -instances [dict values $trunk_cells] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [dict values $trunk_cells] -left 0 -right 0
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

# TRUNK CELLS BEFORE ROUTING
# The grid's via stacks join the Metal1 rails to the straps where the two cross, a Via1 to Via5 stack at each
# crossing. The router takes a trunk pin's access on Metal2 from the pin's Via1 to a Via2 above or below it, across
# the cell's rail if it must, so a pin beside a stack leaves no room to widen that access (run s11: two buffer
# outputs 0.32 and 0.27 um from a VSS Via1/Via2 stack). Before routing, each trunk cell whose trunk pins, with the
# access's margin (trunk_blockage_margin) beside them and over the cell's height, reach a supply via's Metal2 is
# moved along its row by the fewest sites that clear it, up to 120 either way, and every trunk cell is then locked
# and given a site of padding on either side while the other cells are legalized, so that cells beside the trunk
# are placed before routing rather than moved after it. The cells stay locked for the rest of the stage.
# Two trunk cells in adjacent rows whose pins on different trunk nets come within that margin of each other across
# the row boundary are kept apart the same way (run s21: two sg13g2_buf_16 of the receive clock stacked in one
# column, each one's output access routed across the other's row, 0.39 um from the other net's Via2 stack, so
# that neither could be widened). One of the two, the first by name, moves along its row until its trunk pins
# clear the other's and the grid's vias by the margin.
proc supply_via_boxes {layer_name} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach part [$via getBoxes] {
                    if {[[$part getTechLayer] getName] ne $layer_name} continue
                    lappend boxes [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                }
            }
        }
    }
    return $boxes
}
# The boxes of an instance's pins on trunk nets, on Metal1, as placed at x (its own row and orientation).
proc trunk_pin_boxes {inst x} {
    set boxes {}
    set transform [$inst getTransform]
    set shift [expr {$x - [lindex [$inst getLocation] 0]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
                set corners {}
                foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    set point [odb::Point]
                    $point setX $px
                    $point setY $py
                    $transform apply $point
                    lappend corners [expr {[$point getX] + $shift}] [$point getY]
                }
                lassign $corners ax ay bx by
                lappend boxes [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
            }
        }
    }
    return $boxes
}
# The nearest supply via's Metal2 to the region where the router may take the access of a trunk pin of inst at x:
# the pin's width and the cell's height. Returns the gap, or Inf.
proc stack_gap {inst x via_bins bin_size} {
    set bbox [$inst getBBox]
    set gap Inf
    foreach box [trunk_pin_boxes $inst $x] {
        lassign $box x1 - x2 -
        set region [list $x1 [$bbox yMin] $x2 [$bbox yMax]]
        for {set bin [expr {($x1 - $bin_size) / $bin_size}]} {$bin <= ($x2 + $bin_size) / $bin_size} {incr bin} {
            if {![dict exists $via_bins $bin]} continue
            foreach via [dict get $via_bins $bin] {
                set gap [expr {min($gap, [box_distance $region $via])}]
            }
        }
    }
    return $gap
}
# The x extent of an instance's pins on each trunk net, on Metal1, as placed at x: {x1 x2 net}.
proc trunk_pin_spans {inst x} {
    set spans {}
    set shift [expr {$x - [lindex [$inst getLocation] 0]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
        set box [$iterm getBBox]
        lappend spans [list [expr {[$box xMin] + $shift}] [expr {[$box xMax] + $shift}] $net]
    }
    return $spans
}
# The smallest gap in x between the trunk pins of inst at x and those of another net of a trunk cell in the row
# above or below (cells by the y of their lower edge). Returns the gap, negative where they overlap, or Inf.
proc row_gap {inst x cells_by_row} {
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set spans [trunk_pin_spans $inst $x]
    set gap Inf
    foreach y [list [$box yMax] [expr {[$box yMin] - $height}]] {
        if {![dict exists $cells_by_row $y]} continue
        foreach other [dict get $cells_by_row $y] {
            set other_box [$other getBBox]
            if {[$other_box yMax] != [$box yMin] && [$other_box yMin] != [$box yMax]} continue
            if {[$other_box xMin] > $x + 40000 || [$other_box xMax] < $x - 40000} continue
            foreach other_span [trunk_pin_spans $other [$other_box xMin]] {
                lassign $other_span ox1 ox2 other_net
                foreach span $spans {
                    lassign $span x1 x2 net
                    if {$net eq $other_net} continue
                    set gap [expr {min($gap, max($ox1 - $x2, $x1 - $ox2))}]
                }
            }
        }
    }
    return $gap
}
proc place_trunk_cells {report_file} {
    set block [ord::get_db_block]
    set trunk_cells [trunk_cells]
    set margin [trunk_blockage_margin]
    set bin_size 10000
    set via_bins [dict create]
    foreach via [supply_via_boxes Metal2] {
        lassign $via x1 - x2 -
        for {set bin [expr {$x1 / $bin_size}]} {$bin <= $x2 / $bin_size} {incr bin} { dict lappend via_bins $bin $via }
    }
    # Rows by their y, and what a moved cell must not overlap: macros, pads, hard blockages and the other trunk
    # cells with their padding.
    set rows [dict create]
    set site_width 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        set site_width [[$row getSite] getWidth]
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set trunk_boxes [dict create]
    dict for {inst -} $trunk_cells {
        set box [$inst getBBox]
        dict set trunk_boxes $inst [list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
    }
    set cells_by_row [dict create]
    dict for {inst -} $trunk_cells {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        dict lappend cells_by_row [[$inst getBBox] yMin] $inst
    }
    set report [open $report_file w]
    puts $report [format "%-60s %-16s %-5s %10s %10s %8s" cell master near "gap um" "after um" "sites"]
    set moved 0
    set kept 0
    set moved_row 0
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict keys $trunk_cells]] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        lassign [$inst getLocation] x y
        set gap [stack_gap $inst $x $via_bins $bin_size]
        set near via
        if {$gap >= $margin} {
            set gap [row_gap $inst $x $cells_by_row]
            set near row
        }
        if {$gap >= $margin} continue
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set found ""
        # A cell boxed in by other trunk cells may need to go past them (s21's placement: two buf_16 of the transmit
        # clock's root, stacked in a column of three beside the core's edge, found no place within 60 sites, and
        # the one that then moved 77 sites left no place within 60 for a third beside a via stack).
        for {set step 1} {$step <= 120 && $found eq ""} {incr step} {
            foreach direction {1 -1} {
                set new_x [expr {$x + $direction * $step * $site_width}]
                set new_box [list $new_x $y [expr {$new_x + $width}] [$box yMax]]
                set padded [list [expr {$new_x - $site_width}] $y [expr {$new_x + $width + $site_width}] [$box yMax]]
                set in_row 0
                if {[dict exists $rows $y]} {
                    foreach extent [dict get $rows $y] {
                        if {$new_x >= [lindex $extent 0] && $new_x + $width <= [lindex $extent 1]} { set in_row 1 }
                    }
                }
                if {!$in_row} continue
                set clear 1
                foreach other $fixed {
                    if {[box_distance $new_box $other] == 0 && [lindex $other 0] < [lindex $new_box 2] && [lindex $other 2] > [lindex $new_box 0] \
                            && [lindex $other 1] < [lindex $new_box 3] && [lindex $other 3] > [lindex $new_box 1]} { set clear 0; break }
                }
                if {!$clear} continue
                dict for {other other_box} $trunk_boxes {
                    if {$other eq $inst} continue
                    lassign $other_box ox1 oy1 ox2 oy2
                    if {$ox1 < [lindex $padded 2] && $ox2 > [lindex $padded 0] && $oy1 < [lindex $padded 3] && $oy2 > [lindex $padded 1]} { set clear 0; break }
                }
                if {!$clear} continue
                set after [stack_gap $inst $new_x $via_bins $bin_size]
                if {$after < $margin} continue
                set after [expr {min($after, [row_gap $inst $new_x $cells_by_row])}]
                if {$after < $margin} continue
                set found [list $new_x [expr {$direction * $step}] $after]
                break
            }
        }
        if {$found eq ""} {
            incr kept
            puts $report [format "%-60s %-16s %-5s %10.3f %10s %8s" [$inst getName] [[$inst getMaster] getName] $near [expr {$gap / 1000.0}] kept -]
            continue
        }
        lassign $found new_x sites after
        $inst setLocation $new_x $y
        set new_box [$inst getBBox]
        dict set trunk_boxes $inst [list [expr {[$new_box xMin] - $site_width}] [$new_box yMin] [expr {[$new_box xMax] + $site_width}] [$new_box yMax]]
        incr moved
        if {$near eq "row"} { incr moved_row }
        puts $report [format "%-60s %-16s %-5s %10.3f %10.3f %8d" [$inst getName] [[$inst getMaster] getName] $near [expr {$gap / 1000.0}] [expr {$after / 1000.0}] $sites]
    }
    close $report
    set before [dict create]
    foreach inst [$block getInsts] { dict set before $inst [$inst getLocation] }
    dict for {inst -} $trunk_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    set_placement_padding -instances [dict values $trunk_cells] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [dict values $trunk_cells] -left 0 -right 0
    set displaced 0
    foreach inst [$block getInsts] {
        if {[dict get $before $inst] ne [$inst getLocation]} { incr displaced }
    }
    puts "ROUTE trunk cells: [dict size $trunk_cells], $moved moved clear of the grid's vias and of other trunk nets' pins in the rows beside them ([expr {$moved - $moved_row}] and $moved_row), $kept kept, $displaced other cells legalized around them"
    return $kept
}

# PAD PINS OF THE TRUNK
# A clock input pad's p2c pin is 0.29 um wide on Metal2 and ends at the pad's edge, inside the pad's Metal2
# obstruction, so a Metal2 access to it can't be widened onto the trunk rule (trial t07: rx_clk_core's access
# kept at 0.2 um, touching the pad's obstruction). The pin also has a Metal3 shape clear of the pad's Metal3
# obstruction. Beside each trunk pin of a pad that is narrower than the rule on Metal2 and has a Metal3 shape,
# Metal2 is obstructed for 2 um outside the pad's edge, so that the router reaches the pin on Metal3. Returns the
# obstructions, which the route stage removes after detailed routing.
proc pad_pin_obstructions {} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set metal2 [$tech findLayer Metal2]
    set width [[[$block findNonDefaultRule clock_trunk] getLayerRule $metal2] getWidth]
    set reach 2000
    set side 1000
    set obstructions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isPad]} continue
        set pad [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
            set boxes [dict create Metal2 {} Metal3 {}]
            set transform [$inst getTransform]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
                    if {![dict exists $boxes $layer]} continue
                    set corners {}
                    foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                        set point [odb::Point]
                        $point setX $px
                        $point setY $py
                        $transform apply $point
                        lappend corners [$point getX] [$point getY]
                    }
                    lassign $corners ax ay bx by
                    dict lappend boxes $layer [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
                }
            }
            if {![llength [dict get $boxes Metal3]]} continue
            foreach box [dict get $boxes Metal2] {
                lassign $box x1 y1 x2 y2
                if {min($x2 - $x1, $y2 - $y1) >= $width} continue
                set region {}
                if {$x2 == [$pad xMax]} { set region [list $x2 [expr {$y1 - $side}] [expr {$x2 + $reach}] [expr {$y2 + $side}]] }
                if {$x1 == [$pad xMin]} { set region [list [expr {$x1 - $reach}] [expr {$y1 - $side}] $x1 [expr {$y2 + $side}]] }
                if {$y2 == [$pad yMax]} { set region [list [expr {$x1 - $side}] $y2 [expr {$x2 + $side}] [expr {$y2 + $reach}]] }
                if {$y1 == [$pad yMin]} { set region [list [expr {$x1 - $side}] [expr {$y1 - $reach}] [expr {$x2 + $side}] $y1] }
                if {![llength $region]} continue
                lappend obstructions [odb::dbObstruction_create $block $metal2 {*}$region]
                puts "ROUTE Metal2 obstructed beside [$inst getName]/[[$iterm getMTerm] getName] ([$net getName])"
            }
        }
    }
    return $obstructions
}

# ROUTING
# Detailed routing with the trunk held, then antenna repair: diodes beside the gates and the router again, up to
# four times. A marker left after the first routing becomes a free zone for later sessions. Returns the router's
# markers and the nets still over the antenna ratio.
proc route_held {report} {
    global threads
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set_thread_count $threads
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    if {[drt::detailed_route_num_drvs] > 0} {
        set freed [free_trunk_obstructions $report]
        puts "ROUTE [drt::detailed_route_num_drvs] markers after routing, $freed trunk obstructions near them become free zones"
    }
    for {set round 1} {[set antenna_nets [check_antennas]] > 0 && $round <= 4} {incr round} {
        remove_fillers
        # The diodes are legalized with the trunk's padding and blockages, the other cells locked: one put
        # under the trunk's Metal2 left its pin 0.18 um from the trunk (s11, first round, 8 markers). The
        # repair places them FIRM, so they are made movable first.
        set block [ord::get_db_block]
        set locked {}
        set present [dict create]
        foreach inst [$block getInsts] {
            dict set present $inst 1
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        foreach inst [$block getInsts] {
            if {![dict exists $present $inst] && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
        }
        place_beside_trunk
        foreach inst $locked { $inst setPlacementStatus PLACED }
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        if {[drt::detailed_route_num_drvs] > 0} {
            set freed [free_trunk_obstructions $report]
            puts "ROUTE [drt::detailed_route_num_drvs] markers after antenna round $round, $freed trunk obstructions near them become free zones"
        }
    }
    return [list [drt::detailed_route_num_drvs] $antenna_nets]
}

# FREE ZONES
# Where a pin has no access at the rule's spacing, the router's markers there are kept in the database as free
# zones, and no obstruction is put within two microns of one. The router does not see an obstruction destroyed
# after its first run in a session (run t06: 62 markers against obstructions, and 124 against unnamed shapes at the
# same places once every obstruction was destroyed), so only later sessions hold the trunk without them.
proc free_zones {} {
    set property [odb::dbStringProperty_find [ord::get_db_block] trunk_free_zones]
    return [expr {$property eq "NULL" ? {} : [$property getValue]}]
}
proc near_free_zone {layer bounds} {
    foreach zone [free_zones] {
        if {[lindex $zone 0] eq $layer && [box_distance $bounds [lrange $zone 1 4]] < 2000} { return 1 }
    }
    return 0
}

# Adds the markers of the router's report to the free zones, removes the obstructions near them and returns
# their count. A micron from a marker left one of four overlapping obstructions at an inverter's output pin
# (run t05), hence two.
proc free_trunk_obstructions {report} {
    global held_obstructions
    set block [ord::get_db_block]
    set markers {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]]
        }
    }
    close $handle
    if {![llength $markers]} { error "no marker read from $report" }
    set zones [concat [free_zones] $markers]
    set property [odb::dbStringProperty_find $block trunk_free_zones]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block trunk_free_zones $zones
    } else {
        $property setValue $zones
    }
    set kept {}
    foreach obstruction $held_obstructions {
        set box [$obstruction getBBox]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[near_free_zone [[$box getTechLayer] getName] $bounds]} {
            odb::dbObstruction_destroy $obstruction
        } else {
            lappend kept $obstruction
        }
    }
    set freed [expr {[llength $held_obstructions] - [llength $kept]}]
    set held_obstructions $kept
    return $freed
}

proc release_trunk {nets} {
    global held_obstructions
    foreach obstruction $held_obstructions { odb::dbObstruction_destroy $obstruction }
    set held_obstructions {}
    # The router drops a special net's own wire, so each is written again as it was held.
    foreach held $nets {
        lassign $held net pins paths
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        foreach iterm $pins { $iterm connect $net }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        encode_wire $wire $paths {}
        if {[decode_wire $wire] ne $paths} { error "TRUNK [$net getName] does not decode as it was held" }
    }
}

# Nets other than the held trunk with a wire, via landing or patch closer than the layer's spacing to an
# obstruction of the trunk, and so closer than the rule's spacing to the trunk itself.
proc trunk_neighbours {} {
    global held_obstructions
    set block [ord::get_db_block]
    set bin_size 5000
    set bins [dict create]
    foreach obstruction $held_obstructions {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        set margin [$layer getSpacing]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bin_x [expr {([$box xMin] - $margin) / $bin_size}]} {$bin_x <= ([$box xMax] + $margin) / $bin_size} {incr bin_x} {
            for {set bin_y [expr {([$box yMin] - $margin) / $bin_size}]} {$bin_y <= ([$box yMax] + $margin) / $bin_size} {incr bin_y} {
                dict lappend bins "$layer $bin_x $bin_y" $bounds
            }
        }
    }
    set neighbours {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set close 0
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layer x1 y1 x2 y2
            for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size && !$close} {incr bin_x} {
                for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size && !$close} {incr bin_y} {
                    if {![dict exists $bins "$layer $bin_x $bin_y"]} continue
                    foreach bounds [dict get $bins "$layer $bin_x $bin_y"] {
                        if {[box_distance $bounds [list $x1 $y1 $x2 $y2]] < [$layer getSpacing]} {
                            set close 1
                            break
                        }
                    }
                }
            }
            if {$close} break
        }
        if {$close} { lappend neighbours $net }
    }
    return $neighbours
}
