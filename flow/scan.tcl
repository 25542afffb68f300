source flow/common.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]

# FLOP SWAP
# Every DFFHQNx1 becomes an SDFHx1 of its threshold flavour under the same name. Both have QN, so the function holds
# with SE low. SE joins scan_en. SI takes the flop's own QN until the chains are stitched by location after global
# placement.
#
# Synchronizer stages other than the last stay plain flops on no chain: a chain that continues from such a stage
# gives it a second load, which the crossing scheme forbids (run gse-signoff-1: u_apb_reset.chain[0] fed the next
# flop's scan input). The synchronizers are the chain registers of gse_sync and gse_reset_sync.
set sync_stage_pattern {^(.+)\.chain\\\[(\d+)\\\]_reg$}   ;# the database escapes the brackets
set sync_count 5                          ;# three reset synchronizers, the request and the acknowledge
set scan_enable [[$block findBTerm scan_en] getNet]
set last_stage {}
foreach inst [$block getInsts] {
    if {[regexp $sync_stage_pattern [$inst getName] -> sync stage]} {
        if {![dict exists $last_stage $sync] || [dict get $last_stage $sync] < $stage} { dict set last_stage $sync $stage }
    }
}
if {[dict size $last_stage] != $sync_count} { error "found [dict size $last_stage] synchronizers, not $sync_count" }
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> flavour]} continue
    if {[regexp $sync_stage_pattern [$inst getName] -> sync stage] && $stage < [dict get $last_stage $sync]} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    foreach pin {CLK D QN} net $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [lindex $nets 2]
    incr swapped
}
set left [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]] - [llength $kept]}]
if {$left} { error "$left flops have no scan twin" }

global_connect
set out [open $reports/scan.txt w]
puts $out "swapped $swapped"
puts $out "synchronizer stages kept off the chains: [llength $kept]"
foreach name [lsort $kept] { puts $out "  $name" }
close $out
write_db $build/scan.odb
