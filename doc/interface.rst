Biskra-MEE interfaces
=====================

This note gives what is seen at the ports of ``mee_engine`` and ``mee_lane`` and
at the AXI4-Lite registers. Every port is sampled or driven on the rising edge of
its clock. Cycle counts are ``clk`` cycles unless a port belongs to ``axil_clk``.
Multi-bit fields are little-endian in bit numbering. A 128-bit block maps to the
byte string ``b0 .. b15`` of the AES standard (FIPS-197) with ``b0`` in bits
127:120 and ``b15`` in bits 7:0.

Clocks, resets and straps
-------------------------

=============== ===== ===================================================================
Port            Dir   Description
=============== ===== ===================================================================
``clk``         in    Core clock, 909 ps
``axil_clk``    in    AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with
                      ``clk`` at the engine's boundary
``rst_n``       in    Core reset, active low, asserted asynchronously, released
                      synchronously by a two-stage synchronizer on ``clk``
``axil_rst_n``  in    AXI4-Lite reset, active low, two-stage synchronizer on ``axil_clk``
``engine_id``   in    2-bit position of the engine in the DPU, static; registered on ``clk``
                      at the pin, so it must be stable before ``rst_n`` is released
``scan_en``     in    Scan shift enable, 0 in functional mode
``scan_in``     in    17 scan chain inputs
``scan_out``    out   17 scan chain outputs (east edge)
=============== ===== ===================================================================

We call the logic on ``clk`` the core and the logic on ``axil_clk`` the register
block. Each reset is asserted for at least its minimum length:

* ``rst_n``: 300 ``clk`` cycles. The counter caches are written invalid after the
  release, so the minimum only has to clear the synchronizer, the reset pipeline to
  the lanes (3 cycles), the bus stations and every credit link. 300 cycles also
  covers an AXI4-Lite transaction in flight (the register block sees the core reset
  within 3 ``axil_clk`` cycles and answers SLVERR).
* ``axil_rst_n``: 16 ``axil_clk`` cycles.

The two resets can be asserted and released independently and in any order.

Ingress (``ing_``, west edge)
-----------------------------

======================= ===== =============================================================
Port                    Dir   Description
======================= ===== =============================================================
``ing_up``              in    Level from the memory fabric: 1 while it is out of reset
``ing_cmd_valid``       in    A record command is offered
``ing_cmd_ready``       out   The engine takes the command in this cycle
``ing_cmd_page[51:0]``  in    Page number, or record identifier for device state
``ing_cmd_len[12:0]``   in    Record length in bytes
``ing_cmd_kind``        in    0 page, 1 device-state record
``ing_rd_valid``        out   A read request to the fabric
``ing_rd_ready``        in    The fabric takes the read request in this cycle
``ing_rd_lane[2:0]``    out   Lane that will receive the data
``ing_rd_page[51:0]``   out   Copied from the command
``ing_rd_len[12:0]``    out   Copied from the command
``ing_rd_kind``         out   Copied from the command
``ing_valid``           in    A data beat for one lane
``ing_lane[2:0]``       in    Lane of the beat
``ing_data[255:0]``     in    Two blocks: the lower address in bits 127:0
``ing_last``            in    Last beat of the record
``ing_credit[7:0]``     out   One-cycle pulse on bit L returns one data credit of lane L
======================= ===== =============================================================

Commands use valid and ready. A command is taken when ``ing_cmd_valid`` and
``ing_cmd_ready`` are both 1. Once ``ing_cmd_valid`` is 1 it must stay 1, with the
command unchanged, until the command is taken. The same rule holds for the read
request towards the fabric and for ``ctr_req_*``. The engine stamps the next sequence number on every
taken command, legal or not. A legal length is 64 to 4,096 bytes in steps of 64. For
a legal command the engine issues exactly one read request, in command order, with
the lane ``lane(page)`` below. An illegal command issues no read and gets an error
trailer in its sequence slot.

