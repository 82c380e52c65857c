#!/usr/bin/env python3
# Pin comparison of two LEF abstracts

import argparse
import re
import subprocess
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOKEN = re.compile(r"[^\s;]+|;")
# Pin statements that describe the pin itself, so a change fails
PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                "TAPERRULE")
LAYER_RULES = ("SPACING", "DESIGNRULEWIDTH", "WIDTH")


class LefError(Exception):
    pass


def log(text):
    print(f"compare_lef_pins: {text}", flush=True)


def tokens_of(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens += [(token, number) for token in TOKEN.findall(line)]
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return None
        return self.tokens[self.index + offset][0]

    def line(self):
        if self.done():
            return "end of file"
        return f"line {self.tokens[self.index][1]}"

    def take(self):
        if self.done():
            raise LefError("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self):
        # Tokens up to the closing semicolon, which a keyword never replaces
        start = self.line()
        words = []
        while True:
            if self.done():
                raise LefError(f"statement at {start} has no ';'")
            token = self.take()
            if token == ";":
                return words
            if token in ("PIN", "PORT", "END") and words:
                raise LefError(f"statement '{' '.join(words)}' at {start} has no ';'")
            words.append(token)


def database_units(reader_tokens):
    words = [token for token, _ in reader_tokens]
    for index, word in enumerate(words[:-3]):
        if word == "DATABASE" and words[index + 1] == "MICRONS":
            try:
                return int(words[index + 2])
            except ValueError:
                raise LefError(f"DATABASE MICRONS {words[index + 2]} is not a whole number")
    # LEF's default when UNITS gives no database figure
    return 100


def coordinates(values, scale, where):
    result = []
    for value in values:
        try:
            exact = Decimal(value) * scale
        except InvalidOperation:
            raise LefError(f"{where}: '{value}' is not a number")
        if exact != exact.to_integral_value():
            raise LefError(f"{where}: {value} is off the database grid of 1/{scale} um")
        result.append(int(exact))
    return result


def read_shape(keyword, words, layer, scale, where):
    rules = []
    while words and words[0] == "MASK":
        if len(words) < 2:
            raise LefError(f"{where}: MASK without a number")
        rules.append(f"MASK {words[1]}")
        words = words[2:]
    if words and words[0] == "ITERATE":
        raise LefError(f"{where}: {keyword} ITERATE is not compared")
    values = coordinates(words, scale, where)
    if keyword == "RECT":
        if len(values) != 4:
            raise LefError(f"{where}: RECT with {len(values)} numbers, not 4")
        x0, y0, x1, y1 = values
        points = ((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1)))
    else:
        if len(values) % 2 or len(values) < 6:
            raise LefError(f"{where}: POLYGON with {len(values)} numbers")
        points = tuple(zip(values[0::2], values[1::2]))
    if layer is None:
        raise LefError(f"{where}: {keyword} before any LAYER")
    return (layer[0], layer[1], keyword, tuple(rules), points)


def read_port(reader, name, scale):
    port = {"class": None, "shapes": []}
    layer = None
    while True:
        where = f"{name}, PORT at {reader.line()}"
        keyword = reader.peek()
        if keyword is None:
            raise LefError(f"{where}: PORT without END")
        if keyword == "END":
            reader.take()
            return port
        words = reader.statement()
        keyword, args = words[0], words[1:]
        if keyword == "LAYER":
            if not args:
                raise LefError(f"{where}: LAYER without a name")
            rules = " ".join(args[1:])
            if args[1:] and args[1] not in LAYER_RULES:
                raise LefError(f"{where}: unknown LAYER option '{args[1]}'")
            layer = (args[0], rules)
        elif keyword in ("RECT", "POLYGON"):
            port["shapes"].append(read_shape(keyword, args, layer, scale, where))
        elif keyword == "CLASS":
            port["class"] = " ".join(args)
        elif keyword == "WIDTH":
            if layer is None:
                raise LefError(f"{where}: WIDTH before any LAYER")
            layer = (layer[0], (layer[1] + f" WIDTH {' '.join(args)}").strip())
        elif keyword == "VIA":
            if len(args) < 3:
                raise LefError(f"{where}: VIA without a point and a name")
            point = tuple(coordinates(args[:2], scale, where))
            port["shapes"].append(("via", "", "VIA", tuple(args[2:]), (point,)))
        else:
            raise LefError(f"{where}: unknown PORT statement '{keyword}'")


def antenna_value(words, where):
    try:
        value = Decimal(words[1])
    except (IndexError, InvalidOperation):
        raise LefError(f"{where}: {words[0]} without a number")
    rest = words[2:]
    if rest and (len(rest) != 2 or rest[0] != "LAYER"):
        raise LefError(f"{where}: {' '.join(words)} is not '{words[0]} value [LAYER name]'")
    return value, " ".join(rest)


def read_pin(reader, name, scale):
    pin = {"name": name, "attributes": {}, "antenna": {}, "ports": []}
    model = ""
    while True:
        where = f"PIN {name} at {reader.line()}"
        keyword = reader.peek()
        if keyword is None:
            raise LefError(f"{where}: no END {name}")
        if keyword == "END":
            reader.take()
            closing = reader.take()
            if closing != name:
                raise LefError(f"{where}: END {closing}, not END {name}")
            break
        if keyword == "PIN":
            raise LefError(f"{where}: PIN {reader.peek(1)} begins before END {name}")
        if keyword == "PORT":
            reader.take()
            pin["ports"].append(read_port(reader, name, scale))
            continue
        words = reader.statement()
        keyword = words[0]
        if keyword in PIN_KEYWORDS:
            if keyword in pin["attributes"]:
                raise LefError(f"{where}: {keyword} given twice")
            pin["attributes"][keyword] = " ".join(words[1:])
        elif keyword == "ANTENNAMODEL":
            model = " ".join(words[1:])
        elif keyword.startswith("ANTENNA"):
            value, layer = antenna_value(words, where)
            # Gate area and ratios belong to the oxide model above them
            prefix = f"{model} " if model and ("GATE" in keyword or "MAX" in keyword) else ""
            key = f"{prefix}{keyword} {layer}".strip()
            if key in pin["antenna"]:
                raise LefError(f"{where}: {key} given twice")
            pin["antenna"][key] = value
        elif keyword == "PROPERTY":
            pin["attributes"][f"PROPERTY {words[1] if len(words) > 1 else ''}"] = " ".join(words[2:])
        else:
            raise LefError(f"{where}: unknown PIN statement '{keyword}'")
    if not pin["ports"]:
        raise LefError(f"PIN {name}: no PORT")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise LefError(f"PIN {name}: a PORT without shapes")
    return pin


def skip_block(reader, name):
    # Skip a PROPERTYDEFINITIONS, SITE, LAYER or VIA block to its END
    while not reader.done():
        if reader.take() == "END" and reader.peek() == name:
            reader.take()
            return
    raise LefError(f"{name}: no END")


def read_lef(text):
    tokens = tokens_of(text)
    if not tokens:
        raise LefError("empty file")
    scale = database_units(tokens)
    reader = Reader(tokens)
    macros = []
    pins = {}
    errors = []
    unparsed = set()
    while not reader.done():
        token = reader.take()
        if token != "MACRO":
            continue
        if reader.done():
            raise LefError("MACRO without a name")
        macro = reader.take()
        macros.append(macro)
        while True:
            if reader.done():
                errors.append(f"MACRO {macro}: no END {macro}")
                break
            token = reader.peek()
            if token == "END":
                if reader.peek(1) == macro:
                    reader.take()
                    reader.take()
                    break
                # OBS and other blocks close with a bare END
                reader.take()
                continue
            if token == "PIN":
                reader.take()
                name = reader.take()
                try:
                    pin = read_pin(reader, name, scale)
                except LefError as error:
                    errors.append(str(error))
                    unparsed.add(name)
                    # Resume at the next pin or the end of the macro
                    while not reader.done() and reader.peek() != "PIN" \
                            and not (reader.peek() == "END" and reader.peek(1) in (name, macro)):
                        reader.take()
                    if reader.peek() == "END" and reader.peek(1) == name:
                        reader.take()
                        reader.take()
                    continue
                if name in pins:
                    errors.append(f"PIN {name}: given twice")
                    continue
                pins[name] = pin
                continue
            reader.take()
    if not macros:
        raise LefError("no MACRO")
    if len(macros) > 1:
        raise LefError(f"{len(macros)} macros ({', '.join(macros)}), expected one")
    if not pins and not unparsed:
        raise LefError(f"MACRO {macros[0]} has no pins")
    return {"macro": macros[0], "units": scale, "pins": pins, "errors": errors, "unparsed": unparsed}


def read_source(label, path=None, commit=None):
    if commit:
        log(f"reading {label} {commit}:{path}")
        done = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True, text=True)
        if done.returncode:
            raise LefError(f"git show {commit}:{path}: {done.stderr.strip()}")
        text = done.stdout
    else:
        log(f"reading {label} {path}")
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(str(error))
    return read_lef(text)


