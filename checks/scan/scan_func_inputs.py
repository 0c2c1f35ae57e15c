#!/usr/bin/env python3
# ==========================================================================
# scan_func_inputs.py   Scan inputs reach only scan-data pins
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

from scan_netlist import NetlistError, model_directions, read_netlist
from scan_trace import BUFFER, INVERTER, PORT, SCAN_FLOP, Connectivity, TraceError

TOP         = "dedup_top"
LANE        = "dedup_lane"
LANE_PIN    = re.compile(r"^scan_in\[\d+\]$")
KIT_CELL    = re.compile(r"^(\w+)_ASAP7_75t_R$")
THRESHOLDS  = ("R", "L", "SL")
SHOWN       = 20


def cell_directions(kit, macros):
    """Pin directions of the kit cells in every threshold flavour and of the macros"""
    paths = sorted(Path(kit).glob("asap7sc7p5t_*.v"))
    if not paths:
        raise OSError(f"{kit} holds no cell models")

    # The kit ships RVT models only; the LVT and SLVT cells have the same pins
    directions = {}
    for name, pins in model_directions(paths).items():
        match = KIT_CELL.match(name)
        if match:
            for flavour in THRESHOLDS:
                directions[f"{match.group(1)}_ASAP7_75t_{flavour}"] = pins

    macro_pins = model_directions(macros)
    for path in macros:
        if Path(path).stem not in macro_pins:
            raise OSError(f"{path} does not define {Path(path).stem}")
    directions.update(macro_pins)
    return directions


def read_level(path, name):
    if not Path(path).is_file():
        raise OSError(f"{path} is missing")
    modules = read_netlist(path)
    if name not in modules:
        raise NetlistError(f"{path} has no module {name}")
    return modules[name]


# ==========================================================================
# Proof of one level
# ==========================================================================

class Level:
    def __init__(self, module, directions, lanes):
        self.module = module
        self.connectivity = Connectivity(module, directions)
        self.lanes = lanes
        self.enables = {}
        self.bits = 0
        self.si_loads = 0
        self.lane_pins = 0

    def instance(self, index):
        return self.connectivity.instances[index]

    def endpoints(self, bit):
        """Pins reached from a port bit through buffers, hold cells and inverters"""
        connectivity = self.connectivity
        found = []
        seen = set()
        stack = [connectivity.find(bit)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in connectivity.loads.get(net, []):
                if index != PORT:
                    master = self.instance(index).master
                    if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        output = connectivity.net(index, "Y")
                        if output is not None:
                            stack.append(output)
                        continue
                found.append((index, pin))
        return found

    def enable_fault(self, index, pin):
        """Why an enable pin may be 1 while scan_en is 0, or None"""
        net = self.connectivity.net(index, pin)
        if net is None:
            return "is open or tied to a constant, not driven from scan_en"
        if net not in self.enables:
            self.enables[net] = self.trace_enable(net)
        return self.enables[net]

    def trace_enable(self, net):
        connectivity = self.connectivity
        inverters = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                return f"sits on net {net} with {len(drivers)} drivers, not driven from scan_en"
            index, pin = drivers[0]
            if index == PORT:
                if pin != "scan_en":
                    return f"comes from port {pin}, not from scan_en"
                if inverters % 2:
                    return f"inverts scan_en (inverter count {inverters})"
                return None
            instance = self.instance(index)
            if INVERTER.match(instance.master):
                inverters += 1
            elif not BUFFER.match(instance.master):
                return f"is driven by {instance.name}/{pin} ({instance.master}), not from scan_en"
            net = connectivity.net(index, "A")
            if net is None:
                return f"is cut from scan_en at {instance.name}/A, which is open"
        return f"sits on a buffer loop at net {net}"

    def prove(self):
        # Ports
        errors = []
        directions = self.module.directions
        for port in ("scan_in", "scan_en"):
            if directions.get(port) != "input":
                errors.append(f"{self.module.name} has no input port {port}")
        if errors:
            return errors

        # Loads of each bit, and the enable each one waits on
        for bit in self.module.bits_of("scan_in"):
            self.bits += 1
            endpoints = self.endpoints(bit)
            if not endpoints:
                errors.append(f"{bit} has no load")

            for index, pin in endpoints:
                if index == PORT:
                    errors.append(f"{bit} reaches output port {pin}, not a scan-data pin")
                    continue
                instance = self.instance(index)
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    self.si_loads += 1
                    enable = "SE"
                elif self.lanes and instance.master == LANE and LANE_PIN.match(pin):
                    self.lane_pins += 1
                    enable = "scan_en"
                else:
                    errors.append(f"{bit} reaches {instance.name}/{pin} ({instance.master}), "
                                  f"not a scan-data pin")
                    continue
                fault = self.enable_fault(index, enable)
                if fault is not None:
                    errors.append(f"{bit} reaches {instance.name}/{pin}, but its {enable} pin {fault}")
        return errors


def check_level(module, path, directions, lanes, errors):
    level = Level(module, directions, lanes)
    errors += level.prove()
    return (f"bits {level.bits:3d}  SI loads {level.si_loads:4d}  "
            f"lane pins {level.lane_pins:3d}  ({path})")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's behavioural models")
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()

    errors = []
    summaries = {TOP: "not checked", LANE: "not checked"}
    try:
        directions = cell_directions(arguments.kit, arguments.macros)

        # Lane first, as its ports are the pins of its instances at the top
        lane = read_level(arguments.lane_netlist, LANE)
        directions[LANE] = {port: lane.directions.get(port) for port in lane.ports}
        summaries[LANE] = check_level(lane, arguments.lane_netlist, directions, False, errors)

        top = read_level(arguments.netlist, TOP)
        summaries[TOP] = check_level(top, arguments.netlist, directions, True, errors)

    except (NetlistError, TraceError, OSError, KeyError, ValueError) as error:
        errors.append(str(error))

    # Summary
    for name in (TOP, LANE):
        print(f"scan_func_inputs: {name:10s}  {summaries[name]}")
    for error in errors[:SHOWN]:
        print(f"scan_func_inputs: error: {error}")
    if len(errors) > SHOWN:
        print(f"scan_func_inputs: error: {len(errors) - SHOWN} more")
    print("FAIL" if errors else "PASS")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
