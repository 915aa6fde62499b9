# Kite-DMA

Kite-DMA is the inter-domain DMA bridge partition of a USB4 networking
controller. It moves messages between up to eight host domains and the memory
fabric through one AXI4 256-bit manager port, sends and receives them as USB4
transport packets on two 256-bit streams, translates and permission-checks
every remote page in a 1,024-entry cache, and carries the router's 288-bit
tunnel bus across the block in both directions. It is built in ASAP7 at
900 MHz with OpenROAD-flow-scripts, with 13 SRAM macros, and signed off with
the installed `signoff` command.

![Placed layout, run place-base4](runs/images/place_layout_small.png)

## Targets and results

The table gives each target of the specification against the measured
result, with the commit and run that produced it. Figures that rest on the
kit's typical-only SRAM views are estimates.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Transmit throughput | at least 230.0 Gb/s | 230.0 Gb/s | 8751672, bench `test=workload` |
| Receive throughput | at least 230.0 Gb/s | 230.4 Gb/s | 8751672, bench `test=workload` |
| Lookups per cycle | at least 0.998 | 1.000 | 8751672, bench `test=lookups` |
| Pass-through latency | exactly 2 link_clk cycles | 2 | 8751672, bench `test=passthrough` |
| Lookup latency | at most 5 cycles | 4 cycles | b014b6f, `make -f checks/rtl.mk check-lookup-latency` |
| Sequence update | one cycle for back-to-back packets | 1 cycle | b014b6f, `make -f checks/rtl.mk check-sequence-update` |
| Control outputs after reset | none unknown | 0 unknown bits | b014b6f, `make -f checks/rtl.mk check-xcheck` |
| Cell instances | about 50,000 estimated; the limits plan 100,000, and `signoff`'s size check allows 150,000 logic cells | 160,698 cells in synthesis | b321aa2, `signoff --only size` passes |
| Placed WNS at SS, dma_clk | within about 5% of the period (-55 ps) | -32.0 ps | 1fd81aa, run place-base4 |
| Placed WNS at SS, link_clk | within about 5% of the period (-50 ps) | +231.4 ps | 1fd81aa, run place-base4 |
| Utilization | 50% at the start | 50% after placement (29,119 um2 of 57,840 um2) | 1fd81aa, run place-base4 |
| SLVT share | at most 35% of instances | 14.2% of the routed block | 24481eb, `make checks` on run place-base4 |
| Scan chains | 19 chains shift intact | 19 of 19 on the routed netlist (29,027 flops) | 24481eb, `make checks` on run place-base4 |
| Clock skew, dma_clk and link_clk | at most 55 and 50 ps (block specification, section 8) | 70.9 ps (miss) and 28.3 ps, extracted | 24481eb, `make checks` on run place-base4 |
| Insertion delay | at most 480 ps | 333.4 ps dma_clk, 276.6 ps link_clk, extracted | 24481eb, `make checks` on run place-base4 |
| Routing layers | M1 to M7, M8 and M9 for power | set in the flow, 0 overflow at global route | 7f4e37b, run place-base4 |
| Setup and hold at SS and FF after global route | met | +2.9 ps setup, +1.2 ps hold (global-route estimate) | 7f4e37b, run place-base4 |
| Setup and hold at SS and FF after detailed route | met | setup +9.2 ps; hold -10.1 ps on 65 endpoints (miss) | 24481eb, `signoff` run of `runs/signoff_base4.rst` |
| Detailed routing | no violations | 0 violations after 6 passes, 95 minutes | 24481eb, run place-base4 |
| Static IR drop | at most 3% per rail | 15.5% VDD, 14.1% VSS (miss) at 165 mW | 24481eb, `signoff` run of `runs/signoff_base4.rst` |

## RTL freeze

The RTL is frozen at commit f62f485 (block specification, section 13):
160,698 cells in synthesis, TRACKER_ENTRIES = 32, a die of 342.18 x 172.26 um
(58,944 um2) and a core of 340.02 x 170.1 um (57,837 um2) at 50% starting
utilization. A later change to `rtl/` needs a reason from a report, a review
item or a failing test, written in its commit message.

## Status

