# Kite-DMA

Kite-DMA is the inter-domain DMA bridge partition of a USB4 networking
controller. It moves messages between up to eight host domains and the memory
fabric through one AXI4 256-bit manager port, sends and receives them as USB4
transport packets on two 256-bit streams, translates and permission-checks
every remote page in a 1,024-entry cache, and carries the router's 288-bit
tunnel bus across the block in both directions. It is built in ASAP7 at
900 MHz with OpenROAD-flow-scripts, with 13 SRAM macros, and judged by the
installed `signoff` command, which is a tool that this project needs.

![Routed layout of the frozen block of the repaired RTL, variant base_skew](runs/images/base9_layout_small.png)

## Current state

The RTL at commit 698d8ae repairs four faults of the RTL that releases 1.0
and 1.1 were built from (`runs/rtl_repairs1.rst`). Records were written
outside their ring after RING_SIZE was made smaller, a message's only
packet could cover nine destination rows and be dropped by a receiver as
MALFORMED, a RESTART packet or a packet after a malformed FIRST could join
an open message, and a DATA packet of LENGTH 0 passed without a
translation. Each has a test in the top-level bench or a unit bench that
fails on the RTL before the repair and passes after it. The same commit
raises both `set_wire_rc` fits of the updated kit and the tree stage's
clock wire fit, and the shift SDC now holds the scan flops' SE pins
instead of `scan_en`, so that every gated flop is clocked in OpenSTA, with
an own check
(`check-endpoints`) that fails on any unconstrained endpoint.

Status: release 1.1 (`lp_resize`) and both blocks of release 1.0, the
frozen block (`base_skew`) and its kit-update ECO (`eco_setup`), are
built again from the repaired RTL and signed off, each with SIGNOFF PASS in
a whole `signoff` run with `--record`, and every own check passes on each
(`runs/rtl_repairs2.rst`). `tb/pending` holds two locked rows, `*` and
`make-signoff`: `make signoff` from a clean checkout has not yet given
SIGNOFF PASS at every level with its own checks passing (see the route
stage below); the row is dropped when one such run has.

The route stage changed after those runs, so that the detailed router,
which held 46 to 49 GB resident with swap beside it, fits in a machine of
47 GB without swap (`runs/route_memory.rst`): each M1 rail now joins its
M2 rail by one cut every 0.54 um (`flow/scripts/pdn.tcl`) in place of
pdngen's cut every 36 nm, and the router works on gcells of 1.14 um, twice
global routing's (`flow/scripts/drt_gcells.tcl`). With both, the frozen
block's route stage (build 12, `make route` at commit 29933b0) ended with
no violation after 2 h 32 min of detailed routing, at a peak of 26.7 GB
resident with no swap in use (`runs/route_memory.rst`, section 6). The
three signed-off databases were built before both changes, and no block
built with them is signed off yet: `make signoff` has not run to its end
from a clean checkout, and its `signoff` runs compare their figures with
those of the earlier blocks in `runs/signoff.csv`.

## Release 1.0

Release 1.0 hands off two routed databases: the frozen block, variant
`base_skew`, and its kit-update ECO, variant `eco_setup`.

The frozen block is built from the repaired RTL (commit 698d8ae) at commit
bbd86cb and signed off: the whole run `base19` (`signoff run
signoff/kite_dma.toml -j 8 --record --out build/signoff/base19`, at commit
bbd86cb, 5,875 s) gave SIGNOFF PASS for `kite_dma` (Status). No release run
(`--release`) has been made on it.

The kit-update ECO block is built from that frozen block (`make
eco-kit`, its recipe run at commit 3c36589) and signed off: the whole run
`eco20` (`signoff run signoff/kite_dma_eco.toml -j 8 --record --out
build/signoff/eco20`, at commit 91f530f, 5,240 s) gave SIGNOFF PASS for
`kite_dma_eco`, with the frozen group (9 of 9). Its acceptance passed
(3 of 3) and `make checks-eco` passed on it. No release run has been made
on it.

## Release 1.1

![Routed layout of release 1.1, variant lp_resize](runs/images/lp4_layout.png)

