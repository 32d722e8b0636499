Hornachos-MAP interface specification
=====================================

This is what an integrator and a testbench see of ``hornachos_map``: its ports,
its streams, its registers, and the outcome wherever two requests meet on one
address or resource. The algorithm, the pipeline and the slot states are in the
Hornachos-MAP specification.

Ports
-----

``WINDOW_COLUMNS`` is the only parameter. Every input and output is
synchronous to ``clk``, except the AXI4-Lite ports, which are synchronous to
``cfg_clk``.

======================  ======  =====  ==================================================================
port                    dir     width  function
======================  ======  =====  ==================================================================
``clk``                 in      1      core clock, 850 MHz
``clk_phase``           in      1      the SoC's 425 MHz divider output, toggles every ``clk`` cycle
``rst_n``               in      1      core reset, active low, asynchronous assertion
``eq_valid``            in      1      equalizer beat valid
``eq_ready``            out     1      equalizer beat accepted
``eq_data``             in      32     four 8-bit signed samples, the oldest in bits 7:0
``eq_last``             in      1      last beat of a codeword (beat 1,024)
``ldpc_apr_valid``      in      1      a priori beat valid
``ldpc_apr_ready``      out     1      a priori beat accepted
``ldpc_apr_data``       in      64     eight 8-bit signed a priori LLRs
``ldpc_apr_slot``       in      1      LLR slot of the beat
``ldpc_apr_last``       in      1      last beat of the slot's a priori (beat 512)
``ldpc_ext_valid``      out     1      extrinsic beat valid
``ldpc_ext_ready``      in      1      extrinsic beat accepted
``ldpc_ext_data``       out     64     eight 8-bit signed extrinsic LLRs
``ldpc_ext_slot``       out     1      LLR slot of the stream
``ldpc_ext_last``       out     1      last beat of the stream (beat 512)
``ldpc_ext_final``      out     1      the stream is the codeword's final pass
``axi_aresetn``         in      1      configuration reset, active low, asynchronous assertion
``axi_aw*``             in/out         write address: ``valid``, ``ready``, ``addr`` [11:0]
``axi_w*``              in/out         write data: ``valid``, ``ready``, ``data`` [31:0], ``strb`` [3:0]
``axi_b*``              in/out         write response: ``valid``, ``ready``, ``resp`` [1:0]
``axi_ar*``             in/out         read address: ``valid``, ``ready``, ``addr`` [11:0]
``axi_r*``              in/out         read data: ``valid``, ``ready``, ``data`` [31:0], ``resp`` [1:0]
``scan_en``             in      1      scan shift enable, also the clock gates' test enable
``scan_mode``           in      1      scan mode, bypasses the reset synchronizers
``scan_in``             in      8      scan chain inputs
``scan_out``            out     8      scan chain outputs
======================  ======  =====  ==================================================================

The AXI4-Lite port has no PROT  signals. Unused address bits 1:0 are ignored.

Stream handshakes
-----------------

Every stream uses valid and ready. A beat is transferred on a rising edge of
``clk`` on which both are high. A source must hold valid and data until the
beat is transferred. Ready may change in any cycle, and may be low for any
number of cycles. Every valid/ready port has a register on each side of the
handshake, and each valid and ready output is also ANDed with its domain's
synchronized reset.

LLR words carry eight 8-bit two's-complement LLRs. Bit :math:`8w + i` of the
codeword is in bits :math:`8i+7 \ldots 8i` of beat :math:`w`. Positive values
favour a 1.

Equalizer
^^^^^^^^^

A codeword is 1,024 beats of four samples, sample :math:`4n + i` of the
codeword in bits :math:`8i+7 \ldots 8i` of beat :math:`n`. ``eq_last`` marks
beat 1,024. ``eq_ready`` is low while no sample slot is free, and may also drop
for one cycle between codewords.

If ``eq_last`` comes on any other beat, or beat 1,024 comes without it, the
codeword is dropped, ``ERROR.EQ_FRAMING`` is set, and the next beat starts a new
codeword in the same slot. ``eq_ready`` drops for one cycle after a beat 1,024
without ``eq_last`` while no other slot is free.

LDPC a priori
^^^^^^^^^^^^^

An LLR slot that is waiting for a priori takes 512 beats with its slot number,
in codeword order, and ``ldpc_apr_last`` marks beat 512. The beat that carries
``ldpc_apr_last``, or beat 512 if none does, ends the a priori and queues the
slot's next pass. A beat whose ``ldpc_apr_last`` does not match its position
sets ``ERROR.APR_FRAMING``. A priori words that an early ``ldpc_apr_last`` left
unwritten keep their old contents, so that pass's LLRs are not defined, but
the slot is never held. Beats for the two slots may be interleaved.

A beat for a slot that is not waiting for a priori is accepted and discarded,
and sets ``ERROR.APR_UNEXPECTED``. ``ldpc_apr_ready`` is high whenever the core
is out of reset.

LDPC extrinsic
^^^^^^^^^^^^^^

