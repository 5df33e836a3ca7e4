#!/usr/bin/env python3
"""Edits that turn a routed database into a synthesized netlist of a functional change.

Both netlists are run on the same random values of the registers, macro outputs and inputs,
so that every net of either has a signature of what it computes from them. A register, clock
gate, macro pin or output whose input computes the same in both keeps the database's logic. For
the others the new netlist's logic is copied in, back from the pin, until it reaches a net whose
function the database already has.

Simulation only proposes. Each net of the database that the edits reuse for a net of the new
netlist is proved equal to it by the solver Z3, and so is each kept pin of a unit with a change;
a match that is refuted or undecided is not reused, and a kept pin that is refuted is rebuilt.
A kept pin that the solver can't decide in its time keeps the database's logic, which every vector
found equal, and is listed in the summary for the final netlist's equivalence check to decide.
"""

import argparse
import collections
import json
import re
import subprocess
import sys
import threading
import zlib

import numpy as np

INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$")
FLOPS = re.compile(r"^(sky130_fd_sc_hd__)s?(e?df[a-z]+)_(\d+)$")
CLOCK_GATES = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
TIES = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
DIODES = re.compile(r"sky130_fd_sc_hd__diode_\d+$")
SKIPPED_PINS = {"CLK", "SCD", "SCE", "GCLK"}

# Random vectors: WORDS words of 64 bits for each net, in BATCHES batches
WORDS = 512
BATCHES = 17
# A signature that is true in fewer vectors than this, or false in fewer, is taken as rare and
# never matched to another net, since two different rare functions can give the same signature.
RARE = 64


class Liberty:
    """Output functions of the cells, from the slow corner's Liberty."""

    def __init__(self, paths):
        self.functions = {}
        self.directions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            body = self.block(text, cell.end() - 1)
            functions = {}
            directions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = self.block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    directions[pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and direction and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            self.functions[name] = functions
            self.directions[name] = directions

    @staticmethod
    def block(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:index + 1]
        raise SystemExit("eco_netlist: unbalanced Liberty group")


def compile_function(expression):
    """A Liberty function as Python over numpy words, and its input pins."""
    pins = sorted(set(re.findall(r"[A-Za-z_][\w]*", expression)))
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", python))
    python = re.sub(r"(?<![\w])([A-Za-z_]\w*)", lambda m: m.group(1) if m.group(1) in ("ONES", "ZEROS")
                    else f"v['{m.group(1)}']", python)
    # Juxtaposition is an AND in Liberty, which these cells never use.
    return compile(python, expression, "eval"), [p for p in pins if p not in ("ONES", "ZEROS")]


class Netlist:
    """Instances, pins and nets of one dump of eco_dump.tcl."""

    def __init__(self, path):
        self.insts = {}
        self.ports = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        inst = None
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "B":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net != "-":
                        if direction == "INPUT":
                            self.drivers[net] = ("port", name)
                        else:
                            self.sinks[net].append(("port", name))
                elif kind == "N":
                    continue
                elif kind == "I":
                    name, master, x, y, status, orient = fields[1:7]
                    inst = {"name": name, "master": master, "x": int(x), "y": int(y), "pins": {}, "dirs": {}}
                    self.insts[name] = inst
                elif kind == "P":
                    pin, direction, net = fields[1:4]
                    inst["pins"][pin] = net
                    inst["dirs"][pin] = direction
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst["name"], pin)
                    else:
                        self.sinks[net].append((inst["name"], pin))
                else:
                    raise SystemExit(f"eco_netlist: unparsed line in {path}: {line.strip()}")

    def outputs(self, inst):
        return [pin for pin, direction in inst["dirs"].items() if direction == "OUTPUT"]

    def inputs(self, inst):
        return [pin for pin, direction in inst["dirs"].items() if direction != "OUTPUT"]


def register_name(name):
    """A register's name without the suffix that synthesis gives its mapping."""
    return name.split("$", 1)[0]


def is_anchor(master):
    return bool(FLOPS.match(master) or CLOCK_GATES.match(master) or not master.startswith("sky130_fd_sc_hd__"))


