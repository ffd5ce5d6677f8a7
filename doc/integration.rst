===============================
Uttoxeter-MUG integration notes
===============================

``mug`` is delivered as one hardened block, and the SoC places three
instances, one for each radio. Each instance has its own clocks, resets and
stream partners, and nothing is shared between instances. The ports, formats
and reset behaviour are given in the interface specification, and the
floorplan and clock plan in the specification. Every figure below comes from
the release run of 1.0.1, run 13 (``runs/r13-release-1.0.1.rst``), unless
another run is named.

Clocks
======

``core_clk`` (1.0 GHz) and ``fab_clk`` (500 MHz) come from the radio clock
controller and enter at the south-west corner. The two clocks are
asynchronous to each other, and every path between them inside the block is
a synchronized crossing. The SoC balances its clock to the block's clock pins
with the insertion delay below, which the timing models carry in their
clock-tree path arcs and in every arc from a clock pin.

.. table:: Clock insertion and skew of the block's own trees, extracted

   ========  ======  =========  ============  =========  ========  ==================
   clock     corner  registers  mean arrival  insertion  skew      insertion, derated
   ========  ======  =========  ============  =========  ========  ==================
   core_clk  SS      15,190     299.2 ps      315.1 ps   54.4 ps   339.5 ps
   core_clk  FF      15,190     206.3 ps      218.7 ps   36.8 ps   234.9 ps
   fab_clk   SS      162        95.5 ps       99.1 ps    6.1 ps    107.5 ps
   fab_clk   FF      162        64.8 ps       68.6 ps    6.5 ps    74.2 ps
   ========  ======  =========  ============  =========  ========  ==================

Insertion is the latest register arrival from the clock pin, and the mean
arrival is where the port budgets start. Both are taken midway between the
early and late arrivals, without the 5% derates. The last column gives the
late arrival with them. The specification holds each
domain to 350 ps of insertion and 80 ps of skew at SS. The six SRAM macros are
clocked 32.0 to 44.1 ps ahead of the mean register arrival at SS.

Port budgets
============

The budgets in the interface specification are the delays outside the block,
counted from the mean clock arrival at the block's port registers. The
hand-off SDC files count them from the clock pins instead, with the measured
arrivals added (see Views). From the clock pin a budget loses the credit for
the clock path that a port path shares with the reference register, so every
output's -max budget there is tightened by 1.1 to 4.6 ps, to read exactly as
the project's budget does at SS (``work/budgets.txt`` of the views). The table gives the worst slack that sign-off
measured inside the block at each interface, setup at SS and hold at FF, in
the functional mode.

.. table:: Budgets and the block's measured slack

   ===================  =====  ========  ========  ===========  ============  ==========  ===========
   partner              edge   clock     outside   input setup  output setup  input hold  output hold
   ===================  =====  ========  ========  ===========  ============  ==========  ===========
   feedback parser      west   core_clk  400 ps    213.7 ps     145.3 ps      11.4 ps     149.1 ps
   MU scheduler         north  core_clk  450 ps    52.9 ps      35.8 ps       19.6 ps     51.9 ps
   precoder             east   core_clk  550 ps    28.1 ps      31.1 ps       32.0 ps     44.1 ps
   AXI4-Lite            south  fab_clk   1.0 ns    595.1 ps     549.1 ps      27.8 ps     89.5 ps
   scan (functional)    south  both      0.5/1 ns  229.8 ps     182.7 ps      15.9 ps     46.4 ps
   ===================  =====  ========  ========  ===========  ============  ==========  ===========

The AXI4-Lite input hold is the project's own flat timing under the sign-off
constraints. Sign-off lists only the worst path of each endpoint, and there
the AXI4-Lite inputs show 52.3 ps.

Every output leaves a register directly or through the AND gate that holds it
low during reset. Every input is modelled as driven by BUFx4_ASAP7_75t_L, and
every output drives 10 fF. No clock-gate enable depends on an input port, so
every input path ends at a register's data pin. In the shift mode (100 MHz)
the scan ports have 3.0 ns budgets, and sign-off measured +800.6 ps of setup
slack there.

Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Coordinates are from the block's lower-left corner, on a die of
243.00 x 182.25 um.

