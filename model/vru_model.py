# ----------------------------------------------------------------------------
# vru_model.py    Transaction-level reference model of the VRU
# ----------------------------------------------------------------------------
"""Reference model of the voter and resync unit at transaction level.

The caller gives the accepted retirements of each cycle, interval length
writes and core-domain resets, and calls decide() once the records of the
cycles before a decision have been given.  Each failed vote returns the
restore commands of every port in order.

Cycles are not modelled: vote latency, stalls, recovery cycle counts, the
restart wait, ready and the APB side are left to the caller.  A recovery cut
short on its bound is ended by abort(), which leaves the strike count as it
is.  An aborted minority resync is followed by a full rollback, whose
commands depend on how far the resync had gone, so they are not predicted
and resynchronise() rebuilds the state from the commands seen.  An aborted
full rollback raises the reset request.

The unit keeps the clear-on-read flag of an escalated rollback, which
access() and complete() read and clear as a STATUS read does.  A minority
resync drops the reference majority's newest record from core b only when
b's open interval holds as many records.  A core b that leads walks back
over its records beyond the reference's newest, and over that record too
when it is dropped, and then holds the reference's log state.  A core that
logged nothing in the closed interval votes the start PC of the next core
in rotation that did, unless it stands at a known PC or a core next in
rotation went on from the checkpoint in its open interval alone.

When the reference has no entry since the checkpoint, its newest record is
the one just below the checkpoint, and it is dropped as the last entry of C
would be.  Each recovery that does not restart after a kept record leaves
the restart point as every core's newest record.  Reset leaves the cores'
reset PC as that restart point, so a first two-to-one vote is always a
minority resync.  Only failed votes are strikes, and the reset request is
raised by a third one or by the abort of a full rollback.

A full rollback with two idle cores, which have no entry since the
checkpoint, restarts after their newest record, or executes that record
again with its register's old value when it is not sequential.  Otherwise
a core with an empty C votes the start PC of its open interval, or, when
idle, the PC after a sequential newest record.  The rollback after an abort
of a resync that executed an agreed record again restarts at that record.

Respin (a) is taken when named in respin.  An I/O store is then accepted
only once every record ahead of it is agreed, and the caller gives its
close, which happens while the store is held, with close_held().
"""

import copy
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF
CRC_POLY = 0x1EDC6F41
CRC_INIT = 0xFFFFFFFF
RECORD_BITS = 170
LOG_DEPTH = 256
RESET_PC = 0x00001000
CORES = (0, 1, 2)

TYPE_NONE = 0
TYPE_REGISTER = 1
TYPE_STORE = 2
TYPE_IO_STORE = 3

OP_IDLE = 0
OP_REGISTER = 1
OP_MEMORY = 2
OP_SET_PC = 3

UNANIMOUS = "unanimous"
TWO_AGREE = "two agree"
ALL_DIFFER = "all differ"

ACTION_NONE = "none"
ACTION_MINORITY = "minority resync"
ACTION_FULL = "full rollback"
ACTION_RESET = "reset request"


class SequenceError(Exception):
    """The sequence of events breaks a rule that the unit itself enforces."""


class ModelGap(Exception):
    """The rules give no single answer for this case."""


# ----------------------------------------------------------------------------
# CRC-32C, MSB first, not reflected
# ----------------------------------------------------------------------------

def crc_bits(crc, value, width):
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> position)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC_POLY
    return crc


def _byte_table():
    table = []
    for byte in range(256):
        table.append(crc_bits(0, byte, 8))
    return table


CRC_TABLE = _byte_table()


def crc_bytes(crc, value, width):
    # Bits ahead of the first whole byte go through the bit loop.
    head = width % 8
    if head:
        crc = crc_bits(crc, value >> (width - head), head)
    for shift in range(width - head - 8, -1, -8):
        byte = (value >> shift) & 0xFF
        crc = ((crc << 8) & MASK32) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ----------------------------------------------------------------------------
# Records and commands
# ----------------------------------------------------------------------------

