#!/usr/bin/env python3

import argparse
import json
import multiprocessing
import os
import random
import sys
import time
from collections import deque

# FORMAT AND POOL
LANE_BLOCKS = 64
WORD_BITS = 64
CODE_WORDS = 15
PAD_MIN = 25
CLOSE_ABOVE = CODE_WORDS * WORD_BITS - PAD_MIN   # a code ending past bit 935 closes the block
ESCAPE_BITS = 25
CODES_PER_BLOCK = CLOSE_ABOVE // ESCAPE_BITS + 1        # 38 escapes
BLOCK_BEATS = 17
STALL_CYCLES = 150                               # 2 us of clk_core
LEGAL_WEIGHT = 3
USED_UP = 16                                     # visit count beyond any weight

# PIPELINE TIMING
# Cycles count from the clk_core cycle in which a word is driven on the
# ingest port, as the bench dump counts them. These delays reproduce the
# bench's first beat 17 cycles after the word that closes a block.
COPY_DELAY = 4           # word driven to its copy into clk_core
L2_DELAY = 7             # word driven to slot 0 in L2, where a free block is taken
QUEUE_DELAY = 3          # L2 to queue_ready
SEARCH_DELAY = 2         # the drain's search sees queue_ready two cycles late
FIFO_DELAY = 4           # beat issue to its earliest acceptance
CREDITS = 5              # output FIFO entries and the output register
RETURN_DELAY = 3         # issue of word 15's read to the first L2 that can take the block
RESET_ENTRY = 2          # rst_n acts at the second edge at which it is seen low

# FLUSH SEQUENCER
IDLE, WAIT_EMPTY, SEND, FINISH = range(4)

# RULES
NEW_RULES = ("new", "new")
OLD_RULES = ("old", "old")
OLD_DRAIN = ("old", "new")


# TRAFFIC
class Traffic:
    """Ingest words, one per clk_smp cycle, from a list of segments."""

    def __init__(self, channels, segments, seed=0):
        self.groups = channels // 8
        self.segments = []
        start = 0
        for segment in segments:
            self.segments.append((start, segment))
            start += segment.get("words") or 0
        self.rng = random.Random(seed)
        self.next_group = 0
        self.shadow_open = [False] * channels
        self.shadow_bits = [0] * channels
        self.run_group = 0
        self.run_left = 0
        self.sent = []

    def rotate(self, allowed):
        for step in range(self.groups):
            group = (self.next_group + step) % self.groups
            if group in allowed:
                self.next_group = (group + 1) % self.groups
                return group
        return None

    def codes_left(self, chan, closed_left):
        if not self.shadow_open[chan]:
            return closed_left
        return (CLOSE_ABOVE + 1 - self.shadow_bits[chan] + ESCAPE_BITS - 1) // ESCAPE_BITS

    def nearest(self, closed_left):
        best = None
        best_score = None
        for step in range(self.groups):
            group = (self.next_group + step) % self.groups
            score = sum(self.codes_left(8 * group + i, closed_left) for i in range(8))
            if best_score is None or score < best_score:
                best, best_score = group, score
        self.next_group = (best + 1) % self.groups
        return best

    def word(self, index):
        found = None
        for start, segment in self.segments:
            if index >= start:
                found = (start, segment)
        start, segment = found
        if segment.get("words") is not None and index >= start + segment["words"]:
            return None
        kind = segment["kind"]
        mask = 0xFF
        if kind == "rotate":
            if index == start:
                self.next_group = 0
            group = self.rotate(segment.get("groups", range(self.groups)))
        elif kind == "list":
            entry = segment["list"][index - start]
            if entry is None:
                return None
            group, mask = entry
        elif kind == "greedy":
            group = self.nearest(segment["closed_left"])
        elif kind == "random":
            group = self.rng.randrange(self.groups)
            valid = segment.get("valid", 1.0)
            if valid < 1.0:
                mask = sum(1 << bit for bit in range(8) if self.rng.random() < valid)
        elif kind == "bursty":
            if self.run_left == 0:
                self.run_group = self.rng.randrange(self.groups)
                self.run_left = self.rng.randint(1, segment["longest"])
            group = self.run_group
            self.run_left -= 1
        else:
            raise ValueError("unknown traffic kind " + kind)
        return (group, mask) if mask else None

    def copied(self, group, mask):
        for i in range(8):
            if mask >> i & 1:
                chan = 8 * group + i
                if self.shadow_open[chan]:
                    self.shadow_bits[chan] += ESCAPE_BITS
                    self.shadow_open[chan] = self.shadow_bits[chan] <= CLOSE_ABOVE
                else:
                    self.shadow_open[chan] = True
                    self.shadow_bits[chan] = ESCAPE_BITS


