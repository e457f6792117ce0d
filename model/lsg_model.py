from collections import deque
from dataclasses import dataclass, replace

FUNCTIONS = 64
KEY_BITS = 44
INDEX_BITS = 9
POLYNOMIALS = (0x211, 0x259)

LIMIT_RESET = 4096
FLAP_THRESHOLD_RESET = 4
COUNT_MASK = 0x1FFF
MOVE_COUNT_MAX = 15
AGE_MAX = 3
EVENT_QUEUE_DEPTH = 256

PERMIT = 0
LEARNED = 1
MOVED = 2
SPOOF_DROP = 3
QUOTA_DROP = 4
FLAP_LOCKED = 5

EVENT_LEARN = 1
EVENT_MOVE = 2
EVENT_FLAP = 3

KIND_LEARN = "learn"
KIND_MOVE = "move"
KIND_STATIC = "static insert"
KIND_VICTIM = "relocation victim"

RESULT_NONE = 0
RESULT_DONE = 1
RESULT_NOT_FOUND = 2
RESULT_STASH_FULL = 3

ACCESS_OK = "ok"
ACCESS_ERROR = "error"
ACCESS_NOT_READY = "not ready"


# hash

def crc9(key, polynomial):
    crc = 0
    for position in range(KEY_BITS - 1, -1, -1):
        bit = (key >> position) & 1
        feedback = ((crc >> 8) & 1) ^ bit
        crc = (crc << 1) & 0x1FF
        if feedback:
            crc ^= polynomial & 0x1FF
    return crc


def bucket_index(way, key):
    return crc9(key, POLYNOMIALS[way])


def make_key(vlan, ipv4):
    return ((vlan & 0xFFF) << 32) | (ipv4 & 0xFFFFFFFF)


# descriptor and verdict

@dataclass(frozen=True)
class Descriptor:
    function: int
    vlan: int
    mac: int
    ipv4: int
    tag: int = 0

    @property
    def key(self):
        return make_key(self.vlan, self.ipv4)

    def pack(self):
        return ((self.function & 0x3F) << 122
                | (self.vlan & 0xFFF) << 110
                | (self.mac & 0xFFFFFFFFFFFF) << 62
                | (self.ipv4 & 0xFFFFFFFF) << 30
                | (self.tag & 0x3FFFFFFF))

    @classmethod
    def unpack(cls, value):
        return cls(function=(value >> 122) & 0x3F,
                   vlan=(value >> 110) & 0xFFF,
                   mac=(value >> 62) & 0xFFFFFFFFFFFF,
                   ipv4=(value >> 30) & 0xFFFFFFFF,
                   tag=value & 0x3FFFFFFF)


@dataclass(frozen=True)
class Verdict:
    action: int
    hit: bool = False
    static: bool = False
    stash: bool = False
    event: bool = False

    @property
    def drop(self):
        return self.action in (SPOOF_DROP, QUOTA_DROP, FLAP_LOCKED)

    @property
    def value(self):
        return (self.action
                | int(self.drop) << 3
                | int(self.hit) << 4
                | int(self.static) << 5
                | int(self.stash) << 6
                | int(self.event) << 7)

    @classmethod
    def decode(cls, value):
        return cls(action=value & 7,
                   hit=bool(value >> 4 & 1),
                   static=bool(value >> 5 & 1),
                   stash=bool(value >> 6 & 1),
                   event=bool(value >> 7 & 1))


# binding and table row

@dataclass
class Binding:
    mac: int
    function: int
    static: bool = False
    age: int = 0
    move_count: int = 0


def pack_row(key, binding):
    return (1
            | int(binding.static) << 1
            | (key & 0xFFFFFFFF) << 2
            | ((key >> 32) & 0xFFF) << 34
            | (binding.mac & 0xFFFFFFFFFFFF) << 46
            | (binding.function & 0x3F) << 94
            | (binding.age & 3) << 100
            | (binding.move_count & 0xF) << 102)


def unpack_row(row):
    if not row & 1:
        return None
    ipv4 = (row >> 2) & 0xFFFFFFFF
    vlan = (row >> 34) & 0xFFF
    binding = Binding(mac=(row >> 46) & 0xFFFFFFFFFFFF,
                      function=(row >> 94) & 0x3F,
                      static=bool(row >> 1 & 1),
                      age=(row >> 100) & 3,
                      move_count=(row >> 102) & 0xF)
    return make_key(vlan, ipv4), binding


def event_word(event_type, function, found_function, key):
    return ((event_type & 3) << 62
            | (function & 0x3F) << 56
            | (found_function & 0x3F) << 50
            | (key & 0xFFFFFFFFFFF))


