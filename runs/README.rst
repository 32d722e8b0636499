Runs
====

Every run that decided something has a record beside this table. Slack is
at placement with ideal clocks, setup at the slow corner and hold at the fast
corner, after the placement repair, except for full-w6, full-w6b, full-w6c, full-w6d, route-regions,
regions-fix and full-w6e, whose slack is the sign-off command's on extracted parasitics. Overflow is the global placer's routing
estimate, as the share of routing tiles over capacity. Area is the design
area with the SRAMs, and the utilization is over the core.

=============  =  =========  ========  ========  =========  =========  ==========  ===============  ====================================
run            W  stage      WNS (ps)  TNS (ps)  hold (ps)  overflow   DRC         area             record
=============  =  =========  ========  ========  =========  =========  ==========  ===============  ====================================
place-w8       8  placement  +53.5     0         +0.2       0.10%      not routed  30,006 um2, 48%  `place-w8 <place-w8.rst>`_
place-w6       6  placement  +18.9     0         +0.4       0.13%      not routed  26,487 um2, 47%  `place-w6 <place-w6.rst>`_
ci-flow        6  global     not       not       not        not        not routed  26,653 um2, 48%  `ci-flow <ci-flow.rst>`_
                  placement  repaired  repaired  repaired   estimated
ci-scan        6  global     not       not       not        not        not routed  26,655 um2, 47%  `ci-scan <ci-scan.rst>`_
                  placement  repaired  repaired  repaired   estimated
place-w6-pins  6  placement  +100.7    0         +0.2       0.07%      not routed  26,479 um2, 46%  `place-w6-pins <place-w6-pins.rst>`_
cts-trial      6  clock      not       not       not        not        not routed  26,479 um2, 46%  `cts-trial <cts-trial.rst>`_
                  tree       repaired  repaired  repaired   estimated
full-w6        6  sign-off   +59.7     0         -5.1       0 (global  801         27,536 um2, 48%  `full-w6 <full-w6.rst>`_
                                                            route)
full-w6b       6  sign-off   +30.2     0         +1.6       0 (global  0           27,259 um2, 48%  `full-w6b <full-w6b.rst>`_
                                                            route)
full-w6c       6  sign-off   met       0         -16.5      0 (global  34,208      see record       `full-w6c <full-w6c.rst>`_
                                                 (FF)       route)     (5 rules)
full-w6d       6  sign-off   +74.7     0         +8.7       0 (global  0 beyond    27,490 um2, 48%  `full-w6d <full-w6d.rst>`_
                                                 (FF)       route)     stock
release-1.0    6  --release  +74.7     0         +8.7       see        0 beyond    27,490 um2, 48%  `release-1.0 <release-1.0.rst>`_
                  on w6d                         (FF)       full-w6d   stock
cts-           6  clock      see       see       see        not        not routed  see record       `cts-structures <cts-structures.rst>`_
structures        tree       record    record    record     estimated
views-w6b      6  views      see       see       see        not        0           27,259 um2, 48%  `views-w6b <views-w6b.rst>`_
                             record    record    record     estimated
views-cfg-     6  views on   see       see       see        not        not routed  see record       `views-cfg-arcs <views-cfg-arcs.rst>`_
arcs              placed db  record    record    record     estimated
pdn-vias       6  floorplan  not       not       not        not        grid only   not placed       `pdn-vias <pdn-vias.rst>`_
                  routed db  timed     timed     timed      estimated
eco-trials     6  ECO on     +21.5     0         see        not        0 router    see record       `eco-trials <eco-trials.rst>`_
                  full-w6b   (flow)              record     estimated  markers
cts-pin-       6  clock      +88.0     0         +8.0       not        not routed  see record       `cts-pin-buffers <cts-pin-buffers.rst>`_
buffers           tree       (flow)              (flow)     estimated
cts-regions    6  clock      +79.5     0         +9.7       not        not routed  see record       `cts-regions <cts-regions.rst>`_
                  tree (m3)  (flow)              (flow)     estimated
route-regions  6  sign-off   +61.1     0         +6.6       0 (global  0 beyond    see record       `route-regions <route-regions.rst>`_
                                                 (FF)       route)     stock
fr40           6  clock      +88.2     0         +9.6       not        not routed  see record       `cts-regions <cts-regions.rst>`_
                  tree       (flow)              (flow)     estimated
regions-fix    6  sign-off   +66.2     0         +6.9       0 (global  0 beyond    27,244 um2, 48%  `regions-fix <regions-fix.rst>`_
                                                 (FF)       route)     stock
w6e-before     6  placement  see       see       see        not        not routed  see record       `full-w6e <full-w6e.rst>`_
                  (dd63b69)  record    record    record     estimated
full-w6e       6  sign-off   +57.0     0         +9.2       0 (global  0 beyond    27,237 um2, 48%  `full-w6e <full-w6e.rst>`_
                                                 (FF)       route)     stock
=============  =  =========  ========  ========  =========  =========  ==========  ===============  ====================================
