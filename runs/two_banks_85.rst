Two-bank derivative at 85 MHz
=============================

Release 3.1 gives the two-bank derivative the 85 MHz grade on the layout that it is signed at 75 MHz
on. This record runs from the release 3.0 database judged at 85 MHz to the layout that closed. Setup
is at ss and hold at ff. "Flow" figures are the flow's stage reports, and "path report" figures come
from ``make two_banks_path_report``, which reads the source constraints of a grade after extraction,
as sign-off does, with ``scan_en`` and ``test_mode`` free as in the flow.

Starting point
--------------

The release database of 87f434f, from a clean checkout, was judged with the new configuration before
its limits were locked::

    signoff run signoff/eland_prf_two_banks_85.toml --only bench,slack,clocks,electrical,power
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: bench_hits_per_kcycle=664 bench_bank_updates_per_kcycle=1000 bench_road_latency_cycles=11
             bench_unequal_hits_per_kcycle=624 power_mw=81.805 period_ns=11.765 setup_slack_ns=0.025438
             hold_slack_ns=0.12386

The bench, electrical and power checks passed as well. In the flow's reading of the same database at
11.765 ns the core misses, by up to 0.143 ns::

    path max slow:  -0.143 ns  g_lane[0].u_lane.u_hit_fifo.count[1]$_DFF_PP0_/Q -> g_lane[0].u_lane.u_link.hit_ready$_DFF_PP0_/D
    path max slow:  -0.122 ns  g_bank[1].u_bank.read_page$_DFF_P_/Q -> g_bank[1].u_bank.u_state.g_512.u_macro/addr1[4]
    path max slow:  -0.097 ns  u_event_control.stop_tag[1]$_DFF_PP0_/Q -> g_lane[1].u_lane.u_link.hit_ready$_DFF_PP0_/D

Sign-off reads +0.025 ns on this database, because its port budgets and its worst path take other
reference pins and another extraction. The reset release from ``rst_n`` through the reset synchronizer's
test-mode bypass reads +0.954 ns at 85 MHz here. The -0.148 ns expected for it came from the layout of
3b75fcf, which release 3.0 replaced, so no exception was needed for that path.

First layout: placed for 85 MHz
-------------------------------

With the 85 MHz constraints from the floorplan on, the tree builder stopped with CTS-0900 at clusters
of 80 um, the release 3.0 setting. At 90 um it built, and the routed flow read +0.272 ns. Read with the
constraints after extraction, the same database gave +0.001 ns::

    path max slow:   0.001 ns  hit1_data[0] -> g_lane[1].u_lane.u_link.link_tag[4]$_DFFE_PP0P_/D

The flow read its constraints right after the tree builder, before the tap and leaf balance and
without wires, so ``at_mean_arrival`` took lane 3's hit FIFO as the reference of every core port. The
routed tree clocks that pin 0.27 ns ahead of the mean, so the flow counted 0.27 ns of input budget that
sign-off does not give, and hold repair put a 0.59 ns delay cell on ``hit1_data[0]``. Sign-off read
+0.089 ns at 85 MHz and 83.996 mW. The derivative's post-tree step now reads the constraints again once
the tree is balanced (``flow/post_cts.tcl``). The four-bank block keeps the repair it was released with.

Second layout: constraints read after the balance
-------------------------------------------------

