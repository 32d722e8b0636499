route-regions
=============

The first routing of the regional clock structure. ``make final`` in the
working build, on commit ``31fcb56``, from the placed database that the
trials of ``runs/cts-regions.rst`` used (equal to run ``full-w6d``'s
placement), 8 threads and 14 for detailed routing and the ECO. The run was
stopped at the start of its final report to land the first version of this
record. Its final report, the sign-off command and the own checks were run
afterwards on the same databases (below, Final report and sign-off). It
has no views.

Stages
------

==============  =========  ===========  ===================================
stage           time       peak memory  result
==============  =========  ===========  ===================================
clock tree      25.3 min   2.8 GB       setup +79.5 ps, hold +9.7 ps with
                                        the flow's margins; 1,696 hold
                                        buffers, 108 chain buffers, 7
                                        clock-pin buffers for 19 pins
global route    26.2 min   4.1 GB       no overflow; setup +56.0 ps, hold
                                        +9.9 ps; 60 hold buffers
detailed route  45.9 min   21.9 GB      0 violations
ECO             53 min     n/a          before its repair: setup +64.7 ps,
                                        hold +1.9 ps with the flow's
                                        margins, no clock pin over 55 ps
                                        at SS (worst 54.0 ps); 272 new
                                        cells; after: setup +61.1 ps, hold
                                        +6.9 ps, its detailed route ended
                                        with 0 violations
==============  =========  ===========  ===================================

The clock-tree step repeated trial ``m3`` on 8 threads in place of 4, and
the clock-tree check gave the same figures.

Clock tree, routed
------------------

The clock-tree check on the routed database (``5_3_fillcell.odb``) with the
SPEF that the ECO extracted before its repair (``5_4_eco_before.spef``),
at SS with the late derate::

   FAIL  clk/insertion      max 393.8 ps at u_context_control.running$_DFF_P_/CLK
                            (min 335.9, mean 358.1 over 12233 sinks, 16 of them SRAMs)
   PASS  clk/skew           57.9 ps (335.9 at u_sample_ram6.u_macro/clk to 393.8)
   PASS  cfg_clk/insertion  max 400.3 ps (min 343.6, mean 387.6 over 622 sinks)
   PASS  cfg_clk/skew       56.8 ps

========================  ================  ================  ====================
figure                    ``full-w6d``      this run, clock   this run, routed
                          routed            tree              (before the ECO)
========================  ================  ================  ====================
``clk`` insertion         409.5 ps          378.9 ps          393.8 ps
``clk`` earliest sink     277.1 ps          328.6 ps          335.9 ps
``clk`` mean              343.9 ps          348.5 ps          358.1 ps
``clk`` skew              132.4 ps          50.3 ps           57.9 ps
``cfg_clk`` insertion     415.5 ps          376.4 ps          400.3 ps
hold buffers, tree step   1,285             1,696             n/a
hold buffers, global      512               60                n/a
route
setup at global route     +73.2 ps          +56.0 ps          n/a
========================  ================  ================  ====================

Routing added 9.6 ps to the ``clk`` mean and 14.9 ps to its latest sink,
about what it added in ``full-w6d``. The spine and the regions' nets, which
the estimate takes at M5's resistance, did not come out faster once routed
wide on M6 and M7. The latest sink is still ``u_context_control.running``,
a free register behind six chain buffers and a clock-pin buffer.

Final report and sign-off
-------------------------

``make final`` on commit ``fa1cf45`` (whose flow files equal those of
``31fcb56``) reused every stage up to the ECO and ran the fill, the final
report and the GDS merge (16:05). Then, in the working build:
``signoff run signoff/hornachos_map.toml -j 4`` (16:07 to 17:38),
``make -k own-checks`` and ``make clock-floor`` (commit ``0d339b2``).

The sign-off command fails::

   SIGNOFF FAIL hornachos_map (not signed off): 27 passed; failed: electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

* **Electrical**: 5 pins over the 320 ps slew limit at SS, 3 at TT and
  FF, in both modes. The control gate's clones ``u_icg_sram_1`` and
  ``u_icg_region_1`` read 445.5 and 424.2 ps at their ``SE`` pins, the feed
  gate's ``u_icg_region_1`` 362.6 ps, and ``wire9818/A`` and
  ``wire9819/Y`` 340.7 and 338.7 ps. The clones' ``SE`` pins hang on the
  ``scan_en`` net that placement buffered for the registers near the gate
  (one ``BUFx16f`` at (122.5, 99.1) um drives 25 scan flops and 9 gates
  up to 245 um away). ``repair_design`` leaves that net alone, because the
  ``func`` constraints hold ``scan_en`` at 0 by case analysis: on this
  run's clock-tree database it reported no violation, and with the case
  lifted it buffered the three nets with 5 cells (156.8 to 185.8 ps on the
  placement estimate). ``wire9819`` is an ``HB1xp67`` that the ECO took
  for a wire repair, because the ECO's script did not bar the flow's
  dont-use cells; it drives 88 um of wire to ``wire9818``. Both causes are
  fixed in commit ``0d339b2`` (``flow/test_ports_free.tcl``, and
  ``set_dont_use`` in ``flow/eco.tcl``).
