=============================
Uttoxeter-MUG specification
=============================

Uttoxeter-MUG (top module ``mug``) is the multi-user group evaluator of one
radio of the Wi-Fi 7 access point SoC. Stations send channel state as
compressed beamforming feedback, one stream per station, four AP antennas and
64 feedback tones. The block keeps the feedback of up to eight stations,
rebuilds each station's steering vectors, and for a candidate group of one to
four stations returns each user's zero-forcing SNR as a mean and a minimum over
the 64 tones. It also streams a group's vectors to the precoder.

The block is one flat level on ASAP7, timed at 1.0 GHz, with six SRAM macros
and about 114,500 cells at two Gram lanes. The SoC carries three instances,
one per radio. Ports, registers and message formats are specified in the
interface specification. The Python reference model (``model/mug_arith.py``
for the arithmetic, ``model/mug_model.py`` for the command behaviour) defines
every result bit for bit.

The Gram lane count L is 2 (the default of the ``LANES`` parameter of
``mug``), chosen from 2, 4 and 8 after the first synthesis. The RTL is frozen
(see Floorplan, section Outline), and the die outline of 243.00 by 182.25 um
that its synthesized area gives is the outline for the locked limits.

Function
========

Data flow
---------

A report from the feedback parser is one header beat naming the station and 64
tone beats. Ingest checks the header and writes each tone word unchanged to the
angle buffer. When the 64th tone word is written, the report is complete and
the station is queued for reconstruction.

Reconstruction reads the station's 64 tone words, rebuilds each steering vector
by the cascade of three real Givens rotations and three phase rotations, and
writes the vectors to the vector buffer. One rotation is issued each cycle, and
three vectors are interleaved in the rotation loop.

A group command from the MU scheduler names one to four stations. For an
evaluate command the Gram unit reads the group's vectors tone by tone and
writes each tone's SNR-weighted 4x4 Hermitian Gram matrix, as its ten unique
entries, into a free Gram buffer. The inversion reads the buffer back one tone
every 5 cycles, factorizes each matrix (LDL), forms the diagonal of the
inverse and gives each user's SNR for that tone. The reduction
accumulates the per-tone SNRs into each user's mean and minimum, and the
control unit returns them as a result message. A readout command streams the
group's vector words to the precoder, tone by tone.

.. table:: Units

   ================  ================  ============================================  ==========================  =======  ========
   unit              module            job                                           rate                        plan     run 03
   ================  ================  ============================================  ==========================  =======  ========
   ingest            ``mug_ingest``    header check, tone words to the angle         one beat a cycle            1,000    669
                                       buffer, reconstruction queue
   reconstruction    ``mug_recon``     table lookup, six rotations a vector          a vector every 6 cycles     7,000    5,664
   vector port       ``mug_vec_port``  arbitration of both vector macros             one access a macro a cycle  1,500    797
   Gram              ``mug_gram``      L complex multiply-accumulate lanes,          a tone every 40/L cycles    16,000   22,384
                                       weight scaling, rounding
   inversion         ``mug_inv``       LDL, reciprocals, inverse diagonal, SNR       a tone every 5 cycles       28,000   69,518
   reduction         ``mug_reduce``    per-user sum and minimum over 64 tones        a tone every 5 cycles       1,000    2,569
   control           ``mug_ctrl``      command queue, station table, Gram buffer                                 2,500    10,657
                                       handover, results, readout
   registers         ``mug_regs``      AXI4-Lite slave, registers, crossings         one access at a time        2,500    1,217
   macro wrappers    ``mug_sram_*``    output registers of the six macros                                                 1,030
   total                                                                                                         60,000   114,548
   ================  ================  ============================================  ==========================  =======  ========

The plan column is at L=4 and the run 03 column is the synthesis of run 03 at
L=2. The plan took a 16 by 16 multiply at about 1,150 cells and a 12 by 12 one
at about 700, which gave about 60,000 cells at L=4 and 53,000 at L=2. The
first synthesis (run 01), without the stock adder map, built a 16 by 16
multiply with its registers from about 1,990 cells and a 12 by 12 one from
about 1,060, and came to 129,405 cells at L=4. A Gram lane was about 4,360
cells, so L=2 would give about 121,000 cells and L=8 about 147,000. L was set
to 2, the allowed value whose cell count lies nearest 50,000. Sizes elsewhere
in this specification are the measured ones. After the timing changes that
followed, run 03 synthesized 114,548 cells and 20,771 um\ :sup:`2` of area
with the six macros and their wrappers' registers. Of the cells, 14,305 are
flops that are replaced by scan flops. The total also counts the clock gates,
the reset synchronizers and the top-level gates.

Station table
-------------

The control unit keeps one entry for each of the eight stations. Every
accepted command names the vectors it reads by a generation, so that a command
accepted before a report completes reads the old vectors and one accepted after
it reads the new ones.

.. table:: Station table entry

   ================  ==============================================================
   field             meaning
   ================  ==============================================================
   ``has_report``    a report for the station has completed since reset
   ``report_gen``    flips each time a report for the station completes
   ``vector_gen``    flips when the station's reconstruction writes its last vector
   ``readers[0:1]``  accepted, unfinished commands that read the station, one count
                     for each generation
   ================  ==============================================================

A station is empty while ``has_report`` is 0, updating while ``report_gen``
differs from ``vector_gen``, and valid otherwise. The rules are these:

1. When a report completes, ``report_gen`` flips and the station joins the
   reconstruction queue (eight entries, in completion order).
2. A command accepted in cycle T captures ``report_gen`` of each station it
   names as it stands after cycle T. A report that completes in cycle T
   therefore counts as already complete, and the command takes the new
   generation. Acceptance increments ``readers`` of the captured generation of
   each named station.
3. The command at the head of the queue starts only when ``vector_gen`` equals
   the captured generation for every station it names.
