# Pin map of a routed DEF as an RST table, failing on a bus out of bit order: python3 doc/pin_table_2to1.py build/fhrx_2to1/6_final.def

import re
import sys

EDGES = ("north", "south", "west", "east")
BIT = re.compile(r"^(.+)\[(\d+)\]$")


class PinError(Exception):
    pass


def read_def(path):
    units = None
    die = None
    statements = []
    declared = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) != 2:
                    raise PinError(f"DIEAREA is not a rectangle: {line.strip()}")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in corners]
                die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif words[0] == "PINS":
                declared = int(words[1])
                text = []
                for line in layout:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(line)
                else:
                    raise PinError("PINS has no END PINS")
                statements = [part.split() for part in " ".join(text).split(";") if part.strip()]
                break
    if units is None or die is None:
        raise PinError("no UNITS or DIEAREA before PINS")
    if declared is None:
        raise PinError("no PINS section")
    if len(statements) != declared:
        raise PinError(f"PINS declares {declared} pins, {len(statements)} read")
    return units, die, statements


def read_pin(words):
    if words[0] != "-":
        raise PinError(f"pin statement starts with {words[0]}")
    pin = {"name": words[1], "use": "SIGNAL", "special": False, "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise PinError(f"{pin['name']}: cannot read {' '.join(words[index:index + 4])}")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword == "SPECIAL":
            pin["special"] = True
            index += 2
        elif keyword == "PORT":
            shapes = []
            pin["ports"].append(shapes)
            index += 2
        elif keyword == "LAYER":
            if words[index + 3] != "(" or words[index + 6:index + 8] != [")", "("] or words[index + 10] != ")":
                raise PinError(f"{pin['name']}: cannot read {' '.join(words[index:index + 11])}")
            x0, y0, x1, y1 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
            if not pin["ports"]:
                pin["ports"].append(shapes)
            shapes.append([words[index + 2], x0, y0, x1, y1, None])
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise PinError(f"{pin['name']}: cannot read {' '.join(words[index:index + 7])}")
            orientation = words[index + 6]
            # Pin shapes are turned only for N here, which every pin placer of
            # the flow writes; any other orientation stops the table.
            if orientation != "N":
                raise PinError(f"{pin['name']}: orientation {orientation} is not read")
            x, y = int(words[index + 3]), int(words[index + 4])
            for shape in shapes:
                shape[5] = (x, y)
            index += 7
        else:
            raise PinError(f"{pin['name']}: cannot read + {keyword}")
    return pin


def place(pin, die):
    """Edge of the pin and its centre along that edge, in DEF units from the die's west or south end."""
    boxes = []
    for shapes in pin["ports"]:
        for layer, x0, y0, x1, y1, origin in shapes:
            if origin is None:
                raise PinError(f"{pin['name']}: a shape on {layer} has no placement")
            boxes.append((layer, origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1))
    if not boxes:
        raise PinError(f"{pin['name']}: no shape")
    left = min(box[1] for box in boxes)
    bottom = min(box[2] for box in boxes)
    right = max(box[3] for box in boxes)
    top = max(box[4] for box in boxes)
    touching = [edge for edge, hit in zip(EDGES, (top == die[3], bottom == die[1], left == die[0], right == die[2])) if hit]
    if len(touching) != 1:
        raise PinError(f"{pin['name']}: on {len(touching)} edges of the die")
    edge = touching[0]
    if edge in ("north", "south"):
        position = (left + right) / 2 - die[0]
    else:
        position = (bottom + top) / 2 - die[1]
    return edge, position, sorted({box[0] for box in boxes})


def layer_pitch(bits):
    """Spacing of successive bits on one layer; None where no layer holds two bits."""
    spacings = set()
    last = {}
    for bit in bits:
        for layer in bit["layers"]:
            if layer in last:
                spacings.add(bit["position"] - last[layer])
            last[layer] = bit["position"]
    if not spacings:
        return None
    return min(spacings), max(spacings)


def table(path):
    units, die, statements = read_def(path)
    pins = [read_pin(words) for words in statements]
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        raise PinError("no signal pins")

    edges = {edge: [] for edge in EDGES}
    for pin in signals:
        edge, position, layers = place(pin, die)
        match = BIT.match(pin["name"])
        port, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        edges[edge].append({"name": pin["name"], "port": port, "bit": bit, "position": position, "layers": layers})

    # bit order along each edge
    errors = []
    groups = []
    seen = {}
    for edge in EDGES:
        ordered = sorted(edges[edge], key=lambda pin: pin["position"])
        for first, second in zip(ordered, ordered[1:]):
            if first["position"] == second["position"]:
                errors.append(f"{first['name']} and {second['name']} share {first['position'] / units:.3f} um on the {edge} edge")
        runs = []
        for pin in ordered:
            if runs and runs[-1][0] == pin["port"]:
                runs[-1][1].append(pin)
            else:
                runs.append((pin["port"], [pin]))
        for port, members in runs:
            if port in seen:
                errors.append(f"{port} is split: {members[0]['name']} on the {edge} edge lies apart from "
                              f"{seen[port]['name']} on the {seen[port]['edge']} edge")
                continue
            seen[port] = {"name": members[-1]["name"], "edge": edge}
            groups.append((edge, port, members))
    for edge, port, members in groups:
        if members[0]["bit"] is None:
            if len(members) > 1:
                errors.append(f"{port} has {len(members)} pins on the {edge} edge")
            continue
        for first, second in zip(members, members[1:]):
            if second["bit"] <= first["bit"]:
                errors.append(f"{second['name']} at {second['position'] / units:.3f} um follows "
                              f"{first['name']} at {first['position'] / units:.3f} um on the {edge} edge")
    if errors:
        raise PinError("bus order: " + "; ".join(errors))

    # table
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Edge", "Port", "Bits", "From (um)", "To (um)", "Layers", "Pitch on a layer (um)"]
    for cell, text in enumerate(header):
        lines.append(("   * - " if cell == 0 else "     - ") + text)
    for edge, port, members in groups:
        layers = []
        for member in members:
            for layer in member["layers"]:
                if layer not in layers:
                    layers.append(layer)
        pitch = layer_pitch(members)
        if pitch is None:
            pitch_text = "-"
        elif pitch[0] == pitch[1]:
            pitch_text = f"{pitch[0] / units:.3f}"
        else:
            pitch_text = f"{pitch[0] / units:.3f} to {pitch[1] / units:.3f}"
        row = [edge, f"``{port}``", str(len(members)), f"{members[0]['position'] / units:.3f}",
               f"{members[-1]['position'] / units:.3f}", ", ".join(layers), pitch_text]
        for cell, text in enumerate(row):
            lines.append(("   * - " if cell == 0 else "     - ") + text)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        print("usage: python3 doc/pin_table_2to1.py ROUTED.def", file=sys.stderr)
        return 1
    try:
        text = table(sys.argv[1])
    except (PinError, OSError, ValueError, IndexError) as error:
        print(f"FAIL pin_table: {error}", file=sys.stderr)
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
