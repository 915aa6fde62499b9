# ------------------------------------------------------------------
# kite_dma.toml  Kite-DMA sign-off configuration
# ------------------------------------------------------------------

include = "signoff/kite_dma.limits.toml"
design  = "design.json"
patience = 4

# The flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/kite_dma/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/kite_dma/$variant/6_final.odb"
gds   = "build/flow/results/asap7/kite_dma/$variant/6_final.gds"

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
