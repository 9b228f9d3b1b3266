# Cotillion-VMC

Cotillion-VMC is the FFT vector memory cluster of a 5G NR baseband DSP,
built in ASAP7 with a core clock of 1105.92 MHz. One cluster serves eight
vector DSP cores running OFDM FFTs of up to 4096 points on complex 16-bit
I/Q. It holds eight copies of the hardened tile `vmc_tile`, each with two
4096-sample buffers in 32 `fakeram7_256x32` SRAMs, a 16-lane port with an
XOR bank hash and two butterfly networks, and a spine with the AXI4-Stream
ingress and egress, the register ring and the MBIST controller.

![Cluster after detailed routing](runs/vmc_cluster_routed.png)

The picture shows the cluster of release-1.1 after detailed routing,
drawn by `flow/scripts/cluster_image.py` from its final database: the eight
hardened tiles (dark) in two rows of four, the spine between the rows with
its routed wires, the lane strips along the north and south edges and the
channels between the tiles. The tile's own picture, of the same run (equal
to tile-route-8's), is `runs/vmc_tile_routed.png`.

## Status

**The design is not signed off.** release-1.1 (`runs/release-1.1.rst`) is
one `make signoff` from a clean checkout with an empty `build/`, on the
files of commit 5b78809 (the run started on 3e1ab9e and was fast-forwarded
twice before the changed files were first read; the record says when).
In it `vmc_tile` reads SIGNOFF PASS, 29 checks passed, figure for figure
as tile-route-8, and `vmc_cluster`, on that tile's views and GDS, reads
SIGNOFF OPEN: 29 passed; open only `lvs`, a `tool:` row whose stand-in,
`make wells`, passes (setup +10.2 ps at SS, hold +3.1 ps at FF). The own checks that `signoff` does not make fail on
flat setup, the flat port-register window, the tile port budgets and both
clock-latency caps, as listed below.

Since release-1.1, the tile's views carry the tile's own derate in their
setup and hold arcs, which `write_timing_model` leaves out
(`runs/cluster-route-10.rst`), and the tile's ECO stage gives the short
paths behind `lane_rsp_ready` and `lane_rd_valid` their hold at their own
endpoints (`runs/tile-route-12.rst`). Two runs on release-1.1's databases
took them: tile-route-12, a second round of the tile's ECO stage, reads SIGNOFF PASS (29
passed; setup +49.3 ps, hold +9.7 ps), and cluster-route-12, the cluster's
ECO stage on its views and GDS, reads SIGNOFF OPEN on the same `lvs` tool row alone
(28 passed; setup +10.1 ps at SS, hold +1.2 ps at FF on the new views;
`runs/cluster-route-12.rst`). Its flat setup is -2.1 ps in place of
-13.6 ps, and the spine's hold buffers rise to 11.31% of its cell area,
over the 10% limit. No `make signoff` has run on these commits yet; the
open items below give the figures of cluster-route-12 where it ran them.

The open items, each with its row in `signoff/pending`:

| Item | Figure | Limit | Run |
|---|---|---|---|
| Cluster LVS wells | `tool:` row: the check reads 9,624 n-wells inside the tiles without the tiles' taps; `make wells` stands in and passes (1,453 tile wells, 3,488 cluster wells) | -- | release-1.1 |
| Flat timing | setup -2.1 ps at SS in func and mbist, on `lane_rd_valid[4]` into `credits_used[1]` of `gen_tile[4]`, through a lane-strip hold buffer of the old views' global route; the cluster's own timing reads +10.1 ps there, and the rest is the port budgets' reference (the spine's mean against the mean over every register); hold passes in every mode (+6.1 ps at FF); shift passes (release-1.1: -13.6 ps) | 0 | cluster-route-12 |
| Port registers, flat | 11 of 13,670 outside the window at SS, worst 51.1 ps early, all lane-port head gates of `gen_tile[2]` and `gen_tile[6]`; FF passes (release-1.1: 10) | 45 ps | cluster-route-12 |
| Tile port budgets | the cluster exceeds 5,033 of 10,913 tile pin budgets at SS and 4,781 of 11,437 at FF in func, all on inputs (release-1.1: 5,476 and 7,578) | the tile's budgets | cluster-route-12 |
| Tile insertion | 261.2 ps at SS (80.0 ps of it up to the tree roots, 46 ps in the 88 um port net); wide M5 and M6 wires at the layers' table widths took the mean 19.1 ps earlier in tile-route-11 but left the egress port registers 60 ps after it, so they stay off | 200 ps | release-1.1 |
| Clock latency | latest register 589.0 ps at SS (tile registers behind `gen_tile[4]`; spine 559.0 ps) | 450 ps | release-1.1 |
| Spine hold buffers | 11,174, 11.31% of the spine's cell area, on the views with the derate (release-1.1 on the old views: 6,345, 6.75%); tile 4.38%, cluster with its tiles 5.15% | under 10% | cluster-route-12 |

The cluster's tree now starts the spine's root delay with a wire detour,
sized at both corners from the tile's insertion at SS and FF, which the
tile views now carry (`runs/cluster-cts-6.rst`). By the flow's estimate it
brings the tiles from 16 to 12.5 ps after the spine at FF and halves the
hold buffers of the tree and global route (3,681 against 7,331), but
routed, the spine's clock comes sooner than the estimate and the tiles
stand 25 ps after it at FF, so the ECO stage adds 2,668 hold buffers, most
of them on lane inputs. The spine's hold buffers come to 6.75% (6,345 buffers; 8.27% in cluster-route-9) of its
cell area, under the 10% limit, on those views; on the views with the
tile's derate they come to 11.31% (cluster-route-12), since the derate
adds 13 to 16 ps of hold at FF to every lane input.

