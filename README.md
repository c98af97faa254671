# Boerne-HPU

Boerne-HPU is the hit decoder and per-pixel calibration unit of a photon-counting timing detector readout chip.
It takes the hits of the 64 x 64 pixel matrix on eight column-group links, calibrates each hit with its pixel's
coefficients, merges the eight streams in time order and joins hits that touch in space and time into clusters.
Each cluster leaves as a 64-bit record with a walk-corrected time. It is one flat sky130hd block with ten SRAM
macros, clocked at 75 MHz on a regionally gated clock trunk, with an AHB-Lite port for coefficients, registers and
counters. The datasheet is in `doc/`: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`) and the review table (`doc/design_review.rst`).

![Routed block, run r07: met1 green, met2 orange, met3 light blue, met4 dark blue](runs/r07_routed.png)

## Targets and results

The table below holds the specification's targets against the measured results, with the run and commit behind
each figure. Runs are recorded in `runs/`; run r07 used the RTL of commit `4c1b33b` with the flow of commit `d748ca0`
(its route stage as changed in the commit that records it). Clock figures are at ss_100C_1v60, estimated from
placement on the clock-tree database, and include the 0.14 ns of the clkbuf_8 that the constraints put on each
clock pin.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit rate, member readout off | 64 Mhit/s or more | 68.93 Mhit/s | bench `+test=workload`, `4c1b33b` |
| Standard cells | about 38,000 (ceiling 76,000) | 41,975 in generic mapping (r01); 61,397 in the flow's synthesis, at `SLOTS` = 16 (nearest the estimate) | r01 `9ed4d94`, r07 `d748ca0` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off `mutants`, `4c1b33b` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | sign-off `coverage`, `4c1b33b` |
| Starting utilization | 46% | 46.01% (`scripts/utilization.tcl`) | r07, `d748ca0` |
| clk_core insertion, skew, every gate open | 3.5 ns, 0.7 ns | 4.555 ns, 0.972 ns: missed | r07, `scripts/clock_report.tcl` |
| clk_core insertion, skew, one region open alone | 3.5 ns, 0.7 ns | 4.267 to 4.555 ns, 0.537 to 0.843 ns: missed | r07 |
| Region mean clk_core latency | within 0.25 ns of the trunk plan (2.8 ns) | 3.894 to 4.075 ns: missed | r07 |
| clk_col insertion, skew | 3.0 ns, 0.6 ns | 4.334 ns, 2.058 ns: missed | r07 |
| Setup, ss_100C_1v60, func | 0 ns | -0.678 ns (TNS -17.1 ns) after the clock tree; -1.313 ns (TNS -59.9 ns) after repair on global routes | r07 |
| Hold, func and shift | 0 ns | +0.051 ns ss, +0.013 ns ff in func after repair on global routes; +0.253 ns ss, +0.050 ns ff in shift after the clock tree | r07 |
| Global route overflow, met1 to met4 | none | none after 19 rounds | r07 |
| Detailed route violations | none | none after 25 rounds (first detailed route of r07, whose database was lost in antenna repair) | r07 |
| Antenna | no net over its ratio | 217 nets after the first detailed route, before repair | r07 |
| Idle standard-cell power | 15% of full load or less | 13.57% (7.64 mW idle, 56.27 mW in the workload's steady window), gate-level activity on the clock-tree netlist, parasitics from placement | r05, `scripts/idle_power.sh` |
| Gate wake-up | within two core cycles of the FIFO going non-empty | 1 core edge on every link, gate-level on the clock-tree netlist; enable slack +1.89 ns or more at every gate | r05, `scripts/wake_up.sh` |
| Static IR drop | 3% per rail or less | not measured (no routed database kept) | |

## Status

The block is not signed off. The RTL of every unit passes all eleven bench runs and the four-state reset
simulation, and `signoff run --only lock,design,bench,mutants,coverage` passes on commit `4c1b33b`. On the
clock-tree database of run r05 the sign-off checks `size`, `structure`, `equiv`, `crossings` and `gatesim` pass
(run with a configuration that points at that database; the committed configuration points at the final
database). The flow runs synthesis, floorplan, power grid, scan insertion with eight chains, placement with the
registers of each link's regional clock in its column, the clock trunks of the trunk plan with local trees and
latency balance, repair of setup and hold in both modes, global routing with repair and antenna diodes, and
detailed routing with fill.

Global routing ends without overflow (run r07), since the link FIFO words are no longer moved into the 150 um upper
band. The first detailed route of run r07 ended with no violations after 25 rounds in 1 h 55 min, but antenna
repair after it stopped on a dont_touch clock trunk net before the database was saved; the route stage now saves
first. No routed database has been kept yet, so the final database, GDS, views, the full sign-off run and every
check that needs them (timing with extracted parasitics, electrical, routing, antennas, power, IR drop, DRC, LVS)
are open, and `signoff/pending` lists the misses measured so far. A repair stage on the routed block
(`flow/eco.tcl`, `make eco`) has been run only up to its routing step, on a global-route database; it is not yet in
the chain to the final database.

The clock trees miss their latency targets (run r07). At ss_100C_1v60 every buffer costs 0.3 ns or more, the
regional gates see the clock at 1.8 to 2.6 ns, and balance brings every region to the latest, at 3.89 to 4.08 ns
against the plan's 2.8 ns. Setup misses by 1.3 ns on global-route parasitics, on the link pipes' output registers,
the engine's hit and walk curve address registers and the slot close flags.

RTL is frozen at commit `4c1b33b`. Later RTL changes need a reason from a report, a review or a failing test.

Known weaknesses of the bench are listed with the mutant survivors they leave: the FLUSH idle count's FIFO term
(no port-level test can place the one cycle it moves), a region's idle hold that is never reset and a bank stage
that repeats an access while pending (both change only power), and the member store's same-word hold against an
AHB write (no test aims a write at the word being read out). The Gray-step check on the link FIFO's write pointer
only acts under metastability, which RTL simulation does not model, so no run shows it. The scan shift
simulation has been run on the placed netlists of commit `966dd16` only (all eight chains, 2,660 to 2,661 flops on the clk_core chains,
1,968 to 1,969 on clk_col and 110 on clk_ahb), not yet on a routed one.

## Tools

The project needs these tools on the path, with the sky130A kit at `$PDK_ROOT`:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only `SIGNOFF PASS` is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock trees, routing, timing, measurements |
| KLayout | GDS stream and the layout picture |
| Verilator 5 | the testbench and the gate-level activity for power and wake-up |
| Icarus Verilog | the scan shift and four-state reset simulations |
| Python 3, GNU make | the reference model and case generator, scripts, the build |

## Use

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the bench, the coverage check and the mutant check through `signoff`, synthesis through global placement,
the early sign-off run on the placed database and the floorplan check. From a clean clone of commit `313c558` with
an empty `HOME` it passed in about 19 minutes on this machine's 15 cores. Other targets:

| Command | Result |
|---|---|
| `make test` | builds the bench and runs every run |
| `make synth`, `make global_place`, `make place` | the flow up to that stage, databases in `build/boerne_hpu/` |
| `make tree`, `make cts` | clock trunks and local trees, then latency balance and repair in both modes |
| `make global_route`, `make route` | global and detailed routing |
| `make eco` | repair on the routed block with extracted parasitics (not yet in the chain to the final database) |
| `make final`, `make gds`, `make views` | the final database, netlist and parasitics, the GDS, and a timing view for each corner |
| `make signoff` | everything to GDS and views, the sign-off command and the project's own scripts |
| `make measure` | utilization, clock report, idle power and wake-up |
| `make scan-shift`, `make reset-x` | the scan shift simulation on the final netlist, the four-state reset simulation |
| `make image` | the picture of the placed block |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |
