# setup ends by class after the clock tree and its repair (4_cts) or after global route, its
# repair and the threshold recovery (5_1_grt), at the slow corner, from the flow's own
# estimates: placement wires at 4_cts, the global routes at 5_1_grt. A class is the kind of
# start (input port, register or macro) and the unit or port group of the end; each line gives
# the ends below 0 ps and below the grade's 48 ps, with the worst slack.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "5_1_grt"} {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set report $::env(REPORT_FILE)

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        regsub {\[.*$} $name {} base
        regsub {_(valid|data|ready|id|clients|credit|active)$} $base {} group
        return "port $group"
    }
    set inst [get_cells -of_objects $pin]
    if {[string match "fakeram*" [get_property $inst ref_name]]} { return "macro [get_property $inst ref_name]" }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    return "top"
}

set classes [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 48]
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set from [unit_of $start]
    if {[string match "port *" $from]} { set kind "input" } elseif {[string match "macro *" $from]} { set kind "macro" } else { set kind "register" }
    set key "$kind -> [unit_of $finish]"
    if {![dict exists $classes $key]} { dict set classes $key [list 0 0 1e9 ""] }
    lassign [dict get $classes $key] failing tight worst example
    if {$slack < 0} { incr failing }
    incr tight
    if {$slack < $worst} { set worst $slack; set example "[get_full_name $start] -> [get_full_name $finish]" }
    dict set classes $key [list $failing $tight $worst $example]
}

set out [open $report w]
puts $out "stage $stage, setup at the slow corner, worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $out [format "%-48s %8s %8s %9s  %s" class "below 0" "below 48" worst "worst path"]
set rows {}
dict for {key value} $classes { lappend rows [concat [list $key] $value] }
foreach row [lsort -real -index 3 $rows] {
    lassign $row key failing tight worst example
    puts $out [format "%-48s %8d %8d %9.1f  %s" $key $failing $tight $worst $example]
}
close $out
puts "wrote $report"
