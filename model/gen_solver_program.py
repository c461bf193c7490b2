"""Write rtl/solver_program.sv, the solver microprogram traced from the solver model."""

import contextlib
import pathlib
import random
import sys

from . import detection, solver

ROOT = pathlib.Path(__file__).resolve().parent.parent

# opcodes
ADD, MUL, RECIP, RECEIVE_RE, RECEIVE_IM, FLAG, END = range(7)
WRITES_REGISTER = (ADD, MUL, RECIP, RECEIVE_RE, RECEIVE_IM)
LATENCY = {ADD: 3, MUL: 2, RECIP: 9}
WRITE_DELAY = {ADD: 3, MUL: 3, RECIP: 9}
RECIP_BUSY = 9

# register addresses
REGISTERS = 64
REG_OUTPUT = 64
REG_SCALE = 126
REG_ZERO = 127

PRODUCT_SPACING = 32
SEEDS = 40
PROGRAMS = [("ITER", 1), ("ITER", 2), ("ITER", 3), ("EVAL", 1), ("EVAL", 2), ("EVAL", 3), ("RESID", 1)]
PHASE_CODES = {"ITER": 0, "EVAL": 1, "RESID": 2}


class Node:
    def __init__(self, op, sources, product=None):
        self.op = op
        self.sources = sources
        self.product = product
        self.flag_at_or_below_zero = False
        self.output = None
        self.users = []


class Ref:
    """A node's value or a constant register, possibly negated."""

    def __init__(self, source, negate=False):
        self.source = source
        self.negate = negate

    def node(self):
        return self.source if isinstance(self.source, Node) else None


class Tracer:
    """Stands in for the float21 operations and records every call as a node."""

    def __init__(self):
        self.nodes = []
        self.ZERO = Ref(REG_ZERO)
        self.CZERO = (self.ZERO, self.ZERO)

    def emit(self, op, sources, product=None):
        node = Node(op, sources, product)
        self.nodes.append(node)
        return node

    def add(self, a, b):
        return Ref(self.emit(ADD, [a, b]))

    def neg(self, a):
        return Ref(a.source, not a.negate)

    def sub(self, a, b):
        return self.add(a, self.neg(b))

    def mul(self, a, b):
        return Ref(self.emit(MUL, [a, b]))

    def recip(self, a):
        return Ref(self.emit(RECIP, [a]))

    def cadd(self, a, b):
        return self.add(a[0], b[0]), self.add(a[1], b[1])

    def csub(self, a, b):
        return self.sub(a[0], b[0]), self.sub(a[1], b[1])

    def cmul(self, a, b):
        real = self.sub(self.mul(a[0], b[0]), self.mul(a[1], b[1]))
        imaginary = self.add(self.mul(a[0], b[1]), self.mul(a[1], b[0]))
        return real, imaginary

    def conj(self, a):
        return a[0], self.neg(a[1])

    def norm(self, a):
        return self.add(self.mul(a[0], a[0]), self.mul(a[1], a[1]))

    def cscale(self, r, a):
        return self.mul(r, a[0]), self.mul(r, a[1])

    def mul2k(self, a, k):
        assert k == -8
        return self.mul(a, Ref(REG_SCALE))

    def le(self, a, b):
        # The pivot test becomes a FLAG op, and the trace goes on as if it passed.
        self.emit(FLAG, [a, b])
        return False

    def compare(self, a, b):
        # positive() of a sum: the adder result that makes it carries the flag.
        node = a.node()
        assert b.source == REG_ZERO and not a.negate and node is not None and node.op == ADD
        node.flag_at_or_below_zero = True
        return 1


@contextlib.contextmanager
def traced(tracer):
    # The solver calls these by module name, so they are swapped in place and restored afterwards.
    names = ("add", "sub", "mul", "recip", "cmul", "conj", "cscale", "csub", "norm")
    saved = {name: getattr(solver, name) for name in names + ("f",)}
    try:
        for name in names:
            setattr(solver, name, getattr(tracer, name))
        solver.f = tracer
        yield
    finally:
        for name, value in saved.items():
            setattr(solver, name, value)


def product_schedule(phase, order):
    if phase == "ITER":
        return detection.iteration_schedule(order)
    if phase == "EVAL":
        return detection.eval_schedule(order)
    return [("RR", 0, 0)]