* **Record**: 20 of 21 figures match ``runs/signoff.csv`` (``full-w6d``);
  the excepted endpoints are 2,502 against 2,450 recorded. The 52 more
  equal two enable pins (``ENA``, ``SE``) for each of the 26 gate clones;
  the endpoints themselves were not listed. A run with ``--record``
  writes the new figure.

Every other check passes:

==========================  ======================  ======================
figure                      ``full-w6d``            this run
==========================  ======================  ======================
setup, func SS / TT / FF    +74.7 / +200.0 /        +61.1 / +201.2 /
                            +265.9 ps               +268.1 ps
hold, FF / TT / SS          +8.7 / +13.9 / +20.8    +6.6 / +16.6 / +23.6
                            ps                      ps
clock-pin slew at TT        45.1 ps                 51.7 ps, none over 60
port skew, clk at SS        42.2 ps                 11.9 ps (limit 58.8)
VDD / VSS drop              2.73% / 2.60%           2.73% / 2.52%
power at TT                 147.7 mW                147.5 mW
DRC beyond the stock rules  none                    none (56,535 stock
                                                    markers)
routing check               0 violations            0 violations, 0 opens
==========================  ======================  ======================

The worst hold at FF is the input ``eq_data[21]`` to
``u_equalizer_ingress.beat_data[21]`` (+6.6 ps); the worst setup at SS is
``u_feed.current_sample_slot[0]`` to ``u_feed.sample_word[23]``.

Own checks on the final database:

======================  ======  ============================================
check                   result  figures
======================  ======  ============================================
floorplan and scan      PASS
reset reach             PASS
clock tree, tree        FAIL    clk 378.9 ps at ``u_context_control.running``,
                                skew 50.3 ps (PASS); cfg_clk 376.4 ps, skew
                                50.1 ps
clock tree, routed      FAIL    clk 392.9 ps at ``u_context_control.running``
                                (min 335.2, mean 356.2), skew 57.7 ps (PASS);
                                cfg_clk 397.7 ps, skew 55.6 ps
SLVT share              PASS    16.55% of 115,550 cells
stage margins           FAIL    placement +120.0, clock tree +79.5, global
                                route +52.0 ps all pass; the sign-off item
                                failed, since the sign-off report was not
                                yet written when the check ran
RC correlation          PASS    M2 -0.69%, M3 -0.60%, M4 -0.74%, M5 -2.36%,
                                M6 -1.99%, M7 -0.45%; 0 of the 1,000 worst
                                endpoints over 50 ps (worst -49.9 ps at
                                ``u_feed.sample_word[29]``, mean -13.2 ps)
scan shift              PASS    8 chains in 3,818 clk cycles
======================  ======  ============================================

The global-route margin (+52.0 ps against 50) and the RC correlation's
worst endpoint (-49.9 ps against 50) pass with little room.

Clock floor
-----------

``make clock-floor`` lists the stages of the latest ``clk`` sink's path
on the final database with its SPEF, at SS with the late derate
(abridged)::

   clk sinks 12234; port at (0.0, 46.5) um
   farthest sink u_apriori_ram3.u_macro/clk, 428.8 um from the port
   latest sink u_context_control.running$_DFF_P_/CLK at 392.9 ps, 188.4 um from the port
    0 port            clk                   in    0.0  stage 16.3   52.1 um to its load
    1 BUFx16f_SL      clock_trunk_buffer_1  in   16.3  stage 45.9   96.3 um
    2 BUFx16f_SL      clock_trunk_buffer_2  in   62.3  stage 37.6   53.1 um
    3 BUFx24_SL       clock_spine_buffer    in   99.9  stage 61.2   99.7 um  (201.2 um from the port)
    4-9 BUFx2_SL      clock_delay_40 ... _106  in 161.1  six stages, 107.1 ps in all, at x = 100 um
   10 BUFx4_SL        clock_free_buffer     in  268.2  stage 23.8
   11 BUFx16f_SL      clkbuf_0_clock_free   in  292.0  stage 24.4   27.3 um
   12 BUFx16f_SL      clkbuf_1_1__f_clock_free  in 316.4  stage 45.2   92.6 um
   13 BUFx12_SL       cts_clock_pin_buffer_2    in 361.6  stage 31.3
   v 0.497 ps/um (at clock_spine_buffer, 201.2 um from the port), t_leaf 31.3 ps
   CLOCK FLOOR clk 244.2 ps = 428.8 um x 0.497 ps/um + 31.3 ps; latest sink 392.9 ps over 14 stages

Distance and wire RC set a floor of 244.2 ps: the farthest sink lies
428.8 um from the ``clk`` port, which stands on the west edge, and the
trunk moved the edge at 0.497 ps/um to the spine buffer; a leaf stage
follows. The latest sink arrives 148.7 ps later than that. Its path runs
201 um east to the spine buffer at the band's centre, and back 100 um west,
through six balance delays (107.1 ps) that bring the free registers' tree
up to the target, and then out 92.6 um on one leaf to a clock-pin buffer.
The miss is the tree's depth and its detours, not the trunk.

Not run
-------

The views, and a sign-off run with ``--record``. The ECO's peak memory
was not read.