4. The reconstruction at the head of its queue starts only when
   ``readers[vector_gen]`` of its station is zero.
5. A command's counts are released when its vector reads are finished, which
   is when the Gram unit reports the group done for an evaluate and when the
   last vector read is granted for a readout.
6. A header for a station that is updating is held until the station is
   valid, with ``fb_ready`` low.
7. A rejected command (unknown opcode, a station named twice, or an empty
   station) touches no count and passes through the queue in command order.

Because rule 6 holds every further report until the reconstruction has
finished, at most two generations of a station are in use at once, the one in the
vector buffer and the one in the angle buffer. One bit of generation and two
counts are therefore enough. Every wait points either at an older command or
at a running reconstruction, so the waits never form a cycle, and a scheduler
that names a station in every command cannot hold off its update.

The reconstruction queue is served in order, and a station can stand in it
only once. A station whose old vectors still have readers holds back the
stations behind it, but only until those readers, all older commands, finish.

Formats and arithmetic
======================

Every value is fixed point. Qm.n denotes m integer bits and n fraction bits,
not counting the sign bit of a signed value, so a signed Q1.10 value is 12 bits
wide. Every rounding step rounds to nearest with ties away from zero, written
round(x, k) for a shift right by k bits, and then saturates to the stated
width. A negative k is a plain shift left. ``model/mug_arith.py`` is the
definition, and this section names each rounding point in it.

.. table:: Formats

   ========================  ======  ===========  ==============================================
   quantity                  bits    format       notes
   ========================  ======  ===========  ==============================================
   phi code                  9       code         angle (2k+1) pi/512, full circle
   psi code                  7       code         angle (2k+1) pi/512, below pi/2
   weight                    16      Q4.12 u      square root of the station's linear SNR
   cos, sin                  12      Q1.10        from the sine table, magnitude 6 to 1024
   vector element (re, im)   12      Q1.10        saturated after every rotation
   inner product             exact   integer      units of 2\ :sup:`-20`, not rounded
   narrowed product          16      Q1.14        round(p, 6)
   weight product            16      Q8.8 u       round(w\ :sub:`i` w\ :sub:`j`, 16)
   Gram entry                16      Q8.7         round(narrow x weight product, 15)
   inversion entry           20      Q8.11        Gram entry shifted left by 4, Schur updates
   factor                    20      Q7.12        entry times pivot reciprocal
   reciprocal mantissa       16      Q1.15 u      seed and one Newton step
   inverse diagonal          32      integer u    units of 2\ :sup:`-22`, at most 2\ :sup:`32` - 1
   per-tone SNR              16      Q8.8 u       1 / inverse diagonal
   mean, minimum             16      Q8.8 u       over 64 tones
   ========================  ======  ===========  ==============================================

The letter u marks an unsigned value.

These formats lose accuracy on ill-conditioned groups, and this is a known
limitation. A group whose Gram matrix, normalized to a unit diagonal, has a
condition number above about 1,000 can report an SNR far above the
floating-point value. Over 20,000 random four-user tones the worst error was
3,377%, and every error above 100% came from a condition number above 1,300.
The measurement is described in Reference model, section Precision.

Angles and the sine table
-------------------------

Every phi and psi code k stands for the angle (2k+1) pi/512, so one table of
128 sine values serves all six angles. Entry m of the table is
round(1024 sin((2m+1) pi/512)), for m from 0 to 127. No entry lies on a
rounding tie, and the entries run from 6 to 1024. For a psi code k the cosine
is entry 127-k and the sine is entry k. For a phi code, bits 8:7 select the
quadrant and bits 6:0 the index m, and the quadrant turns the base pair (entry
127-m, entry m) by a multiple of pi/2 (``sincos_phi``).

Reconstruction
--------------

A rotation maps (a, b) with (cos, sin) to
(round(cos a - sin b, 10), round(sin a + cos b, 10)), each saturated to 12
bits. The products and the sum are exact, and only the result is rounded. A
vector starts as (1.0, 0, 0, 0) with zero imaginary parts (1.0 is 1024) and
takes six rotations in this order:

1. psi41 on the real parts of elements 0 and 3
2. psi31 on the real parts of elements 0 and 2
3. psi21 on the real parts of elements 0 and 1
4. phi11 on the real and imaginary parts of element 0
5. phi21 on the real and imaginary parts of element 1
6. phi31 on the real and imaginary parts of element 2

Element 3 keeps a zero imaginary part. In this order the second input of every
rotation is still zero when it is rotated, so each rotation reduces to
(round(cos a, 10), round(sin a, 10)) and needs two multipliers, not four.

Gram entries
------------

For users i and j of a tone, the inner product p = conj(v\ :sub:`i`) .
v\ :sub:`j` of the Q1.10 vectors is exact. It is narrowed to Q1.14 by
round(p, 6), and the weight product round(w\ :sub:`i` w\ :sub:`j`, 16) is an
unsigned Q8.8 value. The entry is round(narrow x weight product, 15) in Q8.7,
saturated to 16 bits. A diagonal entry uses the real part alone. With weights
up to just below 16.0, a diagonal entry reaches about 256 and saturates at
255.99, which is why the entry carries eight integer bits.

In a group of fewer than four users, each missing user is padded with a
diagonal of 1.0 (128) and zero off-diagonal entries. The Gram unit takes 40/L cycles a
tone whatever the group size.

Inversion
---------

The Q8.7 entries are shifted left by 4 into 20-bit Q8.11. The factorization
runs over the four pivots in order. For each pivot it forms the reciprocal,
multiplies the pivot row by it into Q7.12 factors, and updates the remaining
entries.

* A factor is round(entry x mantissa, 14 + e), saturated to 20 bits, where the
  pivot reciprocal is mantissa x 2\ :sup:`-15` x 2\ :sup:`-e`.
