"""Flat netlists, cell models of every threshold flavour and the wrapper around a level, for gate-level simulation."""

import fnmatch
import re
import shlex
import subprocess
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

FLAVOURS = ("L", "SL")


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = [(direction, port, int(high) - int(low) + 1 if high else None)
                      for direction, high, low, port in PORT.findall(text)]
        self.instances = [(master, instance) for master, instance, _ in INSTANCE.findall(text)
                          if master not in KEYWORDS]

    def width(self, port):
        for _, name, width in self.ports:
            if name == port:
                return width or 1
        return 0


def add_netlist_arguments(parser):
    parser.add_argument("--netlists", nargs="+", required=True, help="the level's netlist, and its partitions' at the top")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} to fill in")


def inputs_present(options, check):
    """Print the inputs, or each missing one and the check's failure."""
    print(f"level {options.level}")
    missing = [path for path in options.netlists + options.cell_models + options.macro_models if not Path(path).is_file()]
    for path in missing:
        print(f"FAIL  input: no file {path}")
    if missing:
        print(f"{options.level} {check}: FAIL (inputs missing)")
        return False
    for path in options.netlists:
        print(f"  netlist {path}")
    return True


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


def name_matches(path, patterns):
    """Whether a cell matches a list of patterns: a word matches the instance's own name, and a word that
    starts with ! takes out again the cells whose hierarchical path (a/b/name) it matches, such as the
    spare flops that a fix at the top has put on a chain."""
    name = re.split(r"[./]", path)[-1]
    found = False
    for word in (patterns or "").split():
        if word.startswith("!"):
            if fnmatch.fnmatchcase(path, word[1:]):
                return False
        elif fnmatch.fnmatchcase(name, word):
            found = True
    return found


def count_cells(modules, top, pattern, skip=None, prefix=""):
    """Cells of a master pattern under a module, through every level of hierarchy that the netlists define,
    less those that skip matches (name_matches)."""
    total = 0
    for master, instance in modules[top].instances:
        path = prefix + instance.lstrip("\\")
        if master in modules:
            total += count_cells(modules, master, pattern, skip, path + "/")
        elif fnmatch.fnmatch(master, pattern) and not name_matches(path, skip):
            total += 1
    return total


def cell_models(model_paths, out_dir):
    """The kit's models of every flavour: the RVT files as they are, and copies renamed to the other suffixes.

    The kit ships RVT models only, and every flavour of a cell has the same function.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for path in model_paths:
        files.append(str(Path(path).resolve()))
        text = Path(path).read_text()
        for flavour in FLAVOURS:
            copy = out_dir / f"{Path(path).stem}_{flavour}.v"
            copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
            files.append(str(copy.resolve()))
    return files


def wrapper(module, ports, tied_high=(), extra=""):
    """Module design_under_test around the level: ports lists (direction, name, width) that it passes through,
    every other input is held at 0 (or 1 for tied_high), and every other output is a named wire."""
    passed = {name for _, name, _ in ports}
    header = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width and width > 1 else ""
        header.append(f"  {direction} logic {vector}{name}")
    lines = ["module design_under_test (", ",\n".join(header), ");", ""]
    connections = []
    for direction, name, width in module.ports:
        vector = f"[{width - 1}:0] " if width else ""
        if name in passed:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            bit = "1'b1" if name in tied_high else "1'b0"
            connections.append(f"    .{name}({{{width}{{{bit}}}}})" if width else f"    .{name}({bit})")
        else:
            lines.append(f"  wire {vector}{name};")
            connections.append(f"    .{name}({name})")
    lines += [f"  {module.name} level (", ",\n".join(connections), "  );", extra, "endmodule", ""]
    return "\n".join(lines)


def simulate(template, top, files, work, log_name):
    """Run the simulator command (with {top} and {files} to fill in) and return its exit code and output."""
    work = Path(work)
    file_list = (work / f"{log_name}.f").resolve()
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    command = template.format(top=top, files=file_list)
    try:
        result = subprocess.run(shlex.split(command), cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        return 127, f"cannot run the simulator: {error}"
    (work / f"{log_name}.log").write_text(result.stdout)
    return result.returncode, result.stdout
