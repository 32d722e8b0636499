Hornachos-MAP verification notes
================================

The RTL is checked against a bit-exact reference model of the Hornachos-MAP
specification by a self-checking testbench that was written from the
specification and the interface specification, not from the RTL. The sign-off
command runs the testbench on the RTL, on the synthesized and the final
netlists, and with mutants. Our own scripts cover what it does not: the model's
self-check, a four-state simulation after reset, the scan shift, and the
floorplan and scan targets of the placed design.

Reference model
---------------

``model/hmap_model.py`` implements the branch metrics, the extend unit, the
update array and the collect trees with 14-bit wrapping metrics, and a
transaction-level model of the slots and queues. ``model/generate_cases.py``
writes the testbench's inputs and expected outputs into ``tests/cases/``
(about 30 s), for every W from 6 to 10:

=========  ===============================================================
codeword   contents
=========  ===============================================================
0 to 3     random data at noise deviations of 12 to 24 sample units, with
           a priori LLRs for passes 1 and 2, default table
4          extreme samples and a priori LLRs (-128, 127 and runs of each)
5          moderate data with a custom table whose large offsets drive
           branch metrics into the 511 clip
6          a weak signal against the nominal targets, so that most LLRs stay
           below saturation
7          samples of -7 to 7 on the memoryless table, with a sample of 1 or
           -1 every 16 bits (see Mutants), a priori LLRs that reverse every
           decision for pass 1 and random ones for pass 2
=========  ===============================================================

``python3 model/test_model.py`` checks the correction table against its
formula, a hand-worked case, an independent step-by-step reference, the
metric spread against the 14-bit bound, the independence of back-to-back
passes, the probes of codeword 7 and its extrinsic LLRs, the stream order of
the workload, and that the committed cases equal a fresh generation. It was
seen to fail with one step of the correction table changed (three checks
failed), with one digit of a committed case changed, and with a case file
removed.

Testbench
---------

The testbench (``tb/hornachos_map_tb.sv``) drives all ports, runs its AXI4-Lite
master on its own 425 MHz clock in the phase of ``clk_phase``, and compares
every extrinsic LLR with the model. Each run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``+test=workload``
     - codewords 0 to 3 with two passes over both LLR slots, eight passes back
       to back, every LLR bit-exact with slot, last and final; the stream order;
       ``PASS_CYCLES`` = 4,100 + W and ``LATENCY`` = 22 + 2W exactly; the
       start-to-start period measured at the extrinsic port; the figures
       ``pass_cycles``, ``latency_cycles`` and ``window_columns``
   * - ``+test=backpressure``
     - random valid gaps on the equalizer and a priori sources, random ready on
       the extrinsic sink and random AXI response delays (two seeds); the
       protocol's hold rules
   * - ``+test=registers``
     - defaults, strobes, SLVERR cases, a read and a write of one register on
       the same edge, a table write during a pass, a ``CONTROL`` write during a
       pass, codeword 5 on the custom table bit-exact
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-fill (finding R12) and mid-stream: no handshake
       while it is asserted, AXI working throughout, registers kept, counters
       cleared, the beat offered right after the release taken as beat 1 of a
       new codeword, later traffic bit-exact
   * - ``+test=cfg_reset``
     - ``axi_aresetn`` alone while a stream is sent: no AXI handshake while it
       is asserted, a write without data dropped without a response, streams
       running on, registers at their defaults, an access right after the
       release
   * - ``+test=phase``
     - ``axi_aresetn`` released on each ``clk`` phase, then AXI traffic
       (finding R1)
   * - ``+test=scan_reset``
     - ``scan_mode`` set and ``scan_en`` low: ``rst_n`` while a stream, a
       pass and a fill are in progress, core registers cleared and
       ``CONTROL`` kept, the ports open on the first or second edge after the
       release because the synchronizer is bypassed, a codeword offered right
       after the release bit-exact; then ``axi_aresetn`` with a read right
       after the release
   * - ``+test=drain_stall``
     - ``ldpc_ext_ready`` low through two final streams while full contexts
       wait: ``STATUS``, no pass in a draining slot, data intact (finding R6).
       Then ``ldpc_ext_ready`` low again on LLR slot 1's final stream until the
       third codeword's final pass has ended on LLR slot 0, so that slot 0's
       stream waits for slot 1's: ``PASS_COUNT``, ``STATUS`` with both LLR
       slots draining and no pass, no beat while held, and slot 0's stream
       first after slot 1's, with its first beat valid at most 8 cycles after
       slot 1's last beat
   * - ``+test=extremes``
     - codewords 4 and 6 with three passes each, bit-exact (finding R7)
   * - ``+test=maxstar_nine``
     - codeword 7 on the memoryless table with three passes, bit-exact, so
       that a path difference of exactly 9 reaches an unsaturated LLR through
       every max-star unit
   * - ``+test=errors``
     - misplaced and missing ``eq_last``, a priori for a slot that is not
       waiting, early and missing ``ldpc_apr_last``, sticky bits and W1C


