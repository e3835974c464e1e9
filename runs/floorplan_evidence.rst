Floorplan evidence
==================

The floorplan script fixes the six SRAMs and the pin regions, and the placer
chooses everything else. To see where it put the units, ``make picture`` now
draws doc/placement.png from the routed DEF, with each cell coloured by its
unit (by its name where it carries one, otherwise by the unit that most of
its neighbours on small nets belong to), and writes each unit's centroid and
extent. ``make risky-nets`` reports the nets that the architecture calls
risky, extracted with the kit's rules at the slow corner's capacitance. Both
ran on the layout of flow 733f1c4 (RTL 8b504db), the layout signed off at
3c93552.

Placement
---------

From west to east the placer built the AHB slave and crossings (centroids
x 65 and 188 um), the centre units (derotator 297, slicer 586, error unit
647, turn control 604, output FIFO 870), the FF lanes 0 to 2 (1,291 to
1,692) and the FB lanes 0 to 5 (1,846 to 3,380). The plan had the centre
units in the middle (x 1,756) and FF lane 2 at the west end. Of 78,065
cells, 13,297 carry their unit's name, 50,342 were assigned by their
neighbours, and 14,426 buffers and delay cells added in layout are drawn
grey. The centroids of the named cells alone lie within 170 um of the full
ones.

Risky nets
----------

::

    total sample     274 nets, wire    98853 um, worst setup slack   3.763 ns
    total error_FF   410 nets, wire    28348 um, worst setup slack   1.663 ns
    total error_FB   705 nets, wire    89352 um, worst setup slack   1.739 ns
    total hold      1739 nets, wire    83801 um, worst setup slack   1.536 ns
    total decision  1714 nets, wire   123426 um, worst setup slack   0.537 ns
    total output    3278 nets, wire    98857 um, worst setup slack   0.838 ns
    block: routed wire 5271888 um, worst setup slack 0.474 ns

The hold register sits with turn control at x 825 um and reaches 129 lane
clock gates (farthest 2,991 um away, in FB lane 5, +1.71 ns), 35 other
clock gates and the four sample SRAMs' read enables. The decision loop's
worst segment, FB lane 0's product to the slicer's ``z``, keeps +0.537 ns.
This extraction reads the block's worst path at +0.474 ns, against +0.436 ns
in sign-off, whose worst path is an SRAM read into a sample buffer's pin
register.

Placement guide
---------------

No guide or region was tried. Every risky group keeps at least 0.5 ns and
the block's worst path lies outside them, so the paths show no gain that a
guide would have to win. The only candidate, moving the centre units to the
middle as a group, would need the group to hold the 50,000 cells that carry
no unit name, and the exclusive region tried at first placement, which kept
those cells and the repair buffers out, lost 4.9 ns (run record First
placement).

An earlier layout of the same RTL (flow 32b6fab) had the same arrangement,
with the block's two worst paths (+0.592 ns in sign-off) inside FF lane 0
and FB lane 0, each stretched between its lane and the centre units, and a
wire of 1.26 mm in the last stage of one. The scripts were seen to fail on a
database with the hold register renamed, on an unrouted database and with
the cell LEF missing.
