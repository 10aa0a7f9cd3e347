"""Splices the routed wiring of listed nets into a DEF, leaving every other byte of it as it was."""

from __future__ import annotations

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

SECTION_START = re.compile(r"^([A-Z]+) (\d+) ;$")
TOKEN = re.compile(r"\S+")
NAMED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS"}
WIRING_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "PATTERN": 1,
               "ESTCAP": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "SHIELDNET": 1}


class DefError(Exception):
    pass


@dataclass
class Statement:
    name: str
    first: int
    last: int


@dataclass
class Section:
    name: str
    first: int
    last: int
    statements: dict[str, Statement]


class DefFile:
    """The lines of a DEF and its counted sections, each split into statements."""

    def __init__(self, path):
        self.path = str(path)
        self.lines = Path(path).read_text(encoding="latin-1").split("\n")
        self.sections: dict[str, Section] = {}
        index = 0
        while index < len(self.lines):
            match = SECTION_START.match(self.lines[index])
            if match:
                section = self._read_section(match.group(1), int(match.group(2)), index)
                self.sections[section.name] = section
                index = section.last
            index += 1

    def where(self, index: int) -> str:
        return f"{self.path}:{index + 1}"

    def _read_section(self, name: str, count: int, first: int) -> Section:
        statements: dict[str, Statement] = {}
        if name not in NAMED_SECTIONS:
            for index in range(first + 1, len(self.lines)):
                if self.lines[index].split() == ["END", name]:
                    return Section(name, first, index, statements)
            raise DefError(f"{self.where(first)}: {name} has no END")
        start = None
        for index in range(first + 1, len(self.lines)):
            line = self.lines[index]
            if start is None:
                words = line.split()
                if not words:
                    continue
                if words == ["END", name]:
                    if len(statements) != count:
                        raise DefError(f"{self.where(first)}: {name} counts {count} statements, found {len(statements)}")
                    return Section(name, first, index, statements)
                if words[0] != "-" or len(words) < 2:
                    raise DefError(f"{self.where(index)}: unparsed line in {name}: {line.strip()}")
                start = index
                label = words[1]
            elif ";" not in line:
                continue
            else:
                words = line.split()
            if ";" in words[:-1]:
                raise DefError(f"{self.where(index)}: a statement ends inside the line: {line.strip()}")
            if words and words[-1] == ";":
                if label in statements:
                    raise DefError(f"{self.where(start)}: {label} appears twice in {name}")
                statements[label] = Statement(label, start, index)
                start = None
        raise DefError(f"{self.where(first)}: {name} has no END")

    def text(self, statement: Statement) -> str:
        return "\n".join(self.lines[statement.first:statement.last + 1])

    def tokens(self, statement: Statement) -> list[tuple[str, int]]:
        found = []
        for index in range(statement.first, statement.last + 1):
            found.extend((word, index) for word in self.lines[index].split())
        return found

    def words(self, statement: Statement) -> list[str]:
        return " ".join(self.lines[statement.first:statement.last + 1]).split()


def net_parts(tokens, where):
    """Splits a net statement's tokens into its connections, options and wiring (status, tokens)."""
    if len(tokens) < 3 or tokens[0][0] != "-" or tokens[-1][0] != ";":
        raise DefError(f"{where(tokens[0][1])}: not a net statement")
    connections = []
    options = []
    wiring = []
    position = 2
    end = len(tokens) - 1
    while position < end and tokens[position][0] == "(":
        close = position + 1
        while close < end and tokens[close][0] != ")":
            close += 1
        words = [word for word, _ in tokens[position + 1:close]]
        if close == end or len(words) not in (2, 4) or (len(words) == 4 and words[2:] != ["+", "SYNTHESIZED"]):
            raise DefError(f"{where(tokens[position][1])}: unparsed connection")
        connections.append((words[0], words[1]))
        position = close + 1
    while position < end:
        word, line = tokens[position]
        if word != "+" or position + 1 >= end:
            raise DefError(f"{where(line)}: unparsed net option at {word}")
        keyword = tokens[position + 1][0]
        stop = position + 2
        while stop < end and tokens[stop][0] != "+":
            stop += 1
        if keyword in WIRING_STATUS:
            wiring.append((keyword, tokens[position + 2:stop], position, stop))
        elif keyword == "PROPERTY" and (stop - position - 2) % 2 == 0:
            options.append((keyword, [w for w, _ in tokens[position + 2:stop]]))
        elif keyword in NET_OPTIONS and stop - position - 2 == NET_OPTIONS[keyword]:
            options.append((keyword, [w for w, _ in tokens[position + 2:stop]]))
        else:
            raise DefError(f"{where(line)}: unparsed net option + {keyword}")
        position = stop
    return connections, options, wiring


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_point(tokens, index, previous, where):
    """A point ( x y [ext] ), where * repeats the previous point's coordinate."""
    if index + 3 < len(tokens) and tokens[index][0] == "(" and tokens[index + 3][0] == ")":
        x, y = tokens[index + 1][0], tokens[index + 2][0]
        try:
            return (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y), -1), index + 4
        except (TypeError, ValueError):
            raise DefError(f"{where(tokens[index][1])}: unparsed point ( {x} {y} )") from None
    words = []
    if index >= len(tokens) or tokens[index][0] != "(":
        raise DefError(f"{where(tokens[min(index, len(tokens) - 1)][1])}: a point was expected")
    close = index + 1
    while close < len(tokens) and tokens[close][0] != ")":
        words.append(tokens[close][0])
        close += 1
    if close == len(tokens) or len(words) not in (2, 3):
        raise DefError(f"{where(tokens[index][1])}: unparsed point")
    try:
        x = previous[0] if words[0] == "*" else int(words[0])
        y = previous[1] if words[1] == "*" else int(words[1])
        extension = int(words[2]) if len(words) == 3 else -1
    except (TypeError, ValueError):
        raise DefError(f"{where(tokens[index][1])}: unparsed point ( {' '.join(words)} )") from None
    return (x, y, extension), close + 1


