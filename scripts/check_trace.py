#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_trace.py    Testbench restore commands against the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import vru_model as model  # noqa: E402

# A vote is decided in the fourth cycle after the interval's last
# retirement.  Commands up to two cycles past a recovery's bound still count
# as that recovery's, because the cycle of the decision is only inferred.
DECISION_DELAY = 4
BOUND_SLACK = 2

# The first restore command of a recovery comes 3 cycles after its decision
# at the earliest.
COMMAND_DELAY = 3

# The restart wait opens two cycles after the last set-PC is taken.  A core
# may be accepted without the others only once the wait has run 8 cycles
# past its first valid, so never before the tenth cycle.
RESTART_FIRST = 2
RESTART_ALONE = 10

# With respin (a) a store held at its I/O close is accepted in the fourth
# cycle after the close at the earliest, and the close comes at least one
# cycle after the last record ahead of it.
HELD_ACCEPT = 5

# A STATUS read within this many cycles of a full rollback decision, or of a
# reset of either domain, may or may not see it, so only its own value is
# learnt from it.
FLAG_MARGIN = 6

EXIT_PASS = 0
EXIT_MISMATCH = 1
EXIT_UNREADABLE = 2


class Mismatch(Exception):
    pass


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Transcript
# ----------------------------------------------------------------------------

FIELDS = {
    "ACC": ("cycle", "core", "pc", "rd", "result", "st_addr", "st_data", "st_mask", "old", "io"),
    "CMD": ("cycle", "port", "op", "addr", "data", "mask"),
    "RST": ("cycle",),
    "LEN": ("cycle", "value"),
    "STS": ("cycle", "start", "flag"),
    "PRS": ("cycle",),
}
HEX_FIELDS = {"pc", "result", "st_addr", "st_data", "st_mask", "old", "addr", "data", "mask", "value"}
LIMITS = {"core": 2, "port": 2, "rd": 31, "st_mask": 15, "io": 1, "op": 15, "mask": 15, "flag": 1}


class Event:
    def __init__(self, kind, values, line_number, text):
        self.kind = kind
        self.line_number = line_number
        self.text = text
        for name, value in values.items():
            setattr(self, name, value)


def parse_value(name, text):
    radix = 16 if name in HEX_FIELDS else 10
    value = int(text, radix)
    if value < 0 or value > LIMITS.get(name, 0xFFFFFFFF if radix == 16 else 1 << 62):
        raise ValueError("%s out of range" % name)
    return value


def read_transcript(lines):
    events = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != "TRACE":
            continue
        if len(words) < 2 or words[1] not in FIELDS:
            raise Unreadable("line %d: unknown trace line: %s" % (number, line.rstrip()))
        names = FIELDS[words[1]]
        if len(words) != 2 + len(names):
            raise Unreadable("line %d: %d fields, %d expected: %s"
                             % (number, len(words) - 2, len(names), line.rstrip()))
        try:
            values = {name: parse_value(name, text) for name, text in zip(names, words[2:])}
        except ValueError as error:
            raise Unreadable("line %d: %s: %s" % (number, error, line.rstrip()))
        events.append(Event(words[1], values, number, line.rstrip()))
    if not events:
        raise Unreadable("no TRACE lines")

    # Stable order by cycle, retirements of one cycle kept together
    events.sort(key=lambda event: event.cycle)
    return events


def group(events):
    batches = []
    for event in events:
        if (event.kind == "ACC" and batches and batches[-1][0] == "ACC"
                and batches[-1][1][0].cycle == event.cycle):
            batches[-1][1].append(event)
        else:
            batches.append((event.kind, [event]))
    return batches


# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------

