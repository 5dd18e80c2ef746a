# eis_top sign-off configuration

include = "signoff/eis_top.limits.toml"
design = "designs/eis_top.json"

[files]
synth = "build/eis_top/1_synth.v"
odb = "build/eis_top/6_final.odb"
gds = "build/eis_top/6_final.gds"

# Supply feed points. The SoC's bump array is modelled as 16 um pads on a
# 43.2 um grid for each rail, VDD and VSS pads interleaved, each pad feeding
# its rail's M9 strap at three points along the pad.
[power]
sources.VDD = [
  ["M9", 16.2, 15.6], ["M9", 16.2, 21.6], ["M9", 16.2, 27.6], ["M9", 16.2, 58.8], ["M9", 16.2, 64.8], ["M9", 16.2, 70.8],
  ["M9", 16.2, 102.0], ["M9", 16.2, 108.0], ["M9", 16.2, 114.0], ["M9", 16.2, 145.2], ["M9", 16.2, 151.2], ["M9", 16.2, 157.2],
  ["M9", 16.2, 188.4], ["M9", 16.2, 194.4], ["M9", 16.2, 200.4], ["M9", 16.2, 231.6], ["M9", 16.2, 237.6], ["M9", 16.2, 243.6],
  ["M9", 16.2, 274.8], ["M9", 16.2, 280.8], ["M9", 16.2, 286.8], ["M9", 59.4, 15.6], ["M9", 59.4, 21.6], ["M9", 59.4, 27.6],
  ["M9", 59.4, 58.8], ["M9", 59.4, 64.8], ["M9", 59.4, 70.8], ["M9", 59.4, 102.0], ["M9", 59.4, 108.0], ["M9", 59.4, 114.0],
  ["M9", 59.4, 145.2], ["M9", 59.4, 151.2], ["M9", 59.4, 157.2], ["M9", 59.4, 188.4], ["M9", 59.4, 194.4], ["M9", 59.4, 200.4],
  ["M9", 59.4, 231.6], ["M9", 59.4, 237.6], ["M9", 59.4, 243.6], ["M9", 59.4, 274.8], ["M9", 59.4, 280.8], ["M9", 59.4, 286.8],
  ["M9", 102.6, 15.6], ["M9", 102.6, 21.6], ["M9", 102.6, 27.6], ["M9", 102.6, 58.8], ["M9", 102.6, 64.8], ["M9", 102.6, 70.8],
  ["M9", 102.6, 102.0], ["M9", 102.6, 108.0], ["M9", 102.6, 114.0], ["M9", 102.6, 145.2], ["M9", 102.6, 151.2], ["M9", 102.6, 157.2],
  ["M9", 102.6, 188.4], ["M9", 102.6, 194.4], ["M9", 102.6, 200.4], ["M9", 102.6, 231.6], ["M9", 102.6, 237.6], ["M9", 102.6, 243.6],
  ["M9", 102.6, 274.8], ["M9", 102.6, 280.8], ["M9", 102.6, 286.8], ["M9", 145.8, 15.6], ["M9", 145.8, 21.6], ["M9", 145.8, 27.6],
  ["M9", 145.8, 58.8], ["M9", 145.8, 64.8], ["M9", 145.8, 70.8], ["M9", 145.8, 102.0], ["M9", 145.8, 108.0], ["M9", 145.8, 114.0],
  ["M9", 145.8, 145.2], ["M9", 145.8, 151.2], ["M9", 145.8, 157.2], ["M9", 145.8, 188.4], ["M9", 145.8, 194.4], ["M9", 145.8, 200.4],
  ["M9", 145.8, 231.6], ["M9", 145.8, 237.6], ["M9", 145.8, 243.6], ["M9", 145.8, 274.8], ["M9", 145.8, 280.8], ["M9", 145.8, 286.8],
  ["M9", 189.0, 15.6], ["M9", 189.0, 21.6], ["M9", 189.0, 27.6], ["M9", 189.0, 58.8], ["M9", 189.0, 64.8], ["M9", 189.0, 70.8],
  ["M9", 189.0, 102.0], ["M9", 189.0, 108.0], ["M9", 189.0, 114.0], ["M9", 189.0, 145.2], ["M9", 189.0, 151.2], ["M9", 189.0, 157.2],
  ["M9", 189.0, 188.4], ["M9", 189.0, 194.4], ["M9", 189.0, 200.4], ["M9", 189.0, 231.6], ["M9", 189.0, 237.6], ["M9", 189.0, 243.6],
  ["M9", 189.0, 274.8], ["M9", 189.0, 280.8], ["M9", 189.0, 286.8], ["M9", 232.2, 15.6], ["M9", 232.2, 21.6], ["M9", 232.2, 27.6],
  ["M9", 232.2, 58.8], ["M9", 232.2, 64.8], ["M9", 232.2, 70.8], ["M9", 232.2, 102.0], ["M9", 232.2, 108.0], ["M9", 232.2, 114.0],
  ["M9", 232.2, 145.2], ["M9", 232.2, 151.2], ["M9", 232.2, 157.2], ["M9", 232.2, 188.4], ["M9", 232.2, 194.4], ["M9", 232.2, 200.4],
  ["M9", 232.2, 231.6], ["M9", 232.2, 237.6], ["M9", 232.2, 243.6], ["M9", 232.2, 274.8], ["M9", 232.2, 280.8], ["M9", 232.2, 286.8],
  ["M9", 275.4, 15.6], ["M9", 275.4, 21.6], ["M9", 275.4, 27.6], ["M9", 275.4, 58.8], ["M9", 275.4, 64.8], ["M9", 275.4, 70.8],
  ["M9", 275.4, 102.0], ["M9", 275.4, 108.0], ["M9", 275.4, 114.0], ["M9", 275.4, 145.2], ["M9", 275.4, 151.2], ["M9", 275.4, 157.2],
  ["M9", 275.4, 188.4], ["M9", 275.4, 194.4], ["M9", 275.4, 200.4], ["M9", 275.4, 231.6], ["M9", 275.4, 237.6], ["M9", 275.4, 243.6],
  ["M9", 275.4, 274.8], ["M9", 275.4, 280.8], ["M9", 275.4, 286.8], ["M9", 318.6, 15.6], ["M9", 318.6, 21.6], ["M9", 318.6, 27.6],
  ["M9", 318.6, 58.8], ["M9", 318.6, 64.8], ["M9", 318.6, 70.8], ["M9", 318.6, 102.0], ["M9", 318.6, 108.0], ["M9", 318.6, 114.0],
  ["M9", 318.6, 145.2], ["M9", 318.6, 151.2], ["M9", 318.6, 157.2], ["M9", 318.6, 188.4], ["M9", 318.6, 194.4], ["M9", 318.6, 200.4],
  ["M9", 318.6, 231.6], ["M9", 318.6, 237.6], ["M9", 318.6, 243.6], ["M9", 318.6, 274.8], ["M9", 318.6, 280.8], ["M9", 318.6, 286.8],
  ["M9", 361.8, 15.6], ["M9", 361.8, 21.6], ["M9", 361.8, 27.6], ["M9", 361.8, 58.8], ["M9", 361.8, 64.8], ["M9", 361.8, 70.8],
  ["M9", 361.8, 102.0], ["M9", 361.8, 108.0], ["M9", 361.8, 114.0], ["M9", 361.8, 145.2], ["M9", 361.8, 151.2], ["M9", 361.8, 157.2],
  ["M9", 361.8, 188.4], ["M9", 361.8, 194.4], ["M9", 361.8, 200.4], ["M9", 361.8, 231.6], ["M9", 361.8, 237.6], ["M9", 361.8, 243.6],
  ["M9", 361.8, 274.8], ["M9", 361.8, 280.8], ["M9", 361.8, 286.8], ["M9", 405.0, 15.6], ["M9", 405.0, 21.6], ["M9", 405.0, 27.6],
  ["M9", 405.0, 58.8], ["M9", 405.0, 64.8], ["M9", 405.0, 70.8], ["M9", 405.0, 102.0], ["M9", 405.0, 108.0], ["M9", 405.0, 114.0],
  ["M9", 405.0, 145.2], ["M9", 405.0, 151.2], ["M9", 405.0, 157.2], ["M9", 405.0, 188.4], ["M9", 405.0, 194.4], ["M9", 405.0, 200.4],
  ["M9", 405.0, 231.6], ["M9", 405.0, 237.6], ["M9", 405.0, 243.6], ["M9", 405.0, 274.8], ["M9", 405.0, 280.8], ["M9", 405.0, 286.8],
  ["M9", 448.2, 15.6], ["M9", 448.2, 21.6], ["M9", 448.2, 27.6], ["M9", 448.2, 58.8], ["M9", 448.2, 64.8], ["M9", 448.2, 70.8],
  ["M9", 448.2, 102.0], ["M9", 448.2, 108.0], ["M9", 448.2, 114.0], ["M9", 448.2, 145.2], ["M9", 448.2, 151.2], ["M9", 448.2, 157.2],
  ["M9", 448.2, 188.4], ["M9", 448.2, 194.4], ["M9", 448.2, 200.4], ["M9", 448.2, 231.6], ["M9", 448.2, 237.6], ["M9", 448.2, 243.6],
  ["M9", 448.2, 274.8], ["M9", 448.2, 280.8], ["M9", 448.2, 286.8],
]
sources.VSS = [
  ["M9", 27.0, 37.2], ["M9", 27.0, 43.2], ["M9", 27.0, 49.2], ["M9", 27.0, 80.4], ["M9", 27.0, 86.4], ["M9", 27.0, 92.4],
  ["M9", 27.0, 123.6], ["M9", 27.0, 129.6], ["M9", 27.0, 135.6], ["M9", 27.0, 166.8], ["M9", 27.0, 172.8], ["M9", 27.0, 178.8],
  ["M9", 27.0, 210.0], ["M9", 27.0, 216.0], ["M9", 27.0, 222.0], ["M9", 27.0, 253.2], ["M9", 27.0, 259.2], ["M9", 27.0, 265.2],
  ["M9", 70.2, 37.2], ["M9", 70.2, 43.2], ["M9", 70.2, 49.2], ["M9", 70.2, 80.4], ["M9", 70.2, 86.4], ["M9", 70.2, 92.4],
  ["M9", 70.2, 123.6], ["M9", 70.2, 129.6], ["M9", 70.2, 135.6], ["M9", 70.2, 166.8], ["M9", 70.2, 172.8], ["M9", 70.2, 178.8],
  ["M9", 70.2, 210.0], ["M9", 70.2, 216.0], ["M9", 70.2, 222.0], ["M9", 70.2, 253.2], ["M9", 70.2, 259.2], ["M9", 70.2, 265.2],
  ["M9", 113.4, 37.2], ["M9", 113.4, 43.2], ["M9", 113.4, 49.2], ["M9", 113.4, 80.4], ["M9", 113.4, 86.4], ["M9", 113.4, 92.4],
  ["M9", 113.4, 123.6], ["M9", 113.4, 129.6], ["M9", 113.4, 135.6], ["M9", 113.4, 166.8], ["M9", 113.4, 172.8], ["M9", 113.4, 178.8],
  ["M9", 113.4, 210.0], ["M9", 113.4, 216.0], ["M9", 113.4, 222.0], ["M9", 113.4, 253.2], ["M9", 113.4, 259.2], ["M9", 113.4, 265.2],
  ["M9", 156.6, 37.2], ["M9", 156.6, 43.2], ["M9", 156.6, 49.2], ["M9", 156.6, 80.4], ["M9", 156.6, 86.4], ["M9", 156.6, 92.4],
  ["M9", 156.6, 123.6], ["M9", 156.6, 129.6], ["M9", 156.6, 135.6], ["M9", 156.6, 166.8], ["M9", 156.6, 172.8], ["M9", 156.6, 178.8],
  ["M9", 156.6, 210.0], ["M9", 156.6, 216.0], ["M9", 156.6, 222.0], ["M9", 156.6, 253.2], ["M9", 156.6, 259.2], ["M9", 156.6, 265.2],
  ["M9", 199.8, 37.2], ["M9", 199.8, 43.2], ["M9", 199.8, 49.2], ["M9", 199.8, 80.4], ["M9", 199.8, 86.4], ["M9", 199.8, 92.4],
  ["M9", 199.8, 123.6], ["M9", 199.8, 129.6], ["M9", 199.8, 135.6], ["M9", 199.8, 166.8], ["M9", 199.8, 172.8], ["M9", 199.8, 178.8],
  ["M9", 199.8, 210.0], ["M9", 199.8, 216.0], ["M9", 199.8, 222.0], ["M9", 199.8, 253.2], ["M9", 199.8, 259.2], ["M9", 199.8, 265.2],
  ["M9", 243.0, 37.2], ["M9", 243.0, 43.2], ["M9", 243.0, 49.2], ["M9", 243.0, 80.4], ["M9", 243.0, 86.4], ["M9", 243.0, 92.4],
  ["M9", 243.0, 123.6], ["M9", 243.0, 129.6], ["M9", 243.0, 135.6], ["M9", 243.0, 166.8], ["M9", 243.0, 172.8], ["M9", 243.0, 178.8],
  ["M9", 243.0, 210.0], ["M9", 243.0, 216.0], ["M9", 243.0, 222.0], ["M9", 243.0, 253.2], ["M9", 243.0, 259.2], ["M9", 243.0, 265.2],
  ["M9", 286.2, 37.2], ["M9", 286.2, 43.2], ["M9", 286.2, 49.2], ["M9", 286.2, 80.4], ["M9", 286.2, 86.4], ["M9", 286.2, 92.4],
  ["M9", 286.2, 123.6], ["M9", 286.2, 129.6], ["M9", 286.2, 135.6], ["M9", 286.2, 166.8], ["M9", 286.2, 172.8], ["M9", 286.2, 178.8],
  ["M9", 286.2, 210.0], ["M9", 286.2, 216.0], ["M9", 286.2, 222.0], ["M9", 286.2, 253.2], ["M9", 286.2, 259.2], ["M9", 286.2, 265.2],
  ["M9", 329.4, 37.2], ["M9", 329.4, 43.2], ["M9", 329.4, 49.2], ["M9", 329.4, 80.4], ["M9", 329.4, 86.4], ["M9", 329.4, 92.4],
  ["M9", 329.4, 123.6], ["M9", 329.4, 129.6], ["M9", 329.4, 135.6], ["M9", 329.4, 166.8], ["M9", 329.4, 172.8], ["M9", 329.4, 178.8],
  ["M9", 329.4, 210.0], ["M9", 329.4, 216.0], ["M9", 329.4, 222.0], ["M9", 329.4, 253.2], ["M9", 329.4, 259.2], ["M9", 329.4, 265.2],
  ["M9", 372.6, 37.2], ["M9", 372.6, 43.2], ["M9", 372.6, 49.2], ["M9", 372.6, 80.4], ["M9", 372.6, 86.4], ["M9", 372.6, 92.4],
  ["M9", 372.6, 123.6], ["M9", 372.6, 129.6], ["M9", 372.6, 135.6], ["M9", 372.6, 166.8], ["M9", 372.6, 172.8], ["M9", 372.6, 178.8],
  ["M9", 372.6, 210.0], ["M9", 372.6, 216.0], ["M9", 372.6, 222.0], ["M9", 372.6, 253.2], ["M9", 372.6, 259.2], ["M9", 372.6, 265.2],
  ["M9", 415.8, 37.2], ["M9", 415.8, 43.2], ["M9", 415.8, 49.2], ["M9", 415.8, 80.4], ["M9", 415.8, 86.4], ["M9", 415.8, 92.4],
  ["M9", 415.8, 123.6], ["M9", 415.8, 129.6], ["M9", 415.8, 135.6], ["M9", 415.8, 166.8], ["M9", 415.8, 172.8], ["M9", 415.8, 178.8],
  ["M9", 415.8, 210.0], ["M9", 415.8, 216.0], ["M9", 415.8, 222.0], ["M9", 415.8, 253.2], ["M9", 415.8, 259.2], ["M9", 415.8, 265.2],
  ["M9", 459.0, 37.2], ["M9", 459.0, 43.2], ["M9", 459.0, 49.2], ["M9", 459.0, 80.4], ["M9", 459.0, 86.4], ["M9", 459.0, 92.4],
  ["M9", 459.0, 123.6], ["M9", 459.0, 129.6], ["M9", 459.0, 135.6], ["M9", 459.0, 166.8], ["M9", 459.0, 172.8], ["M9", 459.0, 178.8],
  ["M9", 459.0, 210.0], ["M9", 459.0, 216.0], ["M9", 459.0, 222.0], ["M9", 459.0, 253.2], ["M9", 459.0, 259.2], ["M9", 459.0, 265.2],
  # the northern row, whose pads also lie on the die
  ["M9", 27.0, 296.4], ["M9", 27.0, 302.4], ["M9", 27.0, 308.4], ["M9", 70.2, 296.4], ["M9", 70.2, 302.4], ["M9", 70.2, 308.4],
  ["M9", 113.4, 296.4], ["M9", 113.4, 302.4], ["M9", 113.4, 308.4], ["M9", 156.6, 296.4], ["M9", 156.6, 302.4], ["M9", 156.6, 308.4],
  ["M9", 199.8, 296.4], ["M9", 199.8, 302.4], ["M9", 199.8, 308.4], ["M9", 243.0, 296.4], ["M9", 243.0, 302.4], ["M9", 243.0, 308.4],
  ["M9", 286.2, 296.4], ["M9", 286.2, 302.4], ["M9", 286.2, 308.4], ["M9", 329.4, 296.4], ["M9", 329.4, 302.4], ["M9", 329.4, 308.4],
  ["M9", 372.6, 296.4], ["M9", 372.6, 302.4], ["M9", 372.6, 308.4], ["M9", 415.8, 296.4], ["M9", 415.8, 302.4], ["M9", 415.8, 308.4],
  ["M9", 459.0, 296.4], ["M9", 459.0, 302.4], ["M9", 459.0, 308.4],
]

