Own checks seen to fail
=======================

Each check that the project writes was run once on a deliberately bad input and failed as below. The bad
inputs were made in scratch copies under ``build/`` and are not kept.

==============================  =============================================  =============================================
check                           bad input                                      result
==============================  =============================================  =============================================
flow gate, SDC objects          ``get_ports fb_redy`` in func.sdc              ``get_ports fb_redy matches nothing``, exit 1
flow gate, SDC objects          ``fb_dat[*]`` in func.sdc                      OpenSTA stops inside get_ports, exit 1
flow gate, unconstrained        func.sdc without the ``vec_`` output delays    129 unconstrained endpoints, exit 1
flow gate, macros               a Gram buffer moved 5 um west                  illegal macro placement, exit 1
flow gate, supplies             one cell's VDD disconnected                    1 supply pin not on a supply net, exit 1
scripts/check_floorplan.tcl     a Gram buffer moved                            4 faults (edge, channel, keep-out), exit 1
scripts/check_floorplan.tcl     one scan input re-hung on ``scan_in[4]``       chains 4 and 14 broken, exit 1
scripts/utilization.tcl         300 extra BUFx24 cells                         53.51%, off target, exit 1
scripts/vt_share.tcl            synthesis with SLVT allowed                    SLVT 45.9% over 32%, exit 1
scripts/fanout.tcl              multipliers without operand copies             484 registers over 24, exit 1
scripts/latency.sh              ``+recon_limit=21``                            ``LATENCY FAIL recon 22 cycles over the limit
                                                                               of 21``, exit 1
scripts/latency.sh              ``+inversion_limit=53``                        ``LATENCY FAIL inversion 54 cycles over the
                                                                               limit of 53``, exit 1
model tests (tests/model)       one corrupted value per test function          every one of the 29 test functions failed
unit bench, inversion           one flipped expected bit; a rounding mutant    1 error; many errors
unit benches, recon and Gram    corrupted expected line, wrong rounding        each failed
                                constant, missing loop-slot check, early read
                                window
control smoke test              reconstruction ignoring the reader counts      failed
scripts/scan_shift.sh           ``BREAK=1``: the scan input of chain 7's       ``chain 7 core_clk length 1003 database 1008``,
                                middle flop moved five flops back              ``scan shift: FAIL, 1 of 16 chains``, exit 1
scripts/scan_shift.sh           ``ODB=/nonexistent.odb``                       ``scan shift: FAIL, no database``, exit 1
scripts/reset_x.sh              ``BREAK=gate``: the reset term of the control  ``ctrl clock gave no edge in reset``,
                                unit's gate enable tied off                    ``reset x: FAIL 4 of 4``, exit 1
scripts/reset_x.sh              ``BREAK=output``: the reset term of            ``first res_valid = X at 22.0 ns``, exit 1
                                ``res_valid``'s register tied off
scripts/reset_x.sh              the clock-gate instances renamed               ``belongs to no unit``, ``reset x: FAIL
                                                                               netlist probes``, exit 1
scripts/clock_report.tcl        the clock tree of run 06 before repair         ``clock tree: FAIL, core_clk insertion``
                                (insertion then taken at the derated late      ``357.4 ps``, exit 1
                                arrival)
scripts/check_floorplan.tcl     the angle buffers two rows (0.54 um) apart,    ``139 macro pins off their layer's tracks``
                                the stitched database of the build at commit   (every signal pin of the upper buffer), exit 1
                                badd9e2, whose detailed route stopped on them
scripts/clock_report.tcl        run 10's final database with no ``SPEF``       ``clock report: a routed database needs
                                given                                          SPEF``, exit 1
scripts/correlation.tcl         a sign-off folder without ``FF/sta.tsv``       ``correlation: no .../timing/func/FF/sta.tsv``,
                                                                               exit 1
scripts/correlation.tcl         a sign-off endpoint renamed to ``.../SX``      ``correlation: hold stage has no endpoint``
                                                                               ``...hot[2]$_SDFF_PN0_/SX``, exit 1
