#!/usr/bin/env python3

import argparse
import multiprocessing
import random
import re
import sys
from collections import deque

from fetch_model import COL_LINE, COL_SAMPLE, COLUMNS, ROW_LINE, ROW_SAMPLE, ROWS, RAYS, SPREAD, decide_table, \
    every_nth, to_signed, wrap

PARTITIONS = 4
BANKS = 8
PLANE_WORDS = 1024
STRIP_LINES = 256                       # 32 columns of half a line, in 1/16 line

# Stages counted from the walker's output register (0): decide 4 (3 from release 2.0), consume 10,
# write 17 + 2 x SAMPLES.
CONSUME = 10

CREDITS = 4
BUFFER = 4
TOP_QUEUE = 4
WRITE_QUEUE = 16

HALF_FREE, HALF_FILLING, HALF_FULL, HALF_READING = range(4)
IDLE, SETTLE, BUSY = range(3)

# Slowest beamformer pace that keeps a partition with no ray stopped busy, a plane in this many
# cycles: 2,116 with a stall at every column start (1.3), 2,084 without (2.0).
SLOW_PACE = {False: 2116, True: 2084}


class Options:
    def __init__(self, bypass=False, double_push=False, samples=2, decide=4, queue=10, exact=False):
        self.bypass = bypass
        self.double_push = double_push
        self.samples = samples
        self.decide = decide
        self.queue = queue
        self.exact = exact
        self.write_stage = 17 + 2 * samples


# bypass, double push, decide stage, queue entries, exact sample positions
RELEASES = {"1.3": (False, False, 4, 10, False), "2.0": (True, True, 3, 12, False), "2.1": (True, True, 3, 12, True)}

# A live step whose samples all lie outside the plane. Both of its lines are outside, so the fetch
# treats it as a stopped ray: no request, and the window and its tag stay as they are.
OUTSIDE = (0, False, False, None, None)


# DECIDE INPUTS
STRIP_CACHE = {}


def inside(line, sample):
    return -16 < line < 1024 and -8 < sample < 1024


def exact_table(view, samples):
    """Line pair and window word of every ray of the strip from exact sample positions, or None for
    a step with no sample inside the plane (release 2.1)."""
    start_line, start_sample, adv_line, adv_sample = view
    spread = SPREAD[samples]
    line_offsets = [to_signed((adv_line * k * spread) >> 6, 12) for k in range(samples)]
    sample_offsets = [to_signed((adv_sample * k * spread) >> 6, 12) for k in range(samples)]
    last = samples - 1
    table = []
    for ray in range(RAYS):
        column, row = divmod(ray, ROWS)
        line = to_signed(start_line + column * COL_LINE + row * ROW_LINE, 12)
        sample = to_signed(start_sample + column * COL_SAMPLE + row * ROW_SAMPLE, 12)
        line_at = [line + offset for offset in line_offsets]
        sample_at = [sample + offset for offset in sample_offsets]
        if not any(inside(position_line, position_sample) for position_line, position_sample in zip(line_at, sample_at)):
            table.append(None)
            continue
        pair = (line_at[0] + line_at[last]) >> 5
        word = min(value >> 3 for value in sample_at) >> 3
        table.append((pair, word))
    return table


def strip_inputs(view, partition, plane, stopped, samples, exact=False):
    """Per ray: None when the ray fetches nothing, OUTSIDE for a live step with no sample inside the
    plane, else (word, low in plane, high in plane, even line, odd line), a line being None when it
    lies outside the plane."""
    origin_line, origin_sample, adv_line, adv_sample = view
    start_line = wrap(origin_line + STRIP_LINES * partition + plane * adv_line, 12)
    start_sample = wrap(origin_sample + plane * adv_sample, 12)
    key = (start_line, start_sample, adv_line, adv_sample, samples, exact)
    rays = STRIP_CACHE.get(key)
    if rays is None:
        rays = []
        view = (start_line, start_sample, adv_line, adv_sample)
        for entry in (exact_table(view, samples) if exact else decide_table(view, samples, exact=False)):
            if entry is None:
                rays.append(OUTSIDE)
                continue
            pair, word = entry
            lines = []
            for port in (0, 1):
                line = pair if (pair & 1) == port else pair + 1
                lines.append(line if 0 <= line <= 63 else None)
            rays.append(None if lines == [None, None] else (word, 0 <= word <= 15, 0 <= word + 1 <= 15, *lines))
        if len(STRIP_CACHE) > 4096:
            STRIP_CACHE.clear()
        STRIP_CACHE[key] = rays
    return [None if stop else info for info, stop in zip(rays, stopped)]