# One SDC for each mode
[[mode]]
name = "func"
sdc = ["flow/eis_top/eis_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eis_top/eis_top.shift.sdc"]

# Cache banks and the gyro table
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

# The tile, hardened once and placed eight times. Its views come from the
# routed tile's own flow.
[[macro]]
name = "eis_tile"
lef = "build/eis_tile/views/eis_tile.lef"
gds = "build/eis_tile/views/eis_tile.gds"
lib = { slow = "build/eis_tile/views/eis_tile_slow.lib", typical = "build/eis_tile/views/eis_tile_typical.lib", fast = "build/eis_tile/views/eis_tile_fast.lib" }

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0, "eis_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement, also through the tiles' scan_in pins, which a tile reads only in shift (its own equivalence check holds scan_en at 0 in the same way)"

# Lockup latches where a chain enters and leaves a tile
[[allow]]
what = "latch"
names = ["scan_lockup_in_*", "scan_lockup_out_*"]
reason = "each chain passes from the top's clock tree into a tile's and back, and a latch on the launching side's clock holds the data for half a period across the skew between them"

# AXI fields fixed by single-beat transfers
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every read and write is one 32-byte INCR beat and every write uses ID 0, so ARLEN and AWLEN are always 0, ARSIZE and AWSIZE 5, ARBURST and AWBURST 1, AWID 0 and WLAST 1 (Lignite-EIS interface, section Ports of eis_top)"

