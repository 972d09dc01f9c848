read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_SHAPES) w]
proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
puts $out [join {net kind layer cuts cut_area x0 y0 x1 y1} \t]
puts $out [join [list - CORE - 0 0 {*}[microns [$block getCoreArea]]] \t]

# GRID SHAPES
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [[$box getTechLayer] getName]
                puts $out [join [list [$net getName] [$box getWireShapeType] $layer 0 0 {*}[microns $box]] \t]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set cuts 0
            set area 0.0
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set area [expr {$area + [ord::dbu_to_microns [$part getDX]] * [ord::dbu_to_microns [$part getDY]]}]
                }
            }
            set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
            puts $out [join [list [$net getName] VIA $layers $cuts [format %.6f $area] {*}[microns $box]] \t]
        }
    }
}

# PAD AND MACRO SUPPLY PINS
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match PAD* $type] && $type ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set kind [expr {$type eq "BLOCK" ? "MACROPIN" : "PADPIN"}]
            puts $out [join [list [$net getName] $kind [$layer getName] 0 0 {*}[microns $rect]] \t]
        }
    }
}
close $out
