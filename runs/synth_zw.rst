.. ============================================================================
.. synth_zw.rst    Zero-wire setup at SS of the synthesized netlist
.. ============================================================================

======================================================
Runs synth_zw0 to synth_zw7: setup at SS without wires
======================================================

Each run is ``make synth`` of a variant of the RTL followed by ``make synth-timing``, which times the
synthesized netlist with OpenSTA at SS (the LVT, RVT and SLVT libraries and the macro's Liberty),
the constraints of the ``func`` mode, ideal clocks and no parasitics. Run ``synth_zw0`` is the RTL of
commit 99da787. Runs ``synth_zw1`` to ``synth_zw6`` are the intermediate steps of the changes in the
specification, section 11, and ``synth_zw7`` is the RTL of commit 2fbea65. Each step was proved
equivalent to commit 99da787 by ``make rtl-equivalence``, except ``synth_zw1`` and ``synth_zw2``,
whose RTL was changed again before the proof ran.

Cause
=====

In ``synth_zw0`` every failing endpoint starts at the BIST run flag. ``bist_active`` selected the
576 bits of the macro write data and every read and write enable, so it sat behind a buffer tree in
front of the collector's open entries, the DIRTY write request and the read arbiter::

     -310.9  1230.9  14   3     9  u_mbist.bist_active -> u_vbuf.g_macro[*].u_sram.u_macro
      -59.8  1021.1  17   4    95  u_mbist.bist_active -> u_collect.outstanding[*]
      -36.0   997.2  16   4     3  u_mbist.bist_active -> u_mwrite.occupancy[*]
      -32.2   993.6  15   5    11  u_mbist.bist_active -> u_collect.write_needed[*]

With the run flag off that path the worst paths are the nine macro read enables, which one gate
drives with 45 fF of pins. Each later run moved a path that reached them through a high fanout: the
head kind into every entry's finality (``synth_zw1``), the HIT arm's valid bit, which synthesis
merges with the read pipeline's HIT flag (``synth_zw2``), the DIRTY write request behind the buffer
tree of its 576 data selects (``synth_zw3``), the register of the read enable itself
(``synth_zw5``) and the collector's copy of the run flag in front of its reductions
(``synth_zw6``). In ``synth_zw4`` the two copies of that flag had been merged by synthesis into
one register.

Fix
===

The changes are listed in the specification, section 11. The figures of the first and last runs
are compared below.

==================================  ===================  ===================
Figure                              ``synth_zw0``        ``synth_zw7``
==================================  ===================  ===================
Setup WNS at SS, no wires           -310.9 ps            -26.5 ps
Setup TNS at SS, no wires           -6,076.9 ps          -238.7 ps
Violating setup endpoints           123                  9
Synthesized cells                   71,782               71,401
Flip-flops                          15,743               15,778
==================================  ===================  ===================

The intermediate runs gave the figures below.

=============  ========  ========  =========  ======
Run            WNS (ps)  TNS (ps)  Endpoints  Cells
=============  ========  ========  =========  ======
``synth_zw1``  -21.7     -359.6    18         73,614
``synth_zw2``  -43.2     -1,179.9  45         71,573
``synth_zw3``  -38.9     -1,752.6  45         71,681
``synth_zw4``  -49.3     -2,310.7  54         73,787
``synth_zw5``  -5.3      -5.3      1          73,847
``synth_zw6``  -22.2     -1,175.1  54         71,531
=============  ========  ========  =========  ======

What is left
============

Setup at SS without wires still misses by 26.5 ps in ``synth_zw7``, on the nine macro read enables
alone. The path runs from the live bits through the finality of the matched entry and the HIT
event, which then passes three buffers of a chain that also serves the HIT row register and the
read row select::

      -26.5   946.5  13   3     9  u_match.live[*] -> u_vbuf.g_macro[*].u_sram.u_macro
      176.7   784.8  18   5     4  u_match.live[*] -> u_collect.count[*]

Run ``synth_zw8`` tried a one-bit copy of the HIT arm's valid bit for the collector's hold in
place of the 32-bit qualified row. It was proved equivalent, and the read enables then missed by
15.7 ps, but on 90 endpoints with a TNS of -748.2 ps, behind a chain of five buffers on the copy.
It was not kept.

The runs also show that the mapping moves these figures by about 20 ps and the cell count by about
2,000 between RTL steps that change a few gates: ``synth_zw5`` missed by 5.3 ps, and ``synth_zw6``,
which added only the registered raw-register load, by 22.2 ps. The buffer trees that synthesis
builds for high fanout are chains, and the critical load often sits at their end. Placement repairs
those trees, so these runs rank RTL changes but do not predict placed timing. No placement of the
new RTL has been run.
