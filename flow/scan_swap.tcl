# Scan flops: each DFFHQN becomes the SDFH of its size and flavour, with SE on scan_en

source flow/common.tcl
load_stage 5_taps

set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# SDFH has QN only, like DFFHQN, so the swap keeps the polarity. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
        continue
    }
    set scan_master [$db findMaster SDFH${size}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan flops: $swapped swapped"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$left > 0} {
    error "$left flops have no scan twin"
}

save_stage 6_scan
