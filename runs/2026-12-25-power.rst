=================================================
Run record: power of release 1.0 by unit, full5
=================================================

Reading
=======

The power of the release 1.0 layout (run full5, commit 9ac6c9e) was summed by
unit from sign-off's power check, which runs the bench's workload run
(``test=workload,seed=1``, 14,408 ns) at TT in the functional mode with 100%
of 250,848 pins annotated. ``flow/power_by_unit.py`` sums the per-instance
report (``power/instances.tsv``) by the units of the specification, each bank
on a row of its own, and takes the groups from the report's figures. Sign-off
adds the IR-analysis figures of the requirements (3 mW per 128x64 bank, 1 mW
per 64x21 bank) to what Liberty gives, so 14 mW of the total is fixed by the
bank count.

The table below was printed by
``flow/power_by_unit.py --instances build/signoff/full/power/instances.tsv
--report build/signoff/full/report.json --label "run full5"``.

::

    Power by unit, run full5, sign-off's workload run at TT (mW).
    
    =================================  ========  ========  ========  ========  ========
    Unit                                  Cells  Internal    Switch   Leakage     Total
    =================================  ========  ========  ========  ========  ========
    Slicer bank                            7239     1.732     1.097     0.003     2.832
    Symbol packer                          1600     0.393     0.444     0.000     0.837
    Erasure marker                         4287     0.783     0.109     0.002     0.894
    Erasure list buffer                     315     0.056     0.002     0.000     0.058
    Syndrome unit                          5784     1.800     0.847     0.001     2.648
    Key-equation solver                   30893     0.487     0.319     0.004     0.809
    Root counter                          10004     0.725     0.187     0.007     0.919
    Chien-Forney unit                      8281     1.292     0.692     0.001     1.985
    Output packer                           188     0.095     0.015     0.000     0.111
    Symbol buffer                          1445     0.295     0.147     0.000     0.442
    Ring node                              1870     0.291     0.007     0.000     0.299
    Decode control                          122     0.035     0.001     0.000     0.036
    Reset synchronizers                      12     0.003     0.000     0.000     0.003
    List bank 0                               1     2.691     0.000     0.129     2.820
    List bank 1                               1     2.691     0.000     0.129     2.820
    Symbol bank 0                             1     2.693     0.002     0.129     2.825
    Symbol bank 1                             1     2.693     0.003     0.129     2.825
    Symbol bank 2                             1     2.693     0.004     0.129     2.826
    Symbol bank 3                             1     2.693     0.001     0.129     2.823
    Clock tree buffers                     1106     2.551     1.998     0.005     4.553
    Repair and port buffers                3090     0.169     0.413     0.000     0.583
    Scan lockups and scan-out buffers        12     0.002     0.001     0.000     0.003
    Taps, end caps and fillers           110962     0.000     0.000     0.000     0.000
    Top-level glue logic                      3     0.000     0.000     0.000     0.000
    Fixed bank allowance (IR figures)                                            14.000
    Total                                187219                                  47.949
    =================================  ========  ========  ========  ========  ========
    
    Power by group, run full5 (mW).
    
    =============  ========
    Group          Power
    =============  ========
    Clock             4.555
    Sequential        5.797
    Combinational     6.659
    Macro            30.938
    Internal         26.862
    Switching         6.290
    Leakage           0.797
    Total            47.949
    =============  ========

Cause
=====

The six banks take 16.94 mW of the 33.95 mW that Liberty gives, 16.14 mW of
it at the clock pin. The kit's fakeram Liberty gives each bank's clock pin
1.345 pJ for a rising and for a falling edge, so a bank clocked on every cycle
takes 2.69 mW whatever it does. A symbol bank is accessed in 120 of every
1,280 cycles (60 writes and 60 reads per four codeword periods) and a list
bank in 16 of every 320, so about 15 mW of clock power serves idle cycles.
This confirms the estimate that led to this reading. The bank figures rest on
the typical-only fakeram views and are estimates.

The clock tree takes 4.55 mW. The root counter, which works in 23 of every
320 cycles, holds 467 registers that take 0.60 mW of sequential power and a
share of the tree. The slicer bank, packer, marker and syndrome unit work on
every valid cycle, and the output packer (0.11 mW), decode control (0.04 mW)
and ring node (0.30 mW, on the 100 MHz clock) are too small for a gate to pay
for itself.

Changes that follow
===================

- Each bank gets a clock gate enabled by its chip enable (specification,
  sections 7 and 8), expected to save about 15 mW at the banks' clock pins.
- The root counter's coefficient, lane and group registers get a clock gate
  open from start to the last count and in reset, expected to save about
  0.5 mW and a share of the tree.
- RTL freeze stays declared. These two changes are the only RTL changes of
  release 1.1, and their reason is this record.

What was not done
=================

The power was not split by clock domain, and the clock tree's 4.55 mW was not
divided between the units whose registers it clocks.
