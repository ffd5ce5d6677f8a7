Run 17: fab_clk stopped in reset
================================

Run 17 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 88151bc with ``build/`` empty, at
12 threads, with the shared lock beside the clone, on a newly provisioned machine. While the flow was in
detailed routing the clone was moved forward to commit f5f5bac, which adds the bench segment and documents
below and changes no RTL, constraint, flow file or design.json, so no stage stamp changed and the own checks
and the sign-off run read the bench and documents of f5f5bac. ``signoff run --release`` then ran on the same
build.

Cause and fix
-------------

The status-hold assertion in the register unit demanded that the fab side's toggle synchronizer and edge
register had taken the last toggle before every refresh of the hold register, whatever the state of the fab
domain. With ``fab_rst_n`` low and ``fab_clk`` stopped from power-up those flops cannot move, so a simulation
that kept the fabric side in reset with its clock off while the core worked stopped at a refresh, although
the fab side captures nothing while its synchronized reset is low. Commit 88151bc also accepts a refresh when
the synchronized fab reset was low one core cycle before: the fab side captures only on an edge at which that
reset is already high, so no capture of the old words can follow such a refresh.

The action-bits assertion was read for the same cause and is unchanged. The action bits load only while the
fab side sees the core running, ``core_clk`` may stop only while ``core_rst_n`` is low, and the fab side sees
the core's reset and the drop of its acknowledge in the same fab cycle. A simulation outside the repository
stopped ``core_clk`` after one edge in core reset while ACTION writes were issued before and during the stop,
in 512 trials (the reset 0 to 15.8 ns after a request rose, four fab_clk phases, stops of 3 and 40 ns). The
core's first synchronizer stage froze high in half of them, and the assertion never tripped.

Tests. Sign-off allows twelve bench runs and the bench had twelve, so the new case is a segment at the start
of the fab_reset run (commit 46f3e13) in place of its usual start-up. ``fab_clk`` has no edge and ``fab_rst_n``
is low from power-up while the core leaves reset at its 6th edge and takes four reports, an evaluate, a
readout, a bad header beat and an opcode-3 command, and sends every result and vector beat (3,377 core
cycles). Then ``fab_clk`` starts at 500 MHz, the fab reset is released after 4 of its edges, GROUPS, ERRORS,
STATIONS and STATUS read 0x1, 0x00010001, 0x000300FF and 0x4, ACTION is written with 3 and answers OKAY, and
ERRORS reads 0 after the next refresh. On commit 42b5e76 the run stops at 313 ns, while ``fab_clk`` is still
stopped::

    %Error: mug_regs.sv:370: Assertion failed in mug_tb.dut.u_regs: mug_regs: status_hold changed before the fab side took it

The other eleven runs pass there. On the mend all 12 runs pass, coverage passes, and the mutants check passes
with the same five survivors as before (20, 21, 101, 103, 107). A hash of every clock and reset edge and of
every port value at each clock edge is the same before and after the bench change for each of the other
eleven runs, the workload run included.

Restart of fab_clk. The same simulation stopped ``fab_clk`` from power-up and released ``fab_rst_n`` after N
of its edges, over 64 start phases against the core's refresh, from all-zero and all-one power-up values:

===  ==============================  ==============================
N    captures without a toggle       status-hold assertion tripped
===  ==============================  ==============================
0    32 of 64 phases (third edge)    8 of 64 phases
1    0                               0
2    0                               0
4    0                               0
===  ==============================  ==============================

With the pin released before the first edge, the synchronized reset rises after the second edge, and at the
third the capture compares the synchronizer with the edge register's power-up value. Where a refresh fell
within 1.8 ns before that capture the assertion tripped, as it should. The interface specification and the
integration notes (Resets) now say that ``fab_clk`` may stop only while ``fab_rst_n`` is low, and that the pin
must stay low for at least one ``fab_clk`` edge after the clock starts, at power-up too.

Netlist. Synthesis of commits 42b5e76 and 88151bc in separate clones gives the same ``1_synth.v`` once the
checkout path in its ``src`` attributes is replaced (MD5 041281b82d8aa9dfeab3f66656d5e8e4 for both), since
synthesis ignores the assertions.

Build
-----

Every stage repeats run 16: 8,093 hold buffers, setup +9.5 ps and hold +14.8 ps after the hold stage, the ECO
stage reading setup +10.4 ps and hold +10.0 ps before its repair, +10.1 and +2.6 ps after round 1 (12 cells,
18 nets routed again) and +10.1 and +10.0 ps after round 2 (1 hold buffer, 2 nets), and 135,239 cells in the
final database. Stage times at 12 threads, with a CI dry run and bench simulations beside it for most of the
run: floorplan 30 s, power grid 211 s, global placement 85 s, repair 154 s, detailed placement 167 s, clock
tree 787 s, hold repair 794 s, global route and repair 1,063 s, detailed route 2,596 s, extraction 138 s, ECO
3,635 s in two rounds, final 354 s.

