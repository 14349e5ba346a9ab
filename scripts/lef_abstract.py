"""Reads the size and pins of one macro from a LEF abstract."""
import re


class LefError(Exception):
    pass


def read_macro(path):
    """Returns {name, size, origin, pins}, pins as {name: {direction, use, rects}}
    with rects as (layer, x0, y0, x1, y1) in um."""
    try:
        with open(path) as source:
            lines = [line.split("#", 1)[0].strip() for line in source]
    except OSError as error:
        raise LefError(str(error))

    macro = None
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        # MACRO HEADER
        if keyword == "MACRO":
            if macro is not None:
                raise LefError(f"{path}:{number}: a second macro, {words[1]}")
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
            continue
        if macro is None or keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            continue
        if pin is None and keyword == "SIZE":
            match = re.fullmatch(r"SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", line)
            if not match:
                raise LefError(f"{path}:{number}: cannot read {line!r}")
            macro["size"] = (float(match.group(1)), float(match.group(2)))
            continue
        if pin is None and keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
            continue

        # PINS
        if keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            continue
        if pin is None:
            continue
        if keyword == "END" and len(words) == 1:
            in_port = False
            layer = None
            continue
        if keyword == "END":
            pin = None
            continue
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"{path}:{number}: cannot read {line!r}")
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif in_port:
            raise LefError(f"{path}:{number}: a port shape other than RECT: {line!r}")

    if macro is None:
        raise LefError(f"{path} holds no macro")
    if macro["size"] is None:
        raise LefError(f"{path} gives no SIZE for {macro['name']}")
    if not macro["pins"]:
        raise LefError(f"{path} gives no pin for {macro['name']}")
    empty = [name for name, pin in macro["pins"].items() if not pin["rects"]]
    if empty:
        raise LefError(f"{path}: pins without a shape: {', '.join(empty[:5])}")
    return macro