Release 1.1 is the clock-gated block: the RTL, outline, pins, pin order,
modes and port budgets of release 1.0, built from synthesis on the updated
kit (the banned cells in the dont-use list, the raised M2 to M5
capacitance in the layer RC and the wire fits, and the generated
extraction rules for the final report, the views and `signoff`), with
clock gates inserted at synthesis on the enable groups of 8 flops or more
(block specification, section 14). It is built from the repaired RTL in
the variant `lp` (flow: `runs/lp_build1.rst`, `runs/lp_build2.rst`; this
build: `runs/rtl_repairs2.rst`), routed with 0 violations, and then closed
on the routed database by four stages that keep every wire: threshold-
voltage swaps for setup and hold (`eco-swap`, variant `lp_swap`), swaps of
clock leaf buffers for dma_clk skew, each kept only with at least 12 ps of
setup at SS (`eco-skew`, variant `lp_skew`), one M3 patch for a
corner-to-corner marker of the sign-off deck (`eco-patch`, variant
`lp_skew_patch`), and one clock gate one size up in place for the clock
slew (`eco-resize`, variant `lp_resize`), which is the block handed off. Its sign-off
configuration is `signoff/kite_dma_lp.toml` (block `kite_dma_lp`), and
`make signoff-lp` builds it from synthesis through the four stages, its
views, its whole `signoff` run and its own checks, without the release
1.0 chain.

Status: signed off. The whole `signoff` run on `lp_resize` (`signoff run
signoff/kite_dma_lp.toml -j 12 --record --out build/signoff/kite_dma_lp`,
at commit 10aaef6, 75 minutes beside the own checks and the views) gave
SIGNOFF PASS for `kite_dma_lp`: 28 groups passed, among them slack (45 of
45: setup +20.8 ps at SS, hold +3.8 ps at FF), clocks (22 of 22: clock
slew 53.7 ps at TT against at most 60), electrical, goals (8 of 8: power
144.1 mW against at most 150, setup +20.8 ps against at least +10), ir
(1.68% on VSS), routing, drc, lvs, gatesim, bench, mutants (survivor 98
only) and rtl; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. Its 18 figures are those of `kite_dma_lp` in
`runs/signoff.csv`, where the run before it had first written the same
values in place of `lp_eco_gate`'s. The run before it, on `lp_skew_patch` at commit
0f3b417, had failed only clocks: 62.3 ps of clock slew at TT on the leaf
of the clock gate `u_rx_mover/u_retire/_22461__4` (ICGx3, 8 registers),
which `eco-resize` took to ICGx4 (`runs/rtl_repairs2.rst`, sections 6 and
8). A release run on it (`signoff run signoff/kite_dma_lp.toml -j 10
--release --out build/signoff/release_lp`, commit 8c75bfc) was stopped
after 83 minutes at the end of the session, with 26 groups passed (clocks
among them), none failed, and routing, goals and record not ended; it gave
no verdict.

Every own check passes on `lp_resize` (`make -f flow/lp.mk checks-lp` at
commit 10aaef6: scan shift of 19 chains through the gated clocks with
order, length and membership of 29,027 flops, utilization, SLVT share,
skew, insertion, floorplan, endpoints in both modes, no banned cell at any
stage, and 3,163 clock gates with their test enable on `scan_en` over
20,472 register clock pins), and `make views-lp` wrote its views to
`build/views/lp_resize`.

The release 1.1 handed off before the repairs, `lp_eco_gate` of commit
1ecbc5c (`runs/lp_eco1.rst`), carries the four faults. The targets that
closed it, `eco-lp`, `eco-clk-lp` and `eco-gate-lp`, whose routes
routed every signal net again, stay in `flow/lp.mk` outside `make
signoff-lp`, and run at commit 1ecbc5c; the new build needed none of them.

