Release 3.2: the stop tag, the APB side's view of the core reset, and the layouts again
=======================================================================================

Two faults of the RTL that the four-bank block and the derivative share were mended (design review,
rows F1 and F2), so every layout was made again: the four-bank base, the ECO revision on it and the
derivative. This record gives the checks that showed each fault, the layout runs that followed, and
the derivative's rate on unequal links (row F4), which stays missed.

Stop tag
--------

The stop tag runs are recorded in runs/stop_tag.rst. Five cases hung the RTL of release 3.1 for ever
after enable was cleared, and all pass on the mended RTL (commit a90bdb3, then 8a40f37 with the
registered distances).

Synthesis then put the new stop tag logic, from a lane's current tag through the oldest-lane compare
and the distances to ``u_event_control.stop_tag``, latest in the design (FLOW-046 in the synthesis log;
0.006 ns to spare at 75 MHz in the derivative's estimate). With the base and the lanes' distances
registered (commit 8a40f37) the latest path left the stop tag.

Reset crossings
---------------

``make check_reset_crossings`` lists each pin of the other clock domain that a reset port reaches in
the synthesized netlist. On the RTL of release 3.1 (commit 6cf41ec)::

  rst_n into pclk: forbidden u_apb.apb_pready$_DFF_PP0_/D (from u_apb.u_acknowledge_sync.sync_out$_DFF_PP0_/RESET_B)
  rst_n into pclk: forbidden u_apb.apb_pslverr$_DFFE_PP0P_/D (from u_apb.u_acknowledge_sync.sync_out$_DFF_PP0_/RESET_B)
  rst_n into pclk: forbidden u_apb.request$_DFFE_PP0P_/D (from u_apb.u_acknowledge_sync.sync_out$_DFF_PP0_/RESET_B)
  rst_n into pclk: forbidden u_apb.u_read_data_gate.u_gate/GATE (from u_apb.u_acknowledge_sync.sync_out$_DFF_PP0_/RESET_B)
  FAIL rst_n into pclk: 13 reached in pclk, 8 forbidden, 0 without either clock

The other four forbidden pins were the hold gate's enable, both synchronizer flops' RESET_B and the
second stage's D. With the acknowledge synchronizer cleared on pclk from ``core_running`` (commit
a90bdb3) the same netlists give::

  rst_n into pclk: allowed u_apb.core_running$_DFF_P_/D (from rst_n)
  rst_n into pclk: allowed u_apb.u_acknowledge_sync.stage$_DFF_P_/D (from u_registers.acknowledge$_DFFE_PP0P_/RESET_B)
  PASS rst_n into pclk: 5 reached in pclk, 0 forbidden, 0 without either clock
  PASS presetn into clk: 1 reached in clk, 0 forbidden, 0 without either clock

The four-bank block, the ECO revision and the derivative gave the same lines. No zero-delay
simulation shows the fault, so the check stands in for a test. Its self-test synthesizes a copy of the
RTL with the asynchronous clear put back and must fail it on the listed pins.

Frozen RTL comparisons
----------------------

Without a patch the frozen comparisons first differ in the core-reset sweeps of the resets and review
runs, where an access that the core carried out before ``rst_n`` fell now ends OKAY and the frozen RTL
refused it::

  run +test=review
  FAIL ports: apb_prdata is 0 in the ECO revision and 3 in the base at pclk cycle 5317, 212667.100 ns
  run +test=resets
  FAIL ports: apb_prdata is 1 in the ECO revision and 0 in the base at pclk cycle 5305, 212187.100 ns

(The comparison bench calls the frozen copy the ECO revision.) With the synchronizer change given to
the frozen copy as a patch (``tb/frozen_acknowledge_clear.patch``) every run matches at every port in
every cycle, for the four-bank block (6 of 6 runs) and the derivative (7 of 7), so none of these runs
reaches a case that the stop tag's change alters.

Four-bank layouts
-----------------

The layout closes against the 85 MHz constraints, so the figures below are at 85 MHz. Insertion,
skew and the worst clock-net slew are the flow's clock check on the routed database (bars 3.5 ns,
0.7 ns and 0.45 ns at ss), and power is sign-off's at 85 MHz (goal 105.0 mW).

=====================================  ===========  ========  ==========  =========  ==========
layout                                 insertion    skew      net slew    setup      power
=====================================  ===========  ========  ==========  =========  ==========
a90bdb3, clusters of 100 um            tree builder stopped (also at 80, 90, 95 and 101 um)
8a40f37, 100 um                        3.388 ns     0.636 ns  0.507 ns    +0.028 ns  104.33 mW
same, 90 um                            3.176 ns     0.523 ns  0.394 ns    +0.017 ns  106.30 mW
same, bufinv barred from the builder   3.056 ns     0.535 ns  0.405 ns    +0.161 ns  105.12 mW
bufinv in the driver rule (0.40 ns)    3.345 ns     0.630 ns  0.493 ns    --         --
bar 0.35 ns, sized after the balance   3.346 ns     0.740 ns  0.459 ns    --         --
and a twin for tap 02's driver         3.441 ns     0.860 ns  0.392 ns    --         --
sized before the balances (c78d265)    3.471 ns     0.647 ns  0.431 ns    +0.193 ns  104.48 mW
=====================================  ===========  ========  ==========  =========  ==========

