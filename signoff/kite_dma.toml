# ------------------------------------------------------------------
# kite_dma.toml  Kite-DMA sign-off configuration
# ------------------------------------------------------------------

include = "signoff/kite_dma.limits.toml"
design  = "design.json"
patience = 4

# The flow variant that synthesizes, places and routes the block, and the
# variant whose routed database is judged. The closing repairs are made after
# global routing (flow/scripts/grt_post.tcl); the last setup and hold misses
# of the routed block are mended by threshold-voltage swaps made by odb, with
# every wire kept (make -f flow/flow.mk eco-swap, variant base_swap), and the
# clock skew by threshold-voltage swaps of a few leaf buffers (make -f
# flow/flow.mk eco-skew, variant base_skew), the frozen block.
[vars]
variant = "base"
final   = "base_skew"

[files]
synth = "build/flow/results/asap7/kite_dma/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/kite_dma/$final/6_final.odb"
gds   = "build/flow/results/asap7/kite_dma/$final/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/kite_dma_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/kite_dma_shift.sdc"]

# ------------------------------------------------------------------
# Macros, with the project's behavioural models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Constant outputs and unread inputs (Kite-DMA interface specification)
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arburst", "axi_awburst"]
reason = "every burst is INCR (interface specification, section 1.2)"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "reads are 1 to 4 beats (ARLEN 0 to 3) and writes 1 to 8 beats (AWLEN 0 to 7), so the upper length bits are 0 (interface specification, section 1.2)"

[[allow]]
what   = "constant_output"
names  = ["axi_arsize[0]", "axi_awsize"]
reason = "reads are 32 or 8 bytes a beat (ARSIZE 5 or 3, bit 0 always 1) and writes 32 bytes (AWSIZE 5) (interface specification, section 1.2)"

[[allow]]
what   = "constant_output"
names  = ["axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_awid[4]", "axi_awid[5]"]
reason = "writes use only the IDs of table 1.2.1, which differ in bit 0 alone (interface specification, section 1.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr bits 1 and 0 are ignored (interface specification, section 1.4)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge starts a transfer on apb_psel in the setup phase and holds apb_pready low until the response returns, so the access phase that apb_penable marks adds nothing"

# ------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["dma_rst_n", "link_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own reset synchronizer"

# In scan mode each reset synchronizer passes its raw reset input (the
# reset_out_n mux of the reset synchronizer), so that the tester drives every
# reset directly and holds it during shift.
[[crossing]]
scheme = "other"
from   = ["dma_rst_n", "link_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers; the tester holds each reset input static while it shifts"

# The APB bridge crosses between apb_clk and dma_clk by a request and
# acknowledge handshake (Kite-DMA block specification, section 4).
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.apb_down_seen_q", "u_apb_bridge.apb_request_q",
          "u_apb_bridge.dma_acknowledge_q", "u_apb_bridge.dma_armed_q"]
