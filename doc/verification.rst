Biskra-MEE verification
=======================

The top-level testbench ``mee_engine_tb`` (``tb/mee_engine_tb.sv``) drives
``mee_engine`` through its ports alone and checks it against behavioral models
written from the interface specification. It reaches nothing inside the design,
uses no DPI and writes no files. A separate latency run (``tb/latency_tb.sv``)
taps the lane ports inside the engine to measure the bus latencies.

Testbench
---------

``clk`` takes its period from ``+period_ns`` and ``axil_clk`` toggles on every rising
edge of ``clk``, so the two rise together. The bench drives every input on a falling
edge of ``clk`` and samples every output on the rising edge, in one monitor process,
so the models see each cycle in a fixed order.

The models are:

* AES-128 and multiplication in GF(2^128) in the GCM bit order. At time 0 of every run
  they are checked against the AES standard (FIPS-197), Appendix C.1, and against test
  case 2 of the GCM specification (McGrew and Viega, The Galois/Counter Mode of
  Operation): H, the ciphertext block and the GHASH value.
* The construction of the specification: seeds, the two header blocks, the tag, the
  trailer, the lane hash and the counter-table address with the engine ID.
* The memory fabric. It takes read requests with random backpressure, returns each
  lane's data in request order and spends one credit a beat. Each credit becomes usable
  a set or random number of cycles (1 to 24) after its pulse. ``ing_up`` rises a set
  number of cycles after ``rst_n``.
* The counter table, a sparse memory with random ready and random response delay. It
  can fail the next read or write-back of a lane, and can keep the responses pending at a
  core reset to deliver them afterwards as stale responses.
* The packet engine. It grants egress credits only while ``egr_up`` is 1, from a set number
  of cycles after it rises (0 to 4,000), holds at most a set number outstanding (1 to 63), and
  can withhold credits, trickle them or stop after a set total.
* An AXI4-Lite master on ``axil_clk`` with independent read and write channels.

The bench keeps its own model of the committed key, the table base, the next sequence
number and the last counter used for every page under the current key. The expected
counter of a record is the last one used, or the table's value on first use, plus one.
A commit takes effect in the model when ``ing_cmd_ready`` rises after it.

Checks on every run
-------------------

* Every ciphertext block and every tag equals the model's, so the counter, key, sequence
  number and header are those the specification requires.
* Trailers leave in strictly increasing sequence order, each with the expected fields
  and status, on the record's lane, after all of its ciphertext.
* Ciphertext of a lane leaves in record order and block order, with ``egr_last`` on the
  last block.
* No pad seed (key, counter, identifier, engine ID, kind) is used twice in a run,
  across commits and resets.
* Read requests match the legal commands in order. An illegal length issues none.
* Counter-table requests carry the right lane and page, the address
  ``TABLE_BASE + (engine_id * 2**52 + P) * 8``, at most one outstanding a lane, and
  write-backs never lower the table's value.
* At a commit, every record of the old key has left and the old table holds every last
  counter before ``ing_cmd_ready`` rises.
* No command is taken before a commit has completed, and ``ing_cmd_ready`` falls during
  every commit.
* During a reset no transfer is offered or accepted: ``ing_cmd_ready``, ``ing_rd_valid``,
  ``ing_credit``, ``ctr_req_valid``, ``egr_valid`` and ``egr_up`` are 0 from the second
  edge of ``rst_n``, and every ready and response of the AXI4-Lite slave is 0 from the
  second edge of ``axil_rst_n``.
* No data credit is granted while ``ing_up`` is 0, a lane never holds more than two,
  and every lane is back at two when the engine is idle.
* No egress beat leaves without a credit, and no lane takes a command beyond 64
  records in flight. The bench itself fails if it grants an egress credit while ``egr_up``
  is 0.
* A watchdog ends every run.

Runs
----

Signoff appends ``+period_ns``. ``tb/run_bench.sh`` builds the bench and runs the list
below.

========================================= ==========================================================
Plusargs                                  Content
========================================= ==========================================================
``+test=workload``                        4 KiB pages, one per lane, all eight lanes loaded, counter
                                          hits after the first round, credits answered after 24
                                          cycles; then 320 of the same pages in a fixed random lane
                                          order; prints both rates and ``FIGURE throughput_gbps``
                                          as the lower (fails below 102)
