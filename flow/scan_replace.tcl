# Scan flip-flops in place of plain ones; clock gates' test enables on scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]

# The clock controllers' own registers stay plain, because they make the shift clock
set ::scan_excluded {u_occ_dsp.* u_occ_mem.*}

proc scan_excluded {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Flip-flops
set replaced 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix base]} {
        continue
    }
    if {[scan_excluded $inst]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster ${prefix}s$base]
    if {$scan_master eq "NULL"} {
        error "[$inst getName]: [$master getName] has no scan flip-flop"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr replaced
}

# Clock gates from synthesis carry a tie on SCE; the hand-instantiated ones already have scan_en
set retied 0
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || [scan_excluded $inst]} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_cell} {
        error "[$inst getName]: SCE is driven by neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
}

puts "Scan: $replaced flip-flops replaced, $kept kept in the clock controllers, $retied clock gates on scan_en"
