========================
Uttoxeter-MUG interface
========================

``mug`` meets the feedback parser, the MU scheduler and the precoder of its
radio on four valid/ready streams clocked by ``core_clk``, and the SoC's
register fabric on an AXI4-Lite slave clocked by ``fab_clk``. The arithmetic
behind the results is given in the specification, section Formats and
arithmetic, and the reference model gives every result bit for bit.

Ports
=====

Budgets are the external input and output delays, counted from the mean clock
arrival at the port registers. Minimum delays are zero. Every input is driven
by BUFx4_ASAP7_75t_L and every output drives 10 fF. Every output comes
straight from a register, or from a register ANDed with the synchronized reset
of its domain.

.. table:: Ports

   ======================  =========  =====  =========  ========  ==============================================
   name                    direction  width  clock      budget    description
   ======================  =========  =====  =========  ========  ==============================================
   ``core_clk``            in         1                           core clock, 1.0 GHz
   ``fab_clk``             in         1                           register clock, 500 MHz, asynchronous to
                                                                  ``core_clk``
   ``core_rst_n``          in         1      async      1.0 ns    core reset, active low
   ``fab_rst_n``           in         1      async      1.0 ns    register reset, active low
   ``fb_valid``            in         1      core_clk   400 ps    report beat valid
   ``fb_ready``            out        1      core_clk   400 ps    report beat taken
   ``fb_data``             in         64     core_clk   400 ps    report beat
   ``cmd_valid``           in         1      core_clk   450 ps    command valid
   ``cmd_ready``           out        1      core_clk   450 ps    command taken (queue not full)
   ``cmd_data``            in         32     core_clk   450 ps    command
   ``res_valid``           out        1      core_clk   450 ps    result beat valid
   ``res_ready``           in         1      core_clk   450 ps    result beat taken
   ``res_data``            out        64     core_clk   450 ps    result beat
   ``vec_valid``           out        1      core_clk   550 ps    vector beat valid
   ``vec_ready``           in         1      core_clk   550 ps    vector beat taken
   ``vec_data``            out        128    core_clk   550 ps    vector word
   ``s_axil_awvalid``      in         1      fab_clk    1.0 ns    write address valid
   ``s_axil_awready``      out        1      fab_clk    1.0 ns    write address taken
   ``s_axil_awaddr``       in         12     fab_clk    1.0 ns    write byte address
   ``s_axil_wvalid``       in         1      fab_clk    1.0 ns    write data valid
   ``s_axil_wready``       out        1      fab_clk    1.0 ns    write data taken
   ``s_axil_wdata``        in         32     fab_clk    1.0 ns    write data
   ``s_axil_wstrb``        in         4      fab_clk    1.0 ns    write strobes, bit 0 used by ACTION
   ``s_axil_bvalid``       out        1      fab_clk    1.0 ns    write response valid
   ``s_axil_bready``       in         1      fab_clk    1.0 ns    write response taken
   ``s_axil_bresp``        out        2      fab_clk    1.0 ns    write response, OKAY (0) or SLVERR (2)
   ``s_axil_arvalid``      in         1      fab_clk    1.0 ns    read address valid
   ``s_axil_arready``      out        1      fab_clk    1.0 ns    read address taken
   ``s_axil_araddr``       in         12     fab_clk    1.0 ns    read byte address
   ``s_axil_rvalid``       out        1      fab_clk    1.0 ns    read data valid
   ``s_axil_rready``       in         1      fab_clk    1.0 ns    read data taken
   ``s_axil_rdata``        out        32     fab_clk    1.0 ns    read data
   ``s_axil_rresp``        out        2      fab_clk    1.0 ns    read response, OKAY (0) or SLVERR (2)
   ``scan_en``             in         1      shift      3.0 ns    scan shift enable, opens every clock gate
   ``scan_in``             in         16     shift      3.0 ns    scan chain inputs
   ``scan_out``            out        16     shift      3.0 ns    scan chain outputs, low until stitching
   ======================  =========  =====  =========  ========  ==============================================

