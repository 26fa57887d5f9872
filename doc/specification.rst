Sorted QR preprocessor
======================

The block prepares the per-tone inputs of a 4x4 MIMO detector for one
100 MHz carrier of a handset modem. It takes one 4x4 complex channel
estimate per resource block, orders its columns by norm, factors the
ordered matrix into Q and R with CORDIC Givens rotations and stores the
scaled factors in the engine that owns the block's tones. Eight engines
interpolate the factors for every tone and symbol, renormalize them and
apply Q^H to the received vector. A gather unit merges the eight result
streams into one 416-bit link to the detector.

The block is built in ASAP7 at 1.0 GHz as a top level, ``qrd``, that
holds eight placements of one hardened partition, ``qrd_engine``. Port
names, the register map and the outcome of colliding requests are given
in the interface description. This document gives the function, the
number formats, the pipeline, the floorplan and the clocking, and derives
the main sizes and margins.

Workload
--------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - tones per symbol
     - 3,276
     - 273 resource blocks of 12 tones
   * - symbols per slot
     - 14
     - 0.5 ms slot, 28,000 symbols/s
   * - vector rate
     - 91.73 M/s
     - 3,276 x 28,000
   * - anchors per slot
     - 273
     - one per resource block
   * - mean anchor interval
     - 1,831 cycles
     - 500 us / 273 at 1 GHz

Anchor k sits at the centre of resource block k. Engine e (0 to 7) holds
anchors 34e to 34e + 34 as local anchors 0 to 34, so neighbouring engines
share one anchor and the dispatcher writes it to both. Engine e owns tones
408e + 6 to 408e + 413. Engine 0 also owns tones 0 to 5 and engine 7 owns
tones 3,270 to 3,275, so these two engines own 414 tones and the others
408.

Number formats
--------------

All samples are two's complement integers. ``sat16(x)`` clamps x to
[-32768, 32767], ``sat18(x)`` to [-131072, 131071], and ``x >>> n`` is an
arithmetic shift right that rounds towards minus infinity. Complex
values are packed as 32 bits with the real part in the low half.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - channel estimate H, received vector y
     - 16-bit integers, any scale
   * - internal CORDIC words
     - 24-bit, eight times the input scale
   * - Q^H entries
     - 16-bit, 1.0 = 2^14
   * - R entries
     - 16-bit mantissa with a shared exponent e: value = mantissa x 2^e / 8
   * - interpolation weight
     - 17-bit unsigned, 1.0 = 2^16
   * - column norm d, 1/sqrt(d) s, sqrt(d) r
     - 17-bit unsigned, 1.0 = 2^14
   * - Q^H y before renormalization
     - 18-bit, scale of y

Anchor unit
-----------

The anchor unit takes the two beats of an anchor, computes its factors
and hands seven 128-bit words to the engines that hold it. The steps
below define the result bit for bit.

Column order
~~~~~~~~~~~~

For anchor k with k mod 4 = 0 the unit computes the column norms
n_c = sum over rows of re^2 + im^2 (34 bits, exact) and sorts the columns
by ascending norm, with the lower column index first on equal norms. The
result perm[0..3] (perm[i] is the original column placed at position i)
is kept in the order register and used by anchors k to k + 3. The order
register resets to the identity. Anchors 4g to 4g + 3 therefore share one
order, and anchor 272 forms a group of its own.

Factorization
~~~~~~~~~~~~~

The unit forms the 4x8 complex matrix M = [A | I] with
A[r][i] = H[r][perm[i]] x 8 and I = 2^17 on its diagonal. It then applies
the following sequence of CORDIC operations, in which every operation
reads the current values of its operands:

.. code-block:: text

   for j in 0..3
       for i in j..3                      phase step of row i
           vectoring on M[i][j] (re, im); M[i][j] = (x, 0)
           rotate M[i][k] (re, im) for k = j+1..7
       for i in j+1..3                    Givens step of rows j and i
           vectoring on (M[j][j].re, M[i][j].re); M[j][j] = (x, 0), M[i][j] = 0
           rotate (M[j][k].re, M[i][k].re) and (M[j][k].im, M[i][k].im) for k = j+1..7

