"""Pictures of a placed database from the text of scripts/layout_pictures.tcl"""

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_shot.py -rd data=TEXT -rd out=FOLDER
# Qt's painter needs the -z application, because the fonts crash under -zz.

import math
import os
import re
import sys
import traceback

import pya

WIDTHS = {"": 600, "_large": 1800}
TILE_UM = 5.0
PIN_CLUSTER_UM = 6.0

UNITS = [
    ("parser", "exchange parser, regenerator and allocation table", "#1f77b4",
     ("u_grid_store.u_parser", "u_grid_store.u_regen", "u_grid_store.u_alloc")),
    ("grid", "grid store ports, readers and arbiter", "#9ecae1", ("u_grid_store",)),
    ("estimator", "DMRS estimator", "#ff7f0e", ("u_estimator",)),
    ("lane0", "lane 0 interpolators and canceller", "#2ca02c",
     ("u_output_side.u_lane0", "u_output_side.g_lane[0]")),
    ("lane1", "lane 1 interpolators and canceller", "#98df8a",
     ("u_output_side.u_lane1", "u_output_side.g_lane[1]")),
    ("output", "anchor store, scaled symbols, rotation and output control", "#bcbd22", ("u_output_side",)),
    ("delay", "delay line and sideband", "#8c564b", ("u_delay_line",)),
    ("control", "sequencer, configuration, ring node and top level", "#9467bd",
     ("u_sequencer", "u_core_config", "u_ring_node", "u_core_reset_sync", "u_ring_reset_sync",
      "u_ring_reset_core_sync")),
]
CLASSES = UNITS + [
    ("clock", "clock buffers and clock gates", "#d62728", ()),
    ("hold", "hold buffers", "#e377c2", ()),
    ("repair", "repair, port and scan enable buffers", "#555555", ()),
    ("unassigned", "logic of no unit", "#c7c7c7", ()),
]
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(wire|input|output|load_slew|rebuffer|split|max_cap|max_length|fanout|"
                         r"repeater|sizeup|gate_sizing|place)\d+$|scan_en_(leaf|branch|trunk)_\d+$")
CLOCK_NAME = re.compile(r"clkbuf_|clkload\d|delaybuf_|clkleaf_")
CLOCK_LOAD = re.compile(r"clkload\d+$")
PASS_PINS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"),
             "ICG": ("CLK", "GCLK")}
SCAN_PINS = {"SI", "SE"}
SMALL_NET = 24


# Leave through os._exit, because Qt crashes when a painter outlives its image at teardown
def fail(message):
    print(f"layout_shot: {message}", flush=True)
    os._exit(1)


def colour(text, alpha=255):
    result = pya.QColor(text)
    result.setAlpha(alpha)
    return result


def align(*flags):
    result = 0
    for flag in flags:
        result |= flag.to_i()
    return result


def pass_pins(master):
    for prefix, pins in PASS_PINS.items():
        if master.startswith(prefix):
            return pins
    return None


