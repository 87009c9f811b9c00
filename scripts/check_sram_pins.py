#!/usr/bin/env python3
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
FLOP = re.compile(r"sg13g2_s?dfrbp\w*$")
TIE_HIGH = "sg13g2_tiehi"
TIE_LOW = "sg13g2_tielo"
SRAM = re.compile(r"RM_IHPSG13_\w+$")
SKIPPED_PINS = {"A_CLK", "A_BIST_CLK", "A_DOUT"}


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    source = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(source):
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
            pins[pin] = split_nets(nets)
        instances.append((cell, name.strip(), pins))
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", source, re.M))
    return instances, assigns


def main(path):
    instances, assigns = read_netlist(path)
    drivers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in OUTPUTS:
                for net in nets:
                    drivers[net] = (cell, name, pins)

    def constant_high(net):
        driver = drivers.get(net)
        return net == "1'b1" or (driver is not None and driver[0] == TIE_HIGH)

    def judge(net, depth=0):
        net = assigns.get(net, net)
        if re.fullmatch(r"\d+'[bh][01]+", net):
            return None
        driver = drivers.get(net)
        if driver is None:
            return f"net {net} has no cell driver"
        cell, name, pins = driver
        if cell in (TIE_HIGH, TIE_LOW):
            return None
        if PASS_THROUGH.match(cell) and depth < 8:
            return judge(pins["A"][0], depth + 1)
        if FLOP.match(cell):
            reset = pins.get("RESET_B", ["1'b1"])[0]
            if constant_high(reset):
                return None
            return f"flop {name} has an asynchronous reset on {reset}"
        return f"driven by {cell} {name}, not by a flop"

    srams = [entry for entry in instances if SRAM.match(entry[0])]
    if not srams:
        print(f"FAIL no SRAM macro found in {path}")
        return 1
    faults = []
    checked = 0
    for cell, name, pins in srams:
        for pin, nets in pins.items():
            if pin in SKIPPED_PINS:
                continue
            for position, net in enumerate(nets):
                bit = len(nets) - 1 - position
                checked += 1
                fault = judge(net)
                if fault:
                    faults.append(f"{name}/{pin}[{bit}]: {fault}")
    for fault in faults[:40]:
        print("FAIL", fault)
    if faults:
        print(f"check_sram_pins: {len(faults)} of {checked} SRAM input pins on {len(srams)} macros fail")
        return 1
    print(f"check_sram_pins: PASS, {checked} input pins on {len(srams)} macros come from flops without asynchronous reset or from ties")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_sram_pins.py NETLIST")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
