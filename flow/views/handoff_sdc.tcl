# write a mode's constraints to stand alone: every command of the source as evaluated,
# with each port delay against the mean clock arrival turned into a plain figure
lassign $argv source arrivals target note

set late {}
set early {}
if {$arrivals ne ""} {
    set input [open $arrivals]
    set figures {}
    while {[gets $input line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign [split $line \t] clock count late_time early_time
        dict set late $clock $late_time
        dict set early $clock $early_time
        lappend figures "$clock $late_time ps late and $early_time ps early over $count registers"
    }
    close $input
    append note "\nmean clock arrival at the port registers: [join $figures {, }]"
}

# commands are recorded, object queries come back as their own text
set reader [interp create]
$reader eval {
    set calls {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
        proc $query {args} "return \"\\uE000\\\[[list $query] \[join \[lmap word \$args {list \$word}\]\]\\\]\""
    }
    proc source {file} {
        if {[file tail $file] ne "sdc.tcl"} { error "$file: only the mean arrival may be sourced" }
    }
    proc at_mean_arrival {clock} { list -clock $clock -reference_pin @mean }
    proc unknown {args} {
        lappend ::calls [list [dict get [info frame 1] line] $args]
        return
    }
}
set input [open $source]
set text [read $input]
close $input
$reader eval $text
set calls [$reader eval {set calls}]
interp delete $reader

proc word {text} {
    if {[string index $text 0] eq "\uE000"} { return [regsub -all {\s+\]$} [string range $text 1 end] {]}] }
    list $text
}

# input delays add the arrival, output delays take it off. Late arrivals go with
# -max on inputs and -min on outputs, early ones with the other two.
proc plain {call} {
    global late early
    set command [lindex $call 0]
    set words [lrange $call 1 end]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { return $call }
    set words [lreplace $words $at [expr {$at + 1}]]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set side [expr {"-min" in $words ? "min" : "max"}]
    set index [lsearch -regexp $words {^-?[0-9.]+$}]
    set delay [lindex $words $index]
    if {![dict exists $late $clock]} {
        set arrival 0
    } elseif {$command eq "set_input_delay"} {
        set arrival [dict get [expr {$side eq "max" ? $late : $early}] $clock]
    } else {
        set arrival [expr {-[dict get [expr {$side eq "max" ? $early : $late}] $clock]}]
    }
    list $command {*}[lreplace $words $index $index [format %.2f [expr {$delay + $arrival}]]]
}

# each source line's commands in one group, under the comment above that line
set lines [split $text \n]
set output [open $target w]
foreach line [split $note \n] { puts $output "# $line" }
set previous 0
foreach entry $calls {
    lassign $entry number call
    if {$number != $previous} {
        set first $number
        while {$first > 1 && [string match #* [string trim [lindex $lines $first-2]]]} { incr first -1 }
        if {$first < $number || [string trim [lindex $lines $first-2]] eq ""} { puts $output "" }
        foreach comment [lrange $lines $first-1 $number-2] { puts $output [string trim $comment] }
        set previous $number
    }
    puts $output [join [lmap text [plain $call] { word $text }]]
}
close $output
