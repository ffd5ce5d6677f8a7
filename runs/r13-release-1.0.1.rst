Run 13: release 1.0.1
=====================

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 5404445 with ``build/`` empty,
at 12 threads, with the shared lock beside the checkout, followed by ``signoff run --release`` and ``make
correlation`` on its build. It is the release run of 1.0.1, which fixes the weaknesses found in release
1.0. An earlier start at commit 4639f17, which held only the stitch and ECO change, was stopped after
global routing when the bench, clock report and views commits came. Its stages read the same as run 12's up
to there, and it is not counted.

Changes and their causes
------------------------

Chain ends at stitching. flow/stitch.tcl knew a synchronizer's first stage only by a D pin driven straight from
a flop of the other clock. Scan replacement leaves an inverter behind each SDFH, whose only output is QN, so the
stage missed ``u_regs/u_fab_sync/first_stage[2]``, and run 12's chain 15 ended on it until the ECO stage traded
the chain's last two flops on the routed database. The test now lives in flow/chain_ends.tcl, which follows D
back through buffers and inverters. The stitch stage uses it to keep every chain end off a first stage and
checks all 16 ends after stitching, and the ECO stage checks them again before any repair and stops the build
on one. The ECO stage edits no chain any more. Both checks failed on run 12's stitched and routed databases
(``runs/checks-seen-failing.rst``). In run 13 chain 15 ends on ``u_regs/status_shadow[21]`` from stitching on.

Timing models. Run 12's models read the port paths better than sign-off's flat timing: input setup by 23 to
35 ps, input hold by 13 to 16 ps, output hold by 9 to 70 ps. write_timing_model sets the constraints' derates
aside and gives each output one clock-to-output arc, timed on the latest path, which a reader then takes for
hold too. ``make views`` now writes a late and an early library at each corner. Each raw model is read into the
one-instance wrapper under the hand-off budgets, and every port that it reads better than the flat block with
sign-off's derates is shifted by the difference (scripts/views_shift.py): the input setup and hold tables in
both libraries, the clock-to-output tables later in the late library and earlier in the early one. The
hand-off SDC counts from the clock pins and so loses the clock-path credit that the project's reference
register gives a port path, which left its output budgets up to 4.6 ps looser at SS than the project's on run
12. scripts/views_budgets.py tightens each such budget by the difference. The read-back times setup and hold of
every port at SS and FF in openroad and sta and fails when a model reads a port more than 1 ps better than the
flat block, or than under the project's budgets for setup at SS and hold at FF. It failed on run 12's raw
models (3,104 port checks, up to 326 ps) and on a budget loosened by 3 ps.

Surviving control mutants. The draw leaves mutants 100, 102 and 106 alive, as in run 12. The bench gained two
segments. The core_reset run asserts the core reset 100 to 96 cycles before a four-user result, so that it
falls on and between the reduction's SNR samples, and checks the first result after release, the group count
and the latency against the idle one (within 4 cycles). The results run holds ``res_ready`` low while four one-
and two-user groups fill both Gram buffers, then takes the results back to back. Each of the three mutants
still passes both, and a probe bound into the RTL outside the repository showed why: the reset of an idle
reduction leaves sums, minima and the result word that the next group's tone 0 and finish overwrite before
they are read (100); user 2's SNR hold is read only in the cycle after it loads (102); and the handover never
has a group waiting with a full second Gram buffer and no result pending (106), which is the condition that
mutant 106 changes. The specification now gives each reason. The sign-off tool's proof could not decide them
within its time, no formal proof of the project's own was made, and the bench cannot state the internal
properties, because it may not reach inside the design, so the three stay listed as survivors.

Clock skew. The clock report now names, for each clock and corner, the branch of the latest and earliest
register, the skew with each branch left out, the leaves of each branch, the registers by tree depth, and the
clock path of the worst pair with the point where it splits.

Build
-----

The build took 1 h 47 min, the own checks 12 min, sign-off 48 min and the views 20 min. Stage times at 12 threads:
synthesis 9 min (117,401 cells), floorplan 23 s, scan replacement 9 s, power grid 117 s, global placement 67 s,
stitching 12 s, repair 144 s, detailed placement 155 s, clock tree 399 s, hold repair 571 s, global route and
repair 800 s, detailed route 1,648 s to no marker, extraction 74 s, ECO 1,538 s (934 s of it in detailed routing),
final 250 s. Starting utilization is 52.98%.

