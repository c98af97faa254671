# Boerne-HPU

Boerne-HPU is the hit decoder and per-pixel calibration unit of a photon-counting timing detector readout chip.
It takes the hits of the 64 x 64 pixel matrix on eight column-group links, calibrates each hit with its pixel's
coefficients, merges the eight streams in time order and joins hits that touch in space and time into clusters.
Each cluster leaves as a 64-bit record with a walk-corrected time. It is one flat sky130hd block with ten SRAM
macros, clocked at 75 MHz on a regionally gated clock trunk, with an AHB-Lite port for coefficients, registers and
counters. The datasheets are in `doc/`: the specification, the interface, the integration notes for the top-level
owner and the review table.

![Routed block, run r24: met1 green, met2 orange, met3 light blue, met4 dark blue](runs/r24_routed.png)

## Targets and results

The table holds the specification's targets against the results of run r24, the release run of version 1.0: one
`make signoff` from a clean checkout of commit `dbcaded`. Rows that name another run or commit were not measured
by it. The run is recorded in `runs/r24_release_run.rst`, and every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit rate, member readout off | 64 Mhit/s or more | 68.93 Mhit/s | `24deb1e`, sign-off `bench` (`+test=workload`); r24 read the same |
| Standard cells | about 38,000 (ceiling 76,000) | 71,240 in the flow's synthesis at `SLOTS` = 16, the legal value nearest the estimate (r40, `6393c5e`); 83,098 placed with scan, clock trees, repair buffers and diodes (r24, `dbcaded`) | r40, `6393c5e`, `build/boerne_hpu/reports/synth_cells.rpt`; r24, sign-off `placement` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `24deb1e`, sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.04% of lines, 98.25% of branches | `24deb1e`, sign-off `coverage` |
| Starting utilization | 46% | 46.9% | `24deb1e` (RTL of `6393c5e`), `scripts/check_floorplan.tcl` in the test command; r24 read 46.01% |
| Die area | 7,405,000 um2 at most | 7,404,560 um2 (6,607.44 x 1,120.64 um), frozen in the floorplan | r24, `dbcaded` |
| clk_core insertion, skew, every gate open | 3.5 ns, 0.7 ns | 3.385 ns; skew 1.066 ns by late arrivals alone: missed; at r40's clock tree stage on placement parasitics 3.599 ns and 1.000 ns by the measure of Block Specification 9.3, before the trims: missed | r24, `dbcaded`; r40, `6393c5e`; `scripts/clock_report.tcl` |
| clk_core, one region open alone | 3.5 ns, 0.7 ns | 3.330 to 3.385 ns; skew 0.841 to 1.012 ns: missed; at r40's clock tree stage 3.477 to 3.599 ns and 0.823 to 0.949 ns | r24, `dbcaded`; r40, `6393c5e` |
| Region mean clk_core latency | trunk plan (3.20 ns) within 0.25 ns | 2.603 to 3.036 ns: 3 of 12 regions within the band, 9 below it; at r40's clock tree stage 3.012 to 3.271 ns, every region within the band | r24, `dbcaded`; r40, `6393c5e` |
| clk_col insertion, skew | 3.0 ns, 0.6 ns | 2.736 ns, 0.565 ns; at r40's clock tree stage 3.175 ns and 0.827 ns: missed | r24, `dbcaded`; r40, `6393c5e` |
| Clock slew at tt_025C_1v80, port skew | 150 ps; sign-off's port skew | met in both modes | r24, `dbcaded`, sign-off `clocks` |
| Setup, every corner, both modes | 0 ns | met; worst +0.218 ns at ss_100C_1v60 in func; at the end of r40's global route stage -1.393 ns (TNS -14.3 ns) on global route parasitics | r24, `dbcaded`, sign-off `slack`; r40, `6393c5e` |
| Hold and removal, both modes | 0 ns | met at every corner; +0.100 ns in both modes at the end of r40's global route stage | r24, `dbcaded`, sign-off `slack`; r40, `6393c5e` |
| Slew and capacitance | Liberty's and the constraints' limits | 12 slew pins (worst 2.676 ns against 1.5 ns) and 2 capacitance pins (219.3 fF against 198.7 fF; an SRAM read data pin at 30.82 fF against 27.56 fF): missed | r24, `dbcaded`, sign-off `electrical` |
| Routing, DRC, LVS | clean | no routing marker, no DRC marker, LVS passes (SRAMs as black boxes) | r24, `dbcaded`, sign-off `routing`, `drc`, `lvs` |
| Antenna | no net over its ratio | 7 nets (worst 1,252.04 against 400 on met3): missed; r23 left 1 | r24, `dbcaded`, sign-off `antenna` |
| Idle standard-cell power | 15% of full load or less | 17.69% (11.63 mW against 65.75 mW) on r24's final database: missed; 14.96% (10.06 of 67.25 mW) at r40's clock tree stage on placement parasitics | r24, `dbcaded`; r40, `6393c5e`; `scripts/idle_power.sh` |
| Gate wake-up | within two core cycles of the FIFO going non-empty | 0.94 to 1.15 core cycles from the write into an empty FIFO; enable slack +3.843 ns or more | r24, `dbcaded`, `scripts/wake_up.sh` |
| Scan shift through every chain | every chain shifts its pattern | 8 of 8 chains, 500 bits each | r24, `dbcaded`, `scripts/scan_shift.py` |
| Control outputs after reset, four-state | none unknown | none unknown for 400 core cycles | r24, `dbcaded`, `scripts/reset_x.sh` |
| Static IR drop | 3% per rail or less | 1.24% on VPWR, 1.25% on VGND | r24, `dbcaded`, sign-off `ir` |

## Status