The scan ports carry their 3.0 ns budget in the shift mode, with both clocks
at 100 MHz. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``fab_clk``.
In the functional mode ``scan_en`` is held low and ``scan_in`` static, and each
``scan_out`` follows the last flop of its chain.

Handshakes
==========

The four streams (``fb_``, ``cmd_``, ``res_``, ``vec_``) transfer one beat on a
rising edge of ``core_clk`` at which valid and ready are both high. Once the
block raises ``res_valid`` or ``vec_valid``, it holds the signal and the data
stable until the beat transfers. The block's ready signals are registered and
never depend on valid in the same cycle. The block reads ``fb_data`` and
``cmd_data`` only in the transfer cycle, and the partners are expected to hold
valid and data until the transfer in the same way. Below, a transfer in cycle
T is one at the rising edge that ends cycle T.

Every stream can stall. No unit waits on the report stream, and only a stall
of the results or of the readout holds work inside the block.

.. table:: Stream timing

   ==============  ===========================================================================
   port            rule
   ==============  ===========================================================================
   ``fb_``         After a beat transfers where a header is expected, valid or not,
                   ``fb_ready`` is low for one cycle while it is checked, and rises again
                   unless the header names a station that is updating. Tone beats then transfer at full rate, so a report takes at
                   least 66 cycles. A held header keeps ``fb_ready`` low until 2 cycles after
                   the station's last vector is written.
   ``cmd_``        ``cmd_ready`` is high when, at the end of the previous cycle, at most three
                   commands were waiting to issue. At most four commands wait at once. While
                   results are stalled the block takes nine commands: four waiting, four
                   issued in the result order, and the one whose result is being offered.
   ``res_``        The three beats of a result are offered back to back and each waits for
                   ``res_ready``. An evaluate's header beat is offered at the earliest 5
                   cycles after its last per-tone SNR, and with nothing ahead and results
                   taken, 64 x 40/L + 401 cycles after the command transfers (1,681 at L=2).
                   A readout's is offered 3 cycles after its last vector beat transfers, and a
                   rejected command's 1 cycle after it reaches the head of the result order,
                   which is 4 cycles after the command transfers when nothing is ahead.
   ``vec_``        One beat a cycle while ``vec_ready`` is high, less the read slots that the
                   reconstruction and the Gram unit take on the same vector macro.
                   Back-to-back readouts leave one cycle without a beat between them.
   ==============  ===========================================================================

The AXI4-Lite slave handles one transaction at a time in each direction. The
write address and the write data are taken independently, each ready falling
after its transfer, and the response follows on B. The next write address and
data are taken from the cycle after the response transfers. A read address
transferred in fab cycle A is answered with ``s_axil_rvalid`` from cycle A+2,
except for a status read held as described under Status crossing, and the next
read address is taken from the cycle after the response transfers. Reads and writes run
independently.

Formats
=======

Report
------

A report is a header beat followed by 64 tone beats, tones 0 to 63 in order.

.. table:: Report header beat

   =======  ===============================================
   bits     field
   =======  ===============================================
   63:60    4'hA
   59:3     zero
   2:0      station
   =======  ===============================================

Any other value where a header is expected is a header error. The beat is
taken and dropped, the header-error count (register ERRORS) goes up by one, and
ingest goes on waiting for a header.

.. table:: Tone beat (tone word)

   =======  ===========================================================
   bits     field
   =======  ===========================================================
   63:48    weight, unsigned Q4.12
   47:41    psi41
   40:34    psi31
   33:27    psi21
   26:18    phi31
   17:9     phi21
   8:0      phi11
   =======  ===========================================================

A tone beat that transfers in cycle T is written unchanged in cycle T+1 to
angle macro tone[0], at address {station, tone[5:1]}. The report is complete
when its 64th tone word is written, and only then does the station's state
change. A header naming a station that is updating is taken into ingest, and
``fb_ready`` then stays low until that station is valid.

Command
-------

A command is one 32-bit beat.

.. table:: Command

   =======  ===================================================================
   bits     field
   =======  ===================================================================
   31:30    opcode: 2'b01 evaluate, 2'b10 readout, others unknown
   29:22    tag, returned in the result
   21:20    size - 1 (one to four stations)
   19:12    reserved, ignored
   11:0     stations: station of user u in [3u+2:3u], entries at u >= size ignored
   =======  ===================================================================

