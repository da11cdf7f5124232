# Peniche-LLR

Peniche-LLR is the soft-read LLR generator and cross-die RS rebuild engine of a four-channel SSD controller, built in ASAP7 at 1.125 GHz. Each of four identical hardened channel partitions (`llr_part`) stores up to seven threshold-shifted re-reads of a failed codeword in its own SRAM planes, merges them into 4-bit LLRs for the LDPC decoder, and counts the corrected bits that come back so that its LLR tables can be recalibrated. The top (`peniche_llr`) holds the RS engine, which accumulates P and Q syndromes over GF(2^8) for stripes of up to 32 dies and rebuilds up to two lost codewords, and the AXI4-Lite slave. The design holds 44 SRAMs: nine in each partition and eight in the RS engine.

![placed top: partitions and SRAMs in blue, cells grey, flops green](runs/peniche_llr/placed.png)

## Status

**Not released. Release 1.1 (commit 9a8d67f) remains the released state; its figures follow below.** No clean `make signoff` of a commit after it has finished all four configurations with SIGNOFF PASS.

- **Last finished layout of all four configurations: commit 67556d4** (`make signoff NUM_THREADS=8` from an empty `build/`, 01:33 to 08:12 on 2026-12-29, stopped once and resumed on the same `build/`). `llr_part` SIGNOFF PASS (setup +8.61 ps, hold +4.96 ps, 58.70 mW, `--release` PASS); `llr_part_final` SIGNOFF PASS (setup +5.47 ps, hold +6.18 ps, utilization 56.23%). Misses: `peniche_llr` fails `slack` by 1.9 ps (`u_rs.u_rebuild.q_coef[6]` into `fifo[243]`); `peniche_llr_final` fails `slack` by 75.8 ps on 262 `u_rs.u_rebuild.capture_index` paths into the rebuild FIFO; flat timing fails on both revisions with the same figures; the base's listed utilization reads 48.92% (`runs/llr_part/repairs.rst`, section "The run of 67556d4").
- **Clean runs of a72a62c** signed off neither top, on two other machines and on this one. On this machine the run's log holds the cause: the base top's finishing stage stopped with DRT-1231 (a pin without an access point) in the detailed route of its first change-order round, which called the router directly instead of through `route_with_retries`, so the base top's `final.odb`, from which the final top starts, was never written (`runs/peniche_llr/eco_route.rst`). In that run `llr_part` gave SIGNOFF PASS (28 checks: setup +8.61 ps, hold +4.96 ps, 58.70 mW). c7c01bc routes the round through `route_with_retries`, and `tests/checks/test_eco_route.py` in `make ci` fails on a change-order route outside it. On the same build resumed at c7c01bc (not a clean run), the base top's finishing stage ran through (flow report: setup -3.1 ps at SS on `u_part2/seq_ready` to `seq2_ready`, hold +9.3 ps at FF, 53 router violations after the change orders' route), and `signoff run --record` gave SIGNOFF PASS (setup +2.9 ps, hold +6.4 ps, 279.32 mW; `routing` and `drc` pass). The final partition's finishing stage in that make was stopped by the kernel for want of memory beside other runs, so the final top was not built. No clean run of c7c01bc or later has finished.
- **Run of 9bf7672** (`make signoff NUM_THREADS=8` from an empty `build/`, 2026-12-29; the working session ended before the final top finished):

| configuration (run of 9bf7672) | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `llr_part` | SIGNOFF PASS, 28 checks: setup +8.61 ps, hold +4.96 ps, 58.70 mW | SIGNOFF PASS, 29 checks |
| `peniche_llr` | SIGNOFF PASS, 30 checks: setup +5.15 ps, hold +9.01 ps, 279.23 mW | no verdict (26 checks passed, none failed, when the session ended) |
| `llr_part_final` (patched copy) | SIGNOFF PASS, 28 checks: setup +5.47 ps, hold +6.18 ps, 59.24 mW | SIGNOFF PASS, 29 checks (`lock` not applicable in the copy) |
| `peniche_llr_final` (patched copy) | not reached: global route -907.3 ps at SS on nets detoured round `u_part3` | not run |

  Own checks of the base in that run pass (four-state reset, scan shift through all 20 chains, merge latency 5 cycles, boundary slew 53.5 ps, flat timing setup +5.2 ps at SS and hold +5.6 ps at FF), except the listed utilization row (48.92%). The final revision's own checks did not run.
- **The final top's detours, mended at 93659e5.** Placement and repair estimate each wire as a straight line, and the top has no horizontal track across a partition. Nets between the north strip and the east channel were buffered along lines through `u_part3`, with some repeaters legalized into the P2/P3 channel and the next ones in the east channel; each such hop was routed round the partition's end through the east channel. The placement stage now moves every cell in a channel that connects across a partition to the partition's far side (`flow/peniche_llr/channel_hops.tcl`), and `make top-check` fails on any such connection. In a trial on the partitions of a build of 6e12842, the final top's global route read -43.6 ps at SS before repair (-487.5 ps in the run of 9bf7672), its worst path between registers had +25.5 ps, and no connection crossed a partition; the trial tops finished their flow with no violation (final top setup +5.4 ps at SS, hold +9.2 ps at FF; base top +10.0 ps and +9.0 ps) (`runs/peniche_llr/channel_hops.rst`). On those trial databases `signoff run --only slack` passes the `slack` check alone (final top setup +7.30 ps, hold +9.47 ps; base top +9.96 ps and +9.04 ps); every other check was left out, so this is no sign-off.

Open:

- `signoff/pending` lists the checks that the last measurements fail: the final top's `slack` and the final revision's flat timing, from the run of 67556d4 (the last finished final top), and the base partition's utilization (48.92%, run of 9bf7672).
- No clean run has finished after 67556d4. The base top at c7c01bc signs off on a resumed build with 2.9 ps of setup margin; the final top after 93659e5 has not been built.
- Release 1.2 needs one clean `make signoff` of one commit that passes all four configurations, flat timing and the own checks; none has finished on 93659e5 or later. On this machine a clean run takes longer than a working session: the run of a72a62c spent 3.5 hours on the base partition and reached the base top's finishing stage after 5 hours, so such a run has to be resumed on the same `build/`.
- The base top's path round can make setup worse (-11.1 to -19.9 ps in the run of 9bf7672); in the trial with the hop moves it found no path under its margins.
- The rebuild engine's credit count crosses between the north strip and the east channel three times on `two_dies_q`'s paths (-31.9 ps between registers at the base top's global route in the trial), which the repair of later stages has to close.
- The base partition's tree stage does not repeat at a fixed thread count: four clean runs with byte-identical placements and identical stamps wrote three different tree databases and finished in two courses (+2.1 and +8.9 ps at SS in the flow's report), on which the base top and the final partition are built (`runs/llr_part/repairs.rst`, section "The base partition's tree stage does not repeat").
- `make top-check` fails `unconstrained` with 2 endpoints on the placed top, not traced.
- The final partition's hold-buffer removal judges each buffer by its path's slack less the buffer's own delay; the joined net's new wire is only measured by the route and extraction after it.
- The rebuild group's offset, the early clock root of `capture_index` and the coefficient registers, and the final partition's change orders are settings of the final revision alone (`eco/final/flow.patch`); the base's stage scripts do not carry them.


**Released: 1.1. `signoff run --release` and `make signoff` (`--record`) give SIGNOFF PASS on all four configurations (`llr_part`, `peniche_llr`, `llr_part_final`, `peniche_llr_final`), and flat timing across both levels (`scripts/checks/flat_timing.sh`) passes on both revisions at SS and FF in `func` and `shift`, with every register clocked. One own-check row stays listed: the base partition's utilization (46.73%, below its band, since the outline is sized for the final revision).** Every figure below comes from one `make signoff NUM_THREADS=8` of commit 3ad23d1 in a new working copy whose `build/` began empty (02:36 to 07:25 on 2026-12-27, 4 h 49 min, exit code 2 on the listed row alone), and `signoff run --release` of each configuration on that run's databases, started as each level's `--record` run passed (`runs/peniche_llr/flat_models.rst`, section "The run of 3ad23d1").

| configuration | `signoff run --record` (make signoff) | `signoff run --release` |
|---|---|---|
| `llr_part` | SIGNOFF PASS, 28 checks: setup +8.7 ps, hold +3.1 ps, 58.6 mW | SIGNOFF PASS, 29 checks |
| `peniche_llr` | SIGNOFF PASS, 30 checks: setup +2.4 ps, hold +8.5 ps, 278.8 mW | SIGNOFF PASS, 31 checks |
| `llr_part_final` (patched copy) | SIGNOFF PASS, 28 checks: setup +2.9 ps, hold +3.7 ps, 59.2 mW, utilization 54.97% | SIGNOFF PASS, 29 checks |
| `peniche_llr_final` (patched copy) | SIGNOFF PASS, 30 checks (`frozen` among them): setup +3.7 ps, hold +9.3 ps, 281.4 mW | SIGNOFF PASS, 31 checks |

- Flat timing of the base: setup +13.8 ps at SS (`seq3_valid` into `u_part3`'s sideband clock gate), hold +3.2 ps at FF (inside `u_part2`). Release 1.0 read setup -5.2 ps.
- Flat timing of the final revision: setup +1.3 ps at SS (`rb_ready` into `u_rs.u_rebuild.fifo[247]`), hold +3.7 ps at FF (inside `u_part3`). Release 1.0 read setup -6.8 ps; the run of 9116912 -14.2 ps.
- Mean clock arrival by group, flat, at SS (FF): base all 414.9 (257.3) ps, top 422.4 (261.5), partitions 410.9, 410.9, 417.6, 418.1 (254.5, 254.5, 259.4, 259.8); final all 433.3 (268.5), top 433.7 (278.1), partitions 430.4, 430.0, 436.2, 436.6 (265.9, 265.5, 269.9, 270.3).
- Every partition input pin is within its boundary slew (worst 50.2 ps on the base, 52.9 ps on the final revision, against 60 ps). The reset, scan-shift, merge-latency and target checks pass but for the listed utilization.

What changed since release 1.0, each at a cause read on a routed top (`runs/peniche_llr/flat_models.rst`):

- Boundary slew as a contract: the partition closes and writes its views with the 60 ps input transition that the specification's port budgets give, and an own check (`scripts/checks/boundary_slew.sh`) holds every partition input pin of the routed top to it.
- The top's change orders balance its register tree against the flat mean of all register clock pins (resizes and Vt swaps), lower `clk`'s minimum input delays by the distance to that mean for hold repair, and slow leaf buffers over early port registers.
- A third round on the routed extraction (`flow/peniche_llr/eco_paths.tcl`): on the paths under their margins, nets with over 15 ps of wire go to M6 and M7, hold buffers with hold to spare are removed by a database edit, and nets near the slew limit are split. In this run it took the final top from -9.8 ps to +5.2 ps in the flow's report; the second round's mark of detoured nets changed no route here (listed below).

Weaknesses, open:

- The final top's tree stage is not repeatable in every run: in the run of 5ab1520 it mirrored one cell fewer than in three other runs on the same input, and that course ended at -960 ps after the first round. The change orders of 3ad23d1, run on that course's routed database, reach -8.4 ps in the flow's report, not closure.
- The second round's mark of detoured nets (driver reconnected inside the incremental global route) did not give the marked nets new routes in the trial or the run.
- Correlation of the 20 worst boundary paths on the final revision, model against flat: six within 3 ps; the inputs within 6.4 ps, flat the better on all but three (the contract's 60 ps input transition against at most 52.9 ps delivered); the partitions' three `ready` outputs read 11.4 to 11.8 ps better flat, not analysed.
- The partitions' clock pins stand 7.0 ps apart at SS and 5.5 ps at FF on the base's routed trunk (goal 3 ps, not met).

Earlier runs: the run of 5ab1520 repeated these partitions and base top exactly and did not complete the final top; the run of 9116912 built the final top with SIGNOFF FAIL (setup -13.0 ps, one FF slew); release 1.0 (2dec198) signed off all four configurations with flat timing missing on both revisions. Their records are in `runs/peniche_llr/flat_models.rst` and `runs/peniche_llr/flat_reference.rst`.

The base's RTL is frozen at commit c5aa3fd, with later changes whose reasons are given in the specification (`doc/spec.rst`, section RTL freeze). The final revision is the base with the patches of `eco/final/` (the de-randomizer, the top's decode of word 0x00A, and its own change orders and tree setting), built in a copy. Both revisions share one floorplan: `llr_part` has a die of 107.892 x 158.220 um (17,071 um2), and `peniche_llr` a die of 467.694 x 231.930 um (108,472 um2). Each die area is a locked goal.

## Targets and measured results

The base revision's and the final partition's figures come from `signoff run --record` of each level at commit 417cc79 on the build of `make signoff NUM_THREADS=8` of commit b26e5f9 (from an empty `build/`, 2026-12-28) whose changed stages were built again at 417cc79 on the same `build/`, so not from one clean run of one commit (`runs/signoff.csv`; `runs/llr_part/repairs.rst`, sections "The third run" and after), and from `make own-checks` and `make final-own-checks` on them; the final top's column gives its `signoff run --record` at commit 9b5e580 on the final top built at 417cc79 (the FIFO's port-register skew fails). Flow figures are in `runs/runs.csv`.

| target (specification) | base: measured | final revision: measured | run |
|---|---|---|---|
| core clock 1.125 GHz at SS, setup | partition +6.5 ps; top +9.6 ps | partition +5.4 ps; top +7.5 ps | `signoff run` |
| hold at FF (and SS, TT) | partition +6.0 ps (SS +15.0, TT +12.3); top +8.9 ps (SS +25.9, TT +17.3) | partition +4.8 ps (SS +13.3, TT +11.9); top +7.6 ps (SS +18.5, TT +14.3) | `signoff run` |
| port registers within 5% of the period (44.4 ps) of the mean clock arrival | partition 29.7 ps; top 16.0 ps | partition 34.3 ps; top 45.5 ps at SS, 48.9 ps at TT, 52.1 ps at FF (miss at 417cc79: the rebuild FIFO, 50 ps late; 25.8 / 29.0 / 31.5 ps in the trial of 4fe8de8's split offset) | `signoff run` |
| clock-pin slew at TT at most 60 ps | partition 36.3 ps; top 24.1 ps | partition 32.8 ps; top 26.5 ps | `signoff run` |
| AXI4-Lite clock 562.5 MHz, synchronous | aclk port registers within 2.2 ps of their mean; aclk's mean 36.8 ps after clk's at SS | aclk port registers within 3.8 ps of their mean; aclk's mean 15.7 ps after clk's at SS | `signoff run` |
| port budgets (355, 445, 400, 480, 890 ps) | in the SDC from the mean clock arrival; the partition's south budgets add 200 ps (sequencer, feedback) or 150 ps (LLR) for the strip; sign-off's `sdc` check passes | the same SDC; `sdc` passes at the partition, passes at the top | `signoff run` |
| boundary slew at partition inputs at most 60 ps | 49.0 ps | 46.5 ps | `scripts/checks/boundary_slew.sh` |
| flat timing across both levels | setup +11.2 ps at SS, hold +6.1 ps at FF; `shift` met; every register clocked | setup +7.5 ps at SS (`u_rs.u_rebuild.capture_index` into the rebuild FIFO), hold +6.1 ps at FF; `shift` met; every register clocked | `scripts/checks/flat_timing.sh` |
| static IR drop within 2% per rail (0.5% partition, 1.5% top) | partition 0.18% VDD, 0.18% VSS; top 0.86% VDD, 1.08% VSS | partition 0.22% VDD, 0.21% VSS; top 0.86% VDD, 1.09% VSS | `signoff run` (`runs/peniche_llr/ir.rst`) |
| routing layers M1 to M6 (partition), M1 to M7 (top) | 0 router and 0 DRC violations at both levels | partition 0 and 0; top 0 and 0 | `signoff run` |
| partition utilization 51% base, 55% final (at most 57%) | 48.95% (miss, listed: the outline is sized for the final revision) | 56.42% | `scripts/checks/targets.sh` |
| channels between partitions at most 12 um | 8.316 um | the same placements (frozen) | `scripts/checks/targets.sh`, `make final-top-frozen` |
| outline about 2 : 1 | 2.017 : 1 | the same outline (frozen) | `scripts/checks/targets.sh` |
| SLVT at most 32% of cells | partition 4.68%, top 11.14%, block 5.72% (partition counted four times) | partition 9.05%, top 10.78%, block 9.30% | `scripts/checks/targets.sh` |
| seven-read retry at most 4,928 cycles, overhead at most 3,904 | 4,885 and 3,861 (16 counting lanes) | 4,885 | `signoff run` |
| merge latency at most six cycles | 5 cycles | 5 cycles | `scripts/checks/merge_latency.sh` |
| cells at most 52,000 (partition), 28,000 (top); final partition planned 34,100 | 27,981 synthesized partition cells, 12,528 top | partition 33,541; top 12,611 | `signoff run` |
| frozen floorplan: outline, pins, SRAMs (and partitions and bumps at the top) as the base | | partition: `frozen` passes (4 of 4); top `frozen` passes (4 of 4) | `signoff` `frozen` |
| testbench, coverage 90%, mutants 85% and control 70% | partition lines 99.4%, branches 99.3%, mutants 93.3%, control 95%; top lines 99.7%, branches 99.6%, mutants 93.3%, control 95% | partition lines 99.2%, branches 98.9%, mutants 96.7%, control 100%; top lines 99.5%, branches 99.3%, mutants 93.3%, control 95% | `signoff run` |
| power | partition 58.7 mW, top 279.0 mW on the workload at TT | partition 59.2 mW; top 281.4 mW | `signoff run` |
| scan shift through all 20 chains, four-state reset | pass (scan shift on the routed netlists, four-state reset on the RTL, of both levels) | pass (`make final-own-checks` on the routed netlists and the patched RTL) | `scripts/checks/run_all.sh` |

Records: `runs/peniche_llr/flat_models.rst` (this run and the two before it: the boundary-slew contract, the clock balance against the flat mean and the top's change orders), `runs/peniche_llr/flat_reference.rst` (release 1.0: flat timing's reference, the wide clock leaves and the top's change orders), `runs/peniche_llr/budgets.rst` (the partition budgets and the port-path repeaters), `runs/peniche_llr/closure.rst` (the base top's closure), `runs/peniche_llr/final_edge.rst` (the final partition's abstract and the top's east strip), `runs/peniche_llr/channel_hops.rst` (hops across a partition: the final top's detours and their repair), `runs/peniche_llr/eco_route.rst` (the change orders' detailed route: the stop of the run of a72a62c and the violations after it), `runs/peniche_llr/clock_tree.rst`, `runs/peniche_llr/ir.rst`, `runs/llr_part/final_route.rst` and `runs/llr_part/final_frozen_check.rst`, and the layout pictures `runs/*/routed.png` and `runs/*/routed_final.png` (from the run of 3ad23d1) and `runs/*/congestion.png`. Chip integration is described in `doc/integration.rst`.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the testbench with coverage and mutants of both levels under `signoff`, the flow of `llr_part` through global placement with the floorplan check, and the early sign-off of both levels. `.ci/run` installs what it needs and calls it. The parts run side by side on 15 cores, with 6 for the partition's bench, 5 for the top's and 4 for the flow and the early runs behind it, and each `signoff run` writes to its own folder in `build/signoff/`. The core counts are fixed so that a run repeats exactly. From a clean clone with an empty `HOME`, `.ci/run` took 326 s (5.4 minutes) at commit 6df7356 beside one sign-off run, and 317 s at commit f1c9e99 on an otherwise idle machine (330 s at 7aeb863, 559 s at b568931 with the final top routing on 8 threads beside it). The final revision's `lock`, `design` and `bench` checks of both levels run beside them on 2 cores, on a copy of the commit with the patches of `eco/final/` applied (target `ci-final`), so that the patches are tested on every commit. Further targets can run beside the rest with `make ci CI_EXTRA=...`.

| target | what it does |
|---|---|
| `make part-place`, `make part-route`, `make part-final` | `llr_part` through placement, routing, fill and GDS |
| `make part-views` | the partition's LEF, Liberty (SS, TT, FF, each in a session of its own), netlist, SPEF and SDC |
| `make top-place`, `make top-final` | `peniche_llr` on the partition's routed views, through placement, clock tree, routing, fill and GDS (`TOP_EARLY=1` starts from the placed partition's abstract instead) |
| `make top-views` | the top's netlist, SPEF and SDC, for flat timing |
| `make signoff NUM_THREADS=8` | both revisions from a clean checkout to GDS, as one make with up to four recipes at once: the base partition, then the base top beside the final partition (built on the base's routed databases), then the final top; `signoff run --record` on all four configurations (the final ones in the patched copy, their rows carried into `runs/signoff.csv`) and the project's own checks on both revisions, each as soon as its inputs stand and under `nice`. A failing level does not stop the rest. It exits with 0 only when every configuration has SIGNOFF PASS or OPEN and every own check PASS or OPEN. Every stage runs on the 8 threads that its stamp holds, yet the tree stages of the base partition and of the final top have given different results from the same inputs (see Status); the run of commit f1c9e99's scripts took about 3.5 hours from the base partition's floorplan, and the run above about 5 hours from an empty `build/`, with the top's stages redone as its scripts changed. A run beside other work can run out of memory: two top finishing stages in detailed routing take about 14 GB each. |
| `make own-checks`, `make final-own-checks` | four-state reset simulation, scan shift through every chain of both final netlists, merge latency, flat timing across both levels, and the targets that `signoff` does not measure (utilization, channels, outline, SLVT share), on the base and on the final revision; each check is PASS, OPEN (every failing item listed in `signoff/pending`) or FAIL, and the target exits with 0 only when none is FAIL (`doc/spec.rst`, section "Verification and sign-off") |
| `make handoff` | the hand-off views of each level and revision under `build/handoff/NAME`: GDS, abstract LEF, Liberty at SS, TT and FF (each from a session of its own), netlist, SPEF per corner, SDC per mode, and a manifest (`doc/integration.rst`) |
| `make congestion-image LEVEL=...` | the global route's congestion map of a level, as `runs/LEVEL/congestion.png` |
| `make final-src`, `make final-synth`, `make final-bench` | the final revision: the patches of `eco/final/` applied to a copy in `build/final`, its partition synthesized, and the bench, coverage and mutants of both final levels under `signoff` |
| `make final-part`, `make final-views`, `make final-frozen` | the final partition as an ECO inside the base's routed floorplan (from `build/llr_part/final.odb`), its views, and the check that its outline, pins, SRAMs and straps equal the base's |
| `make final-top`, `make final-top-views`, `make final-top-frozen` | the final top, an ECO inside the base top's routed floorplan (its frame is copied from `build/peniche_llr/final.odb`, and a drift stops the stage) on the final partition's views, its netlist and parasitics, and the check that its partitions, SRAMs, pins and upper straps equal the base's |
| `make final-signoff-part`, `make final-signoff-top` | `signoff run --record` of the final configurations in the patched copy, and the lock check from the project's root |

The SDC sets no limit on clock-path slew beyond the Liberty's, so there is no own check for it; `signoff` judges clock slew.

Stages rerun when the content of their inputs changes. Each stage's stamp also holds the thread count it ran on, so a make with another `NUM_THREADS` than the 8 of `make signoff` builds every stage again. Results go to `build/`, which may be a link to a cache folder.

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `part/` partition units, `top/` RS engine, AXI slave and bridge, `mem/` SRAM wrappers and their simulation models, `lib/` clock gate and synchronizers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: stage scripts and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the floorplan check and the project's own checks |
| `doc/` | specification, interface and design review |
| `eco/` | the final revision's RTL, test and flow patches, applied by make to a copy, and its own stage scripts and change orders |
| `runs/` | run table, run records, sign-off figures (`signoff.csv`) and layout and congestion pictures |
