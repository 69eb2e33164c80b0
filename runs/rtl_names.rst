.. ============================================================================
.. rtl_names.rst    Probes rtl_fp and rtl_ren: why sign-off's rtl check fails on m2
.. ============================================================================

===============================================================
Probes ``rtl_fp`` and ``rtl_ren``: the names of array registers
===============================================================

Sign-off's ``rtl`` check of run ``m2`` failed: 6 of 1,212 outputs and 7,520 of 15,302 registers'
next states differ from the RTL, 594 registers of the RTL have no partner (the first named are
``u_collect.head_select[0][0]`` and ``u_collect.outstanding[31][1]``) and 550 of the netlist have
none (``u_collect.count[0]``, ``u_collect.count[100]`` and on). The two probes below ran
``signoff run signoff/nsanje_bie.toml --only rtl`` (signoff 1.6d) on databases of ``m2`` placed
in a variant folder of their own.

1. Names
========

The flow reads the RTL with ``--no-implicit-memories`` (``SYNTH_SLANG_ARGS``), so an unpacked
register array such as ``logic [6:0] count [ENTRIES]`` is one vector of 224 bits, and synthesis
names its flip-flops after the vector's bits: element 17, bit 2 is ``u_collect.count[100]``
(element ``e`` at bit ``(SIZE-1-e)*WIDTH + b``). Sign-off reads the RTL with memories inferred,
and the same flip-flop is bit 2 of word 17, ``u_collect.count[17][2]``. A plain read of the
sources with memories inferred finds 25 such arrays, 17 of them holding flip-flops (905 in all:
``u_collect.count``, ``outstanding``, ``head_select``, the slot arrays of the collector, the queue
arrays of the memory-write unit, and the row and select arrays of the snoop issuer).

2. Results
==========

===========  ===========================================================  ==========================
Probe        Database                                                     ``rtl`` check
===========  ===========================================================  ==========================
``rtl_fp``   ``m2``'s ``2_1_floorplan.odb``, as synthesized               7 of 8 items passed, 417 s
``rtl_ren``  ``m2``'s ``6_final.odb`` with the 905 flip-flops renamed     7 of 8 items passed, 292 s
===========  ===========================================================  ==========================

In both the one failed item was the pending row of the check, which then had no failure under
it. Each result noted that it compared with ``scan_en = 0`` and that 28 or 29 of about 50,000
compare points (``u_vbuf.g_word[0].u_secded.parity_q`` and the syndrome registers) rest on
20,000 random cycles. On the floorplan database the flattened names were still paired; on the
final database, after scan stitching, the tree and the repairs, they were not, and with the
element names they were. The final netlist of ``m2`` is therefore not at fault, and the failure of
``m2`` comes from the names alone.

The renames of ``rtl_ren`` were made by an OpenROAD script on a copy of the database, for the
probe only: each instance named ``VECTOR\[BIT\]SUFFIX`` of an array of ``SIZE`` words of ``WIDTH``
bits became ``VECTOR\[SIZE-1-BIT/WIDTH\]\[BIT%WIDTH\]SUFFIX``.

3. Mend
=======

Commit 5be8574 renamed the flip-flops in Yosys at the end of synthesis, and commit 2119bbb in the
written netlist in place. Either way the placement came out different from ``m2``'s and longer
(runs ``m3`` and ``m3b``, ``m3.rst``): the global placer's result depends on instance names. Since
commit a21324a synthesis (``SYNTH_SCRIPT``, ``flow/scripts/synth_top.tcl``) runs the stock
script, reads the sources a second time with memories inferred to learn each array's width, size
and offset (``flow/scripts/synth_names.tcl``), and writes the list of element names
(``synth_names.txt``) and ``1_2_yosys_named.v``, the synthesized netlist with those names in place;
the flow places ``1_2_yosys.v`` as synthesized, and the tree stage renames the flip-flops in the
database before the tree is built (``flow/scripts/clock_pre.tcl``, FLW-0958). Sign-off's
``files.synth`` is the named netlist. For the RTL of ``m2`` the list holds 905 flip-flops of 25
arrays; ``1_2_yosys.v`` equals ``m2``'s byte for byte, and ``1_2_yosys_named.v`` equals it once the
905 names are mapped. The check passes on a signed-off layout only once a layout of this flow is
signed off.
