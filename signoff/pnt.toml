# PNT block: the implementation's sign-off configuration
include = "signoff/pnt.limits.toml"
design = "design.json"

[files]
synth = "build/pnt/synth.v"
def = "build/pnt/6_final.def"
gds = "build/pnt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnt_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pnt_scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after the first placement; the RTL ties scan_out low"

# the core's reset pin, seen from the APB side
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["*u_core_rst_sync*"]
reason = "the core reset pin passes the APB side's two-flop synchronizer, so an access meets a core in reset with pslverr"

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
from = ["*u_apb.request_word*", "*u_apb.request_write", "*u_apb.request_data*"]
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


# Bumps of a flip-chip array, 50 um apart on each rail, on the nearest M9 strap of their net.
# scripts/power_sources.tcl prints these lines from the final DEF; they follow the outline.
[power]
sources.VDD = [["M9", 27.200, 25.000], ["M9", 65.600, 25.000], ["M9", 123.200, 25.000], ["M9", 180.800, 25.000], ["M9", 219.200, 25.000], ["M9", 276.800, 25.000], ["M9", 334.400, 25.000], ["M9", 372.800, 25.000], ["M9", 27.200, 75.000], ["M9", 65.600, 75.000], ["M9", 123.200, 75.000], ["M9", 180.800, 75.000], ["M9", 219.200, 75.000], ["M9", 276.800, 75.000], ["M9", 334.400, 75.000], ["M9", 372.800, 75.000], ["M9", 27.200, 125.000], ["M9", 65.600, 125.000], ["M9", 123.200, 125.000], ["M9", 180.800, 125.000], ["M9", 219.200, 125.000], ["M9", 276.800, 125.000], ["M9", 334.400, 125.000], ["M9", 372.800, 125.000], ["M9", 27.200, 175.000], ["M9", 65.600, 175.000], ["M9", 123.200, 175.000], ["M9", 180.800, 175.000], ["M9", 219.200, 175.000], ["M9", 276.800, 175.000], ["M9", 334.400, 175.000], ["M9", 372.800, 175.000], ["M9", 27.200, 225.000], ["M9", 65.600, 225.000], ["M9", 123.200, 225.000], ["M9", 180.800, 225.000], ["M9", 219.200, 225.000], ["M9", 276.800, 225.000], ["M9", 334.400, 225.000], ["M9", 372.800, 225.000], ["M9", 27.200, 275.000], ["M9", 65.600, 275.000], ["M9", 123.200, 275.000], ["M9", 180.800, 275.000], ["M9", 219.200, 275.000], ["M9", 276.800, 275.000], ["M9", 334.400, 275.000], ["M9", 372.800, 275.000]]
sources.VSS = [["M9", 43.200, 50.000], ["M9", 100.800, 50.000], ["M9", 158.400, 50.000], ["M9", 196.800, 50.000], ["M9", 254.400, 50.000], ["M9", 292.800, 50.000], ["M9", 350.400, 50.000], ["M9", 408.000, 50.000], ["M9", 43.200, 100.000], ["M9", 100.800, 100.000], ["M9", 158.400, 100.000], ["M9", 196.800, 100.000], ["M9", 254.400, 100.000], ["M9", 292.800, 100.000], ["M9", 350.400, 100.000], ["M9", 408.000, 100.000], ["M9", 43.200, 150.000], ["M9", 100.800, 150.000], ["M9", 158.400, 150.000], ["M9", 196.800, 150.000], ["M9", 254.400, 150.000], ["M9", 292.800, 150.000], ["M9", 350.400, 150.000], ["M9", 408.000, 150.000], ["M9", 43.200, 200.000], ["M9", 100.800, 200.000], ["M9", 158.400, 200.000], ["M9", 196.800, 200.000], ["M9", 254.400, 200.000], ["M9", 292.800, 200.000], ["M9", 350.400, 200.000], ["M9", 408.000, 200.000], ["M9", 43.200, 250.000], ["M9", 100.800, 250.000], ["M9", 158.400, 250.000], ["M9", 196.800, 250.000], ["M9", 254.400, 250.000], ["M9", 292.800, 250.000], ["M9", 350.400, 250.000], ["M9", 408.000, 250.000]]

# ports that the register file does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and no field reaches bit 28, so the byte offset and the top four data bits are not read"
