import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # names in header order
        self.directions = {}            # port name: input, output or inout
        self.ranges = {}                # declared name: (msb, lsb)
        self.instances = []             # (master, name, {pin: [bit net, ...] msb first})
        self.assigns = []               # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


def strip(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    """The modules of a structural Verilog netlist, keyed by name."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if tokens[position] != word:
            raise NetlistError(f"{path}: expected '{word}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def expression(module):
        """Bit nets of one connection expression, msb first; constants as '0', '1' or 'x'."""
        nonlocal position
        word = tokens[position]
        if word == "{":
            position += 1
            found = []
            while tokens[position] != "}":
                found += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return found
        if re.fullmatch(r"\d+'[bB][01xzXZ_]+", word):
            position += 1
            digits = word.split("'")[1][1:].replace("_", "").lower()
            return ["x" if digit in "xz" else digit for digit in digits]
        if re.fullmatch(r"\d+'[hHdDoO].*", word):
            position += 1
            width, value = word.split("'")
            base = {"h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [str((number >> index) & 1) for index in range(int(width) - 1, -1, -1)]
        name = strip(word)
        position += 1
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                second = int(tokens[position + 3])
                position += 5
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(strip(tokens[position + 1]))
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(strip(tokens[position]))
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                declared = None
                if tokens[position] == "[":
                    declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = strip(tokens[position])
                    if word != "wire":
                        module.directions[name] = word
                    if declared:
                        module.ranges[name] = declared
                    position += 1
                    if tokens[position] == ";":
                        position += 1
                        break
                    expect(",")
            elif word == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
                master = strip(word)
                name = strip(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = strip(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((master, name, pins))
            else:
                raise NetlistError(f"{path}: cannot read '{' '.join(tokens[position:position + 8])}'")
        position += 1
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def vt_flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None
