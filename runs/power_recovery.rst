Power recovery
==============

Release 2.1 lowers the block's power at both grades on the 2.0 outline, macros, pins and grid. The power
goal is at most 105.0 mW at 85 MHz, judged by sign-off on the whole workload run, in the functional
mode, at the typical corner, for both revisions. Release 2.0 gave 107.5 mW. Every figure below names
the run that made it. The power tables come from sign-off's per-instance power
(``power/instances.tsv``), split by ``make power_shares`` (flow/clock_structure.tcl and
flow/power_shares.py). A net's switching power is charged to its driver, so a repeater taken out saves
only its internal power and its input, and constant nets of the workload (scan enable, resets) switch
nothing.

The table of release 2.0
------------------------

The 2.0 layout was rebuilt from commit 25920e6 (the flow repeats exactly) and sign-off's power was run at
85 MHz on it (``signoff run signoff/eland_prf_85.toml --only power``), which gave the released
107.49 mW.

====================================  ======  ===========  ============
share                                 cells   internal mW  switching mW
====================================  ======  ===========  ============
SRAM macros (6 mW each added)         8       79.82        0.16
flops                                 8,531   10.28        0.41
clock tree, upper levels              51      0.34         2.69
clock tree, leaf drivers              341     1.45         3.12
clock gates and their subtrees        1,736   0.99         1.18
rebuffering: scan enable and resets   914     0.00         0.01
rebuffering: SRAM pins                2,344   0.20         0.93
rebuffering: channel                  326     0.01         0.05
rebuffering: control and enable       1,025   0.07         0.30
rebuffering: setup repair             6,177   0.65         2.50
other repair cells                    2,585   0.20         0.25
synthesized logic and the rest        --      0.78         0.98
====================================  ======  ===========  ============

The flops' share was the surprise. By clock domain, the 1,913 flops on the free tree took 7.7 mW, about
4 uW each, and the 6,529 flops behind clock gates 2.5 mW. Of the free flops, the 1,024 page valid flags
of the four banks took 4.11 mW of internal power, clocked every cycle, while their outputs switched
0.002 mW: a flag is set by the first update of its pattern and cleared with its page.

Budget
------

The plan's budget (designed upper tree 1.1 mW, leaf sizing 0.4, gates by their sinks 0.3, rebuffering
0.4, downsizing 0.2) summed to 2.4 mW against the 2.5 mW needed. The measured table gave one lever
larger than all of these together, so the budget became:

==============================================  ====================  ======================
lever                                           plan, mW              measured, mW
==============================================  ====================  ======================
page valid flags behind clock gates (RTL)       not in the plan       5.15 (run A)
designed upper tree, gates by their sinks,      1.8                   -1.43 (B11 against A)
leaf sizing
rebuffering and downsizing                      0.6                   none made (see below)
==============================================  ====================  ======================

Page valid flags behind clock gates
-----------------------------------

The flags of a page are now held in groups of 16, each behind a clock gate that opens when its page is
cleared or an update writes into the group (64 gates in all, commit b6007d1). The function is
unchanged: the bench passes every run of both revisions, the ECO's patch applies as before, the ECO
revision matches the base at the ports, and the current RTL matches the frozen RTL at every output
port over six bench runs (``make frozen_compare``, 85,512 clk cycles, with a self-test that fails on a
frozen copy without the page clear). Two mutants of the new code survived the earlier runs (a flag and
a group's write enable stuck at 0), and a backpressure run with seed 3 now catches both.

Run A (commit b6007d1, the 2.0 flow and tree) gave 102.34 mW at 85 MHz: flops 10.69 to 6.76 mW and the
leaf drivers 4.57 to 3.31 mW, since 1,024 clock pins left the free tree. A gate opens on every write
into its group, so while the banks update every cycle 15 of the 16 groups of a page stay closed; the
gain is not one of idle time. Synthesis kept its released settings and gave 25,175 cells, and the
starting utilization is 45.97% (``make check_floorplan``).

Designed clock distribution
---------------------------

The upper levels are laid out by flow/clock_distribution.tcl from the sinks, and the tree builder
makes each tap's leaf tree below them (the specification's section Clock tree and port budgets). Each
idea was judged at the tree and at the routed layout, and the power of the routed ones was measured.