| Figure | Target | Release 1.1 (`lp_resize`) | Source |
|---|---|---|---|
| Power in the workload run | at most 150 mW | 144.1 mW (clock 19.9, sequential 18.5, combinational 20.8, macros 84.9 with the 32 mW SRAM figures; leakage 2.0 within them) | whole run (power, goals) |
| Setup at SS, 5% OCV, extracted (`signoff`) | at least +10 ps | +20.8 ps | whole run (slack, goals) |
| Hold at SS, TT and FF, extracted (`signoff`) | met | +3.8 ps (FF) | whole run (slack) |
| Data slew (`signoff`) | at most 0.32 ns | met | whole run (electrical) |
| Static IR drop | at most 3% per rail | 1.68% (11.8 mV) on VSS, 1.45% on VDD | whole run (ir) |
| Clock slew (`clocks`) | 60 ps at TT | 53.7 ps | whole run (clocks) |
| Throughput, lookups, pass-through latency | 230.0 Gb/s, 0.998, 2 cycles | 230.0/230.4 Gb/s, 1.000, 2 | whole run (bench) |
| Clock skew, dma_clk and link_clk | at most 55 and 50 ps | 49.5 and 43.1 ps | own checks |
| Insertion delay | at most 480 ps | 423.5, 385.4, 88.1 ps | own checks |
| SLVT share | at most 35% of instances | 13.6% (17,956 of 132,057) | own checks |
| Utilization | reported as it results | 48.7% | own checks |
| Scan chains | 19 chains intact, as stitched | 19 of 19 (29,027 flops), shifting through the gates | own checks |
| Banned cells | none at any stage | 0 in synthesis, floorplan, placement, tree, route and final | own checks |
| Setup and hold at SS and FF, extracted with the generated rules (project's final report) | at least +10 ps; met | +20.8 ps; +3.8 ps (`dma_clk`) | final report of `lp_resize` |
| Cell area, utilization | 50% at the start | 28,140 um2, 49% | final report of `lp_resize` |
| Clock gates | enable groups of the power table | 3,163 (one ICGx4 by `eco-resize`) driving 20,472 register clock pins | own checks |
| Hold buffers inserted (tree stage + global route) | cut at cause | 13,331 + 1,631 (not cut) | `runs/rtl_repairs1.rst`, section 5 |
| Detailed route: first pass, time, peak memory | lower | 47,762; 96 min at 8 threads; 46.7 GB | `runs/rtl_repairs2.rst`, section 1 |

Every figure of this table comes from the whole run at commit 10aaef6
and the own checks and final report of `lp_resize` named above.

## Status

The frozen block is variant `base_skew` of build 9 of the repaired RTL
(`runs/rtl_repairs2.rst`, sections 7, 10 and 11): built from synthesis
with the closing repairs made after global routing, routed with 0
violations in one detailed route (2 h 24 min), then closed on the routed
database by two stages that keep every wire: 8 threshold-voltage swaps
for setup and hold (`make eco-swap`, variant `base_swap`) and 10 swaps of
clock buffers for dma_clk skew, each kept only with 12 ps of setup left at
SS (`make eco-skew`, variant `base_skew`). The routed block had no slew or
capacitance miss, so the slew ECO that the RTL before the repairs needed
is not part of the chain any more (Building and testing). The whole
`signoff` run on it (`base19`, at commit bbd86cb) gave SIGNOFF PASS for
`kite_dma`: 28 groups passed, among them slack (45 of 45: setup +15.0 ps at SS, hold +5.5 ps at FF), clocks (22 of 22: clock slew 42.3 ps at TT), electrical, goals (6 of 6), ir (1.37% on VSS, 1.23% on VDD), power (176.5 mW at TT in the workload run), routing (6 of 6), drc, lvs, gatesim, bench, mutants (survivor 98 only) and rtl; frozen, antenna, rebuilt, levels, faults and record had nothing to judge, and its 18 figures replaced the `kite_dma` rows of `runs/signoff.csv`. Every own check passes on it: `make checks` at commit
bbd86cb (RTL checks, scan shift with order, length and membership,
layout targets, floorplan, and endpoints in both modes; reports in
`build/checks`), and `make views-frozen` wrote its views to
`build/views/base_skew`.

The kit-update ECO block `eco_setup` is of the repaired RTL
(`runs/rtl_repairs2.rst`, section 12): the ECO read `base_skew`, swapped
its 15,125 banned inverters (INVx1 in R, L and SL) for INVx2, repaired
with the raised M2 to M5 capacitance (62 hold buffers added, 5 cells
resized, 4,931 frozen cells moved), routed every signal net again from its
global route (2 h 13 min in the router, 0 violations) and wrote variant
`eco`. Its extracted setup was -28.3 ps, and 7 threshold-voltage swaps on
the routed block (`eco/eco_setup.tcl`, variant `eco_setup`) took it to
+3.4 ps with no cell moved and no wire lost. The acceptance script passed:
0 banned cells, every macro and tunnel flop in place, 97.08% of the other
instances at their frozen place. The whole `signoff` run `eco20` on it (at
commit 91f530f) gave SIGNOFF PASS for `kite_dma_eco`: 29 groups
passed, among them frozen (9 of 9), slack (45 of 45: setup +3.4 ps at SS,
hold +7.3 ps at FF), clocks (22 of 22: clock slew 45.5 ps at TT), ir
(1.38%, 9.7 mV, on VSS; 1.26% on VDD), power (178.1 mW at TT in the
workload run), routing, drc and lvs, and its 18 figures replaced the
`kite_dma_eco` rows of `runs/signoff.csv`, which held those of run
`kite_dma_eco` on the ECO block of the RTL before the repairs. `make
checks-eco` passed on it (scan shift with order, length and membership,
layout targets, floorplan, endpoints in both modes; reports in
`build/checks_eco`), and `make views-eco` wrote its views to
`build/views/eco_setup`.

Release 1.0 has one pending row, `make-signoff` (locked): the blocks
above were each built and signed off by their own targets, not by one
`make signoff` from a clean checkout.

## Targets and results

The table gives each target of the specification against the measured
result of the frozen block and of the kit-update ECO block, both of the
repaired RTL, with the run that produced it.
Figures that rest on the kit's typical-only SRAM views are estimates. Power
and drop are `signoff`'s, which adds the specification's analysis figures
of the SRAM macros (32 mW in all) to their instance power (integration
notes, section 5). "Whole run" is the `signoff` run named above for each
block (`base19` at bbd86cb, `eco20` at 91f530f), both recorded in
`runs/signoff.csv`; "own checks" is `make checks` on `base_skew` at
bbd86cb and `make checks-eco` on `eco_setup` at 91f530f. The ECO block is
timed and extracted with the kit update's raised M2 to M5 capacitance.

| Target | Specification | Frozen block (`base_skew`, repaired RTL) | Kit-update ECO (`eco_setup`, repaired RTL) | Source |
|---|---|---|---|---|
| Transmit and receive throughput, messages of 1,000 bytes or more (workload run: 1,500 to 6,000 bytes) | at least 230.0 Gb/s | 230.0 and 230.4 Gb/s | 230.0 and 230.4 Gb/s | whole runs (bench) |
| Lookups per cycle | at least 0.998 | 1.000 | 1.000 | whole runs (bench) |
| Pass-through latency | exactly 2 link_clk cycles | 2 | 2 | whole runs (bench) |
| Lookup latency | at most 5 cycles | 4 cycles | 4 cycles | own checks (RTL) |
| Sequence update | one cycle for back-to-back packets | 1 cycle | 1 cycle | own checks (RTL) |
| Control outputs after reset | none unknown | 0 unknown bits; gate simulation passed | 0 unknown bits; gate simulation passed | own checks (RTL), whole runs (gatesim) |
| Cell instances | about 50,000 estimated; `signoff`'s size check allows 150,000 logic cells | 169,949 placed, 144,790 logic (size passed) | 170,011 placed, 144,790 logic (size passed) | whole runs |
| Setup at SS, 5% OCV, extracted | met | +15.0 ps | +3.4 ps | whole runs (slack) |
| Hold at SS, TT and FF, extracted | met | +5.5 ps (FF) | +7.3 ps (FF) | whole runs (slack) |
| Static IR drop | at most 3% per rail | 1.37% (9.6 mV) worst rail at 176.5 mW | 1.38% (9.7 mV) worst rail at 178.1 mW | whole runs (ir, power) |
| Clock slew (`clocks`) | 60 ps at TT | 42.3 ps | 45.5 ps | whole runs (clocks) |
| Data slew | at most 0.32 ns | met (electrical) | met (electrical) | whole runs (electrical) |
| Utilization | 50% at the start | 50% placed, 53.7% routed | 54.1% | own checks |
| SLVT share | at most 35% of instances | 14.6% (24,802 of 169,949) | 14.6% (24,810 of 170,011) | own checks |
| Clock skew, dma_clk and link_clk | at most 55 and 50 ps (block specification, section 8) | 52.5 and 35.3 ps | 53.1 and 37.0 ps | own checks |
| Insertion delay | at most 480 ps | 414.4, 380.0, 88.0 ps (dma, link, apb) | 422.3, 388.6, 89.1 ps | own checks |
| Scan chains | 19 chains shift intact, each with the stitcher's flops, order and length | 19 of 19 (29,027 flops), order and length as stitched | 19 of 19 (29,027 flops), order and length as stitched | own checks |
| Tunnel columns | only pass-through cells | 0 other cells | 0 other cells | own checks |
| Routing | M1 to M7, M8 and M9 for power; no violation | 0 router violations, DRC passed | 0 router violations, DRC passed | whole runs (routing, drc) |
| Banned cells after the kit update | none | 15,125 INVx1 (14,772 R, 280 SL, 73 L), no SLVT flop | 0 | count by odb on `base_skew`; ECO acceptance (a) |
| Macros and tunnel flops in place | all | | 13 macros, 1,152 tunnel flops, 0 moved | ECO acceptance (b) |
| Other instances unmoved | at least 95% | | 97.08% (163,866 of 168,797 without fill, decap and taps; 92.76% with them) | ECO acceptance (c) |
| Frozen outline, pins, pin order, logic, clock tree, M8 and M9 | unchanged | | frozen group passed (9 of 9); `signoff` counts 15,136 cells resized, 62 added, 4,931 moved, 94,408 nets routed again | ECO whole run (frozen) |

## RTL freeze

The RTL is frozen at commit f62f485 (block specification, section 13):
160,698 cells in synthesis, TRACKER_ENTRIES = 32, a die of 342.18 x 172.26 um
(58,944 um2) and a core of 339.98 x 170.1 um (57,831 um2, `signoff`'s
figure; the block specification gives 340.02 um, one site more) at 50% starting
utilization. A later change to `rtl/` needs a reason from a report, a review
item or a failing test, written in its commit message. The RTL changed once
since, at commit 698d8ae, for the four faults of the current state, each
with its failing test.

## Closed and open

Closed in release 1.0's frozen block (repaired RTL, `base_skew`,
`runs/rtl_repairs2.rst`, sections 10 and 11):

