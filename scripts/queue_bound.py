#!/usr/bin/env python3
"""Output queue occupancy and word latency of the strip tile under the 400G envelope."""

import argparse
import collections
import math
import multiprocessing
import sys
import textwrap

LANES = 64
END_COST = 24

# Bucket arithmetic in hundredths of a byte keeps it exact
SCALE = 100

# A 400G line brings 50 wire bytes a nanosecond. The bucket holds the largest
# cost of a word plus one cycle's gain, rounded up to a whole byte.
LINE_BYTES_PER_NS = 50
LARGEST_COST = LANES + END_COST
RELEASED_PERIOD = 943

# Input register to output register with no hold wait and an empty queue
PIPE = 6

PLANNED_DEPTH = 3
DEPTHS = range(2, 6)
LATENCY_LIMIT = 10

KINDS = ("sc0", "sc1", "plain")
KIND_NAMES = {"sc0": "SC=0 MACsec", "sc1": "SC=1 MACsec", "plain": "non-MACsec"}

MIN_LENGTH = 60
EXHAUSTIVE_TOP = 300
SAMPLE_STEP = 16
MAX_LENGTH = 1518

SHORT_FRAMES = 64
LONG_FRAMES = 12
STEADY_FRAMES = 200
STEADY_LONG_FRAMES = 48

VARIANT_RATE = 0.8
VARIANT_LANES = (0, 32)
VARIANT_GAPS = range(1, LANES)
VARIANT_BURSTS = range(1, 9)
VARIANT_IDLES = (0, 2)
OVERLOAD_FRAMES = 1000

MIX_LENGTHS = range(60, 161, 2)
MIX_LANES = (0, 26, 52)

KEPT_CACHE = {}

Envelope = collections.namedtuple("Envelope", "period gain bucket")


