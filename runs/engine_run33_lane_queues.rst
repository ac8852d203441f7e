Engine run 33: layout trials of the lane-queue RTL
==================================================

Two defects of the top's RTL were repaired for release 1.2, and the repaired top was laid out in
trials ahead of the release build. None of these trials has been signed off, and none of the
repaired RTL reached the tree stage or global route.

Cause
-----

* A stale counter-table response that came while the lane's real answer waited in the
  dispatcher's holding register for the lane's bus replaced it. The lane dropped the stale one
  and waited for its answer for ever, and since trailers leave in sequence order the whole
  engine stopped.
* The dispatcher kept one four-entry command queue for all lanes, and sent its head only with a
  descriptor credit of the head's lane. A lane with a page in work takes about ten records, so
  the next command for it stopped the queue, and with it ``ing_cmd_ready`` for every lane. Page
  streams with lanes in a random order ran at 83 to 101 Gb/s.

Fix
---

Commit efc6cbc gave each lane a 16-entry command queue and the read requests a four-entry queue
of their own in command order, and made the counter-table port pass on only the response whose
tag matches the lane's outstanding request. A lane queue entry keeps the low ten bits of the
sequence number, and the high bits are recovered at send (specification, Units).

Trial A: placement of efc6cbc
-----------------------------

``make signoff SIGNOFF_RECORD=1`` of efc6cbc ran in a clean clone with an empty build folder,
from 00:42 UTC, to learn the new top's size and timing early. The lane's flow and sign-off were
those of lane run 10 (the lane's RTL and flow are unchanged): ``lane-final`` passed in 4,060 s
(with other work beside it), and the lane's sign-off read ``SIGNOFF PASS mee_lane: 27 passed``
with setup +40.4 ps, hold +14.8 ps and 27.896 mW, lane run 10's figures. The top's placement
then missed setup by far::

    worst slack max -212.92
    tns max -1778.35

Its paths at SS, ideal clocks, placement parasitics:

====================================================== ========= ==========================
Endpoint                                               Slack     Start
====================================================== ========= ==========================
``u_counter_table_port/awaited[0]``                    -212.9 ps ``ctr_rsp_tag[29]``
``u_counter_table_port/rsp_valid``                     -184.8 ps ``ctr_rsp_tag``
``u_dispatcher/lane_bus[0].bus_data[24]``              -15.9 ps  ``lane_bus[0].queue_read[1]``
15 further ``bus_data`` endpoints of lanes 0 to 7      -13.0 to -0.2 ps
====================================================== ========= ==========================

The response tag reaches the pins 450 ps into the cycle, and the 52-bit compare of the
response filter sat between the pins and the port register. Each lane queue's read pointer
drove its 16-way select of 72 bits, whose output went through the lane bus's own select to the
bus register. The tree stage of the same build kept setup at -300.2 ps after its repair, and
its hold repair took the worst hold from -194.6 ps (TNS -26.9 ns) to -2.7 ps, the platform's
buffers then to +7.5 ps. Its buffer counts are not given here, since the resizer's summary line
counts only its last pass. The build was stopped at global route, as its figures no
longer served.

Commit 4a8f8ee moved the compare behind the port register, into a forwarding register of its
own (a counter response now takes one more cycle to its lane), and gave each lane queue a head
register loaded the cycle before, as the shared queue had, with the sequence number's high bits
recovered there.

Trial B: placement of ae0e1b5
-----------------------------

``make engine-place`` of ae0e1b5 (4a8f8ee's RTL with the new bench) in a clean clone, with the
lane's views of trial A (``ENGINE_LANE_VIEWS``), at 8 threads.

Its placement repair ended at::

    worst slack max -7.79
    tns max -174.79

with 79,307 top cells and 13,515 um2 of cell area, taps and macros left out (release 1.1's
routed top, engine run 30: 61,152 cells, 8,879.4 um2). Every violator was a lane queue's head
register at SS (``lane_bus[4].queue_head[48]`` -7.8 ps, ``head_sequence_high`` bits of lanes 0,
3, 4 and 6 from -4.9 ps): the binary read step, its 16-way select and the sequence recovery's
10-bit compare lay in one path. The response filter's paths no longer appear among them.

.. image:: engine_run33_placed.png

The placed top of trial B (``make engine-image ENGINE_STAGE=3_place``): the lane queues sit with
the dispatcher in the west zone's fence (blue), which they fill from edge to edge, and some
dispatcher cells lie in the spine beside the lane docks. Whether that zone routes was not
judged, since no trial reached global route.

Commit 13a4619 loads the head through a one-hot read pointer, and each entry keeps a flag
that is set when the low sequence bits wrap after it was written, so that the head chooses the
high bits at send from two registers. The bench was seen to fail with the high bits taken from
``sequence_next`` alone (credits, status_sweep, busy_lane and dispatch runs: wrong trailer
sequence numbers), and the dispatch run now starts its burst ten numbers before such a wrap.

Trial C: placement of 13a4619
-----------------------------

``make engine-place`` of 13a4619 in a clean clone with trial A's lane views, at 12 threads.
Its placement repair ended at::

    worst slack max -7.25
    tns max -18.50

with 67,070 top cells and 12,693 um2 of cell area (trial B: 79,307 and 13,515 um2). The eight
violators left at SS are lane queue heads again (``lane_bus[0].queue_head[67]`` -7.3 ps, seven
bits of lane 5's head from -2.1 to -0.7 ps), on placement parasitics and ideal clocks; the tree
stage's repair and useful skew were not run on it.

What was not run
----------------

No trial reached global route or sign-off, and the hold, clock tree and power figures of the
release 1.2 tree on the repaired RTL are not known. The release build (``make signoff`` of one
commit from a clean checkout, then ``--release`` at both levels and ``make handoff``) is still to
be made.
