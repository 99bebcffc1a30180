#!/usr/bin/env python3
# ============================================================================
# rtl_proof.py
# Routed top netlist proved equal to the frozen RTL
# ============================================================================

import argparse
import fnmatch
import glob
import json
import math
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

CHECK = "rtl_proof"
SCRIPTS = Path(__file__).resolve().parent / "rtl_proof"
CLASSES = ("next", "output", "macro", "gate", "code")
TITLES = {
    "next":   "Register next states",
    "output": "Output port bits",
    "macro":  "Partition and SRAM input pins",
    "gate":   "Clock-gate input pins",
    "code":   "One-hot state codes",
}


def stop(text):
    print(f"FAIL {CHECK}: {text}", flush=True)
    sys.exit(1)


def note(text):
    print(text, flush=True)


# A crash must end on a FAIL line too
def crashed(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    print(f"FAIL {CHECK}: crashed with {kind.__name__}: {error}", flush=True)


sys.excepthook = crashed


# ----------------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--flow-home", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--expect", action="append", default=[],
                    help="PATTERN=REASON, a point that may stay open")
parser.add_argument("--follow", action="append", default=[],
                    help="NETLIST=RTL, a netlist register that copies an RTL one")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--conflicts", type=int, default=10000)
args = parser.parse_args()

given = dict(item.split("=", 1) for item in args.follow if "=" in item)
if len(given) != len(args.follow):
    stop("a listed copy is not written NETLIST=RTL")

started = time.time()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

for tool in ("yosys", "yosys-abc"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")
for path in (args.design, args.signoff, args.netlist):
    if not Path(path).is_file():
        stop(f"{path} is missing")

expected = {}
for item in args.expect:
    pattern, _, reason = item.partition("=")
    if not reason:
        stop(f"expected point {pattern} has no reason")
    expected[pattern] = reason

try:
    design = json.loads(Path(args.design).read_text())
    with open(args.signoff, "rb") as handle:
        signoff = tomllib.load(handle)
except (OSError, ValueError) as error:
    stop(f"cannot read the design settings: {error}")

top = design["top"]
files = design["files"]
macros = design.get("macros", [])
for path in files:
    if not Path(path).is_file():
        stop(f"RTL file {path} is missing")

# A macro that the RTL defines is boxed by slang. The others need their
# Liberty view, as the sign-off configuration names it.
rtl_text = "\n".join(Path(path).read_text() for path in files)
macro_libs = []
for macro in signoff.get("macro", []):
    if macro["name"] not in macros:
        continue
    if re.search(rf"^\s*module\s+{re.escape(macro['name'])}\b", rtl_text, re.M):
        continue
    lib = macro.get("lib", {}).get("typical")
    if lib is None:
        stop(f"macro {macro['name']} has no Liberty view")
    lib = lib.replace("$FLOW_HOME", args.flow_home)
    if not Path(lib).is_file():
        stop(f"Liberty view {lib} is missing")
    macro_libs.append(lib)


def kit_libs(kind):
    found = []
    for vt in ("L", "R", "SL"):
        pattern = f"{args.platform}/lib/NLDM/asap7sc7p5t_{kind}_{vt}VT_SS_nldm_*.lib*"
        matches = sorted(glob.glob(pattern))
        if len(matches) != 1:
            stop(f"{len(matches)} Liberty files match {pattern}")
        found.append(matches[0])
    return found


flop_libs = kit_libs("SEQ")
cell_libs = [lib for kind in ("AO", "INVBUF", "OA", "SIMPLE") for lib in kit_libs(kind)]

environment = dict(os.environ,
                   PROOF_WORK=str(work),
                   PROOF_TOP=top,
                   PROOF_FILES=" ".join(files),
                   PROOF_INCLUDES=" ".join(design.get("inc", [])),
                   PROOF_MACROS=" ".join(macros),
                   PROOF_BOX_LIBS=" ".join(flop_libs + macro_libs),
                   PROOF_FLOP_LIBS=" ".join(flop_libs),
                   PROOF_CELL_LIBS=" ".join(cell_libs),
                   PROOF_NETLIST=args.netlist)

# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

def run(step, command, **settings):
    left = args.timeout - (time.time() - started)
    if left <= 0:
        stop(f"timeout of {args.timeout} s reached before {step}")
    log = work / f"{step}.log"
    begin = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(environment, **settings), timeout=left)
    except subprocess.TimeoutExpired:
        stop(f"{step} passed the timeout of {args.timeout} s (see {log})")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        stop(f"{step} failed with status {result.returncode}: {' | '.join(tail)}")
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    note(f"{step:<10} {time.time() - begin:8.1f} s")
    return peak