After the sequence, M[0..3][0..3] holds R, upper triangular with a real
non-negative diagonal, and M[0..3][4..7] holds Q^H, both at eight times
the input scale (Q^H at 2^17 = 1.0).

A CORDIC operation has 16 iterations on 24-bit words:

.. code-block:: text

   vectoring (x, y):
       flip = x < 0;  if flip: x, y = -x, -y
       for i in 0..15: d[i] = y >= 0
                       if d[i]: x, y = x + (y >>> i), y - (x >>> i)
                       else:    x, y = x - (y >>> i), y + (x >>> i)
   rotation (x, y) with the flip and d[] of a vectoring:
       the same pre-rotation and iterations, with the given flip and d[]
   gain: every output of either kind is (v x 39797 + 2^15) >>> 16

The vectoring output y is discarded and replaced by 0. 39797 is the CORDIC
gain 0.60725 at 16 fractional bits. The magnitude bound of the sequence is
about 2^20.5, so 24 bits do not overflow.

The unit has one CORDIC pipeline with one iteration a stage, because two
dependent 24-bit additions take about 1,050 ps at SS. A rotation follows
its vectoring one cycle behind and takes the direction bits as they pass
each stage. A scoreboard holds back an operation whose operands are still
in the pipeline. Between accepted anchors, at the full est rate, an anchor
that uses its group's order takes 257 cycles, one that computes the order
(anchor k with k mod 4 = 0) 293, and a shared anchor 5 more (262 and
298), 266.2 on average over a slot. The mean interval is 1,831, and one
more anchor is buffered at the input. Because
rotations keep every column norm, the matrix registers hold A in 21 bits
and Q^H in 19, and the exponent never exceeds 5.

Power scaling and packing
~~~~~~~~~~~~~~~~~~~~~~~~~

R is scaled by a power of two. With mx the largest magnitude among its 16
real values (4 diagonal, 6 complex off-diagonal), the exponent is
e = max(0, bitlength(mx) - 15), and each value becomes
sat16((v + h) >>> e), with h = 2^(e-1) for e > 0 and h = 0 otherwise.
Q^H entries become sat16((v + 4) >>> 3).

.. list-table:: Anchor words
   :header-rows: 1

   * - Word
     - Contents (bit 0 first)
   * - 0 to 3
     - row c of Q^H: Q^H[c][0] to Q^H[c][3], 32 bits each
   * - 4
     - R00, R11, R22, R33 (16 bits each), R01, R02 (32 bits each)
   * - 5
     - R03, R12, R13, R23 (32 bits each)
   * - 6
     - order in bits 7:0 (perm[i] in bits 2i+1:2i), exponent in bits 15:8, zero above

Word a of local anchor n is stored at address 7n + a, so the 35 anchors of
an engine fill addresses 0 to 244 of a bank. The dispatcher sends the
words of an anchor one a cycle on the shared anchor bus. A shared anchor
34q (q = 1 to 7) goes word by word first to engine q - 1 as its local
anchor 34, then to engine q as its local anchor 0, with the start mark on
word 0.

Vector router
-------------

The router maps each received vector to its engine, local anchor index
and weight from its tone t alone:

.. list-table::
   :header-rows: 1

   * - Tones
     - Engine
     - Local index
     - Weight
   * - 0 to 5
     - 0
     - 0
     - 0
   * - 6 to 3,269
     - e = (t - 6) div 408
     - k - 34e, k = (t - 6) div 12
     - W[(t - 6) mod 12]
   * - 3,270 to 3,275
     - 7
     - 34
     - 0
   * - 3,276 and above
     - none, dropped and counted
     -
     -

W[j] = round((2j + 1) / 24 x 2^16), which is 2731, 8192, 13653, 19115,
24576, 30037, 35499, 40960, 46421, 51883, 57344 and 62805 for j = 0 to 11.
A weight of 0 means that the tone uses its local anchor alone.

Engine
------

For each vector the engine reads words of its local anchor a = index and
of b = index + 1 from the bank of the vector's slot, then computes the
following. Only the arithmetic is fixed here; the engine may order the
operations as its schedule needs.

