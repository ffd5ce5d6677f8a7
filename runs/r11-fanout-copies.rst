Run 11: register copies for the fanout limit
============================================

Run 11 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 8b36242, which copies three
registers that exceeded the register fanout limit of 24 since the name-keeping synthesis (runs 08 to 10):
the dot product's result select (37 loads), the Gram unit's end-of-group flag (25) and the reciprocal's
third select line (25). Synthesis through detailed placement ran with 8 threads (``make flow-check``), the
rest with 12. Before the run, ``signoff run --only lock,design,bench,coverage,mutants`` passed on the
changed RTL.

Build
-----

Stage times: synthesis about 8 minutes, floorplan to detailed placement 7 with 8 threads; then with 12
threads clock tree 257 s, hold repair 486 s, global route and repair 684 s, detailed route 1,370 s to no
marker, extraction 61 s, ECO 201 s, final 268 s. Starting utilization is 53.05% (16,913.1 um2 of standard
cells after scan replacement). The tree stage ended at -45.1 ps at SS, and repair on global-route parasitics
at +0.1 ps at SS and +9.8 ps of hold at FF; the route stage left 1 pin over the slew or capacitance limit on
its parasitics. Global routing had no overflow. The ECO stage read setup +7.8 ps at SS, hold +3.5 ps at FF
and 2 pins over the slew limit, swapped 1 driver to SLVT and left none. The final database has 134,754 cells
and 1,255,067 vias.

Own checks
----------

==============================  ===============================================================  ======
check                           result                                                           status
==============================  ===============================================================  ======
latency                         reconstruction 22, inversion 54 cycles                           pass
floorplan                       die 243.000 x 182.250 um, 1,090 macro pins on their tracks       pass
utilization                     53.05% (53.40% with taps)                                        pass
SLVT share                      2.0% of 134,754 cells                                            pass
register fanout                 worst 23 of 12,457 registers                                     pass
clock, core_clk at SS           skew 46.7 ps, insertion 319.0 ps (343.9 derated late)            pass
clock, core_clk at FF           skew 31.7 ps, insertion 221.8 ps                                 pass
macros ahead of registers, SS   35.4 to 43.7 ps                                                  pass
scan shift                      16 chains, 15,348 flops                                          pass
four-state reset                4 cases                                                          pass
==============================  ===============================================================  ======

Sign-off
--------

``signoff run signoff/mug.toml -j 12 --record``, 44 minutes: SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable (record wrote ``runs/signoff.csv``, which
is committed). The pending list held only the project's own rows (eco, fanout).

The rtl check proved 17,246 of 17,246 registers' next states and 578 of 578 macro inputs equal to the RTL.
No pin is over the slew limit; the worst is 317.0 ps at SS, at a D pin of the Gram unit's weight copies.
Power 87.70 mW on the workload at TT; IR drop 1.18% on VDD and 0.92% on VSS; 0 of 135,106 signal nets open,
no short and no routing violation; wire 673,362 um; standard-cell area 18,838.4 um2.

Worst paths, from sign-off's reports:

===========  ===========  =========  ==========================================================================
mode         corner       slack      path
===========  ===========  =========  ==========================================================================
func setup   SS           +1.0 ps    cmd_valid to u_ctrl_clkgate/u_cell_141/ENA
func setup   FF           +154.0 ps  u_core_rst_sync/reset_n to vec_valid (output)
func hold    SS           +15.6 ps   scan_in[12] to u_inv/u_word0/g_slice[9].u_ring/hot[2] (scan input)
func hold    FF           +3.2 ps    scan_in[12] to u_inv/u_word0/g_slice[9].u_ring/hot[2] (scan input)
shift setup  SS           +764.3 ps  u_regs/status_hold[18] to u_regs/status_shadow[18]
===========  ===========  =========  ==========================================================================

The ECO stage read setup +7.8 ps at SS where sign-off reads +1.0 ps at the control unit's gate-clone
enables; its hold figure at FF (+3.5 ps) is sign-off's to within 0.3 ps.
