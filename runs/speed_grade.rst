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
clkinv_16, release placement                           3.29 ns (routed)  9 to 12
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

Before and after
----------------

Release 1.1 from its release run at 75 MHz, and release 2.0 from its release run (commit 08f84ab) at
both grades on one database per revision. Sign-off's figures are those of ``runs/signoff.csv``.

=========================================  ==============  ==============  ==============  =====================
figure                                     1.1, 75 MHz     2.0, 75 MHz     2.0, 85 MHz     run
=========================================  ==============  ==============  ==============  =====================
base setup at ss, func                     +1.611 ns       +1.983 ns       +0.415 ns       sign-off slack
base hold, worst (ff)                      +0.124 ns       +0.116 ns       +0.116 ns       sign-off slack
base setup at ss, shift                    +16.838 ns      +17.113 ns      +17.113 ns      sign-off slack
ECO setup at ss, func                      +0.372 ns       +1.983 ns       +0.415 ns       sign-off slack
ECO hold, worst (ff)                       +0.121 ns       +0.115 ns       +0.115 ns       sign-off slack
ECO update loop at ss, sign-off            --              +2.086 ns       +0.518 ns       eco_path_groups.tcl
ECO update loop at ss, flow                +1.488 ns       --              +0.439 ns       eco_layout.log
ECO configuration paths, sign-off          +0.372 ns       +12.865 ns      +9.729 ns       eco_path_groups.tcl
ECO configuration paths, flow              +0.222 ns       --              +9.546 ns       eco_layout.log
clock insertion at ss, worst / mean        3.133 / 3.072   3.288 / 3.174   as 75 MHz       check_clock, clocks
clock skew at ss                           0.318 ns        0.376 ns        as 75 MHz       check_clock
placed utilization (cells and macros)      50.5%           50.6%           as 75 MHz       sign-off placement
cells after routing                        41,647          42,323          as 75 MHz       sign-off placement
cells added by repair                      13,921          13,371          as 75 MHz       make cell_origins
  rebuffering                              10,334          10,786
  slew and load                            1,156           1,128
  hold                                     463             411
  remapping                                1,793           873
  port buffers                             175             173
clock tree cells                           1,167           1,866           as 75 MHz       make cell_origins
global route overflow                      0               0               as 75 MHz       5_1_grt.log
spare cells, area                          2,466, 19,270   2,541, 20,440   as 75 MHz       spare stage
spares used by the ECO                     238 of 2165     288 of 2235                     check_eco_changes
power                                      101.2 mW        101.1 mW        107.5 mW        sign-off power
static drop per rail                       0.27%           0.27%           0.28%           sign-off ir
=========================================  ==============  ==============  ==============  =====================

The sign-off figures of the ECO's two path groups were read by flow/eco_path_groups.tcl on the
database and slow-corner parasitics that sign-off wrote for ``eland_prf_85_eco`` in the release run,
with the constraints of each grade (the 75 MHz configuration times the same database). The flow's
figures are those of the ECO stage, which times against the 85 MHz constraints alone. In 1.1 the
configuration paths were the ECO's worst paths in one cycle; they now have two, and both revisions'
worst path at either grade is the same: lane 1's credit loop, from ``u_candidate_buffer.count[0]`` to
``u_output.credit[3]`` (+0.415 ns at 85 MHz, +1.983 ns at 75 MHz).

The repair counts of 1.1 come from its final DEF, rebuilt from bf72071 and read by flow/cell_origins.py.
The global route left 32 gcell edges over their adjusted capacity, each with free tracks, as in 1.1,
and detailed routing ended with no violation. The power at 85 MHz comes from the same workload run at
11.765 ns, and the drop with it.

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
