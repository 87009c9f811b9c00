#!/usr/bin/env python3
"""Checks of the hand-off views against the final database, its netlist, parasitics and GDS."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import threading

MODES = {
    "func": {"periods": {"clk": 8.138, "apb_pclk": 20.0}, "case": {"test_mode": 0, "scan_en": 0}},
    "shift": {"periods": {"clk": 40.0, "apb_pclk": 40.0}, "case": {"test_mode": 1}},
}
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "macros": "slow_1p08V_125C", "capacitance": 1.12},
    "fast": {"cells": "fast_1p32V_m40C", "macros": "fast_1p32V_m55C", "capacitance": 0.88},
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
SUPPLY_LAYER = "TopMetal1"

# A model may differ from flat timing of the same netlist by its table interpolation and by
# the merging of paths into one arc per port and clock. 20 ps is well under the 50 ps hold
# uncertainty and the smallest budget margin that a chip team acts on.
TOLERANCE_NS = 0.020
# extracted capacitance of the two corners against the ratio of their scale factors
SPEF_RATIO_TOLERANCE = 0.002

failures = 0
printing = threading.Lock()


def report(passed, item, text):
    global failures
    with printing:
        if not passed:
            failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}", flush=True)


# LEF
def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\nMACRO {macro}\n(.*?)\nEND {macro}\n", text, re.S)
    if not match:
        raise RuntimeError(f"{path} has no macro {macro}")
    body = match.group(1) + "\n"
    size = re.search(r"\n\s*SIZE ([-0-9.]+) BY ([-0-9.]+) ;", body)
    origin = re.search(r"\n\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;", body)
    if not size:
        raise RuntimeError(f"{path} gives no SIZE")
    lef = {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": {},
        "obstructions": {},
        "layers": set(re.findall(r"\bLAYER (\S+) ;", text)),
    }
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END (\S+)$", body, re.S | re.M):
        if pin.group(3) != pin.group(1):
            raise RuntimeError(f"pin {pin.group(1)} ends as {pin.group(3)}")
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"\bUSE (\w+)", pin_body)
        lef["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"\n\s*OBS\n(.*?)\n\s*END\n", body, re.S)
    if obstruction:
        for layer, rectangle in shapes(obstruction.group(1)):
            lef["obstructions"].setdefault(layer, []).append(rectangle)
    return lef


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            raise RuntimeError("polygon shapes are not read")
    return found


def side(rectangle, width, height):
    x1, y1, x2, y2 = rectangle
    sides = []
    if x1 <= 0.0:
        sides.append("west")
    if x2 >= width:
        sides.append("east")
    if y1 <= 0.0:
        sides.append("south")
    if y2 >= height:
        sides.append("north")
    return "/".join(sides) or "inside"


DUMP_DATABASE = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set file [open $::env(CHECK_OUT) w]
puts $file "die [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
        [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $file
"""