The RTL is frozen at commit a058eca. Since then, an RTL change needs a
reason from a report, a review or a failing test. The RTL of commit
f18819a gives the lane port one head-select register for each lane word
(setup of tile-route-5) and resets `egr_tdest` and `egr_tlast` (four-state
run). The last changes before the freeze registered the stream engines'
arming (the `lane_release` path of tile-place-4), kept the register copies
that synthesis had merged, and gave the spine 24 scan chains, since its
6,818 flops need at least 18 of 400.

## Targets and results

Every figure below comes from release-1.1 (commit 5b78809, `make signoff`
from a clean checkout), read from its sign-off reports or its own checks.
Timing is with extracted parasitics.

| Target | Limit | Measured in release-1.1 | From |
|---|---|---|---|
| Tile setup at SS with 5% OCV | 904.2 ps, WNS >= 0 | +50.05 ps | tile sign-off, slack |
| Tile hold at FF | >= 0 | +9.6 ps | tile sign-off, slack |
| Cluster setup at SS | WNS >= 0 | +10.2 ps (on the tile's views) | cluster sign-off, slack |
| Cluster hold at FF | >= 0 | +3.1 ps | cluster sign-off, slack |
| Flat timing across both levels | met in all modes | setup -13.6 ps at SS in func and mbist, on a lane input; hold met (+4.9 ps at FF); tile to spine setup +187.9 ps, hold +22.6 ps at SS and +5.5 ps at FF; shift met | `make flat-timing` |
| Tile port budgets | the cluster exceeds 5,033 of 10,913 tile pin budgets at SS and 4,781 of 11,437 at FF in func, all on inputs (release-1.1: 5,476 and 7,578) | the tile's budgets | cluster-route-12 |
| Tile insertion delay | at most 200 ps | 261.2 ps at SS, 218.2 at TT, 197.4 at FF (mean register arrival) | tile sign-off, clocks; `make targets` |
| Clock latency from `clk` | at most 450 ps to any register | 589.0 ps at SS (tile registers behind `gen_tile[4]`; spine 559.0 ps) | `make targets` |
| Tile clock slew | at most 60 ps at TT | 42.3 ps | tile sign-off, clocks |
| Tile port registers | within 45.2 ps of the mean | 23.3 ps at SS, none of 1,953 over | tile sign-off, clocks |
| Port registers at the cluster | within 45 ps of the mean | 10 of 13,670 outside at SS (worst 50.8 ps early); none at FF | `make port-arrivals` |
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
| SLVT share | at most 35% of cells | 9.2% (tile), 8.6% (spine), 9.2% (cluster with its tiles) | `make targets` |
| Scan chains | at most 400 flops | 280 chains of 98 to 324 flops | `make targets` |
| Hold buffers | under 10% of cell area | 4.38% (tile), 6.75% (spine), 4.63% (cluster with its tiles) | `make targets` |
| Size | about 204,000 placed cells | 410,242 placed cells with the tiles' (8 x 45,850 in the tile, 43,442 in the spine) | sign-off size, `make targets` |
| Static IR drop | 1.0% tile, 2.0% cluster, 3% in all | tile VDD 0.633%, VSS 0.443%; cluster VDD 0.691%, VSS 0.634%; 1.32% in all | sign-off ir, `make targets` |
| Clock slew and port skew at the cluster | 60 ps, 45.2 ps | 43.0 ps, 10.2 ps | cluster sign-off, clocks |
| DRC | no marker | none in the tile (69 of 342 windows) or the cluster (647 of 3,234 windows) | sign-off drc |
| Power | -- | tile 194.4 mW at TT on the workload; cluster 1,565 mW | sign-off power |
| Sign-off | SIGNOFF PASS on both levels | tile PASS; cluster OPEN on the lvs `tool:` row alone (see Status) | `make signoff` |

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the views and the own checks with their bad inputs, in four phases: (1) model, function and the tile flow; (2) the tile's sign-off beside the cluster flow; (3) the cluster's sign-off beside the views and the own checks; (4) the targets, which read both sign-off reports. Every phase runs even after a failure, and the target fails if any step did. `NUM_CORES` sets the flows' threads, `JOBS` and `CLUSTER_JOBS` the sign-off's, and `SIGNOFF_STEPS` (3) how many steps of a phase run side by side (5 fit in 47 GB, by the memory of cluster-route-12's sessions; not yet run so); release-1.1 ran `make signoff NUM_CORES=11 JOBS=4 CLUSTER_JOBS=12` on 15 cores, in 6 hours 28 minutes |
| `make ci` | what CI runs: model, function, tile-early and cluster-early, the function runs beside the tile flow |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: function, clocking, floorplan, power and budgets.
- `doc/interface.rst`: ports, registers and every rule that verification needs.
- `doc/design_review.rst`: review findings, fixes and the tests that cover them.
- `doc/model.rst`: the reference model.
- `doc/integration.rst`: integration notes for the chip team (pins, power, clocks, port timing, test, views, open items).
- `runs/`: the run table and a record of each run that decided something.
