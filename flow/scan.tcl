# =============================================================================
# scan.tcl: scan flop replacement and test enables
# =============================================================================

source flow/common.tcl
load_stage 2_2_macros

# Flops are replaced before the power grid, because scan_replace crashes on
# this kit once the grid exists.
scan_replace

# =============================================================================
# Test enables
# =============================================================================

# Every scan flop and clock gate takes scan_en. Chains are stitched by
# location after placement, so the scan data inputs stay open until then.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
    } elseif {$master eq $clock_gate_cell} {
        incr gates
    } else {
        continue
    }
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $scan_enable
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_lo 0]} continue
    set net [[$inst findITerm [lindex $tie_lo 1]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

utl::info FLW 20 "scan_en drives $flops scan flops and $gates clock gates"

save_stage 2_3_scan
