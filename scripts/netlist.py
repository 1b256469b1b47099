import re


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, top, ports, instances, aliases):
        self.top = top
        self.ports = ports
        self.instances = instances
        self.aliases = aliases

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


STATEMENT = re.compile(r'^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', re.S)
KEYWORDS = {'wire', 'reg', 'supply0', 'supply1', 'tri', 'endmodule'}


def read(path):
    """a flat structural netlist: instances with their pin connections, by net name"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f'cannot read {path}: {error}')

    # escaped names may hold any character, so they are set aside before the text is split
    escaped = []

    def hide(match):
        escaped.append(match.group(0))
        return f' \x00{len(escaped) - 1}\x00 '

    text = re.sub(r'\\\S+', hide, text)
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)

    def restore(word):
        return re.sub(r'\x00(\d+)\x00', lambda match: escaped[int(match.group(1))], word).strip()

    modules = re.findall(r'\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b', text, flags=re.S)
    if len(modules) != 1:
        raise NetlistError(f'{path}: {len(modules)} modules, one flat module expected')
    top, _, body = modules[0]

    ports = {}
    instances = {}
    aliases = {}
    for statement in body.split(';'):
        if not statement.strip():
            continue
        word = statement.split()[0]
        if word in KEYWORDS:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, _, msb, lsb, names = declaration.groups()
            for name in names.split(','):
                name = restore(name)
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f'{name}[{bit}]'] = direction
            continue
        if word == 'assign':
            match = re.match(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$', statement)
            if not match:
                raise NetlistError(f'{path}: unparsed assignment: {restore(statement)[:200]}')
            aliases[restore(match.group(2))] = restore(match.group(1))
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            raise NetlistError(f'{path}: unparsed statement: {restore(statement)[:200]}')
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in PIN.findall(connections):
            pins[pin] = restore(net)
        if PIN.sub('', connections).replace(',', '').strip():
            raise NetlistError(f'{path}: unparsed connections of {restore(name)}')
        instances[restore(name)] = (master, pins)
    return Netlist(top, ports, instances, aliases)
