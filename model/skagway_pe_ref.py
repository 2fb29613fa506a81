# Skagway-PE reference model
#
# Left free here, because the interface document does not fix them: the fw_clk crossing delay of
# commands and replies (a reply is read by the core at the first step after it is offered, one per
# cycle), the cycle in which a ready message leaves (the next edge with sn_ready, entries taken in
# turn after the one last served), the exact edge at which rq_ready rises after a reset, and which
# free PAT entry is given (the lowest index). A testbench compares those by order and content only.
# Fixed here at cycle level: the reply slot at edge n+4, the S2 slot and its 4-cycle wait, the S3
# forwarding sources, the S4 port and queue counts (an update sits one edge in the X3 register
# before it joins its bank queue), and the S1 rule that a retirement at or before the X3 edge
# cancels a carried hit. An entry retires at the edge that takes its last acknowledgment or the
# writeback that brings its data, which frees it and ends its CAM hit earlier than the RTL does.
# The late writeback rule alone follows the RTL's end of a firmware eviction, which gives the
# interface document's boundary. Every request beat offered out of reset is taken; a beat that the
# credit rule forbids (rq_ready low at that edge and the three before it) is listed as a violation.
# The credit guard reads the free command count after the edge that loads D1, as the RTL does, but an
# acknowledgment reaches that count at the model's own step, not after the RTL's crossing delay.
# A reply's acknowledgment is applied at the step that first reads the reply. While a firmware-started
# action holds the head, one more reply behind it is read at each step. The RTL reads ahead one reply a
# cycle with its own delays, so a freed slot may count at another edge there. A DONE never holds the
# head here, because its message is placed at once.
# After a core reset the queue flush ends at once while the firmware side runs. While fw_rst_n holds
# it, the flush stays open, the free count reads 0 and no command is written. It ends at the second
# edge after fw_rst_n rises, where RESET is written and the count jumps from 0 to 63.

import json
from collections import deque
from dataclasses import dataclass, field
from typing import Optional

READ_SHARED = 0x01
READ_EXCL = 0x02
UPGRADE = 0x03
WRITEBACK = 0x04
READ_IO = 0x05
WRITE_IO = 0x06
OPCODES = {"READ_SHARED": READ_SHARED, "READ_EXCL": READ_EXCL, "UPGRADE": UPGRADE,
           "WRITEBACK": WRITEBACK, "READ_IO": READ_IO, "WRITE_IO": WRITE_IO}

LOCAL = 0
REMOTE = 1
IO = 2
FIRMWARE_ONLY = 3
CLASSES = {"local": LOCAL, "remote": REMOTE, "io": IO, "firmware": FIRMWARE_ONLY}

GRANT_S = 1
GRANT_E = 2
GRANT_M = 3
SNOOP_SHARED = 4
SNOOP_INV = 5
INVALIDATE = 6
IO_READ = 7
IO_WRITE = 8
FW_DONE = 9
MESSAGE_NAMES = {GRANT_S: "GRANT_S", GRANT_E: "GRANT_E", GRANT_M: "GRANT_M",
                 SNOOP_SHARED: "SNOOP_SHARED", SNOOP_INV: "SNOOP_INV", INVALIDATE: "INVALIDATE",
                 IO_READ: "IO_READ", IO_WRITE: "IO_WRITE", FW_DONE: "FW_DONE"}

COMMAND_REQUEST = 1
COMMAND_ERROR = 2
COMMAND_PARITY = 3
COMMAND_DIR_PARITY = 4
COMMAND_SET_FULL = 5
COMMAND_RESET = 6
COMMAND_NAMES = {COMMAND_REQUEST: "REQUEST", COMMAND_ERROR: "ERROR", COMMAND_PARITY: "PARITY",
                 COMMAND_DIR_PARITY: "DIR_PARITY", COMMAND_SET_FULL: "SET_FULL", COMMAND_RESET: "RESET"}

REPLY_ACK = 0
REPLY_DONE = 1
REPLY_REPLAY = 2
REPLY_EVICT = 3
REPLY_DIR_WRITE = 4
REPLY_SYNC = 5
REPLY_TYPES = {"ACK": REPLY_ACK, "DONE": REPLY_DONE, "REPLAY": REPLY_REPLAY, "EVICT": REPLY_EVICT,
               "DIR_WRITE": REPLY_DIR_WRITE, "SYNC": REPLY_SYNC}

STATE_I = 0
STATE_S = 1
STATE_E = 2
STATE_M = 3
STATES = {"I": STATE_I, "S": STATE_S, "E": STATE_E, "M": STATE_M}

NO_ENTRY = 63
QUEUE_DEPTH = 64
UPDATE_QUEUE_DEPTH = 8
SETS = 256
WAYS = 4
BANKS = 4
ID_VALUE = 0x534B5045

REGISTER_ID = 0x000
REGISTER_STATUS = 0x004
REGISTER_ERROR_STATUS = 0x008
REGISTER_REQUEST_PARITY_COUNT = 0x010
REGISTER_DIRECTORY_PARITY_COUNT = 0x014
REGISTER_NO_WINDOW_COUNT = 0x018
REGISTER_DROPPED_REPLY_COUNT = 0x01C
REGISTER_WINDOW_BASE = 0x100

ERROR_REQUEST_PARITY = 0
ERROR_DIRECTORY_PARITY = 1
ERROR_NO_WINDOW = 2
ERROR_REPLY_DROPPED = 3

REQUEST_LANES = ((23, 0), (47, 24), (71, 48), (91, 72))

# The address (47:0), opcode (53:48) and source (58:54) lie in lanes 0 to 2, and lane 3 holds none of them.
# An owner's writeback whose lanes 0 to 2 check frees its way; the rule rests on this map.
DECODED_LANES = (0, 1, 2)
assert REQUEST_LANES[0][1] == 0 and REQUEST_LANES[2][0] >= 58 and REQUEST_LANES[3][1] > 58
assert all(REQUEST_LANES[lane][1] == REQUEST_LANES[lane - 1][0] + 1 for lane in range(1, len(REQUEST_LANES)))


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    return (value & ((1 << (high - low + 1)) - 1)) << low


def xor_reduce(value):
    return bin(value).count("1") & 1


def bank_of(block):
    return bits(block, 4, 3)


def set_of(block):
    return bits(block, 12, 5)


def tag_of(block):
    return bits(block, 41, 13)


def lowest_bit(vector):
    return (vector & -vector).bit_length() - 1 if vector else None


def nodes_of(vector):
    return [node for node in range(32) if vector >> node & 1]


# Request encoding

def make_request(opcode, address, source=0, tid=0, attributes=0, bad_lanes=()):
    word = place(address, 47, 0) | place(opcode, 53, 48) | place(source, 58, 54)
    word |= place(tid, 74, 59) | place(attributes, 91, 75)
    for lane, (high, low) in enumerate(REQUEST_LANES):
        parity = xor_reduce(bits(word, high, low))
        if lane in bad_lanes:
            parity ^= 1
        word |= parity << (92 + lane)
    return word


def lane_parity_ok(word, lane):
    high, low = REQUEST_LANES[lane]
    return xor_reduce(bits(word, high, low)) == bits(word, 92 + lane, 92 + lane)


