"""Transaction-level reference model of bm25_unit, bit for bit at the ports."""

import ast
import heapq
import os
import re

PACKAGE_PATH = os.environ.get(
    "BM25_PKG",
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bm25_pkg.sv"),
)

REQUIRED = (
    "HEAP_DEPTH",
    "SCORE_SHIFT",
    "SCORE_W",
    "IDF_W",
    "WEIGHT_W",
    "DOC_W",
    "TF_W",
    "LNORM_W",
    "PART_N",
    "PART_MACROS",
    "UNIT_MACROS",
    "SRAM_WORDS",
    "SRAM_DATA_W",
    "OP_WEIGHT_WRITE",
    "OP_IDF_WRITE",
    "OP_BASE_WRITE",
    "OP_WINDOW_END",
    "OP_STATUS_READ",
)

LOCALPARAM = re.compile(
    r"^\s*localparam\s+(?:int\s+|integer\s+|(?:logic|bit)\s*(?:\[[^\]]*\]\s*)?)?(\w+)\s*=\s*([^;]+);"
)
SIZED_LITERAL = re.compile(r"(?:\d+\s*)?'[sS]?([hHdDbBoO])\s*([0-9a-fA-F_]+)")
RADIX = {"h": 16, "d": 10, "b": 2, "o": 8}


class PackageError(RuntimeError):
    pass


class UnknownWeight(RuntimeError):
    pass


# package constants

def _evaluate(node, known):
    if isinstance(node, ast.Expression):
        return _evaluate(node.body, known)
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name) and node.id in known:
        return known[node.id]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -_evaluate(node.operand, known)
    if isinstance(node, ast.BinOp):
        left = _evaluate(node.left, known)
        right = _evaluate(node.right, known)
        if isinstance(node.op, ast.Add):
            return left + right
        if isinstance(node.op, ast.Sub):
            return left - right
        if isinstance(node.op, ast.Mult):
            return left * right
        if isinstance(node.op, ast.Div):
            return left // right
        if isinstance(node.op, ast.LShift):
            return left << right
        if isinstance(node.op, ast.RShift):
            return left >> right
    raise ValueError(ast.dump(node))


def read_package(path=PACKAGE_PATH, required=REQUIRED):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except OSError as error:
        raise PackageError(f"cannot read {path}: {error}") from error

    known = {}
    unparsed = {}
    for number, line in enumerate(lines, 1):
        match = LOCALPARAM.match(line.split("//")[0])
        if not match:
            continue
        name, text = match.group(1), match.group(2).strip()
        python_text = SIZED_LITERAL.sub(
            lambda literal: str(int(literal.group(2).replace("_", ""), RADIX[literal.group(1).lower()])),
            text,
        )
        try:
            known[name] = _evaluate(ast.parse(python_text, mode="eval"), known)
        except (SyntaxError, ValueError, ZeroDivisionError):
            unparsed[name] = f"line {number}: {text}"

    problems = []
    for name in required:
        if name in unparsed:
            problems.append(f"{name} cannot be parsed ({unparsed[name]})")
        elif name not in known:
            problems.append(f"{name} is missing")
    if problems:
        raise PackageError(f"{path}: " + "; ".join(problems))
    return known


CONSTANTS = read_package()

HEAP_DEPTH = CONSTANTS["HEAP_DEPTH"]
SCORE_SHIFT = CONSTANTS["SCORE_SHIFT"]
SCORE_W = CONSTANTS["SCORE_W"]
IDF_W = CONSTANTS["IDF_W"]
WEIGHT_W = CONSTANTS["WEIGHT_W"]
DOC_W = CONSTANTS["DOC_W"]
TF_W = CONSTANTS["TF_W"]
LNORM_W = CONSTANTS["LNORM_W"]
PART_N = CONSTANTS["PART_N"]
PART_MACROS = CONSTANTS["PART_MACROS"]
UNIT_MACROS = CONSTANTS["UNIT_MACROS"]
SRAM_WORDS = CONSTANTS["SRAM_WORDS"]
SRAM_DATA_W = CONSTANTS["SRAM_DATA_W"]
OP_WEIGHT_WRITE = CONSTANTS["OP_WEIGHT_WRITE"]
OP_IDF_WRITE = CONSTANTS["OP_IDF_WRITE"]
OP_BASE_WRITE = CONSTANTS["OP_BASE_WRITE"]
OP_WINDOW_END = CONSTANTS["OP_WINDOW_END"]
OP_STATUS_READ = CONSTANTS["OP_STATUS_READ"]

