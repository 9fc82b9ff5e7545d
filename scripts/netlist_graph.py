import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def plain(net):
    return net.strip().lstrip("\\").strip()


def module_text(text, name):
    return re.search(rf"\bmodule {name}\b(.*?)\bendmodule", text, re.S)


def declared_outputs(body):
    outputs = set()
    for names in re.findall(r"^\s*output\s*(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        outputs.update(name.strip() for name in names.split(","))
    return outputs


# output pins of every cell, and which cells only buffer or invert
class CellLibrary:
    def __init__(self, paths):
        self.outputs = {}
        self.kind = {}
        for path in paths:
            with open(path) as source:
                text = source.read()
            for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)\bendmodule", text, re.M | re.S):
                self.outputs[name] = declared_outputs(body)
                function = body.split("specify")[0]
                gates = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
                single = len(self.outputs[name]) == 1 and re.search(r"^\s*input\s+A\s*;", body, re.M)
                if single and gates == ["buf"]:
                    self.kind[name] = "buffer"
                elif single and gates == ["not"]:
                    self.kind[name] = "inverter"


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


# one module's instances, with the driver and the loads of every single-bit net
class Netlist:
    def __init__(self, text, top, library):
        module = module_text(text, top)
        if module is None:
            raise SystemExit(f"no module {top} in the netlist")
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for statement in STATEMENT.finditer(text, module.start(1), module.end(1)):
            cell, name, connections = statement.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            instance = Instance(cell, plain(name), pins, statement.span())
            self.instances[instance.name] = instance
            outputs = library.outputs.get(cell, set())
            for pin, net in pins.items():
                if net.startswith("{") or not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        return self.library.kind.get(instance.cell)

    # the cell pin behind buffers and inverters that drives a net, and how often it is inverted
    def source(self, net):
        inversions = 0
        while net in self.driver:
            instance, pin = self.driver[net]
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return instance, pin, inversions
            inversions += kind == "inverter"
            net = instance.pins["A"]
        return None, net, inversions

    # every net that a net reaches through buffers and inverters, with its inversion count
    def fanout(self, net):
        reached = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = next(iter(self.library.outputs[instance.cell]))
                    following = instance.pins.get(output)
                    if following and following not in reached:
                        reached[following] = reached[current] + (kind == "inverter")
                        pending.append(following)
        return reached

    def cells(self, pattern):
        return sorted((instance for instance in self.instances.values() if re.fullmatch(pattern, instance.cell)),
                      key=lambda instance: instance.name)


# the kit's cell models, with the SRAMs and the lower levels that the netlists instantiate
def library_for(texts):
    paths = list(CELL_MODELS)
    for text in texts:
        for sram in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M))):
            paths.append(f"{SRAM_MODELS}/{sram}.v")
    library = CellLibrary(paths)
    for text in texts:
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)\bendmodule", text, re.M | re.S):
            library.outputs[name] = declared_outputs(body)
    return library
