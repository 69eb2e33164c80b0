.. ============================================================================
.. m1.rst    Run m1, layout of the mended RTL, stopped at global route
.. ============================================================================

=========================================================
Run m1: layout of the mended RTL, stopped at global route
=========================================================

Run ``m1`` is ``make layout`` in a clean clone of commit b9fadec, the first layout of the RTL
mends of commit 6d160be (the snoop issuer's ``nonempty`` reset, the collector's write select for
stray DIRTY heads, and the counter and BIST acknowledges kept over a core reset). The flow is that
of runs ``n1`` and ``rel1``. It was stopped after the global route, because the route ended with
2,580 overflows and its overflow grew over the last congestion rounds.

1. Synthesis
============

Synthesis gave 73,502 cells, against 71,410 for the RTL of commit c94f0ce, the last one before the
mends, synthesized on the same machine with the same flow (the figure of ``n1``). Area grew by less
than 1% (1.28E+04 against 1.27E+04 um2). The change in cells is a different mapping of wide
selects: 1,868 more AO222, 1,710 more OR2 and 1,823 more inverters, against 2,058 fewer OAI21 and
1,754 fewer AO221. Leaving out any one of the three mends gave 73,605, 73,500 and 73,405 cells, so
no single mend causes it; it is the synthesis noise of about 2,000 cells between small RTL steps
that earlier runs saw too.

2. Placement and tree
=====================

Placement, the tree and its repair ran in 27 minutes. The tree's repair ended at -116.2 ps on 2,672
endpoints (``n1``: -42.4 ps on 940), and the hold repair added 4,565 cells (4.9%). The stage
report on placement parasitics gives::

    slow  setup WNS   -137.0 ps  TNS  -130951.9 ps   hold WNS     11.1 ps  TNS        0.0 ps
    fast  setup WNS    111.8 ps  TNS        0.0 ps   hold WNS      4.0 ps  TNS        0.0 ps

The worst path runs from ``u_match.valid_2`` through the resolve and the dirty write select into
the write data of macro 0, with 47 ps of clock skew against it.

The placement (``runs/m1_units.png``) puts the match unit in one block east of the columns at
mid-height, where ``n1`` had it lower, and the snoop issuer over the west side and the channel.

3. Global route
===============

The global route needed its 30 congestion rounds and ended with overflow on every layer from M2 to
M7. The overflowed gcells after each fifth round were 4,222, 2,493, 2,430, 2,563 and 3,664, so the
rounds stopped converging after the fifteenth. The final report gives::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              454636        299831           65.95%             2 /  0 / 54
    M3              762537        631068           82.76%             0 /  2 / 404
    M4              701159        478259           68.21%             2 /  1 / 102
    M5              740864        556244           75.08%             1 /  2 / 660
    M6              694036        419744           60.48%             4 /  2 / 894
    M7              603692        328178           54.36%             1 /  2 / 466
    Total          3956924       2713324           68.57%            10 /  9 / 2580

    [INFO GRT-0018] Total wirelength: 1884720 um

The wire is 20.5% longer than in ``n1`` (1,563,722 um, no overflow). The overflowed gcells lie in
one band from 80 um to 160 um in y: west of x = 70 um around the west column and the channel, and
east of it over the match unit. The placer's own routability rounds ended without reaching their
target (GPL-0089), with 9.6% of its tiles over.

4. Trials at placement and a control
====================================

Two placement settings were tried on ``m1``'s floorplan, and the RTL of commit c94f0ce (before the
mends) was taken through the same flow on the same machine as a control. The results are listed
below, with the overflowed gcells after the fifth congestion round of the global route.

