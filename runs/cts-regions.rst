cts-regions
===========

Trials of a regional clock structure at the clock-tree step, each on a copy
of the same placed database (``3_place.odb``), built from the files of
commit ``46700b8`` and so equal to run ``full-w6d``'s placement. Each trial
ran ``make orfs VARIANT=<trial> ORFS_TARGETS="do-4_1_cts do-4_cts"`` on 4
threads (about 23 minutes) from a copy of the working tree, with the
settings named below given in the environment, and then
``make check-clock-tree VARIANT=<trial>``. Insertion and skew are that
check's, at SS with the late derate and the placement estimate (clock wires
on M5). Trial ``gbase`` is the previous structure, from commit ``1dd547e``,
and gives exactly ``full-w6d``'s clock-tree figures.

Why
---

In ``full-w6d`` the ``clk`` tree missed both limits, at 394.0 ps of
insertion and 124.8 ps of skew at the tree. The latest sinks were registers
at the end of long leaf wires behind their clock-pin buffers, and the
control gate's tree, which spans the die and carried the SRAM feeds. The
earliest were registers hung straight on a branch net of the line gate's
tree (``u_detector.tag_line``, 269.2 ps).

Structures
----------

* ``c``: every ``clk`` gate whose registers spread over more than the
  region size is split into clones, one for each region with at least 40
  registers, at the centre of its registers. All 16 SRAMs take one clone of
  the control gate. Registers on a branch net, or over 40 um from their
  leaf driver, move to the nearest leaf of the same tree within 40 um. The
  spine drives every gate.
* ``r``: as ``c``, and the spine drives a ``BUFx16f`` for each 100 um
  square of gates (75 um in ``r70s75``), which drives the gates in it. The
  SRAMs are split by region into clones too.
* ``f``: as ``r``, and the leaf move looks at the leaves of every clone of a
  gate, a sparse region's registers join the nearest full region by
  distance, the clock-pin buffers stand at the pins' centre (they stood at
  the SRAMs' origin before), and the builder's dummy loads no longer mark a
  leaf as a branch. ``f140n`` has no regions' buffers.
* ``g``: ``f`` with ``ICGx4`` gates and a balance target taken anew each
  round.
* ``k``: ``f`` with ``ICGx4`` gates, SRAM regions of 35 um and a clone for
  any sparse region over 70 um from every full one. ``k70b`` and ``k100b``
  use ``BUFx24`` for the regions' buffers, ``k70r150`` 150 um squares.
* ``m``: ``f100`` again (``m0``), with ``ICGx4`` gates (``m1``), with a clone
  for any sparse region over 100 um from every full one (``m2``), and with
  both (``m3``).
* ``n``: ``f100`` without the spine buffer, the regions' buffers on the
  trunk's end, with ``BUFx24`` trunk buffers in ``n1`` and ``n3``.

The number in a name is the region size in um.

Results
-------

========  =====  ========  =====  =====  =====  ======  =============  ======  ======  =====
trial     gates  clk max   min    mean   skew   chains  tree means     pin     hold    hold
                 (ps)      (ps)   (ps)   (ps)           before (ps)    bufs.   bufs.   (ps)
========  =====  ========  =====  =====  =====  ======  =============  ======  ======  =====
gbase     14     394.0     269.2  331.2  124.8  27      276.7-328.1    10      1,285   8.0
c140      18     430.7     316.9  365.5  113.8  64      267.6-367.5    17      2,100   6.5
c70       42     485.4     378.3  425.3  107.1  243     278.4-424.7    15      459     -42.0
r70       45     414.7     314.5  350.7  100.3  91      254.2-350.2    7       677     7.3
r100      39     427.2     305.8  353.1  121.4  86      253.3-352.1    12      1,070   8.2
r70s75    45     442.7     324.5  367.0  118.3  100     283.7-368.7    7       927     3.3
f70       45     418.4     329.3  360.8  89.1   101     273.8-357.4    13      1,125   9.8
f140n     21     450.1     353.0  384.1  97.1   60      308.5-381.8    9       2,597   9.1
f140      21     417.7     337.7  363.9  80.1   49      263.6-359.7    9       1,293   9.8
f100      39     395.7     334.3  353.6  61.4   94      253.3-352.2    8       822     9.2
g70x4     45     454.6     370.8  404.0  83.8   250     272.6-349.5    13      1,815   7.9
g100x4    39     444.5     368.3  403.4  76.2   237     253.4-347.9    8       2,074   6.6
k70       55     403.1     333.0  367.5  70.2   213     205.3-366.8    1       1,036   8.2
k70b      55     402.7     337.7  370.8  64.9   205     210.3-370.8    1       2,551   8.1
k100b     44     398.5     336.1  363.5  62.4   138     206.0-364.8    3       1,662   9.5
k70r150   55     409.5     347.7  366.9  61.8   208     242.0-367.4    1       2,072   -3.5
m0        39     395.7     334.3  353.6  61.4   94      253.3-352.2    8       822     9.2
m1        39     398.4     328.0  348.9  70.4   101     253.4-347.9    8       1,772   9.7
m2        40     396.4     325.0  352.8  71.4   101     193.9-352.2    7       822     9.7
m3        40     378.9     328.6  348.5  50.3   108     198.2-347.9    7       1,696   9.7
n1        39     n/a       n/a    n/a    n/a    91      305.4-393.2    8       n/a     n/a
fr40      40     377.9     296.9  353.9  81.0   110     171.6-352.3    6       1,613   9.6
========  =====  ========  =====  =====  =====  ======  =============  ======  ======  =====

