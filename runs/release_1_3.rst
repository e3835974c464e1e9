Loss-of-lock flags of release 1.3, a metal-only change
======================================================

Release 1.3 adds a sticky loss-of-lock flag per channel in ``STATUS[15:12]``
(*MUTARE-DFE interface*, section Loss of lock) and makes it as a taped-out
block would take it: on release 1.2's spare cells, by Metal1 to Metal5 and
Via1 to Via4 alone. Release 1.2 (design b18f667, RTL 503f553) is the frozen
design, and its RTL, constraints, flow scripts and sign-off configuration
are unchanged. The change is eco/rtl.patch on a copy of the RTL, the wiring
map eco/loss_flags.map, and the stage eco/wire_spares.tcl on release 1.2's
routed and filled database. Figures below come from ``make eco1-layout``
and the whole sign-off run of ``mutare_dfe_eco1`` with ``--record`` on the
working build of the map and stage of 17fe4b3 with the views of eb1044c,
whose figures were committed at 73cfcd4, unless a paragraph names another
run.

Netlist resources
-----------------

The mapping was made on the routed netlist and DEF of release 1.2 before
the RTL patch was written. The nets that the logic needs were found by
evaluating every net of the routed netlist, with the cell functions of the
capture check's evaluator, over 240 and then 200 random states of the
inputs and registers (biased towards ``STATUS`` accesses), and keeping the
nets whose values equal the wanted function or its complement in every
state. That scratch script was not kept; the equivalence and rtl checks
below prove the result.

================================  ===================  ==========================================
function                          net                  driver, place (um)
================================  ===================  ==========================================
accepted read, negated            ``net18698``         ``rebuffer18698`` (inv_1), 30.2, 336.4
``STATUS`` word, negated          ``_004011_``         ``_058334_`` (nand3_1), 17.8, 415.8
write to ``STATUS`` in the data   ``net29646``         ``rebuffer29646`` (inv_1), 52.3, 449.8
phase
equalizer domain out of reset     ``net36876``         ``load_slew36875`` (buf_2), 1442.9, 499.0
``hwdata[12]`` to ``[15]``        ``net12131`` to      input buffers at x 10.1
                                  ``net12134``
lock bits of the ``hclk`` copy    ``u_config_sync.     the copy's flops, x 31.7 to 45.6, y 533 to
                                  status_lock_h[c]``   620
``hrdata[12+c]`` D inputs         ``_042172_``,        the read data decode, at the ``hrdata``
                                  ``_023096_``,        flops (x 12.0 to 13.9, y 257 to 291)
                                  ``_042174_``,
                                  ``_023013_``
================================  ===================  ==========================================

No net holds an accepted ``STATUS`` read, so the read select is one NOR of
the two negated nets. The AHB registers lie at x 10 to 90 um. Only column 0
of the spare grid is near them (x 133 to 155 um), column 1 is at x 402 to
424 um and column 2 at x 671 to 693 um.

The logic, for each channel c::

    lock_previous[c] <= status_lock_h[c]                       spare flop, column 0
    set[c]       = NOR(~lock_previous[c], status_lock_h[c])
    clear_n[c]   = NAND(write_status, hwdata[12+c])
    kept[c]      = ~NAND(loss[c], clear_n[c])
    idle[c]      = NOR(set[c], kept[c])
    loss_next[c] = idle[c] ? 0 : eq_alive                      multiplexer, A1 on its tie
    loss[c]      <= loss_next[c]                                spare flop, column 1
    hrdata D     = status_read ? loss_next[c] : old D           multiplexer
    status_read  = NOR(accepted read negated, STATUS word negated)

That is six two-input cells per channel and one shared, 25 against the 24
of columns 0 and 1, so channel 1's combining NOR is the one cell taken from
column 2, the reserve; its set NOR moves to column 1 and the read select
takes column 0's NOR of cluster 0_1.
The previous-lock flop drives its set gate from Q through its cluster's
inverter, so that Q carries the register's name; a first layout used Q_N and
left Q on a net with a driver alone, which the views' check rejects (the
SPEF writes no such net). Six spare buffers distribute the shared nets, the
two new clock leaves and ``hresetn``.

Spare cells used
----------------

47 spare cells of nine clusters: 8 flops, 9 NOR2, 8 NAND2, 8 MUX2, 8
inverters and 6 buffers (``make eco1-spares``). Places are the cells'
origins.

