# ------------------------------------------------------------------------------
# scan_replace.tcl    Swap every flop for its scan twin
# ------------------------------------------------------------------------------

# Each DFFHQN is rebuilt under its own name as SDFH, which matches it in D, CLK
# and QN and adds SE and SI. The flow's scan_replace crashes on this kit.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flop replacement
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # Connections of the plain flop
    set name   [$inst getName]
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D]   connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm QN]  connect $output
    [$scan findITerm SE]  connect $scan_enable

    # SI is tied to the flop's own QN until the chains are stitched after
    # global placement, so that no input floats.
    [$scan findITerm SI]  connect $output
    incr replaced
}

# Utilization after replacement
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

utl::report "Scan replacement: $replaced flops"
utl::report [format "Cells after scan replacement: %d, %.1f um2, SLVT %.1f%%" \
    $cell_count $cell_area [expr {100.0 * $slvt_count / $cell_count}]]
utl::report [format "Core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * $cell_area / $core_area}]]