# Comparison

def um(value, scale):
    return f"{Decimal(value) / scale:f}"


def shape_text(shape, scale):
    layer, rules, kind, extra, points = shape
    head = " ".join(part for part in (kind, layer, rules, *extra) if part)
    return f"{head} " + " ".join(f"{um(x, scale)} {um(y, scale)}" for x, y in points)


def port_key(port):
    return (port["class"] or "", tuple(sorted(port["shapes"])))


def moved(only_base, only_built, scale):
    # One shape each side of the same layer and size reads as a move
    if len(only_base) != 1 or len(only_built) != 1:
        return None
    old, new = only_base[0], only_built[0]
    if old[:4] != new[:4] or len(old[4]) != len(new[4]):
        return None
    dx = {b[0] - a[0] for a, b in zip(old[4], new[4])}
    dy = {b[1] - a[1] for a, b in zip(old[4], new[4])}
    if len(dx) != 1 or len(dy) != 1:
        return None
    return f"{shape_text(old, scale)} moved by ({um(dx.pop(), scale)}, {um(dy.pop(), scale)}) um"


def compare_ports(base, built, scale):
    found = []
    if len(base["ports"]) != len(built["ports"]):
        found.append(f"{len(built['ports'])} ports, base has {len(base['ports'])}")
    layers_base = sorted({shape[0] for port in base["ports"] for shape in port["shapes"]})
    layers_built = sorted({shape[0] for port in built["ports"] for shape in port["shapes"]})
    if layers_base != layers_built:
        found.append(f"layer {', '.join(layers_built)}, base has {', '.join(layers_base)}")
    keys_base = sorted(port_key(port) for port in base["ports"])
    keys_built = sorted(port_key(port) for port in built["ports"])
    if keys_base == keys_built:
        return found
    classes_base = sorted(key[0] for key in keys_base)
    classes_built = sorted(key[0] for key in keys_built)
    if classes_base != classes_built:
        found.append(f"PORT CLASS {', '.join(classes_built) or 'none'}, base has {', '.join(classes_base) or 'none'}")
    shapes_base = sorted(shape for port in base["ports"] for shape in port["shapes"])
    shapes_built = sorted(shape for port in built["ports"] for shape in port["shapes"])
    only_base = [shape for shape in shapes_base if shape not in shapes_built]
    only_built = [shape for shape in shapes_built if shape not in shapes_base]
    move = moved(only_base, only_built, scale)
    if move:
        found.append(f"shape {move}")
    else:
        found += [f"shape {shape_text(shape, scale)} only in base" for shape in only_base]
        found += [f"shape {shape_text(shape, scale)} only in built" for shape in only_built]
    if not only_base and not only_built:
        found.append("the same shapes grouped in other ports")
    return found