* A Schur update is round(entry x 2\ :sup:`12` - conj(factor) x row, 12),
  saturated to 20 bits. A diagonal update keeps the real part.
* The inverse of the unit upper factor has the entries -f(2,3), -f(1,2) and
  -f(0,1), each saturated to 20 bits, and the sums for (1,3), (0,2) and (0,3)
  (``inverse_factors``). Each sum is formed exactly and rounded once at bit 12
  into Q7.12.
* Diagonal element k of the inverse is the reciprocal of pivot k,
  round(mantissa, e - 7), plus one term for each later pivot l:
  round(min(round(abs(x(k,l))\ :sup:`2`, 8), 2\ :sup:`26` - 1) x
  mantissa\ :sub:`l`, 9 + e\ :sub:`l`). Each term and the total are limited to
  2\ :sup:`32` - 1, in units of 2\ :sup:`-22`.
* The SNR is the reciprocal of that total, taken to Q8.8 by round(r, n - 16)
  and saturated to 16 bits unsigned, where n is the bit length of the total.

Reciprocal
----------

Pivots and the inverse diagonal share one reciprocal. A pivot at or below zero
is first clamped to one LSB (2\ :sup:`-11`), so a singular group gives an SNR
near zero and never wraps. The value is normalized to a 16-bit mantissa m with
bit 15 set. When the value is longer than 16 bits, it is rounded at the
dropped bits, and a carry out shifts the mantissa right once more and adds one
to the length n. The pivot's exponent is then e = n - 12.

Bits 14:7 of m select one of 256 seeds. Seed i is
round(2\ :sup:`24` / (512 + 2i + 1)), the Q1.15 reciprocal of the middle of
its interval, from 32,704 down to 16,400. One Newton step follows:

1. c = round(2\ :sup:`31` - m x seed, 15), which is 2 - m x seed in Q1.15
2. r = round(seed x c, 15), saturated to 16 bits unsigned

Over every 16-bit mantissa, r lies within 1.02 LSB of 2\ :sup:`30` / m.

Reduction
---------

For each user, the mean is round(sum, 6) of the 64 per-tone SNRs, which rounds
halves up, and the minimum is the least of them. Both are unsigned Q8.8. Users
beyond the group size report zero.

Pipelines
=========

Both latencies are fixed. The precoder's credits and the firmware's grouping
loop are sized on them, so neither may grow. A multiply and round takes two
stages of the budget given under Timing budgets.

Reconstruction
--------------

The latency runs from a granted angle read issued in cycle T to the write of
its vector in cycle T+22, for every vector, against a limit of 24.

.. table:: Reconstruction stages

   ========  ===================================================================
   cycle     work
   ========  ===================================================================
   T         angle read granted and issued
   T+1       macro read, data into the wrapper's output register
   T+2       tone word into the vector's loop slot, psi41 folded into the table
             index
   T+3       sine table lookups, cos and sin registered in each multiplier, the
             operand 1.0
   T+4+3r    rotation r (0 to 5), stage A: partial products
   T+5+3r    stage B: sum, round and saturate, next angle folded
   T+6+3r    stage C: result merged into the element, next operand selected,
             table lookup for rotation r+1
   T+22      vector word written, with weight, tone and station
   ========  ===================================================================

Stage C of the last rotation (r = 5) falls in cycle T+21 and assembles the
vector word, so the write follows in cycle T+22. The loop holds three vectors,
one rotation issued each cycle, so a vector leaves every 6 cycles. A read goes
out only when no read was granted 3, 6, 9, 12 or 15 cycles before, which keeps
the loop slots apart. A refused read moves its vector to the next free slot
and leaves the latency of every vector at 22. With no read refused, a
station's last vector is written about 404 cycles after its 64th tone beat
transfers at ``fb_``, and of eight reports sent back to back the last vector is
written 3,119 cycles after the first report's last beat.

Gram
----

A tone needs 40 complex multiply-accumulates, ten entries of four elements.
The lanes work element by element. At L=4 the four lanes take elements 0 to 3
of one entry each cycle. At L=2 two lanes take two elements a cycle and the
entry sum accumulates over two cycles. At L=8 two groups of four lanes take
two entries a cycle. A tone therefore takes exactly 40/L cycles for L of 2, 4
or 8, and no other count from 2 to 8 fits the four elements of an entry. The entries are taken in the
order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), (0,0), (1,1), (2,2), (3,3), so
the Gram words complete one at a time in the order 1, 2, 3, 0.

Each lane forms conj(v\ :sub:`i`) . v\ :sub:`j` for one element exactly from
three real products. One scaler for each group of lanes that takes an entry
(the two lanes at L=2, four lanes otherwise) forms the weight product, narrows
the entry sum and scales it. At L=2 a tone takes 20 cycles.

.. table:: Gram stages

   ======  =====================================================================
   stage   work
   ======  =====================================================================
   G0      schedule from the tone's cycle count, operands and weights selected
           from the current tone register
   G1      partial products in every multiplier
   G2      lane products, weight product partial sum
   G3      real and imaginary parts of each lane's product, weight product rounded
   G4      pair sums of lanes
   G5      entry sum over the lanes (and the previous cycle at L=2), exact
   G6      narrowed to Q1.14, registered in the scale multipliers
   G7      scale partial products
   G8      sum and round at bit 15
   G9      saturation to 16 bits, padding of missing users, Gram word assembly
   G10     Gram word written at {tone, word}
   ======  =====================================================================

The reads of a tone go out in user order and land in a next-tone register,
which is copied to the current-tone register at the tone boundary. A tone's
reads may start once the copy of the tone before is certain within two cycles,
so at most two tones are open and a read refused by the reconstruction costs
no cycle. At L=8 a tone has one spare read slot, so more than one refused read
in a tone costs cycles. The next group is taken during the last tone of the
group before, and back-to-back groups run without a gap.

