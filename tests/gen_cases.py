#!/usr/bin/env python3
"""Writes the bench cases in tests/cases from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bm25_model as bm  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")
HEAP_DEPTH = bm.HEAP_DEPTH
RESET_CYCLES = bm.read_package(required=("RESET_CYCLES",))["RESET_CYCLES"]

# bench operations, as in tb/bench_pkg.sv
OP_END = 0x00
OP_HEADER = 0x01
OP_BEAT = 0x02
OP_IDLE = 0x03
OP_DRAIN = 0x04
OP_READY = 0x05
OP_RESET = 0x06
OP_DISCARD = 0x07
OP_MODE = 0x09
OP_BIST_START = 0x0A
OP_BIST_CHECK = 0x0B
OP_FAULT = 0x0C
OP_PROBE = 0x0D
OP_THROUGHPUT = 0x0E
OP_LOCATE = 0x0F
OP_PROBE_BEHIND = 0x10
OP_ENTRY = 0x11
OP_BIST_CUT = 0x12

HEADER_MAGIC = 0x0B250001
FLAG_BIST_STATUS = 1 << 0

FAULT_NONE = 0
FAULT_BANK = 1
FAULT_WEIGHT = 2
FAULT_EVERY = 3

# cycle estimates for the watchdog
SCAN_CYCLES = 9000
SWEEP_CYCLES = 400
BIST_CYCLES = 3000
COMMAND_CYCLES = 40

# idle cycles on each side of a probe, as in tb/bm25_tb.sv
PROBE_SPAN = 24

# Scoring words use tf 0 to 14 and lnorm 0 to 7, and fillers use tf 15 with
# lnorm 60 to 63, whose word holds four zero weights.
SCORING_TF = range(15)
SCORING_LNORM = range(8)
FILLER_TF = 15
FILLER_LNORM = range(60, 64)


def weight_address(tf, lnorm):
    return ((tf << bm.LNORM_W) | lnorm) // bm.ENTRIES_PER_WORD


def pack_word(entries):
    word = 0
    for position, value in enumerate(entries):
        word |= value << (bm.WEIGHT_W * position)
    return word


def make_doc(partition, bank, slot, word):
    return (word << 8) | (slot << 6) | (bank << 3) | partition


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.unit = bm.Bm25Unit()
        self.records = []
        self.expected = []
        self.budget = 0
        self.discarding = False
        self.loaded = {}
        self.idf = {}
        self.bist_status = "reset"
        self.bist_runs = []
        self.ready_percent = 100

    # records

    def record(self, op, arg=0, tuser=0, tdata=0, cycles=1):
        self.records.append((op, arg, tuser, tdata))
        self.budget += cycles

    def collect(self):
        for tdata, tuser, tlast in self.unit.output():
            if self.discarding:
                continue
            if tuser and self.bist_status == "unknown":
                raise AssertionError(f"{self.name}: status read with the BIST status undefined")
            flags = FLAG_BIST_STATUS if tuser and self.bist_status == "checked" else 0
            self.expected.append((flags, tuser, tlast, tdata))

    def send(self, tdata, tuser, gap=0, cycles=1):
        self.record(OP_BEAT, gap, tuser, tdata, cycles + gap)
        self.unit.beat(tdata, tuser)
        self.collect()

    # beats

    def posting_data(self, postings, slot):
        tdata, tuser = bm.posting_beat(postings, slot)
        for index in range(bm.POSTINGS_PER_BEAT):
            tdata |= self.rng.getrandbits(5) << (32 * index + 27)
        tuser |= self.rng.getrandbits(2) << 6
        return tdata, tuser

    def postings(self, postings, slot, gap=0):
        for posting in postings:
            if len(posting) == 3 or posting[3]:
                address = weight_address(posting[1], posting[2])
                if address not in self.loaded:
                    raise AssertionError(f"{self.name}: weight word {address} used before it is loaded")
        tdata, tuser = self.posting_data(postings, slot)
        self.send(tdata, tuser, gap)

    def command(self, opcode, cycles=COMMAND_CYCLES, **fields):
        tdata, tuser = bm.command_beat(opcode, ignored=self.rng.getrandbits(bm.TDATA_W), **fields)
        tuser |= self.rng.getrandbits(7) << 1
        self.send(tdata, tuser, cycles=cycles)

    def weight_write(self, address, word):
        self.command(bm.OP_WEIGHT_WRITE, address=address, word=word)
        self.loaded[address] = word

    def idf_write(self, slot, idf):
        self.command(bm.OP_IDF_WRITE, slot=slot, idf=idf)
        self.idf[slot] = idf

    def base_write(self, base):
        self.command(bm.OP_BASE_WRITE, base=base)

    def window_end(self):
        self.command(bm.OP_WINDOW_END, cycles=SCAN_CYCLES)

    def status_read(self):
        self.command(bm.OP_STATUS_READ)

    def ignored_command(self, address=None):
        """An unknown opcode. With an address, the beat also looks like a
        weight write of a new word there, which must not take effect."""
        opcode = self.rng.choice([0x00] + list(range(0x06, 0x100)))
        tdata, tuser = bm.command_beat(opcode, ignored=self.rng.getrandbits(bm.TDATA_W))
        if address is not None:
            tdata = (tdata & ~(0xFF << 8)) | (address << 8)
        self.send(tdata, tuser | (self.rng.getrandbits(7) << 1), cycles=COMMAND_CYCLES)

    def undefined_command(self):
        opcode = self.rng.randrange(0x06, 0x100)
        tdata, tuser = bm.command_beat(opcode, ignored=self.rng.getrandbits(bm.TDATA_W))
        return tdata, tuser | (self.rng.getrandbits(7) << 1)

    # bench operations

    def idle(self, cycles):
        self.record(OP_IDLE, cycles, cycles=cycles)

    def drain(self):
        self.record(OP_DRAIN, len(self.expected), cycles=0)

    def ready(self, percent):
        self.record(OP_READY, percent, cycles=0)
        self.ready_percent = percent

    def reset(self, cycles=16, hold=False):
        if not self.discarding:
            self.drain()
        junk_postings = [(self.rng.getrandbits(16), self.rng.randrange(16), self.rng.randrange(64))
                         for _ in range(bm.POSTINGS_PER_BEAT)]
        tdata, tuser = self.posting_data(junk_postings, self.rng.randrange(32))
        self.record(OP_RESET, cycles | (int(hold) << 16), tuser, tdata, cycles + SWEEP_CYCLES)
        self.unit.reset()
        self.loaded = {}
        self.idf = {}
        self.bist_status = "reset"

    def entry(self, to_mode, lead, cycles=RESET_CYCLES):
        """A reset, or BIST mode with no run, whose first edge is the lead-th
        after the last accepted beat, with an unknown opcode offered in every
        cycle until the unit takes one after it."""
        tdata, tuser = self.undefined_command()
        self.record(OP_ENTRY, int(to_mode) | (cycles << 8) | (lead << 16), tuser, tdata,
                    lead + cycles + SWEEP_CYCLES)
        if to_mode:
            self.unit.bist(aborted=True)
            self.bist_status = "unknown"
        else:
            self.unit.reset()
            self.bist_status = "reset"
        self.collect()
        self.loaded = {}
        self.idf = {}

    def discard(self, on, checked=None):
        """Results from here on are not checked. With checked, the packet in
        progress is checked up to that many expected beats and the rest dropped."""
        if on:
            self.record(OP_DRAIN, len(self.expected) if checked is None else checked, cycles=0)
        self.record(OP_DISCARD, int(on) | (len(self.expected) << 8), cycles=0)
        self.discarding = on

    def mode(self, level):
        if level:
            self.drain()
            self.idle(50)
        self.record(OP_MODE, level, cycles=SWEEP_CYCLES if level == 0 else 1)
        if level:
            self.bist_runs = []
            return
        if self.bist_runs and not self.bist_runs[-1][1]:
            faults = self.bist_runs[-1][0]
            self.unit.bist(faults=faults)
            self.bist_status = "checked"
        else:
            self.unit.bist(aborted=True)
            self.bist_status = "unknown"
        self.collect()
        self.loaded = {}
        self.idf = {}

    def bist_start(self, wait=True, hold=4, faults=()):
        self.record(OP_BIST_START, hold | (int(wait) << 8), cycles=BIST_CYCLES if wait else hold)
        self.bist_runs.append((tuple(faults), not wait))

    def bist_check(self):
        self.record(OP_BIST_CHECK, cycles=700)

    def bist_cut(self, offset, hold=4):
        """A run started as bist_start starts one, with mbist_mode falling at
        the edge offset from the one at which the last clean run raised
        mbist_done. The bench decides from the offset whether the run
        completes, and checks the status itself."""
        self.record(OP_BIST_CUT, (offset & 0xFFFF) | (hold << 16), cycles=BIST_CYCLES + SWEEP_CYCLES + 400)
        self.unit.bist(aborted=True)
        self.bist_status = "checked"
        self.collect()
        self.loaded = {}
        self.idf = {}

    def fault(self, kind, partition=0, which=0, address=0, bit=0, value=0):
        arg = kind | (partition << 2) | (which << 5) | (address << 8) | (bit << 16) | (value << 22)
        self.record(OP_FAULT, arg, cycles=0)

    def random_fault(self, kind, partition, which):
        self.fault(kind, partition, which, self.rng.randrange(256), self.rng.randrange(64), self.rng.randrange(2))

    def probe(self, doc, tf, lnorm, slot, timed=True, behind=False):
        """A lone posting, checked at its bank write. Untimed ones only tell
        the bench which macro is that bank. One sent behind follows the
        previous beat directly instead of an idle span."""
        table_index = (tf << bm.LNORM_W) | lnorm
        word = self.loaded[table_index // bm.ENTRIES_PER_WORD]
        weight = (word >> (bm.WEIGHT_W * (table_index % bm.ENTRIES_PER_WORD))) & 0xFFFF
        postings = [(0, 0, 0, 0)] * bm.POSTINGS_PER_BEAT
        postings[self.rng.randrange(bm.POSTINGS_PER_BEAT)] = (doc, tf, lnorm)
        tdata, tuser = self.posting_data(postings, slot)
        op = OP_PROBE_BEHIND if behind else (OP_PROBE if timed else OP_LOCATE)
        self.record(op, doc | (bm.score(weight, self.idf[slot]) << 16), tuser, tdata, cycles=60)
        self.unit.beat(tdata, tuser)
        self.collect()

    def throughput(self, on):
        self.record(OP_THROUGHPUT, int(on), cycles=0)

    # set-up

    def load_words(self, addresses, low, high):
        for address in addresses:
            entries = [self.rng.randint(low, high) for _ in range(bm.ENTRIES_PER_WORD)]
            self.weight_write(address, pack_word(entries))

    def load_scoring(self, low=0x200, high=0xFFF, slots=range(8), idf_low=0x400, idf_high=0xFFF):
        addresses = sorted({weight_address(tf, lnorm) for tf in SCORING_TF for lnorm in SCORING_LNORM})
        self.load_words([address for address in addresses if address not in self.loaded], low, high)
        self.weight_write(weight_address(FILLER_TF, FILLER_LNORM[0]), 0)
        for slot in slots:
            self.idf_write(slot, self.rng.randint(idf_low, idf_high))
        self.base_write(self.rng.getrandbits(32))

    def scoring_posting(self, doc):
        return (doc, self.rng.choice(SCORING_TF), self.rng.choice(SCORING_LNORM))

    def filler_posting(self, doc):
        return (doc, FILLER_TF, self.rng.choice(FILLER_LNORM))

    def slot(self):
        return self.rng.choice(sorted(self.idf))

    def strongest_posting(self):
        """The (score, tf, lnorm, slot) of the highest single posting."""
        best = (0, 0, 0, 0)
        for address, word in self.loaded.items():
            for entry in range(bm.ENTRIES_PER_WORD):
                index = address * bm.ENTRIES_PER_WORD + entry
                weight = (word >> (bm.WEIGHT_W * entry)) & 0xFFFF
                for slot, idf in self.idf.items():
                    value = bm.score(weight, idf)
                    if value > best[0]:
                        best = (value, index >> bm.LNORM_W, index & ((1 << bm.LNORM_W) - 1), slot)
        return best

    def unscored_docs(self, count, partition):
        """Documents of one partition that have no score yet."""
        docs = [doc for doc in self.distinct_docs(4 * count, partition=partition)
                if doc not in self.unit.accumulators]
        return docs[:count]

    def random_doc(self):
        return self.rng.getrandbits(16)

    def nonzero_docs(self):
        return sum(1 for value in self.unit.accumulators.values() if value)

    def visible_window_end(self):
        """A window end whose list shows every document with a score."""
        count = self.nonzero_docs()
        if count > HEAP_DEPTH:
            raise AssertionError(f"{self.name}: {count} scored documents do not fit one list")
        self.window_end()

    def uniform_beats(self, beats, invalid_rate=0.0, command_rate=0.0):
        for _ in range(beats):
            if command_rate and self.rng.random() < command_rate:
                self.ignored_command()
            postings = []
            for _ in range(bm.POSTINGS_PER_BEAT):
                doc, tf, lnorm = self.scoring_posting(self.random_doc())
                postings.append((doc, tf, lnorm, int(self.rng.random() >= invalid_rate)))
            self.postings(postings, self.slot())

    def spread_beats(self, docs, beats):
        """Posting beats that score only the given documents."""
        for _ in range(beats):
            self.postings([self.scoring_posting(self.rng.choice(docs)) for _ in range(16)], self.slot())

    def distinct_docs(self, count, partition=None, bank=None):
        docs = set()
        while len(docs) < count:
            doc = self.random_doc()
            if partition is not None:
                doc = (doc & ~7) | partition
            if bank is not None:
                doc = (doc & ~(7 << 3)) | (bank << 3)
            if doc >= HEAP_DEPTH:
                docs.add(doc)
        return sorted(docs, key=lambda _: self.rng.random())

    # files

    def write(self, directory):
        watchdog = 2 * self.budget + 20000
        if self.ready_percent < 100 or any(op == OP_READY for op, *_ in self.records):
            watchdog += 20000
        header = (OP_HEADER, watchdog, 0, (len(self.expected) << 32) | HEADER_MAGIC)
        stim_lines = ["// Generated by tests/gen_cases.py from model/bm25_model.py; do not edit"]
        for op, arg, tuser, tdata in [header] + self.records:
            stim_lines.append(f"{op:02x}{arg:08x}{tuser:02x}{tdata:0128x}")
        expect_lines = ["// Generated by tests/gen_cases.py from model/bm25_model.py; do not edit"]
        for flags, tuser, tlast, tdata in self.expected:
            expect_lines.append(f"{flags:02x}{tuser:02x}{tlast:02x}{tdata:016x}")
        return {
            os.path.join(directory, f"{self.name}.stim.hex"): "\n".join(stim_lines) + "\n",
            os.path.join(directory, f"{self.name}.expect.hex"): "\n".join(expect_lines) + "\n",
        }

    def finish(self):
        self.drain()
        self.record(OP_END, cycles=200)
        if len(self.records) + 1 > 16384 or len(self.expected) > 8192:
            raise AssertionError(f"{self.name}: case does not fit the bench memories")


# cases

def case_workload():
    case = Case("workload", 101)
    case.reset()
    case.load_words(range(bm.SRAM_WORDS), 0x100, 0xFFF)
    for slot in range(32):
        case.idf_write(slot, case.rng.randint(0x100, 0xFFF))
    case.base_write(case.rng.getrandbits(32))

    case.throughput(True)
    for _ in range(1500):
        postings = [(case.random_doc(), case.rng.randrange(16), case.rng.randrange(64)) for _ in range(16)]
        case.postings(postings, case.rng.randrange(32))
    case.throughput(False)
    case.window_end()
    case.finish()
    return case


def case_latency():
    case = Case("latency", 102)
    case.reset()
    case.load_scoring()
    places = [(partition, bank) for partition in range(8) for bank in range(8)]
    case.rng.shuffle(places)
    for partition, bank in places:
        doc = make_doc(partition, bank, case.rng.randrange(4), case.rng.randrange(1, 256))
        case.probe(*case.scoring_posting(doc), case.slot())

    # An unknown opcode has no effect, so a lone posting directly behind one
    # keeps the same latency. Word 0 is still clear in every bank.
    for partition in case.rng.sample(range(8), 4):
        doc = make_doc(partition, case.rng.randrange(8), case.rng.randrange(4), 0)
        case.idle(PROBE_SPAN)
        case.ignored_command()
        case.probe(*case.scoring_posting(doc), case.slot(), behind=True)
    case.finish()
    return case


def case_windows():
    case = Case("windows", 103)
    case.reset()
    case.ready(70)
    case.load_scoring()

    # two back-to-back windows of uniform traffic, with invalid postings and
    # unknown opcodes mixed in
    case.uniform_beats(150, invalid_rate=0.05, command_rate=0.03)

    # Seven documents end above the rest of the first window, three in
    # u_part7 ahead of four in u_part3. The leaf node of column 3 then takes
    # u_part7's entries first while u_part3's merge queue fills.
    value, tf, lnorm, slot = case.strongest_posting()
    count = max(case.unit.accumulators.values()) // value + 1
    if (count + 1) * value > bm.SCORE_MAX:
        raise AssertionError("windows: the leading documents would saturate")
    leaders = [(doc, count + 1) for doc in case.unscored_docs(3, 7)]
    leaders += [(doc, count) for doc in case.unscored_docs(4, 3)]
    postings = [(doc, tf, lnorm) for doc, repeats in leaders for _ in range(repeats)]
    for start in range(0, len(postings), bm.POSTINGS_PER_BEAT):
        case.postings(postings[start:start + bm.POSTINGS_PER_BEAT], slot)
    case.window_end()

    case.uniform_beats(150, invalid_rate=0.05, command_rate=0.03)
    case.window_end()

    # base written while the merge runs, then an empty window whose doc IDs
    # wrap past 2^32
    case.base_write(0xFFFFFFF0)
    case.window_end()
    case.finish()
    return case


def spacing_sequence(case, partition, bank, spacing, parity, same_slot):
    """Postings of one partition: three updates to one accumulator word, with
    2 x spacing + parity zero-weight fillers in other banks between them."""
    word = case.rng.randrange(1, 256)
    if same_slot:
        slots = [case.rng.randrange(4)] * 3
    else:
        first, second = case.rng.sample(range(4), 2)
        slots = [first, second, first]
    targets = [case.scoring_posting(make_doc(partition, bank, slot, word)) for slot in slots]
    other_banks = [other for other in range(8) if other != bank]

    def filler():
        doc = make_doc(partition, case.rng.choice(other_banks), case.rng.randrange(4), case.rng.randrange(256))
        return case.filler_posting(doc)

    sequence = [targets[0]]
    for target in targets[1:]:
        sequence += [filler() for _ in range(2 * spacing + parity)] + [target]
    lead = case.rng.randrange(0, 16 - len(sequence) % 16 + 1) if len(sequence) < 16 else 0
    sequence = [filler() for _ in range(lead)] + sequence
    while len(sequence) % 16:
        sequence.append(filler())
    return sequence


def case_conflicts():
    case = Case("conflicts", 104)
    case.reset()
    case.load_scoring()

    # With an IDF of 0x1000 a score equals its weight, so sums can be set
    # exactly at the saturation limit.
    exact_slot, full_slot = 30, 31
    case.idf_write(exact_slot, 0x1000)
    case.idf_write(full_slot, 0xFFFF)
    exact_values = [30000, 35535, 35536, 32767]
    case.weight_write(weight_address(14, 8), pack_word(exact_values))
    case.weight_write(weight_address(14, 12), pack_word([0xFFFF, 40000, 30000, 1]))
    exact = {value: (14, 8 + entry) for entry, value in enumerate(exact_values)}

    # The merge keeps 16 of the 128 list entries, so this first window after
    # reset puts 15 documents in u_part0 to bring its lower heap stages out.
    # The scan takes shard indices 0, 8, 16, 24, 1 and 9 first, and all six
    # are scored. Shards 480 and 512 tie at a score of 15 and differ in index
    # bit 9, and shard 6400 comes later with 45 and moves both down a stage.
    docs = [make_doc(0, bank, slot, word)
            for word, slot, bank in [(1, 2, 3), (3, 0, 5), (6, 3, 1), (9, 1, 6), (12, 2, 2), (14, 0, 7), (200, 0, 0)]]
    case.postings([(docs[0], *exact[30000]), (docs[0], *exact[35535]),
                   (docs[1], *exact[30000]), (docs[1], *exact[35536]),
                   (docs[2], *exact[32767]), (docs[2], *exact[32767])], exact_slot)
    case.postings([(docs[3], 14, 12), (docs[4], 14, 13), (docs[4], 14, 13),
                   (docs[5], 14, 12), (docs[5], 14, 15), (docs[6], 14, 15), (docs[6], 14, 15),
                   (docs[6], 14, 15), (make_doc(0, 0, 0, 15), 14, 15), (make_doc(0, 0, 0, 16), 14, 15)],
                  full_slot)
    case.postings([(make_doc(0, 1, slot, 0), *exact[30000]) for slot in range(2)], exact_slot)

    # Both lanes on word 0 of bank 0, the first word that the scan reads,
    # directly followed by the window end.
    case.spread_beats([make_doc(0, 0, slot, 0) for slot in range(4)], 8)
    case.visible_window_end()

    # Three updates to one word at spacings 0 to 4 cycles of the lanes, on
    # one slot or on slots a, b, a. The first two of each also make the
    # two-update case.
    scenario = 0
    for spacing in range(5):
        for same_slot in (True, False):
            partition = scenario % 8
            bank = case.rng.randrange(8)
            sequence = spacing_sequence(case, partition, bank, spacing, scenario % 2, same_slot)
            for start in range(0, len(sequence), 16):
                case.postings(sequence[start:start + 16], case.slot())
            scenario += 1
    case.visible_window_end()
    case.finish()
    return case


def case_ordering():
    case = Case("ordering", 105)
    case.reset()
    case.load_scoring()
    docs = case.distinct_docs(32)

    # weight write directly behind a posting beat that reads the word, and an
    # unknown opcode that carries the same word address before both
    word_tf, word_lnorm = 3, 4
    case.ignored_command(address=weight_address(word_tf, word_lnorm))
    case.postings([(doc, word_tf, word_lnorm + case.rng.randrange(4)) for doc in docs[0:4]], case.slot())
    case.load_words([weight_address(word_tf, word_lnorm)], 0x200, 0xFFF)
    case.postings([(doc, word_tf, word_lnorm + case.rng.randrange(4)) for doc in docs[4:8]], case.slot())

    # IDF write directly behind postings of its slot
    slot = case.slot()
    case.postings([case.scoring_posting(doc) for doc in docs[8:12]], slot)
    case.idf_write(slot, case.rng.randint(0x400, 0xFFF))
    case.postings([case.scoring_posting(doc) for doc in docs[12:16]], slot)

    # A window end here keeps every scored document of each window inside
    # one list of HEAP_DEPTH entries.
    case.visible_window_end()

    # a burst on bank 6 of u_part2 stalls a lane, and a new table directly
    # behind it must not reach the postings still waiting
    word_tf = 9
    case.ignored_command(address=weight_address(word_tf, 0))
    burst = case.distinct_docs(8, partition=2, bank=6)
    for _ in range(6):
        case.postings([(case.rng.choice(burst), word_tf, case.rng.randrange(4)) for _ in range(16)], case.slot())
    case.load_words([weight_address(word_tf, 0)], 0x200, 0xFFF)
    case.postings([(doc, word_tf, case.rng.randrange(4)) for doc in docs[16:20]], case.slot())

    # under back-pressure, a window end behind a status read that is itself
    # directly behind postings, and a status read behind the window end
    case.ready(50)
    case.status_read()
    case.visible_window_end()
    case.status_read()
    case.finish()
    return case


def case_reset():
    case = Case("reset", 106)
    case.reset()
    case.load_scoring()

    # reset in mid-traffic with s_axis_tvalid held high; the first beat after
    # it is a weight write, which is lost if a partition takes it in reset
    case.uniform_beats(40)
    case.reset(cycles=20, hold=True)
    word_tf = 5
    case.load_words([weight_address(word_tf, 0)], 0x200, 0xFFF)
    case.load_scoring()
    docs = case.distinct_docs(HEAP_DEPTH)
    case.postings([(doc, word_tf, case.rng.randrange(4)) for doc in docs[:16]], case.slot())
    case.spread_beats(docs, 2)

    # random traffic, then a minimum-length reset with the result packet
    # under back-pressure and part way out
    case.ready(60)
    for _ in range(12):
        if case.rng.random() < 0.3:
            case.ignored_command()
        case.idf_write(case.slot(), case.rng.randint(0x400, 0xFFF))
        case.spread_beats(docs, 1)
    case.visible_window_end()
    case.discard(True, checked=len(case.expected) - HEAP_DEPTH + case.rng.randint(2, HEAP_DEPTH - 4))
    case.reset(cycles=RESET_CYCLES, hold=True)
    case.discard(False)

    case.ready(100)
    word_tf = 7
    case.load_words([weight_address(word_tf, 0)], 0x200, 0xFFF)
    case.load_scoring()

    # Twelve of the documents are in u_part1, so that its list shows past
    # the tenth entry.
    docs = case.distinct_docs(12, partition=1) + case.distinct_docs(4)
    case.postings([(doc, word_tf, case.rng.randrange(4)) for doc in docs[:16]], case.slot())
    case.spread_beats(docs, 2)
    case.visible_window_end()
    case.finish()
    return case


def case_bist():
    case = Case("bist", 108)
    case.reset()
    case.status_read()

    case.mode(1)
    case.idle(8)
    case.bist_start()
    case.bist_check()
    case.mode(0)
    case.status_read()
    case.finish()
    return case


def case_bist_fault():
    case = Case("bist_fault", 109)
    case.reset()
    case.load_scoring()
    bank_partition, bank = 2, 5
    weight_partition = 6
    doc = make_doc(bank_partition, bank, case.rng.randrange(4), case.rng.randrange(1, 256))
    case.probe(*case.scoring_posting(doc), case.slot(), timed=False)

    # a bank
    case.mode(1)
    case.idle(8)
    case.random_fault(FAULT_BANK, bank_partition, bank)
    case.bist_start(faults=[10 * bank_partition + bank])
    case.bist_check()
    case.fault(FAULT_NONE)
    case.mode(0)
    case.status_read()

    # each weight table of another partition; the second start clears the
    # first one's status
    case.mode(1)
    case.idle(8)
    for which in (0, 1):
        case.random_fault(FAULT_WEIGHT, weight_partition, which)
        case.bist_start(faults=[10 * weight_partition + 8])
        case.bist_check()

    # one cell in every macro, then a reset must clear the whole status
    case.random_fault(FAULT_EVERY, 0, 0)
    case.bist_start(faults=range(bm.UNIT_MACROS))
    case.bist_check()
    case.fault(FAULT_NONE)
    case.mode(0)
    case.status_read()
    case.reset()
    case.status_read()
    case.finish()
    return case


def case_bist_abort():
    case = Case("bist_abort", 110)
    case.reset()
    case.load_scoring()

    # BIST entered during a window's scan, which loses that window
    case.spread_beats(case.distinct_docs(16), 2)
    case.discard(True)
    case.window_end()
    case.idle(1000)
    case.mode(1)
    case.idle(8)
    case.bist_start()
    case.bist_check()
    case.mode(0)
    case.discard(False)
    case.status_read()

    # an open window, then BIST stopped part way by mbist_mode falling
    case.load_scoring()
    case.spread_beats(case.distinct_docs(16), 2)
    case.mode(1)
    case.idle(8)
    case.bist_start(wait=False)
    case.idle(800)
    case.mode(0)

    # the tables are loaded again and a window scores from clean banks
    case.load_scoring()
    docs = case.distinct_docs(HEAP_DEPTH)
    case.spread_beats(docs, 3)
    case.visible_window_end()
    case.finish()
    return case


def case_bist_cut():
    case = Case("bist_cut", 112)
    case.reset()

    # Every run starts four cycles after mbist_mode rises, the least allowed.
    case.mode(1)
    case.idle(4)
    case.bist_start()
    case.bist_check()
    case.mode(0)
    case.status_read()

    # A run still completes if mbist_done rises by the seventh edge of
    # mbist_mode low, so the fall is swept across that bound.
    for offset in range(-12, 3):
        case.mode(1)
        case.idle(4)
        case.bist_cut(offset)
    case.status_read()
    case.finish()
    return case


def case_reset_entry():
    case = Case("reset_entry", 111)
    case.reset()

    # From an idle unit, then with a status packet due at each edge around
    # the one from which m_axis_tvalid must be low. Most of those packets are
    # cut short, so none of their beats are checked.
    for to_mode in (False, True):
        tdata, tuser = case.undefined_command()
        case.send(tdata, tuser)
        case.entry(to_mode, lead=4)
        for lead in range(1, 9):
            case.discard(True)
            case.status_read()
            case.entry(to_mode, lead)
            case.discard(False)
    case.finish()
    return case


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "windows": case_windows,
    "conflicts": case_conflicts,
    "ordering": case_ordering,
    "reset": case_reset,
    "bist": case_bist,
    "bist_fault": case_bist_fault,
    "bist_abort": case_bist_abort,
    "reset_entry": case_reset_entry,
    "bist_cut": case_bist_cut,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases instead")
    args = parser.parse_args()

    names = args.names or list(CASES)
    stale = []
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        case = CASES[name]()
        for path, text in case.write(CASES_DIR).items():
            if args.check:
                try:
                    with open(path, encoding="ascii") as handle:
                        if handle.read() != text:
                            stale.append(path)
                except OSError:
                    stale.append(path)
            else:
                with open(path, "w", encoding="ascii") as handle:
                    handle.write(text)
        print(f"{name}: {len(case.records)} records, {len(case.expected)} expected beats, "
              f"watchdog {2 * case.budget + 20000} cycles")
    if stale:
        for path in stale:
            print(f"out of date: {os.path.relpath(path, ROOT)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