@dataclass
class Entry:
    key: int
    kind: str
    binding: Binding


# core registers

LIMIT_BASE = 0x000
COUNT_BASE = 0x040
FLAP_THRESHOLD = 0x080
SWEEP_INTERVAL = 0x081
HOST_CMD = 0x082
HOST_IPV4 = 0x083
HOST_VLAN = 0x084
HOST_MAC_LOW = 0x085
HOST_MAC_HIGH = 0x086
HOST_FUNCTION = 0x087
EVENT_POP = 0x088
EVENT_LOW = 0x089
EVENT_LEVEL = 0x08A
STATUS = 0x08B

COUNTER_ADDRESSES = {
    0x090: "learn",
    0x091: "move",
    0x092: "spoof_drop",
    0x093: "quota_drop",
    0x094: "flap_drop",
    0x095: "stash_overflow",
    0x096: "event_drop",
    0x097: "insert",
    0x098: "expire",
    0x099: "relocation_fail",
    0x09A: "refresh_lost",
}

WRITE_MASKS = {
    FLAP_THRESHOLD: 0xF,
    SWEEP_INTERVAL: 0xFFFFFFFF,
    HOST_IPV4: 0xFFFFFFFF,
    HOST_VLAN: 0xFFF,
    HOST_MAC_LOW: 0xFFFFFFFF,
    HOST_MAC_HIGH: 0xFFFF,
    HOST_FUNCTION: 0x3F,
}


