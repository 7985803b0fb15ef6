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


# Bumps of a flip-chip array, 50 um apart on each rail; a bump's 16 um pad feeds each M9 strap of
# its net under it, at the pad's centre line and 6 um above and below.
# scripts/power_sources.tcl prints these lines from the final DEF; they follow the outline.
[power]
sources.VDD = [
  ["M9", 18.560, 19.000],
  ["M9", 18.560, 25.000],
  ["M9", 18.560, 31.000],
  ["M9", 28.160, 19.000],
  ["M9", 28.160, 25.000],
  ["M9", 28.160, 31.000],
  ["M9", 76.160, 19.000],
  ["M9", 76.160, 25.000],
  ["M9", 76.160, 31.000],
  ["M9", 124.160, 19.000],
  ["M9", 124.160, 25.000],
  ["M9", 124.160, 31.000],
  ["M9", 172.160, 19.000],
  ["M9", 172.160, 25.000],
  ["M9", 172.160, 31.000],
  ["M9", 181.760, 19.000],
  ["M9", 181.760, 25.000],
  ["M9", 181.760, 31.000],
  ["M9", 220.160, 19.000],
  ["M9", 220.160, 25.000],
  ["M9", 220.160, 31.000],
  ["M9", 229.760, 19.000],
  ["M9", 229.760, 25.000],
  ["M9", 229.760, 31.000],
  ["M9", 268.160, 19.000],
  ["M9", 268.160, 25.000],
  ["M9", 268.160, 31.000],
  ["M9", 277.760, 19.000],
  ["M9", 277.760, 25.000],
  ["M9", 277.760, 31.000],
  ["M9", 325.760, 19.000],
  ["M9", 325.760, 25.000],
  ["M9", 325.760, 31.000],
  ["M9", 373.760, 19.000],
  ["M9", 373.760, 25.000],
  ["M9", 373.760, 31.000],
  ["M9", 18.560, 69.000],
  ["M9", 18.560, 75.000],
  ["M9", 18.560, 81.000],
  ["M9", 28.160, 69.000],
  ["M9", 28.160, 75.000],
  ["M9", 28.160, 81.000],
  ["M9", 76.160, 69.000],
  ["M9", 76.160, 75.000],
  ["M9", 76.160, 81.000],
  ["M9", 124.160, 69.000],
  ["M9", 124.160, 75.000],
  ["M9", 124.160, 81.000],
  ["M9", 172.160, 69.000],
  ["M9", 172.160, 75.000],
  ["M9", 172.160, 81.000],
  ["M9", 181.760, 69.000],
  ["M9", 181.760, 75.000],
  ["M9", 181.760, 81.000],
  ["M9", 220.160, 69.000],
  ["M9", 220.160, 75.000],
  ["M9", 220.160, 81.000],
  ["M9", 229.760, 69.000],
  ["M9", 229.760, 75.000],
  ["M9", 229.760, 81.000],
  ["M9", 268.160, 69.000],
  ["M9", 268.160, 75.000],
  ["M9", 268.160, 81.000],
  ["M9", 277.760, 69.000],
  ["M9", 277.760, 75.000],
  ["M9", 277.760, 81.000],
  ["M9", 325.760, 69.000],
  ["M9", 325.760, 75.000],
  ["M9", 325.760, 81.000],
  ["M9", 373.760, 69.000],
  ["M9", 373.760, 75.000],
  ["M9", 373.760, 81.000],
  ["M9", 18.560, 119.000],
  ["M9", 18.560, 125.000],
  ["M9", 18.560, 131.000],
  ["M9", 28.160, 119.000],
  ["M9", 28.160, 125.000],
  ["M9", 28.160, 131.000],
  ["M9", 76.160, 119.000],
  ["M9", 76.160, 125.000],
  ["M9", 76.160, 131.000],
  ["M9", 124.160, 119.000],
  ["M9", 124.160, 125.000],
  ["M9", 124.160, 131.000],
  ["M9", 172.160, 119.000],
  ["M9", 172.160, 125.000],
  ["M9", 172.160, 131.000],
  ["M9", 181.760, 119.000],
  ["M9", 181.760, 125.000],
  ["M9", 181.760, 131.000],
  ["M9", 220.160, 119.000],
  ["M9", 220.160, 125.000],
  ["M9", 220.160, 131.000],
  ["M9", 229.760, 119.000],
  ["M9", 229.760, 125.000],
  ["M9", 229.760, 131.000],
  ["M9", 268.160, 119.000],
  ["M9", 268.160, 125.000],
  ["M9", 268.160, 131.000],
  ["M9", 277.760, 119.000],
  ["M9", 277.760, 125.000],
  ["M9", 277.760, 131.000],
  ["M9", 325.760, 119.000],
  ["M9", 325.760, 125.000],
  ["M9", 325.760, 131.000],
  ["M9", 373.760, 119.000],
  ["M9", 373.760, 125.000],
  ["M9", 373.760, 131.000],
  ["M9", 18.560, 169.000],
  ["M9", 18.560, 175.000],
  ["M9", 18.560, 181.000],
  ["M9", 28.160, 169.000],
  ["M9", 28.160, 175.000],
  ["M9", 28.160, 181.000],
  ["M9", 76.160, 169.000],
  ["M9", 76.160, 175.000],
  ["M9", 76.160, 181.000],
  ["M9", 124.160, 169.000],
  ["M9", 124.160, 175.000],
  ["M9", 124.160, 181.000],
  ["M9", 172.160, 169.000],
  ["M9", 172.160, 175.000],
  ["M9", 172.160, 181.000],
  ["M9", 181.760, 169.000],
  ["M9", 181.760, 175.000],
  ["M9", 181.760, 181.000],
  ["M9", 220.160, 169.000],
  ["M9", 220.160, 175.000],
  ["M9", 220.160, 181.000],
  ["M9", 229.760, 169.000],
  ["M9", 229.760, 175.000],
  ["M9", 229.760, 181.000],
  ["M9", 268.160, 169.000],
  ["M9", 268.160, 175.000],
  ["M9", 268.160, 181.000],
  ["M9", 277.760, 169.000],
  ["M9", 277.760, 175.000],
  ["M9", 277.760, 181.000],
  ["M9", 325.760, 169.000],
  ["M9", 325.760, 175.000],
  ["M9", 325.760, 181.000],
  ["M9", 373.760, 169.000],
  ["M9", 373.760, 175.000],
  ["M9", 373.760, 181.000],
  ["M9", 18.560, 219.000],
  ["M9", 18.560, 225.000],
  ["M9", 18.560, 231.000],
  ["M9", 28.160, 219.000],
  ["M9", 28.160, 225.000],
  ["M9", 28.160, 231.000],
  ["M9", 76.160, 219.000],
  ["M9", 76.160, 225.000],
  ["M9", 76.160, 231.000],
  ["M9", 124.160, 219.000],
  ["M9", 124.160, 225.000],
  ["M9", 124.160, 231.000],
  ["M9", 172.160, 219.000],
  ["M9", 172.160, 225.000],
  ["M9", 172.160, 231.000],
  ["M9", 181.760, 219.000],
  ["M9", 181.760, 225.000],
  ["M9", 181.760, 231.000],
  ["M9", 220.160, 219.000],
  ["M9", 220.160, 225.000],
  ["M9", 220.160, 231.000],
  ["M9", 229.760, 219.000],
  ["M9", 229.760, 225.000],
  ["M9", 229.760, 231.000],
  ["M9", 268.160, 219.000],
  ["M9", 268.160, 225.000],
  ["M9", 268.160, 231.000],
  ["M9", 277.760, 219.000],
  ["M9", 277.760, 225.000],
  ["M9", 277.760, 231.000],
  ["M9", 325.760, 219.000],
  ["M9", 325.760, 225.000],
  ["M9", 325.760, 231.000],
  ["M9", 373.760, 219.000],
  ["M9", 373.760, 225.000],
  ["M9", 373.760, 231.000],
  ["M9", 18.560, 269.000],
  ["M9", 18.560, 275.000],
  ["M9", 18.560, 281.000],
  ["M9", 28.160, 269.000],
  ["M9", 28.160, 275.000],
  ["M9", 28.160, 281.000],
  ["M9", 76.160, 269.000],
  ["M9", 76.160, 275.000],
  ["M9", 76.160, 281.000],
  ["M9", 124.160, 269.000],
  ["M9", 124.160, 275.000],
  ["M9", 124.160, 281.000],
  ["M9", 172.160, 269.000],
  ["M9", 172.160, 275.000],
  ["M9", 172.160, 281.000],
  ["M9", 181.760, 269.000],
  ["M9", 181.760, 275.000],
  ["M9", 181.760, 281.000],
  ["M9", 220.160, 269.000],
  ["M9", 220.160, 275.000],
  ["M9", 220.160, 281.000],
  ["M9", 229.760, 269.000],
  ["M9", 229.760, 275.000],
  ["M9", 229.760, 281.000],
  ["M9", 268.160, 269.000],
  ["M9", 268.160, 275.000],
  ["M9", 268.160, 281.000],
  ["M9", 277.760, 269.000],
  ["M9", 277.760, 275.000],
  ["M9", 277.760, 281.000],
  ["M9", 325.760, 269.000],
  ["M9", 325.760, 275.000],
  ["M9", 325.760, 281.000],
  ["M9", 373.760, 269.000],
  ["M9", 373.760, 275.000],
  ["M9", 373.760, 281.000]
]
sources.VSS = [
  ["M9", 52.160, 44.000],
  ["M9", 52.160, 50.000],
  ["M9", 52.160, 56.000],
  ["M9", 100.160, 44.000],
  ["M9", 100.160, 50.000],
  ["M9", 100.160, 56.000],
  ["M9", 148.160, 44.000],
  ["M9", 148.160, 50.000],
  ["M9", 148.160, 56.000],
  ["M9", 196.160, 44.000],
  ["M9", 196.160, 50.000],
  ["M9", 196.160, 56.000],
  ["M9", 205.760, 44.000],
  ["M9", 205.760, 50.000],
  ["M9", 205.760, 56.000],
  ["M9", 244.160, 44.000],
  ["M9", 244.160, 50.000],
  ["M9", 244.160, 56.000],
  ["M9", 253.760, 44.000],
  ["M9", 253.760, 50.000],
  ["M9", 253.760, 56.000],
  ["M9", 301.760, 44.000],
  ["M9", 301.760, 50.000],
  ["M9", 301.760, 56.000],
  ["M9", 349.760, 44.000],
  ["M9", 349.760, 50.000],
  ["M9", 349.760, 56.000],
  ["M9", 397.760, 44.000],
  ["M9", 397.760, 50.000],
  ["M9", 397.760, 56.000],
  ["M9", 52.160, 94.000],
  ["M9", 52.160, 100.000],
  ["M9", 52.160, 106.000],
  ["M9", 100.160, 94.000],
  ["M9", 100.160, 100.000],
  ["M9", 100.160, 106.000],
  ["M9", 148.160, 94.000],
  ["M9", 148.160, 100.000],
  ["M9", 148.160, 106.000],
  ["M9", 196.160, 94.000],
  ["M9", 196.160, 100.000],
  ["M9", 196.160, 106.000],
  ["M9", 205.760, 94.000],
  ["M9", 205.760, 100.000],
  ["M9", 205.760, 106.000],
  ["M9", 244.160, 94.000],
  ["M9", 244.160, 100.000],
  ["M9", 244.160, 106.000],
  ["M9", 253.760, 94.000],
  ["M9", 253.760, 100.000],
  ["M9", 253.760, 106.000],
  ["M9", 301.760, 94.000],
  ["M9", 301.760, 100.000],
  ["M9", 301.760, 106.000],
  ["M9", 349.760, 94.000],
  ["M9", 349.760, 100.000],
  ["M9", 349.760, 106.000],
  ["M9", 397.760, 94.000],
  ["M9", 397.760, 100.000],
  ["M9", 397.760, 106.000],
  ["M9", 52.160, 144.000],
  ["M9", 52.160, 150.000],
  ["M9", 52.160, 156.000],
  ["M9", 100.160, 144.000],
  ["M9", 100.160, 150.000],
  ["M9", 100.160, 156.000],
  ["M9", 148.160, 144.000],
  ["M9", 148.160, 150.000],
  ["M9", 148.160, 156.000],
  ["M9", 196.160, 144.000],
  ["M9", 196.160, 150.000],
  ["M9", 196.160, 156.000],
  ["M9", 205.760, 144.000],
  ["M9", 205.760, 150.000],
  ["M9", 205.760, 156.000],
  ["M9", 244.160, 144.000],
  ["M9", 244.160, 150.000],
  ["M9", 244.160, 156.000],
  ["M9", 253.760, 144.000],
  ["M9", 253.760, 150.000],
  ["M9", 253.760, 156.000],
  ["M9", 301.760, 144.000],
  ["M9", 301.760, 150.000],
  ["M9", 301.760, 156.000],
  ["M9", 349.760, 144.000],
  ["M9", 349.760, 150.000],
  ["M9", 349.760, 156.000],
  ["M9", 397.760, 144.000],
  ["M9", 397.760, 150.000],
  ["M9", 397.760, 156.000],
  ["M9", 52.160, 194.000],
  ["M9", 52.160, 200.000],
  ["M9", 52.160, 206.000],
  ["M9", 100.160, 194.000],
  ["M9", 100.160, 200.000],
  ["M9", 100.160, 206.000],
  ["M9", 148.160, 194.000],
  ["M9", 148.160, 200.000],
  ["M9", 148.160, 206.000],
  ["M9", 196.160, 194.000],
  ["M9", 196.160, 200.000],
  ["M9", 196.160, 206.000],
  ["M9", 205.760, 194.000],
  ["M9", 205.760, 200.000],
  ["M9", 205.760, 206.000],
  ["M9", 244.160, 194.000],
  ["M9", 244.160, 200.000],
  ["M9", 244.160, 206.000],
  ["M9", 253.760, 194.000],
  ["M9", 253.760, 200.000],
  ["M9", 253.760, 206.000],
  ["M9", 301.760, 194.000],
  ["M9", 301.760, 200.000],
  ["M9", 301.760, 206.000],
  ["M9", 349.760, 194.000],
  ["M9", 349.760, 200.000],
  ["M9", 349.760, 206.000],
  ["M9", 397.760, 194.000],
  ["M9", 397.760, 200.000],
  ["M9", 397.760, 206.000],
  ["M9", 52.160, 244.000],
  ["M9", 52.160, 250.000],
  ["M9", 52.160, 256.000],
  ["M9", 100.160, 244.000],
  ["M9", 100.160, 250.000],
  ["M9", 100.160, 256.000],
  ["M9", 148.160, 244.000],
  ["M9", 148.160, 250.000],
  ["M9", 148.160, 256.000],
  ["M9", 196.160, 244.000],
  ["M9", 196.160, 250.000],
  ["M9", 196.160, 256.000],
  ["M9", 205.760, 244.000],
  ["M9", 205.760, 250.000],
  ["M9", 205.760, 256.000],
  ["M9", 244.160, 244.000],
  ["M9", 244.160, 250.000],
  ["M9", 244.160, 256.000],
  ["M9", 253.760, 244.000],
  ["M9", 253.760, 250.000],
  ["M9", 253.760, 256.000],
  ["M9", 301.760, 244.000],
  ["M9", 301.760, 250.000],
  ["M9", 301.760, 256.000],
  ["M9", 349.760, 244.000],
  ["M9", 349.760, 250.000],
  ["M9", 349.760, 256.000],
  ["M9", 397.760, 244.000],
  ["M9", 397.760, 250.000],
  ["M9", 397.760, 256.000]
]

# ports that the register file does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and no field reaches bit 28, so the byte offset and the top four data bits are not read"