def regular_wiring(tokens, where, via_layers=None):
    """The elements of regular wiring: wire segments, vias, patches, dots and virtual links.

    A path goes on, after a via, on the via's other metal layer, which VIA_LAYERS gives as
    (bottom, cut, top) for each via name."""
    elements = []
    index = 0
    count = len(tokens)
    while index < count:
        if index:
            if tokens[index][0] != "NEW":
                raise DefError(f"{where(tokens[index][1])}: unparsed wiring at {tokens[index][0]}")
            index += 1
        if index >= count:
            raise DefError(f"{where(tokens[-1][1])}: wiring ends after NEW")
        layer = tokens[index][0]
        index += 1
        rule = ""
        if index < count and tokens[index][0] == "TAPER":
            rule = "TAPER"
            index += 1
        elif index < count and tokens[index][0] == "TAPERRULE":
            rule = "TAPERRULE " + tokens[index + 1][0]
            index += 2
        if index < count and tokens[index][0] == "STYLE":
            rule += " STYLE " + tokens[index + 1][0]
            index += 2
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
                elements.append(("wire", layer, rule, low, high, mask))
                point = following
            elif word == "RECT":
                box = [w for w, _ in tokens[index + 1:index + 7]]
                if len(box) != 6 or box[0] != "(" or box[5] != ")":
                    raise DefError(f"{where(line)}: unparsed RECT")
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in box[1:5])
                except ValueError:
                    raise DefError(f"{where(line)}: unparsed RECT") from None
                x, y = point[0], point[1]
                elements.append(("rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2), mask))
                index += 7
            elif word == "VIRTUAL":
                following, index = read_point(tokens, index + 1, point, where)
                elements.append(("virtual", "", "", point, following, ""))
                point = following
            elif word in (")", ";", "+"):
                raise DefError(f"{where(line)}: unparsed wiring at {word}")
            else:
                index += 1
                orient = ""
                if index < count and tokens[index][0] in ORIENTS:
                    orient = tokens[index][0]
                    index += 1
                elements.append(("via", word, (point[0], point[1]), orient, mask))
                if via_layers is not None:
                    if word not in via_layers:
                        raise DefError(f"{where(line)}: via {word} is defined neither in the DEF nor in the LEF")
                    bottom, _, top = via_layers[word]
                    if layer not in (bottom, top):
                        raise DefError(f"{where(line)}: via {word} does not reach {layer}")
                    layer = top if layer == bottom else bottom
            mask = ""
        if len(elements) == first:
            elements.append(("dot", layer, rule, point, mask))
    return elements


def read_names(path, allow_empty: bool = False) -> list[str]:
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.strip()
        if name and not name.startswith("#") and name not in names:
            names.append(name)
    if not names and not allow_empty:
        raise DefError(f"{path} lists no net")
    return names


def span_text(lines_text: str, tokens_at, first: int, stop: int) -> tuple[int, int]:
    """Character range of tokens first..stop-1 of a statement, from the start of the line of the first when
    only blanks stand before it."""
    start = tokens_at[first].start()
    line_start = lines_text.rfind("\n", 0, start) + 1
    if not lines_text[line_start:start].strip():
        start = line_start
    return start, tokens_at[stop - 1].end()


def splice(patched: DefFile, routed: DefFile, names: list[str]) -> tuple[list[str], dict]:
    routed_nets = routed.sections.get("NETS")
    patched_nets = patched.sections.get("NETS")
    if routed_nets is None or patched_nets is None:
        raise DefError("both DEFs need a NETS section")
    routed_special = routed.sections.get("SPECIALNETS")
    replacements: dict[int, tuple[int, list[str]]] = {}
    vias_needed: set[str] = set()
    figures = {"nets": 0, "unwired": 0, "vias_added": 0}
    for name in names:
        if routed_special is not None and name in routed_special.statements:
            raise DefError(f"net {name} is held as a special net, not routed, in {routed.path}")
        if name not in routed_nets.statements:
            raise DefError(f"net {name} is missing in {routed.path}")
        if name not in patched_nets.statements:
            raise DefError(f"net {name} is missing in {patched.path}")
        source = routed_nets.statements[name]
        target = patched_nets.statements[name]
        source_tokens = routed.tokens(source)
        target_tokens = patched.tokens(target)
        source_pins, _, source_wiring = net_parts(source_tokens, routed.where)
        target_pins, _, target_wiring = net_parts(target_tokens, patched.where)
        if sorted(source_pins) != sorted(target_pins):
            raise DefError(f"net {name} connects other pins in {routed.path} than in {patched.path}")
        if not source_wiring and len(source_pins) > 1:
            raise DefError(f"net {name} has {len(source_pins)} pins and no wiring in {routed.path}")

        # the routed wiring, as the routed DEF writes it
        source_text = routed.text(source)
        source_at = list(TOKEN.finditer(source_text))
        pieces = []
        for _, wiring_tokens, first, stop in source_wiring:
            vias_needed |= {element[1] for element in regular_wiring(wiring_tokens, routed.where) if element[0] == "via"}
            begin, end = span_text(source_text, source_at, first, stop)
            piece = source_text[begin:end]
            pieces.append(piece if piece.startswith((" ", "\t")) else "\n" + piece)

        # the patched statement without its own wiring, and the routed wiring before its end
        target_text = patched.text(target)
        target_at = list(TOKEN.finditer(target_text))
        kept = []
        cursor = 0
        for _, _, first, stop in target_wiring:
            begin, end = span_text(target_text, target_at, first, stop)
            kept.append(target_text[cursor:begin].rstrip())
            cursor = end
        close = target_at[-1].start()
        kept.append(target_text[cursor:close].rstrip())
        text = "".join(kept)
        for piece in pieces:
            text += piece if piece.startswith("\n") else "\n" + piece
        text += " ;"
        replacements[target.first] = (target.last, text.split("\n"))
        figures["nets"] += 1
        if not source_wiring:
            figures["unwired"] += 1

    # vias that the router made for the spliced wiring
    vias_added: list[str] = []
    routed_vias = routed.sections.get("VIAS")
    patched_vias = patched.sections.get("VIAS")
    for via in sorted(vias_needed):
        if routed_vias is None or via not in routed_vias.statements:
            continue
        definition = routed.text(routed_vias.statements[via])
        if patched_vias is None:
            raise DefError(f"{patched.path} has no VIAS section for the routed via {via}")
        if via in patched_vias.statements:
            if patched.text(patched_vias.statements[via]).split() != definition.split():
                raise DefError(f"via {via} is defined differently in {routed.path} and {patched.path}")
            continue
        vias_added.extend(definition.split("\n"))
        figures["vias_added"] += 1

    output = []
    index = 0
    while index < len(patched.lines):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last + 1
            continue
        if vias_added and patched_vias is not None:
            if index == patched_vias.first:
                count = len(patched_vias.statements) + figures["vias_added"]
                output.append(f"VIAS {count} ;")
                index += 1
                continue
            if index == patched_vias.last:
                output.extend(vias_added)
        output.append(patched.lines[index])
        index += 1
    return output, figures


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the nets")
    parser.add_argument("--into", required=True, help="patched DEF that takes their wiring")
    parser.add_argument("--out", required=True, help="spliced DEF")
    args = parser.parse_args(argv)
    try:
        names = read_names(args.nets)
        patched = DefFile(args.into)
        routed = DefFile(args.routed)
        output, figures = splice(patched, routed, names)
    except (DefError, OSError) as error:
        print(f"splice_nets: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(output), encoding="latin-1")
    print(f"splice_nets: {figures['nets']} nets spliced ({figures['unwired']} with fewer than two pins and no wiring), "
          f"{figures['vias_added']} via definitions added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
