Interface
=========

The block has five interfaces on one core clock, ``clk``, and a register
port on its own clock, ``reg_clk``. Every data interface is valid/ready:
a transfer happens on a rising clk edge at which both are high. An output
valid, once high, stays high with its data unchanged until the transfer.
The function behind the ports is given in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - clk
     - in
     - 1
     - west
     - core clock, 1.0 ns (10 ns in scan shift)
   * - rst_n
     - in
     - 1
     - west
     - core reset, asynchronous, active low
   * - est_valid
     - in
     - 1
     - west
     - channel estimate beat valid
   * - est_data
     - in
     - 256
     - west
     - one beat of H, see below
   * - est_last
     - in
     - 1
     - west
     - second beat of an anchor
   * - est_rb
     - in
     - 9
     - west
     - anchor (resource block) index 0 to 272
   * - est_slot
     - in
     - 4
     - west
     - slot number modulo 16
   * - est_ready
     - out
     - 1
     - west
     - beat accepted
   * - rx_valid
     - in
     - 1
     - west
     - received vector valid
   * - rx_data
     - in
     - 128
     - west
     - y[0] to y[3], 32 bits each
   * - rx_tone
     - in
     - 12
     - west
     - tone 0 to 3,275
   * - rx_symbol
     - in
     - 4
     - west
     - symbol 0 to 13
   * - rx_slot
     - in
     - 4
     - west
     - slot number modulo 16
   * - rx_ready
     - out
     - 1
     - west
     - vector accepted
   * - det_valid
     - out
     - 1
     - notch
     - result valid
   * - det_data
     - out
     - 416
     - notch
     - result word, see the specification
   * - det_ready
     - in
     - 1
     - notch
     - result taken
   * - reg_clk
     - in
     - 1
     - south
     - register port clock, 5.0 ns, asynchronous to clk. It may stop
       while no access is in progress: the data path needs clk alone,
       and DROPPED and STATUS read right once reg_clk runs again.
   * - reg_rst_n
     - in
     - 1
     - south
     - register port reset, asynchronous, active low
   * - reg_req
     - in
     - 1
     - south
     - request, four-phase
   * - reg_write
     - in
     - 1
     - south
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - south
     - register number
   * - reg_wdata
     - in
     - 32
     - south
     - write data
   * - reg_ack
     - out
     - 1
     - south
     - acknowledge, four-phase
   * - reg_rdata
     - out
     - 32
     - south
     - read data, valid while reg_ack is high
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - south
     - scan test mode
   * - scan_in
     - in
     - 72
     - south
     - chain inputs
   * - scan_out
     - out
     - 72
     - south
     - chain outputs

All outputs are driven by flops.

Channel estimates
~~~~~~~~~~~~~~~~~

An anchor is two beats: beat 0 with est_last low holds rows 0 and 1 of H,
beat 1 with est_last high rows 2 and 3. H[r][c] lies in bits
32 (4 (r mod 2) + c) + 31 down to 32 (4 (r mod 2) + c), real part low.
est_rb and est_slot are taken from beat 0. A second beat 0 replaces the
first, and a beat 1 without a beat 0 before it is accepted and discarded.

The estimator delivers the anchors of a slot in ascending order, 0 to
272, and presents anchor 0 of slot n before the first vector of slot n.
The first vector may follow beat 0 of anchor 0 at once, also while
est_ready is low or before beat 1. The block takes that vector and holds
it, with rx_ready low, until the slot's anchors are complete. est and rx
are independent, and the upstream must never hold rx traffic back
waiting for est_ready or for the rest of a slot's anchors.

The estimator can run one slot ahead of the vectors. Once anchor 0 of
slot n + 2 has been accepted, vectors of slot n are dropped and counted,
and the banks of slot n are freed when its queued vectors are done. The
router decides on a vector two or more cycles after taking it, so a
vector taken in the last cycles before that acceptance can be dropped
too. Any
number of slots may have anchors and no vectors. A slot number may be
sent again from anchor 0, after a cut or a complete copy: its new
anchors replace the old ones, and its vectors that the router decides
on after the new anchor 0 is presented read the new anchors. When the
new copy is cut short, those vectors and the later ones of the slot are
dropped and counted. est_ready stays low while a
new slot's start word waits for a bank, that is while the vectors of
both slots in an engine's banks can still come or are still queued. It
also falls once the anchor unit holds one anchor in its input and one
in work.

Received vectors
~~~~~~~~~~~~~~~~