# stream layout
POSTINGS_PER_BEAT = 16
POSTING_W = 32
TDATA_W = POSTINGS_PER_BEAT * POSTING_W
TUSER_W = 8
TERM_SLOTS = 32
DOCS = 1 << DOC_W
SCORE_MAX = (1 << SCORE_W) - 1
ENTRIES_PER_WORD = SRAM_DATA_W // WEIGHT_W
TF_LSB = DOC_W
LNORM_LSB = TF_LSB + TF_W
VALID_BIT = LNORM_LSB + LNORM_W
WEIGHT_MACROS = (PART_MACROS - 2, PART_MACROS - 1)

# command field positions, (lsb, width)
COMMAND_FIELDS = {
    OP_WEIGHT_WRITE: {"address": (8, 8), "word": (64, SRAM_DATA_W)},
    OP_IDF_WRITE: {"slot": (8, 5), "idf": (32, IDF_W)},
    OP_BASE_WRITE: {"base": (32, 32)},
    OP_WINDOW_END: {},
    OP_STATUS_READ: {},
}


def _mask(width):
    return (1 << width) - 1


def _check_range(name, value, width):
    if not isinstance(value, int) or value < 0 or value > _mask(width):
        raise ValueError(f"{name} = {value!r} does not fit in {width} bits")


# stream helpers

def score(weight, idf):
    _check_range("weight", weight, WEIGHT_W)
    _check_range("idf", idf, IDF_W)
    return min((weight * idf) >> SCORE_SHIFT, SCORE_MAX)


def posting_word(doc, tf, lnorm, valid=1):
    _check_range("doc", doc, DOC_W)
    _check_range("tf", tf, TF_W)
    _check_range("lnorm", lnorm, LNORM_W)
    _check_range("valid", valid, 1)
    return doc | (tf << TF_LSB) | (lnorm << LNORM_LSB) | (valid << VALID_BIT)


def posting_beat(postings, term_slot):
    """Pack up to 16 postings into one beat. A posting is a 32-bit word or a
    (doc, tf, lnorm[, valid]) tuple, and missing postings are sent invalid."""
    postings = list(postings)
    if len(postings) > POSTINGS_PER_BEAT:
        raise ValueError(f"{len(postings)} postings do not fit in one beat")
    _check_range("term_slot", term_slot, 5)

    tdata = 0
    for index, posting in enumerate(postings):
        if isinstance(posting, tuple):
            posting = posting_word(*posting)
        _check_range("posting", posting, POSTING_W)
        tdata |= posting << (POSTING_W * index)
    return tdata, term_slot << 1


def command_beat(opcode, **fields):
    """Build a command beat. The keyword ``ignored`` fills every bit that the
    opcode does not name, to check that the unit ignores them."""
    _check_range("opcode", opcode, 8)
    ignored = fields.pop("ignored", 0)
    layout = COMMAND_FIELDS.get(opcode, {})
    unknown = set(fields) - set(layout)
    if unknown:
        raise ValueError(f"opcode 0x{opcode:02x} has no field {sorted(unknown)}")

    tdata = opcode
    named = _mask(8)
    for name, (lsb, width) in layout.items():
        value = fields.get(name, 0)
        _check_range(name, value, width)
        tdata |= value << lsb
        named |= _mask(width) << lsb
    tdata |= ignored & ~named & _mask(TDATA_W)
    return tdata, 1


# unit