class Simulation:
    """Values of every net of a netlist on the shared random values of the anchors and inputs."""

    def __init__(self, netlist, liberty, compiled, variables, batch=0):
        self.netlist = netlist
        self.liberty = liberty
        self.compiled = compiled
        self.variables = variables
        self.batch = batch
        self.values = {}

    def variable(self, key):
        if key not in self.variables:
            generator = np.random.default_rng(zlib.crc32(f"{key}/{self.batch}".encode()))

            def draw():
                return generator.integers(0, 2 ** 63, WORDS, dtype=np.uint64) * np.uint64(2) \
                    + generator.integers(0, 2, WORDS, dtype=np.uint64)

            # Batch 0 draws each bit with probability 1/2. The later batches give each variable a
            # bias of its own, from 1/16 to 15/16, so that long carries, wide AND terms and
            # counts near their ends, which even values seldom show, are met.
            value = draw()
            if self.batch:
                depth = int(generator.integers(0, 4))
                for _ in range(depth):
                    value = value & draw()
                if generator.integers(0, 2):
                    value = ~value
            self.variables[key] = value
        return self.variables[key]

    def anchor_value(self, inst, pin):
        master = inst["master"]
        if FLOPS.match(master):
            key = "reg:" + register_name(inst["name"])
            value = self.variable(key)
            return ~value if pin.endswith("_N") else value
        if CLOCK_GATES.match(master):
            return None
        return self.variable(f"macro:{inst['name']}/{pin}")

    def of(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            value = self.variable("port:" + pin)
        else:
            inst = self.netlist.insts[name]
            master = inst["master"]
            if is_anchor(master):
                value = self.anchor_value(inst, pin)
            else:
                code, pins = self.compiled[(master, pin)]
                inputs = {}
                for p in pins:
                    n = inst["pins"].get(p, "-")
                    inputs[p] = self.of(n) if n != "-" else None
                if any(v is None for v in inputs.values()):
                    value = None
                else:
                    value = eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": inputs})
        self.values[net] = value
        return value


class Prover:
    """Proofs, by Z3, that a net of the new netlist and a net of the database compute the same.

    Each proof takes the two cones back to registers, macro outputs and inputs, or to pairs of
    nets already proved equal, which both sides then read as one shared variable (cut points), so
    that proofs stay small where the two netlists share their structure. A refuted, undecided or
    too large proof is no match."""

    LIMIT = 4000  # cells in either cone of one proof

    def __init__(self, new, db, liberty, candidate, db_candidate, rlimit, debug=None):
        self.new = new
        self.db = db
        self.functions = {}
        for netlist in (new, db):
            for inst in netlist.insts.values():
                master = inst["master"]
                if master in self.functions or is_anchor(master) or DIODES.match(master):
                    continue
                self.functions[master] = {pin: parse_function(text)
                                          for pin, text in liberty.functions[master].items()}
        self.candidate = candidate
        self.db_candidate = db_candidate
        # Proved pairs, each way. The shared variable of a cut point is named by the new net, so
        # that every database net proved equal to it (a repair buffer's output, say) reads it too.
        self.proven_new = {}
        self.proven_db = {}
        self.results = {}
        self.kinds = {}
        self.counts = collections.Counter()
        try:
            self.solver = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                           stderr=subprocess.STDOUT, text=True, bufsize=1)
        except OSError as error:
            raise SystemExit(f"eco_netlist: the solver Z3 does not start: {error}")
        self.debug = debug
        self.debug_count = 0
        # A resource limit, not a time, bounds each proof, so that the edits repeat exactly on any
        # machine and load; the time-out is only a guard against a stuck solver.
        self.send(f"(set-option :rlimit {rlimit})")
        self.send("(set-option :timeout 300000)")

    def send(self, text):
        self.solver.stdin.write(text + "\n")
        self.solver.stdin.flush()

    def answer(self):
        line = self.solver.stdout.readline()
        if not line:
            raise SystemExit("eco_netlist: the solver Z3 stopped")
        line = line.strip()
        if line not in ("sat", "unsat", "unknown"):
            raise SystemExit(f"eco_netlist: unparsed answer of Z3: {line}")
        return line

    def solve(self, lines, first, second):
        """unsat, sat or unknown for first != second."""
        self.send("(push 1)")
        for line in lines:
            self.send(line)
        self.send(f"(assert (not (= {first} {second})))")
        self.send("(check-sat)")
        result = self.answer()
        self.send("(pop 1)")
        return result

    def prove(self, net, db_net):
        """True where the new netlist's net and the database's net are proved equal."""
        key = (net, db_net)
        if key in self.results:
            return self.results[key]
        if self.proven_new.get(net) == db_net:
            return True
        self.results[key] = False  # a cycle through this pair proves nothing
        proved = self.prove_terms(lambda query: query.term(self.new, net, root=True),
                                  lambda query: query.term(self.db, db_net, root=True))
        self.kinds[key] = self.last
        if proved:
            self.results[key] = True
            if self.is_logic(self.new, net) and self.is_logic(self.db, db_net):
                self.proven_new.setdefault(net, db_net)
                self.proven_db.setdefault(db_net, net)
            return True
        return False

    @staticmethod
    def is_logic(netlist, net):
        driver = netlist.drivers.get(net)
        return driver is not None and driver[0] != "port" and not is_anchor(netlist.insts[driver[0]]["master"])

    def prove_terms(self, first_of, second_of):
        """True where two terms, built by the given functions of a query, are proved equal.

        A first try cuts at pairs proved before. Cut points forget what their nets compute, so a
        pair that is equal only through that (a net and the inverse of another, say) is refuted
        there: a second try takes both cones back to registers, macros and inputs."""
        for cuts in (True, False):
            query = _Query(self, cuts)
            first = first_of(query)
            second = second_of(query) if first is not None else None
            if first is None or second is None:
                result = "large"
            else:
                result = self.solve(query.lines, first, second)
            if self.debug:
                text = "\n".join(query.lines) + f"\n; {result} {first} vs {second}\n" \
                    + "".join(f"; {name} {key}\n" for key, name in query.variables.items())
                if cuts:
                    first_text = text
                elif result != "unsat" and self.debug_count < 4:
                    self.debug_count += 1
                    with open(f"{self.debug}.{self.debug_count}", "w") as file:
                        file.write(first_text + "\n;;;; without cuts\n" + text)
            if result == "unsat":
                break
        self.last = {"unsat": "proved", "sat": "refuted", "unknown": "undecided",
                     "large": "too large or unreadable"}[result]
        self.counts[self.last] += 1
        return result == "unsat"

    def self_test(self):
        """The solver must refute a wrong equality and prove a right one, or no proof counts."""
        lines = ["(declare-const a Bool)", "(declare-const b Bool)"]
        if self.solve(lines, "(and a b)", "(or a b)") != "sat" \
                or self.solve(lines, "(not (and a b))", "(or (not a) (not b))") != "unsat":
            raise SystemExit("eco_netlist: the solver Z3 fails its self-test")

    def close(self):
        self.solver.stdin.close()
        self.solver.wait()


