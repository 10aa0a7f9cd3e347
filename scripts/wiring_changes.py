"""Lists the nets whose wiring differs between two DEFs, and the layers on which their shapes differ."""

from __future__ import annotations

import argparse
import sys
from collections import Counter
from pathlib import Path

from splice_nets import (NET_OPTIONS, ORIENTS, WIRING_STATUS, DefError, DefFile, net_parts, read_names, read_point,
                         regular_wiring)

PARSED_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
SPECIAL_WIRE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
SPECIAL_NET_OPTIONS = dict(NET_OPTIONS, VOLTAGE=1)


def read_lef(paths):
    """Routing and cut layers in order, and the layers of each fixed via, from the technology LEF."""
    layers: dict[str, str] = {}
    vias: dict[str, list[str]] = {}
    block = None
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                continue
            if block is None:
                if line[0].isspace():
                    continue
                if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        vias[name] = []
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = words[0], words[0]
                continue
            if words[:2] == ["END", name]:
                block = None
            elif block == "LAYER" and words[0] == "TYPE":
                layers[name] = words[1].rstrip(";")
            elif block == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1].rstrip(";"))
    order = [layer for layer, kind in layers.items() if kind in ("ROUTING", "CUT", "MASTERSLICE")]
    if not order:
        raise DefError(f"no routing or cut layer in {' '.join(map(str, paths))}")
    via_layers = {}
    for via, used in vias.items():
        via_layers[via] = via_stack(via, used, layers, order)
    return layers, order, via_layers


def via_stack(via, used, layers, order):
    used = sorted(set(used), key=lambda layer: order.index(layer) if layer in order else -1)
    cuts = [layer for layer in used if layers.get(layer) == "CUT"]
    metals = [layer for layer in used if layers.get(layer) in ("ROUTING", "MASTERSLICE")]
    if len(cuts) != 1 or len(metals) != 2:
        raise DefError(f"via {via} has layers {' '.join(used)}, not two metals and a cut")
    return metals[0], cuts[0], metals[1]


def def_via_layers(def_file: DefFile, layers, order):
    """Layers and the definition of each via of the DEF's VIAS section."""
    found = {}
    section = def_file.sections.get("VIAS")
    if section is None:
        return found
    for name, statement in section.statements.items():
        words = def_file.words(statement)
        used = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            used = words[at + 1:at + 4]
        for index, word in enumerate(words[:-1]):
            if word in ("RECT", "POLYGON") and words[index - 1] == "+":
                used.append(words[index + 1])
        if not used:
            raise DefError(f"{def_file.where(statement.first)}: via {name} names no layer")
        found[name] = (via_stack(name, used, layers, order), " ".join(words[2:]))
    return found


def special_parts(tokens, where, via_layers):
    """Connections and wiring elements of a special net statement."""
    connections = []
    elements = []
    position = 2
    end = len(tokens) - 1
    while position < end and tokens[position][0] == "(":
        close = position + 1
        while close < end and tokens[close][0] != ")":
            close += 1
        words = [word for word, _ in tokens[position + 1:close]]
        if close == end or len(words) not in (2, 4):
            raise DefError(f"{where(tokens[position][1])}: unparsed connection")
        connections.append((words[0], words[1]))
        position = close + 1
    while position < end:
        word, line = tokens[position]
        if word != "+" or position + 1 >= end:
            raise DefError(f"{where(line)}: unparsed special net option at {word}")
        keyword = tokens[position + 1][0]
        stop = position + 2
        while stop < end and not (tokens[stop][0] == "+" and tokens[stop + 1][0] not in SPECIAL_WIRE_OPTIONS):
            stop += 1
        body = tokens[position + 2:stop]
        if keyword in WIRING_STATUS or keyword == "SHIELD":
            elements.extend(special_wiring(body[1:] if keyword == "SHIELD" else body, where, via_layers))
        elif keyword in ("RECT", "POLYGON"):
            words = [w for w, _ in body]
            elements.append(("s" + keyword.lower(), words[0], " ".join(words[1:])))
        elif keyword == "PROPERTY" or (keyword in SPECIAL_NET_OPTIONS and len(body) == SPECIAL_NET_OPTIONS[keyword]):
            pass
        else:
            raise DefError(f"{where(line)}: unparsed special net option + {keyword}")
        position = stop
    return connections, elements


