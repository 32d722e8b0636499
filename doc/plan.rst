Hornachos-MAP specification
===========================

Hornachos-MAP is one slice of the read channel's soft-output detector. It runs
forward-only log-MAP detection over the 16-state E2PR4 trellis, takes one
channel bit per cycle at 850 MHz, and writes the extrinsic LLR of every bit in
input order. The SoC carries four slices for 3.4 Gb/s. The block is built flat
as one level, ``hornachos_map``, on ASAP7 with OpenROAD-flow-scripts and our own
Tcl hooks.

The algorithm follows "Pipelined parallel architecture for high throughput MAP
detectors" (Ratnayake, Wei and Kavčić), sections 2, 3.3 and 5: a max-log
compare-select-add extend unit, a deep pipelined update array of soft survivors
with max-star adders, and max-star collect trees at the end of the window. The
ports, registers and stream protocols are in the Hornachos-MAP interface
specification. This document holds everything else that verification needs,
and the physical plan.

Data flow
---------

Data flows west to east across the die.

1. The equalizer ingress writes 8-bit samples into one of four sample slots
   (eight SRAMs).
2. The feed reads the active pass's sample word and a priori word, one of each
   every 8 cycles, and presents one sample and one a priori LLR per cycle.
3. The branch-metric unit builds 32 branch metrics per cycle.
4. The extend unit updates 16 state metrics per cycle (max-log).
5. The update array of ``WINDOW_COLUMNS`` (W) columns carries 32 soft survivors
   per column, each updated by a max-star adder every cycle.
6. The collect unit reduces the survivors of the window's oldest bit to an
   LLR, subtracts the a priori LLR, saturates and hands the result to packing.
7. Packing writes eight LLRs per word into the pass's extrinsic buffer, and the
   extrinsic stream sends the buffer to the LDPC decoder.

The design has one module per file, all prefixed ``hmap_``.

==========================  ====================================================
module                      function
==========================  ====================================================
``hornachos_map``           top level, SRAM wrappers, stream ports
``hmap_clock_reset``        ``cfg_clk`` divider, reset synchronizers
``hmap_axil_regs``          AXI4-Lite slave, configuration and status registers
``hmap_context_control``    slot states, waiting queue, pass queue
``hmap_equalizer_ingress``  equalizer port, sample slot writes
``hmap_apriori_stream``     LDPC a priori port, a priori slot writes
``hmap_extrinsic_stream``   LDPC extrinsic port, extrinsic slot reads
``hmap_feed``               pass reads, step sequence, flush steps
``hmap_detector``           branch metrics to LLR, with the pass tag
``hmap_branch_metric``      32 branch metrics
``hmap_extend``             16 compare-select-add units
``hmap_update_array``       W update columns and the branch-metric delay line
``hmap_update_column``      32 survivor updates
``hmap_max_star``           one max-star adder
``hmap_collect``            two 16-input max-star trees, LLR and saturation
``hmap_packing``            eight LLRs to one extrinsic word
``hmap_sram_256x64``        wrapper of ``fakeram_256x64``
``hmap_clock_gate``         wrapper of the integrated clock gate
``hmap_reset_sync``         reset synchronizer, port gate and clocked reset
==========================  ====================================================

Trellis
-------

The channel target is E2PR4, :math:`(1-D)(1+D)^3 = 1 + 2D - 2D^3 - D^4`. A bit
:math:`x_t` is 0 or 1 and is sent as :math:`a_t = 2x_t - 1`. The noiseless
channel output is

.. math::

   y_t = a_t + 2a_{t-1} - 2a_{t-3} - a_{t-4}.

The state after step :math:`t` holds the four newest bits. We number states and
branches with the newest bit as the most significant bit.

==========================  =====================================================
item                        definition
==========================  =====================================================
state :math:`s`             :math:`\{x_{t-1}, x_{t-2}, x_{t-3}, x_{t-4}\}`, 0 to 15, before step :math:`t`
branch :math:`b`            :math:`\{x_t, x_{t-1}, x_{t-2}, x_{t-3}, x_{t-4}\}`, 0 to 31
branch's input bit          :math:`b[4]`
branch's previous state     :math:`b[3:0]`
branch's next state         :math:`b[4:1]`
predecessors of state       :math:`\{s, 0\}` and :math:`\{s, 1\}`, which differ only in :math:`x_{t-4}`
==========================  =====================================================

Branch metrics
--------------

Metrics are costs: a smaller metric means a more likely path. One metric unit
is 1/8 nat, and an LLR unit is the same 1/8 nat.

Each branch :math:`b` has an 8-bit signed target :math:`T_b` and an 8-bit
unsigned noise offset :math:`N_b` in the register table. The defaults are the
nominal E2PR4 levels scaled by 16, :math:`T_b = 16 y(b)` (0, ±32, ±64 or ±96),
and :math:`N_b = 0`.

For a step with sample :math:`y` (8-bit signed) and a priori LLR :math:`L`
(8-bit signed, positive favours a 1), the branch metric is

.. math::

   d &= \min(|y - T_b|, 63) \\
   q &= \lfloor d^2 / 16 \rfloor \qquad (0 \ldots 248) \\
   A(x, L) &= \begin{cases} \max(0, -L) & x = 1 \\ \max(0, L) & x = 0 \end{cases} \qquad (0 \ldots 128) \\
   \gamma_b &= \min(511,\ q + N_b + A(b[4], L)).

Every branch metric, the a priori term included, is therefore 9 bits unsigned.
The square scales as a Gaussian cost with a noise deviation of 8 sample units.
A flush step has :math:`\gamma_b = 0` on every branch.

Metric arithmetic
-----------------

State metrics and survivors are 14-bit two's-complement numbers that wrap. No
normalization is done. Two metrics are compared through the sign of their
14-bit difference, which is exact while the true difference lies within
:math:`\pm(2^{13}-1)`.

We bound the spread as follows. A survivor of bit :math:`k` is collected after
step :math:`k+4+W`, so it spans the :math:`W+5` branch metrics of steps
:math:`k` to :math:`k+4+W`. All survivors of that bit at one time lie between
the lowest state metric :math:`m` at step :math:`k-1`, less the corrections,
and :math:`m` plus :math:`W+5` of the largest branch metric. Each max-star
lowers a result by at most 6, and a survivor passes W of them. The spread is
therefore at most

.. math::

   (W+5) \cdot 511 + 6W = 7725 \quad (W = 10),

which is below :math:`2^{13} = 8192`. The two collect trees add four more
corrections, at most 24, and the LLR difference is at most 7,749. State metrics
spread by at most :math:`5 \cdot 511`. A width of 14 bits holds every W from 6
to 10, and 13 bits would not hold W = 6 (5,657 against 4,096).

The max-star operator on costs is

.. math::

   a \boxplus b = \min(a, b) - f(|a - b|),

with :math:`f(\Delta) = \mathrm{round}(8 \ln(1 + e^{-\Delta/8}))` held in a
constant table:

=================  ===  =====  =====  =====  ======  =======  ==========
:math:`\Delta`     0    1–2    3–4    5–8    9–12    13–21    22 or more
:math:`f(\Delta)`  6    5      4      3      2       1        0
=================  ===  =====  =====  =====  ======  =======  ==========

The difference :math:`a-b` and the subtraction of :math:`f` are 14-bit and wrap.

Extend
------

The extend unit holds 32 candidate registers :math:`c_t(b)` and performs one
compare-select-add per state and step:

.. math::

   \alpha_{t-1}(s) &= \min(c_{t-1}(\{s,0\}),\ c_{t-1}(\{s,1\})) \\
   c_t(b) &= \alpha_{t-1}(b[3:0]) + \gamma_t(b)

A core reset clears every candidate to 0, so every state starts equal. The
candidates change only on a valid step (a sample or a flush step), and hold
while no step enters, so the first pass after a reset starts from equal state
metrics however long the slot takes to fill. The unit is max-log: it has no correction term, as section 3.3 of the reference
allows.

The candidates of step :math:`t` are the survivors of bit :math:`x_{t-4}`,
the bit that has just left the state: :math:`c_t(\{s', x\})` is the best path
into state :math:`s' = \{x_t \ldots x_{t-3}\}` whose bit :math:`x_{t-4}` equals
:math:`x`. Column 0 of the update array loads them as they are, so no column is
spent on bits still held in the state.

Update array
------------

Column :math:`j` (0 to W-1) takes the survivors :math:`\sigma(s, x)` of one
bit after step :math:`u`, for every state :math:`s` and bit value :math:`x`,
and returns them after step :math:`u+1`. The two branches into state :math:`s`
are :math:`b_0 = \{s, 0\}` and :math:`b_1 = \{s, 1\}`:

.. math::

   \sigma'(s, x) = \bigl(\sigma(b_0[3:0], x) + \gamma_{u+1}(b_0)\bigr)
   \boxplus \bigl(\sigma(b_1[3:0], x) + \gamma_{u+1}(b_1)\bigr).

The branch :math:`b_0` is always the first operand. Column 0 takes the
candidates of step :math:`k+4` as the survivors of bit :math:`k`, with
:math:`\sigma(b[4:1], b[0]) = c_{k+4}(b)`, so column :math:`W-1` returns the
survivors of bit :math:`k` after step :math:`k+4+W`.

Collect
-------

For the bit leaving the last column, two trees reduce the 16 survivors of each
bit value. The tree is fixed: level 1 combines states :math:`(2i, 2i+1)`, level
2 combines the level-1 results :math:`(2i, 2i+1)`, and so on for four levels,
the lower index always as the first operand. This gives :math:`S_0` and
:math:`S_1`. The extrinsic LLR of the bit is

.. math::

   E = \mathrm{sat}_{127}\bigl(\mathrm{signed14}(S_0 - S_1) - L\bigr),

where :math:`L` is the bit's a priori LLR and :math:`\mathrm{sat}_{127}` clips
to :math:`-127 \ldots 127`. A positive LLR favours a 1.

Pipeline and latency
--------------------

Cycle 0 of a sample word is the cycle in which its SRAM read is presented. The
bit in position :math:`i` of word :math:`w` (bit :math:`k = 8w + i`) enters the
branch-metric unit in cycle :math:`8w + i + 2`.

==========================================  ======  =====================
step                                        cycles  bit 0 of a pass ready
==========================================  ======  =====================
SRAM read and capture                       2       cycle 2
sample select and branch metrics            2       cycle 4
extend                                      1       cycle 5
bit still in the state (4 trellis steps)    4       cycle 9
update array, W columns of 2 stages         2W      cycle 9 + 2W
collect trees, one max-star level a stage   4       cycle 13 + 2W
LLR, a priori subtraction, saturation       1       cycle 14 + 2W
packing wait for bits 1 to 7, and write     8       write in cycle 22 + 2W
==========================================  ======  =====================

Column :math:`j` needs the branch metrics of a step :math:`j` cycles after
column 0 does, so the branch-metric bus is registered once per column. The
detector module (``hmap_detector``) therefore has a fixed latency of
:math:`12 + 2W` cycles from a step's entry to its LLR, and the pass latency
from the first sample read to the first extrinsic write is exactly
:math:`22 + 2W` cycles. The limit is :math:`40 + 3(W-8)`, so the latency is 34
against 34 at W = 6, 38 against 40 at W = 8 and 42 against 46 at W = 10.

One max-star level takes about 570 ps at the slow corner, so every collect
stage holds one level and every update column holds two stages.

Passes
------

A pass runs 4,096 steps of samples, then W + 4 flush steps. Word :math:`w` of
the pass is read in cycle :math:`8w`, from the sample slot and, after the first
pass, from the a priori slot. The first pass of a codeword has a priori LLRs of
zero. The W + 4 flush steps carry bit 4,095 out of the state (4 steps) and
through the W columns. Their branch metrics are all equal, so after four of
them every state metric is equal and the next pass needs no reset. Flush steps
produce no LLR.

Within a pass, its flush steps included, steps enter the branch-metric unit in
consecutive cycles, and idle cycles come only between passes.

Passes run back to back. When a pass is queued, its first read is presented in
cycle :math:`4100 + W` of the pass before, so that its bit 0 enters the
branch-metric unit in the cycle after the last flush step, and the
start-to-start period of back-to-back passes is exactly :math:`4100 + W`
cycles (4,106 at W = 6). On an idle detector the first read is presented on
the second ``clk`` edge after the a priori's last beat, or the third after the
codeword's last beat when an LLR slot is free. Every step carries its
pass tag (LLR slot, final pass, first and last bit) through the detector, so
the pipeline never drains between passes. The pass ends with the write of its
extrinsic word 511 in cycle :math:`4110 + 2W`.

A pass takes :math:`4100 + W` cycles of the detector and :math:`4111 + 2W`
cycles from its first read to its last write. Both are within the limit of
4,144 for every W from 6 to 10. Four slices then carry
:math:`4 \times 850\,\text{MHz} \times 4096 / 4106 = 3.39` Gb/s at W = 6.

Contexts and slots
------------------

Each of the four sample slots holds one codeword context. A context moves
through these states:

=============  ===========================================================
state          meaning
=============  ===========================================================
``FREE``       the slot holds nothing
``FILLING``    the equalizer port writes the slot (1,024 beats)
``WAITING``    the codeword is complete and waits for an LLR slot
``ITERATING``  the context holds an LLR slot and has passes to run
``DRAINING``   the final pass has ended and its extrinsic stream is sent
=============  ===========================================================

The equalizer takes the lowest-numbered free slot on the edge after a
codeword's first beat. The slot shows ``FILLING`` from then until the codeword
completes, also after a dropped codeword, whose slot the next beat reuses. A
completed codeword joins
the waiting queue, in the order of completion. While an LLR slot is free and
the waiting queue is not empty, the oldest waiting context takes the
lowest-numbered free LLR slot and its first pass is queued. The pass count
(1 to 15) is taken from the control register at that moment.

