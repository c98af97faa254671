# Boerne-HPU

Boerne-HPU is the hit decoder and per-pixel calibration unit of a photon-counting timing detector readout chip.
It takes the hits of the 64 x 64 pixel matrix on eight column-group links, calibrates each hit with its pixel's
coefficients, merges the eight streams in time order and joins hits that touch in space and time into clusters.
Each cluster leaves as a 64-bit record with a walk-corrected time. It is one flat sky130hd block with ten SRAM
macros, clocked at 75 MHz on a regionally gated clock trunk, with an AHB-Lite port for coefficients, registers and
counters. The datasheet is in `doc/`: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`) and the review table (`doc/design_review.rst`).

![Routed block, run r12: met1 green, met2 orange, met3 light blue, met4 dark blue](runs/r12_routed.png)

## Targets and results

The table below holds the specification's targets against the measured results, with the run and commit behind each
figure. Runs are recorded in `runs/`. Run r10 used the RTL of commit `4c1b33b` with the flow of commits `eab1383`
and `e6e2296`; its figures come from a copy of its detailed route taken before the antenna rounds and taken through
the final stage, the GDS and the sign-off groups named in each row (`runs/r10_port_registers.rst`). Run r07 used the
same RTL with the flow of commit `d748ca0`; its final database is the detailed route without antenna repair, its
final stage was run again at commit `6f42214`, which changes register names only, and the whole recorded sign-off
run in both modes ran on it. Figures that r10 did not measure again are r07's. Run r11, a rebuild with the flow of
commits `82e3bd3`, `508771e` and `b9879c1`, was routed; like r10's, its figures come from a copy of its detailed
route taken before the antenna round and taken through the final stage and the sign-off groups named in each row
(`runs/r11_macro_buffers.rst`). Run r12 rebuilt r11's flow from the committed files of commit `76363ef` with
`make gds`, through the route stage's antenna round, the final stage and the GDS, and the whole recorded sign-off
run in both modes and the project's scripts ran on that final database (`runs/r12_final_database.rst`). Rows that
name r11, r10 or r07 were not measured again on r12. Clock figures are at
ss_100C_1v60 on the final database with its extracted parasitics, and include the 0.14 ns of the clkbuf_8 that the
constraints put on each clock pin.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit rate, member readout off | 64 Mhit/s or more | 68.93 Mhit/s | bench `+test=workload`, `4c1b33b` |
| Standard cells | about 38,000 (ceiling 76,000) | 41,975 in generic mapping (r01); 61,397 in the flow's synthesis, at `SLOTS` = 16 (nearest the estimate) | r01 `9ed4d94`, r07 `d748ca0` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off `mutants`, `4c1b33b` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | sign-off `coverage`, `4c1b33b` |
| Starting utilization | 46% | 46.01% (`scripts/utilization.tcl`) | r07, `d748ca0` |
| clk_core insertion, skew, every gate open | 3.5 ns, 0.7 ns | 5.001 ns, 1.704 ns: missed (r11: 4.980 ns, 1.588 ns) | r12 final database, flow `b9879c1` |
| clk_core insertion, skew, one region open alone | 3.5 ns, 0.7 ns | 4.623 to 5.001 ns, 1.041 to 1.418 ns: missed | r12 final database, flow `b9879c1` |
| Region mean clk_core latency | within 0.25 ns of the trunk plan (2.8 ns) | 3.601 to 4.358 ns: missed | r12 final database, flow `b9879c1` |
| clk_col insertion, skew | 3.0 ns, 0.6 ns | 4.370 ns, 2.152 ns: missed (r11: 4.373 ns, 2.157 ns) | r12 final database, flow `b9879c1` |
| Clock slew at tt_025C_1v80, port skew | 150 ps; port registers within 3% of the period or 0.5 ns of their clock's mean | 368 of 16,825 clock pins over, worst 203.9 ps; port skew in func missed on clk_core by one register (0.722 ns against 0.5 ns), in shift on clk_col (1.627 ns against 1.5 ns on 22 registers on scan paths) (sign-off `clocks`; r11 before its antenna round: 388 pins, 0.689 ns, 1.630 ns) | r12 final database, flow `b9879c1` |
| Setup, ss_100C_1v60, func | 0 ns | -0.256 ns, 10 endpoints, TNS -1.011 ns (sign-off `slack`; r11 before its antenna round: -0.261 ns, 8 endpoints, TNS -0.939 ns); -0.550 ns on global routes | r12 final database, flow `b9879c1` |
| Hold and removal, func and shift | 0 ns | met at every corner in both modes, with removal and output hold, worst +0.016 ns (sign-off `slack`; r10: -0.021 ns tt, -0.010 ns ff on 2 scan paths) | r12 final database, flow `b9879c1` |
| Global route overflow, met1 to met4 | none | none | r10, r11, r12 |
| Detailed route violations, opens and shorts | none | none after 33 rounds, and none after the antenna round's 20 rounds, with the trunk's non-default rule kept (sign-off `routing`); r10: after its first antenna round 10 met2 spacing markers on a clk_core trunk tap net whose non-default rule the round had taken off | r12 final database, flow `b9879c1`; r10 |
| DRC, the kit's deck on the GDS | no marker | no marker (sign-off `drc`, 2,678 s), LVS passes (r10: the same; r07's final database: 9 npc.2 markers where an `and2_0` abutted another cell) | r12 final database and GDS, flow `b9879c1` |
| Antenna | no net over its ratio | 34 nets after the route stage's antenna round (sign-off `antenna`; worst side-area ratio 3,973 against 400 on met3, `net23711`); 215 before it (r11, r12) | r12 final database, flow `b9879c1` |
| Idle standard-cell power | 15% of full load or less | 13.46% (8.03 mW idle, 59.62 mW in the workload's steady window), gate-level activity on the final netlist with flops switching 1 ns after their clock, extracted parasitics (r07: 13.09%) | r12 final database, `scripts/idle_power.sh` |
| Gate wake-up | within two core cycles of the FIFO going non-empty | 1 core edge on every link, gate-level on the final netlist; enable slack +4.06 ns or more at every gate, extracted parasitics (r07: the same edge count, +4.26 ns) | r12 final database, `scripts/wake_up.sh` |
| Scan shift through every chain | every chain shifts its pattern | 8 of 8 chains, 500 bits each (16,825 flops) | r12 final netlist, flow `b9879c1`; r11, r10 and r07 netlists; `scripts/scan_shift.py` |
| Control outputs after reset, four-state | none unknown | none unknown for 400 core cycles (`scripts/reset_x.sh`, RTL) | `4c1b33b`, run again at `76363ef` (r12) |
| Slew and capacitance | Liberty's and the constraints' limits | no slew miss; 2 capacitance misses on SRAM read data pins of port 1 of bank 5 (73.65 fF and 57.76 fF against 27.56 fF at ss_100C_1v60), at every corner in both modes (sign-off `electrical`; r11 before its antenna round: 0 and 6, up to 108.4 fF) | r12 final database, flow `b9879c1` |
| Static IR drop | 3% per rail or less | 1.17% (18.8 mV) on VPWR and 1.18% on VGND, at 82.0 mW of total power with the SRAMs as their Liberty states (sign-off `ir`, `power`; r07: 1.15%) | r12 final database, flow `b9879c1` |

## Status

The block is not signed off. The RTL of every unit passes all eleven bench runs and the four-state reset
simulation, and `signoff run --only lock,design,bench,mutants,coverage` passes on commit `4c1b33b`. The flow runs
synthesis, floorplan, power grid, scan insertion with eight chains, placement with the registers of each link's
regional clock in its column, the clock trunks of the trunk plan with local trees and latency balance, repair of
setup and hold in both modes, global routing with repair and antenna diodes, detailed routing with fill, the final
database with one extraction per corner, and the GDS.

Run r07 was the first routed block with a final database. Global routing ends without overflow and
detailed routing with no violations after 25 rounds (1 h 36 min on fourteen threads); its antenna rounds were
stopped once the block was saved, so the final database is the detailed route without antenna repair. The final
stage was run again on it at commit `6f42214`, which renames the registers that synthesis had named after the
record and AHB read port nets, so that all port nets keep their parasitics. The whole sign-off run in both modes,
`signoff run signoff/boerne_hpu.toml --record`, ran on that final database and its GDS in 65 minutes and ended
`SIGNOFF FAIL` with 24 checks passed, `parasitics`, `power` and `ir` among them. `antenna`, `drc` (nine npc.2
markers), `slack`, `electrical` and `clocks` stay open under `signoff/pending`, and `record` failed only on a
pending row for it that was removed during the run; it wrote `runs/signoff.csv` (`runs/r07_routing.rst`). Of the project's own scripts on it, idle power
(13.09%) and
wake-up (one edge) pass, the clock report misses every latency target, and the scan shift simulation passes on all
eight chains.

Run r08 repaired the routed block (`flow/eco.tcl`): it routed clean, but the incremental global route ended
congested and about 120 rerouted nets took detours of up to 1.7 mm, so setup fell to -16.98 ns
(`runs/r08_routed_repair.rst`). The repair stage is therefore not in the chain. Run r09 splits every clock leaf that
spans more than 150 um of wire among copies of its buffer, which took the register clock pins over 0.4 ns at
ss_100C_1v60 from 5,218 to 76 on the clock-tree database. On its detailed route, before antenna repair, sign-off
found 658 register clock pins over the 150 ps clock slew limit at tt_025C_1v80 (r07: 8,644) and setup -0.816 ns
(TNS -11.59 ns, r07: -0.964 ns and -20.47 ns), with hold misses on 32 endpoints (r07: 10); its antenna round
stopped (`runs/r09_clock_leaves.rst`).

Run r10 moves each split leaf's buffer beside its sinks, delays the clk_col port registers that come early and
the registers that miss setup after balance, repairs at the typical corner too from global routing on, swaps every
`and2_0` for an `and2_1` before routing, and repairs hold of both modes in sessions of their own after global
routing (`runs/r10_port_registers.rst`). Detailed routing ended with no violations after 27 rounds. On a copy of
its detailed route before the antenna rounds, sign-off found setup -0.453 ns on 7 endpoints (TNS -1.108 ns), hold
-0.021 ns on 2 scan paths, 1 slew and 10 capacitance misses, 407 clock pins over the clock slew limit (worst
206.3 ps), port skew met in func and missed in shift on clk_col (1.643 ns against 1.5 ns), and 224 antenna nets;
parasitics and routing pass; the kit's DRC deck finds no marker and LVS passes on its GDS. The route stage's
first antenna round left 32 antenna nets, measured by sign-off on the final stage of a copy of the block that the
round saved, but also 10 met2 spacing markers on a clk_core trunk tap net: the round takes the trunk's non-default
rule off (it had stopped global routing with GRT-0183 in r08 and r09), and wires rerouted beside the wide trunk
wires then keep only the default spacing. The second round was stopped unfinished, so no final database of r10 is
made by `make` yet.

Run r11 rebuilt the block from the committed files on a new machine (`runs/r11_macro_buffers.rst`). Up to the clock
tree stage it repeats r10's figures exactly. It buffers the SRAM outputs whose nets come over 80% of their
capacitance limit before global routing, keeps 0.15 ns of hold margin on the global routes, and puts the trunk's
non-default rule back before the antenna round's detailed routing. On its global routes, setup is -0.550 ns (TNS
-7.53 ns) and hold +0.122 ns at every corner in both modes, without overflow; 11 SRAM read data pins of port 1 still
miss their capacitance limit, because their global routes detour along the routing-cell row that straddles the
banks' upper edges. Its detailed route ended with no violations after 33 rounds in 3 h 27 min (r10: 27 rounds in 94
minutes); the slow rounds' markers lay in the merger's part of the lower band. The block was saved before the
antenna round and copied, and the route stage was stopped in that round so that sign-off could run on the copy's
final stage, so r11 did not try the changed antenna round (r12 did). On that copy,
sign-off found setup -0.261 ns on 8 endpoints (TNS -0.939 ns), hold, removal and output hold met at every corner in
both modes, no slew miss and 6 capacitance misses on SRAM read data pins, 215 antenna nets, 388 clock pins over the
clock slew limit (worst 203.9 ps), port skew missed on one clk_core register in func (0.689 ns) and on clk_col in
shift (1.630 ns), and routing and parasitics passing; the scan shift simulation passes on its netlist. The kit's DRC
and LVS decks were not run on r11.

Run r12 rebuilt the same flow from the committed files on another machine and repeated r11 to the last digit up to
the detailed route, which took 1 h 56 min there (`runs/r12_final_database.rst`). `make gds` then ran the route
stage's antenna round to its end for the first time: 477 diodes, detailed routing clean again after 20 rounds with
the trunk's non-default rule kept, and 34 antenna nets left. The whole recorded sign-off run in both modes,
`signoff run signoff/boerne_hpu.toml --record`, ran on its final database and GDS in about 50 minutes and ended
`SIGNOFF OPEN`: 25 checks passed, `drc` (2,678 s) and `lvs` among them, and the four that failed, `antenna` (34 nets),
`slack` (setup -0.256 ns), `clocks` and `electrical` (2 capacitance misses), stand under `signoff/pending`; it wrote
`runs/signoff.csv`.
The project's scripts on the same database: utilization, scan shift and the four-state reset pass; the clock
report misses every latency target (clk_core 5.001 ns, skew 1.704 ns); idle power (13.46%) and wake-up (one edge on
every link) pass.

The clock trees miss their latency targets. At ss_100C_1v60 every buffer costs 0.3 ns or more, the regional gates
see the clock at 1.8 to 2.6 ns, and balance brings every region towards the latest, at 3.60 to 4.36 ns on r12's
final database against the plan's 2.8 ns. Setup misses by 0.26 ns on r12 on the merger's buffer heads to the engine's
hit register.

Detailed routing spends most of its time in the middle of the lower band, where the engine and the merger's
pairwise compare sit at the mouth of the channel between banks 3 and 4; global routing there is at its capacity
(taking 5% of met1 from the densest windows left overflow), and the markers are met1 shorts at the pins. A trial
that places the block at a global placement density of 0.45 in place of 0.60 reached the global route stage with
4% less routing demand and setup at -0.419 ns (TNS -2.02 ns) against -0.550 ns (TNS -7.53 ns), and its detailed
route ended with no violations after 15 rounds in 42 minutes on eight threads, against r12's 33 rounds in 1 h 56 min
on fourteen. On its final stage, `signoff run --only slack,electrical,antenna,routing` found setup met (+0.206 ns),
hold missed by 0.011 ns on 3 scan paths, 2 slew and no capacitance misses, and 31 antenna nets. It is not in the
flow yet, and no whole sign-off run has judged it (`runs/r12_final_database.rst`).

RTL is frozen at commit `4c1b33b`. Later RTL changes need a reason from a report, a review or a failing test.

Known weaknesses of the bench are listed with the mutant survivors they leave: the FLUSH idle count's FIFO term
(no port-level test can place the one cycle it moves), a region's idle hold that is never reset and a bank stage
that repeats an access while pending (both change only power), and the member store's same-word hold against an
AHB write (no test aims a write at the word being read out). The Gray-step check on the link FIFO's write pointer
only acts under metastability, which RTL simulation does not model, so no run shows it. The scan shift
simulation passes on the final netlists of runs r07, r10 and r12 on all eight chains. The gate-level simulations give the clock
buffers no delay, so flops and latches switch 1 ns after their clock there; without that, flops behind a shallower
tree updated before those behind a deeper one sampled them, and the clk_core chains lost bits.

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
the early sign-off run on the placed database and the floorplan check. From a clean clone of commit `d3d8517` with
an empty `HOME` it passed in 13 minutes on this machine's 15 cores, beside a detailed route on eight threads. Other targets:

| Command | Result |
|---|---|
| `make test` | builds the bench and runs every run |
| `make synth`, `make global_place`, `make place` | the flow up to that stage, databases in `build/boerne_hpu/` |
| `make tree`, `make cts` | clock trunks and local trees, then latency balance and repair in both modes |
| `make global_route`, `make route` | global routing with repair at three corners, then hold repair of shift and functional mode in sessions of their own; detailed routing and one antenna round |
| `make eco` | repair on the routed block with parasitics extracted in a session of their own (not in the chain to the final database, see run r08) |
| `make final`, `make gds`, `make views` | the final database, netlist and parasitics, the GDS, and a timing view for each corner |
| `make signoff` | everything to GDS and views, the sign-off command and the project's own scripts |
| `make measure` | utilization, clock report, idle power and wake-up |
| `make scan-shift`, `make reset-x` | the scan shift simulation on the final netlist, the four-state reset simulation |
| `make image` | the picture of the placed block |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |
