#!/usr/bin/env python3
# ==============================================================================
# trace_cases.py : transcripts of tests/cases for the trace checker
# ==============================================================================
# The passing transcripts are written from the reference model, and each
# failing one is a passing one with a single line changed. Run it again after
# a change of the recovery rules, then run scripts/check_trace_cases.py.

import copy, os, sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import vru_model as model

BASE = [
 (10,0x1000,1,0x11,0,0,0,0,0),
 (11,0x1004,2,0x22,0,0,0,0,0),
 (12,0x1008,0,0,0x2000,0xaa,1,0x12345600,0),
 (13,0x100c,0,0,0,0,0,0,0),
 (14,0x1010,0,0,0x40000000,1,0xf,0,1),
 (15,0x1014,1,0x12,0,0,0,0x11,0),
 (16,0x1018,4,0x444,0,0,0,0,0),
 (17,0x101c,0,0,0x2004,0xbb00,2,0,0),
 (18,0x1020,5,0x555,0,0,0,0,0),
 (19,0x1024,0,0,0,0,0,0,0),
 (20,0x1028,6,0x666,0,0,0,0,0),
 (21,0x102c,2,0x23,0,0,0,0x22,0),
 (22,0x1030,0,0,0x2008,0xccccdddd,0xf,0x0badf00d,0),
 (23,0x1034,7,0x777,0,0,0,0,0),
 (24,0x1038,8,0x88,0,0,0,0,0),
 (25,0x103c,9,0x999,0,0,0,0,0),
 (26,0x1040,0,0,0x200c,0x11000000,8,0x22334455,0),
 (27,0x1044,10,0xa,0,0,0,0,0),
 (28,0x1048,0,0,0,0,0,0,0),
 (29,0x104c,11,0xb,0,0,0,0,0),
 (30,0x1050,0,0,0x2010,0x77,1,0xffffff00,0),
 (31,0x1054,3,0x333,0,0,0,0,0),
]

def acc(cycle, core, r):
    return "TRACE ACC %d %d %08x %d %08x %08x %08x %x %08x %d" % (cycle, core, *r)

class Gen:
    def __init__(self, respin=(), interval=0x10):
        self.unit = model.VoterResyncUnit(respin=respin)
        self.lines = ["TRACE RST 0", "TRACE LEN 2 %08x" % interval]
        self.unit.write_interval(interval)
        self.decision_cycle = None
        self.decisions = []
    def retire(self, cycle, rows, cores=(0, 1, 2)):
        # rows: dict core -> tuple(pc, rd, result, st_addr, st_data, mask, old, io)
        if self.unit.vote_pending and cycle >= self.decision_cycle:
            d = self.unit.decide()
            assert d.action == model.ACTION_NONE, d
        records = {}
        for core in cores:
            r = rows[core]
            self.lines.append(acc(cycle, core, r))
            records[core] = model.Record(*r)
        close = self.unit.retire(records, cycle)
        if close is not None:
            self.decision_cycle = cycle + 4
    def decide(self):
        d = self.unit.decide()
        self.decisions.append(d)
        return d
    def commands(self, decision, start, count=None):
        """Emit the commands from cycle start, one per port per cycle; returns the set-PC cycle."""
        last = start
        for core in model.CORES:
            cycle = start
            for c in decision.commands[core][:-1]:
                self.lines.append("TRACE CMD %d %d %d %08x %08x %x" % (cycle, core, c.op, c.addr, c.data, c.mask))
                cycle += 1
            last = max(last, cycle)
        for core in model.CORES:
            c = decision.commands[core][-1]
            self.lines.append("TRACE CMD %d %d %d %08x %08x %x" % (last, core, c.op, c.addr, c.data, c.mask))
        return last

def rows_of(row, faults=None, core_rows=None):
    out = {}
    for core in model.CORES:
        r = list(row[1:])
        if faults and core in faults:
            for field, value in faults[core].items():
                r[field] = value
        out[core] = tuple(r)
    return out

# field indices within (pc, rd, result, st_addr, st_data, mask, old, io)
PC, RD, RESULT, ADDR, DATA, MASK, OLD, IO = range(8)

def program(gen, prog, faults, skip=()):
    for row in prog:
        if row[0] in skip:
            continue
        f = {core: fields for (cycle, core), fields in faults.items() if cycle == row[0]}
        gen.retire(row[0], rows_of(row, f))

def write(name, title, expect, lines, options=""):
    with open(os.path.join(ROOT, "tests", "cases", name), "w") as handle:
        handle.write("# %s\n# expect: %s\n" % (title, expect))
        if options:
            handle.write("# options: %s\n" % options)
        handle.write("# Written by scripts/trace_cases.py from the reference model\n")
        handle.write("\n".join(lines) + "\n")

def restart_rows(gen, cycle, pc, cores=(0, 1, 2), rd=12, result=0xc):
    gen.retire(cycle, {k: (pc, rd, result, 0, 0, 0, 0, 0) for k in model.CORES}, cores)

# ---------------------------------------------------------------------------
# Minority resync, newest record kept (result differs from PC + 4)
def minority(prog=BASE, faults=None):
    gen = Gen()
    program(gen, prog, faults or {(20, 2): {RESULT: 0xe66}})
    d = gen.decide()
    setpc = gen.commands(d, gen.decision_cycle + 3)
    return gen, d, setpc

gen, d, setpc = minority()
assert not d.dropped_newest and d.restart_pc == 0x1058, d
restart_rows(gen, setpc + 4, d.restart_pc)
restart_rows(gen, setpc + 5, d.restart_pc + 4, rd=13, result=0xd)
base_lines = list(gen.lines)
write("trace_minority_resync.txt", "Minority resync after a corrupted result on core 2, newest record kept", "pass", base_lines)

def mutate(lines, old, new):
    out = list(lines)
    i = out.index(old)
    if new is None:
        del out[i]
    elif isinstance(new, list):
        out[i:i+1] = new
    else:
        out[i] = new
    return out

cmd = [l for l in base_lines if l.startswith("TRACE CMD")]
# bad undo value: an undo memory write on port 2
undo_mem = [l for l in cmd if l.split()[3] == "2" and l.split()[4] == "2"][2]
w = undo_mem.split(); w[6] = "%08x" % (int(w[6], 16) ^ 3)
write("trace_bad_undo_value.txt", "Minority resync with a wrong undo value on port 2", "fail differs",
      mutate(base_lines, undo_mem, " ".join(w)))
setpcs = [l for l in cmd if l.split()[4] == "3"]
ends = base_lines[:base_lines.index(setpcs[0])]
write("trace_ends_mid_recovery.txt", "Minority resync whose transcript stops before the set-PC commands",
      "fail commands outstanding", ends)
stray = "TRACE CMD %d 1 1 00000005 00000000 f" % (setpc + 1)
write("trace_extra_command.txt", "Minority resync followed by a stray register write on port 1",
      "fail command with no recovery due", mutate(base_lines, setpcs[2], [setpcs[2], stray]))
write("trace_missing_set_pc.txt", "Minority resync without the set-PC on port 1", "fail while commands are outstanding",
      mutate(base_lines, setpcs[1], None))
garbled = [l for l in base_lines if l.startswith("TRACE ACC 16 1 ")][0]
write("trace_garbled.txt", "Retirement line with a field missing", "fail 9 fields, 10 expected",
      mutate(base_lines, garbled, garbled.rsplit(" ", 1)[0]))
# old rule: the kept register record dropped and executed again
old_rule = []
for l in base_lines:
    w = l.split()
    if l == cmd[0]:
        old_rule += ["TRACE CMD %s %d 1 00000003 00000000 f" % (w[2], k) for k in (0, 1)]
    if w[1] == "CMD" and w[4] == "3":
        w[5] = "00001054"
    if w[1] == "ACC" and int(w[2]) > setpc:
        w[4] = "%08x" % (int(w[4], 16) - 4)
    old_rule.append(" ".join(w))
write("trace_wrong_restart_pc.txt",
      "Minority resync that executes its kept newest register record again", "fail command 0 on port 0 differs",
      old_rule)

# ---------------------------------------------------------------------------
# Minority resync, newest record a jump (result equals PC + 4), dropped
JUMP = list(BASE)
JUMP[-1] = (31, 0x1054, 1, 0x1058, 0, 0, 0, 0x12, 0)
gen, d, setpc = minority(JUMP)
assert d.dropped_newest and d.restart_pc == 0x1054, d
restart_rows(gen, setpc + 4, 0x1054, rd=1, result=0x1058)
restart_rows(gen, setpc + 5, 0x2000)
jump_lines = list(gen.lines)
write("trace_resync_drops_jump.txt", "Minority resync whose newest record is a jump, dropped and executed again",
      "pass", jump_lines)
kept = []
for l in jump_lines:
    w = l.split()
    if w[1] == "CMD" and w[4] == "1" and w[3] in ("0", "1"):
        continue
    if w[1] == "CMD" and w[4] == "3":
        w[5] = "00001058"
    kept.append(" ".join(w))
write("trace_resync_keeps_jump.txt", "Minority resync that keeps a jump and restarts after it",
      "fail command 0 on port 0 differs", kept)

# ---------------------------------------------------------------------------
# Newest record is the last of C with O empty: dropped, checkpoint moves to
# it, and a second fault rolls back to it
LAST = [r for r in BASE if r[0] <= 29]
LAST[-1] = (29, 0x104c, 11, 0x1050, 0, 0, 0, 0, 0)
gen, d, setpc = minority(LAST)
assert d.dropped_newest and d.restart_pc == 0x104c, d
snap = gen.unit.lanes[0]
assert snap.occupancy == 0, snap.occupancy
cycle = setpc + 3
pc = 0x104c
rows = []
regs = {rd: gen.unit.lanes[0].shadow[rd] for rd in range(32)}
memory = {0x2000: 0x123456aa, 0x2004: 0x0000bb00, 0x2008: 0xccccdddd, 0x200c: 0x11334455, 0x2010: 0}
for i in range(16):
    if i == 0:
        r = (0x104c, 11, 0x1050, 0, 0, 0, regs[11], 0)
    elif i % 4 == 1:
        address = 0x2000 + 4 * (i % 5)
        r = (pc, 0, 0, address, 0x100 + i, 0xf, memory[address], 0)
        memory[address] = 0x100 + i
    else:
        rd = 13 + i % 6
        r = (pc, rd, 0x300 + i, 0, 0, 0, regs[rd], 0)
        regs[rd] = 0x300 + i
    rows.append((cycle, r))
    pc = 0x2000 if i == 0 else pc + 4
    cycle += 1
for i, (c, r) in enumerate(rows):
    per = {k: r for k in model.CORES}
    if i == 9:
        per[1] = r[:2] + (r[2] ^ 0x10,) + r[3:]
    gen.retire(c, per)
d2 = gen.decide()
assert d2.action == model.ACTION_FULL and d2.restart_pc == 0x104c, d2
setpc2 = gen.commands(d2, gen.decision_cycle + 3)
restart_rows(gen, setpc2 + 4, 0x104c, rd=11, result=0x1050)
write("trace_drop_last_of_closed.txt",
      "Newest record dropped as the last of a closed interval, then a full rollback back to it",
      "pass", gen.lines)

# ---------------------------------------------------------------------------
# Full rollback after a three-way disagreement, with an upset x2 on core 1
FULL_FAULTS = {(20, 2): {RESULT: 0xe66}, (26, 1): {OLD: 0x22334454},
               (21, 1): {OLD: 0x2a, RESULT: 0x2b}}
def full():
    gen = Gen()
    program(gen, BASE, FULL_FAULTS)
    d = gen.decide()
    assert d.action == model.ACTION_FULL and d.restart_pc == 0x1014, d
    return gen, d
gen, d = full()
setpc = gen.commands(d, gen.decision_cycle + 3)
restart_rows(gen, setpc + 4, 0x1014, rd=1, result=0x12)
full_lines = list(gen.lines)
write("trace_full_rollback.txt",
      "Full rollback after a three-way disagreement, with an upset register on core 1 voted out",
      "pass", full_lines)
vote_x2 = [l for l in full_lines if l.startswith("TRACE CMD") and l.split()[3] == "1"
           and l.split()[5] == "00000002" and l.split()[6] == "00000022"][-1]
w = vote_x2.split(); w[6] = "0000002a"
write("trace_full_rollback_bad_vote.txt", "Full rollback whose register vote keeps core 1's upset x2",
      "fail differs", mutate(full_lines, vote_x2, " ".join(w)))
no_vote = []
for l in full_lines:
    w = l.split()
    if w[1] == "CMD" and int(w[2]) >= setpc - 31 and w[4] == "1" and int(w[2]) < setpc:
        continue
    if w[1] == "CMD" and w[4] == "3":
        w[2] = str(setpc - 31)
    no_vote.append(" ".join(w))
write("trace_full_rollback_no_vote.txt", "Full rollback that sets the PC without the register vote",
      "fail differs", no_vote)
repeats = []
for l in full_lines:
    w = l.split()
    if w[1] == "CMD" and w[4] == "3":
        w[5] = "00001010"
    repeats.append(" ".join(w))
write("trace_rollback_repeats_io.txt", "Full rollback that restarts on the I/O store itself",
      "fail differs", repeats)

# ---------------------------------------------------------------------------
# Minority resync cut at its bound, then an escalated full rollback
gen = Gen()
program(gen, BASE, {(20, 2): {RESULT: 0xe66}})
unit_before = copy.deepcopy(gen.unit)
d = gen.decide()
start = gen.decision_cycle + 3
for i, c in enumerate(d.commands[2][:10]):
    gen.lines.append("TRACE CMD %d 2 %d %08x %08x %x" % (start + i, c.op, c.addr, c.data, c.mask))
prefix_end = len(gen.lines)
# escalated rollback as the model would give it from the state at the decision
unit_before.strikes = 1

esc = unit_before._full_rollback([0, 0, 0], "aborted")
abort = gen.decision_cycle + d.bound + 2
setpc = gen.commands(esc, abort + 5)
restart_rows(gen, setpc + 10, 0x1014, rd=1, result=0x12)
aborted = list(gen.lines)
write("trace_aborted_resync.txt",
      "Minority resync cut at its bound by a core holding ready low, then a full rollback", "pass", aborted)
bad = aborted[prefix_end - 4]
w = bad.split(); w[5] = "%08x" % (int(w[5], 16) ^ 0x10)
write("trace_aborted_bad_prefix.txt", "Resync cut at its bound after a restore command with a wrong address",
      "fail differs", mutate(aborted, bad, " ".join(w)))

# ---------------------------------------------------------------------------
# Restart window: core 2 does not restart
gen, d, setpc = minority()
restart_rows(gen, setpc + 10, d.restart_pc, cores=(0, 1))
restart_rows(gen, setpc + 11, d.restart_pc + 4, cores=(0, 1), rd=13, result=0xd)
gen.retire(setpc + 14, {2: (d.restart_pc, 12, 0xc, 0, 0, 0, 0, 0)}, (2,))
write("trace_restart_window.txt", "Core 2 restarts late, after the restart window has run out", "pass", gen.lines)
gen, d, setpc = minority()
restart_rows(gen, setpc + 6, d.restart_pc, cores=(0, 1))
write("trace_restart_alone_early.txt", "Two cores accepted without the third inside the restart window",
      "fail all three expected together", gen.lines)
gen, d, setpc = minority()
restart_rows(gen, setpc + 1, d.restart_pc)
write("trace_restart_before_wait.txt", "Records accepted in the last cycle of a recovery",
      "fail before the restart wait", gen.lines)
# ---------------------------------------------------------------------------
# Minority resync of core 2 while core 1 is a branch ahead in O and R, the
# store at 0x1050, is kept. Core 1 walks back over the branch, which sends
# nothing, and takes core 0's count, so all three re-execute the branch and
# the next interval closes on every count at once with a unanimous vote. A
# fault on core 2 in the interval after that is a first strike again. The
# variants follow release 1.1, in which core 1 kept its own count and closed
# a record early, so that core 2's later undo walk reaches one record
# further back, and a unit that leaves core 1 its own CRC.
BRANCH = (31, 0x1054, 0, 0, 0, 0, 0, 0, 0)

def core_ahead(variant=None):
    gen = Gen()
    program(gen, BASE[:21], {(20, 2): {RESULT: 0xe66}})
    gen.retire(31, rows_of(BRANCH), cores=(1,))
    own_crc = gen.unit.lanes[1].crc
    d = gen.decide()
    assert d.action == model.ACTION_MINORITY and d.minority == 2 and d.restart_pc == 0x1054, d
    assert d.commands[1] == [model.set_pc(0x1054)], d
    assert [lane.open_count for lane in gen.unit.lanes] == [1, 1, 1]
    if variant == "own crc":
        gen.unit.lanes[1].crc = own_crc
    if variant == "release 1.1":
        gen.unit.lanes[1].open_count = 2
    setpc = gen.commands(d, gen.decision_cycle + 3)

    cycle = setpc + 4
    rows = [BRANCH[1:]]
    for i in range(1, 31):
        rows.append((0x1054 + 4 * i, 13 + i % 8, 0x500 + i, 0, 0, 0, 0x500 + i - 8 if i > 8 else 0, 0))
    faults = {20: {2: {RESULT: 0x5ff}}}
    closes = []
    for i, r in enumerate(rows):
        if gen.unit.vote_pending and cycle >= gen.decision_cycle:
            d = gen.decide()
            if d.action != model.ACTION_NONE:
                break
        per = rows_of((cycle,) + r, faults.get(i))
        close = gen.unit.pending_close
        gen.retire(cycle, per)
        if gen.unit.pending_close is not close:
            closes.append((cycle, gen.unit.pending_close.counts))
        cycle += 1
    else:
        d = gen.decide()
    assert d.action != model.ACTION_NONE, d
    setpc = gen.commands(d, gen.decision_cycle + 3)
    restart_rows(gen, setpc + 4, d.restart_pc)
    return gen, d, closes

gen, d, closes = core_ahead()
assert d.action == model.ACTION_MINORITY and d.minority == 2 and d.strikes == 1, d
assert [counts for cycle, counts in closes] == [[16, 16, 16], [16, 16, 16]], closes
write("trace_resync_core_ahead.txt",
      "Minority resync with core 1 a branch ahead, walked back to core 0's count",
      "pass", gen.lines)
gen, d, closes = core_ahead("own crc")
assert d.action == model.ACTION_FULL and closes[0][1] == [16, 16, 16], (d, closes)
write("trace_resync_core_ahead_own_crc.txt",
      "Minority resync after which core 1 keeps its own CRC and fails the next vote",
      "fail command with no recovery due", gen.lines)
gen, d, closes = core_ahead("release 1.1")
assert d.action == model.ACTION_MINORITY and closes[0][1] == [15, 16, 15], (d, closes)
write("trace_resync_core_ahead_early_close.txt",
      "Minority resync after which core 1 keeps its own count, as in release 1.1, and closes a record early",
      "fail command 16 on port 2 differs", gen.lines)

# ---------------------------------------------------------------------------
# Respin (a): the I/O store at 0x1010 is held at its close. A fault ahead of
# it gives a minority resync that drops and repeats the record at 0x100c,
# after which the store is held behind that record and leaves once its
# one-record interval is agreed.
STORE = BASE[4][1:]
gen = Gen(respin=("a",))
program(gen, [r for r in BASE if r[0] < 14], {(12, 2): {RESULT: 0x5}})
gen.unit.close_held(14)
d = gen.decide()
assert d.action == model.ACTION_MINORITY and d.dropped_newest and d.restart_pc == 0x100c, d
setpc = gen.commands(d, 14 + 4 + 3)
gen.retire(setpc + 4, rows_of((0, 0x100c, 0, 0, 0, 0, 0, 0, 0)))
gen.unit.close_held(setpc + 5)
assert gen.decide().action == model.ACTION_NONE
store_lines = len(gen.lines)
gen.retire(setpc + 9, rows_of((0,) + STORE))
for i, row in enumerate(r for r in BASE if r[0] > 14):
    gen.retire(setpc + 10 + i, rows_of(row))
held_lines = list(gen.lines)
write("trace_held_io.txt", "Respin (a): I/O store held through a minority resync and then through its own vote",
      "pass", held_lines, "--respin a")
early = list(held_lines)
for i in range(store_lines, store_lines + 3):
    w = early[i].split(); w[2] = str(setpc + 5); early[i] = " ".join(w)
write("trace_held_io_early.txt", "Respin (a): I/O store accepted in the cycle after the record ahead of it",
      "fail before its vote", early, "--respin a")

# Respin (a): an I/O store right after a count close waits for that vote
PLAIN = [r if r[0] != 14 else (14, 0x1010, 3, 0x33, 0, 0, 0, 0, 0) for r in BASE]
gen = Gen(respin=("a",))
program(gen, PLAIN[:16], {})
gen.retire(25 + 4, rows_of((0, 0x1050) + STORE[1:]))
write("trace_held_io_after_close.txt", "Respin (a): I/O store after a count close, accepted at the decision",
      "pass", gen.lines, "--respin a")
in_vote = [l.replace("TRACE ACC 29 ", "TRACE ACC 27 ") for l in gen.lines]
write("trace_held_io_in_vote.txt", "Respin (a): I/O store accepted while the vote of the count close pends",
      "fail while the vote of the interval ahead of it is pending", in_vote, "--respin a")

# ---------------------------------------------------------------------------
# STATUS reads around a full rollback
gen = Gen()
gen.lines.append("TRACE STS 20 8 0")
program(gen, BASE, FULL_FAULTS)
d = gen.decide()
setpc = gen.commands(d, gen.decision_cycle + 3)
restart_rows(gen, setpc + 4, 0x1014, rd=1, result=0x12)
flag_lines = gen.lines + ["TRACE STS %d %d 1" % (setpc + 40, setpc + 28),
                          "TRACE STS %d %d 0" % (setpc + 80, setpc + 68)]
write("trace_flag_read.txt", "The flag set by a full rollback, read as 1 once and then as 0",
      "pass", flag_lines)
lost = list(flag_lines)
lost[-2] = lost[-2][:-1] + "0"
write("trace_flag_lost.txt", "A full rollback whose flag a STATUS read returns as 0",
      "fail returned the escalated-rollback flag as 0", lost)

# ---------------------------------------------------------------------------
# Core 1 misses the cycle after the close, so its open interval lacks the
# call at 0x1054 that core 0, the reference, ends on. The call is dropped on
# cores 0 and 2 only, and core 1 keeps the register write at 0x1050. With
# records=1 core 1 presents nothing before the vote.
BEHIND = [r for r in BASE if r[0] <= 29]
WRITE = (0x1050, 6, 0x606, 0, 0, 0, 0x666, 0)
CALL = (0x1054, 1, 0x1058, 0, 0, 0, 0x12, 0)

def core_behind(records):
    gen = Gen()
    program(gen, BEHIND, {(20, 2): {RESULT: 0xe66}})
    if records == 2:
        gen.retire(30, {0: WRITE, 2: WRITE}, cores=(0, 2))
        gen.retire(31, {0: CALL, 1: WRITE, 2: CALL})
    else:
        gen.retire(30, {0: CALL, 2: CALL}, cores=(0, 2))
    d = gen.decide()
    assert d.action == model.ACTION_MINORITY and d.minority == 2 and d.dropped_newest, d
    assert d.restart_pc == 0x1054, d
    setpc = gen.commands(d, 33 + 3 if records == 2 else 32 + 3)
    restart_rows(gen, setpc + 4, 0x1054, rd=1, result=0x1058)
    restart_rows(gen, setpc + 5, 0x2000, rd=13, result=0xd)
    return gen, d, setpc

def undo_first(lines, port, undo):
    """The transcript with a register write sent first on port, the rest of
    that port's commands a cycle later."""
    first = [l for l in lines if l.startswith("TRACE CMD") and l.split()[3] == str(port)][0]
    extra = "TRACE CMD %s %d 1 %08x %08x f" % (first.split()[2], port, undo.addr, undo.data)
    out = []
    for l in lines:
        w = l.split()
        if l == first:
            out.append(extra)
            w[2] = str(int(w[2]) + 1)
        out.append(" ".join(w))
    return out

for records, name in ((2, "trace_drop_core_behind.txt"), (1, "trace_drop_core_behind_empty.txt")):
    gen, d, setpc = core_behind(records)
    assert [command.op for command in d.commands[1]] == [model.OP_SET_PC], d.commands[1]
    assert [lane.open_count for lane in gen.unit.lanes] == [records + 1] * 3
    what = "one record" if records == 2 else "its only record"
    write(name, "Core 1 behind core 0 by %s when the call is dropped, no undo on port 1" % what,
          "pass", gen.lines)
    # The base rule of release 1.1 sent core 1 the undo of its own newest record first
    newest = gen.unit.recovery_snapshot[1].last
    undo = model.register_write(newest.rd, newest.old)
    write(name.replace(".txt", "_undone.txt"),
          "The dropped call's undo sent to core 1, which is behind core 0 by %s" % what,
          "fail command 0 on port 1 differs", undo_first(gen.lines, 1, undo))

# ---------------------------------------------------------------------------
# Core 1 leads core 0 when R, a call dropped, was the last entry of C. Core 1
# presented a store and a register write after the call before the vote, so
# it walks back over both and over the call on its own port, takes core 0's
# log state, and executes the three records again with the others and with
# the same old values. The next vote is unanimous. The variants follow
# release 1.1 (core 1 drops its own newest record), release 1.1 with
# respin (c) (core 1 keeps its log, the records counted as agreed) and the
# first 2.0 rule (core 1 keeps R and both records open). Each leaves x11
# and the word at 0x2014 as core 1 wrote them, so its second execution logs
# other old values, it fails the next vote and a full rollback follows.
LEAD_CALL = (0x104c, 11, 0x1050, 0, 0, 0, 0, 0)
LEAD_STORE = (0x2000, 0, 0, 0x2014, 0x55, 0xf, 0x0, 0)
LEAD_WRITE = (0x2004, 13, 0xd, 0, 0, 0, 0, 0)

def lead_variant(gen, d, variant):
    """Core 1's lane and port 1 commands as an earlier rule left them."""
    lanes = gen.unit.lanes
    lane = copy.deepcopy(gen.unit.recovery_snapshot[1])
    head = lane.head
    lane.crc, lane.crc_prev = lanes[0].crc, lanes[0].crc_prev
    lane.signature = None
    lane.start_pc_closed = None
    lane.closed_count = 0
    lane.open_count = 0
    lane.start_pc_open = None
    d.commands[1] = [d.commands[1][-1]]
    if variant == "release 1.1":
        newest = lane.last
        d.commands[1].insert(0, model.register_write(newest.rd, newest.old))
        lane.write_shadow(newest.rd, newest.old)
        lane.checkpoint = (head - 1) % lane.depth
    elif variant == "respin c":
        lane.checkpoint = head
    elif variant == "open":
        lane.open_count = 3
        lane.checkpoint = (head - lane.open_count) % lane.depth
        lane.start_pc_open = d.restart_pc
    lanes[1] = lane

def run_after_lead(gen, setpc, rows, core1_old):
    """Rows from the restart on, with core 1's old value taken from core1_old
    where it names the row. Returns the first decision that acts, or the
    last one."""
    cycle = setpc + 4
    d2 = None
    for i, r in enumerate(rows):
        if gen.unit.vote_pending and cycle >= gen.decision_cycle:
            d2 = gen.decide()
            if d2.action != model.ACTION_NONE:
                break
        per = {k: r for k in model.CORES}
        if i in core1_old:
            per[1] = r[:OLD] + (core1_old[i],) + r[OLD + 1:]
        gen.retire(cycle, per)
        cycle += 1
    if d2 is not None and d2.action != model.ACTION_NONE:
        setpc2 = gen.commands(d2, gen.decision_cycle + 3)
        restart_rows(gen, setpc2 + 4, d2.restart_pc)
    return d2

def core_leads(variant=None):
    gen = Gen()
    program(gen, [r for r in BASE if r[0] < 29], {(20, 2): {RESULT: 0xe66}})
    gen.retire(29, rows_of((29,) + LEAD_CALL))
    gen.retire(30, {1: LEAD_STORE}, cores=(1,))
    gen.retire(31, {1: LEAD_WRITE}, cores=(1,))
    d = gen.decide()
    assert d.action == model.ACTION_MINORITY and d.minority == 2 and d.dropped_newest, d
    assert d.restart_pc == 0x104c, d
    assert d.commands[1] == [model.register_write(13, 0), model.memory_write(0x2014 >> 2, 0),
                             model.register_write(11, 0), model.set_pc(0x104c)], d
    assert gen.unit.lanes[1].snapshot() == gen.unit.lanes[0].snapshot()
    if variant is not None:
        lead_variant(gen, d, variant)
    setpc = gen.commands(d, gen.decision_cycle + 3)

    lane = gen.unit.lanes[1]
    regs = {rd: gen.unit.lanes[0].shadow[rd] for rd in range(32)}
    rows = [(0x104c, 11, 0x1050, 0, 0, 0, regs[11], 0), LEAD_STORE, LEAD_WRITE]
    pc = 0x2008
    for i in range(3, 20):
        rd = 14 + i % 5
        rows.append((pc, rd, 0x700 + i, 0, 0, 0, regs[rd], 0))
        regs[rd] = 0x700 + i
        pc += 4
    core1_old = {0: lane.shadow[11], 1: 0 if variant is None else 0x55, 2: lane.shadow[13]}
    d2 = run_after_lead(gen, setpc, rows, core1_old)
    return gen, d, d2

LEAD_CASE = "[core 1 leads core 0 by 2, walked back over 3 records with R the last of C (DR-18)]"
gen, d, d2 = core_leads()
assert d2.action == model.ACTION_NONE and d2.close.counts == [16, 16, 16], d2
write("trace_dr18_lead_walks_back.txt",
      "DR-18: core 1 leads core 0 when the dropped call was the last of C, and walks back over "
      "two later records and the call", "pass", gen.lines)
for variant, name, title, position in (
        ("release 1.1", "trace_dr18_lead_drops_own.txt",
         "core 1 drops its own newest record, as in release 1.1", 1),
        ("respin c", "trace_dr18_lead_agreed.txt",
         "core 1 keeps its records as agreed, as in release 1.1 with respin (c)", 0),
        ("open", "trace_dr18_lead_keeps_open.txt",
         "core 1 keeps the call and two later records open and executes them again", 0)):
    gen, d, d2 = core_leads(variant)
    assert d2.action == model.ACTION_FULL and d2.strikes == 2 and d2.minority is None, d2
    write(name, "DR-18: " + title, "fail command %d on port 1 differs %s" % (position, LEAD_CASE),
          gen.lines)

# ---------------------------------------------------------------------------
# Core 1 leads core 0 by one record when R, a call dropped, is in O. Core 1
# walks back over its store after the call and over the call, and ends a
# record behind its head as core 0 does. The variant follows release 1.1
# with respin (c), in which core 1 kept its log and its count.
OPEN_STORE = (0x3000, 0, 0, 0x2018, 0x66, 0xf, 0, 0)

def core_leads_open(variant=None):
    gen = Gen()
    program(gen, JUMP, {(20, 2): {RESULT: 0xe66}})
    gen.retire(32, {1: OPEN_STORE}, cores=(1,))
    d = gen.decide()
    assert d.action == model.ACTION_MINORITY and d.minority == 2 and d.dropped_newest, d
    assert d.restart_pc == 0x1054, d
    assert d.commands[1] == [model.memory_write(0x2018 >> 2, 0), model.register_write(1, 0x12),
                             model.set_pc(0x1054)], d
    assert [lane.open_count for lane in gen.unit.lanes] == [1, 1, 1]
    assert gen.unit.lanes[1].snapshot() == gen.unit.lanes[0].snapshot()
    if variant == "respin c":
        lane = copy.deepcopy(gen.unit.recovery_snapshot[1])
        lane.agree()
        lane.crc, lane.crc_prev = gen.unit.lanes[0].crc, gen.unit.lanes[0].crc_prev
        gen.unit.lanes[1] = lane
        d.commands[1] = [d.commands[1][-1]]
    setpc = gen.commands(d, gen.decision_cycle + 3)

    lane = gen.unit.lanes[1]
    rows = [(0x1054, 1, 0x1058, 0, 0, 0, 0x12, 0), OPEN_STORE]
    pc = 0x3004
    for i in range(2, 20):
        rows.append((pc, 20 + i % 4, 0x800 + i, 0, 0, 0, 0x800 + i - 4 if i > 5 else 0, 0))
        pc += 4
    core1_old = {0: lane.shadow[1], 1: 0 if variant is None else 0x66}
    d2 = run_after_lead(gen, setpc, rows, core1_old)
    return gen, d, d2

gen, d, d2 = core_leads_open()
assert d2.action == model.ACTION_NONE and d2.close.counts == [16, 16, 16], d2
write("trace_resync_core_leads_drop.txt",
      "Core 1 a store ahead of core 0 when the call in O is dropped, walked back over both", "pass",
      gen.lines)
gen, d, d2 = core_leads_open("respin c")
assert d2.action == model.ACTION_FULL and d2.strikes == 2, d2
write("trace_resync_core_leads_drop_kept.txt",
      "Core 1 a store ahead of core 0 keeps its log and count at a dropped call, as in release 1.1 "
      "with respin (c)", "fail command 0 on port 1 differs [core 1 leads core 0 by 1, walked back "
      "over 2 records]", gen.lines)

# ---------------------------------------------------------------------------
# Core 0 is idle after an agreed interval that ends on a call, so the PC
# after its newest record is not known, while cores 1 and 2 retire an
# interval from different start PCs. The three-way disagreement gives a
# full rollback, in which core 0 votes core 1's start PC. Release 1.1 voted
# core 0's stale start PC, that of the agreed interval, with the other two,
# and restarted at majority(0x1000, 0x2000, 0x3000).
def idle_core():
    gen = Gen()
    for i in range(16):
        pc = 0x1000 + 4 * i
        row = (pc, 1 + i % 7, 0x900 + i, 0, 0, 0, 0, 0) if i < 15 else (pc, 1, pc + 4, 0, 0, 0, 0x907, 0)
        gen.retire(10 + i, rows_of((0,) + row))
    cycle = gen.decision_cycle + 1
    for i in range(16):
        pc = 0x2000 + 4 * i
        row = (pc, 2 + i % 7, 0xa00 + i, 0, 0, 0, 0, 0)
        gen.retire(cycle + i, {1: row, 2: (pc + 0x1000,) + row[1:]}, cores=(1, 2))
    d = gen.decide()
    assert d.action == model.ACTION_FULL and d.outcome == model.ALL_DIFFER, d
    assert d.restart_pc == 0x2000, d
    return gen, d

