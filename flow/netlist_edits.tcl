# Netlist helpers shared by the scan stages

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# A net left with nothing to drive goes, with its buffer, inverter or tie
# cell, back along that cell's inputs
proc remove_dead {net} {
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] > 1} return
    set driver [driver_of $net]
    set inputs {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead $input
    }
}
