# Power grid: M1/M2 rails, M8/M9 straps, and via stacks clear of the reserved M7 stripes

source flow/settings.tcl
load_design $build_dir/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Each M9 pair (VSS west, VDD east) is centred in the free part of an M7 period, so the stacks
# from the rails and from the SRAM stripes, which land under M9, stay off the reserved stripes.
# The offset counts from the core edge to the centre of the first (VSS) strap.
set free_middle [expr {$m7_stripe_width + ($m7_stripe_pitch - $m7_stripe_width) / 2}]
set m9_offset [expr {$free_middle - $strap_width - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -pitch $m9_pitch -offset $m9_offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_separation - $m8_width}] -pitch $m8_pitch -offset $m8_first -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs' horizontal M4 supply stripes join the M9 straps above them by stacks of their own.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9}

pdngen -failed_via_report $build_dir/power_failed_vias.rpt

stage_hook power
write_db $build_dir/2_power.odb
