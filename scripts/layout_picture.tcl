# Layout picture from a DEF, for the README and the run records.
# openroad -no_init -exit scripts/layout_picture.tcl, with PLATFORM_DIR, PICTURE_DEF and PICTURE_PNG set.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

save_image -width 1200 $::env(PICTURE_PNG)
