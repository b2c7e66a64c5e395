# every port of the routed block must be a pin of the abstract and of each timing view
read_db $::env(VIEWS_ODB)
set ports {}
set signals {}
foreach bterm [[ord::get_db_block] getBTerms] {
    lappend ports [$bterm getName]
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend signals [$bterm getName] }
}
set failed 0
set report [open $::env(VIEWS_REPORT) w]

proc judge {view expected found} {
    global failed report
    set missing [lmap name $expected { if {[dict exists $found $name]} continue; set name }]
    if {[llength $missing]} {
        set line "FAIL  $view: [llength $missing] of [llength $expected] ports missing ([join [lrange $missing 0 9] {, }])"
        incr failed
    } else {
        set line "PASS  $view: all [llength $expected] ports"
    }
    puts $report $line
    puts $line
}

# abstract
set before [[ord::get_db] getLibs]
read_lef $::env(VIEWS_LEF)
set pins {}
foreach library [[ord::get_db] getLibs] {
    if {$library in $before} continue
    foreach master [$library getMasters] {
        if {[$master getName] ne "pfu"} continue
        foreach mterm [$master getMTerms] { dict set pins [$mterm getName] 1 }
    }
}
judge [file tail $::env(VIEWS_LEF)] $ports $pins

# timing views
foreach view $::env(VIEWS_LIBS) {
    set before [get_libs -quiet *]
    read_liberty $view
    set pins {}
    foreach library [get_libs -quiet *] {
        if {$library in $before} continue
        foreach pin [get_lib_pins -quiet [get_name $library]/pfu/*] { dict set pins [get_name $pin] 1 }
    }
    judge [file tail $view] $signals $pins
}

close $report
if {$failed} { error "$failed views miss ports" }
