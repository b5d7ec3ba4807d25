Runs
====

Each row is one run of the flow on the full design. Setup is at the slow corner (ss, 100 C,
1.60 V) and hold at the fast corner (ff, -40 C, 1.95 V), with 5% derates, 10% on the SRAMs and
0.4 ns of setup uncertainty. Area is the standard cells' area, with taps and spares at placement
and without taps after routing, macros aside. A dash means that the stage was not reached.

=======  ================  =======  =======  =======  ========  =====  ===========  ==================
commit   stage reached     WNS ns   TNS ns   hold ns  overflow  DRC    area um2     record
=======  ================  =======  =======  =======  ========  =====  ===========  ==================
65d3061  global placement  +0.086   0.000    --       --        --     467,518      place_hit_link.rst
334d04b  global placement  +0.633   0.000    --       --        --     467,269      place_hit_link.rst
132aa9d  clock tree        +0.593   0.000    +0.150   --        --     --           route_first.rst
132aa9d  global route      +0.548   0.000    +0.150   0         --     --           route_first.rst
132aa9d  detailed route    +0.527   0.000    +0.112   0         0      443,193      route_first.rst
132aa9d  sign-off          +0.631   0.000    +0.113   0         0      443,193      signoff_first.rst
7af7fa3  clock tree        +0.500   0.000    +0.150   --        --     --           closure.rst
7af7fa3  global route      +0.556   0.000    +0.150   0         --     --           closure.rst
7af7fa3  detailed route    +0.590   0.000    +0.099   0         0      447,848      closure.rst
7af7fa3  sign-off          +0.522   0.000    +0.118   0         0      447,848      closure.rst
cc18fb3  ECO, routed       +0.304   0.000    +0.099   0         0      449,819      eco.rst
cc18fb3  ECO, sign-off     +0.489   0.000    +0.118   0         0      449,819      eco.rst
b2233ae  release, base     +0.522   0.000    +0.118   0         0      447,848      signoff_release.rst
b2233ae  release, ECO      +0.489   0.000    +0.118   0         0      449,819      signoff_release.rst
=======  ================  =======  =======  =======  ========  =====  ===========  ==================

Hold is not judged before the clock tree, and the overflow and DRC counts come with routing. The ECO
rows are the ECO revision's layout, made on the base layout of commit 7af7fa3. The release rows are the
sign-off runs of both revisions rebuilt from a clean checkout by ``make signoff``, which gave the
same figures.
The cell counts of the first synthesis at both bank counts are in bank_count.rst.
