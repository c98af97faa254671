#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Traces the scan chains of a netlist and shifts through them
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
DOMAINS = ["clk_core", "clk_col", "clk_ahb"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;|\S")
INSTANCE = re.compile(r"\s*([\w$]+)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+((?:\\\S+\s|[^=\\])+?)\s*=\s*((?:\\\S+\s|[^;\\])+?)\s*;\s*$", re.S)
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].split()[0]
    return re.sub(r"\s+", "", text)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.alias = {}
        self.constants = set()

        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text.split("endmodule")
        if len(body) != 2:
            raise ChainError(f"{path} holds {len(body) - 1} modules, expected one flat module")

        assigns = []
        for match in STATEMENT.finditer(body[0]):
            statement = match.group(0)
            head = statement.split(None, 1)[0] if statement.strip() else ""
            if head in ("module", "input", "output", "inout", "wire", "supply0", "supply1", ";"):
                continue
            if head == "assign":
                found = ASSIGN.match(statement)
                if not found:
                    raise ChainError(f"unparsed assign: {statement.strip()[:80]}")
                assigns.append((net_name(found.group(1)), net_name(found.group(2))))
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise ChainError(f"unparsed statement: {statement.strip()[:80]}")
            cell, name, connections = found.groups()
            name = net_name(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = net_name(net)
            self.pins[name] = pins

        # Aliases from assign statements, resolved to one name each
        for target, source in assigns:
            if CONSTANT.match(source):
                self.constants.add(self.find(target))
            else:
                self.alias[self.find(target)] = self.find(source)

        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and not net.startswith("{"):
                    self.drivers[self.find(net)] = (name, pin)

    # Buffers, delay cells and inverters: A is the only input
    def single_input(self, name):
        return set(self.pins[name]) - OUTPUT_PINS == {"A"}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def input_net(self, name, pin):
        net = self.pins[name].get(pin)
        if net is None:
            raise ChainError(f"{name} ({self.cells[name]}) has no net on {pin}")
        return self.find(net)

    # The clock pin behind a register, through buffers, inverters and gates
    def clock_port(self, name, memo):
        net = self.input_net(name, "CLK")
        path = []
        while True:
            if net in memo:
                port = memo[net]
                break
            path.append(net)
            if net in DOMAINS:
                port = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"clock of {name} has no driver at {net}")
            cell = self.cells[driver[0]]
            if CLOCK_GATE.match(cell):
                net = self.input_net(driver[0], "CLK")
            elif self.single_input(driver[0]):
                net = self.input_net(driver[0], "A")
            else:
                raise ChainError(f"clock of {name} passes through {driver[0]} ({cell})")
            if len(path) > 100:
                raise ChainError(f"clock of {name} has no port within 100 cells")
        for step in path:
            memo[step] = port
        return port


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain is followed back from its scan_out through buffers and inverters
# to the Q of a scan flop, then from that flop's SCD, until scan_in is met.
def trace_chains(netlist):
    flops_total = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    chains = []
    chained = set()
    memo = {}
    for index in range(CHAINS):
        net = netlist.find(f"scan_out[{index}]")
        flops = []
        inverted = 0
        hops = 0
        while True:
            if net.startswith("scan_in["):
                if net != f"scan_in[{index}]":
                    raise ChainError(f"scan_out[{index}] traces back to {net}")
                break
            if net in netlist.constants:
                raise ChainError(f"chain {index} is tied to a constant at {net}")
            driver = netlist.drivers.get(net)
            if driver is None:
                raise ChainError(f"chain {index} has no driver at {net}")
            name, pin = driver
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                if name in chained:
                    raise ChainError(f"chain {index} meets {name} a second time")
                chained.add(name)
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = netlist.input_net(name, "SCD")
            elif netlist.single_input(name):
                inverted ^= pin == "Y"
                net = netlist.input_net(name, "A")
            else:
                raise ChainError(f"chain {index} passes through {name} ({cell})")
            hops += 1
            if hops > 4 * len(netlist.cells):
                raise ChainError(f"chain {index} does not end")
        if not flops:
            raise ChainError(f"chain {index} has no scan flop")
        domains = sorted({netlist.clock_port(name, memo) for name in flops})
        if len(domains) != 1 or domains[0] not in DOMAINS:
            raise ChainError(f"chain {index} is clocked by {', '.join(domains)}")
        chains.append((len(flops), domains[0], inverted))
    left = flops_total - chained
    if left:
        raise ChainError(f"{len(left)} scan flops lie on no chain, such as {sorted(left)[0]}")
    return chains, len(flops_total)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(netlist_path, chains, build, bits, timeout):
    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sources = [f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v", "tb/stubs/sram_stubs.v",
               netlist_path, "tb/scan_shift_tb.sv"]
    for source in sources:
        if not os.path.isfile(source):
            raise ChainError(f"missing {source}")
    plusargs = [f"+bits={bits}"]
    for index, (length, domain, inverted) in enumerate(chains):
        plusargs += [f"+length{index}={length}", f"+domain{index}={DOMAINS.index(domain)}",
                     f"+invert{index}={inverted}"]

    # Flops and latches switch 1 ns after their clock. The clock buffers have
    # no delay here, so a flop behind a shallower tree would otherwise update
    # before a flop behind a deeper tree in the same time step samples it.
    with open(f"{cells}/sky130_fd_sc_hd.v") as handle:
        if "`UNIT_DELAY dff0" not in handle.read():
            raise ChainError(f"the flop models in {cells} take no `UNIT_DELAY")
    image = os.path.join(build, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", image] + sources
    run_command = ["vvp", "-n", image] + plusargs

    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise ChainError(f"iverilog stopped, see {build}/build.log")
    run_log = os.path.join(build, "run.log")
    with open(run_log, "w") as log:
        try:
            status = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ChainError(f"no result within {timeout} s, see {run_log}")
    with open(run_log) as log:
        lines = log.read().splitlines()
    results = [line for line in lines if line.startswith("SCAN-SHIFT ")]
    if not results or status != 0:
        raise ChainError(f"no result line or vvp status {status}, see {run_log}")
    for line in lines:
        if line.startswith("chain ") and not re.search(r"mismatches +0 +unknown +0 ", line):
            print(line)
    return results[-1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist", nargs="?",
                        default=os.environ.get("SCAN_NETLIST", "build/boerne_hpu/6_final.v"))
    parser.add_argument("--build", default=os.environ.get("SCAN_BUILD", "build/scan_shift"))
    parser.add_argument("--bits", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.build = os.path.abspath(arguments.build)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    start = time.time()
    try:
        if not os.path.isfile(arguments.netlist):
            raise ChainError(f"missing netlist {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        chains, flops = trace_chains(netlist)
        traced = time.time() - start
        for index, (length, domain, inverted) in enumerate(chains):
            print(f"chain {index}  {domain:9s} {length:6d} flops{'  inverting' if inverted else ''}")
        os.makedirs(arguments.build, exist_ok=True)
        result = simulate(arguments.netlist, chains, arguments.build, arguments.bits, arguments.timeout)
    except (ChainError, OSError) as error:
        print(f"SCAN-SHIFT FAIL: {error} ({time.time() - start:.0f} s)")
        return 1

    print(f"{result} ({flops} flops, trace {traced:.0f} s, simulation {time.time() - start - traced:.0f} s)")
    return 0 if result.startswith("SCAN-SHIFT PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
