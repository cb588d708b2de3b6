import fnmatch
import pathlib
import re
import subprocess

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def bare(name):
    return name.strip().lstrip("\\")


def modules(text):
    found = {}
    for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M):
        end = text.index("endmodule", match.end())
        found[match.group(1)] = (match.start(), end + len("endmodule"))
    return found


def module_text(text, name):
    start, end = modules(text)[name]
    return text[start:end]


def ports(module):
    found = []
    for direction, msb, lsb, names in PORT.findall(module):
        for name in names.split(","):
            width = None if msb == "" else (int(msb), int(lsb))
            found.append((direction, name.strip(), width))
    return found


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def instances(module, offset=0):
    for match in INSTANCE.finditer(module):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        end = module.index(";", match.end())
        pins = {pin: net for pin, net in PIN.findall(module[match.end():end])}
        yield cell, bare(match.group(2)), offset + match.start(), offset + end, pins


def aliases(module):
    return {bare(left): bare(right) for left, right in ASSIGN.findall(module)}


def directions(texts):
    # pin directions of every module in the cell models and the netlists
    found = {}
    for text in texts:
        for name, (start, end) in modules(text).items():
            found[name] = {pin: direction for direction, pin, _ in ports(text[start:end])}
    return found


def reconnect(text, start, end, pin, net):
    body = text[start:end]
    changed, count = re.subn(r"\.%s\s*\(\s*(?:\\\S+\s|[^()]*?)\s*\)" % pin, lambda _: f".{pin}({net})", body, count=1)
    if count != 1:
        raise ValueError(f"pin {pin} not found")
    return text[:start] + changed + text[end:]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def verilog_of(path, work):
    # a layout database is written out as Verilog by openroad
    path = pathlib.Path(path)
    if path.suffix != ".odb":
        return path
    target = pathlib.Path(work) / (path.parent.name + "_" + path.stem + ".v")
    script = pathlib.Path(work) / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {target.resolve()}\n")
    log = pathlib.Path(work) / "write_netlist.log"
    with open(log, "a") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not target.is_file():
        raise RuntimeError(f"openroad could not write {target}, see {log}")
    return target


def cell_models(kit, work):
    # the kit models only the RVT cells, so each model is repeated under the LVT and SLVT names
    target = pathlib.Path(work) / "cells.v"
    sources = sorted(pathlib.Path(kit).glob("asap7sc7p5t_*.v")) + [pathlib.Path(kit) / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing or len(sources) < 2:
        raise RuntimeError(f"cell models missing in {kit}")
    texts = [source.read_text() for source in sources]
    with open(target, "w") as output:
        for vt in ("R", "L", "SL"):
            for text in texts:
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
    return target
