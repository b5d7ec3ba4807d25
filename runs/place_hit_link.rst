Placement of the full design: the stop compare on the hit inputs
================================================================

The first placement of the complete RTL (commit 65d3061) met timing at the slow corner with
little margin. Every path in the top twenty started at a hit input port.

::

  Startpoint: hit2_data[...] (input port clocked by clk)
  Endpoint:   g_lane[2].u_lane.u_link.hit_ready (rising edge-triggered flip-flop clocked by clk)
  slack 0.09 (MET)

The input budget leaves 13.333 - 5.3 - 0.4 = 7.6 ns for the path. It went from the incoming tag
through an 8-bit modulo subtract against the stop tag, the test for the stop event's end, and
the FIFO room logic into the ``hit_ready`` flop. The subtract was a ripple of five maj3 cells.

The compare was moved onto the registered newest tag. Ready now falls one cycle later behind the
closing word, so one more word can enter the FIFO. Such a word belongs to a later event and
waits there until enable is set again, which the specification already allows.

=============  =======  =======  ===========  =============================
commit         WNS ns   TNS ns   utilization  worst endpoint
=============  =======  =======  ===========  =============================
65d3061        +0.086   0.000    49.5%        ``u_link.hit_ready``
334d04b        +0.633   0.000    49.5%        ``u_link.link_tag[0]``
=============  =======  =======  ===========  =============================

Both runs are after global placement with scan flops, clock gates, ideal clocks, 5% derates on
cells and nets, 10% on the SRAMs and 0.4 ns of setup uncertainty. No clock tree or routing was
run. The worst path is still at a hit input, now into the newest-tag register.
