import argparse
import pathlib
import re
import sys

HELPER = "source /opt/signoff/sdc.tcl"

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("sdc", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("tables", nargs="+", type=pathlib.Path)
args = parser.parse_args()
modes = args.modes.split()
corners = args.corners.split()


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


# REFERENCE PINS
pins = {}
for table in args.tables:
    for line in table.read_text().splitlines():
        mode, corner, clock, pin = line.split("\t")
        if (mode, corner, clock) in pins:
            fail(f"{table} repeats {mode} {corner} {clock}")
        pins[mode, corner, clock] = pin
clocks = sorted({clock for _, _, clock in pins})
for mode in modes:
    for corner in corners:
        for clock in clocks:
            if (mode, corner, clock) not in pins:
                fail(f"no reference pin for {clock} in mode {mode} at {corner}")

# SHARED SDC
# The helper line is the only one that changes, so the constraints keep the
# source's order, comments and mode switches.
text = args.sdc.read_text()
if text.count(HELPER + "\n") != 1:
    fail(f"{args.sdc} does not source the helper exactly once")
arrival = f"{args.level}_arrival.tcl"
text = text.replace(HELPER + "\n", f"source [file join [file dirname [info script]] {arrival}]\n")
if re.search(r"^\s*source\s+[^\[]", text, re.M):
    fail(f"{args.sdc} sources another file")
args.out.mkdir(parents=True, exist_ok=True)
(args.out / f"{args.level}.sdc").write_text(text)

# ARRIVAL TABLE
keys = [(f"{{{mode} {corner} {clock}}}", pins[mode, corner, clock])
        for mode in modes for corner in corners for clock in clocks]
width = max(len(key) for key, _ in keys)
rows = "\n".join(f"  {key:<{width}}  {{{pin}}}" for key, pin in keys)
(args.out / arrival).write_text(f"""\
# The register nearest the mean clock arrival of the final layout, by mode,
# corner and clock, as at_mean_arrival of the sign-off SDC helper picks it
# with this folder's parasitics and the kit's timing views, one corner a
# session. A - stands for a clock without a tree.
set reference_pins {{
{rows}
}}

# The SDC names the mode in NBIC_MODE, and the reader names the corner
# ({" ".join(corners)}) in NBIC_CORNER.
proc at_mean_arrival {{clock}} {{
  foreach name {{NBIC_MODE NBIC_CORNER}} {{
    if {{![info exists ::env($name)]}} {{
      error "{arrival}: set $name first"
    }}
  }}
  set key [list $::env(NBIC_MODE) $::env(NBIC_CORNER) $clock]
  if {{![dict exists $::reference_pins $key]}} {{
    error "{arrival}: no reference pin for $clock in mode $::env(NBIC_MODE) at corner $::env(NBIC_CORNER)"
  }}

  # Behind the tree the clocks are propagated, as sign-off times them.
  set_propagated_clock [all_clocks]
  set pin [dict get $::reference_pins $key]
  if {{$pin eq "-"}} {{
    return [list -clock $clock]
  }}
  return [list -clock $clock -reference_pin [get_pins $pin]]
}}
""")

# MODE FILES
for mode in modes:
    (args.out / f"{args.level}_{mode}.sdc").write_text(
        f"set ::env(NBIC_MODE) {mode}\n"
        f"source [file join [file dirname [info script]] {args.level}.sdc]\n")