==================  ===============  ===============  ====================================================
cell                master           x, y (um)        pins and nets
==================  ===============  ===============  ====================================================
``spare_0_0_flop``  dfrbp_1          133.0, 117.2     D u_config_sync.status_lock_h[0], CLK eco1_hclk_0,
                                                      RESET_B eco1_hresetn_0, Q
                                                      u_ahb_regs.lock_previous[0]
``spare_0_0_inv0``  inv_2            134.4, 121.0     A u_ahb_regs.lock_previous[0], Y
                                                      eco1_lock_previous_n[0]
``spare_0_0_mux``   mux2_2           150.7, 117.2     S eco1_status_read, A0 =u_ahb_regs.hrdata[12]/D, A1
                                                      eco1_loss_next[0], X eco1_hrdata_next[12]
``spare_0_0_nand``  nand2_2          140.2, 121.0     A eco1_write_status, B net12131, Y
                                                      eco1_loss_clear_n[0]
``spare_0_0_nor``   nor2_2           144.0, 121.0     A eco1_lock_previous_n[0], B
                                                      u_config_sync.status_lock_h[0], Y eco1_loss_set[0]
``spare_1_0_flop``  dfrbp_1          401.8, 117.2     D eco1_loss_next[0], CLK eco1_hclk_1, RESET_B
                                                      eco1_hresetn_1, Q u_ahb_regs.loss[0]
``spare_1_0_inv0``  inv_2            403.2, 121.0     A eco1_loss_kept_n[0], Y eco1_loss_kept[0]
``spare_1_0_mux``   mux2_2           419.5, 117.2     S eco1_loss_idle[0], A0 eco1_eq_alive, X
                                                      eco1_loss_next[0]
``spare_1_0_nand``  nand2_2          409.0, 121.0     A u_ahb_regs.loss[0], B eco1_loss_clear_n[0], Y
                                                      eco1_loss_kept_n[0]
``spare_1_0_nor``   nor2_2           412.8, 121.0     A eco1_loss_set[0], B eco1_loss_kept[0], Y
                                                      eco1_loss_idle[0]
``spare_0_1_buf``   buf_4            147.8, 340.2     A net29646, X eco1_write_status
``spare_0_1_flop``  dfrbp_1          133.0, 336.4     D u_config_sync.status_lock_h[1], CLK eco1_hclk_0,
                                                      RESET_B eco1_hresetn_0, Q
                                                      u_ahb_regs.lock_previous[1]
``spare_0_1_inv0``  inv_2            134.4, 340.2     A u_ahb_regs.lock_previous[1], Y
                                                      eco1_lock_previous_n[1]
``spare_0_1_mux``   mux2_2           150.7, 336.4     S eco1_status_read, A0 =u_ahb_regs.hrdata[13]/D, A1
                                                      eco1_loss_next[1], X eco1_hrdata_next[13]
``spare_0_1_nand``  nand2_2          140.2, 340.2     A eco1_write_status, B net12132, Y
                                                      eco1_loss_clear_n[1]
``spare_0_1_nor``   nor2_2           144.0, 340.2     A net18698, B _004011_, Y eco1_status_read
``spare_1_1_buf``   buf_4            416.6, 340.2     A net36876, X eco1_eq_alive
``spare_1_1_flop``  dfrbp_1          401.8, 336.4     D eco1_loss_next[1], CLK eco1_hclk_1, RESET_B
                                                      eco1_hresetn_1, Q u_ahb_regs.loss[1]
``spare_1_1_inv0``  inv_2            403.2, 340.2     A eco1_loss_kept_n[1], Y eco1_loss_kept[1]
``spare_1_1_mux``   mux2_2           419.5, 336.4     S eco1_loss_idle[1], A0 eco1_eq_alive, X
                                                      eco1_loss_next[1]
``spare_1_1_nand``  nand2_2          409.0, 340.2     A u_ahb_regs.loss[1], B eco1_loss_clear_n[1], Y
                                                      eco1_loss_kept_n[1]
``spare_1_1_nor``   nor2_2           412.8, 340.2     A eco1_lock_previous_n[1], B
                                                      u_config_sync.status_lock_h[1], Y eco1_loss_set[1]
``spare_2_1_nor``   nor2_2           681.1, 340.2     A eco1_loss_set[1], B eco1_loss_kept[1], Y
                                                      eco1_loss_idle[1]
