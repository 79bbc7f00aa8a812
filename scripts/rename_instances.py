import argparse
import re
import sys


# NAME MAP
# One pair a line, the instance in the netlist and its new name; # starts a comment.
def read_map(path):
    names = {}
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"rename_instances: FAIL, unreadable line in {path}: {line.strip()}")
            names[words[0]] = words[1]
    return names


def main():
    parser = argparse.ArgumentParser(description="Rename cell instances in a flat Verilog netlist.")
    parser.add_argument("names")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    names = read_map(args.names)
    found = dict.fromkeys(names, 0)
    instance = re.compile(r"^(\s*\S+\s+)(\\\S+\s|\S+)(\s*\()")

    lines = []
    with open(args.netlist) as source:
        for line in source:
            match = instance.match(line)
            if match:
                old = match.group(2).strip()
                old = old[1:] if old.startswith("\\") else old
                if old in names:
                    found[old] += 1
                    line = f"{match.group(1)}\\{names[old]} {match.group(3)}{line[match.end():]}"
            lines.append(line)

    missing = [name for name, count in found.items() if count != 1]
    if missing:
        sys.exit(f"rename_instances: FAIL, not exactly one instance of {', '.join(missing)}")
    with open(args.output, "w") as target:
        target.writelines(lines)
    for old, new in names.items():
        print(f"rename_instances: {old} -> {new}")


if __name__ == "__main__":
    main()
