# Power grid: M1/M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
source [file dirname [info script]]/setup.tcl

load_views
read_db $flow_dir/02_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# M7 straps alternate VDD and VSS every 5.4 um and carry the block's supply pins;
# the chip's M8 and M9 grid lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default 34 nm spacing break the 45 nm rule of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# upright macros: the core's M5 straps cross their horizontal M4 stripes
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro_upright -layers {M4 M5}

# rotated references: their M4 stripes run north-south, so the M6 straps cross them
# The rows stop 2 um from the references. With a 2 um halo here too, the core's M5
# straps stopped short of the first rail beside each reference, which then drew its
# current along 150 um of M1 and M2 (24 mV, 3.4% at sign-off, R07).
define_pdn_grid -name macro_rotated -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro_rotated -layers {M4 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 03_pdn