===  ===========================================  =========  ========  =========  =======================
run  upper levels and balance                     latest ss  skew ss   85 MHz mW  decided
===  ===========================================  =========  ========  =========  =======================
A    the 2.0 tree builder alone                   3.248      0.333     102.34     stock reference
B1   16 taps by binary splits; taps and gated     4.07 (CTS  2.2 (CTS  --         the builder built each
     nets handed to the builder as its nets       estimate)  est.)                net alone, no balance
                                                                                  across taps or gates
B2   16 taps by four-way splits, designed cells   3.134      0.758     --         taps at 1.5 ns against
     kept from the builder, taps balanced by                                      1.9; gated and free
     delay cells                                                                  flops still apart
B3   B2 and a delay cell in front of each leaf    3.136      0.714     --         over 0.7 ns
     buffer 0.5 ns early
B4   B3 with gates too, window 0.4 ns             3.197      0.692     103.41     meets, no margin; its
                                                                                  first trial ECO failed
B5   taps balanced without overshoot              3.016      0.460     103.88     margin
B6   B5 and early leaf drivers sized down         3.028      0.463     103.76
B7   B6 with a window of 0.5 ns                   3.025      0.564     103.74
c1   B4 with a tree of clkinv_8                   3.279      0.562     102.54     over 3.2 ns
c1b  c1 with the balance of B6 (early leaves      3.148      0.426     102.86     trial ECO failed
     sized, window 0.4 ns)
c2   4 taps, tree of clkinv_8                     3.282      0.548     102.79     over 3.2 ns
c3   gates on four taps of their own at the root  3.55 (CTS  --        --         gates later, not
                                                  estimate)                       earlier
B8   B7, every leaf driver sized to its load,     3.023      0.553     103.54     clock slew 0.145 ns
     0.19 ns of slew at ss                                                        at tt
B9   B8 with 0.17 ns of slew at ss                3.025      0.566     103.66     a port register 0.354
                                                                                  ns before the mean
B10  B9 with a window of 0.4 ns                   3.024      0.463     103.77     one data net 0.503 ns
                                                                                  in sign-off electrical
B11  B10, global-route repair with 10% slew       3.031      0.469     103.77     released
     margin
===  ===========================================  =========  ========  =========  =======================

Latest and skew are from ``make check_clock`` on the routed layout unless marked. Over the routed
designed candidates (B2 to B11, c1, c1b, c2) the latest sink at ss lay between 3.016 and 3.282 ns,
and changes below the taps moved it by at most 0.26 ns; in 2.0 the tree builder's insertion had moved
by up to 1.1 ns with small changes of the placement. B1 to B11 were made in
the working tree from commit b6007d1 on; c1 to c3 in copies of it.

What the runs showed:

- Handed to the builder with ``-clk_nets``, each tap's net and each gated net became a tree of its own,
  balanced within itself only: the free flops of a tap came 0.6 to 1.3 ns before its gated ones.
  With the designed cells and nets kept from later steps and no net list, the builder took them as
  the design's own buffers, built below the taps and balanced the gated branches within each tap.
