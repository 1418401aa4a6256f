import argparse
import re
import sys

DIODE = "sky130_fd_sc_hd__diode_2"


def masters(def_file):
    found = {}
    with open(def_file) as lines:
        for line in lines:
            match = re.match(r"\s*- (\S+) (\S+) \+ (PLACED|FIXED)", line)
            if match:
                found[match.group(1)] = match.group(2)
    if not found:
        sys.exit(f"{def_file}: no placed component")
    return found


# the frozen check does not count antenna diodes, and fails on an entry that matches no change
def removed_cells(report, start):
    names = []
    count = None
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if fields[:2] == ["cells", "removed"] and len(fields) == 3:
                count = int(fields[2])
            elif len(fields) == 2 and fields[0] == "removed":
                if fields[1] not in start:
                    sys.exit(f"{report}: removed cell {fields[1]} is not in the start layout")
                names.append(fields[1])
    if count is None or count != len(names):
        sys.exit(f"{report}: {len(names)} 'removed' lines against a count of {count}")
    return [name for name in names if start[name] != DIODE]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start", required=True, help="DEF of the layout that the change starts from")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    text = open(args.toml).read()
    match = re.search(r"^except = \[(.*?)\]\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{args.toml}: no except list")
    entries = re.findall(r'"([^"]*)"', match.group(1))

    # patterns name the change's new registers and stay; the rest is the removal list
    kept = [entry for entry in entries if "*" in entry]
    wanted = kept + removed_cells(args.report, masters(args.start))

    if args.check:
        if entries != wanted:
            missing = [name for name in wanted if name not in entries]
            extra = [name for name in entries if name not in wanted]
            print(f"{args.toml}: except list differs from {args.report}: "
                  f"{len(missing)} missing (first {missing[:3]}), {len(extra)} extra (first {extra[:3]})")
            return 1
        print(f"{args.toml}: except list matches {args.report} ({len(wanted)} entries)")
        return 0

    body = "".join(f'  "{name}",\n' for name in wanted)
    text = text[:match.start()] + f"except = [\n{body}]\n" + text[match.end():]
    with open(args.toml, "w") as out:
        out.write(text)
    print(f"{args.toml}: {len(kept)} register patterns and {len(wanted) - len(kept)} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
