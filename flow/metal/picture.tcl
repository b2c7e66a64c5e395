set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the spares and nets of the change's list
set spares {}
set nets {}
set file [open $::env(PICTURE_LIST)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lassign $line instance pin before after
    if {[string match $::env(PICTURE_SPARES)* $instance] && [lsearch $spares $instance] < 0} { lappend spares $instance }
    if {$after ne $before && $after ne "-" && [lsearch $nets $after] < 0} { lappend nets $after }
}
close $file
if {$spares eq ""} { error "no spare in $::env(PICTURE_LIST)" }

set block [ord::get_db_block]
set box {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    gui::highlight_inst $name 0
    set bbox [$inst getBBox]
    lappend box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}
foreach name $nets {
    gui::highlight_net $name 1
}

# the whole block with the used spares marked, then the change at a larger scale
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] \
                     [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]] -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    $::env(PICTURE_PNG)

set units [$block getDbUnitsPerMicron]
set xs [lmap {x0 y0 x1 y1} $box {list $x0 $x1}]
set ys [lmap {x0 y0 x1 y1} $box {list $y0 $y1}]
set xs [concat {*}$xs]
set ys [concat {*}$ys]
set margin [expr {25 * $units}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]
save_image -area $area -resolution 0.05 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    $::env(PICTURE_ZOOM_PNG)
