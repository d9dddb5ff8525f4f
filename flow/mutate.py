#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "mutants.tsv"
FIELDS = ["id", "state", "file", "occurrence", "operator", "site", "checks", "seed", "line", "next", "mutant", "note"]
STATES = ("live", "equivalent")

# UNIT CHECKS
# Make target, the make variables that list its RTL, its testbench files and its run time in seconds
# on the CI machine with the other checks running beside it. A row gets the cheapest check whose
# testbench reaches a module of the row's file, then the top-level smoke test.
UNIT_CHECKS = [
    ("regport-test-icarus", ["REGPORT_RTL"], ["tb/unit/regport/*.sv"], 8),
    ("unit-common", ["COMMON_RTL"], ["tb/unit/common/*.sv"], 43),
    ("packer-test-verilator", ["PACKER_RTL"], ["tb/unit/packer/*.sv"], 79),
    ("regport-test-verilator", ["REGPORT_RTL"], ["tb/unit/regport/*.sv"], 82),
    ("link-test-icarus", ["LINK_COMMON", "LINK_RTL"], ["tb/unit/link/*.sv"], 83),
    ("core-test-verilator", ["CORE_COMMON", "CORE_RTL"], ["tb/unit/core/*.sv"], 107),
    ("core-test-icarus", ["CORE_COMMON", "CORE_RTL"], ["tb/unit/core/*.sv"], 110),
    ("link-test-verilator", ["LINK_COMMON", "LINK_RTL"], ["tb/unit/link/*.sv"], 126),
    ("packer-test-icarus", ["PACKER_RTL"], ["tb/unit/packer/*.sv"], 131),
    ("tcam-test-verilator", ["TCAM_COMMON", "TCAM_RTL"], ["tb/unit/tcam/*.sv"], 153),
    ("tcam-test-icarus", ["TCAM_COMMON", "TCAM_RTL"], ["tb/unit/tcam/*.sv"], 1200),
]
SMOKE_CHECK = "mutants-smoke"
LPF = "constraints/kaimai_top.lpf"
SYNTH_SCRIPT = "flow/synth.tcl"
# The pack check compares the packed design with the plan, so an LPF fault is caught by what it breaks before
# the generator diff is tried.
FLOW_CHECKS = {LPF: "pack lpf-check", SYNTH_SCRIPT: "synth pack", "Makefile": "pack"}
# Whole-design synthesis for the pack takes about 11 minutes alone and over 20 with the other CI chains beside it
CHECK_TIMEOUT = 2700
# Checks that read the whole-design netlist. A copy for such a check gets the netlist of the working tree, when make
# finds it current there, instead of synthesizing its own. A fault in an input of synthesis is newer than that
# netlist, so make synthesizes again in the copy. The Makefile and mk/ hold the synthesis recipe itself, so a copy
# with a fault there is never given the netlist.
NETLIST_CHECKS = ("pack",)


# TABLE
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    if not path.exists():
        return []
    lines = path.read_text().splitlines()
    if not lines:
        return []
    header = lines[0].split("\t")
    if header != FIELDS:
        raise SystemExit(f"mutate: {path}: header must be {' '.join(FIELDS)}")
    rows = []
    for number, text in enumerate(lines[1:], start=2):
        if not text.strip():
            continue
        values = text.split("\t")
        if len(values) != len(FIELDS):
            raise SystemExit(f"mutate: {path}:{number}: {len(values)} fields, expected {len(FIELDS)}")
        row = dict(zip(FIELDS, (unescape(v) for v in values)))
        if row["state"] not in STATES:
            raise SystemExit(f"mutate: {path}:{number}: state must be one of {', '.join(STATES)}")
        if row["operator"] not in OPERATORS:
            raise SystemExit(f"mutate: {path}:{number}: unknown operator {row['operator']}")
        if row["state"] == "equivalent" and not row["note"].strip():
            raise SystemExit(f"mutate: {path}:{number}: an equivalent row needs its reason in the note")
        rows.append(row)
    ids = [r["id"] for r in rows]
    if len(set(ids)) != len(ids):
        raise SystemExit(f"mutate: {path}: duplicate row ids")
    return rows


def write_table(path, rows):
    text = ["\t".join(FIELDS)]
    for row in rows:
        text.append("\t".join(escape(str(row.get(f, ""))) for f in FIELDS))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


# SOURCE SCANNING
SV_TOKENS = sorted(
    ["<<<=", ">>>=", "<<<", ">>>", "<<=", ">>=", "===", "!==", "==?", "!=?", "<->", "->", "=>", "::", "+:", "-:",
     "<<", ">>", "<=", ">=", "==", "!=", "&&", "||", "**", "++", "--", "+=", "-=", "*=", "/=", "&=", "|=", "^=",
     "~&", "~|", "~^", "^~", "'{"], key=len, reverse=True)