gen, d = idle_core()
setpc = gen.commands(d, gen.decision_cycle + 3)
restart_rows(gen, setpc + 4, 0x2000)
idle_lines = list(gen.lines)
write("trace_dr19_idle_start_pc.txt",
      "DR-19: full rollback with core 0 idle after an agreed call, restart at core 1's start PC",
      "pass", idle_lines)
stale = []
for l in idle_lines:
    w = l.split()
    if w[1] == "CMD" and w[4] == "3":
        w[5] = "%08x" % model.majority(0x1000, 0x2000, 0x3000)
    stale.append(" ".join(w))
write("trace_dr19_stale_start_pc.txt",
      "DR-19: full rollback that votes idle core 0's stale start PC, as in release 1.1",
      "fail start PC of idle core 0 taken from core 1 (DR-19)", stale)

# Core 0 presents nothing from reset while cores 1 and 2 retire an interval
# from different start PCs. In the full rollback core 0 stands at the reset
# PC and votes it, and every core restarts there.
gen = Gen()
for i in range(16):
    pc = model.RESET_PC + 4 * i
    row = (pc, 1 + i % 7, 0x900 + i, 0, 0, 0, 0, 0)
    gen.retire(10 + i, {1: row, 2: (pc + 0x1000,) + row[1:]}, cores=(1, 2))
d = gen.decide()
assert d.action == model.ACTION_FULL and d.restart_pc == model.RESET_PC, d
assert "idle core 0 votes its newest PC + 4" in d.cases, d
setpc = gen.commands(d, gen.decision_cycle + 3)
restart_rows(gen, setpc + 4, model.RESET_PC)
write("trace_idle_reset_pc.txt",
      "Full rollback with core 0 idle since reset, which votes the reset PC", "pass", gen.lines)

# ---------------------------------------------------------------------------
# Core 1 misses all four cycles of an I/O close, so at the vote its open
# interval is empty and core 0's holds four records, the last a call. The
# full compare finds core 1 four records behind, and it keeps its log and
# takes only the set-PC. The two-bit compare of release 1.1 took the counts
# for equal and sent core 1 the undo of its own newest record, a record of C.
FOUR = [
    (10, 0x1000, 1, 0x11, 0, 0, 0, 0, 0),
    (11, 0x1004, 2, 0x22, 0, 0, 0, 0, 0),
    (12, 0x1008, 0, 0, 0x2000, 0xaa, 1, 0x12345600, 0),
    (13, 0x100c, 3, 0x33, 0, 0, 0, 0x3, 0),
]
FOUR_OPEN = [
    (0x1010, 0, 0, 0x40000000, 1, 0xf, 0, 1),
    (0x1014, 4, 0x44, 0, 0, 0, 0, 0),
    (0x1018, 5, 0x55, 0, 0, 0, 0, 0),
    (0x101c, 1, 0x1020, 0, 0, 0, 0x11, 0),
]

def four_behind():
    gen = Gen()
    program(gen, FOUR, {(11, 2): {RESULT: 0x2f}})
    for i, r in enumerate(FOUR_OPEN):
        gen.retire(14 + i, {0: r, 2: r}, cores=(0, 2))
    d = gen.decide()
    assert d.action == model.ACTION_MINORITY and d.minority == 2 and d.dropped_newest, d
    assert d.restart_pc == 0x101c and d.commands[1] == [model.set_pc(0x101c)], d
    assert any("DR-20" in case for case in d.cases), d
    setpc = gen.commands(d, gen.decision_cycle + 3)
    restart_rows(gen, setpc + 4, 0x101c, rd=1, result=0x1020)
    restart_rows(gen, setpc + 5, 0x3000, rd=13, result=0xd)
    return gen, d

gen, d = four_behind()
write("trace_dr20_four_behind.txt",
      "DR-20: core 1 four records behind core 0 at a dropped call, no undo on port 1",
      "pass", gen.lines)
newest = gen.unit.recovery_snapshot[1].last
write("trace_dr20_four_behind_undone.txt",
      "DR-20: counts of zero and four taken for equal and core 1's own newest record undone, "
      "as in release 1.1", "fail lags core 0 by 4 (DR-20)",
      undo_first(gen.lines, 1, model.register_write(newest.rd, newest.old)))

# ---------------------------------------------------------------------------
# Cores 1 and 2 idle (a long divide or wfi at the call's target) while core 0
# retires an interval alone, so core 1, the reference, has no entry since the
# checkpoint. Its newest record, the call that ended the agreed interval, is
# executed again: ports 1 and 2 take the write of the call's old link value,
# port 0 gets it with the register copy, and all three restart at the call.
# The earlier rule restarted all three at the call's PC + 4, which the
# program never reaches from there.
CALL_PC = 0x0081011c
CALL_TARGET = 0x00810130
DATA_BASE = 0x00820000

def straight(pc, count, regs, memory, value):
    """count records from pc, register writes and stores, whose old values
    follow regs and memory."""
    rows = []
    for i in range(count):
        if i % 3 == 2:
            address = DATA_BASE + 4 * (i % 4)
            rows.append((pc, 0, 0, address, value + i, 0xf, memory[address], 0))
            memory[address] = value + i
        else:
            rd = 1 + i % 6
            rows.append((pc, rd, value + i, 0, 0, 0, regs[rd], 0))
            regs[rd] = value + i
        pc += 4
    return rows

def agreed_call():
    gen = Gen(interval=23)
    regs = [0] * 32
    memory = {DATA_BASE + 4 * i: 0 for i in range(4)}
    rows = straight(CALL_PC - 22 * 4, 22, regs, memory, 0x100)
    call = (CALL_PC, 1, CALL_PC + 4, 0, 0, 0, regs[1], 0)
    rows.append(call)
    regs[1] = CALL_PC + 4
    for i, r in enumerate(rows):
        gen.retire(100 + i, rows_of((0,) + r))
    after = (list(regs), dict(memory))
    cycle = gen.decision_cycle + 1
    for i, r in enumerate(straight(CALL_TARGET, 23, regs, memory, 0x200)):
        gen.retire(cycle + i, {0: r}, cores=(0,))
    d = gen.decide()
    assert d.action == model.ACTION_MINORITY and d.minority == 0 and d.majority == (1, 2), d
    return gen, d, call, after

def run_again(gen, start, call, after):
    regs, memory = after
    regs[1] = call[OLD]
    rows = [call] + straight(CALL_TARGET, 27, regs, memory, 0x200)
    for i, r in enumerate(rows):
        gen.retire(start + i, rows_of((0,) + r))

