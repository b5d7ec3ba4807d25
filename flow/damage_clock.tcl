read_db $::env(DB_IN)
set block [ord::get_db_block]

# One flop's clock pin moved onto the net of the clock port, ahead of the trunk
set port_net [[$block findBTerm clk] getNet]
$port_net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $port_net
  puts "moved [$inst getName]/CLK onto [$port_net getName]"
  break
}

write_db $::env(DB_OUT)
