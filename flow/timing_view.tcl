# ------------------------------------------------------------------------------
# timing_view.tcl    Late and early timing views of a block
# ------------------------------------------------------------------------------

namespace eval ::timing_view {}

# Errors and inputs
proc ::timing_view::stop {text} {
    puts "TIMING VIEW ERROR $text"
    exit 1
}

proc ::timing_view::setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return [string trim $::env($name)]
}

proc ::timing_view::readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        stop "cannot read $path"
    }
    return $path
}

# Picoseconds of a time in seconds
proc ::timing_view::ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# ==============================================================================
# Check margins with on-chip variation
# ==============================================================================

# Each check value is found again with the derates on, because
# write_timing_model sets them aside and a derate above never reaches a check
# arc. The reset bound ignores the clock latency, so it counts none.
proc ::timing_view::port_checks {inputs period} {
    set values {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach {check delay roles} {setup max {setup recovery} hold min {hold removal}} {
                set ends {}
                catch {
                    set ends [find_timing_paths -${rf}_from $port -path_delay $delay \
                                  -group_path_count 100000 -endpoint_path_count 1]
                }
                set worst {}
                foreach end $ends {
                    if {[$end check_role] ni $roles} {
                        continue
                    }
                    set arrival [ps [$end data_arrival_time]]
                    set latency [ps [$end target_clk_delay]]
                    set check_time [ps [$end margin]]
                    if {[$end is_path_delay]} {
                        set bound [expr {[ps [$end data_required_time]] + $check_time}]
                        if {abs($bound - $period) > 0.1} {
                            stop "$name: path delay of $bound ps, where only the reset bound of one period ignores the latency"
                        }
                        set latency 0.0
                    }
                    set margin [expr {$check eq "setup" ? $arrival + $check_time - $latency
                                                        : $latency - $arrival + $check_time}]
                    if {$worst eq "" || $margin > $worst} {
                        set worst $margin
                    }
                }
                if {$worst ne ""} {
                    dict set values $name $check $rf $worst
                }
            }
        }
    }
    return $values
}

# Tables over the data and the clock transition. The edge at clk moves every
# register of the tree by the same latency, so each point is the data axis at
# the first clock point plus the clock axis at the first data point, less their
# common point. The far corner is timed as well, and the sum must match it.
proc ::timing_view::check_margins {inputs slews} {
    set clock [get_ports clk]
    set period [get_property [get_clocks clk] period]
    set first [lindex $slews 0]
    set last [lindex $slews end]

    # Data axis
    set_input_transition $first $clock
    foreach slew $slews {
        set_input_transition $slew $inputs
        set data($slew) [port_checks $inputs $period]
    }

    # Clock axis
    set_input_transition $first $inputs
    set edge($first) $data($first)
    foreach slew [lrange $slews 1 end] {
        set_input_transition $slew $clock
        set edge($slew) [port_checks $inputs $period]
    }

    # Far corner
    set_input_transition $last $inputs
    set far [port_checks $inputs $period]
    set_input_transition 0 $clock

    # Sum of both axes
    set margins {}
    set worst 0.0
    dict for {name checks} $data($first) {
        dict for {check edges} $checks {
            dict for {rf base} $edges {
                set rows {}
                foreach data_slew $slews {
                    set row {}
                    foreach clock_slew $slews {
                        foreach {table slew} [list data $data_slew edge $clock_slew] {
                            if {![dict exists [set ${table}($slew)] $name $check $rf]} {
                                stop "no $check margin for $name ($rf) at a $table transition of $slew ps"
                            }
                        }
                        lappend row [expr {[dict get $data($data_slew) $name $check $rf]
                                           + [dict get $edge($clock_slew) $name $check $rf] - $base}]
                    }
                    lappend rows $row
                }
                if {![dict exists $far $name $check $rf]} {
                    stop "no $check margin for $name ($rf) at $last ps on both axes"
                }
                set error [expr {abs([lindex $rows end end] - [dict get $far $name $check $rf])}]
                set worst [expr {max($worst, $error)}]
                dict set margins $name $check $rf $rows
            }
        }
    }
    foreach slew $slews {
        if {[dict size $data($slew)] != [dict size $data($first)] || [dict size $edge($slew)] != [dict size $data($first)]} {
            stop "the inputs with checks differ between transitions"
        }
    }
    if {$worst > 1.0} {
        stop "the clock and data axes add to [format %.2f $worst] ps off the far corner's margin"
    }
    return [list $margins $worst]
}

