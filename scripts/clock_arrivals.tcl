set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(CHECK_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# cell views first, since the first Liberty read sets the time unit, which is the
# picosecond of the cells and the constraints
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
read_def $def_file

# parasitics: sign-off's extraction of this corner when it is newer than the layout,
# else an extraction here with the kit's rules, unless sign-off's is required
set spef ""
foreach candidate [glob -nocomplain $::env(CHECK_PARASITICS)/$corner.spef] {
    if {[file mtime $candidate] > [file mtime $def_file]
        && ($spef eq "" || [file mtime $candidate] > [file mtime $spef])} {
        set spef $candidate
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
} elseif {[info exists ::env(CHECK_PARASITICS_REQUIRED)] && $::env(CHECK_PARASITICS_REQUIRED) ne ""} {
    error "no sign-off parasitics at $corner newer than $def_file under $::env(CHECK_PARASITICS)"
} else {
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(CHECK_TABLE)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted here with the kit's rules"
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# the level's core period (1000 ps, or 952 ps for the 1.05 GHz grade) shows that its own
# constraints were read
set expected_period [expr {[info exists ::env(CHECK_PERIOD)] ? $::env(CHECK_PERIOD) : 1000}]
if {[get_property [get_clocks clk] period] != $expected_period} {
    error "clk period reads [get_property [get_clocks clk] period], $expected_period ps expected"
}
if {[info exists ::env(CHECK_EXTRA)] && $::env(CHECK_EXTRA) ne ""} {
    source $::env(CHECK_EXTRA)
}

# every loaded net must carry parasitics. The report also lists drivers of unused
# inputs and macro outputs, whose nets have no load.
set unannotated 0
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated} $annotation]} { error "no parasitic annotation report" }
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        puts "unannotated: $name"
        incr unannotated
    }
}
if {$unannotated} { error "$unannotated loaded drivers have no parasitics" }

# port registers: the flops that a data port reaches or drives, with the macros listed
# apart. Clocks, resets, scan and test pins are left out, being no functional port paths.
proc data_ports {ports} {
    set kept {}
    foreach port $ports {
        if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_name $port]]} {
            lappend kept $port
        }
    }
    return $kept
}
set port_cells {}
foreach cell [get_fanout -from [data_ports [all_inputs]] -endpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [data_ports [all_outputs]] -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}

set table [open $::env(CHECK_TABLE) w]
puts $table "# parasitics: $parasitics"
foreach clock {clk pclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set kind [expr {[dict exists $port_cells $cell] ? "port" : "register"}]
        puts $table "$corner\t$clock\t$kind\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    foreach clock [get_property $pin clocks] {
        puts $table "$corner\t[get_name $clock]\tmacro\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    }
}

# registers around each macro: those that launch into its inputs and those that capture
# its read data, one row each with the macro's clock pin
foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set launching [get_fanin -to $inputs -startpoints_only -only_cells]
    set capturing [get_fanout -from $outputs -endpoints_only -only_cells]
    foreach {kind cells} [list launch $launching capture $capturing] {
        foreach cell $cells {
            if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                if {[lsearch -exact [get_name [get_property $pin clocks]] clk] < 0} continue
                puts $table "$corner\tclk\tmacro_$kind\t$name/clk [get_full_name $pin]\t[get_property $pin arrival_max_rise]"
            }
        }
    }
}
close $table