def yosys(step, script, **settings):
    return run(step, ["yosys", "-q", "-l", str(work / f"{step}.yosys.log"), "-c",
                      str(SCRIPTS / script)], **settings)


def lines(name):
    path = work / name
    if not path.is_file():
        stop(f"{path} was not written")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


yosys("gold", "gold.tcl")
yosys("recode", "recode.tcl")
yosys("gate", "gate.tcl")

# ----------------------------------------------------------------------------
# Ports of both sides
# ----------------------------------------------------------------------------

def module_ports(side):
    ports = {}
    for direction in ("inputs", "outputs"):
        for line in lines(f"{side}_{direction}.txt"):
            ports[line.split("/", 1)[1]] = direction[:-1]
    return ports


def boxes(side):
    found = {}
    for line in lines(f"{side}_boxes.txt"):
        kind, name = line.split(" ", 1)
        found[name] = "gate" if kind.startswith("ICG") else "macro"
    return found


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


gold_ports = module_ports("gold")
gate_ports = module_ports("gate")
gold_boxes = boxes("gold")
gate_boxes = boxes("gate")
primary = {line.split("/", 1)[1] for line in lines("gold_ports.txt")}
netlist_primary = {line.split("/", 1)[1] for line in lines("gate_ports.txt")}
if primary != netlist_primary:
    stop(f"ports differ: {', '.join(sorted(primary ^ netlist_primary)[:5])}")

# Names of each RTL register bit: the register's own first, then the other
# wires on its output (an output port that it drives, for one)
try:
    netlist = json.loads((work / "gold_rtl.json").read_text())["modules"][top]
except (OSError, ValueError, KeyError) as error:
    stop(f"cannot read the RTL netlist: {error}")

bit_names = {}
for wire, entry in netlist["netnames"].items():
    if entry.get("hide_name") or wire.startswith("$"):
        continue
    bits = entry["bits"]
    offset = entry.get("offset", 0)
    for position, bit in enumerate(bits):
        if isinstance(bit, str):
            continue
        index = offset + (len(bits) - 1 - position if entry.get("upto") else position)
        bit_names.setdefault(bit, []).append((wire, wire if len(bits) == 1 else f"{wire}[{index}]"))

register_bits = {}
for cell, entry in netlist["cells"].items():
    if entry["type"] != "$dff":
        continue
    match = re.match(r"^\$driver\$(.+)$", cell) or re.match(r"^\$memory\\(.+)\$\d+$", cell)
    if not match:
        stop(f"register {cell} has no RTL name")
    register = match.group(1)
    # slang names a register written by part selects after each range
    # (NAME[HIGH:LOW])
    own = re.sub(r"\[\d+:\d+\]$", "", register)
    for position, bit in enumerate(entry["connections"]["Q"]):
        names = bit_names.get(bit, [])
        first = [name for wire, name in names if wire in (own, register)]
        rest = sorted(name for wire, name in names if wire not in (own, register))
        if not first:
            stop(f"bit {position} of register {register} has no name")
        register_bits[(register, position)] = first[:1] + rest