class LifouModel:

    def __init__(self):
        self.core_reset()
        self.clearing = False

    def core_reset(self):
        self.table = {}
        self.pending = {}
        self.counts = [0] * FUNCTIONS
        self.limits = [LIMIT_RESET] * FUNCTIONS
        self.registers = {address: 0 for address in WRITE_MASKS}
        self.registers[FLAP_THRESHOLD] = FLAP_THRESHOLD_RESET
        self.host_result = RESULT_NONE
        self.events = deque()
        self.event_low = 0
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.lost_this_pass = False
        self.lost_last_pass = False
        self.clearing = True

    def finish_clear(self):
        self.clearing = False

    @property
    def flap_threshold(self):
        return self.registers[FLAP_THRESHOLD]

    @property
    def sweep_interval(self):
        return self.registers[SWEEP_INTERVAL]

    def count_up(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def reserve(self, function):
        self.counts[function] = (self.counts[function] + 1) & COUNT_MASK

    def release(self, function):
        # a decrement below zero would mean a leaked reservation elsewhere
        if self.counts[function] == 0:
            raise AssertionError(f"count of function {function} would go below zero")
        self.counts[function] -= 1

    # hit select

    def select(self, key):
        entry = self.pending.get(key)
        binding = self.table.get(key)
        if entry is not None and entry.binding.static:
            return entry.binding, True
        if binding is not None and binding.static:
            return binding, False
        if entry is not None:
            return entry.binding, True
        if binding is not None:
            return binding, False
        return None, False

    # lookup and policy

    def push_event(self, event_type, descriptor, found_function):
        if len(self.events) >= EVENT_QUEUE_DEPTH:
            self.count_up("event_drop")
            return False
        self.events.append(event_word(event_type, descriptor.function, found_function, descriptor.key))
        return True

    def judge(self, descriptor, stash_full=False, refresh_lost=False):
        """Judge one descriptor at S7 and return (verdict, entry).

        stash_full says that only the reserved stash entry is free. The descriptor sees every
        stash write and removal made before it, including one that the engine makes at the edge
        where the descriptor leaves S6. The verdict is None while the table clear runs.
        """
        if self.clearing:
            return None, None

        key = descriptor.key
        function = descriptor.function
        found, in_stash = self.select(key)
        has_entry = key in self.pending
        room = self.counts[function] < self.limits[function]
        stash_room = has_entry or not stash_full

        if found is None:
            if room and stash_room:
                entry = Entry(key, KIND_LEARN, Binding(descriptor.mac, function))
                self.write_stash(entry)
                self.count_up("learn")
                event = self.push_event(EVENT_LEARN, descriptor, 0)
                return Verdict(LEARNED, event=event), entry
            self.quota_drop(room)
            return Verdict(QUOTA_DROP), None

        hit = dict(hit=True, static=found.static, stash=in_stash)

        if found.mac == descriptor.mac and found.function == function:
            if not in_stash and found.age != 0:
                if refresh_lost:
                    self.count_up("refresh_lost")
                    self.lost_this_pass = True
                else:
                    found.age = 0
            return Verdict(PERMIT, **hit), None

        if found.static:
            self.count_up("spoof_drop")
            return Verdict(SPOOF_DROP, **hit), None

        if found.move_count >= self.flap_threshold:
            self.count_up("flap_drop")
            event = self.push_event(EVENT_FLAP, descriptor, found.function)
            return Verdict(FLAP_LOCKED, event=event, **hit), None

        if room and stash_room:
            move_count = min(found.move_count + 1, MOVE_COUNT_MAX)
            entry = Entry(key, KIND_MOVE, Binding(descriptor.mac, function, move_count=move_count))
            self.write_stash(entry)
            self.count_up("move")
            event = self.push_event(EVENT_MOVE, descriptor, found.function)
            return Verdict(MOVED, event=event, **hit), entry
        self.quota_drop(room)
        return Verdict(QUOTA_DROP, **hit), None

    def quota_drop(self, room):
        self.count_up("quota_drop")
        if room:
            self.count_up("stash_overflow")

    def write_stash(self, entry):
        self.reserve(entry.binding.function)
        replaced = self.pending.get(entry.key)
        if replaced is not None and not replaced.binding.static:
            self.release(replaced.binding.function)
        self.pending[entry.key] = entry

    def process(self, descriptor, stash_full=False, refresh_lost=False):
        verdict, entry = self.judge(descriptor, stash_full=stash_full, refresh_lost=refresh_lost)
        if entry is not None:
            self.commit(entry.key)
        return verdict

    # engine commits

    def commit(self, key=None):
        keys = list(self.pending) if key is None else [key]
        for each in keys:
            entry = self.pending.pop(each, None)
            if entry is not None:
                self.commit_entry(entry)

    def commit_entry(self, entry):
        existing = self.table.get(entry.key)
        binding = replace(entry.binding, age=0)

        # a key has one entry, and only that entry's commit puts the key into the table, so a learn
        # or victim never finds the key there and a move never finds it static. The model stops on
        # such a commit rather than discard the entry.
        if existing is not None and entry.kind != KIND_STATIC:
            if existing.static or entry.kind != KIND_MOVE:
                raise AssertionError(f"{entry.kind} entry of key {entry.key:011x} finds the key in the table")

        if existing is not None and not existing.static:
            self.release(existing.function)
        self.table[entry.key] = binding
        self.count_up("insert")

    def fail_walk(self, key):
        """End a relocation walk that fails with the table binding of key as its last victim."""
        binding = self.table.pop(key)
        self.count_up("relocation_fail")
        if key not in self.pending:
            self.pending[key] = Entry(key, KIND_VICTIM, binding)
            return

        # the entry is newer than the victim, so the victim is dropped
        if not binding.static:
            self.release(binding.function)

    # host commands

    def static_insert(self, key, mac, function, stash_full=False, commit=True):
        entry = Entry(key, KIND_STATIC, Binding(mac, function, static=True))
        replaced = self.pending.get(key)
        if replaced is None and stash_full:
            return RESULT_STASH_FULL
        if replaced is not None and not replaced.binding.static:
            self.release(replaced.binding.function)
        self.pending[key] = entry
        if commit:
            self.commit(key)
        return RESULT_DONE

    def delete(self, key):
        found = False
        entry = self.pending.pop(key, None)
        if entry is not None:
            found = True
            if not entry.binding.static:
                self.release(entry.binding.function)
        binding = self.table.pop(key, None)
        if binding is not None:
            found = True
            if not binding.static:
                self.release(binding.function)
        return RESULT_DONE if found else RESULT_NOT_FOUND

    # aging sweep

    def sweep_pass(self):
        hold_all = self.lost_this_pass or self.lost_last_pass
        for key, binding in list(self.table.items()):
            if binding.move_count:
                binding.move_count -= 1
            if binding.static:
                continue
            if binding.age < AGE_MAX:
                binding.age += 1
            elif not (hold_all or key in self.pending):
                del self.table[key]
                self.release(binding.function)
                self.count_up("expire")
        self.lost_last_pass = self.lost_this_pass
        self.lost_this_pass = False

    # events

    def pop_event(self):
        return self.events.popleft() if self.events else 0

    # register map

    def status_word(self):
        refresh_lost = self.lost_this_pass or self.lost_last_pass
        return int(self.clearing) | (len(self.pending) & 0x3F) << 8 | int(refresh_lost) << 16

    def read(self, address):
        if self.clearing:
            return 0, ACCESS_NOT_READY
        if LIMIT_BASE <= address < LIMIT_BASE + FUNCTIONS:
            return self.limits[address - LIMIT_BASE], ACCESS_OK
        if COUNT_BASE <= address < COUNT_BASE + FUNCTIONS:
            return self.counts[address - COUNT_BASE], ACCESS_OK
        if address == HOST_CMD:
            return self.host_result, ACCESS_OK
        if address in WRITE_MASKS:
            return self.registers[address], ACCESS_OK
        if address == EVENT_POP:
            event = self.pop_event()
            self.event_low = event & 0xFFFFFFFF
            return event >> 32, ACCESS_OK
        if address == EVENT_LOW:
            return self.event_low, ACCESS_OK
        if address == EVENT_LEVEL:
            return len(self.events), ACCESS_OK
        if address == STATUS:
            return self.status_word(), ACCESS_OK
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]], ACCESS_OK
        return 0, ACCESS_ERROR

    def write(self, address, value):
        if self.clearing:
            return ACCESS_NOT_READY
        if LIMIT_BASE <= address < LIMIT_BASE + FUNCTIONS:
            self.limits[address - LIMIT_BASE] = value & COUNT_MASK
            return ACCESS_OK
        if address == HOST_CMD:
            self.host_command(value & 3)
            return ACCESS_OK
        if address in WRITE_MASKS:
            self.registers[address] = value & WRITE_MASKS[address]
            return ACCESS_OK
        return ACCESS_ERROR

    def host_command(self, operation):
        key = make_key(self.registers[HOST_VLAN], self.registers[HOST_IPV4])
        if operation == 1:
            mac = self.registers[HOST_MAC_HIGH] << 32 | self.registers[HOST_MAC_LOW]
            self.host_result = self.static_insert(key, mac, self.registers[HOST_FUNCTION])
        elif operation == 2:
            self.host_result = self.delete(key)


