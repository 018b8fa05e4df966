# ------------------------------------------------------------------------------
# eco2.tcl    Second timing ECO on sign-off parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Routing layers as in the flow
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

proc fail {text} {
    utl::error FLW 901 "ECO round 2: $text"
}

# ==============================================================================
# Sign-off parasitics
# ==============================================================================

# Names that the tree builder escapes under the kept lane modules are made plain
# while the files are read, as the sign-off extraction writes them. Otherwise
# the drivers of the lanes' gated clocks get no parasitics and are timed at wire
# load.
proc read_signoff_parasitics {} {
    set block [ord::get_db_block]
    set escaped {}
    foreach object [concat [$block getNets] [$block getInsts]] {
        set name [$object getName]
        if {[regsub -all {\\/} $name / plain]} {
            $object rename $plain
            lappend escaped $object $name
        }
    }
    foreach {corner file} {slow SS.spef fast FF.spef} {
        set path [file join $::env(ECO_PARASITICS) $file]
        if {![file readable $path]} {
            fail "cannot read $path"
        }
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
        sta::set_path_divider $divider
        read_spef -corner $corner $path
        sta::set_path_divider /
    }
    foreach {object name} $escaped {
        $object rename $name
    }
    utl::report "ECO round 2: [expr {[llength $escaped] / 2}] escaped names matched to the parasitics"
}
read_signoff_parasitics

# Estimates for changed nets
est::set_parasitics_src placement

# ==============================================================================
# Scan shift view of the resets, as in the first round
# ==============================================================================