# RTL register bits: NAME.reg.bit[I].cut.D and .Q
gold_regs = {}
aliases = {}
cut_name = re.compile(r"^(.+)\.reg\.bit\[(\d+)\]\.cut\.([DQ])$")
for port in gold_ports:
    match = cut_name.match(port)
    if not match:
        continue
    names = register_bits[(match.group(1), int(match.group(2)))]
    gold_regs.setdefault(names[0], {})[match.group(3)] = port
    aliases[names[0]] = names[1:]

# Netlist flops: INSTANCE.state.D and .Q, the instance named by synthesis
# as PATH/NAME[BIT]$_TYPE_
gate_regs = {}
state_name = re.compile(r"^(.+)\.state\.([DQ])$")
for port in gate_ports:
    match = state_name.match(port)
    if not match:
        continue
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", match.group(1)).replace("/", ".")
    if name in gate_regs and match.group(2) in gate_regs[name]:
        stop(f"two netlist flops are named {name}")
    gate_regs.setdefault(name, {})[match.group(2)] = port


def box_pins(ports, found, rename):
    pins = {}
    for port, direction in ports.items():
        instance, _, pin = port.rpartition(".")
        if instance in found:
            pins.setdefault(rename(instance), []).append((pin, port, direction))
    return pins


gold_pins = box_pins(gold_ports, gold_boxes, lambda name: name)
gate_pins = box_pins(gate_ports, gate_boxes, lambda name: name.replace("/", "."))
gate_kinds = {name.replace("/", "."): kind for name, kind in gate_boxes.items()}

# ----------------------------------------------------------------------------
# State machines recoded by synthesis
# ----------------------------------------------------------------------------

machines = {}
text = (work / "recode.txt").read_text()
header = re.compile(r"Recoding FSM `\$fsm\$\\(\S+?)\$\d+' from module `\\(\S+)' using `(\S+)' encoding:")
for block in re.split(r"(?=Recoding FSM )", text)[1:]:
    match = header.match(block)
    if not match:
        stop(f"unparsed state machine line: {block.splitlines()[0]}")
    register, module = match.group(1), match.group(2)
    path = module.split("$", 1)[1] if "$" in module else top
    path = path[len(top) + 1:] if path.startswith(top + ".") else ""
    name = f"{path}.{register}" if path else register
    codes = re.findall(r"^\s+([01]+) -> ([01-]+)$", block, re.M)
    if not codes:
        stop(f"state machine {name} gives no codes")
    width = len(codes[0][0])
    order = {}
    for old, new in codes:
        if old.count("1") != 1 or new.count("1") != 1 or len(new) != width:
            stop(f"state machine {name} is not recoded between one-hot codes of one width")
        order[width - 1 - old.index("1")] = width - 1 - new.index("1")
    if sorted(order) != list(range(width)) or sorted(order.values()) != list(range(width)):
        stop(f"state machine {name} does not use every bit")
    machines[name] = order
    note(f"state machine {name}: RTL bit to netlist bit {order}")

# ----------------------------------------------------------------------------
# Register pairs
# ----------------------------------------------------------------------------

pairs = {}
for name in gold_regs:
    if name in gate_regs:
        pairs[name] = name

for name, order in machines.items():
    for bit, netlist_bit in order.items():
        pairs[f"{name}[{bit}]"] = f"{name}[{netlist_bit}]"

# A register that synthesis named after a port it drives
renamed = set()
taken = set(pairs.values())
for name in gold_regs:
    if name in pairs:
        continue
    found = [alias for alias in aliases[name] if alias in gate_regs and alias not in taken]
    if len(found) == 1:
        pairs[name] = found[0]
        taken.add(found[0])
        renamed.add(name)

# A memory whose words synthesis joined F at a time keeps RTL word W in
# word W div F, at bits (W mod F) * WIDTH and up
word_bit = re.compile(r"^(.+)\[(\d+)\]\[(\d+)\]$")
memories = {}
for name in gold_regs:
    match = word_bit.match(name)
    if match:
        memories.setdefault(match.group(1), set()).add((int(match.group(2)), int(match.group(3))))
