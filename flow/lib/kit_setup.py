#!/usr/bin/env python3
"""Technology set-up for sky130hd, written from the installed PDK into a build folder."""

import argparse
import os
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL_PREFIX = "sky130_fd_sc_hd__"
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]

# The extraction rules number li1 as metal 1, so met1 is metal 2.
RULE_INDEX = {"li1": 1, "met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}

# Extraction corners, each with the technology LEF of the same name
RC_CORNERS = ["min", "nom", "max"]

# Factors on each layer's resistance and capacitance, fitted to extraction
# make check-estimate-fit found them on a routed layout of the flow of commit 4efb014 (one transform
# per cycle), against a plain OpenROAD extraction of its DEF at max,
# which is how sign-off extracts and which reads about 10% less capacitance than the router's own. Over
# the 6,537 nets longer than 100 um the estimate after global routing was +2.2% in total and 91.2% of
# the nets within 15% (wires and pins) with the earlier factors, and -1.9% and 92.9% by the fit.
LAYER_FIT = {
    "met1": (1.003, 0.912),
    "met2": (1.018, 0.976),
    "met3": (0.912, 0.832),
    "met4": (0.897, 1.052),
}

ANTENNA_GATE_AREA = 0.06

# Nitride poly cut: GDS layer, and the rule of the kit's KLayout deck that spaces it
NPC_LAYER = (95, 20)
NPC_RULE = re.compile(r"npc\.space\(([0-9.]+)[^)]*\)\.output\(\"npc\.2\"")

# din0, addr0, addr1, wmask0, csb0, csb1, web0, clk0 and clk1
SRAM_INPUTS = 32 + 9 + 9 + 4 + 5


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def read(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path.read_text()


def library_cells(liberty_text):
    names = re.findall(r'^\s*cell\s*\(\s*"?(' + CELL_PREFIX + r'\w+)"?\s*\)', liberty_text, re.M)
    if len(names) < 100:
        fail(f"only {len(names)} cells found in the standard-cell Liberty")
    return sorted(set(names))


def pick(cells, pattern):
    rule = re.compile(CELL_PREFIX + pattern + "$")
    found = [name for name in cells if rule.match(name)]
    if not found:
        fail(f"no cell of the kit matches {pattern}")
    return found


def sram_lef(text):
    """Copy of the macro LEF with a gate area on each input pin."""
    out = []
    added = 0
    for line in text.splitlines():
        out.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"^(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
            added += 1
    if added != SRAM_INPUTS:
        fail(f"the SRAM LEF has {added} input pins, expected {SRAM_INPUTS}")
    if "ANTENNAGATEAREA" in text:
        fail("the SRAM LEF already carries antenna gate areas; review this step")
    return "\n".join(out) + "\n", added


def sram_liberty(text):
    """Copy of the macro Liberty without the 0.04 ns transition limit on address and mask pins."""
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    removed = len(pattern.findall(text))
    if removed != 3:
        fail(f"expected the 0.04 ns limit on addr0, wmask0 and addr1, found it {removed} times")
    return pattern.sub("", text), removed


def rule_tables(text):
    """Tables of an OpenRCX rule file, keyed by their header line."""
    tables = {}
    key = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal" and len(words) > 3:
            key = " ".join(words)
            tables[key] = []
        elif words[0] == "Metal":
            key = None
        elif key and len(words) == 4 and re.match(r"^[0-9.eE+-]+$", words[0]):
            tables[key].append(tuple(float(word) for word in words))
    return tables


def interpolate(rows, spacing):
    rows = sorted(rows)
    if spacing <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return tuple(a + share * (b - a) for a, b in zip(low, high))
    return rows[-1]


def lef_layer(tech_lef_text, layer):
    block = re.search(r"^LAYER\s+" + layer + r"\s*\n(.*?)^END\s+" + layer + r"\b", tech_lef_text, re.M | re.S)
    if not block:
        fail(f"no layer {layer} in the technology LEF")
    return block.group(1)


def lef_value(block, keyword, layer):
    match = re.search(r"^\s*" + keyword + r"\s+([0-9.eE+-]+)", block, re.M)
    if not match:
        fail(f"no {keyword} for {layer} in the technology LEF")
    return float(match.group(1))


def layer_rc(tables, layer, pitch, width):
    """Resistance (kohm/um) and capacitance (pF/um) of a minimum-width wire in a typical routed neighbourhood.

    The wire runs between the layers below and above it. Half of the wires are taken to have both
    neighbours on the adjacent tracks and half to have them one track further out.
    """
    index = RULE_INDEX[layer]
    resistance_rows = tables.get(f"Metal {index} RESOVER 0")
    if not resistance_rows:
        fail(f"no resistance table for {layer}")
    resistance = resistance_rows[0][3]
    below = index - 1
    above = index + 1
    key = f"Metal {index} OVER {below} UNDER {above}" if above <= 6 else f"Metal {index} OVER {below}"
    rows = tables.get(key)
    if not rows:
        fail(f"no capacitance table '{key}' for {layer}")
    capacitance = 0.0
    for spacing in (pitch - width, 2 * pitch - width):
        _, coupling, ground, _ = interpolate(rows, spacing)
        capacitance += 0.5 * (ground + 2 * coupling)
    return resistance, capacitance


def via_resistance(tech_lef_text):
    """Resistance of one cut (kohm) for each via layer of the technology LEF."""
    return {via: lef_value(lef_layer(tech_lef_text, via), "RESISTANCE", via) / 1000.0 for via in CUT_LAYERS}


def npc_spacing(deck_text):
    match = NPC_RULE.search(deck_text)
    if not match:
        fail("no npc.2 spacing rule in the DRC deck")
    return float(match.group(1))


def npc_steps(cell_gds, cell_lef_text, spacing):
    """Cells whose nitride poly cut has a vertical edge closer to a side than the npc spacing.

    Every cell's npc runs to both side edges, so abutted cells merge it. Where a cell's npc steps
    back from its outline within the spacing, the merged shape gets a notch narrower than the rule
    beside any neighbour whose npc spans other rows (conb_1 and and2_0 in this kit). Such cells get
    one site of placement padding on each side.
    """
    import klayout.db as kdb

    widths = {
        match.group(1): float(match.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n.*?^\s*SIZE\s+([0-9.]+)\s+BY", cell_lef_text, re.M | re.S)
    }
    layout = kdb.Layout()
    layout.read(str(cell_gds))
    layer = layout.find_layer(*NPC_LAYER)
    if layer is None:
        fail(f"the cell GDS has no npc layer {NPC_LAYER}")
    unit = layout.dbu
    limit = int(round(spacing / unit))
    stepped = []
    checked = 0
    for cell in layout.each_cell():
        if cell.name not in widths:
            continue
        region = kdb.Region(cell.begin_shapes_rec(layer)).merged()
        if region.is_empty():
            continue
        checked += 1
        width = int(round(widths[cell.name] / unit))
        for edge in region.edges().each():
            if edge.p1.x != edge.p2.x:
                continue
            if 0 < edge.p1.x < limit or width - limit < edge.p1.x < width:
                stepped.append(cell.name)
                break
    if checked < 100:
        fail(f"only {checked} cells of the GDS carry npc")
    return sorted(stepped), checked


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder for the run-time files")
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    args = parser.parse_args()

    kit = args.pdk_root / "sky130A"
    cells_ref = kit / "libs.ref" / "sky130_fd_sc_hd"
    sram_ref = kit / "libs.ref" / "sky130_sram_macros"
    rules = kit / "libs.tech" / "openlane"
    liberty = {
        "slow": cells_ref / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib",
        "typical": cells_ref / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib",
        "fast": cells_ref / "lib" / "sky130_fd_sc_hd__ff_n40C_1v95.lib",
    }
    tech_lef = {corner: cells_ref / "techlef" / f"sky130_fd_sc_hd__{corner}.tlef" for corner in RC_CORNERS}
    cell_lef = cells_ref / "lef" / "sky130_fd_sc_hd.lef"
    cell_gds = cells_ref / "gds" / "sky130_fd_sc_hd.gds"
    cell_verilog = cells_ref / "verilog" / "sky130_fd_sc_hd.v"
    primitives = cells_ref / "verilog" / "primitives.v"
    for path in [cell_lef, cell_gds, cell_verilog, primitives, *liberty.values(), *tech_lef.values()]:
        if not path.is_file():
            fail(f"missing kit file {path}")

    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # SRAM views
    lef_text, pins = sram_lef(read(sram_ref / "lef" / f"{SRAM}.lef"))
    sram_lef_path = out / f"{SRAM}.lef"
    sram_lef_path.write_text(lef_text)
    lib_text, limits = sram_liberty(read(sram_ref / "lib" / f"{SRAM}_TT_1p8V_25C.lib"))
    sram_lib_path = out / f"{SRAM}_TT_1p8V_25C.lib"
    sram_lib_path.write_text(lib_text)
    sram_gds = sram_ref / "gds" / f"{SRAM}.gds"
    sram_verilog = sram_ref / "verilog" / f"{SRAM}.v"
    for path in [sram_gds, sram_verilog]:
        if not path.is_file():
            fail(f"missing kit file {path}")

    # Cell lists
    cells = library_cells(read(liberty["slow"]))
    banned = pick(cells, r"lpflow_\w+") + pick(cells, r"probec?_p_\w+")
    clock_cells = pick(cells, r"clkbuf_\d+") + pick(cells, r"clkinv(lp)?_\d+") + pick(cells, r"s?dlclkp_\d+")
    hold_cells = pick(cells, r"dlygate4sd\d_\d+") + pick(cells, r"dlymetal6s\ds_\d+")
    buffers = pick(cells, r"(buf|bufbuf|clkbuf|clkdlybuf4s\d+)_\d+")
    clock_buffers = pick(cells, r"clkbuf_\d+")
    clock_inverters = pick(cells, r"clkinv_\d+")

    # Cells that break the npc spacing beside a neighbour
    deck = kit / "libs.tech" / "klayout" / "drc" / "sky130A_mr.drc"
    spacing = npc_spacing(read(deck))
    padded, npc_cells = npc_steps(cell_gds, read(cell_lef), spacing)

    # Wire values by extraction corner
    rc = {}
    vias = {}
    for corner in RC_CORNERS:
        tables = rule_tables(read(rules / f"rules.openrcx.sky130A.{corner}.calibre"))
        tech_text = read(tech_lef[corner])
        rc[corner] = {}
        for layer in ROUTING_LAYERS:
            block = lef_layer(tech_text, layer)
            pitch = lef_value(block, "PITCH", layer)
            width = lef_value(block, "WIDTH", layer)
            resistance, capacitance = layer_rc(tables, layer, pitch, width)
            resistance_factor, capacitance_factor = LAYER_FIT.get(layer, (1.0, 1.0))
            rc[corner][layer] = (resistance * resistance_factor, capacitance * capacitance_factor)

        # Sign-off extracts every corner with the cut resistances of the nominal
        # LEF, so the estimates take those at every corner too.
        vias[corner] = via_resistance(read(tech_lef["nom"]))

    # Tcl values
    lines = [
        f"# generated by flow/lib/kit_setup.py from {kit}",
        f"set kit_tech_lef {tech_lef['nom']}",
        f"set kit_cell_lef {cell_lef}",
        f"set kit_sram_lef {sram_lef_path.resolve()}",
        f"set kit_cell_gds {cell_gds}",
        f"set kit_sram_gds {sram_gds}",
        f"set kit_slow_lib {liberty['slow']}",
        f"set kit_typical_lib {liberty['typical']}",
        f"set kit_fast_lib {liberty['fast']}",
        f"set kit_sram_lib {sram_lib_path.resolve()}",
        f"set kit_sram {SRAM}",
        f"set kit_dont_use {tcl_list(banned)}",
        f"set kit_clock_cells {tcl_list(clock_cells)}",
        f"set kit_clock_buffers {tcl_list(clock_buffers)}",
        f"set kit_clock_inverters {tcl_list(clock_inverters)}",
        f"set kit_hold_cells {tcl_list(hold_cells)}",
        f"set kit_buffers {tcl_list(buffers)}",
        f"set kit_padded_cells {tcl_list(padded)}",
    ]
    for corner in RC_CORNERS:
        for layer, (resistance, capacitance) in rc[corner].items():
            lines.append(f"set kit_layer_rc({corner},{layer}) {{{resistance:.6e} {capacitance:.6e}}}")
        for via, resistance in vias[corner].items():
            lines.append(f"set kit_via_r({corner},{via}) {resistance:.6e}")
    (out / "kit_values.tcl").write_text("\n".join(lines) + "\n")

    # Make values
    make_lines = [
        "# generated by flow/lib/kit_setup.py",
        f"KIT_TECH_LEF := {tech_lef['nom']}",
        f"KIT_CELL_LEF := {cell_lef}",
        f"KIT_SRAM_LEF := {sram_lef_path.resolve()}",
        f"KIT_CELL_GDS := {cell_gds}",
        f"KIT_SRAM_GDS := {sram_gds}",
        f"KIT_SLOW_LIB := {liberty['slow']}",
        f"KIT_TYPICAL_LIB := {liberty['typical']}",
        f"KIT_FAST_LIB := {liberty['fast']}",
        f"KIT_SRAM_LIB := {sram_lib_path.resolve()}",
        f"KIT_CELL_VERILOG := {cell_verilog} {primitives}",
        f"KIT_SRAM_VERILOG := {sram_verilog}",
        f"KIT_DONT_USE := {' '.join(banned)}",
        f"KIT_HOLD_CELLS := {' '.join(hold_cells)}",
        f"KIT_CLOCK_CELLS := {' '.join(clock_cells)}",
    ]
    (out / "kit.mk").write_text("\n".join(make_lines) + "\n")

    print(f"kit: {len(cells)} cells, {len(banned)} banned, {len(clock_cells)} for clock nets, {len(hold_cells)} for hold")
    print(f"kit: npc spacing {spacing} um, {npc_cells} cells with npc, padded: {' '.join(padded)}")
    print(f"kit: SRAM LEF with gate area on {pins} inputs, Liberty without {limits} transition limits")
    for corner in RC_CORNERS:
        values = ", ".join(f"{layer} {r * 1e3:.3f} ohm {c * 1e3:.4f} fF" for layer, (r, c) in rc[corner].items())
        print(f"kit: rc {corner} per um: {values}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_setup: {error}", file=sys.stderr)
        sys.exit(1)
