import re


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)


def statement(text, name):
    """Start and end of the instance statement of NAME, escaped or plain."""
    for written in ('\\' + name + ' ', name):
        match = re.search(r'^\s*\S+\s+' + re.escape(written) + r'\s*\(', text, re.M)
        if match:
            return match.start(), text.index(';', match.end()) + 1
    raise SystemExit(f'no instance {name} in the netlist')


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r'\.' + pin + r'\(\s*(.*?)\s*\)', text[start:end], re.S)
    if not match:
        raise SystemExit(f'{name} has no pin {pin}')
    return match.group(1)


def replace_statement(text, name, new):
    start, end = statement(text, name)
    return text[:start] + new + text[end:]


def connect(text, name, pin, net):
    start, end = statement(text, name)
    body = re.sub(r'(\.' + pin + r'\()\s*.*?\s*(\))', lambda match: match.group(1) + net + match.group(2),
                  text[start:end], count=1, flags=re.S)
    return text[:start] + body + text[end:]
