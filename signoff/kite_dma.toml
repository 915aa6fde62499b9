# ------------------------------------------------------------------
# kite_dma.toml  Kite-DMA sign-off configuration
# ------------------------------------------------------------------

include = "signoff/kite_dma.limits.toml"
design  = "design.json"
patience = 4

# The flow variant that synthesizes, places and routes the block, and the
# variant whose routed database is judged. The closing ECO's variant,
# base_hold (make -f flow/flow.mk eco-hold), is judged with -D final=base_hold
# until it has had a whole run of its own.
[vars]
variant = "base"
final   = "base"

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

# The chip feeds the block from a bump array of 60 um pitch on each rail, VDD
# and VSS 28 um apart. Each bump's 16 um pad lands on one M9 strap, which is
# fed at three points along the pad.
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 9.08, 17.0], ["M9", 9.08, 25.0], ["M9", 9.08, 33.0],
  ["M9", 9.08, 77.0], ["M9", 9.08, 85.0], ["M9", 9.08, 93.0],
  ["M9", 9.08, 137.0], ["M9", 9.08, 145.0], ["M9", 9.08, 153.0],
  ["M9", 69.08, 17.0], ["M9", 69.08, 25.0], ["M9", 69.08, 33.0],
  ["M9", 69.08, 77.0], ["M9", 69.08, 85.0], ["M9", 69.08, 93.0],
  ["M9", 69.08, 137.0], ["M9", 69.08, 145.0], ["M9", 69.08, 153.0],
  ["M9", 129.08, 17.0], ["M9", 129.08, 25.0], ["M9", 129.08, 33.0],
  ["M9", 129.08, 77.0], ["M9", 129.08, 85.0], ["M9", 129.08, 93.0],
  ["M9", 129.08, 137.0], ["M9", 129.08, 145.0], ["M9", 129.08, 153.0],
  ["M9", 189.08, 17.0], ["M9", 189.08, 25.0], ["M9", 189.08, 33.0],
  ["M9", 189.08, 77.0], ["M9", 189.08, 85.0], ["M9", 189.08, 93.0],
  ["M9", 189.08, 137.0], ["M9", 189.08, 145.0], ["M9", 189.08, 153.0],
  ["M9", 249.08, 17.0], ["M9", 249.08, 25.0], ["M9", 249.08, 33.0],
  ["M9", 249.08, 77.0], ["M9", 249.08, 85.0], ["M9", 249.08, 93.0],
  ["M9", 249.08, 137.0], ["M9", 249.08, 145.0], ["M9", 249.08, 153.0],
  ["M9", 309.08, 17.0], ["M9", 309.08, 25.0], ["M9", 309.08, 33.0],
  ["M9", 309.08, 77.0], ["M9", 309.08, 85.0], ["M9", 309.08, 93.0],
  ["M9", 309.08, 137.0], ["M9", 309.08, 145.0], ["M9", 309.08, 153.0],
]
sources.VSS = [
  ["M9", 37.08, 17.0], ["M9", 37.08, 25.0], ["M9", 37.08, 33.0],
  ["M9", 37.08, 77.0], ["M9", 37.08, 85.0], ["M9", 37.08, 93.0],
  ["M9", 37.08, 137.0], ["M9", 37.08, 145.0], ["M9", 37.08, 153.0],
  ["M9", 97.08, 17.0], ["M9", 97.08, 25.0], ["M9", 97.08, 33.0],
  ["M9", 97.08, 77.0], ["M9", 97.08, 85.0], ["M9", 97.08, 93.0],
  ["M9", 97.08, 137.0], ["M9", 97.08, 145.0], ["M9", 97.08, 153.0],
  ["M9", 157.08, 17.0], ["M9", 157.08, 25.0], ["M9", 157.08, 33.0],
  ["M9", 157.08, 77.0], ["M9", 157.08, 85.0], ["M9", 157.08, 93.0],
  ["M9", 157.08, 137.0], ["M9", 157.08, 145.0], ["M9", 157.08, 153.0],
  ["M9", 217.08, 17.0], ["M9", 217.08, 25.0], ["M9", 217.08, 33.0],
  ["M9", 217.08, 77.0], ["M9", 217.08, 85.0], ["M9", 217.08, 93.0],
  ["M9", 217.08, 137.0], ["M9", 217.08, 145.0], ["M9", 217.08, 153.0],
  ["M9", 277.08, 17.0], ["M9", 277.08, 25.0], ["M9", 277.08, 33.0],
  ["M9", 277.08, 77.0], ["M9", 277.08, 85.0], ["M9", 277.08, 93.0],
  ["M9", 277.08, 137.0], ["M9", 277.08, 145.0], ["M9", 277.08, 153.0],
  ["M9", 337.08, 17.0], ["M9", 337.08, 25.0], ["M9", 337.08, 33.0],
  ["M9", 337.08, 77.0], ["M9", 337.08, 85.0], ["M9", 337.08, 93.0],
  ["M9", 337.08, 137.0], ["M9", 337.08, 145.0], ["M9", 337.08, 153.0],
]

[power.macro_mw]
fakeram7_64x256    = 4.0
fakeram_256x64     = 3.0
fakeregfile_128x64 = 2.0
