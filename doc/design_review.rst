Design review
=============

The plan was reviewed against the customer's requirements before design work
started. Each finding below comes with the case that fails, and the plan was
changed for every one of them. No requirement was eased. The last column names
the testbench run (``+test=NAME``), own check or flow run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The divider was released from ``axi_aresetn`` through a synchronizer, while
       the SoC divides the spine clock on its own. A release near a ``clk`` edge
       starts the two 425 MHz clocks in antiphase, so an AXI input launched by the
       master arrives 1,176.5 ps before our capture edge instead of 2,353 ps and
       leaves 41.5 ps for the inner path. Static timing assumes the intended phase
       and passes.
     - high
     - New input ``clk_phase``, the SoC divider's output. Our divider registers it
       twice, has no reset and never stops, so ``cfg_clk`` takes the SoC's phase
       after any reset.
     - ``+test=phase`` (release on each ``clk`` phase, then AXI traffic from a
       master on the ``clk_phase`` clock); ``clk_phase`` budget in the ``func``
       constraints
   * - R2
     - ``rst_n`` asserted 300 ps after an edge clears the skid registers only at
       the next edge, so a ready or valid output stays high for part of a cycle
       with the logic behind it in reset. With ``cfg_clk`` stopped in reset, the
       AXI response channels held stale values.
     - high
     - Every valid and ready output is ANDed with its domain's asynchronously
       asserted reset, and ``cfg_clk`` runs through both resets.
     - ``+test=core_reset``, ``+test=cfg_reset`` (no handshake while a reset is
       asserted)
   * - R3
     - Configuration registers are clocked only during writes and the update
       columns only during passes, so a synchronous reset gets no edge. A
       configuration reset after writing 15 passes read back 15, and from power-up
       the table stayed unknown.
     - high
     - Every clock gate's enable is ORed with its domain's reset.
     - ``+test=cfg_reset`` (every register read back at its default); the
       four-state Icarus simulation
   * - R4
     - The divider flop was swapped for a scan flop and stitched into a chain, so
       in shift ``cfg_clk`` carries chain data and the generated clock no longer
       describes the netlist.
     - high
     - The divider flop, the ``clk_phase`` register and the reset synchronizers
       stay out of the swap and the chains.
     - the floorplan and scan check in CI (excluded cells in no chain); the scan
       shift simulation, which also checks that ``cfg_clk`` runs at half the shift
       clock
   * - R5
     - A pass counted as 4,096 + (W + 4) + latency is 4,145 cycles at W = 8, over
       the 4,144 behind 3.4 Gb/s, and the plan answered by leaving turn-around out.
     - high
     - Passes run back to back, the next feed starting right after the flush steps
       with a pass tag on each step, so the start-to-start period is
       4,096 + W + 4 (4,108 at W = 8).
     - ``+test=workload`` (``FIGURE pass_cycles``, and the start-to-start period
       measured at the extrinsic port)
   * - R6
     - With two LLR slots, a draining context streaming from its slot gave the
       slot to a waiting context. With ``ldpc_ext_ready`` low for the first 100
       cycles of the drain, the new pass overwrites words 0 to 7 before they are
       read.
     - high
     - A draining context keeps its LLR slot until ``ldpc_ext_last`` is accepted.
       Its sample slot is freed when its final pass ends.
     - ``+test=drain_stall``
   * - R7
     - Nothing bounded the branch metric. :math:`(y-t)^2` reaches 65,025, a
       survivor over W + 5 steps then spreads by about 845,000, and 12 to 14 bit
       metrics wrap and flip the LLR's sign on strong samples.
     - medium
     - The difference is clipped to 63 and the square scaled to 8 bits, and every
       branch metric is saturated to 9 bits. The Hornachos-MAP specification
       derives 14 bits from that bound for W up to 10.
     - ``+test=extremes`` (codeword 4, bit-exact against the model); the model's
       own check of the spread
   * - R8
     - One max-star level on 13-bit metrics takes about 570 ps at the slow
       corner, so two per stage come to about 1,338 ps against 1,176.5 ps.
     - medium
     - Four collect stages of one level each.
     - placed timing at the slow corner in the runs ``place-w8`` and
       ``place-w6`` (the worst collect stage has positive slack)
   * - R9
     - With four collect stages and 7 cycles of word packing the latency is
       23 + 2W, and at W = 6 that is 35 against a limit of 34.
     - medium
     - The fixed part is budgeted at 22 cycles, the sample select merged into
       the branch-metric stages, for a latency of 22 + 2W at every W.
     - ``+test=workload`` (``FIGURE latency_cycles``, exact value checked)
   * - R10
     - A 200 um trunk from the corner (about 90 ps at the slow corner), a clock
       gate (30 ps) and a stock tree (300 ps) come to 380 to 420 ps against 350 ps
       of insertion, and mixed gated and free branches skew by about 84 ps.
     - medium
     - Budget of 80 ps trunk, 30 ps gate and 240 ps tree, with SLVT on the trunk
       and upper levels, and one clock gate at the same level on every branch,
       held enabled where nothing is gated.
     - the insertion and skew measurement on the clock-tree and routed databases
       (with the first full flow run)
   * - R11
     - Placement adds about 5,900 hold buffers at the SRAM inputs, about 2,500
       scan hold buffers and 600 clock buffers, so a W chosen from the synthesis
       count nearest 50,000 places about 58,000 instances.
     - medium
     - W is chosen from the placed count plus the measured growth through the
       clock tree, and the SRAM channels leave room for hold buffers.
     - the runs ``place-w8`` and ``place-w6`` of the run table
   * - R12
     - The equalizer port had no codeword marker, so a core reset at beat 600
       offsets every later codeword by 601 beats, and an extrinsic stream cut at
       beat 300 is completed by the next stream's beats.
     - medium
     - ``eq_last`` marks beat 1,024, and a codeword with a misplaced ``eq_last``
       is dropped with a sticky error. The integration notes require the stream
       sides of the equalizer and the decoder to be reset with ``rst_n``.
     - ``+test=core_reset`` (reset in mid-codeword), ``+test=errors`` (misplaced
       and missing ``eq_last``)

