# Kite-DMA

Kite-DMA is the inter-domain DMA bridge partition of a USB4 networking
controller. It moves messages between up to eight host domains and the memory
fabric through one AXI4 256-bit manager port, sends and receives them as USB4
transport packets on two 256-bit streams, translates and permission-checks
every remote page in a 1,024-entry cache, and carries the router's 288-bit
tunnel bus across the block in both directions. It is built in ASAP7 at
900 MHz with OpenROAD-flow-scripts, with 13 SRAM macros, and judged by the
installed `signoff` command, which is a tool that this project needs.

![Routed layout, run place-base6 before its closing ECO](runs/images/route_layout_small.png)

## Status

The block is not signed off, and release 1.0 is not cut. Run place-base6
(`runs/route_base6.rst`) rebuilt the block from placement with slew margins,
a buffer of its own for each macro clock pin and the tunnel columns cleared
at every stage, and routed it with 0 violations. A partial `signoff` run
(`--only clocks,electrical,slack`) of that routed block before its closing
ECO found setup -30.5 ps on 113 endpoints and -38.4 ps on 22 `tx_data`
outputs, hold met, clock slew 34.2 ps at worst (limit 60 ps, 77.1 ps in
place-base5), and data slew over the limit on 106 pins at SS (462 in
place-base5). The closing ECO of place-base6 put 1,552 delay buffers on
early clock leaves and repaired slew, setup (+22.3 ps) and hold (+8.0 ps)
before routing, but its detailed route stopped twice on DRT-1231 and did not
end in the session; the route now runs in a session of its own with every
signal wire taken, which has not run yet. The closing ECO has no `signoff`
figures. The
latest whole `signoff` run is still that of place-base5 (SIGNOFF FAIL: 24
checks passed, ir failed only on a stale pending row, and slack, clocks and
electrical stayed open). `signoff/pending` lists every miss with its figure
and cause. The kit-update ECO is written and tested through legalization
and extraction, but has not been routed or signed off, so the ECO column
below holds only trial figures.

## Targets and results

The table gives each target of the specification against the measured
result of the frozen block and of the kit-update ECO, with the commit and run
that produced it. Figures that rest on the kit's typical-only SRAM views are
estimates.