class Recovery:
    def __init__(self, decision, decision_cycle, index):
        self.decision = decision
        self.decision_cycle = decision_cycle
        self.window_end = decision_cycle + decision.bound + BOUND_SLACK
        self.index = index
        self.taken = {core: 0 for core in model.CORES}
        self.observed = {core: [] for core in model.CORES}
        self.set_pc_seen = set()

    def complete(self):
        return len(self.set_pc_seen) == len(model.CORES)

    def outstanding(self):
        lines = []
        for core in model.CORES:
            expected = self.decision.commands[core]
            position = self.taken[core]
            if position < len(expected):
                lines.append("  port %d: %d of %d taken, next expected %r"
                             % (core, position, len(expected), expected[position]))
        return "\n".join(lines)

    def cases(self):
        if not self.decision.cases:
            return ""
        return " [%s]" % "; ".join(self.decision.cases)

    def describe(self):
        close = self.decision.close
        text = "recovery %d: %r" % (self.index, self.decision)
        if close is not None:
            text += "\n  after %s close at cycle %s, counts %s, decision at cycle %d, window ends %d" % (
                close.kind, close.cycle, close.counts, self.decision_cycle, self.window_end)
        return text


class Checker:
    def __init__(self, depth, verbose, length_latch="first", respin=(), reset_pc=model.RESET_PC):
        self.unit = model.VoterResyncUnit(depth, length_latch, respin, reset_pc)
        self.respin = self.unit.respin
        self.verbose = verbose
        self.records = 0
        self.closes = {"count": 0, "io": 0}
        self.votes = {model.UNANIMOUS: 0, model.TWO_AGREE: 0, model.ALL_DIFFER: 0}
        self.actions = {model.ACTION_MINORITY: 0, model.ACTION_FULL: 0, model.ACTION_RESET: 0}
        self.compared = 0
        self.recoveries_passed = 0
        self.not_compared = []
        self.recovery = None
        self.escalation = None
        self.decision_cycle = None
        self.restart_pending = False
        self.restart_cycle = None
        self.restarts_alone = 0
        self.recovery_count = 0
        self.length_writes = []
        self.last_accept = None
        self.held_closes = 0
        self.flag_events = []
        self.flag_known = True
        self.flag_compared = 0
        self.last_status = None
        self.last_reset = None

    def log(self, text):
        if self.verbose:
            print(text)

    # ------------------------------------------------------------------------
    # Decision of a pending vote
    # ------------------------------------------------------------------------

    def decide(self):
        try:
            decision = self.unit.decide()
        except model.ModelGap as gap:
            raise Mismatch("the model has no single answer: %s" % gap)
        if decision is None:
            return
        self.votes[decision.outcome] += 1
        self.log("decision at cycle %d: %r" % (self.decision_cycle, decision))
        if decision.action == model.ACTION_NONE:
            return
        self.actions[decision.action] += 1
        if decision.action == model.ACTION_RESET:
            return
        if decision.action == model.ACTION_FULL:
            self.flag_events.append(self.decision_cycle)
        self.recovery_count += 1
        self.recovery = Recovery(decision, self.decision_cycle, self.recovery_count)

    def vote_due(self):
        # No vote is decided while the reset request stands, whatever its strike count.
        return (self.unit.vote_pending and self.recovery is None and self.escalation is None
                and not self.unit.reset_request)

    def decide_if_due(self, cycle):
        if self.vote_due() and cycle >= self.decision_cycle:
            self.decide()

    # ------------------------------------------------------------------------
    # Recovery bookkeeping
    # ------------------------------------------------------------------------

    def recovery_done(self, cycle):
        self.recoveries_passed += 1
        self.log("recovery %d complete" % self.recovery.index)
        self.recovery = None
        self.restart_pending = True
        self.restart_cycle = cycle

    def abort_recovery(self, reason):
        recovery = self.recovery
        taken = sum(recovery.taken.values())
        expected = sum(len(commands) for commands in recovery.decision.commands.values())
        self.not_compared.append("recovery %d (%s, decision at cycle %d) aborted on its bound: "
                                 "%d of %d commands matched before cycle %d, rest not compared (%s)"
                                 % (recovery.index, recovery.decision.action, recovery.decision_cycle,
                                    taken, expected, recovery.window_end, reason))
        decision = self.unit.abort()
        observed = recovery.observed
        self.recovery = None
        self.start_escalation(decision, recovery.window_end - BOUND_SLACK, observed)

    def start_escalation(self, decision, abort_cycle, observed):
        self.actions[decision.action] += 1
        if decision.action == model.ACTION_RESET:
            self.escalation = None
            self.log("escalated to reset request at about cycle %d" % abort_cycle)
            return
        self.flag_events.append(abort_cycle)
        self.escalation = {
            "decision": decision,
            "window_end": abort_cycle + decision.bound + BOUND_SLACK,
            "observed": {core: list(observed[core]) for core in model.CORES},
            "set_pc": set(),
            "last_cycle": abort_cycle,
        }
        self.log("escalated to a full rollback at about cycle %d: %r" % (abort_cycle, decision))

    def escalation_done(self):
        self.unit.resynchronise(self.escalation["observed"])
        what = "commands before the set-PC" if self.escalation["decision"].restart_pc is not None else "commands"
        self.not_compared.append("escalated full rollback ending at cycle %d: %s not compared"
                                 % (self.escalation["last_cycle"], what))
        self.restart_pending = True
        self.restart_cycle = self.escalation["last_cycle"]
        self.escalation = None

    def escalation_overrun(self):
        escalation = self.escalation
        decision = self.unit.abort()
        self.not_compared.append("escalated full rollback aborted on its bound near cycle %d"
                                 % escalation["window_end"])
        self.start_escalation(decision, escalation["window_end"] - BOUND_SLACK,
                              escalation["observed"])

    def close_open_recovery(self, cycle, what):
        """Deal with a recovery or escalation still open when `what` arrives."""
        if self.recovery is not None and cycle > self.recovery.window_end:
            self.abort_recovery("%s at cycle %d" % (what, cycle))
        while self.escalation is not None and cycle > self.escalation["window_end"]:
            self.escalation_overrun()
        if self.recovery is not None:
            raise Mismatch("%s at cycle %d while commands are outstanding%s\n%s\n%s"
                           % (what, cycle, self.recovery.cases(), self.recovery.describe(),
                              self.recovery.outstanding()))
        if self.escalation is not None:
            raise Mismatch("%s at cycle %d before the escalated full rollback ended" % (what, cycle))

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def on_retire(self, batch):
        cycle = batch[0].cycle
        self.decide_if_due(cycle)
        self.close_open_recovery(cycle, "retirement")
        if self.unit.reset_request:
            raise Mismatch("retirement at cycle %d while the reset request is raised (line %d)"
                           % (cycle, batch[0].line_number))

        records = {}
        for event in batch:
            if event.core in records:
                raise Mismatch("two retirements of core %d in cycle %d (line %d)"
                               % (event.core, cycle, event.line_number))
            records[event.core] = model.Record(event.pc, event.rd, event.result, event.st_addr,
                                               event.st_data, event.st_mask, event.old, event.io)

        if self.restart_pending:
            self.check_restart(cycle, records, batch[0].line_number)
        self.restart_pending = False

        if "a" in self.respin:
            self.held_store(cycle, records, batch[0].line_number)
        self.last_accept = cycle

        try:
            close = self.unit.retire(records, cycle)
        except model.SequenceError as error:
            raise Mismatch("cycle %d (line %d): %s" % (cycle, batch[0].line_number, error))
        self.records += len(records)
        if close is not None:
            self.closes[close.kind] += 1
            self.decision_cycle = cycle + DECISION_DELAY
            self.log("cycle %d: %r" % (cycle, close))

    def held_store(self, cycle, records, line_number):
        """Respin (a): an I/O store accepted with records ahead of it was held
        at an I/O close that the transcript does not show, and its vote must
        have been unanimous."""
        held = [core for core, record in records.items()
                if record.kind == model.TYPE_IO_STORE and self.unit.lanes[core].open_count != 0]
        if not held or self.unit.vote_pending:
            return
        if self.last_accept is not None and cycle - self.last_accept < HELD_ACCEPT:
            raise Mismatch("I/O store of core %d accepted at cycle %d, %d cycles after the record ahead of "
                           "it, before its vote (line %d)"
                           % (held[0], cycle, cycle - self.last_accept, line_number))
        self.close_held(cycle)
        self.decide()
        if self.recovery is not None or self.unit.reset_request:
            raise Mismatch("I/O store of core %d accepted at cycle %d after a vote that failed (line %d)"
                           % (held[0], cycle, line_number))

    def close_held(self, decision_cycle):
        close = self.unit.close_held(decision_cycle - DECISION_DELAY)
        self.held_closes += 1
        self.closes[close.kind] += 1
        self.decision_cycle = decision_cycle
        self.log("held I/O close, decided by cycle %d: %r" % (decision_cycle, close))

    def check_restart(self, cycle, records, line_number):
        if cycle < self.restart_cycle + RESTART_FIRST:
            raise Mismatch("retirement at cycle %d before the restart wait, last set-PC taken at "
                           "cycle %d (line %d)" % (cycle, self.restart_cycle, line_number))
        if len(records) == len(model.CORES):
            return
        if cycle < self.restart_cycle + RESTART_ALONE:
            raise Mismatch("first retirement after a recovery at cycle %d has cores %s, all three "
                           "expected together before cycle %d, last set-PC taken at cycle %d (line %d)"
                           % (cycle, sorted(records), self.restart_cycle + RESTART_ALONE,
                              self.restart_cycle, line_number))
        self.restarts_alone += 1
        self.log("cycle %d: restart without cores %s after the restart window"
                 % (cycle, sorted(set(model.CORES) - set(records))))

    def on_command(self, event):
        command = model.Command(event.op, event.addr, event.data, event.mask)
        if self.vote_due():
            self.decide()
        if self.unit.reset_request and self.recovery is None and self.escalation is None:
            raise Mismatch("command while the reset request is raised, line %d: %s"
                           % (event.line_number, event.text))
        if self.recovery is not None and event.cycle > self.recovery.window_end:
            self.abort_recovery("command at cycle %d" % event.cycle)
        while self.escalation is not None and event.cycle > self.escalation["window_end"]:
            self.escalation_overrun()

        if self.escalation is not None:
            escalation = self.escalation
            escalation["observed"][event.port].append(command)
            escalation["last_cycle"] = event.cycle
            if command.op == model.OP_SET_PC:
                self.check_escalated_set_pc(event, escalation["decision"])
                escalation["set_pc"].add(event.port)
                if len(escalation["set_pc"]) == len(model.CORES):
                    self.escalation_done()
            return

        # Respin (a): a failed vote of a close made by a held I/O store
        if (self.recovery is None and "a" in self.respin and not self.unit.vote_pending
                and not self.unit.interval_empty() and not self.unit.reset_request):
            self.close_held(event.cycle - COMMAND_DELAY)
            self.decide()

        recovery = self.recovery
        if recovery is None:
            raise Mismatch("command with no recovery due, line %d: %s\n  model: no command expected"
                           % (event.line_number, event.text))
        expected = recovery.decision.commands[event.port]
        position = recovery.taken[event.port]
        if position >= len(expected):
            raise Mismatch("extra command on port %d%s, line %d: %s\n  model: %d commands, all taken\n%s"
                           % (event.port, recovery.cases(), event.line_number, event.text, len(expected),
                              recovery.describe()))
        if command != expected[position]:
            raise Mismatch("command %d on port %d differs%s, line %d\n  bench: %r\n  model: %r\n%s"
                           % (position, event.port, recovery.cases(), event.line_number, command,
                              expected[position], recovery.describe()))
        recovery.taken[event.port] += 1
        recovery.observed[event.port].append(command)
        self.compared += 1
        if command.op == model.OP_SET_PC:
            recovery.set_pc_seen.add(event.port)
            if recovery.complete():
                self.recovery_done(event.cycle)

    def check_escalated_set_pc(self, event, decision):
        """The set-PC of an escalated full rollback, which the log state
        that the aborted recovery left gives."""
        if decision.restart_pc is None:
            return
        if event.addr != decision.restart_pc:
            cases = " [%s]" % "; ".join(decision.cases) if decision.cases else ""
            raise Mismatch("set-PC on port %d of the escalated full rollback differs%s, line %d\n"
                           "  bench: %08x\n  model: %08x"
                           % (event.port, cases, event.line_number, event.addr, decision.restart_pc))
        self.compared += 1

    def on_reset(self, event):
        self.decide_if_due(event.cycle)
        if self.recovery is not None and event.cycle > self.recovery.window_end:
            self.abort_recovery("reset at cycle %d" % event.cycle)
        while self.escalation is not None and event.cycle > self.escalation["window_end"]:
            self.escalation_overrun()
        if self.recovery is not None:
            self.not_compared.append("recovery %d cut by reset at cycle %d after %d commands"
                                     % (self.recovery.index, event.cycle,
                                        sum(self.recovery.taken.values())))
        if self.escalation is not None:
            self.not_compared.append("escalated full rollback cut by reset at cycle %d" % event.cycle)
        self.unit.reset()
        self.recovery = None
        self.escalation = None
        self.restart_pending = False
        self.last_accept = None
        self.flag_events = []
        self.flag_known = True
        self.last_reset = event.cycle
        self.log("cycle %d: reset" % event.cycle)

    def on_status(self, event):
        """Completed STATUS read, compared where no rollback decision or
        reset lies near it."""
        self.decide_if_due(event.cycle)
        if self.recovery is not None and event.cycle > self.recovery.window_end:
            self.abort_recovery("STATUS read at cycle %d" % event.cycle)
        while self.escalation is not None and event.cycle > self.escalation["window_end"]:
            self.escalation_overrun()

        near_event = any(event.start - FLAG_MARGIN <= cycle <= event.cycle + FLAG_MARGIN
                         for cycle in self.flag_events)
        near_reset = self.last_reset is not None and self.last_reset >= event.start - FLAG_MARGIN
        self.last_status = event
        if near_reset:
            self.unit.flag = False
            self.flag_known = True
            return
        if near_event:
            # A read that returned 0 sampled ahead of the rollback, which sets the flag
            self.unit.flag = not event.flag
            self.unit.flag_reported = False
            self.flag_known = not event.flag
            return
        if self.flag_known and event.flag != self.unit.flag:
            raise Mismatch("STATUS read from cycle %d to %d returned the escalated-rollback flag as %d, "
                           "the model holds %d (line %d)"
                           % (event.start, event.cycle, event.flag, self.unit.flag, event.line_number))
        if self.flag_known:
            self.flag_compared += 1
        self.unit.flag = bool(event.flag)
        self.flag_known = True
        self.unit.access(True)
        self.unit.complete()

    def on_apb_reset(self, event):
        # presetn just after a completed read can drop its completion indication
        status = self.last_status
        if status is not None and status.flag and event.cycle - status.cycle <= FLAG_MARGIN:
            self.flag_known = False

    def on_length(self, event):
        self.unit.write_interval(event.value)
        self.length_writes.append(event.cycle)

    def finish(self, last_cycle):
        if self.vote_due() and last_cycle < self.decision_cycle:
            self.not_compared.append("vote of the interval closed at cycle %d is decided after "
                                     "the transcript ends" % (self.decision_cycle - DECISION_DELAY))
            return
        if self.vote_due():
            self.decide()
        if self.recovery is not None and last_cycle > self.recovery.window_end:
            self.abort_recovery("end of transcript")
        if self.recovery is not None:
            raise Mismatch("transcript ends at cycle %d with commands outstanding%s\n%s\n%s"
                           % (last_cycle, self.recovery.cases(), self.recovery.describe(),
                              self.recovery.outstanding()))
        if self.escalation is not None:
            self.not_compared.append("escalated full rollback still open at the end of the transcript")

    def run(self, events):
        for kind, batch in group(events):
            if kind == "ACC":
                self.on_retire(batch)
            elif kind == "CMD":
                self.on_command(batch[0])
            elif kind == "RST":
                self.on_reset(batch[0])
            elif kind == "LEN":
                self.on_length(batch[0])
            elif kind == "STS":
                self.on_status(batch[0])
            elif kind == "PRS":
                self.on_apb_reset(batch[0])
        self.finish(events[-1].cycle)

    def summary(self):
        lines = [
            "records      %d" % self.records,
            "intervals    %d (count %d, I/O %d)" % (sum(self.closes.values()), self.closes["count"],
                                                    self.closes["io"]),
            "votes        %d (unanimous %d, two agree %d, all differ %d)"
            % (sum(self.votes.values()), self.votes[model.UNANIMOUS], self.votes[model.TWO_AGREE],
               self.votes[model.ALL_DIFFER]),
            "recoveries   %d (minority %d, full %d, reset request %d), %d compared in full"
            % (sum(self.actions.values()), self.actions[model.ACTION_MINORITY],
               self.actions[model.ACTION_FULL], self.actions[model.ACTION_RESET], self.recoveries_passed),
            "commands     %d compared" % self.compared,
            "restarts     %d without every core, after the restart window" % self.restarts_alone,
        ]
        if "a" in self.respin:
            lines.append("held closes  %d, I/O stores held at their close" % self.held_closes)
        lines.append("flag reads   %d compared" % self.flag_compared)
        for item in self.not_compared:
            lines.append("not compared: " + item)
        return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare restore commands of a testbench transcript "
                                                 "with the reference model.")
    parser.add_argument("transcript", nargs="?", help="transcript file (standard input if absent)")
    parser.add_argument("--depth", type=int, default=model.LOG_DEPTH)
    parser.add_argument("--length-latch", choices=("close", "first"), default="first",
                        help="when a new interval length takes effect")
    parser.add_argument("--respin", default="", metavar="a",
                        help="respin change of the RTL that made the transcript")
    parser.add_argument("--reset-pc", type=lambda text: int(text, 16), default=model.RESET_PC,
                        metavar="HEX", help="the cores' reset PC that the unit was hardened with")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    respin = [change for change in arguments.respin.split(",") if change]
    if set(respin) - set(model.RESPIN_CHANGES):
        parser.error("--respin takes %s" % ", ".join(model.RESPIN_CHANGES))

    try:
        if arguments.transcript:
            with open(arguments.transcript, errors="replace") as handle:
                lines = handle.readlines()
        else:
            lines = sys.stdin.readlines()
        events = read_transcript(lines)
    except (OSError, Unreadable) as error:
        print("TRACE CHECK FAIL: %s" % error)
        return EXIT_UNREADABLE

    checker = Checker(arguments.depth, arguments.verbose, arguments.length_latch, respin, arguments.reset_pc)
    try:
        checker.run(events)
    except Mismatch as error:
        print(checker.summary())
        if checker.length_writes:
            print("interval length writes at cycles %s" % checker.length_writes)
        print("TRACE CHECK FAIL: %s" % error)
        return EXIT_MISMATCH

    print(checker.summary())
    if checker.not_compared:
        print("TRACE CHECK PASS, with %d items not compared" % len(checker.not_compared))
    else:
        print("TRACE CHECK PASS")
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
