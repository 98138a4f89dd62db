from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

LANES = 32
SAMPLES = 16
QUEUE_DEPTH = 4
COMPARATORS = 16
ID_VALUE = 0x53445401

STATUS_OVERFLOW = 1
STATUS_ARM_LATE = 2

CRC17_POLY = 0x3685B
CRC21_POLY = 0x302899

DLC_BYTES = (0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64)

FIELD_TYPES = {
    "ADDR": 0, "DATA": 1, "ID": 2, "CTRL": 3, "CRC": 4, "SYNC": 5, "BREAK": 6, "PID": 7,
    "CHECKSUM": 8, "ACK": 9, "ERR_PARITY": 12, "ERR_FRAME": 13, "ERR_CRC": 14, "ERR_STUFF": 15,
}
TYPE_NAMES = {value: name for name, value in FIELD_TYPES.items()}

CONDITIONS = ("TRUE", "D", "LAST", "FZERO", "CRC17", "CRC21", "PAR", "SUM",
              "BYTE", "DLC21", "OPTA", "OPTB", "OPTC", "CLK", "SAME", "AUX")

# register map
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_PARAMS = 0x0002
ADDR_LANE_MAP = 0x0100
ADDR_LANE_CTRL = 0x0120
ADDR_PROFILE = 0x0140
ADDR_CONTEXT = 0x0200
ADDR_CONFIG = 0x0400
ADDR_MICROCODE = 0x0800
ADDR_COMPARATOR = 0x0C00
ADDR_TRIGGER = 0x0D00


def fold(value):
    return (value & 0xFF) + ((value >> 8) & 1)


def crc_step(crc, width, poly, bit):
    top = (crc >> (width - 1)) & 1
    crc = (crc << 1) & ((1 << width) - 1)
    if top ^ bit:
        crc ^= poly & ((1 << width) - 1)
    return crc


def lowest_bit(value):
    return (value & -value).bit_length() - 1


class ModelError(Exception):
    pass


def lane_ctrl_word(enable=1, rising=1, falling=1, timer=0, nominal=0, data=0, idle_level=0, idle_bits=0):
    return (enable | rising << 1 | falling << 2 | timer << 3 | (nominal & 7) << 4 | (data & 7) << 7
            | idle_level << 10 | (idle_bits & 31) << 11)


def cfg0_word(clock_lane=0, data_lane=0, aux_lane=0, asynchronous=0, sample_level=1, aux_active=0,
              invert=0, idle_state=0, word_length=8):
    return (clock_lane | data_lane << 5 | aux_lane << 10 | asynchronous << 15 | sample_level << 16
            | aux_active << 17 | invert << 18 | (idle_state & 63) << 19 | (word_length & 127) << 25)


def cfg1_word(data_length=0, option_a=0, parity_odd=0, option_b=0, option_c=0):
    return (data_length & 127) | option_a << 7 | parity_odd << 8 | option_b << 9 | option_c << 10


def context_words(state=0, bitcnt=0, fieldcnt=0, run_length=0, run_level=0, crc17=0, parity=0,
                  crc21=0, sr=0):
    word0 = (state | bitcnt << 6 | fieldcnt << 13 | run_length << 20 | run_level << 23
             | (crc17 >> 11) << 24 | parity << 30)
    word1 = crc21 | (crc17 & 0x7FF) << 21
    return [word0, word1, sr & MASK32, (sr >> 32) & MASK32]


def qualifier_word(context=0, any_context=0, field_type=0, any_type=0, enable=1):
    return context | any_context << 7 | field_type << 8 | any_type << 12 | enable << 13


def trigger_control(context=0, and_mode=0, enable=1):
    return context | and_mode << 7 | enable << 8


@dataclass
class Event:
    kind: int
    lane: int
    sample: int
    point: int = 0
    context: int = 0
    line: int = 0
    levels: int = 0

    @property
    def time(self):
        return ((self.line << 4) | self.sample) & MASK32


