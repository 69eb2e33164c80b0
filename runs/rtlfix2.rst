.. ============================================================================
.. rtlfix2.rst    Placement of the RTL with the section 11 changes
.. ============================================================================

==========================================
Runs rtlfix and rtlfix2: RTL setup changes
==========================================

Commit e2d8257 makes the RTL changes that the reports of runs ``full1``, ``cts_sefix`` and
``route_sefix`` called for (specification, section 11). These runs synthesized and placed that RTL
on four threads with the flow and pin plan of run ``p2``, through ``make place``. ``rtlfix`` is a first
version, in which ``mw_ready`` drove all 36 copies of the memory-write head and the intake head
pointer fed the core-valid count; ``rtlfix2`` is the committed RTL.

==============================  ============  ============  ============
Figure                          ``p2``        ``rtlfix``    ``rtlfix2``
==============================  ============  ============  ============
Synthesized cells               70,124        70,907        71,363
Flip-flops                      15,571        15,677        15,679
Setup WNS after placement       -76.0 ps      -139.7 ps     -119.0 ps
Setup TNS after placement       ..            ..            -154.5 ns
Endpoints failing               3,216         ..            3,281
West and east side fill, GPL    63.2, 54.8%   58.5, 56.1%   57.0, 56.5%
==============================  ============  ============  ============

None of the path groups that the changes answer fails in ``rtlfix2``: the bank, slot and output-word
gates meet setup, the head-entry and HIT-arm-entry groups into the P-vector rows are gone, and
``next_bits`` to the rows is at -46.3 ps. The worst groups are now others::

      slack   group
     -119.0   u_mbist.bist_active -> macros
     -118.4   u_match.hit_arm_row -> u_collect head_column
     -118.2   u_match.hit_arm_row -> write_needed
     -113.9   u_match.hit_arm_row -> added
      -99.0   u_mbist.bist_active -> count
      -93.8   head_select -> added

The new input path from ``vic_addr`` through the compare with the live tags to the slot lists met
its budget in ``rtlfix2`` and missed it by 129.5 ps in ``rtlfix``. Placements of nearly the same
netlist differ by about 20 ps here, and of one netlist by up to 110 ps (run ``full1``), so a single
placement does not rank the two RTL versions against ``p2``. Neither run has a tree or a route. The
new clock-gate enables open one intake slot and one response slot per channel in idle cycles,
estimated at about 1.3 mW more in the workload, which would bring the virus-to-workload ratio from
1.39 to about 1.32; this is not measured.
