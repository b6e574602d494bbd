import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

here = Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run whose constraints are read")
parser.add_argument("--root", default=".", help="project whose constraints are read")
parser.add_argument("--config", default="signoff/clary_bdm.toml")
parser.add_argument("--odb", help="default: ROOT/build/final/clary_bdm.odb")
parser.add_argument("--spef", help="default: ROOT/build/final/clary_bdm.spef")
parser.add_argument("--corner", default="slow_1p08V_125C")
parser.add_argument("--work", help="default: ROOT/build/exceptions")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

root = Path(args.root).resolve()
work = Path(args.work or root / "build/exceptions").resolve()
work.mkdir(parents=True, exist_ok=True)


class Unparsed(Exception):
    pass


def fail(message):
    sys.exit("exception_table: FAIL: " + message)


# exception commands
PATH_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through"}
COMMANDS = {
    "set_false_path": ({"-setup", "-hold", "-rise", "-fall", "-reset_path"}, PATH_OPTIONS | {"-comment"}, 0),
    "set_max_delay": ({"-rise", "-fall", "-ignore_clock_latency", "-reset_path"}, PATH_OPTIONS | {"-comment"}, 1),
    "set_min_delay": ({"-rise", "-fall", "-ignore_clock_latency", "-reset_path"}, PATH_OPTIONS | {"-comment"}, 1),
    "set_multicycle_path": ({"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path"},
                            PATH_OPTIONS | {"-comment"}, 1),
    "set_clock_groups": ({"-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"},
                         {"-name", "-group", "-comment"}, 0),
    "set_case_analysis": (set(), set(), 2),
    "set_disable_timing": ({"-restore"}, {"-from", "-to"}, 1),
    "set_logic_zero": (set(), set(), 1),
    "set_logic_one": (set(), set(), 1),
    "set_logic_dc": (set(), set(), 1),
    "set_sense": ({"-positive", "-negative", "-stop_propagation", "-pulse"}, {"-type", "-clocks", "-non_unate"}, 1),
    "set_clock_sense": ({"-positive", "-negative", "-stop_propagation"}, {"-clocks", "-pulse"}, 1),
    "set_disable_inferred_clock_gating": (set(), set(), 1),
    "set_min_pulse_width": ({"-high", "-low"}, set(), (1, 2)),
    "set_max_time_borrow": (set(), set(), 2),
}
HELD = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups"}
CLOCK_COMMANDS = {"create_clock", "create_generated_clock"}
NAMED = re.compile(r"\b(%s)\b" % "|".join(sorted(COMMANDS, key=len, reverse=True)))
NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE]-?\d+)?$")
CASE_VALUES = {"0", "1", "zero", "one", "rise", "rising", "fall", "falling"}


# tcl words
def close_of(text, at, opening, closing):
    depth = 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        if char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return at
        at += 1
    raise Unparsed("no closing %s" % closing)


def command_end(text, at):
    while at < len(text):
        char = text[at]
        if char == "\\" and at + 1 < len(text):
            at += 2
        elif char == "{":
            at = close_of(text, at, "{", "}") + 1
        elif char == "[":
            at = close_of(text, at, "[", "]") + 1
        elif char == '"':
            if '"' not in text[at + 1:]:
                raise Unparsed("no closing quote")
            at = text.index('"', at + 1) + 1
        elif char in "\n;":
            return at
        else:
            at += 1
    return at


def words_of(text):
    words = []
    at = 0
    while at < len(text):
        if text[at] in " \t\\\n":
            at += 1 if text[at] != "\\" else 2
            continue
        start = at
        if text[at] == "{":
            at = close_of(text, at, "{", "}") + 1
            words.append((text[start + 1:at - 1], start + 1, True))
            continue
        while at < len(text) and text[at] not in " \t\n":
            if text[at] == "[":
                at = close_of(text, at, "[", "]") + 1
            elif text[at] == "\\":
                at += 2
            else:
                at += 1
        words.append((text[start:at], start, False))
    return words


