Runs
====

Each row is one run of the flow on the full block. Timing is at the SS corner in functional mode, with ideal
clocks and placement parasitics until a clock tree and routing exist. A dash means the stage was not reached.

===  =========  ========  ================  =========  ===========  =========  ========  =======  ============  ===========================
run  commit     lanes     stage reached     WNS (ps)   TNS (ps)     hold (ps)  overflow  DRC      area (um2)    record
===  =========  ========  ================  =========  ===========  =========  ========  =======  ============  ===========================
01   (tree)     4         synthesis         --         --           --         --        --       21,573        ``r01-first-synthesis.rst``
02   (tree)     4         detailed place    -128.8     -133,980     +7.3       --        --       21,813        ``r02-first-placement.rst``
03   0d7a59f    2         detailed place    -23.5      -29.9        +6.9       --        --       22,440        ``r03-placed-timing.rst``
04   fb84c64    2         detailed place    -47.1      -99.3        +9.1       --        --       23,028        ``r04-fanout-met.rst``
05   0d7a59f    2         clock tree        -59.8      --           -128.5     --        --       --            ``r05-first-clock-tree.rst``
06   (tree)     2         GDS, sign-off     +8.2       0            +8.5       0         0        24,117        ``r06-first-routed-block.rst``
07   6fed24e    2         GDS, sign-off     -0.9       -3.1         +7.2       0         28,923   24,103        ``r07-clean-checkout.rst``
07b  142f021    2         GDS, layout       --         --           --         --        0        24,103        ``r07-clean-checkout.rst``
08   2866d51    2         GDS, sign-off     +2.6       0            +5.3       0         0        24,271        ``r08-register-names.rst``
09   00f2b11    2         GDS, sign-off     +5.0       0            +8.2       0         0        24,501        ``r09-full-signoff.rst``
10   de6983d    2         GDS, sign-off     +3.3       0            +8.8       0         0        24,511        ``r10-signoff-pass.rst``
11   8b36242    2         GDS, sign-off     +1.0       0            +3.2       0         0        24,456        ``r11-fanout-copies.rst``
12a  86895ce    2         GDS, part         --         --           --         0         --       --            ``r12-closure.rst``
12b  0e410ea    2         GDS, part         --         --           --         0         0        --            ``r12-closure.rst``
12   3378e32    2         GDS, release      +14.6      0            +10.4      0         0        24,444        ``r12-closure.rst``
13   5404445    2         GDS, release      +19.6      0            +10.2      0         0        24,444        ``r13-release-1.0.1.rst``
14   5404445    2         GDS, sign-off     +19.6      0            +10.2      0         0        24,444        ``r14-power-baseline.rst``
15   a5adf5e    2         global route      +4.6       --           +11.1      0         --       --            ``r15-macro-gates.rst``
16a  687e38b    2         clock tree        +10.1      --           --         --        --       --            ``r16-register-crossings.rst``
16   ded5326    2         GDS, sign-off     +13.1      0            +10.0      0         0        24,522        ``r16-register-crossings.rst``
17   f5f5bac    2         GDS, sign-off     +13.1      0            +10.0      0         0        24,522        ``r17-fab-clock-stop.rst``
===  =========  ========  ================  =========  ===========  =========  ========  =======  ============  ===========================

Runs 01, 02 and 06 were made from the working tree between commits, so they name no commit; run 06's record
says which scripts it ran. Run 05 was stopped before repair, and its hold figure is the worst of SS and FF.
Run 06's timing is sign-off's, on extracted parasitics with propagated clocks, its hold the worst of SS, TT
and FF, and its DRC column the kit deck's count. The same holds from run 07 on. Run 07's DRC count is of the
95 windows that the deck ran on, with the router's patches lost (its record says why). Run 07b rebuilt only
run 07's last three stages and judged the layout. Run 08 is on a branch (its record says why it is not
merged). Run 09 is the first full sign-off run of a database that one commit built end to end. Run 10
rebuilt run 09 from global routing on, with the second slew repair. Run 11 is a clean ``make signoff`` of the
RTL with three registers copied for the fanout limit. Runs 12a and 12b are run 12's database up to detailed
routing with the former and the first new ECO stage, whose sign-off runs were stopped part-way (12b after a
crossings failure). Run 12 is the release run of 1.0, signed off with ``--release``. Run 13 is the release run of 1.0.1, a clean ``make signoff`` of one commit, also signed off with ``--release``.
Run 14 rebuilt run 13's commit from a clean clone as the baseline of the power work and repeated it. Run 15
built the macro clock gates with the tree stage of c3bef7b and was stopped in detailed routing; its figures are
those of the global route's estimate. Run 16a built the power levers P1 to P4 to the tree stage and was stopped when the register crossing fix came. Run 16 is a clean ``make signoff`` of 985ad74 through detailed routing, whose ECO stage and later ran again at ded5326 in the same clone. Run 17 is a clean ``make signoff`` of 88151bc on a new machine, whose clone was moved to f5f5bac, with the same stage inputs, before its sign-off step; it repeats run 16 stage by stage. From run 07 on, the area is the standard cells' and the macros', counted on the final database
without fill and taps.