``spare_0_2_buf``   buf_4            147.8, 551.9     A clknet_6_1__f_hclk_pin, X eco1_hclk_0
``spare_0_2_flop``  dfrbp_1          133.0, 555.7     D u_config_sync.status_lock_h[2], CLK eco1_hclk_0,
                                                      RESET_B eco1_hresetn_0, Q
                                                      u_ahb_regs.lock_previous[2]
``spare_0_2_inv0``  inv_2            134.4, 551.9     A u_ahb_regs.lock_previous[2], Y
                                                      eco1_lock_previous_n[2]
``spare_0_2_mux``   mux2_2           150.7, 555.7     S eco1_status_read, A0 =u_ahb_regs.hrdata[14]/D, A1
                                                      eco1_loss_next[2], X eco1_hrdata_next[14]
``spare_0_2_nand``  nand2_2          140.2, 551.9     A eco1_write_status, B net12133, Y
                                                      eco1_loss_clear_n[2]
``spare_0_2_nor``   nor2_2           144.0, 551.9     A eco1_lock_previous_n[2], B
                                                      u_config_sync.status_lock_h[2], Y eco1_loss_set[2]
``spare_1_2_buf``   buf_4            416.6, 551.9     A clknet_6_1__f_hclk_pin, X eco1_hclk_1
``spare_1_2_flop``  dfrbp_1          401.8, 555.7     D eco1_loss_next[2], CLK eco1_hclk_1, RESET_B
                                                      eco1_hresetn_1, Q u_ahb_regs.loss[2]
``spare_1_2_inv0``  inv_2            403.2, 551.9     A eco1_loss_kept_n[2], Y eco1_loss_kept[2]
``spare_1_2_mux``   mux2_2           419.5, 555.7     S eco1_loss_idle[2], A0 eco1_eq_alive, X
                                                      eco1_loss_next[2]
``spare_1_2_nand``  nand2_2          409.0, 551.9     A u_ahb_regs.loss[2], B eco1_loss_clear_n[2], Y
                                                      eco1_loss_kept_n[2]
``spare_1_2_nor``   nor2_2           412.8, 551.9     A eco1_loss_set[2], B eco1_loss_kept[2], Y
                                                      eco1_loss_idle[2]
``spare_0_3_buf``   buf_4            147.8, 737.1     A hresetn_tree33725, X eco1_hresetn_0
``spare_0_3_flop``  dfrbp_1          133.0, 740.9     D u_config_sync.status_lock_h[3], CLK eco1_hclk_0,
                                                      RESET_B eco1_hresetn_0, Q
                                                      u_ahb_regs.lock_previous[3]
``spare_0_3_inv0``  inv_2            134.4, 737.1     A u_ahb_regs.lock_previous[3], Y
                                                      eco1_lock_previous_n[3]
``spare_0_3_mux``   mux2_2           150.7, 740.9     S eco1_status_read, A0 =u_ahb_regs.hrdata[15]/D, A1
                                                      eco1_loss_next[3], X eco1_hrdata_next[15]
``spare_0_3_nand``  nand2_2          140.2, 737.1     A eco1_write_status, B net12134, Y
                                                      eco1_loss_clear_n[3]
``spare_0_3_nor``   nor2_2           144.0, 737.1     A eco1_lock_previous_n[3], B
                                                      u_config_sync.status_lock_h[3], Y eco1_loss_set[3]
``spare_1_3_buf``   buf_4            416.6, 737.1     A eco1_hresetn_0, X eco1_hresetn_1
``spare_1_3_flop``  dfrbp_1          401.8, 740.9     D eco1_loss_next[3], CLK eco1_hclk_1, RESET_B
                                                      eco1_hresetn_1, Q u_ahb_regs.loss[3]
``spare_1_3_inv0``  inv_2            403.2, 737.1     A eco1_loss_kept_n[3], Y eco1_loss_kept[3]
``spare_1_3_mux``   mux2_2           419.5, 740.9     S eco1_loss_idle[3], A0 eco1_eq_alive, X
                                                      eco1_loss_next[3]
``spare_1_3_nand``  nand2_2          409.0, 737.1     A u_ahb_regs.loss[3], B eco1_loss_clear_n[3], Y
                                                      eco1_loss_kept_n[3]
``spare_1_3_nor``   nor2_2           412.8, 737.1     A eco1_loss_set[3], B eco1_loss_kept[3], Y
                                                      eco1_loss_idle[3]
