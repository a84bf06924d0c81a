#!/usr/bin/env python3

import argparse
import multiprocessing
import os
import random
import sys
from collections import deque

COLUMNS = 32
ROWS = 64
RAYS = COLUMNS * ROWS

# Stages of the step pipeline seen by slab_fetch: the decide stage is 3, the operations
# travel through stages 4 to 10, and stage 10 takes its words when the pipeline advances.
OP_STAGES = 7

# Normal view in the position formats: half a line a column, two samples a row.
COL_LINE = 8
COL_SAMPLE = 0
ROW_LINE = 0
ROW_SAMPLE = 16

SPREAD = {1: 64, 2: 32, 3: 21}


# FIXED POINT
def wrap(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


# DECIDE INPUTS
def decide_table(view, samples, exact=True):
    """Line pair and window word of every ray of the strip, as the sampler forms them, and whether
    a sample lies inside the plane. exact=False gives the wrapping sums of releases up to 2.0, as
    (pair, word) with no inside flag."""
    start_line, start_sample, adv_line, adv_sample = view
    spread = SPREAD[samples]
    line_offsets = [wrap((adv_line * k * spread) >> 6, 12) for k in range(samples)]
    sample_offsets = [wrap((adv_sample * k * spread) >> 6, 12) for k in range(samples)]
    last = samples - 1
    table = []
    for ray in range(RAYS):
        column, row = divmod(ray, ROWS)
        line = wrap(start_line + column * COL_LINE + row * ROW_LINE, 12)
        sample = wrap(start_sample + column * COL_SAMPLE + row * ROW_SAMPLE, 12)
        if not exact:
            line_at = [wrap(line + offset, 12) for offset in line_offsets]
            sample_at = [wrap(sample + offset, 12) for offset in sample_offsets]
            line_sum = to_signed(line_at[0], 12) + to_signed(line_at[last], 12)
            index_min = min(to_signed(value >> 3, 9) for value in sample_at)
            table.append((line_sum >> 5, index_min >> 3))
            continue
        line_at = [to_signed(line, 12) + to_signed(offset, 12) for offset in line_offsets]
        sample_at = [to_signed(sample, 12) + to_signed(offset, 12) for offset in sample_offsets]
        inside = any(-16 < l < 1024 and -8 < s < 1024 for l, s in zip(line_at, sample_at))
        line_sum = line_at[0] + line_at[last]
        pair = to_signed(line_sum >> 5, 8)
        index_min = min(value >> 3 for value in sample_at)
        word = to_signed(index_min >> 3, 6)
        table.append((pair, word, inside))
    return table


# PLANE SIMULATION
class Settings:
    def __init__(self, credits=4, buffer=4, queue=12, grant_delay=0):
        self.credits = credits
        self.buffer = buffer
        self.queue = queue
        self.grant_delay = grant_delay


class Result:
    def __init__(self):
        self.stalls = [0] * COLUMNS
        self.waits = [0] * COLUMNS
        self.held = [0] * COLUMNS
        self.errors = []


def port_address(line, word):
    return ((line >> 1) & 31) << 4 | (word & 15)


def simulate(table, stopped, settings, lead=4):
    """Run one plane. Stall and hold cycles count for the column of the step in the decide
    stage, waits for the column of the step in stage 10."""
    result = Result()
    errors = result.errors
    slots = [None] * lead + list(range(RAYS)) + [None] * (OP_STAGES + 1)
    position = 0

    # PARTITION STATE, PER PORT
    tag_valid = [False, False]
    tag_line = [0, 0]
    tag_word = [0, 0]
    pushed = [False, False]
    queue = [deque(), deque()]
    request_valid = [False, False]
    request_addr = [0, 0]
    credits = [settings.credits, settings.credits]
    reserved = [0, 0]
    credit_in = [False, False]
    resp_in = [None, None]
    buffer = [deque(), deque()]
    ops = deque([None] * OP_STAGES)

    # TOP STATE, PER PORT
    top_queue = [deque(), deque()]
    credit_register = [False, False]
    tag_register = [None, None]
    read_register = [None, None]
    grant_age = 1 + settings.grant_delay

    cycle = 0
    limit = 40 * RAYS
    while position < len(slots):
        cycle += 1
        if cycle > limit:
            errors.append(f"no progress after {limit} cycles at slot {position}")
            break

        ray = slots[position]
        decide_valid = ray is not None and not stopped[ray] and table[ray][2]
        if ray is not None:
            pair, word = table[ray][:2]
            decide_column = ray // ROWS
        else:
            pair, word = 0, 0
            decide_column = 0 if position < lead else COLUMNS - 1
        consume_op = ops[-1]
        consume_column = consume_op[0] // ROWS if consume_op is not None else decide_column

        # DECIDE
        low_in_plane = 0 <= word <= 15
        high_in_plane = 0 <= word + 1 <= 15
        ready = True
        port_state = []
        for port in (0, 1):
            line = pair if (pair & 1) == port else pair + 1
            need = decide_valid and 0 <= line <= 63
            same_line = tag_valid[port] and tag_line[port] == (line & 63)
            hold = same_line and tag_word[port] == word
            shift = same_line and tag_word[port] + 1 == word
            need_low = need and not hold and not shift and low_in_plane
            need_high = need and not hold and high_in_plane
            pending_low = need_low and not pushed[port]
            pending_high = need_high and not pushed[port]

            # Both words of a jump go into the queue in one cycle or not at all.
            push_list = [port_address(line, offset) for offset, pending in
                         ((word, pending_low), (word + 1, pending_high)) if pending]
            push = bool(push_list) and len(queue[port]) + len(push_list) <= settings.queue
            if push_list and not push:
                ready = False
            operation = None
            if need and not hold:
                low_address = port_address(line, word) if need_low else None
                high_address = port_address(line, word + 1) if need_high else None
                operation = (need_low, need_high, low_address, high_address)
            port_state.append((line, need, pending_low, pending_high, push, push_list, operation))

        # CONSUME
        # A word in the input register can be taken in the cycle it arrives.
        consume_ready = True
        pops = [0, 0]
        if consume_op is not None:
            for port in (0, 1):
                operation = consume_op[1][port]
                if operation is not None:
                    pops[port] = int(operation[0]) + int(operation[1])
                    if pops[port] > len(buffer[port]) + int(resp_in[port] is not None):
                        consume_ready = False

        advance = ready and consume_ready
        if not advance:
            if not consume_ready:
                result.waits[consume_column] += 1
            else:
                result.stalls[decide_column] += 1

        # ISSUE
        # A request waiting for a credit or a buffer entry, or a push refused by a full queue,
        # counts as held back.
        issue = [False, False]
        issue_addr = [0, 0]
        for port in (0, 1):
            _, _, pending_low, pending_high, push, push_list, _ = port_state[port]
            nonempty = len(queue[port]) != 0
            wanted = nonempty or push
            issue[port] = wanted and credits[port] != 0 and reserved[port] != settings.buffer
            issue_addr[port] = queue[port][0] if nonempty else (push_list[0] if push_list else 0)
            if (wanted and not issue[port]) or ((pending_low or pending_high) and not push):
                result.held[decide_column] += 1

        # TOP: registered outputs seen by the partition this cycle
        pin_credit = list(credit_register)
        pin_resp = list(read_register)

        # TOP: grant of the queue heads and capture of new requests
        for port in (0, 1):
            grant = None
            if top_queue[port] and cycle - top_queue[port][0][1] >= grant_age:
                grant = top_queue[port].popleft()[0]
            read_register[port] = tag_register[port]
            tag_register[port] = grant
            credit_register[port] = grant is not None
            if request_valid[port]:
                top_queue[port].append((request_addr[port], cycle))
                if len(top_queue[port]) > settings.credits:
                    errors.append(f"cycle {cycle}: port {port} request without a credit")

        # PARTITION REGISTERS
        for port in (0, 1):
            line, need, _, _, push, push_list, _ = port_state[port]

            if advance:
                pushed[port] = False
            elif push:
                pushed[port] = True

            if advance and need:
                tag_valid[port] = True
                tag_line[port] = line & 63
                tag_word[port] = word

            nonempty = len(queue[port]) != 0
            if nonempty and issue[port]:
                queue[port].popleft()
            if push:
                queue[port].extend(push_list if (nonempty or not issue[port]) else push_list[1:])

            request_valid[port] = issue[port]
            if issue[port]:
                request_addr[port] = issue_addr[port]

            taken = pops[port] if advance else 0
            credits[port] += int(credit_in[port]) - int(issue[port])
            reserved[port] += int(issue[port]) - taken
            if credits[port] < 0 or credits[port] > settings.credits:
                errors.append(f"cycle {cycle}: port {port} has {credits[port]} credits")

            if resp_in[port] is not None:
                buffer[port].append(resp_in[port])
                if len(buffer[port]) > settings.buffer:
                    errors.append(f"cycle {cycle}: port {port} response buffer overrun")
            if advance and consume_op is not None and consume_op[1][port] is not None:
                for expected in consume_op[1][port][2:]:
                    if expected is not None:
                        word_address = buffer[port].popleft()
                        if word_address != expected:
                            errors.append(f"cycle {cycle}: port {port} ray {consume_op[0]} took word "
                                          f"{word_address:03x}, expected {expected:03x}")
            resp_in[port] = pin_resp[port]
            credit_in[port] = pin_credit[port]

        # STEP PIPELINE
        if advance:
            ops.pop()
            ops.appendleft((ray, (port_state[0][6], port_state[1][6])) if ray is not None else None)
            position += 1

    for port in (0, 1):
        if queue[port] or top_queue[port] or buffer[port] or reserved[port] or request_valid[port]:
            errors.append(f"port {port}: requests or words left over at the end of the plane")
    return result


# PATTERNS
def structured_view(offset, base_word, start_line):
    return (start_line, wrap(offset + 64 * base_word, 12), 0, 0)


def every_nth(period, phase):
    return [(ray - phase) % period != 0 for ray in range(RAYS)]


def random_view(rng):
    start_line = rng.randrange(-12 * 16, 60 * 16)
    start_sample = rng.randrange(-12 * 64, 12 * 64)
    return (wrap(start_line, 12), wrap(start_sample, 12), rng.randint(-9, 9), rng.randint(-9, 9))


def random_stops(rng):
    density = rng.choice([0.0, 0.25, 0.5, 0.75, 0.8, 0.85, 0.875, 0.9, 0.95, 0.98])
    return [rng.random() < density for _ in range(RAYS)]


# JOBS
def run_job(job):
    name, view, stopped, samples, settings = job
    result = simulate(decide_table(view, samples), stopped, settings)
    return name, view, stopped, result


def summary(results):
    worst = max(results, key=lambda item: (max(item[3].stalls), sum(item[3].stalls)))
    return {
        "planes": len(results),
        "max_stalls": max(max(item[3].stalls) for item in results),
        "waits": sum(sum(item[3].waits) for item in results),
        "held": sum(sum(item[3].held) for item in results),
        "errors": [error for item in results for error in item[3].errors],
        "worst": worst,
        "plane_stalls": max(sum(item[3].stalls) for item in results),
        "plane_waits": max(sum(item[3].waits) for item in results),
    }


def hill_climb(seed, rounds, samples, settings):
    """Each column keeps a change of its stop bits that does not lower its own score, which
    is its stalls with every wait or held request counted as a thousand."""
    rng = random.Random(seed)
    view = (rng.randrange(0, 48 * 16), wrap(rng.randrange(-64, 64), 12), rng.randint(-9, 9), rng.randint(-9, 9))
    stopped = [rng.random() < 0.9 for _ in range(RAYS)]
    table = decide_table(view, samples)
    best = simulate(table, stopped, settings)
    evaluated = [(f"climb{seed}", view, list(stopped), best)]

    def score(result, column):
        return result.stalls[column] + 1000 * (result.waits[column] + result.held[column])

    for _ in range(rounds):
        trial = list(stopped)
        for column in range(COLUMNS):
            first = column * ROWS
            if rng.random() < 0.5:
                ray = first + rng.randrange(ROWS)
                trial[ray] = not trial[ray]
                continue
            live = [row for row in range(ROWS) if not trial[first + row]]
            if live:
                row = rng.choice(live)
                moved = row + rng.choice((-2, -1, 1, 2))
                if 0 <= moved < ROWS:
                    trial[first + row] = True
                    trial[first + moved] = False
        result = simulate(table, trial, settings)
        evaluated.append((f"climb{seed}", view, list(trial), result))
        for column in range(COLUMNS):
            if score(result, column) >= score(best, column):
                span = slice(column * ROWS, (column + 1) * ROWS)
                stopped[span] = trial[span]
        best = simulate(table, stopped, settings)
        evaluated.append((f"climb{seed}", view, list(stopped), best))
    return evaluated


def climb_job(job):
    seed, rounds, samples, settings = job
    return hill_climb(seed, rounds, samples, settings)


# PATTERN FILES FOR THE RTL BENCH
def write_patterns(path, patterns):
    with open(path, "w") as out:
        out.write(f"{len(patterns)}\n")
        for index, (name, view, stopped) in enumerate(patterns):
            start_line, start_sample, adv_line, adv_sample = view
            out.write(f"pattern {index} {wrap(start_line, 12)} {wrap(start_sample, 12)} "
                      f"{wrap(adv_line, 12)} {wrap(adv_sample, 12)} {name}\n")
            for first in range(0, RAYS, 32):
                bits = sum(1 << bit for bit in range(32) if stopped[first + bit])
                out.write(f"{bits:08x}\n")


def read_patterns(path):
    patterns = []
    with open(path) as source:
        lines = source.read().split("\n")
    count = int(lines[0])
    cursor = 1
    for _ in range(count):
        fields = lines[cursor].split()
        if len(fields) != 7 or fields[0] != "pattern":
            raise ValueError(f"{path}: cannot parse line {cursor + 1}")
        view = tuple(int(field) for field in fields[2:6])
        view = (view[0], view[1], to_signed(view[2], 12), to_signed(view[3], 12))
        stopped = []
        for line in lines[cursor + 1:cursor + 1 + RAYS // 32]:
            bits = int(line, 16)
            stopped.extend(bool(bits >> bit & 1) for bit in range(32))
        if len(stopped) != RAYS:
            raise ValueError(f"{path}: pattern {fields[1]} is short")
        patterns.append((fields[6], view, stopped))
        cursor += 1 + RAYS // 32
    return patterns


def read_rtl_counts(path, count):
    """Lines 'rtl PATTERN COLUMN STALLS WAITS HELD' and one 'rtl PATTERN done' a pattern."""
    counts = {}
    done = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("rtl "):
                continue
            fields = line.split()
            try:
                if len(fields) == 3 and fields[2] == "done":
                    done.add(int(fields[1]))
                elif len(fields) == 6:
                    pattern, column, stalls, waits, held = (int(field) for field in fields[1:])
                    counts[(pattern, column)] = (stalls, waits, held)
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}: cannot parse line {number}: {line.strip()}")
    missing = [pattern for pattern in range(count) if pattern not in done]
    if missing:
        raise ValueError(f"{path}: no result for pattern {missing[0]}")
    return counts


def compare(arguments, settings):
    try:
        patterns = read_patterns(arguments.patterns)
        counts = read_rtl_counts(arguments.compare, len(patterns))
    except (OSError, ValueError) as error:
        print(f"fetch model: FAIL {error}")
        return 1
    differences = 0
    for index, (name, view, stopped) in enumerate(patterns):
        result = simulate(decide_table(view, arguments.samples), stopped, settings)
        if result.errors:
            print(f"fetch model: FAIL internal: {result.errors[0]}")
            return 1
        for column in range(COLUMNS):
            model = (result.stalls[column], result.waits[column], result.held[column])
            rtl = counts.get((index, column))
            if rtl != model:
                differences += 1
                if differences <= 10:
                    print(f"pattern {index} ({name}) column {column}: rtl {rtl}, model {model}")
        print(f"pattern {index} ({name}): model {sum(result.stalls)} stalls {sum(result.waits)} waits "
              f"{sum(result.held)} held, max {max(result.stalls)} a column")
    if differences:
        print(f"fetch model: FAIL {differences} column counts differ from the RTL")
        return 1
    print(f"fetch model: RTL agrees on {len(patterns)} patterns, {len(patterns) * COLUMNS} columns")
    return 0


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--credits", type=int, default=4, help="credits a port, also the top's queue")
    parser.add_argument("--buffer", type=int, default=4, help="response buffer entries a port")
    parser.add_argument("--queue", type=int, default=12, help="partition request queue entries a port")
    parser.add_argument("--grant-delay", type=int, default=0,
                        help="cycles a read waits in the top beyond the first (0 is the four-cycle return)")
    parser.add_argument("--samples", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--bound", type=int, default=0, help="most stalls allowed in a column")
    parser.add_argument("--random", type=int, default=240, help="random planes")
    parser.add_argument("--climbs", type=int, default=4, help="hill climbs")
    parser.add_argument("--rounds", type=int, default=120, help="rounds of each hill climb")
    parser.add_argument("--bases", default="-1,0,1", help="first window words of the structured columns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", help="folder for the bench patterns")
    parser.add_argument("--patterns", help="pattern file for --compare")
    parser.add_argument("--compare", help="per-column counts printed by the RTL bench")
    arguments = parser.parse_args()

    settings = Settings(arguments.credits, arguments.buffer, arguments.queue, arguments.grant_delay)
    if arguments.compare:
        if not arguments.patterns:
            print("fetch model: FAIL --compare needs --patterns")
            return 1
        return compare(arguments, settings)

    print(f"fetch model: {settings.credits} credits, {settings.buffer} buffer entries, "
          f"{settings.queue} queue entries, read returns {4 + settings.grant_delay} cycles after issue, "
          f"SAMPLES={arguments.samples}")
    families = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        # RANDOM
        rng = random.Random(arguments.seed)
        jobs = [(f"random{index}", random_view(rng), random_stops(rng), arguments.samples, settings)
                for index in range(arguments.random)]
        families.append(("random", pool.map(run_job, jobs)))

        # HILL CLIMBING
        jobs = [(arguments.seed * 1000 + index, arguments.rounds, arguments.samples, settings)
                for index in range(arguments.climbs)]
        families.append(("hill-climbed", [item for batch in pool.map(climb_job, jobs) for item in batch]))

        # ONE LIVE RAY IN N ROWS
        bases = [int(value) for value in arguments.bases.split(",")]
        for period in (5, 6, 7, 8):
            jobs = []
            for base in bases:
                for offset in range(64):
                    for phase in range(period):
                        view = structured_view(offset, base, 16 * 16 + 3 * (offset % 5))
                        jobs.append((f"every{period}_o{offset}_w{base}_p{phase}", view,
                                     every_nth(period, phase), arguments.samples, settings))
            families.append((f"one in {period}", pool.map(run_job, jobs)))

        # NO RAY STOPPED
        jobs = [(f"live_o{offset}", structured_view(offset, 0, 16 * 16), [False] * RAYS,
                 arguments.samples, settings) for offset in range(64)]
        families.append(("all live", pool.map(run_job, jobs)))

    failures = []
    max_stalls = 0
    waits = 0
    for family, results in families:
        if not results:
            failures.append(f"{family} has no planes")
            continue
        figures = summary(results)
        name, view, _, result = figures["worst"]
        column = result.stalls.index(max(result.stalls))
        print(f"{family}: {figures['planes']} planes, max {figures['max_stalls']} stalls a column "
              f"({name}, view {view}, column {column}), {figures['waits']} waits "
              f"(at most {figures['plane_waits']} a plane), "
              f"{figures['held']} requests held, at most {figures['plane_stalls']} stalls a plane")
        max_stalls = max(max_stalls, figures["max_stalls"])
        waits += figures["waits"]
        if figures["errors"]:
            failures.append(f"internal: {figures['errors'][0]}")
        if figures["max_stalls"] > arguments.bound:
            failures.append(f"{family} has {figures['max_stalls']} stalls a column in {name}")
        if figures["waits"]:
            item = next(item for item in results if sum(item[3].waits))
            failures.append(f"{family} has {figures['waits']} waits, first in {item[0]} view {item[1]}")
        if figures["held"]:
            item = next(item for item in results if sum(item[3].held))
            failures.append(f"{family} holds back {figures['held']} requests, first in {item[0]} view {item[1]}")

    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        named = {item[0]: item for _, results in families for item in results}
        chosen = [summary(results)["worst"] for _, results in families if results]
        chosen += families[0][1][:16]
        chosen += [item for item in families[1][1] if item is named[item[0]]]
        for period in (5, 6, 7, 8):
            for number, offset in enumerate((0, 17, 38, 63)):
                base = bases[number % len(bases)]
                chosen.append(named[f"every{period}_o{offset}_w{base}_p{number % period}"])
        write_patterns(os.path.join(arguments.out, "patterns.txt"),
                       [(name, view, stopped) for name, view, stopped, _ in chosen])
        print(f"fetch model: {len(chosen)} patterns for the RTL bench in {arguments.out}/patterns.txt")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"fetch model: FAIL max {max_stalls} stalls a column, {waits} waits")
        return 1
    print(f"fetch model: PASS max {max_stalls} stalls a column, 0 waits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
