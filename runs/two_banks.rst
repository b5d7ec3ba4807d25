Two-bank derivative
===================

The derivative is the block with two state banks of 512x32, built from the ECO revision's sources with
``ELAND_TWO_BANKS`` defined (``make two_banks_TARGET``, into build/two_banks). It is closed against the
75 MHz functional constraints alone. This record follows it from its first synthesis to its first
sign-off. Setup is at ss and hold at ss and ff, on the flow's stage reports unless a line says sign-off.

First synthesis and the outline
-------------------------------

The first synthesis of the derivative (commit f32dec2) gave:

==========================  ============  ============
figure                      four banks    two banks
==========================  ============  ============
cells                       25,175        19,944
registers                   8,529         6,259
standard-cell area, um2     300,344       225,544
macros                      8             6
macro area, um2             1,901,034     1,707,231
==========================  ============  ============

``make two_banks_outline`` (flow/outline.tcl) derives the outline from it at 46% starting utilization and
3:2: (225,544 + 1,707,231) / 0.46 = 4,201,685 um2 of core, rounded up to whole sites and rows as a core of
2,510.68 x 1,675.52 um (4,206,695 um2, 45.95%), and a die of 2,530.92 x 1,697.28 um (4,295,641 um2) with
the four-bank block's margins. That is 12% less die than the four-bank block's 4,883,313 um2.

The derivative's own constraint for ``dead_cap`` (below) relaxed one group of paths, and synthesis then
gave 19,862 cells and 225,241 um2, so the outline stands at 45.94%, within half a point of 46%.

Placement
---------

The first placement stopped at the place gates: ``FAIL constraints: 1 names match nothing``. The shared
constraints named ``spare_flop_0``, which stands for ``dead_cap`` in the ECO revision's layout and does not
exist in the derivative, which has no ECO kit and holds ``dead_cap`` in its own register. The shared file
now takes that flop only where it exists, and constraints/two_banks.sdc gives the derivative's register the
same two cycles (commit 9cc05b3). The four-bank block's synthesis and layout came out identical after that
change (four_bank_unchanged.rst).

The placed derivative passed the floorplan check (88 checks) and the place gates:

- The middle channel runs from y 490.7 to 1205.8 um, 715 um tall (722 um before the macro edges are
  snapped to the 6.9 um grid). The outer channels are 63 to 64 um, the end channels 20.24 um, the gap
  between index macros 60.26 um and between the east index macro and the bank 360.64 um.
- The lane front ends sit at the west of the channel (x 620 to 780 um), the candidate queues in its
  centre (x 1200 to 1470 um), each bank's update logic at its macro's read port (x about 1770 um), the road
  queues and the merge at the east (x 2000 to 2100 um), and the register block in the south half at
  x about 1000 um, by the south pin gap.
- Utilization 49.3% with spares and taps, setup +0.031 ns with ideal clocks, on bank 0's read address.

Clock tree
----------

The first clock tree stopped in the tree builder, which reported that the tree of clk did not reach its
root (its message is in tools/README.rst, section Notes). The designed upper levels were sound: every sink reached the port through the root, and each
tap's tree built on its own. The builder failed only for the full set of taps with inverter trees in
clusters of 100 um, also with the taps moved one row either way, and built the same placement with
buffers or with clusters of 80 um. The derivative takes clusters of 80 um (flow/config.mk). The cause in
the tree builder is not known.

With that tree: setup +1.658 ns, hold +0.150 ns at ff, insertion 2.990 ns and skew 0.438 ns at ss. The
clock slew at tt read 0.154 ns at lane 1's index macro on placement estimates, as in the four-bank block at
this stage (0.174 ns), and met its limit after routing.

Routing
-------

Global routing left no edge short of tracks (29 edges over the adjusted capacity, all with free tracks, the
fullest region at 78%), inserted 14 antenna diodes and left no antenna violation, with setup at +1.517 ns.
Detailed routing went from 13 violations after its first pass to none, with no antenna violation.

