Biskra-MEE engine integration
=============================

The chip takes the engine (``mee_engine``) as a hard macro of 563.652 x 397.980 um in ASAP7.
It holds eight lane partitions in two rows along an east-west spine, the west zone (ingress,
dispatcher, counter-table port, AXI4-Lite registers) and the east zone (egress merger), with
every signal pin on the west and east edges and its supply pins on M9. It runs ``clk`` at
909 ps and ``axil_clk`` at 1,818 ps.

These notes describe release 1.1, the last signed-off build. Its RTL differs from the present
one in the dispatcher and the counter-table port (specification, Units), which changes the top's
cells, clock tree and timing but no pin and no budget, and adds one cause of ``ing_cmd_ready``
being 0 (interface specification, Ingress). No layout of the present RTL
has been signed off, so its figures are not yet known. The figures here come from engine run 30,
one uninterrupted ``make signoff`` of commit e1f7238 from a clean checkout, with the lane of the same commit (lane run 10, whose databases are those
of lane runs 8 and 9). Layout figures are read from the routed database by
``scripts/integration_pins.tcl``. Clock figures come from ``scripts/integration_clocks.tcl`` in
OpenSTA with the sign-off parasitics and the lane's timing views, one corner a session.
Sign-off figures are those of ``signoff run signoff/mee_engine.toml --record`` on run 30
(signoff 1.6d). Release 1.1 is signed off. The estimates and what sign-off does not cover are
listed at the end.

Outline and placement
---------------------

======================= ==================================================================
Item                    Engine run 30
======================= ==================================================================
Die                     (0, 0) to (563.652, 397.980) um, 224,322 um2
Core rows               y 0.270 to 397.710 um, the whole width
Manufacturing grid      0.001 um
Signal pin layers       M4 and M6 (horizontal), west and east edges only
Supply pin layer        M9 (vertical), 25 straps a net
Cells                   61,152 at the top, 8 lanes, utilization 60.3% with the lanes
======================= ==================================================================

The engine's track grid is the platform's, counted from its own origin:

===== =========== ======================= ============
Layer Direction   Tracks (um)             Width (um)
===== =========== ======================= ============
M4    horizontal  0.012 + 0.048 k         0.024
M6    horizontal  0.016 + 0.064 k         0.032
M8    horizontal  0.116 + 0.080 k         0.040
M9    vertical    0.116 + 0.080 k         0.040
===== =========== ======================= ============

Every one of the 1,127 signal pins is centred on a track of its layer. The orientation and the
origin (x0, y0) of the engine in the chip must keep them on the chip's tracks:

* R0 and MY keep the pin centres at 0.012 um (M4) and 0.016 um (M6) above the pitch from the
  engine's origin. With the platform's grid from the chip's origin, y0 must be a multiple of
  0.192 um. A multiple of 0.960 um also puts the M8 and Pad tracks on the chip's, and in R0
  an x0 that is a multiple of 2.880 um does the same for every vertical layer.
* MX and R180 mirror the pins to 0.000 um (M4) and 0.012 um (M6) above the pitch. M4 then needs
  y0 = 0.012 um modulo 0.048 um and M6 needs y0 = 0.004 um modulo 0.064 um, which no y0
  meets, so these two orientations are not allowed on the platform's grid.
* The rotations (R90, R270 and their mirrors) turn the cells' gates and put the horizontal pin
  layers across their direction, so they are not allowed.

MY moves the ingress, counter-table and AXI4-Lite pins to the east edge and the egress pins
to the west. The engine's timing does not change with it.

Pins
----

All signal pins are 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6, reaching into the die
from its edge. Positions are the pin centres from the engine's south edge.

===== ===== ================= ===== ====================
Edge  Layer Group             Pins  y (um)
===== ===== ================= ===== ====================
west  M4    ingress           208   177.852 to 201.756
west  M4    counter table     191   223.068 to 241.308
west  M4    AXI4-Lite         106   131.772 to 141.948
west  M4    clocks, resets,   3     132.540 to 199.932
            scan