==================  ===============  ===============  ====================================================

Clocks and resets of the new flops
----------------------------------

Every ``hclk`` leaf near column 0 drives a clock gate or a whole group of
registers, and none reaches column 1, 250 um further east. Two spare
buffers therefore make two new leaves off ``clknet_6_1__f_hclk_pin``, the
branch that feeds the status copy's clock gate through
``clkbuf_leaf_3_hclk_pin``, and whose wire passes both columns at y 601 to
643 um. The new leaves are one buffer below that branch, as
``clkbuf_leaf_3_hclk_pin`` is, and the copy's registers sit one clock gate
lower, so the new flops are clocked a little earlier than the copy that
feeds them, which adds to hold margin into them.

==================  =====================  ==========================================
flops               clock                  reset
==================  =====================  ==========================================
``spare_0_0_flop``  ``eco1_hclk_0``        ``eco1_hresetn_0``: ``spare_0_3_buf`` on
to                  (``spare_0_2_buf``)    ``hresetn_tree33725``
``spare_0_3_flop``
``spare_1_0_flop``  ``eco1_hclk_1``        ``eco1_hresetn_1``: ``spare_1_3_buf`` on
to                  (``spare_1_2_buf``)    ``eco1_hresetn_0``
``spare_1_3_flop``
==================  =====================  ==========================================

Wires
-----

The stage writes each touched net's wire before the change, the span of its
pins (half the perimeter of their box, the estimate before routing) and its
wire after routing (build/eco1/stage/change.txt). The 47 new nets have
10.81 mm of wire, and the existing nets that gained loads grew by 4.52 mm.

Wire in um:

====================================  ====  =========  =========  ==========
net                                   pins  before     pin span   after
====================================  ====  =========  =========  ==========
``eco1_eq_alive``                     5     0.0        628.1      644.2
``eco1_hclk_0``                       5     0.0        633.6      656.1
``eco1_hclk_1``                       5     0.0        633.6      649.6
``eco1_hrdata_next[12]``              2     0.0        300.6      302.0
``eco1_hrdata_next[13]``              2     0.0        207.8      208.5
``eco1_hrdata_next[14]``              2     0.0        415.7      431.1
``eco1_hrdata_next[15]``              2     0.0        604.4      605.9
``eco1_hresetn_0``                    6     0.0        908.2      954.4
``eco1_hresetn_1``                    5     0.0        637.8      656.1
``eco1_lock_previous_n[0]``           2     0.0        9.6        11.0
``eco1_lock_previous_n[1]``           2     0.0        278.4      281.8
``eco1_lock_previous_n[2]``           2     0.0        9.6        9.9
``eco1_lock_previous_n[3]``           2     0.0        9.6        11.0
``eco1_loss_clear_n[0]``              2     0.0        268.7      274.2
``eco1_loss_clear_n[1]``              2     0.0        268.7      284.9
``eco1_loss_clear_n[2]``              2     0.0        268.7      275.9
``eco1_loss_clear_n[3]``              2     0.0        268.7      288.4
``eco1_loss_idle[0]``                 2     0.0        10.0       9.2
``eco1_loss_idle[1]``                 2     0.0        266.9      272.8
``eco1_loss_idle[2]``                 2     0.0        9.0        8.0
``eco1_loss_idle[3]``                 2     0.0        10.0       9.2
``eco1_loss_kept[0]``                 2     0.0        10.7       11.0
``eco1_loss_kept[1]``                 2     0.0        279.0      288.1
``eco1_loss_kept[2]``                 2     0.0        10.7       11.6
``eco1_loss_kept[3]``                 2     0.0        10.7       11.3
``eco1_loss_kept_n[0]``               2     0.0        7.4        7.4
``eco1_loss_kept_n[1]``               2     0.0        7.4        7.6
``eco1_loss_kept_n[2]``               2     0.0        7.4        7.6
``eco1_loss_kept_n[3]``               2     0.0        7.4        7.5
``eco1_loss_next[0]``                 3     0.0        271.5      280.0
``eco1_loss_next[1]``                 3     0.0        271.5      286.8
``eco1_loss_next[2]``                 3     0.0        271.5      277.3
``eco1_loss_next[3]``                 3     0.0        271.5      304.9
``eco1_loss_set[0]``                  2     0.0        268.0      269.5
``eco1_loss_set[1]``                  2     0.0        267.5      279.5
``eco1_loss_set[2]``                  2     0.0        268.0      272.1
``eco1_loss_set[3]``                  2     0.0        268.0      289.3
``eco1_status_read``                  5     0.0        629.8      635.9
``eco1_write_status``                 5     0.0        623.3      631.5
``u_ahb_regs.lock_previous[0]``       2     0.0        15.6       15.3
``u_ahb_regs.lock_previous[1]``       2     0.0        15.6       14.3
``u_ahb_regs.lock_previous[2]``       2     0.0        15.0       14.0
``u_ahb_regs.lock_previous[3]``       2     0.0        15.6       14.7
``u_ahb_regs.loss[0]``                2     0.0        8.1        7.4
``u_ahb_regs.loss[1]``                2     0.0        8.1        6.8
``u_ahb_regs.loss[2]``                2     0.0        8.0        7.3
``u_ahb_regs.loss[3]``                2     0.0        8.1        7.5
``_004011_``                          7     60.7       205.6      221.4
``_023013_``                          2     4.6        604.9      620.6
``_023096_``                          2     6.5        200.2      203.2
``_042172_``                          2     5.9        299.6      299.5
``_042174_``                          2     4.4        409.6      412.1
``clknet_6_1__f_hclk_pin``            4     711.2      759.5      825.8
``hresetn_tree33725``                 8     120.5      174.7      213.7
``net12131``                          8     379.8      379.5      445.2
``net12132``                          8     326.4      402.2      439.5
``net12133``                          8     301.8      526.9      589.0
``net12134``                          8     425.4      783.5      896.9
``net18698``                          9     59.3       164.3      174.5
``net29646``                          5     11.8       212.3      218.4
``net36876``                          6     1530.0     1662.6     1724.3
``u_config_sync.status_lock_h[0]``    5     122.5      511.8      519.6
``u_config_sync.status_lock_h[1]``    5     191.4      630.4      649.8
``u_config_sync.status_lock_h[2]``    5     247.5      336.9      355.8
``u_config_sync.status_lock_h[3]``    5     248.3      455.5      470.4
====================================  ====  =========  =========  ==========