LITERAL = re.compile(r"(\d+)?'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ?]+)|'[01xXzZ](?![\w])|\d[\d_]*(?:\.\d+)?(?:[a-z]+)?")
IDENT = re.compile(r"[A-Za-z_$][\w$]*")


def sv_code(text):
    """The code part of one line: everything before a // comment outside a string."""
    inside = False
    for index, char in enumerate(text):
        if char == '"':
            inside = not inside
        elif not inside and text.startswith("//", index):
            return text[:index]
    return text


def sv_tokens(code):
    """Tokens of one line of code as (kind, text, start, end, bracket depth, paren depth)."""
    tokens = []
    index = 0
    brackets = 0
    parens = 0
    while index < len(code):
        char = code[index]
        if char.isspace():
            index += 1
            continue
        if char == '"':
            end = code.find('"', index + 1)
            end = len(code) if end < 0 else end + 1
            tokens.append(("string", code[index:end], index, end, brackets, parens))
            index = end
            continue
        match = LITERAL.match(code, index)
        if match and (char.isdigit() or char == "'") and not (char == "'" and code.startswith("'{", index)):
            tokens.append(("number", match.group(0), index, match.end(), brackets, parens))
            index = match.end()
            continue
        match = IDENT.match(code, index)
        if match:
            tokens.append(("name", match.group(0), index, match.end(), brackets, parens))
            index = match.end()
            continue
        for symbol in SV_TOKENS:
            if code.startswith(symbol, index):
                break
        else:
            symbol = char
        if symbol in "[":
            brackets += 1
        elif symbol in "]":
            brackets -= 1
        elif symbol in "(":
            parens += 1
        elif symbol in ")":
            parens -= 1
        tokens.append(("op", symbol, index, index + len(symbol), brackets, parens))
        index += len(symbol)
    return tokens


def operand_before(tokens, position):
    """True when the token before position ends an operand, so the operator there is binary."""
    if position == 0:
        return False
    kind, text = tokens[position - 1][:2]
    if kind in ("name", "number", "string"):
        return text not in ("if", "case", "return", "assign", "else")
    return text in (")", "]", "}")


def assignment_index(tokens):
    """Index of the token that assigns at statement level, if any (= or a non-blocking <=)."""
    for position, token in enumerate(tokens):
        if token[0] == "op" and token[1] in ("=", "<=") and token[4] == 0 and token[5] == 0:
            return position
    return None


def replace(code, start, end, new):
    return code[:start] + new + code[end:]


# FAULT OPERATORS
# Each operator lists the sites on a line and the changed line for each; a row keeps the site number.
def op_negate_if(code):
    sites = []
    tokens = sv_tokens(code)
    for position, token in enumerate(tokens[:-1]):
        if token[1] != "if" or tokens[position + 1][1] != "(":
            continue
        opening = tokens[position + 1]
        for closing in tokens[position + 2:]:
            if closing[1] == ")" and closing[5] == opening[5] - 1:
                inner = code[opening[3]:closing[2]]
                sites.append(replace(code, opening[2], closing[3], f"(!({inner}))"))
                break
    return sites


def op_swap_logical(code):
    swap = {"&&": "||", "||": "&&"}
    return [replace(code, t[2], t[3], swap[t[1]]) for t in sv_tokens(code) if t[0] == "op" and t[1] in swap]


def op_swap_bitwise(code):
    swap = {"&": "|", "|": "&"}
    tokens = sv_tokens(code)
    return [replace(code, t[2], t[3], swap[t[1]]) for p, t in enumerate(tokens)
            if t[0] == "op" and t[1] in swap and t[4] == 0 and operand_before(tokens, p)]


def op_swap_relational(code):
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}
    tokens = sv_tokens(code)
    assign = assignment_index(tokens)
    sites = []
    for position, token in enumerate(tokens):
        if token[0] != "op" or token[1] not in swap or position == assign:
            continue
        sites.append(replace(code, token[2], token[3], swap[token[1]]))
    return sites


def op_swap_arithmetic(code):
    swap = {"+": "-", "-": "+"}
    tokens = sv_tokens(code)
    return [replace(code, t[2], t[3], swap[t[1]]) for p, t in enumerate(tokens)
            if t[0] == "op" and t[1] in swap and t[4] == 0 and operand_before(tokens, p)]


