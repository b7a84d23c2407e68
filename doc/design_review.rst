====================
fec_rx design review
====================

1 Scope and method
==================

The architecture plan was reviewed against the requirements before design work began,
independently of its authors and with only the requirements and the plan at hand. Concrete
cases were worked through the plan step by step, its area, pin, timing, clock and power budgets
were recomputed, and only faults that a case could show were reported. No flow or simulation was
run for the review. A second reading of the plan gave five further cases (S1 to S5), also
without running anything. The later changes C1 to C7 were made while the specification was
written or the first layout was signed off; each row names the test or run that covers it.
After the first sign-off, C1 to C7 and the fixes of S1 to S5 were read once more against the
requirements, the specification, the interface and the RTL. That reading found the two faults
L1 and L2 in the counter read path, and nothing else.

The clock gates of release 1.1 (one per bank and one for the root counter's data path) change
the clocking, so their plan (gates, enables, behaviour in reset, shift and capture, and place in
the tree) was reviewed in the same way, with the requirements and the plan only, while the RTL
was written. The review found no fault in the gating logic or its sequencing. Its findings,
G1 to G7, concern the tree, the scan order, the checks and the power accounting.

The spare cells of release 1.2 and the metal-only change of release 1.3 were planned in the
specification (section 12) before any run, and the plan was reviewed in the same way, with the
requirements and the plan only. The review worked through the patch's timing reach from the
nearest spares, the spare flip-flop's clock and reset, the Vt mix with spares counted and the
change's route beside the reserved M7 tracks. Its figures come from the kit's slow-corner
Liberty tables and wire parasitics. Its findings are P1 to P11, and the plan was corrected
before the first run.

Severity is high where a wrong codeword, flag or register value reaches the ports unnoticed,
medium where traffic is lost or a path cannot close, and low where only a statement is needed.

2 Findings
==========

The findings are listed below with their fixes, which are part of the fec_rx specification and
the fec_rx interface, and with the bench runs, model tests and flow runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. No erasures and 18 errors. The length test passes (L = 17), and the Chien search
       finds too few roots only at cycle 169, after 59 words have left corrected and unflagged.
     - high
     - A separate root counter checks all 360 positions at 18 a cycle and decides before the
       first word. A failed codeword leaves as received, flagged on all 60 words.
     - bench run uncorrectable, model tests
   * - R2. One error of value 1 at symbol 0. The solver leaves X_0^34 times the classical
       evaluator, so the value found is alpha^953 and every position but 359 is miscorrected.
     - high
     - Error value X_i^-34 Omega_h(X_i^-1) / Lambda_odd(X_i^-1), the factor folded into the
       Chien constants.
     - bench run random_patterns, model tests
   * - R3. The threshold is written twice, so a toggle handshake is back at 0. A core reset
       alone leaves the core at the default with nothing to reload. A ring reset alone fails
       the other way.
     - high
     - Four-phase handshake, idle low. The ring sends CONFIG again after either reset.
     - bench runs config_reset and reset_random
   * - R4. Core reset in mid read-out. The Chien clock gate closes, its valid bits keep their
       value, and stale words leave when the gate next opens.
     - high
     - The core reset is ORed into each clock gate enable. The minimum (40 ns and four ring
       clock periods) covers the synchronizer, the gate and one more edge.
     - bench run reset_readout, four-state simulation after reset
   * - R5. Four instances, one in ring reset while the master reads another further on. The
       node in reset drops the request, which is never answered.
     - medium
     - A node in ring reset forwards every word through its output register, which has no
       reset, and decodes nothing.
     - bench run ring_forward
   * - R6. Nine erasures. Entry 8 overwrites entry 0 in the same list bank word, so the locator
       is wrong whenever f > 8.
     - medium
     - Entry j goes to bank j mod 2, word {c mod 8, j div 2}, written in cycle 6 + j, read in 7 + j.
     - bench run erasure_list
   * - R7. Both list banks are written in cycles 6 to 13, so the first entry is read in cycle 14.
       Lookup, broadcast and multiply then take about 1,115 ps against 925 ps.
     - medium
     - The entry holds its locator element, the bank output is registered in copies before the
       broadcast, and the iterations run in cycles 9 to 42.
     - placed timing at the slow corner, path from the list banks to the solver
   * - S1. Four identical instances on one ring. A request carries nothing that tells them
       apart, so the first instance that it reaches acts on it.
     - high
     - Node field in each word, matched against the static ``ring_node_id`` port.
     - bench run ring_forward
   * - S2. A core reset long enough for the core but shorter than a ring period is never seen by
       the ring, so CONFIG is not sent again and the core marks with the default.
     - high
     - ``rst_n`` is synchronized in the ring domain too, and each reset lasts at least 40 ns and
       four ring clock periods.
     - bench runs config_reset and reset_random
   * - S3. A received word whose only non-zero syndrome is S_0. Its locator is a constant with
       L = 1, the root count equals the degree (0), and the word passes unflagged.
     - high
     - The root count must also equal the register length L (rule c).
     - bench run uncorrectable, model tests
   * - S4. A codeword-start marker in mid codeword. The plan left it open, so one codeword could
       mix the symbols of two.
     - medium
     - The marker abandons the open codeword without output or count and starts a new one in
       the same bank.
     - bench run early_start
   * - S5. A counter read that fetches its value from the core cannot be answered in its own ring
       slot, and gets no answer during a core reset.
     - medium
     - Reads are answered from ring-side copies (C4).
     - bench run counter_read
   * - C1. Staging FIFO replaced by a drain register. Checked case: back-to-back codewords, the
       next first symbol reaching the marker in the cycle in which the list is copied.
     - none
     - The list is copied and cleared at one edge, and the new symbol goes into the empty list.
     - bench runs workload and erasure_list, model tests
   * - C2. Root count compared with L as well. Checked case: correctable patterns up to 16
       erasures with 9 errors.
     - none
     - L equals the degree and the root count for a correctable pattern, so none is flagged.
     - bench run random_patterns, model tests
   * - C3. ``ring_node_id`` port added. Checked case: the addressed node sits behind a node in
       ring reset.
     - none
     - The node field is never modified, so addressing works through nodes in reset.
     - bench run ring_forward
   * - C4. Counter copies refreshed in the background. A read just after a ring reset alone
       returns 0 although the core counters kept counting.
     - low
     - Stated in the fec_rx interface. The copies are up to date within 1 us.
     - bench runs counter_read and reset_traffic
   * - C5. The first solver form decremented the length counter k in each erasure iteration.
       With 16 erasures and 9 errors that blocks the length changes of the first BM iterations:
       L = 17, a locator of degree 25 and no roots, so a correctable codeword is flagged.
     - high
     - Erasure iterations leave k unchanged, L = (34 + f - k)/2, and rule (a) is k < 0.
     - model test of 16 erasures with 9 errors, bench run random_patterns
   * - C6. Slicer levels of 16 bits. A long run of -128 samples drives level 0 a few 1/256
       steps below -32768 through the delayed update, and the register wraps to +127.99.
     - medium
     - Levels carry 17 bits, so the overshoot stays in range.
     - model slicer test, bench run workload
   * - C7. Register arrays declared as unpacked arrays. Synthesis took them for memories,
       widened some to fewer, wider words and named their bits by word and flat bit index
       (``delta[1][37]``), so the sign-off comparison of the final netlist with the RTL paired
       registers with the wrong bits: 640 of 4,820 register next states reported different,
       although the netlist equals the synthesized one and passes the bench.
     - none
     - The arrays that synthesis took for memories are packed outside the slicer, and so are
       the slicer's thresholds, which are read through ``$signed``; synthesis and the comparison
       then both name a bit by its flat index. The slicer's other arrays kept one word per
       element and are unchanged. The function is unchanged.
     - sign-off check rtl on the rebuilt layout; bench, unit tests, four-state run and mutants
       on the changed RTL
   * - L1. Torn counter read across a reset. CORRECTED holds 0x0000_0180. Byte 0 reads 0x80
       and captures the upper bytes, then ``rst_n`` falls and the ring view of the core reset
       clears the capture, or ``ring_rst_n`` alone does. Bytes 1 to 3 read afterwards return 0,
       and the master assembles 0x0000_0080, which the counter never held.
     - high
     - Each counter has a capture-valid flag, set by a byte 0 read and cleared by either reset,
       and no capture is valid during the ring view of the core reset. A byte 1 to 3 read
       without a valid capture is not served (op unchanged), and the master starts again at
       byte 0.
     - unit tests ring_capture and ring_capture_jitter (each reset alone between the byte 0
       and byte 1 reads, the 0x180 case), bench run counter_read, model ring tests
   * - L2. Snapshot hold register rewritten during a core reset. The core reset clears the
       acknowledge while the synchronized request is still high, so the capture fires again
       and loads the counters' reset values less than 1 ns before the ring samples the hold
       register. The copy can mix old and new bits (ERASURES 0x0F copied as 0x05).
     - high
     - The capture is gated with the core reset, so the hold register keeps its value from
       the acknowledge until the ring drops the request.
     - unit tests status_sync and status_sync_drift (a core reset falling in each cycle from
       the acknowledge's rise to the request's fall, hold register unchanged), bench run
       counter_read
   * - G1. A bank gate takes its clock from the leaf of the nearest register, and the registers
       nearest the symbol banks sit behind the Chien-Forney gate. Codeword 1 is written to bank 1
       while the Chien-Forney window is closed, the bank gate gets no clock, and 28 of 60 words
       are lost. Neither the RTL bench nor scan (gates held open) would see it.
     - high
     - The flow hangs a bank gate only on a leaf that traces back to ``clk`` through buffers
       alone and stops with an error otherwise.
     - ``flow/cts_post.tcl`` (error FLW-906); sign-off gatesim, which runs the bench on the
       routed netlist with its tree
   * - G2. The bank gates are connected by hand after the tree is built, so neither the tree
       builder nor its repair sizes them, and the plan named no check of their slew, of hold at
       the bank pins or of the clock-gating check.
     - medium
     - The gates are connected before the post-tree repair and hold repair, and each gate's
       size is chosen by the arrival of its branch against the free-running registers.
     - ``flow/gate_sizing.tcl``; sign-off slack (hold at FF in every mode, clock-gating checks)
       and electrical (slew); ``tests/clock_report.py`` and ``tests/clock_tree.py`` on the final
       layout
   * - G3. Scan chains ordered by clock arrival alone interleave registers from the whole die,
       about 100 um a hop, which costs metres of wire on a block that has lost a third of M7.
     - medium
     - Each chain keeps its strip of the die, and arrival only orders bins of registers inside
       it, with location ordering each bin.
     - run record of release 1.1 (wire length and global-route overflow before and after)
   * - G4. The saving shows in sign-off's power only if the gated clock nets carry the
       workload's activity. Left unannotated, a clock pin gets the clock's full activity and each
       bank still shows 2.69 mW.
     - medium
     - Sign-off's power check annotates the pins from the workload run and requires at least
       95% annotated. The bank rows of the power table show whether the saving arrived.
     - sign-off power (annotated pins); power table of release 1.1
   * - G5. The clocking text said that the core reset is ORed into every gate's enable, which is
       not so for the bank gates, and a bank is accessed once more in the first cycle of a
       reset.
     - low
     - The specification's clocking section now says which gates take the reset and that a
       bank gets at most one edge after a reset arrives. The first codeword after a reset
       rewrites its bank from word 0.
     - bench runs config_reset and reset_random
   * - G6. The test enable is ``scan_mode``, so in capture every gate is held open and a
       stuck-at fault on an enable cannot be seen.
     - low
     - From release 1.2 the test enable is ``scan_en`` AND ``scan_mode``, so the gates are open
       in shift and follow their enables in capture, where the capture constraints time them.
       Up to release 1.1 there was no fix.
     - unit test scan/gate_test_enable (fails with the test enable on ``scan_mode``); scan
       shift check of the layout (the gates' SE pins)
   * - G7. A start within 22 cycles of the previous one adds a count of the old codeword after
       ``root_count`` has cleared, with or without the gate.
     - low
     - None needed. The decode schedule gives one start per decoded codeword, at least 320
       cycles apart, and an abandoned codeword gives none.
     - root counter unit test; bench run early_start
   * - P1. A patch wire could land on a reserved M7 track or on M8 and M9, which the block's
       DRC and LVS cannot see, and the layer check ran on the placed base only.
     - high
     - The change routes its nets on M2 to M6 with every other wire held. Its sign-off holds
       every M7 shape to the base release (frozen layers), and the reserved-track check runs
       on the changed database.
     - frozen check of the release 1.3 configuration; reserved-track check in make signoff
   * - P2. The plan's 20 to 30 ps a stage was a gate with no wire. From the slow-corner tables
       an x1 RVT gate driving 34 um takes 58 to 94 ps, so a five-stage patch at the full reach
       costs 330 to 490 ps, and taps load the existing compare by 7 to 15 fF a bit.
     - medium
     - Section 12.2 gives the library figures. A patch takes spares well inside the reach,
       runs beside the path it changes and ends in the x4 buffer where it drives many loads.
       The change's run records the slack of the changed paths before and after.
     - run record of release 1.3 (changed-path slack at every corner)
   * - P3. A 6-bit equality needs six XNOR2, more than the four of a cluster, and the 24 um
       reach guarantees only one cluster, so the twelve XNOR2 of release 1.3 need three.
     - medium
     - Six XNOR2 per cluster, so that one cluster holds a whole equality.
     - spare check (mix of every cluster); spare list of the release 1.3 run
   * - P4. The tools refuse to reconnect a dont_touch instance or net, so a change would stop at
       its first spare.
     - medium
     - The change clears dont_touch on the spares and tie nets it uses, reconnects them and
       sets it again (section 12.4, step 3).
     - release 1.3 run
   * - P5. The selected threshold may not exist as a net, and a net search that never drives a
       first symbol with a pending threshold unlike the active one can pick the wrong net.
     - medium
     - The search drives every feeding register at random and independently. A signal that no
       net carries is built from spares and counted.
     - equivalence of release 1.3 against the patched synthesis; patched bench run
       config_corners (first-symbol cases)
   * - P6. A spare flip-flop with its clock tied could leave unclocked registers or unchecked
       endpoints in every mode.
     - medium
     - None needed. The tie net is a constant, and the early sign-off of the placed block with
       spares reports no unclocked register and no unconstrained endpoint.
     - early sign-off in CI; sign-off of release 1.2 (constrained)
   * - P7. Using the spare flip-flop needs a clock leaf of the right gate and domain, loads that
       leaf, has no reset pin, and changes a chain's length if stitched.
     - low
     - Section 12.3 states how a change uses it. Release 1.3 uses no spare flip-flop.
     - stated here
   * - P8. A cluster's TIELO drives 56 inputs, about 55 fF, above the 46 fF allowed on an x1
       output, and dont_touch blocks repair.
     - low
     - None needed. The kit's tie cells carry no capacitance limit and the net never switches,
       as section 12.1 states.
     - sign-off electrical check of release 1.2
   * - P9. 1,050 RVT spare and tie cells raise the RVT share and lower the SLVT share, which
       could hide a miss of the logic.
     - low
     - The Vt limits are judged with and without spares, and both are recorded before and
       after the recovery.
     - Vt mix check in make signoff
   * - P10. Taking out one cluster does not push every region beyond 24 um: an end cluster of a
       middle row leaves everything within 23.6 um.
     - low
     - The check's self-test takes out the cluster whose removal raises the worst distance most.
     - spare check self-test in CI
   * - P11. Lattice points on a bank move by up to 10 um plus the keep-out, which can exceed the
       edge allowance, and later legalizations could move spares after the check.
     - low
     - A cluster moves to the nearest place where it fits on rows, with no margin to the
       banks, since a 6 um margin (run full8) left the logic of a bank pin channel 27 to 29 um
       from spares. The channel is too narrow for the three-row cluster, and one cell stayed
       24.7 um away (run full9), so a cluster may take a narrow six-row shape where that is
       nearer (run full10). The padding is set again before every legalization, and the
       distance check runs on the final database too.
     - spare check on the placed and on the final database
