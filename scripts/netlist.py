# ---------------------------------------------------------------------------
# netlist.py : structural Verilog reader for the own checks
# ---------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|[(){};,.=]|(\S)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICGx")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bits(range_token, name):
    high, low = (int(value) for value in range_token[1:-1].split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = []
        for match in TOKEN.finditer(text):
            if match.group(1):
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{path}:{line}: unread character '{match.group(1)}'")
            tokens.append(match.group(0))
        if not tokens:
            raise NetlistError(f"{path} holds no Verilog")
        module = None
        statement = []
        for token in tokens:
            if token == "endmodule" and not statement:
                module = None
            elif token != ";":
                statement.append(token)
            else:
                module = take(path, statement, module, modules)
                statement = []
        if statement or module is not None:
            raise NetlistError(f"{path} ends inside a statement or a module")
    return modules


def take(path, statement, module, modules):
    """Adds one statement to its module, and returns the open module."""
    word = statement[0]
    if word == "module":
        module = Module(unescape(statement[1]))
        modules[module.name] = module
    elif module is None:
        raise NetlistError(f"{path}: '{word}' outside a module")
    elif word in ("input", "output", "inout", "wire"):
        declared = statement[1:]
        width = declared.pop(0) if declared and declared[0].startswith("[") else None
        for name in (unescape(token) for token in declared if token != ","):
            if word != "wire":
                module.ports[name] = (word, bits(width, name) if width else [name])
    elif word == "assign":
        if len(statement) != 4 or statement[2] != "=":
            raise NetlistError(f"{path}: unread assign {' '.join(statement)}")
        module.aliases[unescape(statement[1])] = unescape(statement[3])
    else:
        module.instances.append(instance(path, statement))
    return module


def instance(path, statement):
    """Master, name and the nets of each pin, most significant bit first."""
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: unread statement {' '.join(statement[:8])}")
    master, name = statement[0], unescape(statement[1])
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise NetlistError(f"{path}: unread pin list of {name}")
        pin = statement[position + 1]
        close = statement.index(")", position + 3)
        pins[pin] = [unescape(token) for token in statement[position + 3:close] if token not in "{},"]
        position = close + 1
    return master, name, pins


def drives(modules, master, pin):
    """Whether a pin drives its net: kit cells by pin name, read modules
    by their ports, and other macros by an 'out' in the name."""
    if master in modules:
        return modules[master].ports.get(pin, ("input",))[0] == "output"
    if CELL.match(master):
        return pin in CELL_OUTPUTS
    return "out" in pin


def resolve(module, net):
    """A net after every assign, so that both names reach one driver."""
    seen = set()
    while net in module.aliases and net not in seen:
        seen.add(net)
        net = module.aliases[net]
    return net


def connectivity(module, modules):
    """Driver of each net and the readers of each net, as (master,
    instance, pin). A bus pin of a read module is named by its bit."""
    drivers = {}
    readers = {}
    for master, name, pins in module.instances:
        for pin, nets in pins.items():
            output = drives(modules, master, pin)
            port = modules[master].ports.get(pin) if master in modules else None
            pin_bits = port[1] if port and len(port[1]) == len(nets) and len(nets) > 1 else [pin] * len(nets)
            for net, pin_bit in zip(nets, pin_bits):
                net = resolve(module, net)
                if output:
                    drivers[net] = (master, name, pin_bit)
                else:
                    readers.setdefault(net, []).append((master, name, pin_bit))
    for port, (direction, port_bits) in module.ports.items():
        for bit in port_bits:
            if direction == "input":
                drivers[resolve(module, bit)] = ("port", bit, None)
            else:
                readers.setdefault(resolve(module, bit), []).append(("port", bit, None))
    return drivers, readers


def top_of(modules):
    """The one module that no other instantiates."""
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top among {tops}")
    return tops[0]
