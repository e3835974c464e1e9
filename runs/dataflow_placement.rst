Data-flow placement
===================

Release 1.1 places the units in the order of the data flow, west to east:
AHB slave and crossings, FF lanes 2 to 0, the centre units, FB lanes 0 to 5.
The RTL (8b504db), the outline, the SRAM sites and the pin edges are those
of release 1.0.1, and so are the pins' places but for the decision pins and
the memory-test pins in their way. The baseline's figures come from the run
record Baseline of release 1.0.1. Each layout below is a whole build of the flow at 8 threads,
measured with ``make picture risky-nets`` and, where a slack column is
given, with sign-off's parasitics, slack and electrical checks.

Method
------

The placer fences a region against every cell outside its group, repair
and tree buffers included, and the inclusive centre region of the first
placement lost 4.9 ns for that reason (run record First placement). The
units are therefore guided by registers fixed ahead of global placement,
and everything else stays free.

``flow/floorplan.py`` gives each unit a band of the core from its
synthesized cell area. Cells without a unit name take the unit of most of
their neighbours in the synthesis netlist, and the context store's staging
is shared out over the lanes in proportion to their own area. On the
synthesis of RTL 8b504db:

===============================================  ===========  ==============
band                                             area (um2)   x (um)
===============================================  ===========  ==============
AHB  slave and crossings                         58,439       10 to 217
FF l ane 2                                       64,775       217 to 550
FF l ane 1                                       63,993       550 to 879
FF l ane 0                                       71,168       879 to 1,245
dero tator, sine table, phase loop               65,194       1,245 to 1,476
erro r unit, MSE monitor, turn control           123,092      1,476 to 1,911
slic er                                          16,881       1,911 to 1,971
FB l anes 0 to 5                                 41,771 to    1,971 to 3,503
                                                 52,830
===============================================  ===========  ==============
 
Afte r the first global placement (``flow/place_anchors.tcl``) the
regi sters of each band, with the staging slices of its lane or of the
cent re, are moved into the band and fixed: their x and y between the 5th
and  95th percentile of that placement are scaled to the band's width and to
the  height between the SRAM rows, so each unit keeps the arrangement that
the  placer gave it. Four groups are placed as compact blocks at a point:
the  decision FIFO's registers at the first context SRAM above the east end
of t he decision pins, the hold register halfway between the far ends of
the  lanes, and the FF and FB scaled errors (``eps_ff_*``, ``eps_fb_*``) at
the  west and east edge of the centre units. The lanes' own error registers
(``e ps_lane``) stay free. After the second global placement
(``f low/release_anchors.tcl``) the band registers are released and a last
incr emental global placement lets them settle among their logic, the point
regi sters are released after it, and the scan chains are stitched on those
plac es.
 
Atte mpts
---- ----
 
Slac ks are in ns at the slow corner. "risky" is the block's worst path in
``ma ke risky-nets``' own extraction, "sign-off" the functional setup and
hold  of sign-off's slack check. Hold cells are hold buffers and delay
cell s in the routed DEF. Wire is routed wire in mm. Reach and span are in
um a s defined in the baseline record; "order" says whether every unit's
cent roid lies in the planned order.
 
=====  ========================================  =====  ====  ======  ================  =====  =====  ======  ======  =====
run    change                                    order  wire  risky   sign-off setup/   hold   hold   FB      FF      dec.
                                                                      hold              cells  reach  span    span    reach
=====  ========================================  =====  ====  ======  ================  =====  =====  ======  ======  =====
1.0.1  baseline (flow f56e1c5)                   no     5.28  +0.422  +0.356 / +0.065   1,196  2,994  2,692   596     1,667
a1     997 registers at 15 points before the     no     5.55  +0.391  +0.358 / +0.077   1,717  --     --      --      --
       first global placement
a2     every register of a unit scaled into its  yes    6.25  +0.073  +0.099 / +0.072   1,094  2,135  1,877   2,282   663
       band, one centre band
a3     every fourth register only                yes    7.03  -0.029  --                1,310  2,888  2,751   2,032   966
a4     AHB band, scaled errors left free         yes    --    --      -0.397 / +0.086   --     --     --      --      --
a5     three centre bands, FIFO at its pins,     yes    5.85  +0.496  +0.451 / +0.085   1,373  2,278  2,737   967     861
       incremental placement after release
a6     as a5 with the hold point, no             yes    6.61  +0.268  --                1,136  1,887  2,736   985     726
       incremental placement
a7     as a6 with incremental placement          yes    5.85  +0.223  --                1,545  2,090  2,665   914     793
a8     scan chains stitched after it             yes    5.37  +0.252  +0.249 / +0.071   1,844  2,258  1,575   1,592   624
a9     scaled errors at the centre's edges       yes    5.37  +0.730  +0.725 / +0.067   974    2,239  1,736   1,600   623
b1     estimates from the kit's rules, setup     yes    5.46  +0.619  +0.692 / +0.047   888    2,327  1,725   1,591   638
       margin 0.17 ns
