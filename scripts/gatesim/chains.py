import os
import re
import sys

LANE_CHAINS = 8
TOP_CHAINS = 32


def problem(message):
    raise SystemExit(f"chains: {message}")


# CHAIN FILES
# Element lines are "POSITION flop NAME MASTER", "POSITION lockup NAME MASTER"
# or, in the top, "POSITION block INSTANCE LANE_CHAIN".
def read_chains(path, count, level):
    chains = []
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                continue
            if chain is None:
                match = re.fullmatch(r"chain (\d+) (\S+) (\S+) length (\d+)", " ".join(fields))
                if not match:
                    problem(f"{where}: expected a chain header: {line.rstrip()}")
                index = int(match.group(1))
                if index != len(chains):
                    problem(f"{where}: chain {index} out of order")
                if match.group(2) != f"scan_in[{index}]" or match.group(3) != f"scan_out[{index}]":
                    problem(f"{where}: chain {index} runs from {match.group(2)} to {match.group(3)}")
                chain = {"index": index, "length": int(match.group(4)), "elements": []}
            elif fields == ["end"]:
                chains.append(chain)
                chain = None
            else:
                if len(fields) != 4 or not fields[0].isdigit() or fields[1] not in ("flop", "lockup", "block"):
                    problem(f"{where}: unreadable element: {line.rstrip()}")
                if int(fields[0]) != len(chain["elements"]):
                    problem(f"{where}: element {fields[0]} out of order")
                # The database escapes brackets in names; the netlist does not.
                chain["elements"].append((fields[1], re.sub(r"\\(.)", r"\1", fields[2]), fields[3]))
    if chain is not None:
        problem(f"{path}: chain {chain['index']} has no end line")
    if len(chains) != count:
        problem(f"{path} lists {len(chains)} chains, not {count}")
    for chain in chains:
        check_order(path, chain, level)
    return chains


# ORDER
# A lane chain ends on the exit lockup latch that drives its scan_out pin. A
# top chain enters its lane first and then runs through the top's own segment,
# whose last flop drives the scan_out port through a buffer, so that segment
# starts and ends on a flop.
def check_order(path, chain, level):
    kinds = [kind for kind, _, _ in chain["elements"]]
    where = f"{path}: {level} chain {chain['index']}"
    if level == "lane":
        if "block" in kinds:
            problem(f"{where} holds a lane segment")
        if len(kinds) < 2 or kinds[0] != "flop" or kinds[-1] != "lockup":
            problem(f"{where} does not run from a flop to its exit lockup latch")
        return
    if kinds[:1] != ["block"] or kinds.count("block") != 1:
        problem(f"{where} does not start with its one lane segment")
    if len(kinds) < 2 or kinds[1] != "flop" or kinds[-1] != "flop":
        problem(f"{where}: the top segment does not start and end on a flop")


# LANE SEGMENTS
# Chain i of the top carries chain i mod 8 of lane i div 8 ahead of its own
# segment. Lane cells are named with the lane instance in front.
def expand(top_chains, lane_chains):
    whole = []
    for chain in top_chains:
        (_, name, detail), *own = chain["elements"]
        lane_chain = int(detail)
        wanted = (f"u_lane{chain['index'] // LANE_CHAINS}", chain["index"] % LANE_CHAINS)
        if (name, lane_chain) != wanted:
            problem(f"top chain {chain['index']} takes {name} chain {lane_chain}, not {wanted[0]} chain {wanted[1]}")
        segment = lane_chains[lane_chain]
        elements = [(kind, f"{name}/{lane_name}", master) for kind, lane_name, master in segment["elements"]]
        whole.append({"index": chain["index"], "length": chain["length"], "elements": elements + own,
                      "lane_length": len(elements), "lane_latency": latency(segment)})
    return whole


def check_lengths(chains, level):
    for chain in chains:
        if chain["length"] != len(chain["elements"]):
            problem(f"{level} chain {chain['index']}: header length {chain['length']}, "
                    f"{len(chain['elements'])} elements")


def latency(chain):
    return sum(1 for kind, _, _ in chain["elements"] if kind == "flop")


