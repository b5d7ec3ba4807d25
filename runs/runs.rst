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
d5f480a  global placement  -0.529   -0.529   --       --        --     489,512      base_spares.rst
d5f480a  clock tree        +1.610   0.000    +0.150   --        --     --           base_spares.rst
d5f480a  global route      +1.105   0.000    +0.150   0         --     --           base_spares.rst
d5f480a  detailed route    +1.118   0.000    +0.127   0         0      467,750      base_spares.rst
d5f480a  sign-off          +1.611   0.000    +0.124   0         0      467,750      base_spares.rst
244abba  ECO, routed       +0.222   0.000    +0.127   0         0      467,750      eco.rst
244abba  ECO, sign-off     +0.372   0.000    +0.121   0         0      467,750      eco.rst
bf72071  release, base     +1.611   0.000    +0.124   0         0      467,750      signoff_release.rst
bf72071  release, ECO      +0.372   0.000    +0.121   0         0      467,750      signoff_release.rst
trial    global route      +0.296   0.000    +0.150   0         --     --           speed_grade.rst
trial    detailed route    +0.212   0.000    +0.123   0         0      --           speed_grade.rst
trial    sign-off, 85 MHz  +0.367   0.000    +0.119   0         0      471,844      speed_grade.rst
trial    ECO, routed       -0.284   --       +0.118   --        --     --           speed_grade.rst
08f84ab  global placement  -0.728   --       --       --        --     491,919      speed_grade.rst
08f84ab  clock tree        +0.404   0.000    +0.150   --        --     --           speed_grade.rst
08f84ab  global route      +0.303   0.000    +0.150   0         --     --           speed_grade.rst
08f84ab  detailed route    +0.252   0.000    +0.110   0         0      472,399      speed_grade.rst
08f84ab  ECO, routed       +0.249   0.000    +0.109   0         0      472,399      speed_grade.rst
08f84ab  release, base 75  +1.983   0.000    +0.116   0         0      472,399      signoff_release.rst
08f84ab  release, base 85  +0.415   0.000    +0.116   0         0      472,399      signoff_release.rst
08f84ab  release, ECO 75   +1.983   0.000    +0.115   0         0      472,399      signoff_release.rst
08f84ab  release, ECO 85   +0.415   0.000    +0.115   0         0      472,399      signoff_release.rst
b6007d1  clock tree        +0.306   0.000    +0.150   --        --     --           power_recovery.rst
b6007d1  global route      +0.220   0.000    +0.150   0         --     --           power_recovery.rst
b6007d1  detailed route    +0.166   0.000    +0.132   0         0      476,198      power_recovery.rst
6c66c58  clock tree        +0.189   0.000    +0.150   --        --     --           power_recovery.rst
6c66c58  global route      +0.154   0.000    +0.150   0         --     --           power_recovery.rst
6c66c58  detailed route    +0.093   0.000    +0.136   0         0      477,708      power_recovery.rst
6c66c58  ECO, routed       +0.093   0.000    +0.136   0         0      477,708      power_recovery.rst
6c66c58  release, base 75  +1.802   0.000    +0.130   0         0      477,708      signoff_release.rst
6c66c58  release, base 85  +0.234   0.000    +0.130   0         0      477,708      signoff_release.rst
6c66c58  release, ECO 75   +1.802   0.000    +0.130   0         0      477,708      signoff_release.rst
6c66c58  release, ECO 85   +0.234   0.000    +0.130   0         0      477,708      signoff_release.rst
67cda1d  global placement  +0.031   0.000    --       --        --     368,741      two_banks.rst
67cda1d  clock tree        +1.658   0.000    +0.150   --        --     --           two_banks.rst
67cda1d  global route      +1.517   0.000    +0.150   0         --     --           two_banks.rst
67cda1d  detailed route    +1.439   0.000    +0.123   0         0      348,613      two_banks.rst
3b75fcf  clock tree        +0.785   0.000    +0.150   --        --     --           two_banks.rst
3b75fcf  global route      +0.711   0.000    +0.150   0         --     --           two_banks.rst
3b75fcf  detailed route    +0.793   0.000    +0.128   0         0      348,541      two_banks.rst
3b75fcf  sign-off          +1.649   0.000    +0.117   0         0      348,541      two_banks.rst
96e1804  release, base 75  +1.802   0.000    +0.130   0         0      477,708      four_bank_unchanged.rst
96e1804  release, base 85  +0.234   0.000    +0.130   0         0      477,708      four_bank_unchanged.rst
96e1804  two banks 75      +1.649   0.000    +0.117   0         0      348,541      four_bank_unchanged.rst
trial    clock tree        +1.479   0.000    +0.150   --        --     --           two_banks.rst
trial    global route      +1.530   0.000    +0.150   0         --     --           two_banks.rst
trial    detailed route    +1.497   0.000    +0.116   0         0      352,328      two_banks.rst
trial    partial sign-off  +1.637   0.000    +0.126   0         0      352,328      two_banks.rst
22ef45c  clock tree        +1.209   0.000    +0.150   --        --     --           two_banks.rst
22ef45c  global route      +1.332   0.000    +0.150   0         --     --           two_banks.rst
22ef45c  detailed route    +1.372   0.000    +0.127   0         0      349,725      two_banks.rst
22ef45c  partial sign-off  +1.593   0.000    +0.124   0         0      349,725      two_banks.rst
87f434f  release, base 75  +1.802   0.000    +0.130   0         0      477,708      signoff_release.rst
87f434f  release, base 85  +0.234   0.000    +0.130   0         0      477,708      signoff_release.rst
87f434f  release, ECO 75   +1.802   0.000    +0.130   0         0      477,708      signoff_release.rst
87f434f  release, ECO 85   +0.234   0.000    +0.130   0         0      477,708      signoff_release.rst
87f434f  two banks 75      +1.593   0.000    +0.124   0         0      349,725      signoff_release.rst
trial    clock tree        +0.325   0.000    +0.150   --        --     --           two_banks_85.rst
trial    global route      +0.265   0.000    +0.150   0         --     --           two_banks_85.rst
trial    detailed route    +0.272   0.000    +0.117   0         0      355,179      two_banks_85.rst
trial    sign-off, 85 MHz  +0.089   0.000    +0.114   0         --     355,179      two_banks_85.rst
trial    clock tree        +0.320   0.000    +0.150   --        --     --           two_banks_85.rst
trial    global route      +0.539   0.000    +0.150   0         --     --           two_banks_85.rst
trial    detailed route    +0.478   0.000    +0.119   0         0      354,553      two_banks_85.rst
trial    clock tree        +0.329   0.000    +0.150   --        --     --           two_banks_85.rst
trial    global route      +0.306   0.000    +0.150   0         --     --           two_banks_85.rst
trial    detailed route    +0.246   0.000    +0.110   0         0      351,047      two_banks_85.rst
2ba5b0a  clock tree        +0.301   0.000    +0.150   --        --     --           two_banks_85.rst
2ba5b0a  global route      +0.385   0.000    +0.143   0         --     --           two_banks_85.rst
2ba5b0a  detailed route    +0.364   0.000    +0.124   0         0      353,434      two_banks_85.rst
2ba5b0a  sign-off, 85 MHz  +0.518   0.000    +0.113   0         0      353,434      two_banks_85.rst
2ba5b0a  sign-off, 75 MHz  +2.086   0.000    +0.113   0         0      353,434      two_banks_85.rst
cb3abad  release, base 75  +1.802   0.000    +0.130   0         0      477,708      signoff_release.rst
cb3abad  release, base 85  +0.234   0.000    +0.130   0         0      477,708      signoff_release.rst
cb3abad  release, ECO 75   +1.802   0.000    +0.130   0         0      477,708      signoff_release.rst
cb3abad  release, ECO 85   +0.234   0.000    +0.130   0         0      477,708      signoff_release.rst
cb3abad  two banks 75      +2.086   0.000    +0.113   0         0      353,434      signoff_release.rst
cb3abad  two banks 85      +0.518   0.000    +0.113   0         0      353,434      signoff_release.rst
8a40f37  base, 85, partial  +0.028   0.000    +0.124   --        --     --           release_3_2.rst
8a40f37  base 90 um, 85     +0.017   0.000    +0.135   --        --     --           release_3_2.rst
c270a90  base, no bufinv    +0.161   0.000    +0.138   --        --     --           release_3_2.rst
c78d265  base, 85, partial  +0.193   0.000    +0.121   --        --     --           release_3_2.rst
8a40f37  two banks, q. 16   +0.289   0.000    +0.118   --        --     --           release_3_2.rst
c270a90  two banks, 85      +0.110   0.000    +0.124   --        --     --           release_3_2.rst
c78d265  two banks, 85      +0.231   0.000    +0.117   --        --     --           release_3_2.rst
5b6d304  release, base 75  +1.761   0.000    +0.121   0         0      495,881      signoff_release.rst
5b6d304  release, base 85  +0.193   0.000    +0.121   0         0      495,881      signoff_release.rst
5b6d304  release, ECO 75   +1.761   0.000    +0.121   0         0      495,881      signoff_release.rst
5b6d304  release, ECO 85   +0.193   0.000    +0.121   0         0      495,881      signoff_release.rst
5b6d304  two banks 75      +1.799   0.000    +0.117   0         0      363,161      signoff_release.rst
5b6d304  two banks 85      +0.231   0.000    +0.117   0         0      363,161      signoff_release.rst
=======  ================  =======  =======  =======  ========  =====  ===========  ==================

