Hornachos-MAP flow notes
========================

``hornachos_map`` is built flat by OpenROAD-flow-scripts (ORFS) on ASAP7, from
one design configuration, ``flow/config.mk``, and our own Tcl hooks in
``flow/``. The top Makefile calls ORFS one stage at a time, and every result,
report and log lands in ``build/``. We keep the stock ORFS scripts as they
are. What is ours is the technology set-up, the layer RC table, the stage
margins, the hooks and the order in which the Makefile runs them.

Run order
---------

``make signoff`` runs every stage below up to ``final`` from a clean checkout,
and then the sign-off command and our own checks. Each stage can also be run
alone, and make then runs the stages before it as needed.

================  =============================================  ==============================
target            ORFS steps                                     database written
================  =============================================  ==============================
``synth``         Yosys synthesis at the slow corner             ``1_synth.odb``
``floorplan``     scan swap, outline, SRAM rows, taps, grid      ``2_floorplan.odb``
``global-place``  scan stitching, pins, global placement         ``3_3_place_gp.odb``
``place``         resizing, detailed placement, repair           ``3_place.odb``
``cts``           clock tree and the repair after it             ``4_cts.odb``
``global-route``  global route and its repair                    ``5_1_grt.odb``
``route``         detailed route and fill cells                  ``5_3_fillcell.odb``
``eco``           repair on extracted parasitics, reroute        ``5_route.odb``
``final``         metal fill, final report, SPEF, GDS            ``6_final.odb``, ``.gds``,
                                                                 ``.v``, ``.sdc``, ``.spef``
``views``         hand-off views of the final database           ``build/views/base/``
================  =============================================  ==============================

The databases are in ``build/flow/results/asap7/hornachos_map/base/``, the
reports and logs beside them under ``reports/`` and ``logs/``. ``VARIANT``
names another folder for a trial, and ``WINDOW_COLUMNS`` builds another W.
``make orfs ORFS_TARGETS=...`` runs single ORFS steps of a variant.

The own checks run after sign-off (``make own-checks``): the floorplan and scan
check, its barred-cell item on the repaired placement and the final database,
the reset reach check, the clock-tree check on the clock-tree and the
routed databases, the SLVT share, the stage margins, the layer RC fit and its
correlation, and the scan shift simulation. Each prints PASS or FAIL lines.
``make ci`` runs the sources' checks and the flow through global placement at
the slow corner.

Threads
^^^^^^^

Every stage runs on ``NUM_CORES`` threads, 8 unless given on the command line.
Detailed routing and the ECO run on 14 (``ROUTE_CORES``), pinned on every
machine, because the router's result depends on its thread count.

Content stamps
^^^^^^^^^^^^^^

A stage reruns when the content of its inputs changes, not their dates. Each
stage has a stamp in ``build/flow/stamps/<variant>/`` that holds a hash of its
own input files, of the stamp before it and of the settings (``VARIANT``,
``WINDOW_COLUMNS``, ``CORNERS``, ``ORFS_ARGS``). The stamp is rewritten only
when the hash changes, so a checkout or a touched file with the same content
reruns nothing.