gen, d, call, after = agreed_call()
assert d.dropped_newest and d.restart_pc == CALL_PC, d
assert d.commands[1] == d.commands[2] == [model.register_write(1, call[OLD]), model.set_pc(CALL_PC)], d
assert model.register_write(1, call[OLD]) in d.commands[0], d
setpc = gen.commands(d, gen.decision_cycle + 3)
run_again(gen, setpc + 4, call, after)
assert gen.decisions[-1] is d and gen.unit.strikes == 0 and not gen.unit.vote_pending
write("trace_agreed_call_redone.txt",
      "Core 0 alone after an agreed call: the call is executed again on every core, the next vote "
      "unanimous", "pass", gen.lines)

gen, d, call, after = agreed_call()
port0 = d.commands[0][:-1]
position = len(port0) - 31
assert port0[position] == model.register_write(1, call[OLD])
port0[position] = model.register_write(1, CALL_PC + 4)
d.commands = {0: port0 + [model.set_pc(CALL_PC + 4)], 1: [model.set_pc(CALL_PC + 4)],
              2: [model.set_pc(CALL_PC + 4)]}
setpc = gen.commands(d, gen.decision_cycle + 3)
gen.lines += [acc(setpc + 4, k, (CALL_PC + 4, 10, 0x0abc, 0, 0, 0, 0, 0)) for k in model.CORES]
write("trace_agreed_call_skipped.txt",
      "Core 0 alone after an agreed call: every core restarts past the call, as in the earlier rule",
      "fail command %d on port 0 differs [core 1 has no entry since the checkpoint, R below it "
      "executed again]" % position, gen.lines)

# Core 1 retires an interval alone from the first instruction after reset.
# Cores 0 and 2 stand at the reset PC, the restart point that reset leaves,
# so the vote resyncs core 1 from core 2 and every core restarts at the
# reset PC. The variant restarts at 0x00000004, as an earlier rule did.
def reset_first(gen, start):
    regs = [0] * 32
    memory = {DATA_BASE + 4 * i: 0 for i in range(4)}
    rows = straight(model.RESET_PC, 19, regs, memory, 0x300)
    for i, r in enumerate(rows):
        gen.retire(start + i, {1: r}, cores=(1,))
    return rows

gen = Gen(interval=19)
reset_first(gen, 10)
d = gen.decide()
assert d.action == model.ACTION_MINORITY and d.minority == 1 and d.majority == (2, 0), d
assert d.restart_pc == model.RESET_PC and not d.dropped_newest, d
assert d.commands[0] == d.commands[2] == [model.set_pc(model.RESET_PC)], d
reset_commands = {core: list(d.commands[core]) for core in model.CORES}
setpc = gen.commands(d, gen.decision_cycle + 3)
regs = [0] * 32
memory = {DATA_BASE + 4 * i: 0 for i in range(4)}
for i, r in enumerate(straight(model.RESET_PC, 24, regs, memory, 0x300)):
    gen.retire(setpc + 4 + i, rows_of((0,) + r))
assert gen.decisions[-1] is d and gen.unit.strikes == 0 and not gen.unit.vote_pending
write("trace_no_record_reset.txt",
      "Core 1 alone from reset: core 1 resynced, and every core restarts at the reset PC",
      "pass", gen.lines)

gen = Gen(interval=19)
reset_first(gen, 10)
d = gen.decide()
d.commands = {core: commands[:-1] + [model.set_pc(4)] for core, commands in reset_commands.items()}
setpc = gen.commands(d, gen.decision_cycle + 3)
gen.lines += [acc(setpc + 4, k, (4, 10, 0x0abc, 0, 0, 0, 0, 0)) for k in model.CORES]
write("trace_no_record_set_pc.txt",
      "Core 1 alone from reset: core 1 resynced and every core restarted at 0x00000004, as in an "
      "earlier rule", "fail command 0 on port 0 differs [core 2 stands at the reset PC]", gen.lines)

# ---------------------------------------------------------------------------
# Cores 1 and 2 stop after an agreed interval that ends on a kept register
# write, and core 0 runs on alone with the PC of its first record upset. The
# resync of core 0 restarts after the kept record, but port 0 holds ready
# low from its first command, so the resync is cut at its bound. The full
# rollback that follows restarts after the kept record too, where cores 1
# and 2 stand. The variants set the upset PC on every port, as the rotation
# vote of start PCs did.
UPSET = 0x00800000

def set_pcs(lines, first, pc):
    """The transcript with the set-PC commands from line first on at pc."""
    out = list(lines)
    for i in range(first, len(out)):
        w = out[i].split()
        if w[1] == "CMD" and w[4] == "3":
            w[5] = "%08x" % pc
            out[i] = " ".join(w)
    return out

def agreed_then_alone(interval, fault=None):
    gen = Gen(interval=interval)
    regs = [0] * 32
    memory = {DATA_BASE + 4 * i: 0 for i in range(4)}
    rows = straight(model.RESET_PC, interval, regs, memory, 0x400)
    for i, r in enumerate(rows):
        per = {k: r for k in model.CORES}
        if i == fault:
            per[0] = r[:RESULT] + (r[RESULT] ^ 0x40,) + r[RESULT + 1:]
        gen.retire(10 + i, per)
    kept = rows[-1]
    assert model.kept_at_resync(model.Record(*kept)), kept
    return gen, kept[PC], regs, memory

def alone(gen, start, pc, count, regs, memory):
    rows = straight(pc, count, regs, memory, 0x500)
    rows[0] = (rows[0][PC] ^ UPSET,) + rows[0][RD:]
    for i, r in enumerate(rows):
        gen.retire(start + i, {0: r}, cores=(0,))

def together(gen, start, pc, count, regs, memory):
    for i, r in enumerate(straight(pc, count, regs, memory, 0x700)):
        gen.retire(start + i, rows_of((0,) + r))

gen, kept_pc, regs, memory = agreed_then_alone(16)
agreed = (list(regs), dict(memory))
alone(gen, gen.decision_cycle + 1, kept_pc + 4, 16, regs, memory)
d = gen.decide()
assert d.action == model.ACTION_MINORITY and d.minority == 0 and not d.dropped_newest, d
assert d.restart_pc == kept_pc + 4 and d.commands[1] == [model.set_pc(kept_pc + 4)], d
abort = gen.decision_cycle + d.bound + 2
escalated = gen.unit.abort()
assert escalated.strikes == 1 and escalated.restart_pc == kept_pc + 4, escalated
esc = gen.unit._full_rollback(escalated.signatures, "aborted")
assert esc.restart_pc == kept_pc + 4, esc
first_command = len(gen.lines)
setpc = gen.commands(esc, abort + 5)
together(gen, setpc + 4, kept_pc + 4, 24, *agreed)
assert gen.unit.strikes == 0 and not gen.unit.vote_pending
kept_lines = list(gen.lines)
write("trace_abort_kept.txt",
      "Core 0 alone after an agreed kept record, its resync cut at its bound, then a full rollback "
      "that restarts after the kept record", "pass", kept_lines)