The tie nets of the clusters in use lost their moved pins and were routed
again to the pins they keep (up to 20 um each). Three of them,
``spare_0_1_low`` to ``spare_0_3_low``, kept no pin but their tie cell.
Release 1.3's stage removed them, because the views' check then compared
the count of SPEF nets with the count of DEF nets, and an extracted view
carries no net without a load. Release 1.3.1 keeps them, with their wire
removed and nothing to route, as the change's first layout did; the views'
check now compares nets by name (section Release 1.3.1).

Stage and guard
---------------

``make eco1-layout`` copies the layout stages, runs eco/wire_spares.tcl on
the routed and filled database (6_1_fill.odb), then the flow's final report
and GDS merge, in about a minute on 8 threads. The stage lifts dont_touch
from each spare and tie net it uses, moves every pin in the map off its
tie net, checks that every touched net has one driver and every new net a
load, destroys the touched nets' wires and routes them by incremental
global routing and the detailed router. Neither fill nor legalization
runs. It then compares every cell's master, place, orientation and
placement state with the database it read, and fails on an added, removed,
moved or resized cell, on a net of two pins or more without wire, and on
a router violation. From release 1.3.1 it also compares the names of all
nets with the database it read, and fails on a removed net. The release
1.3.1 stage (9b26910) reports::

    net spare_0_1_low: kept with its tie cell alone, no load left
    net spare_0_2_low: kept with its tie cell alone, no load left
    net spare_0_3_low: kept with its tie cell alone, no load left
    nets touched: 82, made: 47, tie nets left without load: 3, removed: 0
    cells added: 0, removed or moved: 0, resized: 0, nets removed: 0, nets without wire: 0, router violations: 0

``make eco1-guard`` runs the stage with a fault planted after routing, and
fails unless the guard catches each: one logic cell moved by one site, the
wire of ``eco1_status_read`` destroyed, and from release 1.3.1 the kept tie
net ``spare_0_1_low`` destroyed. Each was caught, and no run wrote a
database (working build, 9b26910)::

    moved: _096495_ 30720 294840 MX PLACED -> 31200 294840 MX PLACED
    moved_cell: ... 0 cells added, 1 removed or moved, 0 resized, 0 nets removed, 0 nets unrouted, 0 router violations
    unrouted: eco1_status_read
    unrouted_net: ... 0 cells added, 0 removed or moved, 0 resized, 0 nets removed, 1 nets unrouted, 0 router violations
    removed net: spare_0_1_low
    removed_net: ... 0 cells added, 0 removed or moved, 0 resized, 1 nets removed, 0 nets unrouted, 0 router violations