# sdc text
class Constraint:
    def __init__(self, site, command, text, reason, conditional):
        self.site, self.command, self.text, self.reason, self.conditional = site, command, text, reason, conditional


def site_of(path):
    path = Path(path).resolve()
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


def check_command(command, words, where):
    flags, valued, positional = COMMANDS[command]
    values = []
    at = 1
    while at < len(words):
        word, _, braced = words[at]
        if not braced and word.startswith("-") and not NUMBER.match(word):
            if word in flags:
                at += 1
                continue
            if word not in valued:
                raise Unparsed("%s: %s has no option %s" % (where, command, word))
            if at + 1 >= len(words) or (words[at + 1][0].startswith("-") and not words[at + 1][2]):
                raise Unparsed("%s: %s %s has no value" % (where, command, word))
            at += 2
            continue
        values.append(word)
        at += 1
    allowed = positional if isinstance(positional, tuple) else (positional,)
    if len(values) not in allowed:
        raise Unparsed("%s: %s needs %s values besides its options, not %d"
                       % (where, command, " or ".join(map(str, allowed)), len(values)))
    if command in {"set_max_delay", "set_min_delay", "set_multicycle_path"} and not NUMBER.match(values[0]):
        raise Unparsed("%s: %s value %s is not a number" % (where, command, values[0]))
    if command == "set_case_analysis" and values[0] not in CASE_VALUES:
        raise Unparsed("%s: set_case_analysis value %s" % (where, values[0]))


def reason_of(where, name, trailing, above):
    reason = trailing or " ".join(above)
    if len(re.findall(r"\w{2,}", reason)) < 3:
        raise Unparsed("%s: %s has no written reason right above or after it" % (where, name))
    return reason


def read_sdc(path, found, conditional=False, text=None, offset=0):
    path = Path(path).resolve()
    if text is None:
        if not path.is_file():
            raise Unparsed("missing SDC file %s" % path)
        text = path.read_text()
    at = 0
    above = []
    content = False
    after_comment = False
    while at < len(text):
        char = text[at]
        if char in " \t":
            at += 1
            continue
        if char == "\n":
            if not content:
                above = []
            content = False
            at += 1
            continue
        content = True
        where = "%s:%d" % (site_of(path), offset + text.count("\n", 0, at) + 1)
        if char == "#":
            end = text.find("\n", at)
            end = len(text) if end < 0 else end
            if not after_comment:
                above = []
            above.append(text[at + 1:end].strip())
            after_comment = True
            at = end
            continue
        after_comment = False
        try:
            end = command_end(text, at)
        except Unparsed as problem:
            raise Unparsed("%s: %s" % (where, problem))
        body = text[at:end]
        trailing = ""
        if end < len(text) and text[end] == ";":
            line_end = text.find("\n", end)
            line_end = len(text) if line_end < 0 else line_end
            rest = text[end + 1:line_end].strip()
            if not rest.startswith("#"):
                raise Unparsed("%s: two commands on one line" % where)
            trailing = rest[1:].strip()
            end = line_end
        words = words_of(body)
        name = words[0][0] if words else ""
        flat = " ".join(body.replace("\\\n", " ").split())
        if name in COMMANDS:
            check_command(name, words, where)
            found.append(Constraint(where, name, flat, reason_of(where, name, trailing, above), conditional))
        elif name in CLOCK_COMMANDS and "[get_pins" in body:
            found.append(Constraint(where, name, flat, reason_of(where, name, trailing, above), conditional))
        elif name == "if":
            for word, start, braced in words[1:]:
                if braced and "\n" in word:
                    read_sdc(path, found, True, word, offset + text.count("\n", 0, at + start))
                elif NAMED.search(word):
                    raise Unparsed("%s: an exception on the line of an if" % where)
        elif name == "source":
            match = re.fullmatch(r"source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", body.strip())
            if match:
                read_sdc(path.parent / match.group(1), found, conditional)
            elif len(words) == 2 and not words[1][0].startswith("["):
                read_sdc(root / words[1][0], found, conditional)
            else:
                raise Unparsed("%s: a source that cannot be followed" % where)
        elif NAMED.search(body):
            raise Unparsed("%s: %s inside %s" % (where, NAMED.search(body).group(1), name))
        # a comment heads the unbroken run of exceptions and variables below it
        if name != "set" and name not in COMMANDS:
            above = []
        at = end
    return found


