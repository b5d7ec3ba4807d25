85 MHz speed grade
==================

Release 2.0 closes both revisions for 85 MHz (11.765 ns at ss) on one layout per revision, which the
75 MHz and the 85 MHz configurations sign off. The RTL, the ECO patch, the synthesized netlist, the
outline, the macros, the pins and the grid are those of release 1.1. The layout is closed against the
85 MHz constraints, whose setup checks are each tighter than the 75 MHz ones and whose hold checks are
the same. This record follows the runs that decided something, in the order they were made, and ends
with the figures of the release run (runs/signoff_release.rst).

First layout at 85 MHz
----------------------

The 1.1 flow with the 85 MHz constraints alone (commit b7de99e, before its tree setting) reached
global route with +0.319 ns of setup at ss by the flow's estimate, and no hold miss. Its tree did not
hold: the latest flop was reached at 4.176 ns at ss against the 3.5 ns limit, with 18 levels, where
the same flow at 75 MHz built 13 levels and 3.088 ns. The worst setup endpoints were the bank SRAM
read addresses (+0.39 ns), the banks' ``read_slot`` and ``read_local`` registers, the lane credit
counters and the clock gate enables of event control (+0.68 ns), all met::

  g_bank[2].u_bank.u_state.g_256.u_macro/addr1[2]   14.39   14.00    0.39 (MET)
  g_bank[1].u_bank.read_slot[0]$_DFF_P_/D            13.83   13.37    0.46 (MET)
  g_lane[2].u_lane.u_output.credit[11]$_DFF_PP1_/D   13.72   13.24    0.48 (MET)
  u_event_control.u_stop_tag_gate.u_gate/GATE        13.41   12.73    0.68 (MET)

So at this placement the 85 MHz base needed no RTL change and no new placement rule, and the rows of the
plan's table other than the ECO's configuration paths came out met. Sign-off later read every base path
0.15 to 0.4 ns better than the flow.

Clock tree
----------

The tree builder's result moved with small changes of the placement, and every change of the spare kit
moves the placement. We traced the latest branch of each tree with flow/clock_levels.tcl.

=====================================================  ================  ==========  =====================
tree, on the placement of                              latest at ss      levels      cause seen
=====================================================  ================  ==========  =====================
stock mix, timing-driven, first 85 MHz run             4.18 ns (CTS)     18          deep, gates at leaves
stock mix, no timing, two-cycle paths added            4.16 ns (routed)  14 to 17    inverter pairs of
                                                                                     fanout 1 to 2
clkbuf_16, same placement                              3.44 ns (routed)  10
clkbuf_16, kit resized                                 3.38 ns (routed)  9 to 12
clkbuf_16, kit with new subtracters                    3.80 ns (CTS)     9 to 12     clock gates at leaf
                                                                                     level, every branch
                                                                                     padded to them
clkbuf_16, six reserve buffers per anchor              3.69 ns (routed)  8 to 9      branch zig-zags
                                                                                     1326 to 1914 to
                                                                                     1570 to 2013 um
clkinv_16, same placement                              2.62 ns (CTS)     10
clkinv_16, release placement                           3.29 ns (routed)  see below
=====================================================  ================  ==========  =====================

With buffers, each stage of the tree is two inverters, and the long hops of this die (the clock enters
at the south edge and the sinks spread over 2500 um of the middle channel) cost 0.4 to 0.55 ns a stage.
A tree of clkinv_16 pays one inverter a stage, which settled it. Larger leaf clusters (32 sinks within
100 um) leave fewer leaves. A larger skew limit, non-default rules on every level, a longer distance
between buffers, clock gates taken larger before the tree (the builder sized them back), gates marked as
leaves (1.6 ns of slew behind them) and copies of the clock gates did not help and were dropped.

ECO trial at 85 MHz
-------------------

The metal-only ECO of release 1.1 was run on each candidate base. Four problems showed, each fixed in
the spare stage or in the ECO script.

