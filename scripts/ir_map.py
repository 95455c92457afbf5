#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import sys
import time

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
from scan_shift import CheckError, read_kit, read_netlists, run  # noqa: E402
from shift_ir_total import RAILS, ReportError, read_report  # noqa: E402

LIMIT_PCT = 3.0

# Static drop is linear in current, so the functional map is the peak window's drop times 1.25
MODES = {
    "func": {"scale": 1.25, "title": "functional mode at 1.25 x the peak workload's power"},
    "shift": {"scale": 1.0, "title": "scan shift at 200 MHz with random scan data"},
}
MAX_PICTURE_BYTES = 300_000


class MapError(Exception):
    pass


# WORKLOAD ACTIVITY
# A module beside the testbench samples every flop's register and every input port by hierarchical
# reference, a quarter period before each core clock edge of the power window, and prints toggles
# and samples at one. A waveform dump is not used, because Verilator 5.046 stops with an internal
# error when it traces this testbench.
SAMPLER = """`timescale 1ns/100fs
module ir_map_sampler;
  rs_cluster_tb bench ();
  localparam int BITS = @BITS@;
  wire [BITS-1:0] sampled = {
@SIGNALS@
  };
  real start_ns, end_ns, period_ns;
  bit [BITS-1:0] previous;
  int toggles [BITS];
  int ones [BITS];
  int samples;
  initial begin
    if ($value$plusargs("ir_start_ns=%f", start_ns) && $value$plusargs("ir_end_ns=%f", end_ns)
        && $value$plusargs("period_ns=%f", period_ns)) begin
      #(start_ns - period_ns / 4);
      previous = sampled;
      while ($realtime + period_ns < end_ns + period_ns / 2) begin
        #(period_ns);
        for (int i = 0; i < BITS; i++) begin
          toggles[i] += int'(previous[i] != sampled[i]);
          ones[i] += int'(sampled[i]);
        end
        previous = sampled;
        samples++;
      end
      for (int i = 0; i < BITS; i++) $display("RATE %0d %0d %0d", i, toggles[i], ones[i]);
      $display("SAMPLES %0d", samples);
    end
  end
endmodule
"""
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")


def bench_figures(log_path):
    figures = {}
    passed = False
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) ([0-9.eE+-]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
            if line.strip() == "BENCH FAIL":
                raise MapError(f"{log_path}: BENCH FAIL")
    if not passed:
        raise MapError(f"{log_path}: no BENCH PASS")
    for name in ("power_start_ns", "power_end_ns"):
        if name not in figures:
            raise MapError(f"{log_path}: no FIGURE {name}")
    if figures["power_end_ns"] <= figures["power_start_ns"]:
        raise MapError(f"{log_path}: the power window is empty")
    return figures


def write_changed(path, content):
    if os.path.isfile(path) and open(path).read() == content:
        return
    with open(path, "w") as handle:
        handle.write(content)


def verilator_build(sources, top, work, jobs, timeout):
    # The model is compiled without optimization, because the build takes far longer than the run.
    # A model newer than all its sources is kept.
    binary = os.path.join(work, f"V{top}")
    if os.path.isfile(binary) and os.path.getmtime(binary) > max(os.path.getmtime(path) for path in sources):
        return binary
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "--timescale", "1ns/100fs", "--top-module", top, "-Mdir", work, *sources]
    run(command, os.path.join(work, "build.log"), timeout)
    return binary


def sampled_signals(modules, clock_ports):
    """Per level: its input port bits and flop outputs, each with the RTL reference sampled for it."""
    cluster = modules["rs_cluster"]
    tiles = sorted(name for cell, name, pins in cluster.instances if cell == "rs_tile")
    if not tiles:
        raise MapError("the cluster netlist holds no rs_tile instance")
    levels = {"cluster": (cluster, "bench.", "bench.dut.")}
    levels.update({tile: (modules["rs_tile"], f"bench.dut.{tile}.", f"bench.dut.{tile}.") for tile in tiles})
    signals = {}
    for level, (module, port_prefix, flop_prefix) in levels.items():
        signals[level] = []
        for port in module.ports:
            if module.directions.get(port) == "input" and port not in clock_ports:
                for name, bit in module.bits(port):
                    bit_name = name if bit is None else f"{name}[{bit}]"
                    signals[level].append(("port", bit_name, port_prefix + bit_name))
        for cell, instance, pins in module.instances:
            if cell not in modules and FLOP.match(cell):
                signals[level].append(("flop", instance, flop_prefix + instance.split("$")[0]))
    return signals