# CYCLE MODEL
def simulate(scenario, keep_words=False):
    channels = scenario["channels"]
    groups = channels // 8
    lane_chans = channels // 2
    lane_blocks = scenario.get("lane_blocks", LANE_BLOCKS)
    weights = list(scenario["weights"])
    gap = scenario.get("gap", 0)
    new_drain = scenario["drain"] == "new"
    new_enable = scenario["enable"] == "new"
    horizon = scenario["horizon"]
    lengths = scenario.get("lengths")
    length_rng = random.Random(scenario.get("length_seed", 1))
    traffic = Traffic(channels, scenario["traffic"], scenario.get("seed", 0))

    tready = bytearray([1]) * horizon
    for start, length in scenario.get("stalls", []):
        for cycle in range(max(start, 0), min(start + length, horizon)):
            tready[cycle] = 0

    controls = {}
    for cycle, kind, value in scenario.get("controls", []):
        controls.setdefault(cycle, []).append((kind, value))

    peak = [0, 0]
    peak_cycle = [0, 0]
    drops = [0, 0]
    first_drop = None
    blocks_sent = 0
    first_accept = None
    samples_copied = 0
    enable_pending = 0
    reset_start = reset_end = -1
    copies = {}

    def cleared():
        return {
            "free": [lane_blocks, lane_blocks],
            "open": [[False] * lane_chans for _ in range(2)],
            "bits": [[0] * lane_chans for _ in range(2)],
            "queues": [[deque() for _ in range(lane_chans)] for _ in range(2)],
        }

    state = cleared()
    free, record_open, record_bits, queues = state["free"], state["open"], state["bits"], state["queues"]
    queued = [0, 0]
    stages = {}
    returns = {}
    busy_until = -1

    block_active = False
    block_lane = 0
    beat = 0
    credit = CREDITS
    beats_waiting = deque()
    ready_from = 0
    previous_lane = 1
    lane_current = [lane_chans - 1, lane_chans - 1]
    lane_taken = [USED_UP, USED_UP]
    flat_current = channels - 1
    flat_taken = USED_UP

    enable = 0
    running = False
    flush_state = IDLE
    flush_chan = 0
    flush_round = 0

    for t in range(horizon):
        back = returns.pop(t, None)
        if back:
            free[0] += back[0]
            free[1] += back[1]

        # REGISTER WRITES AND RESET
        flush_request = False
        for kind, value in controls.get(t, ()):
            if kind == "enable":
                enable = value
            elif kind == "flush":
                flush_request = True
            elif kind == "weights":
                weights = list(value)
            elif kind == "reset":
                reset_start = t + RESET_ENTRY
                reset_end = reset_start + value
        if t == reset_start:
            state = cleared()
            free, record_open, record_bits, queues = state["free"], state["open"], state["bits"], state["queues"]
            queued = [0, 0]
            stages = {}
            copies = {}
            returns = {}
            busy_until = -1
            block_active = False
            credit = CREDITS
            beats_waiting = deque()
            ready_from = 0
            previous_lane = 1
            lane_current = [lane_chans - 1, lane_chans - 1]
            lane_taken = [USED_UP, USED_UP]
            flat_current = channels - 1
            flat_taken = USED_UP
            enable = 0
            running = False
            flush_state = IDLE
            weights = [0] * channels
        in_reset = reset_start <= t < reset_end

        # L2 AND CLOSE
        for lane, chan, flush in stages.pop(t, ()):
            opened = record_open[lane]
            bits = record_bits[lane]
            if flush:
                if opened[chan]:
                    if bits[chan] % WORD_BITS <= WORD_BITS - PAD_MIN:
                        opened[chan] = False
                        queues[lane][chan].append(t + QUEUE_DELAY)
                        queued[lane] += 1
                    else:
                        bits[chan] = (bits[chan] // WORD_BITS + 1) * WORD_BITS
                continue
            length = length_rng.choice(lengths) if lengths else ESCAPE_BITS
            if opened[chan]:
                bits[chan] += length
                if bits[chan] > CLOSE_ABOVE:
                    opened[chan] = False
                    queues[lane][chan].append(t + QUEUE_DELAY)
                    queued[lane] += 1
            elif free[lane]:
                free[lane] -= 1
                opened[chan] = True
                bits[chan] = length
                if lane_blocks - free[lane] > peak[lane]:
                    peak[lane] = lane_blocks - free[lane]
                    peak_cycle[lane] = t
            else:
                drops[lane] += 1
                if first_drop is None:
                    first_drop = t

        # DRAIN
        if not in_reset:
            issued = 0
            accepted = 0
            if block_active and credit:
                issued = 1
                beat += 1
                beats_waiting.append((t + FIFO_DELAY, beat == BLOCK_BEATS))
                if beat == BLOCK_BEATS:
                    block_active = False
                    ready_from = t + gap
                    returns.setdefault(t + RETURN_DELAY, [0, 0])[block_lane] += 1

            if not block_active and t >= ready_from and (queued[0] or queued[1]):
                seen = t - SEARCH_DELAY
                choice = None
                if new_drain:
                    waiting = [any(queue and queue[0] <= seen for queue in queues[lane]) for lane in (0, 1)]
                    if waiting[0] or waiting[1]:
                        lane = 1 - previous_lane if waiting[0] and waiting[1] else waiting.index(True)
                        current = lane_current[lane]
                        queue = queues[lane][current]
                        if queue and queue[0] <= seen and lane_taken[lane] < weights[2 * current + lane] + 1:
                            lane_taken[lane] += 1
                        else:
                            for step in range(1, lane_chans + 1):
                                candidate = (current + step) % lane_chans
                                queue = queues[lane][candidate]
                                if queue and queue[0] <= seen:
                                    break
                            lane_current[lane] = candidate
                            lane_taken[lane] = 1
                        choice = (lane, lane_current[lane])
                        previous_lane = lane
                else:
                    ready = [bool(queues[chan & 1][chan >> 1]) and queues[chan & 1][chan >> 1][0] <= seen
                             for chan in range(channels)]
                    if any(ready):
                        if ready[flat_current] and flat_taken < weights[flat_current] + 1:
                            flat_taken += 1
                        else:
                            for step in range(1, channels + 1):
                                candidate = (flat_current + step) % channels
                                if ready[candidate]:
                                    break
                            flat_current = candidate
                            flat_taken = 1
                        choice = (flat_current & 1, flat_current >> 1)
                if choice:
                    lane, chan = choice
                    queues[lane][chan].popleft()
                    queued[lane] -= 1
                    block_active = True
                    block_lane = lane
                    beat = 0

            if tready[t] and beats_waiting and beats_waiting[0][0] <= t:
                blocks_sent += beats_waiting.popleft()[1]
                accepted = 1
                if first_accept is None:
                    first_accept = t
            credit += accepted - issued

        # FLUSH SEQUENCER
        state_next = flush_state
        if flush_state == IDLE:
            if flush_request and not enable and not in_reset:
                state_next = WAIT_EMPTY
        elif flush_state == WAIT_EMPTY:
            if t > busy_until:
                state_next = SEND
        elif flush_state == SEND:
            stage = stages.setdefault(t + 2, [])
            stage.append((0, flush_chan, True))
            stage.append((1, flush_chan, True))
            busy_until = max(busy_until, t + 4)
            if flush_chan == lane_chans - 1:
                flush_chan = 0
                if flush_round:
                    state_next = FINISH
                flush_round ^= 1
            else:
                flush_chan += 1
        elif t > busy_until:
            state_next = IDLE
        flush_state = state_next

        # INGEST
        if t % 4 == 0:
            found = traffic.word(t // 4)
            if found:
                if keep_words:
                    traffic.sent.append((t // 4, found[0], found[1]))
                copies[t + COPY_DELAY] = found
        found = copies.pop(t, None)
        if found and running and not in_reset and found[0] < groups:
            group, mask = found
            traffic.copied(group, mask)
            driven = t - COPY_DELAY
            for slot in range(4):
                for lane in (0, 1):
                    if mask >> (2 * slot + lane) & 1:
                        samples_copied += 1
                        stages.setdefault(driven + L2_DELAY + slot, []).append((lane, 4 * group + slot, False))
            busy_until = max(busy_until, driven + L2_DELAY + 5)

        # RUNNING
        # With the new rule a write of ENABLE = 1 waits for every queue to empty.
        allowed = running or not (queued[0] or queued[1]) or not new_enable
        next_running = bool(enable) and state_next == IDLE and allowed and not in_reset
        if enable and not next_running:
            enable_pending += 1
        running = next_running

    result = {
        "peak": peak,
        "peak_cycle": peak_cycle,
        "drops": drops,
        "first_drop": first_drop,
        "first_accept": first_accept,
        "blocks_sent": blocks_sent,
        "samples": samples_copied,
        "enable_pending": enable_pending,
    }
    if keep_words:
        result["sent"] = traffic.sent
    return result


# SCENARIOS
def burst_word(channels):
    """Word that closes group 0's blocks in lockstep traffic from an empty pool."""
    return (CODES_PER_BLOCK - 1) * (channels // 8)


def period_of(channels):
    return CODES_PER_BLOCK * 4 * (channels // 8)


def base(channels, rules, **fields):
    scenario = {
        "channels": channels,
        "drain": rules[0],
        "enable": rules[1],
        "weights": [0] * channels,
        "gap": 0,
        "controls": [(0, "enable", 1)],
        "stalls": [],
    }
    scenario.update(fields)
    return scenario


def weight_sets(channels):
    return {
        "equal": [0] * channels,
        "odd 1": [chan & 1 for chan in range(channels)],
        "even 1": [1 - (chan & 1) for chan in range(channels)],
        "odd 3": [3 * (chan & 1) for chan in range(channels)],
        "even 3": [3 * (1 - (chan & 1)) for chan in range(channels)],
        "group 0 at 3": [3 if chan < 8 else 0 for chan in range(channels)],
        "all 3": [3] * channels,
        "odd 15": [15 * (chan & 1) for chan in range(channels)],
        "even 15": [15 * (1 - (chan & 1)) for chan in range(channels)],
    }


def stall_of(start):
    return [] if start is None else [(start, STALL_CYCLES)]


def lockstep_family(channels, rules, weights, gap, step):
    period = period_of(channels)
    burst = 4 * burst_word(channels)
    for start in range(burst - STALL_CYCLES - 20, burst + period + 20, step):
        yield {"stall": start}, base(
            channels, rules, weights=weights, gap=gap, horizon=burst + 2 * period + 600,
            traffic=[{"kind": "rotate"}], stalls=stall_of(start))


def prefill_words(channels, prefill, ramp=0):
    """Words that leave channel 8g+i with prefill - ramp*g codes, both lanes alike."""
    words = []
    for rotation in range(prefill):
        for group in range(channels // 8):
            words.append((group, 0xFF) if prefill - ramp * group > rotation else None)
    return words


def prefilled(channels, prefill, ramp, rest):
    words = prefill_words(channels, prefill, ramp)
    head = [{"kind": "list", "list": words, "words": len(words)}] if words else []
    return 4 * len(words), head + rest


def prefill_family(channels, rules, weights, gap, ramps, step, window=240):
    period = period_of(channels)
    for ramp in ramps:
        for prefill in range(CODES_PER_BLOCK):
            origin, traffic = prefilled(channels, prefill, ramp, [{"kind": "rotate"}])
            for offset in range(0, window, step):
                yield {"prefill": prefill, "ramp": ramp, "stall": origin + offset}, base(
                    channels, rules, weights=weights, gap=gap, horizon=origin + window + 2 * period + 600,
                    traffic=traffic, stalls=stall_of(origin + offset))


def single_group_family(channels, rules, weights, gap, step, alone=None, rotations=(0, 1, 2),
                        before=160, after=400):
    groups = channels // 8
    burst = 4 * burst_word(channels)
    for group in (range(groups) if alone is None else alone):
        for extra in rotations:
            traffic = [{"kind": "rotate", "words": (CODES_PER_BLOCK + extra) * groups},
                       {"kind": "rotate", "groups": [group]}]
            for start in range(burst - before, burst + after, step):
                yield {"group": group, "rotations": extra, "stall": start}, base(
                    channels, rules, weights=weights, gap=gap, horizon=burst + period_of(channels) + 1200,
                    traffic=traffic, stalls=stall_of(start))


def no_stall_family(channels, rules, weights):
    groups = channels // 8
    for group in range(groups):
        for extra in range(4):
            traffic = [{"kind": "rotate", "words": (CODES_PER_BLOCK + extra) * groups},
                       {"kind": "rotate", "groups": [group]}]
            yield {"group": group, "rotations": extra, "stall": None}, base(
                channels, rules, weights=weights, traffic=traffic,
                horizon=4 * burst_word(channels) + 6 * period_of(channels))


def greedy_family(channels, rules, step):
    period = period_of(channels)
    for closed_left in (CODES_PER_BLOCK, 0):
        for prefill, ramp in ((0, 0), (20, 0), (30, 0), (37, 0), (37, 1), (37, 4)):
            origin, traffic = prefilled(channels, prefill, ramp, [{"kind": "greedy", "closed_left": closed_left}])
            for start in [None] + list(range(origin, origin + 2 * period, step)):
                yield {"closed_left": closed_left, "prefill": prefill, "ramp": ramp, "stall": start}, base(
                    channels, rules, horizon=origin + 3 * period, traffic=traffic, stalls=stall_of(start))


def random_family(channels, rules, sequences=300):
    period = period_of(channels)
    rng = random.Random(channels)
    for seed in range(sequences):
        style = ("uniform", "masks", "bursty")[seed % 3]
        if style == "uniform":
            traffic = [{"kind": "random"}]
        elif style == "masks":
            traffic = [{"kind": "random", "valid": rng.choice((0.75, 0.9))}]
        else:
            traffic = [{"kind": "bursty", "longest": rng.choice((8, 40, 160))}]
        for start in [None] + [rng.randrange(period, 4 * period - 400) for _ in range(4)]:
            yield {"seed": seed, "style": style, "stall": start}, base(
                channels, rules, horizon=4 * period, seed=seed, traffic=traffic, stalls=stall_of(start))


def mixed_length_family(channels, rules, step=8):
    period = period_of(channels)
    burst = 4 * burst_word(channels)
    for name, lengths in (("1 to 25", list(range(1, 26))), ("25 and 9", [25, 25, 25, 9])):
        for seed in range(3):
            for start in range(burst - STALL_CYCLES, burst + period, step):
                yield {"lengths": name, "seed": seed, "stall": start}, base(
                    channels, rules, horizon=burst + 2 * period + 600, lengths=lengths, length_seed=seed,
                    traffic=[{"kind": "rotate"}], stalls=stall_of(start))


def flush_family(channels, rules, step=4):
    period = period_of(channels)
    burst = 4 * burst_word(channels)
    for stop in range(burst - 100, burst + 300, step):
        for flush_after, enable_after in ((0, 4), (4, 12), (8, 100), (None, 8)):
            controls = [(0, "enable", 1), (stop, "enable", 0)]
            if flush_after is not None:
                controls.append((stop + flush_after, "flush", None))
            restart = stop + (flush_after or 0) + enable_after
            controls.append((restart, "enable", 1))
            for start in (None, stop, restart, burst + period - 100, burst + period + 200):
                yield {"stop": stop, "flush_after": flush_after, "enable_after": enable_after, "stall": start}, base(
                    channels, rules, horizon=burst + 3 * period, traffic=[{"kind": "rotate"}],
                    controls=controls, stalls=stall_of(start))


def reopen_flush_family(channels, rules, step):
    """ENABLE = 0 after the reopen, a flush, and ENABLE = 1 written at once."""
    burst = 4 * burst_word(channels)
    controls = [(0, "enable", 1), (burst + 56, "enable", 0), (burst + 60, "flush", None),
                (burst + 72, "enable", 1)]
    for start in [None] + list(range(burst - STALL_CYCLES, burst + 400, step)):
        yield {"stall": start}, base(
            channels, rules, horizon=burst + 4 * period_of(channels), traffic=[{"kind": "rotate"}],
            controls=controls, stalls=stall_of(start))


def reset_family(channels, rules, step=4):
    period = period_of(channels)
    burst = 4 * burst_word(channels)
    for when in range(burst - 100, burst + 300, step):
        for rewrite in (1, 20):
            enable_at = when + RESET_ENTRY + 8 + rewrite
            controls = [(0, "enable", 1), (when, "reset", 8), (enable_at, "enable", 1)]
            for start in (None, when - 60, enable_at, burst + period - 100, enable_at + period - 100):
                yield {"reset": when, "rewrite": rewrite, "stall": start}, base(
                    channels, rules, horizon=burst + 3 * period, traffic=[{"kind": "rotate"}],
                    controls=controls, stalls=stall_of(start))


# SEARCH PLAN
def chain(*generators):
    for generator in generators:
        yield from generator


def plan(channels):
    """Families of the search, as (name, rules, factory of a scenario generator)."""
    weights = weight_sets(channels)
    equal = weights["equal"]

    def weighted(rules, values, gap, high=False):
        def factory():
            parts = [lockstep_family(channels, rules, values, gap, 4),
                     single_group_family(channels, rules, values, gap, 4, rotations=(1,))]
            if high:
                parts.append(no_stall_family(channels, rules, values))
            return chain(*parts)
        return factory

    families = [
        ("stall sweep", NEW_RULES, lambda: lockstep_family(channels, NEW_RULES, equal, 0, 1)),
        ("prefill", NEW_RULES,
         lambda: chain(prefill_family(channels, NEW_RULES, equal, 0, (0,), 1),
                       prefill_family(channels, NEW_RULES, equal, 0, (1, 4), 4))),
        ("single group", NEW_RULES, lambda: single_group_family(channels, NEW_RULES, equal, 0, 1)),
        ("greedy", NEW_RULES, lambda: greedy_family(channels, NEW_RULES, 8)),
        ("random", NEW_RULES, lambda: random_family(channels, NEW_RULES)),
        ("code lengths mixed", NEW_RULES, lambda: mixed_length_family(channels, NEW_RULES)),
    ]
    for name, values in weights.items():
        if name != "equal":
            families.append(("weights " + name, NEW_RULES, weighted(NEW_RULES, values, 0)))
    for gap in (1, 2, 3):
        families.append(("drain gap %d" % gap, NEW_RULES, weighted(NEW_RULES, equal, gap)))
    families += [
        ("flush in window", NEW_RULES, lambda: flush_family(channels, NEW_RULES)),
        ("flush after reopen", NEW_RULES, lambda: reopen_flush_family(channels, NEW_RULES, 1)),
        ("reset in window", NEW_RULES, lambda: reset_family(channels, NEW_RULES)),
        ("stall sweep", OLD_RULES, lambda: lockstep_family(channels, OLD_RULES, equal, 0, 4)),
        ("single group", OLD_RULES, lambda: single_group_family(channels, OLD_RULES, equal, 0, 2)),
        ("flush after reopen", OLD_RULES, lambda: reopen_flush_family(channels, OLD_RULES, 4)),
    ]
    for name in ("odd 1", "odd 3", "odd 15"):
        families.append(("weights " + name, OLD_DRAIN, weighted(OLD_DRAIN, weights[name], 0, high=True)))
    return families


def legal(scenario):
    return (scenario["drain"] == "new" and scenario["enable"] == "new" and scenario["gap"] == 0
            and max(scenario["weights"]) <= LEGAL_WEIGHT
            and all(length <= STALL_CYCLES for _, length in scenario["stalls"]))


# SEARCH
def run_chunk(task):
    channels, lane_blocks, family, chunk, chunks = task
    rows = []
    for index, (params, scenario) in enumerate(plan(channels)[family][2]()):
        if index % chunks == chunk:
            scenario["lane_blocks"] = lane_blocks
            result = simulate(scenario)
            rows.append({
                "channels": channels, "lane_blocks": lane_blocks, "family": family, "index": index, "params": params,
                "peak": result["peak"], "drops": result["drops"], "first_drop": result["first_drop"],
                "legal": legal(scenario),
            })
    return rows


def scenario_at(channels, lane_blocks, family, index):
    for position, (params, scenario) in enumerate(plan(channels)[family][2]()):
        if position == index:
            scenario["lane_blocks"] = lane_blocks
            return params, scenario
    raise IndexError(index)


def search(channel_list, lane_blocks, processes):
    tasks = []
    for channels in channel_list:
        for family, (_, _, factory) in enumerate(plan(channels)):
            count = sum(1 for _ in factory())
            chunks = max(1, count // 150)
            tasks += [(count // chunks, (channels, lane_blocks, family, chunk, chunks)) for chunk in range(chunks)]
    tasks.sort(key=lambda entry: -entry[0])

    rows = []
    with multiprocessing.Pool(processes) as pool:
        for part in pool.imap_unordered(run_chunk, [task for _, task in tasks]):
            rows += part
    return rows


def rules_name(rules):
    return {NEW_RULES: "new", OLD_RULES: "old", OLD_DRAIN: "old drain"}[rules]


def summarize(rows, channel_list):
    table = []
    for channels in channel_list:
        for family, (name, rules, _) in enumerate(plan(channels)):
            mine = [row for row in rows if row["channels"] == channels and row["family"] == family]
            drops = [sum(row["drops"]) for row in mine]
            table.append({
                "channels": channels, "lane_blocks": mine[0]["lane_blocks"], "family": name,
                "rules": rules_name(rules), "runs": len(mine),
                "peak_even": max(row["peak"][0] for row in mine), "peak_odd": max(row["peak"][1] for row in mine),
                "worst_drops": max(drops), "runs_dropping": sum(1 for value in drops if value),
            })
    return table


def print_table(table):
    print("%-8s %-22s %-9s %6s %5s %5s %6s %8s" % (
        "channels", "family", "rules", "runs", "even", "odd", "drops", "dropping"))
    for row in table:
        print("%-8d %-22s %-9s %6d %5d %5d %6d %8d" % (
            row["channels"], row["family"], row["rules"], row["runs"], row["peak_even"], row["peak_odd"],
            row["worst_drops"], row["runs_dropping"]))


def worst_legal(rows, channels):
    mine = [row for row in rows if row["channels"] == channels and row["legal"]]
    mine.sort(key=lambda row: (-sum(row["drops"]), -max(row["peak"]), -sum(row["peak"]), row["family"], row["index"]))
    return mine[0]


# VALIDATION
def bench_uneven():
    """Bench run uneven at 64 channels, with the bench's word and TREADY timing."""
    traffic = [{"kind": "rotate", "words": 40 * 8},
               {"kind": "rotate", "groups": [0], "words": 200},
               {"kind": "rotate", "words": 375}]
    return base(64, OLD_RULES, horizon=4000, traffic=traffic, stalls=[(1000, 378)])


def sweep(generator, lane_blocks=LANE_BLOCKS):
    rows = []
    for params, scenario in generator:
        scenario["lane_blocks"] = lane_blocks
        result = simulate(scenario)
        rows.append((sum(result["drops"]), result["peak"], params))
    return rows


def validate():
    ok = True
    lines = []

    result = simulate(base(64, OLD_RULES, horizon=2000, traffic=[{"kind": "rotate"}]))
    expected = 4 * burst_word(64) + 17
    lines.append("first beat of lockstep traffic at 64 channels in cycle %s, bench %d" % (
        result["first_accept"], expected))
    ok &= result["first_accept"] == expected

    # (a) old rules, stall and group 0 alone
    result = simulate(bench_uneven())
    lines.append("(a) bench run uneven, 64 channels, old rules: %d dropped (even %d, odd %d), bench 57 (23, 34)" % (
        sum(result["drops"]), result["drops"][0], result["drops"][1]))
    ok &= result["drops"] == [23, 34]

    for channels in (64, 56):
        rows = sweep(single_group_family(channels, OLD_RULES, [0] * channels, 0, 1, alone=[0], rotations=(1,)))
        drops = [row[0] for row in rows]
        burst = 4 * burst_word(channels)
        dropping = [row[2]["stall"] - burst for row in rows if row[0]]
        span = " (stall from %+d to %+d cycles of the closing word)" % (min(dropping), max(dropping)) if dropping else ""
        lines.append("(a) lockstep, reopen, group 0 alone, 2 us stall, %d channels, old rules: %d to %d dropped, "
                     "%d of %d stall starts drop%s, peak %d" % (
                         channels, min(drops), max(drops), len(dropping), len(rows), span,
                         max(max(row[1]) for row in rows)))
        if channels == 64:
            ok &= max(drops) > 0

    # (b) old drain with skewed weights
    for channels in (56, 64):
        weights = weight_sets(channels)
        for name in ("odd 1", "odd 3", "odd 15"):
            high = sweep(no_stall_family(channels, OLD_DRAIN, weights[name]))
            stalled = sweep(single_group_family(channels, OLD_DRAIN, weights[name], 0, 4, rotations=(1,)))
            new_high = sweep(no_stall_family(channels, NEW_RULES, weights[name]))
            group_zero = [row for row in high if row[2]["group"] == 0 and row[2]["rotations"] == 1][0]
            worst = max(high, key=lambda row: (row[0], max(row[1])))
            lines.append("(b) old drain, WEIGHT %s, %d channels, TREADY high: group 0 after the reopen %d dropped "
                         "(peak %s), worst single group %d (group %d); with the stall up to %d; "
                         "new drain, TREADY high: %d" % (
                             name, channels, group_zero[0], group_zero[1], worst[0], worst[2]["group"],
                             max(row[0] for row in stalled), max(row[0] for row in new_high)))
            if channels == 64:
                ok &= worst[0] > 0

    # (b) flush after the reopen
    for channels in (56, 64):
        for rules in (OLD_RULES, NEW_RULES):
            rows = sweep(reopen_flush_family(channels, rules, 4))
            lines.append("(b) flush after the reopen, %d channels, %s ENABLE rule: %d dropped with TREADY high, "
                         "up to %d with the stall" % (channels, rules[1], rows[0][0], max(row[0] for row in rows[1:])))
            if rules == OLD_RULES:
                ok &= rows[0][0] >= 100
            else:
                ok &= max(row[0] for row in rows) == 0

    # (c) 64 channels with 96 blocks a lane
    for rules in (OLD_RULES, NEW_RULES):
        scenario = bench_uneven()
        scenario.update(drain=rules[0], enable=rules[1], lane_blocks=96)
        result = simulate(scenario)
        lines.append("(c) bench run uneven, 64 channels, 96 blocks a lane, %s rules: %d dropped, peak %s" % (
            rules[1], sum(result["drops"]), result["peak"]))
        ok &= sum(result["drops"]) == 0
    rows = sweep(single_group_family(64, NEW_RULES, [0] * 64, 0, 1, alone=[0], rotations=(1,)), 96)
    lines.append("(c) lockstep, reopen, group 0 alone, 2 us stall, 64 channels, 96 blocks a lane: "
                 "%d of %d stall starts drop, peak %d" % (
                     sum(1 for row in rows if row[0]), len(rows), max(max(row[1]) for row in rows)))
    ok &= max(row[0] for row in rows) == 0

    for line in lines:
        print("validate: " + line)
    print("validate: " + ("pass" if ok else "FAIL"))
    return ok


# BENCH CASE
def weight_registers(weights):
    registers = []
    for index in range(4):
        value = 0
        for offset in range(16):
            if 16 * index + offset < len(weights):
                value |= (weights[16 * index + offset] & 3) << (2 * offset)
        registers.append("0x%08X" % value)
    return registers


def make_case(row, name, command):
    channels = row["channels"]
    lane_blocks = row["lane_blocks"]
    params, scenario = scenario_at(channels, lane_blocks, row["family"], row["index"])
    result = simulate(scenario, keep_words=True)
    words = [[0, 0] for _ in range(result["sent"][-1][0] + 1)]
    for word, group, mask in result["sent"]:
        words[word] = [group, mask]
    prefill = params.get("prefill", 0)
    ramp = params.get("ramp", 0)
    case = {
        "name": name,
        "generator": command,
        "channels": channels,
    }
    # The field is left out at the default so that the 56-channel case stays as released.
    if lane_blocks != LANE_BLOCKS:
        case["lane_blocks"] = lane_blocks
    case.update({
        "family": plan(channels)[row["family"]][0],
        "parameters": params,
        "drain": "the lanes alternate when both hold a block, with weighted round robin within each lane",
        "enable": "a write of ENABLE = 1 takes effect only when no block is queued and no flush runs",
        "ctrl": {"ENABLE": 1, "K_MODE": 1, "K_INIT": 0, "written": "before word 0"},
        "weights": scenario["weights"],
        "weight_registers": weight_registers(scenario["weights"]),
        "samples": "full scale, each at least 5 away from the channel's previous sample and from 0, "
                   "so every code is a 25-bit escape and a block holds 38 samples",
        "timing": "word n is driven on the ingest port in clk_core cycle 4n, counting from word 0; "
                  "the first beat of a block closed by word n is accepted in cycle 4n + 17 at the earliest",
        "prefill": {"words": len(prefill_words(channels, prefill, ramp)),
                    "codes_per_channel": [max(0, prefill - ramp * (chan // 8)) for chan in range(channels)]},
        "tready_low": [{"from_cycle": start, "cycles": length} for start, length in scenario["stalls"]],
        "controls": [[cycle, kind, value] for cycle, kind, value in scenario["controls"] if cycle > 0],
        "cycles": scenario["horizon"],
        "expected": {
            "peak_blocks": {"even": result["peak"][0], "odd": result["peak"][1]},
            "peak_cycle": {"even": result["peak_cycle"][0], "odd": result["peak_cycle"][1]},
            "drops": sum(result["drops"]),
            "samples": result["samples"],
            "blocks_sent": result["blocks_sent"],
        },
        "words": words,
    })
    return case


def write_case(path, case):
    # One word per line, so that the file diffs and reads by clk_smp cycle.
    lines = ["{"]
    for key, value in case.items():
        if key != "words":
            lines.append(" %s: %s," % (json.dumps(key), json.dumps(value)))
    lines.append(' "words": [')
    lines += ["  %s%s" % (json.dumps(word), "," if index < len(case["words"]) - 1 else "")
              for index, word in enumerate(case["words"])]
    lines += [" ]", "}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def replay(path):
    with open(path) as handle:
        case = json.load(handle)
    words = [(group, mask) if mask else None for group, mask in case["words"]]
    controls = [(0, "enable", 1)] + [tuple(entry) for entry in case["controls"]]
    lane_blocks = case.get("lane_blocks", LANE_BLOCKS)
    scenario = base(case["channels"], NEW_RULES, weights=case["weights"], horizon=case["cycles"],
                    traffic=[{"kind": "list", "list": words, "words": len(words)}], controls=controls,
                    stalls=[(entry["from_cycle"], entry["cycles"]) for entry in case["tready_low"]],
                    lane_blocks=lane_blocks)
    result = simulate(scenario)
    expected = case["expected"]
    figures = [
        ("peak", result["peak"], [expected["peak_blocks"]["even"], expected["peak_blocks"]["odd"]]),
        ("peak cycle", result["peak_cycle"], [expected["peak_cycle"]["even"], expected["peak_cycle"]["odd"]]),
        ("dropped", sum(result["drops"]), expected["drops"]),
        ("samples", result["samples"], expected["samples"]),
        ("blocks sent", result["blocks_sent"], expected["blocks_sent"]),
    ]
    ok = True
    for name, got, wanted in figures:
        if got != wanted:
            print("replay: %s: %s %s, expected %s" % (path, name, got, wanted))
            ok = False
    print("replay: %s: %d channels, %d blocks a lane, peak %s, %d dropped, %d samples, %d blocks sent: %s" % (
        path, case["channels"], lane_blocks, result["peak"], sum(result["drops"]), result["samples"],
        result["blocks_sent"], "pass" if ok else "FAIL"))
    return ok


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Cycle model of the block pool and its worst-case search")
    parser.add_argument("--validate", action="store_true", help="check the model against the known cases")
    parser.add_argument("--search", action="store_true", help="search the worst case")
    parser.add_argument("--channels", type=int, nargs="+", default=[48, 56, 64])
    parser.add_argument("--lane-blocks", type=int, default=LANE_BLOCKS, help="blocks in each lane's free list")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--bound", type=int, default=56, help="largest channel count that must not drop")
    parser.add_argument("--out", help="folder for the result of every run")
    parser.add_argument("--case", help="write the worst legal pattern at the bound to this file")
    parser.add_argument("--replay", nargs="+", help="run pattern files and compare with their expected figures")
    arguments = parser.parse_args()
    if not (arguments.validate or arguments.search or arguments.replay):
        parser.print_help()
        return 2
    if arguments.case and not (arguments.search and arguments.bound in arguments.channels):
        parser.error("--case needs --search with the bound among the channel counts")

    status = 0
    if arguments.validate:
        started = time.time()
        if not validate():
            status = 1
        print("validate: %.0f s" % (time.time() - started))

    if arguments.search:
        started = time.time()
        rows = search(arguments.channels, arguments.lane_blocks, arguments.processes)
        elapsed = time.time() - started
        table = summarize(rows, arguments.channels)
        print_table(table)
        print("search: %d runs in %.0f s with %d processes, %d blocks a lane" % (
            len(rows), elapsed, arguments.processes, arguments.lane_blocks))
        for channels in arguments.channels:
            worst = worst_legal(rows, channels)
            print("search: worst legal pattern at %d channels: %s %s, peak %s, %d dropped" % (
                channels, plan(channels)[worst["family"]][0], json.dumps(worst["params"]), worst["peak"],
                sum(worst["drops"])))
            if sum(worst["drops"]) and channels <= arguments.bound:
                print("search: FAIL, %d channels drop in a legal pattern" % channels)
                status = 1
        if arguments.out:
            os.makedirs(arguments.out, exist_ok=True)
            with open(os.path.join(arguments.out, "rows.jsonl"), "w") as handle:
                for row in rows:
                    handle.write(json.dumps(row) + "\n")
            with open(os.path.join(arguments.out, "table.json"), "w") as handle:
                json.dump(table, handle, indent=1)
        if arguments.case:
            command = "python3 model/pool_cycle.py --search --channels %s" % " ".join(
                str(channels) for channels in arguments.channels)
            if arguments.lane_blocks != LANE_BLOCKS:
                command += " --lane-blocks %d" % arguments.lane_blocks
            if arguments.bound != 56:
                command += " --bound %d" % arguments.bound
            command += " --processes %d --case %s" % (arguments.processes, arguments.case)
            name = os.path.splitext(os.path.basename(arguments.case))[0]
            case = make_case(worst_legal(rows, arguments.bound), name, command)
            write_case(arguments.case, case)
            print("case: %s: %s %s, TREADY low %s, peak %s" % (
                arguments.case, case["family"], json.dumps(case["parameters"]), case["tready_low"],
                case["expected"]["peak_blocks"]))

    for path in arguments.replay or []:
        if not replay(path):
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
