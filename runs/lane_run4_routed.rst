Lane run 4: routed lane at 16-bit digits
========================================

Run 4 takes the lane to GDS for the first time. Three RTL changes came in since run 3:
``GHASH_DIGIT_BITS`` is 16, ``rst_n`` is registered at the lane's edge (``lane_rst_n``) like every
other input, and the AES core selects the first round key after both key expansions, so the ``busy``
select no longer sits in front of the key S-boxes. Because the reset is now registered, it gets the
same 60% outside budget as the buses, in ``constraints/mee_lane.sdc`` and in
``signoff/mee_lane.toml`` alike.

.. image:: lane_run4_routed.png

The picture shows the routed lane with its wiring and fill hidden. The counter cache is the cyan
block in the north-west and the tag buffer the purple one in the north-east. Registers are coloured
by unit: AES green, GHASH yellow, counter unit cyan, pad generator magenta, input red, output dark
green and trailer queue purple. Grey cells are combinational logic, whose names carry no unit.

Outline
-------

Synthesis gave 33,648 cells (4,620 flops) and the two SRAMs, more than the 31,741 cells of the first
16-bit synthesis,
because both key expansions of the AES core now exist side by side. The cells take 4,296 um2 and the
two SRAMs 2,961 um2.

Run 3 grew from synthesis to global route by the amounts below. Scan, the tree and hold buffers were
scaled by the flop count, and taps by the core area. Repair shrank the logic by 1% in run 3, which we
left out as margin.

========================== ================ ===================
Growth to global route     run 3 (um2)      run 4 estimate (um2)
========================== ================ ===================
scan flops (SDFH)          +333             +339
clock tree                 +152             +154
hold buffers               +89              +91
taps                       +57              +53
logic repair               -31              0
========================== ================ ===================

With 4,934 um2 of cells and taps and 2,961 um2 of SRAMs (7,894 um2), 52% needs a core of 15,181 um2. The outline on the track grid
with height / width = 1.5 nearest to that is 102.384 x 153.632 um (core 100.224 x 151.470 um,
15,181 um2). The top now finds 801 reserved M6 tracks at phase 0, against 813 at phase 2 in run 3.
``check_floorplan.tcl`` passes on the placed and on the routed lane. It now leaves filler and decap
cells out of the utilization, since they fill every row after routing.

Flow
----

Detailed routing, fill, extraction and the GDS follow global route through ``make lane-grt``,
``lane-route`` and ``lane-final``. The final stage skips the flow's own drop analysis, which sign-off
makes from the lane's M6 pins. ``make lane-abstract`` now reads ``6_final.odb`` with its extracted
SPEF and a propagated clock once the routed lane exists, and the placed lane otherwise, so CI keeps
its short path.

Results
-------

The lane was routed twice. The first pass missed sign-off's slew limit (see below), and the second
repeats the flow with ``SLEW_MARGIN`` = 20 from synthesis on. These are the second pass's figures:

======================= ========= ========== ========== =========== ======== ============ =========
Stage                   WNS (ps)  TNS (ps)   hold (ps)  utilization  cells    SLVT share   hold bufs
======================= ========= ========== ========== =========== ======== ============ =========
placed                  +78.9     0          -8.2       50.0%        32,368   9.4%         0
clock tree, repaired    +61.4     0          +9.9       51.9%        34,783   9.1%         1,340
global route, repaired  +42.4     0          +10.0      52.0%        34,918   9.1%         1,473
routed, flow extraction +24.7     0          +4.8       52.0%        34,918   9.1%         1,473
sign-off                +24.7     0          +4.8       52.0%        34,918   9.1%         1,473
======================= ========= ========== ========== =========== ======== ============ =========

Utilization counts cells, taps and both SRAMs over the core (15,181 um2): 4,930 um2 of cells and taps
and 2,961 um2 of SRAMs, 7,891 um2 in all, against the 7,894 um2 estimated for the outline. Global
route found no overflow, and detailed routing ended with no violation. The first pass left 13,457
violations, and six more passes left 2,075, 1,698, 37, 9, 3 and 0::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              321587        111491           34.67%             0 /  0 /  0
    M3              439678        195762           44.52%             0 /  0 /  0
    M4              335811         46986           13.99%             0 /  0 /  0
    M5              356519         92780           26.02%             0 /  0 /  0
    M6              172078          2555            1.48%             0 /  0 /  0
    [INFO FLW-0009] Clock clk slack 42.390