west  M6    ingress           201   189.264 to 218.832
west  M6    counter table     116   223.056 to 237.776
west  M6    clocks, resets,   21    149.456 to 198.992
            engine ID, scan
east  M4    egress            200   188.220 to 207.324
east  M4    scan              9     166.140 to 166.908
east  M6    egress            64    194.896 to 202.960
east  M6    scan              8     154.064 to 154.960
===== ===== ================= ===== ====================

That is 508 pins on M4 and 338 on M6 on the west edge, 209 on M4 and 72 on M6 on the east edge,
and none on the north and south edges. The single-bit control pins are:

============== ===== ===== ========
Port           Edge  Layer y (um)
============== ===== ===== ========
``clk``        west  M4    199.932
``axil_clk``   west  M6    198.992
``rst_n``      west  M6    149.840
``axil_rst_n`` west  M4    132.540
``engine_id``  west  M6    149.456 (bit 0), 151.888 (bit 1)
``scan_en``    west  M6    151.760
============== ===== ===== ========

The 17 ``scan_in`` pins lie on the west edge between 149.584 and 151.932 um, and the 17
``scan_out`` pins on the east edge between 154.064 and 166.908 um.

Keep-outs and routing over the engine
-------------------------------------

The engine has no blockage or halo of its own. Its cells reach the west and east edges (taps
at x = 0) and lie 0.27 um inside the north and south edges, and its cells with signal pins
come within 0.108 um of the west and east edges. The nearest shapes of each layer, the pins
aside, are:

===== ========= ========= ========= ========= ============================ ===============
Layer West (um) East (um) South     North     Tracks clear across the      Chip may route
                          (um)      (um)      whole engine                 over the engine
===== ========= ========= ========= ========= ============================ ===============
M1    0.000     0.000     0.261     0.261     0 of 15,657                  no
M2    0.000     0.000     0.256     0.256     1 of 1,474                   no
M3    0.025     0.007     0.253     0.253     6 of 15,657                  no
M4    0.025     0.001     0.247     0.247     11 of 8,292                  no
M5    0.037     0.001     0.243     0.243     292 of 11,743                no
M6    0.016     0.001     0.243     0.243     1,442 of 6,219               no
M7    0.053     0.025     0.243     0.243     6,714 of 8,807               no
M8    0.000     0.000     3.470     0.510     2,664 of 4,974               between straps
M9    16.544    12.788    3.470     0.510     5,945 of 7,045               between straps
Pad   none      none      none      none      4,974 of 4,974               yes
===== ========= ========= ========= ========= ============================ ===============

A track counts as clear when no shape of the engine on that layer (its wires, straps, vias and
the lanes' obstructions) comes within the layer's width and spacing anywhere along it. M1 to M7
carry the engine's signal routing (sign-off allows signals up to M7) and the lanes' own layers,
so the chip routes over the engine only on M8 and M9 between the engine's straps, and on Pad.
The engine was extracted with nothing above it but its own straps, so a chip wire over it adds
coupling that the figures of run 30 do not count. We have not measured how much.

The M1 and M2 followpins and the M8 straps run to the west and east edges and carry supply pin
stubs there (VSS at y = 0.270 + 0.540 k um and VDD at 0.540 + 0.540 k um on M2). A chip row that
abuts either edge joins its rails to the engine's, which is safe only if its VDD and VSS rails
fall at the same heights. We suggest a placement halo of 2 um on every side, as the lane keeps
around its SRAMs, and a routing keep-out of the layer's spacing on M1 to M7 along the west and
east edges outside the pins. Neither has been checked against the kit's rules at the chip level.

Power
-----

The engine's supply pins are its M9 straps, in pairs 1.2 um apart:

===== ======= ==================== ======== ====== ==========================
Net   Straps  x of centre (um)     Pitch    Width  Extent in y (um)
===== ======= ==================== ======== ====== ==========================
VSS   25      17.344 + 22.08 k     22.08 um 1.6 um 0.261 to 397.719
VDD   25      20.144 + 22.08 k     22.08 um 1.6 um 0.261 to 397.719
===== ======= ==================== ======== ====== ==========================

Below them are M8 straps of 1.6 um at a pitch of 7.2 um (VSS at y = 4.270 + 7.2 k um, VDD at
7.870 + 7.2 k um, 55 each) and M7 pairs on the lanes' M6 supply pins (specification, section
Power grid). The chip's grid must land on all 50 M9 straps, either by continuing them on M9 at
the same x or by crossing them on Pad with via arrays along their length.