The flow and the path report then agreed (+0.478 ns, bank 0's ``read_close`` to its read address), and
the hit links kept +0.894 ns. Sign-off's power check gave 83.946 mW at 85 MHz, over the goal of 83.4 mW.
The power by share (``flow/power_shares.py``) put the cause in the clock levels between the taps and
the leaf clusters:

==========================  ===============  ===============
share at 85 MHz             release 3.0      second layout
==========================  ===============  ===============
clock upper                 1.911 mW         4.020 mW
clock leaf                  2.749 mW         2.832 mW
clock gates and subtrees    1.923 mW         1.754 mW
rebuffering, setup repair   2.449 mW         2.426 mW
total                       81.805 mW        83.946 mW
==========================  ===============  ===============

The tree builder had put 21.8 mm of wire in those levels against 9.7 mm on the release 3.0 placement,
at the tree step, with 13 levels against 8. On the placement for 85 MHz it stopped at 75 and 80 um and
built at 70, 85 and 90 um, with 16.4 to 21.8 mm there (tools/README.rst, section Notes). The difference
follows the placement that the tree builder is given, since the designed upper levels come from the same
script.

Third layout: the release 3.0 placement, closed at 85 MHz
----------------------------------------------------------

The derivative now keeps the placement of release 3.0, made with the 75 MHz constraints, and takes the
85 MHz constraints from the clock tree on (``CLOSURE_SDC``). Its global placement DEF is identical to
that of 87f434f, and the tree builder finishes at 80 um as before. A trial of this layout missed the
clock check at one SRAM::

    FAIL clock slew tt: 0.154 ns at g_bank[0].u_bank.u_state.g_512.u_macro/clk0, limit 0.150 ns

The pin is driven by a buf_1 of the tree builder, which repair for 85 MHz moved by 6.9 um. In the
derivative, a drive-1 cell at an SRAM clock pin is now taken to drive 2 (``flow/sram_clocks.tcl``),
which sized four drivers, those of both banks' pins. The four-bank block has five clkbuf_1 at its SRAM
clock pins and keeps them.

With that, global routing left no edge short of tracks (33 edges over the adjusted capacity, all with
free tracks), detailed routing ended with no violation, and the flow and the path report agree at
+0.364 ns. The bank's reads of its own macro and the lane's stall loops, which missed on the
release 3.0 database, were closed by sizing and buffering in the repair for 85 MHz. The RTL is unchanged.

Before and after
----------------

Both databases are read the same way at both clocks. Path classes are from the path report, the rest
from sign-off and the flow's clock check.

==========================================  ==========  ==========  ==========  ==========
figure                                      3.0, 75     3.0, 85     3.1, 75     3.1, 85
==========================================  ==========  ==========  ==========  ==========
bank read, queue head to read address       +1.518      -0.050      +2.125      +0.557
bank read, ``read_page`` to read address    +1.446      -0.122      +2.097      +0.529
bank read, ``read_close`` to read address   +1.532      -0.036      +1.932      +0.364
update loop, to write data                  +7.302      +5.734      +7.181      +5.613
lane stall loop, to ``hit_ready``           +1.425      -0.143      +2.019      +0.451
lane credits                                +1.525      -0.043      +2.071      +0.503
hit link inputs                             +1.798      +0.230      +2.396      +0.828
reset release, through the bypass           +1.895      +0.954      +2.548      +1.608
path report, setup at ss                    +1.332      -0.143      +1.932      +0.364
sign-off, setup at ss                       +1.593      +0.025      +2.086      +0.518
sign-off, hold at ff                        +0.124      +0.124      +0.113      +0.113
power, mW                                   76.61       81.805      76.750      81.956
==========================================  ==========  ==========  ==========  ==========

==========================================  ==============  ==============
figure                                      release 3.0     release 3.1
==========================================  ==============  ==============
cells added by repair                       10,192          10,438
of which rebuffering                        8,217           8,491
of which hold                               366             360
clock tree cells                            1,707           1,707
insertion at ss (flow's clock check)        3.05 ns         3.054 ns
skew at ss (flow's clock check)             0.55 ns         0.557 ns
clock slew at tt (flow's clock check)       0.139 ns        0.133 ns
worst clock-net load slew at ss             0.439 ns        0.442 ns
==========================================  ==============  ==============

The repair for 85 MHz added 246 cells in all (274 more rebuffering cells, fewer of the other kinds),
and power at 85 MHz rose by 0.151 mW, 0.2% against the goal's 2%. At 75 MHz the new database draws 76.750 mW, 0.14 mW more than release 3.0.

Bench rates at both grades
--------------------------

Sign-off's bench runs at each configuration's clocks, so the draws meet the design at another clk to
pclk ratio at 85 MHz. Every rate is within its tolerance of 3% at both grades on the default draws.

===============================  ==============  ==============
rate case, hits per kcycle       75 MHz          85 MHz
===============================  ==============  ==============
workload, equal links            643 of 643      664 of 664
unequal, lane 0 double           619 of 625      624 of 624
unequal, rotating                632 of 634      645 of 639
unequal, one link empty          655 of 656      656 of 663
review, equal links              649 of 648      671 of 674
review, short events             612 of 622      568 of 571
===============================  ==============  ==============

Each entry is the measured rate of the bench's log and the bound that the run's own traffic sets.

The 85 MHz bench binary of sign-off's run was also run by hand over seeds 1 to 30 of the workload,
unequal and review runs (``+seed=N +period_ns=11.765``), as the 75 MHz bench was for release 3.0. Of
the 180 judged rates one fell more than 3% below its bound, and its run failed::

    ERROR [65201289] unequal_links_lane0_double: 603 hits per kcycle, below the bound 625 (lane 0) by more than 3%

That is the lane term, lane 0 with twice the hits of the others at four lookup cycles per hit, at seed 4
(3.5% short). The next worst were 2.4% short. The three seeds that fell short at 75 MHz passed at 85 MHz
(short events at seed 17, 602 of 608; the review's rate case at seed 2, 691 of 689; one link empty at
seed 24, 649 of 649), since the other clock ratio moves the draws' timing. The shortfall is of the same
kind as at 75 MHz, a design that idles where the ideal bound assumes none, and the derivative's RTL is
frozen, so it stays listed and the bench and its tolerance are unchanged. The lane idle cycles of seed 4
were not counted.

Not checked here
----------------

- The tree builder's stop at 75 and 80 um on the placement for 85 MHz was not narrowed further, and its
  cause is not known.
- The heavier trees at 70 to 90 um were compared at the tree step by wire and levels, and only the one at
  90 um was routed and measured for power.
