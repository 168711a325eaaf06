"""Switching activity of a netlist simulation: a Verilator build that writes SAIF, and the window cut from it."""

import re
import shutil
from pathlib import Path

import netlist
from netlist import CheckError

# The IR check reads both workloads under this path, whatever the bench's own name
DESIGN_SCOPE = ("hermit_ppu_tb", "dut")
PARTITION_INSTANCE = "u_camera0"
DUT_INSTANCE = re.compile(r"^\s*hermit_ppu\s+dut\s*\(")
CORE_PERIOD_PS = 1000


def build(folder, top, sources, bench, defines=(), includes=(), trace_top=True, timeout=3600):
    """A two-state Verilator build of a bench that can write SAIF of its dut, reused while its inputs are
    unchanged. Without trace_top, only the partitions inside the dut are traced."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    sources = [Path(source).resolve() for source in sources]
    bench = [Path(source).resolve() for source in bench]

    # The bench files are switched off by line. Verilator traces a scope by the line of its instance,
    # so the lines of the dut instance stay on where the top's own nets are wanted.
    scopes = folder / "trace_scopes.vlt"
    text = "`verilator_config\n"
    for source in bench:
        lines = source.read_text().splitlines()
        first = next((number for number, line in enumerate(lines, 1) if DUT_INSTANCE.match(line)), None)
        if first is None or not trace_top:
            text += f'tracing_off -file "{source}"\n'
            continue
        last = next(number for number, line in enumerate(lines, 1) if number >= first and line.strip().endswith(");"))
        if first > 1:
            text += f'tracing_off -file "{source}" -lines 1-{first - 1}\n'
        text += f'tracing_off -file "{source}" -lines {last + 1}-{len(lines) + 1}\n'
    if trace_top and "-lines" not in text:
        raise CheckError("no bench file instantiates hermit_ppu as dut")
    if not scopes.exists() or scopes.read_text() != text:
        scopes.write_text(text)

    inputs = sources + bench + [Path(include) for include in includes] + [scopes]
    stamp = "\n".join([top, *defines] + [f"{p.resolve()} {p.stat().st_mtime_ns} {p.stat().st_size}" for p in inputs])
    stamp_file = folder / "build.stamp"
    objects = folder / "obj"
    executable = objects / top
    if stamp_file.exists() and stamp_file.read_text() == stamp and executable.exists():
        return executable, 0.0
    stamp_file.unlink(missing_ok=True)
    if objects.exists():
        shutil.rmtree(objects)

    # Yosys names most cells and nets with a leading underscore, which Verilator leaves out of a trace
    # unless told otherwise
    command = ["verilator", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--binary", "--timing", "-j", "4", "--top-module", top, "-Mdir", str(objects),
               "-O1", "--x-assign", "0", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--no-assert", "--trace-saif", "--trace-underscore",
               "-o", top]
    command += [f"+define+{define}" for define in defines]
    command += [f"-I{netlist.HERE}", f"-I{folder}", str(scopes)] + [str(source) for source in sources + bench]
    _, seconds = netlist.run(command, timeout=timeout, log=folder / "verilator.log",
                             env={"MAKEFLAGS": "-j4", "OBJCACHE": ""})
    stamp_file.write_text(stamp)
    return executable, seconds


def simulate(executable, plusargs, log, start="+verilator+rand+reset+2", timeout=3600):
    command = [str(executable), *plusargs, start, "+verilator+seed+7"]
    return netlist.run(command, timeout=timeout, log=log)


# Nets of the top itself

def top_nets(module):
    """Every net bit that a port or a cell pin of the top uses, partitions aside, in a fixed order."""
    found = dict.fromkeys(bit for name in module.port_order for bit in module.port_bits(name))
    for cell, _, pins in module.instances:
        if cell == "camera_partition":
            continue
        for bits in pins.values():
            found.update(dict.fromkeys(bit for bit in bits if not bit.startswith("1'b")))
    return list(found)


def reference(module, bit):
    """A net bit of the top as a reference from the bench: an escaped name ends at a space, so the
    index of a vector bit follows one."""
    base, _, index = bit.rpartition("[")
    if bit not in module.wires and base in module.wires and module.wires[base][0] is not None:
        space = " " if base.startswith("\\") else ""
        return f"dut.{base}{space}[{index}"
    return f"dut.{bit} " if bit.startswith("\\") else f"dut.{bit}"


def write_net_monitor(path, module, nets, window):
    """A module bound into the bench that counts the toggles and the high time of each net from the
    window module's open flag on, and writes them out when the simulation finishes."""
    lines = [
        "`timescale 1ps / 1ps",
        "module top_net_activity;",
        f"  localparam int NETS = {len(nets)};",
        "  wire [NETS-1:0] value;",
    ]
    lines += [f"  assign value[{number}] = {reference(module, net)};" for number, net in enumerate(nets)]
    lines += f"""
  logic [NETS-1:0] previous;
  logic [NETS-1:0] changed;
  int unsigned toggles [NETS];
  longint unsigned high [NETS];
  longint unsigned rise [NETS];
  bit counting = 1'b0;

  always @(posedge {window}.open) begin
    previous = value;
    for (int i = 0; i < NETS; i++) begin
      toggles[i] = 0;
      high[i] = 0;
      rise[i] = $time;
    end
    counting = 1'b1;
  end

  always @(value) begin
    if (counting) begin
      changed = value ^ previous;
      for (int i = 0; i < NETS; i++) begin
        if (changed[i]) begin
          toggles[i] += 1;
          if (value[i]) rise[i] = $time;
          else high[i] += $time - rise[i];
        end
      end
      previous = value;
    end
  end

  final begin
    string file_name;
    int handle;
    if (counting && $value$plusargs("activity_nets=%s", file_name)) begin
      handle = $fopen(file_name, "w");
      $fwrite(handle, "window %0d %0d\\n", {window}.start_time, $time);
      for (int i = 0; i < NETS; i++) begin
        if (value[i]) high[i] += $time - rise[i];
        $fwrite(handle, "%0d %0d %0d\\n", i, high[i], toggles[i]);
      end
      $fclose(handle);
    end
  end

endmodule

bind hermit_ppu_tb top_net_activity u_top_net_activity ();
""".splitlines()
    text = "\n".join(lines) + "\n"
    if not Path(path).exists() or Path(path).read_text() != text:
        Path(path).write_text(text)