class Bm25Unit:
    """Reference model of bm25_unit. Beats go in as they are accepted on
    s_axis, and output() gives the m_axis beats as (tdata, tuser, tlast)."""

    def __init__(self):
        self.weights = [None] * SRAM_WORDS
        self.reset()

    def reset(self):
        # Beats not yet collected are dropped, as a packet in progress is lost.
        self.idf = [0] * TERM_SLOTS
        self.base = 0
        self.accumulators = {}
        self.fail_bits = 0
        self.done = 0
        self.any_fail = 0
        self.beats = []

    def beat(self, tdata, tuser):
        _check_range("tdata", tdata, TDATA_W)
        _check_range("tuser", tuser, TUSER_W)
        if tuser & 1:
            self._command(tdata)
        else:
            self._postings(tdata, (tuser >> 1) & _mask(5))

    def output(self):
        beats = self.beats
        self.beats = []
        return beats

    def bist(self, faults=None, aborted=False):
        faults = set(faults or ())
        for macro in faults:
            _check_range("macro index", macro, 7)
            if macro >= UNIT_MACROS:
                raise ValueError(f"macro index {macro} is not below {UNIT_MACROS}")

        # The functional logic sits in reset for the whole run.
        self.idf = [0] * TERM_SLOTS
        self.base = 0
        self.accumulators = {}
        self.beats = []

        self.fail_bits = sum(1 << macro for macro in faults)
        self.any_fail = int(bool(faults))
        self.done = 0 if aborted else 1

        # One table stands for all sixteen weight macros, so a fail on any of
        # them leaves the whole table unknown.
        weight_fault = any(macro % PART_MACROS in WEIGHT_MACROS for macro in faults)
        if aborted or weight_fault:
            self.weights = [None] * SRAM_WORDS
        else:
            self.weights = [0] * SRAM_WORDS

    def status(self):
        return self.fail_bits, self.done, self.any_fail

    def _postings(self, tdata, slot):
        idf = self.idf[slot]
        updates = []
        for index in range(POSTINGS_PER_BEAT):
            word = (tdata >> (POSTING_W * index)) & _mask(POSTING_W)
            if not (word >> VALID_BIT) & 1:
                continue
            doc = word & _mask(DOC_W)
            tf = (word >> TF_LSB) & _mask(TF_W)
            lnorm = (word >> LNORM_LSB) & _mask(LNORM_W)
            table_index = (tf << LNORM_W) | lnorm
            address = table_index // ENTRIES_PER_WORD
            stored = self.weights[address]
            if stored is None:
                raise UnknownWeight(
                    f"posting {index} (doc 0x{doc:04x}, tf {tf}, lnorm {lnorm}) reads "
                    f"weight word {address}, which has not been loaded"
                )
            entry = table_index % ENTRIES_PER_WORD
            weight = (stored >> (WEIGHT_W * entry)) & _mask(WEIGHT_W)
            updates.append((doc, score(weight, idf)))

        # apply only once every posting has a known weight
        for doc, value in updates:
            self.accumulators[doc] = min(self.accumulators.get(doc, 0) + value, SCORE_MAX)

    def _command(self, tdata):
        opcode = tdata & _mask(8)
        fields = {
            name: (tdata >> lsb) & _mask(width)
            for name, (lsb, width) in COMMAND_FIELDS.get(opcode, {}).items()
        }

        if opcode == OP_WEIGHT_WRITE:
            self.weights[fields["address"]] = fields["word"]
        elif opcode == OP_IDF_WRITE:
            self.idf[fields["slot"]] = fields["idf"]
        elif opcode == OP_BASE_WRITE:
            self.base = fields["base"]
        elif opcode == OP_WINDOW_END:
            self._close_window()
        elif opcode == OP_STATUS_READ:
            self._status_packet()

    def _close_window(self):
        # Zero-score entries can only be the lowest doc IDs, so the candidates
        # are every positive document and doc IDs 0 to HEAP_DEPTH - 1.
        accumulators = self.accumulators
        candidates = {doc for doc, value in accumulators.items() if value > 0}
        candidates.update(range(HEAP_DEPTH))
        ranked = heapq.nsmallest(HEAP_DEPTH, candidates, key=lambda doc: (-accumulators.get(doc, 0), doc))

        for position, doc in enumerate(ranked):
            doc_id = (self.base + doc) & _mask(32)
            tdata = doc_id | (accumulators.get(doc, 0) << 32)
            self.beats.append((tdata, 0, int(position == HEAP_DEPTH - 1)))
        self.accumulators = {}

    def _status_packet(self):
        high_bits = UNIT_MACROS - 64
        low = self.fail_bits & _mask(64)
        high = (self.fail_bits >> 64) | (self.done << high_bits) | (self.any_fail << (high_bits + 1))
        self.beats.append((low, 1, 0))
        self.beats.append((high, 1, 1))