Monitors run through every run: no handshake while either reset is asserted,
the ready outputs rising on the fifth or sixth edge after a release (the first
or second with ``scan_mode`` set), ``ldpc_apr_ready`` high outside reset,
``eq_ready`` steady within a codeword, no AXI response without a request, AXI
outputs changing only on the master's clock edge, and the lowest free sample
slot filled first.

Not checked by the testbench: LATENCY and the end of a pass are visible only
through the registers; the delay from the end of a pass to its stream's first
beat is bounded by the specification (at most 8 cycles) but not fixed, so the
period at the port is checked to within 7 cycles per pair of passes and to one
cycle over a chain of eight (the bound of 8 cycles for a stream that waited for
the one before it is checked, once, in ``drain_stall``); a ``CONTROL`` write on
the same edge as a slot assignment; AXI address and data offered in reverse
order; the scan ports beyond the reset bypass of ``scan_mode``, since
``scan_en`` is held low in every run.

Mutants
-------

The coverage run below, at W = 6, caught 28 of 30 mutants over all modules and
19 of 20 in control logic, against bars of 85% and 70%. Two further mutants
of the draw were proved to change no output and were replaced. The three
survivors, as read from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - reading
   * - ``~core_reset_n`` inverted in the detector's line gate enable
     - No output can differ. During a reset the gate is enabled whenever a
       held flag is set, so every set flag is still cleared, and a line whose
       flags are all 0 has nothing to clear. Only power differs.
   * - a priori SRAM write enable stuck at 1
     - The SRAM then rewrites each word after the detector has read it. Every
       word is written again by the decoder before the slot's next pass reads
       it, so no LLR that the specification defines can differ.
   * - ``u_packing.llr_position[3]`` inverted
     - The counter then runs 8, 1, 10, 3, ... 7, 0, 9, ... and bit 3 is
       inverted only on even counts. Words are written on odd counts, where the
       address is right, and the byte lane uses bits 2 to 0. No output differs.

Before the ``maxstar_nine`` run, a fourth mutant survived, with 27 of 30
caught. It raises threshold 8 of the correction table to 9 in one max-star
unit (column 1, state 14, bit value 0), so that unit subtracts 3 instead of 2
when its difference is exactly 9. Codewords 0 to 6 give that difference there
2 to 16 times a pass, but never on a path that stays dominant and unsaturated
up to the LLR, so codeword 6 did not catch it either.

Codeword 7 is built for it. The memoryless table sets every target to 36
where the branch's newest bit is 1 and to -36 where it is 0, with all offsets
0. A path's cost then depends on each bit alone, and a sample y within 27 of
zero costs exactly 9y more as a 0 than as a 1. Every unit of a column
therefore merges two paths that differ by the cost of one bit, every unit gets
the same correction, and the extrinsic LLR of each bit is 9y in every pass.
The codeword is laid out as follows:

- every 16th sample (a probe) is 1 or -1, a difference of exactly 9,
- the next four bits name a state, so each of the 16 states follows such a
  sample of either sign eight times,
- every other sample is between 3 and 7 in magnitude, a difference of 27 to
  63, so no other step of the table acts in the window and no LLR saturates.

The a priori LLRs of pass 1 are -18y, which reverses every decision and keeps
every difference's magnitude, so the probes meet the complementary states.
Pass 2 has random a priori LLRs. They leave the extrinsic LLRs at 9y but
break the layout, so pass 2 adds little for this mutant.

A changed correction at 9 in any one update unit or collect node therefore
moves an LLR by one unit. A copy of the model with the change in one unit at a
time moved 15 or 16 LLRs in each of passes 0 and 1 for every update unit at
W = 6, 8 and 10, and at least 31 for every collect node at W = 6 and 10.

