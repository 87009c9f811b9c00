#!/usr/bin/env python3
"""Kinds and numbers of the spare cells, from a change's cone and the control logic's cell mix."""

import argparse
import collections
import concurrent.futures
import csv
import itertools
import math
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import cell_models  # noqa: E402
from netlist import Netlist  # noqa: E402

# Yosys appends the kind of register to its name ($_DFF_PN0_, $_DFFE_PN0P_), and the kind
# changes where an enable is folded into the data, so registers are matched without it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Library:
    def __init__(self, path):
        with open(path) as handle:
            root = cell_models.parse(handle.read()).groups[0]
        self.cells = {}
        for cell in root.find("cell"):
            inputs = []
            outputs = {}
            for pin in cell.find("pin"):
                direction = pin.attributes.get("direction")
                if direction == "input":
                    inputs.append(pin.args[0])
                elif direction == "output":
                    outputs[pin.args[0]] = pin.attributes.get("function")
            state = cell.find("ff") or cell.find("latch") or cell.attributes.get("clock_gating_integrated_cell")
            self.cells[cell.args[0]] = {
                "inputs": sorted(inputs),
                "outputs": outputs,
                "sequential": bool(state),
                "area": float(cell.attributes.get("area", 0)),
            }
        self.tables = {}

    def combinational(self, cell):
        info = self.cells.get(cell)
        return info is not None and not info["sequential"] and len(info["outputs"]) == 1 \
            and next(iter(info["outputs"].values())) is not None and info["inputs"]

    def constant(self, cell):
        info = self.cells.get(cell)
        if info is None or info["inputs"] or len(info["outputs"]) != 1:
            return None
        function = next(iter(info["outputs"].values()))
        return function if function in ("0", "1") else None

    def output_pin(self, cell):
        return next(iter(self.cells[cell]["outputs"]))

    def truth_table(self, cell):
        """Input combinations (in sorted pin order) for which the output is 1."""
        if cell not in self.tables:
            info = self.cells[cell]
            text = cell_models.expression(next(iter(info["outputs"].values())))
            text = text.replace("1'b1", "1").replace("1'b0", "0")
            code = compile(text, cell, "eval")
            rows = []
            for values in itertools.product((0, 1), repeat=len(info["inputs"])):
                if eval(code, {}, dict(zip(info["inputs"], values))) & 1:
                    rows.append(values)
            self.tables[cell] = rows
        return self.tables[cell]


class Design:
    """A synthesized netlist as a graph from each net back to registers, ports and macros."""

    def __init__(self, path, library):
        self.library = library
        self.netlist = Netlist(path)
        self.alias = {}
        for left, right in self.netlist.aliases:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.source = {}
        self.instances = {}
        for instance in self.netlist.instances:
            self.instances[instance.name] = instance
            for pin, nets in instance.pins.items():
                for net in nets:
                    if self.is_output(instance, pin):
                        self.source[net] = (instance, pin)
        self.registers = {}
        for instance in self.netlist.instances:
            if self.is_state(instance):
                key = register_name(instance.name)
                if key in self.registers:
                    raise SystemExit(f"two registers named {key} in {path}")
                self.registers[key] = instance

    def is_output(self, instance, pin):
        info = self.library.cells.get(instance.cell)
        if info is None:
            return bool(re.match(r"A_DOUT|B_DOUT", pin))
        return pin in info["outputs"]

    def is_state(self, instance):
        info = self.library.cells.get(instance.cell)
        return info is None or info["sequential"]

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def leaf(self, net):
        """A cone input as a name both netlists share, or None where a gate drives the net."""
        net = self.resolve(net)
        if re.fullmatch(r"\d+'[bh]([01])", net):
            return "const:" + net[-1]
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return "port:" + net
        match = re.fullmatch(r"(.*)\[\d+\]", net)
        if match and self.netlist.ports.get(match.group(1)) == "input":
            return "port:" + net
        driver = self.source.get(net)
        if driver is None:
            return "undriven:" + net
        instance, pin = driver
        value = self.library.constant(instance.cell)
        if value is not None:
            return "const:" + value
        if self.library.combinational(instance.cell):
            return None
        return f"pin:{register_name(instance.name)}/{pin}"

    def endpoints(self):
        found = {}
        for instance in self.netlist.instances:
            if not self.is_state(instance):
                continue
            for pin, nets in instance.pins.items():
                if self.is_output(instance, pin):
                    continue
                for index, net in enumerate(nets):
                    suffix = f"[{index}]" if len(nets) > 1 else ""
                    found[f"{register_name(instance.name)}/{pin}{suffix}"] = net
        for name, kind in self.netlist.ports.items():
            if kind != "output":
                continue
            if name in self.netlist.vectors:
                msb, lsb = self.netlist.vectors[name]
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    found[f"port:{name}[{bit}]"] = f"{name}[{bit}]"
            else:
                found[f"port:{name}"] = name
        return found

    def gate(self, net):
        return self.source[self.resolve(net)][0]

    def cone(self, nets):
        """Gates and leaves behind the given nets."""
        gates = {}
        leaves = set()
        stack = list(nets)
        while stack:
            net = self.resolve(stack.pop())
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            instance = self.gate(net)
            if instance.name in gates:
                continue
            gates[instance.name] = instance
            for pin in self.library.cells[instance.cell]["inputs"]:
                stack.append(instance.pins[pin][0])
        return gates, leaves