def read_net_monitor(path, nets, start_ps, end_ps):
    """Each net's high time and toggles, as the monitor wrote them for the window."""
    path = Path(path)
    if not path.exists():
        raise CheckError(f"the simulation wrote no net activity ({path})")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"window {start_ps} {end_ps}":
        raise CheckError(f"{path.name} covers {lines[0] if lines else 'nothing'}, not window {start_ps} {end_ps}")
    values = {}
    for line in lines[1:]:
        number, high, toggles = (int(field) for field in line.split())
        values[nets[number]] = (high, toggles)
    if len(values) != len(nets):
        raise CheckError(f"{path.name} gives {len(values)} of {len(nets)} nets")
    return values


def top_saif(module, values):
    """SAIF lines of the top's ports and of its own cells' pins, each pin with the value of its net."""
    def line(name, net, length):
        high, toggles = values[net] if net in values else (length if net == "1'b1" else 0, 0)
        return f"({name} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"

    def lines(length):
        yield "(NET\n"
        for name in module.port_order:
            bits = module.port_bits(name)
            for bit in bits:
                yield line(bit.replace("[", "\\[").replace("]", "\\]") if len(bits) > 1 else bit, bit, length)
        yield ")\n"
        for cell, name, pins in module.instances:
            if cell == "camera_partition" or not pins:
                continue
            yield f"(INSTANCE {escape_instance(identifier(name))}\n(NET\n"
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}\\[{len(bits) - 1 - position}\\]"
                    yield line(label, bit, length)
            yield ")\n)\n"
    return lines


def identifier(name):
    return name[1:] if name.startswith("\\") else name


WINDOW_LINE = re.compile(r"^ACTIVITY (start|end) at (\d+) ps(.*)$", re.M)


def window(text):
    """The window's start and, where the window module closes it, its end: each a time in ps and the
    rest of the line that the module printed."""
    for line in text.splitlines():
        if line.startswith(("BENCH FAIL", "ERROR")):
            raise CheckError(f"the bench failed: {line.strip()}")
    found = {kind: (int(time), rest.strip(" ,")) for kind, time, rest in WINDOW_LINE.findall(text)}
    if "start" not in found:
        raise CheckError("the simulation ended before the activity window opened")
    return found


SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "2\.0"\)|DIRECTION "backward"\)|PROGRAM_NAME "Verilator"\)|DIVIDER / \))$')
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def escape_instance(name):
    """Instance names as OpenROAD keeps them: brackets that are part of a name are escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def cut(raw, target, bench, start_ps, end_ps=None, clock=("core_clk",), top_lines=None, children=None):
    """Writes the design's part of Verilator's SAIF as a window from start_ps on. Verilator counts
    toggles only from $dumpvars on, but gives DURATION and T0 from time zero, so both are set again
    here. clock is the path of a net below the dut that must run at the core clock in the window, and
    top_lines(length), where given, yields the top's own nets and cells, and children then names the
    instances below the dut that are taken from the file. Returns the window's length in ps and the nets
    and instances written."""
    raw = Path(raw)
    if not raw.exists():
        raise CheckError(f"the simulation wrote no activity file ({raw})")
    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    temporary = target.with_suffix(target.suffix + ".tmp")
    held = target.with_suffix(target.suffix + ".last")
    try:
        with open(raw) as source, open(temporary, "w") as main, open(held, "w+") as last:
            length, nets, instances, seen = rewrite(raw.name, source, main, last, [bench, "dut"], start_ps, end_ps,
                                                    clock, top_lines, children)
        cycles = length / CORE_PERIOD_PS
        if abs(seen[1] - 2 * cycles) > 2 or abs(seen[0] - length / 2) > CORE_PERIOD_PS:
            raise CheckError(f"{'/'.join(clock)} toggles {seen[1]} times and is high {seen[0]} ps in a window of "
                             f"{cycles:g} cycles")
    except BaseException:
        temporary.unlink(missing_ok=True)
        raise
    finally:
        held.unlink(missing_ok=True)
    temporary.replace(target)
    return length, nets, instances


def rewrite(name, source, main, last, wanted, start_ps, end_ps, clock, top_lines, children):
    path = []
    inside = 0
    skipped = 0
    timescale = None
    length = None
    pending = None
    nets = instances = 0
    seen = None
    out = main
    for number, line in enumerate(source, 1):
        text = line.strip()
        if not text or text.startswith("//") or SAIF_HEADER.match(text):
            continue
        if text.startswith("(TIMESCALE "):
            timescale = text[len("(TIMESCALE "):-1]
            continue
        if text.startswith("(DURATION "):
            duration = int(text[len("(DURATION "):-1])
            if end_ps is not None and duration != end_ps:
                raise CheckError(f"{name} ends at {duration} ps, but the window ends at {end_ps} ps")
            length = duration - start_ps
            if length <= 0:
                raise CheckError(f"the activity window is empty ({start_ps} to {duration} ps)")
            continue

        # The top's own nets and cells come from top_lines where it is given, so only the named children
        # are taken from the file
        if skipped:
            if text.startswith("(INSTANCE ") or text == "(NET":
                path.append(text)
            elif text == ")":
                path.pop()
                skipped = skipped if len(path) >= skipped else 0
            elif SAIF_NET.match(text) is None:
                raise CheckError(f"{name} line {number} is not a SAIF line that this script reads: {text[:80]}")
            continue

        if text.startswith("(INSTANCE "):
            path.append(text[len("(INSTANCE "):])
            if inside and children is not None and len(path) == inside + 1 and path[-1] not in children:
                skipped = len(path)
                continue
            if path == wanted:
                if timescale != "1ps" or length is None:
                    raise CheckError(f"{name} gives TIMESCALE {timescale} and a window of {length} ps before "
                                     "its instances, where 1ps and a DURATION are needed")
                inside = len(path)
                main.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "Verilator")\n')
                main.write(f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {length})\n")
                main.write(f"(INSTANCE {DESIGN_SCOPE[0]}\n(INSTANCE {DESIGN_SCOPE[1]}\n")
                if top_lines:
                    for text in top_lines(length):
                        main.write(text)
                        nets += " (T0 " in text
                        instances += text.startswith("(INSTANCE ")
            elif inside:
                # OpenSTA's SAIF reader never leaves the scope that it matched, and gives the activity
                # of every later instance to a partition cell of the same name. The partition that the
                # IR check reads is therefore written last.
                if len(path) == inside + 1 and path[-1] == PARTITION_INSTANCE:
                    out = last
                # Cells without pins (taps, fillers) give empty instances, which are left out
                if pending:
                    out.write(pending)
                pending = f"(INSTANCE {escape_instance(path[-1])}\n"
                instances += 1
            continue

        if text == "(NET":
            path.append(None)
            if inside and children is not None and len(path) == inside + 1:
                skipped = len(path)
                continue
            if inside:
                if pending:
                    out.write(pending)
                    pending = None
                out.write("(NET\n")
            continue

        if text == ")":
            if not path:
                continue
            closed = path.pop()
            if inside and len(path) >= inside:
                if pending and closed is not None:
                    pending = None
                    instances -= 1
                else:
                    out.write(")\n")
                if len(path) == inside and closed == PARTITION_INSTANCE:
                    out = main
            elif inside:
                last.seek(0)
                shutil.copyfileobj(last, main)
                main.write(")\n)\n)\n")
                inside = 0
            continue

        match = SAIF_NET.match(text)
        if match is None:
            raise CheckError(f"{name} line {number} is not a SAIF line that this script reads: {text[:80]}")
        if inside:
            net, _, high, toggles = match.groups()
            high = int(high)
            if high > length:
                raise CheckError(f"net {net} is high for {high} ps of a {length} ps window")
            out.write(f"({net} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            nets += 1
            if path[inside:-1] == list(clock[:-1]) and net == clock[-1]:
                seen = (high, int(toggles))

    if path:
        raise CheckError(f"{name} ends inside instance {'/'.join(part for part in path if part)}")
    if not nets:
        raise CheckError(f"{name} has no nets under {'/'.join(wanted)}")
    if seen is None:
        raise CheckError(f"{name} has no net {'/'.join(wanted + list(clock))}")
    return length, nets, instances, seen