Review of the specification
---------------------------

The specification refines the plan and changes it in places: SRAMs are owned by
slot instead of arbitrated by cycle, the pipeline and pass timing are given to
the cycle, and the metric width, branch metric and correction table are fixed.
It was reviewed the same way, against the requirements and the plan alone, and
was changed for every finding below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The next pass's first read was placed after the last flush step had
       entered the branch-metric unit. Its bit 0 then enters two cycles late, for
       a period of 4,102 + W against the stated 4,100 + W.
     - medium
     - The first read is presented in cycle 4,100 + W of the pass before.
     - ``+test=workload`` (``PASS_CYCLES`` and the period at the port, exact)
   * - S2
     - The extend unit was clocked on idle cycles, so while slot 0 fills after a
       reset it adds whatever the branch-metric output holds. The first pass
       starts from unequal or unknown state metrics.
     - medium
     - The candidates change only on a valid step.
     - ``+test=core_reset`` and ``+test=workload`` (first pass after a reset,
       bit-exact); the four-state Icarus simulation
   * - S3
     - With valid flags behind the gates that their own OR enables, the last flag
       of a pass is never cleared, and every gate stays open after the first pass.
     - medium
     - The valid flags sit behind a gate whose enable also covers every flag
       that they hold, so each falls once the last step has passed.
     - power activity of the workload run (gates idle between passes)
   * - S4
     - Table writes were refused while the detector is busy. Under steady traffic
       it is always busy, so after a configuration reset alone the table can
       never be restored and every later codeword uses the nominal targets.
     - medium
     - Table writes are always taken. Passes that start after a write use it, and
       the LLRs of a pass that runs across it are not defined.
     - ``+test=registers`` (write during a pass, later passes bit-exact)
   * - S5
     - An early ``ldpc_apr_last`` (one beat lost upstream) left the slot waiting
       for beat 512 for ever, which stalls the decoder and, on both slots, the
       slice.
     - medium
     - The beat with ``ldpc_apr_last``, or beat 512, ends the a priori and queues
       the pass, and ``APR_FRAMING`` is set.
     - ``+test=errors``
   * - S6
     - ``STATUS`` showed ``DRAINING`` per sample slot, but a draining context has
       already freed its sample slot, so the code could never appear.
     - low
     - The sample slot fields have four states, and two new bits show each LLR
       slot draining.
     - ``+test=drain_stall`` (``STATUS`` read during the stalled drain)
   * - S7
     - The width derivation gave 5,622 for W = 6, where the bound is 5,657.
     - low
     - Corrected. The conclusion, 14 bits, stands.
     - the model's own check of the spread