def bump_literal(text):
    match = re.fullmatch(r"(\d+)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if match:
        width = int(match.group(1))
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        if width < 2 or width > 64:
            return None
        value = (int(match.group(4).replace("_", ""), base) + 1) % (1 << width)
        digits = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "x")}[base]
        return f"{width}'{match.group(2)}{match.group(3)}{digits}"
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    return None


def op_change_constant(code):
    sites = []
    tokens = sv_tokens(code)
    for position, token in enumerate(tokens):
        if token[0] != "number" or token[4] != 0:
            continue
        if position > 0 and tokens[position - 1][1] in ("#", "'"):
            continue
        if position + 1 < len(tokens) and tokens[position + 1][1] == "'":
            continue
        new = bump_literal(token[1])
        if new is not None:
            sites.append(replace(code, token[2], token[3], new))
    return sites


def op_flip_bit(code):
    flip = {"1'b0": "1'b1", "1'b1": "1'b0", "'0": "'1", "'1": "'0"}
    return [replace(code, t[2], t[3], flip[t[1]]) for t in sv_tokens(code) if t[0] == "number" and t[1] in flip]


def op_drop_not(code):
    tokens = sv_tokens(code)
    sites = []
    for position, token in enumerate(tokens):
        if token[0] == "op" and token[1] in ("!", "~") and not operand_before(tokens, position):
            sites.append(code[:token[2]] + code[token[3]:])
    return sites


def lpf_fields(code):
    return code.strip() and not code.lstrip().startswith("#")


def op_lpf_io_type(code):
    if not lpf_fields(code):
        return []
    match = re.search(r"IO_TYPE=(\w+)", code)
    if not match:
        return []
    other = {"LVDS": "LVCMOS25", "LVCMOS18": "LVCMOS25", "LVCMOS25": "LVCMOS18"}.get(match.group(1), "LVCMOS33")
    return [replace(code, match.start(1), match.end(1), other)]


def op_lpf_frequency(code):
    if not lpf_fields(code):
        return []
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s+MHZ", code)
    if not match:
        return []
    value = float(match.group(1)) / 2
    text = str(int(value)) if value == int(value) else str(value)
    return [replace(code, match.start(1), match.end(1), text)]


def op_lpf_drop(code):
    if not lpf_fields(code) or not re.match(r"\s*(LOCATE|IOBUF|FREQUENCY|BLOCK|MAXDELAY|INPUT_SETUP|CLOCK_TO_OUT)", code):
        return []
    return ["# " + code.lstrip()]


def flow_words(code):
    return [(m.group(0), m.start(), m.end()) for m in re.finditer(r"\S+", code)]


def op_drop_option(code):
    words = flow_words(code)
    sites = []
    for position, (word, start, end) in enumerate(words):
        if not re.fullmatch(r"--?[A-Za-z0-9][\w-]*", word):
            continue
        following = words[position + 1][0] if position + 1 < len(words) else ""
        if following == "" or following.startswith("-") or following.startswith("\\"):
            cut_end = words[position + 1][1] if following else end
            sites.append((code[:start] + code[cut_end:]).rstrip())
    return sites


def op_flow_value(code):
    words = flow_words(code)
    sites = []
    for position, (word, start, end) in enumerate(words):
        if position == 0 or not re.fullmatch(r"\d+", word):
            continue
        value = int(word)
        new = {0: 1, 1: 0}.get(value, value + 1)
        sites.append(replace(code, start, end, str(new)))
    return sites


RTL_OPERATORS = {
    "negate_if": op_negate_if,
    "swap_logical": op_swap_logical,
    "swap_bitwise": op_swap_bitwise,
    "swap_relational": op_swap_relational,
    "swap_arithmetic": op_swap_arithmetic,
    "change_constant": op_change_constant,
    "flip_bit": op_flip_bit,
    "drop_not": op_drop_not,
}
LPF_OPERATORS = {
    "lpf_io_type": op_lpf_io_type,
    "lpf_frequency": op_lpf_frequency,
    "lpf_drop": op_lpf_drop,
}
FLOW_OPERATORS = {
    "drop_option": op_drop_option,
    "flow_value": op_flow_value,
}
OPERATORS = {**RTL_OPERATORS, **LPF_OPERATORS, **FLOW_OPERATORS}


def code_part(path, text):
    return sv_code(text) if path.endswith(".sv") else text


def mutate_line(path, text, operator, site):
    """The changed line for one operator site, with the comment and indentation of the original kept."""
    code = code_part(path, text)
    sites = OPERATORS[operator](code)
    if site < 1 or site > len(sites):
        return None
    return sites[site - 1] + text[len(code):]