Anchor choice
   With weight 0, b is not read and b = a. Otherwise, if the order fields
   of a and b differ, the tone uses the nearer anchor alone: a when the
   weight is below 32768, else b, and both operands are taken from it.
   Otherwise both are used with the weight w.

Exponent alignment
   e = max(e_a, e_b). Each R value of a becomes v >>> (e - e_a), each of b
   v >>> (e - e_b). Q^H values are not shifted.

Interpolation
   Each of the 48 values (32 of Q^H, 16 of R) becomes
   v = a + ((w x (b - a) + 2^15) >>> 16). The result lies between a and b.

Column norms
   d_c = clamp((sum over k of q_ck.re^2 + q_ck.im^2 + 2^13) >>> 14, 1,
   131071) for each row c of the interpolated Q^H.

Q^H y
   z_c.re = sat18((sum over k of q_ck.re y_k.re - q_ck.im y_k.im + 2^13) >>> 14),
   z_c.im = sat18((sum over k of q_ck.re y_k.im + q_ck.im y_k.re + 2^13) >>> 14).

Reciprocal square root
   For each d_c: choose n (0 to 8) so that m = d << 2n lies in
   [2^15, 2^17). y0 = T[m >> 11] with T[i] = round(2^15 / sqrt((i + 0.5) /
   32)) for i = 16 to 63. Then one Newton step:
   t = (y0 y0 + 2^14) >> 15, u = (m t + 2^15) >> 16, v = 98304 - u,
   y1 = (y0 v + 2^15) >>> 16. s_c is (y1 + 2) >> 2 for n = 0,
   (y1 + 1) >> 1 for n = 1 and y1 << (n - 2) otherwise, clamped to
   [0, 131071]. r_c = clamp((d_c s_c + 2^13) >> 14, 0, 131071).

Renormalization
   Each R value in row c (R_cc and R_ck for k > c, real and imaginary
   parts) becomes sat16((v r_c + 2^13) >>> 14). Each part of z_c becomes
   sat16((v s_c + 2^13) >>> 14).

.. list-table:: Result word (416 bits, bit 0 first)
   :header-rows: 1

   * - Bits
     - Field
   * - 255:0
     - R00, R11, R22, R33, R01.re, R01.im, R02.re, R02.im, R03.re, R03.im,
       R12.re, R12.im, R13.re, R13.im, R23.re, R23.im, 16 bits each
   * - 383:256
     - z_0 to z_3, 32 bits each
   * - 391:384
     - order of the anchor used (of a when both are used)
   * - 403:392
     - tone
   * - 407:404
     - symbol
   * - 415:408
     - exponent e

Lanes and schedule
~~~~~~~~~~~~~~~~~~

A lane is one pipelined 18 x 18 signed multiply-accumulate with a 40-bit
accumulator, an addend and a rounding shift, so each equation above is one
lane job of one to eight products. The interpolation needs 48 products,
the norms 32, Q^H y 64 and the renormalization 24, which is 168 lane
products a vector. The reciprocal square root has its own table and
multiplier and runs while the lanes compute Q^H y.

The number of lanes is the engine parameter ``LANES`` (3 to 6). It is set
after the first synthesis, among the counts whose measured cycles per
vector leave at least 10% throughput margin at the 414-tone engines, to
the one that brings the engine nearest 26,000 cells. The margin needs
11.59 M/s x 1.1 = 12.75 M vectors/s, so at most 78 cycles a vector.

Banks by slot
~~~~~~~~~~~~~

Each engine has two banks, each one 256x128 SRAM with its BIST collar.
A bank is empty, filling or readable, and carries the 4-bit slot number
of its anchors.

- The first word of a slot's anchors for an engine is marked as a start.
  It takes a free bank and tags it with the slot. A bank is free when it
  is empty, when it is still filling (its slot was cut short and can
  never complete, because anchors arrive in order), or when it is
  readable, the newest slot seen by the engine has become newer than its
  slot since it was written, and no vector of its slot is queued or in
  the lanes. Where both banks are free, the empty or filling one is taken
  first, then bank 0.
