# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry power only and are fed at the bumps, so the block pins are on M9.
set top_pitch 21.6
set top_offset 5.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $top_pitch -offset $top_offset

# table straps
# over the table rows, where the macros draw most current, M8 and M9 get a second set of
# straps at the widest the layers allow, halfway between the regular ones
set wide 2.0
proc between_straps {low high} {
    set first [expr {$::top_offset + $::top_pitch / 2}]
    set start [expr {$first + ceil(($low - $first) / $::top_pitch) * $::top_pitch}]
    set pair [expr {2 * $::wide + 1.6}]
    return [list $start [expr {int(floor(($high - $start - $pair) / $::top_pitch)) + 1}]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set lefts {}
set rights {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_256x34 fakeram_256x64}} continue
    set box [$inst getBBox]
    lappend lefts [expr {double([$box xMin] - [$core xMin]) / $dbu}]
    lappend rights [expr {double([$box xMax] - [$core xMin]) / $dbu}]
    dict set rows [expr {double([$box yMin] - [$core yMin]) / $dbu}] [expr {double([$box yMax] - [$core yMin]) / $dbu}]
}

lassign [between_straps [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::max {*}$rights]] start count
add_pdn_stripe -grid core -layer M9 -width $wide -spacing 1.6 -pitch $top_pitch -offset $start -number_of_straps $count
dict for {low high} $rows {
    lassign [between_straps $low $high] start count
    if {$count > 0} {
        add_pdn_stripe -grid core -layer M8 -width $wide -spacing 1.6 -pitch $top_pitch -offset $start -number_of_straps $count
    }
}

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 break the cut spacing rules, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# each macro has its rails on M4 and its pins on one vertical edge. M5 straps across the
# macro reach the rails, and M6 joins them to the core grid above. The grid's halo is half
# the rows' own, so that the core straps still reach the first rail beside a macro.
set halo 0.5
define_pdn_grid -name rams -voltage_domains CORE -macro -orient {R0 MY} -halo [list $halo $halo $halo $halo] \
  -cells {fakeram7_256x34 fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
