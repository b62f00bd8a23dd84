#!/usr/bin/env python3
"""Group-level reference model of the Argali-REN rename unit, with its trace checker."""

import argparse
import glob
import os
import random
import sys

TAGS = 192
NONE = 255
ROWS = 32
LANES = 8
RECORDS = ROWS * LANES
ROW_LIMIT = 31
CREDITS = 32
OP_BITS = 48
ZERO_TAG = 191
RESERVE = 4
RULE8_COUNT = LANES + RESERVE
BACK_TO_BACK = LANES
REGISTERED = (28, 20, 20, 12)
REVISIONS = ("a0", "a1", "b0", "c0")

EVENT_ORDER = {"UOP": 0, "CREDIT": 1, "RETIRE": 2, "FLUSHALL": 3, "FLUSH": 4, "ACCEPT": 5, "RESET": 6}
EVENT_FIELDS = {"ACCEPT": 4, "UOP": 4, "RETIRE": 3, "FLUSH": 3, "FLUSHALL": 2, "RESET": 2, "CREDIT": 3}


class Mismatch(Exception):
    pass


class TraceFail(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line
        self.message = message


def half_name(entry):
    return "v%d.%s" % (entry >> 1, "hi" if entry & 1 else "lo")


class Op:
    __slots__ = ("slot", "dst", "src", "dst_en", "src_en", "wide", "hi", "cross",
                 "ckpt", "serialize", "block", "payload", "reserved", "last")

    def __init__(self, slot, bits):
        self.slot = slot
        self.dst = bits & 31
        self.src = [(bits >> 5) & 31, (bits >> 10) & 31, (bits >> 15) & 31]
        self.dst_en = (bits >> 20) & 1
        self.src_en = [(bits >> 21) & 1, (bits >> 22) & 1, (bits >> 23) & 1]
        self.wide = (bits >> 24) & 1
        self.hi = (bits >> 25) & 1
        self.cross = [(bits >> 26) & 1, (bits >> 27) & 1, (bits >> 28) & 1]
        self.ckpt = (bits >> 29) & 1
        self.serialize = (bits >> 30) & 1
        self.block = (bits >> 31) & 1
        self.payload = (bits >> 32) & 0xFFFF
        self.reserved = (bits >> 47) & 1
        self.last = True

    def lanes(self):
        if self.wide:
            return [2 * self.slot, 2 * self.slot + 1]
        return [2 * self.slot + self.hi]


class Group:
    def __init__(self, line, cycle, valid, bits):
        self.line = line
        self.cycle = cycle
        self.ops = [Op(k, (bits >> (OP_BITS * k)) & ((1 << OP_BITS) - 1))
                    for k in range(4) if (valid >> k) & 1]
        for op in self.ops[:-1]:
            op.last = False
        self.lane_op = {}
        for op in self.ops:
            for lane in op.lanes():
                self.lane_op[lane] = op
        self.ckpt = any(op.ckpt for op in self.ops)
        self.serialize = any(op.serialize for op in self.ops)
        self.block = any(op.block for op in self.ops)
        self.state = "pending"
        self.cut = None
        self.row = None
        self.records = []


class Uop:
    __slots__ = ("line", "lane", "dst", "src", "record", "payload")

    def __init__(self, line, lane, bits):
        self.line = line
        self.lane = lane
        self.dst = bits & 0xFF
        self.src = [(bits >> 8) & 0xFF, (bits >> 16) & 0xFF, (bits >> 24) & 0xFF]
        self.record = (bits >> 32) & 0xFF
        self.payload = (bits >> 40) & 0xFFFF


class Record:
    __slots__ = ("seq", "valid", "reg", "half", "old", "new", "pair", "state", "group", "cycle")

    def __init__(self, seq, valid=False, reg=0, half=0, old=NONE, new=NONE, pair=0, group=None):
        self.seq = seq
        self.valid = valid
        self.reg = reg
        self.half = half
        self.old = old
        self.new = new
        self.pair = pair
        self.group = group
        self.state = "live" if valid else "empty"
        self.cycle = None

    def live(self):
        return self.state == "live"

    def lo_of_pair(self):
        return self.valid and self.pair and not (self.seq & 1)

    def entry(self):
        return 2 * self.reg + self.half


class Checkpoint:
    def __init__(self, row, copy):
        self.row = row
        self.copy = copy
        self.alloc = set()


class Unit:
    """Rename state of one epoch, with absolute record numbers (seq = 8 * row + lane)."""

    def __init__(self, checkpoints=4, revision="a0"):
        self.has_zero = revision in ("b0", "c0")
        self.zero_anywhere = revision == "c0"
        self.reserve = revision in ("a1", "b0", "c0")
        self.registered = revision == "a1"
        self.map = [32 * h + r for r in range(32) for h in range(2)]
        self.retired = list(self.map)
        self.free = set(range(64, ZERO_TAG if self.has_zero else TAGS))
        self.pick = []
        self.inflight = set()
        self.rows = {}
        self.head = 0
        self.retire = -1
        self.commit = 0
        self.ckpts = [None] * checkpoints
        self.blocking = []
        self.stats = {"restores": 0, "walk_rows": 0, "walks": 0, "ckpt_taken": 0,
                      "ckpt_missed": 0, "pick_hits": 0, "pick_lanes": 0, "commits": 0,
                      "zero_lanes": 0, "reserve_margin": None}
        self.refill()

    # free list and pick register

    def refill(self):
        while len(self.pick) < LANES and self.free:
            tag = min(self.free)
            self.free.remove(tag)
            self.pick.append(tag)

    def free_count(self):
        return len(self.free) + len(self.pick)

    def is_free(self, tag):
        return tag in self.free or tag in self.pick

    def give_back(self, tag):
        self.inflight.discard(tag)
        if not self.is_zero(tag):
            self.free.add(tag)

    # revisions B0 and C0: zero tag and zero idiom

    def is_zero(self, tag):
        return self.has_zero and tag == ZERO_TAG

    # Revision B0 takes only the last valid op of a group as a zero idiom and renames an earlier marked
    # op as usual. Revision C0 takes every marked op with a destination.
    def zero_idiom(self, op):
        return self.has_zero and op.dst_en and op.reserved and (op.last or self.zero_anywhere)

    def need(self, group):
        return sum(len(op.lanes()) for op in group.ops if op.dst_en and not self.zero_idiom(op))

    def in_flight(self):
        return next(self.live_records(), None) is not None

    def holder(self, tag):
        if self.is_zero(tag):
            return "the zero tag"
        places = [half_name(e) for e in range(64) if self.map[e] == tag]
        if places:
            return "mapped to " + ", ".join(places)
        places = [half_name(e) for e in range(64) if self.retired[e] == tag]
        if places:
            return "in the retirement map at " + ", ".join(places)
        for rec in self.live_records():
            if rec.new == tag:
                return "the new tag of live record 0x%02x" % (rec.seq & 0xFF)
        return "not free for no known reason"

    # log

    def record(self, seq):
        row = self.rows.get(seq >> 3)
        return row[seq & 7] if row else None

    def live_records(self):
        for r in sorted(self.rows):
            for rec in self.rows[r]:
                if rec.live():
                    yield rec

    def resolve(self, index):
        base = 8 * self.head - 1
        return base - ((base - index) % RECORDS)

    def rows_after_fire(self):
        return self.head - (self.retire >> 3)

    # fire

    def fire_rules(self, group, before=None, before2=None):
        if self.rows_after_fire() > ROW_LIMIT:
            raise Mismatch("fire into row %d with %d rows after it, and the row of the last retired "
                           "record 0x%02x must stay in the log"
                           % (self.head % ROWS, self.rows_after_fire(), self.retire & 0xFF))
        old = self.rows.get(self.head - ROWS)
        if old and any(rec.live() for rec in old):
            raise Mismatch("fire into row %d overwrites live records" % (self.head % ROWS))
        if group.serialize:
            live = sum(1 for _ in self.live_records())
            if live:
                raise Mismatch("serialize group fired while %d records are in flight" % live)
        for earlier in self.blocking:
            if self.block_in_flight(earlier):
                raise Mismatch("group fired while the block group of row %d (accepted at cycle %d) "
                               "is still in flight" % (earlier.row % ROWS, earlier.cycle))

        # The model frees tags and releases rows no later than the unit, so its count is never below
        # the unit's and a fire that fails here also broke fire rule 8 in the unit. A late fire in the
        # unit can pass. before is the need of a group dispatched in the cycle before. The unit's count
        # still held that group's tags and took them as eight, which the model has already taken as
        # its need.
        # Revision A1 decides rule 8 an edge early into a register, so the groups of the two cycles
        # before are each taken as eight tags.
        if self.reserve and self.in_flight():
            wanted = RULE8_COUNT if before is None else RULE8_COUNT + BACK_TO_BACK - before
            if self.registered and before2 is not None:
                wanted += BACK_TO_BACK - before2
            margin = self.free_count() - wanted
            if margin < 0 and self.registered:
                needs = ", ".join("-" if n is None else str(n) for n in (before2, before))
                raise Mismatch("fire rule 8: %d tags free with rows in flight, the registered rule needs %d "
                               "after the groups of the two cycles before (needs %s)"
                               % (self.free_count(), wanted, needs))
            if margin < 0:
                text = ("fire rule 8: %d tags free with rows in flight, the count of rule 8 needs %d"
                        % (self.free_count(), RULE8_COUNT))
                if before is not None:
                    text = ("fire rule 8: %d tags free with rows in flight, the count of rule 8 needs %d "
                            "less the %d tags of the group dispatched in the cycle before"
                            % (self.free_count(), RULE8_COUNT + BACK_TO_BACK, before))
                raise Mismatch(text)
            low = self.stats["reserve_margin"]
            self.stats["reserve_margin"] = margin if low is None else min(low, margin)

    def block_in_flight(self, group):
        block_records = [rec for rec in group.records if rec.valid and group.lane_op[rec.seq & 7].block]
        if all(rec.state == "dead" for rec in block_records):
            return False
        return any(rec.live() for rec in group.records)

    def fire(self, group, uops, cycle):
        row = self.head
        writers = {}
        given = {}
        records = [Record(8 * row + lane) for lane in range(LANES)]
        for op in group.ops:
            updates = []
            for lane in op.lanes():
                half = lane & 1
                uop = uops[lane]
                for i in range(3):
                    if op.src_en[i]:
                        entry = 2 * op.src[i] + (half ^ op.cross[i])
                        want = writers.get(entry, self.map[entry])
                        what = half_name(entry)
                    else:
                        want = NONE
                        what = "unused"
                    if uop.src[i] is not None and uop.src[i] != want:
                        raise Mismatch(("lane %d src%d tag %d differs from the model's %d (%s)"
                                        % (lane, i, uop.src[i], want, what), uop.line))
                if op.dst_en:
                    entry = 2 * op.dst + half
                    tag = uop.dst
                    if self.zero_idiom(op):
                        if tag != ZERO_TAG:
                            raise Mismatch(("lane %d of a zero-idiom op has new tag %d, not the zero tag %d"
                                            % (lane, tag, ZERO_TAG), uop.line))
                        self.stats["zero_lanes"] += 1
                    else:
                        if tag >= TAGS:
                            raise Mismatch(("lane %d new tag %d is out of range" % (lane, tag), uop.line))
                        if tag in given:
                            raise Mismatch(("lane %d new tag %d was already given to lane %d"
                                            % (lane, tag, given[tag]), uop.line))
                        if not self.is_free(tag):
                            raise Mismatch(("lane %d new tag %d is not free: %s"
                                            % (lane, tag, self.holder(tag)), uop.line))
                        given[tag] = lane
                    old = writers.get(entry, self.map[entry])
                    records[lane] = Record(8 * row + lane, True, op.dst, half, old, tag, op.wide, group)
                    updates.append((entry, tag))
                else:
                    if uop.dst != NONE:
                        raise Mismatch(("lane %d has no destination but new tag %d"
                                        % (lane, uop.dst), uop.line))
                    records[lane] = Record(8 * row + lane, True, 0, half, NONE, NONE, op.wide, group)
                records[lane].cycle = cycle
            for entry, tag in updates:
                writers[entry] = tag

        # tags leave the pick register
        tags = [records[lane].new for lane in sorted(uops)
                if records[lane].new != NONE and not self.is_zero(records[lane].new)]
        self.stats["pick_lanes"] += len(tags)
        self.stats["pick_hits"] += sum(1 for a, b in zip(tags, self.pick) if a == b)
        for tag in tags:
            if tag in self.pick:
                self.pick.remove(tag)
            else:
                self.free.remove(tag)
            self.inflight.add(tag)
        self.refill()

        # map, checkpoints, log
        for entry, tag in writers.items():
            self.map[entry] = tag
        for ckpt in self.ckpts:
            if ckpt:
                ckpt.alloc.update(tags)
        if group.ckpt:
            slots = [i for i, ckpt in enumerate(self.ckpts) if ckpt is None]
            if slots:
                self.ckpts[slots[0]] = Checkpoint(row, list(self.map))
                self.stats["ckpt_taken"] += 1
            else:
                self.stats["ckpt_missed"] += 1
        self.rows[row] = records
        self.rows.pop(row - ROWS, None)
        group.row = row
        group.records = [rec for rec in records if rec.valid]
        if group.block:
            self.blocking.append(group)
        self.head += 1

    # commit

    def retire_to(self, seq):
        self.retire = seq
        self.commit_all()

    def commit_all(self):
        while self.commit_step():
            pass
        for i, ckpt in enumerate(self.ckpts):
            if ckpt and not any(rec.live() for r in self.rows if r <= ckpt.row for rec in self.rows[r]):
                self.ckpts[i] = None
        self.blocking = [g for g in self.blocking if self.block_in_flight(g)]
        self.prune()

    def commit_step(self):
        count = 0
        while count < LANES and self.commit <= self.retire:
            rec = self.record(self.commit)
            if rec is not None and rec.live():
                if rec.lo_of_pair() and self.commit + 1 > self.retire:
                    break
                if rec.new != NONE:
                    self.retired[rec.entry()] = rec.new
                    self.inflight.discard(rec.new)
                    if rec.old != NONE and not self.is_zero(rec.old):
                        self.free.add(rec.old)
                rec.state = "committed"
                self.stats["commits"] += 1
            self.commit += 1
            count += 1
        self.refill()
        return count == LANES

    def prune(self):
        floor = min(self.retire, self.commit - 1) >> 3
        for r in [r for r in self.rows if r < floor]:
            del self.rows[r]

    # recovery

    def adjust(self, seq):
        rec = self.record(seq)
        if rec is not None and rec.lo_of_pair() and rec.state != "dead":
            return seq - 1
        return seq

    def recover(self, target):
        if self.retire > target:
            self.retire = target
        row_p = target >> 3

        doomed = [rec for rec in self.live_records() if rec.seq > target]
        doomed_rows = {rec.seq >> 3 for rec in doomed}
        release = [i for i, ckpt in enumerate(self.ckpts) if ckpt and ckpt.row in doomed_rows]

        # restore from the oldest checkpoint at or after the group of P
        used = [c for c in self.ckpts if c and c.row >= row_p]
        if used:
            ckpt = min(used, key=lambda c: c.row)
            self.map = list(ckpt.copy)
            back = ckpt.alloc & self.inflight
            for tag in back:
                self.give_back(tag)
            top = ckpt.row
            self.stats["restores"] += 1
        else:
            top = self.head - 1
            self.stats["walks"] += 1

        # walk one row at a time, lowest lane last
        for r in range(top, row_p - 1, -1):
            self.stats["walk_rows"] += 1
            for rec in reversed(self.rows.get(r, [])):
                if rec.live() and rec.seq > target and rec.new != NONE:
                    self.map[rec.entry()] = rec.old
                    self.give_back(rec.new)

        for rec in doomed:
            rec.state = "dead"
        for i in release:
            self.ckpts[i] = None
        for r in [r for r in self.rows if r > row_p]:
            del self.rows[r]
        self.head = row_p + 1
        self.blocking = [g for g in self.blocking if self.block_in_flight(g)]
        self.refill()
        return doomed

    def flush_all(self):
        target = self.retire
        rec = self.record(target)
        if rec is not None and rec.lo_of_pair() and rec.live():
            target -= 1
        self.retire = target
        self.commit_all()
        doomed = [rec for rec in self.live_records()]
        self.map = list(self.retired)
        for tag in list(self.inflight):
            self.give_back(tag)
        for rec in doomed:
            rec.state = "dead"
        self.ckpts = [None] * len(self.ckpts)
        self.blocking = []
        for r in [r for r in self.rows if r > target >> 3]:
            del self.rows[r]
        self.head = (target >> 3) + 1
        self.refill()
        return target, doomed

    # invariants

    def verify(self):
        expect = list(self.retired)
        live_new = set()
        for rec in self.live_records():
            if rec.new != NONE:
                expect[rec.entry()] = rec.new
                if not self.is_zero(rec.new):
                    live_new.add(rec.new)
        if expect != self.map:
            bad = [e for e in range(64) if expect[e] != self.map[e]]
            raise Mismatch("model invariant: map %s holds %d, the retirement map with the live records "
                           "gives %d" % (half_name(bad[0]), self.map[bad[0]], expect[bad[0]]))
        if live_new != self.inflight:
            raise Mismatch("model invariant: in-flight vector differs from the live records' new tags "
                           "(%s)" % sorted(live_new ^ self.inflight)[:4])
        live = set(self.map) | set(self.retired) | self.inflight
        if self.has_zero:
            live.add(ZERO_TAG)
        both = live & (self.free | set(self.pick))
        if both:
            raise Mismatch("model invariant: tag %d is both live (%s) and free"
                           % (min(both), self.holder(min(both))))
        if self.free & set(self.pick) or len(set(self.pick)) != len(self.pick):
            raise Mismatch("model invariant: a tag is twice in the free list and pick register")
        lost = set(range(TAGS)) - live - self.free - set(self.pick)
        if lost:
            raise Mismatch("model invariant: tag %d is neither live nor free" % min(lost))
        if self.free_count() != TAGS - len(live):
            raise Mismatch("model invariant: free count %d, expected %d"
                           % (self.free_count(), TAGS - len(live)))
        for ckpt in self.ckpts:
            if not ckpt:
                continue
            image = list(self.retired)
            younger = set()
            for rec in self.live_records():
                if rec.seq >> 3 <= ckpt.row:
                    if rec.new != NONE:
                        image[rec.entry()] = rec.new
                elif rec.new != NONE and not self.is_zero(rec.new):
                    younger.add(rec.new)
            if image != ckpt.copy:
                raise Mismatch("model invariant: checkpoint of row %d no longer matches the log"
                               % (ckpt.row % ROWS))
            if not younger <= ckpt.alloc:
                raise Mismatch("model invariant: allocation-since vector of row %d misses tag %d"
                               % (ckpt.row % ROWS, min(younger - ckpt.alloc)))
        if self.commit > self.retire + 1 or self.rows_after_fire() - 1 > ROW_LIMIT:
            raise Mismatch("model invariant: commit or log pointers out of range")


class Checker:
    def __init__(self, checkpoints=4, drain=64, revision="a0"):
        self.checkpoints = checkpoints
        self.revision = revision
        self.drain = drain
        self.notes = []
        self.stats = {"epochs": 0, "accepted": 0, "fired": 0, "uops": 0, "cancelled": 0,
                      "maybe_cancelled": 0, "retires": 0, "flushes": 0, "flushes_ignored": 0,
                      "flush_alls": 0, "credit_lines": 0, "lat": [], "retire_lag": [],
                      "busy_cycles": 0, "full_cycles": 0, "strict_credit": 0, "restores": 0,
                      "walks": 0, "walk_rows": 0, "ckpt_taken": 0, "ckpt_missed": 0,
                      "pick_hits": 0, "pick_lanes": 0, "commits": 0, "serialize": 0, "block": 0,
                      "pair_flushes": 0, "pair_flush_alls": 0, "zero_lanes": 0, "reserve_margin": None}
        self.unit = None
        self.last_cycle = 0

    def note(self, line, text):
        self.notes.append((line, text))

    # epochs

    def start_epoch(self, cycle):
        if self.unit is not None:
            self.end_epoch(cycle)
            if self.first_accept is None:
                self.stats["epochs"] -= 1
        self.unit = Unit(self.checkpoints, self.revision)
        self.queue = []
        self.cancelled = []
        self.cut_sure = -1
        self.cut_maybe = -1
        self.fired_since_flush = True
        self.last_target = None
        self.undone = set()
        self.rob_retired = -1
        self.dispatched = 0
        self.returned = 0
        self.credit_log = []
        self.credit_seen = 0
        self.returned_early = 0
        self.first_accept = None
        self.last_uop = None
        self.last_need = None
        self.prev_uop = None
        self.prev_need = None
        self.stats["epochs"] += 1

    def end_epoch(self, cycle):
        for g in self.queue:
            if g.state == "pending" and g.cycle + self.drain <= cycle:
                raise TraceFail(g.line, "group accepted at cycle %d was not cancelled and never came out "
                                        "(epoch ends at cycle %d)" % (g.cycle, cycle))
        for key in ("restores", "walks", "walk_rows", "ckpt_taken", "ckpt_missed",
                    "pick_hits", "pick_lanes", "commits", "zero_lanes"):
            self.stats[key] += self.unit.stats[key]
        margins = [m for m in (self.stats["reserve_margin"], self.unit.stats["reserve_margin"])
                   if m is not None]
        self.stats["reserve_margin"] = min(margins) if margins else None
        if self.first_accept is not None and self.last_uop is not None:
            self.stats["busy_cycles"] += self.last_uop - self.first_accept + 1

    # parsing

    def parse(self, lines):
        events = []
        last = None
        for number, text in enumerate(lines, 1):
            fields = text.split()
            if not fields or fields[0] != "TRACE":
                continue
            try:
                kind = fields[1]
                if kind not in EVENT_FIELDS or len(fields) != EVENT_FIELDS[kind] + 1:
                    raise ValueError
                cycle = int(fields[2], 10)
                if kind == "ACCEPT":
                    if len(fields[3]) != 1 or len(fields[4]) != 48:
                        raise ValueError
                    data = (int(fields[3], 16), int(fields[4], 16))
                elif kind == "UOP":
                    if len(fields[4]) != 14:
                        raise ValueError
                    lane = int(fields[3], 10)
                    if not 0 <= lane < LANES:
                        raise ValueError
                    data = (lane, int(fields[4], 16))
                elif kind in ("RETIRE", "FLUSH"):
                    if len(fields[3]) != 2:
                        raise ValueError
                    data = int(fields[3], 16)
                elif kind == "CREDIT":
                    data = int(fields[3], 10)
                    if not 0 <= data <= LANES:
                        raise ValueError
                else:
                    data = None
            except (ValueError, IndexError):
                raise TraceFail(number, "unparsed trace line")
            if last is not None and cycle < last:
                raise TraceFail(number, "cycle %d is earlier than the line before (%d)" % (cycle, last))
            last = cycle
            events.append((cycle, EVENT_ORDER[kind], number, kind, data))
        if not events:
            raise TraceFail(0, "no trace lines")
        events.sort(key=lambda e: (e[0], e[1], e[2]))
        self.credit_check = any(e[3] == "CREDIT" for e in events)
        return events

    # replay

    def run(self, lines):
        events = self.parse(lines)
        self.start_epoch(events[0][0])
        i = 0
        while i < len(events):
            cycle = events[i][0]
            j = i
            while j < len(events) and events[j][0] == cycle:
                j += 1
            self.cycle(cycle, events[i:j])
            i = j
        self.last_cycle = events[-1][0]
        self.end_epoch(self.last_cycle)
        return self.summary()

    def cycle(self, cycle, events):
        by_kind = {}
        for event in events:
            by_kind.setdefault(event[3], []).append(event)
        for kind in ("RETIRE", "FLUSH", "FLUSHALL", "ACCEPT"):
            if len(by_kind.get(kind, [])) > 1:
                raise TraceFail(by_kind[kind][1][2], "two %s lines in one cycle" % kind)
        self.retired_now = None
        if "UOP" in by_kind:
            self.uops(cycle, by_kind["UOP"])
        for event in by_kind.get("CREDIT", []):
            self.credit(cycle, event[2], event[4])
        if "RETIRE" in by_kind:
            self.retire(cycle, by_kind["RETIRE"][0][2], by_kind["RETIRE"][0][4])
        if "FLUSHALL" in by_kind:
            self.flush_all(cycle, by_kind["FLUSHALL"][0][2])
            if "FLUSH" in by_kind:
                self.note(by_kind["FLUSH"][0][2], "flush overridden by the flush-all of the same cycle")
        elif "FLUSH" in by_kind:
            self.flush(cycle, by_kind["FLUSH"][0][2], by_kind["FLUSH"][0][4])
        if "ACCEPT" in by_kind:
            self.accept(cycle, by_kind["ACCEPT"][0][2], by_kind["ACCEPT"][0][4])
        if "RESET" in by_kind:
            self.start_epoch(cycle)
        try:
            self.unit.verify()
        except Mismatch as err:
            raise TraceFail(events[-1][2], str(err.args[0]))

    def accept(self, cycle, line, data):
        valid, bits = data
        if valid == 0:
            raise TraceFail(line, "decode transfer with dec_valid zero")
        group = Group(line, cycle, valid, bits)
        self.stats["accepted"] += 1
        if self.first_accept is None:
            self.first_accept = cycle
        if cycle <= self.cut_sure:
            group.state = "cancelled"
            group.cut = self.cut_sure - 1
            self.cancelled.append(group)
            self.stats["cancelled"] += 1
            return
        if cycle <= self.cut_maybe:
            group.state = "optional"
        self.queue.append(group)

    def match(self, cycle, uops):
        lanes = {u.lane: u for u in uops}

        def fits(g):
            return set(g.lane_op) == set(lanes) and all(
                g.lane_op[l].payload == lanes[l].payload for l in lanes)

        for pos, g in enumerate(self.queue):
            if g.cycle >= cycle:
                break
            if fits(g):
                return pos
            if g.state != "optional":
                break
        line = uops[0].line
        for g in reversed(self.cancelled):
            if g.cycle < cycle and fits(g):
                raise TraceFail(line, "micro-ops of the group accepted at cycle %d (line %d) come out, "
                                      "but the flush at cycle %d cancelled it" % (g.cycle, g.line, g.cut))
        heads = [g for g in self.queue if g.state == "pending" and g.cycle < cycle]
        if not heads:
            raise TraceFail(line, "micro-ops at cycle %d belong to no accepted group" % cycle)
        g = heads[0]
        if set(lanes) < set(g.lane_op) and all(g.lane_op[l].payload == lanes[l].payload for l in lanes):
            raise TraceFail(line, "lanes %s of the group accepted at cycle %d come out without lanes %s"
                            % (sorted(lanes), g.cycle, sorted(set(g.lane_op) - set(lanes))))
        raise TraceFail(line, "micro-ops at cycle %d (lanes %s) do not match the oldest waiting group, "
                              "accepted at cycle %d (line %d, lanes %s)"
                        % (cycle, sorted(lanes), g.cycle, g.line, sorted(g.lane_op)))

    def uops(self, cycle, events):
        uops = [Uop(e[2], e[4][0], e[4][1]) for e in events]
        seen = set()
        for prev, uop in zip([None] + uops, uops):
            if uop.lane in seen:
                raise TraceFail(uop.line, "lane %d twice in one cycle" % uop.lane)
            if prev is not None and uop.lane < prev.lane:
                raise TraceFail(uop.line, "lane %d comes after lane %d, not in lane order"
                                % (uop.lane, prev.lane))
            seen.add(uop.lane)

        pos = self.match(cycle, uops)
        for g in self.queue[:pos]:
            g.state = "cancelled"
        group = self.queue[pos]
        del self.queue[:pos + 1]

        unit = self.unit
        for uop in uops:
            want = 8 * (unit.head % ROWS) + uop.lane
            if uop.record != want:
                raise TraceFail(uop.line, "record index 0x%02x, expected 0x%02x (row %d lane %d)"
                                % (uop.record, want, unit.head % ROWS, uop.lane))
        before = self.last_need if self.last_uop == cycle - 1 else None
        before2 = None
        if self.last_uop == cycle - 2:
            before2 = self.last_need
        elif self.prev_uop == cycle - 2:
            before2 = self.prev_need
        try:
            unit.fire_rules(group, before, before2)
        except Mismatch as err:
            raise TraceFail(uops[0].line, err.args[0])
        self.prev_uop = self.last_uop
        self.prev_need = self.last_need
        self.last_need = unit.need(group)

        # credits
        self.dispatched += len(uops)
        if self.credit_check:
            held = self.dispatched - self.returned
            if held > CREDITS:
                raise TraceFail(uops[0].line, "%d micro-ops held by the receiver, %d credits exist"
                                % (held, CREDITS))
            while self.credit_seen < len(self.credit_log) and self.credit_log[self.credit_seen][0] <= cycle - 3:
                self.returned_early += self.credit_log[self.credit_seen][1]
                self.credit_seen += 1
            if self.dispatched - self.returned_early > CREDITS:
                self.stats["strict_credit"] += 1
                self.note(uops[0].line, "fire used a credit returned less than three cycles before dispatch")

        try:
            unit.fire(group, {u.lane: u for u in uops}, cycle)
        except Mismatch as err:
            text, line = err.args[0]
            raise TraceFail(line, text)

        self.fired_since_flush = True
        self.undone = set()
        self.stats["fired"] += 1
        self.stats["serialize"] += group.serialize
        self.stats["block"] += group.block
        self.stats["uops"] += len(uops)
        if len(uops) == LANES:
            self.stats["full_cycles"] += 1
        self.stats["lat"].append(cycle - group.cycle)
        if cycle - group.cycle < 4:
            self.note(uops[0].line, "latency %d cycles, below the pipeline's four" % (cycle - group.cycle))
        self.last_uop = cycle

    def credit(self, cycle, line, count):
        self.stats["credit_lines"] += 1
        self.returned += count
        self.credit_log.append((cycle, count))
        if self.returned > self.dispatched:
            raise TraceFail(line, "receiver returned %d credits for %d micro-ops"
                            % (self.returned, self.dispatched))

    def retire(self, cycle, line, index):
        unit = self.unit
        seq = unit.resolve(index)
        rec = unit.record(seq)
        self.stats["retires"] += 1
        fresh = rec is not None and rec.live() and seq > unit.retire
        if not fresh:
            if seq == unit.retire or (seq == self.rob_retired and not (rec and rec.live())):
                self.retired_now = seq
                return
            if index in self.undone or (rec is not None and rec.state == "dead"):
                raise TraceFail(line, "retire names 0x%02x, which a flush undid (a flush at a lo record "
                                      "undoes the lo as well)" % index)
            raise TraceFail(line, "retire names 0x%02x, which is not a dispatched record younger than "
                                  "the last retired one" % index)
        self.stats["retire_lag"].append(cycle - rec.cycle)
        unit.retire_to(seq)
        self.retired_now = seq
        self.rob_retired = seq

    def flush(self, cycle, line, index):
        unit = self.unit
        seq = unit.resolve(index)
        rec = unit.record(seq)
        self.stats["flushes"] += 1
        if self.retired_now is not None and seq < self.retired_now:
            raise TraceFail(line, "retire of the same cycle names a record younger than P")

        # the rob may still name a lo record that the unit pulled its retire pointer back over
        known = seq in (unit.retire, self.rob_retired) or (rec is not None and rec.live())
        if known and seq >= unit.retire:
            target = unit.adjust(seq)
            if not self.fired_since_flush and self.last_target is not None and target >= self.last_target:
                self.maybe_ignored(cycle, line)
                return
            self.stats["pair_flushes"] += target != seq
            doomed = unit.recover(target)
            self.cut(cycle, target, doomed)
            return
        if index in self.undone:
            self.maybe_ignored(cycle, line)
            return
        raise TraceFail(line, "flush names 0x%02x, which is neither a dispatched live record nor the "
                              "last retired one" % index)

    def maybe_ignored(self, cycle, line):
        # taken as a flush during recovery, which the unit ignores, but decode may already have
        # switched paths, so the groups up to the cut-off may or may not come out
        self.stats["flushes_ignored"] += 1
        self.note(line, "flush not older than the recovery target, may be ignored")
        for g in self.queue:
            if g.state == "pending" and g.cycle <= cycle + 1:
                g.state = "optional"
                self.stats["maybe_cancelled"] += 1
        self.cut_maybe = cycle + 1

    def flush_all(self, cycle, line):
        self.stats["flush_alls"] += 1
        before = self.unit.retire
        target, doomed = self.unit.flush_all()
        self.stats["pair_flush_alls"] += target != before
        self.cut(cycle, target, doomed)

    def cut(self, cycle, target, doomed):
        self.fired_since_flush = False
        self.last_target = target
        self.undone.update(rec.seq & 0xFF for rec in doomed)
        keep = []
        for g in self.queue:
            if g.cycle <= cycle + 1:
                g.state = "cancelled"
                g.cut = cycle
                self.cancelled.append(g)
                self.stats["cancelled"] += 1
            else:
                keep.append(g)
        self.queue = keep
        self.cut_sure = cycle + 1
        self.cancelled = self.cancelled[-64:]

    def summary(self):
        s = self.stats
        lat = s["lat"]
        out = []
        out.append("%d epochs, %d groups accepted, %d fired, %d cancelled, %d maybe cancelled"
                   % (s["epochs"], s["accepted"], s["fired"], s["cancelled"], s["maybe_cancelled"]))
        out.append("%d micro-ops, %d retires, %d commits, %d flushes (%d maybe ignored), %d flush-alls"
                   % (s["uops"], s["retires"], s["commits"], s["flushes"], s["flushes_ignored"],
                      s["flush_alls"]))
        out.append("recovery in the model: %d restores, %d walks, %d rows walked, checkpoints %d taken "
                   "and %d missed" % (s["restores"], s["walks"], s["walk_rows"], s["ckpt_taken"],
                                      s["ckpt_missed"]))
        out.append("%d serialize and %d block groups fired, %d flushes and %d flush-alls moved back from "
                   "a lo record" % (s["serialize"], s["block"], s["pair_flushes"], s["pair_flush_alls"]))
        if lat:
            out.append("latency accept to dispatch: min %d, mean %.2f, max %d cycles, %d groups at 4"
                       % (min(lat), sum(lat) / len(lat), max(lat), lat.count(4)))
        if s["busy_cycles"]:
            out.append("half micro-ops per cycle: %.3f over %d cycles from the first accept to the last "
                       "dispatch, %d cycles with eight" % (s["uops"] / s["busy_cycles"],
                                                          s["busy_cycles"], s["full_cycles"]))
        if s["retire_lag"]:
            lag = s["retire_lag"]
            out.append("dispatch to retire: mean %.2f, max %d cycles" % (sum(lag) / len(lag), max(lag)))
        if s["pick_lanes"]:
            out.append("new tags equal to the model's pick order: %d of %d (not checked)"
                       % (s["pick_hits"], s["pick_lanes"]))
        if s["credit_lines"]:
            out.append("credits checked on %d CREDIT lines, %d fires used a credit of the last two "
                       "cycles" % (s["credit_lines"], s["strict_credit"]))
        else:
            out.append("credits not checked: the trace has no CREDIT lines")
        if self.revision in ("a1", "b0", "c0"):
            margin = s["reserve_margin"]
            zero = "%d zero-idiom lanes, " % s["zero_lanes"] if self.revision in ("b0", "c0") else ""
            out.append("revision %s: %slowest free count beyond what fire rule 8 needs at a fire with rows in "
                       "flight %s" % (self.revision.upper(), zero, "none" if margin is None else margin))
            out.append("fire rule 8 checked as a bound, not cycle by cycle: the model's free count is never "
                       "below the unit's, and a fire needs %d of it, or %d less the need of a group "
                       "dispatched in the cycle before" % (RULE8_COUNT, RULE8_COUNT + BACK_TO_BACK))
        return out


def trace_revision(lines):
    for text in lines:
        if text.startswith("# revision:"):
            return text[len("# revision:"):].strip().lower()
    return None


def check_file(path, checkpoints=4, drain=64, revision=None):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as err:
        return False, None, "cannot read trace: %s" % err, Checker(checkpoints, drain), []
    named = trace_revision(lines)
    if named is not None and named not in REVISIONS:
        return False, None, "unknown revision %r in the trace" % named, Checker(checkpoints, drain), []
    if named is not None and revision is not None and named != revision:
        return (False, None, "trace is for revision %s, --revision %s given" % (named, revision),
                Checker(checkpoints, drain), [])
    checker = Checker(checkpoints, drain, named or revision or "a0")
    try:
        summary = checker.run(lines)
    except TraceFail as fail:
        text = lines[fail.line - 1] if 0 < fail.line <= len(lines) else ""
        return False, fail.line, fail.message, checker, [text]
    return True, None, None, checker, summary


def cmd_check(args):
    ok, line, message, checker, extra = check_file(args.trace, args.checkpoints, args.drain, args.revision)
    for note_line, text in checker.notes[:args.notes]:
        print("note: %s:%d: %s" % (args.trace, note_line, text))
    if len(checker.notes) > args.notes:
        print("note: %d more notes" % (len(checker.notes) - args.notes))
    if not ok:
        print("FAIL %s:%s: %s" % (args.trace, line, message))
        for text in extra:
            if text:
                print("  " + text)
        return 1
    for text in extra:
        print(text)
    print("PASS %s (revision %s)" % (args.trace, checker.revision.upper()))
    return 0


def expectation(path):
    name = os.path.basename(path)
    want = ("fail", None, None) if name.startswith("bad_") else ("pass", None, None)
    with open(path) as handle:
        for text in handle:
            if text.startswith("# expect:"):
                fields = text[len("# expect:"):].split(None, 2)
                if fields[0] == "pass":
                    want = ("pass", None, None)
                else:
                    want = ("fail", int(fields[1]), fields[2].strip() if len(fields) > 2 else None)
    return want


def unit_cases():
    results = []

    def case(name, cond):
        results.append((name, bool(cond)))

    op = Op(1, (1 << 47) | (0x1234 << 32) | (1 << 24) | (1 << 21) | (3 << 5) | 7 | (1 << 20))
    case("op fields", op.dst == 7 and op.src[0] == 3 and op.src_en == [1, 0, 0] and op.wide
         and op.lanes() == [2, 3] and op.payload == 0x9234)
    narrow = Op(3, (1 << 25))
    case("narrow hi lane", narrow.lanes() == [7])
    unit = Unit()
    case("reset map", unit.map[2 * 5 + 1] == 37 and unit.map[2 * 5] == 5 and unit.free_count() == 128)
    case("reset pick", unit.pick == list(range(64, 72)))
    unit.head = 3
    case("resolve window", unit.resolve(0x17) == 0x17 and unit.resolve(0xFF) == -1
         and unit.resolve(0x18) == 0x18 - RECORDS)
    unit.head = 40
    case("resolve wrap", unit.resolve(0x3F) == 0x13F and unit.resolve(0x40) == 0x40)

    # the invariant check must see a broken state
    def broken(change, text):
        unit = Unit()
        change(unit)
        try:
            unit.verify()
        except Mismatch as err:
            return text in err.args[0]
        return False

    case("invariant: mapped and free", broken(lambda u: u.free.add(u.map[3]), "both live"))
    case("invariant: lost tag", broken(lambda u: u.free.discard(100), "neither live nor free"))
    case("invariant: map against log", broken(lambda u: u.map.__setitem__(3, 100) or u.free.discard(100),
                                             "the retirement map with the live records"))
    case("invariant: in-flight vector", broken(lambda u: u.inflight.add(100) or u.free.discard(100),
                                               "in-flight vector"))

    def stale(u):
        u.ckpts[0] = Checkpoint(-1, list(u.map))
        u.ckpts[0].copy[0] = 99
    case("invariant: checkpoint", broken(stale, "checkpoint"))
    return results


def b0_unit_cases():
    results = []

    def case(name, cond):
        results.append((name, bool(cond)))

    unit = Unit(revision="b0")
    case("reset free count 127", unit.free_count() == 127 and ZERO_TAG not in unit.free
         and unit.pick == list(range(64, 72)))
    op = Op(0, (1 << 47) | (1 << 24) | (1 << 20) | 4)
    plain = Op(1, (1 << 47) | (1 << 21) | 4)
    case("zero idiom needs dst_en", unit.zero_idiom(op) and not unit.zero_idiom(plain)
         and not Unit().zero_idiom(op))

    def broken(change, text):
        unit = Unit(revision="b0")
        change(unit)
        try:
            unit.verify()
        except Mismatch as err:
            return text in err.args[0]
        return False

    case("invariant: zero tag free", broken(lambda u: u.free.add(ZERO_TAG), "tag 191 is both live"))
    case("invariant: zero tag in flight", broken(lambda u: u.inflight.add(ZERO_TAG), "in-flight vector"))
    case("invariant: tag 190 lost", broken(lambda u: u.free.discard(190), "tag 190 is neither live nor free"))

    # a marked op is a zero idiom only as the last valid op of its group
    def ops(*words):
        valid = bits = 0
        for k, word in words:
            valid |= 1 << k
            bits |= word << (OP_BITS * k)
        return Group(0, 0, valid, bits)

    wide_zero = (1 << 47) | (1 << 24) | (1 << 20) | 4
    narrow = (1 << 20) | (1 << 21) | (4 << 5) | 5
    first = ops((0, wide_zero), (1, narrow))
    last = ops((0, narrow), (2, wide_zero))
    case("marked op followed by a valid op is renamed as usual (need 3)",
         not unit.zero_idiom(first.ops[0]) and unit.need(first) == 3)
    case("marked op after an empty slot and before none is a zero idiom (need 1)",
         unit.zero_idiom(last.ops[1]) and unit.need(last) == 1)

    # the example of the specification: 11 tags free with rows in flight, eight back at edge e
    def returns_at(rule, need):
        rule.edge(need)
        rule.edge(need)
        return [rule.edge(need, returned=8), rule.edge(need), rule.edge(need)]

    case("fire rule 8: a group of eight with 11 free tags and eight back at edge e waits at e and e + 1 "
         "and fires at e + 2", returns_at(Reserve(11), 8) == [False, False, True])
    case("fire rule 8: a group of one waits at e and e + 1 as well",
         returns_at(Reserve(11), 1) == [False, False, True])
    case("fire rule 8: a group of zero idioms alone waits with 11 free tags",
         not Reserve(11).edge(0) and Reserve(12).edge(0))
    case("fire rule 8: with the exact count of the cycle before the edge the group of eight fires at e + 1",
         returns_at(Reserve(11, exact=True), 8) == [False, True, False])
    case("fire rule 8: with the exact count the group of one fires at once",
         returns_at(Reserve(11, exact=True), 1)[0] is True)
    case("fire rule 8: a threshold of 4 instead of 12 lets the group of one fire at once",
         returns_at(Reserve(11, count=RESERVE), 1)[0] is True)

    # thirteen groups of eight, one of four and two of eight, back to back from 127 free tags
    def stream(rule):
        needs = [8] * 13 + [4, 8, 8]
        fired = []
        low = rule.free
        for edge in range(40):
            if len(fired) < len(needs) and rule.edge(needs[len(fired)], rows=len(fired)):
                fired.append(edge)
            elif len(fired) == len(needs):
                rule.edge()
            low = min(low, rule.free)
        return fired, low, rule.free

    fired, low, left = stream(Reserve())
    case("fire rule 8: a group of eight right behind a fire waits with 19 free tags (%d fires, lowest "
         "count %d)" % (len(fired), low), fired == list(range(15)) and low == 11 and left == 11)
    fired, low, left = stream(Reserve(back_to_back=0))
    case("fire rule 8: without the eight tags of the fire of the edge before, the same stream ends with "
         "%d free tags, below the reserve" % low, len(fired) == 16 and low == 3)

    # the lowest count that the rule allows, 20 tags before two groups of eight back to back
    def lowest(rule):
        needs = [8] * 13 + [3, 8, 8, 0, 1]
        fired = []
        for edge in range(30):
            if len(fired) < len(needs) and rule.edge(needs[len(fired)], rows=len(fired)):
                fired.append(edge)
            else:
                rule.edge()
        return len(fired), rule.free

    count, left = lowest(Reserve())
    case("fire rule 8: a stream can leave exactly 4 tags, and then groups of none and of one wait "
         "(%d fires, %d tags left)" % (count, left), count == 16 and left == 4)
    count, left = lowest(Reserve(count=RESERVE))
    case("fire rule 8: with a threshold of 4 the groups of none and of one take the reserve "
         "(%d fires, %d tags left)" % (count, left), count == 18 and left == 3)

    for seed in range(1, 9):
        error, seen = explore(Unit(revision="b0"), seed, 3000)
        case("random sequence %d: nothing in flight never holds a group and the free count stays at 4 or "
             "more at every edge (%d holds by the reserve, %d of them where the exact count would fire, "
             "%d empty logs, %d flush-alls)"
             % (seed, seen["reserve"], seen["late"], seen["empty"], seen["flush_all"]),
             error is None and seen["reserve"] and seen["late"] and seen["empty"])
        if error:
            print("     " + error)
    leaky, seen = explore(LeakyFlushAll(revision="b0"), 1, 3000, invariants=False)
    case("random sequence with a flush-all that loses its in-flight tags is caught",
         leaky is not None and "cannot fire" in leaky)
    short, seen = explore(Unit(revision="b0"), 1, 3000, back_to_back=0)
    case("random sequence that takes the fire of the edge before at its need is caught",
         short is not None and ("fire rule 8" in short or "below the reserve" in short))
    low, seen = explore(Unit(revision="b0"), 1, 3000, count=RESERVE)
    case("random sequence with a threshold of 4 instead of 12 is caught",
         low is not None and ("fire rule 8" in low or "below the reserve" in low))
    return results


def c0_unit_cases(folder, checkpoints=4, drain=64):
    results = []

    def case(name, cond):
        results.append((name, bool(cond)))

    unit = Unit(revision="c0")
    case("reset free count 127 with tag 191 out of the free list", unit.free_count() == 127
         and ZERO_TAG not in unit.free and unit.pick == list(range(64, 72)))

    def ops(*words):
        valid = bits = 0
        for k, word in words:
            valid |= 1 << k
            bits |= word << (OP_BITS * k)
        return Group(0, 0, valid, bits)

    def word(dst=None, srcs=(), wide=False, hi=0, cross=(0, 0, 0), ckpt=False, zero=False):
        bits = (1 << 20 | dst) if dst is not None else 0
        for i, src in enumerate(srcs):
            bits |= src << (5 + 5 * i) | 1 << (21 + i)
        bits |= int(wide) << 24 | hi << 25 | cross[0] << 26 | cross[1] << 27 | cross[2] << 28
        return bits | int(ckpt) << 29 | int(zero) << 47

    marked = ops(*[(k, word(dst=k, zero=True)) for k in range(4)])
    case("a marked op with a destination is a zero idiom in every slot, in revision B0 only in the last",
         all(unit.zero_idiom(op) for op in marked.ops)
         and [Unit(revision="b0").zero_idiom(op) for op in marked.ops] == [False, False, False, True])
    case("a marked op without a destination is no zero idiom",
         not unit.zero_idiom(ops((0, word(srcs=(1,), zero=True))).ops[0]))

    # the unit's answer for a group, with the rule of revision C0 restated lane by lane
    def renamed(unit, group):
        tags = iter(list(unit.pick))
        written = {}
        uops = {}
        for op in group.ops:
            updates = []
            for lane in op.lanes():
                half = lane & 1
                uop = Uop(0, lane, 0)
                uop.src = [NONE] * 3
                for i in range(3):
                    if op.src_en[i]:
                        entry = 2 * op.src[i] + (half ^ op.cross[i])
                        uop.src[i] = written.get(entry, unit.map[entry])
                uop.dst = NONE
                if op.dst_en:
                    uop.dst = ZERO_TAG if op.reserved else next(tags)
                    updates.append((2 * op.dst + half, uop.dst))
                uops[lane] = uop
            written.update(updates)
        return uops

    def rejects(unit, group, uops):
        try:
            unit.fire(group, uops, 0)
        except Mismatch as err:
            return err.args[0][0]
        return None

    # In slot 3 the rule of revision B0 gives the same tags, so the wrong model there renames a marked op
    # as an ordinary op.
    class MarkIgnored(Unit):
        def zero_idiom(self, op):
            return False

    # one zero idiom in slot k, wide ops around it, each reading the op before straight and crossed
    shapes = (("narrow lo", dict(hi=0)), ("narrow hi", dict(hi=1)), ("wide", dict(wide=True)))
    for slot in range(4):
        for shape, fields in shapes:
            words = []
            for k in range(4):
                reads = dict(srcs=(7 + k, 7 + k), cross=(0, 1, 0))
                if k == slot:
                    words.append((k, word(dst=8 + k, zero=True, **reads, **fields)))
                else:
                    words.append((k, word(dst=8 + k, wide=True, **reads)))
            group = ops(*words)
            unit = Unit(revision="c0")
            pick = list(unit.pick)
            uops = renamed(unit, group)
            zero_lanes = group.ops[slot].lanes()
            after = [lane for lane in sorted(uops) if lane > zero_lanes[-1] and uops[lane].dst != ZERO_TAG]
            readers = [uops[lane] for lane in (2 * slot + 2, 2 * slot + 3) if lane in uops]
            error = rejects(unit, group, uops)
            entries = [2 * (8 + slot) + (lane & 1) for lane in zero_lanes]
            good = (error is None and unit.need(group) == 6 and unit.free_count() == 121
                    and all(unit.map[e] == ZERO_TAG for e in entries)
                    and all(unit.rows[0][lane].new == ZERO_TAG and unit.rows[0][lane].old == Unit().map[e]
                            for lane, e in zip(zero_lanes, entries))
                    and ZERO_TAG not in unit.inflight and unit.pick[:2] == pick[6:])
            if after:
                good = good and uops[after[0]].dst == pick[2 * slot]
            if readers:
                good = good and sum(src == ZERO_TAG for uop in readers for src in uop.src) == len(zero_lanes) * 2
            if slot < 3:
                wrong = "revision B0"
                caught = rejects(Unit(revision="b0"), group, renamed(Unit(revision="c0"), group))
            else:
                wrong = "a marked op renamed as usual"
                caught = rejects(MarkIgnored(revision="c0"), group, renamed(Unit(revision="c0"), group))
            case("zero idiom %s in slot %d: tag 191 in its lanes, map and records, the next lane takes the "
                 "next pick tag, later reads see 191 (model with the rule of %s: %s)"
                 % (shape, slot, wrong, caught), good and caught is not None)
            if error:
                print("     " + error)

    # a reader and a writer of the zero idiom's halves in its group, then commit and walk
    group = ops((0, word(dst=5, wide=True, zero=True)),
                (1, word(dst=6, srcs=(5, 5), cross=(0, 1, 0))),
                (2, word(dst=5, srcs=(5,), wide=True)),
                (3, word(dst=7, srcs=(5,), wide=True)))
    unit = Unit(revision="c0")
    uops = renamed(unit, group)
    error = rejects(unit, group, uops)
    writer = unit.rows[0][4:6] if error is None else []
    case("younger reader sees 191 straight and crossed, younger writer has old tag 191 and sets the map",
         error is None and uops[2].src[:2] == [ZERO_TAG, ZERO_TAG] and [r.old for r in writer] == [191, 191]
         and unit.map[10:12] == [r.new for r in writer] and uops[6].src[0] == writer[0].new)
    walked = Unit(revision="c0")
    error = rejects(walked, group, renamed(walked, group))
    walked.recover(1)
    case("walk to the zero idiom gives the halves back old tag 191 and frees every pick tag",
         error is None and walked.map[10:12] == [ZERO_TAG, ZERO_TAG] and walked.map[12] == 6 and walked.free_count() == 127)
    unit.retire_to(7)
    case("commit frees the old tags of the zero idiom and of the ordinary ops, nothing for old tag 191",
         error is None and unit.free_count() == 127 - 5 + 5 and {5, 37, 6, 7, 39} <= unit.free | set(unit.pick)
         and unit.retired[10:12] == [r.new for r in writer] and ZERO_TAG not in unit.free)
    caught = rejects(Unit(revision="b0"), group, renamed(Unit(revision="c0"), group))
    case("reader and writer case fails with the rule of revision B0 (%s)" % caught, caught is not None)

    # a group of zero idioms only
    group = ops((0, word(dst=1, wide=True, zero=True)), (1, word(dst=2, srcs=(1,), zero=True)),
                (2, word(dst=3, srcs=(2,), hi=1, cross=(1, 0, 0), zero=True)),
                (3, word(dst=4, srcs=(1,), wide=True, zero=True)))
    unit = Unit(revision="c0")
    pick = list(unit.pick)
    error = rejects(unit, group, renamed(unit, group))
    case("group of zero idioms only: need 0, the pick register and free count unchanged, tag 191 mapped",
         error is None and unit.need(group) == 0 and unit.pick == pick and unit.free_count() == 127
         and not unit.inflight and [unit.map[e] for e in (2, 3, 4, 7, 8, 9)] == [ZERO_TAG] * 6)
    case("fire rule 8: a group of zero idioms only waits with 11 free tags and rows in flight",
         not Reserve(11).edge(unit.need(group)) and Reserve(12).edge(unit.need(group)))
    caught = rejects(Unit(revision="b0"), group, renamed(Unit(revision="c0"), group))
    case("group of zero idioms only fails with the rule of revision B0 (need %d, %s)"
         % (Unit(revision="b0").need(group), caught), caught is not None)

    # checkpoint of a group with zero idioms, restore, walk and flush-all
    first = ops((0, word(dst=1, wide=True, ckpt=True, zero=True)), (1, word(dst=2, srcs=(1,), wide=True)),
                (2, word(dst=2, srcs=(2,), hi=1, zero=True)), (3, word(dst=3, srcs=(2,), cross=(1, 0, 0))))
    second = ops((0, word(dst=1, wide=True)), (1, word(dst=2, wide=True)))
    unit = Unit(revision="c0")
    error = rejects(unit, first, renamed(unit, first))
    ckpt = unit.ckpts[0]
    case("checkpoint taken by a group with zero idioms holds 191 for v1 and v2.hi",
         error is None and ckpt is not None and ckpt.copy[2:6] == [ZERO_TAG, ZERO_TAG, 64, ZERO_TAG])
    error = error or rejects(unit, second, renamed(unit, second))
    case("allocation-since vector of that checkpoint never holds 191",
         error is None and ckpt is not None and ckpt.alloc == {67, 68, 69, 70})
    unit.recover(6)
    case("restore to the end of the group loads 191 from the checkpoint and frees the younger tags",
         unit.map[2:6] == [ZERO_TAG, ZERO_TAG, 64, ZERO_TAG] and unit.stats["restores"] == 1
         and unit.free_count() == 124)
    unit.recover(1)
    case("walk back to the zero idiom in slot 0 keeps 191 for v1 and undoes v2 and v3",
         unit.map[2:8] == [ZERO_TAG, ZERO_TAG, 2, 34, 3, 35] and unit.free_count() == 127)
    unit = Unit(revision="c0")
    error = rejects(unit, first, renamed(unit, first)) or rejects(unit, second, renamed(unit, second))
    unit.retire_to(5)
    unit.flush_all()
    case("flush-all after the zero idioms retired loads 191 from the retirement map, frees the tags of "
         "v1 and v2 from reset and no 191, and keeps 64",
         error is None and unit.map[2:8] == [ZERO_TAG, ZERO_TAG, 64, ZERO_TAG, 3, 35] and ZERO_TAG not in unit.free
         and unit.free_count() == 130)
    caught = rejects(Unit(revision="b0"), first, renamed(Unit(revision="c0"), first))
    case("checkpoint and recovery cases fail with the rule of revision B0 (%s)" % caught, caught is not None)

    # the traces of revision C0 with the rule of revision B0
    for path in sorted(glob.glob(os.path.join(folder, "c0_*.trace"))):
        with open(path) as handle:
            lines = handle.read().splitlines()
        try:
            Checker(checkpoints, drain, "b0").run(lines)
            caught = None
        except TraceFail as fail:
            caught = "line %d: %s" % (fail.line, fail.message)
        case("trace %s fails with the rule of revision B0 (%s)" % (os.path.basename(path), caught),
             caught is not None)

    for seed in range(1, 5):
        unit = Unit(revision="c0")
        error, seen = explore(unit, seed, 3000)
        case("random sequence %d: nothing in flight never holds a group and the free count stays at 4 or "
             "more at every edge (%d zero-idiom lanes, %d holds by the reserve, %d empty logs, %d flush-alls)"
             % (seed, unit.stats["zero_lanes"], seen["reserve"], seen["empty"], seen["flush_all"]),
             error is None and unit.stats["zero_lanes"] and seen["reserve"] and seen["empty"])
        if error:
            print("     " + error)
    leaky, seen = explore(LeakyFlushAll(revision="c0"), 1, 3000, invariants=False)
    case("random sequence with a flush-all that loses its in-flight tags is caught",
         leaky is not None and "cannot fire" in leaky)
    return results

def a1_unit_cases():
    results = []

    def case(name, cond):
        results.append((name, bool(cond)))

    unit = Unit(revision="a1")
    case("reset free count 128 with tag 191 free", unit.free_count() == 128 and ZERO_TAG in unit.free
         and unit.pick == list(range(64, 72)))
    marked = Group(0, 0, 1, (1 << 47) | (1 << 24) | (1 << 20) | 4)
    case("a wide marked op as the last op is an ordinary op (need 2)",
         not unit.zero_idiom(marked.ops[0]) and unit.need(marked) == 2)
    case("tag 191 is no zero tag", not unit.is_zero(ZERO_TAG))

    # thirteen groups of eight and groups of four, eight and eight from 128 free tags, then groups of
    # none and of one
    def lowest(rule):
        needs = [8] * 13 + [4, 8, 8, 0, 1]
        fired = []
        for edge in range(30):
            if len(fired) < len(needs) and rule.edge(needs[len(fired)], rows=len(fired)):
                fired.append(edge)
            elif len(fired) == len(needs):
                rule.edge()
        return fired, rule.free

    fired, left = lowest(Reserve(TAGS - 64, registered=REGISTERED))
    case("fire rule 8: a stream leaves exactly 4 of 128 tags, the last group of eight one edge late, and "
         "then groups of none and of one wait (%d fires, %d tags left)" % (len(fired), left),
         fired == list(range(15)) + [16] and left == 4)
    fired, left = lowest(Reserve(TAGS - 64, count=RESERVE, registered=(20, 12, 12, 4)))
    case("fire rule 8: with thresholds of 20, 12, 12 and 4 the groups of none and of one take the reserve "
         "(%d fires, %d tags left)" % (len(fired), left), len(fired) == 18 and left == 3)

    # the example of the specification one edge later: 11 tags free with rows in flight, eight back
    # at edge e, and the group fires at e + 3
    def returns_at(rule, need):
        rule.edge(need)
        rule.edge(need)
        return [rule.edge(need, returned=8), rule.edge(need), rule.edge(need), rule.edge(need)]

    case("fire rule 8: a group of eight with 11 free tags and eight back at edge e fires at e + 3",
         returns_at(Reserve(11, registered=REGISTERED), 8) == [False, False, False, True])
    case("fire rule 8: a group of one fires at e + 3 as well",
         returns_at(Reserve(11, registered=REGISTERED), 1) == [False, False, False, True])

    # with 12 tags free a group of one waits two edges after a group without destination
    def behind(rule):
        return [rule.edge(need) for need in (0, 1, 1, 1)]

    case("fire rule 8: with 12 tags free a group of one fires three edges after a group without destination",
         behind(Reserve(12, registered=REGISTERED)) == [True, False, False, True])

    # a group of eight at every edge, each returning its eight tags ret edges after its fire
    def full_rate(ret):
        rule = Reserve(TAGS - 64, registered=REGISTERED)
        fires = []
        for edge in range(200):
            back = 8 if edge - ret in fires else 0
            if rule.edge(8, returned=back):
                fires.append(edge)
        return len(fires)

    case("fire rule 8: returns 12 edges after the fire keep a fire at every edge (%d of 200)" % full_rate(12),
         full_rate(12) == 200)
    case("fire rule 8: returns 13 edges after the fire lose edges (%d of 200)" % full_rate(13),
         full_rate(13) < 200)

    for seed in range(1, 9):
        error, seen = explore(Unit(revision="a1"), seed, 3000)
        case("random sequence %d: nothing in flight never holds a group and the free count stays at 4 or "
             "more at every edge (%d holds by the reserve, %d of them where the exact count would fire, "
             "%d empty logs, %d flush-alls)"
             % (seed, seen["reserve"], seen["late"], seen["empty"], seen["flush_all"]),
             error is None and seen["reserve"] and seen["late"] and seen["empty"])
        if error:
            print("     " + error)
    for wrong in ((27, 20, 20, 12), (28, 19, 20, 12), (28, 20, 19, 12), (28, 20, 20, 11), (20, 12, 20, 12)):
        caught = None
        for seed in range(1, 5):
            caught, seen = explore(Unit(revision="a1"), seed, 3000, registered=wrong)
            if caught:
                break
        case("random sequence with thresholds %s instead of %s is caught" % (wrong, REGISTERED),
             caught is not None and ("fire rule 8" in caught or "below the reserve" in caught))
    return results


class Reserve:
    """Fire rule 8 of revision B0 edge by edge, from the unit's registers: the free count of the cycle
    before the last edge, less eight when a group fired at the last edge, against 12 whatever the need.
    With exact set, the rule that the registers cannot give: the tags of the cycle before the edge
    against the need plus the reserve. With registered set to its four thresholds, the form of
    revision A1, decided one edge early into a flop."""

    def __init__(self, free=TAGS - 65, exact=False, back_to_back=BACK_TO_BACK, count=RULE8_COUNT,
                 registered=None):
        self.free = free
        self.count = free
        self.fired = False
        self.exact = exact
        self.back_to_back = back_to_back
        self.wanted = count
        self.registered = registered
        self.ok = free >= count

    # revision A1: the flop loaded at each edge, thresholds after a fire and otherwise, each with and
    # without a fire at the edge before
    def decide(self, fire, rows):
        after_valid, after_idle, valid, idle = self.registered
        if fire:
            return self.count >= (after_valid if self.fired else after_idle)
        return rows == 0 or self.count >= (valid if self.fired else idle)

    def allows(self, need, rows):
        if self.registered:
            return self.ok
        if rows == 0:
            return True
        if self.exact:
            return self.free >= need + RESERVE
        return self.count - (self.back_to_back if self.fired else 0) >= self.wanted

    def edge(self, need=None, rows=1, returned=0):
        fire = need is not None and self.allows(need, rows)
        if self.registered:
            self.ok = self.decide(fire, rows)
        self.count = self.free
        self.free += returned - (need if fire else 0)
        self.fired = fire
        return fire


class LeakyFlushAll(Unit):
    """Deliberately wrong unit: a flush-all drops its in-flight tags instead of freeing them."""

    def give_back(self, tag):
        if self.leaking:
            self.inflight.discard(tag)
        else:
            Unit.give_back(self, tag)

    def flush_all(self):
        self.leaking = True
        try:
            return Unit.flush_all(self)
        finally:
            self.leaking = False

    leaking = False


def explore(unit, seed, steps, invariants=True, back_to_back=BACK_TO_BACK, count=RULE8_COUNT,
            registered=REGISTERED):
    """Random groups, retires, flushes and flush-alls under fire rules 1, 4 and 8, one step an edge.
    Returns land at the edge of their step, and rule 8 reads the count of the cycle before the last
    edge, so within these steps it is decided as in the unit."""
    rng = random.Random(seed)
    seen = {"reserve": 0, "late": 0, "empty": 0, "flush_all": 0}
    counts = [unit.free_count()] * 2
    before = None
    before2 = None
    ok = True
    for step in range(steps):
        if unit.free_count() < RESERVE:
            return ("seed %d step %d: %d tags in the free vector and the pick register, below the reserve"
                    % (seed, step, unit.free_count())), seen
        live = list(unit.live_records())
        if not live:
            seen["empty"] += 1
            if unit.free_count() < LANES + RESERVE or len(unit.pick) < LANES:
                return ("seed %d step %d: nothing in flight, %d tags free and %d in the pick register, "
                        "a group of eight lanes cannot fire" % (seed, step, unit.free_count(),
                                                                 len(unit.pick))), seen

        # alternate phases that drain the free list into the reserve and phases that return tags
        draining = (step // 64) % 2 == 0
        choice = rng.random()
        rule = Reserve(unit.free_count(), back_to_back=back_to_back, count=count,
                       registered=registered if unit.registered else None)
        rule.count = counts[-2]
        rule.fired = before is not None
        rule.ok = ok
        fired = (before, before2)
        before2 = before
        before = None
        try:
            if choice < (0.9 if draining else 0.5):
                result = fire_random(unit, rng, step, draining, rule, fired)
                seen["reserve"] += result[0] == "reserve"
                seen["late"] += result[0] == "reserve" and unit.free_count() >= result[1] + RESERVE
                before = result[1] if result[0] == "fired" else None
            elif choice < (0.96 if draining else 0.85) and live:
                younger = [r for r in live if r.seq > unit.retire]
                if younger:
                    reach = 3 if draining else len(younger)
                    unit.retire_to(rng.choice(younger[:reach]).seq)
            elif choice < (0.99 if draining else 0.97) and live:
                target = rng.choice([unit.retire] + [r.seq for r in live if r.seq > unit.retire])
                unit.recover(unit.adjust(target))
            elif choice >= (0.99 if draining else 0.97):
                seen["flush_all"] += 1
                unit.flush_all()
            if invariants:
                unit.verify()
        except Mismatch as err:
            text = err.args[0][0] if isinstance(err.args[0], tuple) else err.args[0]
            return "seed %d step %d: %s" % (seed, step, text), seen
        if rule.registered:
            ok = rule.decide(before is not None, 1 if live else 0)
        counts.append(unit.free_count())
    return None, seen


def fire_random(unit, rng, step, full, rule, before):
    bits = 0
    valid = 0
    for k in range(4 if full else rng.randint(1, 4)):
        word = rng.randrange(32) | rng.randrange(32) << 5 | rng.randrange(32) << 10
        word |= (rng.random() < 0.9) << 20 | (rng.random() < 0.7) << 21 | (rng.random() < 0.4) << 22
        word |= (rng.random() < (0.95 if full else 0.7)) << 24 | rng.randrange(2) << 25
        word |= rng.randrange(2) << 26 | (rng.random() < 0.1) << 29
        word |= (rng.random() < (0.1 if full else 0.3)) << 47
        bits |= word << (OP_BITS * k)
        valid |= 1 << k
    group = Group(0, step, valid, bits)

    # held by fire rule 1, 4 or 8
    need = unit.need(group)
    if len(unit.pick) < need or unit.rows_after_fire() > ROW_LIMIT:
        return "held", need
    if not rule.allows(need, 1 if unit.in_flight() else 0):
        return "reserve", need

    uops = {}
    tags = iter(list(unit.pick))
    for lane in sorted(group.lane_op):
        op = group.lane_op[lane]
        uop = Uop(0, lane, 0)
        uop.src = [None, None, None]
        if not op.dst_en:
            uop.dst = NONE
        elif unit.zero_idiom(op):
            uop.dst = ZERO_TAG
        else:
            uop.dst = next(tags)
        uops[lane] = uop
    unit.fire_rules(group, *before)
    unit.fire(group, uops, step)
    return "fired", need


def cmd_selftest(args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = args.cases or os.path.join(root, "tests", "cases")
    passed = failed = 0
    tally = {revision: [0, 0] for revision in REVISIONS}
    for revision, cases in (("a0", unit_cases()), ("a1", a1_unit_cases()), ("b0", b0_unit_cases()),
                            ("c0", c0_unit_cases(folder, args.checkpoints, args.drain))):
        for name, ok in cases:
            print("%-4s unit %s: %s" % ("ok" if ok else "FAIL", revision.upper(), name))
            passed += ok
            failed += not ok
            tally[revision][0 if ok else 1] += 1
    paths = sorted(glob.glob(os.path.join(folder, "*.trace")))
    names = [os.path.basename(p)[:-len(".trace")] for p in paths]
    if not paths:
        print("FAIL no traces in %s" % folder)
        failed += 1
    for name in names:
        if not name.startswith("bad_") and not name.startswith("bench_"):
            if not any(other.startswith("bad_" + name) for other in names):
                print("FAIL %s: no deliberately wrong partner bad_%s*.trace" % (name, name))
                failed += 1
    for path in paths:
        name = os.path.basename(path)
        mode, want_line, want_text = expectation(path)
        ok, line, message, checker, extra = check_file(path, args.checkpoints, args.drain)
        revision = checker.revision
        if mode == "pass":
            good = ok
            why = "" if ok else "line %s: %s" % (line, message)
        else:
            good = (not ok and (want_line is None or line == want_line)
                    and (want_text is None or want_text in message))
            why = ("passed, expected a failure" if ok else
                   "line %s: %s (expected line %s: %s)" % (line, message, want_line, want_text))
        if good:
            detail = "" if mode == "pass" else " (fails at line %s: %s)" % (line, message)
            print("ok   %s %s%s" % (revision.upper(), name, detail))
            passed += 1
        else:
            print("FAIL %s %s: %s" % (revision.upper(), name, why))
            failed += 1
        tally[revision][0 if good else 1] += 1
    for revision in REVISIONS:
        print("revision %s: %d passed, %d failed" % (revision.upper(), *tally[revision]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(prog="ren_model.py")
    parser.add_argument("--checkpoints", type=int, default=4, help="NUM_CKPT, 2 to 6")
    parser.add_argument("--drain", type=int, default=64,
                        help="cycles before the end of an epoch in which a group may still be waiting")
    parser.add_argument("--revision", choices=REVISIONS,
                        help="a0, a1, b0 or c0 for a trace without a '# revision:' line, a0 when neither is given")
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check")
    check.add_argument("trace")
    check.add_argument("--notes", type=int, default=20)
    selftest = sub.add_parser("selftest")
    selftest.add_argument("--cases")
    args = parser.parse_args()
    if not 2 <= args.checkpoints <= 6:
        parser.error("--checkpoints must be 2 to 6")
    if args.command == "check":
        return cmd_check(args)
    return cmd_selftest(args)


if __name__ == "__main__":
    sys.exit(main())
