# Boerne-HPU

Boerne-HPU is the hit decoder and per-pixel calibration unit of a photon-counting timing detector readout chip.
It takes the hits of the 64 x 64 pixel matrix on eight column-group links, calibrates each hit with its pixel's
coefficients, merges the eight streams in time order and joins hits that touch in space and time into clusters.
Each cluster leaves as a 64-bit record with a walk-corrected time. It is one flat sky130hd block with ten SRAM
macros, clocked at 75 MHz on a regionally gated clock trunk, with an AHB-Lite port for coefficients, registers and
counters. The datasheets are in `doc/`: the specification, the interface, the integration notes for the top-level
owner and the review table.

![Routed block, run r12: met1 green, met2 orange, met3 light blue, met4 dark blue](runs/r12_routed.png)

## Targets and results

The table below holds the specification's targets against the latest measured results, with the run and commit
behind each figure. Run r12 is the last run taken to a final database and a whole sign-off run (RTL `4c1b33b`, flow
`b9879c1`, rebuilt from `76363ef`). Run r17 is the equal-path clock trunk at the clock tree stage after its repair,
on placement parasitics before routing. Runs are recorded in `runs/`, and every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit rate, member readout off | 64 Mhit/s or more | 68.93 Mhit/s | bench `+test=workload`, `cd466f4` |
| Standard cells | about 38,000 (ceiling 76,000) | 61,397 in the flow's synthesis at `SLOTS` = 16, the legal value nearest the estimate | r07, `d748ca0` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants`, `cd466f4` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | sign-off `coverage`, `cd466f4` |
| Starting utilization | 46% | 46.01% | r12, `scripts/utilization.tcl` |
| Die area | 7,405,000 um2 at most | 7,404,560 um2 (6,607.44 x 1,120.64 um), frozen in the floorplan | r12; fixed from `275df71` |
| clk_core insertion, skew, every gate open | 3.5 ns, 0.7 ns | 3.461 ns, 0.682 ns at the clock tree stage after its repair, not yet on a routed database (r12 final database, old trunk: 5.001 ns, 1.704 ns) | r17, `18190d8` |
| clk_core, one region open alone | 3.5 ns, 0.7 ns | met for every region at the clock tree stage | r17, `18190d8` |
| Region mean clk_core latency | trunk plan (3.20 ns) within 0.25 ns | 3.12 to 3.26 ns at the clock tree stage | r17, `18190d8` |
| clk_col insertion, skew | 3.0 ns, 0.6 ns | 3.115 ns, 0.554 ns at the clock tree stage: insertion missed after three attempts (r12: 4.370 ns, 2.152 ns) | r17, `18190d8` |
| Clock slew at tt_025C_1v80, port skew | 150 ps; sign-off's port skew | 368 clock pins over, worst 203.9 ps; port skew missed by one clk_core register in func and on clk_col in shift | r12 final database |
| Setup, ss_100C_1v60, func | 0 ns | -0.256 ns, 10 endpoints, TNS -1.011 ns | r12 final database |
| Hold and removal, both modes | 0 ns | met at every corner, worst +0.016 ns | r12 final database |
| Slew and capacitance | Liberty's and the constraints' limits | 2 capacitance misses on bank 5 read data pins (73.65 fF against 27.56 fF) | r12 final database |
| Routing, DRC, LVS | clean | no overflow, no routing marker, no DRC marker, LVS passes | r12 final database and GDS |
| Antenna | no net over its ratio | 34 nets after one antenna round | r12 final database |
| Idle standard-cell power | 15% of full load or less | 13.46% (8.03 mW against 59.62 mW) | r12, `scripts/idle_power.sh` |
| Gate wake-up | within two core cycles of the FIFO going non-empty | 3.93 to 4.01 core cycles from the write into an empty FIFO: missed (r12, woken from the empty flag); at most 1.15 cycles with the capture valid wake of `430ff3e` on a clock tree database, enable slack +4.54 ns or more | r12 final database; `430ff3e`; `scripts/wake_up.sh` |
| Scan shift through every chain | every chain shifts its pattern | 8 of 8 chains, 500 bits each | r12 final netlist, `scripts/scan_shift.py` |
| Control outputs after reset, four-state | none unknown | none unknown for 400 core cycles | `76363ef`, `scripts/reset_x.sh` |
| Static IR drop | 3% per rail or less | 1.17% on VPWR, 1.18% on VGND at 82.0 mW | r12 final database, sign-off `ir` |

## Status

The block is not signed off. Run r12's whole sign-off run ended `SIGNOFF OPEN`, with `antenna`, `slack`, `clocks`
and `electrical` open. Since then the flow has the equal-path clock trunk of the specification's section 9.3, a
placement density of 0.45, buffers at every SRAM output before placement, antenna rounds repeated on the detailed
route, signal wires held to 600 um, link regions woken from the capture register's valid, clock nets on met3 and
met4, and global route shares that move a quarter of met1's demand to met3 and met4. At the clock tree stage
clk_core now meets its insertion, skew and region targets (run r17), and clk_col misses its insertion limit by
0.115 ns after three attempts. No run with the new trunk has reached the detailed route yet. Run r22 (`3f9446a`) saved the first global route database with it: setup -0.513 ns, TNS -11.6 ns and hold -0.023 ns at ss_100C_1v60 on global route parasitics, after runs r18, r20 and r21 stopped in the same stage (`runs/r18_global_route_stop.rst`, `runs/r22_global_route_stage.rst`). Its antenna repair still leaves the session without global routes, and the full route that follows ends with overflow. The global route stage takes about 98 minutes, mostly in single-threaded repair and antenna rounds, so a whole `make signoff` does not yet fit in three hours. The scripted ECO stage refuses its rounds on r12's route (`runs/r16_eco_on_r12.rst`) and is not in the
chain.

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
| `make test` | the bench, every run; `tests/run_bench.sh gray_step` runs the directed Gray-step case |
| `make place`, `make tree`, `make cts` | the flow up to placement, the clock trunks, then repair in both modes |
| `make global_route`, `make route` | global routing with repair and hold sessions; detailed routing with antenna rounds |
| `make final`, `make gds`, `make views` | the final database, the GDS, and the hand-off views (abstract, Liberty, SPEF, netlist, SDC) |
| `make signoff` | everything to GDS and views, the sign-off command and the project's own scripts |
| `make measure` | utilization, clock report, idle power and wake-up |
| `make scan-shift`, `make reset-x` | the scan shift simulation on the final netlist, the four-state reset simulation |
| `make clock-report CLOCK_DB=...` | the clock targets on any placed database |
