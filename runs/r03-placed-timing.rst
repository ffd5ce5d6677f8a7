Run 03: placement after the first timing fixes
==============================================

Commit 0d7a59f, two Gram lanes, taken through ``make placed timing`` with 8 threads: synthesis, floorplan,
scan replacement, power grid, global placement, scan stitching, repair and detailed placement, then the
slow-corner reports of both modes (ideal clocks, placement parasitics, 30 ps setup uncertainty, 5% derate).

The RTL differs from run 02 in three ways. The inversion registers every multiplier operand a cycle before
issue and gives each operand and hold slice its own phase counter. The control and ingest units register
every handshake input before it reaches a counter or a queue. The reconstruction and Gram multipliers are
built from unsigned blocks with their own operand copies, and their offset correction moved a stage earlier.

Figures
-------

==========================  =======================  =======================
figure                      run 02                   run 03
==========================  =======================  =======================
cells after synthesis       117,123 (L = 4)          114,548 (L = 2)
scan flops                  11,690                   14,305
die                         236.84 x 177.66 um       239.76 x 179.82 um
setup before repair         -628.9 ps                -28.7 ps
setup after detail place    -128.8 ps                -23.5 ps
TNS after detail place      -133,980 ps              -29.9 ps
hold (ideal clocks)         +7.3 ps                  +6.9 ps
shift mode setup / hold     +787.6 / +7.3 ps         +787.5 / +6.9 ps
repair time                 707 s                    244 s
SLVT share                  5.1%                     0.2% of 116,110 cells
registers over 24 loads     373                      207
==========================  =======================  =======================

Cells by unit after synthesis: ``u_inv`` 69,518, ``u_gram`` 22,384, ``u_ctrl`` 10,657, ``u_recon`` 5,664,
``u_reduce`` 2,569, ``u_regs`` 1,217, ``u_vec_port`` 797, ``u_ingest`` 669.

The tool's own lines::

    final |       8 |     341 |       29 |      5 |     2 |    +0.0% |  -28.719 |   -40628.7 |      -28.7 |      1 | vec_valid
    timing func: setup -23.5 ps, hold 6.9 ps
    timing shift: setup 787.5 ps, hold 6.9 ps

Diagnosis
---------

Only three endpoints miss. The worst is the output ``vec_valid`` at -23.5 ps: the synchronized core reset
leaves its synchronizer at the south-west corner, passes through four buffers to the AND gate that holds the
port low during reset, and the AND drives a long wire to the east edge (arrival 443.5 ps against 420 ps
required by the 550 ps output budget). The two others are at -1.8 ps inside the inversion's dot unit 5, whose
operand bypasses its register at one phase.

The fanout script still counts 207 registers of the three pipelines over 24 loads.

Not checked in this run: clock tree, routing, parasitics from extraction, hold at the fast corner.