def envelope_at(period, bucket=None):
    gain = LINE_BYTES_PER_NS * SCALE * period // 1000
    if bucket is None:
        bucket = -(-(LARGEST_COST * SCALE + gain) // SCALE)
    return Envelope(period, gain, bucket)


class Frame:
    __slots__ = ("kind", "length", "start", "end", "first_word", "end_word",
                 "ranges", "kept_total", "close_word")

    def __init__(self, kind, length, start):
        self.kind = kind
        self.length = length
        self.start = start
        self.end = start + length - 1
        self.first_word = start // LANES
        self.end_word = self.end // LANES
        if kind == "plain":
            self.ranges = ((0, length),)
        else:
            tag = 8 if kind == "sc0" else 16
            self.ranges = ((0, 12), (12 + tag, length - 16))
        self.kept_total = sum(high - low for low, high in self.ranges)
        self.close_word = self.end_word

    def kept(self, word):
        key = (self.kind, self.length, self.start % LANES, word - self.first_word)
        count = KEPT_CACHE.get(key)
        if count is not None:
            return count
        low = max(0, word * LANES - self.start)
        high = min(self.length, (word + 1) * LANES - self.start)
        count = 0
        for range_low, range_high in self.ranges:
            overlap = min(high, range_high) - max(low, range_low)
            if overlap > 0:
                count += overlap
        KEPT_CACHE[key] = count
        return count

    def ethertype_word(self):
        return (self.start + 13) // LANES


def output_words(kind, length):
    return math.ceil(Frame(kind, length, 0).kept_total / LANES)


def line_rate_output(kind, length, gain):
    """Output words a cycle if frames arrive at exactly 400G."""
    return gain / SCALE * output_words(kind, length) / (length + END_COST)


def place_frames(pattern, count, first_lane, gap=0, burst=0):
    frames = []
    if len(pattern) == 1 and pattern[0][1] < LANES and not gap and not burst:
        # One short frame per word at a fixed lane, so that every start lane
        # is reached in steady state and not only the lane the packing forces.
        kind, length = pattern[0]
        for index in range(count):
            frames.append(Frame(kind, length, index * LANES + first_lane))
        return frames

    position = first_lane
    for index in range(count):
        kind, length = pattern[index % len(pattern)]
        if frames and position // LANES == frames[-1].first_word:
            position = (position // LANES + 1) * LANES
        if burst and index and index % burst == 0 and position % LANES:
            position = (position // LANES + 1) * LANES
        lane = position % LANES
        if frames and lane and lane + length <= LANES:
            # A frame may not start and end in a word where another ended,
            # so move it to the earliest lane from which it ends in the next.
            position += LANES + 1 - length - lane
        frames.append(Frame(kind, length, position))
        position += length + gap
    return frames


def simulate(pattern, count, first_lane, envelope, gap=0, burst=0, idle=0, trace=False):
    _, gain, bucket_size = envelope
    frames = place_frames(pattern, count, first_lane, gap, burst)
    word_count = frames[-1].end_word + 1

    # Lane ownership
    older = [None] * word_count
    newer = [None] * word_count
    for frame in frames:
        if newer[frame.first_word] is not None:
            raise AssertionError("two starts in one word")
        newer[frame.first_word] = frame
        for word in range(frame.first_word + 1, frame.end_word + 1):
            if older[word] is not None:
                raise AssertionError("two frames open into one word")
            older[word] = frame

    # Greedy upstream
    cap = bucket_size * SCALE
    bucket = cap
    cycle = 0
    present = [0] * word_count
    cost = [0] * word_count
    bucket_seen = [0] * word_count
    entry = [None] * word_count
    for word in range(word_count):
        frame_old = older[word]
        frame_new = newer[word]
        lanes = 0
        ends = 0
        if frame_old is not None:
            if frame_old.end_word == word:
                lanes += frame_old.end % LANES + 1
                ends += 1
            else:
                lanes += LANES
        if frame_new is not None:
            lanes += min(frame_new.end, word * LANES + LANES - 1) - frame_new.start + 1
            if frame_new.end_word == word:
                ends += 1
        cost[word] = (lanes + END_COST * ends) * SCALE
        if cost[word] > cap:
            raise ValueError(f"a word costing {lanes + END_COST * ends} bytes never fits "
                             f"a {bucket_size}-byte bucket")
        if idle and word and frame_old is None and frame_new is not None:
            for _ in range(idle):
                bucket = min(cap, bucket + gain)
                cycle += 1
        entry[word] = (bucket, cycle)
        while bucket < cost[word]:
            bucket = min(cap, bucket + gain)
            cycle += 1
        present[word] = cycle
        bucket_seen[word] = bucket
        bucket = min(cap, bucket - cost[word] + gain)
        cycle += 1

    # Hold, release and close marks, as the last cycle in stage 2
    register = [cycle + 1 for cycle in present]
    held = [False] * word_count
    splittable = [False] * word_count
    split = [False] * word_count
    split_mark = [False] * word_count
    release = [0] * word_count
    release_old = [0] * word_count
    for word in range(word_count):
        frame_old = older[word]
        frame_new = newer[word]
        open_after = None
        if frame_new is not None and frame_new.end_word > word:
            open_after = frame_new
        elif frame_new is None and frame_old is not None and frame_old.end_word > word:
            open_after = frame_old
        held[word] = open_after is not None and (
            open_after.kind != "plain" or open_after.ethertype_word() > word)
        if not held[word]:
            release[word] = register[word] + 2
        elif word + 1 < word_count:
            release[word] = max(register[word] + 2, register[word + 1] + 1)
        else:
            raise AssertionError("stream ends with a frame open")

        # A held word whose older frame ends in it lets that frame go alone
        # in its first cycle in the hold when the next word is not in stage 1.
        # The newer frame follows with the next word, and from then on the
        # word counts as one without an older frame.
        old_present = frame_old is not None and frame_old.close_word >= word
        splittable[word] = held[word] and old_present and frame_old.end_word == word
        split[word] = splittable[word] and release[word] > register[word] + 2
        release_old[word] = register[word] + 2 if split[word] else release[word]

        # Last-kept-word mark
        if open_after is None or open_after.end_word != word + 1:
            continue
        if open_after.kept(word + 1) > 0 or open_after.kept(word) == 0:
            continue
        if open_after is frame_old or not old_present:
            open_after.close_word = word
        elif split[word]:
            open_after.close_word = word
            split_mark[word] = True

    # Assembler
    fill = 0
    open_frame = None
    completed = [None] * word_count
    older_part = [0] * word_count
    kept_seen = [None] * word_count
    frame_words = {}
    for word in range(word_count):
        frame_old = older[word]
        frame_new = newer[word]
        flags = []
        kept_old = 0
        kept_new = 0
        if frame_old is not None and frame_old.close_word >= word:
            if open_frame is not frame_old:
                raise AssertionError("older frame is not the open output frame")
            kept_old = frame_old.kept(word)
            fill += kept_old
            if fill >= LANES:
                flags.append(False)
                fill -= LANES
            if frame_old.close_word == word:
                if fill > 0:
                    flags.append(True)
                elif flags:
                    flags[-1] = True
                else:
                    raise AssertionError("frame closes with nothing to carry out_eof")
                fill = 0
                open_frame = None
            frame_words[id(frame_old)] = frame_words.get(id(frame_old), 0) + len(flags)
        older_part[word] = len(flags)

        if frame_new is not None:
            if open_frame is not None or fill:
                raise AssertionError("new frame while the residue is in use")
            kept_new = frame_new.kept(word)
            fill = kept_new
            open_frame = frame_new
            if frame_old is None and fill == LANES:
                flags.append(False)
                fill = 0
            if frame_new.close_word == word:
                if frame_old is not None and frame_old.close_word >= word and not split[word]:
                    raise AssertionError("newer frame closed in a word with an older frame")
                if fill > 0:
                    flags.append(True)
                elif len(flags) > older_part[word]:
                    flags[-1] = True
                else:
                    raise AssertionError("frame closes with nothing to carry out_eof")
                fill = 0
                open_frame = None
            frame_words[id(frame_new)] = (frame_words.get(id(frame_new), 0)
                                          + len(flags) - older_part[word])
        completed[word] = flags
        kept_seen[word] = (kept_old, kept_new)

    for frame in frames:
        if frame_words.get(id(frame), 0) != math.ceil(frame.kept_total / LANES):
            raise AssertionError(f"frame at {frame.start} gave the wrong number of words")

    # Queue
    worst = {"behind": 0, "behind_word": None, "latency": 0, "wait": 0}

    def enqueue(count, enter, register_cycle, wait, last_out):
        placed = []
        for _ in range(count):
            out = max(enter, last_out + 1)
            last_out = out
            behind = out - enter
            if behind > worst["behind"]:
                worst["behind"] = behind
                worst["behind_word"] = word
            if out - register_cycle > worst["latency"]:
                worst["latency"] = out - register_cycle
                worst["wait"] = wait
            placed.append((out, behind, out - register_cycle))
        return last_out, placed

    last_out = -1
    last_out_before = [0] * word_count
    placed_all = [None] * word_count
    completions = 0
    for word in range(word_count):
        last_out_before[word] = last_out
        old_words = older_part[word]
        if split[word]:
            completions = max(completions, old_words, len(completed[word]) - old_words)
        else:
            completions = max(completions, len(completed[word]))
        last_out, placed_old = enqueue(old_words, release_old[word] + 4, register[word],
                                       release_old[word] - register[word] - 2, last_out)
        last_out, placed_new = enqueue(len(completed[word]) - old_words, release[word] + 4,
                                       register[word], release[word] - register[word] - 2,
                                       last_out)
        placed_all[word] = placed_old + placed_new

    # The stream may stop after any frame. Its end word then holds no start,
    # costs less and leaves the hold at once, which can pull it and the word
    # before it forward into the queue.
    for word in range(1, word_count):
        frame_old = older[word]
        if frame_old is None or frame_old.end_word != word or newer[word] is None:
            continue
        stop_cost = (frame_old.end % LANES + 1 + END_COST) * SCALE
        bucket, cycle = entry[word]
        while bucket < stop_cost:
            bucket = min(cap, bucket + gain)
            cycle += 1
        stop_register = cycle + 1
        previous = word - 1
        previous_release = release[previous]
        if held[previous]:
            previous_release = max(register[previous] + 2, stop_register + 1)
        old_release = register[previous] + 2 if splittable[previous] else previous_release
        old_words = older_part[previous]
        new_words = len(completed[previous]) - old_words
        stop_words = older_part[word]

        # Without the split the newer frame keeps no mark in the word before,
        # so its last word completes in the end word instead.
        if split_mark[previous] and previous_release == register[previous] + 2:
            new_words -= 1
            stop_words += 1

        last_out, _ = enqueue(old_words, old_release + 4, register[previous],
                              old_release - register[previous] - 2, last_out_before[previous])
        last_out, _ = enqueue(new_words, previous_release + 4, register[previous],
                              previous_release - register[previous] - 2, last_out)
        enqueue(stop_words, stop_register + 6, stop_register, 0, last_out)

    # Output rate over the second half, after the start-up burst
    half = word_count // 2
    words_late = sum(len(completed[word]) for word in range(half + 1, word_count))
    span = max(1, release[-1] - release[half])

    result = {
        "behind": worst["behind"],
        "latency": worst["latency"],
        "wait": worst["wait"],
        "completions": completions,
        "rate": words_late / span,
    }
    if trace:
        rows = []
        for word in range(word_count):
            frame_old = older[word]
            frame_new = newer[word]
            parts = [(release[word], len(completed[word]))]
            if split[word]:
                parts = [(release_old[word], older_part[word]),
                         (release[word], len(completed[word]) - older_part[word])]
            rows.append({
                "word": word,
                "present": present[word],
                "cost": cost[word] // SCALE,
                "bucket": bucket_seen[word] / SCALE,
                "old": None if frame_old is None else kept_seen[word][0],
                "new": None if frame_new is None else kept_seen[word][1],
                "register": register[word],
                "parts": parts,
                "placed": [(out, behind, latency, last)
                           for (out, behind, latency), last in zip(placed_all[word], completed[word])],
            })
        result["trace"] = rows
        result["behind_word"] = worst["behind_word"]
    return result


def merge(worst, result, lane, placement):
    if worst is None:
        worst = dict(result)
        worst["lane"] = lane
        worst["placement"] = placement
        return worst
    if result["behind"] > worst["behind"]:
        worst["behind"] = result["behind"]
        worst["lane"] = lane
        worst["placement"] = placement
    if result["latency"] > worst["latency"]:
        worst["latency"] = result["latency"]
        worst["wait"] = result["wait"]
    worst["completions"] = max(worst["completions"], result["completions"])
    worst["rate"] = max(worst["rate"], result["rate"])
    return worst


def run_case(job):
    pattern, envelope, runs = job
    longest = max(run[1] for run in runs)
    worst = None
    for lane, count, gap, burst, idle in runs:
        result = simulate(pattern, count, lane, envelope, gap, burst, idle)

        # Short runs are dominated by the start-up burst
        if count < longest:
            result["rate"] = 0.0
        worst = merge(worst, result, lane, (gap, burst, idle))
    return pattern, worst


def run_jobs(jobs, processes):
    if processes <= 1:
        return [run_case(job) for job in jobs]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(run_case, jobs, chunksize=4)


def length_list(kind):
    lengths = set(range(MIN_LENGTH, EXHAUSTIVE_TOP + 1))
    lengths.update(range(EXHAUSTIVE_TOP, MAX_LENGTH + 1, SAMPLE_STEP))
    lengths.add(MAX_LENGTH)

    # Both sides of every step in output words per frame
    for length in range(MIN_LENGTH + 1, MAX_LENGTH + 1):
        if output_words(kind, length) != output_words(kind, length - 1):
            lengths.update((length - 1, length))
    return sorted(lengths)


def packed_runs(length, frames):
    short_frames, long_frames, steady_frames, steady_long_frames = frames
    count = short_frames if length <= EXHAUSTIVE_TOP else long_frames
    runs = [(lane, count, 0, 0, 0) for lane in range(LANES)]

    # A run from lane s visits only the lanes s + k * (length % 64), and the
    # bucket's phase at a frame end drifts slowly at some lengths, so each
    # class of lanes also gets one long run to reach the steady pattern.
    # Long frames with many classes get shorter runs to bound the run time.
    classes = LANES if length < LANES else math.gcd(length % LANES, LANES)
    if length > EXHAUSTIVE_TOP:
        steady_frames = min(steady_frames, max(steady_long_frames, steady_frames * 8 // classes))
    if steady_frames > count:
        runs += [(lane, steady_frames, 0, 0, 0) for lane in range(classes)]
    return tuple(runs)


def placements():
    found = [(gap, 0, 0) for gap in VARIANT_GAPS]
    found += [(0, burst, idle) for burst in VARIANT_BURSTS for idle in VARIANT_IDLES]
    return found


def variant_runs(frames):
    steady_frames = frames[2]
    return tuple((lane, steady_frames) + placement
                 for lane in VARIANT_LANES for placement in placements())


def beyond_released(kind, length, envelope):
    """Streams that the released clock cannot carry but this one can."""
    released = envelope_at(RELEASED_PERIOD)
    return (line_rate_output(kind, length, released.gain) > 1
            and line_rate_output(kind, length, envelope.gain) <= 1)


def sweep(envelope, processes, frames, mixes=True):
    jobs = []
    for kind in KINDS:
        for length in length_list(kind):
            jobs.append((((kind, length),), envelope, packed_runs(length, frames)))
    packed_count = len(jobs)

    variants = variant_runs(frames)
    for kind in KINDS:
        for length in length_list(kind):
            if line_rate_output(kind, length, envelope.gain) >= VARIANT_RATE:
                jobs.append((((kind, length),), envelope, variants))
    variant_count = len(jobs) - packed_count

    # Where 400G brings more than one output word a cycle, long runs show
    # whether the envelope lets the queue grow without bound.
    overload = tuple((0, OVERLOAD_FRAMES) + run[2:] for run in variants if run[0] == 0)
    for kind in KINDS:
        for length in length_list(kind):
            if line_rate_output(kind, length, envelope.gain) > 1:
                jobs.append((((kind, length),), envelope, overload))
    overload_count = len(jobs) - packed_count - variant_count

    if mixes:
        mix_runs = tuple((lane, frames[0], 0, 0, 0) for lane in MIX_LANES)
        for first_index, first_kind in enumerate(KINDS):
            for second_kind in KINDS[first_index:]:
                for first_length in MIX_LENGTHS:
                    for second_length in MIX_LENGTHS:
                        if first_kind == second_kind and second_length <= first_length:
                            continue
                        pattern = ((first_kind, first_length), (second_kind, second_length))
                        jobs.append((pattern, envelope, mix_runs))

    # The streams that only a faster clock carries run from every start lane
    # with every placement, and once long from lane 0, one job a start lane.
    steady_frames = frames[2]
    every = [(0, 0, 0)] + placements()
    beyond_start = len(jobs)
    for kind in KINDS:
        for length in length_list(kind):
            if not beyond_released(kind, length, envelope):
                continue
            for lane in range(LANES):
                runs = tuple((lane, steady_frames) + placement for placement in every)
                if lane == 0:
                    runs += tuple((lane, OVERLOAD_FRAMES) + placement for placement in every)
                jobs.append((((kind, length),), envelope, runs))

    results = run_jobs(jobs, processes)
    variant_end = packed_count + variant_count
    overload_end = variant_end + overload_count

    beyond = {}
    for pattern, result in results[beyond_start:]:
        beyond[pattern] = merge(beyond.get(pattern), result, result["lane"], result["placement"])
    return {
        "packed": results[:packed_count],
        "variant": results[packed_count:variant_end],
        "overload": results[variant_end:overload_end],
        "mix": results[overload_end:beyond_start],
        "beyond": list(beyond.items()),
    }


def carried(result):
    return result["behind"] <= max(DEPTHS)


def choose_depth(needed):
    fitting = [depth for depth in DEPTHS if depth >= needed]
    if not fitting:
        return None
    return min(fitting, key=lambda depth: (abs(depth - PLANNED_DEPTH), depth))


def table(header, rows, widths, title=None):
    lines = [".. list-table::" + (f" {title}" if title else ""), "   :header-rows: 1",
             "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    lines.append("")
    return lines


def wrap(lines):
    wrapped = []
    for line in lines:
        if len(line) > 78 and not line.startswith(" "):
            wrapped += textwrap.wrap(line, 78, break_on_hyphens=False)
        else:
            wrapped.append(line)
    return wrapped


def span_text(first, last):
    return str(first) if first == last else f"{first} to {last}"


def placement_text(placement):
    gap, burst, idle = placement
    if gap:
        return f"{gap} idle lane{'s' if gap > 1 else ''} after each frame"
    if burst and idle:
        return f"bursts of {burst} from lane 0, {idle} idle cycles apart"
    if burst:
        return f"bursts of {burst} from lane 0"
    return "back to back"


def pattern_text(pattern):
    return " alternating with ".join(f"{KIND_NAMES[kind]} frames of {length} bytes"
                                     for kind, length in pattern)


def grouped(rows, key):
    """Consecutive lengths of one kind that share key(result)."""
    groups = []
    for (kind, length), result in rows:
        if groups and groups[-1]["kind"] == kind and groups[-1]["key"] == key(result):
            group = groups[-1]
            group["last"] = length
            group["latency"] = max(group["latency"], result["latency"])
            group["wait"] = max(group["wait"], result["wait"])
            continue
        groups.append({"kind": kind, "first": length, "last": length, "key": key(result),
                       "behind": result["behind"], "lane": result["lane"],
                       "latency": result["latency"], "wait": result["wait"]})
    return groups


def sort_key(key):
    return KINDS.index(key[0]), key[1]


def assess(envelope, results):
    packed_rows = [(pattern[0], result) for pattern, result in results["packed"]]
    variant_rows = [(pattern[0], result) for pattern, result in results["variant"]]
    overload_rows = [(pattern[0], result) for pattern, result in results["overload"]]
    beyond_rows = sorted(((pattern[0], result) for pattern, result in results["beyond"]),
                         key=lambda row: sort_key(row[0]))

    uncarried = {key for key, result in packed_rows + variant_rows + overload_rows
                 if not carried(result)}
    uncarried = sorted(uncarried, key=sort_key)
    mix_rows = [(pattern, result) for pattern, result in results["mix"]
                if not any(key in uncarried for key in pattern)]
    uniform = [(key, result) for key, result in packed_rows + variant_rows + beyond_rows
               if key not in uncarried]
    carried_results = [result for _, result in uniform]
    carried_results += [result for _, result in mix_rows if carried(result)]
    needed = max(result["behind"] for result in carried_results)
    every = [result for part in results.values() for _, result in part]

    # The streams that fill the queue to what the depth must give
    fullest = sorted({key for key, result in uniform if result["behind"] == needed}, key=sort_key)
    fullest_mixes = [pattern for pattern, result in mix_rows if result["behind"] == needed]
    return {
        "envelope": envelope,
        "mixes": results["mix"],
        "packed_rows": packed_rows,
        "variant_rows": variant_rows,
        "overload_rows": overload_rows,
        "beyond_rows": beyond_rows,
        "packed_by_length": dict(packed_rows),
        "overload_by_length": dict(overload_rows),
        "uncarried": uncarried,
        "mix_rows": mix_rows,
        "uniform_worst": max(result["behind"] for _, result in uniform),
        "needed": needed,
        "completions": max(result["completions"] for result in every),
        "latency": max(result["latency"] for result in carried_results),
        "fullest": fullest,
        "fullest_mixes": fullest_mixes,
    }


def spans(keys):
    """Runs of consecutive lengths of one kind, as text."""
    groups = []
    for kind, length in keys:
        if groups and groups[-1][0] == kind and groups[-1][2] == length - 1:
            groups[-1][2] = length
        else:
            groups.append([kind, length, length])
    return [f"{KIND_NAMES[kind]} frames of {span_text(first, last)} bytes"
            for kind, first, last in groups]


def join_words(items):
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def write_rst(path, grades, frames, example):
    several = len(grades) > 1
    every_period = "both periods" if len(grades) == 2 else "every period"
    short_frames, long_frames, steady_frames, steady_long_frames = frames

    def at(grade, comma=False):
        if not several:
            return ""
        return f"At {grade['envelope'].period} ps, " if comma else f" at {grade['envelope'].period} ps"

    def title(grade):
        return f"At {grade['envelope'].period} ps" if several else None

    out = [
        ".. Generated by scripts/queue_bound.py from the tile's rules. Edit the script",
        "   and run it again rather than editing this file.",
        "",
        "Output queue sizing",
        "-------------------",
        "",
    ]
    if several:
        buckets = join_words([f"{grade['envelope'].bucket} bytes at {grade['envelope'].period} ps"
                              for grade in grades])
        envelope_text = (
            "envelope, with its bucket of " + buckets + "). The tile's rules count cycles, "
            "so the clock periods differ only in the bucket's gain and size. ")
    else:
        envelope_text = f"envelope, with its {grades[0]['envelope'].bucket}-byte bucket). "
    out.append(
        "The output queue is sized by running the tile's rules cycle by cycle on the "
        "densest streams that the 400G envelope admits (Carvel-SRE interface, 400G "
        + envelope_text +
        "The upstream starts with a full "
        "bucket and sends a word in every cycle in which the bucket holds the word's "
        "cost, which rounds the line rate to whole cycles as the envelope does. Each word "
        "then goes through the hold and release, the keep mask, the close marks (the "
        "last-kept-word rule with its third condition, otherwise the end word) and the "
        "assembler, as Tile pipeline describes them.")
    out.append("")
    out.append(
        "A word that may be released at once leaves the hold stage after its own cycle "
        "there, and any other word in the cycle in which the next valid word is in "
        "stage 1. A waiting word in which a frame ends is released in two parts when "
        "the next valid word is late. The ending frame leaves alone after the word's "
        "first cycle in the hold, with its outcome and the words that it completes, and "
        "the newer frame follows with the next valid word. The held word then has no "
        "older frame, so the last-kept-word rule may mark its newer frame there. This "
        "also holds for a word whose older frame was closed by a mark in the word before.")
    out.append("")
    out.append(
        "Completed words enter the queue four cycles after their part of the word "
        "leaves the hold. Each cycle the head leaves and up to two words enter, so a "
        "word that enters with n words ahead of it is shown n cycles later. The "
        "largest n is the number of entries "
        "that ``FIFO_DEPTH`` must give behind the output register for the queue never "
        f"to drop a word. A word's latency is then {PIPE} + n cycles from the input "
        "register cycle of the word that completed it (the word that holds its last "
        "byte, or the later word that closed it) to the output register, plus any "
        "cycles that it waited in the hold for the next valid word. The envelope makes "
        "the upstream skip cycles, so such waits appear in these runs, although the "
        "latency limit applies only while valid words arrive in every cycle.")
    out.append("")
    out.append(
        "A stream may also stop after any frame. The frame's end word then holds no "
        "start, costs less and is released at once, which can bring it and the word "
        "before it into the queue earlier. The word before may then no longer be split, "
        "and a newer frame that only the split let the rule mark there closes in the "
        "end word instead. Every run also checks this at every frame end.")
    out.append("")

    out += example_section(example, grades[0] if several else None)

    out.append("Frames back to back")
    out.append("~~~~~~~~~~~~~~~~~~~")
    out.append("")
    out.append(
        "Each frame starts in the lane after the previous frame's end. MACsec frames "
        "with SC=0 and SC=1 and ``SL = 0``, and passed non-MACsec frames, were run at "
        f"every length from {MIN_LENGTH} to {EXHAUSTIVE_TOP} bytes, then every "
        f"{SAMPLE_STEP} bytes up to {MAX_LENGTH}, and at both lengths around every step "
        "in the number of output words per frame. Every length was run from each of "
        f"the 64 start lanes of its first frame, for {short_frames} frames up to "
        f"{EXHAUSTIVE_TOP} bytes and {long_frames} frames above. The start lane of "
        "later frames moves by the length modulo 64, and at some lengths the bucket's "
        "level at a frame end drifts slowly from frame to frame, so each class of "
        f"start lanes also had one run of {steady_frames} frames. Above {EXHAUSTIVE_TOP} "
        "bytes, a length with more than eight classes has these runs shortened in "
        f"proportion, to no fewer than {steady_long_frames} frames. A frame shorter than "
        "64 bytes cannot start and end in a word where another frame ended, so such "
        "frames were run one per word at a fixed lane.")
    out.append("")
    out.append(
        ("The tables give" if several else "The table gives") +
        " the lengths that need two or more entries, a start lane at "
        "which the most words wait, and the worst latency in cycles from input "
        "register to output register with the hold wait that it contains. Every "
        f"length not listed needs at most one entry. Above {EXHAUSTIVE_TOP} bytes only "
        "the sampled lengths in each range were run.")
    out.append("")
    for grade in grades:
        body = []
        for group in grouped(grade["packed_rows"], lambda result: result["behind"]):
            if group["behind"] < 2:
                continue
            body.append([KIND_NAMES[group["kind"]], span_text(group["first"], group["last"]),
                         group["behind"], group["lane"], group["latency"], group["wait"]])
        out += table(["frames", "length (bytes)", "entries needed", "start lane",
                      "worst latency", "hold wait"], body, [22, 18, 14, 12, 14, 12], title(grade))
    completions = max(grade["completions"] for grade in grades)
    out.append(
        f"No release from the hold completes more than {completions} output words in "
        + (f"any run at {'either period' if len(grades) == 2 else 'any period'}"
           if several else "any run") +
        ", which agrees with the assembler's rules.")
    out.append("")

    out.append("Idle lanes between frames")
    out.append("~~~~~~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    counts = join_words([f"{len(grade['variant_rows'])} lengths{at(grade)}" for grade in grades])
    out.append(
        "The envelope does not charge idle lanes, so an upstream that leaves a few "
        "lanes idle after a frame, or starts a frame at lane 0 of a fresh word, can "
        "send frames of some lengths closer to the line rate than packing them does. "
        "The queue comes closest to filling where frames at 400G give nearly one "
        "output word a cycle, so every length whose output at exactly 400G is at least "
        f"{VARIANT_RATE} words a cycle ({counts}) was also run with "
        f"1 to {VARIANT_GAPS[-1]} idle lanes after each frame, and in bursts of 1 to "
        f"{VARIANT_BURSTS[-1]} frames that each start at lane 0 of a fresh word with "
        f"{' or '.join(map(str, VARIANT_IDLES))} idle cycles between bursts. These runs "
        f"are {steady_frames} frames long from start lanes "
        f"{' and '.join(map(str, VARIANT_LANES))}. The lengths at which a placement "
        "needs more entries than packing, or makes the queue grow without bound, are "
        "listed below.")
    out.append("")
    for grade in grades:
        body = []
        for (kind, length), result in grade["variant_rows"]:
            packed_behind = grade["packed_by_length"][(kind, length)]["behind"]
            if result["behind"] <= packed_behind and (kind, length) not in grade["uncarried"]:
                continue
            entries = result["behind"]
            if (kind, length) in grade["uncarried"]:
                entries = "grows"
                result = grade["overload_by_length"].get((kind, length), result)
            body.append([KIND_NAMES[kind], length, packed_behind, entries,
                         placement_text(result["placement"])])
        if body:
            out += table(["frames", "length (bytes)", "packed", "idle lanes",
                          "worst placement"], body, [22, 16, 12, 12, 38], title(grade))
        else:
            out.append(f"{at(grade, True)}there are none." if several else "There are none.")
            out.append("")

    out.append("Mixes")
    out.append("~~~~~")
    out.append("")
    if grades[0]["mixes"]:
        mixes = grades[0]["mixes"]
        out.append(
            "Streams that alternate two frames were run for every pair of lengths from "
            f"{MIX_LENGTHS[0]} to {MIX_LENGTHS[-1]} bytes in steps of {MIX_LENGTHS.step}, "
            f"every pairing of the three kinds, back to back for {short_frames} frames "
            f"from start lanes {', '.join(map(str, MIX_LANES[:-1]))} and {MIX_LANES[-1]} "
            f"({len(mixes)} mixes).")
        for grade in grades:
            mix_rows = grade["mix_rows"]
            worst_mix = max(mix_rows, key=lambda item: item[1]["behind"])
            comparison = ("more than" if worst_mix[1]["behind"] > grade["uniform_worst"]
                          else "no more than")
            left_out = len(grade["mixes"]) - len(mix_rows)
            if several:
                sentence = f"{at(grade, True)}"
                if left_out:
                    sentence += ("mixes that contain a length that no depth carries are left "
                                 f"out ({left_out} of them), and the worst of the others")
                else:
                    sentence += "the worst mix"
            else:
                sentence = ("Mixes that contain a length from the next section are left out "
                            f"here ({left_out} of them). The worst of the others")
            out[-1] += (
                f" {sentence}, {pattern_text(worst_mix[0])}, needs {worst_mix[1]['behind']} "
                f"entries, {comparison} the worst uniform stream.")
        out.append("")
        for grade in grades:
            others = [pattern for pattern, result in grade["mix_rows"] if not carried(result)]
            if others:
                out.append(f"These mixes need more than {max(DEPTHS)} entries{at(grade)}:")
                out.append("")
                out += [f"* {pattern_text(pattern)}" for pattern in others]
                out.append("")

    out.append("Streams that no depth carries")
    out.append("~~~~~~~~~~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    for grade in grades:
        uncarried = grade["uncarried"]
        gain = grade["envelope"].gain
        bucket_size = grade["envelope"].bucket
        if not uncarried:
            out.append(f"{at(grade, True)}every stream run is carried by a depth from "
                       f"{min(DEPTHS)} to {max(DEPTHS)}." if several else
                       f"Every stream run is carried by a depth from {min(DEPTHS)} to {max(DEPTHS)}.")
            out.append("")
            continue
        out.append(
            "At these lengths frames at 400G bring more than one output word a cycle"
            f"{at(grade)}, "
            "and a placement with idle lanes lets the envelope reach that rate, so the "
            "queue grows at any depth and frames end in overflow. The table gives the "
            "output at exactly 400G, the placement that filled the queue fastest, and "
            f"the entries waiting after a run of {OVERLOAD_FRAMES} frames with it.")
        out.append("")
        body = []
        for kind, length in uncarried:
            result = grade["overload_by_length"].get((kind, length),
                                                     grade["packed_by_length"][(kind, length)])
            body.append([KIND_NAMES[kind], length, f"{line_rate_output(kind, length, gain):.3f}",
                         placement_text(result["placement"]), result["behind"]])
        out += table(["frames", "length (bytes)", "output words a cycle at 400G",
                      "placement", "entries at the end"], body, [16, 14, 18, 36, 16], title(grade))
        end_word = LANES + END_COST
        if bucket_size - end_word + gain / SCALE < end_word:
            out.append(
                "Packed back to back, these streams stay below the line rate. Nearly "
                f"every input word then holds a frame end and costs {end_word} bytes, "
                f"and a {bucket_size}-byte bucket that has just paid {end_word} holds at "
                f"most {bucket_size - end_word + gain / SCALE:.2f} a cycle later, so two "
                "such words never arrive in consecutive cycles.")
        out.append("")

    released = envelope_at(RELEASED_PERIOD)
    for grade in grades:
        rows = grade["beyond_rows"]
        if not rows:
            continue
        gain = grade["envelope"].gain
        heading = f"{join_words(spans([key for key, _ in rows]))} at {grade['envelope'].period} ps"
        heading = heading[0].upper() + heading[1:]
        rates = [line_rate_output(kind, length, gain) for (kind, length), _ in rows]
        released_rates = [line_rate_output(kind, length, released.gain) for (kind, length), _ in rows]
        out.append(heading)
        out.append("~" * len(heading))
        out.append("")
        out.append(
            f"At {RELEASED_PERIOD} ps frames of these lengths at 400G bring "
            f"{min(released_rates):.3f} to {max(released_rates):.3f} output words a cycle, "
            f"and at {grade['envelope'].period} ps {min(rates):.3f} to {max(rates):.3f}, "
            "which the output can carry. They were run from each of the 64 start lanes "
            "back to back and with every placement above (1 to "
            f"{VARIANT_GAPS[-1]} idle lanes after each frame, bursts of 1 to "
            f"{VARIANT_BURSTS[-1]} with {' or '.join(map(str, VARIANT_IDLES))} idle cycles "
            f"between them), {steady_frames} frames a run, and with each placement for "
            f"{OVERLOAD_FRAMES} frames from lane 0. The table gives the entries that each "
            "length needs, the first start lane and placement that reach them, and the "
            "worst latency with the hold wait that it contains.")
        out.append("")
        body = []
        for ((kind, length), result), rate in zip(rows, rates):
            body.append([KIND_NAMES[kind], length, f"{rate:.3f}", result["behind"],
                         result["lane"], placement_text(result["placement"]),
                         result["latency"], result["wait"]])
        out += table(["frames", "length (bytes)", "output words a cycle at 400G",
                      "entries needed", "start lane", "placement", "worst latency",
                      "hold wait"], body, [12, 10, 14, 12, 10, 22, 10, 10])

    out.append("Choice of depth")
    out.append("~~~~~~~~~~~~~~~")
    out.append("")
    needed = max(grade["needed"] for grade in grades)
    depth = choose_depth(needed)
    if depth is None:
        out.append(f"No depth from {min(DEPTHS)} to {max(DEPTHS)} carries every other stream, "
                   f"since the worst needs {needed} entries.")
    else:
        if depth == needed and depth == PLANNED_DEPTH:
            reason = "which is both the smallest depth that carries them and the planned size"
        elif depth == needed:
            reason = "the smallest depth that carries them"
        else:
            reason = "the planned size"
        if several:
            per_period = join_words(
                [f"at most {grades[0]['needed']} entries behind the output register{at(grades[0])}"]
                + [f"at most {grade['needed']}{at(grade)}" for grade in grades[1:]])
            latencies = join_words([f"{grade['latency']}{at(grade)}" for grade in grades])
            if len({grade["latency"] for grade in grades}) == 1:
                latencies = f"{grades[0]['latency']} at {every_period}"
            out.append(
                f"Every other stream needs {per_period}, "
                f"so ``FIFO_DEPTH`` is {depth}, {reason}. While valid words arrive "
                f"in every cycle the worst latency is then {PIPE} + {needed} = {PIPE + needed} "
                f"cycles from input register to output register, within the limit of "
                f"{LATENCY_LIMIT}. With the hold waits that the envelope's idle cycles add, "
                f"the worst seen in these runs is {latencies}.")
            out.append("")
            for grade in grades:
                streams = spans(grade["fullest"])
                if grade["fullest_mixes"]:
                    streams.append(f"{len(grade['fullest_mixes'])} mixes")
                out.append(
                    f"{at(grade, True)}{grade['needed']} entries are needed only by "
                    f"{join_words(streams)}.")
        else:
            out.append(
                f"Every other stream needs at most {needed} entries behind the output "
                f"register, so ``FIFO_DEPTH`` is {depth}, {reason}. While valid words arrive "
                f"in every cycle the worst latency is then {PIPE} + {needed} = {PIPE + needed} "
                f"cycles from input register to output register, within the limit of "
                f"{LATENCY_LIMIT}. With the hold waits that the envelope's idle cycles add, "
                f"the worst seen in these runs is {grades[0]['latency']}.")
    out.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(wrap(out)).rstrip() + "\n")
    return depth, needed


def example_section(example, grade=None):
    pattern, lane, result = example
    kind, length = pattern[0]
    out = ["Example", "~~~~~~~", ""]
    clock = "" if grade is None else f" at {grade['envelope'].period} ps"
    out.append(
        f"{KIND_NAMES[kind]} frames of {length} bytes, back to back from lane {lane}{clock}, "
        "show the method. Cycles count from the first word on ``in_*``, so the input register "
        "holds a word one cycle after the cycle given. The bucket is given as it stood "
        "when the word was sent. The kept bytes are those of the frame that ends in the "
        "word and of the one that starts in it. A word released in two parts gives "
        "both cycles in the hold column, the ending frame's first. The last column "
        "gives, for each output word completed, the cycle in which it is in the output "
        "register and the number of words ahead of it when it entered the queue.")
    out.append("")
    body = []
    for row in result["trace"][:11]:
        placed = ", ".join(f"{out_cycle} ({behind})" for out_cycle, behind, _, _ in row["placed"])
        leaves = ", ".join(str(cycle) for cycle, _ in row["parts"])
        enters = ", ".join(str(cycle + 4) for cycle, words in row["parts"] if words)
        body.append([row["word"], row["present"], row["cost"], f"{row['bucket']:.2f}",
                     "" if row["old"] is None else row["old"],
                     "" if row["new"] is None else row["new"],
                     leaves, enters, placed or "none"])
    out += table(["word", "cycle", "cost", "bucket", "kept, ending frame", "kept, new frame",
                  "leaves hold", "enters queue", "output cycle (ahead)"], body,
                 [7, 7, 7, 9, 11, 11, 10, 10, 20])
    return out


def print_trace(pattern, lane, envelope, cycles, count, placement):
    result = simulate(pattern, count, lane, envelope, *placement, trace=True)
    print(f"# {pattern_text(pattern)}, first lane {lane}, {envelope.period} ps, "
          f"bucket {envelope.bucket}, {placement_text(placement)}")
    print("# cycles count from the first word on in_*")
    print(f"{'word':>4} {'in':>4} {'cost':>4} {'bucket':>7} {'old':>4} {'new':>4} "
          f"{'reg':>4} {'rel':>5} {'enter':>5}  output words (cycle, ahead, latency, last)")
    for row in result["trace"]:
        if cycles >= 0 and row["present"] > cycles:
            break
        old = "-" if row["old"] is None else row["old"]
        new = "-" if row["new"] is None else row["new"]
        placed = " ".join(f"({out},{behind},{latency},{'L' if last else 'F'})"
                          for out, behind, latency, last in row["placed"])
        leaves = "/".join(str(cycle) for cycle, _ in row["parts"])
        enters = "/".join(str(cycle + 4) for cycle, _ in row["parts"])
        print(f"{row['word']:>4} {row['present']:>4} {row['cost']:>4} {row['bucket']:>7.2f} "
              f"{old:>4} {new:>4} {row['register']:>4} {leaves:>5} {enters:>5}  {placed}")
    print(f"# {count} frames: {result['behind']} words ahead at most (word {result['behind_word']}), "
          f"latency {result['latency']} with {result['wait']} hold wait, "
          f"{result['completions']} completions a cycle at most, "
          f"{result['rate']:.3f} output words a cycle late in the run")


def parse_pattern(text):
    pattern = []
    for item in text.split(","):
        kind, length = item.split(":")
        if kind not in KIND_NAMES:
            raise SystemExit(f"unknown frame kind {kind}")
        pattern.append((kind, int(length)))
    return tuple(pattern)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=int, nargs="+", default=[RELEASED_PERIOD],
                        help="clk_core periods in ps, one section of the RST each")
    parser.add_argument("--bucket", type=int, help="bucket size in bytes at every period")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--rst", help="write the RST section here")
    parser.add_argument("--summary", help="write every case's figures here")
    parser.add_argument("--no-mixes", action="store_true")
    parser.add_argument("--short-frames", type=int, default=SHORT_FRAMES)
    parser.add_argument("--long-frames", type=int, default=LONG_FRAMES)
    parser.add_argument("--steady-frames", type=int, default=STEADY_FRAMES)
    parser.add_argument("--steady-long-frames", type=int, default=STEADY_LONG_FRAMES)
    parser.add_argument("--trace", help="trace one stream, for example sc0:89 or plain:72,sc1:100")
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--gap", type=int, default=0)
    parser.add_argument("--burst", type=int, default=0)
    parser.add_argument("--idle", type=int, default=0)
    parser.add_argument("--cycles", type=int, default=10, help="-1 for the whole trace")
    parser.add_argument("--frames", type=int, default=200, help="frames in a traced stream")
    args = parser.parse_args()
    envelopes = [envelope_at(period, args.bucket) for period in args.period]

    try:
        if args.trace:
            print_trace(parse_pattern(args.trace), args.lane, envelopes[0], args.cycles,
                        args.frames, (args.gap, args.burst, args.idle))
            return 0
        frames = (args.short_frames, args.long_frames, args.steady_frames, args.steady_long_frames)
        grades = [(envelope, sweep(envelope, args.processes, frames, not args.no_mixes))
                  for envelope in envelopes]
    except ValueError as error:
        print(f"FAIL: envelope not feasible, {error}", file=sys.stderr)
        return 1

    for envelope, results in grades:
        completions = max(result["completions"] for part in results.values() for _, result in part)
        if completions > 2:
            print(f"FAIL: {completions} words complete in one cycle at {envelope.period} ps",
                  file=sys.stderr)
            return 1

    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("period set pattern behind lane placement latency wait completions rate\n")
            for envelope, results in grades:
                for name, part in results.items():
                    for pattern, result in part:
                        placement = "/".join(map(str, result["placement"]))
                        handle.write(f"{envelope.period} {name} "
                                     f"{'+'.join(f'{kind}:{length}' for kind, length in pattern)} "
                                     f"{result['behind']} {result['lane']} {placement} "
                                     f"{result['latency']} {result['wait']} {result['completions']} "
                                     f"{result['rate']:.4f}\n")

    if args.rst:
        assessed = [assess(envelope, results) for envelope, results in grades]
        example_pattern = (("sc0", 89),)
        example = (example_pattern, 0,
                   simulate(example_pattern, 20, 0, envelopes[0], trace=True))
        depth, needed = write_rst(args.rst, assessed, frames, example)
        for grade in assessed:
            uncarried = " ".join(f"{kind}:{length}" for kind, length in grade["uncarried"])
            print(f"{grade['envelope'].period} ps, bucket {grade['envelope'].bucket}: "
                  f"{grade['needed']} entries needed, not carried: {uncarried or 'none'}")
        print(f"FIFO_DEPTH {depth}, {needed} entries needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