An LLR slot is in one of five states: free, pass queued or running, extrinsic
stream pending or being sent, waiting for a priori, and draining. When a pass
ends, its extrinsic stream becomes pending. Streams are sent one at a time in
the order in which their passes ended. After a stream that is not the final
one, the slot waits for 512 a priori beats for that slot, and the 512th beat
queues the next pass. The pass queue is in order of queueing and holds at most
one pass per LLR slot.

When the final pass ends, the context's sample slot becomes ``FREE`` at once,
and the context is ``DRAINING`` until the last beat of its final stream is
accepted. Only then is the LLR slot free. A draining context therefore keeps its
LLR slot while a full context waits, so a stalled decoder can never see a
buffer overwritten by a new pass.

In steady state with two or more passes per codeword one slot fills, two
contexts hold the two LLR slots and one waits.

Clocks
------

``clk`` is the core clock at 850 MHz (1,176.5 ps). It enters at the southwest
corner of the die.

``cfg_clk`` is the AXI4-Lite configuration clock at 425 MHz. It is divided from
``clk`` inside ``hmap_clock_reset``, and it follows the SoC divider's phase
instead of toggling on its own. The SoC sends its divider output as
``clk_phase``, a ``clk``-domain input that toggles every cycle. A flop at the
corner registers ``clk_phase``, and the divider flop registers that flop, so
the divider output equals ``clk_phase`` delayed by two ``clk`` cycles, which is
the SoC divider's own value in every cycle. ``cfg_clk`` therefore rises on the
``clk`` edge on which the SoC's AXI master clock rises, after any reset. A
clock buffer follows the divider flop, and the generated clock ``cfg_clk`` is
defined on that buffer's output. Neither flop has a reset, and ``cfg_clk``
runs through both resets and in both modes.

Paths between ``clk`` and ``cfg_clk`` are synchronous and fully timed. A
``clk``-domain event that the configuration domain records is held for two
``clk`` cycles, which span exactly one ``cfg_clk`` edge, so it is recorded
once.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the configuration domain.
Both assert asynchronously and are released through two-flop synchronizers
(``hmap_reset_sync``). Every other flip-flop has a synchronous reset or none,
since no scan flop of the kit has an asynchronous reset.

The synchronizer's second stage falls as soon as the reset pin does, at any
point of the clock cycle, so it drives nothing but the port gates and a third
flop. The third and a fourth flop, neither with a clear, give the clocked
reset. It asserts two edges after the pin and is released two edges after the
synchronizer, and every synchronous reset and clock-gate enable of the domain
takes it. These therefore change on clock edges alone, and the other domain,
which may still be running, never samples a register that a reset is changing
between edges.

Every valid and ready output is the AND of its register and its domain's port
gate. The gate closes as soon as the reset pin falls and opens only when the
clocked reset has been released as well. No port offers or accepts a transfer
from the moment its domain's reset is asserted until four edges of its clock
after the release. The reset pin must therefore stay asserted for at least
three edges of its domain's clock, so that the clocked reset acts.

Every clock gate's enable is ORed with the clocked reset, so every synchronous
reset gets its clock edges. The reset reach check in ``make signoff`` lists the
register and gate pins that each reset pin reaches in the synthesized netlist,
and fails on any beyond the synchronizer.

A core reset alone empties every slot, the waiting queue and the pass queue,
ends any stream without its last beat, clears the pass counters and drops
every stream port's valid and ready. The configuration registers keep their
values and the AXI port keeps working. A configuration reset alone returns the
registers to their defaults and the AXI port to idle. The core keeps running,
and a pass in progress uses the default table from the reset onwards, so its
LLRs are not defined. The interface specification lists what an access in the
first cycle after each reset sees.

Modes
-----

=========  ==========  ============  ==========================================
mode       ``clk``     ``cfg_clk``   conditions
=========  ==========  ============  ==========================================
``func``   1,176.5 ps  2,353 ps      ``scan_mode`` = 0, ``scan_en`` = 0
``shift``  10 ns       20 ns         ``scan_mode`` = 1, ``scan_en`` = 1
=========  ==========  ============  ==========================================

Scan uses the kit's SDFH flops, swapped in after synthesis by our own script,
and eight chains stitched by placement. ``scan_mode`` bypasses both reset
synchronizers. ``cfg_clk`` keeps running in shift at half the shift clock, so
the configuration domain has its own chain, no longer than half of a core
chain. The divider flop, the ``clk_phase`` register and the reset synchronizers
stay out of the swap and the chains.

``scan_en`` reaches 12,848 scan-enable and test-enable pins. Both modes hold it
and ``scan_mode`` by case analysis, so the resizer computes no slew on them and
would leave one port driving every scan flop (117 ns of slew with the case
lifted). The timing repair after placement lifts the case while it repairs
the design, which gives each of them a buffer tree.

Clock gates (``hmap_clock_gate``, whose test enable is ``scan_en``) stop each
update column, the branch-metric unit and the collect unit while no valid step
is in them, and each group of configuration registers between writes. A gate's
enable is the OR of the valid flags of the steps that its registers capture, so
every register that captures a valid step is clocked exactly as without
gating. Flush steps count as valid here. The valid flags and the lines that carry each
step's a priori LLR and tag sit behind one gate, enabled by the entering step's
valid, every valid flag that the lines hold, and the reset. While that gate is
off no step enters and every flag is 0, so holding equals shifting, and each
flag falls again once the last step has passed. Branches that need no gating still get one gate at the same tree level,
enabled by a flop that is set once the reset is released, so that the tree
builder balances like against like and the timer sees a real enable. That flop
sits on the ungated clock, since it cannot be clocked through the gate that it
enables.

Floorplan
---------

The block is a 3:2 rectangle with its SRAMs in two rows along the north and
south core edges and the logic in the band between them. Data flows from the
equalizer port on the west edge to the LDPC ports on the east edge.

Outline
^^^^^^^

The outline is computed at the start of the floorplan step from the
synthesized netlist, so it follows the RTL without a typed number. The scan
swap comes first, so the area counts the scan flops.

* The core height steps by 2.16 um (eight rows). That is the least common
  multiple of the two-row rail pitch (0.54 um) and the M4 track pitch
  (0.048 um), so an SRAM flush with either core edge has its pins on track.
* The core is the die less one such step on every side. A 3:2 die then keeps
  the core width on the 0.054 um site grid.
* The step count is the one whose utilization, standard cells and SRAMs over
  the core, comes nearest 46%. One step moves the utilization by about one
  point at this size, so the outline lands within half a point of 46%.

=====================================  ==================
item                                   W = 6
=====================================  ==================
standard cells, with the scan flops    15,198 um2
SRAMs, 16 x 16.72 x 42 um              11,236 um2
die                                    298.08 x 198.72 um
core                                   293.76 x 194.40 um
utilization at the floorplan           46.3%
=====================================  ==================

SRAM rows
^^^^^^^^^

Each row holds four pairs of SRAMs, two flush with the west core edge and two
flush with the east edge. Within a pair the west SRAM is mirrored (MY) and the
east one is not (R0), so both pin edges face a 10.8 um channel between them.
Pairs stand back to back, so no row is left between two SRAMs.