A command is checked when it is accepted. Its status is the first of these
that applies:

.. table:: Command status

   ======  ==================================================================
   status  meaning
   ======  ==================================================================
   0       accepted for execution
   1       unknown opcode
   2       a station named twice among the first size entries
   3       a named station is empty (no report has completed since reset)
   ======  ==================================================================

A rejected command (status 1 to 3) does no work, adds one to the
rejected-command count (register ERRORS) and returns its result in command
order, behind the commands ahead of it in the queue.

A command that transfers in cycle Tc reads the vectors of a report whose last
tone beat transferred in cycle Tr when Tc >= Tr, and the earlier vectors when
Tc < Tr. The same rule decides whether a station is empty, so a command that
transfers in the cycle of a station's first report's last tone beat is not
rejected. A command whose stations are still updating waits at the head of the
queue until their vectors are written, and the commands behind it wait too.

An evaluate issues when its vectors are ready, a Gram buffer is free and the
result order has room. A readout issues when its vectors are ready, the
previous readout has issued its last vector read and the result order has room.
An evaluate and a readout can therefore run at the same time, and their
results still leave in command order.

Result
------

Every command returns one result of three 64-bit beats, in command order.

.. table:: Result beats

   ======  =======  =========================================================
   beat    bits     field
   ======  =======  =========================================================
   0       63:28    zero
   0       27:16    stations, as received
   0       15:12    status
   0       11:10    size - 1, as received
   0       9:8      opcode, as received
   0       7:0      tag
   1       63:48    minimum SNR of user 1
   1       47:32    mean SNR of user 1
   1       31:16    minimum SNR of user 0
   1       15:0     mean SNR of user 0
   2       63:0     the same for users 2 (bits 31:0) and 3 (bits 63:32)
   ======  =======  =========================================================

SNRs are unsigned Q8.8. Users at or beyond the group size report zero. A
readout or a rejected command has zero in beats 1 and 2. A readout's result is
sent after its last vector beat has transferred. GROUPS counts an evaluate in
the cycle after its third result beat transfers.

Readout
-------

A readout sends size x 64 beats on ``vec_``: for each tone t from 0 to 63, one
beat for each user u from 0 to size - 1, holding the stored vector word of
station u at tone t.

.. table:: Vector word

   ==============  ===============================================
   bits            field
   ==============  ===============================================
   127:121         zero
   120:118         station
   117:112         tone
   111:96          weight, unsigned Q4.12
   24e+23:24e+12   imaginary part of element e (0 to 3), Q1.10
   24e+11:24e      real part of element e, Q1.10
   ==============  ===============================================

Registers
=========

The registers sit on ``fab_clk`` behind the AXI4-Lite slave, with 12-bit byte
addresses and 32-bit data. Address bits 1:0 are ignored. A read of an unmapped
address returns zero with SLVERR, and a read of ACTION returns zero with OKAY.
A write to any address but ACTION answers SLVERR and has no effect. A read
returns the register contents of the fab cycle after its address transfers.

.. table:: Register map

   =======  ==========  ======  ============  =============================================
   address  name        access  reset value   contents
   =======  ==========  ======  ============  =============================================
   0x000    ID          RO      0x4D554701    block identifier
   0x004    CAP         RO      0x00004082    capabilities (value at L=2)
   0x008    STATUS      RO      see fields    crossing state
   0x010    STATIONS    RO      0x00030000    station states, queue and unit state
   0x014    ERRORS      RO      0x00000000    error counts
   0x018    GROUPS      RO      0x00000000    completed evaluate commands
   0x020    ACTION      WO      none          clear requests
   =======  ==========  ======  ============  =============================================