# Byte address bits below the register word
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32 bits wide at 4-byte steps and bits 1:0 of the APB byte address are ignored (Lignite-EIS interface, sections Ports of eis_top and Registers)"

# APB access phase, known from the slave's own state
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the APB slave leaves its idle state only on apb_sel and answers with a registered apb_ready one or more pclk cycles later, so apb_ready is never high in a setup phase. The cycle in which the master takes apb_ready is spent in a respond state that ignores apb_sel, so the slave next sees apb_sel in a new setup phase, and apb_enable adds nothing that it needs."

# AXI response fields that single-ID, single-beat traffic leaves fixed
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rlast"]
reason = "every write is issued with AWID 0, so every B response carries BID 0 and the write combiner only counts them, and every read is one beat, so every R beat is the last of its burst (Lignite-EIS interface, section Ports of eis_top)"

# APB register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_slave.req", "u_control.u_regfile.core_ack"]
reason = "request and acknowledge of the four-phase register handshake (Design review, finding R6) are levels that each change only after the other side's level has been seen, and each is taken by a two-stage eis_sync on the far side"

# Core reset state seen from the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regfile.core_ready"]
reason = "a level that is low while the core is in reset, taken by a two-stage eis_sync that presetn sets to 1, and used only to answer accesses with apb_slverr and no effect until the core runs (Lignite-EIS interface, sections Where requests meet and Reset lengths). It resets nothing in the pclk domain."

