# Figures of the integration notes

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


class Missing(Exception):
    pass


def progress(text):
    print(f"figures: {text}", file=sys.stderr, flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    return path


def ps(value):
    return f"{value:,.1f}"


def span(low, high):
    return f"{ps(low)} to {ps(high)}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


# Read one sta session's figures: name -> list of rows
def read_sta(path):
    figures = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if words:
            figures.setdefault(words[0], []).append(words[1:])
    return figures


def one(figures, name, path):
    if name not in figures or len(figures[name]) != 1:
        raise Missing(f"{path} gives no single {name}")
    return figures[name][0]


# Group of pins: count, least, greatest, mean
def group(figures, name, path):
    count, low, high, mean = one(figures, name, path)
    return int(count), float(low), float(high), float(mean)


def clock_figures(directory):
    table = {}
    for corner, kit in CORNERS:
        tile_path = Path(directory) / f"eis_tile_{corner}.txt"
        top_path = Path(directory) / f"eis_top_{corner}.txt"
        tile = read_sta(tile_path)
        top = read_sta(top_path)
        insertion, from_low, from_high = (float(value) for value in one(tile, "tile_insertion_from_root", tile_path))
        tile_flops = group(tile, "tile_flops", tile_path)
        pins = {row[0]: float(row[1]) for row in top.get("tile_pin", [])}
        if len(pins) != 8:
            raise Missing(f"{top_path} gives {len(pins)} tile clock pins, expected 8")
        flops = group(top, "clk_flops", top_path)
        registers = group(top, "clk_registers", top_path)
        middle = [float(value) for value in one(top, "clk_flops_middle_96", top_path)]
        references = top.get("reference", [])
        if {row[0] for row in references} != {"clk", "pclk"}:
            raise Missing(f"{top_path} gives no reference register of each clock")
        table[kit] = {
            "flops": flops,
            "registers": registers,
            "middle": middle,
            "latches": group(top, "clk_latches", top_path),
            "srams": group(top, "clk_srams", top_path),
            "pclk": group(top, "pclk_flops", top_path),
            "trunk_centre": float(one(top, "clk_trunk_centre", top_path)[0]),
            "pins": pins,
            "tile_insertion": insertion,
            "tile_from_root": (from_low, from_high),
            "tile_flops": tile_flops,
            "tile_root": float(one(tile, "tile_root", tile_path)[0]),
            "references": {row[0]: (row[1], float(row[2])) for row in references},
            "slack": {(row[0], row[1]): (float(row[2]), row[3], row[4]) for row in top.get("port_slack", [])},
        }
    return table


def clock_table(clocks):
    def row(label, cell):
        return [label] + [cell(clocks[kit]) for _, kit in CORNERS]

    first = clocks["SS"]
    rows = [
        row(f"``clk``, mean over the top's {first['registers'][0]:,} registers", lambda c: ps(c["registers"][3])),
        row(f"``clk``, the top's {first['flops'][0]:,} flops", lambda c: span(c["flops"][1], c["flops"][2])),
        row("``clk``, spread of those flops (of the middle 96%)",
            lambda c: f"{ps(c['flops'][2] - c['flops'][1])} ({ps(c['middle'][1] - c['middle'][0])})"),
        row("``clk``, the 8 tiles' ``clk`` pins", lambda c: span(min(c["pins"].values()), max(c["pins"].values()))),
        row("``clk``, the tiles' registers, mean of each tile",
            lambda c: span(min(c["pins"].values()) + c["tile_insertion"], max(c["pins"].values()) + c["tile_insertion"])),
        row("``clk``, the tiles' registers, all",
            lambda c: span(min(c["pins"].values()) + c["tile_from_root"][0], max(c["pins"].values()) + c["tile_from_root"][1])),
        row(f"``clk``, the {first['latches'][0]} lockup latches", lambda c: span(c["latches"][1], c["latches"][2])),
        row(f"``clk``, the {first['srams'][0]} SRAM clock pins (estimate)", lambda c: span(c["srams"][1], c["srams"][2])),
        row(f"``pclk``, mean over its {first['pclk'][0]} registers", lambda c: ps(c["pclk"][3])),
        row(f"``pclk``, the {first['pclk'][0]} registers", lambda c: span(c["pclk"][1], c["pclk"][2])),
    ]
    return list_table("Clock arrival after the port (ps)", ["clock pins", "SS", "TT", "FF"], rows)


def clock_notes(clocks):
    lines = []
    for _, kit in CORNERS:
        c = clocks[kit]
        lines.append(f"tile insertion from its root at {kit}: {ps(c['tile_insertion'])} ps "
                     f"(root at {ps(c['tile_root'])} ps, tile flops {span(*c['tile_flops'][1:3])} ps, "
                     f"spread {ps(c['tile_flops'][2] - c['tile_flops'][1])} ps, {c['tile_flops'][0]:,} flops)")
    for _, kit in CORNERS:
        c = clocks[kit]
        for clock, mean in (("clk", c["registers"][3]), ("pclk", c["pclk"][3])):
            pin, arrival = c["references"][clock]
            lines.append(f"reference register of {clock} at {kit}: {pin} at {ps(arrival)} ps, "
                         f"{arrival - mean:+.1f} ps from the mean")
    offsets = []
    for _, kit in CORNERS:
        c = clocks[kit]
        for pin, arrival in c["pins"].items():
            offsets.append((arrival + c["tile_insertion"] - c["flops"][3], pin.split("/")[0], kit))
    within = sum(1 for offset, _, _ in offsets if abs(offset) <= 10.0)
    worst = max(offsets, key=lambda item: abs(item[0]))
    lines.append(f"tile alignment against the top's flop mean: {within} of {len(offsets)} within 10 ps, "
                 f"worst {worst[0]:+.1f} ps ({worst[1]} at {worst[2]})")
    for _, kit in CORNERS:
        c = clocks[kit]
        lines.append(f"clk arrival at clock_centre/Y at {kit}: {ps(c['trunk_centre'])} ps "
                     f"({ps(c['registers'][3] - c['trunk_centre'])} ps from there to the mean)")
        lines.append(f"clk skew of the top's flops at {kit}: {ps(c['flops'][2] - c['flops'][1])} ps, "
                     f"of its registers with the lockup latches {ps(c['registers'][2] - c['registers'][1])} ps")
    return lines


SLACK_GROUPS = (
    ("axi_in", "AXI inputs"),
    ("axi_out", "AXI outputs"),
    ("isp", "``isp_*``"),
    ("enc", "``enc_*``"),
    ("apb_in", "APB inputs and ``presetn``"),
    ("apb_out", "APB outputs"),
    ("rst_n", "``rst_n``"),
    ("irq", "``irq``"),
    ("scan_in", "``scan_in``"),
    ("scan_out", "``scan_out``"),
)


def slack_table(clocks):
    rows = []
    for name, label in SLACK_GROUPS:
        cells = [label]
        for check, kit in (("setup", "SS"), ("hold", "FF")):
            if (name, check) not in clocks[kit]["slack"]:
                raise Missing(f"no {check} slack of {name} at {kit}")
            slack, port, _ = clocks[kit]["slack"][(name, check)]
            cells.append(f"{ps(slack)} (``{port}``)" if slack < 0 else ps(slack))
        rows.append(cells)
    return list_table("Port slack in func (ps)", ["ports", "setup at SS", "hold at FF"], rows)


def slack_notes(clocks):
    lines = []
    for _, kit in CORNERS:
        for (name, check), (slack, port, other) in sorted(clocks[kit]["slack"].items()):
            lines.append(f"port slack {name} {check} at {kit}: {ps(slack)} ps, {port} to {other}")
    return lines


# Chain lengths, inversions and latches from tb/scan/chains.tcl
def read_chains(path):
    chains = {}
    total = None
    for line in need(path).read_text().splitlines():
        match = re.match(r"chains: chain (\d+): (\d+) flops, (\d+) inversions, (\d+) lockup latches", line)
        if match:
            chains[int(match[1])] = tuple(int(value) for value in match.groups()[1:])
        match = re.match(r"chains: (\d+) chains hold all (\d+) scan flops", line)
        if match:
            total = int(match[2])
    if total is None or not chains:
        raise Missing(f"{path} holds no complete chain trace")
    return chains, total


def scan_table(top_log, tile_log):
    top, top_total = read_chains(top_log)
    tile, tile_total = read_chains(tile_log)
    if sorted(top) != list(range(9)) or sorted(tile) != list(range(8)):
        raise Missing("the traces do not hold chains 0 to 8 of the top and 0 to 7 of the tile")
    tile_part = sum(length for length, _, _ in tile.values())

    def spread(values, fmt="{:,}"):
        low, high = min(values), max(values)
        return fmt.format(low) if low == high else f"{fmt.format(low)} to {fmt.format(high)}"

    lengths = [top[chain][0] for chain in range(8)]
    own = [length - tile_part for length in lengths]
    latches = [top[chain][2] for chain in range(8)]
    polarity = {top[chain][1] % 2 for chain in range(8)}
    inverting = "inverting" if polarity == {1} else "not inverting" if polarity == {0} else \
        f"inverting where the count is odd ({', '.join(str(c) for c in range(8) if top[c][1] % 2)})"
    rows = [
        ["0 to 7", "``clk``", f"{spread(lengths)} ({spread(own)} of the top, {tile_part:,} of the tile)",
         spread(latches), inverting],
        ["8", "``pclk``", f"{top[8][0]:,}", str(top[8][2]) if top[8][2] else "none",
         "inverting" if top[8][1] % 2 else "not inverting"],
    ]
    table = list_table("Scan chains", ["chains", "clock", "flops in each", "lockup latches in each",
                                       "from ``scan_in`` to ``scan_out``"], rows)
    notes = [
        f"scan flops on the chains: {top_total:,} in the macro, {tile_total:,} in each tile",
        f"tile chains: {', '.join(str(tile[chain][0]) for chain in range(8))} flops",
        f"longest chain: {max(length for length, _, _ in top.values()):,} flops",
    ] + [f"chain {chain}: {top[chain][0]:,} flops, {top[chain][1]} inversions, {top[chain][2]} lockup latches"
         for chain in range(9)]
    return table, notes


# Clock tree arcs of a Liberty view's clock pin
def tree_paths(path, pin):
    text = need(path).read_text()
    match = re.search(r'pin\("?%s"?\)\s*\{(.*?)\n    \}' % re.escape(pin), text, re.S)
    if not match:
        raise Missing(f"{path} has no pin {pin}")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(r"timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(\"([^\"]+)\"\);\s*\}\s*"
                        r"cell_fall\(scalar\) \{\s*values\(\"([^\"]+)\"\);" % kind, match[1])
        if not arc:
            raise Missing(f"{path} has no {kind} on {pin}")
        found[kind] = (float(arc[1]), float(arc[2]))
    return found


def view_notes(top_views, tile_views):
    lines = []
    for corner, kit in CORNERS:
        for level, directory, clocks in (("eis_top", top_views, ("clk", "pclk")), ("eis_tile", tile_views, ("clk",))):
            for clock in clocks:
                arcs = tree_paths(Path(directory) / f"{level}_{corner}.lib", clock)
                low, high = arcs["min_clock_tree_path"], arcs["max_clock_tree_path"]
                lines.append(f"{level}_{corner}.lib {clock}: min_clock_tree_path {ps(low[0])} (fall {ps(low[1])}), "
                             f"max_clock_tree_path {ps(high[0])} (fall {ps(high[1])}) ps")

    # Cells without a signal pin that the netlist still holds
    netlist = need(Path(top_views) / "eis_top.v")
    counts = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*((?:FILLER|TAPCELL|DECAP)\w*)\s", line)
            if match:
                counts[match[1]] = counts.get(match[1], 0) + 1
    lines.append("physical cells in eis_top.v: " +
                 (", ".join(f"{count:,} {name}" for name, count in sorted(counts.items())) or "none"))

    # Cells of the stream, with the shapes left unread
    gds = need(Path(top_views) / "eis_top.gds")
    progress(f"reading the cells of {gds}")
    options = klayout.db.LoadLayoutOptions()
    options.set_layer_map(klayout.db.LayerMap(), False)
    layout = klayout.db.Layout()
    layout.read(str(gds), options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["eis_top"]:
        raise Missing(f"{gds} has top cells {tops}")
    names = {layout.cell(index).name for index in range(layout.cells())}
    lines.append(f"eis_top.gds: {layout.cells()} cells, top cell eis_top, "
                 f"eis_tile {'present' if 'eis_tile' in names else 'missing'}, "
                 f"SRAM cells {', '.join(sorted(name for name in names if name.startswith('fakeram'))) or 'none'}")
    return lines


# Supply straps on M8 and M9 from the final DEF
def strap_table(def_path):
    progress(f"reading the supply straps of {def_path}")
    units = None
    die = None
    straps = {}
    net = None
    inside = False
    with open(need(def_path)) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match[1]
                match = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps.setdefault((layer, net), []).append((int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None or die is None or not straps:
        raise Missing(f"{def_path} gives no units, die or M8 and M9 straps")

    def describe(layer, net):
        shapes = straps.get((layer, net))
        if not shapes:
            raise Missing(f"{def_path} has no {layer} strap of {net}")
        widths = {shape[0] for shape in shapes}
        vertical = all(shape[1] == shape[3] for shape in shapes)
        centres = sorted({shape[1] if vertical else shape[2] for shape in shapes})
        ends = sorted({(min(shape[2], shape[4]), max(shape[2], shape[4])) if vertical else
                       (min(shape[1], shape[3]), max(shape[1], shape[3])) for shape in shapes})
        pitches = sorted({centres[i + 1] - centres[i] for i in range(len(centres) - 1)})
        along = "y" if vertical else "x"
        across = "x" if vertical else "y"
        reach = ", ".join(f"{along} = {low / units:g} to {high / units:g} um" for low, high in ends)
        return {
            "count": len(centres),
            "vertical": vertical,
            "widths": sorted(width / units for width in widths),
            "pitches": [pitch / units for pitch in pitches],
            "text": f"{len(centres)} at {across} = {centres[0] / units:g} to {centres[-1] / units:g} um, from {reach}",
        }

    rows = []
    notes = []
    for layer in ("M9", "M8"):
        power, ground = describe(layer, "VDD"), describe(layer, "VSS")
        widths = sorted(set(power["widths"] + ground["widths"]))
        pitches = sorted(set(power["pitches"] + ground["pitches"]))
        direction = "vertical" if power["vertical"] else "horizontal"
        rows.append([layer, f"{direction}, {'/'.join(f'{w:g}' for w in widths)} um wide, "
                            f"{'/'.join(f'{p:g}' for p in pitches)} um apart on each rail",
                     power["text"], ground["text"]])
        notes.append(f"{layer} straps: VDD {power['count']}, VSS {ground['count']}")
    die_text = f"die {die[2] / units:g} x {die[3] / units:g} um"
    return list_table("Supply straps on M8 and M9", ["layer", "straps", "``VDD``", "``VSS``"], rows), [die_text] + notes


# Sign-off report: IR drop and power
def report_checks(path):
    report = json.loads(need(path).read_text())
    try:
        return report, report["checks"]
    except KeyError:
        raise Missing(f"{path} has no checks")


def item(checks, check, name, path):
    for entry in checks.get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    raise Missing(f"{path} has no item {check}/{name}")


def figure(checks, check, name, path):
    try:
        return float(checks[check]["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise Missing(f"{path} has no figure {check}/{name}")


def signoff_notes(top_report, tile_report, limits):
    lines = []
    top, top_checks = report_checks(top_report)
    tile, tile_checks = report_checks(tile_report)
    lines.append(f"top sign-off verdict: {top.get('verdict')} ({top_report})")
    lines.append(f"tile sign-off verdict: {tile.get('verdict')} ({tile_report})")
    for level, checks, path in (("top", top_checks, top_report), ("tile", tile_checks, tile_report)):
        for rail in ("VDD", "VSS"):
            entry = item(checks, "ir", f"drop/{rail}", path)
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", entry.get("text", ""))
            if not match:
                raise Missing(f"{path}: unparsed IR item {entry.get('text')}")
            lines.append(f"{level} IR drop {rail}: {float(match[1]):.2f}% ({match[3]} mV) at {match[4]}, "
                         f"limit {match[2]}%, {entry.get('status')}")
        lines.append(f"{level} IR supply model: {'; '.join(checks['ir'].get('notes', []))}")

    # Power: the tiles count with their own run, and the SRAMs with their
    # Liberty power plus the grid's assumed figure
    total = figure(top_checks, "power", "power_mw", top_report)
    macros = figure(top_checks, "power", "macro_power_mw", top_report)
    tile_power = figure(tile_checks, "power", "power_mw", tile_report)
    noted = None
    for note in top_checks["power"].get("notes", []):
        match = re.search(r"each eis_tile counts with the ([\d.]+) mW", note)
        if match:
            noted = float(match[1])
    if noted is None:
        raise Missing(f"{top_report} does not say what each tile counts with")
    assumed = tomllib.loads(need(limits).read_text())["power"]["macro_mw"]
    srams = {"fakeram_256x64": 16, "fakeram7_128x64": 1}
    assumed_total = sum(assumed[name] * count for name, count in srams.items())
    liberty = macros - 8 * noted - assumed_total
    lines.append(f"top power: {total:.1f} mW on the workload run at TT, of it {macros:.1f} mW in macros")
    lines.append(f"tile power: {tile_power:.2f} mW in its own sign-off, the top counts each tile with {noted:.2f} mW")
    lines.append(f"SRAM power assumed: {', '.join(f'{value:g} mW for {name}' for name, value in assumed.items())}")
    lines.append(f"SRAM Liberty power: {liberty:.1f} mW for the 17 SRAMs, {liberty / 17:.2f} mW each on average "
                 f"(macro power less 8 tiles and the assumed SRAM power)")
    for check in ("slack", "clocks", "electrical", "drc", "lvs", "routing"):
        if check not in top_checks:
            raise Missing(f"{top_report} has no check {check}")
        for entry in top_checks[check].get("items", []):
            if entry.get("status") != "pass" or check in ("slack", "clocks"):
                lines.append(f"top sign-off {check} {entry.get('name')}: {entry.get('status')}, {entry.get('text')}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        progress("clock arrivals and port slack")
        clocks = clock_figures(arguments.figures)
        sections = [("Insertion delay", [clock_table(clocks)], clock_notes(clocks)),
                    ("Port timing", [slack_table(clocks)], slack_notes(clocks))]
        progress("scan chains")
        table, notes = scan_table(Path(arguments.figures) / "scan_eis_top.log",
                                  Path(arguments.figures) / "scan_eis_tile.log")
        sections.append(("Scan", [table], notes))
        progress("hand-off views")
        sections.append(("Hand-off views", [], view_notes(arguments.top_views, arguments.tile_views)))
        table, notes = strap_table(arguments.def_path)
        sections.append(("Power", [table], notes))
        progress("sign-off reports")
        sections.append(("IR budget and power figures", [],
                         signoff_notes(arguments.top_report, arguments.tile_report, arguments.limits)))
    except (Missing, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL integration figures: {error}", flush=True)
        return 1

    text = []
    for title, tables, notes in sections:
        text += [title, "-" * len(title), ""]
        for table in tables:
            text += [table, ""]
        text += [f"- {note}" for note in notes] + [""]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(text))
    print("\n".join(text), flush=True)
    print(f"PASS integration figures: written to {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
