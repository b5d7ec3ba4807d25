Base revision with spares
=========================

The base revision was laid out again for release 1.1 with the spare plan of the specification (section
Spares and the metal-only ECO) in place of the five clusters of 40 gates of release 1.0. The RTL, the
synthesized netlist, the outline, the macros, the pins, the grid and the clock structure are those of
1.0. This record is from the layout of commit d5f480a, built with ``make layout``, and from the
sign-off run of signoff/eland_prf.toml on it.

The spare stage runs after global placement, so the global placement of the logic is the same as in
1.0, and the spares are legalized with the logic by the detailed placement that follows. It printed::

  spares: ECO kit of 325 cells, 2 of them flops on _00799_
  spares: 115 modules of 16 gates, 114 on the 140 um grid and 1 added; farthest flop 97.8 um from one
  spares: 19270 um2 of cells, budget 45000 um2

Before and after
----------------

=====================================  ===========================  ===========================  ==========================
figure                                 release 1.0 (7af7fa3)        with spares (d5f480a)        run
=====================================  ===========================  ===========================  ==========================
setup slack at ss, func                +0.522 ns                    +1.611 ns                    sign-off slack
hold slack, worst corner (ff)          +0.118 ns                    +0.124 ns                    sign-off slack
clock insertion at ss, worst           3.434 ns                     3.133 ns                     make check_clock
clock skew at ss                       0.321 ns                     0.318 ns                     make check_clock
clock slew at tt, worst                0.133 ns                     0.139 ns                     make check_clock
starting utilization                   45.96%                       45.96%                       make check_floorplan
placed utilization (cells and macros)  49.0%                        50.5%                        sign-off placement
cells at synthesis                     25,347                       25,347                       sign-off size
placed cells                           38,884                       41,647                       sign-off placement
cell area                              447,848 um2                  467,750 um2                  sign-off placement
spare cells                            200 gates and 50 ties        2,165 gates and flops and    spare stage
                                                                    301 ties
spare area                             1,263 um2                    19,270 um2                   spare stage
scan chains 0 to 6                     1205 to 1206, control        1205 to 1206, control        make check_floorplan
                                       register in a long one       register in chain 1 (1205)
static drop                            0.27%                        0.27%                        sign-off ir
=====================================  ===========================  ===========================  ==========================

The spares by kind: 303 buf_4, 247 nand2_2, 242 nor2_2, 238 inv_2, 129 dlygate4sd3_1, 125 xor2_2,
123 and2_2, 123 o21ai_2, 118 xnor2_2, 116 or2_2, 116 a21oi_2, 115 mux2_2, two sdfrtp_1, the kit's 215
cells of the 1.0 ECO at their 1.0 kinds (28 buf_1, 16 xor2_4, 11 buf_2 and so on), 8 buf_8, and 301
conb_1 ties. The 1.0 starting utilization is read from the same netlist, which is unchanged.

The global route had no overflow (GRT-9010: 33 edges over the adjusted capacity, all with free tracks),
and the detailed route ended with no violation. Sign-off passed every check of the base configuration
but ``record``, which still held the 1.0 figures (setup +0.522 ns against +1.611 ns now).

Worst paths of 1.0 and 1.1
--------------------------

Both base layouts were rebuilt from b2233ae and bf72071 and timed by sign-off's slack group alone,
which gave +0.5221 ns and +1.6110 ns again. The RTL, the synthesized netlist and the global placement
of every cell that both share are the same.

=======  ==========================================  ================================================  =========
release  startpoint                                  endpoint                                          slack
=======  ==========================================  ================================================  =========
1.0      ``hit3_data[1]`` (5.3 ns input delay)       ``g_lane[3].u_lane.u_link.link_tag[3]``           +0.522 ns
1.1      ``g_bank[0].u_bank.write_close``            ``g_bank[0]`` state SRAM ``addr1[2]``             +1.611 ns
=======  ==========================================  ================================================  =========