=====================  ==================  ==================  ======================================================
stage                  setup at SS         hold at FF          note
=====================  ==================  ==================  ======================================================
tree, after repair     +10.1 ps            (not repaired)      same as run 12
hold                   +9.8 ps             +14.5 ps            worst of both corners, placement estimate
route, after repair    +4.1 ps             +11.4 ps            global-route estimate, no overflow, 2 slew pins
ECO, before            +19.7 ps            +8.2 ps             extraction of the detailed route, no slew pin
ECO, after             +19.6 ps            +10.2 ps            extraction of the ECO's own result
=====================  ==================  ==================  ======================================================

The stages up to global routing read as in run 12, because the changed order of chain 15 moved only the scan
wiring of the register unit. Detailed routing then came out differently, and the ECO stage found setup 5.1 ps better
than run 12's. It printed ``chain ends: 16 chains, none ends on a synchronizer first stage`` before any repair,
found 6 slew violations and inserted 11 buffers in 6 nets (RSZ-0038), found no setup violation (RSZ-0098),
inserted 2 hold buffers (RSZ-0032), legalized the 13 new cells with 134,619 locked, and routed 21 nets again
with no violation.

Own checks
----------

From run 13's ``make signoff`` (build/own):

==============================  ===============================================================  ======
check                           result                                                           status
==============================  ===============================================================  ======
latency                         reconstruction 22, inversion 54 cycles                           pass
floorplan                       die 243.000 x 182.250 um, 439 signal pins, macro pins on tracks  pass
utilization                     52.98% (53.33% with taps)                                        pass
SLVT share                      2.0% of 134,632 cells                                            pass
register fanout                 worst 23 of 12,457 registers                                     pass
clock, core_clk at SS           skew 54.4 ps, insertion 315.1 ps (339.5 derated late)            pass
clock, core_clk at FF           skew 36.8 ps, insertion 218.7 ps (234.9 derated late)            pass
clock, fab_clk at SS            skew 6.1 ps, insertion 99.1 ps (107.5 derated late)              pass
clock, fab_clk at FF            skew 6.5 ps, insertion 68.6 ps (74.2 derated late)               pass
macros ahead of registers, SS   32.0 to 44.1 ps                                                  pass
scan shift                      16 chains, 15,348 flops                                          pass
four-state reset                4 cases                                                          pass
views and read-back             every view read back, no model port better than flat by 1 ps     pass
==============================  ===============================================================  ======

Clock skew
----------

core_clk skew at SS is 54.4 ps (run 11 46.7 ps, run 12 54.9 ps). The clock report names its ends. Both lie in
the inversion unit's branch:

===========  ========  ==================================================  ======================================
end          arrival   register                                            clock path below the split
===========  ========  ==================================================  ======================================
latest       315.1 ps  ``u_inv/g_dot[2].u_dot/sum_stage[34]``              clkbuf_3_5_0, clkbuf_5_20_0,
                                                                           clkbuf_6_41__f, clkbuf_leaf_377,
                                                                           u_inv_clkgate/u_cell_441
earliest     260.7 ps  ``u_inv/u_word3/g_slice[4].stage[1][4]``            clkbuf_3_4_0, clkbuf_5_19_0,
                                                                           clkbuf_6_38__f, u_inv_clkgate/u_cell_239
===========  ========  ==================================================  ======================================

The two paths split after ``clkbuf_2_2_0_core_clk_root`` (166.2 ps). The late side then takes 148.9 ps over
five cells and the early side 94.5 ps over four: the tree builder hung gate clone ``u_cell_239``, which clocks
four registers, straight on a level-6 buffer, one level above every other leaf. Five clones stand that way
(``u_inv_clkgate`` cells 239 and 345, ``u_gram_clkgate`` cell 191, ``u_ctrl_clkgate`` cell 137 and
``u_recon_clkgate`` cell 15), with 54 registers between 260.7 and 282.4 ps. The other 15,136 registers lie
between 277.7 and 315.1 ps, a spread of 37.4 ps.

The same report on run 12's database gives the same pair and the same shallow clones, and on run 11's four
shallow clones with 44 registers, the earliest at 272.3 ps behind a clone of eight registers. The rise from
46.7 to 54.9 ps is the early end moving 11.8 ps earlier: 6.5 ps at the level-6 buffer and 5.3 ps in the lighter
clone. The 92 port registers that run 12 moved to the ungated branch (25 command registers of the control unit
and 67 beat registers of ingest) arrive at 294.6 to 311.3 ps at SS in run 12, inside the spread, and skew with
the whole ungated branch left out is unchanged (54.4 ps in run 13, 54.9 ps in run 12). The rise therefore did
not come from those registers' own arrivals. The tree was built anew on the changed netlist, so whether their
move changed where the builder hung the shallow clones was not tested.