class Record:
    __slots__ = ("pc", "rd", "result", "st_addr", "st_data", "st_mask", "old", "io")

    def __init__(self, pc, rd, result, st_addr=0, st_data=0, st_mask=0, old=0, io=0):
        self.pc = pc & MASK32
        self.rd = rd & 0x1F
        self.result = result & MASK32
        self.st_addr = st_addr & MASK32
        self.st_data = st_data & MASK32
        self.st_mask = st_mask & 0xF
        self.old = old & MASK32
        self.io = io & 1

    @property
    def kind(self):
        if self.io:
            return TYPE_IO_STORE
        if self.st_mask != 0:
            return TYPE_STORE
        if self.rd != 0:
            return TYPE_REGISTER
        return TYPE_NONE

    def vector(self):
        value = self.pc
        value = (value << 32) | self.result
        value = (value << 5) | self.rd
        value = (value << 32) | self.st_addr
        value = (value << 32) | self.st_data
        value = (value << 4) | self.st_mask
        value = (value << 32) | self.old
        value = (value << 1) | self.io
        return value

    def __repr__(self):
        return ("Record(pc=%08x rd=%d result=%08x st_addr=%08x st_data=%08x "
                "st_mask=%x old=%08x io=%d)" % (self.pc, self.rd, self.result, self.st_addr,
                                               self.st_data, self.st_mask, self.old, self.io))


def byte_lanes(mask):
    lanes = 0
    for byte in range(4):
        if (mask >> byte) & 1:
            lanes |= 0xFF << (8 * byte)
    return lanes


class LogEntry:
    __slots__ = ("word_address", "word_old", "word_new", "pc")

    def __init__(self, word_address=0, word_old=0, word_new=0, pc=0):
        self.word_address = word_address
        self.word_old = word_old
        self.word_new = word_new
        self.pc = pc

    @classmethod
    def from_record(cls, record):
        kind = record.kind
        if kind in (TYPE_STORE, TYPE_IO_STORE):
            lanes = byte_lanes(record.st_mask)
            merged = (record.old & ~lanes & MASK32) | (record.st_data & lanes)
            return cls((kind << 30) | (record.st_addr >> 2), record.old, merged, record.pc)
        if kind == TYPE_REGISTER:
            return cls((kind << 30) | record.rd, record.old, record.result, record.pc)
        return cls(0, 0, 0, record.pc)

    @property
    def kind(self):
        return self.word_address >> 30

    @property
    def target(self):
        return self.word_address & 0x3FFFFFFF

    def words(self):
        return (self.word_address, self.word_old, self.word_new)


class Command:
    __slots__ = ("op", "addr", "data", "mask")

    def __init__(self, op, addr, data, mask):
        self.op = op
        self.addr = addr & MASK32
        self.data = data & MASK32
        self.mask = mask & 0xF

    def __eq__(self, other):
        return (self.op, self.addr, self.data, self.mask) == (other.op, other.addr, other.data, other.mask)

    def __repr__(self):
        names = {OP_REGISTER: "reg", OP_MEMORY: "mem", OP_SET_PC: "pc"}
        return "%s op=%d addr=%08x data=%08x mask=%x" % (
            names.get(self.op, "?"), self.op, self.addr, self.data, self.mask)


def register_write(rd, value):
    return Command(OP_REGISTER, rd, value, 0xF)


def memory_write(word_address, value):
    return Command(OP_MEMORY, word_address << 2, value, 0xF)


def set_pc(pc):
    return Command(OP_SET_PC, pc, 0, 0)


def undo_command(entry):
    if entry.kind == TYPE_REGISTER:
        return register_write(entry.target, entry.word_old)
    if entry.kind == TYPE_STORE:
        return memory_write(entry.target, entry.word_old)
    return None


def majority(first, second, third):
    return (first & second) | (first & third) | (second & third)


def kept_at_resync(record):
    # A register record whose result is not its PC + 4 cannot be a jump, so
    # it is kept rather than repeated, which would repeat a device load or a
    # CSR swap.
    if record.kind in (TYPE_STORE, TYPE_IO_STORE):
        return True
    return record.kind == TYPE_REGISTER and record.result != (record.pc + 4) & MASK32


class Newest:
    """Newest-record registers of one core."""

    __slots__ = ("pc", "kind", "rd", "old", "sequential")

    def __init__(self, pc, kind, rd, old, sequential):
        self.pc = pc & MASK32
        self.kind = kind
        self.rd = rd
        self.old = old
        self.sequential = sequential

    @classmethod
    def from_record(cls, record):
        return cls(record.pc, record.kind, record.rd, record.old, kept_at_resync(record))

    @classmethod
    def restart_point(cls, pc):
        return cls(pc - 4, TYPE_NONE, 0, 0, True)

    def fields(self):
        return (self.pc, self.kind, self.rd, self.old, self.sequential)

    def __repr__(self):
        return "Newest(pc=%08x type=%d rd=%d old=%08x sequential=%d)" % (
            self.pc, self.kind, self.rd, self.old, self.sequential)


