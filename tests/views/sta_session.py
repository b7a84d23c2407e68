# ============================================================================
# sta_session.py  OpenSTA sessions on the hand-off views
# ============================================================================

import os
import subprocess

CORNERS = ["slow", "typical", "fast"]
SPEF = {"slow": "fec_rx_slow.spef", "typical": "fec_rx_slow.spef", "fast": "fec_rx_fast.spef"}

LOAD_SCRIPT = r"""
suppress_msg 1212
set reader [open {LIST}]
foreach file [split [string trim [read $reader]] \n] {
    read_liberty $file
}
close $reader
read_verilog {NETLIST}
link_design fec_rx
read_spef {SPEF}
"""


def load_script(views, corner, netlist):
    """Tcl lines that read a corner's Liberty, a netlist and the corner's SPEF."""
    listing = os.path.join(views, "work", "liberty", f"{corner}.list")
    for path in (listing, os.path.join(views, netlist), os.path.join(views, SPEF[corner])):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    return (LOAD_SCRIPT.replace("{LIST}", listing)
            .replace("{NETLIST}", os.path.join(views, netlist))
            .replace("{SPEF}", os.path.join(views, SPEF[corner])))


def run_sta(script, log, threads=1, timeout=1800):
    """Runs sta on a script; returns its output lines. A crash or an error fails."""
    with open(log + ".tcl", "w") as handle:
        handle.write(script)
    result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", log + ".tcl"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors or "SESSION END" not in lines:
        raise RuntimeError(f"sta failed (exit {result.returncode}), see {log}: {(errors or lines[-3:])}")
    return lines