@dataclass
class RegOp:
    cycle: int
    kind: int
    addr: int
    data: int = 0
    expect: int = 0
    label: str = ""

    @property
    def write(self):
        return self.kind == 0

    @property
    def context_word(self):
        if ADDR_CONTEXT <= self.addr < ADDR_CONTEXT + 0x200:
            return (self.addr >> 2) & 127
        return None


@dataclass
class Record:
    context: int
    ftype: int
    time: int
    data: int
    issue: int = 0


@dataclass
class TriggerRecord:
    fired: int
    comparators: int
    time: int
    issue: int = 0


@dataclass
class LaneTimer:
    running: bool = False
    phase: int = 0
    next_point: int = 0
    counter: int = 0
    idle: int = 0
    arm_valid: bool = False
    arm_target: int = 0
    arm_to_data: bool = False


@dataclass
class Entry:
    line: int
    words: list
    events: list
    ready: int = 0
    position: int = 0


@dataclass
class Results:
    fields: list = field(default_factory=list)
    triggers: list = field(default_factory=list)
    issues: dict = field(default_factory=dict)
    idle_issues: set = field(default_factory=set)
    drops: list = field(default_factory=list)
    ambiguities: list = field(default_factory=list)
    coincidences: list = field(default_factory=list)
    rows: set = field(default_factory=set)
    arm_checks: list = field(default_factory=list)
    arm_timing: list = field(default_factory=list)
    stall_issues: set = field(default_factory=set)
    op_m2: dict = field(default_factory=dict)
    pops: list = field(default_factory=list)
    read_results: list = field(default_factory=list)
    max_occupancy: int = 0
    events: int = 0
    status: int = 0
    op_issue: dict = field(default_factory=dict)
    timers_running: list = field(default_factory=list)
    last_event_line: int = -1