.. table:: Register fields

   =========  =======  =====================================================================
   register   bits     field
   =========  =======  =====================================================================
   CAP        15:8     tones, 64
   CAP        7:4      stations, 8
   CAP        3:0      Gram lanes L
   STATUS     2        status_valid: a status capture has completed since the fab reset
   STATUS     1        action_pending: the action request is high or its acknowledge is seen high
   STATUS     0        core_in_reset: the core is in reset or has not refreshed its status since
   STATIONS   17       idle: no command or result in the block, no report partly received, and no
                       reconstruction queued or running
   STATIONS   16       no command waiting to issue
   STATIONS   2s+1:2s  station s: 0 empty, 1 updating, 3 valid
   ERRORS     31:16    rejected commands, saturating at 0xFFFF
   ERRORS     15:0     header errors, saturating at 0xFFFF
   GROUPS     31:0     completed evaluate commands, wrapping
   ACTION     1        write 1 (with wstrb[0]) to clear the rejected-command count
   ACTION     0        write 1 (with wstrb[0]) to clear the header-error count
   =========  =======  =====================================================================

Fields not listed read as zero. STATUS resets to zero in bits 2:1. The reset
values of STATIONS, ERRORS and GROUPS are those of the core after its reset.

STATUS.core_in_reset is taken from a core flag that the core's reset clears and
the first status refresh after release sets, 8 core cycles later. The flag
crosses through a synchronizer, so even a short core reset is seen in the fab
domain. The bit rises on the second or third fab_clk edge after the first
core_clk edge in reset, at most about 7 ns after ``core_rst_n`` falls, and
stays 1 for the reset plus about 8 core cycles and 2 or 3 fab cycles.

Status crossing
---------------

STATIONS, ERRORS and GROUPS are kept in the core domain. Every 8 core cycles
the core copies them into a hold register and flips a toggle flag, whether or
not they changed. The fab domain synchronizes the toggle and captures the hold
register on each edge of it. A capture comes on the third fab_clk edge after
the toggle, or on the fourth when the first edge falls within a flop's setup
time of it, so at most 6 ns and a flop delay after the toggle. The hold
register has no reset and is loaded only by a refresh, 8 core cycles after the
toggle or, after a core reset, at least 9 core cycles after its first edge in
reset, so it is stable until the capture. A change in the core is visible over
AXI4-Lite at most 8 core cycles and 3 fab cycles later, about 14 ns.

The toggle synchronizer and its edge register are not reset by the fab reset.
While the fab reset is asserted, the edge register follows the synchronizer
output without a capture, so the first capture after a fab reset comes from a
real toggle. STATUS.status_valid is cleared by the fab reset and set by the
first capture. A read of STATIONS, ERRORS or GROUPS while status_valid is 0 is
held (``s_axil_rvalid`` stays low) until the first capture, and then returns
it. While STATUS.core_in_reset is 1, these reads return the core's reset values
at once, and the captured copy is reloaded with them, so status from before a
core reset is never returned after it.

Action crossing
---------------

A write of ACTION is answered only after a four-phase handshake with the core.
The fab side first waits until the acknowledge of any earlier request is seen
low, then raises the request with the two action bits. The bits have no reset
and change only as a request rises, at least 4 fab cycles after the previous
request fell, so they stay stable while the core can still see a request, also
when a fab reset drops it. The core synchronizes the request and, when it is armed,
performs the clears and raises its acknowledge. The write answers OKAY on B in
the fab cycle after the acknowledge is seen high, and the request falls in the
same cycle. The core drops the acknowledge when it sees the request low. A
write with both action bits zero goes through the same handshake and clears
nothing. Both clears are idempotent.

The core is armed once it has seen the request low, and is disarmed by its own
reset and while it sees the fab domain in reset. A request that was already
high when the core left reset is therefore not performed until it has fallen
and risen again. After its own reset the core arms no earlier than 11 core
cycles after release, when the fab side has seen the reset and dropped any
request raised before it (specification, section Resets), so a write that
meets a core reset is never performed after the reset.

Resets
======

