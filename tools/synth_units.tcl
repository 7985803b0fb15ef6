# flow synthesis with every module kept, cells grouped by module after optimization over the borders
rename read_rtl read_rtl_flat
proc read_rtl {args} {
  set_keep_hierarchy -all -across
  read_rtl_flat {*}$args
}
source tools/synth.tcl
report_cell_usage > $::env(SYNTH_DIR)/synth_units_cells.rpt
