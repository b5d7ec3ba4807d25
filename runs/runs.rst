Runs
====

Each row is one run of the flow on the full design. Timing is at the slow corner (ss, 100 C,
1.60 V) with 5% derates, 10% on the SRAMs and 0.4 ns of setup uncertainty. Area is the standard
cells' area with taps and spares, macros aside. A dash means that the stage was not reached.

=======  ================  =======  =======  =======  ========  =====  ===========  ==================
commit   stage reached     WNS ns   TNS ns   hold ns  overflow  DRC    area um2     record
=======  ================  =======  =======  =======  ========  =====  ===========  ==================
65d3061  global placement  +0.086   0.000    --       --        --     467,518      place_hit_link.rst
334d04b  global placement  +0.633   0.000    --       --        --     467,269      place_hit_link.rst
=======  ================  =======  =======  =======  ========  =====  ===========  ==================

Hold is not judged before the clock tree, and the overflow and DRC counts come with routing.
The cell counts of the first synthesis at both bank counts are in bank_count.rst.
