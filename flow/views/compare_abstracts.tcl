# two abstracts of the block must have the same outline and the same pins, each
# on the same layers with the same shapes
lassign $argv first second

proc abstract {file} {
    set found [dict create outline {} pins {} obstruction {}]
    set input [open $file]
    set pin ""
    set layer ""
    set section ""
    while {[gets $input line] >= 0} {
        set words [lsearch -all -inline -not -exact [regexp -all -inline {\S+} $line] ";"]
        switch -- [lindex $words 0] {
            CLASS - ORIGIN - SIZE - FOREIGN - SYMMETRY {
                if {$section eq ""} { dict lappend found outline [join $words] }
            }
            PIN { set pin [lindex $words 1]; set section pin; dict set found pins $pin {} }
            OBS { set section obstruction }
            LAYER { set layer [lindex $words 1] }
            RECT - POLYGON {
                set shape [list $layer {*}$words]
                if {$section eq "pin"} {
                    dict set found pins $pin [linsert [dict get $found pins $pin] end $shape]
                } elseif {$section eq "obstruction"} {
                    dict lappend found obstruction $shape
                }
            }
            DIRECTION - USE { if {$section eq "pin"} { dict set found pins $pin [linsert [dict get $found pins $pin] 0 [join $words]] } }
            END {
                if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
                if {$section eq "obstruction" && [llength $words] == 1} { set section "" }
            }
        }
    }
    close $input
    return $found
}
set one [abstract $first]
set two [abstract $second]
set failed 0

proc judge {pass line} {
    global failed
    if {$pass} {
        puts "PASS  $line"
    } else {
        puts "FAIL  $line"
        incr failed
    }
}

judge [expr {[dict get $one outline] eq [dict get $two outline]}] "outline: [join [dict get $one outline] {, }]"

set names [lsort [dict keys [dict get $one pins]]]
set others [lsort [dict keys [dict get $two pins]]]
set missing [lmap name $names { if {$name in $others} continue; set name }]
set extra [lmap name $others { if {$name in $names} continue; set name }]
if {![llength $missing] && ![llength $extra]} {
    judge 1 "pin names: the same [llength $names]"
} else {
    judge 0 "pin names: [llength $missing] only in the first, [llength $extra] only in the second ([join [lrange [concat $missing $extra] 0 9] {, }])"
}

set moved 0
foreach name $names {
    if {$name ni $others} continue
    set shapes [lsort [dict get $one pins $name]]
    set other [lsort [dict get $two pins $name]]
    if {$shapes ne $other} {
        puts "FAIL  pin $name: [join $shapes {, }] against [join $other {, }]"
        incr failed
        incr moved
    }
}
if {!$moved} { puts "PASS  pin shapes and layers: all [llength $names] pins alike" }

judge [expr {[lsort [dict get $one obstruction]] eq [lsort [dict get $two obstruction]]}] \
    "obstructions: [llength [dict get $one obstruction]] shapes"
if {$failed} { exit 1 }
