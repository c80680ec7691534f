# ============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = []
        self.aliases = []
        self.ports = {}
        self.connections = {}
        self._read()

    def _read(self):
        with open(self.path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise ValueError(f"{self.path}: expected one flat module, found {len(modules)}")

        position = tokens.index(";", modules[0]) + 1
        while position < len(tokens) and tokens[position] != "endmodule":
            end = tokens.index(";", position)
            self._statement(tokens[position:end])
            position = end + 1
        if position >= len(tokens):
            raise ValueError(f"{self.path}: no endmodule")

        for instance in self.instances:
            for pin, nets in instance.pins.items():
                for net in nets:
                    self.connections.setdefault(net, []).append((instance, pin))

    def _statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout"):
            width, names = self._declaration(words[1:])
            for name in names:
                self.ports[name] = (head, width)
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            equals = words.index("=")
            left = self._nets(words[1:equals])
            right = self._nets(words[equals + 1:])
            if len(left) != len(right):
                raise ValueError(f"{self.path}: unequal widths in assign {' '.join(words)}")
            self.aliases.extend(zip(left, right))
        elif len(words) >= 3 and words[2] == "(":
            self.instances.append(Instance(head, unescape(words[1]), self._pins(words[3:-1])))
        else:
            raise ValueError(f"{self.path}: unread statement {' '.join(words[:8])}")

    def _declaration(self, words):
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            width = (int(words[1]), int(words[3]))
            words = words[close + 1:]
        names = [unescape(word) for word in words if word != ","]
        return width, names

    def _pins(self, words):
        pins = {}
        position = 0
        while position < len(words):
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise ValueError(f"{self.path}: unread pin list near {' '.join(words[position:position + 6])}")
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[words[position + 1]] = self._nets(words[position + 3:end])
            position = end + 1
        return pins

    def _nets(self, words):
        if not words:
            return []
        if words[0] == "{":
            nets = []
            for part in split_commas(words[1:-1]):
                nets.extend(self._nets(part))
            return nets
        if "'" in words[0]:
            return [f"const:{words[0]}"]
        name = unescape(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 1:
            if name in self.ports and self.ports[name][1] is not None:
                high, low = self.ports[name][1]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        raise ValueError(f"{self.path}: unread net {' '.join(words)}")


def unescape(word):
    return word[1:] if word.startswith("\\") else word


def split_commas(words):
    parts = [[]]
    depth = 0
    for word in words:
        if word == "," and depth == 0:
            parts.append([])
            continue
        if word in "{[":
            depth += 1
        elif word in "}]":
            depth -= 1
        parts[-1].append(word)
    return [part for part in parts if part]

