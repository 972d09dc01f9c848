# A staircase of four short Metal2 jogs on one gated clock of the register port, at the default width, as the
# detailed router drew it in a rebuild of release 1.3 on another machine of the same kind (its trunk step kept all
# four narrow for notches 0.08 to 0.18 um wide). Sourced on a routed database before the trunk step
# (flow/trunk_test.tcl), it adds the four jogs to the net as paths of their own, centre lines in database units.
set staircase_net {clknet_0_u_core.u_regs.g_kind\[0\].g_group\[1\].u_word.u_gate.gated_clk}
set staircase {
    {1247520 2145005 1247520 2145780}
    {1247520 2145780 1248000 2145780}
    {1248000 2145780 1248000 2145360}
    {1248000 2145360 1248480 2145360}
}
set net [[ord::get_db_block] findNet $staircase_net]
if {$net eq "NULL"} { error "STAIRCASE net $staircase_net not found" }
set metal2 [[ord::get_db_tech] findLayer Metal2]
set paths [decode_wire [$net getWire]]
foreach jog $staircase {
    lassign $jog x1 y1 x2 y2
    lappend paths [list [list PATH $metal2 [lindex $paths 0 0 2]] NULL [list [list POINT jog_$x1$y1 $x1 $y1 {}] [list POINT jog_$x2$y2 $x2 $y2 {}]]]
}
encode_wire [$net getWire] $paths {}
puts "STAIRCASE [llength $staircase] Metal2 jogs added to $staircase_net"
