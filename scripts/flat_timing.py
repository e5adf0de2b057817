#!/usr/bin/env python3
"""Flat timing of vpu_top and its quads, setup at ss_100C_1v60 and hold at ff_n40C_1v95."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
QUADS = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]
STAGES = ["3_place", "4_cts", "5_route", "6_final"]

WRITE_LEVEL = """\
foreach lib $::env(LEVEL_LIBS) { read_liberty $lib }
read_db $::env(LEVEL_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $::env(LEVEL_OUT)/parasitics/ss_100C_1v60.spef
write_verilog $::env(LEVEL_OUT)/layout/final.v
"""


def latest_stage(results):
    found = [results / f"{stage}.odb" for stage in STAGES if (results / f"{stage}.odb").exists()]
    if not found:
        sys.exit(f"flat_timing: no placed database in {results}")
    return found[-1]


# Placed stand-in
# One placement estimate serves both corners, so its figures are estimates.
def write_placed(root, quad_database, top_database):
    root.mkdir(parents=True, exist_ok=True)
    script = root / "write_level.tcl"
    script.write_text(WRITE_LEVEL)
    quad_results = PROJECT / "build/vpu_quad/results"
    levels = {
        "vpu_quad": (quad_database or latest_stage(quad_results), []),
        "vpu_top": (top_database or latest_stage(PROJECT / "build/vpu_top/results"), [quad_results / "vpu_quad_slow.lib"]),
    }
    for level, (database, extra_libs) in levels.items():
        out = root / level
        (out / "layout").mkdir(parents=True, exist_ok=True)
        (out / "parasitics").mkdir(parents=True, exist_ok=True)
        libs = [CELL_LIBS / "sky130_fd_sc_hd__ss_100C_1v60.lib", SRAM_LIB, *extra_libs]
        print(f"flat_timing: {level} from {database}")
        environment = dict(os.environ, LEVEL_LIBS=" ".join(map(str, libs)), LEVEL_DB=str(database),
                           LEVEL_OUT=str(out), FLOW_HOME=str(FLOW_HOME))
        with open(out / "write.log", "w") as log:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                                    env=as_environment(environment), stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"flat_timing: writing {level} failed, see {out / 'write.log'}")
        shutil.copy(out / "parasitics/ss_100C_1v60.spef", out / "parasitics/ff_n40C_1v95.spef")


def as_environment(environment):
    return {key: str(value) for key, value in environment.items()}


# SPEF reading
class Spef:
    def __init__(self, path):
        self.header = []
        self.nets = {}
        self.port_nets = {}
        names = {}
        block = None
        section = "header"
        with open(path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*NAME_MAP":
                    section = "names"
                    continue
                if words[0] == "*PORTS":
                    section = "ports"
                    continue
                if words[0] == "*D_NET":
                    section = "nets"
                    block = {"name": self.expand(words[1], names), "cap": float(words[2]), "conn": [], "cap_lines": [], "res_lines": []}
                    part = None
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names":
                    names[words[0]] = words[1]
                elif section == "nets" and block is not None:
                    if words[0] in ("*CONN", "*CAP", "*RES"):
                        part = words[0]
                    elif words[0] == "*END":
                        self.nets[block["name"]] = block
                        for entry in block["conn"]:
                            if entry[0] == "*P":
                                self.port_nets[entry[1].replace("\\", "")] = block
                        block = None
                    elif part == "*CONN":
                        block["conn"].append([words[0], self.expand(words[1], names), *words[2:]])
                    elif part == "*CAP":
                        block["cap_lines"].append([self.expand(word, names) for word in words[1:]])
                    elif part == "*RES":
                        block["res_lines"].append([self.expand(word, names) for word in words[1:]])
        self.units = {words[0]: " ".join(words[1:]) for words in map(str.split, self.header)
                      if words and words[0] in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER")}

    @staticmethod
    def expand(token, names):
        if not names or not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        return names.get(head, head) + colon + tail


# Boundary nets
# OpenSTA keeps one parasitic network for each flat net, so a net that crosses
# into a quad would get either the top's part or the quad's part, whichever SPEF
# came last. Each such net is joined here into one network and read after both.
def in_top_divider(node, quad, top_divider="/"):
    # A quad name in the top's divider: a literal top divider is escaped, and
    # the quad's own divider becomes the top's.
    divider = quad.units.get("*DIVIDER", "/")
    if divider == top_divider:
        return node
    name, colon, pin = node.partition(":")
    name = name.replace(top_divider, "\\" + top_divider).replace(divider, top_divider)
    return name + colon + pin


def write_boundary(top_spef, quad_spefs, out):
    top = Spef(top_spef)
    quads = {}
    for instance, path in quad_spefs.items():
        quads.setdefault(path, Spef(path))
        # The hierarchy divider may differ: sign-off writes the quad's with '|',
        # since its cell names hold '/', and the top's with '/'. Quad names are
        # translated into the top's divider below; units must agree.
        quad_units = {key: value for key, value in quads[path].units.items() if key != "*DIVIDER"}
        top_units = {key: value for key, value in top.units.items() if key != "*DIVIDER"}
        if quad_units != top_units:
            sys.exit(f"flat_timing: {path} and {top_spef} differ in units or delimiters")
    top_divider = top.units.get("*DIVIDER", "/")
    joined = 0
    skipped = []
    with open(out, "w") as spef:
        spef.writelines(top.header)
        for net in top.nets.values():
            crossings = [entry for entry in net["conn"] if entry[0] == "*I" and entry[1].split(":")[0] in quad_spefs]
            if not crossings:
                continue
            renamed = {}
            numbers = [node.rsplit(":", 1)[1] for line in net["cap_lines"] + net["res_lines"]
                       for node in line[:-1] if node.startswith(net["name"] + ":")]
            next_node = 1 + max([int(number) for number in numbers if number.isdigit()] + [0])

            def internal_node(key):
                nonlocal next_node
                if key not in renamed:
                    renamed[key] = f"{net['name']}:{next_node}"
                    next_node += 1
                return renamed[key]

            conn = [entry for entry in net["conn"] if entry not in crossings]
            caps = [line[:] for line in net["cap_lines"]]
            resistors = [line[:] for line in net["res_lines"]]
            total = net["cap"]
            for entry in crossings:
                instance, port = entry[1].split(":", 1)
                inner = quads[quad_spefs[instance]].port_nets.get(port.replace("\\", ""))
                other_ports = [item for item in (inner or {}).get("conn", []) if item[0] == "*P"][1:]
                if inner is None or other_ports:
                    skipped.append(entry[1])
                    conn.append(entry)
                    continue

                # The pin becomes an inner node that both parts share.
                pin_node = internal_node(entry[1])

                inner_port = next(item[1] for item in inner["conn"] if item[0] == "*P")

                def outer(node, instance=instance, inner_port=inner_port, inner=inner, pin_node=pin_node):
                    if node == inner_port:
                        return pin_node
                    if node.startswith(inner["name"] + ":"):
                        return internal_node((instance, node))
                    return f"{instance}{top_divider}{in_top_divider(node, quads[quad_spefs[instance]], top_divider)}"

                caps = [[pin_node if node == entry[1] else node for node in line[:-1]] + line[-1:] for line in caps]
                resistors = [[pin_node if node == entry[1] else node for node in line[:-1]] + line[-1:] for line in resistors]
                for item in inner["conn"]:
                    if item[0] == "*I":
                        conn.append(["*I", outer(item[1]), *item[2:]])
                for line in inner["cap_lines"]:
                    caps.append([outer(line[0]), line[-1]])
                for line in inner["res_lines"]:
                    resistors.append([outer(line[0]), outer(line[1]), line[-1]])
                total += inner["cap"]
            joined += 1

            spef.write(f"\n*D_NET {net['name']} {total:.6g}\n*CONN\n")
            spef.writelines(" ".join(entry) + "\n" for entry in conn)
            spef.write("*CAP\n")
            spef.writelines(f"{index} {' '.join(line)}\n" for index, line in enumerate(caps, 1))
            spef.write("*RES\n")
            spef.writelines(f"{index} {' '.join(line)}\n" for index, line in enumerate(resistors, 1))
            spef.write("*END\n")
    return joined, skipped


# One sta session per corner
def run_corner(root, work, corner, quad_spefs_override, extra_environment):
    name = CORNERS[corner]
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / f"flat_timing_{corner}.log"
    top_spef = root / "vpu_top/parasitics" / f"{name}.spef"
    quad_spef = root / "vpu_quad/parasitics" / f"{name}.spef"
    netlists = [root / "vpu_top/layout/final.v", root / "vpu_quad/layout/final.v"]
    for path in [*netlists, top_spef, quad_spef]:
        if not path.exists():
            line = f"flat_timing: FAIL {corner}, {path} is missing"
            log_path.write_text(line + "\n")
            return 1, [line]

    quad_spefs = {instance: str(quad_spef) for instance in QUADS}
    quad_spefs.update(quad_spefs_override)
    boundary = work / f"boundary_{corner}.spef"
    joined, skipped = write_boundary(top_spef, quad_spefs, boundary)
    notes = [f"flat_timing: {joined} nets joined across the quad boundaries"]
    if skipped:
        notes.append(f"flat_timing: {len(skipped)} boundary pins left to the top's SPEF alone, for example {skipped[:3]}")

    environment = dict(os.environ, FLAT_CORNER=corner,
                       FLAT_LIBS=f"{CELL_LIBS / f'sky130_fd_sc_hd__{name}.lib'} {SRAM_LIB}",
                       FLAT_TOP_NETLIST=netlists[0], FLAT_QUAD_NETLIST=netlists[1],
                       FLAT_TOP_SPEF=top_spef, FLAT_BOUNDARY_SPEF=boundary,
                       FLAT_QUAD_SPEFS=" ".join(quad_spefs[instance] for instance in QUADS),
                       FLAT_SDC=PROJECT / "constraints/vpu_top.sdc", **extra_environment)
    with open(log_path, "w") as log:
        log.writelines(note + "\n" for note in notes)
        log.flush()
        result = subprocess.run(["sta", "-no_init", "-exit", str(PROJECT / "scripts/flat_timing.tcl")],
                                cwd=PROJECT, env=as_environment(environment), stdout=log, stderr=subprocess.STDOUT)
    lines = [line.rstrip() for line in open(log_path) if line.startswith("flat_timing:")]
    if not any(re.match(r"flat_timing: (PASS|FAIL) " + corner, line) for line in lines):
        lines.append(f"flat_timing: FAIL {corner}, sta ended with status {result.returncode} and no verdict, see {log_path}")
        return 1, lines
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    placed = commands.add_parser("placed", help="write netlists and estimated SPEF from the placed databases")
    placed.add_argument("root", type=Path)
    placed.add_argument("--quad-db", type=Path)
    placed.add_argument("--top-db", type=Path)
    run = commands.add_parser("run", help="time the flat design, one sta session per corner")
    run.add_argument("root", type=Path, nargs="?", default=PROJECT / "build/signoff")
    run.add_argument("--work", type=Path, default=PROJECT / "build/ownchecks/flat/run", help="logs and the boundary SPEF")
    run.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    run.add_argument("--quad-spef", action="append", default=[], metavar="INSTANCE=SPEF")
    run.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="environment for the Tcl script")
    arguments = parser.parse_args()

    if arguments.command == "placed":
        write_placed(arguments.root.resolve(), arguments.quad_db, arguments.top_db)
        return 0

    root = arguments.root.resolve()
    overrides = dict(item.split("=", 1) for item in arguments.quad_spef)
    settings = dict(item.split("=", 1) for item in arguments.set)
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda corner: run_corner(root, arguments.work.resolve(), corner, overrides, settings),
                                arguments.corners))
    for _, lines in results:
        print("\n".join(lines))
    return 1 if any(status != 0 for status, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
