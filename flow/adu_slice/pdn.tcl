# rails on M1 and M2, straps on M5, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each M2-to-M5 via stack takes four M3 tracks, so the straps stand 4.32 um apart, and one more
# pair over the memories' column between the two that cross them keeps their M4 rails joined every
# 2.16 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 3.16 -number_of_straps 1
# The last pair of the pitch leaves 4 um of rails to the core's east edge, where the tree put four
# clock buffers side by side and VSS dropped 0.501% against 0.5 (whole run of 2026-12-23 09:00), so
# one more pair stands half a pitch east of it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 72.28 -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the memories' M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}
