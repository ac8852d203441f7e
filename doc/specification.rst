Biskra-MEE specification
========================

Biskra-MEE encrypts and authenticates the memory pages and device-state records that a
confidential VM migrates out through one 100 Gb/s port of the DPU. The engine
(``mee_engine``) contains eight copies of one hardened lane partition (``mee_lane``) and
the common logic on a spine between them. It runs at 1.1 GHz (909 ps) in ASAP7 at SS,
0.63 V and 100 C.

Each record (a 4 KiB page, or a device-state record of 64 B to 4 KiB) is encrypted in
AES-128 counter mode and tagged with a GHASH over its header and ciphertext. The counter
of a page comes from a counter cache in its lane and is incremented on every use, so a
page that is dirtied again never reuses a pad. Ciphertext leaves as soon as it is made,
and the trailers (tag, sequence, page number) leave in sequence order.

What is seen at the ports and registers, with every bit layout, is given in the
interface specification. This note gives the design behind it and derives its sizes and
margins. Figures marked as estimates rest on cell-count estimates or on the kit's
abstract SRAM views, and none of them has been measured yet.

Record flow
-----------

A record passes through the engine in these steps.

1. The migration controller offers a command (page number, length, kind) on
   ``ing_cmd_*``. The ``dispatcher`` checks the length, hashes the page number to a
   lane, stamps the next 64-bit sequence number and counts the record in flight for its
   lane. It queues a descriptor for the lane and a read request for the memory fabric.
2. The descriptor crosses the lane's input bus. The lane's ``counter_unit`` reads the
   page's entry from the counter cache, compares the tag, increments the counter and
   writes the entry back dirty before any pad from it is used. On a miss it first writes
   back a dirty victim and waits for the acknowledgement, then reads the page's counter
   from the counter table through the top's ``counter_table_port``.
3. The ``pad_generator`` builds one seed for each block of the record and one for the tag
   mask. The ``aes_core`` encrypts them at 10 cycles a block, ahead of the data.
4. The fabric returns the record's data on the 256-bit ingress stream under two credits
   a lane. The dispatcher sends each beat to its lane as two 128-bit halves, with strict
   priority over every other message on that lane's bus.
5. Each plaintext block is XORed with its pad. The ciphertext block waits in
   ``lane_output`` until the ``egress_merger`` grants it a slot, and it then reaches the
   egress port a fixed 3 cycles after the lane's output register. The ``ghash_unit``
   absorbs the two header blocks and then each ciphertext block.
6. The tag is the GHASH result XOR the tag-mask pad. The trailer waits in the lane's tag
   buffer, and the lane advertises the low 10 bits of its oldest finished trailer's
   sequence number. The merger grants trailer slots only to the lane that holds the next
   sequence number, so trailers leave in order whatever the path delays (R1).
7. When the trailer leaves at the egress port, the record is no longer in flight and the
   dispatcher's count for its lane falls.

Construction
------------

The construction follows counter-mode memory encryption with a seed built from the
block's address and a per-page counter (An Analysis of Secure Processor Architectures,
section 4.2), and a Galois-field tag over the ciphertext with the message header as
authenticated data (the same paper, section 5.2). Bit layouts are given in the interface
specification, section Construction. In words:

* A seed contains the counter after the increment, the record identifier, the engine ID,
  the kind, a tag-mask flag and the block offset. No two pads under one key share a seed
  because the counter of an identifier changes on every use and the other fields tell
  blocks, masks, kinds and engines apart.
* The counter used is at least 1, so no seed is zero. The GHASH key is H = AES_K(0) and
  is computed by every lane whenever a key is loaded.
* The header is two blocks. The first holds the identifier and the counter, the second
  the sequence number, the kind and the length. Because the length is in the header,
  there is no separate length block, and a record of n blocks costs n + 2 multiplies
  (R13).
* The multiply uses the bit order and reduction polynomial of GCM (NIST SP 800-38D,
  section 6.3).

Units
-----

Lane
~~~~

=================== =================================================================
Unit                Job
=================== =================================================================
``lane_input``      Input bus receiver for DESC, DATA, CTR_RSP and KEY, and the
                    lane's credits
``counter_unit``    Counter cache lookup, miss and eviction, flush, purge and
                    invalidation
``pad_generator``   Seeds, tag-mask block, H at key load, pad FIFO
``aes_core``        AES-128 at one round a cycle
``ghash_unit``      Digit-serial GF(2^128) multiplier and the tag
``trailer_queue``   Tag buffer as a FIFO of finished trailers, head advertised
``lane_output``     Output stage, egress requests and grants, counter-table requests
=================== =================================================================

``lane_input`` registers every input at the lane's edge and sorts messages by kind.
DATA halves are assembled into two 256-bit beat buffers, which match the lane's two data
credits. A buffer is freed, and its credit returned, once the second block of its beat
has been XORed with its pad. DESC messages enter a four-entry descriptor FIFO, and KEY
goes to the ``pad_generator``. A CTR_RSP goes to the ``counter_unit`` through one
register. It can always be taken because the lane has at most one request outstanding.
The unit holds the initial credits until it is out of reset and sees ``in_up``. The
descriptor credits wait further until the cache has been written invalid.

``counter_unit`` owns the 256 x 128 counter cache, direct mapped on page bits 7:0. An
entry holds a valid bit, a dirty bit, the 52-bit page number as its tag and the 64-bit
counter. The unit runs one operation at a time (lookup, one step of a miss, one entry of
a flush or purge, one entry of invalidation) with no bypass, so no operation reads an
entry that another has read and not yet written (R18). A lookup takes four stages:

* the SRAM read of the entry
* a register on the SRAM output, which keeps the macro's output delay off the compare
* the tag compare, the all-ones check and the 64-bit increment, side by side
* the write of the entry and the hand-off of the counter to the ``pad_generator``

With the AES round, these stages hold the hardest paths inside the lane, and each ends
in a register. A miss sends a write-back of a dirty victim through
``lane_output``, waits for its acknowledgement, sends the read and installs the answer
``t`` as ``t + 1``, dirty. The unit compares every response's tag with the one request it
has outstanding and drops any other.

``pad_generator`` takes looked-up records from the record queue behind the counter unit
and issues the seeds of each record's data blocks in order, then the tag-mask seed. A pad FIFO of four entries
holds pads ahead of the data, and the tag-mask pad goes to a register of its own until
the record's GHASH is done. At a KEY message it loads the key and the engine ID, runs the
zero block through the ``aes_core`` and hands H to the ``ghash_unit``, and only then
returns the key credit.

``aes_core`` computes one round a cycle and expands the round keys on the fly, one cycle
ahead of the state. The next seed, already XORed with the key, is loaded at the edge that
ends the last round, so a block takes 10 cycles (R12). The state and key registers carry
no reset, because the busy and round registers qualify them.

``ghash_unit`` keeps the accumulator Y, the operand and H, and multiplies
``GHASH_DIGIT_BITS`` bits of the operand each cycle with a reduction folded into every
step. The parameter is 16 (32 is allowed) and is set inside ``mee_lane``, never on an
instance. It takes the two header blocks, built from the descriptor and the counter, and
then the ciphertext blocks, in the order that ``lane_output`` sequences them.

``trailer_queue`` writes each finished trailer (good or error) into the 64 x 256 tag
buffer as a FIFO. Whenever its head register is empty and the buffer holds a trailer, it
reads the oldest one into the head register. The single port serves both by giving writes
the first free cycle and letting the prefetch follow, which costs at most a cycle a
trailer. ``trl_ready`` rises only once every ciphertext block of the head's record has
been granted.

``lane_output`` holds ciphertext blocks in a four-entry FIFO ahead of the output
register and pulses ``out_cipher_req`` for each. A grant registered at edge t puts a block,
or a trailer's first half, in the output register at edge t + 1. A counter-table request
takes a cycle that no grant claims and needs the lane's one request credit.

Top
~~~

====================== ==============================================================
Unit                   Job
====================== ==============================================================
``ingress_port``       Port registers of ``ing_``, credit return to the fabric
``dispatcher``         Length check, lane hash, sequence stamp, in-flight counts,
                       read queue, lane queues, lane bus arbiters, 256-to-128 split
``lane_dock``          First register of a lane's output bus, egress beats east and
                       counter-table requests west
``counter_table_port`` Westbound request chain, address, the ``ctr_`` port, responses
                       to the lanes
``egress_merger``      Egress grants and credits, trailer order, trailer assembly,
                       ``egr_`` port registers
``axil_regs``          AXI4-Lite slave and the registers on ``axil_clk``
``key_commit``         Staging registers on ``clk``, the commit and flush sequences
====================== ==============================================================

``ingress_port`` registers every ``ing_`` port. The command and the data beat are sampled
every cycle and used only with their valid registers, so that no clock gate takes its enable
from a pin (a gate's clock arrives before the registers behind it, which leaves a pin's enable
too little of the cycle). It keeps a count of credits owed to the
fabric for each lane (at most two), adds the lane's credit pulses to it, and pulses
``ing_credit[L]`` while the count is above zero and ``ing_up`` is 1 (S4).

``dispatcher`` stamps each taken command and hashes its page. The lane is the XOR fold
of the page number described in the interface specification, section Ingress. A taken
command goes into two queues:

* A four-entry read queue in command order, for legal commands only. Its head is issued on
  ``ing_rd_*`` as soon as the read register is free, so reads keep command order whatever
  the lanes do.
* A 16-entry queue of the command's own lane, written one cycle after the command is taken,
  from a write stage that holds the hashed lane and the queue entry. The page hash thus lies
  between the port registers and the write stage, and the lane decode between the write stage
  and the queue slots, each within one cycle of its own. Its head is sent to the lane as a
  descriptor whenever the lane has a descriptor credit, so a lane that is slow to take
  descriptors holds back no other lane. An illegal command is sent as a refused record.

A lane queue entry keeps the page, the length field, the kind, the legal bit and the low
10 bits of the sequence number (72 bits), and a flag that is set when the low bits of
``sequence_next`` wrap after the entry was written. The high 54 bits are chosen at send by
that flag, from ``sequence_next`` or from a register that holds its high part minus one. This
is exact because every command taken after a queued one is still in flight (trailers leave in
sequence order), so at most 512 numbers lie between the two and the low bits wrap at most once.
Each lane queue loads a head register the cycle before, through a one-hot read pointer, so that
the lane bus register sees a register and not the 16-way select.
Each lane has a 7-bit in-flight count, raised when a command leaves the write stage for the
lane's queue and lowered when the merger reports that lane's trailer at the egress port.

``ing_cmd_ready`` comes from a register. It is set when every lane has room, in its
in-flight count (60 records at most) and in its queue (12 entries at most), for the four
commands that may still be taken before the counts are updated (in the write stage, taken at
the port, at the pins, and the next), and the read queue has room for them; or when the
command held at the pins fits in the read queue and its lane, counting a command of that lane
in the write stage, is below 64 records in flight and 16 queued. The second term relies on the
controller holding an offered command while ready is 0.

For every lane the dispatcher has a beat register, a counter-response register and the
lane bus register that drives the lane's input bus. A beat that follows another to the
same lane in the next cycle waits one cycle in one wait register common to all lanes. The
two data credits of a lane allow no third beat within that time. The bus arbiter gives
DATA halves strict priority, then CTR_RSP, DESC and KEY. The dispatcher drives every
lane's ``in_up`` from the core's reset state.

``lane_dock`` sits in the spine at its lane's output pins. It registers every output
half. CIPHER and TRAILER halves go east to the merger, and CTR_REQ enters the request
chain.

``counter_table_port`` runs a chain of registers from the docks of column 3 west to the
port. Each station passes the request that is already on the chain before taking one
from its own two lanes. A lane has at most one request outstanding, so no lane waits
behind more than seven others. The port adds the table base to the entry offset in a
stage before the ``ctr_req_*`` registers and returns the lane's request credit when the
table takes the request. A response is registered at the port every cycle, without a clock
gate, and routed by tag bits
54:52 to that lane's counter-response register in the dispatcher. The port keeps each
lane's outstanding page from the request's staging until its answer arrives and passes on
only a response whose tag matches it. The request handshake is registered before it marks the
lane as awaiting, since ``ctr_req_ready`` comes from a pin; the mark is then set at the edge at
which the earliest possible answer enters the port register, a cycle before it is compared. A stale response (for another page, or one that comes
while nothing is outstanding) is dropped there, so the lane's counter-response register
never holds more than the one answer that the lane awaits. The port also sets
TABLE_ERROR for every response with ``ctr_rsp_error``. It grants a lane's first request
credit once it sees that lane's ``out_up``.

``egress_merger`` keeps a count of ungranted ciphertext blocks for each lane, a registered
copy of every lane's ``trl_ready`` and ``trl_seq``, the next sequence number (64 bits) and
the egress credit count (0 to 63). It issues at most one grant a cycle and only with a
credit in hand. A trailer grant is given only to the lane whose ``trl_seq`` equals the
low 10 bits of the next sequence number and takes priority over ciphertext. A trailer
grant at edge t claims the port slot of a ciphertext grant at t + 1, so no ciphertext
grant is given in the cycle after a trailer grant. The merger joins the two trailer
halves into one beat, reports the trailer's lane to the dispatcher and sets LENGTH_ERROR,
TABLE_ERROR or COUNTER_EXHAUSTED for a trailer with status 1, 2 or 3. It drives ``egr_up``
from the core's reset state.

``axil_regs`` is the AXI4-Lite slave with the register map of the interface specification.
It keeps the key, table base and sequence start registers, the WRITTEN flags and the
sticky status bits on ``axil_clk``, and it raises the commit and flush requests toward
the core.

``key_commit`` owns the core's staging registers for the key, table base and sequence
start from the moment it takes a commit until every lane has its key (R8). It runs the
commit and flush sequences described under Keys, flushes and errors.

Wrappers and models
~~~~~~~~~~~~~~~~~~~

SRAMs, clock gates and synchronizers are instantiated only behind these wrappers.

======================== ===================== ==========================================
Wrapper                  Cell                  Note
======================== ===================== ==========================================
``counter_cache_ram``    ``fakeram_256x128``   Single port, one per lane
``tag_buffer_ram``       ``fakeram7_64x256``   Single port, one per lane
``clock_gate``           ``ICGx1_ASAP7_75t_R`` ``SE`` on ``scan_en``, reset ORed into the
                                               enable
``reset_synchronizer``   flops                 Two stages, asserted asynchronously,
                                               released on the clock
======================== ===================== ==========================================

The ``clock_gate`` wrapper opens the gate while its reset is asserted, so that a
synchronous reset reaches every register behind it (R17).

We write our own behavioral model of each SRAM, because the kit's 256 x 128 model ORs a
write into the old word and its 64 x 256 model is an empty stub (R19). A write replaces
the word, a read returns the word after the clock edge, and the contents are not reset.
Our simulations and the gate-level simulations use these models.

Floorplan
---------

Lane
~~~~

The lane has one abstract. It is placed ``N`` in the north row, with its spine edge to
the south, and ``MX`` in the south row. The first guess for the core is 90 x 135 um.

* The counter cache (16.72 x 84.0 um) stands against the west edge in the north part,
  placed ``MY`` so that its pins face east.
* The tag buffer (33.25 x 46.8 um) stands against the east edge in the north part, placed
  ``N`` so that its pins face west. The fakeram pins are all on one edge on M4, so neither
  macro is rotated.
* Every macro has a 2 um halo free of cells.
* The data flows west to east as it does along the spine. The input logic and the
  counter unit sit near the counter cache, the AES core and the pad generator in the
  middle, and the output stage, the GHASH unit and the trailer queue near the tag buffer.

The outline is re-derived from the placed lane (R21). After the first placement with
scan flops, hold buffers, taps and repair growth in place, we take the cell area A_cells
and set

    A_core = (A_cells + A_macros) / 0.52,  W = sqrt(A_core / 1.5),  H = 1.5 W

with A_macros = 1,404.5 + 1,556.1 = 2,960.6 um2. The first guess of 12,150 um2 leaves
0.52 x 12,150 - 2,960.6 = 3,357 um2 for cells, an average of 0.124 um2 for each of
27,000 cells (an estimate). The routed lane must stay at 52% ((cells + macros) / core)
with height / width = 1.5.

Lane run 4 applied the rule with the growth that run 3 measured from synthesis to global
route (scan flops, clock tree, hold buffers and taps, 637 um2 in all). With 4,934 um2 of
cells, 52% needs a core of 15,181 um2, and the nearest outline on the track grid with
height / width = 1.5 is 102.384 x 153.632 um. The routed lane came out at 52.0%.

Pins are on M5 along the spine edge. The input bus (``in_``) takes the western half and
the output bus (``out_``, ``trl_``) the eastern half, with ``clk``, ``rst_n`` and scan
between them. That is 291 pins on about 1,875 M5 tracks.

Lane views
~~~~~~~~~~

