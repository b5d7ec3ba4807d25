Rate seed sweep of the derivative
=================================

The derivative's judged rates over seeds 1 to 30 of the workload, unequal and review runs, at 75 and
85 MHz, on the RTL shared since commit 8a40f37 (the RTL of release 3.2). Each run judges its rates
against the two-bank bound with the bench's 3% tolerance (Eland-PRF specification, section Two-bank
derivative, Rates). The bench's default draws, which sign-off runs, are not part of the sweep.

In the simulator
----------------

``make rate_seed_sweep`` at commit 3db7b6a, 360 runs in about a minute. The whole table is
runs/rate_seed_sweep.txt, which that command wrote.

=====  ======  ==============  ===========================================================
grade  judged  below the 3%    worst
=====  ======  ==============  ===========================================================
75     180     3               short events, seed 17: 621 against 650 (4.5%)
85     180     1               one link empty, seed 24: 653 against 674 (3.1%)
=====  ======  ==============  ===========================================================

At 75 MHz the three rates below the tolerance are those of the sweep on the RTL of release 3.1, digit
for digit: short events at seed 17 (621 against 650), the review's rate case at seed 2 (642 against
667) and one link empty at seed 24 (653 against 674). At 85 MHz the workload and unequal runs gave the
same rates as at 75 MHz for every seed, and the review run's rates moved in 18 of 30 seeds with the other
clock ratio, so seed 24's one-link-empty case is the one rate below the tolerance there.

The table script was seen to fail on a damaged copy of the sweep's folder: a log cut before its bench
result (``no bench result``), a run whose log said BENCH FAIL with exit status 0, and a run with an
error other than a rate below its bound (``road of pattern 17 missing``). It reported 3 runs failed and
exited 1.

In sign-off's bench binaries
----------------------------

Sign-off builds the bench in Verilator, which draws other traffic from the same seed. Its binaries of
the release 3.2 run (configurations eland_prf_two_banks and eland_prf_two_banks_85, built from commit
33f0f23, whose RTL is the one above) were run over the same seeds and tests by hand, with
``+verilator+seed+1 +test=TEST +seed=N`` and ``+period_ns=11.765`` at 85 MHz, as sign-off starts them.
This run is not a make target, and its logs were not kept.

=====  ======  ==============  ===========================================================
grade  judged  below the 3%    worst
=====  ======  ==============  ===========================================================
75     180     0               review's rate case, seed 24: 645 against 663 (2.7%)
85     180     1               unequal lane 0 case, seed 4: 603 against 625 (3.5%, lane term)
=====  ======  ==============  ===========================================================

The 85 MHz figure is that of the sweep on the RTL of release 3.1 with the same binaries' method.

What this shows and what it does not
------------------------------------

The rates below the bound are the known shortfall of the derivative against the ideal bound of a bank
that never idles. The RTL's changes of release 3.2 (the stop tag, the APB side's view of the core reset)
left them where they were. The sweep does not judge the unequal windows run, whose miss stands apart
(``make check_rate_windows``), and no grant counts were read in it.