Own checks
----------

Every own check of ``make signoff`` passed with run 16's figures: latencies 22 and 54 cycles, floorplan and
chains, utilization 53.15% (53.50% with taps), SLVT 2.0% of 135,239 cells, register fanout 23, core_clk skew
61.1 ps at SS and 43.7 ps at FF with insertion 343.8 ps (370.6 ps derated late), fab_clk skew 6.1 and 6.5 ps,
macros 34.2 to 61.8 ps ahead of their registers at SS, scan shift through 16 chains of 15,355 flops, and the
four-state reset check in 4 cases on the routed netlist.

Sign-off
--------

``signoff run signoff/mug.toml -j 12 --record`` within ``make signoff``, 62 minutes beside other work:
``SIGNOFF PASS mug: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It wrote
runs/signoff.csv byte for byte as committed. Figures: setup +13.1 ps at SS and hold +10.0 ps at FF in the
functional mode (65,380 timed endpoints), shift setup +778.8 ps; IR drop 0.79%; power 69.34 mW on the workload
at TT (clock 10.13, sequential 8.95, combinational 11.92, macros 38.34 mW, of which 36 mW is the assumed
allowance); 674,839 um of wire and 1,261,349 vias with no router violation; 118,032 cells after synthesis and
135,239 placed. Bench, coverage and gatesim ran the fab_reset run with its new start, on the RTL and on both
netlists. The mutants check passed with survivors 20 and 21 in the draw over all modules and 101, 103 and 107
in control logic, as before.

Release: ``signoff run signoff/mug.toml -j 8 --release`` on the same build and commit, started beside the
views, 67 minutes: ``SIGNOFF PASS mug: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
``make views`` built every hand-off view and read each one back (``readback: pass``).

Correlation
-----------

``make correlation`` on run 17's stage databases against its sign-off timing (setup at SS, hold at FF, 20
worst endpoints each; a positive difference is a stage reading better than sign-off):

=====  ========================  ========================  ============================
stage  setup, worst / mean diff  hold, worst / mean diff   hold from ports, worst diff
=====  ========================  ========================  ============================
tree   +8.9 / -0.6 ps            +30.2 / +3.5 ps           +19.4 ps
hold   +8.9 / -0.5 ps            +30.2 / +6.3 ps           +19.0 ps
route  +0.4 / -8.9 ps            +34.9 / +6.1 ps           +5.5 ps
ECO    +0.0 / -2.4 ps            +2.0 / +0.1 ps            +2.0 ps
=====  ========================  ========================  ============================

The ECO stage's two rounds read sign-off's setup to within 0.0 to -3.0 ps and its hold to within 0.0 to +2.0
ps, inside the guard bands of 7 ps setup and 5 ps hold. The hold stage's +30.2 ps is the scan input of
``u_inv/u_imag_operand/g_slice[1].u_select/value[9]``, which the ECO stage reads as sign-off does.

Power breakdown
---------------

``make breakdown`` on run 17's per-instance table, against run 14 (``runs/r14-power-baseline.rst``), the
baseline before the power levers P1 to P4. With the 36 mW macro allowance in place of the macros' rows, the
classes sum to sign-off's 69.341 mW to 0.001 mW.

=================================  ============  ============
class, mW                          run 14        run 17
=================================  ============  ============
clock tree buffers and trunk       7.916         7.016
gate clones                        3.630         3.118
registers                          11.583        8.948
multiplier arrays                  6.313         6.323
enable and select multiplexers     0.726         0.722
repair, hold, route and ECO cells  0.837         0.841
other logic                        4.033         4.038
macros (views)                     16.932        2.336
total with the allowance           87.97         69.34
=================================  ============  ============

By unit, Gram fell from 11.21 to 10.06 mW, control from 3.03 to 1.37 mW and the top (clock tree and scan
enable buffers) from 8.60 to 7.36 mW, while inversion (10.94 to 10.95 mW) and reconstruction (0.68 to 0.69 mW)
stayed. Of the 18.6 mW saved, the macros' clock gates (P1) give 14.6 mW, the register group gates and the
output-register gates (P2, P3) 2.6 mW at the registers, and the tree with its own leaf drivers (P4) and fewer
gate clones 1.4 mW. Run 17 has 8,093 hold buffers against run 14's 7,782, for 0.45 mW.