b2     point registers held through the          yes    5.40  +0.543  +0.527 / +0.075   1,229  1,906  1,915   1,828   672
       incremental placement (dd355a9)
r11    FIFO at the east end of its pins          no     5.40  +0.673  +0.555 / +0.049   853    1,908  1,927   1,821   679
       (e206ec1)
r12    point registers in compact blocks         yes    5.38  +0.419  +0.467 / +0.075   928    1,894  1,708   1,535   593
       (176323b)
r13    scan ports buffered at stitching          yes    5.40  +0.678  +0.658 / -0.062   974    1,891  1,713   1,511   592
       (1a699fc)
r14    crossings held with 0.2 ns more hold      yes    5.38  +0.456  +0.578 / +0.073   1,273  1,882  1,715   1,488   736
       uncertainty in the flow (56f73e0)
r15    pins kept at their release 1.0.1 places   yes    5.34  +0.445  +0.438 / +0.087   1,363  1,871  1,742   1,411   653
       (0d0d9f7)
=====  ========================================  =====  ====  ======  ================  =====  =====  ======  ======  =====

a1 is the method as planned: the slicer's decision and z registers, FB lane
0's and every lane's product registers, the hold register, the derotator's
outputs, the scaled errors and the FIFO's output registers, placed before
the first global placement. It kept its slack, but the order did not
follow. The FF lanes stayed between x 1,079 and 1,331 um, drawn north to
the sample SRAMs and south to the context SRAMs, and the centre units' free
cells were pushed into the empty west quarter (derotator at x 369 um, error
unit at 832 um). Anchoring every register of a unit in its band (a2) gave
the order at the cost of 18% more wire and 0.26 ns of setup, and anchoring
a quarter of them (a3) pulled each unit apart.

a4's sign-off path ran from the context store's step register through a
chain of 13 repair buffers to a staging slice, with a slew of 1.0 ns on a
194 fF net; its layout was overwritten before it was measured. The split of the centre into three bands, the
incremental placement and the late stitching each took wire back down, to
5.37 mm at a8: with the chains stitched before the second placement the
registers moved away from their scan neighbours, and the shift mode needed
274 hold cells on scan inputs at a5 against 70 at the baseline. The hold
point keeps the hold register halfway between the lanes' ends. Released
before the incremental placement (a7 to b1) it drifted, to x 1,872 and
y 809 um in a9, and hold's reach stayed at 2.09 to 2.33 mm.

r11 moved the FIFO's point to the east end of its pins, but a point's
registers were placed along its row outwards from the point before the
next row was tried, so they spread from x 631 to 1,025 um and the FIFO's
centroid fell at x 863 um, west of FF lane 0's 929. In r12 they lie
within x 883 to 1,001 um and y 11 to 98 um.
r12 places every point's registers as a compact block, twice as tall as
wide, and the FIFO's block ends at the first context SRAM.

The sign-off runs of b2 to r12 failed the electrical check on seven
unbuffered scan ports: with the chains stitched after the second global
placement, the flow's port buffering had passed over the scan inputs,
which had no loads yet, and the scan outputs, which were tied. The
stitching now puts a buffer beside each scan pin (r13). r13 then missed
hold on 37 clock crossings in the shift mode at the fast corner (-0.062
ns), which the flow's estimate had read at +0.14 ns; the flow now holds
the crossings with 0.2 ns more uncertainty (run record Estimate against
sign-off, Clock crossings).

r14 still let the pin placer choose each pin's place within its region,
as every layout before it had, and all but a few pins had moved along
their edges against release 1.0.1. r15 fixes 289 of the 358 signal pins at
their release 1.0.1 places (``flow/pin_places.txt``), and only the 13
decision pins and the 56 memory-test pins of port A that stood where the
decision pins now are go to the pin placer.

Release layout
--------------

Release 1.1 is r15, the layout of 0d0d9f7 (views at 21d3b3c). Against the
baseline, from ``make picture risky-nets`` on both layouts and sign-off's
parasitics, slack and electrical checks:

==========================================  ===============  ===============
figure                                      release 1.0.1    r15
==========================================  ===============  ===============
centroids west to east (x, um)              AHB 50, centre   AHB 46, FF lanes
                                            411 to 754, FF   331, 618, 938,
                                            lanes 1,308 to   centre 963 to
                                            1,577, FB lanes  1,781, FB lanes
                                            2,111 to 3,382   2,105 to 3,387