The top reads the lane as an abstract (LEF) and one Liberty view a corner (slow, typical and
fast), each written by ``write_timing_model`` in a session with only that corner loaded, from
the routed lane with its extraction and from the lane's constraints without a driving cell
(``make lane-abstract``). The views' setup and hold constraints at the input pins are scalars,
so they hold only for the input edge at which they were taken. On engine run 20, with views taken
at an ideal edge and no limit at the pins, 538 of the 1,144 lane inputs had more than 320 ps of
transition at SS (972 ps at lane 3's ``in_data[104]``), and flat timing read that bus 132.6 ps
short where the top's sign-off read +23.7 ps.

The top therefore guarantees a transition at every lane input, and the views are written at it.
The figure follows from the repeater spacing that the spine holds. A bus comes down to a spine
repeater about once a column (98 to 110 um), and the far-end transition of such a segment at SS,
driven by a BUFx4 or BUFx8 and ending in a lane pin of 0.8 fF, is (``scripts/slew_table.py``,
the platform's layer RC, driver and wire combined as the root of the sum of squares):

======== ===== ====== ====== ====== ====== ======
Repeater Layer 50 um  100 um 150 um 200 um 300 um
======== ===== ====== ====== ====== ====== ======
BUFx4    M2    55 ps  129 ps 249 ps 417 ps 894 ps
BUFx4    M3    46 ps  96 ps  176 ps 286 ps 599 ps
BUFx4    M4    50 ps  93 ps  152 ps 229 ps 446 ps
BUFx4    M6    47 ps  80 ps  120 ps 168 ps 292 ps
BUFx4    M7    42 ps  70 ps  103 ps 145 ps 253 ps
BUFx8    M4    34 ps  66 ps  119 ps 194 ps 408 ps
BUFx8    M6    31 ps  52 ps  82 ps  123 ps 239 ps
======== ===== ====== ====== ====== ====== ======

One repeater a column keeps every layer from M2 to M7 under 130 ps, and M4 to M7 under 95 ps.
The guaranteed transition is 150 ps. The 80 ps of engine run 21 needs a repeater every 40 to
60 um on M2 and M3, where most of the far buses ran, and its 8,578 repair buffers overflowed the
global route. The lane's constraints set the 150 ps (``lane_input_transition``), and the views
take their setup constraints at that edge and their hold constraints at an ideal one
(``set_input_transition -max`` and ``-min``), so that a slower edge costs setup and a faster one
costs hold nowhere that the view does not count. At 150 ps the setup constraint of an input bus
pin rises by about 38 ps at SS (``in_data[104]``: -86.6 to -48.0 ps). Every input pin of the views
but the clock carries ``max_transition : 150``, which the top's repair and its sign-off hold.
The clock pin is given the same two edges, so that a late lane clock is timed at 150 ps (hold
constraints, clock-to-output) and an early one at an ideal edge (setup constraints); the top's
tree delivered 44 to 143 ps there on engine run 22 at SS, and the pin carries no limit.

The long bus routes were sent to the upper layers by the global router's resistance-aware layer
assignment on its most critical nets (lane 3's input bus had 17.8 mm on M2 and none on M7 on
engine run 22), until that assignment's incremental route after the repair ended in congestion
(engine run 24). The router's own assignment places them now; on engine run 25 one lane pin
came out over the limit (``u_lane_2/in_data[109]``, 165 ps at SS, a 115 um last stage on M2 to
M5 from a BUFx16f), and four more lay between 120 and 140 ps, of 1,136 lane inputs.

The routed ECO's ``repair_design`` most likely plans its buffers from its own Steiner estimate of
the wire (not traced in the resizer), which can pass a last stage that the routed extraction
fails. On engine run 29 it
left ``u_lane_2/in_data[25]`` at 158.7 ps on the ECO's extraction behind a BUFx24 through 110 um
of wire, and sign-off read 168.3 ps at SS. The ECO therefore gives every lane input still above
130 ps after ``repair_design`` a repeater of its own (a BUFx4f) halfway from the net's driver
(``flow/engine/lane_input_repeaters.tcl``). The 20 ps below the limit cover what the route and
sign-off's extraction added on engine run 29 (9.7 ps). Tried on engine run 29's kept route, it
added six repeaters and took the worst lane input from 158.7 to 129.6 ps on the ECO's estimates.
On engine run 30 the same six went in, and sign-off read 143.1 ps at worst
(``u_lane_3/in_data[8]``, below the threshold on the estimates), with no lane input over the
limit.

Hold out of the lanes
^^^^^^^^^^^^^^^^^^^^^

A Liberty view has one clock-to-output table an arc, and ``write_timing_model`` fills it with the
lane's nominal arrival at the output. The top's early derate takes only 5% off it, while the
lane's own earliest arrival, with its tree's early derate and its fastest clock edge, is lower.
On lane run 6, timed alone with its extraction and a 1.44 fF load, the earliest arrival at an
output is 0.886 of the view's delay at FF and 0.898 at SS (``scan_out[0]``: 204.0 against
230.4 ps at FF), 0.892 and 0.908 on the data outputs. The top's constraints give the view cells
an early cell derate of 0.88 (``get_lib_cells */mee_lane``, applied only where the lanes are
views), so that the top's repair and sign-off see hold out of a lane no later than flat timing
does. On engine run 25's routed top this moved the worst lane-launched hold path at FF from
+12.7 to -1.1 ps (``dock[4].u_lane_dock/request_valid``), against -5.2 ps in flat timing; the
late side keeps 1.05, so the views' clock-to-output stays harsher than flat in setup.

Top
~~~

The first estimate of the die is 444 x 310 um. It is redone from the lane's real size.
The flow derives die, columns and rows from the lane's LEF, so that lane pins and M6
tracks stay on the top's grid. With the lane of run 4 the die is 563.652 x 397.980 um,
with 8.016 um channels, a 90.016 um spine and a west zone of 100 um (engine run 16; runs 14
and 15 had a 40.032 um spine and a die 348.030 um tall). The west zone's fence is 94.0 x 89.6 um
at a density of 0.5, centred on the spine and no taller than it, so the lane buses leave it
straight into the spine, and the dispatcher's broadcasts stay short.
Narrower zones failed both ways: 30 um could not legalize the dispatcher (engine run 9), 64 um
at 0.4 placed at -355.7 ps, and 46 um at 0.5 (a fence 210.6 um tall) placed at -125.7 ps and
overflowed its global route by 520,473 over the first lane column (engine runs 11 to 13).
The fence of 94.0 x 89.4 um placed at -2.9 ps (engine run 14), and -4.5 ps in the taller
spine (engine run 16).

The lane queues of release 1.2 made the west zone's cells about four times as many (49,051 in
the fence), so at the same density its fence is now 80.0 x 237.6 um, taller than the spine.
The fence stops 20 um short of the first lane column (``ENGINE_WEST_STRIP``; the east zone
keeps 6 um), because every lane bus leaves the zone through that strip and turns to the spine's
height: with 6 um the strip's global route overflowed by 555 (engine run 34, trial D), with
20 um it routes without overflow (engine run 35).

================= ============================ =============================================
Zone              Extent (um, engine run 16)   Contents
================= ============================ =============================================
West zone         x 0 to 100.032               ``ingress_port``, ``dispatcher``,
                                               ``counter_table_port``, ``axil_regs``,
                                               ``key_commit``, reset synchronizers, in a
                                               fence of 80.0 x 237.6 um about the spine
                                               (engine run 35)
South row         y 0.320 to 153.952           Four lanes, ``MX``
Spine             y 153.952 to 243.968         Docks, repeaters
North row         y 243.968 to 397.600         Four lanes, ``N``
East zone         x 533.616 to 563.652         ``egress_merger``, ``egr_`` port registers
================= ============================ =============================================

The lane columns start at x = 100.032, 210.432, 320.832 and 431.232, with plain 8.016 um
channels between them that hold no cells. The requirement allows 10 um.

The top keeps every track on grid with both orientations of the lane (R10):

* every column's x is a multiple of 0.048 um, so the lane's M5 pins fall on the top's M5
  tracks
* a north-row lane's y is a multiple of 0.064 um, so its M6 tracks fall on the top's
* a south-row lane's top edge (y plus its height) is 0.032 um above a multiple of
  0.064 um, which puts its mirrored M6 tracks on the top's

The first estimate broke these rules (y = 175 is 0.024 um off, x = 128 and 226 are 0.032
and 0.016 um off); the columns and rows above keep them (for instance 243.968 = 3,812 x 0.064
and 153.952 = 2,405.5 x 0.064). ``make lane-check`` holds the
placed design to them.

Reserved M6 tracks and bus routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every third M6 track is kept free across each lane by routing blockages, and the
abstract leaves those tracks open for the top. The lane's own M6 straps lie only between
reserved tracks. The abstract's M6 obstructions are the lane's own M6 shapes, so the top may
also take the unreserved tracks that the lane leaves empty; strips over every unreserved
track left the top's global router almost no capacity over the lanes (engine run 14). A lane of 135 um has about 2,109 M6 tracks, of which 703 are reserved.

At the middle of the spine about 1,250 signals cross every x: the input buses to columns
2 and 3 (4 x 136), the output buses from columns 0 and 1 (4 x 148) and the counter
request chain (about 120). The 40 um spine has 833 M4 and 625 M6 tracks, of which about
1,100 are usable after pin access and power. The buses to the two far columns therefore
take the reserved M6 tracks over the nearer lanes, with M7 for the drops to the spine
(R11). Over a lane of column 1 that is 272 input and 148 output signals on 703 tracks.
The spine keeps the near buses and the request chain. Its cells are fed by via stacks,
not by M6 straps. The spine height was to be confirmed at global route from the congestion
map, and it was not: with a 40 um spine the global route overflowed by 25,753 (engine run 15),
77% of it over the west edge of the first lane column, where the dispatcher's outputs left a
west-zone fence 89.4 um tall and turned east over the lanes, and 22% in the spine. The spine is
therefore 90 um, as tall as the west zone's fence, and the global route has no overflow (engine
run 16). At 90 um the spine has about 1,875 M4 and 1,400 M6 tracks.

Repeaters sit in the spine and the zones. A 400 um hop with repeaters takes about 0.3 ns
at SS (an estimate), so no bus needs a station in the middle of the spine. A bus on
reserved tracks comes down to a spine repeater once a column (about 98 um). For each bus
the bus plan records its layers, stations, repeater spacing, feedthroughs and worst stage
slack.

Bus plan of the routed top
^^^^^^^^^^^^^^^^^^^^^^^^^^