# PARTITION
class Partition:
    def __init__(self, options):
        self.options = options
        self.start_in = False           # port register of ctl_plane_start
        self.init_pending = False
        self.running = False
        self.done = False               # ctl_plane_done
        self.parity = 0
        self.writes = 0
        self.pending = False
        self.next_ray = 0
        self.entries = []               # what entered the pipeline at each advance, -1 for a bubble
        self.ops = {}
        self.rays = None

        self.tag = [None, None]
        self.low_done = [False, False]
        self.high_done = [False, False]
        self.queue = [deque(), deque()]
        self.request = [None, None]     # request register, None when not valid
        self.credits = [CREDITS, CREDITS]
        self.reserved = [0, 0]
        self.credit_in = [False, False]
        self.resp_in = [False, False]
        self.buffer = [0, 0]
        self.issued = [deque(), deque()]

    def stage(self, index):
        position = len(self.entries) - 1 - index
        return self.entries[position] if position >= 0 else -1

    def evaluate(self):
        options = self.options

        # DECIDE
        ray = self.stage(options.decide)
        info = self.rays[ray] if ray >= 0 else None
        self.outside = info is OUTSIDE
        self.decided = [None, None]
        self.pushes = [[], []]
        self.new_tag = [None, None]
        ready = True
        for port in (0, 1):
            line = info[3 + port] if info is not None else None
            if line is None:
                continue
            word, low_in, high_in = info[0], info[1], info[2]
            tag = self.tag[port]
            same = tag is not None and tag[0] == line
            hold = same and tag[1] == word
            shift = same and tag[1] + 1 == word
            need_low = not hold and not shift and low_in
            need_high = not hold and high_in
            self.decided[port] = (need_low, need_high)
            self.new_tag[port] = (line, word)
            pending = []
            if need_low and not self.low_done[port]:
                pending.append(("low", ((line >> 1) << 4) | (word & 15)))
            if need_high and not self.high_done[port]:
                pending.append(("high", ((line >> 1) << 4) | ((word + 1) & 15)))
            # A double push takes both words of a jump or none.
            room = options.queue - len(self.queue[port])
            if options.double_push:
                count = len(pending) if room >= len(pending) else 0
            else:
                count = min(len(pending), room, 1)
            self.pushes[port] = pending[:count]
            if count != len(pending):
                ready = False

        # CONSUME
        consume_ready = True
        self.pops = [0, 0]
        ops = self.ops.get(len(self.entries) - 1 - CONSUME)
        if ops is not None:
            for port in (0, 1):
                if ops[port] is not None:
                    self.pops[port] = int(ops[port][0]) + int(ops[port][1])
                    available = self.buffer[port] + (int(self.resp_in[port]) if options.bypass else 0)
                    if self.pops[port] > available:
                        consume_ready = False
        self.decide_stall = not ready
        self.consume_stall = not consume_ready
        self.advance = self.running and ready and consume_ready

        # ISSUE
        self.issue = [None, None]
        for port in (0, 1):
            queue = self.queue[port]
            if (queue or self.pushes[port]) and self.credits[port] != 0 and self.reserved[port] != BUFFER:
                self.issue[port] = queue[0] if queue else self.pushes[port][0][1]

    def update(self, cycle, plane_start, pin_credit, pin_resp, read_times):
        advance = self.advance
        write_valid = self.stage(self.options.write_stage) >= 0
        last_write = advance and write_valid and self.writes == RAYS - 1

        # STEP CONTROL
        self.done = last_write
        if self.init_pending:
            self.running = True
            self.writes = 0
        elif last_write:
            self.running = False
        enter = advance and self.pending and self.parity == (self.next_ray & 1)
        if advance:
            self.ops[len(self.entries) - 1 - self.options.decide] = tuple(self.decided)
            self.entries.append(self.next_ray if enter else -1)
            self.parity ^= 1
            if write_valid:
                self.writes += 1

        # WALKER
        if self.init_pending:
            self.pending = True
            self.next_ray = 0
            self.entries = []
            self.ops = {}
        elif enter:
            if self.next_ray == RAYS - 1:
                self.pending = False
            self.next_ray += 1

        # PORTS
        for port in (0, 1):
            if self.init_pending:
                self.tag[port] = None
            elif advance and self.new_tag[port] is not None:
                self.tag[port] = self.new_tag[port]

            if advance:
                self.low_done[port] = False
                self.high_done[port] = False
            else:
                for kind, _ in self.pushes[port]:
                    if kind == "low":
                        self.low_done[port] = True
                    else:
                        self.high_done[port] = True

            queue = self.queue[port]
            pushed = [address for _, address in self.pushes[port]]
            issue = self.issue[port] is not None
            if queue:
                if issue:
                    queue.popleft()
                queue.extend(pushed)
            else:
                queue.extend(pushed[1:] if issue else pushed)
            self.request[port] = self.issue[port]
            if issue:
                self.issued[port].append(cycle + 1)

            taken = self.pops[port] if advance else 0
            self.credits[port] += int(self.credit_in[port]) - int(issue)
            self.reserved[port] += int(issue) - taken
            self.buffer[port] += int(self.resp_in[port]) - taken
            if self.buffer[port] > BUFFER or self.buffer[port] < 0:
                raise RuntimeError(f"cycle {cycle}: port {port} response buffer holds {self.buffer[port]}")
            self.credit_in[port] = pin_credit[port]
            self.resp_in[port] = pin_resp[port]
            if pin_resp[port]:
                read_times.append(cycle + 1 - self.issued[port].popleft())

        self.init_pending = self.start_in
        self.start_in = plane_start


def new_counts():
    return {"stalls": [0] * PARTITIONS, "waits": [0] * PARTITIONS, "conflicts": 0, "lost": 0, "outside": 0, "requests": 0}