class Model:
    def __init__(self, comparators=COMPARATORS):
        self.comparators = comparators
        self.lane_map = [0] * LANES
        self.lane_ctrl = [0] * LANES
        self.profile = [32] * 8
        self.status = 0
        self.context = [[None] * 4 for _ in range(128)]
        self.config = [None] * 256
        self.microcode = [None] * 512
        self.halves = [[None, None] for _ in range(512)]
        self.comparator = [[0, 0, 0] for _ in range(comparators)]
        self.trigger = [[0, 0] for _ in range(4)]
        self.sticky = [0] * 4
        self.timers = [LaneTimer() for _ in range(LANES)]
        self.previous = 0

    # register access

    def write(self, addr, data):
        data &= MASK32
        if addr == ADDR_STATUS:
            self.status &= ~data & 3
        elif ADDR_LANE_MAP <= addr < ADDR_LANE_MAP + LANES:
            self.lane_map[addr - ADDR_LANE_MAP] = data & 127
        elif ADDR_LANE_CTRL <= addr < ADDR_LANE_CTRL + LANES:
            self.lane_ctrl[addr - ADDR_LANE_CTRL] = data & 0xFFFF
        elif ADDR_PROFILE <= addr < ADDR_PROFILE + 8:
            self.profile[addr - ADDR_PROFILE] = data & 0xFFFF0000 | max(data & 0xFFFF, 32)
        elif ADDR_CONTEXT <= addr < ADDR_CONTEXT + 0x200:
            self.context[(addr >> 2) & 127][addr & 3] = data
        elif ADDR_CONFIG <= addr < ADDR_CONFIG + 0x100:
            self.config[addr & 0xFF] = data
        elif ADDR_MICROCODE <= addr < ADDR_MICROCODE + 0x400:
            row = (addr >> 1) & 511
            self.halves[row][addr & 1] = data
            low, high = self.halves[row]
            self.microcode[row] = None if low is None or high is None else high << 32 | low
        elif ADDR_COMPARATOR <= addr < ADDR_COMPARATOR + 0x80:
            n = (addr >> 2) & 31
            if n < self.comparators and addr & 3 != 3:
                mask = 0x3FFF if addr & 3 == 2 else MASK32
                self.comparator[n][addr & 3] = data & mask
        elif ADDR_TRIGGER <= addr < ADDR_TRIGGER + 8:
            t = (addr >> 1) & 3
            self.trigger[t][addr & 1] = data & ((1 << self.comparators) - 1) if addr & 1 == 0 else data & 0x1FF

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_PARAMS:
            return self.comparators & 63
        if ADDR_LANE_MAP <= addr < ADDR_LANE_MAP + LANES:
            return self.lane_map[addr - ADDR_LANE_MAP]
        if ADDR_LANE_CTRL <= addr < ADDR_LANE_CTRL + LANES:
            return self.lane_ctrl[addr - ADDR_LANE_CTRL]
        if ADDR_PROFILE <= addr < ADDR_PROFILE + 8:
            return self.profile[addr - ADDR_PROFILE]
        if ADDR_CONTEXT <= addr < ADDR_CONTEXT + 0x200:
            value = self.context[(addr >> 2) & 127][addr & 3]
            if value is None:
                raise ModelError(f"read of unwritten context word {addr:#06x}")
            return value
        if ADDR_CONFIG <= addr < ADDR_CONFIG + 0x100:
            value = self.config[addr & 0xFF]
            if value is None:
                raise ModelError(f"read of unwritten configuration row {addr:#06x}")
            return value
        if ADDR_MICROCODE <= addr < ADDR_MICROCODE + 0x400:
            value = self.microcode[(addr >> 1) & 511]
            if value is None:
                raise ModelError(f"read of unwritten microcode row {addr:#06x}")
            return (value >> 32) & MASK32 if addr & 1 else value & MASK32
        if ADDR_COMPARATOR <= addr < ADDR_COMPARATOR + 0x80:
            n = (addr >> 2) & 31
            if n < self.comparators and addr & 3 != 3:
                return self.comparator[n][addr & 3]
            return 0
        if ADDR_TRIGGER <= addr < ADDR_TRIGGER + 8:
            return self.trigger[(addr >> 1) & 3][addr & 1]
        return 0

    def load(self, writes):
        for addr, data in writes:
            self.write(addr, data)

    def load_microcode(self, image, rows=None):
        for row in (range(512) if rows is None else rows):
            self.microcode[row] = image[row]
            self.halves[row] = [image[row] & MASK32, image[row] >> 32]

    # front end

    def period(self, lane, phase):
        ctrl = self.lane_ctrl[lane]
        index = (ctrl >> 7) & 7 if phase else (ctrl >> 4) & 7
        return max(self.profile[index] & 0xFFFF, 32)

    def sample_point(self, lane, phase):
        ctrl = self.lane_ctrl[lane]
        index = (ctrl >> 7) & 7 if phase else (ctrl >> 4) & 7
        return max((self.profile[index] >> 16) & 0xFFFF, 16)

    def extract(self, line, words, results):
        base = line * SAMPLES
        events = []
        for lane in range(LANES):
            word = words[lane]
            before = (self.previous >> lane) & 1
            edges = (word ^ ((word << 1) | before)) & 0xFFFF
            ctrl = self.lane_ctrl[lane]
            enable = ctrl & 1
            if enable and edges:
                selected = 0
                if ctrl & 2:
                    selected |= edges & word
                if ctrl & 4:
                    selected |= edges & ~word & 0xFFFF
                bits = selected
                while bits:
                    sample = lowest_bit(bits)
                    bits &= bits - 1
                    events.append(Event(0, lane, sample, line=line))
            timer = self.timers[lane]
            if not (enable and ctrl & 8):
                timer.running = False
                timer.phase = 0
                timer.idle = 0
                continue
            if timer.running and base <= timer.next_point < base + SAMPLES:
                sample = timer.next_point - base
                # a transition at or before the point's sample blocks the point
                first_edge = lowest_bit(edges) if edges else SAMPLES
                if first_edge == sample:
                    results.coincidences.append((line, lane, sample))
                if first_edge > sample:
                    number = timer.counter
                    timer.counter = (timer.counter + 1) & 63
                    level = (word >> sample) & 1
                    if timer.arm_valid and timer.arm_target == number:
                        if timer.arm_to_data:
                            if level:
                                timer.phase = 1
                        else:
                            timer.phase = 0
                        timer.arm_valid = False
                    timer.idle = (timer.idle + 1) & 31 if level == (ctrl >> 10) & 1 else 0
                    idle_bits = (ctrl >> 11) & 31
                    if idle_bits and timer.idle == idle_bits:
                        timer.running = False
                        timer.phase = 0
                        timer.idle = 0
                    timer.next_point = base + sample + self.period(lane, timer.phase)
                    events.append(Event(1, lane, sample, point=number, line=line))
            if edges:
                last_edge = edges.bit_length() - 1
                timer.running = True
                timer.next_point = base + last_edge + self.sample_point(lane, timer.phase)
        self.previous = 0
        for lane in range(LANES):
            self.previous |= ((words[lane] >> 15) & 1) << lane
        events.sort(key=lambda event: (event.sample, event.lane, event.kind))
        return events

    def hold_timers(self):
        # a word without smp_valid is skipped, so every running timer keeps its distance to its next point
        for timer in self.timers:
            if timer.running:
                timer.next_point += SAMPLES

    def apply_arm(self, lane, target, to_data, edge, results):
        timer = self.timers[lane]
        late = 1 <= ((timer.counter - target) & 63) <= 32
        if late:
            self.status |= STATUS_ARM_LATE
            timer.arm_valid = False
        else:
            timer.arm_valid = True
            timer.arm_target = target
            timer.arm_to_data = to_data
        return late

    # bit engine

    def execute(self, event, results):
        context = event.context
        cfg0 = self.config[context]
        cfg1 = self.config[128 + context]
        words = self.context[context]
        if cfg0 is None or cfg1 is None:
            raise ModelError(f"event on lane {event.lane} uses unwritten configuration of context {context}")
        if None in words:
            raise ModelError(f"event on lane {event.lane} uses unwritten context {context}")
        word0, word1, word2, word3 = words
        state = word0 & 63
        bitcnt = (word0 >> 6) & 127
        fieldcnt = (word0 >> 13) & 127
        run_length = (word0 >> 20) & 7
        run_level = (word0 >> 23) & 1
        crc17 = ((word0 >> 24) & 63) << 11 | (word1 >> 21) & 0x7FF
        parity = (word0 >> 30) & 1
        crc21 = word1 & 0x1FFFFF
        sr = word2 | word3 << 32

        clock_lane = cfg0 & 31
        data_lane = (cfg0 >> 5) & 31
        aux_lane = (cfg0 >> 10) & 31
        asynchronous = (cfg0 >> 15) & 1
        sample_level = (cfg0 >> 16) & 1
        aux_active = (cfg0 >> 17) & 1
        invert = (cfg0 >> 18) & 1
        idle_state = (cfg0 >> 19) & 63
        word_length = (cfg0 >> 25) & 127

        levels = event.levels
        level = (levels >> event.lane) & 1
        clock = 1 if asynchronous else (levels >> clock_lane) & 1
        if event.kind == 1:
            event_class = 0 if event.lane == data_lane else 5
        elif event.lane == clock_lane and not asynchronous:
            event_class = 1 if level == sample_level else 2
        elif event.lane == data_lane:
            event_class = (4 if level else 3) if clock else 5
        elif event.lane == aux_lane:
            event_class = 6 if level == aux_active else 7
        else:
            event_class = 5

        row = state << 3 | event_class
        microword = self.microcode[row]
        if microword is None:
            raise ModelError(f"context {context} executes unloaded microcode row {row} "
                             f"(state {state}, class {event_class})")
        results.rows.add(row)
        d = ((levels >> data_lane) & 1) ^ invert

        next0 = microword & 63
        next1 = (microword >> 6) & 63
        cond = (microword >> 12) & 15
        shift = (microword >> 16) & 1
        lsb = (microword >> 17) & 1
        clear = (microword >> 18) & 1
        crc = (microword >> 19) & 1
        crc_init = (microword >> 20) & 1
        checksum = (microword >> 21) & 1
        checksum_init = (microword >> 22) & 1
        emit = (microword >> 23) & 1
        ftype = (microword >> 24) & 15
        fstart = (microword >> 28) & 1
        fend = (microword >> 29) & 1
        stuff = (microword >> 30) & 1
        run_init = (microword >> 31) & 1
        limsel = (microword >> 32) & 3
        fop = (microword >> 34) & 3
        arm = (microword >> 36) & 3
        imm = (microword >> 38) & 255

        step = {"context": context, "fstart": 0, "fend": 0, "record": None, "arm": None}

        if stuff and run_length == 5:
            if d == run_level:
                step["record"] = (15, sr)
                step["fend"] = 1
                state = idle_state
            else:
                run_length = 1
                run_level = d
                crc17 = crc_step(crc17, 17, CRC17_POLY, d)
                crc21 = crc_step(crc21, 21, CRC21_POLY, d)
            self.store(context, state, bitcnt, fieldcnt, run_length, run_level, crc17, parity, crc21, sr)
            return step

        same = d == run_level
        if run_init:
            run_length = 1
            run_level = d
        elif stuff:
            run_length = run_length + 1 if d == run_level else 1
            run_level = d

        if crc_init:
            crc17 = 1 << 16
            crc21 = 1 << 20
        if crc:
            crc17 = crc_step(crc17, 17, CRC17_POLY, d)
            crc21 = crc_step(crc21, 21, CRC21_POLY, d)
        if checksum_init:
            crc21 = 0
        parity_before = parity
        if shift:
            if lsb:
                if bitcnt < 64:
                    sr = (sr & ~(1 << bitcnt)) | (d << bitcnt)
            else:
                sr = ((sr << 1) | d) & MASK64
            bitcnt = (bitcnt + 1) & 127
            parity ^= d
        if checksum:
            crc21 = (crc21 & ~0xFF) | fold((crc21 & 0xFF) + (sr & 0xFF))

        if fop == 1:
            fieldcnt = (fieldcnt - 1) & 127
        elif fop == 2:
            fieldcnt = cfg1 & 127
        elif fop == 3:
            fieldcnt = DLC_BYTES[sr & 15]

        limit = word_length if limsel == 1 else imm
        name = CONDITIONS[cond]
        if name == "TRUE":
            taken = True
        elif name == "D":
            taken = d == 1
        elif name == "LAST":
            taken = bitcnt == limit
        elif name == "FZERO":
            taken = fieldcnt == 0
        elif name == "CRC17":
            taken = crc17 == 0
        elif name == "CRC21":
            taken = crc21 == 0
        elif name == "PAR":
            taken = d == parity_before ^ ((cfg1 >> 8) & 1)
        elif name == "SUM":
            taken = fold((crc21 & 0xFF) + (sr & 0xFF)) == 0xFF
        elif name == "BYTE":
            taken = (sr & 0xFF) == imm
        elif name == "DLC21":
            taken = (sr & 15) > 10
        elif name == "OPTA":
            taken = bool((cfg1 >> 7) & 1)
        elif name == "OPTB":
            taken = bool((cfg1 >> 9) & 1)
        elif name == "OPTC":
            taken = bool((cfg1 >> 10) & 1)
        elif name == "CLK":
            taken = clock == 1
        elif name == "SAME":
            taken = same
        else:
            taken = ((levels >> aux_lane) & 1) == aux_active

        if emit:
            step["record"] = (ftype, sr)
        step["fstart"] = fstart
        step["fend"] = fend
        if taken and arm:
            extra = 1 if arm == 1 and stuff and run_length == 5 else 0
            step["arm"] = (data_lane, (event.point + imm + extra) & 63, arm == 1)

        if clear:
            sr = 0
            bitcnt = 0
            parity = 0
        state = next1 if taken else next0
        self.store(context, state, bitcnt, fieldcnt, run_length, run_level, crc17, parity, crc21, sr)
        return step

    def store(self, context, state, bitcnt, fieldcnt, run_length, run_level, crc17, parity, crc21, sr):
        self.context[context] = context_words(state, bitcnt, fieldcnt, run_length, run_level, crc17, parity,
                                          crc21, sr)

    # comparators and triggers

    def hits(self, context, ftype, data):
        vector = 0
        for n, (value, mask, qualifier) in enumerate(self.comparator):
            if not (qualifier >> 13) & 1:
                continue
            if not ((qualifier >> 7) & 1 or (qualifier & 127) == context):
                continue
            if not ((qualifier >> 12) & 1 or ((qualifier >> 8) & 15) == ftype):
                continue
            if ((data & MASK32) ^ value) & mask:
                continue
            vector |= 1 << n
        return vector

    def record_step(self, step, time, issue, results):
        context = step["context"]
        record = step["record"]
        vector = self.hits(context, record[0], record[1]) if record else 0
        fired = 0
        comparators = 0
        for t in range(4):
            mask, control = self.trigger[t]
            mine = (control & 127) == context
            if step["fstart"] and mine:
                self.sticky[t] = 0
            h = vector & mask if record and mine else 0
            and_mode = (control >> 7) & 1
            if (control >> 8) & 1 and h and (not and_mode or ((self.sticky[t] | h) & mask) == mask):
                fired |= 1 << t
                comparators |= lowest_bit(h) << (5 * t)
            self.sticky[t] |= h
            if step["fend"] and mine:
                self.sticky[t] = 0
        if record:
            results.fields.append(Record(context, record[0], time, record[1], issue))
            if fired:
                results.triggers.append(TriggerRecord(fired, comparators, time, issue))

    # cycle loop

    def run(self, lines, ops=(), drain=64, op_shift=0):
        results = Results()
        ops_at = {}
        for op in ops:
            cycle = op.cycle + op_shift
            if cycle in ops_at:
                raise ModelError(f"two register operations at cycle {cycle}")
            ops_at[cycle] = op
        pending_ops = []
        queue = []
        m1 = None
        m2 = None
        previous_issue = None
        arms_due = {}
        pops = []
        arrivals = []
        point_edges = {}
        total = len(lines) + 1 + drain
        for edge in range(total):
            status_before = self.status

            # X2 of the word captured at the previous edge
            new_entry = None
            if 1 <= edge <= len(lines):
                line = edge - 1
                valid, words = lines[line]
                if not valid:
                    self.hold_timers()
                else:
                    events = self.extract(line, words, results)
                    for event in events:
                        if event.kind:
                            point_edges.setdefault((event.lane, event.point), []).append(edge)
                    if events:
                        # queued at this edge, in the head at the next, first event at M1 one later
                        new_entry = Entry(line, words, events, ready=edge + 2)
                        results.last_event_line = line

            # issue (I) of the item registered at M2 on the previous edge
            stall = False
            issued = None
            if m2 is not None:
                blocked = False
                if previous_issue is not None and previous_issue[0] == "event":
                    previous_context = previous_issue[1].context
                    if m2[0] == "event" and m2[1].context == previous_context:
                        blocked = True
                    if m2[0] == "op" and not m2[1].write and m2[1].context_word == previous_context:
                        blocked = True
                if blocked:
                    stall = True
                    results.stall_issues.add(edge)
                else:
                    issued = m2
            else:
                results.idle_issues.add(edge)
            if issued is not None:
                if issued[0] == "event":
                    event = issued[1]
                    results.issues[edge] = event
                    results.events += 1
                    step = self.execute(event, results)
                    if step["arm"] is not None:
                        arms_due.setdefault(edge + 5, []).append(step["arm"])
                    if step["record"] is not None or step["fstart"] or step["fend"]:
                        self.record_step(step, event.time, edge, results)
                else:
                    op = issued[1]
                    results.op_issue[op.label or id(op)] = edge
                    self.issue_op(op, results)
            previous_issue = issued

            # M2 register
            m1_moved = False
            op = ops_at.pop(edge, None)
            if op is not None:
                pending_ops.append(op)
            if not stall:
                if pending_ops:
                    op = pending_ops.pop(0)
                    if op.cycle + op_shift != edge:
                        results.ambiguities.append(("op_moved", op.cycle + op_shift, edge, op.label))
                    m2 = ("op", op)
                    results.op_m2[op.label or id(op)] = edge
                    self.m2_op(op, status_before, results)
                elif m1 is not None:
                    m1.context = self.lane_map[m1.lane]
                    m2 = ("event", m1)
                    m1_moved = True
                else:
                    m2 = None

            # M1 register and head pop
            if m1 is None or m1_moved:
                m1 = None
                if queue and queue[0].ready <= edge:
                    head = queue[0]
                    event = head.events[head.position]
                    event.levels = self.levels(head.words, event.sample)
                    head.position += 1
                    m1 = event
                    if head.position == len(head.events):
                        queue.pop(0)
                        pops.append(edge)

            # arms that arrive at this edge, after its points; a late one sets STATUS after any clear at M2
            for lane, target, to_data in arms_due.pop(edge, []):
                late = self.apply_arm(lane, target, to_data, edge, results)
                results.arm_checks.append((lane, target, edge, late))

            # queue write after the pop of the same edge
            if new_entry is not None:
                arrivals.append((edge, len(queue)))
                if len(queue) < QUEUE_DEPTH:
                    queue.append(new_entry)
                else:
                    self.status |= STATUS_OVERFLOW
                    results.drops.append(new_entry.line)
            results.max_occupancy = max(results.max_occupancy, len(queue))

        if ops_at or pending_ops:
            raise ModelError("register operations left after the run")
        if queue or m1 is not None or m2 is not None or arms_due:
            raise ModelError("events left in the pipeline after the drain")
        results.status = self.status
        results.timers_running = [lane for lane in range(LANES) if self.timers[lane].running]
        results.pops = pops
        self.check_queue_timing(results, arrivals, pops)
        self.check_arm_timing(results, point_edges)
        return results

    @staticmethod
    def levels(words, sample):
        value = 0
        for lane in range(LANES):
            value |= ((words[lane] >> sample) & 1) << lane
        return value

    @staticmethod
    def m2_stage(addr):
        return addr <= ADDR_PARAMS or ADDR_LANE_MAP <= addr < ADDR_PROFILE + 8

    def m2_op(self, op, status_before, results):
        if not self.m2_stage(op.addr):
            return
        if op.write:
            self.write(op.addr, op.data)
        else:
            value = status_before if op.addr == ADDR_STATUS else self.read(op.addr)
            results.read_results.append((op, value))

    def issue_op(self, op, results):
        if self.m2_stage(op.addr):
            return
        if op.write:
            self.write(op.addr, op.data)
        else:
            results.read_results.append((op, self.read(op.addr)))

    @staticmethod
    def check_queue_timing(results, arrivals, pops):
        # a word that meets a full queue within two cycles of a slot freeing
        import bisect

        def popped(first, last):
            index = bisect.bisect_left(pops, first)
            return index < len(pops) and pops[index] <= last

        for edge, occupancy in arrivals:
            if occupancy >= QUEUE_DEPTH and popped(edge + 1, edge + 2):
                results.ambiguities.append(("queue_drop", edge - 1, occupancy))
            if occupancy == QUEUE_DEPTH - 1 and popped(edge - 2, edge):
                results.ambiguities.append(("queue_keep", edge - 1, occupancy))

    @staticmethod
    def check_arm_timing(results, point_edges):
        for lane, target, edge, late in results.arm_checks:
            generated = [e for e in point_edges.get((lane, target), []) if edge - 40 <= e <= edge + 400]
            nearest = min(generated, key=lambda e: abs(e - edge)) if generated else None
            results.arm_timing.append((lane, target, edge, nearest, late))
            if nearest is not None and abs(nearest - edge) <= 2:
                results.ambiguities.append(("arm", lane, target, edge, nearest))
