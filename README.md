# Cotillion-VMC

Cotillion-VMC is the FFT vector memory cluster of a 5G NR baseband DSP,
built in ASAP7 with a core clock of 1105.92 MHz. One cluster serves eight
vector DSP cores running OFDM FFTs of up to 4096 points on complex 16-bit
I/Q. It holds eight copies of the hardened tile `vmc_tile`, each with two
4096-sample buffers in 32 `fakeram7_256x32` SRAMs, a 16-lane port with an
XOR bank hash and two butterfly networks, and a spine with the AXI4-Stream
ingress and egress, the register ring and the MBIST controller.

![Cluster after detailed routing](runs/vmc_cluster_routed.png)

The picture shows the cluster of release-1.4 after detailed routing,
drawn by `flow/scripts/cluster_image.py` from its final database: the eight
hardened tiles (dark) in two rows of four, the spine between the rows with
its routed wires, the lane strips along the north and south edges and the
channels between the tiles. The tile's own picture, of the same run, is
`runs/vmc_tile_routed.png`.

## Status

**The design is not signed off.** release-1.4 (`runs/release-1.4.rst`) is
an ECO on release-1.3's routed cluster (`runs/release-1.3.rst`; RTL of
commit 2f8cd5b). The tile's views now give each clock-to-output arc an
early table beside the late one that `write_timing_model` writes (commit
febac0d): the late one alone had let the cluster's hold repair and
sign-off time paths out of a tile up to 155.9 ps late at FF, which hid
release-1.3's flat hold misses. The cluster's ECO stage was run again on
release-1.3's routing with the new views (`make cluster-eco-run` at commit
08825ee; 496 hold buffers), and signed off with
`signoff/vmc_cluster_eco.toml`, the cluster's own configuration with a
frozen table against that routing. `vmc_tile`, release-1.3's layout, reads
SIGNOFF PASS (29 checks passed; setup +70.5 ps at SS, hold +7.4 ps at FF).
`vmc_cluster` reads SIGNOFF OPEN on its `lvs` `tool:` row alone (30 checks
passed, frozen among them; setup +10.3 ps at SS, hold +9.0 ps at FF), and
`make wells` stands in for that row and passes. `make signoff` from a clean
checkout of 08825ee, which lays the cluster out again from synthesis with
the new views, has not been run.

Flat timing of both levels now passes in every mode (hold +7.4 ps at FF,
setup +8.0 ps at SS); it reads the port budgets' reference register and
the ICG cells as the cluster's sign-off does (commit 08825ee). The own
checks that `signoff` does not make fail on the flat port-register window,
the tile port budgets and both clock-latency caps, as listed below. Every
hold-buffer share passes (tile 4.77%, spine 9.41%, cluster with its tiles
5.27%).

The open items, each with its row in `signoff/pending`:

| Item | Figure | Limit | Run |
|---|---|---|---|
| Cluster LVS wells | `tool:` row: the check reads 9,760 n-wells inside the tiles without the tiles' taps; `make wells` stands in and passes (1,453 tile wells, 3,488 cluster wells) | -- | release-1.4 |
| Views against flat | 110 of 2,623 tile-to-spine endpoints under 50 ps of hold slack at FF read up to 3.4 ps more slack on the tile's views than flat (each arc measured with its load lumped at the tile's pin); flat timing passes on all | no more slack than flat | release-1.4 |
| Layout run | `make signoff` from a clean checkout with the new views not run; the signed-off cluster is release-1.3's routing after the ECO | -- | -- |
| Port registers, flat | 6 of 13,670 outside the window at SS, worst 50.1 ps early, lane-port head gates; FF passes (best: 6, 49.7 ps in release-1.3) | 45 ps | release-1.4 |
| Tile port budgets | the cluster exceeds 5,043 of 10,872 tile pin budgets at SS and 4,860 of 10,861 at FF in func, all on inputs (release-1.2: 5,155 and 5,200) | the tile's budgets | release-1.4 |
| Tile insertion | 261.8 ps at SS, release-1.3's tile (best 261.2 ps in release-1.2, of which 80.0 ps up to the tree roots and 46 ps in the 88 um port net) | 200 ps | release-1.4 |
| Clock latency | latest register 609.9 ps at SS, a spine egress buffer entry behind its gated tree; tile registers up to 581.3 ps (best 589.0 ps in release-1.2) | 450 ps | release-1.4 |

