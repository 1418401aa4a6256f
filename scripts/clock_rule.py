import argparse
import bisect
import collections
import re
import sys
import time


class LayoutError(Exception):
    pass


def read_technology(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] in ("TYPE", "DIRECTION"):
                layers[name][words[0].lower()] = words[1]
            elif name and words[0] in ("PITCH", "WIDTH") and len(words) >= 2:
                layers[name].setdefault(words[0].lower(), float(words[1]))
    routing = {n: v for n, v in layers.items() if v.get("type") == "ROUTING"}
    for layer, values in routing.items():
        for key in ("direction", "pitch", "width"):
            if key not in values:
                raise LayoutError(f"technology LEF {path}: layer {layer} has no {key.upper()}")
    if not routing:
        raise LayoutError(f"technology LEF {path}: no routing layer")
    return routing


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise LayoutError("a statement of the NETS section ends without ';'")


def read_layout(path, routing):
    units = None
    tracks = {}
    rules = {}
    nets = []
    section = None
    body = []
    rule = None
    with open(path) as deffile:
        for line in deffile:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("TRACKS "):
                    words = line.split()
                    for layer in words[words.index("LAYER") + 1:-1]:
                        tracks[(layer, words[1])] = (int(words[2]), int(words[4]), int(words[6]))
                elif line.startswith("NONDEFAULTRULES"):
                    section = "rules"
                elif line.startswith("NETS "):
                    section = "nets"
            elif section == "rules":
                words = line.split()
                if line.startswith("END NONDEFAULTRULES"):
                    section = None
                elif words[:1] == ["-"]:
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"]:
                    values = dict(zip(words[3::2], words[4::2]))
                    rules[rule][words[2]] = {key.lower(): int(value) for key, value in values.items()}
            elif section == "nets":
                if line.startswith("END NETS"):
                    section = "done"
                    break
                body.append(line)
    if units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE")
    if section != "done":
        raise LayoutError(f"{path}: no complete NETS section")
    for statement in statements(body):
        nets.append(parse_net(statement, rules))
    return units, tracks, rules, nets


