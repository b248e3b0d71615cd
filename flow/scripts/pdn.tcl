# Power grid
source flow/scripts/setup.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails under every row, and M5 straps every 20 rows (5.4 um). One strap pair
# takes 6% of the M5 tracks.
if {$level eq "ccm_port"} {
    # The top feeds the partition from above through its M5 straps, so they
    # are its supply pins
    define_pdn_grid -name core -voltage_domains Core -pins M5
} else {
    define_pdn_grid -name core -voltage_domains Core -pins M7
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

if {$level eq "ccm_top"} {
    # M6 and M7 cover the whole die, partitions and SRAMs too, and carry the
    # block's current sideways from the feed points
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
    add_pdn_connect -grid core -layers {M5 M6}
    # pdngen's default V6 arrays stand 34 nm apart, under the deck's 45 nm
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

    # Partitions join from above through their M5 supply pins
    define_pdn_grid -name partitions -voltage_domains Core -macro -cells ccm_port -halo {0 0 0 0}
    add_pdn_connect -grid partitions -layers {M5 M6}

    # The SRAMs' supply pins are M4 bars along their width. M5 straps cross
    # them within the macro outline.
    define_pdn_grid -name srams -voltage_domains Core -macro -cells {fakeram7_64x256 fakeram_256x64} \
        -halo {1 1 1 1}
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

# Every supply pin must sit on its net
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_pdn.odb