# LIBERTY
# Output pins of every cell, and the cells that only pass their input on
# (buffers and delay cells), which a chain may cross.
def read_liberty(path):
    outputs = {}
    passing = set()
    cell = pin = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                if cell:
                    outputs[cell], is_passing = close_cell(pins)
                    if is_passing:
                        passing.add(cell)
                cell, pins = match.group(1), {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                pins.setdefault(pin, {"direction": None, "function": None})
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and pin in pins:
                pins[pin]["direction"] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin in pins and pins[pin]["function"] is None:
                pins[pin]["function"] = match.group(1).strip("() ")
    if cell:
        outputs[cell], is_passing = close_cell(pins)
        if is_passing:
            passing.add(cell)
    if not outputs:
        problem(f"{path}: no cells read")
    return outputs, passing


def close_cell(pins):
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    is_passing = (len(inputs) == 1 and len(outputs) == 1
                  and pins[outputs[0]]["function"] == inputs[0])
    return set(outputs), is_passing


# NETLIST
# A bit is (name, index), index None for a scalar, so that an escaped name
# with brackets in it is never taken for a bus bit.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path, module):
    with open(path) as handle:
        words = tokens(handle.read())
    position = 0
    while position < len(words) and not (words[position] == "module" and words[position + 1] == module):
        position += 1
    if position >= len(words):
        problem(f"{path}: no module {module}")
    while words[position] != ";":
        position += 1
    position += 1

    widths = {}
    directions = {}
    assigns = []
    instances = {}
    while words[position] != "endmodule":
        statement = []
        depth = 0
        while True:
            word = words[position]
            position += 1
            depth += word == "("
            depth -= word == ")"
            if word == ";" and depth == 0:
                break
            statement.append(word)
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            declare(statement, widths, directions)
        elif head == "assign":
            split = statement.index("=")
            assigns.append((statement[1:split], statement[split + 1:]))
        else:
            master, name = head, unescape(statement[1])
            if statement[2] != "(":
                problem(f"{path}: unreadable instance {name} of {master}")
            instances[name] = (master, connections(statement[3:-1]))
    return {"widths": widths, "directions": directions, "assigns": assigns, "instances": instances}


def unescape(word):
    return word[1:] if word.startswith("\\") else word


def declare(statement, widths, directions):
    words = statement[1:]
    width = None
    if words[0] == "[":
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    for word in words:
        if word != ",":
            widths[unescape(word)] = width
            if statement[0] != "wire":
                directions[unescape(word)] = statement[0]


def connections(words):
    pins = {}
    position = 0
    while position < len(words):
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            problem(f"unreadable connection at {' '.join(words[position:position + 6])}")
        pin = words[position + 1]
        depth = 0
        end = position + 2
        while True:
            depth += words[end] == "("
            depth -= words[end] == ")"
            end += 1
            if depth == 0:
                break
        pins[pin] = words[position + 3:end - 1]
        position = end
    return pins


# Bits of a connection, most significant first.
def bits(expression, widths):
    if not expression:
        return []
    if expression[0] == "{":
        result = []
        part = []
        for word in expression[1:-1] + [","]:
            if word == ",":
                result += bits(part, widths)
                part = []
            else:
                part.append(word)
        return result
    if re.fullmatch(r"\d+'\w+", expression[0]):
        return [("constant", expression[0])] * int(expression[0].split("'")[0])
    name = unescape(expression[0])
    if len(expression) == 1:
        width = widths.get(name)
        if width is None:
            return [(name, None)]
        step = -1 if width[0] >= width[1] else 1
        return [(name, index) for index in range(width[0], width[1] + step, step)]
    if expression[1] == "[" and expression[3] == "]":
        return [(name, int(expression[2]))]
    if expression[1] == "[" and expression[3] == ":":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    problem(f"unreadable expression {' '.join(expression)}")


class Netlist:
    def __init__(self, path, module, outputs, passing, blocks):
        data = read_netlist(path, module)
        self.path = path
        self.passing = passing
        self.instances = {}
        self.drivers = {}
        widths = data["widths"]
        self.directions = data["directions"]
        for port, direction in data["directions"].items():
            if direction == "input":
                for bit in bits([port], widths):
                    self.drivers[bit] = ("port", port, bit[1])
        for left, right in data["assigns"]:
            for target, source in zip(bits(left, widths), bits(right, widths)):
                self.drivers[target] = ("assign", source)
        for name, (master, pins) in data["instances"].items():
            self.instances[name] = (master, {pin: bits(expression, widths) for pin, expression in pins.items()})
            if master in blocks:
                pin_outputs = blocks[master]
            else:
                pin_outputs = outputs.get(master)
                if pin_outputs is None and not master.startswith("RM_IHPSG13_"):
                    problem(f"{path}: {name} is a {master}, which the Liberty does not have")
            for pin in pin_outputs or ():
                width = len(self.instances[name][1].get(pin, []))
                for offset, bit in enumerate(self.instances[name][1].get(pin, [])):
                    self.drivers[bit] = ("pin", name, pin, width - 1 - offset)

    def pin_bit(self, name, pin, index=0):
        if name not in self.instances:
            problem(f"{self.path}: no instance {name}")
        connected = self.instances[name][1].get(pin)
        if not connected:
            problem(f"{self.path}: {name}/{pin} is open")
        return connected[len(connected) - 1 - index]

    # What drives a net, across buffers, delay cells and assignments, which
    # are added to crossed.
    def source(self, bit, crossed=None):
        for _ in range(1000):
            if bit[0] == "constant":
                return ("constant", bit[1])
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "pin" and self.instances[driver[1]][0] in self.passing:
                if crossed is not None:
                    crossed.append(driver[1])
                master, pins = self.instances[driver[1]]
                inputs = [pin for pin in pins if pin != driver[2]]
                bit = pins[inputs[0]][0]
                continue
            return driver
        problem(f"{self.path}: loop behind {bit}")


def describe(driver):
    if driver[0] == "port":
        return driver[1] if driver[2] is None else f"port {driver[1]}[{driver[2]}]"
    if driver[0] == "pin":
        return f"{driver[1]}/{driver[2]}" + ("" if driver[2] in ("Q", "X", "Y") else f"[{driver[3]}]")
    if driver[0] == "constant":
        return f"constant {driver[1]}"
    name, index = driver[1]
    return f"undriven net {name}" + ("" if index is None else f"[{index}]")


# TRACE
KINDS = {"flop": "sg13g2_sdf", "lockup": "sg13g2_dllrq"}


# Every element's scan input must come from the element before it, the
# first from scan_in and scan_out from the last, with only buffers between.
# The top's scan_out ports are driven through a buffer of the stitching's own.
def trace(netlist, chain, buffered=False):
    faults = []
    index = chain["index"]
    previous = ("port", "scan_in", index)
    for position, (kind, name, detail) in enumerate(chain["elements"]):
        if kind == "block":
            lane_chain = int(detail)
            sink = netlist.pin_bit(name, "scan_in", lane_chain)
            after = ("pin", name, "scan_out", lane_chain)
        else:
            master = netlist.instances.get(name, ("missing",))[0]
            if not master.startswith(KINDS[kind]):
                faults.append(f"chain {index} element {position}: {name} is {master} in the netlist, "
                              f"not a {kind} ({detail})")
                continue
            if master != detail:
                faults.append(f"chain {index} element {position}: {name} is {master} in the netlist, "
                              f"listed as {detail}")
            sink = netlist.pin_bit(name, "SCD" if kind == "flop" else "D")
            after = ("pin", name, "Q", 0)
            if kind == "flop":
                enable = netlist.source(netlist.pin_bit(name, "SCE"))
                if enable != ("port", "scan_en", None):
                    faults.append(f"chain {index} element {position}: {name}/SCE comes from {describe(enable)}")
        found = netlist.source(sink)
        if found != previous:
            faults.append(f"chain {index} element {position}: {name} is fed from {describe(found)}, "
                          f"not {describe(previous)}")
        previous = after
    crossed = []
    found = netlist.source(("scan_out", index), crossed)
    if found != previous:
        faults.append(f"chain {index}: scan_out[{index}] comes from {describe(found)}, not {describe(previous)}")
    elif buffered and f"scan_out_buffer_{index}" not in crossed:
        faults.append(f"chain {index}: scan_out[{index}] is driven from {describe(found)} without "
                      f"scan_out_buffer_{index}")
    return faults


# LISTS
# Cells are listed with their final masters, which the trace has compared
# with the netlists, and lane cells with the lane instance and a slash in front.
def write_list(path, chains, clock):
    with open(path, "w") as out:
        out.write(f"# Generated by 'make chain-lists' (scripts/gatesim/chains.py) from the final netlists and\n"
                  f"# the flow's chain files; do not edit. Each element: position, kind, instance, master, and\n"
                  f"# the clock edge that shifts it ({clock} rise for a flop, {clock} fall for a lockup latch,\n"
                  f"# which is open while {clock} is low).\n")
        for chain in chains:
            index = chain["index"]
            out.write(f"chain {index} scan_in[{index}] scan_out[{index}] length {len(chain['elements'])} "
                      f"flops {latency(chain)} clock {clock}\n")
            for position, (kind, name, master) in enumerate(chain["elements"]):
                edge = "fall" if kind == "lockup" else "rise"
                out.write(f"{position} {kind} {name} {master} {clock} {edge}\n")
            out.write("end\n")


def summary(level, chains):
    lengths = [len(chain["elements"]) for chain in chains]
    lockups = sum(1 for chain in chains for kind, _, _ in chain["elements"] if kind == "lockup")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"{level}: {len(chains)} chains, lengths {min(lengths)} to {max(lengths)} ({spread:.2f}% spread), "
          f"{sum(map(latency, chains))} flops, {lockups} lockup latches")