In 1.0 the worst path is lane 3's tag compare in the hit link, ``incoming.tag - link_tag``, which
synthesis built as a ripple of five maj3_2 cells (3.25 ns of its 6.13 ns of data delay). The repair
after the tree left that ripple in 1.0, and in 1.1 it rebuilt the cone into nor, o21ai and xor cells
of at most 0.30 ns each, so the same path has +2.573 ns in 1.1 (data delay 4.03 ns). Across the design
16 maj3 cells were rebuilt that way, and 122 endpoints that had less than +1.611 ns in 1.0 have more in
1.1. The launch and capture clocks of the path each came about 0.3 ns earlier with the shorter trunk,
which cancels on it. The design's worst path then moved to bank 0's state SRAM read address, which had
+1.143 ns in 1.0. The repair's inputs differ in the legalized placement around the spares and in the
tree, and which of them decided the rebuild was not traced. The flow's own log shows the repair's
rebuild of that cone taken back in 1.0 and kept in 1.1.

Clock branch to the latest flops
--------------------------------

In release 1.0 the latest sink at ss was ``g_bank[2].u_bank.g_queue[0].u_queue.write_pointer[2]`` at
3.434 ns. Reading the 1.0 tree again shows that its branch has 12 levels, the same as the most common
count (5629 of 8456 sinks), so the branch itself had no extra level. The whole tree did: the trunk from
the clock pin at the south edge to the first branch point near the die's centre held four cells
(clkbuf_16, inv_12 and clkinv_8 as repeaters along 1150 um, then a clkinv_8), and reached the branch
point at 0.967 ns. Below that point the latest branch took 2.467 ns.

In the new tree one clkbuf_16 drives the 988 um trunk to a single inv_12, which is reached at 0.671 ns.
Below the branch point the latest branch takes 2.462 ns, as in 1.0, so the 0.30 ns gained is the trunk's
two repeaters. The levels now run from 10 to 13, most sinks at 11.

=========  =========================  ==========================================  ===========================
layout     latest sink at ss          levels (sinks)                              earliest sink at ss
=========  =========================  ==========================================  ===========================
1.0        3.434 ns, 12 levels        11 (31), 12 (5629), 13 (2738), 14 (58)      3.113 ns, 13 levels
spares     3.133 ns, 12 levels        10 (428), 11 (5179), 12 (2624), 13 (227)    2.815 ns, 11 levels
=========  =========================  ==========================================  ===========================

The latest branch of the new tree does have one level more than most: ``g_bank[3]``'s entry 7 clock gate
in its second queue drives an inv_1 with three loads and then inv_2 cells, where its neighbours drive one
buffer. That costs about 0.1 ns and stands within the skew of 0.318 ns, so it was left. The figures come
from flow/clock_levels.tcl, which walks every sink's branch up to the clock port on a saved database
and reads the arrivals at ss with extracted wires and no derates. They were first taken with a script
that was not kept, and were taken again with flow/clock_levels.tcl on the 1.0 and 1.1 base layouts
rebuilt from b2233ae and bf72071, which gave the same counts and arrivals.

The spare flops stand on the control register's clock gate in the base. The worst clock slew at tt is
0.139 ns at an SRAM clock pin against 0.150 ns, so the leaf with the two spare flops is below it.

What was run and what was not
-----------------------------

- ``make layout``, ``make check_clock``, ``check_floorplan`` (101 passed), ``check_scan_shift`` (12
  passed), ``check_sram_slew`` (0.083 ns at ss), ``check_four_state`` (19 passed), ``check_equivalence``
  (8816 registers in the RTL, 8818 in the netlist, 2 of them unused spare flops) and the sign-off run.
- The register count of the equivalence check was seen to fail once, on a copy of the placed netlist
  with ``spare_flop_1``'s D moved off its tie: the proof passed, and the count gave 8818 registers
  against 8816 with only one unused spare flop, so the check failed.
- The trial metal-only ECO on this layout is in runs/eco.rst. It keeps +0.222 ns on the configuration
  paths by the flow's extraction, short of the 0.3 ns that the base was to be accepted with, and +0.372
  ns by sign-off's.