We applied the mutant by hand to a copy of the RTL, in that one unit only, and
built the testbench with the options of the sign-off bench. ``maxstar_nine``
failed on the first probe that reaches the unit, while ``workload`` and
``extremes`` passed:

.. code-block:: text

   BENCH FAIL: mismatch in codeword 0 (cw7) pass 0 slot 0: LLR of bit 222 is 53, the model gives 54 (run maxstar_nine, clk cycle 5475)

The sign-off run below caught the drawn mutant with ``maxstar_nine`` and the
same line.

A mutant outside the draw replaces ``stream_start & ~stream_slot`` with
``stream_start | ~stream_slot`` in the pop of LLR slot 0's pending stream in
``hmap_context_control``. It clears slot 0's pending stream in every cycle in
which slot 1 has none pending, so a stream of slot 0 that has to wait for
slot 1's is never sent, and slot 0 never drains. Only ``drain_stall`` makes
slot 0's stream wait for slot 1's. On a copy of the RTL with this one change,
built with the options of the sign-off bench, ``drain_stall`` fails and the
other eleven runs pass:

.. code-block:: text

   BENCH FAIL: LLR slot 0's stream, which waited for slot 1's, did not begin within 8 cycles of slot 1's last beat (run drain_stall, clk cycle 16282)

Coverage
--------

``signoff`` measures the line and branch coverage of all bench runs together
on the RTL, and counts a module's instances once. The bar is 90% for each. We
ran the following at W = 6:

.. code-block:: sh

   signoff run signoff/hornachos_map.toml --only design,bench,coverage,mutants

========  ==========  =====  ===
measure   covered     share  bar
========  ==========  =====  ===
lines     431 of 431  100%   90%
branches  213 of 213  100%   90%
========  ==========  =====  ===

Before the ``scan_reset`` run and the exclusion, the bench reached 433 of 433
lines and 212 of 215 branches (98.6%). Two of the missed branches were the
``scan_mode`` arms of the synchronizer bypass in ``hmap_reset_sync``, which the
``scan_reset`` run now takes. The third is excluded in the sign-off
configuration:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - excluded
     - reason
   * - ``hmap_axil_regs``, the ``else if (control_write)`` that loads
       ``CONTROL``
     - ``CONTROL`` is clocked through a gate that only ``control_write`` and
       the reset enable, so the arm that holds it runs only while ``scan_en``
       forces every gate open. In shift mode the netlist's scan flop takes scan
       data there instead.

An exclusion matches the text of a line, so this one takes out both arms of
the statement, two points from each count. The write arm is covered by the
``registers`` run all the same.

In the same run, with four cores on a shared machine, the bench check took
91 s, coverage 91 s and mutants 420 s. The 12 runs simulate on the RTL in
4.9 s together. CI runs coverage with the sources.

Four-state simulation
---------------------

``tests/fourstate/run.sh`` simulates the RTL in Icarus Verilog 13 with the
kit's cell models. Both resets are asserted from time 0 with every input at 0,
then released, and every control output (all outputs but ``ldpc_ext_data``
and ``axi_rdata``) must be 0 or 1 in every cycle once its domain's reset has
acted, for 400 cycles after the release. It was seen to fail on a copy of the
RTL with the reset of ``axi_bvalid`` removed.

Scan shift simulation
---------------------

We shift data through all eight chains of the placed or final gate-level
netlist of ``hornachos_map`` in Icarus Verilog 13. The kit's cell models and
the ``fakeram_256x64`` model are used, and the block is held in the ``shift``
mode of the specification. The check runs in ``make signoff`` and not in CI:

.. code-block:: sh

   tests/scan/run.sh [DATABASE.odb | NETLIST.v [CHAIN_REPORT]]

With no argument it reads ``6_final.odb`` of the ``base`` variant. A database
is written out as a netlist under ``build/scan/`` without taps, fill and
decaps. The chain report is the ``scan_chains.txt`` that the flow writes when
it stitches the chains, and by default it is taken from the reports folder of
the same variant. The script ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT
FAIL`` and exits non-zero on any failure, a missing tool or file, or a time-out.

The inputs are held as a tester holds them in shift:

==========================  ====================================================
input                       value
==========================  ====================================================
``scan_mode``, ``scan_en``  1
``clk``                     10 ns period
``clk_phase``               toggles 1 ns after every rising edge of ``clk``
``rst_n``, ``axi_aresetn``  1 (released)
``scan_in``                 the test pattern, changed at the falling ``clk`` edge
all other inputs            0
==========================  ====================================================

Both resets are held released. With ``scan_mode`` set they pass straight
through the synchronizer bypass and act without a clock edge, and the chain
flops have only synchronous resets, which ``scan_en`` overrides. The test
enable of every clock gate is ``scan_en``, so every gated clock runs.

Chain trace
^^^^^^^^^^^

Before the simulation, an OpenROAD script reads the same netlist and follows
each chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers, hold cells
and inverters. It fails when:

- a net on a chain reaches no scan input or more than one,
- a chain ends on another chain's output, or its flops are on more than one
  clock or on a clock other than ``clk`` or ``cfg_clk``,
- a scan flop is on no chain or on two, or a flop outside
  ``hmap_clock_reset`` is not a scan flop,
- the divider flop, the ``clk_phase`` register or one of the four reset
  synchronizer flops is a scan flop or is missing (finding R4 of the design
  review),
- a configuration chain is longer than half of the shortest core chain,
- the order of any chain differs from the chain report.

The last item catches two flops swapped inside one chain, which the shift
cannot see. The trace gives the simulation each chain's length, clock and
inversion. ``SDFHx1`` has only ``QN``, so every flop inverts, and a chain of
odd length delivers its input inverted. The stitching puts no inverter in a
chain.

Shift and checks
^^^^^^^^^^^^^^^^

Each chain receives 128 zeros, a single one (the marker), 128 zeros, and then
runs of 1 to 96 equal bits with random lengths, for at least twice its length
plus 320 shifts of its own clock. The testbench records ``scan_in`` at every shift
edge and ``scan_out`` just before it. It then requires that:

- the marker reaches ``scan_out[i]`` after exactly as many shifts as the trace
  counted flops, with the traced inversion,
- every bit that leaves the chain equals the bit that entered it that many
  shifts earlier, inverted for an odd chain,
- a configuration chain takes one bit per ``cfg_clk`` edge, so its marker
  takes twice its length in ``clk`` cycles. On the ``clk`` edges between,
  its ``scan_in`` carries random bits that must never appear at its output,
  and its ``scan_out`` must not move,
- ``cfg_clk``, probed at the output of ``u_clock_reset.u_cfg_clk_buffer``,
  rises within 1 ns of every second ``clk`` edge with a period of exactly
  20 ns and a high time of 10 ns, and equals ``clk_phase`` in every cycle.

Runs of equal bits are used instead of fresh random bits on every shift,
because switching every flop on every edge makes the simulation several times
slower. The runtime copies of the cell models differ from the kit's in three
ways:

- copies for the L and SL flavours are made from the R models,
- flop and latch outputs get a 20 ps delay, because the clock tree has no
  delay in the simulation, and a flop behind a buffer or clock gate would
  otherwise take its neighbour's new value on the same edge,
- the gates that only form the conditions of the timing checks are removed,
  because Icarus does not run those checks.

Results
^^^^^^^

``3_place.odb`` of the ``base`` variant has 133,363 instances besides its taps,
and 16,150 scan flops.
The run took 4 min 35 s, with 4,766 ``clk`` cycles simulated, while the flow
was running on the same machine:

=====  =========  =====  ======  ========  ==========  ============  ======
chain  clock      flops  length  inverted  clk cycles  bits checked  errors
=====  =========  =====  ======  ========  ==========  ============  ======
0      clk        2,218  2,218   no        2,218       2,540         0
1      clk        2,219  2,219   yes       2,219       2,539         0
2      clk        2,219  2,219   yes       2,219       2,539         0
3      clk        2,219  2,219   yes       2,219       2,539         0
4      clk        2,219  2,219   yes       2,219       2,539         0
5      clk        2,219  2,219   yes       2,219       2,539         0
6      clk        2,219  2,219   yes       2,219       2,539         0
7      cfg_clk    618    618     no        1,236       1,761         0
=====  =========  =====  ======  ========  ==========  ============  ======

``cfg_clk`` rose 2,379 times in 4,766 ``clk`` cycles with no error. The
reduced netlist that we developed on took 54 s.