.. table:: Pin positions

   ==============================  =====  =====  ======  ==========================
   ports                           pins   edge   layer   span along the edge (um)
   ==============================  =====  =====  ======  ==========================
   ``fb_``                         66     west   M4      y 90.38 to 96.62
   ``res_``                        66     north  M5      x 117.17 to 125.81
   ``cmd_``                        34     north  M5      x 117.46 to 242.26
   ``vec_``                        130    east   M4      y 84.91 to 97.30
   ``core_clk``, ``fab_clk``,      4      south  M5      x 24.34 to 24.62
   ``core_rst_n``, ``fab_rst_n``
   ``s_axil_``                     106    south  M5      x 25.87 to 76.75
   ``scan_``                       33     south  M5      x 77.81 to 90.67
   ==============================  =====  =====  ======  ==========================

The exact position of every pin is in the LEF.

Power
=====

The block's supply pins are the M9 straps of its M8 and M9 mesh: 1.6 um
wide, VDD and VSS alternating every 4 um across the core. Its signals route
on M1 to M7, and the LEF blocks M1 to M8 over the whole outline, so the SoC
routes over the block on M9 only, between the straps.

On the bench's workload at TT, sign-off measured 87.97 mW. The static drop
inside the block, from the M9 pins at that power with 5 mW for each 256x64
macro and 8 mW for each 256x128 macro, is 1.18% on VDD and 0.92% on VSS,
against 3% of the supply. That limit is the block's alone, so the drop of the
SoC grid up to the M9 pins must come out of the SoC's own share of its
chip-level limit.

Resets
======

The parser, the MU scheduler and the precoder of a radio must be reset
together with ``core_rst_n`` of that radio's instance, from the same radio
reset. After a core reset the block expects a report header as the first
report beat, holds no command and owes no result or vector beat. A partner
that keeps its own state across the block's reset would lose framing.

``fab_rst_n`` must be shared with the AXI4-Lite master's port to the block, so
that no transaction is outstanding across a fab reset. Either reset may be
asserted alone, at any time, and is released through a two-flop synchronizer
inside the block. Both pins are timed against a 1.0 ns bound and have no hold
check. A port can take a transfer in the first cycle after its domain's
synchronized reset is released, on the second or third rising edge after the
reset pin rises.

``core_clk`` may stop only while ``core_rst_n`` is low, after at least one
of its rising edges with the pin low, also after power-up. If it stops at any
other time, an ACTION write, and a status read after a fab reset, can wait
until it runs again. ``fab_clk`` may stop only while ``fab_rst_n`` is low.
When it starts again, and at power-up, the pin must stay low for at least one
rising edge of ``fab_clk``, so that the status toggle's edge register holds a
synchronized value before the first capture.

