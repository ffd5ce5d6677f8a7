Run 16: register crossings
==========================

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 985ad74 with ``build/`` empty,
at 12 threads, with the shared lock beside the checkout, followed by ``signoff run --release`` on its build at
commit 1756fff. Commit 985ad74 holds the register unit's crossing fix (design review C1 and C2) on top of
the power levers P1 to P4 (specification, section Power), so it is also the first complete build of those.
Commit 1756fff adds the bench run ``crossings`` and documents, and changes no RTL, constraint or flow
file.

A first start at commit 687e38b, before the fix, was stopped after its tree stage when the fix came (run 16a).
Its tree had the macros 38.9 to 65.4 ps ahead of a mean register arrival of 325.4 ps and setup +10.1 ps after
the tree's repair, which run 16 repeats to within 1.5 ps.

Changes and their causes
------------------------

ACTION write met by a short core reset (C1). The fab side raised the action request on its view of the core,
which comes through a two-flop synchronizer and still showed the core running for up to 3 fab cycles after the
core's first edge in reset. A core reset of 1.4 ns was over before the request reached the core. The core left
reset, armed its action port on the request that was still low in its own synchronizer, and performed the
clear when the request arrived, while the fab side saw the reset a cycle later, dropped the request and answered
SLVERR. The core now arms no earlier than 11 core cycles after release. The specification (section Resets)
derives the margins: every core sample of an old request reads low from 9 ns plus two flop delays after the
first edge in reset, the earliest arming sample is at 12 ns, and a request that the fab side raises after seeing
the core running again reaches the core 3 core cycles after it has armed.

Held data reset under the other domain (C2). The status hold register was reset by the core reset, which can
meet the fab edge that captures it after a toggle, and the action bits were reset by the fab reset while the
core could still sample them behind the request that the reset dropped. Neither register has a reset now. The
hold register loads only at a refresh, at least 9 core cycles after a reset begins, and the action bits only as
a request rises, at least 4 fab cycles after the previous request fell. The sign-off configuration's reasons for
both qualified crossings now state these holds.

Tests. Two assertions in the register unit check each hold: status_hold must not change while a toggle is still
in the fab side's synchronizer or edge register, and action_bits must not change while the request or a copy of
it in the core's synchronizer is high. On commit 5821df0, which adds them to the unfixed unit, the bench's
core_reset, gates and fab_reset runs tripped them. The new bench run ``crossings`` sweeps 955 trials over 13
phases of fab_clk against core_clk: ACTION writes of 3 and 1 with a 1.4 ns core reset 0 to 5 ns after the write
is taken, with a header error and a rejected command in the first cycle after release or later, and ERRORS
checked against 0x00010001 whatever the write answered; core resets swept over one refresh period; fab resets
0 to 14 ns after an ACTION write is taken. On the unfixed unit 135 of the trials read ERRORS 0x00000000 or
0x00010000 after SLVERR, with resets up to 2.35 ns after the write was taken, and the assertions tripped in
100 of the 169 status trials and 160 of the 281 fab reset trials. On the fixed unit all 955 pass, and so do the
other 11 runs.

ECO rounds. The first ECO stage at 985ad74 read setup +10.4 ps and hold +10.0 ps before its repair, buffered 6
nets for slew (12 buffers), routed 18 nets again with no marker, and then read hold +2.6 ps at FF on the scan
input of ``u_gram_ram1/rdata[11]`` on its own extraction: the new buffers had been timed on estimated wires.
Sign-off would have taken that under the 5 ps hold guard band. The stage now repeats its repair, legalization,
routing and extraction on the new extraction until it reads setup 8 ps and hold 7 ps (commit ded5326). The
clone was moved to ded5326 and ``make signoff`` run again. Synthesis ran again, because the stamp holds
design.json, whose bench list had grown, and wrote the same netlist, so every stage up to detailed routing
kept its database and only the ECO stage and later ran. In the second ECO stage round 1 repeated the first
stage's result, and round 2 inserted 1 hold buffer, routed 2 nets and read setup +10.1 ps and hold +10.0 ps.

Reset check. scripts/reset_x.sh stopped on the routed netlist with ``clock gate
angle_ram0_u_rdata_clkgate_clkgate_1 belongs to no unit``: the tree stage names clones of gates inside units
and SRAM wrappers by their flattened paths, which the check did not know. Commit acdfb61 assigns them, and
the check then passed its 4 cases on run 16's final.v (1,500 gates). It is the only own check of
``make signoff`` that failed; it was run again by hand in the clone.

Build
-----

