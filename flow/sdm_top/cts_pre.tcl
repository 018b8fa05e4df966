# ------------------------------------------------------------------------------
# cts_pre.tcl    Table clock pins off the tree builder
# ------------------------------------------------------------------------------

# Table clock pins are taken off before the tree is built and joined to the
# register tree afterwards. The builder would otherwise put the tables on the
# hard-block tree beside the tiles, far from their registers.
set ::table_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend ::table_clock_pins [list $inst [$iterm getNet]]
    $iterm disconnect
}
puts "Table clock pins taken off the tree: [llength $::table_clock_pins]"
