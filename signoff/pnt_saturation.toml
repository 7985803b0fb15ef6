# PNT block, release 1.1: saturation counts, made as an ECO on the released layout
# The design is the patched copy of the sources that make eco-source writes. files.synth is
# the ECO netlist, 1.0's synthesized netlist with the changed cones swapped in, which the ECO
# layout implements; the final netlist is proved against the patched RTL by the rtl check and
# by make eco-equiv, which a whole resynthesis of the patched RTL guides.
include = "signoff/pnt_saturation.limits.toml"
design = "build/eco/saturation/design.json"

[files]
synth = "build/eco/saturation/pnt/eco_synth.v"
def = "build/eco/saturation/pnt/6_final.def"
gds = "build/eco/saturation/pnt/6_final.gds"

# The ECO starts from the released layout and keeps its pins, their order and the outline.
[frozen]
start = "build/pnt/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 is an ECO on the routed database of release 1.0, which the top has already placed"

[[mode]]
name = "func"
sdc = ["flow/pnt_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/pnt_scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

# abstract and timing views of release 1.1, made by make eco-release-views
[[rebuilt]]
committed = "views/pnt_saturation.lef"
built = "build/eco/saturation/pnt/release/pnt_saturation.lef"

[[rebuilt]]
committed = "views/pnt_saturation_*.lib"
built = "build/eco/saturation/pnt/release/pnt_saturation_*.lib"

# ECO targets: latency and drain as in release 1.0 (r19), and cells added within the plan
[[goal]]
figure = "bench_latency_cycles"
min = 33
max = 33

[[goal]]
figure = "bench_drain_cycles"
min = 15937
max = 15937

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after the first placement, and the ECO stitches its new and spare flops into them; the RTL ties scan_out low"

# the core's reset pin, seen from the APB side
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["*u_core_rst_sync*"]
reason = "the core reset pin passes the APB side's two-flop synchronizer, so an access meets a core in reset with pslverr"

# The APB side's early reset clears the request to the core as soon as apb_rst_n falls. The
# request is a level that only the core's two-flop synchronizer reads, and the clear is
# released on an apb_clk edge by the reset synchronizer, so its recovery is timed.
[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["*u_apb.request"]
modes = ["func"]
reason = "asynchronous clear of the request level, read only through the core's two-flop synchronizer; released on an apb_clk edge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses both reset synchronizers and the tester holds the resets steady through shift"

# APB to core: four-phase request with word address and write data held while it is high
[[crossing]]
scheme = "synchroniser"
from = ["*u_apb.request"]
reason = "the request level passes the core's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_apb.request_word*", "*u_apb.request_write", "*u_apb.request_flush", "*u_apb.request_data*"]
reason = "held while the request is high, and read only after the synchronized request rises"

# core to APB: acknowledge, with the response held until the request falls
[[crossing]]
scheme = "synchroniser"
from = ["*u_core.acknowledge"]
reason = "the acknowledge level passes the APB side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_core.response_data*", "*u_core.response_error"]
reason = "held while the acknowledge is high, and read only after the synchronized acknowledge rises"


