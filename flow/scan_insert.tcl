# Scan flip-flops on the synthesized database, before any stage reads the constraints, so that every exception
# that names a register's pin still finds it: a register replaced after the constraints are read drops out of them
read_db $::env(SCAN_DB)
source [file join [file dirname [info script]] scan_replace.tcl]
write_db $::env(SCAN_DB)