def special_wiring(tokens, where, via_layers):
    elements = []
    index = 0
    count = len(tokens)
    while index < count:
        if index:
            if tokens[index][0] != "NEW":
                raise DefError(f"{where(tokens[index][1])}: unparsed special wiring at {tokens[index][0]}")
            index += 1
        if index + 1 >= count:
            raise DefError(f"{where(tokens[-1][1])}: special wiring ends early")
        layer, width = tokens[index][0], tokens[index + 1][0]
        index += 2
        style = []
        while index < count and tokens[index][0] == "+":
            if index + 2 >= count or tokens[index + 1][0] not in SPECIAL_WIRE_OPTIONS:
                raise DefError(f"{where(tokens[index][1])}: unparsed special wiring option")
            style.append(tokens[index + 1][0] + " " + tokens[index + 2][0])
            index += 3
        style = " ".join(style)
        point, index = read_point(tokens, index, None, where)
        first = len(elements)
        mask = ""
        while index < count and tokens[index][0] != "NEW":
            word, line = tokens[index]
            if word == "MASK":
                mask = tokens[index + 1][0] if index + 1 < count else ""
                index += 2
                continue
            if word == "(":
                following, index = read_point(tokens, index, point, where)
                low, high = sorted((point, following))
                elements.append(("swire", layer, width + " " + style, low, high, mask))
                point = following
            elif word in (")", ";", "+"):
                raise DefError(f"{where(line)}: unparsed special wiring at {word}")
            else:
                index += 1
                array = ""
                if index < count and tokens[index][0] in ORIENTS:
                    array = tokens[index][0]
                    index += 1
                if index < count and tokens[index][0] == "DO":
                    words = [w for w, _ in tokens[index:index + 8]]
                    if len(words) != 8 or words[2] != "BY" or words[4] != "STEP":
                        raise DefError(f"{where(line)}: unparsed via array")
                    array += " " + " ".join(words)
                    index += 8
                elements.append(("svia", word, (point[0], point[1]), array + " " + style, mask))
                if word not in via_layers:
                    raise DefError(f"{where(line)}: via {word} is defined neither in the DEF nor in the LEF")
                bottom, _, top = via_layers[word]
                if layer not in (bottom, top):
                    raise DefError(f"{where(line)}: via {word} does not reach {layer}")
                layer = top if layer == bottom else bottom
            mask = ""
        if len(elements) == first:
            elements.append(("sdot", layer, width + " " + style, point, mask))
    return elements


def element_layers(element, via_layers):
    """(layer, kind) of each mask that an element draws on; vias draw a cut and two enclosures."""
    kind = element[0]
    if kind in ("via", "svia"):
        bottom, cut, top = via_layers[element[1]]
        return [(bottom, "enclosure"), (cut, "cut"), (top, "enclosure")]
    if kind == "virtual":
        return []
    return [(element[1], "wire")]


def read_nets(def_file: DefFile, via_layers, parsed: dict):
    """Connections, rule and wiring elements of every net, from NETS and SPECIALNETS together.

    PARSED holds the parts of each statement text already read, so that a statement that
    both DEFs hold alike is read once."""
    nets = {}
    for section_name in ("SPECIALNETS", "NETS"):
        section = def_file.sections.get(section_name)
        if section is None:
            continue
        for name, statement in section.statements.items():
            key = (section_name, def_file.text(statement))
            if key not in parsed:
                tokens = def_file.tokens(statement)
                rule = ""
                if section_name == "NETS":
                    connections, options, wiring = net_parts(tokens, def_file.where)
                    rule = next((words[0] for keyword, words in options if keyword == "NONDEFAULTRULE"), "")
                    elements = []
                    for _, wiring_tokens, _, _ in wiring:
                        elements.extend(regular_wiring(wiring_tokens, def_file.where, via_layers))
                else:
                    connections, elements = special_parts(tokens, def_file.where, via_layers)
                parsed[key] = (connections, rule, Counter(elements))
            connections, rule, elements = parsed[key]
            entry = nets.setdefault(name, {"pins": set(), "rule": "", "shapes": Counter()})
            entry["pins"].update(connections)
            entry["rule"] = entry["rule"] or rule
            entry["shapes"].update(elements)
    return nets


