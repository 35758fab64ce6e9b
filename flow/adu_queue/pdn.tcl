# rails on M1 and M2, straps on M5 and M6; the M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each M2-to-M5 via stack takes four M3 tracks; at 3.24 um the straps leave a third more of them
# to the router (10,792 stacks on VDD against 16,070) for 0.207% drop at the cells and 0.271% at
# the memories, against 0.180% and 0.175% at 2.16 um in OpenROAD's analysis of the placed partition.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.24 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the memories' M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}
