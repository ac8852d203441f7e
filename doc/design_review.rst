Design review
=============

The findings below are cases in which the plan failed a requirement, each found before the
design work it concerns and given with the fix made to the plan. No requirement was eased.

The last column names the run that covers each case on the present RTL: a bench run
(``+test=...``), ``make latency``, ``make lane-check``, the Murphi models (``make model``),
or a layout or sign-off run. A run is named only where it drives the case and checks the
outcome, and it passes. Where a run covers part of a case, the part left open is named too.
A case with no covering run is marked planned, with its reason, and a layout or sign-off
run that has not been made yet is marked not run yet. Each entry of the last column starts
with its state: covered, partly covered, closed (a layout case settled by the runs named)
or planned.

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
     - Covered. The bench's trailer-order check in every run. ``+test=credits`` gives
       adjacent sequence numbers to a far and a near lane in each of four column pairs, with
       a long record keeping one of the two busy and egress credits at half rate.
   * - R2
     - Eight lanes each sent a beat in consecutive cycles. The last block waited 7 cycles
       in the merger and reached the port 11 cycles after its lane's output register.
     - serious
     - Beats wait inside the lane until the merger grants a slot, at most one grant a
       cycle and only with an egress credit. The path after the output register is a
       fixed 3 cycles.
     - Covered. ``make latency`` with all lanes launching together, egress credits withheld
       and restored, and credits in bursts. Egress takes 3 cycles on every lane, against a
       bound of 5.
   * - R3
     - Two beats back to back to a column-3 lane, or a counter response between the
       halves of a beat, put the last half in the lane register 6 or 7 cycles after the
       port.
     - serious
     - No station in the middle of the spine, strict priority for DATA halves, and a
       counter-response register per lane. The path is 4 cycles, and 5 for the second of
       two beats back to back.
     - Partly covered. ``make latency`` with back-to-back beats, fabric credits usable one
       cycle after the pulse, and misses among the data. Ingress takes 5 cycles on every
       lane. The run does not count the collisions. A probe of the dispatcher, not kept,
       found descriptors waiting behind data on every lane, and counter responses on lanes 0
       to 5 but none on lanes 6 and 7.
   * - R4
     - A command arrived after a core reset and before the first commit. The lanes ran
       with key 0 and H = 0.
     - serious
     - ``ing_cmd_ready`` stays 0 from reset until a key is committed and every lane
       holds H.
     - Covered. Every core reset in ``+test=resets``, ``sweep``, ``axi``, ``errors`` and
       ``credits`` is followed by a command offered from the release. The bench fails on
       ``ing_cmd_ready`` before the commit and checks the first records after it, which need
       the key and H.
   * - R5
     - The counter cache's SRAM came up with about a quarter of its entries valid and
       dirty. The first miss wrote a random counter over another page's table entry.
     - serious
     - After every core reset the counter unit writes all 256 entries invalid before its
       first descriptor credit. A core reset clears the key and WRITTEN, and a key in use
       at a core reset is never committed again.
     - Partly covered. ``+test=resets``: a core reset in mid-traffic leaves valid, dirty
       entries, and the next records must use the new table's counters. COMMIT without a new
       key, or with one key word, answers SLVERR. The pipeline model (``make model``) reads
       the SRAM as undefined after each reset. The bench's SRAM models start at zero, and
       sign-off gatesim from random and all-ones contents is not run yet.
   * - R6
     - Lane 2 read page P, a core reset came, and lane 2 then missed on page Q. The late
       answer for P was taken as Q's counter. Credits across the reset were lost or
       doubled.
     - serious
     - Credit counts start at zero and receivers grant after reset. The peers are reset
       with the core. ``ctr_rsp`` returns the request's tag (lane and page), and a lane
       drops a response it did not ask for.
     - Covered. ``+test=errors``: responses held across a core reset are delivered after it,
       each while its lane waits for another page, and must be dropped. ``+test=races``
       delivers one against the key message. Data and egress credits are counted through
       every core reset. The protocol model (``make model``) covers the stale response.
   * - R7
     - A table base written during a core reset got OKAY and was dropped. The first miss
       then read the wrong address.
     - serious
     - Configuration registers are on ``axil_clk``, and every write answers SLVERR while
       the core is in reset.
     - Covered. ``+test=resets`` and ``+test=axi`` offer a write of TABLE_BASE_LO in every
       AXI4-Lite cycle from before a core reset to after its release, and ``+test=resets`` a
       read in every cycle too. A write taken from the sixth cycle of the reset to the
       release must answer SLVERR, one taken 8 cycles or more after the release OKAY, and
       every read must return the last write answered OKAY, so a write in either window
       changed nothing unless it answered OKAY. ``+test=sweep`` moves a COMMIT write over 16
       cycles of the start of a core reset.
   * - R8
     - An AXI4-Lite reset during the drain zeroed the key waiting for the lanes, which
       then loaded key 0 or none.
     - serious
     - The commit copies key, table base and sequence start into staging registers on
       ``clk``. Writes and commits while a commit is pending answer SLVERR.
     - Covered. ``+test=sweep``: an AXI4-Lite reset in each of 16 cycles of a COMMIT while
       the old key drains. Both outcomes occur, a commit taken runs with its key, and a KEY0
       write during it answers SLVERR. ``+test=axi``: key, table base, sequence start,
       COMMIT and FLUSH written during a pending commit answer SLVERR.
   * - R9
     - A victim's write-back failed and the miss still installed the new page, so the
       victim's counter existed nowhere. A read error installed 0.
     - serious
     - An error ends the operation with the entry unchanged, the record gets an error
       trailer and a sticky status bit is set.
     - Covered. ``+test=errors``: a read error on a page whose table entry is 41, over a
       clean page of the same cache entry. The record gets status 2 and TABLE_ERROR, the
       table keeps 41, the clean page still hits, and the next record of the page reads 41
       and uses 42. An error on a dirty write-back gives status 2 and TABLE_ERROR, the next
       FLUSH writes the victim's counter, and the victim then hits. Both models
       (``make model``) include table errors.
   * - R10
     - With the north row at y = 175 the lane's M6 tracks sat 0.024 um off the top's.
       Columns at x = 128 and 226 put about 1,100 M5 pins off track.
     - serious
     - The outline and every placement keep the lane's M5 pins and M6 tracks on the top's
       tracks in both orientations.
     - Covered. ``make lane-check`` on the placed lane (outline, M5 and M6 tracks, reserved
       M6 tracks in both orientations, pins), and ``make lane-check-fails`` fails on a lane
       0.024 um too tall, as it must. ``make engine-floorplan-check`` reads the eight lane
       placements back from the placed top (orientation, M5 pins and M6 shapes on the top's
       tracks, slots, channels): on engine run 22's placed and final databases it passes (56
       passes, every lane FIRM, 0 of 291 M5 pins and 0 of 470 M6 shapes off track, channels
       8.016 um), and on engine run 26's placed database it passes again. Its failing case,
       ``make engine-floorplan-check-fails`` (lane 6 moved by a fraction of a track), fails
       as it must on run 26 (the lane off its slot, 291 of 291 M5 pins and 448 of 448 M6
       shapes off track, 0.032 um into the spine).
   * - R11
     - About 1,250 wires cross every x of the spine against about 1,100 usable M4 and M6
       tracks.
     - serious
     - The far columns' buses take the reserved M6 tracks over the nearer lanes. Spine
       cells are fed by via stacks. The spine height is confirmed at global route.
     - Closed at global route, with a taller spine. Engine run 13's global route overflowed
       by 520,473 with a west-zone fence 210 um tall, run 14's by 110,820 with a fence of
       94 x 89 um and strips over every unreserved M6 track in the lane's abstract, and run
       15's by 25,753 with the lane's own M6 shapes as obstructions, 77% of it where the
       fence's outputs turned over the first lane column to reach a 40 um spine. With the
       spine as tall as the fence (90 um) the global route has no overflow and detailed
       routing ends clean (engine runs 16 and 17; congestion maps and pictures in runs/).
       Engine run 20's global route has no overflow either (usage 12.6%); its detailed
       route left markers under two east-zone supply pairs, and after those were taken out
       the ECO's route ended with 3 M3 markers against supply shapes in the west zone.
       Engine run 22's global route has no overflow (usage 12.5%), and its routes end with
       5 M3 markers against supply via stacks in the west zone. The bus plan's figures are
       in the specification (Bus plan of the routed top, ``make engine-bus-plan`` on engine
       run 22). The bus plan now separates M6 over the lanes from M6 in the spine: on engine
       run 22, of 78,671 um of bus M6, 1,237 um lies over the lanes and 828 um on reserved
       tracks, and the input buses to the far columns carry their M6 in the spine, where the
       fix had planned them on the reserved tracks over the nearer lanes. On engine run 30 the
       global route has no overflow, the ECO's incremental route leaves one GCell at the east
       edge over by one track, and sign-off finds no routing marker. The ECO router's last two
       M3 shorts, at the outer east pair's via stacks, are removed by its own supply-via
       repair, which splits those two vias (run 30 record).
   * - R12
     - At 11 cycles a block the engine carries 102.0 Gb/s with no margin, and one lost
       cycle a page gives 101.97.
     - minor
     - The next seed is loaded at the edge that ends the last round, so a block takes 10
       cycles (112 Gb/s).
     - Covered. ``+test=workload`` prints ``FIGURE throughput_gbps`` and fails below 102. It
       gives 112.09 Gb/s, and the sign-off bench check reads the same figure.
   * - R13
     - With 16-bit digits a 64 B record needed 7 multiplies (56 cycles) against 55 for AES.
     - minor
     - The length is in the header, so a record of n blocks costs n + 2 multiplies.
     - Planned. No run measures the 64 B record rate, because the specification gives no
       figure for it. ``+test=credits`` sends 70 records of 64 B to one lane but checks no
       rate.
   * - R14
     - A window of 64 records for the whole engine left seven lanes idle behind one
       4 KiB page.
     - minor
     - At most 64 records in flight a lane (the tag buffer), with no order FIFO.
     - Covered. ``+test=busy_lane``: lane 5 takes 4 KiB pages back to back while the other
       seven take 64 B records, 48 a lane between two pages, with trailers in sequence
       order. The small records must keep 80% of their rate alone (93% at best, because
       their trailers wait for the page). The run passes at 80.0%, with each page taking
       about 3,180 cycles against 2,570. Every bench run fails if a lane takes a command
       with 64 records in flight, and ``+test=credits`` fills lane 4 to that limit.
   * - R15
     - A 4,160 B command wrapped the 8-bit block offset and reused pads 0 to 3.
     - minor
     - Illegal lengths are refused with an error trailer and no read.
     - Covered. ``+test=errors``: lengths of 0, 32, 65, 4,160 and 8,191 B among legal
       records. Each gets a length-error trailer and no read request, and LENGTH_ERROR is
       set.
   * - R16
     - One-cycle pulses between ``clk`` and ``axil_clk`` were lost or doubled.
     - minor
     - Every signal between the clocks is a level held until acknowledged, or a toggle.
     - Covered. ``+test=sweep`` and ``+test=status_sweep``: a core reset and an AXI4-Lite
       reset each started in each of 16 cycles of a COMMIT write, a FLUSH write and a STATUS
       write of 1, with their transfers to the core. FLUSH_BUSY falls, a flush runs
       completely or not at all and never twice, a core reset keeps the sticky bits, and the
       STATUS write clears its bit exactly when it answers OKAY. An AXI4-Lite reset never
       cancelled a flush, because the core had always taken it first. ``+test=resets``
       places both resets at random points of traffic.
   * - R17
     - A synchronous reset did not reach registers behind a closed clock gate.
     - minor
     - The ``clock_gate`` wrapper ORs the reset into the enable.
     - Partly covered. ``make xcheck`` (in CI) runs both synthesized netlists in Icarus with
       four states, and every control output of the engine is known from 20 cycles into
       reset. It sees a register behind a gate only where that register reaches a control
       output, and the mutant in which the reset no longer opens lane 3's key clock gate
       still survives the bench. Sign-off gatesim passes at both levels (lane run 4; engine
       run 17, 22 items).
   * - R18
     - A flush could race a hit between reading an entry and clearing its dirty bit.
     - minor
     - The flush is a counter-unit operation like any other, one at a time.
     - Covered. ``+test=mixed``: a flush under random traffic on pages already in the cache,
       after which the table must hold every counter used before the FLUSH. ``+test=races``
       sets a flush against a commit and a flush's write-back against the purge. The
       pipeline model (``make model``) runs the flush as one operation among the others.
   * - R19
     - The kit's 256 x 128 model ORs writes, and its 64 x 256 model is an empty stub.
     - minor
     - Our own behavioral models of both macros.
     - Covered. Every bench run and ``make latency`` use our models, and so do both levels'
       sign-off gatesim runs, which pass (lane run 4, 22 items on engine run 17).
   * - R20
     - A clock trunk rooted at the west edge put the east zone's port registers about
       150 ps late against 45 ps allowed.
     - minor
     - The trunk is rooted at the middle of the spine, with equal branches.
     - Closed (engine run 22). The stock tree builder roots both of its trees at the
       die's middle, and the clock pin on the west edge reaches them through two repeaters:
       ``make figures`` measures the roots on the final database and fails beyond 10% of the
       die's sides (engine run 20: 0.2% and 0.1%; a 0.01% tolerance fails, as it must), and each
       tree's first level runs west and east through three BUFx8 at 35, 81 and 127 um. The
       port registers' balance comes from steps after the tree (specification, Clock tree):
       delay buffers for early registers, and from engine run 21 late registers and their clock
       gates moved to earlier leaves (spread at placement 47.8 to 28.0 ps at slow). Sign-off's
       port skew was 54.7 ps on run 17 (265 over) and 56.0 ps on run 20 (3 over); on run 22
       it passes at SS, TT and FF, on run 25 it failed again (49.4 ps on 25 registers), on
       run 26, the release build, it passes, and on run 28 it fails at TT and FF (52.2 ps at
       FF on 3 registers behind a leaf 76 um from its branch). With the leaves reclustered to
       their nearest branch it passes on runs 29 and 30 (31.1 ps at FF on run 30).
   * - R21
     - Sizing the lane from synthesis alone leaves out scan, hold buffers, taps and
       repair, about 8 to 13 points of utilization.
     - minor
     - The outline is re-derived from the placed lane.
     - Covered. ``make lane-check`` holds the placed lane's utilization between 40 and 52%.
       Lane run 2 re-derived the outline from the utilization after global route, and run 3
       used it. The present outline (102.384 x 153.632 um) has no run record of its own;
       routed in lane run 4, the lane's utilization is 52.0% (``make figures``).
   * - R22
     - The plan gave 17 scan ports without saying which flops each chain holds.
     - minor
     - 16 chains each through the top's ``clk`` flops along one lane bus and one lane
       chain, and one ``axil_clk`` chain. No chain crosses clocks or ends on a
       synchronizer's first stage.
     - Covered. ``make lane-check`` finds both lane chains holding every scan flop, with SE
       from ``scan_en``. The top's 17 chains are stitched in the flow
       (``flow/engine/ scan_stitch.tcl``), the reset synchronizers' flops on none.
       ``make scan-shift`` shifts a pattern through both chains of the routed lane (2,217
       and 2,403 flops, pass), and fails on a lane netlist with one scan enable tied low. On
       the routed top (engine run 17) all 17 chains pass: 2,846 to 2,930 flops on each
       ``clk`` chain with its lane's, and 358 on the ``axil_clk`` chain; on engine runs 22 and
       26 all 17 pass again (run 26: 2,881 to 2,898 flops on each ``clk`` chain). Sign-off's crossings check passes.
   * - R23
     - ``in_kind`` has room for four kinds only, with no code left for flush or for the
       lane's answers.
     - minor
     - A flush travels as a descriptor operation, and the lane reports H and a finished
       flush by returning that message's credit.
     - Partly covered. ``+test=mixed`` and ``+test=axi``: FLUSH_BUSY reads 1 from the FLUSH,
       and when it falls the table holds every counter used before the FLUSH. At every
       commit ``ing_cmd_ready`` rises only after the purge, and the records after it need H.
       The lanes' credits are not seen at the ports, so a mutant in which the dispatcher
       does not wait for lane 4's key credit survives.