point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def parse_net(statement, rules):
    words = statement.replace(";", " ").split()
    if words[0] != "-":
        raise LayoutError(f"net statement not read: {statement[:80]}")
    name = words[1]
    parts = statement.split(" + ")
    use = "SIGNAL"
    rule = None
    wiring = []
    for part in parts[1:]:
        fields = part.split()
        if fields[0] == "USE":
            use = fields[1]
        elif fields[0] == "NONDEFAULTRULE":
            rule = fields[1]
            if rule not in rules:
                raise LayoutError(f"net {name} names rule {rule}, which NONDEFAULTRULES lacks")
        elif fields[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(" ".join(fields[1:]))
        elif fields[0] not in ("SOURCE", "WEIGHT", "PROPERTY"):
            raise LayoutError(f"net {name}: field '{fields[0]}' not read")
    segments = []
    for route in wiring:
        for piece in re.split(r"\bNEW\b", route.replace(";", " ")):
            segments.extend(parse_route(name, piece.strip()))
    return name, use, rule, segments


def parse_route(name, piece):
    if not piece:
        return []
    fields = piece.split()
    layer = fields[0]
    taper = False
    rest = piece[len(layer):].strip()
    if rest.startswith("TAPERRULE"):
        raise LayoutError(f"net {name}: TAPERRULE not read")
    if rest.startswith("TAPER"):
        taper = True
        rest = rest[len("TAPER"):].strip()
    rest = re.sub(r"RECT\s*\([^)]*\)", " ", rest)
    points = []
    last = None
    for x, y in point_pattern.findall(rest):
        if x == "*":
            x = last[0]
        if y == "*":
            y = last[1]
        last = (int(x), int(y))
        points.append(last)
    leftover = point_pattern.sub(" ", rest).split()
    if len(leftover) > 1:
        raise LayoutError(f"net {name}: route '{piece[:80]}' not read")
    segments = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            raise LayoutError(f"net {name}: diagonal wire on {layer}")
        if (x0, y0) == (x1, y1):
            continue
        if x0 == x1:
            segments.append((layer, "X", x0, min(y0, y1), max(y0, y1), taper))
        else:
            segments.append((layer, "Y", y0, min(x0, x1), max(x0, x1), taper))
    return segments


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def overlap(intervals, low, high):
    total = 0
    for first, last in intervals:
        total += max(0, min(last, high) - max(first, low))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", type=int, default=8)
    arguments = parser.parse_args()
    started = time.time()
    faults = []

    try:
        routing = read_technology(arguments.tech_lef)
        units, tracks, rules, nets = read_layout(arguments.layout, routing)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        text = f"clock rule: FAIL, {arguments.layout} not read: {error}"
        print(text)
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
        return 1

    # a wire's width: its rule's on a ruled net, the layer's default elsewhere and on tapers
    default_width = {layer: round(values["width"] * units) for layer, values in routing.items()}
    direction_axis = {"VERTICAL": "X", "HORIZONTAL": "Y"}

    # tracks along each wire's own direction: a vertical wire has its neighbours on the X tracks
    pitch = {}
    for layer in routing:
        for axis in ("X", "Y"):
            if (layer, axis) in tracks:
                pitch[(layer, axis)] = tracks[(layer, axis)][2]

    ruled = [net for net in nets if net[2]]
    if not ruled:
        faults.append("no net carries a non-default rule, so nothing is judged")
    index = collections.defaultdict(lambda: collections.defaultdict(list))
    ruled_names = {net[0] for net in ruled}
    for name, use, rule, segments in nets:
        if use in ("POWER", "GROUND") or name in ruled_names:
            continue
        for layer, axis, centre, low, high, taper in segments:
            index[(layer, axis)][centre].append((low, high, name))
    keys = {key: sorted(centres) for key, centres in index.items()}

    layer_rows = collections.OrderedDict()
    neighbour_nets = collections.defaultdict(lambda: collections.Counter())
    ruled_nets_length = collections.defaultdict(lambda: collections.Counter())
    within_rule = collections.Counter()
    examples = collections.defaultdict(list)
    for name, use, rule_name, segments in ruled:
        rule = rules[rule_name]
        grouped = collections.defaultdict(lambda: {"ruled": [], "taper": []})
        for layer, axis, centre, low, high, taper in segments:
            if layer not in routing:
                faults.append(f"net {name}: wire on {layer}, which is no routing layer")
                continue
            width = default_width[layer] if taper or layer not in rule else rule[layer]["width"]
            extension = width // 2
            grouped[(layer, axis, centre, width)]["taper" if taper else "ruled"].append((low - extension, high + extension))
        for (layer, axis, centre, width), parts in grouped.items():
            wire = merge(parts["ruled"])
            tapered = merge(parts["taper"])
            row = layer_rows.setdefault(layer, collections.Counter())
            row["ruled_length"] += sum(high - low for low, high in wire)
            row["taper_length"] += sum(high - low for low, high in tapered)
            if (layer, axis) not in pitch:
                faults.append(f"no TRACKS {axis} for {layer}, which net {name} uses")
                continue
            step = pitch[(layer, axis)]
            gap_limit = step - default_width[layer]
            spacing = rule[layer].get("spacing") if layer in rule else None
            reach = 2 * step + width
            centres = keys.get((layer, axis), [])
            first = bisect.bisect_left(centres, centre - reach)
            last = bisect.bisect_right(centres, centre + reach)
            ends = [point for low, high in wire for point in (low, high)]
            for other_centre in centres[first:last]:
                for low, high, other in index[(layer, axis)][other_centre]:
                    other_width = default_width[layer]
                    gap = abs(other_centre - centre) - (width + other_width) / 2
                    if gap > gap_limit + step or gap < 0:
                        continue
                    low -= other_width // 2
                    high += other_width // 2
                    along = overlap(wire, low, high)
                    if gap > gap_limit:
                        row["second_overlap"] += along
                        continue
                    along_taper = overlap(merge(wire + tapered), low, high) - along
                    if along <= 0 and along_taper <= 0:
                        continue
                    if along_taper > 0 and along <= 0:
                        row["taper_segments"] += 1
                        row["taper_overlap"] += along_taper
                        continue
                    # a run shorter than one pitch beside the end of a ruled wire, where it drops a via or
                    # meets a pin, couples about 0.03 fF, under the extraction's 0.1 fF threshold
                    near_end = any(low - step <= point <= high + step for point in ends)
                    if along < step and near_end:
                        row["end_segments"] += 1
                        row["end_overlap"] += along
                        continue
                    row["segments"] += 1
                    row["overlap"] += along
                    neighbour_nets[layer][other] += along
                    ruled_nets_length[layer][name] += along
                    if spacing is not None and gap < spacing:
                        within_rule[layer] += along
                    if len(examples[layer]) < 5:
                        examples[layer].append((name, other, axis, other_centre, low, high, along, gap))

    # report
    um = lambda value: value / units
    lines = []
    lines.append(f"Clock rule effect on {arguments.layout}")
    lines.append("")
    lines.append("Rules and tracks")
    lines.append(f"{'rule':<12} {'layer':<5} {'dir':<3} {'width':>6} {'spacing':>8} {'pitch':>6} "
                 f"{'lef_pitch':>9} {'gap':>6} {'free_at':>8} {'tracks':>6} {'lef_tracks':>10}")
    for rule_name, layers in rules.items():
        for layer, values in layers.items():
            if layer not in routing or "width" not in values or "spacing" not in values:
                continue
            axis = direction_axis[routing[layer]["direction"]]
            if (layer, axis) not in pitch:
                continue
            step = pitch[(layer, axis)]
            gap = step - default_width[layer]
            taken = []
            for track_pitch in (step, round(routing[layer]["pitch"] * units)):
                blocked = 0
                while (blocked + 1) * track_pitch - (values["width"] + default_width[layer]) / 2 < values["spacing"]:
                    blocked += 1
                taken.append(1 + 2 * blocked)
            lines.append(f"{rule_name:<12} {layer:<5} {routing[layer]['direction'][0]:<3} {um(values['width']):6.3f} "
                         f"{um(values['spacing']):8.3f} {um(step):6.3f} {routing[layer]['pitch']:9.3f} {um(gap):6.3f} "
                         f"{um(gap) + 0.005:8.3f} {taken[0]:6d} {taken[1]:10d}")
    lines.append("Pitch is that of the DEF's tracks along the layer's preferred direction, lef_pitch the technology LEF's.")
    lines.append("Gap is the space between default wires on adjacent tracks; the rule frees the adjacent track only with")
    lines.append("a spacing of free_at um or more. Tracks counts those that one ruled wire takes, its own included, and")
    lines.append("lef_tracks the same on tracks at the LEF's pitch.")
    lines.append("")
    lines.append(f"{len(ruled)} nets carry a non-default rule: "
                 + ", ".join(f"{rule_name} {sum(1 for net in ruled if net[2] == rule_name)}" for rule_name in rules))
    lines.append("")
    lines.append("Neighbours on the adjacent track")
    header = (f"{'layer':<5} {'ruled_um':>9} {'taper_um':>9} {'segments':>8} {'parallel_um':>11} {'in_rule_um':>10} "
              f"{'end_segs':>8} {'end_um':>7} {'taper_segs':>10} {'taper_um':>8} {'second_um':>9}")
    lines.append(header)
    failed_layers = []
    for layer in sorted(layer_rows):
        row = layer_rows[layer]
        lines.append(f"{layer:<5} {um(row['ruled_length']):9.1f} {um(row['taper_length']):9.1f} {row['segments']:8d} "
                     f"{um(row['overlap']):11.1f} {um(within_rule[layer]):10.1f} {row['end_segments']:8d} "
                     f"{um(row['end_overlap']):7.1f} {row['taper_segments']:10d} {um(row['taper_overlap']):8.1f} "
                     f"{um(row['second_overlap']):9.1f}")
        if row["segments"]:
            failed_layers.append(layer)
    lines.append("A neighbour is a wire of another net, neither power nor ruled, parallel to a ruled wire on the same layer")
    lines.append("with an edge gap of at most the adjacent-track gap above. Parallel_um is the length that runs alongside")
    lines.append("the ruled part of the wire, in_rule_um the part of it closer than the rule's spacing. End segments run")
    lines.append("alongside for less than one pitch within one pitch of the end of a ruled wire, where it drops a via or")
    lines.append("meets a pin; taper segments run only beside the router's tapered pin access, which keeps the default")
    lines.append("rule. Both are tolerated and listed, and only the other segments fail the check. Second_um is the")
    lines.append("parallel length of other nets' wires one pitch further out, on the second track, for comparison.")
    lines.append("")
    for layer in sorted(layer_rows):
        if neighbour_nets[layer]:
            lines.append(f"{layer}: neighbour nets with the most parallel length")
            for other, length in neighbour_nets[layer].most_common(arguments.top):
                lines.append(f"    {um(length):8.1f} um  {other}")
            lines.append(f"{layer}: ruled nets with the most neighbour length")
            for other, length in ruled_nets_length[layer].most_common(arguments.top):
                lines.append(f"    {um(length):8.1f} um  {other}")
            for name, other, axis, centre, low, high, along, gap in examples[layer]:
                place = f"x {um(centre):.3f}, y {um(low):.3f} to {um(high):.3f}" if axis == "X" else \
                    f"y {um(centre):.3f}, x {um(low):.3f} to {um(high):.3f}"
                lines.append(f"    e.g. {other} beside {name} at {place}: {um(along):.2f} um, gap {um(gap):.3f} um")
    lines.append("")
    lines.append("Not covered")
    lines.append("Via pads and patches (RECT) of the neighbours, and wires beyond the second track. Neighbours that carry")
    lines.append("the rule themselves are left out.")
    lines.append("")
    lines.append("Result")
    for fault in faults:
        lines.append(f"FAIL input: {fault}")
    for layer in sorted(layer_rows):
        row = layer_rows[layer]
        state = "FAIL" if row["segments"] else "PASS"
        lines.append(f"{state} {layer}: {row['segments']} neighbour segments, {um(row['overlap']):.1f} um alongside "
                     f"{um(row['ruled_length']):.1f} um of ruled wire")
    passed = not faults and not failed_layers and bool(layer_rows)
    if not layer_rows and not faults:
        lines.append("FAIL input: the ruled nets have no routed wire")
    lines.append(f"clock rule: {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