The block is not signed off. `signoff` has run only its function checks
(lock, design, bench, coverage, mutants), the size check and `--early` on the
placed database, and they pass. No routed database exists yet, so the full
`signoff` run, the hand-off views and the layout checks on the routed block
have not run.

Closed:

- The complete RTL at full size, with TRACKER_ENTRIES = 32, passes its
  eleven bench runs, and the throughput and latency figures meet the
  specification. Coverage passes its 90% bars. Mutants pass with 49 caught,
  1 equivalent and 1 survivor (mutant 98, which changes only an order that
  the specification leaves free), 346 s at `-j 3`, commit 8751672.
- Both Murphi models pass in about two minutes (`make model`), and each of ten
  planted faults and the model without the fill replay fail.
- Placed timing at SS meets the 5% bound after the RTL fixes of run
  place-base4 (`runs/placement_full.rst`, section 5).
- On a clean clone with an empty HOME, `.ci/run` passed all six steps at
  commit 1fd81aa in 24 minutes: function (with coverage and mutants), lint,
  reference model, placement through global placement, `signoff --early` and
  the floorplan check.
- The clock tree step, with the macro clock pins hung on the register tree
  and the SDC read again after the tree, and global routing have run on the
  full design (run place-base4): no overflow, and setup and hold met with
  the global-route estimate.

Open (the misses also stand in `signoff/pending`):

- Detailed routing, fill, GDS, the hand-off views (`make views`) and the
  whole `signoff` run have not been reached on the current RTL. The first
  trial (`runs/route_trial.rst`) failed in detailed routing on macro pins
  that lay off the M4 tracks; the macros are now placed on the track grid.
  The detailed route of run place-base4 reached every pin and had no
  violations at 20% of its first pass, but its memory grew by about 14 GB per
  tenth of the pass on 8 threads, and it was stopped at 39 of 47 GB
  (`runs/route_base4.rst`).
- Hold took about 12,800 buffers at the tree step and 2,700 more after
  global routing, most of them on shift paths between scan flops on
  different clock leaves (`runs/route_base4.rst`). The own skew check reads 143.2 ps on `dma_clk` and
  60.5 ps on `link_clk` on the tree-stage database (placement parasitics),
  against limits of 55 and 50 ps; insertion delay (454 and 414 ps) is within
  its 480 ps.
- The block has about three times the estimated 50,000 cells (block
  specification, section 2.8). The core was resized to 340 x 170 um for 50%
  utilization. TRACKER_ENTRIES is 32, not the 16 that comes nearest the
  estimate, because 16 entries gave 168 Gb/s of transmit throughput.
- Transmit throughput is exactly at its 230.0 Gb/s bar in the workload run.
- The floorplan check passes on the global placement that CI judges, but
  after detailed placement 14 cells of other units lie in the tunnel columns.
- A lost RESTART packet can go undetected (review table, M1).
- Icarus cannot parse parts of the RTL, so the four-state reset check
  simulates Yosys's read_slang elaboration in Icarus rather than the RTL.
- Not yet built: the ECO for the kit update.

## Building and testing

The project needs the tools of the machine image: Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
platform, and the `signoff` command, which is the project's sign-off.
`rumur` (Debian package) is needed only for `make model`.
Detailed routing (`make route`) needs about 76 GB of memory and swap: the
router of run place-base4 peaked at 47.8 GB resident and 23.9 GB in swap. On
a machine of 47 GB, add swap on a file outside the repository (`fallocate`, `mkswap`,
`swapon`); `flow/scripts/check_memory.sh` stops the route stage before the
router starts when memory and swap are short.

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants through `signoff`, lint, the reference model's self-test, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the top-level testbench, every run |
| `make model` | both Murphi models and the negative check (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; each stage reruns only when the content of its inputs changed |
| `make views` | GDS, netlist, SPEF, SDC, abstract LEF and Liberty at each corner, in `build/views` |
| `make checks` | the project's own checks: reset X-check, lookup latency, sequence update, scan shift and layout targets |
| `make signoff` | the views, the whole `signoff` run and the own checks |
| `make cases` | regenerates the testbench inputs in `tests/cases` from the reference model |

The test command is `make test`, which `.ci/run` calls.

## Documents

The block specification (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
review table (`doc/design_review.rst`). Runs are recorded in `runs/`.