From west to east the pairs are:

* north: ``u_sample_ram0``/``1`` and ``u_sample_ram2``/``3`` at the west
  edge, ``u_apriori_ram0``/``1`` and ``u_apriori_ram2``/``3`` at the east edge;
* south: ``u_sample_ram4``/``5`` and ``u_sample_ram6``/``7`` at the west
  edge, ``u_extrinsic_ram0``/``1`` and ``u_extrinsic_ram2``/``3`` at the east
  edge.

=============================  ===================
position                       W = 6
=============================  ===================
west pairs, x                  2.16 to 90.70 um
east pairs, x                  207.25 to 295.79 um
south row, y                   2.16 to 44.16 um
north row, y                   154.56 to 196.56 um
band between the rows          110.4 um
gap at the centre of each row  116.6 um
=============================  ===================

The gap at the centre of each row belongs to the band. The south gap takes
the AXI pins and the configuration registers.

Channels
^^^^^^^^

Every SRAM input needs about five hold buffers once the clock tree is built.
A channel serves two SRAMs of 74 inputs each (``ce_in``, ``we_in``,
``addr_in``, ``wd_in``), so it must take about 740 buffers, 54 um2 of the
kit's hold buffer. The channel is 10.8 um wide, and the rows in it keep
1.08 um from each SRAM, which leaves 363 um2 for cells.

A soft placement blockage covers each channel, so global placement leaves the
channels empty and the repair buffers are legalized into them later.

Rows and taps
^^^^^^^^^^^^^

Rows keep 1.08 um from the sides of an SRAM and 0.54 um from its top and
bottom. Each row has a tap every 50 um, staggered by 25 um between
neighbouring rows, so no cell is more than 25 um from a tap in its own row,
against the kit's rule of a tap within 30 um along each well. Every row cut
short by an SRAM ends in a tap cell, which also covers the short rows in the
channels. Sign-off's early tap check passed on the placed databases at
W = 6 and W = 8.

Pins
----

Pins are grouped by interface and held to their edge by constraints on port
name prefixes. Within a group the pins keep their order, bus bits from bit 0
upwards, and the pin placer chooses the group's position within its span
from the placed cells. Side pins lie on M4 and south pins on M5, six tracks
(0.288 um) apart. Every span stays clear of the SRAM rows, so no port wire
has to cross an SRAM.

=======================================  =====  ===============  ===================================
ports                                    edge   span (um)        reason
=======================================  =====  ===============  ===================================
``clk``, ``clk_phase``, ``rst_n``        west   44.16 to 47.16   clock spine at the southwest corner
``scan_en``, ``scan_mode``, ``scan_in``  west   47.16 to 54.16   chains start at the west
``eq_*``                                 west   54.16 to 154.56  equalizer ingress and feed
``ldpc_apr_*``                           east   99.36 to 154.56  upper half of the band
``ldpc_ext_*``, ``scan_out``             east   44.16 to 99.36   lower half of the band
``axi_*``                                south  90.70 to 207.25  gap at the centre of the south row
=======================================  =====  ===============  ===================================

The spans are derived from the placed SRAMs, so they follow the outline. The
figures are those of W = 6. The clock pin stands 46.5 um above the die's
south edge, near the lowest point of the west edge that is not behind an
SRAM.

Power grid
----------

The grid has one supply pair, VDD and VSS. The M8 and M9 mesh alone carries
current across the block, and the lower layers only bring it down to the
cells and the SRAMs. M6 and M7 carry no power and are left to signals and the
clock trunk.

=====  ======================  ==========  ===========  ================================
layer  shape                   width (um)  pitch (um)   connects to
=====  ======================  ==========  ===========  ================================
M1     rail on every row       0.018       0.54         M2
M2     rail on every row       0.018       0.54         M5, through V2 to V4
M5     vertical strap pair     0.216       5.4          M8, through V5 to V7; SRAM M4 rails
M8     horizontal strap pair   1.6         8.0          M9
M9     vertical strap pair     1.6         8.0          block pins
=====  ======================  ==========  ===========  ================================

In each pair the VDD and VSS straps are 2.4 um apart on M8 and M9 and
0.072 um apart on M5. The M9 straps are the block's supply pins.

* The vias from M5 to M8 stand at a cut pitch of 0.078 um and those from M8
  to M9 at 0.114 um, because the default arrays break the deck's cut spacing
  on V6 and V8.
* Each stack from M5 to M8 has seven rows and two columns of cuts. A stack as tall as the 1.6 um M8 strap left M6
  landings 1.54 um tall, which breaks the 0.64 um limit on M6 across its
  direction (rule M6.W.2, 619 markers in the sampled windows of run
  ``full-w6``). Seven rows give 0.52 um landings, which is neither over the
  limit nor an even multiple of the 32 nm minimum width (rule M6.W.3). The
  deck's M5 to M9 rules found 2,695 M6.W.2 markers on the whole die of a
  grid-only floorplan with the old stack and none with seven rows.
* With 0.12 um M5 straps and one column of seven cuts, run ``full-w6b``
  dropped 3.05% on VDD, against 2.75% in ``full-w6`` with twenty cuts: the
  stacks and the thin M5 straps carry a larger part of the drop than their
  average current suggests, since the current crowds into the stacks nearest
  each bump. On the routed database of ``full-w6b`` with its grid built
  again, an eighth row gave 3.03%, 0.216 um straps 2.91% with one column and
  2.74% with two, and 2.66% with three, whose V6 cuts break the rule that a
  cut is as wide as its M7 landing (runs ``pdn-vias``). The strap width
  0.216 um is the next width that the kit allows above 0.12 um. The pair of
  straps takes 0.5 um of each 5.4 um of M5.
* The SRAMs' VDD and VSS rails run horizontally on M4 every 0.768 um. The M5
  straps that cross an SRAM are joined to its rails by V4 arrays, about three
  strap pairs per SRAM. Where a strap crosses the SRAM's side edge only part
  of a rail lies under it, and no via is placed there.
* The flow runs ``global_connect`` after every step that adds cells, since the
  resizer leaves new cells without supply connections.

IR sources
^^^^^^^^^^

The SoC feeds the block from bumps above it on a 40 um grid, VDD and VSS
alternating along each row and column, with the first bump centre 20 um in
from the die's southwest corner. We take each bump as a 16 um pad. A pad
covers two or three M9 straps of each net, and the drop analysis feeds a net
at the points of its own straps under its bumps, not along whole straps.

``make power-sources`` lists those points for the sign-off configuration.
At W = 6 they are 36 points under 18 VDD bumps and 51 under 17 VSS bumps.

The sign-off drop check, fed at these points with each SRAM taken at 3 mW
and the workload's activity, measured 2.75% on VDD and 2.57% on VSS in run
``full-w6``, both worst at ``u_extrinsic_ram3`` in the southeast corner.

Clock tree
----------

