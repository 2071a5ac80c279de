Maipo-CSIR interface
====================

The wideband CSI reconstructor takes SRS channel estimates one port-hop at a
time on a 96-bit AXI4-Stream, keeps a rank-8 frequency subspace for each of 32
users, and returns a 64-antenna by 32-bin record per hop on a 192-bit
AXI4-Stream. Software configures it and reads its counters over AXI4-Lite.
This page specifies what is seen at the ports of ``csir_top`` and of the
hardened slice ``csir_slice``, fully enough to verify from. The arithmetic
that turns a hop into a record is given in the plan, section "Arithmetic".

Clocks and resets
-----------------

================ ========= =====================================================
Port             Period    Notes
================ ========= =====================================================
``clk``          952 ps    core clock, 1.05 GHz
``clk_reg``      1904 ps   register clock, ``clk`` divided by two in the SoC's
                           clock generator, rising with a rising edge of ``clk``
``rst_n``        --        core reset, active low
``rst_reg_n``    --        register reset, active low
================ ========= =====================================================

Both clocks run during every reset. Each reset is synchronized on its own clock
for assertion and for release, so an assertion takes effect two to three cycles
of its clock after the pin falls, at a clock edge. The handshake outputs of a
domain are ordinary registers that clear on that edge, so the other side and
the design agree on every transfer.

================ =====================================
Reset            Minimum length
================ =====================================
``rst_n``        8 cycles of ``clk``
``rst_reg_n``    8 cycles of ``clk_reg`` (16 of ``clk``)
================ =====================================

A core reset alone (``rst_n``) clears ingest, the stations, the four slices,
the egress FIFOs and the merge. Every user restarts at its next hop, and hops
queued inside the slices are lost. ``s_axis_srs_tready`` is low from the edge
on which the synchronized reset asserts until four ``clk`` cycles after it
releases. A hop whose beats were being received at ingest is dropped and
counted once in ``LOST_COUNT``. ``LOST_COUNT`` counts only that hop, and
hops already received are lost uncounted. After the reset ingest discards the
rest of that hop up to and including its beat with ``tlast``, so the rest is
not counted again as malformed. A core reset during the discard run after a
missing ``tlast`` does not end the run. That hop was counted as malformed when
its beat 127 came without ``tlast``, and it is not counted in ``LOST_COUNT``.
The register block keeps its values.

A record that was leaving on ``m_axis_csi_`` when a core reset alone asserted is
completed after the reset: the egress framer, which only a joint reset clears,
sends the missing beats with zero data, the cut record's ``user`` and ``hop``
and ``status`` = 1, so the record always has 256 beats. ``CUT_COUNT`` counts it.
A further core reset during the completion neither cuts it again nor counts it
again. A record none of whose beats was taken is lost with the queued hops,
and is neither sent nor counted in ``CUT_COUNT``. During the core reset
``m_axis_csi_tvalid`` is low, so a core reset alone withdraws a beat on offer
although it was not taken. In a cut record that beat comes again after the
reset with zero data and ``status`` = 1. A sink that stays out of reset must
accept this.

A register reset alone (``rst_reg_n``) returns every register to its reset
value, clears the restart bits and the counters, and holds the AXI4-Lite ready
and valid outputs low. The core domain keeps running on its own copies of the
configuration, which keep their last values until the register domain is out
of reset. Events that happen while the register domain is in reset are not
counted.

A joint reset clears everything. A record cut by it is not completed. After
a joint reset ingest takes the next beat as the first beat of a hop, so the
rest of a hop cut by it counts as one malformed hop.

At power-up both resets must be asserted together. The detector that tells
the core domain which of its edges is also a ``clk_reg`` edge is cleared by
the joint reset alone. After a power-up with only one reset it starts from an
unknown state, and ingest stays closed in simulation until a joint reset.

While ``test_mode`` is 1 both synchronized resets are held inactive.

Ingest stream
-------------