def read_database(database, work):
    script = os.path.join(work, "database.tcl")
    out = os.path.join(work, "database.txt")
    with open(script, "w") as handle:
        handle.write(DUMP_DATABASE)
    environment = dict(os.environ, CHECK_DB=database, CHECK_OUT=out)
    log = os.path.join(work, "database.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=600)
    if result.returncode:
        raise RuntimeError(f"openroad could not read {database} ({log})")
    found = {"pins": {}}
    with open(out) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                found["die"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "pin":
                name, signal, direction, layer = words[1:5]
                pin = found["pins"].setdefault(name, {"signal": signal, "direction": direction, "shapes": []})
                pin["shapes"].append((layer, tuple(round(float(value), 3) for value in words[5:9])))
    if "die" not in found or not found["pins"]:
        raise RuntimeError(f"no die or pins read from {database}")
    return found


def check_lef(args):
    lef = read_lef(args.lef, args.design)
    database = read_database(args.db, args.work)
    x1, y1, x2, y2 = database["die"]
    width, height = round(x2 - x1, 3), round(y2 - y1, 3)

    passed = lef["size"] == (width, height) and lef["origin"] == (-x1, -y1)
    report(passed, "lef size", f"LEF {lef['size'][0]} x {lef['size'][1]} um, die {width} x {height} um")

    problems = []
    sides = {}
    for name, pin in database["pins"].items():
        if name not in lef["pins"]:
            problems.append(f"{name} missing")
            continue
        shifted = sorted((layer, tuple(round(value - offset, 3) for value, offset in zip(box, (x1, y1, x1, y1))))
                         for layer, box in pin["shapes"])
        if sorted(lef["pins"][name]["shapes"]) != shifted:
            problems.append(f"{name} shapes differ")
        if lef["pins"][name]["direction"] != pin["direction"]:
            problems.append(f"{name} is {lef['pins'][name]['direction']} in the LEF and {pin['direction']} in the database")
        if pin["signal"] in ("POWER", "GROUND"):
            if {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
                problems.append(f"{name} is not on {SUPPLY_LAYER} alone")
            continue
        for layer, box in lef["pins"][name]["shapes"]:
            key = (side(box, width, height), layer)
            sides[key] = sides.get(key, 0) + 1
            if key[0] == "inside":
                problems.append(f"{name} does not reach the die edge")
    problems += [f"{name} not in the database" for name in lef["pins"] if name not in database["pins"]]
    summary = ", ".join(f"{count} {where} on {layer}" for (where, layer), count in sorted(sides.items()))
    report(not problems, "lef pins", "; ".join(problems[:5]) if problems else
           f"{len(database['pins'])} pins as in the database ({summary})")

    problems = []
    for layer in SIGNAL_LAYERS:
        rectangles = lef["obstructions"].get(layer, [])
        if not any(r[0] <= 0 and r[1] <= 0 and r[2] >= width and r[3] >= height for r in rectangles):
            problems.append(f"{layer} not obstructed over the die")
    extra = sorted(set(lef["obstructions"]) - set(SIGNAL_LAYERS))
    if extra:
        problems.append(f"obstructions on {', '.join(extra)}")
    report(not problems, "lef obstructions", "; ".join(problems) if problems else
           f"{', '.join(SIGNAL_LAYERS)} over the whole die, no other layer")

    used = sorted(lef["layers"] & set(CHIP_LAYERS))
    report(not used, "lef chip layers", f"shapes on {', '.join(used)}" if used else
           f"nothing on {' or '.join(CHIP_LAYERS)}")
    return lef, (width, height)


# GDS
def gds_layers(map_path):
    drawing, pins, labels = {}, {}, {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                continue
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME":
                labels[purposes[0].split("/")[0]] = (layer, datatype)
            elif "NET" in purposes or purposes == ["VIA"]:
                drawing[name] = layer
            elif purposes == ["PIN", "LEFPIN"]:
                pins[name] = (layer, datatype)
    return drawing, pins, labels


def check_gds(args, lef, size):
    import klayout.db as kdb

    drawing, pin_layers, label_layers = gds_layers(os.path.join(args.platform, "sg13g2.map"))
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if cell.name == args.design]
    if len(tops) != 1:
        raise RuntimeError(f"{args.gds} has no top cell {args.design}")
    top = tops[0]
    box = top.dbbox()
    passed = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) == (0, 0) + size
    report(passed, "gds size", f"top cell {box.left},{box.bottom} to {box.right},{box.top} um, LEF {size[0]} x {size[1]} um")

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for layer in CHIP_LAYERS:
            if info.layer == drawing[layer]:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    counts[layer] = counts.get(layer, 0) + 1
                    shapes.next()
    report(not counts, "gds chip layers", f"shapes {counts}" if counts else
           f"nothing on {' or '.join(CHIP_LAYERS)} in the whole hierarchy")

    def shapes_on(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return [] if index is None else list(top.shapes(index).each())

    problems = []
    checked = 0
    for name, pin in lef["pins"].items():
        for layer, rectangle in pin["shapes"]:
            boxes = {(round(shape.dbbox().left, 3), round(shape.dbbox().bottom, 3), round(shape.dbbox().right, 3),
                      round(shape.dbbox().top, 3)) for shape in shapes_on(*pin_layers[layer]) if shape.is_box()}
            if rectangle not in boxes:
                problems.append(f"{name} has no {layer} pin shape at {rectangle}")
            checked += 1
        texts = [shape for layer in {layer for layer, _ in pin["shapes"]} for shape in shapes_on(*label_layers[layer])
                 if shape.is_text() and shape.text_string == name]
        inside = any(r[0] <= text.text_dpos.x <= r[2] and r[1] <= text.text_dpos.y <= r[3]
                     for text in texts for _, r in pin["shapes"])
        if not inside:
            problems.append(f"{name} has no label on its pin")
    report(not problems, "gds pins", "; ".join(problems[:5]) if problems else
           f"{checked} LEF pin shapes drawn on their pin layers, {len(lef['pins'])} labels")


# parasitics
def spef_totals(path):
    unit = None
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                resistance += float(line.split()[3])
    if unit is None or capacitance == 0.0:
        raise RuntimeError(f"{path} has no C_UNIT or no net")
    return capacitance * unit, resistance


def check_spef(args):
    totals = {}
    for corner in CORNERS:
        totals[corner] = spef_totals(os.path.join(args.views, f"{args.design}_{corner}.spef"))
    ratio = totals["slow"][0] / totals["fast"][0]
    expected = CORNERS["slow"]["capacitance"] / CORNERS["fast"]["capacitance"]
    passed = abs(ratio / expected - 1) <= SPEF_RATIO_TOLERANCE and \
        abs(totals["slow"][1] / totals["fast"][1] - 1) <= SPEF_RATIO_TOLERANCE
    report(passed, "spef corners",
           f"capacitance {totals['slow'][0]:.1f} pF slow, {totals['fast'][0]:.1f} pF fast (ratio {ratio:.4f}, "
           f"expected {expected:.4f}); resistance {totals['slow'][1] / 1e6:.3f} and {totals['fast'][1] / 1e6:.3f} Mohm")
    if args.nominal_spef:
        nominal = spef_totals(args.nominal_spef)
        problems = []
        for corner, setting in CORNERS.items():
            scale = totals[corner][0] / nominal[0]
            if abs(scale / setting["capacitance"] - 1) > SPEF_RATIO_TOLERANCE:
                problems.append(f"{corner} is {scale:.4f} times nominal, not {setting['capacitance']}")
        report(not problems, "spef against nominal extraction",
               "; ".join(problems) if problems else
               f"slow and fast are {totals['slow'][0] / nominal[0]:.4f} and {totals['fast'][0] / nominal[0]:.4f} "
               f"times {nominal[0]:.1f} pF of {os.path.basename(args.nominal_spef)}")


# timing
def libraries(args, corner):
    setting = CORNERS[corner]
    files = [os.path.join(args.platform, "lib", f"sg13g2_stdcell_{setting['cells']}.lib")]
    files += [os.path.join(args.sram_dir, "lib", f"{macro}_{setting['macros']}.lib") for macro in args.sram_macros]
    for path in files:
        if not os.path.isfile(path):
            raise RuntimeError(f"no library {path}")
    return files


def port_declarations(netlist, module):
    """Ports of the module in a flat netlist: name, direction and range."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise RuntimeError(f"{netlist} has no module {module}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(2), re.M):
        for name in declaration.group(3).split(","):
            ports[name.strip()] = (declaration.group(1), (declaration.group(2) or "").replace(" ", ""))
    if not ports:
        raise RuntimeError(f"{netlist} declares no ports")
    return ports


COMMON_TIMING = r"""
proc report_ports {path} {
  set file [open $path w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $file [format "%s\t%s\t%s\t%s" [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $file
}

proc constrain {mode periods cases derate related} {
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.25 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  if {$derate} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
  }
  dict for {port value} $cases {
    set_case_analysis $value [get_ports $port]
  }
  set_clock_groups -asynchronous -group clk -group apb_pclk
  set_load 0.010 [all_outputs]
  dict for {port clocks} $related {
    foreach clock $clocks {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock -add_delay [get_ports $port]
      }
    }
  }
}
"""

MODEL_TIMING = r"""
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_SHELL)
link_design shell
set related {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells block]]] {
  set from [string range [get_full_name [$edge from_pin]] 6 end]
  set to [string range [get_full_name [$edge to_pin]] 6 end]
  if {[dict exists $::env(CHECK_PERIODS) $from] && $to ne $from} {
    if {![dict exists $related $to] || $from ni [dict get $related $to]} {
      dict lappend related $to $from
    }
  }
}
set file [open $::env(CHECK_RELATED) w]
dict for {port clocks} $related {
  puts $file "$port\t[join $clocks { }]"
}
close $file
constrain $::env(CHECK_MODE) $::env(CHECK_PERIODS) $::env(CHECK_CASES) $::env(CHECK_DERATE) $related
report_ports $::env(CHECK_OUT)
"""

FLAT_TIMING = r"""
foreach library $::env(CHECK_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
set related {}
set file [open $::env(CHECK_RELATED)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] port clocks
  dict set related $port [split $clocks]
}
close $file
constrain $::env(CHECK_MODE) $::env(CHECK_PERIODS) $::env(CHECK_CASES) $::env(CHECK_DERATE) $related
report_parasitic_annotation
report_ports $::env(CHECK_OUT)

# ports without model arcs
# Each takes a zero delay on every clock, and flat timing must find no constrained path from
# or to it. The slack property of such a port is no proof, since it reads 0.0 on some clocks.
set file [open $::env(CHECK_UNTIMED) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $related $name] || [dict exists $::env(CHECK_PERIODS) $name]} continue
  set input [expr {[get_property $port direction] eq "input"}]
  foreach clock [dict keys $::env(CHECK_PERIODS)] {
    if {$input} {
      set_input_delay 0 -clock $clock -add_delay $port
    } else {
      set_output_delay 0 -clock $clock -add_delay $port
    }
  }
  set side [expr {$input ? "-from" : "-to"}]
  puts "no model arc: $name"
  report_checks $side $port -path_delay min_max
  puts $file "$name\t[llength [find_timing_paths $side $port -path_delay min_max]]"
}
close $file
"""


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, direction, late, early = line.rstrip("\n").split("\t")
            slacks[name] = (direction, number(late), number(early))
    return slacks


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e6 else value


def write_shell(path, ports, design):
    lines = [f"module shell ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {design} block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def timing_environment(args, mode, corner):
    setting = MODES[mode]
    return dict(os.environ,
                CHECK_MODE=mode,
                CHECK_PERIODS=" ".join(f"{clock} {period}" for clock, period in setting["periods"].items()),
                CHECK_CASES=" ".join(f"{port} {value}" for port, value in setting["case"].items()),
                CHECK_DESIGN=args.design)


def liberty_sessions(args, mode, corner, ports):
    """Per-port slacks of the model in a shell and of the flat netlist, without and with OCV."""
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    model = os.path.join(args.views, f"{args.design}_{mode}_{corner}.lib")
    spef = os.path.join(args.views, f"{args.design}_{corner}.spef")
    for path in (model, spef):
        if not os.path.isfile(path):
            raise RuntimeError(f"no view {path}")
    shell = os.path.join(work, "shell.v")
    write_shell(shell, ports, args.design)
    related = os.path.join(work, "related.txt")
    with open(os.path.join(work, "model.tcl"), "w") as handle:
        handle.write(COMMON_TIMING + MODEL_TIMING)
    with open(os.path.join(work, "flat.tcl"), "w") as handle:
        handle.write(COMMON_TIMING + FLAT_TIMING)

    results = {}
    for derate in (0, 1):
        environment = timing_environment(args, mode, corner)
        environment.update(CHECK_MODEL=model, CHECK_SHELL=shell, CHECK_RELATED=related, CHECK_DERATE=str(derate),
                           CHECK_OUT=os.path.join(work, f"model_{derate}.txt"))
        run_with(["sta", "-no_init", "-no_splash", "-exit", os.path.join(work, "model.tcl")],
                 os.path.join(work, f"model_{derate}.log"), environment)
        environment.update(CHECK_LIBRARIES=" ".join(libraries(args, corner)), CHECK_NETLIST=args.netlist,
                           CHECK_SPEF=spef, CHECK_OUT=os.path.join(work, f"flat_{derate}.txt"),
                           CHECK_UNTIMED=os.path.join(work, f"untimed_{derate}.txt"))
        run_with(["sta", "-no_init", "-no_splash", "-exit", os.path.join(work, "flat.tcl")],
                 os.path.join(work, f"flat_{derate}.log"), environment)
        results[derate] = (read_slacks(os.path.join(work, f"model_{derate}.txt")),
                           read_slacks(os.path.join(work, f"flat_{derate}.txt")))
    with open(related) as handle:
        timed = {line.split("\t")[0] for line in handle if line.strip()}
    untimed = {}
    with open(os.path.join(work, "untimed_1.txt")) as handle:
        for line in handle:
            name, paths = line.rstrip("\n").split("\t")
            untimed[name] = int(paths)
    return results, timed, untimed


def run_with(command, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if result.returncode:
        with open(log) as handle:
            tail = handle.read().splitlines()[-3:]
        raise RuntimeError(f"{command[0]} exited with {result.returncode} ({log}): {' | '.join(tail)}")


def judge_liberty(mode, corner, results, timed, untimed):
    checks = [
        ("input setup", "input", 1),
        ("input hold", "input", 2),
        ("clock to output max", "output", 1),
        ("clock to output min", "output", 2),
    ]
    clocks = set(MODES[mode]["periods"])
    # The model's input checks carry the block's own OCV, which a chip's delay derates don't
    # scale, so they are held against flat timing with the derates however the model is timed.
    # Its delay arcs are nominal and take the chip's derates, so flat timing matches those.
    derated = results[1][1]
    for derate, (model, flat) in sorted(results.items()):
        condition = "model with 5% derates" if derate else "model without derates"
        for label, direction, column in checks:
            reference = derated if direction == "input" else flat
            compared_with = "flat timing with 5% OCV" if direction == "input" or derate else "flat timing without OCV"
            worst = None
            problems = [f"{name} not in the model" for name in sorted(set(reference) - set(model))]
            compared = 0
            for name, values in sorted(reference.items()):
                if values[0] != direction or name not in timed or name not in model:
                    continue
                timed_flat, timed_model = values[column], model[name][column]
                if timed_flat is None or timed_model is None:
                    problems.append(f"{name} timed only {'in the model' if timed_flat is None else 'flat'}")
                    continue
                compared += 1
                difference = timed_model - timed_flat
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, name, timed_model, timed_flat)
            if not compared:
                problems.append("no port compared")
            passed = not problems and abs(worst[0]) <= TOLERANCE_NS
            text = f"against {compared_with}; " + "; ".join(problems[:4]) + ("; " if problems else "")
            if worst:
                text += (f"{compared} ports, worst slack difference {worst[0] * 1000:+.1f} ps at {worst[1]} "
                         f"({worst[2]:.3f} ns model, {worst[3]:.3f} ns flat), tolerance {TOLERANCE_NS * 1000:.0f} ps")
            report(passed, f"liberty {mode} {corner} {label}, {condition}", text)

    expected = sorted(name for name in derated if name not in timed and name not in clocks)
    missing = [name for name in expected if name not in untimed]
    paths = [f"{name} has {untimed[name]} timed paths" for name in expected if untimed.get(name)]
    problems = [f"{name} not checked in flat timing" for name in missing] + paths
    report(not problems, f"liberty {mode} {corner} ports without arcs",
           "; ".join(problems) if problems else
           (f"{', '.join(expected)}: no constrained path in flat timing with 5% OCV, the mode's case values "
            f"and a zero delay on {' and '.join(sorted(clocks))}" if expected else "every data port has an arc"))


# constraints
SDC_LOAD = r"""
foreach library $::env(CHECK_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# every object query of the SDC must match, and only ports and clocks may be named
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set ::unmatched {}
set ::named {}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    dict incr ::named QUERY
    set flags [lrange $args 0 end-1]
    if {"-quiet" ni $flags && "-of_objects" ni $flags} {
      foreach pattern [lindex $args end] {
        if {![llength [::unchecked_QUERY {*}$flags -quiet $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [::unchecked_QUERY {*}$args -quiet]
  }]
}
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
puts "queries: $::named"
puts "unmatched: [llength $::unmatched] [lrange $::unmatched 0 9]"
if {$failed} {
  puts "read_sdc failed: $message"
}
puts "clocks: [llength [all_clocks]]"
"""


def check_sdc(args, mode, corner, path):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(path):
        raise RuntimeError(f"no SDC {path}")
    environment = timing_environment(args, mode, corner)
    environment.update(CHECK_LIBRARIES=" ".join(libraries(args, corner)), CHECK_NETLIST=args.netlist, CHECK_SDC=path)
    script = os.path.join(work, "sdc.tcl")
    with open(script, "w") as handle:
        handle.write(SDC_LOAD)
    log = os.path.join(work, "sdc.log")
    run_with(["sta", "-no_init", "-no_splash", "-exit", script], log, environment)
    with open(log) as handle:
        text = handle.read()
    unmatched = re.search(r"^unmatched: (\d+) (.*)$", text, re.M)
    queries = re.search(r"^queries: (.*)$", text, re.M)
    clocks = re.search(r"^clocks: (\d+)$", text, re.M)
    warnings = [line for line in text.splitlines() if re.match(r"(Warning|Error)", line)]
    if not (unmatched and queries and clocks):
        raise RuntimeError(f"the SDC session gave no summary ({log})")
    named = dict(zip(queries.group(1).split()[::2], queries.group(1).split()[1::2]))
    problems = []
    if int(unmatched.group(1)):
        problems.append(f"{unmatched.group(1)} unmatched: {unmatched.group(2)}")
    if "read_sdc failed" in text:
        problems.append(re.search(r"^read_sdc failed: (.*)$", text, re.M).group(1))
    problems += warnings[:3]
    if "reference_pin" in open(path).read():
        problems.append("a port delay names a reference pin inside the block")
    inner = sorted(set(named) - {"get_ports", "get_clocks", "get_lib_cells"})
    if inner:
        problems.append(f"names inner objects through {', '.join(inner)}")
    if int(clocks.group(1)) != len(MODES[mode]["periods"]):
        problems.append(f"{clocks.group(1)} clocks")
    report(not problems, f"sdc {os.path.basename(path)}",
           "; ".join(problems) if problems else
           f"loads on {os.path.basename(args.netlist)} with no unmatched object, "
           f"{named.get('get_ports', 0)} port and {named.get('get_clocks', 0)} clock queries")


# scan
def check_scan(args):
    with open(args.scan_list) as handle:
        listing = json.load(handle)
    with open(args.stitched) as handle:
        stitched = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
    with open(args.scan_def) as handle:
        text = handle.read()
    with open(args.netlist) as handle:
        netlist = handle.read()
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s+\(", netlist, re.M))

    problems = []
    declared = re.search(r"^SCANCHAINS (\d+) ;", text, re.M)
    entries = re.findall(r"^- (\S+)\n(.*?);\n", text, re.M | re.S)
    if not declared or int(declared.group(1)) != len(entries):
        problems.append("SCANCHAINS count does not match its entries")
    flops = {}
    for name, body in entries:
        chain = int(re.match(r"chain(\d+)", name).group(1))
        start = re.search(r"\+ START (\S+) (\S+)", body)
        stop = re.search(r"\+ STOP (\S+) (\S+)", body)
        ordered = re.search(r"\+ ORDERED\n(.*?)\n\s*\+ STOP", body, re.S)
        if not (start and stop and ordered):
            problems.append(f"{name} lacks START, ORDERED or STOP")
            continue
        cells = [line.strip().replace("\\", "") for line in ordered.group(1).splitlines()]
        flops[chain] = flops.get(chain, 0) + len(cells)
        missing = [cell for cell in cells if cell not in instances]
        if missing:
            problems.append(f"{name}: {len(missing)} cells not in the netlist ({missing[0]})")
        for kind, (component, pin) in (("START", start.groups()), ("STOP", stop.groups())):
            if component == "PIN":
                port = f"scan_{'in' if kind == 'START' else 'out'}[{chain}]"
                if pin != port:
                    problems.append(f"{name} {kind} at port {pin}, not {port}")
            elif component.replace("\\", "") not in instances:
                problems.append(f"{name} {kind} at {component}, which is not in the netlist")
    for chain, expected in stitched.items():
        listed = next((entry for entry in listing["chains"] if entry["chain"] == chain), None)
        if flops.get(chain) != expected["flops"]:
            problems.append(f"chain {chain} has {flops.get(chain)} flops in the DEF, {expected['flops']} stitched")
        if listed is None or listed["length"] != expected["flops"] or \
                len(listed["lockup_latches"]) != expected["lockups"]:
            problems.append(f"chain {chain} differs between the chain list and the stitching")
    lengths = ", ".join(str(flops.get(chain)) for chain in sorted(stitched))
    report(not problems, "scan description", "; ".join(problems[:5]) if problems else
           f"{len(entries)} DEF chains in {len(stitched)} scan chains of {lengths} flops, "
           f"{sum(chain['lockups'] for chain in stitched.values())} lockup latches, every cell in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--db", help="final database")
    parser.add_argument("--gds", help="GDS to hold against the LEF (default: the views' own)")
    parser.add_argument("--lef", help="LEF (default: the views' own)")
    parser.add_argument("--netlist", help="netlist (default: the views' own)")
    parser.add_argument("--sdc", action="append", default=[], help="MODE:CORNER:FILE in place of the views' SDC")
    parser.add_argument("--stitched", help="chain report of the scan stitching")
    parser.add_argument("--scan-def", help="scan DEF (default: the views' own)")
    parser.add_argument("--scan-list", help="chain list (default: the views' own)")
    parser.add_argument("--nominal-spef", help="the flow's nominal extraction of the same database")
    parser.add_argument("--items", default="lef,gds,spef,liberty,sdc,scan")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="pic_top")
    args = parser.parse_args()

    args.platform = os.environ.get("PLATFORM_DIR", "")
    args.sram_dir = os.environ.get("SRAM_DIR", "")
    args.sram_macros = os.environ.get("SRAM_MACROS", "").split()
    args.lef = args.lef or os.path.join(args.views, f"{args.design}.lef")
    args.gds = args.gds or os.path.join(args.views, f"{args.design}.gds")
    args.netlist = args.netlist or os.path.join(args.views, f"{args.design}.v")
    args.scan_def = args.scan_def or os.path.join(args.views, f"{args.design}_scan.def")
    args.scan_list = args.scan_list or os.path.join(args.views, f"{args.design}_scan_chains.json")
    items = args.items.split(",")
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    sdc = {(mode, corner): os.path.join(args.views, f"pic_{mode}_{corner}.sdc") for mode in modes for corner in corners}
    for entry in args.sdc:
        mode, corner, path = entry.split(":", 2)
        sdc[(mode, corner)] = path
    os.makedirs(args.work, exist_ok=True)

    def attempt(item, action, *values):
        try:
            return action(*values)
        except Exception as error:
            report(False, item, f"could not run: {error}")
            return None

    if not (args.platform and args.sram_dir and args.sram_macros):
        report(False, "setup", "PLATFORM_DIR, SRAM_DIR and SRAM_MACROS must be set")
        sys.exit(1)

    if "lef" in items or "gds" in items:
        if not args.db:
            report(False, "lef", "no database given")
        else:
            found = attempt("lef", check_lef, args)
            if found and "gds" in items:
                attempt("gds", check_gds, args, *found)
    if "spef" in items:
        attempt("spef", check_spef, args)
    if "scan" in items:
        attempt("scan", check_scan, args)

    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        ports = None
        if "liberty" in items:
            ports = attempt("liberty", port_declarations, args.netlist, args.design)
        for mode in modes:
            for corner in corners:
                if "sdc" in items:
                    sessions[("sdc", mode, corner)] = pool.submit(check_sdc, args, mode, corner, sdc[(mode, corner)])
                if "liberty" in items and ports:
                    sessions[("liberty", mode, corner)] = pool.submit(liberty_sessions, args, mode, corner, ports)
        for (item, mode, corner), future in sessions.items():
            try:
                result = future.result()
            except Exception as error:
                report(False, f"{item} {mode} {corner}", f"could not run: {error}")
                continue
            if item == "liberty":
                judge_liberty(mode, corner, *result)

    print(f"VIEWS {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
