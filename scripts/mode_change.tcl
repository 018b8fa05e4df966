# ------------------------------------------------------------------------------
# mode_change.tcl    AXI reset timing with axi_clk at the clk rate
# ------------------------------------------------------------------------------

set failures 0

proc judge {status text} {
    global failures
    if {$status eq "FAIL"} {
        incr failures
    }
    puts "$status  $text"
}

proc stop {text} {
    puts "FAIL  $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return [string trim $::env($name)]
}

proc readable {path label} {
    if {![file isfile $path] || ![file readable $path]} {
        stop "$label: cannot read $path"
    }
    return $path
}

# ==============================================================================
# Inputs
# ==============================================================================

set corner [setting MODE_CORNER]
if {$corner ni {slow fast}} {
    stop "MODE_CORNER is '$corner', not slow or fast"
}
set odb_file   [readable [setting MODE_ODB] MODE_ODB]
set spef_file  [readable [setting MODE_SPEF] MODE_SPEF]
set sdc_file   [readable [setting MODE_SDC] MODE_SDC]
set report_dir [setting MODE_REPORT_DIR]
file mkdir $report_dir
set report_file [file join $report_dir "$corner.rpt"]
file delete $report_file

puts "corner  $corner"
puts "layout  $odb_file"
puts "SPEF    $spef_file"
puts "SDC     $sdc_file"

# ==============================================================================
# Libraries
# ==============================================================================

# The SEQ libraries are read from copies without the clock gates' 'when'
# conditions. With the enable held by case analysis, OpenSTA would otherwise
# give axi_clk no source latency.
proc without_gate_conditions {path} {
    global report_dir
    set input [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $input
    }
    set copy [file join $report_dir liberty [file rootname [file tail $path]]]
    if {![string match *.gz $path]} {
        set copy [file join $report_dir liberty [file tail $path]]
    }
    file mkdir [file dirname $copy]
    set output [open $copy w]
    set in_gate 0
    set removed 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)} $line -> cell]} {
            set in_gate [string match ICG* $cell]
        }
        if {$in_gate && [regexp {^\s*when\s*:} $line]} {
            incr removed
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    return [list $copy $removed]
}

# Libraries of the corner
suppress_message STA 1212
foreach library [setting MODE_LIBS] {
    readable $library MODE_LIBS
    if {[string match *_SEQ_* [file tail $library]]} {
        lassign [without_gate_conditions $library] library removed
        puts "Liberty $library, $removed gate conditions removed"
    }
    read_liberty $library
}

# ==============================================================================
# Layout and parasitics
# ==============================================================================

read_db $odb_file

# SPEF with its own divider
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

# Every driver with a load must be annotated. The tree's dummy loads drive
# nothing and are left out.
proc loaded {pin} {
    foreach net [get_nets -quiet -of_objects $pin] {
        if {[llength [get_pins -quiet -of_objects $net]] > 1} {
            return 1
        }
    }
    return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections 0
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr sections
        continue
    }
    set name [string trim $line]
    if {$sections == 0 || $name eq "" || [string match "  *" $line]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [loaded $pin]} {
        incr unannotated
    }
}
if {$sections != 2} {
    judge FAIL "parasitic annotation report not read ($sections of 2 sections found)"
} else {
    judge [expr {$unannotated ? "FAIL" : "PASS"}] "parasitics: $unannotated loaded drivers not annotated"
}

# ==============================================================================
# Constraints
# ==============================================================================

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# Generated clocks take their period at the first timing update.
sta::redirect_string_begin
report_clock_properties
set clock_report [sta::redirect_string_end]
set periods [dict create]
foreach line [split $clock_report "\n"] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+} $line -> clock value]} {
        dict set periods $clock $value
    }
}
if {![dict exists $periods clk] || ![dict exists $periods axi_clk]} {
    stop "clock report lists [dict keys $periods], not clk and axi_clk"
}
set period [dict get $periods clk]
set axi_period [dict get $periods axi_clk]
judge [expr {$axi_period == $period ? "PASS" : "FAIL"}] \
    [format "axi_clk period %.1f ps, clk period %.1f ps" $axi_period $period]
if {![info exists reset_driver] || [llength $reset_driver] != 1} {
    stop "the SDC names no single driver of rst in reset_driver"
}
set reset_name [get_full_name $reset_driver]
puts "rst     $reset_name held at 1"

# ==============================================================================
# Registers on axi_clk
# ==============================================================================

