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

**The design is not signed off.** release-1.5 (`runs/release-1.5.rst`) is
a new layout of both levels from the RTL of commit 2f8cd5b, run as the
steps of `make signoff` in a clean clone of commit b4bce38, with the
cluster's clock balance of commit f3006f6: the balance now takes its own
delay buffers out again where a spine branch overshoots, which had put
egress buffer entries up to 40 ps late (`runs/cluster-cts-7.rst`), and
the trunk drives the tile and spine branches without a stage of no length.
`vmc_tile` reads SIGNOFF PASS (29 passed; setup +70.5 ps at SS, hold
+7.4 ps at FF). `vmc_cluster` reads SIGNOFF OPEN on its `lvs` `tool:` row
alone (28 passed, run with `--record`; setup +15.9 ps at SS, hold +5.4 ps
at FF), and `make wells` stands in for that row and passes. Flat timing
passes in every mode (hold +7.1 ps at FF). The cluster's latest register
reads 557.6 ps at SS (609.9 ps in release-1.4, 589.0 ps in release-1.2);
the tile insertion stays 261.8 ps. The ECO of release-1.4
(`make cluster-eco-run`, `signoff/vmc_cluster_eco.toml`) is no longer
used by this layout; it runs at commit 08825ee.

The open items, each with its row in `signoff/pending`:

| Item | Figure | Limit | Run |
|---|---|---|---|
| Cluster LVS wells | `tool:` row: the check reads 9,760 n-wells inside the tiles without the tiles' taps; `make wells` stands in and passes (1,453 tile wells, 3,488 cluster wells) | -- | release-1.4 |
| Views against flat | not compared on release-1.5; in release-1.4, 110 of 2,623 tile-to-spine endpoints under 50 ps of hold slack at FF read up to 3.4 ps more slack on the tile's views than flat | no more slack than flat | release-1.4 |
| Port registers, flat | 5 of 13,670 outside the window at SS, worst 51.7 ps early, a lane-port head gate (release-1.4: 6, 50.1 ps) | 45 ps | release-1.5 |
| Tile port budgets | the cluster exceeds 5,015 of 10,757 tile pin budgets at SS and 6,464 of 10,793 at FF in func (release-1.4: 5,043 and 4,860) | the tile's budgets | release-1.5 |
| Tile insertion | 261.8 ps at SS, the tile laid out as in release-1.3 (best 261.2 ps in release-1.2); the tree step's estimate on the new placement is 0.6 ps later, and the ECO stage's routing takes 1.2 ps off | 200 ps | release-1.5 |
| Clock latency | latest register 557.6 ps at SS, a tile register behind gen_tile[5]; the spine's latest 548.5 ps | 450 ps | release-1.5 |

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

Every figure below comes from release-1.5 (RTL of commit 2f8cd5b, flow
of commit b4bce38), read from its sign-off reports or its own checks,
for the rows of sign-off, cluster timing, flat timing, clock latency,
insertion, port registers, tile budgets and hold buffers; the tile is laid
out as in release-1.3. The other rows give release-1.4's figures and were
not read again. Timing is with extracted parasitics.

| Target | Limit | Measured in release-1.4 | From |
|---|---|---|---|
| Tile setup at SS with 5% OCV | 904.2 ps, WNS >= 0 | +70.5 ps | tile sign-off, slack |
| Tile hold at FF | >= 0 | +7.4 ps | tile sign-off, slack |
| Cluster setup at SS | WNS >= 0 | +15.9 ps (on the tile's views) | cluster sign-off, slack |
| Cluster hold at FF | >= 0 | +5.4 ps (on the tile's views) | cluster sign-off, slack |
| Flat timing across both levels | met in all modes | met: hold +7.1 ps at FF, setup +15.5 ps at SS, in func, mbist and shift | `make flat-timing` |
| Tile port budgets | the cluster exceeds 5,015 of 10,757 tile pin budgets at SS and 6,464 of 10,793 at FF in func (release-1.4: 5,043 and 4,860) | the tile's budgets | release-1.5 |
| Tile insertion delay | at most 200 ps | 261.8 ps at SS, 218.9 at TT, 198.2 at FF (mean register arrival) | tile sign-off, clocks; `make targets` |
| Clock latency from `clk` | at most 450 ps to any register | 557.6 ps at SS (a tile register behind gen_tile[5]; spine up to 548.5 ps) | `make targets` |
| Tile clock slew | at most 60 ps at TT | 51.9 ps | tile sign-off, clocks |
| Tile port registers | within 45.2 ps of the mean | 37.2 ps at SS, none of 1,958 over | tile sign-off, clocks |
| Port registers at the cluster | within 45 ps of the mean | 5 of 13,670 outside at SS (worst 51.7 ps early) | `make port-arrivals` |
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
| Hold buffers, every stage's | under 10% of cell area | 4.77% (tile), 7.97% (spine: 7,562 from repair), 5.11% (cluster with its tiles) | `make targets` |
| Size | about 204,000 placed cells | 415,595 placed cells with the tiles' (8 x 46,196 in the tile, 46,027 in the spine) | sign-off size, `make targets` |
| Static IR drop | 1.0% tile, 2.0% cluster, 3% in all | tile VDD 0.617%, VSS 0.547%; cluster 0.66% at most; 1.28% in all | sign-off ir, `make targets` |
| Clock slew and port skew at the cluster | 60 ps, 45.2 ps | 40.4 ps, 18.9 ps | cluster sign-off, clocks |
| DRC | no marker | none in the tile or the cluster | sign-off drc |
| Power | -- | tile 194.6 mW at TT on the workload; cluster 1,567.8 mW | sign-off power |
| Sign-off | SIGNOFF PASS on both levels | tile PASS; cluster OPEN on the lvs `tool:` row alone | `signoff run` on each level |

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
