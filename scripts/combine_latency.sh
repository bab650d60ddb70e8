#!/bin/bash
# Combine latency of harq_top without contention, on RTL in Icarus Verilog.
#   scripts/combine_latency.sh [--cases FILE] [--rate] [--trace] [--replace FILE]...    from the project root
# A case file holds one packet a line: K F E NCB RV NEWTX FIRST SHIFT C_INIT BASE SETTLE BEATS LLRS [ALONE].
# ALONE, if given and not 0, is a beat that is offered 100 cycles after the port accepts the beat
# before it, llr_valid being low in between. The other beats follow at full rate.
# Packets may share words. Each soft value then starts from what the packets before it left.
# --rate times no LLR and reports the port's cycles per beat instead.
# --trace logs every macro write, edge 0 being the acceptance of the packet's first beat.
# A --replace file stands in for the design files that define the same modules.
# Exits non-zero on a latency above 12 cycles, a missing write or any failure to run.
set -euo pipefail

limit=12
work=${OWN_CHECKS_DIR:-build/own_checks}/combine_latency
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

fail() {
  echo "combine_latency: FAIL, $*"
  exit 1
}

case_file=
rate=0
trace=
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --cases) [ $# -ge 2 ] || fail "--cases needs a file"; case_file=$2; shift 2 ;;
    --rate) rate=1; shift ;;
    --trace) trace=+trace; shift ;;
    --replace) [ $# -ge 2 ] || fail "--replace needs a file"; replacements+=("$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ $rate -eq 0 ] || [ -n "$case_file" ] || fail "--rate needs --cases"

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "no $tool"
done
version=$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p' || true)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found ${version:-no version}"
for file in design.json model/harq_model.py tb/combine_latency_tb.sv "$cells" \
            "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $case_file \
            ${replacements[@]+"${replacements[@]}"}; do
  test -r "$file" || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"

# design files, less those that a replacement stands in for
python3 - "$work/files.txt" ${replacements[@]+"${replacements[@]}"} <<'EOF' || fail "no file list from design.json"
import json, re, sys
output, replacements = sys.argv[1], sys.argv[2:]
replaced = set()
for path in replacements:
    replaced |= set(re.findall(r'^\s*module\s+(\w+)', open(path).read(), re.M))
if not replaced and replacements:
    sys.exit("no module in the replacement files")
files = []
for path in json.load(open('design.json'))['files']:
    defined = set(re.findall(r'^\s*module\s+(\w+)', open(path).read(), re.M))
    if not defined & replaced:
        files.append(path)
open(output, 'w').write('\n'.join(files + replacements) + '\n')
EOF

# Default cases, each a packet alone on the block.
# Single beats: a retransmission (every LLR reads, adds and writes back) into
# each lane and bank at scattered rows, and new transmissions with E = NCB
# (overwrite, no clear) cut short after one beat. Each is sent once 100 cycles
# after its launch, when the walk is set up, and once as soon as the port takes
# it, 32 rows further on.
# Short blocks (K = 40 to 200, where dummy positions cut the walk into short
# runs, and K = 512 beside them): a lone first beat and a burst of up to six
# beats at full rate, each 300 cycles after the launch, as a new transmission
# with E = NCB and as a retransmission.
# Wraps: the smallest buffers (K = 40 to 104, F = 0 and 7, NCB from Kpi to
# 3 Kpi, every RV), as a lone first beat and as a burst through two wraps at NCB.
# The reference model gives each LLR's word, soft value and stored value, which
# starts from zero. No two packets share a word.
python3 - "$work/cases.txt" "$case_file" "$rate" "$work/wraps.txt" "$work/second_pass.txt" <<'EOF' || fail "case table not generated"
import sys
sys.path.insert(0, 'model')
from harq_model import CircularBuffer, Descriptor, GoldSequence, descramble, rescale, saturate, word_address

names = ('k', 'f', 'e', 'ncb', 'rv', 'newtx', 'first', 'shift', 'cinit', 'base', 'settle', 'beats', 'llrs', 'alone')
timed = sys.argv[3] == '0'
kpi_of = lambda k: 32 * -(-(k + 4) // 32)
cases = []
if sys.argv[2]:
    for number, line in enumerate(open(sys.argv[2]), 1):
        line = line.split('#')[0].split()
        if not line:
            continue
        if len(line) not in (len(names) - 1, len(names)):
            sys.exit(f"{sys.argv[2]} line {number}: {len(line)} fields, not {len(names) - 1} or {len(names)}")
        cases.append(dict(zip(names, (int(field, 0) for field in line + ['0']))))
else:
    descriptors = []
    sizes = [(40, 0), (1024, 12), (6144, 0), (512, 15)]
    for index in range(16):
        lane, bank = index & 3, index >> 2
        row = (index * 67 + 5) % 1024
        k, f = sizes[index % 4]
        kpi = kpi_of(k)
        ncb = kpi if index % 2 else 3 * kpi
        descriptors.append(dict(k=k, f=f, e=8, ncb=ncb, rv=index % 4, newtx=0, first=1, shift=index % 4,
                                cinit=0x1234567 + index, base=row * 16 + bank * 4 + lane, beats=1, llrs=8))
    for index, (k, f, rv, base, llrs) in enumerate([(40, 0, 0, 0x3fff, 8), (2048, 0, 3, 0x0123, 8),
                                                     (6144, 40, 1, 0x2ffe, 5), (104, 7, 2, 0x1111, 3)]):
        kpi = kpi_of(k)
        descriptors.append(dict(k=k, f=f, e=2 * kpi, ncb=2 * kpi, rv=rv, newtx=1, first=1, shift=1,
                                cinit=0x55aa + index, base=base, beats=1, llrs=llrs))
    for settle, offset in ((100, 0), (0, 0x200)):
        cases += [dict(case, settle=settle, base=(case['base'] + offset) % 16384) for case in descriptors]

    # short blocks, placed below on the first free words from 512 up
    for k in (40, 48, 56, 64, 72, 104, 152, 200, 512):
        kpi = kpi_of(k)
        for index, (ncb, rv) in enumerate(((3 * kpi, 0), (2 * kpi, 2), (kpi, 3))):
            beats = min(6, CircularBuffer(k, 0, ncb, rv).non_null // 8)
            for count in (1, beats):
                for newtx in (1, 0):
                    cases.append(dict(k=k, f=0, e=ncb if newtx else 8 * count, ncb=ncb, rv=rv, newtx=newtx,
                                      first=1, shift=index if newtx else 3 - index,
                                      cinit=0x4c11 + 97 * len(cases), base=None, settle=300, beats=count, llrs=8))

    # wrap at NCB inside a beat
    for k in (40, 48, 64, 104):
        kpi = kpi_of(k)
        for f in (0, 7):
            for ncb in (kpi, kpi + 4, 2 * kpi - 3, 3 * kpi):
                for rv in range(4):
                    walk = CircularBuffer(k, f, ncb, rv)
                    before = sum(1 for position in walk.order if position >= walk.k0)
                    for count in (1, min(64, (before + walk.non_null) // 8 + 2)):
                        for newtx in (1, 0):
                            cases.append(dict(k=k, f=f, e=max(ncb, 8 * count) if newtx else 8 * count, ncb=ncb, rv=rv,
                                              newtx=newtx, first=1, shift=rv % 3, cinit=0x2d5 + 61 * len(cases), base=None,
                                              settle=300, beats=count, llrs=8))

owner = {}
stored = {}
next_base = 512
with open(sys.argv[1], 'w') as table, open(sys.argv[4], 'w') as wraps, open(sys.argv[5], 'w') as passes:
    for number, case in enumerate(cases):
        case.setdefault('alone', 0)
        where = f"case {number} (K {case['k']}, F {case['f']}, NCB {case['ncb']}, RV {case['rv']})"
        if not 1 <= case['beats'] <= 2560 or not 1 <= case['llrs'] <= 8:
            sys.exit(f"{where}: {case['beats']} beats with {case['llrs']} LLRs in the last")
        if not 0 <= case['alone'] < case['beats']:
            sys.exit(f"{where}: beat {case['alone']} to offer alone in {case['beats']} beats")
        count = 8 * (case['beats'] - 1) + case['llrs']
        descriptor = Descriptor(**{name: case[name] or 0 for name in ('k', 'f', 'e', 'ncb', 'rv', 'base')})
        # LAUNCH must refuse a descriptor outside the valid range. Its LLRs are listed all
        # the same, so that a launch that goes through is timed.
        refused = not descriptor.is_valid()
        if count > case['e'] or not 40 <= case['k'] <= 6144 or case['f'] >= case['k'] \
                or not kpi_of(case['k']) <= case['ncb'] <= 3 * kpi_of(case['k']) or (refused and not timed):
            sys.exit(f"{where}: no walk for this descriptor, or more LLRs than E")
        if not case['first']:
            sys.exit(f"{where}: FIRST must be set, so that the sequence starts from C_INIT")
        if case['newtx'] and case['e'] < case['ncb']:
            sys.exit(f"{where}: a new transmission with E < NCB clears its buffer first")
        targets = []
        if timed:
            buffer = CircularBuffer(case['k'], case['f'], case['ncb'], case['rv'])
            walk = buffer.walk(count)
            before = sum(1 for position in buffer.order if position >= buffer.k0) % buffer.non_null
            wrapping = sorted({index // 8 for index in range(count - 1)
                               if (index + 1) % buffer.non_null == before and index % 8 != 7})
            wraps.write(f"{number} {' '.join(map(str, wrapping))}\n")
            second_pass = [buffer.non_null // 8] if count > buffer.non_null else []
            passes.write(f"{number} {' '.join(map(str, second_pass))}\n")
            words = lambda base: {word_address(base, position) for position, _ in walk}
            if case['base'] is None:
                case['base'] = next_base
                while words(case['base']) & owner.keys():
                    case['base'] += 4
                    if case['base'] >= 16384:
                        sys.exit(f"{where}: no free words left")
                next_base = case['base'] + 4 * -(-(max(position for position, _ in walk) // 16 + 1) // 4)
            for word in words(case['base']):
                owner.setdefault(word, number)
            # A walk that wraps hits a soft value again. Each LLR is chosen so that its
            # soft value takes a value that it has not held before in the packet (its
            # stored value included, zero in a word that no packet wrote before), so that
            # only a write holding this update can match it.
            bits = GoldSequence(case['cinit']).bits(count)
            held = {}
            llrs, after = [], []
            for index, (position, first_pass) in enumerate(walk):
                place = (word_address(case['base'], position), position & 15)
                history = held.setdefault(place, [stored.get(place, 0)])
                for attempt in range(63):
                    magnitude = (9 + 5 * index) % 23 + 8 if attempt == 0 else (attempt + 1) // 2
                    llr = magnitude * (-1) ** (index + attempt)
                    value = rescale(descramble(llr, bits[index]), case['shift'])
                    value = value if case['newtx'] and first_pass else saturate(history[-1] + value)
                    if value not in history:
                        break
                else:
                    sys.exit(f"{where}: LLR {index} can give position {position} no value that it has not held")
                history.append(value)
                llrs.append(llr)
                after.append(value)
            # The target of an LLR is its soft value once every LLR of its beat is combined,
            # so a soft value that one beat hits twice is met by the write holding both.
            for index, (position, _) in enumerate(walk):
                beat_end = min(count, index - index % 8 + 8)
                last = max(other for other in range(index, beat_end) if walk[other][0] == position)
                targets.append(f"{llrs[index] & 63} {word_address(case['base'], position)} {position & 15} {after[last] & 15}")
            if not refused:
                stored.update((place, history[-1]) for place, history in held.items())
        elif case['base'] is None:
            sys.exit(f"{where}: no base")
        fields = ' '.join(str(case[name]) for name in names)
        table.write(f"{fields} {2 if refused else int(timed)} {' '.join(targets)}\n")
EOF

# compile and run
# The bench comes first so that its timescale covers the RTL files, which set none.
mapfile -t files < "$work/files.txt"
iverilog -g2012 -DFUNCTIONAL -s combine_latency_tb -o "$work/bench.vvp" \
  tb/combine_latency_tb.sv "${files[@]}" "$cells" \
  "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; fail "compile, see $work/compile.log"; }

status=0
timeout 600 vvp -n "$work/bench.vvp" +cases="$work/cases.txt" $trace > "$work/sim.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "simulation exit $status (124 is the time-out), see $work/sim.log"
grep '^combine_latency_tb: case .*: no write' "$work/sim.log" || true
grep '^combine_latency_tb: FAIL' "$work/sim.log" && fail "bench, see $work/sim.log"

# case lines, the worst by group and the result
[ "$(grep -c '^combine_latency_tb: RESULT' "$work/sim.log")" -eq 1 ] || fail "no single result line in $work/sim.log"
status=0
python3 - "$work/sim.log" "$work/cases.txt" "$limit" "$rate" "$work/wraps.txt" "$work/second_pass.txt" <<'EOF' || status=$?
import re, sys
log, table, limit, rate = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4] == '1'

def broken(message):
    print(f"combine_latency: FAIL, {message}")
    sys.exit(2)

kinds = [int(line.split()[14]) for line in open(table) if line.strip()]
expected = len(kinds)
wrapping, second_pass = {}, {}
for path, beats in ((sys.argv[5], wrapping), (sys.argv[6], second_pass)):
    for line in open(path):
        fields = [int(field) for field in line.split()]
        beats[fields[0]] = fields[1:]
pattern = re.compile(r'combine_latency_tb: case (\d+) K (\d+) F (\d+) E (\d+) NCB (\d+) rv (\d) newtx (\d) base 0x[0-9a-f]{4} '
                     r'settle (\d+) beats (\d+) llrs (\d) alone (\d+) accepted (\d+) steady (\d+) over (\d+)'
                     r'( beat_worst ([0-9,]+) worst (\d+) other (\d+))?$')
refusal = re.compile(r'combine_latency_tb: case (\d+) K (\d+) F (\d+) E (\d+) NCB (\d+) rv (\d) newtx (\d) base 0x[0-9a-f]{4} '
                     r'settle (\d+) beats (\d+) llrs (\d) alone (\d+) refused$')
result = re.compile(r'combine_latency_tb: RESULT cases (\d+) missing (\d+)$')
rows = []
missing = None
for line in open(log):
    line = line.strip()
    if line.startswith('combine_latency_tb: RESULT'):
        match = result.match(line)
        if not match:
            broken(f"unparsed result line: {line}")
        if int(match.group(1)) != expected:
            broken(f"{match.group(1)} of {expected} cases ran")
        missing = int(match.group(2))
        continue
    if not line.startswith('combine_latency_tb: case ') or ': no write' in line:
        continue
    match = refusal.match(line)
    if match:
        number, k, f, e, ncb, rv, newtx = map(int, match.groups()[:7])
        if len(rows) != number or kinds[number] != 2:
            broken(f"case line out of order, or a refusal of a valid descriptor: {line}")
        rows.append(dict(k=k, f=f, e=e, ncb=ncb, rv=rv, newtx=newtx, refused=True))
        continue
    match = pattern.match(line)
    if not match:
        broken(f"unparsed: {line}")
    fields = match.groups()
    number, k, f, e, ncb, rv, newtx, settle, beats, llrs, alone, span, steady, over = map(int, fields[:14])
    if len(rows) != number or (fields[14] is None) != rate:
        broken(f"case line out of order or of the wrong kind: {line}")
    by_beat = [int(value) for value in fields[15].split(',')] if not rate else []
    if not rate and len(by_beat) != beats:
        broken(f"{len(by_beat)} beat figures for {beats} beats: {line}")
    rows.append(dict(k=k, f=f, e=e, ncb=ncb, rv=rv, newtx=newtx, settle=settle, beats=beats, llrs=llrs,
                     alone=alone, span=span, steady=steady, over=over, by_beat=by_beat, refused=False))
if missing is None or len(rows) != expected:
    broken(f"{len(rows)} case lines for {expected} cases")
transmission = lambda row: 'new tx' if row['newtx'] else 'retx'

# rate: cycles per beat with llr_valid held high
if rate:
    for row in rows:
        per_beat = row['steady'] / row['over'] if row['over'] else float('nan')
        print(f"combine_latency: rate K {row['k']} F {row['f']} NCB {row['ncb']} E {row['e']} RV {row['rv']} "
              f"{transmission(row)}: {row['beats']} beats, {per_beat:.2f} cycles per beat over the last "
              f"{row['over']}, {row['span']} cycles from the first to the last")
    print(f"combine_latency: rate of {len(rows)} packets measured, no LLR timed")
    sys.exit(0)

# latency by group
shown = lambda value: 'no write' if value >= 999999 else str(value)
timed_rows = [(number, row) for number, row in enumerate(rows) if not row['refused']]
groups = {}
for number, row in timed_rows:
    packet = 'first beat' if row['beats'] == 1 else 'paused' if row['alone'] else 'burst'
    key = (row['k'], row['f'], row['beats'] > 1, packet, row['settle'], row['newtx'])
    entry = groups.setdefault(key, dict(cases=0, over=0, llrs=0, worst=-1, beats=0, wraps=0, wrap_worst=-1,
                                        passes=0, pass_worst=-1))
    entry['cases'] += 1
    entry['over'] += max(row['by_beat']) > limit
    entry['llrs'] += 8 * (row['beats'] - 1) + row['llrs']
    entry['beats'] = max(entry['beats'], row['beats'])
    entry['worst'] = max(entry['worst'], max(row['by_beat']))
    for index in wrapping.get(number, []):
        entry['wraps'] += 1
        entry['wrap_worst'] = max(entry['wrap_worst'], row['by_beat'][index])
    for index in second_pass.get(number, []):
        entry['passes'] += 1
        entry['pass_worst'] = max(entry['pass_worst'], row['by_beat'][index])
print(f"combine_latency: {'K':>5} {'F':>3}  {'packet':<10} {'beats':>5} {'offered':>8}  {'sent as':<7} {'cases':>5} "
      f"{'LLRs':>6} {'worst':>6} {'over':>5}  {'beats at the wrap':>17} {'worst':>6}  {'second pass':>11} {'worst':>6}")
for (k, f, _, packet, settle, newtx), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], item[0][3], item[0][4], -item[0][5])):
    wrap_worst = shown(entry['wrap_worst']) if entry['wraps'] else '-'
    pass_worst = shown(entry['pass_worst']) if entry['passes'] else '-'
    print(f"combine_latency: {k:>5} {f:>3}  {packet:<10} {entry['beats']:>5} {'+' + str(settle):>8}  "
          f"{'new tx' if newtx else 'retx':<7} {entry['cases']:>5} {entry['llrs']:>6} {shown(entry['worst']):>6} {entry['over']:>5}  "
          f"{entry['wraps']:>17} {wrap_worst:>6}  {entry['passes']:>11} {pass_worst:>6}")

# Beats that start the second pass of a new transmission, where the walk goes back to
# k0 and adds to what the first pass wrote
starts = {}
for number, row in timed_rows:
    for index in second_pass.get(number, []) if row['newtx'] else []:
        entry = starts.setdefault('alone' if row['alone'] == index else 'at full rate', dict(beats=0, over=0, worst=-1))
        entry['beats'] += 1
        entry['over'] += row['by_beat'][index] > limit
        entry['worst'] = max(entry['worst'], row['by_beat'][index])
for offered, entry in sorted(starts.items(), key=lambda item: item[0] == 'alone'):
    print(f"combine_latency: second pass of a new transmission, beat offered {offered}: {entry['beats']} beats, "
          f"{entry['over']} over {limit}, worst {shown(entry['worst'])}")

# descriptors outside the valid range
refused = [row for row in rows if row['refused']]
taken = [(number, row) for number, row in timed_rows if kinds[number] == 2]
if refused:
    print(f"combine_latency: LAUNCH refused {len(refused)} descriptors outside the valid range, as it must: "
          + ', '.join(sorted({f"K {row['k']} F {row['f']} NCB {row['ncb']}" for row in refused})))
for number, row in taken:
    print(f"combine_latency: FAIL, case {number} K {row['k']} F {row['f']} NCB {row['ncb']} RV {row['rv']}: "
          f"LAUNCH took a descriptor outside the valid range")

# cases over the limit
worst = -1
over_cases = 0
wrap_beats = 0
pass_beats = 0
for number, row in timed_rows:
    case_worst = max(row['by_beat'])
    worst = max(worst, case_worst)
    wrap_beats += len(wrapping.get(number, []))
    pass_beats += len(second_pass.get(number, [])) if row['newtx'] else 0
    if case_worst > limit:
        over_cases += 1
        late = [index for index, value in enumerate(row['by_beat']) if value > limit]
        packet = 'first beat' if row['beats'] == 1 else f"{row['beats']}-beat burst"
        if row['alone']:
            packet += f", beat {row['alone']} alone"
        print(f"combine_latency: FAIL, case {number} K {row['k']} F {row['f']} NCB {row['ncb']} RV {row['rv']} "
              f"{transmission(row)}, {packet}: "
              f"{shown(case_worst) + (' cycles' if case_worst < 999999 else '')} (beat {', '.join(str(index) for index in late)} over {limit})")
total = sum(8 * (row['beats'] - 1) + row['llrs'] for _, row in timed_rows)
packets = f"{len(timed_rows)} packet{'s' if len(timed_rows) != 1 else ''}"
if missing:
    print(f"combine_latency: no write seen for {missing} LLRs (limit {limit}) FAIL")
    sys.exit(3)
if worst > limit:
    print(f"combine_latency: {worst} cycles (limit {limit}), {over_cases} of {packets} over FAIL")
    sys.exit(3)
if taken:
    print(f"combine_latency: {worst} cycles (limit {limit}), but LAUNCH took {len(taken)} descriptors outside the valid range FAIL")
    sys.exit(3)
print(f"combine_latency: {worst} cycles (limit {limit}) over {total} LLRs in {packets}, "
      f"{wrap_beats} beats meeting the wrap at NCB, {pass_beats} starting a second pass, {len(refused)} refused PASS")
EOF
case $status in
  0) ;;
  2|3) exit 1 ;;
  *) fail "unreadable case lines in $work/sim.log" ;;
esac
