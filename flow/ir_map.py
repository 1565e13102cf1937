import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

MAGICK = "magick"
FONT = "DejaVu-Sans"

# LAYOUT OF THE PICTURE
MAP_WIDTH = 900                  # px, at most
MAP_HEIGHT = 560                 # px, at most
BIN_PIXELS = 4                   # each bin of the map is this many pixels square
LEFT = 70
TOP = 110
RIGHT = 230
BOTTOM = 60
BAR_WIDTH = 28
BACKGROUND = (255, 255, 255)
EMPTY = (235, 235, 235)          # bins with no supply pin
OUTLINE = (0, 0, 0)
BLOCK_OUTLINE = (110, 110, 110)
WORST_MARK = (220, 0, 0)
DISC_RADIUS = 10                 # px

# Viridis at five points, from no drop to the top of the scale.
COLOURS = np.array([
    (68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37),
], dtype=float)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(np.floor(position).astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * COLOURS[low] + weight * COLOURS[low + 1]).astype(np.uint8)


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    exponent = np.floor(np.log10(value))
    for step in (1.0, 1.2, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0):
        if step * 10 ** exponent >= value:
            return step * 10 ** exponent
    return 10 ** (exponent + 1)


def run_commit(run):
    recorded = run / "commit.txt"
    if recorded.exists():
        return recorded.read_text().strip()
    sys.exit(f"ir_map: {recorded} is missing, so the run's commit is unknown")


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("run", help="output folder of the sign-off ir run")
parser.add_argument("net")
parser.add_argument("image")
parser.add_argument("--block-lef", action="append", default=[],
                    help="abstract of a block placed in the layout, whose outline is drawn")
parser.add_argument("--label", help="name of the net in the title, if not its own")
arguments = parser.parse_args()
run = Path(arguments.run)

report = json.loads((run / "report.json").read_text())
items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
item = items.get(f"drop/{arguments.net}")
if item is None:
    sys.exit(f"ir_map: {run}/report.json has no drop item for {arguments.net}")
match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
if match is None:
    sys.exit(f"ir_map: cannot read the drop item '{item['text']}'")
worst_pct, limit_pct, worst_mv = (float(match.group(index)) for index in (1, 2, 3))
worst_instance = match.group(4)
worst_x, worst_y = float(match.group(5)), float(match.group(6))

# The supply is the highest that the run gave any net, since a ground net
# reports 0 V.
supplies = []
for log in (run / "ir").glob("*.log"):
    found = re.search(r"Supply voltage\s*:\s*(\S+)", log.read_text())
    if found:
        supplies.append(float(found.group(1)))
if not supplies or max(supplies) <= 0:
    sys.exit(f"ir_map: no supply voltage in {run}/ir/*.log")
supply = max(supplies)

# A block whose own sign-off report does not match its layout enters the
# top's run with no power, which would draw a net that carries nothing.
net_log = (run / "ir" / f"{arguments.net}.log").read_text()
power = re.search(r"Total power\s*:\s*(\S+)", net_log)
if power is None or float(power.group(1)) <= 0:
    sys.exit(f"ir_map: the run counted no power on {arguments.net}, see {run}/ir/{arguments.net}.log")

table = np.genfromtxt(run / "ir" / f"{arguments.net}.voltage.csv", delimiter=",", skip_header=1,
                      usecols=(0, 3, 4, 5), dtype=None, encoding="utf-8")
if table.size == 0:
    sys.exit(f"ir_map: no voltages in {run}/ir/{arguments.net}.voltage.csv")
table = np.atleast_1d(table)
instances = table[table.dtype.names[0]]
x_um, y_um, volts = (table[name].astype(float) for name in table.dtype.names[1:])
is_ground = volts.mean() < supply / 2
drop_mv = 1000 * (volts if is_ground else supply - volts)

definition = (run / "layout" / "final.def").read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(value) / units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()]
die_width, die_height = die[2] - die[0], die[3] - die[1]

blocks = []
block_instances = set()
for lef in arguments.block_lef:
    abstract = Path(lef).read_text()
    name = re.search(r"^MACRO (\S+)", abstract, re.MULTILINE).group(1)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", abstract).groups())
    for found in re.finditer(rf"- (\S+) {re.escape(name)} .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", definition):
        left, bottom = float(found.group(2)) / units, float(found.group(3)) / units
        if found.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((left, bottom, left + width, bottom + height))
        block_instances.add(found.group(1))

# BINS
# Each bin shows the largest drop of any supply pin in it.
scale = min(MAP_WIDTH / die_width, MAP_HEIGHT / die_height)
columns = int(np.ceil(die_width * scale / BIN_PIXELS))
rows = int(np.ceil(die_height * scale / BIN_PIXELS))
bin_um = BIN_PIXELS / scale
column = np.clip(((x_um - die[0]) / bin_um).astype(int), 0, columns - 1)
row = np.clip(((y_um - die[1]) / bin_um).astype(int), 0, rows - 1)
worst = np.full((rows, columns), -np.inf)
in_block = np.isin(instances, list(block_instances))
np.maximum.at(worst, (row[~in_block], column[~in_block]), drop_mv[~in_block])

scale_mv = nice_ceiling(worst_mv)
map_pixels = np.empty((rows, columns, 3), dtype=np.uint8)
map_pixels[:] = EMPTY
filled = np.isfinite(worst)
map_pixels[filled] = colour(np.maximum(worst[filled], 0) / scale_mv)
map_pixels = np.repeat(np.repeat(map_pixels[::-1], BIN_PIXELS, axis=0), BIN_PIXELS, axis=1)
map_height = int(round(die_height * scale))
map_width = int(round(die_width * scale))
map_pixels = map_pixels[-map_height:, :map_width]

