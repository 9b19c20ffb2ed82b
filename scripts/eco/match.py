import argparse
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
# Spares that serve another kind of gate with their other inputs held low:
# kind -> {spare master: pins of the kind to pins of the spare}.
SUBSTITUTES = {
    "sg13g2_inv_1": {"sg13g2_inv_1": None,
                     "sg13g2_nor2_1": {"A": "A", "Y": "Y"},
                     "sg13g2_xnor2_1": {"A": "A", "Y": "Y"}},
    "sg13g2_nand2_1": {"sg13g2_nand2_1": None,
                       "sg13g2_a21oi_1": {"A": "A1", "B": "A2", "Y": "Y"}},
    "sg13g2_buf_2": {"sg13g2_buf_2": None,
                     "sg13g2_buf_8": None,
                     "sg13g2_mux2_1": {"A": "A0", "X": "X"}},
}


class Stop(Exception):
    pass


def word(key):
    return random.Random(key).getrandbits(WIDTH)


# LIBERTY
# Kinds of cell, pin directions and the function of every combinational
# output. Sequential cells are known by their groups, not their functions.
class Library:
    def __init__(self, path):
        self.kind = {}
        self.functions = {}
        self.expressions = {}
        self.inputs = defaultdict(list)
        cell = pin = direction = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if depth == 1:
                    found = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                    if found:
                        cell = found.group(1)
                        self.kind[cell] = "comb"
                        self.functions[cell] = {}
                        self.expressions[cell] = {}
                elif depth == 2 and cell:
                    found = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                    if found:
                        pin = found.group(1)
                        direction = None
                    elif re.match(r"ff\s*\(", text):
                        self.kind[cell] = "flop"
                    elif re.match(r"latch\s*\(", text):
                        self.kind[cell] = "latch"
                    elif text.startswith("clock_gating_integrated_cell"):
                        self.kind[cell] = "icg"
                elif depth == 3 and cell and pin:
                    found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if found:
                        direction = found.group(1)
                        if direction == "input":
                            self.inputs[cell].append(pin)
                    found = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if found and direction == "output":
                        self.expressions[cell][pin] = found.group(1)
                    if text.startswith("three_state"):
                        self.kind[cell] = "tristate"
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
        for cell, outputs in self.expressions.items():
            if self.kind[cell] != "comb":
                continue
            if not outputs:
                self.kind[cell] = "physical"
                continue
            if all(text in ("0", "1") for text in outputs.values()):
                self.kind[cell] = "tie"
            for pin, text in outputs.items():
                self.functions[cell][pin] = compile_function(text)

    def value_of_tie(self, master, pin):
        return MASK if self.expressions[master][pin] == "1" else 0


def python_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def compile_function(text):
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", text)))
    code = python_expression(text)
    return names, eval(f"lambda v: ({code}) & MASK" if names else f"lambda v: {MASK if text == '1' else 0}")


def verilog_expression(text, pins):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if text in ("0", "1"):
        return "1'b" + text
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda found: pins[found.group(1)], text)


# NETLIST
# The listing written by flow/eco/dump.tcl from a database or a linked
# netlist.
class Cell:
    __slots__ = ("name", "master", "x", "y", "dont_touch", "pins")

    def __init__(self, name, master, x, y, dont_touch):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.dont_touch = dont_touch
        self.pins = {}


class Net:
    __slots__ = ("name", "sigtype", "driver", "loads", "ports")

    def __init__(self, name, sigtype):
        self.name = name
        self.sigtype = sigtype
        self.driver = None
        self.loads = []
        self.ports = []


