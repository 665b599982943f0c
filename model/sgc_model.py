from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

# SIZES
SLICES = 4
SETS = 512
REQ_DEPTH = 12
RQ_SKID = 7
LK_CREDITS = REQ_DEPTH + RQ_SKID
LK_TRIP = 5  # edges a lookup that queues nothing holds its credit
WB_CREDITS = 8
WB_ENTRIES = WB_CREDITS + 1
OUT_DEPTH = 12
WALK_LEVELS = 12
WALKER_BUFFER = 2
CONTEXTS = 2
NODES = 1024
DEFAULT_RESULT = 0

# REVISIONS
BASE_REVISION = "1.0"
ECO_REVISION = "1.1"  # pending fast path under CTRL bit 0
REVISIONS = (BASE_REVISION, ECO_REVISION)
CTRL_FAST_PATH = 1

# CONNECTION STATES AND EVENTS
STATE_NEW = 0
STATE_ESTABLISHED = 1
STATE_CLOSED = 2
EVENT_DATA = 0
EVENT_OPEN = 1
EVENT_CONFIRM = 2
EVENT_CLOSE = 3

# CORE_STATUS BITS
STATUS_BANK0_DRAINED = 1 << 4
STATUS_BANK1_DRAINED = 1 << 5
STATUS_BANK0_COMMITTED = 1 << 7
STATUS_BANK1_COMMITTED = 1 << 8
STATUS_TOO_DEEP = 1 << 16
STATUS_EMPTY_BANK = 1 << 17
STATUS_INSTALL_DROPPED = 1 << 18


class ModelError(Exception):
    pass


# HASH AND STATE RULES

def rotl16(value, amount):
    amount %= 16
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF if amount else value


def fold_key(key):
    folded = 0
    for index in range(8):
        folded ^= rotl16((key >> (16 * index)) & 0xFFFF, index)
    return folded


def flow_hash(key):
    folded = fold_key(key)
    return folded & 3, ((folded >> 2) & 0x1FF) ^ (folded >> 11)


def advance_state(state, event, pending):
    if event == EVENT_CLOSE:
        return STATE_CLOSED
    if event == EVENT_OPEN and state >= STATE_CLOSED:
        return STATE_NEW
    if event == EVENT_CONFIRM and state == STATE_NEW and not pending:
        return STATE_ESTABLISHED
    return state


def is_stale(current_gen, entry_gen):
    return 1 <= (current_gen - entry_gen) % 16 <= 7


# RECORDS

@dataclass
class Way:
    valid: bool = False
    pending: bool = False
    state: int = STATE_NEW
    gen: int = 0
    verdict: int = 0
    key: int = 0


@dataclass
class Request:
    slice: int
    set: int
    way: int
    install: bool
    key: int
    tag: int
    meta: int
    gen: int


@dataclass
class Operation:
    walker: bool
    slice: int
    set: int
    tag: int
    gen: int
    key: int = 0
    meta: int = 0
    way: int = 0
    install: bool = False
    result: int = 0
    verdict: int | None = None  # loaded at stage W; None when the lookup needs a walk
    writes: bool = False
    request: Request | None = None


@dataclass
class Context:
    phase: str = "idle"  # idle, read, eval, done
    request: Request | None = None
    node_index: int = 0
    level: int = 0
    node: int = 0
    result: int = 0
    done_cycle: int = 0


# SLICE

