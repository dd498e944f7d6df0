#!/usr/bin/env python3
# Abstract against an earlier release

import argparse
import json
import sys
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_LAYER = "met5"
EDGES = ("south", "east", "north", "west")


class LefError(Exception):
    pass


def microns(text, where):
    try:
        return round(float(text), 4)
    except ValueError:
        raise LefError(f"{where}: '{text}' is not a number")


def read_lef(path):
    """Outline and pins of the one macro in an abstract."""
    if not Path(path).is_file():
        raise LefError(f"{path}: missing")
    macro = None
    pin = None
    layer = None
    section = None
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{index}"
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "foreign": None, "class": None,
                         "pins": {}, "order": []}
            continue
        if section == "OBS":
            if key == "END":
                section = None
            continue
        if pin is not None:
            if key == "END" and section == "PORT":
                section = None
            elif key == "END":
                if words[1:2] != [pin["name"]]:
                    raise LefError(f"{where}: END of pin {pin['name']} expected")
                pin = None
            elif key == "PORT":
                section = "PORT"
                layer = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER" and section == "PORT":
                layer = words[1]
            elif key == "RECT" and section == "PORT":
                if layer is None or len(words) < 6 or words[5] != ";":
                    raise LefError(f"{where}: unparsed rectangle '{line.strip()}'")
                pin["rects"].append((layer,) + tuple(microns(word, where) for word in words[1:5]))
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                pass
            else:
                raise LefError(f"{where}: unparsed line '{line.strip()}' in pin {pin['name']}")
            continue
        if key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            if pin["name"] in macro["pins"]:
                raise LefError(f"{where}: pin {pin['name']} given twice")
            macro["pins"][pin["name"]] = pin
            macro["order"].append(pin["name"])
        elif key == "SIZE":
            if len(words) < 5 or words[2] != "BY":
                raise LefError(f"{where}: unparsed size '{line.strip()}'")
            macro["size"] = (microns(words[1], where), microns(words[3], where))
        elif key == "ORIGIN":
            macro["origin"] = (microns(words[1], where), microns(words[2], where))
        elif key == "FOREIGN":
            macro["foreign"] = " ".join(words[1:-1])
        elif key == "CLASS":
            macro["class"] = " ".join(words[1:-1])
        elif key == "OBS":
            section = "OBS"
        elif key == "END" and words[1:2] == [macro["name"]]:
            break
        elif key in ("SYMMETRY", "SITE", "PROPERTY"):
            pass
        else:
            raise LefError(f"{where}: unparsed line '{line.strip()}'")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    for pin in macro["pins"].values():
        if not pin["rects"]:
            raise LefError(f"{path}: pin {pin['name']} has no rectangle")
    return macro


def edge_of(rect, size):
    """Edge that a pin rectangle touches, or None."""
    _, x0, y0, x1, y1 = rect
    width, height = size
    if y0 <= 0:
        return "south"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    if x0 <= 0:
        return "west"
    return None


def edge_order(macro):
    """Signal pins on each edge, west to east and south to north."""
    order = {edge: [] for edge in EDGES}
    inside = []
    for pin in macro["pins"].values():
        if pin["use"] in SUPPLY_USES:
            continue
        rect = pin["rects"][0]
        edge = edge_of(rect, macro["size"])
        if edge is None:
            inside.append(pin["name"])
            continue
        along = (rect[1] + rect[3]) / 2 if edge in ("south", "north") else (rect[2] + rect[4]) / 2
        order[edge].append((along, pin["name"]))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}, inside


def macro_boxes(path):
    plan = json.loads(Path(path).read_text())
    return [(macro["instance"], macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])
            for macro in plan["macros"].values()]


def over_macro(rect, boxes, reach):
    _, x0, y0, x1, y1 = rect
    return next((name for name, bx0, by0, bx1, by1 in boxes
                 if x0 >= bx0 - reach and x1 <= bx1 + reach and y0 >= by0 - reach and y1 <= by1 + reach), None)