The trial stage of release 1.2 (``make eco-trial``, run record Metal-only
change with a spare cell, a trial) is kept as it is; its guard was not seen
to fail, which this stage's guard now covers for the same method.

Rerouted nets
-------------

``make eco1-rerouted`` compares every net of the changed DEF with release
1.2's, connections and wiring, and fails if a net whose pins changed is not
named in the map or a net other than an emptied tie net is gone. On the
release 1.3.1 layout 89 nets differ: the 47 new nets, 35 existing nets
whose pins changed (the 18 nets of the map that gained or lost loads and
the 17 tie nets of the clusters in use, three of them left with their tie
cell alone), and 7 nets whose pins are unchanged and whose
wires the detailed router moved while it routed the new wires beside them:
``_023008_``, ``clknet_leaf_9__000679_``, ``net23794``,
``sg13g2_tiehi_shared_49_net``, ``u_config_sync.active_cfg[94]`` and
``u_context_store.gen_slice[11].gen_part[0].slice[120]`` and ``[40]``. The
wire they gained is 130 um in all (``make eco1-picture``).

Timing of the new paths
-----------------------

Slack in ns from the sign-off run, functional mode; the shift mode adds
20 ns to every setup and recovery figure and gives the same holds.

==========  ==============================  ==============================  =======  =======
check       end                             start                           slow     fast
==========  ==============================  ==============================  =======  =======
setup       ``spare_0_0_flop/D``            ``status_lock_h[0]/Q``          +18.214  +19.193
setup       ``spare_0_1_flop/D``            ``status_lock_h[1]/Q``          +17.994  +19.121
setup       ``spare_0_2_flop/D``            ``status_lock_h[2]/Q``          +18.265  +19.203
setup       ``spare_0_3_flop/D``            ``status_lock_h[3]/Q``          +18.197  +19.185
setup       ``spare_1_0_flop/D``            ``hwdata[12]``                  +7.325   +8.884
setup       ``spare_1_1_flop/D``            ``hwdata[13]``                  +6.754   +8.709
setup       ``spare_1_2_flop/D``            ``hwdata[14]``                  +7.234   +8.852
setup       ``spare_1_3_flop/D``            ``hwdata[15]``                  +6.566   +8.637
setup       ``hrdata[12]/D``                ``haddr[5]``                    +4.110   +7.688
setup       ``hrdata[13]/D``                ``haddr[5]``                    +4.527   +7.799
setup       ``hrdata[14]/D``                ``haddr[5]``                    +4.047   +7.683
setup       ``hrdata[15]/D``                ``haddr[5]``                    +2.861   +7.267
hold        ``spare_0_0_flop/D``            ``status_lock_h[0]/Q``          +1.100   +0.380
hold        ``spare_0_1_flop/D``            ``status_lock_h[1]/Q``          +1.284   +0.436
hold        ``spare_0_2_flop/D``            ``status_lock_h[2]/Q``          +1.062   +0.376
hold        ``spare_0_3_flop/D``            ``status_lock_h[3]/Q``          +1.118   +0.389
hold        ``spare_1_0_flop/D``            ``spare_1_0_flop/Q``            +0.827   +0.300
hold        ``spare_1_1_flop/D``            ``spare_1_1_flop/Q``            +1.217   +0.420
hold        ``spare_1_2_flop/D``            ``spare_1_2_flop/Q``            +0.819   +0.298
hold        ``spare_1_3_flop/D``            ``spare_1_3_flop/Q``            +0.929   +0.333
hold        ``hrdata[12]/D``                ``spare_1_0_flop/Q``            +0.899   +0.345
hold        ``hrdata[13]/D``                ``spare_1_1_flop/Q``            +1.196   +0.436
hold        ``hrdata[14]/D``                ``spare_1_2_flop/Q``            +0.906   +0.342
hold        ``hrdata[15]/D``                ``spare_1_3_flop/Q``            +1.194   +0.438
recovery    ``spare_0_0_flop/RESET_B``      ``hresetn``                     +3.155   +7.097
recovery    ``spare_0_1_flop/RESET_B``      ``hresetn``                     +3.155   +7.098
recovery    ``spare_0_2_flop/RESET_B``      ``hresetn``                     +3.154   +7.097
recovery    ``spare_0_3_flop/RESET_B``      ``hresetn``                     +3.177   +7.116
recovery    ``spare_1_0_flop/RESET_B``      ``hresetn``                     +2.714   +6.930
recovery    ``spare_1_1_flop/RESET_B``      ``hresetn``                     +2.715   +6.931
recovery    ``spare_1_2_flop/RESET_B``      ``hresetn``                     +2.726   +6.940
recovery    ``spare_1_3_flop/RESET_B``      ``hresetn``                     +2.751   +6.961
removal     ``spare_0_0_flop/RESET_B``      ``hresetn``                     +5.667   +2.253
removal     ``spare_0_1_flop/RESET_B``      ``hresetn``                     +5.667   +2.253
removal     ``spare_0_2_flop/RESET_B``      ``hresetn``                     +5.670   +2.255
removal     ``spare_0_3_flop/RESET_B``      ``hresetn``                     +5.648   +2.237
removal     ``spare_1_0_flop/RESET_B``      ``hresetn``                     +6.065   +2.405
removal     ``spare_1_1_flop/RESET_B``      ``hresetn``                     +6.064   +2.404
removal     ``spare_1_2_flop/RESET_B``      ``hresetn``                     +6.056   +2.398
removal     ``spare_1_3_flop/RESET_B``      ``hresetn``                     +6.032   +2.378
==========  ==============================  ==============================  =======  =======

