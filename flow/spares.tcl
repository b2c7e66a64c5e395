# spare cells for metal-only changes
# Each group holds the fixed mix of PFU_SPARE_MIX and its own tie cells. The groups are
# placed fixed after global placement, one in each tile of the core that has free room,
# at the free spot nearest the tile's placed cells. With PFU_SPARES_DEF set, the groups
# are copied from that DEF by name, master, location and orientation instead.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(PFU_SPARE_PREFIX)

proc microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "spare master $name not in the libraries"
    }
    return $master
}

# ties: the gates' inputs on one low tie, the flops' and the clock gate's on the other, so a
# fix that takes one side leaves the other tied; the high tie is a constant for a fix
proc tie_net_of {master} {
    if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        return lo1
    }
    return lo0
}

proc connect_group {group} {
    set block [ord::get_db_block]
    set stem "$::env(PFU_SPARE_PREFIX)g[format %02d $group]"
    foreach {tie index} {lo0 0 lo1 1} {
        set net [odb::dbNet_create $block "${stem}_$tie"]
        set driver [$block findInst "${stem}_TIELOx1_$index"]
        if {$driver eq "NULL"} {
            utl::error FLW 961 "no low tie ${stem}_TIELOx1_$index"
        }
        [$driver findITerm L] connect $net
        set nets($tie) $net
    }
    set loads 0
    foreach inst [$block getInsts] {
        if {![string match "${stem}_*" [$inst getName]]} continue
        set master [$inst getMaster]
        if {[string match TIE* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $nets([tie_net_of $master])
                incr loads
            }
        }
        # flops stay free for the clock-tree builder, which stops at a flop it may not touch
        if {![regexp {^(SDF|DFF)} [$master getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach tie {lo0 lo1} {
        $nets($tie) setDoNotTouch 1
    }
    return $loads
}

set mix {}
foreach entry $::env(PFU_SPARE_MIX) {
    lassign [split $entry :] name count
    lappend mix [master_of $name] $count
}
foreach entry $::env(PFU_SPARE_TIES) {
    lassign [split $entry :] name count
    lappend mix [master_of $name] $count
}

# copy from the base
if {[info exists ::env(PFU_SPARES_DEF)] && $::env(PFU_SPARES_DEF) ne ""} {
    set channel [open $::env(PFU_SPARES_DEF)]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != $dbu} {
        utl::error FLW 972 "$::env(PFU_SPARES_DEF) is not in $dbu units to the micron"
    }
    if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
        utl::error FLW 962 "no COMPONENTS section in $::env(PFU_SPARES_DEF)"
    }
    set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set groups {}
    set copied 0
    foreach entry [split $components ";"] {
        if {![regexp "^\\s*-\\s+(${prefix}g(\\d+)_\\S+)\\s+(\\S+)\\s.*\\+\\s+(?:FIXED|PLACED|FIRM)\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" \
                  $entry -> name group master x y orient]} continue
        set inst [odb::dbInst_create $block [master_of $master] $name]
        if {$inst eq "NULL"} {
            utl::error FLW 963 "spare $name could not be made"
        }
        $inst setOrient [dict get $orientations $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set groups [scan $group %d] 1
        incr copied
    }
    set expected 0
    foreach {master count} $mix {
        incr expected $count
    }
    if {$copied == 0 || $copied != $expected * [dict size $groups]} {
        utl::error FLW 964 "$copied spares in [dict size $groups] groups copied from $::env(PFU_SPARES_DEF), $expected a group expected"
    }
    foreach group [dict keys $groups] {
        connect_group $group
    }
    global_connect
    utl::info FLW 965 "spares: $copied cells in [dict size $groups] groups copied from the base"
    return
}

# keep-outs: macros with their halo, the channel between any two macros that face each
# other across less than PFU_SPARE_CHANNEL, and the soft blockages of the pin channels
set halo [microns_to_dbu $::env(PFU_SPARE_HALO)]
set channel_width [microns_to_dbu $::env(PFU_SPARE_CHANNEL)]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach west $macros {
    foreach east $macros {
        lassign $west wx0 wy0 wx1 wy1
        lassign $east ex0 ey0 ex1 ey1
        if {$ex0 >= $wx1 && $ex0 - $wx1 < $channel_width && $wy0 < $ey1 && $ey0 < $wy1} {
            lappend keepouts [list $wx1 [expr {min($wy0, $ey0)}] $ex0 [expr {max($wy1, $ey1)}]]
        }
        if {$ey0 >= $wy1 && $ey0 - $wy1 < $channel_width && $wx0 < $ex1 && $ex0 < $wx1} {
            lappend keepouts [list [expr {min($wx0, $ex0)}] $wy1 [expr {max($wx1, $ex1)}] $ey0]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# group footprint: the mix packed into rows of PFU_SPARE_GROUP_WIDTH with a site between
# cells, so each pin keeps its access
set rows [$block getRows]
set site_width [[lindex $rows 0] getSpacing]
set row_height [[[lindex $rows 0] getSite] getHeight]
set group_width [microns_to_dbu $::env(PFU_SPARE_GROUP_WIDTH)]
set lines 1
set used 0
foreach {master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
        set width [expr {[$master getWidth] + $site_width}]
        if {$used + $width > $group_width} {
            incr lines
            set used 0
        }
        incr used $width
    }
}
# one row spare in the footprint for a tap that the packing steps over
set group_height [expr {($lines + 1) * $row_height}]

# taps and other fixed cells, which the groups pack around
set fixed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# tiles of about PFU_SPARE_PITCH on a side; a tile with under a tenth of its area free
# holds only a sliver along a macro, whose cells the next tile's group reaches
set core [$block getCoreArea]
set pitch [microns_to_dbu $::env(PFU_SPARE_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tiers [expr {int(ceil(double([$core dy]) / $pitch))}]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $tiers}]
set sample [microns_to_dbu 1.0]

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_free {box keepouts core} {
    lassign $box x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach keepout $keepouts {
        if {[boxes_overlap $box $keepout]} {
            return 0
        }
    }
    return 1
}

set places {}
for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
        set tx0 [expr {[$core xMin] + $column * $tile_width}]
        set ty0 [expr {[$core yMin] + $tier * $tile_height}]
        set tx1 [expr {$tx0 + $tile_width}]
        set ty1 [expr {$ty0 + $tile_height}]

        set free 0
        set total 0
        for {set y [expr {$ty0 + $sample / 2}]} {$y < $ty1} {incr y $sample} {
            for {set x [expr {$tx0 + $sample / 2}]} {$x < $tx1} {incr x $sample} {
                incr total
                incr free [is_free [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepouts $core]
            }
        }
        if {$free * 10 < $total} continue

        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach {x y} $cells {
            if {$x >= $tx0 && $x < $tx1 && $y >= $ty0 && $y < $ty1} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set centre_x [expr {$sum_x / $count}]
            set centre_y [expr {$sum_y / $count}]
        } else {
            set centre_x [expr {($tx0 + $tx1) / 2.0}]
            set centre_y [expr {($ty0 + $ty1) / 2.0}]
        }

        # the group's centre stays in its tile, its corner on a site and a row
        set best {}
        set best_distance Inf
        set step [expr {20 * $site_width}]
        set first_row [expr {[$core yMin] + int(ceil(double($ty0 - $group_height / 2 - [$core yMin]) / $row_height)) * $row_height}]
        for {set y $first_row} {$y + $group_height / 2 < $ty1} {incr y [expr {2 * $row_height}]} {
            if {$y + $group_height / 2 < $ty0} continue
            set first_site [expr {[$core xMin] + int(ceil(double($tx0 - $group_width / 2 - [$core xMin]) / $step)) * $step}]
            for {set x $first_site} {$x + $group_width / 2 < $tx1} {incr x $step} {
                if {$x + $group_width / 2 < $tx0} continue
                set distance [expr {hypot($x + $group_width / 2 - $centre_x, $y + $group_height / 2 - $centre_y)}]
                if {$distance >= $best_distance} continue
                if {![is_free [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]] $keepouts $core]} continue
                set best [list $x $y]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::warn FLW 966 "tile $column,$tier has free room but no place for a whole group"
            continue
        }
        lappend places $best
    }
}
if {[llength $places] == 0} {
    utl::error FLW 967 "no place for any spare group"
}

# groups: cells packed west to east along the footprint's rows, skipping taps
proc row_at {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    utl::error FLW 968 "no row holds a spare at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
}

set group 0
set total 0
foreach place $places {
    lassign $place gx gy
    set stem "${prefix}g[format %02d $group]"
    set line 0
    set x $gx
    foreach {master count} $mix {
        set kind [regsub {_ASAP7.*$} [$master getName] ""]
        for {set index 0} {$index < $count} {incr index} {
            set width [$master getWidth]
            while 1 {
                if {$x + $width > $gx + $group_width} {
                    incr line
                    set x $gx
                }
                if {$line > $lines} {
                    utl::error FLW 969 "group $group does not fit its footprint at ($gx, $gy)"
                }
                set y [expr {$gy + $line * $row_height}]
                set box [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
                set blocked 0
                foreach other $fixed {
                    if {[boxes_overlap $box $other]} {
                        set blocked 1
                        set x [expr {[lindex $other 2] + $site_width}]
                        break
                    }
                }
                if {!$blocked} break
            }
            set inst [odb::dbInst_create $block $master "${stem}_${kind}_$index"]
            $inst setOrient [[row_at $x $y $width] getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend fixed $box
            set x [expr {$x + $width + $site_width}]
            incr total
        }
    }
    connect_group $group
    utl::info FLW 970 "spares: group $group at ([expr {double($gx) / $dbu}], [expr {double($gy) / $dbu}]) um"
    incr group
}
global_connect
utl::info FLW 971 "spares: $total cells in $group groups, tiles of [expr {double($tile_width) / $dbu}] x [expr {double($tile_height) / $dbu}] um"