class _Query:
    """SMT-LIB definitions of the two cones of one proof."""

    def __init__(self, prover, cuts=True):
        self.prover = prover
        self.cuts = cuts
        self.lines = []
        self.variables = {}
        self.terms = {}
        self.cells = collections.Counter()

    def variable(self, key):
        if key not in self.variables:
            name = f"v{len(self.variables)}"
            self.variables[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.variables[key]

    def term(self, netlist, net, root=False):
        side = "new" if netlist is self.prover.new else "db"
        memo_key = (side, net)
        if memo_key in self.terms:
            return self.terms[memo_key]
        prover = self.prover
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        # Cut points: pairs of logic nets already proved. Nets of registers, macros and inputs are
        # shared variables already. The root of the new side is cut where it is proved already,
        # so that a database net behind repair buffers meets the same variable.
        if self.cuts and name != "port" and not is_anchor(netlist.insts[name]["master"]):
            if side == "new":
                cut = net in prover.proven_new
                if not cut and not root:
                    found = prover.candidate(net)
                    cut = found is not None and prover.prove(net, found)
                if cut:
                    self.terms[memo_key] = self.variable("cut:" + net)
                    return self.terms[memo_key]
            elif not root:
                # The database may build the same logic in another shape (a repair's restructuring,
                # say): its own nets that match a net of the new netlist are proved and cut too.
                if net not in prover.proven_db:
                    found = prover.db_candidate(net)
                    if found is not None:
                        prover.prove(found, net)
                if net in prover.proven_db:
                    self.terms[memo_key] = self.variable("cut:" + prover.proven_db[net])
                    return self.terms[memo_key]
        if name == "port":
            result = self.variable("port:" + pin)
        else:
            inst = netlist.insts[name]
            master = inst["master"]
            if FLOPS.match(master):
                bit = self.variable("reg:" + register_name(name))
                result = f"(not {bit})" if pin.endswith("_N") else bit
            elif CLOCK_GATES.match(master):
                return None
            elif is_anchor(master):
                result = self.variable(f"macro:{name}/{pin}")
            else:
                self.cells[side] += 1
                if self.cells[side] > Prover.LIMIT:
                    return None
                tree = prover.functions[master][pin]
                inputs = {}
                for p in sorted(function_pins(tree)):
                    n = inst["pins"].get(p, "-")
                    sub = self.term(netlist, n) if n != "-" else None
                    if sub is None:
                        return None
                    inputs[p] = sub
                name_t = f"t{len(self.terms)}"
                self.lines.append(f"(define-fun {name_t} () Bool {smt_of(tree, inputs)})")
                result = name_t
        self.terms[memo_key] = result
        return result


def parse_function(text):
    """A Liberty function (!, & or *, | or +, parentheses, 0 and 1) as a tree."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&*|+()^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit(f"eco_netlist: unparsed Liberty function {text}")
            return inner
        if token in ("0", "1"):
            return ("const", token == "1")
        if re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        raise SystemExit(f"eco_netlist: unparsed Liberty function {text}")

    def conjunction():
        terms = [primary()]
        while peek() in ("&", "*"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = disjunction()
    if peek() is not None:
        raise SystemExit(f"eco_netlist: unparsed Liberty function {text}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(t) for t in tree[1:]))


def smt_of(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_of(tree[1], inputs)})"
    return f"({kind} {' '.join(smt_of(t, inputs) for t in tree[1:])})"


ONES = np.full(WORDS, np.uint64(2 ** 64 - 1), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def signature(value):
    return None if value is None else value.tobytes()


def count_ones(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="dump of the synthesized netlist of the change")
    parser.add_argument("--db", required=True, help="dump of the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--tcl", required=True, help="edits, as calls of the ECO stage's procedures")
    parser.add_argument("--summary", required=True, help="counts and lists, as JSON")
    parser.add_argument("--prefix", default="eco_", help="prefix of new instance and net names")
    parser.add_argument("--prove-rlimit", type=int, default=30000000,
                        help="resource limit of the solver for one proof (about 6 s)")
    parser.add_argument("--debug-queries", help="prefix of files for the first undecided or refuted proofs")
    parser.add_argument("--rebuild", action="append", default=[],
                        help="pattern of registers whose undecided kept pins are rebuilt, not kept")
    parser.add_argument("--prove-unit", action="append", default=[],
                        help="a unit whose kept pins are proved too, beside the units with a change")
    args = parser.parse_args()

    liberty = Liberty(args.lib)
    new = Netlist(args.new)
    db = Netlist(args.db)

    compiled = {}
    for netlist in (new, db):
        for inst in netlist.insts.values():
            master = inst["master"]
            if is_anchor(master) or DIODES.match(master):
                continue
            functions = liberty.functions.get(master)
            if not functions:
                raise SystemExit(f"eco_netlist: no function for {master}")
            for pin, function in functions.items():
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(function)

    variables = {}
    new_sim = Simulation(new, liberty, compiled, variables)
    db_sim = Simulation(db, liberty, compiled, variables)

    # Further batches confirm every match that the first one finds: a reused net, and a pin or an
    # output that keeps the database's logic. Each batch runs only the cones that a match asks for.
    confirmations = []
    for batch in range(1, BATCHES):
        shared = {}
        confirmations.append((Simulation(new, liberty, compiled, shared, batch),
                              Simulation(db, liberty, compiled, shared, batch)))
    refuted = collections.Counter()

    def confirmed(new_value_of, db_value_of, what):
        for new_batch, db_batch in confirmations:
            first, second = new_value_of(new_batch), db_value_of(db_batch)
            if first is None or second is None or not np.array_equal(first, second):
                refuted[what] += 1
                return False
        return True

    def is_buffered(net):
        driver = db.drivers[net]
        return driver[0] != "port" and bool(BUFFERS.match(db.insts[driver[0]]["master"]))

    # Functions that the database has, by signature, and the net that carries each
    db_by_signature = {}
    for net, driver in db.drivers.items():
        value = db_sim.of(net)
        if value is None:
            continue
        ones = count_ones(value)
        if ones < RARE or ones > WORDS * 64 - RARE:
            continue
        key = signature(value)
        # A cell's own output wins over the outputs of its repair buffers.
        if key not in db_by_signature or (is_buffered(db_by_signature[key]) and not is_buffered(net)):
            db_by_signature[key] = net

    # Every match that simulation finds must also be proved: the cone of the new net against the
    # cone of the database's net, by the solver, with pairs proved before as shared cut points.
    def candidate(net):
        value = new_sim.of(net)
        if value is None:
            return None
        found = db_by_signature.get(signature(value))
        if found is None or not confirmed(lambda sim: sim.of(net), lambda sim: sim.of(found), "reused nets"):
            return None
        return found

    # The same the other way: a net of the new netlist for a net of the database
    new_by_signature = {}
    for net, driver in new.drivers.items():
        if driver[0] == "port" or is_anchor(new.insts[driver[0]]["master"]):
            continue
        value = new_sim.of(net)
        if value is None:
            continue
        ones = count_ones(value)
        if RARE <= ones <= WORDS * 64 - RARE:
            new_by_signature.setdefault(signature(value), net)

    def db_candidate(db_net):
        value = db_sim.of(db_net)
        if value is None:
            return None
        found = new_by_signature.get(signature(value))
        if found is None or not confirmed(lambda sim: sim.of(found), lambda sim: sim.of(db_net), "database nets"):
            return None
        return found

    prover = Prover(new, db, liberty, candidate, db_candidate, args.prove_rlimit, args.debug_queries)
    prover.self_test()

    # Anchors of the new netlist against the database's
    def anchor_key(netlist, inst):
        if FLOPS.match(inst["master"]):
            return "reg:" + register_name(inst["name"])
        return "cell:" + inst["name"]

    db_anchor = {anchor_key(db, inst): name for name, inst in db.insts.items() if is_anchor(inst["master"])}
    new_anchor = {anchor_key(new, inst): name for name, inst in new.insts.items() if is_anchor(inst["master"])}

    def flop_kind(master):
        match = FLOPS.match(master)
        return match.group(2) if match else re.sub(r"_\d+$", "", master)

    added_registers = []
    removed_registers = []
    kept_anchors = {}
    enable_kind = {}
    for key, name in new_anchor.items():
        partner = db_anchor.get(key)
        if partner is None:
            if not FLOPS.match(new.insts[name]["master"]):
                raise SystemExit(f"eco_netlist: new cell {name} is neither logic nor a register")
            added_registers.append(name)
        elif flop_kind(new.insts[name]["master"]) == flop_kind(db.insts[partner]["master"]):
            kept_anchors[name] = partner
        elif FLOPS.match(new.insts[name]["master"]) and {flop_kind(new.insts[name]["master"]),
                                                          flop_kind(db.insts[partner]["master"])} == {"dfxtp", "edfxtp"}:
            # A register that synthesis built with an enable pin in one netlist and with the enable
            # in logic in the other is compared by its next state.
            enable_kind[name] = partner
        else:
            added_registers.append(name)
            removed_registers.append(partner)
    for key, name in db_anchor.items():
        inst = db.insts[name]
        if key not in new_anchor and FLOPS.match(inst["master"]):
            removed_registers.append(name)
        elif key not in new_anchor and not re.search(r"_copy\d+$", name):
            raise SystemExit(f"eco_netlist: {name} of the database has no counterpart")

    # Copies of a clock gate take the edits of the gate
    copies = collections.defaultdict(list)
    for name in db.insts:
        copy = re.match(r"(.*)_copy\d+$", name)
        if copy and CLOCK_GATES.match(db.insts[name]["master"]):
            copies[copy.group(1)].append(name)

    # Realization of new nets: a database net of the same function, or new cells
    new_nets = {}
    new_cells = {}
    memo = {}

    def realize(net):
        if net in memo:
            return memo[net]
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_netlist: net {net} of the new netlist has no driver")
        if driver[0] == "port":
            memo[net] = db.ports[driver[1]][1]
            return memo[net]
        inst = new.insts[driver[0]]
        if is_anchor(inst["master"]):
            name = kept_anchors.get(driver[0], enable_kind.get(driver[0]))
            if name is not None:
                db_net = db.insts[name]["pins"].get(driver[1], "-")
                if db_net == "-":
                    raise SystemExit(f"eco_netlist: {name}/{driver[1]} is open in the database")
                memo[net] = db_net
                return db_net
            memo[net] = new_net_name(net)
            return memo[net]
        value = new_sim.of(net)
        if value is not None:
            found = candidate(net)
            if found is not None and prover.prove(net, found):
                memo[net] = found
                return found
            if found is not None:
                unproved_matches.append(net)
        memo[net] = new_net_name(net)
        if driver[0] not in new_cells:
            new_cells[driver[0]] = f"{args.prefix}{len(new_cells)}"
            for pin in new.inputs(inst):
                if inst["pins"].get(pin, "-") != "-":
                    realize(inst["pins"][pin])
            for pin in new.outputs(inst):
                if inst["pins"].get(pin, "-") != "-":
                    memo.setdefault(inst["pins"][pin], new_net_name(inst["pins"][pin]))
        return memo[net]

    def new_net_name(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        return new_nets[net]

    # Anchor pins whose function changed. Simulation finds them; then each pin of a unit with a
    # change that simulation takes as kept must also be proved kept, or it is rebuilt.
    unproved_matches = []
    reconnect = []
    changed_anchors = collections.Counter()
    kept_pins = []

    def change_pin(name, partner, pin, net):
        target = realize(net)
        reconnect.append((partner, pin, target))
        changed_anchors[name.split(".")[0]] += 1
        for copy in copies.get(partner, []):
            reconnect.append((copy, pin, target))

    for name, partner in kept_anchors.items():
        inst = new.insts[name]
        for pin in new.inputs(inst):
            if pin in SKIPPED_PINS:
                continue
            net = inst["pins"].get(pin, "-")
            db_net = db.insts[partner]["pins"].get(pin, "-")
            if net == "-" and db_net == "-":
                continue
            if net == "-" or db_net == "-":
                raise SystemExit(f"eco_netlist: {partner}/{pin} is open in one netlist only")
            new_value = new_sim.of(net)
            db_value = db_sim.of(db_net)
            # Clocks have no value in either netlist.
            if new_value is None and db_value is None:
                continue
            if new_value is not None and db_value is not None and np.array_equal(new_value, db_value) \
                    and confirmed(lambda sim: sim.of(net), lambda sim: sim.of(db_net), "kept pins"):
                kept_pins.append((name, partner, pin, net, db_net))
                continue
            change_pin(name, partner, pin, net)

    # A refuted pin is rebuilt. A pin that the solver can't decide in its time keeps the
    # database's logic, which every vector found equal, and is listed: the sign-off's
    # equivalence of the final netlist decides it.
    changed_units = set(changed_anchors) | set(args.prove_unit)
    refuted_pins = []
    undecided_pins = []
    rebuilt_pins = []
    for name, partner, pin, net, db_net in kept_pins:
        if name.split(".")[0] not in changed_units or prover.prove(net, db_net):
            continue
        if prover.kinds.get((net, db_net)) == "refuted":
            refuted_pins.append(f"{partner}/{pin}")
            change_pin(name, partner, pin, net)
        elif any(re.search(pattern, register_name(partner)) for pattern in args.rebuild):
            rebuilt_pins.append(f"{partner}/{pin}")
            change_pin(name, partner, pin, net)
        else:
            undecided_pins.append(f"{partner}/{pin}")

    # Clocks: a register whose clock comes from another gate or port than in the database joins a
    # leaf of the new one in the edit stage.
    def new_clock_group(inst):
        driver = new.drivers.get(inst["pins"].get("CLK", "-"))
        if driver is None:
            raise SystemExit(f"eco_netlist: {inst['name']} has no clock in the new netlist")
        return "port:" + driver[1] if driver[0] == "port" else driver[0]

    def db_clock_group(inst):
        net = inst["pins"].get("CLK", "-")
        for _ in range(60):
            driver = db.drivers.get(net)
            if driver is None:
                raise SystemExit(f"eco_netlist: {inst['name']} has no clock in the database")
            if driver[0] == "port":
                return "port:" + driver[1]
            master = db.insts[driver[0]]["master"]
            if CLOCK_GATES.match(master):
                return re.sub(r"_copy\d+$", "", driver[0])
            if not (BUFFERS.match(master) or INVERTERS.match(master)):
                raise SystemExit(f"eco_netlist: clock of {inst['name']} passes {driver[0]}")
            net = db.insts[driver[0]]["pins"]["A"]
        raise SystemExit(f"eco_netlist: no clock root for {inst['name']}")

    reclocked = []
    for name, partner in list(kept_anchors.items()) + list(enable_kind.items()):
        if not FLOPS.match(new.insts[name]["master"]):
            continue
        group = new_clock_group(new.insts[name])
        if group != db_clock_group(db.insts[partner]):
            reclocked.append((partner, group))
            changed_anchors[name.split(".")[0]] += 1

    # Registers with and without an enable pin: the next state is D where DE is 1, else Q.
    tie_cells = []
    mux_cells = []

    def next_state(netlist, simulation, inst):
        value = simulation.of(inst["pins"]["D"])
        if "DE" not in inst["pins"]:
            return value
        enable = simulation.of(inst["pins"]["DE"])
        own = simulation.of(inst["pins"]["Q"])
        if value is None or enable is None or own is None:
            return None
        return (enable & value) | (~enable & own)

    def next_state_term(query, netlist, inst):
        terms = [query.term(netlist, inst["pins"][pin], root=True) for pin in ("D", "DE", "Q") if pin in inst["pins"]]
        if any(term is None for term in terms):
            return None
        return terms[0] if len(terms) == 1 else f"(ite {terms[1]} {terms[0]} {terms[2]})"

    for name, partner in enable_kind.items():
        inst = new.insts[name]
        db_inst = db.insts[partner]
        new_value = next_state(new, new_sim, inst)
        db_value = next_state(db, db_sim, db_inst)
        if new_value is not None and db_value is not None and np.array_equal(new_value, db_value) \
                and confirmed(lambda sim: next_state(new, sim, inst), lambda sim: next_state(db, sim, db_inst),
                              "kept registers"):
            if name.split(".")[0] not in changed_units \
                    or prover.prove_terms(lambda query: next_state_term(query, new, inst),
                                          lambda query: next_state_term(query, db, db_inst)):
                continue
            if prover.last != "refuted":
                undecided_pins.append(f"{partner}/next state")
                continue
            refuted_pins.append(f"{partner}/next state")
        changed_anchors[name.split(".")[0]] += 1
        if "DE" in db_inst["pins"]:
            # The database's register keeps its enable pin, held at 1 by a tie cell of its own.
            reconnect.append((partner, "D", realize(inst["pins"]["D"])))
            tie_net = f"{args.prefix}tie_net_{len(tie_cells)}"
            tie_cells.append((f"{args.prefix}tie_{len(tie_cells)}", tie_net, partner))
            reconnect.append((partner, "DE", tie_net))
        else:
            # A multiplexer before the database's register takes the enable.
            mux_net = f"{args.prefix}mux_net_{len(mux_cells)}"
            mux_cells.append((f"{args.prefix}mux_{len(mux_cells)}", mux_net, partner, db_inst["pins"]["Q"],
                              realize(inst["pins"]["D"]), realize(inst["pins"]["DE"])))
            reconnect.append((partner, "D", mux_net))

    # Outputs
    for port, (direction, db_net) in db.ports.items():
        if direction != "OUTPUT" or port.startswith("scan_out"):
            continue
        net = new.ports[port][1]
        new_value = new_sim.of(net)
        db_value = db_sim.of(db_net)
        if new_value is not None and db_value is not None and np.array_equal(new_value, db_value) \
                and confirmed(lambda sim: sim.of(net), lambda sim: sim.of(db_net), "outputs"):
            continue
        raise SystemExit(f"eco_netlist: output {port} changes, which this script does not edit")

    # New registers and their cones
    for name in added_registers:
        inst = new.insts[name]
        for pin in new.inputs(inst):
            if pin in SKIPPED_PINS or inst["pins"].get(pin, "-") == "-":
                continue
            realize(inst["pins"][pin])
        for pin in new.outputs(inst):
            if inst["pins"].get(pin, "-") != "-":
                realize(inst["pins"][pin])

    # Scan inputs through each removed register go on to the register after it: the next scan data
    # pin, reached from the removed register through buffers and inverters, takes the removed
    # register's own scan data. An odd number of inversions on the way would turn the chain's data.
    bridges = []
    for name in removed_registers:
        inst = db.insts[name]
        scd_net = inst["pins"].get("SCD", "-")
        stack = [(inst["pins"].get("Q", "-"), 0)]
        while stack:
            net, inversions = stack.pop()
            for sink in db.sinks.get(net, []):
                if sink[0] == "port":
                    if sink[1].startswith("scan_out"):
                        raise SystemExit(f"eco_netlist: a chain ends on removed register {name}")
                    continue
                master = db.insts[sink[0]]["master"]
                if sink[1] == "SCD":
                    if inversions % 2:
                        raise SystemExit(f"eco_netlist: odd inversions after removed register {name}")
                    bridges.append((sink[0], "SCD", scd_net))
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    out = [p for p in db.outputs(db.insts[sink[0]])][0]
                    stack.append((db.insts[sink[0]]["pins"][out], inversions + bool(INVERTERS.match(master))))

    # Cells that lose every reader go, and so do the cells before them that then read for nothing.
    gone = set(removed_registers)
    changed_pins = {(name, pin) for name, pin, _ in reconnect}
    readers = {}
    for net, sinks in db.sinks.items():
        readers[net] = [s for s in sinks if (s[0], s[1]) not in changed_pins]
    for name, pin, net in bridges:
        readers.setdefault(net, []).append((name, pin))
    reconnect.extend(bridges)
    # Database nets that new cells or moved pins take keep their drivers.
    used = set(memo.values()) | {target for _, _, target in reconnect}
    for cell in mux_cells:
        used.update(cell[3:])
    for net in used:
        if net in db.drivers:
            readers.setdefault(net, []).append(("port", "eco"))
    while True:
        more = []
        for name, inst in db.insts.items():
            if name in gone or is_anchor(inst["master"]) or DIODES.match(inst["master"]):
                continue
            outputs = [inst["pins"][p] for p in db.outputs(inst) if inst["pins"][p] != "-"]
            if not outputs or not any(db.sinks.get(net) for net in outputs):
                continue
            if all(all(s[0] != "port" and (s[0] in gone or DIODES.match(db.insts[s[0]]["master"]))
                       for s in readers.get(net, [])) for net in outputs):
                more.append(name)
        if not more:
            break
        gone.update(more)
    for name, inst in db.insts.items():
        if DIODES.match(inst["master"]) and name not in gone:
            net = inst["pins"].get("DIODE", "-")
            driver = db.drivers.get(net)
            if driver is not None and driver[0] in gone:
                gone.add(name)

    # Places of new cells: the mean of the cells they connect to, drivers of their inputs and
    # readers of their outputs, new cells by their own places found so far. A new register goes
    # beside the registers of the same name (another bit of the same word) where the database
    # has them, else half way between its connections and the registers of its clock, so that it
    # is near a leaf of its clock.
    def where(name):
        return db.insts[name]["x"], db.insts[name]["y"]

    readers_of_new = collections.defaultdict(list)
    for partner, pin, target in reconnect:
        if partner not in gone:
            readers_of_new[target].append(partner)
    group_points = collections.defaultdict(list)
    word_points = collections.defaultdict(list)
    for name, inst in db.insts.items():
        if FLOPS.match(inst["master"]) and name not in gone:
            word_points[re.sub(r"\\\[\d+\\\]", "", register_name(name))].append(where(name))
    needed_groups = {new_clock_group(new.insts[name]) for name in added_registers}
    if needed_groups:
        for name, inst in db.insts.items():
            if FLOPS.match(inst["master"]) and name not in gone:
                group = db_clock_group(inst)
                if group in needed_groups:
                    group_points[group].append(where(name))

    def mean(points):
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    position = {}
    cells = list(new_cells) + added_registers
    for _ in range(8):
        for name in cells:
            inst = new.insts[name]
            points = []
            for pin, net in inst["pins"].items():
                if net == "-" or pin in SKIPPED_PINS:
                    continue
                target = memo.get(net)
                if inst["dirs"][pin] != "OUTPUT":
                    driver = db.drivers.get(target)
                    if driver is not None and driver[0] != "port" and driver[0] not in gone:
                        points.append(where(driver[0]))
                    elif new.drivers.get(net) and new.drivers[net][0] in position:
                        points.append(position[new.drivers[net][0]])
                else:
                    points.extend(where(reader) for reader in readers_of_new.get(target, []))
                    for other in new.sinks.get(net, []):
                        if other[0] in position and other[0] != name:
                            points.append(position[other[0]])
                        elif other[0] != "port":
                            partner = kept_anchors.get(other[0], enable_kind.get(other[0]))
                            if partner is not None:
                                points.append(where(partner))
            if points:
                position[name] = mean(points)
    for name in added_registers:
        word = word_points.get(re.sub(r"\\\[\d+\\\]", "", register_name(name)))
        group = group_points.get(new_clock_group(new.insts[name]))
        if word:
            position[name] = mean(word)
        elif group and name in position:
            position[name] = mean([position[name], mean(group)])
        elif group:
            position[name] = mean(group)
        # Then beside the register of the same clock nearest that place, whose leaf is near.
        if group and name in position:
            x, y = position[name]
            position[name] = min(group, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
    for name in cells:
        if name not in position:
            raise SystemExit(f"eco_netlist: no place for {name}")

    # New cells take at least drive 2 where the library has it. Synthesis sized them for its
    # estimate of short wires, but they sit among placed cells at the mean of their connections,
    # and at drive 0 or 1 most of their nets broke the slew limit in the closing round, which then
    # took a buffer for each (115 of fsync's first closing round).
    def stronger(master):
        match = re.match(r"(.+)_(\d+)$", master)
        if not match or int(match.group(2)) >= 2:
            return master
        sizes = sorted(int(m.group(1)) for m in (re.match(re.escape(match.group(1)) + r"_(\d+)$", cell)
                                                 for cell in liberty.functions) if m)
        return next((f"{match.group(1)}_{size}" for size in sizes if size >= 2), master)

    # Edits
    edits = []
    for name in sorted(gone):
        edits.append(f"eco_delete {{{name}}}")
    for net in sorted(set(new_nets.values())):
        edits.append(f"eco_make_net {{{net}}}")
    for name in cells:
        inst = new.insts[name]
        master = inst["master"]
        flop = FLOPS.match(master)
        cell_name = name if flop else new_cells[name]
        if flop:
            master = f"{flop.group(1)}s{flop.group(2)}_{flop.group(3)}"
        master = stronger(master)
        x, y = position[name]
        edits.append(f"eco_make_cell {{{cell_name}}} {master} {int(x)} {int(y)}")
        for pin, net in inst["pins"].items():
            if net == "-" or pin in SKIPPED_PINS:
                continue
            # An output whose function the database already has stays open.
            if inst["dirs"][pin] == "OUTPUT" and memo[net] not in new_nets.values():
                continue
            edits.append(f"eco_connect {{{cell_name}}} {pin} {{{memo[net]}}}")
        if flop:
            clock = new.drivers.get(inst["pins"]["CLK"])
            group = "port:" + clock[1] if clock[0] == "port" else clock[0]
            edits.append(f"eco_clock_flop {{{cell_name}}} {{{group}}}")
    for cell, net, partner in tie_cells:
        x, y = db.insts[partner]["x"], db.insts[partner]["y"]
        edits.append(f"eco_make_net {{{net}}}")
        edits.append(f"eco_make_cell {{{cell}}} sky130_fd_sc_hd__conb_1 {x} {y}")
        edits.append(f"eco_connect {{{cell}}} HI {{{net}}}")
    for cell, net, partner, own, data, enable in mux_cells:
        x, y = db.insts[partner]["x"], db.insts[partner]["y"]
        edits.append(f"eco_make_net {{{net}}}")
        edits.append(f"eco_make_cell {{{cell}}} {stronger('sky130_fd_sc_hd__mux2_1')} {x} {y}")
        edits.append(f"eco_connect {{{cell}}} A0 {{{own}}}")
        edits.append(f"eco_connect {{{cell}}} A1 {{{data}}}")
        edits.append(f"eco_connect {{{cell}}} S {{{enable}}}")
        edits.append(f"eco_connect {{{cell}}} X {{{net}}}")
    for name, pin, target in reconnect:
        if name not in gone:
            edits.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
    for name, group in reclocked:
        edits.append(f"eco_clock_flop {{{name}}} {{{group}}}")
    for name in added_registers:
        edits.append(f"eco_scan_flop {{{name}}}")

    with open(args.tcl, "w") as file:
        file.write("# generated by scripts/eco_netlist.py\n")
        file.write("\n".join(edits) + "\n")

    summary = {
        "new_cells": len(new_cells) + len(tie_cells) + len(mux_cells),
        "enable_ties": len(tie_cells),
        "enable_muxes": len(mux_cells),
        "new_cells_by_master": dict(collections.Counter(stronger(new.insts[n]["master"]) for n in new_cells)),
        "added_registers": sorted(added_registers),
        "removed_registers": sorted(removed_registers),
        "removed_cells": len(gone),
        "reconnected_pins": len([r for r in reconnect if r[0] not in gone]),
        "reclocked_registers": len(reclocked),
        "changed_anchor_pins_by_unit": dict(changed_anchors),
        "new_nets": len(set(new_nets.values())),
        "vectors": WORDS * 64 * BATCHES,
        "matches_refuted_by_biased_batches": dict(refuted),
        "proofs": dict(prover.counts),
        "proved_units": sorted(changed_units),
        "matches_not_proved": len(unproved_matches),
        "kept_pins_refuted": sorted(refuted_pins),
        "kept_pins_undecided": sorted(undecided_pins),
        "kept_pins_undecided_rebuilt": sorted(rebuilt_pins),
    }
    prover.close()
    with open(args.summary, "w") as file:
        json.dump(summary, file, indent=2)
    print(json.dumps({k: v for k, v in summary.items() if not isinstance(v, list)}))


if __name__ == "__main__":
    # Cones and proofs recurse deeply: a thread with a large stack runs them.
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    failure = []

    def run():
        try:
            main()
        except SystemExit as error:
            failure.append(error)
        except BaseException as error:
            failure.append(error)
            raise

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if failure:
        raise failure[0] if isinstance(failure[0], SystemExit) else SystemExit(f"eco_netlist: {failure[0]!r}")
