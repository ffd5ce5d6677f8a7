Run 09: make signoff end to end, one miss in slew
=================================================

Run 09 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean clone of commit 01396a6 (the frozen
outline taken as given, the register-name synthesis of run 08 merged, a fanout limit of 32 and a 10% slew
margin in repair). After detailed routing the clone was moved to commit 00f2b11, which changes only the ECO
stage, and ``make signoff`` was started again. make rebuilt the ECO, final and stream stages, whose inputs
changed, and no earlier stage, so the database is that of a clean ``make signoff`` at 00f2b11. It is the
first full sign-off run, in both modes at SS, TT and FF, of a database that one commit built end to end.

Build
-----

Stage times with 12 threads: synthesis about 8 minutes, floorplan to detailed placement 8, clock tree 6
(347 s), hold repair 8 (493 s), global route and repair 10 (585 s), detailed route 24 (1,448 s, to no
marker), extraction 1, ECO 3, final 4. Starting utilization 53.14% of the frozen 238.68 x 177.93 um core
(16,948.0 um2 of standard cells after scan replacement). The tree stage ended at -12.8 ps at SS (run 07:
-56.1 ps), and repair on global-route parasitics at -0.5 ps at SS and +9.6 ps of hold at FF. Global routing
had no overflow. The final database has 135,213 cells.

ECO stage
---------

The ECO stage (``flow/extract.tcl``, ``flow/eco.tcl``) extracted the routed database and read setup +5.0 ps
at SS, hold +8.2 ps at FF and 95 pins over the slew limit, at the worst of both corners. It swapped 4 net
drivers to their SLVT twins, which left 38 pins over the limit, all on three nets whose BUFx2 drivers were
SLVT already. Sign-off then found exactly these 38 pins, and its setup and hold figures equal the stage's.

Own checks
----------

==============================  ===============================================================  ======
check                           result                                                           status
==============================  ===============================================================  ======
latency                         reconstruction 22, inversion 54 cycles                           pass
floorplan                       die 243.000 x 182.250 um, 1,090 macro pins on their tracks       pass
utilization                     53.14% (53.49% with taps)                                        pass
SLVT share                      2.0% of 135,213 cells                                            pass
register fanout                 3 registers over 24: u_inv/g_dot[4].u_dot/square_stage 37,      FAIL
                                u_gram/done 25, u_inv/u_user_recip/scale_right[2] 25
clock, core_clk at SS           skew 51.1 ps, insertion 334.4 ps (360.0 derated late)            pass
clock, core_clk at FF           skew 33.3 ps, insertion 231.0 ps                                 pass
macros ahead of registers, SS   38.0 to 45.3 ps                                                  pass
scan shift                      16 chains, 15,339 flops                                          pass
four-state reset                4 cases                                                          pass
==============================  ===============================================================  ======

The fanout misses came with the register-name synthesis (run 08 had the same three; run 07 was at 23).
That synthesis keeps every flop as its own cell under its RTL name. Why these three registers gained loads
was not found in this run.

Sign-off
--------

``signoff run signoff/mug.toml -j 12 --record``, 48 minutes: SIGNOFF FAIL, with 27 checks passed, electrical
failed, and frozen, antenna, rebuilt, levels, faults and record not applicable (record wrote
``runs/signoff.csv``). lock, size, structure, design, bench, equiv, coverage, crossings, lvs, rtl (17,250
registers and 578 macro inputs proved equal to the RTL), grid, placement, gatesim, mutants, drc, macros,
parasitics, slack, corners, power, exceptions, constrained, clocks, sdc, ir, routing and goals passed.

Electrical: 38 pins over the 320 ps slew limit at SS in both modes, worst 356.6 ps at
``u_inv_clkgate/u_cell_112/SE``. These are the scan-enable pins of the inversion unit's clock-gate clones,
on three nets that repair split to 32 loads each and drove with a BUFx2. At TT the worst is 317.4 ps and at
FF 306.2 ps, both within the limit. Run 10 repairs them on the global route.

Worst paths, from sign-off's reports:

===========  ===========  =========  ==========================================================================
mode         corner       slack      path
===========  ===========  =========  ==========================================================================
func setup   SS           +5.0 ps    u_inv/u_user_select/g_slice[1].u_select/u_ring/hot[1] to
                                     u_inv/u_user_recip/normal_stage[9]
func setup   FF           +154.6 ps  cmd_valid to u_ctrl_clkgate/u_cell_110/ENA
func hold    SS           +24.6 ps   scan_in[14] to u_gram_ram1/rdata[0] (scan input)
func hold    FF           +8.2 ps    u_angle_ram0/rdata[30] to u_angle_ram0/rdata[60] (scan input)
shift setup  SS           +769.6 ps  u_regs/status_hold[34] to u_regs/status_shadow[34]
===========  ===========  =========  ==========================================================================

Other figures: power 87.89 mW on the workload at TT; IR drop 1.18% on VDD and 0.92% on VSS; 0 opens,
shorts and routing violations; wire 682,382 um; standard-cell area 18,883.1 um2.
