# a flop that no chain reaches
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] loose_flop_reg]
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
$flop setLocation 20000 20000
$flop setPlacementStatus PLACED
write_db $::env(CASE_OUT)