From ``make engine-bus-plan FLAT=1`` on engine run 22: the final database with the flow's
extraction for the top, and beside it a flat session on sign-off's netlists and SS extractions.
Each input bus (``in_up``, ``in_valid``, ``in_kind``, ``in_last``, ``in_data``) runs from the
dispatcher's lane-bus registers in the west zone to the lane's input port registers; each output
bus (``out_up``, ``out_valid``, ``out_kind``, ``out_last``, ``out_data``) from the lane's output
port registers to its dock in the spine under the lane. No bus has a station between its
registers, and none passes through a lane. A stage is one net of a pin's chain of repeaters,
with its branches; spacing is a stage's routed length. Slack is the worst setup path through
the lane's pins of that bus at SS.

==== ============================== ============== ========= ============= ======== ========
Lane Input bus, M2/M3/M4/M5/M6/M7   M6 over lanes, Repeaters Spacing mean, Top      Flat
     (mm)                           reserved/other           max (um)      (ps)     (ps)
                                    (um)
==== ============================== ============== ========= ============= ======== ========
0    1.9/1.0/5.6/0.8/1.1/0.0        10/2           138       38/128        441.4    401.7
1    3.7/1.5/8.7/1.9/10.8/0.0       5/0            139       98/251        370.2    309.5
2    9.4/2.5/16.1/2.9/12.3/0.0      102/2          296       101/404       156.0    -1.3
3    17.6/4.3/19.2/1.7/15.4/0.0     103/3          440       102/404       -2.2     -135.8
4    0.5/1.0/6.0/2.4/1.9/0.2        27/45          136       44/124        406.8    354.1
5    2.2/1.3/9.4/2.7/11.5/0.2       42/10          137       101/239       295.4    218.3
6    8.5/2.6/18.4/3.2/10.9/0.2      137/17         297       102/404       193.0    81.9
7    17.3/3.9/22.1/2.0/12.7/0.1     335/240        475       96/404        122.1    13.9
==== ============================== ============== ========= ============= ======== ========

The other buses, over the eight lanes:

* Output buses: 1.4 to 4.1 mm each, at most 348 um of M6, top 443.7 to 509.9 ps, flat 416.1
  to 495.4 ps.
* Trailer heads (``trl_*``): 0.5 to 4.3 mm, 11 to 38 repeaters, top 217.3 to 577.5 ps, flat
  202.7 to 561.3 ps.
* Credits and grants: 1.4 to 1.5 mm, 12 to 21 repeaters, top 244.6 to 396.4 ps, flat 134.2 to
  379.5 ps (lane 4 loses 110 ps in flat timing).
* ``rst_n``: 5 to 29 um, top 617.9 to 708.9 ps, flat 609.3 to 701.9 ps.

Of the 78.7 mm of M6 that the buses use, 1.2 mm lies over the lanes and 0.8 mm on their
reserved tracks: the far columns' input buses carry their M6 in the spine, not over the nearer
lanes as planned. They repeat about every 100 um, close to the planned once a column, but a
stage can reach 404 um, and lane 3's bus ran 17.6 mm on M2. Flat timing reads every input bus
40 to 157 ps worse than the top, from the lane pins' edges that run 22's views did not count
(Lane views); it also puts lane 2's input bus at -1.3 ps. The bus plan of engine run 24, with
the input limit and the resistance-aware route, is in its run record.

Top pins
~~~~~~~~

===== ==========================================================================
Edge  Ports
===== ==========================================================================
west  ``ing_*``, ``ctr_*``, ``s_axil_*``, ``clk``, ``axil_clk``, ``rst_n``,
      ``axil_rst_n``, ``engine_id``, ``scan_en``, ``scan_in``
east  ``egr_*``, ``scan_out``
===== ==========================================================================

The west edge carries 846 pins and the east edge 281, on the horizontal layers M4 and
M6. The power pins are the top's M9 straps.

Power grid
~~~~~~~~~~

The lane has M1 and M2 rails, M5 straps and M6 straps between the reserved tracks, with
its power pins on M6. Those pins are 0.032 um wide (about 12 ohm per um), so the top must
join them close to where a lane draws its current. The top's grid is:

===== ============================================= ==================================
Layer Straps                                        Joins
===== ============================================= ==================================
M9    pairs (1.6 um, 1.2 um apart), 22.08 um pitch  the top's power pins
M8    1.6 um, 7.2 um pitch                          M9 and M7
M7    pairs (0.544 um, 0.072 um apart), 11.04 um    the lanes' M6 pins, and the spine and
      pitch, one pair on each lane's middle; in     zone rails by via stacks from M2
      the east zone pairs at 537.6, 548.7 and
      556.8 um
M1/M2 followpins                                    standard cells
===== ============================================= ==================================

Both strap pitches divide the lane column pitch (110.4 um), so every lane sees the same
grid, and flow/engine/pdn.tcl derives the offsets from the lane's pin. No top strap lies on
M2 to M6, whose tracks the buses need. The west zone keeps one pair per pitch, since a
second pair there doubles the via stacks through the dispatcher's routing layers. In the east
zone, flow/engine/east_straps.tcl takes out the pair 3 um from the die's edge and the half
pair 9 um inside the zone, whose via stacks blocked the routes among the egress merger's port
registers and the east pins (engine run 20). That left the east pins' port buffers up to 9 um
from the nearest strap, and the VSS drop there at 1.21% (run 20) and 1.15% (run 22, at
``output908``). Before legalisation, flow/engine/east_port_buffers.tcl moves every port buffer
east of the last pair to within 4 um of it, which halves the rail between them and the strap
and adds at most 5 um to the wire to the pin. A placement blockage over the strip was tried
first: global placement counted it against every fence's free area and diverged (GPL-0305),
and legalisation then failed among the tap and end cells in the strip.

With the port buffers moved, the worst point of engine run 26 was the egress merger's own
registers at the die's edge, 9.7 um of M1 and M2 rail east of the pair at 554.2 um: 1.04%
(VSS) and 1.01% (VDD). The rail there carries the current of every cell east of the stack, so
the drop grows along it by 1 mV per um next to the stack and 0.3 mV per um at the edge;
moving cells a few um west would not have taken it under 1.0%. flow/engine/pdn.tcl therefore
adds one pair 7.2 um in from the edge (middle at 556.8 um), east of the pair at 554.2 um and
2 um clear of where the removed pair stood among the pins' access; its stacks stand in the
same egress merger field as the pair at 554.2 um, not in the pin strip. The port buffers then
move to within 4 um of this pair. On engine run 28 the drop is VSS 0.77% and VDD 0.66%, both at
the egress merger's edge registers. The two pairs 2.6 um apart left that field's M3 short of
tracks: the ECO's route ended with 12 markers at their stacks, and one reached sign-off. For
engine run 29, the half-pitch pairs east of the lanes are no longer drawn: of
them, east_straps.tcl took out the one at 542.8 um and kept the one at 554.2 um, so only the
outer pair and the main grid's pair at 548.7 um remain east of 540 um. Between them no cell is
more than 4.1 um from a stack of its rail, and the edge registers stay 7.2 um from one, as on
run 28. On engine run 29 sign-off reads VSS 0.78% (5.46 mV) and VDD 0.73% (5.12 mV), both at
the egress merger's edge registers again, and its routing check finds no marker; the ECO's own
route ended with one short at the outer pair's VSS stack, which sign-off does not find.

The second point of run 26 at the same drop was two BUFx8 register-tree branches in
neighbouring rows of the west zone, 4 um from a pair and on one shared VSS rail (66 uW
together, the largest cell powers of the top). Since the branches are now BUFx16f, which draw
more, flow/engine/tree_branches.tcl puts each branch over the middle of an M7 pair,
where its rails meet the via stacks, and moves a branch that would sit within four rows of
another eight rows north, onto rails of its own. On run 28 the branches read at most 2.5 mV of VSS drop (run 26: 7.3 mV).
Run 28 took the pair nearest the branch's own place, where the tree builder had left it. The
four west branches all sat at x = 85 um, while their leaves lie 8 to 44 um from the die's west
edge; the routed star of clkbuf_3_0_1_clk_regs (16 leaves, 54 fF) reached its farthest leaf,
76 um away, with 271 ps of slew and 90 ps of wire delay at FF, and that leaf's port registers
(u_dispatcher/head_seq[62] and two more) were clocked 52.2 ps after the mean at FF and 48.1 ps
at TT, against 45.45 ps. The branch now goes over the pair nearest its leaves' centre, in the
row of that centre, after up to three rounds in which a leaf moves to the branch whose leaves'
centre is over 30 um nearer than its own branch's (20 leaves a branch at most). On engine run 29
the port registers spread 26.1 ps (SS), 28.9 ps (TT) and 30.0 ps (FF) about the mean.

Where the ECO route's last markers are M3 wires against a supply via stack, the flow takes out
that stack's V2 and V3 vias (``flow/engine/pdn_via_repair.tcl``, from the router's report); the
rail keeps its vias at the straps on either side, 11 um away. The router's own repair
(``-repair_pdn_vias``) checks the whole die again after the route, and on engine run 35 that
check took the router's session past the machine's 47 GB. Read against the 63 markers of that
run's first detailed route, the script cleared the 62 on M3 against a supply net by taking out
110 supply vias. On engine run 22 all five of the ECO route's last markers
were of that kind, in the west zone. The ECO route of engine run 26 still fell from 19 to 3
markers in its last three rounds when it stopped at 15 rounds, and one marker reached
sign-off; the router now has 25 rounds, and stops early once it is clean.