# LINE SELECTION
DECLARATION = re.compile(
    r"(input|output|inout|logic|wire|reg|bit|byte|int|integer|longint|shortint|real|parameter|localparam|typedef|"
    r"module|endmodule|package|endpackage|import|export|genvar|function|endfunction|task|endtask|struct|enum|union|"
    r"const|var|timeunit|timeprecision|automatic)\b")
SIMULATION_ONLY = re.compile(r"\$(display|write|error|fatal|warning|info|finish|stop)\b|\b(assert|assume|cover)\b")


def rtl_candidates(lines):
    """Line numbers of an RTL file that hold logic: no comments, declarations or simulation-only code."""
    picks = []
    in_comment = False
    skip_depth = 0
    in_type = False
    for number, text in enumerate(lines):
        stripped = text.strip()
        if in_comment:
            if "*/" in stripped:
                in_comment = False
            continue
        if stripped.startswith("/*"):
            in_comment = "*/" not in stripped
            continue
        if re.match(r"`(ifndef|ifdef)\s+(SYNTHESIS|FORMAL|VERILATOR)\b", stripped) or "translate_off" in stripped:
            skip_depth += 1
            continue
        if skip_depth:
            if re.match(r"`endif\b", stripped) or "translate_on" in stripped:
                skip_depth -= 1
            continue
        if stripped.startswith("typedef"):
            in_type = "{" in stripped and "}" not in stripped
            continue
        if in_type:
            in_type = "}" not in stripped
            continue
        code = sv_code(text).strip()
        if not code or code.startswith("`") or DECLARATION.match(code) or SIMULATION_ONLY.search(code):
            continue
        picks.append(number)
    return picks


def flow_candidates(path, lines):
    picks = []
    for number, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if path == LPF:
            picks.append(number)
        elif path == SYNTH_SCRIPT:
            if stripped.split()[0] in ("read_slang", "hierarchy", "setattr", "synth_ecp5"):
                picks.append(number)
        elif path == "Makefile":
            # nextpnr options that the CI suite uses; the place-and-route recipe runs outside CI
            if re.match(r"PNR_DEVICE\s*:?=", stripped) or (stripped.startswith("nextpnr-ecp5") and "--pack-only" in stripped):
                picks.append(number)
    return picks


def operators_for(path):
    if path == LPF:
        return LPF_OPERATORS
    if path.endswith(".sv"):
        return RTL_OPERATORS
    return FLOW_OPERATORS


def next_text(lines, number):
    """The next line with text after a line, which anchors a row whose own text repeats in the file."""
    for text in lines[number + 1:]:
        if text.strip():
            return text.strip()
    return ""


def occurrence_of(lines, number):
    key = (lines[number].strip(), next_text(lines, number))
    return sum(1 for n in range(number + 1) if (lines[n].strip(), next_text(lines, n)) == key)


# CHECKS
def make_database(tree):
    env = clean_env()
    result = subprocess.run(["make", "-pRrq", "-s", "mutants-no-such-goal"], cwd=tree, env=env,
                            capture_output=True, text=True)
    variables = {}
    targets = set()
    for text in result.stdout.splitlines():
        match = re.match(r"^([A-Za-z_][\w]*) :?= (.*)$", text)
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        match = re.match(r"^([\w.-]+):(?!=)", text)
        if match:
            targets.add(match.group(1))
    return variables, targets


def modules_in(path):
    text = path.read_text(errors="replace")
    return re.findall(r"(?m)^\s*(?:module|package)\s+(\w+)", text)


def reached_files(tree, rtl_files, bench_globs):
    """RTL files of which a module or package is named by the testbench or by another reached file."""
    bench = []
    for pattern in bench_globs:
        bench.extend(sorted(tree.glob(pattern)))
    texts = {name: (tree / name).read_text(errors="replace") for name in rtl_files if (tree / name).exists()}
    names = {name: modules_in(tree / name) for name in texts}
    reached = set()
    frontier = [p.read_text(errors="replace") for p in bench]
    while frontier:
        text = frontier.pop()
        for name, modules in names.items():
            if name in reached:
                continue
            if any(re.search(rf"\b{re.escape(m)}\b", text) for m in modules):
                reached.add(name)
                frontier.append(texts[name])
    return reached


def checks_for(path, tree, variables, targets):
    if path in FLOW_CHECKS:
        return FLOW_CHECKS[path]
    chosen = []
    for target, variable_names, bench_globs, _seconds in sorted(UNIT_CHECKS, key=lambda c: c[3]):
        if target not in targets:
            continue
        rtl_files = [f for v in variable_names for f in variables.get(v, [])]
        if path in rtl_files and path in reached_files(tree, rtl_files, bench_globs):
            chosen.append(target)
            break
    if SMOKE_CHECK in targets:
        chosen.append(SMOKE_CHECK)
    return " ".join(chosen)


