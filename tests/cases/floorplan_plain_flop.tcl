# A plain flop that is no synchronizer stage, placed beside the first scan flop and clocked with it
set block [ord::get_db_block]
set twin [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] {SDFHx1*}] 0 1]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] plain_flop_case]
lassign [$twin getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED
[$flop findITerm CLK] connect [[$twin findITerm CLK] getNet]
[$flop findITerm D] connect [[$twin findITerm D] getNet]
