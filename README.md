# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx routed, sign-off run base1](runs/fec_rx_routed.png)

The targets of the requirements and the measured results are listed below,
from sign-off run vt1 on the routed block after Vt recovery unless the run
column says otherwise (runs/2026-12-25-signoff.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 320 cycles per codeword | 320 | bench run workload |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 | every decoding bench run |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +41 ps | vt1, every mode |
| Hold at SS and FF, 8 ps | slack at least 0 | +14 ps | vt1, every mode |
| Cells | about 52,000 (ceiling 104,000) | 76,164 synthesized, 75,427 placed | vt1 |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 229.01 x 114.48 um | vt1 |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 95.0% | tests/vt_mix.py on vt1's database |
| TT leakage of the cells | recorded | 0.277 mW before, 0.018 mW after recovery | tests/vt_mix.py |
| Static IR drop | 2% per rail | 1.64% (11.5 mV) | vt1 |
| Power, sustained workload | | 47.8 mW, 30.9 mW of it in the banks | vt1 |
| Port-register skew, clk | 5% of the period | 15 ps | vt1 |
| Routing and DRC | no marker | 31,865 router and 22,916 deck markers after the Vt ECO; none before it | vt1, base1 |
| Coverage | 90% of lines and branches | 100% and 100% | vt1 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | vt1 |

## Status

The block is **not signed off**: run vt1 says SIGNOFF FAIL, and every failing
item stands in signoff/pending with its cause. Figures come from commit
dca8692 and the runs in runs/.

Closed:
- Specification, interface and design review (doc/), the reference model
  (model/) and its tests.
- The whole RTL at full size, its unit tests (tests/unit/) and the top-level
  bench (tb/), passing `signoff run --only lock,design,bench,coverage,mutants`
  with 100% line and branch coverage.
- Constraints by mode, the flow through routing and GDS, the clock tree with
  the banks on the register tree, Vt recovery by ECO, the floorplan check, the
  scan-shift simulation, the four-state reset check, and the scripts for the
  Vt mix, port-register skew and the reserved M7 tracks.

Open (signoff/pending):
- `rtl`: 640 register next states and three list-bank address pins are
  reported different from the RTL; synthesis merged or renamed 576 registers.
  Gate simulation and netlist equivalence pass; the cause is not found yet.
- `crossings` and `electrical:port_buffers`: scan stitching faults, fixed in
  flow/scan_stitch.tcl; the rebuilt placement passes the scan-shift
  simulation, but the rebuild has not reached sign-off.
- `routing`, `drc`, `lvs`, `electrical:slew`: caused by the Vt ECO (lost
  router patches, slower edges), fixed in flow/eco_vt.tcl. A check run of the
  fixed ECO passed routing and slew, but no GDS or whole sign-off run of it
  exists yet.
- RTL freeze is not declared, and the outline is not yet fixed in the flow.

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which only judges), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and Python 3 with pytest.

    make ci            # the test command: model, unit tests, function checks, flow through placement, early sign-off, floorplan check
    make model-test    # reference model tests
    make unit-test     # unit tests of the RTL groups
    make fourstate     # four-state reset check in Icarus
    make synth floorplan place
    make vt            # routed GDS after Vt recovery
    make signoff       # the whole flow, signoff, and the project's own layout, scan and four-state checks

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/fec_rx_build build`); every stage reruns when the content of
its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros |
| tb/ | top-level self-checking testbench |
| model/ | Python reference model and its tests |
| constraints/ | SDC of the modes func, shift and capture |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
| tests/ | unit tests, four-state check, floorplan check, CI steps |