# TOP
class Top:
    def __init__(self, options):
        self.options = options
        self.partitions = [Partition(options) for _ in range(PARTITIONS)]

        # SLAB
        self.queues = [[deque(), deque()] for _ in range(PARTITIONS)]
        self.request_credit = [[False, False] for _ in range(PARTITIONS)]
        self.last_grant = [0] * BANKS
        self.tag = [None] * BANKS       # granted partition, None when no read
        self.read = [None] * BANKS
        self.lost_before = [[False, False] for _ in range(PARTITIONS)]
        self.half = [HALF_FREE, HALF_FREE]

        # PLANE INPUT
        self.plane_ready = False
        self.port_valid = False
        self.word_count = 0
        self.plane_count = 0
        self.last_plane = 0
        self.fill_half = 0
        self.in_volume = False
        self.volume_end = False
        self.end_hold = False
        self.write_queue = deque()
        self.half_first = [False, False]
        self.half_valid = [False, False]

        # PLANE CONTROL
        self.sequence = IDLE
        self.settle = False
        self.cfg_ready = False
        self.read_half = 0
        self.ctl_plane_start = False
        self.plane_done = [False] * PARTITIONS
        self.done_seen = [False] * PARTITIONS

    def run_volume(self, tables, pace=0, prefill=False, cycle_limit=20000):
        """Render one volume, tables[plane][partition] as strip_inputs gives them. Returns one
        dictionary a plane."""
        planes = len(tables)
        results = []
        current = None
        started = 0
        words_sent = 0
        total_words = planes * PLANE_WORDS
        first_word_cycles = []
        self.last_plane = planes - 1
        self.plane_count = 0
        self.word_count = 0
        self.end_hold = False
        if prefill:
            # Plane 0 is in its half already, so the run starts with the second plane streaming.
            self.half[self.fill_half] = HALF_FULL
            self.half_valid[self.fill_half] = True
            self.half_first[self.fill_half] = True
            self.fill_half ^= 1
            self.plane_count = 1
            self.in_volume = planes > 1
            words_sent = PLANE_WORDS
            first_word_cycles.append(None)
        cycle = 0
        pace_words, pace_cycles = (PLANE_WORDS, pace) if pace else (1, 1)
        credit = pace_cycles
        counts = new_counts()
        read_times = []
        tail = 0
        while tail < 4:
            cycle += 1
            if len(results) == planes:
                tail += 1
            if cycle > cycle_limit * planes:
                raise RuntimeError(f"no progress after {cycle} cycles, {len(results)} planes done")

            # BEAMFORMER
            # The beamformer earns PLANE_WORDS words in pace cycles and banks at most one word
            # beside the one on offer, so a long stall is not made up later.
            offered = words_sent < total_words and credit >= pace_cycles
            taken = offered and self.plane_ready
            credit = min(credit + pace_words, 2 * pace_cycles)
            if taken:
                credit -= pace_cycles
                if words_sent % PLANE_WORDS == 0:
                    first_word_cycles.append(cycle)
                words_sent += 1

            # PARTITIONS
            for partition in self.partitions:
                partition.evaluate()

            # BANK ARBITERS
            requests = [[] for _ in range(BANKS)]
            for p in range(PARTITIONS):
                for k in (0, 1):
                    queue = self.queues[p][k]
                    if queue:
                        requests[2 * (queue[0] >> 7) + k].append(p)
            grants = [None] * BANKS
            popped = [[False, False] for _ in range(PARTITIONS)]
            conflict = False
            for b in range(BANKS):
                if len(requests[b]) > 1:
                    conflict = True
                for offset in (1, 2, 3, 4):
                    candidate = (self.last_grant[b] + offset) & 3
                    if candidate in requests[b]:
                        grants[b] = candidate
                        popped[candidate][b & 1] = True
                        break
            lost = 0
            for p in range(PARTITIONS):
                for k in (0, 1):
                    waiting = bool(self.queues[p][k]) and not popped[p][k]
                    if waiting and not self.lost_before[p][k]:
                        lost += 1
                    self.lost_before[p][k] = waiting

            # WRITE QUEUE HEAD
            write_pop = False
            if self.write_queue:
                half, word, last = self.write_queue[0]
                bank = ((word >> 8) << 1) | ((word >> 4) & 1)
                if self.half[half] in (HALF_FREE, HALF_FILLING) and grants[bank] is None:
                    write_pop = True

            # CROSSBAR
            pin_resp = [[False, False] for _ in range(PARTITIONS)]
            for b in range(BANKS):
                if self.read[b] is not None:
                    pin_resp[self.read[b]][b & 1] = True

            # PLANE CONTROL
            head = self.read_half
            head_ready = self.half[head] == HALF_FULL and self.half_valid[head]
            start_now = self.sequence == IDLE and head_ready and (not self.half_first[head] or self.cfg_ready)
            want_load = self.sequence == IDLE and head_ready and self.half_first[head] and not self.cfg_ready
            all_done = self.sequence == BUSY and all(seen or done for seen, done in zip(self.done_seen, self.plane_done))

            # PLANE INPUT
            accept = self.port_valid
            plane_complete = accept and self.word_count == PLANE_WORDS - 1
            volume_complete = plane_complete and self.plane_count == self.last_plane
            in_flight = len(self.write_queue) + int(self.port_valid) + int(self.plane_ready)
            half_open = self.half[self.fill_half] in (HALF_FREE, HALF_FILLING)
            end_near_word = (self.port_valid and self.word_count == PLANE_WORDS - 1) or \
                (self.plane_ready and self.word_count + int(self.port_valid) >= PLANE_WORDS - 1)
            next_free = self.half[self.fill_half ^ 1] == HALF_FREE
            end_near = self.in_volume and end_near_word and (self.plane_count == self.last_plane or not next_free)
            ready_next = in_flight <= WRITE_QUEUE - 1 and half_open and not end_near and \
                not self.end_hold and not self.volume_end

            # PROBES
            counts["conflicts"] += int(conflict)
            counts["lost"] += lost
            for p, partition in enumerate(self.partitions):
                counts["outside"] += int(partition.advance and partition.outside)
                counts["requests"] += sum(request is not None for request in partition.request)
                if partition.running and not partition.advance:
                    if partition.consume_stall:
                        counts["waits"][p] += 1
                    else:
                        counts["stalls"][p] += 1
            if self.ctl_plane_start:
                current = {"start": cycle, "done": [None] * PARTITIONS}
            if current is not None:
                for p, partition in enumerate(self.partitions):
                    if partition.done:
                        current["done"][p] = cycle
                if all(done is not None for done in current["done"]):
                    current.update(counts)
                    current["read"] = max(read_times, default=0)
                    current["reads"] = {cycles: read_times.count(cycles) for cycles in set(read_times)}
                    results.append(current)
                    current = None
                    counts = new_counts()
                    read_times = []
            requests = [list(partition.request) for partition in self.partitions]
            done_outputs = [partition.done for partition in self.partitions]

            # REGISTERS: PARTITIONS
            for p, partition in enumerate(self.partitions):
                if self.ctl_plane_start:
                    partition.rays = tables[started][p]
                partition.update(cycle, self.ctl_plane_start, self.request_credit[p], pin_resp[p], read_times)
            if self.ctl_plane_start:
                started += 1

            # REGISTERS: SLAB
            for b in range(BANKS):
                self.read[b] = self.tag[b]
                self.tag[b] = grants[b]
                if grants[b] is not None:
                    self.last_grant[b] = grants[b]
            for p in range(PARTITIONS):
                for k in (0, 1):
                    queue = self.queues[p][k]
                    if popped[p][k]:
                        queue.popleft()
                    if requests[p][k] is not None:
                        queue.append(requests[p][k])
                        if len(queue) > TOP_QUEUE:
                            raise RuntimeError(f"cycle {cycle}: queue of partition {p} port {k} overflows")
                    self.request_credit[p][k] = popped[p][k]

            for h in (0, 1):
                if start_now and self.read_half == h:
                    self.half[h] = HALF_READING
                elif all_done and self.read_half == h:
                    self.half[h] = HALF_FREE
                elif write_pop and self.write_queue[0][0] == h and self.write_queue[0][2]:
                    self.half[h] = HALF_FULL
                elif write_pop and self.write_queue[0][0] == h and self.half[h] == HALF_FREE:
                    self.half[h] = HALF_FILLING

            # REGISTERS: PLANE INPUT
            if write_pop:
                self.write_queue.popleft()
            if accept:
                self.write_queue.append((self.fill_half, self.word_count, plane_complete))
                if plane_complete:
                    self.half_valid[self.fill_half] = True
                    self.half_first[self.fill_half] = self.plane_count == 0
                    self.word_count = 0
                    self.fill_half ^= 1
                    self.plane_count = 0 if volume_complete else self.plane_count + 1
                    self.in_volume = not volume_complete
                else:
                    self.word_count += 1
                    self.in_volume = True
            if self.volume_end:
                self.end_hold = True
            self.volume_end = volume_complete
            self.port_valid = taken
            self.plane_ready = ready_next

            # REGISTERS: PLANE CONTROL
            self.ctl_plane_start = start_now
            if self.sequence == IDLE:
                if start_now:
                    self.sequence = BUSY
                    self.done_seen = [False] * PARTITIONS
                elif want_load:
                    self.sequence = SETTLE
                    self.settle = True
            elif self.sequence == SETTLE:
                if not self.settle:
                    self.sequence = IDLE
                self.settle = False
            else:
                self.done_seen = [seen or done for seen, done in zip(self.done_seen, self.plane_done)]
                if all_done:
                    self.sequence = IDLE
                    self.read_half ^= 1
            if start_now:
                self.cfg_ready = False
            elif want_load:
                self.cfg_ready = True
            self.plane_done = done_outputs

        intervals = [b - a for a, b in zip(first_word_cycles, first_word_cycles[1:]) if a is not None]
        for index, result in enumerate(results):
            result["interval"] = intervals[index - 1] if 0 < index <= len(intervals) else None
        return results


