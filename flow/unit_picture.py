# Placement by unit over the floorplan (klayout -zz -r flow/unit_picture.py -rd data_file=... -rd out_file=...)
# Reads the boxes that flow/unit_picture.tcl writes. Band A's units are drawn in warm colours and
# band B's in cool ones, so that each band's path from its input pins to its output pins shows.
import pya

BAND_A = [("u_band_in_a", 0xd62728, "port registers"), ("u_delay_a", 0xff9896, "delay line"),
          ("u_bank_a", 0xff7f0e, "pulse generators and tables"), ("u_cancel_a", 0x8c2d04, "subtract and output")]
BAND_B = [("u_band_in_b", 0x1f77b4, "port registers"), ("u_delay_b", 0x9ecae1, "delay line"),
          ("u_bank_b", 0x17becf, "pulse generators and tables"), ("u_cancel_b", 0x08306b, "subtract and output")]
SHARED = [("u_front", 0x2ca02c, "interpolator, CORDICs, peak, reciprocal, scale"), ("u_alloc", 0x9467bd, "allocator"),
          ("u_regs", 0xe377c2, "register bank, clk_dsp side"), ("u_ahb", 0xbcbd22, "AHB-Lite slave, hclk side")]
OTHER = [("g_root[0]", 0x8c564b, "band A root clock gate"), ("g_root[1]", 0x5b3a29, "band B root clock gate"),
         ("u_rst_sync", 0x000000, "reset synchronizers"), ("u_revision", 0xffd700, "metal revision tie pairs"),
         ("spare cells", 0x606060, "spare cell clusters and their ties"), ("clock tree", 0xa0a0a0, "trunk and tree buffers"),
         ("none", 0xd0d0d0, "no unit found")]
COLUMNS = [("band A", BAND_A), ("band B", BAND_B), ("both bands", SHARED), ("other", OTHER)]
PIN_COLOURS = {"A in": 0xd62728, "A out": 0xd62728, "B in": 0x1f77b4, "B out": 0x1f77b4}
TEXT = 18.0
# Width of a character of the view's stroke font, in parts of its size
CHARACTER = 0.86

# Boxes
die = core = None
source = data_file
cells = {}
macros = []
pins = []
with open(data_file) as handle:
    for row in handle:
        words = row.split()
        if words[0] == "#":
            source = " ".join(words[1:])
            continue
        kind = words[0]
        if kind in ("die", "core"):
            box = pya.DBox(*[float(word) for word in words[1:5]])
            if kind == "die":
                die = box
            else:
                core = box
        elif kind == "cell":
            cells.setdefault(" ".join(words[5:]), []).append(pya.DBox(*[float(word) for word in words[1:5]]))
        elif kind == "macro":
            macros.append((words[6], pya.DBox(*[float(word) for word in words[1:5]])))
        elif kind == "pins":
            pins.append((" ".join(words[7:]), int(words[5]), words[6], pya.DBox(*[float(word) for word in words[1:5]])))
        else:
            raise RuntimeError("unknown row in %s: %s" % (data_file, row))
if die is None or not cells or not macros or not pins:
    raise RuntimeError("%s holds no die, cells, macros or pins" % data_file)
colours = {unit: colour for _, units in COLUMNS for unit, colour, _ in units}
unknown = set(cells) - set(colours)
if unknown:
    raise RuntimeError("no colour for the units %s" % ", ".join(sorted(unknown)))

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("units")
styles = []


def layer(frame, fill, hollow=False):
    styles.append((frame, fill, hollow))
    return top.shapes(layout.layer(len(styles), 0))


def label(text, x, y, size=TEXT, align=0):
    """Text with its baseline at y; align 0 puts x at its left end, 1 in its middle, 2 at its right end."""
    shape = pya.DText(text, x, y)
    shape.size = size
    shape.halign = align
    shape.valign = 2
    texts.insert(shape)


# Core, cells and macros
layer(0xc0c0c0, 0xffffff, True).insert(core)
for unit, colour in colours.items():
    if unit in cells:
        shapes = layer(colour, colour)
        for box in cells[unit]:
            shapes.insert(box)
