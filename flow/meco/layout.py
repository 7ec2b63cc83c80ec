"""Components, pins and nets of a placed or routed DEF, read once for the metal-only ECO scripts."""

import gzip
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Layout:
    """Cells with master and origin, and the pins of every net, by plain name."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.cells = {}
        self.raw = {}
        self.nets = {}
        self.raw_nets = {}
        self.pin_net = {}
        self.uses = {}
        self.ports = {}
        self._read(path)

    def _read(self, path):
        section = None
        record = []
        with opened(path) as stream:
            for line in stream:
                if section is None:
                    m = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                    if m:
                        self.dbu = int(m.group(1))
                    m = re.match(r"^(COMPONENTS|NETS|PINS)\s", line)
                    if m:
                        section = m.group(1)
                        record = []
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    record = [stripped]
                elif record:
                    record.append(stripped)
                if record and stripped.endswith(";"):
                    self._record(section, record)
                    record = []
        if self.dbu is None or not self.cells or not self.nets:
            raise ValueError(f"{path}: no units, components or nets read")

    def _record(self, section, record):
        if section == "COMPONENTS":
            text = " ".join(record)
            m = COMPONENT.match(text)
            p = PLACEMENT.search(text)
            if not m:
                raise ValueError(f"{self.path}: unread component {text[:80]}")
            name = plain(m.group(1))
            self.raw[name] = m.group(1)
            origin = (int(p.group(2)), int(p.group(3)), p.group(4)) if p else None
            self.cells[name] = {"master": m.group(2), "origin": origin}
        elif section == "NETS":
            head = []
            for part in record:
                if part.startswith("+") or part.startswith("NEW"):
                    break
                head.append(part)
            text = " ".join(head)
            words = text.split()
            raw_name = words[1]
            name = plain(raw_name)
            full = " ".join(record[:3])
            m = re.search(r"\+ USE (\S+)", " ".join(record))
            self.uses[name] = m.group(1) if m else "SIGNAL"
            pins = []
            for inst, pin in CONNECTION.findall(text):
                if inst == "PIN":
                    pins.append(("PIN", pin))
                else:
                    inst = plain(inst)
                    pins.append((inst, pin))
                    self.pin_net[(inst, pin)] = name
            self.nets[name] = pins
            self.raw_nets[name] = raw_name
        elif section == "PINS":
            text = " ".join(record)
            m = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            if m:
                self.ports[plain(m.group(1))] = plain(m.group(2))

    def location(self, inst):
        """Origin of a cell in microns."""
        origin = self.cells[inst]["origin"]
        if origin is None:
            raise ValueError(f"{inst} is not placed")
        return origin[0] / self.dbu, origin[1] / self.dbu