- A start word of a slot that a bank already carries, filling or
  readable, takes that bank instead, once no vector of the slot is queued
  or in the lanes. The new anchors replace the old ones, and two banks
  never carry the same slot.
- A bank becomes readable when all 245 words of its slot have been
  written.
- A vector reads only the readable bank whose tag equals its slot.
- Slot a is newer than slot b when (a - b) mod 16 lies in 1 to 7.

A start word that finds no free bank waits, and so do the anchors behind
it. The vectors are not held up by this, because the anchor and vector
buses are separate.

Slot tracking at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top counts a slot as whole while its anchors have been accepted in
order from anchor 0, without a gap, a change of slot number, a core reset
or a BIST run in between. An anchor that does not continue a whole slot
(after a reset or BIST run in mid-slot, say) is accepted and discarded,
and so are the later anchors of its slot, which never reach an engine. A
whole slot is arriving from the acceptance of its anchor 0 until its last
word has been accepted by engine 7, and complete from then on, until its
anchor 0 is accepted again or it becomes older than the newest slot. A
gap cuts an arriving slot short, and it is no longer arriving. A slot is announced
while beat 0 of its anchor 0 is presented on est, whether est_ready is
high or not, and while that beat, once accepted, waits for its beat 1.

A slot number may be sent again from anchor 0, after a cut or after its
earlier copy completed. The new copy is arriving as any other, and its
anchors replace the old ones in every engine. The earlier copy is no
longer complete once the new anchor 0 is accepted, also when its last
word reaches engine 7 only after that. When the new copy is cut short,
the slot is neither arriving nor complete, so its held and later vectors
are dropped and counted as for any cut slot.

A received vector of slot v is taken at the rx port, mapped, and then
decided on, two or more cycles later, by the state at that point:

- dropped and counted when its tone is above 3,275 or v is older than the
  newest slot, because vectors arrive in slot order;
- otherwise held in the router, with rx_ready low, while v is announced
  or arriving;
- otherwise forwarded to its engine when v is one of the two newest
  complete slots;
- otherwise dropped and counted, which is the case after a core reset or
  BIST run in mid-slot and for a slot whose anchors never arrived.

A slot's first vector may thus come as soon as beat 0 of its anchor 0 is
presented, and it waits in the router until the slot is complete. A
vector of a slot sent again waits for the new copy and reads its anchors.

The newest slot that the engines see moves in two ways. Every vector
taken, dropped or not, that is not older than the newest slot makes its
slot the newest, so a held vector frees the banks of older slots. And
the acceptance of anchor 0 of slot n makes slot n - 1 the newest, when it
is newer. Two banks cannot hold a third slot, so the vectors of slot
n - 2 end there and its banks are freed once its queued vectors are done.
The estimator can therefore run one slot ahead of the vectors, and any
number of slots can have anchors and no vectors. The router moves the
newest slot only with its bus to the engines empty, so that every vector
forwarded before the move is queued in its engine and keeps its bank.

Gather
------

Each merge node is a one-entry register, round-robin between its inputs.
Its ready to an input is its registered empty state combined with a grant
that follows from the inputs' valids in the same cycle, and it drives the
engine's result register enable directly. A result therefore moves in the
cycle it is offered, and a node moves one result every two cycles.

.. list-table::
   :header-rows: 1

   * - Node
     - Inputs
     - Place
   * - P34
     - e3, e4
     - channel ch34
   * - P12
     - e1, e2
     - channel ch12
   * - P67
     - e6, e7
     - strip
   * - P5
     - e5, P67
     - strip
   * - final
     - P34, P12, e0, P5, into the det register
     - corner

The final stage registers its grant before the transfer, because the
valids come from both ends of the L and the grant selects all 416 data
bits. A sender holds its valid and data until its ready, so the registered
grant still names a waiting input. The final stage moves one result every
two cycles, against one needed every 5.4 cycles.

From the cycle in which an engine's result register is valid, the result
reaches det_valid four cycles later for e6 and e7 (P67, P5, the grant and
the det register), three for e1 to e5 and two for e0 when nothing contends,
within the limit of 4.