# Read select, sampled in every cycle
[[crossing]]
scheme = "other"
from = ["u_control.u_apb_slave.held_addr"]
to = ["u_control.u_regfile.read_select"]
reason = "the one-hot read select is registered from held_addr in every clk cycle with no enable, so it can catch the held access while it changes. Only resp_rdata and param_data use it. resp_rdata takes the select registered on the edge that raises command_valid, two clk edges after the request's synchronizer took req, by when held_addr has settled. param_data reaches the broadcast bus only from selects registered while hold is high, which do not depend on held_addr."

# Held access, core side
[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_slave.held_addr", "u_control.u_apb_slave.held_wdata", "u_control.u_apb_slave.held_write"]
reason = "loaded on the pclk edge that raises req and not again until the acknowledge has been seen low, so the access is stable whenever command_valid, which follows the request's synchronizer, opens a register's clock gate or enable with it (Design review, finding R6)"

# Response, APB side
[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.resp_rdata", "u_control.u_regfile.resp_err"]
reason = "loaded on the clk edge that raises core_ack and not again before the next request, so they are stable when the APB slave takes them on finish, which follows the acknowledge's synchronizer (Design review, finding R6)"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "eis_attitude"
text = ["default: begin"]
reason = "the state register has seven named codes, and no input leads to the eighth"

[[coverage.exclude]]
module = "eis_job_ctrl"
text = ["default: begin"]
reason = "the state register has eight named codes, so the default item is never taken"

[[coverage.exclude]]
module = "eis_regfile"
text = ["default: return (index >= W_SEG && index <= W_LAST)"]
reason = "field_mask is called at run time only inside g_word, whose index is a named register or a SEG word, so the default item never meets another index"

[[coverage.exclude]]
module = "eis_fill_engine"
text = ["end else if (beat_taken[t] && stale_q) begin", "stale_next = beat_taken[t] ? !kept_one : !kept_zero;"]
reason = "the only clear comes after an abort's drain, which waits until every read is answered and the R FIFO is empty, so no beat is owed or taken at a clear and no beat is ever stale"

