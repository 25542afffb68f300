source flow/common.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]

# FLOP SWAP
# Every DFFHQNx1 becomes an SDFHx1 of its threshold flavour under the same name. Both have QN, so the function holds
# with SE low. SE joins scan_en. SI takes the flop's own QN until the chains are stitched by location after global
# placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> flavour]} continue
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    foreach pin {CLK D QN} net $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [lindex $nets 2]
    incr swapped
}
set left [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
if {$left} { error "$left flops have no scan twin" }

global_connect
set out [open $reports/scan.txt w]
puts $out "swapped $swapped"
close $out
write_db $build/scan.odb