``clk`` enters on the west edge at y = 46.5 um, just above the south SRAM row.
A trunk carries it to the centre of the band, and a spine there feeds one
buffer for each region of the band, which drives the clock gates in it.
Gates whose registers spread wide are split into clones by region. The tree
builder only builds the trees below the gates, and a script balances those
trees against each other at their gates.

Structure
^^^^^^^^^

* The trunk runs east along the south edge of the band and then north to the
  band's centre at (149.0, 99.4) um, about 150 um at W = 6. Two
  ``BUFx16f_ASAP7_75t_SL`` drive it, and a ``BUFx24_ASAP7_75t_SL`` at the
  centre drives the spine. Trunk, spine and the regions' nets run on M6 and
  M7 with a rule of 0.16 um width (five times the minimum, the first wide
  entry of the layers' width table, since the deck bars even multiples of the
  minimum width) and double spacing. On the 0.064 um track pitch of M6 and
  M7 such a wire takes five tracks where a default wire takes one.
* A ``clk`` gate whose registers spread over more than 100 um in x or y is
  split on a grid of equal cells of at most 100 um over its registers. Each
  cell with at least 40 of its registers gets a clone of the gate, which
  shares its clock, enable and test enable and stands at the centre of those
  registers. The registers of a sparser cell join the nearest clone, unless
  that lies over 100 um away, when they keep a clone of their own. The 16
  SRAMs, all clocked by the control gate, are split on the same grid into
  four clones of their own, so their trees are branches beside the
  registers' trees. At W = 6 the 14 ``clk`` gates become 40 gates and
  clones, four of them for the SRAMs.
* The spine feeds one ``BUFx16f_ASAP7_75t_SL`` for each 100 um square of
  gates, at the centre of its gates, and each drives the gates in its
  square. On one spine net the far gates of 42 saw up to 365 ps of slew.
  The six free ``clk`` registers (the reset synchronizer, the ``clk_phase``
  register and the run flag) take the spine through a ``BUFx4_ASAP7_75t_SL``
  at their centre.
* Every gate is an ``ICGx4_ASAP7_75t_SL``, whose output drives the first
  buffer of its tree.
* The tree builder is given the nets below the gates, the free registers'
  net and the ``cfg_clk`` nets (``-clk_nets``), and leaves every other net
  alone. A register that it hangs on a branch net, or over 40 um from its
  leaf driver, moves to the nearest leaf of its gate or clones within
  40 um. The builder does not balance listed nets against each other, so
  the post-tree script measures each tree's mean arrival at its register
  and SRAM clock pins and puts a chain of ``BUFx2_ASAP7_75t_SL`` ahead of
  every gate whose tree is more than 5 ps early, towards the latest tree's
  mean before any chain.
* Every clock buffer and every clock gate is SLVT.
* The divider takes the clock at the end of the trunk, ahead of the spine,
  so that the ``cfg_clk`` tree, which starts one clock-to-output later, ends
  near the ``clk`` leaves. The reset synchronizers and the ``clk_phase``
  register are ordinary leaves.
* A register or SRAM whose clock pin is still over 40 ps at SS in the
  post-tree estimate gets an SLVT ``BUFx12`` at the centre of the slow pins
  of its net within 20 um. This is a repair for a few pins, and the step
  reports their count. The ECO stage buffers what is still over 55 ps at SS
  on the extracted database.

Budget
^^^^^^

The budget is set at the clock-tree step, at the slow corner with the late
derate, and leaves 20 ps of insertion and 10 ps of skew for routing.

=========================  =========  ==========================================
part                       budget     basis
=========================  =========  ==========================================
pin and trunk              85 ps      two SLVT stages over 150 um
spine                      40 ps      one ``BUFx24`` stage to six buffers
region buffer              70 ps      one ``BUFx16f`` stage, up to 100 um of
                                      spine wire before it
clock gate                 20 ps      ``ICGx4_ASAP7_75t_SL`` into one buffer
tree below the gate        100 ps     three ``BUFx16f`` levels for up to
                                      1,000 registers
leaf spread                15 ps      half the spread of one tree
insertion delay, latest    330 ps     limit 350 ps
skew                       70 ps      limit 80 ps
=========================  =========  ==========================================

The figures come from trial ``m3`` on run ``full-w6d``'s placement
(``runs/cts-regions.rst``). There the trunk took 83.9 ps to its end, the
spine 40.9 ps, the region stage 66.3 to 90.8 ps, a gate 20.8 ps and three
levels below it 94.6 ps. The latest tree's parts add up to 331.0 ps, so the
insertion budget holds only where the region stage stays near 70 ps. In
``m3`` the latest sink arrived at 378.9 ps and the skew was 50.3 ps, so the
skew budget is met and the insertion budget is not.

Floor
^^^^^

Distance and wire RC alone set a floor under the insertion delay:

.. math::

   t_{floor} = d_{far} \cdot v + t_{leaf}

where :math:`d_{far}` is the Manhattan distance from the ``clk`` port to
the farthest sink, :math:`v` the arrival per um of distance at the stage of
the latest sink's path that lies farthest from the port (the trunk's
buffered wire, at SS with the late derate), and :math:`t_{leaf}` that
path's last stage. ``make clock-floor`` (``scripts/report_clock_floor.tcl``)
measures them on the routed database with its SPEF. In run ``full-w6e``
the port stands on the west edge at y = 46.5 um, the farthest sink (an SRAM
clock pin) lies 428.8 um away, :math:`v` is 0.487 ps/um at the spine buffer
201.2 um from the port, and :math:`t_{leaf}` is 28.8 ps, so the floor is
237.4 ps, below the 350 ps limit. The latest sink arrived at 383.8 ps: the
146.4 ps above the floor are the tree's depth and its detours (the spine
buffer at the band's centre drives regions that lie back towards the port,
balance delays bring early trees up to the target, and a few leaves run
long), which a structure can change, not the trunk's length or its wire.

Size and the choice of W
------------------------

The window width W is set from the placed instance count after the clock
tree, which should come nearest 50,000 within the accepted range of 6 to 10.
Placement adds cells that synthesis never makes, so we count at three points:
the synthesized netlist, the placed database, and an estimate of what the
clock-tree step adds.

Counts
^^^^^^

Both trial runs used the same RTL and flow settings, at the slow corner with
scan flops and clock gates in. Placed cells are counted as sign-off counts
them, without taps, fill and decap.

==========================================  ===========  ===========
item                                        W = 6        W = 8
==========================================  ===========  ===========
synthesized cells                           111,615      135,855
standard cell area, synthesized             14,263 um2   17,524 um2
die                                         294.84 x     311.04 x
                                            196.56 um    207.36 um
scan flops                                  12,830       16,150
placed cells, after repair                  109,062      133,347
SRAM-input hold buffers, estimated          5,920        5,920
scan hold buffers, estimated                3,560        4,490
clock tree buffers, estimated               690          850
placed cells after the clock tree, est.     119,200      144,600
==========================================  ===========  ===========

The estimates are made as follows:

* SRAM inputs: 16 SRAMs with 74 inputs each and about five hold buffers an
  input, because the SRAM model wants 50 ps of hold at every corner.