``ing_cmd_ready`` is 0 while the core is in reset, from reset until a key has been
committed and every lane holds its GHASH key, while a commit is pending, while the
read request queue is full, while the command's lane already holds 64 records in
flight, and while 16 records of the command's lane wait to be handed to the lane. A
record is in flight from the cycle its command is taken until its trailer leaves at the
egress port. It waits to be handed to its lane until the lane has room for its
descriptor.

``ing_cmd_ready`` falls 2 ``clk`` cycles after the edge that takes a COMMIT write, and a
command taken until then uses the old key and sequence.

The lane of a page is the XOR fold of the page number: bit ``j`` of the lane is the
XOR of every ``page[i]`` with ``i mod 3 = j``.

For each lane the fabric returns the data of the lane's read requests in request
order, ``len / 32`` beats a record, with ``ing_last`` on the last beat. Each lane has
two data credits. The fabric sends a beat to lane L only while it holds a credit of
lane L, and spends one credit a beat. The engine returns a credit by a pulse on
``ing_credit[L]`` once the lane has room for another beat. After the core leaves reset
the engine grants each lane's two credits, but only once ``ing_up`` is 1, so a fabric
that leaves reset later loses no credit. The fabric must be reset with the core (an
integration requirement), and beats or credits in flight at a core reset are dropped.

The fabric's longest time from a credit pulse to the beat that spends it is 24 cycles.
With two credits each lane then receives two beats in every 35 cycles at least, above
the one beat in 20 cycles that its AES core consumes.

Counter table (``ctr_``, west edge)
-----------------------------------

========================= ===== ===========================================================
Port                      Dir   Description
========================= ===== ===========================================================
``ctr_req_valid``         out   A counter-table request is offered
``ctr_req_ready``         in    The table takes the request in this cycle
``ctr_req_write``         out   1 write-back, 0 read
``ctr_req_tag[54:0]``     out   Lane in bits 54:52, page in bits 51:0
``ctr_req_addr[63:0]``    out   Byte address of the entry
``ctr_req_data[63:0]``    out   Counter to write (0 on reads)
``ctr_rsp_valid``         in    A response, always taken
``ctr_rsp_tag[54:0]``     in    The tag of the request answered
``ctr_rsp_data[63:0]``    in    Counter read (ignored for writes)
``ctr_rsp_error``         in    The request failed
========================= ===== ===========================================================

Every request gets exactly one response, a write too. Responses may come in any order
and at any time after the request. The engine has at most one request outstanding a
lane, so at most eight in all. A response whose tag does not match the lane's
outstanding request is dropped, also while the lane's answer waits in the engine to be
handed on. The tag cannot tell a stale response for the same page
from a fresh one, so the counter table must be reset with the core and drop every
request and response in flight at a core reset (an integration requirement).

Each lane caches counters direct mapped on page bits 7:0, so a write-back of a dirty
counter appears when a page of the same lane and the same low byte replaces it.
Device-state records share the entry of the page with the same number.

The entry of page P is a 64-bit counter, the last value used for P, at

    ``addr = TABLE_BASE + (engine_id * 2**52 + P) * 8``  (modulo 2**64)

so the four engines of the DPU never share an entry. Software must zero the table of
a key before the key is first committed, and allocate ``2**55`` bytes of address space
for each engine (the fabric can map it sparsely).

Egress (``egr_``, east edge)
----------------------------

======================= ===== =============================================================
Port                    Dir   Description
======================= ===== =============================================================
``egr_up``              out   Level: 1 while the core is out of reset
``egr_valid``           out   A beat is sent
``egr_lane[2:0]``       out   Lane of the beat
``egr_kind``            out   0 ciphertext, 1 trailer
``egr_last``            out   Ciphertext: last block of the record. Trailer: 1
``egr_data[255:0]``     out   Ciphertext: block in 127:0, zero above. Trailer: the trailer
``egr_credit``          in    One-cycle pulse returns one beat credit
======================= ===== =============================================================

The engine sends a beat only while it holds an egress credit and spends one a beat.
The credit counter starts at zero at every core reset, and the packet engine grants
its credits only while ``egr_up`` is 1. The engine holds at most 63 credits.