def request_parity_ok(word):
    return all(lane_parity_ok(word, lane) for lane in range(len(REQUEST_LANES)))


@dataclass(frozen=True)
class Request:
    word: int

    @property
    def address(self):
        return bits(self.word, 47, 0)

    @property
    def block(self):
        return bits(self.word, 47, 6)

    @property
    def opcode(self):
        return bits(self.word, 53, 48)

    @property
    def source(self):
        return bits(self.word, 58, 54)

    @property
    def tid(self):
        return bits(self.word, 74, 59)

    @property
    def parity_ok(self):
        return request_parity_ok(self.word)


# Directory entry

@dataclass(frozen=True)
class DirectoryEntry:
    tag: int = 0
    state: int = STATE_I
    sharers: int = 0
    parity_ok: bool = True

    @property
    def word(self):
        body = place(self.tag, 28, 0) | place(self.state, 30, 29) | place(self.sharers, 62, 31)
        return body | (xor_reduce(body) ^ (0 if self.parity_ok else 1)) << 63

    @staticmethod
    def from_word(word):
        return DirectoryEntry(bits(word, 28, 0), bits(word, 30, 29), bits(word, 62, 31),
                              xor_reduce(word) == 0)

    def same(self, other):
        return (self.tag, self.state, self.sharers) == (other.tag, other.state, other.sharers)


# Port records

@dataclass
class Message:
    kind: int
    destination: int
    requester: int
    tid: int
    entry: int
    block: int
    window_class: int
    from_memory: int = 0
    status: int = 0
    edge: int = -1

    @property
    def name(self):
        return MESSAGE_NAMES.get(self.kind, str(self.kind))

    @property
    def word(self):
        word = place(self.kind, 3, 0) | place(self.destination, 8, 4) | place(self.requester, 13, 9)
        word |= place(self.tid, 29, 14) | place(self.entry, 35, 30) | place(self.block, 77, 36)
        word |= place(self.window_class, 79, 78)
        if self.kind in (GRANT_S, GRANT_E, GRANT_M):
            word |= place(self.from_memory, 80, 80)
        if self.kind == FW_DONE:
            word |= place(self.status, 95, 81)
        return word


@dataclass
class Command:
    kind: int
    sequence: int = 0
    entry: int = NO_ENTRY
    has_entry: bool = False
    block: int = 0
    opcode: int = 0
    source: int = 0
    tid: int = 0
    window_class: int = 0
    raw: int = 0
    victim_tag: int = 0
    victim_state: int = 0
    victim_way: int = 0
    freed_way: Optional[int] = None
    freed_state: int = 0
    edge: int = -1

    @property
    def name(self):
        return COMMAND_NAMES.get(self.kind, str(self.kind))

    @property
    def word(self):
        word = place(self.kind, 3, 0) | place(self.sequence, 10, 4) | place(self.entry, 16, 11)
        word |= place(int(self.has_entry), 17, 17)
        if self.kind == COMMAND_PARITY:
            word |= place(self.raw, 113, 18)
            if self.freed_way is not None:
                word |= 1 << 114 | place(self.freed_state, 119, 118) | place(self.freed_way, 121, 120)
            return word
        if self.kind == COMMAND_RESET:
            return word
        word |= place(self.block, 59, 18) | place(self.opcode, 65, 60) | place(self.source, 70, 66)
        word |= place(self.tid, 86, 71) | place(self.window_class, 88, 87)
        if self.kind == COMMAND_SET_FULL:
            word |= place(self.victim_tag, 113, 89) | place(self.victim_tag >> 25, 117, 114)
            word |= place(self.victim_state, 119, 118) | place(self.victim_way, 121, 120)
        return word


@dataclass
class Reply:
    kind: int
    ack: Optional[int] = None
    entry: int = 0
    block: int = 0
    way: int = 0
    directory: int = 0
    grant: int = 0
    status: int = 0
    command: int = 0

    @property
    def word(self):
        word = place(self.kind, 3, 0)
        if self.ack is not None:
            word |= place(self.ack, 10, 4) | 1 << 11
        word |= place(self.entry, 17, 12)
        if self.kind == REPLY_EVICT:
            word |= place(self.block, 59, 18)
        if self.kind == REPLY_DIR_WRITE:
            word |= place(bank_of(self.block), 20, 19) | place(set_of(self.block), 28, 21)
            word |= place(self.way, 61, 60) | place(self.directory, 124, 62)
        if self.kind == REPLY_DONE:
            word |= place(self.grant, 65, 62) | place(self.status, 80, 66)
        if self.kind in (REPLY_DONE, REPLY_REPLAY):
            word |= place(self.command, 87, 81)
        return word

    @staticmethod
    def from_word(word):
        kind = bits(word, 3, 0)
        ack = bits(word, 10, 4) if bits(word, 11, 11) else None
        reply = Reply(kind, ack, bits(word, 17, 12))
        if kind == REPLY_EVICT:
            reply.block = bits(word, 59, 18)
        if kind == REPLY_DIR_WRITE:
            reply.block = bits(word, 20, 19) << 3 | bits(word, 28, 21) << 5
            reply.way = bits(word, 61, 60)
            reply.directory = bits(word, 124, 62)
        if kind == REPLY_DONE:
            reply.grant = bits(word, 65, 62)
            reply.status = bits(word, 80, 66)
        if kind in (REPLY_DONE, REPLY_REPLAY):
            reply.command = bits(word, 87, 81)
        return reply


@dataclass
class Acknowledgment:
    entry: int
    node: int
    data: bool
    block: Optional[int] = None

    @property
    def word(self):
        return place(self.entry, 5, 0) | place(self.node, 10, 6) | place(int(self.data), 11, 11) | \
            place(self.block or 0, 53, 12)


@dataclass
class Response:
    edge: int
    source: int
    tid: int
    retry: bool
    reason: str


# Internal state

@dataclass
class PatEntry:
    index: int
    block: int
    kind: str
    opcode: int = 0
    requester: int = 0
    tid: int = 0
    window_class: int = 0
    holders: int = 0
    snoops: list = field(default_factory=list)
    acks_pending: set = field(default_factory=set)
    data_node: Optional[int] = None
    data_received: bool = False
    data_from_ack: bool = False
    final: Optional[Message] = None
    waiting_firmware: bool = False
    command_sequence: int = 0
    firmware_eviction: bool = False
    handed_final: Optional[Message] = None
    ready_edge: int = 0
    allocated_edge: int = 0


@dataclass
class Update:
    bank: int
    set: int
    way: int
    word: int
    decided_edge: int


@dataclass
class Lookup:
    bank: int
    set: int
    ways: list
    written: int


@dataclass
class FirmwareAction:
    reply: Reply
    since: int
    wait: int = 0

    @property
    def block(self):
        return self.reply.block

    @property
    def uses_lookup(self):
        return self.reply.kind != REPLY_DIR_WRITE


@dataclass
class Slot:
    edge: int
    request: Optional[Request] = None
    action: Optional[FirmwareAction] = None
    action_block: Optional[int] = None
    lookup: Optional[Lookup] = None
    lost_port: bool = False
    queue_used: int = 0
    windows: tuple = ()
    guarded: Optional[str] = None


@dataclass
class Window:
    enabled: bool
    base: int
    mask: int
    window_class: int


class ProtocolViolation(Exception):
    pass