Inversion
---------

The latency runs from the read of a tone's first Gram word in cycle t = 0 to
its ``snr_valid`` in cycle t = 54, for every tone, against a limit of 60. The
unit reads Gram word k of a tone at t = k and takes its data at t = k + 2.

In the table, a'(i,j), a''(i,j) and a'''(i,j) are entry (i,j) after the Schur
updates from pivots 0, 1 and 2, f(i,j) is a factor, x(i,j) is an entry of the
inverse of the unit upper factor, and m\ :sub:`k` is the mantissa of the
reciprocal of pivot k. A pivot term is the reciprocal of a pivot taken into
the inverse diagonal. The units are the reciprocal units R0 and R1, the factor
units A, B and C, the dot units 0 to 5 and the term units 0 and 1. A dot unit
gives its result two cycles after issue, and a factor or term unit three.

.. table:: Inversion schedule

   ========  ========================================================================
   t         work
   ========  ========================================================================
   0 to 3    Gram words 0 to 3 read: the diagonal, then (0,1) and (0,2), (0,3) and
             (1,2), (1,3) and (2,3)
   2 to 5    words registered into the hold chains, which keep them to t = 19
   3         reciprocal of pivot 0, a(0,0), started on R0
   8         operands of f(0,1) selected, with m\ :sub:`0` taken from the next state
             of R0
   9         m\ :sub:`0` ready, f(0,1) on factor units A and B
   11 to 15  operands of the dot units selected, one cycle before each issue below
   12        f(0,2) on A and B, a'(1,1) on dot 0, a'(1,2) on dots 1 and 2, a'(1,3) on
             dots 3 and 4
   13        f(0,3) on A and B
   14        a'(1,1), which is pivot 1, from the result register of dot 0 into R0
   15        a'(2,2) on dot 1, a'(2,3) on dots 2 and 3
   16        a'(3,3) on dot 4, abs(x(0,1))\ :sup:`2` on dot 1
   20        m\ :sub:`1` ready, f(1,2) on A and B, real part of f(1,3) on factor unit
             C, abs(x(0,1))\ :sup:`2` x m\ :sub:`1` on term unit 0, pivot term 0 on
             term unit 1
   21        imaginary part of f(1,3) on C
   23        a''(2,2) on dot 0, a''(2,3) on dots 1 and 2, x(0,2) on dots 3 and 4,
             running sum of user 0
   24        a''(3,3) on dot 1, partial x(0,3) on dots 2 and 3, abs(x(1,2))\ :sup:`2`
             on dot 4
   25        a''(2,2), which is pivot 2, into R0
   26        abs(x(0,2))\ :sup:`2` on dot 2
   31        m\ :sub:`2` ready, f(2,3) on A and B, abs(x(0,2))\ :sup:`2` x
             m\ :sub:`2` on term unit 0
   34        a'''(3,3) on dot 0, real part of x(1,3) on dot 5, abs(x(1,2))\ :sup:`2`
             x m\ :sub:`2` on term unit 0, pivot term 1 on term unit 1, running sum
             of user 0
   35        imaginary part of x(1,3) on dot 0, x(0,3) on dots 4 and 5
   36        a'''(3,3), which is pivot 3, into R0, abs(x(2,3))\ :sup:`2` on dot 0
   37        abs(x(1,3))\ :sup:`2` on dot 5, running sum of user 1
   38        abs(x(0,3))\ :sup:`2` on dot 5
   41        pivot term 2 on term unit 1
   42        m\ :sub:`3` ready, abs(x(0,3))\ :sup:`2` x m\ :sub:`3` on term unit 0,
             pivot term 3 on term unit 1
   43        abs(x(2,3))\ :sup:`2` x m\ :sub:`3` on term unit 0,
             abs(x(1,3))\ :sup:`2` x m\ :sub:`3` on term unit 1
   45        last running sum of user 0, total of user 3 into R1
   46        last running sums of users 1 and 2, total of user 0 into R1
   47        total of user 1 into R1, total of user 2 into R0
   51 to 53  SNRs registered
   54        ``snr_valid``
   ========  ========================================================================

The SNRs of users 3, 0, 1 and 2 are registered in phases 1, 2, 3 and 3 of the
5-cycle period, and the reduction takes them only in the ``snr_valid`` cycle,
which is phase 4. The holds of users 1 and 2 are therefore read exactly one
cycle after they load, and their load enables make no difference to a result.

Each pivot step takes 11 cycles: 6 for the reciprocal, 3 for a factor and 2
for a Schur update. Because 11 is one more than a multiple of the 5-cycle
period, the four pivots fall on four different phases of R0, of factor units A
and B and of dot 0. The unit has 21 radix-4 Booth multipliers: twelve 20 by
20 in the dot units, three 20 by 17 in the factor units, two 27 by 17 in the
term units, and one 17 by 17 and one 17 by 8 in each reciprocal unit. They
give 105 multiply slots a tone, and the schedule uses 94 of them: the 90 real
multiplies of a tone (40 in the factorization, 16 for the inverse factors, 18
for the inverse diagonal and 16 in the eight reciprocals) and four pivot terms
formed in the term units. About eleven tones are in flight at once. A new
group is taken right after the last read of the group before, so a group
takes 320 cycles of reads.

Every dot, factor and term operation has its operands selected and registered
in the cycle before it issues, so that the Booth rows and the carry-save tree
start from a register. An operand that is new in that cycle is taken from the
input side of its hold or from the next state of the unit that forms it. The
reciprocal units select in the issue cycle from registered one-hot lines. The
imaginary part of x(1,3) is the one exception, because dot 0 forms it in cycle
37, when dot 5 needs it, so it bypasses the operand register of dot 5.