FIFO registers to decision pins, max (um)   1,827            169
decision reach (um)                         1,667            653
FB error span (um)                          2,692            1,742
FF error span (um)                          596              1,411
hold reach (um)                             2,994            1,871
decision group: wire (mm), buffers, slack   113.9, 196,      63.5, 127,
                                            +0.987           +0.643
FB error group                              90.9, 30,        66.3, 12,
                                            +1.248           +1.327
FF error group                              21.1, 20,        62.6, 41,
                                            +1.498           +1.231
hold group                                  88.1, 426,       73.8, 397,
                                            +1.641           +1.221
FF output group                             118.0, 488,      76.8, 364,
                                            +0.937           +0.695
sample group                                94.8, 75,        113.3, 110,
                                            +2.610           +2.883
routed wire (mm)                            5,280            5,345
setup / hold in sign-off (ns)               +0.356 / +0.065  +0.438 / +0.087
hold cells                                  1,196            1,363
==========================================  ===============  ===============

Every unit's centroid lies in the planned order; the decision FIFO
(x 963 um) sits 25 um east of FF lane 0's centroid (938 um), its
registers at the decision pins. Every reach is under 2.2 mm, and setup
slack rose by 0.08 ns. Two goals are missed. Four of the six risky groups
have less slack than at release 1.0.1: the decision (FB lane 0's products
into the slicer's z), the FF error (the scaled error into FF lane 0's
update), hold (into the sample buffer's counters) and the FF output (FF
lane 0's partial sum into the derotator's products). Each of these worst
paths is mostly logic. The hold cells are 14% over release 1.0.1's 1,196,
against a goal of 10%.

The hold cells vary from 853 to 1,844 between these layouts while hold
slack stays between +0.047 and +0.086 ns, mostly in hold cells that drive
other hold cells (194 in r11, 466 in b2). The risky groups' worst paths
have 0.6 to 3.5 ns of slack, above the 0.17 ns margin to which repair
works, and move by up to 0.45 ns between layouts that differ only in a few
anchors (decision +0.675 ns in b2, +1.122 ns in b1). Across b2 to r14 the
decision group read +0.624 to +0.822 ns, the FF error +1.031 to +1.129
ns, the FF output +0.627 to +0.992 ns and the hold group +1.027 to +1.587
ns, each below the baseline in these five layouts but for r11's FF output,
and r15 reads +0.643, +1.231, +0.695 and +1.221 ns. Since these groups' slack and the hold cells
move by more between layouts of one method than the goals' bounds, no
further layout was built to chase them.

Power
-----

Sign-off simulates the workload on each layout's own routed netlist and
computes power at the typical corner (1.20 V, 25 C) from that activity.
``make power-groups`` reads the whole sign-off run of r15 (the record run
on the layout of 0d0d9f7) as the baseline record read that of ca1d5d0.

==============  =========  =========  ======
kind, mW        1.0.1      r15        change
==============  =========  =========  ======
sequential      28.978     28.936     -0.042
clock           12.386     12.350     -0.036
combinational   11.912     11.792     -0.120
repair          3.840      2.955      -0.885
SRAM            3.640      3.641      +0.001
physical        0.061      0.063      +0.002
block           60.816     59.737     -1.079
switching       18.694     17.978     -0.716
==============  =========  =========  ======

Each column gives release 1.0.1, then r15.

==============  ===================  ===================  ===================
group           wire pF              switched pF          switching mW
==============  ===================  ===================  ===================
decision        17.70 / 9.47         2.651 / 1.992        0.525 / 0.395
error_FF        3.44 / 9.98          0.445 / 0.920        0.088 / 0.182
error_FB        14.22 / 10.16        0.642 / 0.578        0.127 / 0.115
hold            13.62 / 11.56        1.896 / 1.709        0.376 / 0.339
output          18.17 / 11.83        1.543 / 1.221        0.306 / 0.242
sample          17.06 / 19.58        0.459 / 0.663        0.091 / 0.131
==============  ===================  ===================  ===================

The moved groups switch 1.40 mW against 1.51 mW, 0.11 mW less: the
decision loop and the FF output lost wire, and the FF errors and the
sample broadcast gained it; the FF lanes now lie west of the centre, 0.5
to 1.2 mm from the sample pins. Most of the block's 1.08 mW comes from the cells
added in layout (12,918 against 16,514, 0.89 mW less), as the estimates now
forecast sign-off's extraction and repair works to 0.17 ns instead of
0.2 ns. Sequential and clock power stay within 0.1 mW, as the design
review expected (D2).

What was not run
----------------

No layout used regions or placement guides other than the anchors. The
layouts a4, a6 and a7 had no sign-off run; a4's own measurement was lost
when its build was rebuilt by a later measurement. No attempt aimed the
repair at the risky groups, because their paths already meet with over
0.6 ns and the flow's repair works to one margin for every path.