Second review
-------------

These findings were made on the plan after the first fixes. They changed the commit, the
resets, the table address and the ingress credits.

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
     - Covered. ``+test=mixed`` commits under traffic with keys A, B, A, B and their own
       tables. At every commit of every run the old table must hold every last counter, and
       no pad seed may repeat in a run. ``+test=races`` sets the purge against a write-back.
       Both models (``make model``) check it.
   * - S2
     - A reset of one domain alone turned a commit toggle into a false commit.
     - serious
     - Each domain sees the other's reset state. Requests not yet taken are cancelled
       while either is in reset. The four-phase level handshake comes back to rest
       without an event. A commit is accepted only with all WRITTEN flags set.
     - Covered. ``+test=sweep``: each reset alone in each of 16 cycles of a COMMIT write and
       its transfer. After a core reset no commit follows without a new key, and a COMMIT
       write that an AXI4-Lite reset interrupts before its handshake never takes effect. ``+test=resets`` ends with an
       AXI4-Lite reset alone and no commit after it.
   * - S3
     - Engines sharing one counter table overwrote each other's counters.
     - serious
     - The engine ID is part of the table address, 2**55 bytes for each engine.
     - Covered. Every run checks each ``ctr_req_addr`` with the engine ID, and the pad seeds
       carry it. ``+test=mixed``, ``+test=errors`` and the second ``+test=resets`` run use
       engine IDs 2, 1 and 3.
   * - S4
     - Initial credits were lost when the two ends of a link left reset in different
       cycles.
     - serious
     - ``ing_up`` and ``egr_up`` at the top, ``in_up`` and ``out_up`` on the lane links.
       Receivers grant initial credits only after seeing the sender's level.
     - Covered. ``+test=credits`` raises ``ing_up`` 1,500 cycles after each core reset, and
       the other runs 8 cycles after. The packet engine there grants its first egress credit
       2,000 cycles after ``egr_up``, and after the last reset 4,000 cycles, with eight
       records waiting and exactly as many credits as their beats, so one lost credit stops
       them. Every run fails on a data credit while ``ing_up`` is 0 or on a third credit,
       checks two a lane at idle, and never grants an egress credit while ``egr_up`` is 0.
   * - S5
     - With one ingress credit a lane the 102 Gb/s depended on the fabric's unstated
       response time.
     - serious
     - Two credits a lane with matching buffers, and a stated bound of 24 cycles from a
       credit to its beat.
     - Covered. ``+test=workload`` with every fabric credit answered after 24 cycles gives
       112.09 Gb/s against 102.