for memory, bits in memories.items():
    words = max(word for word, _ in bits) + 1
    width = max(bit for _, bit in bits) + 1
    netlist_bits = [(int(match.group(2)), int(match.group(3))) for match in
                    (word_bit.match(name) for name in gate_regs) if match and match.group(1) == memory]
    if not netlist_bits:
        continue
    netlist_width = max(bit for _, bit in netlist_bits) + 1
    factor = netlist_width // width
    if netlist_width <= width or netlist_width % width or words % factor:
        continue
    for word, bit in bits:
        folded = f"{memory}[{word // factor}][{(word % factor) * width + bit}]"
        if folded in gate_regs:
            pairs[f"{memory}[{word}][{bit}]"] = folded
        else:
            pairs.pop(f"{memory}[{word}][{bit}]", None)

rules = {"by name": 0, "by port name": 0, "in joined memory words": 0}
for rtl_name, netlist_name in pairs.items():
    if base(rtl_name) in machines:
        continue
    if rtl_name in renamed:
        rules["by port name"] += 1
    elif rtl_name == netlist_name:
        rules["by name"] += 1
    else:
        rules["in joined memory words"] += 1

gold_only = sorted(set(gold_regs) - set(pairs))
gate_only = sorted(set(gate_regs) - set(pairs.values()))
with open(work / "registers.txt", "w") as handle:
    for rtl_name, netlist_name in sorted(pairs.items()):
        handle.write(f"pair {rtl_name} {netlist_name}\n")
    for rtl_name in gold_only:
        handle.write(f"rtl {rtl_name}\n")
    for netlist_name in gate_only:
        handle.write(f"netlist {netlist_name}\n")
note(f"registers: {len(pairs)} pairs, {len(gold_only)} in the RTL only, "
     f"{len(gate_only)} in the netlist only")

# Clock-gate copies made at layout keep the RTL gate's name with a suffix
gate_pairs = {}
for name, kind in gate_kinds.items():
    rtl_name = re.sub(r"_part\d+$", "", name) if kind == "gate" else name
    gate_pairs[name] = rtl_name
unpaired_boxes = sorted(name for name, rtl_name in gate_pairs.items() if rtl_name not in gold_pins)
missing_boxes = sorted(set(gold_pins) - set(gate_pairs.values()))
if unpaired_boxes or missing_boxes:
    stop(f"boxes without a partner: {', '.join((unpaired_boxes + missing_boxes)[:5])}")

# ----------------------------------------------------------------------------
# Proof top
# ----------------------------------------------------------------------------

class Top:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = []
        self.body = []
        self.gold = {}
        self.gate = {}
        self.count = 0

    def net(self):
        self.count += 1
        return f"n{self.count}"

    def free(self, name):
        if name not in self.inputs:
            self.inputs[name] = self.net()
        return self.inputs[name]

    def assign(self, expression):
        net = self.net()
        self.body.append(f"  assign {net} = {expression};")
        return net

    def point(self, name, expression):
        self.outputs.append((name, expression))

    def write(self, path):
        escaped = lambda name: f"\\{name} "
        with open(path, "w") as handle:
            ports = [escaped(name) for name in self.inputs] + [escaped(name) for name, _ in self.outputs]
            handle.write(f"module {self.name} (\n" + ",\n".join(f"  {port}" for port in ports) + "\n);\n")
            for name in self.inputs:
                handle.write(f"  input {escaped(name)};\n")
            for name, _ in self.outputs:
                handle.write(f"  output {escaped(name)};\n")
            for index in range(1, self.count + 1):
                handle.write(f"  wire n{index};\n")
            for name, net in self.inputs.items():
                handle.write(f"  assign {net} = {escaped(name)};\n")
            handle.write("\n".join(self.body) + "\n")
            for side, connections in (("gold", self.gold), ("gate", self.gate)):
                pins = ",\n".join(f"    .{escaped(port)}({net})" for port, net in connections.items())
                handle.write(f"  {side} u_{side} (\n{pins}\n  );\n")
            for name, expression in self.outputs:
                handle.write(f"  assign {escaped(name)} = {expression};\n")
            handle.write("endmodule\n")