# modes
config = tomllib.loads((root / args.config).read_text())
modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
if not modes:
    fail("%s lists no [[mode]]" % args.config)
mode_names = [name for name, _ in modes]

parsed = {}
try:
    for name, sdc in modes:
        found = []
        for file in sdc:
            read_sdc(root / file, found)
        parsed[name] = found
except Unparsed as problem:
    fail("unparsed exception line: %s" % problem)

# sign-off report
try:
    report = json.loads(Path(args.report).read_text())
except (OSError, ValueError) as problem:
    fail("cannot read %s: %s" % (args.report, problem))


def section(*keys):
    value = report
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            fail("%s has no section %s" % (args.report, ".".join(keys)))
        value = value[key]
    return value


def item(check, name):
    for one in section("checks", check, "items"):
        if one.get("name") == name:
            return one
    fail("%s has no item %s in check %s" % (args.report, name, check))


reported_exceptions = section("checks", "exceptions", "figures", "exceptions", "value")
reported_endpoints = section("checks", "exceptions", "figures", "excepted_endpoints", "value")
timed_endpoints = section("checks", "constrained", "figures", "timed_endpoints", "value")
checks_seen = {name: item("exceptions", name)["status"] for name in ("reasons", "paths", "blanket")}
checks_seen.update({"crossings/" + name: item("constrained", "crossings/" + name)["status"] for name in mode_names})
for name, sdc in modes:
    for file in sdc:
        digest = section("inputs", file)
        if hashlib.sha256((root / file).read_bytes()).hexdigest() != digest:
            fail("%s was made from another %s" % (args.report, file))

# one timer session for each mode
odb = Path(args.odb or root / "build/final/clary_bdm.odb").resolve()
spef = Path(args.spef or root / "build/final/clary_bdm.spef").resolve()
for path in (odb, spef):
    if not path.is_file():
        fail("missing %s" % path)


def session(name, sdc):
    facts = work / ("%s.tsv" % name)
    log = work / ("%s.log" % name)
    if facts.exists():
        facts.unlink()
    environment = dict(os.environ, EXCEPTION_ROOT=str(root), EXCEPTION_SDC=sdc[0], EXCEPTION_CORNER=args.corner,
                       EXCEPTION_FACTS=str(facts), EXCEPTION_ODB=str(odb), EXCEPTION_SPEF=str(spef),
                       EXCEPTION_CORNERS=str(here / "view_corners.tcl"))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(here / "exception_paths.tcl")]
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=work, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return "timed out after %d s, see %s" % (args.timeout, log)
    except OSError as problem:
        return "cannot run openroad: %s" % problem
    if done.returncode:
        return "openroad ended with %d, see %s" % (done.returncode, log)
    if not facts.is_file():
        return "no facts in %s" % facts
    rows = [line.split("\t") for line in facts.read_text().split("\n") if line]
    if not rows or rows[-1] != ["end"]:
        return "%s stops early" % facts
    return rows


for name, sdc in modes:
    if len(sdc) != 1:
        fail("mode %s reads %d SDC files, the session reads exactly one" % (name, len(sdc)))
with concurrent.futures.ThreadPoolExecutor(max(1, args.threads)) as pool:
    results = dict(zip(mode_names, pool.map(lambda mode: session(*mode), modes)))