# VOLUMES
def volume_tables(view, stops, options):
    """stops[plane][partition] is a list of stop bits, or None for no ray stopped."""
    tables = []
    for plane, plane_stops in enumerate(stops):
        tables.append([strip_inputs(view, p, plane, plane_stops[p] or [False] * RAYS, options.samples, options.exact)
                       for p in range(PARTITIONS)])
    return tables


def sparse_rows():
    return [ray % ROWS % 8 != 0 for ray in range(RAYS)]


def drift_run():
    """The volumes of the top testbench's drift run: the sparse plane in every strip, then one
    strip at one live ray in eight rows and three with none stopped, at the limit both ways."""
    sparse = sparse_rows()
    volumes = [((0, 0, 0, 0), [[None] * PARTITIONS, [sparse] * PARTITIONS])]
    for strip, adv_line, adv_sample, planes in ((2, 9, 9, 8), (1, -9, -9, 4), (1, 9, -9, 4), (2, -9, 9, 4)):
        later = [sparse if p == strip else None for p in range(PARTITIONS)]
        volumes.append(((8, 0, adv_line, adv_sample), [[None] * PARTITIONS] + [later] * (planes - 1)))
    return volumes


def run_volumes(volumes, options, pace=0, prefill=False, top=None):
    top = top or Top(options)
    results = []
    for view, stops in volumes:
        results.extend(top.run_volume(volume_tables(view, stops, options), pace, prefill))
    return results


def plane_line(index, result):
    cycles = [done - result["start"] for done in result["done"]]
    return (f"plane {index}: {' '.join(map(str, cycles))} cycles from start to done, "
            f"stalls {' '.join(map(str, result['stalls']))}, waits {' '.join(map(str, result['waits']))}, "
            f"{result['conflicts']} conflict cycles, {result['lost']} lost reads")


def figures(results):
    """Plane figures over a list of plane results."""
    return {
        "plane": max(max(done - result["start"] for done in result["done"]) for result in results),
        "interval": max(max(result["done"]) - result["start"] + 3 for result in results),
        "read": max(result["read"] for result in results),
        "drift": max(max(result["done"]) - min(result["done"]) for result in results),
        "conflicts": sum(result["conflicts"] for result in results),
        "lost": sum(result["lost"] for result in results),
        "stalls": max(max(result["stalls"]) for result in results),
        "waits": sum(sum(result["waits"]) for result in results),
        "plane_waits": max(max(result["waits"]) for result in results),
        "outside": sum(result["outside"] for result in results),
        "requests": sum(result["requests"] for result in results),
    }


# DRIFT RUN OF THE TOP TESTBENCH
def read_drift_log(path):
    planes = {}
    numbers = {}
    reads = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"drift (plane (\d+): .*)$", line.strip())
            if match:
                planes[int(match.group(2))] = match.group(1)
            match = re.match(r"read_time plane (\d+): worst (\d+)$", line.strip())
            if match:
                reads[int(match.group(1))] = int(match.group(2))
            match = re.match(r"FIGURE (\w+) (\d+)$", line.strip())
            if match:
                numbers[match.group(1)] = int(match.group(2))
    return planes, numbers, reads