class SkagwayPE:
    # Turning off late_writeback_rule or credit_guard leaves that rule out, for tests of the slice
    # without it. The guard follows the late rule unless it is given, and never runs without it.
    def __init__(self, pat_depth=32, clear_cycles=SETS, late_writeback_rule=True, credit_guard=None):
        if credit_guard is None:
            credit_guard = late_writeback_rule
        if credit_guard and not late_writeback_rule:
            raise ValueError("credit_guard needs late_writeback_rule")
        self.pat_depth = pat_depth
        self.clear_cycles = clear_cycles
        self.late_writeback_rule = late_writeback_rule
        self.credit_guard = credit_guard
        self.edge = 0
        self.responses = []
        self.messages = []
        self.commands = []
        self.firmware_reads = []
        self.decisions = []
        self.retirements = []
        self.violations = []
        self.dropped_updates = 0
        self.largest_update_queue = 0
        self.core_in_reset = False
        self.firmware_in_reset = False
        self._reset_core_state()
        self._start_clear()

    # Reset handling

    def _reset_core_state(self):
        self.pat = [None] * self.pat_depth
        self.sram = [[[DirectoryEntry().word] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.bank_updates = [[] for _ in range(BANKS)]
        self.bank_written = [0] * BANKS
        self.x3_register = None
        self.settled_evictions = []
        self.retiring_evictions = []
        self.port_writes = set()
        self.slots = {}
        self.acknowledgments = deque()
        self.reply_queue = deque()
        self.reset_taken = False
        self.stale_replies = 0
        self.acknowledged_ahead = 0
        self.pending_action = None
        self.action_in_flight = False
        self.command_queue = []
        self.command_acked = 0
        self.command_read = 0
        self.offered_command = None
        self.window_registers = [[0, 0, 0, 0, 0] for _ in range(16)]
        self.window_history = [(-(1 << 30), self._decode_windows())]
        self.window_write_edges = []
        self.counters = {REGISTER_REQUEST_PARITY_COUNT: 0, REGISTER_DIRECTORY_PARITY_COUNT: 0,
                         REGISTER_NO_WINDOW_COUNT: 0, REGISTER_DROPPED_REPLY_COUNT: 0}
        self.error_status = 0
        self.in_sync = False
        self.queue_flush = None
        self.clear_remaining = 0
        self.rq_ready = False
        self.ready_history = deque([False] * 4, maxlen=4)
        self.sn_ready_sampled = False
        self.message_turn = -1

    def _start_clear(self):
        self.clear_remaining = self.clear_cycles
        if self.firmware_in_reset:
            self.queue_flush = "open"
        else:
            self._write_command(Command(COMMAND_RESET))

    def assert_core_reset(self):
        # The command already on fc_* stays offered, because fc_valid never drops before fc_ready.
        offered = None
        if not self.firmware_in_reset and self.command_read < len(self.command_queue):
            offered = self.command_queue[self.command_read]
        self.core_in_reset = True
        self._reset_core_state()
        self.offered_command = offered

    def release_core_reset(self):
        self.core_in_reset = False
        self._start_clear()

    # Keep every reply and its stale mark, because a RESET not yet taken is sent again
    def assert_firmware_reset(self):
        self.firmware_in_reset = True
        self.offered_command = None

    def release_firmware_reset(self):
        self.firmware_in_reset = False
        self.command_read = self._kept_acknowledgment()

    @property
    def sa_ready(self):
        return not self.core_in_reset and self.clear_remaining == 0

    @property
    def clear_done(self):
        return not self.core_in_reset and self.clear_remaining == 0

    # Firmware side

    @property
    def command_free(self):
        if self.queue_flush is not None:
            return 0
        return QUEUE_DEPTH - (len(self.command_queue) - self.command_acked)

    def _write_command(self, command):
        if self.queue_flush is not None:
            self.violations.append(f"edge {self.edge}: command lost in the core flush")
            return
        if self.command_free <= 0:
            self.violations.append(f"edge {self.edge}: command dropped, queue full")
            return
        command.sequence = len(self.command_queue) % 128
        command.edge = self.edge
        self.command_queue.append(command)
        self.commands.append(command)

    def read_commands(self, limit=None):
        if self.firmware_in_reset:
            return []
        taken = []
        if self.offered_command is not None:
            taken.append(self.offered_command)
            self.offered_command = None
            if limit is not None:
                limit -= 1
        end = len(self.command_queue) if limit is None else min(len(self.command_queue),
                                                               self.command_read + limit)
        fresh = self.command_queue[self.command_read:end]
        if any(command.kind == COMMAND_RESET for command in fresh):
            self.reset_taken = True
        taken += fresh
        self.command_read = end
        self.firmware_reads.extend(taken)
        return taken

    def firmware_reply(self, reply):
        if isinstance(reply, int):
            reply = Reply.from_word(reply)
        if self.firmware_in_reset or self.core_in_reset or len(self.reply_queue) >= QUEUE_DEPTH:
            return False

        # A reply sent before firmware took this core's RESET was meant for an earlier core.
        if not self.reset_taken:
            self.stale_replies += 1
        self.reply_queue.append(reply)
        return True

    def acknowledge(self, entry, node, data=False, block=None):
        self.acknowledgments.append(Acknowledgment(entry, node, data, block))

    def _acknowledged_through(self, sequence, acked):
        for index in range(acked, len(self.command_queue)):
            if index % 128 == sequence:
                return index + 1
        return acked

    def _apply_ack_field(self, sequence):
        self.command_acked = self._acknowledged_through(sequence, self.command_acked)
        self.command_read = max(self.command_read, self.command_acked)

    # Apply a reply's acknowledgment when it is first read. Before SYNC only SYNC's own counts.
    def _acknowledge(self, reply, stale):
        if stale or reply.ack is None:
            return
        if not self.in_sync and reply.kind != REPLY_SYNC:
            return
        self._apply_ack_field(reply.ack)

    # Find the end of what the queued replies will acknowledge, which the command queue skips
    # when it sends again after fw_rst_n.
    def _kept_acknowledgment(self):
        acked = self.command_acked
        in_sync = self.in_sync
        for position, reply in enumerate(self.reply_queue):
            if position < self.acknowledged_ahead or position < self.stale_replies:
                continue
            if reply.ack is not None and (in_sync or reply.kind == REPLY_SYNC):
                acked = self._acknowledged_through(reply.ack, acked)
            if reply.kind == REPLY_SYNC:
                in_sync = True
        return acked

    def _drop_reply(self):
        self._count(REGISTER_DROPPED_REPLY_COUNT, ERROR_REPLY_DROPPED)

    # Registers

    def _count(self, register, error_bit):
        self.counters[register] = min(0xFFFF, self.counters[register] + 1)
        self.error_status |= 1 << error_bit

    def _decode_windows(self):
        windows = []
        for base_low, base_high, mask_low, mask_high, control in self.window_registers:
            windows.append(Window(bool(control >> 31 & 1), base_high << 32 | base_low,
                                  mask_high << 32 | mask_low, control & 3))
        return tuple(windows)

    def _status(self):
        free = sum(entry is None for entry in self.pat)
        return int(self.clear_done) | place(free, 6, 1) | place(self.command_free, 14, 8) | \
            int(self.in_sync) << 16

    def _register_read(self, address):
        if address == REGISTER_ID:
            return ID_VALUE
        if address == REGISTER_STATUS:
            return self._status()
        if address == REGISTER_ERROR_STATUS:
            return self.error_status
        if address in self.counters:
            return self.counters[address]
        if REGISTER_WINDOW_BASE <= address < REGISTER_WINDOW_BASE + 16 * 0x20:
            index, offset = divmod(address - REGISTER_WINDOW_BASE, 0x20)
            if offset <= 0x10 and offset % 4 == 0:
                return self.window_registers[index][offset // 4]
        return 0

    def _register_write(self, address, data, strobe):
        byte_mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        if address == REGISTER_ERROR_STATUS:
            self.error_status &= ~(data & byte_mask)
            return
        if REGISTER_WINDOW_BASE <= address < REGISTER_WINDOW_BASE + 16 * 0x20:
            index, offset = divmod(address - REGISTER_WINDOW_BASE, 0x20)
            if offset > 0x10 or offset % 4:
                return
            field_mask = (0xFFFFFFFF, 0x3FF, 0xFFFFFFFF, 0x3FF, 0x80000003)[offset // 4]
            old = self.window_registers[index][offset // 4]
            new = (old & ~byte_mask | data & byte_mask) & field_mask
            self.window_registers[index][offset // 4] = new
            write_edge = self.edge + 1
            self.window_history.append((write_edge + 2, self._decode_windows()))
            self.window_write_edges.append(write_edge)

    def apb_write(self, address, data, strobe=0xF, interrupted_by=None):
        if self.core_in_reset or interrupted_by == "rst_n":
            if interrupted_by == "rst_n":
                self.assert_core_reset()
            return True
        self._register_write(address, data, strobe)
        return None if interrupted_by == "presetn" else False

    def apb_read(self, address, interrupted_by=None):
        if self.core_in_reset or interrupted_by == "rst_n":
            if interrupted_by == "rst_n":
                self.assert_core_reset()
            return 0, True
        value = self._register_read(address)
        return (None, None) if interrupted_by == "presetn" else (value, False)

    def program_window(self, index, base_address, mask_address, window_class, enabled=True):
        base = base_address >> 6
        mask = mask_address >> 6
        if isinstance(window_class, str):
            window_class = CLASSES[window_class]
        offset = REGISTER_WINDOW_BASE + 0x20 * index
        self.apb_write(offset + 0x0, base & 0xFFFFFFFF)
        self.apb_write(offset + 0x4, base >> 32)
        self.apb_write(offset + 0x8, mask & 0xFFFFFFFF)
        self.apb_write(offset + 0xC, mask >> 32)
        self.apb_write(offset + 0x10, window_class | int(enabled) << 31)

    def _windows_for(self, edge):
        chosen = self.window_history[0][1]
        for effective, windows in self.window_history:
            if effective <= edge:
                chosen = windows
        return chosen

    # Directory access

    def preload_directory(self, bank, set_index, way, tag, state, sharers):
        self.sram[bank][set_index][way] = DirectoryEntry(tag, state, sharers).word

    def corrupt_directory(self, bank, set_index, way, bit=0):
        self.sram[bank][set_index][way] ^= 1 << bit

    def directory_entry(self, bank, set_index, way):
        word = self.sram[bank][set_index][way]
        for update in self.bank_updates[bank][self.bank_written[bank]:]:
            if update.set == set_index and update.way == way:
                word = update.word
        return DirectoryEntry.from_word(word)

    def find_block(self, block):
        bank, set_index, tag = bank_of(block), set_of(block), tag_of(block)
        for way in range(WAYS):
            entry = self.directory_entry(bank, set_index, way)
            if entry.state != STATE_I and entry.tag == tag:
                return way, entry
        return None, None

    def update_queue_used(self, bank):
        used = len(self.bank_updates[bank]) - self.bank_written[bank]
        if self.x3_register is not None and self.x3_register.bank == bank:
            used -= 1
        return used

    def _issue_update(self, bank, set_index, way, entry):
        update = Update(bank, set_index, way, entry.word, self.edge)
        self.bank_updates[bank].append(update)
        self.x3_register = update

    # Cycle

    def step(self, request=None, sn_ready=True):
        self.edge += 1
        edge = self.edge
        if self.core_in_reset:
            self.rq_ready = False
            return False

        # sample the request port
        self.ready_history.append(self.rq_ready)
        sampled = None
        if request is not None:
            if not any(self.ready_history):
                self.violations.append(f"edge {edge}: request beat outside its credit")
            if not self.clear_remaining:
                sampled = request if isinstance(request, Request) else Request(request)
        self.slots[edge] = Slot(edge, sampled, windows=self._windows_for(edge))
        self.slots.pop(edge - 6, None)

        # write updates planned for the previous cycle
        for bank in self.port_writes:
            update = self.bank_updates[bank][self.bank_written[bank]]
            self.sram[bank][update.set][update.way] = update.word
            self.bank_written[bank] += 1
        self.port_writes = set()

        # send one message, take one acknowledgment and one reply
        free_at_start = [index for index, entry in enumerate(self.pat) if entry is None]
        # A message is driven only after an edge that sampled sn_ready high.
        if self.sn_ready_sampled:
            self._send_message(edge)
        self.sn_ready_sampled = sn_ready
        if self.acknowledgments and self.sa_ready:
            self._receive_ack(self.acknowledgments.popleft(), edge)
        self._read_reply(edge)

        # move the X3 register into its bank queue
        if self.x3_register is not None:
            bank = self.x3_register.bank
            if self.update_queue_used(bank) >= UPDATE_QUEUE_DEPTH:
                self.dropped_updates += 1
                self.violations.append(f"edge {edge}: update queue overflow")
            self.x3_register = None
            self.largest_update_queue = max(self.largest_update_queue, self.update_queue_used(bank))

        # decide the request now in X3
        self._end_evictions(edge)
        slot = self.slots.get(edge - 3)
        if slot is not None:
            self._decide(slot, edge, free_at_start)

        # end the core flush a cycle after the firmware side leaves reset
        if self.queue_flush == "last":
            self.queue_flush = None
            self._write_command(Command(COMMAND_RESET))
        elif self.queue_flush == "open" and not self.firmware_in_reset:
            self.queue_flush = "last"

        # fill D1 and plan the bank ports
        self._admit_action(edge)
        self._plan_port(edge)
        self._guard(edge)

        if self.clear_remaining:
            self.clear_remaining -= 1
        self.rq_ready = self._compute_rq_ready(edge)
        return sampled is not None

    def may_present(self, lag=0):
        # A ring stop that acts on rq_ready from lag edges before the next one.
        history = list(self.ready_history)[1:] + [self.rq_ready]
        return history[-1 - lag]

    def run(self, cycles, sn_ready=True):
        for _ in range(cycles):
            self.step(sn_ready=sn_ready)

    def run_until_ready(self, limit=4096):
        for _ in range(limit):
            if self.rq_ready:
                return
            self.step()
        raise ProtocolViolation("rq_ready never rose")

    def sync_firmware(self):
        reset = [command for command in self.read_commands() if command.kind == COMMAND_RESET]
        self.firmware_reply(Reply(REPLY_SYNC, ack=reset[-1].sequence if reset else None))

    def _compute_rq_ready(self, edge):
        if self.core_in_reset or self.clear_remaining:
            return False
        if self.command_free < 8:
            return False
        if self.pending_action is not None and self.pending_action.wait >= 4:
            return False
        for bank in range(BANKS):
            count = self.update_queue_used(bank)
            for offset in range(4):
                slot = self.slots.get(edge - offset)
                if slot is None:
                    continue
                if slot.request is not None and bank_of(slot.request.block) == bank:
                    count += 1
                if slot.action is not None and bank_of(slot.action_block) == bank:
                    count += 1
            if count >= 5:
                return False
        return True

    # Firmware-started actions

    def _read_reply(self, edge):
        if self.queue_flush is not None:
            return
        if self.pending_action is not None or self.action_in_flight:
            self._acknowledge_ahead()
            return
        if not self.reply_queue:
            return
        reply = self.reply_queue.popleft()
        stale = self.stale_replies > 0
        if stale:
            self.stale_replies -= 1
        if self.acknowledged_ahead:
            self.acknowledged_ahead -= 1
        else:
            self._acknowledge(reply, stale)
        if stale:
            self._drop_reply()
            return
        if reply.kind not in REPLY_TYPES.values():
            self._drop_reply()
            return
        if not self.in_sync and reply.kind != REPLY_SYNC:
            self._drop_reply()
            return
        if reply.kind in (REPLY_DONE, REPLY_REPLAY):
            entry = self.pat[reply.entry] if reply.entry < self.pat_depth else None
            if entry is None or not entry.waiting_firmware or \
                    entry.command_sequence != reply.command:
                self._drop_reply()
                return
            own_grant = reply.grant == 0 and entry.handed_final is not None
            if reply.kind == REPLY_DONE and not entry.firmware_eviction and not own_grant and \
                    reply.grant not in (GRANT_S, GRANT_E, GRANT_M, FW_DONE):
                self._drop_reply()
                return
        if reply.kind == REPLY_SYNC:
            self.in_sync = True
        elif reply.kind == REPLY_DONE:
            entry = self.pat[reply.entry]
            entry.waiting_firmware = False
            if entry.firmware_eviction:
                self._check_done(entry, edge)
                return
            grant = reply.grant or entry.handed_final.kind
            entry.final = Message(grant, entry.requester, entry.requester, entry.tid,
                                  entry.index, entry.block, entry.window_class,
                                  from_memory=1, status=reply.status if grant == FW_DONE else 0)
            entry.ready_edge = edge
        elif reply.kind in (REPLY_REPLAY, REPLY_EVICT, REPLY_DIR_WRITE):
            self.pending_action = FirmwareAction(reply, edge)

    # Read one more reply behind the action that holds the head, so that the slots which the action
    # may wait for come free. The reply itself is still executed in its turn.
    def _acknowledge_ahead(self):
        position = self.acknowledged_ahead
        if position >= len(self.reply_queue):
            return
        self.acknowledged_ahead += 1
        self._acknowledge(self.reply_queue[position], position < self.stale_replies)

    def _admit_action(self, edge):
        action = self.pending_action
        if action is None:
            return
        slot = self.slots[edge]
        blocked = slot.request is not None and slot.request.opcode == WRITEBACK
        for offset in (1, 2):
            earlier = self.slots.get(edge - offset)
            if earlier is not None and earlier.action is not None:
                blocked = True
        if blocked or self.clear_remaining:
            action.wait += 1
            return
        slot.action = action
        if action.reply.kind == REPLY_REPLAY:
            slot.action_block = self.pat[action.reply.entry].block
        else:
            slot.action_block = action.reply.block
        self.pending_action = None
        self.action_in_flight = True

    def _plan_port(self, edge):
        slot = self.slots[edge]
        block = None
        writeback = False
        if slot.action is not None:
            if slot.action.uses_lookup:
                block = slot.action_block
        elif slot.request is not None:
            block = slot.request.block
            writeback = slot.request.opcode == WRITEBACK
        looked_bank = None
        if block is not None:
            bank = bank_of(block)
            slot.queue_used = self.update_queue_used(bank)
            if UPDATE_QUEUE_DEPTH - self.update_queue_used(bank) < 3 and not writeback:
                slot.lost_port = True
            else:
                looked_bank = bank
                slot.lookup = Lookup(bank, set_of(block), list(self.sram[bank][set_of(block)]),
                                     self.bank_written[bank])
        for bank in range(BANKS):
            if bank != looked_bank and self.update_queue_used(bank) > 0:
                self.port_writes.add(bank)

    # Credit guard, decided for the request or action that entered D1 at the last step. A writeback is
    # retried when the command queue may be full at its X3. Commands written up to this edge count, and
    # so does the request now in X3 if it is a writeback, because below 16 free slots only a writeback
    # can still take one. In the last cycle of a core flush this check does not act, because the count
    # jumps to 63 before the writeback's X3.
    # Any request or action is retried when its bank's update queue may be full as its update joins it.
    # That count takes the queued updates, the one in the X3 register and one for the request or action
    # a place ahead in the same bank. It credits no port write: every update counted joins the queue
    # by the X3 edge after the request's own, and an overrun may hold the port until then.
    def _guard(self, edge):
        slot = self.slots.get(edge - 1)
        if not self.credit_guard or slot is None:
            return
        bank = self._bank_in_flight(slot)
        if bank is None:
            return
        ahead = self.slots.get(edge - 2)

        # command queue
        if slot.action is None and slot.request.opcode == WRITEBACK:
            taking = ahead is not None and ahead.action is None and ahead.request is not None and \
                ahead.request.opcode == WRITEBACK and not ahead.guarded
            if self.queue_flush != "last" and self.command_free <= int(taking):
                slot.guarded = "command_queue"
                return

        # update queue of the bank
        coming = self.update_queue_used(bank)
        if self.x3_register is not None and self.x3_register.bank == bank:
            coming += 1
        if ahead is not None and self._bank_in_flight(ahead) == bank:
            coming += 1
        if coming >= UPDATE_QUEUE_DEPTH:
            slot.guarded = "update_queue"

    @staticmethod
    def _bank_in_flight(slot):
        if slot.action is not None:
            return bank_of(slot.action_block)
        if slot.request is not None:
            return bank_of(slot.request.block)
        return None

    # Messages and acknowledgments

    def _send_message(self, edge):
        for step in range(self.pat_depth):
            entry = self.pat[(self.message_turn + 1 + step) % self.pat_depth]
            if entry is None or entry.ready_edge >= edge:
                continue
            if entry.snoops:
                message = entry.snoops.pop(0)
            elif entry.final is not None and self._complete(entry):
                message = entry.final
                if message.kind in (GRANT_S, GRANT_E, GRANT_M) and entry.data_node is not None:
                    message.from_memory = 0 if entry.data_from_ack else 1
                entry.final = None
            else:
                continue
            message.edge = edge
            self.messages.append(message)
            self.message_turn = entry.index
            if not entry.snoops and entry.final is None and not entry.waiting_firmware and \
                    self._complete(entry):
                self._retire(entry, edge)
            return

    def _complete(self, entry):
        if entry.snoops or entry.acks_pending:
            return False
        return entry.data_node is None or entry.data_received

    def _retire(self, entry, edge):
        self.pat[entry.index] = None
        self.retirements.append((edge, entry.index, entry.block))

    def _check_done(self, entry, edge, settled=None):
        if self._complete(entry):
            entry.ready_edge = edge
            if entry.final is None and not entry.waiting_firmware:
                self._retire(entry, edge)
                if entry.firmware_eviction:
                    self.settled_evictions.append((edge if settled is None else settled, entry))

    # Retire settled evictions as the RTL does, one a cycle and lowest index first, from the edge
    # after each settles. The late rule still sees an eviction at the edge that retires it.
    def _end_evictions(self, edge):
        self.retiring_evictions = [item for item in self.retiring_evictions if item[0] >= edge]
        ready = [item for item in self.settled_evictions if item[0] < edge]
        if ready:
            chosen = min(ready, key=lambda item: item[1].index)
            self.settled_evictions.remove(chosen)
            self.retiring_evictions.append((edge, chosen[1]))

    def _ending_eviction(self, block):
        ending = self.settled_evictions + self.retiring_evictions
        return next((entry for _, entry in ending if entry.block == block), None)

    def _receive_ack(self, ack, edge):
        entry = self.pat[ack.entry] if ack.entry < self.pat_depth else None
        if entry is None or ack.node not in entry.acks_pending:
            self.violations.append(f"edge {edge}: unexpected acknowledgment {ack}")
            return
        if ack.block is not None and ack.block != entry.block:
            self.violations.append(f"edge {edge}: acknowledgment block mismatch {ack}")
        entry.acks_pending.discard(ack.node)
        if ack.data and ack.node == entry.data_node and not entry.data_received:
            entry.data_received = True
            entry.data_from_ack = True

        # The RTL counts the acknowledgment from its pin register, so the entry settles an edge later.
        self._check_done(entry, edge, settled=edge + 1)

    # X3 decision

    def _respond(self, slot, edge, retry, reason, **details):
        request = slot.request
        if request is not None:
            self.responses.append(Response(edge + 1, request.source, request.tid, retry, reason))
            details.update(source=request.source, tid=request.tid)
        self._record(slot, edge, retry, reason, **details)

    def _record(self, slot, edge, retry, reason, **details):
        order_free = any(write - 3 <= slot.edge <= write + 1 for write in self.window_write_edges)
        record = {"sampled": slot.edge, "edge": edge, "retry": retry, "reason": reason,
                  "order_free": order_free, "queue_used": slot.queue_used,
                  "lost_port": slot.lost_port}
        record.update(details)
        self.decisions.append(record)

    def _route(self, request_opcode, block, windows):
        window = next((w for w in windows if w.enabled and block & w.mask == w.base & w.mask), None)
        if window is None:
            return "error", 0
        if window.window_class == FIRMWARE_ONLY:
            return "request", window.window_class
        if request_opcode in (READ_IO, WRITE_IO):
            return ("io", IO) if window.window_class == IO else ("error", window.window_class)
        if window.window_class == IO or request_opcode not in (READ_SHARED, READ_EXCL, UPGRADE,
                                                               WRITEBACK):
            return "error", window.window_class
        return "coherent", window.window_class

    # Retry on a CAM hit (S1), else on a lost bank port (S4)
    def _retried_for_hit_or_lost_port(self, slot, edge, hits):
        if hits:
            self._respond(slot, edge, True, "S1", entry=hits[0].index)
            return True
        if slot.lost_port:
            self._respond(slot, edge, True, "S4")
            return True
        return False

    def _cam_hits(self, block, exclude=None):
        return [entry for entry in self.pat
                if entry is not None and entry.block == block and entry.index != exclude]

    def _resolve(self, lookup, tag):
        ways = [DirectoryEntry.from_word(word) for word in lookup.ways]
        parity_error = any(not entry.parity_ok for entry in ways)
        bank_hit = next((w for w in range(WAYS) if ways[w].state != STATE_I and ways[w].tag == tag),
                        None)
        bank_free = next((w for w in range(WAYS) if ways[w].state == STATE_I), None)
        view = list(ways)
        for update in self.bank_updates[lookup.bank][lookup.written:]:
            if update.set == lookup.set:
                view[update.way] = DirectoryEntry.from_word(update.word)
        hit = next((w for w in range(WAYS) if view[w].state != STATE_I and view[w].tag == tag), None)
        if hit is not None:
            return "hit", hit, view, parity_error
        if bank_hit is None and bank_free is not None and view[bank_free].state == STATE_I:
            return "free", bank_free, view, parity_error
        free = next((w for w in range(WAYS) if view[w].state == STATE_I), None)
        if free is not None:
            return "free", free, view, parity_error
        # the bank's chosen way, whose entry is the only one that X3 holds besides the forwarded ways
        if bank_hit is not None:
            victim = bank_hit
        elif bank_free is not None:
            victim = bank_free
        else:
            victim = tag & 3
        return "full", victim, view, parity_error

    def _allocate(self, block, kind, edge, free, **fields):
        # take only an entry that was free before this edge, not one retired at it
        index = free[0]
        entry = PatEntry(index, block, kind, ready_edge=edge, allocated_edge=edge, **fields)
        self.pat[index] = entry
        return entry

    def _decide(self, slot, edge, free_at_start):
        if slot.action is not None:
            if slot.request is not None:
                self._respond(slot, edge, True, "S2")
            self._decide_action(slot, edge, free_at_start)
            return
        request = slot.request
        if request is None:
            return
        writeback = request.opcode == WRITEBACK

        # take the guard's retry first, which has no effect
        if slot.guarded:
            self._respond(slot, edge, True, "credit_guard", writeback=writeback, guard=slot.guarded)
            return

        # request lane parity; a writeback hands the entry that waits for its data to firmware
        if not request.parity_ok:
            if not writeback:
                if self._retried_for_hit_or_lost_port(slot, edge, self._cam_hits(request.block)):
                    return
                if self.command_free < 16:
                    self._respond(slot, edge, True, "S6")
                    return
            self._count(REGISTER_REQUEST_PARITY_COUNT, ERROR_REQUEST_PARITY)
            waiting = [entry for entry in self._cam_hits(request.block)
                       if entry.data_node is not None and not entry.data_received] if writeback else []
            if waiting:
                entry = waiting[0]
                self._hand_to_firmware(entry, edge)
                self._write_command(Command(COMMAND_PARITY, entry=entry.index, has_entry=True,
                                            raw=request.word))
                self._respond(slot, edge, False, "parity_handoff", entry=entry.index)
                return
            freed = self._parity_writeback_update(slot, request) if writeback else None
            if freed is not None:
                way, state = freed
                self._write_command(Command(COMMAND_PARITY, raw=request.word, freed_way=way,
                                            freed_state=state))
                self._respond(slot, edge, False, "parity_written_back")
                return
            self._write_command(Command(COMMAND_PARITY, raw=request.word))
            self._respond(slot, edge, False, "parity")
            return

        route, window_class = self._route(request.opcode, request.block, slot.windows)
        hits = self._cam_hits(request.block)
        if writeback:
            self._decide_writeback(slot, edge, route, window_class, hits)
            return
        if self._retried_for_hit_or_lost_port(slot, edge, hits):
            return

        outcome = None
        if route == "coherent":
            outcome = self._resolve(slot.lookup, tag_of(request.block))
        needs_firmware = route in ("request", "error") or \
            (outcome is not None and (outcome[3] or outcome[0] == "full"))
        if needs_firmware and self.command_free < 16:
            self._respond(slot, edge, True, "S6")
            return
        if len(free_at_start) <= 2:
            self._respond(slot, edge, True, "S5")
            return

        entry = self._allocate(request.block, route, edge, free_at_start, opcode=request.opcode,
                               requester=request.source, tid=request.tid, window_class=window_class)
        reason = self._perform(entry, route, outcome, edge)
        self._respond(slot, edge, False, reason, entry=entry.index)

    def _perform(self, entry, route, outcome, edge):
        if route == "io":
            kind = IO_READ if entry.opcode == READ_IO else IO_WRITE
            entry.kind = "io"
            entry.final = Message(kind, entry.requester, entry.requester, entry.tid, entry.index,
                                  entry.block, entry.window_class)
            return "io"
        if route in ("request", "error"):
            if route == "error":
                self._count(REGISTER_NO_WINDOW_COUNT, ERROR_NO_WINDOW)
            self._firmware_command(entry, COMMAND_REQUEST if route == "request" else COMMAND_ERROR)
            return route
        result, way, view, parity_error = outcome
        if parity_error:
            self._count(REGISTER_DIRECTORY_PARITY_COUNT, ERROR_DIRECTORY_PARITY)
            self._firmware_command(entry, COMMAND_DIR_PARITY)
            return "dir_parity"
        if result == "full":
            victim = view[way]
            self._firmware_command(entry, COMMAND_SET_FULL, victim_tag=victim.tag,
                                   victim_state=victim.state, victim_way=way)
            return "set_full"
        self._coherent(entry, result, way, view[way], edge)
        return "fast"

    def _firmware_command(self, entry, kind, **victim):
        entry.kind = "firmware"
        entry.waiting_firmware = True
        entry.command_sequence = len(self.command_queue) % 128
        self._write_command(Command(kind, entry=entry.index, has_entry=True, block=entry.block,
                                    opcode=entry.opcode, source=entry.requester, tid=entry.tid,
                                    window_class=entry.window_class, **victim))

    def _hand_to_firmware(self, entry, edge):
        entry.waiting_firmware = True
        entry.command_sequence = len(self.command_queue) % 128
        entry.data_node = None
        if entry.final is not None:
            entry.handed_final = entry.final
            entry.final = None
        entry.ready_edge = edge

    def _message(self, entry, kind, destination, from_memory=1):
        return Message(kind, destination, entry.requester, entry.tid, entry.index, entry.block,
                       entry.window_class, from_memory=from_memory)

    def _coherent(self, entry, result, way, before, edge):
        entry.kind = "coherent"
        requester = entry.requester
        tag = tag_of(entry.block)
        opcode = entry.opcode
        bank, set_index = bank_of(entry.block), set_of(entry.block)
        exclusive = opcode in (READ_EXCL, UPGRADE)
        owner = lowest_bit(before.sharers) if before.state in (STATE_E, STATE_M) else None
        if result == "free" or (before.state in (STATE_E, STATE_M) and owner is None):
            grant = GRANT_M if exclusive else GRANT_E
            after = DirectoryEntry(tag, STATE_M if exclusive else STATE_E, 1 << requester)
        elif before.state == STATE_S:
            entry.holders = before.sharers
            if exclusive:
                for node in nodes_of(before.sharers):
                    if node != requester:
                        entry.snoops.append(self._message(entry, INVALIDATE, node))
                        entry.acks_pending.add(node)
                grant = GRANT_M
                after = DirectoryEntry(tag, STATE_M, 1 << requester)
            else:
                grant = GRANT_S
                after = DirectoryEntry(tag, STATE_S, before.sharers | 1 << requester)
        elif owner == requester:
            entry.holders = before.sharers
            grant = GRANT_M if exclusive else GRANT_E
            after = DirectoryEntry(tag, STATE_M if exclusive else before.state, before.sharers)
        else:
            entry.holders = before.sharers
            entry.data_node = owner
            entry.acks_pending.add(owner)
            if exclusive:
                entry.snoops.append(self._message(entry, SNOOP_INV, owner))
                grant = GRANT_M
                after = DirectoryEntry(tag, STATE_M, 1 << requester)
            else:
                entry.snoops.append(self._message(entry, SNOOP_SHARED, owner))
                grant = GRANT_S
                after = DirectoryEntry(tag, STATE_S, 1 << owner | 1 << requester)
        entry.final = self._message(entry, grant, requester)
        if result == "free" or not after.same(before):
            self._issue_update(bank, set_index, way, after)

    def _decide_writeback(self, slot, edge, route, window_class, hits):
        request = slot.request
        entry = hits[0] if hits else None
        signals = {"writeback": True, "cam_hit": entry is not None,
                   "firmware_eviction": bool(entry and entry.firmware_eviction),
                   "directory_hit": False,
                   "sharer_bit": bool(entry and entry.holders >> request.source & 1)}
        if route in ("request", "error"):
            if route == "error":
                self._count(REGISTER_NO_WINDOW_COUNT, ERROR_NO_WINDOW)
            self._write_command(Command(COMMAND_REQUEST if route == "request" else COMMAND_ERROR,
                                        block=request.block, opcode=request.opcode,
                                        source=request.source, tid=request.tid,
                                        window_class=window_class))
            self._respond(slot, edge, False, route, **signals)
            return
        result, way, view, parity_error = self._resolve(slot.lookup, tag_of(request.block))
        signals["directory_hit"] = result == "hit"

        # Late writeback rule: a firmware eviction that does not hold the source retries the writeback.
        # An eviction that the model has retired counts until the RTL's own retirement edge.
        # An ended eviction's directory way is already written in the model, so its holders stand in.
        if entry is not None:
            eviction, holder = entry, signals["sharer_bit"]
        else:
            eviction = self._ending_eviction(request.block)
            holder = eviction is not None and eviction.holders >> request.source & 1
        if eviction is not None and self.late_writeback_rule and eviction.firmware_eviction and not holder:
            signals.update(cam_hit=True, firmware_eviction=True)
            self._respond(slot, edge, True, "eviction_non_holder", entry=eviction.index, **signals)
            return
        if entry is not None:
            if entry.data_node == request.source and not entry.data_received:
                entry.data_received = True
                self._check_done(entry, edge)
                self._respond(slot, edge, False, "joined", entry=entry.index, **signals)
            else:
                self._respond(slot, edge, False, "busy", entry=entry.index, **signals)
            return
        if parity_error:
            self._count(REGISTER_DIRECTORY_PARITY_COUNT, ERROR_DIRECTORY_PARITY)
            self._write_command(Command(COMMAND_DIR_PARITY, block=request.block,
                                        opcode=request.opcode, source=request.source,
                                        tid=request.tid, window_class=window_class))
            self._respond(slot, edge, False, "dir_parity", **signals)
            return
        before = view[way]
        if result == "hit" and before.state in (STATE_E, STATE_M) and \
                lowest_bit(before.sharers) == request.source:
            self._issue_update(slot.lookup.bank, slot.lookup.set, way,
                               DirectoryEntry(before.tag, STATE_I, 0))
            self._respond(slot, edge, False, "written_back", **signals)
            return
        self._respond(slot, edge, False, "unchanged", **signals)

    def _parity_writeback_update(self, slot, request):
        # With lanes 0 to 2 right, the owner's writeback frees its way as a correct one does
        if not all(lane_parity_ok(request.word, lane) for lane in DECODED_LANES):
            return None
        route, _ = self._route(request.opcode, request.block, slot.windows)
        if route != "coherent" or self._cam_hits(request.block):
            return None
        result, way, view, parity_error = self._resolve(slot.lookup, tag_of(request.block))
        if parity_error or result != "hit":
            return None
        before = view[way]
        if before.state not in (STATE_E, STATE_M) or lowest_bit(before.sharers) != request.source:
            return None
        self._issue_update(slot.lookup.bank, slot.lookup.set, way, DirectoryEntry(before.tag, STATE_I, 0))
        return way, before.state

    def _action_retry(self, slot, reason, edge):
        action = slot.action
        action.wait = 0
        self.pending_action = action
        self._record(slot, edge, True, "action_" + reason, action=action.reply.kind)

    def _decide_action(self, slot, edge, free_at_start):
        action = slot.action
        reply = action.reply
        self.action_in_flight = False
        if slot.guarded:
            self._action_retry(slot, "credit_guard", edge)
            return
        if reply.kind == REPLY_DIR_WRITE:
            entry = DirectoryEntry.from_word(reply.directory)
            self._issue_update(bank_of(reply.block), set_of(reply.block), reply.way,
                               DirectoryEntry(entry.tag, entry.state, entry.sharers))
            self._record(slot, edge, False, "dir_write", action=reply.kind)
            return

        block = slot.action_block
        own = reply.entry if reply.kind == REPLY_REPLAY else None
        if self._cam_hits(block, exclude=own):
            self._action_retry(slot, "S1", edge)
            return
        if slot.lost_port:
            self._action_retry(slot, "S4", edge)
            return

        if reply.kind == REPLY_REPLAY:
            entry = self.pat[reply.entry]
            route, window_class = self._route(entry.opcode, block, slot.windows)
            outcome = self._resolve(slot.lookup, tag_of(block)) if route == "coherent" else None
            needs_firmware = route in ("request", "error") or \
                (outcome is not None and (outcome[3] or outcome[0] == "full"))
            if needs_firmware and self.command_free < 16:
                self._action_retry(slot, "S6", edge)
                return
            entry.waiting_firmware = False
            entry.window_class = window_class
            entry.ready_edge = edge
            reason = self._perform(entry, route, outcome, edge)
            self._record(slot, edge, False, "replay_" + reason, action=reply.kind,
                          entry=entry.index)
            return

        # eviction
        result, way, view, parity_error = self._resolve(slot.lookup, tag_of(block))
        route, window_class = self._route(READ_SHARED, block, slot.windows)
        if parity_error:
            if self.command_free < 16:
                self._action_retry(slot, "S6", edge)
                return
            self._count(REGISTER_DIRECTORY_PARITY_COUNT, ERROR_DIRECTORY_PARITY)
            self._write_command(Command(COMMAND_DIR_PARITY, block=block,
                                        window_class=window_class))
            self._record(slot, edge, False, "evict_dir_parity", action=reply.kind)
            return
        if result != "hit":
            self._record(slot, edge, False, "evict_miss", action=reply.kind)
            return
        if not free_at_start:
            self._action_retry(slot, "S5", edge)
            return
        before = view[way]
        self._issue_update(bank_of(block), set_of(block), way, DirectoryEntry(before.tag, STATE_I, 0))
        if before.sharers == 0:
            self._record(slot, edge, False, "evict_empty", action=reply.kind)
            return
        entry = self._allocate(block, "evict", edge, free_at_start, window_class=window_class,
                               holders=before.sharers, firmware_eviction=True)
        if before.state in (STATE_E, STATE_M):
            owner = lowest_bit(before.sharers)
            entry.snoops.append(self._message(entry, SNOOP_INV, owner))
            entry.acks_pending.add(owner)
            entry.data_node = owner
        else:
            for node in nodes_of(before.sharers):
                entry.snoops.append(self._message(entry, INVALIDATE, node))
                entry.acks_pending.add(node)
        self._record(slot, edge, False, "evict", action=reply.kind, entry=entry.index)


# Scenario files

def _number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def scenario_request(spec):
    opcode = spec["op"]
    opcode = OPCODES[opcode] if opcode in OPCODES else _number(opcode)
    return make_request(opcode, _number(spec["address"]), spec.get("source", 0),
                        spec.get("tid", 0), _number(spec.get("attributes", 0)),
                        tuple(spec.get("bad_lanes", ())))


def scenario_reply(spec):
    kind = REPLY_TYPES[spec["type"]]
    block = _number(spec.get("address", 0)) >> 6
    directory = 0
    if "directory" in spec:
        entry = spec["directory"]
        sharers = sum(1 << node for node in entry.get("sharers", []))
        directory = DirectoryEntry(_number(entry.get("tag", 0)), STATES[entry["state"]],
                                   sharers).word & ((1 << 63) - 1)
    grant = spec.get("grant", 0)
    grant = {"GRANT_S": GRANT_S, "GRANT_E": GRANT_E, "GRANT_M": GRANT_M,
             "FW_DONE": FW_DONE}.get(grant, grant)
    return Reply(kind, spec.get("ack"), spec.get("entry", 0), block, spec.get("way", 0),
                 directory, grant, spec.get("status", 0), spec.get("command", 0))


def run_scenario(scenario):
    model = SkagwayPE(pat_depth=scenario.get("pat_depth", 32),
                      late_writeback_rule=scenario.get("late_writeback_rule", True),
                      credit_guard=scenario.get("credit_guard"))
    model.run_until_ready()
    for window in scenario.get("windows", []):
        model.program_window(window["index"], _number(window.get("base", 0)),
                             _number(window.get("mask", 0)), window["class"],
                             window.get("enable", True))
    for preload in scenario.get("preload", []):
        sharers = sum(1 << node for node in preload.get("sharers", []))
        block = _number(preload["address"]) >> 6
        model.preload_directory(bank_of(block), set_of(block), preload["way"], tag_of(block),
                                STATES[preload["state"]], sharers)
    if scenario.get("sync", True):
        model.sync_firmware()
    model.run(4)

    start = model.edge
    events = {}
    for event in scenario.get("events", []):
        events.setdefault(event["cycle"], []).append(event)
    offered = deque()
    sn_ready = True
    for cycle in range(scenario["cycles"]):
        for event in events.get(cycle, []):
            if "request" in event:
                offered.append(scenario_request(event["request"]))
            if "ack" in event:
                ack = event["ack"]
                model.acknowledge(ack["entry"], ack["node"], ack.get("data", False))
            if "reply" in event:
                model.firmware_reply(scenario_reply(event["reply"]))
            if "sn_ready" in event:
                sn_ready = event["sn_ready"]
            if event.get("read_commands"):
                model.read_commands()
        request = offered[0] if offered and model.may_present() else None
        if model.step(request, sn_ready=sn_ready):
            offered.popleft()
    model.scenario_start = start
    return model


def load_scenario(path):
    with open(path) as handle:
        return json.load(handle)
