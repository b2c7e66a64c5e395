# clock wires
# the tree is routed on M5 to M7, so its estimate takes M5's values in place of the
# platform's average, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# the tree builder would give the 16 macros a branch of their own, clocked well before the
# flops that capture their read data. Their clock pins leave the clock net here and join
# leaves of the register tree once it is built.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::macro_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 930 "[llength $::macro_clocks] macro clock pins taken off the tree"