``+test=mixed +engine_id=2``              64 B to 4 KiB, misses and dirty evictions, the same page
                                          twice in flight, flush under traffic and a clean flush,
                                          commits under traffic, keys A, B, A, B with their tables
``+test=resets +seed=1``                  core reset alone mid-traffic with a write and a read offered
                                          in every AXI4-Lite cycle from before it to after its
                                          release, command and commit refused after it (R4, R5, R7),
                                          AXI4-Lite reset alone with a write offered from its first
                                          cycle, both resets at minimum length from random states, no
                                          commit after a one-sided reset
``+test=resets +seed=2 +engine_id=3``     the same with other reset points and orders
``+test=sweep``                           core reset and AXI4-Lite reset in each of 16 cycles of a
                                          commit write and its transfer to the core, key write during
                                          a pending commit after the AXI4-Lite reset (R8, R16)
``+test=axi``                             register map, WRITTEN, two writes back to back, read taken
                                          with a write, COMMIT and FLUSH rules, writes while a commit
                                          is pending, W1C, STATUS during a core reset with a write
                                          offered in every AXI4-Lite cycle
``+test=errors +engine_id=1``             illegal lengths (R15), counters at all ones and one below,
                                          table read errors on pages at 0 and at 41, an error on a
                                          dirty write-back with the victim's counter flushed later
                                          (R9), stale responses after a core reset (R6)
``+test=credits``                         one egress credit at a time, egress withheld past 64
                                          records on a lane and restored, adjacent sequence numbers
                                          on far and near lanes (R1), credit trickle, ``ing_up``
                                          1,500 cycles and the first egress credit 2,000 cycles after
                                          each core reset, then 4,000 cycles with records waiting and
                                          exactly as many credits as beats (S4)
``+test=races``                           COMMIT written 0 to 2 AXI4-Lite cycles after FLUSH with a
                                          command offered as ready returns, a write acknowledgement
                                          of a flush on lane 4 timed against the purge descriptor,
                                          a stale response on lane 3 timed against the key message
                                          after a core reset, then a record on every lane
``+test=status_sweep``                    core reset and AXI4-Lite reset in each of 16 cycles of a
                                          FLUSH write and of a STATUS write of 1 to LENGTH_ERROR
                                          (R16)
``+test=busy_lane``                       64 B records on seven lanes alone, then beside 4 KiB pages
                                          back to back on lane 5, with the rate of both (R14)
``+test=dispatch``                        twenty 4 KiB pages of lane 6 back to back and a page of
                                          lane 1 behind them, then stale counter responses of lane 3
                                          against a held real one and against a data beat
========================================= ==========================================================

A command taken while ``ing_cmd_ready`` is still 1 in the six cycles after the response to a
COMMIT write belongs to the old key, because the core has not yet copied the new one. The bench
models it so, and the races run relies on it.

The races run places a counter response on a lane's bus in a set cycle after the COMMIT write.
The lane bus must then send the response and the purge descriptor, or the response and both
halves of the key message, one after the other. Each window is five cycles wide and centred
on the collision measured on the RTL in the working tree, because the cycle is not seen at the
ports.

Writes across a core reset are offered in every AXI4-Lite cycle, a new one in the cycle
after the previous one is taken, and the resets runs offer a read of the same register in every
cycle too. A write taken from the sixth ``clk`` cycle of the reset until ``rst_n`` rises must answer
SLVERR, and a write taken 8 or more cycles after the release must answer OKAY. The 8 cycles are the
2 of the synchronizer and the 3 AXI4-Lite cycles in which the register block sees the change.
A write inside either window may get either answer, but every read must return the last write
answered OKAY before it, so a write answered SLVERR has changed nothing.

The status sweep checks after each reset that FLUSH_BUSY is 0, that no counter is written back
while records run on cached pages with no FLUSH, and that the next FLUSH writes every dirty counter
exactly once. Across an AXI4-Lite reset a flush must be either complete or not started. A core
reset keeps the sticky bits, and the STATUS write clears LENGTH_ERROR exactly when it answers OKAY.
An AXI4-Lite reset clears every sticky bit, none comes back by itself, and the next errors set
them again.