# ==============================================================================
# Clock-to-output delays and clock tree latency
# ==============================================================================

# Each table is moved to the arrival at the specified load, because the model
# follows the driver's curve from an unloaded port and misses the resistance of
# long output wires. The arrival carries no derates, since the level above
# applies its own.
proc ::timing_view::output_arrivals {outputs slews} {
    set clock [get_ports clk]
    set arrivals {}
    foreach port $outputs {
        set name [get_full_name $port]
        set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        dict set arrivals $name load $load
    }
    foreach slew $slews {
        set_input_transition $slew $clock
        foreach port $outputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                foreach delay {max min} {
                    set ends {}
                    catch {
                        set ends [find_timing_paths -${rf}_to $port -path_delay $delay \
                                      -group_path_count 1 -endpoint_path_count 1]
                    }
                    if {[llength $ends] == 1} {
                        dict set arrivals $name $rf $delay $slew [ps [[lindex $ends 0] data_arrival_time]]
                    }
                }
            }
        }
    }
    set_input_transition 0 $clock
    return $arrivals
}

# Earliest and latest clock arrival at the registers. The model's clock tree
# arcs are timed from an ideal edge, so each table point adds the change from
# a transition of 0 ps.
proc ::timing_view::tree_latencies {slews} {
    set clock [get_ports clk]
    set pins [all_registers -clock_pins]
    if {![llength $pins]} {
        stop "no register clock pins"
    }
    set latencies {}
    foreach slew [concat 0 $slews] {
        set_input_transition $slew $clock
        foreach rf {rise fall} {
            foreach delay {min max} {
                set found {}
                foreach pin $pins {
                    set arrival [get_property $pin arrival_${delay}_$rf]
                    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                        lappend found $arrival
                    }
                }
                if {![llength $found]} {
                    stop "no $delay $rf clock arrival at a transition of $slew ps"
                }
                dict set latencies $rf $delay $slew [tcl::mathfunc::$delay {*}$found]
            }
        }
    }
    set_input_transition 0 $clock
    return $latencies
}