Sign-off's configuration of the engine names no supply sources, so its static drop feeds each
net over its 25 M9 pin shapes as ideal supplies along their whole length. It models no bumps and
no bump pitch, and the drop from the chip's bumps to the M9 straps is in none of the figures
below. We have not derived a bump pitch or a strap-landing interval that keeps the straps close
to ideal, because the chip's grid is not modelled here.

The limit is 3% per rail, shared out as 2.0% inside a lane and 1.0% at the top (specification,
section IR drop). Sign-off takes the percentage of the typical supply of 0.7 V, at the power of
the workload run (235.0 mW at TT, of which 223.2 mW are the eight lanes at 27.9 mW each):

===== ============================== ============================== ==============
Rail  Lane (share 2.0%)              Top (share 1.0%)               Both
===== ============================== ============================== ==============
VDD   0.46% (3.24 mV)                0.73% (5.10 mV, egress merger) 1.19%
VSS   0.53% (3.70 mV)                0.78% (5.46 mV, egress merger) 1.31%
===== ============================== ============================== ==============

The lane's figures come from its sign-off (lane run 10), with its M6 pins ideal, and the top's
from engine run 30. The worst points of the two levels lie in different places (the top's at
the egress merger's registers on the east edge), so their sum is an upper bound. Both of the
top's drops are within its share. The engine draws about 336 mA from each rail at 0.7 V, or
13.4 mA a strap on average.

Clocks
------

``axil_clk`` is the DPU's divide-by-two of ``clk``. The engine contains no divider and no
synchronizer between the two, and paths between them are timed as one synchronous pair with
one ``clk`` period. The chip must deliver both with rising edges aligned at the engine's pins,
``axil_clk`` rising with every second rising edge of ``clk``. Either phase of the divider serves,
because the timing between the clocks is the same from either ``clk`` edge. The engine uses
rising edges only, and its constraints take both clocks at a 50% duty cycle.

The skew that the chip may leave between the two pins follows from the worst slacks of the
paths between the clocks. Let d be the arrival of ``axil_clk`` at its pin minus that of ``clk``:

====== ============= ============= ============= ============= ====================
Corner clk to axil   clk to axil   axil to clk   axil to clk   Allowed d (ps)
       setup (ps)    hold (ps)     setup (ps)    hold (ps)
====== ============= ============= ============= ============= ====================
SS     125.8         16.8          315.7         141.5         -125.8 to +16.8
TT     325.5         22.6          509.8         74.3          -74.3 to +22.6
FF     435.4         27.1          627.6         30.5          -30.5 to +27.1
====== ============= ============= ============= ============= ====================

A late ``axil_clk`` eats the hold slack of the paths into it and the setup slack of the paths
out of it, and an early one the other two. The slacks include the constraints' uncertainty
(25 ps setup, 8 ps hold), their 5% derates and the early cell derate of 0.88 that they give the
lanes' timing views (specification, section Hold out of the lanes). Over all three corners,
``axil_clk`` must arrive at its pin between 30.5 ps before and 16.8 ps after ``clk``.

Insertion delay is the arrival of the rising edge from the clock port to the register clock
pins, each pin taken at the mean of its early and late arrival (without the 5% derates, as
sign-off's clock figures are). The lanes' registers are the lane clock pin's arrival plus the
clock tree path of the lane's timing view (194.4 to 268.3 ps at SS, 147.0 to 201.1 ps at TT and
119.2 to 164.7 ps at FF). The views give no mean, so the lanes are left out of the means.

====== ==================== ==================== ============== ====================
Corner ``clk``, 9,275 top   ``clk``, 8 lane      ``clk``, lane  ``axil_clk``, 360
       registers (ps)       pins (ps)            registers (ps) registers (ps)
       min / mean / max     min / mean / max     min to max     min / mean / max
====== ==================== ==================== ============== ====================
SS     388.8 / 672.4 /      358.4 / 378.4 /      552.8 to 677.9 681.5 / 684.3 / 687.5
       725.6                409.6
TT     294.6 / 509.6 /      272.8 / 294.5 /      419.8 to 516.0 500.9 / 503.8 / 506.8
       554.2                314.9
FF     243.2 / 418.6 /      226.3 / 248.7 /      345.5 to 430.6 393.7 / 396.8 / 399.9
       458.2                265.9
====== ==================== ==================== ============== ====================

With the 5% derates the extremes are 364.7 and 774.2 ps for ``clk`` at SS. The port budgets
below count from the mean arrival over the top's registers of each clock, the means in the
table.
The chip's tree must therefore balance its flops at the engine's ports against that mean, at
each corner, as if the engine were one sink with that insertion delay. The engine's own port
registers (1,005 on ``clk``, 92 on ``axil_clk``) lie within 28.1 ps of the mean at SS and 31.1 ps
at FF, against the 45.45 ps that sign-off allows inside the engine. The mean falls by 253.8 ps
(``clk``) and 287.5 ps (``axil_clk``) from SS to FF, and whatever the chip's tree does not follow
comes out of the port budgets.

The ``clk`` pin drives 94 um of wire to a BUFx12f repeater, 19.3 to 19.8 fF in all, and the
``axil_clk`` pin 6.0 to 6.1 fF. The constraints drive both with a BUFx4 cell.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer in its domain. The two resets can be asserted and released in any order,
and both clocks must run during either reset.

============== ============ ================== ============================================
Reset          Clock        Minimum assertion  Reset with it
============== ============ ================== ============================================
``rst_n``      ``clk``      300 cycles         memory fabric, counter table, packet engine
``axil_rst_n`` ``axil_clk`` 16 cycles          AXI4-Lite master
============== ============ ================== ============================================

The engine itself needs 7 ``clk`` cycles of ``rst_n`` and 4 ``axil_clk`` cycles of ``axil_rst_n``
(specification, section Minimum lengths). The peers on the core's ports must be reset with the
core and drop every transfer in flight, because the engine's credit counts start from zero and
it cannot tell a stale counter-table response for a page from a fresh one.

The credit links carry a level from each side that says it is out of reset:

============ ===== ===================================================================
Level        Dir   Rule
============ ===== ===================================================================
``ing_up``   in    The fabric holds it at 1 while it is out of reset. The engine
                   registers it and returns no ingress credit while it reads 0, so a
                   fabric that leaves reset later loses no credit.
``egr_up``   out   A register on ``clk``. It falls at the first ``clk`` edge after
                   ``rst_n`` is asserted and rises at the third edge after its release
                   (the fourth if the release comes close to an edge). The packet
                   engine grants egress credits only while it is 1.
============ ===== ===================================================================

After the release each lane writes its 256 counter-cache entries invalid before it takes a
descriptor, and ``ing_cmd_ready`` stays 0 until software has committed a key.

Port budgets
------------

The constraints give every port the delay outside the engine below, counted from the mean clock
arrival at the engine's registers. Every input is driven by a BUFx4 cell and every output loads
10 fF. The minimum delay is 0 ps on every port, so the chip's data at an input must not change
before that mean arrival, and an output may change from that mean arrival on.

================================================== ============ ======== ======== ===========
Ports                                              Clock        In (ps)  Out (ps) % of period
================================================== ============ ======== ======== ===========
``ing_*``                                          ``clk``      400      400      44.0
``ctr_*``                                          ``clk``      450      450      49.5
``egr_*``                                          ``clk``      400      400      44.0
``s_axil_*``                                       ``axil_clk`` 900      900      49.5
``rst_n``, ``engine_id``, ``scan_en``,             ``clk``      364      364      40.0
``scan_in[15:0]``, ``scan_out[15:0]``
``axil_rst_n``, ``scan_in[16]``, ``scan_out[16]``  ``axil_clk`` 728      728      40.0
every port in shift mode                           both         2,000    2,000    40.0
================================================== ============ ======== ======== ===========

With these budgets every path passes in sign-off of engine run 30. The worst setup is +5.4 ps
at SS and the worst hold +2.9 ps at FF, both between registers of the dispatcher, and the
outputs keep at least +155.8 ps of setup (SS) and +23.0 ps of hold (FF).

The project's constraints find the register at the mean arrival with a helper of the sign-off
installation while they are read, so a tool without that installation cannot read them. ``make handoff`` therefore
also writes each mode of both levels to ``sdc/standalone``. A session reads the mode with the
helper on the routed database and its extraction, and the mode is written out again with the
register that the helper picked as the ``-reference_pin`` of every budget, the mode's case
analysis as it stands and nothing sourced or taken from the environment. The helper picks anew
at each corner, so one file serves a mode only where SS, TT and FF pick the same registers, and
otherwise each corner has a file of its own (``mee_engine_func_SS.sdc`` and so on). Each file is
read back in OpenROAD in a session that never loads the helper, and must give the same
constraints and reference pins, and the same worst setup and hold slack to 0.1 ps, as the
session with the helper at each corner (``reports/standalone_sdc.txt``). The reference pins are
registers of the handed-off netlists, so the files hold for those netlists only.

Ingress credits
---------------

Each lane has two data credits with the fabric. The fabric sends a beat of lane L only while it
holds a credit of lane L and spends one a beat. The engine returns a credit by a one-cycle pulse
on ``ing_credit[L]``, and pulses of one lane can come in consecutive cycles, each a credit. After a
core reset it returns both credits of every lane once the lane is out of reset and ``ing_up``
reads 1.

The fabric must send the beat that spends a credit at most 24 ``clk`` cycles after the edge at
which it samples the pulse. The loop of a lane is then 35 cycles:

============================================================================ ======
Step                                                                         Cycles
============================================================================ ======
lane's input register (second half of a beat) to its beat buffer             1
beat buffer to the pad XOR, whose pop lowers the held-credit count           1
held-credit count to the lane's credit register (``in_credit_data``)         1
lane's credit register to ``ing_credit`` (dispatcher's register and count)   3
``ing_credit`` to the fabric's sampling edge                                 1
fabric, credit pulse to the beat                                             24
ingress port register to the lane's input register                           4
**total**                                                                    **35**
============================================================================ ======