def antenna_changes(base, built):
    changes = []
    for key in sorted(set(base["antenna"]) | set(built["antenna"])):
        old = base["antenna"].get(key)
        new = built["antenna"].get(key)
        if old == new:
            continue
        if old is None:
            changes.append(f"{key} {new} added")
        elif new is None:
            changes.append(f"{key} {old} removed")
        else:
            change = f" ({(new - old) / old * 100:+.1f}%)" if old else ""
            changes.append(f"{key} {old} -> {new}{change}")
    return changes


def compare(base, built):
    scale = base["units"]
    differences = []
    notes = []
    for label, lef in (("base", base), ("built", built)):
        differences += [f"{label} unparsed: {error}" for error in lef["errors"]]
    if base["units"] != built["units"]:
        differences.append(f"DATABASE MICRONS {built['units']} in built, {base['units']} in base")
        return differences, notes
    if base["macro"] != built["macro"]:
        differences.append(f"MACRO {built['macro']} in built, {base['macro']} in base")

    # Compare every pin by name
    names = sorted(set(base["pins"]) | set(built["pins"]) | base["unparsed"] | built["unparsed"])
    for name in names:
        if name in base["unparsed"] or name in built["unparsed"]:
            continue
        if name not in built["pins"]:
            differences.append(f"{name}: missing in built")
            continue
        if name not in base["pins"]:
            differences.append(f"{name}: in built only, base lacks it")
            continue
        old, new = base["pins"][name], built["pins"][name]
        for keyword in sorted(set(old["attributes"]) | set(new["attributes"])):
            before = old["attributes"].get(keyword, "none")
            after = new["attributes"].get(keyword, "none")
            if before != after:
                differences.append(f"{name}: {keyword} {after}, base has {before}")
        differences += [f"{name}: {found}" for found in compare_ports(old, new, scale)]
        notes += [f"{name}: {change}" for change in antenna_changes(old, new)]
    return differences, notes


