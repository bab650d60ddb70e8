#!/usr/bin/env python3
"""Read-out rate of every LTE block size at every placement that the bench tried.

Usage: readout_table.py [-o RECORD] BENCH_LOG...

Each BENCH_LOG is the output of harq_extra_tb +test=readout_rate_all, which prints a RATE
line for every measured read-out. Figures of several logs (other seeds) are merged. The
summary and table go to stdout, or between the marker comments of RECORD with -o, and the
summary also to stderr. The exit status is 1 when a size breaks the bound at any
placement, or a figure is missing.
"""

import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import harq_model as model  # noqa: E402

# rate bound: 720 cycles for the 649 beats of K = 5,184
BOUND_CYCLES = 720
BOUND_BEATS = 649

BEGIN_MARK = ".. begin table (scripts/readout_table.py)"
END_MARK = ".. end table (scripts/readout_table.py)"


def block_sizes():
    """TS 36.212 table 5.1.3-3: 40 to 512 by 8, to 1,024 by 16, to 2,048 by 32, to 6,144 by 64."""
    sizes = list(range(40, 513, 8))
    sizes += list(range(528, 1025, 16))
    sizes += list(range(1056, 2049, 32))
    sizes += list(range(2112, 6145, 64))
    return sizes


def lane_now(address):
    return address & 3


def lane_sum(address):
    return (address + (address >> 2) + (address >> 4)) & 3


def lane_xor(address):
    return (address ^ (address >> 2) ^ (address >> 4)) & 3


RATE_LINE = re.compile(r"^RATE K (\d+) BASE (\d+) class (\d+) pass (\d+) beats (\d+) "
                       r"after_first (\d+) cycles (\d+) lead (.*)$")


def bench_reads(paths):
    """Every measured read-out of the logs, per K, as dicts of the RATE line's fields."""
    reads = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                match = RATE_LINE.match(line.rstrip("\n"))
                if not match:
                    continue
                k, base, placement, sweep, beats, after_first, cycles = map(int, match.groups()[:7])
                reads.setdefault(k, []).append({"base": base, "class": placement, "pass": sweep, "beats": beats,
                                                "after_first": after_first, "cycles": cycles,
                                                "lead": match.group(8), "log": path})
    return reads


def beat_words(k, base):
    """Per beat, the (entry, word address, row) of every value that its triples read.

    The words come from the model's natural-order positions. Entries are numbered as in
    the read-out cache: column c for systematic, 32 + c for parity, where parity entry c
    holds parity 1 of column c and parity 2 of column c + 1.
    """
    ncb = 3 * 32 * model.ceil_div(k + 4, 32)
    buffer = model.CircularBuffer(k, 0, ncb)
    beats = []
    for first in range(0, buffer.d, 8):
        needs = []
        for n in range(first, min(first + 8, buffer.d)):
            y = n + buffer.dummies
            column = y & 31
            sys_pos, par1_pos, par2_pos = buffer.natural_positions(n)
            needs.append((column, model.word_address(base, sys_pos), y >> 5))
            needs.append((32 + column, model.word_address(base, par1_pos), y >> 5))
            needs.append((32 + ((column - 1) & 31), model.word_address(base, par2_pos), (y - 1) >> 5))
        beats.append(needs)
    return beats, buffer.rows


def word_sequences(beats):
    """Each entry's words in order as [word, first beat, last beat, row of first use]."""
    sequences = {}
    for index, needs in enumerate(beats):
        for entry, word, row in needs:
            chain = sequences.setdefault(entry, [])
            if chain and chain[-1][0] == word:
                chain[-1][2] = index
            else:
                chain.append([word, index, index, row])
    return sequences


