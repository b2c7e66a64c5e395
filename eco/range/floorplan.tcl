set block [ord::get_db_block]
set channel [open $::env(FLOORPLAN_DEF)]
set frozen [read $channel]
close $channel

proc section {text name} {
    if {![regexp "\n$name \\d+ ;(.*?)\nEND $name" $text -> body]} {
        utl::error FLW 941 "no $name section in $::env(FLOORPLAN_DEF)"
    }
    return $body
}

# macros
# each is placed, turned and fixed as in the base, whatever the floorplan read took over
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set macros 0
foreach entry [split [section $frozen COMPONENTS] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> name master x y orient]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 942 "macro $name of the base is not in the netlist"
    }
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 943 "$name is a [[$inst getMaster] getName] here and a $master in the base"
    }
    $inst setOrient [dict get $orientations $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr macros
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 944 "macro [$inst getName] has no place in the base"
    }
}

# channel keep-outs
set rectangles [regexp -all -inline {PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} [section $frozen BLOCKAGES]]
if {[llength [$block getBlockages]] == 0} {
    foreach {match x0 y0 x1 y1} $rectangles {
        [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    }
}
if {[llength [$block getBlockages]] != [llength $rectangles] / 5} {
    utl::error FLW 945 "[llength [$block getBlockages]] blockages here, [expr {[llength $rectangles] / 5}] in the base"
}

# outline, rows and pins as in the base
regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $frozen -> x0 y0 x1 y1
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $x0 $y0 $x1 $y1]} {
    utl::error FLW 946 "die differs from the base's ($x0 $y0 $x1 $y1)"
}
set rows [regexp -all -line {^ROW } $frozen]
if {[llength [$block getRows]] != $rows} {
    utl::error FLW 947 "[llength [$block getRows]] rows here, $rows in the base"
}
set pins [regexp -all {\n\s+- \S+ \+ NET } [section $frozen PINS]]
set placed 0
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]] || $placed != $pins} {
    utl::error FLW 948 "$placed of [llength [$block getBTerms]] ports placed here, $pins pins in the base"
}

# supply grid
set wiring [section $frozen SPECIALNETS]
set expected [expr {[regexp -all {\+ ROUTED } $wiring] + [regexp -all {\n\s+NEW } $wiring]}]
set shapes 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        utl::error FLW 949 "the grid of $name did not come with the floorplan"
    }
    foreach wire [$net getSWires] {
        incr shapes [llength [$wire getWires]]
    }
}
if {$shapes != $expected} {
    utl::error FLW 950 "$shapes supply shapes here, $expected in the base"
}
utl::info FLW 951 "from the base: $macros macros fixed, [llength [$block getRows]] rows, $placed pins, $shapes supply shapes"
