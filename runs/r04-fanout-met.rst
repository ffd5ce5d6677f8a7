Run 04: register fanout met at placement
========================================

Commit fb84c64, two Gram lanes, taken through ``make placed timing flow-check`` with 8 threads. Against run
03 the inversion, reconstruction and Gram units copy each remaining high-fanout register once per group of
loads, the reduction samples the SNR stream every cycle so that ``snr_valid`` drives no load enables, and the
vector port builds the macro address from one-hot grants.

Figures
-------

==========================  =======================  =======================
figure                      run 03                   run 04
==========================  =======================  =======================
cells after synthesis       114,548                  117,235
scan flops                  14,305                   15,269
die                         239.76 x 179.82 um       243.00 x 182.25 um
starting utilization        53.07%                   52.93%
setup after detail place    -23.5 ps                 -47.1 ps
TNS after detail place      -29.9 ps                 -99.3 ps
hold (ideal clocks)         +6.9 ps                  +9.1 ps
shift mode setup / hold     +787.5 / +6.9 ps         +788.8 / +9.1 ps
SLVT share                  0.2%                     0.5% of 118,926 cells
registers over 24 loads     207                      0 (worst 23 of 12,373)
scan chains                 942 or 943 a core chain  1,007 a core chain, 162 on fab_clk
==========================  =======================  =======================

Cells by unit after synthesis: ``u_inv`` 72,424, ``u_gram`` 22,661, ``u_ctrl`` 10,193, ``u_recon`` 5,670,
``u_reduce`` 2,565, ``u_regs`` 1,217, ``u_vec_port`` 763, ``u_ingest`` 669.

The tool's own lines::

    final |      12 |     645 |       29 |      6 |     8 |    +0.0% |  -50.652 |   -40662.9 |     -127.3 |     20 | vec_valid
    timing func: setup -47.1 ps, hold 9.1 ps
    fanout: 12373 registers in u_recon u_gram u_inv, limit 24
    fanout: pass, worst 23

Worst setup paths at SS, functional mode (excerpt of the flow's report)::

    Startpoint: u_core_rst_sync/reset_n$_DFF_PN0_
    Endpoint: vec_valid (output port clocked by core_clk)
       256.7 v u_ctrl/_17923_/Y (AND2x6_ASAP7_75t_SL)
       465.9 v output390/Y (BUFx12f_ASAP7_75t_SL)
       467.1   data arrival time, 420.0 required (550 ps output budget)
       -47.1   slack (VIOLATED)

    Startpoint: vec_ready (input port clocked by core_clk)
    Endpoint: u_ctrl/vec_data[85]$_SDFFE_PN0P_
       597.5 v u_ctrl/wire1416/Y (BUFx16f_ASAP7_75t_SL)
       720.9 v u_ctrl/wire1414/Y (BUFx16f_ASAP7_75t_SL)
       957.0   data arrival time, 947.4 required
        -9.6   slack (VIOLATED)

Diagnosis
---------

Every internal path now meets timing. All failing endpoints belong to the precoder port on the east edge,
which moved 3.2 um further east with the larger die. ``vec_valid`` is held low during reset by an AND gate fed
from the core reset synchronizer at the south-west corner, and the gate then drives a long wire to the east
edge (about 210 ps in the output buffer's delay). ``vec_ready`` crosses about 120 ps of wire before it
reaches the load enables of the 128-bit readout output register.

Fix planned for the next run: a reset synchronizer of its own for each stream edge, placed by its port, whose
output holds that port's ready and valid low and also gates the port's transfer decision; and the readout
output register kept beside the precoder pins by a placement region. Neither is in this run.

Not checked in this run: clock tree, routing, extracted parasitics, hold at the fast corner.