def build(name, partners, compare, search=False):
    proof = Top(name)

    def gold_out(port):
        if port not in proof.gold:
            proof.gold[port] = proof.net()
        return proof.gold[port]

    def gate_out(port):
        if port not in proof.gate:
            proof.gate[port] = proof.net()
        return proof.gate[port]

    # Primary inputs, scan_en held at 0 on both sides
    for port, direction in gold_ports.items():
        if direction == "input" and base(port) in primary:
            proof.gold[port] = "1'b0" if base(port) == "scan_en" else proof.free(port)
    for port, direction in gate_ports.items():
        if direction == "input" and base(port) in primary:
            proof.gate[port] = "1'b0" if base(port) == "scan_en" else proof.free(port)

    # Present states, shared by each pair. A recoded state machine reads
    # one of its one-hot states, chosen by free code bits.
    for machine, order in ({} if search else machines).items():
        code_width = max(1, math.ceil(math.log2(len(order))))
        code = "{" + ", ".join(proof.free(f"code:{machine}[{bit}]") for bit in reversed(range(code_width))) + "}"
        states = {bit: proof.assign(f"{code} == {code_width}'d{bit}") for bit in order if bit}
        states[0] = proof.assign(" | ".join(["1'b0"] + list(states.values())).join(("~(", ")")))
        for bit, state in states.items():
            proof.gold[gold_regs[f"{machine}[{bit}]"]["Q"]] = state
            proof.gate[gate_regs[f"{machine}[{order[bit]}]"]["Q"]] = state
    for rtl_name, netlist_name in pairs.items():
        if proof.gold.get(gold_regs[rtl_name]["Q"]) is None:
            state = proof.free(f"state:{rtl_name}")
            proof.gold[gold_regs[rtl_name]["Q"]] = state
            proof.gate[gate_regs[netlist_name]["Q"]] = state
    for rtl_name in gold_only:
        partner = partners.get(("gold", rtl_name))
        if partner is None:
            proof.gold[gold_regs[rtl_name]["Q"]] = proof.free(f"state:{rtl_name}") if search else "1'b0"
        else:
            source, inverted = partner
            proof.gold[gold_regs[rtl_name]["Q"]] = proof.assign(("~" if inverted else "") + proof.free(f"state:{source}"))
    for netlist_name in gate_only:
        partner = partners.get(("gate", netlist_name))
        if partner is None:
            proof.gate[gate_regs[netlist_name]["Q"]] = proof.free(f"state:{netlist_name}")
        else:
            source, inverted = partner
            proof.gate[gate_regs[netlist_name]["Q"]] = proof.assign(("~" if inverted else "") + proof.free(f"state:{source}"))

    # Box outputs, shared by each box and its copies
    for instance, pins in gold_pins.items():
        for pin, port, direction in pins:
            if direction == "input":
                proof.gold[port] = proof.free(f"box:{instance}.{pin}")
    for instance, pins in gate_pins.items():
        for pin, port, direction in pins:
            if direction == "input":
                proof.gate[port] = proof.free(f"box:{gate_pairs[instance]}.{pin}")

    compare(proof, gold_out, gate_out)
    return proof