# The reset inputs get a hold check against the mean register arrival, as scan
# shift times them.
source /opt/signoff/sdc.tcl
set reset_ports [get_ports {rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $reset_ports
unset_path_exceptions -hold -from $reset_ports

# ==============================================================================
# Setup margin at the tiles' inputs
# ==============================================================================

# Setup uncertainty of clk
set sdc_text [read [set handle [open $::env(RESULTS_DIR)/6_final.sdc]]]
close $handle
if {![regexp -line {^set_clock_uncertainty -setup ([\d.]+) clk$} $sdc_text -> clock_setup]} {
    fail "no setup uncertainty on clk in 6_final.sdc"
}

# Paths into the tiles get 50 ps more setup uncertainty, because flat timing
# finds less slack on them than the tile's view gives. The view has scalar setup
# checks, characterized at a sharp input edge and without the early clock
# derate.
set tile_margin 50
set tile_clocks [get_pins u_tile*/clk]
if {[llength $tile_clocks] != 8} {
    fail "[llength $tile_clocks] tile clock pins, not 8"
}
set_clock_uncertainty -setup [expr {$clock_setup + $tile_margin}] $tile_clocks
utl::report "ECO round 2: setup uncertainty [expr {$clock_setup + $tile_margin}] ps at the tile clock pins"

# ==============================================================================
# Sharp edges at the tiles' inputs
# ==============================================================================

# A tile input under tile_input_slack of setup slack, margin included, and over
# tile_input_slew of slew gets a buffer beside its pin. The view does not see
# the slow edge, because its setup checks assume a sharp one.
set tile_input_slew  100.0
set tile_input_slack 100.0
set tile_input_cell  BUFx4f_ASAP7_75t_L

proc slow_tile_inputs {} {
    set found {}
    foreach pin [get_pins u_tile*/*] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "sdm_tile"} continue
        set slack [get_property $pin slack_max]
        set slew  [get_property $pin slew_max]
        if {![string is double -strict $slack] || ![string is double -strict $slew]} continue
        if {$slack < $::tile_input_slack && $slew > $::tile_input_slew} {
            lappend found [list [get_full_name $pin] $slew $slack]
        }
    }
    return $found
}

# ==============================================================================
# Hold margin at the top's first scan registers
# ==============================================================================

# The top registers that the scan inputs reach get 15 ps more hold uncertainty.
# Flat timing takes the scan inputs' latency from a register near the mean of
# all registers, tiles included, and finds hold short on some of these paths.
if {![regexp -line {^set_clock_uncertainty -hold ([\d.]+) clk$} $sdc_text -> clock_hold]} {
    fail "no hold uncertainty on clk in 6_final.sdc"
}
set scan_hold_margin 15

# Scan registers fed from scan_in
proc scan_firsts {} {
    set block [ord::get_db_block]
    set found {}
    set visited {}
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in\[*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# Hold uncertainty at their clocks
set firsts {}
foreach name [scan_firsts] {
    dict set firsts $name 1
}
set scan_first_clocks {}
foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $firsts [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend scan_first_clocks $pin
    }
}
if {[llength $scan_first_clocks] != [dict size $firsts]} {
    fail "[dict size $firsts] scan registers fed from scan_in, [llength $scan_first_clocks] of their clock pins found"
}
if {![llength $scan_first_clocks]} {
    fail "the scan inputs reach no top register"
}
set_clock_uncertainty -hold [expr {$clock_hold + $scan_hold_margin}] $scan_first_clocks
utl::report "ECO round 2: hold uncertainty [expr {$clock_hold + $scan_hold_margin}] ps at [llength $scan_first_clocks] scan registers fed from scan_in"

# ==============================================================================
# Port registers of clk
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] port_align.tcl]
utl::report "ECO round 2: [::port_align::find_registers] port registers of clk"
set port_worst [lindex [::port_align::worst] 0]

# ==============================================================================
# Repair
# ==============================================================================

# Instance masters and locations
proc state_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::env(FILL_CELLS)} continue
        dict set found [$inst getName] [list $master {*}[$inst getLocation]]
    }
    return $found
}

proc report_state {title} {
    utl::report "ECO round 2, $title:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# Pins over a slew limit
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\(VIOLATED\)$} [string trim $line] -> pin slack]} {
            fail "unparsed slew report line: $line"
        }
        if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
            dict set pins $pin $slack
        }
    }
    return $pins
}

# State before repair
set block [ord::get_db_block]
set before [state_of $block]
report_state "before repair"
report_checks -through [get_pins {u_tile0/scan_in[3]}] -path_delay max -format full_clock_expanded

# Stop when nothing needs repair
proc worst {side} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {worst slack (?:max|min) ([-\d.]+)} $text -> slack]} {
        fail "unparsed worst slack report: $text"
    }
    return $slack
}
set setup_slack [worst max]
set hold_slack  [worst min]
set over_limit  [slew_violators]
set slow_inputs [slow_tile_inputs]
utl::report [format "ECO round 2: setup %.2f ps, hold %.2f ps, %d pins over a slew limit, %d slow tile inputs, port registers %.1f ps" \
    $setup_slack $hold_slack [dict size $over_limit] [llength $slow_inputs] $port_worst]
if {$setup_slack >= 0 && $hold_slack >= 0 && [dict size $over_limit] == 0 && [llength $slow_inputs] == 0 &&
    abs($port_worst) <= $::port_align::target_ps} {
    utl::report "ECO round 2: nothing to repair"
    set handle [open $::env(RESULTS_DIR)/eco2.clean w]
    puts $handle "setup $setup_slack hold $hold_slack slew 0 tile_inputs 0"
    close $handle
    exit 0
}

# Port register alignment
remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
utl::report "ECO round 2: [::port_align::run] clock buffers resized for the port registers"

# The extracted parasitics are read again, because the alignment leaves every
# net on its estimate. The source is set again after the read, or the resizer
# stops with EST-0104.
read_signoff_parasitics
est::set_parasitics_src placement

# Slew is repaired to 85% of the kit's 320 ps limit, because a full route also
# moves the slew of untouched nets, as make top-route-variation measures.
set slew_limit 320
set slew_target [expr {0.85 * $slew_limit}]
set_max_transition $slew_target [current_design]
repair_design -cap_margin 15 -verbose

# Drivers still over the target on their routed parasitics are sized up one step
# a pass, with their nets left as they are. The repair buffers by the estimated
# tree, which is shorter than some routed nets.
proc drive_of {master} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_([A-Z]+)$} $master -> family whole part variant vt]} {
        return {}
    }
    set size $whole
    if {$part ne ""} {
        set size "$whole.[string range $part 1 end]"
    }
    return [list $family $size $variant $vt]
}

proc usable {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return 1
}

proc next_size {master} {
    set drive [drive_of $master]
    if {$drive eq ""} {
        return {}
    }
    lassign $drive family size variant vt
    set best {}
    set best_size {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        set other [drive_of $name]
        if {$other eq "" || [lindex $other 0] ne $family || ![usable $name]} continue
        set other_size [lindex $other 1]
        if {$other_size <= $size} continue
        if {$best eq "" || $other_size < $best_size} {
            set best $name
            set best_size $other_size
        }
    }
    return $best
}

proc driver_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return {}
    }
    if {[get_property $pin direction] eq "output"} {
        return [get_cells -of_objects $pin]
    }
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        return [get_cells -of_objects $other]
    }
    return {}
}

# Slew drivers sized up
set sized 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set violators [slew_violators]
    if {![dict size $violators]} break
    set done {}
    dict for {pin slack} $violators {
        set cell [driver_of $pin]
        if {$cell eq ""} {
            utl::report "ECO round 2: $pin over the slew target has no cell driver"
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $done $name]} continue
        dict set done $name 1
        set clocked 0
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} {
            utl::report "ECO round 2: $pin over the slew target is on the clock tree, left to the tree"
            continue
        }
        set master [get_property $cell ref_name]
        set bigger [next_size $master]
        if {$bigger eq ""} {
            utl::report "ECO round 2: $pin over the slew target, driver $name ($master) has no larger size"
            continue
        }
        replace_cell $cell $bigger
        incr sized
        utl::report [format "ECO round 2: pass %d, %s %.1f ps over the target: %s %s -> %s" \
            $pass $pin [expr {-$slack}] $name $master $bigger]
    }
}
set left [slew_violators]
utl::report "ECO round 2: $sized drivers sized up, [dict size $left] pins still over the slew target"
dict for {pin slack} $left {
    utl::report [format "ECO round 2: still over the target: %s by %.1f ps" $pin [expr {-$slack}]]
}

# Slow tile inputs buffered
set dbu_per_micron [$block getDbUnitsPerMicron]
set buffered 0
foreach entry $slow_inputs {
    lassign $entry name slew slack
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        fail "no database pin for $name"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        fail "no location for $name"
    }
    incr buffered
    insert_buffer -buffer_cell $tile_input_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu_per_micron}] [expr {double($y) / $dbu_per_micron}]] \
        -buffer_name eco2_tile_input_$buffered -net_name eco2_tile_input_net_$buffered
    utl::report [format "ECO round 2: %s, slew %.1f ps, setup slack %.1f ps: buffered beside the pin" $name $slew $slack]
}
utl::report "ECO round 2: $buffered tile inputs buffered"

# No buffer is removed, because merging two nets can stop the incremental
# global route with GRT-0703.
repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose

# Hold is repaired with a 15 ps margin, because routing the changed clock nets
# again can break hold between input registers whose branch the port alignment
# moved.
repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose

# Legalize changed cells only
set repaired [state_of $block]
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || ![dict exists $repaired $name]} continue
    if {[dict get $before $name] ne [dict get $repaired $name]} continue
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ==============================================================================
# Nets to route again
# ==============================================================================

# Changed cells
set after [state_of $block]
set changed {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    lappend changed [$block findInst $name]
}
set removed 0
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}

# Nets of cells within a halo of a changed cell are routed again too, because
# their pin access and the wires near them change.
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {5 * $dbu}]
set halo_x [expr {2 * $dbu}]
set halo_y [expr {1 * $dbu}]
set grid {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $bucket}]} {$gx <= [$box xMax] / $bucket} {incr gx} {
        for {set gy [expr {[$box yMin] / $bucket}]} {$gy <= [$box yMax] / $bucket} {incr gy} {
            dict lappend grid $gx,$gy $inst
        }
    }
}

set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
        for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
            if {![dict exists $grid $gx,$gy]} continue
            foreach other [dict get $grid $gx,$gy] {
                set obox [$other getBBox]
                if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                dict set neighbours [$other getName] $other
            }
        }
    }
}

# Nets to route
set touched {}
set reroute {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
            dict set reroute [$net getName] $net
        }
    }
}
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
utl::report "ECO round 2: [llength $changed] instances new, resized or moved, $removed removed"
utl::report "ECO round 2: [dict size $touched] nets on them, [dict size $reroute] nets with the halo's"

# ==============================================================================
# Route
# ==============================================================================

global_route -end_incremental

# Full or local reroute
set full_route [expr {[info exists ::env(ECO2_FULL_ROUTE)] && $::env(ECO2_FULL_ROUTE) eq "1"}]
if {$full_route} {
    set reroute {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
    utl::report "ECO round 2: routing all [dict size $reroute] signal nets again"
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The round fails on any violation left rather than routing a second time,
# because a second route in the same session leaves violations that no iteration
# clears. A local route can stop with DRT-1231 on a pin of a kept net, and make
# then repeats the round with ECO2_FULL_ROUTE=1.
set drc_report $::env(REPORTS_DIR)/eco2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
if {![file readable $drc_report]} {
    fail "the router wrote no violation report $drc_report"
}
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers} {
    fail "$markers routing violations left, listed in $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SDC as read, without margins
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
