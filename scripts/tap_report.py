#!/usr/bin/env python3
"""Hand-off report of the bank taps and the hold slack between taps, from the flat timing.

    tap_report.py FLAT_DIR [SPEC]    writes FLAT_DIR/tap_report.rst and fails on any missed target
"""

import os
import re
import sys

# The clock budget is read from the specification's table, so that the report follows it
SPEC = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "spec.rst")
BUDGET_TABLE = ".. list-table:: Clock budget for ``clk``"
BUDGET_ROWS = {"insertion delay": "insertion", "tap arrival spread": "spread", "skew": "skew"}

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BANKS = ["u_bank_{}".format(index) for index in range(8)]
KINDS = ("bank to bank", "spine to bank", "bank to spine")


def kind_of(source, sink):
    if source in BANKS and sink in BANKS:
        return "bank to bank"
    if source == "spine" and sink in BANKS:
        return "spine to bank"
    if source in BANKS and sink == "spine":
        return "bank to spine"
    return None


def clock_budget(spec):
    """Limits in ps from the specification's clock budget table, or None where it can't be read."""
    limits = {}
    with open(spec) as lines:
        text = lines.read()
    at = text.find(BUDGET_TABLE)
    if at < 0:
        return None
    body = []
    for line in text[at:].splitlines()[1:]:
        if line.strip() and not line.startswith(" "):
            break
        body.append(line)
    rows = re.findall(r"^   \* - (.+)\n     - (.+)$", "\n".join(body), re.MULTILINE)
    for figure, limit in rows:
        found = re.match(r"([\d,.]+) ps$", limit.strip())
        if figure.strip() in BUDGET_ROWS and found:
            limits[BUDGET_ROWS[figure.strip()]] = float(found.group(1).replace(",", ""))
    return limits if len(limits) == len(BUDGET_ROWS) else None


def read_session(path):
    session = {"taps": {}, "registers": {}, "hold": {}}
    with open(path) as lines:
        for line in lines:
            figure = line.rstrip("\n").split("\t")
            if figure[0] in ("top_clock", "top_parasitics", "sources", "commit"):
                session[figure[0]] = figure[1]
            elif figure[0] == "tap":
                session["taps"][figure[1]] = (float(figure[2]), float(figure[3]))
            elif figure[0] == "registers":
                session["registers"][figure[1]] = (int(figure[2]), float(figure[3]), float(figure[4]))
            elif figure[0] == "insertion":
                session["insertion"] = (float(figure[1]), figure[2])
            elif figure[0] == "skew":
                session["skew"] = (float(figure[1]), figure[2], figure[3])
            elif figure[0] == "boundary" and figure[3] == "hold":
                session["hold"][(figure[1], figure[2])] = (float(figure[4]), figure[6], figure[7], int(figure[5]))
    return session


