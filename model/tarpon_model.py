#!/usr/bin/env python3

import argparse
import random
import sys

PAGES = 8
FULL = (1 << PAGES) - 1
PPN_BITS = 26
PPN_MASK = (1 << PPN_BITS) - 1
CLUSTER_BITS = 33
LANES = 32

# page-table entry fields
PTE_VALID = 1 << 0
PTE_WRITE = 1 << 1
PTE_RESERVED = (((1 << 26) - 1) << 38) | (((1 << 10) - 1) << 2)


def pte(ppn, write=True, valid=True):
    return ((ppn & PPN_MASK) << 12) | (PTE_WRITE if write else 0) | (PTE_VALID if valid else 0)


def pte_ppn(entry):
    return (entry >> 12) & PPN_MASK


def table_index(vpn, level):
    return (vpn >> (9 * (level - 1))) & 0x1FF


def cluster_of(vpn):
    return vpn >> 3


def page_of(vpn):
    return vpn & 7


def bank_of(cluster, banks):
    if banks == 8:
        return (cluster ^ (cluster >> 11) ^ (cluster >> 22)) & 7
    return (cluster ^ (cluster >> 10) ^ (cluster >> 20)) & 3


# PAGE TABLES

class Memory:
    """Sparse physical memory of 64-bit words with four-level page tables."""

    def __init__(self, first_table_ppn=0x100000):
        self.words = {}
        self.next_table = first_table_ppn
        self.roots = {}                          # context -> root ppn, written to PT_BASE

    def read(self, address):
        return self.words.get(address >> 3, 0)

    def write(self, address, value):
        self.words[address >> 3] = value

    def new_table(self):
        ppn = self.next_table
        self.next_table += 1
        return ppn

    def program(self, context):
        if context not in self.roots:
            self.roots[context] = self.new_table()
        return self.roots[context]

    def entry_address(self, table_ppn, vpn, level):
        return (table_ppn << 12) | (table_index(vpn, level) << 3)

    def leaf_table(self, context, vpn):
        """Table of the leaf entries of vpn, creating the upper levels."""
        table = self.program(context)
        for level in (4, 3, 2):
            address = self.entry_address(table, vpn, level)
            entry = self.read(address)
            if not entry & PTE_VALID:
                entry = pte(self.new_table())
                self.write(address, entry)
            table = pte_ppn(entry)
        return table

    def map(self, context, vpn, ppn, write=True, valid=True):
        table = self.leaf_table(context, vpn)
        self.write(self.entry_address(table, vpn, 1), pte(ppn, write, valid))

    def map_line(self, context, cluster, entries):
        for page, entry in enumerate(entries):
            table = self.leaf_table(context, cluster * PAGES + page)
            self.write(self.entry_address(table, cluster * PAGES + page, 1), entry)

    def clear_upper(self, context, vpn, level):
        table = self.program(context)
        for walk_level in range(4, level, -1):
            table = pte_ppn(self.read(self.entry_address(table, vpn, walk_level)))
        address = self.entry_address(table, vpn, level)
        self.write(address, self.read(address) & ~PTE_VALID)


def valid(entry):
    return bool(entry & PTE_VALID) and not entry & PTE_RESERVED


def walk(memory, bases, context, vpn):
    """Walk for one page. Returns (fault, leaf line of eight entries, addresses read)."""
    if context not in bases:
        return True, None, []
    table = bases[context]
    addresses = []
    for level in (4, 3, 2):
        address = memory.entry_address(table, vpn, level)
        addresses.append(address)
        entry = memory.read(address)
        if not valid(entry):
            return True, None, addresses
        table = pte_ppn(entry)
    first = memory.entry_address(table, vpn & ~7, 1)
    addresses.append(first)
    return False, [memory.read(first + 8 * i) for i in range(PAGES)], addresses


