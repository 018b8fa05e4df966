# ------------------------------------------------------------------------------
# flow_gpl_faults.tcl    Planted faults that check_flow_gpl must catch
# ------------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set check      [file join [file dirname $script_dir] scripts check_flow_gpl.tcl]
set fault_dir  $::env(FAULT_DIR)
set failures   0
file mkdir $fault_dir

# Check run with exit status
proc run_check {odb sdc libs} {
    global check
    set ::env(CHECK_ODB)  $odb
    set ::env(CHECK_SDC)  $sdc
    set ::env(CHECK_LIBS) $libs
    set status 0
    if {[catch {exec openroad -exit -no_splash -threads 2 $check 2>@1} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            error "check did not run: $output"
        }
        set status [lindex $code 2]
    }
    return [list $status $output]
}

proc assert_that {name condition} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $name"
    } else {
        puts "FAIL  $name"
        incr failures
    }
}

proc item_status {output item} {
    if {[regexp -line "^(PASS|FAIL)  $item " $output -> status]} {
        return $status
    }
    return missing
}

# ==============================================================================
# Tile: a port misspelled in a scratch copy of the SDC
# ==============================================================================

# Misspelled SDC copy
set handle [open $::env(TILE_SDC)]
set text [read $handle]
close $handle
if {![regsub {get_ports \{([A-Za-z_]+)} $text "get_ports \{\\1_misspelled" text]} {
    error "no get_ports list in $::env(TILE_SDC)"
}
set bad_sdc [file join $fault_dir sdm_tile_misspelled.sdc]
set handle [open $bad_sdc w]
puts -nonewline $handle $text
close $handle

# Checks as built and planted
lassign [run_check $::env(TILE_GPL_ODB) $::env(TILE_SDC) $::env(TILE_LIBS)] status output
assert_that "tile as built: constraint objects pass" {[item_status $output "constraint objects"] eq "PASS"}

lassign [run_check $::env(TILE_GPL_ODB) $bad_sdc $::env(TILE_LIBS)] status output
puts $output
assert_that "tile fault: exit status non-zero" {$status != 0}
assert_that "tile fault: constraint objects fail" {[item_status $output "constraint objects"] eq "FAIL"}

# ==============================================================================
# Top: a table moved onto its neighbor and off the grid
# ==============================================================================

# A top without a placed database (as in CI, which places the tile alone)
# is left out, and the run says so.
if {[file exists $::env(TOP_GPL_ODB)]} {

    # Planted database
    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(TOP_GPL_ODB)
    set block [[$database getChip] getBlock]
    set index ""
    set neighbor ""
    foreach inst [$block getInsts] {
        switch -glob [[$inst getMaster] getName] {
            fakeram_256x128  { if {$index eq ""} { set index $inst } }
            fakeram7_256x256 { if {$neighbor eq ""} { set neighbor $inst } }
        }
    }
    lassign [$neighbor getLocation] x y
    $index setPlacementStatus PLACED
    $index setLocation [expr {$x + 1}] $y
    set bad_odb [file join $fault_dir sdm_top_table_overlap.odb]
    odb::write_db $database $bad_odb

    # Checks as built and planted
    lassign [run_check $::env(TOP_GPL_ODB) $::env(TOP_SDC) $::env(TOP_LIBS)] status output
    assert_that "top as built: macro placement pass" {[item_status $output "macro placement"] eq "PASS"}

    lassign [run_check $bad_odb $::env(TOP_SDC) $::env(TOP_LIBS)] status output
    puts $output
    assert_that "top fault: exit status non-zero" {$status != 0}
    assert_that "top fault: macro placement fail" {[item_status $output "macro placement"] eq "FAIL"}
} else {
    puts "not run: top faults, no placed top database"
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
    puts "flow_gpl_faults: $failures expectation(s) FAIL"
    exit 1
}
puts "flow_gpl_faults: PASS"
exit 0
