import argparse
import fnmatch
import glob
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = ("SDFH", "SDFL", "DFFHQN", "DFFLQN", "DFFASRHQN")
MACRO_OUTPUTS = ("rd_out", "rdata_out")
HELD_PORTS = {"scan_en": 0}
ARBITER = "u_cpl_path.u_cpl_arb."
PIPE = "u_cpl_path."
RELEASE = "u_cpl_path.u_cpl_release."


def family(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def register_name(instance):
    return instance.split("$")[0]


# LIBERTY FUNCTIONS
def read_functions(platform):
    functions = {}
    pattern = f"{platform}/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*"
    files = glob.glob(pattern)
    if not files:
        sys.exit(f"plan: no Liberty files match {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = family(cell[: cell.index(")")])
            outputs = {}
            for pin in re.finditer(r"pin\s*\((\w+)\)\s*\{(.*?)\n\s{4}\}", cell, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and function and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1)
            functions[name] = outputs
    return functions


# NETLIST
class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for kind, bus, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if bus:
                    high, low = map(int, bus[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.instances = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net
            self.instances[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            kind = family(master)
            outputs = functions.get(kind, {})
            for pin, net in pins.items():
                if pin in outputs or pin == "GCLK" or (kind.startswith("fake") and pin.startswith(MACRO_OUTPUTS)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        self.registers = {register_name(name): name for name, (master, pins) in self.instances.items()
                          if family(master).startswith(SEQUENTIAL)}
        self.order = self.sort()

    def kind(self, name):
        return family(self.instances[name][0])

    def is_gate(self, name):
        if name == "PORT":
            return False
        kind = self.kind(name)
        return not (kind.startswith(SEQUENTIAL) or kind.startswith(("fake", "ICG")))

    # combinational gates in order of evaluation
    def sort(self):
        waiting = {}
        users = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_gate(name):
                continue
            kind = self.kind(name)
            if kind not in self.functions:
                sys.exit(f"plan: no Liberty function for {master} ({name})")
            count = 0
            for pin, net in pins.items():
                if pin in self.functions[kind]:
                    continue
                source = self.driver.get(net, ("PORT", ""))[0]
                if self.is_gate(source):
                    count += 1
                    users.setdefault(source, []).append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            sys.exit("plan: the netlist has a combinational loop")
        code = []
        for name in order:
            master, pins = self.instances[name]
            kind = family(master)
            inputs = {pin: net for pin, net in pins.items() if pin not in self.functions[kind]}
            for pin, function in self.functions[kind].items():
                if pin in pins:
                    expression = "-1" if function.strip() == "1" else function.replace("!", "~").replace("*", "&").replace("+", "|")
                    code.append((name, pins[pin], compile(expression, name, "eval"), inputs))
        return code


# BIT-PARALLEL SIMULATION
# Every register, macro output and input port takes random words, keyed by
# its name, so that two netlists of one design see the same state.
class Patterns:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed

    def word(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def state(self, register):
        return self.word("register:" + register)


def simulate(netlist, patterns, extra=None, moved=None):
    mask = patterns.mask
    values = {}
    for name, (master, pins) in netlist.instances.items():
        kind = family(master)
        if kind.startswith(SEQUENTIAL) and "QN" in pins:
            values[pins["QN"]] = ~patterns.state(register_name(name)) & mask
        elif kind.startswith("fake"):
            for pin, net in pins.items():
                if pin.startswith(MACRO_OUTPUTS):
                    values[net] = patterns.word(f"macro:{name}:{pin}")
        elif kind.startswith("ICG") and "GCLK" in pins:
            values[pins["GCLK"]] = 0
    for port, kind in netlist.ports.items():
        if kind == "input":
            base = port.split("[")[0]
            values[port] = HELD_PORTS[base] if base in HELD_PORTS else patterns.word("port:" + port)
    if extra:
        values.update(extra(values))
    for name, output, code, inputs in netlist.order:
        scope = {}
        for pin, net in inputs.items():
            if moved and (name, pin) in moved:
                net = moved[(name, pin)]
            scope[pin] = values.get(net, 0)
        values[output] = eval(code, {}, scope) & mask
    return values


def endpoints(netlist, values, moved=None):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = family(master)
        for pin, net in pins.items():
            if moved and (name, pin) in moved:
                net = moved[(name, pin)]
            if kind.startswith(SEQUENTIAL) and pin in ("D", "SETN", "RESETN"):
                found[f"{register_name(name)}/{pin}"] = values.get(net, 0)
            elif kind.startswith("fake") and not pin.startswith(MACRO_OUTPUTS) and pin not in ("clk", "rclk", "wclk"):
                found[f"{name}/{pin}"] = values.get(net, 0)
            elif kind.startswith("ICG") and pin in ("ENA", "SE"):
                found[f"{name}/{pin}"] = values.get(net, 0)
    for port, kind in netlist.ports.items():
        if kind == "output":
            found[port] = values.get(port, 0)
    return found


# ARBITER SIGNALS
# Each signal is written over the register states of the base revision
# (stage 5 is the packed stage5_t: out is bit 92, unsplit bit 90).
def arbiter_signals(state, port, mask):
    ur_held = state(ARBITER + "ur_held")
    last = state(ARBITER + "last_unsplit_ur")
    out_ready = ~state("u_cpl_path.u_cpl_out.skid_valid") & mask
    pipe_valid = state(PIPE + "s5_valid") & state(PIPE + "s5[92]")
    unsplit = state(PIPE + "s5[90]")
    unsplit_pipe = pipe_valid & unsplit
    split_pipe = pipe_valid & ~unsplit & mask
    head = state(RELEASE + "queue_head")
    drain_valid = ((head & state(RELEASE + "queue_valid[1]")) | (~head & state(RELEASE + "queue_valid[0]"))) & mask
    return {
        "out_ready": out_ready,
        "pipe_valid": pipe_valid,
        "unsplit": unsplit,
        "unsplit_n": ~unsplit & mask,
        "drain_valid": drain_valid,
        "ur_held": ur_held,
        "ur_held_n": ~ur_held & mask,
        "split_pipe_n": ~split_pipe & mask,
        "unsplit_pipe": unsplit_pipe,
        "rst_n": state("u_reset_sync.second_n") | port("scan_mode"),
        # grant decisions of the base rule
        "unsplit_pick": unsplit_pipe & (~ur_held | last) & mask,
        "ur_grant_n": ~(out_ready & ur_held & ~(unsplit_pipe & last)) & mask,
        "split_turn": out_ready & ~unsplit_pipe & ~ur_held & mask,
        "split_pipe_free": split_pipe & ~ur_held & mask,
    }


READS = ("out_ready", "pipe_valid", "unsplit", "unsplit_n", "drain_valid", "ur_held", "rst_n")
# The arbiter's paths, for the timing comparison, are those through the nets
# of these signals and of the cuts.
TIMED = ("out_ready", "pipe_valid", "unsplit_n", "drain_valid", "ur_held_n", "split_pipe_n")
# A cut that the base carries in neither polarity has been folded into later
# gates by synthesis (split_turn into the drain's turn, on some bases). Its
# gates are then left to the input masks, so no patch gate may read it.
CUTS = ("unsplit_pick", "ur_grant_n", "split_turn", "split_pipe_free")

# PATCH
# Gates as name, cell, place and input pins. An input names a signal of the
# base netlist, a patch gate, age_n[i] (the QN of age count flop i), root
# (the cut net, whose loads all move to the override) or pin (the input of
# the cut net's driver that carries the signal named in MASKS, which alone
# moves to the override). place is spare (a spare cell) or new (a new cell
# beside the source of its first input). In the plan, cut:NET, pin:INST:PIN
# and net:NET stand for a root, a masked pin and a net that is only read.
#
# due (age_due) is the count at 16 with a split beat ready. Each cut net
# keeps its base function while due is low and takes its value under the
# split order while due is high, because the unsplit beat and the held UR
# completion then count as absent. Stage 5's beat and drain_valid settle
# late, so each override takes them through one gate at most, and the base
# net that says whether stage 5 holds a split beat is not loaded: its path
# is the arbiter's closest. unsplit_pick implies that stage 5 holds no split
# beat, so its override reads only the drained beat. split_pipe_free has
# stage 5's split beat as a factor, so the count alone masks its ur_held.
# The count steps on unsplit_ready, which is formed from the read signals
# and not from split_turn, because a base may have no split_turn net.
#
# The grant logic lies 95 um north of the spare area. The count's top bit
# is read there in the same cycle, so its flop is a new one beside the grant
# logic, on the clock leaf and in the scan chain of ur_held, and so are the
# gates that read it or the grant logic. The lower bits and the rest of the
# count use spare cells, which only slow signals reach.
PATCH = [
    ("split_pipe", "form", "new", None),
    ("split_block", "form", "new", None),
    ("split_ready", "form", "new", None),
    ("count_4", "INVx3", "new", {"A": "age_n[4]"}),
    ("full_ready", "AND2x2", "new", {"A": "out_ready", "B": "count_4"}),
    ("no_split", "form", "new", None),
    ("unsplit_wait", "AO21x1", "new", {"A1": "pipe_valid", "A2": "unsplit", "B": "ur_held"}),
    ("unsplit_ready", "AND2x2", "new", {"A": "out_ready", "B": "unsplit_wait"}),
    ("hold_ready", "AND2x2", "new", {"A": "unsplit_ready", "B": "no_split"}),
    ("full_hold", "AND2x2", "new", {"A": "hold_ready", "B": "count_4"}),
    ("running", "AND2x2", "new", {"B": "age_n[4]", "A": "rst_n"}),
    ("out_ready_n", "INVx1", "new", {"A": "out_ready"}),

    # COUNT
    # next = keep ? count : (step ? count + 1 : 0), written through OAI22
    # with inverted inputs, since the flops give QN only.
    ("count_0", "INVx1", "spare", {"A": "age_n[0]"}),
    ("step_1_n", "XOR2x1", "spare", {"A": "age_n[1]", "B": "count_0"}),
    ("carry_1", "NOR2x1", "spare", {"A": "age_n[0]", "B": "age_n[1]"}),
    ("step_2_n", "XOR2x1", "spare", {"A": "age_n[2]", "B": "carry_1"}),
    ("carry_1_n", "OR2x2", "spare", {"A": "age_n[0]", "B": "age_n[1]"}),
    ("carry_2_n", "OR2x2", "spare", {"A": "carry_1_n", "B": "age_n[2]"}),
    ("carry_2", "INVx1", "spare", {"A": "carry_2_n"}),
    ("step_3_n", "XOR2x1", "spare", {"A": "age_n[3]", "B": "carry_2"}),
    ("step_4_n", "OR2x2", "spare", {"A": "carry_2_n", "B": "age_n[3]"}),
    ("step_n", "NAND2x1", "spare", {"A": "running", "B": "unsplit_ready"}),
    ("keep_n", "OAI22x1", "spare", {"A1": "out_ready_n", "A2": "full_hold", "B1": "rst_n", "B2": "rst_n"}),
    ("next_0", "OAI22x1", "spare", {"A1": "keep_n", "A2": "age_n[0]", "B1": "step_n", "B2": "count_0"}),
    ("next_1", "OAI22x1", "spare", {"A1": "keep_n", "A2": "age_n[1]", "B1": "step_n", "B2": "step_1_n"}),
    ("next_2", "OAI22x1", "spare", {"A1": "keep_n", "A2": "age_n[2]", "B1": "step_n", "B2": "step_2_n"}),
    ("next_3", "OAI22x1", "spare", {"A1": "keep_n", "A2": "age_n[3]", "B1": "step_n", "B2": "step_3_n"}),
    ("next_4", "OAI22x1", "new", {"A2": "age_n[4]", "A1": "keep_n", "B1": "step_n", "B2": "step_4_n"}),
]
# Gates that read the drained beat, by the polarity in which the base
# carries drain_valid, so that none needs an inverter first. A gate that a
# form leaves out is not made. drain_valid settles late and also reaches
# the unsplit pick's override, so the count's no_split inverts split_ready
# rather than loading drain_valid once more.
DRAIN_FORMS = {
    "pos": {
        "split_pipe": ("AND2x2", {"A": "pipe_valid", "B": "unsplit_n"}),
        "split_ready": ("OR2x2", {"A": "split_pipe", "B": "drain_valid"}),
        "no_split": ("INVx1", {"A": "split_ready"}),
        "aged_drain": ("AND2x2", {"A": "drain_valid", "B": "count_4"}),
        "pick_keep": ("NAND2x1", {"A": "drain_valid", "B": "count_4"}),
        "split_turn": ("AO221x1", {"C": "root", "A1": "full_ready", "A2": "split_pipe", "B1": "full_ready", "B2": "drain_valid"}),
    },
    "neg": {
        "split_block": ("NAND2x1", {"A": "pipe_valid", "B": "unsplit_n"}),
        "split_ready": ("NAND2x1", {"A": "split_block", "B": "drain_valid_n"}),
        "no_split": ("INVx1", {"A": "split_ready"}),
        "aged_drain": ("NOR2x1", {"A": "drain_valid_n", "B": "age_n[4]"}),
        "pick_keep": ("OR2x2", {"A": "drain_valid_n", "B": "age_n[4]"}),
        "split_turn": ("AO21x1", {"B": "root", "A1": "full_ready", "A2": "split_ready"}),
    },
}

# Each cut root carries its signal or the complement. An override is a list
# of gates, the last of which takes the root's loads (or, for a mask, the
# masked pin); the gates before it are shared by every root that needs them.
OVERRIDES = {
    "unsplit_pick": {
        "pos": [("pick_keep", "form", None),
                ("", "AND2x2", {"A": "root", "B": "pick_keep"})],
        "neg": [("aged_drain", "form", None),
                ("", "OR2x2", {"A": "root", "B": "aged_drain"})],
    },
    "ur_grant_n": {
        "pos": [("due", "AND2x2", {"A": "split_ready", "B": "count_4"}),
                ("", "OR2x2", {"A": "root", "B": "due"})],
        "neg": [("not_due", "NAND2x1", {"A": "split_ready", "B": "count_4"}),
                ("", "AND2x2", {"A": "root", "B": "not_due"})],
    },
    "split_turn": {
        "pos": [("split_turn", "form", None)],
        "neg": [("turn_keep", "NAND2x1", {"A": "full_ready", "B": "split_ready"}),
                ("", "AND2x2", {"A": "root", "B": "turn_keep"})],
    },
    # masked on the input of the root's driver that carries ur_held, in
    # either polarity
    "split_pipe_free": {
        "pos": [("", "OR2x2", {"A": "pin", "B": "count_4"})],
        "neg": [("", "AND2x2", {"A": "pin", "B": "age_n[4]"})],
    },
}
MASKS = {"split_pipe_free": "ur_held_n"}

# Inputs of the grant logic masked pin by pin where the cuts are not enough:
# the signal, the kind of mask (which also names its gate), and the gate for
# a net of the signal and for one of its complement. Stage 5's beat is
# hidden only when it is unsplit, and then holds no split beat, so its masks
# read only the drained beat and the count. A pin whose gate decides nothing
# unless a split beat is ready, such as an OR with split_drain_n, needs the
# count alone. Such masks keep the late drained beat off the pin, so they
# are tried first and win a tie.
INPUT_MASKS = [
    ("ur_held_n", "counted", ("OR2x2", "count_4"), ("AND2x2", "age_n[4]")),
    ("unsplit_pipe", "counted", ("AND2x2", "age_n[4]"), ("OR2x2", "count_4")),
    ("pipe_valid", "masked", ("AND2x2", "pipe_shown"), ("OR2x2", "pipe_hidden")),
    ("unsplit_pipe", "masked", ("AND2x2", "pick_keep"), ("OR2x2", "aged_drain")),
    ("ur_held_n", "masked", ("OR2x2", "due"), ("AND2x2", "not_due")),
]
MASKED_SIGNALS = tuple(sorted({entry[0] for entry in INPUT_MASKS}))
MASK_SUPPORT = [
    ("pick_keep", "form", None),
    ("aged_drain", "form", None),
    ("due", "AND2x2", {"A": "split_ready", "B": "count_4"}),
    ("not_due", "NAND2x1", {"A": "split_ready", "B": "count_4"}),
    ("pipe_hidden", "NOR2x1", {"A": "pick_keep", "B": "unsplit_n"}),
    ("pipe_shown", "OR2x2", {"A": "pick_keep", "B": "unsplit_n"}),
]


# One masked copy of each input net, and the chosen pins moved to it.
def masked_inputs(gates, chosen):
    gates = list(gates)
    moves = []
    made = set()
    for entry, polarity, net, instance, pin in chosen:
        signal, kind, positive, negative = entry
        cell, support = positive if polarity == "pos" else negative
        name = f"{kind}_{net}"
        if name not in made:
            gates.append((name, cell, "new", {"A": f"net:{net}", "B": support}))
            made.add(name)
        moves.append((instance, pin, name))
    return gates, moves
FLOP_DATA = ["next_0", "next_1", "next_2", "next_3", "next_4"]
FLOP_PLACES = ["spare", "spare", "spare", "spare", "new"]
# The new flop joins the clock leaf of one of the arbiter's registers.
CLOCK_REGISTERS = ARBITER + "*"
AGE_REGISTER = ARBITER + "age_count[{}]"


# SIGNAL SEARCH
def complement_name(name):
    return name[:-2] if name.endswith("_n") else name + "_n"


def find_nets(netlist, values, target):
    return sorted(net for net, value in values.items() if value == target and net in netlist.driver)


def fanout_of(netlist, roots):
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "PORT" or not netlist.is_gate(name):
                continue
            for output_pin, output in netlist.instances[name][1].items():
                if output_pin in netlist.functions[netlist.kind(name)] and output not in seen:
                    seen.add(output)
                    stack.append(output)
    return seen


# The input pin of a cut net's driver that carries a signal, as INST:PIN,
# with its polarity.
def masked_pin(netlist, root, positive, negative):
    name, output = netlist.driver[root]
    master, pins = netlist.instances[name]
    hits = [(pin, "pos" if net in positive else "neg") for pin, net in pins.items()
            if pin not in netlist.functions[family(master)] and (net in positive or net in negative)]
    if len(hits) != 1:
        sys.exit(f"plan: the driver {name} of {root} has {len(hits)} inputs that can be masked")
    return f"{name}:{hits[0][0]}", hits[0][1]


# Nets of a signal or its complement that no buffer or inverter of another
# such net drives, each with its polarity.
def cut_roots(netlist, positive, negative):
    matches = set(positive) | set(negative)
    roots = []
    for net in sorted(matches):
        name, pin = netlist.driver[net]
        if name == "PORT" or not netlist.is_gate(name):
            sys.exit(f"plan: cut net {net} is not driven by a gate")
        inputs = [value for key, value in netlist.instances[name][1].items() if key not in netlist.functions[netlist.kind(name)]]
        if netlist.kind(name).startswith(("BUF", "INV")) and inputs[0] in matches:
            continue
        roots.append((net, "pos" if net in positive else "neg"))
    return roots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    functions = read_functions(options.platform)
    base = Netlist(options.base, functions)
    reference = Netlist(options.reference, functions)
    print(f"plan: base {len(base.instances)} cells, reference {len(reference.instances)} cells, "
          f"{options.rounds} rounds of {options.width} patterns")
    ages = [AGE_REGISTER.format(bit) for bit in range(5)]
    for name in ages:
        if name not in reference.registers:
            sys.exit(f"plan: the reference has no register {name}")
    clock_registers = sorted(base.registers[name] for name in base.registers if fnmatch.fnmatchcase(name, CLOCK_REGISTERS))
    if not clock_registers:
        sys.exit(f"plan: the base has no register {CLOCK_REGISTERS}")

    # SIGNALS OF THE BASE NETLIST
    # A net carries a signal if it agrees in every round, in either polarity.
    rounds = [Patterns(options.width, options.seed + index) for index in range(options.rounds)]
    found = {name: None for name in CUTS + READS + TIMED + MASKED_SIGNALS}
    complements = {name: None for name in CUTS + READS + TIMED + MASKED_SIGNALS}
    for patterns in rounds:
        mask = patterns.mask
        values = simulate(base, patterns)
        signals = arbiter_signals(patterns.state, lambda port: patterns.word("port:" + port), mask)
        for name in found:
            nets = set(find_nets(base, values, signals[name]))
            found[name] = nets if found[name] is None else found[name] & nets
        for name in complements:
            nets = set(find_nets(base, values, ~signals[name] & mask))
            complements[name] = nets if complements[name] is None else complements[name] & nets
    inverted = []
    timed_nets = sorted(set(net for name in CUTS + TIMED for net in found[name] | complements[name]))
    pin_nets = {name: (found[name], complements[name]) for name in set(MASKS.values())}
    roots = {}
    for name in CUTS:
        roots[name] = cut_roots(base, found[name], complements[name])
        if not roots[name]:
            print(f"plan: no net carries {name} or its complement; its gates are left to the input masks")
    for name in READS:
        found[name] = sorted(found[name])
        if not found[name] and complements[name]:
            found[complement_name(name)] = sorted(complements[name])
            inverted.append(name)
            print(f"plan: {name}: inverted from {' '.join(found[complement_name(name)])}")
        elif not found[name]:
            sys.exit(f"plan: no net carries {name}")
        else:
            shown = " ".join(found[name][:6]) + (f" and {len(found[name]) - 6} more" if len(found[name]) > 6 else "")
            print(f"plan: {name}: {shown}")
    reads = [name for name in READS if name not in inverted] + [complement_name(name) for name in inverted]
    downstream = fanout_of(base, [net for name in CUTS for net, polarity in roots[name]])
    for name in reads:
        found[name] = [net for net in found[name] if net not in downstream]
        if not found[name]:
            sys.exit(f"plan: every net of {name} lies behind a cut")

    # GATES
    # A patch gate that reads a cut signal reads a root of the signal's own
    # polarity, or an inverter of a complement root.
    world = "neg" if "drain_valid" in inverted else "pos"

    def formed(name, cell, pins, key=None):
        if cell != "form":
            return cell, pins
        return DRAIN_FORMS[world].get(key or name)

    gates = []
    for signal in CUTS:
        if not roots[signal]:
            continue
        net, polarity = roots[signal][0]
        if polarity == "neg" and any(signal in (pins or {}).values() for name, cell, place, pins in PATCH):
            gates.append((signal + "_read", "INVx1", "new", {"A": f"net:{net}"}))
    for name, cell, place, pins in PATCH:
        form = formed(name, cell, pins)
        if form is None:
            continue
        cell, pins = form
        for pin, source in pins.items():
            if source in roots:
                if not roots[source]:
                    sys.exit(f"plan: gate {name} reads {source}, which no net carries")
                net, polarity = roots[source][0]
                pins = dict(pins, **{pin: f"net:{net}" if polarity == "pos" else source + "_read"})
        gates.append((name, cell, place, pins))
    for signal in CUTS:
        for index, (root, polarity) in enumerate(roots[signal]):
            masked = None
            if signal in MASKS:
                masked, polarity = masked_pin(base, root, *pin_nets[MASKS[signal]])
            override = OVERRIDES[signal][polarity]
            for name, cell, pins in override[:-1]:
                if name not in [gate[0] for gate in gates]:
                    cell, pins = formed(name, cell, pins)
                    gates.append((name, cell, "new", pins))
            name = f"{signal}_{index}" if len(roots[signal]) > 1 else signal
            cell, pins = formed(override[-1][0], *override[-1][1:])
            sources = {}
            for pin, value in pins.items():
                if value == "root":
                    value = f"cut:{root}"
                elif value == "pin":
                    value = f"pin:{masked}"
                sources[pin] = value
            gates.append((name, cell, "new", sources))
            print(f"plan: {signal} root {root} ({polarity}) with {len(base.loads.get(root, []))} loads, override {name}")

    # A read signal that the base carries only inverted gets an inverter,
    # if a gate reads it.
    def with_inverters(gates):
        read = {source for gate in gates for source in gate[3].values()}
        made = {gate[0] for gate in gates}
        return [(name, "INVx1", "new", {"A": complement_name(name)}) for name in inverted
                if name in read and name not in made] + gates

    gates = with_inverters(gates)

    # PRE-CHECK
    # The patched base against the reference, endpoint by endpoint, with the
    # age count flops taking the reference's register states.
    def patch_values(values, patterns, gates):
        mask = patterns.mask
        scope_of = dict(values)
        for bit, register in enumerate(ages):
            scope_of[f"age_n[{bit}]"] = ~patterns.state(register) & mask
        for name in reads:
            scope_of[name] = values[found[name][0]]
        extra = {}
        for name, cell, place, pins in gates:
            function = next(iter(functions[cell].values()))
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            scope = {}
            for pin, source in pins.items():
                if source.startswith("pin:"):
                    instance, masked = source[4:].split(":")
                    scope[pin] = scope_of[base.instances[instance][1][masked]]
                elif ":" in source:
                    scope[pin] = scope_of[source.split(":", 1)[1]]
                else:
                    scope[pin] = scope_of[source]
            scope_of[name] = eval(expression, {}, scope) & mask
            extra["patch:" + name] = scope_of[name]
        return extra

    # Loads of each root move to its override, and moved pins to their gate.
    # A root can lie behind another, so the patch is evaluated again until
    # its values settle.
    def moved_pins(gates, moves):
        moved = {}
        for name, cell, place, pins in gates:
            for pin, source in pins.items():
                if source.startswith("cut:"):
                    for load in base.loads.get(source[4:], []):
                        moved[load] = "patch:" + name
                elif source.startswith("pin:"):
                    moved[tuple(source[4:].split(":"))] = "patch:" + name
        for instance, pin, name in moves:
            moved[(instance, pin)] = "patch:" + name
        return moved

    reference_ends = {}

    def compare(patterns, gates, moves):
        moved = moved_pins(gates, moves)
        extra = patch_values(simulate(base, patterns), patterns, gates)
        for step in range(8):
            patched = simulate(base, patterns, extra=lambda values: extra, moved=moved)
            settled = patch_values(patched, patterns, gates)
            if settled == extra:
                break
            extra = settled
        else:
            sys.exit("plan: the patch does not settle")
        patched_ends = endpoints(base, patched, moved)
        for bit, register in enumerate(ages):
            patched_ends[f"{register}/D"] = extra["patch:" + FLOP_DATA[bit]]
        if patterns.seed not in reference_ends:
            reference_ends[patterns.seed] = endpoints(reference, simulate(reference, patterns))
        compared = 0
        bits = 0
        differences = []
        for key, value in reference_ends[patterns.seed].items():
            if key.startswith("scan_out"):
                continue
            if key not in patched_ends:
                differences.append(f"{key} is missing from the patched base")
                continue
            compared += 1
            if patched_ends[key] != value:
                bits += bin(patched_ends[key] ^ value).count("1")
                differences.append(f"{key} differs in {bin(patched_ends[key] ^ value).count('1')} patterns")
        unpaired = [key for key in patched_ends if key not in reference_ends[patterns.seed]
                    and not key.startswith(("SPARE_", "scan_out"))]
        differences += [f"{key} is missing from the reference" for key in unpaired]
        return differences, compared, bits

    # MASKED INPUTS
    # Where synthesis has used the arbiter's inputs beyond the cut nets, as
    # when it folds a cut net's meaning into a later gate or carries a cut
    # in no net at all, those inputs are masked pin by pin, one pin a step,
    # the pin that removes the most differing patterns first.
    moves = []
    differences, compared, bits = compare(rounds[0], gates, moves)
    if differences and bits:
        print(f"plan: {len(differences)} endpoints differ after the cuts; masking inputs pin by pin")
        for name, cell, pins in MASK_SUPPORT:
            if name not in [gate[0] for gate in gates]:
                cell, pins = formed(name, cell, pins)
                gates.append((name, cell, "new", pins))
        candidates = []
        for entry in INPUT_MASKS:
            signal = entry[0]
            for polarity, nets in (("pos", found[signal]), ("neg", complements[signal])):
                for net in sorted(nets):
                    if net in downstream:
                        continue
                    for instance, pin in base.loads.get(net, []):
                        if instance != "PORT" and base.is_gate(instance):
                            candidates.append((entry, polarity, net, instance, pin))
        chosen = []
        while bits:
            best = None
            taken = {(candidate[3], candidate[4]) for candidate in chosen}
            for candidate in candidates:
                if (candidate[3], candidate[4]) in taken:
                    continue
                trial_gates, trial_moves = masked_inputs(gates, chosen + [candidate])
                trial = compare(rounds[0], trial_gates, trial_moves)
                if trial[2] < bits and (best is None or trial[2] < best[1][2]):
                    best = (candidate, trial)
            if best is None:
                break
            chosen.append(best[0])
            differences, compared, bits = best[1]
            entry, polarity, net, instance, pin = best[0]
            print(f"plan: masked {instance}/{pin} ({entry[0]}, {polarity}, on {net}, {entry[1]}): "
                  f"{len(differences)} endpoints differ")
        gates, moves = masked_inputs(gates, chosen)
        gates = with_inverters(gates)

        # support gates that no chosen mask reads go again
        while True:
            read = {source for gate in gates for source in gate[3].values()}
            unread = [gate for gate in gates if gate[0] in dict((entry[0], 1) for entry in MASK_SUPPORT) and gate[0] not in read]
            if not unread:
                break
            gates = [gate for gate in gates if gate not in unread]

        # A read copy behind a masked pin no longer carries the base value,
        # so it is dropped, as one behind a cut is.
        masked_outputs = [net for instance, pin, name in moves for output_pin, net in base.instances[instance][1].items()
                          if output_pin in functions[base.kind(instance)]]
        behind = set(masked_outputs) | fanout_of(base, masked_outputs)
        for name in reads:
            found[name] = [net for net in found[name] if net not in behind]
            if not found[name]:
                sys.exit(f"plan: every net of {name} lies behind a masked pin")

    for index, patterns in enumerate(rounds):
        differences, compared, bits = compare(patterns, gates, moves)
        for line in differences[:20]:
            print(f"plan: round {index + 1}: {line}")
        if differences:
            sys.exit(f"plan: {len(differences)} of {compared} endpoints differ from the reference")
        print(f"plan: round {index + 1}: the patched base matches the reference at all {compared} endpoints")

    # PLAN
    # Names as the database keeps them: no leading escape, brackets escaped.
    def odb_name(name):
        return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")

    def plan_source(source):
        if source.startswith("pin:"):
            instance, pin = source[4:].split(":")
            return f"pin:{odb_name(instance)}:{pin}"
        if ":" in source:
            kind, net = source.split(":", 1)
            return f"{kind}:{odb_name(net)}"
        return source

    # Every name is a braced word, so that Tcl keeps its escapes.
    def words(items):
        return " ".join(f"{{{item}}}" for item in items)

    with open(options.plan, "w") as handle:
        handle.write(f"# written by flow/eco/plan.py from {options.base} and {options.reference}\n")
        handle.write("set eco_signals [dict create]\n")
        for name in reads:
            handle.write(f"dict set eco_signals {name} [list {words(odb_name(net) for net in found[name])}]\n")
        handle.write("set eco_gates {}\n")
        for name, cell, place, pins in gates:
            inputs = words(item for pin, source in pins.items() for item in (pin, plan_source(source)))
            handle.write(f"lappend eco_gates [list {name} {cell} {place} [list {inputs}]]\n")
        handle.write("set eco_moves {}\n")
        for instance, pin, name in moves:
            handle.write(f"lappend eco_moves [list {words([odb_name(instance), pin, name])}]\n")
        handle.write("set eco_flops {}\n")
        for bit, register in enumerate(ages):
            items = [odb_name(reference.registers[register]), FLOP_DATA[bit], FLOP_PLACES[bit]]
            handle.write(f"lappend eco_flops [list {words(items)}]\n")
        handle.write(f"set eco_clock_registers [list {words(odb_name(name) for name in clock_registers)}]\n")
        handle.write(f"set eco_arbiter_nets [list {words(odb_name(net) for net in timed_nets)}]\n")
    print(f"plan: {len(gates)} gates and {len(ages)} flops written to {options.plan}")


if __name__ == "__main__":
    main()