Scan
====

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` stand on the south edge
beside the AXI4-Lite pins. ``scan_en`` opens every clock gate. Chains 0 to 14
shift on ``core_clk`` and chain 15 on ``fab_clk``, both at 100 MHz in the
shift mode. The chains are built from SDFHx1 flops, whose only output is
inverting, so each flop inverts the bit it passes on: a bit loaded at
``scan_in`` reaches ``scan_out`` inverted once for every flop of the chain, and
a chain of even length returns it unchanged. The reset synchronizer flops are
on no chain.

.. table:: Scan chains of the final netlist

   =====================  ========  =====  ======================
   chains                 clock     flops  inversion, in to out
   =====================  ========  =====  ======================
   0, 2, 4, 6, 8, 10, 12  core_clk  1,012  none (even length)
   1, 3, 5, 7, 9, 11, 13  core_clk  1,013  inverted (odd length)
   14                     core_clk  1,013  inverted (odd length)
   15                     fab_clk   160    none (even length)
   =====================  ========  =====  ======================

A full load takes 1,013 shift cycles, 10.13 us at 100 MHz. The flow
writes the flop order of every chain to ``reports/scan_chains.txt`` beside
the final database.

Views
=====

``make views`` builds the views from the final database into
``build/views``, with a README there that states how the port budgets and the
timing models are expressed, and then reads each one back with the tool that
uses it (``scripts/readback.sh``). ``make signoff`` runs it after the
sign-off run, because the read-back compares the models' port slacks with
sign-off's port paths.

.. table:: Views handed off

   ==================  ======================================================================
   file                contents and how it is made
   ==================  ======================================================================
   ``mug.gds``         the routed layout, streamed by KLayout from the final DEF with the
                       standard cells merged; the macros are empty cells of their own names
   ``mug.lef``         the abstract from ``write_abstract_lef -bloat_occupied_layers``, with
                       the M9 supply straps as pins and M9 left open between them
   ``mug_SS_max.lib``  timing model at SS (0.63 V, 100 C) for setup, from ``write_timing_model``
                       with the extraction and propagated clocks, shifted to the flat timing
   ``mug_SS_min.lib``  timing model at SS for hold, with early clock-to-output arcs
   ``mug_FF_max.lib``  timing model at FF for setup, made the same way
   ``mug_FF_min.lib``  timing model at FF for hold, made the same way
   ``mug.v``           the final gate-level netlist with scan stitched, without supplies
   ``mug_pg.v``        the same netlist with supply pins, fill and taps
   ``mug.spef``        the extraction of the final routing, one RC set for every corner
   ``mug_func.sdc``    functional mode, plain SDC with every number resolved
   ``mug_shift.sdc``   scan shift mode, plain SDC with every number resolved
   ``mug_report.rst``  both latencies on the RTL and the final netlist, and the register
                       fanout of the rotation, Gram and inversion pipelines
   ==================  ======================================================================

Estimates
=========

The SRAM macros have a typical view only, so every figure that rests on
them is an estimate: the macros' clock-to-output and setup times at SS and FF
(sign-off carries 10% derates on them in place of the cells' 5%), the hold
margin of 10 ps or more kept at their inputs, and the 5 and 8 mW taken for
them in the drop. No port reaches a macro without a register in between, so
no arc of the timing models depends on a macro. The GDS holds no layout of
the macros, which the SoC merges by cell name.

Each corner has two timing models. ``write_timing_model`` sets the derates
aside and times each output on its latest clock-to-output path, so its raw
model reads the ports better than sign-off's flat timing. ``make views``
therefore times every port of the flat block under ``mug_func.sdc`` with
sign-off's derates, reads the raw model into a one-instance wrapper under the
same budgets, and shifts the tables of every port that the model reads better
by the difference. The setup and hold constraints of the inputs move in both
libraries, and the clock-to-output delays of the outputs move later in the
``_max`` library and earlier in the ``_min`` library. On run 13's database
the shifts were these, smallest to largest over the ports, in ps:

.. table:: Shifts of the timing models, run 13

   ======  ============  ============  ============  =============
   corner  input setup   input hold    output setup  output hold
   ======  ============  ============  ============  =============
   SS      13.0 to 35.4  5.6 to 27.9   13.3 to 41.5  30.2 to 331.3
   FF      9.5 to 20.6   2.6 to 17.9   6.0 to 29.4   18.5 to 274.9
   ======  ============  ============  ============  =============

The resets ``core_rst_n`` and ``fab_rst_n`` are left out of the table. Their
bound is the 1000 ps ``set_max_delay`` from the port, which the models hold
as a setup arc, moved by 56 to 291 ps. The largest output hold shifts are
those of the handshake outputs (``res_valid``, ``vec_valid``), whose earliest
path from the clock is far shorter than their latest.

The models therefore carry the derates, and the SoC must set none on the
instance. At each corner it must read the ``_max`` library with
``read_liberty -max`` and the ``_min`` library with ``read_liberty -min``.
A tool that reads only the ``_max`` library times output hold on the latest
path, which is optimistic. The shifts are constant over each table and were
measured at one operating point, that of ``mug_func.sdc``: a
``BUFx4_ASAP7_75t_L`` driver with an ideal input edge on every input, 10 fF on
every output, and its port budgets. At another driver or load the arcs follow
the raw model's slope, on which no derate is carried. The read-back fails if
either model reads the setup or hold of any port more than 1 ps better than
the flat block at SS or FF.
