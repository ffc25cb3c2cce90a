# one link register file missing
read_db $::env(CASE_IN)
odb::dbInst_destroy [[ord::get_db_block] findInst {u_tracker.slices\[2\].u_link.u_macro}]
write_db $::env(CASE_OUT)
