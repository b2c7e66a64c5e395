source [file dirname [info script]]/load.tcl

# the sign-off constraints place their budgets on the built tree
set ::clock_tree_built 1
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# the resets carry no budget of their own and are bound by a delay that ignores clock
# latency, which a plain output figure reads differently, so their paths to the outputs
# are left out in both sets of constraints
set resets [get_ports -quiet $::env(VIEWS_UNCOMPARED)]
if {[llength $resets]} { set_false_path -from $resets -to [all_outputs] }

# worst setup and hold slack through every port, with the common clock path credited and without
set ports [lsort [lmap port [get_ports *] { get_name $port }]]
foreach crpr {1 0} {
    sta::set_crpr_enabled $crpr
    foreach port $ports {
        set object [get_ports $port]
        dict lappend slacks $port [get_property $object slack_max] [get_property $object slack_min]
    }
}

# the register that the constraints count port delays from, for each clock that has one
# (sign-off's constraints pick one near the mean arrival of all registers), with its arrival
set written $::env(VIEWS_SLACKS).sdc
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
}

set table [open $::env(VIEWS_SLACKS) w]
puts $table "# $::env(VIEWS_CORNER): port, direction, setup and hold slack, then both without the common clock path credit (ps)"
dict for {clock pin} $references {
    set object [get_pins $pin]
    puts $table [join [list "# reference" $clock $pin [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]] \t]
}
dict for {port values} $slacks {
    puts $table [join [list $port [get_property [get_ports $port] direction] {*}$values] \t]
}
close $table
