# Boerne-HPU

Boerne-HPU is the hit decoder and per-pixel calibration unit of a photon-counting timing detector readout chip.
It takes the hits of the 64 x 64 pixel matrix on eight column-group links, calibrates each hit with its pixel's
coefficients, merges the eight streams in time order and joins hits that touch in space and time into clusters.
Each cluster leaves as a 64-bit record with a walk-corrected time. It is one flat sky130hd block with ten SRAM
macros, clocked at 75 MHz on a regionally gated clock trunk, with an AHB-Lite port for coefficients, registers and
counters. The datasheets are in `doc/`: the specification, the interface, the integration notes for the top-level
owner and the review table.

![Routed block, run r23: met1 green, met2 orange, met3 light blue, met4 dark blue](runs/r23_routed.png)

## Targets and results

The table below holds the specification's targets against the latest measured results, with the run and commit
behind each figure. Run r23 (commit `de566dc`, rebuilt from the committed files) is the latest run taken to a final
database and a whole sign-off run; rows that name r12 or earlier were not measured again on it. Runs are recorded
in `runs/`, and every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit rate, member readout off | 64 Mhit/s or more | 68.93 Mhit/s | bench `+test=workload`, `cd466f4` |
| Standard cells | about 38,000 (ceiling 76,000) | 61,397 in the flow's synthesis at `SLOTS` = 16, the legal value nearest the estimate | r07, `d748ca0` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants`, `cd466f4` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | sign-off `coverage`, `cd466f4` |
| Starting utilization | 46% | 46.01% | r12, `scripts/utilization.tcl` |
| Die area | 7,405,000 um2 at most | 7,404,560 um2 (6,607.44 x 1,120.64 um), frozen in the floorplan | r12; fixed from `275df71` |
| clk_core insertion, skew, every gate open | 3.5 ns, 0.7 ns | 3.629 ns, 1.314 ns: missed (the clock tree stage read 3.461 ns, 0.682 ns on placement parasitics, r17) | r23, `de566dc` final database |
| clk_core, one region open alone | 3.5 ns, 0.7 ns | 3.613 to 3.629 ns, 1.116 to 1.299 ns: missed | r23, `de566dc` final database |
| Region mean clk_core latency | trunk plan (3.20 ns) within 0.25 ns | 2.596 to 3.216 ns: 4 of 12 regions within the band, 8 below it | r23, `de566dc` final database |
| clk_col insertion, skew | 3.0 ns, 0.6 ns | 2.711 ns, 0.546 ns | r23, `de566dc` final database |
| Clock slew at tt_025C_1v80, port skew | 150 ps; sign-off's port skew | 20 of 16,841 clock pins over, worst 153.4 ps; port skew met in both modes | r23, `de566dc`, sign-off `clocks` |
| Setup, every corner, both modes | 0 ns | met; worst +0.219 ns at ss_100C_1v60 in func | r23, `de566dc`, sign-off `slack` |
| Hold and removal, both modes | 0 ns | met at every corner | r23, `de566dc`, sign-off `slack` |
| Slew and capacitance | Liberty's and the constraints' limits | 1 slew miss, _67889_/B1 at 3.962 ns against 1.5 ns (a detoured net); no capacitance miss | r23, `de566dc`, sign-off `electrical` |
| Routing, DRC, LVS | clean | no routing marker, no DRC marker, LVS passes | r23, `de566dc`, sign-off `routing`, `drc`, `lvs` |
| Antenna | no net over its ratio | 1 net (net16173, ratio 486.54 against 400 on met1) after three antenna rounds | r23, `de566dc`, sign-off `antenna` |
| Idle standard-cell power | 15% of full load or less | 13.46% (8.03 mW against 59.62 mW) | r12, `scripts/idle_power.sh` |
| Gate wake-up | within two core cycles of the FIFO going non-empty | 3.93 to 4.01 core cycles from the write into an empty FIFO: missed (r12, woken from the empty flag); at most 1.15 cycles with the capture valid wake of `430ff3e` on a clock tree database, enable slack +4.54 ns or more | r12 final database; `430ff3e`; `scripts/wake_up.sh` |
| Scan shift through every chain | every chain shifts its pattern | 8 of 8 chains, 500 bits each | r23 final netlist, `scripts/scan_shift.py` |
| Control outputs after reset, four-state | none unknown | none unknown for 400 core cycles | `de566dc` (r23), `scripts/reset_x.sh` |
| Static IR drop | 3% per rail or less | 1.24% on VPWR, 1.25% on VGND | r23, `de566dc`, sign-off `ir` |

## Status

The block is not signed off. Run r23's whole sign-off run on its final database (commit `de566dc`) passed setup
and hold at every corner in both modes, routing, DRC, LVS, IR drop, power, the bench, coverage and mutants, and left
three checks open: `antenna` (1 net), `electrical` (1 slew pin on a net that global routing took round the engine)
and `clocks` (clock slew at tt_025C_1v80 up to 153.4 ps against 150 ps on 20 pins). On the same database clk_col
meets its insertion and skew targets, and clk_core misses insertion (3.629 ns), skew (1.314 ns) and eight of its
twelve region means, which met at the clock tree stage on placement parasitics. The route stage took 56 minutes
(r12: 2 h 48 min) and the global route sessions 85 minutes; with the sign-off command's DRC (63 minutes) a whole
`make signoff` takes about four and a half hours, against the three that the closure work aims at. The
scripted ECO stage is not in the chain: on r23's route it found no cell to change for the slew miss. The run is
recorded in `runs/r23_global_route_sessions.rst`. The run's verdict was `SIGNOFF FAIL`, because `slack` failed on a
pending row that the run had passed and `record` on main figures that had moved since r12; the row is gone and the
record is renewed.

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