def form_fill(line, page):
    """Base, run, invalid mask and W of the leaf line, for a walk of page."""
    invalid = 0
    for i, entry in enumerate(line):
        if not valid(entry):
            invalid |= 1 << i
    own = line[page]
    if not valid(own):
        return 0, 0, invalid, False
    write = bool(own & PTE_WRITE)
    base = (pte_ppn(own) - page) & PPN_MASK
    run = 0
    for i, entry in enumerate(line):
        if (valid(entry) and bool(entry & PTE_WRITE) == write
                and pte_ppn(entry) == (base + i) & PPN_MASK):
            run |= 1 << i
    return base, run, invalid, write


def translate(memory, bases, context, vpn):
    """Expected answer for one page: ('page', ppn, write) or ('fault',)."""
    fault, line, _ = walk(memory, bases, context, vpn)
    if fault:
        return ('fault',)
    entry = line[page_of(vpn)]
    if not entry & PTE_VALID:
        return ('fault',)
    return ('page', pte_ppn(entry), bool(entry & PTE_WRITE))


# LOOKUPS AND RESPONSES

def split_request(vpns, mask):
    """Lookups of one request: cluster -> [lane mask, page vector], in lane order."""
    lookups = {}
    for lane in range(LANES):
        if mask >> lane & 1:
            cluster = cluster_of(vpns[lane])
            entry = lookups.setdefault(cluster, [0, 0])
            entry[0] |= 1 << lane
            entry[1] |= 1 << page_of(vpns[lane])
    return lookups


class Scoreboard:
    """Checks every response against the memory and the response rules."""

    def __init__(self, memory, bases):
        self.memory = memory
        self.bases = bases
        self.requests = {}                       # warp -> request
        self.errors = []
        self.responses = 0

    def request(self, warp, context, vpns, mask):
        if warp in self.requests:
            self.errors.append(f"warp {warp} reused before it was answered")
            return
        lookups = {}
        for cluster, (lanes, pages) in split_request(vpns, mask).items():
            lookups[lanes] = {'cluster': cluster, 'pages': pages, 'answered': 0, 'done': False}
        if lookups:
            self.requests[warp] = {'context': context, 'lookups': lookups}

    def response(self, warp, lanes, ppn, bitmap, fault):
        self.responses += 1
        request = self.requests.get(warp)
        lookup = request['lookups'].get(lanes) if request else None
        if lookup is None or lookup['done']:
            self.errors.append(f"warp {warp} mask {lanes:08x}: no lookup waits for this response")
            return
        context = request['context']
        remaining = lookup['pages'] & ~lookup['answered']
        if bitmap:
            if bitmap & ~remaining:
                self.errors.append(f"warp {warp} mask {lanes:08x}: bitmap {bitmap:02x} outside {remaining:02x}")
            for page in range(PAGES):
                if bitmap >> page & 1:
                    expected = translate(self.memory, self.bases, context, lookup['cluster'] * PAGES + page)
                    seen = ('page', (ppn + page) & PPN_MASK, not fault)
                    if expected != seen:
                        self.errors.append(f"warp {warp} mask {lanes:08x} page {page}: expected {expected}, seen {seen}")
            lookup['answered'] |= bitmap
            lookup['done'] = lookup['answered'] == lookup['pages']
        else:
            if not fault:
                self.errors.append(f"warp {warp} mask {lanes:08x}: fault 0 with bitmap 0")
            for page in range(PAGES):
                if remaining >> page & 1:
                    expected = translate(self.memory, self.bases, context, lookup['cluster'] * PAGES + page)
                    if expected != ('fault',):
                        self.errors.append(f"warp {warp} mask {lanes:08x} page {page}: fault seen, expected {expected}")
            lookup['done'] = True
        if all(item['done'] for item in request['lookups'].values()):
            del self.requests[warp]

    def idle(self):
        return not self.requests


# BANK