# Reset registers with bits and reset value. The row buffer is named after its
# output, table_wdata, and each handshake register after the port that it drives.
set reset_registers {
    u_regs.s_axi_awready        1    0
    u_regs.s_axi_arready        1    0
    u_regs.table_req            1    0
    u_regs.s_axi_bvalid         1    0
    u_regs.s_axi_rvalid         1    0
    u_regs.enable               1    0
    u_regs.drop_clear           1    0
    u_regs.scale                64   0
    u_regs.table_row            8    0
    u_regs.table_sel            1    0
    u_regs.table_copy           2    0
    u_regs.table_read           1    0
    u_regs.table_wdata          256  0
    u_clock_reset.hold_count    3    4
}

# Registers without reset
set plain_registers {
    u_regs.s_axi_bresp
    u_regs.s_axi_rresp
    u_regs.s_axi_rdata
    u_clock_reset.u_axi_rst_sync.sync_first
    u_clock_reset.u_axi_rst_sync.q
}

# Reset values by register
set reset_values [dict create]
set reset_bits 0
foreach {register bits value} $reset_registers {
    dict set reset_values $register $value
    incr reset_bits $bits
}

# Registers on axi_clk by list
set reset_cells {}
set plain_cells {}
set latch_cells {}
set found [dict create]
foreach cell [all_registers -clock axi_clk] {
    set name [get_full_name $cell]
    regsub {\$.*$} $name "" register
    set bit 0
    if {[regexp {^(.*)\[(\d+)\]$} $register -> base index]} {
        set register $base
        set bit $index
    }
    if {[dict exists $reset_values $register]} {
        dict incr found $register
        lappend reset_cells [list $cell $register $bit]
    } elseif {$register in $plain_registers} {
        lappend plain_cells $cell
    } elseif {[string match scan_lockup_* $register]} {
        lappend latch_cells $cell
    } else {
        judge FAIL "register $name on axi_clk is in neither list of this check"
    }
}
foreach {register bits value} $reset_registers {
    set count [expr {[dict exists $found $register] ? [dict get $found $register] : 0}]
    if {$count != $bits} {
        judge FAIL "$register: $count registers on axi_clk, expected $bits"
    }
}
judge [expr {[llength $reset_cells] == $reset_bits ? "PASS" : "FAIL"}] \
    "[llength $reset_cells] reset registers and [llength $plain_cells] registers without reset on axi_clk"

# Lockup latches between scan chain branches hold no state of their own. Each
# must drive only scan inputs or scan outputs, which scan_en held at 0 leaves
# unused while rst is high.
set latch_loads 0
set other_loads 0
foreach cell $latch_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            incr latch_loads
            if {[get_property $load lib_pin_name] ne "SI"} {
                incr other_loads
                puts "      [get_full_name $cell] drives [get_full_name $load]"
            }
        }
    }
}
judge [expr {$other_loads || !$latch_loads && [llength $latch_cells] ? "FAIL" : "PASS"}] \
    "[llength $latch_cells] lockup latches on axi_clk, $other_loads of $latch_loads loads not a scan input"

# Pin lookups
proc pin_of {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    return ""
}

proc input_pins {cells {skip {CLK}}} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni $skip} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# The reset registers are judged at their data inputs. Their scan inputs
# carry the shift paths, which scan_en held at 0 leaves unused.
set reset_pins [input_pins [lmap entry $reset_cells {lindex $entry 0}] {CLK SI SE}]
set plain_pins [input_pins $plain_cells]
set gate_enable [pin_of $axi_gate ENA]
set gate_output [pin_of $axi_gate GCLK]
if {$gate_enable eq "" || $gate_output eq ""} {
    stop "the divider's gate [get_full_name $axi_gate] has no ENA or GCLK pin"
}

# ==============================================================================
# Path reports
# ==============================================================================

proc path_text {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    return [sta::redirect_string_end]
}

proc keep {title text} {
    global report_file
    set handle [open $report_file a]
    puts $handle "# $title\n$text"
    close $handle
}