def component_changes(before: DefFile, after: DefFile):
    changes = {"added": [], "removed": [], "resized": [], "moved": [], "changed": []}
    sections = [d.sections.get("COMPONENTS") for d in (before, after)]
    if None in sections:
        raise DefError("both DEFs need a COMPONENTS section")
    old, new = ({name: d.text(s) for name, s in section.statements.items()} for d, section in zip((before, after), sections))
    changes["removed"] = sorted(set(old) - set(new))
    changes["added"] = sorted(set(new) - set(old))
    for name in sorted(set(old) & set(new)):
        if old[name] == new[name] or old[name].split() == new[name].split():
            continue
        old[name], new[name] = old[name].split()[2:], new[name].split()[2:]
        if old[name][0] != new[name][0]:
            changes["resized"].append(f"{name} {old[name][0]} -> {new[name][0]}")
        place = [placement(words) for words in (old[name], new[name])]
        if place[0] != place[1]:
            changes["moved"].append(f"{name} {' '.join(place[0])} -> {' '.join(place[1])}")
        if old[name][0] == new[name][0] and place[0] == place[1]:
            changes["changed"].append(name)
    return changes


def placement(words):
    for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
        if status in words:
            at = words.index(status)
            return words[at:at + (1 if status == "UNPLACED" else 6)]
    return []


def pin_changes(before: DefFile, after: DefFile):
    """Block pins whose statements differ, with the layers they name."""
    found = {}
    sections = [d.sections.get("PINS") for d in (before, after)]
    if None in sections:
        return found
    old, new = ({name: d.words(s) for name, s in section.statements.items()} for d, section in zip((before, after), sections))
    for name in sorted(set(old) | set(new)):
        if old.get(name) != new.get(name):
            layers = set()
            for words in (old.get(name, []), new.get(name, [])):
                layers |= {words[i + 1] for i, word in enumerate(words[:-1]) if word == "LAYER"}
            found[name] = sorted(layers)
    return found


