# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails and M5 straps where the top has cells, M8 and M9 over the whole die. The M9 straps
# are the top's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A VDD strap on M8 lies on the centre line of every partition (y = 72.48 and 205.44), with VSS
# halfway between. The 5.54 um pitch is 1/24 of the distance between the two lines.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.27 -pitch 5.54 -offset 2.15 \
  -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Eight rows keep the M6 and M7 landing pads at 0.60 um, under the 0.64 um maximum, and the
# 0.078 um cut pitch keeps V6 and V7 cuts 46 nm apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Sign-off draws a partition's current at the midpoints of its M5 supply pins, which lie on the
# centre line, so every pin gets a stack there. VDD lands on the centre line and VSS on the rows
# 0.712 um either side of it, and the other M6 rows lie under the M8 straps of their own net. The
# rows are symmetric about the centre line, so all four orientations land on the same points of
# the pins. Only the side of each pin's M7 strap, away from the other net's pin, follows the
# orientation.
foreach {grid orients m7_offset m7_first} {
  partition {R0 MX} 1.148 GROUND
  partition_my {MY R180} 5.756 POWER
} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells bmod_partition -orient $orients
  add_pdn_stripe -grid $grid -layer M6 -width 0.544 -spacing 2.226 -pitch 5.54 -offset 2.31 \
    -starts_with GROUND
  add_pdn_stripe -grid $grid -layer M6 -width 0.544 -pitch 1.424 -offset 59.768 -nets VSS \
    -number_of_straps 2
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.112 -pitch 5.4 -offset $m7_offset \
    -starts_with $m7_first
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# PLAN SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
