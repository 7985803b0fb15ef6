# Streams a routed DEF to GDS with the layouts of the standard cells, using the platform's
# KLayout technology for the layer map. The SRAMs have no layout and stay abstract.
# klayout -zz -r scripts/def_to_gds.py -rd platform=DIR -rd def_file=IN.def -rd gds_file=OUT.gds
import glob
import os
import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x256.lef")]
# The cells' own GDS replace their LEF abstracts; the technology's relative LEF path is not used.
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
layout.write(gds_file)
print(f"wrote {gds_file}: {layout.top_cell().name}, {layout.cells()} cells")
