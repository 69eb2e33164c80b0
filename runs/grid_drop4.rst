.. ============================================================================
.. grid_drop4.rst    Grid-only drop at the worst VSS bump alignment
.. ============================================================================

=======================================================
Run grid_drop4: grid-only drop at the worst VSS bumps
=======================================================

The drop runs so far set the bump grid's origin at the centre of the core. That gives VDD 8 bumps
over the block and VSS 15. A copy shifted by 25 um on the die's 50 um grid keeps only 8 VSS bumps
(design review G1). ``make grid-drop`` was run on the floorplan of run ``gap8`` at 5.5 mW a macro,
with the cells at the virus power spread over the rows as in ``grid_drop3``, and the origin at
``GRID_DROP_ORIGIN = "91.744 126.52"``, which leaves VSS 8 bumps and gives VDD 15.

Result
======

The table sets the run against ``grid_drop3``, in which VDD had its 8 bumps.

==============================  ==============  ==============  ======================
Run                             VDD             VSS             Bumps (VDD, VSS)
==============================  ==============  ==============  ======================
``grid_drop3``, centre origin   1.94% (mac. 2)  1.64% (mac. 4)  8, 15
``grid_drop4``, VSS worst       1.69% (mac. 4)  1.64% (mac. 4)  15, 8
==============================  ==============  ==============  ======================

With 8 bumps, each rail stays under the sign-off bar of 2.4%: 1.94% on VDD and 1.64% on VSS. The
worst VSS point is the supply pins of macro 4 in both runs, at 1.64%, so on this grid the VSS drop is
set by the straps near that macro more than by the number of bumps. The script's own bar of 1.6% at
the macro pins is missed at both alignments, on VDD by 0.34 points and on VSS by 0.04 points.

Not checked
===========

Only the floorplan of ``gap8`` was loaded, with the cell power spread evenly. Sign-off's drop check
does not run at present, so no sign-off figure stands beside these. The run's log went with the
machine that ran it; the figures were taken from its report during the run.
