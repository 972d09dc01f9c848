source flow/common.tcl
load_design $flow_dir/1_synth.v
read_constraints constraints/func.sdc

# CORE SIZE
# Utilization counts the synthesized cells and the SRAMs over the core outside the sensor keep-out.
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] in $sram_masters} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sensor_fraction [expr {1.0 / 16}]
set core_side [expr {sqrt(($cell_area + $sram_area) / $utilization_target / (1.0 - $sensor_fraction))}]
set core_rows [expr {int(ceil($core_side / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {round($core_height / 0.48) * 0.48}]

# PAD ORDER
# West and east run from south to north, south and north from west to east.
set pad_rows(IO_WEST) [concat \
    [lmap bit {0 1 2 3 4 5 6 7} { set _ u_pad_rx_data_$bit }] \
    u_pad_rx_par u_pad_rx_pl_0 u_pad_rx_pl_1 u_pad_iovss_w0 u_pad_vss_w0 u_pad_rx_clk u_pad_vdd_w0 u_pad_iovdd_w0 \
    u_pad_rx_c1j1_0 u_pad_rx_c1j1_1 \
    [lmap bit {8 9 10 11 12 13 14 15} { set _ u_pad_rx_data_$bit }]]
set pad_rows(IO_EAST) [concat \
    [lmap bit {0 1 2 3 4 5 6 7} { set _ u_pad_tx_data_$bit }] \
    u_pad_tx_par u_pad_tx_pl_0 u_pad_tx_pl_1 u_pad_tx_clk u_pad_tx_c1j1_0 u_pad_tx_c1j1_1 \
    [lmap bit {8 9 10 11 12 13 14 15} { set _ u_pad_tx_data_$bit }] \
    u_pad_iovss_e0 u_pad_iovdd_e0 u_pad_vss_e0 u_pad_vdd_e0 u_pad_iovss_e1 u_pad_iovdd_e1]
set pad_rows(IO_SOUTH) {
    u_pad_iovss_s0 u_pad_vdd_s0 u_pad_spi_sck u_pad_spi_csn u_pad_spi_mosi u_pad_spi_miso u_pad_irq_n
    u_pad_iovdd_s0 u_pad_vss_s0 u_pad_clk u_pad_iovss_s1 u_pad_iovdd_s1 u_pad_rst_n u_pad_test_mode u_pad_scan_en
    u_pad_tx_fs u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovdd_s2 u_pad_iovss_s2
}
set pad_rows(IO_NORTH) {
    u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n1 u_pad_iovss_n1
    u_pad_iovdd_n2 u_pad_iovss_n2 u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovdd_n3 u_pad_iovss_n3
}
set pad_count 0
foreach row [array names pad_rows] { incr pad_count [llength $pad_rows($row)] }
set block_pads [llength [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *]]
if {$pad_count != 86 || $block_pads != 86} {
    error "pad order lists $pad_count pads and the netlist has $block_pads, expected 86"
}

# A supply pad is kept 10 um from every neighbour, the corners included, because the kit's supply pads break
# the latch-up rule on tie diffusion (6 um) where they abut. Gaps are even, so that fillers of 2 um and more
# close them, since the 1 um filler breaks the same rule.
set supply_gap 10
proc is_supply {name} { return [regexp {^u_pad_(io)?v(dd|ss)_} $name] }
proc row_gaps {pads} {
    set gaps {}
    set previous corner
    foreach pad [concat $pads corner] {
        lappend gaps [expr {[is_supply $previous] || [is_supply $pad] ? $::supply_gap : 0}]
        set previous $pad
    }
    return $gaps
}
set row_length 0
foreach row [array names pad_rows] {
    set gaps [row_gaps $pad_rows($row)]
    set length [expr {[llength $pad_rows($row)] * $pad_width + [tcl::mathop::+ {*}$gaps]}]
    set row_length [expr {max($row_length, $length)}]
}

# DIE SIZE
# The die is sized from the fuller pad row or from the core with its ring, whichever is larger. A core that
# would outgrow the pad row's die by less than 1% of its side is cut to the rows that fit, since the die area
# is bounded, and its utilization rises by up to two points.
set io_offset [expr {$bondpad_size + $sealring_offset}]
set die_from_pads [expr {2 * ($io_offset + $pad_depth) + $row_length}]
set ring_margin [expr {2 * ($io_offset + $pad_depth + $core_ring_depth)}]
set fitting_side [expr {$die_from_pads - $ring_margin}]
if {max($core_width, $core_height) > $fitting_side && max($core_width, $core_height) < 1.01 * $fitting_side} {
    set core_rows [expr {int(floor($fitting_side / $row_height))}]
    set core_height [expr {$core_rows * $row_height}]
    set core_width [expr {floor($core_height / 0.48) * 0.48}]
}
set die_from_core [expr {$ring_margin + max($core_width, $core_height)}]
set measured [expr {($cell_area + $sram_area) / ($core_width * $core_height * (1.0 - $sensor_fraction))}]
set summary [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $sram_area $core_width $core_height [expr {100 * $measured}]]
puts "FLOORPLAN $summary"
set report [open $report_dir/floorplan.txt w]
puts $report $summary
set die_side [expr {2 * int(ceil(max($die_from_pads, $die_from_core) / 2.0))}]
set core_x [expr {round(($die_side - $core_width) / 2 / 0.48) * 0.48}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
set summary [format "die %d um, from the pads %.0f um, from the core %.0f um" $die_side $die_from_pads $die_from_core]
puts "FLOORPLAN $summary"
puts $report $summary
close $report

initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# The platform's tracks are off the cell grid on the lower layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Signal pads abut. Spare length is spread over every gap of a sparse row and left at the ends of a full one.
set row_start [expr {$io_offset + $pad_depth}]
foreach row {IO_WEST IO_EAST IO_SOUTH IO_NORTH} {
    set pads $pad_rows($row)
    set gaps [row_gaps $pads]
    set spare [expr {$die_side - 2 * $row_start - [llength $pads] * $pad_width - [tcl::mathop::+ {*}$gaps]}]
    set spread [expr {2 * (int($spare) / ([llength $pads] + 1) / 2)}]
    if {$spread < 4} {
        set spread 0
        set head [expr {2 * (int($spare) / 4)}]
    } else {
        set head [expr {$spread + 2 * ((int($spare) - $spread * ([llength $pads] + 1)) / 4)}]
    }
    set location [expr {$row_start + $head}]
    foreach pad $pads gap [lrange $gaps 0 end-1] {
        set location [expr {$location + $gap}]
        place_pad -row $row -location $location $pad
        set location [expr {$location + $pad_width + $spread}]
    }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

write_db $flow_dir/2_floorplan.odb