# Bumps of a flip-chip array, 50 um apart on each rail; a bump's 16 um pad feeds each M9 strap of
# its net under it, at the pad's centre line and 6 um above and below.
# scripts/power_sources.tcl prints these lines from the final DEF; they follow the outline.
[power]
sources.VDD = [
  ["M9", 18.160, 19.000],
  ["M9", 18.160, 25.000],
  ["M9", 18.160, 31.000],
  ["M9", 23.760, 19.000],
  ["M9", 23.760, 25.000],
  ["M9", 23.760, 31.000],
  ["M9", 29.360, 19.000],
  ["M9", 29.360, 25.000],
  ["M9", 29.360, 31.000],
  ["M9", 68.560, 19.000],
  ["M9", 68.560, 25.000],
  ["M9", 68.560, 31.000],
  ["M9", 74.160, 19.000],
  ["M9", 74.160, 25.000],
  ["M9", 74.160, 31.000],
  ["M9", 79.760, 19.000],
  ["M9", 79.760, 25.000],
  ["M9", 79.760, 31.000],
  ["M9", 118.960, 19.000],
  ["M9", 118.960, 25.000],
  ["M9", 118.960, 31.000],
  ["M9", 124.560, 19.000],
  ["M9", 124.560, 25.000],
  ["M9", 124.560, 31.000],
  ["M9", 130.160, 19.000],
  ["M9", 130.160, 25.000],
  ["M9", 130.160, 31.000],
  ["M9", 169.360, 19.000],
  ["M9", 169.360, 25.000],
  ["M9", 169.360, 31.000],
  ["M9", 174.960, 19.000],
  ["M9", 174.960, 25.000],
  ["M9", 174.960, 31.000],
  ["M9", 180.560, 19.000],
  ["M9", 180.560, 25.000],
  ["M9", 180.560, 31.000],
  ["M9", 219.760, 19.000],
  ["M9", 219.760, 25.000],
  ["M9", 219.760, 31.000],
  ["M9", 225.360, 19.000],
  ["M9", 225.360, 25.000],
  ["M9", 225.360, 31.000],
  ["M9", 230.960, 19.000],
  ["M9", 230.960, 25.000],
  ["M9", 230.960, 31.000],
  ["M9", 270.160, 19.000],
  ["M9", 270.160, 25.000],
  ["M9", 270.160, 31.000],
  ["M9", 275.760, 19.000],
  ["M9", 275.760, 25.000],
  ["M9", 275.760, 31.000],
  ["M9", 281.360, 19.000],
  ["M9", 281.360, 25.000],
  ["M9", 281.360, 31.000],
  ["M9", 320.560, 19.000],
  ["M9", 320.560, 25.000],
  ["M9", 320.560, 31.000],
  ["M9", 326.160, 19.000],
  ["M9", 326.160, 25.000],
  ["M9", 326.160, 31.000],
  ["M9", 331.760, 19.000],
  ["M9", 331.760, 25.000],
  ["M9", 331.760, 31.000],
  ["M9", 370.960, 19.000],
  ["M9", 370.960, 25.000],
  ["M9", 370.960, 31.000],
  ["M9", 376.560, 19.000],
  ["M9", 376.560, 25.000],
  ["M9", 376.560, 31.000],
  ["M9", 382.160, 19.000],
  ["M9", 382.160, 25.000],
  ["M9", 382.160, 31.000],
  ["M9", 18.160, 69.000],
  ["M9", 18.160, 75.000],
  ["M9", 18.160, 81.000],
  ["M9", 23.760, 69.000],
  ["M9", 23.760, 75.000],
  ["M9", 23.760, 81.000],
  ["M9", 29.360, 69.000],
  ["M9", 29.360, 75.000],
  ["M9", 29.360, 81.000],
  ["M9", 68.560, 69.000],
  ["M9", 68.560, 75.000],
  ["M9", 68.560, 81.000],
  ["M9", 74.160, 69.000],
  ["M9", 74.160, 75.000],
  ["M9", 74.160, 81.000],
  ["M9", 79.760, 69.000],
  ["M9", 79.760, 75.000],
  ["M9", 79.760, 81.000],
  ["M9", 118.960, 69.000],
  ["M9", 118.960, 75.000],
  ["M9", 118.960, 81.000],
  ["M9", 124.560, 69.000],
  ["M9", 124.560, 75.000],
  ["M9", 124.560, 81.000],
  ["M9", 130.160, 69.000],
  ["M9", 130.160, 75.000],
  ["M9", 130.160, 81.000],
  ["M9", 169.360, 69.000],
  ["M9", 169.360, 75.000],
  ["M9", 169.360, 81.000],
  ["M9", 174.960, 69.000],
  ["M9", 174.960, 75.000],
  ["M9", 174.960, 81.000],
  ["M9", 180.560, 69.000],
  ["M9", 180.560, 75.000],
  ["M9", 180.560, 81.000],
  ["M9", 219.760, 69.000],
  ["M9", 219.760, 75.000],
  ["M9", 219.760, 81.000],
  ["M9", 225.360, 69.000],
  ["M9", 225.360, 75.000],
  ["M9", 225.360, 81.000],
  ["M9", 230.960, 69.000],
  ["M9", 230.960, 75.000],
  ["M9", 230.960, 81.000],
  ["M9", 270.160, 69.000],
  ["M9", 270.160, 75.000],
  ["M9", 270.160, 81.000],
  ["M9", 275.760, 69.000],
  ["M9", 275.760, 75.000],
  ["M9", 275.760, 81.000],
  ["M9", 281.360, 69.000],
  ["M9", 281.360, 75.000],
  ["M9", 281.360, 81.000],
  ["M9", 320.560, 69.000],
  ["M9", 320.560, 75.000],
  ["M9", 320.560, 81.000],
  ["M9", 326.160, 69.000],
  ["M9", 326.160, 75.000],
  ["M9", 326.160, 81.000],
  ["M9", 331.760, 69.000],
  ["M9", 331.760, 75.000],
  ["M9", 331.760, 81.000],
  ["M9", 370.960, 69.000],
  ["M9", 370.960, 75.000],
  ["M9", 370.960, 81.000],
  ["M9", 376.560, 69.000],
  ["M9", 376.560, 75.000],
  ["M9", 376.560, 81.000],
  ["M9", 382.160, 69.000],
  ["M9", 382.160, 75.000],
  ["M9", 382.160, 81.000],
  ["M9", 18.160, 119.000],
  ["M9", 18.160, 125.000],
  ["M9", 18.160, 131.000],
  ["M9", 23.760, 119.000],
  ["M9", 23.760, 125.000],
  ["M9", 23.760, 131.000],
  ["M9", 29.360, 119.000],
  ["M9", 29.360, 125.000],
  ["M9", 29.360, 131.000],
  ["M9", 68.560, 119.000],
  ["M9", 68.560, 125.000],
  ["M9", 68.560, 131.000],
  ["M9", 74.160, 119.000],
  ["M9", 74.160, 125.000],
  ["M9", 74.160, 131.000],
  ["M9", 79.760, 119.000],
  ["M9", 79.760, 125.000],
  ["M9", 79.760, 131.000],
  ["M9", 118.960, 119.000],
  ["M9", 118.960, 125.000],
  ["M9", 118.960, 131.000],
  ["M9", 124.560, 119.000],
  ["M9", 124.560, 125.000],
  ["M9", 124.560, 131.000],
  ["M9", 130.160, 119.000],
  ["M9", 130.160, 125.000],
  ["M9", 130.160, 131.000],
  ["M9", 169.360, 119.000],
  ["M9", 169.360, 125.000],
  ["M9", 169.360, 131.000],
  ["M9", 174.960, 119.000],
  ["M9", 174.960, 125.000],
  ["M9", 174.960, 131.000],
  ["M9", 180.560, 119.000],
  ["M9", 180.560, 125.000],
  ["M9", 180.560, 131.000],
  ["M9", 219.760, 119.000],
  ["M9", 219.760, 125.000],
  ["M9", 219.760, 131.000],
  ["M9", 225.360, 119.000],
  ["M9", 225.360, 125.000],
  ["M9", 225.360, 131.000],
  ["M9", 230.960, 119.000],
  ["M9", 230.960, 125.000],
  ["M9", 230.960, 131.000],
  ["M9", 270.160, 119.000],
  ["M9", 270.160, 125.000],
  ["M9", 270.160, 131.000],
  ["M9", 275.760, 119.000],
  ["M9", 275.760, 125.000],
  ["M9", 275.760, 131.000],
  ["M9", 281.360, 119.000],
  ["M9", 281.360, 125.000],
  ["M9", 281.360, 131.000],
  ["M9", 320.560, 119.000],
  ["M9", 320.560, 125.000],
  ["M9", 320.560, 131.000],
  ["M9", 326.160, 119.000],
  ["M9", 326.160, 125.000],
  ["M9", 326.160, 131.000],
  ["M9", 331.760, 119.000],
  ["M9", 331.760, 125.000],
  ["M9", 331.760, 131.000],
  ["M9", 370.960, 119.000],
  ["M9", 370.960, 125.000],
  ["M9", 370.960, 131.000],
  ["M9", 376.560, 119.000],
  ["M9", 376.560, 125.000],
  ["M9", 376.560, 131.000],
  ["M9", 382.160, 119.000],
  ["M9", 382.160, 125.000],
  ["M9", 382.160, 131.000],
  ["M9", 18.160, 169.000],
  ["M9", 18.160, 175.000],
  ["M9", 18.160, 181.000],
  ["M9", 23.760, 169.000],
  ["M9", 23.760, 175.000],
  ["M9", 23.760, 181.000],
  ["M9", 29.360, 169.000],
  ["M9", 29.360, 175.000],
  ["M9", 29.360, 181.000],
  ["M9", 68.560, 169.000],
  ["M9", 68.560, 175.000],
  ["M9", 68.560, 181.000],
  ["M9", 74.160, 169.000],
  ["M9", 74.160, 175.000],
  ["M9", 74.160, 181.000],
  ["M9", 79.760, 169.000],
  ["M9", 79.760, 175.000],
  ["M9", 79.760, 181.000],
  ["M9", 118.960, 169.000],
  ["M9", 118.960, 175.000],
  ["M9", 118.960, 181.000],
  ["M9", 124.560, 169.000],
  ["M9", 124.560, 175.000],
  ["M9", 124.560, 181.000],
  ["M9", 130.160, 169.000],
  ["M9", 130.160, 175.000],
  ["M9", 130.160, 181.000],
  ["M9", 169.360, 169.000],
  ["M9", 169.360, 175.000],
  ["M9", 169.360, 181.000],
  ["M9", 174.960, 169.000],
  ["M9", 174.960, 175.000],
  ["M9", 174.960, 181.000],
  ["M9", 180.560, 169.000],
  ["M9", 180.560, 175.000],
  ["M9", 180.560, 181.000],
  ["M9", 219.760, 169.000],
  ["M9", 219.760, 175.000],
  ["M9", 219.760, 181.000],
  ["M9", 225.360, 169.000],
  ["M9", 225.360, 175.000],
  ["M9", 225.360, 181.000],
  ["M9", 230.960, 169.000],
  ["M9", 230.960, 175.000],
  ["M9", 230.960, 181.000],
  ["M9", 270.160, 169.000],
  ["M9", 270.160, 175.000],
  ["M9", 270.160, 181.000],
  ["M9", 275.760, 169.000],
  ["M9", 275.760, 175.000],
  ["M9", 275.760, 181.000],
  ["M9", 281.360, 169.000],
  ["M9", 281.360, 175.000],
  ["M9", 281.360, 181.000],
  ["M9", 320.560, 169.000],
  ["M9", 320.560, 175.000],
  ["M9", 320.560, 181.000],
  ["M9", 326.160, 169.000],
  ["M9", 326.160, 175.000],
  ["M9", 326.160, 181.000],
  ["M9", 331.760, 169.000],
  ["M9", 331.760, 175.000],
  ["M9", 331.760, 181.000],
  ["M9", 370.960, 169.000],
  ["M9", 370.960, 175.000],
  ["M9", 370.960, 181.000],
  ["M9", 376.560, 169.000],
  ["M9", 376.560, 175.000],
  ["M9", 376.560, 181.000],
  ["M9", 382.160, 169.000],
  ["M9", 382.160, 175.000],
  ["M9", 382.160, 181.000],
  ["M9", 18.160, 219.000],
  ["M9", 18.160, 225.000],
  ["M9", 18.160, 231.000],
  ["M9", 23.760, 219.000],
  ["M9", 23.760, 225.000],
  ["M9", 23.760, 231.000],
  ["M9", 29.360, 219.000],
  ["M9", 29.360, 225.000],
  ["M9", 29.360, 231.000],
  ["M9", 68.560, 219.000],
  ["M9", 68.560, 225.000],
  ["M9", 68.560, 231.000],
  ["M9", 74.160, 219.000],
  ["M9", 74.160, 225.000],
  ["M9", 74.160, 231.000],
  ["M9", 79.760, 219.000],
  ["M9", 79.760, 225.000],
  ["M9", 79.760, 231.000],
  ["M9", 118.960, 219.000],
  ["M9", 118.960, 225.000],
  ["M9", 118.960, 231.000],
  ["M9", 124.560, 219.000],
  ["M9", 124.560, 225.000],
  ["M9", 124.560, 231.000],
  ["M9", 130.160, 219.000],
  ["M9", 130.160, 225.000],
  ["M9", 130.160, 231.000],
  ["M9", 169.360, 219.000],
  ["M9", 169.360, 225.000],
  ["M9", 169.360, 231.000],
  ["M9", 174.960, 219.000],
  ["M9", 174.960, 225.000],
  ["M9", 174.960, 231.000],
  ["M9", 180.560, 219.000],
  ["M9", 180.560, 225.000],
  ["M9", 180.560, 231.000],
  ["M9", 219.760, 219.000],
  ["M9", 219.760, 225.000],
  ["M9", 219.760, 231.000],
  ["M9", 225.360, 219.000],
  ["M9", 225.360, 225.000],
  ["M9", 225.360, 231.000],
  ["M9", 230.960, 219.000],
  ["M9", 230.960, 225.000],
  ["M9", 230.960, 231.000],
  ["M9", 270.160, 219.000],
  ["M9", 270.160, 225.000],
  ["M9", 270.160, 231.000],
  ["M9", 275.760, 219.000],
  ["M9", 275.760, 225.000],
  ["M9", 275.760, 231.000],
  ["M9", 281.360, 219.000],
  ["M9", 281.360, 225.000],
  ["M9", 281.360, 231.000],
  ["M9", 320.560, 219.000],
  ["M9", 320.560, 225.000],
  ["M9", 320.560, 231.000],
  ["M9", 326.160, 219.000],
  ["M9", 326.160, 225.000],
  ["M9", 326.160, 231.000],
  ["M9", 331.760, 219.000],
  ["M9", 331.760, 225.000],
  ["M9", 331.760, 231.000],
  ["M9", 370.960, 219.000],
  ["M9", 370.960, 225.000],
  ["M9", 370.960, 231.000],
  ["M9", 376.560, 219.000],
  ["M9", 376.560, 225.000],
  ["M9", 376.560, 231.000],
  ["M9", 382.160, 219.000],
  ["M9", 382.160, 225.000],
  ["M9", 382.160, 231.000],
  ["M9", 18.160, 269.000],
  ["M9", 18.160, 275.000],
  ["M9", 18.160, 281.000],
  ["M9", 23.760, 269.000],
  ["M9", 23.760, 275.000],
  ["M9", 23.760, 281.000],
  ["M9", 29.360, 269.000],
  ["M9", 29.360, 275.000],
  ["M9", 29.360, 281.000],
  ["M9", 68.560, 269.000],
  ["M9", 68.560, 275.000],
  ["M9", 68.560, 281.000],
  ["M9", 74.160, 269.000],
  ["M9", 74.160, 275.000],
  ["M9", 74.160, 281.000],
  ["M9", 79.760, 269.000],
  ["M9", 79.760, 275.000],
  ["M9", 79.760, 281.000],
  ["M9", 118.960, 269.000],
  ["M9", 118.960, 275.000],
  ["M9", 118.960, 281.000],
  ["M9", 124.560, 269.000],
  ["M9", 124.560, 275.000],
  ["M9", 124.560, 281.000],
  ["M9", 130.160, 269.000],
  ["M9", 130.160, 275.000],
  ["M9", 130.160, 281.000],
  ["M9", 169.360, 269.000],
  ["M9", 169.360, 275.000],
  ["M9", 169.360, 281.000],
  ["M9", 174.960, 269.000],
  ["M9", 174.960, 275.000],
  ["M9", 174.960, 281.000],
  ["M9", 180.560, 269.000],
  ["M9", 180.560, 275.000],
  ["M9", 180.560, 281.000],
  ["M9", 219.760, 269.000],
  ["M9", 219.760, 275.000],
  ["M9", 219.760, 281.000],
  ["M9", 225.360, 269.000],
  ["M9", 225.360, 275.000],
  ["M9", 225.360, 281.000],
  ["M9", 230.960, 269.000],
  ["M9", 230.960, 275.000],
  ["M9", 230.960, 281.000],
  ["M9", 270.160, 269.000],
  ["M9", 270.160, 275.000],
  ["M9", 270.160, 281.000],
  ["M9", 275.760, 269.000],
  ["M9", 275.760, 275.000],
  ["M9", 275.760, 281.000],
  ["M9", 281.360, 269.000],
  ["M9", 281.360, 275.000],
  ["M9", 281.360, 281.000],
  ["M9", 320.560, 269.000],
  ["M9", 320.560, 275.000],
  ["M9", 320.560, 281.000],
  ["M9", 326.160, 269.000],
  ["M9", 326.160, 275.000],
  ["M9", 326.160, 281.000],
  ["M9", 331.760, 269.000],
  ["M9", 331.760, 275.000],
  ["M9", 331.760, 281.000],
  ["M9", 370.960, 269.000],
  ["M9", 370.960, 275.000],
  ["M9", 370.960, 281.000],
  ["M9", 376.560, 269.000],
  ["M9", 376.560, 275.000],
  ["M9", 376.560, 281.000],
  ["M9", 382.160, 269.000],
  ["M9", 382.160, 275.000],
  ["M9", 382.160, 281.000]
]
sources.VSS = [
  ["M9", 43.360, 44.000],
  ["M9", 43.360, 50.000],
  ["M9", 43.360, 56.000],
  ["M9", 48.960, 44.000],
  ["M9", 48.960, 50.000],
  ["M9", 48.960, 56.000],
  ["M9", 54.560, 44.000],
  ["M9", 54.560, 50.000],
  ["M9", 54.560, 56.000],
  ["M9", 93.760, 44.000],
  ["M9", 93.760, 50.000],
  ["M9", 93.760, 56.000],
  ["M9", 99.360, 44.000],
  ["M9", 99.360, 50.000],
  ["M9", 99.360, 56.000],
  ["M9", 104.960, 44.000],
  ["M9", 104.960, 50.000],
  ["M9", 104.960, 56.000],
  ["M9", 144.160, 44.000],
  ["M9", 144.160, 50.000],
  ["M9", 144.160, 56.000],
  ["M9", 149.760, 44.000],
  ["M9", 149.760, 50.000],
  ["M9", 149.760, 56.000],
  ["M9", 155.360, 44.000],
  ["M9", 155.360, 50.000],
  ["M9", 155.360, 56.000],
  ["M9", 194.560, 44.000],
  ["M9", 194.560, 50.000],
  ["M9", 194.560, 56.000],
  ["M9", 200.160, 44.000],
  ["M9", 200.160, 50.000],
  ["M9", 200.160, 56.000],
  ["M9", 205.760, 44.000],
  ["M9", 205.760, 50.000],
  ["M9", 205.760, 56.000],
  ["M9", 244.960, 44.000],
  ["M9", 244.960, 50.000],
  ["M9", 244.960, 56.000],
  ["M9", 250.560, 44.000],
  ["M9", 250.560, 50.000],
  ["M9", 250.560, 56.000],
  ["M9", 256.160, 44.000],
  ["M9", 256.160, 50.000],
  ["M9", 256.160, 56.000],
  ["M9", 295.360, 44.000],
  ["M9", 295.360, 50.000],
  ["M9", 295.360, 56.000],
  ["M9", 300.960, 44.000],
  ["M9", 300.960, 50.000],
  ["M9", 300.960, 56.000],
  ["M9", 306.560, 44.000],
  ["M9", 306.560, 50.000],
  ["M9", 306.560, 56.000],
  ["M9", 345.760, 44.000],
  ["M9", 345.760, 50.000],
  ["M9", 345.760, 56.000],
  ["M9", 351.360, 44.000],
  ["M9", 351.360, 50.000],
  ["M9", 351.360, 56.000],
  ["M9", 356.960, 44.000],
  ["M9", 356.960, 50.000],
  ["M9", 356.960, 56.000],
  ["M9", 396.160, 44.000],
  ["M9", 396.160, 50.000],
  ["M9", 396.160, 56.000],
  ["M9", 401.760, 44.000],
  ["M9", 401.760, 50.000],
  ["M9", 401.760, 56.000],
  ["M9", 43.360, 94.000],
  ["M9", 43.360, 100.000],
  ["M9", 43.360, 106.000],
  ["M9", 48.960, 94.000],
  ["M9", 48.960, 100.000],
  ["M9", 48.960, 106.000],
  ["M9", 54.560, 94.000],
  ["M9", 54.560, 100.000],
  ["M9", 54.560, 106.000],
  ["M9", 93.760, 94.000],
  ["M9", 93.760, 100.000],
  ["M9", 93.760, 106.000],
  ["M9", 99.360, 94.000],
  ["M9", 99.360, 100.000],
  ["M9", 99.360, 106.000],
  ["M9", 104.960, 94.000],
  ["M9", 104.960, 100.000],
  ["M9", 104.960, 106.000],
  ["M9", 144.160, 94.000],
  ["M9", 144.160, 100.000],
  ["M9", 144.160, 106.000],
  ["M9", 149.760, 94.000],
  ["M9", 149.760, 100.000],
  ["M9", 149.760, 106.000],
  ["M9", 155.360, 94.000],
  ["M9", 155.360, 100.000],
  ["M9", 155.360, 106.000],
  ["M9", 194.560, 94.000],
  ["M9", 194.560, 100.000],
  ["M9", 194.560, 106.000],
  ["M9", 200.160, 94.000],
  ["M9", 200.160, 100.000],
  ["M9", 200.160, 106.000],
  ["M9", 205.760, 94.000],
  ["M9", 205.760, 100.000],
  ["M9", 205.760, 106.000],
  ["M9", 244.960, 94.000],
  ["M9", 244.960, 100.000],
  ["M9", 244.960, 106.000],
  ["M9", 250.560, 94.000],
  ["M9", 250.560, 100.000],
  ["M9", 250.560, 106.000],
  ["M9", 256.160, 94.000],
  ["M9", 256.160, 100.000],
  ["M9", 256.160, 106.000],
  ["M9", 295.360, 94.000],
  ["M9", 295.360, 100.000],
  ["M9", 295.360, 106.000],
  ["M9", 300.960, 94.000],
  ["M9", 300.960, 100.000],
  ["M9", 300.960, 106.000],
  ["M9", 306.560, 94.000],
  ["M9", 306.560, 100.000],
  ["M9", 306.560, 106.000],
  ["M9", 345.760, 94.000],
  ["M9", 345.760, 100.000],
  ["M9", 345.760, 106.000],
  ["M9", 351.360, 94.000],
  ["M9", 351.360, 100.000],
  ["M9", 351.360, 106.000],
  ["M9", 356.960, 94.000],
  ["M9", 356.960, 100.000],
  ["M9", 356.960, 106.000],
  ["M9", 396.160, 94.000],
  ["M9", 396.160, 100.000],
  ["M9", 396.160, 106.000],
  ["M9", 401.760, 94.000],
  ["M9", 401.760, 100.000],
  ["M9", 401.760, 106.000],
  ["M9", 43.360, 144.000],
  ["M9", 43.360, 150.000],
  ["M9", 43.360, 156.000],
  ["M9", 48.960, 144.000],
  ["M9", 48.960, 150.000],
  ["M9", 48.960, 156.000],
  ["M9", 54.560, 144.000],
  ["M9", 54.560, 150.000],
  ["M9", 54.560, 156.000],
  ["M9", 93.760, 144.000],
  ["M9", 93.760, 150.000],
  ["M9", 93.760, 156.000],
  ["M9", 99.360, 144.000],
  ["M9", 99.360, 150.000],
  ["M9", 99.360, 156.000],
  ["M9", 104.960, 144.000],
  ["M9", 104.960, 150.000],
  ["M9", 104.960, 156.000],
  ["M9", 144.160, 144.000],
  ["M9", 144.160, 150.000],
  ["M9", 144.160, 156.000],
  ["M9", 149.760, 144.000],
  ["M9", 149.760, 150.000],
  ["M9", 149.760, 156.000],
  ["M9", 155.360, 144.000],
  ["M9", 155.360, 150.000],
  ["M9", 155.360, 156.000],
  ["M9", 194.560, 144.000],
  ["M9", 194.560, 150.000],
  ["M9", 194.560, 156.000],
  ["M9", 200.160, 144.000],
  ["M9", 200.160, 150.000],
  ["M9", 200.160, 156.000],
  ["M9", 205.760, 144.000],
  ["M9", 205.760, 150.000],
  ["M9", 205.760, 156.000],
  ["M9", 244.960, 144.000],
  ["M9", 244.960, 150.000],
  ["M9", 244.960, 156.000],
  ["M9", 250.560, 144.000],
  ["M9", 250.560, 150.000],
  ["M9", 250.560, 156.000],
  ["M9", 256.160, 144.000],
  ["M9", 256.160, 150.000],
  ["M9", 256.160, 156.000],
  ["M9", 295.360, 144.000],
  ["M9", 295.360, 150.000],
  ["M9", 295.360, 156.000],
  ["M9", 300.960, 144.000],
  ["M9", 300.960, 150.000],
  ["M9", 300.960, 156.000],
  ["M9", 306.560, 144.000],
  ["M9", 306.560, 150.000],
  ["M9", 306.560, 156.000],
  ["M9", 345.760, 144.000],
  ["M9", 345.760, 150.000],
  ["M9", 345.760, 156.000],
  ["M9", 351.360, 144.000],
  ["M9", 351.360, 150.000],
  ["M9", 351.360, 156.000],
  ["M9", 356.960, 144.000],
  ["M9", 356.960, 150.000],
  ["M9", 356.960, 156.000],
  ["M9", 396.160, 144.000],
  ["M9", 396.160, 150.000],
  ["M9", 396.160, 156.000],
  ["M9", 401.760, 144.000],
  ["M9", 401.760, 150.000],
  ["M9", 401.760, 156.000],
  ["M9", 43.360, 194.000],
  ["M9", 43.360, 200.000],
  ["M9", 43.360, 206.000],
  ["M9", 48.960, 194.000],
  ["M9", 48.960, 200.000],
  ["M9", 48.960, 206.000],
  ["M9", 54.560, 194.000],
  ["M9", 54.560, 200.000],
  ["M9", 54.560, 206.000],
  ["M9", 93.760, 194.000],
  ["M9", 93.760, 200.000],
  ["M9", 93.760, 206.000],
  ["M9", 99.360, 194.000],
  ["M9", 99.360, 200.000],
  ["M9", 99.360, 206.000],
  ["M9", 104.960, 194.000],
  ["M9", 104.960, 200.000],
  ["M9", 104.960, 206.000],
  ["M9", 144.160, 194.000],
  ["M9", 144.160, 200.000],
  ["M9", 144.160, 206.000],
  ["M9", 149.760, 194.000],
  ["M9", 149.760, 200.000],
  ["M9", 149.760, 206.000],
  ["M9", 155.360, 194.000],
  ["M9", 155.360, 200.000],
  ["M9", 155.360, 206.000],
  ["M9", 194.560, 194.000],
  ["M9", 194.560, 200.000],
  ["M9", 194.560, 206.000],
  ["M9", 200.160, 194.000],
  ["M9", 200.160, 200.000],
  ["M9", 200.160, 206.000],
  ["M9", 205.760, 194.000],
  ["M9", 205.760, 200.000],
  ["M9", 205.760, 206.000],
  ["M9", 244.960, 194.000],
  ["M9", 244.960, 200.000],
  ["M9", 244.960, 206.000],
  ["M9", 250.560, 194.000],
  ["M9", 250.560, 200.000],
  ["M9", 250.560, 206.000],
  ["M9", 256.160, 194.000],
  ["M9", 256.160, 200.000],
  ["M9", 256.160, 206.000],
  ["M9", 295.360, 194.000],
  ["M9", 295.360, 200.000],
  ["M9", 295.360, 206.000],
  ["M9", 300.960, 194.000],
  ["M9", 300.960, 200.000],
  ["M9", 300.960, 206.000],
  ["M9", 306.560, 194.000],
  ["M9", 306.560, 200.000],
  ["M9", 306.560, 206.000],
  ["M9", 345.760, 194.000],
  ["M9", 345.760, 200.000],
  ["M9", 345.760, 206.000],
  ["M9", 351.360, 194.000],
  ["M9", 351.360, 200.000],
  ["M9", 351.360, 206.000],
  ["M9", 356.960, 194.000],
  ["M9", 356.960, 200.000],
  ["M9", 356.960, 206.000],
  ["M9", 396.160, 194.000],
  ["M9", 396.160, 200.000],
  ["M9", 396.160, 206.000],
  ["M9", 401.760, 194.000],
  ["M9", 401.760, 200.000],
  ["M9", 401.760, 206.000],
  ["M9", 43.360, 244.000],
  ["M9", 43.360, 250.000],
  ["M9", 43.360, 256.000],
  ["M9", 48.960, 244.000],
  ["M9", 48.960, 250.000],
  ["M9", 48.960, 256.000],
  ["M9", 54.560, 244.000],
  ["M9", 54.560, 250.000],
  ["M9", 54.560, 256.000],
  ["M9", 93.760, 244.000],
  ["M9", 93.760, 250.000],
  ["M9", 93.760, 256.000],
  ["M9", 99.360, 244.000],
  ["M9", 99.360, 250.000],
  ["M9", 99.360, 256.000],
  ["M9", 104.960, 244.000],
  ["M9", 104.960, 250.000],
  ["M9", 104.960, 256.000],
  ["M9", 144.160, 244.000],
  ["M9", 144.160, 250.000],
  ["M9", 144.160, 256.000],
  ["M9", 149.760, 244.000],
  ["M9", 149.760, 250.000],
  ["M9", 149.760, 256.000],
  ["M9", 155.360, 244.000],
  ["M9", 155.360, 250.000],
  ["M9", 155.360, 256.000],
  ["M9", 194.560, 244.000],
  ["M9", 194.560, 250.000],
  ["M9", 194.560, 256.000],
  ["M9", 200.160, 244.000],
  ["M9", 200.160, 250.000],
  ["M9", 200.160, 256.000],
  ["M9", 205.760, 244.000],
  ["M9", 205.760, 250.000],
  ["M9", 205.760, 256.000],
  ["M9", 244.960, 244.000],
  ["M9", 244.960, 250.000],
  ["M9", 244.960, 256.000],
  ["M9", 250.560, 244.000],
  ["M9", 250.560, 250.000],
  ["M9", 250.560, 256.000],
  ["M9", 256.160, 244.000],
  ["M9", 256.160, 250.000],
  ["M9", 256.160, 256.000],
  ["M9", 295.360, 244.000],
  ["M9", 295.360, 250.000],
  ["M9", 295.360, 256.000],
  ["M9", 300.960, 244.000],
  ["M9", 300.960, 250.000],
  ["M9", 300.960, 256.000],
  ["M9", 306.560, 244.000],
  ["M9", 306.560, 250.000],
  ["M9", 306.560, 256.000],
  ["M9", 345.760, 244.000],
  ["M9", 345.760, 250.000],
  ["M9", 345.760, 256.000],
  ["M9", 351.360, 244.000],
  ["M9", 351.360, 250.000],
  ["M9", 351.360, 256.000],
  ["M9", 356.960, 244.000],
  ["M9", 356.960, 250.000],
  ["M9", 356.960, 256.000],
  ["M9", 396.160, 244.000],
  ["M9", 396.160, 250.000],
  ["M9", 396.160, 256.000],
  ["M9", 401.760, 244.000],
  ["M9", 401.760, 250.000],
  ["M9", 401.760, 256.000]
]

