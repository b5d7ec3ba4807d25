First whole sign-off run
========================

The routed layout of commit 132aa9d, with the bench and RTL of commit c6e5c77, was judged by the
whole sign-off run in both modes (``func`` and ``shift``) at ss, tt and ff, and then once more with
``--record`` to write ``runs/signoff.csv``. Both runs ended the same way, after 19 minutes at 10
cores. The summary lines are in ``signoff_excerpts/eland_prf_summary.txt``.

::

  PASS  slack        48 of 48 items passed, 108 s
  PASS  clocks       16 of 16 items passed, 198 s
  PASS  gatesim      20 of 20 items passed, 194 s
  PASS  lvs          11 of 11 items passed, 668 s
  PASS  drc          3 of 3 items passed, 1164 s
  SIGNOFF PASS eland_prf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first of the two runs, before ``runs/signoff.csv`` existed, failed only its ``record`` check,
which needs that file.

==================================  ============================  ==========
figure                              result                        limit
==================================  ============================  ==========
setup slack, func, ss               +0.631 ns                     0
setup slack, shift, ss              +16.598 ns                    0
hold slack, ss / tt / ff            +0.264 / +0.166 / +0.113 ns   0
mean clock latency at ss            3.002 ns                      3.5 ns
clock skew                          0.317 ns                      0.7 ns
port skew                           0.184 ns
clock slew at tt                    108 ps                        150 ps
router violations, DRC markers      0, 0                          0
static IR drop                      0.05% (0.9 mV)                3%
power on the workload run, tt       101.4 mW                      none
line and branch coverage            98.9%, 98.1%                  90%
mutants caught                      28 of 30, 20 of 20            26, 14
==================================  ============================  ==========

The worst setup path at ss in the core clock still starts at a hit input, through the newest-tag
compare of lane 3 into ``u_link.link_tag[3]``.

Two survivors stayed in the mutant draw. ``u_registers.request_sync_filled[1]`` inverted shows at the
ports only with core resets shorter than the 120 ns minimum, which the bench does not apply.
``g_lane[0].u_lane.read_pending`` stuck at 1 reloads the index read-data register on every edge.
Its only reader takes it one edge after the load, so the ports see no difference, and we count it as
equivalent without a proof.

Caveats. SRAM timing, power and drop rest on the SRAMs' typical-only Liberty views (with 10% derate
on timing and 6 mW added per SRAM on power), so those figures are estimates. The drop was computed
with the block's 65 met5 supply straps as ideal sources, so it is the block's own share. The chip
grid's drop from its bumps to those straps adds to it and must fit in the rest of the 3%. Glitch
power is not counted.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit efdd4a0, with an empty build folder. It
rebuilt the layout from the RTL and gave the same figures, with ``record`` now compared against
``runs/signoff.csv``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff
  PASS check_floorplan
  PASS check_clock
  PASS check_scan_shift
  PASS check_four_state
  6 passed, 0 failed

The whole target took 19.5 minutes at 10 cores for sign-off and 8 threads for the flow.
