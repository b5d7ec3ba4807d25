First routed layout
===================

The placed design of commit 132aa9d was taken through the clock tree, timing repair, global and
detailed routing, fill and the GDS merge, all at 8 threads. The flow is deterministic at a fixed
thread count: two clean builds gave identical figures.

Clock tree
----------

A clkbuf_16 at the south clock pin drives a met4 trunk about 480 um north through the gap between
lane 2's index macro and bank 2, and the tree builder puts its root at the middle channel's south
edge. A second buffer at the channel centre was tried and only added a stage, about 0.35 ns at ss.
Naming the leaf nets for the builder left the branches behind clock gates unbalanced, with 1.5 ns of
skew, so the builder balances everything below the trunk with a skew bound of 0.25 ns.

After routing the builder's balance left the SRAM clock pins up to 0.4 ns ahead of the flops. Each
SRAM pin that leads the flops' mean by more than 0.1 ns now gets a delay cell after the tree. Six of
the sixteen got one. Measured on the routed database with extracted wires (``make check_clock``):

======  ==============  ========  ===============
corner  insertion (ns)  skew (ns)  limit
======  ==============  ========  ===============
ss      3.078           0.310     3.5 and 0.7 ns
tt      1.672           0.153
ff      1.117           0.108
======  ==============  ========  ===============

Clock slew at tt is 135 ps at worst, against 150 ps.

Scan controls
-------------

``scan_en`` and ``test_mode`` are left free in the flow from the resize step on, so that they get
buffer trees and the shift and direct-reset paths are repaired for hold. Without a false path from
them, their 40% input delay in pclk ran into the 13.3 ns crossing bound and showed -12.4 ns of
violations that no mode has. Sign-off's own constraints hold them by case analysis.

Routing and timing
------------------

Global routing on met1 to met4 ended with no overflow against the real track capacity. Thirteen
gcell edges at bank 3's queues exceed the adjusted capacity by one track each, all with free tracks.
Detailed routing left no violations. It broke the antenna rule on 406 nets and mended them itself.
The final antenna check finds none.

==========================  ============  ===========  ============  ===========
stage                       setup ss ns   hold ss ns   setup ff ns   hold ff ns
==========================  ============  ===========  ============  ===========
clock tree, placement RC    +0.593        +0.401       +5.027        +0.150
global route                +0.548        +0.328       +5.022        +0.150
detailed route, extracted   +0.527        +0.336       +5.096        +0.112
==========================  ============  ===========  ============  ===========

Sign-off's slack, electrical, clocks, routing and antenna checks passed on this layout once the SRAM
LEF copies with antenna gate areas and the SRAM pin limit were named in the configuration. Before
that, electrical failed on 136 SRAM address and mask pins, at 0.13 to 0.34 ns of slew against the
views' 0.04 ns limit, which no cell meets. Their slew is held to the constraints' 0.5 ns instead.

Not checked in this run: DRC, LVS, power, IR drop and equivalence of the routed netlist. The SRAM
paths rest on typical-only views and are estimates. Hold at ff has 0.11 ns of margin with a flow
hold margin of 0.15 ns.
