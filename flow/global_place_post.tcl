# After global placement: the clock roots join legalization, then the chains are stitched
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

source $::env(LTEM_FLOW)/scan_stitch.tcl
