# Every flop becomes its scan twin (sdfxtp for dfxtp and so on), except the
# first stage of a synchronizer, which must not start or end a chain.
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

proc is_synchronizer_first_stage {inst} {
    return [string match */stage1* [$inst getName]]
}

proc scan_candidates {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[is_synchronizer_first_stage $inst]} {
            continue
        }
        set twin [scan_twin [$inst getMaster]]
        if {$twin ne ""} {
            lappend found [list $inst $twin]
        }
    }
    return $found
}

proc is_scan_flop {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A A_N} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}