Gates are the ``clk`` gates and clones below the spine. Chains are the
balancing buffers, and the tree means before balancing are the earliest and
latest tree's. Pin buffers are the clock-pin buffers of the step, and hold
is the step's worst hold slack after its repair, with the flow's margins.
``cfg_clk`` stayed within its limits in every trial (376.4 to 386.6 ps,
50.1 to 53.4 ps of skew). ``n1`` to ``n3`` were stopped after their
balance, since every tree mean was already 35 to 50 ps later than in
``f100``. ``m0`` repeated ``f100`` and gave the same figures.

``fr40`` ran later, on commit ``0d339b2`` (4 threads, 21 minutes), with
``HMAP_FREE_REGION = 40``: the six free registers, whose tree carried the
latest sink of ``m3``, split into two groups with a buffer each. The
latest sink moved to an SRAM clock (``u_extrinsic_ram0``, 377.9 ps), 1.0 ps
earlier than ``m3``'s, and the group of one register, whose tree mean
started at 171.6 ps, was still 65 ps early after the eight rounds of
balance, so skew failed (81.0 ps). The free tree is therefore not what
holds the insertion near 378 ps: the SRAM branches and the latest regions
end there as well. The option stays off.

What the trials showed
----------------------

* One spine net for 42 gates (``c70``) reached its far gates at up to
  249 ps with up to 365 ps of slew, and every tree ended after 400 ps. The
  regions' buffers took the latest tree mean before balancing to 350 ps.
* Inside the regional trees the arrivals spread over about 40 ps. In
  ``f100``, 12,231 of the 12,233 ``clk`` sinks arrive between 334.3 and
  378.7 ps, and the two latest are single registers behind a clock-pin
  buffer (``u_feed.current_llr_slot`` 393.9 ps, ``u_context_control.running``
  395.7 ps).
* ``ICGx4`` gates took 4.3 ps off the latest tree mean. A sparse region far
  from every other keeping its own clone moved ``u_feed.current_llr_slot``
  onto a tree of its own. Both together (``m3``) gave the lowest insertion
  and skew, and skew passes at the tree with 29.7 ps to spare.
* A target taken anew each round chased its own chains (``g``), and small
  regions made more early trees than the chains could bring up in eight
  rounds (``k``).
* The regions' buffers cost 66 to 91 ps from the spine buffer's output, so
  the tree means settle about 20 ps later than with the spine alone
  (``gbase``, mean 331.2 ps against 348.5 ps in ``m3``).

The latest register of ``m3`` sits on the free tree, whose seven registers
take six chain buffers to reach the target, and a clock-pin buffer::

   clock_trunk_buffer_1/Y            44.7
   clock_trunk_buffer_2/Y            83.9
   clock_spine_buffer/Y             124.8
   clock_delay_40 ... clock_delay_106/Y  180.3 ... 261.1
   clock_free_buffer/Y              284.7
   clkbuf_1_1__f_clock_free/Y       332.5
   cts_clock_pin_buffer_2/Y         378.9   u_context_control.running

and a register of column 4 on the latest region::

   clock_spine_buffer/Y             124.8
   clock_region_buffer_2/Y          215.6
   clock_delay_34/Y                 249.2
   ...column[4].u_clock_gate.u_icg_region_1/GCLK   270.0
   clkbuf_0_.../Y                   292.5
   clkbuf_2_2_0_.../Y               327.3
   clkbuf_leaf_17_.../Y             364.6

Floor
-----

The parts of the latest path in ``m3`` that no setting of these trials
moves are the trunk (83.9 ps for about 150 um from the pin to the band's
centre on two ``BUFx16f``), the spine buffer (40.9 ps), the region stage to
the farthest square (90.8 ps, most of it the M5 estimate of about 100 um of
wire from the band's centre), the gate (20.8 ps) and three levels below it
(94.6 ps). They add up to 331.0 ps for the mean of the latest tree, and the
arrivals inside a tree spread by about 20 ps either side, so the latest
sink lies near 350 ps at the tree before routing adds about 15 ps. The
estimate takes the spine and the regions' nets at M5's resistance, while
they are routed on M6 and M7 at five times the minimum width, so the
routed figure of those nets is not known until a run routes them.

Not run
-------

* No trial went past the clock-tree step, except ``m3``'s global route
  (below). FF hold, routed insertion and the sign-off command were not run
  on the new structure.
* The sign-off command's equivalence check ran on the clock-tree databases
  of ``c140`` and ``m3`` (``--only equiv`` with a copy of the configuration
  pointing at each) and passed, 6 of 6 items, compared with ``scan_en`` = 0
  (``m3`` in 147 s). It proves the clones and the ``ICGx4`` swap against
  the synthesized netlist only in the functional mode. The scan shift
  simulation (``tests/scan/run.sh``) on ``m3``'s clock-tree database passed,
  8 chains in 3,818 ``clk`` cycles, so the clones pass the shift clock.