# ----------------------------------------------------------------------------
# One core's lane
# ----------------------------------------------------------------------------

class Lane:
    def __init__(self, depth, reset_pc=RESET_PC):
        self.depth = depth
        self.log = [LogEntry() for _ in range(depth)]
        self.checkpoint = 0
        self.closed_count = 0
        self.open_count = 0
        self.shadow = [0] * 32
        self.crc = CRC_INIT
        self.crc_prev = CRC_INIT
        self.signature = None
        self.start_pc_closed = None
        self.start_pc_open = None
        self.last = Newest.restart_point(reset_pc)

    @property
    def head(self):
        return (self.checkpoint + self.closed_count + self.open_count) % self.depth

    @property
    def occupancy(self):
        return self.closed_count + self.open_count

    def entries(self):
        """Log indices from the checkpoint to the newest entry."""
        return [(self.checkpoint + offset) % self.depth for offset in range(self.occupancy)]

    def append(self, record):
        if self.occupancy >= self.depth:
            raise SequenceError("log overflow")
        self.log[self.head] = LogEntry.from_record(record)
        if self.open_count == 0:
            step = 4 if record.kind == TYPE_IO_STORE else 0
            self.start_pc_open = (record.pc + step) & MASK32
        self.open_count += 1
        if record.kind == TYPE_REGISTER:
            self.shadow[record.rd] = record.result
        self.crc_prev = self.crc
        self.crc = crc_bytes(self.crc, record.vector(), RECORD_BITS)
        self.last = Newest.from_record(record)

    def close(self):
        self.signature = self.crc
        self.closed_count = self.open_count
        self.open_count = 0
        self.start_pc_closed = self.start_pc_open
        self.start_pc_open = None
        self.crc = CRC_INIT
        self.crc_prev = CRC_INIT

    def agree(self):
        self.checkpoint = (self.checkpoint + self.closed_count) % self.depth
        self.closed_count = 0
        self.start_pc_closed = None
        self.signature = None

    def drop_newest(self):
        # With no entry since the checkpoint the newest record is the one
        # below it, and the checkpoint moves back onto it.
        if self.occupancy == 0:
            self.checkpoint = (self.checkpoint - 1) % self.depth
        elif self.open_count > 0:
            self.open_count -= 1
            self.crc = self.crc_prev
            if self.open_count == 0:
                self.start_pc_open = None
        elif self.closed_count > 0:
            self.closed_count -= 1
            self.crc = CRC_INIT
            self.crc_prev = CRC_INIT
            if self.closed_count == 0:
                self.start_pc_closed = None

    def empty(self):
        self.closed_count = 0
        self.open_count = 0
        self.crc = CRC_INIT
        self.crc_prev = CRC_INIT
        self.signature = None
        self.start_pc_closed = None
        self.start_pc_open = None

    def write_shadow(self, rd, value):
        if rd != 0:
            self.shadow[rd] = value & MASK32

    def snapshot(self):
        return {
            "checkpoint": self.checkpoint,
            "head": self.head,
            "closed_count": self.closed_count,
            "open_count": self.open_count,
            "crc": self.crc,
            "crc_prev": self.crc_prev,
            "start_pc_closed": self.start_pc_closed,
            "start_pc_open": self.start_pc_open,
            "shadow": list(self.shadow),
            "log": [self.log[index].words() for index in self.entries()],
            "last": self.last.fields(),
        }


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

class Close:
    def __init__(self, kind, counts, signatures, cycle):
        self.kind = kind
        self.counts = counts
        self.signatures = signatures
        self.cycle = cycle

    def __repr__(self):
        return "Close(%s counts=%s signatures=%s)" % (
            self.kind, self.counts, " ".join("%08x" % value for value in self.signatures))


