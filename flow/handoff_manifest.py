import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

CORNERS = ["ss", "tt", "ff"]
LIBRARY_KEYS = {"ss": "slow", "tt": "typical", "ff": "fast"}
SRAM_NOTE = "estimate: SRAM arcs from their typical-only views"

LEVELS = [
    {
        "folder": "slice",
        "design": "translator_slice",
        "config": "signoff/slice.toml",
        "gds": "gds-slice, 10_final merged with the kit's cells",
        "lef": "11_views, abstract of 10_final",
        "lib": "11_views_{corner}, 10_final with its extraction",
        "netlist": "12_handoff, 10_final",
    },
    {
        "folder": "translator",
        "design": "texture_translator",
        "config": "signoff/translator.toml",
        "gds": "gds-translator, 10_final merged with the kit's cells and the slice's GDS",
        "lef": "12_handoff, abstract of 10_final",
        "lib": "12_handoff_{corner}, 10_final with its extraction and the slice's views",
        "netlist": "12_handoff, 10_final",
    },
]

misses = []


def miss(name, message):
    misses.append(f"MISS {name}: {message}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def configuration(path):
    with open(path, "rb") as source:
        return tomllib.load(source)


def in_build(path):
    return path.replace("$build", arguments.build)


# SDC FILES OF THE SIGN-OFF MODES
# A mode's file sources its level's common file from its own folder, which the hand-off copies
# beside it. The sign-off helper that it also sources is installed with the sign-off command.
def mode_constraints(config):
    files = []
    for mode in config.get("mode", []):
        for sdc in mode["sdc"]:
            files.append((sdc, mode["name"]))
            with open(sdc) as source:
                text = source.read()
            for name in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", text):
                files.append((os.path.join(os.path.dirname(sdc), name), mode["name"]))
    merged = {}
    for sdc, mode in files:
        merged.setdefault(sdc, []).append(mode)
    return merged


rows = []
helpers = set()
for level in LEVELS:
    folder = level["folder"]
    design = level["design"]
    config = configuration(level["config"])
    entries = [
        (f"{design}.gds", level["gds"], "-", "filler cells placed, SRAMs empty cells, no metal fill", None),
        (f"{design}.lef", level["lef"], "-", "pins and per-layer obstructions", None),
        (f"{design}.v", level["netlist"], "-", "no fill, decap or tap cells", None),
        (f"{design}_physical.v", level["netlist"], "-", "every cell, with supply connections", None),
    ]
    for corner in CORNERS:
        entries.append((f"{design}_{corner}.lib", level["lib"].format(corner=corner), corner.upper(), SRAM_NOTE, None))
    for corner in CORNERS:
        entries.append((f"{design}_{corner}.spef", "10_final extraction", corner.upper(),
                        "the kit's one rule set, the same file at every corner", None))
    for sdc, modes in mode_constraints(config).items():
        entries.append((os.path.basename(sdc), f"{sdc}, as sign-off reads it", "-", "mode " + " and ".join(modes), sdc))
        with open(sdc) as source:
            for helper in re.findall(r"^source (/\S+)", source.read(), re.MULTILINE):
                helpers.add(helper)

    for name, stage, corner, note, original in entries:
        path = os.path.join(arguments.handoff, folder, name)
        label = f"{folder}/{name}"
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            miss(label, "missing or empty")
            rows.append((label, "-", "-", stage, corner, note))
            continue
        sha = digest(path)
        if original and digest(original) != sha:
            miss(label, f"differs from {original}")
        rows.append((label, str(os.path.getsize(path)), sha, stage, corner, note))

checksums = {row[0]: row[2] for row in rows}

# SLICE VIEWS OF THE TOP'S SIGN-OFF
# The top's sign-off reads the slice's abstract and timing views at the paths that its
# configuration names, which are also the files that the top's layout read.
top_config = configuration("signoff/translator.toml")
slice_macro = [macro for macro in top_config.get("macro", []) if macro["name"] == "translator_slice"]
used = []
if len(slice_macro) != 1:
    miss("signoff/translator.toml", "no single [[macro]] translator_slice")
else:
    macro = slice_macro[0]
    named = [("translator_slice.lef", macro.get("lef", ""), "lef")]
    for corner in CORNERS:
        key = LIBRARY_KEYS[corner]
        named.append((f"translator_slice_{corner}.lib", macro.get("lib", {}).get(key, ""), f"lib.{key}"))
    for name, configured, key in named:
        label = f"slice/{name}"
        source = in_build(configured)
        if not configured or not os.path.isfile(source):
            miss(label, f"the top's sign-off names no readable file under {key} ({configured})")
            continue
        sha = digest(source)
        if checksums.get(label) != sha:
            miss(label, f"differs from {source}, which the top's sign-off reads")
        used.append((label, key, source, sha))

    # A sign-off report older than the views would mean that the top was signed off on others.
    report = os.path.join(arguments.build, "translator_signoff", "report.json")
    if os.path.isfile(report):
        report_time = os.path.getmtime(report)
        for label, key, source, sha in used:
            if os.path.getmtime(source) > report_time:
                miss(label, f"{source} is newer than the top's sign-off report {report}")
        report_line = f"The top's sign-off report {report} dates from {time.strftime('%Y-%m-%d %H:%M', time.gmtime(report_time))} UTC, after every view below."
    else:
        report_line = f"This build holds no sign-off report of the top ({report}), so the views are compared with the files that its configuration names."

try:
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    if subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip():
        commit += " with local changes"
except (OSError, subprocess.CalledProcessError):
    commit = "unknown"

# MANIFEST
lines = [
    "Hand-off views of Asahikawa-TLB, generated by flow/handoff_manifest.py (make handoff).",
    f"Build folder {os.path.abspath(arguments.build)}, scripts at commit {commit}.",
    "",
]
widths = [max(len(row[index]) for row in rows) for index in range(6)]
heading = ("file", "bytes", "sha256", "stage", "corner", "note")
widths = [max(width, len(title)) for width, title in zip(widths, heading)]
for row in [heading] + rows:
    lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

lines += [
    "",
    "Slice views read by the top's sign-off (signoff/translator.toml, [[macro]] translator_slice):",
]
for label, key, source, sha in used:
    lines.append(f"  {label}  {key}  {source}  {sha}")
if slice_macro:
    lines.append(report_line)

lines += [
    "",
    "Notes:",
    "- Every Liberty view rests on the SRAMs' typical-only views (0.7 V, 25 C), which every corner reads, so its SRAM arcs and the paths through them are estimates.",
    "- The SRAMs have no layout in the kit, so both GDS files hold them as empty cells of the size of their LEF.",
    "- The extraction has one rule set, so the SPEF of every corner is the same file. The Liberty views read it at each corner.",
]
for helper in sorted(helpers):
    lines.append(f"- The mode constraints source {helper}, which is installed with the sign-off command and is not copied.")

if misses:
    lines += [""] + misses
with open(arguments.out, "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
for line in misses:
    print(line)
if misses:
    print(f"handoff manifest: {len(misses)} files fail, see {arguments.out}")
    sys.exit(1)
print(f"handoff manifest: {len(rows)} files in {arguments.out}")