scripts/clock_report.tcl        run 11's final database, with a third clock,   ``clock: FAIL, no register of stray_clk has a``
                                ``stray_clk`` on ``scan_in[0]``, added to the  ``propagated clock at slow``, exit 1
                                functional SDC
scripts/readback.sh             run 11's views with ``fb_valid`` removed from  ``1 ports have no pin on the block:``
                                ``mug.lef``                                    ``fb_valid``, ``readback: FAIL``, exit 1
scripts/readback.sh, models     run 12's raw models from write_timing_model    ``the models read 3104 port checks more than``
                                in place of all four delivered libraries       ``1 ps better than the flat block``, first
                                                                               ``SS setup output vec_data[110]: openroad``
                                                                               ``289.2, flat 263.3``, exit 1
scripts/readback.sh, budgets    the SS -max budget of ``res_valid`` loosened   ``SS setup output res_valid: openroad 56.1,``
                                by 3 ps, with the flat slacks made to match    ``flat under the project's budgets 53.1``,
                                                                               exit 1
flow/eco.tcl, scan chain ends   run 12's routed database, whose chain 15       ``scan chains end on a synchronizer first``
                                ended on ``u_regs/u_fab_sync/first_stage[2]``  ``stage: scan_out[15] on``
                                                                               ``u_regs/u_fab_sync/first_stage[2]``,
                                                                               the stage stops before any repair, exit 1
flow/chain_ends.tcl             run 12's stitched database, read by the        the same message, exit 1; the stitch stage
                                stitch stage's chain end check                 of this commit ends chain 15 on
                                                                               ``u_regs/status_shadow[21]``
scripts/activity.sh             flops removed from the dump (``skid[3]``)      ``129 of 15352 flops have no net in the dump``,
                                                                               exit 1
scripts/activity.sh             a dump cut at 80,000 of its 154,723 lines      ``unbalanced instances at the end (truncated``
                                                                               ``dump?)``, exit 1
scripts/power_estimate.sh       run 14's tree database with the ``res_valid``  ``the workload did not print BENCH PASS``,
                                register's input cut                           exit 1
scripts/power_breakdown.py      a report total 5% above the instance sum;      ``4.76% apart, limit 1%``, exit 1; each of
                                an unknown column; an unknown master family    the others exits 1 with its reason
flow/cts.tcl, macro taps        run 15's first tree stage, whose one pick      ``macro u_gram_ram1/u_macro is clocked only``
                                left a Gram buffer late                        ``24.9 ps ahead of its registers``, exit 1
mug_regs, status hold           the register unit of commit 5821df0, whose     ``status_hold changed before the fab side``
assertion                       core reset rewrote the hold register           ``took it`` in the core_reset, gates and
                                                                               crossings runs of the bench
mug_regs, action bits           the same, whose fab reset cleared the action   ``action_bits changed while the core could``
assertion                       bits                                           ``see the request`` in the fab_reset run, and
                                                                               in 160 of the crossings run's 281 fab
                                                                               reset trials
bench run crossings, ERRORS     the same, whose core armed on a request        ``135 of 955 crossing trials missed``:
after an ACTION write           still in flight                                ERRORS 0x00000000 or 0x00010000 after
                                                                               SLVERR, resets up to 2.35 ns after the
                                                                               write was taken
mug_regs, status hold           fab_clk stopped from power-up and              ``status_hold changed before the fab side``
assertion with its fab reset    ``fab_rst_n`` released before the clock's      ``took it`` in 8 of 64 phases, where the first
waiver                          first edge, 64 start phases (a simulation      capture compared the edge register's power-up
                                outside the repository)                        value within 1.8 ns of a refresh
bench run fab_reset, stopped    the register unit of commit 42b5e76, whose     ``status_hold changed before the fab side``
fab_clk at power-up             status-hold assertion asks the stopped toggle  ``took it`` at 313 ns, while fab_clk is still
                                synchronizer to move                           stopped
==============================  =============================================  =============================================

The scan shift and reset checks were seen to fail on run 04's placed database and synthesized netlist.
