Pin buffers and the release 1.0.1 layout
========================================

Release 1.0.1 changed the flow in four steps, each judged on a whole layout
with sign-off's parasitics, slack and electrical checks before the next. The
RTL (8b504db), the outline and the pins did not change.

Input pins
----------

The widened model check (run record Hand-off views) compared every port
arc of the release 1.0 models with a flat timing and found ``scan_in[2]``
and ``scan_in[3]`` off by up to 94 ps. Their pins reached the first buffer
over 1.4 and 1.6 mm of wire, which a driver outside the block sees as a
lumped load of 0.24 and 0.35 pF. The placer leaves an input's first buffer
wherever its loads pull it, and on the release 1.0 layout 24 inputs had
their first cell more than 100 um from the pin, among them the other four
scan inputs, ``bist_a_addr[0]`` (939 um) and ``bist_b_men`` (804 um).

``flow/repair_placed.tcl`` now moves each input's buffer to its pin right
after detailed placement and sets it and the pin's net dont_touch, so that
repair builds on from the buffer. The ports with fanout trees
(``eq_rst_n``, ``hresetn`` and ``scan_en``, named in the settings as
``FANOUT_TREE_PORTS``) keep their trees, whose roots are built beside the
pin. A first layout that moved them too deepened the tree path from
``eq_rst_n`` to its hclk synchronizer from 5 to 10 buffers at global route
(estimated +1.21 ns before, +0.43 ns after), so it was not kept, although
sign-off read that layout at +0.625 ns.

Clock pins
----------

With the inputs at their pins the model check still found every hclk
setup and hold arc 21 to 24 ps off the flat timing, and the eq_clk arcs 13
to 14 ps, one offset a clock. The tree builder puts its root buffer at the
middle of the sinks, 0.77 mm from the ``eq_clk`` pin and 0.86 mm from the
``hclk`` pin. Each clock pin now drives a ``sg13g2_buf_16`` placed beside it
(``eq_clk_pin_buffer``, ``hclk_pin_buffer``) before the tree is built, and
the tree grows from that buffer's output. After that every arc of both
models agreed with the flat timing within 6 ps.

Setup margin
------------

The layout with the input buffers at their pins met with +0.161 ns, its
worst path running from an FB lane's partial sum into the slicer, inside
the decision loop. The flow's global-route estimate had read its worst path
(the release of ``eq_rst_n``) at +0.228 ns and this one better still, and
across these layouts the estimate read the slow setup slack between 0.20 ns
worse and 0.18 ns better than sign-off (run record Flow estimates and
sign-off). Setup repair now works to a margin of 0.2 ns at every stage,
and the next layout met with +0.422 ns, its worst path an SRAM read into
the sample buffer.

Layouts
-------

Slacks are sign-off's, at the slow corner for setup and the fast corner for
hold. The pin distance is the longest wire from an input pin other than a
clock to its first cell.

========================================  =======  =======  ============  =========
layout (flow)                             setup    hold     pin distance  kept
========================================  =======  =======  ============  =========
release 1.0 (733f1c4)                     +0.436   +0.060   1,609 um      --
LEF vias, decap before routing (4ca9de0)  +0.587   +0.090   1,593 um      yes
input buffers at pins, tree ports too     +0.625   +0.065   under 100 um  no
input buffers at pins (94fda85 without    +0.161   +0.059   under 100 um  no
the margin)
setup margin 0.2 ns (94fda85)             +0.422   +0.084   under 100 um  yes
clock pin buffers (52f533b, f56e1c5)      +0.356   +0.065   under 100 um  release
========================================  =======  =======  ============  =========

Each row was electrically clean in sign-off. The slack moved by up to
0.46 ns between layouts that differ only in where a few hundred buffers
start, which is the spread that the setup margin is meant to cover.
