# ------------------------------------------------------------------------------
# views_check.tcl    Port slack of a block view or netlist
# ------------------------------------------------------------------------------

proc stop {text} {
    puts "VIEWS ERROR $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return [string trim $::env($name)]
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        stop "cannot read $path"
    }
    return $path
}

# Session settings
set side      [setting VIEWS_SIDE]
set corner    [setting VIEWS_CORNER]
set block     [setting VIEWS_BLOCK]
set sdc_file  [readable [setting VIEWS_SDC]]
set rows_file [setting VIEWS_ROWS]
set slow_edge [setting VIEWS_SLOW_EDGE]
set slow_clock [setting VIEWS_SLOW_CLOCK]
set slow_rows_file [file rootname $rows_file]_slow_edge.tsv
set clock_rows_file [file rootname $rows_file]_slow_clock.tsv
file delete $rows_file $slow_rows_file $clock_rows_file
if {$side ni {view netlist}} {
    stop "VIEWS_SIDE is '$side', not view or netlist"
}
foreach {name value} [list VIEWS_SLOW_EDGE $slow_edge VIEWS_SLOW_CLOCK $slow_clock] {
    if {![string is double -strict $value] || $value <= 0} {
        stop "$name is '$value', not a transition in ps"
    }
}

# ==============================================================================
# Libraries and design
# ==============================================================================

# Known kit Liberty warnings
if {[info commands suppress_msg] ne ""} {
    suppress_msg 1212 198
} else {
    suppress_message STA 1212
    suppress_message STA 198
}

# The netlist side leaves out the partition's abstract, because a library cell
# takes the place of the partition's netlist at link.
set partition [expr {[info exists ::env(VIEWS_PARTITION)] ? [string trim $::env(VIEWS_PARTITION)] : ""}]
foreach library [setting VIEWS_LIBS] {
    if {$side eq "netlist" && $partition ne "" && [string match ${partition}_* [file tail $library]]} {
        puts "VIEWS netlist side leaves out $library, an abstract of $partition"
        continue
    }
    read_liberty [readable $library]
}

# Late and early views
if {$side eq "view"} {
    set view_lib [readable [setting VIEWS_LIB]]
    set early_lib [readable [setting VIEWS_EARLY_LIB]]
    read_liberty -max $view_lib
    read_liberty -min $early_lib
    set cell [get_lib_cells -quiet */$block]
    if {[llength $cell] != 2} {
        stop "$view_lib, $early_lib and the other libraries hold [llength $cell] cells $block, not two"
    }
    set cell [get_lib_cells [file rootname [file tail $view_lib]]/$block]

    # Wrapper around one view instance
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {$name in {VDD VSS}} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
            dict set widths $base [expr {max($width, $bit + 1)}]
        } else {
            dict set directions $name [get_property $pin direction]
        }
    }
    set wrapper [file rootname $rows_file].v
    set handle [open $wrapper w]
    puts $handle "module ${block}_view ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
        puts $handle "    $direction $range$name;"
    }
    set connections [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}]
    puts $handle "    $block u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${block}_view
} else {
    if {$partition ne ""} {
        if {[llength [get_lib_cells -quiet */$partition]]} {
            stop "a library cell $partition would take the place of its netlist"
        }
        read_verilog [readable [setting VIEWS_PARTITION_NETLIST]]
    }
    read_verilog [readable [setting VIEWS_NETLIST]]
    link_design $block
}

# Partition instances, timed flat
set instances {}
if {$side eq "netlist" && $partition ne ""} {
    foreach instance [get_cells -quiet -filter "ref_name == $partition" *] {
        if {![get_property $instance is_hierarchical]} {
            stop "[get_full_name $instance] is not linked to the netlist of $partition"
        }
        lappend instances [get_full_name $instance]
    }
    if {![llength $instances]} {
        stop "$block holds no instance of $partition"
    }
}
puts "VIEWS $side session, $corner corner"

# ==============================================================================
# Parasitics
# ==============================================================================

# The netlist is flat, and its names keep the slashes of the lanes and of the
# clock buffers under them. The session's divider stays '/', so that a name
# that the SPEF divides by '|' finds the flat name with its slash.
if {$side eq "netlist"} {
    set spef [readable [setting VIEWS_SPEF]]
    read_spef $spef

    # Partition SPEF on each instance, with the divider that it declares. It
    # is read after the block's and only once, because the block's SPEF cuts a
    # net that crosses into a partition at the partition pin, and a second
    # read of the partition's SPEF adds its capacitance again.
    if {[llength $instances]} {
        set partition_spef [readable [setting VIEWS_PARTITION_SPEF]]
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $partition_spef] 1]
        if {$divider eq ""} {
            stop "$partition_spef declares no divider"
        }
        foreach instance $instances {
            sta::set_path_divider $divider
            read_spef -path $instance $partition_spef
            sta::set_path_divider /
        }
        puts "VIEWS $partition_spef read on [llength $instances] instances of $partition"
    }

    # Every driver with a load must be annotated, in the block and in each
    # partition instance. A driver without one, such as a tree's dummy load,
    # has nothing to annotate.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $text] != 2} {
        stop "unparsed parasitic annotation report: $text"
    }
    set bare [dict create $block 0]
    foreach instance $instances {
        dict set bare $instance 0
    }
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [string match "  *" $line]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            stop "unparsed parasitic annotation line '$line'"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            set level [lindex [split $name /] 0]
            dict incr bare [expr {$level in $instances ? $level : $block}]
        }
    }
    puts "VIEWS loaded drivers without parasitics: [join [lmap {level count} $bare {format {%s %d} $level $count}] {, }]"
    dict for {level count} $bare {
        if {$count} {
            stop "$count drivers with loads in $level are not annotated"
        }
    }
}