The ``haddr`` to ``hrdata[15]`` path went from +4.608 ns (release 1.2,
clean sign-off run of 7c3249f) to +2.861 ns at the slow corner, with the
10 ns input budget counted, so it keeps 2.86 ns within the budget. The
output registers and their clock-to-output timing are unchanged:
``hrdata[12]`` to ``[15]`` keep output setup +9.15 to +9.19 ns.

Sign-off
--------

The whole run of ``signoff run signoff/mutare_dfe_eco1.toml --record``
on that build took 50 minutes on 8 threads and ended in SIGNOFF PASS with
31 checks (levels, faults and record not applicable). The bench passed its
12 runs on the patched RTL, and the gate-level check ran them on the
synthesis of the patched RTL and on the wired netlist, from three random
starts and from all ones. The equivalence check proved the wired netlist
equal to the synthesis of the patched RTL, and the rtl check matched it to
the patched RTL. The crossings check passed with release 1.2's crossing
entries unchanged. The frozen check found, against release 1.2's routed
DEF of the same build, from its report (items and figures)::

    base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    layer/Cont, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 89

==========================  ================  ================
figure                      release 1.2       release 1.3
==========================  ================  ================
setup, func slow            +0.434 ns         +0.434 ns
hold, func fast             +0.085 ns         +0.085 ns
setup, shift slow           +18.30 ns         +18.23 ns
power, typical              48.13 mW          48.18 mW
power, SRAM clock edges     50.80 mW          50.84 mW
counted one by one
placed cells                79,337            79,337
wire length                 6,018,670 um      6,033,749 um
timed endpoints             57,689            57,721
mutants                     27/30, 16/20      27/30, 17/20
coverage, lines, branches   99.81%, 98.86%    99.81%, 98.89%
==========================  ================  ================

The shift mode's worst setup path, from the lockup latch of chain 0 into
``u_config_sync.pending_cfg[77]``, lost 0.07 ns. The latch is clocked from
the status copy's gated clock, below ``clknet_6_1__f_hclk_pin``, which now
also drives the two new leaves and 114 um more wire, so its launch is a
little later. The functional mode's worst paths are unchanged.

The edge-counted power comes from scripts/power_budget.py on the same run,
called with the change's netlist, DEF and synthesis (the make target
``power-budget`` takes the release's synthesis as a prerequisite, and
overriding it started to rebuild the release layout of the working build
from the change's synthesis, which was stopped; the release runs below
used a clean build). The 47 spare cells in use take 0.037 mW in
sign-off's reading, 0.020 mW of it in the eight flops. The coverage counts
the patched RTL, and the mutation check drew its mutants from it.

That run was on the first layout. The final layout, whose stage removes
the three tie nets left with their tie cell alone, passed every check of
the command in the clean ``make signoff`` of d4a3b93 and in ``--release``
but the change's goal of no removed cell: the frozen check counts the
three unconnected tie cells as removed (3 against at most 0), while its
base_layers item finds no change and both netlists hold all 202,067
instances. Release 1.3 is therefore not signed off, and the item stands in
signoff/pending (run record Sign-off, section Closing runs of release
1.3).