class Slice:
    def __init__(self, number, stats, log, revision=BASE_REVISION):
        self.number = number
        self.revision = revision
        self.stats = stats
        self.log = log  # (tag, outcome) of every lookup, in stage C order
        self.sets = [[Way(), Way()] for _ in range(SETS)]
        self.victim = 0
        self.stage_r = None
        self.stage_c = None
        self.stage_w = None
        self.buffer = []  # sets waiting for their SRAM write, oldest first
        self.requests = deque()
        self.walker_credits = WALKER_BUFFER
        self.lk_return = 0
        self.wb_return = 0
        self.wb_owed = 0
        self.rq = None
        self.drops = 0
        self.fast_path = False

    def lookup(self, op):
        ways = self.sets[op.set]
        event = op.meta & 3
        hits = [number for number in (0, 1) if ways[number].valid and ways[number].key == op.key]

        if hits:
            way = ways[hits[0]]
            if way.pending:
                # The decision reads the stored state, before this descriptor's event.
                fast = (self.fast_path and way.gen == op.gen and way.verdict & 1
                        and way.state == STATE_ESTABLISHED)
                state = advance_state(way.state, event, True)
                op.writes = state != way.state
                way.state = state
                if fast:
                    op.verdict = way.verdict
                    self.stats["fast_path_hits"] += 1
                    self.log.append((op.tag, "fast"))
                    return
                op.request = self._request(op, 0, False)
                self.stats["pending_hits"] += 1
                self.log.append((op.tag, "pending"))
                return
            if is_stale(op.gen, way.gen):
                # Revision 1.1 keeps only a verdict one generation old, whatever the enable bit.
                if self.revision == ECO_REVISION and (op.gen - way.gen) % 16 != 1:
                    way.verdict = DEFAULT_RESULT
                way.pending = True
                way.gen = op.gen
                way.state = advance_state(way.state, event, False)
                op.writes = True
                op.request = self._request(op, hits[0], True)
                self.stats["stale_hits"] += 1
                self.log.append((op.tag, "stale"))
                return
            state = advance_state(way.state, event, False)
            op.writes = state != way.state
            way.state = state
            op.verdict = way.verdict
            self.stats["fresh_hits"] += 1
            self.log.append((op.tag, "fresh"))
            return

        invalid = [number for number in (0, 1) if not ways[number].valid]
        free = [number for number in (0, 1) if not ways[number].pending]
        if invalid:
            chosen = invalid[0]
        elif not free:
            op.request = self._request(op, 0, False)
            self.stats["misses_both_pending"] += 1
            self.log.append((op.tag, "miss"))
            return
        elif len(free) == 2:
            chosen = self.victim
            self.victim ^= 1
            self.stats["evictions"] += 1
        else:
            chosen = free[0]
            self.stats["evictions"] += 1
        ways[chosen] = Way(True, True, STATE_NEW, op.gen, DEFAULT_RESULT, op.key)
        op.writes = True
        op.request = self._request(op, chosen, True)
        self.stats["misses"] += 1
        self.log.append((op.tag, "miss"))

    def scrub(self, current_gen):
        kept = (current_gen, (current_gen - 1) % 16)
        for ways in self.sets:
            for way in ways:
                if way.valid and not way.pending and way.gen not in kept:
                    way.valid = False
                    self.stats["scrubbed"] += 1

    def install(self, op):
        op.verdict = op.result
        if not op.install:
            return
        way = self.sets[op.set][op.way]
        if way.valid and way.pending and way.gen == op.gen:
            way.verdict = op.result
            way.pending = False
            op.writes = True
            self.stats["installs"] += 1
        else:
            self.drops = min(self.drops + 1, 255)
            self.stats["drops"] += 1

    @staticmethod
    def _request(op, way, install):
        return Request(op.slice, op.set, way, install, op.key, op.tag, op.meta, op.gen)

    def clock(self, arriving, rq_credit):
        lk_due = 0
        wb_due = 0

        # write buffer drain, one entry away from the bank that R reads
        busy_bank = None if self.stage_r is None else self.stage_r.set & 1
        leaving = next((entry for entry in self.buffer
                        if busy_bank is None or entry & 1 != busy_bank), None)
        if leaving is not None:
            self.buffer.remove(leaving)
            wb_due += 1

        # stage W hands over its write and its request
        finishing = self.stage_w
        if finishing is not None and finishing.writes:
            if finishing.set in self.buffer:
                wb_due += 1
                self.stats["buffer_merges"] += 1
            else:
                self.buffer.append(finishing.set)
                if len(self.buffer) > WB_ENTRIES:
                    raise ModelError(f"slice {self.number} write buffer overflow")
        self.stats["buffer_peak"] = max(self.stats["buffer_peak"], len(self.buffer))

        # walk request to the walker
        sent = None
        if self.requests and self.walker_credits > 0:
            sent = self.requests.popleft()
            self.walker_credits -= 1
            lk_due += 1
        if finishing is not None and finishing.request is not None:
            self.requests.append(finishing.request)
            self.stats["queue_peak"] = max(self.stats["queue_peak"], len(self.requests))
        self.walker_credits += rq_credit

        # stage C
        computing = self.stage_c
        if computing is not None:
            if computing.walker:
                self.install(computing)
            else:
                self.lookup(computing)
                lk_due += computing.request is None
            wb_due += not computing.writes

        self.stage_w = computing
        self.stage_c = self.stage_r
        self.stage_r = arriving
        self.rq = sent

        if lk_due > 2:
            raise ModelError(f"slice {self.number} returns {lk_due} lookup credits in one cycle")
        self.lk_return = lk_due

        # The return port carries at most 2, so a third credit due in one cycle waits for the next.
        owed = self.wb_owed + wb_due
        if owed > 2:
            self.stats["wb_returns_deferred"] += 1
        self.wb_return = min(owed, 2)
        self.wb_owed = owed - self.wb_return

    def idle(self):
        return (self.stage_r is None and self.stage_c is None and self.stage_w is None
                and not self.buffer and not self.requests and self.rq is None
                and self.lk_return == 0 and self.wb_return == 0 and self.wb_owed == 0
                and self.walker_credits == WALKER_BUFFER)


