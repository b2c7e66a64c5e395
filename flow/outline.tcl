# core from the measured area at about 1.6:1, long side west to east
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# heights go in steps of 8 rows (2.16 um), which is also a whole number of M4 tracks,
# so that macros flush with either core edge keep their pins on track.
set height_step [expr {8 * $row_height}]
set width_step [expr {8 * $site_width}]

# the height is rounded first and the width then keeps the area, since a step of
# 2.16 um in height moves the area ten times more than a step of 0.432 um in width.
set height [expr {sqrt($::env(PFU_CORE_AREA) / $::env(PFU_ASPECT))}]
set height [expr {round($height / $height_step) * $height_step}]
set width [expr {round($::env(PFU_CORE_AREA) / $height / $width_step) * $width_step}]

set margin $height_step
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts "outline: core [format %.3f $width] x [format %.3f $height] um, [format %.0f [expr {$width * $height}]] um2"
