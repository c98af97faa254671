# Boerne-HPU

Boerne-HPU is the hit decoder and per-pixel calibration unit of a photon-counting timing detector readout chip.
It takes the hits of the 64 x 64 pixel matrix on eight column-group links, calibrates each hit with its pixel's
coefficients, merges the eight streams in time order and joins hits that touch in space and time into clusters.
Each cluster leaves as a 64-bit record with a walk-corrected time. It is one flat sky130hd block with ten SRAM
macros, clocked at 75 MHz on a regionally gated clock trunk, with an AHB-Lite port for coefficients, registers and
counters. The datasheet is in `doc/`: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`) and the review table (`doc/design_review.rst`).

![Routed block, run r11: met1 green, met2 orange, met3 light blue, met4 dark blue](runs/r11_routed.png)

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
(`runs/r11_macro_buffers.rst`). Rows that name r10 or r07 were not measured again on r11. Clock figures are at
ss_100C_1v60 on the final database with its extracted parasitics, and include the 0.14 ns of the clkbuf_8 that the
constraints put on each clock pin.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit rate, member readout off | 64 Mhit/s or more | 68.93 Mhit/s | bench `+test=workload`, `4c1b33b` |
| Standard cells | about 38,000 (ceiling 76,000) | 41,975 in generic mapping (r01); 61,397 in the flow's synthesis, at `SLOTS` = 16 (nearest the estimate) | r01 `9ed4d94`, r07 `d748ca0` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off `mutants`, `4c1b33b` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | sign-off `coverage`, `4c1b33b` |
| Starting utilization | 46% | 46.01% (`scripts/utilization.tcl`) | r07, `d748ca0` |
| clk_core insertion, skew, every gate open | 3.5 ns, 0.7 ns | 4.980 ns, 1.588 ns: missed (r10: 4.965 ns, 1.559 ns) | r11 final stage of a copy of the detailed route, `b9879c1` |
| clk_core insertion, skew, one region open alone | 3.5 ns, 0.7 ns | 4.626 to 4.980 ns, 0.937 to 1.291 ns: missed | r11 final stage of a copy of the detailed route, `b9879c1` |
| Region mean clk_core latency | within 0.25 ns of the trunk plan (2.8 ns) | 3.692 to 4.352 ns: missed | r11 final stage of a copy of the detailed route, `b9879c1` |
| clk_col insertion, skew | 3.0 ns, 0.6 ns | 4.373 ns, 2.157 ns: missed (r10: 4.375 ns, 2.167 ns) | r11 final stage of a copy of the detailed route, `b9879c1` |
| Clock slew at tt_025C_1v80, port skew | 150 ps; port registers within 3% of the period or 0.5 ns of their clock's mean | 388 of 16,825 clock pins over, worst 203.9 ps; port skew in func missed on clk_core by one register (0.689 ns against 0.5 ns), in shift on clk_col (1.630 ns against 1.5 ns on 22 registers on scan paths) (sign-off `clocks`; r10: 407 pins, worst 206.3 ps, func met, shift 1.643 ns) | r11 final stage of a copy of the detailed route, `b9879c1` |
| Setup, ss_100C_1v60, func | 0 ns | -0.261 ns, 8 endpoints, TNS -0.939 ns (sign-off `slack`; r10: -0.453 ns, 7 endpoints, TNS -1.108 ns); -0.550 ns on global routes (r10: -0.623 ns) | r11 final stage of a copy of the detailed route, `b9879c1` |
| Hold and removal, func and shift | 0 ns | met at every corner in both modes, with removal and output hold (sign-off `slack`; r10: -0.021 ns tt, -0.010 ns ff on 2 scan paths) | r11 final stage of a copy of the detailed route, `b9879c1` |
| Global route overflow, met1 to met4 | none | none | r10, r11 |
| Detailed route violations, opens and shorts | none | none after 33 rounds (sign-off `routing`); r10: none after 27 rounds, and after its first antenna round 10 met2 spacing markers on a clk_core trunk tap net whose non-default rule the round had taken off | r11 final stage of a copy of the detailed route, `b9879c1`; r10 |
| DRC, the kit's deck on the GDS | no marker | no marker (sign-off `drc`, 3,461 s), LVS passes; r07's final database: 9 npc.2 markers where an `and2_0` abutted another cell | r10 final stage of the detailed route, GDS |
| Antenna | no net over its ratio | 215 nets before the route stage's antenna round (sign-off `antenna`; worst side-area ratio 18,733 against 400 on met3, at an SRAM chip-select pin); r10: 224 before the first round, 32 after it | r11 final stage of a copy of the detailed route, `b9879c1`; r10 |
| Idle standard-cell power | 15% of full load or less | 13.09% (7.58 mW idle, 57.91 mW in the workload's steady window), gate-level activity on the final netlist with flops switching 1 ns after their clock, extracted parasitics | r07 final database, `scripts/idle_power.sh` of `40206a8` |
| Gate wake-up | within two core cycles of the FIFO going non-empty | 1 core edge on every link, gate-level on the final netlist; enable slack +4.26 ns or more at every gate, extracted parasitics | r07 final database, `scripts/wake_up.sh` of `40206a8` |
| Scan shift through every chain | every chain shifts its pattern | 8 of 8 chains, 500 bits each (16,825 flops) | r11 final stage of a copy of the detailed route, `b9879c1`, netlist; r10 and r07 final netlists; `scripts/scan_shift.py` |
| Control outputs after reset, four-state | none unknown | none unknown for 400 core cycles (`scripts/reset_x.sh`, RTL) | `4c1b33b` |
| Slew and capacitance | Liberty's and the constraints' limits | no slew miss; 6 capacitance misses on SRAM read data pins of port 1 (108.4 fF against 27.6 fF) at ss_100C_1v60 (sign-off `electrical`; r10: 1 and 10) | r11 final stage of a copy of the detailed route, `b9879c1` |
| Static IR drop | 3% per rail or less | 1.15% (18.4 mV) on VPWR and on VGND, at 80.9 mW of total power with the SRAMs as their Liberty states (sign-off `ir`, `power`) | r07 final database, final stage of `6f42214` |

## Status

The block is not signed off. The RTL of every unit passes all eleven bench runs and the four-state reset
simulation, and `signoff run --only lock,design,bench,mutants,coverage` passes on commit `4c1b33b`. The flow runs
synthesis, floorplan, power grid, scan insertion with eight chains, placement with the registers of each link's
regional clock in its column, the clock trunks of the trunk plan with local trees and latency balance, repair of
setup and hold in both modes, global routing with repair and antenna diodes, detailed routing with fill, the final
database with one extraction per corner, and the GDS.

Run r07 is the routed block that the final database comes from. Global routing ends without overflow and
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
final stage, so the changed antenna round is not yet tried and `make` has no final database of r11. On that copy,
sign-off found setup -0.261 ns on 8 endpoints (TNS -0.939 ns), hold, removal and output hold met at every corner in
both modes, no slew miss and 6 capacitance misses on SRAM read data pins, 215 antenna nets, 388 clock pins over the
clock slew limit (worst 203.9 ps), port skew missed on one clk_core register in func (0.689 ns) and on clk_col in
shift (1.630 ns), and routing and parasitics passing; the scan shift simulation passes on its netlist. The kit's DRC
and LVS decks were not run on r11.

The clock trees miss their latency targets. At ss_100C_1v60 every buffer costs 0.3 ns or more, the regional gates
see the clock at 1.8 to 2.6 ns, and balance brings every region towards the latest, at 3.69 to 4.35 ns on r11's
final stage against the plan's 2.8 ns. Setup misses by 0.26 ns on r11 on the merger's buffer heads to the engine's hit
register.

RTL is frozen at commit `4c1b33b`. Later RTL changes need a reason from a report, a review or a failing test.

Known weaknesses of the bench are listed with the mutant survivors they leave: the FLUSH idle count's FIFO term
(no port-level test can place the one cycle it moves), a region's idle hold that is never reset and a bank stage
that repeats an access while pending (both change only power), and the member store's same-word hold against an
AHB write (no test aims a write at the word being read out). The Gray-step check on the link FIFO's write pointer
only acts under metastability, which RTL simulation does not model, so no run shows it. The scan shift
simulation passes on the final netlists of runs r07 and r10 on all eight chains. The gate-level simulations give the clock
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
the early sign-off run on the placed database and the floorplan check. From a clean clone of commit `15abc45` with
an empty `HOME` it passed in about 28 minutes on this machine's 15 cores, beside a detailed route on fourteen threads. Other targets:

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
