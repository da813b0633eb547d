# Clock roots beside their pins: the cells between a clock pin and its tree (a clock
# controller's own registers, gates and OR, or the hclk mux) are fixed next to the pin
# for global placement, so the tree starts where the clock enters. They are freed again
# after global placement and legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

proc clock_root_cells {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set cells {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst in $cells} {
                continue
            }
            lappend cells $inst
            # Registers end the path; other cells lead on while their output is not yet the tree
            if {[string match *__*df* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [llength [$next getITerms]] <= 5} {
                    lappend nets $next
                }
            }
        }
    }

    # Clock gates that feed those cells alone, such as a controller's test clock gate
    foreach inst $cells {
        if {[string match *__*df* [[$inst getMaster] getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            set net [$input getNet]
            if {![$input isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match *clkp* [[[$driver getInst] getMaster] getName]]
                && [$driver getInst] ni $cells} {
                lappend cells [$driver getInst]
            }
        }
    }
    return $cells
}

# Four cells to a row, 8 um apart, from the core edge nearest the pin
foreach {port side} {clk_dsp west clk_mem east hclk south} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set cells [clock_root_cells $port]
    set step [expr {8 * $dbu}]
    set index 0
    foreach inst $cells {
        set column [expr {$index % 4}]
        set row [expr {$index / 4 - 1}]
        switch $side {
            west {
                set x [expr {[$core xMin] + $step / 2 + $column * $step}]
                set y [expr {$pin_y + $row * $row_height}]
            }
            east {
                set x [expr {[$core xMax] - $step - $column * $step}]
                set y [expr {$pin_y + $row * $row_height}]
            }
            south {
                set x [expr {$pin_x + ($column - 2) * $step}]
                set y [expr {[$core yMin] + ($row + 1) * $row_height}]
            }
        }
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "Clock root of $port: [llength $cells] cells fixed at the $side pin"
}