def analytic_counts(beats, lane_of):
    """Reads a beat starts on average (one per entry that takes a new word), lanes they touch
    on average, and the most reads that one lane serves in one interleaver row (four beats)."""
    held = {}
    reads = 0
    lanes_touched = 0
    window = deque()
    worst_row = 0
    for needs in beats:
        fresh = set()
        for entry, word, _ in needs:
            if held.get(entry) != word:
                held[entry] = word
                fresh.add((entry, word))
        reads += len(fresh)
        lanes = [0, 0, 0, 0]
        for _, word in fresh:
            lanes[lane_of(word)] += 1
        lanes_touched += sum(1 for count in lanes if count)
        window.append(lanes)
        if len(window) > 4:
            window.popleft()
        worst_row = max(worst_row, max(sum(beat[lane] for beat in window) for lane in range(4)))
    return reads / len(beats), lanes_touched / len(beats), worst_row


def estimate_cycles(beats, rows, lane_of, slots=2, pool="pair"):
    """Cycles from the first beat to the last in a cycle model of the read-out's word fetch.

    The model follows readout_fetch and readout_cache: a row walker holding the current and
    the next row, four issue ports (column mod 4) that take words strictly in row and
    column order and wait at an entry that still has a word on its way, a pick stage with
    one spare and an address stage per port, one push per lane a cycle into a staging slot
    (two per lane and port), one read per lane a cycle with the word in its slot six cycles
    after the request leaves the queue, one move bus per port in allocation order into an
    entry that is empty or retired, retire one cycle after the beat, and the decoder always
    ready.
    """
    sequences = word_sequences(beats)
    marks = [[] for _ in range(rows)]
    for entry, chain in sequences.items():
        for position, (_, _, _, row) in enumerate(chain):
            marks[row].append((entry, position))
    # scan order of a port: column, then systematic before parity
    for row in range(rows):
        marks[row].sort(key=lambda item: ((item[0] & 31), item[0] >> 5))

    cur = {entry: None for entry in sequences}
    busy = set()
    retire = set()
    used = {(lane, port): 0 for lane in range(4) for port in range(4)}
    move_order = [deque() for _ in range(4)]
    a_stage = [None] * 4
    spare = [None] * 4
    b_stage = [None] * 4
    in_flight = deque()
    rotation = 0

    walker_row = -1
    current = []
    ahead = list(marks[0])
    beat = 0
    first_cycle = None
    last_cycle = None
    cycle = 0
    while beat < len(beats):
        # moves from staging into entries
        copies = []
        for port in range(4):
            if move_order[port]:
                slot = move_order[port][0]
                entry = slot["entry"]
                if slot["full"] is not None and slot["full"] <= cycle and (cur[entry] is None or entry in retire):
                    copies.append(port)

        # beat
        load = True
        for entry, word, _ in beats[beat]:
            if cur[entry] is None:
                load = False
                break
            if sequences[entry][cur[entry]][0] != word:
                raise RuntimeError("entry %d holds another word at beat %d" % (entry, beat))
        retire_next = set()
        if load:
            for entry, _, _ in beats[beat]:
                if sequences[entry][cur[entry]][2] == beat:
                    retire_next.add(entry)

        # picks
        takes = [None] * 4
        for port in range(4):
            for item in current + ahead:
                if item[0] & 3 != port:
                    continue
                if spare[port] is None and item[0] not in busy:
                    takes[port] = item
                break

        # pushes, one per lane, ports in turn
        push = [False] * 4
        for lane in range(4):
            for step in range(4):
                port = (rotation + step) % 4
                item = b_stage[port]
                if item is not None and not push[port] and item["lane"] == lane and room(used, lane, port, slots, pool):
                    push[port] = True
                    break

        # edge
        for entry in retire:
            cur[entry] = None
        for port in copies:
            slot = move_order[port].popleft()
            used[(slot["lane"], port)] -= 1
            cur[slot["entry"]] = slot["position"]
            busy.discard(slot["entry"])
        retire = retire_next
        if load:
            if first_cycle is None:
                first_cycle = cycle
            last_cycle = cycle
            beat += 1
        for port in range(4):
            a_move = a_stage[port] is not None and (b_stage[port] is None or push[port])
            if push[port]:
                item = b_stage[port]
                slot = {"entry": item["entry"], "position": item["position"], "lane": item["lane"],
                        "full": cycle + 1 + 6}
                used[(item["lane"], port)] += 1
                move_order[port].append(slot)
                b_stage[port] = None
            if a_move:
                b_stage[port] = a_stage[port]
                a_stage[port] = None
            if a_stage[port] is None and spare[port] is not None:
                a_stage[port] = spare[port]
                spare[port] = None
            if takes[port] is not None:
                entry, position = takes[port]
                record = {"entry": entry, "position": position,
                          "lane": lane_of(sequences[entry][position][0])}
                busy.add(entry)
                if a_stage[port] is None:
                    a_stage[port] = record
                else:
                    spare[port] = record
                if takes[port] in current:
                    current.remove(takes[port])
                else:
                    ahead.remove(takes[port])
        if not current and walker_row < rows - 1:
            walker_row += 1
            current = ahead
            ahead = list(marks[walker_row + 1]) if walker_row + 1 < rows else []
        rotation = (rotation + 1) % 4
        cycle += 1
        if cycle > 100 * len(beats) + 1000:
            raise RuntimeError("cycle model stalls at beat %d" % beat)
    return last_cycle - first_cycle