The RTL is frozen at commit a058eca. Since then, an RTL change needs a
reason from a report, a review or a failing test. The RTL of commit
2f8cd5b loads the stream engines' line counters with 256 where a count of
257 to 511 is configured, so that a stream never wraps over its 256-line
buffer; the tile's `streams` and the cluster's `long_lines` bench runs
fail without it. The RTL of commit f18819a gives the lane port one
head-select register for each lane word (setup of tile-route-5) and
resets `egr_tdest` and `egr_tlast` (four-state run). The last changes
before the freeze registered the stream engines' arming (the
`lane_release` path of tile-place-4), kept the register copies that
synthesis had merged, and gave the spine 24 scan chains, since its 6,818
flops need at least 18 of 400. No ECO patch or metal change was made
for the line-count change: it was taken through a new layout run.

## Targets and results

Every figure below comes from release-1.4 (RTL of commit 2f8cd5b;
release-1.3's layout, `make signoff` from a clean checkout at commit
f45b620, with the cluster's ECO stage run again at commit 08825ee), read
from its sign-off reports or its own checks; figures of the tile alone are
release-1.3's layout, signed off again in release-1.4. Timing is with
extracted parasitics.

| Target | Limit | Measured in release-1.4 | From |
|---|---|---|---|
| Tile setup at SS with 5% OCV | 904.2 ps, WNS >= 0 | +70.5 ps | tile sign-off, slack |
| Tile hold at FF | >= 0 | +7.4 ps | tile sign-off, slack |
| Cluster setup at SS | WNS >= 0 | +10.3 ps (on the tile's views) | cluster sign-off, slack |
| Cluster hold at FF | >= 0 | +9.0 ps (on the tile's views, with early and late clock-to-output arcs) | cluster sign-off, slack |
| Flat timing across both levels | met in all modes | met: hold +7.4 ps at FF (tile to spine +13.3 ps) and +32.9 ps at SS, setup +8.0 ps at SS, in func, mbist and shift | `make flat-timing` |
| Tile port budgets | the tile's budgets | the cluster exceeds 5,043 of 10,872 tile pin budgets at SS and 4,860 of 10,861 at FF in func, all on inputs | `make tile-budgets` |
| Tile insertion delay | at most 200 ps | 261.8 ps at SS, 218.9 at TT, 198.2 at FF (mean register arrival) | tile sign-off, clocks; `make targets` |
| Clock latency from `clk` | at most 450 ps to any register | 609.9 ps at SS (a spine egress buffer entry; tile registers up to 581.3 ps) | `make targets` |
| Tile clock slew | at most 60 ps at TT | 51.9 ps | tile sign-off, clocks |
| Tile port registers | within 45.2 ps of the mean | 37.2 ps at SS, none of 1,958 over | tile sign-off, clocks |
| Port registers at the cluster | within 45 ps of the mean | 6 of 13,670 outside at SS (worst 50.1 ps early); none at FF | `make port-arrivals` |
| Stream line counts | 257 to 511 act as 256 | 256 lines sent or written for counts of 257, 300, 384 and 511, `egr_tlast` on line 255, the buffer returned after it | benches, `streams` and `long_lines` |
| Read latency | at most 7 cycles | 6 at the tile and at the cluster pins | benches, workload |
| Write readable after | at most 5 cycles | 1 | benches, workload |
| 4096-point radix-4 FFT | at most 1,614 cycles | 1,584 (cluster), 1,590 (tile) | benches, workload |
| Lane stalls during the FFT | 0 | 0 | benches, workload |
| MBIST cycles | under 10,000 | 5,151 | cluster bench, mbist |
| SRAMs tested by MBIST from the top | 256 | 256, none failing | cluster bench, mbist |
| Stuck bit located by MBIST | exactly that SRAM | passes on both levels' RTL and on the synthesized and final netlists | benches and gatesim, mbist_fault |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 96.7% (one survivor) and 100%, cluster 100% and 100% | `make function` |
| Line and branch coverage | 90% of each | tile 100% and 100%, cluster 100% and 99.4% | `make function` |
| Four-state run from X | no control output unknown after reset | passes at both levels | `make four-state` |
| Scan shift through every chain | every chain reads back | tile 32 chains, cluster 280 chains (98 to 324 flops), all read back | `make scan-shift` |
| Tile utilization | 56% | 58.7% | `make targets` |
| Outline | about 2:1; at most 34,000 um2 (tile) and 331,000 um2 (cluster) | cluster 767.2 x 415.5 um (318,808 um2, 1.85:1); tile 179.28 x 181.71 um (32,577 um2) | sign-off goals, `make targets` |
| Plain channels between tiles | at most 10 um | 9.936 um | `make targets` |
| SLVT share | at most 35% of cells | 9.7% (tile), 8.7% (spine), 9.6% (cluster with its tiles) | `make targets` |
| Scan chains | at most 400 flops | 280 chains of 98 to 324 flops | `make targets` |
| Hold buffers, every stage's | under 10% of cell area | 4.77% (tile: 4,716 from repair, 18 from the branch hold), 9.41% (spine: 9,059 from repair), 5.27% (cluster with its tiles) | `make targets` |
| Size | about 204,000 placed cells | 415,595 placed cells with the tiles' (8 x 46,196 in the tile, 46,027 in the spine) | sign-off size, `make targets` |
| Static IR drop | 1.0% tile, 2.0% cluster, 3% in all | tile VDD 0.617%, VSS 0.547%; cluster 0.66% at most; 1.28% in all | sign-off ir, `make targets` |
| Clock slew and port skew at the cluster | 60 ps, 45.2 ps | 40.4 ps, 18.9 ps | cluster sign-off, clocks |
| DRC | no marker | none in the tile or the cluster | sign-off drc |
| Power | -- | tile 194.6 mW at TT on the workload; cluster 1,567.8 mW | sign-off power |
| Sign-off | SIGNOFF PASS on both levels | tile PASS; cluster OPEN on the lvs `tool:` row alone (`make signoff-cluster-eco-run`, frozen passed: 505 cells added, 2 resized, none moved) | `make signoff-tile-run`, `make signoff-cluster-eco-run` |

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with its
built-in slang front end, Verilator 5, Icarus Verilog and Python 3 with
numpy. `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `make model` | network proof over all 245,760 supported requests, the proof failing on a wrong network order and hash, the tile transaction model's self-test and the FFT schedule |
| `make model-rtl` | the hash and network RTL against model vectors |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make tile-place` | the tile flow through detailed placement, its floorplan and scan check and its picture |
| `make tile-early` | `signoff run --early` on the placed tile |
| `make cluster-early` | the cluster's synthesis and `signoff run --early` on its netlist |
| `make cluster-place` | the tile views and the cluster flow through placement |
| `make tile-final`, `make cluster-final` | each level's flow to GDS (the cluster after the tile) |
| `make four-state`, `make scan-shift` | the four-state run of both levels' RTL, and the scan shift through every chain of both netlists |
| `make targets`, `make flat-timing`, `make port-arrivals`, `make tile-budgets`, `make wells` | the targets that `signoff` does not measure (the clock-latency caps among them), timing of both levels flat, the port registers' clock arrivals, each tile pin's budget against what the cluster gives it, and each level's n-wells against its own taps (checks/README.rst) |
| `make views` | both levels' hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode) from the final databases, and the cluster's read back (views/README.rst) |
| `make own-checks-cases` | each own check run on its bad input, which it must fail |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the views and the own checks with their bad inputs, in four phases: (1) model, function and the tile flow; (2) the tile's sign-off beside the cluster flow; (3) the cluster's sign-off beside the views and the own checks; (4) the targets, which read both sign-off reports. Every phase runs even after a failure, and the target fails if any step did. `NUM_CORES` sets the flows' threads, `JOBS` and `CLUSTER_JOBS` the sign-off's, and `SIGNOFF_STEPS` (3) how many steps of a phase run side by side; release-1.2 ran `make signoff NUM_CORES=11 JOBS=4 CLUSTER_JOBS=12 SIGNOFF_STEPS=5` on 15 cores in 4 hours 56 minutes, where five steps of phase 3 (the four sessions of `tile-budgets` among them) came within 2.5 GB of the machine's 47 GB, so one of those sessions was held for some minutes (`runs/release-1.2.rst`, section 7); release-1.3's four phases took 43, 202, 64 and 1 minutes with the same variables, and one reading of the memory in phase 3 found 4 GB of the 47 GB available (`runs/release-1.3.rst`) |
| `make cluster-eco-run`, `make signoff-cluster-eco-run` | on a build whose cluster is routed: keep that routing as the ECO's start (`make cluster-eco-start`, `build/eco/vmc_cluster_start.odb`), run the cluster's ECO stage again on it with the tile views as they stand, then fill, the final report, the GDS and the picture; then sign the result off with `signoff/vmc_cluster_eco.toml`, the cluster's own configuration with a frozen table against that start. Not part of `make signoff` |
| `make ci` | what CI runs: model, function, tile-early and cluster-early, the function runs beside the tile flow |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: function, clocking, floorplan, power and budgets.
- `doc/interface.rst`: ports, registers and every rule that verification needs.
- `doc/design_review.rst`: review findings, fixes and the tests that cover them.
- `doc/model.rst`: the reference model.
- `doc/integration.rst`: integration notes for the chip team (pins, power, clocks, port timing, test, views, open items).
- `runs/`: the run table and a record of each run that decided something.
