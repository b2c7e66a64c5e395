# copy a LEF or Liberty view without one pin, for the failing case of the views check
lassign $argv source name target
set input [open $source]
set output [open $target w]
set dropped 0
set depth 0
while {[gets $input line] >= 0} {
    if {$depth > 0} {
        if {[file extension $source] eq ".lef"} {
            if {[string trim $line] eq "END $name"} { set depth 0 }
        } else {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        }
        continue
    }
    if {[string trim $line] eq "PIN $name" || [string trim $line] eq "pin(\"$name\") \{"} {
        set depth 1
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {$dropped != 1} { error "$name found $dropped times in $source" }