def full_compare(proof, gold_out, gate_out, partners):
    for rtl_name, netlist_name in pairs.items():
        proof.point(f"next:{rtl_name}", f"{gold_out(gold_regs[rtl_name]['D'])} ^ {gate_out(gate_regs[netlist_name]['D'])}")
    for rtl_name in gold_only:
        partner = partners.get(("gold", rtl_name))
        if partner is None:
            proof.point(f"next:{rtl_name}", gold_out(gold_regs[rtl_name]["D"]))
        else:
            source, inverted = partner
            gate_next = gate_out(gate_regs[pairs[source]]["D"])
            proof.point(f"next:{rtl_name}", f"{gold_out(gold_regs[rtl_name]['D'])} ^ {'~' if inverted else ''}{gate_next}")
    for netlist_name in gate_only:
        partner = partners.get(("gate", netlist_name))
        gate_next = gate_out(gate_regs[netlist_name]["D"])
        if partner is None:
            proof.point(f"next:{netlist_name}", "1'b1")
        else:
            source, inverted = partner
            proof.point(f"next:{netlist_name}", f"{gate_next} ^ {'~' if inverted else ''}{gold_out(gold_regs[source]['D'])}")

    for port, direction in gold_ports.items():
        if direction == "output" and base(port) in primary:
            if port not in gate_ports:
                stop(f"output {port} is missing from the netlist")
            proof.point(f"output:{port}", f"{gold_out(port)} ^ {gate_out(port)}")

    for instance, pins in gate_pins.items():
        rtl_name = gate_pairs[instance]
        kind = gate_kinds[instance]
        gold_by_pin = {pin: port for pin, port, _ in gold_pins[rtl_name]}
        for pin, port, direction in pins:
            if direction == "output":
                proof.point(f"{kind}:{instance}.{pin}", f"{gold_out(gold_by_pin[pin])} ^ {gate_out(port)}")

    for machine, order in machines.items():
        bits = [gold_out(gold_regs[f"{machine}[{bit}]"]["D"]) for bit in sorted(order)]
        terms = []
        for bit, net in enumerate(bits):
            others = [f"~{other}" for index, other in enumerate(bits) if index != bit]
            terms.append("(" + " & ".join([net] + others) + ")")
        proof.point(f"code:{machine}", "~(" + " | ".join(terms) + ")")


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------

# Output names come from the symbol table, because the map file of
# write_aiger leaves out outputs that are constant
def read_aiger(path):
    with open(path, "rb") as handle:
        fields = handle.readline().split()
        variables, inputs, latches, outputs, ands = (int(field) for field in fields[1:6])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(outputs)]
        data = handle.read()
    gates = []
    position = 0
    for index in range(ands):
        deltas = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        output = 2 * (inputs + latches + index + 1)
        first = output - deltas[0]
        gates.append((output >> 1, first, first - deltas[1]))
    symbols = {"i": {}, "o": {}}
    for line in data[position:].decode(errors="replace").splitlines():
        if line == "c":
            break
        match = re.match(r"^([io])(\d+) (.+)$", line)
        if match:
            symbols[match.group(1)][match.group(3)] = int(match.group(2))
    if len(symbols["o"]) != outputs:
        stop(f"{path} names {len(symbols['o'])} of {outputs} outputs")
    return (variables, gates, {name: index + 1 for name, index in symbols["i"].items()},
            {name: literals[index] for name, index in symbols["o"].items()},
            {index: name for name, index in symbols["o"].items()})


def miter(name, proof):
    proof.write(work / f"{name}.v")
    yosys(f"{name}_aig", "miter.tcl", PROOF_MITER=name)
    swept = work / f"{name}_swept.aig"
    run(f"{name}_abc", ["yosys-abc", "-c",
                        f"&r {work / name}.aig; &st; &fraig -x -C {args.conflicts}; &ps; &w {swept}"])
    names = read_aiger(work / f"{name}.aig")[4]
    with open(swept, "rb") as handle:
        fields = handle.readline().split()
        if fields[0] != b"aig" or len(fields) < 6:
            stop(f"{swept} is not an AIGER file")
        _, inputs, latches, outputs = (int(field) for field in fields[1:5])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(outputs)]
    if len(literals) != len(names):
        stop(f"{name}: {len(literals)} outputs swept against {len(names)} named")
    return {names[index]: literal for index, literal in enumerate(literals)}