The busy-lane run counts the trailers of 64 B records on seven lanes, first alone and then beside
lane 5 taking 4 KiB pages back to back, with 48 records a lane between two pages. Those 48 wait
for the trailer of the page before them, so beside the pages the rate cannot exceed 7 x 48 records
in the 2,570 cycles of a page. Even with the lanes at the AES bound of 50 cycles a record (0.14
records a cycle) that is 93% of the rate alone, so the run fails below 80%. A window of 64
records for the whole engine would allow 63 records a page, below 20%.

The random-lane phase of the workload run starts once the balanced phase has drained. Its 320
commands take the eight pages of the balanced phase in an order drawn by a 32-bit xorshift from
a fixed seed, so the lane of every command is its page's lane, every counter still hits, and
every run offers the same sequence (49, 39, 41, 40, 38, 41, 35 and 37 pages on lanes 0 to 7).
The rate is taken between 1/8 and 7/8 of its ciphertext blocks. Commands are taken in order, so
a lane that holds all the records it may take stops the commands of every lane behind it. The
seed was picked among thirteen with a queue model of the lanes: with sixteen places in front of
each lane the model gives it 112 Gb/s, and with one four-entry command queue for all lanes
89 Gb/s (88.84 Gb/s measured on such RTL). The RTL gives 112.10 Gb/s. Some other seeds give the
model below 102 Gb/s even with the sixteen places, from the imbalance of the tail, and the bench
measures only this one draw.

The dispatch run offers twenty 4 KiB pages of lane 6 from one cycle, then a page of lane 1,
with a sequence start of 0x7_0001_03f6, so that the low ten sequence bits wrap while most of
the burst waits in the lane's queue. All
twenty must be taken within 200 cycles of the first offer, which the lane's four descriptors and
sixteen records waiting in front of it allow, and the page of lane 1 within 20 cycles of its
offer. The stale cases put a 4 KiB page P1 on lane 3 with the fabric answering every credit
after one cycle, and a 64 B record P2 of lane 3 taken 60 cycles after it. The counter table
holds the answer to P2's read until the next beat of lane 3 enters the ingress port and sends
it in that cycle, so the top has to hold it while the lane's bus carries the beat. A response
tagged lane 3 with a page P3 that nothing has requested comes 1, 2 or 3 cycles after it, or
one cycle before it. A further case sends the stale response against a beat while lane 3 has
nothing outstanding. The bench checks that each response reaches the pins in its planned
cycle. Every record must complete with the model's ciphertext and trailer, and the run has a
stall watchdog: it fails when records are in flight and nothing moves at any port for 5,000
cycles.

The reset runs start from the state that random traffic leaves, and from the
simulator's random initial state where the run enables it. The sweep fails unless the
AXI4-Lite reset both cancels some commits and meets others already taken by the core,
so both outcomes are checked.

Latency run
-----------

``tb/run_latency.sh`` builds ``latency_tb``, which adds monitors on the ``in_*`` and
``out_*`` ports of ``u_lane_0`` to ``u_lane_7``. Ingress latency runs from the edge at
which the ingress port register takes a beat to the edge at which the lane's input
register takes its last half. Egress latency runs from the lane's output register
(the last half of a trailer) to the egress port register. The run loads all lanes
together with back-to-back beats, mixes counter responses and descriptors with data,
withholds egress credits and restores them, and sends egress credits in bursts. It
prints ``LATENCY lane=<l> ingress=<n> egress=<n>`` and fails above 5 cycles.

The run also holds the lanes' descriptor credits to the interface's rule. A lane may grant no
descriptor credit within 256 cycles of its ``rst_n`` rising, since it first writes its 256 cache
entries invalid at one a cycle, and none while ``in_up`` is 0. Every lane must grant at least
one. The run ends with ``BENCH PASS``, so that signoff can run it as the lane's extra bench.

Results
-------

Results at commit ae0e1b5, Verilator 5.046, ``+period_ns=0.909``, on a machine running a layout
beside the bench:

========================================= ======== ==========================================
Run                                       Time (s) Result
========================================= ======== ==========================================
``+test=workload``                        12.6     pass: balanced 112.09 Gb/s, random-lane
                                                   112.10 Gb/s (49, 39, 41, 40, 38, 41, 35
                                                   and 37 pages on lanes 0 to 7)
``+test=mixed +engine_id=2``              1.9      pass
``+test=resets +seed=1``                  1.3      pass (57 writes, 49 SLVERR in the reset,
                                                   first OKAY 6 cycles after the release)
``+test=resets +seed=2 +engine_id=3``     1.0      pass
``+test=sweep``                           3.4      pass (AXI4-Lite reset: 14 taken, 2 cancelled)
``+test=axi``                             0.5      pass
``+test=errors +engine_id=1``             0.9      pass (8 stale responses dropped)
``+test=credits``                         2.0      pass
``+test=races``                           1.3      pass
``+test=status_sweep``                    6.2      pass (AXI4-Lite reset: 16 flushes taken)
``+test=busy_lane``                       1.9      pass, 0.1321 records a cycle alone and
                                                   0.1057 beside the pages (80.0%)
``+test=dispatch``                        2.9      pass: 20 of 20 pages taken, the last 35
                                                   cycles after the first offer, the page of
                                                   lane 1 2 cycles after its offer; every stale
                                                   case completes with 5 stale responses sent
latency run                               1.3      pass, ingress 5 and egress 3 on every lane
========================================= ======== ==========================================

The twelve bench runs took 41.3 s together on that loaded machine. The workload run's
random-lane phase is most of it. Before the
runs for R7, R9, R14, R16 and S4 were added, we also ran
the first eight from random initial state (``+verilator+rand+reset+2``, two seeds) on a build without assertions, and all
passed. With assertions, assertions in ``trailer_queue``, ``counter_unit`` and
``lane_output`` fire at time 0 from random state, before the reset has reached the lanes,
so those runs fail. The random-state runs have not been repeated on the present bench.

The busy-lane run passes with no margin. Beside the 64 B records the page on lane 5 takes about
3,180 cycles against 2,570, and the small records behind each page wait for it, so they lose a
fifth of their rate. The fabric's credit delay (1 or 24 cycles) and an egress limit of 8 credits
do not change the figure, so the loss does not come from the fabric or the packet engine.

AXI4-Lite resets in the status sweep never cancelled a flush. At every offset the core had taken
the request before the reset reached it, or the master held a FLUSH offered during the reset and
it was taken after it, so the cancelled outcome is allowed but not reached.

Each main check was seen to fail on a faulty design: trailer order ignored in the
merger, the engine ID left out of the table address, and a counter not incremented.
These were private copies of the RTL and are not kept. The latency run was seen to fail
with its bound set to 4, and its credit check on a private copy with ``cache_ready`` of the
counter unit reset to 1 (every lane granted a descriptor credit 4 cycles after its reset).

The checks added for R7, R9, R14, R16 and S4 were each seen to fail on a private copy of the
bench with one expectation changed:

* a counter-table read error modelled as installing 0 (ciphertext of the page at 41 mismatches),
  a victim counter expected one higher after the flush, and a hit expected to read the table
* egress credits granted while ``egr_up`` is 0 (the bench check fires, and the engine loses those
  credits, so 16 records never leave), and one credit fewer than the beats of the late start
* no SLVERR window at either end of a core reset, and reads expected to follow writes answered
  SLVERR
* one write-back more expected from the first flush, FLUSH_BUSY expected 1 during a core reset,
  the W1C outcome inverted, a sticky bit expected after an AXI4-Lite reset, and a write-back
  expected with no FLUSH
* the busy-lane rate required at 120% of the rate alone

Mutation testing by signoff catches 44 of 50 mutants of the engine's draw (27 of 30, and 17
of 20 in control logic; ``signoff run signoff/mee_engine.toml --only mutants``, in CI) and 46
of 50 of the lane's draw (``signoff run signoff/mee_lane.toml --only mutants``, in ``make
signoff``) on the present benches and RTL. The lane's draw runs the engine bench and, as an
extra bench, the latency bench, which taps the lanes' ports inside the engine. Its mutated
``mee_lane`` replaces the module in all eight lanes, not only in ``u_lane_0``, so each mutant
acts on every lane.