class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no layout data '{path}'")
        self.masters = {}
        self.names, self.cells, self.boxes, self.kinds = [], [], [], []
        self.index = {}
        self.macro_pins = {}
        self.ports = []
        self.nets = []
        self.wires = {}
        self.fill = 0
        self.database = ""
        self.name = ""
        dbu = 0
        with open(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "inst":
                    box = [int(value) for value in fields[4:8]]
                    self.index[int(fields[1])] = len(self.names)
                    self.names.append(fields[2].replace("\\", ""))
                    self.cells.append(fields[3])
                    self.boxes.append(box)
                    self.kinds.append(self.masters[fields[3]][0])
                elif key == "net":
                    pins = []
                    ports = []
                    for pin in fields[3:]:
                        if pin.startswith("@"):
                            ports.append(pin[1:])
                        else:
                            inst, name = pin.split(":", 1)
                            pins.append((int(inst), name))
                    self.nets.append((fields[1].replace("\\", ""), fields[2], pins, ports))
                elif key == "wire":
                    self.wires.setdefault(fields[1].replace("\\", ""), []).append(
                        [int(value) for value in fields[3:7]])
                elif key == "master":
                    pins = {}
                    for pin in fields[3:]:
                        name, direction, signal = pin.rsplit(":", 2)
                        pins[name] = (direction, signal)
                    self.masters[fields[1]] = (fields[2], pins)
                elif key == "mpin":
                    self.macro_pins[(int(fields[1]), fields[2])] = [int(value) for value in fields[3:7]]
                elif key == "port":
                    self.ports.append((fields[1].replace("\\", ""), fields[2],
                                       [int(value) for value in fields[3:7]]))
                elif key == "database":
                    self.database = fields[1]
                elif key == "design":
                    self.name = fields[1]
                elif key == "dbu":
                    dbu = int(fields[1])
                elif key in ("die", "core"):
                    setattr(self, key, [int(value) for value in fields[1:5]])
                elif key == "fill":
                    self.fill = int(fields[1])
        if dbu <= 0 or not hasattr(self, "die") or not self.database:
            fail(f"{path} has no database, die or units")
        self.dbu = dbu
        # Database ids to local instance indices
        self.nets = [(name, signal, [(self.index[inst], pin) for inst, pin in pins if inst in self.index],
                      ports) for name, signal, pins, ports in self.nets]
        self.macro_pins = {(self.index[inst], pin): box for (inst, pin), box in self.macro_pins.items()}
        self.logic = [i for i, kind in enumerate(self.kinds) if kind not in ("BLOCK", "CORE_WELLTAP")]
        if not self.logic:
            fail(f"{self.database} has no placed cells")
        self.macros = [i for i, kind in enumerate(self.kinds) if kind == "BLOCK"]

    def centre(self, index):
        box = self.boxes[index]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def direction(self, index, pin):
        return self.masters[self.cells[index]][1].get(pin, ("INPUT", "SIGNAL"))


def short_title(design):
    parts = design.database.split("/")
    return f"{design.name} {'/'.join(parts[-2:])}"


def macro_label(name):
    found = re.search(r"g_sram\[(\d+)\]", name)
    if found:
        return "G" + found.group(1)
    found = re.search(r"anchor_store\.g_layer\[(\d+)\]", name)
    if found:
        return "A" + found.group(1)
    if "u_delay_line" in name:
        return "D"
    return name.split(".")[0]


def macro_path(name):
    return re.sub(r"\.(u_sram\.)?(u_ram|u_macro)$", "", name)


# Units of the cells

def unit_of_name(name):
    for key, _, _, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name == prefix:
                return key
    if "." not in name and not name.startswith("_") and re.match(r"[a-z]", name):
        return None if HOLD_NAME.match(name) or REPAIR_NAME.match(name) or CLOCK_NAME.match(name) \
            else "control"
    return None


def assign_units(design, clock_nets):
    count = len(design.names)
    units = [unit_of_name(name) if design.kinds[i] != "BLOCK" else None
             for i, name in enumerate(design.names)]

    # Named nets vote for the cells on them
    votes = [None] * count
    links = []
    for number, (name, signal, pins, ports) in enumerate(design.nets):
        if number in clock_nets:
            continue
        members = [index for index, pin in pins if pin not in SCAN_PINS and design.kinds[index] != "BLOCK"]
        if 1 < len(members) <= SMALL_NET:
            links.append(members)
        unit = unit_of_name(name) if "." in name else None
        if unit:
            for index in members:
                if units[index] is None:
                    votes[index] = votes[index] or {}
                    votes[index][unit] = votes[index].get(unit, 0) + 1
    for index, tally in enumerate(votes):
        if tally:
            units[index] = max(tally, key=tally.get)

    # Unnamed cells take the unit most of their neighbours have
    for _ in range(60):
        tallies = {}
        for members in links:
            known = [units[index] for index in members if units[index]]
            if not known or len(known) == len(members):
                continue
            for index in members:
                if units[index] is None:
                    tally = tallies.setdefault(index, {})
                    for unit in known:
                        tally[unit] = tally.get(unit, 0) + 1
        if not tallies:
            break
        for index, tally in tallies.items():
            units[index] = max(tally, key=tally.get)
    return units


# Clock network from the clock ports through buffers, inverters and clock gates

class ClockTree:
    def __init__(self, design):
        self.design = design
        outputs = {}
        self.net_of_port = {}
        for number, (name, signal, pins, ports) in enumerate(design.nets):
            for index, pin in pins:
                if design.direction(index, pin)[0] == "OUTPUT":
                    outputs[(index, pin)] = number
            for port in ports:
                self.net_of_port[port] = number
        self.outputs = outputs
        self.roots = {}
        self.level = {}
        self.driver = {}
        self.buffers, self.gates, self.registers = {}, {}, {}
        self.gated = set()
        self.macro_pins = []
        inputs = {name for name, direction, _ in design.ports if direction == "INPUT"}
        for port in sorted(inputs):
            if port in self.net_of_port:
                self.trace(port)

    def trace(self, port):
        design = self.design
        start = self.net_of_port[port]
        level = {start: 0}
        driver = {start: None}
        gated = set()
        buffers, gates, registers, macro_pins = {}, {}, {}, []
        queue = [start]
        while queue:
            number = queue.pop(0)
            for index, pin in design.nets[number][2]:
                direction, signal = design.direction(index, pin)
                if direction == "OUTPUT":
                    continue
                kind = design.kinds[index]
                through = pass_pins(design.cells[index])
                if kind == "BLOCK":
                    macro_pins.append((index, pin, number))
                elif through and pin == through[0]:
                    if through[1] == "GCLK":
                        gates[index] = (level[number], number in gated)
                    else:
                        buffers[index] = (level[number], number in gated)
                    following = self.outputs.get((index, through[1]))
                    if following is not None and following not in level:
                        level[following] = level[number] + 1
                        driver[following] = index
                        if number in gated or through[1] == "GCLK":
                            gated.add(following)
                        queue.append(following)
                elif signal == "CLOCK":
                    registers[index] = number
        if not registers:
            return
        self.roots[port] = start
        self.gated |= gated
        for number in level:
            self.level[number] = (port, level[number])
            self.driver[number] = driver[number]
        for index, (depth, below_gate) in buffers.items():
            self.buffers[index] = (port, depth, below_gate)
        for index, (depth, below_gate) in gates.items():
            self.gates[index] = (port, depth, below_gate)
        for index, number in registers.items():
            self.registers[index] = (port, number)
        self.macro_pins += [(port, index, pin, number) for index, pin, number in macro_pins]


# Drawing

def cluster_pins(groups, reach):
    """Split each pin group where its pins lie apart, naming the bits of a split group"""
    result = {}
    for (edge, group), pins in groups.items():
        pins.sort(key=lambda pin: pin[0])
        clusters = [[pins[0]]]
        for pin in pins[1:]:
            if pin[0] - clusters[-1][-1][0] > reach:
                clusters.append([])
            clusters[-1].append(pin)
        for members in clusters:
            name = group
            bits = sorted(int(bit) for _, bit in members if bit is not None)
            if len(clusters) > 1 and bits:
                name = f"{group}[{','.join(str(bit) for bit in bits)}]"
            result[(edge, name)] = (members[0][0], members[-1][0])
    return result


class Canvas:
    def __init__(self, design, width, title, pins=True):
        self.design = design
        self.scale = width / 600.0
        s = self.scale
        die = design.die
        self.die_width = die[2] - die[0]
        self.die_height = die[3] - die[1]
        self.left = 16 * s
        self.top = (98 if pins else 50) * s
        self.legend_left = 408 * s
        self.k = (self.legend_left - 24 * s - self.left) / self.die_width
        height = int(self.top + self.die_height * self.k + 34 * s)
        self.width = width
        self.height = height
        self.image = pya.QImage(width, height, pya.QImage.Format_RGB32)
        self.image.fill(colour("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.font(13, bold=True)
        self.painter.setPen(colour("#000000"))
        self.painter.drawText(pya.QRectF(8 * s, 4 * s, width - 16 * s, 22 * s),
                              align(pya.Qt.AlignLeft, pya.Qt.AlignVCenter), title)
        self.legend_y = self.top

    def font(self, size, bold=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(max(6, int(round(size * self.scale))))
        font.setBold(bold)
        self.painter.setFont(font)
        return font

    def x(self, value):
        return self.left + (value - self.design.die[0]) * self.k

    def y(self, value):
        return self.top + (self.design.die[3] - value) * self.k

    def rect(self, box, minimum=0.0):
        x0, y1 = self.x(box[0]), self.y(box[1])
        x1, y0 = self.x(box[2]), self.y(box[3])
        width, height = x1 - x0, y1 - y0
        if width < minimum:
            x0 -= (minimum - width) / 2
            width = minimum
        if height < minimum:
            y0 -= (minimum - height) / 2
            height = minimum
        return pya.QRectF(x0, y0, width, height)

    def fill_boxes(self, indices, fill, minimum=0.0):
        brush = pya.QBrush(fill)
        painter = self.painter
        painter.setPen(pya.Qt.NoPen)
        for index in indices:
            painter.fillRect(self.rect(self.design.boxes[index], minimum), brush)

    def outline(self, stroke="#000000", width=1.0):
        pen = pya.QPen(colour(stroke))
        pen.setWidthF(width * self.scale)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.Qt.NoBrush)
        self.painter.drawRect(self.rect(self.design.die))
        pen.setWidthF(0.6 * self.scale)
        pen.setStyle(pya.Qt.DashLine)
        pen.setColor(colour("#999999"))
        self.painter.setPen(pen)
        self.painter.drawRect(self.rect(self.design.core))

    def macros(self, fill="#e4e4e4", stroke="#333333", text="#000000", names=True):
        painter = self.painter
        s = self.scale
        for index in self.design.macros:
            area = self.rect(self.design.boxes[index])
            pen = pya.QPen(colour(stroke))
            pen.setWidthF(0.8 * s)
            painter.setPen(pen)
            painter.setBrush(pya.QBrush(colour(fill)))
            painter.drawRect(area)
            if not names:
                continue
            x0, y0, width, height = area.x, area.y, area.width, area.height
            name = self.design.names[index]
            label = macro_label(name)
            painter.setPen(colour(text))
            self.font(12, bold=True)
            painter.drawText(pya.QRectF(x0, y0 + 2 * s, width, 16 * s),
                             align(pya.Qt.AlignHCenter, pya.Qt.AlignTop), label)
            # Long names run up the macro when it is tall and narrow, the cell name alone on a small one
            painter.save()
            upright = height > width
            length = height - 22 * s if upright else width - 4 * s
            room = width if upright else height - 18 * s
            for detail in (f"{macro_path(name)}  {self.design.cells[index]}", self.design.cells[index]):
                size = 8.0
                font = self.font(size)
                while size > 6 and pya.QFontMetricsF(font).horizontalAdvance(detail) > length:
                    size -= 0.5
                    font = self.font(size)
                metrics = pya.QFontMetricsF(font)
                if metrics.height() < room and metrics.horizontalAdvance(detail) <= length:
                    break
            else:
                detail = ""
            if detail:
                if upright:
                    painter.translate(x0 + width / 2, y0 + 20 * s + length / 2)
                    painter.rotate(-90)
                else:
                    painter.translate(x0 + width / 2, y0 + height / 2 + 8 * s)
                half = length / 2
                painter.drawText(pya.QRectF(-half, -room / 2, length, room),
                                 align(pya.Qt.AlignCenter), detail)
            painter.restore()

    def ports(self):
        painter = self.painter
        s = self.scale
        die = self.design.die
        groups = {}
        for name, direction, box in self.design.ports:
            if direction == "INOUT":
                continue
            edge = "S" if box[1] <= die[1] else "N" if box[3] >= die[3] else "W" if box[0] <= die[0] else "E"
            fill = colour("#1a4d99" if direction == "INPUT" else "#b34700")
            x = self.x((box[0] + box[2]) / 2)
            y = self.y((box[1] + box[3]) / 2)
            length = 5 * s
            if edge == "S":
                tick = pya.QRectF(x - 0.5 * s, self.y(die[1]), 1.0 * s, length)
            elif edge == "N":
                tick = pya.QRectF(x - 0.5 * s, self.y(die[3]) - length, 1.0 * s, length)
            elif edge == "W":
                tick = pya.QRectF(self.x(die[0]) - length, y - 0.5 * s, length, 1.0 * s)
            else:
                tick = pya.QRectF(self.x(die[2]), y - 0.5 * s, length, 1.0 * s)
            painter.fillRect(tick, fill)
            found = re.match(r"(.*?)(\[(\d+)\])?$", name)
            base, bit = found.group(1), found.group(3)
            found = re.match(r"(\w+?)_t(data|user|last|valid|ready)$", base) or re.match(r"(ring_(in|out))_", base)
            group = found.group(1) if found else base
            position = (box[0] + box[2]) / 2 if edge in "SN" else (box[1] + box[3]) / 2
            groups.setdefault((edge, group), []).append((position, bit if group == base else None))
        groups = cluster_pins(groups, PIN_CLUSTER_UM * self.design.dbu)
        # Group names beside the pins, moved apart along the edge where they would touch.
        # North names stand upright, because the control pins sit close together there.
        font = self.font(7.5)
        metrics = pya.QFontMetricsF(font)
        gap = 3 * s
        for edge in "SN":
            items = []
            for (side, group), (low, high) in sorted(groups.items(), key=lambda item: sum(item[1])):
                if side == edge:
                    room = metrics.horizontalAdvance(group) + 2 if edge == "S" else metrics.height()
                    items.append((self.x(low), self.x(high), room, group))
            lefts = []
            limit = 2 * s
            for x0, x1, room, _ in items:
                lefts.append(max((x0 + x1 - room) / 2, limit))
                limit = lefts[-1] + room + gap
            limit = self.legend_left - 4 * s
            for number in range(len(items) - 1, -1, -1):
                lefts[number] = min(lefts[number], limit - items[number][2])
                limit = lefts[number] - gap
            edge_y = self.y(die[1]) + 6 * s if edge == "S" else self.y(die[3]) - 6 * s
            for (x0, x1, room, group), left in zip(items, lefts):
                centre = (x0 + x1) / 2
                label_x = left + room / 2
                pen = pya.QPen(colour("#555555"))
                pen.setWidthF(0.6 * s)
                painter.setPen(pen)
                painter.drawLine(pya.QLineF(x0, edge_y, x1, edge_y))
                step = 4 * s if edge == "S" else -8 * s
                painter.drawLine(pya.QLineF(centre, edge_y, label_x, edge_y + step))
                painter.setPen(colour("#222222"))
                if edge == "S":
                    painter.drawText(pya.QRectF(left, edge_y + step, room, 10 * s),
                                     align(pya.Qt.AlignHCenter, pya.Qt.AlignVCenter), group)
                    continue
                painter.save()
                painter.translate(label_x, edge_y + step - 1 * s)
                painter.rotate(-90)
                painter.drawText(pya.QRectF(0, -room / 2, 60 * s, room),
                                 align(pya.Qt.AlignLeft, pya.Qt.AlignVCenter), group)
                painter.restore()

    def macro_pin_marks(self, fill="#000000"):
        brush = pya.QBrush(colour(fill))
        for box in self.design.macro_pins.values():
            self.painter.fillRect(self.rect(box, 0.8 * self.scale), brush)

    def legend_heading(self, text):
        s = self.scale
        self.font(11, bold=True)
        self.painter.setPen(colour("#000000"))
        self.painter.drawText(pya.QRectF(self.legend_left, self.legend_y, self.width - self.legend_left - 6 * s, 16 * s),
                              align(pya.Qt.AlignLeft, pya.Qt.AlignVCenter), text)
        self.legend_y += 18 * s

    def legend_text(self, text, size=9.5, indent=0.0, gap=3.0):
        s = self.scale
        font = self.font(size)
        area = pya.QRectF(self.legend_left + indent * s, self.legend_y,
                          self.width - self.legend_left - indent * s - 6 * s, 400 * s)
        flags = align(pya.Qt.AlignLeft, pya.Qt.AlignTop, pya.Qt.TextWordWrap)
        used = pya.QFontMetricsF(font).boundingRect(area, flags, text)
        self.painter.setPen(colour("#000000"))
        self.painter.drawText(area, flags, text)
        self.legend_y += used.height + gap * s

    def legend_swatch(self, fill, text, shape="box", stroke=None):
        s = self.scale
        painter = self.painter
        top = self.legend_y
        box = pya.QRectF(self.legend_left, top + 1.5 * s, 10 * s, 10 * s)
        pen = pya.QPen(colour(stroke or "#444444"))
        pen.setWidthF(0.6 * s)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(colour(fill)))
        if shape == "box":
            painter.drawRect(box)
        elif shape == "line":
            pen = pya.QPen(colour(fill))
            pen.setWidthF(2.0 * s)
            painter.setPen(pen)
            painter.drawLine(pya.QLineF(box.left, box.y + box.height / 2, box.right, box.y + box.height / 2))
        elif shape == "dot":
            painter.drawEllipse(pya.QPointF(box.x + box.width / 2, box.y + box.height / 2), 2.5 * s, 2.5 * s)
        elif shape == "diamond":
            self.diamond(box.x + box.width / 2, box.y + box.height / 2, 5 * s, fill, stroke or "#ffffff")
        self.legend_text(text, indent=15)

    def diamond(self, x, y, radius, fill, stroke):
        points = [pya.QPointF(x, y - radius), pya.QPointF(x + radius, y),
                  pya.QPointF(x, y + radius), pya.QPointF(x - radius, y)]
        pen = pya.QPen(colour(stroke))
        pen.setWidthF(0.8 * self.scale)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(colour(fill)))
        self.painter.drawPolygon(pya.QPolygonF(points))

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            fail(f"cannot write {path}")
        print(f"layout_shot: {path} {self.width} x {self.height}")


def draw_units(design, classes, path, width):
    title = f"{short_title(design)}: cells by unit"
    canvas = Canvas(design, width, title)
    canvas.outline()
    canvas.macros()
    counts = {}
    by_class = {}
    for index in design.logic:
        by_class.setdefault(classes[index], []).append(index)
    taps = [i for i, kind in enumerate(design.kinds) if kind == "CORE_WELLTAP"]
    canvas.fill_boxes(taps, colour("#d9d9d9"))
    for key, _, fill, _ in CLASSES:
        indices = by_class.get(key, [])
        counts[key] = len(indices)
        canvas.fill_boxes(indices, colour(fill), minimum=1.1)
    canvas.macro_pin_marks()
    canvas.ports()
    canvas.outline()
    canvas.legend_heading("Units")
    for key, label, fill, _ in CLASSES:
        if counts[key]:
            canvas.legend_swatch(fill, f"{label} ({counts[key]:,})")
    canvas.legend_y += 6 * canvas.scale
    canvas.legend_text(f"{len(design.logic):,} cells, {len(taps):,} tap cells, {design.fill:,} fill cells "
                       "(not drawn). Power grid not drawn. Unnamed logic takes the unit of its neighbours.",
                       size=8.5)
    canvas.legend_swatch("#e4e4e4", "macro (G grid store, A anchor store, D delay line)")
    canvas.legend_swatch("#1a4d99", "input pin")
    canvas.legend_swatch("#b34700", "output pin")
    canvas.save(path)


def heat_colour(value):
    stops = [(0.0, (255, 255, 229)), (0.25, (254, 227, 145)), (0.5, (254, 153, 41)),
             (0.7, (217, 72, 1)), (0.85, (166, 54, 3)), (1.0, (90, 20, 10))]
    value = min(max(value, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return pya.QColor(*[int(round(a + (b - a) * part)) for a, b in zip(first, second)])
    return pya.QColor(*stops[-1][1])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def density_tiles(design):
    tile = int(round(TILE_UM * design.dbu))
    core = design.core
    columns = math.ceil((core[2] - core[0]) / tile)
    rows = math.ceil((core[3] - core[1]) / tile)
    used = [[0.0] * columns for _ in range(rows)]
    cells = design.logic + [i for i, kind in enumerate(design.kinds) if kind == "CORE_WELLTAP"]
    for index in cells:
        box = design.boxes[index]
        first_column = max(0, (box[0] - core[0]) // tile)
        last_column = min(columns - 1, (box[2] - 1 - core[0]) // tile)
        first_row = max(0, (box[1] - core[1]) // tile)
        last_row = min(rows - 1, (box[3] - 1 - core[1]) // tile)
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                area = tile_box(core, tile, row, column)
                used[row][column] += overlap(box, area)
    tiles = []
    for row in range(rows):
        for column in range(columns):
            area = tile_box(core, tile, row, column)
            free = (area[2] - area[0]) * (area[3] - area[1])
            free -= sum(overlap(area, design.boxes[index]) for index in design.macros)
            tiles.append((area, free, used[row][column]))
    return tiles


def tile_box(core, tile, row, column):
    x0 = core[0] + column * tile
    y0 = core[1] + row * tile
    return [x0, y0, min(x0 + tile, core[2]), min(y0 + tile, core[3])]


def draw_density(design, tiles, path, width):
    title = f"{short_title(design)}: cell density, {TILE_UM:g} um tiles"
    canvas = Canvas(design, width, title)
    painter = canvas.painter
    values = []
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for area, free, used in tiles:
        full = (area[2] - area[0]) * (area[3] - area[1])
        if free < 0.25 * full:
            continue
        value = used / free
        values.append((value, area))
        painter.fillRect(canvas.rect(area), pya.QBrush(heat_colour(value)))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    canvas.macros(fill="#bdbdbd", stroke="#333333")
    canvas.ports()
    canvas.outline()
    canvas.legend_heading("Cell density")
    canvas.legend_text("Standard cell area over the free area of each tile, macros taken out. "
                       "Tiles more than three quarters under a macro are left out.", size=8.5)
    # Colour bar
    s = canvas.scale
    bar_top = canvas.legend_y + 4 * s
    bar_height = 160 * s
    steps = 100
    for step in range(steps):
        value = 1.0 - step / steps
        painter.fillRect(pya.QRectF(canvas.legend_left, bar_top + step * bar_height / steps, 16 * s,
                                    bar_height / steps + 1), pya.QBrush(heat_colour(value)))
    pen = pya.QPen(colour("#333333"))
    pen.setWidthF(0.6 * s)
    painter.setPen(pen)
    painter.setBrush(pya.Qt.NoBrush)
    painter.drawRect(pya.QRectF(canvas.legend_left, bar_top, 16 * s, bar_height))
    canvas.font(9)
    for tick in range(0, 101, 20):
        y = bar_top + (1 - tick / 100) * bar_height
        painter.drawLine(pya.QLineF(canvas.legend_left + 16 * s, y, canvas.legend_left + 20 * s, y))
        painter.drawText(pya.QRectF(canvas.legend_left + 23 * s, y - 6 * s, 60 * s, 12 * s),
                         align(pya.Qt.AlignLeft, pya.Qt.AlignVCenter), f"{tick}%")
    canvas.legend_y = bar_top + bar_height + 12 * s
    ordered = sorted(value for value, _ in values)
    occupied = [value for value in ordered if value > 0.02]
    if occupied:
        mean = sum(occupied) / len(occupied)
        high = occupied[int(0.95 * (len(occupied) - 1))]
        worst, where = max(values, key=lambda item: item[0])
        over = sum(1 for value in occupied if value > 0.7)
        x = (where[0] + where[2]) / 2 / design.dbu
        y = (where[1] + where[3]) / 2 / design.dbu
        canvas.legend_text(f"{len(occupied):,} tiles with cells: mean {mean:.0%}, 95th percentile {high:.0%}, "
                           f"highest {worst:.0%} at ({x:.0f}, {y:.0f}) um, {over} tiles over 70%.", size=9)
        pen = pya.QPen(colour("#0050ff"))
        pen.setWidthF(1.4 * s)
        painter.setPen(pen)
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawEllipse(pya.QPointF(canvas.x(x * design.dbu), canvas.y(y * design.dbu)), 7 * s, 7 * s)
        canvas.legend_swatch("#ffffff", "highest tile", stroke="#0050ff")
    canvas.legend_swatch("#bdbdbd", "macro")
    canvas.save(path)


CLOCK_COLOURS = {("clk", False): ("#a50f15", "#f5a0a0"), ("clk", True): ("#4a1486", "#c3b5e0"),
                 ("other", False): ("#006d2c", "#a1d99b"), ("other", True): ("#006d2c", "#a1d99b")}


def tree_colour(port, gated, leaf=False):
    return CLOCK_COLOURS[("clk" if port == "clk" else "other", gated)][1 if leaf else 0]


def draw_clock(design, tree, path, width):
    title = f"{short_title(design)}: clock tree"
    canvas = Canvas(design, width, title, pins=False)
    painter = canvas.painter
    s = canvas.scale
    canvas.fill_boxes(design.logic, colour("#ececec"))
    canvas.macros(fill="#f6f6f6", stroke="#9a9a9a", text="#666666")
    canvas.outline(stroke="#777777")
    depth_max = {}
    for number, (port, depth) in tree.level.items():
        depth_max[port] = max(depth_max.get(port, 0), depth)
    sinks = set(tree.registers) | {index for _, index, _, _ in tree.macro_pins}
    leaves = {number for number in tree.level if any(index in sinks for index, _ in design.nets[number][2])}
    routed = set()

    def draw_net(number):
        name, _, pins, ports = design.nets[number]
        port = tree.level[number][0]
        leaf = number in leaves
        stroke = colour(tree_colour(port, number in tree.gated, leaf), 230)
        thickness = (0.45 if leaf else 1.3) * s
        segments = design.wires.get(name)
        if segments:
            routed.add(number)
            brush = pya.QBrush(stroke)
            for box in segments:
                painter.fillRect(canvas.rect(box, thickness), brush)
            return
        pen = pya.QPen(stroke)
        pen.setWidthF(thickness)
        painter.setPen(pen)
        driver = tree.driver.get(number)
        if driver is None:
            boxes = [box for port_name, _, box in design.ports if port_name in ports]
            if not boxes:
                return
            start = ((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)
        else:
            start = design.centre(driver)
        for index, pin in pins:
            if index == driver:
                continue
            end = design.macro_pins.get((index, pin))
            end = ((end[0] + end[2]) / 2, (end[1] + end[3]) / 2) if end else design.centre(index)
            painter.drawLine(pya.QLineF(canvas.x(start[0]), canvas.y(start[1]), canvas.x(end[0]), canvas.y(end[1])))

    # Leaf nets, registers, then the trunk on top
    for number in leaves:
        draw_net(number)
    canvas.fill_boxes(list(tree.registers), colour("#2b5d9b"), minimum=0.9 * s)
    for number, _ in sorted(tree.level.items(), key=lambda item: -item[1][1]):
        if number not in leaves:
            draw_net(number)

    # Buffers and clock gates
    pen = pya.QPen(colour("#000000"))
    pen.setWidthF(0.3 * s)
    for index, (port, depth, below_gate) in tree.buffers.items():
        leaf = CLOCK_LOAD.match(design.names[index]) is not None
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(colour(tree_colour(port, below_gate, leaf))))
        painter.drawRect(canvas.rect(design.boxes[index], (1.6 if leaf else 2.4) * s))
    pen.setWidthF(0.6 * s)
    for index in tree.gates:
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(colour("#ff9900")))
        painter.drawRect(canvas.rect(design.boxes[index], 4.5 * s))

    # Macro clock pins and the clock ports
    for port, index, pin, _ in tree.macro_pins:
        box = design.macro_pins.get((index, pin), design.boxes[index])
        canvas.diamond(canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2), 5 * s, "#000000", "#ffff00")
    canvas.font(9, bold=True)
    for port in tree.roots:
        for name, _, box in design.ports:
            if name == port:
                x, y = canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2)
                canvas.diamond(x, y, 6 * s, tree_colour(port, False), "#000000")
                painter.setPen(colour("#000000"))
                painter.drawText(pya.QRectF(x - 60 * s, y - 22 * s, 120 * s, 12 * s),
                                 align(pya.Qt.AlignHCenter, pya.Qt.AlignBottom), port)

    canvas.legend_heading("Clock tree")
    for port in sorted(tree.roots):
        buffers = [index for index, value in tree.buffers.items() if value[0] == port]
        loads = sum(1 for index in buffers if CLOCK_LOAD.match(design.names[index]))
        gates = sum(1 for value in tree.gates.values() if value[0] == port)
        registers = sum(1 for value in tree.registers.values() if value[0] == port)
        macros = sum(1 for value in tree.macro_pins if value[0] == port)
        canvas.legend_text(f"{port}: {len(buffers):,} buffers and inverters ({loads:,} of them dummy loads), "
                           f"{gates} clock gates, {registers:,} registers, {macros} macro clock pins, "
                           f"{depth_max[port]} stages from the port at most", size=9)
    canvas.legend_y += 4 * s
    # Gated branches get their own colour on clk only
    styles = sorted({(port, port == "clk" and number in tree.gated) for number, (port, _) in tree.level.items()})
    for port, below_gate in styles:
        where = f"{port}, below a clock gate" if below_gate else port
        canvas.legend_swatch(tree_colour(port, below_gate), f"{where}: trunk net and buffer", shape="line")
        canvas.legend_swatch(tree_colour(port, below_gate, True), f"{where}: net to registers", shape="line")
    canvas.legend_swatch("#ff9900", "clock gate (ICG)", stroke="#000000")
    canvas.legend_swatch("#2b5d9b", "register", shape="dot", stroke="#2b5d9b")
    canvas.legend_swatch("#000000", "macro clock pin", shape="diamond", stroke="#ffff00")
    if routed:
        kind = f"Clock nets are drawn as routed ({len(routed):,} of {len(tree.level):,})."
    else:
        kind = "Clock nets are not routed and are drawn from each driver to its sinks."
    canvas.legend_text(f"{kind} Dummy loads are drawn smaller.", size=8.5)
    canvas.save(path)


def main():
    source = globals().get("data", "")
    folder = globals().get("out", "")
    if not source or not folder:
        fail("give -rd data=TEXT -rd out=FOLDER")
    design = Design(source)
    tree = ClockTree(design)
    if not tree.roots:
        fail(f"{design.database} has no clock reaching a register")
    clock_nets = set(tree.level)
    units = assign_units(design, clock_nets)
    classes = []
    for index, name in enumerate(design.names):
        if index in tree.buffers or index in tree.gates or CLOCK_NAME.match(name):
            classes.append("clock")
        elif HOLD_NAME.match(name):
            classes.append("hold")
        elif REPAIR_NAME.match(name):
            classes.append("repair")
        else:
            classes.append(units[index] or "unassigned")
    missing = sum(1 for index in design.logic if classes[index] == "unassigned")
    print(f"layout_shot: {len(design.logic):,} cells, {missing:,} of no unit, {len(tree.roots)} clocks "
          f"({', '.join(sorted(tree.roots))}), {len(tree.registers):,} registers")
    tiles = density_tiles(design)
    os.makedirs(folder, exist_ok=True)
    for suffix, width in WIDTHS.items():
        draw_units(design, classes, os.path.join(folder, f"units{suffix}.png"), width)
        draw_density(design, tiles, os.path.join(folder, f"density{suffix}.png"), width)
        draw_clock(design, tree, os.path.join(folder, f"clock{suffix}.png"), width)


try:
    main()
except Exception:
    traceback.print_exc()
    fail("stopped on an error")
sys.stdout.flush()
os._exit(0)