def compare_drift(arguments, options):
    try:
        rtl_planes, rtl_numbers, rtl_reads = read_drift_log(arguments.drift_log)
    except OSError as error:
        print(f"read path model: FAIL {error}")
        return 1
    volumes = drift_run()
    top = Top(options)
    results = []
    longest = []
    for view, stops in volumes:
        volume = top.run_volume(volume_tables(view, stops, options))
        longest.append(max(max(result["done"]) - result["start"] for result in volume))
        results.extend(volume)
    waits = [sum(result["waits"][p] for result in results) for p in range(PARTITIONS)]
    model_numbers = {
        "plane_cycles": max(result["interval"] or 0 for result in results),
        "sparse_plane_cycles": longest[0],
        "drift_plane_cycles": max(longest[1:]),
        "drift_cycles": max(max(result["done"]) - min(result["done"]) for result in results),
        "conflict_cycles": sum(result["conflicts"] for result in results),
        "lost_reads": sum(result["lost"] for result in results),
    }
    model_numbers.update({f"fetch_waits_{p}": waits[p] for p in range(PARTITIONS)})
    # Only a testbench with the port checks bound in prints the longest read.
    if "slab_read_cycles" in rtl_numbers:
        model_numbers["slab_read_cycles"] = max(result["read"] for result in results)

    differences = 0
    if not rtl_planes:
        print(f"read path model: FAIL no drift plane lines in {arguments.drift_log}")
        return 1
    for index, result in enumerate(results):
        model = plane_line(index, result)
        rtl = rtl_planes.get(index)
        same = model == rtl
        differences += int(not same)
        print(f"{'' if same else 'DIFFERS '}model {model}, worst read {result['read']}")
        if not same:
            print(f"DIFFERS rtl   {rtl}")
        # Read times come only from a testbench run with a read-time probe.
        if rtl_reads and rtl_reads.get(index) != result["read"]:
            differences += 1
            print(f"DIFFERS rtl worst read {rtl_reads.get(index)}")
    for extra in sorted(set(rtl_planes) - set(range(len(results)))):
        differences += 1
        print(f"DIFFERS rtl has plane {extra}, the model {len(results)} planes")
    for name, value in model_numbers.items():
        rtl = rtl_numbers.get(name)
        same = rtl == value
        differences += int(not same)
        print(f"{'' if same else 'DIFFERS '}FIGURE {name}: model {value}, rtl {rtl}")
    histogram = {}
    for result in results:
        for cycles, count in result["reads"].items():
            histogram[cycles] = histogram.get(cycles, 0) + count
    source = "also in the RTL" if rtl_reads or "slab_read_cycles" in rtl_numbers else "model only"
    print(f"read path model: worst read {max(result['read'] for result in results)} cycles ({source}), reads by cycles "
          + ", ".join(f"{cycles}: {histogram[cycles]}" for cycles in sorted(histogram)))
    if differences:
        print(f"read path model: FAIL {differences} figures differ from the drift run")
        return 1
    print(f"read path model: drift run reproduced, {len(results)} planes and {len(model_numbers)} figures")
    return 0


# PATTERN FILES
def mask_bits(mask):
    return [bool(mask >> ray & 1) for ray in range(RAYS)]


def bits_mask(bits):
    return sum(1 << ray for ray, stop in enumerate(bits) if stop)


