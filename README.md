# Kite-DMA

Kite-DMA is the inter-domain DMA bridge partition of a USB4 networking
controller. It moves messages between up to eight host domains and the memory
fabric through one AXI4 256-bit manager port, sends and receives them as USB4
transport packets on two 256-bit streams, translates and permission-checks
every remote page in a 1,024-entry cache, and carries the router's 288-bit
tunnel bus across the block in both directions. It is built in ASAP7 at
900 MHz with OpenROAD-flow-scripts, with 13 SRAM macros, and judged by the
installed `signoff` command, which is a tool that this project needs.

![Routed layout, run place-base7 after its closing ECOs](runs/images/route7_layout_small.png)

## Status

The frozen block is variant `base_skew` of run place-base7
(`runs/route_base7.rst`): built from synthesis with the closing repairs made
after global routing, routed with 0 violations in one detailed route, then
closed by three ECOs on the routed database: 23 threshold-voltage swaps for
setup (`make eco-vt`, variant `base_vt`), 29 buffers for the last slew misses
with 852 nets routed again (`make eco-slew`, variant `base_slew`), and 6
threshold-voltage swaps of clock leaf buffers for skew (`make eco-skew`,
variant `base_skew`). The swaps of `base_vt` took the wires of the 68 nets
on the swapped cells; the slew ECO's route routed them again, and the skew
ECO now checks that no net loses its wires.

The whole `signoff` run on `base_skew` (`signoff run signoff/kite_dma.toml
-j 6 --record --out build/signoff/skew7`, at commit b57279d, recorded in
`runs/signoff.csv`) gave SIGNOFF PASS for `kite_dma`: 28 groups passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
`signoff/pending` is empty. The frozen block is signed off; the kit-update
ECO database is not.

Every own check passes on `base_skew` (`make checks`). The kit-update ECO
has only been rehearsed on this block (`runs/eco_kit_base7.rst`): its swap
and repairs ran, and its detailed route was stopped unfinished, so the ECO
database, its acceptance and its `signoff` run do not exist yet, and release
1.0 is not cut.

## Targets and results

The table gives each target of the specification against the measured
result of the frozen block and of the kit-update ECO, with the commit and run
that produced it. Figures that rest on the kit's typical-only SRAM views are
estimates. "Whole run" is `signoff run signoff/kite_dma.toml -j 6 --record
--out build/signoff/skew7` on `base_skew`, recorded in `runs/signoff.csv`.

| Target | Specification | Frozen block (`base_skew`) | Kit-update ECO | Commit and run |
|---|---|---|---|---|
| Transmit and receive throughput | at least 230.0 Gb/s | 230.0 and 230.4 Gb/s (bench group passed) | not run | b57279d, whole run |
| Lookups per cycle | at least 0.998 | 1.000 | not run | b57279d, whole run |
| Pass-through latency | exactly 2 link_clk cycles | 2 | not run | b57279d, whole run |
| Lookup latency | at most 5 cycles | 4 cycles | not run | b57279d, `make checks` |
| Sequence update | one cycle for back-to-back packets | 1 cycle | not run | b57279d, `make checks` |
| Control outputs after reset | none unknown | 0 unknown bits | not run | b57279d, `make checks` |
| Cell instances | about 50,000 estimated; `signoff`'s size check allows 150,000 logic cells | 171,693 routed (size group passed) | not run | b57279d, whole run |
| Setup at SS, 5% OCV, extracted | met | +17.4 ps | +0.7 ps after repair with estimates (rehearsal, not routed) | b57279d, whole run; ECO: a746bc3, rehearsal |
| Hold at SS and FF, extracted | met | +9.0 ps | +8.0 ps at FF after repair with estimates (rehearsal) | b57279d, whole run |
| Static IR drop | at most 3% per rail | 1.25% VDD (8.76 mV), 1.58% VSS (11.1 mV) at 177.7 mW | not run | b57279d, whole run |
| Clock slew (sign-off's clocks check) | 60 ps at TT | 33.0 ps (clocks group, 22 of 22) | not run | b57279d, whole run |
| Data slew | at most 0.32 ns | met (electrical group, 13 of 13); worst 295.7 ps in the project's session | not run | b57279d, whole run |
| Utilization | 50% at the start | 50% placed, 53.8% routed | not run | b57279d, `make checks` |
| SLVT share | at most 35% of instances | 14.4% (24,695 of 171,693) | not run | b57279d, `make checks` |
| Clock skew, dma_clk and link_clk | at most 55 and 50 ps (block specification, section 8) | 51.4 ps and 45.3 ps | not run | b57279d, `make checks` |
| Insertion delay | at most 480 ps | 405.8 ps dma_clk, 410.0 ps link_clk, 88.3 ps apb_clk | not run | b57279d, `make checks` |
| Scan chains | 19 chains shift intact | 19 of 19 (29,027 flops) on the routed netlist | not run | b57279d, `make checks` |
| Tunnel columns | only pass-through cells | 0 other cells on the routed block | not run | b57279d, `make checks` |
| Routing layers | M1 to M7, M8 and M9 for power | 0 overflow at global route, 0 violations after each detailed route | not run | b57279d, run place-base7 |
| No banned cell after the kit update | none | 15,009 INVx1 (14,652 R, 292 SL, 65 L), no SLVT flop | 0 after the swap (rehearsal, not routed) | a746bc3, rehearsal |
| Frozen instances unmoved | at least 95% | | 5,078 frozen cells moved in legalization (rehearsal; acceptance not run) | a746bc3, rehearsal |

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
  leaves free), equivalence, structure, size, crossings, DRC, the
  connectivity trace that stands in for LVS, grid, placement, parasitics,
  corners, electrical, slack, clocks, ir, power and routing: SIGNOFF PASS
  in the whole run on `base_skew`.
