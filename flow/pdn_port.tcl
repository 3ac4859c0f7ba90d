# Top-level power grid

source flow/load.tcl

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the spine's cell grid
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay M7 straps one track wide, VDD and VSS on tracks 1 and 2 of each three
# The core starts 0.032 um short of M7 track 34, so the first VDD strap's edge is at 0.016 um, and 28 groups of three tracks make the pitch.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 -offset 0.016

# Spread on a dense M8, and bring M9 straps under the bump columns
set m9_offset [expr {$::env(BUMP_ORIGIN) - 1.0 - $::env(CORE_MARGIN)}]
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$::env(BUMP_PITCH) / 2.0 - 2.0}] -pitch $::env(BUMP_PITCH) -offset $m9_offset

# Connect the layers
# V6 and V8 arrays take wider cut pitches than the default, which breaks the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins to the M7 straps above them
define_pdn_grid -name partitions -macro -cells llr_member
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
write_db $::env(OUTPUT)
