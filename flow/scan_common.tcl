proc synchronizer_first_stage {inst root} {
    if {[regexp {stage1} [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        set driver_clock [[$driver getInst] findITerm CLK]
        if {[clock_root $driver_clock] ne $root} {
            return 1
        }
    }
    return 0
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}
