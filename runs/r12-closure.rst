Run 12: closure at its causes, and release 1.0
==============================================

Run 12 is ``make signoff SIGNOFF_ARGS="--record --release"`` at 12 threads, the count that the Makefile and
scripts/signoff.sh now pin. It was built by make in one clone of the branch r12-closure, which was moved
forward between stages: synthesis through detailed placement at commit 4f9efec, the tree, hold, route and
detailed route stages at 640cc3b, and the ECO stage onwards at 3378e32. Every stage's inputs are the same at
the release commit, so the content stamps kept each stage, and a clean checkout rebuilds the same database at
12 threads. Two tries of the last stages came first, on the same routed database:

- Run 12a (commit 86895ce) ran the former ECO stage, which only swaps threshold voltage: it read setup +14.6 ps
  at SS and hold +7.6 ps at FF on its extraction and changed nothing. Its sign-off run was stopped after 12
  passing checks to free memory for run 12b's ECO stage, whose routing took 25 GB.
- Run 12b (commit 0e410ea) ran the new ECO stage: 11 buffers on 6 nets for slew, 4 hold buffers, 25 nets routed
  again in 1,154 s with no violation, then setup +14.6 ps and hold +10.2 ps. Its sign-off run failed crossings
  (scan chain 15 ended on a synchronizer's first stage, see below) and was stopped, with size, structure,
  design, bench, equiv, coverage, lvs, mutants, rtl, placement, grid, gatesim, power and drc passed.

Changes and their causes
------------------------

Clock-gate enables from input ports. Run 11's worst setup path ran from ``cmd_valid`` to a clone of the
control unit's clock gate (+1.0 ps at SS), and ``fb_valid`` reached the ingest gate the same way. A gate's
enable is checked at the gate's clock pin, which the tree reaches before the registers that the port budget
counts from, so such a path loses the tree depth above the gates. The flow timed these ports from a virtual
clock, ``core_port``, that sign-off does not use, and the two disagreed by 6.8 ps there. The ingest beat
register and ``fb_ready``, and the control unit's command register, now take the ungated ``core_clk``
(commit 4f9efec, an RTL change after the freeze for this path). A transfer is taken in the same cycle as
before, while the unit's clock may be stopped, and the unit's clock runs from the next cycle because
``beat_valid`` or ``command_valid`` is part of its busy term. Neither enable reads a port now: a timing
query from every input to every gate enable on the placed database found only ``cmd_valid`` and
``fb_valid`` before the change. The virtual clock is removed, so the flow and sign-off read the same port
constraints. Bench (15 of 15 items), coverage and mutants passed, and both latencies stayed at 22 and 54.

Margins from the correlation. ``make correlation`` (scripts/correlation.tcl) times sign-off's 20 worst
setup endpoints at SS and 20 worst hold endpoints at FF in the tree, hold, route and ECO stage databases, as
each stage reads its parasitics. On run 11 the stages read the endpoints better than sign-off by up to:

=========  ===========================  =====================  =====================  ==================
stage      parasitics                   setup, 20 worst        hold, 20 worst         margin now
=========  ===========================  =====================  =====================  ==================
tree       placement estimate           8.7 ps                 (no hold repair)       setup 10 ps
hold       placement estimate           8.7 ps                 9.6 ps (registers)     hold 15, setup 10
route      global-route estimate        2.3 ps                 7.9 ps (registers)     setup 5, hold 10
ECO        extraction                   6.8 ps (core_port)     0.4 ps                 setup 8, hold 10
=========  ===========================  =====================  =====================  ==================

Each margin is at least the worst difference of its stage. The hold stage's figures leave out
``scan_in[12]``, which it read 37.1 ps better than sign-off.

Hold at the scan inputs. Run 11's worst hold was +3.2 ps at FF, from ``scan_in[12]`` to a scan input in the
inversion unit. The hold stage never repaired it: its placement estimate gave the input buffer's long net
29.5 fF and 60.5 ps, against 18.5 fF and 20.2 ps extracted, so it read +40.3 ps. The route stage read about
3 ps, added one 12 ps buffer to reach its 5 ps margin and stopped at +15.4 ps. Extraction then took 17.6 ps
from the data path (10.7 ps of wire, 6.9 ps in the buffer with its smaller load) and the clock arrivals gave
7.3 ps back. The ECO stage, whose extraction reads hold within 0.4 ps of sign-off, now repairs hold to 10 ps
on it, so every port and scan-input path keeps a margin that covers the measured difference.

ECO stage. The stage now repairs slew, setup and hold by sizing and buffering on its extraction, legalizes
only the new and resized cells, takes up the wires of the nets whose pins changed or moved, and routes them
again incrementally (commit 0e410ea). Run 07's stop was::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ctrl/_13139_/Y' and net
    'u_ctrl/_07734_' at grid (239685, 97185): found route to 2 pins, expected 10

repair_timing on a routed database builds each buffer tree along the net's global route, and a session that
reads a database holds no global routes until ``grt::have_routes`` loads the saved guides. Without them a
tree reached only the loads in the driver's own gcell. With the guides loaded, the same repair on run 11's
database at a 40 ps setup margin inserted 47 buffers and resized 186 cells without an error. Run 07's broken
wires came from taking up every net of a changed cell; the stage now takes up only the nets that one of its
pins left or joined.

Scan chain end. Run 12b's crossings check failed::

    fail synchroniser/u_regs.action_ack: u_regs.core_running to u_regs.u_fab_sync.first_stage[2]: stage 1 of 2
    (u_regs.u_fab_sync.first_stage[2]) must feed one flip-flop of its own clock and nothing else, and feeds
    scan_out[15], u_regs.u_fab_sync.data_out[2]

flow/stitch.tcl keeps chain ends off a flop whose D pin is driven straight from a flop of the other clock, but
scan replacement leaves an inverter (``u_regs/_1167_``, INVx1) between ``u_regs/core_running`` and the first
stage, so the stitch stage did not see it, and chain 15's south-running half happened to end on it. Run 11's
chain 15 ended elsewhere. The ECO stage now follows D through buffers and inverters on the routed database,
and a chain that ends on a first stage trades its last two flops (commits b13d39e and 3378e32): on run 12 it
moved ``scan_out[15]`` onto ``u_regs/status_shadow[21]``, and three nets were routed again with the repairs.
The trade comes after the repairs, because the first try stopped in repair_design with ``[ERROR EST-0104]
inconsistent parasitics state``: an edit of the database marks the net's parasitics invalid, and the repair
commands refuse to start with any. The stitch stage itself is unchanged, so that a clean checkout rebuilds
this database.

Build
-----

Stage times at 12 threads: synthesis 6 min 42 s (117,401 cells), floorplan 16 s, scan replacement 9 s, power grid
89 s, global placement 57 s, stitching 8 s, repair 121 s, detailed placement 144 s, clock tree 269 s, hold repair
516 s, global route and repair 866 s, detailed route 1,998 s to no marker, extraction 57 s, ECO 1,140 s (688 s of
it in detailed routing), final 204 s. Starting utilization is 52.98% (16,881.8 um2 of standard cells after scan
replacement).

The stages read:

=====================  ==================  ==================  ======================================================
stage                  setup at SS         hold at FF          note
=====================  ==================  ==================  ======================================================
tree, after repair     +10.1 ps            (not repaired)      run 11: -45.1 ps, at the gate enables from cmd_valid
hold                   +9.8 ps             +14.5 ps            worst of both corners, placement estimate
route, after repair    +4.1 ps             +11.4 ps            global-route estimate, no overflow, 2 slew pins
ECO, before            +14.6 ps            +7.6 ps             extraction of the detailed route, no slew pin
ECO, after             +14.6 ps            +10.2 ps            extraction of the ECO's own result
=====================  ==================  ==================  ======================================================

The ECO stage found 6 slew violations and inserted 11 buffers in 6 nets (RSZ-0038), found no setup violation
(RSZ-0098), found 4 hold endpoints under its 10 ps margin and inserted 4 hold buffers (RSZ-0032), and moved
chain 15's end. It legalized the 15 new cells with the other 134,619 locked, routed 28 nets again with no
violation, and listed its changes in ``reports/eco_changes.txt``. Hold at FF then read +10.2 ps on the new
extraction, over the 10 ps margin.

Own checks
----------

From run 12's ``make signoff`` (build/own):

==============================  ===============================================================  ======
check                           result                                                           status
==============================  ===============================================================  ======
latency                         reconstruction 22, inversion 54 cycles                           pass
floorplan                       die 243.000 x 182.250 um, 439 signal pins, macro pins on tracks  pass
utilization                     52.98% (53.33% with taps)                                        pass
SLVT share                      2.0% of 134,634 cells                                            pass
register fanout                 worst 23 of 12,457 registers                                     pass
clock, core_clk at SS           skew 54.9 ps, insertion 315.4 ps (339.7 derated late)            pass
clock, core_clk at FF           skew 37.0 ps, insertion 218.8 ps (235.0 derated late)            pass
clock, fab_clk at SS            skew 5.1 ps, insertion 98.0 ps (106.2 derated late)              pass
clock, fab_clk at FF            skew 5.4 ps, insertion 67.5 ps (72.9 derated late)               pass
macros ahead of registers, SS   31.9 to 43.9 ps                                                  pass
scan shift                      16 chains, 15,348 flops                                          pass
four-state reset                4 cases                                                          pass
==============================  ===============================================================  ======

Insertion of core_clk at SS is 315.4 ps against the specification's 350 ps, 34.6 ps of margin, and 339.7 ps
with the 5% late derate, 10.3 ps under the limit. Run 11 had 319.0 ps (343.9 ps derated). Skew at SS rose
from 46.7 to 54.9 ps, within the 80 ps limit. The tree was built on a changed netlist, with 92 port registers
moved from the ingest and control gates to the ungated branch, and the rise was not traced further.

Sign-off
--------

``signoff run signoff/mug.toml -j 12 --record`` on run 12's build, 50 minutes: SIGNOFF PASS, with 27 checks
passed and lock, frozen, antenna, rebuilt, levels, faults and record not applicable (lock because the clone
stood where no shared lock folder lies; record because this run wrote ``runs/signoff.csv``, which is
committed). The first try, ``SIGNOFF_ARGS="--record --release"``, stopped with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``, so the release run of sign-off was made
beside it (see Release). The pending list was empty.

Sign-off's figures: setup +14.6 ps at SS and hold +10.4 ps at FF in the functional mode, 65,078 timed
endpoints; no pin over the slew limit (worst 288 ps at SS); IR drop 1.181% on VDD (8.27 mV at
``u_angle_ram1``) and 0.924% on VSS; power 87.97 mW on the workload at TT; 0 of 134,965 signal nets open, no
short, no routing violation, 674,225 um of wire and 1,252,494 vias; standard-cell area 18,826 um2; die area
44,287 um2 within its goal. The rtl check proved 17,245 of 17,245 registers' next states and 578 of 578 macro
inputs equal to the RTL. Crossings passed with every chain end off a synchronizer's first stage.

Worst paths, from sign-off's ``sta.tsv`` of each mode and corner:

===========  ======  =========  ==========================================================================
mode, check  corner  slack      path
===========  ======  =========  ==========================================================================
func setup   SS      +14.6 ps   u_inv/u_second_term/term[19] to u_inv/u_user_recip/normal_stage[12]
func setup   TT      +119.9 ps  u_core_rst_sync/reset_n to vec_valid (output)
func setup   FF      +160.1 ps  u_core_rst_sync/reset_n to res_valid (output)
func hold    SS      +24.0 ps   scan_in[13] to u_gram_ram0/rdata[0] (scan input)
func hold    TT      +21.5 ps   u_ctrl/vec_taken to u_ctrl/free_pointer (scan input)
func hold    FF      +10.4 ps   u_ctrl/vec_taken to u_ctrl/free_pointer (scan input)
shift setup  SS      +800.2 ps  u_regs/status_hold[25] to u_regs/status_shadow[25]
shift hold   FF      +10.4 ps   u_ctrl/vec_taken to u_ctrl/free_pointer (scan input)
===========  ======  =========  ==========================================================================

The worst input-port paths are +28.2 ps of setup at SS (``vec_ready`` into the control unit's vector
register) and +11.3 ps of hold at FF (``fb_data[16]``); the worst output is +30.8 ps at ``vec_valid``.

Against run 11:

=====================================  ============  ============
figure                                 run 11        run 12
=====================================  ============  ============
setup at SS                            +1.0 ps       +14.6 ps
hold at FF                             +3.2 ps       +10.4 ps
worst scan-input hold at FF            +3.2 ps       +16.5 ps
shift setup at SS                      +764.3 ps     +800.2 ps
worst slew, SS                         317 ps        288 ps
power at TT                            87.70 mW      87.97 mW
wire                                   673,362 um    674,225 um
standard-cell area                     18,838.4 um2  18,826 um2
cells, final                           134,754       134,634
core_clk insertion at SS               319.0 ps      315.4 ps
core_clk skew at SS                    46.7 ps       54.9 ps
=====================================  ============  ============

Release
-------

``signoff run signoff/mug.toml -j 8 --release --out /var/cache/r12b/release`` on the same build, beside the
recording run, 56 minutes: ``SIGNOFF PASS mug: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``. Its record check compared the figures with ``runs/signoff.csv`` as the recording run had
rewritten it (18 of 18 items), and its figures equal that run's. The pending list was empty, so nothing was
open. The release commit is tagged ``v1.0``; it differs from commit 3378e32, on which the build stands, only
in documents and ``runs/signoff.csv``.

Correlation on run 12
---------------------

``make correlation`` after run 12's sign-off run. Each stage's figure is the endpoint's slack in that stage's
database as the stage reads its parasitics; a later stage's repair can still change the path, so the tree,
hold and route columns mix estimation error with the repairs that came after them. The ECO column is the
flow's last view and reads its own extraction. It agrees with sign-off to +0.6 ps on setup and 0.0 to -1.1 ps
on hold, where run 11 had +6.8 ps on setup at the gate enables. The stage margins set from run 11 (10, 15 and
10, 5 and 10, 8 and 10 ps) cover every difference measured here, so they are kept.

The tables below are the generated file ``build/flow/reports/correlation/correlation.rst``, as written by
scripts/correlation.py.

Setup at SS, 20 worst endpoints of sign-off (ps; diff is the stage's slack less sign-off's)

=================================================================================================  ========  ====  =====  ====  =====  =====  =====  ====  ====
endpoint                                                                                           sign-off  tree  diff   hold  diff   route  diff   eco   diff
=================================================================================================  ========  ====  =====  ====  =====  =====  =====  ====  ====
``u_inv/u_user_recip/normal_stage[12]$_DFF_P_/D``                                                  14.6      15.3  +0.7   15.3  +0.7   5.1    -9.5   14.6  +0.0
``u_inv/u_user_recip/normal_stage[8]$_DFF_P_/D``                                                   18.2      14.6  -3.6   14.6  -3.6   7.7    -10.5  18.2  +0.0
``u_inv/g_dot[5].u_dot/sum_stage[24]$_DFF_P_/D``                                                   20.4      12.3  -8.1   13.1  -7.3   6.8    -13.6  20.4  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[1].multiplier_copy[11]$_DFF_P_/D``                     20.8      21.1  +0.3   21.1  +0.3   7.2    -13.6  20.8  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[1].g_row[1].g_column[1].u_block/b_copy[4]$_DFF_P_/D``  20.9      21.2  +0.3   21.2  +0.3   7.1    -13.8  20.9  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[1].g_row[0].g_column[1].u_block/b_copy[4]$_DFF_P_/D``  21.0      21.2  +0.2   21.2  +0.2   7.3    -13.7  21.0  +0.0
``u_inv/g_dot[5].u_dot/carry_stage[26]$_DFF_P_/D``                                                 21.8      14.4  -7.4   14.4  -7.4   7.9    -13.9  21.8  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[1].multiplier_copy[12]$_DFF_P_/D``                     24.2      23.1  -1.1   23.1  -1.1   9.1    -15.1  24.2  +0.0
``u_inv/g_dot[5].u_dot/carry_stage[19]$_DFF_P_/D``                                                 24.4      15.8  -8.6   15.8  -8.6   9.8    -14.6  24.4  +0.0
``u_inv/g_dot[5].u_dot/sum_stage[18]$_DFF_P_/D``                                                   25.8      10.3  -15.5  10.3  -15.5  8.0    -17.8  25.8  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[1].g_row[1].g_column[1].u_block/b_copy[5]$_DFF_P_/D``  25.9      24.5  -1.4   24.5  -1.4   12.3   -13.6  25.9  +0.0
``u_gram/g_group[0].g_lane[1].u_lane/g_term[1].g_row[1].g_column[1].u_block/b_copy[4]$_DFF_P_/D``  26.6      12.7  -13.9  12.9  -13.7  8.2    -18.4  26.6  +0.0
``u_inv/g_dot[5].u_dot/carry_stage[13]$_DFF_P_/D``                                                 27.0      15.9  -11.1  15.9  -11.1  15.4   -11.6  27.0  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[2].g_row[0].g_column[1].u_block/b_copy[4]$_DFF_P_/D``  27.8      15.7  -12.1  15.7  -12.1  9.9    -17.9  27.8  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[1].g_row[0].g_column[1].u_block/b_copy[5]$_DFF_P_/D``  27.8      25.8  -2.0   25.8  -2.0   12.8   -15.0  27.8  +0.0
``u_inv/u_user_recip/seed_stage[5]$_DFF_P_/D``                                                     28.1      11.8  -16.3  11.9  -16.2  9.1    -19.0  28.1  +0.0
``u_ctrl/vec_data[94]$_SDFFE_PN0P_/D``                                                             28.2      16.7  -11.5  16.7  -11.5  14.0   -14.2  28.8  +0.6
``u_inv/u_user_recip/normal_stage[11]$_DFF_P_/D``                                                  28.5      18.8  -9.7   18.7  -9.8   5.6    -22.9  28.5  +0.0
``u_inv/g_dot[5].u_dot/sum_stage[12]$_DFF_P_/D``                                                   28.5      16.9  -11.6  16.9  -11.6  16.9   -11.6  28.5  +0.0
``u_ctrl/vec_data[120]$_SDFFE_PN0P_/D``                                                            29.1      30.1  +1.0   30.1  +1.0   25.5   -3.6   29.7  +0.6
=================================================================================================  ========  ====  =====  ====  =====  =====  =====  ====  ====

=====  ==========  =========  ==========
stage  worst diff  mean diff  least diff
=====  ==========  =========  ==========
tree   +1.0        -6.6       -16.3
hold   +1.0        -6.5       -16.2
route  -3.6        -14.2      -22.9
eco    +0.6        +0.1       +0.0
=====  ==========  =========  ==========

Hold at FF, 20 worst endpoints of sign-off (ps; diff is the stage's slack less sign-off's)

====================================================================================================  ========  ====  =====  ====  ====  =====  ====  ====  ====
endpoint                                                                                              sign-off  tree  diff   hold  diff  route  diff  eco   diff
====================================================================================================  ========  ====  =====  ====  ====  =====  ====  ====  ====
``u_ctrl/free_pointer$_SDFFE_PN0P_/SI``                                                               10.4      15.1  +4.7   15.1  +4.7  12.9   +2.5  10.4  +0.0
``u_vector_ram1/u_macro/wd_in[112]``                                                                  10.6      20.0  +9.4   18.4  +7.8  17.7   +7.1  10.6  +0.0
``u_inv/g_dot[2].u_operand/g_slice[3].u_select/value[11]$_DFF_P_/SI``                                 10.7      0.9   -9.8   17.0  +6.3  15.8   +5.1  10.7  +0.0
``u_recon/write_elements[28]$_DFF_P_/SI``                                                             10.9      0.5   -10.4  15.7  +4.8  15.3   +4.4  10.9  +0.0
``u_gram/stage_tone[6][0]$_DFF_P_/SI``                                                                11.1      2.5   -8.6   16.4  +5.3  16.2   +5.1  11.1  +0.0
``u_inv/u_update22/g_slice[0].stage[1][7]$_DFFE_PP_/SI``                                              11.2      16.3  +5.1   16.3  +5.1  14.9   +3.7  11.2  +0.0
``u_ingest/beat_data[16]$_DFF_P_/D``                                                                  11.3      3.5   -7.8   14.5  +3.2  14.7   +3.4  10.2  -1.1
``u_inv/g_dot[4].u_operand/g_slice[2].u_select/value[13]$_DFF_P_/SI``                                 11.3      16.1  +4.8   16.1  +4.8  14.6   +3.3  11.3  +0.0
``u_ingest/beat_data[3]$_DFF_P_/D``                                                                   11.4      18.5  +7.1   18.5  +7.1  17.9   +6.5  10.3  -1.1
``u_gram/g_group[0].g_lane[1].u_lane/g_term[0].g_row[0].g_column[1].u_block/partial[11]$_DFF_P_/SI``  11.6      1.9   -9.7   15.7  +4.1  14.1   +2.5  11.6  +0.0
``u_gram/g_group[0].g_lane[1].u_lane/g_term[0].g_row[1].g_column[1].u_block/a_copy[0]$_DFF_P_/SI``    11.6      2.6   -9.0   15.6  +4.0  13.7   +2.1  11.6  +0.0
``u_gram/g_group[0].g_lane[0].u_lane/g_term[2].g_row[1].g_column[1].u_block/a_copy[1]$_DFF_P_/SI``    11.7      2.7   -9.0   16.3  +4.6  17.0   +5.3  11.7  +0.0
``u_gram/g_group[0].u_scale/g_part[0].correction_high[0]$_DFF_P_/SI``                                 11.8      -5.7  -17.5  17.0  +5.2  18.7   +6.9  11.8  +0.0
``u_gram/g_group[0].u_scale/g_part[0].correction_high[2]$_DFF_P_/SI``                                 11.8      -4.8  -16.6  16.9  +5.1  18.3   +6.5  11.8  +0.0
``u_inv/g_dot[1].u_dot/result[10]$_DFF_P_/SI``                                                        12.0      16.8  +4.8   16.8  +4.8  17.3   +5.3  12.0  +0.0
``u_gram/g_group[0].u_scale/g_part[1].correction_high[5]$_DFF_P_/SI``                                 12.1      2.1   -10.0  15.2  +3.1  17.2   +5.1  12.1  +0.0
``u_ingest/beat_data[23]$_DFF_P_/D``                                                                  12.1      5.7   -6.4   17.1  +5.0  17.3   +5.2  11.1  -1.0
``u_inv/g_dot[4].u_operand/g_slice[4].u_select/value[14]$_DFF_P_/SI``                                 12.1      16.4  +4.3   16.4  +4.3  14.3   +2.2  12.1  +0.0
``u_gram/g_group[0].g_lane[1].u_lane/g_term[0].g_row[1].g_column[0].u_block/partial[10]$_DFF_P_/SI``  12.2      2.0   -10.2  15.8  +3.6  14.7   +2.5  12.2  +0.0
``u_angle_ram1/u_macro/wd_in[6]``                                                                     12.2      16.2  +4.0   15.1  +2.9  18.1   +5.9  12.2  +0.0
====================================================================================================  ========  ====  =====  ====  ====  =====  ====  ====  ====

=====  ==========  =========  ==========
stage  worst diff  mean diff  least diff
=====  ==========  =========  ==========
tree   +9.4        -4.0       -17.5
hold   +7.8        +4.8       +2.9
route  +7.1        +4.5       +2.1
eco    +0.0        -0.2       -1.1
=====  ==========  =========  ==========

Hold at FF from input ports, 20 worst endpoints of sign-off (ps; diff is the stage's slack less sign-off's)

=======================================================  ========  ====  =====  ====  ====  =====  ====  ====  ====
endpoint                                                 sign-off  tree  diff   hold  diff  route  diff  eco   diff
=======================================================  ========  ====  =====  ====  ====  =====  ====  ====  ====
``fb_data[16]`` to ``u_ingest/beat_data[16]$_DFF_P_/D``  11.3      3.5   -7.8   14.5  +3.2  14.7   +3.4  10.2  -1.1
``fb_data[3]`` to ``u_ingest/beat_data[3]$_DFF_P_/D``    11.4      18.5  +7.1   18.5  +7.1  17.9   +6.5  10.3  -1.1
``fb_data[23]`` to ``u_ingest/beat_data[23]$_DFF_P_/D``  12.1      5.7   -6.4   17.1  +5.0  17.3   +5.2  11.1  -1.0
``fb_data[61]`` to ``u_ingest/beat_data[61]$_DFF_P_/D``  12.5      4.0   -8.5   16.1  +3.6  16.8   +4.3  11.4  -1.1
``fb_data[5]`` to ``u_ingest/beat_data[5]$_DFF_P_/D``    12.5      17.5  +5.0   17.5  +5.0  16.6   +4.1  11.4  -1.1
``fb_data[47]`` to ``u_ingest/beat_data[47]$_DFF_P_/D``  13.1      3.6   -9.5   15.7  +2.6  16.5   +3.4  12.0  -1.1
``fb_data[30]`` to ``u_ingest/beat_data[30]$_DFF_P_/D``  13.1      5.5   -7.6   17.2  +4.1  16.6   +3.5  12.0  -1.1
``fb_data[52]`` to ``u_ingest/beat_data[52]$_DFF_P_/D``  13.1      5.1   -8.0   17.5  +4.4  17.1   +4.0  12.0  -1.1
``fb_data[4]`` to ``u_ingest/beat_data[4]$_DFF_P_/D``    13.3      17.1  +3.8   17.1  +3.8  16.1   +2.8  12.2  -1.1
``fb_data[29]`` to ``u_ingest/beat_data[29]$_DFF_P_/D``  13.6      6.2   -7.4   18.8  +5.2  18.0   +4.4  12.6  -1.0
``fb_data[59]`` to ``u_ingest/beat_data[59]$_DFF_P_/D``  13.6      3.8   -9.8   15.9  +2.3  16.0   +2.4  12.6  -1.0
``fb_data[31]`` to ``u_ingest/beat_data[31]$_DFF_P_/D``  13.8      6.9   -6.9   19.0  +5.2  18.3   +4.5  12.7  -1.1
``fb_data[22]`` to ``u_ingest/beat_data[22]$_DFF_P_/D``  13.9      6.3   -7.6   18.6  +4.7  19.1   +5.2  12.8  -1.1
``fb_data[41]`` to ``u_ingest/beat_data[41]$_DFF_P_/D``  14.0      3.6   -10.4  16.0  +2.0  16.5   +2.5  12.9  -1.1
``fb_data[62]`` to ``u_ingest/beat_data[62]$_DFF_P_/D``  14.3      4.3   -10.0  17.4  +3.1  17.7   +3.4  13.3  -1.0
``fb_data[45]`` to ``u_ingest/beat_data[45]$_DFF_P_/D``  14.5      5.3   -9.2   17.4  +2.9  17.9   +3.4  13.4  -1.1
``fb_data[33]`` to ``u_ingest/beat_data[33]$_DFF_P_/D``  14.6      7.3   -7.3   19.4  +4.8  18.0   +3.4  13.6  -1.0
``fb_data[50]`` to ``u_ingest/beat_data[50]$_DFF_P_/D``  14.9      4.0   -10.9  15.6  +0.7  14.7   -0.2  13.8  -1.1
``fb_data[43]`` to ``u_ingest/beat_data[43]$_DFF_P_/D``  15.1      4.4   -10.7  16.5  +1.4  17.0   +1.9  14.1  -1.0
``fb_data[39]`` to ``u_ingest/beat_data[39]$_DFF_P_/D``  15.2      3.8   -11.4  16.0  +0.8  16.1   +0.9  14.1  -1.1
=======================================================  ========  ====  =====  ====  ====  =====  ====  ====  ====

=====  ==========  =========  ==========
stage  worst diff  mean diff  least diff
=====  ==========  =========  ==========
tree   +7.1        -6.7       -11.4
hold   +7.1        +3.6       +0.7
route  +6.5        +3.5       -0.2
eco    -1.0        -1.1       -1.1
=====  ==========  =========  ==========


Views
-----

``make views RUN=12`` on run 12's final database, after the sign-off run, 13 minutes at 12 threads. It built
the GDS, LEF, Liberty at SS and FF, both netlists, the SPEF of the ECO stage's extraction, one plain SDC per mode
(32,069 lines for the functional mode, with every mean-arrival reference resolved: 772.7 ps of SS arrival on
core_clk's -max input delays, 191.2 ps of FF arrival on the -min ones) and the report (latencies 22 and 54 on
the RTL and on the final netlist, worst register fanout 23 with none over 24). The read-back passed::

    readback: lef, 243.0 x 182.25 um, signal pins on M4 M5, supply pins {VSS M9} {VDD M9}
    readback: lef, M1 to M8 blocked over the whole outline, M9 open but for the supply pins
    readback: netlist with supplies, 751099 instances, 2 supply ports
    readback: netlist, 134640 instances, 134965 nets
    readback: spef, every loaded net annotated, 876 drivers unannotated, none with a load
    readback: gds, top cells ['mug'], outline (0,0;243,182.25), macro instances {'fakeram_256x64': 4, 'fakeram_256x128': 2}
    readback: pass, every view read back

The one-instance wrapper read the same worst port slacks in openroad and in sta. Against sign-off's port paths
(wrapper less sign-off, ps):

=========  ======  ==========  ==========  ==========  ==========
interface  ports   setup, SS   difference  hold, FF    difference
=========  ======  ==========  ==========  ==========  ==========
parser     input   240.1       +28.4       24.7        +13.4
parser     output  152.6       +5.0        221.5       +70.1
scheduler  input   85.5        +34.7       33.5        +14.6
scheduler  output  44.3        +4.8        62.1        +9.2
precoder   input   57.2        +29.0       49.9        +15.9
precoder   output  35.5        +4.7        52.7        +9.5
axi        input   621.4       +23.4       29.1        -22.5
axi        output  549.2       +0.9        98.5        +8.6
scan       input   254.6       +25.0       29.6        +13.1
scan       output  189.4       +4.7        55.2        +8.6
=========  ======  ==========  ==========  ==========  ==========

The differences have the causes found on run 11's views. write_timing_model sets the derates aside, so the
models miss the 5% on the data path and the capture clock (input setup, 23 to 35 ps; input hold, 13 to 16 ps).
The models are written without driving cells, so the first trunk buffer sees an ideal edge (output setup,
about 5 ps). Their clock-to-output arcs take the latest path for hold as well (output hold, 9 to 70 ps, the
parser's 70 ps being the spread between its fastest and slowest paths to ``fb_ready``). The AXI4-Lite input
hold reads 22.5 ps worse in the wrapper than in sign-off's list, which keeps only each endpoint's worst path,
so that the AXI4-Lite ports' worst path is missing there; the project's flat session under the sign-off
constraints reads 26.8 ps for it, 2.3 ps under the wrapper.

A clean clone of the branch, given run 12's build and sign-off folders in place of a rebuild, ran ``make
views`` as the README gives it, with an empty environment but ``PATH`` and ``HOME``. It built every view and ended ``readback: pass, every
view read back`` in 9 minutes 26 seconds, with the same port slacks. The README left nothing out for this
step; it now also says that the read-back compares with ``build/signoff/mug``. A rebuild from nothing by a new
user was not made.

Findings of the closure
-----------------------

Each finding of the closure, with the run that closes it:

1. Thread count: closed by run 12. The Makefile and scripts/signoff.sh default to 12 threads, and every stage
   and the sign-off run of run 12 used 12. The machine has 15 cores and 48 GB; the ECO stage's routing peaked
   at about 25 GB.
2. Input ports at clock-gate enables: closed by run 12. No input port reaches a gate enable (timing query on
   run 12's placed database), the flow-only clock is gone, and sign-off's worst setup path at SS is now
   internal to the inversion unit, at +14.6 ps, where the ECO stage read +14.6 ps.
3. Hold at the scan inputs: closed by run 12. The cause is the placement estimate of the long input nets (see
   above); the ECO stage repairs hold to 10 ps on its extraction. Sign-off's worst hold at FF is +10.4 ps,
   between two control flops on a scan path, and the worst from a port is +11.3 ps (``fb_data[16]`` into the ingest beat register). The worst from a
   scan input is +16.5 ps (``scan_in[6]``), where run 11 had +3.2 ps.
4. Correlation and guard bands: closed by runs 11 and 12. The stage margins are set from run 11's
   correlation, and run 12's table is below. The guard bands are 7 ps of setup and 5 ps of hold at sign-off:
   the setup band covers the largest difference measured between the ECO stage and sign-off (6.8 ps on run
   11, from the clock now removed), and the hold band leaves room for an SoC's flat timing, which can read a
   block's hold a few ps worse than the block alone. Run 12 clears both (+14.6 and +10.4 ps).
5. ECO stage: closed by run 12. The cause of RSZ-0074 is found and fixed, the stage sizes and buffers with
   incremental routing, and on run 12 it mended 6 slew nets and 4 hold endpoints without a routing marker.
   The ``eco`` row has left signoff/pending.
6. Both domains: closed by run 12. fab_clk is reported beside core_clk at SS and FF (own checks above), and the
   clock report fails if a clock of the mode reaches no register at a corner.
7. Insertion margin: closed by run 12. core_clk insertion at SS is 315.4 ps, 34.6 ps under the 350 ps limit
   (339.7 ps derated late, 10.3 ps under).

Not checked
-----------

- No second clean rebuild was made at the release commit. Run 12 was built in one clone moved forward
  between stages, and the content stamps kept every stage whose inputs were unchanged; that a clean checkout
  rebuilds the same database rests on the flow repeating exactly at 12 threads, which was seen for single
  stages (an extraction at 4 and 12 threads gave the same SPEF) but not for a whole run at this commit.
- The lock check was not applicable in the clone, which stands where no shared lock folder lies. CI runs it.
- flow/stitch.tcl still misses a first stage behind an inverter; only the ECO stage's check covers it.
- The ECO stage's DRT-1231 retry has never fired, so it is untested.
- The timing models are nominal and optimistic at the ports (see Views). No TT model is built.
- The GDS holds the SRAM macros as empty cells, and power, IR drop and every macro arc are estimates on
  their typical-only views.
- Run 12a's and run 12b's sign-off runs were stopped part-way, as described above.
- Three control mutants survive the bench in this draw (``~core_reset_n`` inverted in ``reduce_enable``, an SNR
  hold load bit stuck at 1, ``inv_slot_valid`` stuck at 0 in ``inv_load``). No test kills them yet.