# Registers on one side only are matched by random simulation of the next
# states, the pairs above sharing their states: a register R follows G when
# R's next state, with R's state set to G's, equals G's next state. An RTL
# register whose next state is 0 while it holds 0 is a dropped constant.
# The proof below then shows each match right or leaves it open.
def simulate(path, width=256):
    variables, gates, inputs_by_name, outputs_by_name, _ = read_aiger(path)
    mask = (1 << width) - 1
    rng = random.Random(7)
    values = [0] * (variables + 1)
    for variable in inputs_by_name.values():
        values[variable] = rng.getrandbits(width)
    fanin = {}
    for variable, first, second in gates:
        fanin[variable] = (first, second)
        values[variable] = ((values[first >> 1] ^ (mask if first & 1 else 0)) &
                            (values[second >> 1] ^ (mask if second & 1 else 0)))
    return values, fanin, inputs_by_name, outputs_by_name, mask


def follows(search_values, register, side, candidates, bound):
    values, fanin, inputs_by_name, outputs_by_name, mask = search_values
    literal = outputs_by_name[f"{side}:{register}"]
    state = inputs_by_name[f"state:{register}"]
    fixed = {inputs_by_name[f"state:{other}"]: value for other, value in bound.items() if other != register}
    cone, stack = set(), [literal >> 1]
    while stack:
        variable = stack.pop()
        if variable in fanin and variable not in cone:
            cone.add(variable)
            stack.extend(fanin_literal >> 1 for fanin_literal in fanin[variable])
    reached = {state} | set(fixed)
    changed = []
    for variable in sorted(cone):
        if any(fanin_literal >> 1 in reached for fanin_literal in fanin[variable]):
            reached.add(variable)
            changed.append(variable)

    def value(own):
        local = dict(fixed)
        local[state] = own
        get = lambda lit: local.get(lit >> 1, values[lit >> 1]) ^ (mask if lit & 1 else 0)
        for variable in changed:
            first, second = fanin[variable]
            local[variable] = get(first) & get(second)
        return get(literal)

    if side == "gold" and value(0) == 0:
        return None
    for candidate in candidates:
        own = values[inputs_by_name[f"state:{candidate}"]]
        target = outputs_by_name[f"gold:{candidate}"]
        target = values[target >> 1] ^ (mask if target & 1 else 0)
        if value(own) == target:
            return (candidate, False)
        if value(own ^ mask) == target ^ mask:
            return (candidate, True)
    return None


partners = {}
for netlist_name, rtl_name in given.items():
    if netlist_name not in gate_only or rtl_name not in pairs:
        stop(f"listed copy {netlist_name} of {rtl_name} is not a netlist-only register with an RTL partner")
    partners[("gate", netlist_name)] = (rtl_name, False)

machine_bits = {f"{machine}[{bit}]" for machine, order in machines.items() for bit in order}
ordinary = sorted(name for name in pairs if name not in machine_bits)
searched = [("gold", name) for name in gold_only] + [("gate", name) for name in gate_only if name not in given]
if searched:
    scopes = {name.split(".")[0] for _, name in searched}
    candidates = [name for name in ordinary if name.split(".")[0] in scopes]

    def search(proof, gold_out, gate_out):
        for rtl_name in candidates + gold_only:
            proof.point(f"gold:{rtl_name}", gold_out(gold_regs[rtl_name]["D"]))
        for netlist_name in gate_only:
            proof.point(f"gate:{netlist_name}", gate_out(gate_regs[netlist_name]["D"]))

    build("search", {}, search, search=True).write(work / "search.v")
    yosys("search", "miter.tcl", PROOF_MITER="search")
    search_values = simulate(work / "search.aig")
    values, _, inputs_by_name, _, mask = search_values
    bound = {}
    for (_, register), (source, inverted) in partners.items():
        bound[register] = values[inputs_by_name[f"state:{source}"]] ^ (mask if inverted else 0)
    for side, register in searched:
        scope = [name for name in candidates if name.split(".")[0] == register.split(".")[0]]
        found = follows(search_values, register, side, scope, bound)
        if found:
            partners[(side, register)] = found
    for (side, register), (source, inverted) in sorted(partners.items()):
        note(f"{'RTL' if side == 'gold' else 'netlist'} register {register} "
             f"follows {'~' if inverted else ''}{source}")