# WORKING COPIES
def clean_env():
    env = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKEFILES", "BUILD"):
        env.pop(name, None)
    return env


def tree_files(commit=None, work=None):
    """The source of the copies: the working tree (tracked and untracked files that git does not
    ignore) or one commit, as (root, names)."""
    if commit:
        root = work / "source"
        if root.exists():
            shutil.rmtree(root)
        root.mkdir(parents=True)
        archive = subprocess.run(["git", "archive", "--format=tar", commit], cwd=ROOT, check=True,
                                 capture_output=True).stdout
        subprocess.run(["tar", "-x", "-C", str(root)], input=archive, check=True)
        names = sorted(str(p.relative_to(root)) for p in root.rglob("*") if p.is_file() or p.is_symlink())
        return root, names
    listing = subprocess.run(["git", "ls-files", "-z", "-co", "--exclude-standard"], cwd=ROOT, check=True,
                             capture_output=True).stdout.decode()
    return ROOT, sorted({name for name in listing.split("\0") if name})


def copy_tree(destination, source):
    root, names = source
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    for name in names:
        path = root / name
        if not os.path.lexists(path) or path.is_dir():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target, follow_symlinks=False)


def locate(lines, row):
    seen = 0
    for number, text in enumerate(lines):
        if text.strip() == row["line"] and next_text(lines, number) == row["next"]:
            seen += 1
            if seen == int(row["occurrence"]):
                return number
    return None


def apply_row(row, tree):
    """Writes the row's fault into the copy; returns an error text or None."""
    path = tree / row["file"]
    if not path.is_file():
        return f"file {row['file']} is not in the tree (renamed or deleted: update the row by hand)"
    lines = path.read_text().split("\n")
    number = locate(lines, row)
    if number is None:
        return (f"line not found in {row['file']} (occurrence {row['occurrence']}): {row['line']!r} followed by "
                f"{row['next']!r}; the line or the one after it was rewritten, so the row must be updated by hand "
                "to follow it")
    text = lines[number]
    changed = mutate_line(row["file"], text, row["operator"], int(row["site"]))
    if changed is None or changed.strip() != row["mutant"]:
        return (f"operator {row['operator']} site {row['site']} on the line does not give the recorded fault "
                f"{row['mutant']!r}")
    lines[number] = changed
    path.write_text("\n".join(lines))
    return None


def rtl_list(tree):
    listed = [l.strip() for l in (tree / "rtl" / "files.f").read_text().splitlines()
              if l.strip() and not l.strip().startswith("#")] if (tree / "rtl" / "files.f").exists() else []
    others = sorted(str(p.relative_to(tree)) for p in (tree / "rtl").rglob("*.sv") if str(p.relative_to(tree)) not in listed)
    return listed + others