Throughput
==========

The Gram unit sets the group rate. A tone takes 40/L cycles, so a group takes
64 x 40/L cycles: 1,280 at L=2, 640 at L=4 and 320 at L=8. The inversion takes
320 cycles a group at one tone every 5 cycles. The inversion starts on a Gram
buffer only once it is full and frees it at its last read, so at L=8, where
both units take 5 cycles a tone, the Gram unit waits every second group. Every
second interval is then 340 cycles, a mean of 330.

The workload run of the testbench measures the interval between result headers
of back-to-back four-user evaluate commands (``group_cycles``) and reads L from
the capability register (``gram_lanes``). The locked goal is ``group_cycles``
x ``gram_lanes`` at most 2,600, so L=8 (330 x 8 = 2,640) would miss it. At L=2 the
workload run measures ``group_cycles`` 1280 and ``gram_lanes`` 2, a product of
2,560. The Gram unit testbench (``tests/unit/mug_gram_tb.sv``) passes at L of
2, 4 and 8 and measures 1,280, 640 and 320 cycles from one group's done to the
next.

Backpressure stops work only at a unit's input and never inside a
fixed-latency pipeline. Ingest and the reconstruction start no access that
their output cannot take, the Gram unit starts a group only on a free Gram
buffer, and the inversion starts a group only when the result queue has room
for its result.

The room is counted over the groups in the inversion, the results in the queue
and the group waiting at the handover, and is two. A group waits at the
handover with none of the others only while the inversion is idle, and then
only until phase 4 of the schedule. That is two cycles, because the inversion's
clock stops in phase 3 after a group's last result, or up to five after a
reset, when the other Gram buffer is still filling. Results leave the queue one
message, or three cycles, apart, so a second full Gram buffer never finds room
while the first waits.

Memories
========

.. table:: Macros

   ===================================  ===============  ====================  ==================  ===========================================
   instances                            macro            contents              address             priority
   ===================================  ===============  ====================  ==================  ===========================================
   ``u_angle_ram0``, ``u_angle_ram1``   fakeram_256x64   tone words, even and  {station,           ingest write, then reconstruction read
                                                         odd tones             tone[5:1]}
   ``u_vector_ram0``,                   fakeram_256x128  vector words, even    {station,           reconstruction write, then Gram read, then
   ``u_vector_ram1``                                     and odd tones         tone[5:1]}          readout read
   ``u_gram_ram0``, ``u_gram_ram1``     fakeram_256x64   one group's Gram      {tone[5:0],         Gram unit writes one, inversion reads the
                                                         words each            word[1:0]}          other
   ===================================  ===============  ====================  ==================  ===========================================

Each macro has one port and sits behind a wrapper (``mug_sram_256x64`` or
``mug_sram_256x128``). A read issued in cycle T gives data from the wrapper's
output register in cycle T+2. The output register sits next to the macro with
no logic in front of it, because the macro views are typical only. Splitting
the angle and vector buffers by tone parity spreads every unit's accesses over
both macros of a pair.

The reconstruction write wins its vector macro outright, because its latency is
fixed. The Gram read comes next and fetches a tone ahead, and the readout takes
what is left. The outcome of every meeting on a macro port is given in the
interface specification, section Conflicts.

Timing budgets
==============

Stage budget
------------

The slow corner is SS, 0.63 V, 100 C. A scan flop (SDFHx1, LVT) has about
80 ps of clock-to-output and 25 ps of setup there, at 20 to 40 ps of clock slew
and a few fF of load. With 30 ps of setup uncertainty and a 5% late derate on
the launch path, the logic between two registers gets
(1000 - 30 - 25) / 1.05 - 80, about 820 ps. A multiply and round fits in two
such stages, so each pipeline is cut at multiply boundaries.

Macro paths
-----------

The macro views give 218 ps of clock-to-output and 50 ps of setup and hold on
every input, at the typical corner only, so they carry a 10% derate. The read
path to the wrapper's register is 240 ps plus 25 ps of setup, which leaves
about 700 ps of slack.

The macros are clocked about 50 ps ahead of their registers. A scan flop's
clock-to-output at FF is 28 to 35 ps, so a macro input on the common clock
would miss its 50 ps hold (and the 10 ps hold uncertainty) by 25 to 32 ps on
every bit. With the early clock the margin is about 20 ps. The early clock
takes 50 ps from the paths into the macro, which keep about 750 ps of logic,
and gives 50 ps to the read path.

Register fanout
---------------

Every datapath register of the rotation, Gram and inversion pipelines drives at
most 24 loads, counted at every cell input it reaches through buffers and
inverters, scan inputs included. The reconstruction and the Gram unit
therefore build every product from small unsigned blocks (``mug_multiplier``),
6 by 6 in the rotator, 6 by 6 or 6 by 7 in the Gram lanes and 8 by 8 in the
scaler. A signed operand is made unsigned by inverting its sign bit, and the
offset correction is formed beside the blocks from its own copy of the
operands. Every block registers its own copy of its operand bits, so the
reconstruction's cos/sin pair and the tone vectors of the Gram unit reach each
block through a register of its own. The inversion's multipliers take their
operands from the registers loaded a cycle before issue (see Inversion).
Synthesis keeps the multiplier modules as separate hierarchy, so that the
copies are not merged.

The plan counted 13 loads for a copy of a 12-bit operand of an array
multiplier (12 partial-product gates and one scan input). The first placed
netlist (run 02) showed 32 to 54 loads a copy, because both polarities of the
scan flop's output are used and synthesis shares and buffers the
partial-product terms, so a copy served less than a whole multiplier. The
fanout script lists every register over the limit, control registers
included. Run 03 still counted 207 registers of the three pipelines over 24.
After every remaining register was copied once per group of loads, run 04
counted none over 24, the worst at 23 of 12,373.