Hold is not judged before the clock tree, and the overflow and DRC counts come with routing. The ECO
rows of cc18fb3 are the release 1.0 ECO revision's layout, made on the base layout of commit 7af7fa3
with new cells. The rows of d5f480a are the base with spares, and those of 244abba the metal-only ECO
on it. The placement row of d5f480a is on placement estimates before repair, and its area holds the
taps and the spares. The release rows are the
sign-off runs of both revisions rebuilt from a clean checkout by ``make signoff``, which gave the
same figures.
From release 2.0 on, the flow's stages and the trials are timed against the 85 MHz constraints
(11.765 ns), and the release rows give each grade's sign-off. The trial rows are layouts of the working
checkout between commits b7de99e and 08f84ab: the first 85 MHz base with a tree of clkbuf_16, and the
ECO on a base with the resized kit before its new subtracters (speed_grade.rst). The placement row of
08f84ab is on placement estimates before repair, with taps and spares in its area.
The cell counts of the first synthesis at both bank counts are in bank_count.rst.
The rows of b6007d1 are run A of power_recovery.rst, the gated page valid flags with the 2.0 tree, and
those of 6c66c58 the designed tree (B11) and the release 2.1 runs. A second clean rebuild of the same layout
inputs (commit 9bc2bd6), judged with the release bars, gave the same sign-off figures.
The rows of 67cda1d and 3b75fcf are the two-bank derivative, timed against the 75 MHz constraints
(13.333 ns), with its own outline (two_banks.rst). Its placement row is with ideal clocks and holds taps
and spares in its area. The four-bank block rebuilt with the scripts of those commits gave the netlists,
DEF and GDS layers of release 2.1 (four_bank_unchanged.rst). The rows of 96e1804 are the clean-checkout
``make signoff`` of the five configurations, whose ECO rows equal those of 6c66c58.
The trial rows of the derivative are a layout of the working checkout between commits a2e8efa and
22ef45c, with the clock drivers sized after the balance steps, and its sign-off run judged slack,
electrical and clocks only. The partial sign-off row of 22ef45c also judged power. The rows of 87f434f
are the release 3.0 runs of all five configurations from a clean checkout (signoff_release.rst).
The rows from the first trial down to 2ba5b0a are the derivative timed at 85 MHz (11.765 ns). The three
trials are layouts of the working checkout before 2ba5b0a: placed for 85 MHz with 90 um clusters, the
same with the constraints read again after the tree's balance, and the release 3.0 placement with the
85 MHz constraints from the clock tree on, before the SRAM clock drivers were sized. The first trial's
sign-off run was stopped before DRC and LVS. The sign-off rows of 2ba5b0a are the full runs of
both derivative configurations on that build.
The rows of cb3abad are the release 3.1 runs of all six configurations from a clean checkout
(signoff_release.rst).
The rows of 8a40f37, c270a90 and c78d265 are layouts of the working checkout with the mended RTL,
judged by sign-off at 85 MHz for slack, electrical, power and clocks only (release_3_2.rst): the
four-bank base with 100 um and 90 um clusters and with the tree builder barred from bufinv cells, the
derivative with candidate queues of 16 and of 8 entries, and both with the clock drivers sized before
the balances. Overflow, DRC and area were not read for them.
The rows of 5b6d304 are the release 3.2 runs of all six configurations on one clean-checkout build
(signoff_release.rst); the derivative's 75 MHz run is open on its gate-level review run.