======================  =============  =============
figure                  first layout   second layout
======================  =============  =============
setup at ss             +1.439 ns      +0.793 ns
hold at ss              +0.417 ns      +0.459 ns
hold at ff              +0.123 ns      +0.128 ns
cells (um2)             31,407         31,416
                        (348,613)      (348,541)
utilization             49.8%          49.8%
insertion at ss         3.037 ns       3.037 ns
skew at ss              0.534 ns       0.570 ns
clock slew at tt        0.138 ns       0.138 ns
======================  =============  =============

The first layout was made at commit 67cda1d, the second at 3b75fcf. The second layout's worst path in
the flow's report is the recovery of bank 1's page valid flags from ``rst_n``, an input held to 40% of
the period outside, through the test-mode bypass of the reset synchronizer and 2 mm of repeaters. The
resized gated subtrees (below) moved the capture clock of those flags. Sign-off's worst setup slack on
the same layout is +1.649 ns.

First sign-off
--------------

``signoff run signoff/eland_prf_two_banks.toml`` on the first layout passed every check up to LVS except
one::

    FAIL  electrical   17 of 19 items passed, 100 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst clkbuf_leaf_0__00571_/A 0.5349 ns (at most 0.5)

The net is the root of the clock tree below lane 3's candidate buffer gate for entry 7: the tree builder
left an inv_1 driving two inv_6 leaf drivers over 83 um. The flow's own clock check reads the slew at the
sinks only, which met 0.150 ns at tt. Read on the placed tree, the worst inner load of the derivative saw
0.496 ns at ss, and of the four-bank block 0.388 ns; routing added up to 0.055 ns in both.

The fix is a rule in the tree's balance step (flow/clock_balance.tcl): every driver that the tree builder
made keeps its loads within 0.40 ns at ss on placement estimates, taken one size larger until it does. It
resized 8 drivers of the derivative (inv_1 to inv_2 at three gated subtrees, and five others one step) and
none of the four-bank block, whose tree stayed byte-identical. The run was stopped in its DRC step once
the cause was known.

Second sign-off
---------------

On the second layout every check passed. The first full run failed only its record check, because
runs/signoff.csv had no row for the derivative yet. The run with ``--record`` then wrote the row and ended
(signoff_excerpts/eland_prf_two_banks_3_0.txt)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1286 s
    SIGNOFF PASS eland_prf_two_banks: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ==================  ==================
