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
from sign-off run full on the rebuilt, routed block after Vt recovery
(runs/2026-12-25-signoff.rst).

| Target | Limit | Measured |
|---|---|---|
| Throughput | 320 cycles per codeword | 320 (bench run workload) |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +43 ps, every mode |
| Hold at SS and FF, 8 ps | slack at least 0 | +14 ps, every mode |
| Cells | about 52,000 (ceiling 104,000) | 76,164 synthesized, 75,432 placed |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 229.01 x 114.48 um |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.8%, RVT 94.6% (tests/vt_mix.py) |
| TT leakage of the cells | recorded | 0.277 mW before, 0.020 mW after recovery |
| Static IR drop | 2% per rail | 1.64% |
| Power, sustained workload | | 47.8 mW |
| Routing, DRC, LVS | no marker | 0, 0, pass |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 |

## Status

The block is **not signed off**: run full says SIGNOFF OPEN, with every check
passing but `rtl`, which stands in signoff/pending. Figures come from the
commit that adds this line and run full.

Closed:
- Specification, interface and design review (doc/), the reference model
  (model/) and its tests.
- The whole RTL at full size, its unit tests and the top-level bench, with
  100% coverage and the mutant bars met.
- Constraints by mode, the flow to GDS with the banks on the register tree,
  Vt recovery by ECO, and the project's own floorplan, scan-shift, four-state,
  Vt mix, clock and reserved-track checks, all passing on the final database.

Open:
- `rtl`: in run full, 640 register next states and three list-bank address
  pins were reported different from the RTL. Synthesis took unpacked register
  arrays for memories and named their bits by a widened word, so registers
  paired with the wrong RTL bits; equiv and gatesim passed. The arrays are now
  packed (design review, C7) and the block is being rebuilt; the figures above
  are still those of run full.

RTL freeze is declared with the commit that adds this line: later RTL changes
need a reason from a report, a review or a failing test. The outline is fixed
at core 231.336 x 114.480 um, die 235.656 x 118.800 um, 46.0% starting
utilization (specification, section 10.1).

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
