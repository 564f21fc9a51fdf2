# ============================================================================
# liberty.py  Liberty reader and Boolean function evaluator
# ============================================================================

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        values = self.attrs.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.groups:
            if group.kind == kind and group.args and group.args[0] == name:
                return group
        return None


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


# ---------------------------------------------------------------- reader
def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\r?\n', ' ', text)
    return TOKEN.findall(text)


def parse(text):
    items = tokens(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(items) or items[position] != token:
            found = items[position] if position < len(items) else 'end of file'
            raise LibertyError(f'expected {token!r}, found {found!r} at token {position}')
        position += 1

    def statement(parent):
        nonlocal position
        name = items[position]
        position += 1
        if items[position] == ':':
            # Some kit files leave out the semicolon, so an attribute also
            # ends where the next one or the end of its group begins.
            position += 1
            words = [unquote(items[position])]
            position += 1
            while items[position] != ';':
                if items[position] in ('}', '{') or items[position + 1] in (':', '('):
                    break
                words.append(unquote(items[position]))
                position += 1
            if items[position] == ';':
                position += 1
            parent.attrs.setdefault(name, []).append(' '.join(words))
            return
        expect('(')
        args = []
        while items[position] != ')':
            if items[position] != ',':
                args.append(unquote(items[position]))
            position += 1
        position += 1
        if position < len(items) and items[position] == '{':
            position += 1
            group = Group(name, args)
            while items[position] != '}':
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(items) and items[position] == ';':
                position += 1
            parent.attrs.setdefault(name, []).append(args)

    root = Group('root', [])
    while position < len(items):
        statement(root)
    libraries = root.children('library')
    if len(libraries) != 1:
        raise LibertyError('the file holds no single library group')
    return libraries[0]


def read(path):
    with open(path) as handle:
        return parse(handle.read())


# ---------------------------------------------------------------- functions
# Liberty precedence: ! and ' bind tightest, then ^, then AND (* & or
# juxtaposition), then OR (+ |).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    items = []
    rest = text.strip()
    while rest:
        match = FUNCTION_TOKEN.match(rest)
        if not match:
            raise LibertyError(f'cannot read function {text!r} at {rest!r}')
        items.append(match.group(1))
        rest = rest[match.end():].strip()
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f'function {text!r} ends early')
        if token == '!':
            take()
            node = ('not', primary())
        elif token == '(':
            take()
            node = disjunction()
            if take() != ')':
                raise LibertyError(f'unbalanced parentheses in {text!r}')
        elif token in ('0', '1'):
            take()
            node = ('const', int(token))
        elif re.match(r'[A-Za-z_]', token):
            take()
            node = ('pin', token)
        else:
            raise LibertyError(f'unexpected {token!r} in function {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                node = ('and', node, exclusive())
            elif token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token)):
                node = ('and', node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    tree = disjunction()
    if position != len(items):
        raise LibertyError(f'trailing {items[position]!r} in function {text!r}')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'pin':
        if tree[1] not in values:
            raise LibertyError(f'no value for pin {tree[1]}')
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def verilog(tree):
    kind = tree[0]
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'pin':
        return tree[1]
    if kind == 'not':
        return f'~{verilog(tree[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog(tree[1])} {operator} {verilog(tree[2])})'


def pins_of(tree):
    if tree[0] == 'pin':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    found = set()
    for node in tree[1:]:
        found |= pins_of(node)
    return found
