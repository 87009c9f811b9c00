#!/usr/bin/env python3
"""Zero-delay Verilog models of a Liberty library's standard cells."""

import argparse
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def parse(text):
    words = tokens(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            value = words[position + 2]
            stack[-1].attributes[word] = unquote(value)
            position += 3
            if position < len(words) and words[position] == ";":
                position += 1
            continue
        if following == "(":
            end = words.index(")", position)
            args = [unquote(item) for item in words[position + 2:end] if item != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                if position < len(words) and words[position] == ";":
                    position += 1
            continue
        position += 1
    return root


# boolean functions
def expression(text):
    """Liberty function syntax to a Verilog expression."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return "~" + primary()
        if item == "(":
            inner = alternatives()
            take()
            result = "(" + inner + ")"
        elif item in ("0", "1"):
            result = "1'b" + item
        else:
            result = item
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join("(" + term + ")" if "&" in term else term for term in terms)

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    return alternatives()


def edge(text):
    text = text.strip()
    if text.endswith("'"):
        return "negedge", text[:-1].strip()
    if text.startswith("!"):
        return "negedge", text[1:].strip()
    return "posedge", text


# A select that is unknown with equal data inputs gives the data, as the kit's UDPs do.
MUX_FUNCTIONS = {
    "(!S*A0)+(S*A1)": "S ? A1 : A0",
    "(A0*(!S0*!S1))+(A1*(S0*!S1))+(A2*(!S0*S1))+(A3*(S0*S1))": "S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0)",
}


def cell_module(cell):
    name = cell.args[0]
    pins = [group for group in cell.find("pin") if group.attributes.get("direction") in ("input", "output")]
    lines = []
    inputs = [pin.args[0] for pin in pins if pin.attributes["direction"] == "input"]
    outputs = [pin.args[0] for pin in pins if pin.attributes["direction"] == "output"]
    lines.append(f"module {name} ({', '.join(outputs + inputs)});")
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    # Flops and latches assign nonblocking, as RTL does. With the kit's UDP models a zero-delay
    # clock gate or buffer ahead of one flop lets it race the data that another flop launches on
    # the same edge.
    state = None
    for kind in ("ff", "latch"):
        for group in cell.find(kind):
            state = group
    gating = cell.attributes.get("clock_gating_integrated_cell")

    if gating:
        enable = "GATE | SCE" if "precontrol" in gating else "GATE"
        lines.append("  reg int_GATE;")
        lines.append("  always_latch")
        lines.append("    if (!CLK) int_GATE <= " + enable + ";")
    elif state is not None:
        stored, inverted = state.args[0], state.args[1]
        lines.append(f"  reg {stored};")
        clear = state.attributes.get("clear")
        preset = state.attributes.get("preset")
        both = state.attributes.get("clear_preset_var1", "L")
        if state.kind == "ff":
            clock_edge, clock = edge(state.attributes["clocked_on"])
            events = [f"{clock_edge} {clock}"]
            for condition in (clear, preset):
                if condition:
                    events.append("{} {}".format(*edge(condition)))
            lines.append(f"  always @({' or '.join(events)})")
        else:
            lines.append("  always_latch")
        branches = []
        if clear and preset:
            value = "1'b1" if both == "H" else "1'b0"
            branches.append((f"({expression(clear)}) & ({expression(preset)})", value))
        if clear:
            branches.append((expression(clear), "1'b0"))
        if preset:
            branches.append((expression(preset), "1'b1"))
        if state.kind == "ff":
            branches.append((None, expression(state.attributes["next_state"])))
        else:
            branches.append((expression(state.attributes["enable"]), expression(state.attributes["data_in"])))
        for index, (condition, value) in enumerate(branches):
            keyword = "if" if index == 0 else "else if"
            if condition is None:
                lines.append(f"    else {stored} <= {value};")
            else:
                lines.append(f"    {keyword} ({condition}) {stored} <= {value};")
        lines.append(f"  wire {inverted} = ~{stored};")

    for pin in pins:
        if pin.attributes["direction"] != "output":
            continue
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if function is None:
            continue
        compact = function.replace(" ", "")
        value = MUX_FUNCTIONS.get(compact) or expression(function)
        if "three_state" in pin.attributes:
            value = f"({expression(pin.attributes['three_state'])}) ? 1'bz : {value}"
        lines.append(f"  assign {pin.args[0]} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        library = parse(handle.read()).groups[0]
    modules = [cell_module(cell) for cell in library.find("cell")]
    with open(args.output, "w") as handle:
        handle.write(f"// generated by scripts/cell_models.py from {args.liberty.split('/')[-1]}; do not edit\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(modules))
        handle.write("\n")
    print(f"{len(modules)} cell models written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