The six survivors of the engine's draw change nothing that the ports can show, so no test can
catch them:

* Mutant 2, the purge case match of lane 7's ``counter_unit`` stuck at 1 in the logic of
  ``desc_done``, changes only the answer to operation codes 4 to 7. The mutated netlist still
  decodes code 1 ahead of the stuck match, so refused records are answered as before. The
  dispatcher sends only codes 0 to 3 (``dispatcher.sv`` lines 459, 534 and 536).
* Mutant 8, bit 20 of the merger's ``next_seq`` stuck at 0, is never read, because the merger
  compares only bits 9:0 (``egress_merger.sv`` line 107) and a carry never runs downward.
* Mutant 15 clocks slot 5 of lane 7's command queue on the falling edge. The slot's inputs
  come from registers of the rising edge, so in a simulation without delays the slot holds
  the same command either way (``dispatcher.sv`` lines 393 to 417).
* Mutant 92 opens the write of slot 14 of lane 6's command queue whenever the write pointer
  is at 14, with or without a command. The slot then takes the registered command until its
  own command comes. In that time the slot holds either nothing or, with the queue full, the
  entry that the head register already holds, which is not read from the slot again
  (``dispatcher.sv`` lines 389 to 417).
* Mutant 98, ``rsp_held`` stuck at 0 in lane 3's ``send_key_lower``, would let a KEY half go
  with a counter response in the same cycle. A response reaches the dispatcher only when the
  lane awaits it, and a KEY is sent only at the end of a commit, after the purge has taken
  every lane's last answer, so the two never meet (``dispatcher.sv`` lines 500 to 502).
* Mutant 105, ``key_credit[4]`` stuck at 1 in the dispatcher, removes two waits for lane 4. A
  KEY is sent only at the end of a commit, at least one purge of more than 1,500 cycles after
  the last KEY or reset, and the lane returns its key credit about 20 cycles after either, so
  the wait before sending never holds. READY can rise before lane 4 has H, but the dispatcher
  sends lane 4's KEY ahead of any later descriptor (``dispatcher.sv`` lines 501 and 502), and
  the lane computes H before it starts the pads of that descriptor.

Mutant 15 of the lane's draw, ``cache_ready`` stuck at 1, survived the engine bench. It grants
the descriptor credits before the cache is written invalid after a reset (``lane_input.sv`` line
183), which the engine's ports do not show: the only descriptor that can then arrive is the
purge of the first commit, and it waits in the lane's queue until the counter unit is idle. The
latency bench now holds the credit rule at every lane's ports. No descriptor credit may come
within 256 cycles of the lane's reset, since the single-port cache takes a cycle an entry, none
without ``in_up``, and every lane must grant one. With the mutant every lane grants its first
descriptor credit 4 cycles after its reset and the run fails, and the lane's draw counts it
caught (``latency_tb.test=latency``).

The four survivors of the lane's draw change nothing at the engine's ports or at the lane ports
that the latency bench reads:

* Mutant 6 keeps pad entry 0's clock gate shut during reset. The entry has no reset, and it is
  read only while ``pad_valid`` is 1, after a push that writes entry 0 first
  (``pad_generator.sv`` lines 188 to 225). Every reader of ``pad_data`` in ``lane_output``
  waits for ``pad_valid`` (lines 101, 133 and 141).
* Mutant 27 inverts ``state[1]`` on the hold path of HASH_START, so the pad generator would
  go to SEEDS while the AES core is busy. HASH_START follows a KEY message, which the top
  sends only to an idle lane, and an idle lane's core is ready, so ``aes_start`` is 1 in the
  first cycle of HASH_START (``pad_generator.sv`` lines 80 and 109 to 113).
* Mutant 106 inverts ``entry_dirty`` at its output, and the hold path of the register is one
  of its readers, so the register toggles in every cycle that does not load it. It is read
  only in UPDATE (``counter_unit.sv`` lines 127, 216, 223 and 302), always two cycles after a
  load in CAPTURE or FILL_WAIT (lines 206 to 212, 262 and 297 to 310), and there the two
  inversions cancel. A copy of the RTL with only the readers inverted fails the mixed and
  errors runs.