When a pass ends, the slot's 512 extrinsic words are sent as one stream in
codeword order. ``ldpc_ext_slot`` and ``ldpc_ext_final`` are constant through
the stream, and ``ldpc_ext_last`` marks beat 512. Streams are sent one at a
time, in the order in which their passes ended. After a stream that is not
final, the decoder must return 512 a priori beats for that slot, and the
detector accepts them only after the stream's last beat.

With ``ldpc_ext_ready`` held high, a stream sends one beat per cycle, and the
first beat of a pass's stream is valid at most 8 cycles after the pass ends. A
stream that waited for the one before it has its first beat valid at most 8
cycles after that stream's last beat. ``ldpc_ext_valid`` stays high from a
stream's first beat to its last, so a beat moves on every edge on which
``ldpc_ext_ready`` is high.

Registers
---------

Registers are 32 bits wide on the configuration clock. Reserved bits read as
zero.

=======  =================  ======  ============================================================
offset   name               access  fields
=======  =================  ======  ============================================================
0x000    ``ID``             RO      [31:16] 0x484D, [15:8] version 0x01, [7:0] W
0x004    ``CONTROL``        RW      [3:0] ``PASSES``, detector passes per codeword, default 1
0x008    ``STATUS``         RO      [2:0], [5:3], [8:6], [11:9] state of sample slot 0 to 3;
                                    [12], [13] LLR slot 0, 1 in use; [14], [15] LLR slot
                                    0, 1 draining; [16] detector busy
0x00C    ``ERROR``          W1C     [0] ``EQ_FRAMING``, [1] ``APR_UNEXPECTED``, [2] ``APR_FRAMING``
0x010    ``PASS_CYCLES``    RO      [15:0] detector cycles of the last pass
0x014    ``LATENCY``        RO      [7:0] first sample read to first extrinsic write, last pass
0x018    ``PASS_COUNT``     RO      [15:0] passes ended, [31:16] final passes ended
0x100    ``TARGET0`` to 7   RW      byte :math:`i` of register :math:`r` is :math:`T_b`, :math:`b = 4r + i`
0x120    ``OFFSET0`` to 7   RW      byte :math:`i` of register :math:`r` is :math:`N_b`, :math:`b = 4r + i`
=======  =================  ======  ============================================================

The targets default to the nominal E2PR4 levels of the Hornachos-MAP
specification, and the offsets to zero.

The sample slot state codes in ``STATUS`` are 0 ``FREE``, 1 ``FILLING``, 2
``WAITING`` and 3 ``ITERATING``. The equalizer takes the lowest-numbered free
slot on the edge after a codeword's first beat. The slot shows ``FILLING`` from
then until the codeword completes, also after a dropped codeword, whose slot
the next beat reuses. A context whose final pass has ended has
already freed its sample slot, and is seen as its LLR slot draining. The detector is busy while a
pass is queued or running, from the queueing of a pass until the last flush step
of the last queued pass has entered the branch-metric unit.

An event sets its ``ERROR`` bit on the second or third ``clk`` edge after the
beat that caused it, whichever is a ``cfg_clk`` edge.

``PASSES`` of 0 acts as 1. ``PASS_CYCLES`` counts from a pass's first sample
read to the first cycle in which the detector could start another pass, which
is the next pass's first read when passes run back to back (:math:`4100 + W`).
``LATENCY`` is :math:`22 + 2W`. Both are written when they are complete.
``PASS_COUNT`` counts a pass when its last extrinsic word is written, and wraps.
These three are core registers: a core reset clears them and a configuration
reset leaves them as they are.

Addresses are byte addresses of whole registers, so ``axi_awaddr[1:0]`` and
``axi_araddr[1:0]`` are ignored. Write strobes select the bytes written. A
write to an address that is not listed, or to a read-only register, changes
nothing and returns SLVERR. A read of an address that is not listed returns
zero and SLVERR. Every other access returns OKAY. No other response is given,
so ``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0.

Meetings
--------

======================================================  =======================================================
meeting                                                 outcome
======================================================  =======================================================
detector and a port side at one SRAM                    cannot occur: each SRAM belongs to one slot, and the
                                                        slot's state gives it to one side at a time
a priori beat for a slot that is not waiting            accepted, discarded, ``APR_UNEXPECTED`` set
a priori beat while the slot's stream is still sent     the slot is not waiting, so as above
write to ``TARGET`` or ``OFFSET`` while the detector    taken at once, OKAY; passes that start after the
is busy                                                 write use the new value, and the LLRs of a pass that
                                                        runs across the write are not defined
write to ``CONTROL`` while a pass runs                  taken at once; a context keeps the pass count that it
                                                        took with its LLR slot (on an edge shared with the
                                                        write, the value before the write)
``ERROR`` clear and a hardware set of the same bit      the set wins, the bit reads 1
in one cycle
read and write of one register handshaked in the        the read returns the value before the write
same ``cfg_clk`` cycle
``eq_last`` away from beat 1,024, or missing there      codeword dropped, ``EQ_FRAMING`` set, next beat starts
                                                        a new codeword in the same slot
``ldpc_apr_last`` away from beat 512, or missing there  ``APR_FRAMING`` set; the first of that beat and beat
                                                        512 queues the pass