Vectors of a slot follow the vectors of the slot before it. Within a
symbol, the interleaved order gives vector n to engine n mod 8, taking
the tones of each engine in ascending order, and the six extra edge
tones of engines 0 and 7 come last:

.. code-block:: text

   n = 0 .. 3263:    tone = 6 + 408 (n mod 8) + (n div 8)
   n = 3264 .. 3269: tone = n - 3264                (engine 0)
   n = 3270 .. 3275: tone = n                       (engine 7)

In this order the block takes a full symbol at the rate of all eight
engines. Any other order is accepted too. The router holds one vector
for its engine, and rx_ready is low while that engine's input queue is
full, so the port then runs at the rate of the engine being fed. In
natural tone order that is one vector per engine cycle time, with
rx_ready low between.

Detector results
~~~~~~~~~~~~~~~~

Each accepted vector gives exactly one result on det, unless it is
dropped. The results of one engine leave in the order of its vectors.
Between engines the order is free. det_valid is low during the core
reset.

Register port
-------------

A host access is a four-phase handshake on reg_clk: the host raises
reg_req with reg_write, reg_addr and reg_wdata stable; the block raises
reg_ack, with reg_rdata valid for a read; the host lowers reg_req; the
block lowers reg_ack. The host may change the other inputs only while
reg_req is low. An access takes about ten reg_clk cycles. reg_ack stays
low while either domain is in reset, apart from the first edges after
rst_n or reg_rst_n falls (see Resets), and a request raised during a
reset waits until the port is up again.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - CONTROL
     - write
     - 0: BIST start. Reads return 0.
   * - 0x01
     - STATUS
     - read
     - 0: idle. 1: BIST busy. 2: BIST done. 3: BIST error (start
       refused). 4: DROP_SEEN, a vector was dropped.
   * - 0x02
     - BIST_FAIL
     - read
     - 15:0: fail flag of SRAM 2e + b (engine e, bank b)
   * - 0x03
     - DROPPED
     - read, write clears
     - 31:0: vectors dropped, saturating
   * - 0x04
     - ID
     - read
     - 31:16: 0x5152. 15:8: major revision. 7:0: minor revision.
       Release 1.5 reads 0x5152_0105.

Other addresses read 0 and ignore writes. Writes to read-only registers
are ignored. Releases 1.4, 1.3 and 1.2 read 0x5152_0104, 0x5152_0103
and 0x5152_0102 at 0x04, and release 1.1 reads 0 there and in STATUS bit 4, so software tells the releases apart
by the ID.

Idle and BIST
~~~~~~~~~~~~~

STATUS.idle is high when no anchor or vector is in the block: no beat 0
waiting for its beat 1, no anchor in the anchor unit or the dispatcher,
no vector in the router, an engine queue or the lanes, and no result in
the gather. A BIST start is accepted when the block is idle and no BIST
run is busy. It clears done, error and BIST_FAIL, sets busy, and closes
est and rx (est_ready and rx_ready low) from the next cycle. A start
while busy or not idle is refused: it sets error and changes nothing
else. A run ends with busy low, done high, BIST_FAIL holding one flag per
SRAM, both banks of every engine empty and the slot tracking cleared, so
vectors of the slot that was arriving are dropped.

Slot numbering and drops
~~~~~~~~~~~~~~~~~~~~~~~~

est_slot and rx_slot carry the slot number modulo 16. Slot a is newer
than slot b when (a - b) mod 16 lies in 1 to 7. A vector is forwarded,
held or dropped as the specification's slot tracking states. Each drop
adds one to DROPPED. A drop and a clearing write in the same cycle leave
DROPPED at 1.

STATUS.DROP_SEEN is set by every drop, the same event that DROPPED
counts. It is also set while DROPPED is saturated and by the drops at the
end of a BIST run. A write to DROPPED clears it, so software that polls
STATUS alone sees every drop since its last clear. A drop in the cycle of
the clearing write leaves DROP_SEEN set, as DROPPED then reads 1. The
core reset clears DROP_SEEN. reg_rst_n alone and a BIST start leave it
unchanged.

Resets
------