literals = miter("proof", build("proof", partners, lambda proof, gold_out, gate_out:
                                 full_compare(proof, gold_out, gate_out, partners)))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

results = {kind: {"compared": 0, "proved": 0, "open": [], "excused": []} for kind in CLASSES}
for name, literal in literals.items():
    kind, _, point = name.partition(":")
    if kind not in results:
        stop(f"unparsed point {name}")
    entry = results[kind]
    entry["compared"] += 1
    if literal == 0:
        entry["proved"] += 1
        continue
    reason = next((reason for pattern, reason in expected.items()
                   if base(point) == pattern or fnmatch.fnmatchcase(point, pattern)), None)
    if kind == "next" and point in gate_only and ("gate", point) not in partners:
        label = f"{point} (no RTL register)"
    else:
        label = f"{point} ({'differs' if literal == 1 else 'not proved'})"
    if reason:
        entry["excused"].append((label, reason))
    else:
        entry["open"].append(label)

peak = max(resource.getrusage(who).ru_maxrss for who in
           (resource.RUSAGE_CHILDREN, resource.RUSAGE_SELF)) / 1024 ** 2
elapsed = time.time() - started
compared = sum(entry["compared"] for entry in results.values())
proved = sum(entry["proved"] for entry in results.values())
excused = [item for entry in results.values() for item in entry["excused"]]
open_points = [f"{kind}:{label}" for kind, entry in results.items() for label in entry["open"]]

with open(args.report, "w") as handle:
    handle.write(f"netlist      {args.netlist}\n")
    handle.write(f"rtl          {args.design} ({top}, {len(files)} files)\n")
    handle.write(f"pairs        {len(pairs)} register bits: "
                 + ", ".join(f"{count} {rule}" for rule, count in rules.items())
                 + f", {sum(len(order) for order in machines.values())} in {len(machines)} recoded state machines\n")
    handle.write(f"one side     {len(partners) - len(given)} registers matched by simulation, "
                 f"{len(given)} listed copies, {len(gold_only) - len([key for key in partners if key[0] == 'gold'])} "
                 f"RTL registers compared with 0\n")
    handle.write(f"run          {elapsed:.0f} s, peak {peak:.2f} GB\n\n")
    handle.write(f"{'Points':<32} {'compared':>9} {'proved':>9} {'open':>6}\n")
    for kind in CLASSES:
        entry = results[kind]
        handle.write(f"{TITLES[kind]:<32} {entry['compared']:>9} {entry['proved']:>9} "
                     f"{len(entry['open']) + len(entry['excused']):>6}\n")
    handle.write(f"{'All':<32} {compared:>9} {proved:>9} {compared - proved:>6}\n\n")
    for (side, register), (source, inverted) in sorted(partners.items()):
        handle.write(f"follows      {register} = {'~' if inverted else ''}{source}\n")
    for label, reason in excused:
        handle.write(f"expected     {label}: {reason}\n")
    for label in open_points:
        handle.write(f"open         {label}\n")

note(Path(args.report).read_text())
note(f"run time {elapsed:.0f} s, peak memory {peak:.2f} GB")

if compared == 0:
    stop("no point was compared")
if open_points:
    shown = ", ".join(open_points[:8])
    more = f" and {len(open_points) - 8} more" if len(open_points) > 8 else ""
    stop(f"{len(open_points)} of {compared} points open: {shown}{more}")
print(f"PASS {CHECK}: {proved} of {compared} points proved equal, "
      f"{len(excused)} expected open")
