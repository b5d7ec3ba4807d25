Bank count at first synthesis
=============================

The state-bank count moves the size most, so the first full synthesis was made at both accepted
values. Both runs used the slow corner (ss, 100 C, 1.60 V), the same RTL and the same script, with
registers kept by name. The two-bank netlist comes from a copy of the RTL with ``BANK_COUNT``
changed in the package (``make synth_two_banks``).

============  ======  =========  ===========  ======
BANK_COUNT    cells   registers  clock gates  macros
============  ======  =========  ===========  ======
4             25,415  8,529      287          8
2             19,862  6,258      189          6
============  ======  =========  ===========  ======

Figures are from commit 334d04b. An earlier build, before the control unit was complete, gave
27,375 and 19,040.

The requirements estimate about 32,000 cells. With ``BANK_COUNT`` at 4, the largest accepted value,
synthesis gives about 25,400, so the plan's size is corrected to that figure, and the size stands
without an open item. The locked limit of 64,000 cells is the size check's ceiling, which allows for
other synthesis settings, and not the estimate.

We keep ``BANK_COUNT`` = 4. It lies nearer the planned 32,000 cells, it is the planned value,
and it is the only one that sustains one update per bank per cycle at the full hit rate. With two
banks each bank would have to take two to three survivors per cycle, which its one-update
pipeline cannot do.

The floorplan scripts accept four banks only. A two-bank layout would need its own macro rows,
which we have not drawn.