def room(used, lane, port, slots, pool):
    """Whether a staging slot is free for a word of this lane and port."""
    if pool == "pair":
        return used[(lane, port)] < slots
    if pool == "lane":
        return sum(used[(lane, other)] for other in range(4)) < 4 * slots
    return sum(used[(other, port)] for other in range(4)) < 4 * slots


def bound(beats):
    return beats * BOUND_CYCLES // BOUND_BEATS


def met(after_first, beats):
    return after_first * BOUND_BEATS <= beats * BOUND_CYCLES


HEADER = ["K", "R", "beats", "worst", "best", "a beat", "bound", "result", "over at", "worst BASE",
          "reads", "lanes", "lane row"]


def rst_table(rows):
    cells = [HEADER] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(HEADER, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def figures_of(k, reads):
    """Worst and best cycles after the first beat over every read-out of K, and the worst per placement class."""
    worst = max(reads, key=lambda read: read["after_first"])
    best = min(read["after_first"] for read in reads)
    by_class = {}
    for read in reads:
        key = (read["log"], read["class"])
        by_class[key] = max(by_class.get(key, 0), read["after_first"])
    return worst, best, by_class


def main():
    arguments = sys.argv[1:]
    record = None
    if arguments[:1] == ["-o"]:
        if len(arguments) < 2:
            print(__doc__, file=sys.stderr)
            return 2
        record = arguments[1]
        arguments = arguments[2:]
    if not arguments:
        print(__doc__, file=sys.stderr)
        return 2
    reads = bench_reads(arguments)
    sizes = block_sizes()
    missing = [k for k in sizes if k not in reads]
    if missing:
        print("no bench figures for K = %s" % ", ".join(map(str, missing)), file=sys.stderr)
        return 1

    rows = []
    failing = []
    class_over = {}
    models = {"now": [], "sum": [], "xor": [], "port": []}
    placements = set()
    for k in sizes:
        worst, best, by_class = figures_of(k, reads[k])
        beats, interleaver_rows = beat_words(k, worst["base"])
        if any(read["beats"] != len(beats) for read in reads[k]):
            print("K = %d: a read-out in the bench without the %d beats of the model" % (k, len(beats)),
                  file=sys.stderr)
            return 1
        over_at = 0
        for key, after_first in by_class.items():
            placements.add(key)
            class_over.setdefault(key, 0)
            if not met(after_first, len(beats)):
                class_over[key] += 1
                over_at += 1
        passed = met(worst["after_first"], len(beats))
        if not passed:
            failing.append(k)
        reads_per_beat, lanes, lane_row = analytic_counts(beats, lane_now)
        for name, lane_of, pool in (("now", lane_now, "pair"), ("sum", lane_sum, "pair"), ("xor", lane_xor, "pair"),
                                    ("port", lane_now, "port")):
            cycles = estimate_cycles(beats, interleaver_rows, lane_of, pool=pool)
            models[name].append((not met(cycles, len(beats)), cycles / len(beats), k, cycles))
        rows.append([k, interleaver_rows, len(beats), worst["after_first"], best,
                     "%.2f" % (worst["after_first"] / len(beats)), bound(len(beats)), "pass" if passed else "fail",
                     "%d of %d" % (over_at, len(by_class)), worst["base"], "%.2f" % reads_per_beat, "%.2f" % lanes,
                     lane_row])

    count = sum(len(reads[k]) for k in sizes)
    logs = len(arguments)
    worst_row = max(rows, key=lambda row: (row[3] / row[2], row[3]))
    best_of_worst = min(reads[worst_row[0]], key=lambda read: read["after_first"])
    fewest = min(class_over.values())
    most = max(class_over.values())
    at = {row[0]: row for row in rows}
    below = [k for k in failing if k < 1024]
    summary = [
        "Generated by scripts/readout_table.py from %d log%s of harq_extra_tb +test=readout_rate_all, "
        "%d measured read-outs at %d placements of each size." % (logs, "" if logs == 1 else "s", count,
                                                                  len(placements) // logs),
        "",
        "Sizes over the bound at one placement or more: %d of %d (%d of the %d below K = 1,024, %d from 1,024 up). "
        "At a single placement class: %d to %d." % (len(failing), len(sizes), len(below),
                                                    sum(1 for k in sizes if k < 1024), len(failing) - len(below),
                                                    fewest, most),
        "Worst size: K = {:,}, %d beats, %d to %d cycles after the first beat, at most %.2f cycles a beat "
        "(bound %d).".format(worst_row[0]) % (worst_row[2], best_of_worst["after_first"], worst_row[3],
                         worst_row[3] / worst_row[2], worst_row[6]),
    ]
    for k in (1024, 2016, 5184, 6144):
        row = at[k]
        summary.append("K = {:,}: %d to %d cycles after the first beat for %d beats, bound %d, %s.".format(k) %
                       (row[4], row[3], row[2], row[6], row[7]))
    text = "\n".join(summary) + "\n\n" + rst_table(rows)
    for line in summary:
        if line:
            print(line, file=sys.stderr)
    # the cycle model of the word fetch at each size's worst BASE, for the design review's estimates
    names = {"now": "model, two slots a lane and port", "sum": "model, lane = A[1:0] + A[3:2] + A[5:4]",
             "xor": "model, lane = A[1:0] ^ A[3:2] ^ A[5:4]", "port": "model, staging shared by the lanes of a port"}
    for name, results in models.items():
        worst_result = max(results, key=lambda result: result[1])
        cycles_at = {result[2]: result[3] for result in results}
        print("%s: %d over, worst K = %d at %.2f, K = 2,016 %d, 5,184 %d, 6,144 %d cycles" %
              (names[name], sum(1 for result in results if result[0]), worst_result[2], worst_result[1],
               cycles_at[2016], cycles_at[5184], cycles_at[6144]), file=sys.stderr)

    if record:
        with open(record) as handle:
            original = handle.read()
        if BEGIN_MARK not in original or END_MARK not in original:
            print("%s has no table markers" % record, file=sys.stderr)
            return 1
        head = original[:original.index(BEGIN_MARK) + len(BEGIN_MARK)]
        tail = original[original.index(END_MARK):]
        with open(record, "w") as handle:
            handle.write(head + "\n\n" + text + "\n" + tail)
    else:
        sys.stdout.write(text)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