def elaboration_errors(tree):
    """Error lines of a read_slang elaboration of every RTL file with no top given."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    files = " ".join(rtl_list(tree))
    result = subprocess.run(["yosys", "-p", f"read_slang -v {datdir}/ecp5/cells_bb.v {files}"], cwd=tree,
                            capture_output=True, text=True, timeout=300)
    return {l.strip() for l in (result.stdout + result.stderr).splitlines() if re.search(r"\berror\b", l)}


# DRAW
def draw(args):
    table = Path(args.table)
    rows = read_table(table)
    rng = random.Random(args.seed)
    source = tree_files()
    files = source[1]
    variables, targets = make_database(ROOT)
    scratch = Path(args.work) / "draw"
    copy_tree(scratch, source)
    baseline_errors = elaboration_errors(scratch)
    taken = {(r["file"], r["line"], r["next"], r["occurrence"], r["operator"], r["site"]) for r in rows}
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1

    rtl_pool = []
    for name in sorted(f for f in files if f.startswith("rtl/") and f.endswith(".sv")):
        lines = (ROOT / name).read_text().split("\n")
        rtl_pool.extend((name, n) for n in rtl_candidates(lines))
    flow_pool = []
    for name in (LPF, SYNTH_SCRIPT, "Makefile"):
        if (ROOT / name).exists():
            lines = (ROOT / name).read_text().split("\n")
            flow_pool.extend((name, n) for n in flow_candidates(name, lines))

    plan = [flow_pool] * args.flow + [rtl_pool] * args.rtl
    for pool in plan:
        for _attempt in range(200):
            name, number = rng.choice(pool)
            lines = (ROOT / name).read_text().split("\n")
            text = lines[number]
            code = code_part(name, text)
            choices = [(op, site) for op, function in sorted(operators_for(name).items())
                       for site in range(1, len(function(code)) + 1)]
            if not choices:
                continue
            operator, site = rng.choice(choices)
            changed = mutate_line(name, text, operator, site)
            row = {"id": str(next_id), "state": "live", "file": name,
                   "occurrence": str(occurrence_of(lines, number)), "operator": operator, "site": str(site),
                   "checks": checks_for(name, scratch, variables, targets), "seed": str(args.seed),
                   "line": text.strip(), "next": next_text(lines, number), "mutant": changed.strip(),
                   "note": args.note}
            key = (row["file"], row["line"], row["next"], row["occurrence"], row["operator"], row["site"])
            if key in taken:
                continue
            if name.endswith(".sv"):
                trial = Path(args.work) / "draw_trial"
                shutil.rmtree(trial, ignore_errors=True)
                shutil.copytree(scratch, trial, symlinks=True)
                apply_row(row, trial)
                if elaboration_errors(trial) - baseline_errors:
                    print(f"skipped {name}:{number + 1} {operator}: the changed design does not elaborate")
                    continue
            taken.add(key)
            rows.append(row)
            print(f"drew {next_id}: {name}:{number + 1} {operator} site {site}: {row['mutant']}  [{row['checks']}]")
            next_id += 1
            break
        else:
            raise SystemExit("mutate: no drawable line found")
    write_table(table, rows)


# RUN
def failing_step(output):
    steps = re.findall(r"make(?:\[\d+\])?: \*\*\* \[(?:[^\]]*: )?([^\]:]+)\] Error", output)
    return steps[0] if steps else ""


def run_check(tree, check, log):
    start = time.time()
    try:
        result = subprocess.run(["make", "--no-print-directory", "BUILD=build", check], cwd=tree, env=clean_env(),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=CHECK_TIMEOUT)
        output, status = result.stdout, ("pass" if result.returncode == 0 else "fail")
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) \
            else (error.stdout or ""), "timeout"
    log.write_text(output)
    step = failing_step(output) if status == "fail" else ""
    return (f"{status} at {step}" if step and step != check else status), round(time.time() - start)


def current_netlist(netlist):
    """The netlist path if make finds it current in the working tree, else None."""
    if not netlist:
        return None
    path = Path(netlist)
    target = path.resolve().relative_to(ROOT) if path.is_absolute() else path
    if not (ROOT / target).is_file():
        print(f"note: no netlist {target}, so each copy synthesizes its own", flush=True)
        return None
    result = subprocess.run(["make", "--no-print-directory", "-q", str(target)], cwd=ROOT, env=clean_env(),
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"note: {target} is not current, so each copy synthesizes its own", flush=True)
        return None
    return target


def seed_netlist(tree, netlist, checks, fault_file=None):
    """Copies the netlist and its stamps into the copy's build folder, keeping their times."""
    if not netlist or not any(check in NETLIST_CHECKS for check in checks):
        return
    if fault_file and (fault_file == "Makefile" or fault_file.startswith("mk/")):
        return
    source = ROOT / netlist.parent
    destination = tree / "build" / "synth"
    destination.mkdir(parents=True, exist_ok=True)
    for path in [ROOT / netlist] + sorted(source.glob("sed_block.*")) + sorted(source.glob("prio_class.*")):
        shutil.copy2(path, destination / path.name)


def run_baseline(work, files, check, netlist=None):
    tree = work / f"base_{check}"
    copy_tree(tree, files)
    seed_netlist(tree, netlist, [check])
    status, seconds = run_check(tree, check, work / f"base_{check}.log")
    if status == "pass":
        shutil.rmtree(tree, ignore_errors=True)
    return check, status, seconds


def run_row(work, files, row, baseline_errors, start_baseline, netlist=None):
    tree = work / f"m{row['id']}"
    copy_tree(tree, files)
    error = apply_row(row, tree)
    if error:
        return {"outcome": "cannot apply", "detail": error}
    seed_netlist(tree, netlist, row["checks"].split(), row["file"])
    if row["file"].endswith(".sv") and baseline_errors is not None:
        new = elaboration_errors(tree) - baseline_errors
        if new:
            return {"outcome": "does not build",
                    "detail": "the changed design does not elaborate, so the row leaves the table: " + sorted(new)[0]}
    checks = row["checks"].split()
    if not checks:
        return {"outcome": "survived", "detail": "no check exercises this line", "ran": []}

    # Checks run cheapest first and stop at the first that fails, so the smoke test runs only for a
    # fault that its unit check missed.
    ran = []
    for check in checks:
        start_baseline(check)
        status, seconds = run_check(tree, check, work / f"m{row['id']}_{check}.log")
        ran.append((check, status, seconds))
        if status != "pass":
            shutil.rmtree(tree, ignore_errors=True)
            return {"outcome": "caught", "by": [check], "status": [status], "ran": ran}
    return {"outcome": "survived", "detail": "every check passed with the fault in place", "ran": ran}


