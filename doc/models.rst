Models
======

The counter protocol decides whether a pad is ever used twice, so we check it in two small
Murphi models before the counter unit is written, and we keep a Python reference model of
the construction and of the engine at record level for the testbench.

Reference model
---------------

The package ``model/`` uses the Python 3.11 standard library only. It holds:

* AES-128 encryption (``model/aes.py``) and the GF(2^128) multiply and GHASH in the bit
  order of GCM (``model/ghash.py``)
* seeds, header blocks, tag, trailers, error trailers, the lane hash and the counter-table
  address (``model/construction.py``)
* a record-level engine (``model/engine.py``): register writes with their responses, commit
  with purge, flush, core and AXI4-Lite resets, the eight counter caches, a counter table with
  injected errors, and the egress stream with the counters used

The engine model finishes every operation at once. A commit drains, purges and applies in one
step, so COMMIT_PENDING and FLUSH_BUSY always read 0, and the flow control at the ports is left
out. It refuses (``ProtocolError``) a commit of a key that was in use at a core reset or lost a
counter in a purge, because the engine cannot see that rule being broken. ``check_egress``
accepts any observed egress stream that keeps the order the specification requires (block
order per lane, trailers in sequence order, each trailer after its ciphertext).

``make model-test`` runs ``tests/test_model.py`` (31 tests). AES is checked against the
worked examples of the AES standard (FIPS-197), Appendix B and Appendix C.1, and the round
key of Appendix A.1. GHASH is checked by building GCM from our AES and multiply and comparing
tags with ``AESGCM`` of the ``cryptography`` package. With the reduction constant changed from
``0xE1`` to ``0xE3`` five of the six GCM cases fail (the sixth has no data and no AAD), and with
one S-box constant changed nine tests fail. ``model/vectors.py`` prints the ciphertext,
trailers and table traffic of five records for use as bench reference values.

Murphi models
-------------

Both models are run by ``make model`` (rumur, C compiled with ``gcc -O2 -mcx16``, four
threads, five-minute limit each). ``make model-counterexamples`` builds each model with one
decision reversed and fails unless the expected counterexample appears.

``model/murphi/counter_protocol.m`` holds the messages between two lanes and one counter
table. Lane 0 has two pages on one cache index, so every miss evicts, and lane 1 has one page.
There are two keys with a table each, counters saturate at 2 (standing for all ones), and the
network holds up to four requests and responses in any order. Software can flush, commit
either key that is not burned, and assert one core reset. The table can answer one request
with an error. A burned key is replaced by a new key with a zeroed table once no message for
its old table is in flight. A response that no lane expects is an error of the model unless
it was sent before the reset.

``model/murphi/counter_pipeline.m`` holds one lane's counter unit cycle by cycle: the cache
SRAM (two entries, both swept after reset), the registered SRAM read, compare and increment,
the write of the entry, the four-deep descriptor queue with its credits, the request output
register with its single credit and grant blocking, and the response input register. Only
the stalls of the plan are in it: one operation at a time with no bypass, the wait for the
write-back acknowledgement before the read, and flush and purge as operations walking every
entry. The SRAM content after each of two core resets is undefined, so any read of an entry
that the sweep has not written is an error. The table can fail two requests.

Both check:

* ownership: at most one request a lane, and every response taken answers that request
* data: the counter used for a page under one key always rises, the table is never ahead of
  the counters used, and the newest counter of every page of the key in use is in the cache,
  in a write in flight or in the table
* order: a flush that finished without an error has every counter used before it in the table
* deadlock: rumur's stuttering check, and a liveness property that every lane can return to
  idle with no commit pending (no operation in progress and nothing queued in the pipeline model)

=================== ========== ========= ======= ==============
Model               States     Rules     Time    Result
=================== ========== ========= ======= ==============
counter_protocol    4,258,172  13.6 M    134 s   no error found
counter_pipeline    311,099    1.68 M    5 s     no error found
=================== ========== ========= ======= ==============

The times are from four threads, with liveness included. The whole of ``make model``, compiling
included, took 2 min 24 s.

What the models leave out
-------------------------

* More than two lanes, two pages a lane, one cache index in the protocol model, and counters
  above 2. The first run with two pages on each lane, two resets and any number of table
  errors passed 96 million states in 30 minutes without finishing, so lane 1 was cut to one
  page, and resets and errors were bounded.
