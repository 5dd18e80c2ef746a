# eis_tile sign-off configuration

include = "signoff/eis_tile.limits.toml"
design = "designs/eis_tile.json"

[files]
synth = "build/eis_tile/1_synth.v"
odb = "build/eis_tile/6_final.odb"
gds = "build/eis_tile/6_final.gds"

# One SDC serves both modes
[[mode]]
name = "func"
sdc = ["flow/eis_tile/eis_tile.sdc"]
vars = { EIS_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/eis_tile/eis_tile.sdc"]
vars = { EIS_MODE = "shift" }

# Spine ports. A tile port register talks to a spine register one column
# away, so each side of the boundary gets 400 ps (45% of the period).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement"

# Broadcast bits above the widest field
[[allow]]
what = "unread_input"
names = [
  "bc_data[18]", "bc_data[19]", "bc_data[20]", "bc_data[21]", "bc_data[22]", "bc_data[23]",
  "bc_data[24]", "bc_data[25]", "bc_data[26]", "bc_data[27]", "bc_data[28]", "bc_data[29]",
  "bc_data[30]", "bc_data[31]"
]
reason = "no field of the broadcast map is wider than 18 bits (the widest, SRC_CX and SRC_CY, take bc_data 17:0 in the Lignite-EIS interface, section Broadcast map), and the tile reads none of bits 31:18"

# Container bits above each cached sample
[[allow]]
what = "unread_input"
names = [
  "rd_data_even[10]", "rd_data_even[11]", "rd_data_even[12]", "rd_data_even[13]",
  "rd_data_even[14]", "rd_data_even[15]", "rd_data_even[26]", "rd_data_even[27]",
  "rd_data_even[28]", "rd_data_even[29]", "rd_data_even[30]", "rd_data_even[31]",
  "rd_data_even[42]", "rd_data_even[43]", "rd_data_even[44]", "rd_data_even[45]",
  "rd_data_even[46]", "rd_data_even[47]", "rd_data_even[58]", "rd_data_even[59]",
  "rd_data_even[60]", "rd_data_even[61]", "rd_data_even[62]", "rd_data_even[63]",
  "rd_data_odd[10]", "rd_data_odd[11]", "rd_data_odd[12]", "rd_data_odd[13]", "rd_data_odd[14]",
  "rd_data_odd[15]", "rd_data_odd[26]", "rd_data_odd[27]", "rd_data_odd[28]", "rd_data_odd[29]",
  "rd_data_odd[30]", "rd_data_odd[31]", "rd_data_odd[42]", "rd_data_odd[43]", "rd_data_odd[44]",
  "rd_data_odd[45]", "rd_data_odd[46]", "rd_data_odd[47]", "rd_data_odd[58]", "rd_data_odd[59]",
  "rd_data_odd[60]", "rd_data_odd[61]", "rd_data_odd[62]", "rd_data_odd[63]"
]
reason = "a cache word holds 4 samples of 10 bits in 16-bit containers, sample k in bits 16k+9 to 16k, and the upper 6 bits of a container are ignored on read (Lignite-EIS specification, sections Number formats and Tile cache)"

# SRAMs of the top-level testbench
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]
