RTL freeze
==========

The RTL is frozen at commit 757012b, the last change to ``rtl/``, with the
sizing parameter ``FF_TAPS = 12``. From here on an RTL change needs a reason
from a report, a review or a failing test, and is recorded here.

At the freeze the RTL passes every run of the testbench, 99.8% of its lines
and 98.8% of its branches are covered, the mutant check catches 28 of 30 and
16 of 20, and the routed block of flow 2120af2 passes every check of the
whole sign-off run but gate simulation, whose failure was the testbench's
(see the sign-off record).

Outline
-------

The outline is sized so that the synthesized cells of the frozen RTL and the
six SRAMs fill 53% of the core, on a 4:1 rectangle with the long axis east to
west. It is fixed from now on (``FLOORPLAN_CORE`` in the flow settings), so
the floorplan script no longer follows the synthesized area.

==========================  ==================================================
figure                      value
==========================  ==================================================
standard cells (synthesis)  1,040,161 um2 at the slow corner, 62,184 logic
                            cells
SRAMs                       6 x 702.83 x 136.97 um = 577,600 um2
core area at 53%            (1,040,161 + 577,600) / 0.53 = 3,052,379 um2
core height                 sqrt(3,052,379 / 4) = 873.5 um, snapped to the
                            3.78 um row pitch: 873.18 um (231 rows)
core width                  4 x 873.18 = 3,492.72 um, snapped to the 0.48 um
                            site: 3,492.48 um
core                        3,492.48 x 873.18 um, 3,049,564 um2, 53.05%
margin                      10.08 um east and west, 11.34 um north and south
die                         3,512.64 x 895.86 um, 3,146,834 um2
==========================  ==================================================

After scan insertion, the clock tree, the reset and scan enable trees and the
timing and hold repair, the routed block fills 62.4% of the core (sign-off's
placement figure, cells and SRAMs over the core).

The cell count is about twice the specification's 32,000 (design review,
R7). The freeze keeps it as an open item: reducing it changes the
architecture (the staging of a whole record and the lane structure) and
needs a review of its own.
