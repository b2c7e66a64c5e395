set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(CHECK_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# cell views first, since the first Liberty read sets the time unit
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        if {[llength $views] != 1} { error "[llength $views] $group $vt views at $corner, one expected" }
        read_liberty [lindex $views 0]
    }
}
foreach macro $::env(CHECK_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(CHECK_TABLE)].spef
write_spef $spef
read_spef $spef

# the port delays count from the registers' mean clock arrival, as in the repair after
# the tree, and not from the ideal edge
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set unannotated 0
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated} $annotation]} { error "no parasitic annotation report" }
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $object]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} { incr unannotated }
}
if {$unannotated} { error "$unannotated loaded drivers have no parasitics" }

# min input delays and their reference pins, as the constraints left them
set written [file rootname $::env(CHECK_TABLE)].sdc
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set input_delay {}
foreach {match delay pin port} [regexp -all -inline -line -- \
        {^set_input_delay (\S+) [^\n]*-min [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $text] {
    dict set input_delay $port [list $delay $pin]
}

# clock pin of each register and macro
set clock_pin {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

# the clock cells' output pins from the root to a clock pin, through buffers,
# inverters and gates
set clock_paths {}
proc clock_path {pin} {
    global clock_paths
    set key [get_full_name $pin]
    if {[dict exists $clock_paths $key]} { return [dict get $clock_paths $key] }
    set found {}
    while 1 {
        set source ""
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} { set source $other }
        }
        if {$source eq ""} break
        set found [linsert $found 0 [get_full_name $source]]
        set cell [get_cells -of_objects $source]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] > 1} { set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] }
        if {[llength $inputs] != 1} break
        set pin $inputs
    }
    dict set clock_paths $key $found
    return $found
}

proc is_port {name} { expr {[string first / $name] < 0} }
proc is_scan_port {name} { string match scan_in* $name }
proc cell_of {name} { string range $name 0 [expr {[string last / $name] - 1}] }
proc is_macro_input {name} {
    if {[is_port $name]} { return 0 }
    string match fakeram* [get_property [get_cells [cell_of $name]] ref_name]
}
proc is_scan_input {name} {
    if {[is_port $name] || [file tail $name] ne "SI"} { return 0 }
    string match SDFH* [get_property [get_cells [cell_of $name]] ref_name]
}

# classes in order: the first that a path meets is its class, the rest are listed
proc classes {start end} {
    set met {}
    if {[is_port $start] && ![is_scan_port $start]} { lappend met port }
    if {[is_macro_input $end]} { lappend met macro }
    if {[is_scan_input $end] || [is_scan_port $start]} { lappend met scan }
    lappend met other
    return $met
}

# one end of a path: clock pin, late and early arrival, clock path. A data port launches
# at its reference pin plus its min input delay, with no clock path in common.
proc clock_side {name} {
    global clock_pin input_delay
    if {[is_port $name]} {
        if {![dict exists $input_delay $name]} { return {} }
        lassign [dict get $input_delay $name] delay reference
        set pin [get_pins $reference]
        return [list $pin [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_min_rise] + $delay}] {}]
    }
    set cell [cell_of $name]
    if {![dict exists $clock_pin $cell]} { return {} }
    set pin [dict get $clock_pin $cell]
    return [list $pin [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [clock_path $pin]]
}