* Scan paths: one hold buffer for every 3.6 scan flops, since neighbouring
  flops of a chain are joined with almost no wire.
* Clock tree: one leaf buffer for every 20 sinks, and a few for the upper
  levels and the trunk.

The two trial runs sized the outline before the scan swap. Sized after it,
with the pins spread, W = 6 placed 108,998 cells, within 0.1% of the trial.

Placement removed the buffers that synthesis had put in (about 6,000 at
W = 8) and added about 1,800 of its own, so the placed count is slightly
below the synthesized one.

Choice
^^^^^^

Each window column costs about 12,100 cells ((135,855 - 111,615) / 2), and
the rest of the design about 39,000. No W from 6 to 10 comes near 50,000
placed instances. W = 6 comes nearest, at about 119,000 after the clock
tree, which is 2.4 times the target. Even with no update array the block
would hold about 45,000 cells after the clock tree.

W is therefore 6, the smallest width that the latency budget allows, and the
latency limit at W = 6 is met exactly (34 cycles against 34). The size
requirement cannot be met by the choice of W alone, so the planned size of
the block is corrected to about 112,000 synthesized cells and about 119,000
placed instances after the clock tree. Coming nearer 50,000 would need a
cheaper update column or a smaller rest of the design, which is a change to
the architecture and would go through its review.

Timing constraints
------------------

The block has one clock input, ``clk``, and one clock made inside it,
``cfg_clk``. Both are timed in each of two modes, and every constraint file is
read from the project's root in ps and fF, the units of the ASAP7 cell
libraries. ``constraints/func.sdc`` holds the functional mode and
``constraints/shift.sdc`` the scan shift mode.

Clocks
^^^^^^

=============  ==========================================  ==========  ==========
clock          source                                      ``func``    ``shift``
=============  ==========================================  ==========  ==========
``clk``        port ``clk``                                1,176.5 ps  10,000 ps
``cfg_clk``    ``u_clock_reset.u_cfg_clk_buffer/Y``,       2,353 ps    20,000 ps
               divided by 2 from ``clk``
=============  ==========================================  ==========  ==========

Each clock has an uncertainty of 35 ps for setup and 8 ps for hold. Paths
between ``clk`` and ``cfg_clk`` are timed as one family, because the divider
follows ``clk_phase`` and ``cfg_clk`` rises on the ``clk`` edges on which the
SoC's AXI master clock rises. The generated clock sits on the buffer after the
divider flop, since the tree builder stops on one defined at a flop's own
output. The name is that of flat synthesis, which writes the hierarchy with
dots.

Cell and net delays are derated by 5% early and late. The SRAM has a typical
view only, so its cell delays are derated by 10%.

Ports
^^^^^

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
Delays count from the mean clock arrival at our own registers (``source
/opt/signoff/sdc.tcl`` and ``at_mean_arrival``), so before the clock tree they
are plain delays against the clock, and after it they carry a reference pin.
Minimum delays are 0 throughout.

==================  ============  ============  ===============  ===============
interface           edge          clock         ``func`` delay   ``shift`` delay
==================  ============  ============  ===============  ===============
``clk_phase``       southwest     ``clk``       420 ps           4,000 ps
equalizer           west          ``clk``       420 ps           4,000 ps
LDPC a priori       east          ``clk``       600 ps           4,000 ps
LDPC extrinsic      east          ``clk``       600 ps           4,000 ps
AXI4-Lite           south         ``cfg_clk``   1,100 ps         8,000 ps
scan                west, east    ``clk``       470.6 ps         4,000 ps
==================  ============  ============  ===============  ===============

The scan ports and every port in shift get 40% of their clock's period. The
two resets have no port delay and are bounded instead (see below).

Modes
^^^^^

=========  ==============  ============
mode       ``scan_mode``   ``scan_en``
=========  ==============  ============
``func``   0               0
``shift``  1               1
=========  ==============  ============

The flow reads ``func.sdc`` alone. The kit's scan flops keep their setup and
hold checks on ``SI`` under any value of ``SE``, so the flow also repairs
hold on the shift paths from one scan flop to the next with the functional
case analysis. We saw this in OpenSTA on two stitched ``SDFHx1`` flops, whose
``SI`` checks reported the same slacks with ``scan_en`` free, at 0 and at 1.
The shift file therefore serves sign-off only.

After the clock tree the flow sets ``::clock_tree_built`` to 1 and sources
``func.sdc`` again. Both files then mark every clock propagated, and the port
delays take their reference pins.

Note that OpenSTA times no ICG output whose ``SE`` is held at 1, so the
registers behind clock gates are untimed in our own ``shift`` sessions.
Sign-off times them.

Exceptions
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - both
     - the mode's test setting (table above)
   * - ``create_generated_clock cfg_clk``
     - both
     - the divider's output, defined after it
   * - ``set_max_delay -ignore_clock_latency -from rst_n``
     - both
     - asynchronous reset, bounded to one ``clk`` period
   * - ``set_max_delay -ignore_clock_latency -from axi_aresetn``
     - both
     - asynchronous reset, bounded to one ``cfg_clk`` period
   * - ``set_false_path -hold -from rst_n``, ``-from axi_aresetn``
     - both
     - the release is retimed by a two-flop synchronizer in ``func``, and held
       steady by the tester in ``shift``

In ``func`` each reset reaches only the set and clear pins of its
synchronizer. OpenSTA does not follow the set arc on to the synchronizer's
output, so the drop of the gated valid and ready outputs is timed as the
synchronizer's clocked output, which takes the same wires. In ``shift``
``scan_mode`` routes each reset past its synchronizer to every synchronous
reset and to the handshake gates, and the bound covers all of them. No
multicycle path, clock group or disabled arc is used.

Sign-off configuration
^^^^^^^^^^^^^^^^^^^^^^

The resets are listed as ``reset`` crossings in ``func`` and as ``other`` in
``shift``, where the bypass is not a synchronizer. Scan is listed as inserted
at layout with ``scan_en`` held at 0, since the RTL has the scan ports but
neither the scan flops nor the chains.

Stage setup margins
-------------------

Each stage of the flow must reach its setup margin as worst slack at the slow
corner, with the stage's own parasitic estimate and the full constraints,
derates and uncertainty included. The sign-off slack on extracted parasitics
must then lie no more than the global-route margin below the global-route
slack.

=================  =======  ==============================================
stage              margin   what it covers until sign-off
=================  =======  ==============================================
placement          115 ps   clock skew at the critical registers, and all below
clock tree         75 ps    global routes against placement estimates, and all below
global route       50 ps    detailed routing and extraction
=================  =======  ==============================================

We derive the margins from the bottom up.

- Global route, 50 ps. The layer RC table is correlated with OpenRCX to 50 ps
  of slack on the 1,000 worst endpoints, and no closer agreement is
  guaranteed, so sign-off may lie up to that far below the global-route
  estimate.
- Clock tree, 50 + 25 ps. We expect the critical paths (the extend recursion
  and the max-star columns) to carry about 250 ps of wire delay, and global
  routes to run about 10% longer than the placement estimate around the SRAM
  rows and through the butterfly wiring.