- The whole `signoff` run `base19` at commit bbd86cb: SIGNOFF PASS for
  `kite_dma` (28 groups; setup +15.0 ps at SS, hold +5.5 ps at FF, clock slew 42.3 ps at TT, drop 1.37%, 176.5 mW).
- Setup -11.6 ps at SS on 2 endpoints in the routed block's final report,
  and hold +2.9 ps: 7 cells to a faster flavour and one launch flop one
  flavour slower (`eco-swap`, made by odb), every wire kept; +15.0 and
  +4.8 ps.
- Data slew and capacitance: no miss on the routed block (SS and FF,
  `scan_mode` free), so the slew ECO of the RTL before the repairs has
  nothing to do.
- Clock skew: dma_clk's late spread at SS was 65.2 ps against a target of
  56.2 ps. `eco_skew.tcl` now keeps a swap that moves its own leaf inward
  when the latest leaves are tied, and tries the branch buffer above a
  leaf that has no flavour left: 9 leaf buffers and one branch buffer,
  56.1 ps, every wire kept; the own check reads 52.5 ps on dma_clk and
  35.3 ps on link_clk (limits 55 and 50). The wire check of the changed
  script still fails on a bad input (`make -f flow/flow.mk
  probe-skew-wires FLOW_VARIANT=base`: 11 nets lost their wires, and the
  script stopped).
