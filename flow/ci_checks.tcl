source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set failures {}

# constraints as written, read again on the placed netlist
# objects that a constraint names and does not find are warned about in this log, which
# the make recipe searches.
read_sdc $::env(SDC_FILE)

# unconstrained endpoints, unclocked registers and loops
set report $::env(REPORTS_DIR)/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set channel [open $report]
set findings [split [string trim [read $channel]] "\n"]
close $channel

# the spare flip-flops have their clock tied low on purpose, so their clock pins leave the
# unclocked list, and a list that only they filled goes with them
set spare_clocks 0
set kept {}
set heading ""
set listed {}
foreach line [concat $findings [list "end"]] {
    if {[string match " *" $line]} {
        if {[string match "*unclocked*" $heading] && [string match "  $::env(PFU_SPARE_PREFIX)*/CLK" $line]} {
            incr spare_clocks
        } else {
            lappend listed $line
        }
        continue
    }
    if {$heading ne "" && ([llength $listed] || ![string match "*unclocked*" $heading])} {
        lappend kept $heading {*}$listed
    }
    set heading $line
    set listed {}
}
if {[llength $kept]} {
    lappend failures "check_setup: [join $kept \n]"
}
puts "spare flip-flop clock pins left unclocked, tied low: $spare_clocks"

# macros: placed and held, inside the core, on the site and track grids, N or MY, apart
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set m4_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend failures "$name is not fixed"
    }
    if {[$macro getOrient] ni {R0 MY}} {
        lappend failures "$name is turned [$macro getOrient], not N or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $m4_pitch} {
        lappend failures "$name is off the site or M4 track grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# supplies: every supply pin on its net, and the grid in one piece
# cells are not legalized yet, so the grid is checked as at the floorplan and the cells
# by their supply pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures {
    puts "CI FAILURE: $failure"
}
if {[llength $failures]} {
    utl::error FLW 930 "[llength $failures] placement checks failed"
}
puts "CI placement checks passed: [llength $macros] macros, supplies, constraints"
