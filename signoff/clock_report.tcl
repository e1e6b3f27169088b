# Run by signoff/clock_report.py, one corner per session. Prints one
# FIGURE line per measured value and one SINK line per capture flop.

set corner $::env(CLOCK_CORNER)
set views $::env(CLOCK_VIEWS)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_names {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# DESIGN AND CORNER
read_db $::env(CLOCK_DB)
if {$corner eq "ss"} {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach name $sram_names {
        read_liberty $views/${name}_TT_1p8V_25C.lib
    }
} else {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach name $sram_names {
        read_liberty $views/${name}_TT_1p8V_25C_fast.lib
    }
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

proc figure {name value} {
    puts [format "FIGURE %s %.4f" $name $value]
}

proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early {pin} {
    return [get_property $pin arrival_min_rise]
}

proc is_buffer {master_name} {
    return [regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master_name]
}

# TREE PRESENT
# A clock whose port still drives registers directly has no tree. Antenna
# diodes on the port net are no sinks of the clock.
set block [ord::get_db_block]
foreach clock_name {clk_core clk_adc clk_ring} {
    set net [[$block findBTerm $clock_name] getNet]
    set direct 0
    set buffers 0
    set diodes 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match *__diode_* [$master getName]]} {
            incr diodes
        } elseif {![$iterm isInputSignal]} {
            continue
        } elseif {[is_buffer [$master getName]]} {
            incr buffers
        } else {
            incr direct
        }
    }
    puts "TREE $clock_name port_buffers $buffers port_sinks $direct port_diodes $diodes"
}

# CLK_CORE
# Sinks are register and SRAM clock pins; clock gates are part of the tree.
set flop_times {}
set sram_times {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {dlclkp} $master_name]} {
        continue
    }
    if {[regexp {sky130_sram} $master_name]} {
        lappend sram_times [late $pin]
        puts [format "SRAM %s %.4f" [get_full_name $pin] [late $pin]]
    } else {
        lappend flop_times [late $pin]
    }
}
set all_times [concat $flop_times $sram_times]
figure core_sinks [llength $all_times]
figure core_srams [llength $sram_times]
figure core_insertion_ns [tcl::mathfunc::max {*}$all_times]
figure core_earliest_ns [tcl::mathfunc::min {*}$all_times]
figure core_skew_ns [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
figure core_flop_skew_ns [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
set flop_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flop_times]] / [llength $flop_times]}]
figure core_flop_mean_ns $flop_mean
if {[llength $sram_times]} {
    figure core_sram_offset_ns [expr {[tcl::mathfunc::max {*}[lmap time $sram_times {expr {abs($time - $flop_mean)}}]]}]
}

# CLOCK GATE TEST ENABLES
# Every gate's SCE must come from scan_en, through buffers at most.
set gates 0
set held 0
foreach inst [$block getInsts] {
    if {![regexp {sdlclkp} [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SCE] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
            incr held
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
figure gates $gates
figure gates_on_scan_en $held

# Input pins that a port reaches through buffers
proc data_ends {block port_name} {
    set ends {}
    set nets [list [[$block findBTerm $port_name] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match *__diode_* [[$inst getMaster] getName]]} {
                continue
            } elseif {[is_buffer [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $ends
}

# CLK_ADC CAPTURE
# Capture skew of a bit is its pin-to-D delay minus its pin-to-CK delay,
# taken from late arrivals and again from early arrivals.
set capture_late {}
set capture_early {}
set lane_late [dict create]
set lane_early [dict create]
set capture_found 0
foreach lane {adc_even adc_odd} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set port [sta::find_pin "${lane}\[$bit\]"]
        set ends [data_ends $block "${lane}\[$bit\]"]
        if {[llength $ends] != 1} {
            puts "ERROR ${lane}\[$bit\] reaches [llength $ends] pins beyond its buffers"
            continue
        }
        set data [get_pins [lindex $ends 0]]
        set flop [get_cells -of_objects $data]
        if {![string match u_adc_capture/* [get_full_name $flop]]} {
            puts "ERROR ${lane}\[$bit\] ends at [get_full_name $data], not in u_adc_capture"
            continue
        }
        set clock_pin [get_pins -of_objects $flop -filter "direction == input && is_clock"]
        if {[llength $clock_pin] != 1} {
            set clock_pin [get_pins [get_full_name $flop]/CLK]
        }
        set data_late [tcl::mathfunc::max [expr {[get_property $data arrival_max_rise] - [get_property $port arrival_max_rise]}] \
            [expr {[get_property $data arrival_max_fall] - [get_property $port arrival_max_fall]}]]
        set data_early [tcl::mathfunc::min [expr {[get_property $data arrival_min_rise] - [get_property $port arrival_min_rise]}] \
            [expr {[get_property $data arrival_min_fall] - [get_property $port arrival_min_fall]}]]
        set clock_late [late $clock_pin]
        set clock_early [early $clock_pin]
        incr capture_found
        dict lappend lane_late $lane [expr {$data_late - $clock_late}]
        dict lappend lane_early $lane [expr {$data_early - $clock_early}]
        lappend capture_late $clock_late
        lappend capture_early $clock_early
        puts [format "SINK %s\[%d\] %s data %.4f %.4f clock %.4f %.4f setup %.4f hold %.4f" $lane $bit \
            [get_full_name $flop] $data_early $data_late $clock_early $clock_late \
            [get_property $data slack_max] [get_property $data slack_min]]
    }
}
figure capture_flops $capture_found
if {$capture_found} {
    figure adc_insertion_ns [tcl::mathfunc::max {*}$capture_late]
    figure adc_earliest_ns [tcl::mathfunc::min {*}$capture_early]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

foreach lane {adc_even adc_odd} {
    if {[dict exists $lane_late $lane]} {
        figure ${lane}_skew_ns [tcl::mathfunc::max [spread [dict get $lane_late $lane]] [spread [dict get $lane_early $lane]]]
    }
}
if {$capture_found} {
    set all_late [concat {*}[dict values $lane_late]]
    set all_early [concat {*}[dict values $lane_early]]
    figure lane_to_lane_skew_ns [tcl::mathfunc::max [spread $all_late] [spread $all_early]]
}

# CLK_ADC AND CLK_RING SPREAD
foreach clock_name {clk_adc clk_ring} {
    set times [lmap pin [all_registers -clock $clock_name -clock_pins] {late $pin}]
    figure ${clock_name}_insertion_ns [tcl::mathfunc::max {*}$times]
    figure ${clock_name}_skew_ns [spread $times]
}
puts "DONE"
