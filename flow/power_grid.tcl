# ============================================================================
# power_grid.tcl
# Supply connections and straps of one level
# ============================================================================

source $::env(SETTINGS)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Partition: rails, M5 and M6 straps, M6 as the block's supply pins
# ============================================================================

if {$design eq "gemv_partition"} {

    # M5 straps at half the tile's pitch, because the thin M1 and M2 rails
    # between them carry most of the block's drop
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # SRAM supply pins on M4, reached by the core's M5 straps
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}

# ============================================================================
# Tile: rails and straps to M7, an M8 and M9 mesh under the bumps
# ============================================================================

} else {

    set die      [$block getDieArea]
    set dbu      [$block getDbUnitsPerMicron]
    set die_w    [expr {[$die xMax] / double($dbu)}]
    set die_h    [expr {[$die yMax] / double($dbu)}]

    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

    # M7 at a quarter of the old pitch, because it carries the partitions'
    # current from the mesh to their M6 pins over up to 15 um
    add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
        -pitch $m7_strap_pitch -offset $m7_strap_offset

    # Each bump sits on a bundle of its net's straps on M8 and M9, held to the
    # 2 um width limit. One stripe command takes both bundles, because
    # pdngen drops a strap that lies within a few um of one from another
    # command. Offsets place strap centres.
    set bundle_nets  [concat [lrepeat $mesh_straps VSS] [lrepeat $mesh_straps VDD]]
    set bundle_start [expr {$bump_offset - ($mesh_strap_width + $mesh_strap_spacing) * ($mesh_straps - 1) / 2.0}]
    foreach layer {M8 M9} {
        add_pdn_stripe -grid core -layer $layer -width $mesh_strap_width -spacing $mesh_strap_spacing \
            -pitch $bump_pitch -offset $bundle_start -nets $bundle_nets
    }

    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # V6 and V8 arrays at the default pitch break the cut spacing rules
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

    # SRAM supply pins on M4, reached by the core's M5 straps
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}

    # partition supply pins on M6, reached by the M7 straps
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
        -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
