#!/usr/bin/env python3
import argparse
import re
import sys


# A file that can't be read exits with 2, differences with 1.
def fail(text):
    print(f"lef_compare: {text}", file=sys.stderr)
    sys.exit(2)


def read_abstract(path):
    outline = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    for raw in text.splitlines():
        line = raw.strip()
        words = line.rstrip(" ;").split()
        if not words:
            continue
        if words[0] == "SIZE":
            outline = (words[1], words[3])
        elif words[0] == "PIN":
            section, name = "pin", words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            section, name = "obs", None
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == name:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            pins[name]["shapes"].append((layer, tuple(words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            obstructions.setdefault(layer, []).append(tuple(words[1:5]))
        elif section in ("pin", "obs") and words[0] not in ("PORT", "END", "CLASS", "SHAPE"):
            fail(f"{path}: unread line in {section} {name or ''}: {line}")
    if outline is None or not pins:
        fail(f"{path}: no outline or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    for shapes in obstructions.values():
        shapes.sort()
    return outline, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_abstract(args.before)
    after = read_abstract(args.after)
    differences = 0

    # OUTLINE
    if before[0] == after[0]:
        print(f"SAME outline: {after[0][0]} x {after[0][1]} um")
    else:
        print(f"DIFF outline: {before[0][0]} x {before[0][1]} um, now {after[0][0]} x {after[0][1]} um")
        differences += 1

    # PINS
    old_pins, new_pins = before[1], after[1]
    for name in sorted(set(old_pins) - set(new_pins)):
        print(f"DIFF pin {name}: removed")
        differences += 1
    for name in sorted(set(new_pins) - set(old_pins)):
        print(f"DIFF pin {name}: added")
        differences += 1
    changed = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            changed += 1
            differences += 1
            print(f"DIFF pin {name}: {old_pins[name]} now {new_pins[name]}")
    print(f"{'SAME' if not changed else 'DIFF'} pins: {len(new_pins)} pins, {changed} with another direction, use, layer or shape")

    # OBSTRUCTIONS
    for layer in sorted(set(before[2]) | set(after[2])):
        old = before[2].get(layer, [])
        new = after[2].get(layer, [])
        if old == new:
            print(f"SAME obstruction {layer}: {len(new)} rectangles")
            continue
        differences += 1
        gone = sorted(set(old) - set(new))
        came = sorted(set(new) - set(old))
        print(f"DIFF obstruction {layer}: {len(old)} rectangles, now {len(new)}; {len(gone)} gone, {len(came)} new")
        for rect in gone[:5]:
            print(f"  gone {' '.join(rect)}")
        for rect in came[:5]:
            print(f"  new  {' '.join(rect)}")

    print(f"lef_compare: {differences} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