# launch and capture late arrivals and their leaves; what the clocks take from the hold
# check: capture late less launch early, less the credit of the clock path in common
proc clocks {start end} {
    set launch [clock_side $start]
    set capture [clock_side $end]
    if {![llength $launch] || ![llength $capture]} { return {"" "" "" "" "" ""} }
    lassign $launch - launch_late launch_early launch_path
    lassign $capture - capture_late - capture_path
    set common ""
    foreach a $launch_path b $capture_path {
        if {$a ne $b} break
        set common $a
    }
    set credit 0
    if {$common ne ""} {
        set pin [get_pins $common]
        set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
    set leaf {path { expr {[llength $path] ? [cell_of [lindex $path end]] : "port"} }}
    list [format %.1f $launch_late] [format %.1f $capture_late] \
        [format %.1f [expr {$capture_late - $launch_early - $credit}]] \
        [apply $leaf $launch_path] [apply $leaf $capture_path] [expr {$common eq "" ? "" : [cell_of $common]}]
}

proc median {values} {
    if {![llength $values]} { return "-" }
    format %.1f [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# hold buffers: the repair names each one hold and a number
set buffers [lsort -dictionary [lmap cell [get_cells -filter "name =~ hold*"] {
    if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} continue
    get_full_name $cell
}]]

set table [open $::env(CHECK_TABLE) w]
puts $table "# corner $corner, layout $::env(CHECK_DEF), parasitics extracted with the kit's rules"
puts $table "# hold buffers [llength $buffers]"
set masters {}
foreach name $buffers { dict incr masters [get_property [get_cells $name] ref_name] }
dict for {master count} $masters { puts $table "# master $master $count" }
foreach reference [lsort -unique [lmap {port entry} $input_delay { lindex $entry 1 }]] {
    set pin [get_pins $reference]
    puts $table [format "# reference %s early %.1f late %.1f" $reference [get_property $pin arrival_min_rise] \
                     [get_property $pin arrival_max_rise]]
}

# every scan hop from flop to flop, padded or not, on one leaf or across leaves
set hops {same {} different {}}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"] {
    set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {$path eq ""} continue
    set start [get_full_name [get_property $path startpoint]]
    if {[is_port $start]} continue
    lassign [clocks $start [get_full_name $pin]] launch capture clock a b
    if {$launch eq ""} continue
    dict lappend hops [expr {$a eq $b ? "same" : "different"}] [list [expr {$capture - $launch}] $clock]
}
foreach kind {same different} {
    set rows [dict get $hops $kind]
    puts $table "# scan hops $kind [llength $rows] skew [median [lmap row $rows { lindex $row 0 }]]\
        clock [median [lmap row $rows { lindex $row 1 }]]"
}

puts $table [join {buffer class endpoint startpoint hold_ps setup_ps delay_ps chain padding_ps launch_ps capture_ps
                   clock_ps launch_leaf capture_leaf common min_input_ps also} \t]
foreach name $buffers {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set setup [get_property $output slack_max]
    set setup [expr {$setup eq "" ? "" : [format %.1f $setup]}]
    set path [find_timing_paths -through $output -path_delay min -group_path_count 1]
    lassign {"" "" "" ""} hold delay chain padding
    if {$path ne ""} {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set hold [format %.1f [get_property $path slack]]
        set chain 0
        set padding 0
        set before ""
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            set at [get_property $point arrival]
            if {[regexp {^hold[0-9]+/} $pin] && [get_property [get_property $point pin] direction] eq "output"} {
                incr chain
                set padding [expr {$padding + $at - $before}]
                if {$pin eq [get_full_name $output]} { set delay [format %.1f [expr {$at - $before}]] }
            }
            set before $at
        }
        set padding [format %.1f $padding]
    } else {
        # no timed hold path through it: the startpoint and endpoint of its fanin and
        # fanout that give the first class
        set starts [lsort [lmap pin [get_fanin -to $input -startpoints_only] { get_full_name $pin }]]
        set ends [lsort [lmap pin [get_fanout -from $output -endpoints_only] { get_full_name $pin }]]
        set start [lindex $starts 0]
        set end [lindex $ends 0]
        foreach candidate [lreverse $ends] {
            if {[is_scan_input $candidate]} { set end $candidate }
        }
        foreach candidate [lreverse $ends] {
            if {[is_macro_input $candidate]} { set end $candidate }
        }
        foreach candidate [lreverse $starts] {
            if {[is_scan_port $candidate]} { set start $candidate }
        }
        foreach candidate [lreverse $starts] {
            if {[is_port $candidate] && ![is_scan_port $candidate]} { set start $candidate }
        }
    }
    set met [classes $start $end]
    set min_input ""
    if {[is_port $start] && [dict exists $input_delay $start]} { set min_input [lindex [dict get $input_delay $start] 0] }
    set also [join [lrange [lsearch -all -inline -not $met other] 1 end] ,]
    puts $table [join [list $name [lindex $met 0] $end $start $hold $setup $delay $chain $padding \
                       {*}[clocks $start $end] $min_input $also] \t]
}
close $table
