#!/usr/bin/env python3
# =============================================================================
# uop_model.py : uop_cache reference model and test-case generator
# =============================================================================

import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile

# =============================================================================
# Formats
# =============================================================================

RESET_PAIR = (0x00, 0)

ONE, VSET, VEC, WIDE, LONG = range(5)

# form: (kind, vs1 grouped, template base, template length or None for nf + 1)
FORMS = {
    0: (ONE, False, 0, 0),
    1: (VSET, False, 0, 0),
    2: (VSET, False, 0, 0),
    3: (VSET, False, 0, 0),
    4: (VEC, False, 0, 0),
    5: (VEC, False, 0, 0),
    6: (VEC, False, 0, 0),
    7: (VEC, False, 0, 0),
    8: (VEC, False, 0, 0),
    9: (VEC, True, 0, 0),
    10: (VEC, False, 0, 0),
    11: (VEC, False, 0, 0),
    12: (VEC, True, 0, 0),
    13: (WIDE, True, 0, 0),
    14: (WIDE, False, 0, 0),
    15: (ONE, False, 0, 0),
    16: (ONE, False, 0, 0),
    17: (LONG, False, 0x00, None),
    18: (LONG, False, 0x08, None),
    19: (LONG, False, 0x10, 2),
    20: (LONG, False, 0x18, 4),
}

FORM_VLEFF = 8
SINGLE_FORMS = [0, 15, 16, 21, 33, 47, 63]
VEC_FORMS = [4, 5, 6, 7, 9, 10, 11, 12]


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def form_info(form):
    return FORMS.get(form, (ONE, False, 0, 0))


def make_inst(form, vd=0, vs1=0, vs2=0, nf=0, imm=0, last=False, noise=0, marker=False):
    return ((int(marker) << 95) | (int(last) << 94) | (form << 88) | (vd << 83) | (vs1 << 78)
            | (vs2 << 73) | (nf << 70) | (imm << 53) | noise)


def make_uop(vset=0, first=0, last=0, op=0, vd=0, vs1=0, vs2=0, field=0, reg=0, vtype=0, vl=0,
             imm=0):
    return ((vset << 63) | (first << 62) | (last << 61) | (op << 55) | ((vd & 31) << 50)
            | ((vs1 & 31) << 45) | ((vs2 & 31) << 40) | (field << 37) | (reg << 34) | (vtype << 26)
            | (vl << 17) | imm)