On the final netlist of run ``full-w6`` (W = 6, 12,830 scan flops) all eight
chains passed in 3,818 ``clk`` cycles, seven ``clk`` chains of 1,744 or 1,745
flops and one ``cfg_clk`` chain of 618, and ``cfg_clk`` rose 1,905 times with
no error.

We saw the check fail on three faulty copies of the reduced netlist:

=================================================  =====================================================
fault                                              result
=================================================  =====================================================
``SI`` of the 101st flop of chain 3 left open      trace: chain ends after 100 flops, 670 flops on no
                                                   chain; simulation: chain 3 marker never arrives
two neighbouring flops of chain 2 swapped          trace: order differs from the chain report;
                                                   simulation passes, as expected
divider flop made a scan flop at the head of       trace: divider flop is a scan flop, chain 0 order
chain 0                                            differs; simulation: ``cfg_clk`` stops (15 edges,
                                                   961 errors), chain 7 marker never arrives
=================================================  =====================================================

Not checked
^^^^^^^^^^^

- The final netlist has not been run yet, because the ``base`` variant has
  not been routed. ``3_place.odb`` has no clock tree and no hold buffers.
- Capture cycles, ATPG patterns and fault coverage are outside this check.
- The models have no delays, so the simulation says nothing about shift
  timing. Hold and setup in shift belong to static timing in the ``shift``
  mode.
- The shift was not repeated with either reset asserted.
- The runner's time-out of 15 minutes was never reached.

Measurements beyond sign-off
----------------------------

Four targets of the specification are not measured by ``signoff``: the SLVT
share of the cells, the insertion delay and skew of each clock, the setup
margin of each flow stage, and the correlation of our layer RC table with
OpenRCX. Each has a script of its own in ``scripts/``. A script runs in one
OpenROAD session, prints one ``PASS`` or ``FAIL`` line per item with its
figure, ends with a verdict line and exits with 1 when any item fails. A
missing input, an unreadable report or a crash is a failure.

Running the scripts
^^^^^^^^^^^^^^^^^^^

The scripts take their inputs from the environment, so they can run under
ORFS's ``run`` target, which exports the flow's own settings, or by hand::

    export SLOW_LIB_FILES="$(make -s -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
        print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')"
    HMAP_DB=build/flow/results/asap7/hornachos_map/base/6_final.odb \
    HMAP_SPEF=build/flow/results/asap7/hornachos_map/base/6_final.spef \
        openroad -exit -threads 4 scripts/check_clock_tree.tcl

=========================  =====================================================
variable                   meaning
=========================  =====================================================
``SLOW_LIB_FILES``         the flow's slow-corner Liberty files, SRAM included
``HMAP_DB``                the database to measure
``HMAP_SPEF``              extracted parasitics of that database
``HMAP_SDC``               constraints, ``constraints/func.sdc`` by default
``LAYER_PARASITICS_FILE``  the flow's RC table, the platform's ``setRC.tcl`` if unset
``HMAP_LAYER_RC``          the table that the correlation check judges, ``flow/layer_rc.tcl`` by default
``RESULTS_DIR``            where the stage databases are found by their ORFS names
=========================  =====================================================

Every timing figure is taken at the slow corner alone, with the committed SDC,
propagated clocks after the tree, on-chip-variation analysis with the SDC's
derates, and recovery, removal and clock-gating checks enabled. Parasitics are
loaded after the SDC, because the SDC sets the port loads.

SLVT share
^^^^^^^^^^

``check_slvt_share.tcl`` counts the standard cells of ``HMAP_DB`` by threshold.
A cell counts when its master is a row cell with a signal pin, which is the
rule of signoff's ``placed_cells``. Taps, fill and decap are therefore left
out and tie cells are in. The SLVT share must be at most 25%. The share of all
row cells is printed as well but not judged, since fill comes in every
threshold. A cell of no known threshold fails the run.

Clock insertion and skew
^^^^^^^^^^^^^^^^^^^^^^^^

``check_clock_tree.tcl`` reads a clock-tree database with the placement
estimate, or a routed one with ``HMAP_SPEF``. Every register clock pin is a
sink, and that includes the 16 SRAM clock pins, because the tree drives them
like any flop. The divider flop is left out, since it is the start of
``cfg_clk`` and taps the trunk ahead of the core tree on purpose.