macro_shapes = layer(0x000000, 0xf4f4f4)
layer(0x000000, 0xffffff, True).insert(die)
texts = layer(0x000000, 0x000000)
for name, box in macros:
    macro_shapes.insert(box)
    size = min(TEXT, 0.9 * box.width() / (CHARACTER * len(name)))
    if size >= 0.8 * TEXT:
        label(name, box.center().x, box.center().y - size / 2, size, 1)
    else:
        first, last = name.rsplit(".", 1)
        size = min(TEXT, 0.9 * box.width() / (CHARACTER * len(first)))
        label(first, box.center().x, box.center().y + size * 0.3, size, 1)
        label("." + last, box.center().x, box.center().y - size * 1.5, size, 1)

# Pin groups: a bar along the edge and the label outside it. The groups on the west edge lie close
# together, so their labels are spread apart and joined to their pins by a line.
bar = 8.0
west = []
for group, count, side, box in pins:
    shapes = layer(PIN_COLOURS.get(group, 0x404040), PIN_COLOURS.get(group, 0x404040))
    name = "%s (%d)" % (group, count) if count > 1 else group
    if side == "north":
        shapes.insert(pya.DBox(box.left, die.top, box.right, die.top + bar))
        label(name, box.center().x, die.top + bar + 10.0, TEXT * 1.3, 1)
    else:
        shapes.insert(pya.DBox(die.left - bar, box.bottom, die.left, box.top))
        west.append((box.center().y, name))
west.sort()
gap = TEXT * 1.7
places = []
for position, _ in west:
    places.append(max(position, places[-1] + gap) if places else position)
shift = (places[-1] - west[-1][0]) / 2 if places else 0.0
leaders = layer(0x404040, 0x404040)
for (position, name), place in zip(west, places):
    place -= shift
    label(name, die.left - 50.0, place - TEXT * 0.5, TEXT * 1.1, 2)
    leaders.insert(pya.DPath([pya.DPoint(die.left - 45.0, place), pya.DPoint(die.left - bar, position)], 1.5))

# Legend below the die, a column per band: each unit's name and below it what it holds
small = TEXT * 0.8
x = die.left - 300.0
bottom = die.bottom
for title, units in COLUMNS:
    y = die.bottom - 70.0
    label(title, x, y, TEXT * 1.2)
    lines = [unit for unit, _, _ in units] + [text for _, _, text in units]
    widest = max(CHARACTER * TEXT * len(lines[0]), max(CHARACTER * small * len(line) for line in lines))
    for unit, colour, text in units:
        if unit not in cells:
            continue
        y -= TEXT * 3.6
        layer(colour, colour).insert(pya.DBox(x, y - small * 1.6, x + 36.0, y + TEXT))
        label(unit, x + 48.0, y)
        label(text, x + 48.0, y - small * 1.7, small)
    if units is OTHER:
        y -= TEXT * 3.6
        macro_shapes.insert(pya.DBox(x, y - small * 1.6, x + 36.0, y + TEXT))
        label("SRAM macro", x + 48.0, y)
        label("with its instance name", x + 48.0, y - small * 1.7, small)
        y -= TEXT * 3.6
        layer(0x404040, 0x404040).insert(pya.DBox(x, y + 2.0, x + 36.0, y + 2.0 + bar))
        label("pin group", x + 48.0, y)
        label("with its port count", x + 48.0, y - small * 1.7, small)
    bottom = min(bottom, y - small * 1.7)
    x += 48.0 + widest + 60.0
label("Placement by unit of %s (flow/unit_picture.tcl, flow/unit_picture.py)" % source.split("/")[-1], die.right,
      bottom - 50.0, small, 2)
bottom -= 50.0

# Image
for number, (frame, fill, hollow) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.select_cell(top.cell_index(), 0)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("text-color", "#000000")):
    view.set_config(key, value)
view.max_hier_levels = 1
frame = pya.DBox(die.left - 320.0, bottom - 30.0, max(die.right, x) + 30.0, die.top + bar + 60.0)
width = 2400
view.save_image_with_options(out_file, width, int(round(width * frame.height() / frame.width())), 0, 1, 0, frame, False)