def trace(phase, order):
    tracer = Tracer()
    schedule = product_schedule(phase, order)
    products = {}
    for index, key in enumerate(schedule):
        real = tracer.emit(RECEIVE_RE, [], index)
        imaginary = tracer.emit(RECEIVE_IM, [], index)
        products[key] = (Ref(real), Ref(imaginary))

    with traced(tracer):
        if phase == "RESID":
            outputs = [products[("RR", 0, 0)][0]]
        else:
            bx, gram = detection.gather(order, products, False)
            amplitude = solver.solve_amplitudes(order, bx, gram)
            if phase == "EVAL":
                outputs = [part for value in amplitude.amplitudes for part in value]
            else:
                _, _, da, dx, dd = detection.gather(order, products, True)
                curvature, gradient = solver.curvature_gradient(amplitude, da, dx, dd)
                _, outputs = solver.angle_step(order, curvature, gradient)

    # Output registers can't be read back, so an output must come straight from an adder or multiplier
    # result that nothing else reads. Any other output is copied through an add of zero.
    used = {ref.node() for node in tracer.nodes for ref in node.sources}
    for index, ref in enumerate(outputs):
        node = ref.node()
        if ref.negate or node.op not in (ADD, MUL) or node.output is not None or node in used:
            node = tracer.emit(ADD, [ref, tracer.ZERO])
        node.output = index
    return tracer.nodes, len(schedule)


def prune(nodes):
    live = set()
    stack = [node for node in nodes if node.op == FLAG or node.flag_at_or_below_zero or node.output is not None]
    while stack:
        node = stack.pop()
        if node not in live:
            live.add(node)
            stack += [ref.node() for ref in node.sources if ref.node()]
    kept = [node for node in nodes if node in live or node.op in (RECEIVE_RE, RECEIVE_IM)]
    for node in kept:
        for ref in node.sources:
            if ref.node():
                ref.node().users.append(node)
    return kept


def schedule_ops(nodes, first_late, seed):
    """List schedule for the engine, jittered by seed (None for none)."""
    rng = random.Random(seed)

    # priority by path length to the end
    priority = {}
    for node in reversed(nodes):
        priority[node] = LATENCY.get(node.op, 1) + max((priority[user] for user in node.users), default=0)
        if seed is not None:
            priority[node] += rng.random() * 2.0
    position = {node: index for index, node in enumerate(nodes)}

    # Ops that wait for the last product group go by critical path, the rest in model order to keep few values live.
    tail = set()
    for node in nodes:
        late = node.op in (RECEIVE_RE, RECEIVE_IM) and node.product >= first_late
        if late or any(ref.node() in tail for ref in node.sources):
            tail.add(node)

    receives = [node for node in nodes if node.op in (RECEIVE_RE, RECEIVE_IM)]
    waiting = {node: len({ref.node() for ref in node.sources} - {None}) for node in nodes}
    candidates = [node for node in nodes if node.op not in (RECEIVE_RE, RECEIVE_IM) and waiting[node] == 0]
    ready_at = {}
    issued = {}
    writes = set()
    recip_free = 0
    sequence = []
    time = 0
    while receives or candidates:
        chosen = None

        # an arrived product blocks every other op until it issues
        if receives and time >= PRODUCT_SPACING * receives[0].product:
            if time not in writes:
                chosen = receives.pop(0)
                writes.add(time)
                ready_at[chosen] = time + 1
        else:
            best = None
            for node in candidates:
                if any(ref.node() and ready_at[ref.node()] > time for ref in node.sources):
                    continue
                if node.op in WRITE_DELAY and time + WRITE_DELAY[node.op] in writes:
                    continue
                if node.op == RECIP and time < recip_free:
                    continue
                if node in tail:
                    key = (1, priority[node], -position[node])
                else:
                    key = (0, -position[node] + (rng.random() * 8 if seed is not None else 0), 0)
                if best is None or key > best[0]:
                    best = (key, node)
            if best is not None:
                chosen = best[1]
                candidates.remove(chosen)
                if chosen.op in LATENCY:
                    writes.add(time + WRITE_DELAY[chosen.op])
                    ready_at[chosen] = time + LATENCY[chosen.op]
                if chosen.op == RECIP:
                    recip_free = time + RECIP_BUSY

        if chosen is not None:
            issued[chosen] = time
            sequence.append(chosen)
            for user in dict.fromkeys(chosen.users):
                waiting[user] -= 1
                if waiting[user] == 0:
                    candidates.append(user)
                    candidates.sort(key=position.get)
        time += 1

    # END issues once every write has landed and the last flag compare is done
    flag_times = [issued[node] + 2 for node in sequence if node.op == FLAG]
    end = Node(END, [])
    issued[end] = max([max(writes), time, recip_free - 1] + flag_times)
    sequence.append(end)
    return sequence, issued


