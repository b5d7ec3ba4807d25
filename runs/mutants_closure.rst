Mutant survivors
================

Sign-off's mutant check on the RTL of commit b0642b0 catches 28 of the 30 mutants drawn over all
modules and all 20 in control logic. We ran it with 4 jobs, before and after the bench change below,
with the same result::

  PASS  mutants      2 of 2 items passed, 81 s
          note: survivor 2 (all): rtl/eland_registers.sv:69: u_registers.request_sync_filled[1] inverted (Yosys's $aldff, pin Q, bit 1 of 2)
          note: survivor 9 (all): rtl/eland_lane.sv:204: g_lane[0].u_lane.read_pending stuck at 1

Both survivors stay. Neither shows at the ports while the clocks run at their specified periods and
every reset lasts at least its 120 ns minimum, so no test within the specification can catch them.

Index read-data enable held at 1
--------------------------------

``read_pending`` opens the clock gate of a lane's index read-data register on the edge after the
lane's SRAM read. Held at 1, the register reloads on every clk edge. Its only reader is the response
register, which on the edge after ``index_done`` takes the word of the lane that ``request_address``
selects. For an index read that word was loaded one edge earlier from the same SRAM read in both
designs. They part only if the address names another lane by the time the read ends. The response
then takes a register that the original last loaded on an older register read and the mutant on the
last SRAM read of any kind.

The address is held from its capture until the acknowledge has returned. It can change during an
index read only if an APB reset drops the request and the APB side leaves its reset and takes a new
access before the read ends. The core ends the read at most five clk edges after the reset (two
synchronizer stages and three edges of the read), 66.7 ns at 13.333 ns. The APB side needs two pclk
edges to leave its reset and a third to take the access, at least 80 ns at 40 ns. At the specified
clocks this holds for an APB reset of any length.

We made a copy of the RTL with lane 0's ``read_pending`` set to 1 by its reset and on every edge,
synthesized it with the project's synthesis settings (registers kept, stored polarity kept), and
proved it from reset against the RTL with the equivalence tool. The job holds both resets low for
four ticks and then leaves every input free, lists both clocks and holds scan off. The tool lets the two clocks tick in any order, so pclk may tick several times within one clk
period. It found a difference at ``apb_prdata`` in every form of the job. The same boxed job with the
unmutated RTL as the candidate proves the two equal, so the difference comes from the mutant and not
from the job.

==========================================================  ==================================  =======
job                                                         result                              time
==========================================================  ==================================  =======
whole design                                                differs at apb_prdata, frame 562    34 s
lanes' index access, register block and APB slave, other    differs at apb_prdata, frame 3858   8 s
modules boxed and compared at their pins
the same, presetn held high after power-up                  differs at apb_prdata, frame 2512   72 s
whole design, presetn held high after power-up              no answer at its 618 s share        620 s
boxed, unmutated RTL                                        equal                               0.3 s
==========================================================  ==================================  =======

The tool's lines and job settings are in ``tools/mutant_proof.txt``. Its traces are marked incomplete
and do not replay as runs of the design, so we read the path from the RTL and showed it in a short
simulation outside the testbench. After power-up it writes index words, reads lane 0 word 0
(``AAAA0000``), starts a read of lane 1 word 0 (``CCCC0001``), pulls ``presetn`` low for 2 ns when
the core starts that read, and then reads lane 0 word 5 (``DDDD0005``).

=================  ===============  ===============
clk period         original         mutant
=================  ===============  ===============
13.333 ns          CCCC0001         CCCC0001
16 ns              DDDD0005         DDDD0005
20 ns              AAAA0000         unknown
100 ns             AAAA0000         unknown
=================  ===============  ===============

From a 20 ns core clock on, the new access is answered from lane 0's read-data register. At
13.333 ns the 2 ns reset is also too short for the acknowledge rule of the specification's minimum
length table, and both designs hand the cut read's word to the new access. A reset of 120 ns excludes
that case, which does not involve the mutant.

The equivalence of this mutant rests on the ratio of the clock periods, which the equivalence tool
cannot be given, so no proof stands and no make target was added for it. A test at the specified
clocks and reset lengths cannot show the difference.

Request synchronizer filled flag inverted
-----------------------------------------

After a core reset the register block takes no request until it has seen the request low. The request
synchronizer shows its reset value for two clk edges after the core's reset is released, and
``request_sync_filled[1]`` marks the edge from which its output is a sample. Inverted, it lets
``request_seen_low`` be set from the reset value on the first edge, so the core would take a request
still high from an access cut by the reset. The APB side drops that request on the second pclk edge
after ``rst_n`` falls, at most 80 ns, and the core's synchronizer takes its first sample on the third
clk edge after ``rst_n`` rises. Any core reset longer than about 53 ns therefore leaves the request
low when it is first sampled, and both designs act alike. The same short simulation, with a write of
5 to THRESHOLD cut by a core reset at four offsets, gives:

===============  ===========================  ===========================
rst_n low        original, THRESHOLD after    mutant, THRESHOLD after
===============  ===========================  ===========================
20 ns            6 at all offsets             5 at three of four offsets
40 ns            6 at all offsets             5 at one of four offsets
60 to 120 ns     6 at all offsets             6 at all offsets
===============  ===========================  ===========================

Resets at the minimum in every cycle of a crossing
--------------------------------------------------

The reset_random run sweeps both resets over an APB write and an APB read of THRESHOLD in 13 ns steps
from the setup phase to 330 ns, each reset started a quarter clk period after a falling clk edge and
held for exactly ``RESET_MINIMUM_NS``. The random rounds before the sweeps hold the reset that rises
second for 0 to 4 clk periods longer, so that either may rise first. The code showed the length but not
that the starts reach every cycle of the crossing, so the run now checks both during the sweeps. Every
pulse of ``rst_n`` and ``presetn`` must last 120 ns, and resets must start in every pclk cycle of the
access, from the setup phase to three pclk periods after ``apb_pready``. The run prints the count of
starts in each pclk cycle::

  both_reset_every_phase_of_write: resets of 120.0 ns by pclk cycle of the access 1 3 3 3 3 3 3 3 4, apb_pready on pclk edge 4
  both_reset_every_phase_of_read: resets of 120.0 ns by pclk cycle of the access 1 3 3 3 3 3 4 3 3, apb_pready on pclk edge 4

With the bench's clock phases a read of THRESHOLD crosses as below, timed in the simulation from the
setup phase. The sweeps reach cycles 0 to 8, so every step of the crossing was hit.

==========  ===============================================================
pclk cycle  step of the crossing
==========  ===============================================================
0           setup phase, request low
1           request high (20 ns), synchronized (46 ns), acknowledge (60 ns)
2           acknowledge in the APB side's synchronizer
3           acknowledge seen (100 ns)
4           ``apb_pready`` and request low (140 ns), seen by the core (166 ns),
            acknowledge low (180 ns)
5           acknowledge low in the APB side's synchronizer
6           acknowledge seen low (220 ns), crossing idle
7, 8        after the crossing
==========  ===============================================================

The check failed as it should on two damaged copies of the bench. With the sweep's reset held for
119.5 ns it gave ``presetn held low 119.500 ns in a sweep, not the minimum`` and the same for
``rst_n``. With a sweep step of 50 ns it gave ``no reset started in pclk cycle 1 of the access`` and
the same for cycle 6. The bench passed in sign-off (``PASS  bench  14 of 14 items passed, 14 s``) and
the run passed in the simulator with seeds 1 and 2.

Left open
---------

- Both survivors stay, for the reasons above.
- The sweeps reach every pclk cycle by construction, but not every clk cycle. The bench's clk of
  13.334 ns drifts against pclk by 2 ps a period, and where the setup phase passes a clk edge within a
  sweep the count of clk edges to the reset jumps by two. In the sign-off run, counted from the setup
  phase, the read sweep had no start 5 clk edges in. Counted from the pclk edge that raises the
  request, both sweeps reached every clk cycle, but that holds for this run only. Placing the sweep's
  resets by clk edges after that pclk edge would make it hold by construction.
- After the bench change sign-off's gate-level and coverage checks also passed
  (``PASS  gatesim  20 of 20 items passed, 80 s``, ``PASS  coverage  3 of 3 items passed, 15 s``), on
  the netlists that the build folder held at the time. The other sign-off checks were not run.