class Bank:
    """Untimed bank: entries, pending walks, merge and replay as the interface specifies."""

    def __init__(self, memory, bases):
        self.memory = memory
        self.bases = bases
        self.entries = {}                        # (context, cluster) -> (base, run, write)
        self.pending = {}                        # (context, cluster) -> pending walk
        self.responses = []
        self.walks = 0

    def respond(self, warp, lanes, ppn, bitmap, fault):
        self.responses.append((warp, lanes, ppn, bitmap, fault))

    def lookup(self, warp, context, cluster, lanes, pages):
        key = (context, cluster)
        remaining = pages
        entry = self.entries.get(key)
        if entry and entry[1] & remaining:
            base, run, write = entry
            self.respond(warp, lanes, base, run & remaining, not write)
            remaining &= ~run
        if not remaining:
            return
        waiter = {'warp': warp, 'lanes': lanes, 'pages': remaining, 'walks': 0}
        pending_walk = self.pending.get(key)
        if pending_walk is None:
            low = (remaining & -remaining).bit_length() - 1
            pending_walk = {'waiting': [], 'invalid': 0, 'page': low, 'in_flight': True}
            self.pending[key] = pending_walk
        pending_walk['waiting'].append(waiter)

    def pending_keys(self):
        return list(self.pending)

    def fill(self, key):
        """Complete the walk in flight for one pending entry and replay its waiters."""
        context, cluster = key
        pending_walk = self.pending[key]
        page = pending_walk['page']
        self.walks += 1
        fault, line, _ = walk(self.memory, self.bases, context, cluster * PAGES + page)
        for waiter in pending_walk['waiting']:
            waiter['walks'] += 1
        if fault:
            for waiter in pending_walk['waiting']:
                self.respond(waiter['warp'], waiter['lanes'], 0, 0, True)
            del self.pending[key]
            return
        base, run, invalid, write = form_fill(line, page)
        if run:
            self.entries[key] = (base, run, write)
        pending_walk['invalid'] |= invalid
        kept = []
        for waiter in pending_walk['waiting']:
            if waiter['pages'] & run:
                self.respond(waiter['warp'], waiter['lanes'], base, waiter['pages'] & run, not write)
                waiter['pages'] &= ~run
            if not waiter['pages']:
                continue
            if not waiter['pages'] & ~pending_walk['invalid']:
                self.respond(waiter['warp'], waiter['lanes'], 0, 0, True)
                continue
            kept.append(waiter)
        pending_walk['waiting'] = kept
        if not kept:
            del self.pending[key]
            return
        needed = 0
        for waiter in kept:
            needed |= waiter['pages']
        needed &= ~pending_walk['invalid']
        for step in range(1, PAGES + 1):
            candidate = (page + step) % PAGES
            if needed >> candidate & 1:
                pending_walk['page'] = candidate
                break


# SELF-TEST

def random_line(generator):
    """Leaf line mixing runs, permissions and invalid entries."""
    style = generator.randrange(4)
    base = generator.randrange(1 << PPN_BITS)
    write = generator.random() < 0.5
    entries = []
    for page in range(PAGES):
        if style == 0:
            entries.append(pte(base + page, write))
        elif style == 1:
            entries.append(pte(generator.randrange(1 << PPN_BITS), generator.random() < 0.5))
        elif style == 2:
            valid = generator.random() < 0.6
            entries.append(pte(base + page, generator.random() < 0.7 or not write, valid))
        else:
            entries.append(pte(base + page if page < 4 else base + 0x100 + page, write,
                               generator.random() < 0.85))
    return entries


def directed_cases(memory, bases):
    """Design review R1 and R2 lines, and a cluster whose pages are all separate runs."""
    memory.map_line(1, 0x40, [pte(0x0100), pte(0x0101)] + [pte(0x5000 + i) for i in range(6)])
    memory.map_line(1, 0x41, [pte(0x2000 + i, write=False) for i in range(8)])
    memory.map_line(1, 0x42, [pte(0x3000 + 0x10 * i, write=bool(i & 1)) for i in range(8)])
    memory.map_line(1, 0x43, [pte(0x7000 + i, valid=i % 3 != 0) for i in range(8)])
    return [0x40, 0x41, 0x42, 0x43]