def compare(base, new, boxes, reach):
    failures = []
    notes = []

    def check(item, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}", flush=True)
        if not passed:
            failures.append(item)

    # Outline
    check("outline", base["size"] == new["size"] and base["origin"] == new["origin"],
          f"size {new['size'][0]} by {new['size'][1]}, origin {new['origin']} "
          f"against {base['size'][0]} by {base['size'][1]}, origin {base['origin']}")
    check("macro", (base["name"], base["class"], base["foreign"]) == (new["name"], new["class"], new["foreign"]),
          f"{new['name']}, class {new['class']}, foreign {new['foreign']}")

    # Signal pins
    base_signals = {name for name, pin in base["pins"].items() if pin["use"] not in SUPPLY_USES}
    new_signals = {name for name, pin in new["pins"].items() if pin["use"] not in SUPPLY_USES}
    missing = sorted(base_signals - new_signals)
    extra = sorted(new_signals - base_signals)
    check("signal pin names", not missing and not extra,
          f"{len(new_signals)} pins against {len(base_signals)}; missing: {', '.join(missing[:5]) or 'none'}; "
          f"extra: {', '.join(extra[:5]) or 'none'}")
    changed = []
    for name in sorted(base_signals & new_signals):
        old, now = base["pins"][name], new["pins"][name]
        for field in ("direction", "use"):
            if old[field] != now[field]:
                changed.append(f"{name} {field} {old[field]} -> {now[field]}")
        if sorted(old["rects"]) != sorted(now["rects"]):
            changed.append(f"{name} shapes {sorted(old['rects'])} -> {sorted(now['rects'])}")
    check("signal pins", not changed,
          f"direction, use, layer and rectangles of {len(base_signals & new_signals)} pins; "
          f"changed: {'; '.join(changed[:3]) or 'none'}" + (f" and {len(changed) - 3} more" if len(changed) > 3 else ""))
    base_order, base_inside = edge_order(base)
    new_order, new_inside = edge_order(new)
    for edge in EDGES:
        same = base_order[edge] == new_order[edge]
        first = next((index for index, pair in enumerate(zip(base_order[edge], new_order[edge])) if pair[0] != pair[1]),
                     min(len(base_order[edge]), len(new_order[edge])))
        check(f"{edge} edge order", same,
              f"{len(new_order[edge])} pins against {len(base_order[edge])}"
              + ("" if same else f"; first difference at position {first}: "
                 f"{(base_order[edge][first:first + 1] or ['end'])[0]} -> {(new_order[edge][first:first + 1] or ['end'])[0]}"))
    check("pins off the edges", not new_inside and not base_inside,
          f"{', '.join(new_inside[:5]) or 'none'} (earlier release: {', '.join(base_inside[:5]) or 'none'})")

    # Supply pins
    for name in sorted(name for name, pin in base["pins"].items() if pin["use"] in SUPPLY_USES):
        old = base["pins"][name]
        now = new["pins"].get(name)
        if now is None:
            check(f"supply {name}", False, "missing")
            continue
        kept = set(old["rects"]) <= set(now["rects"])
        lost = sorted(set(old["rects"]) - set(now["rects"]))
        added = sorted(set(now["rects"]) - set(old["rects"]))
        allowed = [rect for rect in added if rect[0] == SUPPLY_LAYER and over_macro(rect, boxes, reach)]
        other = [rect for rect in added if rect not in allowed]
        check(f"supply {name}", kept and not other and old["direction"] == now["direction"] and old["use"] == now["use"],
              f"{len(old['rects'])} rectangles of the earlier release kept: {len(old['rects']) - len(lost)}"
              + (f" (lost {lost[:2]})" if lost else "")
              + f"; extra {SUPPLY_LAYER} over the macro columns: {len(allowed)}; other extra shapes: {len(other)}"
              + (f" ({other[:2]})" if other else ""))
        for rect in allowed:
            notes.append(f"{name} {rect[0]} {rect[1]} {rect[2]} {rect[3]} {rect[4]} over {over_macro(rect, boxes, reach)}")
    new_supplies = sorted(name for name, pin in new["pins"].items()
                          if pin["use"] in SUPPLY_USES and name not in base["pins"])
    check("supply names", not new_supplies, f"new supply pins: {', '.join(new_supplies) or 'none'}")

    for note in notes:
        print(f"note  extra {note}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with an earlier release's")
    parser.add_argument("--base", required=True, help="abstract of the earlier release")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--floorplan", help="floorplan.json whose macros bound the extra supply shapes allowed")
    parser.add_argument("--reach", type=float, default=2.0, help="um beyond a macro that an extra shape may reach")
    args = parser.parse_args()

    print(f"lef_compare: {args.lef} against {args.base}", flush=True)
    try:
        base = read_lef(args.base)
        new = read_lef(args.lef)
        boxes = macro_boxes(args.floorplan) if args.floorplan else []
    except (LefError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  inputs: {error}")
        print("lef_compare: FAILED, inputs unreadable")
        return 1
    failures = compare(base, new, boxes, args.reach)
    if failures:
        print(f"lef_compare: FAILED {len(failures)} checks: {', '.join(failures)}")
        return 1
    print("lef_compare: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