Floorplan
=========

Outline
-------

The outline is a 4:3 rectangle sized for 53% starting utilization, counting
standard cells and macros over the core. The macros take
4 x 702.2 + 2 x 1,404.5 = 5,618 um\ :sup:`2` (16.72 by 42.0 um and 16.72 by
84.0 um). The core is a whole number of 0.27 um rows high and a multiple of
0.108 um wide, with a 2.16 um margin round it, and the die is 4:3 to within
one site. The outline was computed from the synthesized area at the RTL freeze,
counting every flop at the size of its scan twin. Since then the floorplan
script builds this outline as given, and a change in synthesis moves the
starting utilization instead, which the floorplan check holds to 53% within
0.5 points.

.. table:: Outline

   ========================================  ===================  ===================
   figure                                    plan, L=4            frozen RTL, L=2
   ========================================  ===================  ===================
   cells after synthesis                     50,000               117,235
   standard cells after scan replacement     8,300 um\ :sup:`2`   16,861.2 um\ :sup:`2`
   macros                                    5,618 um\ :sup:`2`   5,617.9 um\ :sup:`2`
   core                                      187.9 by 139.9 um    238.68 by 177.93 um
   die                                       192.2 by 144.2 um    243.00 by 182.25 um
   starting utilization                      53%                  52.93%
   ========================================  ===================  ===================

The RTL is frozen at commit fb84c64, whose synthesis (run 06, 15,269 scan
flops) gives the right-hand column. Its die of 243.00 by 182.25 um is the
outline for the locked limits. A later RTL change needs a reason from a
report, a review finding or a failing test, and is recorded in the runs table.
Synthesis that keeps every flop's RTL name (from commit 01396a6; runs 08 to
10) changes no RTL and gives 16,948.0 um\ :sup:`2` of standard cells after
scan replacement, 53.14% of the same core. The RTL changed once after the
freeze, at commit 8b36242, because the register fanout script found three
registers over 24 loads on the final netlists of runs 08 to 10: the dot
product's result select, the Gram unit's end-of-group flag and the
reciprocal's third select line each gained a copy. Its synthesis gives
16,913.1 um\ :sup:`2` after scan replacement, 53.05% of the core (run 11).
Positions below are given at this outline.

Macros
------

A macro's signal pins lie on M4 along one long side, the west side in its
unflipped orientation. Macros are never turned by 90 degrees, and each sits
flush with a core edge or at least 14 um from it, so that no short row loses
its taps. A 1.08 um halo keeps standard cells off every macro edge, and taps
stand at most 25 um apart in every row.

