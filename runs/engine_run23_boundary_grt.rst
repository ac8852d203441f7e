Engine run 23: lane boundary, bus layers and east port buffers, judged at global route
======================================================================================

Cause
-----

Engine run 22 signed off with four real misses, and flat timing failed by 135.8 ps on lane 3's
input bus. Sta sessions on run 22's sign-off netlists and extractions traced the boundary misses
to three causes:

* The lane's views take their setup and hold constraints at an ideal input edge and carry no
  slew limit, so a slow edge at a lane pin costs the top nothing (runs/engine_run21_lane_input_slew.rst).
* The worst bit, ``in_data[33]`` of lane 3, reached the lane through a 401 ps stage behind a
  BUFx4 that drove 48.8 fF, and inside the lane through four hold buffers and the port buffer
  (``hold6458``, ``hold5462``, ``hold6459``, ``input76``, ``hold5463``, 104 ps from the first
  cell's output to the register). The lane put them there because its input budget allowed data at the mean clock
  arrival, while the far columns' data arrive 107 to 121 ps later than that at FF.
* The last segment of every input bus into lanes 2, 3, 6 and 7 (532 nets) had 20.0 mm of its
  global-route guides on M2 and 10 um on M7.

The VSS drop (1.15% at ``output908``) came from the east pins' port buffers, 9 um from the last
strap pair, and the five router markers were M3 wires against supply via stacks in the west
zone.

Fix
---

* Lane views at the edge that the top guarantees: 150 ps at every lane input, derived from the
  repeater spacing in the specification (Lane views). The views take setup at 150 ps and hold at
  an ideal edge, and every input but the clock carries ``max_transition : 150``.
* Lane budgets from the routed top (specification, Lane port budgets): the input bus gets 70% of
  the period outside and an earliest arrival of 40 ps, so the lane's input paths need no hold
  buffers and the top delays only its near columns' buses.
* The global route runs resistance-aware on its 10% most critical nets.
* Every port buffer east of the last strap pair moves to within 4 um of it before legalisation
  (``east_port_buffers.tcl``).
* The router takes out supply vias under its last M3 markers (``REPAIR_PDN_VIA_LAYER``).

Run 23 judges the top's part of this at global route. It is run 22's lane (lane run 4) with
views written again by the new ``abstract.tcl`` and lane constraints, so the views carry the
limit and the 150 ps setup edge but still the lane's old input hold buffers. The flow ran as
``make engine-grt`` with 8 threads, beside the lane flow of run 24.

Two tries at the east strip failed before the buffer move. A placement blockage over the last
4.9 um made global placement diverge (``GPL-0305``): it subtracted the blockage from every
fence's free area (east zone target density -0.81, every dock -0.06). Made only before detailed
placement, the blockage left 2,049 cells off their rows, among them the strip's tap and end cells.

Results
-------

================================= ==================== ====================
Step                              Run 22               Run 23
================================= ==================== ====================
Placement repair buffers          1,495                2,359
Placement setup (slow, ideal)     -3.7 ps              +6.6 ps
Tree step hold buffers            7,560                6,410
Tree step setup                   -1.1 ps              +0.8 ps
Global route overflow             0                    0
Global route repair buffers       1,265 (875 slews)    1,506 (476 slews)
Global route setup, before repair -246.4 ps            -286.5 ps
Global route setup, after repair  -18.0 ps             +20.1 ps (margin 20 met)
Global route hold buffers         1,136                764
================================= ==================== ====================

The port-buffer move::

    [INFO FLW-0949] 109 port buffers moved west of x = 558.764 um
    [INFO FLW-0949] 105 port buffers moved west of x = 558.764 um

The second line comes from the placement repair's legalisation: the detailed placement's
wire-length pass between the two had moved 105 of them back towards their pins, and the
repair's legalisation, which has no such pass, keeps them in place.

Guides of the last segment into lanes 2, 3, 6 and 7 (532 nets, the guides' long sides summed,
so a rough measure)::

    layer   run 22     run 23
    M2      20.0 mm    4.3 mm
    M3       3.0 mm    1.6 mm
    M4      54.6 mm   20.8 mm
    M5       7.0 mm    3.7 mm
    M6      40.4 mm   18.7 mm
    M7       0.0 mm    0.4 mm

The segments are shorter, since the repair buffers them to the limit, and M2 carries a sixth of
what it did. The top's global route with its repair is judged good enough to route: no overflow,
setup met with the 20 ps margin, about 1,500 fewer hold buffers. Detailed routing was left to run 24,
which builds both levels from a clean checkout with the lane re-closed at the new budgets.

.. image:: engine_run23_grt.png

Not checked here: the routed timing, the drop and the router's markers, which run 24 measures.
