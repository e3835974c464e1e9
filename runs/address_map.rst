Address map test
================

The gap
-------

``ahb_regs`` decodes the word address from ``haddr[11:2]``. A copy whose
decode takes ``haddr[10:2]`` (zero-extended) answers each word from 0x800 up
as the word 0x800 below it, so ``ID`` reads 0x4D44_0100 at 0x800, a write to
0x810 changes ``CH0_CTRL``, and a read of 0x80C gets ERROR while the
equalizer domain is in reset. The interface description (Registers) has
every address not in the table, up to 0xFFC, read 0 and ignore writes, both
with OKAY. On 150e5f5 that copy passed every test that CI runs: the locked
testbench and the directed tests address only the registers' own words,
all below 0x050.

The test
--------

``address_map`` (tests/directed/README.rst) reads every word address from
0x000 to 0xFFC three times with ``eq_rst_n`` held low and three times after
its release, writes every word but the ten RW registers once with
0xFFFF_FFFF (equalizer in reset) and once with 0 (running), writes each RW
register a value of its own twice (the second time at ``haddr[1:0]`` 3), and
reads each of the 16 registers at ``haddr[1:0]`` 1 to 3 in both states:
6,240 reads and 2,048 writes, 31 of them ERROR. No sample is sent, so
``STATUS`` and ``CHc_MSE`` keep their reset values. It drives the ports only
and runs on the RTL and on netlists, like the other directed tests. The RTL
is unchanged.

With any one bit of ``haddr[11:2]`` ignored, some unused word answers as a
register whose reset response is not a zero OKAY, so the first sweep fails.
That was worked out from the register table; only bit 11 was run.

Runs
----

All on this machine (15 cores), the simulator at 2 or 4 threads.

================================================  ===============================================
run                                               result
================================================  ===============================================
``address_map`` on the RTL of 150e5f5, 7.27 and   PASS at both, 1 s each; 6,240 reads, 2,048
6.666 ns                                          writes, 31 ERROR
the mutant ``address_bit11`` (decode from         FAIL at both periods, stopped at 20 failures;
``haddr[10:2]``), both periods                    the first: ``read 800 (unused): OKAY hrdata
                                                  4d440100, expected OKAY hrdata 00000000``, then
                                                  0x804 and 0x808 with ``STEP`` and ``THRESH``,
                                                  0x80C with ERROR; after the writes of
                                                  0xFFFF_FFFF ``CH0_CTRL`` reads 0x3F
``make directed`` on the RTL of 2fd67e7           10 passed at each period, 66 s
``make directed-mutants`` on 2fd67e7              17 of 17 found at both periods (16 by ``loss``,
                                                  ``address_bit11`` by ``address_map``), 142 s
CI (``.ci/run`` in a fresh clone of 2fd67e7,      exit 0 in 15 min 45 s; ``address_map`` passed on
empty home, ``CI=true``)                          the RTL and on the placed netlist at both
                                                  periods (1 s and 5 to 7 s)
``make signoff`` in a fresh clone of 2fd67e7      exit 0; the layout built by ``make layout`` in
beside the lock, empty build folder, 8 threads    the same clone at 150e5f5 (32 min, synthesis to
                                                  GDS, the same flow), then 49 min for the rest;
                                                  SIGNOFF PASS for ``mutare_dfe`` and
                                                  ``mutare_dfe_150``, 31 checks each, record 19
                                                  of 19; own and views' checks passed; the ten
                                                  directed tests passed on the routed netlist at
                                                  both periods (``address_map`` 7 s and 6 s)
================================================  ===============================================

The sign-off figures of that run equal the record at 26390e3 (the layout is
that of 150e5f5)::

    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    figures: ... bench_throughput_msym_s=31.667 ... cell_area_um2=1.3552e+06 power_mw=48.667
             period_ns=7.27 setup_slack_ns=0.74408 hold_slack_ns=0.080892 ...
    SIGNOFF PASS mutare_dfe_150: 31 passed; not applicable: frozen, levels, faults
    figures: ... bench_throughput_msym_s=34.536 ... cell_area_um2=1.3552e+06 power_mw=49.471
             period_ns=6.666 setup_slack_ns=0.14008 hold_slack_ns=0.080892 ...
    PASS address_map at 7.27 ns in 7 s (.../directed_final/7.27/address_map.log)
    PASS address_map at 6.666 ns in 6 s (.../directed_final/6.666/address_map.log)

What is not covered
-------------------

Only the bit-11 decode was run as a mutant; the other bits rest on the
register table. The test does not look at ``hrdata`` in the IDLE cycle after
a read (``reset_window`` and ``loss`` do, after ``STATUS`` reads only), and
sends word transfers only (the locked testbench also sends other sizes).