Two beats in 35 cycles keep up with a lane, which consumes one beat in 20 cycles, and the
throughput of 112.09 Gb/s on the workload run was measured at this bound (engine run 30). Every
register that the chip puts on ``ing_credit`` or on the ingress beat between the engine and the
fabric counts inside the 24 cycles. By the same count a lane keeps its rate up to a bound of
29 cycles.

Counter table
-------------

The counter table takes one request at a time with ``ctr_req_valid`` and ``ctr_req_ready`` and
answers every request, a write too, with one ``ctr_rsp_valid`` pulse, in any order. The engine
has at most one request outstanding a lane (eight in all) and always takes a response. The
entry of page P is at

    ``ctr_req_addr = TABLE_BASE + (engine_id * 2**52 + P) * 8``  (modulo 2**64)

============ ====================================================
Offset bits  Content
============ ====================================================
2:0          0 (8-byte entries)
54:3         page number or record identifier P
56:55        ``engine_id``
63:57        0
============ ====================================================

The offset is added to TABLE_BASE, so each of the four engines of the DPU has its own 2**55
bytes behind one base, which the fabric can map sparsely. The table must be reset with the core
and drop every request and response in flight, because the engine cannot tell a stale response
for the same page from a fresh one (interface specification, section Counter table). Software must
zero the table of a key before the key is first committed, and must never commit again a key
that was in use at a core reset.

