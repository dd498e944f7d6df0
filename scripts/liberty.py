"""Liberty reader"""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();,:]|(?:[^\s{}();,:"\[]|\[[^\]]*\])+')


class LibertyError(Exception):
    pass


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def numbers(text):
    """Return the numbers of a Liberty value list such as values("1, 2", "3, 4")."""
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def parse(text, source="<text>"):
    """Return the top group (usually the library) of a Liberty text."""
    items = tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise LibertyError(f"{source}: ends early" + (f", expected '{expected}'" if expected else ""))
        token = items[position]
        if expected is not None and token != expected:
            raise LibertyError(f"{source}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return items[position] if position < len(items) else None

    def arguments():
        take("(")
        values = []
        while peek() != ")":
            token = take()
            if token != ",":
                values.append(unquote(token))
        take(")")
        return values

    def body(group):
        while peek() != "}":
            name = take()
            if name in "{}();,:":
                raise LibertyError(f"{source}: unexpected '{name}' at token {position - 1}")
            if peek() == ":":
                take(":")
                group.attributes.setdefault(name, []).append(unquote(take()))
                if peek() == ";":
                    take(";")
                continue
            values = arguments()
            if peek() == "{":
                take("{")
                child = Group(name, values)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, []).append(values)
                if peek() == ";":
                    take(";")

    kind = take()
    top = Group(kind, arguments())
    take("{")
    body(top)
    take("}")
    if peek() is not None:
        raise LibertyError(f"{source}: text after the end of {kind}")
    return top


def read(path):
    with open(path) as handle:
        return parse(handle.read(), str(path))


def pins(cell):
    """Yield (bit names, pin group, enclosing bus or None) for every pin of a cell."""
    for group in cell.groups:
        if group.kind == "pin":
            yield expand(group.args), group, None
        elif group.kind == "bus":
            members = [pin for pin in group.groups if pin.kind == "pin"]
            if not members:
                yield expand(group.args), group, group
            for pin in members:
                yield expand(pin.args), pin, group


def expand(names):
    """Expand bus ranges such as addr0[8:0] into bit names."""
    bits = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if not match:
            bits.append(name)
            continue
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        bits.extend(f"{base}[{index}]" for index in range(high, low + step, step))
    return bits


def table(group, library):
    """Return (index by variable, values) of a lookup table group."""
    template = None
    if group.args and group.args[0] != "scalar":
        for candidate in library.groups:
            if candidate.kind.endswith("_template") and candidate.name() == group.args[0]:
                template = candidate
    axes = {}
    for number in (1, 2, 3):
        variable = template.attribute(f"variable_{number}") if template else None
        index = group.attribute(f"index_{number}") or (template.attribute(f"index_{number}") if template else None)
        if variable and index:
            axes[variable] = numbers(index[0])
    values = group.attribute("values")
    if values is None:
        raise LibertyError(f"table {group.kind}({group.name()}) has no values")
    return axes, numbers(" ".join(values))
