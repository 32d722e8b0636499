release-1.0
===========

Release 1.0 of ``hornachos_map`` is the final database of run ``full-w6d``,
built from commit ``46700b8``. It passes the sign-off command with and
without ``--release``, and misses one target of the requirements, the
``clk`` insertion delay and skew (below).

Build
-----

``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty
``build/``, started at 22:39 on commit ``08912ab``. The clone took commits
``613750b`` to ``46700b8`` before the clock-tree step began, so every stage
ran from the files of commit ``46700b8`` (``runs/full-w6d.rst``). It took
3 h 35 min to the sign-off command and 5 h 10 min in all, views and their
read-back included.

Verdicts
--------

``make signoff``, sign-off command (54 min)::

   SIGNOFF PASS hornachos_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/hornachos_map.toml --release --out build/signoff/release``,
on the same databases, from the clone at commit ``f069090``, whose flow,
constraint, RTL and test files equal those of ``46700b8`` (it adds records,
documents and the pending list of ``full-w6d``), 58 min (03:29 to 04:27)::

   SIGNOFF PASS hornachos_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the record check compared the run's 21 figures with
``runs/signoff.csv`` and passed.

Own checks: floorplan and scan, reset reach, SLVT share, stage margins, the
layer RC fit, the RC correlation and the scan shift simulation pass. The
clock-tree check fails on both databases, and ``make signoff`` therefore
ended with ``Error 2``. Views: ``CHECK VIEWS PASS`` (54 arcs).

The miss that stands
--------------------

The requirements' insertion delay of 350 ps and skew of 80 ps on ``clk``:
394.0 ps and 124.8 ps at the clock tree, 409.5 ps and 132.4 ps routed, both
at ``u_feed.word_to_read[2]``. Three clock structures were tried
(``runs/cts-structures.rst``); the best, in ``full-w6c``, had 357.4 ps and
72.6 ps at the tree, before the clock-pin buffers that closed hold and
clock-pin slew (``runs/cts-pin-buffers.rst``). The ``word_to_read`` pair
stands 126 um from its leaf net's driver, so the wire up to its buffer
keeps most of its delay and the buffer adds its own. The item is in
``signoff/pending`` as ``scripts/clock_tree/clk``. ``cfg_clk`` meets its
420 ps and 80 ps (415.5 ps, 59.1 ps routed).

Estimates
---------

The SRAM has an abstract view and a typical-only timing view, and its power
is taken as 3 mW: timing at the SRAM pins, hold at the SRAM inputs, the power
(147.7 mW at TT) and the drop (2.73% VDD, 2.60% VSS) are estimates.
