# port slacks under the hand-off constraints against those under the sign-off ones
lassign $argv signoff handoff label tolerance skipped arrivals

# sign-off counts the port delays from one register near the mean arrival of all registers,
# and the hand-off constraints from the mean arrival of the port registers, so the slacks
# may differ by the distance between the two as well as by the tolerance
proc references {file} {
    set found {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "# reference"} { dict set found [lindex $fields 1] [lrange $fields 2 end] }
    }
    close $input
    return $found
}
set offset 0.0
set offset_at ""
if {$arrivals ne ""} {
    set means {}
    set input [open $arrivals]
    while {[gets $input line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] clock count late early
        dict set means $clock [list $late $early]
    }
    close $input
    dict for {clock reference} [references $signoff] {
        lassign $reference pin late early
        if {![dict exists $means $clock]} {
            puts "FAIL  $label: no mean arrival of $clock in $arrivals"
            exit 1
        }
        lassign [dict get $means $clock] mean_late mean_early
        foreach arrival [list $late $early] mean [list $mean_late $mean_early] {
            if {abs($arrival - $mean) > $offset} {
                set offset [expr {abs($arrival - $mean)}]
                set offset_at "$clock at $pin"
            }
        }
    }
    if {$offset_at eq ""} {
        puts "FAIL  $label: no reference register in $signoff"
        exit 1
    }
}
set allowed [expr {$tolerance + $offset}]

proc slacks {file} {
    set found {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[string match #* $line]} continue
        set fields [split $line \t]
        dict set found [lindex $fields 0] [lrange $fields 2 end]
        dict set ::directions [lindex $fields 0] [lindex $fields 1]
    }
    close $input
    return $found
}
proc finite {text} { expr {[string is double -strict $text] && abs($text) < 1e30} }

set reference [slacks $signoff]
set candidate [slacks $handoff]

# judged without the common clock path credit, which sign-off takes between a launching
# register and the reference register of an output delay and a plain figure cannot hold
set compared 0
set worst 0.0
set worst_at ""
set credit 0.0
set failures {}
dict for {port values} $reference {
    if {$port in {VDD VSS} || $port in $skipped} continue
    if {![dict exists $candidate $port]} {
        lappend failures "$port missing"
        continue
    }
    incr compared
    foreach check {setup hold} index {2 3} credited {0 1} {
        set expected [lindex $values $index]
        set found [lindex [dict get $candidate $port] $index]
        if {![finite $expected] || ![finite $found]} {
            if {$expected ne $found} { lappend failures "$port $check $found for $expected" }
            continue
        }
        set difference [expr {$found - $expected}]
        if {abs($difference) > $worst} {
            set worst [expr {abs($difference)}]
            set worst_at "$port $check"
        }
        if {abs($difference) > $allowed} { lappend failures [format "%s %s %+.2f ps" $port $check $difference] }
        set with [lindex $values $credited]
        if {[finite $with] && [dict get $::directions $port] eq "output"} { set credit [expr {max($credit, $with - $expected)}] }
    }
}

if {[llength $failures]} {
    puts "FAIL  $label: [llength $failures] of [expr {2 * $compared}] port slacks off sign-off's by more than [format %.2f $allowed] ps ([join [lrange $failures 0 9] {, }])"
    exit 1
}
puts [format "PASS  %s: setup and hold of %d ports within %.2f ps of sign-off's (largest %.2f ps, %s)" \
    $label $compared $allowed $worst $worst_at]
if {$offset_at ne ""} {
    puts [format "note  %s: %.2f ps of it is the distance from the port registers' mean arrival to sign-off's reference register (%s)" \
        $label $offset $offset_at]
}
puts [format "note  %s: sign-off credits up to %.1f ps of common clock path to output ports" $label $credit]