Each domain has its own reset, and a reset of one domain alone leaves the other
running. No port takes a transfer while the logic behind it is in reset:
``fb_ready``, ``cmd_ready``, ``res_valid`` and ``vec_valid`` are ANDed with the
core's synchronized reset, and the AXI4-Lite ready and valid outputs with the
fab domain's. Both synchronized resets assert as soon as their reset pin falls
and release on the second or third rising clock edge after it rises.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - event
     - core domain
     - fab domain
   * - core reset alone
     - The station table, queues, pipelines and counters are cleared and every
       station is empty. A partial report, waiting commands, unsent results
       and vector beats are lost. The stream ports stall from the assertion.
     - From the second or third fab_clk edge after the first core_clk edge
       in reset, STATUS.core_in_reset reads 1, status reads return the core's
       reset values, an ACTION write answers SLVERR, and a pending one drops
       its request and answers SLVERR. A write answered OKAY before then was
       performed before the reset, which clears the counters again. No write
       is performed after the reset unless it answers OKAY.
   * - fab reset alone
     - The core keeps working and goes on copying its status every 8 cycles.
       It disarms its action port until it sees the request low.
     - The AXI4-Lite ready and valid outputs are low, and the registers,
       status_valid and the action request return to their reset values. A
       transaction in progress is lost without a response. A clear that the
       core had already performed stays done.

``fb_ready``, ``cmd_ready`` and the AXI4-Lite ready signals reset to 1 behind
their gating, so each port can take a transfer in the first cycle after its
domain's synchronized reset is released, on the second or third rising edge
after the reset pin rises. After a core reset, ingest expects a header with
the first beat it takes, so the parser, scheduler and precoder must be reset
with the block (see the integration notes, section Resets).

``core_clk`` may stop only while ``core_rst_n`` is low, after at least one
of its rising edges with the pin low, also after power-up. If it stops at any
other time, an ACTION write, and a status read after a fab reset, can wait
until it runs again. ``fab_clk`` may stop only while ``fab_rst_n`` is low.
When it starts again, and at power-up, the pin must stay low for at least one
rising edge of ``fab_clk``, so that the status toggle's edge register holds a
synchronized value before the first capture.

Conflicts
=========

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 24 76

   * - resource
     - outcome
   * - angle macro port
     - When an ingest write and a reconstruction read meet on one angle macro
       in one cycle, the write proceeds and the read is refused, so the
       reconstruction issues it again in a later cycle. The two never meet on
       one address, because a header for a station that is updating is held.
   * - vector macro port
     - The reconstruction write wins outright, then the Gram read, then the
       readout read, and a refused read is issued again in a later cycle. A
       command's reads and the reconstruction's writes never meet on one
       address, because the reconstruction waits for the readers of the old
       generation and the readers of the new generation wait for its last
       write.
   * - Gram buffers
     - The Gram unit fills the buffers alternately and writes only a free
       buffer, and the inversion reads only a filled one, so the two never
       share a buffer. A buffer is freed at the end of the cycle in which the
       inversion issues its last read of it, and the next group can be started
       on it from the following cycle.
   * - station table, report and command
     - When a command transfers in the cycle in which the last tone beat of a
       report for one of its stations transfers, the command takes the new
       generation and waits for the new vectors.
   * - station table, counts
     - An acceptance and a release for the same station and generation in one
       cycle both apply, and the count is unchanged.
   * - station table, report and reconstruction
     - A station's report cannot complete while its reconstruction is pending
       or running, because its header is held while it is updating.
   * - reconstruction queue
     - Stations are reconstructed in the order their reports completed. A
       station whose old vectors still have readers holds back the stations
       queued behind it until those readers, all of them older commands,
       finish.
   * - command queue
     - A command that issues in the cycle another transfers makes room that
       ``cmd_ready`` shows from the next cycle.
   * - result order
     - Results leave in command order, whatever order the units finish in,
       and a rejected command waits behind the results of earlier commands.
   * - counter and clear
     - When a clear of a counter is performed in the core cycle in which a
       header error or a rejection is counted, one cycle after the event, the
       clear wins and the event is not counted.
   * - status capture and read
     - A read returns the capture as it stood in the fab cycle after its
       address transferred. A capture in that same cycle is seen by the next
       read.
   * - AXI4-Lite read and write
     - The two directions are independent. A read of ERRORS during an ACTION
       write may return the counts from before or after the clear.
