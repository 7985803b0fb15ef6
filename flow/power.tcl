# Power grid: rails, a strap mesh from M5 to M9, and a macro grid over the SRAM field

source flow/settings.tcl
load_design $build_dir/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 pair sits in the middle of the free part of an M7 period (6.4 um wide after a 3.2 um
# stripe), so the M6 to M8 connections never land on a reserved stripe.
set m7_free_middle [expr {$m7_stripe_width + ($m7_stripe_pitch - $m7_stripe_width) / 2}]
set m7_offset [expr {$m7_free_middle - $m7_width - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 1.2 -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset 1.35 -starts_with GROUND
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 2.0 -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 2.0 -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $v8_cut_pitch $v8_cut_pitch]

# SRAM grid
# Dense M5 straps cross every M4 supply stripe of the macro and join the core's M6 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing [expr {$sram_m5_pitch / 2 - $m5_width}] -pitch $sram_m5_pitch -offset 0.6 -starts_with GROUND
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $build_dir/power_failed_vias.rpt

stage_hook power
write_db $build_dir/2_power.odb