Engine ID
---------

``engine_id[1:0]`` gives the engine's position in the DPU and must differ between the four
engines, since it separates their counter-table entries and their pads. The chip ties it to
constants. A register on ``clk`` at the pin takes it into the counter-table address sum and into
every lane at each key commit, so it must be stable at least one ``clk`` cycle before ``rst_n`` is
released and must never change while the core is out of reset. Its budget is 364 ps, like the
resets.

Scan
----

The engine has 17 chains. Chains 0 to 15 run through the top's ``clk`` flops and one lane chain
each, and chain 16 through the 358 ``axil_clk`` flops. No chain crosses between the clocks. In
engine run 30 the chains are:

=============== ============ ==================== ======= ==========
Chain           Clock        Flops (top + lane)   Length  Polarity
=============== ============ ==================== ======= ==========
0               ``clk``      713 + 2,183          2,896   true
2, 8, 10        ``clk``      714 + 2,183          2,897   inverted
4, 6, 12, 14    ``clk``      715 + 2,183          2,898   true
1, 3, 7, 9,     ``clk``      445 + 2,437          2,882   true
11, 15
5, 13           ``clk``      444 + 2,437          2,881   inverted
16              ``axil_clk`` 358                  358     true
=============== ============ ==================== ======= ==========

Chain i runs from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge, and chains
2L and 2L+1 pass through lane L's chains 0 and 1. The polarity comes from the inverting
stages on the chain and can change with every build, so the test patterns must take it from the
netlist they are made for. ``make scan-shift`` shifted a random pattern through all 17
chains of the routed netlist (engine run 30 with lane run 10), and every chain passed. A load takes
2,898 shifts, 14.5 us at 200 MHz.

