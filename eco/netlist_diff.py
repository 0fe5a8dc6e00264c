"""Netlist comparison for a functional ECO

Compares two synthesized netlists of the block register by register. Synthesis maps the whole
flat block at once, so a small change of the RTL gives a different gate structure almost
everywhere, and the nets are compared by function instead: both netlists are simulated on the
same random patterns, with each port and each output of a register, clock gate or macro driven by
a pattern chosen by its name. A register, clock gate or macro whose inputs simulate differently
has changed next-state logic. For each such input, the gates of the new cone whose output
matches no net of the start netlist are the patch, and every other net that the patch reads is
taken from the start netlist. A match by simulation is not a proof: sign-off's equivalence check
of the patched netlist against the new one is.

Writes a JSON plan for the database stage and prints a summary. Fails on anything it cannot
place in that plan.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

CELL_FUNCTION = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$")
REGISTER_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")

# Random patterns, in blocks of one bias each, so that wide decodes and carries also toggle
BLOCK_BITS = 512
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99]
PATTERN_BITS = BLOCK_BITS * len(BIASES)
MASK = (1 << PATTERN_BITS) - 1


def log(message):
    print(f"[netlist_diff] {message}", flush=True)


# Cell views
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", expression)
                    expression = re.sub(r"!\s*\(", "MASK ^ (", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def pattern(name):
    # Draw a net's pattern from its name, so that both netlists see the same values
    generator = random.Random(hashlib.sha1(name.encode()).digest())
    value = 0
    for index, bias in enumerate(BIASES):
        block = 0
        for bit in range(BLOCK_BITS):
            if generator.random() < bias:
                block |= 1 << bit
        value |= block << (index * BLOCK_BITS)
    return value


# Netlist reader for Yosys output written with -noexpr
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    text = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
    inputs, outputs = [], []
    instances = {}
    aliases = {}
    statement = []
    for raw in text.split(";"):
        line = " ".join(raw.split())
        if not line:
            continue
        head = line.split()[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", line)
            name = unescape(match.group(5))
            bits = [name] if not match.group(2) else \
                [f"{name}[{bit}]" for bit in range(int(match.group(4)), int(match.group(3)) + 1)]
            (inputs if head == "input" else outputs).extend(bits)
        elif head == "wire":
            continue
        elif head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", line)
            aliases[net_name(match.group(1))] = net_name(match.group(2))
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", line)
            if not match:
                sys.exit(f"FAIL netlist_diff: unparsed statement in {path}: {line[:120]}")
            cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    # Expand a concatenation onto the bits of a bus pin, most significant first
                    bits = [bit for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    connections[pin] = net_name(net)
            instances[name] = (cell, connections)
    del statement
    return inputs, outputs, instances, aliases


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'[hb][01]", text):
        return "const:" + text[-1]
    return unescape(text)


class Netlist:
    def __init__(self, path, directions, functions):
        self.functions = functions
        self.inputs, self.outputs, self.instances, self.aliases = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                sys.exit(f"FAIL netlist_diff: no view of cell {cell} ({name})")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    sys.exit(f"FAIL netlist_diff: cell {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.signatures = {}
        self.aliases_of_registers = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_boundary(self, cell):
        pins = self.directions[cell]
        return "CLK" in pins or cell.startswith("fakeram") or cell.startswith("TIE")

    def signature(self, net):
        # Walk iteratively, since cones run hundreds of gates deep
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.signatures[current] = MASK if current[-1] == "1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                if current not in self.inputs:
                    sys.exit(f"FAIL netlist_diff: net {current} has no driver")
                self.signatures[current] = pattern("port:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            if self.is_boundary(cell) and not cell.startswith("TIE"):
                register = register_name(name)
                register = self.aliases_of_registers.get(register, register)
                self.signatures[current] = pattern(f"state:{register}:{pin}")
                stack.pop()
                continue
            inputs = {p: self.resolve(n) for p, n in pins.items() if self.directions[cell][p] == "INPUT"}
            missing = [n for n in inputs.values() if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                sys.exit(f"FAIL netlist_diff: no function for {cell} pin {pin}")
            values = {p: self.signatures[n] for p, n in inputs.items()}
            values["MASK"] = MASK
            values["ZERO"] = 0
            self.signatures[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.signatures[self.resolve(net)]


def register_name(name):
    return REGISTER_TYPE.sub("", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="JSON plan for the database stage")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    log(f"reading {args.start}")
    start = Netlist(args.start, directions, functions)
    log(f"reading {args.new}")
    new = Netlist(args.new, directions, functions)

    # Index the start netlist's nets by signature
    start_by_signature = {}
    for net in start.inputs + list(start.driver):
        if net in start.driver and start.instances[start.driver[net][0]][0].startswith("TIE"):
            continue
        signature = start.signature(net)
        start_by_signature.setdefault(signature, []).append(net)
    log(f"{len(start_by_signature)} distinct signatures in the start netlist")

    # Match the sequential instances by register name
    def sequential(netlist):
        return {register_name(name): name for name, (cell, _) in netlist.instances.items()
                if netlist.is_boundary(cell) and not cell.startswith("TIE")}

    start_state = sequential(start)
    new_state = sequential(new)
    added = sorted(set(new_state) - set(start_state))
    removed = sorted(set(start_state) - set(new_state))

    # Pair registers that synthesis merged under another name
    # Equal registers are merged into one, and which name survives can differ between runs.
    def inputs_of(netlist, name):
        cell, pins = netlist.instances[name]
        return CELL_FUNCTION.sub("", cell), tuple(sorted((pin, netlist.signature(net)) for pin, net in pins.items()
                                                         if directions[cell].get(pin) == "INPUT"))

    renamed = {}
    for register in added:
        for candidate in removed:
            if candidate in renamed.values():
                continue
            new.aliases_of_registers[register] = candidate
            new.signatures = {}
            if inputs_of(new, new_state[register]) == inputs_of(start, start_state[candidate]):
                renamed[register] = candidate
                break
            del new.aliases_of_registers[register]
    new.signatures = {}
    for register, candidate in renamed.items():
        log(f"{register} stands for {candidate}, which synthesis merged with it in the start netlist")
        new_state[candidate] = new_state.pop(register)
    added = [register for register in added if register not in renamed]
    removed = [register for register in removed if register not in renamed.values()]

    for name in added:
        log(f"added: {name}")
    for name in removed:
        log(f"removed: {name}")

    # New registers are placed as flops; clock gates, macros and removed registers are not
    added_flops = {}
    for register in added:
        cell, pins = new.instances[new_state[register]]
        if not cell.startswith("DFF") or "CLK" not in pins:
            sys.exit(f"FAIL netlist_diff: added {register} ({cell}) is not a plain flop")
        # Clock it from a start register on the same clock net, in its own module if one is
        clock = new.signature(pins["CLK"])
        module = register.rsplit(".", 1)[0]
        same_clock = sorted(name for name, instance in start_state.items()
                            if start.instances[instance][0].startswith("DFF")
                            and start.signature(start.instances[instance][1].get("CLK", "")) == clock)
        if not same_clock:
            sys.exit(f"FAIL netlist_diff: no start register shares the clock of added {register}")
        neighbours = [name for name in same_clock if name.rsplit(".", 1)[0] == module] or same_clock
        added_flops[register] = {"instance": new_state[register], "cell": cell, "clock_like": start_state[neighbours[0]]}

    # The registers and ports that a net's cone reads, named as the patterns name them
    # Random patterns miss a difference that shows only on a rare input, such as a reset term
    # that a start gate shares with a wide decode of other registers: the first ECO took such a
    # gate for the core reset of the ready flag's counter, and sign-off's equivalence check
    # caught it. Two nets are therefore taken as equal only if they also read the same
    # registers and ports.
    supports = {id(start): {}, id(new): {}}

    def support(netlist, net):
        cache = supports[id(netlist)]
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current.startswith("const:"):
                cache[current] = frozenset()
                stack.pop()
                continue
            if current not in netlist.driver:
                cache[current] = frozenset(["port:" + current])
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.instances[name]
            if cell.startswith("TIE"):
                cache[current] = frozenset()
                stack.pop()
                continue
            if netlist.is_boundary(cell):
                register = register_name(name)
                register = netlist.aliases_of_registers.get(register, register)
                cache[current] = frozenset([f"state:{register}:{pin}"])
                stack.pop()
                continue
            inputs = [netlist.resolve(n) for p, n in pins.items() if netlist.directions[cell][p] == "INPUT"]
            missing = [n for n in inputs if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = frozenset().union(*[cache[n] for n in inputs])
            stack.pop()
        return cache[net]

    def same(new_net, start_net):
        return (new.signature(new_net) == start.signature(start_net)
                and support(new, new_net) == support(start, start_net))

    changed = []
    for register in sorted(set(new_state) & set(start_state)):
        new_name, start_name = new_state[register], start_state[register]
        new_cell, new_pins = new.instances[new_name]
        start_cell, start_pins = start.instances[start_name]
        if CELL_FUNCTION.sub("", new_cell) != CELL_FUNCTION.sub("", start_cell):
            sys.exit(f"FAIL netlist_diff: {register} changed cell from {start_cell} to {new_cell}")
        pins = {}
        for pin in sorted(set(new_pins) | set(start_pins)):
            if directions[new_cell].get(pin) != "INPUT":
                continue
            if pin not in new_pins or pin not in start_pins:
                sys.exit(f"FAIL netlist_diff: {register} pin {pin} is connected in one netlist only")
            if not same(new_pins[pin], start_pins[pin]):
                pins[pin] = new.resolve(new_pins[pin])
        if pins:
            changed.append((register, start_name, new_cell, pins))

    # Outputs of the block
    changed_outputs = [port for port in new.outputs if port in start.outputs
                       and new.signature(port) != start.signature(port)]

    # Collect the patch gates, stopping at nets that the start netlist has
    gates = {}
    order = []

    def structural_constant(netlist, net):
        if net.startswith("const:"):
            return int(net[-1])
        if net in netlist.driver:
            cell = netlist.instances[netlist.driver[net][0]][0]
            if cell.startswith("TIEHI"):
                return 1
            if cell.startswith("TIELO"):
                return 0
        return None

    def trusted(value):
        # Nets that hardly toggle on the patterns may match by chance, so they are copied
        ones = bin(value).count("1")
        return 16 <= ones <= PATTERN_BITS - 16

    def reference(net):
        net = new.resolve(net)
        constant = structural_constant(new, net)
        if constant is not None:
            return {"const": constant}
        value = new.signature(net)
        if trusted(value) and value in start_by_signature:
            # List every start net of the same value, registers and ports first and buffers last,
            # since the layout may have lost a synthesis buffer or gate since
            candidates = []
            for start_net in start_by_signature[value]:
                start_net = start.resolve(start_net)
                if support(start, start_net) != support(new, net):
                    continue
                if start_net not in start.driver:
                    return {"port": start_net}
                name, pin = start.driver[start_net]
                cell = start.instances[name][0]
                rank = 0 if start.is_boundary(cell) else 2 if CELL_FUNCTION.sub("", cell) == "BUF" else 1
                candidates.append((rank, name, pin))
            if candidates:
                candidates.sort()
                return {"instances": [[name, pin] for _, name, pin in candidates[:16]]}
        if net not in new.driver:
            sys.exit(f"FAIL netlist_diff: port {net} of the new netlist matches nothing in the start netlist")
        name, pin = new.driver[net]
        cell = new.instances[name][0]
        if new.is_boundary(cell):
            if register_name(name) in added_flops:
                return {"flop": register_name(name)}
            sys.exit(f"FAIL netlist_diff: {name} is read by the new logic and has no match in the start netlist")
        return {"gate": name}

    def collect(net):
        stack = [new.resolve(net)]
        while stack:
            current = stack.pop()
            ref = reference(current)
            if "gate" not in ref or ref["gate"] in gates:
                continue
            name = ref["gate"]
            cell, pins = new.instances[name]
            inputs = {}
            output = None
            for pin, pin_net in pins.items():
                if directions[cell][pin] == "INPUT":
                    inputs[pin] = pin_net
                else:
                    output = pin
            gates[name] = {"cell": cell, "output": output, "inputs": {}}
            order.append(name)
            stack.extend(inputs.values())
            gates[name]["pending"] = inputs

    for register, start_name, cell, pins in changed:
        for pin, net in pins.items():
            collect(net)
    for port in changed_outputs:
        collect(port)
    for register, flop in added_flops.items():
        pins = new.instances[flop["instance"]][1]
        flop["inputs"] = {pin: net for pin, net in pins.items()
                          if directions[flop["cell"]][pin] == "INPUT" and pin != "CLK"}
        for net in flop["inputs"].values():
            collect(net)

    for name in order:
        pending = gates[name].pop("pending")
        gates[name]["inputs"] = {pin: reference(net) for pin, net in pending.items()}
    for flop in added_flops.values():
        flop["inputs"] = {pin: reference(net) for pin, net in flop["inputs"].items()}

    plan = {
        "registers": [{"register": register, "instance": start_name, "cell": cell,
                       "pins": {pin: reference(net) for pin, net in pins.items()}}
                      for register, start_name, cell, pins in changed],
        "outputs": {port: reference(port) for port in changed_outputs},
        "gates": {name: gates[name] for name in order},
        "flops": added_flops,
        "removed": removed,
    }
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=1, sort_keys=True)

    log(f"{len(changed)} registers, clock gates or macros with changed inputs:")
    for register, start_name, cell, pins in changed:
        log(f"  {register} ({cell}): {', '.join(sorted(pins))}")
    log(f"{len(changed_outputs)} outputs changed")
    log(f"{len(order)} gates to add")
    log(f"{len(added_flops)} flops to add")
    if removed:
        log(f"FAIL: {len(removed)} registers removed, which this stage does not take out")
        return 1
    log(f"plan written to {args.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
