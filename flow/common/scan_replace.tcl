# Scan flop replacement

# Swap every flop for its muxed-D scan twin before the grid is built,
# because scan_replace crashes on IHP once the power grid exists.
set_dft_config -max_length 1200 -clock_mixing no_mix
scan_replace

# Tie the shift enable of every scan flop to scan_en
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $enable_net
  }
  incr scan_flops
}
puts "scan_replace: $scan_flops scan flops, enable on [$enable_net getName]"
