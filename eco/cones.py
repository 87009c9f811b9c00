#!/usr/bin/env python3
"""Registers whose fan-in logic differs between two synthesized netlists, and the patch cones."""

import argparse
import collections
import concurrent.futures
import itertools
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

# cells that the flow keeps out of mapping
DONT_USE = ("sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2")


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def database_name(name):
    """An instance name as OpenROAD stores it after reading the netlist."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    text = str(text)
    if text and re.fullmatch(r"[A-Za-z0-9_.:/+-]+", text):
        return text
    return "{" + text + "}"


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


def cofactors(design, library, gates, outputs, port, boundary, work, args):
    """The given gates' functions at each output with the port held at 0 and at 1, mapped by
    Yosys and ABC as the flow maps, so that the port's arrival reaches an output through one
    multiplexer. Returns the mapped netlist."""
    lines = ["module cofactors(" + ", ".join([f"n{item}" for item in sorted(boundary.values())] +
                                             [f"o{item}_{value}" for item in outputs for value in (0, 1)]) + ");"]
    lines += [f"  input n{item};" for item in sorted(boundary.values())]
    lines += [f"  output o{item}_{value};" for item in outputs for value in (0, 1)]
    for value in (0, 1):
        def signal(net):
            net = design.resolve(net)
            if net == port:
                return f"1'b{value}"
            if net in boundary:
                return f"n{boundary[net]}"
            return "w" + re.sub(r"\W", "_", net) + f"_{value}"
        for instance in gates:
            info = library.cells[instance.cell]
            output = library.output_pin(instance.cell)
            text = cell_models.expression(info["outputs"][output])
            text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda match: signal(instance.pins[match.group(1)][0])
                          if match.group(1) in instance.pins else match.group(1), text)
            lines.append(f"  wire {signal(instance.pins[output][0])};")
            lines.append(f"  assign {signal(instance.pins[output][0])} = {text};")
        for item, net in outputs.items():
            lines.append(f"  assign o{item}_{value} = {signal(net)};")
    lines.append("endmodule")
    source = os.path.join(work, "cofactors.v")
    mapped = os.path.join(work, "cofactors_mapped.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "abc.constr"), "w") as handle:
        handle.write("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
    with open(os.path.join(work, "abc.script"), "w") as handle:
        handle.write("strash\ndch\nmap -B 0.9\ntopo\nstime -c\n")
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    script = (f"read_liberty -lib {args.liberty}; read_verilog {source}; hierarchy -top cofactors; proc; opt; techmap; opt; "
              f"abc -D {round(args.period_ns * 1000)} -liberty {args.liberty} {dont_use} -constr {work}/abc.constr "
              f"-script {work}/abc.script; setundef -zero; opt_clean -purge; "
              f"hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; "
              f"check -assert -mapped; "
              f"write_verilog -noattr -noexpr -nohex -nodec {mapped}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return Netlist(mapped)


def module_of(key):
    name = key.split(":", 1)[-1]
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--patch", required=True, help="cone data for functional_eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--proved", required=True, help="endpoints that differ in structure only")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", type=float, required=True, help="clock period that mapping aims at")
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Design(args.old, library)
    new = Design(args.new, library)
    structure = Structure()

    # endpoints compared by structure, then by proof
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    added = sorted(set(new_ends) - set(old_ends))
    removed = sorted(set(old_ends) - set(new_ends))
    differing = []
    for key in sorted(set(old_ends) & set(new_ends)):
        if structure.number(old, old_ends[key]) != structure.number(new, new_ends[key]):
            differing.append((key, old_ends[key], new_ends[key]))
    with tempfile.TemporaryDirectory() as work:
        proofs = prove(old, new, differing, work, args.threads)
    changed = sorted(key for key, equal in proofs.items() if not equal) + added
    equal = sorted(key for key, equal in proofs.items() if equal)
    if removed:
        raise SystemExit("endpoints missing from the new netlist: " + ", ".join(removed))

    # old nets by structure, for reuse where the new logic already exists
    old_nets = {}
    for instance in old.netlist.instances:
        if not library.combinational(instance.cell):
            continue
        pin = library.output_pin(instance.cell)
        old_nets.setdefault(structure.number(old, instance.pins[pin][0]), (instance, pin))

    # patch cone: new gates behind the changed endpoints, up to leaves or existing logic
    # Existing logic that an input port reaches is not reused, so that the port's late arrival
    # can be taken out of the cone below.
    # data ports: inputs that reach no register's clock or reset
    control = set()
    for instance in new.registers.values():
        for pin in ("CLK", "RESET_B"):
            if pin in instance.pins:
                control |= {leaf for leaf in new.cone([instance.pins[pin][0]])[1] if leaf.startswith("port:")}
    port_free = {}

    def reusable(net):
        if structure.number(new, net) not in old_nets:
            return False
        if net not in port_free:
            port_free[net] = not any(leaf.startswith("port:") and leaf not in control for leaf in new.cone([net])[1])
        return port_free[net]

    needed = {}
    full_cone, _ = new.cone([new_ends[key] for key in changed])
    stack = [new_ends[key] for key in changed]
    while stack:
        net = new.resolve(stack.pop())
        if new.leaf(net) is not None or reusable(net):
            continue
        instance = new.gate(net)
        if instance.name in needed:
            continue
        needed[instance.name] = instance
        for pin in library.cells[instance.cell]["inputs"]:
            stack.append(instance.pins[pin][0])

    # cone data: each line a Tcl list
    nets = {}

    def net_id(net):
        net = new.resolve(net)
        if net not in nets:
            nets[net] = len(nets)
        return nets[net]

    lines = []
    for name, instance in sorted(full_cone.items()):
        pin = library.output_pin(instance.cell)
        connections = []
        for input_pin in library.cells[instance.cell]["inputs"]:
            connections += [input_pin, net_id(instance.pins[input_pin][0])]
        lines.append(["gate", name, instance.cell, pin, net_id(instance.pins[pin][0]), connections])
    for net, number in list(nets.items()):
        leaf = new.leaf(net)
        if leaf is not None:
            kind, _, value = leaf.partition(":")
            if kind == "pin":
                register, _, pin = value.rpartition("/")
                owner = old.registers.get(register) or new.registers[register]
                lines.append(["net", number, "pin", database_name(owner.name), pin])
            elif kind == "port":
                lines.append(["net", number, "port", value])
            elif kind == "const":
                lines.append(["net", number, "const", value])
            else:
                raise SystemExit(f"cone input {net} has no driver")
            continue
        found = old_nets.get(structure.number(new, net)) if reusable(net) else None
        if found is not None:
            instance, pin = found
            lines.append(["net", number, "reuse", database_name(instance.name), pin, instance.cell])
        lines.append(["net", number, "gate", new.gate(net).name])
    for key in changed:
        target, _, pin = key.rpartition("/")
        if key.startswith("port:"):
            lines.append(["port", key[5:], net_id(new_ends[key])])
        elif target in old.registers:
            lines.append(["endpoint", database_name(old.registers[target].name), pin, net_id(new_ends[key])])
    for register in sorted({key.rpartition("/")[0] for key in added}):
        instance = new.registers[register]
        connections = []
        for pin in library.cells[instance.cell]["inputs"]:
            net = instance.pins[pin][0]
            leaf = new.leaf(net) or ""
            connections += [pin, net_id(net), leaf.partition(":")[0]]
        lines.append(["register", database_name(instance.name), instance.cell, library.output_pin(instance.cell),
                      net_id(instance.pins["Q"][0]), connections])

    # late inputs
    # An endpoint whose new cone reads an input port directly gets the cone twice, with the port
    # held at 0 and at 1, and a multiplexer on the port. The port's input delay then no longer
    # adds to the depth of the cone (soft_ready into the queue pointers took 19 gates).
    targets = {net_id(new_ends[key]): new.resolve(new_ends[key]) for key in changed
               if key.rpartition("/")[2] in ("D", "GATE")}
    late = {}
    for item, net in targets.items():
        gates = {}
        ports = set()
        stack = [net]
        while stack:
            current = new.resolve(stack.pop())
            leaf = new.leaf(current)
            if leaf is not None:
                if leaf.startswith("port:") and leaf not in control:
                    ports.add(current)
                continue
            if reusable(current):
                continue
            instance = new.gate(current)
            if instance.name not in gates:
                gates[instance.name] = instance
                stack += [instance.pins[pin][0] for pin in library.cells[instance.cell]["inputs"]]
        if len(ports) > 1:
            raise SystemExit(f"cone of net {net} reads {len(ports)} input ports")
        if ports:
            late.setdefault(ports.pop(), {})[item] = (net, gates)
    cofactor_gates = 0
    for port, entries in sorted(late.items()):
        gates = {}
        for net, cone in entries.values():
            gates.update(cone)
        boundary = {}
        for instance in gates.values():
            for pin in library.cells[instance.cell]["inputs"]:
                net = new.resolve(instance.pins[pin][0])
                if net != port and (new.leaf(net) is not None or reusable(net)):
                    boundary[net] = net_id(net)
        with tempfile.TemporaryDirectory() as work:
            mapped = cofactors(new, library, [gates[name] for name in sorted(gates)],
                               {item: net for item, (net, cone) in sorted(entries.items())}, port, boundary, work, args)
        aliases = {}
        for left, right in mapped.aliases:
            for target, source in zip(left, right):
                aliases[target] = source
        local = {}

        def mapped_id(name):
            while name in aliases:
                name = aliases[name]
            match = re.fullmatch(r"n(\d+)", name)
            if match:
                return int(match.group(1))
            if name not in local:
                local[name] = len(nets) + len(local) + 1000000
            return local[name]

        replaced = set(entries)
        lines = [line for line in lines if not (line[0] == "gate" and line[4] in replaced)]
        for instance in sorted(mapped.instances, key=lambda instance: instance.name):
            pin = library.output_pin(instance.cell)
            connections = []
            for input_pin in library.cells[instance.cell]["inputs"]:
                connections += [input_pin, mapped_id(instance.pins[input_pin][0])]
            lines.append(["gate", "cofactor_" + re.sub(r"\W", "_", instance.name), instance.cell, pin,
                          mapped_id(instance.pins[pin][0]), connections])
            cofactor_gates += 1
        for item in sorted(entries):
            lines.append(["gate", f"cofactor_mux_{item}", "sg13g2_mux2_1", "X", item,
                          ["A0", mapped_id(f"o{item}_0"), "A1", mapped_id(f"o{item}_1"), "S", net_id(port)]])
        print(f"cones: {len(entries)} endpoints read {port} through its cofactors, {len(mapped.instances)} gates")

    # gates that the patch adds, where every reuse succeeds
    drivers = {line[4]: line for line in lines if line[0] == "gate"}
    boundary_ids = {line[1] for line in lines if line[0] == "net" and line[2] in ("pin", "port", "const", "reuse")}
    patch_kinds = collections.Counter()
    seen = set()
    stack = [line[3] for line in lines if line[0] == "endpoint"]
    stack += [line[5][line[5].index("D") + 1] for line in lines if line[0] == "register"]
    while stack:
        item = stack.pop()
        if item in seen or item in boundary_ids:
            continue
        seen.add(item)
        line = drivers[item]
        patch_kinds[line[2]] += 1
        stack += line[5][1::2]

    with open(args.patch, "w") as handle:
        for line in lines:
            handle.write(" ".join(tcl_word(item) if not isinstance(item, list) else
                                  "{" + " ".join(tcl_word(value) for value in item) + "}" for item in line) + "\n")

    # report
    kinds = patch_kinds
    full_kinds = collections.Counter(instance.cell for instance in full_cone.values())
    by_module = collections.Counter(module_of(key) for key in changed)
    with open(args.report, "w") as handle:
        handle.write(f"endpoints: {len(old_ends)} in the old netlist, {len(new_ends)} in the new\n")
        handle.write(f"structurally different: {len(differing)}, proved equal: {len(equal)}, changed: "
                     f"{len(changed) - len(added)}, new: {len(added)}\n")
        handle.write("changed by module: " + ", ".join(f"{module} {count}" for module, count in sorted(by_module.items())) + "\n")
        handle.write(f"new cone: {len(full_cone)} gates, {len(needed)} not found in the old netlist, "
                     f"{sum(kinds.values())} to add after the cofactors of late ports\n\n")
        handle.write("changed endpoints\n")
        for key in changed:
            handle.write(f"  {key}{' (new)' if key in added else ''}\n")
        handle.write("\ngates to add by kind\n")
        for cell, count in sorted(kinds.items()):
            handle.write(f"  {cell} {count}\n")
        # a metal-only change would take every added gate and register from spare cells
        spares = collections.Counter(kinds)
        for register in {key.rpartition("/")[0] for key in added}:
            spares[new.registers[register].cell] += 1
        handle.write(f"\nspare cells for a metal-only change: {sum(spares.values())}\n")
        for cell, count in sorted(spares.items()):
            handle.write(f"  {cell} {count}\n")
        handle.write("\nwhole new cone by kind\n")
        for cell, count in sorted(full_kinds.items()):
            handle.write(f"  {cell} {count}\n")
    with open(args.proved, "w") as handle:
        for key in equal:
            handle.write(f"{key}\n")
    print(f"cones: {len(differing)} endpoints differ in structure, {len(equal)} proved equal, "
          f"{len(changed)} changed ({len(added)} new), {sum(kinds.values())} gates to add")
    return 0


if __name__ == "__main__":
    sys.exit(main())