- Setup and hold at every corner (slack group), after 23 threshold-voltage
  swaps on the routed block; -11.4 ps on 6 endpoints before them.
- Data slew: 42 pins over 0.32 ns on the loads of long mover nets, whose
  extracted wires were twice as slow as any estimate before routing, closed
  by 29 buffers on the routed block (`flow/scripts/eco_slew.tcl`).
- Clock skew: 51.4 ps on `dma_clk` and 45.3 ps on `link_clk` (limits 55 and
  50 ps), after delay buffers on early clock leaves at global routing and six
  leaf-buffer swaps on the routed block.
- Detailed routing: 0 violations, in one route of the block (121 minutes)
  and one route of the slew ECO (82 minutes after a DRT-1231 restart).
- Tunnel columns: no other cell in the columns of the routed block.
- Own checks on `base_skew`: 19 of 19 scan chains shift intact, reset
  X-check 0 unknown bits, lookup latency 4 cycles, sequence update 1 cycle,
  utilization 53.8%, SLVT 14.4%, insertion within 480 ps on every clock.

Open:

- The kit-update ECO has been rehearsed only (`runs/eco_kit_base7.rst`):
  15,009 banned inverters swapped, setup with the raised capacitance -18.4
  ps before and +0.7 ps after repair with estimates, 5,078 frozen cells
  moved; its detailed route re-routes about half of the nets and was
  stopped. The ECO of the frozen block, its acceptance, its `signoff` run,
  its views and release 1.0 wait on a session with about five hours for it.
- The views of the frozen block (`make views`) are written to `build/views`
  one corner a session; they are not committed.
- `eco_vt.tcl` leaves the nets of its swapped cells without wires (68 nets in
  `base_vt`); the slew ECO's route mends that in this flow, but the script
  itself has no wire check, unlike `eco_skew.tcl`. The wire check of
  `eco_skew.tcl` has not been seen to fail on a bad input.
- A detailed route that keeps the wires of untouched nets still visits the
  whole block in its first two passes, so an ECO route costs about as much
  as a full route (82 minutes for 852 nets).
- CI took 1,439 s in its last run against an aim of 20 minutes; the flow
  through global placement is most of it.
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
needs about 80 GB of memory and swap: the router of run place-base7 peaked at
47.8 GB resident with up to 27 GB in swap, and the slew ECO's route at 47.7
GB with about 30 GB in swap. On a machine of 47 GB, add swap on a file
outside the repository (`fallocate`, `mkswap`, `swapon`);
`flow/scripts/check_memory.sh` stops the route stage before the router starts
when memory and swap are short.

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants through `signoff`, lint, the reference model's self-test and the kit-update test beside the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the top-level testbench, every run |
| `make model` | both Murphi models and the negative check (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; each stage reruns only when the content of its inputs changed |
| `make eco-vt` | the closing setup ECO on the routed block by threshold-voltage swaps alone, variant `base_vt` |
| `make eco-slew` | the closing slew ECO on `base_vt`: buffers, legalization of the new cells and a route of their nets and neighbours, variant `base_slew` |
| `make eco-skew` | the closing clock skew ECO on `base_slew` by threshold-voltage swaps of leaf buffers, variant `base_skew`, the frozen block |
| `make eco-hold` | the closing ECO with buffers, repairs and a second full detailed route, variant `base_hold`; not part of `make signoff` |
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