- Detailed routing: 0 violations after six passes (2 h 24 min, 48.9 GB
  peak, run alone).
- Own checks and views: `make checks` passed (17 of 17 checks, the
  endpoint check in both modes among them) and `make views-frozen` wrote
  the views, both at commit bbd86cb.

Closed in release 1.0's kit-update ECO block (repaired RTL, `eco_setup`,
`runs/rtl_repairs2.rst`, section 12):

- The ECO on `base_skew` (`make eco-kit`): 15,125 banned inverters
  swapped, repairs with the raised capacitance, every signal net routed
  again (0 violations after eight passes, 2 h 13 min in the router, 47.8 GB
  peak, alone on the machine), setup -28.3 ps in the final report, then 7
  threshold-voltage swaps with no cell moved and no wire lost: +3.4 ps.
- Acceptance (3 of 3), `make checks-eco` (scan shift, layout targets,
  floorplan, endpoints in both modes) and `make views-eco`, at commit
  91f530f.
- The whole `signoff` run `eco20` at commit 91f530f: SIGNOFF PASS for
  `kite_dma_eco` (frozen 9 of 9; setup +3.4 ps at SS, hold +7.3 ps at FF,
  clock slew 45.5 ps at TT, drop 1.38% (9.7 mV), 178.1 mW).

Closed in release 1.0 of the RTL before the repairs (`runs/route_base7.rst`,
`runs/eco_kit_skew7.rst`):

- The whole runs `skew7` on that RTL's `base_skew` and `kite_dma_eco` on
  `eco_setup` gave SIGNOFF PASS, the second with the frozen group, and
  both passed their release runs at commit 39c365a.
- The kit update: banned list and raised RC made by query from the
  installed kit (`eco/kit_update.py`, its own test in CI), the ECO on the
  frozen block with a database after each step, its acceptance (3 of 3),
  its setup closed by 16 swaps with no cell moved, and its sign-off with
  the generated extraction rules (SIGNOFF PASS, setup +3.0 ps, hold +10.0
  ps at FF), the full route of the ECO taking 141 minutes.
- Fault tests (`runs/check_faults.rst`): the wire checks of `eco_skew.tcl`
  and `eco_setup.tcl` and the three acceptance items each failed on a bad
  input, and `eco_setup.tcl` stopped on a block that still held banned
  cells.
- Scan chains against the stitcher: the scan shift check now also compares
  each chain's flop order with the stitcher's database (the clock tree
  stage of the first variant) and its length with the stitcher's log. Both
  pass on `base_skew` and `eco_setup`; on a netlist in which chains 0 and
  1 traded ten flops the order check failed while the shift simulation
  alone still passed (`make -f checks/layout.mk probe-scan-order`,
  `runs/check_faults.rst`).