def run(args):
    table = Path(args.table)
    rows = read_table(table)
    if not rows:
        print(f"mutate: the fault table {table} is empty")
        print("0 passed, 1 failed")
        return 1
    if table.resolve() == TABLE.resolve():
        tracked = subprocess.run(["git", "ls-files", "--error-unmatch", str(TABLE)], cwd=ROOT, capture_output=True)
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", str(TABLE)], cwd=ROOT, capture_output=True)
        if tracked.returncode != 0 or changed.returncode != 0:
            print(f"mutate: {TABLE.relative_to(ROOT)} differs from the last commit; the table is committed before any run")
            print("0 passed, 1 failed")
            return 1
    selected = [r for r in rows if not args.only or r["id"] in args.only.split(",")]
    live = [r for r in selected if r["state"] == "live"]
    work = Path(args.work).resolve() / "run"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    files = tree_files(args.commit, work)
    netlist = None if args.commit else current_netlist(args.netlist)
    base_tree = work / "base_rtl"
    copy_tree(base_tree, files)
    baseline_errors = elaboration_errors(base_tree) if any(r["file"].endswith(".sv") for r in live) else None
    shutil.rmtree(base_tree, ignore_errors=True)

    for row in selected:
        if row["state"] == "equivalent":
            print(f"fault {row['id']}: {row['file']} {row['operator']}: equivalent, not run ({row['note']})")

    results = {}
    baseline = {}
    baseline_jobs = {}
    lock = threading.Lock()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # A check runs without faults only once a row reaches it, so the smoke test, the longest
        # check, runs only for a fault that its unit check missed.
        def start_baseline(check):
            with lock:
                if check not in baseline_jobs:
                    baseline_jobs[check] = pool.submit(run_baseline, work, files, check, netlist)

        row_jobs = {pool.submit(run_row, work, files, r, baseline_errors, start_baseline, netlist): r["id"]
                    for r in live}
        for future in concurrent.futures.as_completed(row_jobs):
            key = row_jobs[future]
            try:
                value = future.result()
            except Exception as error:  # a crash of the runner is a failure of that row
                value = {"outcome": "crash", "detail": str(error)}
            results[key] = value
            print(f"done: fault {key}: {value['outcome']}" + (f" by {' '.join(value['by'])}" if "by" in value else ""),
                  flush=True)

        # Every row has finished, so no baseline is added from here on
        check_jobs = {future: check for check, future in baseline_jobs.items()}
        for future in concurrent.futures.as_completed(check_jobs):
            key = check_jobs[future]
            try:
                _check, status, seconds = future.result()
            except Exception as error:  # a crash of the runner is a failure of that check
                status, seconds = f"crash ({error})", 0
            baseline[key] = status
            print(f"done: check {key} without faults: {status} ({seconds} s)", flush=True)

    passed = 0
    failed = 0
    print()
    for row in live:
        result = results[row["id"]]
        place = f"{row['file']} {row['operator']} site {row['site']}: {row['mutant']}"
        timing = ", ".join(f"{c} {s} {t} s" for c, s, t in result.get("ran", []))
        if result["outcome"] == "caught":
            valid = [(c, s) for c, s in zip(result["by"], result["status"]) if baseline.get(c) == "pass"]
            if valid:
                passed += 1
                how = ", ".join(f"{c} ({'time limit' if s == 'timeout' else s})" for c, s in valid)
                print(f"fault {row['id']}: caught by {how}: {place} [{timing}]")
                continue
        failed += 1
        if result["outcome"] == "caught":
            detail = ", ".join(f"{c} fails without the fault too ({baseline.get(c)})" for c in result["by"])
            detail += ", so nothing is shown"
        else:
            detail = result.get("detail", "")
        print(f"fault {row['id']}: FAILED, {result['outcome']}: {place}: {detail} [{timing}]")
    for check, status in sorted(baseline.items()):
        if status != "pass":
            print(f"check {check} does not pass without faults ({status}): see {work}/base_{check}.log")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


