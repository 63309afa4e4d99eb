#!/usr/bin/env python3
import random

from charcoal_mf_model import beat_keys, form_groups, lane_hash
from workload import workload_beats

BUCKETS = 512
MACRO_ROWS = 256
RUN_OPERATIONS = 1000
RUN_SEEDS = 2000
HOT_DEPTHS = (8, 12, 14)
WB_DEPTHS = (32, 40, 48, 56, 64)
CHOSEN_HOT_DEPTH = 8
CHOSEN_WB_DEPTH = 56
CONFIRM_SEEDS = 100000
BANKS = 8


def macro_of(bucket):
    return bucket // MACRO_ROWS


class BankModel:
    def __init__(self, hot_depth, wb_depth):
        self.hot_depth = hot_depth
        self.wb_depth = wb_depth
        self.cache = []
        self.queue = []
        self.updated = None
        self.cycles = 0
        self.held_cycles = 0
        self.operations = 0
        self.hits = 0
        self.queue_hits = 0
        self.reads = 0

    def victim(self, macro):
        # least recently used entry in the other macro, never the row being
        # written at edge 6 in this cycle; only without one does the victim
        # fall back to the writeback queue
        if len(self.cache) < self.hot_depth:
            return None, False
        candidates = [bucket for bucket in self.cache if bucket != self.updated]
        for bucket in candidates:
            if macro_of(bucket) != macro:
                return bucket, False
        return candidates[0], True

    def drain(self, busy, lookup):
        # at most one entry drains per cycle, the low macro's first
        for macro in (0, 1):
            if busy[macro]:
                continue
            for bucket in self.queue:
                if macro_of(bucket) == macro and bucket not in (lookup, self.updated):
                    self.queue.remove(bucket)
                    return

    def cycle(self, bucket):
        self.cycles += 1
        busy = [False, False]
        macro = macro_of(bucket)

        # hot cache hit
        if bucket in self.cache:
            self.cache.remove(bucket)
            self.cache.append(bucket)
            self.hits += 1
            self.operations += 1
            self.drain(busy, bucket)
            self.updated = bucket
            return True

        # miss, held while the victim would overflow the writeback queue
        in_queue = bucket in self.queue
        victim, to_queue = self.victim(macro)
        if to_queue and victim not in self.queue and len(self.queue) - in_queue >= self.wb_depth:
            self.held_cycles += 1
            self.drain(busy, None)
            self.updated = None
            return False

        if in_queue:
            self.queue.remove(bucket)
            self.queue_hits += 1
        else:
            busy[macro] = True
            self.reads += 1
        if victim is not None:
            self.cache.remove(victim)
            if not to_queue:
                busy[1 - macro] = True
            elif victim not in self.queue:
                self.queue.append(victim)
        self.cache.append(bucket)
        self.operations += 1
        self.drain(busy, bucket)
        self.updated = bucket
        return True

    def run(self, buckets):
        for bucket in buckets:
            while not self.cycle(bucket):
                pass


def random_buckets(seed):
    rng = random.Random(seed)
    return [rng.randrange(BUCKETS) for _ in range(RUN_OPERATIONS)]


def workload_operations():
    operations = [[] for _ in range(8)]
    for word in workload_beats():
        keys = beat_keys(word)
        hashes = [lane_hash(key, 0) for key in keys]
        for leader in sorted(set(form_groups(keys, [bank for bank, _, _ in hashes]))):
            bank, bucket, _ = hashes[leader]
            operations[bank].append(bucket)
    return operations


def sweep():
    runs = [random_buckets(seed) for seed in range(RUN_SEEDS)]
    print("random buckets, one operation per cycle, %d runs of %d operations" % (RUN_SEEDS, RUN_OPERATIONS))
    print("%-10s %-9s %-16s %-16s %s" % ("HOT_DEPTH", "WB_DEPTH", "held cycles (%)", "runs held (%)", "most held in a run"))
    for hot_depth in HOT_DEPTHS:
        for wb_depth in WB_DEPTHS:
            held = []
            cycles = 0
            for buckets in runs:
                bank = BankModel(hot_depth, wb_depth)
                bank.run(buckets)
                held.append(bank.held_cycles)
                cycles += bank.cycles
            runs_held = sum(1 for count in held if count)
            print("%-10d %-9d %-16.4f %-16.2f %d"
                  % (hot_depth, wb_depth, 100.0 * sum(held) / cycles, 100.0 * runs_held / RUN_SEEDS, max(held)))


def confirm_chosen_depth():
    # a peak stream loads eight banks at once, so a share of held runs that
    # the sweep cannot resolve still matters; the chosen point is repeated on
    # fifty times as many seeds, and the bound is the share that three held
    # runs would give (95% confidence when none is seen)
    runs_held = 0
    for seed in range(CONFIRM_SEEDS):
        bank = BankModel(CHOSEN_HOT_DEPTH, CHOSEN_WB_DEPTH)
        bank.run(random_buckets(seed))
        runs_held += bank.held_cycles > 0
    share = max(runs_held, 3) / CONFIRM_SEEDS
    print("HOT_DEPTH %d, WB_DEPTH %d over %d runs: %d runs held (%.4f%%)"
          % (CHOSEN_HOT_DEPTH, CHOSEN_WB_DEPTH, CONFIRM_SEEDS, runs_held, 100.0 * runs_held / CONFIRM_SEEDS))
    print("streams of %d banks with a held cycle: at most %.3f%%"
          % (BANKS, 100.0 * (1.0 - (1.0 - share) ** BANKS)))


def workload_hit_rate():
    operations = workload_operations()
    print()
    print("workload, %d bank operations over 8 banks, WB_DEPTH %d, back to back" % (sum(map(len, operations)), CHOSEN_WB_DEPTH))
    print("%-10s %-15s %-22s %-16s %s" % ("HOT_DEPTH", "cache hits (%)", "writeback hits (%)", "SRAM reads (%)", "held cycles"))
    for hot_depth in HOT_DEPTHS:
        banks = [BankModel(hot_depth, CHOSEN_WB_DEPTH) for _ in range(8)]
        for bank, buckets in zip(banks, operations):
            bank.run(buckets)
        total = sum(bank.operations for bank in banks)
        hits = sum(bank.hits for bank in banks)
        queue_hits = sum(bank.queue_hits for bank in banks)
        reads = sum(bank.reads for bank in banks)
        held = sum(bank.held_cycles for bank in banks)
        print("%-10d %-15.1f %-22.1f %-16.1f %d"
              % (hot_depth, 100.0 * hits / total, 100.0 * queue_hits / total, 100.0 * reads / total, held))


if __name__ == "__main__":
    sweep()
    confirm_chosen_depth()
    workload_hit_rate()
