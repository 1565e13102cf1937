#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Sequential cells of the kit and the pin that shows their state.
STATE_CELLS = [
    (re.compile(r"^(DFFHQN|DFFLQN|SDFH|SDFL)"), "QN"),
    (re.compile(r"^(DFFHQx|DFFLQx|DHL|DLL)"), "Q"),
]
READER_CELLS = [
    (re.compile(r"^(BUF|INV|HB)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
]
MODULE = re.compile(r"^\s*module\s+(\w+)")
OUTPUT = re.compile(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")
INPUT = re.compile(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def reference(name):
    # An escaped identifier ends at white space.
    return name + " " if name.startswith("\\") else name


def text(name):
    return name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')


# Ports and cell instances (cell, name, {pin: net}) of one module.
def read_module(path, module):
    inputs = []
    outputs = []
    instances = []
    inside = False
    statement = ""
    for line in Path(path).read_text().splitlines():
        match = MODULE.match(line)
        if match:
            inside = match.group(1) == module
            continue
        if not inside:
            continue
        if line.strip().startswith("endmodule"):
            break
        match = OUTPUT.match(line)
        if match:
            outputs.append(match.group(2))
            continue
        match = INPUT.match(line)
        if match:
            inputs.append(match.group(2))
            continue
        if statement or "_ASAP7_75t_" in line.split("(")[0]:
            statement += line + "\n"
            if statement.rstrip().endswith(";"):
                match = INSTANCE.match(statement)
                if match:
                    pins = dict(CONNECTION.findall(match.group(3)))
                    instances.append((match.group(1), match.group(2), pins))
                statement = ""
    if not outputs or not instances:
        sys.exit(f"{path}: no module {module} with outputs and cells")
    return inputs, outputs, instances


def state_cells(instances):
    cells = []
    for cell, name, _ in instances:
        for pattern, pin in STATE_CELLS:
            if pattern.match(cell):
                cells.append((name, pin))
    return cells


# The cells that read the given ports, each as (name, output pin, port).
def port_readers(instances, ports):
    readers = []
    for cell, name, pins in instances:
        read = [net for net in pins.values() if net.split("[")[0] in ports]
        if not read:
            continue
        for pattern, input_pin, output in READER_CELLS:
            if pattern.match(cell) and pins.get(input_pin) in read and len(read) == 1:
                readers.append((name, output, read[0].split("[")[0]))
                break
        else:
            sys.exit(f"{name} ({cell}) takes the tile's {', '.join(read)} without a buffer")
    return readers


def name_function(flops):
    lines = ["  function automatic string flop_name(int index);", "    case (index)"]
    lines += [f'      {index}: return "{text(name)}";' for index, (name, _) in enumerate(flops)]
    lines += ['      default: return "";', "    endcase", "  endfunction"]
    return lines


def tile_module(inputs, outputs, instances):
    # Instantiated in a module bound into the tile, so each name reaches
    # up to the enclosing tile instance. While the rail is off the cells that
    # read the tile's ports are driven from the bench: the root of the clock
    # tree from clock_level, the input buffers at X.
    flops = state_cells(instances)
    readers = port_readers(instances, set(inputs))
    if not any(port == "clk" for _, _, port in readers):
        sys.exit("the tile's clk port drives no buffer")
    lines = ["module acceptance_tile_state;", "",
             f"  localparam int FLOPS = {len(flops)};", "",
             "  logic             clock_level = 1'b0;", "  wire [FLOPS-1:0] state;", ""]
    lines += [f"  assign state[{index}] = nbic_tile.{reference(name)}.{pin};"
              for index, (name, pin) in enumerate(flops)]
    lines += [""] + name_function(flops) + ["", "  task automatic hold();"]
    for name, pin, port in readers:
        level = "clock_level" if port == "clk" else "1'bx"
        lines.append(f"    force nbic_tile.{reference(name)}.{pin} = {level};")
    lines += [f"    force nbic_tile.{port} = 'x;" for port in outputs]
    lines += ["  endtask", "", "  task automatic let_go();"]
    lines += [f"    release nbic_tile.{reference(name)}.{pin};" for name, pin, _ in readers]
    lines += [f"    release nbic_tile.{port};" for port in outputs]
    lines += ["  endtask", "", "endmodule", ""]
    return lines, len(flops), len(readers)


def top_module(outputs, instances):
    # Instantiated in the bench beside the design, which it reaches as dut.
    flops = state_cells(instances)
    lines = ["module acceptance_aon_state;", "",
             f"  localparam int FLOPS = {len(flops)};", "",
             "  wire [FLOPS-1:0] state;", ""]
    lines += [f"  assign state[{index}] = dut.{reference(name)}.{pin};"
              for index, (name, pin) in enumerate(flops)]
    lines += [""] + name_function(flops)
    lines += ["", "  function automatic void unknown_outputs(ref string ports[$], ref string values[$]);"]
    for port in outputs:
        lines += [f"    if ($isunknown(dut.{port})) begin",
                  f'      ports.push_back("{port}");',
                  f'      values.push_back($sformatf("%b", dut.{port}));',
                  "    end"]
    lines += ["  endfunction", "", "endmodule", ""]
    return lines, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tile_inputs, tile_outputs, tile_instances = read_module(arguments.tile, "nbic_tile")
    _, top_outputs, top_instances = read_module(arguments.top, "nbic_top")
    tile_lines, tile_flops, readers = tile_module(tile_inputs, tile_outputs, tile_instances)
    top_lines, top_flops = top_module(top_outputs, top_instances)
    if not tile_flops or not top_flops:
        sys.exit("a netlist has no flops")
    Path(arguments.out).write_text("\n".join(tile_lines + top_lines))
    print(f"tile: {tile_flops} flops, {readers} input and clock buffers, {len(tile_outputs)} output ports")
    print(f"top: {top_flops} flops, {len(top_outputs)} output ports")


if __name__ == "__main__":
    main()