# ports that the register file does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and no field reaches bit 28, so the byte offset and the top four data bits are not read"

# multi-dimensional register arrays
[[retimed]]
registers = ["g_lane*.u_lane.products", "g_lane*.u_lane.partial_i", "g_lane*.u_lane.partial_q",
             "u_tracker.plus_products_12", "u_tracker.minus_products_12",
             "u_tracker.plus_2", "u_tracker.plus_3", "u_tracker.plus_4", "u_tracker.plus_5", "u_tracker.plus_6",
             "u_tracker.minus_2", "u_tracker.minus_3", "u_tracker.minus_4", "u_tracker.minus_5", "u_tracker.minus_6",
             "u_tracker.u_recip_*.mantissa_5", "u_tracker.u_recip_*.triple_5"]
reason = "synthesis names the bits of these unpacked register arrays by word and bit, where the RTL reader numbers them as one vector, so they have no partner by name; the equivalence check of the synthesized netlist and the project's own proof of the routed netlist against the RTL cover them"

# Deliberate faults of the new logic. The patches name the patched copy of the sources,
# which lies behind the build link, so scripts/eco_fault.sh applies each from inside it.

[[fault]]
name = "saturation_ceiling"
build = "scripts/eco_fault.sh ceiling"
fails = "bench"

[[fault]]
name = "saturation_clear_drops_late"
build = "scripts/eco_fault.sh clear_drops_late"
fails = "bench"