# Linear lookup, extrapolated at both ends
proc ::timing_view::lookup {index values x} {
    set last [expr {[llength $index] - 1}]
    set i 0
    while {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# ==============================================================================
# Library text
# ==============================================================================

# Liberty axis text
proc ::timing_view::axis {values} {
    return [join [lmap value $values {format %.5f $value}] ", "]
}

# Table rows as Liberty values, one row a line
proc ::timing_view::table_values {indent rows} {
    set lines {}
    foreach row $rows {
        lappend lines "\"[axis $row]\""
    }
    return "${indent}values([join $lines ", \\\n${indent}       "]);"
}

# Check tables on both transition axes, clock-to-output tables moved to the
# arrivals at the specified loads, and clock tree arcs over the clock edge
proc ::timing_view::rewrite {source target library margins slews arrivals latencies kind} {
    set handle [open $source r]
    set lines [split [read $handle] "\n"]
    close $handle

    foreach name {check_template clock_output_template clock_tree_template} {
        if {[lsearch -regexp $lines $name] >= 0} {
            stop "$source already uses the name $name"
        }
    }

    # Load axis of the model's own template
    set loads {}
    set variable {}
    foreach line $lines {
        if {[regexp {^\s*variable_1 : (\w+);} $line -> variable]} {
        } elseif {$variable eq "total_output_net_capacitance" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
            set loads [lmap value [split $text ,] {string trim $value}]
            break
        }
    }
    if {![llength $loads]} {
        stop "$source has no template over the output load"
    }

    set out {}
    set templates 0
    set pin {}
    set pin_cap {}
    set type {}
    set table {}
    set index {}
    set changed 0
    foreach line $lines {
        if {[regexp {^\s*library \((\S+)\) \{} $line -> name]} {
            set line [string map [list "($name)" "($library)"] $line]
        } elseif {[regexp {^(\s*)lu_table_template\(} $line -> indent] && !$templates} {
            lappend out "${indent}lu_table_template(check_template) \{" \
                        "${indent}  variable_1 : constrained_pin_transition;" \
                        "${indent}  variable_2 : related_pin_transition;" \
                        "${indent}  index_1(\"[axis $slews]\");" \
                        "${indent}  index_2(\"[axis $slews]\");" \
                        "${indent}\}" \
                        "${indent}lu_table_template(clock_output_template) \{" \
                        "${indent}  variable_1 : input_net_transition;" \
                        "${indent}  variable_2 : total_output_net_capacitance;" \
                        "${indent}  index_1(\"[axis $slews]\");" \
                        "${indent}  index_2(\"[axis $loads]\");" \
                        "${indent}\}" \
                        "${indent}lu_table_template(clock_tree_template) \{" \
                        "${indent}  variable_1 : input_net_transition;" \
                        "${indent}  index_1(\"[axis $slews]\");" \
                        "${indent}\}"
            incr templates
        } elseif {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
            set type {}
            set pin_cap {}
        } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> cap] && $pin ne "" && $pin_cap eq ""} {
            set pin_cap $cap
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)( \{)$} \
                       $line -> indent table template tail]} {
            set index {}
            if {$type in {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
                if {$template ne "scalar"} {
                    stop "$pin has a $type table that is not scalar: [string trim $line]"
                }
                set template [expr {$type in {setup_rising hold_rising} ? "check_template" : "clock_tree_template"}]
                set line "$indent$table\($template\)$tail"
            } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                set line "$indent$table\(clock_output_template\)$tail"
            }
        } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
            set index [lmap value [split $text ,] {string trim $value}]
            if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                continue
            }
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent text] && $table ne ""} {
            set rf [expr {$table in {rise_constraint cell_rise rise_transition} ? "rise" : "fall"}]
            set values [lmap value [split $text ,] {string trim $value}]
            if {$type in {setup_rising hold_rising}} {
                set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
                if {![dict exists $margins $pin $check $rf]} {
                    stop "no $check margin found for $pin ($rf)"
                }
                lappend out "${indent}index_1(\"[axis $slews]\");" "${indent}index_2(\"[axis $slews]\");"
                set line [table_values $indent [dict get $margins $pin $check $rf]]
                incr changed
            } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
                set delay [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
                set ideal [dict get $latencies $rf $delay 0]
                set row [lmap slew $slews {expr {[lindex $values 0] + [dict get $latencies $rf $delay $slew] - $ideal}}]
                lappend out "${indent}index_1(\"[axis $slews]\");"
                set line [table_values $indent [list $row]]
                incr changed
            } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                if {![dict exists $arrivals $pin $rf $kind] || $pin_cap eq "" || [llength $index] != [llength $values]} {
                    stop "no $kind arrival, pin capacitance or load axis found for $pin ($rf)"
                }
                set load [expr {$pin_cap + [dict get $arrivals $pin load]}]
                set curve [lookup $index $values $load]
                set rows {}
                foreach slew $slews {
                    if {![dict exists $arrivals $pin $rf $kind $slew]} {
                        stop "no $kind arrival for $pin ($rf) at a clock transition of $slew ps"
                    }
                    set shift [expr {[dict get $arrivals $pin $rf $kind $slew] - $curve}]
                    lappend rows [lmap value $values {expr {$value + $shift}}]
                }
                lappend out "${indent}index_1(\"[axis $slews]\");" "${indent}index_2(\"[axis $index]\");"
                set line [table_values $indent $rows]
                incr changed
            } elseif {$type in {setup_falling hold_falling falling_edge combinational}} {
                stop "$pin has a $type arc, which the rewrite does not know"
            }
            set table {}
        } elseif {[regexp {^\s*values\(} $line] && $table ne ""} {
            stop "$pin has a table whose values do not stand on one line"
        }
        lappend out $line
    }
    if {$templates != 1} {
        stop "$source has no lu_table_template ahead of which the new templates can go"
    }

    set handle [open $target w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    return $changed
}

# ==============================================================================
# Views
# ==============================================================================

