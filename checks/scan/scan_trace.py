#!/usr/bin/env python3
# ==========================================================================
# scan_trace.py   Scan chain lengths, polarity and clocks from a netlist
# ==========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from scan_netlist import NetlistError, model_directions, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER    = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$")
INVERTER  = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_(R|L|SL)$")
GATE      = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_IDS = {"clk": 0, "ring_clk": 1}

PORT = -1


class TraceError(Exception):
    pass


# ==========================================================================
# Connectivity
# ==========================================================================

class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.instances = module.instances
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)

        self.drivers = {}
        self.loads = {}
        self.pin_nets = []
        for bit in module.port_bits("input"):
            self.drivers.setdefault(self.find(bit), []).append((PORT, bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append((PORT, bit))

        unknown = set()
        for index, instance in enumerate(self.instances):
            pins = directions.get(instance.master)
            if pins is None:
                unknown.add(instance.master)
                self.pin_nets.append({})
                continue
            nets = {}
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise TraceError(f"{instance.name}: {instance.master} has no pin {pin}")
                width = len(bits)
                for position, bit in enumerate(bits):
                    name = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    nets[name] = net
                    table = self.loads if pins[pin] == "input" else self.drivers
                    table.setdefault(net, []).append((index, name))
            self.pin_nets.append(nets)
        if unknown:
            raise TraceError("no pin directions for " + " ".join(sorted(unknown)))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, index, pin):
        return self.pin_nets[index].get(pin)


# ==========================================================================
# Tracing
# ==========================================================================

class Tracer:
    def __init__(self, connectivity, blocks):
        self.connectivity = connectivity
        self.blocks = blocks
        self.clock_cache = {}

    def master(self, index):
        return self.connectivity.instances[index].master

    def name(self, index):
        return self.connectivity.instances[index].name

    def scan_sinks(self, net):
        """Scan inputs reached from a net through buffers and inverters"""
        sinks = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, inverters = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in self.connectivity.loads.get(current, []):
                if index == PORT:
                    if pin.startswith("scan_out"):
                        sinks.append((index, pin, inverters))
                    continue
                master = self.master(index)
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.connectivity.net(index, "Y")
                    if output is not None:
                        stack.append((output, inverters + (1 if INVERTER.match(master) else 0)))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    sinks.append((index, pin, inverters))
                elif master in self.blocks and pin.startswith("scan_in["):
                    sinks.append((index, pin, inverters))
        return sinks

    def clock_source(self, net):
        """Input port that drives a clock net through the clock tree"""
        start = net
        visited = []
        for _ in range(64):
            if net in self.clock_cache:
                source = self.clock_cache[net]
                break
            visited.append(net)
            drivers = self.connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"clock net {net} has {len(drivers)} drivers")
            index, pin = drivers[0]
            if index == PORT:
                source = pin
                break
            master = self.master(index)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.connectivity.net(index, "A")
            elif GATE.match(master):
                net = self.connectivity.net(index, "CLK")
            else:
                raise TraceError(f"clock net {start} is driven by {self.name(index)} ({master})")
            if net is None:
                raise TraceError(f"clock path of {start} is open at {self.name(index)}")
        else:
            raise TraceError(f"clock net {start} reaches no port within 64 cells")
        for item in visited:
            self.clock_cache[item] = source
        return source

    def chain(self, chain, owners, segments):
        net = self.connectivity.find(f"scan_in[{chain}]")
        length = 0
        parity = 0
        inverters = 0
        clocks = set()
        members = []
        last = f"scan_in[{chain}]"
        while True:
            sinks = self.scan_sinks(net)
            if not sinks:
                raise TraceError(f"chain {chain} breaks after {last} (net {net} reaches no scan input)")
            if len(sinks) > 1:
                names = ", ".join(self.describe(index, pin) for index, pin, _ in sinks)
                raise TraceError(f"chain {chain} forks after {last} into {names}")
            index, pin, path_inverters = sinks[0]
            inverters += path_inverters
            parity ^= path_inverters & 1

            if index == PORT:
                if pin != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} ends at port {pin}")
                break

            master = self.master(index)
            if SCAN_FLOP.match(master):
                if index in owners:
                    raise TraceError(f"chain {chain} reaches {self.name(index)} again, "
                                     f"which already sits on chain {owners[index]}")
                owners[index] = chain
                length += 1
                parity ^= 1
                clock = self.connectivity.net(index, "CLK")
                if clock is None:
                    raise TraceError(f"{self.name(index)} has no clock")
                clocks.add(self.clock_source(clock))
                net = self.connectivity.net(index, "QN")
                last = self.name(index)
                members.append(last)
            else:
                block = self.blocks[master]
                inner = int(pin[len("scan_in["):-1])
                key = (index, inner)
                if key in segments:
                    raise TraceError(f"chain {chain} passes {self.name(index)} chain {inner} twice")
                segments[key] = chain
                entry = block["chains"][inner]
                length += entry["length"]
                parity ^= entry["inversion"]
                inverters += entry["inverters"]
                clock = self.connectivity.net(index, entry["clock"])
                if clock is None:
                    raise TraceError(f"{self.name(index)} pin {entry['clock']} is open")
                clocks.add(self.clock_source(clock))
                net = self.connectivity.net(index, f"scan_out[{inner}]")
                last = f"{self.name(index)} scan_out[{inner}]"
                members.append(f"{self.name(index)} chain {inner}")
            if net is None:
                raise TraceError(f"chain {chain} is open after {last}")

        if len(clocks) != 1:
            raise TraceError(f"chain {chain} mixes clocks {' '.join(sorted(clocks))}")
        return {"chain": chain, "length": length, "inversion": parity,
                "inverters": inverters, "clock": clocks.pop(), "members": members}

    def describe(self, index, pin):
        if index == PORT:
            return f"port {pin}"
        return f"{self.name(index)}/{pin}"


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--block", action="append", default=[],
                        help="module=summary.json of a hardened block")
    parser.add_argument("--clocks", required=True, help="expected chain:clock pairs")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    Path(arguments.table).unlink(missing_ok=True)
    chains = []
    errors = []
    owners = {}
    try:
        directions = model_directions(arguments.models)
        blocks = {}
        for item in arguments.block:
            name, _, path = item.partition("=")
            with open(path) as handle:
                summary = json.load(handle)
            if summary["module"] != name or summary["result"] != "traced":
                raise TraceError(f"{path} holds no traced chains of {name}")
            summary["chains"] = {entry["chain"]: entry for entry in summary["chains"]}
            blocks[name] = summary
            if name not in directions:
                raise TraceError(f"no model gives the ports of {name}")

        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"{arguments.netlist} has no module {arguments.top}")
        module = modules[arguments.top]
        width = len(module.bits_of("scan_in"))
        if module.directions.get("scan_in") != "input" or len(module.bits_of("scan_out")) != width:
            raise TraceError("scan_in and scan_out ports are missing or differ in width")

        connectivity = Connectivity(module, directions)
        tracer = Tracer(connectivity, blocks)

        # Chains in port order, each on its own
        segments = {}
        for chain in range(width):
            try:
                chains.append(tracer.chain(chain, owners, segments))
            except TraceError as error:
                errors.append(str(error))

        # Coverage of flops and block chains
        for index, instance in enumerate(connectivity.instances):
            if SCAN_FLOP.match(instance.master) and index not in owners:
                errors.append(f"{instance.name} sits on no chain")
            if instance.master in blocks:
                for inner in blocks[instance.master]["chains"]:
                    if (index, inner) not in segments:
                        errors.append(f"{instance.name} chain {inner} sits on no chain")

        # Clocks against the specification
        expected = dict(pair.split(":") for pair in arguments.clocks.split())
        if len(expected) != width:
            errors.append(f"{len(expected)} expected clocks given for {width} chains")
        for entry in chains:
            wanted = expected.get(str(entry["chain"]))
            if entry["clock"] != wanted:
                errors.append(f"chain {entry['chain']} runs on {entry['clock']}, expected {wanted}")
            elif wanted not in CLOCK_IDS:
                errors.append(f"chain {entry['chain']} runs on {wanted}, which the testbench cannot drive")

    except (NetlistError, TraceError, OSError, KeyError, ValueError) as error:
        errors.append(str(error))

    # Summary, and a table only for a clean trace
    result = "failed" if errors else "traced"
    with open(arguments.summary, "w") as handle:
        json.dump({"module": arguments.top, "result": result, "flops": len(owners),
                   "errors": errors, "chains": chains}, handle, indent=1)
    for entry in chains:
        print(f"scan_trace: chain {entry['chain']:2d} {entry['length']:5d} flops  "
              f"clock {entry['clock']:8s}  inversion {entry['inversion']}")
    if errors:
        shown = errors[:20] + ([f"{len(errors) - 20} more"] if len(errors) > 20 else [])
        sys.exit("\n".join(f"scan_trace: {error}" for error in shown))

    with open(arguments.table, "w") as handle:
        handle.write(f"{width}\n")
        for entry in chains:
            handle.write(f"{entry['chain']} {entry['length']} {entry['inversion']} "
                         f"{CLOCK_IDS[entry['clock']]}\n")


if __name__ == "__main__":
    main()
