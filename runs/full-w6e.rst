full-w6e
========

The first full pass of W = 6 with the technology set-up's bars applied in
every step that adds or resizes cells. One ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit ``75a547a`` with an empty
``build/``, started at 02:49 and ended at 05:26 (2 h 36 min), with no pull
and no other ``make`` in the clone while it ran. 8 threads, 14 for detailed
routing and the ECO.

What changed against ``regions-fix`` (commit ``0d339b2``, a development run
that took ``full-w6d``'s placement):

* ORFS's floorplan and placement repair steps load the design without
  ``set_dont_use``. Their hooks, ``flow/outline.tcl`` and
  ``flow/place_repair.tcl``, now set ``DONT_USE_CELLS`` before any repair.
* ``make signoff`` runs the barred-cell item of the floorplan and scan check
  on ``3_place.odb`` and on ``6_final.odb`` (``HMAP_CHECK_ITEMS=cells``).

Before the fix (run ``w6e-before``)
-----------------------------------

``make place`` on a clean clone of commit ``dd63b69``, the flow before the
fix, beside this run. Its placement repair step inserted 54 hold buffers,
every one an ``HB4xp67_ASAP7_75t_R``, which the bar ``*xp*_ASAP7*`` forbids.
The barred-cell item (``make check-cells-placed`` of commit ``169742a``,
whose check script is that of ``75a547a``) failed on that database::

   FAIL  cells/barred           54 cells: hold6190 HB4xp67_ASAP7_75t_R, hold6189 HB4xp67_ASAP7_75t_R,
                                hold6188 HB4xp67_ASAP7_75t_R, hold6187 HB4xp67_ASAP7_75t_R,
                                hold6186 HB4xp67_ASAP7_75t_R, and 49 more
   FLOORPLAN CHECK FAIL: 1 checks failed

The full check on the global placement of that clone (``make
ci-floorplan``) passed, with ``cells/barred`` among its items, since
``3_3_place_gp.odb`` comes before the repair. In this run, the same step
inserted 64 hold buffers and no barred cell. The floorplan step's setup
repair found no violation in either run, so its bars changed no cell there.

Stages
------

==============  =========  ===============================================
stage           time       result
==============  =========  ===============================================
synthesis       5.3 min    111,999 cells
floorplan       1.9 min    die 298.08 x 198.72 um, 46.37%
placement       18.2 min   341 buffers in the resizer; the placement
                           repair: 495 buffers on the ``scan_en`` tree,
                           3 setup buffers, 60 cells resized, 64 hold
                           buffers, no barred cell; setup +119.4 ps
clock tree      11.9 min   7 clock-pin buffers for 19 pins, 108 chain
                           buffers, 52 slew buffers in 19 nets, 1,719 hold
                           buffers; setup +79.5 ps, hold +9.6 ps (flow
                           margins)
global route    12.1 min   no overflow; 12 slew and 237 hold buffers;
                           setup +73.7 ps
detailed route  22.7 min   0 violations (with fill)
ECO             24.6 min   before: setup +63.3 ps, hold -4.7 ps with the
                           flow's margins, 19 register clock pins of
                           ``u_packing`` over 55 ps at SS (worst 100.8 ps);
                           one clock-pin buffer for the 19, 19 slew
                           buffers, 5 cells resized, 534 hold buffers;
                           after: setup +57.0 ps, hold +3.2 ps, no clock
                           pin over 55 ps (worst 46.1 ps); its detailed
                           route ended with 0 violations
final           9.8 min    GDS merged
sign-off        25.7 min   ``SIGNOFF PASS``
own checks and  24 min     every own check passes but the two clock-tree
views                      checks (``clk`` insertion); ``CHECK VIEWS PASS``
==============  =========  ===============================================

The stages took less time than in ``full-w6d`` and ``regions-fix``. The
logs give no cause; the results do not depend on it, since the thread
counts were the same.

Sign-off
--------

The sign-off command ran from 04:36 to 05:02::

   SIGNOFF PASS hornachos_map: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The lock check found no locked limits beside the clone's folder and was not
applicable there; on the working checkout, ``signoff run --only lock``
passed (2 of 2 items) on the same ``signoff/`` files. The record check was
not applicable because ``--record`` wrote the run's 19 figures to
``runs/signoff.csv`` instead of comparing them. Against ``full-w6d``'s
record, excepted endpoints went from 2,450 to 2,502 (the gate clones'
enable pins, as in ``regions-fix``), setup from +74.7 to +57.0 ps and cell
area from 16,054.7 to 16,001.7 um2.

==========================  ==================  ==================  ==================
figure                      ``full-w6d``        ``regions-fix``     this run
==========================  ==================  ==================  ==================
barred cells, placed        54 ``HB4xp67``      54 ``HB4xp67``      0
database                                        (``full-w6d``'s
                                                placement)
barred cells, final         not checked         not checked         0
database
setup, func SS / TT / FF    +74.7 / +200.0 /    +66.2 / +200.0 /    +57.0 / +198.2 /
                            +265.9 ps           +263.9 ps           +263.1 ps
setup, shift SS             +5,499.0 ps         +5,489.7 ps         +5,499.3 ps
hold, FF / TT / SS          +8.7 / +13.9 /      +6.9 / +16.0 /      +9.2 / +15.1 /
                            +20.8 ps            +26.3 ps            +22.2 ps
slew, pins over 320 ps      0 (worst 300.4)     0 (worst 291.8)     0 (worst 254.5)
clock-pin slew at TT        45.1 ps             46.6 ps             44.6 ps
port skew, clk at SS        42.2 ps             12.2 ps             12.7 ps (limit 58.8)
VDD / VSS drop              2.73% / 2.60%       2.73% / 2.52%       2.73% / 2.52%
power at TT                 147.7 mW            147.5 mW            147.6 mW
DRC beyond the stock rules  none                none                none (56,607 stock
                                                                    markers)
routing check               0 violations        0 violations        0 violations,
                                                                    0 opens, 0 shorts
placed cells                116,417             115,600             115,929
cell and SRAM area          27,490 um2, 48%     27,244 um2, 48%     27,237 um2, 48.0%
SLVT share                  16.27%              16.55%              16.50%
``clk`` at the tree         394.0 / 124.8 ps    378.9 / 50.3 ps     378.9 / 50.3 ps
``clk`` routed              409.5 / 132.4 ps    386.1 / 53.1 ps     383.8 / 50.3 ps
``clk`` earliest, mean      277.1, 343.9 ps     333.0, 353.0 ps     333.4, 354.5 ps
``cfg_clk`` routed          415.5 / 59.1 ps     390.4 / 55.4 ps     397.5 / 56.9 ps
hold buffers, placement     54                  54                  64
hold buffers, tree step     1,285               1,696               1,719
hold buffers, global route  512                 300                 237
hold buffers, ECO           330                 247                 534
==========================  ==================  ==================  ==================

Clock figures are insertion / skew from the own check at SS with the late
derate (routed: on the extracted final database). The worst setup path at
SS runs from the core reset synchronizer's last stage to the enable of the
feed gate's clone ``u_feed.u_feed_gate.u_icg_region_1`` (+57.0 ps); at TT
and FF it is the input ``ldpc_ext_ready`` to
``u_extrinsic_stream.buffer_data[85]``. The worst hold at FF is a scan
path between update-array registers, from column 5 to column 4
(+9.2 ps). The latest ``clk`` sink is ``u_context_control.running``, the
earliest ``u_extrinsic_ram2``'s clock.

The new placement repair gave a different placement, so the routed figures
moved: setup lost 9.2 ps against ``regions-fix``, and the ECO saw 19 slow
clock pins (worst 100.8 ps) where ``regions-fix`` saw 13 (worst 61.2 ps),
and more hold misses (534 buffers against 247). The clock-tree step's
figures are the same as in ``regions-fix`` to 0.1 ps.

Own checks
----------

======================  ======  ============================================
check                   result  figures
======================  ======  ============================================
floorplan and scan      PASS    on ``3_3_place_gp.odb``, all items
barred cells, placed    PASS    no barred cell among 116,639 cells of
                                ``3_place.odb``
barred cells, final     PASS    no barred cell among 122,766 cells of
                                ``6_final.odb``
reset reach             PASS
clock tree, tree        FAIL    clk 378.9 ps at ``u_context_control.running``
                                (min 328.6, mean 348.4), skew 50.3 ps
                                (PASS); cfg_clk 376.4 ps, skew 50.1 ps
clock tree, routed      FAIL    clk 383.8 ps at ``u_context_control.running``
                                (min 333.4, mean 354.5), skew 50.3 ps
                                (PASS); cfg_clk 397.5 ps, skew 56.9 ps
SLVT share              PASS    16.50% of 115,929 cells
stage margins           PASS    placement +119.4, clock tree +79.5, global
                                route +73.7 ps; sign-off +57.0 ps, 16.7 ps
                                below global route (at most 50 below)
layer RC fit            PASS    fitted beside the database, not adopted
RC correlation          PASS    M2 -0.82%, M3 -0.77%, M4 -0.94%, M5 -1.95%,
                                M6 -1.69%, M7 +0.22%; 0 of the 1,000 worst
                                endpoints over 50 ps (worst -45.0 ps at
                                ``u_feed.sample_word[55]``, mean -8.0 ps)
scan shift              PASS    8 chains in 3,818 clk cycles
======================  ======  ============================================

``make signoff`` ended with ``Error 2`` because the two clock-tree checks
fail on the ``clk`` insertion target, the pending row
``scripts/clock_tree/clk``.

Clock floor
-----------

``make clock-floor``, run in the clone after ``make signoff`` ended::

   farthest sink u_apriori_ram3.u_macro/clk, 428.8 um from the port
   latest sink u_context_control.running$_DFF_P_/CLK at 383.8 ps, 188.4 um from the port
   v 0.487 ps/um (at clock_spine_buffer, 201.2 um from the port), t_leaf 28.8 ps
   CLOCK FLOOR clk 237.4 ps = 428.8 um x 0.487 ps/um + 28.8 ps; latest sink 383.8 ps over 14 stages

The latest path has the same 14 stages as in ``regions-fix``: two trunk
buffers and the spine buffer (201 um east), back 100 um west through six
balance delays (107.6 ps), the free registers' tree and a 92.6 um leaf to a
clock-pin buffer.

Pictures: ``runs/layout.png`` (the final layout, cells only, drawn with
``flow/layout_image.py`` from ``6_final.def``) and
``runs/clock-tree-w6e.png`` (ORFS's ``final_clocks`` image of this run).

Views
-----

``make views check-views``, the end of ``make signoff``::

   CHECK VIEWS PASS

All 108 compared arcs pass: input setup and hold at ``axi_wdata[0]``,
``axi_arvalid``, ``scan_in[7]``, ``eq_valid``, ``eq_data[0]`` and
``ldpc_apr_data[0]`` agree to 0.0 ps, and clock-to-output at
``axi_rdata[0]``, ``axi_bvalid``, ``scan_out[7]``, ``eq_ready``,
``ldpc_ext_data[0]`` and ``ldpc_ext_valid`` within 1.7 ps. Each of the three
models has 465 arc sets on ``clk`` and none on ``scan_en``, ``scan_mode``,
``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_bresp[0]`` and
``axi_rresp[0]``, as listed.

Not done
--------

``signoff run --release`` was not run on this database, and no release was
cut from it. The ECO's new hold buffers and slow clock pins were not traced
to the placement change cell by cell.
