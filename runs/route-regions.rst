route-regions
=============

The first routing of the regional clock structure. ``make final`` in the
working build, on commit ``31fcb56``, from the placed database that the
trials of ``runs/cts-regions.rst`` used (equal to run ``full-w6d``'s
placement), 8 threads and 14 for detailed routing and the ECO. The run was
stopped at the start of its final report to land this record, so it has no
final report, sign-off run or views.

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

Not run
-------

The final report, the sign-off command, the own checks on a final database
and the views. Sign-off's hold at FF, the RC correlation and the stage
margin at sign-off are therefore not known for this structure. The ECO's
figures above are its own, with the flow's margins and the SRAM hold
margin. The ECO's peak memory was not read.
