# laypnr script: a stage's netlist, without the cells that carry no signal (taps, fill)

read_db $::env(STAGE_DB)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
