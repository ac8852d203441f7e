Engine run 25: run 24's tree routed without the resistance-aware assignment
===========================================================================

Cause
-----

``make signoff`` on commit badfa9a (engine run 24) stopped at the top's global route: the
incremental route after the repair, resistance-aware like the first, ended in congestion
(runs/engine_run24_make_signoff.rst). Commit 925d04c routes without that assignment. Run 25
continues run 24's tree in the same clean clone: the results up to the tree were kept (the flow
files that changed between the two commits change comments, the ECO's start copy and the
global route's arguments only), and ``make engine-final`` ran from global route with 14
threads, with lane run 5's views, GDS and LEF as run 24 built them.

Results
-------

=================================== =========================== ===========================
Step                                Run 22                      Run 25
=================================== =========================== ===========================
Placement setup (slow, ideal)       -3.7 ps                     +13.3 ps (run 24)
Tree step setup / hold              -1.1 / +9.9 ps              +1.3 / +9.9 ps (run 24)
Global route repair buffers         1,265                       1,420 in 947 nets
Global route setup after repair     -18.0 ps                    +20.1 ps (margin 20 met)
Global route hold after repair      +10.0 ps                    +5.4 ps
Detailed route, last markers        3                           7, then 2 supply vias taken out
ECO route, last markers             5 (all M3 at supply vias)   1 (M3 short, VSS), 0 vias taken
Routed setup / hold (flow's RCX)    -45.7 / -5.9 ps             -22.8 / -5.3 ps
ECO repair (estimates)              +13.5 / +15.0 ps            +7.0 / +15.0 ps
ECO changed cells                   not recorded                3,738
After the ECO's route               -2.2 / +9.8 ps              -2.1 / +5.4 ps
=================================== =========================== ===========================

The first global route took 59 s without the resistance-aware assignment (328 s with it in run
23) and ended without overflow; every incremental route after it passed.

Sign-off
--------

``signoff run signoff/mee_engine.toml --record`` on run 25 with lane run 5's views and GDS
(signoff 1.6d). Its routing and drc checks had not finished when this record was written, 37
minutes in; the verdict is a fail on the other checks already. Its real misses::

    FAIL  slack        fail setup/func/SS: -0.37608 ns (at least 0), scan_in[14] to u_dispatcher/lane_bus[7].rsp_payload[50]$_DFF_P_/SI; 10 of 20427 endpoints miss, by 1.856 ns in all
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_lane_2/in_data[109] 0.1652 ns (at most 0.15)
    FAIL  clocks       fail port_skew/func/SS/clk: 0.049431 ns (at most 0.04545), u_counter_table_port/table_error$_SDFF_PN0_/CLK at 0.7267, mean 0.6773; 25 of 1020 port registers over
                       fail slew/func/TT: 65.795 ps (at most 60), u_counter_table_port/request_taken[2]$_SDFF_PN0_/CLK; 1 of 9633 pins over
    OPEN  ir           fail drop/VSS: 1.0849 % (at most 1), 7.59 mV at clkbuf_3_1_1_clk_regs (78.3, 193.59)

lvs found no short (run 22: one), equiv and rtl passed. The setup miss is a constraint gap: the
engine's flow mode left the scan inputs' setup out (only shift data, it reasoned), while
sign-off times a scan input into its chain's first SI pin in func mode; chain 14 starts 0.79 ns
of buffered route from its port. The flow now times the scan inputs. The input bus into lane 3,
the worst stage of runs 20 to 22, reads +44.7 ps with the views and +73.6 ps in flat timing.

Own checks on run 25, beside the sign-off: ``make scan-shift`` 17 of 17 chains in 357 s;
``make figures`` pass (SLVT lane 9.2%, top 6.5%, whole 8.7%; top 57,973 cells, 8,638.4 um2,
utilization 60.2%; both clock roots within 0.3% of the die's middle); ``make flat-timing``
fails: setup -330.7 ps at SS func (the same scan input; lane to lane -9.6 ps is lane run 5's
GHASH miss), hold -5.2 ps at FF on lane outputs into the docks (29 endpoints) and -7.9 ps top
to top; ``make lane-boundary`` (specification, Lane boundary, top against flat): the views now
read setup into and out of every lane more harshly than flat timing. With the views at SS,
``engine_id`` fails setup into the lane bus by 3.2 ps (run 22: +8.6 ps) and the core reset
reaches the egress gate's enable with +50.0 ps (run 22: -0.1 ps) (``scripts/flat_named_paths.tcl``).

Not run on run 25 by the time of this record: the clock census, the bus plan with flat slack and
the hand-off.

.. image:: engine_run25_routed.png

Notes carried from the flow scripts
-----------------------------------

``make engine-clock-branches`` on this run found the register tree's level-3 branches to be
BUFx8 cells carrying 56 to 57 fF of leaves and wire. Their outputs reached 105 to 110 ps of slew
at SS and their leaves came about 18 ps late, which set the top's port skew. Resized to BUFx16f
in the timer alone, the same branches read 45 to 49 ps on the same wires, and the flow now makes
every level-3 branch a BUFx16f (``tree_branches.tcl``).
