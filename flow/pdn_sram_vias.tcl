# SRAM TOPVIA1 COLUMNS
# Over each SRAM the Metal5 straps keep their TopVia1 arrays only at the 4 TopMetal1 columns of each net nearest the
# macro's centre. The IR solver joins a macro's supply pins into one node, so with TopVia1 at every column the core
# current bound for the west pads crossed the macro and loaded the Via4 arrays beside its outer columns.
# add_pdn_connect cannot choose columns, so the other arrays are removed here after pdngen.
set kept_columns 4
set block [ord::get_db_block]

proc cut_count {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    set cuts 0
    foreach part [$via getBoxes] {
        if {[[$part getTechLayer] getType] eq "CUT"} { incr cuts }
    }
    return $cuts
}

# A column is named by the west edge of its arrays, which is that of the TopMetal1 strap.
proc column_text {columns count} {
    if {![llength $columns]} { return "none" }
    return "x [join [lmap x $columns { format %.2f [ord::dbu_to_microns $x] }]] ($count cuts)"
}

# Supply shapes of each net, in coordinate order
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "PDN: no net $net_name" }
    set top_vias($net_name) {}
    set straps($net_name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "Metal5"} { lappend straps($net_name) $shape }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
                lappend top_vias($net_name) $shape
            }
        }
    }
    foreach key {1 0} {
        set top_vias($net_name) [lsort -integer -index $key $top_vias($net_name)]
        set straps($net_name) [lsort -integer -index $key $straps($net_name)]
    }
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend srams [$inst getName] }
}
set srams [lsort $srams]
if {![llength $srams]} { error "PDN: no SRAM instance of $sram_masters" }

foreach name $srams {
    set bounds [[$block findInst $name] getBBox]
    lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] left bottom right top
    set centre [expr {($left + $right) / 2.0}]
    set summary {}
    foreach net_name {VDD VSS} {
        # Arrays over the macro, by column
        set columns [dict create]
        foreach shape $top_vias($net_name) {
            lassign $shape x0 y0 x1 y1
            if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
            if {$x0 < $left || $x1 > $right || $y0 < $bottom || $y1 > $top} {
                error [format "PDN: %s TopVia1 at (%.2f, %.2f) straddles the edge of %s" $net_name \
                    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $name]
            }
            dict lappend columns $x0 $shape
        }
        if {![dict size $columns]} { error "PDN: no $net_name TopVia1 over $name" }

        # Nearest columns to the centre, the western one first on a tie
        set ranked [lsort -real -index 0 [lsort -integer -index 1 [lmap x [dict keys $columns] {
            set x1 [lindex [dict get $columns $x] 0 2]
            list [expr {abs(($x + $x1) / 2.0 - $centre)}] $x
        }]]]
        set kept [lsort -integer [lmap item [lrange $ranked 0 [expr {$kept_columns - 1}]] { lindex $item 1 }]]
        set removed [lsort -integer [lmap item [lrange $ranked $kept_columns end] { lindex $item 1 }]]

        # Every Metal5 strap that had an array keeps one
        foreach strap $straps($net_name) {
            lassign $strap x0 y0 x1 y1
            if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
            set landed 0
            set held 0
            foreach x [dict keys $columns] {
                foreach shape [dict get $columns $x] {
                    lassign $shape via_x0 via_y0 via_x1 via_y1
                    if {$via_x0 >= $x0 && $via_x1 <= $x1 && $via_y0 >= $y0 && $via_y1 <= $y1} {
                        incr landed
                        if {$x in $kept} { incr held }
                    }
                }
            }
            if {$landed && !$held} {
                error [format "PDN: the %s Metal5 strap at y %.2f over %s would keep no TopVia1" $net_name \
                    [ord::dbu_to_microns $y0] $name]
            }
        }

        set kept_cuts 0
        foreach x $kept {
            foreach shape [dict get $columns $x] { incr kept_cuts [cut_count [lindex $shape 4]] }
        }
        if {!$kept_cuts} { error "PDN: $name would keep no $net_name TopVia1 cut" }
        set removed_cuts 0
        foreach x $removed {
            foreach shape [dict get $columns $x] {
                set box [lindex $shape 4]
                incr removed_cuts [cut_count $box]
                odb::dbSBox_destroy $box
            }
        }
        lappend summary "$net_name kept [column_text $kept $kept_cuts] removed [column_text $removed $removed_cuts]"
    }
    puts "PDN TopVia1 $name [join $summary {, }]"
}