# CANVAS
width = LEFT + map_width + RIGHT
height = TOP + map_height + BOTTOM
canvas = np.empty((height, width, 3), dtype=np.uint8)
canvas[:] = BACKGROUND
canvas[TOP:TOP + map_height, LEFT:LEFT + map_width] = map_pixels


def pixel(x, y):
    return LEFT + (x - die[0]) * scale, TOP + map_height - (y - die[1]) * scale


def rectangle(x0, y0, x1, y1, rgb, thickness):
    left, bottom = (int(round(value)) for value in pixel(x0, y0))
    right, top = (int(round(value)) for value in pixel(x1, y1))
    for offset in range(thickness):
        canvas[top + offset, left:right + 1] = rgb
        canvas[bottom - offset, left:right + 1] = rgb
        canvas[top:bottom + 1, left + offset] = rgb
        canvas[top:bottom + 1, right - offset] = rgb


for block in blocks:
    rectangle(*block, BLOCK_OUTLINE, 1)
rectangle(die[0], die[1], die[2], die[3], OUTLINE, 2)

# Sign-off draws a block's current at one point of its supply pin, so each
# block pin is a disc with its value.
yy, xx = np.mgrid[0:height, 0:width]
for x, y, value in zip(x_um[in_block], y_um[in_block], drop_mv[in_block]):
    centre_x, centre_y = pixel(x, y)
    distance = np.hypot(xx - centre_x, yy - centre_y)
    canvas[distance < DISC_RADIUS + 1.5] = OUTLINE
    canvas[distance < DISC_RADIUS] = colour(np.array([max(value, 0) / scale_mv]))[0]

# Worst point, as a ring
centre_x, centre_y = pixel(worst_x, worst_y)
ring_radius = DISC_RADIUS + 6 if worst_instance in block_instances else 9
ring = np.abs(np.hypot(xx - centre_x, yy - centre_y) - ring_radius) < 1.6
canvas[ring] = WORST_MARK

# Colour bar
bar_left = LEFT + map_width + 40
bar_top = TOP
bar_height = map_height
fractions = np.linspace(1, 0, bar_height)
canvas[bar_top:bar_top + bar_height, bar_left:bar_left + BAR_WIDTH] = colour(fractions)[:, None, :]
canvas[bar_top:bar_top + bar_height, bar_left] = OUTLINE
canvas[bar_top:bar_top + bar_height, bar_left + BAR_WIDTH - 1] = OUTLINE
canvas[bar_top, bar_left:bar_left + BAR_WIDTH] = OUTLINE
canvas[bar_top + bar_height - 1, bar_left:bar_left + BAR_WIDTH] = OUTLINE

# TEXT
# ImageMagick sets the text when it writes the picture.
labels = []


def text(x, y, words, size=13):
    labels.append((x, y, words.replace("%", "%%"), size))


ticks = 5
for tick in range(ticks + 1):
    value = scale_mv * tick / ticks
    y = bar_top + bar_height - 1 - (bar_height - 1) * tick / ticks
    canvas[int(round(y)), bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 6] = OUTLINE
    text(bar_left + BAR_WIDTH + 10, y - 8, f"{value:.2f} mV   {100 * value / 1000 / supply:.3f}%")
text(bar_left - 6, bar_top - 26, f"drop, mV and % of {supply:.2f} V")

axis_step = nice_ceiling(max(die_width, die_height) / 5)
for position in np.arange(0, die_width + 1e-6, axis_step):
    x, y = pixel(die[0] + position, die[1])
    canvas[int(y) + 1:int(y) + 6, int(round(x))] = OUTLINE
    text(x - 20, y + 8, f"{position:g}")
for position in np.arange(0, die_height + 1e-6, axis_step):
    x, y = pixel(die[0], die[1] + position)
    canvas[int(round(y)), int(x) - 6:int(x) - 1] = OUTLINE
    text(x - 50, y - 8, f"{position:g}")
for x, y, value in zip(x_um[in_block], y_um[in_block], drop_mv[in_block]):
    centre_x, centre_y = pixel(x, y)
    text(centre_x + DISC_RADIUS + 10, centre_y - 8, f"{value:.2f} mV")
text(LEFT + map_width / 2 - 10, TOP + map_height + 30, "x, um")
text(LEFT - 60, TOP - 26, "y, um")

name = report["name"]
label = arguments.label or arguments.net
verdict = "within" if worst_pct <= limit_pct else "over"
text(LEFT, 14, f"{name}: static IR drop on {label} at the workload, {supply:.2f} V", size=18)
legend = "grey bins hold no supply pin of this net"
if in_block.any():
    legend += ", discs are blocks' pins"
text(LEFT, 44, f"worst {worst_mv:.2f} mV ({worst_pct:.3f}%) at the red ring, {verdict} the limit of "
     f"{limit_pct:g}%; {legend}")
text(LEFT, 68, f"sign-off run {run.as_posix()}, commit {run_commit(run)}")

# OUTPUT
# The maps in doc/images/ir_*.png are generated here by make ir-maps and
# committed, so that the plan can show them without a build.
with tempfile.TemporaryDirectory() as folder:
    raw = Path(folder) / "map.ppm"
    with open(raw, "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode())
        stream.write(canvas.tobytes())
    command = [MAGICK, str(raw), "-font", FONT, "-fill", "black"]
    for x, y, words, size in labels:
        command += ["-pointsize", str(size), "-annotate", f"+{int(x)}+{int(y) + size}", words]
    command += [arguments.image]
    Path(arguments.image).parent.mkdir(parents=True, exist_ok=True)
    subprocess.run(command, check=True)

print(f"ir_map: {arguments.image}, {arguments.net} worst {worst_mv:.2f} mV ({worst_pct:.3f}%)")
