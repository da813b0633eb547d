# Cell and wire delays of the database for the SDF trigger run
read_db $::env(NETSIM_DB)
read_liberty $::env(NETSIM_LIBERTY)
set constraints [file rootname $::env(NETSIM_DB)].sdc
if {[file exists $constraints]} {
    read_sdc $constraints
}

# Routed parasitics where the flow wrote them, else estimates from placement
set parasitics [file rootname $::env(NETSIM_DB)].spef
if {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

write_sdf -divider . -no_timestamp -digits 4 $::env(NETSIM_SDF)