def self_test(seed, rounds):
    generator = random.Random(seed)
    memory = Memory()
    bases = {}
    for context in (1, 2, 5):
        bases[context] = memory.program(context)
    clusters = directed_cases(memory, bases)
    for _ in range(24):
        cluster = generator.randrange(1 << CLUSTER_BITS)
        for context in (1, 2):
            memory.map_line(context, cluster, random_line(generator))
        clusters.append(cluster)
    faulting = generator.randrange(1 << CLUSTER_BITS)
    memory.map_line(2, faulting, [pte(0x1234 + i) for i in range(8)])
    memory.clear_upper(2, faulting * PAGES, 2)
    clusters.append(faulting)

    # R1 case answered by two runs
    scoreboard = Scoreboard(memory, bases)
    bank = Bank(memory, bases)
    vpns = [0x40 * PAGES + lane % PAGES for lane in range(LANES)]
    scoreboard.request(0, 1, vpns, 0xFFFFFFFF)
    bank.lookup(0, 1, 0x40, 0xFFFFFFFF, 0xFF)
    while bank.pending:
        bank.fill(bank.pending_keys()[0])
    for response in bank.responses:
        scoreboard.response(*response)
    bases_seen = sorted((r[2], r[3]) for r in bank.responses)
    assert bases_seen == [(0x0100, 0x03), (0x4FFE, 0xFC)], bases_seen
    assert scoreboard.idle() and not scoreboard.errors, scoreboard.errors

    # random traffic, fills in random order
    worst_walks = 0
    for round_index in range(rounds):
        scoreboard = Scoreboard(memory, bases)
        bank = Bank(memory, bases)
        warps = list(range(64))
        generator.shuffle(warps)
        for warp in warps[:generator.randrange(1, 64)]:
            context = generator.choice((1, 2, 5))
            picked = generator.sample(clusters, generator.randrange(1, 9))
            vpns = [generator.choice(picked) * PAGES + generator.randrange(PAGES) for _ in range(LANES)]
            mask = generator.getrandbits(LANES) | 1
            scoreboard.request(warp, context, vpns, mask)
            for cluster, (lanes, pages) in split_request(vpns, mask).items():
                bank.lookup(warp, context, cluster, lanes, pages)
            while bank.pending and generator.random() < 0.3:
                bank.fill(generator.choice(bank.pending_keys()))
        while bank.pending:
            key = generator.choice(bank.pending_keys())
            for walk_state in bank.pending.values():
                for waiter in walk_state['waiting']:
                    worst_walks = max(worst_walks, waiter['walks'])
            bank.fill(key)
        generator.shuffle(bank.responses)
        by_lookup = {}
        for response in bank.responses:
            by_lookup.setdefault(response[:2], []).append(response)
        ordered = []
        for items in by_lookup.values():
            items.sort(key=lambda r: r[3] == 0)
            ordered.extend(items)
        for response in ordered:
            scoreboard.response(*response)
        if scoreboard.errors or not scoreboard.idle():
            print(f"round {round_index}: {scoreboard.errors[:5]} unanswered {list(scoreboard.requests)}")
            return False
    if worst_walks > PAGES:
        print(f"a lookup waited {worst_walks} walks")
        return False

    # the checker must catch planted faults
    planted = [
        (3, [0x41 * PAGES + lane % PAGES for lane in range(LANES)], [(0x2000, 0x0F, False)]),
        (4, [0x41 * PAGES + lane % PAGES for lane in range(LANES)], [(0x2000, 0x0F, True), (0x2000, 0x0F, True)]),
        (5, [0x43 * PAGES + lane % PAGES for lane in range(LANES)], [(0, 0, True)]),
        (6, [0x40 * PAGES + lane % PAGES for lane in range(LANES)], [(0x0100, 0x07, False)]),
        (7, [0x42 * PAGES + lane % PAGES for lane in range(LANES)], [(0, 0, False)]),
    ]
    for warp, vpns, responses in planted:
        scoreboard = Scoreboard(memory, bases)
        scoreboard.request(warp, 1, vpns, 0xFFFFFFFF)
        for ppn, bitmap, fault in responses:
            scoreboard.response(warp, 0xFFFFFFFF, ppn, bitmap, fault)
        if not scoreboard.errors:
            print(f"planted fault of warp {warp} was not caught")
            return False

    print(f"model self-test: {rounds} rounds, seed {seed}, worst walks for one lookup {worst_walks}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=300)
    arguments = parser.parse_args()
    if not self_test(arguments.seed, arguments.rounds):
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == '__main__':
    sys.exit(main())
