# The top's chain check on its placed database, after one change to chain 16 at its third flop: "deep" hangs that
# flop's scan input 40 buffers down its net, which the check must follow, and "cut" takes the input off the net,
# which the check must report.
source flow/top/scan.tcl
source flow/top/place_settings.tcl

read_db $::env(SCAN_CHECK_DB)
set block [ord::get_db_block]

set net [[$block findBTerm scan_in\[16\]] getNet]
for {set position 0} {$position < 3} {incr position} {
  set flop [scan_next_flop $net]
  set net [[$flop findITerm QN] getNet]
}
set input [$flop findITerm SI]
set feed [$input getNet]
$input disconnect
puts "case $::env(SCAN_CHECK_CASE): scan input of [$flop getName]"

if {$::env(SCAN_CHECK_CASE) eq "deep"} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set index 0} {$index < 40} {incr index} {
    set buffer [odb::dbInst_create $block $master scan_check_buffer_$index]
    set output [odb::dbNet_create $block scan_check_net_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set feed $output
  }
  $input connect $feed
}

check_scan_chains $scan_chains