class Netlist:
    def __init__(self, path):
        self.blocks = set()
        self.pin_direction = {}
        self.cells = {}
        self.nets = {}
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                kind = fields[0]
                if kind == "conn":
                    inst, pin, name = fields[1:4]
                    cell = self.cells[inst]
                    net = self.nets[name]
                    cell.pins[pin] = name
                    if self.pin_direction.get((cell.master, pin)) == "OUTPUT":
                        net.driver = (inst, pin)
                    else:
                        net.loads.append((inst, pin))
                elif kind == "net":
                    self.nets[fields[1]] = Net(fields[1], fields[2])
                elif kind == "cell":
                    self.cells[fields[1]] = Cell(fields[1], fields[2], float(fields[3]), float(fields[4]),
                                                 fields[6] == "1")
                elif kind == "pin":
                    self.pin_direction[(fields[1], fields[2])] = fields[3]
                elif kind == "master":
                    if fields[2] == "block":
                        self.blocks.add(fields[1])
                elif kind == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
        for name, (direction, net_name) in self.ports.items():
            net = self.nets[net_name]
            if direction == "INPUT":
                if net.driver is None:
                    net.driver = ("", name)
            else:
                net.ports.append(name)

    def kind(self, library, cell):
        if cell.master in self.blocks:
            return "block"
        return library.kind.get(cell.master, "physical")

    def output_pins(self, cell):
        return [pin for pin, net in cell.pins.items()
                if self.pin_direction.get((cell.master, pin)) == "OUTPUT"]


# SIGNATURES
# Every net gets the same random words in both netlists for each source it
# comes from: register outputs, inputs, RAM and block outputs, clock gates,
# latches and the tie cells that both netlists name alike. Inputs that the
# sign-off holds (scan_en) are held here too.
def simulate(netlist, library, hold, named_ties, swaps=None):
    value = {}
    swaps = swaps or {}
    readers = defaultdict(list)
    waiting = {}
    ready = []
    for net in netlist.nets.values():
        driver = net.driver
        if driver is None:
            value[net.name] = 0
            ready.append(net.name)
            continue
        inst, pin = driver
        if inst == "":
            value[net.name] = hold[pin] if pin in hold else word("port:" + pin)
            ready.append(net.name)
            continue
        cell = netlist.cells[inst]
        kind = netlist.kind(library, cell)
        source = swaps.get(inst, inst)
        if kind == "comb":
            continue
        if kind == "tie":
            value[net.name] = word("tie:" + source) if source in named_ties else library.value_of_tie(cell.master, pin)
        elif kind in ("flop", "latch"):
            value[net.name] = word("reg:" + inst) ^ (MASK if pin.endswith("_N") else 0)
        elif kind == "icg":
            value[net.name] = word("clock:" + inst)
        else:
            value[net.name] = word(f"out:{inst}/{pin}")
        ready.append(net.name)
    for cell in netlist.cells.values():
        if netlist.kind(library, cell) != "comb":
            continue
        inputs = set()
        for pin in library.inputs[cell.master]:
            if pin in cell.pins:
                inputs.add(cell.pins[pin])
        waiting[cell.name] = len(inputs)
        for name in inputs:
            readers[name].append(cell.name)
        if not inputs:
            ready.extend(evaluate(netlist, library, cell, value))
    while ready:
        name = ready.pop()
        for inst in readers.get(name, ()):
            waiting[inst] -= 1
            if waiting[inst] == 0:
                ready.extend(evaluate(netlist, library, netlist.cells[inst], value))
    loops = 0
    for net in netlist.nets.values():
        if net.name not in value:
            value[net.name] = word("loop:" + net.name)
            loops += 1
    return value, loops


def evaluate(netlist, library, cell, value):
    done = []
    for pin, (names, function) in library.functions[cell.master].items():
        if pin not in cell.pins:
            continue
        inputs = {name: value.get(cell.pins.get(name), 0) for name in names}
        value[cell.pins[pin]] = function(inputs)
        done.append(cell.pins[pin])
    return done


# ENDPOINTS
# Register data, reset and set pins, clock gate enables, RAM and block inputs
# and output ports, each by a name that both netlists share.
def endpoints(netlist, library, skip_ports):
    found = {}
    for cell in netlist.cells.values():
        kind = netlist.kind(library, cell)
        if kind in ("flop", "latch"):
            pins = ("D", "RESET_B", "SET_B")
        elif kind == "icg":
            pins = ("GATE",)
        elif kind == "block":
            pins = [pin for pin in cell.pins if netlist.pin_direction.get((cell.master, pin)) == "INPUT"]
        else:
            continue
        for pin in pins:
            if (cell.master, pin) in netlist.pin_direction:
                found[f"{kind}:{cell.name}/{pin}"] = (cell.pins.get(pin), [(cell.name, pin)])
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in skip_ports):
            found["port:" + name] = (net, [])
    return found