Stage times at 12 threads: floorplan 14 s, power grid 84 s, global placement 55 s, repair 89 s, detailed
placement 119 s, clock tree 450 s, hold repair 414 s, global route and repair 618 s, detailed route 1,175 s,
ECO 1,703 s in two rounds, final 154 s. The second ``make signoff`` took 1 h 30 min, of which sign-off 32 min
and the views about 15 min.

=====================  ==================  ==================  ======================================================
stage                  setup at SS         hold at FF          note
=====================  ==================  ==================  ======================================================
tree, after repair     +9.5 ps             (not repaired)      run 16a at 687e38b: +10.1 ps
hold                   +9.5 ps             +14.8 ps            worst of both corners, 8,093 hold buffers
route, after repair    +3.9 ps             +10.9 ps            global-route estimate, no overflow
ECO, before            +10.4 ps            +10.0 ps            extraction of the detailed route, no slew pin
ECO, round 1           +10.1 ps            +2.6 ps             12 buffers in 6 nets for slew, 18 nets routed again
ECO, round 2           +10.1 ps            +10.0 ps            1 hold buffer, 2 nets routed again
=====================  ==================  ==================  ======================================================

Own checks
----------

==============================  ===============================================================  ======
check                           result                                                           status
==============================  ===============================================================  ======
latency                         reconstruction 22, inversion 54 cycles                           pass
floorplan                       die 243.000 x 182.250 um, 439 signal pins, macro pins on tracks  pass
utilization                     53.15% (53.50% with taps)                                        pass
SLVT share                      2.0% of 135,239 cells                                            pass
register fanout                 worst 23 of 12,457 registers                                     pass
clock, core_clk at SS           skew 61.1 ps, insertion 343.8 ps (370.6 derated late)            pass
clock, core_clk at FF           skew 43.7 ps, insertion 240.0 ps (258.0 derated late)            pass
clock, fab_clk at SS and FF     skew 6.1 and 6.5 ps, insertion 102.8 and 71.7 ps                 pass
macros ahead of registers, SS   34.2 to 61.8 ps                                                  pass
scan shift                      16 chains, 15,355 flops                                          pass
four-state reset                4 cases (after acdfb61)                                          pass
views and read-back             every view read back, no model port better than flat by 1 ps     pass
==============================  ===============================================================  ======

core_clk's latest register at FF is ``u_ctrl/g_skid[0].entry[12]`` (240.0 ps) behind a clone of the control
unit's skid gate, and the earliest lies in the Gram unit (196.4 ps). Skew at SS is 61.1 ps against run 13's
54.4 ps, so the leaf drivers of P4 did not lower it on this build, against the 36.6 ps measured when they were
tried on run 14's placed database. The derated late insertion, 370.6 ps, is over 350 ps; the own check judges
the nominal figure.

Sign-off
--------

``signoff run signoff/mug.toml -j 12 --record`` within ``make signoff``: ``SIGNOFF PASS mug: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The pending list was empty. Figures: setup
+13.1 ps at SS and hold +10.0 ps at FF in the functional mode (65,380 timed endpoints), shift setup +778.8 ps;
IR drop 0.79%; power 69.34 mW on the workload at TT (clock 10.13, sequential 8.95, combinational 11.92,
macros 38.34 mW, of which 36 mW is the assumed allowance), against the goal of 80 mW; 674,839 um of wire and
1,261,349 vias with no router violation; standard-cell area 18,904 um2; 118,032 cells after synthesis and
135,239 placed. Crossings passed with the new reasons, gatesim passed every run on both netlists, and the
mutants check passed with survivors 20 and 21 in the draw over all modules and 101, 103 and 107 in control
logic, the same five as on commit 687e38b before the fix.

Release: ``signoff run signoff/mug.toml -j 12 --release`` on the same build at commit 1756fff, 32 minutes:
``SIGNOFF PASS mug: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

Against run 13
--------------

=====================================  ============  ============
figure                                 run 13        run 16
=====================================  ============  ============
setup at SS                            +19.6 ps      +13.1 ps
hold at FF                             +10.2 ps      +10.0 ps
shift setup at SS                      +800.6 ps     +778.8 ps
IR drop, worst rail                    1.18%         0.79%
power at TT                            87.97 mW      69.34 mW
core_clk skew at SS                    54.4 ps       61.1 ps
core_clk insertion at SS               315.1 ps      343.8 ps
hold buffers (hold stage)              7,782         8,093
wire                                   674,259 um    674,839 um
standard-cell area                     18,826 um2    18,904 um2
cells after synthesis                  117,395       118,032
cells, final                           134,632       135,239
scan flops                             15,348        15,355
=====================================  ============  ============

Not done in this run: ``make correlation`` and the power breakdown by class and unit (``make breakdown``),
so the ECO stage's new rounds have no measured correlation with sign-off of their own.
