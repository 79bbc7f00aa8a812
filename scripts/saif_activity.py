#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Turn the nets of one scope of a SAIF file into a table of toggle densities and duties.")
parser.add_argument("saif")
parser.add_argument("--scope", required=True, help="instance path, divided by '/' (vqe_tb/dut)")
parser.add_argument("--window-ns", nargs=2, type=float, metavar=("START", "END"),
                    help="the window that the file must cover")
parser.add_argument("--tolerance-ns", type=float, default=0.0,
                    help="how much earlier than the window the file may end")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}

# TOKENS
# Parentheses, quoted strings and names; a backslash keeps the next character in
# the name, as the format escapes '[', ']' and '.'.
token_pattern = re.compile(r'\s*(?:(\()|(\))|"((?:[^"\\]|\\.)*)"|((?:[^\s()"\\]|\\.)+))')


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = token_pattern.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            sys.exit(f"{args.saif}: cannot read the text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            yield "("
        elif match.group(2):
            yield ")"
        elif match.group(3) is not None:
            yield ("string", match.group(3))
        elif match.group(4):
            yield ("name", match.group(4))


def tree(stream):
    stack = [[]]
    for token in stream:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                sys.exit(f"{args.saif}: unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token[1])
    if len(stack) != 1:
        sys.exit(f"{args.saif}: unbalanced '('")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


with open(args.saif) as handle:
    top = tree(tokens(handle.read()))
if len(top) != 1 or not isinstance(top[0], list) or not top[0] or top[0][0] != "SAIFILE":
    sys.exit(f"{args.saif}: not a SAIF file")

# HEADER
timescale = None
duration = None
instances = []
for entry in top[0][1:]:
    if not isinstance(entry, list) or not entry:
        sys.exit(f"{args.saif}: unexpected entry {entry!r}")
    keyword = entry[0]
    if keyword == "TIMESCALE":
        text = " ".join(entry[1:])
        match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
        if not match:
            sys.exit(f"{args.saif}: cannot read TIMESCALE {text!r}")
        timescale = int(match.group(1)) * UNITS[match.group(2)]
    elif keyword == "DURATION":
        duration = float(entry[1])
    elif keyword == "INSTANCE":
        instances.append(entry)
if timescale is None or duration is None or duration <= 0:
    sys.exit(f"{args.saif}: no TIMESCALE or DURATION")

# SCOPE
path = args.scope.split("/")
level = instances
scope = None
for name in path:
    scope = next((entry for entry in level if len(entry) > 1 and unescape(entry[1]) == name), None)
    if scope is None:
        sys.exit(f"{args.saif}: no instance {name} on the path {args.scope}")
    level = [entry for entry in scope[2:] if isinstance(entry, list) and entry and entry[0] == "INSTANCE"]

# NETS
rows = []
for entry in scope[2:]:
    if not isinstance(entry, list) or not entry or entry[0] not in ("NET", "PORT"):
        continue
    for item in entry[1:]:
        if not isinstance(item, list) or not item or not isinstance(item[0], str):
            sys.exit(f"{args.saif}: cannot read {item!r} in {args.scope}")
        values = {}
        for pair in item[1:]:
            if not isinstance(pair, list) or len(pair) != 2 or not pair[1].isdigit():
                sys.exit(f"{args.saif}: cannot read {pair!r} of {item[0]}")
            values[pair[0]] = int(pair[1])
        missing = {"T0", "T1", "TC"} - values.keys()
        if missing:
            sys.exit(f"{args.saif}: {item[0]} has no {' '.join(sorted(missing))}")
        known = values["T0"] + values["T1"]
        duty = values["T1"] / known if known else 0.5
        density = values["TC"] / (duration * timescale)
        unknown = values.get("TX", 0) / duration
        rows.append((unescape(item[0]), density, duty, unknown))
if not rows:
    sys.exit(f"{args.saif}: no nets in {args.scope}")

# WINDOW
duration_ns = duration * timescale * 1e9
if args.window_ns:
    expected = args.window_ns[1] - args.window_ns[0]
    if not expected - args.tolerance_ns - 0.001 <= duration_ns <= expected + 0.001:
        sys.exit(f"{args.saif}: covers {duration_ns:.3f} ns, the window is {expected:.3f} ns")

with open(args.output, "w") as out:
    out.write(f"# scope {args.scope} duration_ns {duration_ns:.3f} nets {len(rows)}\n")
    for name, density, duty, unknown in rows:
        out.write(f"{name}\t{density:.6e}\t{duty:.6f}\t{unknown:.6f}\n")
print(f"{len(rows)} nets of {args.scope} over {duration_ns:.3f} ns: {args.output}")