def table(title, header, rows, note=""):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), ""] + ([note, ""] if note else []) + [rule,
             " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def ps(value):
    return "{:.1f}".format(value)


def main(arguments):
    if len(arguments) not in (1, 2):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    flat = arguments[0]
    spec = arguments[1] if len(arguments) == 2 else SPEC
    misses = []
    targets = []

    limits = clock_budget(spec) if os.path.exists(spec) else None
    if limits is None:
        print("MISS  no clock budget for clk (insertion delay, tap arrival spread, skew) in {}".format(spec))
        return 1
    SPREAD_LIMIT, INSERTION_LIMIT, SKEW_LIMIT = limits["spread"], limits["insertion"], limits["skew"]

    def judge(name, limit, corner, value, passes, note=""):
        verdict = "ok" if passes else "MISS"
        targets.append((name, "{:.0f} ps".format(limit), corner, ps(value) if value is not None else "none", verdict))
        line = "{:<5} {} at {}: {}{}".format(verdict, name, corner, ps(value) if value is not None else "none",
                                              " ({})".format(note) if note else "")
        print(line)
        if not passes:
            misses.append(line)

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(flat, "{}_{}.tsv".format(mode, corner))
            if os.path.exists(path):
                sessions[(mode, corner)] = read_session(path)
            else:
                line = "MISS  no flat timing of {} at {}".format(mode, corner)
                print(line)
                misses.append(line)

    # Taps, insertion and skew, from the functional sessions
    # Without the top's tree these figures are measured but cannot pass.
    ideal = False
    for corner in CORNERS:
        session = sessions.get(("func", corner))
        if session is None:
            continue
        unbuilt = "" if session.get("top_clock") == "tree" else "the top has no clock tree yet"
        ideal = ideal or bool(unbuilt)

        taps = session["taps"]
        if sorted(taps) != BANKS:
            judge("tap arrival spread", SPREAD_LIMIT, corner, None, False,
                  "taps found: {}".format(" ".join(sorted(taps))))
        else:
            means = [(early + late) / 2 for early, late in taps.values()]
            spread = max(means) - min(means)
            judge("tap arrival spread", SPREAD_LIMIT, corner, spread, spread <= SPREAD_LIMIT and not unbuilt, unbuilt)

        insertion = session.get("insertion")
        if insertion is None:
            judge("insertion", INSERTION_LIMIT, corner, None, False, "not measured")
        else:
            judge("insertion", INSERTION_LIMIT, corner, insertion[0],
                  insertion[0] <= INSERTION_LIMIT and not unbuilt, unbuilt or insertion[1])

        skew = session.get("skew")
        if skew is None:
            judge("skew", SKEW_LIMIT, corner, None, False, "not measured")
        else:
            judge("skew", SKEW_LIMIT, corner, skew[0], skew[0] <= SKEW_LIMIT and not unbuilt,
                  unbuilt or "{} to {}".format(skew[1], skew[2]))

    # Hold between taps and between taps and the spine
    worst = {}
    for (mode, corner), session in sessions.items():
        for (source, sink), path in session["hold"].items():
            kind = kind_of(source, sink)
            if kind is None:
                continue
            key = (kind, mode, corner)
            if key not in worst or path[0] < worst[key][0]:
                worst[key] = path
    for kind in KINDS:
        for mode in MODES:
            for corner in CORNERS:
                if (mode, corner) not in sessions:
                    continue
                path = worst.get((kind, mode, corner))
                if path is None:
                    judge("hold {} ({})".format(kind, mode), 0.0, corner, None, False, "no path found")
                else:
                    judge("hold {} ({})".format(kind, mode), 0.0, corner, path[0], path[0] >= 0,
                          "{} -> {}".format(path[1], path[2]))

    # Report
    first = next(iter(sessions.values()), {})
    lines = ["Clock taps and cross-tap hold", "=============================", ""]
    lines.append("The figures come from the flat timing of the top with its eight banks, at SS and at FF "
                 "with 5% OCV, one corner a session, at commit {}. Parasitics: {}. ASAP7 has one set of "
                 "extraction rules, so SS and FF read the same parasitics. The limits are those of the "
                 "specification's clock budget.".format(first.get("commit", "unknown"), first.get("sources", "")))
    lines.append("")
    if ideal:
        lines.append("These figures are not final. The top has no clock tree yet, so every spine register and "
                     "every bank tap takes the clock edge at time zero with a leaf slew, and only the banks' own "
                     "trees are timed. Tap spread, insertion and skew are not judged until the tree is built. "
                     "A path from the spine into a bank sees the bank's whole insertion as skew against its hold, "
                     "and a path out of a bank sees it in favour of its hold.")
        lines.append("")
    elif first.get("top_parasitics") != "extracted":
        lines.append("These figures are not final. The top is not routed yet, so its wires, the H-tree's "
                     "included, are estimated from the placement.")
        lines.append("")

    lines += table("Targets", ["Figure", "Limit", "Corner", "Value (ps)", "Result"], targets)

    tap_rows = []
    for bank in BANKS:
        row = [bank]
        for corner in CORNERS:
            taps = sessions.get(("func", corner), {}).get("taps", {})
            row += [ps(value) for value in taps[bank]] if bank in taps else ["", ""]
        tap_rows.append(row)
    lines += table("Tap arrivals", ["Tap", "SS early", "SS late", "FF early", "FF late"], tap_rows)

    register_rows = []
    for place in ["spine"] + BANKS:
        row = [place]
        for corner in CORNERS:
            registers = sessions.get(("func", corner), {}).get("registers", {})
            row += [registers[place][0], ps(registers[place][1]), ps(registers[place][2])] \
                if place in registers else ["", "", ""]
        register_rows.append(row)
    lines += table("Register arrivals", ["Place", "SS count", "SS lowest", "SS highest",
                                         "FF count", "FF lowest", "FF highest"], register_rows,
                   "Arrivals are the mean of early and late, in ps. The spine's registers count from the clk "
                   "port, and a bank's from its own tap, so a bank's range is its own insertion.")

    hold_rows = []
    pairs = sorted({pair for session in sessions.values() for pair in session["hold"] if kind_of(*pair)},
                   key=lambda pair: (KINDS.index(kind_of(*pair)), pair))
    for source, sink in pairs:
        for mode in MODES:
            row = [source, sink, mode]
            for corner in CORNERS:
                path = sessions.get((mode, corner), {}).get("hold", {}).get((source, sink))
                row += [ps(path[0]), path[3]] if path else ["", ""]
            hold_rows.append(row)
    lines += table("Hold slack between taps and the spine",
                   ["From", "To", "Mode", "SS (ps)", "SS paths", "FF (ps)", "FF paths"], hold_rows,
                   "The worst hold slack over every path between two places, and the number of endpoints "
                   "that such paths reach.")

    with open(os.path.join(flat, "tap_report.rst"), "w") as report:
        report.write("\n".join(lines))

    if ideal or first.get("top_parasitics") != "extracted":
        print("info  not final: the top's parasitics are estimated from its placement")
    if misses:
        print("Tap report: {} misses".format(len(misses)))
        return 1
    print("Tap report passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
