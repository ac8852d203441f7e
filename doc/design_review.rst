Design review
=============

The plan was reviewed against the requirements before any design work. Each finding
below was shown with a failing case, and the plan was fixed for every one. No
requirement was eased. The covering runs are bench runs (``+test=...``), make targets,
layout runs and sign-off checks. A run that does not exist yet is marked planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Seq 7 on lane 0 and seq 8 on lane 6 were popped a cycle apart. Lane 0 was busy
       with its tag buffer or a ciphertext beat, so seq 8 reached the egress port first.
     - serious
     - Each lane advertises the low 10 bits of its oldest finished trailer's sequence
       number, and the merger grants trailer slots only to the lane that holds the next
       one.
     - Trailer-order assertion in every bench run. ``+test=mixed`` with adjacent
       sequence numbers on a far and a near lane while the near lane's output bus is
       busy (planned).
   * - R2
     - Eight lanes each sent a beat in consecutive cycles. The last block waited 7 cycles
       in the merger and reached the port 11 cycles after its lane's output register.
     - serious
     - Beats wait inside the lane until the merger grants a slot, at most one grant a
       cycle and only with an egress credit. The path after the output register is a
       fixed 3 cycles.
     - ``make latency`` with all lanes launching together and with egress credits
       withheld and restored. Every beat of every lane within 5 (planned).
   * - R3
     - Two beats back to back to a column-3 lane, or a counter response between the
       halves of a beat, put the last half in the lane register 6 or 7 cycles after the
       port.
     - serious
     - No station in the middle of the spine, strict priority for DATA halves, and a
       counter-response register per lane. The path is 4 cycles, and 5 for the second of
       two beats back to back.
     - ``make latency`` with counter responses and descriptors colliding with data
       halves, and a fabric that returns beats at once (planned).
   * - R4
     - A command arrived after a core reset and before the first commit. The lanes ran
       with key 0 and H = 0.
     - serious
     - ``ing_cmd_ready`` stays 0 from reset until a key is committed and every lane
       holds H.
     - ``+test=resets``, a command offered in the first cycle after each reset and
       before the commit (planned).
   * - R5
     - The counter cache's SRAM came up with about a quarter of its entries valid and
       dirty. The first miss wrote a random counter over another page's table entry.
     - serious
     - After every core reset the counter unit writes all 256 entries invalid before its
       first descriptor credit. A core reset clears the key and WRITTEN, and a key in use
       at a core reset is never committed again.
     - Signoff gatesim from random and all-ones SRAM contents. ``+test=resets``, a core
       reset in mid-traffic and then a commit without rewriting the key (SLVERR) (planned).
   * - R6
     - Lane 2 read page P, a core reset came, and lane 2 then missed on page Q. The late
       answer for P was taken as Q's counter. Credits across the reset were lost or
       doubled.
     - serious
     - Credit counts start at zero and receivers grant after reset. The peers are reset
       with the core. ``ctr_rsp`` returns the request's tag (lane and page), and a lane
       drops a response it did not ask for.
     - ``+test=resets``, a stale counter-table response delivered after a core reset (planned).
   * - R7
     - A table base written during a core reset got OKAY and was dropped. The first miss
       then read the wrong address.
     - serious
     - Configuration registers are on ``axil_clk``, and every write answers SLVERR while
       the core is in reset.
     - ``+test=resets``, an AXI4-Lite write in each cycle of a core reset and in the first
       cycle after it (planned).
   * - R8
     - An AXI4-Lite reset during the drain zeroed the key waiting for the lanes, which
       then loaded key 0 or none.
     - serious
     - The commit copies key, table base and sequence start into staging registers on
       ``clk``. Writes and commits while a commit is pending answer SLVERR.
     - ``+test=resets``, an AXI4-Lite reset during a pending commit. ``+test=axi``, a key
       write during a pending commit (planned).
   * - R9
     - A victim's write-back failed and the miss still installed the new page, so the
       victim's counter existed nowhere. A read error installed 0.
     - serious
     - An error ends the operation with the entry unchanged, the record gets an error
       trailer and a sticky status bit is set.
     - ``+test=errors``, an error on a write-back and on a read (planned).
   * - R10
     - With the north row at y = 175 the lane's M6 tracks sat 0.024 um off the top's.
       Columns at x = 128 and 226 put about 1,100 M5 pins off track.
     - serious
     - The outline and every placement keep the lane's M5 pins and M6 tracks on the top's
       tracks in both orientations.
     - ``make lane-check``, seen to fail once on a lane moved off grid (planned).
   * - R11
     - About 1,250 wires cross every x of the spine against about 1,100 usable M4 and M6
       tracks.
     - serious
     - The far columns' buses take the reserved M6 tracks over the nearer lanes. Spine
       cells are fed by via stacks. The spine height is confirmed at global route.
     - Top global route with no overflow, with the congestion map and the bus plan
       recorded (later).
   * - R12
     - At 11 cycles a block the engine carries 102.0 Gb/s with no margin, and one lost
       cycle a page gives 101.97.
     - minor
     - The next seed is loaded at the edge that ends the last round, so a block takes 10
       cycles (112 Gb/s).
     - ``+test=workload``, ``FIGURE throughput_gbps`` (planned).
   * - R13
     - With 16-bit digits a 64 B record needed 7 multiplies (56 cycles) against 55 for AES.
     - minor
     - The length is in the header, so a record of n blocks costs n + 2 multiplies.
     - ``+test=mixed``, back-to-back 64 B records on one lane at the AES rate (planned).
   * - R14
     - A window of 64 records for the whole engine left seven lanes idle behind one
       4 KiB page.
     - minor
     - At most 64 records in flight a lane (the tag buffer), with no order FIFO.
     - ``+test=mixed``, one lane busy with pages while the others take small records (planned).
   * - R15
     - A 4,160 B command wrapped the 8-bit block offset and reused pads 0 to 3.
     - minor
     - Illegal lengths are refused with an error trailer and no read.
     - ``+test=errors``, illegal lengths including 4,160 B (planned).
   * - R16
     - One-cycle pulses between ``clk`` and ``axil_clk`` were lost or doubled.
     - minor
     - Every signal between the clocks is a level held until acknowledged, or a toggle.
     - ``+test=resets``, each reset in each cycle of a transfer between the clocks (planned).
   * - R17
     - A synchronous reset did not reach registers behind a closed clock gate.
     - minor
     - The ``clock_gate`` wrapper ORs the reset into the enable.
     - Four-state simulation after reset, no control output unknown (planned).
   * - R18
     - A flush could race a hit between reading an entry and clearing its dirty bit.
     - minor
     - The flush is a counter-unit operation like any other, one at a time.
     - ``+test=axi``, a flush while records hit the entries being flushed (planned).
   * - R19
     - The kit's 256 x 128 model ORs writes, and its 64 x 256 model is an empty stub.
     - minor
     - Our own behavioral models of both macros.
     - Every bench run and signoff gatesim (planned).
   * - R20
     - A clock trunk rooted at the west edge put the east zone's port registers about
       150 ps late against 45 ps allowed.
     - minor
     - The trunk is rooted at the middle of the spine, with equal branches.
     - Signoff clocks check at the top (planned).
   * - R21
     - Sizing the lane from synthesis alone leaves out scan, hold buffers, taps and
       repair, about 8 to 13 points of utilization.
     - minor
     - The outline is re-derived from the placed lane.
     - ``make lane-check``, utilization of the placed lane (planned).
   * - R22
     - The plan gave 17 scan ports without saying which flops each chain holds.
     - minor
     - 16 chains each through the top's ``clk`` flops along one lane bus and one lane
       chain, and one ``axil_clk`` chain. No chain crosses clocks or ends on a
       synchronizer's first stage.
     - ``make lane-check`` for the chains, and the scan shift simulation through every
       chain (planned).
   * - R23
     - ``in_kind`` has room for four kinds only, with no code left for flush or for the
       lane's answers.
     - minor
     - A flush travels as a descriptor operation, and the lane reports H and a finished
       flush by returning that message's credit.
     - ``+test=axi``, FLUSH_BUSY and READY against the lanes' credits (planned).

