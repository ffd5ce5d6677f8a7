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
==============================  =============================================  =============================================

The clock report script (skew and insertion per domain) is not part of the flow yet and has no entry here.