Version 1.0 is released, and the block is not signed off: run r24's verdict was `SIGNOFF FAIL`, with `antenna` and
`electrical` open and `clocks` failed only on a pending row for a miss that the run no longer has. Setup and hold at
every corner in both modes, clock slew and port skew, routing, DRC, LVS, IR drop, power, the bench, coverage,
mutants and equivalence pass, and so do clk_core insertion, clk_col, the gate wake-up, the scan chains and the reset
check. Open are clk_core skew and region means (the tree stage's wire estimate differs from the routed trunk),
antenna (7 nets), slew and capacitance (12 and 2 pins) and idle power (17.69%); `signoff/pending` gives each with its
cause, and the release notes (`doc/release_notes.rst`) with its best figure. A whole `make signoff` took
4 h 18 min (the flow 3 h 25 min, of it 92 min in the route stage). The integration notes (`doc/integration.rst`)
give the top-level owner the pins, clocks, budgets, grid and open misses.

Since run r24, the ECO stage on the routed block trims clk_core on extracted parasitics, takes the last slew and
capacitance misses, and times, repairs and judges hold in shift mode as well as func, and the route stage's antenna
rounds all keep a 10% margin (`runs/r25_trims_and_antenna_rounds.rst`). Skew is measured as the Block
Specification, section 9.3, gives it, the latest late arrival against the earliest early arrival with the common
path credited. Idle power has had three changes, measured at the clock tree stage (`runs/r29_r32_idle_power.rst`).
Commits `8518487`, `381d164`, `07b6d93` and `6393c5e` mend eight faults of release 1.0 found by directed simulation
in legal use: slots and the newest time that outlived half the time range, also while a hit waited inside the block,
in the links or in the matrix behind `link_stall`, a merger that passed words queued behind a full merger buffer, a
catch-up flag held by words that the pipe drops, a column reset whose pointer clear read as one Gray step, and a
`FLUSH` written below the running idle count (Boerne-HPU Design Review, cases FR-1 to FR-7 and FR-15 to FR-17).
Every hit carries its age, which starts from its wait behind `link_stall` and counts on from the cycle in which the
block takes it, and a hit held until it is stale leaves as a cluster of its own (Block Specification, sections 4 and
7.4). Each mend has a bench segment that failed before it, and the bench, coverage and mutants pass on commit
`24deb1e`. The bench's runs took 36.6 s of simulation together in that check. No ECO script or metal patch of an
earlier layout is kept: the ECO stage is part of the flow and runs on each new routed block.

Run r40 lays out the RTL of commit `6393c5e`, which carries all of these mends, from a clean checkout with an empty
home folder (`runs/r40_matrix_wait_layout.rst`). Commit `eef6f01` took the walk curve's pending flag off run r38's
worst path, and its global route stage read -3.811 ns before repair against r38's -6.274 ns. The global route stage
ended with no overflow, setup at -1.393 ns (TNS -14.3 ns) at ss_100C_1v60, and hold at +0.100 ns in both modes. Its
clock tree stage read clk_core 3.599 ns and 1.000 ns of skew and clk_col 3.175 ns and 0.827 ns on placement
parasitics, before the ECO stage's trims, with every region mean in its band, and idle power 14.96% (10.06 of 67.25
mW), within the limit by 0.04 points. The route stage ended its detailed route with no marker and ran three antenna
rounds (252 nets to 28, 8 and 6, in 45.3, 21.3 and 47.8 minutes), and the run was stopped in the fourth round, when
the session had to land. The ECO stage with its shift round, the final database, GDS, views and the sign-off command
have not run on these mends, so the figures of the table above are still run r24's except where a row names another
run or commit. Run r24 (commit `dbcaded`, release 1.0) is the last finished layout. The stage databases are in the
run's own clone, not in the tree.

Known weaknesses of the bench, with the mutant survivors they leave, are listed in the Boerne-HPU Design Review,
section 3 (`doc/design_review.rst`).

## Tools

The project needs these tools on the path, with the sky130A kit at `$PDK_ROOT`:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only `SIGNOFF PASS` is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock trunks, routing, timing, views, measurements |
| KLayout | GDS stream and the layout picture |
| Verilator 5 | the testbench and the gate-level activity for power and wake-up |
| Icarus Verilog | the scan shift and four-state reset simulations |
| Python 3, GNU make | the reference model and case generator, scripts, the build |

## Use

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the bench, the coverage check and the mutant check through `signoff`, synthesis through global placement,
the early sign-off run on the placed database and the floorplan check. Other targets:

| Command | Result |
|---|---|
| `make test` | the bench, every run; `tests/run_bench.sh gray_step link_up_skew spurious_step` runs the fault runs, of which `spurious_step` fails on every design and stays in as a listed miss (Boerne-HPU Design Review, section 3) |
| `make place`, `make tree`, `make cts` | the flow up to placement, the clock trunks, then repair in both modes |
| `make global_route`, `make route` | global routing with repair and hold sessions; detailed routing with antenna rounds |
| `make final`, `make gds`, `make views` | the final database, the GDS, and the hand-off views (abstract, Liberty, SPEF, netlist, SDC) |
| `make signoff` | everything to GDS and views, then the sign-off command with the project's own scripts beside it (their output in `build/measure.log`) |
| `make measure` | utilization, clock report, idle power and wake-up |
| `make scan-shift`, `make reset-x` | the scan shift simulation on the final netlist, the four-state reset simulation |
| `make clock-report CLOCK_DB=...` | the clock targets on any placed database |
| `TRUNK_MODE=estimate openroad -no_init -exit scripts/trunk_parasitics.tcl > est.log`, the same with `TRUNK_MODE=extracted` into `ext.log`, then `scripts/trunk_compare.py est.log ext.log` | the clock trunk's wire capacitance and gate arrivals on the final database, placement estimate against extraction |
