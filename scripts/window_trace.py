#!/usr/bin/env python3
"""Prints a trace of the full-stash window property as a table, one row a cycle.

Usage: window_trace.py TRACE.vcd [FIRST_STEP]
"""

import sys

COLUMNS = [
    ("lookup", "lkup_column"),
    ("update", "upd_column"),
    ("op", "upd_op_column"),
    ("rdc", "dec_column"),
    ("token", "bank_chain_in_valid"),
    ("valid", "u_bank.u_queue.valid"),
    ("started", "u_bank.u_queue.started"),
    ("done", "u_bank.u_queue.done"),
    ("held", "u_bank.held_valid"),
    ("slot_req", "u_bank.u_slots.slot_req"),
    ("upd_age", "u_bank.u_slots.update_age"),
    ("dec_age", "u_bank.u_slots.decrement_age"),
    ("chk_age", "u_bank.u_slots.check_age"),
    ("hold", "u_bank.u_slots.hold"),
    ("check", "u_bank.u_release.state"),
    ("followed", "tracked"),
    ("age", "age"),
    ("position", "position"),
]


def read_vcd(path):
    names = {}
    scope = []
    samples = []
    current = {}
    time = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$scope":
                scope.append(words[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                name = ".".join(scope[1:] + [words[4]])
                names.setdefault(words[3], []).append(name)
            elif head.startswith("#"):
                if time is not None:
                    samples.append((time, dict(current)))
                time = int(head[1:])
            elif head[0] in "01xz" and len(words) == 1:
                for name in names.get(head[1:], []):
                    current[name] = head[0]
            elif head[0] == "b" and len(words) == 2:
                for name in names.get(words[1], []):
                    current[name] = head[1:]
    if time is not None:
        samples.append((time, dict(current)))
    return samples, sorted({name for group in names.values() for name in group})


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    samples, known = read_vcd(sys.argv[1])
    first = int(sys.argv[2]) if len(sys.argv) == 3 else 0
    chosen = []
    for title, signal in COLUMNS:
        matches = [name for name in known if name == signal or name.endswith("." + signal)]
        if not matches:
            sys.exit(f"{sys.argv[1]}: no signal {signal}")
        chosen.append((title, min(matches, key=len)))
    # SymbiYosys writes two samples a step (clock high, clock low); keep the first.
    steps = []
    seen = set()
    period = None
    times = sorted({time for time, _ in samples})
    if len(times) > 2:
        period = times[2] - times[0]
    for time, values in samples:
        step = time // period if period else len(steps)
        if step in seen:
            continue
        seen.add(step)
        steps.append((step, values))
    print("step " + " ".join(f"{title:>8}" for title, _ in chosen))
    for step, values in steps:
        if step < first:
            continue
        cells = []
        for _, signal in chosen:
            value = values.get(signal, "-")
            if len(value) > 1 and set(value) <= set("01"):
                value = str(int(value, 2))
            cells.append(f"{value:>8}")
        print(f"{step:4d} " + " ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
