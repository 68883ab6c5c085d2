#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_crossings.py  Routed crossing delays against the crossing list
# -----------------------------------------------------------------------------
import argparse
import io
import re
import sys
from pathlib import Path

import docutils.core
import docutils.nodes

ROOT = Path(__file__).resolve().parent.parent.parent
SECTION = "Clock-Domain Crossings"
HEADER = ["ID", "From", "To", "Signals", "Kind", "Sink registers", "Reference"]
KINDS = ("gray", "held", "handshake", "level", "reset", "async")
# Kinds whose first destination flip-flop must see a source flip-flop, with
# no logic between that could glitch
BARE_KINDS = ("gray", "handshake", "level")
FIELDS = 11

FMAX_LINE = re.compile(
    r"(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)':\s+[\d.]+ MHz "
    r"\((?:PASS|FAIL) at ([\d.]+) MHz\)")
CELL_SUFFIX = re.compile(r"(_TRELLIS_FF_Q(_\d+)?|\$DPRAM_COMB\d+|_DP16KD(_\d+)?)$")


class CheckError(Exception):
    pass


# =============================================================================
# Crossing list from the clock and reset plan
# =============================================================================
def table_rows(document):
    # a file with one section has it promoted to the document title
    for section in [document] + list(document.traverse(docutils.nodes.section)):
        title = section.next_node(docutils.nodes.title)
        if title is None or not title.astext().endswith(SECTION):
            continue
        for table in section.traverse(docutils.nodes.table):
            rows = [[entry.astext().split() for entry in row.traverse(docutils.nodes.entry)]
                    for row in table.traverse(docutils.nodes.row)]
            if rows and [" ".join(cell) for cell in rows[0]] == HEADER:
                return rows[1:]
    raise CheckError(f"no crossing table with columns {', '.join(HEADER)} under '{SECTION}'")


def glob_pattern(text):
    """A name pattern: [*] is an index that names the instance, * any text.

    A pattern that starts with from: is matched against the source register
    instead of the sink.
    """
    side = "source" if text.startswith("from:") else "sink"
    text = text[5:] if side == "source" else text
    parts = [".*?".join(re.escape(part) for part in piece.split("*"))
             for piece in text.split("[*]")]
    return side, re.compile("^" + r"\[(\d+)\]".join(parts) + "$")


def read_list(path):
    if not path.is_file():
        raise CheckError(f"crossing list {path} not found")
    messages = io.StringIO()
    document = docutils.core.publish_doctree(
        path.read_text(), source_path=str(path),
        settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": messages,
                            "file_insertion_enabled": False})
    problems = [line for line in messages.getvalue().splitlines() if "(ERROR/" in line
                or "(SEVERE/" in line or "(WARNING/" in line]
    if problems:
        raise CheckError(f"{path}: {problems[0]}")
    crossings = []
    for cells in table_rows(document):
        if len(cells) != len(HEADER) or not all(cells[:6]):
            raise CheckError(f"crossing row not understood: {cells}")
        ident, sources, sinks, signals, kind, registers, reference = cells
        kind = kind[0]
        if kind not in KINDS:
            raise CheckError(f"crossing {ident[0]}: kind '{kind}' is none of {', '.join(KINDS)}")
        reference = [word for word in reference if word not in ("-", "\u2013")]
        if kind == "held" and len(reference) != 1:
            raise CheckError(f"crossing {ident[0]}: held data needs one reference crossing")
        crossings.append({
            "id": ident[0], "from": [glob_pattern(word)[1] for word in sources],
            "to": [glob_pattern(word)[1] for word in sinks], "kind": kind,
            "patterns": [glob_pattern(word) for word in registers],
            "reference": reference[0] if reference else None})
    if not crossings:
        raise CheckError("the crossing table is empty")
    kinds = {crossing["id"]: crossing["kind"] for crossing in crossings}
    for crossing in crossings:
        reference = crossing["reference"]
        if reference and kinds.get(reference) not in ("gray", "handshake"):
            raise CheckError(f"crossing {crossing['id']}: reference {reference} is not "
                             f"a listed gray or handshake crossing")
    return crossings