For each sink we take the late arrival of the rising edge, measured from the
``clk`` port. For ``cfg_clk`` this includes the path through the divider flop
and its buffer. The insertion delay is the largest arrival over the clock's
sinks, and the skew is the largest minus the smallest. Min, mean and max are
printed.

===========  ==============  =============
clock        insertion       skew
===========  ==============  =============
``clk``      at most 350 ps  at most 80 ps
``cfg_clk``  at most 420 ps  at most 80 ps
===========  ==============  =============

Note that ``report_clock_latency`` adds the source latency of a generated
clock a second time, so we read the arrivals at the sinks.

Stage margins
^^^^^^^^^^^^^

``check_stage_margins.tcl`` runs one timing session per stage database and
compares its worst setup slack with the stage's margin. It then compares the
sign-off slack with the global-route slack.

============  ===========  =================================  ======
stage         database     parasitics and clocks              margin
============  ===========  =================================  ======
placement     3_place.odb  placement estimate, ideal          115 ps
clock tree    4_cts.odb    placement estimate, propagated     75 ps
global route  5_1_grt.odb  global-route estimate, propagated  50 ps
============  ===========  =================================  ======

The sign-off slack must be no more than 50 ps below the global-route slack.
It is the figure ``setup_slack_func_SS_ns`` of ``signoff``'s
``report.json`` (``build/signoff/hornachos_map/report.json`` by default, or
``HMAP_SIGNOFF_REPORT``), or a value in ps given in ``HMAP_SIGNOFF_SLACK``. A
report from an early run, or one without that figure, fails. The stage
databases default to ``RESULTS_DIR`` and can be named one by one in
``HMAP_PLACE_DB``, ``HMAP_CTS_DB`` and ``HMAP_GRT_DB``. A stage whose database
is missing fails.

Layer RC correlation check
^^^^^^^^^^^^^^^^^^^^^^^^^^

We ran ``fit_layer_rc.tcl`` and ``check_rc_correlation.tcl`` on three trial
designs outside the project, each taken to ``6_final`` by the stock ORFS flow
on ASAP7 with the slow-corner Liberty and its own SDC:

===========  ===========  ===============================================
design       signal nets  routing
===========  ===========  ===============================================
gcd          425          ORFS's own ``gcd``, M2 to M5, a few hundred um
                          a layer
butterfly    10,412       a 32-lane, 12-bit, five-stage radix-2 butterfly,
                          stock settings, almost no wire above M4
butterfly2   10,412       the same netlist with global-route adjustments of
                          0.9 on M2 to M5, which moves long nets to M6 and M7
===========  ===========  ===============================================

The fit passed on ``butterfly2`` only. On ``butterfly`` it stopped on M5
(256 um, 20.8 effective nets), M6 (54 um) and M7 (no wire), and on ``gcd``
on every layer, each time with no table written.

The check gave these capacitance errors :math:`E_L` and endpoint figures:

================  ==========  ======  ======  ======  ======  ======  ======  ==============================
table             database    M2      M3      M4      M5      M6      M7      endpoints over 50 ps
================  ==========  ======  ======  ======  ======  ======  ======  ==============================
own fit           butterfly2  +0.00   +0.00   +0.00   +0.00   +0.00   +0.00   88 (worst -82.7, mean -35.5)
own fit x 1.2     butterfly2  +20.00  +20.00  +20.00  +20.00  +20.00  +20.00  827 (worst -128.3, mean -62.7)
``layer_rc.tcl``  butterfly2  -7.94   +0.80   +20.14  +13.44  -0.73   +17.23  348 (worst -92.9, mean -45.0)
butterfly2's fit  butterfly   -12.96  -14.72  -18.93  wire    wire    wire    0 (worst -47.2, mean -15.2)
``layer_rc.tcl``  butterfly   -22.99  -18.99  +9.62   wire    wire    wire    1 (worst +52.1, mean -4.6)
``layer_rc.tcl``  gcd         wire    wire    wire    wire    wire    wire    fails, 53 endpoints only
================  ==========  ======  ======  ======  ======  ======  ======  ==============================

Errors are in percent, slack differences in ps (estimate minus extracted), and
"wire" marks a layer that failed on too little wire. ``layer_rc.tcl`` is the
committed table, fitted on run ``full-w6``. Every row but the first fails the
capacitance items, and the first fails only the endpoint item. On its own
database the fit reads between +0.00017% and +0.00023%, the rounding of the
table's six digits.