Placed and clock-tree figures are the flow's, with placement parasitics. Global route uses its own
estimates, and the routed line uses the flow's extraction at both corners. Setup lost 18 ps from
global route to the extracted layout. The worst setup path is still the AES state select, now from
``final_round``::

    Startpoint: u_aes.final_round$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_aes.substituted[15]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      275.8   launch clock arrival
       81.7   final_round clock to output (fanout 27)
      236.2   select tree: NAND2, BUFx10 (fanout 52), AND2
      492.9   AO21, BUFx3 (fanout 40) and seven gates of the state S-box
     1145.9   capture clock arrival, less 25.0 uncertainty and 32.5 library setup time
       22.8   reconvergence pessimism removed
       24.7   slack (MET)

The worst hold path is a 48 ps hop from ``u_aes.block_out[15]`` into ``u_pads.g_pad[2].stored[15]``
behind its clock gate, at +4.8 ps in the fast corner.

The second pass took 50 minutes from synthesis to GDS at 8 threads: synthesis 87 s, floorplan 45 s,
placement 554 s (global placement ran beside a sign-off run), clock tree 50 s, global route 163 s,
detailed route 1,833 s, and fill and the final stage 67 s. The first pass took 42 minutes, with 171 s of global
placement and 1,867 s of detailed route.

Sign-off
--------

The first pass failed one check, electrical, on 28 pins over Liberty's 320 ps slew limit at the slow
corner::

    fail slew/func/SS: 28 pins over; worst u_counter.g_queue[1].stored_last_block[1]$_DFF_P_/SI 0.347 ns (at most 0.32), _57896_/A 0.3379 ns (at most 0.32)
    fail slew/func/FF: 24 pins over; worst _57896_/A 0.3391 ns (at most 0.32), _57881_/A 0.3391 ns (at most 0.32)

The SI pin ends a 117 um scan hop between two clock groups, on 23 fF of wire driven by an SDFHx1.
The other pins share a BUFx6f from placement repair that drives 64 loads and 61 fF. Both nets were
within the limit by the flow's estimates, which came out up to 8% below extraction. The flow now
repairs with ``SLEW_MARGIN`` = 20, and the second pass is clean.

========================== ================== ==================
Figure                     first pass         second pass
========================== ================== ==================
slew misses (SS, TT, FF)   28, 22, 24         0
setup slack, SS            +24.8 ps           +24.7 ps
hold slack, FF             +5.0 ps            +4.8 ps
cells                      34,824             34,918
cell area                  4,870 um2          4,874 um2
utilization                51.9%              52.0%
power (workload, TT)       27.9 mW            27.9 mW
IR drop                    0.43%              0.47%
router and DRC markers     0                  0
verdict                    FAIL               PASS
========================== ================== ==================

The second pass was run with ``signoff run signoff/mee_lane.toml -j 8 --record`` in 17 minutes and
ended with ``SIGNOFF PASS mee_lane: 27 passed``. Frozen, antenna, rebuilt, levels, goals and faults
had nothing to judge, and record wrote its 13 figures to ``runs/signoff.csv``. Clock latency was
252 ps at the slow corner with 40 ps of skew, 37 ps of clock slew and 15 ps of port skew. The deck
found no DRC marker besides 11,954 of the kinds that stock blocks break too. Sign-off cell area
leaves taps out, so it is below the flow's 4,930 um2.

``make lane-abstract`` wrote the LEF and the slow, typical and fast Liberty views from the second
pass. With the tree propagated, ``out_valid`` has a clock-to-output of 329 ps at the slow corner and
191 ps at the fast one (114 and 57 ps with the ideal clock of run 3), and ``in_valid`` a hold time of
120 and 86 ps, which the top's tree has to allow for.

Not run or not checked
----------------------

* Sign-off reads typical views only for both SRAMs, so paths through them and their power are
  estimates, and drc ran on 36 of the die's 176 windows.
* Shift mode was timed (setup +1,763 ps at 5 ns, hold +4.8 ps), but its chains were neither searched
  for crossings nor flushed in simulation. Equivalence and the RTL comparison hold ``scan_en`` at 0
  and leave ``scan_out`` out.
* ``rtl`` rests 21 of 14,412 compare points in the GHASH accumulator on random cycles rather than a
  proof.
* The scan stitch still leaves hops of over 100 um between clock groups; they meet the slew limit
  now, but the order was not changed.
