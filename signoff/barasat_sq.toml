include = "signoff/barasat_sq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/barasat_sq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/barasat_sq/base/6_final.odb"
gds = "build/flow/results/asap7/barasat_sq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added by the flow after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized to core_clk in u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized to mgmt_clk in u_mgmt_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset pins directly in test, and the tester drives them on the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level*", "u_bridge.acknowledge_level*"]
reason = "request and acknowledge levels of the register bridge, each through a two-flop sq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*", "u_bridge.read_data_held*"]
reason = "held stable while their level is up, and sampled only once the synchronized level says so"

[power]
# the sustained full-load window that the workload run measures
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# three feed points on the M9 strap under each 16 um bump, with VDD and VSS bumps
# alternating on a 50 um grid
sources.VDD = [
  ["M9", 26.572, 18.065], ["M9", 26.572, 24.065], ["M9", 26.572, 30.065],
  ["M9", 26.572, 118.065], ["M9", 26.572, 124.065], ["M9", 26.572, 130.065],
  ["M9", 26.572, 218.065], ["M9", 26.572, 224.065], ["M9", 26.572, 230.065],
  ["M9", 76.572, 68.065], ["M9", 76.572, 74.065], ["M9", 76.572, 80.065],
  ["M9", 76.572, 168.065], ["M9", 76.572, 174.065], ["M9", 76.572, 180.065],
  ["M9", 126.572, 18.065], ["M9", 126.572, 24.065], ["M9", 126.572, 30.065],
  ["M9", 126.572, 118.065], ["M9", 126.572, 124.065], ["M9", 126.572, 130.065],
  ["M9", 126.572, 218.065], ["M9", 126.572, 224.065], ["M9", 126.572, 230.065],
  ["M9", 176.572, 68.065], ["M9", 176.572, 74.065], ["M9", 176.572, 80.065],
  ["M9", 176.572, 168.065], ["M9", 176.572, 174.065], ["M9", 176.572, 180.065],
]
sources.VSS = [
  ["M9", 30.572, 68.065], ["M9", 30.572, 74.065], ["M9", 30.572, 80.065],
  ["M9", 30.572, 168.065], ["M9", 30.572, 174.065], ["M9", 30.572, 180.065],
  ["M9", 80.572, 18.065], ["M9", 80.572, 24.065], ["M9", 80.572, 30.065],
  ["M9", 80.572, 118.065], ["M9", 80.572, 124.065], ["M9", 80.572, 130.065],
  ["M9", 80.572, 218.065], ["M9", 80.572, 224.065], ["M9", 80.572, 230.065],
  ["M9", 130.572, 68.065], ["M9", 130.572, 74.065], ["M9", 130.572, 80.065],
  ["M9", 130.572, 168.065], ["M9", 130.572, 174.065], ["M9", 130.572, 180.065],
  ["M9", 180.572, 18.065], ["M9", 180.572, 24.065], ["M9", 180.572, 30.065],
  ["M9", 180.572, 118.065], ["M9", 180.572, 124.065], ["M9", 180.572, 130.065],
  ["M9", 180.572, 218.065], ["M9", 180.572, 224.065], ["M9", 180.572, 230.065],
]