======================== ===== ===== ==================================================
Port                     Dir   Width Contents
======================== ===== ===== ==================================================
``s_axis_srs_tvalid``    in    1
``s_axis_srs_tready``    out   1     registered
``s_axis_srs_tdata``     in    96    four samples, 12-bit I and Q each
``s_axis_srs_tuser``     in    8     first beat: {restart, hop[1:0], user[4:0]}
``s_axis_srs_tlast``     in    1     beat 127 of a hop
======================== ===== ===== ==================================================

A hop is 128 beats. Beat *k* carries antenna *k* >> 1 and the four bins
8 *h* + 4 (*k* & 1) + *s*, *s* = 0 to 3, where *h* is the hop index. Sample *s*
sits in ``tdata[24s+23:24s]`` as {Q[11:0], I[11:0]}, two's complement, with
2048 standing for 1.0. For example beat 5 of a hop with *h* = 2 holds antenna 2,
bins 20 to 23. ``tuser`` is read on the first beat of a hop only.

User *u* is served by slice *u*\ [1:0] as its local user *u*\ [4:2], so hops
sent in user order rotate over the four slices.

Each slice holds two hops: one being processed and one waiting. Ingest keeps a
count of free hop buffers per slice and has a two-beat input buffer. A first
beat waits in that buffer until its slice has a free hop buffer, so at most
two beats of a hop whose slice is full, its first and one more, are accepted
before the slice frees a buffer. ``tready`` is low from the second of them
until then. ``tready`` is also low while ``CTRL.ENABLE`` is 0.

Throughput holds when hops arrive in user order (or any order that gives each
slice one hop in four), at most one hop per 12,288 x 8 / ``LANES`` cycles per
slice, for tracked hops. A hop of a user's first round can take up to 28,604
cycles at four lanes (the plan, "Schedule of one hop"). A faster source is held off by ``tready``. Hops for one slice that come
in a burst wait in the buffers and block ingest for all slices while the
addressed slice is full.

Malformed hops
~~~~~~~~~~~~~~

A hop is malformed when ``tlast`` comes on a beat before beat 127, or does not
come on beat 127. A malformed hop is dropped whole and counted once in
``MALFORMED_COUNT``, and ``STATUS.MALFORMED`` is set.

* After an early ``tlast`` the next beat is the first beat of a new hop.
* After a missing ``tlast`` ingest discards beats up to and including the next
  beat with ``tlast``. The beat after that is the first beat of a new hop. The
  discarded run counts as one malformed hop.

Restart
~~~~~~~

A hop restarts its user when ``tuser[7]`` of its first beat is 1 or the user's
bit in ``RESTART`` is set. A restarted user starts again from the DFT start
basis, with no reference and with its covariance written from this hop alone.
Ingest takes the ``RESTART`` bit after the last beat of a hop that is not
malformed: on one ``clk_reg`` edge the register block returns the bit and
clears it. A software write of 1 to that bit on the same edge leaves the bit
set, so the user restarts again at its next hop. A malformed hop does not take
the bit.

All-zero hops
~~~~~~~~~~~~~

A hop whose 512 samples are all zero gets its record and counts in
``HOP_COUNT`` like any other hop, but it leaves its user's state unchanged.
The covariance, basis, reference and measured hop indices keep their values,
no Gram-Schmidt pass runs, so no column is replaced and ``GS_GAP_MAX`` takes
no gap from it, and the user's next hop gives the record that it would give
without the all-zero hop. A restart taken with an all-zero hop still clears
the user, whose next hop is then its first.

Egress stream
-------------

======================== ===== ===== ==================================================
Port                     Dir   Width Contents
======================== ===== ===== ==================================================
``m_axis_csi_tvalid``    out   1     registered
``m_axis_csi_tready``    in    1
``m_axis_csi_tdata``     out   192   eight samples, 12-bit I and Q each
``m_axis_csi_tuser``     out   8     every beat: {status, hop[1:0], user[4:0]}
``m_axis_csi_tlast``     out   1     beat 255 of a record
======================== ===== ===== ==================================================