.. table:: Macro placement (x from the die's west edge)

   =============================  ======================================  ================  ===============
   macros                         position                                x (um)            orientation
   =============================  ======================================  ================  ===============
   ``u_angle_ram0``,              west edge, stacked in the south-west    2.2 to 18.9       MY, pins east
   ``u_angle_ram1``               corner of the core, ram0 below, eight
                                  rows (2.16 um) apart, 86.2 um tall
   ``u_vector_ram0``,             south edge, a 24 um channel centred     91.2 to 148.6     MY and R0, pins
   ``u_vector_ram1``              on the die between them                                   facing the
                                                                                            channel
   ``u_gram_ram0``,               south edge, flush with the east end     184.2 to 237.6    MY and R0, pins
   ``u_gram_ram1``                of the core, a 20 um channel between                      facing the
                                  them                                                      channel
   =============================  ======================================  ================  ===============

In each side-by-side pair the west macro (ram0) is mirrored (MY) so that its
pins face east into the channel, and the east macro (ram1) is unflipped (R0).
The angle buffers are not stacked flush, because the upper one's lowest pin
would then stand 0.048 um from the lower one's M4 obstruction, which breaks
the M4 spacing rule. The gap must also be a whole number of 48 nm M4 tracks,
or the upper macro's pins lie off the tracks and the router cannot reach
them. 2.16 um is the least gap that is whole rows and whole tracks.

Pins
----

.. table:: Pin sides

   ================================  ==================================================
   ports                             edge
   ================================  ==================================================
   ``fb_`` (parser)                  west, above the angle buffer stack
   ``cmd_``, ``res_`` (scheduler)    north
   ``vec_`` (precoder)               east, above the Gram buffers
   clocks and resets                 south, next to the south-west corner
   ``s_axil_`` and ``scan_``         south, between the angle stack and the vector pair
   ================================  ==================================================

On the south edge, the four clock and reset pins stand first from the west,
next to the angle stack, then the AXI4-Lite pins, then the scan pins ending 2
um short of the vector pair. That segment is about 70 um long and carries 143
pins, which need about 14 um at two M5 tracks apart. Pins are placed on M4 on
the west and east edges and on M5 on the north and south edges.

Placement regions
-----------------

Ingest sits in the north-west by the parser pins. The reconstruction lies
between the angle stack and the vector pair. The vector port logic fills the
vector channel, and the Gram lanes sit directly above the vector pair,
reaching east to the Gram channel. The inversion and the reduction take the
north-east above the Gram buffers, next to the scheduler pins. The readout runs
east to the precoder pins. The fab_clk domain sits in the south-west by its
pins and its clock.

Power grid
----------

The cells take M1 and M2 rails, with M5 and M6 straps at a 5.4 um pitch,
0.288 um M7 straps at a 10.8 um pitch, which take about 6% of M7's tracks,
and a dense M8 and M9 mesh of 1.6 um straps at an 8 um pitch whose M9 straps
are the block's supply pins.
Each macro's M4 supply pins are tied to M5 straps over it, which reach the
core grid's M6. Signals route on M1 to M7, and M8 and M9 carry power alone.

The static drop limit is 3% on each rail, 21 mV at the typical corner's 0.7 V,
measured from the M9 pins. The macros draw 4 x 5 mW + 2 x 8 mW = 36 mW for the
analysis, and the cells' power comes from the workload run's activity on the
final netlist. The block is one level, so the whole limit is its own. The
SoC's drop to the block's pins is outside it.

Clocks
======

Both clocks enter at the south-west corner, while most core_clk sinks lie in
the north-east two thirds. core_clk runs on a trunk of four BUFx16f repeaters
on M6 and M7, at double width and spacing, about 190 um along the south edge
and north to the centroid of its sinks, and one balanced tree grows from
there. Seven units (ingest, reconstruction, vector port, Gram, inversion,
reduction and control) each have a clock gate (``mug_clkgate``). The flow
clones each register gate, the unit gates and those of the power plan, once
for every leaf cluster of its registers, at most
16 registers within 20 um of half perimeter, as an ICGx2 with the unit's
enable and test enable, and gives each cluster of ungated registers a
BUFx4. The stage then drives every group of up to three leaf cells with a
BUFx8 of its own, a group of one included, and the tree is built over these
leaf drivers without the builder's own sink clustering. Every gated branch
then has the same depth and no padding is needed. The builder's clustering
had hung a leaf that fitted no group straight on the last tree buffer, a
level above the rest, and five such gate clones set the skew of run 13 and
run 14 (54.4 ps at SS, against 37.4 ps without them). Skew is still reported
for every gated branch.

Inside the units, the register groups of the power plan (P2) have gates of
their own on core_clk, and each SRAM wrapper gates its macro's clock with the
chip enable and its output register with the chip enable of the cycle before
(P1 and P3, see Power). The register unit with both sides of its crossings,
the wrappers' read flags and the reset synchronizers run on the ungated clock. So do the port registers
of ingest (the beat register and ``fb_ready``) and of control (the command
register), so that a transfer is taken while its unit's clock is stopped. No
gate enable then depends on an input port: a gate's enable is checked at the
gate's clock pin, which the tree reaches before the registers that the port
budgets count from, and a path from a port would lose the tree depth above
the gates. Each macro's gate stands beside its clock pin as an ICGx2, fed
from the tree net that places the macro about 50 ps ahead of the mean
register arrival (see Macro paths). fab_clk serves a
small domain by its pins and has its own short tree. Clock buffers are SLVT,
and SLVT stays under 32% of all cells.

Each domain is held to 80 ps of skew over its registers and 350 ps of insertion
delay from the corner pin at SS. Skew and insertion are taken at the mean of
the early and late arrivals, the tree's own delay without the 5% derates,
which is also where the port budgets start. At about 25 ps a tree level and
120 ps for the trunk at SS, 350 ps allows seven levels below the trunk,
including the gate clones.

Power
=====

The block is held to 80 mW on the testbench's workload run at TT, with the
six macros counted at their Liberty views plus the fixed allowance of 5 mW
for each 256x64 and 8 mW for each 256x128 macro (36 mW). Release 1.0.1
measured 87.97 mW in run 13. The workload runs 21,668 core_clk cycles.

Where the power goes
--------------------

The workload leaves most clock edges unused. Of the 15,352 flops, an average
of 7,185 are clocked in each cycle, but only 1,220 take a new value. The
macros are clocked in every cycle and accessed in few of them.

.. table:: Activity on the workload (RTL simulation)

   ==============  =====  ===========  ===========  ==========================
   unit            flops  clocked      new value    clock edges without change
   ==============  =====  ===========  ===========  ==========================
   Gram            3,059  82.9%        21.1%        1,890 a cycle
   control         1,687  99.0%        0.3%         1,667
   inversion       8,439  24.4%        5.8%         1,566
   macro wrappers  512    100%         0.6 to 6.8%  491
   registers       255    50 to 100%   0.9%         173
   reconstruction  959    14.5%        6.1%         81
   other           441                              102
   ==============  =====  ===========  ===========  ==========================

.. table:: Macro accesses on the workload

   ================  ==============  ================================
   macro             chip enable     clock edges without an access
   ================  ==============  ================================
   angle buffers     2.4%            97.6%
   vector buffers    9.5%            90.5%
   Gram buffers      16.5%           83.5%
   ================  ==============  ================================

A macro's view charges 1.345 pJ for every clock transition, whether its chip
enable is high or not, so the six macros take about 16 mW on a free-running
clock. A flop's clock pin takes about 1 fJ a cycle with its share of the leaf
wire, so the 5,970 unused edges a cycle cost about 6 mW. A leaf cell of the
tree (a gate clone or a free BUFx4) takes about 2 fJ a cycle whether its gate
is open or not, and the tree has 1,448 of them.

Power plan
----------

Each lever below removes clock edges that change nothing, so that every
register and macro takes the same value in every cycle after reset as before
and no port cycle changes. P1 alone is expected to reach the goal, so it is
built and measured first.

.. table:: Power levers

   ====  =========================================================  ==========
   id    lever                                                      expected
   ====  =========================================================  ==========
   P1    Each SRAM wrapper clocks its macro through a gate whose    14.6 mW
         enable is the macro's chip enable. The macro does nothing
         on an edge without chip enable, so no access changes.
   P2    Register groups that keep their value in most cycles of    1.7 mW
         their unit's clock get gates of their own (table below).
   P3    Each wrapper's output register is clocked only in the      0.5 mW
         cycle after a macro access, the only cycle in which the
         macro output can change.
   P4    The tree stage gives every leaf cell of the register tree  skew
         the same depth, so that no gated branch hangs a level
         shallow. The macro gates stay at their early taps.
   ====  =========================================================  ==========

The expected savings take the shares of the tables above, 1.345 pJ for each
clock transition of a macro, and about 1 fJ for each flop clock edge. Together
they come to about 16.8 mW, which would leave about 71 mW.

A gate of P1 to P3 is a ``mug_clkgate`` on core_clk, with ``scan_en`` on its
test enable, so every flop still shifts in scan mode. Its enable covers every
cycle in which its registers load (it may be wider), never opens where the
unit clock was closed, and is forced open by the synchronized reset. An
enable is formed from registers and never from an input port. The registers
keep their own load conditions and hold multiplexers, so they still load in
exactly the cycles in which they did before, and the cell area stays within
the starting utilization.

.. table:: Register groups with gates of their own (P2)

   ============================  =====  ===================================  =========
   registers                     flops  enable                               unused
                                                                             edges
   ============================  =====  ===================================  =========
   control, skid entries         516    entry written                        511
   control, result queue         256    entry written or shifted             253
   control, command queue        120    entry written or shifted             119
   control, result order         112    entry written or shifted             111
   Gram, next-tone registers     457    the user's read landing              364
   Gram, current-tone register   457    tone copied                          360
   ============================  =====  ===================================  =========

The register unit keeps both sides of its crossings on the ungated clocks,
and the result words keep the control unit's clock, because their enables
would read the result handshake and save under 0.2 mW.

The flow clones each new register gate once for every leaf cluster of its
registers, as it does for the unit gates. A macro gate is not cloned. It takes
the place of the macro's tap buffer beside the clock pin, as an ICGx2, on the
tree net that puts the macro about 50 ps ahead of its registers, and the tree
stage fails if a macro ends up less than 30 ps ahead. The chip enable
therefore has to reach the gate about 30 ps earlier than it reached the
macro, the delay of the gate.

Hold repair does not follow the skew. In run 14 the hold stage inserted 7,782
buffers, every one for an endpoint under its margin at FF, and 98% of them
stand on scan inputs, where a chain hop from one flop to its neighbour is
shorter than the hold requirement with its uncertainty and margin even with
no skew at all. P4 moved their count by 2% either way.

Not taken: the inversion's hold chains load in one cycle of five and could be
gated by phase (about 585 edges a cycle, 0.6 mW), and the Gram unit's scale
stages work on every other cycle at L=2. Both are further margin, not needed
for the goal. Threshold-voltage swaps save nothing worth having, because
leakage is under 1 mW.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain
(``mug_rst_sync``, not scanned). Every other register with a reset resets
synchronously to the synchronized reset, because the scan flops have no
asynchronous reset. The synchronizer stages, the status edge register, the
status hold register, the action bits and the macro output registers have no
reset.
The core synchronizer is placed at the centre of the core, because its output
holds the ready and valid outputs of three edges low in reset, and those gates
stand beside their pins.
The synchronized reset forces every clock gate of its domain open, so that the
reset reaches every register even when the unit is idle. At the reduction the
forced gate cannot be seen at the ports. Its clock also runs while any
of its valid bits is set, so a reset always clears them, and the sums, minima
and result word that an idle reduction keeps are overwritten by the next
group's tone 0 and by its finish before they are read. Each domain's
reset state is also synchronized into the other domain. What a reset of one
domain alone does at the ports is given in the interface specification,
section Resets.

The action port must not arm on a low request that is only an earlier request
still in the synchronizers. Taking E as the first core_clk edge in reset, and d
as a flop's clock-to-output plus setup time, the margins at 1.0 GHz and
500 MHz are these:

.. table:: Arming after a core reset

   =========================================================  ===============================
   event                                                      time after E
   =========================================================  ===============================
   the fab side's first synchronizer stage holds the reset    at most 2 ns + d
   the fab side sees the core in reset                        at most 4 ns + d
   the fab side drops a request raised before that            at most 6 ns + d
   every core sample of the request reads it low              from 9 ns + 2d
   the core arms (reset of 2 edges, release + 11 cycles)      12 ns at the earliest
   the core can first see a request raised after the reset    release + 15 cycles, 16 ns
   =========================================================  ===============================

The flag that the fab side reads is low for at least 9 core cycles, longer
than 2 fab cycles, so no reset is missed. The core samples for arming 3 ns less
2d after the last old request can reach it, and 3 core cycles before a new one
can. The status hold register, which has no reset, changes next at least 9 ns
after E, and a capture started by the toggle of the last refresh or of the
reset comes at most 6 ns and d after it.

Scan
====

Every flip-flop except those of the reset synchronizers is a scan flop. SDFH
has a QN output only, so the chains invert. There are 16 chains, stitched in
the flow: chains 0 to 14 on core_clk, balanced in length, and chain 15 on
fab_clk. No chain mixes clocks, and none ends on the first stage of a
synchronizer. The chains are ordered after placement. The core flops are cut
into 15 stripes of equal count from west to east, and each chain runs north up
its stripe and back south, so that it starts and ends near the scan pins. In
run 12 the core chains hold 1,012 or 1,013 flops and the fab_clk chain 160.
The stitch stage and the ECO stage check every chain end, following each
first stage's input through buffers and inverters. Either stops the flow on a
chain that ends on a first stage, and the ECO stage edits no chain.
``scan_en`` drives the test enable of every clock gate. Scan
shift runs at 100 MHz on both clocks, with 3.0 ns input and output budgets on
the scan ports. The scan ports stand in the RTL with their outputs tied low
until stitching.

Measurement
===========

``signoff`` judges the block against the locked limits. The project's own
scripts measure the rest: both latencies, from a simulation that times the
macro pins, register fanout, the SLVT share, starting utilization, skew and
insertion delay per domain and per gated branch from the corner pin, a scan
shift through every chain, a four-state reset simulation, and the floorplan
rules above. Figures in this specification that name a run are measured in
it. The others are derived from the plan and the cell and macro views, and
those that rest on the typical macro views are estimates. The run records
give the measured figures in full.

The README gives the figures of the current release and names its run. The
run records give the sign-off figures and every miss of each run.
