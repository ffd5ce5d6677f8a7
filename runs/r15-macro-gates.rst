Run 15: macro clocks on their chip enables
==========================================

Run 15 is the first build of levers P1 and P3 of the power plan (specification, section Power). It is
``make signoff`` at 12 threads in a clean clone of commit a5adf5e with the tree stage of commit c3bef7b, before
lever P2 was merged. It was a development run, judged at the tree stage and at global routing, and it was
stopped in detailed routing to free the machine once P2 and P4 were committed.

Cause and fix
-------------

Run 14's breakdown put 16.93 mW of the 87.96 mW estimate at the tree stage in the six macros, 1.345 pJ for
every clock transition of their views, while the workload raises their chip enables in 2.4% (angle
buffers), 9.5% (vector buffers) and 16.5% (Gram buffers) of its cycles. Each SRAM wrapper now clocks its
macro through a gate on the chip enable and its output register through a gate on the chip enable of the
cycle before. The RTL simulation of the workload shows the same toggle count on every net but the six macro
clock pins, whose transitions fall from 43,336 to 1,074, 4,146 and 7,218.

The first start of the tree stage stopped on its own check: ``macro u_gram_ram1/u_macro is clocked only
24.9 ps ahead of its registers``. The ICGx2 tap is about 15 ps slower than the BUFx4 it replaced, and its
delay follows the wire from the tree net it is fed from, so a single pick on the delay measured at the first
net was off. The stage now measures each tap where it stands and picks again, up to three times, until the
macro is 35 to 65 ps ahead. The second start passed:

::

    macro u_vector_ram1/u_macro: clock 60.8 ps ahead of the mean register arrival 327.4 ps
    macro u_vector_ram0/u_macro: clock 56.7 ps ahead of the mean register arrival 327.4 ps
    macro u_gram_ram1/u_macro: clock 44.6 ps ahead of the mean register arrival 327.4 ps
    macro u_gram_ram0/u_macro: clock 46.9 ps ahead of the mean register arrival 327.4 ps
    macro u_angle_ram1/u_macro: clock 50.7 ps ahead of the mean register arrival 327.4 ps
    macro u_angle_ram0/u_macro: clock 46.7 ps ahead of the mean register arrival 327.4 ps

Power estimate
--------------

``scripts/power_estimate.sh`` simulates the workload run of the locked bench on the stage's netlist and
reports power at TT in OpenROAD with the workload's activity (100.0% of pins annotated) and placement
parasitics, plus the 36 mW macro allowance that sign-off adds. On run 14's final database with its
extraction it reads 87.95 mW, where run 13's sign-off measured 87.97 mW on the same database.

=====================  ==================  ==================
figure, tree stage     run 14              run 15
=====================  ==================  ==================
clock network          11.815 mW           11.568 mW
registers              11.632 mW           11.093 mW
logic                  11.586 mW           11.593 mW
macros (views)         16.927 mW           2.331 mW
macro allowance        36.000 mW           36.000 mW
total                  87.960 mW           72.585 mW
=====================  ==================  ==================

The macros fell by 14.60 mW, as planned for P1, the registers by 0.54 mW and the clock network by 0.25 mW.
The goal of 80 mW is met at this stage with 7.4 mW to spare, before lever P2.

On run 15's global route, with its hold buffers, repair and global-route parasitics, the estimate is
73.97 mW (clock network 11.955, registers 11.144, logic 12.538, macros 2.331 mW). Run 14 read 88.37 mW at
its hold stage and 87.95 mW on its final database, so the later stages moved the figure by well under 1 mW
there.

Flow figures
------------

=====================================  ==================  ==================
figure                                 run 14              run 15
=====================================  ==================  ==================
leaf cells of the tree                 1,363 clones,       1,387 clones,
                                       85 buffers          34 buffers
tree, setup at SS after repair         +10.1 ps            +10.2 ps
hold stage, setup and hold             +9.8 ps, +14.5 ps   +10.2 ps, +14.8 ps
hold buffers inserted                  7,782               7,991
global route, setup at SS, hold at FF  +4.1 ps, +11.4 ps   +4.6 ps, +11.1 ps
global route overflow                  0                   0
=====================================  ==================  ==================

The wrappers' output registers are gated branches now, so the free buffers fell from 85 to 34. The hold
stage inserted 209 more buffers than in run 14. Where they stand was not looked at.

Not checked
-----------

Run 15 reached no sign-off, so its power, timing and layout are not signed off. Lever P2 is not in it.
