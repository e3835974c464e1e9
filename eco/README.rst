Release 1.3 change
==================

This folder holds the metal-only change of release 1.3 on the routed layout
of release 1.2, which added the ``LOSS`` flags on spare cells: the RTL patch
(``rtl.patch``), the map of the spare cells to the changed nets
(``loss_flags.map``), the wiring stage (``wire_spares.tcl``), the directed
test's patch with its mutants, and the hand-off views of the changed layout.
Main builds the flags from its RTL, so nothing here is part of its build or
of CI. The change runs at commit 63f95dd (release 1.3.1), whose Makefile
applies it with ``make signoff``.