Memory BIST
-----------

The BIST controller runs March C- (w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0) with a solid and a checkerboard background, 2 x 10 x 256 =
5,120 operations, broadcast once a cycle to all 16 collars. A background
bit is value XOR (checkerboard AND (bit index XOR address) bit 0). The
command bus is registered once per arm of the L and again inside each
engine. Each collar compares its own SRAM's read data in the access cycle
and keeps a sticky fail flag. It takes the data after the scan bypass, so
that in scan capture it compares the bypassed write data and its flag
never captures the SRAM's unknown output. The controller registers the 16 flags once
on their way from the L and reads them at the end of the 16-cycle drain. A
run takes about 5,150 cycles.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0 ns in func and bist and at 10 ns in shift. ``reg_clk``
runs at 5.0 ns and is asynchronous to clk.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - Case analysis
   * - func
     - 1.0 ns
     - scan_mode 0, scan_en 0, BIST enable 0
   * - bist
     - 1.0 ns
     - scan_mode 0, scan_en 0, BIST enable free
   * - shift
     - 10 ns
     - scan_mode 1, scan_en free

The BIST enable (the controller's busy register, its two arm copies and
each engine's bist_en) rises when a run starts and falls when it ends,
both at the full clock rate. It is therefore free in bist, which times
the enable's broadcast to the engines and the paths of a starting run,
and held only in func, where no run is busy. The case values sit on the
registers' output pins at the polarity of each pin.

scan_en is left free in the scan mode so that one mode times both shift
and capture. With scan_en held at 1, the path from the SRAM write data
through the scan bypass into the read register would be timed in no mode.

Each reset input is asynchronous, passes a two-stage synchronizer in its
own domain and is then used as a synchronous reset, because the kit's scan
flops have no asynchronous reset. The engines get a registered copy of the
core reset. scan_mode holds the internal resets inactive. Neither reset
touches the SRAM contents.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

reg_req, reg_write, reg_addr and reg_wdata are captured in reg_clk flops
that reg_rst_n clears and that load only when a request is accepted. The
request crosses to clk as a level through a two-stage synchronizer, the
captured address and data cross as qualified data, and the acknowledge
returns as a level through a two-stage synchronizer. Both levels rest at
0, and the reg_clk side starts a request only when the returned
acknowledge is 0.

The request synchronizer has no reset, so the clk side knows in the
first cycle of its reset whether a request was in flight. Such a request
is marked stale and, once the core is up, acknowledged without effect
and with read data 0, so a core reset never repeats an access. A request
that reaches the clk side later, because the reg_clk side accepted it
before it saw the reset, is executed once the core is up. The clk side
stays shut for 32 cycles after its reset, longer than the three reg_clk
periods that the reg_clk side needs to finish sampling an acknowledge
that the reset cut short, as long as reg_clk runs at 10 ns or faster. The
core's state after that hold-off is synchronized into reg_clk, and the
reg_clk side accepts a request only while it sees the core up, so that
reg_ack stays low while the core is in reset.

Scan
----

Chains stay inside their partition with at most 900 flops each and are
stitched by location. An engine has 5,916 flops at 6 lanes, so it takes
8 chains of 739 or 740. The top holds about 5,900 flops on clk (3,390 in
the anchor unit and 2,091 in the gather), more than the 5,400 that the
planned six chains can take, so the first synthesis fixes 7 chains on clk
and 1 on reg_clk. The top therefore has 72 scan inputs and outputs:
scan_in[6:0] are the top's clk chains, scan_in[7] its reg_clk chain and
scan_in[8e + 8 + i] chain i of engine e. SRAM read data is replaced in scan_mode by the
bank's write data ahead of the read register. Clock gates are kit ICGs
behind the clock_gate wrapper with scan_en on the test enable.

The kit's scan flop has only an inverted output, and the stitch joins QN
to the next SI, so every stage inverts. A chain of odd length therefore
delivers its pattern inverted at scan_out, which the tester derives from
the chain map's lengths.

Floorplan
---------

.. code-block:: text

   +--------+
   | e4  MX |
   +--ch34--+  node P34
   | e3  R0 |
   +--ch23--+
   | e2  MX |
   +--ch12--+  node P12            notch (detector)
   | e1  R0 |
   +--ch01--+
   | e0  MX |
   +--gap---+-------------------------------------------+
   |        g strip: node P67, node P5, buses            |
   | corner a-----------+c+-----------+c+-----------+
   |        p  e5  R0   |h|  e6  R0   |h|  e7  R0   |
   +--------+-----------+-+-----------+-+-----------+

The long arm is the west column, because the top's only routing layer
over an engine is M7, which is vertical. The engine's pins sit on its
north edge. Mirrored about x, the west engines e0, e2 and e4 face
downward, so e1 and e2 share channel ch12 and e3 and e4 share ch34. The
corner holds the anchor unit, router, BIST controller, register port and
the final gather stage, with the det register at its northeast corner.
The det pins sit in the two gaps that open onto the notch's inner corner
and along the strip's north edge next to it.

.. list-table:: First estimate
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - engine
     - 150 x 94 um
     - 4,500 um2 of cells and 2,809 um2 of SRAM at 52%
   * - channels and gaps
     - 12 um
     -
   * - strip
     - 35 um
     -
   * - corner
     - 150 x 129 um
     -
   * - column height
     - 659 um
     - 129 + 12 + 5 x 94 + 4 x 12
   * - short arm length
     - 636 um
     - 150 + 12 + 3 x 150 + 2 x 12
   * - notch
     - 486 x 530 um
     - a hard placement and routing blockage with no grid

Inside the engine the two SRAMs (16.7 x 84 um) stand flush with the south
corners, the west one mirrored, so that both pin edges face the lanes
between them. The collar muxes and the read register sit beside the pins.

Clock structure
---------------

The top's clock is a planned trunk, not a tree built over the whole L.
The engines carry their own trees (about 201 ps at SS and 115 ps at FF
from the engine's clk pin to its registers), so each engine pin must be
reached earlier than the top's registers by that insertion delay. The
trunk follows the engines' clock pins, which sit near the middle of the
pin edge of every engine (x = 67.0 um in the engine), so the column's
pins lie on one vertical line and the arm's pins on one horizontal line
just below the strip.

.. code-block:: text

   C3 (ch34) ---- e3, e4
    |  M7
   C2 (ch12) ---- e1, e2
    |  M7
   C1 (gap)  ---- e0
    |
   root (corner, north edge) -- A1 ---- A2 ---- A3   M6, strip
    |                           e5      e6      e7
   delay chain -- register tree (corner, strip, channels)

- The clk pin is fixed on the corner's west edge, 3 um below the strip's
  north edge, and feeds one root buffer (BUFx16f) on the corner's north
  edge below e0's pin.
- The column trunk runs up on M7 over the engines at x = 67 um, with a
  station (BUFx12f) in the gap, in ch12 and in ch34, 212 um apart. These
  are the channels where the engines' pins face each other, so every
  station serves one or two engines.
- The arm trunk runs east on M6 in the strip, 6 um above the arm's pins,
  with a station above the pin of e5, e6 and e7, 148 um apart (the
  engine's 136 um and a channel).
- Each engine pin is driven by a branch buffer (BUFx8) within 5 um of it.
  Delay buffers (BUFx4) at the engine pin bring the engine to the aim.
- The top's registers and clock gates hang on a tree that the tree
  builder makes behind a chain of delay buffers at the root, as it
  would for a flat block, registers of the merge nodes in the channels
  and the strip included. The chain holds the engines' insertion delay
  in the part of the tree that all of the top's registers share, where
  it costs no skew between them.

The tree is built first, with the engines' pins off the net, and the
trunk is added after it, so the tree builder never sees the trunk. The
trunk's cells are kept from repair (dont-touch).

The trunk and the branches keep the plain wire width at twice the
spacing. The kit's wide wire (0.160 um, the only legal width between the
plain 0.032 um and 0.288 um) would have made the trunk's delay mostly that
of its cells, so that it follows them from SS to FF as the engines' own
trees do, but global routing found no room for it on M7 over the column
and led it round on M4 and M5 at three times the length. Both routers
keep the trunk to M6 and M7 and route it before the signal nets. A clock
wire on another layer than the one the balance read changes its arrival
by tens of picoseconds, since M4 has 1.7 times the resistance of M6.

The aim for an engine is the mean clock arrival at the top's registers.
A late engine gains setup on the long buses into it and hold on the
short result paths out of it, and an early one gains setup on its ready
bits back to the corner, so the aim sits between them. An engine's
register arrival is the arrival at its clk pin plus its view's insertion
delay, and it must lie within 15 ps of the aim at SS and at FF. The
top's register skew must be at most 40 ps at both corners. The balance
adds delay buffers at early engines and lengthens the root chain while
any engine is late, on the placement estimate and on the mean of the SS
and FF offsets, since a far engine's share of trunk wire makes it later
at FF than at SS. The global route's estimate read the strip's trunk
about 100 ps slower than the router laid it, so it is only reported
there. On the routed and extracted layout each engine outside the window
gets the count of delay buffers that brings the worse of its corners
nearest the aim. These figures are read on the final layout with the
same extraction as sign-off's.

Repeater stations
-----------------

The long buses of the top run beside the clock trunk and get their
repeaters in the same channels. A station is a row of buffers (BUFx8,
LVT), one per bit, spread across the channel or the strip so that each
bit keeps a straight track. The stations are placed by script before timing repair,
which then only sizes them and repairs what the plan leaves. Bits that
run back to the corner (ready, BIST flags) get stations at the same
places.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Path
     - Length
     - Stations
   * - anchor bus (anc_start, anc_slot, anc_addr, anc_data)
     - 141
     - corner to e4 and to e7
     - 440 um up, 445 um east
     - every column channel; above e5, e6, e7
   * - vector bus (vec_*)
     - 176
     - corner to e4 and to e7
     - 440 um up, 445 um east
     - every column channel; above e5, e6, e7
   * - BIST command (bist_*) and the engines' reset copy
     - 15
     - corner to e4 and to e7
     - 440 um up, 445 um east
     - none yet, left to repair, which buffers them as before
   * - P34 to the final stage
     - 417
     - ch34 to the inner corner
     - 440 um
     - ch23, ch12, ch01, gap
   * - P12 to the final stage
     - 417
     - ch12 to the inner corner
     - 230 um
     - ch01, gap
   * - P67 to P5, P5 to the final stage
     - 417 each
     - along the strip
     - 150 um, 200 um
     - one above e5 on P5's output

The node registers (SDFHx1) cannot drive the 106 um to their first
station, and repair puts a buffer behind them. The strip is 35 um high
and has 546 M6 tracks, fewer than the 734 bits at its west end, so its
buses run on M4 and M6.

The spacing follows from repair's wire estimate, which takes signal
wires as the mean of M4 to M7: about 3.4 kohm and 36 fF for 212 um, where
M7 alone has 2.7 kohm and 31 fF. With stations only in the gap, ch12 and
ch34, repair put a buffer into nearly every channel between them, so the
stations stand in every column channel, 106 um apart, and each bit keeps
its lane through them. A BUFx8 there keeps the far-end slew well under
the repair's aim of 288 ps (a BUFx4 over twice the distance reached
153 ps in a static timing run on an ideal distributed wire), and timing
repair added about 3,200 buffers behind BUFx4 stations against 80 behind
BUFx8 ones. The bits from the corner to e4 and e7 have little to spare
inside the 600 ps that the engine's budget leaves outside it, so these
paths are judged in flat timing at the implementation margin. Repair's
length limit is set to 230 um, above the station spacing. The stations
are dont-touch: freed for sizing, repair made most of them BUFx2 and
BUFx3 and put in as many buffers as before.

The goal is at most 45,000 cells in the placed top, taps included and
spares aside. It follows from the cells that the layout must add:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - synthesized logic
     - 22,326
   * - taps
     - 5,577
   * - stations
     - about 5,600
   * - clock tree and trunk
     - about 400
   * - timing, slew and hold repair
     - at most 11,000

The layout's record counts the top's inserted cells by these classes
before and after the plan.

Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
layout's dont-use list bars from every other repair (the kit's *xp* cells
are weak drivers). One of them gives the delay of two or three BUFx2 in
less area, so an input that needs 60 ps of hold takes one cell where it
took two or three. With them the top's hold buffers fell from 3,264 to
1,967 and its placed cells from 45,532 to 44,065, at the same hold slack
(release runs 19d and 19e). The engine keeps the plain buffers: its
hold repair adds few cells.