# WALKER

class Walker:
    def __init__(self, nodes, committed, stats):
        self.nodes = nodes
        self.committed = committed
        self.stats = stats
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.buffers = [deque() for _ in range(SLICES)]
        # The reset value cannot be seen at the ports: the first requests reach the walker one
        # per cycle, so the first load finds a single slice waiting and sets the pointer.
        self.last_served = 0
        self.rq_credit = [0] * SLICES
        self.too_deep = False
        self.empty_bank = False

    def offered(self):
        done = [number for number, context in enumerate(self.contexts) if context.phase == "done"]
        if not done:
            return None
        return min(done, key=lambda number: self.contexts[number].done_cycle)

    def _read(self, context):
        bank = context.request.gen & 1
        memory = self.nodes.get(bank, {})
        if context.node_index not in memory and self.committed[bank]:
            raise ModelError(f"walk reads node {context.node_index} of bank {bank}, "
                             "which the case never writes")
        context.node = memory.get(context.node_index, 0)

    def _evaluate(self, context, request_cycle):
        node = context.node
        bank = context.request.gen & 1
        finished = True
        if not self.committed[bank]:
            context.result = DEFAULT_RESULT
            self.empty_bank = True
        elif node >> 63:
            context.result = node & 0xFFFFFF
        elif context.level == WALK_LEVELS:
            context.result = DEFAULT_RESULT
            self.too_deep = True
            self.stats["walks_too_deep"] += 1
        else:
            finished = False
        if finished:
            context.phase = "done"
            context.done_cycle = request_cycle
            self.stats[f"walks_level_{context.level}"] += 1
            return

        vector = ((context.request.meta << 128) | context.request.key)
        field_value = (vector >> (8 * ((node >> 58) & 0xF))) & 0xFFFF
        masked = field_value & ((node >> 16) & 0xFFFF)
        value = node & 0xFFFF
        taken = masked <= value if (node >> 62) & 1 else masked == value
        context.node_index = (node >> 38) & 0x3FF if taken else (node >> 48) & 0x3FF
        context.level += 1
        context.phase = "read"

    def clock(self, granted, arriving, cycle):
        phases = [context.phase for context in self.contexts]

        # granted operation leaves for W1
        leaving = None
        if granted is not None:
            context = self.contexts[granted]
            if phases[granted] != "done":
                raise ModelError("grant to a context that is not done")
            request = context.request
            leaving = Operation(True, request.slice, request.set, request.tag, request.gen,
                                way=request.way, install=request.install, result=context.result)
            context.phase = "idle"
            context.request = None

        # one node read per edge, context 0 first
        reader = next((number for number in range(CONTEXTS) if phases[number] == "read"), None)
        for number, context in enumerate(self.contexts):
            if phases[number] == "eval":
                self._evaluate(context, cycle + 1)
            elif number == reader:
                self._read(context)
                context.phase = "eval"
            elif phases[number] == "read":
                self.stats["read_conflicts"] += 1

        # lower idle context takes the next slice's oldest request
        credits = [0] * SLICES
        idle = [number for number in range(CONTEXTS) if phases[number] == "idle"]
        if idle:
            for step in range(1, SLICES + 1):
                candidate = (self.last_served + step) % SLICES
                if self.buffers[candidate]:
                    context = self.contexts[idle[0]]
                    context.request = self.buffers[candidate].popleft()
                    context.phase = "read"
                    context.node_index = 0
                    context.level = 1
                    self.last_served = candidate
                    credits[candidate] = 1
                    self.stats["walks"] += 1
                    break

        for number, request in enumerate(arriving):
            if request is not None:
                self.buffers[number].append(request)
                if len(self.buffers[number]) > WALKER_BUFFER:
                    raise ModelError(f"walker buffer of slice {number} overflows")
        self.rq_credit = credits
        return leaving

    def idle(self):
        return (all(context.phase == "idle" for context in self.contexts)
                and not any(self.buffers) and not any(self.rq_credit))