two streams ready at once                               sent in the order in which their passes ended
both LLR slots queue a pass in the same cycle           slot 0's pass runs first
two contexts waiting for one LLR slot                   the one that completed first takes it
======================================================  =======================================================

A codeword completes on the ``clk`` edge after its last beat. With an LLR slot
free, its context takes the slot, reads ``PASSES`` and queues its first pass on
the edge after that. An a priori ends, and queues its pass, on the edge after
its last beat. A draining LLR slot is free on the edge after its final stream's
last beat, and a waiting context takes it on the edge after that.

The AXI port takes one write and one read at a time. A write completes when
both its address and its data have been accepted, in either order, and its
response is given before the next write is accepted. The read and write
channels are independent.

A write is handshaked on the edge on which the later of its address and its
data is accepted, and takes effect on the next edge. A read is handshaked on
the edge on which its address is accepted, and returns the registers as they
stand on the next edge. An ``ERROR`` clear takes effect on that edge, and an
event seen on that same edge wins. The host should write the table only while
no pass can start: ``STATUS`` shows no sample slot ``WAITING`` or
``ITERATING``, and the equalizer completes no codeword until the writes are
done.

Resets
------

A reset pin must stay low for at least three rising edges of its domain's
clock (``clk`` for ``rst_n``, ``cfg_clk`` for ``axi_aresetn``). The domain's
ports close as soon as the pin falls, and the logic behind them is reset on
the second or third edge after it. With ``scan_mode`` high the synchronizers
are bypassed: the logic is reset on the first edge, and the ready outputs rise
on the first or second edge after the release.

=======================  ====================================================================
event                    outcome
=======================  ====================================================================
``rst_n`` asserted       at once: ``eq_ready``, ``ldpc_apr_ready`` and ``ldpc_ext_valid`` low;
                         every slot, queue and stream emptied; pass counters cleared
``rst_n`` alone          ``CONTROL``, ``TARGET``, ``OFFSET`` and ``ERROR`` keep their values;
                         AXI reads and writes complete as usual
``rst_n`` released       ``eq_ready`` and ``ldpc_apr_ready`` rise on the fifth or sixth ``clk``
                         edge after the release; a beat offered from the first cycle after the release
                         is held by the source and taken when ready rises, as beat 1 of a
                         new codeword in slot 0
``axi_aresetn``          at once: ``axi_awready``, ``axi_wready``, ``axi_arready``,
asserted                 ``axi_bvalid`` and ``axi_rvalid`` low; registers to their defaults,
                         a transaction in progress is dropped without a response
``axi_aresetn`` alone    the streams keep running; a pass in progress uses the default table
                         from then on, and its LLRs are not defined
``axi_aresetn``          the ready outputs rise on the fifth or sixth ``cfg_clk`` edge after
released                 the release; an access offered from the first cycle after the release
                         is held by the master, taken when ready rises, and completes as
                         usual (a read returns the default); ``ERROR`` records events from
                         the edge on which the ready outputs rise, and events before it are
                         lost
=======================  ====================================================================

Test
----

Scan is inserted by the flow: the RTL declares the scan ports, ties
``scan_out`` low and leaves ``scan_in`` unread. In the netlist every register
is a scan flop, and the registers form eight chains, from ``scan_in[i]`` to
``scan_out[i]``:

=========  ===========  ==============================================================
chains     clock        registers
=========  ===========  ==============================================================
0 to 6     ``clk``      every ``clk`` register, stitched by location, lengths within one
                        register of each other
7          ``cfg_clk``  every configuration register, at most half as long as a
                        ``clk`` chain
=========  ===========  ==============================================================

Run ``full-w6b`` had chain lengths of 1,744 or 1,745 on ``clk`` and 618 on
``cfg_clk``; the lengths follow the synthesized netlist and are written by
the flow for each run. The scan flops' only output is inverting, so the data
at ``scan_out[i]`` is the inverse of the data shifted in whenever the chain
holds an odd number of inversions; the test program takes the polarity of
each chain from the netlist's chain list.

In shift mode, ``scan_mode`` and ``scan_en`` are high and ``clk`` is the shift
clock. ``clk_phase`` must toggle on every ``clk`` cycle, as in functional
mode, since ``cfg_clk`` is rebuilt from it: chain 7 then shifts once every two
``clk`` cycles, on the ``clk`` edges on which the SoC's divided clock rises,
and its ports count from ``cfg_clk``. Chains 0 to 6 shift on every ``clk``
edge. A test program that loads all eight chains at once therefore runs
chains 0 to 6 for twice the length of chain 7 or more, which the lengths
allow. ``scan_en`` also opens every clock gate. With ``scan_mode`` high, both
reset synchronizers are bypassed, so the tester holds ``rst_n`` and
``axi_aresetn`` high through a shift.

Integration
-----------

``clk_phase`` must toggle on every ``clk`` cycle in both modes, in the phase of
the SoC divider that clocks the AXI4-Lite master. The equalizer's and the LDPC
decoder's stream sides must be reset together with ``rst_n``, since a core
reset ends any stream without its last beat.
