# Salon-ITU power grid
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/floorplan.odb

# Strap sizes from the static drop limit of 3% per rail, 18.9 mV at 0.63 V.
# Load: four 256x128 macros at 3 mW, the 64x256 at 2 mW and 30 to 60 mW of
# cells, at most 74 mW or 118 mA, taken as 4 uA/um2 over the 28,500 um2 core.
# Each level is a strap fed at both ends by the level above, so its drop is
# J s r L^2 / 8, with s the strip that one strap serves, r its resistance per
# um and L the pitch of the level above. Sheet figures are the kit's RC.
#   M1 and M2 rails, 27.9 ohm/um together, s 0.54, L 10.8     0.9 mV
#   V2 to V4 under each M5 strap, 46 ohm at 23 uA               1.1 mV
#   M5 0.12 wide, 3.86 ohm/um, pitch 10.8, L 10.8               2.4 mV
#   M6 0.288 wide, 1.32 ohm/um, pitch 10.8, L 21.6              3.3 mV
#   M7 0.544 wide, 0.74 ohm/um, pitch 21.6, L 21.6              3.7 mV
#   M8 1.6 wide, 0.21 ohm/um, pitch 21.6, L 21.6                1.1 mV
#   M9 1.6 wide, pitch 21.6, the block pins                     0
# The sum, 12.5 mV or 2.0%, leaves 6 mV for vias above M5 and local density.

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid; the notch obstructions keep every strap out of it
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen does, for the kit's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each macro's M4 rails with M5 straps over it
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Report
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/pdn.odb