def activity(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = arguments.plusargs.split() + [f"+period_ns={period_ns}"]
    lines = [f"workload {' '.join(plusargs)}"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise MapError("FLOW_HOME is not set")
    kit_cells, kit_files = read_kit(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell"))

    # SAMPLER
    modules = read_netlists(arguments.netlist)
    if "rs_cluster" not in modules or "rs_tile" not in modules:
        raise MapError("the netlists hold no rs_cluster and rs_tile")
    clock_ports = {clock["port"] for clock in design["clocks"]} | {"clk_a", "clk_b"}
    signals = sampled_signals(modules, clock_ports)
    order = [(level, kind, name) for level, items in signals.items() for kind, name, reference in items]
    references = [reference for items in signals.values() for kind, name, reference in items]
    sampler = os.path.join(work, "ir_map_sampler.sv")
    write_changed(sampler, SAMPLER.replace("@BITS@", str(len(references)))
                  .replace("@SIGNALS@", ",\n".join(f"    {reference}" for reference in reversed(references))))
    started = time.time()
    sources = [os.path.abspath(path) for path in [*design["files"], *bench["files"], *kit_files]] + [sampler]
    binary = verilator_build(sources, "ir_map_sampler", os.path.join(work, "build"), arguments.jobs, arguments.timeout)
    lines.append(f"build_seconds {time.time() - started:.0f}")

    # A first run finds the power window, and a second one samples it and must see the same window
    started = time.time()
    seeds = ["+verilator+rand+reset+2", "+verilator+seed+1"]
    run([binary, *plusargs, *seeds], os.path.join(work, "window.log"), arguments.timeout)
    window = bench_figures(os.path.join(work, "window.log"))
    log = os.path.join(work, "sample.log")
    run([binary, *plusargs, *seeds, f"+ir_start_ns={window['power_start_ns']}", f"+ir_end_ns={window['power_end_ns']}"],
        log, arguments.timeout)
    sampled = bench_figures(log)
    for name in ("power_start_ns", "power_end_ns"):
        if sampled[name] != window[name]:
            raise MapError(f"{log}: {name} is {sampled[name]}, the first run gave {window[name]}")
    counts = {}
    samples = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["RATE"]:
                counts[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif fields[:1] == ["SAMPLES"]:
                samples = int(fields[1])
    cycles = round((window["power_end_ns"] - window["power_start_ns"]) / period_ns)
    if samples != cycles or len(counts) != len(order):
        raise MapError(f"{log}: {samples} samples of {len(counts)} bits, expected {cycles} of {len(order)}")
    lines.append(f"run_seconds {time.time() - started:.0f}")

    # RATES PER LEVEL
    # Toggles a second and the share of samples at one, for the power engine to carry through the logic
    files = {level: [] for level in signals}
    for index, (level, kind, name) in enumerate(order):
        toggles, ones = counts[index]
        files[level].append(f"{kind} {name} {toggles / (samples * period_ns * 1e-9):.6g} {ones / samples:.6f}")
    for level, rates in files.items():
        with open(os.path.join(work, f"{level}.act"), "w") as handle:
            handle.write("\n".join(rates) + "\n")
        flops = sum(1 for kind, name, reference in signals[level] if kind == "flop")
        lines.append(f"rates {level} flops {flops} port_bits {len(rates) - flops}")
    lines.append(f"window_ns {window['power_start_ns']:.3f} {window['power_end_ns']:.3f} cycles {samples}")
    with open(os.path.join(work, "activity.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# MAP DATA
def read_voltages(path, rail, supply):
    """Cell pins of one rail as names, x, y in um and drop in volts."""
    names, xs, ys, drops = [], [], [], []
    try:
        with open(path) as handle:
            header = handle.readline().strip()
            if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
                raise MapError(f"{path}: unexpected header '{header}'")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split(",")
                if len(fields) != 6:
                    raise MapError(f"{path}:{number}: cannot parse '{line.strip()}'")
                voltage = float(fields[5])
                names.append(fields[0])
                xs.append(float(fields[3]))
                ys.append(float(fields[4]))
                drops.append(supply - voltage if rail == "VDD" else voltage)
    except OSError as error:
        raise MapError(f"{path}: cannot read ({error.strerror})")
    except ValueError as error:
        raise MapError(f"{path}: {error}")
    if not names:
        raise MapError(f"{path}: no cell pins")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_tiles(path):
    die = None
    tiles = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if fields[:1] == ["die"] and len(fields) == 5:
                    die = [float(value) for value in fields[1:]]
                elif fields[:1] == ["tile"] and len(fields) == 8:
                    tiles.append({"name": fields[1], "box": [float(value) for value in fields[2:6]],
                                  "orient": fields[6], "power_mw": float(fields[7])})
                elif fields:
                    raise MapError(f"{path}:{number}: cannot parse '{line.strip()}'")
    except OSError as error:
        raise MapError(f"{path}: cannot read ({error.strerror})")
    if die is None or not tiles:
        raise MapError(f"{path}: no die or no tile")
    return die, tiles


def read_pin_map(path):
    """Bins of the top's heat map on the tile pin layer as centres in um and drop in volts."""
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().strip()
            match = re.fullmatch(r"x0,y0,x1,y1,value \((V|mV|uV|nV)\)", header)
            if not match:
                raise MapError(f"{path}: unexpected header '{header}'")
            unit = {"V": 1.0, "mV": 1e-3, "uV": 1e-6, "nV": 1e-9}[match.group(1)]
            for line in handle:
                x0, y0, x1, y1, value = (float(field) for field in line.split(","))
                rows.append(((x0 + x1) / 2, (y0 + y1) / 2, abs(value) * unit))
    except OSError as error:
        raise MapError(f"{path}: cannot read ({error.strerror})")
    except ValueError:
        raise MapError(f"{path}: cannot parse '{line.strip()}'")
    return numpy.array(rows).reshape(-1, 3)


def place(xs, ys, box, orient, path):
    width, height = box[2] - box[0], box[3] - box[1]
    if xs.min() < -1e-3 or ys.min() < -1e-3 or xs.max() > width + 1e-3 or ys.max() > height + 1e-3:
        raise MapError(f"{path}: tile pins lie outside the {width:.3f} x {height:.3f} um tile")
    flips = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}
    if orient not in flips:
        raise MapError(f"tile orientation {orient} is not handled")
    flip_x, flip_y = flips[orient]
    return (box[2] - xs if flip_x else box[0] + xs), (box[3] - ys if flip_y else box[1] + ys)


def nearest(xs, ys, bins):
    drops = numpy.empty(len(xs))
    for first in range(0, len(xs), 4096):
        last = first + 4096
        distance = (xs[first:last, None] - bins[None, :, 0]) ** 2 + (ys[first:last, None] - bins[None, :, 1]) ** 2
        drops[first:last] = bins[distance.argmin(axis=1), 2]
    return drops


def rail_map(mode, rail, tile_dir, cluster_dir, supply, tiles):
    """Every cell pin of the cluster with its drop, the tile's own plus the top's where it feeds that tile.
    Every placement takes the busiest tile's map."""
    names, xs, ys, drops = read_voltages(os.path.join(cluster_dir, f"{rail}.voltage.csv"), rail, supply)
    tile_names, tile_xs, tile_ys, tile_drops = read_voltages(os.path.join(tile_dir, f"{rail}.voltage.csv"), rail, supply)
    bins = read_pin_map(os.path.join(cluster_dir, f"{rail}.tile_pins.csv"))
    parts = {"name": [names], "x": [xs], "y": [ys], "tile": [numpy.zeros(len(xs))], "top": [drops]}
    for placement in tiles:
        box = placement["box"]
        inside = bins[(bins[:, 0] > box[0]) & (bins[:, 0] < box[2]) & (bins[:, 1] > box[1]) & (bins[:, 1] < box[3])]
        if not len(inside):
            raise MapError(f"{cluster_dir}/{rail}.tile_pins.csv: no grid node over {placement['name']}")
        placed_xs, placed_ys = place(tile_xs, tile_ys, box, placement["orient"], os.path.join(tile_dir, f"{rail}.voltage.csv"))
        parts["name"].append([f"{placement['name']}/{name}" for name in tile_names])
        parts["x"].append(placed_xs)
        parts["y"].append(placed_ys)
        parts["tile"].append(tile_drops)
        parts["top"].append(nearest(placed_xs, placed_ys, inside))
    scale = MODES[mode]["scale"]
    points = {key: numpy.concatenate(values) for key, values in parts.items() if key != "name"}
    points["name"] = [name for names_of_part in parts["name"] for name in names_of_part]
    points["tile"] = points["tile"] * scale
    points["top"] = points["top"] * scale
    points["drop"] = points["tile"] + points["top"]
    return points


# PICTURE
BIN_UM = 2.0
MAP_WIDTH = 920
LEVELS = 30
COLOURS = [(49, 54, 149), (69, 117, 180), (171, 217, 233), (254, 224, 144), (244, 109, 67), (165, 0, 38)]


def colour(fraction):
    if fraction > 1.0:
        return "black"
    fraction = (math.floor(max(0.0, fraction) * LEVELS) + 0.5) / LEVELS if fraction < 1.0 else 1.0
    position = fraction * (len(COLOURS) - 1)
    index = min(int(position), len(COLOURS) - 2)
    weight = position - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return "rgb({},{},{})".format(*(round(a + (b - a) * weight) for a, b in zip(low, high)))


def draw(points, worst, die, tiles, supply, limit_pct, lines, mvg_path, png_path):
    columns = math.ceil((die[2] - die[0]) / BIN_UM)
    rows = math.ceil((die[3] - die[1]) / BIN_UM)
    column = numpy.clip(((points["x"] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((points["y"] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    raster = numpy.full((rows, columns), numpy.nan)
    numpy.fmax.at(raster, (row, column), points["drop"])
    limit_v = limit_pct / 100.0 * supply

    # ImageMagick's own vector format, in pixels from the top left
    left, top = 50, 80
    pixel = MAP_WIDTH / columns
    height = rows * pixel
    bar_x = left + MAP_WIDTH + 30
    size = (bar_x + 110, round(top + height + 45))

    def to_x(x):
        return left + (x - die[0]) / BIN_UM * pixel

    def to_y(y):
        return top + height - (y - die[1]) / BIN_UM * pixel

    def box(x0, y0, x1, y1, fill, stroke="none", width=1):
        return f"fill {fill}\nstroke {stroke}\nstroke-width {width}\nrectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"

    def label(x, y, words, anchor="start", font="DejaVu-Sans", font_size=12):
        quoted = words.replace("\\", "\\\\").replace("'", "\\'")
        return f"fill black\nstroke none\nfont {font}\nfont-size {font_size}\ntext-anchor {anchor}\ntext {x:.1f},{y:.1f} '{quoted}'"

    parts = [f"viewbox 0 0 {size[0]} {size[1]}", box(0, 0, size[0], size[1], "white"),
             label(left, 20, lines[0], font="DejaVu-Sans-Bold", font_size=15)]
    parts += [label(left, 22 + 18 * number, line) for number, line in enumerate(lines[1:], 1)]
    parts.append(box(left, top, left + MAP_WIDTH, top + height, "rgb(225,225,225)"))
    for (row_index, column_index), value in numpy.ndenumerate(raster):
        if not numpy.isnan(value):
            x = left + column_index * pixel
            y = top + height - (row_index + 1) * pixel
            parts.append(box(x, y, x + pixel, y + pixel, colour(value / limit_v)))
    for placement in tiles:
        x0, y0, x1, y1 = placement["box"]
        parts.append(box(to_x(x0), to_y(y1), to_x(x1), to_y(y0), "none", "rgb(60,60,60)"))
    parts.append(box(left, top, left + MAP_WIDTH, top + height, "none", "black"))
    for tick in range(0, int(die[2] - die[0]) + 1, 50):
        parts.append(label(to_x(die[0] + tick), top + height + 16, str(tick), "middle"))
    for tick in range(0, int(die[3] - die[1]) + 1, 50):
        parts.append(label(left - 6, to_y(die[1] + tick) + 4, str(tick), "end"))
    parts.append(label(left + MAP_WIDTH / 2, top + height + 36, "x (um)", "middle"))

    # Worst cell, ringed in black and white
    worst_x, worst_y = to_x(worst["x"]), to_y(worst["y"])
    for stroke, width in (("black", 3), ("white", 1)):
        parts.append(f"fill none\nstroke {stroke}\nstroke-width {width}\ncircle {worst_x:.1f},{worst_y:.1f} {worst_x + 12:.1f},{worst_y:.1f}")

    # Colour scale from zero to the limit in steps of a tenth of a percent, black above it
    steps = LEVELS
    for step in range(steps):
        y0 = top + height - (step + 1) * height / steps
        parts.append(box(bar_x, y0, bar_x + 16, y0 + height / steps + 0.5, colour((step + 0.5) / steps)))
    parts.append(box(bar_x, top, bar_x + 16, top + height, "none", "black"))
    parts.append(box(bar_x, top - 22, bar_x + 16, top - 12, "black"))
    parts.append(label(bar_x + 22, top - 13, f"over {limit_pct:g}%"))
    for tick in range(int(limit_pct) + 1):
        y = top + height - tick / limit_pct * height
        parts.append(label(bar_x + 22, y + 4, f"{tick}%  {tick / 100 * supply * 1000:.0f} mV"))
    y = top + height - min(worst["drop"] / limit_v, 1.0) * height
    parts.append(f"fill none\nstroke black\nstroke-width 2\nline {bar_x - 6},{y:.1f} {bar_x + 20},{y:.1f}")
    parts.append(label(bar_x - 8, y + 4, "worst", "end", "DejaVu-Sans-Bold"))
    with open(mvg_path, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    if shutil.which("magick") is None:
        raise MapError("magick (ImageMagick) is not on the path")
    if os.path.exists(png_path):
        os.remove(png_path)
    run(["magick", f"mvg:{mvg_path}", "-strip", f"PNG8:{png_path}"], png_path + ".log", 300)


def maps(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    reports = {"func": (arguments.func_tile, arguments.func_cluster), "shift": (arguments.shift_tile, arguments.shift_cluster)}
    lines = [f"Static IR maps of the cluster, tile and top drops added at each cell, limit {arguments.limit:.2f}% per rail",
             f"run: {arguments.run}"]
    table = [f"{'mode':<6}{'rail':<5}{'worst %':>8}{'mV':>7}{'tile %':>8}{'top %':>7}{'bound %':>9}  "
             f"{'at (um)':<16}{'cell':<44}result"]
    failures = 0
    databases = set()
    for mode, (tile_report, cluster_report) in reports.items():
        tile = read_report(tile_report, "tile")
        cluster = read_report(cluster_report, "cluster")
        for key in ("corner", "supply_v"):
            if tile[key] != cluster[key]:
                raise MapError(f"{mode}: {key} differs, tile {tile[key]}, cluster {cluster[key]}")
        if abs(cluster["tile_power_mw"] - tile["power_mw"]) > 1e-3 * tile["power_mw"]:
            raise MapError(f"{mode}: the cluster run took {cluster['tile_power_mw']} mW for the busiest tile, "
                           f"the tile run gives {tile['power_mw']} mW")
        cluster_dir = os.path.dirname(cluster_report)
        die, tiles = read_tiles(os.path.join(cluster_dir, "tiles.rpt"))
        if len(tiles) != cluster["tiles"]:
            raise MapError(f"{cluster_dir}/tiles.rpt: {len(tiles)} tiles, the report counts {cluster['tiles']:.0f}")
        databases.add(f"top {cluster.get('database', 'unnamed')}, tile {tile.get('database', 'unnamed')}")
        scale = MODES[mode]["scale"]
        lines.append(f"{mode}: {MODES[mode]['title']}; {cluster['corner']}, {cluster['supply_v']:.3f} V; "
                     f"top {cluster['power_mw']:.3f} mW, busiest tile {tile['power_mw']:.3f} mW; drops scaled by {scale}")
        for rail in RAILS:
            points = rail_map(mode, rail, os.path.dirname(tile_report), cluster_dir, cluster["supply_v"], tiles)
            index = int(numpy.argmax(points["drop"]))
            worst = {key: values[index] for key, values in points.items()}
            supply = cluster["supply_v"]
            worst_pct = 100.0 * worst["drop"] / supply
            bound_pct = 100.0 * (points["tile"].max() + points["top"].max()) / supply
            result = "pass" if worst_pct <= arguments.limit else "FAIL"
            failures += result == "FAIL"
            place_name = worst["name"].split("/")[0] if "/" in worst["name"] else "top"
            picture = os.path.join(arguments.out, f"ir_{mode}_{rail.lower()}.png")
            draw(points, worst, die, tiles, supply, arguments.limit,
                 [f"Nowata-RS cluster, {rail} static IR drop, {MODES[mode]['title']}",
                  f"{arguments.run}; {cluster['corner']}, {supply:.2f} V; limit {arguments.limit:.1f}% per rail, tile and top added",
                  f"worst {worst_pct:.2f}% ({1000 * worst['drop']:.1f} mV) at ({worst['x']:.1f}, {worst['y']:.1f}) um "
                  f"in {place_name}: tile {100 * worst['tile'] / supply:.2f}% + top {100 * worst['top'] / supply:.2f}%"],
                 os.path.join(arguments.out, f"ir_{mode}_{rail.lower()}.mvg"), picture)
            if not os.path.isfile(picture) or os.path.getsize(picture) > MAX_PICTURE_BYTES:
                raise MapError(f"{picture} is missing or over {MAX_PICTURE_BYTES} bytes")
            table.append(f"{mode:<6}{rail:<5}{worst_pct:>8.3f}{1000 * worst['drop']:>7.2f}"
                         f"{100 * worst['tile'] / supply:>8.3f}{100 * worst['top'] / supply:>7.3f}{bound_pct:>9.3f}  "
                         f"{'(%.1f, %.1f)' % (worst['x'], worst['y']):<16}{worst['name']:<44}{result}")
            table.append(f"      figure {picture}")
    lines += [f"databases: {database}" for database in sorted(databases)]
    lines += table + [f"ir_maps: {'FAIL' if failures else 'PASS'}"]
    print("\n".join(lines))
    with open(os.path.join(arguments.out, "ir_maps.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Static IR maps of the cluster, tile and top drops added")
    commands = parser.add_subparsers(dest="command", required=True)
    workload = commands.add_parser("activity", help="netlist activity over the workload's power window")
    workload.add_argument("--design", default="design.json")
    workload.add_argument("--netlist", action="append", required=True, help="cluster netlist, then the tile's")
    workload.add_argument("--plusargs", default="+test=workload +seed=1")
    workload.add_argument("--work", required=True)
    workload.add_argument("--jobs", type=int, default=2)
    workload.add_argument("--timeout", type=float, default=7200)
    pictures = commands.add_parser("maps", help="pictures and report from the runs of both modes")
    for mode in MODES:
        for level in ("tile", "cluster"):
            pictures.add_argument(f"--{mode}-{level}", required=True, help=f"report of the {mode} run at {level} level")
    pictures.add_argument("--run", required=True, help="the runs or databases, for the titles")
    pictures.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply")
    pictures.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "activity":
            return activity(arguments)
        return maps(arguments)
    except (MapError, CheckError, ReportError, OSError) as error:
        print(f"ir_map: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
