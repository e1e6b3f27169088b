source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
if {![string is double -strict [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : ""}]]} {
    utl::error FLW 946 "eco_electrical.tcl: ECO_ANTENNA_MARGIN is not set to a number"
}

# PARASITICS
# Diodes that the antenna repairs add after the last repair load their nets,
# so slew and capacitance are repaired once more on sign-off's maximum-RC
# extraction, and hold on its minimum-RC one.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF_MIN)
report_check_types -max_slew -max_capacitance -max_fanout -violators
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# CLOCK LEAVES
# A clk_core leaf whose registers lie far apart sees too much slew at its
# clock pins. Each leaf over 0.20 ns at ss is split in two along the longer
# side of its registers. The half farther from the leaf buffer goes to a
# second leaf buffer on the same feed, and each buffer is placed amid its
# own half: a buffer left where it was had kept registers 400 um away.
source $::env(FLOW_DIR)/eco_limits.tcl
set split_nets [dict create]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set slow_leaves [slow_clock_leaves 0.20]

# Diodes that an earlier round put on a slow leaf's and its feed's wires
# would hold them out to where those wires ran (a split leaf's net kept
# eight diodes 420 um from its two registers). They move to the leaf
# buffer, and both nets are routed again, also for a leaf of one register,
# which is not split. The antenna repair after routing puts in what the new
# wires need. Destroyed instead, they crashed that repair (signal 11 in
# setDiodeLoc), even when destroyed before the incremental route started.
set leaf_diodes [dict create]
foreach leaf $slow_leaves {
    lassign $leaf net worst
    set diodes {}
    set feed [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    foreach diode_net [list $net $feed] {
        foreach iterm [$diode_net getITerms] {
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend diodes [$iterm getInst]
            }
        }
    }
    dict set leaf_diodes [$net getName] [lsort -unique $diodes]
    dict set split_nets [$feed getName] $feed
    dict set split_nets [$net getName] $net
}
proc move_diodes {diodes x y} {
    foreach diode $diodes {
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    }
}
remove_fillers
global_route -start_incremental

foreach leaf $slow_leaves {
    lassign $leaf net worst
    set name [$net getName]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    set driver [[$net getFirstOutput] getInst]
    if {[llength $sinks] < 2} {
        move_diodes [dict get $leaf_diodes $name] {*}[$driver getLocation]
        continue
    }
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}}} $axis] $sinks]
    set halves [list [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]] \
        [lrange $ordered [expr {[llength $ordered] / 2}] end]]
    lassign [$driver getLocation] driver_x driver_y
    set centres {}
    foreach half $halves {
        set sum_x 0
        set sum_y 0
        foreach iterm $half {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]]
    }
    set distances [lmap centre $centres {
        expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}}]
    set far_side [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
    set far [lindex $halves $far_side]
    lassign [lindex $centres $far_side] leaf_x leaf_y
    lassign [lindex $centres [expr {1 - $far_side}]] near_x near_y
    $driver setLocation $near_x $near_y
    $driver setPlacementStatus PLACED
    move_diodes [dict get $leaf_diodes $name] $near_x $near_y
    set feed [[$driver findITerm A] getNet]

    set leaf_name [$driver getName]_split
    for {set count 2} {[$block findInst $leaf_name] ne "NULL" || [$block findNet ${leaf_name}_clock] ne "NULL"} {incr count} {
        set leaf_name [$driver getName]_split$count
    }

    # The new leaf gets its own copy of the delay cells ahead of the old one.
    # Hung on a clkbuf_2 delay cell beside the old leaf, a split leaf slowed
    # that cell from 0.20 to 0.59 ns, and the branch's other half came 0.6 ns
    # earlier.
    # The old leaf's own delay cells go with it, the copies that an earlier
    # split gave a new leaf too. Left behind, a clkbuf_2 drove 245 um of
    # wire to its moved leaf and made that leaf 0.23 ns later than any other,
    # and a copy left behind drove 542 um and made its leaf 1.35 ns later.
    set delays {}
    while {[set upstream [$feed getFirstOutput]] ne "NULL" && ([string match clk_core_balance_* [[$upstream getInst] getName]]
            || [string match *_split*_delay* [[$upstream getInst] getName]])} {
        set delays [linsert $delays 0 [[[$upstream getInst] getMaster] getName]]
        [$upstream getInst] setLocation $near_x $near_y
        [$upstream getInst] setPlacementStatus PLACED
        set feed [[[$upstream getInst] findITerm A] getNet]
    }
    set index 0
    foreach master_name $delays {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${leaf_name}_delay[incr index]]
        $delay setLocation $leaf_x $leaf_y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${leaf_name}_delay${index}_net]
        $feed setSigType CLOCK
        [$delay findITerm X] connect $feed
        dict set split_nets [$feed getName] $feed
    }
    set leaf [odb::dbInst_create $block $leaf_master $leaf_name]
    $leaf setLocation $leaf_x $leaf_y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $feed
    set leaf_net [odb::dbNet_create $block ${leaf_name}_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    dict set split_nets $name $net
    puts [format "eco_electrical.tcl: %s split, %.3f ns at ss, %d of %d registers moved, %d delay cells copied" $name \
        $worst [llength $far] [llength $sinks] [llength $delays]]
}
global_connect