Failure on a scaled table
"""""""""""""""""""""""""

Every ``-capacitance`` value of ``butterfly2``'s own fit was multiplied by
1.2, and the check was run through ORFS's ``run`` target as the Makefile runs
it::

    awk '{ for (i = 1; i < NF; i++) if ($i == "-capacitance") $(i+1) = sprintf("%.5E", $(i+1) * 1.2); print }' \
        $TRIAL/fit.tcl > $TRIAL/fit_x1.2.tcl
    make -C $FLOW_HOME DESIGN_CONFIG=$TRIAL/config.mk WORK_HOME=$TRIAL/work NUM_CORES=4 \
        SLOW_LIB_FILES="$SLOW_LIB_FILES" run \
        RUN_SCRIPT=$PWD/scripts/check_rc_correlation.tcl RUN_LOG_NAME_STEM=check_rc_correlation \
        HMAP_DB=$RESULTS/6_final.odb HMAP_SPEF=$RESULTS/6_final.spef \
        HMAP_LAYER_RC=$TRIAL/fit_x1.2.tcl HMAP_SDC=$TRIAL/constraint.sdc

Each capacitance item failed at +20.00%, as :math:`k\,(1 + E_L) - 1` gives
for :math:`k = 1.2`, and make stopped with the script's exit status::

    FAIL  capacitance/M2     mean 0.150 fF from the table, 0.125 fF extracted, +20.00%, within 5%; 7409 nets, 2519 effective, 2891 um
    FAIL  capacitance/M7     mean 1.705 fF from the table, 1.421 fF extracted, +20.00%, within 5%; 1241 nets, 607 effective, 7536 um
    FAIL  slack/endpoints    827 of 1000 worst endpoints differ by more than 50 ps; worst -128.3 ps at lane[100][9]$_DFF_P_/D, mean -62.7 ps (estimate minus extracted)
    RC CORRELATION FAIL: 7 items failed

Failure on too little wire
""""""""""""""""""""""""""

On ``butterfly`` the upper layers carry almost no signal wire, and each of them
failed rather than passing or being skipped::

    FAIL  capacitance/M5     255.6 um of wire on M5 in 50 nets, 20.8 effective; at least 500 um and 30 nets needed
    FAIL  capacitance/M6     54.1 um of wire on M6 in 8 nets, 4.6 effective; at least 500 um and 30 nets needed
    FAIL  capacitance/M7     0.0 um of wire on M7 in 0 nets, 0.0 effective; at least 500 um and 30 nets needed