for name, rows in results.items():
    if isinstance(rows, str):
        fail("%s session: %s" % (name, rows))

# facts of each mode
problems = []
covers = collections.defaultdict(dict)
kinds = collections.defaultdict(collections.Counter)
same_clock = collections.defaultdict(dict)
pairs = collections.defaultdict(dict)
edge_timed = collections.defaultdict(collections.Counter)
unbounded = []
called = collections.defaultdict(set)
known = {"call", "same_clock", "same_clock_checked", "endpoint", "covers", "unbounded", "edge_timed", "pair_checked",
         "inconclusive", "error", "end"}


def read_fact(name, tag, row):
    if tag not in known:
        raise ValueError(tag)
    if tag == "call":
        called[name].add((row[1], row[2]))
    elif tag == "endpoint":
        kinds[row[1], name][" + ".join([row[3]] + row[4:])] += 1
    elif tag == "covers":
        covers[row[1]][name] = int(row[3])
    elif tag == "same_clock":
        problems.append("%s: %s covers %s, launched by %s and captured by %s (%s from %s)"
                        % (name, row[1], row[2], row[4], row[5], row[6], row[3]))
    elif tag == "same_clock_checked":
        same_clock[row[1]][name] = (int(row[2]), row[3])
    elif tag == "pair_checked":
        pairs[row[1], row[2], row[3]][name] = int(row[4])
    elif tag == "unbounded":
        unbounded.append("%s: %s from %s to %s at %s (from %s) has no bound" % (name, row[1], row[2], row[3], row[4], row[5]))
    elif tag == "edge_timed":
        if len(row) != 6:
            raise IndexError(row)
        edge_timed[row[1], row[2], row[3]][name] += 1
    elif tag in ("inconclusive", "error"):
        problems.append("%s: %s at %s: %s" % (name, tag, row[1], " ".join(row[2:])))


for name, rows in results.items():
    for row in rows:
        tag = row[0]
        try:
            read_fact(name, tag, row)
        except (IndexError, ValueError):
            problems.append("%s: unread line %s" % (name, "\t".join(row)))
problems += unbounded

# the parser and the timer must see the same exceptions
exceptions = {}
for name in mode_names:
    listed = {(one.site, one.command) for one in parsed[name]}
    for site, command in called[name] - listed:
        problems.append("%s: %s at %s was not found in the SDC text" % (name, command, site))
    for one in parsed[name]:
        exceptions.setdefault((one.site, one.command), one)
        if (one.site, one.command) not in called[name] and not one.conditional:
            problems.append("%s: %s at %s was never called" % (name, one.command, one.site))
        if one.command in HELD:
            if name not in covers[one.site]:
                problems.append("%s: no endpoint count for %s" % (name, one.site))
            if name not in same_clock[one.site]:
                problems.append("%s: no clk to clk check for %s" % (name, one.site))
for name in mode_names:
    for step in ("hold", "setup"):
        if not any(key[0] == step and name in counts for key, counts in pairs.items()):
            problems.append("%s: no %s check between clock families" % (name, step))

total = sum(count for counts in covers.values() for count in counts.values())
used = {key for key in exceptions if any(key in called[name] for name in mode_names)}
if total != reported_endpoints:
    problems.append("the table counts %d excepted endpoints and %s gives %s" % (total, args.report, reported_endpoints))
if len(used) != reported_exceptions:
    problems.append("the SDC holds %d exceptions and %s gives %s" % (len(used), args.report, reported_exceptions))


