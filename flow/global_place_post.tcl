# After global placement: the clock roots join legalization, then the chains are stitched
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# The partial blockages over the outer strips have done their work. The legalizer treats any
# blockage as full, so it would have to move the cells left there out of reach.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source $::env(LTEM_FLOW)/scan_stitch.tcl