Clocking
--------

=============== =============== ======== ========
Clock           Port            func     shift
=============== =============== ======== ========
``clk``         ``clk``         909 ps   5 ns
``axil_clk``    ``axil_clk``    1,818 ps 5 ns
=============== =============== ======== ========

``axil_clk`` is the DPU's divide-by-two of the core clock, delivered with its rising edges
aligned to those of ``clk`` at our boundary. The two are one synchronous pair, and no
synchronizer sits between them. Paths between them are timed like any other, so a path
from one to the other has one ``clk`` period. Only ``axil_regs`` and the AXI4-Lite slave
use ``axil_clk``.

The modes are ``func`` and ``shift``. In ``shift`` the scan enable is 1 and both clock
ports run at 200 MHz. Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes.

================= ========================== ========================
Top ports         Budget outside the engine  Against
================= ========================== ========================
``ing_*``         400 ps in and out          ``clk``
``egr_*``         400 ps in and out          ``clk``
``ctr_*``         450 ps in and out          ``clk``
``s_axil_*``      900 ps in and out          ``axil_clk``
all others        40% of the period          their clock
================= ========================== ========================

Budgets count from the mean clock arrival at the top's registers of their clock.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's budgets are set from the routed top of engine run 22, measured in sta sessions that
load the design as flat timing does (sign-off's netlists and extractions; the measuring script is
not kept): the latest arrival at a lane input (or the latest
requirement at an output) at SS, and the earliest arrival at an input at FF, each against the
mean clock arrival at that lane's registers, worst over the eight lanes. The budget is the
share of the period left outside the lane (``constraints/mee_lane.sdc``, and the same figures
under ``[[timing.port]]`` in ``signoff/mee_lane.toml``).

=============================== ============ ================ ============ ============
Interface                       Latest (SS)  Earliest (FF)    Budget max   Budget min
=============================== ============ ================ ============ ============
Input bus (``in_*`` data)       see below    6.2 to 121.3 ps  70%          40 ps
Input credits (out)             55.5%                         60%          0
Output bus (out)                53.7%                         60%          0
Grants and counter credit (in)  49.5%        -5.3 to 104.6 ps 55%          0
Trailer head (out)              54.8%                         60%          0
``rst_n``                       10.1%        -26.3 to 13.2 ps 20%          0
``scan_in``, ``scan_en``        (shift)      28.5 to 188.3 ps 60%          0
``scan_out``                    (shift)                       60%          0
=============================== ============ ================ ============ ============

The far columns' input bus is the only tight interface. On run 22 its worst bit (lane 3,
``in_data[33]``) reached the lane's first cell 836 ps after the lane's mean clock arrival,
through a 401 ps stage behind an edge that no limit held; with the 150 ps edge (Lane views)
and repeaters once a column it is planned at 70%, which leaves the lane 248 ps after the
uncertainty. The same bus arrives early at the near columns (6.2 ps after the mean at FF on
lane 1), so with an earliest arrival of 0 the lane put hold buffers on its input paths, four of
them (about 100 ps at SS) on ``in_data[33]``. The top now holds the input bus 40 ps past the mean
arrival, where its near columns have 150 to 440 ps of setup slack, and the lane's input paths
need no hold buffers. The other interfaces keep 60% or take 5% of the period over what run 22
used. ``rst_n`` arrived up to 26.3 ps early at FF, which flat timing reads as the 4.8 ps hold
miss into lane 5; its budget stays at 0 and the top must meet it.

Lane boundary, top against flat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-boundary`` times every lane's worst boundary paths twice: with the lanes' timing
views, as the top's sign-off reads them, and flat with both netlists and their extractions
(``make flat-timing``). Setup is read at SS and hold at FF, in functional mode. On engine run 22
(views at an ideal edge, no input limit) the views read every lane's input paths more kindly
than flat timing, by 61 to 157 ps in setup and 13 to 24 ps in hold:

====== ======================== ======================== ======================== ========================
Lane   Setup into (views, flat) Hold into (views, flat)  Setup out of             Hold out of
====== ======================== ======================== ======================== ========================
0      303.1, 221.4             26.7, 12.9               214.9, 205.0             12.1, 10.5
1      370.2, 309.5             21.8, 1.5                306.8, 285.8             11.7, 14.9
2      156.0, -1.3              20.0, -3.7               328.3, 301.5             67.6, 72.8
3      -2.2, -135.8             54.7, 37.4               311.2, 296.4             13.9, 14.3
4      244.6, 134.2             18.3, 1.3                207.9, 193.9             11.8, 12.7
5      295.4, 213.3             17.5, -4.8               321.7, 296.9             15.9, 20.5
6      193.0, 81.9              17.1, -0.8               396.4, 379.5             13.4, 14.7
7      122.1, 13.9              17.5, 4.1                314.1, 303.9             14.9, 13.0
====== ======================== ======================== ======================== ========================

On engine run 25, with lane run 5's views at the 150 ps edge and the limit at the pins, the views
read every lane's input and output setup more harshly than flat timing (by 10 to 34 ps into the
lanes and 3 to 18 ps out of them); hold into the lanes is within 7 ps either way, and hold out
of the lanes is still read more kindly, by 8 to 15 ps:

====== ======================== ======================== ======================== ========================
Lane   Setup into (views, flat) Hold into (views, flat)  Setup out of             Hold out of
====== ======================== ======================== ======================== ========================
0      114.3, 138.0             65.6, 72.8               307.8, 320.4             12.7, -0.5
1      206.3, 236.8             25.5, 20.7               386.6, 393.5             12.8, 3.1
2      99.2, 132.1              34.5, 37.3               367.6, 372.8             16.6, 7.4
3      44.7, 73.6               21.5, 19.4               277.8, 290.1             12.3, -0.3
4      150.4, 174.6             16.0, 15.1               303.1, 316.7             10.2, -3.1
5      226.4, 260.3             22.7, 15.7               379.1, 381.6             9.4, 1.7
6      45.3, 70.3               55.4, 61.6               395.7, 409.7             13.5, 1.0
7      53.9, 63.6               22.1, 23.1               253.4, 271.8             13.1, -1.4
====== ======================== ======================== ======================== ========================

The remaining gap is on the lanes' outputs at FF, where flat timing reads hold 8 to 15 ps worse
than the views' clock-to-output arcs give: the views hold the lane's nominal clock-to-output, of
which the top's early derate took only 5% (Hold out of the lanes). The view cells now carry an
early derate of 0.88.

On engine run 26, with lane run 7's views (the same lane) and that derate, the views read setup
into and out of every lane and hold out of seven lanes more harshly than flat timing. Hold into
six lanes is read 0.6 to 7.9 ps more kindly, and hold out of lane 7 by 1.0 ps, all with positive
slack in flat timing:

====== ======================== ======================== ======================== ========================
Lane   Setup into (views, flat) Hold into (views, flat)  Setup out of             Hold out of
====== ======================== ======================== ======================== ========================
0      115.6, 139.9             28.7, 28.1               282.5, 297.5             10.2, 10.8
1      187.8, 218.3             26.4, 23.0               365.3, 374.2             11.4, 14.1
2      129.8, 165.4             19.5, 11.6               406.7, 408.5             16.4, 21.8
3      16.9, 44.7               26.3, 23.3               360.0, 372.1             11.5, 12.8
4      147.5, 171.4             39.7, 42.1               252.8, 266.3             12.3, 13.7
5      248.1, 279.4             20.2, 15.4               369.5, 375.9             16.0, 19.7
6      151.7, 175.8             81.8, 86.8               386.5, 397.3             12.0, 13.5
7      62.4, 84.4               22.2, 23.4               314.9, 333.1             14.7, 13.7
====== ======================== ======================== ======================== ========================

The hold gap into the lanes is the on-chip variation inside the lanes. The views are written
without derates, so a hold constraint holds the lane's nominal clock insertion and input path,
and the top's derates do not reach a constraint. Flat timing gives the lane's cells and nets the
top's 5%, which delays the capture clock inside the lane and speeds up the input path. On engine
run 30 at FF, flat timing with the lanes' cells and nets at their nominal delays
(``tests/cases/flat_lanes_without_ocv.sdc``) reads hold into every lane 7.6 to 9.5 ps better
than with the derate, and then at least as well as the views on every lane:

====== ===================== ===================== =====================
Lane   Views                 Flat                  Flat, lanes nominal
====== ===================== ===================== =====================
0      34.0                  41.8                  49.4
1      19.8                  13.9                  23.3
2      20.6                  12.4                  21.9
3      27.9                  25.2                  34.4
4      22.9                  20.1                  29.5
5      20.9                  13.9                  23.4
6      26.4                  23.3                  32.6
7      23.0                  24.2                  33.3
====== ===================== ===================== =====================

Most of it is on the clock side (with nominal clock paths alone, hold into lane 1 reads 20.4 ps
and into lane 5 20.5 ps). Hold out of lanes 0 and 7, where the views read 1.1 and 2.7 ps more
kindly, has the same cause: without the lanes' derate flat timing reads 18.0 and 19.2 ps there,
so the lanes' early launch takes a little more than the views' early derate of 0.88 covers.
Every such path keeps at least 9.6 ps of hold in flat timing, which is the check that holds the
lane boundary.

