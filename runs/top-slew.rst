Slew and port buffers at the top
================================

The top's whole sign-off (run 37) failed electrical on two counts: 164 pins
over the 0.32 ns slew limit at SS (88 at TT, 66 at FF) and one input port,
``s_axil_araddr[5]``, that met logic with no buffer. The runs below are
``make eco-top gds-top`` at commit 4090b98, judged with
``signoff run signoff/csir_top.toml --only electrical``. Sign-off's lines
before the change::

    fail slew/func/SS: 164 pins over; worst u_delay_cfg_channel._190_/A 0.623 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_araddr[5]

Long runs
---------

Most of the pins were the channel ends of the configuration runs from the
north strip to the channel, and six status runs the other way. Their nets
read the same in every case: an SDFHx4 driver, one scan input near it, one
inverter in the channel, and a straight M7 wire of about 300 um over the
north-east slice. In sign-off's parasitics that wire holds 4.4 kohm and 30 to
61 fF, of which up to 51 fF is coupling to the next run, since the router
laid the 96 runs side by side. The far-end slew followed the load: 184 to
220 ps for a run with no neighbour, 0.62 ns for one packed on both sides.
Swapping every driver to the SLVT flop took 3% off, so a stronger driver at
the source cannot mend it.

Each run now gets a buffer (BUFx4f) on either side of the slice it crosses,
in the first row clear of the slice's halo, both at one x that the setup
script chooses. The slots stand a buffer's width apart, at least 30 um from
the slice's spine edge and 0.5 um from the M7 straps. The line between the two
buffers is a straight M7 wire with a spacing rule of one free track on either
side, and the registers drive only a few microns to their buffer. One run
that stays in the spine column (the link's strobe to egress) gets one buffer
half way instead. The worst line now reads 0.259 ns at SS.

Tried on the way and dropped:

- M7 at 0.16 um, the next width in its table, for the runs. Its four tracks
  a run did not fit above the 24 um run boxes, and the global router gave
  up the rule on most of them and still failed.
- The spacing rule alone, with the runs left to the router and M7 derated
  to 0.1 in global routing so that it kept the rule. The runs that could
  not find a free M7 track above their box were routed down the spine
  column on M5 to M7 (11.8 kohm), and ten pins stayed over, worst 0.729 ns.
  Wider run boxes (48 um) brought that to five, but
  the runs still turned onto M4 in the strip and the channel to reach their
  track (5.5 kohm), up to 0.355 ns.
- Slots within 30 um of the slice's spine edge were routed through the spine
  column, where M7 carries the wires to the slice's pins; a slot beside an
  M7 strap pair was moved 26 um by the router, at 0.34 ns.

Scan enable and test mode
-------------------------

The rest were the ``SE`` pins under three BUFx2 that drive 27 to 32
configuration registers each (0.34 ns), and a chain of HB1xp67 down the spine lane on
``test_mode`` (0.41 ns at an output). Both trees are held constant by case
analysis in every mode, and the timer gives no slew to a constant net, so
the repair on global routes passed them by although it was asked to buffer
them. That stage now lifts the case analysis of such ports while it repairs
slew and sets it again after, and neither tree shows in the list.

Port buffer
-----------

Timing-driven global placement had already put ``rebuffer390`` on
``s_axil_araddr[5]``, so ``buffer_ports`` left the port as it was. The port
still had a buffer after placement; the setup repair in the clock tree stage
took it out as one of its own and tied the port to seven gates. From the
clock tree stage on, the net between each port and its single buffer is now
kept as it is (486 ports), and ``port_buffers`` passes.

========================== ============= ============
Figure                     run 36 / 37   runs 39 / 40
========================== ============= ============
pins over 0.32 ns SS/TT/FF 164 / 88 / 66 0 / 0 / 0
worst slew SS (ns)         0.623         0.259
worst slew TT (ns)         0.584         0.239
worst slew FF (ns)         0.562         0.230
ports without a buffer     1             0
ECO setup WNS (ps, SS)     +12.2         +73.4
ECO hold WNS (ps, FF)      +6.7          +5.0
cells after ECO            31,930        29,606
router violations          0             0
========================== ============= ============

The landing gate passes in both modes (shift: +1,184.9 ps setup, +5.0 ps
hold). An ECO-stage slew repair after hold repair, tried for hold buffers
that a weak cell left on 100 um of wire in one layout, put a buffer chain on
a scan input path and cost 272 ps of setup; it was dropped, and those hold
buffers have not come back since.

Sign-off's slack check on run 40 passes all 36 items: setup +78.7 ps at SS,
hold +19.9 ps at SS and +5.5 ps at FF in functional mode, shift hold
+8.1 ps at SS and +5.5 ps at FF (run 37: setup +29.4 ps, hold +2.8 ps). Not
run here: the rest of the whole sign-off, flat timing and the slice, whose
views and GDS are those of commit ca4b69c. The change to the global route
stage also reaches the slice's flow, which was not rebuilt with it.

The port buffer after the field-write change
--------------------------------------------

The RTL change of the field writes (commit 4b572ce) changed the slice, and
with it the slice's views, so the top was built again from its floorplan on.
Its quick sign-off (``--only slack,electrical,clocks``) failed on the same
port as before::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_araddr[5]

This time the buffer was lost in the placement stage itself: the port met six
loads in ``place.def`` already, because the repair that follows
``buffer_ports`` in ``flow/lib/place.tcl`` took it out before the setup
script could keep it. Keeping the port nets right after ``buffer_ports``
mended the port but moved the placement enough that the router took the line
of run 14 off its slot, to an M7 track 40 um away with M6 jogs at both ends:

=========================================== ============== ================
Layout of the changed RTL                   port buffers   worst slew, SS
=========================================== ============== ================
scripts as they stood                       1 port fails   passes
port nets kept from ``buffer_ports`` on     pass           0.351 ns, run 14
buffer added in the ECO stage (kept)        pass           passes
=========================================== ============== ================

A stronger driver for run 14 (BUFx16f) brought its far end from 0.337 to
0.280 ns in the router's timer, but the wider cell does not fit the run
buffers' slots, which stand a buffer's width apart, and the legal placement
left five overlaps. The fix that was kept leaves placement as it was and
adds the buffer in the top's ECO stage (``flow/csir_top/eco.tcl``): every
input port that meets more than one pin, or one that is no buffer, gets an
HB1xp67 of its own before its loads, and the net between them is kept. In
this layout that took ``s_axil_araddr[5]`` (eight loads) and the two test
ports, whose nets met several buffers of their trees. The quick sign-off then
passed slack, electrical and clocks at the top (setup +58.8 ps, hold +6.6
ps).