# CORE

class SgcModel:
    def __init__(self, nodes, revision=BASE_REVISION):
        if revision not in REVISIONS:
            raise ModelError(f"unknown revision {revision}")
        self.revision = revision
        self.ctrl = 0
        self.cycle = 0
        self.gen = 1
        self.committed = [False, True]
        self.stats = _Stats()
        self.log = []

        self.front = [None, None, None]  # I or W1, H or W2, D or W3
        self.lk = [LK_CREDITS] * SLICES
        self.lk_recent = [deque([0] * LK_TRIP, maxlen=LK_TRIP) for _ in range(SLICES)]
        self.wb = [WB_CREDITS] * SLICES
        self.out = OUT_DEPTH
        self.desc_ready = True
        self.grant = None  # context granted at the last edge
        self.drain = [0, 0]

        self.slices = [Slice(number, self.stats, self.log, revision) for number in range(SLICES)]
        self.walker = Walker({1: dict(nodes)}, self.committed, self.stats)

        self.merge = None
        self.out_queue = deque()
        self.out_return = 0

    @property
    def vrd_valid(self):
        return bool(self.out_queue)

    def write_ctrl(self, value):
        """CTRL write, applied at once: only writes between quiet phases are modelled."""
        self.ctrl = value & CTRL_FAST_PATH if self.revision == ECO_REVISION else 0
        for part in self.slices:
            part.fast_path = bool(self.ctrl & CTRL_FAST_PATH)

    def commit(self, nodes):
        """Load the idle bank and commit; the scrub pass completes at once, so traffic must be quiet."""
        if not self.quiescent():
            raise ModelError(f"commit in cycle {self.cycle} with traffic in flight")
        idle = (self.gen + 1) & 1
        self.walker.nodes.setdefault(idle, {}).update(nodes)
        self.gen = (self.gen + 1) % 16
        self.committed[self.gen & 1] = True
        for part in self.slices:
            part.scrub(self.gen)

    def step(self, descriptor, vrd_ready):
        """Advance one clk edge. descriptor is (key, tag, meta) or None; returns (accepted, verdict)."""
        accepted = descriptor is not None and self.desc_ready
        handshake = self.vrd_valid and vrd_ready
        verdict = self.out_queue[0] if handshake else None

        # inputs presented in this cycle
        lk_back = [part.lk_return for part in self.slices]
        wb_back = [part.wb_return for part in self.slices]
        rq_out = [part.rq for part in self.slices]
        rq_credit = list(self.walker.rq_credit)
        finishing = [part.stage_w for part in self.slices if part.stage_w is not None]
        if len(finishing) > 1:
            raise ModelError("two slices present a verdict in one cycle")
        reaching_merge = finishing[0] if finishing else None
        offer = self.walker.offered()

        # A slice whose held lookup credits, less those of the lookups of the last LK_TRIP edges, reach
        # REQ_DEPTH has that many requests waiting, and the input stops.
        queue_full = any(self.lk[number] + sum(self.lk_recent[number]) <= RQ_SKID for number in range(SLICES))

        # credit counts
        for number in range(SLICES):
            self.lk[number] += lk_back[number]
            self.wb[number] += wb_back[number]
        self.out += self.out_return
        charged = self.front[0]
        for number in range(SLICES):
            self.lk_recent[number].appendleft(
                int(charged is not None and not charged.walker and charged.slice == number))
        if charged is not None:
            if not charged.walker:
                self.lk[charged.slice] -= 1
            self.wb[charged.slice] -= 1
            self.out -= 1
        if min(self.lk) < 0 or min(self.wb) < 0 or self.out < 0:
            raise ModelError(f"credit pool below zero in cycle {self.cycle}")
        if max(self.lk) > LK_CREDITS or max(self.wb) > WB_CREDITS or self.out > OUT_DEPTH:
            raise ModelError(f"credit pool above its size in cycle {self.cycle}")

        # merge and output queue
        held = self.merge
        self.out_return = int(handshake) + int(held is not None and held.verdict is None)
        if handshake:
            self.out_queue.popleft()
        if held is not None and held.verdict is not None:
            self.out_queue.append((held.tag, held.verdict))
            if len(self.out_queue) > OUT_DEPTH:
                raise ModelError(f"output queue overflow in cycle {self.cycle}")
        self.stats["out_queue_peak"] = max(self.stats["out_queue_peak"], len(self.out_queue))
        self.merge = reaching_merge
        if reaching_merge is not None and reaching_merge.verdict is not None:
            self.drain[reaching_merge.gen & 1] -= 1

        # walker, slices and the top pipeline
        walker_op = self.walker.clock(self.grant, rq_out, self.cycle)
        arriving = self.front[2]
        for number, part in enumerate(self.slices):
            part.clock(arriving if arriving is not None and arriving.slice == number else None,
                       rq_credit[number])

        entering = None
        if accepted:
            key, tag, meta = descriptor
            slice_number, set_number = flow_hash(key)
            entering = Operation(False, slice_number, set_number, tag, self.gen, key=key, meta=meta)
            self.drain[self.gen & 1] += 1
        elif walker_op is not None:
            entering = walker_op
        self.front = [entering, self.front[0], self.front[1]]

        # ingress registers for the next cycle
        pending_charge = int(entering is not None)

        def room(count):
            return count - pending_charge >= 1

        grant = None
        if offer is not None and self.grant is None:
            target = self.walker.contexts[offer].request.slice
            if room(self.wb[target]) and room(self.out):
                grant = offer
        self.grant = grant
        self.desc_ready = (grant is None and not queue_full and all(map(room, self.lk))
                           and all(map(room, self.wb)) and room(self.out))
        if not self.desc_ready:
            self.stats["ready_low_cycles"] += 1

        self.cycle += 1
        return accepted, verdict

    def quiescent(self):
        return (all(stage is None for stage in self.front) and self.grant is None
                and self.merge is None and not self.out_queue and self.out_return == 0
                and self.lk == [LK_CREDITS] * SLICES and self.wb == [WB_CREDITS] * SLICES
                and self.out == OUT_DEPTH and self.walker.idle()
                and all(part.idle() for part in self.slices))

    def core_status(self):
        status = self.gen & 0xF
        if self.drain[0] == 0:
            status |= STATUS_BANK0_DRAINED
        if self.drain[1] == 0:
            status |= STATUS_BANK1_DRAINED
        if self.committed[0]:
            status |= STATUS_BANK0_COMMITTED
        if self.committed[1]:
            status |= STATUS_BANK1_COMMITTED
        if self.walker.too_deep:
            status |= STATUS_TOO_DEEP
        if self.walker.empty_bank:
            status |= STATUS_EMPTY_BANK
        if any(part.drops for part in self.slices):
            status |= STATUS_INSTALL_DROPPED
        return status

    def drop_count(self):
        return sum(part.drops << (8 * part.number) for part in self.slices)


