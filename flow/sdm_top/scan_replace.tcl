# ------------------------------------------------------------------------------
# scan_replace.tcl    Swap the top's own flops for scan flops
# ------------------------------------------------------------------------------

# The divider toggle and the first stage of each synchronizer stay plain flops,
# because shifting through them would disturb the clock divider or the reset
# crossing.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set non_scan    {*divider_toggle* *sync_first*}

# DFFHQN to its SDFH twin
set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            utl::error FLW 911 "[$inst getName] ($master_name) has no scan twin."
        }
        continue
    }

    set name [$inst getName]
    set plain 0
    foreach pattern $non_scan {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # Connections of the plain flop
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
    }

    # Same name, scan master
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D]   connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm QN]  connect $output
    [$scan findITerm SE]  connect $scan_enable

    # SI closes on the flop's own QN until the chains are stitched after
    # global placement, so that no input floats meanwhile.
    [$scan findITerm SI]  connect $output
    incr replaced
}

# Three plain flops expected
utl::report "Scan replacement: $replaced flops, [llength $kept] kept plain"
foreach name $kept {
    utl::report "  plain: $name"
}
if {[llength $kept] != 3} {
    utl::error FLW 912 "Expected the divider toggle and two synchronizer first stages as plain flops."
}