| Target | Specification | Frozen block | Kit-update ECO | Commit and run |
|---|---|---|---|---|
| Transmit throughput | at least 230.0 Gb/s | 230.0 Gb/s | not run | 5e661ef, `signoff` bench of place-base5 |
| Receive throughput | at least 230.0 Gb/s | 230.4 Gb/s | not run | 5e661ef, `signoff` bench of place-base5 |
| Lookups per cycle | at least 0.998 | 1.000 | not run | 8751672, bench `test=lookups` |
| Pass-through latency | exactly 2 link_clk cycles | 2 | not run | 8751672, bench `test=passthrough` |
| Lookup latency | at most 5 cycles | 4 cycles | not run | 5e661ef, `make checks` on place-base5 |
| Sequence update | one cycle for back-to-back packets | 1 cycle | not run | 5e661ef, `make checks` on place-base5 |
| Control outputs after reset | none unknown | 0 unknown bits | not run | 5e661ef, `make checks` on place-base5 |
| Cell instances | about 50,000 estimated; `signoff`'s size check allows 150,000 logic cells | 160,698 cells in synthesis, 168,652 routed | not run | 7e87136, run place-base5 |
| Setup at SS, 5% OCV, extracted | met | -30.5 ps on 113 endpoints, -38.4 ps on 22 tx_data outputs (missed, before the closing ECO) | not run | d6e56b3, partial `signoff` of place-base6 |
| Hold at SS and FF, extracted | met | met (before the closing ECO) | not run | d6e56b3, partial `signoff` of place-base6 |
| Utilization | 50% at the start | 50% placed, 53.1% routed | not run | 5e661ef, `make checks` on place-base5 |
| SLVT share | at most 35% of instances | 14.6% (24,587 of 168,652) | not run | 5e661ef, `make checks` on place-base5 |
| Static IR drop | at most 3% per rail | 1.57% (11.0 mV) at 175.7 mW | not run | 5e661ef, `signoff` of place-base5 |
| Clock slew (sign-off's clocks check) | 60 ps at TT | 34.2 ps at worst (met, before the closing ECO) | not run | d6e56b3, partial `signoff` of place-base6 |
| Clock skew, dma_clk and link_clk | at most 55 and 50 ps (block specification, section 8) | 64.6 ps and 58.6 ps, both missed | not run | 5e661ef, `make checks` on place-base5 |
| Insertion delay | at most 480 ps | 402.3 ps dma_clk, 394.9 ps link_clk, 87.7 ps apb_clk | not run | 5e661ef, `make checks` on place-base5 |
| Scan chains | 19 chains shift intact | 19 of 19 (29,027 flops) on the routed netlist | not run | 5e661ef, `make checks` on place-base5 |
| Tunnel columns | only pass-through cells | 0 other cells (routed, before the closing ECO) | not run | d6e56b3, `scripts/check_floorplan.py` on place-base6 |
| Routing layers | M1 to M7, M8 and M9 for power | 0 overflow at global route, 0 violations after detailed route | not run | d6e56b3, run place-base6 |
| No banned cell after the kit update | none | 15,035 INVx1 in the frozen block | 0 after the swap (trial, not routed) | 2b0d6a5, ECO trial |
| Frozen instances unmoved | at least 95% | | 97.0% (trial, not routed) | 2b0d6a5, ECO trial |

## RTL freeze

The RTL is frozen at commit f62f485 (block specification, section 13):
160,698 cells in synthesis, TRACKER_ENTRIES = 32, a die of 342.18 x 172.26 um
(58,944 um2) and a core of 340.02 x 170.1 um (57,837 um2) at 50% starting
utilization. A later change to `rtl/` needs a reason from a report, a review
item or a failing test, written in its commit message.

## Closed and open

Closed:

- The complete RTL at full size passes its bench runs on RTL and on the
  routed netlist (`signoff`'s bench and gatesim), coverage, mutants (one
  survivor, mutant 98, which changes only an order that the specification
  leaves free), equivalence, structure, crossings, DRC, the connectivity
  trace that stands in for LVS, routing, grid, placement, macros, power,
  parasitics and the SDC checks, all in the whole run of place-base5.
- Static IR drop: 1.57% (11.0 mV) at worst at 175.7 mW, against 15.5% in
  place-base4, after the denser grid of `runs/ir_grid_trials.rst`. The run
  failed its ir check only on the stale pending row, which is now removed.
- Detailed routing: 0 violations after seven passes in 128 minutes (run
  place-base6).
- Clock slew: 34.2 ps at worst at TT in the partial `signoff` run of the
  routed place-base6 (77.1 ps on 20 pins in place-base5), once each macro
  clock pin had a buffer of its own. The check itself passed; the run failed
  it only on the stale pending row, which is now removed.
- Tunnel columns: no other cell in the columns of the routed place-base6
  (283 in place-base5), by `scripts/check_floorplan.py` on its database.
- Own checks on the routed block: 19 of 19 scan chains shift intact, reset
  X-check 0 unknown bits, lookup latency 4 cycles, sequence update 1 cycle,
  utilization 53.1%, SLVT 14.6%, insertion within 480 ps on every clock.
- The scan chains are restitched along the clock leaves after the tree, which
  cut the tree stage's hold buffers from 13,040 (unfinished) to 10,248 and
  global routing's from 2,662 to 13.
- CI runs the function checks beside the flow; a local run took 17 minutes.

Open:

Each miss also stands in `signoff/pending` with its figure and cause.

- Setup -30.5 ps at SS on 113 endpoints and -38.4 ps on 22 `tx_data`
  outputs on the routed place-base6 before its closing ECO. The ECO repairs
  setup with a 20 ps margin, which also covers the 18.4 ps that the kit
  update's raised capacitance cost (`runs/eco_trials.rst`); its detailed
  route did not end (DRT-1231 twice, `runs/route_base6.rst`).
- Data slew over 0.32 ns on 106 pins at SS on place-base6 before the closing
  ECO (worst 0.471 ns on `u_rx_mover/u_align`), which repairs slew on the
  extracted database.
- Skew 64.6 ps on `dma_clk` and 58.6 ps on `link_clk` in place-base5
  (limits 55 and 50 ps); the closing ECO of place-base6 delays early leaves,
  not yet checked.
- The kit-update ECO (`eco/`) swapped all 15,035 banned INVx1 cells and kept
  97.0% of the other cells in a trial through legalization, and its first
  step extracted place-base5 with the raised rules (setup -57.3 ps against
  -38.9 ps), but it has not been routed or signed off. With 15,000
  changed cells its detailed route redoes most of the block.
- Release 1.0, the views of both databases and the `[frozen]` check of
  `signoff/kite_dma_eco.toml` wait on the two ECOs.
- The block has about three times the estimated 50,000 cells (block
  specification, section 2.8).
- The project's scan shift check does not compare each chain's length with
  the stitcher's, so two chains of one clock that swapped tails would pass.
- A lost RESTART packet can go undetected (review table, M1).
- Icarus cannot parse parts of the RTL, so the four-state reset check
  simulates Yosys's read_slang elaboration in Icarus rather than the RTL.

## Building and testing

The project needs the tools of the machine image: Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
platform, and the `signoff` command, which is the project's sign-off.
`rumur` (Debian package) is needed only for `make model`. Detailed routing
needs about 70 GB of memory and swap: the router of run place-base5 peaked at
46.5 GB resident and 21 GB in swap. On a machine of 47 GB, add swap on a file
outside the repository (`fallocate`, `mkswap`, `swapon`);
`flow/scripts/check_memory.sh` stops the route stage before the router starts
when memory and swap are short.

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants through `signoff`, lint, the reference model's self-test and the kit-update test beside the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the top-level testbench, every run |
| `make model` | both Murphi models and the negative check (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; each stage reruns only when the content of its inputs changed |
| `make eco-hold` | the closing setup and hold ECO on the routed block, variant `base_hold`, the frozen block |
| `make eco-kit` | the kit-update ECO on the frozen block and its acceptance (`eco/eco.mk`), variant `eco` |
| `make views` | GDS, netlist, SPEF, SDC, abstract LEF and Liberty at each corner of the frozen block, in `build/views` (`VIEW_VARIANT=eco` for the ECO's) |
| `make checks` | the project's own checks: reset X-check, lookup latency, sequence update, scan shift, layout targets and the floorplan check on the routed block |
| `make signoff` | the views, the whole `signoff` run and the own checks on the frozen block, then the ECO's `signoff` run |
| `make -f flow/flow.mk check-stages` | the floorplan check on the database of every stage |
| `make cases` | regenerates the testbench inputs in `tests/cases` from the reference model |

The test command is `make test`, which `.ci/run` calls.

## Documents

The block specification (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
review table (`doc/design_review.rst`). Runs are recorded in `runs/`, with
their table in `runs/runs.rst`.