Sign-off
--------

``signoff run signoff/mug.toml -j 12 --record`` within ``make signoff``, 48 minutes: ``SIGNOFF PASS mug: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Lock passed, since the shared lock
stood beside the checkout, and record wrote ``runs/signoff.csv``. The pending list was empty.

Sign-off's figures: setup +19.6 ps at SS and hold +10.2 ps at FF in the functional mode, 65,078 timed
endpoints; no pin over the slew limit (worst 286 ps at SS); IR drop 1.181% on VDD (8.27 mV at
``u_angle_ram1``) and 0.924% on VSS; power 87.97 mW on the workload at TT; 0 of 134,963 signal nets open, no
short, no routing violation, 674,259 um of wire and 1,252,510 vias; standard-cell area 18,826 um2; die area
44,287 um2 within its goal. The rtl check proved 17,245 of 17,245 registers' next states and 578 of 578 macro
inputs equal to the RTL. Crossings passed.

Worst paths, from sign-off's ``sta.tsv`` of each mode and corner:

===========  ======  =========  ==========================================================================
mode, check  corner  slack      path
===========  ======  =========  ==========================================================================
func setup   SS      +19.6 ps   u_inv/u_second_term/term[19] to u_inv/u_user_recip/normal_stage[12]
func setup   TT      +119.7 ps  u_core_rst_sync/reset_n to res_valid (output)
func setup   FF      +156.3 ps  u_core_rst_sync/reset_n to res_valid (output)
func hold    SS      +24.8 ps   scan_in[13] to u_gram_ram0/rdata[0] (scan input)
func hold    TT      +21.7 ps   u_ctrl/vec_taken to u_ctrl/free_pointer (scan input)
func hold    FF      +10.2 ps   u_gram lane 0 partial[0] to full_product[0][0]
shift setup  SS      +800.6 ps  u_regs/status_hold[25] to u_regs/status_shadow[25]
shift hold   FF      +10.2 ps   u_gram lane 0 partial[0] to full_product[0][0]
===========  ======  =========  ==========================================================================

Release
-------

``signoff run signoff/mug.toml -j 12 --release --out /var/cache/r13/release`` on the same build, after the
recording run and beside ``make views``, 47 minutes: ``SIGNOFF PASS mug: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its record check compared the figures with ``runs/signoff.csv`` as the
recording run had rewritten it (18 of 18 items), and its lock check compared the limits with the shared lock.
The pending list was empty, so nothing was open. The release commit of 1.0.1 is tagged ``v1.0.1``. It differs
from commit 5404445, on which the build stands, only in documents and ``runs/signoff.csv``.

Correlation on run 13
---------------------

``make correlation THREADS=3`` on run 13's build timed sign-off's 20 worst setup endpoints at SS and 20 worst
hold endpoints at FF in each stage's database, as each stage reads its parasitics. The worst difference is the
stage's slack less sign-off's, so a positive figure is a stage reading better than sign-off:

=========  ====================  =================  =======================  ============================
stage      setup, 20 worst       hold, 20 worst     hold from input ports    margin of the stage
=========  ====================  =================  =======================  ============================
tree       +1.5 ps               +9.3 ps            +6.9 ps                  setup 10 ps
hold       +1.5 ps               +7.7 ps            +6.9 ps                  hold 15 ps, setup 10 ps
route      -12.2 ps              +7.0 ps            +6.3 ps                  setup 5 ps, hold 10 ps
ECO        +0.0 ps               +0.0 ps            -1.0 ps                  setup 8 ps, hold 10 ps
=========  ====================  =================  =======================  ============================

Every margin set from run 11's differences still covers run 13's. The ECO stage, the flow's last timing view,
read the 20 worst setup endpoints within 0.5 ps of sign-off and the hold endpoints within 1.1 ps, on the safe
side, so sign-off's +19.6 ps and +10.2 ps clear the 7 ps and 5 ps guard bands by the measured difference and
more. The tree stage's hold figures are before any hold repair.

Views
-----

``make views`` ran within ``make signoff`` on run 13's build, in about 20 minutes beside the release run, and its read-back passed:
``readback: every port reads no better than the flat block within 1 ps, setup and hold at SS and FF, nor better
than under the project's budgets for setup at SS and hold at FF``, then ``readback: pass, every view read
back``. scripts/views_budgets.py tightened the -max budgets of all 251 outputs in ``mug_func.sdc`` by 1.1 to
4.6 ps, and no input budget. scripts/views_shift.py then moved the raw models by these amounts, smallest to
largest over the ports, in ps:

======  ============  ============  ============  =============
corner  input setup   input hold    output setup  output hold
======  ============  ============  ============  =============
SS      13.0 to 35.4  5.6 to 27.9   13.3 to 41.5  30.2 to 331.3
FF      9.5 to 20.6   2.6 to 17.9   6.0 to 29.4   18.5 to 274.9
======  ============  ============  ============  =============

The bounds on ``core_rst_n`` and ``fab_rst_n`` moved by 76.5 and 291.1 ps at SS and by 56.1 and 203.8 ps at FF.
The largest output hold shifts are those of ``res_valid``, whose earliest path from the clock is far shorter
than its latest.

Worst slack per interface from ``ports.txt`` of the read-back, in ps, with the late and early libraries read in
openroad (sta read the same to 0.1 ps). Sign-off's ``sta.tsv`` is given for setup at SS and hold at FF, the
checks at which the hand-off budgets equal the project's:

==========  ======  ============  ============  ============  ============  ============  ============
interface   ports   setup at SS   (flat, sign-  hold at FF    (flat, sign-  hold at SS    setup at FF
                    model         off)          model         off)          model, flat   model, flat
==========  ======  ============  ============  ============  ============  ============  ============
parser      input   213.7         213.7, 213.7  11.4          11.4, 11.4    -28.0         280.5
parser      output  145.3         145.3, 145.3  147.4         147.4, 149.1  371.5         411.3
scheduler   input   52.9          52.9, 52.9    19.6          19.6, 19.6    -16.0         169.0
scheduler   output  35.8          35.8, 35.8    50.8          50.8, 51.9    192.6         256.9
precoder    input   28.1          28.1, 28.1    32.0          32.0, 32.0    -4.2          94.3
precoder    output  31.1          31.1, 31.1    42.9          42.9, 44.1    179.4         269.6
axi         input   595.1         595.1, 595.1  27.8          27.8, 52.3    39.7          708.9
axi         output  549.1         549.1, 549.1  88.4          88.4, 89.5    201.9         777.1
scan        input   229.8         229.8, 229.8  15.9          15.9, 15.9    -60.5         238.9
scan        output  182.7         182.7, 182.7  45.1          45.1, 46.4    185.6         406.1
==========  ======  ============  ============  ============  ============  ============  ============

Every model figure equals the flat block's to 0.1 ps, and every setup at SS equals sign-off's. Output hold at
FF reads 1.1 to 1.7 ps worse than sign-off, because the -min budgets keep the early arrival at FF without the
clock-path credit, which errs on the safe side. Sign-off's AXI4-Lite input hold (52.3 ps) is the worst path at
an endpoint that a register path also reaches, so the port's own path (27.8 ps) shows only in the flat block.
Hold at SS is negative at four interfaces because a -min budget holds the FF arrival, which is about 93 ps
earlier than SS's on core_clk; under the project's own constraints at SS the same paths have +24.8 ps or more.
The run 12 models, read the same way, failed the read-back by up to 326 ps (``runs/checks-seen-failing.rst``).

Against run 12
--------------

=====================================  ============  ============
figure                                 run 12        run 13
=====================================  ============  ============
setup at SS                            +14.6 ps      +19.6 ps
hold at FF                             +10.4 ps      +10.2 ps
shift setup at SS                      +800.2 ps     +800.6 ps
worst slew, SS                         288 ps        286 ps
IR drop, VDD and VSS                   1.18%, 0.92%  1.18%, 0.92%
power at TT                            87.97 mW      87.97 mW
wire                                   674,225 um    674,259 um
vias                                   1,252,494     1,252,510
standard-cell area                     18,826 um2    18,826 um2
cells after synthesis (sign-off)       117,395       117,395
cells, final                           134,634       134,632
core_clk insertion at SS               315.4 ps      315.1 ps
core_clk skew at SS                    54.9 ps       54.4 ps
core_clk skew at FF                    37.0 ps       36.8 ps
fab_clk skew at SS and FF              5.1, 5.4 ps   6.1, 6.5 ps
chain 15's end after stitching         first stage   shadow[21]
=====================================  ============  ============

Not checked
-----------

- None of the three surviving control mutants is proved to change no output; the reasons in the specification
  rest on reading the RTL and on a probe simulation outside the repository.
- The timing models were compared with the flat block at one operating point per port (the hand-off SDC's
  driver, load and budgets). No TT model and no model of the shift mode was made.
- The release run of sign-off ran beside ``make views`` on the same build.
- No second clean rebuild of 5404445 was made to show that it repeats run 13.
