# Manifest of the hand-off folder: each file with its generator, run and commit
import hashlib
import os
import re
import subprocess
import sys

views = sys.argv[1]
levels = {}
for entry in sys.argv[2:]:
    design, source, run = entry.split("=", 2)
    levels[design] = (source, run)


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.rstrip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# A generator that is not committed as it ran is marked, since the commit alone
# does not then rebuild the file.
commit = git("rev-parse", "--short", "HEAD")
changed = sorted(line[3:] for line in git("status", "--porcelain", "--", "Makefile", "flow", "scripts", "constraints").splitlines())
if changed:
    commit += "+changes"

finish = "flow/finish.tcl"
stream = {"mvu_tile": "flow/tile_gds.py", "mvu_top": "flow/top_gds.py"}


def insertion(path):
    with open(path) as handle:
        text = handle.read()
    found = [re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)', text)
             for kind in ("min", "max")]
    return "clk insertion early {} ps, late {} ps".format(*[f"{float(match.group(1)):.1f}" if match else "missing" for match in found])


def describe(name, design):
    source = levels[design][0]
    rules = [
        (r"\.gds$", f"copy of {source}/final.gds, streamed by {stream[design]}", ""),
        (r"\.spef$", f"copy of {source}/final.spef, extract_parasitics in {finish}",
         "one extraction, used at SS and at FF: the kit has one rule set (rcx_patterns.rules), so no per-corner SPEF can be written"),
        (r"\.lef$", "flow/handoff_abstract.tcl: write_abstract_lef -bloat_occupied_layers",
         "M8 and M9 with their supply shapes, not blocked whole" if design == "mvu_top" else ""),
        (r"_pwr\.v$", "flow/handoff_abstract.tcl: write_verilog -include_pwr_gnd", "with taps and fill"),
        (r"\.v$", "flow/handoff_abstract.tcl: write_verilog", "taps, fill and decaps removed"),
        (r"_pins\.tsv$", "flow/handoff_abstract.tcl", "pins with layers and the nearest edge"),
        (r"_(ss|ff)\.lib$", "flow/tile_views.tcl (the tile's flow view)" if design == "mvu_tile"
         else "flow/handoff_liberty.tcl with flow/views_liberty.tcl",
         "measured early and late output arcs and port checks, SDC without driving cells, one corner a session; "),
        (r"_(func|shift)\.sdc$", f"flow/handoff_sdc.tcl: write_sdc after reading constraints/{design}.sdc",
         "reference registers picked with SS and FF loaded"),
        (r"_scan\.rst$|_scan_(chains|order)\.tsv$", "scripts/handoff_scan.tcl", "chains traced on the final database"),
        (r"_port_timing_(ss|ff)\.tsv$", "scripts/handoff_check.tcl and scripts/handoff_report.py",
         "port slacks through the Liberty against the routed netlist and SPEF"),
    ]
    for pattern, generator, note in rules:
        if re.search(pattern, name):
            if name.endswith(".lib"):
                note += insertion(os.path.join(views, name))
            return generator, note
    return None


names = sorted(name for name in os.listdir(views) if os.path.isfile(os.path.join(views, name)) and name != "MANIFEST.tsv")
present = [design for design in levels if any(name.startswith(design) for name in names)]
rows = []
for name in names:
    path = os.path.join(views, name)
    design = next((design for design in levels if name.startswith(design + ".") or name.startswith(design + "_")), None)
    if name == "handoff_check.rpt":
        generator = "scripts/handoff_check.tcl and scripts/handoff_report.py"
        run = " ".join(levels[design][1] for design in present)
        note = "read-back of every view"
    elif design is None:
        sys.exit(f"FAIL handoff manifest: {name} belongs to no level")
    else:
        described = describe(name, design)
        if described is None:
            sys.exit(f"FAIL handoff manifest: no generator known for {name}")
        generator, note = described
        run = levels[design][1]
    rows.append([name, generator, run, commit, digest(path), note])

with open(os.path.join(views, "MANIFEST.tsv"), "w") as handle:
    for design, (source, run) in levels.items():
        database = os.path.join(source, "final.odb")
        if design in present and os.path.exists(database):
            handle.write(f"# {design}: {os.path.abspath(database)} sha256 {digest(database)}, run {run}\n")
    if changed:
        handle.write(f"# {commit}: the commit with uncommitted changes to {', '.join(changed)}\n")
    handle.write("file\tgenerator\trun\tcommit\tsha256\tnote\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
print(f"handoff manifest: {len(rows)} files in {views}/MANIFEST.tsv")
