===============================
Uttoxeter-MUG design review
===============================

Each finding below is a failing case worked through the plan against the
requirements alone, before design work, and the plan was changed for every
one. A second review of the revised plan gave three more cases, listed as S1
to S3.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A report for station 0 completes while evaluate {0,1} is queued behind
       a running group, so the reconstruction of station 0 waits for the
       queued command and the command waits for station 0 to be valid.
     - high
     - A station becomes updating when its report completes. Commands
       accepted before that read the old vectors and the reconstruction waits
       only for them. Commands accepted later wait for the new vectors. A
       command that names an empty station is rejected.
     - ``+test=update`` (both orders, a command in the cycle of the last tone
       beat, every command naming the updating station), ``+test=reports``
   * - R2
     - With no traffic a unit's clock gate is closed, so a core reset never
       reaches its synchronous-reset registers and a command after the reset
       runs on stale vectors.
     - high
     - The synchronized reset forces every clock gate of its domain open.
       Synchronizers and crossing registers run on the ungated clock.
     - ``+test=gates`` (long and one-cycle core resets while idle, short
       ones just before a result), ``+test=core_reset`` in mid-traffic, the
       four-state reset simulation, bench runs on the netlists
   * - R3
     - One cos register copy for each element feeds two 12 by 12 multipliers,
       24 partial-product gates, and the scan input of the next flop makes 25
       loads. The Gram reference copy for each lane is the same.
     - high
     - Every product is built from small unsigned multiplier blocks, and
       every block and every inversion multiplier registers its own copy of
       its operands. Fanout is counted through buffers and inverters, scan
       inputs included.
     - Met on the final netlist of run 11. The fanout script on the placed
       netlist of run 04 found no register of the three pipelines over 24
       (worst 23 of 12,373), and on run 07's final netlist the same. With
       the synthesis that keeps every flop's RTL name (runs 08 to 10), three
       registers exceeded it (37, 25 and 25 loads); each now has a copy
       (commit 8b36242), and run 11 gives worst 23 of 12,457.
   * - R4
     - The core reset falls during tone beat 30 while a registered
       ``fb_ready`` is still high, so the beat enters logic in reset and beat
       31 is taken as a header after release.
     - medium
     - The stream ready and valid outputs are ANDed with the asynchronously
       asserted synchronized reset, and the stream partners share the radio
       reset.
     - ``+test=core_reset`` mid-report, mid-result and mid-readout, with a
       header and a command in the first cycle after release
   * - R5
     - The status toggle is 0 before and after a core reset, so the fab side
       sees no edge and reads stale status, and an action acknowledged just
       before the reset is performed again after it.
     - medium
     - Each domain's reset is synchronized into the other. While the core is
       seen in reset, status reads return reset values, action writes answer
       SLVERR and a pending action is cancelled. The core refreshes status
       every 8 cycles and takes a request only after it has seen it low.
     - ``+test=core_reset`` (action writes cut at four offsets, no replay) and
       ``+test=fab_reset`` (during status reads and action handshakes)
   * - R6
     - With one broadcast reference user a cycle, L=5 takes 10 cycles a tone
       instead of 8, and L of 3, 6 or 7 also misses 40/L. At L=8 the Gram
       buffer handover makes every second group interval 340 cycles, a mean
       of 330, so L=8 misses the throughput goal.
     - medium
     - L is chosen from 2, 4 and 8 only, and is 2.
     - ``+test=workload`` at L=2 (``group_cycles`` 1280, ``gram_lanes`` 2),
       and the Gram unit testbench at L of 2, 4 and 8
   * - R7
     - A 16 by 16 multiply is about 1,150 cells, so twenty of them exceed the
       inversion's first budget of 22,000 cells before its state flops, and
       the block comes to about 60,000 cells rather than 50,000.
     - medium
     - The inversion is budgeted at 28,000 cells and the Gram unit at 3,100 a
       lane plus 3,500. L and the outline are set from the first synthesis.
       The budget is superseded by the measured 114,548 cells of run 03.
     - run records 01 and 03, with cells for each module
   * - R8
     - The inversion's clock gate drives about 2,700 flops and ingest's about
       200, so under one trunk their subtrees differ by up to 84 ps, beyond
       the 80 ps skew limit.
     - medium
     - The tree is balanced through the clock gates by cloning them at leaf
       clusters or by padding the shallow branches, and skew is reported for
       each gated branch.
     - Met on the routed block. Each unit gate is cloned per leaf cluster of
       at most 16 registers, so every gated branch has the same depth. On run
       06, extracted, the gated branches' means lie within 314 to 325 ps at
       SS and the domain skew is 53.4 ps (33.7 ps at FF), from the clock
       report script.
   * - R9
     - The macros need 50 ps of hold on every input and a scan flop's
       clock-to-output at FF is 28 to 35 ps, so each macro input misses hold by
       25 to 32 ps when clocked with its registers.
     - medium
     - The macros are clocked about 50 ps early from a tap above the leaves,
       paid for by the read path's slack.
     - Met on the routed block. Each macro has its own buffer, fed from the
       tree net that places it about 50 ps ahead. On run 06, extracted, the
       macros are clocked 38.6 to 45.8 ps ahead of the mean register arrival
       at SS (27.4 to 32.4 ps at FF), and the clock report gives 15.3 ps of
       hold slack at the worst macro input at FF.
   * - R10
     - Two stacked 42 um angle macros are 84 um tall, more than half the die
       height, and the scan pins planned below them had no room.
     - medium
     - The stack sits in the south-west corner, eight rows (2.16 um) apart
       so that no pin of the upper macro comes within the M4 spacing of the
       lower one's obstruction and every pin stays on an M4 track, the parser
       pins stand above it, and the scan pins move to the south edge beside
       the AXI4-Lite pins.
     - floorplan check script (``scripts/check_floorplan.tcl``), which
       passes on the stitched database in CI

