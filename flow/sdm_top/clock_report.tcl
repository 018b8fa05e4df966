# ------------------------------------------------------------------------------
# clock_report.tcl    Flat clock insertion and skew at one corner
# ------------------------------------------------------------------------------

# Usage: the flow's run target with CORNERS=slow or fast and CLOCK_ODB set

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set corner [lindex $::env(CORNERS) 0]

# Functional constraints, as in sign-off
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted or estimated parasitics
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ==============================================================================
# Tile insertion from its view
# ==============================================================================

# Clock tree path bounds
set tile_lib [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *sdm_tile*]
set text [read [open $tile_lib]]
regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_min
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_max

# ==============================================================================
# Arrivals
# ==============================================================================

# Rising arrivals by clock (ps)
proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock path_corner edge
        if {$edge eq "rise"} {
            dict set found $clock [expr {$time * 1e12}]
        }
    }
    return $found
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Early, late and middle arrivals
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {![regexp {^(SDFH|DFF)} [get_property [$pin instance] ref_name]]} continue
    set early [arrival $pin min]
    set late  [arrival $pin max]
    dict for {clock time} $late {
        set low [dict get $early $clock]
        dict set sinks [[sta::sta_to_db_inst [$pin instance]] getName]/CLK \
            [list $clock register $low $time [expr {($low + $time) / 2}]]
    }
}
set registers [dict size $sinks]

# Table and tile sinks
set blocks [concat [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] \
    [get_cells -hierarchical -filter "ref_name == sdm_tile" *]]
foreach inst $blocks {
    set master [get_property $inst ref_name]
    if {[string match fakeram* $master]} {
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        dict for {clock time} [arrival $pin max] {
            set low [dict get [arrival $pin min] $clock]
            dict set sinks [get_full_name $pin] [list $clock table $low $time [expr {($low + $time) / 2}]]
        }
    } elseif {$master eq "sdm_tile"} {
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        dict for {clock time} [arrival $pin max] {
            set low [expr {[dict get [arrival $pin min] $clock] + $tile_min}]
            set high [expr {$time + $tile_max}]
            dict set sinks [get_full_name $pin] [list $clock tile $low $high [expr {($low + $high) / 2}]]
        }
    }
}

# ==============================================================================
# Insertion and skew
# ==============================================================================

puts [format "Corner %s, tile insertion %.1f to %.1f ps, %d registers" $corner $tile_min $tile_max $registers]
puts [format "%-8s %-9s %6s %8s %8s %8s %8s" Clock Sinks Count Earliest Latest Mean Spread]
set flat_low 1e9
set flat_high -1e9
foreach clock {clk axi_clk} {
    foreach kind {register table tile all} {
        set lows {}
        set highs {}
        set middles {}
        dict for {name entry} $sinks {
            lassign $entry sink_clock sink_kind low high middle
            if {$sink_clock ne $clock || ($kind ne "all" && $sink_kind ne $kind)} continue
            lappend lows $low
            lappend highs $high
            lappend middles $middle
        }
        if {![llength $lows]} continue
        set low  [tcl::mathfunc::min {*}$lows]
        set high [tcl::mathfunc::max {*}$highs]
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        dict set means $clock $kind $mean
        puts [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $lows] $low $high $mean [expr {$high - $low}]]
        if {$kind eq "all"} {
            set flat_low  [expr {min($flat_low, $low)}]
            set flat_high [expr {max($flat_high, $high)}]
        }
    }
}
puts [format "Flat block: %.1f to %.1f ps, skew %.1f ps" $flat_low $flat_high [expr {$flat_high - $flat_low}]]

# ==============================================================================
# Registers on port paths
# ==============================================================================

# Register cells
proc is_register {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Registers behind the ports
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    set visited {}
    set pending {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend pending [list [$bterm getNet] [$bterm getIoType]]
            }
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending end] net direction
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] INPUT]
                    }
                }
            } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[is_register $inst]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [list [$input getNet] OUTPUT]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Scan inputs and resets carry no port budget. Case analysis blocks the SI pins
# in the functional mode, and the resets keep a bound from the pin.
set port_registers {}
foreach name [port_registers {sym_* s_axi_*}] {
    dict set port_registers $name input
}
foreach name [port_registers {llr_* s_axi_* axi_phase axi_in_reset scan_out*}] {
    dict set port_registers $name output
}

# Worst offset from the mean
foreach clock {clk axi_clk} {
    set mean [dict get $means $clock register]
    set worst 0
    set worst_name ""
    set count 0
    dict for {name side} $port_registers {
        set pin "$name/CLK"
        if {![dict exists $sinks $pin]} continue
        lassign [dict get $sinks $pin] sink_clock kind low high middle
        if {$sink_clock ne $clock} continue
        incr count
        set offset [expr {$middle - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
    }
    puts [format "Port registers of %-7s %4d, worst %+.1f ps from the register mean (%s)" $clock $count $worst $worst_name]
}
