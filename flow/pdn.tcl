source flow/common.tcl
read_db $build/pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M2 rails run parallel to the M8 straps, and a via stack from a rail to M9 would short the strap of the other
# net above it. The rails therefore rise through sparse M5 straps, which also carry the mesh over the macros.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $macro_strap_width -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack's default V6 arrays stand 34 nm apart, and the kit's deck wants 45. Its M6 and M7 pieces are as tall as
# the via arrays: M6 may be at most 640 nm tall across its direction (M6.W.2), and a V7 array a row longer than the
# V6 array below it leaves its end cuts without M7 enclosure (V7.M7.EN.1); both were met in run gse-signoff-1 with
# arrays of 20 and 21 rows. Six rows keep M6 at 422 nm and give V5, V6 and V7 the same rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins are horizontal M4 bars, crossed by M5 straps that rise to the M8 mesh, one grid a master so
# that each gets its own strap pitch.
# Straps count from the macro's own edge. At a quarter pitch (1.08) the SRAM's first strap stood 1.08 um inside the
# macro from its column of M4 signal pins, with its stack to M8 beside them, and the last 0.23 um outside the far
# edge; every router marker of the fifth pass lay between the pin edge of the index buffer's SRAM, the one SRAM in
# R0, and that first strap (runs gse-droute-4 and gse-eco-4). Seven pairs from 2.472 um stand from 2.472 to 30.552 um
# inside the 33.25 um macro, at least 2.4 um from either edge in either orientation, on the same M5 track phase as
# before. The register files keep their quarter-pitch straps, which routed clean.
set macro_strap_offset {fakeram7_64x256 2.472 fakeregfile_128x64 0.27}
set macro_strap_count {fakeram7_64x256 {-number_of_straps 7} fakeregfile_128x64 {}}
foreach master $macro_masters {
    set pitch [dict get $macro_strap_pitch $master]
    define_pdn_grid -name macros_$master -macro -cells $master -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid macros_$master -layer M5 -width $macro_strap_width -pitch $pitch \
        -offset [dict get $macro_strap_offset $master] {*}[dict get $macro_strap_count $master]
    add_pdn_connect -grid macros_$master -layers {M4 M5}
    add_pdn_connect -grid macros_$master -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
}

pdngen

# The grid's connectivity is checked once the cells are placed, in the global placement stage.
write_db $build/pdn.odb
