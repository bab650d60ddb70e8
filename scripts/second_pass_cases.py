#!/usr/bin/env python3
"""Whole table of beats that start the second pass of a new transmission, as a case file
for scripts/combine_latency.sh --cases (doc/own_checks.rst, Combine latency).

    python3 scripts/second_pass_cases.py > FILE      from the project root
"""
import sys

sys.path.insert(0, 'model')
from harq_model import CircularBuffer, filler_limit

SIZES = (40, 48, 64, 104, 200, 256, 504, 512, 520, 1016, 1024, 1056, 2040, 2048, 3072, 5184, 6144)

print('# K    F   E      NCB    RV NEWTX FIRST SHIFT C_INIT  BASE    SETTLE BEATS LLRS ALONE')
number = 0
for k in SIZES:
    kpi = 32 * -(-(k + 4) // 32)
    for f in (0, filler_limit(k) - 1):
        for ncb in (kpi, 2 * kpi, 3 * kpi):
            for rv in range(4):
                # the beat that holds the first LLR of the second pass, and one beat after it
                beat = CircularBuffer(k, f, ncb, rv).non_null // 8
                beats = min(beat + 2, ncb // 8)
                for alone in (0, beat if beat < beats else 0):
                    print(f'{k:<6} {f:<3} {ncb:<6} {ncb:<6} {rv:<2} 1     1     {rv % 3:<5} {0x7000 + number:#06x}  0x0200  '
                          f'100    {beats:<5} 8    {alone}')
                    number += 1
sys.stdout.flush()
