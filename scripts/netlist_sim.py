import os
import re
import shlex
import subprocess

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = f"{PDK_ROOT}/ihp-sg13g2/libs.ref"
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = f"{KIT}/sg13g2_sram/verilog"
SRAM_CORES = {"RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

CORE_PERIOD_NS = 6.667
TEST_PERIOD_NS = 20.0
# every register gets this clock-to-output delay, so that data cannot overtake a clock that passes more
# cells (a tree, a clock gate) to the next register, as zero-delay models can let it
REGISTER_DELAY_NS = 1.0


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end

    def path(self, scope):
        if self.name.startswith("\\"):
            return f"{scope}.{self.name} "
        return f"{scope}.{self.name}"


class Module:
    def __init__(self, name, ports, widths, instances, assigns):
        self.name = name
        self.ports = ports
        self.widths = widths
        self.instances = instances
        self.assigns = assigns
        self.drivers = {}

    def port(self, name):
        for port in self.ports:
            if port[2] == name:
                return port
        raise SystemExit(f"{self.name} has no port {name}")

    def instance(self, name):
        for instance in self.instances:
            if instance.name == name:
                return instance
        raise SystemExit(f"{self.name} has no instance {name}")

    def find_driver(self, net, outputs):
        """The instance and pin that drive one net bit, or the net an assign copies."""
        if not self.drivers:
            for instance in self.instances:
                for pin, bits in instance.pins.items():
                    if pin in outputs.get(instance.master, ()):
                        for bit in bits:
                            self.drivers[bit] = (instance, pin)
            for target, source in self.assigns:
                self.drivers[target] = (None, source)
        return self.drivers.get(net)


def split_bits(expression, widths):
    """Net bits of a pin expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += split_bits(part, widths)
        return bits
    if expression.startswith("\\"):
        return [expression.rstrip()]
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
    select = re.fullmatch(r"(\w+)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high, low = select.group(1), int(select.group(2)), select.group(3)
        low = high if low is None else int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name = match.group(1)
        body_start = match.start(3)
        ports = []
        widths = {}
        instances = []
        assigns = []
        offset = body_start
        for statement in match.group(3).split(";"):
            start = offset
            offset += len(statement) + 1
            item = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", item, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for net in names.split(","):
                    net = net.strip()
                    if high is not None:
                        widths[net] = (int(high), int(low))
                    if kind != "wire":
                        ports.append((kind, f"[{high}:{low}]" if high is not None else "", net))
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", item, re.S)
            if assign:
                for target, source in zip(split_bits(assign.group(1), widths), split_bits(assign.group(2), widths)):
                    assigns.append((target, source))
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", item, re.S)
            if cell:
                pins = {pin: split_bits(net, widths)
                        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3))}
                instances.append(Instance(cell.group(1), cell.group(2), pins, start, offset))
        modules[name] = Module(name, ports, widths, instances, assigns)
    if not modules:
        raise SystemExit(f"no module in {path}")
    return modules, text


def read_module(path, name):
    modules, text = read_netlist(path)
    if name not in modules:
        raise SystemExit(f"no module {name} in {path}")
    return modules[name], text


def model_outputs():
    """Output pins of every cell and memory model of the kit."""
    outputs = {}
    paths = CELL_MODELS[:1] + [os.path.join(SRAM_MODELS, name) for name in sorted(os.listdir(SRAM_MODELS))]
    for path in paths:
        with open(path) as model:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", model.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for listing in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                names.update(name.strip() for name in listing.split(","))
            outputs[match.group(1)] = names
    return outputs


def clock_gates(module, outputs):
    """Instances of integrated clock gates, known by their gated clock output."""
    return [instance for instance in module.instances
            if "GCLK" in outputs.get(instance.master, ()) and "GATE" in instance.pins]


def partition_instances(module, partition):
    instances = {}
    for instance in module.instances:
        if instance.master == partition:
            number = re.search(r"(\d+)$", instance.name)
            if not number:
                raise SystemExit(f"partition instance {instance.name} carries no number")
            instances[int(number.group(1))] = instance
    if not instances:
        raise SystemExit(f"no instance of {partition} in {module.name}")
    return dict(sorted(instances.items()))


def model_files(masters, extra=()):
    srams = sorted(cell for cell in masters if cell.startswith("RM_IHPSG13_"))
    files = list(CELL_MODELS)
    files += [f"{SRAM_MODELS}/{sram}.v" for sram in srams]
    files += sorted({f"{SRAM_MODELS}/{core}" for prefix, core in SRAM_CORES.items()
                     if any(sram.startswith(prefix) for sram in srams)})
    for path in files:
        if not os.path.exists(path):
            raise SystemExit(f"missing model {path}")
    return files + list(extra)


def masters(text):
    return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))


def write_register_sdf(path, design, cell_types):
    with open(path, "w") as sdf:
        sdf.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{design}")\n (TIMESCALE 1ns)\n')
        for cell in sorted(cell for cell in cell_types if re.match(r"sg13g2_s?df", cell)):
            outputs = ["Q", "Q_N"] if re.match(r"sg13g2_s?dfrbp_", cell) else ["Q"]
            paths = "".join(f"  (IOPATH (posedge CLK) {pin} ({REGISTER_DELAY_NS}) ({REGISTER_DELAY_NS}))\n"
                            for pin in outputs)
            sdf.write(f' (CELL (CELLTYPE "{cell}") (INSTANCE *)\n  (DELAY (ABSOLUTE\n{paths}  )))\n')
        sdf.write(")\n")


def bench_head(name, module, sdf):
    """Module header, port signals and the instance dut, up to the first process."""
    lines = ["`timescale 1ns / 1ps", "", f"module {name};", ""]
    for direction, width, port in module.ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{port};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for _, _, port in module.ports))
    lines += ["  );", "", "  initial begin", f'    $sdf_annotate("{sdf}", dut);', "  end", ""]
    return lines


# four-state checks of one group of signals from a start time on, each signal reported at its first unknown value
def unknown_check(label, expressions, start):
    lines = [f"  bit reported_{label} [{max(len(expressions), 1)}];", ""]
    lines += [f"  task automatic check_{label}();", f"    if ($realtime >= {start}) begin"]
    for index, expression in enumerate(expressions):
        lines += [f"      if ($isunknown({expression}) && !reported_{label}[{index}]) begin",
                  f"        reported_{label}[{index}] = 1'b1;",
                  f'        $display("unknown %0.3f {label} %b %s", $realtime, {expression}, "{escape(expression)}");',
                  "        unknowns++;",
                  "      end"]
    lines += [f"      samples_{label}++;", "    end", "  endtask", ""]
    return lines


def escape(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


AXI_TASKS = """
  int axi_errors;

  task automatic axi_idle();
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // inputs change on the falling edge of axi_aclk, outputs are sampled on the rising edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(negedge axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_awready !== 1'b1 && cycles < 64);
    @(negedge axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_bvalid !== 1'b1 && cycles < 64);
    if (cycles >= 64 || s_axi_bresp !== 2'b00) begin
      $display("axi write of %h to %h: response %b after %0d cycles", data, address, s_axi_bresp, cycles);
      axi_errors++;
    end
    @(negedge axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(negedge axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < 64);
    @(negedge axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (s_axi_rvalid !== 1'b1 && cycles < 64);
    data = s_axi_rdata;
    if (cycles >= 64 || s_axi_rresp !== 2'b00) begin
      $display("axi read of %h: response %b after %0d cycles", address, s_axi_rresp, cycles);
      axi_errors++;
    end
    @(negedge axi_aclk);
    s_axi_rready = 1'b0;
  endtask
"""

# The AXI clock runs only once the first core reset is released, and until the AXI reset then acts, the
# slave's unknown request reaches the register file. A second core reset clears what it reached.
COLD_START = """
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge axi_aclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge axi_aclk);
    @(negedge axi_aclk);
    axi_aresetn = 1'b1;
    repeat (4) @(posedge axi_aclk);
"""


def run(simulator, out, name, sources, bench, defines=("FUNCTIONAL",)):
    """Writes the bench and its file list, runs the simulator and returns its exit status and log."""
    os.makedirs(out, exist_ok=True)
    bench_path = os.path.abspath(os.path.join(out, f"{name}.sv"))
    with open(bench_path, "w") as output:
        output.write(bench)
    file_list = os.path.abspath(os.path.join(out, "files.f"))
    with open(file_list, "w") as listing:
        for define in defines:
            listing.write(f"+define+{define}\n")
        for path in list(sources) + [bench_path]:
            listing.write(os.path.abspath(path) + "\n")
    command = shlex.split(simulator) + ["-f", file_list]
    log_path = os.path.join(out, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read(), log_path
