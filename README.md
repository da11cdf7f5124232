# Peniche-LLR

Peniche-LLR is the soft-read LLR generator and cross-die RS rebuild engine of a four-channel SSD controller, built in ASAP7 at 1.125 GHz. Each of four identical hardened channel partitions (`llr_part`) stores up to seven threshold-shifted re-reads of a failed codeword in its own SRAM planes, merges them into 4-bit LLRs for the LDPC decoder, and counts the corrected bits that come back so that its LLR tables can be recalibrated. The top (`peniche_llr`) holds the RS engine, which accumulates P and Q syndromes over GF(2^8) for stripes of up to 32 dies and rebuilds up to two lost codewords, and the AXI4-Lite slave. The design holds 44 SRAMs: nine in each partition and eight in the RS engine.

![placed partition](runs/llr_part/placed.png)

## Status

This is the base revision, before RTL freeze. It is **not signed off**. The RTL and testbench are complete, the testbench passes on the RTL with coverage and mutants within their bars, the partition is routed with no router violation, and the top is floorplanned and placed. Extracted timing, GDS and the full sign-off runs are still open. The open items are listed below the table.

## Targets and measured results

Figures come from the commit and run named beside them. Placement figures use ideal clocks and, at the top, the partition as a placed abstract, so they are estimates until the routed sign-off runs exist.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.125 GHz at SS, setup | partition +10.1 ps WNS after clock tree and global route; top -29.8 ps after placement (two far ready outputs, `fb0_ready` and `seq3_ready`) | `make part-global-route`, f16cb15; `make top-place`, db2ea3f |
| hold at FF | partition +5.3 ps after clock tree and global route | `make part-global-route`, f16cb15 |
| AXI4-Lite clock 562.5 MHz, synchronous | declared as a generated clock of `clk`; early sign-off clean | `make ci` (`signoff --early`), db2ea3f |
| port budgets (355, 445, 400, 480, 890 ps) | in the SDC from the mean clock arrival; early sign-off of both levels passes | `make ci`, db2ea3f |
| partition utilization 51% base, 55% final | 46.3% on the routed database (50.5% planned) | `make part-route`, f16cb15 |
| channels between partitions at most 12 um | 8.046 um | `make top-check`, db2ea3f |
| outline about 2 : 1 | die 466.668 x 231.930 um, 2.01 : 1 | `make top-check`, db2ea3f |
| routing layers M1 to M6 (partition), M1 to M7 (top) | partition detailed route on M2 to M6 with 0 violations; top not routed yet | `make part-route`, f16cb15 |
| SLVT at most 32% of cells | 7.0% partition, 7.1% top (placed) | `place.odb` of db2ea3f |
| static IR drop within 2% per rail (0.5% partition, 1.5% top) | not run | |
| seven-read retry at most 4,928 cycles, overhead at most 3,904 | 4,885 and 3,861 (16 counting lanes) | `workload` run, c5aa3fd |
| merge latency at most six cycles | 5 cycles | `scripts/checks/merge_latency.sh`, c5aa3fd |
| cells at most 52,000 (partition), 28,000 (top) | 26,921 synthesized partition cells, 12,470 top | `make part-synth`, `make top-synth`, c5aa3fd |
| testbench, coverage 90%, mutants 26 of 30 and 14 of 20 | 11 runs pass; lines 99.0%, branches 98.3%; mutants 29 of 30, control 19 of 20 | `make ci-bench`, 6607cfb |

Open: the partition's fill, GDS, views and extracted timing; the top's clock tree and routing; the full `signoff run` of both levels; the top's two far ready outputs (`fb0_ready` -29.8 ps, `seq3_ready` -23.9 ps) at placement; 18 endpoints that the top's floorplan check finds unconstrained (`scan_out[15:0]` through the partition's abstract, and the two reset synchronizers' first stages); IR drop; the final revision with the de-randomizer.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the testbench with coverage and mutants under `signoff`, the flow of `llr_part` through global placement with the floorplan check, and the early sign-off of both levels. `.ci/run` installs what it needs and calls it.

| target | what it does |
|---|---|
| `make part-place`, `make part-route`, `make part-final` | `llr_part` through placement, routing, fill and GDS |
| `make part-views` | the partition's LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make top-place` | `peniche_llr` floorplan and placement with the partition's view |
| `make signoff` | every level through `signoff run`, and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift through every chain, merge latency |

Stages rerun when the content of their inputs changes. Results go to `build/`, which may be a link to a cache folder.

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
| `scripts/` | the floorplan check and the project's own simulation checks |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