def other_lines(def_file: DefFile):
    """Every line outside the parsed sections, with the section counts left out."""
    inside = set()
    for name, section in def_file.sections.items():
        if name in PARSED_SECTIONS:
            inside.update(range(section.first, section.last + 1))
    lines = [line.strip() for index, line in enumerate(def_file.lines) if index not in inside]
    return [line for line in lines if line]


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the released layout")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--touched", help="file of the nets that may change; anything else that changes fails")
    args = parser.parse_args(argv)
    try:
        layers, order, via_layers = read_lef(args.lef)
        before, after = DefFile(args.before), DefFile(args.after)
        before_vias, after_vias = def_via_layers(before, layers, order), def_via_layers(after, layers, order)
        via_changes = sorted(name for name in set(before_vias) & set(after_vias) if before_vias[name] != after_vias[name])
        before_layers = dict(via_layers, **{name: value[0] for name, value in before_vias.items()})
        after_layers = dict(via_layers, **{name: value[0] for name, value in after_vias.items()})
        parsed = {}
        before_nets = read_nets(before, before_layers, parsed)
        if before_layers != after_layers:
            parsed = {}
        after_nets = read_nets(after, after_layers, parsed)
        components = component_changes(before, after)
        pins = pin_changes(before, after)
        others = set(other_lines(before)) ^ set(other_lines(after))
        touched = set(read_names(args.touched, allow_empty=True)) if args.touched else None
    except (DefError, OSError) as error:
        print(f"wiring_changes: {error}", file=sys.stderr)
        return 2

    all_layers = dict(before_layers, **after_layers)
    failures = []
    summary = {}
    changed = []
    rewired_only = []
    for name in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get(name, {"pins": set(), "rule": "", "shapes": Counter()})
        new = after_nets.get(name, {"pins": set(), "rule": "", "shapes": Counter()})
        removed = old["shapes"] - new["shapes"]
        added = new["shapes"] - old["shapes"]
        if old["rule"] != new["rule"]:
            added.update({("rule", new["rule"]): 1})
        pins_changed = old["pins"] != new["pins"]
        if not removed and not added:
            if pins_changed:
                rewired_only.append((name, "no wiring" if not new["shapes"] and len(new["pins"]) > 1 else "its old wiring"))
            continue
        net_layers = set()
        for sign, shapes in (("+", added), ("-", removed)):
            for element, number in shapes.items():
                if element[0] == "rule":
                    marks = [(layer, "wire") for layer in {e[1] for e in new["shapes"] if e[0] in ("wire", "rect", "dot")}]
                else:
                    marks = element_layers(element, all_layers)
                for layer, kind in marks:
                    net_layers.add(layer)
                    summary.setdefault(layer, {"nets": set(), "wire+": 0, "wire-": 0, "cut+": 0, "cut-": 0,
                                               "enclosure+": 0, "enclosure-": 0})
                    summary[layer]["nets"].add(name)
                    summary[layer][kind + sign] += number
        state = "new" if name not in before_nets else "removed" if name not in after_nets else "changed"
        changed.append(name)
        ordered = sorted(net_layers, key=lambda layer: order.index(layer) if layer in order else len(order))
        print(f"net {name}: {state}, {' '.join(ordered) or 'no layer (virtual links)'}, "
              f"{sum(added.values())} shapes added, {sum(removed.values())} removed"
              + (", pins changed" if pins_changed else ""))
        if touched is not None and name not in touched:
            failures.append(f"net {name} is not listed as touched and its wiring differs")

    for name, wiring in rewired_only:
        print(f"net {name}: pins changed, {wiring}")
        if touched is not None:
            failures.append(f"net {name} has other pins and {wiring}")
    if touched is not None:
        for name in sorted(touched - set(before_nets) - set(after_nets)):
            failures.append(f"listed net {name} is in neither DEF")
    for name in via_changes:
        print(f"via {name}: defined differently, on {' '.join(all_layers[name])}")
        failures.append(f"via {name} is defined differently")
    for name, pin_layers in pins.items():
        print(f"pin {name}: changed, on {' '.join(pin_layers)}")
        if touched is not None:
            failures.append(f"block pin {name} changed")
    for line in sorted(others)[:20]:
        print(f"other: {line}")
    if others and touched is not None:
        failures.append(f"{len(others)} lines outside the nets, pins, vias and components differ")

    print(f"components: {len(components['added'])} added, {len(components['removed'])} removed, "
          f"{len(components['resized'])} resized, {len(components['moved'])} moved, "
          f"{len(components['changed'])} changed otherwise")
    for kind in ("added", "removed", "resized", "moved", "changed"):
        for line in components[kind][:20]:
            print(f"component {kind}: {line}")
        if components[kind] and touched is not None:
            failures.append(f"{len(components[kind])} components {kind}")
    print(f"nets: {len(changed)} with other wiring, {len(rewired_only)} with other pins alone, "
          f"of {len(set(before_nets) | set(after_nets))}")

    print(f"{'layer':<8}{'nets':>6}{'wires+':>8}{'wires-':>8}{'cuts+':>8}{'cuts-':>8}{'encl+':>8}{'encl-':>8}")
    masks = []
    for layer in sorted(summary, key=lambda layer: order.index(layer) if layer in order else len(order)):
        row = summary[layer]
        print(f"{layer:<8}{len(row['nets']):>6}{row['wire+']:>8}{row['wire-']:>8}{row['cut+']:>8}{row['cut-']:>8}"
              f"{row['enclosure+']:>8}{row['enclosure-']:>8}")
        only_enclosures = not (row["wire+"] or row["wire-"] or row["cut+"] or row["cut-"])
        masks.append(layer + (" (via enclosures only)" if only_enclosures else ""))
    print(f"masks to remake: {', '.join(masks) if masks else 'none'}")
    for failure in failures:
        print(f"wiring_changes: {failure}", file=sys.stderr)
    if failures:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
