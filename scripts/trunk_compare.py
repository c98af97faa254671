#!/usr/bin/env python3
"""Compare two outputs of scripts/trunk_parasitics.tcl on one database.

    trunk_compare.py ESTIMATE_LOG EXTRACTED_LOG

Prints, for each group of trunk nets, the wire capacitance per um of
half-perimeter with each set of parasitics, the nets whose extracted wire
capacitance is furthest above the estimate, and the spread of the clock
gates' arrivals with each.  Exits non-zero when a log lacks a section or
the two logs name different nets or gates.
"""
import sys


def read(path):
    nets, sums, gates, info = {}, {}, {}, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "NET":
                nets[fields[1]] = (int(fields[3]), float(fields[4]), float(fields[5]))
            elif fields[0] == "SUM":
                sums[fields[1]] = (float(fields[3]), float(fields[6]))
            elif fields[0] == "GATE":
                gates[fields[1]] = float(fields[2])
            elif fields[0] == "INFO" and "parasitics" in line:
                info = line.strip()
    if not nets or not sums or not gates or info is None:
        sys.exit(f"{path}: no NET, SUM, GATE or INFO lines; the run did not finish")
    return nets, sums, gates


def spread(values):
    values = sorted(values)
    return values[0], values[len(values) // 2], values[-1]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    est_nets, est_sums, est_gates = read(sys.argv[1])
    ext_nets, ext_sums, ext_gates = read(sys.argv[2])
    if est_nets.keys() != ext_nets.keys() or est_gates.keys() != ext_gates.keys():
        sys.exit("the two logs name different trunk nets or gates")

    print(f"{'group':12s} {'hpwl um':>9s} {'est fF/um':>10s} {'ext fF/um':>10s} {'ext/est':>8s}")
    for group, (hpwl, cap) in est_sums.items():
        ext_cap = ext_sums[group][1]
        print(f"{group:12s} {hpwl:9.0f} {cap / hpwl:10.3f} {ext_cap / hpwl:10.3f} {ext_cap / cap:8.2f}")

    print("\nnets furthest above the estimate (extracted / estimated wire capacitance)")
    ratios = sorted(((ext_nets[n][2] / est_nets[n][2], n) for n in est_nets if est_nets[n][2] > 1.0),
                    reverse=True)
    for ratio, name in ratios[:8]:
        loads, hpwl, cap = ext_nets[name]
        print(f"  {name:28s} {loads} loads, hpwl {hpwl:7.1f} um, {est_nets[name][2]:7.1f} fF estimated, "
              f"{cap:7.1f} fF extracted, {ratio:.2f}")

    core = [g for g in est_gates if not g.startswith("column") and "ahb" not in g]
    low, mid, high = spread([est_gates[g] for g in core])
    print(f"\nclk_core gate clock arrival, estimated: {low:.3f} to {high:.3f} ns, median {mid:.3f}")
    low, mid, high = spread([ext_gates[g] for g in core])
    print(f"clk_core gate clock arrival, extracted: {low:.3f} to {high:.3f} ns, median {mid:.3f}")
    shifts = sorted((ext_gates[g] - est_gates[g], g) for g in core)
    print(f"shift, extracted less estimated: {shifts[0][0]:+.3f} ns ({shifts[0][1]}) "
          f"to {shifts[-1][0]:+.3f} ns ({shifts[-1][1]})")


if __name__ == "__main__":
    main()
