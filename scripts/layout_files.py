import re


class Failure(Exception):
    def __init__(self, detail, check=None):
        super().__init__(detail)
        self.check = check


def report(check, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {check:<24} {detail}")
    return passed


def unescape(name):
    return name.replace("\\", "")


# LEF
def lef_macros(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            yield path, match.group(1), match.group(2)


# A pin without DIRECTION counts as an input. Supply pins are kept unless supply_pins is false.
def read_lefs(paths, check=None, supply_pins=True):
    masters = {}
    for path, name, body in lef_macros(paths):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if not size or not kind:
            raise Failure(f"{path}: macro {name} has no SIZE or CLASS", check)
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if not supply_pins and use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                         "class": kind.group(1), "pins": pins}
    return masters


# DEF
# placed matches the status, x, y and orientation of a placement, or is None for an unplaced component.
def placed_component(master, placed, scale):
    return {
        "master": master,
        "status": placed.group(1) if placed else "UNPLACED",
        "x": int(placed.group(2)) / scale if placed else None,
        "y": int(placed.group(3)) / scale if placed else None,
        "orient": placed.group(4) if placed else None,
    }


def def_section(text, name, path=None):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"the DEF has no {name} section" if path is None else f"{path}: no {name} section")
    return match.group(1)