- Placement, 75 + 40 ps. Placement sees ideal clocks. The tree's skew budget
  is 80 ps over the whole block, and the critical registers sit close
  together on neighbouring leaves, so we allow half of it.

Each stage's repair works to its margin with 5 ps of headroom (120, 80 and
55 ps), and every repair and the margin check time the same file,
``constraints/func.sdc``, with the same layer table. In run ``full-w6`` the
placement repair read the floorplan's copy of the SDC and stopped at
+115.07 ps, which the check, on the file itself, read as +114.9 ps.

Slew and capacitance are repaired to 80% of their limits in every stage
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20). The estimates before routing read
M2 and M3 net capacitance 20 to 24% below extraction in run ``full-w6b``, and
76 pins then exceeded the 320 ps slew limit at SS after routing; the 20%
covers that error. The placement's repair also splits every net above 32
loads (``flow/place_fanout.tcl``): six buffers of that run drove 58 to 112
loads over long M2 and M3 wires, and their nets set 142 of the 148 endpoints
whose routed slack differed from the global-route estimate by more than 50 ps.
The limit is the flow's and stays out of the SDC.

These are planned figures. The runs table records what each stage reached.

Layer RC correlation
--------------------

The layer RC table ``flow/layer_rc.tcl`` gives each routing layer from M2 to
M7 a capacitance and a resistance per micron, and the placement estimate one
pair for signal nets and one for clock nets. Every stage that estimates wires
loads it through ``flow/parasitics.tcl``, after the platform's table, which
still supplies M1 and V8. The global-route estimate multiplies the table by
each net's global-route length on each layer, so its error has two sources:
the table, and the global route's lengths. We judge the table on its own
against the routed wire, and the whole estimate on endpoint slack.

=================  =====================================================
item               passes when
=================  =====================================================
capacitance/M2-M7  :math:`|E_L| \le 5\%`, on at least 500 um of wire and
                   30 effective nets
slack/endpoints    each of the 1,000 worst endpoints is within 50 ps
annotation         the SPEF annotates every driven net
global_routes      the database holds its global routes
=================  =====================================================

Net capacitance per layer
^^^^^^^^^^^^^^^^^^^^^^^^^

For every routed signal net :math:`n` we take its routed length
:math:`\ell(n,K)` on each routing layer :math:`K` from the database wire, its
total routed length :math:`\ell(n)`, and its wire capacitance :math:`C(n)`
from the OpenRCX SPEF. The table's estimate of the net is

.. math::

   \hat C(n) = \sum_K c_K \, \ell(n,K),

with every layer at the value that the estimator holds once both tables are
loaded. M1 keeps the platform's 1e-10 fF/um there, as it does in the flow.
Each net is given to each layer by its share of routed wire there,
:math:`s(n,L) = \ell(n,L) / \ell(n)`, and the error on layer :math:`L` is

.. math::

   E_L = \frac{\sum_n s(n,L) \, (\hat C(n) - C(n))}{\sum_n s(n,L) \, C(n)}.

:math:`\sum_n s(n,L)\,C(n) / \sum_n s(n,L)` is the mean extracted capacitance
of the nets on :math:`L`, where a net that lies wholly on :math:`L` counts once
and a net that crosses several layers is split between them by length. The
same mean with :math:`\hat C` is the table's, so :math:`E_L` is the relative
error of the layer's mean net capacitance, the figure that requirement 2
limits to 5% on M2 to M7.

The lengths are the routed ones, so the global route's lengths do not enter
this item. On short nets they run far longer than the routed wire, which is
why the mean of per-net errors of the global-route estimate read near +100% on
M2 and M3 in run ``full-w6``.

Every net with wire on a layer counts for it. M7 is therefore judged through
every net that uses it, and not only through the few that lie mostly on it.

The item can fail. The table is fitted on one database and judged on another,
and nothing forces :math:`E_L` to zero there. A table whose capacitances are
all scaled by :math:`k` moves every :math:`E_L` to
:math:`k\,(1 + E_L) - 1`, so 1.2 times a correct table reads +20%.

Evidence
^^^^^^^^

A layer must carry enough wire to be judged:

- at least 500 um of routed signal wire on the layer, and
- at least 30 effective nets,
  :math:`N_L = (\sum_n w_n)^2 / \sum_n w_n^2` with
  :math:`w_n = s(n,L)\,C(n)`.

If the nets' relative errors scatter independently by :math:`\sigma`, then
:math:`E_L` scatters by :math:`\sigma / \sqrt{N_L}`. :math:`N_L` equals the
number of nets when all weigh the same, and falls towards one when a single
net dominates, so short jogs of nets that run elsewhere add little. A layer
below either limit fails, in the check and in the fit.

Beside each layer's figure, and not judged, the check prints the part of the
table's mean that comes from the layer's own wire, the mean and median of the
per-net relative errors of the nets that lie at least 70% on the layer, and
:math:`E_L` of the global-route estimate with the same weights. A small own
part means that the item tests the other layers' values on those nets more
than the layer's own.

Fit
^^^

``scripts/fit_layer_rc.tcl`` extracts the routed database with OpenRCX and the
platform's ``rcx_patterns.rules``, reads the SPEF back as the check reads it,
and solves the six conditions :math:`E_L = 0`. They are linear in
:math:`c_{M2} \ldots c_{M7}`:

.. math::

   \sum_K \Big( \sum_n s(n,L)\,\ell(n,K) \Big)\, c_K
   = \sum_n s(n,L) \big( C(n) - c_{M1}\,\ell(n,M1) \big),
   \qquad L = M2 \ldots M7.

The matrix is symmetric. These are the normal equations of the least-squares
fit that minimizes :math:`\sum_n (\hat C(n) - C(n))^2 / \ell(n)`, which takes
the error of a net to grow with its length like a sum of independent segments.
The check therefore reads zero on the fit's own database, within the rounding
of the table's six digits, and is a real test on any other.

- The resistance solves the same equations against each net's extracted
  resistance less its vias, counted from the wire, at the platform's cut
  resistances. M1 keeps the platform's value, and the cut resistances are
  written unchanged.
- The placement values are the extracted totals over the total Steiner length,
  for signal and for clock nets. This is the same weighted fit with a single
  layer. Vias stay out of its resistance, because a via's share does not grow
  with length.
- Clock nets stay out of the layer fit, because their non-default rule doubles
  the spacing.

A layer below the evidence limits stops the fit, and no table is written.

Endpoint slack
^^^^^^^^^^^^^^

The 1,000 endpoints with the worst extracted setup slack are timed again with
``estimate_parasitics -global_routing`` and the table, and each must lie within
50 ps of its extracted slack. This item judges the whole estimate, table and
lengths together.

Every endpoint over the limit, and at least the ten largest differences, is
traced. The check times the extracted worst path again, pin for pin and edge
for edge, with the estimate, and splits the change of its slack:

===================  ====================================================
part                 change
===================  ====================================================
clock                capture clock arrival less launch clock arrival
data                 delay from the launching clock pin to the endpoint
setup and pessimism  the rest (setup time, reconvergence pessimism)
===================  ====================================================

