.. ============================================================================
.. gap8e2.rst    Run gap8e2, an ECO round routed from the guides
.. ============================================================================

=====================================================
Run gap8e2: an ECO round routed again from the guides
=====================================================

Run ``gap8e`` repaired the routed database of ``gap8`` on sign-off's parasitics, but its detailed
route started from the old wires and the repaired cells together, and after two passes it still
had 33,321 violations. ``gap8e2`` is the same round with the flow of commit 4227ad5. The repair
(``eco.tcl``) ends with an incremental global route, destroys every signal wire and writes
``6_eco_repaired.odb``. The detailed route (``eco_route.tcl``) then runs in an openroad session of
its own from the guides, with no parasitics loaded, followed by fill, supply connection, extraction
and the slack on the new wires. The run used the databases of ``gap8`` in a working copy of
commit c747d19 with the three ECO scripts of 4227ad5, on twelve threads.

A first try with the scripts of c747d19 kept the untouched wires and read sign-off's SPEF into the
routing session. Its router stopped on DRT-1231 in the first pass
(``u_match.g_tag[20].address[19]/D``) and again in the third (``u_snoop.snp1_addr[37]/SI``), and
the process was then killed for memory at 42.9 GB, with other runs on the machine. That failure is
why the route now has a session of its own.

Result
======

The repair gave the same cells as in ``gap8e``: setup -187.1 ps at SS and hold +10.0 ps at FF on
sign-off's parasitics, 1,217 cells added, 1,630 resized and 5,608 nets touched. 87,942 signal
wires were destroyed. The detailed route took 62 minutes, from 69,004 violations after its first
pass to none, with no antenna violations. The supply connection joined the 354 supply pins of the
177 clock-trim pads that had stood on no net in ``gap8``.

The table gives the slack of the round's own extraction on the new wires, against sign-off's on
``gap8``.

==============================  ==================  ==================
Figure                          ``gap8`` sign-off   ``gap8e2`` own
==============================  ==================  ==================
Setup WNS at SS                 -392.6 ps           -292.5 ps
Setup TNS at SS, endpoints      -571.6 ns, 4,158    -474.5 ns, 4,054
Setup WNS at FF                 -128.6 ps           +100.6 ps
Hold WNS at SS                  -4.4 ps             +16.7 ps
Hold WNS at FF                  -41.5 ps            +5.7 ps
Router violations               0                   0
Utilization (floorplan check)   61.8%               62.4%
==============================  ==================  ==================

The repair had set up -187.1 ps on the old wires, and the new wires give back 105 ps of it. Every
wire of the block was routed again from guides, so the paths that the repair shortened were laid
differently, and the worst ones are again long fan-out nets into the P-vector rows. Hold stays met
at both corners. The floorplan check passes every item but utilization, 62.4% against 60%
(SLVT 16.5%, 16 chains of 983 to 984 registers).

Parasitics estimated at placement
=================================

On the final database of ``gap8``, the platform's wire estimate (32.3 ohm/um, 0.173 fF/um) gives
-276.1 ps at SS over 3,677 endpoints where sign-off's SPEF gives -392.6 ps over 4,158, so the
estimate used up to global route is about 116 ps optimistic on this block. Setup after placement
was -49.6 ps and -75.4 ps after the tree, so about 200 ps are lost after the tree in the trim, the
hold cells and the repair as well. The worst extracted paths are 20 to 35 cells deep, carry nets of
about 40 fF that cost 100 to 150 ps each, and see 60 to 85 ps of clock skew against them (east
registers at 342 to 370 ps, P-vector rows at 267 to 295 ps).

Not checked
===========

Sign-off of the ``eco`` variant was started but its result was not collected: the machine and its
build folders were replaced first, and the databases, logs and the report went with them. The
figures above were taken from the round's log during the run. The ``touched`` reroute, which keeps
the untouched wires, was not run on the block.