# table
def table(title, header, rows):
    rows = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[at]) for row in rows) for at in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: %s" % title, "", rule]
    for number, row in enumerate(rows):
        lines.append(("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip())
        if number == 0:
            lines.append(rule)
    return lines + [rule, ""]


def short(site):
    return site.replace("constraints/", "")


order = sorted(exceptions.values(), key=lambda one: (one.command not in HELD, one.site.split(":")[0], int(one.site.split(":")[1])))
path_exceptions = [one for one in order if one.command in HELD]
command_line = "python3 " + " ".join(shlex.quote(word) for word in [os.path.relpath(Path(__file__).resolve(), here.parent)] + sys.argv[1:])
out = [".. generated by: %s" % command_line, ""]

rows = []
for one in order:
    counts = []
    for name in mode_names:
        if (one.site, one.command) not in called[name]:
            counts.append("not read")
        elif one.command in HELD:
            counts.append(covers[one.site].get(name, "?"))
        elif one.command.startswith(("set_case_analysis", "set_logic_")):
            counts.append("held")
        else:
            counts.append("read")
    rows.append([short(one.site)] + counts + ["``%s``" % one.text])
out += table("Exceptions and the endpoints they cover", ["Site"] + mode_names + ["Command"], rows)
out += table("Written reasons", ["Site", "Reason"], [[short(one.site), one.reason] for one in order])

rows = []
for one in path_exceptions:
    for kind in sorted({kind for name in mode_names for kind in kinds[one.site, name]}):
        rows.append([short(one.site)] + [kinds[one.site, name].get(kind, 0) for name in mode_names] + [kind])
out += table("Kinds of endpoint", ["Site"] + mode_names + ["Endpoint"], rows)

BASIS = {"from": "no start in clk or out_clk", "to": "no end in clk or out_clk", "searched": "searched"}
rows = []
for one in path_exceptions:
    found = [same_clock[one.site].get(name, ("?", "?")) if (one.site, one.command) in called[name] else ("not read", None)
             for name in mode_names]
    bases = list(dict.fromkeys(BASIS.get(basis, basis) for _, basis in found if basis))
    rows.append([short(one.site)] + [count for count, _ in found] + [", ".join(bases)])
out += table("Paths launched and captured by clk or out_clk", ["Site"] + mode_names + ["How decided"], rows)

rows = []
for step in ("hold", "setup"):
    keys = sorted(key for key in pairs if key[0] == step)
    rows.append([step] + [sum(pairs[key].get(name, 0) for key in keys) for name in mode_names]
                + [", ".join("%s to %s" % key[1:] for key in keys)])
out += table("Checks left between clock families once every limit is taken as a false path",
             ["Check"] + mode_names + ["Clock pairs"], rows)

rows = [[step, "%s to %s" % (launch, capture)] + [counts.get(name, 0) for name in mode_names]
        for (step, launch, capture), counts in sorted(edge_timed.items())]
out += table("Clocked input ports into their own boundary cells, timed against the clock edges",
             ["Check", "Clocks"] + mode_names, rows or [["none", ""] + [0] * len(mode_names)])

per_mode = [sum(covers[site].get(name, 0) for site in covers) for name in mode_names]
rows = [["Excepted endpoints, %s" % ", ".join(mode_names), ", ".join(map(str, per_mode))],
        ["Excepted endpoints, all modes", total],
        ["Excepted endpoints in report.json", reported_endpoints],
        ["Timed endpoints in report.json", timed_endpoints],
        ["Share of timed endpoints", "%.1f%%" % (100.0 * total / timed_endpoints if timed_endpoints else 0)],
        ["Exceptions, table and report.json", "%d, %s" % (len(used), reported_exceptions)]]
rows += [["report.json %s" % key, value] for key, value in checks_seen.items()]
out += table("Totals", ["Figure", "Value"], rows)

Path(args.out).write_text("\n".join(out))
print("exception_table: %d exceptions, %d excepted endpoints (%s), table in %s"
      % (len(used), total, ", ".join("%s %d" % pair for pair in zip(mode_names, per_mode)), args.out))
if problems:
    for problem in problems:
        print("exception_table: FAIL: " + problem, file=sys.stderr)
    sys.exit(1)
print("exception_table: PASS")
