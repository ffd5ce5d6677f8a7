Run 14: baseline of release 1.0.1 for the power work
====================================================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` at 12 threads from a clean clone of commit 5404445, the build
commit of release 1.0.1, with ``build/`` empty. Its lock check compared against the limits, bench and cases of
5404445 itself, since the power goal of 1.1 came after that commit. It is the baseline of release 1.1 and the
first rebuild of run 13.

Repeat of run 13
----------------

Every stage read as in run 13: the tree stage +10.1 ps after repair, the hold stage +9.8 ps setup and +14.5 ps
hold, global routing +4.1 ps and +11.4 ps with no overflow, and the ECO stage 19.7 to 19.6 ps setup and 8.2 to
10.2 ps hold with 13 cells new or resized and 21 nets rerouted. The five gate clones that set run 13's skew
came out the same, with the same 54 registers. The final database holds the same 134,632 cells. Other work ran
beside it, so the stage times are longer than run 13's: detailed routing 4,991 s and the ECO stage 3,113 s.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS with 28 checks passed, and the same figures as run 13: setup
+19.6 ps at SS, hold +10.2 ps at FF, shift +800.6 ps, IR drop 1.18% on VDD and 0.92% on VSS,
and power 87.97 mW on the workload at TT. The power figures are clock 11.546 mW, sequential 11.583 mW,
combinational 11.908 mW and macros 52.932 mW (16.932 mW from their views and the 36 mW allowance), or
internal 38.180 mW, switching 12.834 mW and leakage 0.956 mW. The lock check compared the project with the
files of 5404445, without the power goal, which came later. The sign-off run took 84 minutes, against 48 in
run 13, because two other flow runs shared the machine.

Power breakdown
---------------

The tables are ``make breakdown`` on sign-off's per-instance table (``power/instances.tsv``) of this run,
which sums to 51.97 mW. With the macro allowance in place of the macros' rows, every class sum equals
sign-off's figure to 0.001 mW.

=================================  ======  ===========  ============  ==========  ========
class                              cells   internal mW  switching mW  leakage mW  total mW
=================================  ======  ===========  ============  ==========  ========
clock tree buffers and trunk       1,164   4.433        3.462         0.021       7.916
gate clones                        1,363   1.466        2.120         0.044       3.630
registers                          15,352  10.571       0.970         0.042       11.583
multiplier arrays                  45,421  3.020        3.264         0.029       6.313
enable multiplexers                9,341   0.088        0.040         0.005       0.133
select multiplexers                5,293   0.242        0.344         0.006       0.593
buffers of repair and the tree     3,506   0.143        0.216         0.008       0.367
hold buffers                       7,782   0.309        0.133         0.001       0.443
buffers of the global route        162     0.011        0.014         0.000       0.025
ECO cells                          13      0.001        0.001         0.000       0.002
other logic                        45,235  1.744        2.263         0.026       4.033
macros (views)                     6       16.154       0.005         0.773       16.932
all                                        38.180       12.834        0.956       51.970
=================================  ======  ===========  ============  ==========  ========

==============  ======  ========  ============  ==============  ==============  ==========  ========
unit            cells   clock mW  registers mW  multipliers mW  other logic mW  buffers mW  total mW
==============  ======  ========  ============  ==============  ==============  ==========  ========
Gram            25,463  1.290     4.506         2.955           2.158           0.297       11.206
inversion       80,515  1.434     3.670         3.256           2.203           0.378       10.942
control         11,471  0.767     2.104         0.000           0.087           0.073       3.031
reconstruction  6,514   0.101     0.301         0.102           0.146           0.028       0.678
register unit   1,348   0.000     0.223         0.000           0.040           0.001       0.265
other units     4,541   0.038     0.131         0.000           0.108           0.043       0.320
top                     7.916     0.649         0.000           0.015           0.016       8.595
macros          6                                                                           16.932
==============  ======  ========  ============  ==============  ==============  ==========  ========

In the unit table, clock is the unit's gate clones, other logic includes the multiplexers, and buffers are
those of repair, hold repair, the global route and the ECO stage. The top holds the clock tree and the
buffers of the scan enable.

The macros take a third of the power. Their views charge 1.345 pJ for every clock transition, and their
clocks run in every cycle. The clock network and the registers take another 11.5 mW each, much of it at
edges that change nothing. Hold buffers, repair buffers and the ECO stage's cells together take under
1 mW. Leakage is under 1 mW, so threshold-voltage swaps would save little.

Cells added by each stage
-------------------------

``scripts/cell_stages.tcl`` reads every stage database of the run and names the stage in which each final
instance first appears.

==============  ==========  ========  ========  ========================================================
stage           added       removed   resized   cells
==============  ==========  ========  ========  ========================================================
synthesis       117,401     0         0         117,128 of them kept to the end
floorplan       5,086       0         0         taps
scan            0           0         15,348    every DFFHQNx1 to SDFHx1
placement       3,536       246       0         tie cells; 204 synthesis buffers on the reset removed
stitching       0           32        0
repair          3,311       0         539       buffers for slew, capacitance and fanout
tree            2,728       13        252       clock buffers, 1,363 gate clones, 85 free buffers
hold            7,782       0         0         all BUFx2, 98% of them on scan inputs
global route    162         4         148
ECO             13          0         0
==============  ==========  ========  ========  ========================================================

Activity
--------

``make activity`` simulates the workload on the RTL (21,668 core_clk cycles) and counts, for each register,
the share of cycles in which its clock pulses and in which it takes a new value.

==============  =====  =======  =========  ==========================
unit            flops  clocked  new value  clock edges without change
==============  =====  =======  =========  ==========================
Gram            3,059  82.9%    21.1%      1,890 a cycle
control         1,687  99.0%    0.3%       1,667
inversion       8,439  24.4%    5.8%       1,566
macro wrappers  512    100%     0.6-6.8%   491
registers       255    69%      0.9%       173
reconstruction  959    14.5%    6.1%       81
reduction       349    8.5%     0.5%       28
ingest          81     84%      1.1%       67
vector port     7      23%      2.4%       2
==============  =====  =======  =========  ==========================

The chip enables of the macros are high in 2.4% (angle buffers), 9.5% (vector buffers) and 16.5% (Gram
buffers) of the cycles. These tables chose the levers of the power plan.

Not checked
-----------

The own checks of ``make signoff`` passed with run 13's figures: core_clk skew 54.4 ps at SS and 36.8 ps at
FF, insertion 315.1 ps, utilization 52.98%, register fanout 23, a scan shift through 16 chains of 15,348
flops and the four-state reset check. Its last step, ``make views``, was stopped to free the machine,
so run 14 has no hand-off views of its own. Those of 1.0.1 are run 13's.

The per-instance tables cannot split a register's clock pin from its data power, so the register class holds
both. The unit columns give each buffer added after synthesis to the unit of the cell that it drives from,
so the clock tree and the scan enable's buffers count under the top.