==============  ====================================================================
stamp           own inputs
==============  ====================================================================
synth           the RTL files listed in ``design.json``, ``constraints/*.sdc``,
                ``build/tech/tech.mk``, ``flow/config.mk``
floorplan       ``parasitics.tcl``, ``layer_rc.tcl``, ``outline.tcl``, ``scan_swap.tcl``,
                ``macros.tcl``, ``taps.tcl``, ``pdn.tcl``
place           ``pins.tcl``, ``scan_stitch.tcl``, ``supplies.tcl``
place-repair    ``place_repair.tcl``
cts             ``clock.mk``, ``clock_tree.tcl``, ``gate_clones.tcl``, ``post_cts.tcl``,
                ``leaf_reach.tcl``, ``balance_trees.tcl``, ``sram_hold_margin.tcl``,
                ``clock_pin_buffers.tcl``, ``test_ports_free.tcl``
global-route    ``route.mk``, ``global_route.tcl``
eco             ``eco.tcl``, ``clock_pin_buffers.tcl``, ``test_ports_free.tcl``
final           ``final_report.tcl``, ``final_timing.tcl``
==============  ====================================================================

The RTL is hashed file by file, so a change to the testbench's entries in
``design.json`` does not rerun synthesis. ``make views`` has no stamp. It
reads the final files as they stand and never starts the flow.

Stage time and memory
^^^^^^^^^^^^^^^^^^^^^

The figures are those of run ``full-w6e``, an uninterrupted ``make signoff``
from a clean checkout (1 h 47 min to the sign-off command), taken from the
times of its databases and the peaks in its ORFS logs; the ECO's log gives
no peak. The views were timed on the final database of ``full-w6b``. Run
``full-w6d`` took twice as long in most stages (3 h 35 min to the sign-off
command); the logs give no cause.

===============  =======  ==================  ==================
stage            threads  time                peak memory
===============  =======  ==================  ==================
synthesis        8        5.3 min             1.1 GB
floorplan        8        1.9 min             1.3 GB
placement        8        18.2 min            2.2 GB
clock tree       8        11.9 min            2.8 GB
global route     8        12.1 min            4.1 GB
detailed route   14       22.7 min            22.1 GB
ECO              14       24.6 min            not logged
final report     8        9.8 min             5.4 GB
sign-off         n/a      25.7 min            n/a
views            4        6.4 min             n/a
===============  =======  ==================  ==================

Technology set-up
-----------------

``flow/tech/make_tech.tcl`` runs in ``tclsh`` whenever ``build/tech/tech.mk``
is older than the script. It reads the installed platform under
``$FLOW_HOME/platforms/asap7`` and copies none of its files:

* ``config.mk``, for the platform's ``DONT_USE_CELLS``, its routing layer
  range and the file templates of its WC, TC and BC NLDM libraries;
* the technology LEF, for the list of routing layers;
* every NLDM Liberty file of the LVT, RVT, SLVT and SRAM thresholds at the
  three corners, for the cell names.

It writes two files. ``build/tech/tech.mk`` holds ``ASAP7_USE_VT``, the signal
and clock layer limits, ``CTS_BUF_LIST``, the trunk buffers, the lockup latch
and ``TECH_DONT_USE_CELLS``. ``build/tech/cells.tsv`` lists every cell of the
kit with its threshold, whether the flow may use it and the reason if not.
The bars and their reasons are tabled in the Hornachos-MAP specification,
section Technology set-up.

The set-up can only tighten or remove what the platform allows, and it stops
with an error otherwise:

* every platform bar is kept, and every added bar must match a cell of the
  kit, so that a renamed cell shows up at once;
* the signal range (M2 to M7) and the clock range (M4 up) must lie inside the
  platform's own, and the supply-only layers (M8, M9) above the signal range;
* the three corners must list the same cells for each threshold;
* every cell that the clock tree or scan names must exist and be usable.

The Vt rules are these. ``ASAP7_USE_VT`` is ``LVT RVT SLVT``, and LVT comes
first, so it gives the flops, tie cells and hold buffers. Flops and lockup
latches are LVT only, and the SRAM threshold is barred. SLVT serves the
critical paths and the clock tree within the specification's share of 25% of
cells, which ``make check-slvt-share`` measures on the final database.

The platform's ``config.mk`` sets ``DONT_USE_CELLS`` outright, so the Makefile
passes ``TECH_DONT_USE_CELLS`` on make's command line as ``DONT_USE_CELLS``.
A variable given only in ``flow/config.mk`` would be lost.

Every step that adds or resizes cells bars ``DONT_USE_CELLS``. ORFS's
synthesis, global placement, resize, clock-tree and global-route steps bar
them themselves. ORFS's floorplan and placement repair steps load the design
without them, so their hooks (``outline.tcl``, ``place_repair.tcl``) set them
before any repair, and the ECO sets them as it loads the routed database. The
clock-tree hooks add named masters from ``flow/clock.mk``, which no bar
matches. ``make check-cells-placed`` and ``make check-cells-final`` run the
barred-cell item of the floorplan and scan check alone
(``HMAP_CHECK_ITEMS=cells``) on ``3_place.odb`` and ``6_final.odb``, and
``make signoff`` runs both.

Layer RC table
--------------

Every stage that estimates wires reads ``flow/parasitics.tcl`` in place of the
platform's table, because ``flow/config.mk`` sets ``LAYER_PARASITICS_FILE`` to
it and ORFS sources that file whenever it loads a design. The file sources
the platform's ``setRC.tcl`` first, for the layers and vias that the fit does
not cover (M1, V8, M8, M9), and then ``flow/layer_rc.tcl``:

* ``set_layer_rc`` for M2 to M7, resistance and capacitance per um, used by
  the global-route estimate;
* ``set_layer_rc -via`` for V1 to V7, the platform's values;
* ``set_wire_rc`` for signal and clock nets, used by the placement estimate.

``flow/layer_rc.tcl`` is generated by ``scripts/fit_layer_rc.tcl`` and is not
edited by hand. The script reads a routed database that still holds its global
routes and extracts it with OpenRCX and the kit's ``rcx_patterns.rules``. It
then fits the table as the Hornachos-MAP specification derives it (section
Layer RC correlation):

* every routed signal net counts for every layer it uses, weighted by its
  share of routed wire there, and the capacitances of M2 to M7 solve the six
  conditions that the layer's mean net capacitance, table on routed wire,
  equals the extracted mean. Clock nets are left out, because their double
  spacing would bias the fit;
* a layer with less than 500 um of wire or fewer than 30 effective nets stops
  the fit, and no table is written;
* the resistance solves the same equations against the extracted resistance
  less the cuts;
* the placement values are the extracted totals over the Steiner lengths,
  for signal and clock nets separately.

``make layer-rc`` fits on ``6_final.odb`` of the base variant and writes
``flow/layer_rc.tcl``. ``make fit-layer-rc`` writes the same fit beside the
database for a look before it is taken. ``make check-rc-correlation``
compares the table's estimates with the extraction of the final database, per
layer (mean net capacitance on M2 to M7, within 5%) and on the 1,000 worst
endpoints (slack within 50 ps).

To refit on another block, build that block to ``6_final.odb`` with its own
configuration, and run the fit in its flow environment:

::

   make -C $FLOW_HOME DESIGN_CONFIG=<config.mk> run \
     RUN_SCRIPT=$PWD/scripts/fit_layer_rc.tcl HMAP_DB=<results>/6_final.odb \
     HMAP_LAYER_RC_OUT=<flow>/layer_rc.tcl

The fit needs ``SLOW_LIB_FILES`` and a database with global routes. A new
table changes every stage from the floorplan on, so the block must be rebuilt
and the correlation judged on the new final database. A table fitted on the
same nets that it is judged on meets the mean capacitance by construction, so
a correlation on a database that the table was not fitted on is the real
test.

The committed table was fitted on the final database of run ``full-w6b``.
On the final database of run ``full-w6e``, which it was not fitted on, it
read M2 -0.82%, M3 -0.77%, M4 -0.94%, M5 -1.95%, M6 -1.69% and M7 +0.22%,
all within 5%, and none of the 1,000 worst endpoints differed by more than
50 ps (worst -45.0 ps at ``u_feed.sample_word[55]``, mean -8.0 ps): the
check passes. On ``full-w6c`` one endpoint had differed by -53.0 ps
(``u_feed.sample_word[59]``, the estimate pessimistic). The
table before it, fitted on ``full-w6`` against global-route lengths, had read
M2 -23.9% and M3 -20.4% on ``full-w6b``, with 148 endpoints over 50 ps.

Stage margins
-------------

Each stage must reach its setup margin as worst slack at the slow corner,
with its own parasitic estimate and the full constraints. The sign-off slack
on extracted parasitics must lie within the global-route margin of the
global-route slack. The margins are derived in the Hornachos-MAP
specification, section Stage setup margins.

============  ======  ==============  =========================================
stage         margin  repair target   set in
============  ======  ==============  =========================================
placement     115 ps  120 ps          ``PLACE_SETUP_MARGIN``, Makefile
clock tree    75 ps   80 ps           ``HMAP_CTS_SETUP_MARGIN``, ``flow/clock.mk``
global route  50 ps   55 ps           ``GLOBAL_ROUTE_SETUP_MARGIN``, Makefile
============  ======  ==============  =========================================

The repair targets lie 5 ps above the margins. Each repair stops once it
reaches its target, and in run ``full-w6`` our check, which reads
``func.sdc``, measured the placed database 0.1 ps under its margin. ``make
check-stage-margins`` judges all three stages and the sign-off slack, reading
the extracted slack from the sign-off report, so it runs after ``make
signoff``. On run ``full-w6e`` it passed: placement +119.4 ps, clock tree
+79.5 ps, global route +73.7 ps, and sign-off +57.0 ps, 16.7 ps below the
global-route stage. Every repair also works to 80% of the slew and
capacitance limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` in
``flow/config.mk``).

Hooks
-----

Every hook is a plain Tcl script that ORFS sources at a fixed point of its
own step. ORFS sources a hook inside a procedure, so a variable that a later
hook reads is written with ``::``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 28 22

   * - hook and file
     - what it does
     - this block's inputs
     - how it finds its objects
   * - ``PRE_FLOORPLAN_TCL``, ``outline.tcl``
     - bars ``DONT_USE_CELLS`` for the step's setup repair, swaps the flops
       for scan flops (``scan_swap.tcl``), then sizes a 3:2
       die whose core steps by the least common multiple of two rows and the
       M4 pitch, to the utilization nearest 46%
     - ``HMAP_UTILIZATION`` 46, ``HMAP_ASPECT_RATIO`` 1.5
     - cell and SRAM area from every instance's master; SRAMs as block
       masters
   * - ``scan_swap.tcl``
     - every ``DFFHQN`` becomes the ``SDFH`` of the same drive and Vt under
       its old name, with ``SE`` on ``scan_en``
     - the clock and reset block stays out of the chains
     - masters by name pattern; ``u_clock_reset`` cells by name
   * - ``MACRO_PLACEMENT_TCL``, ``macros.tcl``
     - places the 16 SRAMs in pairs along the north and south core edges,
       pin edges facing, and puts soft blockages over the channels
     - the row plan, ``HMAP_CHANNEL`` 10.8 um
     - ``find_macros``, named by the pattern
       ``u_(sample|apriori|extrinsic)_ramN``
   * - ``TAPCELL_TCL``, ``taps.tcl``
     - a tap each 50 um in every row, staggered by 25 um, and a tap at
       both ends of every row cut short by an SRAM
     - the SRAM halos ``MACRO_ROWS_HALO_X`` and ``_Y``
     - the platform's tap cell
   * - ``PDN_TCL``, ``pdn.tcl``
     - M1 and M2 rails, 0.216 um M5 straps, stacks of seven rows and two
       columns of cuts to M8, the M8 and M9 mesh with the M9 straps as
       the block's supply pins, and a macro grid on the SRAMs
     - widths, pitches and cut pitches of the power grid
     - supply pins by name (``VDD``, ``VSS``); SRAMs by master
   * - ``PRE_IO_PLACEMENT_TCL``, ``pins.tcl``
     - holds each interface's pins to its edge span, six tracks apart
       (``PLACE_PINS_ARGS``)
     - the pin plan by edge
     - spans from the placed SRAMs; ports by name prefix
   * - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``, ``scan_stitch.tcl``
     - stitches 8 chains by location, the ``cfg_clk`` flops on chains of
       their own at most half as long, and writes ``scan_chains.txt``
     - ``HMAP_SCAN_CHAINS`` 8, ``scan_in[i]`` and ``scan_out[i]``
     - scan flops by master; ``cfg_clk`` flops by ``all_registers -clock``
   * - ``PRE_RESIZE_TCL``, ``place_fanout.tcl``
     - sets a fanout limit of 32 for the placement's ``repair_design``,
       which then splits larger nets with buffer trees; flow only, not in
       the specification's SDC
     - the limit, 32
     -
   * - ``POST_GLOBAL_PLACE_TCL``, ``POST_RESIZE_TCL``,
       ``POST_DETAIL_PLACE_TCL``, ``POST_REPAIR_TIMING_POST_PLACE_TCL``,
       ``supplies.tcl``
     - ``global_connect``, since cells added by the placer and the resizer
       have no supply connections
     -
     - the grid's global connection rules
   * - ``PRE_REPAIR_TIMING_POST_PLACE_TCL``, ``place_repair.tcl``
     - bars ``DONT_USE_CELLS`` for the hook and the step's own repair, reads
       ``func.sdc``, builds the ``scan_en`` buffer tree with the case
       analysis lifted, and repairs setup to the placement target
     - ``HMAP_SETUP_MARGIN``
     - ports by name
   * - ``PRE_CTS_TCL``, ``clock_tree.tcl``
     - prepares the tree (see Clock tree)
     - ``flow/clock.mk``
     - SRAMs as block masters, gates by master, the divider by name, the
       generated clock's source by query
   * - ``gate_clones.tcl``
     - splits each ``clk`` gate whose registers spread over more than one
       region into clones, one a region, each at the centre of its registers,
       and gives the SRAMs a clone of their gate of their own
     - ``HMAP_GATE_REGION``, ``HMAP_GATE_REGION_MIN``
     - gates by master, their loads by connection, SRAMs as block masters
   * - ``POST_CTS_TCL``, ``post_cts.tcl``
     - releases the trunk, moves stray registers to a near leaf, reads
       ``func.sdc`` again with the tree built, buffers slow register clock
       pins, and repairs to the clock-tree target
     - ``HMAP_CTS_SETUP_MARGIN``, ``HMAP_CTS_CLOCK_PIN_SLEW``
     - nets and taps kept by the pre-tree hook in ``::`` variables
   * - ``leaf_reach.tcl``
     - moves each register of a gated tree that hangs on a branch net, or
       lies farther than the reach from its leaf driver, to the nearest leaf
       buffer of the same tree within the reach
     - ``HMAP_LEAF_REACH``
     - trees from each gate's output through ``BUF*`` cells
   * - ``clock_pin_buffers.tcl``
     - groups the register clock pins over a slew limit on one net by place
       (within 20 um) and gives each group an SLVT ``BUFx12`` at its centre;
       called by the post-tree hook (40 ps at SS in the placement estimate)
       and by the ECO (55 ps at SS, extracted)
     - ``HMAP_CLOCK_PIN_BUFFER``, ``HMAP_CLOCK_PIN_GROUP``, the limit
     - register clock pins by ``all_registers``; the trunk's nets and
       dont_touch nets are skipped
   * - ``balance_trees.tcl``
     - with the spine, delay each early tree by a chain of buffers ahead of
       its root, the SRAM branch among them
     - ``HMAP_BALANCE_TOLERANCE``, ``HMAP_BALANCE_ROUNDS``
     - tree roots kept by the pre-tree hook; register and SRAM clock pins
       (``all_registers``) below a net through the tree's buffers
   * - ``test_ports_free.tcl``
     - runs ``repair_design`` with the case analysis on ``scan_en`` and
       ``scan_mode`` lifted, so that the tree repair and the ECO buffer the
       test-enable nets that the gate clones stretch across the die
     -
     - ports by name
   * - ``sram_hold_margin.tcl``
     - flow-only hold uncertainty of 23 ps at the SRAM clock pins, read by
       the tree repair and the ECO
     - ``HMAP_SRAM_HOLD_UNCERTAINTY``
     - SRAM clock pins by ``ref_name``
   * - ``PRE_GLOBAL_ROUTE_TCL``, ``global_route.tcl``
     - layer adjustments (M2 0.5, M3 0.4, M4 up 0.25) and the routing layers
     - the adjustments
     - layer limits from ``tech.mk``
   * - ``flow/eco.tcl`` (run as step ``5_4_eco``)
     - repairs on the extracted routed database and routes it again (see ECO)
     - ``HOLD_SLACK_MARGIN``, the 55 ps clock-pin slew target
     - register clock pins by ``all_registers``; new, resized and moved
       cells by comparing every instance before and after
   * - ``PRE_FINAL_REPORT_TCL``, ``final_report.tcl``
     - gives M8 and M9 the extraction rules' resistance, which the platform
       leaves out, and holds back the stock timing report
     - 8.4e-3 and 8.9e-3 ohm per square
     - layers by name
   * - ``POST_FINAL_REPORT_TCL``, ``final_timing.tcl``
     - reads the SPEF for each corner and writes the final timing report
     -
     - ``CORNERS``
   * - ``LAYER_PARASITICS_FILE``, ``parasitics.tcl``
     - the layer RC table (see above)
     - ``flow/layer_rc.tcl``
     -
   * - ``flow/views.tcl`` (``make views``)
     - the abstract LEF and the timing models (see Hand-off views)
     - the first SDC of ``VIEWS_SDC``
     - supply pins and the supply layer from the database

``flow/ci_check.tcl``, ``flow/place_report.tcl``, ``flow/bump_sources.tcl``
and ``flow/layout_image.py`` are reports and checks, not hooks.

Clock tree
^^^^^^^^^^

Its settings are in ``flow/clock.mk``. Before the tree is built the SRAM
clock pins and the divider are taken off the clock net, and the clock gates
are made SLVT and placed at the centres of their registers. A gate whose
registers spread over more than ``HMAP_GATE_REGION`` is split into clones
by region, and the SRAMs take clones of their own gate, so their trees are
branches of their own (``flow/gate_clones.tcl``). A trunk of SLVT buffers on
a wide rule carries the clock from the southwest pin to the logic band
between the SRAM rows. The rule (0.16 um wide, 0.064 um apart, on M6 and
M7) takes five of the layers' 0.064 um tracks for each wire, where a
default wire takes one, and it is given to the trunk, the spine and the
regions' nets only. With ``HMAP_UPPER_TREE = spine`` one large SLVT
buffer at the band's centre drives a buffer for each square of
``HMAP_SPINE_REGION``, and each of those drives the gates in its square.
The tree builder builds only the nets below the gates. After the tree the
divider is joined at the trunk's end, registers left on a branch net or far
from their leaf driver move to a near leaf of their gate
(``flow/leaf_reach.tcl``), register clock pins still over 40 ps at SS get a
buffer for each group of them, the trees are balanced by buffer chains at
their gates, and setup and hold are repaired. The plan is in
the Hornachos-MAP specification, section Clock tree.

ECO
^^^

``flow/eco.tcl`` loads the routed database and its SDC, bars the cells of
``DONT_USE_CELLS``, extracts it and times it at
both corners with the SRAM hold margin. It gives register clock
pins over 55 ps of slew at SS a buffer of their own, with 50 ps of extra
hold uncertainty on the pins behind it, repairs slew and capacitance to 80%
of their limits and then hold, and legalizes the new cells with every old
one locked. It removes the wires of every signal net and routes the whole
block again from the guides, since routing only the changed nets among the
old wires failed (``runs/eco-trials.rst``). It writes ``5_4_eco.odb`` before
it extracts the result, because the extraction drops the router's patches,
and the Makefile copies the file to ``5_route.odb``.

In run ``full-w6c`` the stage took 64 minutes and closed every slew and
clock-pin miss, but it wrote its database after the extraction, so the
final layout lacked the router's patches (``runs/full-w6c.rst``), and two
registers behind its clock buffers missed hold: the repair saw them 46.5 ps
earlier than sign-off did, since the new buffers' inputs are not in the
extracted network. The write now comes first, the clock-tree step buffers
slow clock pins itself (40 ps at SS in its estimate, where routing raised
some pins' slew by half in ``full-w6c``), and the ECO's extra hold
uncertainty on the pins that it still buffers is 50 ps. In run
``full-w6e`` the stage took 24.6 minutes, found 19 register clock pins of
``u_packing`` over 55 ps (worst 100.8 ps) and gave them one buffer, added
19 slew and 534 hold buffers, ended with no clock pin over 55 ps (worst
46.1 ps), and its layout passed the routing, DRC and LVS checks of the
sign-off command (``runs/full-w6e.rst``).

The ECO's slew repair lifts the test ports' case analysis
(``flow/test_ports_free.tcl``), as the clock-tree step's does.

Hand-off views
--------------

``make views`` writes ``build/views/base/`` from the final files and reruns
no stage:

==============================  ===============================================
file                            contents
==============================  ===============================================
``hornachos_map.gds``           the final GDS
``hornachos_map.lef``           abstract, pins on the die edge, obstructions
                                on M1 to M8, supply pins on the M9 straps
``hornachos_map_SS.lib``        timing model at SS (0.63 V, 100 C)
``hornachos_map_TT.lib``        timing model at TT (0.70 V, 25 C)
``hornachos_map_FF.lib``        timing model at FF (0.77 V, 0 C)
``hornachos_map.v``             the final netlist
``hornachos_map.spef``          OpenRCX parasitics, for every corner
``hornachos_map_func.sdc``      ``constraints/func.sdc``
``hornachos_map_shift.sdc``     ``constraints/shift.sdc``
==============================  ===============================================

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's libraries and the SRAM's typical view loaded,
from ``func.sdc`` read without ``set_driving_cell`` and ``set_load``. A
driving cell on the clock port would enter every arc, and the tool adds the
outside load to the clock-to-output tables again. The supply ports become
``pg_pin`` groups on the corner's voltage, and the area is the footprint.

The tool relates arcs only to the pins that a clock is defined on, so a first
model has no arcs on the ports timed against ``cfg_clk``. These are the
``axi_*`` ports, ``axi_aresetn`` and scan chain 7 (``scan_in[7]``,
``scan_out[7]``). The session therefore redefines ``cfg_clk`` with the
``clk`` port as a second pin, stops it there with ``set_sense
-stop_propagation``, and writes a second model. The tool ignores the SDC's
port delays when it writes a model, so only the clock definition matters.
The ``cfg_clk`` arcs of the second model start at the ``clk`` pin on its
rising edge, and their figures contain the ``clk`` path to the divider flop,
the flop and the ``cfg_clk`` tree, as in the block's own timing. The session
stops if the redefined clock reaches other registers or has another period.
The tool writes the ``clk`` pin's clock-tree arcs only for a port with one
clock, so that pin's group is taken from the first model. The arcs hold on
the ``clk`` edges on which ``cfg_clk`` rises, and the integration notes say
how the top times them.

The kit has one set of extraction rules, so there is one SPEF for all three
corners. The hand-off SDC files are the specification's, not the flow's
``6_final.sdc``, which carries the flow-only SRAM hold uncertainty. Both
files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so that file
must be installed where they are read.

There is no model of the shift mode. Its port paths are those of the
functional mode, since ``func.sdc`` keeps the scan inputs' checks at the
scan flops and times every ``scan_out[i]``. A model written from
``shift.sdc`` would also lose most of them. With ``scan_en`` held high,
OpenSTA disables the kit clock gate's unconditioned ``CLK`` to ``GCLK`` arc,
because a conditional arc then applies, and the conditional arcs carry only
the falling edge. Registers behind a clock gate then see no rising clock in
that mode (``runs/views-cfg-arcs.rst``, Shift mode).

Note the following limits of the models:

* ``scan_en`` and ``scan_mode`` have no arcs, because both modes hold them by
  case analysis. Neither have ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``,
  which the interface ignores, and ``axi_bresp[0]`` and ``axi_rresp[0]``,
  which are always 0;
* clock-to-output arcs carry the latest arrival only, so a hold check at the
  top sees no earlier path to the same output;
* the models and every figure that rests on them use the SRAM's typical
  view at SS and FF as well, so they are estimates.

``make check-views`` reads every view once with the tool that integration
uses and prints PASS or FAIL lines. OpenROAD reads the LEF beside the final
database and checks size, pins, edges, supply pins and obstruction layers.
OpenSTA reads each model (library, cell, pins, ``pg_pin`` groups, the
corner's nominal voltage and temperature, and arcs on every port except
exactly those of ``VIEWS_UNTIMED_PORTS``) and times it in a wrapper netlist.
OpenSTA also reads the netlist with the SPEF and each SDC. KLayout reads the
GDS and checks the top cell and its box against the die.

The check then compares the models' arcs with the block's own timing in the
functional mode at the same corner, without derates, uncertainty, driving
cells and clock reconvergence credit, which the top does not share. The
compared ports are listed in ``VIEWS_CHECK_INPUTS`` and
``VIEWS_CHECK_OUTPUTS``:

==============  ===========  ===========================================================
interface       clock        compared ports
==============  ===========  ===========================================================
equalizer       ``clk``      ``eq_valid``, ``eq_data[0]``, ``eq_ready``
LDPC            ``clk``      ``ldpc_apr_data[0]``, ``ldpc_ext_valid``, ``ldpc_ext_data[0]``
AXI4-Lite       ``cfg_clk``  ``axi_wdata[0]``, ``axi_arvalid``, ``axi_rdata[0]``, ``axi_bvalid``
scan chain 7    ``cfg_clk``  ``scan_in[7]``, ``scan_out[7]``
==============  ===========  ===========================================================

Setup and hold at the inputs must agree within 1 ps, since both sides come
from the same delay calculation. Clock-to-output must agree within 10 ps at
the SDC's load of 10 fF, because the model lumps the output net and leaves
out the resistance of the block's own wire to the pin. A missing or
unreadable view, a session that stops or runs past an hour, a value that
cannot be read and a difference over the tolerance each fail the check.

On the final database of run ``full-w6b`` the check passed in its earlier
form, with the ``clk`` ports only. The input checks agreed to 0.1 ps at every
corner, and the models' clock-to-output lay 0.5 to 1.7 ps under the block's
own. The check took about 8 minutes on 4 threads. It was seen to fail on a
copy of the views with the LEF cut short (read, end and macro checks) and
with the FF model renamed as TT (nominal conditions and every TT comparison,
by 1.1 to 87.6 ps). The present form, with the ``cfg_clk`` ports, has run
only on a development database of the placed design
(``runs/views-cfg-arcs.rst``).