* Mutant 108 drops ``!response_error`` from line 304, so a failed victim write-back during a
  record loads the record's page into ``entry_page``. The counter unit then returns to IDLE,
  and nothing reads ``entry_page`` before the next CAPTURE reloads it. The page reaches only
  the lane's ``out_data`` while ``out_valid`` is 0 (``lane_output.sv`` line 356), which the
  dock does not take (``lane_dock.sv`` line 82). The errors run provokes this case on lane 0.

A further engine bench run, not kept, passed with each of the nine survivors of the earlier
draws. It committed a key during the cache clear after a reset with records waiting on every
lane, and on every lane it evicted a clean and a dirty entry, failed a victim write-back and
flushed afterwards. The lane's ``out_data`` while ``out_valid`` is 0, where mutant 108 shows, is
not specified, so no check reads it.

Mutant 91, bit 0 of ``flush_wait`` of lane 1 in the dispatcher stuck at 0, survived an earlier
bench. It lets
FLUSH_BUSY fall before lane 1 has finished its flush. The mixed run now ends with a flush in
which lane 1 holds several dirty counters and the table holds back the acknowledgement of its
first write-back for 600 cycles. FLUSH_BUSY must stay 1 until every write-back of every lane is
acknowledged, and every counter must then be in the table. With the mutant the mixed run fails
there (FLUSH_BUSY falls with 23 of 25 dirty counters written), and without it the run passes.
The full draw on this bench confirms it caught.

Checks on netlists
------------------

Two checks of our own run on netlists rather than on the RTL. Each was seen to fail on a
faulty input kept in ``tests/cases``.

* ``make xcheck`` (in CI) runs both synthesized netlists in Icarus with four states, with cell
  models that Yosys writes from the kit's Liberty at run time. Both resets start at time 0,
  ``axil_rst_n`` is released after 40 cycles and ``rst_n`` after 300, and 13 control outputs
  (the valids, readies, credits, ``egr_up`` and the AXI4-Lite responses) are sampled on every
  ``clk`` edge from 20 cycles into reset to 600 cycles after release. None may be unknown.
  Data buses qualified by a valid and ``scan_out`` are left out. Icarus rejects three enum
  conditionals in ``rtl/counter_unit.sv``, so the check runs on the netlists, and the script
  tries the RTL first on every run. It fails on ``tests/cases/xcheck_unreset_flop.sv``, which
  holds the ``egr_up`` register unknown after reset.
* ``make scan-shift`` traces every chain through the routed netlists, from ``scan_out`` back to
  ``scan_in``, through the lanes' own chains, and shifts a random pattern through each in
  Verilator with ``scan_en`` at 1. The output must equal the input delayed by the traced length,
  inverted at each SDFH stage. On the routed lane both chains pass (2,217 and 2,403 flops). It
  fails on ``tests/cases/scan_lost_enable.sed``, which ties one flop's scan enable low.

Not covered
-----------

* The 64 B record rate (R13) has no bound, because the specification gives no figure
  for it. The busy-lane run prints it for seven lanes (0.1321 records a cycle, about 53 cycles
  a record on each lane) and uses it only as the reference for R14. The workload run covers R12.
* Scan shift is not exercised by the bench (``scan_en`` is 0). ``make scan-shift`` shifts the
  lane's routed chains and the routed top's 17 chains through the lanes (engine run 17, all
  pass).
* The counter-cache index is not given at the ports, so evictions are provoked with
  pages that share their low 12 bits. The mixed run fails if no dirty write-back occurs.
* Three readings of the specification are built into the checks: the trailer of an
  illegal command leaves on ``lane(page)``, ``FLUSH_BUSY`` reads 1 from the accepted
  FLUSH write, and a read taken after a write of the same register returns the new value.
* Four more readings are built into the newer checks: the register block may answer a write
  either way for 8 cycles after ``rst_n`` rises, a core reset keeps the sticky bits, FLUSH_BUSY
  reads 0 once the register block sees a core reset, and a counter hit or a clean victim makes
  no counter-table request.