Release 1.3.1
-------------

Release 1.3.1 signs the change off with the three tie nets kept. The fault
was in the views' check, not in the layout: flow/check_views.tcl compared
the number of nets in each SPEF file with the number in the DEF, and the
extraction writes no net that has a driver and no load.

Stage. The stage keeps a tie net whose tie cell has no load left, with its
wire removed, since there is no pin to reach, and removes no net; its guard
now fails on a removed net as on a removed cell (section Stage and guard).
Its routed DEF and netlist are the same on the working build and on the
clean build of 63f95dd, and sign-off's export of the layout (its
layout/final.def and final.v) is byte for byte that of the record run at
73cfcd4, so release 1.3.1 is the change's first layout. The GDS written by
the merge differs from run to run only in the time stamps of its cell
records (1,036 bytes between the working and the clean build), and
KLayout's layout comparison finds the same geometry in both.

Views' check. scripts/check_view_names.py now reads the DEF's nets with
their connections and the pin directions of the cell and SRAM abstracts,
lists every net with a driver and no load, and accepts those missing from a
SPEF file. Every other DEF net must be in each SPEF file, and every SPEF net
in the DEF, by name. On the release 1.3.1 views::

    names def: 79646 nets, 6 with a driver and no load: haddr[0], haddr[1], htrans[0], spare_0_1_low, spare_0_2_low, spare_0_3_low
    names mutare_dfe_slow.spef: 79643 nets; DEF nets missing: 0, unloaded DEF nets missing: 3, nets not in the DEF: 0
    names mutare_dfe_fast.spef: 79643 nets; DEF nets missing: 0, unloaded DEF nets missing: 3, nets not in the DEF: 0
    names pass

The three unread AHB inputs have a driver (their port) and no load, and
the extraction keeps them; on release 1.2's views the same check lists
only those three and passes with 79,599 nets in the DEF and in both SPEF
files. ``make views-check-faults`` runs the check on two copies of the slow
SPEF file, one without its first net and one with a copy of that net under a
name that the DEF does not have, and fails unless each run fails with its
own message. Both failed as they should (working build, 8f748db)::

    spef fault: .../faults/drop.spef lacks the net *1 (38 lines)
    names: 1 loaded nets of the DEF are not in drop.spef: _000001_
    spef fault: .../faults/add.spef holds a copy of *1 named views_fault_net
    names: 1 nets of add.spef are not in the DEF: views_fault_net

``make eco1-views`` runs it after the views' checks. The views of the
final layout were rebuilt and committed in eco/views (9b26910); the LEF is
byte for byte release 1.3's, which has every pin shape and antenna figure of
release 1.2's, and the two models differ from release 1.3's by the router's
result near the kept nets, within the views' check.

Closing runs. In one clean ``make signoff`` of 63f95dd, ``mutare_dfe``
and ``mutare_dfe_eco1`` both ended in SIGNOFF PASS, the change with its
goals 9 of 9 (cells added, removed, moved and resized 0) and its record 19
of 19, and the project's own checks, the views' checks, the faulty SPEF
copies and the directed tests passed on both (run record Sign-off,
section Closing runs of release 1.3.1, which also holds the release runs
and the DRC run with the kit's extra rules). The frozen check counts a
placed cell that is left with no connection as removed, as release 1.3
saw, so a later change that empties a tie net must keep that net.

Not checked
-----------

* The set causes were driven through the ports in the directed test, but
  the 23-cycle dips force the lock bits of the status snapshot, since no
  port sequence holds lock low for an exact number of cycles.
* A refused clearing write during equalizer reset cannot be seen to have
  no effect, because LOSS is 0 throughout the reset.
* The nets were chosen by random evaluation in a script that was not
  kept; the proofs of the equivalence and rtl checks stand for it.
* Release 1.3's layouts that keep a load on every tie cell were not taken
  further once release 1.3.1 kept the unloaded tie nets. A trial map on the
  working build (not committed) took the write and alive buffers from
  clusters 1_0 and 1_1 and drove all eight flops from one leaf
  (``spare_1_2_buf``); it failed the clocks check with 305 ps of clock slew
  at the new flops against 150 ps at the typical corner.