Clock tree review for release 1.2
---------------------------------

These findings were made on the plan of release 1.2, which changes only the top's clock and
scan-enable distribution, before any change to the flow. They set the revised tree's aims, its
groups, the lane pins' last stage and the column branches. The RTL, the lane, the outline, the
pins, the budgets and the constraints' bars stay as released, and none of the covering runs has
been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The lane clock pins were aimed at 200 ps. The far columns lie about 530 um from the
       ``clk`` pin on the west edge, and at 0.66 ps/um or more their pins cannot arrive before
       348 ps at SS. A register tree balanced to them could not come down to a mean of 480 ps
       either.
     - serious
     - No insertion target. The revision aims at the skew between groups of registers that
       exchange data and at the part of their clock paths that they do not share, and the
       insertion is reported by group.
     - Planned. Not run yet: the clock census (``make engine-clock-census``) of the release 1.2
       build's ``make signoff``, with the unshared clock path at FF for each kind of crossing
       and the ``clk`` insertion by group.
   * - C2
     - With one register tree balanced to the lanes at 430 ps, the ``ctr_`` outputs missed by
       67 ps. They must leave 909 - 450 - 25 = 434 ps after the edge, and the clock-to-output
       alone is 49 ps at SS. The gap of about 250 ps between the port registers and the lanes
       also stayed on the first short hop.
     - serious
     - Planned: the port registers an early group with targets from the output budgets, about
       345 ps for ``ctr_`` and about 400 ps for ``egr_`` at SS, and the stages between them and
       the lanes scheduled. Not built, since the failing case does not arise under the released
       constraints: their budgets count from the mean clock arrival at the top's registers, not
       from the edge at the ``clk`` pin, and sign-off holds every register on a port path within
       5% of the period (45.45 ps) of that mean (the sign-off command's timing help, clocks
       item). A port group earlier than the rest would fail that item. The port registers stay
       within 45.45 ps of the mean, as in release 1.1.
     - Planned. Not run yet: the port budgets and port skew in sign-off of the release 1.2
       build's ``make signoff``, and the hold buffers on port paths in its clock census.
   * - C3
     - A trunk of few stages gave the lane pins slower edges than the views were written at. A
       BUFx12f into 23 fF takes 29.5 ps behind a 20 ps edge and 45.8 ps behind a 160 ps one,
       so the lanes' registers arrived 10 to 16 ps late, which flat timing showed first as hold
       at FF.
     - minor
     - Each lane pin has a fixed last driver and wire, which keep its edge inside the window
       that the views were written for (``flow/engine/lane_drivers.tcl``, built).
     - Planned. Not run yet: flat timing (``make flat-timing``) of the release 1.2 build. Its
       report of each lane pin's edge and each lane's insertion against the view is not written
       yet.
   * - C4
     - Column branches for the dispatcher and merger registers ran eight return trunks of up
       to 380 um and moved the split between the trees into short hops.
     - minor
     - Planned: column branches only for the docks and for the dispatcher registers of the
       nearest column. Not built: the revised tree is one tree for the lanes, the clock gates and
       the free registers (specification, Clock tree), so the builder's own branches carry each
       lane with the registers beside it, and no return trunk exists.
     - Planned. Not run yet: the hold buffers between trees and at the lane boundary in the
       clock census of the release 1.2 build. At the tree stage, before repair, the hold from
       the lanes fell from 29.1 ns to 3.5 ns (engine run 32, trial 6).