# A net that this round routes again is judged on its new wires by the next
# check, so the margin only covers the estimate of the new buffers' wires
repair_design -slew_margin 5 -cap_margin 5 -verbose

# SRAM outputs over their load limit get a buffer at the pin
set macro_buffers 0
foreach miss [macro_load_misses 5] {
    lassign $miss name net load limit
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [get_pins $name]] -location [list $x $y] \
        -buffer_name eco_sram_out_[incr macro_buffers]
    puts [format "eco_electrical.tcl: %s drove %.2f fF against %.2f, buffered" $name [expr {$load * 1000}] [expr {$limit * 1000}]]
}
# An output port over its slew limit gets a buffer halfway along its net,
# between the net's driver and the pin: each half then carries half the wire.
set port_buffers 0
foreach miss [port_slew_misses] {
    lassign $miss name net slew limit
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 945 "eco_electrical.tcl: port $name has no driver"
    }
    set from [$driver getBBox]
    set from_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set to [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $units}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $units}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [get_nets -of_objects [get_pins $from_pin]] -location [list $x $y] \
        -buffer_name eco_port_buffer_[incr port_buffers]
    puts [format "eco_electrical.tcl: port %s at %.2f ns against %.2f, buffered at (%.1f, %.1f) um" $name $slew $limit $x $y]
}
# An SRAM input over its slew limit gets a buffer halfway between the net's
# driver and the pin, for the reason above.
set macro_input_buffers 0
foreach miss [macro_input_slew_misses] {
    lassign $miss name net slew limit
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 946 "eco_electrical.tcl: the net of $name has no driver"
    }
    set from [$driver getBBox]
    set to [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $units}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $units}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name eco_sram_in_[incr macro_input_buffers]
    puts [format "eco_electrical.tcl: %s at %.2f ns against %.2f, buffered at (%.1f, %.1f) um" $name $slew $limit $x $y]
}
if {$hold < 0.02} {
    repair_timing -hold -hold_margin 0.03 -verbose
}

# Only new and resized cells move, and the tie cells, whose padding the
# legalizer may restore. A legalizer that shifts untouched cells leaves pins
# whose wires are rerouted without an access point (DRT-1231 on a flop's
# RESET_B beside a new leaf buffer).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list {*}[$inst getLocation] $master_name]
        && $master_name ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a new, moved or resized cell is routed again
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *__fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
set changed [dict merge $changed $split_nets]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_electrical.tcl: [dict size $changed] nets to route again"

# A pin of a cell whose other pins are routed again can find no access point
# among the wires already there (DRT-1231), on a net that the round did not
# touch. The session then lists that net and stops, and the next attempt of
# the round routes it again too.
set reroute {}
if {[file exists $::env(ECO_REROUTE)]} {
    set channel [open $::env(ECO_REROUTE)]
    set reroute [split [string trim [read $channel]] "\n"]
    close $channel
}
foreach name $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco_electrical.tcl: $name routed again, listed by an earlier attempt"
    }
}
global_route -end_incremental

# Rerouted nets can break the antenna rule again (three nets after R10's first
# rounds, at ratios up to 631 against 400), so diodes go in after the router
# and it runs again, three times at most, as the flow's own routing step does
# ECO_ANTENNA_MARGIN (percent) is the configuration's margin on the ratio for
# that repair, which judges every net of the design on its detailed wires
if {[catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas -iterations 5 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    }
} message]} {
    flush stdout
    after 1000
    set channel [open $::env(ECO_LOG)]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set added 0
    foreach {line pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set name [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getName]
        if {[lsearch -exact $reroute $name] < 0} {
            lappend reroute $name
            incr added
        }
    }
    if {$added} {
        set channel [open $::env(ECO_REROUTE) w]
        puts $channel [join $reroute "\n"]
        close $channel
        puts "eco_electrical.tcl: $added nets without pin access listed for the next attempt"
    }
    error $message
}

# ANTENNAS AND FILL
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
