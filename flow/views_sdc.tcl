set mode $::env(VIEW_MODE)
set project $::env(PROJECT_DIR)
set sdc_path $::env(VIEW_SDC)
set out_file $::env(VIEW_OUT)/pollux_prml_$mode.sdc
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# NAMES AS SIGN-OFF READS THEM
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# REASONS
# Each exception command is recorded with the comment above its line in the
# project SDC. Section labels in capitals are not reasons.
set sdc_lines [split [read [set handle [open $project/$sdc_path]]] \n]
close $handle
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense}
set calls {}

proc reason_at {line} {
    set reason {}
    set text [lindex $::sdc_lines [expr {$line - 1}]]
    if {[regexp {;\s*#\s*(.*)$} $text -> trailing]} {
        lappend reason $trailing
    }
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        if {![regexp {^\s*#\s?(.*)$} [lindex $::sdc_lines $at] -> comment]} {
            break
        }
        if {[regexp {^[A-Z0-9 ,/-]+$} $comment]} {
            continue
        }
        set reason [linsert $reason 0 $comment]
    }
    return $reason
}

# Object handles become kind:name, as the written file names them
proc object_words {word} {
    set names {}
    foreach element $word {
        if {![regexp {^_[0-9a-f]+_p_(\S+)$} $element -> type]} {
            return [list $word]
        }
        switch -glob -- $type {
            *Clock { lappend names clock:[get_name $element] }
            *LibertyCell { lappend names lib_cell:[get_full_name $element] }
            *Port { lappend names port:[get_full_name $element] }
            *Pin { lappend names pin:[get_full_name $element] }
            *Instance { lappend names cell:[get_full_name $element] }
            *Net { lappend names net:[get_full_name $element] }
            default { error "views_sdc.tcl: no name for an object of type $type" }
        }
    }
    return [list $names]
}

foreach command $exception_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::views_real_$command
    proc ::$command {args} [format {
        set frame [info frame -1]
        if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne [file normalize $::project/$::sdc_path]} {
            error "views_sdc.tcl: %1$s called from outside $::sdc_path"
        }
        set words {}
        foreach word $args {
            lappend words {*}[object_words $word]
        }
        lappend ::calls [list %1$s $words [reason_at [dict get $frame line]] [dict get $frame line]]
        uplevel 1 [list ::views_real_%1$s {*}$args]
    } $command]
}

# The timer's own line lookup reads each calling command as a list, which the
# text of a wrapped call need not be
proc ::sta::sdc_file_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            return [dict get $frame line]
        }
    }
    return 1
}

# MODE
# As in sign-off, the parasitics come before the SDC, since they move the
# mean clock arrival and so the choice of reference pins. The SDC is sourced
# from the project's root after the clock tree.
sta::set_path_divider |
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $project
uplevel #0 [list source $sdc_path]

set written_file $::env(VIEW_OUT)/pollux_prml_$mode.written.sdc
write_sdc -no_timestamp -digits 6 $written_file
set written [read [set handle [open $written_file]]]
close $handle
file delete $written_file

# MATCHING
# A written exception may merge several calls (write_sdc joins those with a
# common end), so a call matches a statement whose objects include its own.
set key_options {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through
    -comment -group -name}

proc signature {words} {
    set flags {}
    set keys [dict create]
    set values {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word in $::key_options} {
            incr at
            dict lappend keys $word {*}[lindex $words $at]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } elseif {[llength $word] && [regexp {^[a-z_]+:} [lindex $word 0]]} {
            dict lappend keys objects {*}$word
        } elseif {[string is double -strict $word]} {
            lappend values [expr {double($word)}]
        } else {
            lappend values $word
        }
    }
    return [list [lsort $flags] $keys $values]
}

proc covers {statement call} {
    lassign $statement statement_flags statement_keys statement_values
    lassign $call call_flags call_keys call_values
    if {$statement_flags ne $call_flags || $statement_values ne $call_values} {
        return 0
    }
    if {[lsort [dict keys $statement_keys]] ne [lsort [dict keys $call_keys]]} {
        return 0
    }
    dict for {key names} $call_keys {
        foreach name $names {
            if {$name ni [dict get $statement_keys $key]} {
                return 0
            }
        }
    }
    return 1
}

set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells} {
    set singular [string trimright $kind s]
    $reader eval [list proc get_$kind {args} "return \[lmap name \[lindex \$args end\] {string cat $singular: \$name}\]"]
}
foreach command $exception_commands {
    $reader eval [list proc $command {args} {return $args}]
}

# OUTPUT
set output {}
set statement ""
set used {}
foreach line [split $written \n] {
    append statement $line
    if {[string index $line end] eq "\\"} {
        append statement \n
        continue
    }
    set text $statement
    set statement ""
    if {[regexp {^#|^\s*$} $text]} {
        continue
    }
    set command [lindex [split [string trim $text]] 0]
    if {$command in $exception_commands} {
        set found [signature [$reader eval $text]]
        set reasons {}
        foreach call $calls {
            lassign $call called words reason line
            if {$called eq $command && [covers $found [signature $words]]} {
                dict set used $line 1
                if {![llength $reason]} {
                    error "views_sdc.tcl: $command at $sdc_path:$line has no comment above it"
                }
                if {$reason ni $reasons} {
                    lappend reasons $reason
                }
            }
        }
        if {![llength $reasons]} {
            error "views_sdc.tcl: no call of the project SDC gives the written line: $text"
        }
        foreach reason $reasons {
            foreach comment $reason {
                lappend output "# $comment"
            }
        }
    }

    # The library names of the SRAM views differ between corners and kits
    regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
    lappend output $text
}
foreach call $calls {
    if {![dict exists $used [lindex $call 3]]} {
        error "views_sdc.tcl: [lindex $call 0] at $sdc_path:[lindex $call 3] is missing from the written constraints"
    }
}

set handle [open $out_file w]
puts $handle "# pollux_prml, mode $mode. Written by flow/views_sdc.tcl from $sdc_path"
puts $handle "# on [string map [list $project/ {}] $::env(VIEW_DB)], with the slow corner's Liberty and"
puts $handle "# parasitics. Port delays count from the named register clock pins, each"
puts $handle "# nearest its clock's mean arrival at the slow corner."
puts $handle "set_units -time ns -capacitance pF"
puts $handle [join $output \n]
close $handle
puts "views_sdc.tcl: $out_file, [llength $calls] exception calls"