==================================  ===========  ==============  =============  ======================
Run                                 Tree repair  Hold buffers    Round 5        End
==================================  ===========  ==============  =============  ======================
``m1``, density 0.60                -116.2 ps    4,565           4,222          2,580 overflows
One site of padding in GPL          -72.0 ps     4,726           ..             DPL-0036 in the tree
Density 0.55                        -91.3 ps     412             3,765          3,483 gcells at round 25
Timing-driven placement off         -486.7 ps    4,652           607            0, 1,517,241 um
Half the timing-driven nets         ..           ..              ..             same placement as m1
Control, RTL of c94f0ce             -42.4 ps     594             102            0, 1,563,722 um
==================================  ===========  ==============  =============  ======================

With one site of padding the placer raised its target density to 0.708, and the legalisation after
the tree's hold buffers failed on five cells. At density 0.55 the route converged no better and its
overflow grew again after round 20, as in ``m1``. The control repeats ``n1``'s stages exactly
(71,410 cells, the tree's repair at -42.4 ps on 940 endpoints, 594 hold buffers), so the machine and
the flow are those of ``n1``, and the congestion comes from the new netlist, whose different
mapping of the wide selects changes the placement.

Without timing-driven global placement the mended netlist placed with 850,507 um of wire (m1:
982,243 um, the control 895,783 um) and its global route converged to no overflow, but the tree's
repair ended at -486.7 ps, so that placement is no use. With ``-timing_driven_nets_percentage 5``
the placement was the same as ``m1``'s to the last digit, so the option changed nothing. None of
these settings is in the flow; section 5 finds the cause in the netlist's mapping.

5. Trials after the run: the cause
==================================

Each placement below was judged by a global route of ten congestion rounds on the placed database,
before the tree (the flow's layers and capacities, ``route_pre.tcl``), which takes about six
minutes. On the placements of ``m1`` and of the control it gave 41 overflows and 1,398,377 um, and
1 overflow and 1,275,561 um, so it tells the two apart as the whole stage did.

===============================================  ============  =========  =============  ==========
Trial on the mended RTL                          Legal. HPWL   Ten-round  Wire (um)      Tree
                                                 (um)          overflow                  repair
===============================================  ============  =========  =============  ==========
``m1``, the flow as it was                       982,243       41         1,398,377      -116.2 ps
Control, RTL of c94f0ce                          895,783       1          1,275,561      -42.4 ps
``x1``, ``-routability_use_grt``                 ..            ..         ..             ..
``x2``, ``GPL_KEEP_OVERFLOW = 0``                840,300       2          1,223,842      -334.6 ps
``x3``, ``-timing_driven_net_weight_max 1.4``    968,494       63         1,392,396      ..
``x4``, AO222x2 left out of mapping              927,444       0          1,293,983      -57.9 ps
===============================================  ============  =========  =============  ==========

- ``x1``: global placement stopped on a floating-point exception (signal 8) after six minutes.
- ``x2``: the repair buffers of the two timing-driven steps of global placement only weight the
  nets and are not kept. The wire was the shortest, but the tree's repair ended at -334.6 ps (the
  write data of macro 0) and the hold repair added 4,530 cells; its global route had 584, 102, 20
  and 4 overflowed gcells after rounds 5, 10, 15 and 20 when it was stopped.
- ``x3``: a lower weight on the critical nets left the placement as congested as ``m1``'s.
- ``x4``: the synthesis leaves out AO222x2. The mended RTL then maps to 72,610 cells, with no
  AO222x2, and its placement routed without overflow.

The cells that ``m1`` has in place of the control's are the set terms of the P bits. Traced back
to registers through up to six levels of logic from each input, every one of the 1,897
AO222x2 of ``m1``'s netlist is fed from the arm rows and columns of the match unit and the
collector and from the snoop issuer's stage bits, which make the set term of a P bit (three arm
terms, 2,048 bits). That term is the same in the RTL before and after the mends; ABC's mapping of
it changed, and section 1 found no single mend that causes the change. ``x4`` is in the flow since
commit 0cfc228, and run ``m2`` (``m2.rst``) is its layout.

6. Not done
===========

The global route was not taken to its repair or to the detailed route, so this run has no routed
layout, no views and no sign-off, and sign-off's ``power`` and ``ir`` checks have not run on the
present RTL.
