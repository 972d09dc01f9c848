#!/bin/sh
# ECO rounds on the routed database, each on parasitics extracted from its input in a session of its own, then the
# electrical check at every corner. Called by make with FLOW_DIR, THREADS and OPENROAD set.
set -e
logs=$FLOW_DIR/logs
slow=slow_1p08V_125C
typ=typ_1p20V_25C
fast=fast_1p32V_m40C
number=0

# digest STAGE LOG: the stage's digest (flow/digest.tcl) into its log and reports/digest_STAGE.txt.
digest() {
    CHECKED_DB=$FLOW_DIR/$1.odb STAGE=$1 openroad -no_init -threads 1 -exit flow/digest.tcl > $logs/digest_$1.log 2>&1 \
        || { tail -5 $logs/digest_$1.log; exit 1; }
    grep '^DIGEST' $logs/digest_$1.log | tee -a $logs/$2.log > $FLOW_DIR/reports/digest_$1.txt
    cat $FLOW_DIR/reports/digest_$1.txt
}

# TRUNK
# The trunk's narrow pieces and patches are widened, and the nets within its rule's spacing routed again around it.
CORNER=$slow INPUT_DB=$FLOW_DIR/9_route.odb OUTPUT_DB=$FLOW_DIR/10_0_trunk.odb \
    $OPENROAD flow/trunk_clear.tcl > $logs/10_0_trunk.log 2>&1 || { tail -20 $logs/10_0_trunk.log; exit 1; }
grep -h '^TRUNK' $logs/10_0_trunk.log
digest 10_0_trunk 10_0_trunk
# A piece kept narrow (reports/trunk_kept.txt) would fail the clock-trunk check at sign-off, and no later step
# widens it, so the flow stops here.
test -s $FLOW_DIR/reports/trunk_kept.txt || { echo "TRUNK reports/trunk_kept.txt not written; stopped"; exit 1; }
kept=$(($(grep -c . $FLOW_DIR/reports/trunk_kept.txt || true) - 1))
if [ "$kept" -ne 0 ]; then
    echo "TRUNK $kept pieces kept narrow (reports/trunk_kept.txt): the clock-trunk check would fail; stopped"
    exit 1
fi
input=10_0_trunk.odb

# round CORNER MODE REPAIRS: extract the input at the corner, repair, route again where anything changed.
round() {
    number=$((number + 1))
    name=10_${number}_eco_$2_$1
    CORNER=$1 INPUT_DB=$FLOW_DIR/$input SPEF=$FLOW_DIR/$name.spef \
        $OPENROAD flow/extract.tcl > $logs/${name}_extract.log 2>&1 || { tail -20 $logs/${name}_extract.log; exit 1; }
    CORNER=$1 MODE=$2 REPAIRS="$3" ROUND=$number INPUT_DB=$FLOW_DIR/$input OUTPUT_DB=$FLOW_DIR/$name.odb SPEF=$FLOW_DIR/$name.spef \
        $OPENROAD flow/eco.tcl > $logs/$name.log 2>&1 || { tail -20 $logs/$name.log; exit 1; }
    grep -h '^ECO' $logs/$name.log
    digest $name $name
    input=$name.odb
}

# Setup, hold and the electrical limits at the slow corner, where setup binds; hold at the fast corner, in
# function and then in shift mode for the scan inputs; the limits in shift mode at the slow corner, where a scan
# net's load counts (s28: a hold buffer's 306 fF toward a flop 730 um away); the limits at the fast and typical
# corners, where the SRAM inputs allow less slew; the slow corner again for what the later rounds cost it.
round $slow func "design setup hold"
round $fast func "design hold"
round $fast shift "hold"
round $slow shift "design"
round $typ func "design"
round $slow func "design setup hold"
round $fast func "design hold"

# Routing in the rounds above can leave a slow-corner miss after their last look at it (s06: an SRAM address
# behind a slow fanout buffer chain, and an SRAM output whose net grew). Up to two more slow rounds repair what
# the routed database shows, and stop once one finds nothing.
for extra in 1 2; do
    round $slow func "design setup"
    if grep -q 'nothing to repair' $logs/$name.log; then break; fi
done

# ROUTING
# Markers that a round leaves against the trunk's obstructions are repaired in a session of its own
# (flow/trunk_route.tcl).
number=$((number + 1))
name=10_${number}_route
CORNER=$slow INPUT_DB=$FLOW_DIR/$input OUTPUT_DB=$FLOW_DIR/$name.odb \
    $OPENROAD flow/trunk_route.tcl > $logs/$name.log 2>&1 || { tail -20 $logs/$name.log; exit 1; }
grep -h '^ROUTE\|^TRUNK_ROUTE' $logs/$name.log
digest $name $name
cp $FLOW_DIR/$name.odb $FLOW_DIR/10_eco.odb

# CHECK
# Slew, capacitance and fanout at all three corners, on parasitics freshly extracted from the result.
for corner in $slow $typ $fast; do
    CORNER=$corner INPUT_DB=$FLOW_DIR/10_eco.odb SPEF=$FLOW_DIR/reports/eco_check_$corner.spef \
        $OPENROAD flow/extract.tcl > $logs/10_check_${corner}_extract.log 2>&1 || { tail -20 $logs/10_check_${corner}_extract.log; exit 1; }
    CORNER=$corner MODE=func REPAIRS=check ROUND=check INPUT_DB=$FLOW_DIR/10_eco.odb OUTPUT_DB=/dev/null SPEF=$FLOW_DIR/reports/eco_check_$corner.spef \
        $OPENROAD flow/eco.tcl > $logs/10_check_$corner.log 2>&1 || { tail -20 $logs/10_check_$corner.log; exit 1; }
    grep -h '^ECO' $logs/10_check_$corner.log
done
CORNER=$slow MODE=shift REPAIRS=check ROUND=check INPUT_DB=$FLOW_DIR/10_eco.odb OUTPUT_DB=/dev/null \
    SPEF=$FLOW_DIR/reports/eco_check_$slow.spef $OPENROAD flow/eco.tcl > $logs/10_check_shift_$slow.log 2>&1 \
    || { tail -20 $logs/10_check_shift_$slow.log; exit 1; }
grep -h '^ECO' $logs/10_check_shift_$slow.log