- CI: the placement step now runs the global placer without its timing-
  and routability-driven modes, which its checks do not judge (global
  placement 620 s to 138 s on this machine). A local `make test` with the
  synthesis and floorplan results kept took 506 s (7 of 7 steps passed);
  CI, which starts empty, adds their 7 minutes or so.

Open:

- No release run (`--release`) has been made on either block of release
  1.0 of the repaired RTL.
- `make signoff` has not been run as one command from a clean checkout
  (about 5 hours for the frozen chain, 3.5 for the kit-update ECO, 5 for
  release 1.1 and 4.5 for the three `signoff` runs, more than a session
  on this machine). On a new machine from an empty build folder, its
  first stages ran (`make cts`, then `make route`): synthesis, floorplan,
  placement and the tree stage of the frozen block passed, and on a
  machine of 47 GB without swap the route stage stops at
  `flow/scripts/check_memory.sh`, whose limit then was 76 GB (this
  machine's `/proc/meminfo` with its swap line set to 0,
  `runs/route_memory.rst`, section 1). With the present rail cuts and
  router gcells the frozen block's route stage ran to its end (build 12),
  and `make views-frozen` then built its finish, eco-swap, eco-skew and
  views stages; release 1.1's route stage also ended with no violation,
  and `make views-lp` stopped in `eco-patch-lp`, since the patch list
  `flow/patches/lp_skew.txt` names M3 shapes of the earlier routed block
  (`runs/route_memory.rst`, section 6). No `signoff` run, kit-update ECO
  or own check has run on these blocks. Before them, each step
  of `make signoff` had run on this machine with the results of the steps
  before it kept in `build/`; those `signoff` runs were made with
  `--record`, while `make signoff` runs them without it, so that they
  compare their figures with `runs/signoff.csv`, which holds the figures
  of blocks built before the present rail cuts and router gcells.
- Release 1.1's closing stages read lists written from its earlier routed
  block (`flow/patches/lp_skew.txt`, `flow/resizes/lp_skew_patch.txt`);
  a block routed again can need them written again from its own sign-off
  run.
- The integration notes were read again against the three blocks of the
  repaired RTL, section by section; the pin and strap geometry of their
  section 5 was not measured again on the new databases (the grid script
  has changed since only in its M1 to M2 cuts, and `signoff`'s grid group
  passed on each).
- `eco_vt.tcl` and `eco_slew.tcl` (`make eco-vt`, `make eco-slew`) closed
  the frozen block of the RTL before the repairs, at commit b57279d; the
  frozen block of the repaired RTL needs neither, and they are outside
  the chain of `make signoff`. `eco_vt.tcl` leaves the nets of its
  swapped cells without wires (68 nets in that `base_vt`) and has no wire
  check; `eco-swap` replaced it in the chain.
- The kit-update ECO's repairs had no setup margin and extracted parasitics
  only on unchanged nets; the full route then cost 29.0 ps (+0.7 to -28.3
  ps), and the block needed 7 setup swaps after routing. The ECO block's
  setup margin is +3.4 ps, in the project's final report and in its whole
  `signoff` run, and its dma_clk skew 53.1 ps against 55.
- The detailed router held 46.7 to 48.9 GB resident with up to 30 GB in
  swap on the blocks above. With the sparse rail cuts alone it still
  reached 46.4 GB (build 11, stopped at its second pass); with the
  coarser gcells as well, build 12's route ended with no violation after
  eight passes (67,090, 8,996, 7,867, 179, 6, 3, 3, 0; build 9 had
  58,609, 8,175 and 5,596 after its first three) in 2 h 32 min, with a
  peak of 26.7 GB resident and no swap in use (`runs/route_memory.rst`,
  section 6). An ECO's route of the whole block took 2 to 2.5 hours
  before these changes and has not been timed on the coarser gcells.
- The block has about three times the estimated 50,000 cells (block
  specification, section 2.8).
- A lost RESTART packet can go undetected (review table, M1).
- Icarus cannot parse parts of the RTL, so the four-state reset check
  simulates Yosys's read_slang elaboration in Icarus rather than the RTL.
  Run on the RTL itself (`python3 scripts/checks/xcheck.py --frontend
  icarus`, 2026-12-24), Icarus 13.0 stopped at the first assignment pattern
  with member names (`rtl/kite_tx_mover.sv`, line 623) and the check
  failed, as it must when it cannot run.

Closed in release 1.1 (repaired RTL, `lp_resize`, `runs/rtl_repairs2.rst`):

- Setup -5.3 ps at SS and hold -3.5 ps at FF in the routed block's final
  report: 2 cells to SLVT and 6 launch flops one flavour slower
  (`eco-swap`), every wire kept; final report +20.8 and +3.8 ps.