def register_count(vtype, vl):
    vlmul = vtype & 7
    vsew = (vtype >> 3) & 7
    sew = 8 << vsew if vsew < 4 else 64
    lmul = 1 << vlmul if vlmul < 4 else 1
    return min(lmul, max(1, -(-vl * sew // 256)))


# =============================================================================
# Cracking
# =============================================================================

# VEC and WIDE micro-ops carry op = form and the instruction's imm, as ONE
# does, because the expansion table names neither field for those kinds.
def crack(inst, pair, templates):
    vtype, vl = pair
    form = bits(inst, 93, 88)
    vd = bits(inst, 87, 83)
    vs1 = bits(inst, 82, 78)
    vs2 = bits(inst, 77, 73)
    nf = bits(inst, 72, 70)
    imm = bits(inst, 69, 53)
    kind, grouped, base, length = form_info(form)
    n = register_count(vtype, vl)
    uops = []

    if kind in (ONE, VSET):
        uops.append(dict(vset=int(kind == VSET), op=form, vd=vd, vs1=vs1, vs2=vs2, imm=imm))

    elif kind == VEC:
        for r in range(n):
            uops.append(dict(op=form, vd=vd + r, vs1=vs1 + (r if grouped else 0), vs2=vs2 + r,
                             reg=r, imm=imm))
        if form == FORM_VLEFF:
            uops[-1]['vset'] = 1

    elif kind == WIDE:
        for k in range(min(8, 2 * n)):
            uops.append(dict(op=form, vd=vd + k, vs1=vs1 + ((k >> 1) if grouped else 0),
                             vs2=vs2 + (k >> 1), reg=k, imm=imm))

    else:
        steps = nf + 1 if length is None else length
        for i in range(n * steps):
            r, j = divmod(i, steps)
            word = templates[base + j]
            if word is None:
                raise ValueError('long form cracked with an undefined template entry')
            uops.append(dict(vset=bits(word, 63, 63), op=bits(word, 60, 55),
                             vd=bits(word, 54, 50) + vd + r, vs1=bits(word, 49, 45) + vs1,
                             vs2=bits(word, 44, 40) + vs2 + r, field=j, reg=r,
                             imm=bits(word, 16, 0)))

    words = []
    for index, fields in enumerate(uops):
        words.append(make_uop(first=int(index == 0), last=int(index == len(uops) - 1),
                              vtype=vtype, vl=vl, **fields))
    return words


def pack(uops):
    lines = [[]]
    for uop in uops:
        if len(lines[-1]) == 8 or (lines[-1] and bits(lines[-1][-1], 63, 63)):
            lines.append([])
        lines[-1].append(uop)
    return lines


def crack_block(insts, pair, templates):
    uops = []
    for inst in insts:
        uops.extend(crack(inst, pair, templates))
    return pack(uops)


def cacheable(lines):
    return len(lines) <= 4


# =============================================================================
# Delivered stream
# =============================================================================

# Events are (edge, kind, value) with kind 'fetch' (block), 'update' (pair) or
# 'redirect'. At one edge a fetch takes the pair from before an update there,
# and a redirect discards the fetch at its own edge.
def delivered_blocks(events, reset_pair=RESET_PAIR):
    order = {'fetch': 0, 'update': 1, 'redirect': 2}
    pair = reset_pair
    fetches = []
    for edge, kind, value in sorted(events, key=lambda event: (event[0], order[event[1]])):
        if kind == 'fetch':
            fetches.append((edge, value, pair))
        elif kind == 'update':
            pair = value
        else:
            fetches = [fetch for fetch in fetches if fetch[0] > edge]
    return [(block, pair) for _, block, pair in fetches]


def delivered_stream(events, program, templates, reset_pair=RESET_PAIR):
    stream = []
    for block, pair in delivered_blocks(events, reset_pair):
        for line in crack_block(program[block], pair, templates):
            stream.extend(line)
    return stream


class ContextTable:
    def __init__(self):
        self.reset()

    def reset(self):
        self.held = [RESET_PAIR]

    def update(self, pair):
        if pair in self.held:
            self.held.remove(pair)
            self.held.append(pair)
            return None
        evicted = self.held.pop(0) if len(self.held) == 8 else None
        self.held.append(pair)
        return evicted


# =============================================================================
# Script encoding
# =============================================================================

OP_END = 0x00
OP_FETCH = 0x01
OP_SYNC = 0x02
OP_WAIT = 0x03
OP_AT = 0x04
OP_UPDATE = 0x05
OP_REDIRECT = 0x06
OP_IDLE = 0x07
OP_RP_WRITE = 0x08
OP_RP_READ = 0x09
OP_RP_SYNC = 0x0A
OP_REN_READY = 0x0B
OP_FETCH_GAP = 0x0C
OP_DECODE = 0x0D
OP_CORE_RESET_ON = 0x0E
OP_CORE_RESET_OFF = 0x0F
OP_LATENCY = 0x10
OP_RATE = 0x11
OP_SECTION = 0x12
OP_WAIT_VALID = 0x13
OP_RP_RESET_ON = 0x14
OP_RP_RESET_OFF = 0x15
OP_REFILL = 0x16
OP_LOOP = 0x17
OP_RP_RESET_ACK = 0x18

FETCH_MEASURE = 1
FETCH_ALIAS = 2
FETCH_DECODE_MEASURE = 8
FETCH_ARM = 16
FETCH_HIT = 32

ARM_REDIRECT = 1

READ_EXACT, READ_HITS, READ_MISSES, READ_ANY = range(4)
READ_NO_WAIT = 4
READ_IN_PHASE = 8

RATE_HIT, RATE_STALL, RATE_SAME_BANK, RATE_MISS = range(4)

REN_HIGH, REN_RANDOM, REN_LOW, REN_ALTERNATE = range(4)

REG_CONTROL = 0x100
REG_HITS = 0x102
REG_MISSES = 0x103

NO_VERSION = 0xFF
TEMPLATE_ENTRIES = 32


def command(op, a=0, b=0, d=0):
    return (op << 120) | (a << 96) | (b << 64) | d


# =============================================================================
# Case builder
# =============================================================================

class Case:
    def __init__(self, name, seed, limit):
        self.name = name
        self.seed = seed
        self.limit = limit
        self.rng = random.Random(seed)
        self.program = []
        self.addresses = []
        self.pairs = [RESET_PAIR]
        self.versions = []
        self.store = [None] * 256
        self.script = []
        self.contexts = ContextTable()
        self.used_tags = set()
        self.section_count = 0
        self.current_pair = 0
        self.segment_pairs = {0}
        self.segment_blocks = set()
        self.needed = set()
        self.loop = None
        self.gap = 0

    # ------------------------------------------------------------- program

    def address(self, set_index=None):
        if set_index is None:
            set_index = self.rng.randrange(64)
        while True:
            tag = self.rng.getrandbits(41)
            if tag not in self.used_tags:
                break
        self.used_tags.add(tag)
        return (tag << 7) | (set_index << 1)

    def inst(self, form, nf=None, last=False):
        rng = self.rng
        if nf is None:
            nf = rng.randrange(8)
        return make_inst(form, rng.randrange(32), rng.randrange(32), rng.randrange(32), nf,
                         rng.getrandbits(17), last, rng.getrandbits(53))

    def block(self, forms, set_index=None):
        insts = []
        for index, form in enumerate(forms):
            nf = None
            if isinstance(form, tuple):
                form, nf = form
            insts.append(self.inst(form, nf, last=index == len(forms) - 1))
        self.program.append(insts)
        self.addresses.append(self.address(set_index))
        return len(self.program) - 1

    def single_block(self, count, set_index=None, forms=None):
        forms = forms or SINGLE_FORMS
        return self.block([self.rng.choice(forms) for _ in range(count)], set_index)

    def fill_blocks(self, heads_only=False):
        if heads_only:
            return [self.single_block(self.rng.randrange(1, 9), set_index)
                    for set_index in range(64) for _ in range(8)]
        return [self.single_block(self.rng.randrange(9, 17), set_index)
                for set_index in range(64) for _ in range(4)]

    def pair(self, vtype, vl):
        if (vtype, vl) not in self.pairs:
            self.pairs.append((vtype, vl))
        return self.pairs.index((vtype, vl))

    def lines(self, block, pair, version=0):
        templates = self.versions[version] if self.versions else [0] * TEMPLATE_ENTRIES
        return crack_block(self.program[block], self.pairs[pair], templates)

    # Later versions differ from the first in entry 0x19's op and imm only, so
    # every version packs a block into the same lines.
    def template_versions(self, count):
        base = []
        for entry in range(TEMPLATE_ENTRIES):
            word = self.rng.getrandbits(64) & ~(1 << 63)
            if entry in (0x02, 0x09, 0x19):
                word |= 1 << 63
            base.append(word)
        self.versions = [base]
        for _ in range(1, count):
            other = list(base)
            other[0x19] = (base[0x19] & ~(((1 << 6) - 1) << 55)) | (self.rng.getrandbits(6) << 55)
            other[0x19] ^= self.rng.getrandbits(17) | 1
            self.versions.append(other)

    def current_version(self):
        for index, version in enumerate(self.versions):
            if self.store[:TEMPLATE_ENTRIES] == version:
                return index
        return NO_VERSION

    # ------------------------------------------------------------- script

    # A fetch may be taken at any point up to the next step that waits for the
    # fetch queue to drain, so it may meet any pair set within that stretch.
    def barrier(self):
        self.needed |= {(block, pair) for block in self.segment_blocks for pair in self.segment_pairs}
        self.segment_pairs = {self.current_pair}
        self.segment_blocks = set()

    def emit(self, op, a=0, b=0, d=0):
        self.script.append(command(op, a, b, d))

    def section(self):
        self.section_count += 1
        self.emit(OP_SECTION, self.section_count)

    def fetch(self, block, measure=False, alias=False, decode_measure=False):
        flags = ((FETCH_MEASURE if measure else 0) | (FETCH_ALIAS if alias else 0)
                 | (FETCH_DECODE_MEASURE if decode_measure else 0))
        if self.loop is not None:
            blocks, position, certain = self.loop
            if block == blocks[position % len(blocks)]:
                if position >= certain:
                    flags |= FETCH_HIT
                self.loop = (blocks, position + 1, certain)
            else:
                self.loop = None
        self.segment_blocks.add(block)
        self.emit(OP_FETCH, block, flags)

    def fetch_redirect(self, block, offset):
        self.close_loop()
        self.segment_blocks.add(block)
        self.emit(OP_FETCH, block, FETCH_ARM, ARM_REDIRECT | (offset << 8))

    # Every lookup of a loop is certain to hit from its pass n + 1 on. The
    # loop opens with the register port and every build settled, because a
    # block that starts during an earlier build is not built. A fresh loop
    # opens with a flush and may hold four lines a bank in each set. Each of
    # its builds then finds free ways and evicts nothing, so it hits from
    # pass 2 on. Heads take the bank opposite the line delivered before them.
    def loop_begin(self, blocks, fresh=False):
        per_set = {}
        per_bank = {}
        for block in blocks:
            lines = self.lines(block, self.current_pair)
            assert cacheable(lines)
            set_index = (self.addresses[block] >> 1) & 63
            per_set[set_index] = per_set.get(set_index, 0) + len(lines)
        for first_bank in (0, 1):
            bank = first_bank
            for block in blocks:
                set_index = (self.addresses[block] >> 1) & 63
                for _ in self.lines(block, self.current_pair):
                    key = (first_bank, set_index, bank)
                    per_bank[key] = per_bank.get(key, 0) + 1
                    bank ^= 1
        assert not fresh or max(per_bank.values()) <= 4
        assert len(set(blocks)) == len(blocks) and max(per_set.values()) <= (8 if fresh else 4)
        assert self.gap == 0
        if fresh:
            self.rp_write(REG_CONTROL, 0x3)
        self.rp_sync()
        self.idle()
        certain = len(blocks) if fresh else len(blocks) ** 2
        self.loop = (list(blocks), 0, certain)
        self.emit(OP_LOOP, len(blocks), certain // len(blocks) + 1)

    # Loop blocks in order while the pair keeps every set at four lines
    def fitting(self, blocks):
        chosen = []
        per_set = {}
        for block in blocks:
            lines = self.lines(block, self.current_pair)
            set_index = (self.addresses[block] >> 1) & 63
            if cacheable(lines) and per_set.get(set_index, 0) + len(lines) <= 4:
                per_set[set_index] = per_set.get(set_index, 0) + len(lines)
                chosen.append(block)
        return chosen

    # Fetches queue ahead of the script, so a loop with certain hits drains
    # before the step that ends it.
    def close_loop(self):
        if self.loop is not None:
            blocks, position, certain = self.loop
            self.loop = None
            if position > certain:
                self.idle(0)

    # The first pass waits for each install, because a later pass may
    # otherwise be looked up before the miss ahead of it is built.
    def run_loop(self, blocks, passes, gap=None, fresh=False):
        self.loop_begin(blocks, fresh)
        for loop_pass in range(passes):
            for block in blocks:
                self.fetch(block)
                if loop_pass == 0:
                    self.idle()
                elif gap is not None:
                    self.idle(gap)

    # Blocks whose installs the script has worked out way by way are certain
    # to hit on their next lookups, in this order. The check is armed like a
    # loop's, so any flush, recycle, redirect, template write, disable or
    # reset after it fails the run.
    def expect_hits(self, blocks):
        self.close_loop()
        self.loop = (list(blocks), 0, 0)
        self.emit(OP_LOOP, len(blocks), 1)

    def sync(self):
        self.barrier()
        self.emit(OP_SYNC)

    def wait(self, cycles):
        self.emit(OP_WAIT, cycles)

    def at(self, offset):
        self.emit(OP_AT, offset)

    def update(self, pair, redirect=False):
        self.close_loop()
        taken = self.pairs[pair] not in self.contexts.held
        evicted = self.contexts.update(self.pairs[pair])
        code = 0 if evicted is None else self.pairs.index(evicted) + 1
        self.segment_pairs.add(pair)
        self.current_pair = pair
        self.emit(OP_UPDATE, pair, int(redirect), code | (int(taken) << 8))

    def redirect(self, count=1):
        self.close_loop()
        self.emit(OP_REDIRECT, count)

    def idle(self, extra=24):
        self.barrier()
        self.emit(OP_IDLE, extra)

    def rp_write(self, address, data, wait=True):
        self.close_loop()
        flags = 0 if wait else 1
        if address < 0x100:
            self.store[address] = data
            flags |= 2 | (self.current_version() << 8)
        self.emit(OP_RP_WRITE, address, flags, data)

    # A read in phase starts at an rp_clk edge with the same core_clk phase
    # as the access before it, so with the core idle it takes as long.
    def rp_read(self, address, expect=None, mode=READ_EXACT, wait=True, in_phase=False):
        if mode == READ_EXACT and expect is None:
            expect = self.store[address] if address < 0x100 else 0
            if expect is None:
                mode = READ_ANY
                expect = 0
        flags = mode | (0 if wait else READ_NO_WAIT) | (READ_IN_PHASE if in_phase else 0)
        self.emit(OP_RP_READ, address, flags, expect or 0)

    def rp_sync(self):
        self.emit(OP_RP_SYNC)

    def install(self, blocks):
        for block in blocks:
            self.run_loop([block], 2)

    def load_templates(self, version=0):
        for entry, word in enumerate(self.versions[version]):
            self.rp_write(entry, word)

    def ren_ready(self, mode, percent=0):
        self.emit(OP_REN_READY, mode, percent)

    def fetch_gap(self, percent):
        self.gap = percent
        self.emit(OP_FETCH_GAP, percent)

    def decode(self, old=0, width=4, stall=0, hold=False):
        self.emit(OP_DECODE, old, width, stall | (int(hold) << 8))

    def core_reset_on(self, garbage=False):
        self.close_loop()
        self.contexts.reset()
        self.segment_pairs.add(0)
        self.current_pair = 0
        self.emit(OP_CORE_RESET_ON, int(garbage))

    def core_reset_off(self):
        self.emit(OP_CORE_RESET_OFF)

    def rp_reset_on(self, drop=True):
        self.close_loop()
        self.emit(OP_RP_RESET_ON, int(drop))

    def rp_reset_off(self):
        self.emit(OP_RP_RESET_OFF)

    # rp_rst_n first sampled low offset edges after the edge at which the
    # front end would take the acknowledge of the pending read, with the
    # request dropped. The read must start in phase with the read before it.
    def rp_reset_at_ack(self, offset):
        self.close_loop()
        self.emit(OP_RP_RESET_ACK, offset & 0xFFFFFF)

    def latency(self, block):
        self.close_loop()
        self.barrier()
        self.segment_blocks.add(block)
        self.barrier()
        self.emit(OP_LATENCY, block)

    def rate(self, kind):
        self.emit(OP_RATE, kind)

    def wait_valid(self):
        self.emit(OP_WAIT_VALID)

    def refill(self, mode):
        self.emit(OP_REFILL, mode)

    # ------------------------------------------------------------- output

    def tables(self):
        versions = max(1, len(self.versions))
        uops = []
        index = []
        seen = {}
        for block, pair in sorted(self.needed):
            long_form = any(form_info(bits(inst, 93, 88))[0] == LONG for inst in self.program[block])
            for version in range(versions if long_form else 1):
                lines = self.lines(block, pair, version)
                words = []
                for line_number, line in enumerate(lines):
                    for slot, uop in enumerate(line):
                        flags = int(slot == len(line) - 1)
                        flags |= int(line_number == len(lines) - 1 and slot == len(line) - 1) << 1
                        words.append((flags << 64) | uop)
                key = tuple(words)
                if key not in seen:
                    seen[key] = len(uops)
                    uops.extend(words)
                index.append((block << 80) | (pair << 72) | (version << 64)
                             | (int(cacheable(lines)) << 56) | (len(lines) << 48)
                             | (len(words) << 32) | seen[key])
        return uops, index, versions

    def write(self, folder):
        self.barrier()
        self.emit(OP_END)
        uops, index, versions = self.tables()
        insts = []
        blocks = []
        for address, program in zip(self.addresses, self.program):
            blocks.append((len(program) << 64) | (len(insts) << 48) | address)
            insts.extend(program)
        pairs = [(vl << 8) | vtype for vtype, vl in self.pairs]
        assert len(self.program) <= 1024 and len(self.pairs) <= 64 and versions <= 8
        assert len(uops) <= 65536 and len(index) <= 65536 and len(insts) <= 16384
        assert len(self.script) <= 4096
        first_version = NO_VERSION if self.versions else 0
        params = [len(self.program), len(self.pairs), versions, self.seed, self.limit,
                  len(uops), len(insts), first_version, len(index)]
        os.makedirs(folder, exist_ok=True)
        tables = [('params.hex', 8, params), ('blocks.hex', 20, blocks),
                  ('insts.hex', 24, insts), ('pairs.hex', 5, pairs), ('uops.hex', 18, uops),
                  ('index.hex', 24, index), ('script.hex', 32, self.script)]
        for name, digits, words in tables:
            with open(os.path.join(folder, name), 'w') as handle:
                handle.write('// Generated by model/uop_model.py for run %s '
                             '(python3 model/uop_model.py --write tests/cases)\n' % self.name)
                for word in words:
                    handle.write('%0*x\n' % (digits, word))
        self.script.pop()


# =============================================================================
# Runs
# =============================================================================

def pair_with_count(case, count, vsew=None, extra=0):
    vsew = case.rng.randrange(4) if vsew is None else vsew
    sew = 8 << vsew
    vlmul = {1: 0, 2: 1, 4: 2, 8: 3}[count]
    vl = min(511, (256 // sew) * count)
    vtype = (vlmul | (vsew << 3) | extra) & 0xFF
    assert register_count(vtype, vl) == count
    return case.pair(vtype, vl)


def run_workload():
    case = Case('workload', 101, 60000)
    loop_pair = case.pair(0x10, 8)
    loop_forms = SINGLE_FORMS + VEC_FORMS[:4] + [9, 10, 11, 12]
    sets = case.rng.sample(range(64), 14)
    sets += [sets[0], sets[1]]
    loop = [case.single_block(12, set_index, loop_forms) for set_index in sets]
    for block in loop:
        assert [len(line) for line in case.lines(block, loop_pair)] == [8, 4]

    crowd = [case.single_block(12, sets[0], loop_forms) for _ in range(6)]

    case.section()
    case.rp_write(REG_CONTROL, 0x3)
    case.update(loop_pair)
    for block in crowd:
        case.fetch(block)
        case.idle(8)
    case.loop_begin(loop)
    for block in loop:
        case.fetch(block)
        case.idle()

    case.section()
    for _ in range(2):
        for block in loop:
            case.fetch(block)
    case.idle()

    case.section()
    for loop_pass in range(28):
        for block in loop:
            case.fetch(block, measure=2 <= loop_pass < 26)
    case.idle()
    case.rate(RATE_HIT)

    case.section()
    case.latency(loop[3])
    case.rp_read(REG_HITS, mode=READ_HITS)
    case.rp_read(REG_MISSES, mode=READ_MISSES)
    return case


def run_misses():
    case = Case('misses', 102, 60000)

    case.section()
    stream = [case.single_block(8) for _ in range(48)]
    for number, block in enumerate(stream):
        case.fetch(block, decode_measure=8 <= number < 40)
    case.idle()
    case.rate(RATE_MISS)

    case.section()
    wide_pair = pair_with_count(case, 4, 1)
    long_pair = pair_with_count(case, 8, 0, 0xC0)
    short_pair = case.pair(0x1F, 3)
    odd_pair = case.pair(0x2B, 20)
    wide_sew_pair = case.pair(0x3B, 511)
    assert register_count(0x2B, 20) == 5 and register_count(0x3B, 511) == 8
    shapes = [
        case.single_block(3),
        case.single_block(9),
        case.single_block(32),
        case.single_block(33),
        case.block([4, 9, 12, 1, 0, 15, 2]),
        case.block([4, FORM_VLEFF, 0]),
        case.block([13, 14, 0]),
        case.block([9, 10, 11, 12]),
        case.block([9, 10, 11, 12, 5]),
        case.block([1, 2, 3, 1]),
        case.block([1, 2, 3, 1, 2]),
        case.block([21, 30, 40, 50, 60, 63, 22, 23, 24]),
        case.block([14, 14, 14, 14, 14]),
        case.block([0]),
    ]
    for pair in (0, wide_pair, long_pair, short_pair, odd_pair, wide_sew_pair):
        case.update(pair)
        for block in shapes:
            case.fetch(block)
            case.idle(8)
        for _ in range(2):
            for block in shapes:
                case.fetch(block)
        case.idle()

    case.section()
    mix_forms = [4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 0, 15, 16, 1, 40]
    for pair in (wide_pair, odd_pair, short_pair, case.pair(0x09, 40), long_pair):
        case.update(pair)
        for _ in range(14):
            case.fetch(case.block([case.rng.choice(mix_forms)
                                   for _ in range(case.rng.randrange(3, 13))]))
        case.idle()

    case.section()
    case.fetch_gap(20)
    for _ in range(60):
        case.fetch(case.rng.choice(shapes), alias=case.rng.random() < 0.2)
    case.idle()
    case.fetch_gap(0)
    for _ in range(40):
        case.fetch(case.rng.choice(shapes[:3] + shapes[4:8]))
    case.idle()
    case.rp_read(REG_HITS, mode=READ_HITS)
    case.rp_read(REG_MISSES, mode=READ_MISSES)
    return case


def run_contexts():
    case = Case('contexts', 103, 80000)
    case.template_versions(1)
    shapes = [(1, 0), (2, 1), (4, 2), (8, 3), (2, 0), (1, 1), (4, 0), (8, 1), (2, 2), (4, 3),
              (1, 2), (8, 0)]
    pairs = [pair_with_count(case, count, vsew, number << 6) for number, (count, vsew)
             in enumerate(shapes)]
    pairs[5] = case.pair(0x05, 300)
    assert len(set(pairs)) == len(pairs)
    blocks = [
        case.block([9, 13, 0]),
        case.block([4, (17, 1), 5]),
        case.block([19, 12]),
        case.block([14, 1, 10]),
        case.block([(18, 0), 11, 20]),
        case.block([0, 15, 16]),
    ]
    slow = case.block([20, 20, 20, 19])
    waiting = case.block([9, 14, 4])
    after = case.block([12, 13])

    case.section()
    case.load_templates()
    case.idle()

    case.section()
    for pair in pairs[:8]:
        case.update(pair)
        for block in blocks[:3]:
            case.fetch(block)
        for block in blocks[:3]:
            case.fetch(block)
        loop = case.fitting(blocks[:3])
        case.run_loop(loop, len(loop) + 2)
    case.idle()

    case.section()
    for pair in pairs[8:] + [pairs[0], pairs[6], pairs[1]]:
        case.update(pair)
        for block in blocks:
            case.fetch(block)
        case.idle(4)
    case.idle()

    case.section()
    for current in (pairs[3], pairs[7], pairs[11], pairs[3]):
        case.update(current)
        case.idle(4)
        case.fetch(slow)
        case.fetch(waiting)
        case.sync()
        held = [case.pairs.index(pair) for pair in case.contexts.held[:-1]]
        case.update(case.rng.choice(held))
        case.fetch(after)
        case.fetch(waiting)
        case.idle()

    case.section()
    for pair in (pairs[2], pairs[3], pairs[0]):
        for block in blocks[:4]:
            case.fetch(block)
        case.update(pair, redirect=True)
        for block in blocks[2:]:
            case.fetch(block)
        case.idle()

    case.section()
    for number in range(20):
        churn = case.pair((number * 0x0B) & 0xFF, 1 + number * 23)
        case.update(churn)
        case.fetch(blocks[0])
        case.fetch(blocks[3])
        if number % 5 == 4:
            case.update(pairs[number % 4])
            case.fetch(blocks[0])
        case.idle(4)
    case.idle()

    case.section()
    case.fetch_gap(30)
    pool = pairs[:10]
    for _ in range(60):
        if case.rng.random() < 0.3:
            case.update(case.rng.choice(pool))
        case.fetch(case.rng.choice(blocks))
    case.idle()
    case.fetch_gap(0)
    for pair in (pairs[4], pairs[9], pairs[2]):
        case.update(pair)
    for block in blocks:
        case.fetch(block)
    case.idle()
    return case


def run_redirects():
    case = Case('redirects', 104, 90000)
    case.template_versions(1)
    work_pair = pair_with_count(case, 2, 2)
    hits = [case.single_block(16), case.single_block(20), case.single_block(5),
            case.block([9, 13, 12, 11])]

    case.section()
    case.load_templates()
    case.update(work_pair)
    case.run_loop(case.fitting(hits), 5, gap=12)

    case.section()
    for offset in range(0, 10):
        case.fetch_redirect(hits[1], offset)
        case.fetch(hits[0])
        case.sync()
        case.fetch(hits[2])
        case.fetch(case.single_block(6))
        case.idle(12)

    case.section()
    case.decode(old=3)
    for offset in range(0, 34):
        fresh = case.block([9, 19, 4, 13, 12, 0, 10, 11])
        if offset % 3 == 2:
            case.fetch(hits[3])
        case.fetch_redirect(fresh, offset)
        case.fetch(hits[0])
        case.sync()
        case.fetch(fresh)
        case.idle(12)
    case.decode()

    case.section()
    for _ in range(3):
        for block in hits * 2:
            case.fetch(block)
        case.wait(case.rng.randrange(4, 12))
        case.redirect(case.rng.randrange(1, 4))
        case.fetch(hits[3])
        case.fetch(case.single_block(10))
        case.idle()

    case.section()
    case.decode(hold=True)
    for _ in range(3):
        case.fetch(case.single_block(5))
    case.wait(20)
    case.redirect(31)
    for _ in range(3):
        case.fetch(case.single_block(7))
    case.fetch(hits[1])
    case.wait(30)
    case.decode()
    case.idle()

    case.section()
    case.decode(old=8, width=3, stall=20)
    case.fetch_gap(25)
    for _ in range(12):
        for _ in range(case.rng.randrange(2, 7)):
            choice = case.rng.random()
            if choice < 0.5:
                case.fetch(case.rng.choice(hits))
            else:
                case.fetch(case.block([case.rng.choice([0, 9, 13, 19, 1, 20, 5])
                                       for _ in range(case.rng.randrange(1, 9))]))
        case.wait(case.rng.randrange(0, 20))
        case.redirect()
    case.idle()
    case.decode()
    case.fetch_gap(0)
    return case


def run_stalls():
    case = Case('stalls', 105, 60000)
    case.template_versions(1)
    mid_pair = pair_with_count(case, 2, 1)
    blocks = [case.single_block(12), case.single_block(8), case.single_block(19),
              case.block([9, 13, 4]), case.block([20, 0, 1, 9]), case.single_block(3),
              case.block([12, 12, 12, 12, 12])]

    case.section()
    case.load_templates()
    case.update(mid_pair)
    for block in blocks:
        case.fetch(block)
        case.idle(8)

    case.section()
    case.ren_ready(REN_RANDOM, 25)
    for number in range(160):
        if case.rng.random() < 0.25:
            block = case.single_block(case.rng.randrange(1, 14))
        else:
            block = case.rng.choice(blocks)
        case.fetch(block, measure=20 <= number < 140)
    case.idle()
    case.rate(RATE_STALL)

    case.section()
    case.ren_ready(REN_LOW)
    for block in blocks:
        case.fetch(block)
    case.wait(40)
    case.ren_ready(REN_ALTERNATE)
    for block in blocks:
        case.fetch(block)
    case.wait(30)
    case.ren_ready(REN_LOW)
    case.wait(25)
    case.ren_ready(REN_RANDOM, 50)
    for block in blocks * 2:
        case.fetch(block)
    case.idle()
    case.ren_ready(REN_HIGH)
    return case


def run_credits():
    case = Case('credits', 106, 60000)
    case.template_versions(1)
    slow_pair = pair_with_count(case, 8, 0)
    slow = [case.block([20, 19, 0, 0, 0, 0]) for _ in range(4)]
    small = [case.single_block(case.rng.randrange(4, 16)) for _ in range(10)]

    case.section()
    case.load_templates()
    case.update(slow_pair)
    case.ren_ready(REN_LOW)
    for block in slow + small[:4]:
        case.fetch(block)
    case.wait(80)
    case.ren_ready(REN_HIGH)
    case.idle()

    case.section()
    case.ren_ready(REN_LOW)
    for block in small:
        case.fetch(block)
    case.wait(60)
    case.redirect()
    case.wait(3)
    case.redirect()
    case.fetch(small[0])
    case.wait(20)
    case.ren_ready(REN_HIGH)
    case.idle()

    case.section()
    for width, stall in ((1, 0), (2, 30), (3, 10), (4, 50)):
        case.decode(width=width, stall=stall)
        for block in small + slow[:1]:
            case.fetch(case.single_block(case.rng.randrange(1, 12)))
            case.fetch(block)
        case.idle()
    case.decode()

    case.section()
    case.core_reset_on()
    case.wait(6)
    case.core_reset_off()
    for block in small:
        case.fetch(block)
    case.idle()
    return case


def run_longforms():
    case = Case('longforms', 107, 90000)
    case.template_versions(2)
    pairs = [pair_with_count(case, count, vsew) for count, vsew in ((1, 2), (2, 0), (4, 3), (8, 1))]
    pairs += [case.pair(0x22, 9), case.pair(0xE6, 200)]
    assert register_count(0x22, 9) == 3 and register_count(0xE6, 200) == 1
    blocks = [case.block([(17, nf)]) for nf in range(8)]
    blocks += [case.block([(18, nf), 0]) for nf in (0, 3, 7)]
    blocks += [case.block([19, 20, 19]), case.block([20, (17, 2), 12, 1])]
    sweep_block = case.block([(17, 2), 20, 19])
    sweep_pair = pairs[1]

    case.section()
    case.load_templates()
    for entry in range(0, TEMPLATE_ENTRIES, 3):
        case.rp_read(entry)

    case.section()
    for pair in pairs:
        case.update(pair)
        for block in blocks:
            case.fetch(block)
            case.idle(4)
        for block in blocks:
            case.fetch(block)
        case.idle()

    case.section()
    case.update(sweep_pair)
    version = 0
    for offset in range(20):
        case.fetch(sweep_block)
        case.sync()
        if offset >= 2:
            case.at(offset)
        version = 1 - version
        case.rp_write(0x19, case.versions[version][0x19], wait=False)
        case.rp_sync()
        case.idle(8)
        case.fetch(sweep_block)
        case.idle(8)

    case.section()
    for entry in (0x19, 0x00, 0x11):
        case.fetch(blocks[7])
        case.fetch(blocks[10])
        case.rp_read(entry, wait=False)
        case.rp_sync()
    case.idle()

    case.section()
    for entry in (0x20, 0x7F, 0x80, 0xFE, 0xFF):
        case.rp_write(entry, case.rng.getrandbits(64))
        case.rp_read(entry)
    for address in (0x101, 0x104, 0x1FF, 0x800, 0xFFF):
        case.rp_write(address, case.rng.getrandbits(64))
        case.rp_read(address, 0)
    case.rp_write(REG_HITS, case.rng.getrandbits(64))
    case.rp_read(REG_HITS, mode=READ_HITS)
    case.rp_read(REG_MISSES, mode=READ_MISSES)
    case.rp_read(REG_CONTROL, 1)
    return case


def run_replace():
    case = Case('replace', 108, 60000)
    chain_set = 9
    chain = case.single_block(20, chain_set)
    rivals = [case.single_block(12, chain_set) for _ in range(4)]

    case.section()
    case.run_loop([chain], 2)
    case.idle()
    for block in rivals[:3]:
        case.fetch(block)
        case.idle()
    case.fetch(chain)
    case.fetch(rivals[3])
    case.fetch(chain)
    case.idle()
    case.fetch(chain)
    case.fetch(rivals[0])
    case.idle()

    case.section()
    reuse_set = 10
    first = case.single_block(25, reuse_set)
    second = case.single_block(17, reuse_set)
    fillers = [case.single_block(case.rng.choice([4, 12, 20, 30]), reuse_set) for _ in range(6)]
    for block in [first, second] + fillers[:2]:
        case.fetch(block)
        case.idle()
    for block in fillers[2:]:
        case.fetch(block)
        case.idle()
        case.fetch(second)
        case.idle()
    for block in (first, second, first, second):
        case.fetch(block)
    case.idle()

    case.section()
    lead = case.single_block(4, 20)
    left = case.single_block(4, 21)
    right = case.single_block(4, 22)
    for block in (lead, left, lead, right, lead, left, lead, right):
        case.fetch(block)
        case.idle()
    case.loop_begin([left, right])
    for loop_pass in range(12):
        for block in (left, right):
            case.fetch(block, measure=2 <= loop_pass < 10)
    case.idle()
    case.rate(RATE_SAME_BANK)

    case.section()
    for set_index in range(64):
        trio = [case.single_block(case.rng.randrange(25, 33), set_index) for _ in range(3)]
        case.install(trio + trio[:2])

    case.section()
    for set_index in range(40, 52):
        pair_of_chains = [case.single_block(case.rng.randrange(25, 33), set_index) for _ in range(2)]
        case.install(pair_of_chains)
        for _ in range(3):
            fresh = case.single_block(case.rng.randrange(25, 33), set_index)
            order = pair_of_chains if case.rng.random() < 0.5 else pair_of_chains[::-1]
            case.fetch(fresh)
            for block in order:
                case.fetch(block)
            case.idle()
        case.run_loop([fresh], 2)

    case.section()
    crowd = [case.single_block(case.rng.randrange(1, 30), set_index)
             for set_index in (33, 9, 47, 60, 10) for _ in range(10)]
    case.fetch_gap(15)
    for number in range(320):
        case.fetch(case.rng.choice(crowd))
        if number % 40 == 39:
            case.idle(4)
    case.idle()
    case.fetch_gap(0)

    # With the first head after a reset in bank 0, one-line chains at ways 0
    # and 4 of set 30 put the next four-line chain at ways 1, 5, 2 and 6,
    # which still record head way 1 after a flush. A fresh loop of two
    # four-line chains then needs all eight ways of the set.
    case.section()
    stale_set = 30
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()
    for count in (case.rng.randrange(1, 9), case.rng.randrange(1, 9), case.rng.randrange(25, 33)):
        case.fetch(case.single_block(count, stale_set))
        case.idle()
    full_set = [case.single_block(case.rng.randrange(25, 33), stale_set) for _ in range(2)]
    case.run_loop(full_set, 2, fresh=True)

    # With the first head after a reset in bank 0, and blocks in set 62
    # turning the bank over, set 61 gets one-line chains at ways 0, 1, 2, 4
    # and 6 and a two-line chain at ways 3 and 5, with way 7 free. The
    # three-line newcomer heads in bank 1 and needs two ways there while the
    # chains at ways 4 and 6 wait behind it in the outcome queue. Evicting
    # the chain at ways 3 and 5 frees enough in every rotation, so the
    # newcomer is installed. A first head in bank 1 mirrors every way.
    case.section()
    held_set = 61
    turn_set = 62
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()
    lone = [case.single_block(case.rng.randrange(1, 9), held_set) for _ in range(5)]
    turns = [case.single_block(case.rng.randrange(1, 9), turn_set) for _ in range(4)]
    pair_chain = case.single_block(case.rng.randrange(9, 17), held_set)
    newcomer = case.single_block(case.rng.randrange(17, 25), held_set)
    for block in (lone[0], turns[0], lone[1], turns[1], lone[2], lone[3], pair_chain, turns[2],
                  lone[4], turns[3]):
        case.fetch(block)
        case.idle()
    for block in (newcomer, lone[3], lone[4]):
        case.fetch(block)
    case.idle()
    case.expect_hits([newcomer])
    case.fetch(newcomer)
    case.idle()
    return case


def run_flush():
    case = Case('flush', 109, 90000)
    target = case.single_block(21)
    warm = case.single_block(14)

    case.section()
    for offset in range(20):
        case.fetch(target)
        case.sync()
        if offset >= 2:
            case.at(offset)
        case.rp_write(REG_CONTROL, 0x3, wait=False)
        case.rp_sync()
        case.idle(8)
        case.fetch(target)
        case.idle(8)
    case.rp_read(REG_CONTROL, 1)
    case.run_loop([target], 3)

    case.section()
    pool = [pair_with_count(case, count, vsew) for count, vsew in
            ((1, 0), (2, 1), (4, 2), (1, 3), (2, 2), (8, 0), (4, 1))]
    for pair in pool:
        case.update(pair)
    case.idle()
    current = pool[-1]
    others = [0] + pool[:-1]
    for offset in range(9, 29):
        case.update(current)
        case.idle(2)
        case.fetch(target)
        case.sync()
        for pair in others:
            case.update(pair)
        case.at(offset)
        fresh = case.pair(0x10 | (offset & 7), 9 + offset)
        assert case.contexts.held[0] == case.pairs[current]
        case.update(fresh)
        case.fetch(target)
        case.idle(8)
        current = fresh

    case.section()
    case.fetch(warm)
    case.idle()
    case.fetch(warm)
    case.idle()
    for offset in range(2, 10):
        case.fetch(warm)
        case.sync()
        case.at(offset)
        case.rp_write(REG_CONTROL, 0x3, wait=False)
        case.fetch(target)
        case.rp_sync()
        case.idle()
        case.fetch(warm)
        case.idle()

    case.section()
    filled = case.fill_blocks()
    case.run_loop(filled, 2, fresh=True)
    case.idle()
    case.rp_write(REG_CONTROL, 0x3)
    for block in filled:
        case.fetch(block)
    case.idle()
    case.run_loop(filled, 2, fresh=True)
    wide = [case.single_block(case.rng.randrange(25, 33), set_index) for set_index in range(8)]
    case.run_loop(wide, 10)
    for block in filled[:32]:
        case.fetch(block)
    case.idle()
    narrow = [case.single_block(case.rng.randrange(9, 17), set_index) for set_index in (8, 8, 9, 9)]
    case.run_loop(narrow, 5)

    case.section()
    spread = [case.single_block(4, set_index) for set_index in range(64)]
    sweep_pair = case.pair(0x11, 40)
    case.update(sweep_pair)
    for clear in ('recycle', 'template'):
        for _ in range(2):
            for block in spread:
                case.fetch(block)
            case.idle()
        if clear == 'template':
            case.rp_write(0x40, case.rng.getrandbits(64))
        else:
            for number in range(8):
                case.update(case.pair(0x18, 100 + number))
            case.update(sweep_pair)
        for block in spread:
            case.fetch(block)
        case.idle()

    case.section()
    case.run_loop([warm, target], 3, gap=24)
    case.rp_write(REG_CONTROL, 0x0)
    case.rp_read(REG_CONTROL, 0)
    for block in (warm, target, warm):
        case.fetch(block)
    case.idle()
    case.rp_write(REG_CONTROL, 0x1)
    case.run_loop([warm, target], 3, gap=24)
    case.rp_read(REG_HITS, mode=READ_HITS)
    case.rp_read(REG_MISSES, mode=READ_MISSES)
    return case


def run_refill():
    case = Case('refill', 110, 40000)
    blocks = [case.single_block(case.rng.randrange(1, 33)) for _ in range(10)]

    case.section()
    case.refill(1)
    for _ in range(4):
        for block in blocks:
            case.fetch(block)
    case.wait(300)
    case.refill(2)
    case.wait(300)
    case.refill(0)
    case.fetch_gap(20)
    for _ in range(80):
        case.fetch(case.rng.choice(blocks))
    case.idle()
    return case


def run_reset_core():
    case = Case('reset_core', 111, 60000)
    case.template_versions(2)
    work_pair = pair_with_count(case, 4, 2)
    other_pair = pair_with_count(case, 2, 1)
    blocks = [case.single_block(12), case.single_block(20), case.block([20, 9, 17]),
              case.block([13, 0, 19]), case.single_block(5)]

    case.section()
    case.load_templates()
    case.update(work_pair)
    for block in blocks * 2:
        case.fetch(block)
    case.idle()

    case.section()
    for pause in (9, 17, 26):
        for block in blocks * 3:
            case.fetch(block)
        case.wait(pause)
        case.core_reset_on(garbage=True)
        case.fetch(blocks[pause % 5])
        case.update(other_pair)
        case.wait(8)
        case.core_reset_off()
        case.rp_read(REG_CONTROL, 1, wait=False)
        case.idle()
        case.rp_read(REG_HITS, mode=READ_HITS)
        case.rp_read(REG_MISSES, mode=READ_MISSES)
        case.update(work_pair)

    case.section()
    case.ren_ready(REN_LOW)
    for block in blocks:
        case.fetch(block)
    case.wait_valid()
    case.wait(12)
    case.core_reset_on()
    case.wait(6)
    case.core_reset_off()
    case.wait(5)
    case.ren_ready(REN_HIGH)
    case.idle()
    case.ren_ready(REN_LOW)
    case.fetch(blocks[0])
    case.wait_valid()
    case.core_reset_on(garbage=True)
    case.ren_ready(REN_HIGH)
    case.wait(6)
    case.core_reset_off()
    case.idle()

    case.section()
    spread = case.fill_blocks(heads_only=True)
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()
    case.run_loop(spread, 2, fresh=True)
    case.run_loop(spread[:64], 2, fresh=True)
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()
    for block in spread:
        case.fetch(block)
    case.idle()
    case.update(work_pair)

    case.section()
    for pause in range(4, 44, 4):
        case.rp_read(REG_CONTROL, 1, wait=False)
        case.fetch(blocks[pause % 5])
        case.wait(pause)
        case.core_reset_on()
        case.wait(20)
        case.core_reset_off()
        case.rp_sync()
        case.update(work_pair)
        case.idle()

    case.section()
    case.fetch(blocks[1])
    case.core_reset_on()
    case.rp_write(0x19, case.versions[1][0x19], wait=False)
    case.wait(40)
    case.core_reset_off()
    case.fetch(blocks[2])
    case.fetch(blocks[0])
    case.rp_sync()
    case.idle()
    case.rp_read(0x19)
    case.rp_write(0x19, case.versions[0][0x19])
    case.core_reset_on()
    case.rp_write(REG_CONTROL, 0x0, wait=False)
    case.wait(40)
    case.core_reset_off()
    case.rp_sync()
    case.rp_read(REG_CONTROL, 0)
    case.fetch(blocks[2])
    case.fetch(blocks[2])
    case.idle()
    case.rp_write(REG_CONTROL, 0x1)
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()
    case.rp_read(REG_CONTROL, 1, wait=False)
    for block in blocks:
        case.fetch(block)
    case.idle()
    case.update(work_pair)
    for block in blocks * 2:
        case.fetch(block)
    case.rp_sync()
    case.idle()

    # With the first head after a reset in bank 0, a four-line chain headed
    # at way 5 of set 52 puts its second line in way 1. After a second reset
    # set 52 gets one-line chains at ways 4, 0 and 5, then a three-line and a
    # one-line block, each built while the chain at way 5 waits in the
    # outcome queue. The reset cleared the head way that way 1 recorded, so
    # both builds find free ways and nothing is evicted. A first head in
    # bank 1 mirrors every way.
    case.section()
    reset_set = 52
    turn_set = 53
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()
    before = [case.single_block(case.rng.randrange(1, 9), turn_set),
              case.single_block(case.rng.randrange(1, 9), reset_set),
              case.single_block(case.rng.randrange(1, 9), reset_set),
              case.single_block(case.rng.randrange(25, 33), reset_set)]
    for block in before:
        case.fetch(block)
        case.idle()
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()
    after = [case.single_block(case.rng.randrange(1, 9), turn_set)]
    after += [case.single_block(case.rng.randrange(1, 9), reset_set) for _ in range(3)]
    for block in after:
        case.fetch(block)
        case.idle()
    wide = case.single_block(case.rng.randrange(17, 25), reset_set)
    narrow = case.single_block(case.rng.randrange(1, 9), reset_set)
    for block in (wide, after[3], narrow, after[3]):
        case.fetch(block)
    case.idle()
    case.expect_hits(after + [wide, narrow])
    for block in after + [wide, narrow]:
        case.fetch(block)
    case.idle()
    return case


def run_reset_rp():
    case = Case('reset_rp', 112, 60000)
    case.template_versions(1)
    blocks = [case.single_block(case.rng.randrange(2, 30)) for _ in range(8)]
    blocks.append(case.block([19, 20, 17]))

    case.section()
    case.load_templates()
    case.fetch_gap(30)
    for _ in range(50):
        case.fetch(case.rng.choice(blocks))

    case.section()
    for pause, drop in ((2, True), (5, False), (9, True), (14, False), (20, True), (26, False),
                        (32, True), (40, False)):
        value = case.rng.getrandbits(64)
        case.rp_write(0x40 + pause, value, wait=False)
        case.wait(pause)
        case.rp_reset_on(drop)
        case.wait(44)
        case.rp_reset_off()
        case.rp_read(REG_CONTROL, 1)
        case.rp_write(0x40 + pause, value)
        case.rp_read(0x40 + pause)
        for _ in range(8):
            case.fetch(case.rng.choice(blocks))

    case.section()
    for pause, drop in ((1, True), (6, False), (11, True), (18, False), (24, True), (30, False),
                        (36, True)):
        case.rp_read(REG_CONTROL, 1, wait=False)
        case.wait(pause)
        case.rp_reset_on(drop)
        case.wait(44)
        case.rp_reset_off()
        case.rp_write(0x50, pause)
        case.rp_read(0x50)
        for _ in range(8):
            case.fetch(case.rng.choice(blocks))

    case.section()
    case.rp_write(0x19, case.versions[0][0x19], wait=False)
    case.wait(3)
    case.rp_reset_on(True)
    case.wait(44)
    case.rp_reset_off()
    case.rp_write(0x19, case.versions[0][0x19])
    for _ in range(10):
        case.fetch(case.rng.choice(blocks))
    case.idle()
    case.fetch_gap(0)
    case.rp_read(REG_HITS, mode=READ_HITS)
    return case


def run_order():
    case = Case('order', 113, 20000)
    sets = case.rng.sample(range(64), 9)
    target = case.single_block(3, sets[8])
    case.install([target])

    # Eight misses ahead of a hit fill the cracker with four blocks.
    case.section()
    burst = [case.single_block(count, set_index)
             for count, set_index in zip((2, 10, 1, 1, 10, 1, 4, 1), sets)]
    for block in burst:
        case.fetch(block)
    case.expect_hits([target])
    case.fetch(target)
    case.idle()

    case.section()
    for block in burst + [target]:
        case.fetch(block)
    case.idle()

    case.section()
    for _ in range(8):
        counts = [case.rng.choice((1, 1, 2, 4, 10)) for _ in range(case.rng.randrange(4, 9))]
        blocks = [case.single_block(count, case.rng.choice(sets[:8])) for count in counts]
        for block in blocks:
            case.fetch(block)
        case.expect_hits([target])
        case.fetch(target)
        case.idle()
    return case


def run_certain_loop():
    case = Case('certain_loop', 114, 20000)
    set_index = case.rng.randrange(64)
    chains = {}
    for name, low, high in (('P', 25, 33), ('Q', 25, 33), ('R', 25, 33), ('S', 1, 9)):
        chains[name] = case.single_block(case.rng.randrange(low, high), set_index)
    loop = [case.single_block(case.rng.randrange(low, high), set_index)
            for low, high in ((1, 9), (9, 17), (1, 9))]
    assert [len(case.lines(chains[name], 0)) for name in 'PQRS'] == [4, 4, 4, 1]
    assert [len(case.lines(block, 0)) for block in loop] == [1, 2, 1]

    # Stale chains in one set, then a loop of n = 3 that must hit from pass 4
    case.section()
    for name in 'SQPRS':
        case.idle()
        case.fetch(chains[name])
    case.loop_begin(loop)
    for loop_pass in range(6):
        for position, block in enumerate(loop):
            if (loop_pass == 0 and position > 0) or (position == 0 and 0 < loop_pass < 4):
                case.idle()
            case.fetch(block)
    case.idle()

    # A flush while a hit waits behind a miss in its set. The miss's build is
    # dropped at install but still writes its lines, so it must keep off the
    # held chain's ways, whose lines the flush has cleared.
    case.section()
    other = (set_index + 1 + case.rng.randrange(63)) % 64
    for _ in range(4):
        held = case.single_block(case.rng.randrange(9, 33), other)
        case.install([held])
        miss = case.single_block(case.rng.randrange(25, 33), other)
        case.decode(hold=True)
        case.fetch(miss)
        case.expect_hits([held])
        case.fetch(held)
        case.sync()
        case.wait(8)
        # The held block's outcome is taken before the flush, so its hit check
        # ends here without a drain, which decode's hold would block.
        case.loop = None
        case.rp_write(REG_CONTROL, 0x3)
        case.decode()
        case.idle()
    return case


def run_rp_abandon():
    case = Case('rp_abandon', 115, 20000)
    blocks = [case.single_block(case.rng.randrange(1, 17)) for _ in range(4)]
    near = 0x20
    far = 0x21
    case.rp_write(near, case.rng.getrandbits(64))
    case.rp_write(far, case.rng.getrandbits(64))

    # A template read cut short by rp_rst_n around its acknowledge. The
    # reads of far start in the phase of the near read before them, and
    # the read after the reset replays the one cut short.
    case.section()
    for offset in (-2, -1, 0, 1, 2):
        case.rp_read(near)
        case.rp_read(far, wait=False, in_phase=True)
        case.rp_reset_at_ack(offset)
        case.wait(44)
        case.rp_reset_off()
        case.rp_read(far, in_phase=True)
        case.rp_read(near)
        for block in blocks:
            case.fetch(block)
    case.idle()
    return case


def run_reset_heads():
    case = Case('reset_heads', 116, 20000)

    # Set 52 and its way 1 hold the valid-array line whose reset load the
    # sign-off's mutant draw takes away.
    set_index = 52
    early = [case.single_block(case.rng.randrange(low, high), set_index)
             for low, high in ((1, 9), (9, 17))]
    head = case.single_block(case.rng.randrange(1, 9), set_index)
    kept = case.single_block(case.rng.randrange(1, 9), set_index)
    miss = case.single_block(case.rng.randrange(9, 17), set_index)
    assert [len(case.lines(block, 0)) for block in early + [head, kept, miss]] == [1, 2, 1, 1, 2]
    head_pair = case.pair(0x08, 33)
    others = [case.pair(0x10 | number, 40 + number) for number in range(6)]
    fresh = case.pair(0x18, 99)

    # With the first head after a reset in bank 0, chains at way 0 and at
    # ways 4 and 1 leave head way 4 recorded in way 1. The core reset lands
    # while they stream.
    case.section()
    case.install(early)
    for block in early:
        case.fetch(block)
    case.wait(6)
    case.core_reset_on()
    case.wait(8)
    case.core_reset_off()

    # One-line chains at ways 0 and 4, the first under a pair of its own
    case.section()
    case.update(head_pair)
    case.install([head])
    case.update(0)
    case.install([kept])
    for pair in others:
        case.update(pair)
    case.update(0)
    case.idle()

    # The chain at way 0 waits behind a two-line miss in the set while a
    # recycle of its pair clears it, so every line that still records head
    # way 0 from the reset is held. The miss needs a way in each bank, and
    # bank 0 has none to give even by eviction, so the build is dropped
    # before any chain is evicted, and the chain at way 4 hits on its next
    # lookup. Had way 1 kept head way 4 through the reset, it would be free,
    # and the chain at way 4 would be evicted for the miss's line in bank 1.
    # The hit does not rest on the ways chosen: with the cleared chain
    # elsewhere, every line that records head way 0 is free and nothing is
    # evicted either.
    case.section()
    case.decode(hold=True)
    case.fetch(miss)
    case.sync()
    case.update(head_pair)
    case.wait(4)
    case.expect_hits([head])
    case.fetch(head)
    case.sync()
    case.wait(8)
    # The hit check ends without a drain, which decode's hold would block.
    case.loop = None
    for pair in others + [0]:
        case.update(pair)
    assert case.contexts.held[0] == case.pairs[head_pair]
    case.update(fresh)
    case.wait(12)
    case.decode()
    case.idle()

    case.update(0)
    case.idle()
    case.expect_hits([kept])
    case.fetch(kept)
    case.idle()
    return case


RUNS = [run_workload, run_misses, run_contexts, run_redirects, run_stalls, run_credits,
        run_longforms, run_replace, run_flush, run_refill, run_reset_core, run_reset_rp]

# cases that a bench run takes up after its own, by +then=NAME
RUNS += [run_order, run_certain_loop, run_rp_abandon, run_reset_heads]


# =============================================================================
# Self test
# =============================================================================

def self_test():
    assert register_count(0x00, 0) == 1
    assert register_count(0x03, 511) == 8
    assert register_count(0x13, 64) == 8
    assert register_count(0x13, 8) == 1
    assert register_count(0x04, 511) == 1
    assert register_count(0x23, 20) == 5
    assert register_count(0x1A, 17) == 4

    pair = (0x02, 100)
    inst = make_inst(13, vd=30, vs1=4, vs2=31)
    uops = crack(inst, pair, [0] * 32)
    assert len(uops) == 8
    assert bits(uops[7], 54, 50) == (30 + 7) & 31
    assert bits(uops[7], 44, 40) == (31 + 3) & 31
    assert bits(uops[7], 49, 45) == 4 + 3

    templates = [0] * 32
    templates[0x19] = make_uop(vset=1, op=5, vd=1, imm=7)
    uops = crack(make_inst(20), (0x01, 400), templates)
    lines = pack(uops)
    assert [len(line) for line in lines] == [2, 4, 2]

    lines = pack(crack(make_inst(FORM_VLEFF), (0x03, 511), templates) + [make_uop()])
    assert [len(line) for line in lines] == [8, 1]

    events = [(5, 'fetch', 0), (6, 'update', (0x10, 8)), (6, 'fetch', 1), (7, 'fetch', 2),
              (9, 'redirect', None), (9, 'fetch', 3), (10, 'fetch', 4)]
    assert delivered_blocks(events) == [(4, (0x10, 8))]

    table = ContextTable()
    for number in range(7):
        assert table.update((number + 1, 1)) is None
    assert table.update((9, 9)) == RESET_PAIR


# =============================================================================
# Main
# =============================================================================

def write_all(folder):
    for run in RUNS:
        case = run()
        case.write(os.path.join(folder, case.name))


def main():
    parser = argparse.ArgumentParser(description='uop_cache reference model and cases')
    parser.add_argument('--write', metavar='FOLDER', help='write every run into FOLDER')
    parser.add_argument('--check', action='store_true', help='compare tests/cases with a fresh set')
    arguments = parser.parse_args()
    self_test()

    if arguments.write:
        write_all(arguments.write)

    if arguments.check:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
        scratch = tempfile.mkdtemp()
        try:
            write_all(scratch)
            stale = []
            for name in set(os.listdir(scratch)) | set(os.listdir(root)):
                fresh = os.path.join(scratch, name)
                kept = os.path.join(root, name)
                if not (os.path.isdir(fresh) and os.path.isdir(kept)):
                    stale.append(name)
                    continue
                inner = filecmp.dircmp(fresh, kept)
                if inner.left_only or inner.right_only:
                    stale.append(name)
                    continue
                _, mismatch, errors = filecmp.cmpfiles(fresh, kept, inner.common_files,
                                                       shallow=False)
                if mismatch or errors:
                    stale.append(name)
        finally:
            shutil.rmtree(scratch)
        if stale:
            print('tests/cases differs from the model: %s' % ', '.join(sorted(stale)))
            return 1
        print('tests/cases matches the model')
    return 0


if __name__ == '__main__':
    sys.exit(main())