Second review of the plan
-------------------------

A second reading of the plan against the requirements found the case below.
It held for the design as it stood: the reset reach check listed 672 data and
enable pins reached by ``rst_n`` and 535 by ``axi_aresetn`` on the netlist
before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The synchronizer output fell at once when a reset pin was asserted, and
       it drove the synchronous resets and clock-gate enables as well as the port
       gates. Asserted close to an edge, ``axi_aresetn`` alone could reset part of
       the configuration registers on one ``cfg_clk`` edge and the rest on the
       next, or leave some metastable, while the running core reads them. A pass
       count could read as neither the old nor the default value for one period.
       ``rst_n`` alone did the same to the status and error events that enter the
       live AXI domain. Static timing and zero-delay simulation both passed.
     - high
     - The second synchronizer stage now only closes the ports. Two further flops
       without a clear resample it and drive the synchronous resets and the
       gate enables, so these change on clock edges alone. The ports stay closed
       until the clocked reset has been released as well, on the fifth or sixth
       edge after the reset pin.
     - reset reach check (``scripts/check_reset_reach.tcl``, run by
       ``make signoff`` on the synthesized netlist); ``+test=core_reset`` and
       ``+test=cfg_reset`` (port release edges)

Review of the clock structure
-----------------------------

The spine structure was read and measured against the requirements on the
clock-tree database of run ``full-w6b``, before global routing, by an
engineer who had no part in it. Each figure is OpenSTA's at the corner named,
with ``constraints/func.sdc``, the fitted layer table and the 5% derates.
The findings came after the run's clock-tree step, so only the ECO stage
could take up any of them in that run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``u_context_control.u_control_gate`` clocks 515 registers and all 16
       SRAMs from the west edge to the east edge. Its tree spreads from 315.7
       to 399.4 ps at SS, which sets the block's insertion (414 sinks over
       350 ps) and breaks the port-register skew at SS (64.6 ps at
       ``u_equalizer_ingress.beat_data[19]`` against 58.8 ps). Balancing by
       each tree's mean cannot move one end of a tree against the other.
     - high
     - Clone the gate once for each region in the pre-tree hook and split its
       loads by position, then balance the clones with the other trees.
     - open; measured in ``full-w6b`` at the clock tree and on the routed
       database (runs record)
   * - C2
     - The SRAM buffers hang on the control tree after the chains are set, and
       moving their feeds up lengthens their input wires (61 to 190 um) on
       mid-level nets. The control tree's mean went from 338.6 ps in the
       balancing log to 365.5 ps on the database.
     - high
     - Place each SRAM buffer beside the driver of its feed, or give the
       SRAMs leaf nets of their own in the builder's list, connect them before
       balancing and count them in the means.
     - open; ``full-w6b``
   * - C3
     - Clock-pin slew is over 60 ps at TT on four pins (worst 135.6 ps at
       ``u_feed.middle_flush`` on a ``BUFx16f`` with six loads far apart). The
       builder and the repairs work to the Liberty limit only.
     - high
     - The ECO stage gives every register whose clock pin sees more than
       55 ps at SS an SLVT buffer at its centre, one for each net. Since
       ``full-w6c``, the clock-tree step gives such pins a ``BUFx12`` for
       each group within 20 um, at 40 ps at SS in its estimate, ahead of the
       balance and the repairs
       (``flow/clock_pin_buffers.tcl``).
     - ECO stage of ``full-w6c`` (``flow/eco.tcl``): no clock pin over
       60 ps at TT (worst 50.5 ps), but two registers behind the new
       buffers missed hold, and their routed insertion rose to 411.8 ps.
       Run ``full-w6d`` with the clock-tree step's buffers: worst clock-pin
       slew 45.1 ps at TT and hold +8.7 ps at FF (sign-off passes), but the
       ``clk`` insertion rose to 394.0 ps at the tree and 409.5 ps routed
   * - C4
     - The builder gives unequal depths below a gate, so single trees spread
       widely (the line tree from 285.1 to 355.2 ps). Block skew is 114.3 ps at
       SS and 104.0 ps at FF.
     - high
     - Balance on the earliest and latest leaves of each tree, with buffers
       ahead of early leaf nets, and not on the mean alone.
     - open; ``full-w6b``
   * - C5
     - The balancing target is the latest mean before any chain. Chains load
       the spine, so column 5 rose to 339.7 ps without a chain of its own and
       the means end 17.1 ps apart. The means also count the builder's 704
       dummy loads, and the loop stops without a warning when its rounds run
       out.
     - medium
     - Take the latest current mean in each round, skip instances that are
       not registers, and fail if the spread is above the tolerance at the end.
     - open
   * - C6
     - The four ``cfg_clk`` gates and the direct ``cfg_clk`` leaves are not
       balanced. Skew is 54.3 ps and insertion 384.7 ps, within limits, but
       nothing holds them there.
     - medium
     - Balance the ``cfg_clk`` trees as a second family with the same chains.
     - open; within limits in ``full-w6b``
   * - C7
     - Scan chain 7 runs on ``cfg_clk``, but both SDC files constrain
       ``scan_in[*]`` and ``scan_out[*]`` on ``clk``. In shift the chain moves
       only while ``clk_phase`` toggles every cycle, which no document states.
     - medium
     - Constrain ``scan_in[7]`` and ``scan_out[7]`` on ``cfg_clk`` in both
       modes and state the ``clk_phase`` sequence for shift in the interface
       specification. The SDC is an input of synthesis, so this waits for the
       next run from synthesis.
     - fixed in both SDC files and in the interface specification's Test
       section; ``full-w6c`` is the first run from synthesis with it
   * - C8
     - The trunk rule is wide only on M6 and M7, and clocks may route from M4,
       so the router may take the trunk or the spine on M4 or M5 at minimum
       width. The rule's spacing (0.064 um) is below the spacing table's
       0.072 um for wires of this width. The spine is one dont_touch net of
       about 448 um on one ``BUFx24``.
     - medium
     - Set the rule's spacing to 0.072 um, route trunk and spine on M6 and M7
       only, and check their layers after global routing.
     - open; the routed database of ``full-w6b`` shows the layers used
   * - C9
     - The hooks assume one placement and fixed names: the order of the two
       trunk buffers is not checked, the free buffer's place divides by the
       number of free registers, ``BUF*`` also matches repair and SRAM
       buffers, and the pre-tree hook cannot run twice on one database.
     - low
     - Check each assumption and stop with an error where it fails.
     - open

