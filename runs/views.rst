Hand-off views
==============

``make views`` writes the views that the top level reads into
``build/flow/views``, from the routed database and the constraints alone, so
it never reruns the flow. It ran on the layout of flow 8b504db (RTL 8b504db)
in 32 seconds on 4 cores.

=========================  ==================================================
view                       content
=========================  ==================================================
``mutare_dfe.lef``         abstract, 3,512.64 x 895.86 um, 360 pins (VDD and
                           VSS on TopMetal1), Metal1 to TopMetal1 blocked
                           over the block
``mutare_dfe_slow.lib``    timing model at 1.08 V, 125 C
``mutare_dfe_fast.lib``    timing model at 1.32 V, -40 C
``mutare_dfe_*.spef``      extracted parasitics for each corner, 79,090 nets
``func.sdc``,              the constraints as they stand in constraints/
``shift.sdc``
``mutare_dfe.gds``,        the layout and routed netlist of the same run
``mutare_dfe.v``
=========================  ==================================================

Each model is written in a session of its own with only that corner loaded,
because with both loaded the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. The models come from the
functional constraints without ``set_driving_cell``, since the clock port's
driving cell would otherwise be added to every arc. The closing check reads
the views back:

::

    lef: 3512.64 x 895.86 um, 360 pins (2 on TopMetal1 supplies); def: 3512.64 x 895.86 um, 360 pins
    spef slow: 79090 nets; def: 79090 nets
    spef fast: 79090 nets; def: 79090 nets
    lib slow: eq_clk to dec_valid 3.5507 ns, smp_i[0] setup -0.6335 ns, hold 0.9850 ns
    lib fast: eq_clk to dec_valid 1.5306 ns, smp_i[0] setup -0.3236 ns, hold 0.4613 ns
    views pass

The check was seen to fail on a missing database, a missing fast Liberty, a
corner without Liberty, the slow model copied over the fast one and a LEF
with one pin removed.

Limits of the views:

* The kit's extraction rules hold one model, so the two SPEF files carry the
  same values.
* The models carry no on-chip variation derate, which the top applies.
* The models are functional. ``scan_en`` and ``test_mode`` are held at 0 and
  have no arcs, nor have the unread inputs ``haddr[1:0]`` and ``htrans[0]``.
* The writer warns that it leaves out the clock-to-clock exceptions of the
  constraints, which do not matter because every port is timed against one
  clock.
* The models and SPEF were not compared with the sign-off command's own
  extraction or timing.