class _Stats(dict):
    def __missing__(self, name):
        return 0


# CASES AND TRACES

@dataclass
class Descriptor:
    earliest: int
    key: int
    tag: int
    meta: int


@dataclass
class Phase:
    cycles: int = 0
    nodes: dict = field(default_factory=dict)
    descriptors: list = field(default_factory=list)
    stalls: list = field(default_factory=list)  # (first cycle, length) with vrd_ready low

    def vrd_ready(self, cycles=None):
        ready = [True] * (self.cycles if cycles is None else cycles)
        for start, length in self.stalls:
            for cycle in range(start, min(start + length, len(ready))):
                ready[cycle] = False
        return ready


@dataclass
class Case:
    """Phases are separated by a commit of the next phase's nodes into the idle bank."""
    name: str
    ctrl: int | None = None  # CTRL written before the first phase, if given
    phases: list = field(default_factory=lambda: [Phase()])


@dataclass
class PhaseTrace:
    ready: list = field(default_factory=list)
    verdicts: list = field(default_factory=list)  # (cycle, tag, result)
    accepted: list = field(default_factory=list)  # acceptance cycle of each descriptor


@dataclass
class Trace:
    phases: list = field(default_factory=list)
    ctrl: int | None = None  # CTRL read back before the first phase
    status: tuple | None = None  # (CORE_STATUS, DROP_COUNT) after the run
    cycles: int | None = None  # length of the last phase
    errors: list = field(default_factory=list)


