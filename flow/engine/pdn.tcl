# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The spine and zone cells are fed from their M2 rails by via stacks up to the M7 straps, so
# that no M6 strap takes tracks from the buses along the spine.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at the default pitch break the deck's rules, hence the wider cut pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# The lanes' supply pins are M6 straps between the reserved tracks. The top's M7 straps cross
# them, and V6 arrays at the default pitch stand too close for the deck.
define_pdn_grid -name lanes -macro -cells mee_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