The top's own ports are read differently too. Both analyses count the port budgets from the
mean clock arrival of the registers they see: the top's sign-off sees its own registers only
(the lanes are macros there), flat timing sees the lanes' 36,976 as well, whose mean is earlier.
On engine run 26 at FF the flat reference was a lane register at 381.3 ps while the ingress
port registers, balanced to the top's mean, clocked at about 464 ps, so flat timing found 184
hold misses from ``clk`` inputs (worst -8.8 ps, ``ing_data[57]``) that the top's sign-off
passes. The budget handed over is the top's; the flow repairs the hold of every ``clk`` input
20 ps beyond it (``-min`` input delay of -20 ps in the flow's mode only), so that both readings
pass. Inside the lanes, flat timing read four placements' hold into the trailer SRAM at -3.1
to 0 ps at FF where the lane's sign-off read +1.7 ps; the lane's hold repair margin went from
10 to 20 ps.

The setup gap is the slew at the lane pins (Lane views). The hold gap of 13 to 24 ps on every
lane, and the 10 to 27 ps of setup on the outputs, come from the lane's clock pin: the views
were taken with an ideal clock edge there, while the top's tree delivered 44 to 143 ps of
transition at SS, which delays the lane's own tree in flat timing. The views now take the clock
pin at a 150 ps edge where a late clock is the pessimistic one (hold constraints and
clock-to-output arcs) and at an ideal edge where an early one is (setup constraints).

Clock tree
~~~~~~~~~~

* In the lane, the tree is built from the ``clk`` pin in the middle of the spine edge.
  The port registers of ``lane_input`` and ``lane_output`` are kept within 45 ps (5% of
  the period) of their mean arrival.
* The ``axil_clk`` tree stays in the west zone and is balanced to the ``clk`` arrival
  there, because the paths between the two clocks have one ``clk`` period.

Release 1.2 revises the top's ``clk`` tree and the distribution of ``scan_en`` to recover
power and area. The RTL, the lane, the outline, the pins, the budgets and the constraints'
bars stay as released. The revised tree is described first. Its figures will come from the
release 1.2 build's ``make signoff``, which has not been made yet, so none is given here. The
released tree of release 1.1 follows, and its figures are those of engine run 30 unless another
run is named.

Revised tree (release 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^

The insertion delay cannot shrink much. The far lane pins lie about 530 um from the ``clk`` pin
on the west edge, so they arrive at about 350 ps at SS at best, and the lanes' registers about
200 to 260 ps after their pins. The revised tree therefore has no insertion target (C1). It aims at
the skew between registers that exchange data, and at the part of each clock path that the two
registers of a path do not share, since clock OCV and hold repair act on those.

The revision was planned as three groups of registers (port registers early, the lane-facing
registers at the lanes' register arrival, the stages between scheduled) on a register tree of
their own, with the lanes on a trunk of their own. Two parts of that plan did not hold:

* The port budgets count from the mean clock arrival at the top's registers, and sign-off holds
  every register on a port path within 45.45 ps (5% of the period) of that mean. An early port
  group would fail that item, and the ``ctr_`` budget that called for it (C2) counted from the
  ``clk`` pin's edge, which the released constraints do not. The port registers stay within
  45.45 ps of the mean (``flow/engine/port_balance.tcl``), as in release 1.1.
* Separate trees for the lanes and for the registers gave more hold to repair than release 1.1's
  tree, not less: the lane boundary then shares only the first buffer at the ``clk`` pin, and the
  tree builder still splits the free registers from the gated ones at the root. Four trials of
  this grouped tree are in engine runs 31 and 32. It stays as an option
  (``ENGINE_CLOCK_TREE=grouped``).

The revised tree (``ENGINE_CLOCK_TREE=merged``) is one tree for every sink of ``clk``:

* The registers that no clock gate drives go behind one buffer for each 50 um square of the core
  (``flow/engine/free_clusters.tcl``), so that the tree builder sees no register on ``clk``
  itself. It then builds one tree over the lanes, the clock gates and these cluster buffers,
  balanced by each sink's own insertion delay, instead of a register tree split from the rest at
  the root behind a delay chain. The clock gates are nodes of that tree, and the registers share
  their path with their neighbours, the lanes' among them.
* Each lane pin has a fixed last driver, a BUFx12f 2 um outside the lane (``lane_drivers.tcl``),
  so that its edge and wire stay inside the window that the lane's views were written for, from
  an ideal edge to 150 ps (Lane views, C3). Flat timing reports each lane pin's edge and each
  lane's insertion against its view.
* Each lane is then delayed, ahead of its driver, until its registers (its pin plus the view's
  latency) meet the mean arrival of the top's registers (``clock_schedule.tcl``). A lane already
  later is left as it is.
* No column branch is built (C4): the builder's tree already shares each lane's path with the
  docks and dispatcher registers beside it.
* The scan chains are stitched by placement within their zone, as in release 1.1.
* ``scan_en`` gets a buffer tree that the flow times (``ENGINE_SCAN_ENABLE_TREE=1``,
  ``scan_enable_tree.tcl``): the placement's fan-out buffers on the enable are replaced by
  clusters of at most 16 loads behind a BUFx4f and groups of at most 6 upward, to every SE pin,
  every clock gate's test input and every lane's ``scan_en`` pin. It aims at no more than 2.5 ns
  at SS and 15 buffers in series. There is no RTL change and no added pipeline stage, so the test
  protocol at the port stays as released (Scan).
* The hold repairs (after the tree, at global route and in the ECO) may use the kit's delay cell
  ``HB4xp67_ASAP7_75t_R`` (``ENGINE_HOLD_CELLS``, ``hold_cells.tcl``), which the platform's
  dont-use list bars with every other fractional-drive cell. Each repair takes one cell, so a
  second round with the platform's buffers takes the paths where the delay cell would break setup.

On the baseline's placement at the tree stage, before any hold repair, this tree left 73.9 ns of
hold (with the flow's 10 ps margin, at FF) to repair against release 1.1's 109.7 ns, most of the
gain on paths from the lanes (3.5 ns against 29.1 ns), and its repair inserted 7,901 buffers
against 9,582 (engine run 32, trial 6). With the ``scan_en`` tree and the delay cells, a trial
build routed clean and passed every sign-off check at the top that did not need the lane's own
sign-off, with 6,636 hold cells against run 30's 14,294 (engine run 32, trial 8). The figures of
the release come from its ``make signoff``, which has not been made yet.

The revision is judged on a full ``make signoff`` from a clean checkout, against engine run 30:

============================================= ================================== ========================
Figure                                        Engine run 30                      Aim for release 1.2
============================================= ================================== ========================
Top hold buffers, by cause                    14,294 (3,391 on port paths, 2,844 at most 9,000
                                              on scan hops, 2,578 between trees,
                                              2,464 at the lane boundary, 3,017
                                              other)
Unshared clock path at FF, each crossing kind not in the run's record            against run 30
``clk`` insertion by group, SS and FF         365 / 672 / 774 ps at SS and 228   against run 30
                                              to 488 ps at FF, over every top
                                              register
Top cells, cell area                          61,152, 8,879.4 um2                against run 30
Clock power, total power on the workload      clock 12.9 mW at SS (census,       against run 30
                                              default activity), total 235.0 mW
                                              (TT, workload)
Worst setup (SS), hold (FF)                   +5.4 ps, +2.9 ps                   at least 0
``scan_en``, farthest flop (SS)               8.2 ns, 111 buffers in series      2.5 ns, 15 buffers at most
Sign-off                                      SIGNOFF PASS at both levels, flat  the same
                                              timing passing
============================================= ================================== ========================

Released tree (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The released tree was planned as follows:

* The top's ``clk`` tree is a trunk rooted at the middle of the spine, with equal branches to
  the two zones and a tap at each lane column (R20). A trunk rooted at the west edge would put
  the east zone's port registers about 150 ps late against 45 ps allowed.
* The docks and the dispatcher's lane bus registers are clocked near the lanes' own
  port-register latency, which the lane's timing view gives.

The top's ``clk`` tree is the stock tree builder's, and it is rooted at mid-spine: the
``clk`` pin stands on the west edge at the spine's height, two repeaters carry the clock to
the middle of the die, and there it splits into the builder's two trees, the register tree
(``clkbuf_0_clk_regs``) and the tree of the lanes and the clock gates (``clkbuf_0_clk``).
On engine run 20 both roots stand within 0.2% of the die's sides from its middle
(280.6, 198.6 and 280.4, 199.1 um against 281.8, 199.0 um), and each tree's first level runs
west and east through three BUFx8 at the same distances (35, 81 and 127 um), so both zones
get equal branches (R20). ``make figures`` measures the roots on the final database and fails
beyond 10% of the die's sides. The taps at each lane column are the builder's own leaves.

The builder puts the lanes and the clock gates on one macro tree, balances the lanes' clock
pins against the insertion delay in the lane's timing view (202 to 258 ps), and delays the
gated branches with them, while the free registers get a tree of their own. After the tree,
``flow/engine/clock_balance.tcl`` replaces the free registers' delay chain by one that meets
the gated registers' mean arrival at the slow corner, and puts a chain at the root of the
short ``axil_clk`` tree to meet the key commit unit's ``clk`` arrival. In engine run 14 the
gated registers arrive at 807.7 ps on average, the free ones at 796.5 ps and the ``axil_clk``
registers at 788.0 ps (slow corner, placement parasitics). The insertion delay is large because
every gated branch follows the lanes'. On the routed top of engine run 17, with its sign-off
extraction, the top's ``clk`` registers arrive between 560.3 and 803.6 ps at the slow corner
and the port registers spread 54.7 ps about their mean, against 45.5 ps allowed.

On engine run 30 the top's ``clk`` registers arrive 365 to 774 ps after the pin at SS (mean
672 ps), the lane pins 336 to 434 ps, and the lanes' own registers about 200 to 260 ps behind
their pins. Since the gates hang on the lanes' tree, the register tree runs behind a nine-buffer
delay chain (``register_delay_*``) to meet them, and the two trees share only the trunk to
mid-die. The worst lane bus setup path shares its clock path with its lane only up to
``clkbuf_0_clk`` and pays 30.3 ps of clock OCV. The top carries 14,294 hold buffers, 23.4% of
its 61,152 cells, of which 3,391 are on port paths, 2,844 on scan hops, 2,578 between the trees
and 2,464 at the lane boundary (``make engine-clock-census``). ``scan_en`` reaches its farthest
flop through 111 buffers in series (8.2 ns at SS), which the flow's repairs built on a net that
no mode times (Scan).

Steps after the tree balance the port registers and the lane reset stages:

* The lanes' reset stages (``lane_reset[*].stage``) stand on the spine beside their lanes.
  They leave the clock for the tree builder, so the register tree does not reach along the
  whole spine for 24 flops. The first stage of each lane then goes on the nearest leaf of the
  register tree (``flow/engine/reset_stages.tcl``), since it takes the core reset across the
  die; the two later stages hang on a BUFx4 of their own, fed from their lane's clock net.
  Hung on that net directly, 30 to 110 um of wire from a leaf driver sized for the lane's pin
  alone gave their clock pins 119.4 ps of slew at TT against 60 ps (engine run 20); behind the
  buffer they read at most 47.4 ps at SS with placement parasitics.
* ``flow/engine/tree_branches.tcl`` moves a register-tree leaf that hangs on a far branch
  to the nearest level-3 branch (engine run 20: two west-zone leaves that the builder fed
  through 330 um of wire from mid-die, the core reset synchronizer's among them). It then
  makes every level-3 branch a BUFx16f: on engine run 25 the BUFx8 branches that carried 56
  to 57 fF of leaves and wire left 105 to 110 ps at SS and their leaves about 18 ps late, the
  latest port registers among them (``make engine-clock-branches``; resized in the timer
  alone, the same branches read 45 to 49 ps). One clock pin over 60 ps at TT on run 25
  (``u_counter_table_port/request_taken[2]``, 65.8 ps) lies behind a leaf whose own 30 fF net
  keeps it there with the branch resized (75.3 ps at SS); the leaf's net, not its branch, is
  the cause.
* ``flow/engine/port_balance.tcl`` puts a delay buffer ahead of every port register that
  is more than 12 ps early against the mean arrival, in up to four rounds. Routing adds
  about 11 ps more to the egress merger's lead, which is why the threshold is below the
  30 ps that the limit would allow. A port register more than 25 ps late moves to an earlier
  leaf within 40 um behind the same root; behind a clock gate whose leaves are all late, the
  gate's clock input moves instead. On run 20's placement this took the port registers'
  spread from 47.8 to 28.0 ps at slow (41.6 to 20.9 ps at fast), moving 2 registers and
  4 gates.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A 4 KiB page is 256 blocks and one tag-mask block. At 10 cycles a block a lane takes
2,570 cycles a page, so eight lanes carry 8 x 32,768 bits every 2,570 cycles, which is
112 Gb/s at 1.1 GHz. The target is 102 Gb/s. At 11 cycles a block the same count gives
102.0 Gb/s with no margin (R12).

The data has to keep up. A lane consumes one beat every 20 cycles. The credit loop of a
lane is 35 cycles at most:

============================================================================ ======
Step                                                                         Cycles
============================================================================ ======
lane's input register (second half of a beat) to its beat buffer             1
beat buffer to the pad XOR, whose pop lowers the held-credit count           1
held-credit count to the lane's credit register (``in_credit_data``)         1
lane's credit register to ``ing_credit`` (dispatcher's register and count)   3
``ing_credit`` to the fabric's sampling edge                                 1
fabric, credit pulse to the beat (the stated bound)                          24
ingress port register to the lane's input register                           4
total                                                                        35
============================================================================ ======

With two credits a lane receives two beats in every 35 cycles at least, which is within
the 40 cycles that two beats take to consume (S5). Because the pad FIFO holds pads ahead
of the data, the AES core does not wait in that loop. With one credit the loop would
have to be 20 cycles, which would depend on the fabric's response time.

The workload run measures the rate at the 24-cycle bound with 4 KiB pages and every counter
hitting, once with every lane loaded in turn and once with the pages in a fixed random lane
order, and reports the lower as ``FIGURE throughput_gbps``.

Latency
~~~~~~~

The bounds are 5 cycles on both paths. The ingress path is counted from the ingress port
register to the lane's input register holding the last half of a beat.

==================================== =========== ===========================
Register                             One beat    Second of two beats
==================================== =========== ===========================
ingress port register                0           1
dispatcher beat register             1           3 (wait register at 2)
lane bus register, first half        2           4
lane bus register, second half       3           5
lane input register, second half     4           6
cycles after the port register       4           5
==================================== =========== ===========================

A counter response or a descriptor never enters between the halves of a beat, because
DATA has strict priority and each lane's counter response waits in its own register (R3).

The egress path is counted from the lane's output register to the egress port register.
Every half passes the dock, the merger register and the port register, so the path is 3
cycles for a ciphertext block and for a trailer's second half. The merger's grant rules
keep it fixed under contention (R2). Counter-table requests have no bound.

``make latency`` measures both paths for every lane.

GHASH
~~~~~

A multiply takes 128 / ``GHASH_DIGIT_BITS`` cycles.

============ ============ ============================ ====================
Digit width  Multiply     4 KiB page (258 multiplies)  64 B record (6)
============ ============ ============================ ====================
32 bits      4 cycles     1,032 cycles                 24 cycles
16 bits      8 cycles     2,064 cycles                 48 cycles
============ ============ ============================ ====================

The AES core takes 2,570 cycles for the page and 50 for the 64 B record (five blocks),
so either width keeps up. The width is set after the first synthesis to bring the lane
nearest 27,000 cells. The lane had 36,269 cells at 32 bits and 31,741 at 16 (lane run 1),
so ``GHASH_DIGIT_BITS`` is 16.

IR drop
~~~~~~~

The limit is 3% per rail. The drops of the two levels add, so we share it out as 2.0%
inside a lane (12.6 mV at 0.63 V) and 1.0% at the top (6.3 mV). The lane takes the larger
share because its M6 straps are thinned by the reserved tracks. Each counter-cache macro
counts 5 mW and each tag-buffer macro 4 mW at full activity.

Scan
~~~~

Clock gates use the ICG cell with ``SE`` on ``scan_en``. The lane has two chains. The
top has 17:

* 16 chains, each through the top's ``clk`` flops along one lane bus (8 input and 8
  output buses) and one lane chain. An input-bus chain runs from ``scan_in`` through the
  dispatcher's flops for that lane into the lane. An output-bus chain runs from the lane
  through its dock and the merger to ``scan_out``. The other top ``clk`` flops are divided
  among these chains by position.
* one chain of the ``axil_clk`` flops

No chain crosses between the two clocks (R22). The synchronizer flops are not on any chain,
and no chain ends on a synchronizer's first stage.

The flow swaps every top flop for its SDFH twin before the floorplan and stitches the
chains after global placement (``flow/engine/scan_stitch.tcl``). Chain 2L runs from
``scan_in[2L]`` through the dispatcher's flops for lane L and a share of the other west
flops into the lane's chain 0, and then through a share of the east flops to
``scan_out[2L]``. Chain 2L+1 runs through a share of the west flops into the lane's chain
1, and then through dock L and a share of the east flops. Each share is a strip of
flops by position. In release 1.1 each segment is ordered by clock net and then in strips, so
that most shift paths stay inside one branch of the tree. In release 1.2 it is ordered by
placement within its clock group and zone (Clock tree). The port buffers of the scan ports
move beside their ports. Timing-driven global placement buffers the pre-stitch net from each
scan input to its lane, so the stitch moves every chain's head to the output of its port
buffer and takes the repeater string out: on engine run 26 the string still led the chain,
and ``scan_in[6]`` ran 0.64 ns east to x = 466 um and back to a first flop 15 um from the
west edge (-325 ps after the global route's repair).

======= ============ ================ ============
Chains  top, ahead   lane chain       top, behind
======= ============ ================ ============
2L      667          chain 0 (2,217)  45 or 46
2L+1    146 or 147   chain 1 (2,403)  297
16      358          none             none
======= ============ ================ ============

The counts are those of engine run 14.

The flow times the design in a mode of its own, with ``scan_en`` free, so that the shift
paths get hold repair too. Its constraints leave out the setup of paths from ``scan_en``,
which only counts in shift mode at 5 ns. In release 1.1 the enable's buffers are therefore
placed untimed, and release 1.2 gives the enable a timed tree (Clock tree). The scan inputs
keep their setup, since the sign-off's ``func`` mode times a scan input into its chain's first
SI pin at the port budget (engine run 25: -376.1 ps from ``scan_in[14]``). The sign-off modes have no exception here: ``func`` holds
``scan_en`` at 0 and ``shift`` at 1.

Cell mix
~~~~~~~~

SLVT cells are at most 35% of the cells at each level, and LVT is unrestricted.

Keys, flushes and errors
------------------------

Commit
~~~~~~

A commit replaces the key, the table base and the sequence start.

1. ``axil_regs`` accepts a COMMIT write only with all six WRITTEN flags set, the core out
   of reset and no commit pending. It raises the commit request.
2. ``key_commit`` takes the request when no commit is in progress. It copies the key,
   table base and sequence start into its staging registers and acknowledges. READY falls,
   and ``ing_cmd_ready`` a cycle later.
3. Once every lane's in-flight count is 0, the dispatcher sends a purge descriptor to
   every lane. The counter unit walks all 256 entries. It writes each dirty entry back to
   the old table, waits for the acknowledgement and writes the entry invalid (S1). The
   purge's descriptor credit returns when the walk is done. A flush still walking
   finishes first, because the purge queues behind it.
4. When all eight purge credits are back, the counter-table port takes the new table
   base and the dispatcher sends the new key to every lane. Each lane computes H and
   returns its key credit.
5. When all eight key credits are back, the dispatcher's sequence counter and the
   merger's next sequence number take the sequence start, and READY rises with
   ``ing_cmd_ready``.

A table error during the purge sets TABLE_ERROR, and that entry's counter is lost when it
is invalidated.

Flush
~~~~~

The dispatcher puts a flush descriptor into every lane's queue behind the descriptors
already there. The counter unit walks all 256 entries, writes each dirty one back, waits
for the acknowledgement and clears its dirty bit. Later descriptors of that lane wait
until the walk is done. FLUSH_BUSY falls when all eight flush credits are back, so every
counter used by a record taken before the FLUSH write is in the table by then.

Errors and refusals
~~~~~~~~~~~~~~~~~~~

The rules that verification needs are given in the interface specification, sections
Ingress, Counter table and AXI4-Lite registers. The design places them as follows.

* An illegal length is refused in the dispatcher. The command is stamped, no read is
  issued, and a refused-record descriptor makes the lane write an error trailer with
  status 1 (R15). The egress merger sets LENGTH_ERROR when that trailer leaves.
* A counter of all ones is never incremented. On a hit the counter unit leaves the entry as
  it was. On a miss the page is installed clean with that counter. The record gets status 3,
  and the egress merger sets COUNTER_EXHAUSTED when its trailer leaves.
* An error response from the counter table ends the operation with the entry as it was.
  A victim stays valid and dirty, and error data is never installed. The record gets
  status 2 (R9). The counter-table port sets TABLE_ERROR at the error response, and the
  egress merger sets it again when a trailer with status 2 leaves.
* A record with an error trailer sends no ciphertext, and the lane drops its data beats
  while returning their credits.
* ``axil_regs`` answers SLVERR by the rules of the interface specification, section
  AXI4-Lite registers (R7, R8).

Resets
------

Each clock domain has its own reset, and the two can be asserted and released in any
order. ``rst_n`` and ``axil_rst_n`` are asserted asynchronously and each passes a
two-stage ``reset_synchronizer`` in its own domain. All flops reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. Control state (valid bits, counters, state
machines, credit counts and pointers) is reset, and datapath registers are qualified by
it. While a domain is in reset, no port behind it accepts a transfer. Both clocks must
run during either reset, which is an integration requirement.

Core reset alone
~~~~~~~~~~~~~~~~

* Every ``clk`` flop is reset. Records in flight, queued descriptors, credits, the staged
  key, the lanes' keys and READY are lost. ``egr_up``, ``in_up`` and ``out_up`` fall.
* The fabric, the counter table and the packet engine are reset with the core and drop
  transfers in flight (an integration requirement). The counter-table port drops a stale
  counter-table response for another page, or one that comes while nothing is
  outstanding. It cannot tell a stale write acknowledgement for page P from the answer to
  a new read of P, so the counter table's reset with the core is what excludes that
  case (R6).
* ``axil_regs`` sees the core in reset within 3 ``axil_clk`` cycles. It then shows
  CORE_RESET, answers SLVERR to every write, cancels a commit or flush request, clears
  COMMIT_PENDING and clears WRITTEN. The register values stay, but they must be written
  again before a commit (R5).
* After the release each counter unit writes all 256 entries invalid before it grants
  its first descriptor credit, because the SRAM holds no reset state. Every credit count
  starts at zero, and each receiver grants its credits once it sees its sender's level
  (``ing_up``, ``in_up``, ``out_up``, ``egr_up``).
* ``ing_cmd_ready`` stays 0 until a new key has been committed and every lane holds H (R4).

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

* Every ``axil_clk`` flop is reset. The key, table base and sequence start registers,
  WRITTEN and the sticky bits are cleared.
* The core is not disturbed. Its staged key stays in use, and an accepted commit runs to
  the end.
* The AXI4-Lite master must be reset with ``axil_rst_n``.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` is asserted for at least 300 ``clk`` cycles. The logic needs at most 7, along
two paths that run side by side:

============================================================================ =======
Step                                                                         Cycles
============================================================================ =======
synchronizer output falls, its first sampling edge may resolve late           2
reset pipeline to the lanes                                                  3
lane's own input register on ``rst_n``                                       1
every lane and top flop resets, gated ones too because the gate opens        1
**core logic, total**                                                        **7**
core reset level registered for the register block                           2
sampled on the next ``axil_clk`` edge                                        2
request cancelled and CORE_RESET shown on the following edge                 2
**register block, total (3** ``axil_clk`` **cycles)**                        **6**
============================================================================ =======

The bus stations and credit counts at the top reset from the same synchronized reset
within the core's 7 cycles. No pipeline has to drain. The AES, GHASH and lookup
pipelines, the credit links and the handshakes to ``axil_clk`` all lose their state at
the reset edges above, because their valid bits and counts are reset. The counter caches
are written invalid after the release, so they add nothing here. The remaining margin
covers the peers that are reset with the core and an AXI4-Lite transaction in flight,
which the register block answers with SLVERR.

``axil_rst_n`` is asserted for at least 16 ``axil_clk`` cycles. The logic needs at most 4:
2 for the synchronizer and its first sampling edge, 1 for every ``axil_clk`` flop and the
slave's channel outputs to reset, and 1 for the core to see the register block in reset
and drop its pending status events.

Signalling between the clocks
-----------------------------

The pair is synchronous, so the signals between the domains are timed paths. Each is a
level, held until acknowledged where it carries an event, so no pulse is lost or doubled
(R16).

================== ============ =====================================================
Signal             Direction    Scheme
================== ============ =====================================================
commit request     to ``clk``   level, four-phase with the core's acknowledge
flush request      to ``clk``   level, four-phase, acknowledged when the flush is done
key, base, start   to ``clk``   held stable while a commit is pending
AXI reset state    to ``clk``   level
error events       to AXI       level, four-phase with the register block's acknowledge
READY              to AXI       level
core reset state   to AXI       level
================== ============ =====================================================

The rules for a reset of one domain are these (S2):

* Each domain sees the other's reset state as a registered level.
* While either domain is in reset, a requester drops every request not yet taken, and a
  receiver treats the request as low.
* While a receiver is in reset, its acknowledge follows the request. The handshake is
  therefore at rest when both are out of reset, and no event is seen.
* The minimum lengths above let each side see the other's reset before it ends.

No false commit follows a reset of one domain. The core takes an accepted COMMIT at the first
``clk`` edge after the write's handshake, so an AXI4-Lite reset never finds one that it has not
taken.

============== ============================ ================================================
Reset          Commit state                 Outcome
============== ============================ ================================================
AXI4-Lite      taken by the core            commit completes from the staging registers
core           requested, not taken         request cancelled, WRITTEN cleared
core           taken by the core            staged key lost, request cancelled, WRITTEN
                                            cleared, COMMIT_PENDING cleared
both           any                          everything cleared
============== ============================ ================================================

In every case the request is low and WRITTEN is clear when both domains are out of reset,
so no commit starts until software has written all six registers and COMMIT again.

Counter table layout for software
---------------------------------

The counter table holds one 64-bit counter for each identifier, the last value used. Its
address includes the engine ID, so each of the four engines of the DPU has its own
2**55 bytes of the table behind one table base, and engines never overwrite each other's
counters (S3). The fabric can map that space sparsely. The address formula is given in the
interface specification, section Counter table.

* Software must zero the table of a key before the key is first committed.
* Page numbers and device-state record identifiers share entries. That is safe because
  the counter is incremented on every use and the kind is part of the seed.
* A key that was in use at a core reset must never be committed again, because its dirty
  counters were lost. The same holds for a key whose purge reported TABLE_ERROR.
* A flush makes the table current for every record taken before it, and the entries stay
  cached and clean.