def main():
    mode = sys.argv[1]
    if mode == "table":
        output, lane_file = sys.argv[2:4]
        lane_chains = read_chains(lane_file, LANE_CHAINS, "lane")
        check_lengths(lane_chains, "lane")
        chains = lane_chains
        if len(sys.argv) > 4:
            top_chains = read_chains(sys.argv[4], TOP_CHAINS, "top")
            chains = expand(top_chains, lane_chains)
            check_lengths(chains, "top")
        # Columns: chain, elements and latency of the whole chain, then of the
        # part up to the lane's scan_out pin, which in the lane is all of it.
        with open(output, "w") as out:
            for chain in chains:
                lane_part = (chain.get("lane_length", len(chain["elements"])),
                             chain.get("lane_latency", latency(chain)))
                out.write(f"{chain['index']} {len(chain['elements'])} {latency(chain)} {lane_part[0]} {lane_part[1]}\n")
        return

    if mode != "lists":
        problem(f"unknown mode {mode}")
    folder, liberty, lane_file, lane_netlist = sys.argv[2:6]
    outputs, passing = read_liberty(liberty)

    lane_chains = read_chains(lane_file, LANE_CHAINS, "lane")
    check_lengths(lane_chains, "lane")
    lane = Netlist(lane_netlist, "destage_lane", outputs, passing, {})
    faults = [fault for chain in lane_chains for fault in trace(lane, chain)]
    netlists = [lane_netlist]

    chains = None
    if len(sys.argv) > 6:
        top_file, top_netlist = sys.argv[6:8]
        lane_outputs = {port for port, direction in lane.directions.items() if direction == "output"}
        top_chains = read_chains(top_file, TOP_CHAINS, "top")
        top = Netlist(top_netlist, "destage_top", outputs, passing, {"destage_lane": lane_outputs})
        faults += [fault for chain in top_chains for fault in trace(top, chain, buffered=True)]
        chains = expand(top_chains, lane_chains)
        check_lengths(chains, "top")
        netlists.append(top_netlist)

    for fault in faults[:40]:
        print(fault)
    if faults:
        problem(f"{len(faults)} connections or masters differ from the chain lists")

    write_list(os.path.join(folder, "destage_lane_chains.txt"), lane_chains, "clk")
    summary("destage_lane", lane_chains)
    if chains:
        write_list(os.path.join(folder, "destage_top_chains.txt"), chains, "clk")
        summary("destage_top", chains)
    print(f"every stitch and master traced in {' and '.join(netlists)}")


if __name__ == "__main__":
    main()
