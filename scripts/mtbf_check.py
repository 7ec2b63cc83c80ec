#!/usr/bin/env python3
"""MTBF of one wdd instance's synchronizers, from the tau table, the crossing table and the die's settling reports."""

import argparse
import csv
import fnmatch
import math
import sys

YEAR_S = 365.25 * 86400.0
JUDGED = "SS"
CLOCKS = ("core_clk", "chan_clk", "reg_clk")

TAU_COLUMNS = ("cell", "corner", "event", "tau_ps", "t0_ps", "points", "fit_from_ps", "fit_to_ps", "nominal_ps",
               "calibration_pct")
CROSSING_COLUMNS = ("crossing", "instances", "bits", "kind", "group", "source", "destination", "stages", "rate",
                    "reason")
SETTLING_COLUMNS = ("synchronizer", "bit", "interval", "from_instance", "from_cell", "to_instance", "to_cell", "clock",
                    "period_ps", "slack_ps", "uncertainty_ps", "settling_ps")
KINDS = ("gray", "bit", "reset")
EVENTS = ("master", "slave", "recovery")


class Fault(Exception):
    pass


def number(text, what, where, integer=False):
    try:
        value = int(text) if integer else float(text)
    except ValueError:
        raise Fault(f"{where}: unparsed line ({what} '{text}' is no number)")
    if isinstance(value, float) and math.isnan(value):
        raise Fault(f"{where}: {what} is NaN")
    if isinstance(value, float) and math.isinf(value):
        raise Fault(f"{where}: {what} is infinite")
    return value