Second review
-------------

The plan was reviewed again after the first fixes. These findings changed the commit,
the resets, the table address and the ingress credits.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A commit left the counter cache valid. Counters of the old key went to the new
       table, and pads repeated.
     - serious
     - Purge at commit. Each lane writes its dirty entries back to the old table, waits
       for the acknowledgements and invalidates all 256. The new key and table base then
       apply.
     - ``+test=axi``, a commit after traffic with dirty entries. The old table holds every
       counter, and no seed repeats under a key (planned).
   * - S2
     - A reset of one domain alone turned a commit toggle into a false commit.
     - serious
     - Each domain sees the other's reset state. Requests not yet taken are cancelled
       while either is in reset. The four-phase level handshake comes back to rest
       without an event. A commit is accepted only with all WRITTEN flags set.
     - ``+test=resets``, each reset alone in each cycle of a commit. No commit is taken
       after the release (planned).
   * - S3
     - Engines sharing one counter table overwrote each other's counters.
     - serious
     - The engine ID is part of the table address, 2**55 bytes for each engine.
     - ``+test=mixed`` with a nonzero engine ID, every ``ctr_req_addr`` checked (planned).
   * - S4
     - Initial credits were lost when the two ends of a link left reset in different
       cycles.
     - serious
     - ``ing_up`` and ``egr_up`` at the top, ``in_up`` and ``out_up`` on the lane links.
       Receivers grant initial credits only after seeing the sender's level.
     - ``+test=resets``, the fabric and the packet engine released some cycles after the
       core, with every credit counted (planned).
   * - S5
     - With one ingress credit a lane the 102 Gb/s depended on the fabric's unstated
       response time.
     - serious
     - Two credits a lane with matching buffers, and a stated bound of 24 cycles from a
       credit to its beat.
     - ``+test=workload`` with the fabric answering at the 24-cycle bound (planned).
