# Scan flops, swapped in before the power grid since scan_replace crashes on IHP once the grid exists
set_dft_config -max_chains 8 \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# Every flop is a scan flop now
set plain_flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $name]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $name]} {
    incr plain_flops
  }
}
puts "Scan flops: $scan_flops, plain flops left: $plain_flops"
if {$plain_flops > 0} {
  error "scan_replace left $plain_flops plain flops"
}
