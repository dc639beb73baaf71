#!/usr/bin/env python3
"""SVF player for the gate-level benches: turns SVF files into TCK-cycle vectors for $fscanf."""

import argparse
import math
import re
import sys

# Records, one a line as four integers "OP A B C":
#   1 TMS TDI TDO    one TCK cycle, TDO 0 or 1 to compare at the rising edge, 2 for none
#   2 COUNT TMS 0    COUNT TCK cycles with TDI 0 and no compare
#   3 LEVEL 0 0      tap_trst_n driven to LEVEL
#   4 LINE IR LENGTH a scan of SVF line LINE starts, IR 16 for SIR, else the IR value or -1 if unknown
#   5 0 0 0          the scan's last shift cycle is done
#   6 0 0 0          the TAP is in Update-DR for the next cycle
#   7 PERIOD 0 0     TCK period in ps, from FREQUENCY
#   8 FILE 0 0       end of SVF file FILE (counted from 1): the bench takes over
RECORD_CYCLE, RECORD_RUN, RECORD_TRST, RECORD_SCAN, RECORD_SCAN_END, RECORD_UPDATE, RECORD_PERIOD, RECORD_PAUSE = \
    range(1, 9)
DONT_CARE = 2
IR_SCAN = 16

# TAP controller, each state with its successors for TMS 0 and 1
NEXT = {
    'RESET': ('IDLE', 'RESET'),
    'IDLE': ('IDLE', 'DRSELECT'),
    'DRSELECT': ('DRCAPTURE', 'IRSELECT'),
    'DRCAPTURE': ('DRSHIFT', 'DREXIT1'),
    'DRSHIFT': ('DRSHIFT', 'DREXIT1'),
    'DREXIT1': ('DRPAUSE', 'DRUPDATE'),
    'DRPAUSE': ('DRPAUSE', 'DREXIT2'),
    'DREXIT2': ('DRSHIFT', 'DRUPDATE'),
    'DRUPDATE': ('IDLE', 'DRSELECT'),
    'IRSELECT': ('IRCAPTURE', 'RESET'),
    'IRCAPTURE': ('IRSHIFT', 'IREXIT1'),
    'IRSHIFT': ('IRSHIFT', 'IREXIT1'),
    'IREXIT1': ('IRPAUSE', 'IRUPDATE'),
    'IRPAUSE': ('IRPAUSE', 'IREXIT2'),
    'IREXIT2': ('IRSHIFT', 'IRUPDATE'),
    'IRUPDATE': ('IDLE', 'DRSELECT'),
}
STABLE = ('RESET', 'IDLE', 'DRPAUSE', 'IRPAUSE')
RUN_TMS = {'RESET': 1, 'IDLE': 0, 'DRPAUSE': 0, 'IRPAUSE': 0}


class SvfError(Exception):
    pass


def tms_path(start, end, stated=False):
    """TMS bits from start to end by the shortest way. A STATE statement resets with five ones
    whatever the state, and goes once round to come back to the pause state it is in."""
    if stated and end == 'RESET':
        return [1] * 5
    if start == end and (not stated or end == 'IDLE'):
        return []
    first = []
    if start == end:
        first = [1]
        start = NEXT[start][1]
    paths = {start: []}
    pending = [start]
    while pending:
        state = pending.pop(0)
        for tms in (0, 1):
            following = NEXT[state][tms]
            if following not in paths:
                paths[following] = paths[state] + [tms]
                pending.append(following)
    return first + paths[end]


def statements(path):
    """SVF statements of a file with the line each starts on, comments removed."""
    text = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = re.split(r'!|//', line, maxsplit=1)[0]
            text.append((number, line))
    found = []
    current = ''
    start = None
    for number, line in text:
        for part in re.split(r'(;)', line):
            if part == ';':
                if not current.strip():
                    raise SvfError(f'{path}:{number}: empty statement')
                found.append((start, current.split('(')[0].split()[0].upper(), current))
                current = ''
                start = None
            elif part.strip():
                if start is None:
                    start = number
                current += ' ' + part
    if current.strip():
        raise SvfError(f'{path}:{start}: statement without a semicolon')
    return found


