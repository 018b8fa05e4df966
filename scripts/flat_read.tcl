# ------------------------------------------------------------------------------
# flat_read.tcl    Flat tile and top netlists with parasitics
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

proc readable {name} {
    set path [setting $name]
    if {![file isfile $path] || ![file readable $path]} {
        stop "$name: cannot read $path"
    }
    return $path
}

# ==============================================================================
# Inputs
# ==============================================================================

set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
    stop "FLAT_CORNER is '$corner', not slow or fast"
}

set tile_netlist [readable FLAT_TILE_NETLIST]
set tile_spef    [readable FLAT_TILE_SPEF]
set top_netlist  [readable FLAT_TOP_NETLIST]
set sdc_file     [readable FLAT_SDC]

# Optional top SPEF
set top_spef ""
set top_unannotated [expr {[info exists ::env(FLAT_ALLOW_NO_TOP_SPEF)] && $::env(FLAT_ALLOW_NO_TOP_SPEF) eq "1"}]
if {$top_unannotated} {
    puts [string repeat "!" 80]
    puts "!!  FLAT_ALLOW_NO_TOP_SPEF=1: the top's wires are NOT annotated."
    puts "!!  Every path through the top is timed without wire delay, so these"
    puts "!!  figures are estimates and sign nothing off."
    puts [string repeat "!" 80]
} else {
    set top_spef [readable FLAT_TOP_SPEF]
}

# Kit and SRAM Liberty
set libraries [setting FLAT_LIBS]
foreach library $libraries {
    if {![file isfile $library] || ![file readable $library]} {
        stop "FLAT_LIBS: cannot read $library"
    }
    if {[string match -nocase *sdm_tile* [file tail $library]]} {
        stop "FLAT_LIBS names the tile's abstract view $library, which would hide the tile's paths"
    }
}

puts "corner        $corner"
puts "tile netlist  $tile_netlist"
puts "tile SPEF     $tile_spef"
puts "top netlist   $top_netlist"
puts "top SPEF      [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts "SDC           $sdc_file"

# ==============================================================================
# Libraries and netlists
# ==============================================================================

# Known kit Liberty warnings
if {[info commands suppress_msg] ne ""} {
    suppress_msg 1212 198
} else {
    suppress_message STA 1212
    suppress_message STA 198
}
foreach library $libraries {
    read_liberty $library
}

read_verilog $tile_netlist
read_verilog $top_netlist
link_design sdm_top

# Eight tile instances
set tiles {}
foreach instance [get_cells u_tile*] {
    if {[get_property $instance ref_name] eq "sdm_tile"} {
        lappend tiles [get_full_name $instance]
    }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
    stop "the top holds [llength $tiles] instances of sdm_tile, not 8: $tiles"
}

# ==============================================================================
# Parasitics
# ==============================================================================

# SPEF with its own divider
proc read_parasitics {path args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}

# Top and tile parasitics
if {$top_spef ne ""} {
    read_parasitics $top_spef
}
foreach tile $tiles {
    read_parasitics $tile_spef -path $tile
}

# Level owning a pin
proc level_of {name} {
    global tiles
    foreach tile $tiles {
        if {[string first "$tile/" $name] == 0} {
            return $tile
        }
    }
    return top
}

# A driver with no net, such as a tree's dummy load, has nothing to annotate.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 1
    }
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            return 1
        }
    }
    return 0
}

# Unannotated drivers by level. A net that crosses a tile's edge is charged to
# the top, because the tile's SPEF ends at its ports.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated [dict create top 0]
foreach tile $tiles {
    dict set unannotated $tile 0
}
set section ""
set driver ""
foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section whole
        continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
        set section partial
        continue
    }
    if {$section eq "" || [string trim $line] eq ""} {
        continue
    }
    set name [string trim $line]
    if {[string match "  *" $line]} {
        if {[level_of $name] ne [level_of $driver]} {
            dict set charged $driver top
        }
        continue
    }
    set driver $name
    set level [level_of $name]
    if {$section eq "whole" && !($top_unannotated && $level eq "top") && ![loaded $name]} {
        continue
    }
    dict set charged $driver $level
}
if {[info exists charged]} {
    dict for {driver level} $charged {
        dict incr unannotated $level
    }
}
# Verdict per level
dict for {level count} $unannotated {
    if {$level eq "top" && $top_unannotated} {
        puts [format "WARN  %-10s %6d nets not annotated, as FLAT_ALLOW_NO_TOP_SPEF=1 allows" top $count]
        continue
    }
    judge [expr {$count == 0 ? "PASS" : "FAIL"}] [format "%-10s %6d loaded nets not annotated" $level $count]
}

# ==============================================================================
# Constraints
# ==============================================================================

# Sign-off reads the SDC in functional mode, which holds scan_en and test_mode
# at 0, and with the tree built, so the port budgets take a reference register.
set ::env(SIGNOFF_MODE) func
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
