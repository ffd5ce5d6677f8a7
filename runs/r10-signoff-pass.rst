Run 10: slew repaired on the global route, every sign-off check passed
======================================================================

Run 10 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit de6983d, which adds a second slew
repair to the route stage (``flow/route.tcl``). It started from a copy of run 09's build folder: synthesis
through hold repair are run 09's (12 threads, clean clone of 01396a6), and their inputs equal those at
de6983d, so make rebuilt global routing, detailed routing, extraction, the ECO stage, final and stream with
8 threads, and no earlier stage. It ran beside run 09's sign-off.

Cause and fix
-------------

Run 09 failed slew at 38 pins, the scan-enable pins of the inversion unit's clock-gate clones. The route
stage's repair_design, working to the new fanout limit of 32, had split that net into 32-load nets, each
driven by a BUFx2. The new nets had no global route while repair_design ran, and it left them: on
placement parasitics of the final database they read 306 to 342 ps, and extracted 357 ps, against 320 ps.
Their drivers were SLVT already, so the ECO stage's swaps could not reach them. The route stage now runs
repair_design a second time once the new nets are globally routed. It inserted 34 buffers in 16 nets, and
the stage then reported 1 pin over the slew or capacitance limit on global-route parasitics (the count is
new in this commit, so run 09 has none to compare).

Build
-----

Global route and repair 980 s, detailed route 2,101 s to no marker (8 threads, beside sign-off), extraction
50 s, ECO 187 s, final 261 s. Repair on global-route parasitics ended at -0.5 ps of setup at SS and +9.6 ps
of hold at FF, as in run 09. The ECO stage read setup +3.3 ps at SS, hold +8.8 ps at FF and 5 pins over the
slew limit, swapped 1 driver to SLVT, and left none. The final database has 135,249 cells and 1,260,903
vias.

Own checks
----------

==============================  ===============================================================  ======
check                           result                                                           status
==============================  ===============================================================  ======
latency                         reconstruction 22, inversion 54 cycles                           pass
floorplan                       die 243.000 x 182.250 um, 1,090 macro pins on their tracks       pass
utilization                     53.14% (53.49% with taps)                                        pass
SLVT share                      2.0% of 135,249 cells                                            pass
register fanout                 3 registers over 24 (37, 25, 25), as in run 09                  FAIL
clock, core_clk at SS           skew 58.5 ps, insertion 321.4 ps (346.2 derated late)            pass
clock, core_clk at FF           skew 37.0 ps, insertion 221.6 ps                                 pass
macros ahead of registers, SS   29.5 to 46.2 ps                                                  pass
scan shift                      16 chains, 15,339 flops                                          pass
four-state reset                4 cases                                                          pass
==============================  ===============================================================  ======

The clock figures are from ``scripts/clock_report.tcl`` at commit f14ad3b, run again on run 10's final
database with the ECO stage's extraction. In the run itself the script, at de6983d, extracted after the
platform's per-micron estimates had been set on the routing layers; it passed there too, with skew 51.1 ps,
insertion 334.4 ps (360.0 derated) and setup -12.5 ps in its own view, where sign-off read +3.3 ps.

Sign-off
--------

``signoff run signoff/mug.toml -j 8 --record``, 42 minutes: SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable (record wrote ``runs/signoff.csv``, which
is committed). lock, size, structure, design, bench, equiv, coverage, crossings, lvs, rtl (17,250 registers
and 578 macro inputs proved equal to the RTL), parasitics, electrical, slack, corners, grid, power, gatesim,
drc, mutants, exceptions, constrained, clocks, sdc, macros, ir, routing and goals passed. The pending list
then held only the project's own rows (eco, make_signoff).

Slew: no pin over 320 ps at any corner in either mode; the worst is 307.6 ps at SS, at
``u_inv/u_user_recip/normal_stage[9]/D``, the end of the worst setup path. Other figures: power 87.89 mW on
the workload at TT; IR drop 1.18% on VDD and 0.92% on VSS; 0 opens, shorts and routing violations in 135,562
signal nets; wire 682,405 um; standard-cell area 18,893.4 um2.

``make signoff`` itself ended with exit status 2, since its fanout step failed.

Worst paths, from sign-off's reports:

===========  ===========  =========  ==========================================================================
mode         corner       slack      path
===========  ===========  =========  ==========================================================================
func setup   SS           +3.3 ps    u_inv/u_user_select/g_slice[1].u_select/u_ring/hot[1] to
                                     u_inv/u_user_recip/normal_stage[9]
func setup   TT           +115.1 ps  cmd_valid to u_ctrl_clkgate/u_cell_110/ENA
func setup   FF           +163.5 ps  cmd_valid to u_ctrl_clkgate/u_cell_110/ENA
func hold    SS           +24.2 ps   scan_in[14] to u_gram_ram1/rdata[0] (scan input)
func hold    FF           +8.8 ps    u_angle_ram0/rdata[30] to u_angle_ram0/rdata[60] (scan input)
shift setup  SS           +770.7 ps  u_regs/status_hold[34] to u_regs/status_shadow[34]
shift hold   FF           +8.8 ps    u_angle_ram0/rdata[30] to u_angle_ram0/rdata[60] (scan input)
===========  ===========  =========  ==========================================================================

The worst setup path at SS leaves the clock gate at 336.2 ps, runs through the user select and the
reciprocal's normalization, and ends in a 35.4 fF net from an OR2x2 to ``normal_stage[9]``, which alone
takes 130 ps of cell and wire delay.
