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

The block is not signed off. The first whole `signoff` run judged the
routed block of run place-base4 in both modes at SS, TT and FF
(`runs/signoff_base4.rst`, `make signoff` at commit 24481eb). Its verdict
was SIGNOFF FAIL: 10 checks passed, 15 failed only on stale rows of
`signoff/pending` under which nothing failed (those rows are now removed),
and six missed. The own checks ran beside it on the extracted block.

Closed:

- The complete RTL at full size, with TRACKER_ENTRIES = 32, passes its
  bench runs on RTL and on the routed netlist (`signoff`'s bench and
  gatesim), and the throughput and latency figures meet the specification.
  Coverage passes its 90% bars and is in CI. Mutants pass with 49 caught, 1
  equivalent and 1 survivor (mutant 98, which changes only an order that the
  specification leaves free).
- Equivalence of the routed netlist with the RTL and the synthesized netlist
  (`equiv`, `rtl`; 22 of 90,378 points rest on random runs), DRC on the
  sampled windows, the connectivity trace that stands in for LVS, routing,
  grid, placement, macros, power, parasitics and the SDC checks pass.
- Detailed routing of the full design: 0 violations after six passes in 95
  minutes, with a swap file for the router's 72 GB (`runs/route_base4.rst`,
  section 5); setup +9.2 ps at SS.
- Own checks on the routed block: 19 of 19 scan chains shift intact, reset
  X-check 0 unknown bits, lookup latency 4 cycles, sequence update 1 cycle,
  utilization 53.1%, SLVT 14.2%, link_clk skew 28.3 ps, insertion within
  480 ps.
- On a clean clone with an empty HOME, `.ci/run` passed all six steps at
  commit 1fd81aa in 24 minutes.
- RTL freeze is declared (section above).

Open (the misses also stand in `signoff/pending`, or are mended and not yet
judged again):

- Static IR drop 15.5% on VDD and 14.1% on VSS against 3%: 165 mW over the
  die is 2.8 W/mm2 and the average drop is 47 mV, so the grid below M5 is
  short everywhere. A denser grid is a floorplan change and a new run.
- dma_clk: skew 70.9 ps against 55 ps (own check) and clock slew 96.7 ps at
  TT against 60 ps on 66 pins (`signoff` clocks): leaves on the south edge
  hang on long wires from their level-7 buffers. A new tree and a new run.
- Hold -10.1 ps at FF on 65 endpoints, slew 0.80 ns on the unbuffered
  scan_mode net, and 10 scan ports that meet a flop with no buffer: the
  closing ECO (`make -f flow/flow.mk eco-hold`, `runs/route_base4.rst`,
  section 7) repairs all three on the routed database. Its variant
  `base_hold` routed clean, and the project's final report reads hold +6.3
  ps and setup +1.2 ps; it has had no `signoff` run yet, so the
  configuration and `make views` still take `base`.
- Structure (24 constant outputs, 3 unread inputs) and crossings (81 in the
  APB bridge) missed in the whole run; with their [[allow]] and [[crossing]]
  entries, a partial run on the same database passes both.
- The block has about three times the estimated 50,000 cells (block
  specification, section 2.8), and detailed routing needs about 76 GB of
  memory and swap.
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