- Binary splits took eight inverting stages to the taps (1.9 ns at ss); four-way splits with a
  clkinv_16 at the pin take four (1.5 ns at the taps' outputs in B10).
- The builder does not balance one tap against another. flow/clock_balance.tcl puts delay cells in
  front of the early taps. Taking the nearest cell overshot the latest sink by up to 0.1 ns and set
  the insertion, so a tap now takes only cells that keep it within 0.03 ns past it.
- The free flops of a leaf may come before the gated ones by the window of the leaf balance. At 0.5 ns
  (B9) sign-off put a port register of lane 1 at 0.354 ns before the mean arrival at ss, within its own
  0.5 ns but over the 0.3 ns aimed at; at 0.4 ns (B10) it reads 0.249 ns.
- The first clean-checkout sign-off of B10 failed its electrical check at both grades: one routed data
  net of the APB block (``request_write_data[21]``) read 0.503 ns of slew against 0.5 ns, which the flow
  had met. A slew margin of 10% on every repair moved the placement, and on it the tree builder stopped
  with CTS-0900 (the tree does not reach its root) under the designed levels; the cause was not found. The
  margin is therefore set for the repair on global routes alone (B11), which leaves placement and tree
  as in B10.
- Within a tap, the free flops still came up to 0.9 ns before the deepest gated branches. Every leaf
  driver is now taken to the smallest size that keeps 0.17 ns of slew at ss (0.19 ns gave 0.145 ns at
  tt, 5 ps from the limit) and its latest sink no later than the latest of all, and only leaves still
  0.5 ns early get a delay cell.
- The builder's cells are clkinv_16, whose 38 fF input is 18 times that of a clkbuf_4. A tree of
  clkinv_8 (c1, c1b) gave 0.8 mW less, but its trial ECO failed on slew at the banks' count
  correction, which a base must pass; B9, B10 and B11 passed it.
- Feeding the gates from the root by taps of their own (c3) made them later, since 87 gates over a
  quarter of the channel took a deeper tree than the flops did.

B11 against the stock tree on the same netlist (run A), from ``make power_shares``:

==============================  ======================  ======================
                                A, stock tree           B11, designed
==============================  ======================  ======================
upper levels                    83 cells, 29.1 mm,      216 cells, 21.4 mm,
                                3.03 mW                 3.98 mW
of which designed               --                      18 cells, 7.4 mm, 0.71 mW
of which the builder's          --                      88 cells, 13.6 mm, 2.63 mW
of which balance delay cells    --                      110 cells, 0.64 mW
leaf drivers                    186 cells, 27.9 mm,     238 cells, 30.7 mm,
                                3.31 mW                 3.79 mW
gates and their subtrees        349 + 1,540 cells,      349 + 1,576 cells,
                                2.27 mW                 2.22 mW
insertion at ss, latest         3.248 ns                3.031 ns
skew at ss                      0.333 ns                0.469 ns
==============================  ======================  ======================

The designed tree meets the insertion aim of 3.2 ns with 0.17 ns to spare and is fixed by the sinks'
places, but it costs 1.4 mW more than the stock tree on the same netlist. The builder's trees below 16
taps make more leaves (238 against 186) than one tree over the whole channel, and balancing taps and
leaves takes 117 delay cells (6 at taps, 111 at leaves, 5 of these behind gates). The plan's estimate
of 1.1 mW saved by the designed upper levels did not hold on this die.

The latest branch of B10, whose tree B11 keeps (flow/clock_levels.tcl on the routed layout, arrivals
at ss)::

  0.959 ns  clkinv_16  clock_root                         fanout 4   at 1263  851 um
  1.544 ns  clkinv_8   clock_tap_33                       fanout 1   at 1941 1072 um
  1.878 ns  clkinv_16  clkbuf_2_0_0_clock_tap_33_net      fanout 4   at 2039 1069 um
  2.385 ns  clkinv_16  clkbuf_leaf_2_clock_tap_33_net     fanout 9   at 1990 1186 um
  2.754 ns  sdlclkp_4  bank 0 page 1 valid group 2 gate   fanout 1   at 2056 1202 um
  3.023 ns  inv_4      clkbuf_leaf_2__00810_              fanout 6   at 2075 1216 um

Its sinks lie 6 to 12 cells from the pin (6: 77, 7: 185, 8: 1,486, 9: 3,518, 10: 462, 11: 2,728 and
12: 2).

Before and after
----------------

Release 2.0 from a rebuild of its layout (commit 25920e6, whose flow is that of 08f84ab) judged by
``signoff run --only slack,power,clocks`` on each of its four configurations, which gave the released
power and slacks to the last digit; release 2.1 from its release run (commit 6c66c58,
runs/signoff_release.rst). The 2.0 ECO figures not judged by those runs are from its release record
(runs/speed_grade.rst), and a dash marks a figure not taken. The section 1 shares are those of the
tables above (2.0 rebuilt, 2.1 as B11, which the release run equals).

=================================  ===================  =================  ===================  ==================  ====================
figure (mW, ns)                    2.0 base             2.0 ECO            2.1 base             2.1 ECO             run
=================================  ===================  =================  ===================  ==================  ====================
power, 75 MHz                      101.06               101.10             97.78                97.82               sign-off power
power, 85 MHz (goal 105.0)         107.49               107.53             103.77               103.80              sign-off power
  clock share, 75 / 85             8.78 / 9.86          8.79 / 9.87        8.94 / 10.05         8.95 / 10.06        sign-off power
  sequential, 75 / 85              9.59 / 10.69         9.59 / 10.69       6.10 / 6.73          6.10 / 6.73         sign-off power
  combinational, 75 / 85           6.36 / 6.85          6.39 / 6.88        6.41 / 6.89          6.43 / 6.92         sign-off power
  macros, 75 / 85                  76.33 / 80.09        76.33 / 80.09      76.34 / 80.09        76.34 / 80.09       sign-off power
workload_ns, 75 / 85               98,387 / 91,307      as base            98,387 / 91,307      as base             sign-off power
workload_energy_nj, 75 / 85        9,943 / 9,814        9,947 / 9,818      9,621 / 9,475        9,624 / 9,478       sign-off power
flops, 85 (section 1 table)        10.69                --                 6.73                 --                  power_shares
upper levels, 85                   3.03                 --                 3.98                 --                  power_shares
leaf drivers, 85                   4.57                 --                 3.79                 --                  power_shares
gates and subtrees, 85             2.17                 --                 2.22                 --                  power_shares
setup ss func, 75 / 85             +1.983 / +0.415      +1.983 / +0.415    +1.802 / +0.234      +1.802 / +0.234     sign-off slack
setup tt func, 75 / 85             +4.739 / +3.171      --                 +4.510 / +2.942      +4.508 / +2.940     sign-off slack
setup ff func, 75 / 85             +5.162 / +3.698      --                 +5.118 / +3.550      +5.117 / +3.549     sign-off slack
setup shift ss / tt / ff           +17.11/18.11/18.50   --                 +17.11/18.05/18.46   +17.11/18.05/18.46  sign-off slack
hold ss / tt / ff, both modes      +0.493/0.226/0.116   +0.115 (ff)        +0.500/0.243/0.130   +0.515/0.243/0.130  sign-off slack
clock insertion ss, worst / mean   3.288 / 3.174        3.289 / 3.177      3.031 / 2.866        3.032 / 2.867       check_clock, clocks
clock skew ss, sign-off            0.346                --                 0.482                0.483               sign-off clocks
port registers from mean, ss       0.183                --                 0.248                0.249               sign-off clocks
clock slew tt, sign-off            0.124                --                 0.121                0.121               sign-off clocks
ECO update loop, 75 / 85           --                   +2.086 / +0.518    --                   +1.802 / +0.234     eco_path_groups.tcl
ECO config. paths, 75 / 85         --                   +12.865 / +9.729   --                   +13.465 / +10.329   eco_path_groups.tcl
ECO update loop, flow, 85          --                   +0.439             --                   +0.093              ECO log
cells at synthesis                 25,305               25,381             25,167               25,202              sign-off size
cells after routing                42,323               as base            42,411               as base             sign-off placement
rebuffering cells                  10,786               as base            10,811               as base             cell_origins
  SRAM pins / channel              2,344 / 326          as base            2,315 / 292          as base             power_shares
  control / setup repair           1,025 / 6,177        as base            884 / 6,367          as base             power_shares
  scan enable and resets           914                  as base            934                  as base             power_shares
clock tree cells                   1,866                as base            2,046                as base             cell_origins
placed utilization                 50.6%                as base            50.7%                as base             sign-off placement
global route overflow              0                    as base            0                    as base             5_1_grt.log
spares, area; used by ECO          2,541, 20,440        288 of 2235        2,613, 21,000        264 of 2299         spare stage, ECO
static drop, 75 / 85               0.27% / 0.28%        as base            0.26% / 0.28%        as base             sign-off ir
=================================  ===================  =================  ===================  ==================  ====================

Of the 3.7 mW saved at 85 MHz, the sequential share gives 3.96 mW (the page valid flags behind gates),
and the clock share rises by 0.19 mW (the designed tree's cost against the stock tree, above). The
2.0 release run's clock skew read 0.376 ns from ``make check_clock`` and 0.346 ns from sign-off; the
2.1 figures are 0.469 and 0.482 ns, within the 0.7 ns limit.

Rebuffering and slack recovery
------------------------------

The repair cells of B11 by net class (flow/power_shares.py follows each buffer tree from its root driver
to its loads):

==========================  =====  ===========  ============  =====================================
class                       cells  internal mW  switching mW  left as it is, because
==========================  =====  ===========  ============  =====================================
scan enable and resets      934    0.01         0.02          constant in the workload
SRAM pins                   2,315  0.19         0.91          the 0.10 ns slew limit at the pins;
                                                              nets round a macro keep repeaters
channel                     292    0.01         0.08          0.09 mW in all
control and enable fanout   884    0.05         0.19          0.24 mW in all
setup repair                6,367  0.69         2.57          see below
==========================  =====  ===========  ============  =====================================

Taking a buffer out saves its internal power and its input, about a fifth of the share, so the setup
repair class holds about 0.8 mW at the most. The layout tool's power recovery was tried on the
post-tree database of B4, with the cells of the ECO's paths held (1,649 cells on bank-to-bank paths
below 3 ns of slack and on the configuration paths), at margins of 1.0, 0.3 and 0.1 ns and with slack
spending allowed: it changed no cell. No recovery stage is in the flow, and the classes stand as
measured.

ECO revision
------------

The metal-only ECO was run on each candidate base. On B4 its repair left four slew violations (0.83 ns
against 0.5 ns) on the three correction nets from the register block to the banks, about 860 um: repair
buffered them at their middle, and the mapping to spares moved those buffers back to the register block,
to a kit buffer of the net or to a spare by the driver, which then drove the whole wire. The ECO script
now keeps a repair buffer's spare where repair put it unless that place is within 100 um of the net's
driver, and takes a net's own kit buffer only within 60 um (commit 2c28d0e). On B11 the trial ECO ends
with no slew or load violation after two rounds, the update loop at +0.093 ns at 85 MHz in the flow
(B10 +0.143 ns, B9 +0.142 ns, 2.0 +0.439 ns), and the configuration paths at +10.14 ns, against the
flow's setup margin of 0 and the configuration paths' margin of 0.3 ns. On c1b a different net (a
uniform spare driving the four banks' count inputs, 0.55 ns) stayed over the limit, so c1b was not
taken.

In the release run of commit 6c66c58 (runs/signoff_release.rst) the ECO revision of B11 gave
``SIGNOFF PASS`` at both grades: 103.80 mW at 85 MHz against the goal of 105.0 mW, and 97.82 mW at 75
MHz. Sign-off's database and parasitics gave the update loop +0.234 ns at 85 MHz and +1.802 ns at 75 MHz,
and the configuration paths +10.329 ns and +13.465 ns (flow/eco_path_groups.tcl,
``signoff_excerpts/eco_path_groups_2_1.txt``). The ECO used 264 of 2,299 spares and changed no cell and
no clock net (``make check_eco_changes``, the ECO log), only mcon, met1 to met4 and via to via3 differ
in the GDS (``make compare_gds_layers``), and sign-off's frozen check kept ports, pins, pin order,
outline, placement, clock tree, base layers, met5 and via4. Scan shift through every chain and the
four-state check passed on the ECO netlist with the configuration checker bound in, and its
equivalence with the patched RTL was proved (``make signoff``). The port comparison of the patched RTL
with the base (``make eco_compare``) and the configuration checker's bench runs of both revisions run
in CI.