Findings on the revised plan
============================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With one updating state and one reader count a station, a command
       accepted after the station's second report completes is counted with
       the readers of the vectors about to be replaced. The reconstruction
       waits for it while it waits for the reconstruction.
     - high
     - Each station keeps a report generation, a vector generation and a
       reader count for each generation. A command counts against the
       generation it captured and starts when the vectors reach it, and the
       reconstruction waits only for readers of the old generation.
     - ``+test=update`` (a second report while a command waiting for the first
       is queued, and six reports of one station while every command names
       it)
   * - S2
     - Gram entries were 16-bit with no binary point, so the inversion's input
       scale and the rounding between the weight product and the entry were
       undefined, and a result could not be checked bit for bit.
     - high
     - Gram entries are Q8.7, formed from the Q1.14 narrowed product and the
       Q8.8 weight product with one rounding each, and the inversion widens
       them to Q8.11.
     - ``+test=workload`` and every evaluate against the reference model,
       ``+test=extreme`` (zero and full-scale weights, singular groups)
   * - S3
     - After a fab reset alone the edge register restarts at zero while the
       synchronized toggle may be one, so a capture happens without a toggle,
       possibly while the core is writing the hold register, and reads before
       the first capture return zero status.
     - medium
     - The toggle synchronizer and its edge register keep running through the
       fab reset, with no capture while it is asserted. status_valid is
       cleared by the fab reset and set by the first capture, and status reads
       wait for it unless the core is seen in reset.
     - ``+test=fab_reset`` (a status read in the first cycle after release, and
       one held through the reset)

Findings on the power plan
==========================

The power plan of release 1.1 (specification, section Power) changes the
clocking, so it had the same review before any RTL changed. The fixes are in
the plan as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - With the macro clock behind a gate in its wrapper, no macro clock pin
       sits on core_clk, so the tree stage finds no macro to tap and clones
       the macro gates at leaf depth. Every macro is then clocked with its
       registers, and at FF all 578 macro inputs miss their 50 ps hold by 25
       to 32 ps.
     - high
     - The tree stage takes a gate that drives a macro's clock pin as that
       macro's tap, sizes it to ICGx2, places it beside the pin on the early
       net, never clones it, and fails if a macro ends up less than 30 ps
       ahead of its registers.
     - the tree stage's lines for all six macros, the clock report, sign-off
       hold at FF
   * - Q2
     - A gate on fab_clk for the status shadow is cloned onto the core_clk
       root like every other gate, so 82 fab registers move to core_clk, the
       shadow read becomes an unsynchronized crossing and chain 15 mixes
       clocks.
     - high
     - No gate on fab_clk. The register unit keeps both sides of its
       crossings on the ungated clocks.
     - sign-off crossings, the scan shift through chain 15
   * - Q3
     - Gating the result word on a valid result word misses the header load
       of a message that starts from idle, so the first result after reset
       shows a stale header. The other enable offered reads ``res_ready``,
       an input port.
     - medium
     - The result words keep the control unit's clock.
     - ``+test=results``, ``+test=workload`` (every header checked)
   * - Q4
     - A shadow enable of shadow load or fab reset drops the clear while the
       core is in reset, so a status read in the first fab cycle after the
       core reset returns the stations from before the reset.
     - medium
     - No gate on the shadow (Q2).
     - ``+test=core_reset``, ``+test=regs``
   * - Q5
     - Removing the hold multiplexers of the gated groups takes 220 to 400
       um\ :sup:`2` of cells out of a frozen outline whose starting
       utilization has 0.48 points above the floor of its window.
     - medium
     - The gated registers keep their load conditions and multiplexers. An
       enable may then be wider than the load condition.
     - the utilization check of the floorplan stage
   * - Q6
     - The register groups of P2 add up to 2,211 unused edges a cycle, about
       2.2 mW and not 3.4 mW, and P1 alone covers the 8 mW needed.
     - low
     - The figures are corrected (P2 is now six groups, 1.7 mW), and P1 is
       built and measured first.
     - the power figures of the release run

Findings on the register crossings
==================================

These cases were found in the RTL of the register unit, not in a plan, and the
RTL was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - An ACTION write with both bits set has transferred, and a core reset of
       1.4 ns starts up to about 2 ns later. The fab side raises the request
       before its synchronizer shows the reset, the core leaves reset and
       arms on the request still low in its own synchronizer, and performs
       the clear when the request arrives. The fab side then sees the reset
       and answers SLVERR, so the header error and the rejected command
       counted after the reset read 0 instead of 0x00010001.
     - high
     - The core arms no earlier than 11 core cycles after release, 3 ns after
       the last old request can reach it and 3 core cycles before a new one
       can (specification, section Resets).
     - ``+test=crossings`` (core resets at fine offsets after the write, with
       events counted right after release and ERRORS checked against the
       answer)
   * - C2
     - A core reset whose first edge meets the fab_clk edge that captures the
       status hold register after a toggle rewrites the register during the
       capture, and a fab reset right after a request clears the action bits
       while the core can still sample them behind the request. A status word
       or a counter then takes a value that never existed.
     - high
     - Neither the status hold register nor the action bits has a reset. The
       hold register loads only at a refresh, and the action bits only as a
       request rises.
     - assertions in the register unit on both holds, driven by
       ``+test=crossings`` (core resets swept over a refresh period, fab
       resets right after a request), ``+test=core_reset`` and
       ``+test=fab_reset`` (which begins with fab_clk stopped and the fab reset
       asserted from power-up while the core works)