Setup is sign-off's at 85 MHz where a power figure is given, which came from the same run. At
8a40f37 with 100 um clusters sign-off's electrical check failed on 34 clock pins, up to 0.522 ns at
tap 31's first loads (0.5 ns allowed). Their drivers were the tree builder's bufinv_8 and bufinv_16
cells, whose rising edges reached about 0.50 ns at ss on placement estimates against 0.25 ns falling.
The driver rule of the flow had no bufinv kind, so it never sized them. A clkinv_16, the same function,
gave 0.32 ns on the same net. Clusters of 90 um and a builder barred from bufinv both met the slews, but
drew 106.30 and 105.12 mW, over the goal: without bufinv the builder laid 28.8 mm of wire above the
leaves against 23.9 mm.

With bufinv in the rule two drivers were left. A clkbuf_1 below a clock gate read 0.394 ns on
estimates and 0.493 ns routed, so the bar went from 0.40 to 0.35 ns, and a clkinv_16 under tap 02
drove ten clkinv_16 at 0.457 ns, at the largest size of its kind, so it got a twin. Sized after the
leaf balance, as the rule had been, these cells moved their sinks early and the skew reached 0.74 to
0.86 ns. Sized before the tap and leaf balances, the tree met every bar.

Two-bank derivative
-------------------

=====================================  ===========  ========  ==========  =========  ==========
layout                                 insertion    skew      net slew    setup      power
=====================================  ===========  ========  ==========  =========  ==========
8a40f37 with queues of 16, 80 um       2.963 ns     0.519 ns  0.449 ns    +0.289 ns  84.343 mW
c270a90, queues of 8                   --           --        0.445 ns    +0.110 ns  82.948 mW
driver bar 0.35 ns                     3.040 ns     0.452 ns  0.438 ns    +0.170 ns  82.900 mW
sized before the balances (c78d265)    3.068 ns     0.441 ns  0.438 ns    +0.231 ns  82.867 mW
=====================================  ===========  ========  ==========  =========  ==========

Queues of 16 entries met the unequal windows run (every window of seeds 1 to 5 within 1.4% of its
bound) but drew 84.343 mW at 85 MHz against the goal of 83.4 mW. The power by share put 1.6 mW more in
the clock levels between the taps and the leaf clusters (3.533 against 1.911 mW in release 3.0) and
0.5 mW more in the leaf levels, with 64 more clock gates among the sinks. The queues stay at 8 entries.

Rate on unequal links
---------------------

``make check_rate_windows`` (seeds 1 to 5) and the same run over seeds 1 to 20
(``RATE_WINDOWS_SEEDS``), on the RTL of c270a90::

  FAIL two_banks 75 MHz seed 1: BENCH FAIL, worst of 8 windows 3.9% below its bound
  PASS four_banks 75 MHz seed 1: worst of 8 windows 0.1% above its bound, in 6 s
  note: unequal_windows_2 window 2 (6000 cycles): hits_per_kcycle 582.0, lane term 624.5 (lane 0), bank term 615.7 (bank 1), bound 615.7, 5.5% below

=================  ==============  ==============  =========================
seeds              windows over 3% runs failed     worst window
=================  ==============  ==============  =========================
1 to 5, 75 MHz     4 of 40         5 of 5          3.9% (seed 1)
1 to 5, 85 MHz     4 of 40         4 of 5          3.9% (seed 1)
1 to 20, 75 MHz    20 of 160       17 of 20        5.5% (seed 13)
1 to 20, 85 MHz    20 of 160       16 of 20        5.5% (seed 13)
=================  ==============  ==============  =========================

The four-bank block met every window of all 20 seeds. The miss stands in tb/pending, and make signoff
runs the check and reports it as open.

Configuration checker
---------------------

``make check_config_paths`` ran each word of a description's runs as a run, so ``+test=backpressure
+seed=3`` became a second backpressure run and a workload run at seed 3 in a folder named 3 ("runs: 12
base and 13 ECO"). Each entry is now one run ("runs: 11 base and 12 ECO"), and a count of the runs made
fails the check when one is missing. Its self-test
(``make check_config_paths_selftest``) gives it a description with an unknown test, an entry that is
no plusarg and a run named twice, and the check must fail on each.

Release run
-----------

The clean-checkout run of commit 5b6d304 (runs/signoff_release.rst, section Release 3.2) gave these
figures, beside release 3.1's (commit cb3abad). Setup and power are sign-off's, the clock figures the
flow's clock check on the routed database.

=========================================  ==============  ==============  ==============  ==============
figure                                     four-bank 3.1   four-bank 3.2   two banks 3.1   two banks 3.2
=========================================  ==============  ==============  ==============  ==============
setup at ss, 75 MHz                        +1.802 ns       +1.761 ns       +2.086 ns       +1.799 ns
setup at ss, 85 MHz                        +0.234 ns       +0.193 ns       +0.518 ns       +0.231 ns
hold, worst (ff)                           +0.130 ns       +0.121 ns       +0.113 ns       +0.117 ns
power at 75 MHz                            97.78 mW        98.44 mW        76.75 mW        77.54 mW
power at 85 MHz                            103.77 mW       104.48 mW       81.956 mW       82.867 mW
clock insertion at ss, tt, ff (latest)     3.03 ns at ss   3.471, 1.904,   3.054 ns at ss  3.068, 1.706,
                                                           1.281 ns                        1.155 ns
clock skew at ss                           0.47 ns         0.647 ns        0.557 ns        0.441 ns
worst clock-net slew at ss                 --              0.431 ns        0.442 ns        0.438 ns
cells at synthesis                         25,167          25,949          19,856          19,759
ECO update loop at 85 MHz, sign-off        +0.234 ns       +0.385 ns       --              --
spares used by the ECO                     264             260             --              --
=========================================  ==============  ==============  ==============  ==============

Not run
-------

The routed netlists were not simulated with the kit's timing checks, so the crossing check is the only
evidence for the APB fault. The 30-seed sweep of the bench's rate runs was not repeated on the new RTL.