In shift mode both clock ports run at 200 MHz (5 ns), with ``scan_en`` at 1, which also holds
every clock gate open. Sign-off times shift with 2,000 ps outside the engine on every port, and
on engine run 30 it found +2,529.5 ps of setup at SS and +2.9 ps of hold at FF.

Neither mode times a change of ``scan_en``. Functional mode holds it at 0 and shift mode at 1.
We timed it with its case analysis lifted, in a functional session (``clk`` at 909 ps, its 364 ps
budget, the SDC's derates).
It reaches its 9,694 pins through buffers that the flow placed without timing them, since the
flow leaves the enable's setup out, and the farthest (the scan enable of
``u_egress_merger/assembly[86]``) sits behind 111 buffers in series. Of those, 49 come from the
fan-out repair (at most 24 loads each, each one driving the next), 41 from the placement repair,
10 from the slew repair and 7 from the hold repair, and one is a wire repeater:

====== ========== =========== ============== ================== ==========
Corner Nearest    Farthest    Setup slack at Needed from the    Hold slack
       pin (ps)   pin (ps)    909 ps (ps)    launching edge     (ps)
                                             (ps)
====== ========== =========== ============== ================== ==========
SS     194.0      8,227.0     -7,891.4       8,800.4            +91.7
TT     134.9      5,637.2     -5,257.2       6,166.2            +73.3
FF     100.5      4,319.6     -3,924.9       4,833.9            +50.6
====== ========== =========== ============== ================== ==========

The needed time is the period less the slack, from the ``clk`` edge that launches the change
with 364 ps outside the engine to the edge that first relies on it. The enable therefore cannot
change between two functional-speed edges, and at SS and TT not between two shift edges either.
The chip must leave at least 8.80 ns between the ``clk`` edge that launches a change of
``scan_en`` and the next clock edge, for instance by suppressing one pulse of both clocks at
200 MHz. Hold is met with 0 ps outside the engine.

Estimates and open items
------------------------

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``, two in each lane) have a typical timing
view only and no layout. These rest on them and are estimates:

* every path inside a lane through an SRAM, which the lane's sign-off times with the typical
  view at every corner
* the clock tree paths of the lanes' timing views, and so the lane registers' insertion above,
  since the SRAM clock pins load the lane's tree with their typical capacitance at every corner
* the power of 235.0 mW (run 30), in which each lane counts its two SRAMs at 15.2 mW (their Liberty
  power and the 5 and 4 mW that we add for them), and so the supply currents and the drop above
* the GDS, in which the SRAMs are empty boxes. DRC and the connectivity trace take them as
  their LEF pins, so the engine's GDS is not complete for the chip

The port budgets, the insertion at the top's registers and the pin map do not pass through an
SRAM.

Release 1.1 is signed off. Sign-off of engine run 30 reads SIGNOFF PASS mee_engine with 28
checks passed and nothing pending, and that of lane run 10 reads SIGNOFF PASS mee_lane with 27
checks passed. Setup, hold and port skew pass, sign-off's routing check finds no marker, and the
static drop is within the top's share (Power, above). Every lane input is within the 150 ps of
slew that the lane's views hold, the worst at 143.1 ps at SS (``u_lane_3/in_data[8]``).

Flat timing of engine run 30 with its eight lanes passes at SS and FF in both modes. Its worst
setup is +5.4 ps at SS and its worst hold +2.9 ps at FF, with +9.8 ps of hold inside the lanes
(FF). Every path into and out of the lanes passes (lane 7's input bus at +60.3 ps of setup at
SS).

Sign-off has limits that the chip should know about. Its DRC on run 30 ran on 456 of the
die's 2,280 windows, the kit has no LVS deck (the metal and vias were traced to the cells'
pins), equivalence was proved with ``scan_en`` at 0 only, and one RC set serves every corner.

``make handoff`` writes the engine's LEF abstract and Liberty views from run 30. The abstract
obstructs M1 to M9 over the whole outline, so with it the chip routes over the engine on Pad
only, and routing on M8 and M9 between the straps needs an abstract with the drawn shapes of
those layers. The views' clock tree paths are written without the driving cell and differ from
the insertion above (``clk`` at FF, 228.6 to 453.0 ps for the rising edge in the view against
243.2 to 458.2 ps at the top's registers here). Most of it is the driving cell: timed without it
(``ENGINE_ABSTRACT=1``) on the same database and extraction, the top's registers take 231.4 to
446.4 ps at the mean of their early and late arrivals, 11.8 ps earlier at both ends, and 217.1 to
475.7 ps with the 5% derates. The view's figures lie between the two. The chip should balance
against the figures of this note, which include the BUFx4 that the constraints put on ``clk``.

Not measured here: the chip's grid and the drop from its bumps, a halo checked against the
kit's rules, the coupling of chip wires over the engine and a duty cycle other than 50%. The
figures for ``scan_en`` come from a functional session, and no mode times it at the shift
period.

Regenerating the figures
------------------------

The layout figures, from the engine's final database::

    INTEGRATION_ODB=build/engine/results/asap7/mee_engine/base/6_final.odb \
    INTEGRATION_OUT=pins.txt openroad -no_init -threads 2 -exit scripts/integration_pins.tcl

The clock figures, once for each of SS, TT and FF, from sign-off's copy of that database (its
net names are those of the sign-off parasitics)::

    INTEGRATION_CORNER=SS INTEGRATION_ODB=build/signoff/mee_engine/layout/final.odb \
    INTEGRATION_SPEF=build/signoff/mee_engine/parasitics/SS.spef \
    INTEGRATION_LANE_VIEWS=build/lane/abstract INTEGRATION_SDC=constraints/mee_engine_func.sdc \
    INTEGRATION_OUT=clocks_SS.txt openroad -no_init -exit scripts/integration_clocks.tcl

Each takes about a minute. Both stop with an error when an input is missing. The length of the
wire to the ``clk`` repeater and the count of buffers on the ``scan_en`` path are not written by
these scripts. They were read from the routed database and a path report at SS.