Each reset must be held low for at least three cycles of its own clock,
so that its synchronizer sees it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - Clears every clk-domain flop: anchor unit, order register
       (identity), router, engines (both banks empty, queues and lanes
       empty), gather, BIST controller and all registers. SRAM contents
       remain but are not readable. Because of the reset synchronizer, the
       clk domain enters reset within three clk edges after rst_n falls
       and leaves it within three edges after rst_n rises (four for the
       engines, which get a registered copy). est_ready, rx_ready and
       det_valid are low during that time and until the units behind
       them are ready again, so no transfer is accepted while the logic
       behind a port is in reset. A transfer in the edges before the reset
       takes hold can be accepted and is then lost.

       The register port accepts a request at the first rising reg_clk
       edge at which reg_req is high, the previous access's acknowledge
       has returned to 0 and the port is up. A request that the port
       accepted before rst_n fell has either taken effect before the
       reset or is acknowledged without effect, a read then returning 0.
       One accepted in the first clk cycle after rst_n fell has either
       outcome, and one accepted later, even if raised while rst_n is
       low, is executed once after the reset. The port is up 43 to 48 ns
       after rst_n rises with reg_clk at 5.0 ns (about 35 clk cycles and
       two reg_clk edges): a request raised earlier waits and is then
       executed once. reg_ack falls within 18 ns after rst_n falls. An
       access is never executed twice. These rules hold for reg_clk
       periods up to 10 ns.
   * - reg_rst_n alone
     - Clears the reg_clk side: reg_ack falls within three reg_clk edges
       after reg_rst_n falls, and a pending request is abandoned. If it
       had already reached the clk side it completes there, else it has
       no effect. Registers and the clk domain are unchanged, DROPPED and
       STATUS.DROP_SEEN included. reg_req must be low while reg_rst_n is
       low. A request raised after reg_rst_n rises is accepted once the
       clk side has returned its acknowledge to 0. A request held high
       through reg_rst_n is taken then as a new access, so one that had
       already reached the clk side runs a second time.
   * - both
     - Each domain as above. The first access after both resets end is
       accepted once both are out of reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - results of two engines at one merge node
     - round-robin, the input not granted last goes first
   * - a shared anchor for engines e and e + 1
     - each engine accepts its copy when it can; the next anchor waits for
       both
   * - anchor words and vector reads on one engine
     - independent; a vector reads only a readable bank, an anchor writes
       only a filling bank
   * - a new slot's first anchor word when both banks hold anchors
     - waits until one bank is free (see the specification)
   * - BIST start and a transfer on est or rx in the same cycle
     - the transfer makes the block not idle, so the start is refused
   * - BIST start while a run is busy
     - refused, error set, the run goes on
   * - DROPPED clear and a drop in one cycle
     - DROPPED reads 1 and STATUS.DROP_SEEN stays set
   * - a register access and a reset of either domain
     - see Resets

Engine ports
------------

The engine's data ports are registered inside it. res_ready is the
exception: it drives the result register's enable directly, so that a
handshake never needs a second cycle. All signals are on clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - anc_valid, anc_ready
     - in, out
     - 1, 1
     - anchor word handshake. After a start word that finds no free
       bank, the engine takes that word and one more, then holds
       anc_ready low until a bank is free.
   * - anc_start
     - in
     - 1
     - first word of the slot's anchors for this engine
   * - anc_slot
     - in
     - 4
     - slot of the word
   * - anc_addr
     - in
     - 8
     - word address, 7 x local anchor + word
   * - anc_data
     - in
     - 128
     - anchor word
   * - vec_valid, vec_ready
     - in, out
     - 1, 1
     - vector handshake
   * - vec_data
     - in
     - 128
     - received vector y
   * - vec_index
     - in
     - 6
     - local anchor index a, 0 to 34
   * - vec_weight
     - in
     - 17
     - interpolation weight
   * - vec_tone, vec_symbol, vec_slot
     - in
     - 12, 4, 4
     - tags
   * - vec_newest_valid, vec_newest_slot
     - in
     - 1, 4
     - slot of the newest vector accepted at the rx port
   * - res_valid, res_ready
     - out, in
     - 1, 1
     - result handshake
   * - res_data
     - out
     - 416
     - result word
   * - bist_en
     - in
     - 1
     - collars own the SRAM pins, bank states are cleared
   * - bist_valid, bist_write
     - in
     - 1, 1
     - one March operation, write or read
   * - bist_addr
     - in
     - 8
     - address
   * - bist_pattern
     - in
     - 2
     - 0: background value. 1: checkerboard
   * - bist_clear
     - in
     - 1
     - clears both fail flags
   * - bist_fail
     - out
     - 2
     - sticky fail flag of bank 0 and bank 1
   * - scan_en, scan_mode
     - in
     - 1, 1
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - chain ends