# ==============================================================================
# Constraints
# ==============================================================================

# The port budgets are read before the clocks are propagated, so that both sides
# count from the clock edge at the clk port. A view has no registers from which
# to take the mean arrival.
set ::env(SIGNOFF_MODE) func

# Both sides take the constraints' clk-only branch, because the view times the
# AXI registers on clk through the divider's gate, as it was written.
set ::sdm_top_flow_clk_only 1

# The divider's gate is inside the view, so there the generated clock that the
# branch removes again is put on the clk port for the moment between.
if {$side eq "view"} {
    rename create_generated_clock views_create_generated_clock
    proc create_generated_clock {args} {
        if {[llength [lindex $args end]] == 0} {
            set args [concat [lrange $args 0 end-1] -add -master_clock clk [list [get_ports clk]]]
        }
        return [views_create_generated_clock {*}$args]
    }
}

read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$side eq "view"} {
    rename create_generated_clock {}
    rename views_create_generated_clock create_generated_clock
}
# Two cycles for AXI ports
if {[info exists axi_inputs]} {
    foreach ports [list $axi_inputs $axi_outputs] direction {-from -to} {
        set_multicycle_path 2 -setup $direction $ports
        set_multicycle_path 1 -hold  $direction $ports
    }
}

set sta_recovery_removal_checks_enabled 1

# ==============================================================================
# Port groups
# ==============================================================================

# Port groups of the block
set groups [setting VIEWS_GROUPS]
if {[catch {dict size $groups}] || ![dict size $groups]} {
    stop "VIEWS_GROUPS is not a list of group names and port patterns: $groups"
}

# One group per port
set members {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    set found {}
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $group
                break
            }
        }
    }
    if {[llength $found] != 1} {
        stop "port $name is in [llength $found] groups"
    }
    dict lappend members [lindex $found 0] $port
}

# Worst port slack in ps
proc worst {side direction ports} {
    set ends [find_timing_paths $direction $ports -path_delay $side -sort_by_slack \
                  -group_path_count 1 -endpoint_path_count 1]
    set slacks {}
    foreach end $ends {
        set slack [$end slack]
        if {abs($slack) < 1e-6} {
            lappend slacks [expr {$slack * 1e12}]
        }
    }
    if {![llength $slacks]} {
        return none
    }
    return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

# Figures per group
proc group_rows {members corner side variant} {
    set rows {}
    dict for {group ports} $members {
        set inputs {}
        set outputs {}
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
        set figures [list [llength $inputs] [llength $outputs]]
        foreach {direction ports_of} [list -from $inputs -to $outputs] {
            foreach check {max min} {
                lappend figures [expr {[llength $ports_of] ? [worst $check $direction $ports_of] : "-"}]
            }
        }
        lappend rows [join [concat $corner $side $group $figures] "\t"]

        # Worst paths for the log
        foreach {direction ports_of} [list -from $inputs -to $outputs] {
            if {[llength $ports_of]} {
                report_checks $direction $ports_of -path_delay min_max -fields {slew cap input_pins} -digits 2
            }
        }
        puts "VIEWS [format {%-7s %-7s %-9s %3d in %3d out  input setup %8s hold %8s  output setup %8s hold %8s} \
            $corner $side $group {*}$figures][expr {$variant eq "" ? "" : "  $variant"}]"
    }
    return $rows
}

proc write_rows {path rows} {
    set handle [open $path w]
    puts $handle [join $rows "\n"]
    close $handle
}

write_rows $rows_file [group_rows $members $corner $side ""]

# ==============================================================================
# Slow edges
# ==============================================================================

# The drivers are cleared, because a driving cell would set the port's slew
# over the transition given here.
set data_inputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]]
foreach port $data_inputs {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_input_transition $slow_edge $data_inputs

# Port slews as set
proc check_slews {ports transition} {
    foreach port $ports {
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set slew [get_property $port $property]
            if {abs($slew - $transition) > 0.01} {
                stop "[get_full_name $port] has a $property of $slew ps, not $transition ps"
            }
        }
    }
}

check_slews $data_inputs $slow_edge
write_rows $slow_rows_file [group_rows $members $corner $side slow-edge]

# ==============================================================================
# Slow clock edge
# ==============================================================================

# The data inputs keep their slow edge, so that both axes of the check tables
# are read between their points.
set clock_port [get_ports clk]
sta::set_drive_cell_cmd NULL NULL $clock_port NULL 0 0 NULL rise_fall all
set_input_transition $slow_clock $clock_port
check_slews $clock_port $slow_clock
write_rows $clock_rows_file [group_rows $members $corner $side slow-clock]