def write_patterns(path, patterns):
    """patterns: (name, view, pace, masks). Bit b of line i of a strip stops ray 32*i + b."""
    with open(path, "w") as out:
        out.write(f"{len(patterns)}\n")
        for index, (name, view, pace, masks) in enumerate(patterns):
            fields = " ".join(str(wrap(value, 12)) for value in view)
            out.write(f"pattern {index} {fields} {pace} {name}\n")
            for mask in masks:
                for line in range(RAYS // 32):
                    out.write(f"{mask >> (32 * line) & 0xffffffff:08x}\n")


def read_patterns(path):
    with open(path) as source:
        lines = [line.strip() for line in source]
    if not lines or not lines[0].isdigit():
        raise ValueError(f"{path}: no pattern count on line 1")
    count = int(lines[0])
    patterns = []
    cursor = 1
    while cursor < len(lines):
        fields = lines[cursor].split()
        if not fields:
            cursor += 1
            continue
        if len(fields) != 8 or fields[0] != "pattern" or int(fields[1]) != len(patterns):
            raise ValueError(f"{path}: cannot parse line {cursor + 1}")
        view = tuple(int(field) for field in fields[2:6])
        view = (view[0], view[1], to_signed(view[2], 12), to_signed(view[3], 12))
        masks = []
        for strip in range(PARTITIONS):
            first = cursor + 1 + strip * (RAYS // 32)
            words = lines[first:first + RAYS // 32]
            if len(words) != RAYS // 32 or not all(re.fullmatch(r"[0-9a-fA-F]{8}", word) for word in words):
                raise ValueError(f"{path}: pattern {fields[1]} strip {strip} is not 64 lines of 8 hex digits")
            masks.append(sum(int(word, 16) << (32 * line) for line, word in enumerate(words)))
        patterns.append((fields[7], view, int(fields[6]), masks))
        cursor += 1 + PARTITIONS * RAYS // 32
    if len(patterns) != count:
        raise ValueError(f"{path}: {len(patterns)} patterns, line 1 gives {count}")
    return patterns


def pattern_volume(view, masks, planes):
    """A ray can stop only after the first plane of its volume."""
    stops = [mask_bits(mask) if mask else None for mask in masks]
    return (view, [[None] * PARTITIONS] + [stops] * (planes - 1))


# RTL COUNTS
def read_rtl_counts(path):
    """'rtl PATTERN PLANE PARTITION START_TO_DONE STALLS WAITS' and
    'rtl PATTERN PLANE conflicts CONFLICTS lost LOST worst_read READ_CYCLES requests REQUESTS'."""
    partitions = {}
    planes = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0] != "rtl" or fields[2:] == ["done"]:
                continue
            try:
                if len(fields) == 7:
                    pattern, plane, partition, cycles, stalls, waits = (int(field) for field in fields[1:])
                    partitions[(pattern, plane, partition)] = (cycles, stalls, waits)
                elif len(fields) == 11 and fields[3::2] == ["conflicts", "lost", "worst_read", "requests"]:
                    pattern, plane = int(fields[1]), int(fields[2])
                    planes[(pattern, plane)] = tuple(int(field) for field in fields[4::2])
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}: cannot parse line {number}: {line.strip()}")
    return partitions, planes


def write_counts(arguments, options):
    """The model's own counts in the harness's format, to test the comparison."""
    try:
        patterns = read_patterns(arguments.patterns)
    except (OSError, ValueError) as error:
        print(f"read path model: FAIL {error}")
        return 1
    top = Top(options)
    with open(arguments.model_counts, "w") as out:
        for index, (name, view, pace, masks) in enumerate(patterns):
            if not arguments.carry:
                top = Top(options)
            results = top.run_volume(volume_tables(*pattern_volume(view, masks, arguments.planes), options), pace)
            for plane, result in enumerate(results):
                for p in range(PARTITIONS):
                    out.write(f"rtl {index} {plane} {p} {result['done'][p] - result['start']} "
                              f"{result['stalls'][p]} {result['waits'][p]}\n")
                out.write(f"rtl {index} {plane} conflicts {result['conflicts']} lost {result['lost']} "
                          f"worst_read {result['read']} requests {result['requests']}\n")
    print(f"read path model: counts of {len(patterns)} patterns in {arguments.model_counts}")
    return 0


def compare_rtl(arguments, options):
    try:
        patterns = read_patterns(arguments.patterns)
        partitions, planes = read_rtl_counts(arguments.compare)
    except (OSError, ValueError) as error:
        print(f"read path model: FAIL {error}")
        return 1
    differences = 0
    failures = []
    top = Top(options)
    for index, (name, view, pace, masks) in enumerate(patterns):
        count = len([key for key in planes if key[0] == index])
        if count == 0:
            print(f"read path model: FAIL no RTL counts for pattern {index} ({name})")
            return 1
        if not arguments.carry:
            top = Top(options)
        results = top.run_volume(volume_tables(*pattern_volume(view, masks, count), options), pace)
        for plane, result in enumerate(results):
            for p in range(PARTITIONS):
                model = (result["done"][p] - result["start"], result["stalls"][p], result["waits"][p])
                rtl = partitions.get((index, plane, p))
                if rtl != model:
                    differences += 1
                    print(f"pattern {index} ({name}) plane {plane} partition {p}: rtl {rtl}, model {model}")
            model = (result["conflicts"], result["lost"], result["read"], result["requests"])
            rtl = planes.get((index, plane))
            if rtl != model:
                differences += 1
                print(f"pattern {index} ({name}) plane {plane}: conflicts, lost, worst read, requests rtl {rtl}, model {model}")
        result = figures(results)
        print(f"pattern {index} ({name}): {count} planes, " + ", ".join(f"{key} {value}" for key, value in result.items()))
        if arguments.limits:
            if result["interval"] > arguments.bound:
                failures.append(f"{name}: plane interval {result['interval']} over the bound of {arguments.bound}")
            if result["read"] > arguments.read_bound:
                failures.append(f"{name}: read of {result['read']} cycles over {arguments.read_bound}")
            if result["stalls"] or result["waits"]:
                failures.append(f"{name}: {result['stalls']} stalls and {result['waits']} waits")
    if differences:
        print(f"read path model: FAIL {differences} counts differ from the RTL")
        return 1
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("read path model: FAIL the RTL agrees, but not within the limits")
        return 1
    print(f"read path model: RTL agrees on {len(patterns)} patterns")
    return 0


# SEARCH
def evaluate(job):
    family, name, view, pace, masks, planes, switches = job
    options = Options(*switches)
    results = run_volumes([pattern_volume(view, masks, planes)], options, pace, prefill=True)
    return family, name, view, pace, masks, figures(results), switches


OUTSIDE_LINES = (-2044, -500, -40, -16, 16, 40, 500, 1002, 1012, 1021, 1030)
OUTSIDE_SAMPLES = (-1016, -512, -60, -8, -4, 20, 512, 1016)
OUTSIDE_ADVANCES = ((9, 9), (9, -9), (-9, 9), (-9, -9), (0, 9), (9, 0))


def every_nth_mask(period, phase):
    return bits_mask(every_nth(period, phase))


def random_view(rng, limit=True):
    adv = (rng.choice((-9, 9)), rng.choice((-9, 9))) if limit else (rng.randint(-9, 9), rng.randint(-9, 9))
    return (wrap(rng.randrange(-256, 256), 12), wrap(rng.randrange(-96, 96), 12), *adv)


def random_mask(rng):
    kind = rng.random()
    if kind < 0.3:
        return 0
    if kind < 0.6:
        return every_nth_mask(rng.choice((5, 6, 7, 8)), rng.randrange(8) % 5)
    density = rng.choice((0.25, 0.5, 0.75, 0.875, 0.9, 0.95))
    return bits_mask(rng.random() < density for _ in range(RAYS))


def mutate(rng, masks):
    masks = list(masks)
    for strip in rng.sample(range(PARTITIONS), rng.choice((1, 1, 2))):
        bits = mask_bits(masks[strip])
        for _ in range(rng.randint(1, 4)):
            first = rng.randrange(COLUMNS) * ROWS
            move = rng.random()
            if move < 0.4:
                row = rng.randrange(ROWS)
                bits[first + row] = not bits[first + row]
            elif move < 0.7:
                live = [row for row in range(ROWS) if not bits[first + row]]
                if live:
                    row = rng.choice(live)
                    moved = row + rng.choice((-2, -1, 1, 2))
                    if 0 <= moved < ROWS:
                        bits[first + row] = True
                        bits[first + moved] = False
            elif move < 0.85:
                period, phase = rng.choice((6, 7, 8)), rng.randrange(8)
                for row in range(ROWS):
                    bits[first + row] = (row - phase) % period != 0
            else:
                fill = rng.random() < 0.5
                for row in range(ROWS):
                    bits[first + row] = fill
        masks[strip] = bits_mask(bits)
    return masks


def score(record, objective):
    figures_ = record[5]
    if objective == "read":
        return (figures_["read"], figures_["lost"], figures_["plane"])
    return (figures_["plane"], figures_["waits"], figures_["lost"])


def climb(job):
    """Each round mutates one or two strips of the best volume so far and keeps the change when
    the objective does not fall."""
    seed, objective, rounds, planes, switches, start = job
    rng = random.Random(seed)
    name = f"climb_{objective}{seed}"
    best = evaluate(("hill-climbed", name, start[2], 0, start[4], planes, switches))
    trail = [best]
    for round_ in range(1, rounds + 1):
        trial = evaluate(("hill-climbed", f"{name}_r{round_}", best[2], 0, mutate(rng, best[4]), planes, switches))
        trail.append(trial)
        if score(trial, objective) >= score(best, objective):
            best = trial
    return trail


def search_jobs(arguments, switches):
    rng = random.Random(arguments.seed)
    jobs = []
    for index in range(arguments.random):
        masks = [random_mask(rng) for _ in range(PARTITIONS)]
        jobs.append(("random", f"random{index}", random_view(rng, limit=index % 2 == 0), 0, masks, arguments.planes, switches))
    for strip in range(PARTITIONS):
        for period in (7, 8):
            for phase in (0, 3):
                for adv in ((9, 9), (9, -9), (-9, 9), (-9, -9)):
                    for offset in range(0, 256, arguments.line_step):
                        masks = [every_nth_mask(period, phase) if p == strip else 0 for p in range(PARTITIONS)]
                        view = (offset + 8, 3 * offset % 64, *adv)
                        jobs.append((f"one in {period}", f"every{period}_s{strip}_p{phase}_l{offset + 8}_a{adv[0]}{adv[1]:+d}",
                                     view, 0, masks, arguments.planes, switches))

    # A jump in row 63 after eight stopped rows leaves its second word one cycle late, when the
    # partition below starts its next column and can read the same bank.
    late_rows = bits_mask(ray % ROWS in range(55, 63) for ray in range(RAYS))
    for offset in range(0, 16, arguments.late_step):
        for origin_sample in (4096 - 60, 4096 - 28):
            for adv_line in (-9, -5, 0, 5, 9):
                for adv_sample in (-9, 3, 9):
                    for strips in ((0, 1, 2, 3), (1, 3), (3,)):
                        masks = [late_rows if p in strips else 0 for p in range(PARTITIONS)]
                        view = (120 + offset, origin_sample, adv_line, adv_sample)
                        name = f"late_l{120 + offset}_s{origin_sample - 4096}_a{adv_line}{adv_sample:+d}_{''.join(map(str, strips))}"
                        jobs.append(("late jump", name, view, 0, masks, arguments.planes, switches))

    # Rays that start outside the plane or step across its edges, among them the wrap at 128 lines
    # of design review S7 (origin lines 1,002 to 1,030), where a whole plane can fetch nothing.
    for origin_line in OUTSIDE_LINES[::arguments.outside_step]:
        for origin_sample in OUTSIDE_SAMPLES[::arguments.outside_step]:
            for adv in rng.sample(OUTSIDE_ADVANCES, 2):
                masks = [random_mask(rng) for _ in range(PARTITIONS)]
                name = f"outside_l{origin_line}_s{origin_sample}_a{adv[0]}{adv[1]:+d}"
                jobs.append(("outside", name, (wrap(origin_line, 12), wrap(origin_sample, 12), *adv), 0, masks,
                             arguments.planes, switches))

    # Review S7's view with the origin moved from 1,002 to 1,021, so that the samples of partition 3's
    # last column cross 128 lines in plane 1 instead of plane 3. Release 2.0 fetches lines 0 and 1 there.
    jobs.append(("review S7", "review_s7_l1021_a9+0", (1021, 0, 9, 0), 0, [0] * PARTITIONS, arguments.planes, switches))
    return jobs


def report(family, records, arguments, failures):
    worst_plane = max(records, key=lambda record: score(record, "plane"))
    worst_read = max(records, key=lambda record: score(record, "read"))
    total = {key: max(record[5][key] for record in records) for key in ("plane", "interval", "read", "drift", "stalls", "plane_waits")}
    total["conflicts"] = sum(record[5]["conflicts"] for record in records)
    total["lost"] = sum(record[5]["lost"] for record in records)
    total["waits"] = sum(record[5]["waits"] for record in records)
    total["outside"] = sum(record[5]["outside"] for record in records)
    print(f"{family}: {len(records)} volumes, plane {total['plane']} cycles start to done ({worst_plane[1]}), "
          f"interval {total['interval']}, read {total['read']} cycles ({worst_read[1]}), drift {total['drift']}, "
          f"{total['conflicts']} conflict cycles, {total['lost']} lost reads, at most {total['stalls']} stalls and "
          f"{total['plane_waits']} waits a partition and plane, {total['waits']} waits, "
          f"{total['outside']} live steps outside the plane")
    if total["interval"] > arguments.bound:
        failures.append(f"{family}: plane interval {total['interval']} over the bound of {arguments.bound} in {worst_plane[1]}")
    if total["read"] > arguments.read_bound:
        failures.append(f"{family}: read of {total['read']} cycles over {arguments.read_bound} in {worst_read[1]}")
    # With both words of a jump pushed in one cycle no step may stall or wait within the limit.
    if records[0][6][1] and total["stalls"] + total["waits"]:
        stalled = next(record for record in records if record[5]["stalls"] + record[5]["waits"])
        failures.append(f"{family}: {total['stalls']} stalls and {total['waits']} waits, first in {stalled[1]}")
    return total


def search(arguments, switches):
    print(f"read path model: bypass {int(switches[0])}, jump pushed in one cycle {int(switches[1])}, "
          f"SAMPLES={switches[2]}, decide stage {switches[3]}, queue {switches[4]}, exact positions {int(switches[5])}, "
          f"{arguments.planes} planes a volume, plane bound {arguments.bound}, read bound {arguments.read_bound}")
    with multiprocessing.Pool(arguments.jobs) as pool:
        records = pool.map(evaluate, search_jobs(arguments, switches), chunksize=4)
        # Climbs start from the worst volumes found so far, one distinct volume each.
        climbs = []
        for objective in ("plane", "read"):
            ranked = sorted(records, key=lambda record: score(record, objective), reverse=True)
            for index, start in enumerate(ranked[:arguments.climbs]):
                climbs.append((arguments.seed * 100 + index, objective, arguments.rounds, arguments.planes, switches, start))
        for trail in pool.map(climb, climbs):
            records.extend(trail)

        # The worst volumes again, longer and with the stream at both paces.
        chosen = []
        for objective in ("plane", "read"):
            ranked = sorted(records, key=lambda record: score(record, objective), reverse=True)
            kept = 0
            for record in ranked:
                if kept == arguments.keep:
                    break
                if all(record[1].split("_r")[0] != item[1].split("_r")[0] for item in chosen):
                    chosen.append(record)
                    kept += 1

        # On release 2.1 also the worst volume for each objective in which live steps fetch nothing,
        # preferring many such steps among many requests, so that the RTL renders them too.
        stepping = [record for record in records if record[5]["outside"] and record not in chosen]
        for objective in ("plane", "read"):
            ranked = sorted(stepping, key=lambda record: (score(record, objective),
                                                          record[5]["outside"] * record[5]["requests"]), reverse=True)
            for record in ranked:
                if all(record[1].split("_r")[0] != item[1].split("_r")[0] for item in chosen):
                    chosen.append(record)
                    break
        chosen.extend(record for record in records if record[0] == "review S7")
        slow = SLOW_PACE[switches[1]]
        paced = pool.map(paced_volume, [(record, pace, switches) for record in chosen for pace in (0, slow)])

    failures = []
    families = {}
    for record in records:
        families.setdefault(record[0], []).append(record)
    for family, items in families.items():
        report(family, items, arguments, failures)
    print("worst volumes, four planes, the stream at full rate and at a plane in "
          f"{slow} cycles (first-word intervals as the testbench measures them):")
    for record, pace, result in paced:
        print(f"  {record[1]} view {record[2]} pace {pace}: plane {result['plane']}, intervals "
              f"{' '.join(str(value) for value in result['intervals'])}, read {result['read']}, "
              f"drift {result['drift']}, {result['conflicts']} conflict cycles, {result['lost']} lost reads, "
              f"{result['waits']} waits")
        if max(result["intervals"]) > arguments.bound:
            failures.append(f"{record[1]} at pace {pace}: interval {max(result['intervals'])} over the bound of {arguments.bound}")

    if arguments.out:
        names = []
        patterns = []
        for record, pace, _ in paced:
            if record[1] not in names:
                names.append(record[1])
                patterns.append((record[1], record[2], 0, record[4]))
                patterns.append((record[1] + "_slow", record[2], slow, record[4]))
        write_patterns(arguments.out, patterns)
        print(f"read path model: {len(patterns)} patterns in {arguments.out}")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"read path model: FAIL")
        return 1
    print(f"read path model: PASS within {arguments.bound} cycles a plane and {arguments.read_bound} cycles a read")
    return 0


