Run 01: first synthesis at four lanes
=====================================

The whole block was synthesized at full size for the first time, with LANES = 4, through the project's
ORFS synthesis (``make synth``: hierarchical, slang front end, no adder map, ``-noabc``, LVT and RVT, WC
corner). The aim was to count cells per unit and to choose the lane count.

The tool's summary gave 129,405 cells and 21,573 um2 of cell area, with 11,409 flops that take scan twins,
4 reset-synchronizer flops and 7 ICG cells. Synthesis took 12 min 27 s on 8 threads.

==========================  =======  ============  ===========
unit                        cells    area (um2)    plan cells
==========================  =======  ============  ===========
``u_inv``                   77,256   9,510         28,000
``u_gram`` (L = 4)          31,680   3,994         16,000
``u_ctrl``                  8,668    1,070         2,500
``u_recon``                 5,454    682           7,000
``u_reduce``                2,569    307           1,000
``u_regs``                  1,207    162           2,500
``u_vec_port``              797      71            1,500
``u_ingest``                701      78            1,000
macro output registers      1,030    --            --
==========================  =======  ============  ===========

Diagnosis
---------

The multipliers are about 1.7 times the plan's size. Without the stock adder map a 16 by 16 multiply with
its registers came to 1,990 cells and a 12 by 12 to 1,059, against the plan's 1,150 and 700. The inversion
holds 21 Booth multipliers, twelve of them 20 by 20, because the entries and factors were widened to 20 bits
after the 16-bit formats lost up to a third of the SNR accuracy on ill-conditioned groups. Each Gram lane
came to 4,361 cells and the shared scaling stage to 8,783.

A comparison synthesis with the stock adder map gave 104,977 cells, so the map alone does not bring the
block near 50,000 either, and the architecture's timing notes for ASAP7 warn that it is slower.

Decision
--------

The lane count was set to 2, the allowed value that brings the count nearest the planned 50,000: two lanes
save about 8,700 cells. The planned size in the specification was corrected to the measured count. At two
lanes a four-user group takes 1,280 cycles, and the bench's workload run measured ``group_cycles`` 1280 and
``gram_lanes`` 2, so the locked goal (group_cycles times lanes at most 2,600) holds at 2,560.

What was not done: the inversion's formats were not narrowed again, and no area reduction of the multipliers
was tried in this run.