def table_rows(path, columns, faults):
    """Rows of a CSV file as (where, dict), comment and blank lines left out."""
    try:
        with open(path, newline="") as stream:
            lines = [(index, line) for index, line in enumerate(stream, 1)
                     if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return None
    if not lines:
        faults.append(f"{path}: empty")
        return None

    header_number, header_line = lines[0]
    header = next(csv.reader([header_line]))
    missing = [column for column in columns if column not in header]
    if missing:
        faults.append(f"{path}:{header_number}: unparsed header, no column {', '.join(missing)}")
        return None
    if len(lines) == 1:
        faults.append(f"{path}: no rows under the header")
        return None

    rows = []
    for index, line in lines[1:]:
        fields = next(csv.reader([line]))
        where = f"{path}:{index}"
        if len(fields) != len(header):
            faults.append(f"{where}: unparsed line ({len(fields)} fields, the header has {len(header)})")
            continue
        rows.append((where, dict(zip(header, (field.strip() for field in fields)))))
    return rows


# Tau table
def read_tau(path, faults):
    rows = table_rows(path, TAU_COLUMNS, faults)
    if rows is None:
        return None
    table = {}
    for where, row in rows:
        try:
            if row["event"] not in EVENTS:
                raise Fault(f"{where}: unparsed line (event '{row['event']}' is not {', '.join(EVENTS)})")
            tau = number(row["tau_ps"], "tau_ps", where)
            if tau <= 0:
                raise Fault(f"{where}: tau_ps {tau} is not positive")
            t0 = None
            if row["event"] != "slave":
                t0 = number(row["t0_ps"], "t0_ps", where)
                if t0 <= 0:
                    raise Fault(f"{where}: t0_ps {t0} is not positive")
            for column in TAU_COLUMNS[5:]:
                if row[column]:
                    number(row[column], column, where)
        except Fault as fault:
            faults.append(str(fault))
            continue
        key = (row["cell"], row["corner"], row["event"])
        if key in table:
            faults.append(f"{where}: second {row['event']} row for {row['cell']} at {row['corner']}")
            continue
        table[key] = (tau * 1e-12, None if t0 is None else t0 * 1e-12)
    return table


# Crossing table
def bit_range(text, where):
    low, dash, high = text.partition("-")
    low = number(low, "bits", where, integer=True)
    high = number(high, "bits", where, integer=True) if dash else low
    if low < 0 or high < low:
        raise Fault(f"{where}: bits '{text}' is no range")
    return low, high


def read_crossings(path, faults):
    rows = table_rows(path, CROSSING_COLUMNS, faults)
    if rows is None:
        return None
    crossings = []
    for where, row in rows:
        try:
            if row["kind"] not in KINDS:
                raise Fault(f"{where}: unparsed line (kind '{row['kind']}' is not {', '.join(KINDS)})")
            low, high = bit_range(row["bits"], where)
            group = number(row["group"], "group", where, integer=True)
            stages = number(row["stages"], "stages", where, integer=True)
            if group < 1 or (high - low + 1) % group:
                raise Fault(f"{where}: bits {row['bits']} do not split into groups of {row['group']}")
            if stages < 2:
                raise Fault(f"{where}: {stages} stages is no synchronizer")
            rate = row["rate"]
            if rate != "source":
                rate = number(rate, "rate", where)
                if rate < 0:
                    raise Fault(f"{where}: rate {rate} is negative")
            elif row["source"] not in CLOCKS + ("scan_clk",):
                raise Fault(f"{where}: rate 'source' needs a source clock, not '{row['source']}'")
        except Fault as fault:
            faults.append(str(fault))
            continue
        crossings.append(dict(row, where=where, low=low, high=high, group=group, stages=stages, rate=rate))
    return crossings


# Settling report of one corner
def read_settling(path, faults):
    rows = table_rows(path, SETTLING_COLUMNS, faults)
    if rows is None:
        return None
    report = {}
    for where, row in rows:
        try:
            bit = number(row["bit"], "bit", where, integer=True)
            interval = number(row["interval"], "interval", where, integer=True)
            values = {column: number(row[column], column, where)
                      for column in ("period_ps", "slack_ps", "uncertainty_ps", "settling_ps")}
            if abs(values["slack_ps"] + values["uncertainty_ps"] - values["settling_ps"]) > 0.15:
                raise Fault(f"{where}: settling_ps is not slack_ps plus uncertainty_ps")
            if interval < 1:
                raise Fault(f"{where}: interval {interval} is not a stage")
        except Fault as fault:
            faults.append(str(fault))
            continue
        intervals = report.setdefault((row["synchronizer"], bit), {})
        if interval in intervals:
            faults.append(f"{where}: second row for {row['synchronizer']} bit {bit} interval {interval}")
            continue
        intervals[interval] = dict(row, **values, where=where)
    return report


class Corner:
    """Every synchronized bit of one settling report, matched to its crossing and scored."""

    def __init__(self, name, report, crossings, tau, periods, faults):
        self.name = name
        self.report = report
        self.tau = tau
        self.periods = periods
        self.faults = faults
        self.bits = {}
        self.match(crossings)

    def fault(self, text):
        self.faults.append(f"{self.name}: {text}")

    def match(self, crossings):
        synchronizers = sorted({sync for sync, _ in self.report})
        owner = {}
        for crossing in crossings:
            matched = [sync for sync in synchronizers if fnmatch.fnmatchcase(sync, crossing["instances"])]
            if not matched:
                self.fault(f"crossing {crossing['crossing']} ({crossing['instances']}) matches no synchronizer")
            crossing.setdefault("matched", {})[self.name] = matched
            for sync in matched:
                for bit in range(crossing["low"], crossing["high"] + 1):
                    if (sync, bit) in owner:
                        self.fault(f"{sync} bit {bit} is matched by {owner[(sync, bit)]} and {crossing['crossing']}")
                        continue
                    owner[(sync, bit)] = crossing["crossing"]
                    self.bits[(sync, bit)] = self.score(sync, bit, crossing)
        for sync, bit in sorted(self.report):
            if (sync, bit) not in owner:
                self.fault(f"{sync} bit {bit} matches no crossing")

    def tau_of(self, cell, event):
        found = self.tau.get((cell, self.name, event))
        if found is None:
            raise Fault(f"{cell} has no {event} row at {self.name} in the tau table")
        return found

    def frequency(self, clock):
        if clock not in self.periods:
            raise Fault(f"clock {clock} has no period")
        return 1.0 / self.periods[clock]

    def score(self, sync, bit, crossing):
        """Settling, exponent, T0 and destination frequency of one bit, or None after a fault."""
        intervals = self.report.get((sync, bit), {})
        expected = list(range(1, crossing["stages"]))
        missing = [interval for interval in expected if interval not in intervals]
        if missing:
            self.fault(f"{sync} bit {bit}: no interval {', '.join(map(str, missing))} in the settling report "
                       f"({crossing['crossing']} has {crossing['stages']} stages)")
            return None
        if len(intervals) != len(expected):
            self.fault(f"{sync} bit {bit} has {max(intervals) + 1} stages in the settling report, "
                       f"{crossing['crossing']} states {crossing['stages']}")
            return None

        try:
            clocks = {intervals[interval]["clock"] for interval in expected}
            if len(clocks) != 1:
                raise Fault(f"{sync} bit {bit}: stages on clocks {', '.join(sorted(clocks))}")
            clock = clocks.pop()
            if crossing["destination"] != "destination" and crossing["destination"] != clock:
                raise Fault(f"{sync} bit {bit} is clocked by {clock}, {crossing['crossing']} states "
                            f"{crossing['destination']}")
            f_destination = self.frequency(clock)
            period_ps = intervals[1]["period_ps"]
            if abs(period_ps * 1e-12 * f_destination - 1.0) > 1e-3:
                raise Fault(f"{sync} bit {bit}: {clock} period {period_ps:g} ps in the settling report, "
                            f"{1e12 / f_destination:g} ps at this grade")

            exponent = 0.0
            settling = 0.0
            for interval in expected:
                row = intervals[interval]
                if interval > 1 and intervals[interval - 1]["to_cell"] != row["from_cell"]:
                    raise Fault(f"{sync} bit {bit}: stage {interval} is {intervals[interval - 1]['to_cell']} "
                                f"and {row['from_cell']} in the settling report")
                events = ["master", "slave"]
                if interval == 1 and crossing["kind"] == "reset":
                    events.append("recovery")
                tau = max(self.tau_of(row["from_cell"], event)[0] for event in events)
                exponent += row["settling_ps"] * 1e-12 / tau
                settling += row["settling_ps"]
            first_cell = intervals[1]["from_cell"]
            t0 = self.tau_of(first_cell, "recovery" if crossing["kind"] == "reset" else "master")[1]
        except Fault as fault:
            self.fault(str(fault))
            return None

        return {"settling": settling, "exponent": exponent, "t0": t0, "f_destination": f_destination}

    def data_rate(self, crossing):
        if crossing["rate"] == "source":
            return self.frequency(crossing["source"])
        return crossing["rate"]

    def crossing_rate(self, crossing):
        """1/MTBF (per second) of every crossing under one row, with its worst settling and exponent."""
        f_data = self.data_rate(crossing)
        total = 0.0
        worst_settling = worst_exponent = math.inf
        for sync in crossing["matched"][self.name]:
            scored = [self.bits.get((sync, bit)) for bit in range(crossing["low"], crossing["high"] + 1)]
            if any(bit is None for bit in scored):
                return None
            worst_settling = min([worst_settling] + [bit["settling"] for bit in scored])
            worst_exponent = min([worst_exponent] + [bit["exponent"] for bit in scored])
            rates = [math.exp(-bit["exponent"]) * bit["t0"] * bit["f_destination"] * f_data for bit in scored]
            if crossing["kind"] == "gray":
                # A Gray bus makes one step per source cycle, so its worst bit stands for it.
                size = crossing["group"]
                total += sum(max(rates[start:start + size]) for start in range(0, len(rates), size))
            else:
                total += sum(rates)
        return total, worst_settling, worst_exponent


def years(rate):
    return math.inf if rate == 0 else 1.0 / rate / YEAR_S


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tau", required=True, help="tau table (CSV)")
    parser.add_argument("--crossings", required=True, help="crossing table (CSV)")
    parser.add_argument("--settling", required=True, nargs="+", metavar="CORNER=FILE",
                        help="settling report of each corner, SS among them")
    parser.add_argument("--periods", required=True, help="core,chan,reg periods in ns")
    parser.add_argument("--scan-period-ns", type=float, default=10.0)
    parser.add_argument("--requirement-years", type=float, default=1e9)
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--summary", help="append one line to this file")
    args = parser.parse_args()

    faults = []
    periods = {}
    try:
        values = [float(value) for value in args.periods.replace(",", " ").split()]
        if len(values) != 3 or not all(value > 0 for value in values):
            raise ValueError
        periods = {clock: value * 1e-9 for clock, value in zip(CLOCKS, values)}
        periods["scan_clk"] = args.scan_period_ns * 1e-9
    except ValueError:
        faults.append(f"--periods '{args.periods}' is not three periods in ns")

    reports = {}
    for item in args.settling:
        name, equals, path = item.partition("=")
        if not equals or not name or not path:
            faults.append(f"--settling '{item}' is not CORNER=FILE")
            continue
        reports[name] = read_settling(path, faults)
    if JUDGED not in reports:
        faults.append(f"no {JUDGED} settling report")

    tau = read_tau(args.tau, faults)
    crossings = read_crossings(args.crossings, faults)

    # Scores, corner by corner
    corners = {}
    if periods and tau is not None and crossings is not None:
        for name, report in reports.items():
            if report is not None:
                corners[name] = Corner(name, report, crossings, tau, periods, faults)

    lines = []
    names = sorted(corners, key=lambda name: (name != JUDGED, name))
    heading = f"{'crossing':<24} {'inst':>4} {'bits':>6} {'stg':>3}"
    for name in names:
        heading += f" {'settle ' + name:>10} {'exp ' + name:>7} {'MTBF ' + name + ' (y)':>14}"
    lines.append(heading)
    totals = {name: 0.0 for name in names}
    for crossing in crossings or []:
        line = f"{crossing['crossing']:<24} {len(crossing.get('matched', {}).get(JUDGED, [])):>4} " \
               f"{crossing['bits']:>6} {crossing['stages']:>3}"
        for name in names:
            scored = corners[name].crossing_rate(crossing) if crossing["matched"].get(name) else None
            if scored is None:
                totals[name] = None
                line += f" {'-':>10} {'-':>7} {'-':>14}"
                continue
            rate, settling, exponent = scored
            if totals[name] is not None:
                totals[name] += rate
            line += f" {settling:>10.1f} {exponent:>7.2f} {years(rate):>14.3g}"
        lines.append(line)

    lines.append("")
    if JUDGED not in names:
        lines.append(f"instance total at {JUDGED}: not measured")
    for name in names:
        if totals[name] is None:
            lines.append(f"instance total at {name}: not measured")
        else:
            verdict = ""
            if name == JUDGED:
                verdict = ", meets" if years(totals[name]) >= args.requirement_years else ", under"
                verdict += f" the requirement of {args.requirement_years:.3g} years"
            lines.append(f"instance total at {name}: {years(totals[name]):.3g} years{verdict}")

    judged = totals.get(JUDGED)
    if judged is not None and years(judged) < args.requirement_years:
        faults.append(f"instance total at {JUDGED} {years(judged):.3g} years is under the requirement "
                      f"of {args.requirement_years:.3g} years")
    for fault in faults:
        lines.append(f"fault: {fault}")
    passed = not faults and judged is not None
    lines.append("PASS" if passed else "FAIL")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    if args.summary:
        figure = "not measured" if judged is None else f"{years(judged):.3g} years"
        with open(args.summary, "a") as summary:
            summary.write(f"{'sync MTBF':<16} {figure:>24}  limit {args.requirement_years:.0e} years  "
                          f"{'pass' if passed else 'FAIL'}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
