# The trunk step's widening alone (flow/trunk.tcl), on a routed database, with an optional perturbation sourced
# first (PERTURB, from tests/cases/trunk). Its kept pieces go to TEST_OUT/trunk_kept.txt; the database is not
# written. Called by make test-trunk-notch.
source flow/common.tcl
source flow/trunk_wire.tcl
load_design $::env(INPUT_DB) $slow_corner
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(PERTURB) ne ""} { source $::env(PERTURB) }
set report_dir $::env(TEST_OUT)
source $::env(TRUNK_SCRIPT)
# A version of the step without fills (TRUNK_TEST_SCRIPT) leaves no net_fills.
if {![info exists net_fills]} { set net_fills {} }
dict for {net boxes} $net_fills {
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        puts [format "FILL %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] [$layer getName] \
            {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::dbu_to_microns $value }]]
    }
}