def hex_value(text, length, where):
    digits = re.sub(r'\s+', '', text)
    if not re.fullmatch(r'[0-9A-Fa-f]+', digits):
        raise SvfError(f'{where}: not a hex string: ({text})')
    word = int(digits, 16)
    if word >> length:
        raise SvfError(f'{where}: ({text}) is wider than {length} bits')
    return word


class Player:
    def __init__(self):
        self.state = None
        self.end_ir = 'IDLE'
        self.end_dr = 'IDLE'
        self.run_state = 'IDLE'
        self.run_end = 'IDLE'
        self.period_ps = None
        self.instruction = -1
        self.shifted_instruction = -1
        self.sticky = {'SIR': {}, 'SDR': {}}
        self.records = []
        self.cycles = 0

    def cycle(self, tms, tdi=0, tdo=DONT_CARE):
        if self.state == 'DRUPDATE':
            self.records.append((RECORD_UPDATE, 0, 0, 0))
        elif self.state == 'IRUPDATE':
            self.instruction = self.shifted_instruction
        elif self.state == 'RESET':
            self.instruction = -1
        self.records.append((RECORD_CYCLE, tms, tdi, tdo))
        self.state = NEXT[self.state][tms]
        self.cycles += 1

    def move(self, end, where, stated=False):
        if self.state is None:
            if end != 'RESET' or not stated:
                raise SvfError(f'{where}: the TAP state is not known before a reset')
            self.state = 'RESET'
        for tms in tms_path(self.state, end, stated):
            self.cycle(tms)
        assert self.state == end

    def run(self, count, tms):
        if count > 0:
            self.records.append((RECORD_RUN, count, tms, 0))
            self.cycles += count

    def statement(self, line, command, text, where):
        words = text.replace('(', ' ( ').replace(')', ' ) ').split()
        arguments = words[1:]
        if command == 'FREQUENCY':
            if len(arguments) != 2 or arguments[1].upper() != 'HZ':
                raise SvfError(f'{where}: FREQUENCY needs a value in HZ')
            hertz = float(arguments[0])
            self.period_ps = round(1e12 / hertz)
            self.records.append((RECORD_PERIOD, self.period_ps, 0, 0))
        elif command == 'TRST':
            mode = ' '.join(arguments).upper()
            if mode not in ('ON', 'OFF', 'Z', 'ABSENT'):
                raise SvfError(f'{where}: TRST {mode}')
            self.records.append((RECORD_TRST, 0 if mode == 'ON' else 1, 0, 0))
            if mode == 'ON':
                self.state = 'RESET'
                self.instruction = -1
        elif command in ('ENDIR', 'ENDDR'):
            if len(arguments) != 1 or arguments[0].upper() not in STABLE:
                raise SvfError(f'{where}: {command} needs a stable state')
            setattr(self, 'end_ir' if command == 'ENDIR' else 'end_dr', arguments[0].upper())
        elif command == 'STATE':
            states = [word.upper() for word in arguments]
            if not states or states[-1] not in STABLE or any(state not in NEXT for state in states):
                raise SvfError(f'{where}: STATE {" ".join(arguments)}')
            for state in states:
                self.move(state, where, stated=True)
        elif command == 'RUNTEST':
            self.runtest(arguments, where)
        elif command in ('SIR', 'SDR'):
            self.scan(line, command, arguments, where)
        elif command in ('HIR', 'HDR', 'TIR', 'TDR'):
            if not arguments or int(arguments[0]) != 0:
                raise SvfError(f'{where}: {command} with header or trailer bits is not supported')
        else:
            raise SvfError(f'{where}: {command} is not supported')

    def runtest(self, arguments, where):
        words = [word.upper() for word in arguments]
        if words and words[0] in STABLE:
            self.run_state = self.run_end = words.pop(0)
        count = 0
        seconds = 0.0
        if len(words) >= 2 and words[1] == 'TCK':
            count = int(words[0])
            words = words[2:]
        elif len(words) >= 2 and words[1] == 'SCK':
            raise SvfError(f'{where}: RUNTEST on SCK is not supported')
        if len(words) >= 2 and words[1] == 'SEC':
            seconds = float(words[0])
            words = words[2:]
        if len(words) >= 3 and words[0] == 'MAXIMUM' and words[2] == 'SEC':
            words = words[3:]
        if len(words) == 2 and words[0] == 'ENDSTATE' and words[1] in STABLE:
            self.run_end = words[1]
            words = []
        if words or (count == 0 and seconds == 0.0):
            raise SvfError(f'{where}: RUNTEST {" ".join(arguments)}')
        if seconds > 0.0:
            if self.period_ps is None:
                raise SvfError(f'{where}: RUNTEST in seconds needs a FREQUENCY before it')
            count = max(count, math.ceil(seconds * 1e12 / self.period_ps - 1e-6))
        self.move(self.run_state, where)
        self.run(count, RUN_TMS[self.run_state])
        self.move(self.run_end, where)

    def scan(self, line, command, arguments, where):
        length = int(arguments[0])
        if length < 1:
            raise SvfError(f'{where}: {command} of length {length}')
        fields = {}
        position = 1
        while position < len(arguments):
            name = arguments[position].upper()
            if name not in ('TDI', 'TDO', 'MASK', 'SMASK') or arguments[position + 1:position + 2] != ['('] or \
                    ')' not in arguments[position:]:
                raise SvfError(f'{where}: cannot read {" ".join(arguments[position:])}')
            closing = arguments.index(')', position)
            fields[name] = hex_value(''.join(arguments[position + 2:closing]), length, where)
            position = closing + 1
        sticky = self.sticky[command]
        if sticky.get('length') != length:
            sticky.clear()
            sticky.update(length=length, MASK=(1 << length) - 1, SMASK=(1 << length) - 1)
        for name in ('TDI', 'MASK', 'SMASK'):
            if name in fields:
                sticky[name] = fields[name]
        if 'TDI' not in sticky:
            raise SvfError(f'{where}: {command} {length} without TDI')
        tdi = sticky['TDI']
        tdo = fields.get('TDO')
        mask = sticky['MASK']
        shift, end = ('IRSHIFT', self.end_ir) if command == 'SIR' else ('DRSHIFT', self.end_dr)
        self.move(shift, where)
        self.records.append((RECORD_SCAN, line, IR_SCAN if command == 'SIR' else self.instruction, length))
        for bit in range(length):
            expected = DONT_CARE
            if tdo is not None and (mask >> bit) & 1:
                expected = (tdo >> bit) & 1
            self.cycle(1 if bit == length - 1 else 0, (tdi >> bit) & 1, expected)
        self.records.append((RECORD_SCAN_END, 0, 0, 0))
        if command == 'SIR':
            self.shifted_instruction = tdi
        self.move(end, where)


parser = argparse.ArgumentParser()
parser.add_argument('svf', nargs='+', help='SVF files, played in order with the TAP state carried over')
parser.add_argument('--output', required=True, help='vector file for the bench')
args = parser.parse_args()

player = Player()
try:
    for index, path in enumerate(args.svf, 1):
        commands = 0
        for line, command, text in statements(path):
            player.statement(line, command, text, f'{path}:{line}')
            commands += 1
        player.records.append((RECORD_PAUSE, index, 0, 0))
        print(f'{path}: {commands} statements, {player.cycles} TCK cycles from the first file on, '
              f'ends in {player.state}')
except (SvfError, ValueError, IndexError) as problem:
    sys.exit(f'svf_vectors: {problem}')
with open(args.output, 'w') as out:
    for record in player.records:
        out.write(' '.join(str(field) for field in record) + '\n')