Spare cells
-----------

Both levels carry spare cells, so that the chip can take a late fix in
metal alone once the base layers are fixed. A cluster holds one NAND2x1,
NOR2x1, AOI21x1, OAI21x1, XOR2x1, INVx2, BUFx12f and SDFHx1, all RVT,
with one TIELOx1 that ties every input of the cluster low, the flop's
clock included. Outputs are left open. The clusters make up about 1% of
each level's placed cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells, ties included
     - Where
   * - qrd_engine
     - 36
     - 324
     - a 6 x 6 grid over the standard-cell area; a point on an SRAM or
       its halo moves to the nearest free row
   * - qrd
     - 55
     - 495
     - 15 in the corner, 15 in the strip, 5 in each of the five column
       channels

The spares are placed after global placement, legalized and then fixed,
and every spare but the flop is kept from repair (dont-touch). The flop is
left free, because the tree builder stops on a dont-touch flop. Its clock
is tied and its output open, so it is no timing endpoint, no sink of the
tree and unobservable to equivalence. A free spare flop is in no scan
chain (release 1.2 puts the flop of corner_14 into chain 5). A
generated list of every spare (level, instance, cell, location) goes
into the hand-off, and cell counts give the spares apart.

Timing rules
------------

Logic between flops is at most about 650 ps at SS before the clock tree,
since uncertainty, 5% OCV, scan flops and the clock gates take the rest.
Multipliers take two stages plus the accumulate. SRAM read data passes the
bank select and the scan bypass and is registered in the access cycle,
with nothing else on that path. The SRAM view is typical only, so its
paths carry a 10% derate and their figures are estimates. Engine port
budgets give 60% of the period to the outside in both directions.

