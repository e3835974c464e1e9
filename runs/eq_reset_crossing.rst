Equalizer reset crossing into hclk
==================================

The ``hclk`` side learns the reset state of the equalizer domain from
``eq_alive`` in ``config_sync``. Up to a3a283e that flop and both flops of
``u_eq_state_sync`` in front of it were cleared asynchronously by
``eq_rst_n``, and ``eq_in_reset`` (its inverse) went through logic into the
D inputs of ``hreadyout``, ``hresp``, ``hrdata``, ``write_active`` and
``loss`` in ``ahb_regs``, and of ``cfg_req``, ``dirty``, ``clear_pending``,
``status_ack``, the status copy and the overflow clear states in
``config_sync``, as well as into the enables of the copy's and the sent set's
clock gates. A fall of ``eq_rst_n`` inside the setup and hold window of an
``hclk`` edge therefore reached each of these registers with no
synchronizer, and in one address phase they could resolve it differently:
``hreadyout`` high with ``hresp`` high, the second ERROR cycle alone, read
data beside an ERROR, or a refused ``STATUS`` write whose clears still act.
Sign-off's crossings check passed this structure, because its reset entry
named the three flops and the check does not judge reset-domain crossings,
and the functional constraints bound the paths to one ``eq_clk`` period.
A simulation without delays cannot show it.

Fix
---

``eq_rst_n`` now clears one ``hclk`` flop, ``eq_running``, whose D is tied
high, and no other register on ``hclk``. ``u_eq_state_sync``, a ``sync_2ff``
on ``hclk`` reset by ``hresetn`` alone, carries it to ``eq_alive``, so the
fall of ``eq_rst_n`` passes two flops as the rise does. ``sync_2ff`` takes
its reset value as a parameter, and this instance is set by ``hresetn``, so
that after ``hresetn`` alone status accesses are still served at the first
edge. The release is unchanged: ERROR up to the third ``hclk`` edge after
the rise, OKAY from the fourth. After the fall, ``eq_alive`` is low after the
second edge, or the third when the first stage resolves late, so status
accesses get ERROR from the fourth edge at the latest. A release of
``hresetn`` while ``eq_rst_n`` is low counts as a fall. The handshake
synchronizers that ``eq_clk`` registers cleared by ``eq_rst_n`` feed
(``cfg_ack``, ``need_cfg``, ``status_req``) were already ``sync_2ff`` on
``hclk`` reset by ``hresetn``, and the netlist check below confirms that
nothing else cleared by ``eq_rst_n`` reaches ``hclk``.

The reset of ``u_eq_state_sync`` by ``hresetn`` was itself a defect, since it
let status accesses through at the first two edges after a release of
``hresetn`` while ``eq_rst_n`` was low; its flops have no reset from 42ab6c8
on (runs/hresetn_release.rst).

The sign-off reset entry of both grades names ``eq_running`` with three
stages, and the functional constraints note that its recovery is a crossing
under the existing bound between the clocks. No exception changed.

Netlist check
-------------

``scripts/check_reset_crossing.py`` (``make check-reset-crossing``, in
``make ci`` and ``make signoff``) starts from ``eq_rst_n`` and the outputs of
every register that it clears, follows them through logic, and requires
every ``hclk`` register reached to be the first stage of a two-flop
synchronizer, reached through buffers and inverters only and feeding only the
D of one more ``hclk`` flop, or the one flop with a constant D that
``eq_rst_n`` clears. Inverters are allowed into and between the stages,
because synthesis keeps a flop that resets to 1 as its complement. On the
netlist synthesized from the RTL of a3a283e it failed with 134 violations:

::

    violation: through logic: u_config_sync.eq_alive to u_ahb_regs.hreadyout pin D (sg13g2_dfrbpq_1)
    violation: through logic: u_config_sync.eq_alive to u_ahb_regs.hresp pin D (sg13g2_dfrbpq_1)
    violation: through logic: u_config_sync.eq_alive to u_ahb_regs.write_active pin D (sg13g2_dfrbpq_1)
    violation: asynchronous pin: eq_rst_n to u_config_sync.eq_alive pin RESET_B (sg13g2_dfrbpq_1)
    violation: clock-gate enable: u_config_sync.eq_alive to u_config_sync.u_copy_gate.u_cell pin GATE (sg13g2_slgcp_1)
    violation: asynchronous pin: eq_rst_n to u_config_sync.u_eq_state_sync.stage2 pin RESET_B (sg13g2_dfrbpq_1)
    138 hclk registers reached from eq_rst_n and the 723 outputs of registers it clears, 3 of them first stages of two-register synchronizers
    FAIL reset crossing: 134 violations, 0 unread

The 130 paths through logic end at ``hrdata`` (32), the status copy (76
with the overflow bits), the clear states (8), ``loss`` and
``clear_pending`` (4 each), ``hreadyout``, ``hresp``, ``write_active``,
``cfg_req``, ``dirty`` and ``status_ack``. On the present RTL it passes:

::

    721 registers cleared by eq_rst_n, 1 of them on hclk: u_config_sync.eq_running
    synchronizer: u_config_sync.cfg_ack -> u_config_sync.u_cfg_ack_sync.stage1 -> u_config_sync.u_cfg_ack_sync.stage2
    synchronizer: u_config_sync.eq_running -> u_config_sync.u_eq_state_sync.stage1 -> u_config_sync.u_eq_state_sync.stage2
    synchronizer: u_config_sync.need_cfg -> u_config_sync.u_need_cfg_sync.stage1 -> u_config_sync.u_need_cfg_sync.stage2
    synchronizer: u_config_sync.status_req -> u_config_sync.u_status_req_sync.stage1 -> u_config_sync.u_status_req_sync.stage2
    5 hclk registers reached from eq_rst_n and the 721 outputs of registers it clears, 4 of them first stages of two-register synchronizers
    PASS reset crossing: 0 violations, 0 unread

It also failed, as it must, on a copy of the netlist with an unknown cell
(``not read: no library cell sg13g2_tielo_x``), on one with a behavioural
statement (``not read: cannot read: always @(posedge hclk) x <= y``) and on
a missing file.

Sign-off's crossings check alone (``signoff run --only crossings``, with a
configuration in the build folder that points at the synthesized netlist and
an unplaced DEF written from it) passed on the netlist of a3a283e with the
old entry (``reset/eq_rst_n: 3 crossings``), which is the gap described
above. On the new netlist the old entry failed (``1 crossings with no
[[crossing]] entry: eq_rst_n (eq_clk) to u_config_sync.eq_running (hclk)``),
and the new entry passed 8 of 8 items (``reset/eq_rst_n: 1 crossings``) at
both grades.

Directed test
-------------

``reset_window`` makes a ``STATUS`` read and a write of 0x0000_F0F0 with the
address phase at each of the first eight ``hclk`` edges after ``eq_rst_n``
falls and after it rises, and a read at each of the first eight edges after
``hresetn`` is released during ``eq_rst_n``. It was run on the RTL of
a3a283e before the fix and passed there, as expected, because ERROR at every
edge after the fall is inside the stated window. O is OKAY and E is ERROR,
edges 1 to 8, the same at 7.27 and 6.666 ns:

=====================================  ====================  ====================
accesses                               a3a283e               after the fix
=====================================  ====================  ====================
after the fall, read and write         EEEEEEEE, EEEEEEEE    OOEEEEEE, OOEEEEEE
after the rise, read and write         EEEOOOOO, EEEOOOOO    EEEOOOOO, EEEOOOOO
after ``hresetn`` during ``eq_rst_n``  EEEEEEEE              OOEEEEEE
reset_window at 7.27 and 6.666 ns      pass, pass            pass, pass
loss at 7.27 and 6.666 ns              pass, pass            pass, pass
netlist check                          fail, 134 violations  pass, 5 registers
cells of the synthesized netlist       65,469                65,255
cell area (um2)                        1,046,231             1,043,229
=====================================  ====================  ====================

The test failed on two mutated copies of the RTL at 7.27 ns: one ``hclk``
flop behind ``eq_running`` instead of two (``STATUS read at edge 3 after the
eq_rst_n rise: OKAY, expected ERROR``), and writes taken whatever their
response (``STATUS write at edge 3 after the eq_rst_n fall: the write's
data-phase register is 1 with ERROR``). It also passed on the synthesized
netlist at both periods, with the netlist names of the registers it reads.

The loss test's step through ``eq_rst_n`` now reads ``STATUS`` at the first
and third edges after the fall with either response allowed, and expects
ERROR from the fifth. Its mutant ``error_shows_loss`` had been found by the
read at the first edge, where the bits are now still readable with OKAY, and
is now found at the third edge.

Runs
----

====================================================  ==============================  ========
run                                                   result                          time
====================================================  ==============================  ========
``make directed``, six tests at 7.27 and 6.666 ns     12 passed                       33 s
``make bench``                                        12 passed                       46 s
``make directed-mutants``                             15 of 15 found at both periods  163 s
``make check-xprop``                                  rtl and netlist pass            2 s
register unit bench (``tb_registers``)                simulator and Verilator pass    15 s
``make model-test`` (model and unit tests)            56 passed                       86 s
synthesis (``make synth``, 4 threads)                 as in the table                 10 s
``make check-reset-crossing``                         pass                            3 s
sign-off crossings check alone, each grade            8 of 8 items                    22-27 s
====================================================  ==============================  ========

Not checked
-----------

The simulation has no delays, so no run shows the hazard itself, a register
that resolves a change at its input late or not at all: the evidence that it
is gone is the netlist check. No layout was built, and neither the whole
sign-off command, equivalence, nor the timing of ``eq_running``'s recovery
and of the new ``hclk`` paths was run. The directed tests ran on the RTL and
on the synthesized netlist, not on a placed or routed one.

The release of ``eq_rst_n`` is synchronous to ``eq_clk`` and so can fall
inside the recovery window of ``eq_running``, which then reaches
``eq_alive`` one ``hclk`` edge later than the documents count. This was so
before the fix as well, for the first flop of ``u_eq_state_sync``, and the
documents still count edges as the simulation does. A release of
``hresetn`` while ``eq_rst_n`` is low gives status accesses at the first
two edges an OKAY with the reset values, which the stated window allows.
The register unit bench now makes its refused accesses from the fourth edge
after the fall, and the locked testbench was not changed.