Endpoint item on the fit's own database
"""""""""""""""""""""""""""""""""""""""

With its own fit, ``butterfly2`` passes every capacitance item and fails the
endpoint item, with the global-route estimate pessimistic by 35.5 ps on
average. The trace of the worst endpoint names both causes::

    endpoint           lane[100][9]$_DFF_P_/D: -82.7 ps, extracted -306.9 ps, estimated -389.7 ps
                       same path -82.7 ps: clock -1.1 ps (launch +8.9, capture +7.8), data -78.8 ps, setup and pessimism -2.9 ps
                       nets of the path: 8.26 fF extracted, 9.84 fF from the table on the routed wire, 12.52 fF estimated
                       stage driving _07856_: delay +16.0 ps (cell +15.9, wire +0.1); 0.82 fF extracted, 1.29 fF from the table on the routed wire, 1.37 fF estimated

The path's nets run long on M6 and M7, where they are less coupled than the
layer's mean net (``_07856_`` has 7.2 um on M6 at 0.11 fF/um, against 0.166
in the table). The table overstates the path's nets by 1.6 fF (19%), and the
global route's lengths add another 2.7 fF. The named stage changed in its cell
delay, which the load sets. The table is right in the mean and wrong for these
nets, so the layer items cannot stand in for the endpoint item.

Block database
""""""""""""""

We ran the check on the block's routed database of the current ``base`` run
(``6_final.odb`` and ``6_final.spef``, 115,863 signal nets), which the
committed table was not fitted on. For comparison only, the fit was also run
on that database into a file outside the repository, and the check repeated
with that table. The committed ``flow/layer_rc.tcl`` was not changed.

=================  ======  ======  ======  ======  ======  ======  ==============================
table              M2      M3      M4      M5      M6      M7      endpoints over 50 ps
=================  ======  ======  ======  ======  ======  ======  ==============================
``layer_rc.tcl``   -23.88  -20.38  -6.18   -2.20   +0.10   +7.83   148 (worst +140.6, mean +27.5)
fit on this run    -0.00   -0.00   -0.00   +0.00   -0.00   -0.00   69 (worst +125.7, mean -2.5)
=================  ======  ======  ======  ======  ======  ======  ==============================

Every layer met the evidence limits. M7 carries 1,442 um of signal wire in
124 nets, 38 effective, so it is judged, but only 3 nets lie mostly on it.
With the committed table the check fails on M2, M3, M4 and M7 and on the
endpoints::

    FAIL  capacitance/M2     mean 0.387 fF from the table, 0.508 fF extracted, -23.88%, within 5%; 109413 nets, 21471 effective, 177598 um
                             M2's own wire 53% of it; 30096 nets at least 70% on M2: mean -25.7%, median -27.4%; global-route estimate -3.0%
    FAIL  capacitance/M7     mean 11.478 fF from the table, 10.645 fF extracted, +7.83%, within 5%; 124 nets, 38 effective, 1442 um
    FAIL  slack/endpoints    148 of 1000 worst endpoints differ by more than 50 ps; worst +140.6 ps at u_extrinsic_stream.buffer_data[7]$_DFF_P_/D, mean +27.5 ps (estimate minus extracted)

The committed table was fitted to global-route lengths, which on the nets of
M2 and M3 run 31% and 26% longer than the routed wire in the weighted mean.
Its M2 and M3 values are therefore low for the routed wire (0.116 and
0.110 fF/um, against 0.165 and 0.143 from the fit on this run), while the
global-route estimate agrees with the extraction within 3% in the mean.

The endpoint trace names six nets for 142 of the 148 endpoints. The first five
are placement buffers driving 58 to 112 loads over 67 to 183 um of M2 to M4::

    stage driving net4053: delay -70.5 ps (cell +10.5, wire -81.1); 23.07 fF extracted, 17.88 fF from the table on the routed wire, 19.02 fF estimated
    named_net          net4053 names 55 of the endpoints over 50 ps
    named_net          net3641 names 32 of the endpoints over 50 ps
    named_net          net3646 names 23 of the endpoints over 50 ps
    named_net          net4599 names 16 of the endpoints over 50 ps
    named_net          net4055 names 10 of the endpoints over 50 ps

With the table fitted on this run, ``net4053`` reads 23.34 fF against
23.07 fF extracted, and the stage is still 66 ps faster in the estimate, with
the wire part 79 ps faster. The error is in the wire delay from the buffer
to its far loads, not in the capacitance, so a better table cannot remove it.
It takes buffering of these nets or a closer estimate of their routed tree.
The capture clock adds 13 to 15 ps on the ten largest. The check on the block
took 5 minutes and the fit 3 minutes, at 4 threads.

Not run
"""""""

- The launch-edge rule of the trace was not compared with a hand-timed path
  that starts at an SRAM or a negative-edge register.
- ``make check-rc-correlation`` itself was not run on the block. The script
  was run with the same inputs by ``openroad`` directly, so that no log was
  written into the running build.

Status
^^^^^^

The scripts ran on the block's own databases in run ``full-w6`` through
``make signoff``, and the figures are in that run's record. Before that they
ran only on a trial database outside the project. Each was seen to
fail on a bad input: the SLVT check on a database with every RVT cell turned
to SLVT, the clock check on a missing SPEF, the stage check on a missing stage
database and on a sign-off slack 107 ps below the global-route slack, the fit
on an unrouted database, and the correlation check on a SPEF with 43 nets
removed and with the platform's table.

Reset reach
-----------

``scripts/check_reset_reach.tcl`` reads the synthesized netlist in OpenSTA
with the ``func`` constraints and follows every path from ``rst_n`` and from
``axi_aresetn``, through the set and clear arcs of the synchronizer flops, to
the pins that have a timing check. It passes when each reset reaches only the
set and clear pins of its own synchronizer, the data pins of its second and
third stages, and output ports, so that no register or clock-gate enable sees
an asserted reset between clock edges. ``make reset-reach`` runs it, and CI
and ``make signoff`` call that target.

It failed on the netlist synthesized before the clocked reset was added, with
672 data and enable pins reached from ``rst_n`` and 535 from
``axi_aresetn``, and passed on the netlist of run ``full-w6``.