A record is 256 beats. Beat *r* carries antenna *r* >> 2 and bins
8 (*r* & 3) + *s*, *s* = 0 to 7, with sample *s* in ``tdata[24s+23:24s]`` as
{Q[11:0], I[11:0]}. ``status`` is 0 except in a record cut by a core reset.
Records are never interleaved. The order of records from different slices is
free (a round-robin merge, one whole record at a time). A slice processes its
hops in the order they arrive, so its records leave in that order. A record
that is not taken stalls its slice, and nothing is dropped.

Each slice pair (slices 0 and 1, slices 2 and 3) sends its records to
egress over a link that carries a quarter of a beat per ``clk`` cycle. A
record's beats come one every four cycles, except that beats queued in egress
(up to six: the link's 4-beat FIFO and two output registers) leave on
consecutive cycles, as do the zero beats that complete a cut record. Beats
queue while the sink stalls, and while a record waits behind a record of the
other pair. With the sink always ready a record takes 1,024 cycles (its last
beat leaves 1,020 cycles after its first), and its first beat leaves 8 cycles
(slices 0 and 1) or 7 cycles (slices 2 and 3) after the slice offers it, when
egress is idle. A record that waited behind one of the other pair can send
its first four beats on consecutive cycles and take 7 cycles less (slices 0
and 1) or 9 less (slices 2 and 3).
Egress takes the two pairs in turn and each pair takes its two slices in
turn, one whole record at a time, so a record waits for at most three
others. The four records of one hop interval need 4,096 cycles of the port,
about a fifth of the sustained workload's hop interval at four lanes and 40% at eight,
so the links do not limit throughput. A sink that holds ``tready`` low stalls the record
in flight, then the pair's link, then the slice, as before.

Register block
--------------

AXI4-Lite on ``clk_reg``, 12-bit byte address, 32-bit data, no ``prot``.
The two low address bits are ignored. Every response is OKAY. Addresses not
listed read 0 and ignore writes. Byte strobes are honoured, except that any
write to a counter or to ``GS_GAP_MAX`` clears it, whatever its strobes. The
clamp acts on the 15-bit field after the strobes, so ``LAMBDA_s`` written as
0x8000 reads 0x4000.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x43534952
     - "CSIR"
   * - 0x004
     - ``CAPS``
     - RO
     - see contents
     - [3:0] ``LANES``, [23:16] slices (4), [31:24] users (32)
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: ingest accepts hops
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0
     - sticky: [0] malformed hop, [1] hop lost to a core reset, [2] record cut, [3] degenerate Gram-Schmidt column
   * - 0x010
     - ``MALFORMED_COUNT``
     - RO
     - 0
     - [15:0], saturating; any write clears
   * - 0x014
     - ``LOST_COUNT``
     - RO
     - 0
     - [15:0], saturating; any write clears
   * - 0x018
     - ``CUT_COUNT``
     - RO
     - 0
     - [15:0], saturating; any write clears
   * - 0x01C
     - ``DEGENERATE_COUNT``
     - RO
     - 0
     - [15:0], saturating; any write clears
   * - 0x020
     - ``HOP_COUNT``
     - RO
     - 0
     - [31:0], hops finished, wrapping; any write clears
   * - 0x024
     - ``GS_GAP_MAX``
     - RO
     - 0
     - [7:0] largest Gram-Schmidt gap in ``clk`` cycles; any write clears
   * - 0x030
     - ``RESTART``
     - W1S
     - 0
     - bit *u*: restart pending for user *u*
   * - 0x100 + 16 *s*
     - ``LAMBDA_s``
     - RW
     - 0x7800
     - [14:0] forgetting weight, 32768 = 1.0, clamped to 0x4000 to 0x7FFF
   * - 0x104 + 16 *s*
     - ``EPS_s``
     - RW
     - 0x0400
     - [14:0] fit regularization, 16384 = 1.0, at least 0x0100
   * - 0x108 + 16 *s*
     - ``DELTA_s``
     - RW
     - 0x0040
     - [14:0] subspace regularization, 32768 = 1.0, at least 0x0008

*s* is the slice, 0 to 3. A written value outside a clamp range reads back as
the nearest bound, for example ``EPS_0`` written as 0 reads 0x0100.

``HOP_COUNT`` counts a hop when its processing ends, which can be before its
record has left, and ``DEGENERATE_COUNT`` each column when it is replaced. A
core reset takes back neither.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================================ ==========================================
Case                                             Outcome
================================================ ==========================================
read and write of one address on one edge        the read returns the value before the write
counter event and a clearing write on one edge   the clear wins, the event is not counted
status event and a W1C of that bit on one edge   the bit stays set
restart take and a write of 1 on one edge        the hop restarts and the bit stays set
restart of a user whose hop is in flight         takes effect at the user's next good hop
four slices finish records together              round-robin, one record at a time, order free
================================================ ==========================================

Configuration reaches the core domain on the ``clk`` edge that is also a
``clk_reg`` edge. A slice samples ``LAMBDA``, ``EPS`` and ``DELTA`` once for
each hop, as the hop starts processing (section "Slice ports" gives the
cycle). A hop takes every write made on or before the ``clk_reg`` edge on
which ingest takes its ``RESTART`` bit. A later write can reach it only while
it waits behind another hop of its slice.

Test ports
----------

============== ===== ===== =========================================
Port           Dir   Width Notes
============== ===== ===== =========================================
``scan_en``    in    1     shift enable
``test_mode``  in    1     ``clk`` also clocks the register domain
``scan_in``    in    36    slice *s* uses [8s+7:8s], the spine [35:32]
``scan_out``   out   36    as ``scan_in``
============== ===== ===== =========================================

``test_mode`` may change only while ``clk`` is stopped. Shift runs at 200 MHz.

Slice ports
-----------

Every data port of ``csir_slice`` is registered inside the slice and at the
spine beside it: in the station, or for the ``est_`` ports in the FIFO of
the pair's merge. The pins lie on the spine edge in this order from
north to south: ``hop_``, ``cfg_``, ``clk``, ``rst_n``, test, ``sts_``,
``scan_``, ``est_``.

================== ===== ===== ===============================================
Port               Dir   Width Contents
================== ===== ===== ===============================================
``clk``            in    1
``rst_n``          in    1     core reset, synchronized in the spine
``scan_en``        in    1
``test_mode``      in    1
``scan_in``        in    8
``scan_out``       out   8
``hop_valid``      in    1     one beat of the current hop
``hop_first``      in    1     first beat, ``hop_user`` and ``hop_index`` valid
``hop_data``       in    96    beat as on ``s_axis_srs_tdata``
``hop_user``       in    3     local user
``hop_index``      in    2     hop index
``hop_end``        in    1     strobe after the last beat, never with ``hop_valid``
``hop_good``       in    1     with ``hop_end``: 1 processes the hop, 0 discards it
``hop_restart``    in    1     with ``hop_end``: restart the user
``hop_release``    out   1     pulse: one hop buffer became free
``cfg_lambda``     in    16    clamped ``LAMBDA``
``cfg_eps``        in    16    clamped ``EPS``
``cfg_delta``      in    16    clamped ``DELTA``
``sts_hop_done``   out   1     pulse: a hop finished
``sts_degenerate`` out   1     pulse per replaced Gram-Schmidt column
``sts_gs_gap``     out   8     with ``sts_hop_done``: largest gap of that hop, 0 for an all-zero hop
``est_valid``      out   1     one record beat
``est_data``       out   192   beat as on ``m_axis_csi_tdata``
``est_last``       out   1     beat 255
``est_user``       out   3     local user
``est_index``      out   2     hop index
``est_credit``     in    1     pulse: one beat of room returned
================== ===== ===== ===============================================

A hop takes the ``cfg_`` values of one cycle, the later of the cycle after
its ``hop_end`` and the cycle two before the one in which ``sts_hop_done`` of
the hop ahead of it is high. A hop that finds the slice idle therefore takes
those of the cycle after its ``hop_end``.

After a core reset the spine holds two hop-buffer credits per slice and the
slice holds 4 beats of egress credit, matching a 4-beat FIFO per slice in
its pair's merge. While the merge sends the slice's record it takes a beat
from the FIFO every four cycles and returns a credit for each, so the slice
reads its estimates memory at that rate.
