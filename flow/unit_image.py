import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.instance_property_name = "name"
placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()

# units by instance name
# Synthesis names a register after the net that it drives, so a register whose output
# is a port of its unit carries the top-level net name and is listed here by that name.
units = [
    ("ingress", "#8c564b", ["u_ingress", "line_data", "line_drs", "line_push", "req_message", "rsp_message",
                            "ndr_message", "drs_message", "dh_message", "req_push", "rsp_push", "ndr_push",
                            "drs_push"]),
    ("header queues", "#2ca02c", ["u_req_queue", "u_rsp_queue", "u_ndr_queue", "u_drs_queue", "u_dh_queue",
                                  "req_queue_ge", "rsp_queue_ge", "ndr_queue_ge"]),
    ("data buffer", "#ff7f0e", ["u_data_buffer", "read_data_line", "read_data_ring", "read_data_valid",
                                "d2h_ring_count", "drs_ring_count"]),
    ("staging", "#bcbd22", ["u_stage", "chunk"]),
    ("scheduler", "#d62728", ["u_scheduler", "flit_slot", "flit_valid", "flit_all_data", "flit_control"]),
    ("packer", "#9467bd", ["u_packer", "flit", "event_flit", "event_control_flit", "event_line", "event_stall"]),
    ("credit and ack", "#17becf", ["u_credit", "credit_req", "credit_rsp", "credit_ndr", "credit_dh", "credit_drs",
                                   "dh_credit_ok", "drs_credit_ok", "req_credit_ge", "rsp_credit_ge",
                                   "ndr_credit_ge", "return_req", "return_rsp", "return_data", "return_ack",
                                   "returns_waiting"]),
    ("lanes", "#e377c2", ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]),
    ("APB registers", "#1f77b4", ["u_apb_regs", "u_apb_reset", "u_core_reset", "ctrl_age_limit", "ctrl_tx_enable"]),
]
unit_index = {}
for index, (unit, colour, names) in enumerate(units):
    for name in names:
        unit_index[name] = index


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("u_"):
        return unit_index.get(name.split(".")[0])
    stem = re.match(r"[A-Za-z0-9_]*", name).group(0)
    return unit_index.get(stem)


# picture layers
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("units")
other_layer = picture.layer(20, 0)
macro_layer = picture.layer(21, 0)
trunk_layer = picture.layer(22, 0)
die_layer = picture.layer(23, 0)
text_layer = picture.layer(24, 0)
unit_layers = [picture.layer(index, 0) for index in range(len(units))]

# instances
trunk_centres = {}
counts = [0] * len(units)
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        continue
    name = instance.property("name") or ""
    box = instance.bbox()
    if master.startswith("fakeregfile"):
        canvas.shapes(macro_layer).insert(box)
    elif name.startswith("clock_"):
        trunk_centres[name] = box.center()
    else:
        unit = unit_of(name)
        if unit is None:
            canvas.shapes(other_layer).insert(box)
        else:
            canvas.shapes(unit_layers[unit]).insert(box)
            counts[unit] += 1
if not trunk_centres:
    raise RuntimeError("%s has no clock_* instances, so it holds no clock trunk (placed before the clock tree?)" % layout)
for index, (unit, colour, names) in enumerate(units):
    if counts[index] == 0:
        raise RuntimeError("no instance of unit %s in %s" % (unit, layout))

# clock trunk links
# Each net that a clock_* buffer drives is drawn from that buffer to every clock_*
# buffer on it, and the clk_core port is joined to the buffer that it feeds.
with open(layout) as handle:
    text = handle.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
port = re.search(r"- clk_core \+ NET clk_core .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pins, re.S)
if port is None:
    raise RuntimeError("no placed clk_core pin in %s" % layout)
scale = placed.dbu * float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
port_point = pya.Point(round(int(port.group(1)) / scale), round(int(port.group(2)) / scale))
links = 0
trunk_width = round(0.6 / placed.dbu)
for net in re.finditer(r"\n    - (\S+)(.*?);", nets, re.S):
    members = re.findall(r"\( (\S+) (\S+) \)", net.group(2))
    trunk = [instance for instance, pin in members if instance in trunk_centres]
    if not trunk:
        continue
    drivers = [instance for instance, pin in members if instance in trunk_centres and pin == "Y"]
    if drivers:
        start = trunk_centres[drivers[0]]
    elif ("PIN", "clk_core") in members:
        start = port_point
    else:
        continue
    for instance in trunk:
        if instance in drivers:
            continue
        end = trunk_centres[instance]
        canvas.shapes(trunk_layer).insert(pya.Path([start, pya.Point(end.x, start.y), end], trunk_width))
        links += 1
if links == 0:
    raise RuntimeError("no links between clock_* buffers found in the nets of %s" % layout)
marker = round(0.9 / placed.dbu)
for centre in trunk_centres.values():
    canvas.shapes(trunk_layer).insert(pya.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

corners = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
die = pya.Box(*[round(value / scale) for value in corners])
canvas.shapes(die_layer).insert(die)

# legend below the die
legend = [(unit, colour, unit_layers[index]) for index, (unit, colour, names) in enumerate(units)]
legend += [("SRAM", "#34495e", macro_layer), ("clock trunk", "#000000", trunk_layer),
           ("logic and buffers", "#dcdcdc", other_layer)]
columns = 6
step_x = die.width() // columns
step_y = round(4.5 / placed.dbu)
swatch = round(2.4 / placed.dbu)
top_row = die.bottom - round(3.0 / placed.dbu)
for index, (label, colour, layer) in enumerate(legend):
    x = die.left + (index % columns) * step_x
    y = top_row - (index // columns) * step_y
    canvas.shapes(layer).insert(pya.Box(x, y - swatch, x + swatch, y))
    # the view marks a text origin with a dot, which is hidden in the swatch
    lettering = pya.Text(" " + label, pya.Trans(x + swatch - round(0.4 / placed.dbu), y - swatch // 2))
    lettering.valign = pya.Text.VAlignCenter
    canvas.shapes(text_layer).insert(lettering)

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.clear_layers()
# later layers are drawn over earlier ones
styles = [(layer, colour) for (label, colour, layer) in [legend[-1]] + legend[:-1]]
styles += [(die_layer, "#000000"), (text_layer, "#000000")]
for layer, colour in styles:
    info = picture.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if layer == die_layer else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
rows = (len(legend) + columns - 1) // columns
frame = pya.Box(die.left, top_row - (rows - 1) * step_y - swatch, die.right, die.top)
view.zoom_box(frame.enlarged(round(0.8 / placed.dbu)).to_dtype(picture.dbu))
view.save_image(image, 900, 420)
