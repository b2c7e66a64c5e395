set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(CHECK_MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        if {[llength $views] != 1} { error "[llength $views] $group $vt views at $corner, one expected" }
        read_liberty [lindex $views 0]
    }
}
foreach macro $::env(CHECK_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(CHECK_TABLE)].spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

# the nets that the change's list puts on a new pin
set block [ord::get_db_block]
set nets {}
set file [open $::env(CHECK_LIST)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lassign $line instance pin before after
    if {$after ne $before && $after ne "-" && [lsearch $nets $after] < 0} { lappend nets $after }
}
close $file
if {$nets eq ""} { error "no changed net in $::env(CHECK_LIST)" }

set out [open $::env(CHECK_TABLE) w]
puts $out "# corner $corner: worst setup and hold path between registers through each net that the change connects"
puts $out "# net\tlength_um\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the layout" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "$name has no wiring" }
    set length [format %.1f [expr {[$wire getLength] / 1000.0}]]
    set row [list $name $length]
    foreach delay {max min} {
        set path ""
        foreach candidate [find_timing_paths -from [all_registers] -to [all_registers] -through [get_nets $name] -path_delay $delay -group_path_count 1] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
        }
        if {$path eq ""} {
            lappend row - - -
        } else {
            lappend row [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
        }
    }
    puts $out [join $row "\t"]
}
close $out