proc edges {text} {
    set times {}
    foreach {match time} [regexp -all -inline -line {^\s+[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text] {
        lappend times $time
    }
    return $times
}

# The worst path is also judged on its edge separation, which must be one clk
# period for setup and zero for hold.
proc judge_worst {side state title pins args} {
    global period
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 \
                  -to $pins {*}$args]
    if {![llength $ends]} {
        judge FAIL [format "%-5s %-5s %-34s no timed path found" $check $state $title]
        return
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set text [path_text $end]
    set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
    lassign [edges $text] launch capture
    set expected [expr {$side eq "max" ? $period : 0.0}]
    if {[llength [edges $text]] != 2 || abs($capture - $launch - $expected) > 0.01} {
        set status FAIL
        puts "      edges [edges $text], expected a separation of $expected ps"
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    judge $status [format "%-5s %-5s %-34s %9.2f ps  %s -> %s" $check $state $title $slack $start $finish]
    keep "$check, $state, $title" $text
}

proc sides {} {
    global corner
    return [expr {$corner eq "slow" ? {max min} : {min}}]
}

# ==============================================================================
# Reset held
# ==============================================================================

puts "\nCompute reset held, $corner corner"

# Divider gate held open
set enable_value [sta::pin_sim_logic_value $gate_enable]
judge [expr {$enable_value eq "1" ? "PASS" : "FAIL"}] "gate enable [get_full_name $gate_enable] is $enable_value"

proc arrival {pin clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        return ""
    }
    return [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
}

# Clock arrival at gate and sink
set gate_arrival [arrival [pin_of $axi_gate CLK] clk]
set sink [pin_of [lindex $reset_cells 0 0] CLK]
set sink_arrival [arrival $sink axi_clk]
if {$gate_arrival eq "" || $sink_arrival eq ""} {
    judge FAIL "no clock arrival at the gate's CLK pin or at [get_full_name $sink]"
} else {
    judge [expr {$sink_arrival > $gate_arrival ? "PASS" : "FAIL"}] \
        [format "axi_clk at %s %.1f ps, clk at the gate %.1f ps" [get_full_name $sink] $sink_arrival $gate_arrival]
}

# Each reset register's D pin must carry its reset value as a constant, so
# that no path from the AXI registers, the ports or clk can reach it.
set forced 0
set unforced 0
foreach entry $reset_cells {
    lassign $entry cell register bit
    set expected [expr {([dict get $reset_values $register] >> $bit) & 1}]
    set pin [pin_of $cell D]
    set value [expr {$pin eq "" ? "none" : [sta::pin_sim_logic_value $pin]}]
    if {$value eq $expected} {
        incr forced
    } else {
        incr unforced
        if {$unforced <= 10} {
            judge FAIL "[get_full_name $cell] D is $value, not held at its reset value $expected"
        }
    }
}
judge [expr {$unforced ? "FAIL" : "PASS"}] "$forced of [llength $reset_cells] reset registers have D held at the reset value"

# With every data input held at its reset value no path reaches them, which
# the count above has shown pin by pin. A path that is found is judged.
foreach side [sides] {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![llength [find_timing_paths -path_delay $side -group_path_count 1 -to $reset_pins]] &&
        !$unforced && $forced == [llength $reset_cells]} {
        judge PASS [format "%-5s %-5s %-34s no timed path, every data input constant" $check held "into the reset registers"]
    } else {
        judge_worst $side held "into the reset registers" $reset_pins
    }
}

# Registers without reset, not judged
set ends {}
if {$corner eq "slow"} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 -to $plain_pins]
}
if {[llength $ends]} {
    set end [lindex $ends 0]
    puts [format "INFO  setup held  %-34s %9.2f ps  %s, not judged" "into registers without reset" \
              [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

# ==============================================================================
# Reset entry
# ==============================================================================

# The first edge with rst high is an axi_clk edge too. The reset sources are
# timed to every reset register and to the gate enable, at one clk period.
puts "\nEdge at which rst rises, $corner corner"
unset_case_analysis $reset_driver

set reset_sources [get_cells -of_objects $reset_driver]
foreach pattern {u_clock_reset.hold_count* u_clock_reset.axi_request_delayed* u_clock_reset.u_axi_rst_sync.q*} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        judge FAIL "no register matches $pattern"
    }
    lappend reset_sources {*}$cells
}

foreach side [sides] {
    judge_worst $side entry "rst to the reset registers" $reset_pins -from [get_cells -of_objects $reset_driver]
    judge_worst $side entry "rst to the gate enable" [list $gate_enable] -from [get_cells -of_objects $reset_driver]
    judge_worst $side entry "reset sources to reset registers" $reset_pins -from $reset_sources
}

# ==============================================================================
# Result
# ==============================================================================

if {$failures} {
    puts "FAIL  mode_change $corner: $failures failures"
    exit 1
}
puts "PASS  mode_change $corner"
exit 0
