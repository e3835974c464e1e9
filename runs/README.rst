Runs
====

Each row is one run of the flow at the slow corner (1.08 V, 125 C, 5% OCV)
with the RTL and flow of the commits named. Slacks are in ns against the
functional SDC, with ideal clocks and parasitics estimated from placement.
WNS counts recovery checks, which set it in every run so far. Hold is not
repaired before the clock tree. The record of each run that decided
something follows the table.

=========================  ================  =========  =======  =======  =====  ========  ===  =================
run                        commits (flow,    stage      WNS      TNS      hold   overflow  DRC  area (um2)
                           RTL)
=========================  ================  =========  =======  =======  =====  ========  ===  =================
first synthesis            5f749f8, a54e1ba  synthesis  --       --       --     --        --   1,043,557 in cells
                                                                                                at FF_TAPS 12
first placement            5f749f8, a54e1ba  placement  -3.075   -73.23   -0.47  0.0985    --   1,852,007 (61%)
centre region (discarded)  5f749f8 with a    placement  -4.539   -627.85  -0.59  0.0964    --   --
                           region, a54e1ba
placement                  a89539e, e96b6c7  placement  -1.388   -419.25  -0.54  0.0988    --   1,833,386 (60%)
placement, timing repair   a89539e, e96b6c7  placement  -0.018   -0.18    +0.10  0.0988    --   1,840,725 (60%)
=========================  ================  =========  =======  =======  =====  ========  ===  =================

Records
-------

* `First synthesis <first_synthesis.rst>`_: cell counts at 12, 16 and 20
  feedforward taps.
* `First placement <first_placement.rst>`_: the outline, the placement and
  the worst paths by unit, the discarded placement guide, and timing repair
  right after placement.