- dma_clk skew, 61.5 ps against 55 ps in the own check on `lp_swap`, since
  the routed clock wires spread the leaves that global route had balanced
  to 51.9 ps on estimates: 13 leaf buffers L to R (`eco-skew`), 54.5 ps,
  with setup kept at +20.8 ps (49.5 ps after the gate resize below).
- One M3.S.6 marker of `signoff`'s drc (two M3 via enclosures of different
  nets 19.7 nm apart corner to corner): one M3 patch (`eco-patch`), and
  `signoff run --only drc` passed on `lp_skew_patch`.
- Clock slew at TT, 62.3 ps against 60 ps on the leaf of one ICGx3 clock
  gate (whole run on `lp_skew_patch`): the gate taken to ICGx4 in place
  with every wire kept (`eco-resize`); 53.7 ps in the whole run on
  `lp_resize`, which also took dma_clk skew to 49.5 ps.

Open in release 1.1:

- The block's clock gates are ICGx3 at their leaves, and the routed
  block had one leaf over the clock slew limit at TT; the flow sizes no
  gate by its routed leaf before sign-off, so a rebuild can need the
  resize list written again from the sign-off run. `eco_resize.py` swaps
  only where fillers leave room and the pins keep their places.
- `eco_patch.py` does not read the patches that the router left on other
  nets (RECT entries of their wires), since the odb Python interface gives
  no access to their offsets; `signoff`'s drc, which ran on 126 of the
  die's 630 windows, judged the patched block.
- Hold buffers are not cut: 13,331 at the tree stage and 1,631 after
  global routing in this build, against 10,063 and 539 in release 1.0's
  frozen block, since each clock gate drives its own small leaf and shift
  and register paths cross leaves twice as often. Moving hold repair after
  the leaf balancing cut them by about a quarter in a trial at global
  route on the RTL before the repairs that was not routed
  (`runs/lp_build2.rst`, section 5); ordering chains by clock arrival and
  clocking the input-port registers early were not tried.