- The configuration paths, from the threshold and dead mask registers through the correction and the
  raised threshold to each bank's compare, would need about 1.35 ns more than a cycle. They get two
  cycles (specification, section Configuration writes), resting on the bound checker that make
  check_config_paths runs. Their slack rose to +9.6 ns.
- The kit's count subtracters were the 1.0 ECO's borrow chain. Behind the earliest count bit it held
  and2b, or2, mux2, or2, mux2 and xor2, 3.7 ns at ss, and the update loop missed by 0.284 ns::

    rebuffer19475/X (sky130_fd_sc_hd__buf_2)                        10.343
    spare_kit_bank3_count_borrow1/X (sky130_fd_sc_hd__and2b_2)      10.955
    spare_kit_bank3_count_either1/X (sky130_fd_sc_hd__or2_2)        11.684
    spare_kit_bank3_count_borrow2/X (sky130_fd_sc_hd__mux2_2)       12.369
    spare_kit_bank3_count_either2/X (sky130_fd_sc_hd__or2_2)        13.052
    spare_kit_bank3_count_borrow3/X (sky130_fd_sc_hd__mux2_2)       13.744
    spare_kit_bank3_count_bit3/X (sky130_fd_sc_hd__xor2_4)          14.061
    ...                                                             -0.284   slack (VIOLATED)

  The correction is static, so each bank's kit now forms its terms from the three correction nets and
  the count bits only select among them: a mux2 and a xor2 for bit 1, a mux4 and a xor2 for bit 2, two
  mux4, a mux2 and a xor2 for bit 3. The subtracter was checked against every count and correction
  before the layout, and the equivalence check of the ECO netlist proves it. The update loop went to
  +0.425 ns by the flow's extraction.
- Kit cells of drive 1 (an xor2_1 of the subtracter, a buf_1 on 174 um, a nor4_2 on 96 um) broke the
  0.5 ns slew limit. The kit now takes gates of drive 1 at drive 2, nor3 and nor4 at drive 4 and
  buffers at buf_4 at least.
- Repair buffers were mapped onto spares 110 to 140 um from where repair placed them, and their wires
  broke the limit again in the next round, so the stage stopped with 3 to 8 violations. Six more buf_4
  stand by each anchor, a far spare is taken by the net's driver instead, and a buffer above buf_4
  keeps its size where one stands in reach. The trial then ended with no violation.
- The first layout with the new subtracter left the fourth data input of each bank's ``low`` mux4
  open, because taking a spare frees all of its inputs from their tie. The ECO's equivalence check
  rejected the netlist (``open pin A3 has no source``) and the four-state run of the ECO netlist took no
  hit. That input is now put back on the spare's own tie.
- The equivalence check then still found the ECO netlist different at ``hit0_ready``, and its
  diagnosis named ``rebuffer3283``, an inv_4 on the enable register's output whose input had moved to
  ``dead_cap``. The ECO puts the new flop into the enable flop's chain by moving the load of the
  enable's output that leads to the next scan input. On this placement that load is a repeater that
  also drives the enable's logic, so the move took the logic with it. The move is now made only where
  the repeaters serve the chain alone, and otherwise the next flop's scan input takes the new flop's
  output directly. The four-state run of the ECO netlist had shown the same fault (no hit taken).

What was run and what was not
-----------------------------

- Each candidate was laid out with ``make layout`` and ``make eco_layout``; the base of the release
  placement was signed off at 85 MHz before the release run (+0.415 ns of setup at ss, +0.116 ns of
  hold), which failed only ``record`` and ``mutants``. The second failure was an extra bench that bound
  the checker by hierarchical names, which sign-off's flattened mutant runs cannot build, so it was
  dropped and the checker stays with make check_config_paths.
- The layouts repeat exactly at 5, 6 and 8 threads, so the candidates built side by side at fewer
  threads gave the release layout.
- No RTL change was made, so no path report or equivalence to the frozen RTL was needed for one. No
  ``[[timing.offset]]`` was needed at either grade.