def compare(base_points, new_points, base_value, new_value):
    changed = []
    for key, (net, _) in new_points.items():
        if key in base_points:
            if new_value.get(net, 0) != base_value.get(base_points[key][0], 0):
                changed.append(key)
    return sorted(changed)


class Matcher:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.liberty)
        self.base = Netlist(args.base)
        self.new = Netlist(args.new)
        self.hold = {}
        for item in args.hold:
            name, level = item.split("=")
            self.hold[name] = MASK if level == "1" else 0
        self.report = []
        self.operations = []
        self.spares = {}
        self.groups = defaultdict(list)
        for cell in self.base.cells.values():
            found = SPARE_NAME.match(cell.name)
            if found:
                self.spares[cell.name] = cell
                self.groups[found.group(1)].append(cell)
        self.named_ties = set()
        for name, cell in self.new.cells.items():
            other = self.base.cells.get(name)
            if other and other.master == cell.master and other.dont_touch and name not in self.spares \
                    and self.new.kind(self.library, cell) == "tie":
                self.named_ties.add(name)

    def say(self, text):
        self.report.append(text)
        print(text)

    def signatures(self, swaps=None):
        base_value, base_loops = simulate(self.base, self.library, self.hold, self.named_ties, swaps)
        new_value, new_loops = simulate(self.new, self.library, self.hold, self.named_ties)
        if base_loops or new_loops:
            self.say(f"nets on combinational loops: {base_loops} in the base, {new_loops} in the new netlist")
        return base_value, new_value

    # REWIRING BY NAME
    # A named tie cell that drives logic only in the new netlist takes over
    # the net of a named tie cell that drives it only in the base, its
    # sibling in the same scope first. A move is kept only if it brings
    # endpoints into agreement.
    def rewire_by_name(self, base_points, new_points):
        base_value, new_value = self.signatures()
        changed = compare(base_points, new_points, base_value, new_value)
        self.say(f"endpoints that differ before rewiring by name: {len(changed)}")

        def loaded(netlist, name):
            cell = netlist.cells[name]
            return any(netlist.nets[net].loads or netlist.nets[net].ports
                       for pin, net in cell.pins.items() if netlist.pin_direction.get((cell.master, pin)) == "OUTPUT")

        takers = sorted(name for name in self.named_ties if loaded(self.new, name) and not loaded(self.base, name))
        givers = [name for name in sorted(self.named_ties) if loaded(self.base, name) and not loaded(self.new, name)]
        swaps = {}
        for taker in takers:
            scope = taker.rsplit(".", 1)[0]
            for giver in sorted(givers, key=lambda name: (name.rsplit(".", 1)[0] != scope, name)):
                trial = dict(swaps)
                trial[giver] = taker
                trial_base, _ = simulate(self.base, self.library, self.hold, self.named_ties, trial)
                now = compare(base_points, new_points, trial_base, new_value)
                if len(now) < len(changed) and set(now) <= set(changed):
                    swaps = trial
                    givers.remove(giver)
                    changed = now
                    self.move_driver(giver, taker)
                    break
        base_value, _ = simulate(self.base, self.library, self.hold, self.named_ties, swaps)
        return base_value, new_value, compare(base_points, new_points, base_value, new_value)

    # The giver keeps an open net of its own, named as in the new netlist,
    # since a cell with no signal connection drops out of the netlist.
    def move_driver(self, giver, taker):
        cell = self.base.cells[giver]
        taker_cell = self.base.cells[taker]
        giver_pin = self.base.output_pins(cell)[0]
        taker_pin = [pin for (master, pin), direction in self.base.pin_direction.items()
                     if master == taker_cell.master and direction == "OUTPUT"][0]
        net = cell.pins[giver_pin]
        self.operations.append(("connect", taker, taker_pin, net))
        open_net = self.new.cells[giver].pins.get(giver_pin)
        if open_net and open_net != net:
            self.operations.append(("connect", giver, giver_pin, open_net))
        else:
            self.operations.append(("disconnect", giver, giver_pin))
        self.base.nets[net].driver = (taker, taker_pin)
        del cell.pins[giver_pin]
        taker_cell.pins[taker_pin] = net
        self.say(f"rewired by name: net {net} moves from {giver}/{giver_pin} to {taker}/{taker_pin}")

    # CONES
    # Each changed endpoint's function is traced back through the new
    # netlist until every net has a base net of the same signature or of the
    # inverse one, or is the output of a new register.
    def build_cones(self, changed, new_points, base_value, new_value):
        self.by_signature = defaultdict(list)
        for net in self.base.nets.values():
            if net.driver is None or net.sigtype in ("CLOCK", "POWER", "GROUND"):
                continue
            inst = net.driver[0]
            if inst in self.spares:
                continue
            if inst and self.base.kind(self.library, self.base.cells[inst]) == "icg":
                continue
            self.by_signature[base_value[net.name]].append(net.name)
        self.leaves = {}
        self.gates = []
        self.new_registers = {}
        self.needs = {}
        visited = set()
        stack = []
        for key in changed:
            net = new_points[key][0]
            self.needs[key] = net
            stack.append(net)
        while stack:
            name = stack.pop()
            if name is None or name in visited:
                continue
            visited.add(name)
            signature = new_value[name]
            net = self.new.nets[name]
            if net.driver is None:
                self.leaves[name] = ("const", 0)
                continue
            inst, pin = net.driver
            if inst == "":
                self.leaves[name] = ("base", signature)
                continue
            cell = self.new.cells[inst]
            kind = self.new.kind(self.library, cell)
            if kind == "flop" and (inst not in self.base.cells or
                                   self.base.kind(self.library, self.base.cells[inst]) != "flop"):
                self.leaves[name] = ("register", inst, pin.endswith("_N"))
                if inst not in self.new_registers:
                    self.new_registers[inst] = cell
                    for register_pin in ("D", "RESET_B"):
                        key = f"register:{inst}/{register_pin}"
                        self.needs[key] = cell.pins.get(register_pin)
                        stack.append(cell.pins.get(register_pin))
                    if "SET_B" in cell.pins:
                        raise Stop(f"new register {inst} has an asynchronous set, which no spare flop has")
                continue
            if kind == "tie" and inst not in self.named_ties:
                self.leaves[name] = ("const", library_constant(self.library, cell.master, pin))
                continue
            degenerate = signature in (0, MASK)
            if not degenerate and self.has_room(signature):
                self.leaves[name] = ("base", signature)
                continue
            if not degenerate and self.has_room(signature ^ MASK):
                self.leaves[name] = ("inverse", signature ^ MASK)
                continue
            if kind != "comb":
                raise Stop(f"{inst} ({cell.master}) of the new netlist has no counterpart in the base, "
                           f"and no spare provides {cell.master}")
            self.gates.append(inst)
            for input_pin in self.library.inputs[cell.master]:
                stack.append(cell.pins.get(input_pin))
        for key, net in self.needs.items():
            if net is None:
                self.leaves[f"unconnected:{key}"] = ("const", 0)
        self.say(f"new cone: {len(self.gates)} gates of the new netlist, {len(self.leaves)} leaves, "
                 f"{len(self.new_registers)} new registers")

    # A net at the fanout limit takes no further load, so a function whose
    # base nets are all full is built again from its inputs.
    def has_room(self, signature):
        return any(len(self.base.nets[name].loads) < FANOUT_LIMIT for name in self.by_signature.get(signature, ()))

    # PATCH LOGIC
    # The cones' gates as Verilog, mapped by ABC onto the kinds of spare gate
    # that the base holds.
    def write_patch(self, path):
        ports = {}
        inputs = []
        lines = []

        def port_for(leaf):
            if leaf not in ports:
                ports[leaf] = f"leaf_{len(ports)}"
                inputs.append((ports[leaf], leaf))
            return ports[leaf]

        net_names = {}

        def local(name):
            if name not in net_names:
                net_names[name] = f"n_{len(net_names)}"
            return net_names[name]

        for name, leaf in self.leaves.items():
            if name.startswith("unconnected:"):
                continue
            if leaf[0] == "base":
                lines.append(f"  assign {local(name)} = {port_for(('base', leaf[1]))};")
            elif leaf[0] == "inverse":
                lines.append(f"  assign {local(name)} = ~{port_for(('base', leaf[1]))};")
            elif leaf[0] == "register":
                invert = "~" if leaf[2] else ""
                lines.append(f"  assign {local(name)} = {invert}{port_for(('register', leaf[1]))};")
            else:
                lines.append(f"  assign {local(name)} = 1'b{1 if leaf[1] else 0};")
        for inst in self.gates:
            cell = self.new.cells[inst]
            pins = {pin: (local(net) if net else "1'b0") for pin, net in cell.pins.items()}
            for pin in self.library.inputs[cell.master]:
                pins.setdefault(pin, "1'b0")
            for pin, text in self.library.expressions[cell.master].items():
                if pin in cell.pins:
                    lines.append(f"  assign {local(cell.pins[pin])} = {verilog_expression(text, pins)};")
        outputs = []
        for index, (key, net) in enumerate(sorted(self.needs.items())):
            name = f"need_{index}"
            outputs.append((name, key))
            source = local(net) if net else "1'b0"
            lines.append(f"  assign {name} = {source};")
        self.patch_inputs = dict(inputs)
        self.patch_outputs = dict(outputs)
        with open(path, "w") as handle:
            names = [name for name, _ in inputs] + [name for name, _ in outputs]
            handle.write(f"module eco_patch ({', '.join(names)});\n")
            for name, _ in inputs:
                handle.write(f"  input {name};\n")
            for name, _ in outputs:
                handle.write(f"  output {name};\n")
            for name in net_names.values():
                handle.write(f"  wire {name};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")

    def map_patch(self, source, mapped, avoid):
        usable = sorted(set(cell.master for cell in self.spares.values()
                            if self.library.kind.get(cell.master) == "comb"))
        usable = [master for master in usable if master not in avoid]
        dont_use = [cell for cell, kind in self.library.kind.items() if kind == "comb" and cell not in usable]
        script = (f"read_verilog {source}; hierarchy -top eco_patch; proc; opt -purge; techmap; opt -purge; "
                  f"abc -liberty {self.args.liberty} {' '.join('-dont_use ' + cell for cell in dont_use)}; "
                  f"opt_clean -purge; write_verilog -noattr {mapped}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"yosys failed on the patch:\n{result.stdout}\n{result.stderr}")
        return read_mapped(mapped)

    # SPARES
    def free_spares(self):
        free = defaultdict(list)
        for name, cell in self.spares.items():
            outputs = [net for pin, net in cell.pins.items()
                       if self.base.pin_direction.get((cell.master, pin)) == "OUTPUT"]
            if any(self.base.nets[net].loads or self.base.nets[net].ports for net in outputs):
                continue
            free[cell.master].append(cell)
        return free

    def group_centre(self, cell):
        group = SPARE_NAME.match(cell.name).group(1)
        members = self.groups[group]
        return (sum(member.x for member in members) / len(members), sum(member.y for member in members) / len(members))

    # Each mapped cell takes a spare of its own kind, nearest group first;
    # cells left over then take a spare that does the same with its other
    # inputs left on their tie-low net (SUBSTITUTES).
    def allocate(self, cells, registers, anchor, free):
        def distance(spare):
            centre = self.group_centre(spare)
            return math.hypot(centre[0] - anchor[0], centre[1] - anchor[1])

        chosen = {}
        taken = set()
        wanted = [(name, SPARE_FLOP) for name in registers] + [(name, master) for name, master in cells]
        for substitutes in (False, True):
            for name, master in wanted:
                if name in chosen:
                    continue
                kinds = SUBSTITUTES.get(master, {master: None}) if substitutes else {master: None}
                options = sorted((distance(spare), spare.name, kind) for kind in kinds for spare in free.get(kind, [])
                                 if spare.name not in taken and distance(spare) <= self.args.reach)
                if options:
                    chosen[name] = (options[0][1], kinds[options[0][2]])
                    taken.add(options[0][1])
        for name, master in wanted:
            if name not in chosen:
                count = sum(1 for _, other in wanted if other == master)
                near = sum(1 for kind in SUBSTITUTES.get(master, {master: None}) for spare in free.get(kind, [])
                           if distance(spare) <= self.args.reach)
                return None, (master, count, near)
        return chosen, None

    def run(self):
        base_points = endpoints(self.base, self.library, self.args.skip_port)
        new_points = endpoints(self.new, self.library, self.args.skip_port)
        for key in sorted(set(new_points) - set(base_points)):
            kind, name = key.split(":", 1)
            inst = name.split("/")[0]
            if kind == "flop":
                continue
            if kind == "port":
                raise Stop(f"the new netlist has an output port {inst} that the base lacks")
            master = self.new.cells[inst].master
            raise Stop(f"{inst} ({master}) of the new netlist has no counterpart in the base, "
                       f"and no spare provides {master}")
        missing = sorted(key for key in set(base_points) - set(new_points)
                         if key.startswith("flop:") and key[5:].split("/")[0] not in self.spares)
        if missing:
            self.say(f"registers of the base that the new netlist lacks, left in place: {len(missing) // 2}")
        base_value, new_value, changed = self.rewire_by_name(base_points, new_points)
        self.base_value = base_value
        self.say(f"endpoints that differ after rewiring by name: {len(changed)}")
        for key in changed:
            self.say(f"  changed: {key}")
        if not changed:
            return
        self.build_cones(changed, new_points, base_value, new_value)
        self.patch(base_points, changed)

    def patch(self, base_points, changed):
        folder = self.args.work
        patch_source = os.path.join(folder, "eco_patch.v")
        patch_mapped = os.path.join(folder, "eco_patch_mapped.v")
        self.write_patch(patch_source)

        # Anchor: the base pins that the patch drives.
        points = []
        for key in changed:
            for inst, pin in self.endpoint_pins(key, base_points):
                cell = self.base.cells[inst]
                points.append((cell.x, cell.y))
        anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        free = self.free_spares()
        avoid = set()
        while True:
            try:
                instances, assigns = self.map_patch(patch_source, patch_mapped, avoid)
            except SystemExit:
                if not avoid:
                    raise
                raise Stop(reason)
            cells = [(name, master) for name, (master, _) in sorted(instances.items())]
            chosen, short = self.allocate(cells, sorted(self.new_registers), anchor, free)
            if chosen is not None:
                break
            master, count, near = short
            reason = (f"the change needs {count} {master} within {self.args.reach:.0f} um of "
                      f"({anchor[0]:.1f}, {anchor[1]:.1f}) um, and the free spares there hold {near}")
            if master == SPARE_FLOP or len(avoid) >= 2 or master == "sg13g2_inv_1":
                raise Stop(reason)
            self.say(f"mapping again without {master}: {count} wanted, {near} within {self.args.reach:.0f} um")
            avoid.add(master)
        self.say(f"patch anchor at ({anchor[0]:.1f}, {anchor[1]:.1f}) um")
        for name, master in cells:
            spare, pins = chosen[name]
            self.say(f"  {master} from {spare}" + (f" ({self.spares[spare].master}, other inputs held low)" if pins else ""))
        for name in sorted(self.new_registers):
            self.say(f"  register {name} on {chosen[name][0]}")
        self.connect_patch(instances, assigns, chosen, base_points, changed)

    def endpoint_pins(self, key, base_points):
        net, pins = base_points[key]
        if pins:
            return pins
        # An output port: its port buffer's input, or the port net's driver.
        driver = self.base.nets[net].driver
        if driver and driver[0] and self.base.cells[driver[0]].master.startswith("sg13g2_buf_"):
            return [(driver[0], "A")]
        raise Stop(f"output port {key[5:]} has no port buffer whose input the patch could take")

    # CONNECTIONS
    def connect_patch(self, instances, assigns, chosen, base_points, changed):
        added = defaultdict(int)
        eco_nets = {}

        def is_output(master, pin):
            return pin in self.library.expressions[master]

        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    eco_nets[net] = f"eco_{chosen[name][0]}"
        for name in self.new_registers:
            eco_nets[("register", name)] = f"eco_{chosen[name][0]}"

        def position(inst):
            cell = self.base.cells[inst]
            return cell.x, cell.y

        def resolve(net, consumer):
            for _ in range(100):
                if net in assigns:
                    net = assigns[net]
                else:
                    break
            if net in eco_nets:
                return eco_nets[net]
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return self.tie_net(net.endswith("1"), consumer, added)
            leaf = self.patch_inputs.get(net)
            if leaf is None:
                raise SystemExit(f"the mapped patch has a net without source: {net}")
            if leaf[0] == "register":
                return eco_nets[("register", leaf[1])]
            return self.base_net(leaf[1], consumer, added)

        for name, (master, pins) in sorted(instances.items()):
            spare, pin_map = chosen[name]
            for pin, net in sorted(pins.items()):
                spare_pin = pin_map[pin] if pin_map else pin
                if is_output(master, pin):
                    self.operations.append(("connect", spare, spare_pin, eco_nets[net]))
                else:
                    self.connect_input(spare, spare_pin, lambda: resolve(net, position(spare)))
        outputs = {key: name for name, key in self.patch_outputs.items()}
        for name, cell in sorted(self.new_registers.items()):
            spare = chosen[name][0]
            self.operations.append(("connect", spare, "Q", eco_nets[("register", name)]))
            for pin in ("D", "RESET_B"):
                self.connect_input(spare, pin, lambda: resolve(outputs[f"register:{name}/{pin}"], position(spare)))
            self.operations.append(("connect", spare, "CLK", self.clock_net(cell, position(spare), added)))
        for key in changed:
            for inst, pin in self.endpoint_pins(key, base_points):
                self.connect_input(inst, pin, lambda: resolve(outputs[key], position(inst)))

    def connect_input(self, inst, pin, resolve):
        self.alternatives = []
        self.operations.append(("connect", inst, pin, resolve()))
        if self.alternatives:
            self.operations.append(("alternatives", inst, pin, " ".join(self.alternatives)))

    def tie_net(self, high, consumer, added):
        best = None
        for name, cell in self.spares.items():
            kind = SPARE_NAME.match(name).group(2)
            if high and kind == "tiehi":
                net = cell.pins.get("L_HI")
                if net is None or not self.base.nets[net].loads:
                    return self.new_tie(cell)
            if not high and kind.startswith("tie_"):
                net = cell.pins.get("L_LO")
                if net and len(self.base.nets[net].loads) + added[net] < FANOUT_LIMIT:
                    distance = math.hypot(cell.x - consumer[0], cell.y - consumer[1])
                    if best is None or distance < best[0]:
                        best = (distance, net)
        if best is None:
            raise Stop("no spare tie cell has room for another input")
        added[best[1]] += 1
        return best[1]

    def new_tie(self, cell):
        net = f"eco_{cell.name}"
        self.operations.append(("connect", cell.name, "L_HI", net))
        return net

    # The nearest base net of the function with room for one more load; the
    # others follow as alternatives, which the ECO stage tries in turn if a
    # net breaks the antenna rule once routed again.
    def base_net(self, signature, consumer, added):
        options = []
        for name in self.by_signature[signature]:
            net = self.base.nets[name]
            if len(net.loads) + added[name] >= FANOUT_LIMIT:
                continue
            pins = ([net.driver[0]] if net.driver[0] else []) + [inst for inst, _ in net.loads]
            distance = min((math.hypot(self.base.cells[inst].x - consumer[0], self.base.cells[inst].y - consumer[1])
                            for inst in pins), default=0.0)
            options.append((distance, name))
        if not options:
            names = ", ".join(self.by_signature[signature][:3])
            raise Stop(f"every base net that carries the function of {names} has {FANOUT_LIMIT} loads")
        options.sort()
        added[options[0][1]] += 1
        self.alternatives = [name for _, name in options[1:4]]
        return options[0][1]

    # A new register's clock: the base net nearest it on the tree below the
    # same root (the clock port or a clock gate of the same name), with room
    # under the fanout limit.
    def clock_net(self, cell, consumer, added):
        net = self.new.nets[cell.pins["CLK"]]
        while True:
            inst, pin = net.driver
            if inst == "":
                root = self.base.nets[self.base.ports[pin][1]]
                break
            driver = self.new.cells[inst]
            kind = self.new.kind(self.library, driver)
            if kind == "icg":
                if inst not in self.base.cells:
                    raise Stop(f"the clock gate {inst} of new register {cell.name} is not in the base")
                root = self.base.nets[self.base.cells[inst].pins[pin]]
                break
            if kind == "comb" and self.library.expressions[driver.master].get(pin) == "A":
                net = self.new.nets[driver.pins["A"]]
                continue
            raise Stop(f"the clock of new register {cell.name} comes from {inst} ({driver.master})")
        best = None
        queue = [root.name]
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            net = self.base.nets[name]
            if len(net.loads) + added[name] < FANOUT_LIMIT:
                distance = min(math.hypot(self.base.cells[inst].x - consumer[0], self.base.cells[inst].y - consumer[1])
                               for inst, _ in net.loads) if net.loads else 1e9
                if best is None or distance < best[0]:
                    best = (distance, name)
            for inst, _ in net.loads:
                load = self.base.cells[inst]
                if self.library.expressions.get(load.master, {}).get("X") == "A" and "X" in load.pins:
                    queue.append(load.pins["X"])
        if best is None:
            raise Stop(f"no net of the clock tree of {cell.name} has room for another register")
        added[best[1]] += 1
        self.say(f"  clock of {cell.name} from net {best[1]}, {best[0]:.1f} um from its nearest sink")
        return best[1]

    # DEAD LOGIC
    # Base cells whose outputs the operations leave without a load stay
    # placed with their inputs connected; the cells feeding only them follow.
    def report_dead_logic(self):
        loads = {name: set(net.loads) for name, net in self.base.nets.items()}
        for operation in self.operations:
            if operation[0] in ("connect", "disconnect"):
                old = self.base.cells[operation[1]].pins.get(operation[2])
                if old in loads:
                    loads[old].discard((operation[1], operation[2]))
                if operation[0] == "connect":
                    loads.setdefault(operation[3], set()).add((operation[1], operation[2]))
        dead = set()
        queue = [name for name, pins in loads.items() if not pins and self.base.nets[name].loads
                 and not self.base.nets[name].ports]
        while queue:
            net = self.base.nets[queue.pop()]
            if not net.driver or not net.driver[0] or net.driver[0] in self.spares or net.driver[0] in dead:
                continue
            cell = self.base.cells[net.driver[0]]
            if self.base.kind(self.library, cell) != "comb":
                continue
            outputs = self.base.output_pins(cell)
            if any(loads.get(cell.pins[pin]) or self.base.nets[cell.pins[pin]].ports for pin in outputs):
                continue
            dead.add(cell.name)
            for pin, name in cell.pins.items():
                if pin not in outputs:
                    loads[name].discard((cell.name, pin))
                    if not loads[name] and not self.base.nets[name].ports:
                        queue.append(name)
        self.say(f"base logic left without a load, placed with its inputs connected: {len(dead)} cells"
                 + (f" ({', '.join(sorted(dead)[:10])})" if dead else ""))

    def write_operations(self, path):
        with open(path, "w") as handle:
            for operation in self.operations:
                handle.write(" ".join(["eco_" + operation[0]] + ["{" + field + "}" for field in operation[1:]]) + "\n")


def library_constant(library, master, pin):
    return 1 if library.expressions[master][pin] == "1" else 0


def read_mapped(path):
    with open(path) as handle:
        text = handle.read()
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    for found in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, flags=re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
        instances[found.group(2)] = (found.group(1), {pin: net.strip() for pin, net in pins.items()})
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, flags=re.M))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--operations", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    matcher = Matcher(args)
    try:
        matcher.run()
    except Stop as stop:
        matcher.say(f"ECO STOP: {stop}")
        with open(args.report, "w") as handle:
            handle.write("\n".join(matcher.report) + "\n")
        sys.exit(1)
    matcher.report_dead_logic()
    matcher.write_operations(args.operations)
    matcher.say(f"operations: {len(matcher.operations)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(matcher.report) + "\n")


if __name__ == "__main__":
    main()
