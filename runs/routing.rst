Routing
=======

Global routing is judged by its overflow, detailed routing runs on Metal2 to
Metal5 with Metal1 for pin access, antennas are repaired, and fill cells
without decap close the rows (flow d78c7b1, RTL 757012b). The router runs on 8
threads, pinned so that a run repeats.

Layer adjustments
-----------------

With the adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and the layers
above, global routing ended over capacity:

::

    [INFO GRT-9010] 245 gcell edges exceed the adjusted capacity by 247 tracks; all have free tracks.
    Metal3          383384        241557           63.01%             2 /  0 / 311

The hot gcells lay above the context SRAMs, between x = 1,200 and 1,800 um and
from their pin edge up to y = 350 um, where the context store's staging
registers meet the lanes. Smaller cuts were tried on the placed and clocked
database:

=======================================  ==================  =============
adjustment (Metal2, Metal3, above)       overflow (tracks)   usage
=======================================  ==================  =============
0.65, 0.5, 0.15                          247 on 245 edges    42.6%
0.65, 0.4, 0.15                          132                 41.1%
0.5, 0.3, 0.1                            44                  35.4%
0.3, 0.1, 0.05                           4                   30.2%
0.2, 0, 0                                0                   26.6%
=======================================  ==================  =============

A band of 10 um kept free of cells along each SRAM's pin edge was tried as
well and dropped: it left 288 tracks over capacity with the first
adjustments. The flow now cuts only Metal2, by a fifth.

Results
-------

================================  ==========  =========  ==============  ============
stage (final flow)                overflow    DRC        antenna         time
================================  ==========  =========  ==============  ============
global routing and repair         0           --         2 diodes        16 s
detailed routing                  --          0          0 violations    15 s
================================  ==========  =========  ==============  ============

Detailed routing reached 0 violations in 14 to 15 s with either adjustment,
5,117,083 um of wire and 606,112 vias. Setup at global routing was +0.63 ns
before the hold repair there, which added 562 hold buffers.
