include = "signoff/barasat_sq.limits.toml"
design = "design.json"

# the routed ECO's third round (eco3), its earlier rounds (eco2, eco) or the flow's own final database (base)
[vars]
variant = "eco3"

[files]
synth = "build/flow/results/asap7/barasat_sq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/barasat_sq/$variant/6_final.odb"
gds = "build/flow/results/asap7/barasat_sq/$variant/6_final.gds"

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
scheme = "synchroniser"
from = ["u_bridge.request_level*", "u_bridge.acknowledge_level*"]
reason = "request and acknowledge levels of the register bridge, each through a two-flop sq_sync. A core reset clears neither the acknowledge level nor the request synchronizer, so each request level is answered once"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*", "u_bridge.read_data_held*"]
reason = "held_* change only while the request level is down, and read_data_held only in the core cycle that raises the acknowledge level, which stays up through a core reset until the request level falls. Each is sampled only while its level, as seen through its synchronizer, is up, so it is stable then"

[[allow]]
what = "constant_output"
names = [
  "s2m_bisnp_data[0]", "s2m_bisnp_data[1]", "s2m_bisnp_data[2]", "s2m_bisnp_data[3]", "s2m_bisnp_data[13]",
  "s2m_bisnp_data[14]", "s2m_bisnp_data[15]", "s2m_bisnp_data[64]", "s2m_bisnp_data[65]",
  "s2m_bisnp_data[66]", "s2m_bisnp_data[67]", "s2m_bisnp_data[68]", "s2m_bisnp_data[69]",
  "s2m_bisnp_data[70]", "s2m_bisnp_data[71]", "s2m_bisnp_data[72]", "s2m_bisnp_data[73]",
  "s2m_bisnp_data[74]", "s2m_bisnp_data[75]", "s2m_bisnp_data[76]", "s2m_bisnp_data[77]",
  "s2m_bisnp_data[78]", "s2m_bisnp_data[79]", "s2m_drs_data[512]", "s2m_drs_data[513]", "s2m_drs_data[514]",
  "s2m_drs_data[515]", "s2m_drs_data[537]", "s2m_drs_data[538]", "s2m_drs_data[539]", "s2m_drs_data[540]",
  "s2m_drs_data[541]", "s2m_drs_data[542]", "s2m_drs_data[543]", "s2m_drs_data[544]", "s2m_drs_data[545]",
  "s2m_drs_data[546]", "s2m_drs_data[547]", "s2m_drs_data[548]", "s2m_drs_data[549]", "s2m_drs_data[550]",
  "s2m_drs_data[551]", "s2m_drs_data[552]", "s2m_drs_data[553]", "s2m_drs_data[554]", "s2m_drs_data[555]",
  "s2m_drs_data[556]", "s2m_drs_data[557]", "s2m_drs_data[558]", "s2m_drs_data[559]", "s2m_ndr_data[1]",
  "s2m_ndr_data[3]", "s2m_ndr_data[26]", "s2m_ndr_data[27]", "s2m_ndr_data[28]", "s2m_ndr_data[29]",
  "s2m_ndr_data[30]", "s2m_ndr_data[31]", "s2m_ndr_data[32]", "s2m_ndr_data[33]", "s2m_ndr_data[34]",
  "s2m_ndr_data[35]", "s2m_ndr_data[36]", "s2m_ndr_data[37]", "s2m_ndr_data[38]", "s2m_ndr_data[39]",
  "s2m_ndr_data[40]", "s2m_ndr_data[41]", "s2m_ndr_data[42]", "s2m_ndr_data[43]", "s2m_ndr_data[44]",
  "s2m_ndr_data[45]", "s2m_ndr_data[46]", "s2m_ndr_data[47]"
]
reason = "fields that the interface document fixes: the only opcode of the snoop and data response channels, the opcode bits that are zero in both no-data responses, the zero tag bits above the 9-bit slot of a snoop, and reserved bits driven to zero"

[[allow]]
what = "unread_input"
names = [
  "m2s_birsp_data[16]", "m2s_birsp_data[17]", "m2s_birsp_data[18]", "m2s_birsp_data[19]",
  "m2s_birsp_data[20]", "m2s_birsp_data[21]", "m2s_birsp_data[22]", "m2s_birsp_data[23]",
  "m2s_birsp_data[24]", "m2s_birsp_data[25]", "m2s_birsp_data[26]", "m2s_birsp_data[27]",
  "m2s_birsp_data[28]", "m2s_birsp_data[29]", "m2s_birsp_data[30]", "m2s_birsp_data[31]",
  "m2s_birsp_data[32]", "m2s_birsp_data[33]", "m2s_birsp_data[34]", "m2s_birsp_data[35]",
  "m2s_birsp_data[36]", "m2s_birsp_data[37]", "m2s_birsp_data[38]", "m2s_birsp_data[39]",
  "m2s_birsp_data[40]", "m2s_birsp_data[41]", "m2s_birsp_data[42]", "m2s_birsp_data[43]",
  "m2s_birsp_data[44]", "m2s_birsp_data[45]", "m2s_birsp_data[46]", "m2s_birsp_data[47]", "m2s_req_data[64]",
  "m2s_req_data[65]", "m2s_req_data[66]", "m2s_req_data[67]", "m2s_req_data[68]", "m2s_req_data[69]",
  "m2s_req_data[70]", "m2s_req_data[71]", "m2s_req_data[72]", "m2s_req_data[73]", "m2s_req_data[74]",
  "m2s_req_data[75]", "m2s_req_data[76]", "m2s_req_data[77]", "m2s_req_data[78]", "m2s_req_data[79]",
  "m2s_req_data[80]", "m2s_req_data[81]", "m2s_req_data[82]", "m2s_req_data[83]", "m2s_req_data[84]",
  "m2s_req_data[85]", "m2s_req_data[86]", "m2s_req_data[87]", "m2s_req_data[88]", "m2s_req_data[89]",
  "m2s_req_data[90]", "m2s_req_data[91]", "m2s_req_data[92]", "m2s_req_data[93]", "m2s_req_data[94]",
  "m2s_req_data[95]", "reg_addr[0]", "reg_addr[1]"
]
reason = "bits that the block does not use: the requester and reserved bits of a back-invalidate response, whose recall is cleared by its tag alone, the reserved bits 95:64 of a request, and the byte offset of the word-aligned register address"

# hand-off views, written by make handoff from the final database
[[rebuilt]]
committed = "views/barasat_sq.lef"
built = "build/handoff/barasat_sq.lef"

[[rebuilt]]
committed = "views/barasat_sq_*.lib"
built = "build/handoff/barasat_sq_*.lib"

# the bench's first-after-idle check must see the home gate's cycle
[[fault]]
patch = "tests/cases/home_gate_open.patch"
fails = "bench"

# the recall run's owner that asks again must be answered
[[fault]]
patch = "tests/cases/waiting_poll_owner.patch"
fails = "bench"

# a merging write's second bank cycle must write where its first read
[[fault]]
patch = "tests/cases/bank_address_in_merge.patch"
fails = "bench"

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
