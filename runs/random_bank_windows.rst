Random bank windows of the derivative
=====================================

The unequal windows run judges the derivative's rate on unequal links against the two-bank bound, on an
index whose entries take the bank of their position's parity. Every cell then gives both banks the same
share of its entries. The random bank windows run keeps the links and windows and lets every entry draw
its pattern ID, and with it its bank, at random, on 16 superstrips per layer (one from each group of
four). Rates are in hits per kcycle, and the bound and the 3% tolerance are those of the Eland-PRF
specification, section Two-bank derivative, Rates. All runs below are of the RTL of release 3.2 in the
simulator, with the bench of commit f78ac58.

Runs
----

``make check_random_bank_windows`` at f78ac58 (seeds 1 to 20, a few minutes), and the same target
with ``RANDOM_BANK_WINDOWS=build/random_bank_sweep RANDOM_BANK_WINDOWS_SEEDS="$(seq -s' ' 1 200)"
RANDOM_BANK_WINDOWS_RUNS="two_banks_75 two_banks_85"`` (about 13 minutes)::

  FAIL two_banks 75 MHz seed 14: BENCH FAIL, worst of 8 windows 7.5% below its bound
  two_banks 75 MHz: 63 of 160 windows below the bound by more than the tolerance, in 20 runs, worst 7.5% below (seed 14, window 3)
  two_banks 85 MHz: 63 of 160 windows below the bound by more than the tolerance, in 20 runs, worst 7.5% below (seed 14, window 3)
  four_banks 75 MHz: 0 of 160 windows below the bound by more than the tolerance, in 0 runs, worst 0.0% below (seed 9, window 3)
  two_banks 75 MHz: 573 of 1600 windows below the bound by more than the tolerance, in 194 runs, worst 9.1% below (seed 192, window 3)
  two_banks 85 MHz: 574 of 1600 windows below the bound by more than the tolerance, in 194 runs, worst 9.0% below (seed 192, window 3)

The worst window::

  note: random_bank_windows_3 window 3 (6000 cycles): hits_per_kcycle 567.0, lane term 623.5 (lane 0), bank term 627.6 (bank 0), bound 623.5, 9.1% below
  ERROR [700601695] random_bank_windows_3: 567 hits per kcycle, below the bound 623 (lane 0) by more than 3%

=====================  ==========  ==============  ===============  ===========================
run                    layout      seeds           windows over 3%  worst window
=====================  ==========  ==============  ===============  ===========================
unequal windows        two-bank    1 to 20 (3.2)   20 of 160        5.5% (seed 13, window 2)
random bank windows    two-bank    1 to 20         63 of 160        7.5% (seed 14, window 3)
random bank windows    75 MHz      1 to 200        573 of 1,600     9.1% (seed 192, window 3)
random bank windows    85 MHz      1 to 200        574 of 1,600     9.0% (seed 192, window 3)
random bank windows    four-bank   1 to 20         0 of 160         within the bound
=====================  ==========  ==============  ===============  ===========================

The two-bank rows of seeds 1 to 20 hold at both grades. The unequal windows row is that of
runs/release_3_2.rst. Over 1,600 windows at 75 MHz half fell more
than 2.3% short, one in ten more than 4.9% and one in a hundred more than 7.3%. Of the windows more than
3% short, about 70% were bounded by lane 0's term and the rest by the busier bank's. The worst figure
rose with the number of seeds (7.5% over 20, 9.1% over 200), so it bounds nothing.

Cause
-----

A lane sends each entry to its queue at the entry's bank, and passes a word of two entries only when
every bank that the word needs has room for it. A cell whose valid entries fall on one bank fills the
lane's queue at that bank, and the lane's later entries for the other bank wait behind it, so the other
bank can idle while the first one drains. The parity index never gives one bank more than four entries of a cell, so it
meets these bursts less often. Where lane 0's lookup and the busier bank both have to run without a gap,
every such stop costs rate that the window does not recover.

To see the queue depth's part, copies of the derivative's RTL with ``QUEUE_DEPTH`` of 16 and 32 in the
package were run at 75 MHz by hand. This is not a make target and its logs were not kept.

=============  ============================  ==========================
queue entries  seeds                         worst window
=============  ============================  ==========================
8              1 to 20, 55, 174, 181, 192    9.1% (seed 192)
16             1 to 20                       2.3%, none over 3%
16             55, 174, 181, 192             3.5% at seeds 55 and 192
32             2, 3, 13, 14, 55, 174, 192    1.9% (seed 55)
=============  ============================  ==========================

Deeper queues narrow the shortfall and do not remove it. Queues of 16 entries drew 84.343 mW at 85 MHz
in their layout of release 3.2's work, against the goal of 83.4 mW (runs/release_3_2.rst), and queues
of 32 would take twice as many flops again. The derivative keeps 8 entries, and the miss is listed.

Checks
------

The target was seen to fail on a bad input. With the run's cycle limit at 150,000 the 85 MHz runs of
seeds 11, 17 and 18 ended in the watchdog during their eighth window, and the target reported ``8 windows
judged in 7 cases``. The limit is now 200,000 cycles, because loading 16 superstrips per layer takes
longer in core cycles at 85 MHz. The unequal windows run gave the same logs before and after the bench
change, apart from one warning's line number (``make check_rate_windows``, 15 runs).

``make signoff`` on a clean checkout of commit 3b9544f, which carries this bench, rebuilt the three
layouts and ended in 88 minutes with 36 passed, 0 failed and 3 open. Every own check passed, and so did
the record step of each configuration (20 of 20 items)::

  eland_prf_two_banks: SIGNOFF OPEN eland_prf_two_banks (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults
  eland_prf_two_banks_85: SIGNOFF PASS eland_prf_two_banks_85: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN check_rate_windows: missed, listed in tb/pending as two_banks_rate_windows
  OPEN check_random_bank_windows: missed, listed in tb/pending as two_banks_random_bank_windows
  36 passed, 0 failed, 3 open

The four four-bank configurations gave SIGNOFF PASS. The derivative's open item at 75 MHz is the listed
gate-level review case from seed2.

Not run: sign-off's bench binaries were not run on this test, so the figures are the simulator's only,
and no grant counts were read in these runs.
