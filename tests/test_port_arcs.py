#!/usr/bin/env python3
"""Cases of scripts/port_arcs.py on a small hand-written Liberty view: the margins with
ideal clocks, the margins with a mean arrival, and the failures on an arrival that names
no view and on a view without a port group."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "port_arcs.py")

TEMPLATES = """
  lu_table_template(c2) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition;
    index_1("10, 20"); index_2("10, 20"); }
  lu_table_template(d2) { variable_1 : input_net_transition; variable_2 : total_output_net_capacitance;
    index_1("10, 20"); index_2("2, 6"); }
"""


def input_pin(name, setup, hold):
    return f"""
    pin("{name}") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(c2) {{ values("{setup - 5}, {setup}", "{setup - 8}, {setup - 2}"); }}
        fall_constraint(c2) {{ values("{setup - 9}, {setup - 4}", "{setup - 8}, {setup - 3}"); }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(c2) {{ values("{hold}, {hold - 1}", "{hold - 2}, {hold - 3}"); }}
        fall_constraint(c2) {{ values("{hold - 4}, {hold - 5}", "{hold - 6}, {hold - 7}"); }}
      }}
    }}
"""


def output_pin(name, at2, at6):
    return f"""
    pin("{name}") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(d2) {{ values("{at2}, {at6}", "{at2 - 1}, {at6 - 1}"); }}
        cell_fall(d2) {{ values("{at2 - 2}, {at6 - 2}", "{at2 - 3}, {at6 - 3}"); }}
      }}
    }}
"""


def view(groups=("st", "rd_req", "st_out", "rd_out")):
    pins = ""
    if "st" in groups:
        pins += input_pin("st_data[0]", 40.0, 300.0) + input_pin("st_valid", 30.0, 290.0)
    if "rd_req" in groups:
        pins += input_pin("rd_req_addr[3]", 100.0, 280.0)
    if "st_out" in groups:
        pins += output_pin("st_ready", 800.0, 900.0)
    if "rd_out" in groups:
        pins += output_pin("rd_rsp_data[7]", 700.0, 820.0)
    return f"library(test) {{{TEMPLATES}\n  cell(test) {{\n{pins}\n  }}\n}}\n"


def run(*args):
    done = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def margins(text):
    found = {}
    for line in text.splitlines()[1:]:
        cells = line.split()
        found[" ".join(cells[1:3])] = cells[-1]
    return found


def main():
    budgets = ["--period", "1111", "--budget", "st inputs=450", "--budget", "st outputs=450",
               "--budget", "rd_req inputs=400", "--budget", "rd outputs=500"]
    faults = []
    with tempfile.TemporaryDirectory() as folder:
        full = os.path.join(folder, "full.lib")
        short = os.path.join(folder, "short.lib")
        with open(full, "w") as file:
            file.write(view())
        with open(short, "w") as file:
            file.write(view(groups=("st", "rd_req", "st_out")))

        # Ideal clocks: an input's margin is 1111 - budget - worst setup, an output's
        # 1111 - budget - worst delay at 4 fF (the mean of the 2 and 6 fF columns).
        code, text = run(f"A={full}", *budgets)
        want = {"st inputs": "+621.0", "st outputs": "-189.0", "rd_req inputs": "+611.0",
                "rd outputs": "-149.0"}
        if code != 0 or margins(text) != want:
            faults.append(f"ideal margins: exit {code}, {margins(text)} where {want}\n{text}")

        # A mean arrival of 500 ps: inputs lose it, outputs gain it.
        code, text = run(f"A={full}", *budgets, "--arrival", "A=500")
        want = {"st inputs": "+121.0", "st outputs": "+311.0", "rd_req inputs": "+111.0",
                "rd outputs": "+351.0"}
        if code != 0 or margins(text) != want:
            faults.append(f"margins with an arrival: exit {code}, {margins(text)} where {want}\n{text}")

        code, text = run(f"A={full}", *budgets, "--arrival", "B=500")
        if code != 1 or "--arrival names no view: B" not in text:
            faults.append(f"an arrival naming no view: exit {code}\n{text}")

        code, text = run(f"A={short}", *budgets)
        if code != 1 or "no port of group rd outputs" not in text:
            faults.append(f"a view without read outputs: exit {code}\n{text}")

    for fault in faults:
        print(f"test_port_arcs: FAIL, {fault}")
    if not faults:
        print("test_port_arcs: 4 of 4 cases passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
