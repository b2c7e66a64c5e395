# copy an abstract with the shapes of one pin moved, for the failing case of the comparison
lassign $argv source name dx dy target
set input [open $source]
set output [open $target w]
set inside 0
set moved 0
while {[gets $input line] >= 0} {
    set trimmed [string trim $line]
    if {$trimmed eq "PIN $name"} { set inside 1 }
    if {$trimmed eq "END $name"} { set inside 0 }
    if {$inside && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        incr moved
    }
    puts $output $line
}
close $input
close $output
if {!$moved} { error "no shape of $name in $source" }
