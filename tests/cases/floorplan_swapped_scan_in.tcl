set block [ord::get_db_block]
set core_port [$block findBTerm {scan_in[3]}]
set noc_port [$block findBTerm {scan_in[10]}]
set core_net [$core_port getNet]
set noc_net [$noc_port getNet]

# scan_in[3] now starts a clk_noc chain and scan_in[10] a clk_core one
$core_port disconnect
$noc_port disconnect
$core_port connect $noc_net
$noc_port connect $core_net

write_db $::env(OUTPUT)
