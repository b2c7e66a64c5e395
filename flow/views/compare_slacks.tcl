# port slacks under the hand-off constraints against those under the sign-off ones
lassign $argv signoff handoff label tolerance skipped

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
        if {abs($difference) > $tolerance} { lappend failures [format "%s %s %+.2f ps" $port $check $difference] }
        set with [lindex $values $credited]
        if {[finite $with] && [dict get $::directions $port] eq "output"} { set credit [expr {max($credit, $with - $expected)}] }
    }
}

if {[llength $failures]} {
    puts "FAIL  $label: [llength $failures] of [expr {2 * $compared}] port slacks off sign-off's by more than $tolerance ps ([join [lrange $failures 0 9] {, }])"
    exit 1
}
puts [format "PASS  %s: setup and hold of %d ports within %s ps of sign-off's (largest %.2f ps, %s)" \
    $label $compared $tolerance $worst $worst_at]
puts [format "note  %s: sign-off credits up to %.1f ps of common clock path to output ports" $label $credit]
