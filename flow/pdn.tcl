source flow/common.tcl
load_design $flow_dir/4_scan.odb

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CURRENT
# Every supply shape is sized for 60% of its DC limit at 1.25 times the peak current of 60 mA. Six VDD pads
# share it, and one pad is allowed 20% more than its share.
set em_fraction 0.6
set load_current [expr {1.25 * 60.0}]
set pad_current [expr {1.2 * $load_current / 6}]
proc dc_limit {layer} {
    return [[[ord::get_db_tech] findLayer $layer] getDcCurrentDensity]
}
set limit(TopMetal1) [expr {$em_fraction * 15.0}]
set limit(TopMetal2) [expr {$em_fraction * 16.0}]
set limit(Metal5) [expr {$em_fraction * 2.0}]
set limit(Metal1) [expr {$em_fraction * 1.0}]

# CORE RING
# One side of the ring may have to carry half of the load between two pads.
set ring_width [expr {max(5.0, ceil(2 * $load_current / 2 / min($limit(TopMetal1), $limit(TopMetal2))) / 2.0)}]
set ring_spacing 3.0

# CORE STRAPS
# The logic column (about 0.85 mm of the core width) draws nearly all of the load, so a strap there carries the
# current of its own pitch. The width is kept at 6 um or more to hold the static drop under 2%.
set strap_pitch 75.6
set core_box [[ord::get_db_block] getCoreArea]
set column_width 850.0
set strap_current [expr {$load_current * $strap_pitch / $column_width}]
set strap_width [expr {max(6.0, ceil(2 * $strap_current / $limit(TopMetal1)) / 2.0)}]
puts [format "PDN ring %.1f um, straps %.1f um at %.1f um pitch, %.2f mA a strap, %.1f mA a pad" \
    $ring_width $strap_width $strap_pitch $strap_current $pad_current]

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets 4.5 -connect_to_pads
# The rails stop at the core's edge. Joined to the ring, a channel row's rail ran in parallel with the straps
# and carried the ring's current from a nearby pad into the core (62% of its DC limit in run s05).
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM STRAPS
# Metal5 straps cross the SRAMs' Metal4 supply pins. Each macro is allowed both ports active in every cycle
# (47.6 pJ an access at 116.64 MHz and 1.2 V), and its current is shared by the VDD straps over it.
# VDD! only reaches the band next to the pin edge (47 um, 38.8 um on the single-port macro), so the first VDD
# strap lies in that band, whole.
set sram_current [expr {1.25 * 2 * 47.6e-12 * 116.64e6 / 1.2 * 1e3}]
set sram_pitch 50.0
set sram_straps 4
# The Via4 arrays set the width, not the Metal5. Next to a TopMetal1 strap one array carries up to 0.61 mA at
# 1.25 times the peak, against 0.4 mA per um2 of its cut area. A 5 um strap lands 10 rows of cuts on each pin
# that it crosses (90 on a 4.42 um pin, 0.78 mA at 60%).
set sram_strap_width [expr {max(5.0, ceil(2 * $sram_current / $sram_straps / $limit(Metal5)) / 2.0)}]
set sram_spacing [expr {$sram_pitch / 2 - $sram_strap_width}]
puts [format "PDN SRAM straps %.1f um, %.1f mA a macro" $sram_strap_width $sram_current]
foreach orientation {R0 MX} offset {10.0 60.0} {
    define_pdn_grid -macro -name sram_$orientation -voltage_domains CORE -orient $orientation \
        -cells $sram_masters -halo 2.0 -grid_over_boundary
    add_pdn_stripe -grid sram_$orientation -layer Metal5 -width $sram_strap_width -pitch $sram_pitch \
        -spacing $sram_spacing -offset [expr {$offset - $sram_strap_width / 2}]
    add_pdn_connect -grid sram_$orientation -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orientation -layers {Metal5 TopMetal1}
}

# SENSOR
set sensor_layer {}
foreach mterm [[[ord::get_db] findMaster $sensor_master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend sensor_layer [[$box getTechLayer] getName] }
        }
    }
}
set sensor_layer [lsort -unique $sensor_layer]
if {[llength $sensor_layer] == 1 && $sensor_layer ne "TopMetal1"} {
    define_pdn_grid -macro -name sensor -voltage_domains CORE -cells $sensor_master -halo 2.0 -grid_over_boundary
    add_pdn_connect -grid sensor -layers [list $sensor_layer TopMetal1]
}

pdngen
source flow/pdn_sram_vias.tcl

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $flow_dir/5_pdn.odb