def paced_volume(job):
    record, pace, switches = job
    options = Options(*switches)
    results = run_volumes([pattern_volume(record[2], record[4], 4)], options, pace)
    result = figures(results)
    result["intervals"] = [item["interval"] for item in results if item["interval"] is not None]
    return record, pace, result


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Cycle model of the slab read path of the four partitions and the top.")
    parser.add_argument("--bypass", action="store_true", help="a word may arrive in its consume cycle (2.0 fetch)")
    parser.add_argument("--double-push", action="store_true", help="both requests of a jump pushed in one cycle (2.0 fetch)")
    parser.add_argument("--release", choices=tuple(RELEASES), help="fetch of release 1.3, 2.0 or 2.1")
    parser.add_argument("--exact", action="store_true",
                        help="exact sample positions, and a step with no sample inside the plane fetches nothing (2.1)")
    parser.add_argument("--decide", type=int, help="decide stage (4 up to release 1.3, 3 from 2.0)")
    parser.add_argument("--queue", type=int, help="request queue entries a port (10 up to release 1.3, 12 from 2.0)")
    parser.add_argument("--samples", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--drift-log", help="simulator log of the top testbench's drift run to reproduce")
    parser.add_argument("--patterns", help="pattern file for --compare")
    parser.add_argument("--compare", help="counts printed by the RTL harness for --patterns")
    parser.add_argument("--model-counts", help="write the model's counts for --patterns in the harness's format")
    parser.add_argument("--limits", action="store_true",
                        help="with --compare, also fail on a plane or read over its bound, a stall or a wait")
    parser.add_argument("--carry", action="store_true", help="patterns run back to back without a reset between them")
    parser.add_argument("--bound", type=int, default=2340, help="longest plane interval allowed")
    parser.add_argument("--read-bound", type=int, default=5, help="longest read allowed, request to response")
    parser.add_argument("--planes", type=int, default=3, help="planes a searched volume")
    parser.add_argument("--random", type=int, default=300)
    parser.add_argument("--line-step", type=int, default=16, help="origin line step of the one-in-N volumes")
    parser.add_argument("--late-step", type=int, default=2, help="origin line step of the late-jump volumes")
    parser.add_argument("--outside-step", type=int, default=1, help="take every Nth origin of the outside volumes")
    parser.add_argument("--climbs", type=int, default=3, help="hill climbs on each of plane length and read time")
    parser.add_argument("--rounds", type=int, default=80)
    parser.add_argument("--keep", type=int, default=2, help="worst volumes kept for each objective")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", help="pattern file for the worst volumes")
    arguments = parser.parse_args()

    bypass, double_push, decide, queue, exact = RELEASES.get(arguments.release, (False, False, 4, 10, False))
    switches = (bypass or arguments.bypass, double_push or arguments.double_push, arguments.samples,
                arguments.decide or decide, arguments.queue or queue, exact or arguments.exact)
    options = Options(*switches)
    if arguments.drift_log:
        return compare_drift(arguments, options)
    if arguments.model_counts:
        return write_counts(arguments, options)
    if arguments.compare or arguments.patterns:
        if not (arguments.compare and arguments.patterns):
            print("read path model: FAIL --compare and --patterns go together")
            return 1
        return compare_rtl(arguments, options)
    return search(arguments, switches)


if __name__ == "__main__":
    sys.exit(main())