* Requests taken by the table before a core reset. They can only write the table of the key
  that was in use, which is then burned, so both models drop them at the reset.
* A key that comes back after a commit restarts its counters from its table. The invariant on
  the newest counter holds up to the end of its purge, which is what makes this sound.
* The dispatcher, the input and output buses, the egress merger and the trailer order, and
  the pad generator beyond the counter it receives.

Decisions and spec problems
---------------------------

* **Counter-table reset.** The interface specification (section Counter table) says that a
  lane drops a response whose tag does not match its outstanding request, a stale one from
  before a core reset for example. The tag holds only the lane and the page, so a stale
  response for the page that the lane asks for again after the reset is taken. Its counter
  comes from the old key's table and can repeat a counter of the new key. The plan makes the
  counter-table peer reset with the core an integration requirement, but the interface
  specification states it only for the fabric. Both models assume the counter-table port drops
  every request and response in flight at a core reset, and the section Counter table should
  say so.
* **Commit of the key in use.** If software commits the key that is in use (to change the
  table base or sequence start) and a purge write-back fails, the commit ends on that key with
  a counter lost. The specification (section AXI4-Lite registers, commit) forbids committing
  the old key again, which does not cover the commit already under way. We decided that
  software must never commit the key that is in use. The other fix would be for the core to
  end such a commit with READY 0 and the key cleared, as at a core reset.
* **Flush with a write-back error.** The specification does not say what happens. We decided
  that the entry stays valid and dirty, TABLE_ERROR is set, and the flush still finishes, so
  the rule that every counter is in the table when FLUSH_BUSY falls holds only while
  TABLE_ERROR is clear. A later flush or eviction writes the counter again.
* **Victim entry on a miss.** The unit writes the SRAM once, at the end of the operation. A
  read error after a good write-back leaves the victim valid and dirty, as the specification
  requires, and it is written back once more later.
* **Responses carry no write bit.** A write acknowledgement and a read response for one page
  are told apart only by the lane's state. This is safe with one request a lane and the
  counter-table port reset with the core.
* **Descriptor credits after the sweep.** With the credits granted at once the pipeline
  model still finds no error, because the unit sweeps before it takes any descriptor. The rule
  stays, but it is not what keeps an unswept entry from being read.
* **Cache index.** The interface specification does not give the cache index, although it
  decides when eviction write-backs appear at the counter-table port. The reference model uses
  page bits 7:0.
* **Device-state records** use the table entry of the page with the same number, because the
  address is built from the identifier alone. Their seeds still differ in the kind bit. The
  specification should state it.

Counterexamples and bench cases
-------------------------------

=== ==================================================== =========================================
#   Counterexample                                       Bench case
=== ==================================================== =========================================
1   Protocol model with the table port not reset:        Lane L reads page P, the response is held,
    commit key 1, lane 0 reads page 0 and the table      core reset. The bench's table drops it at
    answers, core reset, commit key 0, lane 0 reads      the reset. After a commit of a new key,
    page 0 again, the old response arrives and is taken  page P on lane L must use the new table's
    (7 steps).                                           value plus 1. A held response with another
                                                         page's tag, delivered after the reset,
                                                         must be dropped (R6).
2   Protocol model with a commit of the key in use:      Commit key A to key B with an error on a
    commit key 1, a record dirties page 0, commit        purge write-back. TABLE_ERROR must be set,
    key 1 again, the purge write-back fails, and the     READY must rise on key B, and the bench
    commit ends on key 1 with its counter lost           never commits A again.
    (12 steps).
3   Pipeline model with the table port not reset:        A CTR_RSP reaching the lane during the
    three descriptors, the table answers a read, core    reset sweep must change nothing: the next
    reset, and the response reaches the lane during      lookup of that page must read the table.
    the sweep with no request waiting.
=== ==================================================== =========================================

The decisions give three more bench cases: a flush with a write-back error (FLUSH_BUSY falls,
TABLE_ERROR set, and the next flush writes that counter), a miss whose read fails after a good
write-back (the victim is written back again on the next miss), and a record on a counter of
all ones (status 3, the counter stays).
