Mutants of the loss-of-lock change
==================================

Each patch here is a copy of the release 1.3 change to ``rtl/ahb_regs.sv``
with one deliberate bug, kept to show that the directed ``loss`` test finds
it. None of them is a candidate design. ``make eco1-directed-mutants`` applies
each to a fresh copy of rtl/, runs the loss test on it and fails unless every
mutant makes at least one of the test's checks fail.

========================  ====================================================  ==========================================
mutant                    bug                                                   checks that failed
========================  ====================================================  ==========================================
``clear_wins``            a clear at the edge of a fall wins over the set       fall and clear at one edge
``no_reset_qualifier``    ``loss_next`` not held at 0 while ``eq_in_reset``     ``STATUS`` after ``eq_rst_n`` alone
``set_from_eq_reset``     ``lock_previous`` frozen during the equalizer         ``STATUS`` after ``eq_rst_n`` alone
                          reset, so its release sets every bit
``read_loss``             ``STATUS`` reads ``loss`` instead of ``loss_next``    forwarded read after every clear, fall and
                                                                                clear at one edge
``no_hresetn``            ``loss`` without its ``hresetn`` reset                ``hresetn`` alone
``clear_from_overflow``   the clear taken from ``hwdata[7:4]``                  clear after each dip, writes of other bits
``clear_all``             any ``STATUS`` write clears every bit                 writes of other bits, clear bit by bit
``set_on_rise``           set on a rise of the lock copy                        acquisition, fall and clear at one edge,
                                                                                every set cause, restart of an enabled
                                                                                channel
``not_sticky``            a bit drops when the lock returns                     dips, ``lock_threshold`` restored
``slow_sample``           the lock copy sampled every 16th ``hclk`` edge        dips (phase 10 first), fall and clear at
                                                                                one edge, lower ``lock_threshold``
``idle_hrdata_held``      ``hrdata`` loaded only by an accepted transfer        IDLE cycles after a ``STATUS`` read
``error_shows_loss``      the ERROR response to a ``STATUS`` read carries the   ERROR at the first edge after the
                          ``loss`` register                                     ``eq_rst_n`` fall
``disabled_masked``       no set for a channel disabled in the register file    disable
``dd_only``               set only while the channel stays decision-directed    memory test, restart, disable
``channels_crossed``      the set of channels 2 and 3 crossed                   dips of channels 2 and 3, MSE rise
========================  ====================================================  ==========================================

The reads of ``STATUS`` while a memory test runs failed on no mutant. The
``hclk`` side sees no change of status during the test, so no change to
``ahb_regs`` alone can set a bit there.
