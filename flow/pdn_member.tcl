# Partition power grid

source flow/load.tcl

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the cell grid, with pins on M6
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Close the core's north band with one more M6 pair
# The pattern above ends up to 5 um short of the core's north edge. Only the RAM columns' grids put a pair in that band,
# over their own columns, so the rows between the columns, beside the register file, had no M6 there (and the
# partition no supply pin under the top's M7). The pair goes in the middle of the band when the band is over half a pitch.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core_height [expr {double([[$block getCoreArea] dy]) / $microns}]
set pattern_top [expr {1.041 + 5.4 * floor(($core_height - 1.041) / 5.4)}]
if {$core_height - $pattern_top > 2.7} {
  set north_offset [format %.3f [expr {($pattern_top + $core_height) / 2 - 0.192}]]
  puts "North band of [format %.2f [expr {$core_height - $pattern_top}]] um: M6 pair at offset $north_offset um"
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $north_offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the memories' M4 pins from M5 straps over them
define_pdn_grid -name memories -macro -cells {fakeram_256x128} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The register file draws 6.7 mW of the workload's power on 8.36 um of width, where straps 5.4 um apart crossed it
# twice: run R14's sign-off read 1.05% of drop at its pins against 0.4%. Straps 0.54 um apart cross it fifteen times,
# with fifteen times the M4 and M6 vias, and leave M5 over it about half free for signals.
define_pdn_grid -name regfile -macro -cells {fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.2
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen
write_db $::env(OUTPUT)
