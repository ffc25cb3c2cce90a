# u_port5's chains 2 and 3 crossed at the top's scan outputs
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set second [$block findBTerm {scan_out[22]}]
set third [$block findBTerm {scan_out[23]}]
set second_net [$second getNet]
set third_net [$third getNet]
$second disconnect
$third disconnect
$second connect $third_net
$third connect $second_net
write_db $::env(CASE_OUT)
