#!/usr/bin/env python3
"""Internal power of the SRAM macros from the accesses counted edge by edge in a VCD"""

import argparse
import json
import re
from itertools import product

PORTS = {
    False: ("A_CLK", "A_MEN", "A_WEN", "A_REN"),
    True: ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
}


def clock_energies(liberty, clock):
    """Rise and fall energy in pJ of pin `clock` for each (MEN, WEN, REN) state"""
    text = open(liberty).read()
    start = re.search(rf"\bpin\s*\(\s*{clock}\s*\)", text).end()
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
    block = text[start:position]
    energies = {state: [0.0, 0.0] for state in product((0, 1), repeat=3)}
    group = r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*' \
            r'rise_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)\s*;\s*\}\s*' \
            r'fall_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)'
    for when, rise, fall in re.findall(group, block):
        expression = when.replace("A_BIST_", "A_").replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in energies:
            names = dict(zip(("A_MEN", "A_WEN", "A_REN"), state))
            if eval(expression, {"__builtins__": {}}, names):
                energies[state] = [float(rise), float(fall)]
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("scope", help="netlist scope in the VCD, levels separated by /")
    parser.add_argument("liberty", nargs="+", help="Liberty file of each macro master")
    args = parser.parse_args()

    # Masters told apart by their address width
    energy = {}
    masters = {}
    for liberty in args.liberty:
        text = open(liberty).read()
        master = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        masters[int(re.search(r"address_width\s*:\s*(\d+)", text).group(1))] = master
        for bist, (clock, *_) in PORTS.items():
            energy[master, bist] = clock_energies(liberty, clock)

    # Codes of every macro pin that matters
    scope = args.scope.split("/")
    wanted = {pin for port in PORTS.values() for pin in port} | {"A_BIST_EN"}
    pins = {}
    instances = {}
    stack = []
    vcd = open(args.vcd)
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            unit = {"1ps": 1e-12, "10ps": 1e-11, "100ps": 1e-10, "1ns": 1e-9}[words[1]]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and len(stack) == len(scope) + 1 and stack[:-1] == scope:
            if words[4] in wanted:
                pins.setdefault(words[3], []).append((stack[-1], words[4]))
            if words[4] == "A_ADDR":
                instances[stack[-1]] = masters.get(int(words[2]))
        elif words[0] == "$enddefinitions":
            break
    instances = {name: master for name, master in instances.items()
                 if any(name == inst and pin == "A_BIST_CLK" for refs in pins.values() for inst, pin in refs)}
    if not instances or None in instances.values():
        raise SystemExit(f"macro_access_power: macros of {args.liberty} not found under {args.scope} in {args.vcd}")
    pins = {code: [(inst, pin) for inst, pin in refs if inst in instances] for code, refs in pins.items()}
    pins = {code: refs for code, refs in pins.items() if refs}

    # OpenSTA weighs each state of a macro's clock pin by the product of the enables' static
    # probabilities, which understates a bank several times over because its A_REN follows its
    # A_MEN. Every clock edge is charged here by the state it samples, which is the state before
    # its time step, on the port that A_BIST_EN selects.
    value = {code: "x" for code in pins}
    changes = {}
    counts = {name: {} for name in instances}
    joules = {name: 0.0 for name in instances}
    start = end = None

    def settle():
        for code, new in changes.items():
            for instance, pin in pins[code]:
                if pin not in ("A_CLK", "A_BIST_CLK") or value[code] == new or value[code] == "x":
                    continue
                current = {pin_name: value[c] for c, refs in pins.items() for inst, pin_name in refs
                           if inst == instance}
                bist = current.get("A_BIST_EN") == "1"
                clock, *enables = PORTS[bist]
                if pin != clock:
                    continue
                state = tuple(1 if current.get(name) == "1" else 0 for name in enables)
                rise, fall = energy[instances[instance], bist][state]
                if new == "1":
                    joules[instance] += rise * 1e-12
                    key = " ".join(label for label, on in zip(("men", "wen", "ren"), state) if on) or "idle"
                    key = ("bist " if bist else "") + key
                    counts[instance][key] = counts[instance].get(key, 0) + 1
                else:
                    joules[instance] += fall * 1e-12
        for code, new in changes.items():
            value[code] = new
        changes.clear()

    for line in vcd:
        head = line[0]
        if head == "#":
            settle()
            end = int(line[1:])
            if start is None:
                start = end
        elif head in "01xz":
            code = line[1:].strip()
            if code in pins:
                changes[code] = head
    settle()

    duration = (end - start) * unit
    result = {
        "duration_s": duration,
        "total_w": sum(joules.values()) / duration,
        "instances": {name: {"master": instances[name], "power_w": joules[name] / duration, "edges": counts[name]} for name in instances},
    }
    print(json.dumps(result))


if __name__ == "__main__":
    main()