reason = "handshake flags of the APB bridge, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.reset_stage2_q"]
to     = ["u_apb_bridge.u_apb_alive_sync.sync_stage1_q"]
reason = "the synchronized APB reset, taken into dma_clk as a level through a two-flop synchronizer so the dma side sees the APB side go down"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.apb_address_q", "u_apb_bridge.apb_write_q", "u_apb_bridge.apb_write_data_q"]
to     = ["u_apb_bridge.register_address", "u_apb_bridge.register_write", "u_apb_bridge.register_write_data"]
reason = "request fields held stable on the APB side from before the request flag rises until the acknowledge returns; the dma side captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.dma_read_data_q", "u_apb_bridge.dma_error_q"]
to     = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "response held stable on the dma side while the acknowledge is up; the APB side takes it only after the synchronized acknowledge"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The chip feeds the block from a bump array of 60 um pitch on each rail,
# VDD and VSS 27 um apart. Each bump's 16 um pad covers three M9 straps of
# its rail (two at the east edge for VSS), each fed at three points along
# the pad.
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 5.28, 17.0], ["M9", 5.28, 25.0], ["M9", 5.28, 33.0],
  ["M9", 11.28, 17.0], ["M9", 11.28, 25.0], ["M9", 11.28, 33.0],
  ["M9", 17.28, 17.0], ["M9", 17.28, 25.0], ["M9", 17.28, 33.0],
  ["M9", 5.28, 77.0], ["M9", 5.28, 85.0], ["M9", 5.28, 93.0],
  ["M9", 11.28, 77.0], ["M9", 11.28, 85.0], ["M9", 11.28, 93.0],
  ["M9", 17.28, 77.0], ["M9", 17.28, 85.0], ["M9", 17.28, 93.0],
  ["M9", 5.28, 137.0], ["M9", 5.28, 145.0], ["M9", 5.28, 153.0],
  ["M9", 11.28, 137.0], ["M9", 11.28, 145.0], ["M9", 11.28, 153.0],
  ["M9", 17.28, 137.0], ["M9", 17.28, 145.0], ["M9", 17.28, 153.0],
  ["M9", 65.28, 17.0], ["M9", 65.28, 25.0], ["M9", 65.28, 33.0],
  ["M9", 71.28, 17.0], ["M9", 71.28, 25.0], ["M9", 71.28, 33.0],
  ["M9", 77.28, 17.0], ["M9", 77.28, 25.0], ["M9", 77.28, 33.0],
  ["M9", 65.28, 77.0], ["M9", 65.28, 85.0], ["M9", 65.28, 93.0],
  ["M9", 71.28, 77.0], ["M9", 71.28, 85.0], ["M9", 71.28, 93.0],
  ["M9", 77.28, 77.0], ["M9", 77.28, 85.0], ["M9", 77.28, 93.0],
  ["M9", 65.28, 137.0], ["M9", 65.28, 145.0], ["M9", 65.28, 153.0],
  ["M9", 71.28, 137.0], ["M9", 71.28, 145.0], ["M9", 71.28, 153.0],
  ["M9", 77.28, 137.0], ["M9", 77.28, 145.0], ["M9", 77.28, 153.0],
  ["M9", 125.28, 17.0], ["M9", 125.28, 25.0], ["M9", 125.28, 33.0],
  ["M9", 131.28, 17.0], ["M9", 131.28, 25.0], ["M9", 131.28, 33.0],
  ["M9", 137.28, 17.0], ["M9", 137.28, 25.0], ["M9", 137.28, 33.0],
  ["M9", 125.28, 77.0], ["M9", 125.28, 85.0], ["M9", 125.28, 93.0],
  ["M9", 131.28, 77.0], ["M9", 131.28, 85.0], ["M9", 131.28, 93.0],
  ["M9", 137.28, 77.0], ["M9", 137.28, 85.0], ["M9", 137.28, 93.0],
  ["M9", 125.28, 137.0], ["M9", 125.28, 145.0], ["M9", 125.28, 153.0],
  ["M9", 131.28, 137.0], ["M9", 131.28, 145.0], ["M9", 131.28, 153.0],
  ["M9", 137.28, 137.0], ["M9", 137.28, 145.0], ["M9", 137.28, 153.0],
  ["M9", 185.28, 17.0], ["M9", 185.28, 25.0], ["M9", 185.28, 33.0],
  ["M9", 191.28, 17.0], ["M9", 191.28, 25.0], ["M9", 191.28, 33.0],
  ["M9", 197.28, 17.0], ["M9", 197.28, 25.0], ["M9", 197.28, 33.0],
  ["M9", 185.28, 77.0], ["M9", 185.28, 85.0], ["M9", 185.28, 93.0],
  ["M9", 191.28, 77.0], ["M9", 191.28, 85.0], ["M9", 191.28, 93.0],
  ["M9", 197.28, 77.0], ["M9", 197.28, 85.0], ["M9", 197.28, 93.0],
  ["M9", 185.28, 137.0], ["M9", 185.28, 145.0], ["M9", 185.28, 153.0],
  ["M9", 191.28, 137.0], ["M9", 191.28, 145.0], ["M9", 191.28, 153.0],
  ["M9", 197.28, 137.0], ["M9", 197.28, 145.0], ["M9", 197.28, 153.0],
  ["M9", 245.28, 17.0], ["M9", 245.28, 25.0], ["M9", 245.28, 33.0],
  ["M9", 251.28, 17.0], ["M9", 251.28, 25.0], ["M9", 251.28, 33.0],
  ["M9", 257.28, 17.0], ["M9", 257.28, 25.0], ["M9", 257.28, 33.0],
  ["M9", 245.28, 77.0], ["M9", 245.28, 85.0], ["M9", 245.28, 93.0],
  ["M9", 251.28, 77.0], ["M9", 251.28, 85.0], ["M9", 251.28, 93.0],
  ["M9", 257.28, 77.0], ["M9", 257.28, 85.0], ["M9", 257.28, 93.0],
  ["M9", 245.28, 137.0], ["M9", 245.28, 145.0], ["M9", 245.28, 153.0],
  ["M9", 251.28, 137.0], ["M9", 251.28, 145.0], ["M9", 251.28, 153.0],
  ["M9", 257.28, 137.0], ["M9", 257.28, 145.0], ["M9", 257.28, 153.0],
  ["M9", 305.28, 17.0], ["M9", 305.28, 25.0], ["M9", 305.28, 33.0],
  ["M9", 311.28, 17.0], ["M9", 311.28, 25.0], ["M9", 311.28, 33.0],
  ["M9", 317.28, 17.0], ["M9", 317.28, 25.0], ["M9", 317.28, 33.0],
  ["M9", 305.28, 77.0], ["M9", 305.28, 85.0], ["M9", 305.28, 93.0],
  ["M9", 311.28, 77.0], ["M9", 311.28, 85.0], ["M9", 311.28, 93.0],
  ["M9", 317.28, 77.0], ["M9", 317.28, 85.0], ["M9", 317.28, 93.0],
  ["M9", 305.28, 137.0], ["M9", 305.28, 145.0], ["M9", 305.28, 153.0],
  ["M9", 311.28, 137.0], ["M9", 311.28, 145.0], ["M9", 311.28, 153.0],
  ["M9", 317.28, 137.0], ["M9", 317.28, 145.0], ["M9", 317.28, 153.0],
]
sources.VSS = [
  ["M9", 32.28, 17.0], ["M9", 32.28, 25.0], ["M9", 32.28, 33.0],
  ["M9", 38.28, 17.0], ["M9", 38.28, 25.0], ["M9", 38.28, 33.0],
  ["M9", 44.28, 17.0], ["M9", 44.28, 25.0], ["M9", 44.28, 33.0],
  ["M9", 32.28, 77.0], ["M9", 32.28, 85.0], ["M9", 32.28, 93.0],
  ["M9", 38.28, 77.0], ["M9", 38.28, 85.0], ["M9", 38.28, 93.0],
  ["M9", 44.28, 77.0], ["M9", 44.28, 85.0], ["M9", 44.28, 93.0],
  ["M9", 32.28, 137.0], ["M9", 32.28, 145.0], ["M9", 32.28, 153.0],
  ["M9", 38.28, 137.0], ["M9", 38.28, 145.0], ["M9", 38.28, 153.0],
  ["M9", 44.28, 137.0], ["M9", 44.28, 145.0], ["M9", 44.28, 153.0],
  ["M9", 92.28, 17.0], ["M9", 92.28, 25.0], ["M9", 92.28, 33.0],
  ["M9", 98.28, 17.0], ["M9", 98.28, 25.0], ["M9", 98.28, 33.0],
  ["M9", 104.28, 17.0], ["M9", 104.28, 25.0], ["M9", 104.28, 33.0],
  ["M9", 92.28, 77.0], ["M9", 92.28, 85.0], ["M9", 92.28, 93.0],
  ["M9", 98.28, 77.0], ["M9", 98.28, 85.0], ["M9", 98.28, 93.0],
  ["M9", 104.28, 77.0], ["M9", 104.28, 85.0], ["M9", 104.28, 93.0],
  ["M9", 92.28, 137.0], ["M9", 92.28, 145.0], ["M9", 92.28, 153.0],
  ["M9", 98.28, 137.0], ["M9", 98.28, 145.0], ["M9", 98.28, 153.0],
  ["M9", 104.28, 137.0], ["M9", 104.28, 145.0], ["M9", 104.28, 153.0],
  ["M9", 152.28, 17.0], ["M9", 152.28, 25.0], ["M9", 152.28, 33.0],
  ["M9", 158.28, 17.0], ["M9", 158.28, 25.0], ["M9", 158.28, 33.0],
  ["M9", 164.28, 17.0], ["M9", 164.28, 25.0], ["M9", 164.28, 33.0],
  ["M9", 152.28, 77.0], ["M9", 152.28, 85.0], ["M9", 152.28, 93.0],
  ["M9", 158.28, 77.0], ["M9", 158.28, 85.0], ["M9", 158.28, 93.0],
  ["M9", 164.28, 77.0], ["M9", 164.28, 85.0], ["M9", 164.28, 93.0],
  ["M9", 152.28, 137.0], ["M9", 152.28, 145.0], ["M9", 152.28, 153.0],
  ["M9", 158.28, 137.0], ["M9", 158.28, 145.0], ["M9", 158.28, 153.0],
  ["M9", 164.28, 137.0], ["M9", 164.28, 145.0], ["M9", 164.28, 153.0],
  ["M9", 212.28, 17.0], ["M9", 212.28, 25.0], ["M9", 212.28, 33.0],
  ["M9", 218.28, 17.0], ["M9", 218.28, 25.0], ["M9", 218.28, 33.0],
  ["M9", 224.28, 17.0], ["M9", 224.28, 25.0], ["M9", 224.28, 33.0],
  ["M9", 212.28, 77.0], ["M9", 212.28, 85.0], ["M9", 212.28, 93.0],
  ["M9", 218.28, 77.0], ["M9", 218.28, 85.0], ["M9", 218.28, 93.0],
  ["M9", 224.28, 77.0], ["M9", 224.28, 85.0], ["M9", 224.28, 93.0],
  ["M9", 212.28, 137.0], ["M9", 212.28, 145.0], ["M9", 212.28, 153.0],
  ["M9", 218.28, 137.0], ["M9", 218.28, 145.0], ["M9", 218.28, 153.0],
  ["M9", 224.28, 137.0], ["M9", 224.28, 145.0], ["M9", 224.28, 153.0],
  ["M9", 272.28, 17.0], ["M9", 272.28, 25.0], ["M9", 272.28, 33.0],
  ["M9", 278.28, 17.0], ["M9", 278.28, 25.0], ["M9", 278.28, 33.0],
  ["M9", 284.28, 17.0], ["M9", 284.28, 25.0], ["M9", 284.28, 33.0],
  ["M9", 272.28, 77.0], ["M9", 272.28, 85.0], ["M9", 272.28, 93.0],
  ["M9", 278.28, 77.0], ["M9", 278.28, 85.0], ["M9", 278.28, 93.0],
  ["M9", 284.28, 77.0], ["M9", 284.28, 85.0], ["M9", 284.28, 93.0],
  ["M9", 272.28, 137.0], ["M9", 272.28, 145.0], ["M9", 272.28, 153.0],
  ["M9", 278.28, 137.0], ["M9", 278.28, 145.0], ["M9", 278.28, 153.0],
  ["M9", 284.28, 137.0], ["M9", 284.28, 145.0], ["M9", 284.28, 153.0],
  ["M9", 332.28, 17.0], ["M9", 332.28, 25.0], ["M9", 332.28, 33.0],
  ["M9", 338.28, 17.0], ["M9", 338.28, 25.0], ["M9", 338.28, 33.0],
  ["M9", 332.28, 77.0], ["M9", 332.28, 85.0], ["M9", 332.28, 93.0],
  ["M9", 338.28, 77.0], ["M9", 338.28, 85.0], ["M9", 338.28, 93.0],
  ["M9", 332.28, 137.0], ["M9", 332.28, 145.0], ["M9", 332.28, 153.0],
  ["M9", 338.28, 137.0], ["M9", 338.28, 145.0], ["M9", 338.28, 153.0],
]

[power.macro_mw]
fakeram7_64x256    = 4.0
fakeram_256x64     = 3.0
fakeregfile_128x64 = 2.0
