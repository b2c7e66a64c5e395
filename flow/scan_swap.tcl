set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain flop becomes the scan flop of the same edge, size and threshold, whose
# scan enable joins the scan_en port. The reset synchronizers keep their flops and stay
# off the chains, since test_mode bypasses them.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
    if {[string match {*reset.stage*} $name]} continue

    set scan [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
        utl::error FLW 911 "no scan flop for [[$inst getMaster] getName]"
    }

    # the scan flop has two pins more, which swapMaster refuses, so a new instance of the
    # same name takes over the nets of the old one.
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $scan $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
utl::info FLW 913 "scan flops: $swapped swapped, scan inputs open until the chains are stitched"