The same reading found no fault in four places. The chains ahead of the
gates only delay the gates' clocks, which helps their enable timing (setup
slack at least 345.9 ps, hold at least 240.4 ps). The free tree, the
``clk_phase`` register (about 4 ps from the mean arrival) and the divider
time correctly, with 144.3 ps of hold slack from ``clk`` to ``cfg_clk``.
Paths between two trees get only 15.5 ps of reconvergence credit, since
their common path ends at the spine buffer. Hold started at -106.1 ps after
the tree and took 4,266 buffers to reach +8.6 ps at FF.

Review of the regional clock structure
--------------------------------------

The regional structure (gate clones, SRAM branches, the leaf move) was read
against the requirements on the clock-tree databases of the trials ``c70``
and ``c140`` (``runs/cts-regions.rst``), before any full run, in a review
kept separate from its design. Figures are OpenSTA's at SS with the placement
estimate, as in the clock-tree check, and at FF where named. The fixes were
then tried at the clock-tree step on the same placement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - One ``BUFx24`` drives every clone and chain head. In ``c70`` its 43
       loads span x = 23.5 to 278.7 um with 119 fF of wire, and reach their
       gates at 158.6 to 249.0 ps with up to 365 ps of slew. Every tree
       ends at 400 to 440 ps.
     - high
     - The spine drives one ``BUFx16f`` for each 100 um square of gates, and
       each of those drives the gates in its square.
     - trials ``r70`` to ``f100``: the latest tree mean before balancing
       fell from 424.7 ps (``c70``) to 352.2 ps (``f100``). The stage still
       costs about 65 ps, which is open
   * - D2
     - The balance target is the latest mean before any chain. In ``c70`` it
       was a tree at the far end of the spine (424.7 ps), 243 chain buffers
       followed, and the means ended 33.5 ps apart with no warning. The
       means also counted the builder's dummy loads.
     - high
     - The means count only the clock pins that ``all_registers`` gives,
       and the step warns when the means end more than twice the tolerance
       apart. A target taken anew each round was tried and chased its own
       chains (``g70x4``, 250 chain buffers, means up to 411.4 ps), so the
       fixed target stays. No cap at the budget was added.
     - trials ``g70x4`` and ``m0``; open for the cap
   * - D3
     - The SRAM clone stands at the centre of 16 clock pins over 260 by
       152 um. The clock-pin buffers then treat the SRAM pins as register
       pins and place each buffer at the macro's origin, so the SRAM clocks
       spread over 91.9 ps by themselves (``c70``).
     - high
     - The SRAMs are split by region into clones of their own, and the
       clock-pin buffers are placed at the centre of their pins.
     - trials ``r70`` on (four SRAM clones); ``f100``: the SRAMs are no
       longer the earliest or the latest sinks
   * - D4
     - Hold at an SRAM input fails at FF in ``c70``: ``u_packing.extrinsic_enable[2]``
       to ``u_extrinsic_ram2.u_macro/ce_in`` at -27.0 ps, since the SRAM
       clock came 88 ps late through a pin buffer. ``c140`` took 2,100 hold
       buffers.
     - high
     - Follows D3.
     - the step's hold repair in ``f100`` (822 hold buffers, hold +9.2 ps
       with the flow's margins); the sign-off command on run
       ``route-regions``: hold +6.6 ps at FF, at an input port, and no SRAM
       input among the worst
   * - D5
     - In ``c70`` the ``clk`` mean (425.3 ps) is later than the ``cfg_clk``
       mean (376.6 ps), and two ``cfg_clk`` to ``clk`` paths miss hold by
       up to 17.5 ps at FF. The ``cfg_clk`` trees are not balanced against
       ``clk``.
     - medium
     - None yet. In ``f100`` the ``clk`` mean is 353.6 ps, below the
       ``cfg_clk`` mean.
     - the sign-off command on run ``route-regions``: hold passes at FF
       (+6.6 ps worst) with the ``cfg_clk`` trees left unbalanced against
       ``clk``
   * - D6
     - Isolated registers are the latest sinks. ``column[2].delay.metrics[281]``
       arrives at 485.4 ps in ``c70``, 138 um from its leaf driver, because
       its sparse region was merged by grid distance and the leaf move
       looked only within one clone's tree.
     - medium
     - The leaf move looks at the leaves of every clone of the gate, and a
       sparse region's registers join the nearest full region by distance.
       A clone for a sparse region far from every full one was tried
       (``HMAP_GATE_ISOLATION``).
     - trials ``f100`` and ``m2``; the register still stands alone
   * - D7
     - Regions of 40 to 52 registers each take a gate load and a chain of up
       to 7 buffers, all unshared clock path.
     - low
     - None. ``HMAP_GATE_REGION_MIN`` stays 40.
     - open; chain counts in the step's log
   * - D8
     - With ``HMAP_GATE_PLACEMENT = root`` the pre-tree hook lined up every
       gate, clones included, at the band's centre.
     - low
     - The root placement was removed.
     - read only
   * - D9
     - The hooks take ``BUF*`` for a tree buffer, although the builder's
       dummy loads include ``BUFx16f`` cells with no output, and new names
       are not checked, so a second pass over one database fails.
     - low
     - The leaf move takes a buffer for a branch only if its output drives
       a net. Names are not checked.
     - open for the names

The sign-off run of ``route-regions`` (``runs/route-regions.rst``) then
found what the review had not: the clones' ``SE`` pins share the
``scan_en`` net that placement had buffered near the original gate, and
``repair_design`` skips that net because the ``func`` constraints hold
``scan_en`` at 0, so two clones of the control gate read 445.5 and
424.2 ps of slew (limit 320 ps). The review called the clones' connections
sound, which holds for their logic and not for the wire. The fix, in the
flow after the tree and in the ECO, lifts the case analysis while
``repair_design`` runs (``flow/test_ports_free.tcl``); run
``regions-fix`` covers it.

The same reading found no fault in the clones' connections (every clone
shares its gate's enable and test enable), in their enable timing
(+223.9 ps setup and +212.1 ps hold at the worst clone in ``c70``), in the
leaves' load after the move (26 registers at most), or in the SRAM input
hold at SS. The sign-off command's equivalence check, run on the
clock-tree databases of ``c140`` and ``m3`` with their clones, passed (6 of
6 items, compared with ``scan_en`` = 0). Shift timing, FF on ``c140``, and any routed figure were
not checked.