# =============================================================================
# Routed paths and clock targets of one seed
# =============================================================================
def clock_label(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").split(".")[-1]


def read_paths(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return parse_paths(path.read_text(), path)


def parse_paths(content, path):
    records = []
    ended = False
    for number, line in enumerate(content.splitlines(), 1):
        if line.startswith("# end "):
            ended = True
            match = re.match(r"# end \d+ cells \d+ nets (\d+) unresolved$", line)
            if not match:
                raise CheckError(f"{path}:{number}: end line not understood")
            if int(match.group(1)):
                raise CheckError(f"{path}: {match.group(1)} logic outputs in a loop were not timed")
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != FIELDS:
            raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {FIELDS}")
        try:
            record = {
                "from": clock_label(fields[0]), "to": clock_label(fields[1]),
                "source": fields[2], "net": fields[3], "sink": fields[4], "port": fields[5],
                "route": float(fields[6]), "max": float(fields[7]), "min": float(fields[8]),
                "levels": int(fields[9]), "sink_kind": fields[10]}
        except ValueError as error:
            raise CheckError(f"{path}:{number}: {error}") from None
        record["base"] = CELL_SUFFIX.sub("", record["sink"])
        record["source_base"] = CELL_SUFFIX.sub("", record["source"])
        records.append(record)
    if not ended:
        raise CheckError(f"{path}: no end line, the file is cut short")
    return records


def read_periods(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    periods = {}
    for name, target in FMAX_LINE.findall(path.read_text(errors="replace")):
        periods[clock_label(name)] = 1000.0 / float(target)
    if not periods:
        raise CheckError(f"{path}: no clock targets found")
    return periods


# =============================================================================
# Judgement
# =============================================================================
def instance(crossing, record):
    """Index of the matching [*] (an empty tuple for none), or None."""
    for side, pattern in crossing["patterns"]:
        match = pattern.match(record["source_base" if side == "source" else "base"])
        if match:
            return match.groups()[:1]
    return None


def check_seed(crossings, records, periods):
    """Return the table lines and the list of failures for one seed.

    Without periods (a netlist before layout) no bound is judged.
    """
    failures = []
    grouped = {crossing["id"]: [] for crossing in crossings}
    for record in records:
        owner = None
        for crossing in crossings:
            if instance(crossing, record) is not None:
                owner = crossing
                break
        if owner is None:
            failures.append(f"unlisted crossing {record['from']} -> {record['to']}: "
                            f"{record['source']} -> {record['sink']}.{record['port']}")
            continue
        clocks_match = (any(p.match(record["from"]) for p in owner["from"])
                        and any(p.match(record["to"]) for p in owner["to"]))
        if not clocks_match:
            failures.append(f"{owner['id']}: {record['sink']} is fed from {record['from']} "
                            f"to {record['to']}, not the clocks listed")
            continue
        grouped[owner["id"]].append(record)

    by_id = {crossing["id"]: crossing for crossing in crossings}
    lines = [f"{'ID':5s} {'Kind':9s} {'Sinks':>5s} {'Logic':>5s} {'Figure':>8s} {'Bound':>8s}  "
             f"{'Verdict':8s}  Clocks"]
    for crossing in crossings:
        found = grouped[crossing["id"]]
        if not found:
            failures.append(f"{crossing['id']}: missing, no routed path matches its registers")
            lines.append(f"{crossing['id']:5s} {crossing['kind']:9s} {0:5d} {'-':>5s} {'-':>8s} "
                         f"{'-':>8s}  {'MISSING':8s}  -")
            continue
        sources = sorted({record["from"] for record in found})
        sinks = sorted({record["to"] for record in found})
        levels = max(record["levels"] for record in found)

        if periods is None:
            figure_text, bound_text, verdict = "-", "-", "OK"
        else:
            figure, bound, worst = judge(crossing, found, grouped, by_id, periods, failures)
            verdict = "no bound" if bound is None else ("OK" if figure < bound else "OVER")
            if verdict == "OVER":
                failures.append(f"{crossing['id']}: {figure:.3f} ns against {bound:.3f} ns at {worst}")
            figure_text = f"{figure:.3f}"
            bound_text = "-" if bound is None else f"{bound:.3f}"

        # A decode or merge in front of the first flip-flop can glitch when
        # two of its source bits change on one edge, and the glitch can be
        # sampled. Held data and resets may pass logic.
        if crossing["kind"] in BARE_KINDS:
            for record in found:
                if record["levels"]:
                    failures.append(f"{crossing['id']}: logic between {record['source']} and "
                                    f"{record['sink']}.{record['port']} ({record['levels']} "
                                    f"level{'s' if record['levels'] > 1 else ''})")
            if levels:
                verdict = "LOGIC" if verdict in ("OK", "no bound") else verdict + ",LOGIC"
        lines.append(f"{crossing['id']:5s} {crossing['kind']:9s} {len(found):5d} {levels:5d} "
                     f"{figure_text:>8s} {bound_text:>8s}  {verdict:8s}  "
                     f"{','.join(sources)} -> {','.join(sinks)}")
    return lines, failures


def period_of(clock, periods, failures, ident):
    if clock not in periods:
        failures.append(f"{ident}: no frequency target for clock {clock}")
        return None
    return periods[clock]


def judge(crossing, found, grouped, by_id, periods, failures):
    """Worst figure, its bound (None for no bound) and where it occurs.

    The figure and bound are margins turned around so that figure < bound
    passes for every kind.
    """
    kind = crossing["kind"]
    if kind == "async":
        worst = max(found, key=lambda record: record["max"])
        return worst["max"], None, worst["sink"]

    if kind in ("level", "handshake", "reset"):
        worst_margin, result = None, None
        for record in found:
            period = period_of(record["to"], periods, failures, crossing["id"])
            if period is None:
                continue
            margin = record["max"] - period
            if worst_margin is None or margin > worst_margin:
                worst_margin, result = margin, (record["max"], period, record["sink"])
        return result if result else (float("nan"), 0.0, "-")

    if kind == "gray":
        registers = {}
        for record in found:
            registers.setdefault(record["base"], []).append(record)
        worst_margin, result = None, None
        # Every bit must arrive within the shorter of the two periods, so at
        # most one pointer change is in flight and the sample is one
        # destination cycle late at most.
        for base, bits in registers.items():
            period = period_of(bits[0]["to"], periods, failures, crossing["id"])
            source = period_of(bits[0]["from"], periods, failures, crossing["id"])
            if period is None or source is None:
                continue
            period = min(period, source)
            delay = max(bit["max"] for bit in bits)
            if worst_margin is None or delay - period > worst_margin:
                worst_margin, result = delay - period, (delay, period, base)
        return result if result else (float("nan"), 0.0, "-")

    # held data: slowest data ahead of the fastest reference plus two periods
    reference = by_id[crossing["reference"]]
    references = {}
    for record in grouped[reference["id"]]:
        key = instance(reference, record)
        references[key] = min(references.get(key, record["min"]), record["min"])
    worst_margin, result = None, None
    for record in found:
        key = instance(crossing, record)
        if key == () and references:
            # data shared by every instance waits for the fastest of them
            references.setdefault((), min(references.values()))
        if key not in references:
            failures.append(f"{crossing['id']}: {record['sink']} has no {reference['id']} "
                            f"path of its own instance {key}")
            continue
        period = period_of(record["to"], periods, failures, crossing["id"])
        if period is None:
            continue
        bound = references[key] + 2.0 * period
        if worst_margin is None or record["max"] - bound > worst_margin:
            worst_margin, result = record["max"] - bound, (record["max"], bound, record["sink"])
    return result if result else (float("nan"), 0.0, "-")


# =============================================================================
# Main
# =============================================================================
def check(folder, crossings, paths=None, log=None):
    records = read_paths(paths or folder / "crossings.tsv")
    periods = read_periods(log or folder / "nextpnr.log")
    return check_seed(crossings, records, periods)


def check_netlist(netlist, crossings):
    """Every rule but the bounds, on a Yosys JSON netlist before layout."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import crossings as paths
    if not netlist.is_file():
        raise CheckError(f"{netlist} not found")
    output = io.StringIO()
    try:
        paths.write_paths(output, *paths.read_json(netlist))
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{netlist}: {type(error).__name__} {error}") from None
    records = parse_paths(output.getvalue(), netlist)
    if not records:
        raise CheckError(f"{netlist}: no crossing path found")
    return check_seed(crossings, records, None)


def selftest(cases):
    """Run the checker on the cases of tests/cases/crossings.

    A case whose name begins with good must pass, and every other case must
    fail with the message that expected.tsv gives for it. A .json case is a
    synthesized netlist and is checked without bounds.
    """
    crossings = read_list(cases / "list.rst")
    expected = {}
    for line in (cases / "expected.tsv").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, message = line.split("\t", 1)
            expected[name] = message
    failed = 0
    names = []
    for path in sorted(cases.glob("*.tsv")) + sorted(cases.glob("*.json")):
        if path.name == "expected.tsv":
            continue
        try:
            if path.suffix == ".json":
                lines, failures = check_netlist(path, crossings)
            else:
                lines, failures = check(cases, crossings, path, cases / "clocks.txt")
        except CheckError as error:
            failures = [str(error)]
        name = path.stem
        names.append(name)
        if name.startswith("good"):
            ok = not failures
            outcome = "passes" if ok else "fails: " + "; ".join(failures)
        elif name not in expected:
            ok, outcome = False, "has no expected message"
        else:
            ok = any(expected[name] in failure for failure in failures)
            outcome = ("fails as expected: " if ok else "does not fail as expected: ") + \
                ("; ".join(failures) or "no failure")
        print(f"{'pass' if ok else 'FAIL'} {name} {outcome}")
        failed += 0 if ok else 1
    missing = sorted(set(expected) - set(names))
    for name in missing:
        print(f"FAIL {name}: expected.tsv names a case that does not exist")
    return 1 if failed or missing else 0


def main():
    parser = argparse.ArgumentParser(description="Routed crossing delays against the crossing list")
    parser.add_argument("out", type=Path, nargs="?",
                        help="place-and-route folder with one folder per seed")
    parser.add_argument("seeds", nargs="*")
    parser.add_argument("--list", type=Path, default=ROOT / "doc/spec/clocks.rst")
    parser.add_argument("--selftest", action="store_true",
                        help="run on tests/cases/crossings instead")
    parser.add_argument("--netlist", type=Path,
                        help="check a synthesized Yosys JSON netlist, without bounds")
    args = parser.parse_args()

    if args.selftest:
        try:
            return selftest(ROOT / "tests/cases/crossings")
        except (CheckError, OSError) as error:
            print(f"FAIL selftest: {error}")
            return 1
    if args.netlist is None and (args.out is None or not args.seeds):
        parser.error("a place-and-route folder and at least one seed, or --netlist, are needed")

    try:
        crossings = read_list(args.list)
    except CheckError as error:
        print(f"check_crossings: {error}")
        return 1

    if args.netlist is not None:
        print(f"netlist {args.netlist}")
        try:
            lines, failures = check_netlist(args.netlist, crossings)
        except CheckError as error:
            print(f"  FAIL {error}")
            return 1
        for line in lines:
            print("  " + line)
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"  {len(failures)} failures")
        return 1 if failures else 0

    failed = 0
    for seed in args.seeds:
        print(f"seed {seed}")
        try:
            lines, failures = check(args.out / f"seed{seed}", crossings)
        except CheckError as error:
            print(f"  FAIL {error}")
            failed += 1
            continue
        for line in lines:
            print("  " + line)
        for failure in failures:
            print(f"  FAIL {failure}")
        failed += 1 if failures else 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