[[fault]]
name = "saturation_enable_clear"
build = "scripts/eco_fault.sh enable_clear"
fails = "bench"

[[fault]]
name = "saturation_event_same_cycle"
build = "scripts/eco_fault.sh event_same_cycle"
fails = "bench"

[[fault]]
name = "saturation_flush_bit_stuck"
build = "scripts/eco_fault.sh flush_bit_stuck"
fails = "bench"

[[fault]]
name = "saturation_flush_clears"
build = "scripts/eco_fault.sh flush_clears"
fails = "bench"

[[fault]]
name = "saturation_lane_q_clip"
build = "scripts/eco_fault.sh lane_q_clip"
fails = "bench"

[[fault]]
name = "saturation_read_decode"
build = "scripts/eco_fault.sh read_decode"
fails = "bench"

[[fault]]
name = "saturation_skid_flag"
build = "scripts/eco_fault.sh skid_flag"
fails = "bench"

[[fault]]
name = "saturation_stream_event"
build = "scripts/eco_fault.sh stream_event"
fails = "bench"

[[fault]]
name = "saturation_write_clears"
build = "scripts/eco_fault.sh write_clears"
fails = "bench"

[[fault]]
name = "saturation_zero_tone"
build = "scripts/eco_fault.sh zero_tone"
fails = "bench"