- The split of power by unit against release 1.0 was not measured. By
  group, the whole run `base19` on release 1.0's frozen block of the
  repaired RTL gave 176.5 mW: clock 30.6, sequential 37.7, combinational
  23.4 and macros 84.9 mW, against 19.9, 18.5, 20.8 and 84.9 mW for
  `lp_resize` above (`signoff`'s power figures of the two whole runs). The
  plan compares with the split of the first whole run on place-base4
  (block specification, sections 14 and 14.5).
- The detailed router of this build held 46.7 GB resident at 8 threads
  with swap beside it. Release 1.1 has not been built with the present
  rail cuts and router gcells.
- `make signoff-lp` has not been run as one command from a clean checkout.
  This build ran its stages from an empty build folder with 8 threads
  through the final report (`make -f flow/lp.mk finish-lp`), and the four
  closing stages, which route nothing, with 4 threads by the flow targets
  that `flow/lp.mk` calls.

## Building and testing

The project needs the tools of the machine image: Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
platform, and the `signoff` command, which is the project's sign-off.
`rumur` (Debian package) is needed only for `make model`. Detailed routing
takes the most memory: run one route at a time. With the sparse rail cuts
and the router's 1.14 um gcells the router peaked at 26.2 GB over the
first three passes of trial drt-gcell2 (`runs/route_memory.rst`), against
45.4 GB in the first pass on global routing's gcells; that trial did not
reach the end of its route. `flow/scripts/check_memory.sh` stops
the route stage before the router starts when memory and swap together are
under 42 GB.

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants through `signoff`, lint, the reference model's self-test and the kit-update test beside the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the top-level testbench, every run |
| `make model` | both Murphi models and the negative check (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; each stage reruns only when the content of its inputs changed |
| `make eco-swap` | the closing setup and hold ECO on the routed block by threshold-voltage swaps made by odb, every wire kept, variant `base_swap` |
| `make eco-skew` | the closing clock skew ECO on `base_swap` by threshold-voltage swaps of leaf and branch buffers, each kept with 12 ps of setup, every wire kept, variant `base_skew`, the frozen block |
| `make eco-vt`, `make eco-slew` | the closing setup and slew ECOs of the frozen block of the RTL before the repairs (variants `base_vt` and `base_slew`, run at commit b57279d); not part of `make signoff` |
| `make eco-hold` | the closing ECO with buffers, repairs and a second full detailed route, variant `base_hold`; not part of `make signoff` |
| `make eco-kit` | the kit-update ECO on the frozen block (`eco/eco.mk`: variant `eco`, then the setup swaps, variant `eco_setup`) and its acceptance |
| `make checks-eco` | the layout checks (scan shift, layout targets, floorplan) on the ECO block, into `build/checks_eco` |
| `make views` | GDS, netlist, SPEF, SDC, abstract LEF and Liberty at each corner (one OpenROAD run a corner) of both blocks: `make views-frozen` into `build/views/base_skew`, `make views-eco` (after the kit-update ECO) into `build/views/eco_setup` |
| `make checks` | the project's own checks: reset X-check, lookup latency, sequence update, scan shift, layout targets, the floorplan check and the endpoint check of both SDC files on the routed block |
| `make -f checks/layout.mk probe-endpoints ODB=...` | the fault test of the endpoint check: the shift SDC with `scan_en` held at 1 must fail it |
| `make signoff` | every level from a clean checkout: the frozen block's views, its whole `signoff` run and the own checks (`make signoff-frozen`), then the kit-update ECO, its acceptance, its views, its whole `signoff` run and `make checks-eco` (`make signoff-eco`), then release 1.1 (`make signoff-lp`); a block that fails does not stop the next, except that no ECO block is built on a frozen block that failed to build, and make fails if any step failed; the three `signoff` runs compare their figures with `runs/signoff.csv` |
| `make synth-lp`, `floorplan-lp`, `place-lp`, `cts-lp`, `route-lp`, `finish-lp` | release 1.1: the stages of the clock-gated block, variant `lp` (`flow/lp.mk`, `flow/config_lp.mk`), each rerun only when the content of its inputs changed |
| `make eco-swap-lp`, `eco-skew-lp`, `eco-patch-lp`, `eco-resize-lp` | release 1.1: the closing stages on the routed `lp`, each keeping every wire: threshold-voltage swaps for setup and hold (`flow/scripts/eco_swap.tcl`, variant `lp_swap`), clock leaf swaps for skew with 12 ps of setup kept (`flow/scripts/eco_skew.tcl`, variant `lp_skew`), the metal patches of `flow/patches/lp_skew.txt` (`flow/scripts/eco_patch.py`, variant `lp_skew_patch`), and the cells of `flow/resizes/lp_skew_patch.txt` one size up in place (`flow/scripts/eco_resize.py`, variant `lp_resize`, the block handed off) |
| `make eco-lp`, `make eco-gate-lp` | the closing ECO round and the clock gate ECO of the release 1.1 of commit 1ecbc5c (variants `lp_eco` and `lp_eco_gate`, every signal net routed again); not part of `make signoff-lp` |
| `make views-lp`, `make checks-lp` | release 1.1: the views of `lp_resize` into `build/views/lp_resize` (one OpenROAD run a corner), and its own checks (scan shift, layout targets, floorplan, endpoints, no banned cell at any stage, gates on `scan_en`) into `build/checks_lp` |
| `make signoff-lp` | release 1.1: the block from synthesis through the four closing stages and its views, then its whole `signoff` run (`signoff/kite_dma_lp.toml`, on `lp_resize`) and `make checks-lp` side by side |
| `make -f flow/lp.mk trial-grt TRIAL=name TRIAL_ENV="VAR=value"` | a trial of the tree stage and global route on a copy of the placed `lp` block; run it only when no stage of `lp` is running, since it dates `lp`'s results |
| `make -f flow/flow.mk probe-skew-wires`, `make -f eco/eco.mk probe-acceptance`, `probe-setup-wires` | the fault tests of the ECO checks (`runs/check_faults.rst`) |
| `make -f flow/flow.mk probe-patch FLOW_VARIANT=lp PATCH_BASE=lp_skew` | the fault test of `eco_patch.py`: an anchor off its net, an overlap and a spacing under the layer's must each stop it (`runs/rtl_repairs2.rst`, section 5) |
| `make -f flow/flow.mk probe-resize FLOW_VARIANT=lp RESIZE_BASE=lp_skew_patch RESIZE_VARIANT=lp_resize` | the fault test of `eco_resize.py`: growth over a cell, other pins, and an output pin away from its via must each stop it (`runs/rtl_repairs2.rst`, section 8) |
| `make -f flow/flow.mk probe-clkgate-moved FLOW_VARIANT=lp KITE_CONFIG=flow/config_lp.mk` | the fault test of the clock gate ECO's placement check (`runs/lp_eco1.rst`, section 8) |
| `make -f flow/flow.mk check-stages` | the floorplan check on the database of every stage |
| `make cases` | regenerates the testbench inputs in `tests/cases` from the reference model |

The test command is `make test`, which `.ci/run` calls.

## Documents

The block specification (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
review table (`doc/design_review.rst`). Runs are recorded in `runs/`, with
their table in `runs/runs.rst`.
