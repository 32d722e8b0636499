regions-fix
===========

The regional clock structure with the two fixes that the sign-off run of
``route-regions`` called for: ``repair_design`` after the tree and in the
ECO runs with the case analysis on ``scan_en`` and ``scan_mode`` lifted
(``flow/test_ports_free.tcl``), and the ECO bars the flow's dont-use
cells. ``make signoff`` in the working build on commit ``0d339b2``, started
at 17:08. The content stamps kept synthesis, the floorplan and the
placement of ``route-regions`` (equal to ``full-w6d``'s placement), so the
run began at the clock-tree step. 8 threads, 14 for detailed routing and
the ECO. It is a development run, not a release: its early stages come
from an earlier run of the same build, and the sign-off command ran
without ``--record``.

Stages
------

==============  =========  ===========  ===========================================
stage           time       peak memory  result
==============  =========  ===========  ===========================================
clock tree      21.4 min   2.8 GB       52 slew buffers in 19 nets (the
                                        test-enable nets among them), 1,696 hold
                                        buffers, 108 chain buffers, 7 clock-pin
                                        buffers for 19 pins; setup +79.5 ps,
                                        hold +9.7 ps with the flow's margins
global route    23.0 min   4.2 GB       no overflow; no setup repair needed at
                                        the 55 ps margin; 300 hold buffers
detailed route  48.3 min   22.0 GB      0 violations
ECO             48 min     25.1 GB      before: setup +63.3 ps, hold +3.5 ps
                                        with the flow's margins, 13 register
                                        clock pins of ``u_packing`` over 55 ps
                                        at SS (worst 61.2 ps), 7 data pins over
                                        the slew limit and none at a clone's
                                        ``SE``; one clock-pin buffer for the 13,
                                        25 slew and 247 hold buffers; after:
                                        setup +65.1 ps, hold +5.3 ps, no clock
                                        pin over 55 ps (worst 48.9 ps), no pin
                                        over the slew limit; its detailed route
                                        ended with 0 violations
final report    13.5 min   5.5 GB       setup +65.1 ps at SS
==============  =========  ===========  ===========================================

The sign-off command ran from 19:45 to 20:32 (47 minutes)::

   SIGNOFF FAIL hornachos_map (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the record check, which compares the run's figures with
``runs/signoff.csv``, the record of ``full-w6d``: 20 of 21 figures are
within their tolerance, and the excepted endpoints are 2,502 against
2,450, as in ``route-regions``. The constraints did not change; the 52 more
equal two enable pins for each of the 26 gate clones, which was not traced
endpoint by endpoint. A run with ``--record`` writes the new figure, and the
release run takes it so. The electrical check, which failed in
``route-regions``, passes: no pin over the slew limit in either mode at any
corner (worst 291.8 ps at SS).

==========================  ==================  ==================  ==================
figure                      ``full-w6d``        ``route-regions``   this run
==========================  ==================  ==================  ==================
setup, func SS / TT / FF    +74.7 / +200.0 /    +61.1 / +201.2 /    +66.2 / +200.0 /
                            +265.9 ps           +268.1 ps           +263.9 ps
hold, FF / TT / SS          +8.7 / +13.9 /      +6.6 / +16.6 /      +6.9 / +16.0 /
                            +20.8 ps            +23.6 ps            +26.3 ps
slew, pins over 320 ps      0 (worst 300.4)     5 at SS (worst      0 (worst 291.8)
                                                445.5)
clock-pin slew at TT        45.1 ps             51.7 ps             46.6 ps
port skew, clk at SS        42.2 ps             11.9 ps             12.2 ps (limit 58.8)
VDD / VSS drop              2.73% / 2.60%       2.73% / 2.52%       2.73% / 2.52%
power at TT                 147.7 mW            147.5 mW            147.5 mW
DRC beyond the stock rules  none                none                none (56,592 stock
                                                                    markers)
routing check               0 violations        0 violations        0 violations,
                                                                    0 opens
placed cells                116,417             n/a                 115,600
``clk`` insertion, routed   409.5 ps            392.9 ps            386.1 ps
``clk`` earliest sink       277.1 ps            335.2 ps            333.0 ps
``clk`` mean                343.9 ps            356.2 ps            353.0 ps
``clk`` skew, routed        132.4 ps            57.7 ps             53.1 ps
``cfg_clk``, routed         415.5 / 59.1 ps     397.7 / 55.6 ps     390.4 / 55.4 ps
hold buffers, tree step     1,285               1,696               1,696
hold buffers, global route  512                 60                  300
hold buffers, ECO           330                 251                 247
==========================  ==================  ==================  ==================

The worst hold at FF is the input ``eq_valid`` to
``u_equalizer_ingress.beat_valid`` (+6.9 ps), and the worst setup at SS is
the input ``ldpc_ext_ready`` to ``u_extrinsic_stream.buffer_data[146]``.
The clock figures are the own check's (SS, late derate, extracted); the
latest ``clk`` sink is ``u_context_control.running``, the earliest
``u_feed.current_llr_slot``.

Own checks
----------

``make signoff`` ran them after the sign-off command:

======================  ======  ============================================
check                   result  figures
======================  ======  ============================================
floorplan and scan      PASS
reset reach             PASS
clock tree, tree        FAIL    clk 378.9 ps at ``u_context_control.running``
                                (min 328.6, mean 348.5), skew 50.3 ps
                                (PASS); cfg_clk 376.4 ps, skew 50.1 ps
clock tree, routed      FAIL    clk 386.1 ps at ``u_context_control.running``
                                (min 333.0, mean 353.0), skew 53.1 ps
                                (PASS); cfg_clk 390.4 ps, skew 55.4 ps
SLVT share              PASS    16.55% of 115,600 cells
stage margins           PASS    placement +120.0, clock tree +79.5, global
                                route +51.8 ps; sign-off +66.2 ps, 14.4 ps
                                above global route (at most 50 below)
layer RC fit            PASS    fitted beside the database, not adopted
RC correlation          PASS    M2 -0.77%, M3 -0.72%, M4 -0.77%, M5 -2.02%,
                                M6 -1.41%, M7 +0.15%; 0 of the 1,000 worst
                                endpoints over 50 ps (worst -45.4 ps at
                                ``u_feed.sample_word[29]``, mean -11.7 ps)
scan shift              PASS    8 chains in 3,818 clk cycles
======================  ======  ============================================

The clock-tree step's figures equal trial ``m3``'s: the repair that now
buffers the test-enable nets runs after the balance and moves no clock.
The global-route margin passes by 1.8 ps.

Clock floor
-----------

``make clock-floor`` on this run's final database (the same 14 stages as in
``runs/route-regions.rst``, 6.8 ps earlier at the latest sink)::

   farthest sink u_apriori_ram3.u_macro/clk, 428.8 um from the port
   latest sink u_context_control.running$_DFF_P_/CLK at 386.1 ps, 188.4 um from the port
   v 0.476 ps/um (at clock_spine_buffer, 201.2 um from the port), t_leaf 30.1 ps
   CLOCK FLOOR clk 234.3 ps = 428.8 um x 0.476 ps/um + 30.1 ps; latest sink 386.1 ps over 14 stages

The clock-tree picture of this run's final report is
``runs/clock-tree-regions.png`` (ORFS's ``final_clocks`` image, copied
from the run's reports).

Views
-----

``make views check-views``, the end of ``make signoff`` (ended 21:03)::

   CHECK VIEWS PASS

This is the first read-back of the views with ``cfg_clk`` arcs on a routed
database. All 108 compared arcs pass: input setup and hold at
``axi_wdata[0]``, ``axi_arvalid``, ``scan_in[7]``, ``eq_valid``,
``eq_data[0]`` and ``ldpc_apr_data[0]`` agree to 0.0 ps, and
clock-to-output at ``axi_rdata[0]``, ``axi_bvalid``, ``scan_out[7]``,
``eq_ready``, ``ldpc_ext_data[0]`` and ``ldpc_ext_valid`` within 1.5 ps.
Each of the three models has 465 arc sets on ``clk`` and none on
``scan_en``, ``scan_mode``, ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``,
``axi_bresp[0]`` and ``axi_rresp[0]``, as listed.

``make signoff`` ended with ``Error 2``: the two clock-tree checks fail,
and the sign-off command failed on the record.

Not run
-------

``signoff run --release``, since the build is not a clean checkout and the
record is ``full-w6d``'s. The layout picture was not drawn.