# register ring node

NODE_ID = 0x4C534701
WIN_ADDR = 0x1
WIN_WDATA = 0x2
WIN_CTRL = 0x3
WIN_STATUS = 0x4
WIN_RDATA = 0x5

RESPONSE_OK = 1
RESPONSE_NO_REGISTER = 2


class RingNode:

    def __init__(self, core):
        self.core = core
        self.reset()

    def reset(self):
        self.window_address = 0
        self.window_write_data = 0
        self.window_read_data = 0
        self.status = 0
        self.serve = None

    def node_read(self, address):
        values = {0x0: NODE_ID,
                  WIN_ADDR: self.window_address,
                  WIN_WDATA: self.window_write_data,
                  WIN_CTRL: 0,
                  WIN_STATUS: self.status,
                  WIN_RDATA: self.window_read_data}
        return values[address]

    def node_write(self, address, value):
        if address == WIN_ADDR:
            self.window_address = value & 0xFFFF
        elif address == WIN_WDATA:
            self.window_write_data = value
        elif address == WIN_CTRL:
            self.core_access(value & 1)

    def core_access(self, write):
        # transaction level: the access completes at once, so busy never shows
        if write:
            result = self.core.write(self.window_address, self.window_write_data)
        else:
            value, result = self.core.read(self.window_address)
            if result == ACCESS_OK:
                self.window_read_data = value
        done = result != ACCESS_NOT_READY
        self.status = int(done) << 1 | int(result == ACCESS_NOT_READY) << 2 | int(result == ACCESS_ERROR) << 3

    def word(self, valid, sof, data):
        """Take one ring word and return the word that leaves one ring cycle later."""
        if not valid:
            return 0, 0, 0

        if sof:
            self.serve = None
            hop_count = data >> 24 & 0xFF
            write = bool(data >> 23 & 1)
            served = bool(data >> 22 & 1)
            address = data & 0xFFFF
            if served:
                return 1, 1, data
            if hop_count != 0:
                return 1, 1, (data & 0x00FFFFFF) | (hop_count - 1) << 24
            known = 1 <= address <= 3 if write else address <= 5
            response = RESPONSE_OK if known else RESPONSE_NO_REGISTER
            if known:
                self.serve = (write, address)
            return 1, 1, (data & ~(0x3 << 16)) | 1 << 22 | response << 16

        serve, self.serve = self.serve, None
        if serve is None:
            return 1, 0, data
        write, address = serve
        if write:
            self.node_write(address, data)
            return 1, 0, data
        return 1, 0, self.node_read(address)


def header_word(hop_count, write, address):
    return (hop_count & 0xFF) << 24 | int(write) << 23 | (address & 0xFFFF)