Ciphertext blocks of one lane leave in the lane's record order and block order.
Ciphertext of different lanes interleaves freely. Trailers of all lanes leave in
strictly increasing sequence order. A trailer leaves after every ciphertext block of
its record.

Trailer:

=========== ===============================================================
Bits        Field
=========== ===============================================================
255:128     tag (0 in an error trailer)
127:64      sequence number
63:12       page number or record identifier
11:4        0
3           kind
2:0         status: 0 good, 1 illegal length, 2 counter-table error,
            3 counter exhausted
=========== ===============================================================

A record with an error trailer sends no ciphertext. Its data, if read, is dropped.

Construction
------------

For a record with identifier ``id``, kind ``k``, ``n`` blocks (``n = len / 16``),
sequence number ``s`` and counter ``c`` (after the increment):

* seed of data block ``i``: ``{c, id, engine_id, k, 1'b0, i[7:0]}``
* seed of the tag mask: ``{c, id, engine_id, k, 1'b1, 8'h00}``
* pad ``i`` = AES-128 of the seed under the committed key, ciphertext ``C_i = P_i ^ pad_i``
* GHASH key ``H`` = AES-128 of the zero block
* header blocks ``A0 = {12'b0, id, c}`` and ``A1 = {s, 47'b0, k, 3'b0, len[12:0]}``
* ``Y = 0``, then ``Y = (Y ^ X) * H`` in GF(2^128) over ``A0, A1, C_0 .. C_(n-1)``,
  with the bit order and reduction polynomial of GCM (NIST SP 800-38D, section 6.3)
* tag = ``Y ^ AES(tag-mask seed)``

The counter of a page starts from the table's value ``t`` and the record uses
``t + 1``, which is then cached dirty. A counter of all ones is never incremented:
the record gets status 3. On a miss the page is installed clean with that counter. A
counter-table error gives status 2, and the cache entry stays as it was.

AXI4-Lite registers (``s_axil_``, west edge, ``axil_clk``)
----------------------------------------------------------

The slave has 12-bit addresses and 32-bit data, with the usual channels
(``s_axil_awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
``rdata[31:0]``, ``rresp[1:0]``; ``awprot`` and ``arprot`` are not present). It takes
one write (address and data together) and one read at a time. A write is taken once
both ``awvalid`` and ``wvalid`` are 1. A read and a write taken in the same cycle are
independent, and a read of the register being written returns the old value. Write
strobes are ignored, so every write writes the whole register. Address bits 1:0 are
ignored. Unmapped addresses read 0 and answer OKAY to writes, which are dropped.

======= ================= ====== ============================================================
Offset  Name              Access Description
======= ================= ====== ============================================================
0x000   ``ID``            RO     0x4D454501
0x004   ``CTRL``          WO     bit 0 COMMIT, bit 1 FLUSH: write 1 to start; reads 0
0x008   ``STATUS``        RO     bit 0 READY, 1 COMMIT_PENDING, 2 FLUSH_BUSY, 3 CORE_RESET;
                          W1C    sticky bit 8 TABLE_ERROR, 9 COUNTER_EXHAUSTED, 10 LENGTH_ERROR
0x00C   ``WRITTEN``       RO     bits 3:0 KEY0 to KEY3 written, bit 4 SEQ_START_LO,
                                 bit 5 SEQ_START_HI
0x010   ``KEY0``          WO     key bits 31:0 (reads 0)
0x014   ``KEY1``          WO     key bits 63:32
0x018   ``KEY2``          WO     key bits 95:64
0x01C   ``KEY3``          WO     key bits 127:96
0x020   ``TABLE_BASE_LO`` RW     table base bits 31:0
0x024   ``TABLE_BASE_HI`` RW     table base bits 63:32
0x028   ``SEQ_START_LO``  RW     first sequence number of the next key, bits 31:0
0x02C   ``SEQ_START_HI``  RW     bits 63:32
======= ================= ====== ============================================================

STATUS follows the core with the delays below. Each is the most ``clk`` cycles from the
``clk`` edge of the event to the first ``axil_clk`` edge at which a read of STATUS registers
the new value.

=================== ================================================================ ======
Bit                 Event                                                            Cycles
=================== ================================================================ ======
READY               the core's READY register changes                                2
COMMIT_PENDING      the commit ends in the core (READY rises)                        2
FLUSH_BUSY          the flush ends in the core                                       2
TABLE_ERROR         an error response is taken at ``ctr_rsp_*``, or a trailer with   9
                    status 2 is sent on ``egr_*``
COUNTER_EXHAUSTED   a trailer with status 3 is sent on ``egr_*``                     9
LENGTH_ERROR        a trailer with status 1 is sent on ``egr_*``                     9
=================== ================================================================ ======

The sticky events cross to ``axil_clk`` by one request and acknowledge at a time. A sticky bit
takes at most 6 cycles when no earlier event is still crossing.

Write responses:

* Every write while the core is in reset answers SLVERR and changes nothing.
* A write of COMMIT answers SLVERR and changes nothing while a commit is pending, or
  unless all six bits of ``WRITTEN`` are set.
* Writes to ``KEY*``, ``TABLE_BASE_*`` and ``SEQ_START_*`` while a commit is pending
  answer SLVERR and change nothing.
* A write of FLUSH answers SLVERR while a flush or a commit is pending, or while READY
  is 0.
* Writes of 1 to both COMMIT and FLUSH in one write answer SLVERR.
* Every other write answers OKAY.

``WRITTEN`` is cleared by every accepted commit, by every core reset and by an
AXI4-Lite reset. The AXI4-Lite reset also clears the key, table base and sequence start
registers. It does not disturb the core, whose staged key stays in use.

A commit proceeds in the core as follows. The core copies the key, table base and
sequence start, and ``ing_cmd_ready`` falls. Once every record in flight has left,
each lane writes its dirty counters back to the old table, waits for the
acknowledgements and invalidates its whole cache. The new key and table base then
apply, each lane computes ``H``, and READY rises with ``ing_cmd_ready``. The next command
gets the new sequence start. COMMIT_PENDING reads 1 from the accepted write until READY
rises. A counter-table error during the write-back sets TABLE_ERROR and leaves the entry
dirty in the old table's cache until it is invalidated, so its counter is lost: software
must then not commit the old key again. Software must never commit the key that is in
use, because a failed write-back during that commit would lose a counter of it.

A flush writes every dirty counter of every lane back to the table and leaves the
entries valid and clean. It is ordered with the traffic of each lane: every counter used
by a record taken before the FLUSH write is in the table when FLUSH_BUSY falls, unless
TABLE_ERROR was set meanwhile (a failed write-back leaves its entry dirty, and the flush
goes on). Records taken after the write may go on meanwhile.

A core reset clears the committed key and READY, invalidates every cache entry and drops
every dirty counter. Software must never commit again a key that was in use at a core
reset. A core reset cancels a pending commit whether or not the core has taken it.
COMMIT_PENDING then falls, and no commit follows without a new write of COMMIT. An
AXI4-Lite reset never cancels an accepted commit.

``mee_lane`` ports
------------------

Every lane input is registered at the lane's edge, and every lane output comes straight
from a register. All ports are on the lane's spine-facing edge, the input bus on its
western half and the output bus on its eastern half.

========================== ===== =============================================================
Port                       Dir   Description
========================== ===== =============================================================
``clk``                    in    Core clock
``rst_n``                  in    Synchronous reset, active low, from the top's reset pipeline
``scan_en``                in    Scan shift enable
``scan_in[1:0]``           in    Scan chain inputs
``scan_out[1:0]``          out   Scan chain outputs
``in_up``                  in    Level: the top's input bus is out of reset
``in_valid``               in    A message half on the input bus
``in_kind[1:0]``           in    0 DESC, 1 DATA, 2 CTR_RSP, 3 KEY
``in_last``                in    Last half of the message
``in_data[127:0]``         in    Payload
``in_credit_data``         out   Pulse: room for one more data beat (two halves)
``in_credit_desc``         out   Pulse: one descriptor finished in the counter unit
``in_credit_key``          out   Pulse: the key message is taken and ``H`` is ready
``out_up``                 out   Level: the lane is out of reset
``out_valid``              out   A message half on the output bus
``out_kind[1:0]``          out   0 CIPHER, 1 TRAILER, 2 CTR_REQ
``out_last``               out   Last half (CIPHER: last block of the record)
``out_data[127:0]``        out   Payload
``out_cipher_req``         out   Pulse: one more ciphertext block waits for a grant
``out_grant_cipher``       in    Pulse: send one ciphertext block
``out_grant_trailer``      in    Pulse: send the head trailer (two halves)
``out_ctr_credit``         in    Pulse: the top has taken the lane's counter request
``trl_ready``              out   The head trailer is finished and waits for a grant
``trl_seq[9:0]``           out   Bits 9:0 of the head trailer's sequence number
========================== ===== =============================================================

Input bus messages (top to lane):

======== ====== ==========================================================================
Kind     Halves Content
======== ====== ==========================================================================
DESC     1      ``[127:64]`` sequence, ``[63:12]`` id, ``[11:4]`` blocks minus one,
                ``[3]`` kind, ``[2:0]`` operation: 0 record, 1 refused record (error
                trailer status 1, no data), 2 flush, 3 purge (write back, then
                invalidate every entry)
DATA     2      Two halves of one ingress beat, ``ing_data[127:0]`` first; ``in_last`` on
                the second half of the record's last beat
CTR_RSP  1      ``[127:64]`` counter, ``[63]`` error, ``[54:0]`` tag
KEY      2      First half the key, second half ``[1:0]`` engine ID
======== ====== ==========================================================================

The halves of a DATA or KEY message occupy consecutive cycles. DATA halves have strict
priority: no other message enters the bus between the halves of a beat. The top holds
each lane's counter response in a register of its own until the bus is free. The lane
can always take a CTR_RSP. It takes at most two DATA beats beyond those it has
returned credits for, at most four DESC messages and one KEY. The lane grants its initial
credits (two data, four descriptor, one key) once it is out of reset and sees ``in_up``;
the descriptor credits only after it has written all 256 cache entries invalid. The KEY
credit returns once the new ``H`` is computed. A DESC credit returns when the counter
unit has finished that descriptor's operation, in descriptor order, so a flush or
purge has finished when its credit returns. The top sends KEY only to an idle lane.

Output bus messages (lane to top):

======== ====== ==========================================================================
Kind     Halves Content
======== ====== ==========================================================================
CIPHER   1      Ciphertext block, ``out_last`` on the record's last block
TRAILER  2      Trailer bits 127:0 first, then bits 255:128
CTR_REQ  1      ``[127]`` write, ``[115:64]`` page, ``[63:0]`` counter (0 on a read)
======== ====== ==========================================================================

The lane pulses ``out_cipher_req`` once for each ciphertext block it has ready. The
merger grants each block exactly once. A grant registered by the lane at edge ``t``
puts the block (or the trailer's first half) in the lane's output register at edge
``t + 1``, and a trailer's second half at ``t + 2``. The lane sends a CTR_REQ only
in a cycle that no grant claims, only while it holds its one counter-request credit,
and the top returns that credit once the counter-table port has taken the request.
The top grants its initial counter-request credit once it sees ``out_up``. The lane
raises ``trl_ready`` for a trailer only after every CIPHER block of its record has been
granted, and drops it in the cycle after it registers the trailer's grant, until the
next head is ready.

Timing at the top
-----------------

============================================== ================================= =========
Path                                           Registers                         Cycles
============================================== ================================= =========
ingress port register to the lane's input      dispatcher beat register, lane    4
register, last half of a beat                  bus register
lane's output register to the egress port      dock, merger                      3
register
============================================== ================================= =========

Two beats to one lane in consecutive cycles put the second beat's last half in the
lane's input register 5 cycles after its ingress port register. The bounds are 5
cycles on both paths.
