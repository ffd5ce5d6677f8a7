Run 02: first placement at 1.0 GHz
==================================

The third synthesis (117,123 cells, the inversion after its Booth recoding, still at four lanes) was taken
through the project's stages: floorplan, scan replacement, power grid, global placement, scan stitching,
``repair_design``, ``repair_timing`` and detailed placement, then a slow-corner timing report in each mode
with ideal clocks and placement parasitics.

Figures
-------

=====================  =============================================
floorplan              core 232.52 x 173.34 um, die 236.84 x 177.66 um, 52.93% starting utilization
scan                   11,690 SDFH flops, chains 0 to 14 of 749 to 750 flops, chain 15 of 162 (fab_clk)
setup before repair    WNS -628.9 ps, 2,426 violating endpoints
setup after repair     WNS -128.8 ps, TNS -133,980 ps, 1,809 violating endpoints
hold (ideal clocks)    +7.3 ps
area after repair      21,813 um2, 54% utilization
register fanout        373 of 8,778 registers of the three pipelines over 24
=====================  =============================================

The tool's own lines::

    0*  | ... | -628.850 | -98814.9 | -609471.8 | 2426 | u_inv/g_dot\[4\].u_dot/sum_stage\[25\]$_DFF_P_/D
    final | ... | -122.632 | -50998.0 | -133518.3 | 1809 | u_inv/g_dot\[2\].u_dot/sum_stage\[15\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis
---------

Before repair the worst slack per unit was -628.9 ps in ``u_inv``, -275.7 ps in ``u_ctrl`` and -149.5 ps
in ``u_gram``. The other units met timing with 155 ps or more to spare.

- ``u_inv``: the schedule counter ``phase`` drives 927 loads. Its decode, the operand select and the Booth
  multiply with its carry-save tree all sit in one cycle (arrival 1,571 ps against 942 ps required). After
  repair the worst paths start at ``gram_rd_addr[0]``, which reaches 1,089 loads.
- ``u_ctrl``: ``res_ready`` arrives 450 ps into the cycle and feeds, through a chain of OR gates, the
  increment of the 32-bit group counter (arrival 1,061 ps against 941 ps required). Other handshake inputs
  have the same pattern.
- ``u_gram``: the cycle counter ``compute_cycle`` feeds the multiplier operand copies through wide selects.

The fanout script found the operand copies of the multipliers at 32 to 54 loads, not the planned 13. The
SDFH flop has only an inverted output, so synthesis uses both polarities, and the partial-product terms are
shared and buffered.

Fix
---

The inversion gets one more stage between each operand select and its multiplier, a registered one-hot
schedule a cycle ahead, and a copy of the schedule counter for each consumer. The control unit registers
every handshake input before it reaches a counter or a queue. The Gram and reconstruction units copy their
operand and control registers once per group of loads. These changes go into the next placement run.