def main():
    parser = argparse.ArgumentParser(description="Compare the PIN entries of two LEF abstracts.")
    parser.add_argument("--base", type=Path, help="LEF of the release compared against")
    parser.add_argument("--base-commit", help="read the base LEF from this commit instead")
    parser.add_argument("--path", help="path of the base LEF in the repository, with --base-commit")
    parser.add_argument("--built", type=Path, required=True, help="rebuilt LEF")
    args = parser.parse_args()
    if bool(args.base) == bool(args.base_commit) or bool(args.base_commit) != bool(args.path):
        parser.error("give --base FILE, or --base-commit COMMIT with --path PATH")

    # Read both abstracts
    lefs = {}
    for label, path, commit in (("base", args.path if args.base_commit else args.base, args.base_commit),
                                ("built", args.built, None)):
        try:
            lefs[label] = read_source(label, path, commit)
        except LefError as error:
            log(f"FAIL cannot read {label} {f'{commit}:' if commit else ''}{path}: {error}")
            return 1
        lef = lefs[label]
        log(f"{label}: MACRO {lef['macro']}, {len(lef['pins'])} pins parsed, {len(lef['unparsed'])} unparsed")

    differences, notes = compare(lefs["base"], lefs["built"])
    for line in differences:
        log(f"DIFF {line}")
    for line in notes:
        log(f"ANTENNA {line}")

    # Antenna figures follow the logic and wires behind each pin, which a new layout changes
    pins = len(set(lefs["base"]["pins"]) | set(lefs["built"]["pins"])
               | lefs["base"]["unparsed"] | lefs["built"]["unparsed"])
    if notes:
        log(f"{len(notes)} antenna figures changed; they follow the block's contents, not the pin, "
            "so they are reported and not failed")
    verdict = "FAIL" if differences else "PASS"
    log(f"{verdict} ({pins} pins, {len(differences)} differences)")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
