===============================
Uttoxeter-MUG integration notes
===============================

``mug`` is delivered as one hardened block, and the SoC places three
instances, one for each radio. Each instance has its own clocks, resets and
stream partners, and nothing is shared between instances. The ports, formats
and reset behaviour are given in the interface specification, and the
floorplan and clock plan in the specification.

Resets
======

The parser, the MU scheduler and the precoder of a radio must be reset
together with ``core_rst_n`` of that radio's instance, from the same radio
reset. After a core reset the block expects a report header as the first
report beat, holds no command and owes no result or vector beat. A partner
that keeps its own state across the block's reset would lose framing.

``fab_rst_n`` must be shared with the AXI4-Lite master's port to the block, so
that no transaction is outstanding across a fab reset. Either reset may be
asserted alone, at any time, and is released synchronously inside the block.
Both pins are timed against a 1.0 ns budget.

Clocks
======

``core_clk`` (1.0 GHz) and ``fab_clk`` (500 MHz) come from the radio clock
controller and enter at the south-west corner, where both clock pins and both
reset pins stand on the south edge. The two clocks are asynchronous to each
other, and every path between them inside the block is a synchronized
crossing. The block's own tree adds at most 350 ps of insertion delay from the
corner pin at SS, and the delivered timing models carry it, so the SoC
balances its clock to the block's pins with that latency.

Port budgets
============

The budgets in the interface specification are the delays outside the block,
counted from the mean clock arrival at the block's port registers. With 30 ps
of setup uncertainty, the block keeps the rest of the period.

.. table:: Share of the period at the ports

   ===================  =====  ==========  ========  ========  ==========
   partner              edge   clock       outside   inside    period
   ===================  =====  ==========  ========  ========  ==========
   feedback parser      west   core_clk    400 ps    570 ps    1.0 ns
   MU scheduler         north  core_clk    450 ps    520 ps    1.0 ns
   precoder             east   core_clk    550 ps    420 ps    1.0 ns
   AXI4-Lite            south  fab_clk     1.0 ns    970 ps    2.0 ns
   scan (shift mode)    south  both        3.0 ns    6.97 ns   10 ns
   ===================  =====  ==========  ========  ========  ==========

The precoder's share covers the route across the radio subsystem. Every
output leaves a register directly or through the AND gate that holds it low
during reset, and every input is modelled as driven by BUFx4_ASAP7_75t_L, with
10 fF on every output. The block does not yet meet its own share at
``vec_valid`` in the latest placement (see the specification, section
Measurement).

Pins
====

.. table:: Pin sides

   ================================  ====================================================
   ports                             edge
   ================================  ====================================================
   ``fb_``                           west, above the angle buffer stack
   ``cmd_``, ``res_``                north
   ``vec_``                          east, above the Gram buffers
   clocks and resets                 south, next to the south-west corner
   ``s_axil_``, ``scan_``            south, between the angle stack and the vector buffers
   ================================  ====================================================

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The positions along each edge are given in the specification, section
Floorplan.

Power
=====

The block's supply pins are the M9 straps of its M8 and M9 mesh: 1.6 um
wide, VDD and VSS alternating every 4 um across the core. Its signals
route on M1 to M7. The static drop inside the block is held to 3% of the
supply on each rail, measured from the M9 pins at the workload's power with 5
mW for each 256x64 macro and 8 mW for each 256x128 macro. That limit is the
block's alone, so the drop of the SoC grid up to the M9 pins must come out of
the SoC's own share of its chip-level limit. The measured power and drop go
into the hand-off report when the first routed run is signed off.

Scan
====

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` stand on the south edge
beside the AXI4-Lite pins. There are 16 chains: chains 0 to 14 shift on
``core_clk`` and chain 15 on ``fab_clk``, both at 100 MHz in the shift mode.
``scan_en`` opens every clock gate. The chains are built from SDFH flops,
which have an inverting output, so the test patterns must follow the inversion
along each chain. The reset synchronizer flops are not on any chain. At the
latest placement (run 04) the core chains hold 1,007 flops and the fab_clk
chain 162, so a full load takes 1,007 shift cycles, 10.07 us at 100 MHz.
The final lengths are fixed at stitching and delivered with the netlist.

Views
=====

.. table:: Views handed off

   =====================  ===========================================================
   view                   contents
   =====================  ===========================================================
   GDS                    the routed layout, macros included
   LEF                    the abstract with pins, obstructions and supply pins
   Liberty, SS            timing model at SS, 0.63 V, 100 C
   Liberty, FF            timing model at FF
   netlist                the final gate-level netlist with scan stitched
   SDC                    one file for each mode (functional and scan shift)
   SPEF                   extracted parasitics of the routed block
   report                 both measured latencies and the register fanout
   =====================  ===========================================================

``make views`` builds the views from the final database into ``build/views``,
with a README there that states how the port budgets and the timing models are
expressed, and then reads each one back with the tool that uses it
(``scripts/readback.sh``). ``make signoff`` runs it after the sign-off run,
because the read-back compares the models' port slacks with sign-off's port
paths. The macro views are typical only, so every figure that rests on them is
an estimate, and the hand-off report and the timing models mark it as one.