# Late and early views
proc ::timing_view::write {block corner folder spef} {
    set inputs  [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
    set outputs [all_outputs]

    set raw $folder/${block}_${corner}_model.lib
    write_timing_model -library_name ${block}_$corner $raw

    # The SPEF is read again, because the model leaves the port nets bare.
    read_spef $spef

    # Figures relative to the clk edge
    set_input_delay 0 -clock clk [get_ports $inputs]
    set_output_delay 0 -clock clk $outputs

    # Margins at the kit's own transition points
    set slews {5 10 20 40 80 160 320}
    lassign [check_margins [get_ports $inputs] $slews] margins error

    # Output arrivals and tree latency without derates, from sharp data edges
    set_input_transition 0 [get_ports $inputs]
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late  1.0 $kind
    }
    set arrivals [output_arrivals $outputs $slews]
    set latencies [tree_latencies $slews]

    set late  [rewrite $raw $folder/${block}_$corner.lib ${block}_$corner $margins $slews $arrivals $latencies max]
    set early [rewrite $raw $folder/${block}_${corner}_early.lib ${block}_${corner}_early $margins $slews $arrivals $latencies min]
    file delete $raw

    # Rewrite count check
    set found 0
    dict for {pin checks} $margins {
        dict for {check edges} $checks {
            incr found [dict size $edges]
        }
    }
    set clocked [expr {2 * [llength $outputs]}]
    if {$late != $found + $clocked + 4 || $early != $late} {
        stop "$found margins, $clocked clock-to-output and 4 clock tree tables, but $late tables rewritten in the late view and $early in the early view"
    }
    puts "TIMING VIEW $corner: $late tables rewritten in the late view, $early in the early view,\
          data and clock transitions of [join $slews {, }] ps, axes within [format %.2f $error] ps of the far corner"
}

# ==============================================================================
# Session
# ==============================================================================

set block   [::timing_view::setting VIEW_BLOCK]
set corner  [::timing_view::setting VIEW_CORNER]
set folder  [::timing_view::setting VIEW_OUT]
set netlist [::timing_view::readable [::timing_view::setting VIEW_NETLIST]]
set spef    [::timing_view::readable [::timing_view::setting VIEW_SPEF]]
set sdc     [::timing_view::readable [::timing_view::setting VIEW_SDC]]
file mkdir $folder

# Libraries and netlist
suppress_msg 1212 198
set partition [expr {[info exists ::env(VIEW_PARTITION)] ? [string trim $::env(VIEW_PARTITION)] : ""}]
foreach library [::timing_view::setting VIEW_LIBS] {
    if {$partition ne "" && [string match ${partition}_* [file tail $library]]} {
        puts "TIMING VIEW leaves out $library, an abstract of $partition"
        continue
    }
    read_liberty [::timing_view::readable $library]
}

# Hand-off views of the partition, late and early. The flow's abstract is left
# out above, because its checks carry no on-chip variation and it has a single
# clock-to-output table, which is too late for hold.
if {$partition ne ""} {
    read_liberty -max [::timing_view::readable [::timing_view::setting VIEW_PARTITION_LATE]]
    read_liberty -min [::timing_view::readable [::timing_view::setting VIEW_PARTITION_EARLY]]
    set cells [get_lib_cells -quiet */$partition]
    if {[llength $cells] != 2} {
        ::timing_view::stop "the libraries hold [llength $cells] cells $partition, not its late and early views"
    }
}
read_verilog $netlist
link_design $block
if {$partition ne "" && ![llength [get_cells -quiet -filter "ref_name == $partition" *]]} {
    ::timing_view::stop "$block holds no instance of $partition"
}

# Sign-off parasitics of the corner
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $text] != 2} {
    ::timing_view::stop "unparsed parasitic annotation report: $text"
}

# Unannotated drivers without loads (a tree's dummy load) are not counted,
# because they have nothing to annotate.
set bare 0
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
        ::timing_view::stop "unparsed parasitic annotation line '$line'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare} {
    ::timing_view::stop "$bare drivers with loads are not annotated by $spef"
}

# Functional mode, budgets on ideal clocks
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] != 1 || [get_full_name [get_property [get_clocks clk] sources]] ne "clk"} {
    ::timing_view::stop "the constraints define no clock clk on the port clk"
}

# Port drivers are cleared, because write_timing_model would add the clock
# driver's delay to every arc.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

# Generated clocks are removed, because a model relates its arcs to clock
# ports only. Their registers are then timed on clk through their gate.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}

::timing_view::write $block $corner $folder $spef