class Decision:
    def __init__(self, signatures, outcome, strikes, action):
        self.signatures = signatures
        self.outcome = outcome
        self.strikes = strikes
        self.action = action
        self.minority = None
        self.majority = None
        self.restart_pc = None
        self.dropped_newest = False
        self.commands = {core: [] for core in CORES}
        self.cases = []
        self.bound = 0
        self.predicted = True
        self.close = None

    def __repr__(self):
        text = "Decision(%s strikes=%d action=%s signatures=%s" % (
            self.outcome, self.strikes, self.action,
            " ".join("%08x" % value for value in self.signatures))
        if self.minority is not None:
            text += " minority=%d majority=%d,%d" % (self.minority, self.majority[0], self.majority[1])
        if self.restart_pc is not None:
            text += " restart=%08x" % self.restart_pc
        if self.cases:
            text += " cases: " + "; ".join(self.cases)
        return text + ")"


# ----------------------------------------------------------------------------
# The unit
# ----------------------------------------------------------------------------

RESPIN_CHANGES = ("a",)


class VoterResyncUnit:
    def __init__(self, depth=LOG_DEPTH, length_latch="first", respin=(), reset_pc=RESET_PC):
        if length_latch not in ("close", "first"):
            raise ValueError("length_latch must be close or first")
        unknown = set(respin) - set(RESPIN_CHANGES)
        if unknown:
            raise ValueError("unknown respin change %s" % ",".join(sorted(unknown)))
        self.depth = depth
        self.length_latch = length_latch
        self.respin = frozenset(respin)
        self.reset_pc = reset_pc & MASK32
        self.reset()

    def reset(self):
        self.lanes = [Lane(self.depth, self.reset_pc) for _ in CORES]
        self.interval_register = self.depth // 2
        self.length = self.interval_register
        self.vote_pending = False
        self.pending_close = None
        self.strikes = 0
        self.reset_request = False
        self.recovery_snapshot = None
        self.recovery_action = None
        self.redo_restart = None
        self.flag = False
        self.flag_reported = False

    def write_interval(self, value):
        self.interval_register = max(16, min(self.depth // 2, value & 0xFFFF))

    # ------------------------------------------------------------------------
    # Retirement
    # ------------------------------------------------------------------------

    def interval_empty(self):
        return all(lane.open_count == 0 for lane in self.lanes)

    def close_kind(self, records):
        """The close that these records would cause: "io", "count" or None."""
        if self.length_latch == "first" and self.interval_empty():
            return None
        for core, record in records.items():
            if record.kind == TYPE_IO_STORE and self.lanes[core].open_count != 0:
                return "io"
        for core in records:
            if self.lanes[core].open_count + 1 >= self.length:
                return "count"
        return None

    def retire(self, records, cycle=None):
        """Accept one cycle's records, a dict from core to Record.

        Returns the Close of an interval closed by this cycle, or None.
        """
        if self.reset_request:
            raise SequenceError("retirement accepted while the reset request is raised")
        if not records:
            return None

        kind = self.close_kind(records)
        if kind is not None and self.vote_pending:
            raise SequenceError("interval closed while a vote is pending")
        if "a" in self.respin:
            self._check_held(records)

        closed = None
        if kind == "io":
            closed = self._close("io", cycle)
        if self.length_latch == "first" and self.interval_empty():
            self.length = self.interval_register
        for core in sorted(records):
            self.lanes[core].append(records[core])
        if kind == "count":
            closed = self._close("count", cycle)
        return closed

    def _check_held(self, records):
        for core in sorted(records):
            if records[core].kind != TYPE_IO_STORE:
                continue
            if self.vote_pending:
                raise SequenceError("I/O store of core %d accepted while the vote of the interval ahead "
                                    "of it is pending" % core)
            if self.lanes[core].open_count != 0:
                raise SequenceError("I/O store of core %d accepted with %d records ahead of it that "
                                    "are not agreed" % (core, self.lanes[core].open_count))

    def close_held(self, cycle=None):
        """I/O close of a store that respin (a) holds: the store is not accepted."""
        if "a" not in self.respin:
            raise SequenceError("held I/O close without respin (a)")
        if self.vote_pending:
            raise SequenceError("held I/O close while a vote is pending")
        if self.interval_empty():
            raise SequenceError("held I/O close of an empty interval")
        return self._close("io", cycle)

    def _close(self, kind, cycle):
        counts = [lane.open_count for lane in self.lanes]
        for lane in self.lanes:
            lane.close()
        if self.length_latch == "close":
            self.length = self.interval_register
        self.vote_pending = True
        signatures = [lane.signature for lane in self.lanes]
        self.pending_close = Close(kind, counts, signatures, cycle)
        return self.pending_close

    # ------------------------------------------------------------------------
    # Vote
    # ------------------------------------------------------------------------

    @staticmethod
    def compare(signatures):
        equal01 = signatures[0] == signatures[1]
        equal02 = signatures[0] == signatures[2]
        equal12 = signatures[1] == signatures[2]
        if equal01 and equal02:
            return UNANIMOUS, None, None
        # The reference is the core after the minority in rotation, so that
        # every lane's shadow and log can be the source of a copy.
        if equal01:
            return TWO_AGREE, 2, (0, 1)
        if equal02:
            return TWO_AGREE, 1, (2, 0)
        if equal12:
            return TWO_AGREE, 0, (1, 2)
        return ALL_DIFFER, None, None

    def decide(self):
        """Resolve the pending vote and run its action; None if none pends."""
        if not self.vote_pending:
            return None
        signatures = [lane.signature for lane in self.lanes]
        outcome, minority, pair = self.compare(signatures)
        close = self.pending_close

        if outcome == UNANIMOUS:
            self.strikes = 0
            decision = Decision(signatures, outcome, 0, ACTION_NONE)
            for lane in self.lanes:
                lane.agree()
            self.vote_pending = False
            self.pending_close = None
            decision.close = close
            return decision

        self.strikes = min(3, self.strikes + 1)
        self.recovery_snapshot = copy.deepcopy(self.lanes)
        self.redo_restart = None
        if self.strikes == 3:
            decision = self._raise_reset_request(signatures, outcome)
        elif self.strikes == 1 and outcome == TWO_AGREE:
            decision = self._minority_resync(signatures, outcome, minority, pair)
        else:
            decision = self._full_rollback(signatures, outcome)
        self.recovery_action = decision.action
        decision.close = close
        return decision

    def _raise_reset_request(self, signatures, outcome):
        self.reset_request = True
        return Decision(signatures, outcome, self.strikes, ACTION_RESET)

    # ------------------------------------------------------------------------
    # Minority resync
    # ------------------------------------------------------------------------

    def _minority_resync(self, signatures, outcome, minority, pair):
        decision = Decision(signatures, outcome, self.strikes, ACTION_MINORITY)
        decision.minority = minority
        decision.majority = pair
        decision.bound = 2 * self.depth + 48
        reference, other = pair
        lane_minority = self.lanes[minority]
        lane_reference = self.lanes[reference]
        newest = lane_reference.last

        # Restart point. Core b drops R only when its open interval holds as
        # many records as core a's. With no entry since the checkpoint, R is
        # core a's last agreed record, just below the checkpoint.
        count_a = lane_reference.open_count
        count_b = self.lanes[other].open_count
        below = lane_reference.occupancy == 0
        dropping = ()
        if below and newest.fields() == Newest.restart_point(self.reset_pc).fields():
            decision.cases.append("core %d stands at the reset PC" % reference)
        if newest.sequential:
            decision.restart_pc = (newest.pc + 4) & MASK32
        else:
            decision.restart_pc = newest.pc
            decision.dropped_newest = True
            if below:
                decision.cases.append("core %d has no entry since the checkpoint, R below it executed again"
                                      % reference)
                self.redo_restart = decision.restart_pc
            dropping = [core for core in pair if self.lanes[core].open_count == count_a]
            for core in dropping:
                lane = self.lanes[core]
                if lane.last.kind == TYPE_REGISTER:
                    decision.commands[core].append(register_write(lane.last.rd, lane.last.old))
                    lane.write_shadow(lane.last.rd, lane.last.old)

        # Core b against core a, every count bit compared
        walk = 0
        if count_b > count_a:
            walk = count_b - count_a + (1 if decision.dropped_newest else 0)
            case = "core %d leads core %d by %d, walked back over %d record%s" % (
                other, reference, count_b - count_a, walk, "" if walk == 1 else "s")
            if decision.dropped_newest and below:
                case += " with R below the checkpoint"
            elif decision.dropped_newest and count_a == 0:
                case += " with R the last of C (DR-18)"
        elif count_b < count_a and decision.dropped_newest:
            case = "core %d lags core %d by %d" % (other, reference, count_a - count_b)
        else:
            case = None
        if case is not None and (count_b - count_a) % 4 == 0:
            case += " (DR-20)"
        if case is not None:
            decision.cases.append(case)

        # Walk back on core b, newest first and R included when R is
        # dropped, so that b ends with a's records
        if walk:
            lane = self.lanes[other]
            indices = list(reversed(lane.entries()))
            if below and decision.dropped_newest:
                indices.append((lane.checkpoint - 1) % lane.depth)
                if lane.log[indices[-1]].pc != newest.pc:
                    raise ModelGap("core %d holds no copy of R below its checkpoint" % other)
            if walk > len(indices):
                raise ModelGap("core %d walks back over %d records but holds %d"
                               % (other, walk, lane.occupancy))
            for index in indices[:walk]:
                entry = lane.log[index]
                command = undo_command(entry)
                if command is None:
                    continue
                decision.commands[other].append(command)
                if entry.kind == TYPE_REGISTER:
                    lane.write_shadow(entry.target, entry.word_old)
            lane.open_count = count_a
            if count_a == 0:
                lane.start_pc_open = None
            lane.last = lane_reference.last
            if decision.dropped_newest:
                lane.drop_newest()

        # Undo on the minority
        for index in reversed(lane_minority.entries()):
            command = undo_command(lane_minority.log[index])
            if command is not None:
                decision.commands[minority].append(command)

        for core in dropping:
            self.lanes[core].drop_newest()

        # Redo and log copy
        for index in lane_reference.entries():
            entry = lane_reference.log[index]
            if entry.kind == TYPE_STORE:
                decision.commands[minority].append(memory_write(entry.target, entry.word_new))
            lane_minority.log[index] = copy.copy(entry)

        # Register copy
        for rd in range(1, 32):
            value = lane_reference.shadow[rd]
            decision.commands[minority].append(register_write(rd, value))
            lane_minority.shadow[rd] = value

        for core in CORES:
            decision.commands[core].append(set_pc(decision.restart_pc))

        # Minority lane state from the reference
        lane_minority.checkpoint = lane_reference.checkpoint
        lane_minority.closed_count = lane_reference.closed_count
        lane_minority.open_count = lane_reference.open_count
        lane_minority.start_pc_closed = lane_reference.start_pc_closed
        lane_minority.start_pc_open = lane_reference.start_pc_open
        lane_minority.last = lane_reference.last

        # CRC of every lane from the reference
        crc = lane_reference.crc
        crc_prev = CRC_INIT if decision.dropped_newest else lane_reference.crc_prev
        for lane in self.lanes:
            lane.crc = crc
            lane.crc_prev = crc_prev

        # A dropped R is executed again from the restart point on every core
        if decision.dropped_newest:
            for lane in self.lanes:
                lane.last = Newest.restart_point(decision.restart_pc)

        for lane in self.lanes:
            lane.agree()
        self.vote_pending = False
        self.pending_close = None
        return decision

    # ------------------------------------------------------------------------
    # Full rollback
    # ------------------------------------------------------------------------

    def _restart_pc_vote(self, decision):
        # A full rollback always follows a vote that stays pending through
        # the recovery, so the oldest interval in the log is C.
        if not self.vote_pending:
            raise SequenceError("full rollback without a pending vote")
        starts = [lane.start_pc_closed for lane in self.lanes]
        filled = [lane.closed_count != 0 for lane in self.lanes]

        # A core without records in C went on from the checkpoint with the
        # first record of its open interval. An idle core stands after its
        # newest record and votes the PC after it when that is known. Any
        # other core's own start PC is stale. It votes the start PC of O of
        # the next core in rotation that went on from the checkpoint in O
        # alone, and otherwise the start PC of the next core in rotation
        # that holds records in C.
        open_only = [not filled[core] and self.lanes[core].open_count != 0 for core in CORES]
        votes = []
        for core in CORES:
            lane = self.lanes[core]
            followers = [(core + 1) % len(CORES), (core + 2) % len(CORES)]
            if filled[core]:
                source = core
            elif lane.open_count != 0:
                decision.cases.append("core %d with C empty votes the start PC of O" % core)
                votes.append(lane.start_pc_open)
                continue
            elif lane.last.sequential:
                decision.cases.append("idle core %d votes its newest PC + 4" % core)
                votes.append((lane.last.pc + 4) & MASK32)
                continue
            elif any(open_only[other] for other in followers):
                source = next(other for other in followers if open_only[other])
                decision.cases.append("start PC of idle core %d taken from the O of core %d" % (core, source))
                votes.append(self.lanes[source].start_pc_open)
                continue
            else:
                source = next((other for other in followers if filled[other]), None)
                if source is None:
                    raise ModelGap("no core holds a record in the closed interval, so the start PC "
                                   "of core %d is stale" % core)
                decision.cases.append("start PC of idle core %d taken from core %d (DR-19)" % (core, source))
            if starts[source] is None:
                raise ModelGap("core %d holds records in the closed interval but no start PC" % source)
            votes.append(starts[source])
        return majority(*votes)

    def _idle_newest(self, decision):
        """Newest record of the first of two idle cores, or None."""
        idle = [core for core in CORES if self.lanes[core].occupancy == 0]
        if len(idle) < 2:
            return None
        newest = self.lanes[idle[0]].last
        for core in idle[1:]:
            if self.lanes[core].last.fields() != newest.fields():
                raise ModelGap("idle cores %d and %d hold different newest records" % (idle[0], core))
        decision.cases.append("cores %s idle, restart from their newest record"
                              % " and ".join(str(core) for core in idle))
        return newest

    def _rollback_restart(self, decision, redo_restart=None):
        """Restart PC of a full rollback, and the record executed again."""
        if redo_restart is not None:
            decision.cases.append("after an abort of a resync that executed an agreed record again")
            return redo_restart, None
        newest = self._idle_newest(decision)
        if newest is None:
            return self._restart_pc_vote(decision), None
        if newest.sequential:
            return (newest.pc + 4) & MASK32, None
        return newest.pc, newest

    def _full_rollback(self, signatures, outcome):
        self._escalated()
        decision = Decision(signatures, outcome, self.strikes, ACTION_FULL)
        decision.bound = self.depth + 14
        decision.restart_pc, redo = self._rollback_restart(decision)

        # Undo walks
        for core in CORES:
            lane = self.lanes[core]
            for index in reversed(lane.entries()):
                entry = lane.log[index]
                command = undo_command(entry)
                if command is None:
                    continue
                decision.commands[core].append(command)
                if entry.kind == TYPE_REGISTER:
                    lane.write_shadow(entry.target, entry.word_old)

        # Register vote over the shadows, which also clears an upset core
        # register that no logged record wrote. A record executed again
        # takes its old value, which no shadow holds.
        for rd in range(1, 32):
            value = majority(*(self.lanes[core].shadow[rd] for core in CORES))
            if redo is not None and redo.kind == TYPE_REGISTER and rd == redo.rd:
                value = redo.old
            for core in CORES:
                decision.commands[core].append(register_write(rd, value))
                self.lanes[core].shadow[rd] = value

        for core in CORES:
            decision.commands[core].append(set_pc(decision.restart_pc))
            self.lanes[core].empty()
            self.lanes[core].last = Newest.restart_point(decision.restart_pc)
        self.vote_pending = False
        self.pending_close = None
        return decision

    # ------------------------------------------------------------------------
    # Recovery cut short on its bound
    # ------------------------------------------------------------------------

    def abort(self):
        """End a recovery that ran past its bound.

        The strike count stays as it is.  The state goes back to the one
        before the recovery.  After a minority resync the returned full
        rollback carries no predicted commands (predicted is False), only
        the restart PC, which the log state alone gives.  After a full
        rollback the reset request is raised.
        """
        if self.recovery_snapshot is None or self.recovery_action not in (ACTION_MINORITY, ACTION_FULL):
            raise SequenceError("abort without a recovery")
        self.lanes = copy.deepcopy(self.recovery_snapshot)
        self.vote_pending = True
        signatures = [lane.signature for lane in self.lanes]
        if self.recovery_action == ACTION_FULL:
            decision = self._raise_reset_request(signatures, "aborted")
            self.recovery_action = None
            self.vote_pending = False
            return decision
        self.recovery_action = ACTION_FULL
        self._escalated()
        decision = Decision(signatures, "aborted", self.strikes, ACTION_FULL)
        decision.bound = self.depth + 14
        decision.predicted = False
        try:
            decision.restart_pc, _ = self._rollback_restart(decision, self.redo_restart)
        except ModelGap as gap:
            decision.cases.append("restart PC not predicted: %s" % gap)
        self.redo_restart = None
        return decision

    def resynchronise(self, observed):
        """Finish an unpredicted full rollback from the commands seen.

        observed maps each core to the commands taken on its port since the
        recovery started.  Register writes land in the shadows, the logs are
        left empty as after any full rollback, and the set-PC gives every core
        its restart point.
        """
        for core in CORES:
            lane = self.lanes[core]
            for command in observed.get(core, []):
                if command.op == OP_REGISTER:
                    lane.write_shadow(command.addr & 0x1F, command.data)
                if command.op == OP_SET_PC:
                    lane.last = Newest.restart_point(command.addr)
            lane.empty()
        self.vote_pending = False
        self.pending_close = None
        self.recovery_snapshot = None
        self.recovery_action = None

    # ------------------------------------------------------------------------
    # Clear-on-read flag of an escalated rollback
    # ------------------------------------------------------------------------

    def _escalated(self):
        self.flag = True
        self.flag_reported = False

    def access(self, status_read):
        """The core side performs an access; a STATUS read returns the flag."""
        self.flag_reported = status_read and self.flag
        return self.flag if status_read else False

    def complete(self):
        """Completion indication of the access performed last."""
        if self.flag_reported:
            self.flag = False

    def snapshot(self):
        return {
            "interval_register": self.interval_register,
            "length": self.length,
            "vote_pending": self.vote_pending,
            "strikes": self.strikes,
            "reset_request": self.reset_request,
            "flag": self.flag,
            "lanes": [lane.snapshot() for lane in self.lanes],
        }


# ----------------------------------------------------------------------------
# Self-test of the CRC
# ----------------------------------------------------------------------------

# CRC-32C check value of the ASCII string 123456789 in its usual reflected
# form with final XOR.  The unit's CRC is the bit mirror of that register
# without the final XOR when each input byte is fed mirrored.
CHECK_STRING = b"123456789"
CHECK_REFLECTED = 0xE3069283
CHECK_FORWARD = 0x3EB69F38

# Record used by the self-test, with its signature from an initial register
# of all ones.  The figure was computed by the bit loop and again by a
# reflected loop (polynomial 0x82F63B78) over the mirrored vector.
TEST_RECORD = Record(pc=0x00001000, rd=5, result=0xDEADBEEF, st_addr=0x20000004,
                     st_data=0x00AB0000, st_mask=0x4, old=0x12345678, io=1)
TEST_RECORD_CRC = 0xD19E5947


def self_test():
    failures = []

    mirrored = 0
    for byte in CHECK_STRING:
        mirrored = (mirrored << 8) | bit_reverse(byte, 8)
    width = 8 * len(CHECK_STRING)
    forward_bits = crc_bits(CRC_INIT, mirrored, width)
    forward_bytes = crc_bytes(CRC_INIT, mirrored, width)
    from_reflected = bit_reverse(CHECK_REFLECTED ^ MASK32, 32)
    if not forward_bits == forward_bytes == from_reflected == CHECK_FORWARD:
        failures.append("check string: bits %08x bytes %08x from reflected %08x typed %08x"
                        % (forward_bits, forward_bytes, from_reflected, CHECK_FORWARD))

    vector = TEST_RECORD.vector()
    if vector >> (RECORD_BITS - 32) != TEST_RECORD.pc or vector & 1 != TEST_RECORD.io:
        failures.append("record vector layout")
    record_bits = crc_bits(CRC_INIT, vector, RECORD_BITS)
    record_bytes = crc_bytes(CRC_INIT, vector, RECORD_BITS)
    if not record_bits == record_bytes == TEST_RECORD_CRC:
        failures.append("test record: bits %08x bytes %08x typed %08x"
                        % (record_bits, record_bytes, TEST_RECORD_CRC))

    # Linearity over GF(2) in the state, as the two-stage hardware uses it
    zero_state = crc_bits(0, vector, RECORD_BITS)
    state_only = crc_bits(CRC_INIT, 0, RECORD_BITS)
    if zero_state ^ state_only != record_bits:
        failures.append("superposition of state and record terms")

    return failures


if __name__ == "__main__":
    problems = self_test()
    for problem in problems:
        print("CRC SELF-TEST FAIL: " + problem)
    if problems:
        sys.exit(1)
    print("CRC self-test passed")