write("trace_abort_kept_upset_pc.txt",
      "Full rollback after the cut resync of core 0 alone, restarted at core 0's upset start PC",
      "fail set-PC on port 0 of the escalated full rollback differs [cores 1 and 2 idle",
      set_pcs(kept_lines, first_command, (kept_pc + 4) ^ UPSET))

# Core 0 is resynced after a fault in one of its results, which restarts
# every core after the kept newest record R. Cores 1 and 2 then stop, and
# core 0 runs on alone with the PC of its first record upset. The second
# strike rolls every core back to the PC after R, where cores 1 and 2 stand.
gen, kept_pc, regs, memory = agreed_then_alone(19, fault=15)
d = gen.decide()
assert d.action == model.ACTION_MINORITY and d.minority == 0 and not d.dropped_newest, d
assert d.restart_pc == kept_pc + 4, d
setpc = gen.commands(d, gen.decision_cycle + 3)
agreed = (list(regs), dict(memory))
alone(gen, setpc + 12, kept_pc + 4, 19, regs, memory)
d2 = gen.decide()
assert d2.action == model.ACTION_FULL and d2.strikes == 2 and d2.restart_pc == kept_pc + 4, d2
first_command = len(gen.lines)
setpc = gen.commands(d2, gen.decision_cycle + 3)
together(gen, setpc + 4, kept_pc + 4, 24, *agreed)
assert gen.unit.strikes == 0 and not gen.unit.vote_pending
strike_lines = list(gen.lines)
write("trace_strike_alone.txt",
      "Second strike after a resync of core 0, which then ran alone: full rollback to the PC after R",
      "pass", strike_lines)
write("trace_strike_alone_upset_pc.txt",
      "Second strike after a resync of core 0 alone, restarted at core 0's upset start PC",
      "fail command %d on port 0 differs [cores 1 and 2 idle" % (len(d2.commands[0]) - 1),
      set_pcs(strike_lines, first_command, (kept_pc + 4) ^ UPSET))

# Core 2 runs alone from an upset PC after a resync, while cores 0 and 1
# spend the interval in a divide, which they retire into O after core 2's
# count close. The second strike rolls every core back, and cores 0 and 1,
# with C empty, vote the start PC of O, where the program goes on. The
# variant votes core 2's start PC for them, as the rotation did.
gen, kept_pc, regs, memory = agreed_then_alone(16, fault=10)
d = gen.decide()
assert d.action == model.ACTION_MINORITY and d.minority == 0 and d.restart_pc == kept_pc + 4, d
setpc = gen.commands(d, gen.decision_cycle + 3)
divide = (d.restart_pc, 12, 0xc, 0, 0, 0, 0, 0)
for i, r in enumerate(straight(d.restart_pc ^ UPSET, 16, regs, memory, 0x600)):
    gen.retire(setpc + 12 + i, {2: r}, cores=(2,))
gen.retire(gen.decision_cycle - 2, {0: divide, 1: divide}, cores=(0, 1))
d2 = gen.decide()
assert d2.action == model.ACTION_FULL and d2.strikes == 2 and d2.restart_pc == d.restart_pc, d2
first_command = len(gen.lines)
setpc = gen.commands(d2, gen.decision_cycle + 3)
restart_rows(gen, setpc + 4, d.restart_pc)
open_lines = list(gen.lines)
write("trace_open_start_pc.txt",
      "Second strike with cores 0 and 1 a divide into O after core 2 ran alone: restart at the start PC of O",
      "pass", open_lines)
write("trace_open_start_pc_rotation.txt",
      "Second strike with cores 0 and 1 a divide into O, restarted at core 2's upset start PC",
      "fail command %d on port 0 differs [core 0 with C empty votes the start PC of O"
      % (len(d2.commands[0]) - 1),
      set_pcs(open_lines, first_command, d.restart_pc ^ UPSET))

# The agreed interval ends on a jump. Core 0 runs on alone from the jump's
# target with the PC of its first record upset, core 1 retires the record at
# the target into O in the second cycle of the vote, and core 2 stays idle
# with the jump as its newest record. The resync of core 0 keeps core 1's
# record as R, and port 0 holds ready low until its bound. In the full
# rollback that follows, core 2 votes core 1's start PC of O, so every core
# restarts at the target. The variant restarts at core 0's upset start PC,
# which core 2 took from core 0's C by the rotation alone.
JUMP_TARGET = 0x00001200

gen = Gen(interval=16)
regs = [0] * 32
memory = {DATA_BASE + 4 * i: 0 for i in range(4)}
rows = straight(model.RESET_PC, 15, regs, memory, 0x800)
jump_pc = model.RESET_PC + 4 * 15
rows.append((jump_pc, 7, jump_pc + 4, 0, 0, 0, regs[7], 0))
regs[7] = jump_pc + 4
for i, r in enumerate(rows):
    gen.retire(10 + i, rows_of((0,) + r))
agreed = (list(regs), dict(memory))
first = straight(JUMP_TARGET, 1, list(regs), dict(memory), 0x500)[0]
alone(gen, gen.decision_cycle + 1, JUMP_TARGET, 16, regs, memory)
gen.retire(gen.decision_cycle - 2, {1: first}, cores=(1,))
d = gen.decide()
assert d.action == model.ACTION_MINORITY and d.minority == 0 and d.majority == (1, 2), d
assert not d.dropped_newest and d.restart_pc == JUMP_TARGET + 4, d
assert d.commands[1] == d.commands[2] == [model.set_pc(JUMP_TARGET + 4)], d
for core in (1, 2):
    c = d.commands[core][0]
    gen.lines.append("TRACE CMD %d %d %d %08x %08x %x" % (gen.decision_cycle + 3, core, c.op, c.addr, c.data, c.mask))
abort = gen.decision_cycle + d.bound + 2
escalated = gen.unit.abort()
assert escalated.strikes == 1 and escalated.restart_pc == JUMP_TARGET, escalated
esc = gen.unit._full_rollback(escalated.signatures, "aborted")
assert esc.restart_pc == JUMP_TARGET, esc
first_command = len(gen.lines)
setpc = gen.commands(esc, abort + 5)
together(gen, setpc + 4, JUMP_TARGET, 24, *agreed)
assert gen.unit.strikes == 0 and not gen.unit.vote_pending
jump_open_lines = list(gen.lines)
write("trace_jump_open_start_pc.txt",
      "Core 0 alone after an agreed jump, core 1 in O and core 2 idle, the resync cut at its bound, "
      "then a full rollback to the start PC of core 1's O", "pass", jump_open_lines)
write("trace_jump_open_rotation.txt",
      "Full rollback after the cut resync of core 0 alone after a jump, restarted at core 0's upset "
      "start PC, which core 2 took by rotation",
      "fail set-PC on port 0 of the escalated full rollback differs [core 1 with C empty votes the start PC "
      "of O; start PC of idle core 2 taken from the O of core 1",
      set_pcs(jump_open_lines, first_command, JUMP_TARGET ^ UPSET))

print("written")
