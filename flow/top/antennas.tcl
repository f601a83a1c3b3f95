source $::env(PROJECT_DIR)/flow/common/power_recovery.tcl

# SLEW AFTER HOLD REPAIR
# Hold repair on the global routes runs after the last slew repair, and one of
# its buffers drove 570 um of wire at 1.7 ns. Slews are repaired once more.
global_route -start_incremental
source [file join [file dirname [info script]] clock_trim.tcl]
repair_design -slew_margin $::env(SLEW_MARGIN)

# PARTITION CLOCK PINS
# The partition's abstract gives its clock pin a gate area on met4 only, so
# the router's antenna check leaves out the top's met3 run to that pin, which
# sign-off's check holds to the side-area ratio (550 against 400 at U0 in
# r5). Each partition clock pin gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "column_module"} {
        continue
    }
    set pin [$inst findITerm I_core_clk]
    lassign [$pin getAvgXY] found x y
    if {!$found || [$pin getNet] eq "NULL"} {
        error "antennas: [$inst getName]/I_core_clk has no placed pin or no net"
    }
    set diode [odb::dbInst_create $block $diode_master "clock_pin_diode_[$inst getName]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$pin getNet]
    incr diodes
}
if {$diodes != 4} {
    error "antennas: $diodes partition clock pins found, 4 expected"
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# ANTENNAS
# The 30% margin covers detailed routes that run longer than the global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
