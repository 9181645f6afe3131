#!/usr/bin/env python3
"""Functional models of the kit's cells for gate simulation, from the Liberty files that make exports."""

import os
import re
import subprocess
import sys
from pathlib import Path

# Liberty gives no function for the clock gates, so they get this model
CLOCK_GATE = """module {name}(CLK, ENA, GCLK, SE);
  input CLK, ENA, SE;
  output GCLK;
  reg open_enable;
  always_latch if (!CLK) open_enable = ENA | SE;
  assign GCLK = CLK & open_enable;
endmodule
"""

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def write_models(models, netlists, macro_models):
    """Write the models of every cell that the netlists use, and return the cells left without one."""
    libraries = [lib for lib in os.environ["TT_LIB_FILES"].split() if Path(lib).name.startswith("asap7sc7p5t")]
    commands = " ".join(f"read_liberty -overwrite -ignore_miss_func {lib};" for lib in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"))
    text = Path(models).read_text()
    gates = re.findall(r"^module (ICG\w+)\(.*?^endmodule\n", text, re.S | re.M)
    text = re.sub(r"^module ICG\w+\(.*?^endmodule\n", "", text, flags=re.S | re.M)
    text += "".join(CLOCK_GATE.format(name=name) for name in gates)

    # Taps, fillers and decaps, which have no signal pins, get empty modules
    defined = set(re.findall(r"^module (\w+)", text, re.M))
    for model in macro_models:
        defined |= set(re.findall(r"^module (\w+)", Path(model).read_text(), re.M))
    used = set()
    for netlist in netlists:
        netlist_text = Path(netlist).read_text()
        used |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist_text, re.M))
        defined |= set(re.findall(r"^module (\w+)", netlist_text, re.M))
    missing = sorted(used - defined - {"module"})
    for name in missing:
        if name.startswith(PHYSICAL):
            text += f"module {name}();\nendmodule\n"
    Path(models).write_text(text)
    return [name for name in missing if not name.startswith(PHYSICAL)]


if __name__ == "__main__":
    left = write_models(sys.argv[1], sys.argv[2:], sorted(str(p) for p in Path("models").glob("*.sv")))
    if left:
        print(f"no model for cells {left[:5]}")
        sys.exit(1)
