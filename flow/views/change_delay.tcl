# copy constraints with one port delay changed, for the failing case of the slack comparison
lassign $argv source command ports change target
set input [open $source]
set output [open $target w]
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp "^$command -clock \\S+ -max (\[-0-9.\]+) \\\[get_ports [list $ports]\\\]\$" $line -> delay]} {
        set line [string map [list " $delay " " [format %.2f [expr {$delay + $change}]] "] $line]
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {$changed != 1} { error "$command on $ports found $changed times in $source" }
