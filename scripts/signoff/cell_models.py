"""Netlist reading and flavour copies of the kit's cell models, for the netlist simulations."""

import pathlib
import re

KIT_FLAVOUR = "R"
SUFFIX = re.compile(r"_ASAP7_75t_(\w+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b[^\n]*\n", re.M | re.S)
MODULE_BLOCK = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*).*?^\s*endmodule\b[^\n]*\n", re.M | re.S)
FLOP = re.compile(r"^(SDFH|SDFL|DFFHQN|DFFLQN|DFFHQ|DFFLQ)x\w*_ASAP7_75t_\w+$")
FLOP_MODELS = {
    "SDFH": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK;", "posedge", "QN <= ~(SE ? SI : D);", "QN"),
    "SDFL": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK;", "negedge", "QN <= ~(SE ? SI : D);", "QN"),
    "DFFHQN": ("QN, D, CLK", "input D, CLK;", "posedge", "QN <= ~D;", "QN"),
    "DFFLQN": ("QN, D, CLK", "input D, CLK;", "negedge", "QN <= ~D;", "QN"),
    "DFFHQ": ("Q, D, CLK", "input D, CLK;", "posedge", "Q <= D;", "Q"),
    "DFFLQ": ("Q, D, CLK", "input D, CLK;", "negedge", "Q <= D;", "Q"),
}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.M)


class NetlistError(Exception):
    pass


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise NetlistError(f"no such file, or empty: {path}")
    return path.read_text()


def module_body(text, top):
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not match:
        raise NetlistError(f"no module {top}")
    return match.group(1)


def top_ports(text, top):
    """Ports of the top module as (direction, width, name), in declaration order."""
    ports = []
    for direction, msb, lsb, name in PORT.findall(module_body(text, top)):
        if msb and int(lsb) != 0:
            raise NetlistError(f"port {name} does not count from bit 0")
        ports.append((direction, int(msb) + 1 if msb else 0, name))
    if not ports:
        raise NetlistError(f"module {top} declares no ports")
    return ports


def instances(text):
    """Instance name (without escapes) to cell type, over every module of the netlist."""
    found = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        found[plain_name(name)] = cell
    return found


def plain_name(name):
    return name.lstrip("\\").replace("\\", "").strip()


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(read_text(path)))
    return names


def write_cell_models(kit_dir, cell_types, out_dir, edge_flops=False):
    """Copy the kit's models once for each flavour that the netlist uses.

    The kit's models are of the RVT flavour. Each copy renames the cells to
    the flavour's suffix, and the table primitives, which every file of the
    kit repeats, go into one file of their own. With edge_flops, the flops of
    the netlist get models of their own with nonblocking assignments.
    """
    kit_dir = pathlib.Path(kit_dir)
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    flavours = set()
    for cell in cell_types:
        match = SUFFIX.search(cell)
        if match:
            flavours.add(match.group(1))
    if not flavours:
        raise NetlistError("the netlist uses no cell of the kit")

    # The kit's dff.v re-implements flops that the SEQ file already models.
    sources = sorted(path for path in kit_dir.glob("*.v") if path.name != "dff.v")
    if not sources:
        raise NetlistError(f"no cell models in {kit_dir}")
    primitives = {}
    cells = []
    for path in sources:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        cells.append((path.stem, PRIMITIVE.sub("", text)))

    written = [out_dir / "primitives.v"]
    written[0].write_text("`timescale 1ns/10ps\n" + "".join(primitives.values()))

    # Verilator updates a table primitive as soon as its clock moves, so a
    # flop further down the clock tree would take the value that the flop
    # before it has just stored. Flops with nonblocking assignments all
    # sample before any of them changes.
    flops = sorted(cell for cell in cell_types if edge_flops and FLOP.match(cell))
    if flops:
        models = ["`timescale 1ns/10ps"]
        for cell in flops:
            ports, inputs, edge, update, output = FLOP_MODELS[FLOP.match(cell).group(1)]
            models += [f"module {cell} ({ports});", f"    output reg {output};", f"    {inputs}",
                       f"    always @({edge} CLK) {update}", "endmodule", ""]
        written.append(out_dir / "flops.v")
        written[-1].write_text("\n".join(models))

    def kept(match):
        return "" if match.group(1) in flops else match.group(0)

    for flavour in sorted(flavours):
        for stem, text in cells:
            target = out_dir / f"{stem}_{flavour}.v"
            text = re.sub(rf"_ASAP7_75t_{KIT_FLAVOUR}\b", f"_ASAP7_75t_{flavour}", text)
            target.write_text(MODULE_BLOCK.sub(kept, text))
            written.append(target)
    return written


def check_models(cell_types, model_files, netlist_modules):
    known = defined_modules(model_files) | set(netlist_modules)
    missing = sorted(set(cell_types) - known)
    if missing:
        raise NetlistError(f"{len(missing)} cell types have no model, among them {missing[0]}")
