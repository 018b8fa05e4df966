# ------------------------------------------------------------------------------
# cts_post.tcl    Table clock pins, branch alignment, budgets, repair
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] clock_align.tcl]
set ::clock_align::leaf_master [lindex $::env(CTS_BUF_LIST) 1]

proc is_tree_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Leaf nets below a root
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 1
        set reaches_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                set leaf 0
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential]} {
                set reaches_register 1
            }
        }
        if {$leaf && $reaches_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Slow rising arrival (ps)
proc clock_arrival {iterm clock} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set pin [get_pins [$iterm getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times $clock slow] * 1e12}]
}

# ==============================================================================
# Table clock pins on the register tree
# ==============================================================================

# Mean register arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    if {![regexp {^(SDFH|DFF)} [get_property [$pin instance] ref_name]]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk slow]} {
        lappend arrivals [expr {[dict get $times clk slow] * 1e12}]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set reach [ord::microns_to_dbu 60]

# Each table joins the leaf net within reach whose arrival is nearest the
# register mean. The nearest leaf can end one of the builder's delay chains and
# clock the table hundreds of ps after the registers.
foreach entry $::table_clock_pins {
    lassign $entry inst root
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 0
    foreach net [leaf_nets $root] {
        if {[string match clkalign_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set late [expr {abs([clock_arrival $driver clk] - $register_mean)}]
        set cost [expr {$distance > $reach ? 1e6 + $distance : $late}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
        }
    }
    # Separate branch per table
    set tap [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set name "clkalign_table_[incr ::clock_align::counter]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::clock_align::leaf_master] $name]
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "  %-40s beside %-30s %6.1f um away, %5.1f ps from the register mean" [$inst getName] \
        [$best getName] [ord::dbu_to_microns $best_distance] [expr {min($best_cost, 999.0)}]]
}

# ==============================================================================
# Branch alignment
# ==============================================================================

# Tile insertion, slow view
# Each tile counts with its own insertion, midway between the earliest and
# latest register of its slow view.
set tile_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *sdm_tile*]
set text [read [open $tile_lib]]
regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_min
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_max
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sdm_tile"} {
        dict set ::clock_align::fixed_insertion [$inst getName] [expr {($tile_min + $tile_max) / 2}]
    }
}

# The generated clock is taken off while branches are measured, so that clk is
# traced through the divider's gate and the axi_clk registers are brought to the
# arrival of the clk registers.
set block [ord::get_db_block]
delete_generated_clock [get_clocks axi_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Four alignment passes
set clock_root [[$block findBTerm clk] getNet]
set align_target ""
for {set pass 0} {$pass < 4} {incr pass} {
    puts "Clock branch alignment, pass [expr {$pass + 1}]"
    set align_target [::clock_align::pass $clock_root $align_target]
    detailed_placement
    estimate_parasitics -placement
}

# Leaves are split above 45 ps against the 60 ps limit at TT, and taps above
# 150 ps against 320 ps at SS, because routed slew comes out about a quarter
# above the placement estimate on leaves and up to 1.4 times on taps. Split and
# alignment alternate, because alignment can load a tap anew.
set tap_limit 150.0
for {set round 1} {$round <= 3} {incr round} {
    set split [::clock_align::split_leaves $clock_root 45.0]
    incr split [::clock_align::split_taps $clock_root $tap_limit]
    puts "Clock nets split, round $round: $split"
    if {!$split} break
    detailed_placement
    estimate_parasitics -placement
    for {set pass 0} {$pass < 2} {incr pass} {
        puts "Clock branch alignment after the split, pass [expr {$pass + 1}]"
        set align_target [::clock_align::pass $clock_root $align_target]
        detailed_placement
        estimate_parasitics -placement
    }
}

# Result and slow clock pins
puts "Clock branch alignment, result"
::clock_align::report $clock_root $align_target
set slow [::clock_align::slow_pins $tap_limit]
puts "Clock input pins over $tap_limit ps at SS, estimated: [llength $slow]"
foreach entry [lrange $slow 0 9] {
    puts [format "  %-60s %.1f ps" {*}$entry]
}

# ==============================================================================
# Scan chains by clock branch
# ==============================================================================

# Top chains only
source [file join [file dirname [file normalize [info script]]] .. scan_restitch.tcl]
set scan_chains {}
for {set bit 32} {$bit < 40} {incr bit} {
    lappend scan_chains [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
::scan_restitch::run $scan_chains 1000

# ==============================================================================
# Port budgets from the built tree
# ==============================================================================

# The AXI registers are timed on clk through the divider's gate, so that each
# corner has its own latency (sign-off times axi_clk itself). Paths between them
# and at their ports get two cycles, because axi_clk takes every second clk
# edge.
set ::clock_tree_built 1
set ::sdm_top_flow_clk_only 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach {from to} [list $axi_inputs $axi_registers $axi_registers $axi_registers $axi_registers $axi_outputs] {
    set_multicycle_path 2 -setup -from $from -to $to
    set_multicycle_path 1 -hold  -from $from -to $to
}

# The reset inputs get a hold check against the mean register arrival, as scan
# shift times them. The functional constraints take none, because a
# synchronizer takes any arrival.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$clk_outside -min 0 $reset_ports
unset_path_exceptions -hold -from $reset_ports
estimate_parasitics -placement

# ==============================================================================
# Repair
# ==============================================================================

# The hold buffer limit is raised to 35%, because shift paths between branches
# of the tree need more than the default fifth of the instances.
repair_timing_helper -max_buffer_percent 35
global_connect
detailed_placement
check_placement -verbose