figure                                      two banks           four banks, 2.1
==========================================  ==================  ==================
setup slack at ss, func, 75 MHz             +1.649 ns           +1.802 ns
hold slack, worst (ff)                      +0.117 ns           +0.130 ns
clock insertion, mean at ss                 2.88 ns             2.87 ns
clock skew at ss                            0.55 ns             0.48 ns
clk port registers from the mean, ss        0.27 ns             0.25 ns
pclk port registers from the mean, ss       0.31 ns             0.06 ns
static IR drop                              0.22%               0.26%
power at 75 MHz, workload run, tt           76.54 mW            97.78 mW
SRAMs' share of the power                   61.06 mW            76.34 mW
wire length                                 1.65 m              2.23 m
cells at synthesis (sign-off's count)       19,856              25,167
==========================================  ==================  ==================

The derivative's own checks on the same layout all passed: the floorplan check (88), the clock check (9),
SRAM input slew (0.083 ns at ss, 0.039 ns at ff, of 0.10 ns), scan shift through the eight chains
(881 to 882 clk flops in chains 0 to 6, 89 pclk flops in chain 7), the four-state check (19), the
configuration checker over the derivative's 12 runs and the forced early write (15), the equivalence of
its placed netlist with its RTL (6,512 registers each), and the hand-off views (32).

The pclk port registers lie further from their mean than in the four-bank block (the earliest is
``apb_pslverr``'s flop, 0.31 ns before the mean). The aim of 0.3 ns was set for the core clock's tree.
The cause was read and mended later (section Clock tree margins).

The picture below is the release layout, drawn by the clean run of commit 87f434f, whose tree differs
from this layout's only as section Clock tree margins describes.

.. image:: eland_prf_two_banks_routed.png
   :width: 640
   :alt: Routed two-bank derivative: index SRAMs of lanes 0 and 1 and bank 0 north, lanes 3 and 2 and bank 1 south

Update loop
-----------

The update loop writes the bank's port 0, round the macro from its read port. On the second layout, with
routed parasitics at ss:

======================================================  ============  ============  ==========================
path                                                    75 MHz        85 MHz        four banks, 2.1, 75 MHz
======================================================  ============  ============  ==========================
bank registers to port 0 (din0, addr0, wmask0, csb0)    +7.390 ns     +5.822 ns     +7.581 ns
worst bank to bank (arbitration to the read address)    +1.509 ns     -0.059 ns     +1.661 ns
======================================================  ============  ============  ==========================

The write to port 0 is not the bank's worst path: the arbitration from a queue's read pointer to the
macro's read address on port 1 is. The 85 MHz column is a record only, since the derivative has no
85 MHz grade. It is measured on the 75 MHz layout with the period shortened, and the bank-to-bank path
would miss by 0.059 ns there.

Clock tree margins
------------------

The clock check now reads the slew at every load of every clock net at ss, on extracted wires, walking up
from each sink of either clock to its port. On the layout of 3b75fcf the worst was 0.489 ns, at the
loads of ``clock_tap_32``, a designed tap of clkinv_8 driving 24 clock gates and 9 leaf delay cells over
about 270 um. Two other taps read 0.411 and 0.392 ns. The tree rule of 3b75fcf only sized the tree
builder's cells, so it had left the taps alone. The four-bank block's worst is 0.443 ns, at a gated
subtree's inv_1 root that read 0.388 ns on placement estimates.

The rule now covers every buffer or inverter on a clock net, the designed taps and nodes too. The first
layout applied it after the balance steps. It took the three taps to clkinv_16 and eight of the tree
builder's cells one size up, and the worst clock net fell to 0.412 ns, but the resized taps then came
about 0.1 ns early, and lane 3's link registers lay 0.343 ns before the mean arrival of the port
registers. The second layout sizes the designed cells before the taps are balanced. No delay cell of the
tap list served the three faster taps without passing the latest sink, so the leaf balance brought
their leaves up instead, with 230 delay cells against 117.

The pclk port registers lay 0.31 ns from their mean because the tree builder put the register block's
free flops under one bufbuf_16 leaf each, 0.38 ns ahead of the flops behind the block's clock gate, which
have the gate and three levels of tree below it. A pclk leaf driver more than 0.2 ns ahead of the latest
pclk sink now gets a delay cell, two in the derivative.

==========================================  ===============  ===============  ===============
figure, derivative at ss                    3b75fcf          first layout     second layout
==========================================  ===============  ===============  ===============
worst clock-net slew, routed                0.489 ns         0.412 ns         0.439 ns
clk port registers from the mean            0.274 ns         0.343 ns         0.274 ns
pclk port registers from the mean           0.314 ns         0.047 ns         0.043 ns
clock skew (sign-off)                       0.55 ns          0.60 ns          0.55 ns
setup slack (sign-off)                      +1.649 ns        +1.637 ns        +1.593 ns
hold slack at ff (sign-off)                 +0.117 ns        +0.126 ns        +0.124 ns
power at 75 MHz, tt (sign-off)              76.54 mW         --               76.61 mW
leaf delay cells                            117              117              230
==========================================  ===============  ===============  ===============

The sign-off figures of both new layouts come from ``signoff run ... --only slack,electrical,clocks``
(with ``power`` for the second), and the clock-net slew from ``make two_banks_check_clock``. The
second layout's worst clock net is a leaf delay cell's input below a clkbuf_1 of the tree builder,
0.371 ns on placement estimates, so routing added 0.068 ns there. The check's limit is 0.45 ns, 0.05 ns
below sign-off's. It fails the tree with a tightened limit of 0.2 ns and the damaged tree of its
self-test.

In the four-bank block no designed or tree builder's cell reads above 0.40 ns and no pclk leaf lies
0.2 ns early, so the rule and the pclk step change nothing. ``make compare_release`` against the build of
6c66c58 passed with the new scripts: both netlists, all seven DEF sections (386,857 cell places, 40,918
nets' wires, 2,284 clock nets) and all 52 GDS layers are the same.

Rate bound
----------

The bench's bank term now counts one slot per update, since the arbiter issues the closing marker with a
granted update. Sign-off's bench at two banks on the default draws gave, in hits per kcycle:

==========================================  ============  ==================
run                                         rate          bound
==========================================  ============  ==================
workload                                    643           643 (bank 1)
unequal, lane 0 with twice the hits         619           625 (lane 0)
unequal, busiest lane rotating              632           634 (bank 1)
unequal, one link empty                     655           656 (bank 1)
review, rate case                           649           648 (bank 0)
review, short events                        612           622 (bank 1)
==========================================  ============  ==================

A closing marker with a slot of its own costs about 2% on the long events of these runs, inside the 3%
tolerance, so the review run gained a rate case of short events at two banks. On an arbiter patched to
grant no update in the cycle of a closing marker (tb/rate_bound_mutant.patch), run in the simulator:

==========================  =====================  ======================
run                         check with markers     check without
==========================  =====================  ======================
workload                    passes, 659 / 662      passes, 659 / 676
unequal, one link empty     passes                 fails, 644 / 664
review, rate case           passes, 649 / 657      fails, 649 / 671
review, short events        passes, 565 / 563      fails, 565 / 606
==========================  =====================  ======================

Over seeds 1 to 30 the patched design failed the short-events case 30 times with the new check and once
with the old. ``make check_rate_bound_selftest`` runs the review case on both designs and passes only when
the check fails the patched one.

On the correct design, 3 of 180 judged rates over seeds 1 to 30 fell below the new bound by more than the
tolerance: short events at seed 17 (621 against 650, 4.5%), the review's rate case at seed 2 (642
against 667, 3.8%) and one link empty at seed 24 (653 against 674, 3.1%). Under the old bound all 180
passed, the worst 1.8% short. The grant counts of seed 2 show bank 1 idle in 75 of 1,432 cycles: 45 with
only entries of E + 2 at its heads while a lane stayed in E, held by a full queue of bank 0, 14 while a
page cleared, 13 with no entry, and 3 issuing a closing marker alone. The busier bank changed from event
to event (47 and 52 updates, then 51 and 43, then 53 and 56). Seed 17 showed 82 idle cycles of 1,543, 40
of them with no entry and 19 while a page cleared. The marker itself never took a slot that an update
could have had. The shortfall comes from the queue depth and the one event of run-ahead, which the
derivative shares with the four-bank block, and from the page clear, so it lies in the frozen design
and is not mended in this release. The bench keeps its default draws, on which every run passes.

At four banks all 23 runs of both revisions gave the same logs on the 2.1 bench and on this one, apart
from the simulator's warning lines, which name the bench's path and a line number that moved by six.
``make compare_bank_counts`` passed 18 of 18.

Tree builder at 100 um
----------------------

The tree builder's stop at clusters of 100 um was reproduced on the saved placement of the derivative,
by the flow's clock tree step and by a script of the same commands. Its message names no branch and the
failed step leaves no tree, so the failing branch could not be read. The stop needs the inverter trees,
the designed upper levels and the taps held as clkinv_8 together, and above 95 um it comes and goes with
the diameter alone. Built from the nets of two taps, 13 and 21, it still stopped, and tap 13 drives 9
clock gates and 13 leaf buffers on its own. The input is sound: every sink lies below its own tap and
sees an even count of inverters. The evidence is in tools/README.rst, section Notes.

Taps of clkinv_16 let the tree build at 100 um in every trial, but the clock tree step then gave
0.567 ns of skew at ss with 532 leaf delay cells, against 0.461 ns and 230 at 80 um, on placement
estimates. The derivative keeps clusters of 80 um.