def allocate(sequence):
    last_use = {}
    for index, node in enumerate(sequence):
        for ref in node.sources:
            if ref.node():
                last_use[ref.node()] = index

    free = set(range(REGISTERS))
    register = {}
    peak = 0
    for index, node in enumerate(sequence):
        for ref in node.sources:
            if ref.node() and last_use[ref.node()] == index:
                free.add(register[ref.node()])
        if node.op not in WRITES_REGISTER:
            continue
        if node.output is not None:
            register[node] = REG_OUTPUT + node.output
        elif not node.users:
            register[node] = REG_ZERO
        else:
            if not free:
                raise RuntimeError("out of registers")
            register[node] = min(free)
            free.remove(register[node])
            peak = max(peak, REGISTERS - len(free))
    return register, peak


def encode(node, register):
    def field(ref):
        address = register[ref.source] if ref.node() else ref.source
        return (int(ref.negate) << 7) | address

    destination = register[node] if node.op in WRITES_REGISTER else 0
    source_a = field(node.sources[0]) if len(node.sources) > 0 else 0
    source_b = field(node.sources[1]) if len(node.sources) > 1 else 0
    return (node.op << 24) | (int(node.flag_at_or_below_zero) << 23) | (destination << 16) | (source_a << 8) | source_b


def first_late_product(phase, order, count):
    # EVAL K=2 puts only AA(1,1) in its tail. The whole AA group gives the same latency and register
    # count but other words, so we keep it to leave the ROM unchanged.
    if (phase, order) == ("EVAL", 2):
        return count - 1
    return count - order * (order + 1) // 2


def build_program(phase, order):
    """Best of the plain schedule and SEEDS jittered ones, by tail after the last product, then registers."""
    nodes, count = trace(phase, order)
    nodes = prune(nodes)
    first_late = first_late_product(phase, order, count)
    best = None
    for seed in [None] + list(range(SEEDS)):
        sequence, issued = schedule_ops(nodes, first_late, seed)
        try:
            register, peak = allocate(sequence)
        except RuntimeError:
            continue
        tail = issued[sequence[-1]] - PRODUCT_SPACING * (count - 1)
        if best is None or (tail, peak) < best[0]:
            best = ((tail, peak), sequence, register)
    (tail, peak), sequence, register = best
    return {"words": [encode(node, register) for node in sequence], "tail": tail, "registers": peak}


def generate():
    return {key: build_program(*key) for key in PROGRAMS}


def rom_text(programs):
    starts = {}
    words = []
    for key in PROGRAMS:
        starts[key] = len(words)
        words += programs[key]["words"]

    lines = [
        "// Solver microprogram, generated by model/gen_solver_program.py; edit the generator, not this file",
        "module solver_program (",
        "  input  logic [1:0]  phase,",
        "  input  logic [1:0]  order,",
        "  output logic [9:0]  start_address,",
        "  input  logic [9:0]  address,",
        "  output logic [26:0] word",
        ");",
        "",
        "  always_comb begin",
        "    case ({phase, order})",
    ]
    for (phase, order), start in starts.items():
        # RESID runs the same program for every order
        for k in (1, 2, 3) if phase == "RESID" else (order,):
            lines.append("      4'b%s: start_address = 10'd%d;" % (format(PHASE_CODES[phase] * 4 + k, "04b"), start))
    lines += [
        "      default: start_address = 10'd%d;" % starts[("RESID", 1)],
        "    endcase",
        "  end",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for address, word in enumerate(words):
        lines.append("      10'd%d: word = 27'h%07X;" % (address, word))
    lines += [
        "      default: word = 27'h%07X;" % (END << 24),
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main(path=None):
    programs = generate()
    target = pathlib.Path(path) if path else ROOT / "rtl" / "solver_program.sv"
    target.write_text(rom_text(programs))
    for (phase, order), program in programs.items():
        print("%-5s K=%d  words %4d  registers %2d  tail %2d" % (
            phase, order, len(program["words"]), program["registers"], program["tail"]))


if __name__ == "__main__":
    main(*sys.argv[1:2])
