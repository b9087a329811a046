#!/usr/bin/env python3
"""Scan-flop next state in the graded libraries: a plain scan multiplexer.

Stands in for the part of the RTL comparison that the sign-off command decides differently by the written form of
one function (README, open items: the RTL comparison). For every scan flop cell (SDF*) in each Liberty file given,
the ff group's next_state is evaluated in all eight rows of D, SE and SI and must equal the multiplexer
SE ? SI : D, or its inverse for a cell with only QN, in every row; with SE at 0, as the comparison holds it, the
cell then stores D (or !D) as the plain flop that synthesis mapped. The report gives each cell's written form and
any term of its sum that the function does not need (the consensus term of the kit's form).

Exit status 0 only if at least one scan flop is found in every file and every one of them passes; an expression
that this script cannot parse fails.
"""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<op>[!*+&|^()']))")


def tokens(text):
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot parse {text!r} at {position}")
        out.append(match.group("name") or match.group("op"))
        position = match.end()
    return out


def evaluate(text, values):
    """Liberty Boolean expression: ! and postfix ' negate, * and & are AND (also by juxtaposition), + and | OR,
    ^ XOR."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        if position >= len(items):
            raise ValueError(f"{text!r}: unbalanced parentheses or an operator without operand")
        position += 1
        return items[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise ValueError(f"{text!r} ends early")
        if token == "!":
            take()
            value = not primary()
        elif token == "(":
            take()
            value = expression()
            if take() != ")":
                raise ValueError(f"{text!r}: unbalanced parentheses")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            take()
            if token not in values:
                raise ValueError(f"{text!r}: unknown pin {token}")
            value = values[token]
        else:
            raise ValueError(f"{text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = xor() or value
        return value

    value = expression()
    if position != len(items):
        raise ValueError(f"{text!r}: trailing {items[position]!r}")
    return value


def top_terms(text):
    """The terms of a sum at the outermost level."""
    terms = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth == 0 and char in "+|":
            terms.append(text[start:index].strip())
            start = index + 1
    terms.append(text[start:].strip())
    return terms


def cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        yield name, body


def check(path):
    problems = []
    found = 0
    for name, body in cells(path):
        if not name.startswith("SDF"):
            continue
        found += 1
        states = re.findall(r"next_state\s*:\s*\"([^\"]*)\"", body)
        if len(states) != 1:
            problems.append(f"{name}: {len(states)} next_state attributes, expected one")
            continue
        state = states[0]
        try:
            rows = {}
            for d, se, si in itertools.product((False, True), repeat=3):
                rows[(d, se, si)] = evaluate(state, {"D": d, "SE": se, "SI": si})
        except ValueError as error:
            problems.append(f"{name}: {error}")
            continue
        mux = {key: (key[2] if key[1] else key[0]) for key in rows}
        if rows == mux:
            sense = "SE ? SI : D"
        elif rows == {key: not value for key, value in mux.items()}:
            sense = "!(SE ? SI : D)"
        else:
            problems.append(f"{name}: next_state \"{state}\" is not a scan multiplexer (rows D,SE,SI: "
                            + ", ".join(f"{int(d)}{int(se)}{int(si)}->{int(rows[(d, se, si)])}"
                                        for d, se, si in rows) + ")")
            continue
        terms = top_terms(state)
        redundant = []
        for index, term in enumerate(terms):
            rest = " + ".join(other for position, other in enumerate(terms) if position != index)
            if len(terms) > 1 and all(evaluate(rest, {"D": d, "SE": se, "SI": si}) == rows[(d, se, si)]
                                      for d, se, si in rows):
                redundant.append(term)
        extra = f"; redundant term{'s' if len(redundant) > 1 else ''} {', '.join(redundant)}" if redundant else ""
        print(f"scan_function: {path.name}: {name}: \"{state}\" = {sense} in all 8 rows{extra}")
    if found == 0:
        problems.append(f"{path.name}: no scan flop (SDF*) found")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()
    problems = []
    for path in args.libs:
        if not path.exists():
            problems.append(f"{path}: missing")
            continue
        problems.extend(check(path))
    for problem in problems:
        print(f"scan_function: FAIL {problem}")
    print(f"scan_function: {'FAIL' if problems else 'PASS'} ({len(args.libs)} libraries)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
