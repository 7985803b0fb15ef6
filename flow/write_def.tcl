# DEF of a saved stage (STAGE, such as 3_place), for the open tools

source flow/settings.tcl
set stage $::env(STAGE)
load_design $build_dir/$stage.odb
write_def $build_dir/$stage.def