A stage runs from one load pin of the path to the next, so it holds the
driver's delay, which the net's load sets, and the net's wire delay from the
driver to that load. The stage whose delay changed most names the net, and its
change is split into the cell part and the wire part. The net's capacitance is
given three ways: extracted, from the table on its routed wire, and from the
global-route estimate. The ten largest differences are printed in full, with
the same three figures summed over the path's nets, and every other endpoint
over the limit on one line. A closing list counts the endpoints that each net
names.

The trace stops after 300 endpoints and prints how many it left. The figures
point at the cause:

- When the table on the routed wire is off from the extraction, the table is
  the cause, or the net's surroundings differ from those of the layer's mean
  net.
- When the table agrees and the estimate does not, the global route's lengths
  are the cause.
- When the capacitances agree and the wire part dominates, the estimate's tree
  topology or layer assignment is the cause, because it changes the resistance
  that the far loads of a large net see.
- When the clock part dominates, the clock tree's wires are the cause.

Technology set-up
-----------------

``flow/tech/make_tech.tcl`` reads the installed ASAP7 platform at build time
and writes ``build/tech/tech.mk``, which ``flow/config.mk`` includes, and
``build/tech/cells.tsv``, which lists every cell of the kit with its threshold,
whether the flow may use it and why not. It copies no kit file. It stops with
an error if a library is missing, if the corners list different cells, or if a
bar matches no cell, and it only narrows what the platform allows. It was seen
to stop on a copy of the platform's settings with ``MAX_ROUTING_LAYER`` at M6
(wider than the platform's), with a library removed, and with a bar that
matched no cell. Run it from
the project's root with ``tclsh flow/tech/make_tech.tcl build/tech``, which the
Makefile does on its own.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bar
     - reason
   * - ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``
     - the platform's own bars, kept as they are
   * - ``DFFHQx4``
     - no scan twin, since no scan flop has a true output
   * - ``DFFASRHQNx1``
     - asynchronous set and reset, which no scan flop has
   * - ``DFFL*``
     - negative-edge flops
   * - ``DHLx*``, ``DLLx2``, ``DLLx3``
     - latches (``DLLx1`` in LVT stays for scan lockups)
   * - ``*_SRAM``
     - SRAM threshold
   * - ``DFF*``, ``DLL*`` in RVT and SLVT
     - flops and lockup latches are LVT

Our own scripts and RTL place the scan flops, the clock gates and the reset
synchronizers' flops on purpose. The flow's tools never choose them, and never
resize them either.

``ASAP7_USE_VT`` is ``LVT RVT SLVT``. LVT comes first, so it gives the flops,
tie cells and hold buffers, and ``CTS_BUF_LIST`` holds LVT buffers only. SLVT
serves the critical paths and the clock trunk (``TECH_TRUNK_BUFFERS``), and
must stay within the specification's share of cells. RVT is there for leakage
recovery on paths with slack.

Signals route on M2 to M7 and clocks from M4 up. M8 and M9 carry power only.
``TECH_DONT_USE_CELLS`` must be given on make's command line as
``DONT_USE_CELLS``, because the platform's ``config.mk`` sets that variable
outright.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's
settings to the plan. It runs in OpenROAD with the flow's environment, reads
``$RESULTS_DIR/$HMAP_CHECK_DB`` (``3_3_place_gp.odb`` unless told otherwise),
prints one PASS or FAIL line per check and exits with 1 on any failure.

=====================  ===========================================================
check                  passes when
=====================  ===========================================================
settings               utilization 46, aspect 1.5, 8 chains, signals M2 to M7,
                       every bar of ``tech.mk`` in ``DONT_USE_CELLS``, the same Vt list
outline                the die is 3:2 to within 0.1%
utilization            cells, taps and SRAMs over the core lie within 1 point of 46%
SRAMs                  16, R0 or MY only, 8 flush with each of the north and south core edges
keep-outs              every pin edge faces its pair's pin edge across 10 um or more,
                       a soft blockage covers each channel, no row lies in an SRAM's halo
rows                   all on the placement site, inside the core, and covering the core
                       outside the SRAM keep-outs to within four rows' area
pins                   each port on its planned edge (table below), on M2 to M7
supply layers          VDD and VSS straps on M8 and M9, and no signal net has straps
cells                  no cell that the technology set-up bars, apart from our own
                       scan flops, clock gates and synchronizer flops
scan                   8 chains from ``scan_in[i]`` to ``scan_out[i]``, each on one
                       clock, the ``cfg_clk`` chains at most half as long as the
                       shortest ``clk`` chain, every scan flop on a chain, and the
                       divider, phase register and synchronizers off the chains
=====================  ===========================================================

The outline steps by eight rows, which moves utilization by about 1.2 points
at this size, so a core sized from the right area lands within 0.6 points of
the target. Taps and tie cells take the rest of the 1-point tolerance. An
unstitched chain fails the scan check.

The check was seen to fail on bad inputs: a database with one SRAM turned to
MX (orientation, rows, channels, halo and row cover failed), with
``eq_valid`` moved to the east edge (pin sides), with the chains not yet
stitched (chains, configuration chain, coverage), with the platform's own
``DONT_USE_CELLS`` only, with ``MAX_ROUTING_LAYER`` unset or at M8, with an
``INVxp67`` swapped in, and with the database missing. It also failed the
utilization item on the placed design while the outline was still sized
before the scan swap (run ``ci-scan``).

With ``HMAP_CHECK_ITEMS=cells`` the check runs the settings and the cells item
alone, on a database after the placement repair, the clock tree or the ECO,
which the other items do not describe; ``make signoff`` runs it on
``3_place.odb`` and ``6_final.odb``. It failed the cells item on the
repaired placement of commit ``dd63b69``, whose placement repair step did
not bar the cells: 54 ``HB4xp67`` hold buffers (run ``w6e-before``). It
also fails on any other value of ``HMAP_CHECK_ITEMS``.

=====================================  =========================================
ports                                  planned edge
=====================================  =========================================
``clk``, ``clk_phase``, ``rst_n``      west or south, within a third of the die
                                       from the southwest corner
``eq_*``, ``scan_en``, ``scan_mode``,  west
``scan_in*``
``ldpc_apr_*``                         east, upper half
``ldpc_ext_*``                         east, lower half
``scan_out*``                          east
``axi_*``                              south, between the south SRAM groups
=====================================  =========================================

Verification
------------

The bit-exact reference model implements this specification and generates the
bench's inputs and expected outputs. The self-checking testbench is written from
this specification and the interface specification, and compares every
extrinsic LLR with the model.

RTL freeze
----------

The RTL is frozen at commit ``4a0bd49``, the last change under ``rtl/``, which
clocks the synchronous resets. At that commit the bench passes its eleven runs,
covers 431 of 431 lines and 213 of 213 branches, and catches 27 of 30 mutants
over all modules and 19 of 20 in control logic. A later change to the RTL needs
a reason from a report, a review or a failing test, written in its commit
message and in the run record of the first run that includes it.