def read_case(path):
    path = Path(path)
    case = Case(path.stem)
    phase = case.phases[0]
    started = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "ctrl" and len(words) == 2 and not started:
                case.ctrl = int(words[1], 16)
            elif words[0] == "commit" and len(words) == 1:
                phase = Phase()
                case.phases.append(phase)
            elif words[0] == "cycles" and len(words) == 2:
                phase.cycles = int(words[1])
            elif words[0] == "node" and len(words) == 3:
                phase.nodes[int(words[1], 16)] = int(words[2], 16)
            elif words[0] == "desc" and len(words) == 5:
                phase.descriptors.append(Descriptor(int(words[1]), int(words[2], 16),
                                                    int(words[3], 16), int(words[4], 16)))
            elif words[0] == "stall" and len(words) == 3:
                phase.stalls.append((int(words[1]), int(words[2])))
            else:
                raise ValueError(line)
        except ValueError as error:
            raise ModelError(f"{path}:{number}: cannot read '{line.strip()}'") from error
        started = True
    for index, item in enumerate(case.phases):
        if item.cycles <= 0:
            raise ModelError(f"{path}: no cycle count in phase {index}")
    return case


def write_case(path, case, generator):
    lines = [f"# Generated by {generator}; edit the generator, not this file."]
    if case.ctrl is not None:
        lines.append(f"ctrl {case.ctrl:x}")
    for index, phase in enumerate(case.phases):
        if index:
            lines.append("commit")
        lines.append(f"cycles {phase.cycles}")
        lines += [f"node {node:03x} {data:016x}" for node, data in sorted(phase.nodes.items())]
        lines += [f"desc {item.earliest} {item.key:032x} {item.tag:04x} {item.meta:02x}"
                  for item in phase.descriptors]
        lines += [f"stall {start} {length}" for start, length in phase.stalls]
    Path(path).write_text("\n".join(lines) + "\n")


def run_case(case, revision=BASE_REVISION):
    """Run a case through the model; returns (trace, model)."""
    model = SgcModel(case.phases[0].nodes, revision)
    trace = Trace()
    if case.ctrl is not None:
        model.write_ctrl(case.ctrl)
        trace.ctrl = model.ctrl
    accepted = 0
    for number, phase in enumerate(case.phases):
        if number:
            if not model.quiescent():
                raise ModelError(f"{case.name}: phase {number - 1} ends with traffic in flight")
            model.commit(phase.nodes)
        record = PhaseTrace()
        trace.phases.append(record)
        ready = phase.vrd_ready()
        index = 0
        for cycle in range(phase.cycles):
            descriptor = None
            if index < len(phase.descriptors) and phase.descriptors[index].earliest <= cycle:
                item = phase.descriptors[index]
                descriptor = (item.key, item.tag, item.meta)
            record.ready.append(int(model.desc_ready))
            taken, verdict = model.step(descriptor, ready[cycle])
            if taken:
                index += 1
                record.accepted.append(cycle)
            if verdict is not None:
                record.verdicts.append((cycle, verdict[0], verdict[1]))
        accepted += index
        trace.cycles = phase.cycles
    model.stats["accepted"] = accepted
    if model.quiescent():
        trace.status = (model.core_status(), model.drop_count())
    return trace, model


def read_trace(path):
    trace = Trace(phases=[PhaseTrace()])
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        record = trace.phases[-1]
        try:
            if words[0] == "R" and len(words) == 3:
                cycle = int(words[1])
                if cycle != len(record.ready):
                    raise ValueError(line)
                record.ready.append(int(words[2]))
            elif words[0] == "V" and len(words) == 4:
                record.verdicts.append((int(words[1]), int(words[2], 16), int(words[3], 16)))
            elif words[0] == "P" and len(words) == 2:
                if int(words[1]) != len(trace.phases):
                    raise ValueError(line)
                trace.phases.append(PhaseTrace())
            elif words[0] == "C" and len(words) == 2:
                trace.ctrl = int(words[1], 16)
            elif words[0] == "S" and len(words) == 3:
                trace.status = (int(words[1], 16), int(words[2], 16))
            elif words[0] == "E" and len(words) == 2:
                trace.cycles = int(words[1])
            elif words[0] == "ERROR":
                trace.errors.append(line)
            else:
                raise ValueError(line)
        except ValueError:
            trace.errors.append(f"line {number} not understood: {line.strip()}")
    return trace