# SELF-CHECK
def self_check(args):
    """Runs the runner on a scratch table whose outcomes are known and compares."""
    work = Path(args.work).resolve() / "self_check"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    lpf_lines = (ROOT / LPF).read_text().split("\n")
    lpf_number = next(n for n in flow_candidates(LPF, lpf_lines) if op_lpf_io_type(lpf_lines[n]))
    rtl_name = "rtl/common/tmr_vote.sv"
    rtl_lines = (ROOT / rtl_name).read_text().split("\n")
    rtl_number = next(n for n in rtl_candidates(rtl_lines) if op_swap_bitwise(sv_code(rtl_lines[n])))

    def row(ident, name, lines, number, operator, checks, state="live", note="", line=None, after=None,
            mutant=None):
        text = lines[number]
        changed = mutate_line(name, text, operator, 1)
        return {"id": ident, "state": state, "file": name, "occurrence": str(occurrence_of(lines, number)),
                "operator": operator, "site": "1", "checks": checks, "seed": "0",
                "line": line if line is not None else text.strip(),
                "next": after if after is not None else next_text(lines, number),
                "mutant": mutant if mutant is not None else changed.strip(), "note": note}

    rows = [
        row("1", LPF, lpf_lines, lpf_number, "lpf_io_type", "lpf-check"),
        row("2", rtl_name, rtl_lines, rtl_number, "swap_bitwise", "lpf-check"),
        row("3", rtl_name, rtl_lines, rtl_number, "swap_bitwise", "lpf-check", line="assign gone = away;"),
        row("4", LPF, lpf_lines, lpf_number, "lpf_io_type", "lpf-check", mutant="IOBUF PORT \"x\" IO_TYPE=NONE;"),
        row("5", LPF, lpf_lines, lpf_number, "lpf_drop", "mutants-no-such-check"),
        row("6", LPF, lpf_lines, lpf_number, "lpf_drop", "lpf-check", state="equivalent",
            note="scratch row, never run"),
        row("7", LPF, lpf_lines, lpf_number, "lpf_io_type", "lpf-check", after="LOCATE COMP \"moved\" SITE \"A1\";"),
    ]
    expected = {
        "1": "fault 1: caught by lpf-check",
        "2": "fault 2: FAILED, survived",
        "3": "fault 3: FAILED, cannot apply",
        "4": "fault 4: FAILED, cannot apply",
        "5": "fault 5: FAILED, caught: ",
        "6": f"fault 6: {LPF} ",
        "7": "fault 7: FAILED, cannot apply",
    }
    scratch = work / "mutants.tsv"
    write_table(scratch, rows)
    result = subprocess.run([sys.executable, __file__, "run", "--table", str(scratch), "--work", str(work),
                             "--jobs", str(args.jobs)], capture_output=True, text=True, env=clean_env())
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    problems = []
    if result.returncode == 0:
        problems.append("the runner passed a table with a surviving and a missing fault")
    for ident, start in expected.items():
        if not any(line.startswith(start) for line in output.splitlines()):
            problems.append(f"no line starting {start!r}")
    if "equivalent, not run" not in output:
        problems.append("the equivalent row was not reported as listed and not run")
    if "1 passed, 5 failed" not in output.splitlines()[-1:]:
        problems.append("the summary is not '1 passed, 5 failed'")
    for line in output.splitlines():
        if line.startswith("fault ") and ("FAILED" in line or "caught by" in line or "equivalent" in line):
            print(line)
    if problems:
        print("self-check FAILED: " + "; ".join(problems))
        print(f"runner output: {work / 'run.log'}")
        print("0 passed, 1 failed")
        return 1
    print("self-check: the runner catches a planted constraint fault, and reports a surviving fault, a missing line, "
          "a line whose next line changed, a fault that its operator does not give and a check that fails "
          "without the fault")
    print("1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-check", action="store_true", help="run the runner on a scratch table of known outcomes")
    parser.add_argument("--work", default=str(ROOT / "build" / "mutants"))
    parser.add_argument("--jobs", type=int, default=max(2, os.cpu_count() or 4))
    sub = parser.add_subparsers(dest="command")
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--flow", type=int, default=1)
    draw_parser.add_argument("--table", default=str(TABLE))
    draw_parser.add_argument("--note", default="", help="note for the new rows, e.g. the equivalent row they replace")
    draw_parser.add_argument("--work", default=argparse.SUPPRESS)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--table", default=str(TABLE))
    run_parser.add_argument("--only", default="")
    run_parser.add_argument("--commit", default="", help="copy this commit instead of the working tree")
    run_parser.add_argument("--netlist", default="", help="current whole-design netlist of the working tree, which "
                            "the copies reuse when their fault lies outside the synthesis inputs")
    run_parser.add_argument("--work", default=argparse.SUPPRESS)
    run_parser.add_argument("--jobs", type=int, default=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.self_check:
        sys.exit(self_check(args))
    if args.command == "draw":
        draw(args)
    elif args.command == "run":
        sys.exit(run(args))
    else:
        parser.error("give draw, run or --self-check")


if __name__ == "__main__":
    main()