class Structure:
    """Structural identity of nets in both designs: equal numbers mean the same gates on the
    same leaves."""

    def __init__(self):
        self.table = {}
        self.memo = {}

    def number(self, design, net):
        key = (id(design), design.resolve(net))
        if key in self.memo:
            return self.memo[key]
        stack = [design.resolve(net)]
        while stack:
            current = stack[-1]
            current_key = (id(design), current)
            if current_key in self.memo:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                self.memo[current_key] = self.table.setdefault(("leaf", leaf), len(self.table))
                stack.pop()
                continue
            instance = design.gate(current)
            inputs = [design.resolve(instance.pins[pin][0]) for pin in design.library.cells[instance.cell]["inputs"]]
            pending = [item for item in inputs if (id(design), item) not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            signature = (instance.cell,) + tuple(self.memo[(id(design), item)] for item in inputs)
            self.memo[current_key] = self.table.setdefault(signature, len(self.table))
            stack.pop()
        return self.memo[key]


def blif(design, net, inputs, path):
    """One cone as a BLIF model with output y and the given leaf order as inputs."""
    library = design.library
    gates, leaves = design.cone([net])
    names = {leaf: f"i{index}" for index, leaf in enumerate(inputs)}
    internal = {}
    lines = [".model cone", ".inputs " + " ".join(names[leaf] for leaf in inputs), ".outputs y"]

    def signal(item):
        item = design.resolve(item)
        leaf = design.leaf(item)
        if leaf is None:
            return "n" + str(internal.setdefault(item, len(internal)))
        if leaf.startswith("const:"):
            return "c" + leaf[-1]
        return names[leaf]

    lines.append(".names c0")
    lines.append(".names c1\n1")
    for instance in gates.values():
        info = library.cells[instance.cell]
        output = instance.pins[library.output_pin(instance.cell)][0]
        pins = [signal(instance.pins[pin][0]) for pin in info["inputs"]]
        lines.append(".names " + " ".join(pins + [signal(output)]))
        for row in library.truth_table(instance.cell):
            lines.append("".join(str(value) for value in row) + " 1")
    lines.append(f".names {signal(net)} y\n1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(old, new, pairs, work, threads):
    """Endpoints whose old and new cones ABC proves equal."""
    jobs = []
    for index, (key, old_net, new_net) in enumerate(pairs):
        inputs = sorted(leaf for leaf in old.cone([old_net])[1] | new.cone([new_net])[1]
                        if not leaf.startswith("const:"))
        old_path = os.path.join(work, f"old_{index}.blif")
        new_path = os.path.join(work, f"new_{index}.blif")
        blif(old, old_net, inputs, old_path)
        blif(new, new_net, inputs, new_path)
        jobs.append((key, old_path, new_path))

    def check(job):
        key, old_path, new_path = job
        result = subprocess.run(["yosys-abc", "-c", f"cec {old_path} {new_path}"],
                                capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return key, True
        if "NOT EQUIVALENT" in text:
            return key, False
        raise SystemExit(f"ABC gave no verdict on {key}:\n{text}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        return dict(pool.map(check, jobs))


SPARE_FLOP = "sg13g2_sdfrbpq_1"
REGIONS = 3
QUEUE = "u_out"
NEXT_STATE = "next_state"
MUX = "sg13g2_mux2_1"
APB_FLOP = "sg13g2_sdfrbpq_1:apb_pclk"
APB_FLOPS = 3

# cells a metal change needs beyond its cone, per region
EXTRA = {
    "sg13g2_buf_2": 2,
    "sg13g2_buf_4": 1,
    "sg13g2_dlygate4sd3_1": 2,
    "sg13g2_slgcp_1": 1,
}
CLUSTER_DIODE = "sg13g2_antennanp:cluster"
CLUSTER_DIODES = 2

# registers of the control logic, by RTL name
CONTROL = re.compile(
    r"u_seq\."
    r"|u_out\."
    r"|u_apb\."
    r"|u_cancel\.(engine_turn|engine_done|engine_stage|dec_stage|lane_stage|slot_stage|done_sent"
    r"|dec_pin_(en|we)|dec_read_(pin|access)|win_last_period_window)\b"
    r"|u_cancel\.g_engine\[\d+\]\.(state|last_loaded|read_count|read_end|read_valid|stage_valid"
    r"|dec_asked|dec_got|low_ready|low_reg|first_word|start_position|u_icg_\w+)\b"
    r"|u_ring\.(head|tail|done|lane_stage|lane_ant_stage|lane_odd_stage|rmw_stage|rmw_odd_stage"
    r"|read_pin)\b"
    r"|u_ring\.u_ring\d_(even|odd)\.(en|we)\b"
    r"|u_ring\.g_ant\[\d+\]\.g_sram\[\d+\]\.u_icg_\w+"
)


def kind_of(cell):
    """A cell's function without its drive strength."""
    return re.sub(r"_\d+$", "", cell)


def spare_cell(kind, library):
    for drive in (1, 2):
        if f"{kind}_{drive}" in library.cells:
            return f"{kind}_{drive}"
    raise SystemExit(f"no cell of drive 1 or 2 for {kind}")


def write_table(path, command, rows, header):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by {command}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def plain_cone(arguments, library):
    """Gates and new registers of a change built without the port cofactors: the cone behind
    every endpoint whose function changed, down to existing logic."""
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)
    structure = Structure()

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    added = sorted(set(new_ends) - set(old_ends))
    differing = []
    for key in sorted(set(old_ends) & set(new_ends)):
        if structure.number(old, old_ends[key]) != structure.number(new, new_ends[key]):
            differing.append((key, old_ends[key], new_ends[key]))
    with tempfile.TemporaryDirectory() as work:
        proofs = prove(old, new, differing, work, arguments.threads)
    changed = sorted(key for key, equal in proofs.items() if not equal) + added

    existing = set()
    for instance in old.netlist.instances:
        if library.combinational(instance.cell):
            existing.add(structure.number(old, instance.pins[library.output_pin(instance.cell)][0]))

    # A gate reached from several units counts once, with the queue first, since the queue's
    # share is doubled for 2.0's two next-state copies. The output registers at the top
    # (soft_valid, ev_dropped) belong to the queue.
    def unit_of(key):
        if key.startswith("port:"):
            return "port"
        return key.split(".")[0] if "." in key else QUEUE

    order = sorted(changed, key=lambda key: (unit_of(key) != QUEUE, key))
    gates = {}
    for key in order:
        stack = [new_ends[key]]
        while stack:
            net = new.resolve(stack.pop())
            if new.leaf(net) is not None or structure.number(new, net) in existing:
                continue
            instance = new.gate(net)
            if instance.name in gates:
                continue
            gates[instance.name] = (unit_of(key), instance)
            stack += [instance.pins[pin][0] for pin in library.cells[instance.cell]["inputs"]]

    kinds = collections.Counter((unit, spare_cell(kind_of(instance.cell), library)) for unit, instance in gates.values())
    for register in sorted({key.rpartition("/")[0] for key in added}):
        kinds[unit_of(register), SPARE_FLOP] += 1
    for register in sorted({key.rpartition("/")[0] for key in changed if not key.startswith("port:")}):
        kinds[unit_of(register), NEXT_STATE] += 1
    flops = sum(count for (unit, cell), count in kinds.items() if cell == SPARE_FLOP)
    print(f"spare plan: {len(changed) - len(added)} changed and {len(added)} new endpoints, "
          f"{len(gates)} gates and {flops} registers in the plain cone")
    return kinds


def control_mix(arguments, library):
    """Gates in the fan-in of the control registers and clock-gate enables, by kind."""
    design = Design(arguments.netlist, library)
    ends = [net for key, net in design.endpoints().items()
            if not key.startswith("port:") and CONTROL.match(key.rpartition("/")[0])]
    registers = {key.rpartition("/")[0] for key in design.endpoints() if CONTROL.match(key.rpartition("/")[0])}
    gates, _ = design.cone(ends)
    kinds = collections.Counter(spare_cell(kind_of(instance.cell), library) for instance in gates.values())
    print(f"spare plan: {len(registers)} control registers and clock gates, {len(gates)} gates in their fan-in")
    return kinds, len(registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    cone = commands.add_parser("cone", help="the plain cone of a change between two netlists")
    cone.add_argument("--old", required=True)
    cone.add_argument("--new", required=True)
    cone.add_argument("--threads", type=int, default=4)
    cone.add_argument("--out", required=True)
    plan = commands.add_parser("plan", help="the spare set of one region")
    plan.add_argument("--cone", required=True, help="table written by the cone command")
    plan.add_argument("--netlist", required=True, help="synthesized netlist for the control logic's mix")
    plan.add_argument("--out", required=True)
    arguments = parser.parse_args()
    library = Library(arguments.liberty)
    command = " ".join(["python3 flow/spare_plan.py"] + sys.argv[1:])
    if os.environ.get("PLATFORM_DIR"):
        command = command.replace(os.environ["PLATFORM_DIR"], "$(PLATFORM_DIR)")

    if arguments.command == "cone":
        kinds = plain_cone(arguments, library)
        rows = [(unit, cell, count) for (unit, cell), count in sorted(kinds.items())]
        write_table(arguments.out, command, rows, ("unit", "cell", "count"))
        return 0

    cone_kinds = collections.Counter()
    queue_kinds = collections.Counter()
    next_state = 0
    for row in read_table(arguments.cone):
        if row["cell"] == NEXT_STATE:
            next_state += int(row["count"]) if row["unit"] == QUEUE else 0
            continue
        cone_kinds[row["cell"]] += int(row["count"])
        if row["unit"] == QUEUE:
            queue_kinds[row["cell"]] += int(row["count"])
    control_kinds, control_registers = control_mix(arguments, library)
    control_gates = sum(control_kinds.values())

    # Every region holds the cone's gates of each kind, and a kind that the control logic uses
    # but the cone lacks gets its share of the cone's size. The queue's region also holds the
    # queue's share a second time, for the ready=0 and ready=1 copies, and a mux2 for each
    # queue register the change touches.
    rows = []
    cone_gates = sum(count for cell, count in cone_kinds.items() if cell != SPARE_FLOP)
    for cell in sorted(set(cone_kinds) | set(control_kinds) | set(EXTRA)):
        if cell == SPARE_FLOP:
            continue
        share = control_kinds.get(cell, 0) / control_gates
        scaled = math.floor(cone_gates * share + 0.5)
        region = (cone_kinds[cell] or scaled) + EXTRA.get(cell, 0)
        queue = max(region, cone_kinds[cell] + queue_kinds[cell] + (next_state if cell == MUX else 0) + EXTRA.get(cell, 0))
        if region or queue:
            rows.append((cell, cone_kinds[cell], queue_kinds[cell], control_kinds.get(cell, 0),
                         f"{100 * share:.1f}", EXTRA.get(cell, 0), region, queue))
    flops = cone_kinds[SPARE_FLOP]
    rows.append((SPARE_FLOP, flops, queue_kinds[SPARE_FLOP], control_registers, "", 0, flops, flops))
    rows = [row + ((REGIONS - 1) * row[-2] + row[-1],) for row in rows]
    rows.append((APB_FLOP, 0, 0, 0, "", APB_FLOPS, 0, 0, APB_FLOPS))
    rows.append((CLUSTER_DIODE, 0, 0, 0, "", CLUSTER_DIODES, 0, 0, ""))
    write_table(arguments.out, command, rows,
                ("cell", "cone", "queue", "control", "control_pct", "extra", "region", "queue_region", "total"))
    print(f"spare plan: {sum(row[-3] for row in rows)} cells in a region and {sum(row[-2] for row in rows)} "
          f"in the queue's, {REGIONS} regions, {next_state} queue registers in the cone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
