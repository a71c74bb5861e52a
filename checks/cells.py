import glob
import os
import re
import subprocess

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVOURS = ("RVT", "LVT", "SLVT")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

# The clock gates' Liberty describes them by a statetable, which read_liberty leaves out, so they get a
# latch model of their own.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class ModelError(Exception):
    pass


def liberty_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in VT_FLAVOURS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise ModelError(f"missing Liberty for {group} {flavour} in {platform}")
            files.append(found[-1])
    return files


def standard_cells(folder):
    """Functional models of the kit's cells, from their Liberty, written once into folder."""
    path = os.path.join(folder, "asap7_cells.v")
    if os.path.exists(path):
        return path
    os.makedirs(folder, exist_ok=True)
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {file}"
                      for file in liberty_files())
    partial = f"{path}.{os.getpid()}"
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {partial}"],
                            capture_output=True, text=True)
    if result.returncode:
        raise ModelError(f"yosys could not model the cells: {result.stderr.strip()[-400:]}")
    os.replace(partial, path)
    return path


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as file:
            names.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
    return names


def models_for(cells, library_folder, work_folder, macro_models):
    """Model files for every master among cells: the kit's cells, clock gates, physical cells and macros."""
    library = standard_cells(library_folder)
    for model in macro_models:
        if not os.path.exists(model):
            raise ModelError(f"missing macro model {model}")
    known = defined_modules([library, *macro_models])
    pins = {}
    for master, _, connections in cells:
        pins.setdefault(master, set()).update(name for name, bits in connections.items() if bits)
    extra = []
    for master in sorted(pins):
        if master in known:
            continue
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=master))
        elif PHYSICAL_ONLY.match(master) and not pins[master]:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise ModelError(f"no model for {master}")
    os.makedirs(work_folder, exist_ok=True)
    path = os.path.join(work_folder, "extra_cells.v")
    with open(path, "w") as file:
        file.write("\n".join(extra))
    return [library, path, *macro_models]