Implementation margins
~~~~~~~~~~~~~~~~~~~~~~

The specification's limits are zero setup and hold slack and the
library's slew and capacitance limits (320 ps at SS). The flow aims
tighter, so that a small change of the layout or of the extraction does
not reopen a closed level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's aim
     - At sign-off
     - Reason
   * - setup, func and bist at SS
     - +20 ps
     - at least +20 ps
     - 2% of the period; the record check takes a figure within 2% of
       the recorded one as unchanged, so a setup slack that can drift
       by that much unseen stays met
   * - hold, every mode at FF
     - +5 ps at the top, +10 ps in the engine
     - at least +5 ps, at both levels and in flat timing
     - hold inside a hardened block reads 4 to 6 ps worse in flat timing
       than alone, so the engine keeps the larger margin
   * - slew and capacitance
     - 90% of the library limit (288 ps at SS)
     - no slew pin above 300 ps
     - the flow's and sign-off's timing of a long wire differ by about
       12 ps of slew, and by up to 31 ps on a wire over an engine
       (292.7 ps against 323.5 ps in run 19c); the flow repairs every pin
       over 288 ps on its extraction, so sign-off reads at most about
       300 ps

Capacitance is held to the library's limits at sign-off, and hold at SS
to zero, as the specification's limits say. These are the project's
margins and apply at both levels and in flat timing. The limits files are
unchanged by them. A miss of a margin does not fail the specification,
and is recorded with its cause.

Power and layers
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - IR-drop share
   * - qrd_engine
     - M2 to M6
     - M1 and M2 rails, M5 and M6 mesh, M7 straps as supply pins
     - 0.5%
   * - qrd
     - M2 to M7, only M7 over engines
     - M8 and M9 mesh over the L, bumps as sources
     - 1.5%

The drops add, so the two shares sum to the 2% limit. Each SRAM is taken
at 3 mW.
